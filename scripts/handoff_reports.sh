#!/bin/bash
# reports of the passing sign-off and the own checks, beside the hand-off views
signoff=$1
checks=$2
handoff=$3
run=$4
source_log=${5:-$handoff/logs/source.log}
floorplan_log=${6:-$checks/floorplan.log}
modes="func shift"
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
manifest=$(mktemp)
trap 'rm -f "$manifest"' EXIT
missing=()

fail() {
  echo "FAIL handoff_reports $*"
  exit 1
}

# FILE SOURCE ESTIMATE CONTENT; a source of - is written from report.json
take() {
  if [ "$2" = - ] || [ -f "$2" ]; then
    printf "%s\t%s\t%s\t%s\n" "$1" "$2" "$3" "$4" >>"$manifest"
  else
    missing+=("$2")
  fi
}

# LOG PATTERN
passed() {
  grep -qE "$2" "$1" || fail "$1 has no line '$2'"
}

[ $# -ge 4 ] && [ -n "$run" ] || fail "usage: $0 SIGNOFF_FOLDER CHECKS_FOLDER HANDOFF_FOLDER RUN_NAME [SOURCE_LOG] [FLOORPLAN_LOG]"
[ -f "$signoff/report.json" ] || fail "$signoff/report.json missing"
[ -f "$source_log" ] || fail "$source_log missing, run make handoff-source first"

# sign-off
take report.json "$signoff/report.json" "power, IR drop, SRAM paths" \
  "Verdict, figures, and every check's items and notes, as signoff run wrote them"
take summary.txt - "power, IR drop, SRAM paths" "Verdict and main figures, taken from report.json"
for mode in $modes; do
  for corner in $corners; do
    timing=$signoff/timing/$mode/$corner
    take "timing/${mode}_$corner/setup.rpt" "$timing/setup.rpt" sram-paths \
      "Worst setup, recovery, output and max-delay paths, $mode mode at $corner"
    take "timing/${mode}_$corner/hold.rpt" "$timing/hold.rpt" sram-paths \
      "Worst hold, removal and output hold paths, $mode mode at $corner"
    take "timing/${mode}_$corner/max_slew.rpt" "$timing/max_slew.rpt" sram-pins \
      "Pins nearest their slew limit, $mode mode at $corner"
    take "timing/${mode}_$corner/max_capacitance.rpt" "$timing/max_capacitance.rpt" sram-pins \
      "Pins nearest their capacitance limit, $mode mode at $corner"
    take "timing/${mode}_$corner/max_fanout.rpt" "$timing/max_fanout.rpt" sram-pins \
      "Pins nearest their fanout limit, $mode mode at $corner"
  done
done
take drc.txt - no "DRC items, violation count and notes, from report.json"
take drc_main.lyrdb "$signoff/drc/main.lyrdb" no "KLayout marker database of the kit's DRC deck"
take drc_density.lyrdb "$signoff/drc/density.lyrdb" no "KLayout marker database of the kit's density deck"
take lvs.txt - no "LVS items and notes, from report.json"
take antenna.txt - no "Antenna items, from report.json"
take antenna.log "$signoff/antenna/antenna.log" no "Net and pin violation counts of OpenROAD's antenna check"
take antenna.rpt "$signoff/antenna/antenna.rpt" no "Violating nets of the antenna check, empty when there are none"
take ir.txt - yes "IR-drop items, figures and notes, from report.json"
take ir_VDD.log "$signoff/ir/VDD.log" yes "Static IR drop and current report of VDD"
take ir_VSS.log "$signoff/ir/VSS.log" yes "Static IR drop and current report of VSS"
take power.txt - yes "Power items, figures and notes, from report.json"

# own checks
take checks/floorplan.log "$floorplan_log" no "Floorplan check: utilization, outline, scan chains and rows with a path to met5"
take checks/xcheck.log "$checks/xcheck/run.log" no "X check of the RTL with the SRAM model"
take checks/scan_shift.log "$checks/scan_shift/run.log" no "Scan shift simulation of the final netlist, each chain"
take checks/scan_chains.log "$checks/scan_shift/chains.log" no "Scan chain lengths found in the final netlist"
take checks/clock_report.tsv "$checks/clock/clock_report.tsv" sram-rows "Clock latency and skew of each mode, corner, clock and sink group"
take checks/clock_slew.tsv "$checks/clock_slew/clock_slew.tsv" no "Worst clock pin slew of each mode and corner against its limit"
take checks/sram_slew.tsv "$checks/sram_slew/sram_slew.tsv" yes "Worst SRAM input slew of each mode and corner, with its driver"
for mode in $modes; do
  for corner in $corners; do
    take "checks/clock_report_${mode}_$corner.log" "$checks/clock/${mode}_$corner.log" sram-rows \
      "Clock report session, $mode mode at $corner"
    take "checks/clock_slew_${mode}_$corner.log" "$checks/clock_slew/${mode}_$corner.log" no \
      "Clock slew session, $mode mode at $corner"
    take "checks/sram_slew_${mode}_$corner.log" "$checks/sram_slew/${mode}_$corner.log" yes \
      "SRAM input slew session by pin group, $mode mode at $corner"
  done
done
[ ${#missing[@]} -eq 0 ] || fail "reports missing: ${missing[*]}"

# own checks' results
passed "$floorplan_log" '^floorplan check: pass'
passed "$checks/xcheck/run.log" '^XCHECK PASS '
passed "$checks/scan_shift/run.log" '^SCAN PASS '
for mode in $modes; do
  for corner in $corners; do
    passed "$checks/clock/${mode}_$corner.log" "^PASS clock_report $mode $corner: "
    passed "$checks/clock_slew/${mode}_$corner.log" "^PASS clock_slew $mode $corner: "
    passed "$checks/sram_slew/${mode}_$corner.log" "^PASS sram_slew $mode $corner: "
  done
done

/usr/bin/python3 - "$signoff" "$source_log" "$run" "$handoff/reports" "$manifest" <<'PYTHON' || exit 1
import json
import re
import shutil
import sys
from pathlib import Path

signoff, source_log, run, reports, manifest = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], Path(sys.argv[4]), Path(sys.argv[5])
modes = ["func", "shift"]
corners = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
sram_cell = "sky130_sram_1kbyte_1rw1r_32x256_8"


work = reports.with_name(reports.name + ".new")


def fail(message):
    shutil.rmtree(work, ignore_errors=True)
    print(f"FAIL handoff_reports {message}")
    sys.exit(1)


sys.excepthook = lambda kind, value, trace: fail(f"{kind.__name__}: {value}")

# verdict and source
report = json.loads((signoff / "report.json").read_text())
if report.get("verdict") != "PASS":
    fail(f"{signoff}/report.json verdict is {report.get('verdict')}, not PASS")
source = {}
for line in source_log.read_text().splitlines():
    key, _, value = line.partition(" ")
    source.setdefault(key, value)
if source.get("run") != run:
    fail(f"{source_log} names run {source.get('run')}, not {run}")
found = re.match(r"(\S+) verdict PASS", source.get("signoff", ""))
if not found:
    fail(f"{source_log} names no passing sign-off")
if not Path(found.group(1)).is_file():
    fail(f"{found.group(1)}, the sign-off that {source_log} names, is missing")
if Path(found.group(1)).read_bytes() != (signoff / "report.json").read_bytes():
    fail(f"{signoff}/report.json is not the sign-off {found.group(1)} that {source_log} names")
databases = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
if len(databases) != 1:
    fail(f"{signoff}/report.json lists {len(databases)} databases")
database = databases[0]
sha = report["inputs"][database]
if f"database sha256 {sha}" not in source_log.read_text().splitlines():
    fail(f"{source_log} gives another database SHA-256 than {signoff}/report.json ({sha})")
figures = report.get("figures", {})
checks = report.get("checks", {})


def figure(key, form="{:.3f}"):
    if key not in figures:
        fail(f"{signoff}/report.json has no figure {key}")
    return form.format(figures[key])


def check_text(name, keys=()):
    check = checks.get(name)
    if check is None:
        fail(f"{signoff}/report.json has no check {name}")
    lines = [f"{name}: {check.get('status')}"]
    lines += [f"  {item['status']:5} {item['name']}: {item.get('text', '')}" for item in check.get("items", [])]
    lines += [f"  figure {key} = {figures[key]}" for key in keys if key in figures]
    lines += [f"  note: {note}" for note in check.get("notes", [])]
    return "\n".join(lines) + "\n"


# files, written aside and moved in whole
shutil.rmtree(work, ignore_errors=True)
rows = []
for line in manifest.read_text().splitlines():
    name, origin, estimate, content = line.split("\t")
    target = work / name
    target.parent.mkdir(parents=True, exist_ok=True)
    if name == "checks/floorplan.log":
        lines = Path(origin).read_text().splitlines()
        starts = [number for number, text in enumerate(lines) if text.startswith("starting utilization")]
        ends = [number for number, text in enumerate(lines) if starts and number > starts[-1] and text.startswith("floorplan check:")]
        if not ends or lines[ends[0]] != "floorplan check: pass":
            fail(f"{origin} holds no passing floorplan check")
        target.write_text("\n".join(lines[starts[-1]:ends[0] + 1]) + "\n")
    elif origin != "-":
        shutil.copyfile(origin, target)
    if estimate == "sram-paths":
        text = Path(origin).read_text()
        paths = text.count("Startpoint:")
        through = sum(1 for path in text.split("Startpoint:")[1:] if sram_cell in path or "u_macro/" in path)
        estimate = f"{through} of {paths} paths through an SRAM" if through else f"no (none of {paths} paths touches an SRAM)"
    elif estimate == "sram-pins":
        text = Path(origin).read_text()
        estimate = "SRAM pin rows" if "u_macro/" in text else "no"
    elif estimate == "sram-rows":
        estimate = "SRAM clock pin rows"
    rows.append((name, content, estimate))

summary = [f"run {run}", f"database {database}", f"database sha256 {sha}",
           f"signoff verdict {report['verdict']}, signoff {report.get('version')}",
           "passed " + ", ".join(name for name, check in checks.items() if check.get("status") == "pass"),
           "not applicable " + ", ".join(name for name, check in checks.items() if check.get("status") == "n/a"),
           "", f"{'mode':6} {'corner':13} {'setup_ns':>9} {'hold_ns':>9}"]
for mode in modes:
    for corner in corners:
        summary.append(f"{mode:6} {corner:13} {figure(f'setup_slack_{mode}_{corner}_ns'):>9} {figure(f'hold_slack_{mode}_{corner}_ns'):>9}")
summary += ["",
            f"period clk {figure('period_clk_ns', '{:g}')} ns, axi_clk {figure('period_axi_clk_ns', '{:g}')} ns",
            f"die {figure('die_width_um', '{:.1f}')} x {figure('die_height_um', '{:.1f}')} um, utilisation {figure('utilisation_pct', '{:.1f}')} %",
            f"cells placed {figure('placed_cells', '{:d}')}, registers {figure('registers', '{:d}')}",
            f"clock latency {figure('clock_latency_ns')} ns, skew {figure('clock_skew_ns')} ns, slew {figure('clock_slew_ps', '{:.0f}')} ps",
            f"drc violations {figure('drc_violations', '{:d}')}, router violations {figure('router_violations', '{:d}')}",
            f"power {figure('power_mw', '{:.1f}')} mW (estimate), SRAMs {figure('macro_power_mw', '{:.1f}')} mW (estimate), "
            f"clock {figure('clock_power_mw', '{:.1f}')} mW, leakage {figure('leakage_power_mw', '{:.2f}')} mW",
            f"ir drop {figure('ir_drop_pct', '{:.3f}')} % ({figure('ir_drop_mv', '{:.2f}')} mV, estimate)"]
(work / "summary.txt").write_text("\n".join(summary) + "\n")
(work / "drc.txt").write_text(check_text("drc", ["drc_violations"]))
(work / "lvs.txt").write_text(check_text("lvs"))
(work / "antenna.txt").write_text(check_text("antenna"))
(work / "ir.txt").write_text(check_text("ir", ["ir_drop_pct", "ir_drop_mv"]))
(work / "power.txt").write_text(check_text("power", [key for key in figures if key.endswith("_mw") or key.startswith("workload")]))

# index
index = [f".. generated by scripts/handoff_reports.sh from the sign-off and own checks of run {run}, do not edit", "",
         f"Reports of run ``{run}``, database ``{database}`` with SHA-256 ``{sha}``. "
         f"Sign-off gave the verdict {report['verdict']} on this database, and every own check passed.", "",
         f"The SRAM ``{sram_cell}`` has a typical-only Liberty view, so power, IR drop, and timing through the "
         f"SRAMs at every corner are estimates; the last column marks them. "
         f"The slew reports list SRAM inputs as violated against the macro's own typical limit, "
         f"while sign-off holds those pins to the SDC's limit.", "",
         ".. list-table::", "   :header-rows: 1", "   :widths: 38 46 16", "",
         "   * - File", "     - Content", "     - Estimate"]
for name, content, estimate in [("index.rst", "This index", "no")] + rows:
    index += [f"   * - ``{name}``", f"     - {content}", f"     - {estimate}"]
(work / "index.rst").write_text("\n".join(index) + "\n")

shutil.rmtree(reports, ignore_errors=True)
work.rename(reports)
print(f"PASS handoff_reports run {run}: {len(rows) + 1} files in {reports}, sign-off verdict PASS, database sha256 {sha[:12]}")
PYTHON
