clock-f1: the flow with the grafted tree and the reset trees
============================================================

``make final`` of the flow at commit 32526b7, started from release 1.0's
placed database (the results of run ``release-1.0.1`` up to ``3_place``,
equal to ``clean-46b``'s), on 8 threads with the ECO stage on 8. It is a
trial run: a release builds every stage from the RTL with the pinned thread
counts. Its first two starts stopped and were thrown away. The first used a
build of the tree step that left ``axi_clk`` out of the tree builder's roots.
The second stopped in global routing with::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net rst_n_core

because the reset trees were then kept from repair, and the antenna repair
could not put its diodes on them. Commit 32526b7 leaves them open.

Tree step
---------

The tree step took 13 minutes (1.0: 6). The grafts, each tried on three nets
and measured, take most of the difference::

   ungated clk registers: 5004, mean latency 3.408 ns
   clock gate u_rls.g_lane\[0\]...: branch 1.930 ns, on clknet_1_0_0_clk 267 um away, registers -0.090 ns from the ungated mean
   clock gate u_rls.g_lane\[3\]...: branch 1.830 ns, on clknet_2_2_0_clk 310 um away, registers +0.157 ns from the ungated mean
   sram u_buffer.g_region\[3\].g_half\[1\]...: on clknet_leaf_164_clk 427 um away, clk0 -0.019 ns from its registers
   clock leaves: 6 registers moved from branching buffers to leaves
   clock tree trim: 425 buffers, 204 size steps down, latest register 3.752 ns
   clock delay axi_clk: 2 x sky130_fd_sc_hd__clkdlybuf4s50_2, 1.058 to 2.932 ns, target 3.163 ns
   clock delay axi_clk: 4 x sky130_fd_sc_hd__clkbuf_4, 2.932 to 3.780 ns, target 3.613 ns

The ``axi_clk`` chain overshot its target by 0.17 ns: its first
``clkbuf_4`` measured a smaller step than the later ones gave. The timing
repair after the tree inserted 11 buffers and 51 hold buffers (1.0: 13 and
68).

.. list-table:: Before and after, ss (ns), register clock pins
   :header-rows: 1

   * - Figure
     - 1.0 (``clean-46b``)
     - ``clock-f1``
   * - ``clk`` flops after the tree step, placement parasitics
     - 4.325 to 4.691, mean 4.520 (0.366)
     - 3.218 to 3.752, mean 3.575 (0.534)
   * - ``clk`` flops after global routing, its parasitics
     - 4.195 to 4.845, mean 4.535 (0.650)
     - 3.360 to 3.989, mean 3.705 (0.629)
   * - SRAM clock pins after global routing
     - 4.298 to 4.656
     - 3.609 to 3.791
   * - ``axi_clk`` flops after global routing, mean
     - 4.619
     - 3.818
   * - Setup WNS after global routing, before its repair
     - -0.319
     - -0.227
   * - ``clk`` tree cells, of them delay cells; cells that drive nothing
     - 856, 41; 604
     - 430, 0; 0
   * - ``axi_clk`` tree cells, of them delay cells; cells that drive nothing
     - 25, 15; 7
     - 16, 6; 0

The 1.0 figures after global routing were measured the same way on the
``5_1_grt`` database of run ``release-1.0.1``, which equals ``clean-46b``'s.

Detailed routing and the ECO stage
----------------------------------

Detailed routing took 54 minutes and ended with no violation. The ECO
stage's first round then extracted the routed database and found, before
any repair::

   eco: round 1 misses before repair (setup, hold, slew, capacitance endpoints): 1 0 155 1

(1.0: 7, 0, 247 and 2), with setup WNS -0.20 ns and hold WNS +0.07 ns
(1.0: -0.80 and +0.05). It changed 316 instances and routed 412 nets again,
but its detailed route stalled::

   [INFO DRT-0199]   Number of violations = 2337.
   Error: eco_stage.tcl, 8 eco: detailed routing left 2337 violations

The count fell from 7,379 to 2,337 in five iterations and then stayed there
for the rest, 1,094 of them shorts on met1, 371 on met2, 510 on met3 and 87
on met4. The round had also given up the wires of one reset tree net once
(``core_rstn_l1_net_4303``, no access to a clear pin) and rerouted it. Its
report (``5_4_eco_drc.rpt``) spreads the markers over ordinary signal nets
and the supply nets (68 on ``VSS``, 56 on ``VDD``) in the band, with no clock
or reset net among the most frequent. Nine markers in ten lie in the middle
of the band (x 1,000 to 2,000 um, y 500 to 1,250 um), where the RLS engine
and the filter sit and where the full route had cleared everything, so the
ECO's route of its changed nets found no room among the wires that it kept.
The cause was not traced further in this run,
so ``clock-f1`` has no final database, no sign-off and no hand-off views.

On the routed database
----------------------

The clock report and the clock power split were run on the routed database
(``eco/routed.odb``) with the ECO stage's own extraction of it (max RC for
ss, min RC for ff), and the same on run ``release-1.0.1b``'s, which is
1.0's:

.. list-table:: Routed, before the ECO (ns)
   :header-rows: 1

   * - Figure
     - 1.0
     - ``clock-f1``
   * - ``clk`` flops at ss, min / mean / max (spread)
     - 4.170 / 4.577 / 5.130 (0.960)
     - 3.379 / 3.860 / 4.192 (0.813)
   * - ``clk`` flops at ff
     - 1.549 / 1.696 / 1.893 (0.344)
     - 1.230 / 1.424 / 1.536 (0.306)
   * - SRAM clock pins at ss
     - 4.267 to 4.632
     - 3.729 to 4.034
   * - ``axi_clk`` flops at ss, mean, against the ``clk`` mean
     - 4.463 (-0.114)
     - 3.726 (-0.134)
   * - ``axi_clk`` flops at ff, mean, against the ``clk`` mean
     - 1.600 (-0.096)
     - 1.383 (-0.041)
   * - Setup WNS at ss, hold WNS, before repair
     - -0.80, +0.05
     - -0.20, +0.07
   * - Tree cells, delay cells, cells that drive nothing (both clocks)
     - 881, 56, 611
     - 446, 6, 0

.. list-table:: Clock network power at tt with the max-RC extraction, data quiet, gates open (mW, estimates)
   :header-rows: 1

   * - Part
     - 1.0
     - ``clock-f1``
   * - Root and trunk (root buffers and branching buffers)
     - 5.38
     - 2.92
   * - Delay buffers
     - 0.85
     - 0.02
   * - Gate branches
     - 5.29
     - 3.33
   * - Leaf buffers
     - 13.49
     - 8.87
   * - Dummy loads
     - 2.59
     - 0
   * - Tree, total
     - 27.61
     - 15.14
   * - Flop clock pins
     - 22.84
     - 22.85
   * - SRAM clock pins
     - 12.35
     - 12.35

The tree's power nearly halves: half the cells, no dummy loads, and leaves of
30 registers instead of 10. The spread at ss widens from 0.629 ns at global
routing to 0.813 ns after detailed routing, less than 1.0's tree widened
(0.650 to 0.960), since the upper clock nets now stay on met3 and met4; the
leaf nets are still routed on any layer.

What was not run
----------------

No sign-off, no clock slew check, no hand-off views and no reset recovery or
removal figures on routed parasitics exist for this layout, since the ECO
stage did not finish. The 0.27 ns skew target and the +0.25 ns setup target
are not met by any figure above.
