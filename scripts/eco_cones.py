#!/usr/bin/env python3
"""Changed registers of a functional ECO and their fan-in cones, as an edit for the layout."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict


# LEF masters: class and pin directions

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# Liberty output functions of combinational cells

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text, inputs):
    """A Liberty function as a Python function of the input values and the mask."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([01])\b", lambda match: "mask" if match.group(1) == "1" else "0", expression)
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"mask"}
    if not names <= set(inputs):
        raise ValueError(f"function {text!r} reads {sorted(names - set(inputs))}, which are no inputs")
    arguments = ", ".join(sorted(inputs))
    return eval(f"lambda mask, {arguments}: ({expression}) & mask" if arguments else
                f"lambda mask: ({expression}) & mask")


# Netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+)|(\d+)|(.)",
                   re.S)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        elif not other.isspace():
            yield ("sym", other)


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}          # bit name -> input or output
        self.buses = {}          # name -> (msb, lsb)
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: net}
        self.alias = {}          # net -> net it is assigned from
        self.parse(open(path).read())
        self.index()

    def bits(self, name, msb=None, lsb=None):
        if msb is None:
            if name in self.buses:
                msb, lsb = self.buses[name]
            else:
                return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self, stream):
        kind, value = next(stream)
        if kind == "sym" and value == "{":
            result = []
            while True:
                result += self.expression(stream)
                kind, value = next(stream)
                if value == "}":
                    return result
        if kind == "const":
            return constant_bits(value)
        name = value
        kind, value = stream.peek()
        if value == "[":
            next(stream)
            msb = int(next(stream)[1])
            kind, value = next(stream)
            if value == ":":
                lsb = int(next(stream)[1])
                next(stream)
                return self.bits(name, msb, lsb)
            return [f"{name}[{msb}]"]
        return self.bits(name)

    def parse(self, text):
        stream = Peekable(tokens(text))
        for kind, value in stream:
            if kind != "id":
                continue
            if value == "module":
                next(stream)
                while next(stream)[1] != ";":
                    pass
            elif value in ("input", "output", "inout", "wire"):
                msb = lsb = None
                names = []
                for kind, word in stream:
                    if word == ";":
                        break
                    if word == "[":
                        msb = int(next(stream)[1])
                        next(stream)
                        lsb = int(next(stream)[1])
                        next(stream)
                    elif kind == "id":
                        names.append(word)
                for name in names:
                    if msb is not None:
                        self.buses[name] = (msb, lsb)
                    if value != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = value
            elif value == "assign":
                target = self.expression(stream)
                next(stream)
                source = self.expression(stream)
                next(stream)
                for left, right in zip(target, source):
                    self.alias[left] = right
            elif value == "endmodule":
                break
            else:
                master = value
                instance = next(stream)[1]
                if master not in self.masters:
                    sys.exit(f"{self.path}: cell {instance} has master {master}, which no LEF defines")
                next(stream)
                self.cells[instance] = master
                self.pins[instance] = {}
                while True:
                    kind, word = next(stream)
                    if word == ")":
                        break
                    if word != ".":
                        continue
                    pin = next(stream)[1]
                    next(stream)
                    if stream.peek()[1] == ")":
                        next(stream)
                        continue
                    nets = self.expression(stream)
                    next(stream)
                    if len(nets) == 1:
                        self.pins[instance][pin] = nets[0]
                    else:
                        for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                            self.pins[instance][f"{pin}[{bit}]"] = net
                next(stream)

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                sys.exit(f"{self.path}: assignment loop at {net}")
        return net

    def direction(self, instance, pin):
        pins = self.masters[self.cells[instance]]["pins"]
        return pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin), {})).get("direction", "INPUT")

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in sorted(self.cells):
            for pin, net in sorted(self.pins[instance].items()):
                net = self.resolve(net)
                self.pins[instance][pin] = net
                if self.direction(instance, pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)

    def is_boundary(self, instance):
        master = self.masters[self.cells[instance]]
        return "BLOCK" in master["class"] or "CLK" in master["pins"]

    def is_register(self, instance):
        pins = self.masters[self.cells[instance]]["pins"]
        return "CLK" in pins and "D" in pins


class Peekable:
    def __init__(self, iterator):
        self.iterator = iterator
        self.buffer = []

    def __iter__(self):
        return self

    def __next__(self):
        if self.buffer:
            return self.buffer.pop()
        return next(self.iterator)

    def peek(self):
        if not self.buffer:
            self.buffer.append(next(self.iterator))
        return self.buffer[-1]


# Names and functions

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(instance):
    return SUFFIX.sub("", instance)


def function(master):
    """Cell function without drive strength and threshold voltage."""
    match = re.match(r"^([A-Z0-9]+?)(x\d+(p\d+)?|xp\d+)(f|DC)?_", master)
    return match.group(1) if match else master


def transparent(master):
    return function(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


# Structural signatures of cones

class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return ("const", net)
        if net not in netlist.driver:
            return ("undriven",)
        instance, pin = netlist.driver[net]
        if instance is None:
            return ("port", pin)
        if netlist.is_boundary(instance):
            name = base_name(instance) if netlist.is_register(instance) else instance
            return ("boundary", name, pin)
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master = self.netlist.cells[instance]
            inputs = sorted((name, value) for name, value in self.netlist.pins[instance].items()
                            if self.netlist.direction(instance, name) != "OUTPUT")
            missing = [value for _, value in inputs if value not in self.memo]
            if missing:
                if len(stack) > 200000:
                    sys.exit(f"{self.netlist.path}: combinational loop near {current}")
                stack.extend(missing)
                continue
            if transparent(master) and len(inputs) == 1:
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                text = repr((function(master), pin, [(name, self.memo[value]) for name, value in inputs]))
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


# Bit-parallel simulation of cones from random leaf values

class Simulation:
    def __init__(self, netlist, functions, patterns):
        self.netlist = netlist
        self.functions = functions
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.memo = {}
        self.compiled = {}

    def leaf_value(self, key):
        seed = int(hashlib.sha1(repr(key).encode()).hexdigest(), 16)
        draw = random.Random(seed)
        # A quarter of the patterns lean to 0 and a quarter to 1, so that wide gates
        # and comparisons of near values are exercised as well.
        quarter = self.patterns // 4
        even = draw.getrandbits(self.patterns - 2 * quarter)
        low = draw.getrandbits(quarter) & draw.getrandbits(quarter) & draw.getrandbits(quarter)
        high = draw.getrandbits(quarter) | draw.getrandbits(quarter) | draw.getrandbits(quarter)
        return even | (low << (self.patterns - 2 * quarter)) | (high << (self.patterns - quarter))

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            pins = self.netlist.masters[master]["pins"]
            inputs = [name for name, value in pins.items()
                      if value["direction"] == "INPUT" and value["use"] == "SIGNAL"]
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                sys.exit(f"no Liberty function for {master}/{pin}")
            self.compiled[key] = (compile_function(text, inputs), sorted(inputs))
        return self.compiled[key]

    def of(self, net, signatures):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = signatures.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    self.memo[current] = self.mask if current.endswith("1") else 0
                else:
                    self.memo[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master = self.netlist.cells[instance]
            compiled, inputs = self.function(master, pin)
            nets = [self.netlist.pins[instance].get(name, "1'b0") for name in inputs]
            missing = [value for value in nets if value not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = compiled(self.mask, *(self.memo[value] for value in nets))
            stack.pop()
        return self.memo[net]


class Exhaustive(Simulation):
    """Every assignment of the given leaves, for cones of a few leaves."""

    def __init__(self, netlist, functions, leaves, compiled):
        super().__init__(netlist, functions, 1 << len(leaves))
        self.compiled = compiled
        self.values = {}
        width = 1 << len(leaves)
        for index, key in enumerate(sorted(leaves)):
            period = 1 << (index + 1)
            block = ((1 << (period >> 1)) - 1) << (period >> 1)
            self.values[key] = block * (((1 << width) - 1) // ((1 << period) - 1))

    def leaf_value(self, key):
        return self.values[key]


def clock_source(netlist, instance):
    net = netlist.pins[instance].get("CLK")
    while net is not None and net in netlist.driver:
        driver, pin = netlist.driver[net]
        if driver is None:
            return ("port", pin)
        if transparent(netlist.cells[driver]) or function(netlist.cells[driver]) == "INV":
            net = netlist.pins[driver]["A"]
            continue
        return ("pin", driver, pin)
    return ("none",)


def cone(netlist, net, cut=None):
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("1'b") or current not in netlist.driver:
            continue
        seen.add(current)
        if cut is not None and cut(current):
            continue
        instance, pin = netlist.driver[current]
        if instance is None or netlist.is_boundary(instance):
            continue
        cells.add(instance)
        for name, value in netlist.pins[instance].items():
            if netlist.direction(instance, name) != "OUTPUT":
                stack.append(value)
    return cells


def support(netlist, signatures, net, memo):
    """Leaves that a net's cone reads, as signature keys."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        leaf = signatures.leaf(current)
        if leaf is not None:
            memo[current] = frozenset() if leaf[0] == "const" else frozenset([leaf])
            stack.pop()
            continue
        instance, pin = netlist.driver[current]
        inputs = [value for name, value in netlist.pins[instance].items()
                  if netlist.direction(instance, name) != "OUTPUT"]
        missing = [value for value in inputs if value not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = frozenset().union(*(memo[value] for value in inputs))
        stack.pop()
    return memo[net]


# Tcl output

def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/$\[\]-]+", text) and "{" not in text and "}" not in text:
        return "{" + text + "}"
    sys.exit(f"name {text!r} cannot be written as a Tcl word")


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched sources")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for the functions")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the functional comparison")
    parser.add_argument("--exhaustive", type=int, default=20,
                        help="most leaves of a net that the cones may reuse, all of whose assignments are compared")
    parser.add_argument("--expect", action="append", default=[],
                        help="register names (base names, * as wildcard) that the patch may change")
    parser.add_argument("--layout", required=True, help="netlist of the routed release, whose nets the cones may read")
    parser.add_argument("--tcl", required=True, help="edit for the layout")
    parser.add_argument("--report", required=True, help="list of changed registers and cone sizes")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, masters)
    new = Netlist(args.new, masters)

    # Registers on both sides
    old_registers = {base_name(name): name for name in old.cells if old.is_register(name)}
    new_registers = {base_name(name): name for name in new.cells if new.is_register(name)}
    if len(old_registers) != sum(old.is_register(name) for name in old.cells):
        sys.exit(f"{args.old}: two registers share a name")
    if len(new_registers) != sum(new.is_register(name) for name in new.cells):
        sys.exit(f"{args.new}: two registers share a name")

    # Boundary cells other than registers must match by name and master function.
    for netlist, other in ((old, new), (new, old)):
        for name in sorted(netlist.cells):
            if netlist.is_boundary(name) and not netlist.is_register(name):
                if name not in other.cells:
                    sys.exit(f"{netlist.path}: {name} ({netlist.cells[name]}) has no match by name")

    old_signatures = Signatures(old)
    new_signatures = Signatures(new)
    old_simulation = Simulation(old, functions, args.patterns)
    new_simulation = Simulation(new, functions, args.patterns)

    # Structure first, with gate names abstracted. Resynthesis rebuilds cones all over the
    # block even for a one-line change, so a cone that differs in structure is compared
    # again by its function on random patterns, leaves of the same name taking the same
    # values. That is no proof: the equivalence check of the finished layout is.
    restructured = []

    def differs(old_net, new_net):
        if old_signatures.of(old_net) == new_signatures.of(new_net):
            return False
        if old_simulation.of(old_net, old_signatures) == new_simulation.of(new_net, new_signatures):
            restructured.append(old_net)
            return False
        return True

    removed = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))
    changed = []
    for name in sorted(set(old_registers) & set(new_registers)):
        old_instance, new_instance = old_registers[name], new_registers[name]
        old_clock = clock_source(old, old_instance)
        new_clock = clock_source(new, new_instance)
        if differs(old.pins[old_instance]["D"], new.pins[new_instance]["D"]) or old_clock != new_clock:
            changed.append(name)
    restructured_registers = len(restructured)

    # Other end points: outputs and the inputs of macros and clock gates
    other_changes = []
    for port in sorted(old.ports):
        if old.ports[port] == "output":
            old_net = old.resolve(port)
            new_net = new.resolve(port)
            if differs(old_net, new_net):
                other_changes.append(f"output {port}")
    for name in sorted(old.cells):
        if old.is_boundary(name) and not old.is_register(name):
            for pin, net in sorted(old.pins[name].items()):
                if old.direction(name, pin) == "OUTPUT" or pin not in new.pins[name]:
                    continue
                if differs(net, new.pins[name][pin]):
                    other_changes.append(f"pin {name}/{pin}")

    expectations = [pattern(text) for text in args.expect]
    unexpected = [name for name in added + changed
                  if not any(expect.match(name) for expect in expectations)]
    changed_set = set(added) | set(changed)

    # Cut points: nets of the routed release that the new cones read instead of copying
    # their logic. A candidate is found by its random-pattern value in the release's
    # synthesis netlist, and its gate must still be in the routed block under the same name
    # and function. It is reused only if the net on that gate's pin in the routed block has
    # the same leaves as the new net and agrees with it on every assignment of them. Random
    # patterns alone matched decodes and compares that differ in a few rare assignments, and
    # the release's repair has flipped the polarity of some gates' outputs, so a net of more
    # leaves than can be enumerated is copied. Complements and constants are not matched.
    layout = Netlist(args.layout, masters)
    layout_cells = layout.cells
    layout_signatures = Signatures(layout)
    layout_support = {}
    candidates = defaultdict(list)
    for net, (instance, pin) in old.driver.items():
        if instance is None or old.is_boundary(instance):
            continue
        master = old.cells[instance]
        if instance not in layout_cells or function(layout_cells[instance]) != function(master):
            continue
        value = old_simulation.of(net, old_signatures)
        if value in (0, old_simulation.mask):
            continue
        candidates[value].append((transparent(master), instance, pin, net))
    layout_simulation = Simulation(layout, functions, args.patterns)
    new_support = {}
    reused = {}

    def reusable(net):
        if net in reused:
            return reused[net] is not None
        reused[net] = None
        driver = new.driver.get(net)
        if driver is None or driver[0] is None or new.is_boundary(driver[0]):
            return False
        value = new_simulation.of(net, new_signatures)
        if value not in candidates:
            return False
        leaves = support(new, new_signatures, net, new_support)
        if len(leaves) > args.exhaustive:
            return False
        new_value = None
        for _, instance, pin, old_net in sorted(candidates[value]):
            layout_net = layout.pins[instance].get(pin)
            if layout_net is None or support(layout, layout_signatures, layout_net, layout_support) != leaves:
                continue
            if new_value is None:
                new_value = Exhaustive(new, functions, leaves, new_simulation.compiled).of(net, new_signatures)
            if Exhaustive(layout, functions, leaves, layout_simulation.compiled).of(
                    layout_net, layout_signatures) == new_value:
                reused[net] = (instance, pin, old_net)
                return True
        return False

    # Cones in the new netlist, cut at the first reusable net on every path from the register
    cones = {}
    for name in sorted(changed_set):
        cones[name] = cone(new, new.pins[new_registers[name]]["D"], reusable)
    union = set().union(*cones.values()) if cones else set()
    cut_nets = {net: value for net, value in reused.items() if value is not None}
    read_nets = set()
    for instance in union:
        for pin, net in new.pins[instance].items():
            if new.direction(instance, pin) != "OUTPUT":
                read_nets.add(net)
    for name in sorted(changed_set):
        read_nets.add(new.pins[new_registers[name]]["D"])
    cut_nets = {net: value for net, value in cut_nets.items() if net in read_nets}
    kept_nets = {old_net for _, _, old_net in cut_nets.values()}

    # Gates of the release that only the changed registers read, which the layout sweeps
    old_union = set()
    for name in changed:
        old_union |= cone(old, old.pins[old_registers[name]]["D"])
    changed_d = {(old_registers[name], "D") for name in changed}
    swept = set(old_union)
    while True:
        keep = set()
        for instance in swept:
            for pin, net in old.pins[instance].items():
                if old.direction(instance, pin) != "OUTPUT":
                    continue
                if net in kept_nets or any(load not in changed_d and load[0] not in swept
                                           for load in old.loads[net]):
                    keep.add(instance)
                    break
        if not keep:
            break
        swept -= keep

    swept_inputs = set()
    for instance in swept:
        for pin, net in old.pins[instance].items():
            if old.direction(instance, pin) != "OUTPUT" and not (
                    net in old.driver and old.driver[net][0] in swept):
                swept_inputs.add(net)

    # New names
    net_names = {}
    cell_names = {}
    used = set()

    def unique(text):
        candidate = text
        count = 1
        while candidate in used:
            count += 1
            candidate = f"{text}_{count}"
        used.add(candidate)
        return candidate

    for instance in sorted(union):
        cell_names[instance] = unique("eco_" + sanitize(instance))
    for instance in sorted(union):
        for pin, net in sorted(new.pins[instance].items()):
            if new.direction(instance, pin) == "OUTPUT" and net not in net_names:
                net_names[net] = unique("eco_" + sanitize(net))
    for name in added:
        instance = new_registers[name]
        net = new.pins[instance].get("QN")
        if net is not None and net not in net_names:
            net_names[net] = unique("eco_" + sanitize(net))

    def reference(net):
        if net in cut_nets:
            instance, pin, _ = cut_nets[net]
            return f"pin {tcl_word(instance)} {tcl_word(pin)}"
        if net in net_names:
            return "net " + tcl_word(net_names[net])
        if net.startswith("1'b"):
            return "constant " + net[-1]
        if net not in new.driver:
            sys.exit(f"{args.new}: net {net} in a cone has no driver")
        instance, pin = new.driver[net]
        if instance is None:
            return "port " + tcl_word(pin)
        if new.is_register(instance):
            name = base_name(instance)
            if name in old_registers:
                return f"pin {tcl_word(old_registers[name])} {pin}"
            sys.exit(f"{args.new}: new register {instance} drives {net} from pin {pin} only")
        return f"pin {tcl_word(instance)} {tcl_word(pin)}"

    # Tcl edit
    lines = ["# Cone transplant of the functional ECO, written by scripts/eco_cones.py", ""]
    lines.append("set eco_cells {")
    for instance in sorted(union):
        lines.append(f"  {{{tcl_word(cell_names[instance])} {new.cells[instance]}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_nets {")
    for net in sorted(net_names.values()):
        lines.append(f"  {tcl_word(net)}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_pins {")
    for instance in sorted(union):
        for pin, net in sorted(new.pins[instance].items()):
            lines.append(f"  {{{tcl_word(cell_names[instance])} {pin} {{{reference(net)}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# New registers: name, master, clock source, D, QN")
    lines.append("set eco_flops {")
    for name in added:
        instance = new_registers[name]
        source = clock_source(new, instance)
        if source[0] == "port":
            clock = f"port {source[1]}"
        elif source[0] == "pin":
            clock = f"pin {tcl_word(source[1])} {source[2]}"
        else:
            sys.exit(f"{args.new}: register {instance} has no clock source")
        qn = new.pins[instance].get("QN")
        qn_net = tcl_word(net_names[qn]) if qn is not None else "{}"
        lines.append(f"  {{{tcl_word(instance)} {new.cells[instance]} {{{clock}}}"
                     f" {{{reference(new.pins[instance]['D'])}}} {qn_net}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Changed registers: name in the layout, new D")
    lines.append("set eco_registers {")
    for name in changed:
        lines.append(f"  {{{tcl_word(old_registers[name])} {{{reference(new.pins[new_registers[name]]['D'])}}}}}")
    lines.append("}")
    with open(args.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")

    # Report
    leaves = set()
    for instance in union:
        for pin, net in new.pins[instance].items():
            if new.direction(instance, pin) != "OUTPUT" and net not in net_names:
                leaves.add(net)
    for name in added:
        net = new.pins[new_registers[name]]["D"]
        if net not in net_names:
            leaves.add(net)
    cone_cells = lambda name: len(cones[name])
    kinds = defaultdict(int)
    for instance in union:
        kinds[function(new.cells[instance])] += 1
    report = [f"old netlist {args.old}: {len(old.cells)} cells, {len(old_registers)} registers",
              f"new netlist {args.new}: {len(new.cells)} cells, {len(new_registers)} registers",
              f"registers added: {len(added)}",
              f"registers changed: {len(changed)}",
              f"registers whose cone synthesis rebuilt with the same function: {restructured_registers}"
              f" ({args.patterns} random patterns)",
              f"registers removed: {len(removed)}",
              f"cone cells: {len(union)} in the union, {sum(cone_cells(name) for name in cones)} summed over registers",
              f"cone nets: {len(net_names)}",
              f"nets of the release that the cones read: {len(leaves)}, of them {len(cut_nets)} cut points"
              f" inside the release's logic",
              f"gates of the release that only the changed registers read: {len(swept)},"
              f" reading {len(swept_inputs)} other nets",
              "cone cells by function: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())),
              "",
              "register                                                        kind     cone cells"]
    for name in sorted(changed_set):
        kind = "added" if name in added else "changed"
        report.append(f"{name:63s} {kind:8s} {cone_cells(name)}")
    for name in removed:
        report.append(f"{name:63s} removed")
    missing = [text for text, expect in zip(args.expect, expectations)
               if not any(expect.match(name) for name in changed_set)]
    report.append("")
    report.append(f"expected patterns: {', '.join(args.expect) if args.expect else 'none'}")
    report.append(f"patterns matching no changed register: {', '.join(missing) if missing else 'none'}")
    report.append(f"changed registers outside the patterns: {len(unexpected)}")
    for name in unexpected:
        report.append(f"  {name}")
    report.append(f"other changed end points: {len(other_changes)}")
    for text in other_changes:
        report.append(f"  {text}")
    with open(args.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report[:10]))

    if removed or other_changes:
        print("cone transplant: registers were removed or other end points changed, which the edit does not carry")
        return 1
    if unexpected:
        print(f"cone transplant: {len(unexpected)} changed registers are outside the expected patterns")
        return 1
    if missing:
        print(f"cone transplant: no changed register matches {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
