#!/usr/bin/env python3
"""Idle and workload power of the standard cells by clock, by clock-tree level and by unit, from the per-instance
power reports of scripts/power.tcl and the cell table that scripts/power_breakdown.tcl writes from the routed
database."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratio import Unread, read_power, standard_cells  # noqa: E402

CLOCKS = ["core_clk", "fclk_m2s", "fclk_s2m", "hclk"]
CLOCK_BITS = {1: "core_clk", 2: "fclk_m2s", 4: "fclk_s2m", 8: "hclk"}
LEVELS = ["root to unit gates", "unit gates to leaf gates", "leaf gates to sinks", "flops", "data logic"]
CLOCK_LEVEL = {"root": 0, "unit_gate": 1, "unit": 1, "leaf_gate": 2, "leaf": 2}
PORT_UNITS = [("m2s_", "u_capture_m2s"), ("s2m_", "u_capture_s2m"), ("evt_", "u_event_unit"), ("h", "u_ahb_regs"),
              ("core_rst_n", "top level")]


def read_units(path):
    text = open(path).read()
    units = re.findall(r"^\s*rrc_\w+\s*(?:#\(.*?\))?\s*(u_\w+)\s*\(", text, re.M)
    if not units:
        raise Unread(f"no unit instances in {path}")
    return units


def unit_of(name, units, gated=()):
    if name.startswith("port:"):
        port = name[5:]
        for prefix, unit in PORT_UNITS:
            if port.startswith(prefix):
                return unit, unit
        return "scan ports", "scan ports"
    parts = re.split(r"\.", name)
    if parts[0] not in units:
        return "top level", "top level"
    sub = parts[0]
    if len(parts) > 2 and f"{parts[0]}.{parts[1]}" in gated:
        sub = f"{parts[0]}.{parts[1]}"
    return parts[0], sub


def clock_of_mask(mask):
    return CLOCK_BITS.get(mask, "")


def read_cells(path, units):
    """Instance -> (clock, level index, unit, sub-unit, detail)."""
    cells = {}
    parent = {}
    clock_rows = []
    sink_units = collections.defaultdict(collections.Counter)
    gate_role = {}
    gate_net = {}
    lines = [line.rstrip("\n").replace("\\", "").split("\t") for line in open(path)]
    gated = set()
    for fields in lines:
        if fields[0] == "clock" and fields[3] == "unit_gate":
            owner = fields[1].split(".u_clock_gate")[0]
            if "." in owner:
                gated.add(owner)
    for fields in lines:
        kind, name = fields[0], fields[1]
        if kind == "clock":
            clock, level, unit_gate, leaf_gate, driver, master = fields[2:8]
            clock_rows.append((name, clock, level, unit_gate, leaf_gate))
            parent[name] = driver
            if level.endswith("_gate"):
                gate_role[name] = level
                gate_net[name] = (fields[8], clock, unit_gate)
        elif kind == "sink":
            clock, sink_kind, unit_gate, leaf_gate, driver = fields[2:7]
            unit, sub = unit_of(name, units, gated)
            level = 3 if sink_kind == "flop" else None
            detail = "ungated"
            if unit_gate and leaf_gate:
                detail = "unit and leaf gate"
            elif unit_gate:
                detail = "unit gate only"
            elif leaf_gate:
                detail = "leaf gate only"
            cells[name] = (clock, level, unit, sub, detail if sink_kind == "flop" else sink_kind)
            node = driver
            while node != "-" and node in parent:
                sink_units[node][sub] += 1
                node = parent[node]
        elif kind == "logic":
            down, up, near_down, near_up = int(fields[3]), int(fields[4]), fields[5], fields[6]
            clock = clock_of_mask(down) or clock_of_mask(up) or "shared"
            near = near_down if near_down != "-" else near_up
            unit, sub = unit_of(near, units, gated) if near != "-" else ("unconnected", "unconnected")
            if clock == "shared" and down != 0 and bin(down).count("1") > 1 and up == 0:
                unit, sub = "scan and shared", "scan and shared"
            cells[name] = (clock, 4, unit, sub, "")
        elif kind in ("flop", "gate"):
            unit, sub = unit_of(name, units, gated)
            cells[name] = ("unclocked", 3, unit, sub, "unclocked")
        elif kind == "macro":
            unit, sub = unit_of(name, units, gated)
            cells[name] = ("core_clk", None, unit, sub, "macro")
        elif kind == "physical":
            cells[name] = ("", None, "fill and tap", "fill and tap", "")
    for name, clock, level, unit_gate, leaf_gate in clock_rows:
        counts = sink_units.get(name)
        if level == "unit" and not leaf_gate:
            unit, sub = unit_of(unit_gate, units, gated)
        elif level.endswith("_gate"):
            unit, sub = unit_of(name, units, gated)
            if unit == "top level" and counts:
                sub = counts.most_common(1)[0][0]
                unit = sub.split(".")[0]
        elif counts:
            sub = counts.most_common(1)[0][0]
            unit = sub.split(".")[0]
        else:
            unit, sub = "top level", "top level"
        cells[name] = (clock, CLOCK_LEVEL[level], unit, sub, level)
    return cells, gate_net


def gate_activity(path, gate_net):
    """Rising edges of each gate's output in a dump, and the dump's span in ns."""
    wanted = {net: gate for gate, (net, _, _) in gate_net.items()}
    codes = {}
    rises = collections.Counter()
    value = {}
    first = last = None
    with open(path, errors="replace") as dump:
        for line in dump:
            if line.startswith("$var"):
                fields = line.split()
                if len(fields) >= 5 and fields[4] in wanted and fields[2] == "1":
                    codes[fields[3]] = wanted[fields[4]]
                continue
            if line.startswith("$enddefinitions"):
                break
        if len(codes) != len(wanted):
            raise Unread(f"{path}: {len(wanted) - len(codes)} gate outputs are not in the dump")
        for line in dump:
            head = line[:1]
            if head == "#":
                time = int(line[1:])
                first = time if first is None else first
                last = time
            elif head in "01xz" and len(line) > 1:
                code = line[1:].strip()
                gate = codes.get(code)
                if gate is not None:
                    if head == "1" and value.get(gate) == "0":
                        rises[gate] += 1
                    value[gate] = head
    if first is None or last <= first:
        raise Unread(f"{path}: no time steps")
    return rises, (last - first) / 1000.0


def table(title, header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title, file=out)
    print("", file=out)
    print(rule, file=out)
    print("  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), file=out)
    print(rule, file=out)
    for row in rows:
        print("  ".join(str(row[i]).ljust(widths[i]) if i == 0 else str(row[i]).rjust(widths[i])
                        for i in range(len(row))).rstrip(), file=out)
    print(rule, file=out)
    print("", file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell table of scripts/power_breakdown.tcl")
    parser.add_argument("--idle-power", required=True)
    parser.add_argument("--workload-power", required=True)
    parser.add_argument("--top-rtl", default="rtl/rrc.sv", help="top module, for the unit list")
    parser.add_argument("--idle-vcd", default="", help="activity dump of the idle window, for the gates")
    parser.add_argument("--workload-vcd", default="")
    parser.add_argument("--out", default="-")
    args = parser.parse_args()
    out = sys.stdout if args.out == "-" else open(args.out, "w")

    try:
        units = read_units(args.top_rtl)
        cells, gate_net = read_cells(args.cells, units)
        activity = {}
        for run, dump in (("idle", args.idle_vcd), ("workload", args.workload_vcd)):
            if dump:
                activity[run] = gate_activity(dump, gate_net)
        idle = read_power(args.idle_power, "idle power")
        workload = read_power(args.workload_power, "workload power")
    except (Unread, OSError) as error:
        print(f"power breakdown: FAILED, {error}")
        return 1

    failures = []
    for run, report in (("idle", idle), ("workload", workload)):
        missing = [name for name in report["instances"] if name not in cells]
        if missing:
            failures.append(f"{run}: {len(missing)} reported instances are not in the cell table, first {missing[0]}")
        unused = [name for name in cells if name not in report["instances"]]
        if unused:
            failures.append(f"{run}: {len(unused)} cells have no power row, first {unused[0]}")
    if failures:
        for failure in failures:
            print(f"power breakdown: {failure}")
        print("power breakdown: FAILED")
        return 1

    # sums by key, in W: internal, switching, leakage, total
    def sums(report, key):
        result = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        for name, values in report["instances"].items():
            cell = cells[name]
            if cell[4] == "macro":
                continue
            group = key(name, cell)
            if group is None:
                continue
            for i in range(4):
                result[group][i] += values[i]
        return result

    idle_total = standard_cells(idle["groups"])
    workload_total = standard_cells(workload["groups"])
    idle_sum = sum(values[3] for name, values in idle["instances"].items() if cells[name][4] != "macro")
    workload_sum = sum(values[3] for name, values in workload["instances"].items() if cells[name][4] != "macro")
    for run, total, summed in (("idle", idle_total, idle_sum), ("workload", workload_total, workload_sum)):
        if abs(total - summed) > 0.01 * total:
            print(f"power breakdown: FAILED, {run} instance rows add up to {1e3 * summed:.3f} mW, "
                  f"the group report to {1e3 * total:.3f} mW")
            return 1

    def mw(value):
        return f"{1e3 * value:.3f}"

    def share(value):
        return f"{100.0 * value / idle_total:.1f}"

    print(f"standard cells: idle {mw(idle_total)} mW, workload {mw(workload_total)} mW, "
          f"ratio {100.0 * idle_total / workload_total:.1f}%; instance rows add up to {mw(idle_sum)} and "
          f"{mw(workload_sum)} mW", file=out)
    print("", file=out)

    # by clock
    by_clock_idle = sums(idle, lambda name, cell: cell[0] or "fill and tap")
    by_clock_work = sums(workload, lambda name, cell: cell[0] or "fill and tap")
    order = CLOCKS + sorted(set(by_clock_idle) - set(CLOCKS))
    rows = []
    for clock in order:
        values = by_clock_idle.get(clock, [0.0] * 4)
        rows.append([clock, mw(by_clock_work.get(clock, [0.0] * 4)[3]), mw(values[3]), share(values[3]),
                     mw(values[0]), mw(values[1]), mw(values[2])])
    table("By clock (mW)", ["clock", "workload", "idle", "idle %", "idle int.", "idle sw.", "idle leak."], rows, out)

    # by level and clock
    def level_key(name, cell):
        return ("not a level" if cell[1] is None else LEVELS[cell[1]], cell[0] or "fill and tap")

    by_level_idle = sums(idle, level_key)
    by_level_work = sums(workload, level_key)
    rows = []
    for level in LEVELS + ["not a level"]:
        idle_row = [sum(v[3] for (lv, clock), v in by_level_idle.items() if lv == level and clock == c) for c in CLOCKS]
        idle_all = sum(v[3] for (lv, _), v in by_level_idle.items() if lv == level)
        work_all = sum(v[3] for (lv, _), v in by_level_work.items() if lv == level)
        rows.append([level, mw(work_all), mw(idle_all), share(idle_all)] + [mw(value) for value in idle_row])
    table("By level of the clock trees (mW; the clock columns are idle)",
          ["level", "workload", "idle", "idle %"] + CLOCKS, rows, out)

    # flops by how they are gated
    by_gating_idle = sums(idle, lambda name, cell: (cell[0], cell[4]) if cell[1] == 3 else None)
    by_gating_work = sums(workload, lambda name, cell: (cell[0], cell[4]) if cell[1] == 3 else None)
    count = collections.Counter((cell[0], cell[4]) for cell in cells.values() if cell[1] == 3)
    rows = []
    for key in sorted(by_gating_idle):
        rows.append([f"{key[0]}, {key[1]}", count[key], mw(by_gating_work[key][3]), mw(by_gating_idle[key][3]),
                     share(by_gating_idle[key][3])])
    table("Flops by gating (mW)", ["clock, gates above", "flops", "workload", "idle", "idle %"], rows, out)

    # by unit
    def unit_key(name, cell):
        part = "clock tree" if cell[1] in (0, 1, 2) else ("flops" if cell[1] == 3 else "logic")
        return cell[3], part

    by_unit_idle = sums(idle, unit_key)
    by_unit_work = sums(workload, unit_key)
    subunits = sorted({sub for sub, _ in by_unit_idle},
                      key=lambda sub: -sum(v[3] for (s, _), v in by_unit_idle.items() if s == sub))
    rows = []
    for sub in subunits:
        parts = [by_unit_idle.get((sub, part), [0.0] * 4)[3] for part in ("clock tree", "flops", "logic")]
        work = sum(by_unit_work.get((sub, part), [0.0] * 4)[3] for part in ("clock tree", "flops", "logic"))
        rows.append([sub, mw(work), mw(sum(parts)), share(sum(parts))] + [mw(value) for value in parts])
    table("By unit (mW; the last three columns split idle power)",
          ["unit", "workload", "idle", "idle %", "clock tree", "flops", "logic"], rows, out)

    # by unit and level at full load, and the same in idle
    def unit_level_key(name, cell):
        return cell[3], ("not a level" if cell[1] is None else LEVELS[cell[1]])

    for run, report in (("full load", workload), ("idle", idle)):
        by_unit_level = sums(report, unit_level_key)
        rows = []
        for sub in sorted({sub for sub, _ in by_unit_level},
                          key=lambda sub: -sum(v[3] for (s, _), v in by_unit_level.items() if s == sub)):
            parts = [by_unit_level.get((sub, level), [0.0] * 4)[3] for level in LEVELS]
            rows.append([sub, mw(sum(parts))] + [mw(value) for value in parts])
        table(f"By unit and level, {run} (mW)", ["unit", "total"] + LEVELS, rows, out)

    # unit by clock, for the fifo sides
    by_unit_clock_idle = sums(idle, lambda name, cell: (cell[2], cell[0]))
    by_unit_clock_work = sums(workload, lambda name, cell: (cell[2], cell[0]))
    rows = []
    for key in sorted(by_unit_clock_idle, key=lambda key: -by_unit_clock_idle[key][3]):
        if key[0] in ("fill and tap",):
            continue
        rows.append([f"{key[0]}, {key[1]}", mw(by_unit_clock_work[key][3]), mw(by_unit_clock_idle[key][3]),
                     share(by_unit_clock_idle[key][3])])
    table("By unit and clock (mW)", ["unit, clock", "workload", "idle", "idle %"], rows, out)

    # gates: share of clock edges that pass
    period = {"hclk": 4.0}
    if activity:
        rows = []
        for gate in sorted(gate_net):
            net, clock, unit_gate = gate_net[gate]
            if unit_gate or not gate.endswith("u_icg") or "u_entry_gate" in gate:
                continue
            row = [gate.replace(".u_icg", "")]
            for run in ("workload", "idle"):
                if run in activity:
                    rises, span = activity[run]
                    row.append(f"{100.0 * rises[gate] * period.get(clock, 1.0) / span:.1f}")
            rows.append(row)
        table("Unit gates: edges passed, percent of the clock's edges",
              ["unit gate"] + [run for run in ("workload", "idle") if run in activity], rows, out)
        rows = []
        groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
        for gate, (net, clock, unit_gate) in gate_net.items():
            if not unit_gate and gate.endswith("u_icg") and "u_entry_gate" not in gate:
                continue
            key = (cells[gate][3], clock)
            groups[key][0] += 1
            for index, run in ((2, "workload"), (3, "idle")):
                if run in activity:
                    rises, span = activity[run]
                    groups[key][index] += rises[gate] * period.get(clock, 1.0) / span
            if "idle" in activity and activity["idle"][0][gate] > 0:
                groups[key][1] += 1
        for key in sorted(groups, key=lambda key: -groups[key][3]):
            count, open_idle, work, idle_edges = groups[key]
            rows.append([f"{key[0]}, {key[1]}", count, open_idle, f"{100.0 * work / count:.1f}",
                         f"{100.0 * idle_edges / count:.1f}"])
        table("Leaf gates by unit: gates, gates that pass an idle edge, mean percent of edges passed",
              ["unit, clock", "gates", "open in idle", "workload %", "idle %"], rows, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
