#!/usr/bin/env python3
"""Share of SLVT cells in each level's final netlist, against the specification's 28%."""

import argparse
import pathlib
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\(", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|assign|supply0|supply1|tri|reg)\b")
LIBRARY_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


def modules(path):
    """{module: [cell names of its instances]} of a structural netlist."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = {}
    bodies = re.split(r"\bendmodule\b", text)
    for body in bodies[:-1]:
        statements = [statement.strip() for statement in body.split(";")]
        header = re.match(rf"module\s+({IDENTIFIER})", statements[0])
        if not header:
            raise Unreadable(f"{path}: a module body starts with '{statements[0][:60]}'")
        cells = found.setdefault(header.group(1), [])
        for statement in statements[1:]:
            if not statement or DECLARATION.match(statement):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise Unreadable(f"{path}: cannot read the statement '{statement[:80]}'")
            cells.append(instance.group(1))
    if bodies[-1].strip():
        raise Unreadable(f"{path}: ends inside a module, without endmodule")
    if not found:
        raise Unreadable(f"{path}: no module")
    return found


def count(netlist, top, counts, blocks):
    """Adds the level's leaf cells by threshold voltage, through its own submodules but not into hardened blocks."""
    for cell in netlist[top]:
        flavour = LIBRARY_CELL.search(cell)
        if flavour:
            if not PHYSICAL_ONLY.match(cell):
                counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
        elif cell in netlist:
            count(netlist, cell, counts, blocks)
        else:
            blocks[cell] = blocks.get(cell, 0) + 1


def listed(pending, key):
    if not pending.is_file():
        return False
    return any(line.split()[:1] == [key] for line in pending.read_text().splitlines())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="LEVEL or LEVEL=NETLIST")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off outputs")
    parser.add_argument("--limit", type=float, default=28.0, help="percent of the level's cells")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", default="slvt_share")
    options = parser.parse_args()

    status = 0
    worst = 0.0
    for argument in options.levels:
        level, _, path = argument.partition("=")
        path = pathlib.Path(path or f"{options.signoff}/{level}/layout/final.v")
        try:
            netlist = modules(path)
            if level not in netlist:
                raise Unreadable(f"{path}: no module {level}")
            counts, blocks = {}, {}
            count(netlist, level, counts, blocks)
            total = sum(counts.values())
            if not total:
                raise Unreadable(f"{path}: no library cells in {level}")
        except Unreadable as error:
            print(f"FAIL {level}: {error}")
            status = 1
            continue
        share = 100.0 * counts.get("SL", 0) / total
        worst = max(worst, share)
        flavours = ", ".join(f"{name} {counts[name]}" for name in sorted(counts))
        aside = f"; hardened blocks not counted: {', '.join(f'{blocks[name]} {name}' for name in sorted(blocks))}" if blocks else ""
        verdict = "PASS" if share <= options.limit else "MISS"
        print(f"{verdict} {level}: SLVT {share:.1f}% of {total} cells (limit {options.limit:g}%; {flavours}){aside}")
        if share > options.limit:
            status = status or 2

    # A miss passes only while the project lists it
    if status == 2:
        if listed(pathlib.Path(options.pending), options.key):
            print(f"OPEN {options.key}: worst {worst:.1f}%, listed in {options.pending}")
            status = 0
        else:
            print(f"FAIL {options.key}: worst {worst:.1f}% over {options.limit:g}%, not listed in {options.pending}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
