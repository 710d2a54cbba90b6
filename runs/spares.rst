Spare cells in both revisions
=============================

Release 1.1 adds 768 spare and tie cells to each revision (Hessian-TSA plan, section Spare cells), inserted after
global placement by flow/spares.tcl in 32 clusters. Nothing else in the RTL, the constraints or the stage
scripts changed, so the table compares each revision with its release 1.0 layout.

The 1.0 columns come from the 1.0 records (runs/closure-base.rst, runs/drop-snr.rst and runs/release-1.0.rst,
commit f2481f7). The 1.1 columns come from the whole sign-off runs of each revision on the build of commit
61b7153. The drop's ended SIGNOFF PASS. The base's passed every check but rebuilt, which failed only because the
built abstract was older than the committed one, shaped round the pins in the meantime. The exceptions are the
placed utilization (flow/check_floorplan.py on the stitched placement), the clock report
(flow/clock_report.tcl), the global route (the router's log) and the hold buffers (the finishing stage's log).
The record and release runs of release 1.1 rebuilt the same layouts byte for byte and gave the same figures
(runs/release-1.1.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base 1.1
     - Drop 1.0
     - Drop 1.1
   * - Cells at synthesis
     - 46,404
     - 46,404
     - 49,286
     - 49,286
   * - Cells placed and routed, with buffers and taps
     - 52,261
     - 53,318
     - 55,052
     - 56,055
   * - Spare and tie cells, their area
     - none
     - 768, 84.9 um2
     - none
     - 768, 84.9 um2
   * - Spares' share of the placed cells and their area
     -
     - 1.52%, 1.04%
     -
     - 1.44%, 0.97%
   * - Standard-cell area, routed
     - 8,370.9 um2
     - 8,494.5 um2
     - 8,953.8 um2
     - 9,040.0 um2
   * - Utilization placed, cells and SRAMs over the core, with spares and without
     - 51.90%
     - 52.03%, 51.90%
     - 52.76%
     - 52.89%, 52.76%
   * - Utilization routed, with spares and without
     - 52.37%
     - 52.56%, 52.43%
     - 53.27%
     - 53.40%, 53.27%
   * - Setup slack at SS, func and shift (TNS 0 in every mode)
     - +21.8 ps, +442.6 ps
     - +36.7 ps, +436.6 ps
     - +23.4 ps, +380.2 ps
     - +21.7 ps, +380.2 ps
   * - Hold slack at FF, func and shift
     - +7.5 ps, +1.6 ps
     - +5.9 ps, +5.9 ps
     - +7.9 ps, +7.9 ps
     - +8.5 ps, +8.5 ps
   * - Core clock insertion delay and skew at SS, SLVT share
     - 288.0 ps, 37.7 ps, 6.4%
     - 280.3 ps, 38.6 ps, 13.0%
     - 283.1 ps, 35.2 ps, 8.0%
     - 290.4 ps, 39.6 ps, 5.9%
   * - Hold buffers (of which delay cells)
     - 1,802 (670)
     - 1,738 (767)
     - 1,858 (811)
     - 2,163 (908)
   * - Global route overflow and usage
     - 0, 10.70%
     - 0, 10.70%
     - 0, 10.97%
     - 0, 10.92%
   * - Wire length, vias
     - 442,405 um, 525,848
     - 442,797 um, 526,897
     - 451,712 um, 550,622
     - 451,667 um, 555,889
   * - Power on the workload at TT, static IR drop
     - 117.0 mW, 1.30%
     - 117.4 mW, 1.17%
     - 117.6 mW, 1.22%
     - 117.0 mW, 1.29%

The spares cost 0.13 points of utilization and 0.4 mW or less. The spare flops add 64 sinks to the clock
trees (10,383 clock pins in the base, 11,243 in the drop), and the tree builder kept the skew within 40 ps.

The remaining differences are those of a new placement, not of the spares. The spares enter after global
placement, so placement itself is unchanged (51.90% and 52.76% without spares, as in 1.0), but legalization
beside each cluster moves some neighbours, and every later stage then differs: the clock tree, the setup
repair and the hold repair. The base gained 15 ps of setup slack at SS, and its worst path is now an
accumulator of the power unit (``g_figure[3].sum[0]`` to ``sum[22]``), where in 1.0 it was lane 0's
``sum_x[57]``. Its repair chose SLVT cells more often (13.0% of the cells, against the 35% limit). The drop's
worst path is now in the phase rotator (``rotator_cosine[10]`` to ``real_cosine[2][19]``, +21.7 ps), where in
1.0 it was a lane product at +23.4 ps, and its hold repair took 305 more buffers. The worst hold path of the
base is now ``hwdata[14]`` into ``cfg_noise_power[14]`` at +5.9 ps in both modes, so the shift hold of +1.6 ps
from ``scan_in[7]`` of 1.0 is gone. The sign-off reports name these paths.

Every own script passed on both layouts: the floorplan and scan check (with the 64 spare flops off the chains,
clocked, tied and open), the clock report, the scan shift and four-state runs on the routed netlists, the
comparison of the drop's pins and SRAMs with the base's, the integration trial and the model check. The spare
maps of both revisions list 640 free spares and 128 tie cells (views/).
