signoff-eco: whole sign-off after the ECO stage
===============================================

``signoff run signoff/irc_combiner.toml -j 7 --record`` ran every group on
the database that the ECO stage of commit eca37c0 made from ``route-d30``
(run ``eco-d30``, third attempt), in both modes and at the three corners. It
took 52 minutes and wrote ``runs/signoff.csv``.

::

   SIGNOFF FAIL irc_combiner (not signed off): 23 passed; failed: routing, lvs,
   slack, clocks, record; open: drc, electrical

LVS, slack, clocks and record failed only on pending rows under which
nothing failed any more, and those rows were removed. The ECO closed setup,
hold and port skew in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, ss
     - +0.122
     - +0.384
   * - func, tt
     - +3.264
     - +0.126
   * - func, ff
     - +4.041
     - +0.054
   * - shift, ss / tt / ff
     - +20.191 / +22.020 / +22.817
     - +0.384 / +0.126 / +0.054

Port skew is 0.380 ns at worst (limit 0.5, 0.777 before the ECO), clock slew
at typical 103 ps (limit 150). The metal fill now sits on the kit's fill
layers, so LVS passes with the SRAMs as black boxes.

Three misses remain:

- routing and drc: 958 met3 min-area markers (m3.6) and 2 or 3 met1 spacing
  markers. Sign-off notes that no wire has a patch, because
  ``extract_parasitics`` drops the router's patches from the database, and
  the ECO stage extracted once more after routing to report its result.
  The stage now writes its database before any extraction (commit
  b703412). That database has not been through sign-off yet.
- electrical: 76 pins over the 1.0 ns slew limit at ss, worst 1.373 ns at
  ``_41060_/A2``, on about a dozen nets that the ECO left alone because
  their extracted slew was inside its 20% margin, and whose new routes are
  longer. No cell is over its capacitance limit.

Figures of this run (power and IR drop rest on the SRAM's typical-only
Liberty and 5 mW for each SRAM, so they are estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, cell area, utilization
     - 59,462, 550,036 um2, 49.8%
   * - Signal wire
     - 3.37 m, 427,898 vias
   * - Clock latency, skew (ss)
     - 4.01 ns, 0.82 ns
   * - Power (workload, typical)
     - 113.6 mW, 52.4 mW of it in the SRAMs, 24.5 mW in the clock
   * - Static IR drop
     - 0.28% (4.95 mV)
   * - Gate-level simulation
     - 22 of 22 items, synthesized and final netlists, three random starts and all ones
   * - Coverage, mutants
     - 99.85% lines, 99.04% branches; 90% and 80% caught

``make signoff`` from a clean clone (commit 61faf70 through routing, whose
``5_route.odb`` matched ``route-d30`` bit for bit, then continued at commit
2d48a7e from the ECO stage) gave the same sign-off verdict, and every own
step passed: final, check-floorplan, xcheck, scan_shift, clock_report,
clock_slew (worst 0.792 ns against 1.0 ns), own-checks-bad-final and
handoff.
