Integration
===========

``irc_combiner`` is a hard block with signal routing on met1 to met4 and its
power grid on met4 and met5. The chip carries three copies, one for each
sector, each serving three transceivers with a main and a diversity antenna. Every copy is placed from the hand-off views
below and needs nothing else from the block's project.

The tables in this manual are generated from the final database, its sign-off
and its clock report, and each caption names the run that made it. Figures
that rest on the SRAM's typical-only Liberty are marked as estimates.

Hand-off views
--------------

All views are written from the one database and layout that sign-off passed.
The log of each view gives the run, the database with its SHA-256 and the
commit of the session that wrote it, and the LEF, Liberty, netlists and SDC
repeat these lines in a comment at the top.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``irc_combiner.gds``
     - Layout with metal fill on met1 to met5, the SRAM macros included
   * - ``irc_combiner.lef``
     - Abstract with the pins, the supply pins and the obstructions
   * - ``irc_combiner_<corner>.lib``
     - Timing model at ``ss_100C_1v60``, ``tt_025C_1v80`` and
       ``ff_n40C_1v95``, each written in a session of its own
   * - ``irc_combiner.v``
     - Logical netlist, without taps, fill, decap and diodes
   * - ``irc_combiner_physical.v``
     - Netlist with every cell and its supply pins, for LVS at the chip and
       for timing with the SPEF
   * - ``irc_combiner_<corner>.spef``
     - Parasitics of each corner, from the extraction rules and via
       resistances of sign-off
   * - ``irc_combiner_<mode>_<corner>.sdc``
     - Constraints of the ``func`` and ``shift`` modes at each corner, with
       no file sourced
   * - ``reports/``
     - Reports of the sign-off that passed this database, and the results of
       the block's own checks, listed in ``reports/index.rst``

The SPEF belongs with ``irc_combiner_physical.v``. The logical netlist lacks
the antenna diodes that the extracted nets reach, so OpenSTA finds those nets
only partly annotated on it. On the physical netlist every driver of a wire
is annotated. OpenSTA still lists the drivers that reach no wire as
unannotated: the supply ports, the unread AXI inputs, and outputs that drive
nothing, such as the unused tie outputs and the SRAMs' second read port. The
read-back sorts each listed driver and fails on any that drives a wire.

Hand-off reports
~~~~~~~~~~~~~~~~

``reports/index.rst`` names the run, the database and its SHA-256 and the
sign-off verdict, and marks the figures that are estimates because the SRAM
has a typical-only Liberty view (power, IR drop and paths through the SRAMs).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``reports/report.json``, ``reports/summary.txt``
     - Sign-off verdict and figures, and a short summary of them
   * - ``reports/timing/<mode>_<corner>/*.rpt``
     - Setup, hold, slew, capacitance and fanout reports for ``func`` and
       ``shift`` at each corner
   * - ``reports/drc*``, ``reports/lvs.txt``, ``reports/antenna*``
     - DRC marker databases and summary, LVS and antenna results
   * - ``reports/ir*``, ``reports/power.txt``
     - IR drop and power, both estimates
   * - ``reports/checks/``
     - Floorplan, X check, scan shift, clock report, clock slew and SRAM
       input slew results

Outline and pins
----------------

.. include:: outline.rst

The samples enter on the west edge and the soft bits leave on the east edge,
both on met3 and within the band between the two SRAM rows. The AXI pins,
``axi_clk`` and ``axi_rst_n`` are on met2 in the gap between the north SRAM
pairs, and ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan pins
are on met2 in the gap between the south pairs. The down-converter abuts the
west edge, and the decoder sits across a routing channel on the east edge.

.. include:: pins.rst

Keep-outs
---------

The LEF blocks li1 and met1 to met5 over the whole outline, so that the chip
places and routes nothing over the block. Around each pin the blockage is cut
back by the layer's minimum spacing, on both sides along the edge and towards
the inside, so that a chip wire can land on the pin from outside the outline.
The nwell and pwell layers are blocked over the whole outline as well.

The GDS holds metal fill on met1 to met5 between the block's own shapes, which
is why met5 is blocked between the supply straps too. Chip met5 straps must
end at the block's west and east edges on the feed points listed above.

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
     - At most that of a ``sky130_fd_sc_hd__buf_4`` driving the pin, as
       given in the second clock table

The block's constraints add the 0.25 ns pin skew to the setup and hold
uncertainty of every path between the two clocks, in both directions. A chip
tree that cannot keep the pins within 0.25 ns of each other breaks hold on
the paths from the status flip-flops into the AXI read register, and these
cannot be repaired once the block is hardened.

The block's trees start at the pins. Their insertion delay and skew come from
the final database at each corner.

.. include:: clocks.rst

The chip's tree must allow for the insertion delay of the block's own tree at
each corner. The hand-off SDC and the Liberty models count the port delays
from the clock edge at the block's clock pin, and include the insertion to
the mean of the port registers, so each SDC holds only at its own corner. The
clocks must be propagated when the hand-off SDC is used with the netlist and
SPEF.

Timing models and on-chip variation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the block with a 5% derate on every cell and net delay (0.95
early, 1.05 late, and 0.90 and 1.10 on the SRAMs). OpenSTA's
``write_timing_model`` sets the derates aside while it builds a model, so its
setup and hold arcs leave out 5% of the clock insertion and of the path from
the pin, which made the boundary up to 0.314 ns optimistic at
``ss_100C_1v60``. The Liberty models are therefore written in two steps. The
model is written first, and its setup and hold arcs are measured again without
derates, which must reproduce them within 1 ps. They are then measured with
sign-off's derates and with the SDC's ``sky130_fd_sc_hd__buf_4`` driving each
input, clock pins included, and the derated values replace them. The driver's
own delay is left out, because the chip adds it at the pin.

The chip applies on-chip variation to the block's arcs as follows, so that
nothing is counted twice:

- The setup and hold arcs already hold the block's derates. Set no
  ``-cell_check`` derate on the block's cell.
- The clock-to-output arcs hold the late derated delay divided by 1.05. Give
  the block's cell the same 0.95 early and 1.05 late ``-cell_delay`` derates
  that the hand-off SDC sets, so that they come back to sign-off's values.
  The early value is then no later than sign-off's at any output, because
  every output path has one route from the clock pin.

Read back this way under a test top, the views of run ``release-1.1`` lie
within 4 ps of sign-off at 34 of the 36 port groups and corners of both
modes, 31 of them within 1 ps. The ``sb_*`` output hold reads up to
12 ps lower from the views than from sign-off (at ff), so the views are
pessimistic there by that much (record
``runs/handoff-readback-release-1.1.rst``). A chip that applies a larger
derate to the block's cell makes only the clock-to-output arcs slower.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is released
inside the block through a two-stage synchronizer in its own domain, so the
logic leaves reset two cycles of its clock after the pin rises. The wire from
each reset pin to its synchronizer is held to 5 ns. Both clocks must run while
a reset is low.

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
       AXI accesses to the status registers (0x14 to 0x28) wait until the
       core reset has ended, and configuration registers stay accessible.
       Samples are dropped until the next accepted strobe after the release.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Clears the AXI handshake and the register file to its reset values.
       The core keeps running with its shadow copies, and takes the register
       defaults from the next strobe on.

``rst_n`` clears the ``sb_*`` register asynchronously, so ``sb_*`` can change
between ``clk`` edges as ``rst_n`` falls. The decoder must discard the burst
that was being sent.

The two resets may be asserted and released in any order. After a core reset,
software should configure ``LAMBDA`` and ``TSC`` and, where the timeslot count
must match the TDMA frame, write ``TS_LOAD`` before the first strobe. The
timeslot that this strobe starts is received whole and processed at the
following strobe. With ``test_mode`` at 1 the synchronizer outputs follow the
reset pins directly. That path is timed in neither mode, so in test mode a
reset pin must be released only while both clocks are stopped.

Power
-----

The supply nets are ``VDD`` and ``VSS`` at 1.8 V. The grid has met1 rails,
met4 straps over every standard-cell area and met5 straps across the whole
die, joined to the SRAMs' met4 supply pins. The block is fed only at the west
and east ends of its met5 straps, which the supply pin table lists. The chip's
met5 straps must continue these straps at both edges, and the drop below is
measured with ideal supplies at exactly these feed points.

.. include:: power.rst

The chip grid must keep its own drop up to the feed points within the part of
the 3% limit that the block leaves, given in the last but one column of the
drop table.

Estimates
---------

The SRAM ``sky130_sram_1kbyte_1rw1r_32x256_8`` has a typical-only Liberty
view, which every corner uses. The following figures are estimates for that
reason:

- every arc and check of the Liberty models that passes through an SRAM, as
  each model file states in its header comment,
- the SRAM rows of the clock insertion table,
- the SRAM power and the static drop, for which each SRAM is counted at the
  power given in the power table.

No path from a block input or to a block output passes through an SRAM,
because every input is registered at the block edge and every output comes
from a flip-flop.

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
all other ports see a ``sky130_fd_sc_hd__buf_4`` driver and a 10 fF load. The
hand-off SDC gives these budgets as numbers at each corner.

Scan
----

There are eight chains of mux-D scan flip-flops. Chains 0 to 6 are in the
``clk`` domain and chain 7 in the ``axi_clk`` domain, so no chain changes
clock and no lockup latch is needed. In shift mode ``scan_en`` and
``test_mode`` are 1, both resets are held high, and both clocks run at the
shift period. Clock gates are forced open by ``scan_en``. Chain ``n`` runs
from ``scan_in[n]`` to ``scan_out[n]``.

.. include:: scan.rst

In functional mode ``scan_en`` and ``test_mode`` must be tied to 0.
