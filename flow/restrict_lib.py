#!/usr/bin/env python3
"""Derive the restricted SG13G2 core library views from the installed kit."""

import argparse
import os
import re
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
STDCELL = "ihp-sg13g2/libs.ref/sg13g2_stdcell"
SRAM = "ihp-sg13g2/libs.ref/sg13g2_sram"

# a buffer this many times slower than the fastest one of equal drive is a delay cell
DELAY_RATIO = 2.0


class LibertyError(Exception):
    pass


# liberty reader

TOKEN = re.compile(r'''
    (?P<space>\s+|\\\r?\n) |
    (?P<comment>/\*.*?\*/|//[^\n]*) |
    (?P<string>"(?:[^"\\]|\\.|\\\n)*") |
    (?P<punct>[(){}:;,]) |
    (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attrs = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [g for g in self.groups if g.kind == kind]


def tokenize(text):
    tokens = []
    pos = 0
    while pos < len(text):
        match = TOKEN.match(text, pos)
        if not match:
            line = text.count("\n", 0, pos) + 1
            raise LibertyError(f"unreadable text on line {line}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group(kind)
            if kind == "string":
                value = value[1:-1].replace("\\\n", "")
            tokens.append((kind, value, match.start(), match.end()))
        pos = match.end()
    return tokens


def parse_liberty(text):
    tokens = tokenize(text)
    root = Group("file", [], 0)
    stack = [root]
    i = 0
    while i < len(tokens):
        kind, value, start, end = tokens[i]
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                raise LibertyError("unbalanced closing brace")
            stack.pop().end = end
            i += 1
            continue
        if kind == "punct" and value == ";":
            i += 1
            continue
        if kind not in ("word", "string"):
            raise LibertyError(f"unexpected '{value}' at offset {start}")
        name = value
        if i + 1 >= len(tokens):
            raise LibertyError("text ends inside a statement")
        following = tokens[i + 1][1]
        if following == ":":
            j = i + 2
            words = []
            while j < len(tokens) and tokens[j][1] != ";" and tokens[j][1] != "}":
                words.append(tokens[j][1])
                j += 1
            stack[-1].attrs[name] = " ".join(words)
            i = j
        elif following == "(":
            j = i + 2
            args = []
            while j < len(tokens) and tokens[j][1] != ")":
                if tokens[j][1] != ",":
                    args.append(tokens[j][1])
                j += 1
            j += 1
            if j < len(tokens) and tokens[j][1] == "{":
                group = Group(name, args, start)
                stack[-1].groups.append(group)
                stack.append(group)
                j += 1
            else:
                stack[-1].attrs.setdefault(name, args)
            i = j
        else:
            raise LibertyError(f"statement '{name}' has neither ':' nor '('")
    if len(stack) != 1:
        raise LibertyError("text ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError("expected exactly one library group")
    return libraries[0]


# boolean functions as truth tables

class Function:
    """A Liberty function over named inputs, evaluated as a bit-parallel truth table."""

    def __init__(self, text, inputs):
        self.text = text
        self.inputs = list(inputs)
        self.rows = 1 << len(self.inputs)
        self.mask = (1 << self.rows) - 1
        self.columns = {name: self._column(k) for k, name in enumerate(self.inputs)}
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
        self.pos = 0
        self.table = self._or()
        if self.pos != len(self.tokens):
            raise LibertyError(f"cannot read function '{text}'")

    def _column(self, index):
        value = 0
        for row in range(self.rows):
            if row >> index & 1:
                value |= 1 << row
        return value

    def _peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else None

    def _or(self):
        value = self._xor()
        while self._peek() in ("+", "|"):
            self.pos += 1
            value |= self._xor()
        return value

    def _xor(self):
        value = self._and()
        while self._peek() == "^":
            self.pos += 1
            value ^= self._and()
        return value

    def _and(self):
        value = self._unary()
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self.pos += 1
                value &= self._unary()
            elif token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_"):
                value &= self._unary()
            else:
                return value

    def _unary(self):
        token = self._peek()
        if token == "!":
            self.pos += 1
            value = self.mask & ~self._unary()
        elif token == "(":
            self.pos += 1
            value = self._or()
            if self._peek() != ")":
                raise LibertyError(f"unbalanced parentheses in '{self.text}'")
            self.pos += 1
        elif token in ("0", "1"):
            self.pos += 1
            value = self.mask if token == "1" else 0
        elif token is not None and token in self.columns:
            self.pos += 1
            value = self.columns[token]
        else:
            raise LibertyError(f"unknown term '{token}' in '{self.text}'")
        while self._peek() == "'":
            self.pos += 1
            value = self.mask & ~value
        return value

    def minterms(self):
        return bin(self.table).count("1")

    def is_single_term(self):
        """True for AND, NAND, OR and NOR of the inputs, in either polarity."""
        ones = self.minterms()
        return ones == 1 or ones == self.rows - 1

    def mux_selects(self):
        """The select inputs if the function picks one data input by them, else None."""
        count = len(self.inputs)
        for selects in range(1, count):
            data = count - selects
            if data != 1 << selects:
                continue
            for chosen in _subsets(self.inputs, selects):
                if self._picks_by(chosen):
                    return chosen
        return None

    def _picks_by(self, selects):
        picked = set()
        others = [name for name in self.inputs if name not in selects]
        for code in range(1 << len(selects)):
            rows = self.mask
            for bit, name in enumerate(selects):
                column = self.columns[name]
                rows &= column if code >> bit & 1 else self.mask & ~column
            match = [name for name in others if (self.table ^ self.columns[name]) & rows == 0]
            if len(match) != 1:
                return False
            picked.add(match[0])
        return len(picked) == len(others)


def _subsets(items, size):
    if size == 0:
        yield []
        return
    for index in range(len(items) - size + 1):
        for rest in _subsets(items[index + 1:], size - 1):
            yield [items[index]] + rest


# cell classes

class Cell:
    def __init__(self, group):
        self.group = group
        self.name = group.name()
        self.area = float(group.attrs.get("area", "0"))
        self.pins = {}
        for pin in group.children("pin"):
            for pin_name in pin.args:
                self.pins[pin_name] = pin
        for bus in group.children("bus"):
            for pin in bus.children("pin"):
                for pin_name in pin.args:
                    self.pins[pin_name] = pin
        self.inputs = [p for p, g in self.pins.items() if direction(g) == "input"]
        self.outputs = [p for p, g in self.pins.items() if direction(g) in ("output", "inout")]
        self.kind = None
        self.removed = False
        self.reason = ""

    def attr(self, name):
        return self.group.attrs.get(name, "").strip().lower()

    def function(self, pin):
        text = self.pins[pin].attrs.get("function")
        if text is None:
            return None
        return Function(text, self.inputs)

    def intrinsic_delay(self, pin):
        """Mean of rise and fall delay at the smallest slew and load, over all arcs to the pin."""
        values = []
        for timing in self.pins[pin].children("timing"):
            for table in ("cell_rise", "cell_fall"):
                for group in timing.children(table):
                    rows = group.attrs.get("values")
                    if rows:
                        first = re.split(r"[,\s]+", rows[0].strip())[0]
                        values.append(float(first))
        if not values:
            raise LibertyError(f"{self.name}: no delay table on {pin}")
        return sum(values) / len(values)

    def drive(self, pin):
        return float(self.pins[pin].attrs.get("max_capacitance", "0"))


def direction(pin):
    return pin.attrs.get("direction", "").strip('"').lower()


def classify(cell, lef_class):
    """Set kind, and whether the class is removed, from the Liberty and the LEF class."""
    group = cell.group
    if cell.attr("is_filler_cell") == "true":
        cell.kind = "filler"
        return
    if cell.attr("is_decap_cell") == "true":
        cell.kind = "decap"
        return
    if not cell.outputs and lef_class == "CORE ANTENNACELL" and len(cell.inputs) == 1:
        cell.kind = "antenna"
        return
    if cell.attr("clock_gating_integrated_cell"):
        cell.kind = "clock gate"
        return

    keepers = [p for p, g in cell.pins.items() if g.attrs.get("driver_type", "").strip('"') == "bus_hold"]
    if keepers:
        # the keeper only holds a floating three-state net; with every three-state
        # driver removed no such net is left, and on a driven net it adds load and
        # a fight with the driver, so it goes with them
        cell.kind = "bus keeper"
        cell.removed = True
        cell.reason = "bus keeper on pin " + ", ".join(keepers) + ", which only serves three-state nets"
        return

    tristate = [p for p in cell.outputs if "three_state" in cell.pins[p].attrs]
    if tristate:
        cell.kind = "tristate"
        cell.removed = True
        enable = cell.pins[tristate[0]].attrs["three_state"]
        cell.reason = f"three-state output {tristate[0]} (enable {enable})"
        return

    if group.children("latch"):
        cell.kind = "latch"
        cell.removed = True
        latch = group.children("latch")[0]
        cell.reason = f"latch, enable {latch.attrs.get('enable', '?')}"
        return
    if group.children("ff") or group.children("ff_bank"):
        cell.kind = "flip-flop"
        return
    if group.children("statetable"):
        raise LibertyError(f"{cell.name}: state table without a clock-gate attribute")

    if len(cell.outputs) == 1 and not cell.inputs:
        function = cell.pins[cell.outputs[0]].attrs.get("function", "")
        if function in ("0", "1"):
            cell.kind = "tie"
            return
    if len(cell.outputs) != 1:
        raise LibertyError(f"{cell.name}: combinational cell with {len(cell.outputs)} outputs")

    output = cell.outputs[0]
    function = cell.function(output)
    if function is None:
        raise LibertyError(f"{cell.name}: output {output} has no function")
    count = len(cell.inputs)
    if count == 1 and function.table == function.columns[cell.inputs[0]]:
        cell.kind = "buffer"
        return
    if count == 1:
        cell.kind = "inverter"
        return
    if count >= 4:
        cell.removed = True
        selects = function.mux_selects()
        if selects:
            cell.kind = "multiplexer"
            cell.reason = f"{count - len(selects)}:1 multiplexer, selects {', '.join(selects)}"
        elif function.is_single_term():
            cell.kind = "gate"
            cell.reason = f"{count}-input gate {function.text}"
        else:
            cell.kind = "complex gate"
            cell.reason = f"complex gate with {count} inputs {function.text}"
        return
    cell.kind = "logic"


def classify_buffers(cells):
    buffers = [c for c in cells.values() if c.kind == "buffer"]
    for cell in buffers:
        output = cell.outputs[0]
        peers = [b for b in buffers if b.drive(b.outputs[0]) == cell.drive(output)]
        fastest = min(b.intrinsic_delay(b.outputs[0]) for b in peers)
        delay = cell.intrinsic_delay(output)
        if delay >= DELAY_RATIO * fastest:
            cell.kind = "delay"
            cell.removed = True
            cell.reason = (f"delay cell, {delay * 1000:.0f} ps unloaded against "
                           f"{fastest * 1000:.0f} ps for a buffer of equal drive")
    plain = [c for c in buffers if c.kind == "buffer"]
    if not plain:
        raise LibertyError("no plain buffer found")
    weakest = min(plain, key=lambda c: (c.drive(c.outputs[0]), c.area))
    weakest.removed = True
    weakest.reason = (f"weakest buffer, max_capacitance {weakest.drive(weakest.outputs[0]):g} "
                      f"on {weakest.outputs[0]}")


# lef reader

def read_lef(path):
    text = path.read_text()
    macros = {}
    pattern = re.compile(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*\n", re.MULTILINE | re.DOTALL)
    for match in pattern.finditer(text):
        body = match.group(2)
        lef_class = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, re.MULTILINE)
        macros[match.group(1)] = (match.start(), match.end(), lef_class.group(1) if lef_class else "")
    if not macros:
        raise LibertyError(f"{path}: no MACRO found")
    return text, macros


def without_spans(text, spans):
    pieces = []
    last = 0
    for start, end in sorted(spans):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def cell_span(text, group):
    """The cell group with its own lines, so the copy keeps no blank gaps."""
    start = text.rfind("\n", 0, group.start) + 1
    end = text.find("\n", group.end)
    end = len(text) if end < 0 else end + 1
    return start, end


def stamp(comment_open, comment_close):
    return (f"{comment_open} generated by flow/restrict_lib.py from the kit; "
            f"cells outside the approved list are left out {comment_close}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"),
                        help="folder holding ihp-sg13g2 (default: $PDK_ROOT)")
    parser.add_argument("--out", required=True, type=Path, help="output folder")
    parser.add_argument("--macro", action="append", default=[],
                        help="an approved macro of the SRAM library, by cell name")
    args = parser.parse_args()
    if not args.pdk_root:
        parser.error("no --pdk-root and no PDK_ROOT")

    stdcell = Path(args.pdk_root) / STDCELL
    lef_path = stdcell / "lef" / "sg13g2_stdcell.lef"
    lib_paths = {corner: stdcell / "lib" / f"sg13g2_stdcell_{corner}.lib" for corner in CORNERS}
    try:
        lef_text, macros = read_lef(lef_path)

        # classes at each corner
        verdicts = {}
        libraries = {}
        for corner, path in lib_paths.items():
            text = path.read_text()
            library = parse_liberty(text)
            cells = {}
            for group in library.children("cell"):
                cell = Cell(group)
                if cell.name not in macros:
                    raise LibertyError(f"{cell.name} is in {path.name} but not in {lef_path.name}")
                classify(cell, macros[cell.name][2])
                cells[cell.name] = cell
            classify_buffers(cells)
            missing = sorted(set(macros) - set(cells))
            if missing:
                raise LibertyError(f"{path.name} lacks {', '.join(missing)} of {lef_path.name}")
            libraries[corner] = (text, cells)
            verdicts[corner] = {name: (c.kind, c.removed) for name, c in cells.items()}
        reference = verdicts[CORNERS[0]]
        for corner in CORNERS[1:]:
            if verdicts[corner] != reference:
                differ = sorted(n for n in reference if reference[n] != verdicts[corner].get(n))
                raise LibertyError(f"corners {CORNERS[0]} and {corner} class {', '.join(differ)} differently")

        # macros
        sram = Path(args.pdk_root) / SRAM
        for macro in args.macro:
            needed = [sram / "lef" / f"{macro}.lef"] + [sram / "lib" / f"{macro}_{c}.lib" for c in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C")]
            absent = [str(p) for p in needed if not p.is_file()]
            if absent:
                raise LibertyError(f"macro {macro}: missing {', '.join(absent)}")
    except (OSError, LibertyError) as error:
        print(f"restrict_lib: {error}", file=sys.stderr)
        return 1

    cells = libraries[CORNERS[0]][1]
    removed = sorted(n for n, c in cells.items() if c.removed)
    kept = sorted(n for n, c in cells.items() if not c.removed)

    # report
    print(f"{len(cells)} cells in the kit, {len(removed)} removed, {len(kept)} kept")
    for name in removed:
        print(f"  removed {name:24s} {cells[name].reason}")
    for kind in ("filler", "decap", "antenna", "tie", "clock gate"):
        names = [n for n in kept if cells[n].kind == kind]
        print(f"  kept {kind}: {' '.join(names)}")

    # restricted views
    args.out.mkdir(parents=True, exist_ok=True)
    for corner, (text, corner_cells) in libraries.items():
        spans = [cell_span(text, corner_cells[n].group) for n in removed]
        (args.out / lib_paths[corner].name).write_text(stamp("/*", "*/") + without_spans(text, spans))
    lef_spans = [(macros[n][0], macros[n][1]) for n in removed]
    (args.out / lef_path.name).write_text(stamp("#", "").rstrip() + "\n" + without_spans(lef_text, lef_spans))

    (args.out / "approved.txt").write_text("".join(f"{n}\n" for n in kept + sorted(args.macro)))
    # removed cells are absent from the views, so only kept cells that no optimisation may pick are listed
    barred = [n for n in kept
              if cells[n].kind in ("filler", "decap", "antenna") or cells[n].attr("dont_use") == "true"]
    (args.out / "dont_use.txt").write_text("".join(f"{n}\n" for n in barred))
    (args.out / "removed.tsv").write_text(
        "cell\tclass\treason\n" + "".join(f"{n}\t{cells[n].kind}\t{cells[n].reason}\n" for n in removed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
