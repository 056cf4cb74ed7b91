clean-46b: make signoff from a clean clone, ECO stage in rounds
===============================================================

``make signoff`` in a fresh clone of commit 9bdc327, with an empty ``HOME``,
on 8 threads, the ECO stage on 14 (``ECO_CORES``). Later commits were pulled
into the clone while it ran, each before the stage that reads the changed
files: the ECO stage (fedee0c) and its thread count and rounds (6feea00,
7e2c3b8) before detailed routing ended. The run's ``make`` was stopped and
started again twice, at the start of detailed routing and at the start of
the ECO stage, so that the new Makefile took effect; each restart resumed
from the saved databases, and no stage ran twice. The stages before each
pull read no file that the pull changed (``git diff`` between the commits:
``Makefile``, ``flow/config.mk``, ``flow/eco*``).

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 4:26
   * - Floorplan, macros, taps, grid
     - 0:55
   * - Global placement (both passes) and pins
     - 2:11
   * - Resize
     - 47:50 (the machine was shared with a sign-off run)
   * - Detailed placement
     - 0:58
   * - Tree
     - 8:53
   * - Global route with repair and diodes
     - 27:58
   * - Detailed route with the flow's antenna pass
     - 1:11:08
   * - ECO stage, two rounds
     - 43 minutes (35 and 8)

Placement and tree
------------------

The port buffers now stand at their ports (``port buffers placed at their
ports: 142``), and the 336 SRAM input drivers beside the macros. The tree
step::

   clock gate u_rls.g_lane\[2\].u_lane.u_bank.u_gate.u_gate: 456 registers, moved 219 um
   clock latency: ungated 4.520 ns, gated 4.465 ns, axi_clk 4.448 ns against 4.562 ns
   [INFO RSZ-0032] Inserted 68 hold buffers.

Global route
------------

No overflow on any layer (met1 42%, met2 32%, met3 34%, met4 17% of
resources), 4.74 m of global wire. The flow's repair with margins: 2,474
slew and 27 capacitance misses, 2,277 resized, 397 buffers, 23 setup
buffers, 46 hold buffers; then 4,008 antenna diodes in ten passes (1,680 in
the flow's own, 2,328 in ``flow/groute_repair.tcl`` with a 30% margin).
After the diodes, on global-route parasitics: setup -0.35 ns, hold +0.10 ns.

Detailed route
--------------

36,019 violations in the first pass, 0 after the ninth; the flow's antenna
pass then found 5 nets and put in 10 diodes, and the route ended clean.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Round
     - Before repair (own extraction)
     - Changed
     - Routed again
     - After its route (own extraction)
   * - 1 (fresh session on the router's database)
     - setup -0.80 ns (7 endpoints), hold +0.05 ns, 247 slew and 2
       capacitance endpoints
     - 383 instances: 92 resized, 58 repair buffers, 2 setup buffers, 6
       upsized for setup, 2 hold buffers, and the loads moved onto new nets;
       then 94 antenna diodes in three passes
     - 508 nets (28 clock leaves); first pass 5,206 violations, 0 after the
       eighth; antenna passes 6, 2, 1, 0 nets
     - setup -0.11 ns (1 endpoint, ``addend_q[32]`` of lane 2), hold
       +0.07 ns, 3 slew endpoints (one net at 1.04 ns), 0 capacitance
   * - 2 (fresh session on round 1's database)
     - as round 1 left it
     - 23 instances: 13 resized, 2 buffers, 1 upsized, and their loads
     - 59 nets (5 clock leaves); first pass 693 violations, 0 after the
       fifth; no antenna nets
     - setup +0.02 ns, hold +0.07 ns, no slew or capacitance miss

No SRAM input was over its 0.12 ns in either round, and no DRT-1231 or
RSZ-0074 stopped the stage.
