ERROR response under a fabric reset
===================================

The register file could cut its own two-cycle ERROR response when the fabric domain entered reset, in every
revision from the base to the peak revision. A refused access whose first ERROR cycle had been given lost its
second cycle when the logic saw the reset at the next edge, and after the reset the held transfer was answered as
a new one. The mend (commit 623e759) ends every ERROR response that has begun with its second cycle. It changes
every revision's netlist, so every revision was laid out again.

Failing cases
-------------

A is the ``fabric_clk`` edge that takes the transfer's address phase, and the bus keeps running while
``fabric_rst_n`` is low. After ``CTRL.ANALYZE`` has set ``BUSY``, a word write of 9 to ``STEP_SHIFT`` whose
address phase comes 1 ns after the pin falls got its wait state and its first ERROR cycle, and then
``hreadyout`` and ``hresp`` both low instead of the second cycle. After the reset the write completed with OKAY,
and ``STEP_SHIFT`` read 9 instead of its reset value 12. A write of 0 to ``PASS_COUNT`` at the same place got a
second whole ERROR response for the same transfer, and so did a byte write or byte read whose address phase came
one to two fabric cycles after the pin fell.

``make bus-reset`` (tests/bus_reset, written from the interface beside the mend) shows it. On the register file
of release 1.8 it fails 32 of its 192 scenarios, the word writes with the pin falling in the cycle before A and
the byte accesses with the pin falling two cycles before A, at each of eight offsets::

    bus-reset: step_shift (word write of 9 to STEP_SHIFT, refused for BUSY after its wait state): 40 of 48 pass
    bus-reset:     reset falls after A-1: 8 x held then OKAY (failed)
    bus-reset: FAIL, 32 of 192 scenarios failed in 7 s

Cause and mend
--------------

In tsa_regs, ``held_transfer`` included ``BUS_ERROR_FIRST``, and while ``fabric_reset`` was high the next bus
state of a held transfer was ``BUS_STALL``, which drives ``hreadyout`` and ``hresp`` low. The stall was then
answered by ``respond`` as a new transfer and judged against the reset values. Now ``BUS_ERROR_FIRST`` with
``hready`` low always goes to ``BUS_ERROR_SECOND``, in reset too, and ``held_transfer`` leaves
``BUS_ERROR_FIRST`` out, so a transfer taken at the end of the second cycle is held as usual. The drop's, fix's,
low-power, 256x256 and peak patches apply unchanged. The interface's Resets section states both rules, and that
a write whose wait state would end at the edge at which the registers reset is held and judged against the reset
values, which the RTL did before and the test allows.

With the mend ``make bus-reset`` passes 192 of 192 scenarios on the base's RTL and on the drop's, the fix's and
the peak revision's, in about 9 s each. It runs in CI and in ``make signoff``. ``make handshake`` passes 447 of
447 on the base's and the fix's RTL.

Layouts
-------

The seven revisions laid out from their netlists were laid out anew by the released stage scripts, with no
change of setting. Three stages had to change.

- The drop's routed layout left ``rebuffer1307`` (BUFx2 on four SRAM write data inputs) at 365.4 ps of slew
  at SS at the router's extraction. The router's limit report listed it, but the finish stage does not stop on
  it, and it was first seen when release 1.9's run failed sign-off's electrical check on the drop::

      FAIL  electrical   11 of 13 items passed, 168 s
              fail slew/func/SS: 1 pins over; worst rebuffer1307/Y 0.3624 ns (at most 0.32)

  The drop's route rule now runs the electrical ECO stage (flow/electrical_eco.tcl), which resized it to
  BUFx4. Setup and hold at the router's extraction did not move (+29.6 ps and +7.8 ps), nor did the drop's
  recorded figures apart from 0.03 um2 of cell area.
- The fix's routed layout no longer has a driver over 300 ps of slew at the router's extraction, so the
  electrical ECO stage stopped with "the routed design has no violation to repair". The fix's route rule now
  ends at the router.
- The peak revision's ECO stage on the compact derivative's new layout left func setup at -18.1 ps at SS
  (router's extraction). The patch's taps took ``u_power.imag_square[8]/QN`` from 4 loads and 5.5 fF to 7 loads
  and 9.1 fF, and its launch clock came 5.9 ps later, so the path to ``u_power.term[32]`` lost 36 ps. The
  clock branch behind the result clock gate, a BUFx12f with the same input as the gate's root buffer, doubled
  the gate's load, and the result registers' ``fabric_clk`` moved by +16.07 ps, over the comparison's 10 ps
  limit. That comparison was piped through ``tee``, so its failure did not stop make; the rule now stops.
  eco/peak_eco.tcl now buffers each tapped start net beside its driver, leaves the tapped nets out of
  ``dont_touch`` during repair, which works to a 15 ps setup margin, and makes a branch of strength 12 a BUFx12,
  whose input is half of BUFx12f's. Repair kept 36 of the 92 tap buffers. At the router's extraction func
  setup is +3.8 ps at SS and the start clock pins moved by at most +5.97 ps on ``core_clk`` and +9.89 ps on
  ``fabric_clk``.

The model check's listed misses moved with the layouts: the drop's, the grade's and the low-power revision's
``lbl_valid`` setup arc at SS is 8.53, 6.18 and 7.67 ps more pessimistic than flat timing, with the lbl_ready
port net driving the AND2x4 of ``lbl_valid`` and ``lbl_ready`` beside its port buffer in each, and the fix's is
within 3.53 ps (tests/model_check/listed_misses.txt). ``make model-check``: 1,098 comparisons pass and 6 are
listed misses.

Results
-------

Release 1.8's recorded figures (runs/signoff.csv at commit 292c23e) against the record runs on the working build
(``signoff run --record --only size,placement,routing,slack`` for each revision, which renews those checks'
figures in runs/signoff.csv). Setup is func mode at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup (ps)
     - Hold (ps)
     - Cells at synthesis
     - Cell area (um2)
     - Wire (mm)
   * - Base
     - +52.6 -> +23.5
     - +9.2 -> +8.3
     - 45,674 -> 45,669
     - 8,420 -> 8,377
     - 439.4 -> 442.3
   * - Drop
     - +25.9 -> +33.4
     - +8.1 -> +7.6
     - 49,423 -> 49,209
     - 9,073 -> 9,046
     - 459.5 -> 462.4
   * - Fix
     - +48.6 -> +26.0
     - +4.8 -> +8.0
     - 49,404 -> 49,255
     - 9,061 -> 9,029
     - 454.0 -> 459.0
   * - 150 GBd grade
     - +26.0 -> +16.8
     - +6.8 -> +8.6
     - 51,068 -> 50,719
     - 9,195 -> 9,165
     - 465.3 -> 459.5
   * - Low-power
     - +32.1 -> +76.3
     - +8.1 -> +8.1
     - 49,443 -> 49,284
     - 9,096 -> 9,058
     - 457.7 -> 460.0
   * - 256x256
     - +41.7 -> +45.5
     - +7.7 -> +8.5
     - 51,627 -> 51,428
     - 9,479 -> 9,472
     - 529.8 -> 526.9
   * - Compact
     - +34.7 -> +9.8
     - +8.1 -> +5.0
     - 51,627 -> 51,428
     - 9,560 -> 9,483
     - 557.7 -> 555.4
   * - Peak
     - +34.2 -> +8.4
     - +5.8 -> +4.0
     - 52,410 -> 52,416
     - 9,726 -> 9,652
     - 571.9 -> 570.6

The record runs renewed only the figures of those four checks. The power, endpoint and exception figures of
runs/signoff.csv stay those of release 1.8's record runs, and the release run compares them within 2%. No whole
sign-off run was made on the working build: the release run is the first whole run of the new layouts.

The compact derivative lost 24.9 ps of setup in its new layout (+9.8 ps, ``u_power.tributary_term`` to a
tributary sum and a lane product), and the peak revision, made on it, ends at +8.4 ps and hold +4.0 ps.
