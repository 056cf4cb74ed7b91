signoff-clean-46: whole sign-off on the layout of clean-46
==========================================================

``signoff run signoff/irc_combiner.toml -j 10 --out <folder>`` on the final
database of run ``clean-46`` (flow files of commit 7b54e22), every group, in
a clone whose ``signoff/pending`` was emptied for the run, so that the
die-area goal was judged on the new outline. It took 52 minutes, 50 of them in DRC. The clone sat outside the project's parent folder, so the
lock comparison reported that it had nothing to compare; it is made by
every run in the project's own checkout.

Result: not signed off. The failures and their causes:

.. list-table::
   :header-rows: 1

   * - Group
     - The tool's line
     - Cause
     - Fix (commit 9bdc327)
   * - rtl, structure, equiv, crossings, power, ir, gatesim
     - ``ERROR: Cannot add cell `\clock_delay4221' because a signal with the
       same name was already created``
     - ``flow/clock_balance.tcl`` gave ``insert_buffer`` the same prefix for
       the buffer and its net. Both draw numbers from one counter, so 25
       delay buffers shared a name with another buffer's net, which
       Yosys's netlist reader refuses.
     - Prefixes ``clock_delay_buf`` and ``clock_delay_net``,
       ``clk_root_buf`` and ``clk_root_net``.
   * - parasitics
     - ``9 of 49041 loaded nets have no or partial parasitics ...:
       clock_delay4227, clock_delay4228, clock_delay4229, ...``
     - The same names: the SPEF reader resolves ``clock_delay4227:N`` to the
       instance, not the net. The ECO's own extraction lost the same nets
       (STA-1652 warnings in its log), so its timing missed those wires.
     - As above.
   * - grid
     - ``8 supply pins are on no net of their kind ...: clk_root4219/VGND,
       clk_root4219/VNB, ...``
     - The two root buffers were set dont_touch when inserted, and
       ``global_connect`` skips a dont_touch cell (ODB-0383 in the route log).
     - ``global_connect`` ahead of ``set_dont_touch``.
   * - electrical
     - ``slew/func/ss_100C_1v60: 4 pins over; worst sb_soft[2] 1.625 ns (at
       most 1), sb_soft[4] 1.178 ns``
     - The port buffers of ``sb_soft[5]``, ``sb_soft[4]``, ``sb_soft[2]``,
       ``sb_burst[0]`` and others stood 1.8 to 2.1 mm from their ports, where
       global placement left them on their two-pin nets (the driving
       register's end). The buffer then drives the long wire, and the ECO's
       repair did not buffer it.
     - ``flow/resize.tcl`` places each port buffer beside its port before
       repair, which then buffers the wire inside the block.
   * - slack
     - ``setup/func/ss_100C_1v60: -0.28513 ns (at least 0),
       u_rls.g_lane[2].u_lane.u_multiplier.p[40]$_DFF_P_/Q to
       u_rls.tree_high[18]$_DFF_P_/D; 4 of 14325 endpoints miss``
     - The ECO's one round repaired on the extraction before its route
       (+0.001 ns there) and its rerouted nets came out slower; its own
       extraction after the route read -0.29 ns, within 5 ps of sign-off.
     - The ECO repeats on the extraction of each patch until nothing is
       left, three rounds at most.

Passed: design, size, bench, placement, coverage (99.85% lines), antenna,
macros, corners, exceptions, constrained, clocks (16 of 16, skew and port
budgets on sign-off's extraction), sdc, routing (0 violations), mutants,
lvs (10 of 10, SRAMs as black boxes), drc (3 of 3). The record group
failed because the run was made without ``--record`` (wire length 3.74 m
against the recorded 3.38 m of ``signoff-eco4``).

.. list-table:: Slack on sign-off's extraction (ns)
   :header-rows: 1

   * - Mode
     - Setup ss / tt / ff
     - Hold ss / tt / ff
   * - func
     - -0.285 / +3.329 / +4.094
     - +0.351 / +0.125 / +0.055
   * - shift
     - +20.201 / +22.079 / +22.844
     - +0.351 / +0.125 / +0.055

The ECO's own extraction after its route read setup -0.29 ns and hold
+0.06 ns, so on this layout the ECO's figures stood within 5 ps of
sign-off's.
