import os
import re
import sys
import pya

design = os.environ["DESIGN"]
macro = os.environ["MACRO"]
gds = os.environ["CHECK_GDS"]
lef = os.environ["CHECK_LEF"]
results = []


def verdict(ok, item, detail):
    results.append(ok)
    print("%s %-22s %s" % ("PASS" if ok else "FAIL", item, detail))


def finish():
    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    if not failed:
        print("PASS views gds")
    sys.stdout.flush()
    # KLayout exits with 0 on SystemExit, so the script leaves through os._exit.
    os._exit(1 if failed else 0)


if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    verdict(False, "view present", "%s is missing or empty" % gds)
    finish()

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [design], "top cell", "top cells: %s" % " ".join(tops))
top = layout.cell(design)
if top is None:
    finish()

# OUTLINE
# The layout's extent must match the abstract's size, so that the chip's merge puts the
# block where its placement left it.
with open(lef) as file:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.M)
box = top.dbbox()
extent = (box.left, box.bottom, box.right, box.top)
expected = (0.0, 0.0, float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0, 0.0, 0.0)
verdict(all(abs(a - b) < 0.001 for a, b in zip(extent, expected)), "outline",
        "%.3f %.3f %.3f %.3f um, abstract %.3f x %.3f um" % (extent + expected[2:]))

# CONTENTS
macros = layout.cell(macro)
count = 0
if macros is not None:
    count = sum(1 for instance in top.each_inst() if instance.cell_index == macros.cell_index())
verdict(count == 8, "macros", "%d instances of %s" % (count, macro))
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
verdict(not empty, "cell layouts", "%d cells, %d without layout%s" % (
    layout.cells(), len(empty), (": " + " ".join(empty[:5])) if empty else ""))
finish()
