#!/usr/bin/env python3
"""Write a copy of a netlist in which one flip-flop's reset pin is left open."""

import argparse
import re
import sys

INSTANCE = re.compile(r"(?P<master>\w+)\s+(?P<name>\\\S+|\w+)\s*\((?P<pins>[^;]*)\)\s*;")
RESET_PIN = re.compile(r"\.RESET_B\s*\([^()]*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True,
                        help="part of the flip-flop's instance name, such as u_regs.bvalid_q")
    args = parser.parse_args()

    text = open(args.netlist).read()
    for match in INSTANCE.finditer(text):
        if args.register not in match["name"] or not RESET_PIN.search(match["pins"]):
            continue
        pins = RESET_PIN.sub(".RESET_B()", match["pins"], count=1)
        text = text[:match.start("pins")] + pins + text[match.end("pins"):]
        open(args.output, "w").write(text)
        print(f"reset pin of {match['name']} ({match['master']}) left open in {args.output}")
        return 0
    print(f"error: no flip-flop with a reset pin matches {args.register}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
