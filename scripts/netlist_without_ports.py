#!/usr/bin/env python3
# ---------------------------------------------------------------
# netlist_without_ports.py  Copy of a netlist with outputs made wires
# ---------------------------------------------------------------
"""Print a flat netlist with the named output ports of its top turned into
inner wires, for a comparison with a reference that lacks them."""

import re
import sys


def main():
    netlist_file, top, *ports = sys.argv[1:]
    text = open(netlist_file).read()
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"netlist_without_ports: no module {top} in {netlist_file}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire \1" + port + ";", text)
        if count != 1:
            sys.exit(f"netlist_without_ports: output {port} declared {count} times")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
