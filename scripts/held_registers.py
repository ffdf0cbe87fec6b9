#!/usr/bin/env python3
import argparse
import collections
import heapq
import re
import sys

MAX_DEPTH = 5
MAX_INPUTS = 14
REACH_DEPTH = 16
GATE_BITS = 8
GATE_FRACTION = 0.5


class QueryError(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|([A-Za-z0-9_.!\'*+|&^\-\[\]]+)|([(){}:;,])')


def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise QueryError(f'liberty: cannot read {gap.strip()[:40]!r}')
        position = match.end()
        if match.group(1) is not None:
            yield ('string', match.group(1))
        elif match.group(2) is not None:
            yield ('word', match.group(2))
        else:
            yield ('mark', match.group(3))


def parse_liberty_groups(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise QueryError(f'liberty: {error}')
    tokens = list(liberty_tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(tokens):
            raise QueryError(f'liberty: {path} ends inside a group')
        token = tokens[index]
        index += 1
        return token

    def group_body():
        nonlocal index
        attributes = []
        groups = []
        while True:
            kind, value = take()
            if (kind, value) == ('mark', '}'):
                return attributes, groups
            if kind == 'mark':
                raise QueryError(f'liberty: unexpected {value!r}')
            name = value
            kind, value = take()
            if value == ':':
                parts = []
                while True:
                    kind, value = take()
                    if value == ';':
                        break
                    parts.append(value)
                attributes.append((name, ' '.join(parts)))
                continue
            if value != '(':
                raise QueryError(f'liberty: unexpected {value!r} after {name}')
            arguments = []
            while True:
                kind, value = take()
                if value == ')':
                    break
                if value != ',':
                    arguments.append(value)
            kind, value = take()
            if value == '{':
                inner_attributes, inner_groups = group_body()
                groups.append((name, arguments, inner_attributes, inner_groups))
            elif value == ';':
                attributes.append((name, ' '.join(arguments)))
            else:
                index -= 1
                attributes.append((name, ' '.join(arguments)))

    kind, value = take()
    if value != 'library':
        raise QueryError(f'liberty: {path} does not start with a library group')
    while take()[1] != '{':
        pass
    return group_body()


class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        if ''.join(self.tokens) != re.sub(r'\s+', '', text):
            raise QueryError(f'liberty: cannot read the function {text!r}')
        self.position = 0
        self.names = []
        self.code = self.disjunction()
        if self.position != len(self.tokens):
            raise QueryError(f'liberty: cannot read the function {text!r}')

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ('+', '|'):
            self.position += 1
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def conjunction(self):
        factors = [self.exclusive()]
        while True:
            token = self.peek()
            if token in ('*', '&'):
                self.position += 1
            elif token is None or token in ('+', '|', ')', '^', "'"):
                break
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else '(' + ' & '.join(factors) + ')'

    def exclusive(self):
        factors = [self.unary()]
        while self.peek() == '^':
            self.position += 1
            factors.append(self.unary())
        return factors[0] if len(factors) == 1 else '(' + ' ^ '.join(factors) + ')'

    def unary(self):
        token = self.peek()
        if token == '!':
            self.position += 1
            return f'(ones ^ {self.unary()})'
        value = self.primary()
        while self.peek() == "'":
            self.position += 1
            value = f'(ones ^ {value})'
        return value

    def primary(self):
        token = self.peek()
        self.position += 1
        if token == '(':
            value = self.disjunction()
            if self.peek() != ')':
                raise QueryError('liberty: unbalanced parenthesis in a function')
            self.position += 1
            return value
        if token == '0':
            return '0'
        if token == '1':
            return 'ones'
        if token and re.match(r'[A-Za-z_]', token):
            if token not in self.names:
                self.names.append(token)
            return f'v[{token!r}]'
        raise QueryError(f'liberty: unexpected {token!r} in a function')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = 'logic'
        self.data_pin = None
        self.clock_pin = None
        self.state_outputs = {}

    def evaluate(self, pin, values, ones):
        return self.outputs[pin](values, ones)


def compile_function(text):
    expression = Expression(text)
    return eval(f'lambda v, ones: {expression.code}'), expression.names


def read_liberty(path):
    attributes, groups = parse_liberty_groups(path)
    cells = {}
    for name, arguments, cell_attributes, cell_groups in groups:
        if name != 'cell':
            continue
        cell = Cell(arguments[0])
        cell_attribute = dict(cell_attributes)
        flop = None
        test_flop = None
        for group, group_arguments, group_attributes, inner in cell_groups:
            values = dict(group_attributes)
            if group == 'pin':
                direction = values.get('direction')
                if direction == 'input':
                    cell.inputs.append(group_arguments[0])
                elif direction == 'output':
                    cell.outputs[group_arguments[0]] = values.get('function')
            elif group == 'ff':
                flop = (group_arguments, values)
            elif group in ('latch', 'statetable'):
                cell.kind = 'latch'
            elif group == 'test_cell':
                for test_group, test_arguments, test_attributes, _ in inner:
                    if test_group == 'ff':
                        test_flop = dict(test_attributes)
        if 'clock_gating_integrated_cell' in cell_attribute:
            cell.kind = 'clock_gate'
        elif flop:
            cell.kind = 'flop'
            state, inverted_state = (flop[0] + [None])[:2]
            next_state = (test_flop or flop[1]).get('next_state', '').strip()
            if next_state not in cell.inputs:
                raise QueryError(f'liberty: {cell.name} has no single functional data pin ({next_state!r})')
            cell.data_pin = next_state
            cell.clock_pin = flop[1].get('clocked_on', '').strip()
            for pin, function in cell.outputs.items():
                if function == state:
                    cell.state_outputs[pin] = 0
                elif function == inverted_state:
                    cell.state_outputs[pin] = 1
                else:
                    raise QueryError(f'liberty: {cell.name} output {pin} is not the flop state')
        if cell.kind == 'logic':
            compiled = {}
            for pin, function in cell.outputs.items():
                if function is None:
                    raise QueryError(f'liberty: {cell.name} output {pin} has no function')
                compiled[pin] = compile_function(function)[0]
            cell.outputs = compiled
            cell.kind = 'logic' if cell.outputs else 'passive'
        cells[cell.name] = cell
    if not cells:
        raise QueryError(f'liberty: no cells in {path}')
    for cell in cells.values():
        cell.follower = None
        if cell.kind == 'logic' and len(cell.inputs) == 1 and len(cell.outputs) == 1:
            pin = cell.inputs[0]
            function = next(iter(cell.outputs.values()))
            table = function({pin: 0b10}, 0b11)
            cell.follower = {0b10: 0, 0b01: 1}.get(table)
    return cells


# NETLIST

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def verilog_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ('name', match.group(1))
        elif match.group(2) is not None:
            yield ('name', match.group(2))
        elif match.group(3) is not None:
            yield ('constant', match.group(3))
        elif match.group(4) is not None:
            yield ('number', match.group(4))
        else:
            yield ('mark', match.group(5))


class Instance:
    __slots__ = ('name', 'cell', 'pins')

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path, cells, macros):
        self.path = path
        self.cells = cells
        self.macros = set(macros)
        self.buses = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.macro_nets = set()
        self.read(path)
        self.connect()
        self.instance_by_name = {instance.name: instance for instance in self.instances}

    def fail(self, message):
        raise QueryError(f'{self.path}: {message}')

    def read(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise QueryError(f'netlist: {error}')
        tokens = list(verilog_tokens(text))
        index = 0
        modules = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if value == 'module':
                modules += 1
                if modules > 1:
                    self.fail('holds more than one module, the query needs a flat netlist')
                index = tokens.index(('mark', ';'), index) + 1
            elif value in ('input', 'output', 'inout', 'wire'):
                index = self.declaration(tokens, index)
            elif value == 'endmodule':
                index += 1
            elif value == 'assign':
                self.fail('holds an assign statement, which the query does not read')
            elif kind == 'name':
                index = self.instance(tokens, index)
            else:
                self.fail(f'cannot read {value!r}')
        if not modules:
            self.fail('holds no module')

    def declaration(self, tokens, index):
        direction = tokens[index][1]
        index += 1
        bus = None
        if tokens[index][1] == 'wire':
            index += 1
        if tokens[index][1] == '[':
            high, low = int(tokens[index + 1][1]), int(tokens[index + 3][1])
            bus = (min(high, low), max(high, low))
            index += 5
        while True:
            kind, name = tokens[index]
            bits = [f'{name}[{bit}]' for bit in range(bus[0], bus[1] + 1)] if bus else [name]
            if bus:
                self.buses[name] = bits
            if direction == 'input':
                self.inputs.update(bits)
            elif direction == 'output':
                self.outputs.update(bits)
            elif direction == 'inout':
                self.fail(f'has the inout port {name}')
            index += 1
            if tokens[index][1] == ';':
                return index + 1
            index += 1

    def expression(self, tokens, index):
        kind, value = tokens[index]
        if value == '{':
            bits = []
            index += 1
            while True:
                part, index = self.expression(tokens, index)
                bits.extend(part)
                if tokens[index][1] == '}':
                    return bits, index + 1
                index += 1
        if kind == 'constant':
            width, digits = value.split("'")
            number = int(digits[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[digits[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], index + 1
        if kind != 'name':
            self.fail(f'cannot read the connection {value!r}')
        if tokens[index + 1][1] == '[':
            return [f'{value}[{tokens[index + 2][1]}]'], index + 4
        return list(self.buses.get(value, [value])), index + 1

    def instance(self, tokens, index):
        cell = tokens[index][1]
        name = tokens[index + 1][1]
        if tokens[index + 2][1] != '(':
            self.fail(f'cannot read the instance {name}')
        index += 3
        pins = {}
        while tokens[index][1] != ')':
            if tokens[index][1] == ',':
                index += 1
                continue
            if tokens[index][1] != '.':
                self.fail(f'instance {name} has a connection by position')
            pin = tokens[index + 1][1]
            index += 3
            if tokens[index][1] == ')':
                pins[pin] = []
            else:
                pins[pin], index = self.expression(tokens, index)
            if tokens[index][1] != ')':
                self.fail(f'cannot read pin {pin} of {name}')
            index += 1
        if tokens[index + 1][1] != ';':
            self.fail(f'instance {name} does not end with a semicolon')
        if cell not in self.cells and cell not in self.macros:
            self.fail(f'unknown cell {cell} ({name})')
        self.instances.append(Instance(name, cell, pins))
        return index + 2

    def connect(self):
        for instance in self.instances:
            if instance.cell in self.macros:
                for bits in instance.pins.values():
                    self.macro_nets.update(bits)
                continue
            cell = self.cells[instance.cell]
            for pin, bits in instance.pins.items():
                if len(bits) > 1:
                    self.fail(f'{instance.name}.{pin} has {len(bits)} bits')
                if not bits:
                    continue
                if pin in cell.outputs:
                    if bits[0] in self.driver:
                        self.fail(f'net {bits[0]} has two drivers')
                    self.driver[bits[0]] = (instance, pin)
                elif pin in cell.inputs:
                    self.loads[bits[0]].append((instance, pin))
                else:
                    self.fail(f'{instance.name} ({instance.cell}) has no pin {pin}')

    def net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return bits[0] if bits else None

    def source(self, net):
        # net -> (kind, detail): a cell output, a port, a constant or a macro pin
        if net in ("1'b0", "1'b1"):
            return 'constant', int(net[-1])
        if net in self.driver:
            instance, pin = self.driver[net]
            cell = self.cells[instance.cell]
            if cell.kind == 'logic':
                return 'logic', (instance, pin)
            if cell.kind == 'flop':
                return 'flop', (instance, pin)
            if cell.kind == 'clock_gate':
                return 'clock_gate', (instance, pin)
            return 'state', (instance, pin)
        if net in self.inputs:
            return 'port', net
        if net in self.macro_nets:
            return 'macro', net
        return 'undriven', net

    def root(self, net):
        # walks back through buffers and inverters; returns (net, inversion)
        inversion = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            kind, detail = self.source(net)
            if kind != 'logic':
                break
            instance, pin = detail
            cell = self.cells[instance.cell]
            if cell.follower is None:
                break
            upstream = self.net(instance, cell.inputs[0])
            if upstream is None:
                break
            inversion ^= cell.follower
            net = upstream
        return net, inversion


# HOLD QUERY

def cone(netlist, starts, own_state, max_depth=MAX_DEPTH, max_inputs=MAX_INPUTS):
    # nets by depth, leaves within max_depth counted levels and max_inputs inputs
    depth = {start: 0 for start in starts}
    leaves = set()
    gates = {}
    queue = [(0, order, start) for order, start in enumerate(starts)]
    order = len(starts)
    while queue:
        level, _, net = heapq.heappop(queue)
        kind, detail = netlist.source(net)
        if kind == 'undriven':
            raise QueryError(f'{netlist.path}: net {net} has no driver')
        if net in own_state or kind != 'logic':
            leaves.add(net)
            continue
        instance, pin = detail
        cell = netlist.cells[instance.cell]
        step = 0 if cell.follower is not None else 1
        inputs = []
        for input_pin in cell.inputs:
            upstream = netlist.net(instance, input_pin)
            if upstream is None:
                raise QueryError(f'{netlist.path}: input {input_pin} of {instance.name} is unconnected')
            inputs.append(upstream)
        fresh = [upstream for upstream in dict.fromkeys(inputs) if upstream not in depth]
        open_count = len(leaves) + sum(1 for _, _, waiting in queue)
        if level + step > max_depth or open_count + len(fresh) > max_inputs:
            leaves.add(net)
            continue
        gates[net] = (cell, instance, pin, inputs)
        for upstream in fresh:
            depth[upstream] = level + step
            order += 1
            heapq.heappush(queue, (level + step, order, upstream))
    return depth, leaves, gates


def truth_tables(netlist, depth, leaves, gates):
    leaf_list = sorted(leaves)
    size = 1 << len(leaf_list)
    ones = (1 << size) - 1
    tables = {}
    for position, net in enumerate(leaf_list):
        kind, detail = netlist.source(net)
        if kind == 'constant':
            tables[net] = ones if detail else 0
            continue
        block = 1 << position
        pattern = ((1 << block) - 1) << block
        period = block * 2
        value = 0
        for offset in range(0, size, period):
            value |= pattern << offset
        tables[net] = value & ones

    def table(net):
        if net in tables:
            return tables[net]
        stack = [net]
        while stack:
            current = stack[-1]
            cell, instance, pin, inputs = gates[current]
            missing = [upstream for upstream in inputs if upstream not in tables]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            values = {input_pin: tables[upstream] for input_pin, upstream in zip(cell.inputs, inputs)}
            tables[current] = cell.evaluate(pin, values, ones)
        return tables[net]

    for net in sorted(gates, key=lambda name: -depth[name]):
        table(net)
    return tables, ones


def reaches(netlist, start, targets, limit):
    seen = {start}
    frontier = [start]
    for _ in range(limit):
        following = []
        for net in frontier:
            if net in targets:
                return True
            kind, detail = netlist.source(net)
            if kind != 'logic':
                continue
            instance, pin = detail
            for input_pin in netlist.cells[instance.cell].inputs:
                upstream = netlist.net(instance, input_pin)
                if upstream is not None and upstream not in seen:
                    seen.add(upstream)
                    following.append(upstream)
        frontier = following
    return any(net in targets for net in frontier)


def support(netlist, gates, net, memo):
    if net in memo:
        return memo[net]
    result = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in gates:
            stack.extend(gates[current][3])
        else:
            result.add(current)
    memo[net] = result
    return result


def classify(netlist, instance):
    cell = netlist.cells[instance.cell]
    result = {'instance': instance.name}
    clock = netlist.net(instance, cell.clock_pin)
    clock_root, _ = netlist.root(clock) if clock else (None, 0)
    clock_kind = netlist.source(clock_root)[0] if clock_root else 'constant'
    data = netlist.net(instance, cell.data_pin)
    if data is None:
        raise QueryError(f'{netlist.path}: flop {instance.name} has its D pin unconnected')
    if clock_kind == 'constant':
        result['class'] = 'unclocked'
        return result
    if clock_kind == 'clock_gate':
        result['class'] = 'already gated'
        result['clock_gate'] = netlist.driver[clock_root][0].name
        return result
    own_state = {}
    for pin, inversion in cell.state_outputs.items():
        net = netlist.net(instance, pin)
        if net is not None:
            own_state[net] = inversion
    depth, leaves, gates = cone(netlist, [data], own_state)
    state_leaves = [net for net in leaves if net in own_state]
    if not state_leaves:
        result['class'] = 'loaded'
        if reaches(netlist, data, set(own_state), REACH_DEPTH):
            result['class'] = 'loaded, own state beyond the cone'
        return result
    tables, ones = truth_tables(netlist, depth, leaves, gates)
    state = state_leaves[0]
    state_table = tables[state] ^ (ones if own_state[state] else 0)
    difference = tables[data] ^ state_table
    if difference == 0:
        result['class'] = 'never loaded'
        return result
    memo = {}
    candidates = {}
    for net in tables:
        if net == data or net in own_state or netlist.source(net)[0] == 'constant':
            continue
        for value in (0, 1):
            mask = tables[net] if value else ones ^ tables[net]
            if mask == 0 or difference & mask:
                continue
            root, inversion = netlist.root(net)
            independent = not (support(netlist, gates, net, memo) & set(own_state))
            key = (bin(mask).count('1'), independent)
            candidate = (root, value ^ inversion)
            if candidate not in candidates or key > candidates[candidate][0]:
                candidates[candidate] = (key, depth[net])
    if not candidates:
        result['class'] = 'no single enable'
        return result
    widest = max(key for key, _ in candidates.values())
    result['class'] = 'held'
    result['candidates'] = {candidate: level for candidate, (key, level) in candidates.items() if key == widest}
    return result


def equivalent(netlist, first, second):
    # 0 when both nets have the same function, 1 when inverse, None otherwise
    depth, leaves, gates = cone(netlist, [first, second], {}, MAX_DEPTH + 2, MAX_INPUTS + 2)
    tables, ones = truth_tables(netlist, depth, leaves, gates)
    if tables[first] == tables[second]:
        return 0
    if tables[first] == ones ^ tables[second]:
        return 1
    return None


def choose_enables(netlist, results):
    # One enable per register where its bits allow it, so that duplicated
    # enable gates do not split a bank.
    registers = collections.defaultdict(list)
    for result in results:
        if result['class'] == 'held':
            registers[register_name(result['instance'])].append(result)
    for register, bits in registers.items():
        open_bits = list(bits)
        while open_bits:
            counts = collections.Counter(candidate for bit in open_bits for candidate in bit['candidates'])
            chosen = max(counts, key=lambda candidate: (counts[candidate], len(netlist.loads.get(candidate[0], [])),
                                                        candidate))
            remaining = []
            for bit in open_bits:
                if chosen in bit['candidates']:
                    bit['enable'], bit['hold_value'] = chosen
                    bit['depth'] = bit['candidates'][chosen]
                else:
                    remaining.append(bit)
            open_bits = remaining
        enables = sorted({(bit['enable'], bit['hold_value']) for bit in bits},
                         key=lambda enable: -sum(1 for bit in bits if (bit['enable'], bit['hold_value']) == enable))
        for enable in enables[1:]:
            for reference in enables[:enables.index(enable)]:
                relation = equivalent(netlist, reference[0], enable[0])
                if relation is not None and reference[1] == enable[1] ^ relation:
                    for bit in bits:
                        if (bit['enable'], bit['hold_value']) == enable:
                            bit['enable'], bit['hold_value'] = reference
                            bit['merged'] = enable[0]
                    break


def query(netlist):
    flops = [instance for instance in netlist.instances
             if instance.cell in netlist.cells and netlist.cells[instance.cell].kind == 'flop']
    if not flops:
        raise QueryError(f'{netlist.path}: no flops found')
    results = [classify(netlist, instance) for instance in flops]
    choose_enables(netlist, results)
    return results


# NAMES

def register_name(instance):
    name = instance.split('$', 1)[0]
    return re.sub(r'\[\d+\]$', '', name)


def unit_of(instance, level):
    if instance.startswith('spare_'):
        return 'spare cells'
    if '.' in instance:
        return instance.split('.', 1)[0]
    return f'{level} itself'


def read_units(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise QueryError(f'rtl: {error}')
    text = re.sub(r'//[^\n]*', ' ', text)
    units = {}
    for module, instance in re.findall(r'\b([a-z_][a-z0-9_]*)\s*(?:#\s*\([^;]*?\)\s*)?(u_[a-z0-9_]+)\s*\(', text):
        units[instance] = module
    if not units:
        raise QueryError(f'rtl: no instances in {path}')
    return units


# ACTIVITY AND POWER

def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line:
                    continue
                if line.startswith('foreach {objects setter}'):
                    # the loop that applies the table to the design follows
                    break
                match = pattern.match(line)
                if not match:
                    raise QueryError(f'{path}:{number}: cannot read {line[:60]!r}')
                key = re.sub(r'\\(.)', r'\1', match.group(1))
                activity[key] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        raise QueryError(f'activity: {error}')
    if not activity:
        raise QueryError(f'activity: {path} is empty')
    return activity


def read_power(path):
    power = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip('\n').split('\t')
            if header[:1] != ['instance'] or 'total_w' not in header:
                raise QueryError(f'{path}: no instance and total_w columns')
            column = header.index('total_w')
            for number, line in enumerate(handle, 2):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != len(header):
                    raise QueryError(f'{path}:{number}: {len(fields)} fields')
                power[fields[0]] = float(fields[column])
    except OSError as error:
        raise QueryError(f'power: {error}')
    return power


def activity_key(netlist, net):
    kind, detail = netlist.source(net)
    if kind == 'port':
        return net
    if kind in ('logic', 'flop', 'clock_gate', 'state'):
        instance, pin = detail
        return f'{instance.name}.{pin}'
    if kind == 'macro':
        for instance in netlist.instances:
            if instance.cell in netlist.macros:
                for pin, bits in instance.pins.items():
                    if net in bits:
                        suffix = f'[{len(bits) - 1 - bits.index(net)}]' if len(bits) > 1 else ''
                        return f'{instance.name}.{pin}{suffix}'
    raise QueryError(f'{netlist.path}: no activity pin for net {net} ({kind})')


def enable_probability(netlist, activity, net, path):
    keys = [activity_key(netlist, net)] + [f'{instance.name}.{pin}' for instance, pin in netlist.loads.get(net, [])]
    for key in keys:
        if key in activity:
            return activity[key][1], keys
    raise QueryError(f'{path}: no activity entry for the enable net {net} (pin {keys[0]})')


# TABLES

def percent(value):
    return f'{100 * value:.1f}%'


def grid(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def level_tables(level, results, synth_results, units, activity, power, final, renamed, activity_path):
    renamed_back = {value: key for key, value in renamed.items()}
    banks = collections.OrderedDict()
    summary = collections.OrderedDict()
    candidates = collections.defaultdict(list)
    for result in results:
        final_name = result['instance']
        instance = renamed_back.get(final_name, final_name)
        unit = unit_of(instance, level)
        counts = summary.setdefault(unit, collections.Counter())
        counts['flops'] += 1
        kind = result['class']
        counts[kind] += 1
        if kind in ('held', 'no single enable', 'already gated', 'never loaded'):
            key = (unit, register_name(instance), result.get('enable') or result.get('clock_gate') or '-',
                   result.get('hold_value'), kind)
            bank = banks.setdefault(key, {'bits': 0, 'power': 0.0, 'depth': 0, 'instances': []})
            bank['bits'] += 1
            bank['depth'] = max(bank['depth'], result.get('depth', 0))
            bank['instances'].append(instance)
            if final_name not in power:
                raise QueryError(f'power: no entry for {final_name} in the {level} instance table')
            bank['power'] += power[final_name]
    synth_counts = collections.Counter()
    for result in synth_results:
        if result['class'] in ('held', 'no single enable', 'never loaded'):
            synth_counts[unit_of(result['instance'], level)] += 1

    rows = []
    records = []
    for (unit, register, enable, hold_value, kind), bank in banks.items():
        fraction = None
        key = []
        if kind == 'held':
            probability, key = enable_probability(final, activity, enable, activity_path)
            fraction = probability if hold_value == 0 else 1.0 - probability
            polarity = 'high' if hold_value == 0 else 'low'
            if bank['bits'] < GATE_BITS:
                decision = f'LEAVE, only {bank["bits"]} bit{"s" if bank["bits"] > 1 else ""}'
            elif fraction >= GATE_FRACTION:
                decision = f'LEAVE, on in {percent(fraction)}'
            else:
                decision = 'GATE'
        elif kind == 'already gated':
            polarity = '-'
            decision = f'LEAVE, already gated by {enable}'
            enable = '-'
        elif kind == 'never loaded':
            polarity = '-'
            decision = 'LEAVE, only reset loads it'
        else:
            polarity = '-'
            decision = 'LEAVE, no single enable net'
        counts = summary[unit]
        if decision == 'GATE':
            counts['gated bits'] += bank['bits']
        row = [f'``{register}``', bank['bits'], f'``{enable}``' if enable != '-' else '-', polarity,
               percent(fraction) if fraction is not None else '-', f'{bank["power"] * 1e3:.3f}',
               bank['depth'] if kind == 'held' else '-', decision]
        rows.append((unit, row))
        records.append([level, unit, register, bank['bits'], enable, polarity,
                        f'{fraction:.6f}' if fraction is not None else '-', ' '.join(key) if kind == 'held' else '-',
                        f'{bank["power"] * 1e3:.6f}', decision])

    summary_rows = []
    totals = collections.Counter()
    for unit, counts in summary.items():
        held = counts['held']
        left = held - counts['gated bits']
        module = units.get(unit.split('.')[0], '')
        name = f'``{unit}`` ({module})' if module else unit
        values = [counts['flops'], counts['loaded'] + counts['loaded, own state beyond the cone'] + counts['unclocked'],
                  held + counts['no single enable'] + counts['never loaded'], counts['gated bits'],
                  left + counts['no single enable'] + counts['never loaded'], counts['already gated'],
                  synth_counts[unit]]
        summary_rows.append([name] + [f'{value:,}' for value in values])
        for label, value in zip(('flops', 'loaded', 'held', 'gated', 'left', 'gated now', 'synth'), values):
            totals[label] += value
        totals['beyond'] += counts['loaded, own state beyond the cone']
        totals['unclocked'] += counts['unclocked']
    for unit in synth_counts:
        if unit not in summary:
            raise QueryError(f'{final.path}: no flops of {unit}, which the synthesis netlist holds')
    summary_rows.append(['total'] + [f'{totals[label]:,}' for label in
                                     ('flops', 'loaded', 'held', 'gated', 'left', 'gated now', 'synth')])
    return rows, summary_rows, records, totals


def write_document(path, commit, levels):
    lines = [f'.. Generated by scripts/held_registers.py from the release 1.3 build and its sign-off run '
             f'(commit {commit}). Do not edit.', '',
             'Held registers of release 1.3', '==============================', '',
             'Many registers of the tile and the top take every clock edge and keep their value through a',
             'select in front of the flop. This table lists them as a query of the release 1.3 netlists finds',
             'them, with the share of the sign-off workload\'s cycles in which each enable is on. The query',
             'works on the final netlist of each level (routed, scan inserted), so the enable nets and the',
             'activity are those of the sign-off run.', '',
             'Method', '------', '',
             f'For every flop the query takes the fan-in cone of the functional D pin, at most {MAX_DEPTH} cell',
             f'levels deep (buffers and inverters not counted) and cut at {MAX_INPUTS} inputs, and enumerates',
             'its truth table. A register holds when one net of that cone forces D to equal the flop\'s own Q',
             'for every value of the other inputs. The enable is the net with the widest such hold set, traced',
             'back through buffers and inverters to its driver, and it is on when that net is not at its hold',
             'value. Flops are grouped into banks by register and enable net. The fraction on is the static',
             'probability of the enable net in the gate-level sign-off simulation (zero delay), and the flop',
             'power is the sum of the banks\' flops in the sign-off power run.', '',
             f'A bank is marked GATE when it has {GATE_BITS} or more bits and its enable is on in fewer than',
             f'{int(GATE_FRACTION * 100)}% of the cycles. Every other bank is left as it is, with the reason.',
             'Registers that are loaded on every cycle are only counted by unit. The synthesis netlist of each',
             'level is queried the same way, and its count of held bits is given beside the final one.', '',
             'Limits', '------', '',
             'The inputs of a cut cone are taken as independent. A bit whose select is correlated with its',
             'enable only through logic beyond the cut is counted without a single enable, or with a narrower',
             'net of its own, although the rest of its register shares one enable. A register that is loaded',
             'from two sources under two conditions (a queue head from the arrival or from the tail) has no',
             'single net that holds it unless synthesis built the OR of both, so it appears without a single',
             'enable, as do counters and accumulators. Flops whose own Q lies beyond the cone are counted as',
             'loaded every cycle. The fractions come from one zero-delay workload, and a fraction of 0.0%',
             'can mean an enable that the workload never turned on.', '']
    for level, title, rows, summary_rows, totals in levels:
        lines += [title, '-' * len(title), '']
        lines += [grid(['unit', 'flops', 'loaded every cycle', 'held', 'gated', 'left', 'gated now',
                        'held (synthesis)'], summary_rows), '']
        notes = []
        if totals['beyond']:
            notes.append(f'{totals["beyond"]} flops of the "loaded every cycle" count reach their own Q beyond '
                         'the cone\'s bounds, so the query cannot tell whether they hold.')
        if totals['unclocked']:
            notes.append(f'{totals["unclocked"]} spare flops have their clock tied off and are counted as '
                         'loaded every cycle.')
        if notes:
            lines += [' '.join(notes), '']
        current = None
        headers = ['register', 'bits', 'enable net', 'active', 'on', 'power (mW)', 'depth', 'decision']
        grouped = collections.OrderedDict()
        for unit, row in rows:
            grouped.setdefault(unit, []).append(row)
        for unit, unit_rows in grouped.items():
            heading = f'{unit}'
            lines += [f'``{heading}``' if not heading.endswith('itself') and heading != 'spare cells' else heading.capitalize(),
                      '~' * (len(heading) + 4), '']
            lines += [grid(headers, unit_rows), '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines).rstrip() + '\n')


# MAIN

LEVEL_KEYS = ('synth', 'final', 'activity', 'power', 'rtl', 'title')


def parse_level(words):
    level = {'name': words[0]}
    for word in words[1:]:
        key, _, value = word.partition('=')
        if key not in LEVEL_KEYS or not value:
            raise QueryError(f'--level {words[0]}: cannot read {word!r}')
        level[key] = value
    missing = [key for key in LEVEL_KEYS if key not in level]
    if missing:
        raise QueryError(f'--level {words[0]}: missing {", ".join(missing)}')
    return level


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro', action='append', default=[])
    parser.add_argument('--level', nargs='+', action='append', required=True)
    parser.add_argument('--renamed', action='append', default=[], metavar='SYNTH=FINAL')
    parser.add_argument('--commit', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--banks', required=True)
    arguments = parser.parse_args()

    renamed = {}
    for pair in arguments.renamed:
        synth_name, _, final_name = pair.partition('=')
        if not final_name:
            raise QueryError(f'--renamed {pair}: expected SYNTH=FINAL')
        renamed[synth_name] = final_name
    cells = read_liberty(arguments.liberty)
    levels = []
    records = []
    for words in arguments.level:
        level = parse_level(words)
        synth = Netlist(level['synth'], cells, arguments.macro)
        synth_results = query(synth)
        final = Netlist(level['final'], cells, arguments.macro)
        results = query(final)
        level_renamed = {key: value for key, value in renamed.items() if value in final.instance_by_name}
        activity = read_activity(level['activity'])
        power = read_power(level['power'])
        units = read_units(level['rtl'])
        rows, summary_rows, level_records, totals = level_tables(
            level['name'], results, synth_results, units, activity, power, final, level_renamed,
            level['activity'])
        levels.append((level['name'], level['title'], rows, summary_rows, totals))
        records += level_records
        print(f'{level["name"]}: {totals["flops"]} flops, {totals["held"]} hold, {totals["gated"]} to gate, '
              f'{totals["loaded"]} loaded every cycle, {totals["gated now"]} already gated, '
              f'{totals["synth"]} hold in the synthesis netlist')

    write_document(arguments.output, arguments.commit, levels)
    with open(arguments.banks, 'w') as handle:
        handle.write('level\tunit\tregister\tbits\tenable\tactive\tfraction_on\tactivity_pins\tpower_mw\tdecision\n')
        for record in records:
            handle.write('\t'.join(str(field) for field in record) + '\n')
    print(f'held registers: {arguments.output}')


if __name__ == '__main__':
    try:
        main()
    except QueryError as error:
        print(f'held registers: {error}', file=sys.stderr)
        sys.exit(1)
