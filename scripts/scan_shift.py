#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and generate the bench that shifts through them."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SHIFT_PERIOD_NS = 10
FLUSH_MARGIN = 32
PATTERN_MARGIN = 64
HEAD = "10110011100011110000"
KIT_CORNER_SUFFIX = "_ASAP7_75t_R"
KIT_LEFT_OUT = {"dff.v"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "SUM", "rd_out"}
PATH_CELL = re.compile(r"(BUF|HB\d|INV)\w*_ASAP7_75t_\w+$")
INVERTING_CELL = re.compile(r"INV\w*_ASAP7_75t_\w+$")

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    return name.replace("\\", "").strip()


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        sys.exit(f"{path}: no module")
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"{path}: assign statements are not traced")
    ports = []
    for direction, high, low, name in PORT.findall(text):
        ports.append((direction, name, int(high) + 1 if high else 0))
    instances = {}
    for cell, name, body in STATEMENT.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net and not net.startswith("{")}
        instances[plain(name)] = (cell, pins)
    return module.group(1), ports, instances


def read_chain_report(path):
    chains = {}
    for line in open(path):
        match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops, last (\S+)\s*$", line)
        if not match:
            sys.exit(f"{path}: unparsed line: {line.rstrip()}")
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)), plain(match.group(4)))
    return chains


class Netlist:
    def __init__(self, ports, instances):
        self.instances = instances
        self.inputs = {name for direction, name, width in ports if direction == "input" for name in bits(name, width)}
        self.outputs = {name for direction, name, width in ports if direction == "output" for name in bits(name, width)}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


def bits(name, width):
    return [name] if width == 0 else [f"{name}[{index}]" for index in range(width)]


# scan path: the next SI pins or scan_out ports behind buffers and inverters
def scan_targets(netlist, net, scan_pattern):
    targets = []
    front = [(net, 0, 0)]
    while front:
        net, inverters, cells = front.pop()
        if net in netlist.outputs and net.startswith("scan_out["):
            targets.append(("port", net, inverters, cells))
        for name, pin in netlist.loads[net]:
            cell = netlist.cell(name)
            if pin == "SI" and fnmatch.fnmatchcase(cell, scan_pattern):
                targets.append(("flop", name, inverters, cells))
            elif PATH_CELL.match(cell) and pin == "A":
                output = netlist.pin(name, "Y")
                if output:
                    front.append((output, inverters + bool(INVERTING_CELL.match(cell)), cells + 1))
    return targets


# clock port behind a clock pin, and whether a clock gate on the way has its SE off scan_en
def clock_root(netlist, net, enable_nets, cache):
    seen = []
    root = (None, False)
    while True:
        if net in cache:
            root = cache[net]
            break
        if net in netlist.inputs:
            root = (net, False)
            break
        if net not in netlist.driver:
            break
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        if pin == "GCLK" and "CLK" in pins:
            seen.append((net, pins.get("SE") not in enable_nets))
            net = pins["CLK"]
        elif PATH_CELL.match(cell) and "A" in pins:
            seen.append((net, False))
            net = pins["A"]
        else:
            seen.append((net, False))
            break
    port, gated = root
    for net, shut in reversed(seen):
        gated = gated or shut
        cache[net] = (port, gated)
    return cache[seen[0][0]] if seen else root


def buffered_nets(netlist, net):
    nets = {net}
    front = [net]
    while front:
        for name, pin in netlist.loads[front.pop()]:
            cell = netlist.cell(name)
            if pin == "A" and PATH_CELL.match(cell) and not INVERTING_CELL.match(cell):
                output = netlist.pin(name, "Y")
                if output and output not in nets:
                    nets.add(output)
                    front.append(output)
    return nets


def trace(netlist, scan_pattern, enable_port, chain_count, spare_prefix):
    flops = [name for name, (cell, pins) in netlist.instances.items()
             if fnmatch.fnmatchcase(cell, scan_pattern) and not name.startswith(spare_prefix)]
    enable_nets = buffered_nets(netlist, enable_port)
    cache = {}
    clocks = {flop: clock_root(netlist, netlist.pin(flop, "CLK"), enable_nets, cache) for flop in flops}
    domain = {flop: clocks[flop][0] for flop in flops}
    chains = []
    faults = []
    owner = {}
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        chain = {"index": index, "flops": [], "inverters": 0, "path_cells": 0, "gated": 0, "fault": None,
                 "domains": set()}
        chains.append(chain)
        if port not in netlist.inputs:
            chain["fault"] = f"no port {port}"
            continue
        net = port
        while True:
            targets = scan_targets(netlist, net, scan_pattern)
            if len(targets) != 1:
                where = chain["flops"][-1] if chain["flops"] else port
                if not targets:
                    chain["fault"] = f"broken after {where}, its scan path reaches no SI pin or scan_out"
                else:
                    chain["fault"] = f"forks after {where} into {', '.join(target[1] for target in targets[:4])}"
                break
            kind, name, inverters, cells = targets[0]
            chain["inverters"] += inverters
            chain["path_cells"] += cells
            if kind == "port":
                if name != f"scan_out[{index}]":
                    chain["fault"] = f"ends on {name}"
                chain["end"] = name
                break
            if name in owner:
                chain["fault"] = f"merges with chain {owner[name]} at {name}"
                break
            owner[name] = index
            chain["flops"].append(name)
            chain["domains"].add(domain[name])
            chain["gated"] += clocks[name][1]
            net = netlist.pin(name, "QN")
            if net is None:
                chain["fault"] = f"{name} has no QN connection"
                break
        if chain["fault"] is None and len(chain["domains"]) > 1:
            chain["fault"] = f"mixes clock domains {' '.join(sorted(map(str, chain['domains'])))}"
        if chain["fault"]:
            faults.append(f"chain {index}: {chain['fault']}")
    left_out = [flop for flop in flops if flop not in owner]
    if left_out:
        faults.append(f"{len(left_out)} scan flops in no chain, first {', '.join(sorted(left_out)[:3])}")
    unclocked = [flop for flop in flops if domain[flop] is None]
    if unclocked:
        faults.append(f"{len(unclocked)} scan flops with no clock port, first {sorted(unclocked)[0]}")
    return chains, faults, len(flops)


def expected_domains(settings):
    words = settings["scan_chains"].split()
    domains = []
    for clock, count in zip(words[0::2], words[1::2]):
        domains += [clock] * int(count)
    return domains


def compare(chains, domains, report):
    faults = []
    for chain in chains:
        index = chain["index"]
        if chain["fault"]:
            continue
        domain = next(iter(chain["domains"]))
        if domain != domains[index]:
            faults.append(f"chain {index}: clock {domain}, expected {domains[index]}")
        if index not in report:
            faults.append(f"chain {index}: not in the chain report")
            continue
        clock, length, last = report[index]
        if clock != domain or length != len(chain["flops"]) or last != chain["flops"][-1]:
            faults.append(f"chain {index}: {domain} {len(chain['flops'])} flops, last {chain['flops'][-1]}, "
                          f"the report has {clock} {length} flops, last {last}")
    extra = sorted(set(report) - {chain["index"] for chain in chains})
    if extra:
        faults.append(f"chain report lists chains {extra} beyond the ports")
    return faults


# kit models under the netlist's threshold names
def kit_modules(kit_dir):
    files = []
    modules = {}
    for file in sorted(os.listdir(kit_dir)):
        if not file.endswith(".v") or file in KIT_LEFT_OUT:
            continue
        text = open(os.path.join(kit_dir, file)).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, port_list, body = match.groups()
            ports = [port.strip() for port in (port_list or "").split(",") if port.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            modules[name] = [(port, directions.get(port)) for port in ports]
        files.append(os.path.join(kit_dir, file))
    return files, modules


def write_wrappers(path, cells, kit_dir, scan_pattern):
    files, modules = kit_modules(kit_dir)
    lines = ["// generated by scripts/scan_shift.py: the kit's cell models under the netlist's threshold names",
             "`timescale 1ns/1ps", ""]
    missing = []
    for cell in sorted(cells):
        base = re.sub(r"_ASAP7_75t_\w+$", KIT_CORNER_SUFFIX, cell)
        if base not in modules:
            missing.append(cell)
            continue
        ports = modules[base]
        if any(direction is None for port, direction in ports):
            missing.append(cell)
            continue
        if not ports:
            lines += [f"module {cell};", "endmodule", ""]
            continue
        lines.append(f"module {cell} ({', '.join(port for port, direction in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        # scan flops change their outputs 10 ps after the edge, so that in a run without delays a flop
        # clocked a few buffers later never takes its neighbour's new value
        delayed = fnmatch.fnmatchcase(cell, scan_pattern)
        connections = []
        for port, direction in ports:
            if delayed and direction == "output":
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign #0.01 {port} = {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {base} model ({', '.join(connections)});")
        lines += ["endmodule", ""]
    open(path, "w").write("\n".join(lines))
    return files, missing


def lfsr_bits(seed, count):
    state = seed
    result = []
    for _ in range(count):
        result.append(state & 1)
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return result


# all-0, then a head of growing runs and a pseudo-random tail, then all-1 that pushes the pattern out
def streams(chain_count, longest):
    flush = longest + FLUSH_MARGIN
    pattern = longest + PATTERN_MARGIN
    result = []
    for index in range(chain_count):
        head = [int(bit) for bit in HEAD]
        tail = lfsr_bits(0xACE1 ^ (index * 0x1F35 + 1), pattern - len(head))
        result.append([0] * flush + head + tail + [1] * flush)
    segments = [("all-0", 0), ("pattern", flush), ("all-1", flush + pattern)]
    return result, segments


BENCH = """\
// generated by scripts/scan_shift.py from the traced chains of the netlist
`timescale 1ns/1ps

module {top}_scan_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTING [CHAINS] = '{{{parities}}};
  localparam string LABEL [CHAINS] = '{{
{labels}}};

  // bit streams, cycle 0 in the lowest bit
  localparam bit [CYCLES - 1:0] STREAM [CHAINS] = '{{
{streams}}};

  logic {clocks};
  logic [CHAINS - 1:0] scan_in = '0;
  wire [CHAINS - 1:0] scan_out;

  {top} dut (
{connections}
  );

  // shift mode at {frequency} MHz on every clock
  always #{half_period} begin
{toggles}
  end

  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_mismatch [CHAINS];
  int passed;

  function automatic string segment(int cycle);
{segments}
    return "before the stream";
  endfunction

  initial begin
    // drive and sample a quarter period ahead of each rising edge, with the clocks low
    #{quarter_period};
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (STREAM[chain][cycle - LENGTH[chain]] ^ INVERTING[chain])) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
            if ($isunknown(scan_out[chain])) unknown[chain]++;
          end
        end
        scan_in[chain] = STREAM[chain][cycle];
      end
      #{period};
    end

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] > 0) begin
        passed++;
        $display("scan shift: %s %0d bits checked, pass", LABEL[chain], checked[chain]);
      end else begin
        $display("scan shift: %s %0d bits checked, %0d wrong (%0d unknown) from %s, FAIL",
                 LABEL[chain], checked[chain], mismatches[chain], unknown[chain],
                 segment(first_mismatch[chain] - LENGTH[chain]));
      end
    end
    $display("scan shift: %0d of %0d chains shift correctly, %0d cycles at {frequency} MHz", passed, CHAINS, CYCLES);
    $finish;
  end

endmodule
"""


def write_bench(path, top, ports, chains, domains, assumed):
    count = len(chains)
    lengths = [len(chain["flops"]) for chain in chains]
    parities = [(len(chain["flops"]) + chain["inverters"]) % 2 for chain in chains]
    for index, (length, parity) in assumed.items():
        lengths[index] = length
        parities[index] = parity
    bit_streams, segments = streams(count, max(lengths))
    cycles = len(bit_streams[0])
    clocks = sorted(set(domains))
    resets = [name for direction, name, width in ports if direction == "input" and re.search(r"rst_n$|resetn$", name)]

    labels = [f"chain {index:2d} {domains[index]:<9} {lengths[index]:5d} flops {'inverting' if parities[index] else 'in phase':<9}"
              for index in range(count)]
    stream_words = [f"{cycles}'h{int(''.join(map(str, reversed(stream))), 2):0{(cycles + 3) // 4}x}" for stream in bit_streams]
    connections = []
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out") or name in clocks:
            connections.append(f".{name}({name})")
        elif direction == "input":
            value = "1'b1" if name == "scan_en" or name in resets else "'0"
            connections.append(f".{name}({value})")
        else:
            connections.append(f".{name}()")
    text = BENCH.format(
        top=top, count=count, cycles=cycles,
        lengths=", ".join(map(str, lengths)), parities=", ".join(map(str, parities)),
        labels=",\n".join(f'    "{label}"' for label in labels),
        streams=",\n".join(f"    {word}" for word in stream_words),
        clocks=", ".join(f"{clock} = 0" for clock in clocks),
        connections=",\n".join(f"    {connection}" for connection in connections),
        frequency=1000 // SHIFT_PERIOD_NS, period=SHIFT_PERIOD_NS,
        half_period=f"{SHIFT_PERIOD_NS / 2:g}", quarter_period=f"{SHIFT_PERIOD_NS / 4:g}",
        toggles="\n".join(f"    {clock} = ~{clock};" for clock in clocks),
        segments="\n".join(f'    if (cycle >= {start}) return $sformatf("{name} bit %0d", cycle - {start});'
                           for name, start in reversed(segments)))
    open(path, "w").write(text)
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="scan chain report of placement")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--rams", nargs="*", default=[os.path.join(ROOT, "tb", "models", "fakeram_256x64.sv"),
                                                      os.path.join(ROOT, "tb", "models", "fakeram7_64x256.sv")])
    parser.add_argument("--out", required=True)
    parser.add_argument("--assume", action="append", default=[], metavar="CHAIN=LENGTH:PARITY",
                        help="bench expects this length and parity instead of the traced ones")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    scan_pattern = settings["scan_flop_pattern"]
    domains = expected_domains(settings)
    report = read_chain_report(args.report)
    top, ports, instances = read_netlist(args.netlist)
    netlist = Netlist(ports, instances)
    chain_count = len(domains)
    if f"scan_in[{chain_count}]" in netlist.inputs or f"scan_in[{chain_count - 1}]" not in netlist.inputs:
        sys.exit(f"{args.netlist}: scan ports do not match the {chain_count} chains of {args.settings}")

    chains, faults, flop_count = trace(netlist, scan_pattern, settings["scan_enable_port"], chain_count,
                                       settings["spare_prefix"])
    for chain in chains:
        if chain["fault"]:
            print(f"scan trace: chain {chain['index']:2d} {domains[chain['index']]:<9} FAIL, {chain['fault']}")
            continue
        parity = (len(chain["flops"]) + chain["inverters"]) % 2
        print(f"scan trace: chain {chain['index']:2d} {next(iter(chain['domains'])):<9} {len(chain['flops']):5d} flops "
              f"{chain['inverters']:2d} inverters {chain['path_cells']:3d} path cells "
              f"{'inverting' if parity else 'in phase':<9} {chain['gated']:4d} behind gates without scan_en, "
              f"last {chain['flops'][-1]}")
    faults += compare(chains, domains, report)
    for fault in faults:
        print(f"scan trace: {fault}")
    traced = sum(len(chain["flops"]) for chain in chains)
    print(f"scan trace: {traced} of {flop_count} scan flops in {chain_count} chains, {len(faults)} faults")
    if faults:
        return 1

    assumed = {}
    for text in args.assume:
        match = re.fullmatch(r"(\d+)=(\d+):([01])", text)
        if not match or int(match.group(1)) >= chain_count:
            sys.exit(f"--assume {text}: expected CHAIN=LENGTH:PARITY")
        assumed[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        print(f"scan trace: chain {match.group(1)} taken as {match.group(2)} flops, parity {match.group(3)}, in the bench only")

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    cells = {cell for cell, pins in instances.values() if re.search(r"_ASAP7_75t_\w+$", cell)}
    kit_files, missing = write_wrappers(os.path.join(out, "cells.v"), cells, args.cells, scan_pattern)
    if missing:
        print(f"scan trace: no kit model for {', '.join(sorted(missing))}")
        return 1
    cycles = write_bench(os.path.join(out, f"{top}_scan_tb.sv"), top, ports, chains, domains, assumed)
    files = kit_files + [os.path.join(out, "cells.v")] + [os.path.abspath(ram) for ram in args.rams] + \
        [os.path.abspath(args.netlist), os.path.join(out, f"{top}_scan_tb.sv")]
    open(os.path.join(out, "files.f"), "w").write("\n".join(files) + "\n")
    print(f"scan trace: bench {top}_scan_tb, {cycles} cycles, files in {os.path.join(out, 'files.f')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
