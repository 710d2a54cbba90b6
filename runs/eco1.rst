Metal fix 1: abort interrupt
============================

This record covers the fix as it was made up to release 1.7. Since the start handshake repair the fix is laid
out anew on the drop's floorplan database, and the scripts of this metal change run at commit a001870 only
(runs/busy-repair.rst).

The fix ``hessian_tsa_snr_eco1`` lets an operation that ``core_rst_n`` aborts raise ``irq_done``, through the
new enable ``IRQ_ENABLE.ABORT`` (Hessian-TSA interface, section Abort interrupt). It is made on the final drop's
routed layout at release 1.1 with eight spare cells and new wiring on M1 to M4 and V1 to V3, so the masks of
the base layers, M5 to M9 and V4 to V8 are reused. The patch plan is in the Hessian-TSA plan, section Metal
fix 1. The figures below come from the sign-off run with ``--record`` on commit 5121e92 in the working build
(SIGNOFF PASS, 30 checks), whose layout ``make eco1`` rebuilt from the committed scripts, and from make
eco1-record and eco1-paths on that layout.

Spares and nets
---------------

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Distance to the nearest existing cell it joins
   * - spare_22_ao22_0
     - Inverted next state of the abort enable (hold or write)
     - 11.1 um
   * - spare_22_nor2_0
     - Synchronous reset of the abort enable
     - 9.9 um
   * - spare_22_flop_0
     - Register ``irq_abort_enable``, on the fabric chain
     - 10.5 um
   * - spare_22_ao22_1
     - Next state of ``irq_done``
     - 11.8 um
   * - spare_18_nor2_0
     - Read address selects word 4
     - 12.8 um
   * - spare_18_nor2_1
     - Word 4 with the abort enable set
     - 12.5 um
   * - spare_18_inv_0
     - Bit 1 of words 5 to 7
     - 14.0 um
   * - spare_18_aoi22_0
     - Bit 1 of words 4 to 7, into the read multiplexer
     - 15.6 um

Distances run along the rows and columns between cell origins. The 26 changed nets are the eight new ones
(``eco1_*``), the thirteen tapped nets (_010937_, _020332_, _032631_, _032650_, _045741_, _045757_, _052402_,
_052403_, _052693_, _052780_, net3306, net4967 and net7618, of which _010937_ lost ``busy``'s scan input to
the new flop) and five spare tie nets that lost pins. The flop's clock pin was already on
``clknet_leaf_4_fabric_clk``.

.. image:: eco1-nets.png

The picture (``make eco1-record``) shows the changed nets over the placement, from x 245 to 267 um and y 15 to
44 um: cluster 22 at the top, cluster 18 at the right, the tapped cells outlined and the long M3 run down to
the scan-enable and reset buffers in the south.

Wiring by layer
---------------

From eco/wiring_table.py on the drop's and the fix's routed DEFs (build/eco1/wiring_table.csv). No other net
changed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Drop at 1.1
     - Fix
     - Change
   * - M2
     - 65,162.96 um
     - 65,195.99 um
     - +33.03 um
   * - M3
     - 108,545.79 um
     - 108,624.35 um
     - +78.56 um
   * - M4
     - 91,795.35 um
     - 91,896.15 um
     - +100.80 um
   * - M5, M6, M7
     - 70,450.16, 82,724.89, 32,987.84 um
     - the same
     - 0
   * - V1, V2, V3
     - 191,859, 237,071, 77,063 vias
     - 191,866, 237,114, 77,114
     - +7, +43, +51
   * - V4, V5, V6
     - 29,682, 14,008, 6,206 vias
     - the same
     - 0

M8 and M9 carry the power grid alone, which the fix does not touch. Sign-off's frozen check on M5 to M9 and V4
to V8 found 0 changes, and its figures are 0 cells added, 0 removed, 0 resized, 0 moved and 26 nets rerouted.
The router needed no widening to M5.

Timing, clocks and power
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Drop at 1.1 (release run of ad46efe)
     - Fix (record run)
   * - Setup slack and TNS, func, SS
     - +21.7 ps, 0
     - +21.7 ps, 0
   * - Setup slack and TNS, shift, SS
     - +380.2 ps, 0
     - +380.2 ps, 0
   * - Hold slack, func and shift, FF
     - +8.5 ps, +8.5 ps
     - +8.5 ps, +8.5 ps
   * - Core clock insertion delay and skew, SS
     - 290.4 ps, 39.6 ps
     - 290.4 ps, 39.6 ps
   * - Static IR drop, VDD
     - 1.29%
     - 1.29%
   * - Power, workload at TT
     - 117.0 mW
     - 117.0 mW

The worst paths of the block lie elsewhere, so the fix moves none of these figures. The new paths' own slack
(eco/eco1_paths.tcl, build/eco1/build/flow/6_eco_paths.txt) is at least 69.1 ps for setup at SS in functional
mode and 79.3 ps in shift mode, both on the 900 ps bound from ``test_mode`` through the reset bypass to
``irq_done``, and at least 39.3 ps for hold at FF. The paths from the AHB inputs to ``irq_done`` grew, which
shows in the timing models as up to 96 ps more setup time at SS on ``haddr[5:2]``, ``hready`` and
``hwdata[13:0]`` (views/README.rst).

Checks
------

- Sign-off's equiv proved the patched layout against the resynthesized fix. A first patch took
  ``addr[2] | addr[3]`` alone as the select of word 4, and equiv failed on ``hrdata[1]``, because the read
  multiplexer decodes the address bit by bit and that term also holds for words 0, 8 and 12. The patch now
  decodes word 4 in two NOR2 gates.
- The bench's ``abort_interrupt`` run replays the model at every edge and passed, and it fails on the drop's
  RTL (235 failures with ``+keep_going``: bit 1 does not read back and ``irq_done`` stays low after aborts).
  Coverage is 99.8% of lines and 98.3% of branches, and the mutant draws caught 30 of 30 and 16 of 20, with
  the drop's four survivors. Three extra draws (seeds 2 to 4) put three mutants in the fix's lines, and
  ``abort_interrupt`` caught all three.
- The scan shift of the routed netlist passed on all eight chains, the fabric chain now 757 flops and
  inverted, and the four-state check found no unknown control output after reset. ``make eco1-check-floorplan``
  passes with the taken flop named and fails without it.
- The abstract has the same pins, shapes and obstructions as the drop's, and only the order of its pins
  differs (views/README.rst).

Bench notes
-----------

The ``abort_interrupt`` run records the bus and ``irq_done`` at every ``fabric_clk`` edge from the ports and
replays the model over the record. Its limits:

- The abort's edge is read from ``STATUS``, polled in every cycle, except in the sweeps of a write over the
  abort, where the bus carries the write. There the edge is predicted from the earlier aborts (two edges after
  the first edge that sees ``core_rst_n`` low), which holds while the reset falls at the same ``fabric_clk``
  phase. The reads around each write and the interrupt's rise in 10 of the 15 trials agree with it.
- After ``fabric_rst_n`` falls, ``irq_done`` may fall at any of the next three edges, as the specification
  allows. The RTL drops it at the third.
- When a read returns the flags was measured once, from ``DONE``, and the run relies on it.

At release 1.2 the model check of the fix's timing models, the integration trial of its abstract and
``make intent`` had not been run on the fix. They were run afterwards and passed, as the next section records.
The DRC deck sampled 139 of 693 windows, as for the other revisions, and whether one of them holds the fix's
nets was not looked at. The router's own check of the whole design found no violation.

Checks left open at release 1.2
-------------------------------

The three checks below ran in the working build on the working tree on top of commit 59a0677, after
``make views-base views-snr views-eco1`` had rebuilt the views of the three released revisions. Their
committed abstracts, timing models and spare maps came out byte for byte equal to those in views/ (24 files,
compared with ``cmp``), so the checks judge the fix's released views. The fix's routed database is
build/eco1/build/flow/6_final.odb. The model check and the integration trial also covered the 150 GBd grade,
whose figures are in its own record.

``make model-check`` timed each of the fix's six timing models under the small top and the routed block flat
at the same corner, with the drop and the base in the same run. It passed with 552 of 552 comparisons over
the four revisions, in 56 s for the sessions and 72 s for the whole target with its broken copies:

.. list-table::
   :header-rows: 1

   * - Revision
     - Comparisons within 5 ps
     - Largest difference, model against flat
     - Clock latency, model against flat
   * - Base
     - 138 of 138
     - 1.64 ps, AHB inputs' setup, func at TT
     - equal
   * - Drop
     - 138 of 138
     - 2.70 ps, AHB inputs' setup, func at SS
     - equal
   * - Fix
     - 138 of 138
     - 0.48 ps, ``cap_ready`` setup, func at SS
     - equal

The fix's clock latencies in the models are those of the drop (``core_clk`` 217.0 to 263.2 ps at SS, rising
edge, sharp slew). Its reset shares differ from the drop's by at most 0.1 ps (``fabric_rst_n`` 56.7 ps at TT
and 42.9 ps at FF), and the largest is 87.9 ps (``core_rst_n`` at SS), so the 811 ps that the Hessian-TSA
integration notes give for the top's part of the 900 ps also holds for the fix. The broken copies of the
base's slow functional model failed as before::

    model_check test: PASS, the unchanged copy passed and all 4 broken copies failed

``make integration-trial`` routed the test die to the fix's abstract and joined the grid, then the broken
copies, in 83 s::

    nets 257 route_violations 0 violations 0 unrouted 0 supply_faults 0 joined 30 of 30

The fix's trial routed the same 31,023 um of wire as the drop's, with 620 vias against 624. The two
abstracts differ only in the order of their pins, which is the likely cause, and the difference was not looked
into further. The moved pin copy gave 1 violation and the covered straps copy 30, as before.

``make intent`` ran the bench of each revision with the intent checks and then built each of the nine
surviving mutants, on the working tree on top of commit d218aac, whose RTL, bench, patches and intent script
are those of 59a0677. It took 26 min 51 s at 4 jobs (7 min 30 s for the base, 8 min 33 s for the drop and
10 min 41 s for the fix). The fix's 12 runs passed with the checks bound in (74.4 s of processor time), and
every survivor was caught by its own check:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Check
     - Fix's runs that fail on it
   * - default 91, seed 3 28
     - ``lane_idle_in_reset``
     - 12 of 12
   * - default 97
     - ``power_enable_in_pass``
     - 12 of 12
   * - default 100
     - ``acknowledge_low_in_reset``
     - 2 of 12 (``fabric_reset``, ``both_resets``)
   * - default 108
     - ``configuration_at_start``
     - 12 of 12
   * - seed 2 110, seed 3 102
     - ``fold_x_at_pilot``, ``fold_y_at_pilot``
     - 10 of 12 (all but ``workload`` and ``abort_interrupt``)
   * - seed 3 96
     - ``divide_x_at_pilot``
     - 12 of 12
   * - seed 3 30
     - ``table_after_division``
     - 12 of 12

::

    intent: PASS, every one of 9 survivors caught by its check

The base and the drop passed the same way. The mutants are source edits of the fix's RTL, as for the other
revisions, and not sign-off's mutated netlists.
