"""Compare two clock reports made from the same kind of parasitics.

Before routing, the ECO layout and the release layout are both read with placement
estimates, which put every insertion above its extracted figure. What the ECO may not
do is move a figure much against the release: insertion, skew and region spread may
grow, and enable slack may shrink, by no more than the tolerance.
"""

import argparse
import re
import sys

LINE = re.compile(r"^(PASS|FAIL) (.+?)\s{2,}(-?[0-9.]+) (ns|%)")


def figures(path):
    found = {}
    for line in open(path):
        match = LINE.match(line)
        if match:
            found[match.group(2)] = float(match.group(3))
    if not found:
        sys.exit(f"no figures in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--tolerance", type=float, default=0.05)
    args = parser.parse_args()

    release = figures(args.release)
    eco = figures(args.eco)
    failed = 0
    for item in sorted(release):
        if item not in eco:
            print(f"FAIL {item:44s} missing from the ECO report")
            failed += 1
            continue
        change = eco[item] - release[item]
        if "insertion" in item or "skew" in item or "region means" in item:
            ok = change <= args.tolerance
        elif "enable slack" in item or "gated share" in item:
            ok = change >= -args.tolerance
        else:
            continue
        print(f"{'PASS' if ok else 'FAIL'} {item:44s} {release[item]:8.3f} -> {eco[item]:8.3f} ({change:+.3f})")
        failed += not ok
    print("FAIL clock comparison" if failed else "PASS clock comparison")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
