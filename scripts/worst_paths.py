#!/usr/bin/env python3
"""Table of the worst setup paths from a full_clock_expanded report of scripts/worst_paths.tcl.

usage: worst_paths.py REPORT [COUNT] [--rst]

For each path: slack, start, end, the launch and capture clock latency (arrival at the register's
clock pin, less the capture edge), the clock gates on each side's clock path, the data path's cell
count and its delay. Exits 1 on a report it can't read in full.
"""
import re
import sys


def paths(text):
    for block in re.split(r'\n(?=Startpoint: )', text):
        if block.startswith('Startpoint: '):
            yield block


def parse(block):
    start = re.search(r'^Startpoint: (\S+)', block, re.M).group(1)
    end = re.search(r'^Endpoint: (\S+)', block, re.M).group(1)
    found = re.search(r'^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)', block, re.M)
    if not found:
        sys.exit(f'worst_paths: no slack on the path {start} -> {end}')
    slack = float(found.group(1))
    rows = re.findall(r'^\s+(?:\d+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$', block, re.M)
    sections = [[], []]
    side = 0
    edge = None
    for delay, time, text in rows:
        if text.startswith('clock ') and '(rise edge)' in text or '(fall edge)' in text:
            if edge is not None:
                side = 1
            edge = float(time)
        sections[side].append((float(delay), float(time), text))
    launch, capture = sections
    launch_pin = [r for r in launch if re.match(r'[\^v] ' + re.escape(start) + r'/CLK', r[2])]
    capture_pin = [r for r in capture if re.match(r'[\^v] ' + re.escape(end) + r'/CLK', r[2])]
    capture_edge = capture[0][1] if capture else 0.0
    launch_latency = launch_pin[0][1] if launch_pin else None
    capture_latency = capture_pin[0][1] - capture_edge if capture_pin else None
    def gates(rows, pin):
        count = 0
        for row in rows:
            if pin and row is pin[0]:
                break
            if re.search(r'\(ICG\w*\)', row[2]):
                count += 1
        return count
    data_start = launch.index(launch_pin[0]) if launch_pin else 0
    data = [r for r in launch[data_start + 1:] if re.search(r'\(\w+_ASAP7\w*\)', r[2])]
    arrival = re.search(r'^\s+(-?[0-9.]+)\s+data arrival time', block, re.M)
    return dict(start=start, end=end, slack=slack, launch=launch_latency, capture=capture_latency,
                launch_gates=gates(launch, launch_pin), capture_gates=gates(capture, capture_pin),
                cells=len(data) - 1 if data else 0,
                data=(float(arrival.group(1)) - launch_pin[0][1]) if arrival and launch_pin else None)


def main():
    rst = '--rst' in sys.argv
    args = [arg for arg in sys.argv[1:] if arg != '--rst']
    if not args:
        sys.exit(__doc__)
    count = int(args[1]) if len(args) > 1 else 20
    text = open(args[0]).read()
    found = [parse(block) for block in paths(text)]
    if len(found) < count:
        sys.exit(f'worst_paths: {len(found)} paths in {args[0]}, expected {count}')
    found.sort(key=lambda p: p['slack'])
    header = ['Rank', 'Slack (ps)', 'Start', 'End', 'Launch (ps)', 'Capture (ps)', 'Skew (ps)', 'Gates',
              'Cells', 'Data (ps)']
    rows = []
    for rank, p in enumerate(found[:count], 1):
        if p['launch'] is None or p['capture'] is None or p['data'] is None:
            sys.exit(f'worst_paths: no clock pin found on the path {p["start"]} -> {p["end"]}')
        rows.append([str(rank), f"{p['slack']:+.1f}", p['start'], p['end'], f"{p['launch']:.1f}",
                     f"{p['capture']:.1f}", f"{p['capture'] - p['launch']:+.1f}",
                     f"{p['launch_gates']}/{p['capture_gates']}", str(p['cells']), f"{p['data']:.1f}"])
    if rst:
        print('.. list-table::\n   :header-rows: 1\n')
        for row in [header] + rows:
            print('\n'.join(('   * - ' if i == 0 else '     - ') + (f'``{cell}``' if i in (2, 3) and row is not header
                                                                    else cell) for i, cell in enumerate(row)))
        return
    print('| ' + ' | '.join(header) + ' |')
    print('|' + '---|' * len(header))
    for row in rows:
        print('| ' + ' | '.join(row) + ' |')


if __name__ == '__main__':
    main()
