#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: swap_gate.py NETLIST FROM_CELL TO_CELL OUT")
source, old, new, target = sys.argv[1:]
text = open(source).read()

# first instance only
changed, count = re.subn(rf"^(\s*){old}(\s)", rf"\g<1>{new}\g<2>", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"swap_gate.py: no {old} in {source}")
with open(target, "w") as handle:
    handle.write(changed)
