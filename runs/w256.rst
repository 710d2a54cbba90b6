Derivative on the 256x256 SRAM
==============================

The derivative ``hessian_tsa_snr_w256`` is the low-power revision's function on eight sample banks and one label
bank of the kit's ``fakeram7_256x256`` (eco/w256_rtl.patch on the low-power RTL), laid out anew at 914.28 ps in
the drop's outline and pins on a floorplan database of its own (Hessian-TSA plan, section Derivative on the
256x256 SRAM). The plan's review (doc/design_review.rst, W-1 to W-12) changed the RTL before the first layout
run: the stores now hold exactly the beats that the low-power revision's hold, also after a capture that a reset
stopped (W-1), and the bits of each word are interleaved for the read selects (W-5). Run w256-2 met every target,
and its layout is the one signed off.

.. image:: route-w256.png

The picture (``make w256-picture``) rings the nine SRAM clock gates, each at the far end of its macro's pin edge
from the band. The sample banks stand where the back-to-back pairs stood, each facing west into its own
channel; the label bank stands back to back with sample bank 3 at the north row's east end, facing the east
region. The west strips next to the ``cap_*`` pins took no cells; the capture writer sits at the west end of the
band, as before.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - w256-0 (before the review, no attempt)
     - The floorplan and grid stages alone, to check flow/make_floorplan_w256.py and the SRAM grid on nine macros
     - 9 macros and 257 pins placed, both supplies in one piece
   * - w256-1
     - The reviewed RTL (merging writes, interleaved bits) through every stage, with the released stage scripts
       and the low-power revision's gate step
     - Global route 0 overflow (13.17%), setup +10.6 ps at SS after repair. The router's final check found one
       violation: M4 spacing between the label bank and sample bank 3, whose obstructions stood 0.052 um apart
   * - w256-2
     - The label bank 0.144 um further east, 0.196 um from sample bank 3 (the base's pairs stand 0.136 um apart)
     - Every target met, 0 violations; signed off

Run w256-1's cause was in the generator: it snapped the label bank to the first M5 track past sample bank 3,
0.052 um away, where each macro's full-size M4 obstruction breaks the spacing rule. The generator now leaves at
least the base's 0.136 um between back-to-back macros. Nothing else changed between the runs.

Run w256-2 stage by stage, func mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - TNS at SS
     - Hold at FF
   * - Placement, timing-driven estimate
     - -4.3 ps
     - 
     -
   * - Clock tree, before repair
     - -141.3 ps
     - -1,184 ps
     - -34.5 ps
   * - Clock tree, after setup and hold repair (941 hold cells)
     - +16.7 ps
     - 0
     - +7.8 ps
   * - Global routes, repaired (0 overflow, 13.27%)
     - +23.6 ps
     - 0
     - +7.8 ps
   * - Extracted routes
     - +25.3 ps
     - 0
     - +7.8 ps
   * - Sign-off (SPEF of its own)
     - +30.1 ps
     - 0
     - +7.7 ps

No ECO stage was needed.

Floorplan, channels and halos
-----------------------------

Areas from the two floorplan descriptions (flow/floorplan.json, flow/floorplan_w256.json):

.. list-table::
   :header-rows: 1

   * - Area
     - Low-power revision
     - Derivative
   * - Macros
     - 18 x 1,404.5 = 25,281 um2
     - 9 x 2,793.0 = 25,137 um2
   * - Channels between facing macros
     - 8 x 14.088 x 84 = 9,467 um2, two banks' pins each
     - 6 x 14.414 x 84 = 7,265 um2, one bank's pins each, and two west strips of 30.8 x 84 um
   * - Halos (2 um) around each macro, before overlaps
     - 18 x 419 = 7,542 um2
     - 9 x 485 = 4,365 um2
   * - Pin escape blockages (2 um)
     - 18 x 168 = 3,024 um2
     - 9 x 168 = 1,512 um2
   * - East region
     - from x = 213.1 um in both halves
     - from x = 246.2 um in the north half, 210.8 um in the south half

Wire by net class
-----------------

``make wire-classes`` splits the routed wire of both layouts by net class and region (flow/wire_classes.py). A
net's class comes from the registers, macro pins or ports that bound its stage, followed through buffers and
gates, so repair buffers stay with their net. Its totals equal the router's per-layer figures and the routing
map's. Classes, against run lp-1's layout:

.. list-table::
   :header-rows: 1

   * - Class
     - Low-power revision
     - Derivative
     - Change
   * - Read buses (macro to cycle-2 register to 8:1 select, label read)
     - 79,136 um
     - 74,549 um
     - -4,587 um (-5.8%)
   * - Write data and merging selects
     - 92,493 um
     - 154,255 um
     - +61,762 um (+66.8%)
   * - SRAM address, enable and write
     - 13,391 um
     - 7,066 um
     - -6,326 um (-47.2%)
   * - Window to lanes
     - 39,957 um
     - 38,861 um
     - -1,096 um (-2.7%)
   * - Coefficient fan-out and tap update
     - 24,496 um
     - 28,131 um
     - +3,635 um (+14.8%)
   * - Clock
     - 21,541 um
     - 22,339 um
     - +798 um (+3.7%)
   * - Scan
     - 25,589 um
     - 26,396 um
     - +806 um (+3.2%)
   * - The rest (lane arithmetic 84,336 um, phase 41,153 um, power statistics, sequencer, registers)
     - 173,641 um
     - 195,605 um
     - +21,964 um (+12.6%)
   * - All
     - 470,245 um
     - 547,202 um
     - +76,956 um (+16.4%)

By region, the two west strips (where sample banks 0 and 4 face, so they serve as those banks' channels) and the
channels grow from 79,568 um to 139,364 um together, the wire over the macros from 50,005 um to 78,006 um, the
band from 128,049 um to 155,434 um, and the east region's north half falls from 83,432 um to 40,838 um, since
the label bank and 33 um of the region went there.

Two classes carry the growth. The write data and merging selects add 61,762 um, which the plan's estimate (each
channel's write wires doubled, 8 x 128 x about 60 um, 61,440 um) matches. The plan left out the lanes: the
rest grows 21,964 um, 18,972 um of it in the lanes' own arithmetic, because the lanes lost the north half of the
east region to the label bank and spread into the band and south half (run w256-2's picture). The plan's 10 to
15% counted the write wires alone, and the lanes' spread gives the other 1.4 points.

Routing use
-----------

flow/routing_map.py measures each layer's signal wire in 5.4 um bins against the tracks that the power grid and
the macros leave (``make w256-routing``, on both routed layouts). Its wire totals equal the router's per-layer
figures. Horizontal layers M2, M4 and M6 together, mean and worst bin:

.. list-table::
   :header-rows: 1

   * - Region
     - Low-power revision
     - Derivative
   * - The band between the rows (x 0 to 210 um)
     - 20.2%, 47.9%; 82,609 um
     - 23.3%, 52.3%; 94,821 um
   * - The band's east end (x 160 to 210 um), where the read buses converge
     - 25.4%, 37.8%; 24,640 um
     - 31.2%, 46.7%; 30,397 um
   * - Channel x 113.5 to 127.9 um, vertical layers
     - 9.3%, 36.5%; 17,562 um
     - 12.5%, 28.4%; 22,236 um
   * - North half of the east region
     - 2.8%, 22.7%
     - 2.4%, 20.2%
   * - South half of the east region
     - 7.4%, 26.4%
     - 9.6%, 34.5%

.. image:: routing-w256.png

.. image:: routing-lp.png

The band's east end carries 23% more horizontal wire than before, M6 most (29.5% to 38.7% of its free tracks),
and no bin reaches 60%. The busiest vertical column is the west strip's edge at S0 and S4, where M5 and M7 reach
70 to 80% of their free tracks over a few bins; global route's tightest cell lay there too (98% of what detailed
routing can fill, at x = 30 um). The channels carry more wire than before, since each bank's 256 write data pins
now take 256 distinct nets where two banks shared 128, and the merging selects join read and write pins in each
channel.

The derivative against the low-power revision
---------------------------------------------

The derivative's figures come from its record run, ``signoff run signoff/hessian_tsa_snr_w256.toml --record`` on
the working build whose inputs commit 2bcbf87 holds (SIGNOFF PASS, 30 checks; runs/w256-record.txt), its clock
report (``make w256-clock-report``), path tables (``make w256-paths``), flow logs and the power breakdown
(flow/power_breakdown.py on the record run). The low-power revision's come from its record run
(runs/low-power.rst), whose layout the working build rebuilt byte for byte; its placed-cell count and routing use
were measured the same way on that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power revision
     - Derivative
   * - Setup at SS, func and shift
     - +24.1 ps, +385.6 ps
     - +30.1 ps, +413.1 ps
   * - TNS at SS, func and shift
     - 0, 0
     - 0, 0
   * - Hold at FF, func and shift
     - +6.4 ps, +6.4 ps
     - +7.7 ps, +7.7 ps
   * - SRAM inputs: setup at SS, hold at FF
     - +283.5 ps, +7.9 ps
     - +135.3 ps (the merge flag's fan-out to 128 selects), +21.4 ps (``label_bank_address[0]``)
   * - SRAM outputs, setup at SS
     - +308.8 ps
     - +321.0 ps (label bank to ``label``)
   * - Gate enables: setup at SS, hold at FF
     - +433.3 ps, +75.2 ps
     - +531.6 ps, +72.7 ps
   * - Core insertion delay and skew at SS, flops and SRAM pins (clock report)
     - 281.3 ps, 21.9 ps
     - 293.4 ps, 33.7 ps
   * - SRAM clock pins at SS, against the mean arrival (clock report)
     - 261.5 to 279.7 ps, mean 270.3 ps
     - 259.7 to 274.4 ps, mean 275.3 ps
   * - Sign-off's clock latency and skew
     - 251.2 ps, 19.8 ps
     - 256.9 ps, 25.3 ps
   * - SLVT and LVT shares of the cells
     - 7.4%, 15.1%
     - 6.3%, 17.0%
   * - Cells at synthesis, placed cells without taps and macros
     - 49,295, 52,372
     - 51,361, 55,796
   * - Hold cells in the routed layout
     - 1,855
     - 1,894
   * - Utilization, placed and routed
     - 52.91%, 53.41%
     - 53.32%, 53.80%
   * - Wire length, vias
     - 470,245 um, 561,324
     - 547,202 um (+16.4%), 613,196
   * - Power at TT on the workload, leakage
     - 64.40 mW, 2.37 mW
     - 64.17 mW, 1.21 mW
   * - Static IR drop, worst spot
     - 0.90%
     - 0.86% (6.0 mV on VDD, at a clock buffer in the band at x = 162.6, y = 110.4 um)
   * - DRC, LVS
     - 0, passes
     - 0, passes

The synthesis grew by 2,066 cells: about 400 registers (the holding register, the wider write data register and
the label packer's second half) and the 1,152 merging selects with their select buffers. Wire grew by 16.4%,
which the plan put at 10 to 15%: the channels' write nets doubled, the merging selects add about 128 x 40 um a
bank, and the lanes moved west into the band's east half, where the label bank took their north-east corner.
Setup at SS is 6.0 ps better and hold at FF 1.3 ps better than the low-power revision's; the skew rose by 11.8 ps
and stays 46 ps inside the limit. The nine macro pins arrive 1 to 16 ps before the register mean.

Power by group
~~~~~~~~~~~~~~

Sign-off's power check of the record run, split by flow/power_breakdown.py (mW):

.. list-table::
   :header-rows: 1

   * - Group or unit
     - Low-power revision
     - Derivative
   * - Total on the workload
     - 64.40
     - 64.17
   * - Macro group: fixed count for IR (18 x 2.0 mW, 9 x 4.0 mW)
     - 36.00
     - 36.00
   * - Macro group: SRAM clock pins
     - 0.31
     - 0.31
   * - Macro group: SRAM leakage
     - 2.32
     - 1.16
   * - Clock group
     - 4.99
     - 4.95
   * - Sequential group
     - 12.71
     - 13.30
   * - Combinational group
     - 8.06
     - 8.44
   * - Registers of capture, window
     - 0.45, 1.06
     - 0.81, 1.29

The workload enables the macros in 17,636 bank-cycles against 17,572. Capture's 1,024 beat writes became 512
word writes and 512 reads for the merging writes, and its 128 label writes became 128 writes and 64 reads. The
reads of the analysis are as many as before, one a symbol. The nine macros leak half of what the eighteen did. Capture's registers and the wider write path add
0.9 mW, so the total falls by 0.23 mW and stays 10.8 mW under the specification's 75 mW.

Checks of the derivative
------------------------

- Bench on the RTL: 16 of 16 items, bit-exact in all 12 runs; mutants 29 of 30 and 15 of 20; coverage 99.8% of
  lines and 98.3% of branches (the record run). The default draw's survivor inverts the clock into sample bank
  6's gate; the control draw keeps the low-power revision's four and one new one, the held word's load
  condition inverted. ``make intent`` catches the first (a gate clock edge out of step with its enable), and
  ``make w256-abort`` catches the second (33 of its core-reset scenarios differ).
- ``make w256-abort``: the derivative against the low-power revision at every port and edge in 339 captures
  stopped by a core, fabric or both resets at every sample-beat parity and label slot, each followed by an
  analysis with no new capture: all 339 match. The plan's first RTL differed in 207 of them. The select-coverage
  run hits all 64 read select values over the ``workload``, ``seam`` and ``full`` cases.
- ``make intent``'s derivative run: all 13 edits caught in 12 of 12 runs (the nine survivors, the two gate
  survivors, the inverted gate clock and the probe that shuts a gate on writes), and the test-mode run fired the
  test-mode check 223,704 times over the nine banks and caught the test enable tied low.
- Floorplan and scan check with the ``sram gates`` item for nine banks on the stitched and the routed layout,
  each against flow/floorplan_w256.json, and the item seen failing on two broken copies of the label bank's gate.
  The check's other items, which learned the nine-macro description, failed on eight broken copies of the
  stitched layout (tests/floorplan_check/run.py with ``--floorplan flow/floorplan_w256.json``), among them a
  sample bank flipped and one mirrored.
- Scan shift through all 8 chains and the four-state run on the routed netlist pass (``make w256-scan-shift``,
  ``make w256-xcheck``).
- ``make compare-layouts``: 259 pins equal to the base's and 9 macros at the places of flow/floorplan_w256.json;
  the same layout against the base's macros fails, as it must. Sign-off's frozen check: outline, ports, pins
  and pin order equal to the drop's.
- The abstract is the drop's and the low-power revision's byte for byte: it obstructs M1 to M7 over the whole
  outline apart from the pin access, so the macros' new places do not show in it. The integration trial routes
  all 257 nets with 0 violations and joins 30 of 30 straps.
- ``make model-check``: the derivative's 138 rows pass; with the other revisions 826 pass and the low-power
  revision's 2 listed misses stay. The derivative's worst row is the same group as that miss, ``label_in``
  setup at SS, 4.76 ps pessimistic in both modes (3.11 ps at TT), inside the 5 ps limit. It has the low-power
  revision's cause. The derivative's ``lbl_ready`` port net also drives ``_061307_`` (the AND2 of ``lbl_valid``
  and ``lbl_ready``), and the model writer times the input arcs with ``lbl_ready`` at 184.32 fF, the last load
  of its output tables, not at the constraints' 4 fF. That load slows the net's falling slew from 42 ps to
  765 ps, and the gate passes it on to every ``lbl_valid`` path. Timed flat at SS at zero input slew with
  178.98 fF on ``lbl_ready`` (184.32 fF on the net), the block gives the model's own setup arc, 38.42 ps falling
  and 29.43 ps rising, against 33.82 ps and 24.94 ps at 4 fF. Under the model check's constraints the same load
  takes the flat slack from 145.79 ps to 141.19 ps, where the model gives 141.03 ps, so the load accounts for
  4.60 ps and the other 0.16 ps is the difference that every revision shows on this group at SS. In the base,
  the drop, the first metal fix and the 150 GBd grade the ``lbl_ready`` port net drives no internal cell. These
  figures come from timing sessions on the routed database outside make, whose scripts are not committed.
- SRAM paths rest on the macro's typical-only Liberty view with the SDC's 10% derate, so they are estimates,
  as sign-off's slack check notes. ``make equivalence`` proves the base alone; the derivative's RTL and netlist
  are compared by sign-off's equiv and rtl checks, which passed.

Not done or not traced: the west strips stay empty, since timing met without moving logic there; the flush
after an abort that a new capture could meet was reasoned, not simulated (a start takes several fabric cycles
through the synchronizers, the flush two core cycles); the IR worst spot was not compared with the low-power
revision's; ``make w256-abort`` runs one lane count, one seed and N of 256 and 512.
