Surviving mutants of the base logic
===================================

The sign-off mutant check passes on both revisions with its default draw (30 of 30, and 16 of 20 in control
logic). Two more draws of the final drop's RTL (``--seed 2`` and ``--seed 3``) also met the bars but left
survivors in logic that both revisions share. Most of them sat in the angle quantizer of the phase estimate
(interface specification, "Analysis arithmetic"). The four cases of that time put the pilot average in the
first and second quadrants only, with parts between about 300 and 40,000, never zero, never equal and never
with an imaginary part of -1.

Two cases and one check were added to the testbench:

* ``sweep`` steps the carrier by 45 degrees from one block of 128 positions to the next, so the pilot
  averages visit every octant of both polarizations. ``TAP_INIT`` is 0, so the first pilot of the first pass
  sets an average of zero, and the gain of a quarter keeps the averages below 200.
* ``large`` drives the pilot averages past 2^16, so the upper remainder bits of the divider are used.
* The ``fabric_reset`` run now pulls ``fabric_rst_n`` in test mode during a capture and checks that both ready
  outputs are low by the third core edge, as the straight-through reset path of test mode requires.

Both new runs match the model. The whole bench took 27.8 s of its 40 s (``rtl_simulation_s``, on one core
that other jobs did not share), against 22.4 s before.

Outcome
-------

The mutant numbers are those of the sign-off's mutant list for the draw, and "caught" names the run that
failed in the sign-off's own mutant run of the draw.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Change
     - Outcome
   * - seed 2, 15
     - Pin input of ``u_fabric_reset_to_core.u_pin_inverter`` stuck at 1
     - Caught by ``fabric_reset``: both ready outputs still high three core edges into the reset
   * - seed 2, 18
     - ``!imag_negative`` stuck at 1 in the quadrant placement (X)
     - Caught by ``sweep`` (``SIGNAL_X`` differs)
   * - seed 2, 20
     - Constant of ``average_x_imag < 0`` becomes -1
     - Caught by ``sweep``, at an average with imaginary part -1 (``SIGNAL_X`` differs)
   * - seed 2, 31
     - Remainder bit 16 of the divider's first branch stuck at 0 (Y)
     - Caught by ``large`` (``SIGNAL_Y`` differs)
   * - seed 2, 110 and seed 3, 102
     - Load enable of ``real_negative_x`` (``real_negative_y``) inverted
     - No legal stimulus. See below
   * - seed 3, 20
     - ``divisor_triple_x[0]`` stuck at 0 in the subtraction of the divider
     - Caught by ``sweep`` (``SIGNAL_X`` differs)
   * - seed 3, 28
     - Reset value of ``write_valid`` in lane 2 inverted
     - No legal stimulus. See below
   * - seed 3, 30
     - ``division_done`` inverted in the ``count_valid`` register
     - No legal stimulus. See below
   * - seed 3, 96
     - Load enable of ``equal_x`` inverted
     - No legal stimulus. See below
   * - default, 91
     - Reset value of ``select_valid`` stuck at 1
     - No legal stimulus. See below
   * - default, 97
     - ``state == DRAIN`` stuck at 1 in ``power_enable``
     - No legal stimulus. See below
   * - default, 100
     - ``!fabric_reset_in_core`` stuck at 1 in ``start_acknowledge``
     - No legal stimulus. See below
   * - default, 108
     - ``start`` inverted in the configuration copy of ``step_shift``
     - No legal stimulus. See below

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
   The acknowledge may stay high for a few core cycles while the fabric domain is in reset. A fabric reset
   lasts at least 20 ns, so the acknowledge synchronizer has settled low before the fabric logic leaves reset.

``step_shift`` copy
   The copy follows ``STEP_SHIFT`` in every cycle except the start. The register refuses writes while an
   operation runs, and the value is read only during an analysis, so the copy always equals the value at the
   start.

What was run
------------

Each draw of the final drop was run with ``--only mutants`` before and after the change. The counts before
come from the earlier runs of these draws, which were not repeated.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``--seed 2``
     - 26 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
   * - ``--seed 3``
     - 27 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20

The sign-off reported these lines after the change::

   seed 2: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
   seed 2: 95 % (at least 70), 19 of 20 caught (6 others proved equivalent)
   seed 3: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   seed 3: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)

The default draw was run on each revision with ``--only design,bench,mutants,coverage``. On the base revision
it still catches 30 of 30 and 16 of 20 in control logic, with the same four survivors (91, 97, 100 and 108),
and coverage reaches 99.78% of lines and 98.276% of branches. The final drop gives the same catches and
survivors, with 99.785% of lines and 98.305% of branches. The bench took 24.4 s of simulation on the base
revision and 36.5 s on the drop, whose runs read back the tributary figures as well. The drop's figure is
close to the 40 s limit and was measured while a second sign-off run shared the machine.
The model self-checks passed (94 tests).
