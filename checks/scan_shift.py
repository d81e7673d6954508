"""Scan chains of a gate netlist, traced from the netlist and compared with a shift simulation."""
import argparse
import json
import os
import re
import sys

# Tail of the pattern that must match after a chain's delay
MINIMUM_TAIL = 64

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s\w]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*$")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = {}
        self.input_bits = None

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (port, index) for index in range(msb, lsb + step, step)]

    def inputs(self):
        if self.input_bits is None:
            self.input_bits = set()
            for port, direction in self.directions.items():
                if direction == "input":
                    self.input_bits.update(self.port_bits(port))
        return self.input_bits


def net_name(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if PLAIN_NAME.match(body) else token
    return token


def constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xz?" else digit * 4 for digit in digits)
    elif base == "o":
        text = "".join(format(int(digit, 8), "03b") if digit not in "xz?" else digit * 3 for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, "0")[-width:]
    return ["constant " + bit for bit in text]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise SyntaxError("netlist ends early")
        if expected is not None and token != expected:
            raise SyntaxError("expected %r, found %r near token %d" % (expected, token, self.position))
        self.position += 1
        return token

    def skip_to(self, stop):
        while self.take() != stop:
            pass

    def skip_balanced(self):
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if re.match(r"\d+$", self.peek()) and self.tokens[self.position + 1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if token in (")", ",", ";"):
            return []
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = net_name(token)
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        if name in module.ranges:
            return module.port_bits(name)
        return [name]

    def modules(self):
        found = {}
        module = None
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = Module(net_name(self.take()))
                self.skip_to(";")
            elif token == "endmodule":
                found[module.name] = module
                module = None
            elif module is None:
                continue
            elif token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                while self.peek() in ("wire", "reg", "signed"):
                    self.take()
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = net_name(self.take())
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if bounds:
                        module.ranges[name] = bounds
                    if self.take() == ";":
                        break
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif PLAIN_NAME.match(token):
                instance = Instance(token, None)
                if self.peek() == "#":
                    self.take()
                    self.skip_balanced()
                instance.name = self.take()
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append(instance)
            else:
                raise SyntaxError("unexpected %r in module %s" % (token, module.name))
        return found


def cell_outputs(paths):
    """Output pins of every cell model, from its output declarations."""
    outputs = {}
    for path in paths:
        text = COMMENT.sub(" ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", match.group(3)):
                pins.update(name.strip() for name in declaration.split(","))
            outputs[match.group(1)] = pins
    return outputs


class TraceError(Exception):
    pass


class Path:
    def __init__(self):
        self.start = None
        self.flops = []
        self.inversions = 0
        self.clocks = set()
        self.segments = []


class Design:
    def __init__(self, netlists, cells):
        self.modules = {}
        for path in netlists:
            self.modules.update(Parser(open(path).read()).modules())
        self.outputs = cell_outputs(cells)
        for module in self.modules.values():
            self.index(module)
        self.chain_cache = {}

    def index(self, module):
        for left, right in module.assigns:
            for target, source in zip(left, right):
                module.drivers[target] = ("assign", source)
        for instance in module.instances:
            if instance.cell in self.modules:
                sub = self.modules[instance.cell]
                for pin, bits in instance.pins.items():
                    if sub.directions.get(pin) == "output":
                        for net, port_bit in zip(bits, sub.port_bits(pin)):
                            module.drivers[net] = ("macro", instance, port_bit)
            else:
                for pin in self.outputs.get(instance.cell, ()):
                    for net in instance.pins.get(pin, []):
                        module.drivers[net] = ("cell", instance, pin)

    def connection(self, instance, port_bit):
        sub = self.modules[instance.cell]
        port = port_bit.split("[")[0]
        bits = instance.pins.get(port, [])
        names = sub.port_bits(port)
        if port_bit not in names or len(bits) != len(names):
            return None
        return bits[names.index(port_bit)]

    def trace(self, module, net, through_flops):
        """Walks back from a net to an input port, through buffers, inverters and, if asked, scan flops."""
        inputs = module.inputs()
        path = Path()
        seen = set()
        pin_read = net
        while True:
            if net is None:
                raise TraceError("%s in %s is unconnected" % (pin_read, module.name))
            if net in seen:
                raise TraceError("loop at net %s in %s" % (net, module.name))
            seen.add(net)
            if net.startswith("constant"):
                raise TraceError("%s is tied to %s, %d flops from the output" % (pin_read, net, len(path.flops)))
            if net in inputs:
                path.start = net
                return path
            driver = module.drivers.get(net)
            if driver is None:
                raise TraceError("net %s in %s has no driver" % (net, module.name))
            if driver[0] == "assign":
                net = driver[1]
                continue
            kind, instance, pin = driver
            name = net_name(instance.name)
            if kind == "macro":
                sub = self.modules[instance.cell]
                if through_flops:
                    inner = self.macro_chain(sub, pin)
                    path.flops += ["%s/%s" % (name, flop) for flop in inner.flops]
                    path.segments.append("%s chain %s" % (name, inner.start.split("[")[-1].rstrip("]")))
                    for clock in inner.clocks:
                        path.clocks.add(self.clock_port(module, self.connection(instance, clock)))
                else:
                    inner = self.trace(sub, pin, False)
                path.inversions += inner.inversions
                net, pin_read = self.connection(instance, inner.start), "%s pin %s" % (name, inner.start)
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                path.inversions += 1 if INVERTER.match(instance.cell) else 0
                net, pin_read = instance.pins.get("A", [None])[0], "%s pin A" % name
            elif through_flops and SCAN_FLOP.match(instance.cell) and pin == "QN":
                path.flops.append(name)
                path.inversions += 1
                path.clocks.add(self.clock_port(module, instance.pins.get("CLK", [None])[0]))
                net, pin_read = instance.pins.get("SI", [None])[0], "%s pin SI" % name
            elif not through_flops and CLOCK_GATE.match(instance.cell) and pin == "GCLK":
                net, pin_read = instance.pins.get("CLK", [None])[0], "%s pin CLK" % name
            else:
                raise TraceError("net %s is driven by %s %s pin %s" % (net, instance.cell, name, pin))

    def macro_chain(self, module, port_bit):
        key = (module.name, port_bit)
        if key not in self.chain_cache:
            self.chain_cache[key] = self.trace(module, port_bit, True)
        return self.chain_cache[key]

    def clock_port(self, module, net):
        try:
            return self.trace(module, net, False).start
        except TraceError as error:
            return "unknown clock (%s)" % error

    def scan_flop_count(self, module):
        count = 0
        for instance in module.instances:
            if instance.cell in self.modules:
                count += self.scan_flop_count(self.modules[instance.cell])
            elif SCAN_FLOP.match(instance.cell):
                count += 1
        return count


def trace_command(arguments):
    design = Design(arguments.netlists, arguments.cells)
    if arguments.top not in design.modules:
        sys.exit("no module %s in %s" % (arguments.top, " ".join(arguments.netlists)))
    top = design.modules[arguments.top]
    if "scan_out" not in top.ranges:
        sys.exit("%s has no scan_out bus" % arguments.top)
    clocks = dict(item.split("=") for item in arguments.clock)
    chains = []
    for output in reversed(top.port_bits("scan_out")):
        bit = int(output[output.index("[") + 1:-1])
        chain = {"bit": bit, "clock": clocks.get(str(bit), arguments.default_clock)}
        try:
            path = design.trace(top, output, True)
            chain.update(start=path.start, flops=len(path.flops), inverted=path.inversions % 2,
                         flop_names=path.flops[::-1], clocks=sorted(path.clocks))
            if path.segments:
                chain["through"] = ", ".join(path.segments)
        except TraceError as error:
            return "unknown clock (%s)" % error

    def scan_flop_count(self, module):
        count = 0
        for instance in module.instances:
            if instance.cell in self.modules:
                count += self.scan_flop_count(self.modules[instance.cell])
            elif SCAN_FLOP.match(instance.cell):
                count += 1
        return count


def trace_command(arguments):
    design = Design(arguments.netlists, arguments.cells)
    if arguments.top not in design.modules:
        sys.exit("no module %s in %s" % (arguments.top, " ".join(arguments.netlists)))
    top = design.modules[arguments.top]
    if "scan_out" not in top.ranges:
        sys.exit("%s has no scan_out bus" % arguments.top)
    clocks = dict(item.split("=") for item in arguments.clock)
    chains = []
    for output in reversed(top.port_bits("scan_out")):
        bit = int(output[output.index("[") + 1:-1])
        chain = {"bit": bit, "clock": clocks.get(str(bit), arguments.default_clock)}
        try:
            path = design.trace(top, output, True)
            chain.update(start=path.start, flops=len(path.flops), inverted=path.inversions % 2,
                         flop_names=path.flops[::-1], clocks=sorted(path.clocks))
            if path.segments:
                chain["through"] = ", ".join(path.segments)
        except TraceError as error:
            chain["error"] = str(error)
        chains.append(chain)
    total = design.scan_flop_count(top)
    longest = max([chain.get("flops", 0) for chain in chains] + [0])
    result = {"level": arguments.top, "netlists": arguments.netlists, "chains": chains,
              "scan_flops": total, "longest": longest, "shift_cycles": longest + arguments.margin}
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    with open(os.path.join(arguments.out, "shift_cycles"), "w") as handle:
        handle.write("%d\n" % result["shift_cycles"])
    print("traced %d chains of %s, longest %d flops" % (len(chains), arguments.top, longest))


def read_shift_log(path):
    sent = {}
    seen = {}
    complete = False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "in" and len(fields) == 3:
            sent[int(fields[1])] = fields[2]
        elif fields[0] == "out" and len(fields) == 3:
            seen[int(fields[1])] = fields[2].lower()
        elif fields[0] == "end":
            complete = True
    if not complete:
        raise ValueError("%s has no end line" % path)
    return sent, seen


def inverted(bits):
    return bits.translate(str.maketrans("01", "10"))


def shift_delay(sent, seen):
    """Smallest delay at which the whole tail of the output repeats the input, and its polarity."""
    cycles = len(sent)
    for delay in range(0, cycles - MINIMUM_TAIL + 1):
        tail = seen[delay:]
        head = sent[:cycles - delay]
        if tail == head:
            return delay, 0
        if tail == inverted(head):
            return delay, 1
    return None


def describe(chain):
    if "through" in chain:
        return "chain %d (%s, %s)" % (chain["bit"], chain["through"], chain["clock"])
    return "chain %d (%s)" % (chain["bit"], chain["clock"])


def compare_command(arguments):
    with open(os.path.join(arguments.directory, "chains.json")) as handle:
        trace = json.load(handle)
    status_path = os.path.join(arguments.directory, "sim.log.status")
    status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"
    if status != "0":
        print("FAIL the shift simulation ended with status %s (see %s)" % (status, os.path.join(arguments.directory, "sim.log")))
        print("FAIL")
        return 1
    try:
        sent, seen = read_shift_log(os.path.join(arguments.directory, "shift.txt"))
    except (OSError, ValueError) as error:
        print("FAIL no shift record: %s" % error)
        print("FAIL")
        return 1
    cycles = trace["shift_cycles"]
    print("scan shift of %s from %s, %d cycles" % (trace["level"], " and ".join(trace["netlists"]), cycles))
    if len(trace["netlists"]) > 1:
        print("chains through the tiles are simulated with the tile netlist")
    failures = 0
    on_chains = 0
    for chain in trace["chains"]:
        bit = chain["bit"]
        name = describe(chain)
        problems = []
        if "error" in chain:
            problems.append("trace: " + chain["error"])
        else:
            on_chains += chain["flops"]
            if chain["start"] != "scan_in[%d]" % bit:
                problems.append("trace: starts at %s" % chain["start"])
            if chain["clocks"] != [chain["clock"]]:
                problems.append("trace: flops on %s" % ", ".join(chain["clocks"]) if chain["clocks"] else "trace: no flops")
            if chain["flops"] > arguments.limit:
                problems.append("trace: %d flops, more than %d" % (chain["flops"], arguments.limit))
        if bit not in sent or bit not in seen or len(sent[bit]) != cycles or len(seen[bit]) != cycles:
            problems.append("simulation: no complete record")
            found = None
        else:
            found = shift_delay(sent[bit], seen[bit])
            if found is None:
                others = [other for other in sent if other != bit and shift_delay(sent[other], seen[bit])]
                if others:
                    problems.append("simulation: output follows scan_in[%d] instead" % others[0])
                else:
                    unknown = max(seen[bit].rfind("x"), seen[bit].rfind("z"))
                    problems.append("simulation: output never follows the input"
                                    + (" (unknown until cycle %d)" % unknown if unknown >= 0 else ""))
            elif "error" not in chain and found != (chain["flops"], chain["inverted"]):
                problems.append("simulation: delay %d %s, traced %d %s"
                                % (found[0], polarity(found[1]), chain["flops"], polarity(chain["inverted"])))
        if problems:
            failures += 1
            print("FAIL %s: %s" % (name, "; ".join(problems)))
        else:
            print("PASS %s: %d flops, %s, shifted out after %d cycles" % (name, chain["flops"], polarity(chain["inverted"]), found[0]))
    # Flops left off every chain, countable only when every chain traced
    off_chains = trace["scan_flops"] - on_chains
    if off_chains and not any("error" in chain for chain in trace["chains"]):
        failures += 1
        print("FAIL %d of %d scan flops are on no chain" % (off_chains, trace["scan_flops"]))
    print("%d chains, %d scan flops, %d failed" % (len(trace["chains"]), trace["scan_flops"], failures))
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def polarity(value):
    return "inverted" if value else "not inverted"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--cells", action="append", default=[])
    trace.add_argument("--clock", action="append", default=[], help="BIT=PORT for a chain on another clock")
    trace.add_argument("--default-clock", default="clk")
    trace.add_argument("--margin", type=int, default=100)
    trace.add_argument("--out", required=True)
    trace.add_argument("netlists", nargs="+")
    compare = commands.add_parser("compare")
    compare.add_argument("--limit", type=int, default=400)
    compare.add_argument("directory")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        trace_command(arguments)
        return 0
    return compare_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
