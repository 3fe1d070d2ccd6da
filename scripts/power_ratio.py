#!/usr/bin/env python3
"""Idle power against full-load power of the standard cells, from two reports of the same corner and method."""
import argparse
import collections
import os
import re
import sys

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class Unread(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unread(f"{what}: {path} is missing or empty")
    return open(path, errors="replace").read()


def read_power(path, what):
    text = read_text(path, what)
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise Unread(f"{what}: no activity annotation in {path}")
    if "power: groups" not in text or "power: end" not in text:
        raise Unread(f"{what}: the power report in {path} is incomplete")
    groups_text, instances_text = text.split("power: groups", 1)[1].split("power: instances", 1)
    groups = {}
    for name in GROUPS + ["Total"]:
        row = re.search(rf"^{name}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})", groups_text, re.M)
        if not row:
            raise Unread(f"{what}: no {name} row in {path}")
        groups[name] = [float(value) for value in row.groups()]
    instances = {}
    for line in instances_text.split("power: end", 1)[0].splitlines():
        row = re.match(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$", line)
        if row:
            instances[row.group(5).replace("\\", "")] = [float(value) for value in row.groups()[:4]]
        elif line.strip() and not re.match(r"^(Internal|Power)\b|^-+$", line.strip()):
            raise Unread(f"{what}: unparsed line in the instance report of {path}: {line.strip()[:80]}")
    if not instances:
        raise Unread(f"{what}: no instance rows in {path}")
    return {"annotated": int(annotated.group(1)), "unannotated": int(unannotated.group(1)),
            "groups": groups, "instances": instances}


def read_markers(path, what):
    text = read_text(path, what)
    markers = {name: int(value) for name, value in re.findall(r"^(?:FIGURE|POWER) (\w+_ns) (\d+)\s*$", text, re.M)}
    errors = [line for line in text.splitlines() if re.match(r"^(ERROR|FATAL)", line)]
    return markers, errors


def standard_cells(groups):
    return groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]


def instance_group(name, cell_class):
    if name.startswith("clockgate"):
        return "clock gates"
    if cell_class == "clock":
        return "clock tree"
    top = re.split(r"[.\[]", name, 1)[0]
    return top if top.startswith("u_") else "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle-power", required=True)
    parser.add_argument("--workload-power", required=True)
    parser.add_argument("--idle-sim", required=True, help="log of the gate-level idle run")
    parser.add_argument("--workload-sim", required=True)
    parser.add_argument("--idle-bench", required=True, help="log of the RTL idle run, for its steady-state markers")
    parser.add_argument("--workload-bench", required=True)
    parser.add_argument("--clock-cells", default="", help="file of clock-network instance names, one a line")
    parser.add_argument("--limit", type=float, default=15.0, help="idle power bar, percent of full load")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    failures = []

    try:
        idle = read_power(args.idle_power, "idle power")
        workload = read_power(args.workload_power, "workload power")
        windows = {}
        for run, sim, bench in (("idle", args.idle_sim, args.idle_bench),
                                ("workload", args.workload_sim, args.workload_bench)):
            sim_markers, sim_errors = read_markers(sim, f"{run} gate-level run")
            bench_markers, bench_errors = read_markers(bench, f"{run} RTL run")
            for name in ("window_start_ns", "window_end_ns"):
                if name not in sim_markers:
                    raise Unread(f"{run} gate-level run: no {name} in {sim}")
            for name in (f"{run}_start_ns", f"{run}_end_ns"):
                if name not in bench_markers:
                    raise Unread(f"{run} RTL run: no {name} in {bench}")
            start, end = sim_markers["window_start_ns"], sim_markers["window_end_ns"]
            steady = (bench_markers[f"{run}_start_ns"], bench_markers[f"{run}_end_ns"])
            windows[run] = (start, end, steady)
            if sim_errors:
                failures.append(f"{run} gate-level run reports {len(sim_errors)} errors, first: {sim_errors[0]}")
            if not steady[0] <= start < end <= steady[1]:
                failures.append(f"{run} window {start}..{end} ns lies outside the steady state "
                                f"{steady[0]}..{steady[1]} ns")
            gate_start = sim_markers.get(f"{run}_start_ns")
            if gate_start is not None and gate_start != steady[0]:
                failures.append(f"{run}: the gate-level run starts at {gate_start} ns, the RTL run at {steady[0]} ns")
        clock_cells = set()
        if args.clock_cells:
            clock_cells = set(read_text(args.clock_cells, "clock network list").split())
    except Unread as error:
        print(f"idle power: FAILED, {error}")
        return 1

    for run, report in (("idle", idle), ("workload", workload)):
        if report["unannotated"] != 0 or report["annotated"] == 0:
            failures.append(f"{run}: {report['annotated']} pins annotated, {report['unannotated']} unannotated")
        switching = sum(report["groups"][name][1] for name in ("Sequential", "Combinational", "Clock"))
        if switching <= 0:
            failures.append(f"{run}: no switching power, the activity is empty")
    if idle["annotated"] != workload["annotated"]:
        failures.append(f"annotated pins differ: idle {idle['annotated']}, workload {workload['annotated']}")

    idle_cells = standard_cells(idle["groups"])
    workload_cells = standard_cells(workload["groups"])
    if workload_cells <= 0 or idle_cells <= 0:
        print(f"idle power: FAILED, standard-cell power idle {idle_cells:.3e} W, workload {workload_cells:.3e} W")
        return 1
    ratio = 100.0 * idle_cells / workload_cells

    for run in ("workload", "idle"):
        start, end, steady = windows[run]
        print(f"{run:9s} window {start}..{end} ns ({end - start} ns), steady state {steady[0]}..{steady[1]} ns")
    print(f"annotated pins: {idle['annotated']} idle, {workload['annotated']} workload, none unannotated")
    print(f"{'group':14s} {'workload mW':>12s} {'idle mW':>9s} {'idle share':>10s}")
    for name in ["Sequential", "Combinational", "Clock"]:
        print(f"{name:14s} {1e3 * workload['groups'][name][3]:12.3f} {1e3 * idle['groups'][name][3]:9.3f} "
              f"{100.0 * idle['groups'][name][3] / idle_cells:9.1f}%")
    print(f"{'standard cells':14s} {1e3 * workload_cells:12.3f} {1e3 * idle_cells:9.3f}")
    print(f"{'macros':14s} {1e3 * workload['groups']['Macro'][3]:12.3f} {1e3 * idle['groups']['Macro'][3]:9.3f}"
          "   (not in the ratio)")

    totals = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for name, (_, _, _, total) in idle["instances"].items():
        group = instance_group(name, "clock" if name in clock_cells else "")
        totals[group][0] += total
        totals[group][2] += 1
    for name, (_, _, _, total) in workload["instances"].items():
        totals[instance_group(name, "clock" if name in clock_cells else "")][1] += total
    macro_names = {name for name in idle["instances"] if name.endswith("u_ram")}
    for name in macro_names:
        group = instance_group(name, "")
        totals[group][0] -= idle["instances"][name][3]
        totals[group][1] -= workload["instances"].get(name, [0, 0, 0, 0])[3]
    print(f"idle standard-cell power by instance group (top {args.top}):")
    print(f"  {'group':28s} {'idle mW':>9s} {'workload mW':>12s} {'instances':>9s}")
    for group, (idle_total, workload_total, count) in sorted(totals.items(), key=lambda item: -item[1][0])[:args.top]:
        print(f"  {group:28s} {1e3 * idle_total:9.3f} {1e3 * workload_total:12.3f} {count:9d}")
    print(f"idle: highest standard-cell instances:")
    cells = [(total, name) for name, (_, _, _, total) in idle["instances"].items() if name not in macro_names]
    for total, name in sorted(cells, reverse=True)[:args.top]:
        print(f"  {1e6 * total:8.2f} uW  {name}")

    print(f"standard-cell power: workload {1e3 * workload_cells:.2f} mW, idle {1e3 * idle_cells:.2f} mW, "
          f"ratio {ratio:.1f}% (bar {args.limit:.0f}%)")
    if ratio > args.limit:
        failures.append(f"idle power {ratio:.1f}% of full load is above {args.limit:.0f}%")
    for failure in failures:
        print(f"idle power: {failure}")
    print("idle power: FAILED" if failures else "idle power: passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
