#!/usr/bin/env python3
import re
import sys

# Turns output ports of the top module into plain wires, for a netlist compared
# without them. The port list and the declaration lose the name, and its drivers
# stay on a wire of the same name.
ports = set(sys.argv[1:])
text = sys.stdin.read()
head, body = text.split(");", 1)
for port in ports:
    head, count = re.subn(r",\s*" + re.escape(port) + r"\b", "", head, count=1)
    if not count:
        sys.exit(f"strip_ports: {port} is not in the port list")
    body, count = re.subn(r"\boutput(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", body, count=1)
    if not count:
        sys.exit(f"strip_ports: {port} has no output declaration")
sys.stdout.write(head + ");" + body)
