Release 1.8
===========

Release 1.8 is commit 41470be. It holds the same eight revisions as release 1.7: the base ``hessian_tsa``, the
final RTL drop ``hessian_tsa_snr``, its first metal fix ``hessian_tsa_snr_eco1``, the 150 GBd speed grade
``hessian_tsa_snr_150``, the low-power revision ``hessian_tsa_snr_lp``, the 256x256 derivative
``hessian_tsa_snr_w256``, the compact derivative ``hessian_tsa_snr_compact`` and the peak error power revision
``hessian_tsa_snr_compact_peak``, each with the repaired start handshake of commit 4c837bb (runs/busy-repair.rst):
``STATUS.BUSY`` clears at the edge that sets ``DONE``, a start taken while the last acknowledge is returning gets
OKAY and waits for it, and a core reset after ``DONE`` no longer sets ``ABORTED``.

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 41470be, with the locked limits and bench
beside it, from 16:06 to 19:25 UTC (199 minutes). ``make intent`` ran beside it at a lower priority, in the
working build of another checkout of the same commit, from 16:10 to 18:42 UTC; nothing else of the project ran.
The release run swept the start handshake (``make handshake``, 447 of 447 scenarios on the base's RTL and 447 of
447 on the fix's), rebuilt every revision from RTL through GDS (the fix laid out anew on the drop's floorplan
database with its electrical ECO stage, the peak revision as a functional ECO on the compact derivative's new
routed database), wrote the views of all eight, ran the project's own checks, the integration trial and the model
check of all eight, and then ``signoff run --release`` on each configuration. All eight ended SIGNOFF PASS, with
nothing pending and every recorded figure matched::

    SIGNOFF PASS hessian_tsa: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_eco1: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_150: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_w256: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_compact_peak: 31 passed; not applicable: antenna, levels, faults

Each run's record check passed 18 of 18 items against the figures of the record runs on the working build
(runs/signoff.csv, runs/busy-repair.rst), and each run's ``rebuilt`` check found the rebuilt views equal to the
committed ones (8 of 8 items). The base and the fix have no frozen check: the fix is no longer a metal change on
the drop's layout. The drop keeps the base's ports, pins, pin order and outline, and
the grade, the low-power revision and the 256x256 derivative keep the drop's (4 of 4 items each); the compact
derivative keeps the 256x256 derivative's ports and pin order (2 of 2), and the peak revision the compact
derivative's ports, pins, pin order, outline and placement, with 1,074 cells added and none
removed, resized or moved, 1,425 nets rerouted and its M8, M9, V7 and V8 layers unchanged (9 of 9 items). The
fix's electrical ECO stage resized the same 14 buffers as in the working build. ``signoff lock`` passes on the
clone.

runs/release-1.8.txt holds every verdict line of the eight runs and the summary lines of the own scripts, with
the filter named in its first line: the handshake sweep, the clock reports, the peak revision's clock
comparison with the compact derivative, the floorplan and scan checks and their broken copies (31 of them fail
as they should), the scan shift and four-state runs on the routed netlists, the comparison of each revision's
pins and SRAMs, the peak revision's views comparison and stopped-capture scenarios (846 of 846 match; the broken
netlist differs in 15 of 15), the integration trial of all eight abstracts and the model check of their 48
timing models (1,100 comparisons pass and 4 are the drop's and the fix's listed misses). One line reads FAIL on
purpose: the base's clock report run again at a 10 ps skew limit, which its make rule requires.

The routed DEFs of all eight revisions from this run are byte for byte those of the working build on which the
record runs were made (``cmp`` of each ``6_final.def``). The figures of the README's table, of runs/signoff.csv
and of runs/busy-repair.rst are therefore those of this release.

What the release adds
---------------------

The repaired start handshake in every revision, the directed sweep ``make handshake`` (tests/handshake), every
revision laid out again with the repaired RTL, the fix laid out anew on the drop's floorplan database
(``make eco1``), the electrical ECO stage on the fix's routed database (flow/electrical_eco.tcl), the views,
records and pictures of the new layouts, the model check's listed misses of the new layouts, and the interface
and integration notes' latencies, reset edge counts, bus responses and reset bound (760 ps at 140 GBd for every
revision, 756 ps for the grade). The README lists the changes from release 1.7. The metal-change scripts that
made the fix up to release 1.7 stay in eco/, outside the build and CI, and run at commit a001870.

Run beside and after the release
-------------------------------

``make intent`` on the repaired RTL caught every surviving mutant and SRAM gate edit of its six runs
(runs/busy-repair.rst, section Intent checks). It is not part of ``make signoff``.

``make released-checks`` ran on the release's clone and build after the release, from 19:36 to 19:43 UTC, and
passed (runs/released-checks-1.8.txt): ``signoff run --early`` on the stitched placements of the drop, the grade, the low-power revision and
the 256x256 derivative (lock, placement, constrained, exceptions and sdc passed in each, the partial verdict that
an early run gives), the placed floorplan and scan checks of all four, the SRAM gate check of the low-power
revision and the 256x256 derivative, and their broken copies, 13 of which failed as they must.

Not run by the release, nor beside or after it: ``make compact-abort`` and ``make w256-abort``, whose last runs
are those written in their run records, and CI's steps that ``make signoff`` does not share. CI (``bash .ci/run`` with an empty HOME) passed
on a clean clone of commit d5cdf4a, which records this release, in 10.9 minutes alone.
