eco-saved-46: the ECO on a saved routed database, in sessions of its own
========================================================================

Trials of the ECO stage on the routed database of run ``clean-46`` before its
ECO (the router's own database, saved by that run as ``eco/input.odb``), in
a clone of the project, on 4 to 6 threads. They decided that the ECO runs
as a stage of its own, one fresh session a round, and that rounds after the
first estimate new nets from placement.

Trial 1: the ECO in a fresh session (harness script, commit 9bdc327)
--------------------------------------------------------------------

The database read back, extracted, repaired as in the route session (14
setup, 281 slew and 5 capacitance endpoints before; 424 instances changed,
514 nets routed again, 25 of them clock leaves), and the router's passes
read back the saved wires with thousands of violations and cleared them::

   [INFO DRT-0199]   Number of violations = 5819.
   [INFO DRT-0199]   Number of violations = 1437.
   [INFO DRT-0199]   Number of violations = 1103.
   [INFO DRT-0199]   Number of violations = 203.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.

No DRT-1231 stopped it. The earlier finding that a fresh session could not
route an ECO on a saved database (``eco-d30``) did not repeat; this session
took the tree's non-default rules off for the route, and why the earlier
attempt failed was not settled. This made the ECO a stage of its own
(``flow/eco_stage.sh``), which ``make eco`` runs again on the same saved
file.

Trial 2: ``make eco`` with two rounds in one session (commit fedee0c)
---------------------------------------------------------------------

Round 1 as above, then its antenna passes (9 nets, then 2, then none), and
on the extraction of its patch::

   eco: round 1, after routing, on the extraction of the patched database
   worst slack max -0.31
   worst slack min 0.06
   eco: round 1 misses after routing (setup, hold, slew, capacitance endpoints): 2 0 5 0

The five slew misses are the four ``sb_*`` port nets whose buffers stand
far from their ports in this layout (fixed at placement in commit 9bdc327)
and ``din0[10]`` of region 2, half 1 at 0.149 ns (its reroute and the
buffer ahead of its driver did not change it; see below). Round 2 then
stopped at its first repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire1132/X'
   and net 'net1131' at grid (1521450, 886650): found route to 1 pins, expected 2

Trial 3: one session a round (commit 6feea00)
---------------------------------------------

Round 1 gave the same figures in its own session (setup -0.31 ns, 2 0 5 0
left), and round 2, in a fresh session on round 1's patched database, stopped
in the same way::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire1786/X'
   and net 'net1785' at grid (1135050, 486450): found route to 1 pins, expected 11

Three short sessions on round 1's patched database found the way round:

.. list-table::
   :header-rows: 1

   * - Before repair
     - Result
   * - guides of all 49,041 nets cleared
     - ``EST-0005 Run global_route before estimating parasitics``
   * - a full global route first
     - RSZ-0074 again on ``net1785`` (and EST-0026, missing routes to pins)
   * - placement estimates for new nets, extraction for the rest
     - repair_design and repair_timing ran: setup -0.31 to +0.02 ns on
       their estimates, no hold miss

So rounds after the first estimate new nets from placement (commit
7e2c3b8). Why the global router finds no tree to the pins of some nets that
the ECO's router touched was not settled.

SRAM pin ``din0[10]``
---------------------

Its net in the layout of ``clean-46``, from the DEF::

   + ROUTED met3 ( 710700 415820 ) ( * 416500 )
     NEW met1 ( 710700 439790 ) ( 738300 * ) ...
     NEW met2 ( 638250 416500 ) ( * 439110 )
     NEW met3 ( 638250 416500 ) ( 710700 * )
     NEW met1 ( 638250 439110 ) ( 710700 * ) ...

The driver stands 30 um above the pin, but the route runs 115 um west on
met1 and back on met3 along the macro's edge, where the other pins' met3
and met4 stubs crowd the tracks: 0.042 pF of wire, and 0.149 ns at the pin
against 0.12. Rerouting the net in the ECO gave the same detour.
