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
     - 3.0 ns in shift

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

``make signoff`` builds the GDS (build/flow/6_final.gds) and the routed netlist (build/flow/6_final.v) from a
clean checkout. The LEF abstract, the Liberty timing views of each corner, the SPEF and the SDC of each mode
are not built yet. The README says which views exist.
