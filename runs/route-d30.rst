route-d30: placement density 0.30, to detailed routing
=======================================================

This run used the committed flow settings (``ABC_AREA = 0``,
``PLACE_DENSITY = 0.30``) on the netlist of ``grt-speed-d50``: 40,814
synthesized cells on the 2,498.72 by 1,702.72 um core. Global placement took
38 minutes on 8 threads, most of it in the timing-driven repairs.

Placement spread the logic over most of the band. The longer wires cost
setup slack before the tree, and the tree step's repair recovered it
(``make timing-report``, slow corner)::

   3_place (ideal clocks, placement parasitics)   wns -0.69  tns -2.54  hold +0.49
   4_cts   (propagated clocks)                    wns  0.00  tns  0.00  hold +0.41

The tree step inserted 181 hold buffers for 72 endpoints.

Global routing converged with no overflow, where both runs at 0.50 had not::

   congestion-5.rpt    21 GCells over
   congestion-10.rpt   10 GCells over

   Layer    Resource   Demand   Usage (%)   Overflow
   met1     453722     171297   37.75%      0
   met2     497922     139416   28.00%      0
   met3     445268     131966   29.64%      0
   met4     290064      34413   11.86%      0
   Total wirelength: 4312562 um

Repair on global-route parasitics fixed 97 slew and 11 capacitance
violations and left 46 setup endpoints, all in the RLS scalar chain::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   50* | ... | -0.155 | ... | 46 | u_rls.scalar_high\[21\]$_SDFFE_PP0P_/D

Antenna repair with a 30% ratio margin inserted jumpers and diodes until
``check_antennas`` found no violation::

   [INFO GRT-0012] Found 946 antenna violations.
   [INFO GRT-0015] Inserted 2108 diodes.
   ...
   [INFO ANT-0002] Found 0 net violations.

With no overflow and a setup miss of 0.155 ns (1.2% of the period), the run
went on to detailed routing.

The early sign-off on this run's placed database passed every check that it
makes::

   PASS  lock         2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  placement    2 of 2 items passed
   SIGNOFF PARTIAL irc_combiner (not signed off)

Detailed routing
----------------

Detailed routing took 58 minutes on 8 threads. The first pass went from
33,841 violations to 0 in its optimization iterations. Antenna repair on the
routed wires then found 85 violations and inserted 168 diodes, and a second
round 4 violations and 15 diodes. Each round was routed again to 0
violations, and the last check found none::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The final database holds 56,794 standard cells (taps, fill and decap
excluded) with 537,350 um2, 34,745 taps and the 8 macros, and the flow wrote
6_final.gds. Timing on the flow's own extraction (``make timing-report
STAGE=6_final``, slow corner, propagated clocks) is an estimate, because
that extraction uses the platform's nominal rules and not the sign-off
corners::

   wns max 0.00
   tns max 0.00
   worst slack min -0.04

   u_rls.g_lane[2].u_lane.acc_carry[1][2]$_SDFFCE_PN0P_/D   16.38  16.30  0.08 (MET)
   u_rls.g_lane[3].u_lane.u_multiplier.addend_q[26]$_SDFF_PN0_/D   4.53  4.49  -0.04 (VIOLATED)

   max slew
   u_buffer.g_region[1].g_half[1].u_sram.u_macro/addr0[2]   1.00   1.75   -0.75 (VIOLATED)
   max capacitance
   u_buffer.g_region[1].g_half[0].u_sram.u_macro/dout0[20]  0.03   0.04   -0.01 (VIOLATED)

Four hold endpoints at the slow corner miss by up to 0.04 ns, some SRAM
address and write-enable pins see up to 1.75 ns of slew against the 1.0 ns
that the SDC holds them to, and a few SRAM data outputs drive slightly more
than their 0.03 pF limit. These are the work of the ECO stage, which was not
run.

The project's clock report on the final database (``scripts/clock_report.sh``,
placement-estimated wires) gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` flops, mean latency (ns)
     - ``clk`` flop skew (ns)
     - ``clk`` macros, mean latency (ns)
     - ``axi_clk`` mean latency (ns)
   * - ss_100C_1v60
     - 4.566
     - 0.630
     - 4.653
     - 1.014
   * - tt_025C_1v80
     - 2.620
     - 0.381
     - 2.661
     - 0.588
   * - ff_n40C_1v95
     - 1.792
     - 0.266
     - 1.889
     - 0.411

Utilization on the final database is 49.5%. The ``clk`` tree is about 3.5 ns
longer than the ``axi_clk`` tree at the slow corner, because the tree builder
balances the 6,876 ``clk`` flops and the RLS clock gates among themselves and
the 112 ``axi_clk`` flops apart. Paths between the two clocks are timed with
the propagated trees and meet setup by +3.76 ns and hold by +0.40 ns, but the
two trees should be balanced against each other before sign-off.

Not run on this database: ``signoff run`` with all groups, gate-level
simulation, the ECO stage and the hand-off views.

Scan shift on the final database
--------------------------------

``scripts/scan_shift.sh`` on 6_final.odb traced eight chains of 983, 985,
979, 983, 982, 982, 982 and 112 flops (6,988 in all) and shifted 96 bits
through each. Seven chains passed. Chain 6 failed::

   chain 6: scan_out = 1, expected bit 0 = 0
   chain 6: length 982, 46 of 96 bits wrong
   FAIL scan_shift chain 6 (46 of 96 bits wrong)

Almost every other bit is wrong, which is what a chain that shifts one
stage more or less than its traced length gives. The cause is not yet
found. One candidate is a hand-over between a flop on a gated RLS bank clock
and one on the free clock, where the zero-delay simulation lets the later
flop take the new value; the other is a real hold miss on a shift path, which
the slow-corner report above does not cover. The miss stays listed until the
chain is traced cell by cell and the shift-mode hold is read at the fast
corner.

Sign-off layout checks
----------------------

``signoff run signoff/irc_combiner.toml --only placement,macros,grid,antenna``
on the final database passed every item of the four checks. Their only
failures were the open-item rows for those checks, which are now removed::

   FAIL  placement    4 of 5 items passed, 81 s
           fail pending/*: nothing fails under the pending row irc_combiner:placement: remove the row
   FAIL  grid         7 of 8 items passed, 134 s
   FAIL  macros       7 of 8 items passed, 141 s
   FAIL  antenna      1 of 2 items passed, 192 s
   figures: die_area_um2=4.3713e+06 core_area_um2=4.2546e+06 cell_area_um2=5.3735e+05

A separate ``--only routing`` run passed every item too (446 s), with the
tool's own notes::

   FAIL  routing      6 of 7 items passed, 446 s
           fail pending/*: nothing fails under the pending row irc_combiner:routing: remove the row
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=3.3696e+06

Not run: the decks, timing, power and IR drop, and the function and logic
groups on the netlist.
