# irc_combiner

`irc_combiner` is the two-branch interference-rejection combiner of a GSM
base-station receive baseband. It stores one timeslot of samples from three
carriers on a main and a diversity antenna in eight 256x32 SRAMs, and
equalizes each burst with a 12-tap space-time filter whose weights an RLS
engine updates every symbol, followed by an 8-state max-log soft-output
trellis. It is one flat hard block on sky130hd at 80 MHz.

![placed layout, macros in two rows around the logic band](doc/layout.png)

The figures below come from commit 79f0439 and the runs named in the last
column, whose records are in `runs/`. Timing is at the slow corner (ss,
100 C, 1.60 V) with 5% OCV. The SRAM has a typical-only Liberty view, so
every figure that involves an SRAM path is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 12.5 ns at ss with OCV, 0.375 ns setup uncertainty | WNS -0.04 ns, TNS -0.04 ns after placement, ideal clocks | `grt-speed-d50` |
| Hold | ss and ff, 0.05 ns uncertainty | +0.55 ns at ss after placement; not yet measured after routing | `grt-speed-d50` |
| Timeslot | three bursts within 46,150 cycles | 44,824 cycles from strobe to last soft bit | bench `workload` |
| Buffer read latency | at most 4 cycles | 4 cycles, RTL assertion and bench | bench, all runs |
| Soft-bit offset | fixed for every carrier and burst | 88 cycles + 14,976 c + 96 slot(j), no mismatch in 5,555 soft bits | bench, all runs |
| Macros | eight 256x32, no 512x32 | 8 x 190,713 um2 = 1,525,700 um2 | `grt-speed-d50` |
| Size | about 38,000 placed cells, 76,000 ceiling on synthesis | 40,814 synthesized, 47,076 placed with scan and repair | `grt-speed-d50` |
| Outline | 1.5 to 1 at 46% starting utilization | 2,498.72 x 1,702.72 um core at 46% | `grt-speed-d50` |
| Routing layers | signals met1 to met4 | met1 to met4 set; global routing not yet converged | `grt-speed-d50` |
| Static IR drop | 3% per rail, SRAMs at 5 mW | not yet measured | |
| Coverage | 90% lines and branches | 99.85% lines, 99.04% branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | passed, 9 survivors, 2 since caught | sign-off `mutants` |

## Status

Closed: the RTL at full size with every unit, the bit-exact and
cycle-exact reference model, the self-checking bench (11 runs, all passing
under `signoff run --only lock,design,bench`), coverage and mutants, the
constraints of both modes, and the flow through detailed placement, where
`signoff run --early` on the placed database gives SIGNOFF PARTIAL with no
failure.

Open: global routing converges at neither placement density tried so far
(runs `grt-area1` and `grt-speed-d50`), so there is no routed layout, GDS,
sign-off timing, power or IR-drop figure yet, and the block is not signed
off. The open items stand in `signoff/pending`. The RTL is not frozen.

## Known weaknesses

- The RLS engine's slack before wires (+3.8 ns at ss in unit synthesis) moves
  by more than 1 ns with edits that change no function, because ABC maps long
  carries as ripples of maj3 cells. The 46 endpoints left at global route are
  in its scalar chain.
- The RLS engine is 28,843 cells against an estimate of 16,500, so the block
  is about a quarter above its planned size at the smallest multiplier count.
- `s_axi_bready` and `s_axi_rready` reach the `bvalid` and `rvalid` flops
  through one gate, because a registered ready would let a master take one
  response twice. Every other input goes straight into a flop.
- The bench holds both reset pins low from time 0, so from some random start
  states three RTL assertions fire at the first clock edge, before the
  asynchronous reset has acted. The runs still pass, and netlists carry no
  assertions.
- Seven mutant survivors change no port behaviour (run `mutants-1`), so no
  port-level test can catch them.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, and Python 3 with numpy and pytest. The sky130A kit
with its SRAM macros is read from `$PDK_ROOT`. Results go to `build/`.

| Command | What it does |
|---|---|
| `make test` | The test command: model tests, unit benches, sign-off's lock, design, bench and mutant checks, the X check, the own checks on their bad inputs, and the flow through placement with the floorplan check and the early sign-off |
| `make final` | The flow from RTL to GDS in `build/flow` |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF and SDC in `build/handoff` |
| `make signoff` | The flow from a clean build, `signoff run` with every check, and the project's own checks |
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
