Final RTL drop on the frozen floorplan
=====================================

The final RTL drop (``hessian_tsa_snr``) adds signal and error power for each of the four tributaries.
eco/snr_rtl.patch applies it to a copy of the frozen RTL, and the drop is laid out in build/snr: its netlist is
placed on the base's grid database, from which eco/floorplan.tcl takes the outline, rows, tracks, pins, the
SRAMs with their halos and blockages, and the power grid. The base's stage scripts then take it through scan,
placement, clock tree, routing and finishing unchanged. This first layout of the drop was also the one that
signed off, so no layout run had to be repeated.

The run
-------

The drop's layout came from commit 60577e1 (the RTL patch, the floorplan stage and the base flow), and its
sign-off ran with the bench of eco/snr_bench.patch before that patch was committed. The whole run ended::

    PASS  bench        14 of 14 items passed, 132 s
    PASS  crossings    6 of 6 items passed, 180 s
    PASS  slack        36 of 36 items passed, 207 s
    PASS  frozen       4 of 4 items passed, 213 s
    PASS  drc          3 of 3 items passed, 1032 s
    PASS  ir           2 of 2 items passed, 1060 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hessian_tsa_snr: run once with --record, and commit it
    SIGNOFF FAIL hessian_tsa_snr (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt,
    levels, faults

The only failure was the missing first record of the drop's figures, which a run with ``--record`` writes.
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 48bf383 then ended SIGNOFF PASS for the drop
with 30 checks and the same figures (runs/signoff-record.txt), and the release run on commit f2481f7 passed
31 checks (runs/release-1.0.rst).
The project's own scripts passed on the drop in the same build: flow/compare_layouts.py (259 pins and 18
SRAMs equal to the base's), the floorplan and scan check (52.76% placed, eight chains of 756 to 1,486 flops),
the clock report (insertion 283.1 ps, skew 35.2 ps, SLVT 8.0%), and the scan shift and four-state runs on
the routed netlist.

Base against drop
-----------------

Both columns come from the sign-off runs' reports, the base's on commit cc58b43 (runs/closure-base.rst) and the
drop's above, except the placed utilization (flow/check_floorplan.py on each stitched placement) and the
global route (the router's log of each flow).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Drop
     - Change
   * - Cells at synthesis
     - 46,404
     - 49,286
     - +2,882 (+6.2%)
   * - Cells placed and routed, with buffers and taps
     - 52,261
     - 55,052
     - +2,791
   * - Standard-cell area
     - 8,370.9 um2
     - 8,953.8 um2
     - +7.0%
   * - Utilization, cells and SRAMs over the core, placed and routed
     - 51.90%, 52.37%
     - 52.76%, 53.27%
     - +0.9 points
   * - Utilization, standard cells over the core less SRAMs, placed and routed
     - 21.08%, 21.21%
     - 22.50%, 22.69%
     - +1.5 points
   * - Setup slack and TNS at SS, func
     - +21.8 ps, 0
     - +23.4 ps, 0
     - none lost
   * - Setup slack and TNS at SS, shift
     - +442.6 ps, 0
     - +380.2 ps, 0
     - -62 ps
   * - Hold slack at FF, func and shift
     - +7.5 ps, +1.6 ps
     - +7.9 ps, +7.9 ps
     -
   * - Hold buffers (of which delay cells)
     - 1,802 (670)
     - 1,858 (811)
     - +56
   * - Global route overflow, usage
     - 0, 10.70%
     - 0, 10.97%
     -
   * - Wire length, vias
     - 442,405 um, 525,848
     - 451,712 um, 550,622
     - +2.1%, +4.7%
   * - Power on the workload, static IR drop
     - 117.0 mW, 1.30%
     - 117.6 mW, 1.22%
     - +0.6 mW

Global route usage by layer, base against drop: M2 7.19% and 7.42%, M3 13.03% and 13.62%, M4 16.72% and
17.25%, M5 6.08% and 6.27%, M6 15.37% and 15.57%, M7 7.60% and 7.43%. The tightest global-route cell lies at
x = 210 um in both, in the band between the sample mux and the lanes, at 99% and 94% of what detailed routing
can fill, with no cell over 100%.

The drop's paths
----------------

flow/path_report.tcl read the drop's routed database with its sign-off parasitics at SS. The worst path that
the drop added is the low half of a tributary sum:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Depth
   * - +42.7
     - ``u_power.tributary_term[0][0]`` to ``g_tributary[3].g_part[0].low[23]``, 24-bit low half
     - 25
   * - +62.5
     - ``u_power.tributary_term[0][10]`` to ``g_tributary[3].g_part[0].carry``, its registered carry
     - 21
   * - +662.6
     - ``g_tributary[0].g_part[0].high[7]`` to ``u_regs.tributary[31]``, the load into the fabric
     - 2

The high halves and the noise subtraction do not reach the worst ten of the power unit, whose worst path is
the base's own nibble product (``operand[23]`` to ``imag_partial[3][18]``, +30.6 ps). The block's worst setup
path, +23.1 ps, is a lane product (``partial_update`` to ``product_imag[25]`` of lane 5), which the drop did not
touch. The placement of the unchanged units moved, so their paths moved by a few picoseconds either way: the
base's worst, lane 0's ``sum_x[57]`` at +21.5 ps, is no longer among the drop's worst ten.

What was not checked
--------------------

As for the base: the DRC deck ran on the windows that the sign-off command samples, the kit has no antenna
rules, and SRAM timing and power rest on the typical-only view with a 10% derate.

The shift slack fell by 62 ps on a path that the drop did not change. In both revisions the worst shift paths
are the configuration crossings from the fabric into the sequencer, which the 900 ps bound on crossings
times in every mode (``u_regs.cfg_pattern_blocks[0]`` to ``u_sequencer.last_block[5]``). Synthesis built that
comparison with 8 gates in the drop and 6 in the base, 375 ps of cells against 293 ps.
