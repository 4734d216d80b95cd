#!/usr/bin/env python3
"""Write a copy of a stitched netlist in which one scan flop is cut out of its chain."""

import argparse
import re
import sys

INSTANCE = re.compile(r"(?P<master>\w+)\s+(?P<name>\\\S+|\w+)\s*\((?P<pins>[^;]*)\)\s*;")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match["pins"])}
        if "SCD" in pins and "SCE" in pins and "Q" in pins:
            flops.append((match, pins))
    by_output = {pins["Q"]: (match, pins) for match, pins in flops}

    # a flop fed straight from another flop's Q takes that flop's scan input instead
    links = sorted(((match["name"], match, pins) for match, pins in flops if pins["SCD"] in by_output),
                   key=lambda link: link[0])
    if not links:
        print("error: no flop takes its scan input straight from another flop", file=sys.stderr)
        return 1
    name, match, pins = links[len(links) // 2]
    skipped, skipped_pins = by_output[pins["SCD"]]
    new_pins = re.sub(r"\.SCD\s*\([^()]*\)", lambda _: f".SCD({skipped_pins['SCD']} )", match["pins"], count=1)
    text = text[:match.start("pins")] + new_pins + text[match.end("pins"):]
    open(args.output, "w").write(text)
    print(f"{skipped['name']} cut out of its chain: {name} takes {skipped_pins['SCD']} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
