Release 1.9
===========

Release 1.9 is commit b64c42e. It holds the same eight revisions as release 1.8: the base ``hessian_tsa``, the
final RTL drop ``hessian_tsa_snr``, its first metal fix ``hessian_tsa_snr_eco1``, the 150 GBd speed grade
``hessian_tsa_snr_150``, the low-power revision ``hessian_tsa_snr_lp``, the 256x256 derivative
``hessian_tsa_snr_w256``, the compact derivative ``hessian_tsa_snr_compact`` and the peak error power revision
``hessian_tsa_snr_compact_peak``, each with the mended ERROR response of commit 623e759 (runs/error-reset.rst):
an ERROR response whose first cycle has been given ends with its second cycle when the fabric reset arrives, and
the refused access has no effect.

The run was made in parts on one clean clone, since the first part found the drop's slew miss.

1. ``make signoff SIGNOFF_FLAGS=--release`` on the clone at commit def5336, from 22:39 UTC to 00:03 UTC. It swept
   the start handshake (``make handshake``, 447 of 447 scenarios on the base's RTL and 447 of 447 on the fix's)
   and the refused accesses under a fabric reset (``make bus-reset``, 192 of 192 on the base's, the drop's, the
   fix's and the peak revision's RTL), rebuilt every revision from RTL through GDS (the peak revision as a
   functional ECO on the compact derivative's new routed database), wrote the views of all eight, ran the
   project's own checks, the integration trial and the model check of all eight, and then sign-off. The base
   passed. The drop failed sign-off's electrical check alone (30 checks passed), with ``rebuffer1307/Y`` at
   362.4 ps of slew at SS against 320 ps, and make stopped there.
2. The revisions whose layouts do not depend on the drop's routed layout were then signed off one after another
   with ``signoff run --release``, as the make rule does. The fix ran from 00:03 to 00:24 UTC, during which the
   clone was brought from def5336 to b64c42e at 00:16 UTC, and the grade and the low-power revision followed at
   b64c42e. Commit b64c42e differs from def5336 in the drop's route rule, which now runs the electrical ECO
   stage, in the drop's timing models and its row of runs/signoff.csv, and in documents and pictures.
3. From 00:16 to 00:25 UTC make rebuilt in the clone the drop's layout with the stage, its GDS and views, its
   clock report, floorplan and scan checks, scan shift and four-state run, the layout comparison, the
   integration trial and the model check, all passing.
4. The 256x256 derivative's run stopped with a crash at 01:11 UTC when the machine's disk filled, in its DRC
   check. The compact derivative's run that followed could not write its files, and a run of the drop, started
   at 01:12 UTC by a waiting script whose wait did not hold, ran beside it until it crashed on the full disk at
   01:21 UTC. Both were stopped, space was freed (the build of release 1.8's run and old sign-off folders of the working build), and from 01:24 UTC the
   256x256 derivative, the compact derivative, the peak revision and the drop were signed off one after another,
   the drop last, to 02:48 UTC.

All eight ended SIGNOFF PASS, with nothing pending and every recorded figure matched. These are the verdicts
that stand, one for each revision. The drop's first verdict of part 1 (FAIL, electrical) and the crashed runs of
part 4 are in runs/release-1.9.txt::

    SIGNOFF PASS hessian_tsa: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_eco1: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_150: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_w256: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_compact_peak: 31 passed; not applicable: antenna, levels, faults

Each run's record check passed 18 of 18 items against runs/signoff.csv, and each run's ``rebuilt`` check found
the rebuilt views equal to the committed ones (8 of 8 items). The drop keeps the base's ports, pins, pin order and
outline, and the grade, the low-power revision and the 256x256 derivative keep the drop's (4 of 4 items each);
the compact derivative keeps the 256x256 derivative's ports and pin order (2 of 2), and the peak revision the
compact derivative's ports, pins, pin order, outline and placement, with 1,119 cells added and none removed,
resized or moved, 1,511 nets rerouted and its M8, M9, V7 and V8 layers unchanged (9 of 9 items). ``signoff
lock`` passes on the clone.

Beside the run, and not part of it: CI (``bash .ci/run``, empty HOME) passed on clean clones of commit def5336
(22:42 to 22:54 UTC) and of commit b64c42e (01:25 to 01:43 UTC). In the working build of another checkout the
drop's electrical ECO stage, its record run, its own checks and the model check and integration trial ran from
00:03 to 00:16 UTC, and ``make intent`` ran at the lowest priority from 22:56 UTC: its runs of the base, the
drop, the fix, the low-power revision and the 256x256 derivative passed by 01:12 UTC, and its peak revision run,
which failed to build a mutant when the disk filled, was run again from 01:25 to 02:31 UTC and caught every one of its 13 survivors and edits.

runs/release-1.9.txt holds the verdict lines of the runs and the summary lines of the own scripts, with the
filter named in its first line.

The routed DEFs of all eight revisions from this run, the drop's after its rebuild, are byte for byte those of
the working build on which the record runs were made (``cmp`` of each ``6_final.def``), so the figures of the
README's table, of runs/signoff.csv and of runs/error-reset.rst are those of this release.

What the release adds
---------------------

The mended ERROR response in every revision, the test ``make bus-reset`` (tests/bus_reset), every revision laid
out again with the mended RTL, the peak revision's ECO stage with its tapped start nets buffered at their
drivers and its clock branch of strength 12 a BUFx12, ``make peak-clock-compare`` stopping on its own failure,
the views, records and pictures of the new layouts, and the model check's listed misses of the new layouts. The
electrical ECO stage runs on the drop's routed layout and no longer on the fix's. The README lists the changes
from release 1.8.
