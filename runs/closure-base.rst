Closure of the base revision
============================

The base revision (``hessian_tsa``) ended the first sign-off campaign SIGNOFF OPEN, with every check passed
but ``sdc``. Each open ``sdc`` item was a port or mode that the limits file of that time gave no entry: the
clock and reset inputs had no driver entry, and the port entries held one mode each, so the functional ports
had no budget in shift and the scan ports none in func. The revised limits bind every functional port in both
modes, give ``scan_in`` and ``scan_out`` 30% of their chain clock's period in both modes, and drive the clock
and reset inputs with BUFx2_ASAP7_75t_L.

Cause and fix
-------------

An early run of the stitched placement with the revised limits closed every pending row but one: the
functional output delay of ``scan_out[*]`` was 0, where the limits now ask for a budget of up to 30% of the
period. The last flop of each chain is a functional register, so the port switches in func as well. The
constraints now give the scan ports their budget in both modes, computed from the mode's period and rounded
down to the picosecond: 274 ps on the core chains and 750 ps on the fabric chain in func, 3,000 ps in shift.
The scan ports are driven and loaded in both modes. signoff/pending was removed, since no row was left.

The same commit lets the hand-off views leave the clock ports without a driving cell (``TIMING_VIEW``),
which does not change the constraints of the flow or of sign-off.

The run
-------

``make test`` and then ``make signoff`` ran from an empty build folder on the constraints of commit cc58b43
(the RTL, flow and floorplan of the freeze, unchanged). The early run passed ``sdc`` with 23 of 23 items, and
the whole run ended::

    PASS  slack        36 of 36 items passed, 204 s
    PASS  clocks       16 of 16 items passed, 490 s
    PASS  constrained  19 of 19 items passed, 490 s
    PASS  sdc          23 of 23 items passed, 491 s
    PASS  drc          3 of 3 items passed, 890 s
    PASS  ir           2 of 2 items passed, 921 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 48bf383 reproduced every figure and wrote
runs/signoff.csv (runs/signoff-record.txt), and the release run on commit f2481f7 matched them again
(runs/release-1.0.rst). The project's own scripts passed in the same ``make signoff``: the clock report (insertion 288.0 ps, skew
37.7 ps, SLVT 6.4%), the floorplan and scan check, and the scan shift and four-state runs on the stitched and
routed netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (89a881e, OPEN)
     - After (cc58b43, PASS)
   * - Setup slack, func, SS
     - +22.3 ps
     - +21.8 ps
   * - Setup slack, shift, SS
     - +445.3 ps
     - +442.6 ps
   * - Hold slack, worst (FF)
     - +6.7 ps (func)
     - +1.6 ps (shift, ``scan_in[7]``)
   * - Core insertion delay, skew (SS, flow/clock_report.tcl)
     - 287.3 ps, 38.2 ps
     - 288.0 ps, 37.7 ps
   * - Utilization routed, IR drop, power
     - 52.36%, 1.30%, 116.9 mW
     - 52.36%, 1.30%, 117.0 mW
   * - Open sign-off items
     - 7 ``sdc`` rows (14 with the early run)
     - none

The worst hold moved to shift mode because ``scan_in[7]`` now has a driving cell and an input delay of 0 to
300 ps of the 10 ns shift clock in both modes. Its path is one port buffer to the first flop of the fabric
chain, 1.6 ps above the 8 ps uncertainty.

Worst paths
-----------

flow/path_report.tcl read the routed database with sign-off's extracted parasitics (``SS.spef`` and
``FF.spef`` of the run), one corner a session, in func unless said otherwise. Depth counts the gates between
the launching register and the endpoint. Cell and wire are the delay after the launch (clock arrival and
clock-to-output), split by whether a step crosses a cell or a net.

Setup, func, SS, worst ten endpoints:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Depth
     - Cell (ps)
     - Wire (ps)
   * - 21.5
     - ``u_lanes`` lane 0 ``accumulator_imag[2]``
     - ``u_lanes.sum_x[57]``
     - 21
     - 671
     - 2
   * - 22.1
     - ``u_phase.rotator_cosine[6]``
     - ``u_phase.real_cosine[1][19]``
     - 23
     - 732
     - 3
   * - 22.8
     - ``u_window.lane_sample[20]``
     - lane 1 ``real_real_low[18]``
     - 24
     - 712
     - 5
   * - 24.6
     - ``u_window.lane_sample[20]``
     - lane 1 ``imag_real_low[18]``
     - 25
     - 710
     - 5
   * - 25.1
     - ``u_window.lane_sample[60]``
     - lane 3 ``real_imag_low[17]``
     - 21
     - 720
     - 3
   * - 25.7
     - ``u_window.lane_sample[28]``
     - lane 1 ``imag_imag_low[19]``
     - 22
     - 685
     - 3
   * - 26.4
     - ``u_window.lane_sample[28]``
     - lane 1 ``imag_imag_low[17]``
     - 22
     - 685
     - 3
   * - 26.4
     - ``u_window.lane_sample[38]``
     - lane 2 ``real_real_high[18]``
     - 21
     - 728
     - 4
   * - 26.5
     - ``u_window.lane_sample[60]``
     - lane 3 ``real_imag_low[19]``
     - 22
     - 728
     - 3
   * - 26.9
     - ``u_lanes`` lane 0 ``accumulator_imag[2]``
     - ``u_lanes.sum_x[55]``
     - 20
     - 652
     - 2

Every one of them is a multiplier or adder inside the lanes, the window-to-lane partial products or the
phase rotator, and almost all of its delay is in cells: the wires that the router added are 2 to 5 ps. The
clock arrives at the launching registers 340 to 410 ps after the edge (with clock-to-output), so these paths
are set by logic depth, not by placement.

Hold at FF, worst endpoints of each mode:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Mode
     - Start
     - End
     - Depth
   * - 1.8
     - shift
     - ``scan_in[7]``
     - ``u_regs.signal_y[26]`` (SI, first flop of the fabric chain)
     - 1 (port buffer)
   * - 7.5
     - func and shift
     - lane 1 ``product_coefficient[6]``
     - lane 1 ``product_coefficient[5]`` (SI)
     - 0
   * - 9.2
     - func and shift
     - ``u_phase.real_cosine[0][13]``
     - ``u_phase.real_cosine[1][9]`` (SI)
     - 0
   * - 9.4
     - func and shift
     - lane 0 ``operand_coefficient[5]``
     - lane 0 ``product_coefficient[8]`` (SI)
     - 0
   * - 9.8
     - func and shift
     - ``hwdata[1]``
     - ``u_regs.cfg_pattern_blocks[1]``
     - 2

Apart from the two port paths, the worst hold paths are scan links between neighbouring flops, where the
scan input's hold time is checked in both modes. Hold repair left them 7.5 to 10 ps above the uncertainty.

Margin for the final drop
-------------------------

The power unit is not on the critical list. Its worst paths at SS are:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Depth
   * - 29.3
     - ``g_figure[3].sum[1]`` to ``sum[47]``, the 48-bit accumulate
     - 25
   * - 35.3
     - ``operand[0]`` to ``real_partial[1][18]``, the nibble partial products
     - 21
   * - 37.4
     - ``real_square[1]`` to ``term[31]``, the sum of squares less the noise power
     - 20
   * - 38.7
     - ``real_partial[0][4]`` to ``real_square[29]``, the sum of partial products
     - 28

The drop's per-tributary figures need the squares of each part on their own, less half the noise power,
accumulated to 48 bits. The squares already exist (``real_square`` and ``imag_square``), so the drop adds no
squarer and joins the pipeline after the squaring stage. Its noise subtraction is a 32-bit subtraction from
one register, shallower than the 33-bit sum of ``term`` at 37.4 ps, and must be registered. Its accumulators
must not copy the 48-bit accumulate, which has only 29 ps and would lose more once eight accumulators share
the unit's area: the drop splits each accumulation into a 24-bit low half with a registered carry and a
24-bit high half one cycle later. Each figure adds at most once per symbol (20 cycles at six lanes), so the
split needs no multicycle exception. The 48-bit read of each figure in the fabric domain is loaded on the
synchronized acknowledge, like the base results, and adds no path inside one clock.

What was not checked
--------------------

The DRC deck ran on the windows that the sign-off command samples. The kit has no antenna rules. SRAM timing
and power rest on the typical-only view with a 10% derate, so IR drop, power and the macro paths are estimates.
