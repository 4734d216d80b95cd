#!/usr/bin/env python3
"""Check the block's abstract LEF against its routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
# orientations and array words that may follow a via name
VIA_WORDS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW", "DO", "BY", "STEP"}
TOLERANCE = 0.0005
BUCKET = 50.0


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, item, text):
        print(f"{'pass' if ok else 'FAIL'}  {item}: {text}")
        if not ok:
            self.failures += 1
        return ok


def statements(text, keyword):
    """Bodies of 'KEYWORD name ... END name' blocks."""
    pattern = rf"^\s*{keyword}\s+(\S+)\s(.*?)^\s*END\s+\1\s*$"
    return [(match.group(1), match.group(2)) for match in re.finditer(pattern, text, re.S | re.M | re.I)]


def layer_rects(body):
    """{layer: [rect]} of the LAYER and RECT statements of a PORT or OBS body."""
    shapes = defaultdict(list)
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[-4:])
            shapes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] == "POLYGON":
            raise ValueError(f"polygon on {layer} is not read")
    return shapes


def read_abstract(path, top):
    text = open(path).read()
    macros = dict(statements(text, "MACRO"))
    if top not in macros:
        raise ValueError(f"no MACRO {top} in {path}")
    body = macros[top]
    abstract = {}
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    abstract["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    abstract["class"] = kind.group(1) if kind else None
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    abstract["origin"] = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {}
    for name, pin_body in statements(body, "PIN"):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        shapes = defaultdict(list)
        for port in re.finditer(r"^\s*PORT\b(.*?)^\s*END\b", pin_body, re.S | re.M):
            for layer, rects in layer_rects(port.group(1)).items():
                shapes[layer].extend(rects)
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": dict(shapes)}
    abstract["pins"] = pins
    obstructions = defaultdict(list)
    for match in re.finditer(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M):
        for layer, rects in layer_rects(match.group(1)).items():
            obstructions[layer].extend(rects)
    abstract["obstructions"] = dict(obstructions)
    return abstract


def read_masters(paths):
    """Size and metal layers of every cell and macro, and the metal layers of every via."""
    masters = {}
    vias = {}
    for path in paths:
        text = open(path).read()
        for name, body in statements(text, "MACRO"):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*(?:SPACING\s+\S+\s*)?;", body, re.M)) & set(METALS)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "layers": layers, "block": bool(kind and kind.group(1) == "BLOCK")}
        for name, body in statements(text, "VIA"):
            vias[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)) & set(METALS)
    return masters, vias


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def section_lines(handle, name):
    """Lines of a DEF section whose header has been read, up to its END."""
    for line in handle:
        if line.startswith(f"END {name}"):
            return
        yield line
    raise ValueError(f"{name} section without an END")


def read_design(path, masters, vias, report_probe):
    """Die, pins and, through report_probe(layer, x, y), every point that the layout uses."""
    design = {"pins": {}, "components": 0}
    with open(path) as handle:
        units = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) / units for word in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("VIAS "):
                for statement in "".join(section_lines(handle, "VIAS")).split(";"):
                    match = re.search(r"-\s+(\S+)", statement)
                    layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
                    if match and layers:
                        vias[match.group(1)] = {layers.group(1), layers.group(2)}
            elif line.startswith("COMPONENTS "):
                for statement in "".join(section_lines(handle, "COMPONENTS")).split(";"):
                    tokens = statement.split()
                    if len(tokens) < 3 or tokens[0] != "-":
                        continue
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if not place:
                        raise ValueError(f"component {tokens[1]} is not placed")
                    master = masters.get(tokens[2])
                    if master is None:
                        raise ValueError(f"no LEF gives {tokens[2]}")
                    x, y = int(place.group(1)) / units, int(place.group(2)) / units
                    width, height = master["width"], master["height"]
                    if place.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    for layer in master["layers"]:
                        for px, py in ((x, y), (x + width, y), (x, y + height), (x + width, y + height),
                                       (x + width / 2, y + height / 2)):
                            report_probe(layer, min(max(px, x + 0.001), x + width - 0.001),
                                         min(max(py, y + 0.001), y + height - 0.001))
                    design["components"] += 1
            elif line.startswith("PINS "):
                for statement in "".join(section_lines(handle, "PINS")).split(";"):
                    tokens = statement.split()
                    if len(tokens) < 2 or tokens[0] != "-":
                        continue
                    direction = re.search(r"\+ DIRECTION (\w+)", statement)
                    use = re.search(r"\+ USE (\w+)", statement)
                    shapes = defaultdict(list)
                    for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
                        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                        if not place:
                            raise ValueError(f"pin {tokens[1]} is not placed")
                        origin_x, origin_y = int(place.group(1)), int(place.group(2))
                        for layer, *numbers in re.findall(
                                r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                            x0, y0, x1, y1 = (int(number) for number in numbers)
                            corners = [transform(place.group(3), x0, y0), transform(place.group(3), x1, y1)]
                            xs = [(origin_x + cx) / units for cx, _ in corners]
                            ys = [(origin_y + cy) / units for _, cy in corners]
                            shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
                    design["pins"][tokens[1]] = {"direction": direction.group(1) if direction else None,
                                                 "use": use.group(1) if use else "SIGNAL", "shapes": dict(shapes)}
            elif line.startswith("SPECIALNETS ") or line.startswith("NETS "):
                name = line.split()[0]
                special = name == "SPECIALNETS"
                for text in section_lines(handle, name):
                    wire = re.search(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW) (\S+)(.*)", text)
                    if not wire:
                        continue
                    layer, rest = wire.group(1), wire.group(2)
                    if special:
                        rest = re.sub(r"^ \d+", "", rest)
                    rest = re.sub(r"\+ (?:SHAPE|MASK|STYLE) \S+|RECT \( [^)]* \)|VIRTUAL \( [^)]* \)", " ", rest)
                    x = y = None
                    tokens = rest.replace("(", " ( ").replace(")", " ) ").split()
                    index = 0
                    while index < len(tokens):
                        token = tokens[index]
                        if token == "(":
                            end = tokens.index(")", index)
                            values = tokens[index + 1:end]
                            x = x if values[0] == "*" else int(values[0]) / units
                            y = y if values[1] == "*" else int(values[1]) / units
                            report_probe(layer, x, y)
                            index = end + 1
                            continue
                        if x is not None and re.match(r"[A-Za-z]", token) and token not in VIA_WORDS:
                            if token not in vias:
                                raise ValueError(f"via {token} is defined nowhere")
                            for via_layer in vias[token]:
                                report_probe(via_layer, x, y)
                        index += 1
    return design


class Cover:
    """Point lookup in the rectangles of each layer, by buckets."""

    def __init__(self, shapes):
        self.buckets = defaultdict(list)
        for layer, rects in shapes.items():
            for rect in rects:
                for i in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
                    for j in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                        self.buckets[layer, i, j].append(rect)

    def holds(self, layer, x, y):
        for x0, y0, x1, y1 in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), ()):
            if x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE:
                return True
        return False


def edges(rects, width, height):
    found = set()
    for x0, y0, x1, y1 in rects:
        if abs(x0) <= TOLERANCE:
            found.add("west")
        if abs(x1 - width) <= TOLERANCE:
            found.add("east")
        if abs(y0) <= TOLERANCE:
            found.add("south")
        if abs(y1 - height) <= TOLERANCE:
            found.add("north")
    return found


def same_rects(first, second):
    key = lambda rect: tuple(round(value, 3) for value in rect)
    return sorted(map(key, first)) == sorted(map(key, second))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="design", required=True, help="the routed block")
    parser.add_argument("--views", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--top", default="pjd")
    args = parser.parse_args()
    report = Report()

    try:
        abstract = read_abstract(args.lef, args.top)
        masters, vias = read_masters(args.views)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  read: {error}")

    # obstructions and pins that the chip sees, layer by layer
    usable = defaultdict(list)
    for layer, rects in abstract["obstructions"].items():
        usable[layer].extend(rects)
    for pin in abstract["pins"].values():
        for layer, rects in pin["shapes"].items():
            usable[layer].extend(rects)
    cover = Cover(usable)
    probes = defaultdict(int)
    misses = defaultdict(list)

    def probe(layer, x, y):
        probes[layer] += 1
        if not cover.holds(layer, x, y):
            misses[layer].append((x, y))

    try:
        design = read_design(args.design, masters, vias, probe)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL  read: {error} in {args.design}")

    # outline
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check(abstract["class"] == "BLOCK", "class", f"{abstract['class']}")
    size = abstract["size"]
    report.check(size is not None and abs(size[0] - width) <= TOLERANCE and abs(size[1] - height) <= TOLERANCE,
                 "size", f"LEF {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um" if size
                 else "no SIZE")
    report.check(abstract["origin"] == (0.0, 0.0) and (x0, y0) == (0.0, 0.0), "origin",
                 f"LEF {abstract['origin']}, die from ({x0}, {y0})")

    # signal pins
    lef_pins = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report.check(not missing and not extra, "pin names",
                 f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
                 + (f"; missing {', '.join(missing[:5])}" if missing else "")
                 + (f"; extra {', '.join(extra[:5])}" if extra else ""))
    faults = defaultdict(list)
    sides = defaultdict(int)
    layers = defaultdict(int)
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults["direction"].append(f"{name} {lef_pin['direction']} against {def_pin['direction']}")
        if set(lef_pin["shapes"]) != set(def_pin["shapes"]):
            faults["layer"].append(f"{name} on {'/'.join(sorted(lef_pin['shapes']))} against "
                                   f"{'/'.join(sorted(def_pin['shapes']))}")
        elif any(not same_rects(lef_pin["shapes"][layer], def_pin["shapes"][layer]) for layer in lef_pin["shapes"]):
            faults["shape"].append(name)
        lef_edges = edges([rect for rects in lef_pin["shapes"].values() for rect in rects], *size)
        def_edges = edges([rect for rects in def_pin["shapes"].values() for rect in rects], width, height)
        if lef_edges != def_edges or len(lef_edges) != 1:
            faults["edge"].append(f"{name} on {'/'.join(sorted(lef_edges)) or 'no edge'} against "
                                  f"{'/'.join(sorted(def_edges)) or 'no edge'}")
        for side in lef_edges:
            sides[side] += 1
        for layer in lef_pin["shapes"]:
            layers[layer] += 1
    count = len(set(lef_pins) & set(def_pins))
    for item in ("direction", "layer", "shape", "edge"):
        report.check(not faults[item], f"pin {item}", f"{count - len(faults[item])} of {count} as in the DEF"
                     + (f"; {'; '.join(faults[item][:5])}" if faults[item] else ""))
    print(f"      pins by edge: {', '.join(f'{side} {sides[side]}' for side in sorted(sides))}; "
          f"by layer: {', '.join(f'{layer} {layers[layer]}' for layer in sorted(layers))}")

    # supply pins
    for name, use in SUPPLY_PINS.items():
        lef_pin, def_pin = abstract["pins"].get(name), design["pins"].get(name)
        if lef_pin is None or def_pin is None:
            report.check(False, f"supply {name}", f"{'missing in the LEF' if lef_pin is None else 'missing in the DEF'}")
            continue
        lef_layers, def_layers = sorted(lef_pin["shapes"]), sorted(def_pin["shapes"])
        same = (lef_pin["use"] == use and lef_layers == [SUPPLY_LAYER] and def_layers == [SUPPLY_LAYER]
                and same_rects(lef_pin["shapes"][SUPPLY_LAYER], def_pin["shapes"][SUPPLY_LAYER]))
        report.check(same, f"supply {name}",
                     f"USE {lef_pin['use']}, {len(lef_pin['shapes'].get(SUPPLY_LAYER, []))} shapes on "
                     f"{'/'.join(lef_layers)} in the LEF, {len(def_pin['shapes'].get(SUPPLY_LAYER, []))} on "
                     f"{'/'.join(def_layers)} in the DEF")

    # layers left to the chip
    for layer in CHIP_LAYERS:
        in_lef = len(abstract["obstructions"].get(layer, [])) + sum(
            len(pin["shapes"].get(layer, [])) for pin in abstract["pins"].values())
        report.check(in_lef == 0 and probes[layer] == 0, f"free {layer}",
                     f"{in_lef} LEF shapes, {probes[layer]} points of the layout")

    # obstructions over what the layout uses
    for layer in METALS:
        if layer in CHIP_LAYERS:
            continue
        if not probes[layer]:
            if abstract["obstructions"].get(layer):
                print(f"      obstruction {layer}: the layout does not use the layer")
            continue
        report.check(bool(abstract["obstructions"].get(layer)) and not misses[layer],
                     f"obstruction {layer}",
                     f"{len(abstract['obstructions'].get(layer, []))} rectangles, {probes[layer]} points of the layout, "
                     f"{len(misses[layer])} outside"
                     + (f", first at ({misses[layer][0][0]:.3f}, {misses[layer][0][1]:.3f})" if misses[layer] else ""))

    print(f"{'FAIL' if report.failures else 'pass'}  abstract: {report.failures} checks failed, "
          f"{design['components']} instances and {sum(probes.values())} points read")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
