Low-power revision
==================

The revision ``hessian_tsa_snr_lp`` is the metal fix's RTL with a clock gate in front of each SRAM
(eco/lp_rtl.patch), laid out anew on the drop's floorplan database at 914.28 ps (Hessian-TSA plan, section
Low-power revision). Its one layout run, lp-1, met every target, so no second run, ECO stage or further measure
was needed. The plan and its review (doc/design_review.rst, LP-1 to LP-6) came before that run; the review
changed the gate cell from the ICGx2 of the existing gates to an ICGx8DC, before synthesis of the run's netlist.

.. image:: route-lp.png

The picture rings the 18 SRAM clock gates (``make lp-picture``), each at the end of its channel beside the
macro's clock pin.

The drop's power
----------------

Sign-off's power check on the drop's routed layout (``make lp-drop-power``, which runs ``signoff run
signoff/hessian_tsa_snr.toml --only power`` and flow/power_breakdown.py) gives 117.04 mW, as in release 1.3.
The fix has the same figure to 0.001 mW. Of it, 36.00 mW is the fixed 2.0 mW a macro that sign-off adds, 52.98 mW
the SRAM clock pins (1.345 pJ at each edge, enabled or not), 2.32 mW SRAM leakage and 0.015 mW every other SRAM
pin. The logic draws 25.73 mW: sequential 12.70, clock tree and gates 5.15, combinational 7.88. The workload
enables the macros in 17,572 of 165,501 core cycles summed over all 18 (plan, section Access profile of the
workload).

Run lp-1: the gated SRAM clocks with the released stages
--------------------------------------------------------

``make lp`` synthesizes the patched RTL at 914.28 ps and takes the drop's floorplan database through scan,
placement, spares, stitching, clock tree, routing and finishing with the released stage scripts. The
revision's one extra step (flow/lp_steps.tcl, at ``place_repaired``) moves each SRAM gate to the row of its
macro's clock pin, 4.5 um outside the macro, before legalization. Synthesis gave 49,295 cells by sign-off's count,
9 more than the drop's 49,286. The stage logs, func mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - TNS at SS
     - Hold at FF
   * - Placement, timing-driven estimate
     - +11.8 ps
     - 0
     -
   * - Clock tree, before repair
     - -63.7 ps
     - -784 ps
     - -34.7 ps
   * - Clock tree, after setup and hold repair
     - +16.1 ps
     - 0
     - +5.8 ps
   * - Global routes, repaired
     - +16.8 ps
     - 0
     - +9.6 ps
   * - Extracted routes
     - +19.6 ps
     - 0
     - +7.4 ps
   * - Sign-off (SPEF of its own)
     - +24.1 ps
     - 0
     - +6.4 ps

Global routing ended with no overflow, 11.40% of the resources used (the drop's 10.92%), and the router's
final check found no violation. The tree builder treated each SRAM gate as a sink with its own delay and macro
pin below it, as the plan hoped (LP-2): after the tree, the clock report on the tree's database put the macro
pins at 285.2 to 302.3 ps against a register mean of 287.3 ps, with 21.8 ps of skew in all. It put a clock
buffer between each gate and its macro pin. Hold repair added 789 cells after the tree (the drop's run 973),
and the finished layout has 1,855 hold cells against the drop's 2,163, so SRAM hold cost nothing (LP-3).
``make lp-check-floorplan`` holds each macro clock pin to its own gate through that buffer on the routed
layout.

Power by measure
----------------

Only measure (a) was taken. Sign-off's power check of the record run, split by flow/power_breakdown.py, against
the drop's run above (mW):

.. list-table::
   :header-rows: 1

   * - Group or unit
     - Drop (and fix)
     - Low-power revision
     - Change
   * - Total on the workload
     - 117.04
     - 64.40
     - -52.64
   * - Macro group: fixed 2.0 mW a macro
     - 36.00
     - 36.00
     - 0
   * - Macro group: SRAM clock pins
     - 52.98
     - 0.31
     - -52.66
   * - Macro group: other SRAM pins
     - 0.015
     - 0.006
     - -0.009
   * - Macro group: SRAM leakage
     - 2.32
     - 2.32
     - 0
   * - Clock group (tree buffers and gates, the 18 new gates 0.012)
     - 5.15
     - 4.99
     - -0.16
   * - Sequential group
     - 12.70
     - 12.71
     - +0.01
   * - Combinational group
     - 7.88
     - 8.06
     - +0.18
   * - Internal, switching, leakage
     - 69.46, 9.21, 2.36
     - 16.81, 9.22, 2.37
     - -52.65, +0.01, +0.01
   * - Sample banks with their gates
     - 49.16
     - 2.24
     - -46.92
   * - Label banks with their gates
     - 6.15
     - 0.41
     - -5.74
   * - Registers of the lanes, phase, window, power, capture, sequencer, register file
     - 7.89, 2.20, 1.06, 0.58, 0.45, 0.36, 0.08
     - 7.91, 2.20, 1.06, 0.57, 0.45, 0.36, 0.08
     - within 0.02 each

The SRAM clock pins toggle only in enabled cycles now: 17,572 enabled bank-cycles, the same count as in the drop,
give 0.31 mW, as the plan computed. The logic is within 0.03 mW of the drop's, since it is the same netlist laid
out again. The revision is 10.6 mW under the specification's 75 mW.

Gate enables and SRAM paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lp-paths`` times the routed layout with sign-off's parasitics. Each gate's enable is one register away,
the bank's enable register, which also drives the macro's ``ce_in``:

.. list-table::
   :header-rows: 1

   * - Paths
     - Drop
     - Low-power revision
   * - Gate enables, setup at SS
     -
     - +433.3 ps or more
   * - Gate enables, hold at FF
     -
     - +75.2 ps or more
   * - SRAM inputs, setup at SS
     - +321.7 ps
     - +283.5 ps
   * - SRAM inputs, hold at FF
     - +15.2 ps
     - +7.9 ps (``sample_bank_enable[6]`` to ``ce_in``)
   * - SRAM outputs, setup at SS
     - +280.4 ps
     - +308.8 ps

The drop's column is the same report on the drop's routed layout with its sign-off parasitics, made for the
plan. Hold at the SRAM inputs is the layout's own, after the flow's repair with its 5 ps margin; the macro pins
arrive within the registers' spread, so no pin lost the gate's delay.

The revision against the fix
----------------------------

The revision's figures come from its record run, ``signoff run signoff/hessian_tsa_snr_lp.toml --record`` on the
working build whose inputs commit 77662e0 holds (SIGNOFF PASS, 30 checks; runs/low-power-record.txt), its clock report
(``make lp-clock-report``) and flow logs. The fix's come from release 1.3 (runs/release-1.3.rst,
runs/signoff.csv) and its clock report on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fix
     - Low-power revision
   * - Setup at SS, func and shift
     - +21.7 ps, +380.2 ps
     - +24.1 ps, +385.6 ps
   * - TNS at SS, func and shift
     - 0, 0
     - 0, 0
   * - Hold at FF, func and shift
     - +8.5 ps, +8.5 ps
     - +6.4 ps, +6.4 ps
   * - Core insertion delay and skew at SS, flops and SRAM pins (clock report)
     - 290.4 ps, 39.6 ps
     - 281.3 ps, 21.9 ps
   * - SRAM clock pins at SS, against the mean arrival (clock report)
     - 250.8 to 271.8 ps, mean 272.2 ps
     - 261.5 to 279.7 ps, mean 270.3 ps
   * - Sign-off's clock latency and skew
     - 252.8 ps, 34.7 ps
     - 251.2 ps, 19.8 ps
   * - SLVT and LVT shares of the cells
     - 5.9%, 16.4%
     - 7.4%, 15.1%
   * - Cells at synthesis, placed cells
     - 49,286 (the drop's netlist; 49,178 resynthesized), 56,055
     - 49,295, 55,809
   * - Utilization, placed and routed
     - 52.89%, 53.40%
     - 52.91%, 53.41%
   * - Wire length, vias
     - 451,879 um, 555,990
     - 470,245 um (+4.1%), 561,324
   * - Power at TT on the workload, leakage
     - 117.0 mW, 2.36 mW
     - 64.4 mW, 2.37 mW
   * - Static IR drop
     - 1.29%
     - 0.90%
   * - DRC, LVS
     - 0, passes
     - 0, passes

The new layout has 4.1% more wire than the drop's, from a placement of its own; why it is longer was not traced.
Setup at SS is 2.4 ps better and hold at FF 2.1 ps worse than the fix's, within the spread of a new layout.

Checks of the revision
----------------------

- Bench on the RTL: 16 of 16 items, bit-exact in all 12 runs; mutants 30 of 30 and 16 of 20 with the drop's four
  control survivors; coverage 99.8% of lines and 98.3% of branches (``make bench-lp``, and the record run).
- ``make intent``'s low-power run: the bench with the SRAM gate check passes all 12 runs; the edits that hold a
  gate open and hold its test enable high are caught in 12 of 12 runs, and so is the edit that shuts a gate on
  writes, which the check sees as an enabled cycle without an edge. The whole ``make intent`` on the working
  build of commit ad801ea passed for every revision: the nine survivors caught on the base, the drop and the
  fix, and on the low-power revision the nine and the three gate edits (12 of 12). The test-mode part of the check did not fire in any run, since the bench does not run test mode
  with the macros in use.
- Floorplan and scan check with the ``sram gates`` item on the stitched and the routed layout, and the item seen
  failing on two broken copies (a macro clock on its gate's input, a test enable on the gate's enable).
- Scan shift through all 8 chains and the four-state run on the routed netlist pass (``make lp-scan-shift``,
  ``make lp-xcheck``).
- ``make compare-layouts``: 259 pins and 18 SRAMs equal to the base's. Sign-off's frozen check: outline, ports,
  pins and pin order equal to the drop's.
- The abstract equals the drop's and the grade's apart from its name. The integration trial routes all 257
  nets with 0 violations and joins 30 of 30 straps.
- ``make model-check``: 688 rows of the five revisions pass and 2 are listed misses, the revision's
  ``label_in`` setup at SS in both modes, where the model is 5.10 ps pessimistic against the 5 ps limit
  (tests/model_check/listed_misses.txt). Its other rows are within 0.48 ps, apart from the same group at TT and
  FF (2.91 and 2.57 ps, pessimistic). The worst flat path runs from ``lbl_valid``
  through seven cells to ``u_capture.label_count[4]``; the model's setup arc on the falling input is 95.03 ps
  where that path gives 89.96 ps. The cause was not found.
- ``make equivalence`` proves the base alone. The revision's RTL and netlist are compared by sign-off's equiv
  check, which passed.
