Release 1.3
===========

Release 1.3 is commit e9b5ec7. It holds four revisions: the base ``hessian_tsa``, the final RTL drop
``hessian_tsa_snr`` and its first metal fix ``hessian_tsa_snr_eco1``, all three as in release 1.2, and the
150 GBd speed grade ``hessian_tsa_snr_150``, the fix's RTL at a core period of 853.33 ps laid out anew in the
drop's floorplan (runs/grade-150.rst). ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
e9b5ec7, with the locked limits and bench beside it. It rebuilt the base, the drop and the grade from RTL through
GDS, made the fix on the drop's rebuilt routed database, wrote the views of all four, ran the project's own
checks, the integration trial and the model check of all four, and then ``signoff run --release`` on each
configuration, in 92 minutes. All four ended SIGNOFF PASS, with nothing pending and every recorded figure
matched::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  frozen       4 of 4 items passed, 218 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa_snr: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       16 of 16 items passed, 238 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa_snr_eco1: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       4 of 4 items passed, 210 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa_snr_150: 31 passed; not applicable: antenna, levels, faults

The released revisions read the shared constraints with their own core period and crossing bound (914.28 ps
and 900 ps), and their record checks, which also compare the timed endpoints and what the exceptions cover,
matched release 1.2's figures. Their rebuilt views equal the committed ones. The grade's frozen check kept the
drop's ports, pins, pin order and outline. runs/release-1.3.txt holds every verdict line of the four runs and
the summary lines of the own scripts: the clock reports, the floorplan and scan checks, the scan shift and
four-state runs on the routed netlists, the comparison of the drop's, the fix's and the grade's pins and SRAMs
with the base's, the integration trial of all four abstracts and the model check of their 24 timing models
(552 comparisons).

The routed DEFs of all four revisions from this run are byte for byte those of the working build on which the
grade's record run was made (commit 3e43287), and so are the grade's abstract, timing models and spare map.

What the release contains
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Drop
     - Fix
     - 150 GBd grade
   * - RTL
     - rtl/, frozen at 11ae5bc
     - rtl/ with eco/snr_rtl.patch
     - the drop's with eco/eco1_rtl.patch
     - the fix's
   * - Core clock
     - 914.28 ps
     - 914.28 ps
     - 914.28 ps
     - 853.33 ps
   * - Bench
     - tb/, 12 runs
     - tb/ with eco/snr_bench.patch, 12 runs
     - the drop's with eco/eco1_bench.patch, 12 runs with ``abort_interrupt``
     - the fix's
   * - Layout
     - the base flow
     - the base's floorplan database, then the base's stages
     - the drop's routed database with eight spares connected and 26 nets rerouted on M2 to M4
     - the drop's floorplan database, then the base's stages at 853.33 ps
   * - Committed views
     - views/hessian_tsa/
     - views/hessian_tsa_snr/
     - views/hessian_tsa_snr_eco1/
     - views/hessian_tsa_snr_150/ (LEF, Liberty of func and shift at SS, TT, FF, spare map)

Changes since release 1.2
-------------------------

- The 150 GBd speed grade, with its plan and review, specification section, sign-off configuration, own
  checks, views and record (runs/grade-150.rst).
- One SDC for every revision, with the core period and crossing bound from the configuration, and fixed
  points in the layout stages for a configuration's extra steps.
- The fix's model check, integration trial and intent run, left open at release 1.2 (runs/eco1.rst).

CI (``make test``, now with the grade's early check and placed floorplan check) passed on a clean clone of
commit 3e43287 with an empty HOME in 29.5 minutes, on a machine that a sign-off record run loaded at the same
time, and in 17.5 minutes on a clean clone of commit f2702a3, which adds only this record, with nothing else
running. The open items of the README stand for the release.
