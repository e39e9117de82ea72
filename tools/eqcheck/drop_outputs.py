#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_outputs.py    turn top-level outputs of a netlist into wires
# ------------------------------------------------------------------

import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: drop_outputs.py NETLIST OUT TOP PORT...")
source, target, top, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit(f"drop_outputs.py: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"drop_outputs.py: {top} has no port {' '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

for port in ports:
    declaration = re.compile(r"\boutput\s+((?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
    text, count = declaration.subn(lambda match: "wire " + match.group(1).replace("wire ", "") + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_outputs.py: {port} is not declared as an output")

open(target, "w").write(text)
