#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ==============================================================================
"""Figures come from a DEF with the flow's variables (vars.sh), or from a
JSON file written by an earlier run with --figures-out."""

import argparse
import fnmatch
import json
import math
import os
import re
import shlex
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
PORT_UTILIZATION     = (50.0, 52.0)
DIE_ASPECT           = (1.9, 2.1)
DIE_AREA_LIMIT       = {"vcat_port": 6.35e6, "vcat_top": 2.90e7}
MAX_PLAIN_CHANNEL    = 30.0
MIN_KEEPOUT          = 2.0
PORT_SRAM            = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
TOP_SRAM             = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TOP_PARTITION        = "vcat_port"
SIGNAL_LAYERS        = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER     = {"vcat_port": "TopMetal1", "vcat_top": "TopMetal2"}
GRID_LAYERS          = {"vcat_port": set(SIGNAL_LAYERS) | {"TopMetal1"},
                        "vcat_top": set(SIGNAL_LAYERS) | {"TopMetal1", "TopMetal2"}}
CHAINS               = {"vcat_port": ["core_clk"] * 4 + ["rx_clk", "tx_clk"],
                        "vcat_top": ["core_clk"] * 2}
SCAN_PORTS           = {"vcat_port": ("scan_in", "scan_out"),
                        "vcat_top": ("scan_in_top", "scan_out_top")}
ORIENT               = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                        "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
OUTPUT_PINS          = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_vars(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^export (\w+)=(.*)$", line.strip())
            if match:
                value = shlex.split(match.group(2))
                settings[match.group(1)] = os.path.expandvars(value[0]) if value else ""
    return settings


def read_lef(paths):
    masters = {}
    current = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    masters[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def def_statements(path):
    with open(path) as handle:
        text = handle.read()
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] != "DESIGN":
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) >= 2 \
                and words[1].isdigit():
            section = words[0]
            words = words[2:]
            if not words:
                continue
        yield section, words


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {},
              "special_layers": defaultdict(set), "rows": [], "routed_layers": set()}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[-1])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), words[5],
                                       int(words[7]), int(words[9]), int(words[11])))
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "status": None, "at": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["at"] = (int(words[index + 2]), int(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][unescape(words[1])] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": words[words.index("NET") + 1] if "NET" in words else None,
                   "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                   "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "",
                   "layers": [], "at": None, "box": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].append(words[index + 1])
                    pin["box"] = [int(words[index + 3]), int(words[index + 4]),
                                  int(words[index + 7]), int(words[index + 8])]
                if word in ("PLACED", "FIXED", "FIRM"):
                    pin["at"] = (int(words[index + 2]), int(words[index + 3]))
            design["pins"][unescape(words[1])] = pin
        elif section == "NETS" and words[0] == "-":
            connections = []
            text = " ".join(words[2:])
            # Pins come before the first attribute, wiring points after it
            head = text.split(" + ")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                connections.append((unescape(inst), pin))
            design["nets"][unescape(words[1])] = connections
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", text):
                design["routed_layers"].add(layer)
        elif section == "SPECIALNETS" and words[0] == "-":
            text = " ".join(words[2:])
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", text):
                design["special_layers"][words[1]].add(layer)
    return design


# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
def box_distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


def rotated_size(size, orient):
    return (size[1], size[0]) if orient in ("W", "E", "FW", "FE") else size


class Netlist:
    """Connectivity of the DEF for tracing clocks and chains."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def is_output(self, inst, pin):
        direction = self.masters.get(self.master(inst), {}).get("pins", {}).get(pin)
        return direction == "OUTPUT" if direction else pin in OUTPUT_PINS

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.is_output(inst, pin):
                return (inst, pin)
        return None

    def inputs_of(self, inst):
        pins = self.masters.get(self.master(inst), {}).get("pins", {})
        return [pin for pin, direction in pins.items()
                if direction == "INPUT" and (inst, pin) in self.pin_net]

    def clock_root(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inputs = self.inputs_of(source[0])
            pin = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if pin is None:
                return None
            net = self.pin_net[(source[0], pin)]
        return None

    def is_buffer(self, inst):
        master = self.master(inst)
        return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")

    def is_scan_out_gate(self, inst):
        return inst.startswith("scan_out_gate_") and self.master(inst).startswith("sg13g2_and2_")

    def scan_loads(self, net, scan_out):
        """Scan data pins and scan output ports reached from a net through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith(scan_out + "["):
                        found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((inst, pin))
                elif self.is_buffer(inst) and not self.is_output(inst, pin):
                    output = self.pin_net.get((inst, "X"))
                    if output:
                        pending.append(output)
                elif self.is_scan_out_gate(inst) and pin == "A":
                    # The top gates its scan outputs with scan_en on pin B
                    output = self.pin_net.get((inst, "X"))
                    if output:
                        pending.append(output)
        return found


def first_stage(inst, q_net):
    pattern = r"(^|\.)stage1(\[\d+\])?(\$|$)"
    return bool(re.search(pattern, inst) or (q_net and re.search(pattern, q_net)))


def trace_chains(level, design, netlist):
    scan_in, scan_out = SCAN_PORTS[level]
    flops = {name for name, component in design["components"].items()
             if (name, "SCD") in netlist.pin_net or
             "SCD" in netlist.masters.get(component["master"], {}).get("pins", {})}
    # Flops without a scan input can be on no chain at all
    plain = sorted(name for name, component in design["components"].items()
                   if re.match(r"sg13g2_df", component["master"]) and name not in flops)
    chains = []
    visited = set()
    index = 0
    while f"{scan_in}[{index}]" in design["pins"]:
        port = f"{scan_in}[{index}]"
        chain = {"index": index, "flops": 0, "clocks": [], "end": None, "end_first_stage": False,
                 "reaches": None, "error": None}
        net = design["pins"][port]["net"]
        loads = netlist.scan_loads(net, scan_out) if net else []
        last = None
        while True:
            if len(loads) != 1:
                chain["error"] = f"{len(loads)} scan loads after {last or port}"
                break
            inst, pin = loads[0]
            if inst == "PIN":
                chain["reaches"] = pin
                break
            if inst in visited:
                chain["error"] = f"{inst} is on two chains"
                break
            visited.add(inst)
            chain["flops"] += 1
            clock = netlist.clock_root(inst)
            if clock not in chain["clocks"]:
                chain["clocks"].append(clock)
            last = inst
            q_net = netlist.pin_net.get((inst, "Q"))
            loads = netlist.scan_loads(q_net, scan_out) if q_net else []
        if last:
            chain["end"] = last
            chain["end_first_stage"] = first_stage(last, netlist.pin_net.get((last, "Q")))
        chains.append(chain)
        index += 1
    return chains, len(flops), len(flops - visited), plain


def extract(level, design_path, vars_path):
    settings = read_vars(vars_path)
    lefs = [settings["SC_LEF"]] + settings.get("ADDITIONAL_LEFS", "").split()
    masters = read_lef(lefs)
    design = read_def(design_path)
    units = design["units"]

    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = 0.0
    macros = []
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise SystemExit(f"check_floorplan.py: no LEF for {component['master']}")
        if component["at"] is None:
            raise SystemExit(f"check_floorplan.py: {name} is not placed")
        width, height = rotated_size(master["size"], component["orient"])
        x, y = component["at"][0] / units, component["at"][1] / units
        box = (x, y, x + width, y + height)
        if master["class"] == "BLOCK":
            macros.append({"name": name, "master": component["master"], "orient": ORIENT[component["orient"]],
                           "box": box, "status": component["status"]})
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
            cells.append(box)
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)

    # Keep-out: nearest cell to each macro
    keepouts = {}
    for macro in macros:
        near = [box_distance(macro["box"], cell) for cell in cells]
        keepouts[macro["name"]] = round(min(near), 3) if near else None

    # Channels between facing macros, or a macro and the core edge, and
    # whether rows run through them
    rows = [(x / units, y / units, (x + count * step) / units)
            for x, y, _orient, count, _rows, step in design["rows"]]
    edges = [{"name": "core west", "box": (core[0] - 1, core[1], core[0], core[3])},
             {"name": "core east", "box": (core[2], core[1], core[2] + 1, core[3])},
             {"name": "core south", "box": (core[0], core[1] - 1, core[2], core[1])},
             {"name": "core north", "box": (core[0], core[3], core[2], core[3] + 1)}]
    channels = []
    for first in macros:
        for second in macros + edges:
            if second in macros and first["name"] >= second["name"]:
                continue
            a, b = first["box"], second["box"]
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if overlap_y > 0 and overlap_x <= 0:
                low, high = (a, b) if a[0] < b[0] else (b, a)
                span = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
                width = span[2] - span[0]
            elif overlap_x > 0 and overlap_y <= 0:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                span = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                width = span[3] - span[1]
            else:
                continue
            blocked = any(macro["box"][0] < span[2] and macro["box"][2] > span[0] and
                          macro["box"][1] < span[3] and macro["box"][3] > span[1]
                          for macro in macros if macro not in (first, second))
            if blocked or width <= 0.001:
                continue
            has_rows = any(row[0] < span[2] and row[2] > span[0] and span[1] <= row[1] < span[3]
                           for row in rows)
            channels.append({"between": [first["name"], second["name"]], "width_um": round(width, 3),
                             "rows": has_rows})

    # Pins
    die = [value / units for value in design["die"]]
    pins = {}
    supply_pins = {}
    for name, pin in design["pins"].items():
        if pin["at"] is None:
            pins[name] = {"side": None, "layer": None, "x": None, "y": None}
            continue
        x, y = pin["at"][0] / units, pin["at"][1] / units
        sides = {"west": abs(x - die[0]), "east": abs(x - die[2]),
                 "south": abs(y - die[1]), "north": abs(y - die[3])}
        side = min(sides, key=sides.get)
        if pin["use"] in ("POWER", "GROUND"):
            supply_pins.setdefault(pin["net"], set()).update(pin["layers"])
        else:
            pins[name] = {"side": side, "layer": pin["layers"][0] if pin["layers"] else None,
                          "x": round(x, 3), "y": round(y, 3)}

    netlist = Netlist(design, masters)
    chains, scan_flops, unchained, plain_flops = trace_chains(level, design, netlist)

    return {
        "level": level,
        "core_um": core,
        "die_um": die,
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization_pct": round(100.0 * (cell_area + macro_area) / core_area, 2),
        "keepout_setting_um": [float(settings.get("MACRO_ROWS_HALO_X", 0)),
                               float(settings.get("MACRO_ROWS_HALO_Y", 0))],
        "keepouts_um": keepouts,
        "macros": macros,
        "channels": channels,
        "pins": pins,
        "supply_pin_layers": {net: sorted(layers) for net, layers in supply_pins.items()},
        "grid_layers": {net: sorted(layers) for net, layers in design["special_layers"].items()},
        "signal_wire_layers": sorted(design["routed_layers"]),
        "routing_layers": [settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")],
        "scan_flops": scan_flops,
        "unchained_flops": unchained,
        "plain_flops": plain_flops,
        "chains": chains,
    }


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------
class Verdict:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def lane_of(name):
    match = re.search(r"g_lane\[(\d)\]", name)
    return int(match.group(1)) if match else None


def port_of(name):
    match = re.fullmatch(r"u_port(\d)", name)
    return int(match.group(1)) if match else None


def judge_macros(figures, verdict):
    core = figures["core_um"]
    tolerance = 0.01
    for macro in figures["macros"]:
        name, box, orient = macro["name"], macro["box"], macro["orient"]
        verdict.check(f"orientation {name}", orient in ("R0", "MX"), orient)
        if figures["level"] == "vcat_port":
            lane = lane_of(name)
            if macro["master"] != PORT_SRAM or lane is None:
                verdict.check(f"macro {name}", False, f"unexpected {macro['master']}")
                continue
            north = lane in (0, 1)
            verdict.check(f"lane {lane} orientation", orient == ("R0" if north else "MX"),
                          f"{orient}, pins facing {'south' if orient == 'R0' else 'north'}")
            edge = abs(box[3] - core[3]) if north else abs(box[1] - core[1])
            verdict.check(f"lane {lane} on {'north' if north else 'south'} core edge", edge < tolerance,
                          f"{edge:.3f} um from it")
            west = lane in (0, 2)
            side = abs(box[0] - core[0]) if west else abs(box[2] - core[2])
            verdict.check(f"lane {lane} on {'west' if west else 'east'} core edge", side < tolerance,
                          f"{side:.3f} um from it")
        else:
            if macro["master"] == TOP_PARTITION:
                port = port_of(name)
                gap = figures["die_um"][3] - box[3]
                verdict.check(f"partition {name} 20 um from the north edge", abs(gap - 20.0) < 0.5,
                              f"{gap:.2f} um")
            elif macro["master"] == TOP_SRAM:
                verdict.check("event SRAM MX on the south core edge",
                              orient == "MX" and abs(box[1] - core[1]) < tolerance,
                              f"{orient} at {box[1] - core[1]:.3f} um")
    if figures["level"] == "vcat_top":
        partitions = sorted((m for m in figures["macros"] if m["master"] == TOP_PARTITION),
                            key=lambda m: m["box"][0])
        order = [port_of(m["name"]) for m in partitions]
        verdict.check("partitions in port order west to east", order == [0, 1, 2, 3], str(order))
        gaps = [round(b["box"][0] - a["box"][2], 2) for a, b in zip(partitions, partitions[1:])]
        verdict.check("partitions 30 um apart", all(abs(gap - 30.0) < 0.5 for gap in gaps), str(gaps))
        sram = [m for m in figures["macros"] if m["master"] == TOP_SRAM]
        if sram and len(partitions) == 4:
            centre = (sram[0]["box"][0] + sram[0]["box"][2]) / 2
            verdict.check("event SRAM below partitions 1 and 2",
                          partitions[1]["box"][0] < centre < partitions[2]["box"][2], f"centre at {centre:.1f} um")


def judge_pins(figures, verdict):
    pins = figures["pins"]
    unplaced = [name for name, pin in pins.items() if pin["side"] is None]
    verdict.check("every pin placed", not unplaced, f"{len(unplaced)} unplaced")

    def expected_side(name):
        if figures["level"] == "vcat_port":
            if re.fullmatch(r"(rx_data\[\d+\]|rx_sof|rx_par|rx_clk|tx_clk|tx_data\[\d+\]|tx_par|tx_fsync)", name):
                return "north"
            return "south"
        if re.fullmatch(r"p\d_\w+(\[\d+\])?|(rx|tx)_clk_\d", name):
            return "north"
        if re.fullmatch(r"through_out\[\d+\]|scan_out_\w+\[\d+\]", name):
            return "east"
        return "west"

    wrong = [f"{name} on {pin['side']}" for name, pin in pins.items()
             if pin["side"] and pin["side"] != expected_side(name)]
    verdict.check("pin sides", not wrong, ", ".join(wrong[:6]) or "all on their edge")

    layers = {pin["layer"] for pin in pins.values() if pin["layer"]}
    verdict.check("signal pin layers", layers <= set(SIGNAL_LAYERS[1:]), ", ".join(sorted(layers)))

    # Bus bits run in order along their edge
    buses = defaultdict(list)
    for name, pin in pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match and pin["side"]:
            along = pin["x"] if pin["side"] in ("north", "south") else pin["y"]
            buses[match.group(1)].append((int(match.group(2)), along))
    disordered = [bus for bus, bits in buses.items()
                  if [along for _bit, along in sorted(bits)] != sorted(along for _bit, along in bits)]
    verdict.check("bus pin order", not disordered, ", ".join(disordered) or f"{len(buses)} buses in order")

    if figures["level"] == "vcat_port":
        north_pair = sorted((m for m in figures["macros"] if lane_of(m["name"]) in (0, 1)), key=lambda m: m["box"][0])
        south_pair = sorted((m for m in figures["macros"] if lane_of(m["name"]) in (2, 3)), key=lambda m: m["box"][0])
        for side, pair in (("north", north_pair), ("south", south_pair)):
            if len(pair) != 2:
                continue
            low, high = pair[0]["box"][2], pair[1]["box"][0]
            outside = [name for name, pin in pins.items()
                       if pin["side"] == side and not low <= pin["x"] <= high]
            verdict.check(f"{side} pins over the feed-through", not outside,
                          f"{len(outside)} outside {low:.1f} to {high:.1f} um")
    else:
        partitions = {port_of(m["name"]): m["box"] for m in figures["macros"] if m["master"] == TOP_PARTITION}
        stray = []
        for name, pin in pins.items():
            match = re.fullmatch(r"p(\d)_\w+(\[\d+\])?|(?:rx|tx)_clk_(\d)", name)
            if match and pin["side"] == "north":
                port = int(match.group(1) or match.group(3))
                box = partitions.get(port)
                if box is None or not box[0] <= pin["x"] <= box[2]:
                    stray.append(name)
        verdict.check("north pins over their partition", not stray, ", ".join(stray[:6]) or "in port order")


def judge_layout(figures, verdict, stage):
    level = figures["level"]
    die = figures["die_um"]
    width, height = die[2] - die[0], die[3] - die[1]
    verdict.check("die area", width * height <= DIE_AREA_LIMIT[level],
                  f"{width:.1f} x {height:.1f} um, {width * height:.4g} um2, at most {DIE_AREA_LIMIT[level]:.4g}")
    if level == "vcat_top":
        aspect = width / height
        verdict.check("die aspect ratio", DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1],
                      f"{aspect:.3f}:1, from {DIE_ASPECT[0]} to {DIE_ASPECT[1]}")

    # Utilization counts the routed partition, with its tree, hold and repair
    # buffers. Before them the placed partition can only be held below the top.
    if level == "vcat_port":
        low, high = PORT_UTILIZATION
        if stage == "placed":
            low = 0.0
        verdict.check("utilization", low <= figures["utilization_pct"] <= high,
                      f"{figures['utilization_pct']:.2f}% of the core, from {low:.0f}% to {high:.0f}%")

    setting = min(figures["keepout_setting_um"])
    verdict.check("macro keep-out setting", setting >= MIN_KEEPOUT, f"{setting:.1f} um")
    tight = {name: distance for name, distance in figures["keepouts_um"].items()
             if distance is not None and distance < setting - 0.01}
    verdict.check("cells outside macro keep-outs", not tight,
                  ", ".join(f"{name} {distance} um" for name, distance in tight.items()) or "none inside")

    plain = [channel for channel in figures["channels"] if not channel["rows"]]
    for channel in sorted(plain, key=lambda c: -c["width_um"]):
        print(f"INFO plain channel {channel['between'][0]} to {channel['between'][1]}: {channel['width_um']:.2f} um")
    wide = [channel for channel in plain if channel["width_um"] > MAX_PLAIN_CHANNEL]
    verdict.check("plain channels", not wide,
                  ", ".join(f"{c['between'][0]} to {c['between'][1]} {c['width_um']} um" for c in wide)
                  or f"{len(plain)} plain, widest {max([c['width_um'] for c in plain], default=0):.1f} um")

    verdict.check("routing layers", figures["routing_layers"] == ["Metal2", "Metal5"],
                  " to ".join(str(layer) for layer in figures["routing_layers"]))
    high_wires = [layer for layer in figures["signal_wire_layers"] if layer not in SIGNAL_LAYERS]
    verdict.check("signal wiring up to Metal5", not high_wires, ", ".join(high_wires) or "none above")
    for net in ("VDD", "VSS"):
        layers = figures["supply_pin_layers"].get(net, [])
        verdict.check(f"{net} pins on {SUPPLY_PIN_LAYER[level]}", layers == [SUPPLY_PIN_LAYER[level]],
                      ", ".join(layers) or "no pins")
        grid = set(figures["grid_layers"].get(net, []))
        verdict.check(f"{net} grid layers", grid and grid <= GRID_LAYERS[level]
                      and SUPPLY_PIN_LAYER[level] in grid, ", ".join(sorted(grid)) or "no grid")


def judge_scan(figures, verdict, allowed):
    expected = CHAINS[figures["level"]]
    chains = figures["chains"]
    verdict.check("scan chain count", len(chains) == len(expected), f"{len(chains)} of {len(expected)}")
    verdict.check("every flop on a chain", figures["unchained_flops"] == 0 and figures["scan_flops"] > 0,
                  f"{figures['unchained_flops']} of {figures['scan_flops']} off the chains")
    plain = figures.get("plain_flops")
    if plain is None:
        verdict.check("no flop without scan", False, "not measured in these figures")
    else:
        unlisted = [name for name in plain if not any(fnmatch.fnmatchcase(name, p) for p in allowed)]
        verdict.check("no flop without scan", not unlisted,
                      f"{len(plain)} without a scan input, {len(unlisted)} not allowed"
                      + (f": {' '.join(unlisted[:5])}" if unlisted else "")
                      + (f" (allowed: {' '.join(allowed)})" if allowed else ""))
    for chain, clock in zip(chains, expected):
        index = chain["index"]
        scan_out = SCAN_PORTS[figures["level"]][1]
        verdict.check(f"chain {index} complete", chain["error"] is None and chain["reaches"] == f"{scan_out}[{index}]",
                      chain["error"] or f"{chain['flops']} flops to {chain['reaches']}")
        verdict.check(f"chain {index} domain", chain["clocks"] == [clock], ", ".join(map(str, chain["clocks"])))
        verdict.check(f"chain {index} end", not chain["end_first_stage"],
                      f"ends on {chain['end']}")


def print_figures(figures, stage):
    plain = [channel["width_um"] for channel in figures["channels"] if not channel["rows"]]
    print(f"FIGURE utilization_{stage}_pct {figures['utilization_pct']:.2f}")
    print(f"FIGURE cell_area_{stage}_um2 {figures['cell_area_um2']:.0f}")
    print(f"FIGURE plain_channels_{stage} {len(plain)}")
    print(f"FIGURE widest_plain_channel_{stage}_um {max(plain, default=0.0):.2f}")


def judge(figures, stage, allowed=()):
    verdict = Verdict()
    judge_layout(figures, verdict, stage)
    judge_macros(figures, verdict)
    judge_pins(figures, verdict)
    judge_scan(figures, verdict, allowed)
    print_figures(figures, stage)
    print(f"{verdict.passed} passed, {verdict.failed} failed")
    return verdict.failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=["vcat_port", "vcat_top"])
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--vars")
    parser.add_argument("--figures")
    parser.add_argument("--figures-out")
    parser.add_argument("--stage", default="placed", choices=["placed", "routed"])
    parser.add_argument("--allow-plain", action="append", default=[], metavar="PATTERN",
                        help="flop names that may lack a scan input, each with its reason where it is given")
    arguments = parser.parse_args()

    if arguments.figures:
        with open(arguments.figures) as handle:
            figures = json.load(handle)
        if figures.get("level") != arguments.level:
            raise SystemExit(f"check_floorplan.py: figures are for {figures.get('level')}")
    elif arguments.def_path and arguments.vars:
        figures = extract(arguments.level, arguments.def_path, arguments.vars)
    else:
        parser.error("give --figures, or --def and --vars")

    if arguments.figures_out:
        with open(arguments.figures_out, "w") as handle:
            json.dump(figures, handle, indent=1)
    return 0 if judge(figures, arguments.stage, arguments.allow_plain) else 1


if __name__ == "__main__":
    sys.exit(main())
