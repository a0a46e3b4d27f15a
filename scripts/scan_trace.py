#!/usr/bin/env python3
# Scan chain trace

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:#=]|\S")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]*);", re.M)
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)


def net_name(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", body) else token
    return token


def read_directions(paths):
    """Pin directions and widths of every module in the model files."""
    modules = {}
    for path in paths:
        text = open(path).read()
        for match in MODULE.finditer(text):
            name, header, body = match.groups()
            pins = {}
            for direction, msb, lsb, names in DECLARATION.findall(body):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for pin in names.split(","):
                    pin = pin.strip()
                    if pin:
                        pins[pin] = (direction, width)
            for direction, msb, lsb, pin in ANSI_PORT.findall(header):
                pins[pin] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
            modules[name] = pins
    return modules


class Netlist:
    """One structural module: its ports, and each instance's pins as bit lists."""

    def __init__(self, path, top):
        text = open(path).read()
        start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
        if not start:
            raise SystemExit(f"scan_trace: no module {top} in {path}")
        end = text.index("endmodule", start.end())
        tokens = TOKEN.findall(text[start.start():end])
        self.ports = {}
        self.buses = {}
        self.instances = {}
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            msb = lsb = None
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in [net_name(t) for t in rest if t != ","]:
                if msb is not None:
                    self.buses[name] = (msb, lsb)
                if head != "wire":
                    self.ports[name] = head
            return
        if head == "assign":
            raise SystemExit("scan_trace: assign statements are not handled: " + " ".join(tokens))
        if head == "module":
            return
        master, name = head, net_name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            expression = []
            position += 2
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        position += 1
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
                position += 1
            pins[pin] = self.bits(expression)
            position += 1
        self.instances[name] = (master, pins)

    def bits(self, tokens):
        """Nets of an expression, most significant bit first."""
        if tokens and tokens[0] == "{":
            tokens = tokens[1:-1]
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == ",":
                position += 1
                continue
            if "'" in token:
                nets.extend([f"const:{token}"] * int(token.split("'")[0] or 1))
                position += 1
                continue
            name = net_name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if msb >= lsb else 1
                    nets.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                    position += 6
                else:
                    nets.append(f"{name}[{tokens[position + 2]}]")
                    position += 4
                continue
            if name in self.buses:
                msb, lsb = self.buses[name]
                step = -1 if msb >= lsb else 1
                nets.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                nets.append(name)
            position += 1
        return nets


def pin_bit(nets, index):
    """Net on bit index of a pin, counting from the least significant end."""
    return nets[len(nets) - 1 - index] if index < len(nets) else None


class Tracer:
    def __init__(self, netlist, directions, partitions):
        self.netlist = netlist
        self.directions = directions
        self.partitions = partitions
        self.drivers = {}
        self.flops = 0
        for name, (master, pins) in netlist.instances.items():
            if master.startswith("SDFH"):
                self.flops += 1
            elif master in partitions:
                self.flops += partitions[master]["flops"]
            pin_directions = directions.get(master)
            if pin_directions is None:
                if not pins:
                    continue
                raise SystemExit(f"scan_trace: no model gives the pins of {master} ({name})")
            for pin, nets in pins.items():
                if pin_directions.get(pin, ("input",))[0] != "output":
                    continue
                for index in range(len(nets)):
                    self.drivers[pin_bit(nets, index)] = (name, master, pin, index)

    def trace(self, chain):
        """Walk back from scan_out[chain] to a scan_in port."""
        net = f"scan_out[{chain}]"
        length = 0
        inversions = 0
        lockups = 0
        seen = set()
        partitions = []
        flops = []
        while True:
            if net in seen:
                raise TraceError(f"chain {chain}: loop at net {net}")
            seen.add(net)
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match:
                if int(match.group(1)) != chain:
                    raise TraceError(f"chain {chain}: begins at scan_in[{match.group(1)}]")
                return {"chain": chain, "length": length, "inverted": inversions % 2 == 1,
                        "lockups": lockups, "partitions": partitions[::-1], "flops": flops[::-1]}
            if net.startswith("const:"):
                raise TraceError(f"chain {chain}: tied to a constant after {length} flops from scan_out")
            if net not in self.drivers:
                raise TraceError(f"chain {chain}: net {net} has no driver, {length} flops from scan_out")
            name, master, pin, index = self.drivers[net]
            pins = self.netlist.instances[name][1]
            if master.startswith("SDFH") and pin == "QN":
                flops.append(name)
                length += 1
                inversions += 1
                net = pin_bit(pins.get("SI", []), 0)
            elif re.match(r"(BUF|HB)", master) and pin == "Y":
                net = pin_bit(pins.get("A", []), 0)
            elif re.match(r"(INV|CKINV)", master) and pin == "Y":
                inversions += 1
                net = pin_bit(pins.get("A", []), 0)
            elif master.startswith("DLL") and pin == "Q":
                lockups += 1
                net = pin_bit(pins.get("D", []), 0)
            elif master.startswith("AO22") and pin == "Y":
                net = self.selected_input(chain, name, pins, length)
            elif master in self.partitions and pin == "scan_out":
                inner = self.partitions[master]["chains"][index]
                length += inner["length"]
                inversions += 1 if inner["inverted"] else 0
                lockups += inner["lockups"]
                partitions.append(name)
                net = pin_bit(pins.get("scan_in", []), index)
            else:
                raise TraceError(f"chain {chain}: reaches {master} {name} pin {pin}, {length} flops from scan_out")
            if net is None:
                raise TraceError(f"chain {chain}: {name} has an open input, {length} flops from scan_out")


    def from_scan_enable(self, net):
        """Tell whether net is scan_en, through buffers only."""
        while net is not None and net != "scan_en":
            if net not in self.drivers:
                return False
            name, master, pin, index = self.drivers[net]
            if not (re.match(r"(BUF|HB)", master) and pin == "Y"):
                return False
            net = pin_bit(self.netlist.instances[name][1].get("A", []), 0)
        return net == "scan_en"

    def selected_input(self, chain, name, pins, length):
        """Follow a scan mux, an AO22 whose select pin takes scan_en, in shift."""
        for select, data in (("A1", "A2"), ("B1", "B2")):
            if self.from_scan_enable(pin_bit(pins.get(select, []), 0)):
                return pin_bit(pins.get(data, []), 0)
        raise TraceError(f"chain {chain}: {name} selects on no scan_en pin, {length} flops from scan_out")


class TraceError(Exception):
    pass


def write_bench_files(level, result, netlist, clocks, out):
    chains = result["chains"]
    with open(f"{out}/chains.svh", "w") as header:
        header.write(f"// Chains of {level}, traced from the netlist\n")
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        header.write(f"localparam int LONGEST = {max(c['length'] for c in chains)};\n")
        header.write(f"localparam bit [CHAINS-1:0] INVERTED = {len(chains)}'b")
        header.write("".join("1" if c["inverted"] else "0" for c in reversed(chains)) + ";\n\n")
        header.write("function automatic int chain_length(int chain);\n  case (chain)\n")
        for c in chains:
            header.write(f"    {c['chain']}: return {c['length']};\n")
        header.write("    default: return 0;\n  endcase\nendfunction\n")
    lines = []
    for port, direction in netlist.ports.items():
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port == "scan_en":
            value = "1'b1"
        elif port in clocks:
            value = "clock"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{port}({value})")
    with open(f"{out}/dut.svh", "w") as header:
        header.write(f"// Instance of {level}, scan_en held high and every clock pin on one clock\n")
        header.write(f"  {level} dut (\n" + ",\n".join(sorted(lines)) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="files that declare the cells and macros")
    parser.add_argument("--partition", action="append", default=[], help="trace result of a partition (JSON)")
    parser.add_argument("--design", required=True, help="design file that lists the clocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.models)
    partitions = {}
    for path in args.partition:
        partition = json.load(open(path))
        partitions[partition["level"]] = partition
        directions[partition["level"]] = {pin: (direction, 0) for pin, direction in partition["ports"].items()}

    # Trace every scan_out bit back to its scan_in
    netlist = Netlist(args.netlist, args.level)
    if "scan_out" not in netlist.buses:
        print(f"scan_trace: {args.level} has no scan_out bus")
        return 1
    msb, lsb = netlist.buses["scan_out"]
    tracer = Tracer(netlist, directions, partitions)
    chains = []
    failures = 0
    for chain in range(min(msb, lsb), max(msb, lsb) + 1):
        try:
            found = tracer.trace(chain)
        except TraceError as error:
            print(f"scan_trace: {error}")
            failures += 1
            continue
        chains.append(found)
        print(f"scan_trace: {args.level} chain {chain}: {found['length']} flops, "
              f"{'inverted' if found['inverted'] else 'not inverted'}, {found['lockups']} lockup latches")

    # Require every scan flop on a chain
    chained = sum(chain["length"] for chain in chains)
    print(f"scan_trace: {args.level}: {chained} of {tracer.flops} scan flops on chains")
    if not failures and chained != tracer.flops:
        print(f"scan_trace: {tracer.flops - chained} scan flops are on no chain")
        failures += 1
    if failures:
        return 1

    clocks = [clock["port"] for clock in json.load(open(args.design))["clocks"]]
    result = {"level": args.level, "flops": tracer.flops, "chains": chains, "ports": netlist.ports}
    json.dump(result, open(f"{args.out}/chains.json", "w"), indent=1)
    write_bench_files(args.level, result, netlist, clocks, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
