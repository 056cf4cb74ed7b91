repair-layout: laying out the repaired RTL
==========================================

The RTL was repaired in five places (RLS formats, the update in flight at an
overrun, the status answer as ``rst_n`` falls, the resets of crossing
registers and the ``RESIDUAL`` latch), so the block has to be laid out again
from synthesis. Six runs were made, each a ``make final`` in a fresh clone
on 8 threads, two of them from an earlier run's tree-step database. None reached a final database, so there is no sign-off of the
repaired RTL yet, and release 1.0.1 stays the signed-off layout.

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

(1.0.1 at the same point: -0.35 and +0.10 ns), 69 slew and capacitance
lines left to the ECO stage as in 1.0.1. Detailed routing ended with no
violation and its antenna passes were still running when the session's work
was landed, so the ECO stage, the final database and sign-off of the
repaired RTL were not reached.

What was not done: no run of the repaired RTL has reached the ECO stage, so
its routed timing, sign-off and hand-off views are not known.
