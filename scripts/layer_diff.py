"""Count, layer by layer, where two GDS files differ, with KLayout's XOR.

Usage: layer_diff.py BEFORE.gds AFTER.gds REPORT [JOBS]
Every layer and datatype that either file uses is compared over the whole top cell. JOBS
layers (default 1) are compared side by side, each in a process forked after both files
are read.
"""

import multiprocessing
import sys
import time

import klayout.db as db

LAYOUTS = []


def compare(layer_datatype):
    layer, datatype = layer_datatype
    start = time.time()
    regions = []
    for layout in LAYOUTS:
        index = layout.find_layer(layer, datatype)
        region = db.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()
        region.merge()
        regions.append(region)
    difference = regions[0] ^ regions[1]
    return (f"{layer:3d}/{datatype:<3d} {difference.count():8d} polygons {difference.area() / 1e6:12.2f} um2 differ"
            f"   ({time.time() - start:.0f} s)")


def main():
    before_path, after_path, report_path = sys.argv[1:4]
    jobs = int(sys.argv[4]) if len(sys.argv) > 4 else 1
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        LAYOUTS.append(layout)
    layers = sorted({(info.layer, info.datatype) for layout in LAYOUTS for info in layout.layer_infos()})
    if not layers:
        sys.exit("no layers read")
    if jobs > 1:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            lines = pool.map(compare, layers, chunksize=1)
    else:
        lines = [compare(layer) for layer in layers]
    print("\n".join(lines), flush=True)
    if len(lines) != len(layers):
        sys.exit("a layer was not compared")
    differing = [line.split()[0] for line in lines if int(line.split()[1]) > 0]
    summary = f"{len(differing)} of {len(layers)} layers differ: {' '.join(differing) if differing else 'none'}"
    print(summary)
    with open(report_path, "w") as report:
        report.write(f"layer differences, {before_path} against {after_path}\n")
        report.write("\n".join(lines) + "\n" + summary + "\n")


if __name__ == "__main__":
    main()
