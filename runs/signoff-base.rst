Routing and sign-off of the base revision
=========================================

These runs took the stitched placement of the base revision (LANES = 6) through the clock tree, hold repair,
routing, fill and the GDS merge, and ran the whole sign-off on it three times. The layout flow is
``make signoff``: it rebuilds through GDS in about two and a half minutes on 8 threads, runs the project's own
checks and then the sign-off command, which took 12 to 16 minutes.

First run
---------

The first run (on the flow of commit 211b355 before its last fixes) passed 23 checks and failed five::

    FAIL  crossings    reset/core_rst_n: core_rst_n to u_capture.capture_done: stage 1 of 2 ... must feed one
                       flip-flop of its own clock and nothing else
    FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: fabric_rst_n
    FAIL  slack        output_setup/func/SS: -2.2565 ns, u_power.imag_square[19]/QN to scan_out[0]
    FAIL  mutants      pending/all: nothing fails under the pending row hessian_tsa:mutants:all
    ERROR record       runs/signoff.csv has no row for hessian_tsa

Synthesis had folded the test-mode bypass of the core reset, ``test_mode ? !core_rst_n : stage``, into an
OA222 together with the reset logic, so the case analysis that holds ``test_mode`` low no longer cut the raw
pin from 110 core registers. The bypass is now built from instantiated kit cells (an AND gate on ``test_mode``
and an OR gate) in ``tsa_reset_sync``, which synthesis keeps (commit 11ae5bc). The scan outputs carried their
3 ns shift budget in func against a 914 ps period, and now only have to settle within the cycle (aa2042b).
Timing repair after the tree had removed the input buffer of ``fabric_rst_n``, so the tree stage now buffers
every bare port and marks all port buffers as untouchable. The mutant row was stale once the bench gained its
new runs, and the record needed a first ``--record`` run.

Second and third runs
---------------------

The second run, on the new RTL, passed 26 checks. Only ``port_buffers`` failed, now on ``cap_valid``, whose
placement buffer had been removed the same way. After commit b293afd keeps those buffers too, the third run
(commit 89a881e, with ``--record``) ended SIGNOFF OPEN with 27 checks passed. runs/signoff-base.txt holds its
verdict lines. The only open check is ``sdc``, on items that the locked limits leave without an entry
(signoff/pending).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Third run
   * - Setup slack, func, SS
     - -2,256 ps (scan outputs), +79.9 ps register to register
     - +22.3 ps
   * - Hold slack, worst corner (FF)
     - +5.8 ps
     - +6.7 ps
   * - Setup slack, shift, SS
     - +193.5 ps
     - +445.3 ps
   * - Core insertion delay and skew at SS (flow/clock_report.tcl)
     - 282.6 ps, 44.0 ps
     - 287.3 ps, 38.2 ps
   * - SLVT share of cells
     - 18.5%
     - 6.4%
   * - Hold buffers (BUFx2 and HB2xp67 to HB4xp67)
     - 2,075, of which 778 delay cells
     - 1,802, of which 670 delay cells
   * - Global route overflow, usage
     - 0, 10.6%
     - 0, 10.7%
   * - Router and DRC deck violations
     - 0, 0
     - 0, 0
   * - Utilization, cells and SRAMs over the core
     - 52.40%
     - 52.36%
   * - Static IR drop, power
     - 1.30%, 117.8 mW
     - 1.30%, 116.9 mW
   * - Line and branch coverage
     - not reported
     - 99.8%, 97.8%

The hold buffer count answers DR-7. Hold repair used 670 delay cells and 1,132 BUFx2, against the review's
estimate of 2,500 to 5,000 cells, and every macro input meets hold at FF. The core clock's mean arrival at SS
is 256 ps by sign-off's count, and the 18 SRAM clock pins hang on the register tree at 252 to 274 ps.

The scan shift simulation passes all eight chains on the routed netlist (build/flow/6_final.v), and the
four-state run finds no unknown control output after reset on it; ``make signoff`` runs both.

What was not checked: the DRC deck ran on 139 of the die's 693 windows, as the sign-off command samples them.
The kit has no antenna rules, so antennas were not judged. The SRAMs' power and their timing rest on the
typical-only Liberty view with a 10% derate, so IR drop, power and the macro paths are estimates. No LEF,
Liberty or SPEF hand-off views have been written yet.

.. image:: route-base.png
