"""Splice the wiring of the changed nets into the layout that a route round started from.

The routed scratch DEF gives every section but two: the components (new cells, their fill),
the pins and the changed nets' entries. Every other net keeps its NETS entry as the base DEF
has it, and SPECIALNETS is the base's, so the nets held as special wiring in the scratch
session go back to ordinary wiring exactly as they were.
"""

import argparse
import re
import sys


def sections(lines):
    found = {}
    name = None
    start = None
    for index, line in enumerate(lines):
        match = re.match(r"^(NETS|SPECIALNETS|COMPONENTS|PINS)\s+(\d+)\s*;", line)
        if match:
            name, start = match.group(1), index
        elif name and re.match(rf"^END {name}\b", line):
            found[name] = (start, index)
            name = None
    for section in ("NETS", "SPECIALNETS"):
        if section not in found:
            sys.exit(f"no {section} section")
    return found


def entries(lines, span):
    result = {}
    order = []
    current = None
    for line in lines[span[0] + 1:span[1]]:
        if current is None:
            match = re.match(r"^\s*-\s+(\S+)", line)
            if not match:
                sys.exit(f"unexpected line in section: {line.rstrip()}")
            current = match.group(1)
            if current in result:
                sys.exit(f"entry {current} twice")
            result[current] = []
            order.append(current)
        result[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"entry {current} has no end")
    return result, order


def connections(text):
    head = "".join(text).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the DEF whose wiring the round keeps")
    parser.add_argument("--routed", required=True, help="the scratch DEF of the route round")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    changed = [name for name in open(args.changed).read().split() if name]
    changed_set = set(changed)
    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    base_sections = sections(base)
    routed_sections = sections(routed)
    base_nets, base_order = entries(base, base_sections["NETS"])
    routed_nets, routed_order = entries(routed, routed_sections["NETS"])

    # Nets outside the change keep their connections; a changed net must be wired.
    unknown = [name for name in routed_order if name not in base_nets and name not in changed_set]
    if unknown:
        sys.exit(f"nets of the routed DEF in neither the base nor the change: {' '.join(unknown[:10])}")
    moved = [name for name in routed_order if name not in changed_set
             and connections(routed_nets[name]) != connections(base_nets[name])]
    if moved:
        sys.exit(f"nets outside the change whose connections differ: {' '.join(moved[:10])}")
    unwired = [name for name in changed if name in routed_nets and len(connections(routed_nets[name])) > 1
               and not any(re.search(r"\b(ROUTED|NEW)\b", line) for line in routed_nets[name])]
    if unwired:
        sys.exit(f"changed nets without wiring in the routed DEF: {' '.join(unwired[:10])}")

    routed_set = set(routed_order)
    kept = [name for name in base_order if name in routed_set]
    added = [name for name in routed_order if name not in base_nets]
    body = [line for name in kept for line in (routed_nets[name] if name in changed_set else base_nets[name])]
    body += [line for name in added for line in routed_nets[name]]

    special_start, special_end = base_sections["SPECIALNETS"]
    out = []
    start, end = routed_sections["SPECIALNETS"]
    out.extend(routed[:start])
    out.extend(base[special_start:special_end + 1])
    out.extend(routed[end + 1:routed_sections["NETS"][0]])
    out.append(f"NETS {len(kept) + len(added)} ;\n")
    out.extend(body)
    out.extend(routed[routed_sections["NETS"][1]:])
    with open(args.out, "w") as handle:
        handle.writelines(out)

    removed = [name for name in base_order if name not in routed_set]
    with open(args.report, "w") as handle:
        handle.write(f"nets from the route {len([n for n in kept if n in changed_set]) + len(added)}, "
                     f"of them new {len(added)}\n")
        handle.write(f"nets as the base has them {len([n for n in kept if n not in changed_set])}\n")
        handle.write(f"nets removed {len(removed)}\n")
        for name in removed:
            handle.write(f"  {name}\n")
    print(f"splice: {len(changed)} changed nets from the route, {len(added)} of them new, {len(removed)} removed, "
          f"{len(kept) - len([n for n in kept if n in changed_set])} as the base has them")


if __name__ == "__main__":
    main()
