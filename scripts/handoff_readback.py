import re
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
GROUPS = [
    ("``smp_*``", "in", r"^smp_"),
    ("``s_axi_*`` inputs", "in", r"^s_axi_"),
    ("``scan_in[0:6]``", "in", r"^scan_in\[[0-6]\]$"),
    ("``scan_in[7]``", "in", r"^scan_in\[7\]$"),
    ("``sb_*``", "out", r"^sb_"),
    ("``s_axi_*`` outputs", "out", r"^s_axi_"),
    ("``scan_out[0:6]``", "out", r"^scan_out\[[0-6]\]$"),
    ("``scan_out[7]``", "out", r"^scan_out\[7\]$"),
]
SCAN = [group for group in GROUPS if "scan" in group[0]]
TOLERANCE = 0.010


def fail(message):
    print(f"FAIL handoff_readback compare: {message}")
    sys.exit(1)


if len(sys.argv) != 6:
    fail("usage: handoff_readback.py RUN VIEWS SIGNOFF WORK RECORD")
run, views, signoff, work, record = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3]), Path(sys.argv[4]), Path(sys.argv[5])


def group_of(direction, port):
    for label, side, pattern in GROUPS:
        if side == direction and re.search(pattern, port):
            return label
    return None


# sign-off: one row for each endpoint, with its worst path's startpoint
def signoff_slacks(mode, corner):
    path = signoff / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"{path} missing")
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        side, check, slack, endpoint, startpoint = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
        if check in ("setup", "hold"):
            label = group_of("in", startpoint)
        elif check in ("output setup", "output hold"):
            label = group_of("out", endpoint)
        else:
            continue
        if label:
            key = (label, side)
            worst[key] = min(worst.get(key, slack), slack)
    if not worst:
        fail(f"no port slack in {path}")
    return worst


def readback_slacks(mode, corner):
    path = work / f"timing_{mode}_{corner}.tsv"
    if not path.is_file():
        return None
    worst = {}
    for line in path.read_text().splitlines():
        direction, port, side, slack = line.split("\t")
        label = group_of(direction, port)
        if label:
            key = (label, side)
            worst[key] = min(worst.get(key, float(slack)), float(slack))
    return worst


def cell(value):
    return "-" if value is None else f"{value:.3f}"


rows = []
largest = 0.0
missing = []
absent = []
for mode, groups in (("func", GROUPS), ("shift", SCAN)):
    for corner in CORNERS:
        reference = signoff_slacks(mode, corner)
        measured = readback_slacks(mode, corner)
        if measured is None:
            missing.append(f"{mode} {corner}")
            continue
        for label, _, _ in groups:
            row = [mode, corner, label]
            for side in ("max", "min"):
                ours, theirs = measured.get((label, side)), reference.get((label, side))
                difference = None if ours is None or theirs is None else ours - theirs
                if difference is None:
                    absent.append(f"{mode} {corner} {label} {side}")
                if difference is not None:
                    largest = max(largest, abs(difference))
                row += [cell(theirs), cell(ours), cell(difference)]
            rows.append(row)

results = (work / "results.txt").read_text().splitlines() if (work / "results.txt").is_file() else []
source = (views / "logs" / "source.log").read_text().splitlines() if (views / "logs" / "source.log").is_file() else []
lef_lines = [line for line in (work / "lef.log").read_text().splitlines() if line.startswith(("obstruction", "size"))] \
    if (work / "lef.log").is_file() else []
annotation = []
if (work / "physical.log").is_file():
    corner = None
    for line in (work / "physical.log").read_text().splitlines():
        if line.startswith("spef "):
            corner = line.split()[1]
        elif corner and re.search(r"unannotated|annotated", line, re.I):
            annotation.append(f"{corner}: {line.strip()}")
signoff_name = signoff.name
root = Path(__file__).resolve().parent.parent


def shown(path):
    try:
        return path.relative_to(root)
    except ValueError:
        return path


text = [f"Hand-off read-back, {run}", "=" * len(f"Hand-off read-back, {run}"), ""]
text.append(
    f"The hand-off views in ``{shown(views)}`` were read back in fresh sessions with the tools that chip "
    f"integration uses. OpenROAD read the abstract LEF, each corner's Liberty and hand-off SDC under a "
    f"test top that holds one ``irc_combiner``. OpenSTA linked both netlists and read each corner's SPEF "
    f"onto the physical netlist, and KLayout read the GDS. The boundary slacks of the test top are "
    f"compared below with sign-off's in ``{shown(signoff)}``.")
text.append("")
text.append("The views came from this source, as their logs give it::")
text.append("")
text += [f"   {line}" for line in source if not line.startswith("FAIL")] or ["   (no source.log)"]
text.append("")
text.append("Results")
text.append("-------")
text.append("")
text.append("Each session ended with one line::")
text.append("")
text += [f"   {line}" for line in results] or ["   (no session ran)"]
text.append("")
if lef_lines:
    text.append("The LEF session measured::")
    text.append("")
    text += [f"   {line}" for line in lef_lines]
    text.append("")
if annotation:
    text.append("The SPEF annotation on the physical netlist::")
    text.append("")
    text += [f"   {line}" for line in annotation]
    text.append("")
text.append("Boundary timing")
text.append("---------------")
text.append("")
text.append(
    "Worst slack in ns of the paths from each input group to its registers and from the registers to each "
    "output group, setup (max) and hold (min). Sign-off lists only the worst path into each endpoint, so its "
    "figure for a group counts an input only where that input gives the endpoint's worst path.")
text.append("")
text.append(".. list-table::")
text.append("   :header-rows: 1")
text.append("   :widths: 8 14 20 9 9 9 9 9 9")
text.append("")
head = ["Mode", "Corner", "Ports", "Setup, sign-off", "Setup, views", "Difference", "Hold, sign-off", "Hold, views", "Difference"]
for row in [head] + rows:
    text.append(f"   * - {row[0]}")
    text += [f"     - {value}" for value in row[1:]]
text.append("")
verdict = []
if missing:
    verdict.append(f"No read-back timing for {', '.join(missing)}.")
if rows:
    verdict.append(f"The largest difference is {largest:.3f} ns, against a tolerance of {TOLERANCE:.3f} ns for this record.")
if absent:
    verdict.append(f"{len(absent)} group figures are missing on one side ({', '.join(absent[:4])}).")
failures = [line for line in results if line.startswith("FAIL")]
if failures:
    verdict.append(f"{len(failures)} sessions failed, listed above.")
text.append("Summary")
text.append("-------")
text.append("")
text.append(" ".join(verdict) if verdict else "Nothing was compared.")
text.append("")
text.append(
    "Paths through the SRAM macros do not reach the block's pins, since every input is registered at the edge "
    "and every output comes from a flip-flop. The figures rest on the SRAM's typical-only Liberty only through "
    "the clock tree loads that the macros put on it.")
text.append("")
record.write_text("\n".join(text))
print(f"record {record}")
if missing or absent or not rows or largest > TOLERANCE:
    print(f"FAIL handoff_readback compare: largest difference {largest:.3f} ns, {len(missing)} sessions missing")
    sys.exit(1)
print(f"PASS handoff_readback compare: {len(rows)} groups within {TOLERANCE:.3f} ns of sign-off")
