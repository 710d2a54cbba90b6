Release 1.0
===========

Release 1.0 is commit f2481f7. It holds both revisions, the base ``hessian_tsa`` and the final RTL drop
``hessian_tsa_snr``, with their hand-off views. ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone
of that commit, with the locked limits beside it. It rebuilt both revisions from RTL through GDS and their
views, ran the project's own checks and then ``signoff run --release`` on each configuration, in 38 minutes.
Both ended SIGNOFF PASS, with nothing pending and every figure within 2% of runs/signoff.csv::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        16 of 16 items passed, 124 s
    PASS  gatesim      24 of 24 items passed, 788 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 154 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hessian_tsa_snr: 31 passed; not applicable: antenna, levels, faults

runs/release-1.0.txt holds every verdict line of both runs and the summary lines of the own scripts: the clock
reports, the floorplan and scan checks, the scan shift and four-state runs on the routed netlists, and the
comparison of the drop's pins and SRAMs with the base's (259 pins and 18 SRAMs equal).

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
   * - Committed views
     - views/hessian_tsa/ (LEF, Liberty at SS, TT, FF)
     - views/hessian_tsa_snr/ (the same)
   * - Built views (``make views``)
     - build/views/hessian_tsa/
     - build/views/hessian_tsa_snr/

Since the record run on 48bf383 (runs/signoff-record.txt), the release adds the ``sweep`` and ``large`` cases
and the test-mode reset check (runs/mutants.rst). They raised branch coverage from 97.8% to 98.3% and did not
move any recorded figure. The bench's runs took 34.8 s (base) and 29.1 s (drop) of simulation in the release
run. In the CI run of the same commit the drop's took 59 s, and sign-off noted that runs over 40 s make its gate
and mutant simulations slow; both finished well within their time.

The open items of the README stand for the release: the DRC deck samples windows, the kit has no antenna rules,
the SRAM figures rest on a typical-only view, and the timing models cover the functional mode only.
