#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = (
    "core_utilization aspect_ratio scan_flop_extra_um2 core_margin_x core_margin_y die_area_limit_um2 "
    "site_width row_height checkpoint_master checkpoint_pattern checkpoint_count rowbuf_master rowbuf_pattern "
    "rowbuf_count qtab_master shelf_orient west_shelf east_shelf channel_height macro_halo "
    "channel_mouth_density south_pin_span pin_layer_vertical pin_layer_horizontal signal_layers "
    "scan_chains scan_swap"
).split()

SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
              "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

PIN_SIDES = [
    (["m_axi_ar*", "m_axi_r*"], "north", "west half"),
    (["m_axi_aw*", "m_axi_w*", "m_axi_b*"], "north", "east half"),
    (["s_axil_*", "irq", "ctl_clk", "ctl_rst_n"], "west", "above the shelf"),
    (["core_clk", "core_rst_n", "scan_*", "test_mode"], "south", "centre"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, item, text):
        print(f"{'pass' if ok else 'FAIL'}  {item}: {text}")
        if not ok:
            self.failures += 1
        return ok


def read_settings(path, names):
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[join [set {name}]]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"error: settings not readable: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE", "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    units = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / units for v in die.groups()]
    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        component = {"master": tokens[2], "status": None, "halo": None}
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            component["status"] = place.group(1)
            component["x"] = int(place.group(2)) / units
            component["y"] = int(place.group(3)) / units
            component["orient"] = place.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        if halo:
            component["halo"] = [int(v) / units for v in halo.groups()]
        components[tokens[1]] = component
    design["components"] = components
    pins = {}
    for statement in section(text, "PINS").split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        pin = {"net": re.search(r"\+ NET (\S+)", statement).group(1)}
        use = re.search(r"\+ USE (\w+)", statement)
        pin["use"] = use.group(1) if use else "SIGNAL"
        layer = re.search(r"\+ LAYER (\S+)", statement)
        pin["layer"] = layer.group(1) if layer else None
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            pin["x"] = int(place.group(2)) / units
            pin["y"] = int(place.group(3)) / units
        pins[tokens[1]] = pin
    design["pins"] = pins
    nets = {}
    signal_layers = set()
    for statement in section(text, "NETS").split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        nets[tokens[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        signal_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", statement))
    design["nets"] = nets
    design["signal_layers"] = signal_layers
    special_layers = set()
    for statement in section(text, "SPECIALNETS").split(";"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\w+)", statement))
    design["special_layers"] = special_layers
    design["blockages"] = re.findall(r"- PLACEMENT (?:\+ PARTIAL [\d.]+ )?RECT", section(text, "BLOCKAGES"))
    return design


def macro_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(report, floorplan, masters, settings):
    x0, y0, x1, y1 = floorplan["die"]
    die_width, die_height = x1 - x0, y1 - y0
    core_area = (die_width - 2 * float(settings["core_margin_x"])) * (die_height - 2 * float(settings["core_margin_y"]))
    flops = dict(zip(*[iter(settings["scan_swap"].split())] * 2))
    cells = macros = 0.0
    flop_count = 0
    for component in floorplan["components"].values():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += area
        else:
            cells += area
            flop_count += component["master"] in flops
    area = cells + macros + flop_count * float(settings["scan_flop_extra_um2"])
    target = float(settings["core_utilization"])
    report.check(abs(area / core_area - target) <= 0.01, "utilization",
                 f"{100 * area / core_area:.2f}% of the core at the floorplan (cells {cells:.0f}, "
                 f"scan {flop_count} flops, macros {macros:.0f} um2), target {100 * target:.0f}%")
    aspect = float(settings["aspect_ratio"])
    report.check(abs(die_width / die_height / aspect - 1) <= 0.01, "outline",
                 f"{die_width:.2f} x {die_height:.2f} um, aspect {die_width / die_height:.3f}, target {aspect}")
    report.check(die_width * die_height <= float(settings["die_area_limit_um2"]), "die area",
                 f"{die_width * die_height / 1e6:.3f} mm2, limit {float(settings['die_area_limit_um2']) / 1e6:.3f} mm2")


def shelf_slots(design, masters, settings, report):
    slots = {}
    qtabs = []
    for name, component in design["components"].items():
        master = component["master"]
        if masters[master]["class"] != "BLOCK":
            continue
        plain = name.replace("\\", "")
        checkpoint = re.search(settings["checkpoint_pattern"], plain)
        rowbuf = re.search(settings["rowbuf_pattern"], plain)
        if master == settings["checkpoint_master"] and checkpoint:
            slots.setdefault(f"CK{checkpoint.group(1)}", []).append(name)
        elif master == settings["rowbuf_master"] and rowbuf:
            slots.setdefault(f"RB{rowbuf.group(1)}", []).append(name)
        elif master == settings["qtab_master"]:
            qtabs.append(name)
        else:
            report.check(False, "macros", f"{name} ({master}) belongs to no shelf slot")
    expected = [f"CK{k}" for k in range(int(settings["checkpoint_count"]))]
    expected += [f"RB{j}" for j in range(int(settings["rowbuf_count"]))]
    counts = {key: len(slots.get(key, [])) for key in sorted(set(expected) | set(slots))}
    report.check(all(counts.get(key) == 1 for key in expected) and len(counts) == len(expected) and len(qtabs) == 1,
                 "macro count", f"{sum(counts.values())} shelf macros {counts}, {len(qtabs)} table macro")
    return {key: names[0] for key, names in slots.items()}, qtabs


def check_macros(report, design, masters, settings):
    slots, qtabs = shelf_slots(design, masters, settings, report)
    components = design["components"]
    macros = [name for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"]
    turned = [f"{name} {DEF_ORIENT.get(components[name]['orient'], components[name]['orient'])}"
              for name in macros if components[name]["orient"] not in ("N", "FS")]
    report.check(not turned, "orientation", "every macro R0 or MX" if not turned else "turned: " + ", ".join(turned))

    x0, y0, x1, y1 = design["die"]
    core_left = x0 + float(settings["core_margin_x"])
    core_right = x1 - float(settings["core_margin_x"])
    core_bottom = y0 + float(settings["core_margin_y"])
    site = float(settings["site_width"])
    channel = float(settings["channel_height"])
    orients = settings["shelf_orient"].split()
    tops = {}
    for side, names in (("west", settings["west_shelf"].split()), ("east", settings["east_shelf"].split())):
        faults = []
        previous_top = core_bottom
        for slot, (key, orient) in enumerate(zip(names, orients)):
            if key not in slots:
                faults.append(f"{key} missing")
                continue
            component = components[slots[key]]
            box = macro_box(component, masters[component["master"]])
            if side == "west" and abs(box[0] - core_left) > 1e-3:
                faults.append(f"{key} at x {box[0]:.2f}, not at the core's west edge {core_left:.2f}")
            if side == "east" and not 0 <= core_right - box[2] < site:
                faults.append(f"{key} ends at x {box[2]:.2f}, not at the core's east edge {core_right:.2f}")
            if DEF_ORIENT.get(component["orient"]) != orient:
                faults.append(f"{key} is {DEF_ORIENT.get(component['orient'], component['orient'])}, slot {slot} wants {orient}")
            gap = box[1] - previous_top
            if slot == 0 and abs(gap) > 1e-3:
                faults.append(f"{key} stands {gap:.2f} um off the core's south edge")
            elif slot > 0 and orient == "R0" and gap < channel:
                faults.append(f"channel below {key} is {gap:.2f} um, under {channel:.0f}")
            elif slot > 0 and orient != "R0" and abs(gap) > 1e-3:
                faults.append(f"{key} is {gap:.2f} um off its back-to-back partner")
            previous_top = box[3]
        tops[side] = previous_top
        report.check(not faults, f"{side} shelf", ", ".join(faults) or
                     " ".join(names) + f" from the south, top at {previous_top:.2f} um")
    if len(qtabs) == 1:
        component = components[qtabs[0]]
        box = macro_box(component, masters[component["master"]])
        ok = (abs(box[1] - tops["east"]) < 1e-3 and component["orient"] == "FS"
              and 0 <= core_right - box[2] < site)
        report.check(ok, "table macro", f"{qtabs[0]} at ({box[0]:.2f}, {box[1]:.2f}) "
                     f"{DEF_ORIENT.get(component['orient'], component['orient'])}, east shelf top {tops['east']:.2f}")
    return tops.get("west", 0.0)


def check_keepouts(report, design, masters, settings):
    components = design["components"]
    halo = float(settings["macro_halo"])
    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    missing = [name for name, c in macros.items() if not c["halo"] or min(c["halo"]) < halo - 1e-3]
    report.check(not missing, "halos", f"every macro keeps {halo} um free" if not missing
                 else "too small or none: " + ", ".join(missing))
    zones = []
    for name, component in macros.items():
        box = macro_box(component, masters[component["master"]])
        zones.append((box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3))
    row_height = float(settings["row_height"])
    rows_inside = sum(1 for x, y, length in design["rows"] for zone in zones
                      if overlaps((x, y, x + length, y + row_height), zone))
    report.check(rows_inside == 0, "rows", f"{rows_inside} row pieces inside a macro or its halo")
    inside = []
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["status"] is None:
            continue
        box = (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])
        if any(overlaps(box, zone) for zone in zones):
            inside.append(name)
    report.check(not inside, "keep-outs", f"{len(inside)} cells inside a macro halo" +
                 (": " + ", ".join(inside[:5]) if inside else ""))
    if float(settings["channel_mouth_density"]) > 0:
        mouths = 2 * (len(settings["west_shelf"].split()) // 2)
        report.check(len(design["blockages"]) >= mouths, "channel mouths",
                     f"{len(design['blockages'])} placement blockages, {mouths} expected")


def check_pins(report, design, settings, west_shelf_top):
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2
    span = float(settings["south_pin_span"])
    lower, upper = (SIGNAL_LAYERS.index(layer) for layer in settings["signal_layers"].split("-"))
    allowed = SIGNAL_LAYERS[lower:upper + 1]
    faults = []
    sides = defaultdict(int)
    for name, pin in design["pins"].items():
        plain = name.replace("\\", "")
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != SUPPLY_LAYER:
                faults.append(f"{plain} on {pin['layer']}")
            continue
        if "x" not in pin:
            faults.append(f"{plain} unplaced")
            continue
        x, y = pin["x"], pin["y"]
        edge = min((abs(x - x0), "west"), (abs(x1 - x), "east"), (abs(y - y0), "south"), (abs(y1 - y), "north"))[1]
        if pin["layer"] not in allowed:
            faults.append(f"{plain} on {pin['layer']}")
        rule = next((rule for rule in PIN_SIDES if any(fnmatch.fnmatchcase(plain, p) for p in rule[0])), None)
        if rule is None:
            faults.append(f"{plain} has no side")
            continue
        _, side, part = rule
        ok = edge == side and (
            (part == "west half" and x <= middle) or
            (part == "east half" and x >= middle) or
            (part == "above the shelf" and y >= west_shelf_top) or
            (part == "centre" and abs(x - middle) <= span))
        if not ok:
            faults.append(f"{plain} on the {edge} edge at ({x:.1f}, {y:.1f}), wants {side} {part}")
        sides[f"{side} {part}"] += 1
    report.check(not faults, "pins", ", ".join(faults[:8]) + (f" and {len(faults) - 8} more" if len(faults) > 8 else "")
                 if faults else ", ".join(f"{count} {where}" for where, count in sorted(sides.items())))


def check_layers(report, design, settings, routed=False):
    lower, upper = settings["signal_layers"].split("-")
    report.check((lower, upper) == ("Metal2", "Metal5"), "signal layers", f"flow routes signals on {lower} to {upper}")
    for layer in (settings["pin_layer_vertical"], settings["pin_layer_horizontal"]):
        report.check(layer in SIGNAL_LAYERS, "pin layers", f"{layer}")
    # the router reaches cell pins on Metal1, so a routed layout has short signal wires there
    allowed = set(SIGNAL_LAYERS) | ({"Metal1"} if routed else set())
    stray = sorted(layer for layer in design["signal_layers"] if layer not in allowed)
    report.check(not stray, "signal wires", ("none outside Metal2 to Metal5" + (" but pin access on Metal1" if routed else ""))
                 if not stray else "on " + ", ".join(stray))
    report.check("TopMetal2" not in design["special_layers"], "supply wires",
                 "on " + ", ".join(sorted(design["special_layers"])))


class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.sinks = {}
        self.driver = {}
        self.pin_net = {}
        self.port_of = {}
        for name, pin in design["pins"].items():
            self.port_of[pin["net"]] = name
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                if inst == "PIN":
                    continue
                self.pin_net[(inst, pin)] = net
                direction = masters[self.components[inst]["master"]]["pins"].get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
            self.sinks[net] = [(inst, pin) for inst, pin in terminals
                               if inst != "PIN" and masters[self.components[inst]["master"]]["pins"].get(pin) == "INPUT"]

    def master(self, inst):
        return self.masters[self.components[inst]["master"]]

    def transparent(self, inst):
        pins = self.master(inst)["pins"]
        inputs = [p for p, d in pins.items() if d == "INPUT"]
        outputs = [p for p, d in pins.items() if d == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def source(self, net, through=()):
        """walks back through buffers, inverters and the given (cell, input, output) arcs to a port or a cell"""
        for _ in range(100):
            if net in self.port_of:
                return ("port", self.port_of[net])
            driver = self.driver.get(net)
            if driver is None:
                return ("none", net)
            inst, pin = driver
            arc = self.transparent(inst)
            arc = arc or next(((i, o) for cell, i, o in through
                               if fnmatch.fnmatchcase(self.components[inst]["master"], cell)), None)
            if arc is None or arc[1] != pin:
                return ("cell", inst)
            net = self.pin_net.get((inst, arc[0]))
            if net is None:
                return ("none", inst)
        return ("loop", net)

    def forward(self, net):
        """the scan inputs and output ports that a net reaches through buffers and inverters"""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.port_of:
                found.append(("port", self.port_of[net]))
            for inst, pin in self.sinks.get(net, []):
                arc = self.transparent(inst)
                if arc and arc[0] == pin:
                    out = self.pin_net.get((inst, arc[1]))
                    if out:
                        pending.append(out)
                elif pin == "SCD":
                    found.append(("flop", inst))
        return found


def check_scan(report, design, masters, settings):
    netlist = Netlist(design, masters)
    components = design["components"]
    swap = dict(zip(*[iter(settings["scan_swap"].split())] * 2))
    scan_masters = set(swap.values())
    plain_flops = [name for name, c in components.items() if c["master"] in swap]
    report.check(not plain_flops, "scan swap", f"{len(plain_flops)} flops without scan" +
                 (": " + ", ".join(plain_flops[:5]) if plain_flops else ""))
    scan_flops = {name for name, c in components.items() if c["master"] in scan_masters}
    gates = [(name, c["master"]) for name, c in components.items() if fnmatch.fnmatchcase(c["master"], "*lgcp*")]
    wrong = [f"{name} ({master})" for name, master in gates if master != "sg13g2_slgcp_1"]
    loose = [name for name, master in gates if master == "sg13g2_slgcp_1"
             and netlist.source(netlist.pin_net.get((name, "SCE"))) not in (("port", "test_mode"), ("port", "scan_en"))]
    report.check(not wrong and not loose, "clock gates",
                 f"{len(gates)} sg13g2_slgcp_1, each test enable on a test port" if not wrong and not loose
                 else ", ".join(wrong + [f"{name} test enable off the test ports" for name in loose][:8]))

    clock_arcs = [("sg13g2_slgcp_1", "CLK", "GCLK"), ("*lgcp*", "CLK", "GCLK")]
    clock_of = {name: netlist.source(netlist.pin_net.get((name, "CLK")), clock_arcs) for name in scan_flops}
    enables = [name for name in scan_flops if netlist.source(netlist.pin_net.get((name, "SCE"))) != ("port", "scan_en")]
    report.check(not enables, "scan enable", f"every scan flop's SCE from scan_en" if not enables
                 else f"{len(enables)} scan flops off scan_en: " + ", ".join(sorted(enables)[:5]))
    scan_en_pin = design["pins"].get("scan_en")
    fanout = len(netlist.sinks.get(scan_en_pin["net"], [])) if scan_en_pin else 0
    report.check(0 < fanout <= 8 or not scan_flops, "scan enable tree", f"scan_en port drives {fanout} pins")

    count = int(settings["scan_chains"])
    chains = []
    on_chain = defaultdict(int)
    for k in range(count):
        pin = design["pins"].get(f"scan_in[{k}]") or design["pins"].get(f"scan_in\\[{k}\\]")
        chain = []
        end = None
        net = pin["net"] if pin else None
        while net is not None and len(chain) <= len(scan_flops):
            reached = netlist.forward(net)
            flops = [name for kind, name in reached if kind == "flop" and name in scan_flops]
            ports = [name.replace("\\", "") for kind, name in reached if kind == "port" and "scan_out" in name]
            if ports:
                end = ports
            if len(flops) != 1:
                if len(flops) > 1:
                    report.check(False, f"chain {k}", f"forks after {len(chain)} flops into {', '.join(flops[:3])}")
                break
            chain.append(flops[0])
            on_chain[flops[0]] += 1
            net = netlist.pin_net.get((flops[0], "Q"))
        chains.append((chain, end))
        report.check(bool(chain) and end == [f"scan_out[{k}]"], f"chain {k}",
                     f"{len(chain)} flops from scan_in[{k}] to {', '.join(end) if end else 'nothing'}")
    lengths = [len(chain) for chain, _ in chains]
    if lengths and min(lengths) > 0:
        report.check(max(lengths) <= 1.02 * min(lengths) + 1, "chain lengths", f"{min(lengths)} to {max(lengths)}")
    missed = [name for name in scan_flops if on_chain[name] != 1]
    report.check(not missed, "chain cover", f"{len(scan_flops)} scan flops, {len(missed)} not on exactly one chain" +
                 (": " + ", ".join(sorted(missed)[:5]) if missed else ""))

    ctl = {name for name, clock in clock_of.items() if clock == ("port", "ctl_clk")}
    stray = {name: clock for name, clock in clock_of.items() if clock not in (("port", "ctl_clk"), ("port", "core_clk"))}
    report.check(not stray, "flop clocks", f"{len(ctl)} on ctl_clk, {len(clock_of) - len(ctl) - len(stray)} on core_clk"
                 + (f", {len(stray)} elsewhere" if stray else ""))
    if chains and chains[0][0]:
        head = chains[0][0][:len(ctl)]
        report.check(set(head) == ctl, "chain head", f"chain 0 opens with all {len(ctl)} ctl_clk flops"
                     if set(head) == ctl else f"chain 0 opens with {len(set(head) & ctl)} of {len(ctl)} ctl_clk flops")
    for k, (chain, _) in enumerate(chains):
        if not chain:
            continue
        last = chain[-1]
        d_source = netlist.source(netlist.pin_net.get((last, "D")))
        reset_source = netlist.source(netlist.pin_net.get((last, "RESET_B")))
        first_stage = (
            d_source[0] in ("none", "port") or
            (d_source[0] == "cell" and "tie" in components[d_source[1]]["master"]) or
            (d_source[0] == "cell" and d_source[1] in clock_of and clock_of[d_source[1]] != clock_of[last]) or
            reset_source in (("port", "core_rst_n"), ("port", "ctl_rst_n")))
        report.check(not first_stage, f"chain {k} end", f"{last}" + (" takes a port, a tie or another clock straight into a stage" if first_stage else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan, before the scan swap")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed, with pin access on Metal1")
    args = parser.parse_args()

    settings = read_settings(args.settings, SETTINGS)
    masters = read_lef(args.lef)
    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan)
    unknown = sorted({c["master"] for d in (placed, floorplan) for c in d["components"].values()} - set(masters))
    if unknown:
        sys.exit("error: no LEF for " + ", ".join(unknown))

    report = Report()
    check_utilization(report, floorplan, masters, settings)
    unplaced = [name for name, c in placed["components"].items() if c["status"] is None]
    report.check(not unplaced, "placement", f"{len(placed['components'])} instances, {len(unplaced)} unplaced")
    west_shelf_top = check_macros(report, placed, masters, settings)
    check_keepouts(report, placed, masters, settings)
    check_pins(report, placed, settings, west_shelf_top)
    check_layers(report, placed, settings, args.routed)
    check_scan(report, placed, masters, settings)
    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
