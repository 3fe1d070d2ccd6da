#!/usr/bin/env python3
"""Hold the floorplan and placed DEF files to the floorplan and scan targets of flow/settings.tcl."""

import argparse
import fnmatch
import os
import re
import statistics
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROW_HEIGHT = 270
SCAN_ENABLE_FANOUT = 128
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    for line in open(path).read().replace("\\\n", " ").splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def read_lef(path, macros):
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "pins": {}, "class": None}
        elif name is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            macros[name]["class"] = words[1]
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            macros[name]["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "vias": []}
    section = None
    statement = []
    special_net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DIEAREA":
                design["units"] = design.get("units", 1000)
                design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "ROW":
                design["rows"].append({
                    "x": int(words[3]), "y": int(words[4]), "count": int(words[7]),
                    "step": int(words[11]), "site": words[2]})
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "SPECIALNETS":
            if words[0] == "-":
                special_net = words[1]
            for via in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(VIA\w+|via\w+)", line):
                design["vias"].append((special_net, via.group(3), int(via.group(1)), int(via.group(2))))
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                design["components"][match.group(1)] = {
                    "master": match.group(2), "status": match.group(3),
                    "x": int(match.group(4)), "y": int(match.group(5)), "orient": match.group(6)}
            else:
                name, master = text.split()[1:3]
                design["components"][name] = {"master": master, "status": "UNPLACED"}
        elif section == "PINS":
            match = re.match(r"- (\S+) \+ NET (\S+)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\S+)", text)
            design["pins"][match.group(1)] = {
                "net": match.group(2), "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) if place else None, "y": int(place.group(3)) if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "layers": set(re.findall(r"\+ LAYER (\S+)", text))}
        elif section == "NETS":
            name = text.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    return design


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}" + (f": {detail}" if detail else ""))
        else:
            self.failed += 1
            print(f"FAIL {name}" + (f": {detail}" if detail else ""))


def core_box(design):
    rows = design["rows"]
    return (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows),
            max(row["y"] for row in rows) + ROW_HEIGHT)


def component_box(component, lef, units):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"],
            component["x"] + round(width * units), component["y"] + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(checker, design, lef, settings):
    units = design["units"]
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    area = 0.0
    plain_flops = 0
    scan_twins = settings["scan_swap"].split()[0::2]
    for component in design["components"].values():
        width, height = lef[component["master"]]["size"]
        area += width * height
        if any(component["master"].startswith(plain + "_") for plain in scan_twins):
            plain_flops += 1
    target = float(settings["target_utilization"]) * 100
    utilization = 100 * area / core_area
    checker.check("utilization with scan flops", abs(utilization - target) <= 1.0,
                  f"{utilization:.2f}% of {core_area:.0f} um2, target {target:.0f} +-1")
    checker.check("flops swapped for scan twins", plain_flops == 0, f"{plain_flops} left")


def check_outline(checker, design, settings):
    units = design["units"]
    die = design["die"]
    core = core_box(design)
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    ratio = height / width
    target = float(settings["aspect_ratio"])
    checker.check("outline", abs(ratio - target) / target <= 0.01 and height > width,
                  f"core {width:.3f} x {height:.3f} um (height/width {ratio:.3f}, long edge west), "
                  f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um")


def check_frozen_outline(checker, design, settings, label):
    units = design["units"]
    margin = round(float(settings["die_margin"]) * units)
    die_width = round(float(settings["die_width"]) * units)
    die_height = round(float(settings["die_height"]) * units)
    core_width = round(float(settings["core_width"]) * units)
    core_height = round(float(settings["core_height"]) * units)
    expected_die = (0, 0, die_width, die_height)
    expected_core = (margin, margin, margin + core_width, margin + core_height)
    die = design["die"]
    core = core_box(design)
    consistent = die_width == core_width + 2 * margin and die_height == core_height + 2 * margin

    def box(corners):
        return "(" + " ".join(f"{value / units:.3f}" for value in corners) + ")"

    checker.check(f"frozen outline, {label}", die == expected_die and core == expected_core and consistent,
                  f"die {box(die)} against {box(expected_die)}, core {box(core)} against {box(expected_core)}"
                  + ("" if consistent else ", settings: die is not core plus twice the margin"))


def macros_of(design, lef):
    return {name: component for name, component in design["components"].items()
            if lef[component["master"]]["class"] == "BLOCK"}


def check_macros(checker, design, lef, settings):
    units = design["units"]
    core = core_box(design)
    macros = macros_of(design, lef)
    checker.check("macro count", len(macros) == 9, f"{len(macros)} placed")
    boxes = {name: component_box(component, lef, units) for name, component in macros.items()}
    for name, component in macros.items():
        box = boxes[name]
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        clear = not any(overlaps(box, other) for other_name, other in boxes.items() if other_name != name)
        checker.check(f"macro {unescape(name)} legal", inside and clear and component["status"] == "FIXED",
                      f"{component['status']} {component['orient']} at ({box[0] / units:.3f}, {box[1] / units:.3f})")

    # ways: left column mirrored (FN), right column plain (N), pins facing a channel between
    channel = float(settings["pin_channel"])
    for table, pattern in (("request", settings["request_table_pattern"]),
                           ("shadow", settings["shadow_table_pattern"])):
        ways = {name: macros[name] for name in macros
                if fnmatch.fnmatchcase(unescape(name), pattern) and macros[name]["master"] == "fakeram_256x64"}
        if len(ways) != 4:
            checker.check(f"{table} table ways", False, f"{len(ways)} found")
            continue
        columns = sorted({boxes[name][0] for name in ways})
        left = [name for name in ways if boxes[name][0] == columns[0]]
        right = [name for name in ways if boxes[name][0] != columns[0]]
        orientations = (len(columns) == 2 and len(left) == 2
                        and all(ways[name]["orient"] == "FN" for name in left)
                        and all(ways[name]["orient"] == "N" for name in right))
        checker.check(f"{table} table orientation", orientations,
                      "left column " + "/".join(ways[name]["orient"] for name in left)
                      + ", right column " + "/".join(ways[name]["orient"] for name in right))
        if len(columns) == 2:
            gap = (boxes[right[0]][0] - boxes[left[0]][2]) / units
            checker.check(f"{table} table channel", abs(gap - channel) <= 0.11,
                          f"{gap:.3f} um, target {channel}")

    logs = [name for name, component in macros.items() if component["master"] == "fakeram7_64x256"]
    if len(logs) == 1:
        box = boxes[logs[0]]
        corner = abs(box[2] - core[2]) <= 54 and abs(box[3] - core[3]) <= 270
        checker.check("log sram north-east", corner and macros[logs[0]]["orient"] == "N",
                      f"{macros[logs[0]]['orient']}, {(core[2] - box[2]) / units:.3f} um from the east "
                      f"and {(core[3] - box[3]) / units:.3f} um from the north edge of the core")
    else:
        checker.check("log sram", False, f"{len(logs)} found")
    return boxes


def check_halos(checker, design, lef, settings, boxes):
    units = design["units"]
    halo = round(float(settings["macro_halo"]) * units)
    grown = {name: (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)
             for name, box in boxes.items()}
    rows_inside = 0
    for row in design["rows"]:
        row_box = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + ROW_HEIGHT)
        rows_inside += any(overlaps(row_box, box) for box in grown.values())
    checker.check("rows keep the macro halo", rows_inside == 0,
                  f"{rows_inside} rows within {halo / units:.2f} um of a macro")
    cells_inside = 0
    for name, component in design["components"].items():
        if name in boxes or component["status"] == "UNPLACED":
            continue
        box = component_box(component, lef, units)
        cells_inside += any(overlaps(box, macro) for macro in grown.values())
    checker.check("cells keep the macro halo", cells_inside == 0, f"{cells_inside} cells inside")


def check_supplies(checker, design, boxes):
    for name, box in boxes.items():
        counts = {}
        for net, via, x, y in design["vias"]:
            if via.upper().startswith("VIA45") and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                counts[net] = counts.get(net, 0) + 1
        checker.check(f"macro {unescape(name)} supply", counts.get("VDD", 0) > 0 and counts.get("VSS", 0) > 0,
                      f"M4-M5 vias VDD {counts.get('VDD', 0)}, VSS {counts.get('VSS', 0)}")


def check_pins(checker, design, settings):
    units = design["units"]
    die = design["die"]
    middle_y = (die[1] + die[3]) / 2
    pins = {unescape(name): pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    checker.check("pins placed", not unplaced, f"{len(pins)} pins, unplaced: {' '.join(unplaced[:5])}")

    reach = units

    def edge(pin):
        if pin["x"] <= die[0] + reach:
            return "west"
        if pin["x"] >= die[2] - reach:
            return "east"
        if pin["y"] <= die[1] + reach:
            return "south"
        if pin["y"] >= die[3] - reach:
            return "north"
        return "inside"

    groups = [
        ("M2S bus", "west", settings["west_layer"], "fclk_m2s", ["fclk_m2s", "m2s_*"], "north"),
        ("S2M bus", "west", settings["west_layer"], "fclk_s2m", ["fclk_s2m", "s2m_*"], "south"),
        ("event stream", "east", settings["east_layer"], "core_clk", ["core_clk", "core_rst_n", "evt_*"], None),
        ("AHB", "north", settings["north_layer"], "hclk", ["h*"], None),
        ("scan", "south", settings["south_layer"], settings["scan_enable_port"], ["scan_*"], None),
    ]
    claimed = set()
    for label, side, layer, clock, patterns, half in groups:
        members = [name for name in pins if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        claimed.update(members)
        wrong = [name for name in members if pins[name]["x"] is None or edge(pins[name]) != side
                 or pins[name]["layer"] != layer
                 or (half == "north" and pins[name]["y"] < middle_y)
                 or (half == "south" and pins[name]["y"] > middle_y)]
        where = side + (f", {half} half" if half else "")
        checker.check(f"{label} pins", members and not wrong,
                      f"{len(members)} on the {where} edge on {layer}" + (f", wrong: {' '.join(wrong[:5])}" if wrong else ""))
        if clock not in pins or pins[clock]["x"] is None:
            checker.check(f"{label} clock pin", False, f"{clock} missing")
            continue
        along = "y" if side in ("west", "east") else "x"
        others = sorted(pins[name][along] for name in members if name != clock and pins[name]["x"] is not None)
        step = (others[-1] - others[0]) / max(len(others) - 1, 1)
        centre = statistics.median(others)
        checker.check(f"{label} clock pin in the middle", abs(pins[clock][along] - centre) <= 1.5 * step,
                      f"{clock} at {pins[clock][along] / units:.3f} um, bus middle {centre / units:.3f} um")
    stray = sorted(set(pins) - claimed)
    checker.check("no pins outside the plan", not stray, " ".join(stray[:5]))


def check_layers(checker, design, settings):
    allowed = LAYERS[:LAYERS.index("M7") + 1]
    lowest = settings["min_routing_layer"]
    highest = settings["max_routing_layer"]
    checker.check("routing layers", lowest in allowed and highest == "M7",
                  f"signal and clock routing {lowest} to {highest}")
    pin_layers = set()
    for pin in design["pins"].values():
        pin_layers |= pin["layers"]
    top_via = max((int(re.match(r"(?i)via(\d)", via).group(1)) for _, via, _, _ in design["vias"]), default=0)
    above = sorted(layer for layer in pin_layers if layer not in allowed)
    checker.check("pins and grid within M1 to M7", not above and top_via <= 6,
                  f"pin layers {' '.join(sorted(pin_layers))}, top grid via V{top_via}")


def check_threshold_mix(checker, design, lef, settings):
    cells = [c["master"] for c in design["components"].values()
             if lef[c["master"]]["class"] != "BLOCK" and not c["master"].startswith("TAPCELL")]
    fast = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * fast / max(len(cells), 1)
    limit = float(settings["slvt_share_limit"])
    checker.check("SLVT share of cells", share <= limit, f"{share:.1f}% of {len(cells)} cells, at most {limit:.0f}%")


def trace_chains(checker, design, lef, settings):
    components = design["components"]
    loads = defaultdict(list)
    drivers = {}
    port_net = {}
    pin_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                port_net[unescape(pin)] = net
                continue
            pin_net[(owner, pin)] = net
            master = lef[components[owner]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    net_ports = defaultdict(list)
    for port, net in port_net.items():
        net_ports[net].append(port)

    scan_pattern = settings["scan_flop_pattern"]
    spare_prefix = settings["spare_prefix"]

    def is_scan(owner):
        return fnmatch.fnmatchcase(components[owner]["master"], scan_pattern) and not owner.startswith(spare_prefix)

    def is_buffer(owner):
        return re.match(r"(BUF|INV|HB)", components[owner]["master"]) is not None

    def follow(net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in net_ports[net]:
                if port.startswith("scan_out"):
                    found.append(("PIN", port))
            for owner, pin in loads[net]:
                if is_scan(owner) and pin == "SI":
                    found.append((owner, pin))
                elif is_buffer(owner):
                    output = [p for p, d in lef[components[owner]["master"]]["pins"].items() if d == "OUTPUT"]
                    todo.extend(pin_net[(owner, p)] for p in output if (owner, p) in pin_net)
        return found

    def clock_port(owner):
        net = pin_net.get((owner, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net_ports[net]:
                return net_ports[net][0]
            if net not in drivers:
                return None
            driver, _ = drivers[net]
            master = lef[components[driver]["master"]]
            inputs = [p for p, d in master["pins"].items() if d == "INPUT"]
            if "CLK" in inputs:
                net = pin_net.get((driver, "CLK"))
            elif len(inputs) == 1:
                net = pin_net.get((driver, inputs[0]))
            else:
                return None
        return None

    chains = {}
    problems = []
    index = 0
    while f"scan_in[{index}]" in port_net:
        members = []
        net = port_net[f"scan_in[{index}]"]
        while True:
            targets = follow(net)
            if len(targets) != 1:
                problems.append(f"chain {index} forks or stops after {len(members)} flops ({len(targets)} successors)")
                break
            owner, pin = targets[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {pin}")
                break
            if owner in members:
                problems.append(f"chain {index} loops at {unescape(owner)}")
                break
            members.append(owner)
            net = pin_net.get((owner, "QN"))
        chains[index] = members
        index += 1

    expected = settings["scan_chains"].split()
    expected = dict(zip(expected[0::2], (int(count) for count in expected[1::2])))
    checker.check("scan chain count", len(chains) == sum(expected.values()) and not problems,
                  f"{len(chains)} chains" + (f", {'; '.join(problems[:4])}" if problems else ""))

    per_domain = defaultdict(int)
    mixed = []
    sync_ends = []
    sync_pattern = settings["sync_first_stage_pattern"]
    for index, members in chains.items():
        domains = {clock_port(owner) for owner in members}
        if len(domains) != 1:
            mixed.append(f"{index}: {' '.join(sorted(str(d) for d in domains))}")
            continue
        per_domain[domains.pop()] += 1
        if members and fnmatch.fnmatchcase(unescape(members[-1]), sync_pattern):
            sync_ends.append(f"{index}: {unescape(members[-1])}")
    checker.check("each chain in one clock domain", not mixed, "; ".join(mixed[:4]))
    checker.check("chains per domain", dict(per_domain) == expected,
                  " ".join(f"{domain} {count}" for domain, count in sorted(per_domain.items(), key=str)))
    checker.check("no chain ends on a synchronizer first stage", not sync_ends, "; ".join(sync_ends[:4]))

    enable_loads = [sum(1 for owner, pin in loads[net] if pin == "SE" and is_scan(owner)) for net in loads]
    widest = max(enable_loads, default=0)
    checker.check("scan enable buffer tree", 0 < widest <= SCAN_ENABLE_FANOUT,
                  f"{sum(1 for count in enable_loads if count)} nets feed SE pins, at most {widest} each")

    stitched = {owner for members in chains.values() for owner in members}
    scan_flops = {name for name in components if is_scan(name)}
    lengths = [len(members) for members in chains.values()] or [0]
    checker.check("every scan flop in one chain", stitched == scan_flops and
                  sum(lengths) == len(stitched),
                  f"{len(stitched)} of {len(scan_flops)} flops, chains of {min(lengths)} to {max(lengths)}")


def check_spares(checker, design, lef, settings, boxes):
    units = design["units"]
    prefix = settings["spare_prefix"]
    kinds = dict(zip(*[iter(["tie", settings["spare_tie"]] + settings["spare_cells"].split())] * 2))
    columns, rows = (int(word) for word in settings["spare_grid"].split())
    core = core_box(design)
    pitch_x = (core[2] - core[0]) / columns
    pitch_y = (core[3] - core[1]) / rows
    pattern = re.compile(re.escape(prefix) + r"(\d+)_(\d+)_(\w+)$")
    pin_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net

    groups = defaultdict(dict)
    for name, component in design["components"].items():
        match = pattern.match(name)
        if match:
            groups[(int(match.group(1)), int(match.group(2)))][match.group(3)] = name
    faults = []
    area = 0.0
    for (column, row), members in sorted(groups.items()):
        label = f"{prefix}{column}_{row:02d}"
        if set(members) != set(kinds):
            faults.append(f"{label} holds {' '.join(sorted(members))}")
            continue
        tie = members["tie"]
        low = pin_net.get((tie, "L"))
        xs = []
        for kind, name in members.items():
            component = design["components"][name]
            master = component["master"]
            width, height = lef[master]["size"]
            area += width * height
            if master != kinds[kind] or component["status"] != "FIXED":
                faults.append(f"{name} is {master} {component['status']}")
            xs.append(component["x"])
            for pin, direction in lef[master]["pins"].items():
                net = pin_net.get((name, pin))
                if kind != "tie" and direction == "INPUT" and (net is None or net != low):
                    faults.append(f"{name}/{pin} is not tied")
                elif kind != "tie" and direction == "OUTPUT" and net is not None:
                    faults.append(f"{name}/{pin} drives {net}")
        if low is None or any(owner not in members.values() for owner, _ in design["nets"][low]):
            faults.append(f"{label} tie net reaches other cells")
        grid_x = core[0] + (column + 0.5) * pitch_x
        grid_y = core[1] + (row + 0.5) * pitch_y
        centre = (min(xs) + max(xs)) / 2
        place_y = design["components"][tie]["y"]
        if abs(centre - grid_x) > pitch_x / 2 or abs(place_y - grid_y) > 5 * ROW_HEIGHT:
            faults.append(f"{label} at ({centre / units:.2f}, {place_y / units:.2f}) is off its grid point "
                          f"({grid_x / units:.2f}, {grid_y / units:.2f})")

    # every grid point outside the srams has its group; one over an sram may have moved or gone
    missing = []
    for column in range(columns):
        for row in range(rows):
            x = core[0] + (column + 0.5) * pitch_x
            y = core[1] + (row + 0.5) * pitch_y
            over_sram = any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes.values())
            if (column, row) not in groups and not over_sram:
                missing.append(f"{prefix}{column}_{row:02d}")
    checker.check("spare groups", groups and not faults and not missing,
                  f"{len(groups)} groups of {len(kinds)} cells on a {columns} x {rows} grid, {area:.1f} um2"
                  + (f", missing: {' '.join(missing[:5])}" if missing else "")
                  + (f", {'; '.join(faults[:4])}" if faults else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and scan swap")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lef = {}
    lef_files = [word.strip("[]").replace("$platform_dir", platform) for word in settings["cell_lefs"].split()
                 if word.strip("[]").endswith(".lef")]
    lef_files += [os.path.join(platform, "lef", macro + ".lef") for macro in settings["macro_masters"].split()]
    for path in lef_files:
        read_lef(path, lef)

    checker = Checker()
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    unknown = {c["master"] for d in (floorplan, placed) for c in d["components"].values()} - set(lef)
    if unknown:
        sys.exit(f"check_floorplan: masters without LEF: {' '.join(sorted(unknown))}")

    check_utilization(checker, floorplan, lef, settings)
    check_frozen_outline(checker, floorplan, settings, "floorplan")
    check_frozen_outline(checker, placed, settings, "placed")
    check_outline(checker, placed, settings)
    boxes = check_macros(checker, placed, lef, settings)
    check_halos(checker, placed, lef, settings, boxes)
    check_supplies(checker, placed, boxes)
    check_pins(checker, placed, settings)
    check_layers(checker, placed, settings)
    check_threshold_mix(checker, placed, lef, settings)
    trace_chains(checker, placed, lef, settings)
    check_spares(checker, placed, lef, settings, boxes)

    print(f"{checker.passed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
