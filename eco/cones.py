#!/usr/bin/env python3
"""Functional ECO patch: the changed cones of a resynthesized netlist, as edits of a routed layout.

Both netlists are synthesized from RTL, so registers keep their names while gates are mapped afresh and
can differ far from the change. A root (register input, clock-gate enable, macro input or output port)
is changed where the two netlists give it a different value on random patterns at the registers, ports
and macro outputs. Each changed root's cone is copied whole from the new netlist, down to those leaves,
which the routed layout carries under the same register, port and macro names.
"""

import argparse
import os
import random
import re
import sys
from collections import defaultdict

import prove

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){},;.\[\]:]")
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        else:
            token = re.sub(r"\s+", "", token)
        yield token


def register_name(instance):
    return instance.split("$", 1)[0]


class Library:
    """Output pins, functions and sequential cells of the Liberty files."""

    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.functions = {}
        self.sequential = set()
        self.gates = set()
        for path in paths:
            cell = None
            pin = None
            direction = None
            for line in open(path):
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "output":
                        self.outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    self.functions[(cell, pin)] = match.group(1)
                if re.match(r"\s*(ff|latch|ff_bank)\s*\(", line) and cell:
                    self.sequential.add(cell)
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line) and cell:
                    self.gates.add(cell)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        stream = list(tokens(open(path).read()))
        position = 0
        widths = {}

        def expect(token):
            nonlocal position
            if stream[position] != token:
                raise SystemExit(f"{path}: expected {token!r}, found {stream[position]!r} at token {position}")
            position += 1

        while stream[position] != "module":
            position += 1
        while stream[position] != ";":
            position += 1
        position += 1
        while stream[position] != "endmodule":
            keyword = stream[position]
            if keyword in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if stream[position] == "[":
                    width = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                while stream[position] != ";":
                    if stream[position] != "," and keyword != "wire":
                        self.ports[stream[position]] = keyword
                        widths[stream[position]] = width
                    position += 1
                position += 1
                continue
            if keyword == "assign":
                raise SystemExit(f"{path}: assign statements are not expected")
            cell = keyword
            name = stream[position + 1]
            position += 2
            expect("(")
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = stream[position]
                position += 1
                expect("(")
                if stream[position] == "{":
                    position += 1
                    bits = []
                    while stream[position] != "}":
                        if stream[position] != ",":
                            bits.append(stream[position])
                        position += 1
                    position += 1
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                elif stream[position] != ")":
                    pins[pin] = stream[position]
                    position += 1
                expect(")")
            expect(")")
            expect(";")
            self.cells[name] = cell
            self.pins[name] = pins
        self.bits = {}
        for port, direction in self.ports.items():
            if widths[port] is None:
                self.bits[port] = direction
            else:
                high, low = widths[port]
                for bit in range(min(high, low), max(high, low) + 1):
                    self.bits[f"{port}[{bit}]"] = direction

    def index(self, library):
        for name, pins in self.pins.items():
            cell = self.cells[name]
            for pin, net in pins.items():
                if pin in library.outputs.get(cell, ()):
                    if net in self.drivers:
                        raise SystemExit(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def weighted_word():
    """Random patterns, a quarter of them dense, so that wide comparisons also come out near equal."""
    quarter = PATTERNS // 4
    uniform = random.getrandbits(2 * quarter)
    sparse = ~0
    dense = 0
    for _ in range(5):
        sparse &= random.getrandbits(quarter)
        dense |= random.getrandbits(quarter)
    return uniform | (sparse << (2 * quarter)) | (dense << (3 * quarter))


def python_expression(function):
    """A Liberty function as a Python expression over integers, inputs as names."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    return text.strip()


class Simulation:
    """Values of every net on random patterns, with the same leaf values for both netlists."""

    def __init__(self, netlist, library, macros, leaf_values):
        self.netlist = netlist
        self.library = library
        self.macros = macros
        self.leaf_values = leaf_values
        self.memo = {}
        self.compiled = {}

    def leaf(self, net):
        netlist = self.netlist
        if netlist.bits.get(net) == "input":
            return f"port:{net}"
        driver = netlist.drivers.get(net)
        if driver is None:
            return f"undriven:{net}"
        instance, pin = driver
        cell = netlist.cells[instance]
        if cell in self.library.sequential:
            return f"reg:{register_name(instance)}:{pin}"
        if cell in self.macros:
            return f"macro:{instance}:{pin}"
        return None

    def leaf_value(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = weighted_word()
        return self.leaf_values[key]

    def evaluate(self, cell, pin, inputs):
        if cell in self.library.gates:
            return inputs["CLK"] & (inputs["GATE"] | inputs["SCE"])
        key = (cell, pin)
        if key not in self.compiled:
            function = self.library.functions.get(key)
            if function is None:
                raise SystemExit(f"no function for {cell}/{pin}")
            self.compiled[key] = compile(python_expression(function), f"{cell}/{pin}", "eval")
        return eval(self.compiled[key], {"MASK": MASK}, inputs) & MASK

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        active = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = 0 if leaf.startswith("undriven:") else self.leaf_value(leaf)
                continue
            instance, pin = self.netlist.drivers[current]
            inputs = {p: n for p, n in self.netlist.pins[instance].items() if p != pin}
            if not expanded:
                active.add(current)
                stack.append((current, True))
                for item in inputs.values():
                    if item not in self.memo:
                        if item in active:
                            raise SystemExit(f"combinational loop through {item}")
                        stack.append((item, False))
                continue
            active.discard(current)
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = self.evaluate(self.netlist.cells[instance], pin, values)
        return self.memo[net]


def roots(netlist, library, macros, values):
    """A value for every register (next state, reset, clock), macro input and output port, by common names.

    A register's next state folds in the enable of the clock gate that drives it, because two syntheses can
    split the same enable differently between a gate and a hold multiplexer. scan_en is held at 0.
    """
    result = {}
    registers = {}
    for instance, cell in netlist.cells.items():
        pins = netlist.pins[instance]
        if cell in library.sequential:
            clock = pins["CLK"]
            enable = MASK
            driver = netlist.drivers.get(clock)
            while driver is not None and netlist.cells[driver[0]] in library.gates:
                gate = netlist.pins[driver[0]]
                enable &= values.value(gate["GATE"]) if netlist.bits.get(gate["SCE"]) == "input" else \
                    values.value(gate["GATE"]) | values.value(gate["SCE"])
                clock = gate["CLK"]
                driver = netlist.drivers.get(clock)
            data = values.value(pins["D"])
            state = values.value(pins["Q"])
            name = register_name(instance)
            registers[name] = instance
            result[f"reg:{name}:D"] = ((data & enable) | (state & ~enable & MASK), instance, "D", pins["D"])
            result[f"reg:{name}:RESET_B"] = (values.value(pins["RESET_B"]), instance, "RESET_B", pins["RESET_B"])
            result[f"reg:{name}:CLK"] = (clock, instance, "CLK", pins["CLK"])
        elif cell in macros:
            for pin, net in pins.items():
                if pin not in library.outputs[cell]:
                    result[f"macro:{instance}:{pin}"] = (values.value(net), instance, pin, net)
    for bit, direction in netlist.bits.items():
        if direction == "output":
            result[f"out:{bit}"] = (values.value(bit), None, bit, bit)
    return result, registers


def identifier(name, netlist):
    """A net or instance name as Verilog writes it: port bits plain, other names escaped where needed."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or (name in netlist.bits and "[" in name):
        return name
    return "\\" + name + " "


def write_edited(path, out, netlist, registers, nets, cells, connections, rewires, siblings, removed):
    """The netlist at path with the edits applied, for the proofs of the ECO; new registers take the
    clock, reset and scan enable of a register that shares them, and their own output as scan input."""
    removed = set(removed)
    rewired = defaultdict(dict)
    for instance, pin, net in rewires:
        rewired[instance][pin] = net
    # a removed scan flop's chain is closed around it, as the layout stage does
    for instance in removed:
        pins = netlist.pins.get(instance, {})
        if "SCD" in pins and "Q" in pins:
            for load, pin in netlist.loads.get(pins["Q"], ()):
                if load not in removed:
                    rewired[load][pin] = pins["SCD"]
    statements = open(path).read().split(";")
    kept = []
    first_instance = None
    head = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for statement in statements:
        match = head.match(statement)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            if first_instance is None:
                first_instance = len(kept)
            name = match.group(2).strip().lstrip("\\")
            if name in removed:
                continue
            for pin, net in rewired.get(name, {}).items():
                statement, count = re.subn(r"\." + re.escape(pin) + r"\(\s*(\\\S+\s|[^()]*?)\s*\)",
                                           lambda _: f".{pin}({identifier(net, netlist)})", statement)
                if count == 0:
                    statement = statement.rstrip().rstrip(")") + f",\n    .{pin}({identifier(net, netlist)}))"
        kept.append(statement)
    # new wires are declared ahead of the first instance, since a use ahead of a declaration is refused
    kept[first_instance] = "".join(f"\n wire {identifier(net, netlist)};" for net in nets) + kept[first_instance]
    body = ";".join(kept)
    added = []
    pins = defaultdict(list)
    for instance, pin, net in connections:
        pins[instance].append(f".{pin}({identifier(net, netlist)})")
    for name, master in cells:
        added.append(f" {master} {identifier(name, netlist)} (" + ",\n    ".join(pins[name]) + ");")
    for instance, master, q_net in registers:
        lender = {pin: netlist.pins[names[0]][pin] for (register, pin), names in siblings.items() if register == instance}
        connect = [f".Q({identifier(q_net, netlist)})", f".CLK({identifier(lender['CLK'], netlist)})",
                   f".RESET_B({identifier(lender['RESET_B'], netlist)})",
                   f".SCE({identifier(netlist.pins[siblings[(instance, 'CLK')][0]]['SCE'], netlist)})",
                   f".SCD({identifier(q_net, netlist)})", f".D({identifier(rewired[instance]['D'], netlist)})"]
        added.append(f" {master} {identifier(instance, netlist)} (" + ",\n    ".join(connect) + ");")
    position = body.rindex("endmodule")
    with open(out, "w") as stream:
        stream.write(body[:position] + "\n".join(added) + "\n" + body[position:])


def quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="netlist synthesized from the release RTL")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="+", required=True)
    parser.add_argument("--scan-swap", nargs="+", required=True, help="pairs of flop and scan flop masters")
    parser.add_argument("--expect", nargs="+", required=True,
                        help="patterns of the roots that the patch may change or add")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--conflicts", type=int, default=10000, help="conflict limit of each proof")
    parser.add_argument("--abc", default="yosys-abc", help="the SAT sweeper")
    parser.add_argument("--undecided", choices=("rebuild", "keep"), default="rebuild",
                        help="whether a root that no proof settles is rebuilt or kept as the layout has it")
    parser.add_argument("--work", required=True, help="folder for the sweeper's files")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", help="TOML part of the frozen table: the names that the ECO may change")
    parser.add_argument("--added", nargs="*", default=[], help="patterns of the cells that the ECO adds")
    parser.add_argument("--netlist-out",
                        help="the layout's netlist with the edits applied, new registers clocked from the port")
    args = parser.parse_args()

    random.seed(args.seed)
    library = Library(args.liberty)
    macros = set(args.macro)
    swap = dict(zip(args.scan_swap[0::2], args.scan_swap[1::2]))
    library.sequential |= set(swap.values())

    release = Netlist(args.release)
    patched = Netlist(args.patched)
    layout = Netlist(args.layout)
    for netlist in (release, patched, layout):
        netlist.index(library)

    leaf_values = {}
    release_values = Simulation(release, library, macros, leaf_values)
    patched_values = Simulation(patched, library, macros, leaf_values)
    release_roots, release_registers = roots(release, library, macros, release_values)
    patched_roots, patched_registers = roots(patched, library, macros, patched_values)

    # a root that the patterns cannot tell apart is changed unless a proof shows it equal, and the data inputs
    # of the registers that the patch names are copied whatever the patterns and the proof say
    common = [key for key in patched_roots if key in release_roots]
    differ = {key for key in common if patched_roots[key][0] != release_roots[key][0]}
    added = sorted(key for key in patched_roots if key not in release_roots)
    removed = sorted(key for key in release_roots if key not in patched_roots)
    layout_values = Simulation(layout, library, macros, leaf_values)
    os.makedirs(args.work, exist_ok=True)
    verdict, layout_partners = prove.classify(
        [key for key in common if not key.endswith(":CLK")], differ, added, release, patched, layout, library,
        release_values, patched_values, layout_values, release_roots, patched_roots, args.conflicts,
        python_expression, args.work, args.abc, lambda line: print(f"proof: {line}", flush=True))
    undecided = sorted(key for key, kind in verdict.items() if kind == "undecided")
    differ |= {key for key, kind in verdict.items() if kind == "changed"}
    rebuilt = undecided if args.undecided == "rebuild" else []
    changed = sorted(key for key in common if key in differ or key in rebuilt or (
        key.endswith(":D") and any(re.fullmatch(pattern, key) for pattern in args.expect)))

    # a register that only one netlist keeps is left as the layout has it where no root that reads it
    # changes, since the other synthesis found it unobservable
    def readers(netlist, instance):
        found = set()
        seen = set()
        stack = [netlist.pins[instance]["Q"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if netlist.bits.get(net) == "output":
                found.add(f"out:{net}")
            for load, pin in netlist.loads.get(net, ()):
                cell = netlist.cells[load]
                if load == instance:
                    continue
                if cell in library.sequential:
                    found.add(f"reg:{register_name(load)}:{pin}")
                elif cell in macros:
                    found.add(f"macro:{load}:{pin}")
                else:
                    stack.extend(n for p, n in netlist.pins[load].items() if p in library.outputs[cell])
        return found

    # a register that only one synthesis keeps is one that the other found unobservable: where no input
    # that reads it changes on the patterns, the layout is brought to the patched netlist's registers, so
    # that the two compare register by register: a patched-only register is added, a release-only one is
    # removed, and the inputs that read either are rebuilt from the patched netlist
    def unobservable(key, netlist, registers):
        return (key.startswith("reg:") and key.endswith(":D")
                and not any(re.fullmatch(pattern, key) for pattern in args.expect)
                and not readers(netlist, registers[key.split(":")[1]]) & set(changed))
    matched = [key for key in added if unobservable(key, patched, patched_registers)]
    matched += [key for key in removed if unobservable(key, release, release_registers)]
    matched_names = {key.split(":")[1] for key in matched}
    reread = set()
    for name in matched_names:
        if name in patched_registers:
            reread |= readers(patched, patched_registers[name])
        if name in release_registers:
            reread |= readers(release, release_registers[name])
    reread = sorted(key for key in reread if key in patched_roots and key.split(":")[1] not in matched_names)
    matched_keys = [key for key in added + removed if key.split(":")[1] in matched_names]
    dropped = sorted({key.split(":")[1] for key in removed if key.split(":")[1] in matched_names})
    removed = [key for key in removed if key.split(":")[1] not in matched_names]
    changed = sorted(set(changed) | set(reread))

    report = open(args.report, "w")
    report.write(f"cells: release netlist {len(release.cells)}, patched netlist {len(patched.cells)}, "
                 f"layout {len(layout.cells)}\n")
    proved = sum(1 for kind in verdict.values() if kind == "proved")
    report.write(f"roots: {len(patched_roots)} in the patched netlist, {len(common)} in both; "
                 f"{len(differ)} differ on {PATTERNS} random patterns or a solver's pattern, {proved} proved equal, "
                 f"{len(undecided)} undecided at {args.conflicts} conflicts; new {len(added)}, removed {len(removed)}\n")
    unexplained = list(removed)
    for key in matched_keys:
        report.write(f"matched  {key}   kept by one synthesis only, no reader changes; the layout follows the patched netlist\n")
    for key in reread:
        report.write(f"reread   {key}   reads a register that one synthesis only keeps, rebuilt from the patched netlist\n")
    for key in undecided:
        action = "rebuilt from the patched netlist" if key in rebuilt else "kept as the layout has it"
        report.write(f"undecided {key}   no proof within the conflict limit, {action}\n")
    for kind, keys in (("changed", [key for key in changed if key not in undecided]), ("new", added),
                       ("removed", removed)):
        for key in keys:
            explained = kind != "removed" and (any(re.fullmatch(pattern, key) for pattern in args.expect)
                                               or key in reread or key.split(":")[1] in matched_names)
            report.write(f"{kind:8s} {key}{'' if explained else '   not explained by the patch'}\n")
            if not explained and kind != "removed":
                unexplained.append(key)

    layout_registers = {register_name(instance): instance for instance, cell in layout.cells.items()
                        if cell in library.sequential}
    new_registers = {}
    for key in added:
        kind, name, pin = key.split(":", 2)
        if kind == "reg":
            new_registers[name] = patched_roots[key][1]
    for key in changed:
        kind, name, pin = key.split(":", 2)
        if kind == "reg" and pin != "D" and key not in undecided:
            unexplained.append(key)
        if kind == "reg" and release.pins[release_registers[name]]["CLK"] != patched.pins[patched_registers[name]]["CLK"] \
                and patched.drivers.get(patched.pins[patched_registers[name]]["CLK"]) is not None:
            report.write(f"error: {name} is clocked through another gate in the patched netlist\n")
            unexplained.append(key)

    cells = []
    nets = []
    connections = []
    copied = {}

    def layout_leaf(net):
        leaf = patched_values.leaf(net)
        kind, name, *rest = leaf.split(":")
        if kind == "port" and layout.bits.get(name) == "input":
            return name
        if kind == "reg":
            if name in new_registers:
                return f"{args.prefix}{name}"
            instance = layout_registers.get(name)
            if instance is None:
                raise SystemExit(f"register {name} is not in the layout")
            return layout.pins[instance][rest[0]]
        if kind == "macro" and name in layout.cells:
            return layout.pins[name][rest[0]]
        raise SystemExit(f"no layout net carries {leaf}")

    # a patched net that the sweep proved equal to a layout net ends the copy there, at the net of the same
    # name where that is one of them
    # nets that read a register which the ECO removes stay out, even where that register does not reach
    # their value, since the removal would otherwise leave them undriven
    tainted = set()
    stack = [layout.pins[instance]["Q"] for instance, cell in layout.cells.items()
             if cell in library.sequential and register_name(instance) in dropped]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for load, _ in layout.loads.get(net, ()):
            cell = layout.cells[load]
            if cell not in library.sequential and cell not in macros:
                stack.extend(n for p, n in layout.pins[load].items() if p in library.outputs[cell])

    def layout_partner(net):
        found = [other for other in layout_partners.get(net, ()) if other not in tainted]
        return found[0] if found else None

    def layout_net(root_net):
        """The layout net of a patched net, with the gates of its cone created where needed."""
        stack = [(root_net, False)]
        while stack:
            net, expanded = stack.pop()
            if net in copied:
                continue
            if patched_values.leaf(net) is not None:
                copied[net] = layout_leaf(net)
                continue
            partner = layout_partner(net)
            if partner is not None:
                copied[net] = partner
                continue
            instance, pin = patched.drivers[net]
            inputs = sorted((p, n) for p, n in patched.pins[instance].items() if p != pin)
            if not expanded:
                stack.append((net, True))
                stack.extend((n, False) for _, n in inputs if n not in copied)
                continue
            cell_name = f"{args.prefix}cell_{len(cells) + 1}"
            net_name = f"{args.prefix}net_{len(cells) + 1}"
            cells.append((cell_name, patched.cells[instance]))
            nets.append(net_name)
            connections.append((cell_name, pin, net_name))
            for input_pin, input_net in inputs:
                connections.append((cell_name, input_pin, copied[input_net]))
            copied[net] = net_name
        return copied[root_net]

    registers = []
    for name, instance in sorted(new_registers.items()):
        cell = patched.cells[instance]
        net_name = f"{args.prefix}{name}"
        nets.append(net_name)
        registers.append((instance, swap.get(cell, cell), net_name))

    # clock and reset of a new register come from the layout's tree, at a register that shares them
    sharing = defaultdict(list)
    for other, cell in patched.cells.items():
        name = register_name(other)
        if cell in library.sequential and name not in new_registers and name in layout_registers:
            for pin in ("CLK", "RESET_B"):
                net = patched.pins[other].get(pin)
                if net is not None:
                    key = net if pin == "CLK" else patched_values.value(net)
                    sharing[(pin, key)].append(layout_registers[name])
    siblings = {}
    rewires = []
    for key in changed + added:
        kind, name, pin = key.split(":", 2)
        _, instance, pin, net = patched_roots[key]
        if kind == "out":
            raise SystemExit(f"a changed output port ({pin}) is not handled here")
        if kind == "reg" and name in new_registers and pin in ("CLK", "RESET_B"):
            siblings[(instance, pin)] = sorted(sharing[(pin, net if pin == "CLK" else patched_values.value(net))])
            if not siblings[(instance, pin)]:
                raise SystemExit(f"no register of the layout shares {pin} with {instance}")
            continue
        target = layout_net(net)
        if kind == "reg":
            instance = instance if name in new_registers else layout_registers[name]
        elif instance not in layout.cells:
            raise SystemExit(f"{kind} {instance} is not in the layout")
        # a rebuilt input whose whole cone is proved equal to the net that it reads already stays as it is
        if layout.pins.get(instance, {}).get(pin) != target:
            rewires.append((instance, pin, target))

    # gates of the layout that drive nothing once the rewired inputs leave their old nets
    cut = defaultdict(int)
    for instance, pin, _ in rewires:
        if instance in layout.pins and pin in layout.pins[instance]:
            cut[layout.pins[instance][pin]] += 1
    reread_nets = {net for _, _, net in connections + rewires if not net.startswith(args.prefix)}
    remaining = {net: len(layout.loads.get(net, ())) - count + (net in reread_nets) for net, count in cut.items()}
    removed_cells = []
    stack = [net for net, count in remaining.items() if count == 0]
    for name in dropped:
        instance = layout_registers.get(name)
        if instance is None:
            continue
        removed_cells.append(instance)
        cell = layout.cells[instance]
        for p, n in layout.pins[instance].items():
            if p not in library.outputs[cell]:
                remaining[n] = remaining.get(n, len(layout.loads.get(n, ()))) - 1
                if remaining[n] == 0:
                    stack.append(n)
    while stack:
        net = stack.pop()
        if layout.bits.get(net) == "output" or net not in layout.drivers:
            continue
        driver, _ = layout.drivers[net]
        cell = layout.cells[driver]
        if cell in library.sequential or cell in macros or cell in library.gates:
            continue
        outputs = [n for p, n in layout.pins[driver].items() if p in library.outputs[cell]]
        if any(remaining.get(n, len(layout.loads.get(n, ()))) > 0 or layout.bits.get(n) == "output"
               or n in reread_nets for n in outputs):
            continue
        if driver in removed_cells:
            continue
        removed_cells.append(driver)
        for p, n in layout.pins[driver].items():
            if p not in library.outputs[cell]:
                remaining[n] = remaining.get(n, len(layout.loads.get(n, ()))) - 1
                if remaining[n] == 0:
                    stack.append(n)
    removed_cells.sort()

    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by eco/cones.py from the release, patched and layout netlists\n")
        tcl.write("set eco_registers {\n")
        for instance, master, net_name in registers:
            tcl.write(f"    {{{quote(instance)} {master} {quote(net_name)}}}\n")
        tcl.write("}\nset eco_nets {\n")
        for net in nets:
            tcl.write(f"    {quote(net)}\n")
        tcl.write("}\nset eco_cells {\n")
        for cell_name, master in cells:
            tcl.write(f"    {{{quote(cell_name)} {master}}}\n")
        tcl.write("}\nset eco_connections {\n")
        for instance, pin, net in connections:
            tcl.write(f"    {{{quote(instance)} {quote(pin)} {quote(net)}}}\n")
        tcl.write("}\nset eco_rewires {\n")
        for instance, pin, net in rewires:
            tcl.write(f"    {{{quote(instance)} {quote(pin)} {quote(net)}}}\n")
        groups = {}
        for names in siblings.values():
            groups.setdefault(tuple(names), len(groups))
        tcl.write("}\nset eco_sibling_groups {\n")
        for names, number in groups.items():
            tcl.write(f"    {number} {{{' '.join(quote(name) for name in names)}}}\n")
        tcl.write("}\nset eco_siblings {\n")
        for (instance, pin), names in sorted(siblings.items()):
            tcl.write(f"    {{{quote(instance)} {pin} {groups[tuple(names)]}}}\n")
        tcl.write("}\nset eco_removed {\n")
        for name in removed_cells:
            tcl.write(f"    {quote(name)}\n")
        tcl.write("}\n")

    if args.netlist_out:
        write_edited(args.layout, args.netlist_out, layout, registers, nets, cells, connections, rewires,
                     siblings, removed_cells)

    if args.frozen:
        with open(args.frozen, "w") as frozen:
            frozen.write("# generated by eco/cones.py: the cells that the ECO adds, and the release's gates that\n"
                         "# it leaves driving nothing and removes\n[frozen]\nexcept = [\n")
            for name in list(args.added) + removed_cells:
                frozen.write(f'    "{name}",\n')
            frozen.write("]\n")

    touched = {net for _, _, net in connections if not net.startswith(args.prefix)} | set(cut)
    touched |= {net for name in removed_cells for net in layout.pins[name].values()}
    report.write(f"layout nets that gain or lose a pin: {len(touched)}, new nets {len(nets)}\n")
    report.write(f"new registers {len(registers)}, copied gates {len(cells)}, "
                 f"inputs rewired {len(rewires)}, layout gates left driving nothing {len(removed_cells)}\n")
    by_master = defaultdict(int)
    for _, master in cells:
        by_master[master] += 1
    report.write("copied gates by master: " + ", ".join(f"{m} {n}" for m, n in sorted(by_master.items())) + "\n")
    report.close()
    print(open(args.report).read(), end="")
    if unexplained:
        print(f"error: {len(unexplained)} changes that the patch does not explain")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
