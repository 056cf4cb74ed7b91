release-1.1: make signoff of commit 92f5cca
===========================================

``make signoff RUN=release-1.1`` in a fresh clone of commit 92f5cca, with an
empty ``HOME``, on 8 threads with the ECO stage on 14, started once at 05:59
and never restarted. The machine also ran a CI run (``.ci/run`` at 6c90e7e)
beside its placement and routing. It ended after 2 h 35 min::

   PASS signoff
   ...
   PASS handoff-reports-bad
   FAIL handoff-readback
   FAIL signoff: handoff-readback
   real    154m49.032s

Sign-off passed with ``--release`` and every own check passed, but the
read-back of the hand-off views missed its tolerance on one port group, so
the run made no release.

Flow
----

The flow took 1 h 50 min: synthesis 2:42, global placement 29:54, the tree
step 6:05, global routing 8:25, detailed routing 37:50 (beside the CI run),
the ECO stage 20 minutes (round 1 15, round 2 5) and fill and the final
steps about 3 minutes. Every stage up to detailed routing has the SHA-1 of
``r17``'s in the flow's log (``4_1_cts`` ``248a9605...``, ``5_1_grt``
``93e10383...``, ``5_2_route`` ``2d1838ba...``), and both ECO rounds wrote
databases byte-identical to those of ``r17b`` (round 2 SHA-256
``f8def3ac0da0866e...``), which ran the same ECO on 6 threads.

The ECO stage removed ``delaybuf_8_clk``, ``delaybuf_9_clk`` and
``delaybuf_27_clk``, buffered three SRAM read data nets, routed ``din0[10]``
of region 2, half 1 in its guide box, gave the four ``tree_enable``
registers a ``clkbuf_4`` each two levels up the tree, and ended with::

   eco stage: round 1 leaves (setup, hold, slew, capacitance endpoints) 2 0 0 0
   eco stage: round 2 leaves (setup, hold, slew, capacitance endpoints) 0 0 0 0
   worst slack max 0.13
   worst slack min 0.06

The moved clock pins read 0.051 to 0.055 ns at ss on the stage's extraction.

Sign-off
--------

``signoff run signoff/irc_combiner.toml -j 14 --release`` took 23 minutes,
DRC the longest group, and the lock compared the locked limits (3 of 3)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS irc_combiner: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.134 ns at ss, +2.554 at tt, +3.642 at ff (``func``), +18.90 at ss
(``shift``); hold +0.059 ns at ff, +0.155 at tt, +0.392 at ss; clock slew
133.9 ps at tt; port registers within 0.170 ns of their mean; 63,535 placed
cells and 578,520 um2 of cells; 113.4 mW, 22.7 mW of it in the clock network
and 52.4 mW in the SRAMs, and 0.25% of static drop (estimates). The
``record`` check compared these figures with ``runs/signoff.csv``, which
``signoff-r17`` wrote from the same layout before the ECO (setup +0.133 ns,
113.4 mW, 578,540 um2), and passed 16 of 16.

Own checks and hand-off
-----------------------

Every step after sign-off passed but the last::

   PASS check-floorplan     starting utilization 46.30%, core 2496.88 x 1664.64 um, 1.5000 to 1
   PASS xcheck              4000 cycles, 14 outputs, one strobe
   PASS scan_shift          8 chains, 96 bits each, lengths 987 986 987 986 987 990 982 140
   PASS clock_report        6 sessions; clk flops 3.766 to 4.617 ns at ss (skew 0.852), no cell that drives nothing
   PASS clock_power         clock network and flop clock pins 48.467 mW
   PASS clock_slew          worst 0.567 ns at clock_delay_buf23954/A (func ss) against 1.000 ns
   PASS sram_slew           worst 0.080 ns at din0[8] of region 1, half 0 (func ss) against 0.120 ns, 440 pins
   PASS cell_classes        63535 placed cells
   PASS own-checks-bad-final
   PASS handoff, handoff-lib-bad, handoff-reports-bad
   FAIL handoff_readback compare: largest difference 0.012 ns, 0 sessions missing

The views read back in fresh sessions (record
``runs/handoff-readback-release-1.1.rst``): the LEF, GDS and both netlists
passed their checks, and all 36 port groups were timed. Setup agreed within
0.001 ns everywhere. The ``sb_*`` output hold read lower from the views than
from sign-off by 0.012 ns at ff, 0.010 at tt and 0.004 at ss, and
``scan_out`` hold 0.002 ns higher; the other groups agreed within 0.001 ns.
Release 1.0.1's views read back within 1 ps with the same scripts, so
something of the new layout's ``sb_*`` output paths (early and late clock
paths to the output registers, or the derate divided out of the
clock-to-output arcs) differs; it was not traced. The views are pessimistic
on that group, not optimistic.

Not done after the run: a second ``make signoff``; the views were not
written again. ``make picture`` and ``make integration-tables`` ran on its
results afterwards, from the project checkout.
