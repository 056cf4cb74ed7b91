signoff-d30: whole sign-off on the routed database of route-d30
================================================================

``signoff run signoff/irc_combiner.toml -j 8`` (signoff 1.6d) ran every
group on the final database, GDS and synthesized netlist of ``route-d30``,
in both modes (``func``, ``shift``) and at the three corners. The run took
44 minutes, most of it in the layout decks. It was made with the
configuration of commit 600ec47, before the ``[[allow]]`` entries and
``related_clocks`` were added.

Result
------

::

   SIGNOFF FAIL irc_combiner (not signed off): 14 passed; failed: gatesim, equiv,
   rtl, power, ir, corners, parasitics, goals; open: structure, crossings, drc,
   lvs, slack, clocks, electrical, record

Eight of the failures are pending rows under which nothing failed any more
(gatesim, equiv, rtl, power, ir, corners, parasitics, goals). Their items
pass, and the rows were removed. The bench passed on the synthesized and the
final netlists from three random starts and from all ones (gatesim, 22
items). The layout decks found no violation (``drc_violations`` 0).

The misses that remain, with their cause:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause
   * - structure
     - ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` constant, 22 AXI inputs unread
     - The register file answers only OKAY and SLVERR, and its registers are
       16 bits wide and word aligned. Listed under ``[[allow]]`` with the
       reason.
   * - crossings
     - 234 crossings from ``axi_clk`` to ``clk`` without an entry
     - ``axi_clk`` is divided from ``clk`` with aligned edges, and the paths
       are timed as synchronous. ``related_clocks`` now says so.
   * - drc, lvs
     - metal fill of the database missing from the GDS on 36/28, 41/28,
       34/28, 51/28 and 59/28
     - The platform's stream map writes DEF fill on the LEF layer numbers
       (5/28 to 13/28). ``flow/views.sh`` now writes a copy of the map with
       the kit's fill layers, which the merge reads.
   * - slack
     - setup -0.140 ns at ss (9 endpoints, RLS accumulators), hold -0.142 ns
       at ss, -0.153 ns at tt, -0.119 ns at ff (8, 24 and 48 endpoints)
     - The flow repaired on global-route parasitics at ss and ff only. Sign-off
       extracts the routed wires, and the worst hold endpoint is a scan data
       pin (``w_out[62]/SCD``) fed from a flop on a shallower clock branch.
   * - electrical
     - 2,094 pins over the 1.0 ns slew limit at ss (SRAM ``addr0[2]`` at
       1.74 ns), 3 SRAM ``dout0`` pins over their capacitance
     - Nets to the SRAM pins carry up to about fifty antenna diodes, added
       after the last repair on estimated wires.
   * - clocks
     - port skew 0.777 ns at ss on ``clk`` (limit 0.5)
     - ``u_rls.g_lane[3].u_lane.u_bank.ring[0][15]``, the last flop of chain 6
       and so a ``scan_out[6]`` port register, sits on a gated branch whose
       arrival is 3.641 ns against a mean of 4.418 ns.
   * - record
     - no row in ``runs/signoff.csv``
     - A run with ``--record`` is made once the layout is final.

The ECO stage in ``flow/eco.tcl`` answers slack, electrical and clocks on
the routed database.

Figures
-------

From ``report.json`` of this run. Power and IR drop rest on the SRAM's
typical-only Liberty and the specification's 5 mW for each SRAM, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, cell area
     - 56,794, 537,350 um2 (49.5% of the core with the macros)
   * - Signal wire
     - 3.37 m, 423,228 vias
   * - Coverage
     - 99.85% lines, 99.04% branches
   * - Mutants
     - 90% and 80% caught
   * - Power (workload run, typical corner)
     - 113.3 mW, of which 52.4 mW in the SRAMs and 24.5 mW in the clock
   * - Static IR drop
     - 0.28% (5.0 mV), fed at the west and east ends of the met5 straps
