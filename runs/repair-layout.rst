repair-layout: laying out the repaired RTL
==========================================

The RTL was repaired in five places (RLS formats, the update in flight at an
overrun, the status answer as ``rst_n`` falls, the resets of crossing
registers and the ``RESIDUAL`` latch), and then once more in the AXI register
file (a write takes effect one ``axi_clk`` edge after its handshake), so the
block has to be laid out again from synthesis. Each run is a ``make final``
in a fresh clone on 8 threads, with the ECO stage on 14; a run that starts
from an earlier run's database says so.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Run
     - Commit
     - Result
   * - ``r11a``
     - 8f3c63e
     - Main's flow of the time, with the planned clock and reset trees.
       Synthesis gave 44,703 cells (1.0.1: 42,993). Stopped after 22
       minutes at the tree step's own reset-tree check.
   * - ``r10c``
     - da72dc0
     - Release 1.0.1's clock and reset steps. Setup -0.745 ns at ss after
       the tree step's repair (13 endpoints, from -4.639 ns at
       ``u_rls.tree_high[25]`` before it). The repair inside global routing
       then stalled and the run was stopped.
   * - ``r10d``
     - 0e0f50f
     - ``r10c``'s tree-step database, global routing with no repair inside
       it. Detailed routing ended clean in about 30 minutes; the ECO stage
       stopped in its first round with GRT-0229.
   * - ``r12``
     - 46dad96
     - The product tree at its 1.0 width. Setup -0.132 ns at ss after the
       tree step's repair (5 endpoints, from -3.779 ns). The repair inside
       global routing finished (2,590 slew and 91 capacitance misses, 512
       buffers in 882 nets, 2,349 cells resized), and the detailed placement
       after it failed on one of its buffers (DPL-0036, ``wire4767``).
   * - ``r12b``
     - b2c76e4
     - ``r12``'s tree-step database, wider legalisation in global routing.
       No overflow, setup -0.26 ns and hold +0.06 ns at ss after the diodes,
       detailed routing with no violation. Its ECO stage's first round read
       -0.42 ns on the routed extraction; the run was stopped during that
       round's route.
   * - ``r13``
     - 7db9286
     - The register file repair added (44,749 cells). Setup -0.299 ns after
       the tree step's repair. Global routing stopped with 266 overflows
       after 30 iterations (GRT-0116).
   * - ``r14a``
     - 622e2b3, met3 at 5%
     - ``r13``'s tree-step database, met3 spare capacity 5% instead of 15%
       in global routing. No overflow; setup -1.16 ns and hold -0.20 ns at
       ss after the diodes; detailed routing with no violation. The ECO
       stage stopped in its first round with GRT-0228, also with its own
       met3 setting at 5%.
   * - ``r14b``
     - 01ca901 (397d688 on main)
     - ``r13``'s database before global placement, routability-driven
       global placement. Setup -0.608 ns after the tree step, no overflow,
       -0.90 and +0.10 ns after the diodes, detailed routing with no
       violation, both ECO rounds, final database. Setup -0.55 ns at ss on
       the ECO's extraction (4 endpoints, all in the RLS product tree).

``r11a`` stopped at::

   [ERROR FLW-0957] reset trees miss the slew or capacitance limit: core_rstn_l4_buf_4490/A 1.00 1.01 -0.01 (VIOLATED); ...

The planned trees are therefore out of the build (``flow/planned_trees``),
and main's flow uses 1.0.1's steps again.

In ``r10c`` the repair after global routing went from net 15,000 to 16,000
of 51,506 in 45 minutes, with its stack in the global router's incremental
update of each repaired net (``updateDirtyRoutes``, ``mazeRouteMSMD``). In
release 1.0.1 the whole global-route stage took 20 minutes.

``r10d`` left that repair to the ECO stage. On global-route parasitics it
read setup -3.08 ns and hold -0.10 ns at ss, 5,687 pins over the slew limit
and 59 over capacitance. The ECO stage's first round found::

   eco: round 1 misses before repair (setup, hold, slew, capacitance endpoints): 216 17 7088 78

(1.0.1: 7, 0, 247 and 2). Its ``repair_design`` resized 1,532 instances and
inserted 385 buffers in 1,067 nets, and its ``repair_timing`` started from
-1.753 ns at ``u_rls.tree_high[25]`` (134 endpoints) and then stopped::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (191, 61) usage=65535 limit=2200

Cause and fix
-------------

The worst path in every run ended at the high half of the RLS product tree,
which the first version of the x'h repair had widened to 48-bit terms so that
the high half of x'h could pass unscaled. That one-cycle sum is what the tree
step's repair, the repair in global routing and the ECO all worked on.
Commit 46dad96 keeps the tree at its 1.0 width (every term is product >>> 8)
and adds the high half's sums into the scalar accumulator at 2^8 instead,
where both operands come from flops. The arithmetic is unchanged: ``make
unit-rls`` passes at M = 4, 5 and 6 on the same vectors and the bench passes
16 of 16.

``r12`` shows the narrower tree working at the tree step: -0.132 ns against
``r10c``'s -0.745 ns, with the worst path back in a lane multiplier's
product. Its global route had no overflow, but after the repair the legaliser
found no site for one inserted buffer::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire4767
   [ERROR DPL-0036] Detailed placement failed.

The stage writes no database on that error, so where the buffer was put was
not seen. The number of slew misses after global routing (2,590) is the
other figure to explain before the next run.

``r12b`` (commit b2c76e4, main's flow files from fee4e98, which differ only
in a comment) started from ``r12``'s tree-step database with legalisation
inside global routing allowed to move cells up to 1,200 um across and 200 um
up or down. The legalisation passed and the global-route stage ended after
31 minutes with no overflow::

   worst slack max -0.26
   worst slack min 0.06

(1.0.1 at the same point: -0.35 and +0.10 ns). Detailed routing ended with
no violation. The ECO stage's first round found::

   worst slack max -0.42
   eco: round 1 misses before repair (setup, hold, slew, capacitance endpoints): 29 0 278 6

and its repair estimated -0.039 ns; the run was stopped in that round's
route.

Overflow in one strip
---------------------

``r13`` is the first run with the register-file repair. Its tree step ended
at -0.299 ns (``u_rls.tree_low[22]``), and global routing did not converge::

   met1            439182        198068           45.10%             2 /  0 / 63
   met3            430484        132202           30.71%             2 /  0 / 160
   Total          1637195        568478           34.72%             6 /  2 / 266
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed edge lay in one strip, x 1,420 to 1,480 um, across the
logic band and into the gap between the second and third macro columns,
and 223 of the 266 were horizontal. The nets there are mostly the RLS lanes'
``v_all`` buses and the filter's ``x_lag`` and ``window`` registers (192, 64
and 49 of the listed sources). ``r12b``'s congestion reports after five
iterations listed 737 overflowed edges in the same region, cleared by the
28th iteration; ``r13``'s reports listed between 166 and 307 at every fifth
iteration.

Two fixes were tried side by side from ``r13``'s databases:

* ``r14a`` kept the placement and gave global routing 5% of met3 as spare
  instead of 15%. It converged in 23 iterations (4.82 m of wire against
  ``r13``'s 5.16 m) and detailed routing ended clean, but part of the demand
  went into the 17 um channel between the south macros and the die edge,
  and the ECO stage's incremental global route then stopped at an edge of
  that channel, at the corner of a macro::

     [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (210, 2) usage=65535 limit=3000

  The usage wrapped below zero. Giving the ECO stage the same 5% did not
  change it. It also lost timing: -0.533 ns after the repair in global
  routing, -1.16 ns after the diodes, whose load on
  ``u_multiplier.p[15]`` of lane 0 (5 diodes, 1.83 ns slew) made the worst
  path.
* ``r14b`` kept the routing settings and made global placement
  routability-driven (cells inflated by 17.8%). Global routing converged
  in 17 iterations, and the run reached a final database.

``r14b``'s figures at ss:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Note
   * - Tree step, after its repair
     - -0.608
     - +0.057
     - ``r13``: -0.299; legalized HPWL 3.49 m against 3.04 m
   * - Global route, after its repair
     - -0.766
     - +0.102
     - no overflow
   * - Global route, after the diodes
     - -0.90
     - +0.10
     -
   * - ECO round 1, routed extraction
     - -1.10, then -0.55 after its route
     - +0.06
     - 12, 0, 173 and 1 misses; 335 instances, 257 nets
   * - ECO round 2
     - -0.55 after its route
     - +0.06
     - 76 instances, 85 nets; 4 setup endpoints left
   * - ECO sweep
     -
     -
     - 0 cells removed

The four endpoints left are the RLS product tree's flops
(``u_rls.tree_low[18]``, ``[22]``, ``[23]``, ``u_rls.tree_high[18]``). Their
paths start at a lane multiplier's product flop and pass about 20 cells, and
the paths from the tree flops into the lanes' accumulators are at -0.06 to
+0.01 ns, so moving the tree flops' clock would only move the miss to the
next stage. The two stages together are about 0.6 ns too slow on this
placement, against the tree step's -0.132 ns in ``r12``.

Sign-off of ``r14b``
--------------------

``signoff run signoff/irc_combiner.toml -j 6`` in the run's clone (so
``lock`` had nothing to compare) took 22 minutes::

   FAIL  slack        41 of 42 items passed
           fail setup/func/ss_100C_1v60: -0.55195 ns (at least 0), u_rls.g_lane[0].u_lane.tree_enable$_DFF_PN0_/Q to u_rls.tree_low[18]$_DFF_P_/D; 4 of 14430 endpoints miss, by 1.748 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 163.67 ps (at most 150), u_rls.tree_high[9]$_DFF_P_/CLK; 23 of 7045 pins over
   FAIL  goals        6 of 9 items passed
           fail die_area_um2/max: 4.2928e+06 (at most 4.29e+06)
   FAIL  record       12 of 16 items passed
   SIGNOFF FAIL irc_combiner (not signed off): 25 passed; failed: slack, clocks, goals, record

Every other group passed, among them DRC, LVS, antenna, IR drop (0.269%),
gate-level simulation (24 of 24), equivalence and crossings.

* The four setup misses all start at ``tree_enable`` of lane 0, whose leaf
  clock arrives 0.45 ns after the tree registers' and whose Q passes three
  buffers (1.23 ns) before the first gate; its own inputs have 8.7 ns of
  slack.
* The 23 clock pins over 150 ps at tt are the loads of two clock delay
  buffers (``clkbuf_4``, 10 and 13 registers), 0.268 and 0.243 ns at ss on
  the ECO's extraction.
* The die grew because ``flow/outline.tcl`` sized the core from the
  synthesized area, which the repairs raised from 1,914,857 to 1,924,469
  um2. The outline is the one fixed at RTL freeze (2,530.00 x 1,686.40 um,
  the locked goal), so the flow now sizes it from the freeze area (commit
  8439692), which puts the repaired netlist at 46.30% starting utilization.
* ``record`` needs a ``--record`` run once the figures are final.

Launch clocks in the ECO stage
------------------------------

Every remaining miss of ``r14b`` started at a register whose leaf clock came
later than that of the tree registers it launches into, while its own inputs
had 5.8 to 8.8 ns of slack. The ECO stage therefore moves the clock pin of
such a launch register one or two levels up the tree, to the input net of
its leaf buffer or of that buffer's driver, when the earlier edge leaves its
inputs at least 0.2 ns, and enlarges a clock delay buffer whose loads exceed
0.22 ns of slew at ss (150 ps at tt is about 0.245 ns at ss on these nets).
Made inside a round, under the extracted parasitics, the first move stopped
the estimator::

   [ERROR EST-0104] inconsistent parasitics state

so a round now chooses the changes on its final extraction and the next
round makes them before any parasitics are set, and routes the changed clock
nets with its own.

``r14c`` tried this on ``r14b``'s saved routed database (``make eco``). The
second round moved ``tree_enable`` of lane 0 two levels up (0.858 ns earlier
before its wire) and enlarged five clock delay buffers; setup went from -0.55
to -0.40 ns, the clock slew misses went away, and the next misses started at
two product registers of lane 0 and ``tree_enable`` of lane 1. Their third
round stopped in ``repair_timing`` (signal 11 in
``rsz::Resizer::stitchTrees``).

``r16``
-------

``make final`` in a fresh clone of 01af170 on 8 threads: the outline fixed
at RTL freeze, routability- and timing-driven global placement.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Note
   * - Tree step, after its repair
     - 0.000
     - 
     - ``r14b``: -0.608
   * - Global route, after its repair and the diodes
     - -0.25
     - +0.10
     - no overflow after 12 iterations
   * - Detailed route
     -
     -
     - no violation, 25 minutes
   * - ECO round 1, routed extraction
     - -0.23, then -0.09 after its route
     - +0.04
     - 2, 0, 681 and 2 misses; 302 instances, 205 nets
   * - ECO round 2 (``tree_enable`` of lane 1 one level up)
     - -0.08 after its route
     - +0.05
     - 1 setup miss, ``din0[3]`` of one SRAM at 0.14 ns

Its third round stopped in ``repair_design``::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14318/X' and net 'net14308' at grid (1300650, 686550): found route to 1 pins, expected 2

The ECO stage is back at two rounds, and a round's clock plan now takes the
launch register of every failing path rather than of the worst path to each
endpoint, since the second round found lane 0's ``tree_enable`` behind lane
1's at the same endpoints. ``make eco`` ran the stage again on ``r16``'s saved
routed database with that change (commit b31a8af).

In the second attempt the first round planned both registers::

   move {u_rls.g_lane\[1\].u_lane.tree_enable$_DFF_PN0_} clknet_6_34__leaf_clk_regs
   move {u_rls.g_lane\[0\].u_lane.tree_enable$_DFF_PN0_} clknet_6_13__leaf_clk_regs
   resize clock_delay_buf23946 sky130_fd_sc_hd__clkbuf_8

and the second round made them and ended with::

   worst slack max 0.06
   worst slack min 0.05
   eco: round 2 misses after routing (setup, hold, slew, capacitance endpoints): 0 0 1 0

The slew miss left is ``din0[3]`` of one SRAM at 0.14 ns against the
run-time Liberty's 0.12 ns. The sweep removed no cell, and fill and the
final steps followed (``make eco`` took 23 minutes).

Sign-off of ``r16``
-------------------

``signoff run signoff/irc_combiner.toml --record -j 14`` from the project
checkout at c649d95, whose flow files are b31a8af's, on ``r16``'s results
(run ``signoff-r16``)::

   PASS  slack        42 of 42 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 158.1 ps (at most 150), u_rls.g_lane[0].u_lane.tree_enable$_DFF_PN0_/CLK; 2 of 7045 pins over
   SIGNOFF FAIL irc_combiner (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

It took 25 minutes. Setup is +0.057 ns at ss (``func``), hold +0.052 ns at
ff, goals 9 of 9 with the die at 4,266,592 um2, DRC 3 of 3, LVS 10 of 10,
IR drop 0.26%. The ``--record`` wrote ``runs/signoff.csv`` from these
figures. The two clock pins over 150 ps at tt are those of the two moved
registers, which now hang on level-6 nets of the tree; the move was judged on
timing alone, and the slew at a moved pin was not checked before sign-off.

.. image:: r16-layout.png

Three own checks ran on ``r16`` with ``signoff-r16``'s parasitics::

   FAIL sram_slew func ss_100C_1v60: 440 pins, worst 0.144 ns at u_buffer.g_region[2].g_half[1].u_sram.u_macro/din0[3] from sky130_fd_sc_hd__buf_12 36.0 um away, limit 0.120 ns, 1 over
   PASS clock_slew 6 mode and corner sessions, worst 0.548 ns at ANTENNA_2591/DIODE (func ss_100C_1v60) against 1.000 ns
   FAIL clock_report func ss_100C_1v60: 695 clock tree cells drive nothing (clkload0, clkload1, clkload10, clkload100, clkload101, ...)

Not run on ``r16``: ``make scan-shift``, ``cell-classes``, ``clock-power``,
the hand-off views and their read-back, and ``make signoff`` with
``--release`` from a clean checkout.

Misses of ``r16`` and their causes
----------------------------------

Three misses of ``r16`` were traced on its final database with
``signoff-r16``'s parasitics:

* Clock slew at the moved registers. The whole level-6 net that each moved
  register was hung on reads 0.249 ns at ss and 158 ps at tt at every pin,
  the clock buffer inputs included (``clknet_6_13__leaf_clk_regs``), so any
  register hung directly on a net above the leaves breaks the 150 ps limit.
  The ECO stage now gives such a register a ``clkbuf_4`` of its own on the
  net one or two levels up, and each round stops the stage if a moved clock
  pin reads more than 0.20 ns at ss.
* ``din0[3]`` of region 2, half 1. Its driver is 30 um from the pin, but the
  net leaves the pin on met3 and runs 95 um west along the macro's edge
  before it turns north (0.041 pF, against 0.007 to 0.008 pF for the other
  SRAM input nets). A ``buf_16`` in place of the ``buf_12`` changed nothing
  (0.14 ns at the pin). The global router's guides take that path, so
  routing the net again, with its neighbours (7 nets) or with every net whose
  guides cross the box to its driver (65 nets), gave the same detour (test
  ``e17``). The ECO stage now replaces that net's guides with one box on
  every layer between pin and driver.
* 695 idle clock tree cells: the tree builder's dummy loads. The tree is now
  built with ``-dont_use_dummy_load``.

``e17``: the ECO stage on ``r16``'s routed database
---------------------------------------------------

``make eco`` stage only (no fill or final steps) on a copy of ``r16``'s
``eco/routed.odb``, ECO on 6 threads, beside other runs. At 380b4b8 the
two launch registers took a ``clkbuf_4`` each on ``clknet_5_17_0_clk_regs``
and ``clknet_5_6_0_clk_regs`` (two levels up, 0.51 and 0.52 ns earlier before
wires), and round 2 ended with::

   worst slack max 0.05
   worst slack min 0.05
   eco: round 2 misses after routing (setup, hold, slew, capacitance endpoints): 0 0 1 0
   eco: round 2, moved clock pin u_rls.g_lane\[1\].u_lane.tree_enable$_DFF_PN0_/CLK at 0.053 ns at ss, from eco_clock_buf_2_1

The slew miss left was ``din0[3]``. A first try at d836339 stopped in round
2 with an unrouted net: the new buffer's net was made before the incremental
global route started and got no guide, so the route now starts first. With
the guide box (3363d32) ``din0[3]`` was within its limit after round 1, and
round 2 ended with no miss of any kind (setup +0.00 ns, hold +0.05 ns on the
stage's extraction).

``r17``: the tree without dummy loads
-------------------------------------

``r16``'s placed database (``3_place``, built at 01af170, whose synthesis,
floorplan and placement inputs equal main's), then the tree step at e728649
(``-dont_use_dummy_load``), global and detailed routing, and the ECO stage at
380b4b8, 8 threads with the ECO on 14. The builder added no dummy load
(``clk_regs`` 579 leaf buffers, depth 7). Setup after the tree step was
-0.073 ns (``r16``: 0.000). The ECO started at -0.23 ns with 530 slew and 3
capacitance misses; round 1 ended at -0.24 ns and gave the four
``tree_enable`` registers a ``clkbuf_4`` each two levels up; round 2 ended
with::

   worst slack max 0.13
   worst slack min 0.06
   eco: round 2 misses after routing (setup, hold, slew, capacitance endpoints): 0 0 1 1

The four moved clock pins read 0.051 to 0.055 ns at ss. The slew miss is
``din0[10]`` of region 2, half 1 (0.17 ns at ss), and the capacitance miss
``dout0[5]`` of the same macro (0.03 pF); this run had no guide box yet.

Sign-off of ``r17`` (``signoff run --record -j 14`` from the project
checkout, run ``signoff-r17``, 26 minutes)::

   FAIL  electrical   15 of 19 items passed
           fail capacitance/shift/ss_100C_1v60: 1 pins over; worst u_buffer.g_region[2].g_half[1].u_sram.u_macro/dout0[5] 28.84 fF (at most 27.56)
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row irc_combiner:clocks:slew/*: remove the row
   SIGNOFF FAIL irc_combiner (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The clock slew now passes; the clocks group failed only on its stale pending
row. Setup +0.133 ns at ss, hold +0.059 ns at ff, 113.4 mW (``r16``: 117.3,
with the dummy loads), 578,540 um2 of cells. The ``--record`` wrote
``runs/signoff.csv``. ``make clock-report`` on it failed on two clock
buffers that drive nothing (``delaybuf_8_clk``, ``delaybuf_27_clk``): the
tree step's buffers on the SRAM branch, left behind when the balance step
moves an SRAM clock pin up the tree. The ECO stage now removes idle clock
buffers, and a buffer that becomes idle in turn (``delaybuf_9_clk``), and
gives an SRAM read data net over 90% of its 0.02756 pF limit a ``buf_4``
beside the macro.

``r17b``: the ECO stage again on ``r17``'s routed database
----------------------------------------------------------

``make eco`` stage only on a copy of ``r17``'s ``eco/routed.odb`` at
0b7a4f6, ECO on 6 threads. A first start stopped in round 1 on an SRAM
output with no net (``dout1[0]``, for which ``get_nets`` gives ``NULL``),
fixed in 0b7a4f6. Round 1 removed ``delaybuf_8_clk``, ``delaybuf_9_clk``
and ``delaybuf_27_clk``, buffered three read data nets (``dout0[5]`` of
region 2, half 1 at 0.0274 pF among them), routed ``din0[10]`` of the same
macro in its guide box with 57 nets around it, and ended with no slew or
capacitance miss; round 2 gave the four ``tree_enable`` registers their
buffers and ended with::

   worst slack max 0.13
   worst slack min 0.06
   eco: round 2 misses after routing (setup, hold, slew, capacitance endpoints): 0 0 0 0

The moved clock pins read 0.051 to 0.055 ns at ss. No fill, final steps or
sign-off were run on this copy.
