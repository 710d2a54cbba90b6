Peak error power: functional ECO on the compact derivative
==========================================================

The revision ``hessian_tsa_snr_compact_peak`` keeps, per polarization, the largest error power of one symbol
over the last pass's active symbols and the pass symbol at which it first occurred (Hessian-TSA interface,
section Peak error power). It is made as a functional ECO on the compact derivative's routed layout: no cell of
that layout moves or is removed, 1,069 cells go into free sites in the south of the east region, and the
outline, pins, macros and M8 and M9 grid stay as released. The plan is the Hessian-TSA plan, section Functional
ECO: peak error power, and its review is in the design review (P-1 to P-13). The figures below come from the
sign-off run with ``--record`` on the working build whose inputs commit 24b4b14 holds (SIGNOFF PASS, 30 checks,
runs/compact-peak-record.txt), which ``make peak`` had rebuilt from the committed scripts, and from the make rules
named with each figure on that layout.

The change
----------

eco/peak_rtl.patch, on the 256x256 derivative's RTL, adds to the power unit the error power of a symbol (a
32-bit sum of ``real_square`` and ``imag_square``, held for two cycles), a byte-wise unsigned comparison with the
largest so far registered as ``raise_x`` and ``raise_y``, the two peaks with their symbols and the last pass's
symbol count; to the phase unit a strobe for every symbol of the last pass; and to the register file four result
registers, their reads and ``CAPS.PEAK``. The resynthesized netlist has 52,269 cells against 51,361 and 229 new
registers, and every register of the compact derivative under its own name.

The ECO stage (``make peak``: eco/peak_patch.py, then eco/peak_eco.tcl on a copy of the compact derivative's
6_final.odb) copies the new registers' input cones from that netlist and puts a read patch of 149 cells ahead
of the 32 ``hrdata`` D inputs. It locks every start cell, takes the fill and decap out, places the new cells at
the mean place of their connections and legalizes them, gives them a clock branch and scan enable buffers of
their own, splices them into the scan chains, repairs the new cells and nets alone (every start cell and net
``dont_touch``), routes the changed nets, puts back the fill and decap that no new cell covers and fills the
gaps. It takes 75 to 95 seconds on 8 threads.

Sign-off's frozen figures
-------------------------

Sign-off's ``frozen`` check kept ``ports``, ``pins``, ``pin_order``, ``outline`` and ``placement`` and M8, M9, V7
and V8 against the compact derivative's routed DEF: 1,069 cells added, 0 removed, 0 resized, 0 moved and 1,406
nets rerouted (new nets included). The 1,069 are the patch's 1,035 (power unit 696, phase unit 5, register file
334; sign-off's count splits them as 554 ``peak_power``, 149 ``peak_read``, 95 ``peak_regs`` and 4 ``peak_phase``
gates and the 229 registers), two branch buffers, 15 leaf buffers, 15 scan enable buffers and six cells of
repair on new nets, less the four gates that repair took out. Of the fill and decap,
1,194 cells (875 decaps, 185.7 um2) gave their sites to new cells and 540 (18.7 um2 of decap) filled the gaps
again, so the block lost 167 um2 of its 15,876 um2 of decap (build/peak/build/flow/peak_removed.txt lists the
removed ones). Sign-off counts no fill cell in ``placement``.

Wiring by layer
---------------

From eco/wiring_table.py on both routed DEFs (``make peak-record``, build/peak/record/wiring_table.csv). M1, M8
and M9 carry no change.

.. list-table::
   :header-rows: 1

   * - Layer
     - Compact derivative
     - Peak revision
     - Change
   * - M2
     - 72,424.7 um
     - 73,681.6 um
     - +1,256.9 um
   * - M3
     - 119,917.9 um
     - 123,233.9 um
     - +3,316.0 um
   * - M4
     - 93,033.8 um
     - 96,449.4 um
     - +3,415.5 um
   * - M5
     - 86,440.2 um
     - 89,187.1 um
     - +2,746.9 um
   * - M6
     - 124,887.8 um
     - 126,963.8 um
     - +2,076.0 um
   * - M7
     - 50,318.3 um
     - 50,918.3 um
     - +600.0 um
   * - All
     - 547,023 um
     - 560,434 um
     - +13,411 um (2.5%)
   * - Vias V1 to V6
     - 205,397, 252,695, 87,927, 35,321, 19,506, 11,180
     - 209,286, 258,728, 92,227, 37,491, 20,649, 11,566
     - +3,889, +6,033, +4,300, +2,170, +1,143, +386

The plan estimated about 3,000 um; the 1,090 new nets average 9.6 um with their share of the rerouted taps, and
the router took M5 and M6 for a third of the new wire.

Where the new cells went
------------------------

.. image:: peak-nets.png

The picture (``make peak-record``) shows x 200 to 300 um and y 0 to 60 um of the routed layout, the new cells
filled and the new nets drawn over them. 1,067 of the 1,069 new cells stand in it: the power unit's at x 250 to
270 um and y 20 to 35 um, the register file's copies and read patch west of them at x 233 to 268 um and y 15 to
22 um. The two outside are inverters of the strobe's cone, by the phase unit at y 71 and 75 um. ``make
region-area``'s script on both layouts puts all 1,069 in the east region's south half, whose rows go from 46.6%
to 48.4% cells (4,475.4 to 4,641.8 um2), and the box of the two units from 49.3% to 54.6%. The largest move
from a cell's mean place in legalization was 21.9 um.

Timing, clocks and power
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative (record run of 387fef7)
     - Peak revision (record run)
   * - Setup slack and TNS, func, SS
     - +24.8 ps, 0
     - +23.0 ps, 0
   * - Setup slack and TNS, shift, SS
     - +434.4 ps, 0
     - +434.4 ps, 0
   * - Hold slack, func and shift, FF
     - +6.3 ps, +6.3 ps
     - +6.3 ps, +6.3 ps
   * - Hold cells
     - 2,286
     - 2,287: the compact derivative's and one on a new net
   * - Core insertion delay and skew, SS (``make peak-clock-report``)
     - 286.5 ps, 28.0 ps; SRAM pins 258.5 to 276.9 ps
     - 286.5 ps, 28.0 ps; SRAM pins 258.5 to 276.9 ps; the 139 new flops 267.2 to 278.3 ps
   * - Start clock pins' arrival against the compact derivative's (``make peak-clock-compare``)
     -
     - at most +6.5 ps on ``core_clk`` and +8.9 ps on the result clock gate's branch; the 90 new register file
       flops at 151.3 to 156.8 ps
   * - SLVT share
     - 7.5%
     - 7.5% (4,543 of 60,669 cells)
   * - Utilization, routed
     - 63.50%
     - 63.80%
   * - Power, workload at TT
     - 64.08 mW
     - 64.40 mW (clock 5.09 mW, leakage 1.21 mW)
   * - Static IR drop, VDD and VSS
     - 0.79%, 0.70%
     - 0.79%, 0.70%; worst VDD spot unchanged, ``clkbuf_leaf_215`` at x 222.0, y 84.0 um, 5.54 mV; average
       1.69 mV against 1.67 mV
   * - DRC
     - 0
     - 0

The worst setup path is now a start path in the power unit, ``term[14]`` to the error X figure's ``sum[34]``,
+23.0 ps against +26.8 ps in the compact derivative, whose worst was a phase unit path at +24.8 ps that stays at
+24.8 ps. The power unit's clock pins moved by up to 6.5 ps with the new branch's pin on their tree's net
(``make peak-clock-compare``), and the tapped ``real_square[16]`` reaches ``term[32]`` at +24.6 ps. Repair touched
no start cell: it sized or swapped the threshold of 203 new cells and added six buffers on new nets, one of them
for hold.

Checks
------

- Sign-off's ``equiv`` proved the patched layout against the resynthesized netlist, so the copied cones, the
  read patch and every tap's polarity are the change's logic. ``rtl`` passed on the RTL with the bench's random
  runs, and ``crossings`` took the core peaks as results qualified by the synchronized acknowledge.
- The bench (eco/peak_bench.patch, written from the specification) matched the model bit-exactly in all 12 runs,
  the peaks and their symbols included; gate-level simulation passed its 24 items. Its new cases are in
  tests/peak/README.rst: peaks on the first and on the last active symbol, a tie repeated in eight segments, all
  errors zero, E = 2^31, an abort during the last pass followed by a new analysis, the three resets, and the
  registers read from the cycle after START through DONE. A pass with no active symbol cannot be set up: pilots
  come every 64 positions, a pass holds at least 1,024 symbols and N is at least 128, so every pass locks a
  segment (a model test shows it for every pilot offset); the bench checks the reset values instead.
- Mutants: 29 of 30 and 17 of 20 caught; the three in the change (``raise_x``, ``peak_seen``,
  ``error_term``) were caught. The four survivors are in released logic and survive on the 256x256
  derivative's bench too. Coverage: lines 100%, branches 98.6%. The intent run on the revision's RTL and bench
  (``make intent``'s new step, tests/intent/run.py with the gate and test-mode checks, 12 minutes on 8 jobs)
  passed its 12 runs with the intent checks bound and caught 13 of 13 survivors and edits, the default draw's
  three in the lane, the power enable and the acknowledge among them, and the test-mode edit.
- ``make peak-check-floorplan``: 13 checks pass against flow/floorplan_compact.json, 11,827 scan flops on 8
  chains of 847 to 1,619 flops. ``make peak-scan-shift``: all eight chains shift (chain 0 grows by 70 flops in
  two segments, chains 1 and 2 by 35 and 34, chain 7 by 90 in three). ``make peak-xcheck``: no unknown control
  output after reset.
- ``make compare-layouts``: 259 pins and 9 macros equal to the compact derivative's, outline 1.6000:1 at the
  places of flow/floorplan_compact.json.
- ``make peak-abort``: the 846 stopped-capture scenarios of 6 lanes, both seeds, on the routed netlist against
  the revision's own RTL (its ``CAPS`` differs from the low-power revision's): 846 of 846 match; the copy with a
  bank's ``ce_in`` tied low differs in 15 of 15. It took 13 minutes on 4 jobs.
- ``make peak-views-compare`` (flow/compare_views.py): the abstract equals the compact derivative's apart from
  its name; capture and label arcs move by 0.01 ps at most in all 12 models' pairs; the AHB-Lite setup arcs of
  the read patch's inputs grow, ``hready``'s by up to 106 ps at SS, and the comparison lists every change. Its
  test passes a renamed copy and fails nine broken ones.
- ``make model-check``: the revision's 144 rows pass, the worst ``label_in`` setup at SS 3.39 ps pessimistic;
  with the other seven revisions 1,102 pass and the low-power revision's two listed misses stay.
- ``make integration-trial``: 257 nets routed with 0 violations, 28 of 28 straps joined.

Runs that decided something
---------------------------

The ECO stage was written in trial runs on the working build before the plan was reviewed. Their logs are
build/peak/build/flow/5_eco_try1.log to 5_eco_try4.log; the slack is the stage's own report, func at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
     - Decision
   * - peak-try1
     - First stage to global route: cones copied, centroid placement, every new flop on the nearest start
       flop's leaf net
     - -173 ps placed, -238 ps at global route; the comparison from ``error_term`` to the peaks' enables was 20
       gates of AO332 and OA332 in a ripple, and 66 new flops hung on one leaf
     - Register the comparison (``raise_x``/``raise_y``)
   * - peak-try2
     - Registered comparison; a copied leaf buffer for each run of 16 flops
     - -253 ps placed: the ripple still took 1,100 ps, and the read patch, synthesized without timing, 550 ps
       from the fabric reset
     - Compare bytes side by side in the RTL; synthesize the read patch against a 300 ps virtual clock
   * - peak-try3
     - Byte-wise comparison, timed read patch, repair of the new cells alone
     - -4.7 ps placed, the compact derivative's own estimate at placement
     - Route
   * - peak-try4
     - Detailed route, fill back
     - +3.8 ps and hold +6.9 ps in the stage's extraction, DRC 0; sign-off's ``frozen`` passed with 0 moved and
       0 removed
     - Trace the chains
   * - peak-try5 (by make, log overwritten)
     - Chains traced after routing (they passed through inverter pairs of repair); segments on the shortest
       chain anywhere
     - -19.2 ps: segments ahead of lane flops far away gave a lane flop's QN a long scan wire
     - Take the shortest chain only within 60 um of a segment's ends: +3.9 ps
   * - peak-signoff-a
     - First sign-off run without the bench (21 checks)
     - ``grid`` failed (203,882 fill supply pins unconnected: the ``dont_touch`` on VDD and VSS stopped
       ``global_connect``); ``parasitics`` failed on 503 nets (new register names with bare brackets read as bus
       bits)
     - Take the ``dont_touch`` off after repair; escape the brackets
   * - peak-review
     - After the review (P-3, P-4, P-8, P-11): one branch buffer per clock, scan enable buffers, even segments;
       the branch at its leaves' centre
     - Sign-off without the bench passed 21 checks, +23.0 ps; the result registers' clock pins came 20.7 ps later
       through the wire on the result gate's output
     - Put the branch beside the buffer that it copies, sized to its leaves: 8.9 ps
   * - peak-record
     - The layout of the record
     - SIGNOFF PASS, 30 checks
     -

Reproduction
------------

A clean clone of commit a40d6d7, with an empty build folder, rebuilt the 256x256 derivative's synthesis, the
compact derivative's layout and the peak revision by ``make peak`` in 3.5 minutes, and both routed DEFs came out
byte for byte equal to the working build's, which the record run judged. The patch file's lines for the read
data registers came in another order, which commit 4a2930a fixed; the clone then rebuilt the same patch file and
the same DEF again.

What was not done or not checked
--------------------------------

The release run of all eight revisions followed this record: release 1.7 (runs/release-1.7.rst) rebuilt this
layout byte for byte from a clean clone and matched this record's figures. The ECO stage's trial runs were
made by hand from the stage script of their time, which later commits changed; only the record's layout comes
from committed files by make. The taps were not buffered at their drivers (P-3): the start nets take one or two
gate inputs each, and their setup cost of 1.8 ps was measured, not avoided. The result registers' clock
arrives up to 8.9 ps later than in the compact derivative. The chip's scan program must take the longer chains
0, 1, 2 and 7. The hold at the SRAM inputs and every SRAM figure rest on the typical-only SRAM view, and DRC on
sign-off's sampled windows.
