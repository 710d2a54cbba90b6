150 GBd speed grade
===================

The speed grade ``hessian_tsa_snr_150`` is the metal fix's RTL at a core period of 853.33 ps, laid out anew on
the drop's floorplan database (Hessian-TSA plan, section 150 GBd speed grade). Its first layout run closed
every target, so no extra step, no ECO stage and no RTL change was needed: flow/grade150_steps.tcl is empty
and the grade's RTL is the fix's. This record gives the starting point, what closed each class, and the grade
against the drop.

.. image:: route-g150.png

Starting point
--------------

``make g150-start`` times the drop's routed layout (release 1.2, rebuilt) at 853.33 ps with sign-off's SS
parasitics of that layout and groups the failing endpoints. Setup in func mode at SS::

    path_classes: 315 of 4000 endpoints below 0.0 ps (4000 paths in func at SS, check max)
      ends    worst      total depth   end unit
        97    -39.3    -1703.0  14-27  u_phase
       159    -35.0    -2562.6  14-25  u_lanes
        59    -29.8     -861.9  14-27  u_power

WNS -39.3 ps, TNS -5,127 ps. No port, SRAM, crossing, fabric or shift path failed. Hold does not depend on the
period. The classes are those of the plan's table.

Run g150-1: the released stages at the new period
-------------------------------------------------

The grade's make rules (``make g150``) synthesize the fix's RTL against 853.33 ps and take the drop's
floorplan database through scan, placement, spares, stitching, clock tree, routing and finishing with the
stage scripts of the released revisions, unchanged. Synthesis's own estimate of the layout went from a 51 ps
miss of 914.28 ps for the drop's netlist to a 22 ps miss of 853.33 ps for the grade's (tools/README.rst, log
excerpts), so the netlist itself gained about 90 ps on its longest paths, for 5.9% more cells and 1.2% more
area. The stage logs, func mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - TNS at SS
     - Hold at FF
   * - Placement, timing-driven estimate
     - +4.8 ps
     - 0
     -
   * - Clock tree, before repair
     - -216.3 ps
     - -8,175 ps
     - -32.5 ps
   * - Clock tree, after setup and hold repair
     - +14.8 ps
     - 0
     - +6.4 ps
   * - Global routes
     - +3.9 ps
     - 0
     - +2.4 ps
   * - Global routes, repaired
     - +20.4 ps
     - 0
     - +9.6 ps
   * - Extracted routes
     - +23.4 ps
     - 0
     - +8.7 ps
   * - Sign-off (SPEF of its own)
     - +27.4 ps
     - 0
     - +8.5 ps

The tree step's report comes before repair, with propagated clocks and the repair still to run, which is why
it reads far worse than placement. Global routing finished with no overflow (11.34% of the resources used,
against the drop's 10.92%), and the router's final check found no violation. Hold repair added 870 cells after
the tree and the design ends with 1,717 hold cells, 446 fewer than the drop. Why the count fell with the new placement was
not traced.

Classes before and after
~~~~~~~~~~~~~~~~~~~~~~~~

``make g150-paths`` times the grade's layout with sign-off's parasitics and compares each class that failed
on the drop's layout. The worst of each, in ps, func mode at SS (build/g150/paths/against_drop.txt):

.. list-table::
   :header-rows: 1

   * - Class
     - Drop at 853.33 ps
     - Grade
   * - ``rotator_cosine`` to ``real_cosine``
     - -39.3
     - +31.9
   * - ``lane_sample`` to ``real_imag_low``
     - -35.0
     - +48.1
   * - ``lane_sample`` to ``imag_imag_high``
     - -33.7
     - +41.6
   * - ``rotator_cosine`` to ``imag_cosine``
     - -33.5
     - +42.5
   * - ``operand_factor`` to ``real_real_low``
     - -33.0
     - +51.1
   * - ``labels`` to ``error_y``
     - -32.1
     - +58.5
   * - ``imag_partial`` to ``imag_square``
     - -29.8
     - +30.3
   * - ``remainder_x`` loop
     - -27.2
     - +48.8
   * - ``operand`` to ``imag_partial``
     - -27.8
     - +45.0
   * - ``remainder_y`` loop
     - -16.1
     - +49.3

Every one of the 54 classes that failed now has at least 30.3 ps. Three of them have no endpoint among the
4,000 worst of the grade (``real_imag_high`` to ``product_imag``, ``pilot_y_real`` to ``average_y_real`` and
``operand_factor`` to ``imag_real_high``), whose last is at +261.0 ps. Only one endpoint in the whole design is
within 30 ps, ``imag_square`` to ``term`` in the power unit at +27.1 ps in this report (+27.4 ps in sign-off's
own). The flow's repair leaves a flat front: 49 endpoints below 50 ps and 221 below 60 ps.

By the plan's steps, synthesis at the new target gave most of the gain, as its estimate shows, and the flow's
repair after the tree and on the global routes gave the rest, with Vt swaps that took the SLVT share from 5.9%
to 9.5% of cells and 461 more repair buffers than the drop's. Placement and the clock tree were left as they
are. No useful skew, no region and no RTL change was used, and none of the plan's later steps was needed.

Ports and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~

From the same run, at SS: ``lbl_ready`` +68.8 ps and ``cap_ready`` +152.6 ps, the stream inputs at least
+46.1 ps (``lbl_valid`` to the label counter), and the core-side synchronizers keep at least 638.1 ps between
their two stages (``u_request_sync``), the drop's layout 669.9 ps at the same period. The worst hold paths at
FF are the scan paths between neighbouring lane registers, at +8.5 ps.

The grade against the drop
--------------------------

The grade's figures come from its whole sign-off run on the working build of commit 78c62bf, whose layout
later commits leave unchanged (SIGNOFF FAIL only on its missing record, 29 checks passed). The record run, ``--record`` on the same build at commit 3e43287, ended SIGNOFF PASS with
30 checks and the same figures, which runs/signoff.csv holds (runs/grade-150-record.txt), its clock report and flow logs. The drop's come from release 1.2
(runs/release-1.2.rst, runs/signoff.csv) and its rebuilt flow logs, which are the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Drop, 914.28 ps
     - Grade, 853.33 ps
   * - Setup at SS, func and shift
     - +21.7 ps, +380.2 ps
     - +27.4 ps, +354.1 ps
   * - TNS at SS, func and shift
     - 0, 0
     - 0, 0
   * - Hold at FF, func and shift
     - +8.5 ps, +8.5 ps
     - +8.5 ps, +8.5 ps
   * - Core insertion delay and skew at SS
     - 290.4 ps, 39.6 ps
     - 295.5 ps, 33.8 ps
   * - SLVT and LVT shares of cells
     - 5.9%, 16.5%
     - 9.5%, 16.5%
   * - Cells at synthesis
     - 49,286 (the fix's 49,178)
     - 52,181 (+6.1% on the fix)
   * - Cells placed and routed, without fill and taps
     - 56,055
     - 58,879 (+2,824)
   * - Standard-cell area
     - 9,040.0 um2
     - 9,252.7 um2 (+2.4%)
   * - Routed utilization, cells and SRAMs over the core
     - 53.40%
     - 53.73%
   * - Wire length
     - 451,667 um
     - 468,740 um (+3.8%)
   * - Global-route usage, overflow
     - 10.92%, 0
     - 11.34%, 0
   * - Power at TT on the workload, leakage part
     - 117.0 mW, 2.4 mW
     - 123.7 mW, 2.4 mW
   * - Static IR drop, VDD and VSS
     - 1.29%, 0.85%
     - 1.17%, 0.89%
   * - DRC, LVS
     - 0 violations, passes
     - 0 violations, passes
   * - Pins, pin order, outline against the drop
     - 
     - equal (sign-off's frozen)

The 2,824 more cells are 2,771 more cells of the netlist, 461 repair buffers and 39 clock buffers, less 446 hold
cells (build/g150 and build/snr final DEFs, by instance name). The 0.33 points of utilization come from the
larger netlist and the Vt swaps do not change a cell's footprint. Power rose 5.7%, less than the 7.1% of the
clock: the SRAMs, which draw most of it, went from 91.3 to 95.0 mW and the logic from 25.7 to 28.7 mW, and
leakage at TT stayed at 2.4 mW (2.36 and 2.38 mW) with the larger SLVT share. The static drop is lower than the
drop's although the current is higher. The worst point of each lies under a core clock buffer, the drop's under
a branch buffer (9.06 mV at ``clkbuf_5_1__f_core_clk_root5485``), the grade's under a leaf buffer (8.17 mV at
``clkbuf_leaf_25_core_clk_root5808``), and the new tree placed its buffers differently. The drop's power and IR
figures come from ``signoff run signoff/hessian_tsa_snr.toml --only power,ir`` on the same working build.

Views, model check and integration trial
----------------------------------------

The grade ``hessian_tsa_snr_150`` is the fix's RTL laid out anew at a core period of 853.33 ps, with the
crossings and reset inputs bounded to 850 ps. ``make views-g150`` writes its hand-off set to
build/views/hessian_tsa_snr_150/ from build/g150/build/flow/6_final.odb, with every session of the router
given the grade's settings (``CORE_PERIOD=853.33 CROSSING_BOUND=850``). The figures below come from the working
tree on top of commit 59a0677, on the grade's routed database that ``make g150`` had written (its 6_final.def
has the SHA-256 875f4a4e776d3448...). If that database is rebuilt, you run ``make views-g150
integration-trial model-check`` again.

Views
~~~~~

The whole set took 52 s, with the GDS merge. Each session's log shows the grade's values, for example::

    views: core_clk period 853.330000 ps, crossing bound 850 ps
    views: core_rst_n slow reaches u_core_reset_to_fabric.stage_meta$_DFF_P_/D in 85.6 ps, which leaves 764.4 ps of the 850 ps outside the block

The written constraints (hessian_tsa_snr_150_func.sdc) carry ``-period 853.3300`` on ``core_clk`` and 850 ps on
both crossings and both resets. The abstract, the timing models and the spare map are committed in views/hessian_tsa_snr_150/ under sign-off's
``[[rebuilt]]`` check.

.. list-table::
   :header-rows: 1

   * - View
     - Result
   * - Abstract
     - Byte for byte equal to views/hessian_tsa_snr/hessian_tsa_snr.lef (``cmp``). It differs from the fix's
       abstract only where the fix's differs from the drop's, in the order of the pins.
   * - Timing models
     - Six, func and shift at SS, TT and FF
   * - Spare map
     - 768 cells in 32 clusters, none used, since the grade was laid out anew with the fix in its RTL
   * - GDS, netlist, parasitics, constraints
     - Copied or written as for the other revisions, not checked further

Model check
~~~~~~~~~~~

``make model-check`` ran the grade's six models with its settings, together with the three released
revisions, and passed with 552 of 552 comparisons in 72 s, broken copies included. The grade's 138 agreed within 2.83 ps, the largest being
the AHB inputs' setup at SS (shift 2.83 ps, func 2.82 ps), on which the model is the more pessimistic. The
clock latencies agreed exactly.

.. list-table::
   :header-rows: 1

   * - Clock tree path in the models, rising edge, sharp slew
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 228.2 to 268.9 ps
     - 174.6 to 205.0 ps
     - 143.8 to 169.3 ps
   * - ``fabric_clk``
     - 124.6 to 137.3 ps
     - 92.6 to 103.7 ps
     - 74.7 to 84.9 ps

.. list-table::
   :header-rows: 1

   * - Block's share of the 850 ps
     - SS
     - TT
     - FF
   * - ``core_rst_n``
     - 85.6 ps
     - 60.6 ps
     - 49.0 ps
   * - ``fabric_rst_n``
     - 80.2 ps
     - 53.3 ps
     - 39.5 ps

The largest share is 85.6 ps, so a top that bounds its part of each reset to 764 ps meets the grade's 850 ps
at every corner.

The grade's settings matter to the check. Run once without them on the functional model at SS, the check
failed on both resets, by the 50 ps between the bounds::

    hessian_tsa_snr_150  func   ss     core_rst_n       setup           814.38    764.40     -49.98  FAIL
    hessian_tsa_snr_150  func   ss     fabric_rst_n     setup           819.77    769.80     -49.97  FAIL

Integration trial
~~~~~~~~~~~~~~~~~

``make integration-trial`` placed the grade's abstract in the test die after the other three, and passed
(83 s for the target with its broken copies)::

    nets 257 route_violations 0 violations 0 unrouted 0 supply_faults 0 joined 30 of 30

It routed 31,023 um of wire with 624 vias, as the drop's did, since the two abstracts are the same file.

Intent run
~~~~~~~~~~

The grade has no intent run of its own. Its RTL and bench are the fix's, whose run caught all nine
survivors (Metal fix 1 record, section Checks left open at release 1.2). The grade differs only in the core
clock period that the bench is given.

What was not run
~~~~~~~~~~~~~~~~

The GDS and the parasitics of the views were written but not checked apart from sign-off's own GDS.

What the speed cost
-------------------

The 150 GBd grade costs 6.1% more cells at synthesis, 2.4% more standard-cell area, 0.33 points of routed
utilization, 3.8% more wire and 5.7% more power (123.7 mW against 117.0 mW at TT), with the SLVT share from 5.9%
to 9.5%. Its setup margin at SS is 27.4 ps, more than the drop's 21.7 ps at 914.28 ps, and its hold margin and
clock tree are the drop's. It fits the drop's outline, pins and SRAM places.

Not done or not checked
-----------------------

- The plan was written and reviewed after run g150-1, which took the released stages unchanged at the new
  period, had finished. That run closed every target, so no layout work followed the review, and the review's
  rows name the checks of that run that answer each fault.
- No ECO stage was written for the grade, since the routed layout had no violation left.
- No MTBF is given for the synchronizers, since the kit has no metastability figures. Their resolution time
  at SS is above.
- SRAM paths, power and IR rest on the typical-only SRAM view, derated 10%, as for the drop. DRC runs on
  sampled windows and the kit has no antenna rules, as before.
- Sign-off's bench runs the workload with ``core_clk`` at 0.854 ns, the nearest whole picosecond, and measures
  20.033 cycles per symbol (120.2 MAC slots) against the drop's 20.011 (120.07). The likely cause is the
  start and done handshakes, which cross through synchronizers in fabric cycles and so take more core cycles at
  the faster clock; this was reasoned, not traced. It stays within 121.
