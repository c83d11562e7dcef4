#!/usr/bin/env python3
"""Expected scan chains of a stitched netlist and its scan description, as plusargs for tb/scan_tb.sv."""
import argparse
import re
import sys
from collections import defaultdict

from compare_scan import read_description

CHAINS = 8
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign"}
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", re.S)
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]")


def read_netlist(path):
    cells = {}
    pins = {}
    aliases = {}
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword == "assign":
            match = ASSIGN.match(statement)
            if not match:
                sys.exit(f"{path}: cannot read '{statement[:80]}'")
            aliases[match.group(2)] = match.group(1)
        elif statement and keyword not in KEYWORDS:
            match = INSTANCE.match(statement)
            if not match:
                sys.exit(f"{path}: cannot read '{statement[:80]}'")
            cell, name, body = match.groups()
            cells[name] = cell
            pins[name] = dict(PIN.findall(body))
    return cells, pins, aliases


def trace(chain, cells, pins, aliases, loads):
    def port_of(net):
        match = SCAN_OUT.fullmatch(aliases.get(net, net))
        return int(match.group(1)) if match else None

    # Everything a net reaches through buffers, inverters and lock-up latches that belongs to a chain: a scan
    # flop's SI or a scan output. Inverters that feed only logic are dead ends.
    def next_elements(net):
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            net, inversions = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            port = port_of(net)
            if port is not None:
                found.append(("port", port, inversions))
            for name, pin in loads[net]:
                cell = cells[name]
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, inversions + 1))
                elif cell.startswith(("BUF", "HB", "INV")) and pin == "A" and "Y" in pins[name]:
                    stack.append((pins[name]["Y"], inversions + cell.startswith("INV")))
                elif cell.startswith("DLLx") and pin == "D" and "Q" in pins[name]:
                    stack.append((pins[name]["Q"], inversions))
        return found

    # from scan_in through the chain, counting flops and inversions
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    while flops <= len(cells):
        found = next_elements(net)
        if len(found) != 1:
            return flops, inversions, -1
        kind, target, steps = found[0]
        inversions += steps
        if kind == "port":
            return flops, inversions, target
        flops += 1
        net = pins[target].get("QN")
    return flops, inversions, -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("description")
    parser.add_argument("plusargs")
    args = parser.parse_args()

    described = read_description(args.description)
    cells, pins, aliases = read_netlist(args.netlist)
    loads = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            loads[net].append((name, pin))

    scan_flops = sum(cell.startswith("SDFH") for cell in cells.values())
    print(f"{scan_flops} scan flops")
    print(f"{'chain':>5} {'described':>9} {'traced':>6}  {'ends at':<12} parity")
    with open(args.plusargs, "w") as out:
        out.write(f"+scan_flops={scan_flops}\n")
        for chain in range(CHAINS):
            flops, inversions, port = trace(chain, cells, pins, aliases, loads)
            # where the trace breaks off, the described parity stands in
            length = described[chain]["length"]
            parity = inversions % 2 if port >= 0 else described[chain]["parity"]
            end = f"scan_out[{port}]" if port >= 0 else "nowhere"
            print(f"{chain:>5} {length:>9} {flops:>6}  {end:<12} {parity}")
            out.write(f"+length{chain}={length}\n")
            out.write(f"+traced{chain}={flops}\n")
            out.write(f"+traced_end{chain}={port}\n")
            out.write(f"+parity{chain}={parity}\n")


if __name__ == "__main__":
    main()
