"""Splice the changed nets' new wiring into release 1.3's DEF.

Every line of the release DEF is kept except the NETS entries of the changed nets, which
come from the routed scratch DEF, and the NETS count. A changed net that the release
lacks is added at the end of the section.
"""

import argparse
import re
import sys


def nets_section(lines):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        sys.exit("no NETS section")
    return start, end


def entries(lines, start, end):
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            match = re.match(r"^\s*-\s+(\S+)", line)
            if not match:
                sys.exit(f"unexpected line in NETS: {line.rstrip()}")
            current = match.group(1)
            if current in found:
                sys.exit(f"net {current} twice")
            found[current] = []
            order.append(current)
        found[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"net {current} has no end")
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [name for name in open(args.changed).read().split() if name]
    release = open(args.release).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    release_start, release_end = nets_section(release)
    routed_start, routed_end = nets_section(routed)
    release_nets, order = entries(release, release_start, release_end)
    routed_nets, _ = entries(routed, routed_start, routed_end)

    added = []
    for name in changed:
        if name not in routed_nets:
            sys.exit(f"changed net {name} is not in the routed DEF's NETS")
        if not any("ROUTED" in line for line in routed_nets[name]):
            sys.exit(f"changed net {name} has no wiring in the routed DEF")
        if name not in release_nets:
            added.append(name)
        release_nets[name] = routed_nets[name]

    body = [line for name in order + added for line in release_nets[name]]
    header = f"NETS {len(order) + len(added)} ;\n"
    with open(args.out, "w") as out:
        out.writelines(release[:release_start] + [header] + body + release[release_end:])
    print(f"splice: {len(changed)} changed nets from the route, {len(added)} of them new, "
          f"{len(order) - len(changed) + len(added)} nets as release 1.3 has them")


if __name__ == "__main__":
    main()
