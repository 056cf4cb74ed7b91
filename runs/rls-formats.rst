rls-formats: decisions against the sent bits before and after the RLS format changes
====================================================================================

Four faults made the block decide bursts wrongly at legal settings, all in
the RLS engine:

1. The pass-A sums h of Q x were saturated to v's 24 bits, although Q x itself
   stays in range where large entries of Q cancel. x'Q x, beta, the gain and Q
   then ran away (about one noiseless burst in 10 to 40 at the default LAMBDA).
2. Q's range of 2,048 held the inverse covariance only at LAMBDA near 1. In a
   weakly excited direction P grows as lambda^-n, so Q was clipped within a
   burst and stopped being positive definite.
3. A burst whose midamble peaks above 2^13 is left unshifted, so Q0 x
   saturated v at the first training update.
4. A saturated v makes Q - g v' lose positive definiteness.

The fixes are in the plan (RLS engine and Training): h at the accumulator's
full width with x'h formed exactly from two products per index, lambda = 1
for an update whose Q holds a diagonal entry of 1,024 or more, window samples
shifted right by xs = msb(L) - 12 (0 to 2), and g = 0 with Q halved for an
update whose v saturates. The update takes three more cycles at M = 4 and
still ends 5 cycles before its deadline.

Runs
----

``sweep-1.0.1`` is ``model/sweep_bursts.py`` run on the model of release
1.0.1 (commit 52182ae with the script copied in). ``sweep-rls`` is ``make
sweep`` at commit f499b65, which also gives the floating-point row. Each
point counts the bursts with at least one wrong decision, of 60, at M = 4.
Columns are the sum of the main-antenna I taps and the noise in LSB rms.

.. list-table:: Bursts with a wrong decision, of 60 (1.0.1 / now / floating-point RLS)
   :header-rows: 1

   * - LAMBDA
     - 3,000 to 8,000, no noise
     - 50
     - 150
     - 300
     - 20,000 to 29,000, 150
   * - 0x8000
     - 55 / 0 / 18
     - 60 / 0 / 39
     - 60 / 0 / 57
     - 60 / 1 / 60
     - 60 / 5 / 42
   * - 0xC000
     - 55 / 0 / 4
     - 60 / 0 / 1
     - 60 / 0 / 6
     - 60 / 1 / 20
     - 60 / 0 / 1
   * - 0xE000
     - 55 / 0 / 0
     - 60 / 0 / 0
     - 60 / 0 / 0
     - 52 / 1 / 1
     - 60 / 0 / 0
   * - 0xF000
     - 55 / 0 / 0
     - 60 / 0 / 0
     - 46 / 0 / 0
     - 2 / 0 / 0
     - 60 / 0 / 0
   * - 0xF800
     - 55 / 0 / 0
     - 59 / 0 / 0
     - 1 / 0 / 0
     - 0 / 0 / 0
     - 60 / 0 / 0
   * - 0xFAE1
     - 4 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 28 / 0 / 0
   * - 0xFFFF
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 2 / 0 / 0

Rows 0xF400, 0xFA00 and 0xFC00 are in the script's output and follow their
neighbours. With the first three fixes alone (model at commit 7596087) the
0x8000 row was 23, 29, 29, 28 and 25, the fourth fix's cause. At M = 5 and 6
(``model/sweep_bursts.py --multipliers 5`` and ``6`` at commit 3d48257) the
counts equal those at M = 4.

The bench run ``decisions,overrun_residual,status_reset`` judges four
timeslots by their decisions against the sent bits (LAMBDA 0xFAE1 noiseless
and strong, 0xF000 with 150 LSB of noise, 0xF800 noiseless). On the RTL of
release 1.0.1 it decided 273, 236, 156 and 216 of 348. On the repaired RTL
(``signoff run --only lock,design,bench`` at commit b175078) it decided 348
of 348 in each, and every other bench run passed, 16 of 16 items. ``make
unit-rls`` compares the RTL with the model at every update at M = 4, 5 and
6: the limit on the diagonal acts on 130 of its 470 updates, h leaves 24 bits
on 8 and v saturates on 10.

What was not checked: the sweep uses one training sequence code, channels
fixed within a burst and no interferer. A strong burst with a co-channel
interferer saturates a weight on 10 to 20 of 2,860 updates (model, not in a
test), which the design review lists. A late strong interferer in the data
part (12 dB above a weak burst from symbol 100) costs the model 3 to 25
decisions a burst against 0 to 27 for the floating-point RLS (20 bursts,
model only).
