#!/usr/bin/env python3
"""Write copies of the block's abstract LEF with one fault each."""

import argparse
import os
import re
import sys


def moved_pin(text):
    """The first pin on the north edge, mirrored to the south edge."""
    height = float(re.search(r"^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.M).group(1))
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        body = pin.group(2)
        rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if "USE SIGNAL" in body and rects and all(abs(float(rect[3]) - height) < 0.001 for rect in rects):
            def mirror(match):
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                return f"RECT  {x0:g} {height - y1:g} {x1:g} {height - y0:g} ;"
            moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", mirror, body)
            return text[:pin.start(2)] + moved + text[pin.end(2):]
    raise ValueError("no signal pin on the north edge")


def top_metal2(text):
    """An obstruction on the layer that the chip routes over the block."""
    return re.sub(r"^  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  100 100 200 200 ;\n", text, count=1, flags=re.M)


def metal5_half(text):
    """The Metal5 obstructions cut to their western halves."""
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    body = obstruction.group(1)
    section = re.search(r"LAYER Metal5 ;\n((?:\s+RECT .*\n)+)", body)
    if not section:
        raise ValueError("no Metal5 obstruction")

    def half(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0:g} {y0:g} {(x0 + x1) / 2:g} {y1:g} ;"
    cut = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", half, section.group(1))
    body = body[:section.start(1)] + cut + body[section.end(1):]
    return text[:obstruction.start(1)] + body + text[obstruction.end(1):]


def supply_shape(text):
    """One TopMetal1 strap of VSS left out."""
    pin = re.search(r"^  PIN VSS\n(.*?)^  END VSS\n", text, re.S | re.M)
    body = re.sub(r"^\s+RECT .*\n", "", pin.group(1), count=1, flags=re.M)
    return text[:pin.start(1)] + body + text[pin.end(1):]


FAULTS = {"pin_edge": moved_pin, "top_metal2": top_metal2, "metal5_half": metal5_half, "supply_shape": supply_shape}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the delivered abstract")
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    args = parser.parse_args()
    text = open(args.lef).read()
    for name, make in FAULTS.items():
        try:
            faulty = make(text)
        except (AttributeError, ValueError) as error:
            sys.exit(f"error: {name}: {error}")
        if faulty == text:
            sys.exit(f"error: {name} changed nothing")
        with open(os.path.join(args.out, f"{name}.lef"), "w") as stream:
            stream.write(faulty)
        print(f"{name}: {make.__doc__}")


if __name__ == "__main__":
    main()
