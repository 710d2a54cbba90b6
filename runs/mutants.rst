Surviving mutants of the base logic
===================================

The sign-off mutant check passes on both revisions in the three draws that were run: the default draw, which
sign-off judges, and the extra draws ``--seed 2`` and ``--seed 3``. Nine mutants survive across the three
draws, the same nine on both revisions, because the final drop leaves the sequencer, the lanes and the phase
unit as they are. Each changes a register that no legal stimulus shows at the ports. Bench assertions on the
internal intent catch every one of them, in an intent run of the bench that you start yourself. They cannot
count in sign-off, for the reasons given below, so sign-off still lists the nine as survivors.

Cases added for the earlier survivors
-------------------------------------

Most of the earlier survivors of the extra draws sat in the angle quantizer of the phase estimate (interface
specification, "Analysis arithmetic"). The four cases of that time put the pilot average in the first and
second quadrants only, with parts between about 300 and 40,000, never zero, never equal and never with an
imaginary part of -1. Two cases and one check were added to the testbench:

* ``sweep`` steps the carrier by 45 degrees from one block of 128 positions to the next, so the pilot
  averages visit every octant of both polarizations. ``TAP_INIT`` is 0, so the first pilot of the first pass
  sets an average of zero, and the gain of a quarter keeps the averages below 200.
* ``large`` drives the pilot averages past 2^16, so the upper remainder bits of the divider are used.
* The ``fabric_reset`` run pulls ``fabric_rst_n`` in test mode during a capture and checks that both ready
  outputs are low by the third core edge, as the straight-through reset path of test mode requires.

These caught mutants 15, 18, 20 and 31 of the drop's ``--seed 2`` and 20 of ``--seed 3``, which the outcome
table below lists with the rest.

Intent checks
-------------

tb/tsa_intent_checks.sv holds assertions that state what each surviving register is for. They are written
from the interface specification and the plan, and they are bound into every instance of the sequencer, the
lanes and the phase unit. Each is an immediate assertion on the core clock edge that compares the registers
with their values of the cycle before. They hold in every run of the bench on both revisions.

.. list-table::
   :header-rows: 1

   * - Check
     - Intent
     - Source of the intent
   * - ``power_enable_in_pass``
     - The power unit is enabled only in the cycle after the sequencer was in ``RUN`` or ``DRAIN``
     - Interface specification, "Operations": power is accumulated on the last pass only
   * - ``acknowledge_low_in_reset``
     - ``start_acknowledge`` is low after any cycle in which the core or the fabric domain is in reset
     - Interface specification, "Resets": the core stops any operation and returns to idle
   * - ``configuration_at_start``
     - The core's copy of the configuration changes only in the cycle after a start
     - Interface specification, "Where requests meet": an operation never sees a mix of old and new values
   * - ``lane_idle_in_reset``
     - No lane step and no coefficient write follows a cycle of core reset
     - Interface specification, "Resets", and the plan, "Clocks, resets and modes"
   * - ``fold_x_at_pilot``, ``fold_y_at_pilot``
     - The folded pilot average (magnitudes and signs) changes only after step 4 of a participating pilot
     - Interface specification, "Phase estimate": only pilots clear of the seam take part
   * - ``divide_x_at_pilot``, ``divide_y_at_pilot``
     - The divisor and the equal flag change only after step 6 of a participating pilot
     - The same
   * - ``table_after_division``
     - The sine table is read only three (X) and four (Y) cycles after a division ends
     - The plan's phase schedule: X is stored in cycle 18 and Y in cycle 19 of the slot

You run them with ``python3 tests/intent/run.py --survivors`` for the base and with ``--design
eco/hessian_tsa_snr.json`` added for the final drop (after ``make build/snr/rtl/applied build/snr/tb/applied``).
The script builds the bench of design.json with the checks in Verilator, with the options that sign-off uses,
and runs its 12 runs, which must all pass. It then builds each of the nine surviving mutants as an edit of a
copy of the RTL and runs the 12 runs again. Each mutant must fail with its own check. A lane mutant of
sign-off sits in lane 2 of 6, so its edit names that lane through the lane's parameter.

Why the checks stay outside sign-off
------------------------------------

Sign-off does not let the bench reach inside the design. With tb/tsa_intent_checks.sv in the bench list of
design.json, its design check fails::

   FAIL  design       13 of 14 items passed, 5 s
           fail bench/inside: 3 places where the bench reaches inside the design:
           tb/tsa_intent_checks.sv:122 bind tsa_sequencer, tb/tsa_intent_checks.sv:134 bind tsa_lane,
           tb/tsa_intent_checks.sv:145 bind tsa_phase

An ``[[extra_bench]]`` entry is not held to that rule, but it would not help either. The mutant check
simulates the design as Yosys writes it back after flattening (mutants/mutated.v in its out folder), in which
no module is left to bind to and the internal signals carry generated names. The original modules are still
compiled, under a top that no bench instantiates, so the bound checks are dropped without a message. This was
tried with the default draw's files of the base: the bench built with the checks, none of them was compiled
in, and mutants 91, 97 and 108 passed the runs ``registers``, ``workload`` and ``registers``. An extra bench
would also not count at a release. The checks therefore stay out of both bench lists, and sign-off's own
count keeps the nine survivors.

Outcome
-------

The mutant numbers are those of sign-off's mutant list for the draw. The nine survivors carry the same numbers
and changes on both revisions. The first four rows are the drop's: the base's ``--seed 2`` draw over all
modules gives other mutants under those numbers, since the drop changes the register file and the power unit,
and it catches all of them. Mutant 20 of ``--seed 3`` is the same on both. "Caught" in the sign-off column
names the run that failed in sign-off's own mutant run of the draw, and the last column gives the intent check
that fails on the mutant and the runs in which it failed.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Sign-off
     - Intent run, both revisions
   * - seed 2, 15
     - Pin input of ``u_fabric_reset_to_core.u_pin_inverter`` stuck at 1
     - Caught by ``fabric_reset``
     -
   * - seed 2, 18
     - ``!imag_negative`` stuck at 1 in the quadrant placement (X)
     - Caught by ``sweep``
     -
   * - seed 2, 20
     - Constant of ``average_x_imag < 0`` becomes -1
     - Caught by ``sweep``
     -
   * - seed 2, 31
     - Remainder bit 16 of the divider's first branch stuck at 0 (Y)
     - Caught by ``large``
     -
   * - seed 3, 20
     - ``divisor_triple_x[0]`` stuck at 0 in the subtraction of the divider
     - Caught by ``sweep``
     -
   * - default, 91
     - Reset value of ``select_valid`` stuck at 1 (lane 2)
     - Survives
     - ``lane_idle_in_reset``, all 12 runs
   * - default, 97
     - ``state == DRAIN`` stuck at 1 in ``power_enable``
     - Survives
     - ``power_enable_in_pass``, all 12 runs
   * - default, 100
     - ``!fabric_reset_in_core`` stuck at 1 in ``start_acknowledge``
     - Survives
     - ``acknowledge_low_in_reset``, ``fabric_reset`` and ``both_resets``
   * - default, 108
     - ``start`` inverted in the configuration copy of ``step_shift``
     - Survives
     - ``configuration_at_start``, all 12 runs
   * - seed 2, 110
     - Load enable of ``real_negative_x`` inverted
     - Survives
     - ``fold_x_at_pilot``, 10 runs on the base and 11 on the drop (never ``workload``, and
       ``registers`` on the drop only)
   * - seed 3, 102
     - Load enable of ``real_negative_y`` inverted
     - Survives
     - ``fold_y_at_pilot``, 10 runs on the base and 11 on the drop (never ``workload``, and
       ``registers`` on the drop only)
   * - seed 3, 96
     - Load enable of ``equal_x`` inverted
     - Survives
     - ``divide_x_at_pilot``, all 12 runs
   * - seed 3, 28
     - Reset value of ``write_valid`` inverted (lane 2)
     - Survives
     - ``lane_idle_in_reset``, all 12 runs
   * - seed 3, 30
     - ``division_done`` inverted in the ``count_valid`` register
     - Survives
     - ``table_after_division``, all 12 runs

A check fails in every run where the mutant disturbs the register at power-up, as it does for the reset values,
the configuration copy, the equal flag and ``count_valid``. ``acknowledge_low_in_reset`` needs a fabric reset
while the sequencer acknowledges a finished operation with the request still high, which the done-handshake
sweeps of ``fabric_reset`` and ``both_resets`` give. The fold checks need a pilot average that changes sign,
which the ``workload`` case never gives.

Mutants that no legal stimulus shows
------------------------------------

``real_negative``, ``equal_x``
   With the enable inverted, the register loads in every cycle except the one that the design uses. The average
   and the divider operands change only at a participating pilot, one cycle before the original load, so the
   mutant holds the same value one cycle later. It is read eight or more cycles after that, and the next pilot
   is at least 64 symbols away. Only a pilot inside one symbol slot could tell them apart.

``count_valid``
   The flag is high in every cycle but the one after the division ends, so the sine and cosine of Y are stored
   in nearly every cycle and those of X once, a cycle later than in the design. Both new values are still
   stored before the next symbol's rotations, even at the 20-cycle slot of six lanes. The one visible change is
   that the Y phase is not returned to 0 at a segment start but keeps the previous segment's value until the
   segment's first pilot. The symbols that use it are neither active nor counted, and the pilot average is
   taken from the unrotated output, so no result changes.

``write_valid`` reset value (lane 2)
   The lane writes one stale coefficient while the core is in reset. The taps cannot be read at the ports, and
   every analysis loads all of them before its first symbol, so the stale value is never used.

``select_valid`` reset value
   One step enters the lane pipeline during reset and the cycle after it. Its tap update is blocked because
   ``update_enable`` resets low, and its filter sum reaches the phase unit with the segment unlocked, so it is
   neither active nor counted.

``power_enable``
   The enable is also high outside ``RUN`` and ``DRAIN``, but the phase unit offers no power sample there, so
   the accumulators do not change.

``start_acknowledge``
   The acknowledge may stay high for one core cycle while the fabric domain is in reset. A fabric reset
   lasts at least 20 ns, so the acknowledge synchronizer has settled low before the fabric logic leaves reset.

``step_shift`` copy
   The copy follows ``STEP_SHIFT`` in every cycle except the start. The register refuses writes while an
   operation runs, and the value is read only during an analysis, so the copy always equals the value at the
   start.

Draws on both revisions
-----------------------

Each draw of each revision was run with ``signoff run CONFIG --only lock,design,bench,mutants,coverage -j 2``,
``--seed 2`` or ``--seed 3`` added, with the bench of design.json (and of eco/hessian_tsa_snr.json) as it
stands, two runs at a time.

.. list-table::
   :header-rows: 1

   * - Revision, draw
     - All
     - Control
     - Survivors
   * - Base, default
     - 30 of 30 (1 equivalent)
     - 16 of 20
     - 91, 97, 100, 108
   * - Base, ``--seed 2``
     - 30 of 30 (3 equivalent)
     - 19 of 20 (6 equivalent)
     - 110
   * - Base, ``--seed 3``
     - 28 of 30 (1 set aside)
     - 18 of 20 (1 equivalent, 1 set aside)
     - 28, 30, 96, 102
   * - Drop, default
     - 30 of 30 (1 equivalent)
     - 16 of 20
     - 91, 97, 100, 108
   * - Drop, ``--seed 2``
     - 30 of 30 (3 equivalent)
     - 19 of 20 (6 equivalent)
     - 110
   * - Drop, ``--seed 3``
     - 28 of 30 (1 set aside)
     - 18 of 20 (1 equivalent, 1 set aside)
     - 28, 30, 96, 102

The bars are 85% of 30 and 70% of 20, so every draw passes. Coverage was 99.78% of lines and 98.276% of
branches on the base and 99.785% and 98.305% on the drop, in every draw. The bench took 26.1 to 27.1 s of
simulation (``rtl_simulation_s``) on the base and 27.6 to 39.0 s on the drop, against the 40 s that sign-off
advises. The drop's runs also read back the tributary figures. These figures are processor time, taken while
other jobs shared the machine, and the drop's highest came from its default draw, which ran beside the base's
``--seed 3``.

The intent checks do not run inside sign-off, so they add nothing to these figures. They also cost almost
nothing where they do run: the base's 12 runs took 34.8 s of processor time with them and 34.9 s without, in
builds with the intent script's options on an otherwise idle machine. A first version written as concurrent
assertions with ``$past`` took 67.5 s against 33.6 s, so the checks were rewritten as immediate ones. The
cause was not traced further than the sampled copies of every signal read, which Verilator builds for such
assertions.

Label packer coding
-------------------

Commit 890d152 rewrote the label packer of the capture writer, which had written each beat with a
variable-offset part-select (``label_packed[16*label_beat_index[2:0] +: 16] <= label_beat_data``), as eight
enables on constant slices. It also rewrote the window's label read (``label_macro_data[16*slot +: 16]``) with
a shifted index. The reason was that sign-off's mutant check ran its no-mutant runs with wrong labels on the
old coding. This is a limit of sign-off's mutant check, not of the design, and any new RTL must keep to the
constant slices.

The read_slang.ys in the mutants folder of each out folder shows how the check reads the RTL. Yosys 0.69
reads it with its slang frontend (``read_slang``), flattens it and writes it back as Verilog (mutated.v) after
inserting the mutants, and Verilator 5.046 simulates that file with the bench. Yosys reads the old write
correctly. Its Verilog writer, however, gives the shift of the beat as an indexed part-select with a negative
base (``data[$signed(-16 * slot) +: 128]``), and Verilator takes that base as 0. Every beat then lands in bits
15:0, so slot 0 takes its beat and slots 1 to 7 are written with zeros. The simulator evaluates the same
written file as the language standard says, with the beat at bit 16 * slot.

``make label-packer`` repeats the comparison. tests/label_packer/make_codings.py takes the old codings of both
units from 890d152^ and writes a third copy in which the old packer writes slot 0 with its beat and every
other slot with zeros. tests/label_packer/label_packer_tb.sv drives the current and one other coding of both
units with the same random inputs, 20,000 cycles with captures restarted and aborted at random, and compares
every output in every cycle. The old codings must match, and the third copy must fail.

.. list-table::
   :header-rows: 1

   * - Other coding of the capture writer and window
     - Simulated in
     - Output comparisons that differ, of 380,000 (seed 1)
   * - Old codings as written (``make label-packer``)
     - The simulator
     - 0
   * - Old packer as slot 0 only, old window (``make label-packer``, must fail)
     - The simulator
     - 19,938
   * - Old packer as Yosys writes it, old window
     - Verilator
     - 19,952
   * - Old packer as Yosys writes it, old window
     - The simulator
     - 0
   * - Old window as Yosys writes it, old packer
     - Verilator
     - 0
   * - Current codings as Yosys writes them
     - Verilator
     - 0

The Yosys output of the old packer and the slot-0 copy gave the same outputs in every cycle of seeds 1, 2
and 3 in Verilator. The old window read gave no difference, because Yosys writes its shift with a base of zero
or more, so its rewrite was not needed with these tool versions. It is kept, since it costs nothing.

The Yosys output came from the commands of the check's own read_slang.ys and mutated.log.cmd, run on the old
file alone. A short probe shows the difference directly: with a 16-bit ``data`` and ``base`` =
-16 * slot, ``data[$signed(base) +: 128]`` gives the beat at bits 15:0 for every slot in Verilator and at bits
16 * slot in the simulator.

What was run
------------

The six sign-off runs of the table above took 11 to 13 minutes each, two at a time. The intent run took
36.2 s (base) and 38.5 s (drop) of processor time for its 12 runs with the checks, and 8 to 17 minutes for
each revision with the nine mutant builds. Both ended with::

   intent: PASS, every one of 9 survivors caught by its check

``make label-packer`` was run through its commands with the outputs in a scratch folder. The Verilator and
Yosys runs of the label packer table were made by hand in a scratch folder and are not part of the project.

What was not run
----------------

The nine mutants were built as source edits for the intent run. They follow sign-off's description of each
mutant, but they are not sign-off's own mutated netlist, in which the checks cannot be bound. The earlier
survivors caught by ``sweep``, ``large`` and ``fabric_reset`` were not repeated in the intent run.
