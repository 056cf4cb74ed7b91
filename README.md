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
1.0.1's alike. Main has since moved on toward release 1.1 (see below), and
its flow no longer builds this layout.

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

## Toward release 1.1

Release 1.1 is not made. Main has moved on from 1.0.1 toward it, with
the clock and reset distribution rebuilt on the same RTL, outline, pins,
macros and limits, so `make final` on main no longer repeats 1.0.1's
layout. Its figures so far come from trial run `clock-f1` (record
`runs/clock-f1.rst`, commit 32526b7, started from 1.0's placement) and the
tree-step trials of `runs/clock-trials-1.1.rst`; none is signed off. The
changes:

1. The `clk` tree is built for the registers alone, and the four clock gates
   and eight SRAM clock pins are grafted onto the tree net whose arrival
   matches their registers, so no delay chain is left on `clk` (1.0: 41
   delay cells). Clusters of up to 30 registers within 80 um give six
   levels of `clkbuf_16` instead of seven or eight, the tree builder adds no
   dummy loads (1.0: 604), registers that the builder hung on branching
   buffers move to leaves, and the last two levels are sized down within
   0.19 ns of slew at ss. The `axi_clk` chain holds 6 cells (1.0: 15).
2. The upper clock nets are routed on met3 and met4; the platform's setting
   was lost before global routing, and 1.0's trunk ran 740 um on met1 and
   met2.
3. Each reset synchronizer drives a planned buffer tree (four levels for the
   1,375 core clears) instead of up to 22 repair buffers in series.
4. The scan stitch removes each `scan_out` tie with the buffer that
   synthesis put after it, which the ECO stage's sweep removed in 1.0.
5. `make clock-report` counts tree cells, depth and delay cells and fails on a
   tree cell that drives nothing; `make clock-power` splits the clock
   network's power by part.

| Figure | 1.0 | `clock-f1` |
|---|---|---|
| `clk` register latency at ss after global routing, min / mean / max (spread) | 4.195 / 4.535 / 4.845 ns (0.650) | 3.360 / 3.705 / 3.989 ns (0.629) |
| The same after detailed routing, on the ECO stage's extraction | 4.170 / 4.577 / 5.130 ns (0.960) | 3.379 / 3.860 / 4.192 ns (0.813) |
| `clk` spread at ff after detailed routing | 0.344 ns | 0.306 ns |
| Setup WNS at ss after detailed routing, before the ECO's repair | -0.80 ns | -0.20 ns |
| Hold WNS after detailed routing, before repair | +0.05 ns | +0.07 ns |
| Tree cells (delay cells), cells that drive nothing, both clocks | 881 (56), 611 | 446 (6), 0 |
| Hold buffers at the tree step | 68 | 51 |
| Clock tree power at tt, data quiet, gates open (estimate) | 27.6 mW | 15.1 mW |

The 1.0 figures in this table were measured the same way on the databases
of runs `release-1.0.1` and `release-1.0.1b`. `clock-f1` stopped in its ECO
stage, whose detailed route stalled at 2,337 violations (shorts, met1 to
met4), so it has no final database and no sign-off; the cause was not
traced.

## Status

Closed: the RTL (frozen at commit 485d110), model and bench; the specified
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

Open: the designed tree misses its own skew target of 0.27 ns at ss (the
`clk` register arrivals spread 0.968 ns on sign-off's extraction of the 1.0.1
layout), though sign-off's clock, hold and port-budget checks pass; ECO
rounds after the first estimate new nets from placement because of
RSZ-0074, whose cause was not settled; in the 1.0.1 layout the `scan_out`
tie buffers are removed by the ECO stage's sweep and three clock delay
buffers drive nothing (Known weaknesses), both fixed on main for 1.1. Release
1.1 is open: its flow on main has not had a release run, its only full
trial (`clock-f1`) stopped in the ECO stage's route with 2,337 violations,
its layout is not signed off, and its `clk` spread at ss is 0.53 ns at the
tree step and 0.81 ns after detailed routing (runs `clock-trials-1.1`,
`clock-f1`), against the 0.27 ns target. The fill and
final steps after `make eco` were not repeated (`eco-repeat-46b` stopped
once the ECO stage's databases matched).

What was run for these figures: `clean-46b` (flow, repeated byte for byte by `release-1.0.1` and `release-1.0.1b`), `signoff-clean-46b`, `release-1.0.1-checks` and `release-1.0.1b`
(every sign-off group, both modes, three corners), the own checks that
`make signoff` runs after sign-off, `make handoff`, `make eco` (`eco-repeat-46b`, up to the ECO stage's result). The lock
comparison ran from the project checkout (`signoff run --only lock`, 2 of 2).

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
  1.7 kOhm). On main the tree is rebuilt without delay chains, and three
  attempts on top of the stock builder reach 0.534 ns at the tree step
  (`runs/clock-trials-1.1.rst`); the rest is in the builder's levels, which
  it balances on wire length rather than delay (0.42 to 0.62 ns a level at
  ss). Hold and the port budgets hold at every corner all the same
  (`signoff-clean-46b`).
- The reset trees are built before the clock tree on placement parasitics,
  with 0.64 to 0.75 ns of slew at the mux and inverter outputs against a
  0.5 ns design point; routed slew, recovery and removal are left to
  sign-off, which has not judged a layout with them yet.
- After an ECO route, the global router gives no tree to the pins of some
  nets that the router touched (RSZ-0074 in repair_design, also after a
  full global route; run `eco-saved-46`), so ECO rounds after the first
  estimate new nets from placement. The cause was not settled.
- In the 1.0.1 layout, `flow/scan_stitch.tcl` left behind the tie buffer
  that synthesis put ahead of each `scan_out` port, under the port's name,
  and the ECO stage's last step removed the 16 cells (`flow/eco_sweep.tcl`).
  On main the stitch script removes them (16 cells at the place stage), which
  changes every stage after placement; no signed-off layout has it yet.
- Resize after global placement takes 35 to 48 minutes in one thread,
  most of it in delay calculation on long nets.
- The 0.12 ns SRAM limit is read on the driver's 20 to 80% slew scale; the
  SRAM's Liberty uses 10 to 90%, and whether the timer converts between them
  at the pin was not checked.
- The Liberty views' clock-to-output arcs hold the late derated delay
  divided by 1.05, so they equal sign-off's only where the chip gives the
  block's cell the same 0.95 and 1.05 cell-delay derates that the hand-off
  SDC sets (integration notes). One table cannot carry both the early and
  the late delay.
- Three clock delay buffers of 1.0's `flow/clock_balance.tcl`
  (`delaybuf_7_clk`, `delaybuf_8_clk`, `delaybuf_17_clk`) drive nets with no
  load in the 1.0.1 layout. They time nothing and cost a little clock power;
  the SPEF read-back found them among the drivers with no wire. Main's tree
  step has no such step, and `make clock-report` now fails on a tree cell
  that drives nothing (611 in the 1.0.1 layout, counting the dummy loads).
- The RLS engine is 28,843 cells against an estimate of 16,500, so the block
  is about a quarter above its planned size at the smallest multiplier count.
- `s_axi_bready` and `s_axi_rready` reach the `bvalid` and `rvalid` flops
  through one gate, because a registered ready would let a master take one
  response twice.
- Seven mutant survivors change no port behaviour (run `mutants-1`), so no
  port-level test can catch them.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, and Python 3 with numpy and pytest. The sky130A kit
with its SRAM macros is read from `$PDK_ROOT`. Results go to `build/`.

| Command | What it does |
|---|---|
| `make test` | The test command: model tests, unit benches, sign-off's lock, design, bench, coverage and mutant checks, the X check, the own checks on their bad inputs, and the flow through global placement with the floorplan check and the early sign-off |
| `make final` | The flow from RTL to GDS in `build/flow`; the ECO is a stage of its own between detailed routing and fill, on 14 threads (`ECO_CORES`), the rest on 8 |
| `make eco` | The ECO stage again from the saved routed database (`eco/routed.odb`): its rounds, each in a session of its own, and its sweep, then fill and the final steps |
| `make eco-sweep` | Only the ECO stage's last step again, on its last round's database, then fill and the final steps |
| `make signoff RUN=name` | The flow, `signoff run --release` with every check on 14 cores with its figures recorded, the project's own checks on the final database and their bad inputs, the hand-off views and reports, and their read-back, which must pass (record `runs/handoff-readback-name.rst`); `RUN` defaults to the commit |
| `make handoff HANDOFF_RUN=name` | GDS, LEF, Liberty for each corner, netlists, SPEF, SDC for each mode and corner, and the passing sign-off's reports with an index, in `build/handoff` |
| `make handoff-readback HANDOFF_RUN=name` | Reads each view back once, compares its boundary slacks with sign-off's within 10 ps, and writes a record in `runs/` |
| `make integration-tables` | Regenerates the generated tables of `doc/integration.rst` from a database and a sign-off run |
| `make clock-report`, `clock-slew`, `sram-slew`, `scan-shift`, `cell-classes` | The own checks of the final database |
| `make clock-power` | The clock network's power at tt by part (root and trunk, delay buffers, gate branches, leaves, dummy loads, flop and SRAM clock pins), data quiet and gates open |
| `make picture` | Renders the final layout into `doc/layout.png` |
| `make cases` | Regenerates the test cases in `tests/cases` from the reference model |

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
