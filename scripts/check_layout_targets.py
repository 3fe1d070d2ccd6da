#!/usr/bin/env python3
"""Hold the figures of scripts/layout_figures.tcl to the clock, Gray pointer and cell targets of the specification."""

import argparse
import re
import sys
from collections import defaultdict

INSERTION_PS = 350.0
CORE_SKEW_PS = 80.0
LANE_SKEW_PS = 40.0
DIRECTION_SKEW_PS = 80.0
GRAY_SKEW_PS = 500.0
GATED_SHARE_PCT = 90.0
SLVT_SHARE_PCT = 32.0
CLOCKS = ["core_clk", "fclk_m2s", "fclk_s2m", "hclk"]
DIRECTIONS = {"fclk_m2s": "m2s", "fclk_s2m": "s2m"}
LANES = 4
LANE_BITS = 34
# the valid and framing flops are free-running, the slot bits of each lane sit behind the lane's gate
CAPTURE = re.compile(r"^u_capture_(m2s|s2m)\.(?:pin_valid|pin_framing\\?\[\d+\\?\]|g_lane\\?\[(\d+)\\?\]\.pin_slot\\?\[\d+\\?\])")
FRAMING_LANE = 3


class FigureError(Exception):
    pass


def read_figures(path):
    figures = {"latency": defaultdict(dict), "sram": defaultdict(dict), "gray": defaultdict(list),
               "gate": defaultdict(list), "spare": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise FigureError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] in ("latency", "sram") and len(fields) == 5:
                early, late = float(fields[3]), float(fields[4])
                figures[fields[0]][fields[1]][fields[2]] = (early, late)
            elif fields[0] == "gate" and len(fields) == 6:
                figures["gate"][fields[1]].append((int(fields[3]), (float(fields[4]), float(fields[5]))))
            elif fields[0] == "gray" and len(fields) == 6:
                figures["gray"][fields[1]].append((fields[2], fields[3], float(fields[4]), float(fields[5])))
            elif fields[0] in ("flops", "cells") and len(fields) == 3:
                figures[fields[0]] = (int(fields[1]), int(fields[2]))
            elif fields[0] == "spare" and len(fields) == 7:
                figures["spare"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]), fields[5], int(fields[6]))
            elif fields[0] == "area" and len(fields) == 4:
                figures["area"] = tuple(float(value) for value in fields[1:])
            else:
                raise ValueError
        except ValueError:
            raise FigureError(f"{path}:{number}: unreadable line: {line}")
    for key in ("flops", "cells", "area"):
        if key not in figures:
            raise FigureError(f"{path}: no {key} line")
    return figures


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.pending = []

    def check(self, key, label, value, limit, unit, detail, at_most=True):
        ok = value <= limit if at_most else value >= limit
        bound = "at most" if at_most else "at least"
        text = f"{value:.1f} {unit}, {bound} {limit:g}{' ' + detail if detail else ''}"
        if ok:
            self.passed += 1
            print(f"PASS {label}: {text}")
        else:
            self.failed += 1
            print(f"FAIL {label}: {text}")
            self.pending.append(f"layout.{key}  {text}")
        print(f"FIGURE {key} {value:.1f}")

    def broken(self, label, reason):
        self.failed += 1
        print(f"FAIL {label}: {reason}")


def middle(early_late):
    return (early_late[0] + early_late[1]) / 2


def spread(values):
    return max(values) - min(values)


def check_clocks(checker, figures, corner):
    latency = figures["latency"]
    for clock in CLOCKS:
        pins = latency.get(clock)
        if not pins:
            checker.broken(f"{clock} insertion delay", f"no register latencies at {corner}")
            continue
        insertion = max(middle(times) for times in pins.values())
        checker.check(f"{clock}_insertion_ps", f"{clock} insertion delay", insertion, INSERTION_PS, "ps",
                      f"(latest of {len(pins)} registers at {corner})")

    core = latency.get("core_clk")
    if core:
        skew = spread([middle(times) for times in core.values()])
        checker.check("core_clk_skew_ps", "core_clk skew", skew, CORE_SKEW_PS, "ps",
                      f"(over {len(core)} registers at {corner})")

    for clock, direction in DIRECTIONS.items():
        lanes = defaultdict(list)
        capture = []
        for name, times in latency.get(clock, {}).items():
            match = CAPTURE.match(name)
            if not match or match.group(1) != direction:
                continue
            capture.append(middle(times))
            if match.group(2) is not None:
                lanes[int(match.group(2))].append(middle(times))
            elif "pin_framing" in name:
                lanes[FRAMING_LANE].append(middle(times))
        if len(capture) != LANES * LANE_BITS + 1 or sorted(lanes) != list(range(LANES)):
            checker.broken(f"{direction} capture skew",
                           f"{len(capture)} capture flops in lanes {sorted(lanes)}, expected {LANES * LANE_BITS + 1}")
            continue
        for lane in range(LANES):
            checker.check(f"{direction}_lane{lane}_skew_ps", f"{direction} lane {lane} capture skew",
                          spread(lanes[lane]), LANE_SKEW_PS, "ps", f"(at {corner})")
        checker.check(f"{direction}_capture_skew_ps", f"{direction} capture skew across the direction",
                      spread(capture), DIRECTION_SKEW_PS, "ps", f"(valid and four lanes at {corner})")

    for clock in CLOCKS:
        pins = latency.get(clock)
        if not pins:
            continue
        flops = [middle(times) for times in pins.values()]
        reached = [f"flops {min(flops):.1f} to {max(flops):.1f}"]
        for level, name in ((1, "first gates"), (2, "second gates")):
            gates = [middle(times) for gate_level, times in figures["gate"].get(clock, []) if gate_level == level]
            if gates:
                reached.insert(len(reached) - 1, f"{name} {min(gates):.1f} to {max(gates):.1f}")
        print(f"NOTE {clock} reaches its " + ", ".join(reached) + f" ps at {corner}"
              + (f", skew over all registers {spread([middle(times) for times in pins.values()]):.1f} ps"
                 if clock != "core_clk" else ""))

    means = {clock: sum(middle(times) for times in pins.values()) / len(pins)
             for clock, pins in latency.items() if pins}
    for clock, pins in sorted(figures["sram"].items()):
        if clock not in means:
            continue
        offsets = [middle(times) - means[clock] for times in pins.values()]
        print(f"NOTE {clock} sram clock pins {min(offsets):+.1f} to {max(offsets):+.1f} ps from the register mean"
              f" at {corner}, not a target")


def check_gray(checker, figures, corner):
    pointers = figures["gray"]
    if len(pointers) != 4:
        checker.broken(f"gray pointer skew at {corner}", f"{len(pointers)} pointer synchronizers found, expected 4")
        return
    for pointer, bits in sorted(pointers.items()):
        if len(bits) != 4 or len({launch for _, launch, _, _ in bits}) != 1:
            checker.broken(f"{pointer} skew at {corner}", f"{len(bits)} first-stage bits or mixed launching clocks")
            continue
        skew = max(late for _, _, _, late in bits) - min(early for _, _, early, _ in bits)
        checker.check(f"{pointer}_skew_{corner}_ps", f"{pointer} bit skew", skew, GRAY_SKEW_PS, "ps",
                      f"(latest late minus earliest early arrival at stage1/D, at {corner})")


def check_cells(checker, figures):
    flops, gated = figures["flops"]
    cells, slvt = figures["cells"]
    core_area, cell_area, macro_area = figures["area"]
    if flops == 0 or cells == 0 or core_area <= 0:
        checker.broken("cell counts", f"{flops} flops, {cells} cells, core {core_area} um2")
        return
    checker.check("gated_flop_share_pct", "flops behind a clock gate", 100.0 * gated / flops, GATED_SHARE_PCT, "%",
                  f"({gated} of {flops})", at_most=False)
    checker.check("slvt_share_pct", "SLVT share of cells", 100.0 * slvt / cells, SLVT_SHARE_PCT, "%",
                  f"({slvt} of {cells}, without taps, fill and decap)")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"NOTE utilization {utilization:.1f}% (cells, taps and macros over a core of {core_area:.0f} um2),"
          f" no limit after the floorplan")
    print(f"FIGURE utilization_pct {utilization:.1f}")


def spares_taken(paths):
    taken = set()
    for path in paths:
        for line in open(path).read().split("\n"):
            fields = line.split()
            if fields and fields[0] == "spare":
                if len(fields) != 2:
                    raise ValueError(f"{path}: unreadable line: {line}")
                taken.add(fields[1])
    return taken


def check_spares(checker, figures, path, taken):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        checker.broken("spare cells", f"{path}: {error.strerror}")
        return
    placed = {}
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            if fields:
                checker.broken("spare cells", f"{path}: unreadable line: {line}")
                return
            continue
        placed[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    final = figures["spare"]
    faults = []
    for name, (master, x, y) in sorted(placed.items()):
        if name not in final:
            faults.append(f"{name} is gone")
            continue
        final_master, final_x, final_y, status, changed = final[name]
        if final_master != master or abs(final_x - x) > 0.001 or abs(final_y - y) > 0.001:
            faults.append(f"{name} is {final_master} at ({final_x}, {final_y}), placed as {master} at ({x}, {y})")
        if status not in ("LOCKED", "FIRM", "FIXED"):
            faults.append(f"{name} is {status}")
        if changed and name not in taken:
            faults.append(f"{name} has {changed} pins off its tie")
        if name in taken and not changed:
            faults.append(f"{name} is listed as taken by an eco and is still tied")
    for name in sorted(taken - set(placed)):
        faults.append(f"{name} is listed as taken by an eco and is no spare")
    extra = sorted(set(final) - set(placed))
    if extra:
        faults.append(f"{len(extra)} spare cells that placement did not make, first {extra[0]}")
    ok = bool(placed) and not faults
    detail = f"{len(placed)} placed, {len(final)} in the final database, {len(taken)} taken by an eco" + (f", {'; '.join(faults[:4])}" if faults else "")
    if ok:
        checker.passed += 1
        print(f"PASS spare cells fixed, tied and in place: {detail}")
    else:
        checker.broken("spare cells fixed, tied and in place", detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="figures at the slow corner")
    parser.add_argument("--fast", required=True, help="figures at the fast corner")
    parser.add_argument("--spares", required=True, help="spare cells as the placement stage made them")
    parser.add_argument("--taken", nargs="*", default=[], help="change reports of ecos, whose 'spare NAME' lines "
                        "name the spare cells that they wired in")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        slow = read_figures(arguments.slow)
        fast = read_figures(arguments.fast)
    except FigureError as error:
        print(f"FAIL figures: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    check_clocks(checker, slow, "slow")
    check_gray(checker, slow, "slow")
    check_gray(checker, fast, "fast")
    check_cells(checker, slow)
    try:
        taken = spares_taken(arguments.taken)
    except (OSError, ValueError) as error:
        checker.broken("spare cells", str(error))
        taken = set()
    check_spares(checker, slow, arguments.spares, taken)

    if checker.pending:
        print("rows for signoff/pending:")
        for row in checker.pending:
            print(f"  {row}")
    print(f"{checker.passed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
