import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL scan_chains {message}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: scan_chains.py NETLIST LIBERTY [CHAINS]")
netlist_path, liberty_path = sys.argv[1], sys.argv[2]
chain_count = int(sys.argv[3]) if len(sys.argv) > 3 else 8

# output pins from liberty
outputs = defaultdict(set)
cell = None
pin = None
for line in open(liberty_path):
    found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
    if found:
        cell = found.group(1)
        outputs[cell]
    found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
    if found:
        pin = found.group(1)
    if re.match(r"\s*direction\s*:\s*\"?output", line) and cell and pin:
        outputs[cell].add(pin)
outputs["sky130_sram_1kbyte_1rw1r_32x256_8"] = {"dout0", "dout1"}
if not outputs:
    fail(f"no cells in {liberty_path}")

# netlist statements
text = open(netlist_path).read()
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
name = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + name + r"|1'b[01])?\s*\)\s*,?\s*")
instance = re.compile(r"^([A-Za-z_]\w*)\s+(" + name + r")\s*\((.*)\)\s*$", re.S)
assign = re.compile(r"^assign\s+(" + name + r")\s*=\s*(" + name + r"|1'b[01])\s*$", re.S)
declaration = re.compile(r"^(input|output|inout|wire)\b")

drivers = defaultdict(list)
loads = defaultdict(list)
cells = {}
pins = {}
modules = 0
for statement in re.findall(r"(?:\\\S+\s|[^;\\])+;?", text):
    statement = statement.strip().rstrip(";").strip()
    if statement.startswith("endmodule"):
        statement = statement[len("endmodule"):].strip()
    if not statement:
        continue
    statement += " "
    if statement.startswith("module "):
        modules += 1
        continue
    if declaration.match(statement):
        continue
    found = assign.match(statement)
    if found:
        target, source = (part.strip() for part in found.groups())
        drivers[target].append(("assign", source))
        loads[source].append(("assign", target))
        continue
    found = instance.match(statement)
    if not found:
        fail(f"unparsed statement: {statement[:80]}")
    master, inst, connections = found.group(1), found.group(2).strip(), found.group(3).strip()
    position = 0
    cells[inst] = master
    pins[inst] = {}
    for item in connection.finditer(connections):
        if item.start() != position:
            fail(f"unparsed connection in {inst}: {connections[position:position + 60]}")
        position = item.end()
        pin_name, net = item.group(1), (item.group(2) or "").strip()
        if net.startswith("{") or not net:
            continue
        pins[inst][pin_name] = net
        if pin_name in outputs.get(master, ()):
            drivers[net].append((inst, pin_name))
        else:
            loads[net].append((inst, pin_name))
    if position != len(connections):
        fail(f"unparsed connection in {inst}: {connections[position:position + 60]}")
    # a cell without outputs (an antenna diode) is known once liberty lists it
    if master.startswith("sky130_fd_sc_hd__") and master not in outputs and pins[inst]:
        fail(f"cell {master} not in {liberty_path}")
if modules != 1:
    fail(f"{modules} modules in {netlist_path}, expected one flat module")


def transparent(master):
    kind = master.replace("sky130_fd_sc_hd__", "")
    if re.match(r"(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+|bufbuf|lpflow_clkbufkapwr|lpflow_isobufsrc)_", kind):
        return 0
    if re.match(r"(inv|clkinv|clkinvlp|lpflow_clkinvkapwr)_", kind):
        return 1
    # a lockup latch adds no shift stage
    if re.match(r"dlx[tb][pn]_", kind):
        return 0
    return None


# from nets, every SCD pin or scan_out port reached through buffers and inverters
def targets(starts, port):
    found = []
    stack = list(starts)
    seen = set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port:
            found.append(("port", parity))
        for inst, pin_name in loads[current]:
            if inst == "assign":
                stack.append((pin_name, parity))
                continue
            master = cells[inst]
            if pin_name == "SCD" and re.match(r"sky130_fd_sc_hd__se?df", master):
                found.append((inst, parity))
                continue
            flip = transparent(master)
            if flip is not None and pin_name in ("A", "D"):
                for out_pin in outputs[master]:
                    if out_pin in pins[inst]:
                        stack.append((pins[inst][out_pin], parity ^ flip))
    return found


on_chain = set()
plusargs = []
summary = []
for chain in range(chain_count):
    port_in = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    if len(drivers[port_out]) != 1:
        fail(f"{port_out} has {len(drivers[port_out])} drivers: {drivers[port_out][:3]}")
    starts = [(port_in, 0)]
    length = 0
    while True:
        found = targets(starts, port_out)
        if len(found) != 1:
            fail(f"chain {chain} after {length} flops, {starts[0][0]} reaches {len(found)} scan inputs: {found[:3]}")
        inst, parity = found[0]
        if inst == "port":
            break
        if inst in on_chain:
            fail(f"chain {chain} loops or merges at {inst}")
        on_chain.add(inst)
        length += 1
        starts = [(pins[inst][q], parity ^ (q == "Q_N")) for q in ("Q", "Q_N") if q in pins[inst]]
        if not starts:
            fail(f"chain {chain}: {inst} has no output")
    plusargs.append(f"+length{chain}={length} +invert{chain}={parity}")
    summary.append(str(length))

# flops left off the chains
flops = [inst for inst, master in cells.items() if re.match(r"sky130_fd_sc_hd__s?e?df", master)]
off = [inst for inst in flops if inst not in on_chain]
if off:
    fail(f"{len(off)} of {len(flops)} flops are on no chain, e.g. {off[:3]}")
print(" ".join(plusargs))
print(f"chains {' '.join(summary)}, {len(on_chain)} flops", file=sys.stderr)
