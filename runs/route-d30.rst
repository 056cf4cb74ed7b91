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
