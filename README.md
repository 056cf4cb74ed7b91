# irc_combiner

`irc_combiner` is the two-branch interference-rejection combiner of a GSM
base-station receive baseband. It stores one timeslot of samples from three
carriers on a main and a diversity antenna in eight 256x32 SRAMs, and
equalizes each burst with a 12-tap space-time filter whose weights an RLS
engine updates every symbol, followed by an 8-state max-log soft-output
trellis. It is one flat hard block on sky130hd at 80 MHz.

![routed layout, macros in two rows around the logic band](doc/layout.png)

The figures below come from the RTL, constraints and flow settings of
commit 79f0439, which later commits leave unchanged, and from the runs named
in the last column, whose records are in `runs/`. Timing is at the slow corner (ss,
100 C, 1.60 V) with 5% OCV and propagated clocks. The SRAM has a typical-only
Liberty view, and the routed figures rest on the flow's nominal extraction,
not on sign-off's corner extraction, so every timing figure here is an
estimate. The picture shows met1 to met4 of the routed block.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup | 12.5 ns at ss with OCV, 0.375 ns uncertainty | WNS 0.00 ns, TNS 0.00 ns after routing; -0.69 ns after placement with ideal clocks | `route-d30` |
| Hold | ss and ff, 0.05 ns uncertainty | -0.04 ns at ss on 4 RLS endpoints after routing | `route-d30` |
| Timeslot | three bursts within 46,150 cycles | 44,824 cycles from strobe to last soft bit | bench `workload` |
| Buffer read latency | at most 4 cycles | 4 cycles, RTL assertion and bench | bench, all runs |
| Soft-bit offset | fixed for every carrier and burst | 88 cycles + 14,976 c + 96 slot(j), no mismatch in 5,555 soft bits | bench, all runs |
| Macros | eight 256x32, no 512x32 | 8 x 190,713 um2 = 1,525,700 um2 | `route-d30` |
| Size | about 38,000 placed cells, 76,000 ceiling on synthesis | 40,814 synthesized, 56,794 in the final layout with scan, tree, repair and antenna diodes | `route-d30` |
| Outline | 1.5 to 1 at 46% starting utilization | 2,498.72 x 1,702.72 um core, 49.5% final utilization | `route-d30` |
| Scan | eight chains, shift through each | 7 of 8 chains shift correctly; chain 6 fails in 46 of 96 bits | `route-d30` |
| Routing | signals on met1 to met4 | 0 overflow, 0 router violations; sign-off's placement, macros, grid, antenna and routing checks pass | `route-d30` |
| Clock tree | | `clk` skew 0.63 ns at ss, 0.38 ns at tt; `axi_clk` 3.5 ns shorter than `clk` | `route-d30` |
| Electrical | Liberty and SDC limits | SRAM inputs up to 1.75 ns slew against 1.0 ns; SRAM outputs slightly over 0.03 pF | `route-d30` |
| Static IR drop | 3% per rail, SRAMs at 5 mW | not measured | |
| Coverage | 90% lines and branches | 99.85% lines, 99.04% branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20, 7 survivors that no port shows | `mutants-1` |

## Status

Closed: the RTL at full size with every unit, the bit-exact and
cycle-exact reference model, the self-checking bench (11 runs, all passing
under `signoff run --only lock,design,bench`), coverage and mutants, the
constraints of both modes, the flow to a routed GDS, and `signoff run
--early` on the placed database, which gives SIGNOFF PARTIAL with no
failure.

Open: of the whole `signoff run`, only the placement, macros, grid,
antenna and routing checks have been run on the routed layout (all pass), so the block
is not signed off. Chain 6 fails the scan shift simulation. The ECO stage for the last hold,
slew and capacitance misses has not run, power and IR drop are not measured, the two
clock trees are not balanced against each other, and the RTL is not frozen.
The open items stand in `signoff/pending`.

## Known weaknesses

- The RLS engine's slack before wires (+3.8 ns at ss in unit synthesis) moves
  by more than 1 ns with edits that change no function, because ABC maps long
  carries as ripples of maj3 cells. The tightest routed endpoints (+0.08 ns)
  are in its lane accumulators.
- The `clk` tree is about 3.5 ns longer than the `axi_clk` tree at ss. Paths
  between them are timed and meet, but the trees are not balanced.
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
