signoff-clean-46b: whole sign-off on the layout of clean-46b
============================================================

``make signoff`` of run ``clean-46b`` ran ``signoff run
signoff/irc_combiner.toml -j 14 --record`` on its final database, every
group, both modes, three corners. It took 35 minutes (DRC the longest) and
ended::

   FAIL  goals        9 of 10 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row
           irc_combiner:goals:die_area_um2: remove the row
   SIGNOFF FAIL irc_combiner (not signed off): 27 passed; failed: goals

Every check passed, and the die-area goal too (4,266,592 um2 within 4,230,000
to 4,290,000), so the row that kept the old layout's miss open was stale.
It was removed (commit 9332e06) and ``signoff run`` ran again on the same
database and layout, with ``--record``, into a folder of its own:

::

   PASS  drc          3 of 3 items passed, 2599 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS irc_combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

A first start of the run before, with the layout before the ECO stage's
sweep, had stopped at the structure check (``8 nets with drivers that can
fight ...: scan_out[0], ...``); its cause and fix are in ``clean-46b``.
The runs sat outside the project's parent folder, so the lock group had
nothing to compare there; ``signoff run --only lock`` from the project
checkout passed (2 of 2).

.. list-table:: Slack on sign-off's extraction (ns)
   :header-rows: 1

   * - Mode
     - Setup ss / tt / ff
     - Hold ss / tt / ff
   * - func
     - +0.016 / +3.070 / +3.940
     - +0.399 / +0.154 / +0.067
   * - shift
     - +19.677 / +21.820 / +22.690
     - +0.399 / +0.154 / +0.067

Figures of this run (power and IR drop rest on the SRAM's typical-only
Liberty and 5 mW for each SRAM, and SRAM paths on its typical view, so those
are estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area, die, core
     - 562,700 um2; 4,266,592 um2; 4,156,400 um2
   * - Signal wire
     - 3.74 m, 0 router violations
   * - Timed endpoints, exceptions
     - 30,169; 8 exceptions covering 12 endpoints
   * - Power (workload, typical)
     - 115.2 mW
   * - Static IR drop
     - 0.29% (5.26 mV) on VDD, 0.29% (5.25 mV) on VSS, fed at the 122 met5 pin shapes of each
   * - Gate-level simulation, LVS, DRC
     - 22 of 22 items; LVS 10 of 10 with the SRAMs as black boxes; DRC 3 of 3
       with the density rules
   * - Mutants
     - 27 of 30 and 16 of 20 caught, one equivalent; seven survivors as in
       ``mutants-1``

The own checks that ``make signoff`` runs after sign-off, on the same
database and sign-off's parasitics, all passed::

   PASS final
   FAIL signoff        (the stale pending row, above)
   PASS check-floorplan
   PASS xcheck
   PASS scan_shift     8 chains, lengths 983 982 982 983 992 972 982 112
   PASS clock_report   clk register arrivals 4.197 to 5.165 ns at ss (spread 0.968),
                       0.532 at tt, 0.348 at ff; axi_clk 4.470 ns mean at ss
   PASS clock_slew     worst 0.605 ns at clkbuf_1_1_0_clk_regs/A (ss), limit 1.0
   PASS sram_slew      440 pins, worst 0.082 ns at ss (din0[23] of region 2, half 0,
                       32.9 um from its buf_12), limit 0.12
   PASS cell_classes   53,530 placed cells
   PASS own-checks-bad-final
   FAIL handoff        handoff_source: report.json verdict is FAIL, not PASS

The hand-off step refused the views because the sign-off verdict was FAIL;
``make handoff`` ran again against the passing sign-off folder (below).
