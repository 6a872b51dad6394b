#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

GROUPS = [
    ("total", "total"),
    ("clock", "clock network"),
    ("sequential", "registers"),
    ("combinational", "combinational"),
    ("macro", "macros"),
    ("read_tree", "read gates and their buffers"),
    ("read_registers", "registers behind the read gates"),
]
SPAN_START = re.compile(r"^span read_disabled starts at ([\d.]+) ns, (\d+) clk_sys cycles into the held state$")
SPAN_END = re.compile(r"^span read_disabled ends at ([\d.]+) ns: (\d+) clk_sys cycles from ([\d.]+) ns")
GATE = re.compile(r"^read gate (\S+) GCLK: (\d+) rising edges in (\d+) clk_sys cycles$")


class Missing(Exception):
    pass


def read_run(folder):
    figures = {}
    path = folder / "figures.tsv"
    if not path.is_file():
        raise Missing(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "figure\tvalue":
        raise Missing(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            value = float(fields[1]) if len(fields) == 2 else math.nan
        except ValueError:
            value = math.nan
        if math.isnan(value):
            raise Missing(f"{path}: line {number} does not parse: {line!r}")
        figures[fields[0]] = value

    span = None
    gates = []
    path = folder / "simulation.log"
    if not path.is_file():
        raise Missing(f"missing {path}")
    skip = None
    for line in path.read_text(errors="replace").splitlines():
        if match := SPAN_START.match(line):
            skip = int(match.group(2))
        elif match := SPAN_END.match(line):
            span = (float(match.group(3)), float(match.group(1)), int(match.group(2)))
        elif match := GATE.match(line):
            gates.append((match.group(1), int(match.group(2))))
    if span is None or skip is None or not gates:
        raise Missing(f"{path}: no span or read gate lines")
    return figures, span + (skip,), gates


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of two layouts over the same held span.")
    parser.add_argument("before", type=Path, help="release 1.3 run folder")
    parser.add_argument("after", type=Path, help="release 1.4 run folder")
    arguments = parser.parse_args()

    try:
        before, before_span, before_gates = read_run(arguments.before)
        after, after_span, after_gates = read_run(arguments.after)
        for figures, folder in ((before, arguments.before), (after, arguments.after)):
            needed = [f"{group}_total_w" for group, _ in GROUPS] + ["annotated_pins", "pins"]
            absent = [name for name in needed if name not in figures]
            if absent:
                raise Missing(f"{folder}/figures.tsv lacks {' '.join(absent)}")
    except Missing as problem:
        sys.exit(f"FAIL power span table: {problem}")
    if before_span != after_span:
        sys.exit(f"FAIL power span table: the spans differ, {before_span} against {after_span}")

    start, end, cycles, skip = before_span
    rows = [("mW over the span", "release 1.3", "release 1.4", "saving")]
    for group, label in GROUPS:
        old = 1000.0 * before[f"{group}_total_w"]
        new = 1000.0 * after[f"{group}_total_w"]
        rows.append((label, f"{old:.3f}", f"{new:.3f}", f"{old - new:.3f}"))

    def share(figures):
        return (f"{int(figures['annotated_pins'])} of {int(figures['pins'])} pins "
                f"({100.0 * figures['annotated_pins'] / figures['pins']:.2f}%)")

    def edges(gates):
        return ", ".join(f"{name} {count}" for name, count in gates)

    lines = [
        "Power of the read_disabled run with reading disabled and a track held, over "
        f"{cycles} clk_sys cycles from {start:.3f} ns to {end:.3f} ns ({skip} cycles into the held state), "
        "from each layout's final netlist at tt_025C_1v80 with its own SPEF.",
        "",
        *table(rows),
        "",
        "The read-side rows are part of the clock network and register rows.",
        "",
        f"- Activity annotated: release 1.3 {share(before)}, release 1.4 {share(after)}",
        f"- Read gate edges in the span, release 1.3: {edges(before_gates)}",
        f"- Read gate edges in the span, release 1.4: {edges(after_gates)}",
        f"- Read side: {int(before['read_tree_cells'])} gates and buffers, "
        f"{int(before['read_registers_cells'])} registers (release 1.4: {int(after['read_tree_cells'])} and "
        f"{int(after['read_registers_cells'])})",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
