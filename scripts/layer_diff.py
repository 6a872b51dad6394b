"""Count, layer by layer, where two GDS files differ, with KLayout's XOR.

Usage: layer_diff.py BEFORE.gds AFTER.gds REPORT
Every layer and datatype that either file uses is compared over the whole top cell.
"""

import sys
import time

import klayout.db as db


def main():
    before_path, after_path, report_path = sys.argv[1:4]
    before = db.Layout()
    before.read(before_path)
    after = db.Layout()
    after.read(after_path)
    layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    if not layers:
        sys.exit("no layers read")
    lines = []
    for layer, datatype in layers:
        start = time.time()
        regions = []
        for layout in (before, after):
            index = layout.find_layer(layer, datatype)
            region = db.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()
            region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        line = (f"{layer:3d}/{datatype:<3d} {difference.count():8d} polygons {difference.area() / 1e6:12.2f} um2 differ"
                f"   ({time.time() - start:.0f} s)")
        print(line, flush=True)
        lines.append(line)
    with open(report_path, "w") as report:
        report.write(f"layer differences, {before_path} against {after_path}\n")
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
