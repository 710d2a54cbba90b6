Release 1.1
===========

Release 1.1 is commit ad46efe. It holds both revisions, the base ``hessian_tsa`` and the final RTL drop
``hessian_tsa_snr``, each with 768 spare and tie cells for a later metal-only fix, and their hand-off views.
It supersedes release 1.0 (commit f2481f7, runs/release-1.0.rst), which stays buildable from its commit.
``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit ad46efe, with the locked limits beside
it. It rebuilt both revisions from RTL through GDS and their views, ran the project's own checks, the
integration trial and the model check, and then ``signoff run --release`` on each configuration, in
35 minutes. Both ended SIGNOFF PASS, with nothing pending and every figure within 2% of
runs/signoff.csv::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  mutants      2 of 2 items passed, 760 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  frozen       4 of 4 items passed, 180 s
    PASS  mutants      2 of 2 items passed, 882 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa_snr: 31 passed; not applicable: antenna, levels, faults

runs/release-1.1.txt holds every verdict line of both runs and the summary lines of the own scripts: the clock
reports, the floorplan and scan checks with the spare flops, the scan shift and four-state runs on the routed
netlists, the comparison of the drop's pins and SRAMs with the base's, the integration trial of both
abstracts and the model check of all twelve timing models.

What the release contains
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Drop
   * - RTL
     - rtl/, frozen at 11ae5bc
     - rtl/ with eco/snr_rtl.patch
   * - Bench
     - tb/, 12 runs
     - tb/ with eco/snr_bench.patch, 12 runs
   * - Spare cells
     - 640 spares and 128 ties in 32 clusters (Hessian-TSA plan, section Spare cells)
     - the same mix and plan on the drop's placement
   * - Committed views
     - views/hessian_tsa/ (LEF, Liberty of func and shift at SS, TT, FF, spare map)
     - views/hessian_tsa_snr/ (the same)
   * - Built views (``make views``)
     - build/views/hessian_tsa/
     - build/views/hessian_tsa_snr/

Changes since release 1.0
-------------------------

- Spare cells after global placement in both revisions, with their map and finder (runs/spares.rst).
- The abstract opens its obstruction at the pins and the M9 supply straps, and a test die routes to both
  revisions' abstracts (runs/integration-trial.rst).
- Timing models of both modes at three corners, with the reset pins free of clock arcs, and a check of each
  model against the block timed flat (Hessian-TSA integration notes, section Timing the block at the top).
- Intent checks that catch the nine surviving mutants outside sign-off, and the evidence on the label packer's
  coding (runs/mutants.rst).

The record run on commit 4c614cc (runs/signoff-record.txt) and the release run rebuilt the same layouts and
views byte for byte. Commit ad46efe changed only the README, the run records and runs/signoff.csv since then.
``make intent`` and ``make label-packer`` ran on a clean clone of 4c614cc: every one of the nine survivors was
caught by its check on both revisions, and the two codings of the label packer agreed in all 380,000
comparisons. CI (``make test``) passed on a clean clone of 4c614cc with an empty HOME in 14 minutes.

The open items of the README stand for the release: the DRC deck samples windows, the kit has no antenna rules,
the SRAM figures rest on a typical-only view, sign-off's mutant count keeps the nine survivors, and the
integration trial routes plain nets without DRC or timing of the test die.
