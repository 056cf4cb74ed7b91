Integration
===========

``irc_combiner`` is a hard block of about 2,550 by 1,700 um with signal
routing on met1 to met4 and its power grid on met4 and met5. The chip carries
three copies, one for each sector, each serving three transceivers with a
main and a diversity antenna.

Clocks
------

``clk`` is the 80 MHz core clock. ``axi_clk`` is a 40 MHz clock divided from
``clk`` outside the block, with its rising edges aligned with every second
rising edge of ``clk``. Paths between the two clocks are timed as
synchronous, with no synchronizer, so the alignment at the block's pins is
part of the timing contract.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requirement at the pins
     - Value
   * - ``clk`` period
     - 12.5 ns
   * - ``axi_clk`` period
     - 25 ns, rising edge with every second ``clk`` rising edge
   * - Skew between the ``clk`` and ``axi_clk`` pins
     - At most 0.25 ns either way, at every corner
   * - Clock transition at the pins
     - As from a ``sky130_fd_sc_hd__buf_4`` or stronger

The block's constraints add the 0.25 ns pin skew to the setup and hold
uncertainty of every path between the two clocks, in both directions. A chip
tree that cannot keep the pins within 0.25 ns of each other breaks hold on
the paths from status flip-flops into the AXI read register, and these
cannot be repaired once the block is hardened.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each is
released inside the block through a two-stage synchronizer in its own
domain. Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``axi_rst_n`` for
at least 4 ``axi_clk`` cycles, with both clocks running. The two resets may be
asserted and released in any order. Software should configure ``LAMBDA`` and
``TSC`` and, where the timeslot count must match the TDMA frame, write
``TS_LOAD`` before the first strobe after a core reset.

After ``rst_n`` rises, samples are dropped until the next accepted strobe.
The timeslot that this strobe starts is received whole and processed at the
following strobe.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Ports
   * - West
     - ``smp_valid``, ``smp_carrier``, ``smp_antenna``, ``smp_i``,
       ``smp_q``, ``smp_slot``. The down-converter abuts this edge.
   * - East
     - ``sb_valid``, ``sb_soft``, ``sb_carrier``, ``sb_burst``. The decoder
       sits across a routing channel.
   * - North
     - ``s_axi_*``, ``axi_clk``, ``axi_rst_n``, in the gap between the north
       macro pairs
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, in the gap between the south macro pairs

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Ports
     - Mode
     - Budget outside the block
   * - ``smp_*``
     - func
     - Input delay 4.4 ns after ``clk``
   * - ``sb_*``
     - func
     - Output delay 6.8 ns before ``clk``, into 30 fF
   * - ``s_axi_*``
     - func
     - Input and output delay 10 ns on the 25 ns ``axi_clk`` period
   * - ``scan_in``, ``scan_out``
     - shift
     - Input and output delay 20 ns on the 50 ns shift period

Delays count from the mean arrival of the clock at the block's registers, and
all other ports see a ``sky130_fd_sc_hd__buf_4`` driver and a 10 fF load.

Power
-----

The grid has met1 rails, met4 straps over every standard-cell area, and met5
straps across the whole die, joined to the SRAMs' met4 supply pins. The
supply nets are ``VDD`` and ``VSS`` at 1.8 V. The chip's met5 straps continue
the block's met5 straps at the west and east edges, and the grid is fed only
there. The static drop inside the block stays within the specification's 3%
of each rail at the typical corner. That figure counts each SRAM at 5 mW,
because the macros have no characterized power. The chip's own drop up to the
block edge comes on top of it, so the chip grid must keep its share within
the chip's budget.

Scan
----

There are eight chains of mux-D scan flip-flops. Chains 0 to 6 are in the
``clk`` domain and chain 7 in the ``axi_clk`` domain, so no chain changes
clock and no lockup latch is needed. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 50 ns. ``test_mode`` makes the
reset synchronizer outputs follow the reset pins, and clock gates are forced
open by ``scan_en``.
