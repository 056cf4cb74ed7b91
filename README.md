# irc_combiner

`irc_combiner` is the two-branch interference-rejection combiner of a GSM
base-station receive baseband. It stores one timeslot of samples from three
carriers on a main and a diversity antenna in eight 256x32 SRAMs, and
equalizes each burst with a 12-tap space-time filter whose weights an RLS
engine updates every symbol, followed by an 8-state max-log soft-output
trellis. It is one flat hard block on sky130hd at 80 MHz.

![routed layout, macros in two rows around the logic band](doc/layout.png)

**Main is signed off but not released.** Run `release-1.1` (record
`runs/release-1.1.rst`) was `make signoff RUN=release-1.1` of commit
92f5cca in a fresh clone with an empty `HOME`, on 8 threads with the ECO
stage on 14, started once and never restarted. Its flow rebuilt every stage
in 1 h 50 min, and sign-off ended in `SIGNOFF PASS irc_combiner: 30 passed;
not applicable: frozen, rebuilt, levels, faults` with `--release`, its
figures within the record of `runs/signoff.csv` (16 of 16) and the locked
limits compared (3 of 3). Every other own check passed and the hand-off
views were written, but the last step of `make signoff`, their read-back,
failed: the `sb_*` output hold slack read 0.012 ns lower from the views
than from sign-off at ff and 0.010 at tt, against a tolerance of 0.010 ns;
the other 34 of the 36 port groups and corners agreed within 0.004 ns, 31 of
them within 0.001 ns (record
`runs/handoff-readback-release-1.1.rst`). The whole run took 2 h 35 min.
So `make signoff` ended in `FAIL signoff: handoff-readback`, no release tag
was made, and release 1.0.1 is still the only release. Every figure below
is `release-1.1`'s unless the row names another run. Timing is sign-off's,
on its own extraction with 5% OCV and propagated clocks. The SRAM has a
typical-only Liberty view, so paths through it, power and IR drop are
estimates, and its setup and hold figures are extrapolated past its tables
(see Exceptions).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | 1.5 to 1 at 46% starting utilization, die 4,230,000 to 4,290,000 um2 | die 2,530.00 x 1,686.40 um (4,266,592 um2, 1.5002 to 1), the outline fixed at RTL freeze (46.30% starting utilization); goals 9 of 9 | `release-1.1`, floorplan check |
| Core clock setup | 12.5 ns, every corner, 0.375 ns uncertainty | WNS +0.134 ns at ss, +2.554 at tt, +3.642 at ff (`func`); `shift` +18.90 ns at ss | `release-1.1` |
| Hold | every corner, 0.05 ns uncertainty | WNS +0.059 ns at ff, +0.155 at tt, +0.392 at ss (both modes) | `release-1.1` |
| Electrical | Liberty and SDC limits | 19 of 19 items: no slew, capacitance or fanout miss in either mode at any corner | `release-1.1` |
| Timeslot | three bursts within 46,150 cycles | 44,824 cycles from strobe to last soft bit | bench, CI, `release-1.1` |
| Gate-level simulation | bench on synthesized and final netlists, from random starts through a minimum-length first reset | 24 of 24 items | `release-1.1` |
| Macros | eight 256x32, no 512x32 | 8 x 190,713 um2 = 1,525,700 um2 | `release-1.1` |
| Size | about 38,000 placed cells, 76,000 ceiling on synthesis | 44,741 synthesized; **missed**: 63,535 placed cells (34,330 logic, 7,045 flops, 990 clock, 11,626 repair buffers, 9,325 antenna diodes, 103 hold, 116 tie) | `release-1.1`, `make cell-classes` |
| Clock tree | port registers within 0.5 ns of the mean, clock slew at tt at most 150 ps; skew target 0.27 ns at ss | sign-off's clock checks pass (16 of 16): clock slew 133.9 ps at tt, port registers within 0.17 ns; **missed**: `clk` register arrivals spread 0.852 ns at ss (0.464 at tt, 0.296 at ff) against 0.27; no tree cell drives nothing | `release-1.1`, `make clock-report` |
| SRAM inputs | every address, control and data pin driven beside the macro, 0.12 ns | 336 `buf_12` drivers; worst pin 0.080 ns at ss, 0.050 at tt, 0.037 at ff, on sign-off's parasitics (440 pins, none over) | `release-1.1`, `make sram-slew` |
| ECO | few instances, only changed nets routed, `make eco` repeats it | two rounds; setup -0.23 to +0.13 ns on its own extraction; four launch registers on a `clkbuf_4` of their own, their clock pins at 0.051 to 0.055 ns at ss; databases byte-identical to those of `r17b`, the same stage on 6 threads | `release-1.1`, `r17b` |
| Routing and DRC | signals on met1 to met4, clean decks and density | 0 router violations, antenna 1 of 1, DRC 3 of 3 with the kit's density rules | `release-1.1` |
| LVS | clean | 10 of 10 items, SRAMs as black boxes | `release-1.1` |
| Hand-off views | read back against sign-off within 10 ps | **missed**: `sb_*` output hold 0.012 ns lower from the views at ff and 0.010 at tt (pessimistic); the other 34 port groups and corners within 0.004 ns, setup everywhere within 0.001 ns | `release-1.1` |
| Power, IR drop (estimates) | 3% static drop | 113.4 mW (52.4 mW of it the SRAMs, 22.7 mW the clock network); 0.25% (4.53 mV) on VDD | `release-1.1` |
| Coverage | 90% lines and branches | 99.72% lines, 98.64% branches (coverage 3 of 3) | `release-1.1` |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20; survivors in Known weaknesses | `release-1.1` |
| CI | ends at global placement, aim 20 minutes | `.ci/run` passed in a fresh clone with an empty `HOME` in 40 minutes, beside the release run's flow; floorplan check and early sign-off pass | `.ci/run` at 6c90e7e |

Release 1.0.1 (commit c24e427, tag `release-1.0.1`, record
`runs/release-1.0.1.rst`) is the signed-off layout of the RTL before the
repairs below:
53,530 placed cells, `clk` register skew 0.968 ns at ss, setup +0.016 ns at
ss, 115.2 mW.

## What main changes from release 1.0.1

RTL and tests:

1. RLS formats. The pass-A sums of Q x keep the accumulator's full width and
   x'h is formed exactly from two products per index, so only v saturates.
   An update whose Q holds a diagonal entry of 1,024 or more does not
   forget, so Q stays in its 24 bits at every LAMBDA from 0x8000 up. Window
   samples of a burst whose midamble peaks above 2^13 are shifted right by
   up to 2 before the filter and the RLS. An update whose v saturates halves
   Q and keeps w. The update takes three more cycles at M = 4 and ends 5
   cycles before its deadline (plan, RLS engine; design review, RLS formats
   review). On 60 bursts a point, the model loses no decision from
   LAMBDA 0xE000 up where a floating-point RLS keeps them all, against up to
   60 of 60 bursts with a wrong decision in 1.0.1 (`make sweep` at f499b65,
   record `runs/rls-formats.rst`).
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
   LAMBDA showed the write on the RTL before the repair), `make unit-rls`
   vectors in which the limit on Q, the wide h and the saturation of v act,
   and the training bench checks the regressor shift. Each new test failed
   on 1.0.1's RTL or on a planted fault.
7. Documents: the interface states SB_OFFSET (88), address and strobe
   decoding, LEVEL after an overrun, TS_LOAD during a core reset, when a read
   takes its value, when a write takes effect and is answered, and the first
   strobe after a reset; the plan states the last overrun edge, 511 in
   normalization, the hypotheses with b(n) = 1, the RLS seeds and what Q
   does near full scale; the integration notes state the asynchronous clear
   of the `sb_*` register; the power figures give the SRAMs' 52.4 mW.

Flow (record `runs/repair-layout.rst`):

8. The floorplan sizes the outline from the area at RTL freeze, so the die
   stays at the locked 2,530.00 x 1,686.40 um, and global placement is
   routability- and timing-driven (global routing of the repaired netlist
   overflowed in one strip with the 1.0.1 placement, run `r13`).
9. The clock tree is built without dummy loads.
10. The ECO stage removes clock buffers that drive nothing; gives a register
    that launches a failing setup path a `clkbuf_4` of its own on a tree net
    one or two levels above its leaf, and stops if a moved clock pin reads
    more than 0.20 ns at ss; sizes up clock delay buffers whose loads are
    slow; routes an SRAM input net over its 0.12 ns limit inside one guide
    box between pin and driver; and buffers an SRAM read data net over 90%
    of its load limit beside the macro.
11. The ECO stage's former last step, `flow/retired/eco_sweep.tcl`, removed
    the `scan_out` tie buffers that `flow/scan_stitch.tcl` left in the 1.0.1
    layout. The stitch script now removes them itself, and the sweep removed
    nothing on the repaired netlist (`r14b`, `r16`). It is outside the build
    and CI, and ran in the flow up to commit e728649 (`make eco-sweep`).
    The planned clock and reset trees (`flow/planned_trees`) are outside the
    build too, and ran at commit 8f3c63e (records `runs/clock-trials-1.1.rst`,
    `runs/clock-f1.rst`).

## Status

Closed: SIGNOFF PASS of main's layout with `--release`, from one plain
`make signoff` of commit 92f5cca in a fresh clone (run `release-1.1`),
with every own check but the views' read-back passing in the same run
(scan shift, clock report,
clock power, clock slew, SRAM slew, cell classes, the floorplan check, the
X check and the checks' bad inputs); its hand-off views (GDS, abstract LEF,
Liberty for ss, tt and ff with sign-off's derates, the logical and physical
netlists, SPEF for each corner, a standalone SDC for each mode and corner,
and the sign-off reports), written in that run; the repaired RTL, model and
bench with `make test` passing; the specified outline, with its derivation
in `doc/plan.rst` and its check in CI; the SRAM input drivers; the ECO stage
on the router's saved database, in rounds of one session each, which
repairs on its own extraction and routes only the nets that it changes; the
generated tables of `doc/integration.rst`, from `release-1.1`.

Open: a release of main. The views' read-back fails its 10 ps tolerance on
the `sb_*` output hold, by 2 ps at ff and at the limit at tt, with the views
pessimistic; the cause was not traced (the views' clock-to-output arcs
carry the late derated delay divided by 1.05, see Known weaknesses), so
`make signoff` fails and no release was tagged. The row stands in
`signoff/pending` as the project's own. Two targets that sign-off does not
judge are missed, as the table shows: the block has 63,535 placed cells
against about 38,000 (9,325 of them antenna diodes and 11,626 repair
buffers), and the `clk` register arrivals spread 0.852 ns at ss against the
tree's 0.27 ns target, though hold and the port budgets pass at every
corner. The planned clock and reset trees are outside the build
(`flow/planned_trees`). The Known weaknesses below stay open.

What was run for these figures: run `release-1.1` (the flow, `signoff run --release` with every
group in both modes at three corners, the own checks that `make signoff`
runs after sign-off, `make handoff` and the read-back), at commit 92f5cca;
`make picture` on its final database (`doc/layout.png`); `make
integration-tables` on it (`doc/clocks.rst`, `doc/pins.rst`,
`doc/power.rst`, `doc/scan.rst`); and `.ci/run` at 6c90e7e, whose files
differ from 92f5cca's only in documents. The runs
that led to the layout, `r16`, `e17`, `r17`, `signoff-r17` and `r17b`, are
in `runs/repair-layout.rst`. The figures of the functional repairs come from
the bench and unit runs at commits b175078, 46dad96 and 7db9286 (`func13`)
and from `make sweep` at f499b65, as their records say; sign-off's function
groups in `release-1.1` gave the same bench, coverage and mutant figures.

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
  the late delay. On main's layout the `sb_*` output hold reads 0.012 ns
  lower from the views than from sign-off at ff and 0.010 at tt (run
  `release-1.1`), over the read-back's 10 ps tolerance, where release 1.0.1
  read within 1 ps; the cause was not traced.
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
