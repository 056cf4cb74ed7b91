Interface
=========

``irc_combiner`` has a sample input on the west edge, a soft-bit output on
the east edge, an AXI4-Lite slave on the north edge, and clocks, resets and
scan on the south edge. Every input is registered at the block edge and every
output comes from a flip-flop. Times are given in ``clk`` cycles of 12.5 ns
unless stated otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 80 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``axi_clk``
     - 1
     - in
     -
     - AXI clock, 40 MHz, rising edges aligned with every second ``clk``
       rising edge
   * - ``axi_rst_n``
     - 1
     - in
     - async
     - AXI reset, active low
   * - ``smp_valid``
     - 1
     - in
     - ``clk``
     - Sample present
   * - ``smp_carrier``
     - 2
     - in
     - ``clk``
     - Carrier 0 to 2. A sample tagged 3 is dropped and flagged.
   * - ``smp_antenna``
     - 1
     - in
     - ``clk``
     - 0 for the main antenna, 1 for the diversity antenna
   * - ``smp_i``, ``smp_q``
     - 16 each
     - in
     - ``clk``
     - Signed sample, two's complement
   * - ``smp_slot``
     - 1
     - in
     - ``clk``
     - Timeslot strobe, taken on its rising edge
   * - ``sb_valid``
     - 1
     - out
     - ``clk``
     - Soft bit present, one cycle per bit
   * - ``sb_soft``
     - 6
     - out
     - ``clk``
     - Signed soft bit, positive for bit 0
   * - ``sb_carrier``
     - 2
     - out
     - ``clk``
     - Carrier of the soft bit
   * - ``sb_burst``
     - 3
     - out
     - ``clk``
     - Timeslot count, modulo 8, of the timeslot in which the burst was
       received
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 98 pins
     - both
     - ``axi_clk``
     - AXI4-Lite slave, 8-bit address, 32-bit data, no protection signals
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - static
     - Scan shift enable and test mode. Both are 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - ``clk``, ``axi_clk``
     - Scan chains 0 to 6 on ``clk``, chain 7 on ``axi_clk``

Sample input
------------

At most one sample arrives per cycle. A sample is identified by its carrier
and antenna, and the samples of one carrier and antenna in one timeslot form a
stream. Sample k of a stream is the k-th sample of that stream after the
accepted strobe, and symbol k of the burst. A stream holds up to 160 samples.
Further samples in the same timeslot are dropped and set
``STATUS.stream_overflow``. A stream shorter than 160 samples reads as zero
beyond its last sample. A sample with carrier 3 is dropped and sets
``STATUS.bad_carrier``.

The strobe marks the start of a timeslot. Edge E is the rising ``clk`` edge at
which the input register captures ``smp_slot`` high after a low. A strobe is
accepted unless it comes less than 23,075 cycles after the last accepted
strobe, in which case it is ignored and sets ``STATUS.early_strobe``. A strobe
held high for several cycles counts once.

Each accepted strobe starts reception of a new timeslot and starts processing
of the timeslot received before it. Samples that arrive before the first
accepted strobe after a core reset are dropped, and the timeslot that this
strobe starts is the first to be processed. A sample in the same cycle as an
accepted strobe belongs to the new timeslot.

Soft-bit output
---------------

Each burst gives 116 soft bits: bit j for j = 0 to 57 is data symbol j + 3,
and bit j for j = 58 to 115 is symbol j + 29, so the stealing flags at symbols
60 and 87 are included. The bursts of the three carriers leave one after
another in carrier order during the next timeslot. Bit j of carrier c leaves
at a fixed edge after the strobe E that starts processing:

.. math::

   T(c, j) = E + \mathrm{SB\_OFFSET} + 14976\,c + 96\,\mathrm{slot}(j)

with slot(j) = 33 + j for j < 58 and slot(j) = 39 + j otherwise.
SB_OFFSET is 88. No data value moves these edges. Between soft bits,
``sb_soft``, ``sb_carrier`` and ``sb_burst`` hold the values of the last soft
bit, and a core reset sets them to 0. A burst whose processing
is abandoned by an overrun stops sending at the accepted strobe, and no
partial soft bit is sent.

Registers
---------

The register file is in the ``axi_clk`` domain. Status registers (0x14 to
0x28) live in the ``clk`` domain and are read directly by the AXI read path.
Every access completes with OKAY unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x49524331
     - Block identifier
   * - 0x04
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``enable``. A timeslot is processed only if ``enable`` was set at
       its reception strobe.
   * - 0x08
     - ``LAMBDA``
     - RW
     - 0x0000FAE1
     - [15:0] forgetting factor, value LAMBDA / 65536 (default 0.98)
   * - 0x0C
     - ``TSC``
     - RW
     - 0x00000000
     - [2:0] training sequence code of carrier 0, [6:4] carrier 1, [10:8]
       carrier 2
   * - 0x10
     - ``TS_LOAD``
     - RW
     - 0x00000000
     - [2:0] value, [31] ``pending`` (read only). A write with ``wstrb[0]``
       set sets ``pending``, and the next accepted strobe loads the timeslot
       count with the value and clears ``pending``.
   * - 0x14
     - ``TS_COUNT``
     - RO
     - 0x00000000
     - [2:0] timeslot count of the timeslot being received
   * - 0x18
     - ``STATUS``
     - W1C
     - 0x00000000
     - [0] ``overrun``, [1] ``early_strobe``, [2] ``bad_carrier``, [3]
       ``stream_overflow``
   * - 0x1C
     - ``LEVEL``
     - RO
     - 0x00000000
     - [3:0], [7:4], [11:8] input shift chosen for the last burst of carriers
       0, 1 and 2, also of a burst that an overrun then abandons
   * - 0x20, 0x24, 0x28
     - ``RESIDUAL0`` to ``RESIDUAL2``
     - RO
     - 0x00000000
     - Sum of the error magnitudes over the RLS updates of the last burst of
       carriers 0, 1 and 2, saturating at 2^32 - 1

Unused bits read as zero and ignore writes. ``wstrb`` selects the bytes of RW
registers and of a ``STATUS`` clear. Address bits 1:0 are ignored. A read of
an address that is not in the table returns zero with SLVERR. A write to such
an address or to a read-only register is ignored and answered with SLVERR.
A write takes effect at the ``axi_clk`` edge after its handshake. The
response of a write to ``CTRL``, ``LAMBDA``, ``TSC`` or ``TS_LOAD`` is first
high at that edge. A ``STATUS`` write is a status access, which is answered
one ``axi_clk`` cycle after its handshake at the earliest, so its
``s_axi_bvalid`` is first high one edge later, at the earliest.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``LAMBDA`` and ``TSC`` are copied into a reception shadow at the
strobe that starts the reception of a timeslot, and from there into a
processing shadow at the strobe that starts its processing. A write therefore
applies to the bursts received from the next timeslot on, and the bursts
already received keep the settings they were received with.

Timeslot count
~~~~~~~~~~~~~~

After a core reset the count is 0 and no load is pending. A ``TS_LOAD`` write
made while ``rst_n`` is low stays pending. For a write at the first
``axi_clk`` edge after ``rst_n`` falls the outcome is free. The first accepted
strobe starts reception with count 0, or with the ``TS_LOAD`` value when a load
is pending. Each later accepted strobe increments the count modulo 8, or loads
the pending value. ``sb_burst`` of a burst is the count of the timeslot in
which it was received.

Concurrent requests
-------------------

A configuration read returns the value at its address handshake.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - AXI read and write of one register in one ``axi_clk`` cycle
     - The read returns the value from before the write.
   * - ``STATUS`` write-one-to-clear and a hardware set of the same flag
     - The clear acts in exactly one ``clk`` cycle. A set in either ``clk``
       cycle of the clear's ``axi_clk`` cycle leaves the flag set.
   * - AXI access to a status register (0x14 to 0x28) while the core is in
       reset
     - The access waits, with its ready or response held low, until the core
       reset has ended, and then completes. Configuration registers stay
       accessible.
   * - ``TS_LOAD`` write in the cycle of an accepted strobe
     - The order is free. The value is loaded either at this strobe or at
       the next one, and ``pending`` shows which.
   * - Buffer write and read on one macro
     - Cannot occur. Writes go to the parity being received and reads to the
       parity being processed. At an overrun the processing parity changes
       in the strobe's cycle, before the first write of the new timeslot
       reaches a macro. An RTL assertion checks that no macro sees both in
       one cycle.
   * - Strobe while processing is active (overrun)
     - The strobe is accepted, the unfinished bursts are abandoned,
       ``STATUS.overrun`` is set, and processing of the timeslot just
       received starts.
   * - Strobe or sample while ``rst_n`` is low
     - Dropped. After the release, samples are dropped until the next
       accepted strobe.
   * - Write whose handshake edge meets the fall of ``axi_rst_n``
     - The write takes effect in every bit of its register or in none, and
       ``STATUS`` keeps its flags unless the write clears them. A write is
       dropped when the reset falls before its handshake edge.
   * - Strobe or sample while only ``axi_rst_n`` is low
     - Taken as usual. The core keeps its shadows and uses the register
       defaults from the next strobe on.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low time
     - Effect alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears the sequencer, the buffer counts and pointers, the training
       unit, filter, trellis, regenerator, RLS, status flags and the output.
       Processing resumes for the first timeslot received whole after the
       release.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Clears the AXI handshake and the register file to its reset values.
       The core keeps its shadow copies until the next strobe.

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain, so the logic leaves reset two cycles of its
clock after the pin rises. A strobe can be taken from the third rising ``clk``
edge after ``rst_n`` rises, and one held high through the release counts as a
rising edge there. The minimum low times cover the synchronizer and one more
stage. No port accepts a transfer while the logic behind it is in reset.
