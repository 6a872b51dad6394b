"""Compare release 1.4's clock figures with release 1.3's, both from final extraction.

Insertion, skew, region means, every gate's delay and the worst clock-pin slew must stay
within the tolerance of release 1.3's, either way. Enable slack is printed with its
change; it must stay at least 0 and is held to its aim separately.
"""

import argparse
import re
import sys

FIGURE = re.compile(r"^(PASS|FAIL) (.+?)\s{2,}(-?[0-9.]+) (ns|%)")
CORNER = re.compile(r"^corner (\S+)")
GATE = re.compile(r"^  (\S+)\s+(read side|bank clk1|bit rate|front end|buffer write)\s+(-?[0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s")
SLEW = re.compile(r"^clock pin slew (sinks|gates)\s+(\S+)\s+([0-9.]+) ps")


def clock_figures(path):
    figures = {}
    corner = None
    in_gates = False
    for line in open(path):
        match = CORNER.match(line)
        if match:
            corner = match.group(1)
            continue
        if line.startswith("  gate "):
            in_gates = True
            continue
        match = FIGURE.match(line)
        if match:
            in_gates = False
            figures[match.group(2)] = float(match.group(3))
            continue
        match = GATE.match(line)
        if match and corner and in_gates:
            figures[f"gate delay {match.group(1)} {corner}"] = float(match.group(6))
    if not figures:
        sys.exit(f"no figures in {path}")
    return figures


def slew_figures(path):
    figures = {}
    for line in open(path):
        match = SLEW.match(line)
        if match:
            figures[f"clock pin slew {match.group(1)} {match.group(2)}"] = float(match.group(3)) / 1000.0
    if len(figures) != 6:
        sys.exit(f"expected clock-pin slew of sinks and gates at three corners in {path}, found {len(figures)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--release-timing", required=True)
    parser.add_argument("--eco-timing", required=True)
    parser.add_argument("--tolerance", type=float, default=0.040)
    args = parser.parse_args()

    release = clock_figures(args.release) | slew_figures(args.release_timing)
    eco = clock_figures(args.eco) | slew_figures(args.eco_timing)
    failed = 0
    compared = 0
    for item in sorted(release):
        if item not in eco:
            print(f"FAIL {item:52s} missing from release 1.4's report")
            failed += 1
            continue
        change = eco[item] - release[item]
        if any(word in item for word in ("insertion", "skew", "region means", "gate delay", "clock pin slew")):
            ok = abs(change) <= args.tolerance + 1e-9
        elif "enable slack" in item:
            ok = eco[item] >= 0
        else:
            continue
        compared += 1
        print(f"{'PASS' if ok else 'FAIL'} {item:52s} {release[item]:8.3f} -> {eco[item]:8.3f} ns ({change:+.3f})")
        failed += not ok
    if not compared:
        sys.exit("nothing compared")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} clock comparison: {compared} figures, {failed} outside {args.tolerance * 1000:.0f} ps or below 0")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
