import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: remove_outputs.py NETLIST TOP OUTPUT PORT...")
netlist, top, output, removed = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
text = open(netlist).read()

# PORT LIST
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"remove_outputs.py: no module {top} in {netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
missing = removed - set(ports)
if missing:
    sys.exit(f"remove_outputs.py: {top} has no port {' '.join(sorted(missing))}")
kept = ", ".join(port for port in ports if port not in removed)
text = text[:header.start(1)] + kept + text[header.end(1):]

# DECLARATIONS
# A removed output stays as a wire, so its drivers need no change.
for port in removed:
    text, count = re.subn(r"(\n\s*)output(\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;)", r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"remove_outputs.py: no output declaration of {port}")

open(output, "w").write(text)
