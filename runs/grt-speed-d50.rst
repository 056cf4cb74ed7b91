grt-speed-d50: speed script at placement density 0.50
======================================================

With ``ABC_AREA = 0`` the same RTL synthesized into 40,814 cells and
389,157 um2 of standard cells, and the floorplan script set a core of
2,498.72 by 1,702.72 um. After detailed placement the slow corner read, with
placement parasitics and ideal clocks (``make timing-report STAGE=3_place``)::

   wns max -0.04
   tns max -0.04
   worst slack min 0.55

   u_buffer.read_select[2]$_DFF_PN0_/D   11.45   11.49   -0.04 (VIOLATED)
   u_buffer.read_select[3]$_DFF_PN0_/D   11.42   11.32    0.10 (MET)
   u_rls.g_lane[0].u_lane.u_multiplier.p[45]$_DFF_P_/D   11.64   11.37   0.27 (MET)

That is inside the 5% bar of -0.63 ns, with scan flops, clock gates, OCV and
the 0.375 ns uncertainty in. The clock tree step repaired setup and hold.

Global routing again did not converge. The first pass reported 892, 379 and
190 GCells over at iterations 5, 10 and 15, and then rose to 262 and 352;
the second pass after repair started at 411 and fell only to 183 before it
rose again. The run was stopped. A third fewer cells lowered the overflow by
about half against ``grt-area1``, but the cluster at density 0.50 still
overloads met1 and met2 over the RLS lanes.

Fix: the next runs place at ``PLACE_DENSITY = 0.30``, one with and one
without routability-driven placement, since the band has about four times
the area that the cells need.
