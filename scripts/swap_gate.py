#!/usr/bin/env python3
import re
import sys

if len(sys.argv) not in (5, 6):
    sys.exit("usage: swap_gate.py NETLIST FROM_CELL TO_CELL OUT [NET]")
source, old, new, target = sys.argv[1:5]
net = sys.argv[5] if len(sys.argv) == 6 else None
text = open(source).read()

# first instance, or the first with a pin on the named net
for match in re.finditer(rf"^(\s*){old}\s", text, flags=re.M):
    body = text[match.end():text.index(");", match.end())]
    if net is None or re.search(r"\(\s*" + re.escape(net) + r"\s*\)", body):
        start = match.start() + len(match.group(1))
        changed = text[:start] + new + text[start + len(old):]
        break
else:
    sys.exit(f"swap_gate.py: no {old} in {source}" + (f" on net {net}" if net else ""))
with open(target, "w") as handle:
    handle.write(changed)
