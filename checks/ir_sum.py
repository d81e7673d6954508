#!/usr/bin/env python3
"""Static IR drop per rail of the tile at each copy's bump alignment, added to the top's, against the specification's limit."""

import argparse
import json
import pathlib
import re
import sys

PERCENT = re.compile(r"\s*(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%")


class Unreadable(Exception):
    pass


def rail_drops(folder, level, rails):
    """Percent of the supply on each rail, from the drop/RAIL items of the ir check in the folder's report."""
    folder = pathlib.Path(folder)
    report = folder / "report.json"
    if not folder.is_dir():
        raise Unreadable(f"{folder}: no such folder")
    if not report.is_file():
        raise Unreadable(f"{report}: missing")
    try:
        data = json.loads(report.read_text())
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise Unreadable(f"{report}: {error}")
    if not isinstance(data, dict) or data.get("top") != level:
        raise Unreadable(f"{report}: not a report of {level}")
    check = data.get("checks", {}).get("ir") if isinstance(data.get("checks"), dict) else None
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise Unreadable(f"{report}: no ir check")
    items = {item.get("name"): item.get("text") for item in check["items"] if isinstance(item, dict)}

    drops = {}
    for rail in rails:
        text = items.get(f"drop/{rail}")
        match = PERCENT.match(text) if isinstance(text, str) else None
        if not match:
            raise Unreadable(f"{report}: drop/{rail} can't be read ({text!r})")
        drops[rail] = float(match.group(1))
    return drops


def listed(pending, key):
    if not pending.is_file():
        return False
    return any(line.split()[:1] == [key] for line in pending.read_text().splitlines())


def table(header, rows):
    rows = [list(row) + [""] * (len(header) - len(row)) for row in rows]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("alignments", nargs="*", metavar="COPY=FOLDER",
                        help="sign-off output folder of the tile's IR run at that copy's bump alignment")
    parser.add_argument("--top", default="build/signoff/phv_top", help="sign-off output folder of the top")
    parser.add_argument("--copies", type=int, default=8, help="tile copies, u_tile_0 upward")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail at the scaled power")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the virus run's power")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", default="ir_sum")
    options = parser.parse_args()

    problems = []
    copies = [f"u_tile_{index}" for index in range(options.copies)]
    folders = {}
    for pair in options.alignments:
        copy, _, folder = pair.partition("=")
        if copy not in copies or not folder:
            problems.append(f"{pair}: not COPY=FOLDER with COPY one of u_tile_0 to {copies[-1]}")
        elif copy in folders:
            problems.append(f"{copy}: given twice")
        else:
            folders[copy] = folder
    problems += [f"{copy}: no folder given" for copy in copies if copy not in folders]

    drops = {}
    for copy, folder in sorted(folders.items(), key=lambda pair: copies.index(pair[0])):
        try:
            drops[copy] = rail_drops(folder, "phv_tile", options.rails)
        except Unreadable as error:
            problems.append(f"{copy}: {error}")
    try:
        top = rail_drops(options.top, "phv_top", options.rails)
    except Unreadable as error:
        problems.append(f"top: {error}")
        top = None

    # Drop is linear in current, so the drop at the scaled power is the virus run's drop times the scale
    header = ["Copy"] + [f"Tile {rail}" for rail in options.rails] + [f"Sum {rail}" for rail in options.rails] \
        + [f"{rail} at {options.scale:g}x" for rail in options.rails] + ["Result"]
    rows = []
    worst = None
    for copy in copies:
        if copy not in drops:
            rows.append([copy] + [""] * (len(header) - 2) + ["not read"])
            continue
        row = [copy] + [f"{drops[copy][rail]:.2f}" for rail in options.rails]
        if top is None:
            rows.append(row + [""] * (len(header) - len(row) - 1) + ["no top"])
            continue
        sums = {rail: drops[copy][rail] + top[rail] for rail in options.rails}
        row += [f"{sums[rail]:.2f}" for rail in options.rails]
        row += [f"{sums[rail] * options.scale:.2f}" for rail in options.rails]
        rail = max(sums, key=sums.get)
        row.append("pass" if sums[rail] * options.scale <= options.limit + 1e-9 else "fail")
        rows.append(row)
        if worst is None or sums[rail] > worst[2]:
            worst = (copy, rail, sums[rail])
    rows.append(["phv_top"] + ([f"{top[rail]:.2f}" for rail in options.rails] if top else [""] * (len(header) - 2) + ["not read"]))
    print(f"Static IR drop in percent of the supply, at the virus power unless marked (limit {options.limit:g}% "
          f"per rail at {options.scale:g} times)\n")
    print(table(header, rows))
    print()

    for problem in problems:
        print(f"FAIL {options.key}: {problem}")
    if worst is None:
        if not problems:
            print(f"FAIL {options.key}: no copy read")
        return 1
    copy, rail, total = worst
    summary = (f"worst alignment {copy}, {total:.2f}% on {rail} at virus power, "
               f"{total * options.scale:.2f}% at {options.scale:g} times (limit {options.limit:g}%)")
    if total * options.scale > options.limit + 1e-9:
        note = f", listed in {options.pending}" if listed(pathlib.Path(options.pending), options.key) else ""
        print(f"FAIL {options.key}: {summary}{note}")
        return 1
    if problems:
        print(f"FAIL {options.key}: {summary} of the copies read")
        return 1
    print(f"PASS {options.key}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
