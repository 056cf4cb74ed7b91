clock-trials-1.1: tree step trials on release 1.0's placement
==============================================================

Each trial ran the tree step's scripts on release 1.0's placed database
(``3_place.odb`` of run ``release-1.0.1``, equal to ``clean-46b``'s) with
``scripts/tree_trial/run.sh``, measured the ``clk`` flop latency at ss on
placement parasitics, and in some trials went on to global routing and
measured again on its parasitics. The tree step's own timing repair was not
run, so the slack figures of the trial logs are not comparable to the
flow's. No trial was routed in detail.

.. list-table:: ``clk`` flops at ss, 6,876 registers (ns)
   :header-rows: 1
   :widths: 16 40 22 22

   * - Trial
     - Tree
     - After the tree step: min / mean / max (skew)
     - Global route: min / mean / max (skew)
   * - ``clock-t0``
     - Release 1.0's scripts (stock clusters of 10 within 50 um, dummy
       loads, gates and SRAMs in the builder's macro tree, 1.0's delay
       chains), clock nets on met3 and met4 at global route
     - 4.325 / 4.505 / 4.691 (0.365)
     - 4.230 / 4.402 / 4.699 (0.469)
   * - ``clock-t1``
     - Stock builder with clusters of 30 within 80 um, nothing after it
     - 4.162 / 4.878 / 5.107 (0.946)
     - 3.809 / 4.715 / 5.145 (1.336)
   * - ``clock-t3``
     - One tree for the registers, gates and SRAMs grafted onto the first
       net found, no dummy loads
     - 3.043 / 3.854 / 4.181 (1.139)
     - 3.100 / 3.925 / 4.341 (1.240)
   * - ``clock-t7``
     - As ``clock-t3``, with each graft tried on the three best nets and
       measured
     - 3.008 / 3.585 / 3.778 (0.770)
     - not run
   * - ``clock-trim2``
     - ``clock-t7`` and the trim, 0.25 ns of slew at ss
     - 2.974 / 3.575 / 3.764 (0.791)
     - not run
   * - ``clock-trim3``
     - As ``clock-trim2``, 0.40 ns at the level above the leaves
     - 3.061 / 3.596 / 3.764 (0.703)
     - not run
   * - ``clock-trim4``
     - As ``clock-trim2``, 0.19 ns at the leaves' pins and 0.30 ns above
       (the committed rule)
     - 2.982 / 3.573 / 3.752 (0.770)
     - not run
   * - ``clock-leaves1``
     - ``clock-t7``, registers moved from late leaves to early leaves
       within 100 um (``scripts/tree_trial/leaf_exchange.tcl``), then the
       trim
     - 2.982 / 3.569 / 3.750 (0.767)
     - not run
   * - ``clock-leaves2``
     - ``clock-t7``, the six registers on branching buffers moved to the
       nearest leaf (``flow/clock_leaves.tcl``), then the trim (the
       committed tree step)
     - 3.218 / 3.575 / 3.752 (0.534)
     - not run

What the stock builder does
---------------------------

Given the gates and SRAMs on the ``clk`` net, the builder treats the twelve
pins as macros, builds them a tree of their own and balances the two trees
with chains of ``clkbuf_16``: in ``clock-t1`` one SRAM sits behind ten in
series (``delaybuf_17_clk`` to ``delaybuf_26_clk``, 2.64 to 5.25 ns). Its
dummy loads (604 in release 1.0) balance the load of each branch on paper.

With the gates and SRAMs grafted (``clock-t7``), the register tree has six
levels of ``clkbuf_16``. Each level adds 0.42 to 0.62 ns at ss, and the
spread of arrivals grows level by level::

   level 0 (root)     in 0.548          buffer 0.545
   level 1            in 1.099          buffer 0.415 to 0.519
   level 2            in 1.517 to 1.623 buffer 0.483 to 0.502
   level 3            in 2.020 to 2.118 buffer 0.489 to 0.550
   level 4            in 2.534 to 2.633 buffer 0.431 to 0.621
   leaves             in 2.978 to 3.256 buffer 0.278 to 0.536

The leaves hold 1 to 30 registers (17.8 on average), and their delay follows
their load, 0.32 ns at 2 registers and 0.47 ns at 30. More than half of the
spread at the registers come from the last two levels.

The earliest registers were not on leaves at all. The builder hangs a few
registers on branching buffers (six here, three of them under a clock gate),
which reach them one leaf delay before the leaves below. Moving those six to
the nearest leaf raised the minimum from 3.008 to 3.218 ns (``clock-leaves2``).
Moving registers between leaves by load (``clock-leaves1``, 191 moved) did
not help, because the late leaves sit together under late branches, with no
early leaf within 100 um.

The trim moves the body of the distribution (1% to 99% of registers within
0.435 ns before and 0.411 ns after ``clock-trim2``) but not its ends. The
leaves that end early carry heavy loads, which the slew limit keeps on
``clkbuf_16``, and sizing down cannot make a late subtree earlier. Release
1.0's tree reached 0.365 ns at this step only with delay chains ahead of the
early leaves and gates, and the same tree spread 0.968 ns after detailed
routing, when its upper nets ran on met1 and met2.

What was learned
----------------

* Grafting the gates and SRAMs removes every delay chain on the ``clk`` tree
  and shortens the mean latency at the tree step from 4.51 to 3.58 ns, with
  430 ``clk`` tree cells against 856 and 604 dummy loads in release 1.0.
* The stock builder balances its tree on wire length, not on delay, so its
  levels differ by up to 0.19 ns and its leaves by up to 0.26 ns at ss. Three
  attempts on top of it (grafts measured on the tree, sizing the last two
  levels down, registers moved to and between leaves) reach 0.534 ns at this
  step. The 0.27 ns target needs the upper levels built to equal delay, by a
  scripted tree or by the builder's levels matched branch by branch, and is
  missed by these trials.
* Global routing held to met3 and met4 for the upper clock nets kept
  ``clock-t0``'s spread within 0.1 ns of its placement estimate.

The full flow with the committed scripts is run ``clock-f1``.
