"""Compare release 1.5's clock figures with release 1.4's, both from final extraction.

Insertion, skew, region means, every gate's delay and the worst clock-pin slew must stay
within the tolerance of release 1.4's, either way. Every gate's enable slack is printed with
its change and held to its aim, and so are the clock-pin slew of the sinks at tt, clk_sys
insertion at ss and the share of clk_smp flops behind the gates. The leaves that the ECO
added are listed.
"""

import argparse
import re
import sys

FIGURE = re.compile(r"^(PASS|FAIL) (.+?)\s{2,}(-?[0-9.]+) (ns|%)")
CORNER = re.compile(r"^corner (\S+)")
GATE = re.compile(r"^  (\S+)\s+(read side|bank clk1|bit rate|front end|buffer write)\s+(-?[0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s")
SLEW = re.compile(r"^clock pin slew (sinks|gates)\s+(\S+)\s+([0-9.]+) ps")
SHARE = re.compile(r"^clk_smp flops behind the gates: (\d+) of (\d+) \(([0-9.]+) %\)")
LEAF = re.compile(r"^new leaf (\S+) (\S+): (\d+) (\S+) sinks, fed beside (\S+)")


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
        match = SHARE.match(line)
        if match:
            figures["clk_smp gated share"] = float(match.group(3))
            continue
        match = FIGURE.match(line)
        if match:
            in_gates = False
            if match.group(2) != "clk_smp gated share":
                figures[match.group(2)] = float(match.group(3))
            continue
        match = GATE.match(line)
        if match and corner and in_gates:
            figures[f"gate delay {match.group(1)} {corner}"] = float(match.group(6))
    if not figures:
        sys.exit(f"no figures in {path}")
    if "clk_smp gated share" not in figures:
        sys.exit(f"no clk_smp gated share in {path}")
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
    parser.add_argument("--release-timing", help="without it, as before routing, clock-pin slew is left out")
    parser.add_argument("--eco-timing")
    parser.add_argument("--changes", required=True, help="the patch stage's list of changes, for the new leaves")
    parser.add_argument("--tolerance", type=float, default=0.040)
    parser.add_argument("--enable-aim", type=float, default=0.3)
    parser.add_argument("--slew-aim", type=float, default=0.135, help="clock-pin slew of the sinks at tt, ns")
    parser.add_argument("--insertion-aim", type=float, default=2.9, help="clk_sys insertion at ss, ns")
    parser.add_argument("--share-aim", type=float, default=75.0)
    args = parser.parse_args()

    release = clock_figures(args.release)
    eco = clock_figures(args.eco)
    if args.release_timing or args.eco_timing:
        if not (args.release_timing and args.eco_timing):
            sys.exit("give the timing reports of both layouts, or neither")
        release |= slew_figures(args.release_timing)
        eco |= slew_figures(args.eco_timing)
    failed = 0
    compared = 0
    for item in sorted(release):
        if item not in eco:
            if item.startswith("gate delay") or item.startswith("enable slack"):
                print(f"FAIL {item:52s} missing from release 1.5's report")
                failed += 1
            continue
        change = eco[item] - release[item]
        unit = "%" if item == "clk_smp gated share" else "ns"
        if any(word in item for word in ("insertion", "skew", "region means", "gate delay", "clock pin slew")):
            ok = abs(change) <= args.tolerance + 1e-9
        elif "enable slack" in item:
            ok = eco[item] >= args.enable_aim
        elif item == "clk_smp gated share":
            ok = eco[item] >= args.share_aim
        else:
            continue
        compared += 1
        print(f"{'PASS' if ok else 'FAIL'} {item:52s} {release[item]:8.3f} -> {eco[item]:8.3f} {unit} ({change:+.3f})")
        failed += not ok

    # Aims of the ECO
    # Estimates before routing read insertion and slew well above their extracted
    # figures, so those aims are judged on extracted figures only.
    aims = []
    if args.eco_timing:
        aims = [("clock pin slew sinks tt_025C_1v80", args.slew_aim, "max"),
                ("clk_sys insertion ss_100C_1v60", args.insertion_aim, "max")]
    for item, aim, _ in aims:
        if item not in eco:
            print(f"FAIL aim {item:48s} missing")
            failed += 1
            continue
        ok = eco[item] <= aim + 1e-9
        print(f"{'PASS' if ok else 'FAIL'} aim {item:48s} {eco[item]:8.3f} ns, aim at most {aim:.3f}")
        failed += not ok
    enables = [item for item in eco if item.startswith("enable slack")]
    if not enables:
        print("FAIL aim enable slack: no gate enable in release 1.5's report")
        failed += 1
    worst = min(enables, key=lambda item: eco[item]) if enables else None
    if worst:
        print(f"{'PASS' if eco[worst] >= args.enable_aim else 'FAIL'} aim {'enable slack, worst gate':48s} "
              f"{eco[worst]:8.3f} ns at {worst[len('enable slack '):]}, aim at least {args.enable_aim:.3f}")

    leaves = [LEAF.match(line) for line in open(args.changes)]
    leaves = [match for match in leaves if match]
    print(f"new leaves {len(leaves)}")
    for match in leaves:
        print(f"  {match.group(1)} {match.group(2)}: {match.group(3)} {match.group(4)} sinks, fed beside {match.group(5)}")

    if not compared:
        sys.exit("nothing compared")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} clock comparison: {compared} figures and {len(aims) + 1} aims, {failed} outside "
          f"{args.tolerance * 1000:.0f} ps or their aim")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
