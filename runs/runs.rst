Runs
====

Every figure is at the slow corner (ss, 100 C, 1.60 V) with 5% OCV and the
SRAM's typical-only view derated by 10%, so figures that involve the SRAM
paths are estimates. "Cells" is the synthesized count and "placed" the
instances after placement, taps excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Cells
   * - ``synth-rls-abc``
     - RLS alone, both ABC scripts
     - Synthesis
     - +0.97 / +5.91 (no wires)
     -
     -
     -
     -
     - 271,104 / 312,156
     - 29,988 / 52,496
   * - ``grt-area1``
     - ``ABC_AREA = 1``, density 0.50
     - Global route, stopped
     - no setup violation after the tree
     - 0
     - repaired (166 buffers)
     - 583 GCells, not converging
     -
     - 409,421
     - 59,751
   * - ``grt-speed-d50``
     - ``ABC_AREA = 0``, density 0.50
     - Global route, stopped
     - -0.04 at placement
     - -0.04
     - +0.55 at placement
     - 183 GCells at best, not converging
     -
     - 389,157
     - 40,814
   * - ``route-d30``
     - ``ABC_AREA = 0``, density 0.30
     - GDS
     - -0.69 at placement, 0.00 after the tree, -0.155 at global route, 0.00 after routing (flow extraction, estimate)
     - -2.54 at placement, 0.00 after routing
     - -0.04 after routing (4 endpoints)
     - 0
     - 0 router violations, 0 antenna violations
     - 389,157 synthesized, 537,350 final
     - 40,814 synthesized, 56,794 final
   * - ``eco-d30``
     - ECO on ``route-d30``: extracted repair, every net routed again
     - GDS
     - +0.122 (sign-off, ``signoff-eco``)
     - 0.00
     - +0.054 at ff, +0.126 at tt
     - 0
     - 0 at the router; 961 markers in sign-off's checker and 960 in the decks, from dropped min-area patches
     - 550,036 final
     - 59,462 final
   * - ``eco2-d30``
     - ECO on ``route-d30``: changed nets on estimates, slew repaired to half the limit
     - GDS
     - +0.165 (sign-off, ``signoff-eco2``)
     - 0.00
     - -0.008 at ff (one scan link), +0.051 at tt
     - 0
     - 0 at the router, in sign-off's checker and in the decks; 1 antenna net 0.2% over
     - 582,813 final
     - 60,435 final
   * - ``eco3-d30``
     - as ``eco2-d30``, hold margin 0.10 ns, margined antenna rounds
     - GDS
     - +0.156 (sign-off, ``signoff-eco3``)
     - 0.00
     - -0.017 at ff (one scan link), +0.037 at tt
     - 0
     - 0 at the router, in sign-off's checker, in the decks and in the antenna check
     - 583,496 final
     - 60,654 final
   * - ``eco4-d30``
     - as ``eco3-d30``, then the hold stage on an extraction of the routed result, only changed nets routed again
     - GDS
     - +0.156 (sign-off, ``signoff-eco4``)
     - 0.00
     - +0.059 at ff, +0.135 at tt (sign-off, ``signoff-eco4``)
     - 0
     - 0 at the router, in sign-off's checker, in the decks and in the antenna check
     - 583,526 final
     - 60,657 final
   * - ``driver-slew``
     - strongest driver into an SRAM input's load, ss and tt
     - OpenSTA only
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``density-eco4``
     - sign-off's drc on the ``eco4-d30`` GDS with the kit's density rules
     - drc only
     - 
     - 
     - 
     - 
     - 0 markers, 236 rules and density
     - 
     - 
   * - ``clock-trial``
     - designed tree on the ``route-d30`` and ``trial-46`` placements
     - Tree
     - +0.063 after the tree's repair (``route-d30`` placement)
     - 
     - +0.050, 70 hold buffers; 79 on ``trial-46``
     - 
     - 
     - 
     - 
   * - ``trial-46``
     - 46%, 1.5 to 1 outline, stock tree, flow files copied in while it ran
     - ECO in the route session, stopped in its antenna round
     - -0.28 at global route, -0.16 on the ECO's extraction
     - 
     - +0.10 at global route, +0.05 on the ECO's extraction
     - 0
     - 0 after the ECO's route, before its antenna round
     - 
     - 
   * - ``diode-repair``
     - repair of ``trial-46``'s global route after its diodes, fresh session
     - Global route
     - -0.28 to +0.03
     - 
     - +0.10
     - 
     - 104 slew and 4 capacitance misses to 0
     - 
     - 
   * - ``clean-46``
     - ``make signoff`` from a clean clone, 46%, 1.5 to 1 outline, designed tree, ECO in the route session
     - GDS, then sign-off (``signoff-clean-46``)
     - -1.37 before the ECO, -0.29 after its route (ECO's extraction)
     - 
     - +0.01 before, +0.06 after (ECO's extraction)
     - 0
     - 0 router violations, 0 antenna nets; decks not run
     - 561,688 final
     - 42,993 synthesized, 53,317 final
   * - ``signoff-clean-46``
     - every sign-off group on ``clean-46``'s layout
     - Sign-off: fail
     - -0.285 at ss
     - -0.548 (4 endpoints)
     - +0.055 at ff
     - 
     - DRC and LVS clean; netlist name clash, root supplies, 4 port slews
     - 561,688
     - 
   * - ``eco-saved-46``
     - the ECO on ``clean-46``'s saved routed database in fresh sessions
     - ECO rounds 1 and 2
     - -1.37 to -0.31 in round 1 (own extraction); round 2 stopped with RSZ-0074, then ran with placement estimates (+0.02 on its estimates)
     - 
     - +0.06
     - 
     - fresh-session route 5,819 violations in its first pass, 0 after the eighth
     - 
     - 
   * - ``clean-46b``
     - ``make signoff`` from a clean clone, port buffers at their ports, ECO stage of two rounds in fresh sessions and a sweep
     - GDS and sign-off
     - -0.35 at global route after diodes, -0.80 before the ECO, +0.02 after it (own extraction)
     - 
     - +0.10 at global route, +0.07 after the ECO (own extraction)
     - 0
     - 0 router violations, 0 antenna nets
     - 562,696 final
     - 42,993 synthesized, 53,530 final
   * - ``signoff-clean-46b``
     - every sign-off group on ``clean-46b``'s layout, twice (the first with the stale die-area row in ``signoff/pending``)
     - Sign-off: fail on the stale row, then SIGNOFF PASS
     - +0.016 at ss
     - 0
     - +0.067 at ff
     - 
     - DRC 3 of 3, LVS 10 of 10
     - 562,696
     - 
   * - ``eco-repeat-46b``
     - ``make eco`` on a copy of ``clean-46b``'s results
     - ECO stage
     - -0.80 to +0.02 (own extraction), as ``clean-46b``
     - 
     - +0.07
     - 
     - byte-identical ECO databases
     - 
     - 
   * - ``handoff-readback-clean-46b``
     - the hand-off views of ``clean-46b`` read back in fresh sessions
     - Views
     - boundary slacks up to 0.314 above sign-off's (fails the 10 ps tolerance)
     - 
     - up to 0.254 above sign-off's
     - 
     - LEF, GDS, both netlists, six SDC read back
     - 
     - 
   * - ``handoff-readback-clean-46b-derated``
     - ``clean-46b``'s views written again at 1c2399d (derated check arcs and clock-to-output tables), read back in fresh sessions
     - Views
     - every port group within 0.001 of sign-off, both modes, three corners
     - 
     - within 0.001 of sign-off
     - 
     - LEF, GDS, both netlists, six SDC read back; every SPEF driver of a wire annotated
     - 
     - 
   * - ``release-1.0.1``
     - ``make signoff`` of commit 2eb8a17 in a fresh clone, started once
     - GDS; sign-off step stopped (SIGNOFF ERROR on ``--record`` with ``--release``)
     - as ``clean-46b`` (final database byte-identical)
     - 
     - as ``clean-46b``
     - 0
     - GDS equal to 1.0's apart from header dates
     - 562,696 final
     - 42,993 synthesized, 53,530 final
   * - ``release-1.0.1-checks``
     - ``make signoff-checks`` at 15e00a1 on ``release-1.0.1``'s results
     - ``signoff run --release``: SIGNOFF PASS, own checks, views, read-back
     - +0.016 at ss
     - 0
     - +0.067 at ff
     - 
     - DRC 3 of 3, LVS 10 of 10
     - 562,696
     - 
   * - ``release-1.0.1b``
     - ``make signoff`` of commit c24e427 in a fresh clone, started once: release 1.0.1
     - GDS, ``signoff run --release``: SIGNOFF PASS, own checks, views, read-back
     - +0.016 at ss
     - 0
     - +0.067 at ff
     - 0
     - DRC 3 of 3, LVS 10 of 10; final database byte-identical to 1.0's
     - 562,696
     - 42,993 synthesized, 53,530 final
   * - ``clock-trials-1.1``
     - tree step of the 1.1 scripts on 1.0's placement, nine trials
     - tree step, some to global route
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clk`` spread 0.534 ns at the tree step at best
   * - ``clock-f1``
     - ``make final`` at 32526b7 from 1.0's placement, 8 threads
     - detailed route (0 violations); the ECO stage's route stalled at 2,337 violations
     - -0.20 after detailed routing, before the ECO's repair
     - 
     - +0.07
     - 0
     - 
     - 
     - 
   * - ``r11a``
     - ``make final`` at 8f3c63e (repaired RTL, planned trees), 8 threads
     - tree step, stopped at the reset-tree slew check
     - 
     - 
     - 
     - 
     - 
     - 
     - 44,703 synthesized
   * - ``r10c``
     - ``make final`` at da72dc0 (repaired RTL, 1.0.1's tree steps), 8 threads
     - global route; its repair stalled at net 16,000 of 51,506 and the run was stopped
     - -0.745 after the tree step's repair
     - -319.7
     - 
     - 0
     - 
     - 
     - 44,703 synthesized
   * - ``r10d``
     - ``r10c``'s tree step, global route without repair (0e0f50f)
     - detailed route (0 violations); the ECO stopped with GRT-0229 in its first round
     - -3.08 on global-route parasitics; -1.753 on the routed extraction
     - -405.2 (routed)
     - -0.10 (global route)
     - 0
     - 
     - 
     - 44,703 synthesized
   * - ``r12``
     - ``make final`` at 46dad96 (product tree at its 1.0 width), 8 threads
     - global route; detailed placement after its repair failed (DPL-0036 on one buffer)
     - -0.132 after the tree step's repair
     - -314.1
     - +0.055 after the tree step
     - 0
     - 
     - 
     - 44,553 synthesized
   * - ``r12b``
     - ``r12``'s tree step, wider legalisation in global routing (b2c76e4)
     - detailed route (0 violations, antenna passes running); not finished
     - -0.26 after global routing and its diodes
     - 
     - +0.06
     - 0
     - 
     - 
     - 44,553 synthesized
   * - ``r13``
     - ``make final`` at 7db9286 (register-file repair), 8 threads
     - global route; 266 overflows after 30 iterations (GRT-0116)
     - -0.299 after the tree step's repair
     - -322.0
     - 
     - 266
     - 
     - 
     - 44,749 synthesized
   * - ``r14a``
     - ``r13``'s tree step, met3 spare 5% in global routing
     - detailed route (0 violations); the ECO stopped with GRT-0228 in its first round
     - -1.16 after global routing and its diodes; -1.65 on the routed extraction
     - 
     - -0.20
     - 0
     - 
     - 
     - 44,749 synthesized
   * - ``r14b``
     - ``r13``'s floorplan, routability-driven global placement (01ca901; 397d688 on main)
     - final database; sign-off FAIL on slack, clocks, goals and record (``signoff run`` from the run's clone, ``lock`` not applicable)
     - -0.552 (4 endpoints, RLS product tree)
     - -1.75
     - +0.056 at ff
     - 0
     - 0 (DRC 3 of 3)
     - 592,306
     - 44,741 synthesized, 55,600 placed
   * - ``r15``
     - ``r14b`` with timing-driven global placement as well (4f5b3d9; 01af170 on main)
     - detailed route; stopped for ``r16``
     - -0.410 after the tree step; -0.55 after global routing and its diodes
     - 
     - +0.10
     - 0
     - 
     - 
     - 44,741 synthesized
   * - ``r16``
     - ``make final`` at 01af170 (outline fixed at RTL freeze, routability- and timing-driven placement), ``make eco`` at b31a8af (launch clock moves), 8 threads, ECO on 14
     - final database; ``signoff-r16``: FAIL on ``clocks`` only (158.1 ps clock slew at tt at two moved clock pins)
     - +0.057
     - 0
     - +0.052 at ff
     - 0
     - 0 (DRC 3 of 3)
     - 585,734
     - 44,741 synthesized
   * - ``e17``
     - ``r16``'s routed database, ECO stage only at 380b4b8 and 3363d32 (launch registers on a ``clkbuf_4`` of their own, SRAM guide box), 6 threads
     - ECO stage
     - +0.05 (380b4b8), +0.00 (3363d32), on the stage's extraction
     - 
     - +0.05
     - 
     - 
     - 
     - 
   * - ``r17``
     - ``r16``'s ``3_place``, tree step at e728649 (no dummy loads), ECO at 380b4b8, 8 threads, ECO on 14
     - final database; ``signoff-r17``: FAIL on ``electrical`` (``dout0[5]`` 28.84 fF against 27.56) and a stale pending row
     - +0.133
     - 0
     - +0.059 at ff
     - 0
     - 0 (DRC 3 of 3)
     - 578,540
     - 44,741 synthesized, 63,526 placed
   * - ``r17b``
     - ``r17``'s routed database, ECO stage only at 0b7a4f6 (idle clock buffers removed, SRAM guide box and output buffers), 6 threads
     - ECO stage
     - +0.13 on the stage's extraction
     - 
     - +0.06
     - 
     - 
     - 
     - 
   * - ``release-1.1``
     - ``make signoff RUN=release-1.1`` of 92f5cca in a fresh clone, 8 threads, ECO on 14
     - release: SIGNOFF PASS with ``--release``, every own check and the views
     - +0.134
     - 0
     - +0.059 at ff
     - 0
     - 0 (DRC 3 of 3)
     - 578,520
     - 44,741 synthesized, 63,535 placed
