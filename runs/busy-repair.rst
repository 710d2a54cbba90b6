Start handshake repair
======================

The register file kept ``STATUS.BUSY`` set for about three ``fabric_clk`` cycles after the edge that set
``DONE``, in every revision from the base to the peak revision. The repair clears ``BUSY`` at that edge and holds
a start taken in those cycles until the core's acknowledge has returned (commit 4c837bb). It changes every
revision's netlist, so every revision was laid out again. The figures below come from the record runs on the
working build. ``make signoff SIGNOFF_FLAGS=--record`` with the layouts of commit 44693b5 ran the project's own
checks and the whole sign-off of the base and the drop, and stopped at the fix (see Layouts). After the fix's
electrical ECO (commits 8c8bd64 and a31459a) the sign-off runs of the grade, the low-power revision, both
derivatives, the peak revision and the fix were made one after another with ``--record``, and the model check,
comparisons and integration trial were run again with the fix's new views.

Failing case
------------

The bench's run ``back_to_back`` captures a pattern, waits for ``irq_done`` and writes ``CTRL.ANALYZE`` in the
next cycle, then lets the analysis end and drops ``core_rst_n`` just after ``irq_done`` rises. On the register
file of release 1.7 it fails at the first write::

    [ 87965.414 ns] FAIL CTRL.ANALYZE in the first cycle after the capture's irq_done rose answered ERROR
    BENCH FAIL

``operation_end`` (the request and the synchronized acknowledge both high) set ``DONE``, loaded the results and
dropped the request, but ``busy`` cleared only once the request and the synchronized acknowledge were both low.
That happens after the core has seen the request fall, dropped its acknowledge, and that fall has come back
through the acknowledge synchronizer. Until then ``ctrl_error`` and ``write_error`` refused on ``busy``, STATUS
read 0x3, and ``aborted`` set on ``core_reset_in_fabric && busy``, so a core reset just after ``DONE`` left
STATUS at 0x6 although the results were those of the complete analysis.

Repair
------

``busy`` clears on ``operation_end``. The request rises at the first edge at which a start has been taken, or
``busy`` is set, while the synchronized acknowledge is low, and falls on the acknowledge, so a start taken while
the last acknowledge is returning gets OKAY, sets ``BUSY`` and waits with its request low. The core therefore
still sees the request low between two operations. ``aborted`` keeps its condition, which now covers an operation
that runs or a start that waits for its request. The drop's, the fix's and the peak revision's RTL patches were
refreshed for the new line numbers only. The change was reviewed after the RTL change (H-1 to H-4 in the design
review).

With the repair, ``back_to_back`` passes on the RTL of all seven benches (base, drop, fix, grade, low-power
revision, 256x256 derivative, peak revision). ``make handshake`` (tests/handshake, written from the specification
beside the RTL) sweeps the start over the edges from one before to five after ``DONE`` and each reset, alone and
together, over the window in which the start waits, at four offsets across a core period and from random
power-up states::

    handshake: both: 126 of 126 pass, reset met 108 requested, 18 waiting
    handshake: PASS, 447 of 447 scenarios in 133 s

On the register file of release 1.7 all 447 scenarios fail, and four broken register files were each caught by
18 to 126 of them. The probe that the sweep's author wrote beside it found a fault that the repair does not
touch: a write refused with ERROR whose address phase comes right after ``fabric_rst_n`` falls loses the second
ERROR cycle and completes with OKAY after the reset. The README lists it as open.

Layouts
-------

The seven revisions that are laid out from their netlists were laid out anew by the released stage scripts,
each in its own floorplan database, with no change of setting. The fix used to be a metal change on the drop's
routed layout with eight spare cells, and its connection script names the nets of the release 1.7 drop, which
the resynthesized drop no longer has, so the fix is now synthesized and laid out like the drop on the drop's
floorplan database (``make eco1``). The peak revision's ECO stage ran unchanged on the compact derivative's new
layout: 1,074 cells added and none removed, resized or moved, 1,425 nets rerouted, and M8, M9, V7 and V8
unchanged (sign-off's frozen check, 9 of 9 items). Every route ended with 0 violations, and every revision met setup and hold at the
router's extraction without an ECO.

The fix's first new layout failed sign-off's electrical check, with two drivers over the library's 320 ps slew
limit at SS::

    FAIL  electrical   11 of 13 items passed, 370 s
            fail slew/func/SS: 2 pins over; worst rebuffer1494/Y 0.3412 ns (at most 0.32), rebuffer1213/Y 0.3205 ns (at most 0.32)

Both are BUFx4 cells that the routed stage's setup repair put on long nets near the west edge. The router's own
limit report listed rebuffer1494/Y at 335.7 ps and rebuffer1381/Y at 320.6 ps, and gave rebuffer1213/Y 315.3 ps,
so sign-off's extraction gives such a driver about 5 ps more. A new stage on the routed database,
flow/electrical_eco.tcl, which the fix's route rule runs, holds every cell output to 300 ps, gives each buffer
over it a stronger one of its threshold, legalizes, routes the changed nets again, fails if any output is still
over and fills the rows again. It resized 14 buffers with 303.9 to 335.7 ps (BUFx4 to BUFx6f, BUFx4f to BUFx8),
with setup and hold unchanged at the router's extraction (+43.8 ps at SS, +8.6 ps at FF). The other seven
layouts have no cell output over 320 ps at the router's extraction and passed sign-off's electrical check, so the
stage runs for the fix alone. Its final check (an output still over 300 ps) was not seen failing, since every
resized driver came under it.

Results
-------

Release 1.7's recorded figures (runs/signoff.csv at commit 586ed71) against the record run's. Setup is func
mode at SS, hold at FF, power on the sustained workload at TT.

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Cells at synthesis
     - Wire (mm)
   * - Base
     - +36.7 -> +52.6
     - +5.9 -> +9.2
     - 117.4 -> 117.3
     - 46,404 -> 45,674
     - 442.8 -> 439.4
   * - Drop
     - +21.7 -> +25.9
     - +8.5 -> +8.1
     - 117.0 -> 117.5
     - 49,286 -> 49,423
     - 451.7 -> 459.5
   * - Fix
     - +21.7 -> +48.6
     - +8.5 -> +4.8
     - 117.0 -> 117.8
     - 49,178 -> 49,404
     - 451.9 -> 454.0
   * - 150 GBd grade
     - +27.4 -> +26.0
     - +8.5 -> +6.8
     - 123.7 -> 123.5
     - 52,181 -> 51,068
     - 468.7 -> 465.3
   * - Low-power
     - +24.1 -> +32.1
     - +6.4 -> +8.1
     - 64.4 -> 64.2
     - 49,295 -> 49,443
     - 470.2 -> 457.7
   * - 256x256
     - +30.1 -> +41.7
     - +7.7 -> +7.7
     - 64.2 -> 64.0
     - 51,361 -> 51,627
     - 547.2 -> 529.8
   * - Compact
     - +24.8 -> +34.7
     - +6.3 -> +8.1
     - 64.1 -> 64.6
     - 51,361 -> 51,627
     - 547.0 -> 557.7
   * - Peak
     - +23.0 -> +34.2
     - +6.3 -> +5.8
     - 64.4 -> 64.9
     - 52,269 -> 52,410
     - 560.4 -> 571.9

The verdicts of the eight sign-off runs, each with ``--record``, whose record check writes the figures rather
than comparing them::

    SIGNOFF PASS hessian_tsa: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS hessian_tsa_snr: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hessian_tsa_snr_eco1: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS hessian_tsa_snr_150: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hessian_tsa_snr_lp: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hessian_tsa_snr_w256: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hessian_tsa_snr_compact: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS hessian_tsa_snr_compact_peak: 30 passed; not applicable: antenna, levels, faults, record

The project's own checks in the same ``make signoff`` passed: clock reports of all eight, the floorplan and
scan checks with their broken copies, scan shift and four-state runs on the routed netlists, the comparison of
pins and SRAMs, the peak revision's clock comparison with the compact derivative (+5.39 ps at most on ``core_clk``, +9.24 ps on ``fabric_clk``), its views
comparison (capture and label arcs within 0.01 ps, ``hready``'s setup arc up to 104 ps longer at SS) and its
stopped-capture scenarios (846 of 846 match, and the broken netlist differs in 15 of 15), the integration trial of all eight abstracts, and the model check
of the 48 timing models (1,100 comparisons pass and 4 are listed misses).

The model check found the drop's and the fix's ``lbl_valid`` setup arc at SS 6.73 and 5.18 ps more pessimistic
than flat timing, over its 5 ps limit, and the low-power revision's listed arc within 0.17 ps. In the drop and
the fix the ``lbl_ready`` port net drives the AND2x4 that joins ``lbl_valid`` and ``lbl_ready`` beside its port
buffer, which the low-power revision's new layout no longer does. The listed misses moved with the layouts
(tests/model_check/listed_misses.txt).

The reset shares of the new views (Hessian-TSA integration notes, section Resets) are larger in the compact
derivative and the peak revision, 139.4 ps for ``core_rst_n`` at SS, so the bound for every revision at 140 GBd
is 760 ps.

Intent checks
-------------

``make intent`` ran on the repaired RTL in the working build of commit 41470be, from 16:10 to 18:42 UTC, at a
lower priority beside the release run (runs/release-1.8.rst). Each of its six runs builds a revision's bench with
the intent checks, runs it clean, then runs each surviving mutant and, for the low-power revision, the 256x256
derivative and the peak revision, each SRAM gate edit and a run in test mode. Every one was caught; the summary lines of its
log, in the order base, drop, fix, low-power revision, 256x256 derivative (which covers the compact derivative's
RTL) and peak revision::

    intent: PASS, every one of 9 survivors caught by its check
    intent: PASS, every one of 9 survivors caught by its check
    intent: PASS, every one of 9 survivors caught by its check
    intent: test mode: PASS, every one of 1 edits caught
    intent: PASS, every one of 13 survivors caught by its check
    intent: test mode: PASS, every one of 1 edits caught
    intent: PASS, every one of 13 survivors caught by its check
    intent: test mode: PASS, every one of 1 edits caught
    intent: PASS, every one of 13 survivors caught by its check

The 13 of the last three runs are the nine mutants, three gate edits and the 256x256 derivative's default-draw
survivor (a gate's clock inverted). Its checks do not read the start's new waiting state.

Release
-------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 41470be and ended SIGNOFF PASS for all
eight revisions, with every figure of these record runs matched and every routed DEF byte for byte the working
build's (runs/release-1.8.rst). CI (``bash .ci/run`` with an empty HOME) passed on a clean clone of commit 44693b5
in 21.0 minutes beside the record runs, and on a clean clone of commit 8e7e72d, which records them, in 11.9
minutes alone.
