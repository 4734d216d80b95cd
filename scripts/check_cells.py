#!/usr/bin/env python3
"""List every instance whose master is outside the approved cell list."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar", "integer",
    "real", "time", "specify", "function", "task", "initial", "always", "generate", "endgenerate",
    "begin", "end", "signed", "unsigned",
}
IDENTIFIER = re.compile(r"[A-Za-z_\\]")

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+) |
    (?P<comment>//[^\n]*|/\*.*?\*/) |
    (?P<attribute>\(\*.*?\*\)) |
    (?P<escaped>\\\S+) |
    (?P<string>"(?:[^"\\]|\\.)*") |
    (?P<word>[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def verilog_statements(text):
    """Statements of each module, as token lists."""
    modules = {}
    current = None
    statement = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        token = match.group(kind)
        if kind == "word" and token == "module" and current is None:
            current = []
            statement = []
            continue
        if current is None:
            continue
        if kind == "word" and token == "endmodule":
            if not current or not current[0]:
                raise NetlistError("module without a name")
            name = plain(current[0][0])
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = current[1:]
            current = None
            continue
        if token == ";":
            current.append(statement)
            statement = []
        else:
            statement.append(token)
    if current is not None:
        raise NetlistError("file ends inside a module")
    return modules


def plain(name):
    """An identifier without the backslash of an escaped name."""
    return name[1:] if name.startswith("\\") else name


def skip_group(tokens, index):
    """Index just past the bracketed group that opens at tokens[index]."""
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] in ("(", "[", "{"):
            depth += 1
        elif tokens[position] in (")", "]", "}"):
            depth -= 1
        if depth == 0:
            return position + 1
    raise NetlistError("unbalanced brackets in an instance")


def instances_of(statement):
    """(master, instance) pairs of one statement, or none if it is no instantiation."""
    if len(statement) < 2 or statement[0] in KEYWORDS or not IDENTIFIER.match(statement[0]):
        return []
    master, rest = plain(statement[0]), statement[1:]
    if rest[0] == "#":
        rest = rest[skip_group(rest, 1):]
    found = []
    index = 0
    while index < len(rest):
        name = "(unnamed)"
        if rest[index] != "(":
            name = plain(rest[index])
            index += 1
        if index < len(rest) and rest[index] == "[":
            end = skip_group(rest, index)
            name += "".join(rest[index:end])
            index = end
        if index >= len(rest) or rest[index] != "(":
            return []
        index = skip_group(rest, index)
        found.append((master, name))
        if index < len(rest):
            if rest[index] != ",":
                return []
            index += 1
    return found


def read_verilog(path, top):
    modules = verilog_statements(path.read_text())
    if not modules:
        raise NetlistError("no module found")
    children = {}
    for name, statements in modules.items():
        children[name] = [pair for statement in statements for pair in instances_of(statement)]
    if top is None:
        used = {master for pairs in children.values() for master, _ in pairs}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"cannot tell the top module among {', '.join(sorted(tops)) or 'none'}; give --top")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"no module {top}")

    leaves = []

    def walk(module, prefix, stack):
        if module in stack:
            raise NetlistError(f"module {module} instantiates itself")
        for master, name in children[module]:
            if master in modules:
                walk(master, f"{prefix}{name}/", stack + [module])
            else:
                leaves.append((prefix + name, master))

    walk(top, "", [])
    return leaves


def read_def(path):
    text = path.read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise NetlistError("no COMPONENTS section")
    leaves = []
    for record in section.group(2).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"cannot read component '{' '.join(words[:4])}'")
        leaves.append((words[1], words[2]))
    declared = int(section.group(1))
    if declared != len(leaves):
        raise NetlistError(f"COMPONENTS declares {declared} but lists {len(leaves)}")
    return leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="a Verilog netlist (.v, .v.gz not read) or a DEF (.def)")
    parser.add_argument("--approved", type=Path, required=True, help="approved masters, one a line")
    parser.add_argument("--top", help="top module of a Verilog netlist (default: the one nothing instantiates)")
    args = parser.parse_args()

    try:
        approved = {line.strip() for line in args.approved.read_text().splitlines()}
        approved.discard("")
        if not approved:
            raise NetlistError(f"{args.approved} is empty")
        if args.design.suffix.lower() == ".def":
            leaves = read_def(args.design)
        else:
            leaves = read_verilog(args.design, args.top)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"check_cells: {args.design}: {error}", file=sys.stderr)
        return 1
    if not leaves:
        print(f"check_cells: {args.design}: no instances", file=sys.stderr)
        return 1

    masters = Counter(master for _, master in leaves)
    outside = [(name, master) for name, master in leaves if master not in approved]
    for name, master in sorted(outside):
        print(f"outside the approved list: {name} ({master})")
    print(f"{len(leaves)} instances of {len(masters)} masters in {args.design}")
    if outside:
        counts = Counter(master for _, master in outside)
        for master, count in sorted(counts.items()):
            print(f"  {count:8d}  {master}")
        print(f"FAIL: {len(outside)} instances of {len(counts)} masters outside the approved list")
        return 1
    print("PASS: every master is on the approved list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
