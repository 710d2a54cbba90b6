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
