Compact derivative
==================

The compact derivative ``hessian_tsa_snr_compact`` is the 256x256 derivative's synthesized netlist, unchanged,
laid out anew at 914.28 ps in an outline 15% smaller: 299.808 x 187.38 um (56,178 um2, 1.6000:1) against the
drop's 325.296 x 203.31 um (66,136 um2). The pins keep the drop's edges and order at the places of the pin plan
(Hessian-TSA plan, section Compact derivative), and the nine macros stand where flow/floorplan_compact.json puts
them: the 256x256 derivative's columns 16.272 um west, the rows at the core's north and south edges. The plan's
review (doc/design_review.rst, C-1 to C-9) changed the placement before the counted run. Run compact-1 met every
target, and its layout is the one signed off.

.. image:: route-compact.png

The picture (``make compact-picture``) rings the nine SRAM clock gates. The hatched box in the band is the soft
blockage over the spot where the read buses converge. The window fills the band and the channels, and the
lanes, phase, power statistics and register file fill the east region, lanes 0 to 2 reaching into sample bank 7's
channel and the band's east end.

Runs
----

Runs compact-0 and compact-1 went through make. The others ran the same stage scripts by hand in scratch folders,
from run compact-0's scan database, each with its steps file as ``EXTRA_STEPS``, and were judged at global
route: compact-1a with flow/compact_steps.tcl, compact-1b to -1d with runs/compact-trials/1b.tcl to 1d.tcl, and
compact-0b with runs/compact-trials/0b.tcl run on the scan database ahead of the placement stage. The spare
plans of compact-1a to -1d took a 4.5 um keep-out, as make does now, and that of compact-0b 8 um.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - compact-0 (before the review, no attempt)
     - The 256x256 derivative's stages on flow/floorplan_compact.json
     - Global route 6 gcells one track over (16.51%), detailed routing 0 violations, setup +17.4 ps at SS and
       hold +6.0 ps at FF on extracted wires, wire 543,078 um
   * - compact-0b (before the review, no attempt)
     - A blockage of 35% density over the whole band, then the same blockage soft
     - Hard, legalization stopped on 239 taps under it (DPL-0033). Soft, the placer emptied the band: global
       route 24 gcells over (17.79%), 716,459 um of global routes
   * - compact-1a
     - Global placement driven by routability too; spare clusters allowed 4.5 um from a macro (C-4)
     - Global route 5 gcells over, all at x = 93 um in the band (M4 3, M6 2); setup +28.5 ps at SS
   * - compact-1b
     - As compact-1a, with the window's 1,919 named cells padded by two sites on each side
     - Global route 11 gcells over
   * - compact-1c
     - The padding alone, with timing-driven placement
     - Global route 7 gcells over
   * - compact-1d
     - As compact-1a, with the 8:1 select's registers fenced at the band's east end and each bank's read register
       fenced into its own channel
     - Global route 31 gcells over, tightest at x = 63 um; setup +12.6 ps at SS
   * - compact-1
     - As compact-1a, with a soft blockage over the band from 86 to 98 um (flow/floorplan_compact.json)
     - Global route 0 overflow (16.59%), detailed routing 0 violations, every target met; signed off

The overflow sat where the eight read buses meet. With timing alone, the placer puts the 64 registers after the
8:1 select at x = 52 to 102 um (mean 67 um) and pulls the read registers of banks 2, 3, 6 and 7 west of their
channels (means 77 to 105 um, measured in compact-1a's placement), so 512 bus wires and the band's own cells
share the few gcells west of sample bank 2's channel. Spreading the window's cells (compact-1b and -1c) moved the
hot spot without clearing it, and fencing the select at the band's east end sent every bus along the band
(compact-1d). A soft blockage of 12 x 13.2 um at the meeting point left the select where the placer wants it and
freed the tracks that the cells took.

Run compact-1 stage by stage, func mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - TNS at SS
     - Hold at FF
   * - Clock tree, before repair
     - -43.7 ps
     - -282.4 ps
     - -35.3 ps
   * - Clock tree, after setup and hold repair
     - +16.7 ps
     - 0
     - +6.5 ps
   * - Global routes, repaired (0 overflow, 16.59%)
     - +14.2 ps
     - 0
     - +9.0 ps
   * - Extracted routes
     - +18.8 ps
     - 0
     - +6.9 ps
   * - Sign-off (SPEF of its own)
     - +24.8 ps
     - 0
     - +6.3 ps

No ECO stage was needed.

Floorplan, channels and halos
-----------------------------

Areas from the two floorplan descriptions (flow/floorplan_w256.json, flow/floorplan_compact.json):

.. list-table::
   :header-rows: 1

   * - Area
     - 256x256 derivative
     - Compact derivative
   * - Die, core
     - 66,136 um2, 64,738 um2
     - 56,178 um2 (-15.06%), 54,890 um2
   * - Macros
     - 9 x 2,793.0 = 25,137 um2
     - The same
   * - Channels in front of the sample banks' pins
     - 6 x 14.414 x 84 = 7,265 um2, and two west strips of 30.8 x 84 um
     - 6 x 14.414 x 84 + 2 x 14.544 x 84 = 9,708 um2, sample banks 0 and 4 facing the core edge
   * - Band between the rows
     - 33.144 um tall
     - 17.208 um tall, 48 rows between the halos
   * - Halos (2 um) and pin escapes (2 um)
     - 4,365 um2 and 1,512 um2
     - The same
   * - East region
     - from x = 246.2 um (north) and 210.8 um (south) to 323.6 um
     - from x = 229.96 um (north) and 194.51 um (south) to 298.08 um
   * - Soft blockage in the band
     - None
     - 86 to 98 um, 158 um2

Routing use
-----------

``make compact-routing`` measures each layer's signal wire in 5.4 um bins against the tracks that the grid and
macros leave, on both routed layouts, with regions of the same meaning in each. Horizontal layers M2, M4 and M6
together, mean and worst bin, and wire:

.. list-table::
   :header-rows: 1

   * - Region
     - 256x256 derivative
     - Compact derivative
   * - The band, west of the east region
     - 23.2%, 52.3%; 94,821 um
     - 26.3%, 56.5%; 51,633 um
   * - The band, M6 alone
     - 25.9%, 58.6%
     - 29.4%, 77.4%
   * - The band's east end, where the lanes meet it
     - 31.2%, 46.7%
     - 31.1%, 42.5%
   * - Over the north row of banks (M2, M4 and M6; M4 is obstructed there)
     - 16.9%, 55.3%; 52,229 um
     - 18.5%, 53.8%; 57,360 um
   * - Over the south row of banks
     - 19.2%, 61.8%; 56,920 um
     - 21.1%, 53.6%; 62,767 um
   * - Channel of sample banks 2 and 6, vertical layers
     - 12.5%, 28.3%
     - 20.5%, 56.5%
   * - Channel of sample banks 3 and 7, vertical layers
     - 16.4%, 36.1%
     - 20.5%, 51.0%
   * - East region, north half
     - 2.4%, 20.2%
     - 8.3%, 24.7%
   * - East region, south half
     - 9.6%, 34.5%
     - 12.1%, 29.4%
   * - The whole die, horizontal and vertical
     - 13.2% and 6.0%
     - 15.4% and 7.6%

.. image:: routing-compact.png

The band carries 46% less horizontal wire than the 256x256 derivative's on half the height, so its use rises
only from 23.2% to 26.3%. The read buses already ran on M6 over the banks there (19 to 22% of the rows' M6), and
here take a little more of it. The band's M6 reaches 77.4% in one bin, at the meeting point of the buses. The
channels' vertical use grows, since the lanes that sat in the derivative's band now climb sample bank 7's channel
and the window's cells fill the channels more. Global route's tightest cell is at x = 80 um in the band (105% of
what detailed routing can fill, 0.0% of the die above 100%), and detailed routing ends with no violation.

Wire by net class
-----------------

``make wire-classes`` splits both routed layouts' wire by net class (flow/wire_classes.py; runs/w256.rst, section
Wire by net class, gives the method):

.. list-table::
   :header-rows: 1

   * - Class
     - 256x256 derivative
     - Compact derivative
     - Change
   * - Read buses
     - 74,549 um
     - 74,878 um
     - +328 um (+0.4%)
   * - Write data and merging selects
     - 154,255 um
     - 146,812 um
     - -7,443 um (-4.8%)
   * - SRAM address, enable and write
     - 7,066 um
     - 6,248 um
     - -818 um (-11.6%)
   * - Window to lanes
     - 38,861 um
     - 55,748 um
     - +16,887 um (+43.5%)
   * - Coefficient fan-out and tap update
     - 28,131 um
     - 26,045 um
     - -2,086 um (-7.4%)
   * - Clock
     - 22,339 um
     - 22,896 um
     - +557 um (+2.5%)
   * - Scan
     - 26,396 um
     - 27,739 um
     - +1,343 um (+5.1%)
   * - The rest
     - 195,605 um
     - 186,657 um
     - -8,948 um (-4.6%)
   * - All
     - 547,202 um
     - 547,023 um
     - -179 um (0.0%)

The total is unchanged. The write data lost 16 um of vertical run to every bank and the lanes' own wiring
shrank, while the window's operands now travel from the band's west half to lanes that sit further east and in
the east region's north half (+16,887 um).

The compact derivative against the 256x256 derivative
-----------------------------------------------------

The compact derivative's figures come from its record run, ``signoff run signoff/hessian_tsa_snr_compact.toml
--record`` on the working build whose inputs commit 387fef7 holds (SIGNOFF PASS, 30 checks;
runs/compact-record.txt), its clock report (``make compact-clock-report``), path tables (``make compact-paths``),
flow logs and the power breakdown (flow/power_breakdown.py on the record run). The 256x256 derivative's come from
its record run (runs/w256.rst), whose layout the working build rebuilt with the same views, and from sign-off's
placement figures of that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 256x256 derivative
     - Compact derivative
   * - Outline, area
     - 325.296 x 203.31 um, 66,136 um2
     - 299.808 x 187.38 um, 56,178 um2 (-9,958 um2, -15.06%)
   * - Setup at SS, func and shift
     - +30.1 ps, +413.1 ps
     - +24.8 ps, +434.4 ps
   * - TNS at SS, func and shift
     - 0, 0
     - 0, 0
   * - Hold at FF, func and shift
     - +7.7 ps, +7.7 ps
     - +6.3 ps, +6.3 ps (a read register of bank 3 to the window's scan input)
   * - SRAM inputs: setup at SS, hold at FF
     - +135.3 ps, +21.4 ps
     - +133.4 ps (the merge flag's fan-out to bank 6's selects), +11.2 ps (bank 0's merge flag to ``wd_in``)
   * - SRAM outputs, setup at SS
     - +321.0 ps
     - +322.4 ps (label bank to ``label``)
   * - Gate enables: setup at SS, hold at FF
     - +531.6 ps, +72.7 ps
     - +542.9 ps, +82.9 ps
   * - Core insertion delay and skew at SS, flops and SRAM pins (clock report)
     - 293.4 ps, 33.7 ps
     - 286.5 ps, 28.0 ps
   * - SRAM clock pins at SS (clock report)
     - 259.7 to 274.4 ps, mean arrival 275.3 ps
     - 258.5 to 276.9 ps, mean arrival 274.5 ps
   * - Sign-off's clock latency and skew
     - 256.9 ps, 25.3 ps
     - 257.0 ps, 22.9 ps
   * - SLVT and LVT shares of the cells
     - 6.3%, 17.0%
     - 7.5%, 15.3%
   * - Cells at synthesis, cells in the routed layout without taps, fill and macros (sign-off)
     - 51,361, 59,066
     - 51,361 (the same netlist), 59,598
   * - Hold cells in the routed layout
     - 1,894
     - 2,286
   * - Utilization, cells and SRAMs over the core, placed and routed
     - 53.32%, 53.80%
     - 62.83%, 63.50%
   * - Wire length, vias
     - 547,202 um, 613,196
     - 547,023 um, 612,026
   * - Power at TT on the workload, leakage
     - 64.17 mW, 1.21 mW
     - 64.08 mW, 1.21 mW
   * - Static IR drop, worst spot
     - 0.86% (6.0 mV on VDD, at a clock buffer in the band)
     - 0.79% on VDD (5.54 mV at clock buffer ``clkbuf_leaf_215`` at x = 222.0, y = 84.0 um), 0.70% on VSS
   * - DRC, LVS
     - 0, passes
     - 0, passes

Setup at SS is 5.3 ps lower and hold at FF 1.4 ps lower than the 256x256 derivative's, both with margin. The
tree is 6.9 ps shorter and its skew 5.7 ps smaller, as the plan expected from the shorter way to the farthest
sinks. The layout took 392 more hold cells. The hold at the SRAM inputs fell from 21.4 ps to 11.2 ps at FF, on
bank 0's merge flag; like every SRAM figure, it rests on the macro's typical-only view with the constraints'
10% derate. The IR drop fell by 0.07 points although the same macro power stands in less area. Its worst spot
is a clock buffer just south of the band's east end.

Static IR drop
~~~~~~~~~~~~~~

The lower worst drop comes from where clock tree synthesis put its buffers, not from the grid or the outline.
``make compact-ir-spot`` (flow/ir_spot.py) places each record run's worst point against the straps of its routed
DEF and against the rail that feeds it. It reads sign-off's IR maps and logs of both record runs
(build/signoff/compact/ir and build/signoff/w256/ir) and the power per instance from the same runs' power check,
then sees the trace fail on a copy of the compact derivative's VDD map with one unreadable line.
The grid above the rows is the same in both layouts: M8 and M9 straps 1.6 um wide every 21.6 um on the same
tracks, 14 M9 straps a supply in the compact layout against 15. Sign-off's IR run takes a supply's M9 straps
over their full length as its sources (its ir/VDD.tcl), so the nearest source is the nearest M9 strap.

.. list-table::
   :header-rows: 1

   * - VDD, record runs
     - 256x256 derivative
     - Compact derivative
   * - Straps on M8, on M9 (VSS in brackets)
     - 9 (10), 15 (15)
     - 9 (9), 14 (14)
   * - Worst point
     - ``clkbuf_5_7__f_core_clk_root8133`` (BUFx16f) at x = 162.648, y = 110.430 um, 6.00 mV
     - ``clkbuf_leaf_215_core_clk_root7738`` (BUFx16f) at x = 222.048, y = 83.970 um, 5.54 mV
   * - Nearest M9 strap (source), M8 strap
     - 1.12 um, 7.25 um
     - 4.28 um, 9.49 um
   * - Nearest M7, M6 and M5 straps
     - 3.55 um, 0.45 um, 1.57 um
     - 1.85 um, 0.99 um, 1.57 um
   * - Drop on the worst point's rail at the M5 straps on either side, 5.4 um apart
     - 4.11 mV, 4.56 mV
     - 4.16 mV, 4.11 mV
   * - Power drawn from that rail between the two straps
     - 54.5 uW (``clkbuf_5_7__f`` 27.4, ``clkbuf_leaf_104`` 12.1, ``clkbuf_4_8_0`` 8.0)
     - 36.9 uW (``clkbuf_leaf_215`` 29.5, three flops 2.0 to 2.3 each)
   * - Sign-off's average drop, mean over the map's cells
     - 1.34 mV, 1.60 mV
     - 1.67 mV, 1.86 mV
   * - Worst drop on VSS
     - 4.44 mV (0.63%)
     - 4.90 mV (0.70%)

In both layouts the worst point is a clock buffer on an M1 rail 1.57 um from the nearer of two M5 straps, and
the drop at those straps is 4.1 to 4.6 mV. The compact derivative's worst point even stands further from
its M8 and M9 straps. What differs is the load on the 5.4 um of rail between the straps. In the 256x256
derivative the tree buffers ``clkbuf_5_7__f`` and ``clkbuf_4_8_0`` stand at the same x on the two rows that share
the rail, with the leaf buffer ``clkbuf_leaf_104`` 3.5 um to the west, and the rail adds 1.4 to 1.9 mV above its
straps. In the compact derivative the leaf buffer ``clkbuf_leaf_215`` stands alone and the rail adds 1.4 mV.
Elsewhere the smaller area raises the drop as expected: the average VDD drop rose by 0.33 mV and the worst VSS
drop by 0.46 mV. The compact derivative's worst VSS point is the leaf buffer ``clkbuf_leaf_7`` at the west end
of a row in sample bank 2's channel (x = 99.8, y = 182.5 um), whose rail starts 4.6 um east of the nearest M5
strap, which stands over bank 1, and so is fed from the east only.

Power by group
~~~~~~~~~~~~~~

Sign-off's power check of the record run, split by flow/power_breakdown.py (mW):

.. list-table::
   :header-rows: 1

   * - Group or unit
     - 256x256 derivative
     - Compact derivative
   * - Total on the workload
     - 64.17
     - 64.08
   * - Macro group: fixed count for IR (9 x 4.0 mW)
     - 36.00
     - 36.00
   * - Macro group: SRAM clock pins, SRAM leakage
     - 0.31, 1.16
     - 0.31, 1.16
   * - Clock group
     - 4.95
     - 4.96
   * - Sequential group
     - 13.30
     - 13.27
   * - Combinational group
     - 8.44
     - 8.36
   * - Leakage, all cells and macros
     - 1.21
     - 1.21

The workload enables the macros in the same 17,636 bank-cycles. The compact layout changes power by wire load
alone, 0.09 mW less, 10.9 mW under the specification's 75 mW.

Checks of the compact derivative
--------------------------------

- Bench on the RTL: the 256x256 derivative's RTL and bench, 16 of 16 items, bit-exact in all 12 runs; mutants 29
  of 30 and 15 of 20; coverage 99.8% of lines and 98.3% of branches (the record run). The gate-level runs of the
  bench on the compact derivative's routed netlist passed (sign-off's gatesim, 24 items).
- ``make compact-clock-report``: insertion 286.5 ps and skew 28.0 ps at SS over 10,903 register and 9 macro clock
  pins, SLVT 7.5% of 59,598 cells.
- ``make compact-check-floorplan`` and ``make compact-check-floorplan-placed``: 13 of 13 items against
  flow/floorplan_compact.json, the outline 1.600:1 and as described, 257 pins in place, the SRAM gate item for
  nine banks. The SRAM gate item fails on two broken copies and the floorplan check on nine, among them a die
  widened by a twentieth (``FAIL outline``).
- ``make compact-scan-shift``: 8 chains (7 of 1,548 to 1,549 flops on the core clock, 757 on the fabric clock)
  shift with 0 mismatches; ``make compact-xcheck``: no unknown after reset.
- ``make compare-layouts``: the outline 1.6000:1, 259 pins on the base's edges in the base's order with the
  base's layers and shapes at the places of flow/floorplan_compact.json, the supply straps with the base's
  layers and widths, and 9 macros at the places of that description. The test of the comparison fails on nine
  broken copies of the compact layout, among them a pin one track off its place, two pins swapped and the die
  stretched. Sign-off's frozen check: ports and pin order equal to the 256x256 derivative's.
- ``make model-check``: the compact derivative's 138 rows pass, the worst ``label_in`` setup at SS, 3.40 ps
  pessimistic; with the other revisions 964 pass and the low-power revision's 2 listed misses stay.
- ``make region-area`` (flow/region_area.py, which takes the regions of flow/wire_classes.py from each floorplan
  description): run compact-1's routed layout holds 9,493.2 um2 of cells (59,598, as sign-off counts them)
  besides 706.2 um2 of fill, 15,876.3 um2 of decap and 224.9 um2 of taps. The band west of the east region holds
  1,143.5 um2, the band's east end south of the label bank 90.2 um2 and the east region 2,320.7 um2 north and
  4,475.4 um2 south. A channel holds 91.8 um2 (sample bank 4) to 371.2 um2 (sample bank 7), or 219.6 to
  624.4 um2 over both rows. These match the figures of the design review (C-2, C-8). Its 46% share of the band
  rests on the plan's 48 rows between the halos (2,483 um2), while the script counts 2,661 um2 of rows there,
  the channels' rows inside the band's height included, and gives 43.0%. The 256x256 derivative's routed layout
  holds 9,439.9 um2 of cells, 2,524.8 um2 of them in the band west of the east region and 59.7 to 223.4 um2 in a
  channel. The script's test fails on all seven broken inputs, among them a component line without its place,
  an unknown master and a floorplan description whose regions stop 20 um short of the core.
- ``make integration-trial``: the new abstract in the trial's top, 257 nets routed with 0 violations and 28 of 28
  straps joined.
- ``make intent``: the compact derivative has the 256x256 derivative's RTL and bench, whose run covers it; it was
  not run again for it.
- ``make w256-abort`` runs on that RTL too: 1,692 of 1,692 scenarios equal to the low-power revision at every
  port and edge, with 4 and 6 lanes, two seeds and a new capture right after the reset.
- ``make compact-abort`` runs the same scenarios on the compact derivative's routed netlist at its 6 lanes, both
  seeds (846: 678 stopped captures and 168 restarts), in four states without cell delays: all 846 match the
  low-power RTL at every port and edge, with the first reset, ``scan_out`` and ``hrdata`` before its first read
  left out of the comparison. A copy with sample bank 0's ``ce_in`` tied low differs in every scenario run. The
  rule ran to its end on 24 December 2026 (21:01 to 21:23 UTC) on commit 86367b2, with its own two jobs. Its
  three inputs were given to make as old files (``-o``), so that nothing upstream could be remade. The working
  tree held uncommitted changes outside the rule and its inputs (other rules of the Makefile, doc/interface.rst
  and new files of another revision). All 846 scenarios matched in 20 minutes 51 seconds, 339 of 339 stopped and
  84 of 84 restarted at each seed. The broken copy then differed in 15 of 15 scenarios (the first seed's, each
  with a full new capture after the reset) in 57 seconds, and make ended with exit 0 after 21 minutes 48 seconds.
  The rule's command lines, run before the rule was added, had given the same result (846 of 846 in 23 minutes,
  and 127 of 127 differing in the broken copy's larger sample).

  ::

      w256_abort: lanes 6, seed 1: 339 of 339 stopped scenarios match
      w256_abort: lanes 6, seed 1: 84 of 84 restarted scenarios match
      w256_abort: lanes 6, seed 17: 339 of 339 stopped scenarios match
      w256_abort: lanes 6, seed 17: 84 of 84 restarted scenarios match
      w256_abort: 846 of 846 scenarios match, 0 differ, 0 did not run to the end
      w256_abort: 0 of 15 scenarios match, 15 differ, 0 did not run to the end

  Verilator passed a flop's new value on through the next flop on the same edge with the kit's flop models, so
  the netlist runs in the project's gate-level simulator.

Not done or not traced: the scratch runs compact-0b and compact-1a to -1d were made by hand from the committed
steps files, not by make. The hold of 11.2 ps at bank 0's write data pins rests on the typical-only SRAM view.
DRC ran on sign-off's sampled windows (114 of 570). The IR trace reads the voltage at cell terminals only, so the
drop at an M5 strap is that of the nearest terminal on the rail (0.01 to 0.24 um away), and it reads neither the
current files of sign-off's IR run nor the drop of the straps themselves.
