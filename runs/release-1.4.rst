Release 1.4
===========

Release 1.4 is commit ad801ea. It holds five revisions: the base ``hessian_tsa``, the final RTL drop
``hessian_tsa_snr``, its first metal fix ``hessian_tsa_snr_eco1`` and the 150 GBd speed grade
``hessian_tsa_snr_150``, all four as in release 1.3, and the low-power revision ``hessian_tsa_snr_lp``, the fix's
RTL with a clock gate in front of each SRAM, laid out anew in the drop's floorplan (runs/low-power.rst).
``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit ad801ea, with the locked limits and bench
beside it. It rebuilt the base, the drop, the grade and the low-power revision from RTL through GDS, made the fix
on the drop's rebuilt routed database, wrote the views of all five, ran the project's own checks, the
integration trial and the model check of all five, and then ``signoff run --release`` on each configuration, in
115 minutes. All five ended SIGNOFF PASS, with nothing pending and every recorded figure matched::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  frozen       4 of 4 items passed, 210 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa_snr: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       16 of 16 items passed, 216 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa_snr_eco1: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       4 of 4 items passed, 207 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa_snr_150: 31 passed; not applicable: antenna, levels, faults
    PASS  frozen       4 of 4 items passed, 208 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa_snr_lp: 31 passed; not applicable: antenna, levels, faults

``signoff lock`` passes with the low-power revision's limits file. The low-power revision's frozen check kept
the drop's ports, pins, pin order and outline, and its goals include the specification's power limit: 64.4 mW
against 75 mW. The four earlier revisions' record checks matched release 1.3's figures, and their rebuilt views
equal the committed ones. runs/release-1.4.txt holds every verdict line of the five runs and the summary lines of
the own scripts: the clock reports, the floorplan and scan checks (with the low-power revision's SRAM gate
item), the scan shift and four-state runs on the routed netlists, the comparison of each revision's pins and
SRAMs with the base's, the low-power revision's gate and SRAM path tables, the integration trial of all five
abstracts and the model check of their 30 timing models (688 comparisons pass and 2 are the listed misses of
the low-power revision's ``lbl_valid`` setup at SS).

The routed DEFs of all five revisions from this run are byte for byte those of the working build on which the
low-power revision's record run was made (runs/low-power-record.txt).

What the release contains
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Drop
     - Fix
     - 150 GBd grade
     - Low-power revision
   * - RTL
     - rtl/, frozen at 11ae5bc
     - rtl/ with eco/snr_rtl.patch
     - the drop's with eco/eco1_rtl.patch
     - the fix's
     - the fix's with eco/lp_rtl.patch
   * - Core clock
     - 914.28 ps
     - 914.28 ps
     - 914.28 ps
     - 853.33 ps
     - 914.28 ps
   * - Bench
     - tb/, 12 runs
     - tb/ with eco/snr_bench.patch, 12 runs
     - the drop's with eco/eco1_bench.patch, 12 runs with ``abort_interrupt``
     - the fix's
     - the fix's
   * - Layout
     - the base flow
     - the base's floorplan database, then the base's stages
     - the drop's routed database with eight spares connected and 26 nets rerouted on M2 to M4
     - the drop's floorplan database, then the base's stages at 853.33 ps
     - the drop's floorplan database, then the base's stages with the gate placement step
   * - Committed views
     - views/hessian_tsa/
     - views/hessian_tsa_snr/
     - views/hessian_tsa_snr_eco1/
     - views/hessian_tsa_snr_150/
     - views/hessian_tsa_snr_lp/ (LEF, Liberty of func and shift at SS, TT, FF, spare map)

Changes since release 1.3
-------------------------

- The low-power revision, with its plan and review, specification section, sign-off configuration, own checks,
  views and record (runs/low-power.rst).
- The drop's power breakdown (``make lp-drop-power``), the SRAM gate item of the floorplan check, the gate
  check of the intent run, and the listed misses of the model check.
- ``make test`` runs two steps at a time and includes the low-power revision's bench, early check and placed
  floorplan check.

CI (``bash .ci/run``) passed on a clean clone of commit ad801ea with an empty HOME in 14.2 minutes, while
``make intent`` ran four simulations at a time on the same machine. The open items of the README stand for the
release.
