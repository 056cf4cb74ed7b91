import re
import sys

TOLERANCE = 0.001


def fail(message):
    print(f"FAIL handoff_lib: {message}")
    sys.exit(1)


def derates(path):
    factors = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] == "set_timing_derate":
            factors[(words[1].lstrip("-"), words[2].lstrip("-"))] = float(words[3])
    for side in ("early", "late"):
        cell = factors.get((side, "cell_delay"))
        net = factors.get((side, "net_delay"))
        if cell is None or cell != net:
            fail(f"{path} gives no single global {side} derate for cells and nets")
    return factors[("early", "cell_delay")], factors[("late", "cell_delay")]


def figures(path):
    margins = {}
    delays = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            fail(f"{path} line {number} unreadable")
        label, kind, port, clock, rf, side, load, value = fields
        if kind == "input":
            margins[(label, port, clock, rf, side)] = float(value)
        else:
            delays[(label, port, clock, rf, side, float(load))] = float(value)
    return margins, delays


def main():
    model, figures_path, derates_path, header, out = sys.argv[1:6]
    early, late = derates(derates_path)
    margins, delays = figures(figures_path)
    lines = open(model).read().split("\n")

    pin = related = timing_type = table = None
    axis = []
    used = set()
    worst_model = 0.0
    raised = []
    errors = []
    hold_optimism = table_change = 0.0
    tables = 0
    for index, line in enumerate(lines):
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', text)
        if match:
            pin = match.group(1)
            continue
        if text.startswith("timing()"):
            related = timing_type = None
            continue
        match = re.match(r'related_pin : "([^"]+)";', text)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type : (\w+);", text)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r"(rise|fall)_constraint\(", text) or re.match(r"cell_(rise|fall)\(", text)
        if match:
            table = match.group(1)
            axis = []
            continue
        if re.match(r"(rise|fall)_transition\(", text):
            table = None
            continue
        match = re.match(r'index_1\("([^"]*)"\)', text)
        if match and table:
            axis = [float(value) for value in match.group(1).replace(" ", "").split(",")]
            continue
        match = re.match(r'values\("([^"]*)"\)', text)
        if not match or not table or related is None:
            continue
        values = [float(value) for value in match.group(1).split(",")]
        indent = line[: len(line) - len(line.lstrip())]

        if timing_type in ("setup_rising", "hold_rising"):
            side = "max" if timing_type == "setup_rising" else "min"
            key = (pin, related, table, side)
            if ("underated",) + key not in margins or ("derated",) + key not in margins:
                errors.append(f"{pin} {timing_type} {table} against {related} has no measured margin")
                continue
            used.add(key)
            worst_model = max(worst_model, abs(margins[("underated",) + key] - values[0]))
            if abs(margins[("underated",) + key] - values[0]) > TOLERANCE:
                errors.append(f"{pin} {timing_type} {table}: model {values[0]:.5f}, measured {margins[('underated',) + key]:.5f} ns")
                continue
            derated = margins[("derated",) + key]
            raised.append((derated - values[0], pin, timing_type, table))
            lines[index] = f'{indent}values("{derated:.5f}");'
        elif timing_type == "rising_edge":
            new = []
            for load, value in zip(axis, values):
                key = (pin, related, table)
                try:
                    low = delays[("underated",) + key + ("min", load)]
                    high = delays[("underated",) + key + ("max", load)]
                    late_arrival = delays[("derated",) + key + ("max", load)]
                    early_arrival = delays[("derated",) + key + ("min", load)]
                except KeyError:
                    errors.append(f"{pin} {table} from {related} has no measured delay at {load}")
                    break
                if abs(high - low) > TOLERANCE:
                    errors.append(f"{pin} {table}: early and late paths differ by {high - low:.4f} ns")
                delay = late_arrival / late
                hold_optimism = max(hold_optimism, early * delay - early_arrival)
                table_change = max(table_change, abs(delay - value))
                new.append(delay)
            else:
                tables += 1
                lines[index] = f'{indent}values("{",".join(f"{value:.5f}" for value in new)}");'

    missing = sorted(key for key in margins if key[0] == "derated" and key[1:] not in used)
    for key in missing:
        errors.append(f"{' '.join(key[1:])} measured, but the model has no such arc")
    if hold_optimism > TOLERANCE:
        errors.append(f"early clock-to-output is {hold_optimism:.4f} ns later than sign-off's")
    if not raised or not tables:
        errors.append("no check arc or no output table found")
    if errors:
        for error in errors[:20]:
            print(f"  {error}")
        fail(f"{len(errors)} arcs disagree, first above")

    largest = max(raised)
    stream = open(out, "w")
    stream.write("/*\n")
    stream.write(open(header).read())
    stream.write(
        f"  Setup and hold arcs hold the block's derates (early {early}, late {late} on cells and nets,\n"
        "  wider on the SRAM), measured with the sdc's driving cell on each data input.\n"
        "  Clock-to-output arcs are the derated late delays divided by the late derate: time them with\n"
        "  the same early and late cell derates,\n"
        "  and set no check derate on this cell.\n"
        "*/\n"
    )
    stream.write("\n".join(lines))
    stream.close()
    print(f"handoff_lib: model's {len(raised)} check arcs reproduced within {worst_model * 1000:.2f} ps before derating")
    print(f"handoff_lib: check arcs raised by {min(raised)[0]:.4f} to {largest[0]:.4f} ns ({largest[1]} {largest[2]} {largest[3]})")
    print(f"handoff_lib: {tables} clock-to-output tables from measured delays, at most {table_change:.4f} ns from the model's")
    print(f"handoff_lib: clock-to-output under the early derate at most {max(hold_optimism, 0) * 1000:.2f} ps later than measured")


main()
