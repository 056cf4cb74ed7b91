eco-d30: ECO stage on the routed database of route-d30
======================================================

The ECO stage (``flow/eco.tcl``, run as the fill step's pre hook) starts from
``5_route.odb`` of ``route-d30``. It extracts the routed wires with the kit's
OpenRCX rules and the via resistances that sign-off uses, at max RC for the
slow corner and min RC for the fast one, and its figures before repair equal
sign-off's (run ``signoff-d30``)::

   worst slack max -0.14
   worst slack min -0.14
   max slew: 2,094 pins over at ss (sta), SRAM addr0[2] 1.74 ns

Three attempts were needed. Each ran on 8 threads from the same database.

First attempt: only the touched nets routed again
-------------------------------------------------

The repair inserted 166 buffers and 68 hold buffers and resized 458 cells,
3,436 nets lost their wires, and incremental global routing gave them new
guides. The detailed router then stopped in its first pass::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(236.21, 626.11) end=(238.05, 626.45), layer met1 on net net13256
   Error: density_fill.tcl, 4 DRT-1010

All 48 nets named were nets that the ECO had changed. Incremental global
routing in a session of its own has no routes for the other nets, and the
guides that it gives are not ones the detailed router can follow. A plain
``detailed_route`` on the unchanged database also stopped, with a pin that it
could not reach beside existing wires::

   [ERROR DRT-1231] Pin u_rls.g_lane\[2\].u_lane.w_out\[0\]$_DFFE_PN0P_/RESET_B does not have access point

From then on the ECO takes the wires off every signal net and routes the
whole block again from a fresh global route.

Second attempt: every net routed again, repair on extracted wires alone
-----------------------------------------------------------------------

Routing converged (0 violations after 2 antenna rounds, 55 minutes), but the
extraction afterwards showed 492 slew misses up to 4.06 ns and setup at
-2.42 ns::

   load_slew19062/X    0.08    0.22   -0.14 (VIOLATED)   max capacitance
   wire18936/X         0.08    0.18   -0.10 (VIOLATED)

With only the SPEF loaded, the nets that the repair creates have no
parasitics at all (``EST-0027 no estimated parasitics``), so the new buffers
were sized for no wire. The 2,244 diodes that antenna repair added after the
timing repair loaded the same nets further.

Third attempt: diodes first, new nets on global-route estimates
---------------------------------------------------------------

The stage now routes globally first, inserts the diodes, estimates every net
from the global routes and then reads the extracted SPEF over them, so that
untouched nets keep their extracted wires and changed nets get estimates.
The repair then found 623 slew and 17 capacitance violations, inserted 235
buffers and resized 455 cells, repaired setup from -0.137 to +0.010 ns with
one resize, and hold from -0.143 to +0.051 ns with 8 buffers. The legalizer
moved no cell more than 18.2 um (177.8 um in the second attempt).

The last flop of chain 6 (``u_rls.g_lane[3].u_lane.u_bank.ring[0][15]``)
takes five ``clkbuf_1`` cells ahead of its clock pin, which bring its
arrival from 3.823 to 4.558 ns against a port mean of 4.783 ns on the ECO's
own extraction.

Routing took 55 minutes and converged to 0 violations, with 45 antenna
violations after the first pass, 2 after the second round and none after
the third. On the ECO's own extraction after routing::

   worst slack max 0.12
   worst slack min 0.05
   max slew: 76 pins over 1.0 ns at ss, worst 1.37 ns (_41060_/A2)
   max capacitance: none over

The remaining slew misses are on about a dozen nets that the repair left
alone because their extracted slew was inside the margin, and whose new
routes are longer. They stand open. The whole stage took 71 minutes on 8
threads.
