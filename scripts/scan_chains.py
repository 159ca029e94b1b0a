#!/usr/bin/env python3
# Scan chain trace and shift bench plan

import argparse
import json
import re
import sys
import time

MAX_CHAIN = 1000
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
SCAN_FLOPS = ("SDFH",)
OUTPUT_PINS = ("Y", "GCLK", "QN", "Q")
TIED_INPUTS = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1"}
CLOCKS = ("clk", "ring_clk")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_identifier(text, index):
    # Keep an escaped name whole up to its closing space
    if text[index] == "\\":
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[index:end], end
    found = re.compile(r"[A-Za-z_][\w$]*(\s*\[\s*\d+\s*\])?").match(text, index)
    return re.sub(r"\s+", "", found.group(0)), found.end()


def split_expression(text):
    # Turn a connection into its bits, most significant first
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        depth = 0
        start = 1
        index = 1
        while index < len(text):
            char = text[index]
            if char == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                if depth == 0:
                    bits.extend(split_expression(text[start:index]))
                    break
                depth -= 1
            elif char == "," and depth == 0:
                bits.extend(split_expression(text[start:index]))
                start = index + 1
            index += 1
        return bits
    if re.match(r"\d+'[bh]", text):
        return [text]
    name, _ = read_identifier(text, 0)
    return [name]


def parse_connections(text):
    pins = {}
    index = 0
    while True:
        index = text.find(".", index)
        if index < 0:
            return pins
        found = re.compile(r"\.(\w+)\s*\(").match(text, index)
        if not found:
            index += 1
            continue
        depth = 1
        cursor = found.end()
        while cursor < len(text) and depth:
            char = text[cursor]
            if char == "\\":
                while cursor < len(text) and not text[cursor].isspace():
                    cursor += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            cursor += 1
        pins[found.group(1)] = split_expression(text[found.end():cursor - 1])
        index = cursor


def read_netlist(path, top):
    text = strip_comments(open(path).read())
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        modules[found.group(1)] = found.group(3)
    if top not in modules:
        raise SystemExit(f"scan_chains: no module {top} in {path}")
    body = modules[top]
    ports = []
    instances = []
    assigns = []
    unparsed = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declared = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        if declared:
            width = abs(int(declared.group(3)) - int(declared.group(4))) + 1 if declared.group(2) else 0
            for name in declared.group(5).split(","):
                ports.append((declared.group(1), name.strip(), width))
            continue
        if re.match(r"(wire|reg)\b", statement):
            continue
        assigned = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
        if assigned:
            assigns.append((split_expression(assigned.group(1))[0], split_expression(assigned.group(2))[0]))
            continue
        found = re.match(r"([A-Za-z_]\w*)\s+(?=[\\A-Za-z_])", statement)
        if not found or "(" not in statement:
            unparsed.append(statement[:60])
            continue
        name, end = read_identifier(statement, found.end())
        connections = parse_connections(statement[end:])
        instances.append((found.group(1), name, connections))
    if unparsed:
        raise SystemExit(f"scan_chains: FAIL, {len(unparsed)} statements of {top} not understood, such as {unparsed[0]!r}")
    return ports, instances, assigns


def bus_bits(pins, name):
    # Number a bus connection's bits from the least significant
    bits = pins.get(name, [])
    return {len(bits) - 1 - index: bit for index, bit in enumerate(bits)}


class Netlist:
    def __init__(self, ports, instances, assigns):
        self.ports = ports
        self.masters = {}
        self.pins = {}
        self.loads = {}
        for master, name, connections in instances:
            self.masters[name] = master
            self.pins[name] = connections
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((name, pin, len(bits) - 1 - index))
        for target, source in assigns:
            self.loads.setdefault(source, []).append(("assign", target, 0))
        self.drivers = {}
        for name, connections in self.pins.items():
            for pin in OUTPUT_PINS:
                bits = connections.get(pin, [])
                if len(bits) == 1:
                    self.drivers[bits[0]] = name
        self.inputs = {name for direction, name, _ in ports if direction == "input"}

    def clock_root(self, net):
        # Find the clock port behind a clock pin, through gates and buffers
        for _ in range(64):
            if net in self.inputs:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master = self.masters[driver]
            if master.startswith("ICG"):
                net = self.net(driver, "CLK")
            elif master.startswith(BUFFERS + INVERTERS):
                net = self.net(driver, "A")
            else:
                return None
        return None

    def net(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        return bits[0] if len(bits) == 1 else None


def follow(netlist, net, port, block_plans):
    # Find the chain steps that a net reaches through buffers, inverters and assigns
    steps = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        current, inversions = stack.pop()
        if current is None or current in visited:
            continue
        visited.add(current)
        for instance, pin, bit in netlist.loads.get(current, []):
            if instance == "assign":
                if pin == f"scan_out[{port}]":
                    steps.append(("end", None, inversions))
                else:
                    stack.append((pin, inversions))
                continue
            master = netlist.masters[instance]
            if pin == "SI" and master.startswith(SCAN_FLOPS):
                steps.append(("flop", instance, inversions))
            elif pin == "A" and master.startswith(BUFFERS):
                stack.append((netlist.net(instance, "Y"), inversions))
            elif pin == "A" and master.startswith(INVERTERS):
                stack.append((netlist.net(instance, "Y"), inversions + 1))
            elif pin == "scan_in" and master in block_plans:
                steps.append(("block", (instance, bit), inversions))
        if current == f"scan_out[{port}]":
            steps.append(("end", None, inversions))
    return steps


def trace(netlist, port, block_plans):
    # Walk one chain from its scan input to its scan output
    net = f"scan_in[{port}]"
    flops = []
    length = 0
    inversions = 0
    blocks = []
    limit = len(netlist.masters) + 1
    while len(flops) < limit:
        steps = follow(netlist, net, port, block_plans)
        ends = [s for s in steps if s[0] == "end"]
        onward = [s for s in steps if s[0] != "end"]
        if ends and not onward:
            inversions += ends[0][2]
            return {"port": port, "length": length, "inverted": inversions % 2, "flops": flops, "blocks": blocks}, None
        if len(onward) != 1 or ends:
            where = flops[-1]["name"] if flops else f"scan_in[{port}]"
            names = [str(s[1]) for s in steps]
            return None, f"chain {port} forks or stops after {where}: reaches {names[:4] or 'nothing'}"
        kind, target, step_inversions = onward[0]
        inversions += step_inversions
        if kind == "flop":
            flops.append({"name": target, "si": net, "qn": netlist.net(target, "QN"),
                          "clock": netlist.net(target, "CLK")})
            length += 1
            inversions += 1
            net = netlist.net(target, "QN")
        else:
            instance, bit = target
            plan = block_plans[netlist.masters[instance]][bit]
            blocks.append({"instance": instance, "chain": bit, "length": plan["length"]})
            length += plan["length"]
            inversions += plan["inverted"]
            net = bus_bits(netlist.pins[instance], "scan_out").get(bit)
    return None, f"chain {port} loops"


def fill(bits):
    return f"{bits}'d0" if bits else "1'b0"


def write_bench(path_prefix, top, netlist, chains, width):
    # Write the bench's plan package and the harness around the design
    count = len(chains)
    with open(f"{path_prefix}/scan_plan_pkg.sv", "w") as out:
        out.write(f"// Scan shift plan of {top}, generated by scan_chains.py\n\n`timescale 1ns / 1ps\n\n")
        out.write("package scan_plan_pkg;\n\n")
        out.write(f"  localparam int CHAIN_COUNT = {count};\n")
        out.write(f"  localparam int PORT_WIDTH = {width};\n")
        out.write(f"  localparam int MAX_LENGTH = {max(c['length'] for c in chains)};\n")
        # Pack each table into a flat vector, chain 0 in the lowest field
        # Some simulators take no array parameters, so the bench selects each field by its offset.
        out.write("  localparam int FIELD = 16;\n")
        for key in ("port", "length", "inverted"):
            values = ", ".join(f"16'd{c[key]}" for c in reversed(chains))
            out.write(f"  localparam logic [CHAIN_COUNT*FIELD-1:0] CHAIN_{key.upper()} = {{{values}}};\n")
        out.write("\nendpackage\n")
    with open(f"{path_prefix}/scan_harness.sv", "w") as out:
        out.write(f"// Scan shift harness of {top}, generated by scan_chains.py\n\n`timescale 1ns / 1ps\n\n")
        out.write("module scan_harness (\n")
        out.write("  input  logic clk,\n")
        out.write("  input  logic ring_clk,\n")
        out.write(f"  input  logic [{width - 1}:0] scan_in,\n")
        out.write(f"  output logic [{width - 1}:0] scan_out\n);\n\n")
        connections = []
        for direction, name, bits in netlist.ports:
            if name in ("scan_in", "scan_out") or name in CLOCKS:
                connections.append(f".{name}({name})")
            elif direction == "input":
                connections.append(f".{name}({TIED_INPUTS.get(name, fill(bits))})")
            else:
                connections.append(f".{name}()")
        out.write(f"  {top} u_design (\n    " + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist and plan a shift bench")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", required=True, help="first and last chain port, as 0:7")
    parser.add_argument("--block", action="append", default=[], help="MODULE=PLAN.json of a block placed inside")
    parser.add_argument("--block-ports", action="append", default=[], help="first and last chain port a block takes, as 0:31")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--bench-dir", help="write the bench's plan and harness here")
    args = parser.parse_args()

    started = time.time()
    print(f"scan_chains: reading {args.netlist}")
    ports, instances, assigns = read_netlist(args.netlist, args.top)
    netlist = Netlist(ports, instances, assigns)
    block_plans = {}
    for entry in args.block:
        module, path = entry.split("=", 1)
        block_plans[module] = {c["port"]: c for c in json.load(open(path))["chains"]}
    scan_flops = {n for n, m in netlist.masters.items() if m.startswith(SCAN_FLOPS)}
    print(f"scan_chains: {len(instances)} instances, {len(scan_flops)} scan flops, "
          f"{sum(1 for m in netlist.masters.values() if m in block_plans)} blocks")

    first, last = (int(v) for v in args.ports.split(":"))
    wanted = list(range(first, last + 1))
    for entry in args.block_ports:
        low, high = (int(v) for v in entry.split(":"))
        wanted = list(range(low, high + 1)) + wanted
    errors = []
    chains = []
    seen = set()
    for port in sorted(wanted):
        chain, error = trace(netlist, port, block_plans)
        if error:
            print(f"FAIL: {error}")
            errors.append(error)
            continue
        clocks = sorted({str(netlist.clock_root(f["clock"])) for f in chain["flops"]})
        own = len(chain["flops"])
        inside = f", {chain['length'] - own} in blocks" if chain["blocks"] else ""
        print(f"chain {port}: {chain['length']} flops{inside}, "
              f"{'inverted' if chain['inverted'] else 'true'} at scan_out, clock {' '.join(clocks) or 'of the blocks'}")
        if len(clocks) > 1 or "None" in clocks:
            errors.append(f"chain {port} clocks")
            print(f"FAIL: chain {port} is clocked from {clocks}, not one clock port")
        if own > MAX_CHAIN or chain["length"] == 0:
            errors.append(f"chain {port} holds {chain['length']} flops")
            print(f"FAIL: chain {port} holds {chain['length']} flops, limit {MAX_CHAIN}")
        repeated = seen.intersection(f["name"] for f in chain["flops"])
        if repeated:
            errors.append(f"chain {port} shares flops")
            print(f"FAIL: chain {port} shares {len(repeated)} flops with another chain")
        seen.update(f["name"] for f in chain["flops"])
        chains.append(chain)

    # Check that no scan flop is left off the chains
    missing = scan_flops - seen
    print(f"scan_chains: {len(seen)} of {len(scan_flops)} scan flops on {len(chains)} chains")
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain")
        print(f"FAIL: {len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")

    if args.json:
        json.dump({"top": args.top, "netlist": args.netlist, "chains": chains}, open(args.json, "w"), indent=1)
    if args.bench_dir and not errors:
        width = max(p["port"] for p in chains) + 1
        declared = {name: bits for _, name, bits in ports}
        write_bench(args.bench_dir, args.top, netlist, chains, declared.get("scan_in", width))
        print(f"scan_chains: bench plan and harness in {args.bench_dir}")
    print(f"scan_chains: {'FAIL' if errors else 'PASS'}, {len(errors)} errors, {time.time() - started:.1f} s")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
