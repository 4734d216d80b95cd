#!/usr/bin/env python3
"""Compare the timing of the delivered views with the routed block's own."""

import argparse
import glob
import os
import re
import sys

# figures are written to 0.1 ps
SAME = 0.00015
# model arcs against the block's own paths, for ports without a latency-free bound
MODEL_TOLERANCE = 0.03
# clock tree delays of the model, whose tables carry five or six digits
CLOCK_TOLERANCE = 0.001
# the clock report prints to 1 ps
REPORT_TOLERANCE = 0.002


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


def read_figures(path):
    figures = {"ports": {}}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                name, direction, setup, hold = fields[1:5]
                figures["ports"][name] = (direction, value(setup), value(hold))
            elif fields[0] == "clock":
                figures.setdefault("clocks", {})[fields[1], fields[2]] = (float(fields[3]), fields[4])
            elif len(fields) == 2:
                figures[fields[0]] = fields[1]
    return figures


def value(text):
    return None if text == "none" else float(text)


def text(number):
    return "none" if number is None else f"{number:+.4f}"


def worst(ports, direction, index):
    values = [port[index] for port in ports.values() if port[0] == direction and port[index] is not None]
    return min(values) if values else None


def read_sdc(path):
    """Each port's clock, the reference latencies of each clock and the ports bounded without latency."""
    clocks = {}
    references = {}
    unlatched = set()
    content = open(path).read()
    for name, early, late in re.findall(r"^# (\S+) budgets count from \S+, (\S+) ns early and (\S+) ns late", content, re.M):
        references[name] = max(references.get(name, 0.0), float(late) - float(early))
    for clock, port in re.findall(r"^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$",
                                  content, re.M):
        clocks[port] = clock
    for command in re.findall(r"^set_max_delay -ignore_clock_latency(.*?)(?<!\\)$", content, re.M | re.S):
        unlatched.update(re.findall(r"\[get_ports \{(\S+)\}\]", command))
    return clocks, references, unlatched


def liberty_clock_paths(path):
    """{(clock, kind): first value of the rising table} of the min and max clock tree paths."""
    found = {}
    content = open(path).read()
    for pin, body in re.findall(r'pin\("(\S+)"\) \{(.*?)\n    \}', content, re.S):
        if "clock : true" not in body:
            continue
        for kind, values in re.findall(r"timing_type : (min|max)_clock_tree_path;.*?cell_rise\(\S+\) \{\s*values\(\"([^\"]+)\"",
                                       body, re.S):
            found[pin, kind] = float(values.split(",")[0])
    return found


def clock_report(path):
    """Register insertion and SRAM clock arrival of each clock report."""
    content = open(path).read()
    registers = {}
    for clock, mean, low, high in re.findall(r"^(\S+)\s+\d+ registers, insertion (\S+) ns \((\S+) to (\S+)\)", content, re.M):
        registers[clock] = (float(mean), float(low), float(high))
    advance = re.search(r"^sram\s+\d+ macros, advance (\S+) to (\S+) ns", content, re.M)
    return registers, (float(advance.group(1)), float(advance.group(2))) if advance else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    report = Report()
    figures = {}
    try:
        for path in glob.glob(os.path.join(args.checks, "*.tsv")):
            figures[os.path.basename(path)[:-4]] = read_figures(path)
        labels = {}
        for corner in args.corners:
            libraries = glob.glob(os.path.join(args.handoff, f"pjd_{corner}_*.lib"))
            if len(libraries) != 1:
                raise ValueError(f"{len(libraries)} libraries for the {corner} corner in {args.handoff}")
            labels[corner] = os.path.basename(libraries[0])[4:-4]
        needed = [f"block_{mode}_{corner}_{constraints}" for mode in args.modes for corner in args.corners
                  for constraints in ("original", "delivered")]
        needed += [f"{job}_{corner}" for job in ("model", "clocks", "netlist") for corner in args.corners]
        missing = [name for name in needed if name not in figures]
        if missing:
            raise ValueError(f"no figures for {', '.join(missing)}")
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  read: {error}")

    # delivered constraints against the mode's own, on the routed block
    print("Constraints, own and delivered, on the routed block (slack in ns)\n")
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            own = figures[f"block_{mode}_{corner}_original"]
            delivered = figures[f"block_{mode}_{corner}_delivered"]
            sdc = os.path.join(args.handoff, f"pjd_{mode}_{labels[corner]}.sdc")
            clocks, references, _ = read_sdc(sdc)
            item = f"constraints {mode} {corner}"
            # a chip's timer must read the file without the sign-off timing procedures
            outside = re.findall(r"^\s*source\b.*|.*\b(?:at_mean_arrival|mean_clock_arrival)\b.*|.*-reference_pin.*",
                                 open(sdc).read(), re.M)
            report.check(not outside, item, f"{os.path.basename(sdc)} sources nothing and names no timing procedure "
                         "or reference pin" + (f"; found {outside[0].strip()}" if outside else ""))
            # an output port path, which loses its common path credit below, may become the worst one, but
            # never by more than the largest early-late spread of a reference pin
            credit = max(references.values(), default=0.0)
            for key, index in (("setup", 1), ("hold", 2)):
                output = worst(delivered["ports"], "output", index)
                expected = float(own[key])
                if output is not None and expected - credit - SAME <= output < expected:
                    expected = output
                at_output = abs(expected - float(own[key])) > SAME
                report.check(abs(expected - float(delivered[key])) <= SAME, item,
                             f"worst {key} {own[key]} own, {delivered[key]} delivered"
                             + (f", at the output port path of {output:+.4f}" if at_output else ""))
            for key in ("setup_violations", "hold_violations"):
                report.check(own[key] == delivered[key], item, f"{key.replace('_', ' ')} {own[key]} own, {delivered[key]} delivered")
            own_inputs = set(own["input_endpoints"].split())
            delivered_inputs = set(delivered["input_endpoints"].split())
            unloaded = own_inputs ^ delivered_inputs
            untimed = all(own["ports"].get(name, (None, 0.0, 0.0))[1:] == (None, None) for name in unloaded)
            report.check(untimed and
                         int(own["endpoints"]) - len(own_inputs) == int(delivered["endpoints"]) - len(delivered_inputs), item,
                         f"{own['endpoints']} endpoints own, {delivered['endpoints']} delivered"
                         + (f", apart from the inputs {', '.join(sorted(unloaded))}, which drive nothing" if unloaded else ""))
            input_gap = output_gap = 0.0
            outside = []
            for name, (direction, setup, hold) in own["ports"].items():
                other = delivered["ports"].get(name)
                if other is None or (setup is None) != (other[1] is None) or (hold is None) != (other[2] is None):
                    outside.append(f"{name} constrained differently")
                    continue
                for before, after in ((setup, other[1]), (hold, other[2])):
                    if before is None:
                        continue
                    gap = before - after
                    if direction == "input":
                        input_gap = max(input_gap, abs(gap))
                        if abs(gap) > SAME:
                            outside.append(f"{name} {gap:+.4f}")
                    else:
                        output_gap = max(output_gap, gap)
                        if gap < -SAME or gap > references.get(clocks.get(name), 0.0) + SAME:
                            outside.append(f"{name} {gap:+.4f}")
            # an output checked against a reference pin earns the common clock path back, which a number cannot
            report.check(not outside, item,
                         f"{len(own['ports'])} ports; inputs within {input_gap:.4f} ns, outputs lower by at most "
                         f"{output_gap:.4f} ns, the common path credit of the reference pin"
                         + (f"; outside: {', '.join(outside[:5])}" if outside else ""))
            rows.append([mode, corner, own["setup"], delivered["setup"], own["hold"], delivered["hold"],
                         own["endpoints"], delivered["endpoints"],
                         text(worst(own["ports"], "input", 1)), text(worst(delivered["ports"], "input", 1)),
                         text(worst(own["ports"], "input", 2)), text(worst(delivered["ports"], "input", 2)),
                         text(worst(own["ports"], "output", 1)), text(worst(delivered["ports"], "output", 1)),
                         text(worst(own["ports"], "output", 2)), text(worst(delivered["ports"], "output", 2)),
                         f"{output_gap:.4f}"])
    print()
    table(["mode", "corner", "setup", "(del.)", "hold", "(del.)", "endpoints", "(del.)", "in setup", "(del.)",
           "in hold", "(del.)", "out setup", "(del.)", "out hold", "(del.)", "out gap"], rows)

    # the Liberty around the block as a black box, against the block's own port slacks
    print("Liberty black box against the routed block, func mode, delivered constraints (slack in ns)\n")
    rows = []
    for corner in args.corners:
        block = figures[f"block_func_{corner}_delivered"]
        model = figures[f"model_{corner}"]
        _, _, unlatched = read_sdc(os.path.join(args.handoff, f"pjd_func_{labels[corner]}.sdc"))
        item = f"model {corner}"
        largest = 0.0
        outside = []
        unbounded = []
        for name, (direction, setup, hold) in block["ports"].items():
            other = model["ports"].get(name)
            if other is None or (setup is None) != (other[1] is None) or (hold is None) != (other[2] is None):
                outside.append(f"{name} constrained differently")
                continue
            for side, before, after in (("setup", setup, other[1]), ("hold", hold, other[2])):
                if before is None:
                    continue
                if name in unlatched:
                    unbounded.append(f"{name} {side} {before:+.4f} block, {after:+.4f} model")
                    continue
                largest = max(largest, abs(after - before))
                if abs(after - before) > MODEL_TOLERANCE:
                    outside.append(f"{name} {side} {after - before:+.4f}")
        report.check(not outside, item,
                     f"{len(block['ports'])} ports, the model within {largest:.4f} ns of the block (at most {MODEL_TOLERANCE})"
                     + (f"; outside: {', '.join(outside[:5])}" if outside else ""))
        for line in unbounded:
            print(f"      not compared, bounded without clock latency in the block: {line}")
        for direction in ("input", "output"):
            rows.append([corner, direction,
                         text(worst(block["ports"], direction, 1)), text(worst(model["ports"], direction, 1)),
                         text(worst(block["ports"], direction, 2)), text(worst(model["ports"], direction, 2)),
                         str(sum(1 for port in block["ports"].values() if port[0] == direction and port[1] is not None))])
        rows[-2].append(f"{largest:.4f}")
        rows[-1].append("")
    print()
    table(["corner", "ports", "setup block", "model", "hold block", "model", "timed", "largest gap"], rows)

    # clock tree delays of the model, against the block from an ideal edge and as the clock report times it
    print("Clock insertion, model against the block and the clock report (ns)\n")
    rows = []
    for corner in args.corners:
        paths = liberty_clock_paths(os.path.join(args.handoff, f"pjd_{labels[corner]}.lib"))
        clocks = figures[f"clocks_{corner}"]["clocks"]
        try:
            registers, sram = clock_report(os.path.join(args.checks, f"clocks_{corner}.txt"))
            missed = [line.split(None, 1)[1] for line in open(os.path.join(args.checks, f"clocks_{corner}.txt"))
                      if line.startswith("FAIL")]
        except OSError as error:
            report.check(False, f"clocks {corner}", f"no clock report: {error}")
            registers, sram, missed = {}, None, []
        for line in missed:
            print(f"note  clocks {corner}: outside the tree's target, which check-clocks judges on the flow's extraction: "
                  f"{' '.join(line.split())}")
        for clock in sorted({key[0] for key in clocks}):
            if clock not in registers:
                report.check(False, f"clocks {corner} {clock}", "not in the clock report")
                continue
            mean, low, high = registers[clock]
            # the report measures the SRAM clock pins against the mean of core_clk
            earliest = min([low] + ([mean - sram[1]] if clock == "core_clk" and sram else []))
            for kind, side, reported in (("min", "earliest", earliest), ("max", "latest", high)):
                modelled = paths.get((clock, kind))
                ideal, pin = clocks[clock, side]
                driven, _ = clocks[clock, f"driven_{side}"]
                report.check(modelled is not None and abs(modelled - ideal) <= CLOCK_TOLERANCE, f"clocks {corner} {clock}",
                             f"{kind}_clock_tree_path {modelled} in the model, {side} clock pin {ideal:.4f} ({pin})")
                report.check(abs(driven - reported) <= REPORT_TOLERANCE, f"clocks {corner} {clock}",
                             f"{side} clock pin {driven:.4f} with drivers and derates, {reported:.3f} in the clock report")
                rows.append([corner, clock, side, "none" if modelled is None else f"{modelled:.4f}", f"{ideal:.4f}",
                             f"{driven:.4f}", f"{reported:.3f}", pin])
    print()
    table(["corner", "clock", "pin", "model", "block, ideal edge", "block, driven", "clock report", "clock pin"], rows)

    # driving cells in the constraints of the model
    for corner in args.corners:
        delivered = os.path.join(args.handoff, f"pjd_{labels[corner]}.lib")
        driven = os.path.join(args.checks, f"drivers_{corner}.lib")
        try:
            first = [line for line in open(delivered) if not line.startswith("library (")]
            second = [line for line in open(driven) if not line.startswith("library (")]
        except OSError as error:
            report.check(False, f"drivers {corner}", f"{error}")
            continue
        changed = sum(1 for one, other in zip(first, second) if one != other) + abs(len(first) - len(second))
        print(f"note  drivers {corner}: a model written with the driving cells differs in {changed} of {len(first)} lines")

    # netlist and parasitics read back
    print()
    rows = []
    for corner in args.corners:
        block = figures[f"block_func_{corner}_delivered"]
        netlist = figures[f"netlist_{corner}"]
        item = f"netlist {corner}"
        report.check(block["instances"] == netlist["instances"], item,
                     f"{netlist['instances']} instances linked, {block['instances']} in the routed block without fill")
        for key in ("setup", "hold", "endpoints"):
            report.check(abs(float(block[key]) - float(netlist[key])) <= SAME, item,
                         f"{key} {netlist[key]} from the netlist and SPEF, {block[key]} from the routed block")
        rows.append([corner, block["instances"], netlist["instances"], block["setup"], netlist["setup"],
                     block["hold"], netlist["hold"], block["endpoints"], netlist["endpoints"]])
    print()
    table(["corner", "instances, block", "netlist", "setup, block", "netlist", "hold, block", "netlist",
           "endpoints, block", "netlist"], rows)

    # cell list
    for path in (os.path.join(args.handoff, "cell_list_check.txt"), os.path.join(args.checks, "cells_netlist.txt")):
        try:
            content = open(path).read()
        except OSError as error:
            report.check(False, "cell list", f"{error}")
            continue
        count = re.search(r"^(\d+) instances of (\d+) masters in (\S+)", content, re.M)
        report.check("PASS: every master is on the approved list" in content and count is not None, "cell list",
                     f"{count.group(1)} instances of {count.group(2)} masters in {count.group(3)}" if count else
                     f"no count in {path}")

    print(f"{'FAIL' if report.failures else 'pass'}  timing views: {report.failures} checks failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
