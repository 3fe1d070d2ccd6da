#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOLERANCE_PS = 3.0
# the sdc view's budget reference registers are those nearest the mean arrival at SS, where it is written
SDC_VIEW_CORNER = "slow"
REFERENCE_DRIFT_PS = 10.0
CORNER_CONDITIONS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
SUPPLY_LAYER = "M7"
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PHYSICAL_CELL = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)\s", re.M)

# budgets that count from the mean clock arrival at the registers, not from the clock pin
MEAN_REFERENCED = {"ahb": "hclk", "event": "core_clk"}
COMPARED = [
    ("input_setup_slack", "input setup slack"),
    ("input_hold_slack", "input hold slack"),
    ("output_setup_clock_to_output", "clock to output, late"),
    ("output_hold_clock_to_output", "clock to output, early"),
    ("through_setup_slack", "input to output setup"),
    ("through_hold_slack", "input to output hold"),
]

failures = []


def fail(message):
    failures.append(message)


def read_figures(path):
    if not path.is_file():
        fail(f"{path} is missing")
        return {}
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < 5:
            fail(f"{path}:{number}: unparsed line {line!r}")
            continue
        figures.setdefault((fields[2], fields[3]), []).append(fields[4:])
    return figures


def value(figures, group, check):
    rows = figures.get((group, check))
    if not rows:
        return None
    return float(rows[0][0])


def budget_slack(group, check, slack, insertion):
    # a budget from the mean arrival moves the clock edge of the port by the mean insertion delay
    clock = MEAN_REFERENCED.get(group)
    if clock is None or check.startswith("through"):
        return slack
    mean = insertion[clock]
    sign = {"input_setup_slack": -1, "input_hold_slack": 1, "output_setup_slack": 1, "output_hold_slack": -1}[check]
    return slack + sign * mean


def library_conditions(path):
    text = path.read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
    if not voltage or not temperature:
        fail(f"{path}: no nominal voltage or temperature")
        return None
    return float(voltage.group(1)), float(temperature.group(1))


def cross_clock_arcs(path):
    text = path.read_text()
    cell = text[text.find('cell ("rrc")'):]
    clocks = set(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : input;\s*clock : true;', cell))
    found = {}
    for block in re.split(r'\n    pin\("', cell)[1:]:
        name = block[:block.index('"')]
        for related, kind in re.findall(r'related_pin : "([^"]+)";\s*timing_type : (setup|hold)_\w+;', block):
            if related in clocks:
                found.setdefault(name, set()).add(related)
    return found


def check_lef_and_gds(model, lef, gds):
    size = model.get(("lef", "size"))
    if not size:
        fail("model side: no lef figures")
        return None
    width, height = (float(number) for number in size[0][:2])
    if int(model[("lef", "ports_without_pin")][0][0]):
        names = " ".join(row[0] for row in model.get(("lef", "missing_pin"), []))
        fail(f"lef: ports without a pin: {names}")
    for supply, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        rows = [row for row in model.get(("lef", "supply"), []) if row[0] == supply]
        if not rows or rows[0][1] != kind or set(rows[0][2].split(",")) != {SUPPLY_LAYER}:
            fail(f"lef: {supply} is not a {kind} pin on {SUPPLY_LAYER} alone: {rows}")
    obstructed = set(model.get(("lef", "obstructions"), [[""]])[0][0].split(","))
    missing = [layer for layer in ROUTING_LAYERS if layer not in obstructed]
    if missing:
        fail(f"lef: no obstruction on {' '.join(missing)}")

    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "rrc":
        fail(f"gds: top cells {[cell.name for cell in tops]}, not rrc alone")
        return width, height, None
    top = tops[0]
    box = top.dbbox()
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        fail(f"gds: top cell is {box.width():.3f} x {box.height():.3f} um, lef {width} x {height}")
    empty = sorted(
        layout.cell(index).name
        for index in top.each_child_cell()
        if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fakeram")
    )
    if empty:
        fail(f"gds: {len(empty)} cells without layout, first {empty[:5]}")
    return width, height, sum(1 for _ in top.each_child_cell())


def check_netlists(views):
    counts = {}
    for name in ("rrc.v", "rrc_physical.v"):
        path = views / name
        if not path.is_file():
            fail(f"{path} is missing")
            continue
        text = path.read_text()
        if not re.search(r"^module rrc\b", text, re.M):
            fail(f"{path}: no module rrc")
        counts[name] = len(PHYSICAL_CELL.findall(text))
    if counts.get("rrc.v", 0):
        fail(f"rrc.v holds {counts['rrc.v']} fill, decap or tap cells")
    if "rrc_physical.v" in counts and not counts["rrc_physical.v"]:
        fail("rrc_physical.v holds no fill, decap or tap cells")
    return counts


def check_spef(views, corners):
    for corner in corners:
        path = views / f"rrc_{corner}.spef"
        if not path.is_file():
            fail(f"{path} is missing")
            continue
        with path.open() as source:
            head = source.read(200)
        if '*DESIGN "rrc"' not in head:
            fail(f"{path}: not a spef of rrc")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--libs", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    corners = args.corners.split()

    lines = []
    lines.append(f"{'corner':8} {'ports':6} {'figure':24} {'model':>9} {'block':>9} {'diff':>7} {'budget slack':>13}")
    clock_to_output = {}
    for corner in corners:
        model = read_figures(args.dir / f"model_{corner}.tsv")
        block = read_figures(args.dir / f"block_{corner}.tsv")
        if not model or not block:
            continue

        library = args.libs / f"rrc_{corner}.lib"
        conditions = library_conditions(library) if library.is_file() else fail(f"{library} is missing")
        if conditions and conditions != CORNER_CONDITIONS[corner]:
            fail(f"{library}: {conditions[0]} V {conditions[1]} C, not the {corner} corner's {CORNER_CONDITIONS[corner]}")

        insertion = {}
        for clock in ("core_clk", "fclk_m2s", "fclk_s2m", "hclk"):
            mean = value(block, clock, "insertion_mean")
            if mean is None:
                fail(f"block {corner}: no insertion delay of {clock}")
                mean = 0.0
            insertion[clock] = mean

        groups = sorted({group for group, check in block if check in ("ports", "output_ports")})
        for group in groups:
            for count in ("ports", "output_ports"):
                if value(model, group, count) != value(block, group, count):
                    fail(f"{corner} {group}: {count} model {value(model, group, count)}, block {value(block, group, count)}")
            for check, label in COMPARED:
                if value(block, group, check) is None and value(model, group, check) is None:
                    continue
                from_model = value(model, group, check)
                from_block = value(block, group, check)
                if from_model is None or from_block is None:
                    fail(f"{corner} {group} {label}: model {from_model}, block {from_block}")
                    continue
                difference = from_model - from_block
                if abs(difference) > TOLERANCE_PS:
                    fail(f"{corner} {group} {label}: model {from_model:.2f}, block {from_block:.2f} ps")
                slack_check = check if check.endswith("slack") else check.replace("clock_to_output", "slack")
                slack = value(model, group, slack_check)
                budget = f"{budget_slack(group, slack_check, slack, insertion):13.1f}" if slack is not None else ""
                lines.append(f"{corner:8} {group:6} {label:24} {from_model:9.2f} {from_block:9.2f} {difference:7.2f} {budget}")
                if check == "output_setup_clock_to_output":
                    clock_to_output.setdefault(group, {})[corner] = from_model
        for clock, mean in insertion.items():
            earliest = value(block, clock, "insertion_earliest")
            latest = value(block, clock, "insertion_latest")
            lines.append(f"{corner:8} {clock:8} insertion mean {mean:.1f}, earliest {earliest:.1f}, latest {latest:.1f} ps")

    # netlist, spef and sdc views against the routed database with the block's own constraints
    for corner in corners:
        routed = read_figures(args.dir / f"routed_{corner}.tsv")
        netlist = read_figures(args.dir / f"netlist_{corner}.tsv")
        if not routed or not netlist:
            continue
        for clock, check in sorted(routed):
            from_routed = value(routed, clock, check)
            from_netlist = value(netlist, clock, check)
            if from_netlist is None:
                fail(f"{corner} {clock} {check}: not timed from the netlist views")
                continue
            difference = from_netlist - from_routed
            bound = TOLERANCE_PS if corner == SDC_VIEW_CORNER else REFERENCE_DRIFT_PS
            if abs(difference) > bound:
                fail(f"{corner} {clock} {check}: netlist views {from_netlist:.2f}, routed database {from_routed:.2f} ps")
            lines.append(f"{corner:8} {clock:8} {check:13} netlist views {from_netlist:9.2f}, routed {from_routed:9.2f},"
                         f" diff {difference:6.2f}")

    # corners of the models must order slow, typical, fast
    for group, by_corner in clock_to_output.items():
        ordered = [by_corner.get(corner) for corner in ("slow", "typical", "fast")]
        if None not in ordered and not ordered[0] > ordered[1] > ordered[2]:
            fail(f"{group}: late clock to output {ordered} is not slow > typical > fast")
        lines.append(f"{group} late clock to output by corner: {ordered}")

    # inputs checked against more than one clock pass a synchronizer, whose exception the model leaves out
    library = args.libs / f"rrc_{corners[0]}.lib"
    if library.is_file():
        for pin, clocks in sorted(cross_clock_arcs(library).items()):
            if len(clocks) > 1:
                lines.append(f"model: {pin} has checks against {' '.join(sorted(clocks))}")

    model = read_figures(args.dir / f"model_{corners[0]}.tsv")
    if model:
        geometry = check_lef_and_gds(model, args.views / "rrc.lef", args.views / "rrc.gds")
        if geometry:
            lines.append(f"lef and gds: {geometry[0]} x {geometry[1]} um, {geometry[2]} child cells in the gds")
    abstract = read_figures(args.dir / "abstract.tsv")
    if abstract:
        nets = value(abstract, "abstract", "nets")
        routed = value(abstract, "abstract", "routed_nets")
        markers = value(abstract, "abstract", "drc_markers")
        if None in (nets, routed, markers):
            fail("abstract: figures missing")
        else:
            if routed != nets or markers:
                fail(f"abstract: {routed:.0f} of {nets:.0f} nets routed to the block, {markers:.0f} router check markers")
            origin = abstract[("abstract", "origin")][0]
            lines.append(f"lef routed from a chip ring: {routed:.0f} of {nets:.0f} nets, {markers:.0f} markers,"
                         f" block at ({origin[0]}, {origin[1]}) um")
    counts = check_netlists(args.views)
    lines.append(f"fill, decap and tap cells: {counts}")
    check_spef(args.views, corners)

    lines.extend(f"FAIL {message}" for message in failures)
    lines.append(f"views-check: {'FAILED, ' + str(len(failures)) + ' problems' if failures else 'passed'}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
