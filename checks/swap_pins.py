#!/usr/bin/env python3
"""Copy a netlist with two inputs of one gate swapped: A1 and B of the first AO21, OA21 or OA211."""

import re
import sys

GATE = re.compile(r"^ ((?:AO21|OA21|OA211)x\w+) (\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: swap_pins.py NETLIST COPY")
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    for gate in GATE.finditer(text):
        pins = dict(PIN.findall(gate.group(3)))
        first, second = pins.get("A1"), pins.get("B")
        if first is None or second is None or first == second:
            continue
        swapped = {"A1": second, "B": first}
        connections = PIN.sub(lambda pin: f".{pin.group(1)}({swapped.get(pin.group(1), pin.group(2))})", gate.group(3))
        text = text[:gate.start(3)] + connections + text[gate.end(3):]
        with open(target, "w") as handle:
            handle.write(text)
        print(f"{gate.group(2)} ({gate.group(1)}): A1 {first} and B {second} swapped")
        return
    sys.exit(f"{source}: no AO21, OA21 or OA211 gate with two distinct inputs on A1 and B")


if __name__ == "__main__":
    main()
