#!/usr/bin/env python3
"""Work out a functional ECO between a routed database and a new synthesis.

Every net of both netlists gets a signature from one random simulation, in which each register,
input and block output has the same random words in both. The sinks whose function changed (a
register's D, a clock gate's enable, a block's input, an output) are mended with as few new cells
as possible: where one old net, given a new function, mends every changed sink behind it without
breaking another, the new function drives that net (a rectification point); what is left is
copied from the new netlist as the cones of its sinks. Nets of the old design that compute a
needed function are reused, and the cells that no longer drive anything are swept. New registers
become scan flops on the clock leaf of the flop that they follow in a scan chain.

The result is a Tcl file of database edits, a report, and the scan chains with the new flops.
"""

import argparse
import gzip
import hashlib
import json
import math
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
# each eighth of the patterns sets a bit with its own probability, so that nets which differ only
# where a wide AND or OR turns are still told apart
BIASES = [(1, 1), (1, 1), (2, 0), (2, 1), (4, 0), (4, 1), (6, 0), (6, 1)]
NO_CLOCK = None

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
TIE = {0: "TIELOx1_ASAP7_75t_R", MASK: "TIEHIx1_ASAP7_75t_R"}
PREFIX = "eco1"


SALT = ""


def random_word(name):
    segment = WIDTH // len(BIASES)
    data = hashlib.shake_256((SALT + name).encode()).digest(segment // 8 * 6 * len(BIASES))
    word = 0
    for index, (draws, ones) in enumerate(BIASES):
        parts = [int.from_bytes(data[(index * 6 + part) * segment // 8:(index * 6 + part + 1) * segment // 8], "little")
                 for part in range(draws)]
        bits = parts[0]
        for part in parts[1:]:
            bits = (bits | part) if ones else (bits & part)
        word |= bits << (index * segment)
    return word


def cell_class(master):
    return re.sub(r"x(p?\d+)(p\d+)?(f|DC)?_ASAP7_75t_\w+$", "", master)


# liberty: pins, directions, functions and the kind of sequential cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = text.find("}", position)
                opening = text.find("{", position)
                if opening != -1 and opening < brace:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = brace + 1
            body = text[start:position]
            kind = None
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\n\s*ff\s*\(", body):
                kind = "flop"
            elif re.search(r"\n\s*latch\s*\(", body):
                kind = "latch"
            pins = {}
            functions = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", chunk)
                if function and pins[pin.group(1)] == "output":
                    functions[pin.group(1)] = function.group(1)
            cells[name] = {"kind": kind, "pins": pins, "functions": functions}
    return cells


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if expression.strip() in ("0", "1"):
        value = MASK if expression.strip() == "1" else 0
        return lambda pins: value
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
    code = expression
    for name in names:
        code = re.sub(rf"\b{name}\b", f"p['{name}']", code)
    function = eval(f"lambda p: ({code}) & MASK")
    return function


class Netlist:
    def __init__(self):
        self.cells = {}        # instance: master
        self.pins = {}         # instance: {pin: net}
        self.ports = {}        # port: direction
        self.port_nets = {}    # port: net
        self.places = {}       # instance: (x, y, status, orient)

    def index(self, library, directions):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            net = self.port_nets[port]
            if direction.lower().startswith("input"):
                self.driver[net] = ("<port>", port)
            else:
                self.loads[net].append(("<port>", port))
        for instance, master in self.cells.items():
            for pin, net in self.pins[instance].items():
                if pin_direction(library, directions, master, pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))


def pin_direction(library, directions, master, pin):
    if master in library and pin in library[master]["pins"]:
        return library[master]["pins"][pin]
    return directions.get(master, {}).get(pin, "input")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def register_key(instance):
    return plain(instance).split("$")[0]


def net_name(text):
    if re.fullmatch(r"1'[bh]0", text):
        return "<zero>"
    if re.fullmatch(r"1'[bh]1", text):
        return "<one>"
    if re.fullmatch(r"\d+'[bh]\w+", text):
        raise SystemExit(f"constant {text} wider than a bit")
    return plain(text)


def read_verilog(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w\\.$\[\]]+)\s*;", body, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            netlist.ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                netlist.ports[f"{name}[{bit}]"] = direction
    for port in netlist.ports:
        netlist.port_nets[port] = port
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        master, instance, connections = match.groups()
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        instance = plain(instance)
        netlist.cells[instance] = master
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            expression = pin.group(2).strip()
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression[1:-1].split(",")]
                for order, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{order}]"] = net_name(bit)
            else:
                pins[pin.group(1)] = net_name(expression)
        netlist.pins[instance] = pins
    return netlist


def read_dump(path):
    netlist = Netlist()
    directions = defaultdict(dict)
    signals = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "I":
                netlist.cells[words[1]] = words[2]
                netlist.pins[words[1]] = {}
                netlist.places[words[1]] = (int(words[3]), int(words[4]), words[5], words[6])
            elif words[0] == "P":
                instance, pin, net, direction, kind = words[1:6]
                if kind in ("POWER", "GROUND"):
                    continue
                netlist.pins[instance][pin] = net
                directions[netlist.cells[instance]][pin] = direction.lower()
                signals[net] = kind
            elif words[0] == "B":
                if words[1] in ("VDD", "VSS"):
                    continue
                netlist.ports[words[1]] = words[3]
                netlist.port_nets[words[1]] = words[2]
    netlist.signal_kind = signals
    return netlist, directions


# one random simulation of a netlist
def simulate(netlist, library, directions, clocks, constants):
    value = {"<zero>": 0, "<one>": MASK}
    for port, direction in netlist.ports.items():
        if direction.lower().startswith("input"):
            net = netlist.port_nets[port]
            if port in clocks:
                value[net] = NO_CLOCK
            elif port in constants:
                value[net] = MASK if constants[port] else 0
            else:
                value[net] = random_word("port:" + port)
    pending = {}
    for instance, master in netlist.cells.items():
        cell = library.get(master)
        outputs = [pin for pin, net in netlist.pins[instance].items()
                   if pin_direction(library, directions, master, pin) == "output"]
        if cell is None:
            for pin in outputs:
                value[netlist.pins[instance][pin]] = random_word(f"block:{plain(instance)}/{pin}")
            continue
        if cell["kind"] == "flop":
            state = random_word("register:" + register_key(instance))
            for pin in outputs:
                inverted = "N" in pin
                value[netlist.pins[instance][pin]] = (~state & MASK) if inverted else state
            continue
        if cell["kind"] == "latch":
            for pin in outputs:
                value[netlist.pins[instance][pin]] = random_word("latch:" + plain(instance))
            continue
        if cell["kind"] == "gate":
            for pin in outputs:
                value[netlist.pins[instance][pin]] = NO_CLOCK
            continue
        if outputs:
            pending[instance] = outputs

    compiled = {}

    def evaluate(instance):
        master = netlist.cells[instance]
        if master not in compiled:
            compiled[master] = {pin: compile_function(text)
                                for pin, text in library[master]["functions"].items()}
        inputs = {}
        for pin, net in netlist.pins[instance].items():
            if pin_direction(library, directions, master, pin) != "output":
                inputs[pin] = value.get(net, 0)
        for pin, function in compiled[master].items():
            if pin not in netlist.pins[instance]:
                continue
            if any(word is NO_CLOCK for word in inputs.values()):
                value[netlist.pins[instance][pin]] = NO_CLOCK
            else:
                value[netlist.pins[instance][pin]] = function(inputs)

    # levelized evaluation, driven by the nets that become known
    waiting = {}
    ready = []
    for instance in pending:
        master = netlist.cells[instance]
        unknown = {net for pin, net in netlist.pins[instance].items()
                   if pin_direction(library, directions, master, pin) != "output" and net not in value}
        waiting[instance] = unknown
        if not unknown:
            ready.append(instance)
    users = defaultdict(list)
    for instance, unknown in waiting.items():
        for net in unknown:
            users[net].append(instance)
    done = 0
    while ready:
        instance = ready.pop()
        evaluate(instance)
        done += 1
        for pin in pending[instance]:
            net = netlist.pins[instance][pin]
            for user in users.pop(net, []):
                waiting[user].discard(net)
                if not waiting[user]:
                    ready.append(user)
    if done != len(pending):
        stuck = [name for name, unknown in waiting.items() if unknown][:5]
        raise SystemExit(f"combinational loop or undriven input at {stuck}")
    return value


def sinks(netlist, library, directions):
    """Named sinks: (kind, key) -> net."""
    found = {}
    for instance, master in netlist.cells.items():
        cell = library.get(master)
        pins = netlist.pins[instance]
        if cell is None:
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            for pin, net in pins.items():
                if pin_direction(library, directions, master, pin) != "output":
                    found[("block", f"{plain(instance)}/{pin}")] = net
        elif cell["kind"] == "flop":
            for pin in ("D", "SETN", "RESETN"):
                if pin in pins:
                    found[("register", f"{register_key(instance)}/{pin}")] = pins[pin]
        elif cell["kind"] == "gate":
            if "ENA" in pins:
                found[("gate", f"{plain(instance)}/ENA")] = pins["ENA"]
    for port, direction in netlist.ports.items():
        if not direction.lower().startswith("input"):
            found[("port", port)] = netlist.port_nets[port]
    return found


class Patch:
    def __init__(self, old, new, library, directions, old_value, new_value):
        self.old = old
        self.new = new
        self.library = library
        self.directions = directions
        self.old_value = old_value
        self.new_value = new_value
        self.count = 0
        self.added = {}           # instance: master
        self.added_pins = {}      # instance: {pin: net}
        self.new_nets = set()
        self.moves = []           # (instance, pin, old net, new net)
        self.realized = {}        # new net: old net
        self.touched = set()
        self.by_value = defaultdict(list)
        self.blocked = set()
        self.target_cell = {}
        self.built = {}           # word: net that a new cell drives with it

    def name(self, kind):
        self.count += 1
        return f"{PREFIX}_{kind}{self.count}"

    def index_values(self):
        self.by_value.clear()
        for net, word in self.old_value.items():
            if word is NO_CLOCK or net.startswith("<"):
                continue
            self.by_value[word].append(net)

    def usable(self, net):
        kind = self.old.signal_kind.get(net, "SIGNAL")
        driver = self.old.driver.get(net)
        return kind not in ("CLOCK", "POWER", "GROUND") and driver is not None and net not in self.blocked

    def find(self, word):
        candidates = [net for net in self.by_value.get(word, []) if self.usable(net)]
        if not candidates:
            return None
        # an input's buffered net before the port's own
        return min(candidates, key=lambda net: (self.old.driver[net][0] == "<port>",
                                                len(self.old.loads.get(net, [])), net))

    def add_cell(self, master, pins, kind="g"):
        instance = self.name(kind)
        self.added[instance] = master
        self.added_pins[instance] = dict(pins)
        for net in pins.values():
            self.touched.add(net)
        return instance

    def new_net(self):
        net = self.name("n")
        self.new_nets.add(net)
        return net

    def realize(self, net, target=None):
        """An old-design net that carries the new net's function, built where needed."""
        if net in self.realized:
            return self.realized[net]
        word = self.new_value.get(net)
        if word is NO_CLOCK:
            raise SystemExit(f"clock net {net} in a cone to copy")
        found = self.find(word) if word is not None else None
        if found is not None and target is None:
            self.realized[net] = found
            return found
        # a function that a new cell already drives is shared, inverters on one net too
        if target is None and word in self.built:
            self.realized[net] = self.built[word]
            return self.built[word]
        if word in TIE and target is None:
            out = self.new_net()
            self.add_cell(TIE[word], {("H" if word else "L"): out})
            self.realized[net] = out
            return out
        if target is None and word is not None:
            complement = self.find(~word & MASK)
            if complement is not None:
                out = self.new_net()
                self.add_cell(INVERTER, {"A": complement, "Y": out})
                self.realized[net] = out
                self.built[word] = out
                return out
        instance, pin = self.new.driver[net]
        if instance == "<port>":
            raise SystemExit(f"input {pin} has no usable net in the old design")
        master = self.new.cells[instance]
        if master not in self.library:
            raise SystemExit(f"output {pin} of block {instance} ({net}) has no usable net in the old design")
        cell = self.library[master]
        if cell["kind"] is not None:
            raise SystemExit(f"register output {net} of {instance} is not in the old design")
        pins = {}
        for input_pin, input_net in self.new.pins[instance].items():
            if pin_direction(self.library, self.directions, master, input_pin) != "output":
                pins[input_pin] = self.realize(input_net)
        out = target if target is not None else self.new_net()
        pins[pin] = out
        cell_name = self.add_cell(master, pins)
        if target is not None:
            self.target_cell[target] = cell_name
        elif word is not None:
            self.built[word] = out
        self.realized[net] = out
        return out


def fanout_cone(netlist, library, directions, start):
    """Nets and sinks behind a net, through combinational cells."""
    nets = set()
    stack = [start]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "<port>":
                continue
            master = netlist.cells[instance]
            cell = library.get(master)
            if cell is None or cell["kind"] is not None:
                continue
            for out_pin, out_net in netlist.pins[instance].items():
                if pin_direction(library, directions, master, out_pin) == "output":
                    stack.append(out_net)
    return nets


def resimulate(netlist, library, directions, value, start, word, cone):
    """The old design's values in a cone with one net given a new value."""
    local = {start: word}
    order = []
    seen = set()
    indegree = {}
    cells = set()
    for net in cone:
        for instance, pin in netlist.loads.get(net, []):
            if instance == "<port>":
                continue
            master = netlist.cells[instance]
            cell = library.get(master)
            if cell is None or cell["kind"] is not None:
                continue
            cells.add(instance)
    # evaluate in dependency order inside the cone
    compiled = {}
    remaining = set(cells)
    progress = True
    while remaining and progress:
        progress = False
        for instance in list(remaining):
            master = netlist.cells[instance]
            inputs = {}
            blocked = False
            for pin, net in netlist.pins[instance].items():
                if pin_direction(library, directions, master, pin) == "output":
                    continue
                if net in cone and net != start and net not in local:
                    blocked = True
                    break
                inputs[pin] = local.get(net, value.get(net, 0))
            if blocked:
                continue
            if master not in compiled:
                compiled[master] = {pin: compile_function(text)
                                    for pin, text in library[master]["functions"].items()}
            for pin, function in compiled[master].items():
                out = netlist.pins[instance].get(pin)
                if out is None or out == start:
                    continue
                if any(item is NO_CLOCK for item in inputs.values()):
                    local[out] = NO_CLOCK
                else:
                    local[out] = function(inputs)
            remaining.discard(instance)
            progress = True
    return local


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True, help="the routed database, as eco_dump.tcl wrote it")
    parser.add_argument("--synth", required=True, help="the new synthesis")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.json of the routed design")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "tck"])
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held in function")
    parser.add_argument("--inserted", nargs="*", default=["scan_out"],
                        help="outputs that the layout added or rewired, which are not compared")
    parser.add_argument("--leaf-sinks", type=int, default=2, help="new flops a clock leaf may take")
    parser.add_argument("--reuse-distance", type=float, default=20.0,
                        help="um from a new cell's place within which a removed cell serves as it")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    old, directions = read_dump(args.dump)
    new = read_verilog(args.synth)
    old.index(library, directions)
    new.index(library, directions)
    constants = dict((item.split("=")[0], int(item.split("=")[1])) for item in args.hold)

    old_value = simulate(old, library, directions, set(args.clocks), constants)
    original = dict(old_value)
    new_value = simulate(new, library, directions, set(args.clocks), constants)
    old_sinks = sinks(old, library, directions)
    new_sinks = sinks(new, library, directions)
    for table in (old_sinks, new_sinks):
        for key in [key for key in table if key[0] == "port" and key[1].split("[")[0] in args.inserted]:
            del table[key]
    report = []

    missing = sorted(key for key in old_sinks if key not in new_sinks)
    if missing:
        raise SystemExit(f"sinks of the old design that the new one lacks: {missing[:10]}")
    changed = []
    added_registers = []
    for key, net in sorted(new_sinks.items()):
        if key not in old_sinks:
            if key[0] == "register" and key[1].endswith("/D"):
                added_registers.append(key)
                continue
            raise SystemExit(f"new sink {key} is neither a register nor in the old design")
        word = new_value.get(net)
        if word != old_value.get(old_sinks[key]):
            changed.append(key)
    report.append(f"sinks compared: {len(new_sinks)}")
    report.append(f"changed sinks: {len(changed)}")
    report.append(f"new registers: {len(added_registers)}")
    for key in changed:
        report.append(f"  changed {key[0]} {key[1]}")

    patch = Patch(old, new, library, directions, old_value, new_value)

    # new registers first, so that cones may read them
    new_flops = {}
    for key in added_registers:
        register = key[1].rsplit("/", 1)[0]
        instance = next(name for name in new.cells if register_key(name) == register
                        and library.get(new.cells[name], {}).get("kind") == "flop")
        if set(new.pins[instance]) - {"CLK", "D", "QN"}:
            raise SystemExit(f"new register {instance} is not a plain flop")
        database_name = instance.replace("[", "\\[").replace("]", "\\]")
        out = patch.new_net()
        patch.realized[new.pins[instance]["QN"]] = out
        new_flops[instance] = {"name": database_name, "qn": out}
        old_value[out] = new_value[new.pins[instance]["QN"]]
        old.driver[out] = (database_name, "QN")
    patch.index_values()

    # rectification points: old nets whose loads, given a new function, mend changed sinks
    mismatched = {old_sinks[key] for key in changed}
    sink_of_net = defaultdict(list)
    for key, net in old_sinks.items():
        sink_of_net[net].append(key)
    votes = defaultdict(int)
    gate_index = defaultdict(list)
    for instance, master in old.cells.items():
        cell = library.get(master)
        if cell is None or cell["kind"] is not None:
            continue
        for pin, net in old.pins[instance].items():
            if pin_direction(library, directions, master, pin) != "output":
                word = old_value.get(net)
                if word is not NO_CLOCK:
                    gate_index[(cell_class(master), pin, word)].append(instance)
    old_words = {word for word in old_value.values() if word is not NO_CLOCK}
    novel = [net for net, word in new_value.items()
             if word is not NO_CLOCK and word not in old_words and net in new.driver
             and new.driver[net][0] != "<port>"
             and library.get(new.cells[new.driver[net][0]], {}).get("kind") is None]
    for net in novel:
        for instance, pin in new.loads.get(net, []):
            if instance == "<port>":
                continue
            master = new.cells[instance]
            cell = library.get(master)
            if cell is None or cell["kind"] is not None:
                continue
            others = [(other, new_value.get(other_net)) for other, other_net in new.pins[instance].items()
                      if other != pin and pin_direction(library, directions, master, other) != "output"]
            if any(word not in old_words for _, word in others):
                continue
            if not others:
                continue
            lists = [gate_index.get((cell_class(master), other, word), []) for other, word in others]
            for candidate in min(lists, key=len):
                pins = old.pins[candidate]
                if all(old_value.get(pins.get(other)) == word for other, word in others) and pin in pins:
                    votes[(net, pins[pin])] += 1

    # and old nets ahead of many changed sinks, given a new net whose difference from them covers
    # every difference at those sinks
    reach = defaultdict(set)
    for key in changed:
        stack = [old_sinks[key]]
        seen = set()
        while stack and len(seen) < 20000:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            reach[net].add(key)
            driver = old.driver.get(net)
            if driver is None or driver[0] == "<port>":
                continue
            master = old.cells[driver[0]]
            cell = library.get(master)
            if cell is None or cell["kind"] is not None:
                continue
            for pin, input_net in old.pins[driver[0]].items():
                if pin_direction(library, directions, master, pin) != "output":
                    stack.append(input_net)
    difference = {key: old_value.get(old_sinks[key]) ^ new_value.get(new_sinks[key]) for key in changed}
    novel_words = [(net, new_value[net]) for net in novel]
    for target, keys in reach.items():
        word = old_value.get(target)
        if word is NO_CLOCK or old.driver.get(target, ("<port>",))[0] == "<port>":
            continue
        if old.signal_kind.get(target) in ("CLOCK", "POWER", "GROUND"):
            continue
        union = 0
        for key in keys:
            union |= difference[key]
        for net, new_word in novel_words:
            change = word ^ new_word
            if change and not (union & ~change):
                votes[(net, target)] += len(keys)

    accepted = []
    dirty = set()
    ranked = sorted(votes.items(), key=lambda item: (-len(reach.get(item[0][1], ())), -item[1],
                    bin(old_value.get(item[0][1], 0) ^ new_value[item[0][0]]).count("1"), item[0]))
    tries = defaultdict(int)
    for (net, target), count in ranked:
        if target in dirty or net in patch.realized or tries[target] >= 4:
            continue
        tries[target] += 1
        cone = fanout_cone(old, library, directions, target)
        if cone & dirty:
            continue
        reached = [key for cone_net in cone for key in sink_of_net.get(cone_net, [])]
        if sum(old_sinks[key] in mismatched for key in reached) < 2:
            continue
        local = resimulate(old, library, directions, old_value, target, new_value[net], cone)
        before = sum(1 for key in reached if old_value.get(old_sinks[key]) != new_value.get(new_sinks[key]))
        after = 0
        broken = 0
        for key in reached:
            was = old_value.get(old_sinks[key]) == new_value.get(new_sinks[key])
            now = local.get(old_sinks[key], old_value.get(old_sinks[key])) == new_value.get(new_sinks[key])
            after += not now
            broken += was and not now
        if broken or after >= before:
            continue
        accepted.append((net, target, count, before, after))
        dirty |= cone
        for cone_net, word in local.items():
            old_value[cone_net] = word
    report.append(f"rectification points: {len(accepted)}")
    for net, target, count, before, after in accepted:
        report.append(f"  {target}: {count} votes, changed sinks behind it {before} -> {after}")

    # the rectified nets keep their wires to their loads, and their old drivers move to a new net
    # that the new cones may read; nothing behind a rectified net is reused in a cone
    patch.blocked = set(dirty)
    for net, target, *_ in accepted:
        driver, pin = old.driver[target]
        keep = patch.new_net()
        patch.moves.append((driver, pin, target, keep))
        patch.touched.update({target, keep})
        old_value[keep] = original[target]
        old.driver[keep] = (driver, pin)
        old.signal_kind[keep] = "SIGNAL"
    patch.index_values()
    for net, target, *_ in accepted:
        patch.realize(net, target=target)

    # behind the rectified nets every value is the new design's, and a cone that ends at a
    # register may read any of them
    patch.blocked = set()
    patch.index_values()

    # what is still wrong is mended at its sink
    remaining = []
    for key in changed:
        net = old_sinks[key]
        if old_value.get(net) == new_value.get(new_sinks[key]):
            continue
        remaining.append(key)
    # a sink that only gains a term of a new register, o | (x & r), takes one AO21 on its old net
    register_words = []
    for instance, flop in new_flops.items():
        register_words.append((flop["qn"], old_value[flop["qn"]], None))
        register_words.append((flop["qn"], ~old_value[flop["qn"]] & MASK, instance))
    old_word_nets = defaultdict(list)
    for net, word in old_value.items():
        if word is not NO_CLOCK and not net.startswith("<") and patch.usable(net):
            old_word_nets[word].append(net)
    inverted = {}
    resubstituted = 0
    sink_of = {}

    def sink_instance(key):
        kind, name = key
        target_name = name.rsplit("/", 1)[0]
        if kind == "register":
            return next(inst for inst, master in old.cells.items()
                        if library.get(master, {}).get("kind") == "flop" and register_key(inst) == target_name)
        return next(inst for inst in old.cells if plain(inst) == target_name)

    def distance(net, instance):
        driver = old.driver[net][0]
        if driver not in old.places or instance not in old.places:
            return math.inf
        (x, y, *_), (sx, sy, *_) = old.places[driver], old.places[instance]
        return abs(x - sx) + abs(y - sy)

    def resubstitute(key):
        sink_net = old_sinks[key]
        now = old_value.get(sink_net)
        wanted = new_value.get(new_sinks[key])
        if now is NO_CLOCK or wanted is None or now & ~wanted:
            return None
        need = wanted & ~now
        for register_net, word, flop_instance in register_words:
            if need & ~word:
                continue
            for x_word, nets in old_word_nets.items():
                if need & ~x_word or (x_word & word) & ~wanted:
                    continue
                # of the nets that carry the term, the one driven nearest to the register
                sink = sink_instance(key)
                x_net = min(nets, key=lambda net: (distance(net, sink), len(old.loads.get(net, [])), net))
                y_net = register_net
                if flop_instance is not None:
                    if flop_instance not in inverted:
                        inverted[flop_instance] = patch.new_net()
                        patch.add_cell(INVERTER, {"A": register_net, "Y": inverted[flop_instance]})
                    y_net = inverted[flop_instance]
                out = patch.new_net()
                cell = patch.add_cell("AO21x1_ASAP7_75t_R", {"A1": x_net, "A2": y_net, "B": sink_net, "Y": out})
                sink_of[cell] = sink
                return out
        return None

    report.append(f"sinks mended by their own cones: {len(remaining)}")
    for key in remaining:
        kind, name = key
        source = resubstitute(key) if kind == "register" else None
        if source is not None:
            resubstituted += 1
        else:
            source = patch.realize(new_sinks[key])
        if kind == "port":
            raise SystemExit(f"output {name} changed; the ECO does not rewire outputs")
        pin = name.rsplit("/", 1)[1]
        instance = sink_instance(key)
        patch.moves.append((instance, pin, old.pins[instance][pin], source))
        patch.touched.update({old.pins[instance][pin], source})
        report.append(f"  {key[0]} {key[1]}")
    report.append(f"of them by one AO21 on the old net: {resubstituted}")
    for instance, flop in new_flops.items():
        flop["d"] = patch.realize(new.pins[instance]["D"])

    # the edited design: loads and drivers after the moves and the new cells
    connections = {instance: dict(pins) for instance, pins in old.pins.items()}
    for instance, pin, _, net in patch.moves:
        connections[instance][pin] = net
    for instance, pins in patch.added_pins.items():
        connections[instance] = dict(pins)
    masters = dict(old.cells)
    masters.update(patch.added)

    # cells that drive nothing any more are swept, until none is left
    port_nets = {old.port_nets[port] for port in old.ports}
    flop_inputs = set()
    for flop in new_flops.values():
        flop_inputs.add(flop["d"])
    removed = set()
    while True:
        used = set(port_nets) | flop_inputs
        for instance, pins in connections.items():
            if instance in removed:
                continue
            master = masters[instance]
            for pin, net in pins.items():
                if pin_direction(library, directions, master, pin) != "output":
                    used.add(net)
        dead = []
        for instance, pins in connections.items():
            if instance in removed:
                continue
            master = masters[instance]
            cell = library.get(master)
            if cell is None or cell["kind"] is not None or master.startswith(("FILLER", "TAPCELL")):
                continue
            outputs = [net for pin, net in pins.items()
                       if pin_direction(library, directions, master, pin) == "output"]
            if outputs and not any(net in used for net in outputs):
                dead.append(instance)
        if not dead:
            break
        removed.update(dead)
    removed_old = sorted(instance for instance in removed if instance in old.cells)
    dropped_new = sorted(instance for instance in removed if instance in patch.added)
    for instance in removed_old:
        patch.touched.update(old.pins[instance].values())
    report.append(f"cells added: {len(patch.added) - len(dropped_new) + len(new_flops)} "
                  f"({len(new_flops)} flops)")
    report.append(f"cells removed: {len(removed_old)}")

    # places: each new cell at the mean of the cells that it connects, repeated for new neighbours
    def centre(instance):
        x, y, *_ = old.places[instance]
        return x, y
    net_cells = defaultdict(set)
    for instance, pins in connections.items():
        if instance in removed:
            continue
        for net in pins.values():
            net_cells[net].add(instance)
    fresh = [inst for inst in patch.added if inst not in removed]
    position = {}
    # new flops: beside the cells that read them and that feed them
    for instance, flop in new_flops.items():
        net_cells[flop["qn"]].add(flop["name"])
        net_cells[flop["d"]].add(flop["name"])
    movable = fresh + [flop["name"] for flop in new_flops.values()]
    pins_of = {inst: set(connections[inst].values()) for inst in fresh}
    for flop in new_flops.values():
        pins_of[flop["name"]] = {flop["qn"], flop["d"]}
    # a cell stands by what it drives, which keeps a wide fan-in from piling the cells up at
    # the registers that feed them all
    output_nets = {}
    for instance in fresh:
        master = patch.added[instance]
        output_nets[instance] = {net for pin, net in patch.added_pins[instance].items()
                                 if pin_direction(library, directions, master, pin) == "output"}
    for flop in new_flops.values():
        output_nets[flop["name"]] = {flop["qn"]}
    # a new driver of a rectified net takes the place of the old one where that was swept
    anchored = {}
    for driver, pin, target, keep in patch.moves:
        if target in patch.target_cell and driver in removed and patch.target_cell[target] not in removed:
            anchored[patch.target_cell[target]] = centre(driver)
    report.append(f"new drivers in the places of the old: {len(anchored)}")
    # an AO21 on a register's old input stands by that register, on the old net's path
    for cell, sink in sink_of.items():
        if cell not in removed:
            anchored[cell] = centre(sink)
    position.update(anchored)

    def place_new_cells():
        for _ in range(30):
            for instance in movable:
                if instance in anchored:
                    continue
                points = []
                for net in pins_of[instance]:
                    weight = 4 if net in output_nets[instance] else 1
                    for other in net_cells[net]:
                        if other == instance or other in removed:
                            continue
                        if other in old.places:
                            points += [centre(other)] * weight
                        elif other in position:
                            points += [position[other]] * weight
                if points:
                    position[instance] = (sum(p[0] for p in points) / len(points),
                                          sum(p[1] for p in points) / len(points))
    place_new_cells()

    # a removed cell of the same function near a new cell's place serves as that cell, so the
    # patch adds no cell where the new synthesis only rebuilt a released one; it keeps its place
    # and size
    reuse = {}
    pairs = []
    for instance in fresh:
        if instance in anchored:
            continue
        kind = cell_class(patch.added[instance])
        x, y = position[instance]
        for old_instance in removed_old:
            if cell_class(old.cells[old_instance]) == kind:
                ox, oy = centre(old_instance)
                distance = abs(ox - x) + abs(oy - y)
                if distance <= args.reuse_distance * 1000:
                    pairs.append((distance, instance, old_instance))
    taken = set()
    for distance, instance, old_instance in sorted(pairs):
        if instance not in reuse and old_instance not in taken:
            reuse[instance] = old_instance
            taken.add(old_instance)
            anchored[instance] = centre(old_instance)
            position[instance] = centre(old_instance)
    if reuse:
        place_new_cells()
    report.append(f"new cells served by removed cells of the same function within "
                  f"{args.reuse_distance} um: {len(reuse)}")
    report.append(f"cells added in the layout: "
                  f"{len(fresh) - len(reuse) + len(new_flops)}, removed: {len(removed_old) - len(reuse)}")
    unplaced = [inst for inst in movable if inst not in position]
    if unplaced:
        raise SystemExit(f"no place for {unplaced[:5]}")

    # each new cell reads, of the copies that a released buffer tree makes of its input, the one
    # driven nearest to it, so that it hangs no long branch on a net that already meets its clock
    # only narrowly
    def buffer_output(instance):
        if instance == "<port>" or instance in removed:
            return None
        cell = library.get(old.cells.get(instance), {})
        functions = cell.get("functions", {})
        if cell.get("kind") is None and list(functions.values()) == ["A"]:
            return next(iter(functions))
        return None
    avoided = set(patch.target_cell)
    for _, _, old_net, new_net in patch.moves:
        avoided.update({old_net, new_net})

    def copies(net):
        root = net
        while True:
            driver = old.driver.get(root)
            if driver is None or buffer_output(driver[0]) is None:
                break
            root = old.pins[driver[0]]["A"]
        found, stack = [], [root]
        while stack:
            current = stack.pop()
            found.append(current)
            for instance, pin in old.loads.get(current, []):
                output = buffer_output(instance)
                if output is not None and pin == "A":
                    stack.append(old.pins[instance][output])
        return [candidate for candidate in found if candidate not in avoided and patch.usable(candidate)
                and old.driver[candidate][0] in old.places]

    def driven_from(net, point):
        x, y, *_ = old.places[old.driver[net][0]]
        return abs(x - point[0]) + abs(y - point[1])
    nearer = 0
    for instance in fresh:
        master = patch.added[instance]
        for pin, net in sorted(patch.added_pins[instance].items()):
            if (pin_direction(library, directions, master, pin) == "output" or net in patch.new_nets
                    or net in avoided or net not in old.driver or old.driver[net][0] not in old.places):
                continue
            best = min(copies(net) + [net], key=lambda candidate: (driven_from(candidate, position[instance]),
                                                                   candidate != net, candidate))
            if best != net:
                patch.added_pins[instance][pin] = best
                patch.touched.add(best)
                nearer += 1
    report.append(f"inputs of new cells moved to a nearer copy of their net: {nearer}")

    # scan: each new flop follows the nearest flop of a chain that has no new flop yet, on that
    # flop's clock leaf, which takes at most --leaf-sinks new flops
    with open(args.chains) as handle:
        chains = json.load(handle)
    where = {}
    for chain in chains["chains"]:
        for order, cell in enumerate(chain["cells"]):
            where[cell["instance"]] = (chain["index"], order)
    used_chains = set()
    leaf_load = defaultdict(int)
    stitches = []
    for instance, flop in sorted(new_flops.items()):
        x, y = position[flop["name"]]
        best = None
        for candidate, (chain_index, order) in where.items():
            chain = chains["chains"][chain_index]
            if chain_index in used_chains or order == len(chain["cells"]) - 1:
                continue
            leaf = old.pins[candidate]["CLK"]
            if leaf_load[leaf] >= args.leaf_sinks:
                continue
            cx, cy = centre(candidate)
            distance = math.hypot(cx - x, cy - y)
            if best is None or distance < best[0]:
                best = (distance, candidate, chain_index, order, leaf)
        if best is None:
            raise SystemExit(f"no chain left for {instance}")
        distance, before, chain_index, order, leaf = best
        used_chains.add(chain_index)
        leaf_load[leaf] += 1
        chain = chains["chains"][chain_index]
        after = chain["cells"][order + 1]["instance"]
        scan_net = old.pins[after]["SI"]
        near = min((inst for inst, master in old.cells.items() if master.startswith("SDFH")),
                   key=lambda inst: math.hypot(centre(inst)[0] - x, centre(inst)[1] - y))
        flop.update({"clock": leaf, "si": scan_net, "se": old.pins[near]["SE"], "after": after,
                     "before": before, "chain": chain_index})
        chain["cells"].insert(order + 1, {"instance": flop["name"], "kind": "flop", "clock": "core_clk"})
        chain["length"] += 1
        stitches.append((flop["name"], before, after, chain_index, round(distance / 1000, 1)))
        patch.touched.update({scan_net, leaf, flop["se"]})
    report.append("scan stitches (new flop, after, before, chain, um from the flop before):")
    for stitch in stitches:
        report.append(f"  {stitch[0]} after {stitch[1]} before {stitch[2]} chain {stitch[3]} {stitch[4]} um")
    lengths = [chain["length"] for chain in chains["chains"]]
    report.append(f"chain lengths {min(lengths)} to {max(lengths)}")

    # the edited design, simulated on patterns of its own, must equal the new synthesis at every
    # sink: a net found by its signature alone may differ where the first patterns did not look
    global SALT
    SALT = "check:"
    edited = Netlist()
    edited.ports = dict(old.ports)
    edited.port_nets = dict(old.port_nets)
    for instance, master in old.cells.items():
        if instance not in removed:
            edited.cells[instance] = master
            edited.pins[instance] = dict(old.pins[instance])
    for instance, pin, _, net in patch.moves:
        if instance in edited.pins:
            edited.pins[instance][pin] = net
    for instance in fresh:
        if instance in reuse:
            edited.cells[reuse[instance]] = old.cells[reuse[instance]]
            edited.pins[reuse[instance]] = dict(patch.added_pins[instance])
        else:
            edited.cells[instance] = patch.added[instance]
            edited.pins[instance] = dict(patch.added_pins[instance])
    for flop in new_flops.values():
        edited.cells[flop["name"]] = SCAN_FLOP
        edited.pins[flop["name"]] = {"CLK": flop["clock"], "D": flop["d"], "QN": flop["qn"],
                                     "SE": flop["se"], "SI": flop["si"]}
        edited.pins[flop["after"]]["SI"] = flop["qn"]
    edited.index(library, directions)
    edited_value = simulate(edited, library, directions, set(args.clocks), constants)
    check_value = simulate(new, library, directions, set(args.clocks), constants)
    edited_sinks = sinks(edited, library, directions)
    for key in [key for key in edited_sinks if key[0] == "port" and key[1].split("[")[0] in args.inserted]:
        del edited_sinks[key]
    wrong = sorted(key for key, net in new_sinks.items()
                   if key not in edited_sinks or edited_value.get(edited_sinks[key]) != check_value.get(net))
    report.append(f"sinks that differ from the new synthesis on a second set of patterns: {len(wrong)}")
    for key in wrong:
        report.append(f"  differs {key[0]} {key[1]}")
    if wrong:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        raise SystemExit(f"the patch differs from the new synthesis at {len(wrong)} sinks, first {wrong[:5]}")

    # database edits
    tcl = ["set block [ord::get_db_block]", "set eco_cells {}", "set eco_nets {}"]

    def quote(name):
        return "{" + name + "}"

    live = {flop["qn"] for flop in new_flops.values()} | {flop["d"] for flop in new_flops.values()}
    for instance, pins in connections.items():
        if instance not in removed:
            live.update(pins.values())
    for net in sorted(patch.new_nets & live):
        tcl.append(f"odb::dbNet_create $block {quote(net)}")
    for instance, pin, old_net, net in patch.moves:
        if instance not in removed:
            tcl.append(f"eco_connect {quote(instance)} {pin} {quote(net)}")
    for instance in sorted(fresh):
        if instance in reuse:
            for pin, net in sorted(patch.added_pins[instance].items()):
                tcl.append(f"eco_connect {quote(reuse[instance])} {pin} {quote(net)}")
            continue
        x, y = position[instance]
        tcl.append(f"eco_cell {quote(instance)} {patch.added[instance]} {int(x)} {int(y)}")
        for pin, net in sorted(patch.added_pins[instance].items()):
            tcl.append(f"eco_connect {quote(instance)} {pin} {quote(net)}")
    for instance, flop in sorted(new_flops.items()):
        x, y = position[flop["name"]]
        tcl.append(f"eco_cell {quote(flop['name'])} {SCAN_FLOP} {int(x)} {int(y)}")
        for pin, net in (("CLK", flop["clock"]), ("D", flop["d"]), ("QN", flop["qn"]),
                         ("SE", flop["se"]), ("SI", flop["si"])):
            tcl.append(f"eco_connect {quote(flop['name'])} {pin} {quote(net)}")
        tcl.append(f"eco_connect {quote(flop['after'])} SI {quote(flop['qn'])}")
    for instance in removed_old:
        if instance not in taken:
            tcl.append(f"eco_remove {quote(instance)}")
    touched = sorted(net for net in patch.touched if not net.startswith("<"))
    tcl.append("set eco_touched {" + " ".join(quote(net) for net in touched) + "}")
    patterns = sorted({register_key(instance).split("[")[0] + "*" for instance in new_flops})
    tcl.append("set eco_registers {" + " ".join(patterns) + "}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(tcl) + "\n")

    with open(args.chains_out, "w") as handle:
        json.dump(chains, handle, indent=1)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    main()
