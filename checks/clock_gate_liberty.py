#!/usr/bin/env python3
"""Copies of the kit's sequential Liberty files whose clock gates keep their rising arc in shift."""

import argparse
import gzip
import itertools
import pathlib
import re
import sys

GROUP = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
MARK = re.compile(r'/\*|\*/|"|[{};]')
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'*&+|^()]))")


class Unusable(Exception):
    pass


def statements(lines):
    """Yield (line index, group stack, attribute name, value) for every simple attribute."""
    stack = []
    text = ""
    in_string = in_comment = False
    for index, line in enumerate(lines):
        match = ATTRIBUTE.match(line)
        if match and not in_string and not in_comment:
            yield index, tuple(stack), match.group(1), match.group(2).strip('"')
        position = 0
        for mark in MARK.finditer(line):
            symbol = mark.group()
            if in_comment:
                in_comment = symbol != "*/"
            elif in_string:
                in_string = symbol != '"'
            elif symbol == "/*":
                in_comment = True
            elif symbol == '"':
                in_string = True
            elif symbol == "{":
                group = GROUP.search((text + line[position:mark.start()]).replace("\\", " ").strip())
                stack.append((group.group(1), group.group(2)) if group else ("", ""))
                text = ""
            elif symbol == "}":
                if not stack:
                    raise Unusable(f"line {index + 1}: unbalanced '}}'")
                stack.pop()
                text = ""
            elif symbol == ";":
                text = ""
            if symbol in "{};" and not in_string and not in_comment:
                position = mark.end()
        if not in_comment:
            text += line[position:]
    if stack or in_string or in_comment:
        raise Unusable("the file ends inside a group, string or comment")


def evaluate(condition, values):
    """Value of a Liberty boolean expression: ! and ' invert, * & and a space are and, + and | are or, ^ is xor."""
    tokens = []
    position = 0
    while position < len(condition.rstrip()):
        match = TOKEN.match(condition, position)
        if not match:
            raise Unusable(f"can't read the condition '{condition}'")
        name, constant, operator = match.groups()
        if name and name not in values:
            raise Unusable(f"'{name}' in '{condition}' is no pin of the cell")
        tokens.append(operator or (values[name] if name else int(constant)))
        position = match.end()
    tokens.append(None)

    def expression(index):
        value, index = term(index)
        while tokens[index] in ("+", "|", "^"):
            operator = tokens[index]
            right, index = term(index + 1)
            value = value ^ right if operator == "^" else value | right
        return value, index

    def term(index):
        value, index = factor(index)
        while tokens[index] in ("*", "&", "!", "(") or type(tokens[index]) is int:
            if tokens[index] in ("*", "&"):
                index += 1
            right, index = factor(index)
            value &= right
        return value, index

    def factor(index):
        if tokens[index] == "!":
            value, index = factor(index + 1)
            return 1 - value, index
        if tokens[index] == "(":
            value, index = expression(index + 1)
            if tokens[index] != ")":
                raise Unusable(f"unbalanced parentheses in '{condition}'")
            index += 1
        elif type(tokens[index]) is int:
            value = tokens[index]
            index += 1
        else:
            raise Unusable(f"can't read the condition '{condition}'")
        while tokens[index] == "'":
            value = 1 - value
            index += 1
        return value, index

    value, index = expression(0)
    if tokens[index] is not None:
        raise Unusable(f"can't read the condition '{condition}'")
    return value


def clock_gates(lines):
    """Clock-gate cells with their output pin, test pin and every pin."""
    gates = {}
    for _, stack, name, value in statements(lines):
        kind, argument = stack[-1] if stack else ("", "")
        cell = stack[1][1] if len(stack) > 1 and stack[1][0] == "cell" else None
        if kind == "cell" and name == "clock_gating_integrated_cell":
            gates[cell] = {"pins": set()}
        elif kind == "pin" and cell in gates:
            gates[cell]["pins"].add(argument)
            if name == "clock_gate_out_pin" and value == "true":
                gates[cell]["out"] = argument
            if name == "clock_gate_test_pin" and value == "true":
                gates[cell]["test"] = argument
    for cell, pins in gates.items():
        if "out" not in pins or "test" not in pins:
            raise Unusable(f"clock gate {cell} names no output pin or no test pin")
    return gates


def derive(source, out_dir):
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rb") as stream:
        lines = stream.read().decode("latin-1").splitlines(keepends=True)
    gates = clock_gates(lines)
    if not gates:
        raise Unusable("no clock-gate cell")

    # Conditions that always hold with the test enable at 1
    # The timer drops an arc that has no condition when a sibling arc's condition is known to hold, so the
    # unconditional rising CLK to GCLK arc of every gate is lost in shift. Only those conditions are removed.
    dropped = {}
    for index, stack, name, value in statements(lines):
        if name != "when" or [group for group, _ in stack[-3:]] != ["cell", "pin", "timing"]:
            continue
        cell, pin = stack[-3][1], stack[-2][1]
        if cell not in gates or pin != gates[cell]["out"]:
            continue
        test = gates[cell]["test"]
        others = sorted(gates[cell]["pins"] - {test})
        if all(evaluate(value, dict(zip(others, bits), **{test: 1}))
               for bits in itertools.product((0, 1), repeat=len(others))):
            dropped[index] = cell
    if not dropped:
        raise Unusable("no clock gate has a condition that holds with its test enable at 1")
    gated = set(dropped.values())
    if gated != set(gates):
        raise Unusable(f"no condition to drop on {', '.join(sorted(set(gates) - gated))}")

    target = out_dir / source.name.removesuffix(".gz")
    if target.resolve().parent == source.resolve().parent:
        raise Unusable(f"{target} would be written beside its source")
    target.write_bytes("".join(line for index, line in enumerate(lines) if index not in dropped).encode("latin-1"))
    return target, len(dropped), len(gates)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the derived files")
    parser.add_argument("liberty", nargs="+", type=pathlib.Path, help="the kit's SEQ Liberty files")
    arguments = parser.parse_args()

    status = 0
    arguments.out.mkdir(parents=True, exist_ok=True)
    for source in arguments.liberty:
        try:
            if not source.is_file() or source.stat().st_size == 0:
                raise Unusable("missing or empty")
            target, conditions, gates = derive(source, arguments.out)
            print(f"clock_gate_liberty: {target}: clock gates {gates}, conditions dropped {conditions}")
        except (Unusable, OSError, UnicodeError, EOFError) as error:
            print(f"FAIL clock_gate_liberty: {source}: {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
