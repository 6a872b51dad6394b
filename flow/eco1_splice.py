"""Put the held clock nets back into the routed layout as ordinary nets.

The route stage held every release clock net as special wiring. Its entries leave the
SPECIALNETS section of the routed DEF, and the same nets return to NETS with their
wiring as the patched DEF had it, so their wires are those of release 1.0.
"""

import argparse
import re
import sys


def sections(lines):
    """Line ranges of each section, by name."""
    found = {}
    start = None
    name = None
    for index, line in enumerate(lines):
        match = re.match(r"^(NETS|SPECIALNETS|COMPONENTS|PINS)\s+(\d+)\s*;", line)
        if match:
            name, start = match.group(1), index
        elif name and re.match(rf"^END {name}\b", line):
            found[name] = (start, index)
            name = None
    return found


def entries(lines, span):
    """Entries of a section as name -> list of lines, in order."""
    result = {}
    order = []
    current = None
    for line in lines[span[0] + 1:span[1]]:
        if current is None:
            match = re.match(r"^\s*-\s+(\S+)", line)
            if not match:
                sys.exit(f"unexpected line in section: {line.rstrip()}")
            current = match.group(1)
            result[current] = []
            order.append(current)
        result[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"entry {current} has no end")
    return result, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--held", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    held = [name for name in open(args.held).read().split() if name]
    routed = open(args.routed).read().splitlines(keepends=True)
    patched = open(args.patched).read().splitlines(keepends=True)
    routed_sections = sections(routed)
    patched_sections = sections(patched)
    special, special_order = entries(routed, routed_sections["SPECIALNETS"])
    nets, net_order = entries(routed, routed_sections["NETS"])
    patched_nets, _ = entries(patched, patched_sections["NETS"])

    # A special net keeps its connections in NETS and its wiring in SPECIALNETS.
    missing = [name for name in held if name not in special or name not in nets or name not in patched_nets]
    if missing:
        sys.exit(f"held nets missing from the routed or patched DEF: {' '.join(missing[:10])}")
    held_set = set(held)

    def connections(text):
        return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(text).split("+")[0]))

    moved = [name for name in held if connections(nets[name]) != connections(patched_nets[name])]
    if moved:
        sys.exit(f"held nets whose connections changed: {' '.join(moved[:10])}")

    special_kept = [name for name in special_order if name not in held_set]
    out = []
    out.extend(routed[:routed_sections["SPECIALNETS"][0]])
    out.append(f"SPECIALNETS {len(special_kept)} ;\n")
    for name in special_kept:
        out.extend(special[name])
    out.extend(routed[routed_sections["SPECIALNETS"][1]:routed_sections["NETS"][0]])
    out.append(f"NETS {len(net_order)} ;\n")
    for name in net_order:
        out.extend(patched_nets[name] if name in held_set else nets[name])
    out.extend(routed[routed_sections["NETS"][1]:])
    with open(args.out, "w") as handle:
        handle.writelines(out)

    # Nets whose wiring differs from the patched layout's: the changed nets and any that
    # the router moved to make room for them.
    changed = [name for name in net_order
               if name not in held_set and (name not in patched_nets or nets[name] != patched_nets[name])]
    with open(args.report, "w") as handle:
        handle.write(f"held clock nets {len(held)}\n")
        handle.write(f"nets routed again {len(changed)}\n")
        for name in changed:
            handle.write(f"  {name}\n")
    print(f"splice: {len(held)} clock nets restored, {len(changed)} nets with new wiring")


if __name__ == "__main__":
    main()
