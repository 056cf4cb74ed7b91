# irc_combiner

`irc_combiner` is the two-branch interference-rejection combiner of a GSM
base-station receive baseband. It stores one timeslot of samples from three
carriers on a main and a diversity antenna in eight 256x32 SRAMs, and
equalizes each burst with a 12-tap space-time filter whose weights an RLS
engine updates every symbol, followed by an 8-state max-log soft-output
trellis. It is one flat hard block on sky130hd at 80 MHz.

![routed layout, macros in two rows around the logic band](doc/layout.png)

The block is not signed off on its specified outline. The last layout that
passed `signoff run` (`eco4-d30`, run `signoff-eco4`) has a die of 2,518.96
by 1,735.36 um, 45.0% starting utilization and 1.452 to 1, which misses the
specification's 46% at 1.5 to 1 and the limit of 4,230,000 to 4,290,000 um2
on die area. The flow now builds the specified outline. Its run from a clean
clone (`clean-46`) reached the routed, patched layout and GDS, and its ECO's
own extraction after routing still reads setup -0.29 ns at ss and slew
misses at four `sb_*` ports and one SRAM pin, so the block is not signed off.
`signoff run` was not run on that layout in this session. The picture is
that of `clean-46`.

Figures name the run that made them, whose record is in `runs/`. Timing is
sign-off's where a sign-off run is named, on extracted wires with 5% OCV and
propagated clocks. The SRAM has a typical-only Liberty view, so paths
through it, power and IR drop are estimates, and its setup and hold figures
are extrapolated past its tables (see Exceptions). The flow files of
`clean-46` are those of commit 7b54e22, which later commits change only in
records, documents and one rule of the cell count.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | 1.5 to 1 at 46% starting utilization, die 4,230,000 to 4,290,000 um2 | flow: core 2,496.88 x 1,664.64 um (46.07%, 1.5000 to 1), die 2,530.00 x 1,686.40 um (4,266,592 um2, 1.5002 to 1); signed off: die 2,518.96 x 1,735.36 um (4,371,300 um2) | floorplan check on `trial-46` and in CI; `signoff-eco4` |
| Core clock setup | 12.5 ns, every corner, 0.375 ns uncertainty | new outline, ECO's own extraction after routing (not sign-off): WNS -0.29 ns at ss; signed off on the old outline: +0.156 ns | `clean-46`, `signoff-eco4` |
| Hold | every corner, 0.05 ns uncertainty | new outline, ECO's own extraction: +0.06 ns (slow and fast corners loaded); signed off on the old outline: +0.059 ns at ff | `clean-46`, `signoff-eco4` |
| Electrical | Liberty and SDC limits | new outline, ECO's own extraction: `sb_soft[2]` 1.63 ns and three more `sb_*` ports over 1.0 ns, SRAM `din0[10]` of region 2, half 1 at 0.15 ns against 0.12 | `clean-46` |
| Timeslot | three bursts within 46,150 cycles | 44,824 cycles from strobe to last soft bit | bench, CI |
| Gate-level simulation | bench on synthesized and final netlists | 22 of 22 items on the old layout | `signoff-eco4` |
| Macros | eight 256x32, no 512x32 | 8 x 190,713 um2 = 1,525,700 um2 | `signoff-eco4` |
| Size | about 38,000 placed cells, 76,000 ceiling on synthesis | 42,993 synthesized; 53,317 placed on the new outline (60,657 on the old), by class in `doc/plan.rst`; 51% final utilization | `grt-speed-d50`, `clean-46`, `eco4-d30` |
| Clock tree | port registers within 0.5 ns of the mean, clock slew at tt at most 150 ps; skew target 0.27 ns at ss | designed tree, tree step's placement estimates: `clk` flop skew 0.353 ns at ss, 0.153 ns at ff; `axi_clk` 0.27 ns after the `clk` flop mean at ss, 0.06 ns before it at ff (3.5 ns before with the stock tree) | `clean-46`, `signoff-eco4` |
| SRAM inputs | every address, control and data pin driven beside the macro, 0.12 ns | 336 `buf_12` drivers, one pin at 0.15 ns on the ECO's extraction; the old layout read up to 0.859 ns | `clean-46`, `driver-slew`, `scripts/sram_slew.sh` on `eco4-d30` |
| Routing and DRC | signals on met1 to met4, clean decks and density | new outline: 0 router violations and 0 antenna nets after the ECO, no overflow at global route (decks not run); old layout: 0 markers with the density rules | `clean-46`, `density-eco4` |
| Coverage | 90% lines and branches | 99.85% lines, 99.04% branches | `signoff-eco4` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 16 of 20 | `signoff-eco4`, `mutants-1` |
| CI | ends at global placement, aim 20 minutes | 20 minutes on this machine, floorplan check and early sign-off pass | `make test` on commit 7b54e22 |

## Status

Closed: the RTL (frozen at commit 485d110), model and bench; the specified
outline in the flow, with its derivation in `doc/plan.rst` and its check in
CI; the SRAM input drivers; the designed clock tree; the ECO stage in the
detailed-route session, which repairs on its own extraction and routes only
the nets that it changes; the CI flow ending at global placement with the
floorplan check and the early sign-off there; sign-off with the kit's
density rules; the hand-off SDC that stands alone, the view read-back and
the generated integration tables.

Open: `make signoff` from a clean clone on the specified outline
(`clean-46`) ended at the GDS with setup -0.29 ns on the ECO's extraction,
so the die-area goal stands in `signoff/pending` with the figure of the last
signed-off layout, and sign-off, the own checks of the final database and
the hand-off views were not run on it. `make eco` reproduction was not
shown. The hand-off views and the integration
tables in `doc/` still come from `eco4-d30`, and release 1.0 is not made.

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
- The ECO's antenna rounds after its own route reroute far more than the
  changed nets (4,203 violations at the start of the pass after 135 new
  diodes in `trial-46`).
- The designed tree misses its 0.27 ns skew target on the new outline
  (0.368 ns at ss on placement estimates, run `clock-trial`), because padding
  only delays early branches and leaves within 0.2 ns of the mean are left
  alone. `axi_clk` arrives 0.12 ns early at ff.
- Resize after global placement takes about 35 to 43 minutes in one thread,
  most of it in delay calculation on long nets.
- The 0.12 ns SRAM limit is read on the driver's 20 to 80% slew scale; the
  SRAM's Liberty uses 10 to 90%, and whether the timer converts between them
  at the pin was not checked.
- The Liberty views' boundary slacks differed from sign-off's by up to
  0.49 ns (hold, `smp_*`, ss) in the read-back of the `eco4-d30` views, partly
  because sign-off reports only the worst path into each endpoint. The cause
  was not settled.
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
| `make final` | The flow from RTL to GDS in `build/flow`, with the ECO as a stage of its own on the router's saved database (`eco/routed.odb`) |
| `make eco` | The ECO stage again from the saved routed database, then fill and the final steps |
| `make signoff` | The flow, `signoff run` with every check on 14 cores with its figures recorded, the project's own checks on the final database and their bad inputs, and the hand-off views |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF, and SDC for each mode and corner in `build/handoff` |
| `make handoff-readback` | Reads each view back once and writes a record in `runs/` |
| `make integration-tables` | Regenerates the generated tables of `doc/integration.rst` from a database and a sign-off run |
| `make clock-report`, `clock-slew`, `sram-slew`, `scan-shift`, `cell-classes` | The own checks of the final database |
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
