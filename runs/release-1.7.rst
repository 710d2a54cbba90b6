Release 1.7
===========

Release 1.7 is commit a001870. It holds eight revisions: the base ``hessian_tsa``, the final RTL drop
``hessian_tsa_snr``, its first metal fix ``hessian_tsa_snr_eco1``, the 150 GBd speed grade
``hessian_tsa_snr_150``, the low-power revision ``hessian_tsa_snr_lp``, the 256x256 derivative
``hessian_tsa_snr_w256`` and the compact derivative ``hessian_tsa_snr_compact``, all seven as in release 1.6,
and the peak error power revision ``hessian_tsa_snr_compact_peak``, a functional ECO on the compact derivative's
routed layout that adds the largest error power of one symbol per polarization and the pass symbol where it
first occurred, with no cell of that layout moved or removed (runs/compact-peak.rst).

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit a001870, with the locked limits and
bench beside it and nothing else of the project's running on the machine. It rebuilt every revision from RTL
through GDS (the fix on the drop's rebuilt routed database, the peak revision on the compact derivative's),
wrote the views of all eight, ran the project's own checks, the integration trial and the model check of all
eight, and then ``signoff run --release`` on each configuration, in 232 minutes (00:49 to 04:41 UTC). All
eight ended SIGNOFF PASS, with nothing pending and every recorded figure matched::

    SIGNOFF PASS hessian_tsa: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_150: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_w256: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_compact_peak: 31 passed; not applicable: antenna, levels, faults

Each run's record check passed 18 of 18 items, and each frozen check passed (the base has none): the peak
revision's keeps the compact derivative's ports, pins, pin order, outline and placement, with 1,069 cells added
and none removed, resized or moved, 1,406 nets rerouted, and its M8, M9, V7 and V8 layers unchanged (9 of 9
items). ``signoff lock`` passes on the clone. The seven earlier revisions' record checks matched their recorded
figures, the peak revision's matched its record run (runs/compact-peak-record.txt), and the rebuilt views of all
eight equal the committed ones (sign-off's ``rebuilt``). runs/release-1.7.txt holds every verdict line of the
eight runs and the summary lines of the own scripts: the clock reports, the peak revision's clock comparison with
the compact derivative, the floorplan and scan checks and their broken copies, the scan shift and four-state runs
on the routed netlists, the comparison of each revision's pins and SRAMs, the peak revision's views comparison
and stopped-capture scenarios (846 of 846 match; the broken netlist differs in 15 of 15), the integration trial
of all eight abstracts and the model check of their 48 timing models (1,102 comparisons pass and 2 are the low-
power revision's listed misses). Two lines read FAIL on purpose: the base's clock report run again at a 10 ps
skew limit, and the fix's floorplan check with its taken spare counted as free; each make rule fails unless that
line is there.

The routed DEFs of all eight revisions from this run are byte for byte those of the working build on which the
peak revision's record run was made (runs/compact-peak-record.txt). No input of the seven earlier layouts and no
committed view of theirs changed between release 1.6 (commit 78e350f) and this commit (``git diff`` of rtl/,
the RTL patches, constraints/, the stage scripts, the design descriptions and views/), and sign-off's ``rebuilt``
check found their rebuilt views equal to the committed ones. The release 1.6 build was not kept, so its DEFs
were not compared with these byte for byte.

What the release adds
---------------------

The peak error power revision (Hessian-TSA interface specification, section Peak error power; Hessian-TSA
plan, section Functional ECO: peak error power): eco/peak_rtl.patch on the compact derivative's RTL, its bench
patch eco/peak_bench.patch with the cases of tests/peak/, the scripted ECO stage ``make peak`` (eco/peak_patch.py,
eco/peak_eco.tcl) on the compact derivative's routed database, its sign-off configuration with the compact
derivative's limits, its own checks in ``make signoff``, and its committed views in
views/hessian_tsa_snr_compact_peak/ (LEF, Liberty of func and shift at SS, TT and FF, spare map). The README lists
the changes from release 1.6.

Run by this release and not by its CI: the peak revision's stopped-capture scenarios (``make peak-abort``),
its views comparison and clock comparison, and the model check and integration trial of all eight.
