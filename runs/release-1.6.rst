Release 1.6
===========

Release 1.6 is commit 78e350f. It holds seven revisions: the base ``hessian_tsa``, the final RTL drop
``hessian_tsa_snr``, its first metal fix ``hessian_tsa_snr_eco1``, the 150 GBd speed grade
``hessian_tsa_snr_150``, the low-power revision ``hessian_tsa_snr_lp`` and the 256x256 derivative
``hessian_tsa_snr_w256``, all six as in release 1.5, and the compact derivative ``hessian_tsa_snr_compact``, the
256x256 derivative's netlist laid out anew in an outline 15% smaller with the same pins on the same edges in the
same order (runs/compact.rst). ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 78e350f,
with the locked limits and bench beside it. It rebuilt every revision from RTL through GDS (the fix on the drop's
rebuilt routed database), wrote the views of all seven, ran the project's own checks, the integration trial and
the model check of all seven, and then ``signoff run --release`` on each configuration, in 214 minutes, with
CI and other runs sharing the machine for part of that time. All seven ended SIGNOFF PASS, with nothing pending
and every recorded figure matched::

    SIGNOFF PASS hessian_tsa: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_150: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_lp: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_w256: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS hessian_tsa_snr_compact: 31 passed; not applicable: antenna, levels, faults

Each run's record check passed 18 of 18 items, and each frozen check passed (the compact derivative's keeps the 256x256
derivative's ports and pin order). ``signoff lock`` passes with the compact derivative's limits file. The six
earlier revisions' record checks matched their recorded figures, and the rebuilt views of all seven equal the
committed ones. runs/release-1.6.txt holds every verdict line of the seven runs and the summary lines of the own
scripts: the clock reports, the floorplan and scan checks (with the SRAM gate item of the low-power revision and
both derivatives, and their broken copies), the scan shift and four-state runs on the routed netlists, the
comparison of each revision's pins with the base's and of its SRAMs with the base's or its own floorplan (the
compact derivative's outline, aspect and pin places against its pin plan), the gate and SRAM path tables, the
integration trial of all seven abstracts and the model check of their 42 timing models (964 comparisons pass and 2 are the low-power revision's
listed misses).

The routed DEFs of all seven revisions from this run are byte for byte those of the working build on which the
compact derivative's record run was made (runs/compact-record.txt), and those of the first six are byte for byte
those of the release 1.5 run.

What the release adds
---------------------

The compact derivative: the 256x256 derivative's synthesized netlist (RTL rtl/ with eco/snr_rtl.patch,
eco/eco1_rtl.patch, eco/lp_rtl.patch and eco/w256_rtl.patch; the fix's bench, 12 runs; core clock 914.28 ps);
layout on its own floorplan database (flow/floorplan_compact.json, with a soft blockage in the band), then the
256x256 derivative's stages with routability-driven placement (flow/compact_steps.tcl) and spare clusters
allowed 4.5 um from a macro; committed views in views/hessian_tsa_snr_compact/ (LEF, Liberty of func and shift at
SS, TT and FF, spare map). The README lists the changes since release 1.5.

Later commits change only tests and documents: the run records of the compact derivative, the stopped-capture
scenarios on its routed netlist (``make compact-abort``) and in CI at one lane count and seed, and the records of
this release.
