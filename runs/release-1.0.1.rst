Release 1.0.1
=============

Release 1.0.1 is commit c24e427, made by run ``release-1.0.1b`` below. The
two runs after it record the first attempt at 2eb8a17, which stopped at its
sign-off step, and the checks that were then run on its results.

release-1.0.1b: make signoff of commit c24e427
-----------------------------------------------

``make signoff RUN=release-1.0.1b`` in a fresh clone of commit c24e427, with
an empty ``HOME``, on 8 threads with the ECO stage on 14, started once at
02:03 and never restarted. The machine also ran tree-step trials and a
trial flow beside it, on up to 8 more threads. It ended after 3 h 51 min::

   PASS signoff: every step
   real    230m33.586s

The flow took 2 h 35 min (resize 30:22, tree 5:41, global route 19:38,
detailed route 52:19, ECO about 36 minutes, fill and final report 4:05).
Every stage's database has the SHA-1 of ``release-1.0.1``'s in the flow's
log but the global route's (``5_1_grt``, ``0bcec9c9...`` against
``216b8ed2...``), whose routed successor is equal again, and the final views
equal release 1.0's:

.. list-table::
   :header-rows: 1

   * - View
     - ``release-1.0.1b``
     - ``clean-46b`` (release 1.0)
   * - ``6_final.odb`` SHA-256
     - ``afc749c8ebafe5853c8a211c7d9f2a355e16181828f64c14e44e94731d1d7dd3``
     - the same
   * - ``6_final.gds``
     - equal to 1.0's in KLayout's LayoutDiff (393 cells); SHA-256
       ``3802a7fa...``, the files differing only in the dates of the header
     - SHA-256 ``1bd6ddad...``

Sign-off with ``--release`` took 39 minutes, DRC the longest group (36
minutes)::

   SIGNOFF PASS irc_combiner: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal 1.0's: setup +0.016 ns at ss (``func``), hold +0.067 ns at
ff, 53,530 placed cells, 115.2 mW of which 24.0 mW in the clock and 0.29% IR
drop (estimates), clock slew 149.5 ps at tt; its ``record`` check passed 16
of 16. Lock is not applicable in a clone with no locked copy beside it;
``signoff run --only lock`` from the project checkout passed (3 of 3). The
own checks, the views, their reports and the read-back then took 40
minutes, and every step passed::

   PASS final
   PASS signoff
   PASS check-floorplan
   PASS xcheck
   PASS scan_shift
   PASS clock_report
   PASS clock_slew
   PASS sram_slew
   PASS cell_classes
   PASS own-checks-bad-final
   PASS handoff
   PASS handoff-lib-bad
   PASS handoff-reports-bad
   PASS handoff-readback
   PASS signoff: every step

The read-back (``runs/handoff-readback-release-1.0.1b.rst``) found all 36
port groups within 1 ps of sign-off; its record equals that of
``release-1.0.1-checks`` apart from the commit and the GDS's SHA-256.

release-1.0.1: make signoff of commit 2eb8a17
---------------------------------------------

``make signoff RUN=release-1.0.1`` in a fresh clone of commit 2eb8a17, with
an empty ``HOME``, on 8 threads with the ECO stage on 14, started once and
never restarted. In its first hour the machine also ran ``make test`` (17
minutes) and a sign-off of the 1.0 layout. The whole ``make`` took 2 h 55 min, nearly all of it the
flow.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 2:56
   * - Floorplan, macros, taps, grid
     - 0:31
   * - Global placement (both passes) and pins
     - 1:34
   * - Resize
     - 39:00
   * - Detailed placement
     - 0:46
   * - Tree
     - 6:19
   * - Global route with repair and diodes
     - 20:04
   * - Detailed route with the flow's antenna pass
     - 54:11
   * - ECO stage, two rounds and the sweep
     - 39 minutes (23:07 to 23:46)
   * - Fill, merge and final report
     - 4:09

Layout
------

The synthesized netlist, the floorplan, the global placement and the tree
step's database have the SHA-256 of ``clean-46b``'s, and the routed database
(``5_2_route``) its SHA-1 in the flow's log. The ECO stage repeated
``clean-46b``'s two rounds::

   eco: round 1 misses before repair (setup, hold, slew, capacitance endpoints): 7 0 247 2
   eco: round 1 misses after routing (setup, hold, slew, capacitance endpoints): 1 0 3 0
   eco: round 2 misses after routing (setup, hold, slew, capacitance endpoints): 0 0 0 0

.. list-table:: Final views against release 1.0
   :header-rows: 1

   * - View
     - ``release-1.0.1``
     - ``clean-46b`` (release 1.0)
   * - ``6_final.odb`` SHA-256
     - ``afc749c8ebafe5853c8a211c7d9f2a355e16181828f64c14e44e94731d1d7dd3``
     - the same
   * - ``6_final.gds``
     - equal to 1.0's in KLayout's LayoutDiff (393 cells), SHA-256
       ``100d3c34...``
     - SHA-256 ``1bd6ddad...``; the files differ only in the dates of the
       GDS header

Sign-off
--------

The sign-off step stopped at once::

   == signoff
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``flow/signoff.sh`` passed ``--record`` with ``--release``, which ``signoff``
refuses in one run. A sign-off of the 1.0 layout with ``--release`` alone
had passed an hour earlier in a scratch clone (29 groups, lock, frozen,
rebuilt, levels and faults not applicable), but the flag pair was not tried
before the run started. Every step that needs the sign-off then failed:
``spef`` (the hand-off source refused the missing ``report.json``), the
clock report, clock slew and SRAM slew checks that read its parasitics,
``handoff``, both bad-input checks of the views, and the read-back. The
floorplan, X, scan-shift and cell-class checks and the own checks' bad
inputs passed. The run ended with::

   FAIL signoff: signoff spef clock_report clock_slew sram_slew handoff handoff-lib-bad handoff-reports-bad handoff-readback

So this run is not a release. Commit 15e00a1 drops ``--record`` from ``make
signoff`` (the release's figures are compared with ``runs/signoff.csv``,
which 1.0's sign-off wrote) and adds ``make signoff-checks``, every step of
``make signoff`` after the flow, on results already built.

release-1.0.1-checks
--------------------

``make signoff-checks RUN=release-1.0.1`` at commit 15e00a1, in the same
clone and on the results that ``release-1.0.1`` had built, started 00:23 and
run once. ``signoff run --release`` on the 1.0.1 layout::

   SIGNOFF PASS irc_combiner: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal 1.0's (``signoff-clean-46b``): setup +0.016 ns at ss
(``func``), hold +0.067 ns at ff, 53,530 placed cells, 115 mW and 0.29% IR
drop (estimates), and its ``record`` check compared them with
``runs/signoff.csv`` (16 of 16). Lock is not applicable in a clone with no
locked copy beside it; ``signoff run --only lock`` from the project checkout
passed (2 of 2).

Every own check passed, then the views, their reports and the read-back.
The step summary, 73 minutes in all::

   SKIP final (results of an earlier run)
   PASS signoff
   PASS check-floorplan
   PASS xcheck
   PASS scan_shift
   PASS clock_report
   PASS clock_slew
   PASS sram_slew
   PASS cell_classes
   PASS own-checks-bad-final
   PASS handoff
   PASS handoff-lib-bad
   PASS handoff-reports-bad
   PASS handoff-readback
   PASS signoff: every step

The SRAM input slew was 0.082 ns at worst (ss, against 0.12), the clock slew
0.605 ns (ss, against 1.0), and the reports folder held 69 files. The
read-back (``runs/handoff-readback-release-1.0.1.rst``) found all 36 port
groups of both modes at the three corners within 1 ps of sign-off, setup and
hold, and every SPEF driver of a wire annotated (1,007 listed, 2 supply
ports and 1,005 pins that drive nothing).

This is sign-off of the 1.0.1 layout, but not the release run that was asked
for: the checks ran as a second ``make`` in the clone, at a later commit
than the one that built the layout. A plain ``make signoff`` of a commit at
or after 15e00a1 is still needed.
