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
     - Seed Q, s and w. The trellis and regenerator take the channel
       estimate.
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
edge E+8 if it is enabled.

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
