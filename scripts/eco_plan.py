#!/usr/bin/env python3
"""Turn an ECO plan into an edited netlist on the spare cells of a routed top.

The plan names each new gate by function, the kind of spare cell and the
clusters it may come from. The nearest free spare of that kind to the cells
that the gate meets is taken, so no location is typed into the plan.
"""
import argparse
import collections
import fnmatch
import math
import re
import sys

SPARE_PATTERN = re.compile(r"^(spare_[a-z0-9]+(?:_[0-9]+)+?)_([a-z0-9]+)_([0-9]+)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
GATE_OUTPUTS = {"inv": "Y", "buf": "X", "and2": "X", "nand2": "Y", "nor2": "Y", "nor2b": "Y",
                "a21oi": "Y", "a22oi": "Y", "a221oi": "Y", "o21ai": "Y", "mux2": "X"}
FLOP_KIND = "sdfrbpq"
FLOP_PINS = ("D", "SCD", "SCE", "CLK", "RESET_B")


class PlanError(Exception):
    pass


# NETLIST
class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        start = self.text.index(";", self.text.index("module ")) + 1
        self.instances = {}
        self.order = []
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(self.text, start):
            master, raw_name, body = match.group(1), match.group(2), match.group(3)
            if master in ("input", "output", "wire", "inout", "assign", "endmodule"):
                continue
            name = raw_name.strip().lstrip("\\")
            pins = collections.OrderedDict()
            for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
            self.instances[name] = {"master": master, "pins": pins, "span": match.span()}
            self.order.append(name)
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name in self.order:
            for pin, net in self.instances[name]["pins"].items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net_of(self, reference):
        name, pin = reference.rsplit("/", 1)
        if name not in self.instances:
            raise PlanError(f"no instance {name}")
        pins = self.instances[name]["pins"]
        if pin not in pins:
            raise PlanError(f"{name} has no pin {pin}")
        return pins[pin]

    def has_net(self, net):
        return net in self.driver or net in self.loads


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


# PLACEMENT
def read_locations(path):
    locations = {}
    units = 1000.0
    section = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not locations:
        raise PlanError(f"{path}: no placed components")
    return locations


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# PLAN
Entry = collections.namedtuple("Entry", "line kind name master clusters pins")


def read_plan(path):
    entries = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        kind = words[0]
        try:
            if kind == "gate":
                name, master = words[1], words[2]
                clusters = [w for w in words[3:] if "=" not in w]
                pins = dict(w.split("=", 1) for w in words[3:] if "=" in w)
                if master not in GATE_OUTPUTS:
                    raise PlanError(f"unknown spare kind {master}")
                entries.append(Entry(number, kind, name, master, clusters, pins))
            elif kind == "flop":
                name = words[1]
                clusters = [w for w in words[2:] if "=" not in w]
                pins = dict(w.split("=", 1) for w in words[2:] if "=" in w)
                entries.append(Entry(number, kind, name, FLOP_KIND, clusters, pins))
            elif kind == "move":
                entries.append(Entry(number, kind, words[1], None, [], {"net": words[2]}))
            else:
                raise PlanError(f"unknown entry {kind}")
        except (IndexError, ValueError) as error:
            raise PlanError(f"{path}:{number}: unreadable line ({error})")
    return entries


class Editor:
    def __init__(self, netlist, locations, chains, prefix):
        self.netlist = netlist
        self.locations = locations
        self.chains = chains
        self.prefix = prefix
        self.used = {}            # plan name -> spare instance
        self.connections = []     # (instance, pin, old net, new net)
        self.new_nets = []
        self.notes = []
        self.declared = set()
        self.free = collections.defaultdict(list)
        for name, instance in netlist.instances.items():
            match = SPARE_PATTERN.match(name)
            if match and self.all_inputs_tied(name):
                self.free[(match.group(1), match.group(2))].append(name)

    def all_inputs_tied(self, name):
        for pin, net in self.netlist.instances[name]["pins"].items():
            if pin in OUTPUT_PINS:
                if net:
                    return False
                continue
            driver = self.netlist.driver.get(net)
            if not driver or not self.netlist.instances[driver[0]]["master"].startswith("sg13g2_tielo"):
                return False
        return True

    def output_net(self, plan_name):
        return self.prefix + plan_name

    def resolve(self, token, line):
        if token.startswith("pin:"):
            return self.netlist.net_of(token[4:])
        if token in self.declared:
            return self.output_net(token)
        if self.netlist.has_net(token):
            return token
        raise PlanError(f"plan line {line}: {token} is neither a net nor an earlier plan cell")

    def location_of_net(self, net):
        for name, driver in ((n, d) for n, d in self.used.items()):
            if self.output_net(name) == net:
                return self.locations[driver]
        driver = self.netlist.driver.get(net)
        if driver and driver[0] in self.locations:
            return self.locations[driver[0]]
        return None

    def pick(self, entry, anchors):
        candidates = []
        for (cluster, kind), names in self.free.items():
            if kind == entry.master and any(fnmatch.fnmatchcase(cluster, c) for c in entry.clusters):
                candidates.extend(names)
        if not candidates:
            raise PlanError(f"plan line {entry.line}: no free {entry.master} in {' '.join(entry.clusters)}")
        point = centroid(anchors) if anchors else centroid([self.locations[c] for c in candidates])
        best = min(candidates, key=lambda name: (distance(self.locations[name], point), name))
        match = SPARE_PATTERN.match(best)
        self.free[(match.group(1), match.group(2))].remove(best)
        return best

    def connect(self, instance, pin, net):
        pins = self.netlist.instances[instance]["pins"]
        old = pins.get(pin)
        if pin not in pins and not (pin in OUTPUT_PINS and SPARE_PATTERN.match(instance)):
            raise PlanError(f"{instance} has no pin {pin}")
        self.connections.append((instance, pin, old, net))
        pins[pin] = net

    def gate(self, entry, moves):
        inputs = {pin: self.resolve(token, entry.line) for pin, token in entry.pins.items()}
        anchors = [p for p in (self.location_of_net(net) for net in inputs.values()) if p]
        anchors += [self.locations[m.name.rsplit("/", 1)[0]] for m in moves.get(entry.name, [])]
        spare = self.pick(entry, anchors)
        instance = self.netlist.instances[spare]
        expected = sorted(p for p in instance["pins"] if p not in OUTPUT_PINS)
        if sorted(inputs) != expected:
            raise PlanError(f"plan line {entry.line}: {entry.master} takes {' '.join(expected)}")
        for pin, net in inputs.items():
            self.connect(spare, pin, net)
        self.used[entry.name] = spare
        net = self.output_net(entry.name)
        self.new_nets.append(net)
        self.connect(spare, GATE_OUTPUTS[entry.master], net)
        return spare

    def nearest_leaf(self, point, pattern, pin, source=None):
        best = None
        for net, loads in self.netlist.loads.items():
            if not fnmatch.fnmatchcase(net, pattern):
                continue
            if len(loads) > self.leaf_loads or not all(p == pin for _, p in loads):
                continue
            if not all(FLOP_KIND in self.netlist.instances[name]["master"] for name, _ in loads):
                continue
            if source and self.inversions_to(net, source) % 2:
                continue
            driver = self.netlist.driver.get(net)
            if not driver or driver[0] not in self.locations or \
                    self.netlist.instances[driver[0]]["master"].startswith("sg13g2_tie"):
                continue
            spread = distance(self.locations[driver[0]], point)
            if best is None or (spread, net) < best:
                best = (spread, net)
        if best is None:
            raise PlanError(f"no leaf {pattern} with fewer than 8 loads on {pin}")
        return best[1]

    # Inverters between a net and a port, through buffers and inverters alone
    def inversions_to(self, net, port):
        count = 0
        while net != port:
            driver = self.netlist.driver.get(net)
            if not driver:
                return 1
            master = self.netlist.instances[driver[0]]["master"]
            if re.match(r"sg13g2_inv_", master):
                count += 1
            elif not re.match(r"sg13g2_buf_", master):
                return 1
            net = self.netlist.instances[driver[0]]["pins"]["A"]
        return count

    def flop(self, entry, moves):
        inputs = {pin: token for pin, token in entry.pins.items() if pin != "chain"}
        data = self.resolve(inputs.pop("D"), entry.line)
        anchors = [p for p in [self.location_of_net(data)] if p]
        anchors += [self.locations[m.name.rsplit("/", 1)[0]] for m in moves.get(entry.name, [])]
        spare = self.pick(entry, anchors)
        point = self.locations[spare]
        self.used[entry.name] = spare
        net = self.output_net(entry.name)
        self.new_nets.append(net)
        self.connect(spare, "Q", net)
        self.connect(spare, "D", data)
        for pin in ("CLK", "RESET_B", "SCE"):
            token = inputs.pop(pin)
            if token.startswith("leaf:"):
                pattern, _, source = token[5:].partition("@")
                chosen = self.nearest_leaf(point, pattern, pin, source or None)
                self.notes.append(f"{spare}/{pin} joins {chosen}")
                self.connect(spare, pin, chosen)
            else:
                self.connect(spare, pin, self.resolve(token, entry.line))
        if inputs:
            raise PlanError(f"plan line {entry.line}: unknown pins {' '.join(inputs)}")
        self.join_chain(spare, entry.pins.get("chain"), net)
        return spare

    def join_chain(self, spare, clock_net_pattern, output):
        point = self.locations[spare]
        best = None
        for index, members in self.chains.items():
            for first, second in zip(members, members[1:]):
                if "/" in first or "/" in second or fnmatch.fnmatchcase(first, "*first_stage*"):
                    continue
                clock = self.netlist.instances[second]["pins"].get("CLK", "")
                if clock_net_pattern and not fnmatch.fnmatchcase(clock, clock_net_pattern):
                    continue
                cost = (distance(self.locations[first], point) + distance(point, self.locations[second])
                        - distance(self.locations[first], self.locations[second]))
                if best is None or (cost, index, first) < best[:3]:
                    best = (cost, index, first, second)
        if best is None:
            raise PlanError(f"no chain link for {spare}")
        cost, index, first, second = best
        scan_in = self.netlist.instances[second]["pins"]["SCD"]
        self.connect(spare, "SCD", scan_in)
        self.connect(second, "SCD", output)
        members = self.chains[index]
        members.insert(members.index(second), spare)
        self.notes.append(f"{spare} joins chain {index} between {first} and {second} ({cost:.1f} um longer)")

    def apply(self, entries):
        moves = collections.defaultdict(list)
        self.declared = {entry.name for entry in entries if entry.kind in ("gate", "flop")}
        for entry in entries:
            if entry.kind == "move":
                moves[entry.pins["net"]].append(entry)
        for entry in entries:
            if entry.kind == "gate":
                self.gate(entry, moves)
            elif entry.kind == "flop":
                self.flop(entry, moves)
        for entry in entries:
            if entry.kind == "move":
                instance, pin = entry.name.rsplit("/", 1)
                if instance not in self.netlist.instances:
                    raise PlanError(f"plan line {entry.line}: no instance {instance}")
                self.connect(instance, pin, self.resolve(entry.pins["net"], entry.line))

    def check_fanout(self, limit):
        loads = collections.Counter()
        for instance in self.netlist.instances.values():
            for pin, net in instance["pins"].items():
                if pin not in OUTPUT_PINS and net:
                    loads[net] += 1
        touched = {c[3] for c in self.connections}
        over = sorted(net for net in touched if loads[net] > limit)
        if over:
            raise PlanError(f"nets over {limit} loads: {' '.join(over)}")
        unread = sorted(net for net in self.new_nets if not loads[net])
        if unread:
            raise PlanError(f"new nets that nothing reads: {' '.join(unread)}")
        return {net: loads[net] for net in touched}

    def write_netlist(self, path):
        text = self.netlist.text
        edits = []
        touched = sorted({c[0] for c in self.connections},
                         key=lambda name: self.netlist.instances[name]["span"][0])
        for name in touched:
            instance = self.netlist.instances[name]
            pins = ",\n    ".join(f".{pin}({escape(net) if net else ''})" for pin, net in instance["pins"].items())
            edits.append((instance["span"], f" {instance['master']} {escape(name)} ({pins});"))
        out = []
        last = 0
        for (start, end), replacement in sorted(edits):
            out.append(text[last:start])
            out.append("\n" + replacement if not text[start] == "\n" else replacement)
            last = end
        out.append(text[last:])
        result = "".join(out)
        declarations = "".join(f" wire {escape(net)};\n" for net in self.new_nets)
        header_end = result.index(";", result.index("module ")) + 1
        first_wire = result.find("\n wire ", header_end)
        insert_at = first_wire + 1 if first_wire >= 0 else header_end + 1
        result = result[:insert_at] + declarations + result[insert_at:]
        with open(path, "w") as sink:
            sink.write(result)


def read_chains(path):
    chains = collections.OrderedDict()
    for raw in open(path):
        words = raw.split()
        if len(words) != 2 or not words[0].isdigit():
            raise PlanError(f"{path}: unreadable line {raw.strip()!r}")
        chains.setdefault(int(words[0]), []).append(words[1])
    return chains


def tied_pins(editor):
    rows = []
    for spare in editor.used.values():
        for pin, net in editor.netlist.instances[spare]["pins"].items():
            driver = editor.netlist.driver.get(net)
            if pin not in OUTPUT_PINS and driver and \
                    editor.netlist.instances[driver[0]]["master"].startswith("sg13g2_tielo"):
                rows.append(f"{spare}/{pin}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist of the start")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--leaf-loads", type=int, default=7,
                        help="most loads of a clock, reset or scan enable leaf that a flop may join")
    parser.add_argument("--edited", required=True, help="netlist with the spares rewired")
    parser.add_argument("--connections", required=True, help="instance, pin, old and new net of each change")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        editor = Editor(netlist, read_locations(arguments.def_file), read_chains(arguments.chains), arguments.prefix)
        editor.leaf_loads = arguments.leaf_loads
        editor.apply(read_plan(arguments.plan))
        fanout = editor.check_fanout(arguments.max_fanout)
    except PlanError as error:
        print(f"eco plan: {error}", file=sys.stderr)
        return 1

    editor.write_netlist(arguments.edited)
    with open(arguments.connections, "w") as sink:
        for instance, pin, old, new in editor.connections:
            sink.write(f"{instance}\t{pin}\t{old or '-'}\t{new}\n")
    with open(arguments.chains_out, "w") as sink:
        for index, members in editor.chains.items():
            for member in members:
                sink.write(f"{index} {member}\n")
    with open(arguments.report, "w") as sink:
        for name, spare in editor.used.items():
            x, y = editor.locations[spare]
            sink.write(f"cell {name} {spare} {x:.2f} {y:.2f}\n")
        for note in editor.notes:
            sink.write(f"note {note}\n")
        for net, count in sorted(fanout.items()):
            sink.write(f"loads {net} {count}\n")
        for pin in tied_pins(editor):
            sink.write(f"tied {pin}\n")
        for (cluster, kind), names in sorted(editor.free.items()):
            sink.write(f"free {cluster} {kind} {len(names)}\n")
    print(f"eco plan: {len(editor.used)} spare cells, {len(editor.connections)} pin changes, "
          f"{len(editor.new_nets)} new nets")
    for note in editor.notes:
        print(f"eco plan: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
