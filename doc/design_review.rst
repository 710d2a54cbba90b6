Hessian-TSA design review
=========================

The plan was reviewed twice before the RTL was written, each time by reading the requirements and the plan
and working concrete cases through it. Every finding below was shown with a failing case, and the plan or
the specification was changed. No requirement was eased. The last column names the bench run or layout run
that shows the case. Bench runs are ``+test=NAME`` of tb/hessian_tsa_tb.sv.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - High
     - At 3 lanes a lane owns coefficients 20 to 39, ten of output X and ten of output Y. With one accumulator
       per lane both outputs, both errors and the power figures are wrong. At 5 lanes coefficients 24 to 35 do
       the same.
     - Each lane keeps one accumulator per output polarization, and each coefficient is updated with the error
       of its own output.
     - tests/run_lanes.sh, the RTL at 3 and 5 lanes against the model
   * - DR-2
     - High
     - With toggle crossings and a one-sided reset, a core reset during a run takes the old toggle as a new
       start, a fabric reset flips the toggle and starts a run on defaults, and a start written during a core
       reset is lost while the fabric stays busy.
     - Level request and acknowledge. Each reset is synchronized into the other domain and clears both ends of
       the handshake. Minimum reset length of 20 ns.
     - ``core_reset``, ``fabric_reset``, ``both_resets``
   * - DR-3
     - High
     - The fabric reset releases just after an edge, the slave's synchronizer two edges later, and a write
       taken in between completes with OKAY and is dropped.
     - A transfer that arrives while the slave's logic is in reset is held with ``hreadyout`` low and
       completed afterwards. Extended by DR-12.
     - ``fabric_reset``, ``core_reset``
   * - DR-4
     - Medium
     - The core reset asserts just after an edge, and the registered ready stays high until the next edge,
       where the sender counts a beat that the reset capture logic drops.
     - The plan gated the ready outputs with the asynchronous reset. DR-13 showed that this lets an
       asynchronous edge reach the outputs, so the fix is now that of DR-13, which also covers this case.
     - ``ready_reset``
   * - DR-5
     - Medium
     - A start followed at once by a configuration write lets the core copy a mix of old and new values,
       because the fabric sees busy only after the round trip.
     - The register file sets busy with the start request and answers configuration writes with ERROR while
       busy.
     - ``back_to_back``
   * - DR-6
     - Medium
     - A three-stage 18:1 read mux would make a label read six cycles, over the limit of five.
     - The sample mux is 16:1 in two registered stages, and the label banks have their own 2:1 path in the
       east region.
     - Assertion on the read latency in ``tsa_window``, and the placed timing of each read stage
   * - DR-7
     - Medium
     - Hold at macro inputs needs about 63 ps at FF. With the delay cells barred, repair takes 3 to 7 BUFx2
       per input, 7,500 to 17,000 cells.
     - The flow frees HB2xp67 to HB4xp67 for hold repair, one or two per input, placed in the channels.
     - The routed base layout: 670 delay cells and 1,132 BUFx2 for hold, FF hold slack +6.7 ps
       (runs/signoff-base.rst)
   * - DR-8
     - Medium
     - The plan expected the routed drop near 55% by its count of cells and macros over the core. Base 51%
       plus 8% of the logic and layout growth gives 52 to 54%. Counting standard cells alone would reach 55%
       but gives a core too short for two macro rows.
     - The plan keeps the count of cells and macros, expects 52 to 54% for the drop, and the floorplan check
       reports both counts.
     - flow/check_floorplan.py on the placed base layout (51.82% placed, 52.36% routed)
   * - DR-9
     - High
     - Capture beats are 128 symbols apart, because the core clock is 1/128 of the symbol rate. For ``N`` =
       8,192, beat 0 carries symbols 0 and 1 and beat 1 carries symbols 128 and 129. The plan stored and
       filtered beats as consecutive symbols, so the window mixed samples 128 symbols apart.
     - The specification defines the stepped beat order ``P(k)`` for both streams. Writes stay in arrival
       order, and the read addresses of samples and labels map each pattern position to its beat. ``N`` is a
       multiple of 128.
     - ``workload`` and ``short``, bit-exact with stimulus in the stepped order; the model's mapping test
   * - DR-10
     - High
     - Carrier phase is not cyclic over the store. A pass that starts, or a store that wraps, with the phase
       estimate from the other end rotates the symbols before the first pilot wrongly. 63 symbols at 90 degrees
       limit the reported SNR over 1,024 symbols to about 9 dB, and they disturb the taps.
     - Each pass start and each wrap begins a segment that counts no symbol and updates no tap until a pilot
       clear of the seam has given an estimate. ``SYMBOLS_COUNTED`` gives the number of symbols in the sums.
     - ``seam``
   * - DR-11
     - High
     - A start written while the core is in reset sets busy, but the request is held clear, so no done or
       abort ever comes and busy stays set until a fabric reset.
     - The core reset seen in the fabric domain clears busy, clears the request and sets ``ABORTED``. A start
       is refused with ERROR while that reset is active.
     - ``core_reset``, starts in every cycle around the release
   * - DR-12
     - Medium
     - In the first cycle after the fabric reset, another slave drives ``hready`` high, so the address phase
       ends at the next edge whatever this slave's ``hreadyout`` shows. Address registers still in reset miss
       it, and the access is lost or goes to the wrong address.
     - The address phase is captured in registers without reset whenever ``hready`` is high, and the data
       phase is stalled until the logic has left reset.
     - ``fabric_reset`` with a separate default slave driving ``hready``
   * - DR-13
     - Medium
     - With the ready outputs gated by the asynchronous reset, a reset edge can reach ``cap_ready`` inside the
       neighbour's setup window, where its control flops may disagree on whether a beat was sent.
     - Reset assertion is synchronized too. The ready registers fall first, and the logic behind them resets
       one cycle later, within the minimum reset length.
     - ``ready_reset``

Metal fix 1
-----------

The hazards of the abort interrupt and of making it in metal were worked through against the specification and
the patch plan (Hessian-TSA plan, section Metal fix 1). ``abort_interrupt`` is a bench run of the fix, and the
other names are make targets or sign-off checks of its layout. The fix is now laid out anew on the drop's
floorplan, so the rows on the metal change hold for its scripts at commit a001870, which are outside the build.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EC-1
     - High
     - An interrupt built from the registered ``ABORTED`` and enable rises one edge after the flag, and a clear
       and a disable drop it one edge late.
     - ``irq_done`` takes the next states of both flags and both enables, so it changes at the same edge.
     - ``abort_interrupt``, the model replayed at every edge
   * - EC-2
     - Medium
     - A write to ``IRQ_ENABLE`` or a clear of ``ABORTED`` that takes effect at the abort's edge can lose the
       abort or the written enable.
     - The set of ``ABORTED`` wins over the clear, as for ``DONE``, and the enable and the flag both take
       effect at that edge.
     - ``abort_interrupt``, writes swept over two edges either side of the abort
   * - EC-3
     - Medium
     - An abort while ``DONE`` of an earlier operation is still set. Clearing one flag must not drop an
       interrupt that the other still asks for.
     - Each term is kept apart in the OR, and an abort leaves ``DONE`` as it is.
     - ``abort_interrupt``
   * - EC-4
     - High
     - The spare flop has no reset, so the new enable could come up at 1 after a fabric reset and raise an
       interrupt that no firmware enabled.
     - Its next state is ANDed with the synchronized fabric reset in a spare NOR2, as the RTL's synchronous
       reset.
     - ``abort_interrupt`` (fabric reset case), eco1-xcheck, sign-off's equiv
   * - EC-5
     - High
     - The read address is decoded bit by bit in the read multiplexer. A first patch took ``addr[2] | addr[3]``
       for the word select, which also holds for words 0, 8 and 12, and equivalence failed on ``hrdata[1]``.
     - Word 4 is selected from ``!addr[4]``, ``addr[2] | addr[3]`` and ``addr[5] | addr[6]`` in two NOR2
       gates.
     - sign-off's equiv, ``abort_interrupt`` and ``registers`` read-backs
   * - EC-6
     - Medium
     - A taken spare flop off the chains leaves the new register untested by scan, and one put on a chain
       changes the chain's length and inversion, which the scan shift reads from the description.
     - The flop is put between ``irq_enable`` and ``busy``, and the fix's chain description counts 757
       flops, inverted.
     - eco1-scan-shift, eco1-check-floorplan
   * - EC-7
     - High
     - Rerouting a tapped net that reaches M5 or above changes the upper masks, and a router run on the whole
       design moves neighbouring wires.
     - Only nets routed on M1 to M4 are tapped, and every other net is held as special wiring while the changed
       nets are routed on M2 to M4.
     - sign-off's frozen check on M5 to M9 and V4 to V8, eco/wiring_table.py
   * - EC-8
     - Medium
     - A tap ahead of a hold buffer brings a short path into ``irq_done`` that misses hold at FF.
     - ``aborted``'s next state is tapped after its hold buffer.
     - eco1-paths (39.3 ps at FF), sign-off's slack at FF
   * - EC-9
     - Low
     - Firmware finds the fix by reading bit 1 back, so the base and the drop must read it as 0 after a write
       of 1.
     - Both revisions' ``registers`` run writes all ones to ``IRQ_ENABLE`` and reads 0x1.
     - ``registers`` of the base and the drop

150 GBd speed grade
-------------------

The plan of the speed grade (Hessian-TSA plan, section 150 GBd speed grade) was reviewed against the
specification and that section alone. Each row gives the case in which the plan as first written would go
wrong or leave a target unchecked, what the plan or the layout does about it, and the run that shows the
result. The runs are those of runs/grade-150.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Answer
     - Test or run
   * - GR-1
     - High
     - The division loops (``remainder_x``, ``remainder_y``, pilot averages) start at -27.2 ps, and SLVT
       repair alone gives 20 ps at best, so the loops could stay short with no further step planned.
     - Synthesis maps the loops' logic again at the new target, and the plan names the next steps: repair
       passes and a margin in the grade's steps file, then an RTL change in tsa_phase held to the latencies.
       The first run left no class short.
     - sign-off's slack at SS; make g150-paths (classes within 30 ps)
   * - GR-2
     - High
     - The starting point comes from the drop's layout, so a new scan stitch or netlist could break a port,
       scan or hold path that the drop met, and no sign-off of the grade was named.
     - signoff/hessian_tsa_snr_150.toml judges every check on the grade's own layout, its netlist and bench,
       and the own scripts run on the grade as on the drop.
     - sign-off of hessian_tsa_snr_150; g150-scan-shift, g150-xcheck, g150-check-floorplan
   * - GR-3
     - Medium
     - If the flow synthesized the drop's RTL, the grade would lack ``IRQ_ENABLE.ABORT``.
     - Synthesis reads the fix's RTL, which make patches from the drop's (eco/hessian_tsa_snr_150.json).
     - sign-off's equiv and bench on the grade (``abort_interrupt`` run)
   * - GR-4
     - Medium
     - The plan claimed more than 250 ps of margin on every stream port, but ``lbl_ready`` leaves its register
       through a port buffer within 368.3 ps, and if insertion counted, it would miss.
     - Port budgets count from the mean clock arrival, so insertion cancels. The plan now gives the
       ``lbl_ready`` arithmetic.
     - make g150-paths (ready outputs and stream inputs at SS); sign-off's clocks (port-register skew)
   * - GR-5
     - Medium
     - 5% more cells at the drop's 53.4% could pass 56% before hold buffers, at an unchanged placement density,
       and congestion near the lanes was not planned.
     - Synthesis adds cells but little area (1.2% at synthesis). Routed utilization, global-route overflow and
       the router's check are read from the grade's run.
     - sign-off's placement and goals (utilization); route log overflow; sign-off's drc
   * - GR-6
     - Medium
     - A new tree could exceed 350 ps of insertion or 80 ps of skew, which the grade's limits file does not
       hold.
     - The project's clock report holds both at SS on the routed grade.
     - make g150-clock-report
   * - GR-7
     - Medium
     - The SLVT gain was quoted against RVT, and synthesis at the tighter target could raise the share unseen.
     - The plan now gives 5 to 20 ps a path. The share is measured on the routed grade.
     - make g150-clock-report (SLVT share)
   * - GR-8
     - Medium
     - The core's synchronizers lose 61 ps of resolution time, and the new placement could pull their stages
       apart. Which constraint bounds the reset pins was not said.
     - The time left between each synchronizer's stages at SS is read from the grade. The SDC bounds the reset
       inputs with the 850 ps crossing bound. No MTBF is computed, since the kit gives no metastability data.
     - make g150-paths (synchronizers); sign-off's sdc (longest ``set_max_delay``) and crossings
   * - GR-9
     - Medium
     - A delay cell from hold repair on an SRAM input or port register path could take the smaller setup margin
       at SS, and the plan gave the wrong reason for hold risk.
     - The plan now states the risk. Sign-off reads setup at SS and hold at FF on the final layout, after the
       last repair. SRAM paths are estimates from a typical-only view, derated 10%.
     - sign-off's slack (setup at SS, hold at FF, both modes)
   * - GR-10
     - Medium
     - If the flow placed pins or SRAMs of its own, the grade would no longer fit the drop's slot.
     - The grade's floorplan stage reads the drop's floorplan database and places no pin or SRAM.
     - sign-off's frozen (ports, pins, pin order, outline) and goals (die area); make compare-layouts
   * - GR-11
     - Low
     - The logic budget counted the derate twice (640 ps for about 685 ps). The scan budget is 256.0 ps at 30%,
       where the SDC gives 255 ps. The power estimate left out the cell growth.
     - The plan's figures were corrected. The SDC keeps its rounding down, which the released revisions share
       and sign-off's sdc check accepted at both periods.
     - sign-off's sdc; sign-off's power and ir
   * - GR-12
     - Low
     - The specification gave only 1.09375 GHz for ``core_clk`` and did not name the grade's logic, and the
       retiming rules left out the phase index and pass overhead.
     - The interface gained section 150 GBd speed grade and the clock row both rates. The plan's retiming row
       names every latency rule.
     - sign-off's bench (``workload``: cycles per symbol, MAC slots) on the grade

Low-power revision
------------------

The plan of the low-power revision (Hessian-TSA plan, section Low-power revision) was reviewed against the
specification, the interface and that section alone, before any layout run of the revision. Each row gives the
case in which the plan as first written would go wrong or leave a target unchecked, what the plan or the design
does about it, and the run that shows the result. The runs are those of runs/low-power.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Answer
     - Test or run
   * - LP-1
     - High
     - An ICGx2, the existing gates' cell, alone on a 25 fF macro clock pin takes 115 ps at SS and gives a
       125 ps edge at TT, over sign-off's 60 ps clock slew limit at all 18 pins. Synthesis and the flow bar ICG
       cells from sizing, so nothing would mend it. The plan's gate delays were those of an ICGx2 into 8 to 11 fF.
     - The SRAM gates have their own wrapper, tsa_sram_clock_gate, with the ICGx8DC: 47.9 ps at SS, a 34.2 ps
       edge at TT and 24.0 ps at FF into 28 fF. The plan takes its figures from that cell's tables.
     - sign-off's clocks (slew) and slack; make lp-clock-report
   * - LP-2
     - High
     - If the tree balances the gate's input with the registers, each macro pin arrives one gate delay late, and
       that delay counts against the 80 ps skew and the 350 ps insertion. The plan gave neither the drop's
       insertion nor its skew.
     - The plan gives the drop's 290.4 ps and 39.6 ps, and the target of each macro pin within the registers'
       spread. The first run's tree is read for the macro pins against the register mean before routing, and
       a later run would hang the gates on earlier tree buffers.
     - make lp-clock-report after the tree and after routing; sign-off's clocks
   * - LP-3
     - Medium
     - With the gate's delay on the macro pins, every one of the 2,484 SRAM inputs loses that much hold from a
       worst of +15.2 ps at FF, and repair could take 180 to 730 um2 of delay cells, near the 56% limit.
     - Balancing the macro pins (LP-2) leaves SRAM hold as in the drop. The hold repair's cell count and the
       routed utilization are recorded against the drop's.
     - the tree stage's hold repair count; sign-off's goals (utilization) and slack
   * - LP-4
     - Medium
     - The plan did not say how the released clock step treats the new gates. A step that hung the macro pins
       back on the tree would bypass every gate, and all would pass but power.
     - The clock step disconnects no SRAM pin (the plan, section The clock). The floorplan check's ``sram
       gates`` item holds each macro clock pin to its own gate, with CLK from ``core_clk``, SE from
       ``test_mode`` and ENA from the register that drives ``ce_in``, on the placed and the routed layout, and
       fails on broken copies.
     - make lp-check-floorplan-placed and lp-check-floorplan; sign-off's power
   * - LP-5
     - Medium
     - The workload uses only 5 of the 18 banks, and the intent check caught only a gate that opens too often.
       A gate that drops an enabled edge can hide behind a repeated read word, now that read data holds.
     - The intent check compares each macro's clock edge with its sampled enable both ways in every run. The
       locked bench's ``full`` case (N = 8,192) writes and reads all 18 banks. An edit that shuts the gate on
       writes shows the check failing the other way.
     - make intent (low-power revision, gate survivors and probe)
   * - LP-6
     - Low
     - No run checked that the new gates' test enable is ``test_mode``: no macro is on a scan chain, so the scan
       shift passes either way.
     - The floorplan check's ``sram gates`` item traces each gate's SE to ``test_mode``, and the intent check
       asks for a macro edge in every cycle of test mode. The locked bench does not run test mode with the
       macros, so the intent check has a run of its own (tests/intent/tsa_test_mode_tb.sv) that holds test mode
       high while a capture of N = 8,192 writes every bank and an analysis reads every bank. The test-mode part
       fired 447,408 times over the 18 banks and passed, and it fails on the edit that ties the gate's test
       enable low
     - make lp-check-floorplan; make intent (``--test-mode``)


Derivative on the 256x256 SRAM
------------------------------

The plan of the derivative (Hessian-TSA plan, section Derivative on the 256x256 SRAM) was reviewed against the
specification, the interface and that section alone, before any layout run of the derivative counted as an
attempt. The floorplan and grid stages had run once before the review to check the floorplan generator, and
runs/w256.rst records that run as such. Each row gives the failing case, the answer and the test or run that
shows it. The runs are those of runs/w256.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Answer
     - Test or run
   * - W-1
     - High
     - A capture of pattern B stopped by a core or fabric reset after an even number of sample beats plus one,
       or after 8 to 15 beats of a 16-beat label group, followed by ANALYZE with no new capture. The low-power
       revision has stored every sample beat taken and every complete group of eight label beats. The plan's
       derivative dropped the held even beat and wrote labels only per 16 beats, so the analysis read pattern
       A's beats there and the results differed. The port test of this case failed on 207 of 339 scenarios
       with the plan's RTL
     - Each stored beat is stored as in the low-power revision. A sample word is read at its even beat, so the
       bank's read data holds the old odd half, and a capture that stops with an even beat held flushes it in a
       write that merges the old odd half at the macro's pins (tsa_sram's ``merge``, 128 two-input selects a
       bank). The label word is read at its eighth beat and written there with its old upper eight slots
       merged in, and again at its sixteenth beat. The flush goes out as ``cap_ready`` falls, a cycle ahead of
       the core reset, through the write path, which takes no reset
     - make w256-abort (tests/w256_abort: 339 scenarios of core, fabric and both resets at every sample-beat
       parity and label slot, with stalls, each followed by ANALYZE, every output compared with the low-power
       revision's at every edge); it also runs the mutant that sign-off's control draw left alive in the flush.
       Since release 1.6 it runs them at 6 and 4 lanes with two seeds, and adds 84 scenarios a pass where a
       new capture starts right after the reset: 1,692 in all
   * - W-2
     - Medium
     - The band's wire count did not add up (650 plus 128 is not 900), and the plan set no pass mark for it
     - The plan lists the wires that cross the band's east end and sets the pass mark at global route: no
       overflow, and the band's use read from the congestion report and the layout picture
     - runs/w256.rst (global route of each run)
   * - W-3
     - Medium
     - The label bank takes about 3,000 um2 from the north half of the east region, where the lanes sit, while
       the gain lies in the west strips; the global utilization hides the local rise
     - The plan states the loss and gives a fallback (the north row 14 um further west). Run w256-2 placed the
       lanes into the band's east half and met timing at global route, so the fallback was not needed
     - runs/w256.rst (placement picture, setup at global route)
   * - W-4
     - Medium
     - The section named no run for the 75 mW target
     - Sign-off's power check measures the workload at TT against the limits' goal, and flow/power_breakdown.py
       splits it by group as for the low-power revision
     - sign-off's power and goals; runs/w256.rst
   * - W-5
     - Medium
     - With contiguous quarters each 4:1 read select takes pins 9.2 um apart, and each 16:1 label select pins
       spanning 34.6 um, which draws extra wires across each channel
     - Quarter ``q`` of bit ``i`` is stored at bit 4i + q and label slot ``s`` of bit ``b`` at bit 16b + s, so
       each select takes neighbouring pins. Nothing at the ports changes
     - the locked bench; tests/w256_abort; runs/w256.rst (congestion)
   * - W-6
     - Low
     - The section called the workload 2,048 beats. It holds N = 2,048 symbols, 1,024 beats
     - Corrected. The workload uses sample banks 0 to 3 of the low-power revision and 0 to 1 of the derivative
     - none needed
   * - W-7
     - Low
     - The label bank does not stand under the label pins, which lie 20 to 30 um further east
     - Corrected
     - none needed
   * - W-8
     - Low
     - The label packer drives 256 write data pins over a short bus, with the macro clock behind its gate, so
       hold repair may add cells there that the estimate left out
     - Counted in the run record (hold cells and the SRAM input hold at FF)
     - make w256-paths; runs/w256.rst
   * - W-9
     - Low
     - The macro's Liberty is a typical view only, so SRAM paths at SS and FF are estimates
     - The SDC derates the SRAM cells by 10% both ways, as for every revision, and the record says that SRAM
       paths are estimates, as sign-off's slack check notes
     - sign-off's slack; runs/w256.rst
   * - W-10
     - Low
     - The section did not say which macro power counts for IR
     - The specification's limits for the derivative count each 256x256 macro at 4.0 mW, the 2.0 mW of a
       256x128 taken per 32 Kbit, so the nine count 36 mW as the eighteen did. The plan says so
     - sign-off's ir
   * - W-11
     - Low
     - The label offsets of the cases do not decide which label slot is read, so they do not show that every
       slot and half is used
     - A select-coverage run counts every label slot and half (32 values) and every sample quarter of every
       bank (32 values) on valid reads over the ``workload``, ``seam`` and ``full`` cases, and fails on any value
       never hit. All 64 are hit; ``seam`` alone misses 28 and fails
     - make w256-abort (select coverage)
   * - W-12
     - Low
     - The kit ships an empty blackbox model of fakeram7_256x256 under the same module name as the project's model
     - Every simulation names tb/models/fakeram7_256x256.sv: sign-off's ``[[macro]]`` model, the scan shift, the
       four-state run, the intent runs and tests/w256_abort
     - sign-off's bench and gatesim; make w256-scan-shift, w256-xcheck



Compact derivative
------------------

The plan of the compact derivative (Hessian-TSA plan, section Compact derivative) was reviewed against the
specification, the compact derivative's limits and that section alone, before any layout run of it counted as
an attempt. Runs compact-0 and compact-0b came before the review and are recorded as such in runs/compact.rst.
Each row gives the failing case, the answer and the run or check that shows it. The runs are those of
runs/compact.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Answer
     - Test or run
   * - C-1
     - High
     - The band's horizontal tracks, 358 on M4 and 268 on M6 less the M6 straps (435 after the global router's
       0.25 adjustment), against the write trunk (276 wires) and the read buses on one side of the 8:1 select:
       532 wires with the select at x = 80 um, 660 with it at the band's east end. The plan's own estimate (twice
       run w256-2's worst of 52.3%) breaks its pass mark
     - The read buses take M6 over the banks, which the abstract leaves free. The placer puts the 8:1 select at
       x = 52 to 102 um, where the eight banks' buses meet, and there a few gcells still overflowed by a track
       (compact-0: 6, compact-1a with routability-driven placement: 5, all at x = 82 to 96 um). A soft blockage
       over the band from 86 to 98 um keeps cells out of that spot. Moving the select to the band's east end and
       each bank's read register into its channel by fences made it worse (compact-1d: 31)
     - Run compact-1: global route with no overflow, detailed routing with 0 violations; make compact-routing
       (the band 26.4% mean, 56.4% worst of its horizontal tracks in compact-0; the rows' M6 over the banks)
   * - C-2
     - Medium
     - The band's 48 rows between the halos give 2,483 um2, and the window (1,502 um2) and capture writer
       (264 um2) alone would fill 71% of it
     - The placer leaves much of the window in the channels and the band's east end: 1,143 um2 of cells stand
       in the band west of the east region in run compact-1, 46% of its rows
     - make region-area (flow/region_area.py) on run compact-1's routed layout: 1,143 um2 in the band west of
       the east region, 46% of the 48 rows between the halos and 43.0% of the 2,661 um2 of rows that the script
       counts there, since it also counts the channels' rows inside the band's height; its picture
       (make compact-picture)
   * - C-3
     - Medium
     - The kit's only view of fakeram7_256x256 is typical (0.7 V, 25 C): setup and hold a flat 50 ps and clock
       to output a flat 218 ps, so SRAM paths at SS and FF are estimates
     - The plan says so; the constraints derate the macro's cell delays by 10%, and sign-off's slack check
       notes the estimate
     - make compact-paths lists the SRAM input and output paths at SS and FF apart
   * - C-4
     - Medium
     - With cluster centres 8 um from every macro, the band offers a strip 1.2 um tall and the channels none,
       so the window's logic would lie up to 180 um from its spares
     - Centres may stand 4.5 um from a macro in the compact derivative. The window's clusters then stand in
       the band and channels (run compact-1's spare plan)
     - The spare map of run compact-1 (views/hessian_tsa_snr_compact)
   * - C-5
     - Low
     - M8 is horizontal, so its straps number about 9 a supply, not 15
     - The plan gives M9 (15 to 14) and M8 (9 and 10 to 9 each), counted in both routed layouts, and expects
       near 1.0% on each rail
     - Sign-off's IR check of run compact-1, per rail
   * - C-6
     - Low
     - At a 0.576 um pin pitch against M5 strap pairs every 5.4 um, about 6 of the 109 north and south M5 pins
       stand on a core M5 strap's track at the core edge and must jog inside the 1.08 um margin
     - The pins keep the drop's pitch; the router reaches them
     - Run compact-1's detailed routing (0 violations) and sign-off's DRC
   * - C-7
     - Low
     - The pin table placed neither ``fabric_clk`` nor ``fabric_rst_n``, and gave one place for two pins
     - The table names every group and both places; flow/floorplan_compact.json lists every port's place
     - make compare-layouts with ``--plan``, and its broken copies
   * - C-8
     - Low
     - "About 80 um2 a bank" cannot hold 266 write-side flops and a 64-bit read register
     - The write data, address and enable registers are shared and sit in the band; a channel holds its
       bank's read register, read and merging selects and hold cells. The plan now says so
     - make region-area (flow/region_area.py) on run compact-1's routed layout: 220 to 624 um2 of cells a
       channel, both rows together, 92 to 371 um2 a channel in one row
   * - C-9
     - Low
     - The outline is 22 um2 below the area goal's middle, not at it; the R90 argument named the wrong access
     - Both sentences corrected
     - None needed

Peak error power ECO
--------------------

The plan of the functional ECO (Hessian-TSA plan, section Functional ECO: peak error power) was reviewed against
the specification and that section alone. The ECO stage had run five times while
its script was written (runs/compact-peak.rst, trial runs); the run that the record counts came after the review.
Each row gives the failing case, the answer and the run or check that shows it. The runs are those of
runs/compact-peak.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Answer
     - Test or run
   * - P-1
     - High
     - Nothing ties the symbol count to the term it labels: a strobe before the terms arrive would make the last
       symbol of a pass of 8,192 read 0, and every peak ``i`` + 1
     - The plan now gives the cycle table. The count steps at the end of the strobe's cycle 0 and holds ``i``
       from cycle 1 to 20, and the peaks load at the ends of cycles 7 (X) and 9 (Y). ``power_clear`` sets it to
       all ones, so the first strobe of the last pass makes it 0
     - The bench's peak cases (peak on the first and on the last active symbol, pass of 8,192 symbols) against
       the model, in the record run's bench
   * - P-2
     - High
     - The last Y peak can miss the fabric's load of the results
     - The Y peak loads at the end of cycle 9, the same edge at which the high half of the Y tributaries adds,
       so the peaks are complete whenever the other results are; the end of the analysis is unchanged. The core
       peaks cross to the fabric as the other results do: the crossing check takes them as qualified by the
       synchronized acknowledge, and the SDC times the two clocks apart as it does for the other results
     - The last-symbol case in the bench; sign-off's crossings check with the peaks in the qualified entry
   * - P-3
     - High
     - Rerouted tapped nets under ``dont_touch`` can lose start slack that repair may not mend, and a rerouted
       parent clock net moves every start sink below it
     - Taken: every tapped start net takes its new loads through a buffer beside its driver, and repair may
       split a tapped net's load or take a tap buffer out where it does not help, to a 15 ps setup margin. A
       clock branch loads its parent net with one input, the smaller of the buffers of its strength. The ECO
       stage reports slack after placement, global routing and extraction, and the record compares the start
       and final figures. The clock arrival of every start pin is compared with the compact derivative's (make
       peak-clock-compare, 10 ps limit)
     - Record run of the layouts with the mended register file (runs/error-reset.rst): setup +8.4 ps at SS
       against the compact derivative's +9.8 ps, hold +4.0 ps against +5.0 ps; start clock pins moved by at
       most +5.97 ps (core) and +9.89 ps (behind the result gate)
   * - P-4
     - High
     - Copied leaves load a shared parent (six on the result clock gate's root), and a source leaf behind a core
       clock gate would clock the count only when that gate is open
     - Changed: each clock's new leaves hang on one new branch buffer, a copy of the source leaf's driver placed
       beside it and sized to its leaves, so each clock's tree takes one pin. The core registers copy only leaves
       of registers clocked straight by ``core_clk`` in the netlist, the register file copies only leaves of the
       result gate's branch. A first branch at the leaves' centre put 20.7 ps on the result registers through
       the wire on the clock gate's output; beside its source, 8.9 ps
     - make peak-clock-compare; the ECO stage's log lists each branch, source and leaf
   * - P-5
     - Medium
     - One ``peak_seen`` set at the X decision would stop a Y polarization whose errors are all zero from naming
       its first active symbol, and a signed compare would miss E = 2^31
     - ``peak_seen`` sets at the end of cycle 8, after both decisions of the first active symbol, and the
       comparison is unsigned; the plan says so
     - The bench's all-zero and saturated cases against the model
   * - P-6
     - Medium
     - The events that clear the new registers are not named: a core reset or a capture could clear the copies
     - ``power_clear`` alone clears the core peaks, the count and ``peak_seen``; no core reset reaches them. The
       copies load only on the result gate, which opens at the end of an analysis and on the fabric reset
     - The bench's abort-during-the-last-pass case and its core, fabric and both-reset cases
   * - P-7
     - Medium
     - The read patch adds paths from the AHB-Lite inputs to ``hrdata`` that move the model's arcs
     - Accepted and listed: the views' comparison names every AHB-Lite change; the largest is ``hready``'s setup
       arc, up to 106 ps more at SS. Capture and label arcs move by 0.01 ps at most. The port budgets still pass
     - make peak-views-compare; sign-off's slack and port budgets in the record run
   * - P-8
     - Medium
     - High-fanout taps on the reset and scan enable nets, which repair may not touch
     - The fabric reset takes six gate inputs and the core reset one, since synthesis shares the reset gating.
       Each run of at most 16 new registers takes its scan enable through a new buffer, so a start scan enable
       net takes one pin a run. The core registers but ``power_symbol`` take no reset
     - Sign-off's electrical check (slew and capacitance) in the record run
   * - P-9
     - Medium
     - Fill and decap removal contradicts "0 removed", and IR was not rerun
     - The plan now counts them: 1,194 fill and decap cells taken away for good (875 decaps, 185.7 um2) and 540
       put in the gaps (18.7 um2 of decap), so the block loses 167 um2 of its 15,876 um2 of decap. Sign-off's
       frozen check counts no fill cell, and the stage lists the removed ones. IR is sign-off's check on the
       changed layout
     - Record run: IR and power figures; build/peak/build/flow/peak_removed.txt
   * - P-10
     - Medium
     - Synthesis could gate the new registers' clocks, and 95 register file cells are unexplained
     - The block's synthesis infers no clock gate (its script bars the gate cells, and only the RTL's own gates
       stay), so every holding register has its multiplexer in its D cone. The 95 cells are the fabric reset's
       AND gates of the 90 copies and five buffers
     - Sign-off's equiv check proves the patched layout against the resynthesized netlist
   * - P-11
     - Low
     - Scan polarity, uneven segments, and the chip's test program
     - The chain trace records each link's inversion, through inverters too. Segments are now even (35, 35, 35,
       34 and 30, 30, 30). The longest chain grows by 70 flops, which the integration notes give
     - make peak-scan-shift: all eight chains shift
   * - P-12
     - Low
     - A tap's polarity or a renamed register could defeat equivalence
     - The new registers keep their netlist names and equiv compares register by register, so it proves every
       tap's polarity
     - Sign-off's equiv check
   * - P-13
     - Low
     - The cost figures are not derived
     - They are marked as estimates in the plan; the record gives the run's figures (1,069 cells, 13.4 mm of
       wire against about 3 mm estimated, 0.32 mW)
     - Record run

Start handshake
---------------

The change that clears ``BUSY`` at the edge that sets ``DONE`` and holds a start taken before the acknowledge
has returned (Hessian-TSA plan, section Clocks and resets; Hessian-TSA interface, section Where requests meet)
was reviewed against the specification, the plan and the RTL of the register file and the sequencer, after the
RTL change and before the record runs of the new layouts. The reviewer worked back-to-back operations, each
reset in each cycle around the end of an operation, and the crossing rules through both clock domains, and
found no fault in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Answer
     - Test or run
   * - H-1
     - Medium
     - The RTL change came without its specification. The plan said that busy sets with the request, and the
       interface did not say that a start in the cycles after ``DONE`` answers OKAY, nor that a core reset then
       aborts a start that has not reached the core
     - The plan's paragraph on requests and the interface's sections Operations, Where requests meet, Resets and
       Abort interrupt give the waiting start, and land with the RTL
     - The bench's run ``back_to_back``; ``make handshake``
   * - H-2
     - Medium
     - The waiting state (``BUSY`` set, request low, acknowledge high) is new, and no test puts a reset into it
     - tests/handshake sweeps the start over the edges around ``DONE`` and each reset, alone and together, over
       the window, at four offsets across a core period and from random power-up states
     - ``make handshake``: 447 of 447 scenarios pass on the base's and on the fix's RTL, and all 447 fail on the
       register file before the change
   * - H-3
     - Low
     - The latency of a waiting start was stated as up to 4 ``core_clk`` and 3 ``fabric_clk`` cycles. The
       acknowledge falls within four core cycles of the edge that sets ``DONE``, before the second fabric edge,
       so the request rises at the fourth fabric edge at the latest
     - The interface gives at most 3 ``fabric_clk`` cycles more, and ready outputs within 8 ``core_clk`` and 3
       ``fabric_clk`` cycles of the start's edge
     - ``make handshake`` measures the ready outputs 10.2 to 11.1 ns after a start in the first cycle, within
       the 14.8 ns bound
   * - H-4
     - Low
     - The plan said that the edge that sees the acknowledge loads the results, which holds for an analysis
       alone, and the interface left out that a fabric reset also clears ``BUSY``
     - Both sentences are corrected
     -
