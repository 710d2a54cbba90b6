Hessian-TSA integration notes
=============================

These notes are for the chip team that places Hessian-TSA next to the receive front end and the transmit
DSP. The Hessian-TSA interface specifies the ports and registers, and the Hessian-TSA plan the implementation.

Placement and pins
------------------

The block is a hard macro with its pins on fixed edges. Place it with its west edge against the receive
front end, since the capture budget of 365 ps leaves no room for a long route. The label pins on the north
edge carry a budget of 455 ps to the transmit DSP across the die. The AHB-Lite pins, the interrupt, both
clocks and both resets are on the south edge, and the test pins on the east edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input and output delay
   * - ``cap_*``
     - West
     - 365 ps
   * - ``lbl_*``
     - North
     - 455 ps
   * - ``h*``, ``irq_done``
     - South
     - 1.1 ns
   * - ``core_clk``, ``core_rst_n``
     - South, middle
     -
   * - ``fabric_clk``, ``fabric_rst_n``
     - South, among the AHB pins
     -
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - East
     - 30% of the chain's clock period: 3.0 ns in shift, 274 ps (core chains) and 750 ps (fabric chain) in func

Port budgets count from the mean clock arrival at the block's registers, so the neighbours' budgets hold
once your tree delivers ``core_clk`` to the block's pin with the same insertion delay as to theirs. The
block's own core insertion delay is at most 350 ps at SS.

Routing over the block
----------------------

The block's own wiring occupies every layer from M1 to M9, so your router must not route over it on any of
them. The abstract blocks each of these layers over the whole outline, except at the pins. The routed layouts
of both revisions use the layers as follows:

.. list-table::
   :header-rows: 1

   * - Layer
     - Block's use
     - Open to the chip over the block
   * - M1 to M7
     - Cells, signal and clock wires, supply rails and straps on M1, M2 and M5 to M7
     - Only at the signal pins on M4 and M5
   * - M8
     - 10 VSS and 9 VDD horizontal straps, 1.6 um wide at a 21.6 um pitch
     - No
   * - M9
     - 15 VSS and 15 VDD vertical straps, 1.6 um wide at a 21.6 um pitch, which are the supply pins
     - Only in line with the supply straps, for your grid
   * - Pad
     - Nothing
     - Not blocked

No signal wire of the block lies on M8 or M9, so both layers have free channels 16.8 um wide between the
strap pairs. The abstract keeps them blocked, because the block's timing models and parasitics were
extracted without any wire above its M7 signals.

Power connection
----------------

The block's supply pins are its M9 straps. They run from 1.071 um above the south edge to 1.071 um below the
north edge, at these positions from the block's origin:

.. list-table::
   :header-rows: 1

   * - Net
     - Left edge of strap k (k = 0 to 14)
     - Width
     - From y to y
   * - VSS
     - 6.328 + 21.6k um
     - 1.6 um
     - 1.071 to 202.239 um
   * - VDD
     - 9.528 + 21.6k um
     - 1.6 um
     - 1.071 to 202.239 um

Your grid meets them on M9. Run your M9 VSS and VDD straps in line with the block's, 1.6 um wide at the same
21.6 um pitch, across the north and south edges and on over the block's straps. The abstract opens M9 for the
whole height of the block along each pair, from 1.0 um left of the VSS strap to 1.0 um right of the VDD strap
(5.328 + 21.6k to 12.128 + 21.6k um). The margin is the M9 spacing of a strap 1.6 um wide, so inside the
outline your straps must keep the block's width and position. Stop your M8 straps outside the outline and
join them to the M9 straps there. Note that a grid generator stops its straps short of a block, as it did in
the integration trial. You then close each gap with an M9 piece of the strap's width over the block's strap.

Pin access
----------

Each signal pin is a rectangle 0.024 um wide that reaches 0.084 um into the block from its edge, on M4 on
the west and east edges and on M5 on the north and south edges. The pins lie on the kit's M4 and M5 tracks,
0.012 um plus a multiple of 0.048 um from the block's origin. Place the origin on a multiple of 0.048 um,
so that they lie on your tracks too. The abstract opens each pin's layer from the edge to 0.072 um past the
pin's inner end and 0.072 um to each side, which is the spacing of M4 and M5 to wide metal. The layer above
and below stays blocked, so your router must reach each pin on its own layer from outside the outline, along
the layer's direction. The capture pins on the west edge are 0.192 um apart, and all other pins 0.576 um.

The integration trial (runs/integration-trial.rst) placed each revision's abstract in a test die 103.68 um
larger on each side, routed a net to each of the 257 signal pins and joined a top grid to the 30 supply
straps. In release 1.9's run (runs/release-1.9.rst) the abstracts of all eight revisions routed with 0 violations and
no unrouted net, each supply was in one piece, and every block strap was joined (30 of 30, and 28 of 28 for the
compact derivative and the peak revision; build/integration/REVISION/trial.txt). ``make integration-trial``
repeats it for every revision.

Clocks and resets
-----------------

``core_clk`` must be the DSP's core clock at 1/128 of the symbol rate. ``fabric_clk`` is the AHB clock and
has no phase relation to it. Each reset can assert at any time, but must stay low for at least 20 ns while
both clocks run. The block synchronizes both edges, so the release need not be synchronous to either clock.

Stream neighbours
-----------------

The front end must deliver the beats in the stepped order that the Hessian-TSA interface gives (beat ``k`` carries
positions ``P(k)`` and ``P(k)`` + 1), and the transmit DSP must deliver its label beats in the same order from
its own start point. You set ``LABEL_OFFSET`` to the label position of sample position 0. ``cap_ready`` and
``lbl_ready`` change only right after a rising edge of ``core_clk``.

Firmware sequence
-----------------

1. Write ``PATTERN_BLOCKS``, ``LABEL_OFFSET``, ``PILOT_OFFSET``, ``PASS_COUNT``, ``PASS_LENGTH``,
   ``STEP_SHIFT``, ``REF_AMPLITUDE``, ``NOISE_POWER`` and ``TAP_INIT``, and set ``IRQ_ENABLE``.
2. Write ``CTRL.CAPTURE`` and wait for ``irq_done``. Clear ``STATUS.DONE``.
3. Write ``CTRL.ANALYZE`` and wait for ``irq_done``. Clear ``STATUS.DONE``.
4. Read the results. The SNR of polarization X is ``SIGNAL_X`` / ``ERROR_X``, and likewise for Y.

A start is taken from the ``fabric_clk`` edge after the one that sets ``DONE``, so each step can follow the
last at once. The block holds the start until the core has taken back its acknowledge of the last operation,
which adds at most 3 ``fabric_clk`` cycles (Hessian-TSA interface, section Operations).

If ``STATUS.ABORTED`` is set instead, a core reset ended the operation, or a start that was still waiting for
the core. Clear it and start again. A core reset after ``DONE`` has set aborts nothing.

Hand-off views
--------------

``make views`` writes the views of every revision under build/views/REVISION/, where REVISION is
``hessian_tsa`` for the base, ``hessian_tsa_snr`` for the final RTL drop and ``hessian_tsa_snr_eco1`` for its
metal fix. The cell is named ``hessian_tsa`` in each, and the three abstracts are the same file byte for byte,
so you can swap one revision for another without touching the floorplan. The abstract, the timing models and
the spare map of these three are also committed in views/, and sign-off compares them with the rebuilt ones.
The 150 GBd speed grade (``hessian_tsa_snr_150``) has its views in build/views/hessian_tsa_snr_150/ and
views/hessian_tsa_snr_150/ too. Its abstract is the drop's file, byte for byte, so the grade takes the drop's
place in your floorplan. Its timing models are its own, at a core period of 853.33 ps.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How to use it
   * - Layout
     - REVISION.gds
     - Merge it into the chip GDS. It holds the cells' own layouts and the SRAMs' abstract layouts.
   * - Netlist
     - REVISION.v
     - The routed netlist without fill, decap and tap cells, for flat timing and gate-level simulation.
   * - Abstract
     - REVISION.lef
     - Place the block with it. Every layer from M1 to M9 is blocked over the outline except at the pins, so
       the chip routes around the block (see Routing over the block). Signal pins are on M4 (west and east)
       and M5 (north and south), VDD and VSS on 15 M9 straps each, which your grid must continue (see Power
       connection).
   * - Timing models
     - REVISION_func_ss.lib, REVISION_func_tt.lib, REVISION_func_ff.lib, REVISION_shift_ss.lib,
       REVISION_shift_tt.lib, REVISION_shift_ff.lib
     - Time the chip top with the model of its mode at SS, TT and FF, as Timing the block at the top
       describes.
   * - Parasitics
     - REVISION_ss.spef, REVISION_tt.spef, REVISION_ff.spef
     - With the netlist, for flat timing across the block. The kit has one set of extraction rules, so the
       three files carry the same parasitics.
   * - Constraints
     - REVISION_func.sdc, REVISION_shift.sdc
     - The block's constraints of each mode as sign-off reads them, with propagated clocks. Use them to time
       the block alone, or to check that your top constraints agree with the port budgets above.
   * - Spare map
     - REVISION_spares.csv
     - The spare cells for a metal-only fix, with their kind, place and nearest unit (Hessian-TSA plan, section
       Spare cells). flow/find_spares.py lists the nearest free ones to an instance or a point.

Timing the block at the top
---------------------------

Each revision has a timing model for each mode at each corner. Use the functional model (REVISION_func_*.lib)
when you time the functional mode and the shift model (REVISION_shift_*.lib) when you time scan shift, and load
one corner in each session. Each model was written in a session with only its own corner loaded, from that
mode's constraints without a driving cell on the clock ports, so the clock arcs start at the pin. The models
carry their own corner's delays. For example, the clock-to-output of ``cap_ready`` at the smallest slew and load
is 532 ps at SS, 382 ps at TT and 298 ps at FF in the base revision (views/hessian_tsa/hessian_tsa_func_*.lib).
Path exceptions on internal paths are left out, and the bounds on the crossings between the two clocks lie
inside the block.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Scan chains
   * - ``core_clk``
     - 914.28 ps (1.09375 GHz)
     - 10 ns
     - 0 to 6
   * - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - 7

The two clocks have no phase relation, and every port is timed against one of them only. The arcs include the
block's clock tree, so the inputs carry hold times of up to 179 ps at the clock pin (SS, sharp clock slew, in the
low-power revision's functional model).
Your tree must deliver each clock to the block pin with the insertion delay that your side of the port budgets
assumes, knowing the latency inside the block. The models give that latency as the clock tree path from the pin to the
block's registers. The table lists it for a rising edge with a sharp input slew, without derate, as the model
check of release 1.9's run (runs/release-1.9.rst) measured it (build/model_check/table.txt). The functional and shift
models give the same values, and so does the routed block timed flat. The values differ from revision to
revision, so time the chip with the revision that it carries.

.. list-table::
   :header-rows: 1

   * - Clock tree path
     - SS
     - TT
     - FF
   * - ``core_clk``, base
     - 220.4 to 260.4 ps
     - 169.9 to 197.4 ps
     - 141.0 to 162.0 ps
   * - ``fabric_clk``, base
     - 105.1 to 115.4 ps
     - 78.5 to 85.9 ps
     - 63.8 to 69.6 ps
   * - ``core_clk``, final drop
     - 220.8 to 270.6 ps
     - 169.4 to 206.9 ps
     - 140.5 to 171.6 ps
   * - ``fabric_clk``, final drop
     - 121.0 to 134.2 ps
     - 90.2 to 100.4 ps
     - 73.3 to 82.3 ps
   * - ``core_clk``, metal fix
     - 214.8 to 259.3 ps
     - 165.8 to 195.8 ps
     - 134.7 to 160.6 ps
   * - ``fabric_clk``, metal fix
     - 123.5 to 137.8 ps
     - 92.7 to 105.5 ps
     - 75.7 to 88.0 ps
   * - ``core_clk``, 150 GBd grade
     - 207.2 to 251.6 ps
     - 158.9 to 191.8 ps
     - 130.2 to 158.6 ps
   * - ``fabric_clk``, 150 GBd grade
     - 120.5 to 134.0 ps
     - 90.1 to 100.1 ps
     - 73.3 to 81.6 ps
   * - ``core_clk``, low-power revision
     - 238.2 to 281.9 ps
     - 184.0 to 215.5 ps
     - 152.7 to 181.2 ps
   * - ``fabric_clk``, low-power revision
     - 121.1 to 134.6 ps
     - 90.5 to 102.0 ps
     - 73.7 to 83.8 ps
   * - ``core_clk``, 256x256 derivative
     - 232.1 to 272.0 ps
     - 176.6 to 207.0 ps
     - 145.3 to 170.8 ps
   * - ``fabric_clk``, 256x256 derivative
     - 123.0 to 136.3 ps
     - 91.9 to 104.7 ps
     - 75.0 to 87.0 ps
   * - ``core_clk``, compact derivative
     - 234.4 to 273.1 ps
     - 177.4 to 209.1 ps
     - 145.2 to 172.4 ps
   * - ``fabric_clk``, compact derivative
     - 121.0 to 134.9 ps
     - 90.2 to 102.2 ps
     - 73.3 to 83.9 ps
   * - ``core_clk``, peak error power revision
     - 234.4 to 273.1 ps
     - 177.4 to 209.1 ps
     - 145.2 to 172.9 ps
   * - ``fabric_clk``, peak error power revision
     - 112.9 to 143.1 ps
     - 83.0 to 106.5 ps
     - 66.3 to 86.3 ps

Derate for on-chip variation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Apply your 5% derate to the block instance with ``set_timing_derate -cell_delay``, as you do to your own cells.
The setup and hold values of the models already include the block's own 5%, but the clock-to-output arcs carry
none. Do not give the instance a ``-cell_check`` derate, because that would count the block's variation twice.

Test pins and case analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's constraints hold some pins by case analysis in each mode, and the models were written under those
values. The held pins carry no arcs, and Liberty does not record the values, so you must drive the pins to them
in each mode and set the same case analysis at the top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional mode
     - Scan shift
   * - ``scan_en``, ``test_mode``
     - 0
     - 1
   * - ``scan_in[7:0]``
     - 0
     - Timed against the chain's clock
   * - ``core_rst_n``, ``fabric_rst_n``
     - Bounded as described under Resets
     - 1

Scan ports
~~~~~~~~~~

Each scan port has a budget of 30% of its chain's clock period in both modes. Like the other port budgets, it
counts from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Clock
     - Budget in the functional mode
     - Budget in scan shift
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 0 to 6
     - ``core_clk``
     - 274 ps
     - 3.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - 7
     - ``fabric_clk``
     - 750 ps
     - 3.0 ns

In the functional mode ``scan_in`` is held at 0 and has no arcs. The last flop of each chain is a functional
register, however, so ``scan_out`` still switches and keeps its budget and its clock-to-output arc. In scan
shift the functional ports keep their arcs at the 10 ns shift clocks, as the block's shift constraints time
them.

Resets
~~~~~~

Each reset pin feeds a two-flop synchronizer in each clock domain. The block's constraints bound the path from
the reset source to the first stage of these synchronizers to 900 ps, with clock latency ignored, and drop the
removal check, because the synchronizers take an assertion or a release in any cycle. A timing model cannot
state that bound. Liberty has no check from a pin to a point inside the cell, and the model writer would turn
the bound into setup checks against both clocks, less the internal clock latency, which would time the resets
as synchronous inputs of both domains. The reset pins of the functional model therefore carry their capacitance
only. The block's own share of the 900 ps is given below, and you must bound the rest from your reset source to
the block pin:

.. code-block:: tcl

    set_max_delay 806 -ignore_clock_latency -from RESET_SOURCE -through [get_pins u_tsa/core_rst_n]
    set_false_path -hold -through [get_pins u_tsa/core_rst_n]
    set_max_delay 806 -ignore_clock_latency -from RESET_SOURCE -through [get_pins u_tsa/fabric_rst_n]
    set_false_path -hold -through [get_pins u_tsa/fabric_rst_n]

806 ps is 900 ps less the largest share in the table below, 94.0 ps for ``fabric_rst_n`` of the base at SS,
so one value serves both pins, every corner and every revision at 140 GBd. Use ``-through`` rather than
``-to``. The static timer times the pin either way, but it warns that a pin without checks is not a valid endpoint for ``-to``. If you leave the bound
out, the pin is reported as an unconstrained endpoint.

The 150 GBd grade bounds its resets to 850 ps, one core period of that grade. Its largest share is 78.9 ps
(``core_rst_n`` at SS), so with the grade you bound each reset to 771 ps in place of 806 ps.

.. list-table::
   :header-rows: 1

   * - Block's share of the bound
     - SS
     - TT
     - FF
   * - ``core_rst_n``, base
     - 79.4 ps
     - 55.6 ps
     - 45.0 ps
   * - ``fabric_rst_n``, base
     - 94.0 ps
     - 62.0 ps
     - 46.3 ps
   * - ``core_rst_n``, final drop
     - 83.9 ps
     - 58.5 ps
     - 46.8 ps
   * - ``fabric_rst_n``, final drop
     - 65.8 ps
     - 43.8 ps
     - 31.5 ps
   * - ``core_rst_n``, metal fix
     - 89.8 ps
     - 63.0 ps
     - 50.3 ps
   * - ``fabric_rst_n``, metal fix
     - 69.1 ps
     - 46.1 ps
     - 33.8 ps
   * - ``core_rst_n``, 150 GBd grade (of 850 ps)
     - 78.9 ps
     - 53.9 ps
     - 42.8 ps
   * - ``fabric_rst_n``, 150 GBd grade (of 850 ps)
     - 77.9 ps
     - 51.2 ps
     - 37.4 ps
   * - ``core_rst_n``, low-power revision
     - 85.1 ps
     - 58.3 ps
     - 46.7 ps
   * - ``fabric_rst_n``, low-power revision
     - 75.4 ps
     - 50.3 ps
     - 36.5 ps
   * - ``core_rst_n``, 256x256 derivative
     - 88.9 ps
     - 61.6 ps
     - 49.4 ps
   * - ``fabric_rst_n``, 256x256 derivative
     - 76.6 ps
     - 50.3 ps
     - 37.7 ps
   * - ``core_rst_n``, compact derivative
     - 87.6 ps
     - 60.6 ps
     - 48.4 ps
   * - ``fabric_rst_n``, compact derivative
     - 81.3 ps
     - 52.9 ps
     - 39.4 ps
   * - ``core_rst_n``, peak error power revision
     - 87.4 ps
     - 60.4 ps
     - 48.3 ps
   * - ``fabric_rst_n``, peak error power revision
     - 82.7 ps
     - 53.8 ps
     - 40.2 ps

Each share is the delay from the pin to the later of the two first stages, plus that flop's setup time. It
counts from a BUFx2 driver at the pin, as the block's constraints assume, so it holds a few picoseconds that
your own driver adds again. The timing models do not carry the shares, since their reset pins have no arcs.
flow/views.tcl reports them in the log of each functional model's session
(build/views/REVISION/REVISION_func_CORNER.log). The figures above come from those logs, written by ``make views``
for the views of commit b64c42e.

How closely the models follow the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-check`` reads each revision's six models into the static timer under a small top that holds only
the block and its ports, with the block's clocks, uncertainties, port budgets, drivers, loads and case analysis
and a 5% cell and net derate, and times the routed block flat at the same corner under the same constraints.
It fails where the worst setup or hold slack of a port group, a reset's share or a clock's latency differs by
more than 5 ps, unless the row is listed with its cause (tests/model_check/listed_misses.txt). In release 1.9's run
(runs/release-1.9.rst), 1,098 of the 1,104 comparisons of the 48 models agreed within 5 ps, and the clock latencies
agreed exactly (build/model_check/table.txt). No model is more than 0.45 ps optimistic anywhere.

The six listed misses are the ``lbl_valid`` setup arc at SS of the drop, the 150 GBd grade and the low-power
revision, in both modes, where the model is 8.53 ps (drop, 8.54 ps in scan shift), 6.18 ps (grade) and 7.67 ps
(low-power revision) more pessimistic than the flat block. In these three layouts the ``lbl_ready`` port net
also drives the AND gate of ``lbl_valid`` and ``lbl_ready``, and the model writer times the input arcs with
``lbl_ready`` at the last load of its output tables (184.32 fF), which slows every ``lbl_valid`` path. The model
errs on the safe side, so you can use it as it is. The next largest differences are the same arc in the compact
derivative and the peak revision at SS (5.00 ps each) and in the drop and the low-power revision at TT (4.98 ps
and 4.83 ps), and the AHB inputs' setup in the 256x256 derivative at SS (4.68 ps), all pessimistic.

Spare cells
-----------

Each revision holds 640 spare cells and 128 tie cells in 32 clusters (Hessian-TSA plan, section Spare cells). They
are ordinary cells in the netlist, the abstract and the timing models, with their inputs tied low and their
outputs open, and the spare flops are leaves of the clock trees. A later metal-only fix changes only the block's
wiring, so its abstract and pins stay as they are and only its timing models and parasitics are reissued.

Power and IR drop
-----------------

The static IR drop limit of 3% per rail is shared between the block and the chip. The table gives the block's
own drop, from its M9 straps to its cells, and its power on the sustained workload at TT, as sign-off's power
and ir checks found them in release 1.9's run (runs/release-1.9.rst) (report.json in build/signoff/full, snr, eco1,
g150, lp, w256, compact and peak, in the order of the table).

.. list-table::
   :header-rows: 1

   * - Revision
     - Power
     - Of it, the SRAM macro group
     - Static IR drop, VDD and VSS
   * - Base
     - 117.3 mW
     - 91.3 mW
     - 1.22%, 0.75%
   * - Final drop
     - 117.2 mW
     - 91.3 mW
     - 1.16%, 0.67%
   * - Metal fix 1
     - 117.4 mW
     - 91.3 mW
     - 1.19%, 0.68%
   * - 150 GBd grade
     - 123.5 mW
     - 95.0 mW
     - 1.35%, 1.03%
   * - Low-power revision
     - 64.8 mW
     - 38.6 mW
     - 0.78%, 0.65%
   * - 256x256 derivative
     - 64.4 mW
     - 37.5 mW
     - 0.84%, 1.03%
   * - Compact derivative
     - 64.1 mW
     - 37.5 mW
     - 0.95%, 0.83%
   * - Peak error power revision
     - 64.4 mW
     - 37.5 mW
     - 0.95%, 0.83%

Your grid must therefore hold the drop from the bumps to the block's M9 straps within 1.7% on VDD and on VSS,
which serves every revision at 140 GBd, and within 1.6% with the 150 GBd grade.

Figures that rest on the SRAM view
----------------------------------

The SRAM (``fakeram_256x128``) has a typical Liberty view only, which every corner takes with a 10% derate on
its delays and checks. The following figures rest on that view and are estimates: the SRAM read and write
paths at SS and FF, the hold repair at the SRAM inputs, the SRAM share of the power (2.0 mW a macro for IR,
as the specification sets), and with it the IR drop. The clock insertion delay at the SRAM clock pins rests on
the view's pin capacitance. A characterized SRAM at SS and FF should be timed before tape-out.

What the final drop cost
------------------------

The final RTL drop adds the per-tributary power figures (Hessian-TSA interface, section Final RTL drop) in the
same outline, pins, SRAM placement and power grid, which flow/compare_layouts.py and sign-off's frozen check
confirm. The figures come from release 1.9's run (runs/release-1.9.rst): sign-off's figures and checks
(build/signoff/full/report.json and build/signoff/snr/report.json), and the placed utilization from
flow/check_floorplan.py on the stitched placement in the same run. The global route row is that of the release
1.1 layouts (runs/spares.rst), since no report of release 1.9's run gives it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Drop
   * - Cells at synthesis
     - 45,669
     - 49,209 (+7.8%)
   * - Standard-cell area, routed, with the spares
     - 8,377 um2
     - 9,046 um2 (+8.0%)
   * - Utilization, cells and SRAMs over the core, placed and routed
     - 51.91%, 52.37%
     - 52.90%, 53.41%
   * - Setup slack at SS, func and shift (TNS 0 in both)
     - +23.5 ps, +433.8 ps
     - +33.4 ps, +385.7 ps
   * - Hold slack at FF, func and shift
     - +9.3 ps, +8.3 ps
     - +7.6 ps, +7.6 ps
   * - Global route overflow and usage
     - 0, 10.70%
     - 0, 10.92%
   * - Power on the workload at TT, static IR drop on VDD
     - 117.3 mW, 1.22%
     - 117.2 mW, 1.16%

The drop's accumulators are split into 24-bit halves with a registered carry, so its new paths stay off the
block's worst. The worst setup path at SS lies in the phase rotator in both, in the base from
``rotator_sine[6]`` to ``imag_sine[1][19]`` and in the drop from ``rotator_sine[3]`` to ``real_sine[0][19]``,
in logic that the drop did not change. Utilization is 53.41% routed, inside the
52 to 55% of the drop's sign-off goal and below the 55% of the requirements' sizing, because the SRAMs are most
of the counted area.

Metal fix 1
-----------

The revision ``hessian_tsa_snr_eco1`` is the drop with its first metal fix, the abort interrupt (Hessian-TSA
interface, section Abort interrupt). It is laid out anew on every layer on the drop's floorplan, with the drop's
outline, pins, pin order, SRAM places and power grid, so its abstract is the drop's byte for byte and it takes
the drop's place in your floorplan. All masks differ from the drop's. Time the chip with the fix's own models,
which differ from the drop's at every port group, since the two layouts are made separately. Firmware that
waits for an abort sets ``IRQ_ENABLE`` to 3 and reads it back: 0x1 means a part without the fix, which only the
time-out of its own operation ends.

The figures below come from release 1.9's run (runs/release-1.9.rst) (build/signoff/snr/report.json and
build/signoff/eco1/report.json).

.. list-table::
   :header-rows: 1

   * - Figure
     - Drop
     - Metal fix 1
   * - Setup slack at SS, func and shift
     - +33.4 ps, +385.7 ps
     - +26.0 ps, +389.0 ps
   * - Hold slack at FF, func and shift
     - +7.6 ps, +7.6 ps
     - +8.0 ps, +8.0 ps
   * - Core clock latency and skew at SS, sign-off's figures
     - 265.4 ps, 23.7 ps
     - 248.9 ps, 32.2 ps
   * - Utilization routed, cells and SRAMs over the core
     - 53.41%
     - 53.38%
   * - Sign-off verdict in release 1.9's run
     - PASS
     - PASS

Its routed stage ends at the router, because no output of its layout exceeds 300 ps of slew at SS. Its spare
map lists the 640 spare cells and 128 tie cells of its own placement, all of them free
(views/hessian_tsa_snr_eco1/hessian_tsa_snr_eco1_spares.csv). The drop's routed stage, by contrast, ends with an
electrical ECO (flow/electrical_eco.tcl), which resizes ``rebuffer1307``, the buffer on four SRAM write data
inputs, to BUFx4.

150 GBd speed grade
-------------------

The revision ``hessian_tsa_snr_150`` is the metal fix's logic with its core clock at 1.171875 GHz, for the
150 GBd part (Hessian-TSA interface, section 150 GBd speed grade). It is laid out anew on every layer, but in
the drop's outline with the drop's pins, pin order, SRAM places and power grid, so its abstract is the drop's
and it takes the drop's place in your floorplan. All masks differ from the drop's and the fix's. Time the chip
with the grade's own models, which give a core clock latency 14 to 19 ps shorter than the drop's at SS (see
Clocks), and bound its resets to 771 ps as above. Your neighbours of the capture and label streams keep their
365 ps and 455 ps at the grade's period.

What the speed cost, against the drop at 1.09375 GHz: 3.1% more cells at synthesis, 1.3% more standard-cell
area, 0.18 points of routed utilization (53.59%), 0.6% less wire and 123.5 mW at TT on the sustained workload
(117.2 mW for the drop), with SLVT on 11.6% of the cells (7.9%). Its static IR drop is 1.35% on VDD (see Power
and IR drop). The setup margin at SS is 16.8 ps and the hold margin at FF 8.6 ps. The figures come from
release 1.9's run (runs/release-1.9.rst) (build/signoff/g150/report.json against build/signoff/snr/report.json, and the
SLVT shares from the clock reports).

Low-power revision
------------------

The revision ``hessian_tsa_snr_lp`` is the metal fix's logic at 1.09375 GHz with each SRAM clocked through a
clock gate of its own, open only in the cycles that access that bank and in test mode. Its ports behave as the
fix's. It is laid out anew on every layer in the drop's outline with the drop's pins, pin order, SRAM places and
power grid, so its abstract is the drop's and it takes the fix's place in your floorplan. All masks differ from
the drop's and the fix's. Time the chip with the revision's own models, which the model check of release
1.9's run (runs/release-1.9.rst) found within 4.83 ps of flat timing of the block, apart from the listed
``lbl_valid`` setup arc at SS (7.67 ps pessimistic, see How closely the models follow the block). Its core
clock latency at SS is 277.0 ps in sign-off's figures (248.9 ps for the fix). Bound its resets as under Resets.

It draws 64.8 mW on the sustained workload at TT, against 117.4 mW for the fix: the SRAM macro group falls from
91.3 mW to 38.6 mW, since each SRAM clock pin toggles only in the cycles that access its bank. Sign-off still
counts each SRAM at 2.0 mW, 36.0 mW of that group, and the logic draws 26.2 mW against the fix's 26.1 mW. Its
static IR drop is 0.78% on VDD (1.19% for the fix), with every SRAM counted at 2.0 mW. Your power budget can
take the lower figure only for a workload that, like the sustained one, enables a bank in few cycles: a bank
pays 2.94 mW of clock power at 1.09375 GHz if it is accessed in every cycle.

What the saving cost, against the fix: 18 clock gates of 0.70 um2 each, 0.2% more wire from a placement of its
own, and a routed utilization of 53.43% (53.38%). Setup at SS is +76.3 ps and hold at FF +8.1 ps, against
+26.0 ps and +8.0 ps for the fix. The SRAM clock pins arrive at 275.7 to 292.7 ps at SS, against a register
mean of 294.9 ps, and the clock skew over flops and SRAM pins is 33.5 ps (clock report). The figures come from
release 1.9's run (runs/release-1.9.rst) (build/signoff/lp/report.json against build/signoff/eco1/report.json).


Derivative on the 256x256 SRAM
------------------------------

The derivative ``hessian_tsa_snr_w256`` is the low-power revision's logic with its stores in nine macros of the
kit's ``fakeram7_256x256`` (eight sample banks and one label bank) in place of eighteen ``fakeram_256x128``, so a
chip that builds its memories from that macro needs no second SRAM type for this block. Its ports behave as the
low-power revision's, and it keeps the drop's outline, pins, pin order and power straps: its
abstract is the drop's and the low-power revision's byte for byte, because the abstract obstructs M1 to M7 over
the whole block apart from the pin access. It takes the low-power revision's place in your floorplan. All masks
differ, and the macros stand elsewhere inside the block (flow/floorplan_w256.json). Time the chip with the
derivative's own models. Its core clock latency at SS is 267.8 ps in sign-off's figures (277.0 ps for the
low-power revision). The model check of release 1.9's run (runs/release-1.9.rst) found every port group of its six
models within 4.68 ps of flat timing, the AHB inputs' setup at SS being the largest difference. Bound its
resets as under Resets.

It draws 64.4 mW on the sustained workload at TT, against 64.8 mW for the low-power revision: the nine macros
leak 1.16 mW less than the eighteen, and the logic, with its wider capture and write paths, draws 0.7 mW more.
Each access of a 256x256 macro costs the same 1.345 pJ an edge as one of a 256x128, so a bank accessed in every
cycle pays 2.94 mW of clock power as before, for twice the bits. The specification counts each 256x256 macro at
4.0 mW for IR, 36 mW over the nine as over the eighteen, and the static IR drop is 0.84% on VDD (0.78% for the
low-power revision). Setup at SS is +45.5 ps and hold at FF +8.5 ps, and the clock skew over flops and the nine
SRAM pins is 30.6 ps at SS (clock report). The figures come from release 1.9's run (runs/release-1.9.rst)
(build/signoff/w256/report.json against build/signoff/lp/report.json).

Compact derivative
------------------

The compact derivative ``hessian_tsa_snr_compact`` is the 256x256 derivative's netlist in an outline 15%
smaller, 299.808 x 187.38 um (56,178 um2 against 66,136 um2), still 1.6:1. It saves your floorplan 9,958 um2 and
16 um of height and 25.5 um of width. Its function, ports, timing targets and power budget are the 256x256
derivative's, and it reads the same RTL and bench. Bound its resets as under Resets.

What changes for your floorplan:

- The abstract (views/hessian_tsa_snr_compact/hessian_tsa_snr_compact.lef) has the new size, and the same 259
  pins with the same layers, shapes, edges and order as the drop's. Only their places along the edges move, to
  the pin plan of Hessian-TSA plan, section Compact derivative. The capture bus on the west edge is now at a
  0.144 um pitch (three M4 tracks) from 84.396 to 102.972 um, where it was at 0.192 um from 89.292 um. The north
  and south pins keep their pitch and stand 16.272 um west of their drop places, and the scan pins on the east
  edge start at 88.764 um. Route your capture and label buses to the new places; the pin order along each edge
  is unchanged, so no bus crosses itself.
- The power straps keep their layers, widths and pitch (M9 vertical and M8 horizontal at 21.6 um), so there are
  14 M9 straps of each supply where the drop has 15, and 9 M8 straps of each supply where it has 9 and 10. Join
  your grid to them as before; the integration trial joins 28 of 28 straps.
- The block obstructs M1 to M7 over the whole outline apart from the pin access, as before.

The specification counts each macro at 4.0 mW for IR, so the block draws 36 mW of macro power in 15% less area.
Its static IR drop is 0.95% on VDD and 0.83% on VSS (0.84% on VDD for the 256x256 derivative), against the
specification's 3%. It draws 64.1 mW on the sustained workload at TT (64.4 mW for the 256x256 derivative). Time
the chip with its own models: its core clock latency at SS is 272.0 ps in sign-off's figures (267.8 ps for the
256x256 derivative). Setup at SS is +9.8 ps and hold at FF +6.7 ps (+5.0 ps in scan shift), the clock skew
over flops and the nine SRAM pins is 30.7 ps at SS (clock report), and the model check found every port group of its six models within
5.00 ps of flat timing. The figures come from release 1.9's run (runs/release-1.9.rst)
(build/signoff/compact/report.json against build/signoff/w256/report.json).


Peak error power revision
-------------------------

The revision ``hessian_tsa_snr_compact_peak`` is the compact derivative with the peak error power per
polarization (``PEAK_ERROR_X/Y``, ``PEAK_SYMBOL_X/Y`` and ``CAPS.PEAK``; Hessian-TSA interface, section Peak error
power), made as a functional ECO on the compact derivative's routed layout. No cell of that layout moved, and the
outline, pins, macros and power grid are the compact derivative's, so a chip that has closed around the compact
derivative keeps most of its work.

What you can keep:

- The floorplan slot, the pin connections and your grid's joins to the block: the abstract
  (views/hessian_tsa_snr_compact_peak/hessian_tsa_snr_compact_peak.lef) is the compact derivative's byte for
  byte (``make peak-views-compare``), and the integration trial joins 28 of 28 straps.
- The capture and label stream timing: every capture and label arc of the six timing models is within 0.01 ps
  of the compact derivative's.
- The IR map: the block's static drop is 0.95% on VDD and 0.83% on VSS, as in the compact derivative, with the
  same worst spots. It draws 64.4 mW on the workload at TT, 0.3 mW more.

What you must redo:

- Swap in the new GDS, netlist, timing models and parasitics, and rerun your top's timing. The core clock
  latency at SS in sign-off's figures is 272.4 ps, 0.3 ps more than the compact derivative's. Bound its resets as under
  Resets.
- Time the AHB-Lite inputs again: the read patch puts ``hready``, ``hsel``, ``htrans[1]``, ``hwrite``, ``hsize``
  and ``haddr`` on new paths to ``hrdata``, and ``hready``'s setup arc grows by up to 98 ps at SS (67 ps at TT,
  45 ps at FF). The block still meets its own 1.1 ns AHB-Lite budget, and build/views_compare/peak.txt lists
  every changed arc.
- Take the new chain lengths into your scan program: chain 1 holds 1,618 flops, chains 0 and 2 hold 1,584 each,
  and the fabric chain 847; chains 4, 5 and 7 invert, the others do not.
- Firmware reads the new registers after ``DONE`` and tests ``CAPS.PEAK`` to find them.

Setup at SS is +8.4 ps and hold at FF +6.7 ps (+4.0 ps in scan shift). The figures come from release 1.9's run
(runs/release-1.9.rst)
(build/signoff/peak/report.json against build/signoff/compact/report.json, build/views_compare/peak.txt, the
scan shift of build/peak/build/flow/scan_chains.txt, the model check and the integration trial).
