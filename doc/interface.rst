Hessian-TSA interface
=====================

Hessian-TSA captures a repeating transmitter test pattern and its symbol labels, then runs a 15-tap,
T/2-spaced, 2x2 complex LMS equalizer with pilot-aided phase recovery over the stored pattern. On the last
pass it accumulates signal and error power per polarization, less a noise power that you write. This
document gives everything that can be seen at the ports and registers, in enough detail to verify the
block from it. The arithmetic is given exactly, and the reference model in ``model/`` follows it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1/128 of the symbol rate: 1.09375 GHz at 140 GBd, 1.171875 GHz in the 150 GBd grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to the core clock
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric domain reset, active low (AHB-Lite ``HRESETn``)
   * - ``cap_valid``, ``cap_ready``
     - in, out
     - 1, 1
     - core
     - Sample stream handshake
   * - ``cap_data``
     - in
     - 128
     - core
     - One sample beat, four T/2 samples
   * - ``lbl_valid``, ``lbl_ready``
     - in, out
     - 1, 1
     - core
     - Label stream handshake
   * - ``lbl_data``
     - in
     - 16
     - core
     - One label beat, labels of two symbols
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - fabric
     - AHB-Lite slave inputs
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - fabric
     - AHB-Lite slave outputs, each straight from a register
   * - ``irq_done``
     - out
     - 1
     - fabric
     - Done interrupt, active high level, from a register
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the reset synchronizers and opens every clock gate. Held at 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Held at 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - Scan chains. ``scan_out`` is low in the RTL and is driven once the chains are stitched

Both streams use valid and ready. A beat transfers at a rising edge of ``core_clk`` at which both are high.
``cap_ready`` and ``lbl_ready`` come straight from registers. The sender may raise ``valid`` at any time and
must hold the beat until it transfers.

Pattern, beats and positions
----------------------------

The pattern repeats every ``N`` symbols, where ``N`` is a multiple of 128 from 128 to 8,192. You program
``N`` as ``PATTERN_BLOCKS`` = ``N`` / 128, called ``R`` below. Positions in a stream count from the symbol that
the stream's beat 0 starts with, modulo ``N``.

The core clock runs at 1/128 of the symbol rate, so the front end can pass two of the 128 symbols of each
core cycle. Beat ``k`` of a capture, for ``k`` from 0 to ``N``/2 - 1, carries the symbols at stream positions
``P(k)`` and ``P(k)`` + 1, where

.. code-block:: text

   P(k) = 128 * (k mod R) + 2 * floor(k / R)

This is what a front end delivers when it takes the pair at offset 2 * floor(``k`` / ``R``) within each core
cycle's 128 symbols, so that the offset steps by two at each repeat of the pattern. Over ``N``/2 beats every
position is delivered exactly once. Both streams follow this rule, each from its own beat 0. The block
writes beats in arrival order and maps positions to beats when it reads. The pair that holds position ``p``
is ``q`` = floor(``p`` / 2), and it arrived as beat

.. code-block:: text

   K(q) = R * (q mod 64) + floor(q / 64)

Note that two symbols 128 positions apart arrive in neighbouring beats, and that the symbols of one block of
128 positions arrive across the whole capture. The analysis therefore takes the carrier phase to drift
little over the capture time, as it does when the transmitter and the receiver share a laser.

Sample beat
   Four T/2 samples of two symbols. Slot ``s`` (0 to 3) lies in ``cap_data[32*s+31:32*s]`` and is the T/2
   sample ``u`` = 2 * ``P(k)`` + ``s``. Within a slot, XI is bits 7:0, XQ bits 15:8, YI bits 23:16 and YQ bits
   31:24, each a two's complement integer. Sample ``u`` = 2 * ``p`` is taken at symbol ``p`` and ``u`` = 2 * ``p``
   + 1 half a symbol later.

Label beat
   The labels of positions ``P(k)`` and ``P(k)`` + 1. The first symbol's X label is ``lbl_data[3:0]`` and its
   Y label ``lbl_data[7:4]``, the second symbol's ``lbl_data[11:8]`` and ``lbl_data[15:12]``. A label ``l`` is a
   16-QAM point with in-phase level 2 * ``l[1:0]`` - 3 and quadrature level 2 * ``l[3:2]`` - 3.

Alignment
   Sample position ``p`` has the label at label position ``m`` = (``p`` + ``LABEL_OFFSET``) mod ``N``. Symbol
   ``p`` is a pilot when ``m`` mod 64 equals ``PILOT_OFFSET``.

Storage
   Sample beat ``k`` is written to sample bank floor(``k`` / 256), row ``k`` mod 256. Label beats are packed
   eight to a word: label beat ``j`` lies in bits 16 * (``j`` mod 8) + 15 to 16 * (``j`` mod 8) of label word
   floor(``j`` / 8), which is written to label bank floor(word / 256), row word mod 256.

Operations
----------

You start an operation by a write to ``CTRL``. Only one operation runs at a time. The start takes effect at the
``fabric_clk`` edge that ends the write's wait state, called the start's edge below, and ``STATUS.BUSY`` is set
from that edge until the edge that sets ``STATUS.DONE``, or ``STATUS.ABORTED`` if a core reset ends the operation,
or until a fabric reset.

Capture
   The block raises ``cap_ready`` and ``lbl_ready`` and takes ``N``/2 sample beats and ``N``/2 label beats.
   Each ready falls once its stream has delivered ``N``/2 beats. The streams are independent, and either may
   stall. The capture is done once both have delivered every beat and the last label word is written. While no
   capture runs, both ready outputs are low.

Analysis
   The block runs ``PASS_COUNT`` passes (1 to 16) of ``PASS_LENGTH`` symbols (1,024 to 8,192) over the stored
   pattern. Pass symbol ``i`` (0 to ``PASS_LENGTH`` - 1) processes position ``p`` = ``i`` mod ``N``. The
   equalizer taps start from their initial values at the first pass and carry over from pass to pass. The
   phase recovery restarts at every pass. Power is accumulated on the last pass only. Each symbol takes exactly
   120 / ``LANES`` core cycles, and a pass adds at most 64 core cycles of overhead.

An operation that ends normally sets ``STATUS.DONE``. An analysis that ends normally also loads the result
registers. The block reads stored words that a capture never wrote as they are, so run a capture first.

The core takes a start at the third or fourth ``core_clk`` edge after the start's edge. When the core has
finished an operation, ``DONE`` sets at the third or fourth ``fabric_clk`` edge after the ``core_clk`` edge that
finished it. The latencies that follow hold for any phase relation of the two clocks:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Latency
   * - The start's edge of a capture
     - ``cap_ready`` and ``lbl_ready`` rise
     - Within 8 ``core_clk`` cycles
   * - The edge at which the last beat of a capture transfers
     - ``DONE`` sets
     - Within 8 ``core_clk`` and 4 ``fabric_clk`` cycles
   * - The start's edge of an analysis
     - ``DONE`` sets
     - Within ``PASS_COUNT * (PASS_LENGTH * 120 / LANES + 64)`` ``core_clk`` cycles, plus 8 ``core_clk`` and
       4 ``fabric_clk`` cycles

A start taken while the acknowledge of the previous operation is still returning (see `Where requests meet`_)
waits for it. Its request rises at the fourth ``fabric_clk`` edge after the edge that set ``DONE`` at the latest,
so the core takes it up to 3 ``fabric_clk`` cycles later than above, and each latency from the start's edge grows
by that much. Its ready outputs rise within 8 ``core_clk`` and 3 ``fabric_clk`` cycles of its edge.

Analysis arithmetic
-------------------

All quantities are integers. ``>>>`` is an arithmetic right shift, which rounds towards minus infinity.
``sat16(v)`` limits ``v`` to the range -32,768 to 32,767. Complex quantities have a real and an imaginary
part, each computed as shown. ``x_X[u]`` = XI + j XQ and ``x_Y[u]`` = YI + j YQ of T/2 sample ``u``, and sample
indices are taken modulo 2 * ``N``.

Coefficients
   Sixty complex coefficients of 16 bits per part: ``h_XX[t]``, ``h_XY[t]``, ``h_YX[t]`` and ``h_YY[t]`` for
   ``t`` from 0 to 14. The first letter names the output polarization and the second the input. At the start
   of an analysis ``h_XX[7]`` and ``h_YY[7]`` are ``TAP_INIT`` + j0 and all others are zero.

Filter
   For symbol ``p``, with the coefficients as they stand after the updates from every symbol of the earlier
   passes and from the symbols up to ``i`` - 2 of this pass:

   .. code-block:: text

      acc_X = sum over t of h_XX[t] * x_X[2p + 7 - t] + h_XY[t] * x_Y[2p + 7 - t]
      acc_Y = sum over t of h_YX[t] * x_X[2p + 7 - t] + h_YY[t] * x_Y[2p + 7 - t]
      y_X = sat16(acc_X >>> 10), y_Y = sat16(acc_Y >>> 10)       (each part)

   With ``TAP_INIT`` = 16,384 the output is the input sample at 16 times its scale.

Phase rotation
   Each polarization has a phase index ``k`` from 0 to 255. With ``S(k)`` and ``C(k)`` from the table
   below, the rotated output is

   .. code-block:: text

      z_r = sat16((y_r * C + y_i * S) >>> 14)
      z_i = sat16((y_i * C - y_r * S) >>> 14)

Error
   The reference point of a label is ``D`` = (``a`` * ``REF_AMPLITUDE``, ``b`` * ``REF_AMPLITUDE``), where ``a``
   and ``b`` are its levels. The error is ``e`` = (sat16(``D_r`` - ``z_r``), sat16(``D_i`` - ``z_i``)), and the
   error turned back into the filter's frame is

   .. code-block:: text

      v_r = sat16((e_r * C - e_i * S) >>> 14)
      v_i = sat16((e_i * C + e_r * S) >>> 14)

Tap update
   An active symbol (below) updates every coefficient, each with the error ``v`` of its own output
   polarization and the sample that it multiplied in the filter of that symbol:

   .. code-block:: text

      g_r = v_r * x_r + v_i * x_i
      g_i = v_i * x_r - v_r * x_i
      h = sat16(h + ((g + r) >>> STEP_SHIFT))                       (each part)

   where ``r`` = floor(2^``STEP_SHIFT`` / 2) rounds the step to the nearest integer. A truncated step would
   pull every coefficient down by half a unit per symbol. The update from symbol ``i`` is used first by the
   filter of symbol ``i`` + 2. The updates from the last two symbols of a pass are applied before the first
   symbol of the next pass.

Phase estimate
   At a pilot, with levels ``a`` and ``b`` of its label in that polarization and the unrotated output ``y``,
   ``w`` = (``y_r`` * ``a`` + ``y_i`` * ``b``, ``y_i`` * ``a`` - ``y_r`` * ``b``). Each polarization keeps an
   average ``A`` and the phase index ``k``:

   * only pilots that lie clear of the seam (below) take part;
   * the first such pilot of a segment sets ``A`` = ``w``, and the segment is then locked;
   * a later one sets ``A`` = ``A`` + ((``w`` - ``A``) >>> 2), each part;
   * after either, ``k`` = ``angle(A)``, which applies from the next symbol on. The pilot itself is rotated
     with the index that stood before it.

   ``angle(A)`` quantizes the angle of ``A`` to 256 steps without rounding ambiguity:

   .. code-block:: text

      x = |A_r|, y = |A_i|; if y > x then swap x and y and set swapped
      n = number of entries T[0..31] with y * 32768 >= x * T[n]
      a = 64 - n if swapped, else n
      k = a        if A_r >= 0 and A_i >= 0
      k = 128 - a  if A_r <  0 and A_i >= 0
      k = 128 + a  if A_r <  0 and A_i <  0
      k = (256 - a) mod 256 otherwise

Segments and activity
   A segment starts at pass symbol 0 and at every later symbol with ``p`` = 0. At its start the segment is
   unlocked, ``A`` = 0 and ``k`` = 0 in both polarizations. Position ``p`` lies clear of the seam when 4 <=
   ``p`` <= ``N`` - 4, so that its 15 samples do not wrap around the store. A symbol is active when it lies
   clear of the seam and its segment was locked by a pilot at an earlier symbol. Only active symbols update the
   taps and count in the power figures. This keeps symbols that a stale or missing phase estimate would rotate
   wrongly out of both.

Power
   On the last pass each active symbol adds, per polarization,

   .. code-block:: text

      SIGNAL += z_r * z_r + z_i * z_i - NOISE_POWER
      ERROR  += e_r * e_r + e_i * e_i - NOISE_POWER

   in 48-bit two's complement accumulators that wrap, and ``SYMBOLS_COUNTED`` counts the active symbols. The
   figures are sums, so you divide by ``SYMBOLS_COUNTED`` for mean powers. The ratio ``SIGNAL`` / ``ERROR``
   is the SNR of the transmitter.

Tables
   ``S(k)`` = ``Q[k]`` for ``k`` <= 64, ``Q[128 - k]`` for 64 < ``k`` <= 128, -``Q[k - 128]`` for 128 < ``k`` <=
   192 and -``Q[256 - k]`` above, with ``Q[i]`` = floor(16384 * sin(2 pi i / 256) + 0.5). ``C(k)`` = ``S((k + 64)
   mod 256)``. ``T[n]`` = floor(32768 * tan((2n + 1) pi / 256) + 0.5). ``Q`` runs 0, 402, 804, ... 16379, 16384 and
   ``T`` runs 402, 1207, 2013, ... 30440, 31973.

Registers
---------

The registers are 32 bits wide at word addresses. Fields not shown read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5453_4131
     - Block identifier
   * - 0x004
     - ``CAPS``
     - RO
     - ``LANES``
     - [3:0] ``LANES``, [7:4] revision (0 for the base revision, 1 for the final RTL drop)
   * - 0x008
     - ``CTRL``
     - WO
     -
     - [0] ``CAPTURE`` and [1] ``ANALYZE``, write 1 to start. Reads as zero
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``BUSY``, [1] ``DONE`` (write 1 to clear), [2] ``ABORTED`` (write 1 to clear), [3] ``CORE_RESET``.
       A start leaves ``DONE`` and ``ABORTED`` as they are
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] raises ``irq_done`` while ``STATUS.DONE`` is set
   * - 0x014
     - ``PATTERN_BLOCKS``
     - RW
     - 64
     - [6:0] ``R`` = ``N`` / 128, 1 to 64
   * - 0x018
     - ``LABEL_OFFSET``
     - RW
     - 0
     - [12:0] label position of sample position 0, below ``N``
   * - 0x01C
     - ``PILOT_OFFSET``
     - RW
     - 0
     - [5:0] label position of the pilots modulo 64
   * - 0x020
     - ``PASS_COUNT``
     - RW
     - 1
     - [4:0] 1 to 16
   * - 0x024
     - ``PASS_LENGTH``
     - RW
     - 8192
     - [13:0] 1,024 to 8,192 symbols
   * - 0x028
     - ``STEP_SHIFT``
     - RW
     - 12
     - [4:0] LMS step as a right shift
   * - 0x02C
     - ``REF_AMPLITUDE``
     - RW
     - 512
     - [13:0] amplitude of level 1 at the filter output
   * - 0x030
     - ``NOISE_POWER``
     - RW
     - 0
     - [23:0] receiver noise power per symbol and polarization, in output units squared
   * - 0x034
     - ``TAP_INIT``
     - RW
     - 0x4000
     - [15:0] initial centre taps, two's complement, 16,384 is 1.0
   * - 0x040, 0x044
     - ``SIGNAL_X_LO``, ``SIGNAL_X_HI``
     - RO
     - 0
     - Bits 31:0, and bits 47:32 sign-extended to 32 bits
   * - 0x048, 0x04C
     - ``ERROR_X_LO``, ``ERROR_X_HI``
     - RO
     - 0
     - As above
   * - 0x050, 0x054
     - ``SIGNAL_Y_LO``, ``SIGNAL_Y_HI``
     - RO
     - 0
     - As above
   * - 0x058, 0x05C
     - ``ERROR_Y_LO``, ``ERROR_Y_HI``
     - RO
     - 0
     - As above
   * - 0x060
     - ``SYMBOLS_COUNTED``
     - RO
     - 0
     - [13:0] active symbols of the last pass
   * - 0x080 to 0x0BC
     - reserved
     - RO
     - 0
     - Per-tributary results of the final RTL drop (see `Final RTL drop`_). Read as zero in the base
       revision, writes ignored

Every other address reads as zero and ignores writes, with an OKAY response. The result registers keep their
values until the next analysis ends normally or the fabric domain resets.

Bus responses
-------------

The slave takes a transfer at a rising edge of ``fabric_clk`` at which ``hsel``, ``htrans[1]`` and ``hready``
are high. A read returns its data with no wait state. It returns each register as it stood just before the edge
that ends its address phase, or for a read held through a fabric reset, just before the edge that ends the stall.
A write takes one wait state, so that its response can depend on the written value, and takes ``hwdata`` at the
end of its data phase. IDLE and BUSY transfers get a zero-wait OKAY response. ``hreadyout`` is high and ``hresp``
low whenever no transfer to the block is in its data phase, outside a fabric reset. The slave answers with a
two-cycle ERROR response
(``hresp`` high, ``hreadyout`` low in the first cycle and high in the second), and the access has no effect,
in these cases:

.. list-table::
   :header-rows: 1

   * - Access
     - ERROR when
   * - Any
     - ``hsize`` is not 2 (word) or ``haddr[1:0]`` is not zero
   * - Write to 0x014 to 0x034
     - ``STATUS.BUSY`` is set, or the field's bits are outside its range (bits above the field are ignored):
       ``PATTERN_BLOCKS`` 0 or above 64, ``PASS_COUNT`` 0 or above 16, ``PASS_LENGTH`` below 1,024 or above 8,192
   * - Write to ``CTRL`` with a bit set
     - ``STATUS.BUSY`` or ``STATUS.CORE_RESET`` is set, both bits are set, or ``ANALYZE`` is set while
       ``LABEL_OFFSET`` >= ``N``

A transfer with a wrong ``hsize`` or ``haddr[1:0]`` gets the ERROR response at once. A write refused for its
value or for the block's state gets it after its wait state, and the state is that of ``STATUS`` just before the
edge that ends the wait state. A write to ``CTRL`` with neither bit set does nothing and answers OKAY. Writes to
read-only registers are ignored with OKAY. ``STATUS`` and ``IRQ_ENABLE`` are the only registers that a write can
change while ``BUSY`` is set.

Where requests meet
-------------------

A write that starts an operation sets ``BUSY`` at the edge that ends its wait state, and the configuration
registers then refuse writes while ``BUSY`` is set. The core copies the configuration when it takes the start, so
an operation never sees a mix of old and new values.

``BUSY`` clears at the edge that sets ``DONE``. A start or configuration write whose wait state ends at that edge
is refused with ERROR, because ``BUSY`` is still set just before it. From the next edge on, a start is taken with
OKAY, even while the core's acknowledge of the finished operation is still returning through the synchronizer.
``BUSY`` then sets and the configuration registers refuse writes as usual, and the request to the core rises at
the first ``fabric_clk`` edge at which the synchronized acknowledge is low, so the core sees the request low
between operations. The latency that this adds is given under `Operations`_.

A core reset sets ``ABORTED`` only while ``BUSY`` is set, that is for an operation that runs or a start that waits
for its request. If ``CORE_RESET`` sets before the edge that would set ``DONE``, the operation is aborted even
when the core has finished it, and the result registers keep their values. A core reset whose ``CORE_RESET`` sets
at or after the edge that sets ``DONE`` aborts nothing, unless a start has been taken since that edge.

Writing 1 to ``DONE`` in the cycle in which an operation ends leaves ``DONE`` set, because the set wins over the
clear. The same holds for ``ABORTED``. A read of the result registers in the cycle in which an analysis ends
returns either the old or the new values of each register, not necessarily of the same analysis across
registers. Read them after ``DONE``.

Resets
------

Both resets are active low and may assert at any time. Each is synchronized into its own domain, at both
assertion and release, and into the other domain. A pin that changes less than the block's own share of the reset
bound (Hessian-TSA integration notes, section Resets) before a clock edge may be taken one edge later, and the edge
counts below include that edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Stops any capture or analysis. ``cap_ready`` and ``lbl_ready`` fall from a register at the third or
       fourth ``core_clk`` edge after the pin falls. A beat that transfers before that is taken, and the core
       logic resets one cycle after the ready outputs fall. In the fabric domain ``STATUS.CORE_RESET`` sets at
       the second or third ``fabric_clk`` edge after the pin falls. At the next ``fabric_clk`` edge ``BUSY``
       clears, and if it was set, ``ABORTED`` sets. This ends a running operation or a start that waits for its
       request. Configuration and results survive. Starts are refused with ERROR until ``CORE_RESET`` clears,
       at the second or third ``fabric_clk`` edge after the pin rises
   * - ``fabric_rst_n`` alone
     - Every register returns to its reset value at the third or fourth ``fabric_clk`` edge after the pin
       falls, and ``irq_done`` falls at that edge. The core sees the reset at the second or third ``core_clk``
       edge after the pin falls, stops any operation and returns to idle. Both ready outputs are low from the
       fourth or fifth ``core_clk`` edge after the pin falls. A sample beat that transfers before they fall is
       stored, and so is every group of eight label beats completed by then. A transfer whose address phase
       arrives while the fabric logic is in reset, including the first cycle after ``fabric_rst_n`` rises, is
       taken and held with ``hreadyout`` low until the logic has left reset, and then completes normally. So
       is a write whose wait state would end at the edge at which the registers return to their reset values,
       and it is judged against those values. A
       write whose data phase is under way when ``fabric_rst_n`` falls may or may not take effect, since the
       logic sees the reset two or three edges later. An ERROR response whose first cycle has been given ends
       with its second cycle, whenever the reset arrives, and the refused access has no effect
   * - Both
     - Every register returns to its reset value

Each reset must stay low for at least 20 ns while both clocks run. That covers the synchronizers of both
domains and both ends of each handshake between them. The block leaves reset within four cycles of the
domain's clock after the pin rises, and an access in the first cycle after the rise completes, stalled as
above. Two configurations need no reset: the stored samples and labels, which a core reset leaves as they
are, and the equalizer taps, which an analysis initializes.

Test mode
---------

With ``test_mode`` high the reset synchronizers pass each reset pin straight through and every clock gate is
open. The scan chains shift with ``scan_en`` high and both clocks at 100 MHz. Functional behaviour is
specified with ``test_mode`` and ``scan_en`` low.

Final RTL drop
--------------

The revision ``hessian_tsa_snr`` adds signal and error power per tributary (XI, XQ, YI, YQ), so that you can
read the SNR of each of the transmitter's four modulators. It has the same ports, and every base figure and
register behaves as above. ``CAPS`` reads revision 1. On the last pass each active symbol also adds, for each
polarization,

.. code-block:: text

   SIGNAL_I += z_r * z_r - NOISE_I        SIGNAL_Q += z_i * z_i - NOISE_Q
   ERROR_I  += e_r * e_r - NOISE_I        ERROR_Q  += e_i * e_i - NOISE_Q

with ``NOISE_Q`` = ``NOISE_POWER`` >> 1 and ``NOISE_I`` = ``NOISE_POWER`` - ``NOISE_Q``. The I tributary of
a polarization is the real part of ``z`` and ``e``, and the Q tributary the imaginary part. Each figure is a
48-bit two's complement accumulator that wraps, like the base figures, so ``SIGNAL_XI`` + ``SIGNAL_XQ`` equals
``SIGNAL_X`` modulo 2^48, and the same holds for every other pair. The symbols counted are those of
``SYMBOLS_COUNTED``. Each squared part is at most 2^30, so a pass of 8,192 symbols cannot wrap a figure.

The per-tributary figures are loaded with the base results when an analysis ends normally, and keep their
values until the next analysis ends normally or the fabric domain resets. They take the addresses that the
base revision reserves, each as a low word with bits 31:0 and a high word with bits 47:32 sign-extended to 32
bits:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
   * - 0x080, 0x084
     - ``SIGNAL_XI_LO``, ``SIGNAL_XI_HI``
     - RO
     - 0
   * - 0x088, 0x08C
     - ``ERROR_XI_LO``, ``ERROR_XI_HI``
     - RO
     - 0
   * - 0x090, 0x094
     - ``SIGNAL_XQ_LO``, ``SIGNAL_XQ_HI``
     - RO
     - 0
   * - 0x098, 0x09C
     - ``ERROR_XQ_LO``, ``ERROR_XQ_HI``
     - RO
     - 0
   * - 0x0A0, 0x0A4
     - ``SIGNAL_YI_LO``, ``SIGNAL_YI_HI``
     - RO
     - 0
   * - 0x0A8, 0x0AC
     - ``ERROR_YI_LO``, ``ERROR_YI_HI``
     - RO
     - 0
   * - 0x0B0, 0x0B4
     - ``SIGNAL_YQ_LO``, ``SIGNAL_YQ_HI``
     - RO
     - 0
   * - 0x0B8, 0x0BC
     - ``ERROR_YQ_LO``, ``ERROR_YQ_HI``
     - RO
     - 0

Writes to these addresses are ignored with OKAY, as for the other read-only registers. A read in the cycle in
which an analysis ends follows the rule for the base result registers under `Where requests meet`_.

Abort interrupt (metal fix 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision ``hessian_tsa_snr_eco1`` is the final RTL drop with its first metal-only fix. It lets an
aborted operation raise the interrupt. Everything else behaves as in the drop, and ``CAPS`` still reads
revision 1. Firmware finds the fix by writing 1 to ``IRQ_ENABLE.ABORT`` and reading it back: the base
revision and the drop before the fix read the bit as 0 and ignore writes to it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] ``DONE``: raises ``irq_done`` while ``STATUS.DONE`` is set. [1] ``ABORT``: raises ``irq_done``
       while ``STATUS.ABORTED`` is set. Bits 31:2 read as zero

``irq_done`` comes from a register. At each ``fabric_clk`` edge it takes

.. code-block:: text

   irq_done = (DONE and IRQ_ENABLE.DONE) or (ABORTED and IRQ_ENABLE.ABORT)

from the values that ``STATUS`` and ``IRQ_ENABLE`` take at that same edge. So ``irq_done`` is high in
exactly the cycles in which one of the two terms holds, and it changes at the edge that changes a flag or an
enable, never a cycle later. A write changes a register at the edge that ends its wait state, at which
``hreadyout`` rises, one edge before its data phase ends. In particular:

- **Abort.** When ``core_rst_n`` stops a running operation or a start that waits for its request, ``ABORTED``
  sets at the ``fabric_clk`` edge that clears ``BUSY``, one edge after ``STATUS.CORE_RESET`` sets. With
  ``ABORT`` enabled, ``irq_done`` rises at that same edge. A core reset while ``BUSY`` is clear aborts nothing
  and leaves ``irq_done`` as it is.
- **Clear.** A write of 1 to ``STATUS.ABORTED`` clears the flag at the edge that ends the write's wait state,
  and ``irq_done`` falls at that edge unless ``DONE`` and ``IRQ_ENABLE.DONE`` are both set.
- **Enable.** A write to ``IRQ_ENABLE`` takes effect at the edge that ends its wait state, including while
  ``BUSY`` is set, and ``irq_done`` follows at that edge: enabling ``ABORT`` while ``ABORTED`` is set raises
  it, and disabling it lowers it unless the other term holds.
- **Write in the abort cycle.** If the wait state of a write to ``IRQ_ENABLE`` ends at the edge that sets
  ``ABORTED``, both take effect at that edge and ``irq_done`` follows the written enable: writing
  ``ABORT`` = 1 raises it there, writing 0 keeps it low.
- **Clear in the abort cycle.** If the wait state of a write of 1 to ``STATUS.ABORTED`` ends at the edge that
  sets the flag, the set wins, as under `Where requests meet`_: ``ABORTED`` stays set and, with ``ABORT``
  enabled, ``irq_done`` rises.
- **Abort while DONE is set.** An abort does not clear ``DONE`` from an earlier operation. Both flags are then
  set, and ``irq_done`` stays high until every enabled flag is cleared or disabled.
- **Resets.** ``fabric_rst_n`` clears ``IRQ_ENABLE`` (both bits), ``DONE`` and ``ABORTED``, and ``irq_done``
  falls at the third or fourth ``fabric_clk`` edge after the pin falls, as in the base revision. ``core_rst_n``
  leaves ``IRQ_ENABLE`` as it is.

The fix adds one register bit and no port. Its register is on the fabric scan chain (Hessian-TSA plan, section
Metal fix 1).

150 GBd speed grade
-------------------

The revision ``hessian_tsa_snr_150`` serves the DSP's 150 GBd part. Its ``core_clk`` runs at 1.171875 GHz
(853.33 ps), 1/128 of that symbol rate, and ``fabric_clk`` stays at 400 MHz. Its logic is that of the first metal
fix, so its ports, registers, figures, latencies in ``core_clk`` cycles and interrupt behave exactly as described
above for ``hessian_tsa_snr_eco1``, and ``CAPS`` reads the same value. Software that needs to know the grade
must take it from the chip, not from the block. The stream neighbours keep their absolute share of each port
budget (365 ps on the capture stream, 455 ps on the label stream), so the block's own part of those paths is
61 ps shorter than at 140 GBd.


Low-power revision
------------------

The revision ``hessian_tsa_snr_lp`` serves the 140 GBd part at the fix's clocks. Its logic is that of the first
metal fix with each SRAM bank clocked only in the cycles that access it, so its ports, registers, figures,
latencies, cycles per symbol and interrupt behave exactly as described above for ``hessian_tsa_snr_eco1``, and
``CAPS`` reads the same value. Software that needs to know the revision must take it from the chip. In test mode
every bank is clocked in every cycle, as before.


Derivative on the 256x256 SRAM
------------------------------

The derivative ``hessian_tsa_snr_w256`` is the low-power revision's logic with its stores in eight sample banks
and one label bank of the kit's 256 x 256 SRAM. Its ports, registers, figures, latencies, cycles per symbol and
interrupt behave exactly as described above for ``hessian_tsa_snr_lp``, and ``CAPS`` reads the same value. The
stores hold the same beats in every case, also after a capture that a reset stopped, so an analysis with no new
capture reads the same pattern as on the low-power revision. Only the storage inside the block differs:

Storage
   Sample beats ``2w`` and ``2w + 1`` share sample word ``w``, in sample bank floor(``w`` / 256), row ``w`` mod
   256. Label beats are packed sixteen to a word: label beat ``j`` lies in slot ``j`` mod 16 of label word
   floor(``j`` / 16), in the one label bank. The block writes a label word when its first eight beats are
   complete and again when all sixteen are, so a group of eight beats is stored once it is complete, as before.


Compact derivative
------------------

The derivative ``hessian_tsa_snr_compact`` is the 256x256 derivative's netlist in an outline 15% smaller than
the drop's. Its ports, registers, figures, latencies, cycles per symbol and interrupt behave exactly as described
above for ``hessian_tsa_snr_w256``, and ``CAPS`` reads the same value.

Peak error power
~~~~~~~~~~~~~~~~

The revision ``hessian_tsa_snr_compact_peak`` is the compact derivative with the worst symbol of the last pass
added to the results. Its ports, latencies, cycles per symbol, interrupt and every register and figure described
above behave as in the compact derivative. On the last pass each active symbol offers, per polarization, the
error power of that one symbol

.. code-block:: text

   E = e_r * e_r + e_i * e_i

the term that ``ERROR`` adds before ``NOISE_POWER`` is taken off, with ``e`` as under `Analysis arithmetic`_.
``E`` is unsigned and at most 2^31. Per polarization the block keeps the largest ``E`` over the active symbols of
the last pass, ``PEAK_ERROR``, and the pass symbol ``i`` of the first active symbol at which that value occurred,
``PEAK_SYMBOL``. A later symbol with an equal ``E`` does not move ``PEAK_SYMBOL``. ``i`` counts every symbol of
the last pass, active or not, from 0 to ``PASS_LENGTH`` - 1; the symbol's position in the pattern is ``p`` = ``i``
mod ``N``, which equals ``i`` when ``PASS_LENGTH`` <= ``N``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x004
     - ``CAPS``
     - RO
     - 0x116 (six lanes)
     - [3:0] ``LANES``, [7:4] revision (1), [8] ``PEAK``: reads 1, the peak registers below are present.
       Bit 8 reads 0 in every other revision
   * - 0x064
     - ``PEAK_ERROR_X``
     - RO
     - 0
     - [31:0] largest ``E`` of polarization X
   * - 0x068
     - ``PEAK_SYMBOL_X``
     - RO
     - 0
     - [12:0] pass symbol ``i`` at which ``PEAK_ERROR_X`` first occurred
   * - 0x06C
     - ``PEAK_ERROR_Y``
     - RO
     - 0
     - [31:0] largest ``E`` of polarization Y
   * - 0x070
     - ``PEAK_SYMBOL_Y``
     - RO
     - 0
     - [12:0] pass symbol ``i`` at which ``PEAK_ERROR_Y`` first occurred

The four registers are results, and they behave as the other result registers:

- **When they are valid.** They are loaded at the same ``fabric_clk`` edge as the other results, the edge that
  sets ``STATUS.DONE`` at the end of an analysis that ends normally. A read once ``DONE`` is set returns the new
  values; a read in the cycle in which the analysis ends follows `Where requests meet`_.
- **No active symbol.** If the last pass had no active symbol (``SYMBOLS_COUNTED`` reads 0), both registers of
  each polarization read 0. If every active symbol had ``E`` = 0, ``PEAK_ERROR`` reads 0 and ``PEAK_SYMBOL`` the
  pass symbol of the first active symbol. Firmware tells the two cases apart by ``SYMBOLS_COUNTED``.
- **Start.** A write that starts an analysis leaves the registers as they are until that analysis ends normally.
  Each analysis finds its peaks afresh: nothing carries over from an earlier analysis or an earlier pass.
  A capture leaves them as they are.
- **Abort.** When ``core_rst_n`` stops an analysis, the registers keep the values of the last analysis that
  ended normally, and the next analysis loads its own values at its end.
- **Resets.** ``fabric_rst_n`` sets all four to 0, alone or with ``core_rst_n``. ``core_rst_n`` alone leaves
  them as they are.

Writes to the four addresses are ignored with OKAY, as for the other read-only registers. The revision has no new
port. Its change is made on the compact derivative's routed layout with the new cells in free sites and no
existing cell moved (Hessian-TSA plan, section Functional ECO: peak error power).
