#!/usr/bin/env python3
import argparse
import re
import sys

# hold repair names its buffers hold1, hold2 and so on, and the ECO stage adds its prefix eco_
HOLD_NAME = re.compile(r"^(eco_)?hold\d+$")


def lef_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                sys.exit(f"hold buffers: {name} in {path} has no SIZE or CLASS")
            cells[name] = (float(size[1]) * float(size[2]), kind[1].split())
    return cells


def def_components(path):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"hold buffers: {path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)
    if len(components) != int(section[1]):
        sys.exit(f"hold buffers: {path} declares {section[1]} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description="Holds the area of hold buffers to a share of the cell area.")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    cells = lef_cells(args.lef)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    hold_masters = {}
    for name, master in def_components(args.def_file):
        if master not in cells:
            sys.exit(f"hold buffers: {name} is a {master}, which no LEF gives")
        area, kind = cells[master]
        # macros, fill and decap are no logic
        if kind[0] != "CORE" or "SPACER" in kind:
            continue
        cell_area += area
        if HOLD_NAME.match(name):
            hold_area += area
            hold_count += 1
            hold_masters[master] = hold_masters.get(master, 0) + 1
    if cell_area <= 0:
        sys.exit(f"hold buffers: {args.def_file} has no standard cells")

    share = 100 * hold_area / cell_area
    limit = args.limit_pct * cell_area / 100
    masters = ", ".join(f"{count} {master}" for master, count in sorted(hold_masters.items())) or "none"
    print(f"hold buffers: {hold_count} ({masters}), {hold_area:.1f} um2")
    print(f"cell area: {cell_area:.1f} um2, limit {args.limit_pct:g}% is {limit:.1f} um2")
    if hold_area >= limit:
        print(f"FAIL: hold buffers take {share:.3f}% of the cell area")
        sys.exit(1)
    print(f"pass: hold buffers take {share:.3f}% of the cell area")


if __name__ == "__main__":
    main()
