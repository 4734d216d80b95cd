"""Equivalence of two syntheses' roots by SAT, with inner nets swept as they are proved equal.

Both netlists are read into one and-inverter graph over shared leaves (registers, ports and macro
outputs by name), so that logic mapped alike hashes to the same node. The patched netlist's cones that
still differ are then swept from the leaves up: a net whose random-pattern value matches a release net
is proved equal to it and takes its node, and the roots are compared last. Each proof stops at a fixed
number of conflicts, and a proof that stops there leaves its pair undecided.
"""

import ast
import os
import re
import subprocess
from collections import defaultdict

from pysat.solvers import Solver


class Graph:
    def __init__(self, library, expression):
        self.library = library
        self.expression = expression
        self.variables = 1
        self.ands = {}
        self.order = []
        self.leaves = {}
        self.trees = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.variables += 1
            self.leaves[key] = self.variables
        return self.leaves[key]

    def conjunction(self, a, b):
        if a == -1 or b == -1 or a == -b:
            return -1
        if a == 1 or a == b:
            return b
        if b == 1:
            return a
        key = (a, b) if a < b else (b, a)
        node = self.ands.get(key)
        if node is None:
            self.variables += 1
            node = self.variables
            self.ands[key] = node
            self.order.append((node, key))
        return node

    def disjunction(self, a, b):
        return -self.conjunction(-a, -b)

    def tree(self, cell, pin):
        key = (cell, pin)
        if key not in self.trees:
            function = self.library.functions.get(key)
            if function is None:
                raise SystemExit(f"no function for {cell}/{pin}")
            self.trees[key] = ast.parse(self.expression(function), mode="eval").body
        return self.trees[key]

    def evaluate(self, node, inputs):
        if isinstance(node, ast.Name):
            return 1 if node.id == "MASK" else inputs[node.id]
        if isinstance(node, ast.Constant):
            return 1 if node.value else -1
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -self.evaluate(node.operand, inputs)
        if isinstance(node, ast.BinOp):
            a = self.evaluate(node.left, inputs)
            b = self.evaluate(node.right, inputs)
            if isinstance(node.op, ast.BitAnd):
                return self.conjunction(a, b)
            if isinstance(node.op, ast.BitOr):
                return self.disjunction(a, b)
            if isinstance(node.op, ast.BitXor):
                return self.disjunction(self.conjunction(a, -b), self.conjunction(-a, b))
        raise SystemExit(f"unexpected term in a cell function: {ast.dump(node)}")

    def cell(self, cell, pin, inputs):
        if cell in self.library.gates:
            return self.conjunction(inputs["CLK"], self.disjunction(inputs["GATE"], inputs["SCE"]))
        return self.evaluate(self.tree(cell, pin), inputs)

    def sweep(self, outputs, work, abc, conflicts, log):
        """The graph's nodes at the given outputs after SAT sweeping, as literals of the swept graph."""
        number = {1: 0}
        for index, variable in enumerate(sorted(self.leaves.values())):
            number[variable] = index + 1
        inputs = len(self.leaves)
        for index, (node, _) in enumerate(self.order):
            number[node] = inputs + 1 + index

        def literal(value):
            aiger = 2 * number[abs(value)]
            if value == 1:
                return 1
            if value == -1:
                return 0
            return aiger + (value < 0)

        path = f"{work}/graph.aig"
        with open(path, "wb") as stream:
            total = inputs + len(self.order)
            stream.write(f"aig {total} {inputs} 0 {len(outputs)} {len(self.order)}\n".encode())
            stream.write("".join(f"{literal(value)}\n" for value in outputs).encode())
            data = bytearray()
            for node, (a, b) in self.order:
                left = 2 * number[node]
                first, second = sorted((literal(a), literal(b)), reverse=True)
                for delta in (left - first, first - second):
                    while delta >= 0x80:
                        data.append(delta & 0x7f | 0x80)
                        delta >>= 7
                    data.append(delta)
            stream.write(bytes(data))
        script = f"&r {path}; &ps; &fraig -x -C {conflicts}; &ps; &w {work}/swept.aig"
        log(f"sweeping {len(self.order)} nodes and {len(outputs)} outputs: {script}")
        result = subprocess.run([abc, "-c", script], capture_output=True, text=True)
        with open(f"{work}/sweep.log", "w") as stream:
            stream.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.exists(f"{work}/swept.aig"):
            raise SystemExit(f"SAT sweeping failed, see {work}/sweep.log")
        for line in result.stdout.splitlines():
            if "and =" in line:
                log(re.sub(r"\x1b\[[0-9;]*m", "", line).strip())
        return read_aiger(f"{work}/swept.aig", len(outputs))


def read_aiger(path, count):
    """Outputs and and-gates of a binary AIGER file."""
    data = open(path, "rb").read()
    position = data.index(b"\n") + 1
    header = data[:position].split()
    if header[0] != b"aig":
        raise SystemExit(f"{path}: not a binary AIGER file")
    variables, inputs, latches, outputs, ands = (int(field) for field in header[1:6])
    if latches or outputs != count:
        raise SystemExit(f"{path}: {outputs} outputs and {latches} latches, {count} outputs expected")
    values = []
    for _ in range(outputs):
        end = data.index(b"\n", position)
        values.append(int(data[position:end]))
        position = end + 1
    gates = []
    for index in range(ands):
        left = 2 * (inputs + 1 + index)
        deltas = []
        for _ in range(2):
            delta = 0
            shift = 0
            while True:
                byte = data[position]
                position += 1
                delta |= (byte & 0x7f) << shift
                shift += 7
                if not byte & 0x80:
                    break
            deltas.append(delta)
        first = left - deltas[0]
        gates.append((left, first, first - deltas[1]))
    return values, inputs, gates


class Encoding:
    """Literals of one netlist's nets, with nets proved equal to a release net taking its literal."""

    def __init__(self, graph, netlist, simulation):
        self.graph = graph
        self.netlist = netlist
        self.simulation = simulation
        self.literals = {}
        self.merged = {}

    def literal(self, net):
        if net in self.literals:
            return self.literals[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.literals:
                continue
            if current in self.merged:
                self.literals[current] = self.merged[current]
                continue
            leaf = self.simulation.leaf(current)
            if leaf is not None:
                self.literals[current] = -1 if leaf.startswith("undriven:") else self.graph.leaf(leaf)
                continue
            instance, pin = self.netlist.drivers[current]
            inputs = {p: n for p, n in self.netlist.pins[instance].items() if p != pin}
            if not expanded:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs.values() if n not in self.literals)
                continue
            values = {p: self.literals[n] for p, n in inputs.items()}
            self.literals[current] = self.graph.cell(self.netlist.cells[instance], pin, values)
        return self.literals[net]

    def root(self, key, instance, pin, net):
        """A root's literal, a register's next state with the enables of its clock gates folded in."""
        netlist = self.netlist
        if not key.startswith("reg:") or pin != "D":
            return self.literal(net)
        pins = netlist.pins[instance]
        enable = 1
        driver = netlist.drivers.get(pins["CLK"])
        while driver is not None and netlist.cells[driver[0]] in self.graph.library.gates:
            gate = netlist.pins[driver[0]]
            term = self.literal(gate["GATE"])
            if netlist.bits.get(gate["SCE"]) != "input":
                term = self.graph.disjunction(term, self.literal(gate["SCE"]))
            enable = self.graph.conjunction(enable, term)
            driver = netlist.drivers.get(gate["CLK"])
        data = self.literal(pins["D"])
        state = self.literal(pins["Q"])
        return self.graph.disjunction(self.graph.conjunction(data, enable), self.graph.conjunction(state, -enable))

    def cone(self, nets):
        """The driven nets behind the given ones, leaves first."""
        order = []
        seen = set()
        for start in nets:
            stack = [(start, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    order.append(current)
                    continue
                if current in seen or self.simulation.leaf(current) is not None:
                    continue
                seen.add(current)
                stack.append((current, True))
                instance, pin = self.netlist.drivers[current]
                stack.extend((n, False) for p, n in self.netlist.pins[instance].items() if p != pin)
        return order


def root_nets(netlist, library, instance, pin, net):
    """The nets that a root reads: a register's data, and its clock gates' enables."""
    if instance is None or pin != "D" or instance not in netlist.pins or "CLK" not in netlist.pins[instance]:
        return [net]
    nets = [net]
    driver = netlist.drivers.get(netlist.pins[instance]["CLK"])
    while driver is not None and netlist.cells[driver[0]] in library.gates:
        gate = netlist.pins[driver[0]]
        nets += [gate["GATE"], gate["SCE"]]
        driver = netlist.drivers.get(gate["CLK"])
    return nets


def classify(keys, differ, added, release, patched, layout, library, release_values, patched_values,
             layout_values, release_roots, patched_roots, conflicts, expression, work, abc, log):
    """Each key that the patterns leave equal as proved, changed or undecided, and the layout nets that
    each patched net was proved equal to, so that a copy of a patched cone can stop at them."""
    graph = Graph(library, expression)
    release_encoding = Encoding(graph, release, release_values)
    patched_encoding = Encoding(graph, patched, patched_values)
    layout_encoding = Encoding(graph, layout, layout_values)

    # hashing alone
    verdict = {}
    pending = []
    roots = {}
    for key in keys:
        roots[key] = (release_encoding.root(key, *release_roots[key][1:]),
                      patched_encoding.root(key, *patched_roots[key][1:]))
        if key in differ:
            continue
        if roots[key][0] == roots[key][1]:
            verdict[key] = "proved"
        else:
            pending.append(key)
    for key in added:
        if not key.endswith(":CLK"):
            patched_encoding.root(key, *patched_roots[key][1:])
    log(f"roots equal by hashing: {len(verdict)}, different on the patterns: {len(differ)}, "
        f"left for proof: {len(pending)}")

    # every net of the layout that a gate drives, clock gates and the tree aside
    for net, (instance, pin) in layout.drivers.items():
        cell = layout.cells[instance]
        if cell not in library.gates and (cell, pin) in library.functions and layout_values.leaf(net) is None:
            layout_encoding.literal(net)

    # SAT sweeping of every net of both netlists and of the roots left
    variables = {abs(literal) for literal in release_encoding.literals.values()}
    variables |= {abs(literal) for literal in patched_encoding.literals.values()}
    variables |= {abs(literal) for literal in layout_encoding.literals.values()}
    variables |= {abs(literal) for key in pending for literal in roots[key]}
    variables = sorted(variables - {1})
    swept, inputs, gates = graph.sweep(variables, work, abc, conflicts, log)
    after = dict(zip(variables, swept))

    def final(literal):
        if abs(literal) == 1:
            return int(literal == 1)
        return after[abs(literal)] ^ (literal < 0)

    layout_nets = defaultdict(list)
    for net, literal in layout_encoding.literals.items():
        if layout.drivers.get(net) is not None:
            layout_nets[final(literal)].append(net)
    partners = {}
    for net, literal in patched_encoding.literals.items():
        found = sorted(layout_nets.get(final(literal), ()))
        partners[net] = [net] if net in found else found
    proved_nets = sum(1 for nets in partners.values() if nets)
    log(f"patched nets with a layout net proved equal: {proved_nets} of {len(partners)}")

    # roots that sweeping did not merge: a pattern from the solver, or no answer within the limit
    solver = Solver(name="g3")
    solver.add_clause([-1])

    def variable(aiger):
        return ((aiger >> 1) + 1) * (-1 if aiger & 1 else 1)

    for left, first, second in gates:
        node, a, b = variable(left), variable(first), variable(second)
        solver.add_clause([-node, a])
        solver.add_clause([-node, b])
        solver.add_clause([node, -a, -b])
    top = inputs + len(gates) + 2
    counts = defaultdict(int)
    for key in pending:
        release_literal, patched_literal = (final(literal) for literal in roots[key])
        if release_literal == patched_literal:
            verdict[key] = "proved"
            continue
        a, b = variable(release_literal), variable(patched_literal)
        top += 1
        solver.add_clause([-top, a, b])
        solver.add_clause([-top, -a, -b])
        solver.conf_budget(conflicts)
        answer = solver.solve_limited(assumptions=[top])
        verdict[key] = "proved" if answer is False else "changed" if answer else "undecided"
        counts[verdict[key]] += 1
    log("roots left after sweeping: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    return verdict, partners
