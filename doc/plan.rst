Hessian-TSA plan
================

Hessian-TSA is the transmitter SNR compliance analyzer of a coherent DSP for DP-16QAM at 140 GBd. It
captures a repeating test pattern from the DSP's reference receive path together with the transmitted
symbol labels, and then measures how well a short adaptive equalizer recovers the pattern. The block is one
flat level, ``hessian_tsa``, in ASAP7 at a core clock of 1.09375 GHz, with about 50,000 cells and 18 SRAM
macros. The Hessian-TSA interface specifies what is seen at the ports and registers. This document gives the
implementation: units, memories, schedule, clocks, floorplan and budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Content
   * - Capture writer
     - ``tsa_capture``
     - core
     - Registers the sample and label beats at the pins, packs eight label beats into a word and issues the
       bank writes in arrival order
   * - Bank read mux and sample window
     - ``tsa_window``
     - core
     - Bank address, enable and write registers, the mapping from pattern position to arrival beat, the
       two-stage 16:1 sample read mux, the label read path and the T/2 sample window
   * - MAC lane array
     - ``tsa_lanes``, ``tsa_lane``
     - core
     - ``LANES`` complex multiply-accumulate lanes for filter and tap update, each with its slice of the
       coefficient file in flops
   * - Pilot phase
     - ``tsa_phase``
     - core
     - Pilot phase estimate per polarization, rotation, error, and the error turned back for the update
   * - Power statistics
     - ``tsa_power``
     - core
     - Signal and error power per polarization on the last pass, less the noise power
   * - Register file and sequencer
     - ``tsa_regs``, ``tsa_sequencer``
     - fabric, core
     - AHB-Lite slave and registers, the pass sequencer, and both ends of the request handshake
   * - Wrappers
     - ``tsa_sram``, ``tsa_clock_gate``, ``tsa_sync``, ``tsa_reset_sync``
     -
     - ``fakeram_256x128``, the kit's ICG cell with test enable, two-flop synchronizer, reset synchronizer

``LANES`` is a parameter of the top from 3 to 6. It sets the size of the block and its throughput, since a
symbol costs 120 complex multiply-accumulates and a slot takes 120 / ``LANES`` core cycles. The value is set
from the cell counts of the first synthesis, recorded in runs/.

Memories
--------

All 18 banks are the kit's ``fakeram_256x128`` (16.72 x 84 um, one port, pins on the west edge in M4).

.. list-table::
   :header-rows: 1

   * - Store
     - Banks
     - Word
     - Capacity
   * - Samples
     - 16
     - One beat, four T/2 samples of 32 bits
     - 4,096 words, 8,192 symbols
   * - Labels
     - 2
     - Eight beats of two 8-bit symbol labels
     - 512 words, 8,192 symbols

Capture writes beats in arrival order, one sample word a cycle and one label word every eighth label beat.
Only one bank of each store is enabled in a cycle. A pattern of ``N`` symbols arrives in the stepped order of
the Hessian-TSA interface, so the read side maps each pattern position to its arrival beat. For pair ``q`` the beat
is ``R`` * (``q`` mod 64) + floor(``q`` / 64). The window unit keeps two counters, the pair's block and its
place in the block, and adds ``R`` to a running address, so no multiplier is needed.

The macro's read data is unknown in the cycle after a cycle without enable, so the read pipeline takes it
exactly one cycle after the enable. The kit's simulation model ORs a write into the old word. The project's
own model, tb/models/fakeram_256x128.sv, replaces the word and is the one named for sign-off.

Pipeline and schedule
---------------------

In the slot of symbol ``n`` the lanes first compute the 60 filter products of symbol ``n`` and then the 60
tap updates from symbol ``n`` - 1, whose error the phase unit finished while the filter half ran. Each lane
takes one complex coefficient a cycle, so a half slot lasts 60 / ``LANES`` cycles. An update from symbol
``n`` is written in slot ``n`` + 1 and used first by the filter of symbol ``n`` + 2, which is the latency that
the requirements fix.

Each lane owns 60 / ``LANES`` consecutive coefficients in the order XX, XY, YX, YY and tap 0 to 14. At 3 and
5 lanes a slice holds taps of both outputs, so every lane keeps one accumulator for each output polarization
and each coefficient takes the error of its own output (DR-1). The lane multiplier, a 16-bit coefficient or
error by an 8-bit sample, is pipelined over two stages ahead of the accumulator.

A sample read reaches the lanes in five cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - Bank address, enable and write enable, in the bank's channel
   * - 1
     - Macro captures the address
   * - 2
     - First-stage 2:1 mux, one per pair of banks, in the channel
   * - 3
     - Second-stage 8:1 mux at the east end of the band
   * - 4
     - Window register in the east region
   * - 5
     - Lane operand register

Each first-stage register keeps only the 64-bit half of the word that holds the wanted symbol's two
samples, which saves 512 flops against a full 2:1 mux. The two label banks face the east region and are read
through their own 2:1 mux and register there, two cycles after the bank registers, well inside the limit.

Phase recovery restarts at each pass and at each wrap of the store, and counts no symbol until a pilot clear
of the seam has given an estimate. A wrap would otherwise rotate the symbols before the first pilot by a phase
from the other end of the store and count them as transmitter error.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``core_clk``
     - 1.09375 GHz, SDC period 914.28 ps
     - Everything but the AHB slave
   * - ``fabric_clk``
     - 400 MHz, asynchronous
     - AHB-Lite slave, registers, interrupt

Each reset pin is synchronized into its own domain at both assertion and release, and into the other domain.
All registers take a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. In the core
the ready outputs fall from their register one cycle before the logic behind them resets, so a neighbour
never sees them change between clock edges and every beat that it counts as sent is taken. The AHB slave
captures the address phase in registers without reset and stalls the data phase until its logic has left
reset, so an access in the first cycle after reset is not lost even when another slave drives ``hready``.

Requests cross as a level request and acknowledge. Configuration crosses as held data qualified by the
synchronized request, and results as held data qualified by the synchronized acknowledge. The register file
sets its busy flag when it takes a start and refuses configuration writes while it is set. The operation ends,
and busy clears, at the fabric edge that sees the acknowledge, which also sets ``DONE`` and drops the request,
and after an analysis loads the results. A start taken before that acknowledge has fallen back through its synchronizer sets busy at
once but raises the request only once it has, so the core always sees the request low between two operations.
A core reset seen in the fabric domain clears busy and the request, and records an abort if busy was set, so a
start written during a core reset can never leave the block busy.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - ``core_clk`` 914.28 ps, ``fabric_clk`` 2.5 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both at 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1, resets inactive

Scan is full. Every flop but those of the reset synchronizers is on one of 8 chains, and no chain mixes the two
clocks or ends on a synchronizer's first stage. Flops are swapped to scan flops after the floorplan and
stitched by location after the first global placement. ``test_mode`` bypasses the reset synchronizers and
opens the clock gates through their test enable.

Floorplan
---------

The floorplan follows the data flow. Samples enter at the west edge and are written across two rows of eight
sample banks along the north and south edges. Reads converge through the channels and the band between the
rows onto the east region, which holds the window, the lanes, the phase and power units, the register file and
the sequencer.

.. code-block:: text

    north edge:                                 lbl_* pins
    +----------------------------------------------+-----------------+
    |S0|ch|S1 S2|ch|S3 S4|ch|S5 S6|ch|S7 L0       |  label writer   |
    |==band: capture writer, write trunk, 8:1 mux==| window, lanes,  |
    |S8|ch|S9 10|ch|11 12|ch|13 14|ch|15 L1       | phase, power    |
    +----------------------------------------------+ regs, sequencer |
    west edge: cap_* pins      core_clk            |   AHB pins      |
                                                   +-----------------+

The north row uses orientations N and FN and the south row FS and S, so that the read data pins of every
bank face the band and its clock pin faces the die edge. Banks pair back to back, and each of the four
channels of a row takes the pins of two banks, with their address and control registers, their hold delay
cells and the first read mux stage. Placement blockages keep the placer out of each channel's pin escape.

Utilization is the area of standard cells and macros over the core area, as the placer and sign-off count it.
The core is sized at 51% on the synthesized base netlist with scan flops, with a width to height ratio of
1.6. The 18 macros (25,281 um2) are most of that area, and the core height must hold two 84 um macro rows and
the band. The floorplan description flow/floorplan.json holds the outline, the pin positions and the macro
locations. It is written once by flow/make_floorplan.py and committed, and the final drop reuses it unchanged.
runs/ records the figures of the first synthesis and the resulting outline.

The power grid has followpin rails on M1 and M2, straps on M5 and M6 with a macro grid on M5 over each bank's
M4 supply pins, and the main mesh on M8 and M9, where the supply pins stand. Signals use M1 to M7.

The core clock enters at the middle of the south edge. Its root buffer sits at the centre of the core and
the tree reaches the 18 macro clock pins along the north and south edges together with every register. The
macros are balanced on the register tree, not on a tree of their own.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Core clock
     - 914.28 ps, setup uncertainty 30 ps, hold 8 ps
   * - Fabric clock
     - 2.5 ns, setup uncertainty 75 ps, hold 8 ps
   * - Scan shift
     - 10 ns on both clocks, scan ports 30% of the chain's clock period in and out in both modes
   * - Capture ports
     - 365 ps in and out, registered at the pins
   * - Label ports
     - 455 ps in and out, registered at the pins
   * - AHB-Lite and interrupt
     - 1.1 ns in and out, outputs straight from registers
   * - Crossings and reset inputs
     - ``set_max_delay`` of 0.9 ns at most
   * - Corners
     - Setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF, macros with 10% derate as typical-only views
   * - Core clock tree
     - Insertion at most 350 ps and skew within 80 ps at SS, over registers and macro clock pins
   * - Vt
     - SLVT on at most 35% of cells
   * - Static IR drop
     - 3% per rail, 2.0 mW on every macro

A macro input needs about 63 ps of hold after its clock edge at FF (50 ps in the model, 10% derate and 8 ps
uncertainty), against 29 to 38 ps of scan flop clock-to-output. The platform bars the delay cells, so the
flow frees HB2xp67 to HB4xp67 for hold repair, one or two per input (DR-7).

Spare cells
-----------

Each revision carries spare cells, so that a later functional fix can be made in the metal and via layers
alone once the base layers are on mask. Thirty-two clusters are spread over the area where the logic sits.
Each holds the 20 spares below and four TIELO cells that tie their inputs low. The 768 cells are 1.5% of the
placed cells and 1.0% of their area in the base revision (1.4% and 1.0% in the final drop, by the spare
stage's log in build/flow/3_spares.log).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
     - Typical use in a fix
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 3, 2
     - A term added to an enable, a select or a decode
   * - ``inv``
     - INVx1
     - 3
     - An inverted condition, or the select of a mux
   * - ``ao22``
     - AO22x1
     - 2
     - A two-input mux with an inverter on its select, since the kit has no mux cell
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - 1, 1
     - A compact AND-OR or OR-AND term
   * - ``xor2``, ``xnor2``
     - XOR2x2, XNOR2x2
     - 1, 1
     - A comparison or parity bit, or a polarity that can be set
   * - ``buf``, ``bufx4``
     - BUFx2, BUFx4f
     - 2, 1
     - A repeater on a rerouted net, or a stronger driver
   * - ``flop``
     - SDFHx1
     - 2
     - A pipeline stage, a state bit or a delayed flag
   * - ``tiehi``
     - TIEHIx1
     - 1
     - A constant 1 (the TIELO cells give a constant 0)

All spares are RVT cells, like most of the logic. flow/spare_plan.py shares the clusters among the units in
proportion to their cells, after two for each unit, because the small units lie in two or three places. A cell
that synthesis did not name takes the unit of the named registers around it. Within a unit, the clusters sit
at the centres that k-means finds over the unit's cells, and no centre comes within 8 um of an SRAM, so no
spare lies under a halo or in the pin escape of the channels between banks. The base revision has 11 clusters
in the lanes, 6 in the phase unit, 5 in the window band between the SRAM rows, 3 each in the power unit and the
register file, and 2 each in the sequencer and the capture and label writers. The final drop moves one cluster
from the lanes to its larger power unit.

flow/spares.tcl creates the spares after global placement, from the placed database, and legalizes them
beside their cluster centres (within 6 um). The gates, the tie cells and the tie nets are set to be kept,
so no later repair resizes, buffers or removes them. The flops are left free, because the tree builder stops
at a register that may not be touched. The spares then pass through the clock tree, routing and finishing
like any other cell. Both revisions take the same plan, the base's from its own placement and the drop's from
its placement on the frozen floorplan.

The spare flops take the design's own register style, the scan flop without a reset. Their data, scan input and
scan enable are tied low and their output is open. Their clock pins are connected to the clock root of their
unit before the tree is built (``fabric_clk`` in the register file's clusters, ``core_clk`` elsewhere), so the
tree builder gives each a leaf like any register. A flop that a fix takes is then already on a balanced leaf.
A clock pin joined later in metal would hang off an existing leaf net with an unknown skew, which could break
hold. The 64 extra clock sinks add 0.6% to the registers on the trees. The spare flops stay off the scan chains,
so a fix takes one without cutting a chain, and the floorplan check holds each one off the chains with its
inputs tied and its output open.

A metal-only fix with this mix can reach:

- Control logic: a changed condition, enable, select or state transition of up to about ten gates at one
  place, from the nearest cluster. Half of the logic cells have a cluster within 12 um and nine in ten within
  24 um, counted along the rows and columns of the routed base. The cells in the channels between the SRAM
  banks are up to about 100 um away.
- A new register bit on the unit's clock, with its enable built from an AO22 and its reset from a NAND2 or
  NOR2, since the spare flop has neither.
- A constant forced onto a net, an inverted polarity, or a net rebuffered after it is rerouted.

It cannot reach:

- New arithmetic: a few adder bits would use several clusters, and a multiplier or a wide comparator none.
- A change of cell size or threshold voltage, or a new port, SRAM or clock gate, since those need the base
  layers.
- A fix on a path that needs fast cells, since the spares are RVT and the longest paths of the lanes and the
  phase unit use LVT and SLVT cells and leave about 20 ps of setup slack at SS.
- A gated clock. The spare flops sit on the ungated roots, so a register behind a clock gate must be rebuilt
  with a recirculating mux.
- A taken spare flop on a scan chain far from it. Near a chain link, the link can be cut in metal and the flop
  put into it, with its scan enable from a nearby branch of the ``scan_en`` tree (eco/insert_chain_flop.py
  writes the new chain description).

flow/spare_map.py writes the map of each revision's spares from its routed layout (instance, kind, cell,
origin, nearest unit and whether a change has used it), which views/ holds. For a fix, flow/find_spares.py lists
the nearest free spares of each kind to an instance or a point::

    python3 flow/find_spares.py --def build/snr/build/flow/6_final.def \
      --instance 'u_power.symbols_counted[0]$_DFFE_PP_' --kind nand2 --kind flop --count 2

The fix itself is held by sign-off's ``[frozen]`` check, with ``keep = ["base_layers", ...]`` against the
routed database of release 1.1, so that no cell moves or changes in the base layers.

Final RTL drop
--------------

The drop adds signal and error power per tributary (XI, XQ, YI, YQ) with result registers at the reserved
addresses 0x080 to 0x0BC. It reuses the squares of the real and imaginary parts that the power unit already
forms, subtracts the larger or smaller half of the noise power in a registered stage, and accumulates each
figure in two registered 24-bit halves with a registered carry, so that no new path is longer than the base's
own 48-bit sums. The fabric loads the eight figures with the base results on the synchronized acknowledge.
Synthesis counts 6.2% more cells than for the base.

The drop is kept as the patch eco/snr_rtl.patch (and eco/snr_bench.patch for its bench), which make applies
to copies of the base RTL and testbench in build/snr. The model computes the per-tributary figures in every
case, and only the drop's bench reads them. The drop's layout starts from the base's grid database:
eco/export_floorplan.tcl writes it without its standard cells and signal nets, and eco/floorplan.tcl reads
that into the drop's netlist, which takes the outline, rows, tracks, pins, the SRAMs with their halos and
blockages, and the power grid unchanged. The base's own stage scripts then take the drop through scan,
placement, clock tree, routing and finishing. flow/compare_layouts.py and sign-off's frozen check hold its
pins and SRAMs to the base's.

Metal fix 1
-----------

The first metal fix, ``hessian_tsa_snr_eco1``, adds the abort interrupt (Hessian-TSA interface, section Abort
interrupt) to the final drop. Its RTL is eco/eco1_rtl.patch on the drop's RTL, which differs from the drop in
three places of tsa_regs: a new register ``irq_abort_enable`` with its write and synchronous reset, the abort
term of ``irq_done``'s next state, and bit 1 of the ``IRQ_ENABLE`` read. The fix is synthesized at the released
core period and laid out anew on the drop's floorplan database through the base's stage scripts, as the drop is
(``make eco1``). Its outline, pins, pin order, SRAMs with their halos and power grid are therefore the drop's,
and it has 640 spare cells of its own placement, none taken.

The scripts of the metal change that made the fix on the drop's routed layout with eight spare cells
(eco/eco1_connect.tcl, eco/eco1_route.tcl, eco/eco1_load.tcl, eco/splice_routes.py, eco/insert_chain_flop.py,
eco/eco1_paths.tcl and eco/eco1_picture.py) name the nets of that layout's netlist. They are outside the build
and run at commit a001870 (runs/eco1.rst).


150 GBd speed grade
-------------------

The DSP's 150 GBd part runs the analyzer's core clock at 1/128 of its symbol rate, 1.171875 GHz, so the speed
grade ``hessian_tsa_snr_150`` has a core period of 853.33 ps, 61 ps less than the drop's. Its RTL is the metal
fix's: make applies eco/snr_rtl.patch and eco/eco1_rtl.patch to copies of the base RTL, and synthesis reads
that copy, so the grade has the abort interrupt. Everything seen at the ports is the fix's (Hessian-TSA
interface, section 150 GBd speed grade). The grade is laid out anew on every layer, but its floorplan stage
reads the same floorplan database as the drop (eco/floorplan.tcl): the base's outline, rows, tracks, pins and
pin order, SRAMs with their halos, blockages and power grid. It places no pin and no SRAM of its own, so a chip
can take it in place of the drop. The fabric clock, the port budgets and the scan budget stay as they are. The
specification's crossing bound becomes 850 ps, within one core period of the grade, and the SDC bounds the
reset inputs with the same value.

Budget at 853.33 ps
~~~~~~~~~~~~~~~~~~~

The figures count at SS with the 5% late derate on the launching clock and data and the 5% early derate on the
capturing clock. Clock-to-output and setup are those of the drop's paths (SDFH and DFFHQN, about 95 ps and
25 to 35 ps at SS), and the clock term is the derate on the part of the tree that launch and capture do not
share, about 8 ps for a pair of leaves under one branch.

.. list-table::
   :header-rows: 1

   * - Item
     - Drop, 914.28 ps
     - Grade, 853.33 ps
   * - Period less setup uncertainty
     - 884.3 ps
     - 823.3 ps
   * - Logic between registers, late-derated, after clock-to-output, setup and the clock term
     - about 745 ps
     - about 685 ps
   * - Capture inputs and ``cap_ready`` inside the block (365 ps outside)
     - 519.3 ps
     - 458.3 ps
   * - Label inputs and ``lbl_ready`` inside the block (455 ps outside)
     - 429.3 ps
     - 368.3 ps
   * - Core scan ports outside the block in functional mode, 30% of the period rounded down
     - 274 ps
     - 255 ps
   * - Crossings and reset inputs
     - 900 ps
     - 850 ps

Port budgets count from the mean clock arrival at the registers (sign-off's timing rules), so the tree's
insertion cancels on port paths, apart from a register's own offset from the mean. Every stream port is
registered at the pin behind a port buffer. ``lbl_ready``, the tightest, needs its register's clock-to-output
and the buffer, about 170 to 190 ps, against 368.3 ps. The fabric clock's paths, the scan shift (10 ns) and hold
do not depend on the core period. Note that 30% of 853.33 ps is 256.0 ps, and the SDC rounds the scan budget
down to 255 ps as it rounds 274.3 ps down to 274 ps for the released revisions, whose SDC must stay as it is.

Starting point
~~~~~~~~~~~~~~

The drop's routed database of release 1.2, rebuilt, timed at 853.33 ps with sign-off's SS parasitics of that
layout (flow/path_report.tcl with the grade's SDC variables, 4,000 endpoints, grouped by flow/path_classes.py)
misses setup at 315 endpoints, with a worst slack of -39.3 ps and a total of -5,127 ps. Every failing path runs
between registers inside one arithmetic unit. No port, SRAM, crossing, fabric or shift path of that layout
fails. The grade's own netlist and layout can differ, so each of those classes is judged again on the grade's
layout by sign-off.

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack
     - Total
     - Depth
   * - Lanes (``u_lanes``)
     - 159
     - -35.0 ps
     - -2,563 ps
     - 14 to 25
   * - Phase estimate (``u_phase``)
     - 97
     - -39.3 ps
     - -1,703 ps
     - 14 to 27
   * - Power (``u_power``)
     - 59
     - -29.8 ps
     - -862 ps
     - 14 to 27

By class, the worst are the lanes' partial products from the window's samples and tap factors (``lane_sample``
and ``operand_factor`` to ``real_imag_low`` and its three siblings, 104 endpoints down to -35.0 ps), the
products' sums (``*_high`` and ``*_low`` to ``product_real`` and ``product_imag``, down to -28.9 ps), the phase
unit's rotator products (``rotator_cosine`` and ``rotator_sine`` to ``real_cosine``, ``imag_cosine``,
``real_sine`` and ``imag_sine``, 33 endpoints down to -39.3 ps), its error terms (``labels`` to ``error_y``,
-32.1 ps), the division recurrences (``remainder_x``, ``remainder_y`` and the pilot averages, loops on one
register, down to -27.2 ps), and the power unit's squares and sums (``operand`` to the partial squares, the
partials to ``real_square`` and ``imag_square``, ``term`` to the figures' sums and the tributary halves, down to
-29.8 ps). The failing paths average 21 cells and 690 ps of cell delay against 4 ps of wire delay, so the gates
that synthesis chose make them, and their wire load sits in the cell delays. The drop was synthesized against
914.28 ps, and its routed netlist holds 5.9% SLVT cells.

Closure plan
~~~~~~~~~~~~

The layout keeps the drop's floorplan, so the levers are the netlist and its sizing. By class, in the order in
which the flow applies them:

.. list-table::
   :header-rows: 1

   * - Step
     - Classes
     - Expected gain
   * - Synthesis at 853.33 ps, three thresholds as now
     - All three units' multiplier and adder trees, the rotator products and the division loops, whose
       subtract-and-compare logic synthesis maps again
     - 20 to 40 ps on the deepest classes. The drop's netlist was mapped for 61 ps more, and a tighter target
       takes faster adder structures and larger drives for about 5% more cells and little more area
   * - Repair after the tree and on global routes, with Vt swaps within the SLVT cap
     - Whatever synthesis leaves, the division loops first
     - 5 to 20 ps a path from SLVT on its worst cells, less where they are already LVT. The share is expected
       at 8 to 12% of cells, against the specification's 35%
   * - Sizing and buffering
     - High fan-out select and sign nets in the phase unit (``lookup_second``, rotator signs), 15 to 19 loads
     - 10 to 20 ps on those paths
   * - Placement
     - None expected, with 4 ps of wire on the failing paths
     - Timing-driven placement at the drop's density of 0.55 stays. Regions or groups are not planned, since
       every failing path stays inside one unit whose cells already cluster
   * - Clock tree
     - None
     - No useful skew. The classes are loops and chains of registers, so a later capture clock would move the
       miss to the next stage, and the skew and port-register targets would shrink
   * - RTL retiming
     - Only a class that the steps above leave short
     - Not planned. A pipeline stage in the lanes or the phase unit must keep a capture read within 5 cycles of
       the lanes, the tap update from symbol n at symbol n+2, the phase index from the next symbol, and the
       pass overhead within 121 MAC slots per symbol

The first run of the grade takes the released stage scripts unchanged at the new period, with synthesis at the
grade's target. It shows what synthesis and the flow's own repair give, before any other step is used. Where a
class is left short, the next run adds repair passes and a setup margin in flow/grade150_steps.tcl, the extra
steps that the stages take for a configuration (flow/extra_steps.tcl). A division loop that still misses after
that needs an RTL change in tsa_phase, held to the latencies above, as eco/grade150_rtl.patch.

Hold repair works on short paths, which the SLVT swaps on long paths leave alone. The risk at the grade is the
other way: a delay cell that hold repair puts on an SRAM input or a port register's path takes setup margin that
is 61 ps smaller than the drop's. The flow repairs hold in both modes at each corner with the HB delay cells and
a 5 ps margin and repairs setup again on the extracted routes, and sign-off reads setup at SS and hold at FF on
the final layout, after the last repair. SRAM paths are estimates, since the SRAM has a typical view only, which
the SDC derates by 10% on both sides.

The core's synchronizers (``u_request_sync``, the reset synchronizers and ``u_fabric_reset_to_core``) lose
61 ps of resolution time. Their second stages are placed next to their first, and the time left between the two
at SS is read from the grade's layout. The kit gives no metastability figures, so no MTBF is computed.

Checks of the grade
~~~~~~~~~~~~~~~~~~~

signoff/hessian_tsa_snr_150.toml includes the specification's limits of the grade and judges every check of
sign-off on the grade's layout, its bench on the fix's RTL and on the grade's netlist, and its frozen outline,
ports, pins and pin order against the drop's routed layout. The project's own scripts cover the rest, as for the
drop: the clock report (insertion at most 350 ps and skew within 80 ps at SS, and the SLVT share), the floorplan
and scan check, the scan shift through every chain and the four-state run on the routed netlist, the pins and
SRAMs against the base's (flow/compare_layouts.py), and the model check of the grade's timing views against
flat timing.

Power and IR drop
~~~~~~~~~~~~~~~~~

The drop draws 117.0 mW at TT in the sign-off run of release 1.2. Switching power follows the clock, 7.1% more,
and the grade's 5% more cells add up to as much again, though most of them are small: 117.0 x 1.071 x 1.05 gives
131.6 mW as the upper estimate before the hold buffers. SLVT leaks about ten times as much as RVT, but leakage at
TT is a small part of the total. Static drop scales with the current, from 1.29% to about 1.45%, and the lanes,
which hold most of the new cells, are where it rises, against the specification's 3%. Synthesis of the grade
counts 5.9% more cells than the drop's but only 1.2% more area, so routed utilization is expected at 54 to 55%,
from the drop's 53.4%, within the grade's target of 56%.


Low-power revision
------------------

The 140 GBd product takes a low-power revision of the final drop, ``hessian_tsa_snr_lp``, in place of the
metal fix. Its function is the fix's: make applies eco/snr_rtl.patch, eco/eco1_rtl.patch and then the power
patch eco/lp_rtl.patch to copies of the base RTL, and nothing seen at the ports changes. The core period stays
914.28 ps, and every target of the fix stands, with one more from the specification: at most 75 mW on the
sustained workload at TT. The revision is laid out anew on every layer, on the drop's floorplan database
(eco/floorplan.tcl, as for the 150 GBd grade): the base's outline, rows, tracks, pins and pin order, SRAM places,
halos, blockages and power grid. A chip can take it in place of the fix.

Where the drop's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are sign-off's power check on the drop's routed layout as rebuilt for release 1.3 (``signoff run
signoff/hessian_tsa_snr.toml --only power``; its 117.04 mW equals the release run's), split by
flow/power_breakdown.py from that run's instance table, groups, activity and SRAM view (``make lp-drop-power``).
The workload is the bench's ``workload`` case, 151,269 ns or 165,501 core cycles, over the whole run.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Share
   * - Internal power of the cells and macros
     - 69.46
     - 59.3%
   * - Switching power of the nets
     - 9.21
     - 7.9%
   * - Leakage (the 18 SRAMs 2.32, the logic 0.05)
     - 2.36
     - 2.0%
   * - Fixed 2.0 mW a macro, which sign-off adds to the figure as it counts it for IR
     - 36.00
     - 30.8%
   * - Total
     - 117.04
     -

By sign-off's groups: macro 91.31 mW (the fixed 36.00, the clock pins 52.98, leakage 2.32, all other pins
0.015), sequential 12.70 mW, clock 5.15 mW (627 tree buffers and clock gates) and combinational 7.88 mW. The
SRAM view charges 1.345 pJ at each edge of the clock pin, rising and falling, whatever the enable: at
1.09375 GHz that is 2.943 mW a macro, 52.98 mW over the 18, 45% of the block. The other pins of an accessed
macro add 1 to 10 uW. The largest instances are the 18 macros, 3.07 to 3.08 mW each.

By unit, only registers and macros keep their unit's name after synthesis; gates, buffers and the clock tree
carry flat names and count as one group of 12.98 mW (clock 5.10, combinational 7.88). Registers: lanes 7.89 mW
(5,411 flops), phase 2.20 (1,652), window 1.06 (1,733), power 0.58 (991), capture 0.45 (341), sequencer 0.36
(268), registers 0.08 (756), spares 0.08. Sample banks 49.16 mW, label banks 6.15 mW.

Access profile of the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Enabled cycles are the share of time each macro's ``ce_in`` is high, times the run's core cycles, from the
same run's activity. The enables are registers, so each high cycle is one access.

.. list-table::
   :header-rows: 1

   * - Banks
     - Enabled cycles each
     - Writes each
     - Reads each
   * - Sample banks 0 to 3
     - 2,304 to 2,324
     - 256
     - 2,048 to 2,068
   * - Sample banks 4 to 15
     - 0
     - 0
     - 0
   * - Label bank 0
     - 8,320
     - 128
     - 8,192
   * - Label bank 1
     - 0
     - 0
     - 0

The workload's N = 2048 fills four sample banks and one label bank. Capture takes 1,222 core cycles (42.9 to
1,160.4 ns, 1,024 beats of each stream) and the four passes 163,930 (8,192 symbols at 20.011 cycles each). All
18 macros together are enabled in 17,572 cycles, 0.106 bank-cycles per core cycle against 18: 99.4% of the
macro clock edges reach a macro whose enable is low.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 28 27 27

   * - Measure
     - Expected saving on the workload
     - Cost in timing and area
     - Cost in test
   * - (a) A clock gate on each SRAM's clock (tsa_sram), enabled by the macro's own registered enable, the one
       that the macro samples at that edge
     - 52.98 mW of clock pins becomes 17,572 x 2 x 1.345 pJ / 151.27 us = 0.31 mW: 52.7 mW saved. The 18
       gates add their own clock pins, about 0.6 uW each as for the 84 existing gates mostly closed, so 0.01 mW.
       Expected total 64 to 66 mW, allowing 1 to 2 mW either way for a new netlist and tree
     - 18 ICGx8DC cells (0.70 um2 each, 12.6 um2 in all, 0.04% of the standard-cell area). The gate alone
       drives a 25 fF macro pin and a few um of wire: into 28 fF the RVT ICGx8DC takes 47.9 ps at SS, 33.1 ps at
       TT with a 34.2 ps edge and 24.0 ps at FF, by its Liberty tables. The ICGx2 of the existing gates would
       take 115.1, 74.6 and 51.6 ps, with a 125 ps edge at TT, over sign-off's clock slew limit. The tree must
       balance the macro pins, not the gates' inputs, with the registers (see the clock below). If it does not,
       SRAM inputs lose the gate's delay in hold (the drop's worst is +15.2 ps at FF) and the read paths lose it
       in setup (the drop's worst SRAM output path has +280.4 ps at SS, its worst input path +321.7 ps). The
       enable path runs from the bank's enable register to the gate's ENA within one cycle
     - Test mode holds each gate open as it holds the existing gates, so shift and capture clock the macros as
       before. A gate held open by a fault changes only power (intent check, below)
   * - (b) The shared write data and addresses held still when not used
     - None worth taking. Each bank's address register loads only when its bank is selected, so it is already
       still. The sample write data register loads every cycle but its input changes only during capture, and
       every SRAM data and address pin together draws 0.015 mW. Gating the 128 write-data registers would save
       their clock pins, about 0.2 mW, for 256 more gated flops to test
     - Not taken
     - Not taken
   * - (c) The logic: 60.0% of flops (6,733) run on the free core clock, 38.4% (4,316) behind the 84 existing
       gates, 1.6% on the fabric clock. The free ones draw 11.6 mW, the gated ones 1.0 mW. The lanes, the
       phase unit and the window's free registers compute in every cycle of the passes, which are 99.1% of the
       workload, so gating them while idle saves at most about 1% of their 10.2 mW. Capture's 341 registers
       (0.45 mW) idle through the passes. The tree itself draws 5.1 mW
     - At most about 0.5 mW from capture, and about 0.1 mW from the rest. Moving the existing gates up the tree
       or using fewer, smaller buffers could save part of the tree's 5.1 mW, at a cost in skew
     - More gates, each with its enable path, and skew between gated and free branches
     - Not taken: the target is met with 9 to 11 mW to spare by (a). Kept in reserve, capture's registers
       first, if the first layout misses
   * - (d) Leakage by Vt: the logic leaks 0.05 mW at TT, the SRAMs 2.32 mW, which their view does not let
       anything switch off
     - Under 0.05 mW
     - Not taken
     - None

The plan is (a) alone: tsa_sram takes ``test_mode`` and clocks its macro through a gate of its own, in the new
wrapper tsa_sram_clock_gate (ICGx8DC), and hessian_tsa passes ``test_mode`` to the 18 banks. The cell list of
synthesis and the flow bars every ICG, so neither sizes nor removes the gates.

The clock
~~~~~~~~~

The drop's core clock reaches 10,477 registers and macro pins with 290.4 ps of insertion and 39.6 ps of skew at
SS (its clock report in release 1.2). The tree builder treats each clock gate as a sink whose own delay and
subtree it balances: in the drop it reaches the existing gates up to 126.6 ps before the last register, so that
the registers behind them land with the rest. The SRAM gates are taken the same way, with the gate's delay and
the macro pin as their subtree, and the flow's clock step keeps every SRAM clock pin where the netlist puts it,
now on its gate's output; it disconnects none. The target is each macro pin within the registers' spread of
arrival, so that SRAM hold and read paths stay as in the drop. The first run's tree is read for that before
routing (the clock report on the tree's database: macro pins against the register mean). If the builder
balances the gate's input instead, the macro pins arrive one gate delay late, and the next run hangs each gate
on an earlier tree buffer by a step at ``cts_setup_repaired``.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Hazard
     - What the design does
     - Test or run
   * - The gate's enable path: the gate sits near its macro, maybe with less insertion delay than the register
       that launches its enable, and the enable must be set up at the gate's rising edge
     - The enable is the bank's enable register, placed by the placer near the macro's ``ce_in``; the gate is
       placed beside the macro's clock pin (flow/lp_steps.tcl). The ICG's own setup and hold arcs time the
       enable; the SDC needs no new exception. A gate reached earlier by the tree (above) takes that much from
       the enable's cycle of 914.28 ps
     - Sign-off's timing at SS and FF; make lp-paths lists the 18 enable paths at SS and FF
   * - Read data valid only after an enabled cycle
     - The macro sees an edge only when its enable is high, so its read data holds between accesses instead of
       going unknown. The window reads a macro's data only in the cycle after an access, so it sees the same
       words as before
     - The locked bench, bit-exact per polarization and tributary, on the RTL and on the routed netlist
       (sign-off's bench and gate-level runs), and the four-state run on the routed netlist
   * - Scan shift and test mode
     - The gate's test enable is ``test_mode``, as for the 84 existing gates, so the macros see every edge in
       test mode as before. No macro is on a chain, so the scan shift does not show a gate's test enable
     - The floorplan check's ``sram gates`` item on the placed and routed layouts (each macro clock pin driven
       by its own ICGx8DC alone, CLK from ``core_clk``, SE from ``test_mode``, ENA from the register that drives
       the macro's ``ce_in``), seen failing on broken copies; make lp-scan-shift; sign-off's shift timing
   * - A write on its way when the core reset asserts
     - The bank enables take no reset, and the gate takes the same enable, so the gate passes the edge that
       writes the word
     - The locked bench's ``core_reset`` and ``both_resets`` cases; the intent check below
   * - Insertion and skew at the SRAM clock pins behind the gates
     - The tree builder balances each gate with its delay and macro pin as a subtree (the clock, above)
     - make lp-clock-report at SS over flops and the 18 macro pins (350 ps, 80 ps), after the tree and after
       routing; sign-off's clock slew at the macro pins
   * - IR drop with every macro still counted active
     - Sign-off charges each macro 2.0 mW for IR whatever its enable; the gates lower only the logic's share
     - Sign-off's ir check
   * - A gate held open by a fault changes only power, so no port test can see it. A gate that drops an
       enabled edge can hide behind a read word that repeats, now that read data holds
     - Not a design matter
     - make intent: a check on every macro that its clock rises in exactly the cycles whose registered enable
       is high, and in every cycle in test mode, over the locked bench's 12 runs on the RTL. The ``full`` case
       (N = 8,192) writes and reads all 18 banks. The check is run with edits that hold a gate open, hold its
       test enable high and shut it on writes

Checks of the revision
~~~~~~~~~~~~~~~~~~~~~~

signoff/hessian_tsa_snr_lp.toml includes the specification's limits of the revision, with the power goal, and
judges every check of sign-off on its layout, its bench on its RTL and netlist, and its frozen outline, ports,
pins and pin order against the drop's routed layout. The project's own scripts cover the rest as for the grade:
the clock report, the floorplan and scan check, the scan shift and four-state runs on the routed netlist, the
pins and SRAMs against the base's, and the model check and integration trial of its views. The first layout run
takes the released stage scripts unchanged, with the gate placement as the revision's one extra step. It is
judged at placement and after the tree by the gate enables and the SRAM paths first.


Derivative on the 256x256 SRAM
------------------------------

The chips that take this block next build their memories from the kit's ``fakeram7_256x256``. The derivative
``hessian_tsa_snr_w256`` is the low-power revision's function on eight sample banks and one label bank of that
macro, in the drop's outline, ports, pins and pin order, so that such a chip can take it in place of the
low-power revision. Make applies eco/w256_rtl.patch to a copy of the low-power RTL, and nothing seen at the ports
changes. The core period stays 914.28 ps and every target of the low-power revision stands, power included
(75 mW on the workload at TT). The derivative gets a floorplan database of its own.

The macro is 33.25 x 84 um, the area of two 256x128 macros side by side. Its 523 signal pins stand on its west
edge on M4 at a 0.144 um pitch, twice the density of the 256x128's, in the same order from the south end:
``rd_out`` (0.05 to 36.8 um), ``wd_in`` (39.7 to 76.5 um), ``addr_in``, ``we_in``, ``ce_in`` and ``clk``
(83.7 um). By its Liberty view it has the 256x128's timing arcs, 1.345 pJ at each clock edge and the same
leakage. The kit's simulation model ORs a write into the stored word, as the 256x128's does, so the project's
own model tb/models/fakeram7_256x256.sv writes the whole word, as tb/models/fakeram_256x128.sv does.

Memory map
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Word
     - Words
     - Banks
     - Word ``w`` of beat ``b``
   * - Samples
     - 256 bits: two beats, eight T/2 samples, four symbols. Quarter ``q`` (the even beat's two symbols, then
       the odd beat's) holds its bit ``i`` at bit 4i + q
     - 2,048
     - ``g_sample_bank[0..7]``, word ``w`` in bank ``w / 256`` at address ``w mod 256``
     - ``w = b / 2``
   * - Labels
     - 256 bits: sixteen beats, the labels of 32 symbols. Bit ``i`` of slot ``s = b mod 16`` is at bit
       16i + s
     - 256
     - ``g_label_bank[0]``
     - ``w = b / 16``

The pattern length is a multiple of 64 beats, so a capture fills whole words of both stores. Bank and word
numbering follow the low-power revision's, so the ``full`` case (N = 8,192, 4,096 beats) fills all eight sample
banks and the label bank, and the ``workload`` case (N = 2,048, 1,024 beats) uses sample banks 0 to 3 of the
low-power revision and 0 to 1 here. The interleaved bits put the four bits that a read select takes, and the
sixteen of a label select, on neighbouring pins of the macro.

Capture writer
~~~~~~~~~~~~~~

Capture registers each beat at the pins as before. A sample beat with an even index is held in a 128-bit
holding register (``sample_held``, loaded only by even beats). The odd beat that follows writes both beats at
word ``b / 2``, so at full rate a sample word is written every second cycle. A stall between the two beats
leaves the even beat held for as long as the stall lasts. The label packer keeps sixteen 16-bit slots (256
registers, 128 more than before). The write data register in the window widens to 256 bits.

The low-power revision stores every beat that it takes, and every complete group of eight label beats, also
when a reset stops the capture. An analysis may follow with no new capture, and the interface says that it then
reads the stores as they are. The derivative therefore stores the same beats:

- The even beat's cycle reads its word, which the write port leaves free at full rate, so the bank's read data
  holds the word's old odd half. A capture that stops (``cap_ready`` low) with an even beat held flushes it:
  a write of the held beat whose odd half is taken from the bank's read data at the macro's pins (tsa_sram's
  ``merge``, 128 two-input selects a bank, on the bits that the odd beat holds). A core reset drops
  ``cap_ready`` a cycle before the rest of the unit resets, and the write path takes no reset, so the flush
  reaches its bank.
- The eighth beat of a label group reads the label word, and the write a cycle later stores slots 0 to 7 with
  the old slots 8 to 15 merged in the same way. The sixteenth beat writes the whole word.

The word writes take no reset, as before, so a word completed by the last beat before a core reset is stored.

Read path
~~~~~~~~~

The sequencer is unchanged. It names each read by sample beat and half, and each label read by eight-beat group,
slot and half. The window turns these into the new words: sample word ``beat / 2`` and quarter
``{beat mod 2, half}``, label word ``group / 2`` and slot ``{group mod 2, slot}``. Each read still enables the
macro once for one symbol, as in the low-power revision.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Low-power revision
     - Derivative
   * - 0
     - Bank enable, write and address registers (18 banks)
     - The same for 9 banks with a merge flag each, write data 256 bits
   * - 1
     - The macro's access
     - The same
   * - 2
     - One 64-bit register a bank pair in its channel, taking the symbol's half of the bank's 128-bit word
     - One 64-bit register a bank in its channel, taking the symbol's quarter of the bank's 256-bit word (a
       4:1 select of neighbouring bits in place of 2:1 and 2:1), behind a clock gate enabled in the cycle after
       that bank's read
   * - 3
     - 8:1 select of the pairs at the east end of the band
     - 8:1 select of the banks, the same registers
   * - 4
     - Window shift
     - The same
   * - 5
     - Lane operands
     - The same
   * - Labels
     - 2:1 bank and 8:1 slot select, one register after the macro
     - 16:1 slot select, one register after the macro

The capture read still reaches the lanes in five cycles, and the window's assertion on the latency stays.

Floorplan
~~~~~~~~~

The derivative keeps the drop's die, core, rows, tracks and pin placement, taken from flow/floorplan.json. Its
macro places are written by flow/make_floorplan_w256.py into flow/floorplan_w256.json (generated, committed
with its generator), which keeps the frozen parts and lists nine macros.

.. code-block:: text

    north edge:                                       lbl_* pins
    +--------------------------------------------------------+----------------+
    |        |ch|S0  |ch|S1  |ch|S2  |ch|S3  |L0 >|          | label writer   |
    |==band: capture writer, write trunk, 8:1 mux==========>| window, lanes, |
    |        |ch|S4  |ch|S5  |ch|S6  |ch|S7  |              | phase, power   |
    +--------------------------------------------------------+ regs, sequencer|
    west edge: cap_* pins            core_clk (in S6-S7's channel)   AHB pins |

Each sample bank stands where a back-to-back pair of 256x128 banks stood (x = 32.544, 80.208, 127.872 and
175.536 um), in N in the north row and FS in the south row, so its pins face west into the channel that the pair
shared, and its read data pins lie next to the band as before. The channels stay where they were (14.1 to
14.4 um wide, edge to edge), and the core clock pin on the south edge (x = 168.2 um) still enters the channel
west of S7. Each channel now takes the pins of one bank, 523 wires against 2 x 267 before: the same wire count,
on one side only. Its west side is a macro's back, with a halo and no pin escape, so the channel's placeable
width grows by 2 um. The holding register and each bank's cycle-2 register, address and enable registers and
hold cells go in its channel, as the pair registers did.

The label bank is the ninth macro, in FN at the east end of the north row, back to back with S3 (x = 208.982
to 242.232 um, 0.196 um apart, since two macro obstructions 0.052 um apart break the M4 spacing rule), so its
pins face east into the east region. It stands 20 to 30 um west of the label pins of the north edge (262.5 to
272.3 um) and beside the label packer, so its 256-bit write bus stays short, and its read (8 bits a symbol)
feeds the phase and power units across a 2 um halo and pin escape. The west strip where bank 0 and the
first channel stood (1.7 to 28.5 um in both rows) is free for the capture writer next to the ``cap_*`` pins.

Against the low-power revision the north half of the east region loses 35 um of width (it starts at 246.2 um
in place of 211.1 um), about 3,000 um2 where the lanes sat, and the south half gains 2 um (the last south bank
no longer faces east). The two west strips add about 3,500 um2 of placeable area, far from the lanes. Macro
area is 25,137 um2 against 25,281 um2. The first run is read for the lanes' placement and timing at global
route. If the east region proves too small, the fallback moves the north row 14 um west, so that S0's channel
lies against the core edge and the label bank ends near 228 um.

Each macro keeps a 2 um halo, and a 2 um soft blockage beyond the halo covers the pin escape on its pin edge
(flow/floorplan.tcl). The macro grid is the same (M5 straps at a 2.7 um pitch over each macro's M4 supply pins,
joined to M6), now over nine macros. Each bank's clock gate is placed by the low-power revision's step, 4.5 um
out from its macro's clock pin, which is now at the channel's far end from the band. Spares are planned as
before from the placed design, none within 8 um of a macro.

Costs and savings
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected against the low-power revision (run lp-1)
   * - Cells
     - About +400 registers: the sample holding register (128), the write data register's upper half (128)
       and the label packer's upper half (128), and 1,152 two-input selects for the merging writes. The read
       selects are about as large as before. Synthesis 49,295 cells becomes about 51,000
   * - Routing in the band
     - At the band's east end, past the last channel, the horizontal wires are the eight 64-bit read buses to
       the 8:1 select (512) and about 100 of control, as before. West of it the write trunk runs 256 wires in
       place of 128 to the last channel. The band's 33.1 um holds about 690 M4 and 480 free M6 tracks. Each
       channel carries one bank's 267 write and control wires, against 2 x 139 before, but they are 267
       different nets where two banks shared 139, and 128 more wires join each bank's read and write pins for
       the merging writes. The pass mark is global route with no overflow, read with the congestion report
   * - Wire length
     - About 10 to 15% over lp-1's 470,245 um: each channel's write wires double (8 x 128 x about 60 um) and the
       merging selects add about 128 x 40 um a bank
   * - Insertion delay and skew
     - About as before (281.3 and 21.9 ps at SS), with nine gated macro pins in place of eighteen
   * - Power on the workload
     - Each enabled access still serves one symbol, since the sequencer reads per symbol, so the macros' clock
       pins keep 0.31 mW. Macro leakage halves (2.32 to about 1.16 mW), and the fixed count stays 36 mW (nine
       macros at 4.0 mW). The new registers add about 0.5 mW. Expected 63 to 65 mW against 75. A word buffer
       serving four symbols from one access would save at most 0.25 mW and is not taken
   * - IR drop
     - The specification's limits for the derivative count each macro at 4.0 mW (its 2.0 mW a 256x128 macro
       taken per 32 Kbit), so the nine draw the same 36 mW over the same macro area, now through nine macro
       grids. Expected near lp-1's 0.90%, at most about 1.2%, against 3%
   * - Utilization
     - About lp-1's 53.4% routed, within 52 to 56%

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Hazard
     - What the design does
     - Test or run
   * - Capture stalled between the two beats of a word
     - The even beat stays in the holding register, which loads only on even beats, until the odd one comes
     - The locked bench's ``stalls`` case (random gaps in both streams) and every case's bit-exact results
   * - A core or fabric reset with half a word held, or part of a label word packed, then ANALYZE
     - The held beat is flushed and the eighth label beat's group is written with merging writes (Capture
       writer, above), so the stores hold what the low-power revision's hold
     - make w256-abort: 1,692 scenarios (339 stopped captures at 6 and 4 lanes and two seeds, and 84 a pass
       where a new capture starts right after the reset), each output compared at every edge with the
       low-power revision's; the locked bench's ``core_reset``, ``both_resets`` and ``ready_reset`` cases; the
       four-state run
   * - The seam where a pass wraps modulo the pattern length inside a word
     - The pattern length is a multiple of 64 beats, so the wrap falls on a word boundary of both stores. The
       sequencer's beat arithmetic is unchanged, and the window only splits the beat index
     - The locked bench's ``seam`` case (store wrap inside a pass) and ``back_to_back``
   * - The label offset inside a 32-symbol word
     - The sequencer computes the label beat from the offset as before. Its group's low bit selects the word's
       upper or lower half
     - The select-coverage run of make w256-abort: every label slot and half and every sample quarter of
       every bank read over the locked ``workload``, ``seam`` and ``full`` cases; the ``registers`` case runs
       an analysis with LABEL_OFFSET = N - 1
   * - Read data valid only after an enabled cycle
     - The bank's cycle-2 register loads only in the cycle after that bank's access, and the label register only
       after a label access
     - The window's latency assertion; the bench on the RTL and the routed netlist; the four-state run; the
       intent check's edge/enable check on all nine banks
   * - Scan shift and test mode with the gates forced open
     - Every gate's test enable is ``test_mode``
     - make w256-scan-shift on the routed netlist; the floorplan check's ``sram gates`` item for nine banks;
       the intent check's test-mode run (test mode high while the banks are written and read)
   * - Hold at the SRAM inputs on the new placement
     - The flow's hold repair covers them, with each gate placed beside its clock pin as before
     - Sign-off's hold at FF with 8 ps; make w256-paths lists the SRAM input paths at FF and the gate enables
       at SS and FF

Checks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

signoff/hessian_tsa_snr_w256.toml includes the specification's limits of the derivative and judges every check
of sign-off on its layout, its bench on its RTL and netlist, and its frozen outline, ports, pins and pin order
against the drop's routed layout. The project's own scripts cover the rest as for the low-power revision: the
clock report over flops and the nine SRAM clock pins, the floorplan and scan check with the ``sram gates`` item,
the scan shift and four-state runs, the pins against the base's and the macros against flow/floorplan_w256.json
(make compare-layouts), flat timing of the views (make model-check), the integration trial and make intent.
The first layout run takes the low-power revision's stage scripts with the new floorplan database, and is judged
at placement and global route by the band's congestion and the SRAM paths first.

Compact derivative
------------------

The chip that takes the 256x256 derivative next gives the block a slot 15% smaller than the drop's: a 1.6:1
rectangle of 56,150 to 56,250 um2. The compact derivative ``hessian_tsa_snr_compact`` is the 256x256
derivative's synthesized netlist, unchanged, laid out anew in that outline with the same ports on the same edges
in the same order. Every target of the 256x256 derivative stands, at 914.28 ps. Its sign-off starts ``[frozen]``
from the 256x256 derivative's routed layout and keeps ``ports`` and ``pin_order``. The outline and the pin places
are new.

Outline
~~~~~~~

The die is 299.808 x 187.38 um: 5,552 sites of 0.054 um by 694 rows of 0.27 um, 56,178 um2 and 1.6000:1.
flow/make_floorplan_compact.py takes the whole rows and sites nearest the middle of the area goal at exactly
1.6:1, which lands 22 um2 below the middle. The core keeps the base's margins
(1.728 um east and west, 1.08 um north and south), so it is 296.352 x 185.22 um, 54,890 um2 against the drop's
64,738 um2.

Two rows of 84 um banks fill 168 um of the core's 185.22 um, so the band between them is 17.208 um where the
256x256 derivative's is 33.144 um. Other arrangements were weighed and dropped:

- One row of nine banks needs 299.25 um of width, more than the core's 296.352 um.
- R90 lays a bank 84 um wide and 33.25 um tall, but turns its M4 pins onto a horizontal edge. There they lie
  along M4, a horizontal layer, and can be reached only by V4 from M5, where in N each pin is met end-on by
  its own M4 track.
- A column of one bank leaves 101 um beside it, too narrow for the lanes and too tall for the band's data flow.

Banks
~~~~~

The 256x256 derivative's columns move 16.272 um west (113 pitches of 0.144 um), so sample bank 0's channel lies
against the core's west edge and the derivative's two west strips, which took no cells in run w256-2, are given
up. Each bank keeps its orientation and channel. The north row's top edge stands at 186.288 um, on the M4 grid
just inside the core, and the south row sits on the core's south edge.

.. list-table::
   :header-rows: 1

   * - Bank
     - x (um)
     - y (um)
     - Orientation
     - Pins face
   * - Sample 0 to 3
     - 16.272, 63.936, 111.600, 159.264
     - 102.288
     - N
     - West, into its own channel
   * - Sample 4 to 7
     - 16.272, 63.936, 111.600, 159.264
     - 1.080
     - FS
     - West, into its own channel
   * - Label
     - 192.710
     - 102.288
     - FN
     - East, into the east region

The channels are 14.544 um (sample banks 0 and 4, against the core edge) and 14.414 um (the others) from edge to
edge, as in the 256x256 derivative, each taking one bank's 523 pins. The label bank stands 0.196 um from sample
bank 3, back to back, so that their full-size M4 obstructions keep the M4 spacing rule (run w256-1). Halos stay
2 um, with a 2 um soft blockage over each pin escape.

.. code-block:: text

    north edge:                                   lbl_* pins (246.2 to 256.0 um)
    +-----------------------------------------------------+-----------------+
    |ch|S0  |ch|S1  |ch|S2  |ch|S3  |L0 >|  label writer, phase, lanes 3-5  |
    |==band 17.2 um: capture, write trunk, window, 8:1 select==> lanes 0-2  |
    |ch|S4  |ch|S5  |ch|S6  |ch|S7  |     lanes, sums, sequencer, power,   |
    +-----------------------------------------------------+ registers       |
    west edge: cap_* pins        core_clk (152.0 um)      AHB pins (225.8 to 276.4 um)

Where the logic goes
~~~~~~~~~~~~~~~~~~~~

The placed cell area of run w256-2, split by unit (cells named after their unit, and unnamed gates given the unit
of their neighbours as ``make w256-picture`` does), is 9,440 um2 without taps and fill: window 1,502, lanes
3,910, phase 1,551, power 835, registers 396, capture 264, sequencer 188, lane sums 82 and 788 of clock, repair
and spare cells. The compact floorplan places them by the data flow:

- The capture writer next to the ``cap_*`` pins, at the band's west end and in sample bank 0's channel.
- Each bank's cycle-2 read register (64 flops), its 4:1 read select, its merging selects (128) and its hold
  cells in its own channel, as before.
- The registers that the banks share (write data, 256 flops, and the address and enable registers), the write
  trunk and the 8:1 read select in the band. The band's placeable height is
  48 rows (12.96 um) between the halos, 2,483 um2 west of the east region, against the window's 1,500 um2 and
  the capture writer's 264 um2 less what the channels take.
- The lanes, sums, phase, power statistics, sequencer and register file in the east region: 68.1 um wide in the
  north half (from 229.96 um), 103.6 um in the south half (from 194.51 um), and the band's east end, about
  16,400 um2 for about 7,400 um2 of cells. The AHB pins sit under the register file and the label pins over the
  label writer, as before.

The east region loses 8 to 9 um of width against the 256x256 derivative (1,700 um2), and the band 16 um of height
(3,000 um2). The west strips that the derivative gives up held nothing.

Wires and channels
~~~~~~~~~~~~~~~~~~

The traced wire of the two routed layouts (runs/w256.rst, section Wire by net class) gives the wires that cross
the band and the channels. In the band the horizontal wires are the eight 64-bit read buses from the channels to
the 8:1 select (512), the write trunk to each channel (256 data and about 20 control) and the window's own
wiring. The band's 17.2 um hold about 358 M4 tracks (0.048 um pitch) and 268 M6 tracks (0.064 um), less the
grid's M6 straps (0.288 um every 5.4 um). The bank's abstract obstructs M1 to M4 only, so M5 to M7 pass over the
banks: each row of banks adds about 1,300 M6 tracks, less the same straps, that the read buses may take on their
way east, and M5 and M7 over the banks carry vertical wires between the band and the rows' far edges where the
macro grid's M5 straps (every 2.7 um) leave room. The channels keep the derivative's width and wire count, so
their vertical use is expected as in run w256-2 (12.5% mean, 28.4% worst). The pass mark is global route with
no overflow and detailed routing with no violation.

The band alone cannot take the buses. Its 358 M4 and 268 M6 tracks, less the M6 straps, give about 580
horizontal tracks, 435 after the global router's 0.25 adjustment. The worst vertical cut carries the write
trunk (276 wires) and the read buses of the banks on one side of the 8:1 select: 532 wires with the select at
x = 80 um and 660 with it at the band's east end. The read buses must therefore take M6 over the banks, where
each row offers about 1,300 tracks, and the select stands best where the buses of the west and east banks meet
rather than at the band's east end. Where they meet, the band's own cells leave the fewest free tracks: runs
compact-0 and compact-1a overflowed there by a track in 5 to 6 gcells (x = 82 to 96 um). The floorplan
description therefore lists a soft blockage over the band from 86 to 98 um, just west of sample bank 2's
channel, and the placer also spreads cells where global routing finds congestion (flow/compact_steps.tcl).

Pins
~~~~

Every edge keeps the drop's pins in the drop's order (``pin_order`` is frozen).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pitch
     - Place
   * - West
     - ``cap_*``, 130
     - M4
     - 0.144 um (three tracks), was 0.192 um
     - 84.396 to 102.972 um, centred on the band
   * - North
     - ``lbl_*``, 18
     - M5
     - 0.576 um
     - 246.204 to 255.996 um, 16.272 um west of the drop's places, over the label writer
   * - South
     - ``core_clk``, ``core_rst_n``
     - M5
     - 0.576 um
     - 151.932 and 152.508 um, into sample bank 7's channel (144.85 to 159.26 um)
   * - South
     - ``hsel`` to ``hresp`` and ``irq_done``, with ``fabric_clk`` and ``fabric_rst_n`` among them, 89
     - M5
     - 0.576 um
     - 225.756 to 276.444 um, 16.272 um west of the drop's places
   * - East
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, 18
     - M4
     - 0.576 um
     - 88.764 to 98.556 um, centred on the band

At the drop's 0.192 um the capture bus would span 24.8 um, 3.8 um beyond the band into both rows. At 0.144 um it
spans 18.6 um, the width of a macro's own pin pitch on the same layer.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is the same script (flow/pdn.tcl): rails on M1 and M2, M5 and M6 straps at 5.4 um, M7 at 21.6 um, M8 and
M9 at 21.6 um, and M5 straps at 2.7 um over each macro's M4 supply pins. The specification's limits count each
macro at 4.0 mW, so 36 mW of macros now stand in 15% less area. The vertical M9 straps fall from 15 to 14 a
supply, and the horizontal M8 straps from 9 and 10 (VDD and VSS) to 9 each. Each macro keeps its own macro
grid, and the path from a macro to the nearest M9 strap does not change. Scaled by power density from run w256-2's 0.86%, the drop is expected near 1.0% on each rail against 3%,
answered by sign-off's IR check, which reads VDD and VSS apart.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The tree is built as for the 256x256 derivative: each bank's clock gate placed 4.5 um out from its macro's clock
pin (flow/lp_steps.tcl), the gates on the register tree, the clock pin entering sample bank 7's channel. The
farthest sink is 16 um nearer to the root than before, so insertion delay and skew are expected as in run w256-2
(293.4 and 33.7 ps) against 350 and 80 ps. Hold at the SRAM inputs is repaired by the flow with 8 ps of
uncertainty, as before (run w256-2: 21.4 ps at FF). The kit's only view of the macro is typical (0.7 V, 25 C,
a flat 50 ps setup and hold and 218 ps clock to output), so every SRAM path at SS and FF is an estimate. The
constraints derate the macro's cell delays by 10% for it, and make compact-paths lists the SRAM paths apart.
The denser east region may need more hold cells: about 2,000, against 1,894.

Spares
~~~~~~

The spare clusters are planned from the placed design as before (32 clusters by unit), and the spare map is
written from the routed design. The derivative kept every cluster centre 8 um from a macro. In the compact band
that leaves a strip 1.2 um tall and no place in a channel, so the window's logic would lie up to 180 um from its
spares. The compact derivative keeps centres 4.5 um from a macro (its halo, pin escape and half a micron), which
lets the window's clusters stand in the band and the channels.

Costs against the 256x256 derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected against run w256-2
   * - Area
     - 56,178 um2 against 66,136 um2, 15.1% less
   * - Utilization, macros counted
     - 53.8% becomes about 63.5%, placed and routed
   * - Wire
     - About equal (547,202 um): the read buses and the write trunk keep their lengths, the lanes sit nearer the
       8:1 select, and the band's wires are 16 um shorter vertically
   * - Routing use in the band
     - About twice the derivative's (23.3% mean, 52.3% worst of the horizontal tracks), the rest of the
       horizontal read bus wire moving onto M6 over the banks
   * - Buffers and hold cells
     - About as before, hold cells about 2,000
   * - Insertion delay and skew
     - About 293 and 34 ps
   * - Power on the workload
     - About 64 mW (run w256-2: 64.17 mW), against 75
   * - IR drop
     - 0.9 to 1.2% against 3%

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Hazard
     - What the floorplan does
     - Run or check
   * - The band's horizontal tracks overflow where the read buses converge or where the window packs
     - M6 over the banks takes the read buses; the pass mark is global route with no overflow
     - The global route's congestion report and flow/routing_map.py by region (make compact-routing)
   * - The lanes crowd the channel west of sample bank 3 and 7, where the band meets the east region
     - The placer spreads them into the east region's south half, 103.6 um wide
     - The layout picture (make compact-picture) and the channels' routing use
   * - The capture bus at 0.144 um on M4 next to sample bank 0's and 4's pins
     - The bus spans 84.4 to 103.0 um, the band and 0.7 um of each row. The banks' read pins (48.3 to 85.0 um
       on sample bank 4, 102.3 to 139.1 um on sample bank 0) face it across the 14.5 um channel
     - The router's check and sign-off's DRC
   * - Hold at the SRAM inputs and the gates' enables
     - The flow's hold repair with each gate beside its pin
     - Sign-off's hold at FF with 8 ps; make compact-paths
   * - Insertion delay and skew over the nine gated pins
     - The derivative's tree step
     - make compact-clock-report
   * - IR drop with 36 mW of macros in 15% less area
     - The same grid and macro grids
     - Sign-off's IR check
   * - Pins off the plan, out of order or on another edge, or the outline off 1.6:1
     - flow/make_floorplan_compact.py writes them, flow/floorplan.tcl places them
     - make compare-layouts against the base with --plan and --aspect, and its test on broken copies

Checks of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

signoff/hessian_tsa_snr_compact.toml includes the specification's limits of the compact derivative and judges
its layout, its bench on the 256x256 derivative's RTL and its routed netlist, and its ports and pin order against
the 256x256 derivative's routed layout. The project's own scripts cover the rest as for the 256x256 derivative:
the clock report over flops and the nine SRAM clock pins, the floorplan and scan check against
flow/floorplan_compact.json with its ``sram gates`` item, scan shift and the four-state run, the pins and
outline against the base and the pin plan and the macros against flow/floorplan_compact.json (make
compare-layouts), flat timing of the views (make model-check), the integration trial and make intent.


Functional ECO: peak error power
--------------------------------

The revision ``hessian_tsa_snr_compact_peak`` adds the peak error power per polarization (Hessian-TSA interface,
section Peak error power) to the compact derivative late, as a functional ECO on its routed layout. No cell of
that layout moves. New cells go into free sites beside the unit that they serve, and the outline, pins, macros
and the power grid on M8 and M9 stay as released, so that the chip re-closes by comparing views. Sign-off's
``[frozen]`` starts from the compact derivative's routed DEF and keeps ``ports``, ``pins``, ``pin_order``,
``outline`` and ``placement``, and M8, M9, V7 and V8. The review of this section (Hessian-TSA design review,
section Peak error power ECO) changed the clock branch, the scan enable and the scan segments, and added the
cycle table and the clearing events below.

Logic difference
~~~~~~~~~~~~~~~~

The change's RTL (eco/peak_rtl.patch on the 256x256 derivative's RTL) is synthesized with the block's script,
which infers no clock gate, so every new register that holds has a hold multiplexer in its D cone. The netlist
holds every register of the compact derivative's under the same name and polarity, and 229 new ones. Among the
kept registers only the read data register ``u_regs.hrdata`` changes its next state.

.. list-table::
   :header-rows: 1

   * - Unit
     - New registers
     - Cells added
     - What they do
   * - Power statistics
     - 138: ``error_term`` (32), ``peak_error_x/y`` (64), ``peak_symbol_x/y`` (26), ``symbol_index`` (13),
       ``raise_x/y``, ``peak_seen``
     - 696
     - The error power of a symbol (a 32-bit adder on ``real_square`` and ``imag_square``, held for two cycles),
       two byte-wise unsigned 32-bit comparisons with a registered result, the peaks and the last pass's symbol
       count
   * - Phase recovery
     - 1: ``power_symbol``
     - 5
     - A strobe for every symbol of the last pass, active or not, since only this unit sees each symbol
   * - Register file
     - 90: ``peak_error_x/y`` and ``peak_symbol_x/y``
     - 334
     - The result copies on the existing result clock gate, each with the fabric reset's AND gate in its D
       input (90 gates and 5 buffers), and a read patch of 149 cells ahead of ``hrdata``

No cell is removed. The compact derivative's read multiplexer stays, since it reads zero at the four new words
and at bit 8 of ``CAPS``. The read patch (eco/peak_read_patch.sv, synthesized alone against a 300 ps virtual
clock) computes the register file's read enable and the new words from the bus ports and the address
registers, and ORs them into each ``hrdata`` D input. Equivalence checking proves the patched layout against the
resynthesized netlist, register by register, so it also proves each tap's polarity. eco/peak_patch.py copies
every new register's input cone from that netlist, up to registers, ports and the named cells of the reset
synchronizers, so the new cells are the change's own gates and the new registers keep their names. It names
each copied cell after its unit (``peak_power_*``, ``peak_phase_*``, ``peak_regs_*``, ``peak_read_*``) and writes
the patch's list of cells, registers and taps.

Cycle table and clearing
~~~~~~~~~~~~~~~~~~~~~~~~

A symbol takes 20 core cycles at six lanes. Cycle 0 below is the one in which the phase unit offers an active
symbol ``i`` of the last pass (``power_valid``) and strobes ``power_symbol``, which it does for every symbol of
the last pass from the same step.

.. list-table::
   :header-rows: 1

   * - Cycle
     - X
     - Y
   * - 0
     - ``power_valid``, ``power_symbol``; ``symbol_index`` steps from ``i`` - 1 to ``i`` at the edge that ends
       it
     -
   * - 3
     - the error is the squarer's operand
     -
   * - 5
     - ``square_target[1]``: ``real_square`` and ``imag_square`` hold ``e_r^2`` and ``e_i^2``
     - the error is the squarer's operand
   * - 6, 7
     - ``error_term`` holds E_X (``term_target[1]`` in 6); ``raise_x`` is registered at the end of 6 and the
       peak loads at the end of 7
     - ``square_target[3]`` in 7
   * - 8, 9
     -
     - ``error_term`` holds E_Y (``term_target[3]`` in 8, which also sets ``peak_seen`` at its end);
       ``raise_y`` is registered at the end of 8 and the peak loads at the end of 9
   * - 20
     - the next symbol's strobe
     -

``symbol_index`` holds ``i`` from cycle 1 to cycle 20, so both loads take the right number. The power unit's
48-bit figures end at the same edge as the Y peak: the high half of the Y tributaries adds at the end of cycle 9
too, so the peaks are complete whenever the other results are, and the core's end of the analysis, its
synchronization into the fabric and the result clock gate are the compact derivative's. ``power_clear``, the
pulse that starts an analysis, clears ``symbol_index`` to all ones, ``peak_seen`` and the four peaks. Nothing
else clears them: like the 48-bit figures they take no core reset, and the fabric copies load only on the result
clock gate, which opens on the end of an analysis (not of a capture) and on the fabric reset. A core reset that
stops an analysis therefore leaves the copies as they were, as it leaves the other results.

Because ``peak_seen`` is set at the end of cycle 8, after both decisions of the first active symbol, that
symbol raises both peaks, and a polarization whose errors are all zero names that symbol. The comparison is
unsigned, so E = 2^31 (both parts of ``e`` at -32,768) raises.

Taps and rerouted nets
~~~~~~~~~~~~~~~~~~~~~~

The patch reads 111 existing signals (eco/peak_patch.py's list): the 64 bits of ``real_square`` and
``imag_square``, ``term_target[1,3]`` and ``square_target[1,3]`` (which carry the activity and the last pass),
``power_clear``, ``step[6]`` and ``last_pass`` of the phase unit, the core reset at its synchronizer's output gate
(one load) and the fabric reset at its gate (six loads), 19 register file bits (``address``, ``address_size``,
``address_write``, ``bus_state``) and 19 AHB-Lite input bits (``hready``, ``hsel``, ``htrans[1]``, ``hwrite``,
``hsize``, ``haddr``). A port is tapped after its input buffer, so that no port's capacitance changes, but the
read patch's paths from these ports to ``hrdata`` can move their setup and hold arcs; the views' comparison lists
every such change. A register is tapped at its QN net. The nets whose pins change lose their wires and are routed
again, with every other wire kept where the router allows: the tapped nets, the 32 ``hrdata`` D nets, the two
clock nets that feed the new branches, the scan enable nets that feed the new enable buffers and the scan nets
that the new segments break, about 195 in all, with about 1,100 new nets.

Where the new cells go
~~~~~~~~~~~~~~~~~~~~~~

The power statistics unit and the register file stand side by side in the south of the east region, from x =
205 to 275 um and y = 1 to 45 um. In the compact derivative's routed layout cells fill 1,513 um2 of the 3,080 um2
of rows there (49%), fill and decap cells 1,559 um2 and taps the rest. The new cells need about 165 um2 and raise
the box to about 55%. Every start cell is locked, the fill and decap cells are taken out, and each new cell
starts at the mean place of the cells that it connects to and is legalized into the nearest free sites. Fill and
decap cells go back by name wherever no new cell covers them, and the gaps are filled anew. So about 1,200 fill
and decap cells are taken away for good; sign-off's frozen check counts no fill, and the ECO stage lists them
(build/peak/build/flow/peak_removed.txt). The new registers sit within about 20 um of their sources, since their
sources are in the same two units. The phase unit's strobe flop sits between the phase unit (x = 254 to 295 um)
and the power unit.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

The new registers get a branch of their own in each clock's tree, so that no start leaf takes a load. Along a
nearest-neighbour path, the new registers of one clock are cut into even runs of at most 16, and each run gets a
copy of the nearest leaf buffer of that clock, placed at the run's centre. The core registers take leaves of the
ungated ``core_clk`` tree only, and the register file copies leaves of the result clock gate's branch, since
their peers in the netlist are the registers on those clocks. The new leaves of a clock hang on one copy of the
buffer that drives the nearest source leaf, fed from that buffer's own input, so the new branch has the depth of
its neighbours and one start clock net per clock takes one more pin. The copy stands beside the buffer that it
copies and is sized down in proportion to its leaves, so that the weak result clock gate takes only a short wire
and a small input more. That makes nine leaves for the 139 core registers and six for the 90 register file copies.

The scan enable of each run comes through a new buffer from the scan enable net of the nearest start register of
its clock, so a start scan enable net takes one pin per run. Each clock's new registers are cut along the same
path into even scan segments of at most 40 (35, 35, 35 and 34 on the core clock, 30, 30 and 30 on the fabric
clock). Each segment goes in ahead of a start register of the same clock, within 60 um of the segment's ends and
on the shortest chain in reach, and takes over that register's scan input. No segment goes ahead of a
synchronizer stage. The chains are traced again after routing, through buffers, delay cells and inverters, with
the inversion of every link, into the chain description that the scan shift run reads. The longest chain grows
by at most 70 flops (4.5%), which the chip's test program must take.

Repair and cost
~~~~~~~~~~~~~~~

Setup and hold are repaired without moving a cell. Before repair, every start cell and net is marked
``dont_touch``, so that repair sizes, swaps the threshold of and buffers only the new cells and nets, and
legalizing puts its buffers in free sites. The marks are taken off again before the fill goes back. The
comparison path is the longest new one: from ``error_term`` through the byte comparisons to ``raise_x`` takes
about 15 gates at SS, and the load of 45 registers from ``raise_x`` is a flop-to-flop path of its own. The taps
load start paths that repair may not touch, so the ECO stage reports timing after placement, global routing and
extraction, and the record compares the start and final slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected (estimates, to be replaced by the record run's figures)
   * - Cells
     - about 1,070 added (1,035 of the patch, 2 branch and 15 leaf buffers, 15 scan enable buffers, a few repair
       buffers), 0 removed, 0 moved
   * - Wire
     - about 3,000 um, mostly on M2 to M4, from 1,100 short new nets and the rerouted taps
   * - Insertion delay and skew at SS
     - within the targets; the start sinks' arrival changes by the one pin on each clock's branch net
   * - Hold cells
     - a few, on the new registers' short paths
   * - Power at TT
     - about 0.3 mW more, most of it the clock of the 139 core registers
   * - IR drop
     - close to the compact derivative's 0.79%, from sign-off's IR check on the changed layout
