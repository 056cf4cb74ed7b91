signoff-eco2: whole sign-off after the second ECO
=================================================

``signoff run signoff/irc_combiner.toml -j 12 --record`` on the database of
run ``eco2-d30`` (ECO stage of commit 77db961), every group, both modes,
three corners. It took 50 minutes and wrote ``runs/signoff.csv``.

::

   SIGNOFF FAIL irc_combiner (not signed off): 24 passed; failed: routing,
   antenna, drc, slack, electrical

Routing, drc and electrical failed only because their pending rows from
``signoff-eco`` had nothing left under them: the router's min-area patches are
now kept (0 markers in sign-off's routing check, 0 errors in the decks; drc
notes that density was not checked), and no pin is over its slew or
capacitance limit at any corner. Those rows were removed.

Two misses remain, listed in ``signoff/pending``:

- antenna: ``net19342`` on met3 into ``u_buffer.g_region[3].g_half[1]``
  SRAM ``addr0[3]``, side-area ratio 12,012.53 against 11,989.52 (0.2%
  over). Three plain diode rounds after routing added 7 diodes to it in the
  last round and did not reach the limit.
- slack: hold -0.008 ns at ff in both modes on one endpoint, the scan link
  from ``u_rls.g_lane[1].u_lane.u_bank.ring[0][19]`` (gated bank branch,
  clock arrival 1.242 ns) to ``u_multiplier.carry_q[41]/SCD`` (``clk_regs``
  branch, 1.542 ns). The ECO repaired hold to +0.050 ns on its estimates;
  routing every net again moved the clock wires.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, ss / tt / ff
     - +0.165 / +3.300 / +4.104
     - +0.250 / +0.051 / -0.008
   * - shift, ss / tt / ff
     - +20.145 / +22.050 / +22.854
     - +0.250 / +0.051 / -0.008

Figures of this run (power and IR drop rest on the SRAM's typical-only
Liberty and 5 mW for each SRAM, so they are estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, cell area, utilization
     - 60,435, 582,813 um2, 50.6%
   * - Signal wire
     - 3.38 m, 433,660 vias
   * - Clock latency, skew, port skew, clock slew at tt
     - 4.00 ns, 0.81 ns, 0.357 ns, 104 ps
   * - Power (workload, typical)
     - 114.8 mW, 52.4 mW of it in the SRAMs, 24.5 mW in the clock
   * - Static IR drop
     - 0.28% (5.04 mV)
   * - Gate-level simulation, LVS
     - 22 of 22 items; LVS clean with the SRAMs as black boxes
