Release 1.2
===========

Release 1.2 is commit 6509ba3. It holds three revisions: the base ``hessian_tsa`` and the final RTL drop
``hessian_tsa_snr``, unchanged from release 1.1, and the drop's first metal fix ``hessian_tsa_snr_eco1``, which
adds the abort interrupt in M1 to M4 alone with eight spare cells (runs/eco1.rst). ``make signoff
SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 6509ba3, with the locked limits beside it. It rebuilt
the base and the drop from RTL through GDS, made the fix on the drop's rebuilt routed database, wrote the views
of all three, ran the project's own checks, the integration trial and the model check, and then
``signoff run --release`` on each configuration, in 57 minutes. All three ended SIGNOFF PASS, with nothing
pending and every recorded figure matched::

    PASS  bench        16 of 16 items passed, 90 s
    PASS  mutants      2 of 2 items passed, 784 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  frozen       4 of 4 items passed, 155 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa_snr: 31 passed; not applicable: antenna, levels, faults
    PASS  bench        16 of 16 items passed, 96 s
    PASS  frozen       16 of 16 items passed, 166 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa_snr_eco1: 31 passed; not applicable: antenna, levels, faults

The fix's frozen check kept the base layers, the clock tree, the ports, pins, pin order and outline, and the
wiring of M5 to M9 and V4 to V8, against the drop's routed layout that the same run rebuilt. runs/release-1.2.txt
holds every verdict line of the three runs and the summary lines of the own scripts: the clock reports, the
floorplan and scan checks (the fix's with its taken spare flop, and failing without its name), the scan shift
and four-state runs on the routed netlists, the comparison of the drop's and the fix's pins and SRAMs with the
base's, the fix's chain description, spare map and new paths, the integration trial of the base's and drop's
abstracts and the model check of their twelve timing models.

The routed DEFs of all three revisions from this run are byte for byte those of the working build, on which
the fix's record run (commit 5121e92) was made. The GDS files differ only in their time stamps, as before.
Commit 6509ba3 changed only runs/signoff.csv since 5121e92.

What the release contains
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Drop
     - Fix
   * - RTL
     - rtl/, frozen at 11ae5bc
     - rtl/ with eco/snr_rtl.patch
     - the drop's with eco/eco1_rtl.patch
   * - Bench
     - tb/, 12 runs
     - tb/ with eco/snr_bench.patch, 12 runs
     - the drop's with eco/eco1_bench.patch, 12 runs with ``abort_interrupt``
   * - Layout
     - the base flow
     - the base's floorplan database, then the base's stages
     - the drop's routed database with eight spares connected and 26 nets rerouted on M2 to M4
   * - Committed views
     - views/hessian_tsa/
     - views/hessian_tsa_snr/
     - views/hessian_tsa_snr_eco1/ (LEF, Liberty of func and shift at SS, TT, FF, spare map)

Changes since release 1.1
-------------------------

- The metal fix, with its specification, model, bench run, patch plan, scripted ECO stage, views, sign-off
  configuration and record (runs/eco1.rst).
- The floorplan check reads routed layouts and takes a fix's taken spare flops by name.
- Documents cite each other by title and section.

CI (``make test``, now with the fix's bench) passed on a clean clone of commit 5121e92 with an empty HOME. The
fix's bench took 42 s of simulation in this run, over the 40 s that sign-off advises for its gate and mutant
runs, which finished within their time. The open items of the README stand for the release.
