#!/usr/bin/env python3

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

RANDOM_WIDTH = 4096
WIDTH = RANDOM_WIDTH
MASK = (1 << WIDTH) - 1

# Input patterns from failed proofs, appended to the random ones
PATTERNS = []


# LIBRARIES
def liberty_cells(paths):
    """Cells of Liberty files: {name: {"pins": {pin: direction}, "functions": {pin: text}, "sequential": bool}}"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "functions": {}, "sequential": False}
            if re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body):
                cell["sequential"] = True
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                if direction is None:
                    continue
                cell["pins"][pin.group(1)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function:
                    cell["functions"][pin.group(1)] = function.group(1)
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced braces in a Liberty group")


def lef_macros(paths):
    """Pin directions of LEF macros: {macro: {pin: direction}}"""
    macros = {}
    for path in paths:
        current = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = words[1]
                macros[current] = {}
            elif current and words[0] == "PIN":
                pin = words[1]
            elif current and pin and words[0] == "DIRECTION":
                macros[current][pin] = words[1].lower()
            elif current and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == current:
                    current = None
    return macros


# NETLISTS
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}:,.;]")


class Netlist:
    def __init__(self, path, cells, macros):
        self.ports = {}            # port bit: direction
        self.instances = {}        # name: master
        self.connections = {}      # instance: {pin bit: net or constant}
        self.widths = {}
        self.cells = cells
        self.macros = macros
        self.read(path)
        self.index()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        declarations = []
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "inout", "wire"):
                declarations.append(statement)
                self.declare(statement)
                continue
            if head == "assign":
                raise ValueError(f"{path}: assign statements are not handled")
            self.instance(statement)
        for statement in declarations:
            if statement[0] in ("input", "output", "inout"):
                names, bits = self.declared_bits(statement)
                for bit in bits:
                    self.ports[bit] = statement[0]

    def declare(self, statement):
        names, bits = self.declared_bits(statement)

    def declared_bits(self, statement):
        rest = statement[1:]
        msb = lsb = None
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        names = [unescape(token) for token in rest if token != ","]
        bits = []
        for name in names:
            if msb is None:
                bits.append(name)
            else:
                self.widths[name] = (msb, lsb)
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        return names, bits

    def expression(self, tokens):
        """Bits of a connection, most significant first"""
        bits = []
        position = 0
        if tokens and tokens[0] == "{":
            tokens = tokens[1:-1]
        while position < len(tokens):
            token = tokens[position]
            if token == ",":
                position += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                bits.extend(f"const:{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1))
                position += 1
                continue
            name = unescape(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
                    position += 6
                else:
                    bits.append(f"{name}[{tokens[position + 2]}]")
                    position += 4
                continue
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            else:
                bits.append(name)
            position += 1
        return bits

    def instance(self, statement):
        master, name = statement[0], unescape(statement[1])
        if statement[2] != "(" or statement[-1] != ")":
            raise ValueError(f"cannot read instance {name}")
        body = statement[3:-1]
        pins = {}
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != ".":
                raise ValueError(f"instance {name}: positional connections are not handled")
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(body[position + 3:end])
            if len(bits) == 1 and self.pin_is_scalar(master, pin):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position = end + 1
        self.instances[name] = master
        self.connections[name] = pins

    def pin_is_scalar(self, master, pin):
        if master in self.cells:
            return pin in self.cells[master]["pins"]
        return pin in self.macros.get(master, {pin: None})

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master]["pins"].get(pin)
        direction = self.macros.get(master, {}).get(pin)
        if direction is None:
            raise ValueError(f"no direction for {master}/{pin}")
        return direction

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, pins in self.connections.items():
            master = self.instances[name]
            for pin, net in pins.items():
                if net.startswith("const:"):
                    continue
                direction = self.direction(master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                elif direction != "internal":
                    raise ValueError(f"{name}/{pin}: direction {direction} is not handled")

    def kind(self, name):
        master = self.instances[name]
        if master not in self.cells:
            return "macro"
        if self.cells[master]["sequential"]:
            return "sequential"
        return "gate"


def unescape(token):
    return token[1:] if token.startswith("\\") else token


# SIMULATION
def leaf_value(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = generator.getrandbits(RANDOM_WIDTH)
    for index, pattern in enumerate(PATTERNS):
        bit = pattern.get(name, generator.getrandbits(1))
        value |= bit << (RANDOM_WIDTH + index)
    return value


def add_pattern(pattern):
    global WIDTH, MASK
    PATTERNS.append(pattern)
    WIDTH = RANDOM_WIDTH + len(PATTERNS)
    MASK = (1 << WIDTH) - 1


def compile_function(text):
    if "'" in text:
        raise ValueError(f"postfix negation in '{text}' is not handled")
    python = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(python, text, "eval")


class Simulator:
    def __init__(self, netlist, held):
        self.netlist = netlist
        self.held = held
        self.values = {}
        self.functions = {}

    def value(self, net):
        if net.startswith("const:"):
            return MASK if net.endswith("1") else 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            missing = [net for net in self.inputs_of(current) if net not in self.values and not net.startswith("const:")]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(current)
            stack.pop()
        return self.values[net]

    def inputs_of(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port" or self.netlist.kind(driver[0]) != "gate":
            return []
        name, pin = driver
        return [bit for pin_name, bit in self.netlist.connections[name].items()
                if self.netlist.cells[self.netlist.instances[name]]["pins"].get(pin_name) == "input"]

    def evaluate(self, net):
        leaf = leaf_of(self.netlist, self.held, net)
        if leaf is not None:
            name, inverted = leaf
            if name.startswith("const:"):
                value = MASK if name.endswith("1") else 0
            else:
                value = leaf_value(name)
            return value ^ MASK if inverted else value
        name, pin = self.netlist.driver[net]
        master = self.netlist.instances[name]
        function = self.netlist.cells[master]["functions"].get(pin)
        if function is None:
            raise ValueError(f"{master}/{pin} has no function")
        code = self.functions.get((master, pin))
        if code is None:
            code = self.functions[(master, pin)] = compile_function(function)
        arguments = {}
        for input_pin, direction in self.netlist.cells[master]["pins"].items():
            if direction == "input":
                bit = self.netlist.connections[name].get(input_pin)
                if bit is None:
                    raise ValueError(f"{name}/{input_pin} is not connected")
                arguments[input_pin] = self.value(bit)
        return eval(code, {}, arguments) & MASK


def leaf_of(netlist, held, net):
    """(free input name, inverted) of a net that no gate drives, or None"""
    driver = netlist.driver.get(net)
    if driver is None:
        return ("undriven:" + net, False)
    name, pin = driver
    if name == "port":
        if pin in held:
            return (f"const:{held[pin]}", False)
        return ("port:" + pin, False)
    kind = netlist.kind(name)
    if kind == "macro":
        return (f"macro:{name}:{pin}", False)
    if kind == "sequential":
        function = netlist.cells[netlist.instances[name]]["functions"].get(pin, "")
        if function in ("IQ", "IQN"):
            return ("register:" + name, function == "IQN")
        return (f"sequential:{name}:{pin}", False)
    return None


# PROOFS
class Prover:
    """Equality of nets of both netlists as functions of the shared free inputs, by SAT"""

    def __init__(self, held, solver):
        import subprocess
        self.process = subprocess.Popen([solver, "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.held = held
        self.symbols = {}
        self.leaves = {}
        self.queries = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def answer(self):
        self.process.stdin.flush()
        line = self.process.stdout.readline().strip()
        if not line:
            raise RuntimeError("the SAT solver stopped")
        return line

    def symbol(self, tag, netlist, net):
        key = (tag, net)
        if key in self.symbols:
            return self.symbols[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.symbols:
                stack.pop()
                continue
            leaf = leaf_of(netlist, self.held, current)
            if leaf is not None:
                self.symbols[(tag, current)] = self.leaf_term(*leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master = netlist.instances[name]
            inputs = {input_pin: bit for input_pin, bit in netlist.connections[name].items()
                      if netlist.cells[master]["pins"].get(input_pin) == "input"}
            missing = [bit for bit in inputs.values() if (tag, bit) not in self.symbols and not bit.startswith("const:")]
            if missing:
                stack.extend(missing)
                continue
            terms = {input_pin: (("true" if bit.endswith("1") else "false") if bit.startswith("const:")
                                 else self.symbols[(tag, bit)]) for input_pin, bit in inputs.items()}
            expression = smt_function(netlist.cells[master]["functions"][pin], terms)
            symbol = f"{tag}{len(self.symbols)}"
            self.send(f"(define-fun {symbol} () Bool {expression})")
            self.symbols[(tag, current)] = symbol
            stack.pop()
        return self.symbols[key]

    def leaf_term(self, name, inverted):
        if name.startswith("const:"):
            term = "true" if name.endswith("1") else "false"
        else:
            if name not in self.leaves:
                self.leaves[name] = f"leaf{len(self.leaves)}"
                self.send(f"(declare-const {self.leaves[name]} Bool)")
            term = self.leaves[name]
        return f"(not {term})" if inverted else term

    def equal(self, first, second, support):
        """None if proved equal, else a counterexample {free input: bit}"""
        self.queries += 1
        self.send("(push 1)")
        self.send(f"(assert (not (= {first} {second})))")
        self.send("(check-sat)")
        verdict = self.answer()
        if verdict == "unsat":
            self.send("(pop 1)")
            return None
        if verdict != "sat":
            raise RuntimeError(f"the SAT solver answered {verdict}")
        names = [name for name in support if name in self.leaves]
        pattern = {}
        if names:
            self.send("(get-value (" + " ".join(self.leaves[name] for name in names) + "))")
            text = ""
            while text.count("(") == 0 or text.count("(") != text.count(")"):
                text += self.answer() + " "
            values = dict(re.findall(r"\((leaf\d+) (true|false)\)", text))
            reverse = {symbol: name for name, symbol in self.leaves.items()}
            pattern = {reverse[symbol]: 1 if value == "true" else 0 for symbol, value in values.items()}
        self.send("(pop 1)")
        return pattern


def smt_function(text, terms):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def disjunction():
        term = conjunction()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = conjunction()
            term = f"(or {term} {other})" if operator != "^" else f"(xor {term} {other})"
        return term

    def conjunction():
        term = negation()
        while peek() in ("*", "&"):
            take()
            term = f"(and {term} {negation()})"
        return term

    def negation():
        if peek() == "!":
            take()
            return f"(not {negation()})"
        token = take()
        if token == "(":
            term = disjunction()
            if take() != ")":
                raise ValueError(f"cannot read function {text}")
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return terms[token]

    result = disjunction()
    if position[0] != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return result


def support(netlist, held, net):
    """Free inputs that a net depends on"""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("const:"):
            continue
        seen.add(current)
        leaf = leaf_of(netlist, held, current)
        if leaf is not None:
            found.add(leaf[0])
            continue
        name, pin = netlist.driver[current]
        master = netlist.instances[name]
        stack.extend(bit for input_pin, bit in netlist.connections[name].items()
                     if netlist.cells[master]["pins"].get(input_pin) == "input")
    return found


def structure(netlist, held, net, memo):
    """A hash of a net's cone that ignores buffers, inverter pairs and drive strengths"""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current.startswith("const:"):
            memo[current] = current
            stack.pop()
            continue
        leaf = leaf_of(netlist, held, current)
        if leaf is not None:
            memo[current] = ("not", leaf[0]) if leaf[1] else leaf[0]
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        master = netlist.instances[name]
        inputs = {input_pin: bit for input_pin, bit in netlist.connections[name].items()
                  if netlist.cells[master]["pins"].get(input_pin) == "input"}
        missing = [bit for bit in inputs.values() if bit not in memo]
        if missing:
            stack.extend(missing)
            continue
        function = netlist.cells[master]["functions"][pin]
        if function == "A":
            memo[current] = memo[inputs["A"]]
        elif function == "!(A)":
            inner = memo[inputs["A"]]
            memo[current] = inner[1] if isinstance(inner, tuple) and inner[0] == "not" else ("not", inner)
        else:
            memo[current] = hash((function, tuple(sorted((input_pin, hash(memo[bit])) for input_pin, bit in inputs.items()))))
        stack.pop()
    return memo[net]


# CHANGED POINTS
def compared_pins(netlist, name, skipped):
    """Input pins of a register, clock gate or macro whose value is compared"""
    master = netlist.instances[name]
    pins = []
    for pin, net in netlist.connections[name].items():
        if netlist.direction(master, pin) != "input":
            continue
        base = pin.split("[")[0]
        if base in ("CLK", "SCD", "SCE"):
            continue
        if any(match(f"{name}/{pin}", pattern) for pattern in skipped):
            continue
        pins.append(pin)
    return pins


def match(text, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), text) is not None


class Refine(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input port held at a constant, such as the scan enable")
    parser.add_argument("--skip", action="append", default=[], metavar="PATTERN",
                        help="INSTANCE/PIN or port left out of the comparison (scan connections)")
    parser.add_argument("--scan-twin", action="append", default=[], metavar="PLAIN=SCAN")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    macros = lef_macros(arguments.lef)
    routed = Netlist(arguments.routed, cells, macros)
    new = Netlist(arguments.new, cells, macros)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = int(value)
    twins = dict(item.split("=") for item in arguments.scan_twin)
    prover = Prover(held, arguments.solver)

    def prove(old_net, new_net):
        first = prover.symbol("o", routed, old_net)
        second = prover.symbol("n", new, new_net)
        inputs = support(routed, held, old_net) | support(new, held, new_net)
        return prover.equal(first, second, inputs)

    # REGISTERS AND MACROS
    stateful = lambda netlist: {name for name in netlist.instances if netlist.kind(name) in ("sequential", "macro")}
    old_points = stateful(routed)
    new_points = stateful(new)
    missing = sorted(name for name in new_points - old_points if new.kind(name) == "macro")
    if missing:
        sys.exit(f"macros of the new netlist missing from the routed one: {missing[:5]}")
    lost = sorted(name for name in old_points - new_points if name not in new.instances)
    if lost:
        sys.exit(f"{len(lost)} registers or macros of the routed netlist are gone from the new one, such as {lost[0]}")
    added = sorted(new_points - old_points)
    for name in added:
        if new.instances[name] not in twins:
            sys.exit(f"new register {name} ({new.instances[name]}) has no scan twin")

    # CHANGED POINTS
    # Simulation finds most differences at once. A point that simulation
    # leaves equal is proved, unless both cones have the same structure, and
    # each counterexample joins the patterns once the points are judged, since
    # values of both simulations must have the same width.
    old_sim = Simulator(routed, held)
    new_sim = Simulator(new, held)
    old_structure = {}
    new_structure = {}
    changed = []
    proofs = 0
    found_patterns = []
    for name in sorted(new_points & old_points):
        for pin in compared_pins(new, name, arguments.skip):
            new_net = new.connections[name][pin]
            old_net = routed.connections[name].get(pin)
            if old_net is None:
                sys.exit(f"{name}/{pin} is not connected in the routed netlist")
            if new_sim.value(new_net) != old_sim.value(old_net):
                changed.append((name, pin))
                continue
            if structure(routed, held, old_net, old_structure) == structure(new, held, new_net, new_structure):
                continue
            proofs += 1
            pattern = prove(old_net, new_net)
            if pattern is not None:
                found_patterns.append(pattern)
                changed.append((name, pin))
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or any(match(port, pattern) for pattern in arguments.skip):
            continue
        if new_sim.value(port) != old_sim.value(port) or \
                (structure(routed, held, port, old_structure) != structure(new, held, port, new_structure)
                 and prove(port, port) is not None):
            sys.exit(f"output port {port} changed, which this patch does not handle")
    points_proved = proofs
    for pattern in found_patterns:
        add_pattern(pattern)
    for name in added:
        for pin in compared_pins(new, name, arguments.skip):
            if pin != "RESET_B":
                changed.append((name, pin))

    # FAN-IN CONES
    # A cone is copied down to nets that equal a net of the routed netlist.
    # Each such match is proved; a failed proof adds its counterexample to
    # the patterns, and the copy starts again. Of equal nets, the one closest
    # to the changed point in its old cone is taken, else one that feeds no
    # macro pin and has the fewest loads, so that no macro input gets slower.
    while True:
        try:
            lines, copied, rewired, matches = copy_cones(routed, new, held, added, changed, twins, prove,
                                                         arguments.prefix)
            break
        except Refine:
            continue

    # GATES LEFT WITHOUT LOADS
    load_count = defaultdict(int)
    for net, loads in routed.loads.items():
        load_count[net] = len(loads)
    for line in lines:
        if line[0] in ("connect", "reconnect") and line[3] in routed.driver:
            load_count[line[3]] += 1
    for name, pin, old_net in rewired:
        if old_net:
            load_count[old_net] -= 1
    dead = []
    dead_set = set()
    pending = [net for net, count in load_count.items() if count <= 0]
    while pending:
        net = pending.pop()
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in dead_set:
            continue
        name = driver[0]
        if routed.kind(name) != "gate":
            continue
        master = routed.instances[name]
        outputs = [bit for pin, bit in routed.connections[name].items()
                   if routed.cells[master]["pins"].get(pin) == "output"]
        if any(load_count.get(bit, 0) > 0 for bit in outputs):
            continue
        dead_set.add(name)
        dead.append(name)
        for pin, bit in routed.connections[name].items():
            if routed.cells[master]["pins"].get(pin) == "input" and not bit.startswith("const:"):
                load_count[bit] -= 1
                if load_count[bit] <= 0:
                    pending.append(bit)
    for name in dead:
        lines.append(("remove", name))

    # CLOCK AND RESET OF NEW REGISTERS
    old_sim = Simulator(routed, held)
    new_sim = Simulator(new, held)
    for name in added:
        for pin in ("CLK", "RESET_B"):
            if pin in new.connections[name]:
                reference = reference_register(routed, new, old_sim, new_sim, name, pin)
                pattern = prove(routed.connections[reference][pin], new.connections[name][pin])
                if pattern is not None:
                    sys.exit(f"{name}/{pin} matches {reference}/{pin} in simulation only")
                lines.append(("tree", name, pin, reference))

    with open(arguments.patch, "w") as out:
        out.write("# generated by flow/bicske_dds_eco/functional_patch.py\n")
        for line in lines:
            out.write("\t".join(line) + "\n")

    masters = defaultdict(int)
    for line in lines:
        if line[0] in ("cell", "flop"):
            masters[line[2]] += 1
    with open(arguments.report, "w") as out:
        out.write("# generated by flow/bicske_dds_eco/functional_patch.py\n")
        out.write(f"changed points\t{len(changed)}\n")
        out.write(f"registers added\t{len(added)}\n")
        out.write(f"gates copied\t{len(copied)}\n")
        out.write(f"gates removed\t{len(dead)}\n")
        out.write(f"nets matched\t{len(matches)}\n")
        out.write(f"proofs\t{prover.queries}\n")
        out.write(f"counterexamples\t{len(PATTERNS)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"master\t{master}\t{count}\n")
        for name, pin in changed:
            out.write(f"changed\t{name}/{pin}\n")
        for new_net, old_net in sorted(matches.items()):
            out.write(f"matched\t{new_net}\t{old_net}\n")
        for name in dead:
            out.write(f"removed\t{name}\t{routed.instances[name]}\n")
    print(f"{len(changed)} changed points ({points_proved} proved unchanged or changed by SAT), "
          f"{len(added)} registers added, {len(copied)} gates copied, {len(dead)} gates removed, "
          f"{prover.queries} proofs, {len(PATTERNS)} counterexamples")


def copy_cones(routed, new, held, added, changed, twins, prove, prefix):
    old_sim = Simulator(routed, held)
    new_sim = Simulator(new, held)
    by_signature = defaultdict(list)
    for net, driver in routed.driver.items():
        if leaf_of(routed, held, net) is not None and driver[0] != "port" and \
                not leaf_of(routed, held, net)[0].startswith("register:"):
            if routed.kind(driver[0]) != "macro":
                continue
        by_signature[old_sim.value(net)].append(net)

    lines = []
    created_nets = {}
    copied = {}
    matches = {}
    rewired = []

    def buffered(net):
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port" or routed.kind(driver[0]) != "gate":
            return 0
        return 1 if routed.cells[routed.instances[driver[0]]]["functions"].get(driver[1], "") == "A" else 0

    def feeds_macro(net):
        return any(load[0] != "port" and routed.kind(load[0]) == "macro" for load in routed.loads.get(net, []))

    def old_cone_distance(name, pin):
        net = routed.connections.get(name, {}).get(pin)
        distance = {}
        frontier = [net] if net else []
        depth = 0
        while frontier and depth < 12:
            following = []
            for current in frontier:
                if current in distance:
                    continue
                distance[current] = depth
                driver = routed.driver.get(current)
                if driver and driver[0] != "port" and routed.kind(driver[0]) == "gate":
                    master = routed.instances[driver[0]]
                    following.extend(bit for input_pin, bit in routed.connections[driver[0]].items()
                                     if routed.cells[master]["pins"].get(input_pin) == "input"
                                     and not bit.startswith("const:"))
            frontier = following
            depth += 1
        return distance

    def new_net_name():
        name = f"{prefix}_net{len(created_nets)}"
        return name

    def net_for(net, distance):
        if net in created_nets:
            return created_nets[net]
        if net.startswith("const:"):
            raise ValueError("a constant input needs a tie cell, which this patch does not handle")
        candidates = by_signature.get(new_sim.value(net))
        if candidates:
            chosen = sorted(candidates, key=lambda old: (distance.get(old, 1 << 30), feeds_macro(old),
                                                         len(routed.loads.get(old, [])), buffered(old), old))[0]
            pattern = prove(chosen, net)
            if pattern is not None:
                add_pattern(pattern)
                raise Refine()
            created_nets[net] = chosen
            matches[net] = chosen
            return chosen
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port":
            raise ValueError(f"net {net} of the new netlist has no counterpart")
        name, pin = driver
        created = new_net_name()
        created_nets[net] = created
        lines.append(("net", created))
        if new.kind(name) != "gate":
            if name not in added:
                raise ValueError(f"output {name}/{pin} of the new netlist has no counterpart")
            return created
        cell = f"{prefix}_cell{len(copied)}"
        copied[name] = cell
        master = new.instances[name]
        lines.append(("cell", cell, master))
        for input_pin, bit in new.connections[name].items():
            if new.cells[master]["pins"].get(input_pin) == "output":
                if bit == net:
                    lines.append(("connect", cell, input_pin, created))
                continue
            lines.append(("connect", cell, input_pin, net_for(bit, distance)))
        return created

    for name in added:
        master = new.instances[name]
        lines.append(("flop", name, twins[master]))
        for pin, bit in new.connections[name].items():
            if new.direction(master, pin) == "output":
                lines.append(("connect", name, pin, net_for(bit, {})))

    for name, pin in changed:
        distance = old_cone_distance(name, pin) if name not in added else {}
        target = net_for(new.connections[name][pin], distance)
        if name in added:
            lines.append(("connect", name, pin, target))
        else:
            rewired.append((name, pin, routed.connections[name][pin]))
            lines.append(("reconnect", name, pin, target))
    return lines, copied, rewired, matches


def reference_register(routed, new, old_sim, new_sim, name, pin):
    """A register of the routed netlist whose pin carries the same signal"""
    signature = new_sim.value(new.connections[name][pin])
    for other, master in sorted(routed.instances.items()):
        if routed.kind(other) != "sequential" or pin not in routed.connections[other]:
            continue
        if old_sim.value(routed.connections[other][pin]) == signature:
            return other
    raise ValueError(f"no register of the routed netlist shares {name}/{pin}")


if __name__ == "__main__":
    main()
