signoff-eco3: whole sign-off after the third ECO
================================================

``signoff run signoff/irc_combiner.toml -j 14 --record`` on the database of
run ``eco3-d30`` (ECO stage of commit d62eebd), every group, both modes,
three corners. It took 52 minutes and wrote ``runs/signoff.csv``.

::

   SIGNOFF FAIL irc_combiner (not signed off): 27 passed; failed: antenna;
   open: slack

Antenna failed only because its pending row from ``signoff-eco2`` had
nothing left under it: no net breaks an antenna rule. The row was removed.
Routing, drc (density not checked, as sign-off notes), LVS, electrical and
clocks pass.

One miss remains, listed in ``signoff/pending``: hold -0.017 ns at ff in both
modes on the same endpoint as in ``signoff-eco2``, the scan link from
``u_rls.g_lane[1].u_lane.u_bank.ring[0][19]`` (gated bank branch) to
``u_multiplier.carry_q[41]/SCD`` (``clk_regs`` branch). The ECO reported
hold repaired to +0.102 ns. The same path timed in OpenROAD on the final
database at ff, once with the ECO's input extraction and once with
sign-off's SPEF, reads -0.07 and -0.02 ns; the capture clock arrives at
1.72 ns on the old wires and 1.55 ns on the new ones, while the launch
branch moves by 0.02 ns. Routing every net again, the clock nets included,
shortens the ``clk_regs`` branch by more than the hold margin, so a wider
margin alone does not close this path. Keeping the clock wires through the
ECO, or a delay cell on this pin in a last metal ECO, are the fixes left.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, ss / tt / ff
     - +0.156 / +3.315 / +4.110
     - +0.231 / +0.037 / -0.017
   * - shift, ss / tt / ff
     - +20.177 / +22.065 / +22.860
     - +0.231 / +0.037 / -0.017

Figures of this run (power and IR drop rest on the SRAM's typical-only
Liberty and 5 mW for each SRAM, so they are estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, cell area, utilization
     - 60,654, 583,496 um2, 50.6%
   * - Signal wire
     - 3.38 m, 434,214 vias
   * - Clock latency, skew, port skew, clock slew at tt
     - 4.01 ns, 0.82 ns, 0.352 ns, 101 ps
   * - Power (workload, typical)
     - 114.8 mW, 52.4 mW of it in the SRAMs, 24.4 mW in the clock
   * - Static IR drop
     - 0.28% (5.04 mV)
   * - Gate-level simulation, LVS
     - 22 of 22 items; LVS clean with the SRAMs as black boxes
