Design review
=============

The plan was worked through case by case against the requirements: normal
operation, limits, errors and mode changes, and the timing and power budgets.
Each row gives the case that failed, how serious it was, what the plan does
about it, and the test or run that covers it. Where a case is covered by a
run that has not passed yet, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The RLS update needed about 340 products, 78 of them scaling P by
       1/lambda. With the dependent chain and 20-entry banks it took 103 to
       106 cycles, so 468 updates per timeslot needed about 48,200 cycles.
     - Serious
     - P is kept as s times Q with one scalar s. Each entry takes one product
       and the 1/lambda scaling falls on s, with a doubling shift at
       write-back when s reaches 2. About 265 products and 85 cycles.
     - The cycle-by-cycle schedule in the plan, the model's schedule test at
       4, 5 and 6 multipliers, the RTL assertion on the update window, and
       the bench's ``slot_cycles`` figure.
   * - The trellis releases decisions D symbols late, so in the slot of
       symbol n only e(n-D) existed while the gain was k(n). Every
       decision-directed update mixed two symbols.
     - Serious
     - The RLS runs D = 4 symbols behind the filter on x(n-D), re-read from
       the burst buffer into a lag window, so gain and error belong to one
       symbol.
     - Model test of falling residual energy with an interferer; the bench's
       bit-exact workload run.
   * - A write-one-to-clear lasted one ``axi_clk`` cycle, two ``clk`` edges.
       A flag set at the first edge was cleared at the second.
     - Serious
     - The clear acts in exactly one ``clk`` cycle, and a set in either
       ``clk`` cycle of the write leaves the flag set.
     - Bench run ``w1c``.
   * - With a 4-tap target, symbols 61 to 63 depend on data bits 58 to 60,
       and symbols 0 to 2 on bits before the burst.
     - Moderate
     - Training runs on midamble symbols 64 to 86. The halves run over
       symbols 3 to 63 and 87 to 147 from states fixed by known bits.
     - Model burst schedule; model test on a known channel.
   * - Rows in the north and south macro gaps and at the row ends had no
       met4 straps, so met5 could not reach their met1 rails.
     - Moderate
     - Met4 straps over every standard-cell area.
     - Floorplan check in CI (every row reaches met5) and the flow's supply
       check.
   * - Asserting one domain's reset just before a strobe or clear changed
       the other domain's inputs between edges.
     - Moderate
     - Every flop whose output crosses to the other clock takes its reset
       from a copy of the synchronizer output registered on its own clock,
       so all bits of a crossing register take it at the same edge. Port
       handshakes are cleared asynchronously, so the register file takes a
       write one ``axi_clk`` edge after its handshake, from flops that only
       change at edges.
     - Bench runs ``reset_core``, ``reset_axi`` and ``reset_both``.
       ``make unit-axi``, where one member of a crossing group takes the AXI
       reset an edge late, and where the handshake flop of a write takes a
       reset that falls before the handshake edge only after that edge.
   * - A strobe held high for two cycles started two timeslots and threw
       away a whole one.
     - Moderate
     - The strobe is taken on its rising edge, and a strobe within half a
       timeslot of the last accepted one is ignored and flagged.
     - Bench run ``strobe``.
   * - AXI accesses to the core's status were accepted while the core was
       in reset.
     - Moderate
     - Status accesses wait until the core reset has ended. A status access
       is answered one ``axi_clk`` cycle after its handshake at the
       earliest, when ``core_reset_active`` covers the handshake edge.
       Configuration registers stay accessible.
     - Bench run ``reset_core``. ``make unit-axi``, with ``rst_n`` falling
       in each ``clk`` cycle around a status handshake.
   * - The cell value of 76,000 was read as twice the planned size.
     - Not adopted
     - The planned size stays 38,000 placed cells. The value is a ceiling on
       synthesis, because synthesis settings alone move the count by half.
     - Placed cell count in every run record.
   * - Choosing the multiplier count by size was read as adding logic to
       reach a size.
     - Not adopted
     - The multiplier count is the sizing parameter within the accepted 4 to
       6, and the schedule fits the slot at each value.
     - Model schedule test at 4, 5 and 6 multipliers.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - With D = 4, an error formed from a stored y(n-D) comes from the old
       weights. After a sudden interferer onset the next five updates each
       apply the full old error, 2.28 times the needed correction, which is
       worse than no update.
     - Serious
     - The RLS forms e = d(n-D) - w'x(n-D) with the current weights, using
       12 more products during the projection pass. There is no y delay
       line.
     - Model test ``test_review.py``: correction 1.00 against 2.29 to 2.36
       for the stale error, whose residual is 1.65 to 1.88 times that of no
       update.
   * - Hold between ``clk`` and ``axi_clk`` had no allowance for skew
       between the two clock pins, which come from separate chip trees.
     - Serious
     - The pin skew is limited to 0.25 ns in the integration notes and added
       to the setup and hold uncertainty between the two clocks in both
       directions.
     - The functional SDC and sign-off timing in every mode and corner.
   * - A 24-bit Q without an exponent cannot cover bursts from 2^6 to 2^14:
       P differs by 2^16 between them, and the strong burst's interferer
       direction falls below one LSB.
     - Serious
     - The training unit chooses a power-of-two input shift of 0 to 8 per
       burst from the midamble level, applied at the staging register, so
       every burst reaches the filter with its peak at 2^12 to 2^13.
     - Model test ``test_review.py``: 45, 31 and 33 bit errors of 2,320 at
       peaks 2^6, 2^12 and 2^14, and 1,223 at 2^6 with the shift forced to
       0. Bench run ``levels``.
   * - Nothing aligned the burst tag with the TDMA timeslot after a core
       reset, so tags could be wrong by a fixed offset for ever.
     - Serious
     - The ``TS_LOAD`` register loads the timeslot count at the next
       accepted strobe, and ``TS_COUNT`` reads it back. The tag is the count
       of the timeslot in which the burst was received.
     - Bench runs ``regs`` and ``workload`` (tags 6, 7, 0, 1 after a load of
       6).
   * - A training code written during timeslot n for timeslot n+1 was
       copied at the strobe that starts processing of timeslot n, so the
       bursts of n were correlated with the wrong code.
     - Serious
     - The configuration is copied at the strobe that starts reception and
       passed to processing at the next strobe.
     - Bench run ``tsc_change``, which fails with 346 mismatching soft bits
       on a single-stage shadow.

Layout review
-------------

The outline, the clock structure and the SRAM input drive were changed after
the first full pass, from the figures of runs ``signoff-eco4`` and
``eco4-d30``. The changed plan sections (Floorplan and Clock tree) were then
reviewed again, against the requirements alone. The rows are covered by
runs ``clean-46b`` and ``signoff-clean-46b``, the clean run of the closing
flow; run ``signoff-clean-46`` on the layout before it found the faults that
its record lists.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The core of 2,498.72 by 1,702.72 um held 1,914,857 um2 of cells and
       macros, 45.0% starting utilization, and the die of 2,518.96 by
       1,735.36 um was 1.452 to 1. The height search had added 13.5 rows
       (36.9 um) to align the macro rows.
     - Serious
     - The core is 612 rows by 5,428 sites (2,496.88 by 1,664.64 um, 46.07%,
       1.5000 to 1), with margins of four rows and 36 sites that make the die
       2,530.00 by 1,686.40 um, 1.5002 to 1. The macro alignment is taken
       inside the halo.
     - The floorplan check (starting utilization within 0.25 points of 46%,
       core and die within 0.5% of 1.5 to 1, height on the row grid) in CI,
       and sign-off's die width, height and area goals on run
       ``signoff-clean-46b``.
   * - The tree root's input read 0.789 ns of slew at ss from the wire
       between the south pin and the root. ``clk`` register skew was 0.81 ns
       at ss, with the gated RLS branches about 1.2 ns ahead of the
       ``clk_regs`` branch, which cost hold cells on the scan links between
       them. The ``axi_clk`` tree was 3.5 ns shorter than the ``clk`` tree
       although data crosses between them.
     - Moderate
     - Clock gates move to their registers before the tree. After it, root
       buffers stand at both clock pins. Delay chains bring every gated
       branch and every leaf more than 0.2 ns early to the mean of the
       ungated registers, and every SRAM clock pin and the ``axi_clk`` tree
       to the mean of the registers that each exchanges data with. The skew
       target of 0.27 ns at ss is derived from the scan link's hold budget.
     - ``make clock-report`` and ``make clock-slew`` on run ``clean-46b``, and
       sign-off's clock and hold checks on ``signoff-clean-46b``.
   * - SRAM address, control and data pins were driven over nets of up to
       573 um and read up to 0.859 ns of slew at ss (``scripts/sram_slew.sh``
       on ``eco4-d30``), far past the 0.04 ns at which the macro's tables
       end, while the constraint file claimed without a run that no cell
       meets 0.04 ns.
     - Moderate
     - Each untied SRAM input gets its own ``buf_12`` just outside the halo.
       Run ``driver-slew`` measured the best a cell gives at the bare pin
       (0.045 ns at ss, 0.031 ns at tt), and the pins are held to 0.12 ns in
       the flow's Liberty copy and by ``scripts/sram_slew.sh``. SRAM setup
       and hold figures are marked as extrapolated estimates.
     - ``scripts/sram_slew.sh`` on run ``clean-46b`` (and its failure on
       ``eco4-d30``), run ``driver-slew``.

The review of the changed sections against the requirements found these
cases.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The 0.04 ns limit on 96 address and mask pins (160 with port 1) is
       missed at ss by every cell, and the flow's 0.12 ns is three times the
       last characterized index.
     - Serious
     - No fix in the design: no cell reaches 0.04 ns at ss, so those pins are
       listed under ``[[timing.macro_pin]]`` with the measured figure, held
       to 0.12 ns by the flow and the own check, and every SRAM setup and
       hold figure is an extrapolated estimate. A tighter limit at tt alone
       cannot be written into the single Liberty copy that the flow reads at
       every corner.
     - Run ``driver-slew``; ``scripts/sram_slew.sh`` on ``clean-46b``.
   * - The section counted 440 driven pins, 55 a macro, although port 0 has
       only 46 inputs and port 1 was not balanced or placed for.
     - Moderate
     - Port 1 is unused and tied, so only the 42 switching inputs of port 0
       get a buffer (336) and ``clk1`` needs no balance. The section now says
       so.
     - The flow's buffer count check (FLW-911).
   * - Padding only delays early branches, so a late branch or a leaf left
       just inside the 0.2 ns window can leave up to 0.30 ns of skew.
     - Moderate
     - None in the scripts. The skew that results is measured at every
       corner by ``make clock-report`` and held by sign-off's clock check.
     - ``make clock-report`` on ``clean-46b``.
   * - The derivation leaves out the derate on the unshared clock path, and
       assumes that skew scales by 2.5 from ff to ss.
     - Moderate
     - The target is a budget, not a limit, and the tree steps do not aim
       at it. Hold is repaired with a margin on global-route parasitics and
       again on the extraction of the routed layout, and sign-off times every
       corner.
     - Sign-off hold at ff on ``signoff-clean-46b``.
   * - ``clk`` and ``axi_clk`` share no clock path, so the derate on both
       trees (about 0.14 ns at ff) eats the crossing's hold budget whatever
       the match.
     - Moderate
     - Crossings keep hold cells. The SDC carries 0.30 ns of hold
       uncertainty between the clocks, and the flow repairs it.
     - Sign-off hold in ``func`` on ``signoff-clean-46b``.
   * - Clock latency could eat the east output budget of 5.3 ns.
     - Moderate
     - None needed: the SDC sets every port delay relative to the mean clock
       arrival at the port registers, so latency does not enter the budget,
       and sign-off holds the port registers within 0.5 ns of that mean.
     - Sign-off port budgets and port skew.
   * - The outline is recomputed from the synthesized area, so 276 um2 more
       would give 613 rows and a die that the area limit still passes.
     - Moderate
     - The sign-off configuration holds the die width and height to 0.1 um
       windows, so any change of the outline fails sign-off.
     - Sign-off goals.
   * - The block takes the whole 3% drop although three copies share the
       chip grid.
     - Moderate
     - The integration notes give the block's own drop and its share of the
       3%, so that the chip grid is sized for the rest.
     - ``doc/integration.rst``, power.
   * - The band was stated as 870 um and 2.17 mm2, and the core area as
       4,156,378 um2.
     - Minor
     - Corrected to 858.3 um, 2.14 mm2 and 4,156,406 um2.
     - The section.

Clock and reset review
----------------------

These cases were found in the planned clock and reset trees, whose scripts
are kept outside the build in ``flow/planned_trees``. The flow builds both
clock trees with the stock builder, without dummy loads, balances them with
delay chains, buffers the reset nets with the stock repair and makes its
clock changes in the ECO stage (plan, Clock tree and Reset distribution).
Each row says what the flow does about its case, or that the fix is in the
planned trees alone. The figures in the cases come from trials of the
planned trees on release 1.0's placed database with placement parasitics
(record ``runs/clock-trials-1.1.rst``). Their runs cover no row:
``clock-f1`` stopped in its ECO stage before sign-off (record
``runs/clock-f1.rst``) and ``r11a`` at the reset tree's slew check (record
``runs/repair-layout.rst``).
Runs ``clean-46b`` and ``r16`` were built with the flow's tree and reset
steps and the builder's dummy loads. Release 1.1 (run ``release-1.1``) has
the tree without dummy loads and the ECO stage's ``clkbuf_4`` for each of
four launch registers.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The trim held leaf output slew to 0.25 ns at ss, taken as 0.13 ns at
       tt. The library's tt to ss slew ratio for the clock buffers is 0.63 to
       0.66, so a leaf at the limit read about 0.16 ns at tt before any
       routed wire, over the 150 ps that sign-off allows at register clock
       pins.
     - Serious
     - The trim is a step of the planned trees alone, where the limit is
       0.19 ns at ss (about 0.125 ns at tt) at every pin that a leaf drives
       and 0.30 ns at the level above. The flow sizes no tree buffer down.
       Its ECO stage gives the next size to a clock delay buffer whose load
       pins exceed 0.22 ns at ss, and stops if a register that it gave a
       ``clkbuf_4`` of its own reads more than 0.20 ns at ss at its clock
       pin.
     - Sign-off's clock check on ``release-1.1`` (133.9 ps at tt, the moved
       clock pins at 0.051 to 0.055 ns at ss), and on ``signoff-r16``, which
       failed only at the two registers that the ECO stage of ``r16`` hung
       directly on a net above the leaves (158.1 ps at tt).
   * - SRAM clock pins were grafted onto leaves up to 605 um away, two of
       them onto one leaf, since the ranking counted distance at 0.2 ns/mm.
       The stub slows the leaf's own registers and adds slew at their pins.
     - Serious
     - The flow grafts no SRAM clock pin. The pins stay in the tree that the
       builder makes for the gates and SRAMs, and the balance step matches
       each ``clk0`` with a delay chain at the pin, after moving a late pin
       up to the input net of its driver, one buffer at a time. In the
       planned trees, distance counts 0.8 ns/mm more in the ranking, and a
       net that carries an SRAM takes no second one.
     - ``make clock-report`` and ``make clock-slew`` on run ``clean-46b``.
   * - The skew target took a ss to ff ratio of 2.5 and the CTS repair's
       0.05 ns hold margin. The clock buffers scale 2.2 to 2.5, the repair
       after global routing keeps 0.10 ns, and the derate on unshared clock
       paths (about 0.14 ns at ff for links that split near the root) is left
       out, so a scan link holds without a hold cell only to about 0.13 ns
       of skew at ss.
     - Moderate
     - The target stays at 0.27 ns at ss, and the tree steps do not aim at
       it. Links with more than about 0.13 ns of skew take hold cells, which
       the repair inserts and the record counts.
     - Hold cell count in the record of run ``clean-46b``, ``make
       clock-report`` on it and sign-off hold on ``signoff-clean-46b``.
   * - Sizing down can only delay a subtree, so the early tail of the tree
       stays where the builder left it (2.97 to 3.06 ns against a mean of
       3.58 ns at ss in the trials).
     - Moderate
     - The flow sizes no tree buffer down. Ungated registers on one clock
       net, a leaf or a branching buffer, whose mean latency is more than
       0.2 ns below that of all ungated registers get a delay chain ahead of
       their clock pins. Registers under a clock gate move only with their
       whole branch. The rest of the spread is in the builder's upper
       levels, and the skew target is listed as missed with its figure.
     - ``make clock-report`` on run ``clean-46b``.
   * - The ``axi_clk`` chain is matched at ss only. Its delay cells scale
       2.67 from ss to ff against about 2.5 for the ``clk`` tree, so it runs
       early at ff. It could also overshoot, since a chain only grows.
     - Moderate
     - The coarse delay cells are in the planned trees alone. The flow's
       chain is of ``clkbuf_4``, like every delay chain. It is matched at ss
       and ends within half a step of its target, and a first buffer that
       overshoots by more than it gains is removed again. The crossings keep
       their 0.30 ns of hold uncertainty, and the flow repairs hold on them.
     - ``make clock-report`` at ss and ff on the routed database of
       ``release-1.0.1b`` (record ``runs/clock-f1.rst``) and sign-off hold in
       ``func`` on ``signoff-clean-46b``.
   * - The reset tree finds its driver as the one mux behind each
       synchronizer. A synthesis that merges or duplicates that mux leaves
       none or two.
     - Minor
     - The flow builds no reset tree and looks for no mux. The reset nets
       are ordinary signal nets, which the stock repair buffers from
       whatever drives them. The planned reset tree stops with an error
       (FLW 951) in this case.
     - Sign-off's recovery and removal slack on ``signoff-clean-46b``.
   * - The reset trees were built before the clock tree and kept from later
       repair. Their slew is checked on placement parasitics only (0.64 to
       0.75 ns at the mux and inverter), and recovery and removal are
       quoted with ideal clocks. Kept from repair, they also stopped the
       antenna repair of global routing (ODB-0373 on ``rst_n_core``).
     - Moderate
     - The flow builds no reset tree. The reset nets are buffered by the
       stock repair after placement, after the clock tree, in global routing
       with its antenna diodes, and in the ECO stage on the extraction of
       the routed layout. Sign-off's electrical check and its recovery and
       removal slack judge the routed nets.
     - Sign-off on ``signoff-clean-46b`` and ``signoff-r16``.
   * - The clock gates arrive 1.7 to 2.0 ns before their registers, which
       the enable paths from ungated registers lose, and ``sdlclkp_1`` is
       weak after moving up to 512 um.
     - Minor
     - Each gate is moved to the centroid of its registers before the tree,
       and the builder makes its branch below it. The enable paths are
       judged by sign-off's gating slack.
     - Sign-off slack on ``signoff-clean-46b`` and ``signoff-r16``.
   * - With ``test_mode`` at 1 the path from ``rst_n`` through the mux and
       the reset nets is timed in no mode.
     - Minor
     - The integration notes ask for the reset pins to be released in test
       mode only with both clocks stopped.
     - ``doc/integration.rst``, resets.

RLS formats review
------------------

The RLS formats were changed after bursts were found that the block
equalized wrongly at legal settings. The first three rows are those cases,
worked through the plan's formats. The changed sections of the plan were
then reviewed against the requirements, which gave the remaining rows.
``make sweep`` counts the bursts with a wrong decision by LAMBDA and noise
for the model and for the same receiver with a floating-point RLS, 60 bursts
a point (record ``runs/rls-formats.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - The pass-A sums h were saturated to v's 24 bits. Where large entries
       of Q cancel in Q x, h leaves that range although Q x does not, so
       x'Q x, beta, g and Q went wrong. About one noiseless burst in 10 to 40
       at the default LAMBDA decided wrongly (52 of 348 in one timeslot).
     - Serious
     - h keeps the accumulator's 32 bits and x'h is formed exactly from two
       products per index. Only v saturates, after pass B.
     - ``make unit-rls`` (h leaves 24 bits on 8 of 470 updates), the bench
       run ``decisions`` and ``make sweep``.
   * - Q's 24 bits held a range of 2,048 against a seed of 256. In a
       direction that the regressor barely excites P grows as lambda^-n, so
       Q was clipped within a burst at LAMBDA 0xF000 (11 of 12 noiseless
       bursts wrong) and x'Q x came out negative on 777 of 1,716 updates.
     - Serious
     - An update whose Q holds a diagonal entry of 1,024 or more uses
       lambda = 1.
     - ``make unit-rls`` (the limit acts on 130 of 470 updates), the bench
       run ``decisions`` at LAMBDA 0xF000 and ``make sweep``.
   * - A burst whose midamble peaks above 2^13 is not shifted, so with the magnitude of x
       above 1/2 the seed Q0 x already saturated v at the first training
       update (bursts with taps summing to 20,000 to 29,000).
     - Serious
     - Window samples are shifted right by xs = msb(L) - 12, limited to 0 to
       2, so the midamble's peak is at most 2^13.
     - The bench run ``decisions`` and ``make sweep``.
   * - A saturated v makes Q - g v' lose positive definiteness. A clean burst
       at LAMBDA 0x8000 reaches v = 201 at its third update, and x'Q x turns
       negative 16 updates later.
     - Serious
     - An update in which v saturates sets g to 0, keeps w and halves Q.
       At 0x8000 the model then fails 0 to 5 bursts of 60 per class against
       23 to 29 before.
     - ``make unit-rls`` (v saturates on 10 of 470 updates) and ``make
       sweep``.
   * - With xs = 2 the weights carry the factor 4, so their range of 8
       covers 2 in sample units. Cancelling a strong coherent interferer can
       need more.
     - Moderate
     - None in this release. On strong bursts (taps summing to 12,000) with
       a co-channel interferer at 0 and 6 dB below, a weight saturates on
       10 and 20 of 2,860 updates.
     - Not covered by a test. Listed as a known weakness.
   * - The lambda = 1 rule acts on the whole matrix. With a silent input it
       holds from the third to the twenty-third update to the end of the
       burst, so LAMBDA has no effect on the data symbols.
     - Moderate
     - Stated in the plan. The channel is taken as fixed within a burst.
       Directional forgetting would keep LAMBDA in effect and was not
       adopted.
     - ``make sweep``: no LAMBDA from 0xE000 up loses a decision against the
       floating-point RLS.
   * - The plan alone does not fix every rounding, table and width needed
       for a bit-exact model (seed table contents, Newton-Raphson widths,
       the M = 5 orientation table).
     - Moderate
     - The model in ``model/irc/rls.py`` is the bit-exact reference and the
       RTL is checked against it at every update. The seeds of Q, sinv and
       w are given in the burst schedule.
     - ``make unit-rls`` at M = 4, 5 and 6.
   * - A level of 32,768 gives x = -2^13 exactly, which "below 2^13" did
       not cover.
     - Minor
     - The plan says at most 2^13.
     - The plan.
   * - The margin between the last weight write and the next filter read
       was stated as 22 cycles. It is 26.
     - Minor
     - Corrected in the plan.
     - The plan.
