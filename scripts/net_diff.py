"""List the nets whose wiring or pins differ between two DEF files.

Usage: net_diff.py BEFORE.def AFTER.def EXPECTED REPORT
EXPECTED lists the nets that may differ. Regular and special nets are compared entry by
entry, as written; a net outside that list that differs, or is added or removed, fails.
"""

import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER) (\w+) (?:\d+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \)((?: \( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \))*)")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def sections(path):
    found = {}
    name = None
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(NETS|SPECIALNETS) \d+ ;", line)
            if match:
                name = match.group(1)
                found[name] = {}
                continue
            if name and line.startswith(f"END {name}"):
                if current is not None:
                    sys.exit(f"{path}: net {current} has no end")
                name = None
                continue
            if name is None:
                continue
            if current is None:
                entry = re.match(r"^\s*-\s+(\S+)", line)
                if not entry:
                    sys.exit(f"{path}: unexpected line in {name}: {line.rstrip()}")
                current = entry.group(1)
                found[name][current] = []
            found[name][current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    for section in ("NETS", "SPECIALNETS"):
        if section not in found:
            sys.exit(f"{path}: no {section} section")
    return found


def lengths(entry):
    by_layer = {}
    text = " ".join(line.strip() for line in entry)
    for match in SEGMENT.finditer(text):
        layer = match.group(1)
        x, y = int(match.group(2)), int(match.group(3))
        for point in POINT.finditer(match.group(4)):
            nx = x if point.group(1) == "*" else int(point.group(1))
            ny = y if point.group(2) == "*" else int(point.group(2))
            by_layer[layer] = by_layer.get(layer, 0) + abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return by_layer


def describe(by_layer):
    if not by_layer:
        return "no wire"
    total = sum(by_layer.values()) / 1000.0
    layers = ", ".join(f"{layer} {length / 1000.0:.1f}" for layer, length in sorted(by_layer.items()))
    return f"{total:.1f} um ({layers})"


def main():
    before_path, after_path, expected_path, report_path = sys.argv[1:5]
    expected = {name for name in open(expected_path).read().split() if name}
    before = sections(before_path)
    after = sections(after_path)
    lines = []
    unexpected = 0
    counts = {}
    for section in ("NETS", "SPECIALNETS"):
        names = sorted(set(before[section]) | set(after[section]))
        differing = [name for name in names if before[section].get(name) != after[section].get(name)]
        counts[section] = (len(names), len(differing))
        for name in differing:
            old = before[section].get(name)
            new = after[section].get(name)
            state = "added" if old is None else "removed" if new is None else "changed"
            allowed = section == "NETS" and name in expected
            unexpected += not allowed
            lines.append(f"{'NOTE' if allowed else 'FAIL'} {section:11s} {name:32s} {state:8s} "
                         f"{describe(lengths(old or []))} -> {describe(lengths(new or []))}")
    missing = sorted(name for name in expected if before["NETS"].get(name) == after["NETS"].get(name))
    for name in missing:
        lines.append(f"FAIL NETS        {name:32s} expected to differ, but equal")
    for section, (total, differing) in counts.items():
        lines.append(f"{section}: {total} nets compared, {differing} differ")
    verdict = "PASS" if not unexpected and not missing else "FAIL"
    lines.append(f"{verdict} net comparison: {counts['NETS'][1] + counts['SPECIALNETS'][1]} nets differ, "
                 f"{unexpected} of them outside the {len(expected)} changed nets")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
