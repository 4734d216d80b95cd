#!/usr/bin/env python3
"""Write a copy of a netlist in which the gate before one flip-flop's D pin does another function."""

import argparse
import re
import sys

INSTANCE = re.compile(r"(?P<master>\w+)\s+(?P<name>\\\S+|\w+)\s*\((?P<pins>[^;]*)\)\s*;")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
SWAP = {"and2": "or2", "or2": "and2", "nand2": "nor2", "nor2": "nand2"}
GATE = re.compile(r"sg13g2_(and2|or2|nand2|nor2)_1$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="part of the flip-flops' instance names")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = []
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match["pins"])}
        instances.append((match, pins))
        for pin in ("X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = match

    # the first matching flip-flop whose D comes straight from a two-input gate
    for match, pins in instances:
        if args.register not in match["name"] or not re.match(r"sg13g2_s?df", match["master"]) or "D" not in pins:
            continue
        driver = drivers.get(pins["D"])
        gate = GATE.match(driver["master"]) if driver else None
        if not gate:
            continue
        master = f"sg13g2_{SWAP[gate.group(1)]}_1"
        text = text[:driver.start("master")] + master + text[driver.end("master"):]
        open(args.output, "w").write(text)
        print(f"{driver['name']} before {match['name']} turned from {driver['master']} into {master} in {args.output}")
        return 0
    print(f"error: no flip-flop of {args.register} takes D from a two-input gate", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
