#!/usr/bin/env python3

import random
import re
import shutil
import subprocess

SCAN_CELL = re.compile(r"sg13g2_sdf")
MEMORY = re.compile(r"RM_IHPSG13_")
MEMORY_OUTPUT = re.compile(r"A_DOUT\[\d+\]$")
PORT_BIT = re.compile(r"([A-Za-z_]\w*)(?:\[(\d+)\])?$")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
GROUP = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")
NAME = re.compile(r"\b(?:n\d+(?:_[01])?|q\d+|i_\w+|[te]\d+_[01])\b")
SOLVER = "z3"
SOLVER_TIMEOUT_MS = 60000


# KIT CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.three_state = set()


class Library:
    """Pin directions and output functions of the standard cells, from Liberty."""

    def __init__(self, path):
        self.cells = {}
        stack = []
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                group = GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = self.cells.setdefault(name, Cell(name))
                    elif kind == "pin" and len(stack) == 3 and cell is not None:
                        pin = {"name": name}
                    elif kind in SEQUENTIAL_GROUPS and len(stack) == 3 and cell is not None:
                        cell.sequential = True
                else:
                    found = ATTRIBUTE.match(line)
                    if found and pin is not None and len(stack) == 3:
                        pin[found.group(1)] = found.group(2).strip()
                opens = line.count("{") - (1 if group else 0)
                stack.extend(["block"] * max(0, opens))
                for _ in range(line.count("}")):
                    if not stack:
                        raise ValueError(f"{path}: unbalanced braces")
                    kind = stack.pop()
                    if kind == "pin" and len(stack) == 2 and pin is not None and cell is not None:
                        self.add_pin(cell, pin)
                        pin = None
                    elif kind == "cell" and len(stack) == 1:
                        cell = None
        if not self.cells:
            raise ValueError(f"{path}: no cells")

    @staticmethod
    def add_pin(cell, pin):
        direction = pin.get("direction", "").strip('"')
        if direction == "input":
            cell.inputs.append(pin["name"])
        elif direction == "output":
            function = pin.get("function")
            cell.outputs[pin["name"]] = parse_function(function) if function else None
            if pin.get("three_state"):
                cell.three_state.add(pin["name"])

    def cell(self, name):
        found = self.cells.get(name)
        if found is None:
            raise ValueError(f"cell {name} is not in the Liberty file")
        return found


def parse_function(text):
    """Liberty function as nested tuples: ('var', name), ('const', bit), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = []
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        found = TOKEN.match(text, position)
        if not found:
            raise ValueError(f"Liberty function {text!r}: cannot read from {text[position:]!r}")
        tokens.append(found.group(1))
        position = found.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"Liberty function {text!r}: unbalanced parentheses")
            return postfix(node)
        if token in ("0", "1"):
            return postfix(("const", token == "1"))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"Liberty function {text!r}: unexpected {token!r}")
        return postfix(("var", token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or
                                                               re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = either()
    if peek() is not None:
        raise ValueError(f"Liberty function {text!r}: trailing {peek()!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] in ("not", "and", "or", "xor"):
        for child in tree[1:]:
            variables(child, found)
    return found


# VALUES
# A net is a Boolean term, or a pair (can be 1, can be 0) where an SRAM
# output, a latch or an undriven port makes it unknown. The pair is an exact
# three-valued evaluation of each cell, so a term that the solver proves
# known stays known for any value of the unknown nets.
TRUE = ("b", "true")
FALSE = ("b", "false")
UNKNOWN = ("t", "true", "true")


def negate(term):
    if term == "true":
        return "false"
    if term == "false":
        return "true"
    if term.startswith("(not ") and term.endswith(")") and " " not in term[5:-1]:
        return term[5:-1]
    return f"(not {term})"


def conjunction(terms):
    if "false" in terms:
        return "false"
    terms = [term for term in dict.fromkeys(terms) if term != "true"]
    if not terms:
        return "true"
    return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"


def disjunction(terms):
    if "true" in terms:
        return "true"
    terms = [term for term in dict.fromkeys(terms) if term != "false"]
    if not terms:
        return "false"
    return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"


def rails(value):
    if value[0] == "b":
        return value[1], negate(value[1])
    return value[1], value[2]


def translate(tree, terms):
    kind = tree[0]
    if kind == "var":
        return terms[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return negate(translate(tree[1], terms))
    left, right = translate(tree[1], terms), translate(tree[2], terms)
    if kind == "and":
        return conjunction([left, right])
    if kind == "or":
        return disjunction([left, right])
    if left in ("true", "false"):
        return right if left == "false" else negate(right)
    if right in ("true", "false"):
        return left if right == "false" else negate(left)
    return f"(xor {left} {right})"


# FLAT CIRCUIT
class Circuit:
    """The combinational logic of a level in capture, across the tile
    boundary, as terms over the chain flops and the ports driven in capture."""

    def __init__(self, library, scopes, flop_index, fixed, driven):
        self.library = library
        self.scopes = scopes                  # prefix -> (layout, parent prefix, instance)
        self.flop_index = flop_index          # flop name -> number on the chains
        self.fixed = fixed                    # top port -> 0 or 1
        self.driven = driven                  # top ports set per pattern
        self.values = {}
        self.sources = {}
        self.lines = []
        self.declared = set()
        self.inputs = {}                      # top port bit -> variable
        self.counter = 0
        self.unknown_reasons = {}
        layout = scopes[""][0]
        for port in list(fixed) + list(driven):
            bits = [name for name in layout.ports if port_base(name) == port]
            if not bits:
                raise ValueError(f"{layout.path}: no port {port}")
            if any(layout.port_direction.get(name) != "INPUT" for name in bits):
                raise ValueError(f"{layout.path}: {port} is not an input")
        for index in sorted(flop_index.values()):
            self.declare(f"q{index}")

    def declare(self, name):
        if name not in self.declared:
            self.declared.add(name)
            self.lines.append(f"(declare-const {name} Bool)")

    def fresh(self, value):
        """Name a value, so that terms stay small."""
        self.counter += 1
        if value[0] == "b":
            if re.fullmatch(r"[\w]+|true|false|\(not \w+\)", value[1]):
                return value
            name = f"n{self.counter}"
            self.declare(name)
            self.lines.append(f"(assert (= {name} {value[1]}))")
            return ("b", name)
        names = []
        for rail, term in zip(("1", "0"), value[1:]):
            if re.fullmatch(r"[\w]+|true|false|\(not \w+\)", term):
                names.append(term)
                continue
            name = f"n{self.counter}_{rail}"
            self.declare(name)
            self.lines.append(f"(assert (= {name} {term}))")
            names.append(name)
        return ("t", *names)

    # Drivers
    def source(self, prefix, net):
        """What drives a net: ('cell', prefix, instance, pin), ('net', prefix, net) across the
        tile boundary, ('port', name) or ('unknown', kind)."""
        key = (prefix, net)
        if key not in self.sources:
            self.sources[key] = self.find_source(prefix, net)
        return self.sources[key]

    def find_source(self, prefix, net):
        layout, parent, instance = self.scopes[prefix]
        drivers = []
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                if layout.port_direction.get(pin) == "INPUT":
                    drivers.append(("input", pin))
                continue
            master = layout.masters.get(inst)
            if master is None:
                raise ValueError(f"{layout.path}: net {net} reaches {inst}, which is not placed")
            if MEMORY.match(master):
                if MEMORY_OUTPUT.match(pin):
                    drivers.append(("unknown", "SRAM outputs"))
                continue
            child = prefix + inst + "/"
            if child in self.scopes:
                if self.scopes[child][0].port_direction.get(pin) == "OUTPUT":
                    drivers.append(("child", child, pin))
                continue
            cell = self.library.cells.get(master)
            if cell is None:
                raise ValueError(f"{layout.path}: {inst} is a {master}, which the check does not model")
            if pin in cell.outputs:
                drivers.append(("cell", prefix, inst, pin))
        if net not in layout.nets:
            raise ValueError(f"{layout.path}: no net {net}")
        if len(drivers) > 1:
            raise ValueError(f"{layout.path}: net {net} has {len(drivers)} drivers")
        if not drivers:
            return ("unknown", "undriven nets")
        driver = drivers[0]
        if driver[0] == "input":
            if parent is None:
                return ("port", driver[1])
            parent_layout = self.scopes[parent][0]
            outer = parent_layout.pin_net.get((instance, driver[1]))
            if outer is None:
                return ("unknown", "open tile pins")
            return ("net", parent, outer)
        if driver[0] == "child":
            _, child, pin = driver
            return ("net", child, pin_net_of_port(self.scopes[child][0], pin))
        return driver

    def value(self, prefix, net):
        """Term of a net, building the cone below it first."""
        key = ("net", prefix, net)
        if key in self.values:
            return self.values[key]
        pending = [key]
        active = set()
        while pending:
            key = pending[-1]
            if key in self.values:
                pending.pop()
                continue
            needs = self.needs(key)
            missing = [need for need in needs if need not in self.values]
            if missing:
                if key in active:
                    raise ValueError(f"combinational loop through {key[1]}{key[2]}")
                active.add(key)
                pending.extend(missing)
                continue
            active.discard(key)
            pending.pop()
            self.values[key] = self.compute(key, needs)
        return self.values[("net", prefix, net)]

    def needs(self, key):
        if key[0] == "net":
            found = self.source(key[1], key[2])
            if found[0] == "net":
                return [found]
            if found[0] == "cell":
                return [("pin",) + found[1:]]
            return []
        _, prefix, inst, pin = key
        layout = self.scopes[prefix][0]
        cell = self.library.cell(layout.masters[inst])
        if self.is_state(cell, pin):
            return []
        tree = cell.outputs[pin]
        needs = []
        for name in variables(tree):
            net = layout.pin_net.get((inst, name))
            if net is not None:
                needs.append(("net", prefix, net))
        return needs

    @staticmethod
    def is_state(cell, pin):
        return cell.sequential or cell.outputs[pin] is None or pin in cell.three_state

    def compute(self, key, needs):
        if key[0] == "net":
            found = self.source(key[1], key[2])
            if found[0] == "net":
                return self.values[found]
            if found[0] == "cell":
                return self.values[("pin",) + found[1:]]
            if found[0] == "port":
                return self.port(found[1])
            return self.unknown(found[1])
        _, prefix, inst, pin = key
        layout = self.scopes[prefix][0]
        master = layout.masters[inst]
        cell = self.library.cell(master)
        if self.is_state(cell, pin):
            number = self.flop_index.get(prefix + inst)
            if SCAN_CELL.match(master) and number is not None:
                if pin == "Q":
                    return ("b", f"q{number}")
                if pin == "Q_N":
                    return ("b", f"(not q{number})")
            return self.unknown(f"outputs of {master}")
        tree = cell.outputs[pin]
        inputs = {}
        for name in variables(tree):
            net = layout.pin_net.get((inst, name))
            inputs[name] = UNKNOWN if net is None else self.values[("net", prefix, net)]
        if all(value[0] == "b" for value in inputs.values()):
            return self.fresh(("b", translate(tree, {name: value[1] for name, value in inputs.items()})))
        return self.fresh(three_valued(tree, inputs))

    def port(self, name):
        base = port_base(name)
        if base in self.fixed:
            return TRUE if self.fixed[base] else FALSE
        if base in self.driven:
            variable = self.inputs.get(name)
            if variable is None:
                variable = "i_" + re.sub(r"\W", "_", name)
                self.inputs[name] = variable
                self.declare(variable)
            return ("b", variable)
        return self.unknown(f"port {base}")

    def unknown(self, kind):
        self.unknown_reasons[kind] = self.unknown_reasons.get(kind, 0) + 1
        return UNKNOWN


def port_base(name):
    found = PORT_BIT.match(name)
    return found.group(1) if found else name


def pin_net_of_port(layout, port):
    net = layout.pin_net.get(("PIN", port))
    if net is None:
        raise ValueError(f"{layout.path}: port {port} is on no net")
    return net


def three_valued(tree, inputs):
    """Exact three-valued output of one cell as its two rails."""
    names = list(inputs)
    can = {name: rails(value) for name, value in inputs.items()}
    ones, zeros = [], []
    for minterm in range(1 << len(names)):
        bits = {name: bool(minterm >> place & 1) for place, name in enumerate(names)}
        term = conjunction([can[name][0] if bits[name] else can[name][1] for name in names])
        (ones if evaluate(tree, bits) else zeros).append(term)
    return ("t", disjunction(ones), disjunction(zeros))


def known(value, bit):
    """Term that is true where a value is surely the given bit."""
    if value[0] == "b":
        return value[1] if bit else negate(value[1])
    high, low = value[1], value[2]
    return conjunction([high, negate(low)]) if bit else conjunction([low, negate(high)])


# SOLVER
class Solver:
    """An interactive SMT session over Boolean terms."""

    def __init__(self, lines):
        if shutil.which(SOLVER) is None:
            raise ValueError(f"the solver {SOLVER} is not on the path")
        self.process = subprocess.Popen([SOLVER, "-in", "-smt2"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.send("(set-option :produce-models true)")
        self.send("(set-option :produce-unsat-cores true)")
        self.send("(set-option :smt.core.minimize false)")
        self.send(f"(set-option :timeout {SOLVER_TIMEOUT_MS})")
        self.send("(set-logic QF_UF)")
        for line in lines:
            self.process.stdin.write(line + "\n")
        self.ask("(echo \"ready\")")

    def send(self, command):
        self.process.stdin.write(command + "\n")

    def ask(self, command):
        """Reply to one command, up to the marker that follows it."""
        self.process.stdin.write(command + "\n(echo \"end of reply\")\n")
        self.process.stdin.flush()
        reply = []
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise ValueError(f"the solver stopped, after {' '.join(reply)[:200]}")
            line = line.strip()
            if line == "end of reply":
                break
            if line.startswith("(error"):
                raise ValueError(f"the solver refused {command[:120]}: {line}")
            reply.append(line)
        return " ".join(reply)

    def check(self, assumptions):
        reply = self.ask(f"(check-sat-assuming ({' '.join(assumptions)}))")
        if reply not in ("sat", "unsat", "unknown"):
            raise ValueError(f"unexpected solver reply: {reply[:200]}")
        return reply

    def model(self, names):
        reply = self.ask(f"(get-value ({' '.join(names)}))")
        pairs = re.findall(r"\((\w+) (true|false)\)", reply)
        values = {name: value == "true" for name, value in pairs}
        if set(values) != set(names):
            raise ValueError("the solver's model leaves out some variables")
        return values

    def core(self):
        reply = self.ask("(get-unsat-core)").strip()
        if not (reply.startswith("(") and reply.endswith(")")):
            raise ValueError(f"unexpected unsat core: {reply[:200]}")
        return re.findall(r"\(not \w+\)|\w+", reply[1:-1])

    def close(self):
        try:
            self.process.stdin.write("(exit)\n")
            self.process.stdin.close()
            self.process.wait(timeout=30)
        except (OSError, subprocess.TimeoutExpired):
            self.process.kill()


def support(definitions, root):
    """Variables (flops and inputs) that a term reads."""
    found = set()
    pending = set(definitions[root])
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        if name in definitions:
            pending.update(definitions[name])
        else:
            found.add(name)
    return sorted(found)


# STATES
def directed_states(library, scopes, flops, gates, fixed, driven, seed, log):
    """Chain states and capture inputs that show every bank holding and
    loading, packed into few patterns. Returns the patterns and the targets
    that no state reaches, each with its reason."""
    flop_index = {flop["name"]: number for number, flop in enumerate(flops)}
    circuit = Circuit(library, scopes, flop_index, fixed, driven)

    # Targets: the enable surely on (or off), and a known D that differs
    # from the loaded bit somewhere in the bank, so that loading and holding
    # can be told apart
    targets = []
    for number, gate in enumerate(gates):
        prefix = gate["prefix"]
        layout = scopes[prefix][0]
        enable = circuit.value(prefix, gate["enable"])
        differs = []
        for flop in gate["flops"]:
            data = layout.pin_net.get((flop[len(prefix):], "D"))
            if data is None:
                continue
            value = circuit.value(prefix, data)
            state = f"q{flop_index[flop]}"
            differs.append(disjunction([conjunction([known(value, True), negate(state)]),
                                        conjunction([known(value, False), state])]))
        for bit, kind in ((True, "loading"), (False, "holding")):
            name = f"t{number}_{int(bit)}"
            alone = f"e{number}_{int(bit)}"
            for term, text in ((alone, known(enable, bit)),
                               (name, conjunction([alone, disjunction(differs)]))):
                circuit.declare(term)
                circuit.lines.append(f"(assert (= {term} {text}))")
            targets.append({"gate": number, "kind": kind, "term": name, "enable": alone})

    definitions = definitions_of(circuit.lines)
    log(f"{len(circuit.declared)} terms, {len(circuit.inputs)} input bits; "
        f"unknown in capture: {describe_unknown(circuit.unknown_reasons)}")

    # Each target alone, then the few literals that imply it
    solver = Solver(circuit.lines)
    cubes = []
    missing = []
    try:
        for target in targets:
            name = target["term"]
            answer = solver.check([name])
            if answer != "sat":
                if answer == "unknown":
                    reason = "the solver gave no answer in time"
                elif solver.check([target["enable"]]) == "sat":
                    reason = "its enable can be set, but then no known D of the bank differs from its bit"
                else:
                    reason = "no chain state and capture input sets its enable"
                missing.append((target, reason))
                continue
            names = support(definitions, name)
            values = solver.model(names)
            literals = [variable if values[variable] else f"(not {variable})" for variable in names]
            if solver.check([f"(not {name})"] + literals) == "unsat":
                core = [literal for literal in solver.core() if literal != f"(not {name})"]
            else:
                core = literals
            cube = {}
            for literal in core:
                negative = literal.startswith("(not ")
                cube[literal[5:-1] if negative else literal] = not negative
            cubes.append((target, cube))
    finally:
        solver.close()

    # First fit, largest cubes first
    patterns = []
    for target, cube in sorted(cubes, key=lambda item: -len(item[1])):
        for pattern in patterns:
            if all(pattern["values"].get(variable, bit) == bit for variable, bit in cube.items()):
                pattern["values"].update(cube)
                pattern["targets"].append(target)
                break
        else:
            patterns.append({"values": dict(cube), "targets": [target]})

    # Free bits at random
    generator = random.Random(seed)
    top = scopes[""][0]
    for pattern in patterns:
        values = pattern["values"]
        pattern["state"] = [values.get(f"q{number}", generator.random() < 0.5) for number in range(len(flops))]
        pattern["inputs"] = {}
        for port in driven:
            word = []
            for bit in port_bits(top, port):
                variable = circuit.inputs.get(bit)
                word.append(values[variable] if variable in values else generator.random() < 0.5)
            pattern["inputs"][port] = word
        pattern["targets"].sort(key=lambda target: (target["gate"], target["kind"]))
    return patterns, missing


def definitions_of(lines):
    definitions = {}
    for line in lines:
        found = re.match(r"\(assert \(= (\w+) (.*)\)\)$", line)
        if found:
            definitions[found.group(1)] = set(NAME.findall(found.group(2)))
    return definitions


def describe_unknown(reasons):
    if not reasons:
        return "none"
    return ", ".join(f"{kind} ({count})" for kind, count in sorted(reasons.items()))


def port_bits(layout, port):
    """Bits of a top port, least significant first."""
    bits = []
    for name in layout.ports:
        found = PORT_BIT.match(name)
        if found and found.group(1) == port:
            bits.append((int(found.group(2)) if found.group(2) is not None else 0, name))
    bits.sort()
    if [index for index, _ in bits] != list(range(len(bits))):
        raise ValueError(f"{layout.path}: port {port} has bits {[index for index, _ in bits]}")
    return [name for _, name in bits]
