#!/usr/bin/env python3
import argparse
import os
import re
from collections import Counter

import numpy as np
from PIL import Image, ImageDraw, ImageFont

# units by instance name, after the brackets are unescaped
UNITS = [
    ("lane chain", "L0", r"u_lane_gen\[0\]\.", (52, 101, 196)),
    ("lane chain", "L1", r"u_lane_gen\[1\]\.", (38, 166, 154)),
    ("lane chain", "L2", r"u_lane_gen\[2\]\.", (94, 170, 58)),
    ("lane chain", "L3", r"u_lane_gen\[3\]\.", (142, 92, 196)),
    ("lane chain", "row buffer", r"u_rowbuf\.", (120, 190, 235)),
    ("front end", "header", r"u_header\.", (240, 150, 40)),
    ("front end", "read arbiter", r"u_rd_arb\.|rd_bus\[", (200, 60, 170)),
    ("front end", "sequencer", r"u_seq\.", (245, 212, 80)),
    ("front end", "registers, bridge", r"u_regs\.|u_bridge\.|u_ctl_rst\.", (150, 90, 50)),
    ("back end", "dequantizer", r"u_dequant\.", (240, 130, 180)),
    ("back end", "IDCT", r"u_idct\.", (215, 50, 50)),
    ("back end", "write master", r"u_wr\.", (120, 20, 60)),
]
OTHER = len(UNITS)
OTHER_COLOUR = (178, 178, 178)
BACKGROUND = (255, 255, 255)
MACRO_FILL = (236, 232, 222)
INK = (40, 40, 40)

# port pins, first match wins
INTERFACES = [
    ("AXI read", r"m_axi_(ar|r)", (30, 90, 200)),
    ("AXI write", r"m_axi_(aw|w|b)", (200, 40, 40)),
    ("AXI4-Lite", r"s_axil_|irq$|ctl_", (20, 150, 60)),
    ("clock, reset, scan", r"", (90, 90, 90)),
]

# SRAMs, matched as the floorplan matches them
MACROS = [
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", r"lane[^0-9]*([0-9]+).*ckpt", "CK"),
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", r"rowbuf[^0-9]*([0-9]+)", "RB"),
    ("RM_IHPSG13_1P_64x64_c2_bm_bist", r"", "Q"),
]

# synthesized logic, and logic that repair restructured, as against inserted buffers, clock tree and ties
LOGIC_NAME = re.compile(r"_[0-9]+_$|remap[0-9]+$")
# wider nets (clocks, resets, scan enable, ties) would join unrelated logic
MAX_NET_PINS = 24
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": [], "pins": [], "nets": []}
    section = None
    statement = []
    connections = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section and words[:2] == ["END", section]:
                section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(map(int, POINT.findall(line)[1]))
                continue

            # a routed net keeps its connections, its wires are skipped
            if section == "NETS":
                if words[0] == "-":
                    connections = []
                    line = " ".join(words[2:])
                if connections is not None:
                    head = re.split(r"(?:^|\s)\+\s", line, maxsplit=1)
                    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        if instance != "PIN":
                            connections.append(instance)
                    if len(head) > 1 or ";" in head[0]:
                        design["nets"].append(connections)
                        connections = None
                continue

            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
            elif section == "PINS" and not re.search(r"USE (POWER|GROUND)", text):
                name = re.match(r"\s*-\s+(\S+)", text).group(1)
                placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if placed:
                    design["pins"].append((name, int(placed.group(1)), int(placed.group(2))))
    return design


def unit_of(name):
    for index, (_, _, pattern, _) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def assign_units(names, nets):
    # the netlist is flat and only flops keep their unit's name
    # the other logic takes the unit of its neighbours, spreading one net at a time from the flops
    labels = [unit_of(name) for name in names]
    instance_nets = [[] for _ in names]
    for number, net in enumerate(nets):
        if 1 < len(net) <= MAX_NET_PINS:
            for instance in net:
                instance_nets[instance].append(number)

    frontier = [i for i, label in enumerate(labels) if label is not None]
    while frontier:
        candidates = sorted({other for i in frontier for net in instance_nets[i] for other in nets[net]
                             if labels[other] is None})
        found = {}
        for i in candidates:
            votes = Counter(labels[other] for net in instance_nets[i] for other in nets[net]
                            if labels[other] is not None)
            found[i] = min(votes, key=lambda unit: (-votes[unit], unit))
        for i, unit in found.items():
            labels[i] = unit
        frontier = candidates
    return labels


def collect_cells(design, sizes, classes):
    dbu = design["dbu"]
    names = [name.replace("\\", "") for name, *_ in design["components"]]
    index = {name: number for number, (name, *_) in enumerate(design["components"])}
    nets = [[index[instance] for instance in net if instance in index] for net in design["nets"]]
    labels = assign_units(names, nets)

    cells = {"x": [], "y": [], "area": [], "group": []}
    macros = []
    masters = {master for master, _, _ in MACROS}
    for number, (_, master, x, y, orient) in enumerate(design["components"]):
        if master in masters:
            macros.append((names[number], master, x / dbu, y / dbu, orient))
            continue
        if classes.get(master, "").startswith("CORE SPACER"):
            continue
        width, height = sizes[master]
        unit = unit_of(names[number])
        if unit is None and LOGIC_NAME.match(names[number]):
            unit = labels[number]
        cells["x"].append(x / dbu + width / 2)
        cells["y"].append(y / dbu + height / 2)
        cells["area"].append(width * height)
        cells["group"].append(OTHER if unit is None else unit)
    return {key: np.array(value) for key, value in cells.items()}, macros


def box_blur(grid, radius):
    for axis in (-1, -2):
        padded = np.concatenate([np.zeros_like(np.take(grid, [0], axis=axis)), grid], axis=axis)
        total = np.cumsum(padded, axis=axis)
        size = grid.shape[axis]
        upper = np.clip(np.arange(size) + radius + 1, 0, size)
        lower = np.clip(np.arange(size) - radius, 0, size)
        grid = (np.take(total, upper, axis=axis) - np.take(total, lower, axis=axis)) / (2 * radius + 1)
    return grid


def cell_field(cells, die_height, width, height, scale):
    # cell area per unit and pixel, smoothed over about 15 um, coloured by the unit with the most
    area = np.zeros((OTHER + 1, height, width))
    xs = np.clip((cells["x"] * scale).astype(int), 0, width - 1)
    ys = np.clip(((die_height - cells["y"]) * scale).astype(int), 0, height - 1)
    np.add.at(area, (cells["group"], ys, xs), cells["area"])
    radius = max(1, round(7.5 * scale))
    area = box_blur(box_blur(area, radius), radius)
    leader = np.argmax(area, axis=0)

    # full colour from 50% utilization in four steps, so halos and channels stay pale
    utilization = area.sum(axis=0) * scale * scale
    amount = np.round(np.clip((utilization - 0.1) / 0.4, 0, 1) * 4) / 4
    palette = np.array([colour for *_, colour in UNITS] + [OTHER_COLOUR], dtype=float)
    background = np.array(BACKGROUND, dtype=float)
    rgb = background + (palette[leader] - background) * amount[..., None]
    return Image.fromarray(np.round(rgb).astype(np.uint8), "RGB"), leader


def deepest_point(mask):
    # erode until the next step would empty the mask, and take the survivor nearest their middle
    while True:
        inner = mask.copy()
        inner[1:, :] &= mask[:-1, :]
        inner[:-1, :] &= mask[1:, :]
        inner[:, 1:] &= mask[:, :-1]
        inner[:, :-1] &= mask[:, 1:]
        if not inner.any():
            break
        mask = inner
    rows, columns = np.nonzero(mask)
    if len(rows) == 0:
        return None
    nearest = np.argmin((rows - rows.mean()) ** 2 + (columns - columns.mean()) ** 2)
    return float(columns[nearest]), float(rows[nearest])


def legend_columns():
    columns = []
    for section, text, _, colour in UNITS:
        if not columns or columns[-1][0] != section:
            columns.append((section, []))
        columns[-1][1].append((text, colour, "cells"))
    pins = [(text, colour, "tick") for text, _, colour in INTERFACES]
    pins += [("SRAM, pin edge", MACRO_FILL, "macro"), ("other cells", OTHER_COLOUR, "cells")]
    columns.append(("pins and other", pins))
    return columns


def interface_colour(name):
    for _, pattern, colour in INTERFACES:
        if re.match(pattern, name):
            return colour
    return INTERFACES[-1][2]


def macro_label(name, master):
    for macro_master, pattern, prefix in MACROS:
        match = re.search(pattern, name)
        if master == macro_master and match:
            return prefix + "".join(match.groups())
    return master


def draw_picture(design, sizes, cells, macros, width, caption):
    dbu = design["dbu"]
    die = (design["die"][0] / dbu, design["die"][1] / dbu)
    small = width < 1000
    font_size = 11 if small else 22
    font = ImageFont.load_default(size=font_size)
    label_size = font_size + (1 if small else 4)
    label_font = ImageFont.load_default(size=label_size)
    stroke = 2 if small else 4
    edge = 2 if small else 5
    tick = 6 if small else 14
    pad = tick + 3
    die_width = width - 2 * pad
    scale = die_width / die[0]
    die_height = round(die[1] * scale)
    field, leader = cell_field(cells, die[1], die_width, die_height, scale)

    columns = legend_columns()
    rows = max(len(entries) for _, entries in columns)
    line = font_size + (4 if small else 8)
    image = Image.new("RGB", (width, pad + die_height + 2 * pad + line * (rows + 1)), BACKGROUND)
    image.paste(field, (pad, pad))
    draw = ImageDraw.Draw(image)
    draw.rectangle([pad - 1, pad - 1, pad + die_width, pad + die_height], outline=INK)

    def to_pixel(x, y):
        return pad + x * scale, pad + (die[1] - y) * scale

    # SRAMs, the pin edge drawn heavy
    for name, master, x, y, orient in macros:
        macro_width, macro_height = sizes[master]
        left, top = to_pixel(x, y + macro_height)
        right, bottom = to_pixel(x + macro_width, y)
        draw.rectangle([left, top, right, bottom], fill=MACRO_FILL, outline=INK)
        pins_north = orient in ("FS", "S")
        pin_y = top if pins_north else bottom - edge + 1
        draw.rectangle([left, pin_y, right, pin_y + edge - 1], fill=INK)
        text = macro_label(name, master)
        middle = (top + bottom) / 2 + (edge / 2 if pins_north else -edge / 2)
        if bottom - top - edge >= label_size:
            draw.text(((left + right) / 2, middle), text, fill=INK, font=label_font, anchor="mm")
        else:
            draw.text((left - 3, middle), text, fill=INK, font=label_font, anchor="rm",
                      stroke_width=stroke, stroke_fill=BACKGROUND)

    # lane names, deep inside each lane's own cells
    for index, (_, text, _, _) in enumerate(UNITS):
        if not re.fullmatch(r"L[0-9]+", text):
            continue
        share = box_blur((leader == index).astype(float), round(20 * scale))
        point = deepest_point(share >= 0.75)
        if point:
            draw.text((pad + point[0], pad + point[1]), text, fill=INK, font=label_font, anchor="mm",
                      stroke_width=stroke, stroke_fill=BACKGROUND)

    # port pins, ticks outside their edge
    line_width = 1 if small else 2
    for name, x, y in design["pins"]:
        colour = interface_colour(name)
        px, py = to_pixel(x / dbu, y / dbu)
        gaps = {"south": y, "north": design["die"][1] - y, "west": x, "east": design["die"][0] - x}
        side = min(gaps, key=gaps.get)
        if side == "south":
            draw.line([px, pad + die_height + 1, px, pad + die_height + tick], fill=colour, width=line_width)
        elif side == "north":
            draw.line([px, pad - 1 - tick, px, pad - 2], fill=colour, width=line_width)
        elif side == "west":
            draw.line([pad - 1 - tick, py, pad - 2, py], fill=colour, width=line_width)
        else:
            draw.line([pad + die_width + 1, py, pad + die_width + tick, py], fill=colour, width=line_width)

    # legend
    column_width = die_width / len(columns)
    swatch = font_size - 2
    top = pad + die_height + pad + 2
    for number, (section, entries) in enumerate(columns):
        left = pad + number * column_width
        draw.text((left, top), section, fill=INK, font=font)
        for row, (text, colour, kind) in enumerate(entries, start=1):
            y = top + row * line + (line - swatch) / 2 - 2
            if kind == "tick":
                draw.rectangle([left, y + swatch / 2 - 1, left + swatch, y + swatch / 2 + 1], fill=colour)
            elif kind == "macro":
                draw.rectangle([left, y, left + swatch, y + swatch], fill=colour, outline=INK)
                draw.rectangle([left, y + swatch - edge + 1, left + swatch, y + swatch], fill=INK)
            else:
                draw.rectangle([left, y, left + swatch, y + swatch], fill=colour)
            draw.text((left + swatch + 4, top + row * line), text, fill=INK, font=font)
    draw.text((pad + column_width, top + rows * line), caption, fill=INK, font=font)
    return image


def main():
    parser = argparse.ArgumentParser(description="draw the units, SRAMs and pins of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", nargs="+", required=True, metavar="WIDTH:PNG")
    parser.add_argument("--colours", type=int, default=64)
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    sizes, classes = read_lef(args.lef)
    design = read_def(args.def_file)
    cells, macros = collect_cells(design, sizes, classes)
    counts = Counter(cells["group"].tolist())
    for unit, (_, text, _, _) in enumerate(UNITS):
        print(f"{text:20} {counts[unit]:7d} cells")
    print(f"{'other':20} {counts[OTHER]:7d} cells")

    caption = os.path.basename(args.def_file)
    if args.run:
        caption = f"layout run {args.run}, {caption}"
    for target in args.out:
        width, path = target.split(":", 1)
        image = draw_picture(design, sizes, cells, macros, int(width), caption)
        # a fixed method and no dither, so the same DEF gives the same file
        image.quantize(args.colours, method=Image.Quantize.MEDIANCUT, dither=Image.Dither.NONE).save(
            path, optimize=True)
        print(f"{path}: {image.width} x {image.height}, {os.path.getsize(path)} bytes")


if __name__ == "__main__":
    main()
