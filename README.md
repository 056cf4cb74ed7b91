# irc_combiner

`irc_combiner` is the two-branch interference-rejection combiner of a GSM
base-station receive baseband. It stores one timeslot of samples from three
carriers on a main and a diversity antenna in eight 256x32 SRAMs, and
equalizes each burst with a 12-tap space-time filter whose weights an RLS
engine updates every symbol, followed by an 8-state max-log soft-output
trellis. It is one flat hard block on sky130hd at 80 MHz.

![routed layout, macros in two rows around the logic band](doc/layout.png)

**Release 1.0.1** is commit c24e427 (tag `release-1.0.1`), made by run
`release-1.0.1b` (record `runs/release-1.0.1.rst`): `make signoff
RUN=release-1.0.1b` in a fresh clone with an empty `HOME`, on 8 threads with
the ECO stage on 14, started once and never restarted. It rebuilt every
stage, and its final database has the SHA-256 of release 1.0's
(`afc749c8ebafe5853c8a211c7d9f2a355e16181828f64c14e44e94731d1d7dd3`); its GDS
equals 1.0's apart from the header dates (KLayout's LayoutDiff). Sign-off
ended in `SIGNOFF PASS irc_combiner: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults` with `--release`, with 1.0's figures, and
`signoff run --only lock` from the project checkout passed. Every own check
passed, the views and their reports were written, and the views read back
within 1 ps of sign-off at all 36 port groups (record
`runs/handoff-readback-release-1.0.1b.rst`). The whole run took 3 h 51 min,
the flow 2 h 35 min of it.
The layout and every figure in the table below are release 1.0's and
1.0.1's alike.

**Main is laid out but not signed off.** Its RTL carries functional repairs
of 1.0.1 (see "Repairs on main" below). Run `r16` built its layout in a fresh
clone on 8 threads: `make final` at commit 01af170 up to detailed routing,
then `make eco` at b31a8af, whose ECO stage moves the clock of two launch
registers one tree level up (record `runs/repair-layout.rst`). The flow
files of b31a8af and of every later commit are those of the run. Sign-off of
that layout from the project checkout (`signoff run --record -j 14`, run
`signoff-r16`) passed every group but `clocks`, which fails on the clock slew
at tt: 158.1 ps against 150 ps at the clock pins of the two moved registers
(2 of 7,045 pins). Setup and hold close at every corner. Main therefore has
no SIGNOFF PASS, no hand-off views and no release; `runs/signoff.csv` holds
`signoff-r16`'s figures. Of the own checks, `make clock-slew` passes and
`make sram-slew` and `make clock-report` fail (table below); the others were
not run on it. The table
below is release 1.0.1's, and the one after it is main's layout.

**Release 1.0** was commit 7714b3e, with the flow files of run `clean-46b`
(`runs/clean-46b.rst`; later flow commits were pulled into that run, its
`make` was restarted twice, and it passed sign-off only in a second `signoff
run` once a stale pending row was removed, run `signoff-clean-46b`). Every
figure below names the run that made it. Timing is sign-off's, on its own
extraction with 5% OCV and propagated clocks. The SRAM has a typical-only
Liberty view, so paths through it, power and IR drop are estimates, and its
setup and hold figures are extrapolated past its tables (see Exceptions).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | 1.5 to 1 at 46% starting utilization, die 4,230,000 to 4,290,000 um2 | core 2,496.88 x 1,664.64 um (46.07%, 1.5000 to 1), die 2,530.00 x 1,686.40 um (4,266,592 um2, 1.5002 to 1) | `signoff-clean-46b`, floorplan check |
| Core clock setup | 12.5 ns, every corner, 0.375 ns uncertainty | WNS +0.016 ns at ss, +3.070 at tt, +3.940 at ff (`func`); `shift` +19.68 ns at ss | `signoff-clean-46b` |
| Hold | every corner, 0.05 ns uncertainty | WNS +0.067 ns at ff, +0.154 at tt, +0.399 at ss (both modes) | `signoff-clean-46b` |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout miss in either mode at any corner | `signoff-clean-46b` |
| Timeslot | three bursts within 46,150 cycles | 44,824 cycles from strobe to last soft bit | bench, CI, `signoff-clean-46b` |
| Gate-level simulation | bench on synthesized and final netlists, from random starts through a minimum-length first reset | 22 of 22 items | `release-1.0.1-checks` (22 of 22 in `signoff-clean-46b` with 1.0's 12-cycle reset) |
| Macros | eight 256x32, no 512x32 | 8 x 190,713 um2 = 1,525,700 um2 | `signoff-clean-46b` |
| Size | about 38,000 placed cells, 76,000 ceiling on synthesis | 42,993 synthesized; 53,530 placed, by class in `doc/plan.rst` | `grt-speed-d50`, `clean-46b` |
| Clock tree | port registers within 0.5 ns of the mean, clock slew at tt at most 150 ps; skew target 0.27 ns at ss | sign-off's clock checks pass (16 of 16); `clk` register arrivals spread 0.968 ns at ss, 0.532 at tt, 0.348 at ff, so the 0.27 ns target at ss is missed; `axi_clk` registers 0.14 ns before the `clk` register mean at ss, 0.11 before at ff; SRAM clock pins within 0.15 ns of it | `signoff-clean-46b`, `make clock-report` on `clean-46b` |
| SRAM inputs | every address, control and data pin driven beside the macro, 0.12 ns | 336 `buf_12` drivers; worst pin 0.082 ns at ss, 0.038 at ff, on sign-off's parasitics (`scripts/sram_slew.sh`, 440 pins, none over) | `clean-46b`, `driver-slew` |
| ECO | few instances, only changed nets routed, `make eco` repeats it | two rounds: 383 and 23 instances, 508 and 59 nets (33 clock leaves); setup -0.80 to +0.02 ns on its own extraction; `make eco` on the saved routed database gave byte-identical databases | `clean-46b`, `eco-repeat-46b` |
| Routing and DRC | signals on met1 to met4, clean decks and density | 0 router violations, 0 antenna nets, no overflow at global route; DRC 3 of 3 with the kit's density rules | `clean-46b`, `signoff-clean-46b` |
| LVS | clean | 10 of 10 items, SRAMs as black boxes | `signoff-clean-46b` |
| Hand-off views | read back against sign-off within 10 ps | all 36 port groups within 1 ps, setup and hold, both modes, three corners; every SPEF driver of a wire annotated | `release-1.0.1-checks` (1.0's views: up to 0.314 ns optimistic) |
| Power, IR drop (estimates) | 3% static drop | 115 mW (52.4 mW of it the SRAMs, each at its Liberty power plus 5 mW); 0.29% (5.26 mV) on VDD, 0.29% on VSS | `signoff-clean-46b` |
| Coverage | 90% lines and branches | coverage group 3 of 3; 99.85% lines and 99.04% branches in `signoff-eco4`, with the same RTL and bench | `signoff-clean-46b`, `signoff-eco4` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20 (one equivalent mutant not counted); survivors in Known weaknesses | `signoff-clean-46b`, `mutants-1` |
| CI | ends at global placement, aim 20 minutes | `make test` passed in a fresh clone with an empty `HOME` in 17 minutes, on a machine shared with a sign-off run; floorplan check and early sign-off pass | `make test` on commits 2eb8a17, 15e00a1 and e102e6c (17 min 36 s, beside a trial flow) |

Main's layout (run `r16`, sign-off run `signoff-r16`, not signed off; picture
`runs/r16-layout.png`):

| Target | Specification | Measured on main | Run |
|---|---|---|---|
| Outline | die 4,230,000 to 4,290,000 um2 | die 2,530.00 x 1,686.40 um (4,266,592 um2), the outline fixed at RTL freeze; 46.30% starting utilization | `r16` (floorplan log), `signoff-r16` goals 9 of 9 |
| Core clock setup | 12.5 ns, every corner | WNS +0.057 ns at ss, +2.633 at tt, +3.695 at ff (`func`); `shift` +19.01 ns at ss | `signoff-r16` |
| Hold | every corner | WNS +0.052 ns at ff, +0.170 at tt, +0.419 at ss | `signoff-r16` |
| Clock tree | clock slew at tt at most 150 ps | **missed**: 158.1 ps at the clock pins of the two registers that the ECO moved up the tree (2 of 7,045 pins); 14 of 16 clock items pass | `signoff-r16` |
| Size | 76,000 ceiling on synthesis | 44,741 synthesized; 585,734 um2 of cells | `signoff-r16` |
| Routing and DRC | clean | 0 router violations, DRC 3 of 3, LVS 10 of 10, antenna 1 of 1 | `signoff-r16` |
| Power, IR drop (estimates) | 3% static drop | 117.3 mW (52.4 mW of it the SRAMs); 0.26% (4.70 mV) | `signoff-r16` |
| Function | bench, coverage, mutants | bench 16 of 16, gate-level 24 of 24, 99.72% lines, 98.64% branches, mutants 28 of 30 and 17 of 20 | `signoff-r16` |
| Own checks | SRAM inputs 0.12 ns; clock slew within the SDC; no idle tree cell | `make sram-slew` **fails**: `din0[3]` of region 2, half 1 at 0.144 ns at ss (1 of 440 pins; 0.090 at tt); `make clock-slew` passes (worst 0.548 ns at ss against 1.0); `make clock-report` **fails**: 695 clock tree cells drive nothing | own checks on `r16` with `signoff-r16`'s parasitics |
| Hand-off views | read back within 10 ps | not made | |

## Release 1.0.1

What changed from 1.0 to 1.0.1:

1. The Liberty views carry sign-off's on-chip variation. OpenSTA's
   `write_timing_model` sets the SDC's derates aside, so 1.0's setup and
   hold arcs left out 5% of the clock insertion and of the path from the
   pin, and read the boundary up to 0.314 ns optimistic. Each check arc is
   now measured with the derates and the SDC's drivers, and the
   clock-to-output tables hold the derated delays (integration notes, record
   `runs/handoff-readback-clean-46b-derated.rst`).
2. The SPEF goes with the physical netlist. Of the 1,007 drivers that
   OpenSTA lists as unannotated on it, 2 are the supply ports and 1,005 drive
   no wire (unread inputs, the tree's dummy loads, unused tie outputs, the
   SRAMs' second read port and three clock delay buffers). The read-back now
   sorts every listed driver and fails on one that drives a wire (it did on a
   SPEF with one net taken out).
3. The bench's first reset holds `rst_n` low for exactly 4 `clk` cycles and
   `axi_rst_n` for 4 `axi_clk` cycles, both from the same instant, so
   sign-off's gate-level runs from random starts test the minimum lengths.
4. Generated documents and run records name the run and repository-relative
   paths, and every script keeps its build folder under `build/`.
5. `make handoff` puts the passing sign-off's reports and the own checks'
   results in `reports/` beside the views, with an index that names the run,
   the database and its SHA-256 and marks the estimates.
6. `make signoff` signs off with `--release` against the recorded figures,
   and fails unless the views read back within tolerance.

## Repairs on main

What main changes from 1.0.1, with its tests (all pass at the commit named
at the end of this file; its layout, run `r16`, is not signed off):

1. RLS formats. The pass-A sums of Q x keep the accumulator's full width and
   x'h is formed exactly from two products per index, so only v saturates.
   An update whose Q holds a diagonal entry of 1,024 or more does not
   forget, so Q stays in its 24 bits at every LAMBDA from 0x8000 up. Window
   samples of a burst whose midamble peaks above 2^13 are shifted right by
   up to 2 before the filter and the RLS. An update whose v saturates halves
   Q and keeps w. The update takes three more cycles at M = 4 and ends 5
   cycles before its deadline (plan, RLS engine; design review, RLS formats
   review). On 60 bursts a point, the model now loses no decision from
   LAMBDA 0xE000 up where a floating-point RLS keeps them all, against up to
   60 of 60 bursts with a wrong decision before (`make sweep`, record
   `runs/rls-formats.rst`).
2. An overrun stops the RLS update in flight, so the next burst's RESIDUAL no
   longer takes the abandoned update's error.
3. A status access whose handshake meets the first `clk` edge of a core
   reset waits until the reset has ended. Every status access is answered one
   `axi_clk` cycle after its handshake.
4. Registers that cross between the clocks (configuration, TS_LOAD, the
   STATUS clear, status flags, TS_COUNT, LEVEL, RESIDUAL) reset from a copy
   of their synchronizer output registered on their own clock, so all bits
   of a register take the reset at the same edge.
5. The register file takes a write at the `axi_clk` edge after its
   handshake, from one flop that samples the handshake and from copies of
   the held address, data and strobes, none of which the asynchronous reset
   moves between edges. A write whose handshake meets the fall of
   `axi_rst_n` therefore lands in every bit of its register or in none, and
   an AXI-only reset leaves STATUS as it was.
6. Tests: the bench's chained run `decisions,overrun_residual,status_reset,clip`
   judges four timeslots by their decisions against the sent bits (it
   decided 273, 236, 156 and 216 of 348 on 1.0.1's RTL and 348 of each on
   main), checks RESIDUAL after two overruns, a status read and write with
   `rst_n` falling in the cycle before their handshake, and a bit-exact
   timeslot in which v saturates in every lane. `make unit-axi` has tests of
   the crossing resets, the status answer and a write whose handshake flop
   takes the fall of `axi_rst_n` just after the handshake edge while the
   registered reset takes it before (STATUS read 0x1 instead of 0x5 and
   LAMBDA showed the write on the RTL before the repair), `make unit-rls` vectors in
   which the limit on Q, the wide h and the saturation of v act, and the
   training bench checks the regressor shift. Each new test failed on 1.0.1's
   RTL or on a planted fault. Sign-off's function groups on main (`signoff
   run --only lock,design,bench,coverage,mutants` at 7db9286, run `func13`):
   bench 16 of 16, 99.72% of lines and 98.64% of branches, mutants 28 of 30
   and 17 of 20.
7. Documents: the interface states SB_OFFSET (88), address and strobe
   decoding, LEVEL after an overrun, TS_LOAD during a core reset, when a read
   takes its value and the first strobe after a reset; the plan states the
   last overrun edge, 511 in normalization, the hypotheses with b(n) = 1 and
   the RLS seeds; the integration notes state the asynchronous clear of the
   `sb_*` register; the power figures give the SRAMs' 52.4 mW.
8. Flow: main uses 1.0.1's clock and reset steps again. The planned clock
   and reset trees (work that cut the `clk` tree from 881 to 446 cells and its
   power at tt from 27.6 to 15.1 mW in trial `clock-f1`) stopped at their own
   reset-tree slew check on the repaired RTL (run `r11a`) and had never
   reached a final database; they are in `flow/planned_trees`, outside the
   build, and run at commit 8f3c63e (records `runs/clock-trials-1.1.rst`,
   `runs/clock-f1.rst`).
9. Flow for the repaired netlist: the floorplan sizes the outline from the
   area at RTL freeze, so the die stays at the locked 2,530.00 x 1,686.40 um;
   global placement is routability- and timing-driven (global routing of the
   repaired netlist overflowed in one strip with the 1.0.1 placement, run
   `r13`); and the ECO stage may move the clock pin of a register that
   launches a failing path one or two tree levels up, and enlarge a clock
   delay buffer whose loads are slow, in its second round (record
   `runs/repair-layout.rst`).

## Status

Closed: release 1.0.1's RTL (frozen at commit 485d110), model and bench;
main's functional repairs in RTL, model, bench and documents (see above),
with `make test` passing; the specified
outline, with its derivation in `doc/plan.rst` and its check in CI; the SRAM
input drivers; the designed clock tree; the port buffers at their ports; the
ECO stage on the router's saved database, in rounds of one session each,
which repairs on its own extraction and routes only the nets that it
changes; the CI flow ending at global placement with the floorplan check and
the early sign-off; sign-off with the kit's density rules; `make signoff`
from a clean clone with SIGNOFF PASS (run `signoff-clean-46b`); release
1.0.1, one plain `make signoff` of commit c24e427 with `--release` that
rebuilt 1.0's layout byte for byte and passed every step (run
`release-1.0.1b`); the hand-off views of that layout: GDS, abstract
LEF, Liberty for ss, tt and ff with sign-off's derates, the logical and
supply netlists, SPEF for each corner, a standalone SDC for each mode and
corner whose port delays and slacks equal the project's SDC's within 1 ps,
and the sign-off reports; each view's log names the database, its SHA-256
and the commit; the views of `clean-46b` written again at 1c2399d read back
within 1 ps of sign-off (`runs/handoff-readback-clean-46b-derated.rst`); the
generated tables of `doc/integration.rst` come from `clean-46b` and
`signoff-clean-46b`, whose layout `release-1.0.1` repeated byte for byte.

Open: SIGNOFF PASS and a release of main's repaired RTL. Its layout (run
`r16`) passes every sign-off group but `clocks`: the ECO stage's move of two
launch registers' clocks one tree level up (which closes setup at ss, from
-0.08 to +0.06 ns on its own extraction) leaves 158.1 ps of clock slew at tt
on their clock pins, against 150 ps. One SRAM input (`din0[3]` of region 2,
half 1) stays at 0.144 ns at ss against the run-time Liberty's 0.12 ns, so
the own check `make sram-slew` fails, and `make clock-report` fails on 695
clock tree cells that drive nothing (1.0.1's tree steps); the hand-off views
and `make signoff` with `--release` from a clean checkout were not run on
main. The planned clock and reset trees are outside
the build (`flow/planned_trees`). The designed tree misses its own skew
target of 0.27 ns at ss (the `clk` register arrivals spread 0.968 ns on
sign-off's extraction of the 1.0.1 layout), though sign-off's clock, hold
and port-budget checks pass; ECO rounds after the second stop in the resizer
(RSZ-0074 in `r16`, signal 11 in `r14c`), so the stage runs two; in the
1.0.1 layout the `scan_out` tie buffers are removed by the ECO stage's sweep
and three clock delay buffers drive nothing (Known weaknesses). The sweep
removes nothing on main's layouts (`r14b`, `r16`) and stays in the flow.

What was run for these figures: `clean-46b` (flow, repeated byte for byte by `release-1.0.1` and `release-1.0.1b`), `signoff-clean-46b`, `release-1.0.1-checks` and `release-1.0.1b`
(every sign-off group, both modes, three corners), the own checks that
`make signoff` runs after sign-off, `make handoff`, `make eco` (`eco-repeat-46b`, up to the ECO stage's result). The lock
comparison ran from the project checkout (`signoff run --only lock`, 2 of 2).

The figures of "Repairs on main" come from the bench and unit runs at
commits b175078, 46dad96 and 7db9286 (`func13`) and from `make sweep` at
f499b65, as their records say. The figures of main's layout come from run
`r16` (`make final` at 01af170, `make eco` at b31a8af) and its sign-off
`signoff-r16` from the checkout at c649d95, whose flow, constraint and RTL
files equal b31a8af's; the flow runs of the repaired RTL are in
`runs/repair-layout.rst`. `.ci/run` passed in a fresh clone with an empty `HOME` at d7da2e8 (35 min,
run alone; global placement is now timing-driven), whose files differ from main's only in documents and
records.

`irc_combiner` is the only level, so flat timing across a hierarchy does not
apply.

## Exceptions and unchecked items

| Item | What is done | Reason |
|---|---|---|
| SRAM input slew | The kit's 0.04 ns limit on `addr0`, `addr1` and `wmask0` is listed under `[[timing.macro_pin]]`, so sign-off holds those pins to the SDC's 1.0 ns. The flow's run-time Liberty holds every SRAM input to 0.12 ns, and `scripts/sram_slew.sh` checks that limit at every corner on sign-off's parasitics. | 0.04 ns is the last input-slew index of the SRAM's tables. The strongest cell gives 0.045 ns at ss at the bare pin (run `driver-slew`), so no layout meets it at ss. OpenSTA's SDC cannot name pins for `set_max_transition` (Error 100), so the tighter limit lives in the Liberty copy and the own check. SRAM setup and hold figures are extrapolated estimates. |
| Reset bound and hold false path | `set_max_delay 5.0 -ignore_clock_latency` and `set_false_path -hold` from `rst_n` and `axi_rst_n`. | Both resets are asynchronous and reach only their two-flop synchronizers, which release them in their own domain. Sign-off's crossings check covers the scheme (`[[crossing]]`, `func`). |
| Inter-clock uncertainty | 0.625 ns of setup and 0.30 ns of hold uncertainty between `clk` and `axi_clk`, against 0.375 and 0.05 ns within each clock. | The two ports come from separate chip trees that may differ by up to 0.25 ns (integration notes), which is added in both directions. |
| Metal density | Sign-off runs the kit's density rules (`[decks] density = true`, run `density-eco4`). | The kit's deck bounds each metal only from above over the whole die. It has no minimum and no windowed rule, so local minimum density is not checked by any run. |
| SRAM insides | Black boxes in DRC and LVS. | The kit's macros. Sign-off checks their pins, spacing and shorts to their metal. |

## Known weaknesses

- Repair with the antenna diodes in, before detailed routing, works in a
  session of its own (run `diode-repair`: setup -0.28 to +0.03 ns, 104 slew
  misses to none), but not where the flow could run it. In the global-route
  session it stops with EST-0104, and placed in the detailed-route session
  it made the ECO stop with EST-0104 at its first repair (the first attempt
  of `clean-46`). So the ECO still repairs the diodes' load: in `trial-46`,
  132 slew and 3 capacitance misses, 77 resized cells, 56 buffers and 418
  nets routed again.
- The ECO stage runs in a session of its own on the router's saved
  database, and that router reads the saved wires back with thousands of
  violations in its first pass (5,819 in run `eco-saved-46`), which its
  later passes clear; each round and each antenna pass costs a good part of
  a detailed route.
- The ECO's antenna passes after its own route reroute far more than the
  changed nets (3,364 violations at the start of the pass after 77 new
  diodes in round 1 of `clean-46b`).
- The designed tree misses its 0.27 ns skew target: on sign-off's
  extraction the `clk` register arrivals spread 0.968 ns at ss (`make
  clock-report` on `clean-46b`), against 0.353 ns on the tree step's
  placement estimates in `clean-46`. Part of the widening is routing: the
  upper clock nets ran on met1 and met2 (one trunk net 740 um of 1,637 um,
  1.7 kOhm). The planned trees in `flow/planned_trees` (outside the build)
  reach 0.534 ns at the tree step (`runs/clock-trials-1.1.rst`); the rest is
  in the builder's levels, which it balances on wire length rather than
  delay (0.42 to 0.62 ns a level at ss). Hold and the port budgets hold at every corner all the same
  (`signoff-clean-46b`).
- The planned reset trees of `flow/planned_trees` are built before the
  clock tree on placement parasitics, with 0.64 to 0.75 ns of slew at the
  mux and inverter outputs against a 0.5 ns design point, and on the
  repaired RTL three of their buffers miss the 1.0 ns limit by up to 0.01 ns
  (run `r11a`). No layout has them.
- On the repaired RTL the repair inside global routing stalled in the
  global router's incremental update (run `r10c`), and the ECO stage stopped
  with GRT-0229 when given all of that repair (run `r10d`).
- With 5% of met3 spare in global routing instead of 15%, part of the
  demand went into the 17 um channel between the south macros and the die
  edge, and the ECO stage's incremental global route then stopped with
  GRT-0228 (usage wrapped below zero at the corner of a macro; run `r14a`).
  The flow keeps 15% and places with routability-driven global placement.
- The ECO stage chooses a launch register's own clock buffer on a fixed
  0.25 ns estimate of the buffer's delay at ss, and the buffer adds a branch
  to a net two levels above the leaves, whose other registers it delays a
  little. A register hung directly on such a net reads about 158 ps of slew
  at tt (run `r16`), so the stage never does that, and it stops if a moved
  clock pin reads more than 0.20 ns at ss. A third ECO round stopped in the
  resizer in both runs that tried one (RSZ-0074 in `r16`, signal 11 in
  `r14c`), so the stage runs two, and the second makes no clock change.
- After an ECO route, the global router gives no tree to the pins of some
  nets that the router touched (RSZ-0074 in repair_design, also after a
  full global route; run `eco-saved-46`), so ECO rounds after the first
  estimate new nets from placement. The cause was not settled.
- An SRAM input net over its 0.12 ns limit gets one guide box between pin
  and driver in the ECO stage, because the global router sends it along the
  macro's edge however many nets around it are routed again (run `e17`:
  `din0[3]`, 95 um of met3 for a driver 30 um away). Why the cells north of
  that pin are full for the router was not settled; the pin lies 1.1 um
  from a VDD met4 strap that starts 3.3 um above the macro.
- Resize after global placement takes 35 to 48 minutes in one thread,
  most of it in delay calculation on long nets.
- The 0.12 ns SRAM limit is read at the pin, where the timer appears to
  convert the driver's 20 to 80% slew to the SRAM's 10 to 90% scale: on
  `din0[3]` of `r16` the `buf_12` output read 0.11 ns and the pin 0.14 ns at
  ss over about 200 ohm and 0.04 pF of wire, which adds only a few ps, and
  0.11 x 0.8 / 0.6 is 0.147. This was reasoned from one net, not checked in
  the timer's code.
- The Liberty views' clock-to-output arcs hold the late derated delay
  divided by 1.05, so they equal sign-off's only where the chip gives the
  block's cell the same 0.95 and 1.05 cell-delay derates that the hand-off
  SDC sets (integration notes). One table cannot carry both the early and
  the late delay.
- When the balance step moves an SRAM clock pin up the tree, the tree
  step's delay buffer that drove it can be left driving nothing (`r17`:
  `delaybuf_8_clk` and `delaybuf_27_clk`, and `delaybuf_9_clk` behind
  them; 1.0.1 has three such buffers). The ECO stage removes them and routes
  their input nets again; the balance step itself still leaves them.
- The RLS engine is 28,843 cells against an estimate of 16,500, so the block
  is about a quarter above its planned size at the smallest multiplier count.
  The repaired RTL synthesizes to 44,703 cells (run `r10c`; 1.0.1: 42,993).
- With the regressor shift at 2 the weights carry a factor of 4, so their
  range of 8 covers 2 in sample units. On strong bursts with a co-channel
  interferer a weight saturated on 10 to 20 of 2,860 updates (model only, no
  test; design review).
- The lambda = 1 rule acts on the whole matrix, so once one direction of Q
  reaches its limit the burst is no longer forgotten in any direction, in a
  burst with a silent input to its end.
- The model flags an overrun for a strobe 44,935 cycles after the processing
  edge, where the RTL does not (the plan gives 44,934 as the last overrun
  edge). Only STATUS.overrun differs; the bench's cases keep their strobes
  away from that edge, so no test shows it.
- A status access stalled by a core reset is answered at the first
  `axi_clk` edge at which the core is out of reset, even when a new core
  reset starts in the `clk` cycle before it.
- `s_axi_bready` and `s_axi_rready` reach the `bvalid` and `rvalid` flops
  through one gate, because a registered ready would let a master take one
  response twice.
- Seven mutant survivors change no port behaviour (run `mutants-1`), so no
  port-level test can catch them. On main's RTL the mutant run leaves five
  (run `func13`): 18, 27, 95 and 105, which are mutants 18, 25, 95 and 102
  of `mutants-1`, and 96, which
  takes the sign of x'h one cycle early, before the low halves of the last
  index's products are in. It differs only where x'h is positive but the
  sum without those products is not, which needs every other product at 0
  and the last index's h below 2^8 LSB; no bench case reaches it, so it
  stays a listed miss. A survivor of the first run on main (21, the saturation
  flag of one lane never set) is caught by the bench case `clip`.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, and Python 3 with numpy and pytest. The sky130A kit
with its SRAM macros is read from `$PDK_ROOT`. Results go to `build/`.

| Command | What it does |
|---|---|
| `make test` | The test command: model tests, unit benches, sign-off's lock, design, bench, coverage and mutant checks, the X check, the own checks on their bad inputs, and the flow through global placement with the floorplan check and the early sign-off |
| `make final` | The flow from RTL to GDS in `build/flow`; the ECO is a stage of its own between detailed routing and fill, on 14 threads (`ECO_CORES`), the rest on 8 |
| `make eco` | The ECO stage again from the saved routed database (`eco/routed.odb`): its rounds, each in a session of its own, then fill and the final steps |
| `make signoff RUN=name` | The flow, `signoff run --release` with every check on 14 cores with its figures recorded, the project's own checks on the final database and their bad inputs, the hand-off views and reports, and their read-back, which must pass (record `runs/handoff-readback-name.rst`); `RUN` defaults to the commit |
| `make handoff HANDOFF_RUN=name` | GDS, LEF, Liberty for each corner, netlists, SPEF, SDC for each mode and corner, and the passing sign-off's reports with an index, in `build/handoff` |
| `make handoff-readback HANDOFF_RUN=name` | Reads each view back once, compares its boundary slacks with sign-off's within 10 ps, and writes a record in `runs/` |
| `make integration-tables` | Regenerates the generated tables of `doc/integration.rst` from a database and a sign-off run |
| `make clock-report`, `clock-slew`, `sram-slew`, `scan-shift`, `cell-classes` | The own checks of the final database |
| `make clock-power` | The clock network's power at tt by part (root and trunk, delay buffers, gate branches, leaves, dummy loads, flop and SRAM clock pins), data quiet and gates open |
| `make picture` | Renders the final layout into `doc/layout.png` |
| `make cases` | Regenerates the test cases in `tests/cases` from the reference model |
| `make sweep` | Counts the bursts with a wrong decision by LAMBDA and noise, for the model and for a floating-point RLS (a record, not a test) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, X-check and scan-shift benches, SRAM model |
| `model/` | Python reference model, case generator and model tests |
| `tests/` | Unit benches, generated cases and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan, clock, route, ECO and view hooks |
| `scripts/` | The project's own checks and table generators |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table and run records |
