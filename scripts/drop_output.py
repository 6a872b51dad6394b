#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_output.py NETLIST PORT OUT")
source, port, target = sys.argv[1:]
text = open(source).read()

header_end = text.index(");")
header = text[:header_end]
listed = re.compile(rf"(,\s*{port}\b|\b{port}\s*,)")
if not listed.search(header):
    sys.exit(f"drop_output.py: {port} is not in the port list of {source}")
header = listed.sub("", header, count=1)

body = text[header_end:]
declared = re.compile(rf"\boutput\s+((?:\[[^\]]*\]\s*)?){port}\s*;")
if not declared.search(body):
    sys.exit(f"drop_output.py: no output declaration of {port} in {source}")
body = declared.sub(rf"wire \g<1>{port};", body, count=1)

with open(target, "w") as handle:
    handle.write(header + body)
