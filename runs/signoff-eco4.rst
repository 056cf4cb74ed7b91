signoff-eco4: whole sign-off after the ECO with its hold stage
===============================================================

``signoff run signoff/irc_combiner.toml -j 14 --record`` on the database of
run ``eco4-d30`` (ECO and hold stage of commit 80b24fd), every group, both
modes, three corners, with ``signoff/pending`` empty. It took 42 minutes and
wrote ``runs/signoff.csv``.

::

   SIGNOFF PASS irc_combiner: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

A first start of this run, with the hold row of ``signoff-eco3`` still in
``signoff/pending``, reported at slack that nothing failed under that row;
the row was removed and the run started again from the beginning.

The scan link that missed hold in ``signoff-eco3`` (``ring[0][19]`` to
``carry_q[41]/SCD``) now has a delay cell, and the worst hold path at ff is
``gain[1][0]`` to ``gain[0][23]/SCD`` in lane 0 at +0.059 ns, the figure
that the hold stage read on its own extraction (+0.06 ns). Setup is
unchanged from ``signoff-eco3`` to within 0.2 ps at ss.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, ss / tt / ff
     - +0.156 / +3.318 / +4.112
     - +0.394 / +0.135 / +0.059
   * - shift, ss / tt / ff
     - +20.182 / +22.068 / +22.862
     - +0.394 / +0.135 / +0.059

Figures of this run (power and IR drop rest on the SRAM's typical-only
Liberty and 5 mW for each SRAM, and SRAM paths on its typical view, so
those are estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, cell area, utilization
     - 60,657, 583,526 um2, 50.6%
   * - Signal wire
     - 3.38 m on met1 to met4, 0 router violations, 0 shorts, 0 opens
   * - Clock latency, skew, port skew, clock slew at tt
     - 4.01 ns, 0.81 ns, 0.350 ns (at most 0.5), 101 ps (at most 150)
   * - Electrical
     - no slew, capacitance or fanout miss in either mode at any corner
   * - Power (workload, typical)
     - 114.8 mW, 52.4 mW of it in the SRAMs, 24.4 mW in the clock
   * - Static IR drop
     - 0.28% (5.04 mV) on VDD, 0.28% on VSS
   * - Gate-level simulation, LVS, DRC
     - 22 of 22 items; LVS clean with the SRAMs as black boxes; 236 KLayout
       rules clean, density not checked (as sign-off notes)
   * - Coverage, mutants
     - 99.85% lines, 99.04% branches; 27 of 30 and 16 of 20 caught

The project's own checks on the same database, with this run's SPEF:
``make scan-shift`` (all 8 chains shift 96 bits without error),
``make clock-report`` (utilization 50.6%, ``clk`` flop skew 0.855 ns at ss
in its own measure) and ``make clock-slew`` (worst 0.789 ns at
``clkbuf_0_clk/A``, func, ss, against 1.0 ns) pass.
