Release 1.5
===========

Release 1.5 is commit ee05acf. It holds six revisions: the base ``hessian_tsa``, the final RTL drop
``hessian_tsa_snr``, its first metal fix ``hessian_tsa_snr_eco1``, the 150 GBd speed grade
``hessian_tsa_snr_150`` and the low-power revision ``hessian_tsa_snr_lp``, all five as in release 1.4, and the
derivative ``hessian_tsa_snr_w256``, the low-power revision's function on nine ``fakeram7_256x256`` macros,
laid out anew on a floorplan database of its own in the drop's outline and pins (runs/w256.rst).
``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit ee05acf, with the locked limits and bench
beside it. It rebuilt every revision from RTL through GDS (the fix on the drop's rebuilt routed database), wrote
the views of all six, ran the project's own checks, the integration trial and the model check of all six, and
then ``signoff run --release`` on each configuration, in 142 minutes. All six ended SIGNOFF PASS, with nothing
pending and every recorded figure matched::

    SIGNOFF PASS hessian_tsa: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_150: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_w256: 31 passed; not applicable: antenna, levels, faults

Each run's record check passed 18 of 18 items, and each frozen check passed (the derivative's keeps the drop's
ports, pins, pin order and outline). ``signoff lock`` passes with the derivative's limits file. The five earlier
revisions' record checks matched their recorded figures, and the rebuilt views of all six equal the committed
ones. runs/release-1.5.txt holds every verdict line of the six runs and the summary lines of the own scripts:
the clock reports, the floorplan and scan checks (with the SRAM gate item of the low-power revision and the
derivative, and the derivative's broken copies), the scan shift and four-state runs on the routed netlists, the
comparison of each revision's pins with the base's and of its SRAMs with the base's or, for the derivative,
with flow/floorplan_w256.json, the gate and SRAM path tables, the integration trial of all six abstracts and
the model check of their 36 timing models (826 comparisons pass and 2 are the low-power revision's listed
misses).

The routed DEFs of all six revisions from this run are byte for byte those of the working build on which the
derivative's record run was made (runs/w256-record.txt).

What the release adds
---------------------

The derivative: RTL rtl/ with eco/snr_rtl.patch, eco/eco1_rtl.patch, eco/lp_rtl.patch and eco/w256_rtl.patch;
the fix's bench, 12 runs; core clock 914.28 ps; layout on its own floorplan database (flow/floorplan_w256.json),
then the base's stages with the low-power revision's gate placement step; committed views in
views/hessian_tsa_snr_w256/ (LEF, Liberty of func and shift at SS, TT and FF, spare map). The README lists the
changes since release 1.4.

Later commits change only tests, checks and documents: the floorplan check's broken copies of the derivative
(commit da91b48) and the records of this release.
