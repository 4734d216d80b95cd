#!/usr/bin/env python3
"""Check the delivered parasitics of each corner, and compare them with another extraction."""

import argparse
import itertools
import os
import re
import sys

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
# factors are written with at most three significant digits
SAME_SCALE = 1e-6
# nets listed by name in the comparison
CLOCK_NETS = ("core_clk", "ctl_clk")
LARGEST_NETS = 4


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, item, text):
        print(f"{'pass' if ok else 'FAIL'}  {item}: {text}")
        if not ok:
            self.failures += 1
        return ok


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    print("\n".join(lines + [rule, ""]))


class Spef:
    """Header units and, for each net, total and coupling capacitance in pF and summed resistance in ohms."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.nets = {}
        names = {}
        net = None
        section = None
        with open(path) as stream:
            for line in stream:
                if line.startswith("*D_NET "):
                    _, name, total = line.split()[:3]
                    net = [float(total), 0.0, 0.0]
                    self.nets[names.get(name, name)] = net
                    section = None
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END") or line.startswith("*CONN"):
                    section = None
                elif section == "cap":
                    fields = line.split()
                    if len(fields) == 4:
                        net[1] += float(fields[3])
                elif section == "res":
                    fields = line.split()
                    if len(fields) == 4:
                        net[2] += float(fields[3])
                elif net is None and line.startswith("*"):
                    match = re.match(r"^\*(\d+) (\S+)$", line)
                    if match:
                        names["*" + match.group(1)] = match.group(2)
                    else:
                        key, _, value = line.strip().partition(" ")
                        self.header[key[1:]] = value
        self.cap_unit = self.unit("C_UNIT", CAP_UNITS)
        self.res_unit = self.unit("R_UNIT", RES_UNITS)
        for values in self.nets.values():
            values[0] *= self.cap_unit
            values[1] *= self.cap_unit
            values[2] *= self.res_unit

    def unit(self, key, units):
        match = re.match(r"^(\S+) (\S+)$", self.header.get(key, ""))
        if not match or match.group(2).upper() not in units:
            raise ValueError(f"no {key} that can be read in {self.path}")
        return float(match.group(1)) * units[match.group(2).upper()]

    def total(self, index):
        return sum(values[index] for values in self.nets.values())


def pairs(text, what):
    found = {}
    for item in text:
        key, separator, value = item.partition("=")
        if not separator:
            raise ValueError(f"{what} {item} is not CORNER=VALUE")
        found[key] = value
    return found


def differing_lines(first, second):
    """Lines in which two files differ, and the first few of them."""
    count = 0
    shown = []
    with open(first, "rb") as one, open(second, "rb") as other:
        for number, (line, partner) in enumerate(itertools.zip_longest(one, other), 1):
            if line != partner:
                count += 1
                if len(shown) < 3:
                    shown.append(f"line {number}: {(line or b'').decode().strip()}")
    return count, shown


def compare(corner, ours, theirs, names):
    """Totals and a few nets of two extractions of the same layout."""
    print(f"Extraction against {theirs.path}, {corner} corner\n")
    common = ours.nets.keys() & theirs.nets.keys()
    rows = [["nets", len(ours.nets), len(theirs.nets), ""]]
    for label, index, unit in (("total capacitance", 0, "pF"), ("coupling capacitance", 1, "pF"),
                               ("total resistance", 2, "kohm")):
        scale = 1e-3 if unit == "kohm" else 1.0
        mine = ours.total(index) * scale
        other = theirs.total(index) * scale
        rows.append([f"{label} ({unit})", f"{mine:.3f}", f"{other:.3f}", f"{mine / other - 1:+.2%}" if other else "none"])
    table(["figure", "here", "other", "difference"], rows)
    only = sorted(ours.nets.keys() - theirs.nets.keys())
    missing = sorted(theirs.nets.keys() - ours.nets.keys())
    print(f"note  nets {corner}: {len(common)} in both, {len(only)} here only, {len(missing)} in the other only"
          + (f" (here only: {', '.join(only[:3])})" if only else "")
          + (f" (other only: {', '.join(missing[:3])})" if missing else ""))
    ratios = sorted(ours.nets[name][0] / theirs.nets[name][0] for name in common if theirs.nets[name][0] > 0)
    if ratios:
        print(f"note  net capacitance {corner}, here against the other: median {ratios[len(ratios) // 2]:.3f}, "
              f"tenth percentile {ratios[len(ratios) // 10]:.3f}, ninetieth {ratios[len(ratios) * 9 // 10]:.3f}")
    print()
    rows = []
    for name in names:
        if name not in ours.nets or name not in theirs.nets:
            rows.append([name, "none" if name not in ours.nets else "", "none" if name not in theirs.nets else "",
                         "", "", "", ""])
            continue
        mine = ours.nets[name]
        other = theirs.nets[name]
        rows.append([name, f"{mine[0] * 1e3:.2f}", f"{other[0] * 1e3:.2f}",
                     f"{mine[0] / other[0] - 1:+.2%}" if other[0] else "none",
                     f"{mine[2]:.1f}", f"{other[2]:.1f}", f"{mine[2] / other[2] - 1:+.2%}" if other[2] else "none"])
    table(["net", "fF here", "other", "difference", "ohm here", "other", "difference"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--scale", nargs="+", required=True, metavar="CORNER=FACTOR",
                        help="capacitance of each corner against the rules' nominal value")
    parser.add_argument("--layout", help="the layout's own extraction, which must hold the same nets")
    parser.add_argument("--reference", nargs="+", default=[], metavar="CORNER=FILE",
                        help="another extraction of the same layout to compare with, for the record")
    parser.add_argument("--nets", nargs="*", default=[], help="nets to list in the comparison")
    args = parser.parse_args()
    report = Report()
    try:
        files = pairs(args.spef, "--spef")
        scales = {corner: float(value) for corner, value in pairs(args.scale, "--scale").items()}
        references = pairs(args.reference, "--reference")
        if set(files) != set(scales):
            raise ValueError(f"corners {', '.join(sorted(files))} given files, {', '.join(sorted(scales))} factors")
        parsed = {corner: Spef(path) for corner, path in files.items()}
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  read: {error}")

    # units and factor of each corner
    for corner, spef in parsed.items():
        report.check(abs(spef.cap_unit - scales[corner]) <= SAME_SCALE and spef.res_unit == 1.0, f"units {corner}",
                     f"C_UNIT {spef.header['C_UNIT']}, R_UNIT {spef.header['R_UNIT']}, capacitance at {scales[corner]:g} "
                     f"of nominal in {os.path.basename(spef.path)}")

    # the corners share one extraction
    corners = sorted(parsed)
    for first, second in zip(corners, corners[1:]):
        count, shown = differing_lines(files[first], files[second])
        c_unit = count == 1 and shown[0].split(": ", 1)[1].startswith("*C_UNIT")
        report.check(c_unit, f"corners {first} {second}", f"{count} lines differ"
                     + (", the C_UNIT line alone" if c_unit else f": {'; '.join(shown)}"))

    # the same nets as the layout's own extraction
    if args.layout:
        try:
            layout = Spef(args.layout)
        except (OSError, ValueError) as error:
            report.check(False, "layout", f"{error}")
            layout = None
        if layout:
            spef = parsed[corners[0]]
            only = sorted(spef.nets.keys() - layout.nets.keys())
            missing = sorted(layout.nets.keys() - spef.nets.keys())
            report.check(not only and not missing, "nets", f"{len(spef.nets)} nets with parasitics, "
                         f"{len(layout.nets)} in {os.path.basename(args.layout)}"
                         + (f"; here only {', '.join(only[:3])}" if only else "")
                         + (f"; missing {', '.join(missing[:3])}" if missing else ""))
            nominal = spef.total(0) / spef.cap_unit * layout.cap_unit
            print(f"note  nominal capacitance {spef.total(0) / spef.cap_unit:.3f} pF, "
                  f"{layout.total(0):.3f} pF in {os.path.basename(args.layout)} ({nominal / layout.total(0) - 1:+.2%})")

    for corner in corners:
        spef = parsed[corner]
        print(f"note  totals {corner}: {len(spef.nets)} nets, {spef.total(0):.3f} pF in all, "
              f"{spef.total(1):.3f} pF of it coupling, {spef.total(2) / 1e3:.1f} kohm")

    # comparison for the record
    for corner, path in references.items():
        if corner not in parsed:
            report.check(False, f"reference {corner}", "no delivered file of that corner")
            continue
        try:
            theirs = Spef(path)
        except (OSError, ValueError) as error:
            report.check(False, f"reference {corner}", f"{error}")
            continue
        ours = parsed[corner]
        largest = sorted(ours.nets, key=lambda name: ours.nets[name][0], reverse=True)[:LARGEST_NETS]
        names = [name for name in CLOCK_NETS if name in ours.nets] + args.nets + largest
        print()
        compare(corner, ours, theirs, list(dict.fromkeys(names)))

    print(f"{'FAIL' if report.failures else 'pass'}  parasitics: {report.failures} checks failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
