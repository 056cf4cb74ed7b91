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
