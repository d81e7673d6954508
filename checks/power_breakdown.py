#!/usr/bin/env python3
"""Virus power of one level by group of cells and by unit, from the power check's per-instance table and the final DEF."""

import argparse
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")

GROUPS = [
    ("fillers and taps", lambda name, cell: re.match(r"(FILLER|DECAP|TAPCELL)", cell)),
    ("tile macros", lambda name, cell: cell == "phv_tile"),
    ("registers", lambda name, cell: re.match(r"(S?DFF|SDF|DHL|DLL)", cell)),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("clock tree", lambda name, cell: name.startswith("clkbuf_")),
    ("port buffers", lambda name, cell: re.fullmatch(r"(input|output)\d+", name)),
    ("scan port buffers", lambda name, cell: re.fullmatch(r"scan_(in|out)_\d+_buffer", name)),
    ("repair buffers", lambda name, cell: re.fullmatch(r"(rebuffer|wire|load_slew|max_length)\d+", name)),
    ("hold buffers", lambda name, cell: re.fullmatch(r"hold\d+", name)),
    ("logic", lambda name, cell: re.fullmatch(r"_\d+_", name) or "." in name),
    ("cells of other names", lambda name, cell: True),
]
FLOW_GROUPS = {"clock tree", "port buffers", "scan port buffers", "repair buffers", "hold buffers", "cells of other names"}

# Units of named cells and of ports, first match wins
UNITS = {
    "tile": [
        (r"in\[|in_valid\$|in_thread\$|phv_in_", "in"),
        (r"u_wait_line\.|opd_valid|opd_thread", "copies"),
        (r"u_crossbar\.operand\[\d+\]\.(operand_data|u_operand_gate)|opd_data", "opd"),
        (r"u_crossbar\.", "crossbar"),
        (r"u_dep_check\.|byp_sel", "checker"),
        (r"u_maps\.|cfg_", "maps"),
        (r"u_merge\.res\[|res_data", "res"),
        (r"u_merge\.out|phv_out_", "out"),
        (r"u_merge\.", "merge"),
        (r"u_payload_(west|east)\.|pay_", "payload"),
    ],
    "top": [
        (r"u_head\.|par_|tm_", "head"),
        (r"u_tail\.|dep_", "tail"),
        (r"u_regport\.|reg_(?!clk|rst_n|reset)", "regport"),
        (r"opd_|byp_sel|res_data|pay_", "tile ports"),
        (r"u_tile_\d+$", None),
    ],
}

ORDER = {
    "tile": ["in", "copies", "crossbar", "opd", "checker", "maps", "res", "merge", "out", "payload"],
    "top": ["head", "tail", "regport", "tile ports"],
}

# The AND-OR multiplexers before `out` and the operand registers are the merge's and the crossbar's own logic
LOGIC_OWNER = {"out": "merge", "res": "merge", "opd": "crossbar"}


class Unreadable(Exception):
    pass


def read_table(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Unreadable(f"{path}: line 1 is not the power check's header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Unreadable(f"{path}: line {number} can't be read: {line[:80]!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
            raise Unreadable(f"{path}: line {number}: total is not the sum of its parts")
        table[fields[0]] = (fields[1], *values)
    return table


def read_def(path):
    """Cells with master and location, each cell's pins by net, the input ports."""
    cells, pins, inputs, die, scale = {}, {}, set(), 0.0, 1000
    section, statement = None, ""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            word = line.split(" ", 1)[0]
            if word == "UNITS":
                scale = int(line.split()[3])
            if word == "DIEAREA":
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (corners[2] - corners[0]) * (corners[3] - corners[1]) / scale ** 2
            if word in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = word
                continue
            if word == "END" and line.split()[1:2] == [section]:
                section = None
                continue
            if section is None or (not statement and not line.startswith("- ")):
                continue
            statement += " " + line
            if section == "NETS" and "+" not in line and not line.endswith(";"):
                continue
            if section != "NETS" and not line.endswith(";"):
                continue
            text, statement = statement.strip().replace("\\", ""), ""
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if not match:
                    raise Unreadable(f"{path}: line {number}: component can't be read: {text[:80]!r}")
                cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "PINS":
                if "DIRECTION INPUT" in text:
                    inputs.add(text.split()[1])
            else:
                net = text.split()[1]
                for instance, pin in CONNECTION.findall(text.split(" +")[0]):
                    pins.setdefault(net, []).append((instance, pin))
    if not cells or not pins or not die or section is not None:
        raise Unreadable(f"{path}: no DIEAREA, COMPONENTS or NETS, or a section without END")
    if scale != 1000:
        raise Unreadable(f"{path}: {scale} database units per um, where 1000 are expected")
    return cells, pins, inputs, die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--report", help="the level's sign-off report.json, whose power total the groups must add up to")
    parser.add_argument("--window", type=float, nargs="+", default=[10.0, 40.0], help="sides in um of the squares for the power density")
    parser.add_argument("instances")
    parser.add_argument("layout", help="the level's final DEF")
    options = parser.parse_args()

    try:
        table = read_table(options.instances)
        cells, nets, input_ports, die = read_def(options.layout)
        report = json.load(open(options.report))["figures"] if options.report else None
    except (Unreadable, OSError, ValueError, KeyError) as error:
        sys.exit(f"power_breakdown: {error}")
    missing = set(table) ^ set(cells)
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances are in only one of the table and the DEF, such as {sorted(missing)[0]}")

    group = {name: next(label for label, test in GROUPS if test(name, cells[name][0])) for name in cells}

    # Connectivity, with a cell's output taken as a net's driver before an input port, and a port before a macro pin
    driver, loads, inputs, outputs = {}, {}, {}, {}
    for net, connections in nets.items():
        sources = []
        for instance, pin in connections:
            if instance == "PIN":
                if pin in input_ports:
                    sources.append((1, "port", pin))
                else:
                    loads.setdefault(net, []).append(("port", pin))
            elif instance not in cells:
                sys.exit(f"power_breakdown: net {net} names an unknown instance {instance}")
            elif group[instance] == "tile macros":
                sources.append((2, "cell", instance))
                loads.setdefault(net, []).append(("cell", instance))
            elif pin in OUTPUT_PINS:
                sources.append((0, "cell", instance))
            else:
                loads.setdefault(net, []).append(("cell", instance))
                inputs.setdefault(instance, []).append(net)
        if sources:
            driver[net] = min(sources)[1:]
            if driver[net][0] == "cell":
                outputs.setdefault(driver[net][1], []).append(net)

    def named_unit(kind, name):
        for pattern, unit in UNITS[options.level]:
            if re.match(pattern, name):
                return unit
        return None

    def traced(kind, name):
        return kind == "cell" and group[name] in FLOW_GROUPS | {"logic"} and not named_unit(kind, name)

    # Units reached through logic and flow buffers, forward to loads or back to drivers
    reach = {}

    def cone(name, forward):
        key = (name, forward)
        if key not in reach:
            reach[key] = set()
            found = set()
            ends = [end for net in outputs.get(name, []) for end in loads.get(net, [])] if forward \
                else [driver[net] for net in inputs.get(name, []) if net in driver]
            for kind, other in ends:
                found |= cone(other, forward) if traced(kind, other) else {named_unit(kind, other)}
            reach[key] = found
        return reach[key]

    def clear(units):
        return next(iter(units)) if len(units) == 1 and None not in units else None

    # A buffer or inverter goes with its driver, and failing that with its loads; other logic goes with
    # the registers it feeds, and failing that with the ones that feed it
    unit = {}

    def resolve(name):
        if name in unit:
            return unit[name]
        if not traced("cell", name):
            unit[name] = named_unit("cell", name)
        elif len(inputs.get(name, [])) == 1:
            kind, source = driver.get(inputs[name][0], ("port", ""))
            found = resolve(source) if kind == "cell" else named_unit(kind, source)
            unit[name] = found or clear(cone(name, True))
        else:
            feeds = {LOGIC_OWNER.get(found, found) for found in cone(name, True)}
            unit[name] = clear(feeds) or clear(cone(name, False))
        return unit[name]

    sys.setrecursionlimit(100000)
    for name in cells:
        resolve(name)

    # Table by group
    total = sum(row[4] for row in table.values())
    sums = {}
    for name, (cell, internal, switching, leakage, power) in table.items():
        row = sums.setdefault(group[name], [0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        for index, value in enumerate((internal, switching, leakage, power), 1):
            row[index] += value
    rows = [[label, f"{row[0]:,}"] + [f"{value * 1e3:.2f}" for value in row[1:]] + [f"{100 * row[4] / total:.1f}%"]
            for label, _ in GROUPS if label in sums for row in [sums[label]]]
    rows.append(["total", f"{len(table):,}"] + [f"{sum(row[index] for row in sums.values()) * 1e3:.2f}" for index in range(1, 5)] + ["100.0%"])
    print(rst(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"], rows))

    # Table by unit, with the top's flow buffers kept as groups
    def label(name):
        if group[name] in ("fillers and taps", "tile macros"):
            return group[name]
        if options.level == "top" and group[name] in FLOW_GROUPS:
            return group[name]
        if unit[name]:
            return unit[name]
        if options.level == "top":
            return "other"
        return "flow buffers, unattributed" if group[name] in FLOW_GROUPS else "logic, unattributed"

    order = ORDER[options.level] + sorted(FLOW_GROUPS) + [
        "flow buffers, unattributed", "logic, unattributed", "other", "tile macros", "fillers and taps"]
    print()
    print(tally(table, label, group, order, total))

    # Hold buffers by the unit they serve
    holds = {name: row for name, row in table.items() if group[name] == "hold buffers"}
    print()
    print(tally(holds, lambda name: unit[name] or "unattributed", group, ORDER[options.level] + ["unattributed"], total))

    # Densest squares, by cell origin
    for side in options.window:
        print()
        print(densest(table, cells, label, side, total / die))

    # Against the sign-off total
    if report is not None:
        macros = report.get("macro_power_mw", 0.0)
        print(f"\nCells {total * 1e3:.3f} mW + macros {macros:.3f} mW = {total * 1e3 + macros:.3f} mW, "
              f"sign-off total {report['power_mw']:.3f} mW")
        if abs(total * 1e3 + macros - report["power_mw"]) > 1e-3:
            sys.exit("power_breakdown: the groups do not add up to the sign-off total")


def densest(table, cells, label, side, mean):
    step = side / 8 * 1000
    bins = {}
    for name, row in table.items():
        key = (int(cells[name][1] // step), int(cells[name][2] // step))
        bins.setdefault(key, {}).setdefault(label(name), 0.0)
        bins[key][label(name)] += row[4]
    windows = {}
    for column, row in bins:
        for x in range(max(column - 7, 0), column + 1):
            for y in range(max(row - 7, 0), row + 1):
                windows[(x, y)] = windows.get((x, y), 0.0) + sum(bins[(column, row)].values())
    x, y = max(windows, key=windows.get)
    parts = {}
    for column in range(x, x + 8):
        for row in range(y, y + 8):
            for name, power in bins.get((column, row), {}).items():
                parts[name] = parts.get(name, 0.0) + power
    power = windows[(x, y)]
    return (f"Densest {side:g} um square: x {x * step / 1000:g} to {x * step / 1000 + side:g} um, "
            f"y {y * step / 1000:g} to {y * step / 1000 + side:g} um, {power * 1e3:.2f} mW, "
            f"{power * 1e5 / side ** 2:.2f} mW per 100 um2 against {mean * 1e5:.2f} for the level's own cells over the die.\n"
            "It holds " + ", ".join(f"{name} {value * 1e3:.2f} mW" for name, value in
                                    sorted(parts.items(), key=lambda pair: -pair[1])[:4]) + ".")


def tally(table, key, group, order, total):
    sums = {}
    for name, row in table.items():
        entry = sums.setdefault(key(name), [0, 0, 0.0])
        entry[0] += 1
        entry[1] += group[name] == "registers"
        entry[2] += row[4]
    rows = [[name, f"{sums[name][0]:,}", f"{sums[name][1]:,}", f"{sums[name][2] * 1e3:.2f}", f"{100 * sums[name][2] / total:.1f}%"]
            for name in dict.fromkeys(order) if name in sums]
    power = sum(entry[2] for entry in sums.values())
    registers = sum(entry[1] for entry in sums.values())
    rows.append(["total", f"{len(table):,}", f"{registers:,}", f"{power * 1e3:.2f}", f"{100 * power / total:.1f}%"])
    header = ["Unit", "Cells", "Registers", "Power mW", "Share"]
    if not registers:
        header, rows = header[:2] + header[3:], [row[:2] + row[3:] for row in rows]
    return rst(header, rows)


def rst(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


if __name__ == "__main__":
    main()
