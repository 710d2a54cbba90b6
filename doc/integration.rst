Hessian-TSA integration notes
=============================

These notes are for the chip team that places Hessian-TSA next to the receive front end and the transmit
DSP. doc/interface.rst specifies the ports and registers, and doc/plan.rst the implementation.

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
block's own core insertion delay is at most 350 ps at SS. Signals use M1 to M7 inside the block. M8 and M9
carry the block's power mesh, and its supply pins are on M9.

Clocks and resets
-----------------

``core_clk`` must be the DSP's core clock at 1/128 of the symbol rate. ``fabric_clk`` is the AHB clock and
has no phase relation to it. Each reset can assert at any time, but must stay low for at least 20 ns while
both clocks run. The block synchronizes both edges, so the release need not be synchronous to either clock.

Stream neighbours
-----------------

The front end must deliver the beats in the stepped order that doc/interface.rst gives (beat ``k`` carries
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

If ``STATUS.ABORTED`` is set instead, a core reset ended the operation. Clear it and start again.

Hand-off views
--------------

``make views`` writes the views of both revisions under build/views/REVISION/, where REVISION is
``hessian_tsa`` for the base and ``hessian_tsa_snr`` for the final RTL drop. The cell is named
``hessian_tsa`` in both, and the two abstracts are the same file, so you can swap one revision for the other
without touching the floorplan. The abstract and the timing models are also committed in views/, and sign-off
compares them with the rebuilt ones.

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
     - Place the block with it. Every layer from M1 to M9 is blocked over the outline, so the chip routes
       around the block and connects only at the pins. Signal pins are on M4 (west and
       east) and M5 (north and south), VDD and VSS on 15 M9 straps each, which your grid must land on.
   * - Timing models
     - REVISION_ss.lib, REVISION_tt.lib, REVISION_ff.lib
     - Time the chip top with them at SS, TT and FF. Each was written in a session with only its own corner
       loaded, from the functional constraints without a driving cell on the clock ports, so the clock arcs
       start at the pin. Apply your own 5% derate for on-chip variation, because the models carry none.
   * - Parasitics
     - REVISION_ss.spef, REVISION_tt.spef, REVISION_ff.spef
     - With the netlist, for flat timing across the block. The kit has one set of extraction rules, so the
       three files carry the same parasitics.
   * - Constraints
     - REVISION_func.sdc, REVISION_shift.sdc
     - The block's constraints of each mode as sign-off reads them, with propagated clocks. Use them to time
       the block alone, or to check that your top constraints agree with the port budgets above.

The models cover the functional mode only. ``scan_en``, ``test_mode`` and ``scan_in`` are held by case
analysis there and have no arcs, so time scan shift at the top on the flat netlist with the shift SDC. The
models leave out path exceptions on internal paths. Each reset input shows up as setup checks against its
synchronizers' clocks rather than its 900 ps bound. The arcs include the block's clock tree, so the inputs
carry hold times of about 100 to 140 ps at the clock pin, and your tree must deliver ``core_clk`` with the
latency that the models assume.

Power and IR drop
-----------------

The static IR drop limit of 3% per rail is shared between the block and the chip. The block's own drop,
from its M9 straps to its cells, is 1.30% for the base and 1.22% for the drop on the sustained workload
(runs/closure-base.rst and runs/drop-snr.rst). Your grid must therefore hold the drop from the bumps to the
block's M9 straps within 1.7% on VDD and on VSS. The block draws 117 mW on the sustained workload at TT, of
which 91 mW is the 18 SRAMs.

Figures that rest on the SRAM view
----------------------------------

The SRAM (``fakeram_256x128``) has a typical Liberty view only, which every corner takes with a 10% derate on
its delays and checks. The following figures rest on that view and are estimates: the SRAM read and write
paths at SS and FF, the hold repair at the SRAM inputs, the SRAM share of the power (2.0 mW a macro for IR,
as the specification sets), and with it the IR drop. The clock insertion delay at the SRAM clock pins rests on
the view's pin capacitance. A characterized SRAM at SS and FF should be timed before tape-out.

What the final drop cost
------------------------

The final RTL drop adds the per-tributary power figures (doc/interface.rst, section Final RTL drop) in the
same outline, pins, SRAM placement and power grid, which flow/compare_layouts.py and sign-off's frozen check
confirm. runs/drop-snr.rst records the run. In short:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Drop
   * - Cells at synthesis
     - 46,404
     - 49,286 (+6.2%)
   * - Standard-cell area
     - 8,371 um2
     - 8,954 um2 (+7.0%)
   * - Utilization, cells and SRAMs over the core, placed and routed
     - 51.90%, 52.37%
     - 52.76%, 53.27%
   * - Utilization, standard cells over the core less SRAMs, placed and routed
     - 21.08%, 21.21%
     - 22.50%, 22.69%
   * - Setup slack at SS, func and shift (TNS 0 in both)
     - +21.8 ps, +442.6 ps
     - +23.4 ps, +380.2 ps
   * - Hold slack at FF, func and shift
     - +7.5 ps, +1.6 ps
     - +7.9 ps, +7.9 ps
   * - Global route overflow and usage
     - 0, 10.70%
     - 0, 10.97%
   * - Power, static IR drop
     - 117.0 mW, 1.30%
     - 117.6 mW, 1.22%

The drop cost no timing. Its accumulators are split into 24-bit halves with a registered carry, so its worst
new path (a low half, +42.7 ps) lies well above the block's worst, which stays in the lanes and the phase
rotator. Congestion grew by 0.3 points of global route usage, mostly on M3 and M4 next to the power unit, and
no global-route cell is over capacity. Utilization landed at 53.3% routed, inside the 52 to 54% that the
design review expects (DR-8), rather than the 55% of the requirements' sizing, because the SRAMs are most of
the counted area.
