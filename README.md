# irc_combiner

`irc_combiner` is the two-branch interference-rejection combiner of a GSM
base-station receive baseband. It stores one timeslot of samples from three
carriers on a main and a diversity antenna in eight 256x32 SRAMs, and
equalizes each burst with a 12-tap space-time filter whose weights an RLS
engine updates every symbol, followed by an 8-state max-log soft-output
trellis. It is one flat hard block on sky130hd at 80 MHz.

![routed layout after the ECO and its hold stage, macros in two rows around the logic band](doc/layout.png)

The figures below come from the runs named in the last column, whose
records are in `runs/`. The layout and its sign-off (`signoff-eco4`) were
made by the flow of commit 80b24fd from the RTL frozen at commit 485d110;
later commits change only records and documents. Timing is sign-off's, on
extracted wires with 5% OCV and propagated clocks. The SRAM has a
typical-only Liberty view, so paths through it, power and IR drop are
estimates. The picture shows met1 to met4 of the routed block.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup | 12.5 ns, every corner, 0.375 ns uncertainty | WNS +0.156 ns at ss, +3.32 ns at tt, +4.11 ns at ff (`func`); `shift` +20.2 ns | `signoff-eco4` |
| Hold | every corner, 0.05 ns uncertainty | +0.394 ns at ss, +0.135 ns at tt, +0.059 ns at ff, both modes | `signoff-eco4` |
| Timeslot | three bursts within 46,150 cycles | 44,824 cycles from strobe to last soft bit | `signoff-eco4` bench |
| Buffer read latency | at most 4 cycles | 4 cycles, RTL assertion and bench | bench, all runs |
| Soft-bit offset | fixed for every carrier and burst | 88 cycles + 14,976 c + 96 slot(j), no mismatch in 5,555 soft bits | bench, all runs |
| Gate-level simulation | bench on synthesized and final netlists | 22 of 22 items, three random starts and all ones | `signoff-eco4` |
| Macros | eight 256x32, no 512x32 | 8 x 190,713 um2 = 1,525,700 um2 | `signoff-eco4` |
| Size | about 38,000 placed cells, 76,000 ceiling on synthesis | 40,814 synthesized; 60,657 in the final layout with scan, tree, repair and antenna diodes | `route-d30`, `signoff-eco4` |
| Outline | 1.5 to 1 at 46% starting utilization | die 2,518.96 x 1,735.36 um (4.371 mm2), core 2,498.72 x 1,702.72 um, 50.6% final utilization | `signoff-eco4` |
| Scan | eight chains, shift through each | all 8 chains shift 96 bits without error (983, 985, 979, 983, 982, 982, 982 and 112 flops) | `scan_shift` on the `eco4-d30` database |
| Clock tree | port registers within 0.5 ns of the mean, clock slew at tt at most 150 ps | port skew 0.350 ns, clock slew 101 ps; `clk` latency 4.01 ns, skew 0.81 ns at ss | `signoff-eco4` |
| Electrical | Liberty and SDC limits | no slew or capacitance miss at any corner | `signoff-eco4` |
| Routing and DRC | signals on met1 to met4, clean decks | 0 router markers, 0 deck errors (density not checked by sign-off), no antenna miss, LVS clean | `signoff-eco4` |
| Power | | 114.8 mW at tt on the workload, 52.4 mW of it in the SRAMs (estimate) | `signoff-eco4` |
| Static IR drop | 3% per rail, SRAMs at 5 mW | 0.28% (estimate) | `signoff-eco4` |
| Coverage | 90% lines and branches | 99.85% lines, 99.04% branches | `signoff-eco4` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20, 7 survivors that no port shows | `signoff-eco4`, `mutants-1` |

## Status

The RTL is frozen at commit 485d110 with its outline, which the sign-off
configuration holds as goals. From here on an RTL change needs a reason from
a report, a review or a failing test.

Signed off: `signoff run` ends in SIGNOFF PASS with all 29 groups passing
and `signoff/pending` empty (run `signoff-eco4`).

Closed: the full-size RTL, model and bench; the routed GDS with its ECO and
hold stages; sign-off's structure, equivalence, bench, gate-level simulation,
crossings, coverage, mutants, setup and hold in both modes at every corner,
clocks, electrical limits, routing, DRC, antenna, LVS, power, IR drop,
placement and grid checks; the project's own checks (scan shift through
every chain, the four-state X check, the clock report and the clock-path
slew check, each seen to fail on its bad input); the `make signoff` and
hand-off view targets.

The own checks ran on the `eco4-d30` database with sign-off's SPEF
(`make scan-shift`, `clock-report` and `clock-slew`): all 8 chains shift
cleanly, and the worst clock-path slew is 0.789 ns against 1.0 ns
(`clkbuf_0_clk/A`, func, ss). `make handoff` wrote GDS, LEF, Liberty for
each corner, netlists, SPEF and SDC from the same database.

Open: the whole `make signoff` from a clean clone last ran at commit
2d48a7e, before the ECO changes of this layout. The layout of `eco4-d30` was
made by the same ORFS steps that `make final` runs (the fill step with the
ECO and hold stages, then the final report and GDS), restarted from the
routed database of `route-d30`, but not from a clean clone.

`irc_combiner` is the only level, so flat timing across a hierarchy does not
apply.

## Known weaknesses

- The ECO stage routes every signal net again, because the router reads some
  of its own earlier wires as diagonal (DRT-1010) and loses pin access beside
  them (DRT-1231) when only the changed nets are rerouted. The stage takes
  about 90 minutes on 8 threads, and its result moves clock and data wires
  that it did not repair: the `clk_regs` branch came out 0.17 ns faster at ff
  than the extraction the ECO repaired on. The hold stage after it repairs
  hold again on an extraction of the routed result and reroutes only the
  nets it changes, so its margin (0.05 ns) covers only the spread between
  its extraction and sign-off's (3 ps in run `signoff-eco3`).
- The hold stage routes cleanly only in the ECO's own session. Run alone on
  a saved ECO database, the router routed the clock nets with a non-default
  rule again (the stage now takes the rule off for the route), stopped with
  DRT-1231 on a reset pin far from the patch, and left 3 met1 shorts that
  rerouting the marked nets did not clear. For that case the stage destroys
  every signal wire and routes again on the same guides, and that too ended
  with 3 met1 shorts (then an antenna round, 74 diodes, and 3 shorts again;
  the trial was stopped). So the stage serves only where `make final` or
  `make eco` runs it after the ECO; alone on a saved database it fails on
  its marker check (run `eco4-d30`).
- The ECO repairs slew to half the limit (6,128 resized cells and 1,161
  buffers in runs `eco2-d30` and `eco3-d30`), which adds about 6% to the cell area.
- The gated branches of the RLS banks arrive about 1.2 ns before the
  `clk_regs` branch at ss. Hold buffers cover the scan links between them,
  and five clock buffers bring the one port register on such a branch (the
  end of chain 6) to the port mean.
- The RLS engine's slack before wires (+3.8 ns at ss in unit synthesis) moves
  by more than 1 ns with edits that change no function, because ABC maps long
  carries as ripples of maj3 cells. The tightest routed endpoints are in its
  lane accumulators.
- The `clk` tree is about 3.5 ns longer than the `axi_clk` tree at ss. Paths
  between them are timed and meet, but the trees are not balanced.
- The RLS engine is 28,843 cells against an estimate of 16,500, so the block
  is about a quarter above its planned size at the smallest multiplier count.
- `s_axi_bready` and `s_axi_rready` reach the `bvalid` and `rvalid` flops
  through one gate, because a registered ready would let a master take one
  response twice. Every other input goes straight into a flop.
- Seven mutant survivors change no port behaviour (run `mutants-1`), so no
  port-level test can catch them.
- Sign-off's drc notes that metal density was not checked.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, and Python 3 with numpy and pytest. The sky130A kit
with its SRAM macros is read from `$PDK_ROOT`. Results go to `build/`.

| Command | What it does |
|---|---|
| `make test` | The test command: model tests, unit benches, sign-off's lock, design, bench, coverage and mutant checks, the X check, the own checks on their bad inputs, and the flow through placement with the floorplan check and the early sign-off |
| `make final` | The flow from RTL to GDS in `build/flow`, with the ECO and hold stages ahead of metal fill |
| `make eco` | The flow again from the ECO and hold stages on the routed database |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF and SDC in `build/handoff` |
| `make signoff` | The flow from a clean build, `signoff run` with every check, the project's own checks on the final database and their bad inputs, and the hand-off views |
| `make picture` | Renders the final layout into `doc/layout.png` |
| `make cases` | Regenerates the test cases in `tests/cases` from the reference model |

`irc_combiner` is the only level, so flat timing across a hierarchy does not
apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, X-check and scan-shift benches, SRAM model |
| `model/` | Python reference model, case generator and model tests |
| `tests/` | Unit benches, generated cases and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan, clock, route and view hooks |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table and run records |
