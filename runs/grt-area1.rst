grt-area1: first full-size run to global route
==============================================

The first full-size run used ``ABC_AREA = 1`` and ``PLACE_DENSITY = 0.50``.
Synthesis gave 59,751 cells and 409,421 um2 of standard cells, and the
floorplan script set a core of 2,512.06 by 1,702.72 um at 46%. Placement met
setup: the clock tree step's repair found no setup violation and inserted
166 hold buffers for 60 endpoints.

Global routing did not converge. The router's extra iterations brought the
overflowing GCells down and then up again, and the run was stopped at the
second round::

   congestion-5.rpt    1,244 GCells over, total overflow 1,682
   congestion-10.rpt     580 GCells over, total overflow   648
   congestion-15.rpt     317 GCells over, total overflow   356
   congestion-20.rpt     454 GCells over, total overflow   468
   congestion-25.rpt     554 GCells over, total overflow   583

   violation type: Horizontal congestion
     srcs: ... u_rls.g_lane[0].u_lane.acc_low[1][9] u_rls.g_lane[0].u_lane.tree_low[16] ...
     comment: capacity:12 usage:13 overflow:1
     bbox = (1062.6000, 765.9000) - (1069.5000, 772.8000)

The overflow sits in the centre of the band, over the RLS lanes and the
filter's weight bus, with met1 and met2 the fullest. The placement picture
shows the cause: at a target density of 0.50 the placer packed all the logic
into about a third of the band between the macro rows, while the band has
room for about 2.2 mm2 against 0.5 mm2 of cells.

Fix for the next run: ``PLACE_DENSITY = 0.30``, so the logic spreads over
most of the band, and ``ABC_AREA = 0``, which maps the same RTL into 40,814
cells (389,157 um2) instead of 59,751 and so lowers the pin count that met1
and met2 must reach. The RLS had been retimed to keep a +3.8 ns margin
before wires with that script (run ``synth-rls-abc``).

Not reached in this run: detailed routing, extraction and sign-off timing.
