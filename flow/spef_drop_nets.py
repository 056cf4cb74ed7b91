#!/usr/bin/env python3
"""Copy a SPEF without the D_NET sections of the nets named in a list.

The routed-database ECO reads the extraction of the routing it replaces.  Nets whose
pins the ECO has changed before its repair (antenna diodes, clock delay buffers) are
dropped from that SPEF, so that they keep the global-route estimate that includes
their new pins instead of old wires that end short of them.

usage: spef_drop_nets.py IN.spef OUT.spef NETS.txt   (one net name a line)
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    source, target, listing = argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    dropped = kept = 0
    in_map = skipping = False
    seen_map = False
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            if line.startswith("*NAME_MAP"):
                in_map = seen_map = True
                out.write(line)
                continue
            if in_map:
                if line.startswith("*") and not line.startswith("*D_NET") and \
                        not line.startswith("*PORTS") and not line.startswith("*POWER_NETS") \
                        and not line.startswith("*GROUND_NETS"):
                    parts = line.split(None, 1)
                    if len(parts) == 2:
                        names[parts[0]] = plain(parts[1].strip())
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) < 3:
                    sys.exit(f"spef_drop_nets: unparsed line: {line.rstrip()}")
                name = names.get(parts[1], plain(parts[1]))
                skipping = name in wanted
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if not seen_map or kept == 0:
        sys.exit(f"spef_drop_nets: {source} has no name map or no nets")
    if skipping:
        sys.exit(f"spef_drop_nets: {source} ends inside a D_NET section")
    print(f"spef_drop_nets: {source}: {dropped} of {len(wanted)} listed nets dropped, {kept} kept")


if __name__ == "__main__":
    main(sys.argv)
