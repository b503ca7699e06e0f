#!/usr/bin/env python3
"""Turn output ports of a flat netlist into plain wires."""

import re
import sys


def main():
    names = set(sys.argv[1:])
    if not names:
        sys.exit("usage: drop_ports.py PORT... < netlist.v > netlist.v")
    text = sys.stdin.read()

    # Take the ports out of the module header
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = names - set(ports)
    if missing:
        sys.exit("drop_ports: no port " + " ".join(sorted(missing)))
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declare them as wires
    for name in names:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = pattern.subn(r"\1wire\2" + name + ";", text)
        if count != 1:
            sys.exit("drop_ports: no output declaration of " + name)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
