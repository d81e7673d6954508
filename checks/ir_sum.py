#!/usr/bin/env python3
"""Static IR drop of the tile and the top added up, against the specification's limit at virus power."""

import argparse
import json
import pathlib
import sys

import ir_rails


def worst_drop(folder, supply):
    """(percent of the supply, where it came from) of the level's worst rail."""
    report = folder / "report.json"
    if report.is_file():
        try:
            figure = json.loads(report.read_text()).get("figures", {}).get("ir_drop_pct")
        except json.JSONDecodeError as error:
            raise ir_rails.Unreadable(f"{report}: {error}")
        if isinstance(figure, (int, float)):
            return float(figure), "ir_drop_pct in report.json"
    shares = {}
    for net, path in ir_rails.rails(folder / "ir").items():
        xs, ys, volts = ir_rails.read(path)
        shares[net] = 100.0 * max(ir_rails.drops(volts, supply)) / supply
    net = max(shares, key=shares.get)
    return shares[net], f"{net} in ir/{net}.voltage.csv"


def listed(pending, key):
    if not pending.is_file():
        return False
    return any(line.split()[:1] == [key] for line in pending.read_text().splitlines())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off outputs")
    parser.add_argument("--levels", nargs="+", default=["phv_tile", "phv_top"])
    parser.add_argument("--supply", type=float, default=0.63, help="volts at the power corner")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply at the scaled power")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the virus run's power")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", default="ir_sum")
    options = parser.parse_args()

    total = 0.0
    for level in options.levels:
        try:
            share, source = worst_drop(pathlib.Path(options.signoff) / level, options.supply)
        except ir_rails.Unreadable as error:
            print(f"FAIL {options.key}: no IR figure for {level}: {error}")
            return 1
        total += share
        print(f"{level}: {share:.2f}% ({10 * share * options.supply:.2f} mV) from {source}")

    # Drop is linear in current, so the limit at the scaled power is the budget at virus power times the scale
    budget = options.limit / options.scale
    summary = (f"{total:.2f}% at virus power (budget {budget:.2f}%), "
               f"{total * options.scale:.2f}% at {options.scale:g} times (limit {options.limit:g}%)")
    if total <= budget + 1e-9:
        print(f"PASS {options.key}: {summary}")
        return 0
    if listed(pathlib.Path(options.pending), options.key):
        print(f"OPEN {options.key}: {summary}, listed in {options.pending}")
        return 0
    print(f"FAIL {options.key}: {summary}, not listed in {options.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
