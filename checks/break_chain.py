"""Writes a copy of a netlist with one pin of one scan flop tied to a constant, as a bad input for the scan check."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("chains", help="chains.json written by the scan check on the good netlist")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--position", type=int, required=True, help="flop number counted from scan_in")
parser.add_argument("--pin", required=True)
parser.add_argument("--value", choices=("0", "1"), required=True)
arguments = parser.parse_args()

chains = {chain["bit"]: chain for chain in json.load(open(arguments.chains))["chains"]}
flops = chains.get(arguments.chain, {}).get("flop_names", [])
if arguments.position >= len(flops):
    sys.exit("chain %d has no flop %d" % (arguments.chain, arguments.position))
flop = flops[arguments.position]
if "/" in flop:
    sys.exit("flop %s is inside a macro" % flop)

text = open(arguments.source).read()
statement = re.search(r"(?<=\s)%s\s*\(.*?\)\s*;" % re.escape(flop), text, re.S)
if not statement:
    sys.exit("flop %s not found in %s" % (flop, arguments.source))
pin = re.compile(r"\.%s\s*\([^()]*\)" % re.escape(arguments.pin))
if len(pin.findall(statement.group(0))) != 1:
    sys.exit("flop %s has no pin %s" % (flop, arguments.pin))
tied = pin.sub(".%s(1'b%s)" % (arguments.pin, arguments.value), statement.group(0))
open(arguments.target, "w").write(text[:statement.start()] + tied + text[statement.end():])
print("chain %d flop %d (%s): %s tied to %s" % (arguments.chain, arguments.position, flop, arguments.pin, arguments.value))
