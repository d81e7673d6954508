#!/usr/bin/env python3
"""Copy a flat netlist with some of its output ports turned into internal wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST COPY PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"{source}: {port} is not declared as an output")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
