mutants-1: mutant survivors and the tests that answer them
==========================================================

``signoff run signoff/irc_combiner.toml --only mutants`` drew 30 mutants over
all modules and 20 in control logic. The first run passed the bars with nine
survivors. Two of them changed port behaviour that the bench did not check,
and the bench gained the checks that catch them:

* A lost reset of ``sb_burst`` (survivor 14). The bench now checks
  ``sb_soft``, ``sb_carrier`` and ``sb_burst`` at every edge: zero after a
  core reset and the last soft bit's values between soft bits.
* A stuck byte counter in the residual sum (survivor 106). The cases now
  carry ``registers.txt``, AXI reads of ``LEVEL`` and ``RESIDUAL0`` to
  ``RESIDUAL2`` at fixed edges with the model's values.

The run after those changes, in a clean clone with an empty HOME, gave::

   PASS  mutants      2 of 2 items passed, 290 s
   mutants_percent 90.0, control_mutants_percent 80.0

Its seven survivors change no port behaviour. Each was applied by hand to a
copy of the RTL, and all eleven bench runs passed from all-ones and random
starts:

.. list-table::
   :header-rows: 1
   :widths: 8 37 55

   * - Mutant
     - Change
     - Why no port-level test shows it
   * - 18
     - ``irc_config_shadow.sv:17 rx_tsc never reset``
     - ``rx_tsc`` is loaded at every accepted strobe, and its old value only reaches proc_tsc at the first accepted strobe after reset, which never starts processing (start_pending takes receiving = 0), so the second strobe overwrites it before any phase reads the TSC.
   * - 25
     - ``irc_rls.sv:350 bit 1 of the constant at pin A of the WEIGHT branch``
     - The constant is op_slot_next for update steps past the weight steps (covariance and idle), where the lanes select by head_slot and use op_slot (and its tag copy) only for ERROR, XV, GAIN and WEIGHT ops.
   * - 29
     - ``irc_sequencer.sv:112 start_wait never reset``
     - ``start_wait`` matters only while start_pending is set, and every accept that sets start_pending loads START_WAIT in the same cycle; start_pending itself is reset.
   * - 95
     - ``irc_training.sv:151 corr_count never reset``
     - ``corr_count`` feeds only the correlation terms, and corr_start clears corr_count and both correlation accumulators in the same cycle before the first CORR read; corr_read is reset, so no term enters before that.
   * - 102
     - ``irc_sequencer.sv:210 rls_seed on seq_cycle != 0``
     - The seed restarts in every cycle 1..95 of slot 2, and its last pass (DMAX cycles) ends early in slot 3 with Q, s and w exactly as a seed at cycle 0 leaves them; nothing reads w or the bank before the filter and the first update at slot 4 q 17.
   * - 107
     - ``irc_training.sv:120 level_shift_valid inverted``
     - The buffer then copies level_shift in every cycle but the one after level_done, so its shift equals the original's except in cycle 65 of slot 0, when no read is in the staging register (level reads end at q 51, unread pairs give zero).
   * - 109
     - ``irc_trellis.sv:335 start metric bit 6 stuck at 1``
     - With start state 0 (always in LEFT, some TSCs in RIGHT) the only finite start metric is 64 instead of 0, so after the first add-compare-select every finite metric carries the same +64 (all below 192, none saturates), the first symbol's choices are forced by known bits, and that slot's normalization removes the offset.
