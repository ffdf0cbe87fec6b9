#!/usr/bin/env python3

import argparse
import re
import sys
import time

from capture_states import Library, directed_states
from scan_chains import read_chains, read_instances

GATE_CELL = "sg13g2_slgcp_1"
SCAN_CELL = re.compile(r"sg13g2_sdf")
CLOCK_BUFFER = re.compile(r"sg13g2_buf_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
OUTPUT_PIN = re.compile(r"(X|Y|Q|Q_N|GCLK|L_HI|L_LO|A_DOUT\[\d+\]|chain_out\[\d+\]|dac_data\[\d+\]|status\[\d+\]|scan_out\[\d+\])$")
ANTENNA = re.compile(r"sg13g2_antenna")
MEMORY = re.compile(r"RM_IHPSG13_")
MEMORY_SIZE = re.compile(r"RM_IHPSG13_1P_(\d+)x(\d+)_")
MEMORY_ARRAY = "i_SRAM_1P_behavioral_bm_bist.memory"
MEMORY_PINS = ("A_CLK", "A_BIST_CLK", "A_MEN", "A_BIST_MEN", "A_BIST_EN")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
PORT_BIT = re.compile(r"([A-Za-z_]\w*)\[(\d+)\]$")
TESTBENCH_DESIGN = "scan_capture_tb.dut"
REPORTED_MISSES = 20


class Layout:
    """Components, ports and connections of one final DEF."""

    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.ports = set()
        self.port_direction = {}
        self.nets = {}
        self.pin_net = {}
        self.read(path)

    def read(self, path):
        section = None
        net = None
        collecting = False
        ended = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS") and line[0] != " ":
                    section = words[0]
                    continue
                if words[0] == "END":
                    section = None
                    ended = words[1:2] == ["DESIGN"]
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    self.masters[unescape(words[1])] = words[2]
                elif section == "PINS" and words[0] == "-":
                    self.ports.add(unescape(words[1]))
                    direction = re.search(r"\+ DIRECTION (\w+)", line)
                    if direction:
                        self.port_direction[unescape(words[1])] = direction.group(1)
                elif section == "NETS":
                    if words[0] == "-":
                        net = unescape(words[1])
                        self.nets[net] = []
                        line = line.split(None, 2)[2] if len(words) > 2 else ""
                        collecting = True
                    if collecting and net is not None:
                        text = re.split(r"(?:^|\s)[+;]", line, maxsplit=1)
                        for inst, pin in CONNECTION.findall(text[0]):
                            inst, pin = unescape(inst), unescape(pin)
                            self.nets[net].append((inst, pin))
                            self.pin_net[(inst, pin)] = net
                        if len(text) > 1:
                            collecting = False
        if not ended or not self.masters or not self.nets:
            raise ValueError(f"{path}: cut short, or no components or no nets")

    def net_of(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        if net is None:
            raise ValueError(f"{self.path}: {inst}/{pin} is on no net")
        return net

    def bank(self, gate):
        """Flops clocked by a gate, through the buffers of its subtree."""
        flops = []
        pending = [(self.net_of(gate, "GCLK"), (gate, "GCLK"))]
        while pending:
            net, driver = pending.pop()
            for inst, pin in self.nets[net]:
                if (inst, pin) == driver:
                    continue
                master = self.masters.get(inst, "a port" if inst == "PIN" else "an unknown cell")
                if CLOCK_BUFFER.match(master) and pin == "A":
                    pending.append((self.net_of(inst, "X"), (inst, "X")))
                elif SCAN_CELL.match(master) and pin == "CLK":
                    flops.append(inst)
                elif not ANTENNA.match(master):
                    raise ValueError(f"{self.path}: the clock of {gate} reaches {inst}/{pin} ({master}), "
                                     "which the check does not follow")
        return flops

    def driver(self, net):
        """The cell output or port that drives a net, through buffers and delay cells."""
        while True:
            drivers = [(inst, pin) for inst, pin in self.nets[net]
                       if (inst == "PIN" and pin == net) or (inst != "PIN" and OUTPUT_PIN.match(pin))]
            if len(drivers) != 1:
                raise ValueError(f"{self.path}: net {net} has {len(drivers)} drivers")
            inst, pin = drivers[0]
            if inst == "PIN" or not BUFFER.match(self.masters.get(inst, "")):
                return inst, pin
            net = self.net_of(inst, "A")

    def fed_by_memory(self, flop):
        """True where the flop's D is an SRAM output."""
        inst, _ = self.driver(self.net_of(flop, "D"))
        return bool(MEMORY.match(self.masters.get(inst, "")))


def unescape(name):
    return name.replace("\\", "")


def reference(scope, name, ports=()):
    """Hierarchical name of a net or instance of the netlist, seen from the testbench."""
    if name in ports:
        found = PORT_BIT.match(name)
        if found:
            return f"{scope}.{found.group(1)}[{found.group(2)}]"
    if SIMPLE_NAME.match(name):
        return f"{scope}.{name}"
    return f"{scope}.\\{name} "


def collect_level(layout, netlist, module, prefix, scope):
    """Gates with their enable nets and banks, and the scan flops of a level."""
    instances = read_instances(netlist, module)
    gates = sorted(name for name, master in layout.masters.items() if master == GATE_CELL)
    netlist_gates = sorted(name for name, cell in instances.items() if cell == GATE_CELL)
    if gates != netlist_gates:
        raise ValueError(f"{layout.path} has {len(gates)} clock gates and {netlist} {len(netlist_gates)}, "
                         "or they differ by name")
    if not gates:
        raise ValueError(f"{layout.path} has no clock gate")
    records = []
    owner = {}
    for gate in gates:
        bank = layout.bank(gate)
        if not bank:
            raise ValueError(f"{layout.path}: no flop below {gate}")
        enable = layout.net_of(gate, "GATE")
        name = prefix + gate.removesuffix(".u_cell")
        records.append({"name": name, "enable": enable, "prefix": prefix,
                        "flops": [prefix + flop for flop in bank],
                        "probe": reference(scope, enable, layout.ports)})
        for flop in bank:
            owner[prefix + flop] = name
    return records, owner


def prepare(arguments):
    chains = read_chains(arguments.chains)
    top = Layout(arguments.def_file)
    levels = [(top, arguments.netlist, arguments.module, "", TESTBENCH_DESIGN)]
    if arguments.tile_def:
        tile = Layout(arguments.tile_def)
        tiles = sorted(name for name, master in top.masters.items() if master == arguments.tile_module)
        if not tiles:
            raise ValueError(f"{arguments.def_file} holds no {arguments.tile_module}")
        for name in tiles:
            levels.append((tile, arguments.tile_netlist, arguments.tile_module, f"{name}/",
                           f"{TESTBENCH_DESIGN}.{name}"))

    gates = []
    owner = {}
    layouts = {}
    for layout, netlist, module, prefix, scope in levels:
        records, owners = collect_level(layout, netlist, module, prefix, scope)
        gates.extend(records)
        owner.update(owners)
        layouts[prefix] = (layout, scope)

    # Flops in shift order, chain by chain
    flops = []
    on_chain = set()
    for index in sorted(chains):
        for position, name in enumerate(chains[index]):
            tile, _, inner = name.partition("/")
            prefix, local = (tile + "/", inner) if inner and tile + "/" in layouts else ("", name)
            layout, scope = layouts[prefix]
            master = layout.masters.get(local)
            if master is None or not SCAN_CELL.match(master):
                raise ValueError(f"chain {index}: {name} is {master or 'not in the layout'}, not a scan flop")
            flops.append({"name": name, "chain": index, "position": position,
                          "gate": owner.get(name), "memory": layout.fed_by_memory(local),
                          "probe": reference(scope, local) + ".D"})
            on_chain.add(name)
    for gate in gates:
        off_chain = [flop for flop in gate["flops"] if flop not in on_chain]
        if off_chain:
            raise ValueError(f"{len(off_chain)} flops below {gate['name']} are on no chain, such as {off_chain[0]}")
    for prefix, (layout, _) in layouts.items():
        stray = [name for name, master in layout.masters.items() if SCAN_CELL.match(master)
                 and prefix + name not in on_chain and not name.startswith("spare_")]
        if stray:
            raise ValueError(f"{len(stray)} scan flops are on no chain, such as {prefix}{stray[0]}")
    if len(chains) != arguments.count:
        raise ValueError(f"{len(chains)} chains, where the level has {arguments.count}")

    # SRAM macros, whose tables are loaded before the first shift
    memories = []
    for name in sorted(name for name, master in top.masters.items() if MEMORY.match(master)):
        size = MEMORY_SIZE.match(top.masters[name])
        if not size or size.group(2) != "64":
            raise ValueError(f"{arguments.def_file}: {name} is a {top.masters[name]}, not a 64-bit SRAM")
        memories.append({"name": name, "master": top.masters[name], "words": int(size.group(1)),
                         "probe": reference(TESTBENCH_DESIGN, name)})
    if len(memories) != arguments.memories:
        raise ValueError(f"{arguments.def_file} holds {len(memories)} SRAMs, where the level has {arguments.memories}")

    write_tables(arguments.banks, arguments.flops, flops, gates)
    write_memories(arguments.memory_table, memories)
    gated = sum(len(gate["flops"]) for gate in gates)
    memory = sum(flop["memory"] for flop in flops)
    print(f"{arguments.module}: {len(chains)} chains ({', '.join(str(len(chains[c])) for c in sorted(chains))}), "
          f"{len(flops)} flops, {len(gates)} gates on {gated} of them, {memory} loaded from an SRAM")

    # Directed states
    fixed = {}
    for setting in arguments.fixed:
        port, _, bit = setting.partition("=")
        if bit not in ("0", "1"):
            raise ValueError(f"--fixed {setting}: expected PORT=0 or PORT=1")
        fixed[port] = bit == "1"
    scopes = {"": (top, None, None)}
    for layout, _, _, prefix, _ in levels[1:]:
        scopes[prefix] = (layout, "", prefix.removesuffix("/"))
    started = time.monotonic()
    patterns, missing = directed_states(Library(arguments.liberty), scopes, flops, gates, fixed,
                                        arguments.driven, arguments.seed,
                                        lambda text: print(f"{arguments.module}: {text}"))
    write_states(arguments.states, arguments.targets, patterns, missing, gates)
    write_design(arguments.design, chains, flops, gates, len(patterns), memories)
    placed = sum(len(pattern["targets"]) for pattern in patterns)
    print(f"{arguments.module}: {len(patterns)} directed patterns for {placed} of {placed + len(missing)} "
          f"targets, in {time.monotonic() - started:.0f} s")
    for target, reason in missing:
        print(f"{arguments.module}: no directed state for {gates[target['gate']]['name']} "
              f"{target['kind']}: {reason}")
    return 0


def write_states(states_path, targets_path, patterns, missing, gates):
    """The directed patterns for the testbench, and what each one aims at."""
    with open(states_path, "w") as stream:
        for number, pattern in enumerate(patterns):
            stream.write(f"pattern {number}\n")
            stream.write("state " + "".join("1" if bit else "0" for bit in reversed(pattern["state"])) + "\n")
            for port, word in pattern["inputs"].items():
                stream.write(f"input {port} " + "".join("1" if bit else "0" for bit in reversed(word)) + "\n")
            stream.write("end\n")
    with open(targets_path, "w") as stream:
        stream.write("pattern\tgate\tname\tkind\treason\n")
        for number, pattern in enumerate(patterns):
            for target in pattern["targets"]:
                stream.write(f"{number}\t{target['gate']}\t{gates[target['gate']]['name']}\t{target['kind']}\t-\n")
        for target, reason in missing:
            stream.write(f"-\t{target['gate']}\t{gates[target['gate']]['name']}\t{target['kind']}\t{reason}\n")


def write_design(path, chains, flops, gates, directed, memories):
    index = {gate["name"]: number for number, gate in enumerate(gates)}
    lengths = [len(chains[c]) for c in sorted(chains)]
    owners = [index[flop["gate"]] if flop["gate"] else -1 for flop in flops]
    with open(path, "w") as stream:
        stream.write("package scan_capture_design;\n\n")
        stream.write(f"  localparam int CHAINS = {len(lengths)};\n")
        stream.write(f"  localparam int FLOPS = {len(flops)};\n")
        stream.write(f"  localparam int GATES = {len(gates)};\n")
        stream.write(f"  localparam int DIRECTED = {directed};\n")
        stream.write(f"  localparam int MEMORIES = {len(memories)};\n")
        stream.write(f"  localparam int MEMORY_SLOTS = {max(len(memories), 1)};\n")
        stream.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        stream.write(array("FLOP_GATE", "FLOPS", owners))
        stream.write(array("FLOP_FROM_MEMORY", "FLOPS", [int(flop["memory"]) for flop in flops]))
        stream.write("\nendpackage\n\n")
        stream.write("module scan_capture_probes;\n\n")
        stream.write("  import scan_capture_design::*;\n\n")
        stream.write("  wire [FLOPS-1:0] data;\n")
        stream.write("  wire [GATES-1:0] enable;\n\n")
        for number, flop in enumerate(flops):
            stream.write(f"  assign data[{number}] = {flop['probe']};\n")
        stream.write("\n")
        for number, gate in enumerate(gates):
            stream.write(f"  assign enable[{number}] = {gate['probe']};\n")
        write_memory_probes(stream, memories)
        stream.write("\nendmodule\n")


def write_memory_probes(stream, memories):
    """Clock and enable pins of every SRAM, and tasks that load its table
    before the first shift and count the words changed after the last."""
    stream.write("\n  // SRAM PINS\n")
    names = {"A_CLK": "memory_clock", "A_BIST_CLK": "memory_test_clock", "A_MEN": "memory_enable",
             "A_BIST_MEN": "memory_test_enable", "A_BIST_EN": "memory_test_select"}
    for pin in MEMORY_PINS:
        stream.write(f"  wire [MEMORY_SLOTS-1:0] {names[pin]};\n")
    stream.write("\n")
    for number, memory in enumerate(memories):
        for pin in MEMORY_PINS:
            stream.write(f"  assign {names[pin]}[{number}] = {memory['probe']}.{pin};\n")
    if not memories:
        for pin in MEMORY_PINS:
            stream.write(f"  assign {names[pin]}[0] = 1'b0;\n")

    stream.write("\n  // TABLES\n")
    stream.write("  function automatic logic [63:0] table_word(int memory, int word);\n"
                 "    logic [15:0] low = 16'(word);\n"
                 "    return {8'hA5, 8'(memory), low, ~low, 16'(word * 16'h9E37) ^ 16'(memory * 16'h3C5A)};\n"
                 "  endfunction\n\n")
    stream.write("  task automatic load_tables();\n")
    for number, memory in enumerate(memories):
        stream.write(f"    for (int word = 0; word < {memory['words']}; word++) begin\n"
                     f"      {memory['probe']}.{MEMORY_ARRAY}[word] = table_word({number}, word);\n"
                     f"    end\n")
    stream.write("  endtask\n\n")
    stream.write("  task automatic compare_tables(int results);\n"
                 "    int changed;\n"
                 "    int first;\n")
    for number, memory in enumerate(memories):
        stream.write(f"    changed = 0;\n"
                     f"    first = -1;\n"
                     f"    for (int word = 0; word < {memory['words']}; word++) begin\n"
                     f"      if ({memory['probe']}.{MEMORY_ARRAY}[word] !== table_word({number}, word)) begin\n"
                     f"        changed++;\n"
                     f"        if (first < 0) first = word;\n"
                     f"      end\n"
                     f"    end\n"
                     f"    $fdisplay(results, \"table %0d %0d %0d %0d\", {number}, {memory['words']}, changed, first);\n")
    stream.write("  endtask\n")


def write_memories(path, memories):
    with open(path, "w") as stream:
        stream.write("memory\tname\tmaster\twords\n")
        for number, memory in enumerate(memories):
            stream.write(f"{number}\t{memory['name']}\t{memory['master']}\t{memory['words']}\n")


def array(name, size, values):
    rows = [", ".join(map(str, values[start:start + 32])) for start in range(0, len(values), 32)]
    body = ",\n    ".join(rows)
    return f"  localparam int {name} [{size}] = '{{\n    {body}\n  }};\n"


def write_tables(banks_path, flops_path, flops, gates):
    with open(banks_path, "w") as stream:
        stream.write("gate\tname\tenable\tflops\n")
        for number, gate in enumerate(gates):
            stream.write(f"{number}\t{gate['name']}\t{gate['enable']}\t{len(gate['flops'])}\n")
    with open(flops_path, "w") as stream:
        stream.write("flop\tchain\tposition\tname\tgate\tmemory\n")
        for number, flop in enumerate(flops):
            stream.write(f"{number}\t{flop['chain']}\t{flop['position']}\t{flop['name']}\t"
                         f"{flop['gate'] or '-'}\t{int(flop['memory'])}\n")


# VERDICT
RECORDS = {
    "bank": re.compile(r"bank (\d+) (\d+) ([01x]) (\d+) (\d+) (\d+)$"),
    "free": re.compile(r"free (\d+) (\d+) (\d+) (\d+) (\d+)$"),
    "unknown": re.compile(r"unknown (\d+) (\d+)$"),
    "mismatch": re.compile(r"mismatch (\d+) (\d+) ([01xz]) ([01xz])$"),
    "access": re.compile(r"access (\d+) (A_MEN|A_BIST_MEN|A_BIST_EN) (\d+) (\d+) (\d+) (-1|\d+)$"),
    "clock": re.compile(r"clock (\d+) (\d+) (\d+)$"),
    "table": re.compile(r"table (\d+) (\d+) (\d+) (-1|\d+)$"),
    "patterns": re.compile(r"patterns (\d+) (\d+)$"),
}
ACCESS_PINS = ("A_MEN", "A_BIST_MEN", "A_BIST_EN")


def read_table(path, columns):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            raise ValueError(f"{path}: header {header}, expected {columns}")
        rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    for number, row in enumerate(rows):
        if len(row) != len(columns) or row[0] != str(number):
            raise ValueError(f"{path}: unreadable row {number + 1}: {row}")
    return rows


def read_exceptions(path, level, names):
    """Banks of the level that capture cannot show holding or loading, with the reason."""
    listed = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 3)
            if len(fields) < 4 or fields[2] not in ("holding", "loading"):
                raise ValueError(f"{path}:{number}: expected LEVEL BANK holding|loading REASON: {line.rstrip()}")
            if fields[0] != level:
                continue
            if fields[1] not in names:
                raise ValueError(f"{path}:{number}: {level} has no bank {fields[1]}")
            listed[(fields[1], fields[2])] = fields[3].strip()
    return listed


def verdict(arguments):
    level = arguments.level
    gates = read_table(arguments.banks, ["gate", "name", "enable", "flops"])
    flops = read_table(arguments.flops, ["flop", "chain", "position", "name", "gate", "memory"])
    sizes = [int(row[3]) for row in gates]
    names = [row[1] for row in gates]
    free_flops = sum(row[4] == "-" for row in flops)
    memories = read_table(arguments.memory_table, ["memory", "name", "master", "words"])
    listed = read_exceptions(arguments.exceptions, level, set(names))

    # Directed targets
    aims = []
    unreached = {}
    with open(arguments.targets) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["pattern", "gate", "name", "kind", "reason"]:
            raise ValueError(f"{arguments.targets}: header {header}")
        for number, line in enumerate(stream, 2):
            row = line.rstrip("\n").split("\t")
            if len(row) != 5 or not row[1].isdigit() or int(row[1]) >= len(gates) \
                    or names[int(row[1])] != row[2] or row[3] not in ("holding", "loading"):
                raise ValueError(f"{arguments.targets}:{number}: unreadable row: {line.rstrip()}")
            if row[0] == "-":
                unreached[(int(row[1]), row[3])] = row[4]
            elif row[0].isdigit():
                aims.append((int(row[0]), int(row[1]), row[3]))
            else:
                raise ValueError(f"{arguments.targets}:{number}: unreadable row: {line.rstrip()}")
    directed = max((pattern for pattern, _, _ in aims), default=-1) + 1

    banks = {}
    free = {}
    unknown = []
    mismatches = []
    access = {}
    clocks = {}
    tables = {}
    patterns = None
    with open(arguments.results) as stream:
        lines = [line.rstrip("\n") for line in stream]
    for number, line in enumerate(lines, 1):
        kind = line.split(" ", 1)[0]
        found = RECORDS.get(kind, re.compile("^$")).match(line)
        if not found or patterns is not None:
            raise ValueError(f"{arguments.results}:{number}: unparsed line: {line}")
        fields = found.groups()
        if kind == "bank":
            pattern, gate = int(fields[0]), int(fields[1])
            if gate >= len(gates) or (pattern, gate) in banks or int(fields[3]) != sizes[gate]:
                raise ValueError(f"{arguments.results}:{number}: bank record out of place: {line}")
            banks[(pattern, gate)] = (fields[2], int(fields[4]), int(fields[5]))
        elif kind == "free":
            pattern = int(fields[0])
            if pattern in free or int(fields[1]) != free_flops:
                raise ValueError(f"{arguments.results}:{number}: free record out of place: {line}")
            free[pattern] = (int(fields[2]), int(fields[3]), int(fields[4]))
        elif kind == "unknown":
            if int(fields[1]) >= len(flops):
                raise ValueError(f"{arguments.results}:{number}: no flop {fields[1]}: {line}")
            unknown.append((int(fields[0]), int(fields[1])))
        elif kind == "mismatch":
            if int(fields[1]) >= len(flops):
                raise ValueError(f"{arguments.results}:{number}: no flop {fields[1]}: {line}")
            mismatches.append(fields)
        elif kind == "access":
            memory = int(fields[0])
            if memory >= len(memories) or (memory, fields[1]) in access:
                raise ValueError(f"{arguments.results}:{number}: access record out of place: {line}")
            access[(memory, fields[1])] = (int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5]))
        elif kind == "clock":
            memory = int(fields[0])
            if memory >= len(memories) or memory in clocks:
                raise ValueError(f"{arguments.results}:{number}: clock record out of place: {line}")
            clocks[memory] = (int(fields[1]), int(fields[2]))
        elif kind == "table":
            memory = int(fields[0])
            if memory >= len(memories) or memory in tables or fields[1] != memories[memory][3]:
                raise ValueError(f"{arguments.results}:{number}: table record out of place: {line}")
            tables[memory] = (int(fields[2]), int(fields[3]))
        else:
            patterns = (int(fields[0]), int(fields[1]))
    if patterns is None:
        raise ValueError(f"{arguments.results}: no closing line, so the run did not end")
    if patterns != (arguments.patterns, directed):
        raise ValueError(f"{arguments.results}: {patterns[0]} random and {patterns[1]} directed patterns, "
                         f"where {arguments.patterns} and {directed} were asked for")
    random_patterns = arguments.patterns
    patterns = random_patterns + directed
    if sorted(free) != list(range(patterns)) \
            or len(banks) != patterns * len(gates):
        raise ValueError(f"{arguments.results}: records of {len(free)} patterns and {len(banks)} banks, "
                         f"for {patterns} patterns of {len(gates)} gates")
    if len(clocks) != len(memories) or len(tables) != len(memories) \
            or len(access) != len(memories) * len(ACCESS_PINS):
        raise ValueError(f"{arguments.results}: clock, table and access records of {len(clocks)}, {len(tables)} "
                         f"and {len(access) / len(ACCESS_PINS):g} SRAMs, for {len(memories)}")

    # SRAM read data banks, every flop of which loads an SRAM output, must
    # hold in every capture. They are never seen loading, and are seen
    # holding on the unknown outputs of the untouched SRAMs.
    read_data = {int(row[0]) for row in gates
                 if all(flop[5] == "1" for flop in flops if flop[4] == row[1])}

    # Each fault is one fixed line, with its figures on the next
    faults = []
    seen = {"0": set(), "1": set()}
    seen_random = {"0": set(), "1": set()}
    for gate, row in enumerate(gates):
        records = [banks[(pattern, gate)] for pattern in range(patterns)]
        for enable, wrong_text in (("0", "loaded with its enable off"), ("1", "held with its enable on")):
            wrong = [(pattern, record[2]) for pattern, record in enumerate(records)
                     if record[0] == enable and record[2]]
            if wrong:
                faults.append((f"{row[1]} {wrong_text}",
                               f"first in pattern {wrong[0][0]} on {wrong[0][1]} of {sizes[gate]} flops, "
                               f"in {len(wrong)} of {patterns} patterns"))
        opened = [pattern for pattern, record in enumerate(records) if record[0] == "1"]
        if gate in read_data and opened:
            faults.append((f"{row[1]}, an SRAM read data bank, had its enable on in capture",
                           f"net {row[2]}, first in pattern {opened[0]}, in {len(opened)} of {patterns} patterns"))
        unknown_enable = [pattern for pattern, record in enumerate(records) if record[0] == "x"]
        if unknown_enable:
            faults.append((f"{row[1]} has an unknown enable at capture",
                           f"net {row[2]}, first in pattern {unknown_enable[0]}, "
                           f"in {len(unknown_enable)} of {patterns} patterns"))
        for pattern, (enable, differing, wrong) in enumerate(records):
            if enable in seen and differing and not wrong:
                seen[enable].add(gate)
                if pattern < random_patterns:
                    seen_random[enable].add(gate)
    free_wrong = [(pattern, free[pattern][1]) for pattern in range(patterns) if free[pattern][1]]
    if free_wrong:
        faults.append(("free flops missed their D",
                       f"first in pattern {free_wrong[0][0]} on {free_wrong[0][1]} flops, "
                       f"in {len(free_wrong)} of {patterns} patterns"))
    if unknown:
        from_memory = sum(flops[flop][5] == "1" for _, flop in unknown)
        faults.append(("flops loaded an unknown D",
                       f"{len(unknown)} times, {from_memory} of them from an SRAM, "
                       f"first {flops[unknown[0][1]][3]} in pattern {unknown[0][0]}"))

    # SRAMs untouched in shift and capture
    for memory, row in enumerate(memories):
        edges, test_edges = clocks[memory]
        if not edges and not test_edges:
            faults.append((f"{row[1]} saw no clock edge", "so its enables were never judged"))
        for pin in ACCESS_PINS:
            samples, shift, capture, first = access[(memory, pin)]
            state = "not 0" if pin == "A_BIST_EN" else "high or unknown"
            if shift or capture:
                faults.append((f"{row[1]} {pin} {state} in shift or capture",
                               f"{shift} times in shift and {capture} in capture of {samples}, "
                               f"first in pattern {first}"))
        changed, first = tables[memory]
        if changed:
            faults.append((f"{row[1]} table changed", f"{changed} of {row[3]} words, first word {first}"))

    # Every bank seen both ways, or listed with its reason
    words = {"0": ("holding", "holding with its enable off"), "1": ("loading", "loading with its enable on")}
    for enable, (kind, text) in words.items():
        for gate, name in enumerate(names):
            reason = listed.get((name, kind))
            if gate in seen[enable] and reason is not None:
                faults.append((f"{name} is listed as never seen {kind}, but was seen {text}",
                               f"listed as: {reason}"))
            elif gate not in seen[enable] and reason is None and not (gate in read_data and kind == "loading"):
                why = unreached.get((gate, kind), "the directed pattern aimed at it missed")
                faults.append((f"{name} was never seen {text}", f"directed states: {why}"))

    # Directed patterns that missed their aim are the model's errors, and
    # show only where no other pattern saw the bank
    missed = []
    for pattern, gate, kind in aims:
        enable, differing, wrong = banks[(random_patterns + pattern, gate)]
        if enable != ("1" if kind == "loading" else "0") or not differing or wrong:
            missed.append((pattern, gate, kind))

    # Report
    prefix = f"check-scan-capture: {level}:"
    memory_unknown = sum(free[pattern][2] for pattern in range(patterns))
    if memory_unknown != sum(flops[flop][5] == "1" for _, flop in unknown):
        raise ValueError(f"{arguments.results}: {memory_unknown} unknown bits from the SRAMs counted, "
                         f"but not as many unknown records")
    print(f"{prefix} {random_patterns} random and {directed} directed patterns, {len(gates)} gates on "
          f"{sum(sizes)} flops, {free_flops} free flops")
    print(f"{prefix} banks seen holding with the enable off {len(seen['0'])} of {len(gates)} "
          f"({len(seen_random['0'])} in the random patterns), loading with it on {len(seen['1'])} of "
          f"{len(gates)} ({len(seen_random['1'])})")
    print(f"{prefix} directed patterns met {len(aims) - len(missed)} of {len(aims)} aims, "
          f"{len(unreached)} banks and ways had no directed state")
    print(f"{prefix} SRAM read data banks, which must hold: "
          f"{', '.join(names[gate] for gate in sorted(read_data)) or 'none'}")
    for pattern, gate, kind in missed[:REPORTED_MISSES]:
        print(f"{prefix} directed pattern {pattern} missed {names[gate]} {kind}")
    if len(missed) > REPORTED_MISSES:
        print(f"{prefix} and {len(missed) - REPORTED_MISSES} more misses")
    if not free_wrong:
        print(f"{prefix} free flops loaded D in every pattern")
    print(f"{prefix} unknown D loaded {len(unknown)} times, {memory_unknown} of them from the SRAMs")
    for memory, row in enumerate(memories):
        counts = ", ".join(f"{pin} {sum(access[(memory, pin)][1:3])}" for pin in ACCESS_PINS)
        print(f"{prefix} {row[1]}: {clocks[memory][0]} A_CLK and {clocks[memory][1]} A_BIST_CLK edges, "
              f"times an SRAM enable was not low or A_BIST_EN not 0: {counts}, "
              f"{tables[memory][0]} of {row[3]} table words changed")
    for (name, kind), reason in sorted(listed.items()):
        print(f"{prefix} listed as never seen {kind}: {name} ({reason})")
    for enable, word in (("1", "on"), ("0", "off")):
        never = [row[1] for gate, row in enumerate(gates) if gate not in seen[enable]]
        if never:
            print(f"{prefix} never seen {word} ({len(never)}): {', '.join(never)}")
    for pattern, flop, expected, got in mismatches[:10]:
        row = flops[int(flop)]
        print(f"{prefix} pattern {pattern}, chain {row[1]} position {row[2]} ({row[3]}, bank {row[4]}): "
              f"unloaded {got}, expected {expected}")
    with open(arguments.table, "w") as stream:
        stream.write("gate\tflops\tpatterns_on\tpatterns_off\tseen_on\tseen_off\n")
        for gate, row in enumerate(gates):
            on = sum(banks[(pattern, gate)][0] == "1" for pattern in range(patterns))
            off = sum(banks[(pattern, gate)][0] == "0" for pattern in range(patterns))
            stream.write(f"{row[1]}\t{sizes[gate]}\t{on}\t{off}\t{int(gate in seen['1'])}\t"
                         f"{int(gate in seen['0'])}\n")
    for line, figures in faults:
        print(f"{prefix} {line}")
        print(f"{prefix}   {figures}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--chains", required=True)
    setup.add_argument("--def", dest="def_file", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--module", required=True)
    setup.add_argument("--count", type=int, required=True, help="chains that the level must have")
    setup.add_argument("--tile-module")
    setup.add_argument("--tile-def")
    setup.add_argument("--tile-netlist")
    setup.add_argument("--design", required=True, help="package and probes for the testbench")
    setup.add_argument("--banks", required=True)
    setup.add_argument("--flops", required=True)
    setup.add_argument("--memories", type=int, required=True, help="SRAMs that the level must have")
    setup.add_argument("--memory-table", required=True, help="the SRAMs, in the testbench's order")
    setup.add_argument("--liberty", required=True, help="the standard cells' functions")
    setup.add_argument("--fixed", nargs="*", default=[], help="ports held in capture, as PORT=BIT")
    setup.add_argument("--driven", nargs="*", default=[], help="ports that each pattern sets")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--states", required=True, help="directed patterns for the testbench")
    setup.add_argument("--targets", required=True, help="the banks each directed pattern aims at")

    judge = commands.add_parser("verdict")
    judge.add_argument("--level", required=True)
    judge.add_argument("--banks", required=True)
    judge.add_argument("--flops", required=True)
    judge.add_argument("--memory-table", required=True, help="the SRAMs, in the testbench's order")
    judge.add_argument("--results", required=True)
    judge.add_argument("--patterns", type=int, required=True, help="random patterns")
    judge.add_argument("--targets", required=True, help="the directed patterns' aims")
    judge.add_argument("--exceptions", required=True, help="banks that capture cannot show, with reasons")
    judge.add_argument("--table", required=True, help="patterns on and off by bank")

    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            if bool(arguments.tile_def) != bool(arguments.tile_netlist) or \
                    bool(arguments.tile_def) != bool(arguments.tile_module):
                raise ValueError("--tile-module, --tile-def and --tile-netlist go together")
            return prepare(arguments)
        return verdict(arguments)
    except (OSError, ValueError) as error:
        print(f"check-scan-capture: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
