#!/usr/bin/env python3
# ===========================================================================
# scan_trace.py  Scan links of a netlist against the chain definition
# ===========================================================================
"""Traces every scan link of a gate-level netlist through buffers and
inverters and holds it to the chain definition: scan_in[k] reaches the first
listed flop's SI only, each listed flop's output reaches the next one's SI
only, the last one reaches scan_out[k] through the gate with scan_en and the
listed lockup latch, the inversions add up to the listed parity, and every
scan flop of the netlist is listed once.

Pin directions come from the kit's LEF files (SC_LEF, SC_SLVT_LEF and
MACRO_LEF, as make exports them, or --lef)."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
REPORTED_PER_CHAIN = 3


def fail(message):
    print(f"SCAN TRACE FAIL: {message}")
    sys.exit(1)


def read_cells(paths):
    """Pins of every cell in the LEF files, with True for an output."""
    cells = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) > 1:
                macro, pin = fields[1], None
                cells[macro] = {}
            elif fields[0] == "PIN" and macro and len(fields) > 1:
                pin = fields[1]
                cells[macro][pin] = False
            elif fields[0] == "DIRECTION" and macro and pin and len(fields) > 1:
                cells[macro][pin] = fields[1] == "OUTPUT"
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = pin = None
    if not cells:
        fail(f"no cells in {' '.join(paths)}")
    return cells


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if line.startswith("chain "):
            if len(fields) != 8:
                fail(f"{path}:{number}: unparsed chain line: {line}")
            index = int(fields[1])
            if index in chains:
                fail(f"{path}:{number}: chain {index} defined twice")
            current = {"clock": fields[2], "count": int(fields[3]), "inversion": int(fields[4]),
                       "latch": fields[5], "scan_in": fields[6], "scan_out": fields[7], "flops": []}
            chains[index] = current
        elif line.startswith("  ") and current is not None and len(fields) == 1:
            current["flops"].append(fields[0].replace("\\", ""))
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    for index, chain in chains.items():
        if chain["count"] == 0 or len(chain["flops"]) != chain["count"]:
            fail(f"chain {index} lists {len(chain['flops'])} flops but declares {chain['count']}")
    return chains


class Netlist:
    def __init__(self, path, top, cells):
        text = path.read_text()
        match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
        if not match:
            fail(f"no module {top} in {path}")
        body = match.group(1)
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(body):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = set()
        for cell, name, connections in INSTANCE.findall(body):
            name = name.lstrip("\\")
            if cell not in cells:
                unknown.add(cell)
                continue
            self.master[name] = cell
            pins = {}
            for pin, net in PIN.findall(connections):
                if not net or "'" in net:
                    continue
                pins[pin] = net
                if cells[cell].get(pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.pins[name] = pins
        if unknown:
            fail(f"{len(unknown)} cells of the netlist are in no LEF file, first {sorted(unknown)[0]}")
        if re.search(r"^\s*assign\b", body, re.M):
            fail("the netlist has assign statements, which this trace does not follow")
        self.scan_flops = {name for name, cell in self.master.items() if "SI" in cells[cell] and "SE" in cells[cell]}

    def forward(self, net):
        """Scan flops whose SI a net reaches through buffers and inverters,
        each with the inversions on its way."""
        reached = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell = self.master[name]
                if BUFFER.match(cell) and pin == "A" and "Y" in self.pins[name]:
                    stack.append((self.pins[name]["Y"], inversions + bool(INVERTER.match(cell))))
                elif pin == "SI" and name in self.scan_flops:
                    reached.append((name, inversions))
        return reached

    def backward(self, net):
        """The port or cell pin that drives a net through buffers and
        inverters: (kind, name, pin, inversions)."""
        inversions = 0
        for _ in range(10000):
            if self.ports.get(net) == "input":
                return ("port", net, None, inversions)
            if net not in self.driver:
                return ("none", net, None, inversions)
            name, pin = self.driver[net]
            cell = self.master[name]
            if not BUFFER.match(cell) or "A" not in self.pins[name]:
                return ("cell", name, pin, inversions)
            inversions += bool(INVERTER.match(cell))
            net = self.pins[name]["A"]
        return ("loop", net, None, inversions)


def output_pin(netlist, flop):
    pins = netlist.pins[flop]
    if "QN" in pins:
        return pins["QN"], 1
    if "Q" in pins:
        return pins["Q"], 0
    return None, 0


def trace_chain(netlist, index, chain):
    """Mismatches of one chain, its traced link count and its parity, or
    None where a link is missing."""
    misses = []
    links = 0
    flops = chain["flops"]
    scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
    if chain["scan_in"] != scan_in or chain["scan_out"] != scan_out:
        misses.append(f"ports {chain['scan_in']} and {chain['scan_out']}, expected {scan_in} and {scan_out}")
    if netlist.ports.get(scan_in) != "input" or netlist.ports.get(scan_out) != "output":
        return misses + [f"netlist has no input {scan_in} or no output {scan_out}"], links, None
    missing = [name for name in flops if name not in netlist.scan_flops]
    if missing:
        return misses + [f"{len(missing)} listed flops are not scan flops, first {missing[0]}"], links, None

    # scan_in to the first SI, then each flop's output to the next SI
    parity = 0
    sources = [(scan_in, scan_in, 0)]
    for name in flops:
        net, inverting = output_pin(netlist, name)
        sources.append((name, net, inverting))
    for position, (source, net, inverting) in enumerate(sources):
        links += 1
        if net is None:
            misses.append(f"{source} has no connected output")
            continue
        inputs = netlist.forward(net)
        wanted = flops[position] if position < len(flops) else None
        if wanted is None:
            if inputs:
                misses.append(f"last flop {source} reaches SI of {inputs[0][0]}")
            continue
        if len(inputs) != 1 or inputs[0][0] != wanted:
            names = "SI of " + ", ".join(name for name, _ in inputs[:3]) if inputs else "no SI"
            misses.append(f"{source} reaches {names}, expected SI of {wanted}")
            continue
        parity += inverting + inputs[0][1]

    # scan_out back to the lockup latch, the gate with scan_en, the last flop
    kind, latch, pin, inversions = netlist.backward(scan_out)
    if kind != "cell" or latch != chain["latch"] or pin != "Q":
        return misses + [f"{scan_out} comes from {latch}/{pin}, expected {chain['latch']}/Q"], links, None
    parity += inversions
    kind, gate, pin, inversions = netlist.backward(netlist.pins[latch].get("D", ""))
    if kind != "cell" or not netlist.master[gate].startswith("AND"):
        return misses + [f"D of {latch} comes from {gate}, not from a gate with scan_en"], links, None
    parity += inversions
    data = []
    for pin, net in netlist.pins[gate].items():
        if pin == "Y":
            continue
        source = netlist.backward(net)
        if source[:2] != ("port", "scan_en"):
            data.append(source)
    last_net, last_inverting = output_pin(netlist, flops[-1])
    if len(data) != 1 or data[0][:2] != ("cell", flops[-1]) or netlist.pins[flops[-1]].get(data[0][2]) != last_net:
        found = ", ".join(f"{name}/{pin}" for _, name, pin, _ in data) or "scan_en only"
        return misses + [f"{gate} ahead of {latch} takes {found}, expected {flops[-1]}"], links, None
    parity += last_inverting + data[0][3]
    # The parity counts only when every link was found
    return misses, links, None if misses else parity % 2


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", default="build/dpd/final/dpd_final.v")
    parser.add_argument("--chains", default="build/dpd/final/dpd_chains.txt")
    parser.add_argument("--top", default="boninite_dpd")
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--lef", nargs="*", help="LEF files with the cells' pin directions")
    args = parser.parse_args()

    lefs = args.lef
    if lefs is None:
        lefs = " ".join(os.environ.get(name, "") for name in ("SC_LEF", "SC_SLVT_LEF", "MACRO_LEF")).split()
    if not lefs:
        fail("no LEF files: SC_LEF, SC_SLVT_LEF and MACRO_LEF are not set and --lef is not given")
    for path in [args.netlist, args.chains] + lefs:
        if not Path(path).is_file():
            fail(f"missing {path}")

    chains = read_chains(Path(args.chains))
    if sorted(chains) != list(range(args.chain_count)):
        fail(f"chains {sorted(chains)} in {args.chains}, expected 0 to {args.chain_count - 1}")
    netlist = Netlist(Path(args.netlist), args.top, read_cells(lefs))

    # Every scan flop listed once
    listed = [name for chain in chains.values() for name in chain["flops"]]
    failed = []
    twice = sorted(name for name, count in Counter(listed).items() if count > 1)
    if twice:
        failed.append(f"{len(twice)} flops listed twice, first {twice[0]}")
    unlisted = netlist.scan_flops - set(listed)
    if unlisted:
        failed.append(f"{len(unlisted)} scan flops of the netlist are in no chain, first {sorted(unlisted)[0]}")

    print(f"{'chain':>5}  {'clock':<9}{'flops':>6}  {'inversion':>9}  {'links':>6}  result")
    total_links = 0
    for index in sorted(chains):
        chain = chains[index]
        misses, links, parity = trace_chain(netlist, index, chain)
        total_links += links
        if parity is not None and parity != chain["inversion"]:
            misses.append(f"traced inversion {parity}, listed {chain['inversion']}")
        if misses:
            result = f"FAIL, {len(misses)} mismatches: " + "; ".join(misses[:REPORTED_PER_CHAIN])
            failed.append(f"chain {index}")
        else:
            result = "pass"
        print(f"{index:>5}  {chain['clock']:<9}{chain['count']:>6}  {chain['inversion']:>9}  {links:>6}  {result}")

    if failed:
        fail(", ".join(failed))
    print(f"SCAN TRACE PASS: {len(chains)} chains, {len(listed)} flops, {total_links} links traced "
          f"against {args.chains}")


if __name__ == "__main__":
    main()
