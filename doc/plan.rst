irc_combiner specification
==========================

``irc_combiner`` is the two-branch interference-rejection combiner of a GSM
base-station receive baseband. It takes the samples of three carriers from a
main and a diversity antenna, stores one timeslot while the previous one is
processed, and sends soft bits to the channel decoder. Each burst is
equalized by a 12-tap space-time filter whose weights an RLS engine updates
every symbol, followed by an 8-state max-log soft-output trellis whose
delayed decisions drive a regenerator. The chip carries three copies, one for
each sector of a site.

The block is one flat level on sky130hd at 80 MHz. The burst buffer uses
eight ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, because the 512x32 macro
is not in the flow's library set. Ports and registers are specified in the
interface document, and clocks, resets, pins and power at the chip level in
the integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``irc_burst_buffer``
     - Input register, GMSK derotation, write addressing, sample counts,
       read controller, read pipeline, eight ``irc_sram`` wrappers
   * - ``irc_sequencer``
     - Strobe acceptance, timeslot count, burst, slot and cycle counters,
       overrun detection
   * - ``irc_training``
     - Input level and shift, midamble correlation and 4-tap channel
       estimate
   * - ``irc_st_filter``
     - Filter input register with the main and lag windows, 12-tap filter on
       one multiplier
   * - ``irc_trellis``
     - 8-state max-log soft-output trellis, 6-bit soft bits, decisions 4
       symbols late
   * - ``irc_regenerator``
     - Desired signal from decisions or known bits and the channel estimate,
       residual sum
   * - ``irc_rls``
     - Inverse covariance banks, multipliers, reciprocal, gain, error and
       weight update
   * - ``irc_axi_regs``, ``irc_status_flags``, ``irc_config_shadow``
     - AXI4-Lite slave and register file, status flags, configuration
       shadows
   * - ``irc_softbit_out``
     - Output register and tags
   * - ``irc_sram``, ``irc_clock_gate``, ``irc_reset_sync``
     - SRAM macro, ``sky130_fd_sc_hd__sdlclkp_1`` clock gate and two-stage
       reset synchronizer wrappers

Timeslot schedule
-----------------

A timeslot is 46,150 cycles. Samples of timeslot n are written during
timeslot n. The strobe that starts timeslot n+1 starts the processing of
timeslot n, which reads only the other half of the buffer. Carriers are
processed one after another, because the inverse covariance exists once.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Symbol slot
     - 96 cycles, for every multiplier count
   * - Slots per burst
     - 156
   * - Burst window
     - 14,976 cycles
   * - Start of burst c after the strobe edge E
     - E + 8 + 14,976 c
   * - Three bursts
     - 44,928 cycles, ending 44,936 cycles after E
   * - Margin before the next strobe
     - 1,214 cycles

The strobe guard is half a timeslot, 23,075 cycles. A strobe that arrives
while processing is still active is an overrun.

Burst schedule
--------------

Symbols are numbered 0 to 155 within the burst. Symbol c(n) is +1 for bit 0
and -1 for bit 1. The tail bits 0 to 2 and 145 to 147 are 0, and the midamble
bits 61 to 86 are the 26 bits of the carrier's training sequence code.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 64

   * - Slots
     - Phase
     - Symbol n
     - Work
   * - 0
     - LEVEL
     -
     - Read samples 61 to 86 of both antennas without shift. Choose the
       input shift.
   * - 1
     - CORR
     -
     - Read main-antenna samples 66 to 84 with the shift. Estimate the
       channel.
   * - 2, 3
     - SEED
     -
     - Seed Q with 256 I, sinv with 1, and w with 1.0 on element 1 (main
       antenna, I, centre tap) and 0 elsewhere. The trellis and regenerator
       take the channel estimate.
   * - 4 to 26
     - TRAIN
     - 64 to 86
     - RLS update on x(n) and the target from known bits
   * - 27 to 90
     - LEFT
     - 3 to 66
     - Filter, trellis from the tail state, decision-directed RLS 4 symbols
       behind. Symbols 61 to 66 are known.
   * - 91 to 154
     - RIGHT
     - 87 to 150
     - As LEFT from the midamble state. Symbols 145 to 147 are known, and
       148 to 150 flush the trellis.
   * - 155
     - IDLE
     -
     -

Training uses midamble symbols 64 to 86 because their 4-tap target depends on
known bits alone. Each half starts in a state that known bits fix and ends on
known bits. The left half runs 3 symbols past the midamble start and the
right half 3 flush symbols past the tail, so that the soft bits of symbols 58
to 60 and 142 to 144 leave through the 6-symbol soft-output delay. With the 4
slots of estimation and seeding, 23 of training and 122 for the data and
known end symbols, 149 slots carry symbols. The other 7 flush the trellis or
are idle.

Soft bits
~~~~~~~~~

A burst gives 116 soft bits, for symbols 3 to 60 (bits 0 to 57) and 87 to 144
(bits 58 to 115). The soft bit of symbol m leaves in the slot of symbol m+6.

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Quantity
     - Format
   * - Sample
     - 16-bit signed integer, value x / 2^15
   * - Input shift sh
     - 0 to 8, applied as sat16(x << sh) when samples enter the filter
       input register
   * - Channel estimate h
     - 4 taps, 16-bit signed, in sample units
   * - Weights w
     - 12 taps, 24-bit signed, value w / 2^20
   * - Filter output y
     - sat16((sum of w_i x_i) >>> 20)
   * - Target d
     - 18-bit signed, exact sum of h_k c(n-k)
   * - Forgetting factor
     - 16-bit unsigned, value LAMBDA / 2^16
   * - Soft bit
     - 6-bit signed, saturating, positive for bit 0

Strobe and sequencer
--------------------

Edge E is the rising edge at which the input register captures ``smp_slot``
high after a low. The sequencer sees the rising edge in cycle E+1 and accepts
or rejects the strobe there. The accepted, early and overrun pulses are in
cycle E+2, where the reception parity toggles, the timeslot count moves and
the configuration shadows load. Burst c, slot k, cycle q of the processing is
the cycle that starts at edge E + 8 + 14,976 c + 96 k + q. Every unit keys its
work to the sequencer's phase, slot and cycle. When no burst is in process,
the phase is IDLE and the counters are zero.

A strobe less than 23,075 cycles after the last accepted one is ignored and
flagged, and one at exactly 23,075 cycles is accepted. Before the first
accepted strobe after reset every rising edge is accepted. An accepted strobe
that arrives while a burst is in process, or before the first burst has
started, is an overrun: processing stops in cycle E+2, so soft bits up to edge
E+2 still leave and none after, and processing of the new timeslot starts at
edge E+8 if it is enabled. An accepted strobe whose edge comes at most 44,934
cycles after the edge E that started processing is an overrun.

Burst buffer
------------

The buffer holds four 512-word regions of 16-bit I and Q, one for each
antenna and timeslot parity. Region r = 2 a + p for antenna a and parity p is
a low macro (words 0 to 255) and a high macro (words 256 to 511). Carrier c
uses words 160 c to 160 c + 159, so carrier 1 spans both macros. Only port 0
of each macro is used, and port 1 is held deselected. Writes go to the parity
being received and reads to the parity being processed, so they never meet on
one macro in normal operation.

Write path
~~~~~~~~~~

A sample captured at edge Ts is held for one cycle, indexed and derotated in
cycle Ts+2, where the strobe's acceptance is known, and written through the
write register in cycle Ts+3. A sample captured at the strobe's own edge E is
therefore sample 0 of the new timeslot. Sample k of a stream is multiplied by
j to the power -k, so the stored word is filter-ready:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - k mod 4
     - Stored I
     - Stored Q
   * - 0
     - I
     - Q
   * - 1
     - Q
     - -I
   * - 2
     - -I
     - -Q
   * - 3
     - -Q
     - I

Negation saturates -32768 to 32767. The stored word is I in bits 31 to 16
and Q in bits 15 to 0. Each of the six streams has a count of up to 160, and
the counts of a timeslot are frozen at the strobe that ends it.

Read path
~~~~~~~~~

A read requested in cycle q reaches the consumer's input register four
cycles after its address register is loaded:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Register
     - Logic before it
   * - q+1
     - Read address register
     - Request decode, sample index, count compare
   * - q+2
     - Macro address capture
     - Bank select decoded into csb0 from word-address bit 8
   * - q+3
     - Pair read register, beside each macro pair
     - Data valid half a cycle after the falling edge, 2:1 bank mux by the
       registered bit 8
   * - q+4
     - Staging register, band centre
     - Parity and antenna mux, zero substitution, input shift
   * - q+5
     - Filter input register or training input register
     - Shift into the 3-tap window

A request whose sample index is negative or not below the stream's frozen
count is sent to no macro, so the staging register loads zero. Words that were
not written in the timeslot never reach an output. An assertion in the filter
checks that every read reaches the filter input register exactly four cycles
after its address register is loaded, and one in each pair checks that a pair
never sees a read and a write in one cycle.

The staging register carries a tag with the read:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Tag
     - Read
   * - {0, a, t}, t = 0 to 2
     - Main window, antenna a, sample n-1+t
   * - {1, a, t}, t = 0 to 2
     - Lag window, antenna a, sample n-L-1+t
   * - {0, a, 3}
     - Level read, antenna a
   * - 1011
     - Correlation read

Reads in a symbol slot
~~~~~~~~~~~~~~~~~~~~~~

The lag L is 0 in TRAIN and 4 in LEFT and RIGHT. In the slot of symbol n the
reads are issued in cycles 0 to 11: antenna 0 then antenna 1, samples n-1, n
and n+1, into the main window, then the same for samples n-L-1 to n-L+1 into
the lag window. Element i of the x vector is 6 a + 3 p + t, with a the
antenna, p 0 for I and 1 for Q, and t the tap. Both windows are complete from
cycle 17. LEVEL reads samples 61 to 86 of antenna 0 and then antenna 1 in
cycles 0 to 51, and CORR reads main-antenna samples 66 to 84 in cycles 0 to
18.

Training
--------

The level L is the largest magnitude among the 52 level reads, I and Q, with
the magnitude of -32768 taken as 32768. The shift is sh = 12 - msb(L),
limited to 0 to 8, and 8 when L is 0, so that the midamble's peak lands
between 2^12 and 2^13 for any burst level from 2^4 up. The shift is 0 during
slot 0, takes its value from cycle 64 of slot 0 and holds for the burst. A
stronger burst is left unshifted.

The regressor shift is xs = msb(L) - 12, limited to 0 to 2, and takes its
value with sh. The filter input register stores every window sample as
sample >>> xs, so the filter and the RLS see a midamble peak of at most 2^13
for every burst level, and the weights absorb the factor 2^xs.

The channel estimate correlates the main-antenna I of the shifted samples 66
to 84 with the 16 midamble symbols c(66) to c(81), using additions and
subtractions only:

.. math::

   h_k = \left\lfloor \frac{1}{16} \sum_{i=0}^{15} c(66+i)\, r(66+i+k) \right\rfloor,
   \quad k = 0 \ldots 3

The four accumulators are carry-save and resolve one bit a cycle after the
last read, so h is exact from cycle 44 of slot 1. The sum fits 20 bits for
every training sequence code, because no code has 16 ones in bits 5 to 20.

Space-time filter
-----------------

The filter input register holds the main window x(n) and the lag window
x(n-L). At cycle 16 the lag window is copied into ``x_lag``, which the RLS
reads until cycle 15 of the next slot, because the next slot's lag reads start
shifting the window at cycle 11. The filter forms y(n) = sat16((sum of
w_i x_i) >>> 20) on one radix-4 Booth 24 by 16 multiplier with a carry-save
tree and a carry-save accumulator. It reads w in cycles 17 to 28, and y is
valid with a one-cycle pulse in cycle 40.

Trellis
-------

The trellis runs in LEFT and RIGHT slots only. A state after symbol n is the
bit triple (b(n), b(n-1), b(n-2)), and a branch carries the hypothesis

.. math::

   s = h_0 c(n) + h_1 c(n-1) + h_2 c(n-2) + h_3 c(n-3)

The 16 hypotheses are built once a burst after the channel estimate, in 33
cycles on one 18-bit adder. The table holds S_p = floor(s / 128) for the 8
hypotheses with b(n) = 0, and each hypothesis with b(n) = 1 is -S_p of the
entry with all four bits inverted.

Metrics
~~~~~~~

The branch metric is the one's-complement magnitude of floor(y / 128) - S,
limited to 127. One metric unit is therefore 128 LSB of y. Path metrics are 9
bits, saturate at 511, and are normalized every symbol by subtracting the
minimum, so a live state stays at or below 381. The value 511 marks a pruned
state and is kept through normalization. The flush symbols 148 to 150 have a
branch metric of 0.

For each state the add-compare-select takes diff = (pm1 + bm1) - (pm0 +
bm0) and chooses the odd predecessor when diff is negative, so ties keep the
even one. The reliability of the choice is delta = min(ones(diff) >> 2, 31),
so one soft LSB is 4 metric units, or 512 LSB of y.

Known bits
~~~~~~~~~~

At the first symbol of a half, the start state has metric 0 and the others
511. LEFT starts from the tail bits 0 to 2 and RIGHT from midamble bits 84 to
86. A known bit b(n) (LEFT 61 to 66, RIGHT 145 to 150) prunes the states with
the other newest bit. A known b(n-3) fixes the choice and gives delta = 31,
so that a pruned competitor cannot lower the reliabilities of the data bits
before it.

Soft output
~~~~~~~~~~~

Each state keeps a register-exchange survivor of depth 7: bits and 5-bit
reliabilities for symbols n-3 to n-6, with the newest entry taking the choice
and delta. Older entries take the survivor's values, updated by the max-log
rule: where the two paths' bits differ, L = min(L, delta), and where they
agree, L = min(L, delta + L of the competitor). After each symbol the state
with the lowest metric (the lowest index on a tie) gives the decision for
symbol n-4 and the soft bit for symbol n-6, +L for bit 0 and -L for bit 1,
so soft bits lie in -31 to +31.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work in the slot of symbol n
   * - 40
     - Take y. At the first symbol of a half, load the start metrics.
   * - 41 to 49
     - Branch metrics, two a cycle, and their pair differences
   * - 50
     - Add-compare-select for the 8 states
   * - 51
     - Register exchange
   * - 51 to 58
     - Minimum and best state
   * - 59
     - Outputs load, normalization starts
   * - 60
     - Decision of n-4 and soft bit of n-6 valid

With the level shift, a noiseless burst whose taps sum to about 8,000 gives
soft magnitudes near 30, and one near 4,000 gives about 14.

Regenerator
-----------

The regenerator forms the RLS target d(m) = h_0 c(m) + h_1 c(m-1) + h_2 c(m-2)
+ h_3 c(m-3) exactly in 18 bits, one tap a cycle from cycle 57, and loads d
with a one-cycle valid in cycle 64. In TRAIN, m = n and the symbols are the
known midamble bits. In LEFT and RIGHT, m = n-4 and the symbols come from a
history of decisions that is preloaded at the first symbol of the half with
the known start bits. d is valid in every TRAIN slot and in the LEFT and RIGHT
slots with a decision, that is from symbol 7 and from symbol 91 on.

It also sums the magnitude of each update's error over the burst, saturating
at 32 bits, and copies the sum into the carrier's ``RESIDUAL`` register at the
end of the burst.

RLS engine
----------

The inverse covariance P is 12 by 12 and symmetric. It is kept as P = s Q,
with the 78 entries of Q in flip-flops and one scalar. The engine stores
sinv = 1/s in (1/2, 1] instead of s, because that keeps both scalar products
out of the dependent chain and needs no reciprocal of lambda. With the
regressor x = x(n-L), the target d = d(n-L) and the forgetting factor lambda,
one update is:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Operation
   * - Decay
     - decay = lambda sinv, or decay = sinv when a diagonal entry of Q is
       1,024 or more
   * - Projection
     - v = Q x, and x'Q x
   * - Normalized gain denominator
     - beta = decay + x'Q x (that is alpha / s)
   * - Reciprocal
     - r = 1 / beta, from a leading-one normalization, a 64-entry seed table
       and two Newton-Raphson steps factored as r0 (1 + e0)(1 + e0^2)
   * - Gain
     - g = r v (the Kalman gain k)
   * - Error, with the weights before this update
     - e = d - ((w . x) >>> 20)
   * - Weights
     - w = w + g e
   * - Covariance
     - Q = Q - g v', or Q = Q / 2 with g = 0 when an element of v saturated
   * - Scalar
     - sinv = decay. When decay falls to 1/2 or below, sinv = 2 decay and
       every entry of Q is doubled at its write-back.

The doubling keeps s below 2 with one shift, so no entry is ever multiplied
by 1/lambda. lambda must be at least 0.5, so that one doubling an update is
enough. In a direction that the regressor barely excites, P grows as
lambda^-n, which at lambda = 0.9375 is a factor of 2^13 over a burst. An
update whose Q holds a diagonal entry of 1,024 or more therefore uses lambda
= 1, which cannot double Q. While Q stays positive definite, every
diagonal entry stays below 2,048 and so does every other entry. The
rule acts on the whole matrix, so once one direction reaches the limit the
burst is no longer forgotten in any direction until that entry falls below
it, which in a burst with a silent input can be to its end. The channel
is taken as fixed within a burst, so decisions do not rely on forgetting to
track it.

A saturated v would make Q - g v' lose positive definiteness, after which
x'Q x can turn negative. An update in which any element of v saturates
therefore sets g to 0, leaving w unchanged, and halves Q instead. The error
uses the current weights, so a run of updates that follows a sudden change
does not apply the same stale error several times.

Q stays positive definite while the window samples stay well inside full
scale. Where a burst's data part is far stronger than its midamble, the
input shift comes from the midamble and the window samples are near full
scale in most elements. The updates then drive P down to a few tens or
hundreds of LSB, where the floor roundings of v and of Q - g v' lower the
entries by about an LSB an update. The smallest diagonal entry can cross zero
late in the burst, and Q, w and e then saturate until the next seed. Such a
burst carries no decodable data, because its data part is not the signal
that its midamble trained on.

Banks
~~~~~

The entries are split into M banks, one for each multiplier lane. Each bank is
a ring that rotates one entry past its lane's multiplier at a time, and the
updated entry is written back at the tail of the same ring, so no entry is
selected by a wide multiplexer and no write-back crosses banks. Each entry
(i, j) is owned by one of its indices. At M = 4 and 6 the pair goes to j when
j - i is at most 5 and to i otherwise, and the lane is the owner modulo M. At
M = 5 a fixed 66-bit orientation table balances the banks. The banks are
clock-gated when they do not rotate.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - M
     - Bank depths
   * - 4
     - 20, 20, 19, 19
   * - 5
     - 16, 16, 16, 15, 15
   * - 6
     - 13 each

Q x is formed in two passes over each ring. Pass A multiplies each entry by
the owner's x and sums across lanes through a product tree into h, and pass B
multiplies it by the other index's x into the owning lane's accumulator.
Diagonal entries take half weight in each pass, so x'Q x = 2 x'h is exact
between the passes and the reciprocal chain runs during pass B. A partial
sum h can leave v's range where large entries of Q cancel in Q x, so h keeps
the accumulator's full width, and x'h takes two products for each index, one
for h >>> 8 and one for its low 8 bits. Only v saturates, after pass B.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Quantity
     - Format
     - Reason
   * - Q
     - 24 bits, /2^12
     - Range of 2,048, held by the limit of 1,024 on the diagonal before an
       update. The largest entry seen on bursts with an interferer 10 to 20
       dB above noise is 361, and 2^-12 keeps a relative error of 1e-4 in
       signal directions.
   * - x
     - 16 bits, /2^15
     - Window samples >>> xs, so the magnitude of x is at most 1/4 at the midamble's peak
       and Q0 x stays inside v's range
   * - Q0
     - 256
     - Seed regularization of a fraction of one sample's x energy, which
       decays with lambda^n. A seed of 64 held the workload's weights back
       for most of the training symbols (48 bit errors of 1,392 against 0).
   * - h, pass-A sum of Q x
     - 32 bits, /2^16
     - Accumulator width, never saturated
   * - x'h
     - 51 bits, /2^31
     - Exact sum of 24 products of h >>> 8 and of h's low 8 bits
   * - v, g
     - 24 bits, /2^16
     - Saturated in place
   * - beta
     - 52 bits, /2^31
     - Exact sum before the leading-one search
   * - r
     - 24 bits, /2^22, in (1/2, 1]
     - Relative error about 2^-21 after two steps
   * - sinv, decay
     - 24 bits, /2^22
     -
   * - e
     - 18 bits, sample units
     - Saturating
   * - w
     - 24 bits, /2^20
     - w' = sat((w 2^11 + g e) >>> 11)

Every rounding is a floor (arithmetic shift) and every result saturates.

Update schedule
~~~~~~~~~~~~~~~

An update starts at cycle 17 of its slot, when ``x_lag`` is complete, and
must end by cycle 16 of the next slot. Select cycle c of the update is
seq_cycle 18 + c, and a product is usable three cycles after its select.
The filter reads w in cycles 17 to 28, so w is written only after cycle 36.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Step (seq_cycle)
     - M = 4
     - M = 5
     - M = 6
   * - Pass A, Q(o,p) x(o) into the product tree
     - 18 to 41
     - 18 to 38
     - 18 to 35
   * - decay = lambda sinv on lane 0
     - 42
     - 39
     - 36
   * - Error products w(o) x(o)
     - 43 to 45
     - 40 to 42
     - 38 to 39
   * - x'h products, high and low halves
     - 47 to 52
     - 44 to 49
     - 41 to 44
   * - Pass B, Q(o,p) x(p) into v(o)
     - 53 to 73
     - 50 to 66
     - 45 to 58
   * - beta registered
     - 58
     - 55
     - 50
   * - Leading one, mantissa, seed table
     - 59 to 61
     - 56 to 58
     - 51 to 53
   * - Newton-Raphson selects
     - 63, 67, 71
     - 60, 64, 68
     - 55, 59, 63
   * - r ready
     - 75
     - 72
     - 67
   * - d minus error sum registered, e valid
     - 64, 66
     - 64, 66
     - 64, 66
   * - Gain g = r v
     - 78 to 80
     - 72 to 74
     - 67 to 68
   * - Weights written
     - 85 to 87
     - 79 to 81
     - 74 to 75
   * - Covariance selects, write-back three cycles later
     - 85 to 104
     - 79 to 94
     - 73 to 85
   * - Last write-back
     - 11 of the next slot
     - 1 of the next slot
     - 88

At M = 4 the update ends 5 cycles before its deadline and the weights are
written 26 cycles before the filter next reads them. The reciprocal chain has
3 spare cycles at M = 4, and at M = 5 and 6 it sets the start of the gain
step. Two assertions in ``irc_rls`` check that no update starts while another
or a seed is running, and that no update runs past cycle 16 of the next slot.

Size
----

The RLS multiplier count ``RLS_MULTIPLIERS`` (4 to 6) is the sizing
parameter. The plan assumed about 38,000 placed cells. The first full
synthesis at 4 multipliers, the lowest count accepted, already gives 42,993
cells and 389,157 um2 of standard cells, so the count stays at 4. Each
further multiplier adds about 3,300 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Cells
     - Source
   * - ``irc_rls`` (4 multipliers)
     - 28,843
     - Flow synthesis of the unit alone
   * - ``irc_trellis``
     - 4,640
     - Unit synthesis, delay-driven ABC
   * - ``irc_st_filter``
     - 2,753
     - Unit synthesis
   * - ``irc_burst_buffer`` and ``irc_buffer_pair``
     - 1,790
     - Unit synthesis, macros and ties excluded
   * - ``irc_training``
     - 1,078
     - Unit synthesis
   * - ``irc_regenerator``
     - 889
     - Unit synthesis
   * - ``irc_axi_regs``, ``irc_status_flags``, ``irc_config_shadow``
     - 527
     - Unit synthesis
   * - ``irc_sequencer``, ``irc_softbit_out``
     - 334
     - Unit synthesis
   * - Whole block, flat
     - 42,993
     - Flow synthesis (run ``grt-speed-d50``), synthesis buffers included

The unit figures come from separate syntheses and add up to about the flat
count without its 2,200 or so synthesis buffers. Earlier records quoted
40,814 as the synthesized count, but that figure is the number of drivers
that the first repair in global placement checked, not a cell count. The RLS
engine is 28,843 cells against its estimate of 16,500, 1.75 times, mostly in
the four lanes: each two-stage multiplier alone is about 3,300 cells, and the
12:1 operand selection, gains, weights and split accumulators make most of
the rest.

Scan, the clock tree, repair, hold cells and antenna diodes bring the count
to the placed total below. ``scripts/cell_classes.tcl`` sorts every placed
instance of a database into one class and fails on an instance that no rule
covers. Taps, fill and the macros are not counted.

.. include:: cells.rst

The two large classes of run ``clean-46b``, set against the insertions
that its logs report: 4,617 repair buffers, where the repair after global
placement inserted 3,644 (4,638 slew and 237 capacitance misses, on nets
that cross the 2.5 mm core between the macro rows and the logic band), the
repairs at global route 420, the ECO 62, and the flow's own scripts placed
336 SRAM input drivers and 142 port buffers; and 4,224 antenna diodes, where
global routing inserted 4,008 (ten passes, 2,328 of them in the pass with a
30% margin), detailed routing 10 and the ECO's antenna passes 94. The counts
by origin add up to within 1% (buffers) and 3% (diodes) of the classes;
the difference was not traced. Each inserted cell answers a slew,
capacitance, timing or antenna miss that the run reported, so neither class
pads the design.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Clock
     - Port
     - Period
     - Source
   * - ``clk``
     - ``clk``
     - 12.5 ns
     - Core clock
   * - ``axi_clk``
     - ``axi_clk``
     - 25 ns
     - Divided from the core clock outside the block, rising edges with
       every second ``clk`` rising edge

``axi_clk`` is defined at its port with the divided clock's phase, so paths
between the two clocks are timed as synchronous and need no synchronizer.
The AXI domain holds the handshake and the register file. The core copies
the configuration at strobes and owns the status, which the AXI read path
reads directly. Every flop whose output crosses to the other clock changes
only at an edge of its own clock. Its reset comes from a copy of the reset
synchronizer output registered on that clock, so every bit of a crossing
register takes the reset at the same edge. Its enables and data come only
from flops that the asynchronous reset cannot move between edges. The AXI
handshake flops are cleared asynchronously, so the register file takes a
write at the edge after its handshake, from one flop that samples the
handshake and from copies of the held address, data and strobes. A write
whose handshake meets the fall of ``axi_rst_n`` then reaches every bit of a
register or none. The AXI side sees
the core reset through ``core_reset_active``, which can rise up to one ``clk``
cycle after ``rst_n`` falls. A status access is therefore answered one
``axi_clk`` cycle after its handshake at the earliest, when that flag covers
the handshake edge. The setup and hold uncertainty between the two clocks
includes the 0.25 ns that the integration notes allow between the two clock
pins.

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 50
ns. Every flip-flop is a mux-D scan flop. The clock gates are
``sky130_fd_sc_hd__sdlclkp_1`` cells with ``scan_en`` on their SCE pin, and
``test_mode`` makes the reset synchronizer outputs follow the reset pins.
There are eight chains: chains 0 to 6 hold the ``clk`` domain and chain 7 the
``axi_clk`` domain, so no chain changes clock and no lockup latch is needed.

Clock tree
----------

``clk`` enters at the south gap and ``axi_clk`` at the north gap. The
``clk`` tree reaches the ungated registers, the clock pins of the four RLS
bank clock gates and the ``clk0`` pins of the eight SRAMs, and each gate
drives the registers of its bank. The ``axi_clk`` tree reaches the AXI
registers only. Both trees are built by the stock builder in the tree step
and balanced afterwards by the project's scripts. The scripts find every
group by structure, so they do not depend on the outline. Planned clock and
reset trees, which build the register tree without the gates and SRAMs and
graft those on afterwards, are kept outside the build in
``flow/planned_trees``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What it does
   * - Gate placement (``flow/clock_gates.tcl``, ``PRE_CTS_TCL``)
     - Each clock gate is moved to the centroid of the pins on its gated
       net, and the placement is legalized. The gates stay on ``clk``. The
       step stops if it finds no gate or a gate that clocks no register.
   * - The tree (stock ``clock_tree_synthesis``)
     - The builder runs with ``CTS_ARGS`` from ``flow/config.mk``: sink
       clustering, repair of the clock nets and ``-dont_use_dummy_load``.
       Cluster size, cluster diameter and buffer cells are the builder's own
       choice, and no dummy load is added. The step's own timing repair is
       skipped (``SKIP_CTS_REPAIR_TIMING``), because it would run before the
       constraints are read again on the built tree.
   * - Root buffers (``flow/clock_balance.tcl``, sourced from
       ``flow/cts.tcl``)
     - A ``clkbuf_16`` is placed at each clock pin, inside the core, to
       drive the wire to the tree, because the builder puts its root at the
       centroid of the sinks and leaves that wire to the pin. The root
       buffers are kept from later changes and fixed in place.
   * - Gate branches
     - The mean latency of the ungated ``clk`` registers is the reference.
       Each gate gets a chain of delay buffers ahead of its clock pin until
       the mean latency of its registers reaches the reference. A gate
       whose registers arrive more than 0.05 ns after the reference is
       reported (FLW 934) and left as it is.
   * - Early leaves
     - A leaf net of ungated registers whose mean latency is more than
       0.2 ns below the reference gets a chain ahead of its registers.
       Smaller gaps are left, since every chain costs a legalization.
   * - SRAM clocks
     - Each ``clk0`` is matched to the mean latency of the ``clk`` registers
       that drive the macro's inputs and capture its outputs. A pin more than
       0.05 ns late is moved up the tree one buffer at a time, to the input
       net of its driver, and is then delayed to the target.
   * - ``axi_clk``
     - The loads of the ``axi_clk`` root buffer are delayed until the mean
       latency of the ``axi_clk`` registers reaches that of the ``clk``
       registers they exchange data with, because the two clocks are timed
       as synchronous.
   * - Repair (``flow/cts.tcl``)
     - The constraints are read again with propagated clocks, setup and
       hold are repaired on placement parasitics with the 0.05 ns hold
       margin of ``HOLD_SLACK_MARGIN``, and the placement is legalized.
   * - ECO stage (``flow/eco.tcl``)
     - Clock buffers that drive nothing are removed, clock delay buffers
       are sized up and launch registers of failing paths get a clock
       buffer of their own, as described below.

Every delay chain is grown the same way, from ``clkbuf_4`` cells named
``clock_delay_buf``. One buffer is inserted and its delay measured, further
buffers are added in steps of that delay until the mean latency of the
branch is within half a step of its target, and a first buffer that
overshoots by more than it gains is removed again. No chain is started for a
branch within 0.05 ns of its target, and a chain stops growing at 40 buffers.
In run ``route-d30``, whose trees were not balanced against each other, the
``axi_clk`` tree was about 3.5 ns shorter than the ``clk`` tree at ss.

The platform applies the clock layer range from ``MIN_CLK_ROUTING_LAYER``
(met3) to ``MAX_ROUTING_LAYER`` (met4) when the floorplan is made. Neither
``flow/groute.tcl`` nor the stock global route sets it again. The ECO stage
sets the same range for the nets that it routes again.

After detailed routing the ECO stage repairs on an extraction of the routed
database and routes again only the nets it changes, so the clock wires stay
as extracted. Each round first removes every clock buffer that drives
nothing, and then any buffer that this leaves without a load. The balance
step leaves such buffers when it moves an SRAM clock pin up from the tree
step's delay buffer that drove it alone. Every round but the last chooses two kinds of clock change on
its final extraction, and the next round makes them before any parasitics
are set:

* A clock delay buffer whose load pins exceed 0.22 ns of slew at ss takes
  the next ``clkbuf`` size, up to ``clkbuf_16``. Sign-off allows 150 ps at
  register clock pins at tt, which is about 0.245 ns at ss on these nets, and
  resized registers add to the load.
* A register that launches a failing setup path can take its clock from a
  ``clkbuf_4`` of its own, placed at the register with the register as its
  only load. The new buffer is driven from the input net of the register's
  leaf buffer or from the input net of the buffer above it. The gain of a
  level is the register's clock arrival less the arrival at that input, less
  0.25 ns for the new buffer at ss. The register climbs only while its own
  inputs keep 0.2 ns of slack for the earlier edge, and no further than the
  first level whose gain leaves the path 0.1 ns of positive slack. A register
  is moved once, and hold on its paths is repaired in the round that moves
  it.

A register is never hung directly on a net above the leaves, since the slew
there is too high for a clock pin. In run ``signoff-r16`` the two registers
that were moved that way read 158.1 ps at tt. Each round reads the slew at
the clock pin of every moved register on its extraction and stops the stage
if one exceeds 0.20 ns at ss. That is about 127 ps at tt, since tt slews on
the tree's nets are about 0.63 of those at ss (run ``r16``).

In run ``release-1.1`` the balance step ended on placement parasitics
with::

   clock latency: ungated 4.543 ns, gated 4.581 ns, axi_clk 4.668 ns against 4.548 ns

Its insertion delays on sign-off's parasitics are listed in
``doc/clocks.rst``.

The skew budget follows from the hold of a scan link, a flop's Q wired to
the next flop's SCD. At ff, ``sdfxtp_1`` has a clock-to-Q delay of 0.167 ns
and an SCD hold of at most -0.051 ns. With the 0.95 early derate and the
0.05 ns hold uncertainty, such a link holds without a hold cell against a
capture clock up to 0.95 x 0.167 + 0.051 - 0.05 = 0.160 ns late, and the
0.05 ns hold margin of the repair after the tree leaves 0.11 ns. The ``clk``
flop skew at ss is 2.4 times that at ff in run ``route-d30`` and 2.8 times
in run ``clean-46b``. At 2.5 times, the target is 0.27 ns of ``clk``
register skew at ss. The budget is optimistic in three ways: the ratio can
fall below 2.5, the repair after global routing keeps 0.10 ns, and the
derate on the unshared part of two clock paths is left out. With those, a
link holds without a hold cell only to about 0.13 ns of skew at ss.

The steps above balance mean latencies and do not aim at this target. The
``clk`` flops of run ``release-1.1`` spread 0.852 ns at ss (``make
clock-report``; 0.968 ns in ``clean-46b``), and every scan
link whose capture clock is later than its budget is given hold cells by
the repair.

``make clock-report`` reads the final database with its extracted
parasitics, or with placement estimates when none are given, in both modes
at ss, tt and ff. For each clock it gives the minimum, mean and maximum
latency and the skew of the flops and of the SRAM clock pins, where latency
is the late arrival of the rising edge. It also counts the tree cells of
each clock by type, its depth and its delay cells, and reports the
utilization. It fails when a clock reaches no flop or a tree cell drives
nothing. ``make clock-power`` gives the clock network's power at tt, with
data quiet and the clock gates open, split into root and trunk, delay
buffers, gate branches, leaf buffers, cells that drive nothing, flop clock
pins and SRAM clock pins.

Reset distribution
------------------

Each reset pin is released through a two-flop synchronizer in its own clock
domain (``irc_reset_sync``), whose output passes a mux that selects the pin
itself when ``test_mode`` is 1. The two outputs, ``rst_n_core`` and
``rst_n_axi``, reset the logic of their domains. The flow builds no reset
tree. The reset nets are ordinary signal nets, buffered by the stock repair
in the same way as every other net.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Reset nets
   * - After global placement (stock resize step)
     - ``repair_design`` buffers each net to the SDC's 1.0 ns slew limit and
       the library's capacitance limits. ``flow/resize.tcl`` lifts the case
       analysis on ``test_mode`` for this repair only, since
       ``repair_design`` skips nets under case analysis and ``test_mode``
       runs from the south gap to both synchronizers.
   * - Tree step
     - The repair after the tree works on propagated clocks and can resize
       the reset buffers like any other cell.
   * - Global routing
     - The stock repair aims 20% inside the slew and capacitance limits on
       global-route parasitics, and the antenna repair puts diodes on the
       reset nets where they need them.
   * - ECO stage
     - ``repair_design`` works with a 10% margin on the extraction of the
       routed database.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Budget at ss, 100 C, 1.60 V with 5% OCV
   * - Register to register, ``clk``
     - 12.5 ns less 0.375 ns uncertainty, about 10.5 ns of logic and wire
       after clock-to-output and setup
   * - SRAM read, macro capture to pair register
     - Data valid after the falling edge plus the macro's clock-to-output
       (0.48 ns typical with 10% derate), then about 5 ns to the pair
       register
   * - Pair register to staging register
     - Up to 1.3 mm of wire and one mux in a full cycle
   * - ``smp_*`` to the input register
     - 12.5 ns less the 4.4 ns input delay
   * - Output register to ``sb_*``
     - 12.5 ns less the 6.8 ns output delay, into 30 fF
   * - ``s_axi_*``
     - 10 ns input and output delay on the 25 ns period
   * - ``clk`` to ``axi_clk`` and back
     - One 12.5 ns cycle, less the 0.25 ns pin skew allowance on setup and
       hold
   * - ``scan_in``, ``scan_out`` in shift mode
     - 20 ns input and output delay on the 50 ns period

A full adder or a 4:1 mux takes about 1.2 ns at the slow corner, so every
adder longer than a few bits is written as carry-save or carry-select
logic, and each 24 by 24 multiplier is two stages. Scan muxes, clock gates
and 5% OCV are in every figure from the first placement.

Floorplan
---------

One 256x32 macro is 479.78 by 397.5 um, 190,713 um2, so the eight macros are
1,525,700 um2. Synthesis with the speed script gives 389,157 um2 of standard
cells (run ``grt-speed-d50``). At 46% starting utilization the core is
(389,157 + 1,525,700) / 0.46 = 4,162,733 um2, which at 1.5 to 1 is 2,498.8 by
1,665.9 um. The floorplan script computes this outline from the frozen area
(``FREEZE_AREA_UM2`` in the flow configuration) and puts it on the placement
grid, so a later netlist keeps the outline:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Rule
     - Value
   * - Core height
     - nearest whole number of 2.72 um rows
     - 612 rows, 1,664.64 um
   * - Core width
     - 1.5 times the height, on the 0.46 um site grid
     - 5,428 sites, 2,496.88 um
   * - Core area and utilization
     -
     - 4,156,406 um2, 46.07%
   * - Top and bottom margins
     - four rows
     - 10.88 um
   * - Side margins
     - whole sites that bring the die to 1.5 to 1
     - 36 sites, 16.56 um
   * - Die
     -
     - 2,530.00 by 1,686.40 um, 4,266,592 um2, 1.5002 to 1

Each macro row keeps its top edge 0.8 um above a multiple of 6.9 um, an
offset at which rows of this SRAM route cleanly (sign-off tool notes,
"closing", section "sky130hd at size"). That alignment is taken inside the
10 um halo: each row is placed as close to its core edge as the grid allows, which
leaves at most 6.9 um between the macro and the core edge, and the halo
keeps cells out of that sliver. The outline never grows to align the macros.

The RTL is frozen as of commit 485d110, whose netlist is the one that
``route-d30`` placed and routed. The frozen netlist has 40,814 cells and
389,157 um2 of standard cells, so the outline above stands. The sign-off
configuration holds the die to this outline as goals, and the specification's
limits hold its area between 4,230,000 and 4,290,000 um2. From freeze on, an
RTL change needs a reason from a report, a review or a failing test. The
repaired RTL synthesizes to 1,924,469 um2 of cells and macros, 46.30% of the
same core.

The macros stand in two rows that face a central band. The north row holds
the main antenna's regions in R0, so their port 0 pins face south. The south
row holds the diversity antenna's regions mirrored (MX), so their pins face
north. In each row the even-timeslot pair is on the west and the
odd-timeslot pair on the east, with 60 um between the macros of a pair and
about 380 um at the centre. One row spans 4 x 479.78 + 2 x 60 + 380 = 2,419
um, which leaves strips of about 39 um at each end of the 2,497 um core. The
band between the rows is 1,664.64 - 2 x 397.5 less the two alignment slivers
(4.92 and 6.42 um) = 858.3 um high, about 2.14 mm2,
against 0.39 mm2 of cells, so the logic is placed at a target density of
0.30 to keep met1 and met2 routable (runs ``grt-area1`` and
``grt-speed-d50``). The AXI pins
and registers use the north gap, and the clock, reset and scan pins the
south gap. Macros sit within 6.9 um of the core edge, inside their halo, so
no short rows appear beside them.

Data flows west to east through the band. The input register and write
addressing sit at the west edge. Each pair read register sits at its pair's
data pins. The staging registers, filter, RLS engine and training unit sit at
the band centre, where reads from the west and east pairs meet. The trellis
and regenerator sit east of centre and the output register at the east edge.
Soft placement blockages keep the channels between the macros of a pair free
of logic.

Every SRAM address, control and data input that switches is driven by its
own ``sky130_fd_sc_hd__buf_12`` placed just outside the halo at the nearest
side that faces the core: ``din0``, ``addr0``, ``csb0`` and ``web0`` of port
0, 42 pins a macro and 336 in all. Port 1 is unused, so its address, chip
select and clock are tied, as is the write mask, and a constant needs no
driver. The output net of each buffer is kept from later repair. The macro's
Liberty limits its address and mask inputs to 0.04 ns of slew, which is the
last input-slew index of its tables, so any slew above it is extrapolated.
The strongest driver at a bare pin gives 0.045 ns at ss and 0.031 ns at tt
(run ``driver-slew``), so the 0.04 ns limit cannot be met at ss by any cell.
The flow's copy of the Liberty holds every SRAM input to 0.12 ns at every
corner instead, which leaves room for the wire from the buffer to pins on
the macro's side edges, and ``scripts/sram_slew.sh`` checks it on the final
layout at every corner. The ECO stage repairs a pin over that limit. A slow
edge into the driver gets a ``buf_8`` ahead of it, and the pin's net is
routed again inside one guide box on every layer between pin and driver,
with every net whose guides cross that box, because the global router can
send it along the crowded macro edge. A read data net whose load exceeds 90%
of the output pin's 0.02756 pF limit gets a ``buf_4`` beside the macro that
drives the net's loads. Sign-off holds the listed pins to the SDC's 1.0 ns.
SRAM setup and hold figures are extrapolated estimates.

Signals are routed on met1 to met4. The grid has met1 rails, met4 straps over
every standard-cell area (the band, both gaps and the strips at the row
ends) and met5 straps across the whole die, joined to the macros' met4 supply
pins. The grid is fed at the west and east ends of the met5 straps. Static
drop must stay within 3% of each rail at the typical corner, with each macro
counted at its Liberty power plus 5 mW.
