#!/usr/bin/env python3
import argparse
import hashlib
import re
import shlex
import sys

SIDE_ORDER = ("west", "north", "east", "south")
EDGE_TOLERANCE_UM = 1.0   # a pin centre further from every die edge is an error

# DEF orientation applied to a shape offset
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}

NUMBER = r"(-?\d+(?:\.\d+)?)"
PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")
USE = re.compile(r"\+\s+USE\s+(\w+)")
LAYER = re.compile(rf"\+\s+LAYER\s+(\S+)\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)")
LOCATION = re.compile(rf"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)\s+(\w+)")


def fail(message):
    sys.exit(f"pin_table.py: {message}")


# DEF READING
def read_def(path):
    """Die box and pins, each pin with its shapes as (layer, x centre, y centre, width, height) in um."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    units = None
    die = None
    pins = []
    pin = None
    shape = None
    in_pins = False
    with handle:
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [float(value) for value in re.findall(NUMBER, line)]
                    if len(values) != 4:
                        fail(f"{path}: the die area is not a rectangle")
                    die = values
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break

            start = PIN_START.match(line)
            if start:
                pin = {"name": start.group(1), "direction": None, "use": "SIGNAL", "shapes": []}
                pins.append(pin)
            if pin is None:
                continue
            for pattern, key in ((DIRECTION, "direction"), (USE, "use")):
                found = pattern.search(line)
                if found:
                    pin[key] = found.group(1)
            found = LAYER.search(line)
            if found:
                shape = [found.group(1), *[float(value) for value in found.groups()[1:]]]
            found = LOCATION.search(line)
            if found:
                if shape is None:
                    fail(f"{path}: pin {pin['name']} is placed before any shape is given")
                x, y, orientation = float(found.group(1)), float(found.group(2)), found.group(3)
                if orientation not in ORIENTATIONS:
                    fail(f"{path}: pin {pin['name']} has the unknown orientation {orientation}")
                layer, x1, y1, x2, y2 = shape
                dx, dy = ORIENTATIONS[orientation]((x1 + x2) / 2, (y1 + y2) / 2)
                width, height = ORIENTATIONS[orientation](x2 - x1, y2 - y1)
                pin["shapes"].append((layer, x + dx, y + dy, abs(width), abs(height)))
        else:
            fail(f"{path}: no PINS section")

    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA ahead of the pins")
    die = [value / units for value in die]
    for pin in pins:
        if not pin["shapes"]:
            fail(f"pin {pin['name']} has no placed shape")
        pin["shapes"] = [(layer, x / units, y / units, w / units, h / units) for layer, x, y, w, h in pin["shapes"]]
    return die, pins


def side_of(die, x, y):
    x_low, y_low, x_high, y_high = die
    distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
    side = min(distances, key=distances.get)
    return side, distances[side]


# SDC READING
def port_regex(pattern):
    """get_ports pattern: * and ? are wildcards, brackets are bus bits."""
    text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(f"^{text}$")


def port_patterns(command):
    found = re.search(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]", command)
    if not found:
        return []
    return shlex.split(found.group(1).strip("{}"))


def read_sdc(path):
    """Role of each port pattern: clock, case value, asynchronous, and the clock of its delays."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"\\\n", " ", text)

    references = {}
    roles = []
    for raw in text.splitlines():
        line = raw.split(";#")[0].strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]

        found = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]", line)
        if found:
            references[found.group(1)] = found.group(2)
            continue

        patterns = port_patterns(line)
        if not patterns:
            continue
        if command == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            roles.append((patterns, "clock", name.group(1) if name else patterns[0]))
        elif command == "set_case_analysis":
            roles.append((patterns, "case", line.split()[1]))
        elif command == "set_false_path" and "-hold" in line and "-from" in line:
            roles.append((patterns, "async", None))
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock\s+(\S+)", line)
            reference = re.search(r"\{\*\}\$(\w+)", line)
            if clock:
                roles.append((patterns, "timed", clock.group(1)))
            elif reference and reference.group(1) in references:
                roles.append((patterns, "timed", references[reference.group(1)]))
            else:
                fail(f"{path}: no clock found in '{line}'")
    return roles


def clock_column(name, roles):
    kinds = {}
    for patterns, kind, value in roles:
        if any(port_regex(pattern).match(name) for pattern in patterns):
            kinds.setdefault(kind, [])
            if value not in kinds[kind]:
                kinds[kind].append(value)
    if "clock" in kinds:
        return "clock"
    if "case" in kinds:
        return "static"
    timed = kinds.get("timed", [])
    if not timed:
        return None
    clocks = ", ".join(f"``{clock}``" for clock in timed)
    return f"async, {clocks}" if "async" in kinds else clocks


# RST OUTPUT
def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def bus_key(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index.rstrip("]").isdigit() else -1)


def main():
    parser = argparse.ArgumentParser(description="Pin table of a routed DEF as an RST include.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints, for each port's clock")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, pins = read_def(args.def_path)
    roles = read_sdc(args.sdc)
    with open(args.def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()

    # SUPPLY PINS
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        fail("the DEF has no supply pins")
    supply_rows = []
    for pin in supplies:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        sides = sorted({side_of(die, x, y)[0] for _, x, y, _, _ in pin["shapes"]}, key=SIDE_ORDER.index)
        ys = sorted({round(y, 3) for _, _, y, _, _ in pin["shapes"]})
        steps = sorted({round(high - low, 3) for low, high in zip(ys, ys[1:])})
        sizes = sorted({f"{w:.2f} x {h:.2f}" for _, _, _, w, h in pin["shapes"]})
        supply_rows.append([
            pin["name"], pin["use"].lower(), ", ".join(layers), ", ".join(sides),
            str(len(pin["shapes"])), ", ".join(sizes), f"{ys[0]:.2f}", f"{ys[-1]:.2f}",
            ", ".join(f"{step:.2f}" for step in steps) or "-",
        ])

    # SIGNAL PINS
    rows = []
    problems = []
    for pin in pins:
        if pin in supplies:
            continue
        if len(pin["shapes"]) != 1:
            problems.append(f"{pin['name']} has {len(pin['shapes'])} shapes, one is expected")
        layer, x, y, _, _ = pin["shapes"][0]
        side, distance = side_of(die, x, y)
        if distance > EDGE_TOLERANCE_UM:
            problems.append(f"{pin['name']} at ({x:.2f}, {y:.2f}) is {distance:.2f} um from the nearest die edge")
        clock = clock_column(pin["name"], roles)
        if clock is None:
            problems.append(f"{pin['name']} has no clock, case value or delay in {args.sdc}")
        direction = (pin["direction"] or "?").lower().replace("output", "out").replace("input", "in")
        along = -y if side in ("west", "east") else x
        rows.append((SIDE_ORDER.index(side), along, bus_key(pin["name"]),
                     [f"``{pin['name']}``", direction, side, layer, f"{x:.3f}", f"{y:.3f}", clock or "?"]))
    for patterns, _, _ in roles:
        for pattern in patterns:
            if not any(port_regex(pattern).match(pin["name"]) for pin in pins):
                problems.append(f"the SDC names {pattern}, which is no pin of the DEF")
    if problems:
        fail("\n  ".join(["the pin table was not written:", *dict.fromkeys(problems)]))
    rows.sort(key=lambda row: row[:3])

    counts = {side: sum(1 for row in rows if row[0] == SIDE_ORDER.index(side)) for side in SIDE_ORDER}
    width, height = die[2] - die[0], die[3] - die[1]
    text = [
        f".. Generated by scripts/pin_table.py (make pin-table) from {args.def_path}",
        f"   and {args.sdc}. Edit the script, not this file.",
        "",
        f"Pins of the routed layout (``final.def``, sha256 ``{digest[:16]}``), a die of",
        f"{width:,.2f} x {height:,.2f} um in orientation N. Coordinates are shape centres in um",
        "from the die's south-west corner.",
        "",
        simple_table(["Net", "Use", "Layer", "Sides", "Shapes", "Shape (um)", "Lowest y", "Highest y", "Pitch"],
                     supply_rows),
        "",
        "Signal pins run north to south on the west and east edges and west to east on the",
        "north and south edges ("
        + ", ".join(f"{counts[side]} {side}" for side in SIDE_ORDER) + ").",
        "",
        simple_table(["Pin", "Dir", "Side", "Layer", "x (um)", "y (um)", "Clock"], [row[3] for row in rows]),
        "",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"pin_table.py: {len(rows)} signal pins and {len(supplies)} supply nets written to {args.output}")


if __name__ == "__main__":
    main()
