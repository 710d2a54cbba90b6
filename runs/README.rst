Runs
====

Each row is a run that decided something. The record beside it gives the reports' lines, the diagnosis and
the fix. Timing is func mode at SS with 5% OCV unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - lanes.rst, LANES 3 to 6, RTL of 2d2a070
     - synthesis
     - -3 to -39 (estimate)
     -
     -
     -
     -
     - 35,903 to 45,529 cells
   * - place-lanes6.rst, flow of 6132b8b
     - placement, ideal clocks
     - +10.9
     - 0
     - -5.5 (no hold repair)
     - not routed
     - not routed
     - 51.82%
   * - signoff-base.rst, first run
     - sign-off, FAIL
     - -2,256 (scan outputs)
     - -16,430
     - +5.8 (FF)
     - 0
     - 0
     - 52.40%
   * - signoff-base.rst, third run, 89a881e
     - sign-off, OPEN
     - +22.3
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 52.36%
   * - closure-base.rst, revised limits, cc58b43
     - sign-off, PASS
     - +21.8
     - 0
     - +1.6 (FF, shift)
     - 0
     - 0
     - 52.37%
   * - drop-snr.rst, final drop, 60577e1
     - sign-off, FAIL (no record yet)
     - +23.4
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 53.27%
   * - signoff-record.txt of release 1.0, both revisions with --record, 48bf383
     - sign-off, PASS both
     - +21.8 base, +23.4 drop
     - 0
     - +1.6 base, +7.9 drop (FF)
     - 0
     - 0
     - 52.37%, 53.27%
   * - release-1.0.rst, both revisions with --release, f2481f7
     - release, PASS both
     - +21.8 base, +23.4 drop
     - 0
     - +1.6 base, +7.9 drop (FF)
     - 0
     - 0
     - 52.37%, 53.27%
   * - integration-trial.rst, both abstracts in a test die
     - routed test die
     - not timed
     -
     -
     - 0
     - 0 (30 M9 shorts before the fix)
     -
   * - spares.rst, both revisions with spare cells, 61b7153
     - sign-off, drop PASS, base FAIL on rebuilt alone (built LEF older)
     - +36.7 base, +21.7 drop
     - 0
     - +5.9 base, +8.5 drop (FF)
     - 0
     - 0
     - 52.56%, 53.40%
   * - signoff-record.txt, both revisions with --record, 4c614cc
     - sign-off, PASS both
     - +36.7 base, +21.7 drop
     - 0
     - +5.9 base, +8.5 drop (FF)
     - 0
     - 0
     - 52.56%, 53.40%
   * - release-1.1.rst, both revisions with --release, ad46efe
     - release, PASS both
     - +36.7 base, +21.7 drop
     - 0
     - +5.9 base, +8.5 drop (FF)
     - 0
     - 0
     - 52.56%, 53.40%
   * - eco1.rst, metal fix 1 on the drop's 1.1 layout, --record on 5121e92
     - sign-off, PASS (frozen base layers, clock tree and M5 to M9)
     - +21.7
     - 0
     - +8.5 (FF)
     - no global route (26 nets rerouted on M2 to M4 with the rest held)
     - 0
     - 53.40%
   * - release-1.2.rst, three revisions with --release, 6509ba3
     - release, PASS all three
     - +36.7 base, +21.7 drop and fix
     - 0
     - +5.9 base, +8.5 drop and fix (FF)
     - 0
     - 0
     - 52.56%, 53.40%, 53.40%
   * - grade-150.rst, the drop's 1.2 layout timed at 853.33 ps (make g150-start)
     - routed drop, path report with sign-off's parasitics
     - -39.3
     - -5,127 (315 endpoints)
     - unchanged
     - 0
     - 0
     - 53.40%
   * - grade-150.rst, run g150-1, the grade at 853.33 ps with the released stages, 78c62bf
     - sign-off, FAIL only on its missing record (29 passed)
     - +27.4
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 53.73%
   * - grade-150-record.txt, the grade with --record, 3e43287
     - sign-off, PASS
     - +27.4
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 53.73%
   * - low-power.rst, run lp-1, SRAM clock gates with the released stages, 9a6e9a0
     - routed, 0 overflow (11.40%), 1,855 hold cells
     - +19.6 (extracted)
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 52.91%, 53.41%
   * - low-power-record.txt, the revision with --record, 77662e0
     - sign-off, PASS, 64.4 mW
     - +24.1
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 53.41%
   * - w256.rst, run w256-0, floorplan and grid stages before the plan's review (no attempt), uncommitted
     - power grid, 9 macros
     -
     -
     -
     -
     -
     -
   * - w256.rst, run w256-1, the reviewed RTL with the released stages, uncommitted
     - routed, 0 overflow (13.17%)
     - +10.6 (global routes)
     - 0
     - +7.8 (FF)
     - 0
     - 1 (M4 spacing between two macros)
     - 
   * - w256.rst, run w256-2, label bank 0.144 um further east, 0cf0c0a
     - routed, 0 overflow (13.27%), 1,894 hold cells
     - +25.3 (extracted)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 53.32%, 53.80%
   * - w256-record.txt, the derivative with --record, 2bcbf87
     - sign-off, PASS, 64.2 mW
     - +30.1
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 53.80%
   * - compact.rst, run compact-0, the derivative's stages on the compact floorplan before the plan's review (no
       attempt), uncommitted
     - routed, 1,988 hold cells
     - +17.4 (extracted)
     - 0
     - +6.0 (FF)
     - 6 gcells one track over (16.51%)
     - 0
     - 
   * - compact.rst, run compact-0b, a blockage over the whole band before the review (no attempt), by hand
     - global route
     -
     -
     -
     - 24 gcells (17.79%)
     -
     -
   * - compact.rst, runs compact-1a to -1d, routability-driven placement, padding and fences, by hand
     - routed
     - +28.5 (1a), +12.6 (1d)
     - 0
     - +7.5 (1a)
     - 5 (1a), 11 (1b), 7 (1c), 31 (1d)
     - 0
     -
   * - compact.rst, run compact-1, routability-driven placement and a soft blockage where the read buses meet,
       387fef7
     - routed, 0 overflow (16.59%), 2,286 hold cells
     - +18.8 (extracted)
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 62.83%, 63.50%
   * - compact-record.txt, the compact derivative with --record, 387fef7
     - sign-off, PASS, 64.1 mW
     - +24.8
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 63.50%
   * - compact-peak.rst, runs peak-try1 to -try3, the peak ECO stage to global route, by hand
     - global route
     - -238 (try1), -275 (try2), -4.6 (try3), the stage's estimates
     - -18,206 (try1), -2,268 (try2), -11.2 (try3)
     - +3.0 (try1, FF)
     -
     -
     - +1,035 cells
   * - compact-peak.rst, runs peak-try4 and -try5, the ECO stage routed
     - routed, 0 cells moved
     - +3.8 (try4), -19.2 then +3.9 (try5), the stage's extraction
     - 0
     - +6.9 (FF)
     -
     - 0
     -
   * - compact-peak.rst, runs peak-signoff-a and peak-review, sign-off without the bench
     - sign-off, FAIL (grid, parasitics), then 21 checks passed
     - +23.0
     - 0
     - +6.3 (FF)
     -
     - 0
     - 63.80%
   * - compact-peak-record.txt, the peak error power revision with --record, inputs of 24b4b14
     - sign-off, PASS, 64.4 mW, 1,069 cells added, 0 moved or removed
     - +23.0
     - 0
     - +6.3 (FF)
     -
     - 0
     - 63.80%
   * - release-1.7.rst, all eight revisions with --release, a001870
     - release, PASS all eight
     - +23.0 (peak), +24.8 (compact)
     - 0
     - +6.3 (FF, peak and compact)
     -
     - 0
     - 63.80% (peak)
   * - busy-repair.rst, the fix's first new layout, --record on the working build
     - sign-off, FAIL (electrical: 2 drivers over 320 ps of slew at SS)
     - +48.6
     - 0
     - +4.8 (FF)
     -
     - 0
     - 53.43%
   * - busy-repair.rst, all eight revisions laid out again with the repaired start handshake, --record on the
       working build
     - sign-off, PASS all eight
     - +25.9 (drop), +26.0 (grade at 853.33 ps)
     - 0
     - +4.8 (FF, the fix's shift mode)
     -
     - 0
     - 63.92% (peak)
   * - release-1.8.rst, all eight revisions with --release, 41470be
     - release, PASS all eight
     - +25.9 (drop), +26.0 (grade at 853.33 ps)
     - 0
     - +4.8 (FF, the fix's shift mode)
     -
     - 0
     - 63.92% (peak)
   * - error-reset.rst, the peak revision's ECO stage unchanged on the compact derivative's new layout, router's
       extraction
     - ECO stage, not signed off
     - -18.1
     - -27.4
     - +6.9 (FF)
     -
     - 0
     - not measured
   * - error-reset.rst, all eight revisions laid out again with the mended ERROR response, --record --only
       size,placement,routing,slack on the working build
     - sign-off, PARTIAL all eight (the four checks passed)
     - +8.4 (peak)
     - 0
     - +4.0 (FF, the peak revision's shift mode)
     -
     - 0
     - 63.79% (peak)
   * - release-1.9.rst, all eight revisions with --release, in parts on one clone, b64c42e
     - release, PASS all eight (the drop after its electrical ECO stage)
     - +8.4 (peak)
     - 0
     - +4.0 (FF, the peak revision's shift mode)
     -
     - 0
     - 63.79% (peak)
