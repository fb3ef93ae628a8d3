#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a stitched netlist."""

import argparse
import json
import os
import re
import subprocess
import sys

# cells that pass the chain on unchanged or inverted
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_L"

SHIFT_PERIOD_NS = 10
ALTERNATING_BITS = 16

LIBERTY_GROUPS = [
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
]
THRESHOLDS = ["LVT", "RVT", "SLVT"]


class NetlistError(Exception):
    pass


# netlist reader
# Reads the structural Verilog that the layout tool writes: port and wire
# declarations, instances with named pins and plain assigns. Anything else
# stops the check, since a line that is skipped could hide part of a chain.

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError("%s:%d: cannot read '%s'" % (path, line, text[position:position + 20]))
        kind = match.lastgroup
        value = match.group(0)
        if kind == "space":
            line += value.count("\n")
        elif kind == "escaped":
            body = value[1:]
            tokens.append(("name", body if PLAIN_NAME.match(body) else value, line))
        else:
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, -1)
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("%s: unexpected end of file" % self.path)
        if value is not None and token[1] != value:
            raise NetlistError("%s:%d: expected '%s', found '%s'" % (self.path, token[2], value, token[1]))
        self.index += 1
        return token

    def error(self, message):
        raise NetlistError("%s:%d: %s" % (self.path, self.peek()[2], message))

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                self.error("expected 'module', found '%s'" % self.peek()[1])
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take()[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                self.error("cannot read '%s'" % keyword)

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        bus = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if bus:
                module.ranges[name] = bus
            if kind != "wire":
                module.directions[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    # an expression is kept as a list of parts, resolved into bits later
    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return parts
        if token[0] == "number":
            self.take()
            return [("constant", token[1])]
        if token[0] != "name":
            self.error("cannot read expression at '%s'" % token[1])
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                return [("slice", token[1], high, low)]
            self.take("]")
            return [("bit", "%s[%d]" % (token[1], high))]
        return [("name", token[1])]

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.error("parameters on instance of %s" % cell)
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def constant_bits(text):
    match = re.match(r"(\d+)'[sS]?([bBhHdDoO])(.*)", text)
    if not match:
        return ["const:" + text]
    width = int(match.group(1))
    digits = match.group(3).replace("_", "").lower()
    if match.group(2).lower() == "b":
        bits = digits
    elif match.group(2).lower() == "h" and not re.search("[xz]", digits):
        bits = bin(int(digits, 16))[2:]
    elif match.group(2).lower() == "d":
        bits = bin(int(digits))[2:]
    else:
        bits = digits
    bits = bits.rjust(width, "0")[-width:]
    return ["const:" + bit for bit in bits]


def resolve(module, parts):
    bits = []
    for part in parts:
        if part[0] == "constant":
            bits.extend(constant_bits(part[1]))
        elif part[0] == "bit":
            bits.append(part[1])
        elif part[0] == "slice":
            step = -1 if part[2] >= part[3] else 1
            bits.extend("%s[%d]" % (part[1], i) for i in range(part[2], part[3] + step, step))
        else:
            bits.extend(module.bits(part[1]))
    return bits


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError("%s: no such netlist" % path)
    with open(path) as source:
        text = source.read()
    return Parser(tokenize(text, path), path).modules()


# connectivity of one module
# Nets joined by an assign are one net. Each net lists the instance pins on it,
# with bus pins split into bits named PIN[i].

class Connectivity:
    def __init__(self, module, definitions):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(resolve(module, left), resolve(module, right)):
                self.alias[self.find(a)] = self.find(b)
        self.loads = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            connected = {}
            for pin, parts in pins.items():
                bits = resolve(module, parts)
                definition = definitions.get(cell)
                if definition is not None and pin in definition.ranges:
                    names = definition.bits(pin)
                    if len(names) != len(bits):
                        raise NetlistError("%s.%s: %d bits on a %d-bit pin" % (name, pin, len(bits), len(names)))
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = ["%s[%d]" % (pin, len(bits) - 1 - i) for i in range(len(bits))]
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    connected[pin_bit] = net
                    self.loads.setdefault(net, []).append((cell, name, pin_bit))
            self.pins[name] = (cell, connected)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def is_scan_flop(cell):
    return cell.startswith("SDF")


# chain trace
# From a net, the chain goes on through buffers and inverters to exactly one
# scan input: a flop's SI, a partition's scan_in bit or a scan_out port. Each
# flop adds an inversion, since the scan flops have only QN.

class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}
        self.partition_chains = {}

    def connect(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    def next_stops(self, graph, net, inversions, seen):
        stops = []
        for cell, inst, pin in graph.loads.get(net, []):
            if is_scan_flop(cell) and pin == "SI":
                stops.append(("flop", inst, inversions))
            elif cell in self.modules and pin.startswith("scan_in["):
                stops.append(("partition", (inst, pin), inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                if inst in seen:
                    continue
                seen.add(inst)
                output = graph.pins[inst][1].get("Y")
                if output is not None:
                    added = 1 if INVERTER.match(cell) else 0
                    stops.extend(self.next_stops(graph, output, inversions + added, seen))
        if net.startswith("scan_out[") and graph.module.directions.get("scan_out") == "output":
            stops.append(("port", net, inversions))
        return stops

    def partition_chain(self, cell, pin):
        if cell not in self.partition_chains:
            self.partition_chains[cell] = {chain["in"]: chain for chain in self.trace(cell)}
        return self.partition_chains[cell].get(pin)

    def trace(self, name):
        graph = self.connect(name)
        chains = []
        for start in sorted(graph.module.bits("scan_in"), key=lambda bit: int(bit[len("scan_in["):-1])):
            chain = {"in": start, "out": None, "flops": 0, "inversions": 0, "error": None}
            net = graph.find(start)
            inversions = 0
            visited = set()
            while True:
                stops = self.next_stops(graph, net, inversions, set())
                if not stops:
                    chain["error"] = "ends after %d flops at net %s, which reaches no scan input" % (
                        chain["flops"], net)
                    break
                if len(stops) > 1:
                    chain["error"] = "forks after %d flops at net %s into %s" % (
                        chain["flops"], net, ", ".join(str(stop[1]) for stop in stops[:4]))
                    break
                kind, where, inversions = stops[0]
                if kind == "port":
                    chain["out"] = where
                    break
                if where in visited:
                    chain["error"] = "loops back to %s" % (where,)
                    break
                visited.add(where)
                if kind == "flop":
                    chain["flops"] += 1
                    inversions += 1
                    net = graph.pins[where][1].get("QN")
                    if net is None:
                        chain["error"] = "flop %s has no QN net" % where
                        break
                    continue

                # through a partition on its own chain
                inst, pin = where
                inner = self.partition_chain(graph.pins[inst][0], pin)
                if inner is None or inner["error"]:
                    chain["error"] = "enters %s.%s, whose chain is broken" % (inst, pin)
                    break
                chain["flops"] += inner["flops"]
                inversions += inner["inversions"]
                net = graph.pins[inst][1].get(inner["out"])
                if net is None:
                    chain["error"] = "%s.%s is not connected" % (inst, inner["out"])
                    break
            chain["inversions"] = inversions
            chains.append(chain)
        return chains

    def flop_count(self, name):
        graph = self.connect(name)
        count = 0
        plain = []
        for cell, inst, _ in graph.module.instances:
            if is_scan_flop(cell):
                count += 1
            elif cell in self.modules:
                inner_count, inner_plain = self.flop_count(cell)
                count += inner_count
                plain += ["%s.%s" % (inst, flop) for flop in inner_plain]
            elif re.match(r"^(DFF|DHL|DLL)", cell):
                plain.append(inst)
        return count, plain


# cell models
# Functional models of the kit's cells come from its Liberty. The clock gate
# and the macros are added separately.

def liberty_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for threshold in THRESHOLDS:
        for group, version, suffix in LIBERTY_GROUPS:
            path = os.path.join(folder, "asap7sc7p5t_%s_%s_TT_nldm_%s%s" % (group, threshold, version, suffix))
            if not os.path.isfile(path):
                raise NetlistError("missing Liberty %s" % path)
            files.append(path)
    return files


def run_yosys(commands, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", commands], stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise NetlistError("yosys failed, see %s" % log_path)


def module_names(path):
    with open(path) as source:
        return set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", source.read(), flags=re.M))


def write_models(platform, work, used, physical, extra):
    cells = os.path.join(work, "cells.v")
    reads = "".join("read_liberty -ignore_miss_func %s; " % path for path in liberty_files(platform))
    run_yosys(reads + "setattr -mod -unset whitebox; write_verilog -noattr %s" % cells,
              os.path.join(work, "cells.log"))
    files = [cells] + extra
    known = set()
    for path in files:
        known |= module_names(path)

    # clock gates of every size and threshold behave as the one modelled
    gates = sorted(cell for cell in used - known - physical if CLOCK_GATE.match(cell))
    if gates:
        wrappers = os.path.join(work, "clock_gates.v")
        with open(wrappers, "w") as out:
            for cell in gates:
                out.write("module %s (CLK, ENA, SE, GCLK);\n  input CLK;\n  input ENA;\n  input SE;\n"
                          "  output GCLK;\n\n  %s gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                          "endmodule\n\n" % (cell, CLOCK_GATE_MODEL))
        files.append(wrappers)
        known |= set(gates)

    # macros as empty shells from their own Liberty
    macros = sorted(used - known - physical)
    if macros:
        stubs = os.path.join(work, "macros.v")
        reads = ""
        for macro in macros:
            path = os.path.join(platform, "lib", "NLDM", macro + ".lib")
            if not os.path.isfile(path):
                raise NetlistError("no model for %s" % macro)
            reads += "read_liberty -lib %s; " % path
        run_yosys(reads + "write_verilog -noattr -blackboxes %s" % stubs,
                  os.path.join(work, "macros.log"))
        files.append(stubs)

    # taps and fill have no pins
    if physical - known:
        empty = os.path.join(work, "physical.v")
        with open(empty, "w") as out:
            for cell in sorted(physical - known):
                out.write("module %s;\nendmodule\n" % cell)
        files.append(empty)
    return files


# testbench
# Every chain gets the same alternating head and a walking one placed by chain
# number, so that a chain one flop long or short, or two chains crossed, can't
# match.

def pattern(chain, scan_width):
    bits = [(i + 1) % 2 for i in range(ALTERNATING_BITS)]
    bits += [0] * (16 + 3 * scan_width)
    bits[ALTERNATING_BITS + 8 + 3 * chain] = 1
    return bits


def write_testbench(path, module, clocks, scan_width, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    for clock in clocks:
        lines.append("  reg %s = 1'b0;" % clock)
    lines.append("  reg [%d:0] scan_in = '0;" % (scan_width - 1))
    lines.append("  wire [%d:0] scan_out;" % (scan_width - 1))
    length = len(pattern(0, scan_width))
    lines.append("  reg [%d:0] patterns [0:%d];" % (length - 1, scan_width - 1))
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("")
    lines.append("  %s dut (" % module.name)
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append("    .%s(%s)" % (port, port))
        elif port == "scan_en":
            connections.append("    .scan_en(1'b1)")
        elif direction == "input":
            connections.append("    .%s('0)" % port)
        else:
            connections.append("    .%s()" % port)
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  always #%g begin" % (SHIFT_PERIOD_NS / 2))
    for clock in clocks:
        lines.append("    %s = ~%s;" % (clock, clock))
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    for chain in range(scan_width):
        text = "".join(str(bit) for bit in reversed(pattern(chain, scan_width)))
        lines.append("    patterns[%d] = %d'b%s;" % (chain, length, text))
    lines.append("    for (cycle = 1; cycle <= %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      for (chain = 0; chain < %d; chain = chain + 1)" % scan_width)
    lines.append("        scan_in[chain] = cycle <= %d ? patterns[chain][cycle - 1] : 1'b0;" % length)
    lines.append("      @(posedge %s);" % clocks[0])
    lines.append("      @(negedge %s);" % clocks[0])
    lines.append("      $display(\"SCAN %0d %b\", cycle, scan_out);")
    lines.append("    end")
    lines.append("    $display(\"SCAN DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_samples(log_path, scan_width):
    samples = {}
    done = False
    with open(log_path, errors="replace") as log:
        for line in log:
            match = re.match(r"^SCAN (\d+) ([01xzXZ]+)\s*$", line)
            if match:
                bits = match.group(2).lower()
                if len(bits) != scan_width:
                    raise NetlistError("sample of %d bits, expected %d: %s" % (len(bits), scan_width, line.strip()))
                samples[int(match.group(1))] = bits[::-1]
            elif line.startswith("SCAN DONE"):
                done = True
    if not done:
        raise NetlistError("the simulation did not finish, see %s" % log_path)
    return samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], help="netlist of a partition")
    parser.add_argument("--design", required=True, help="design description, for the clock ports")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--icg-model", default="scripts/icg_cells.v")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="command that runs the simulator")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    failures = []
    try:
        args.work = os.path.abspath(args.work)
        os.makedirs(args.work, exist_ok=True)
        with open(args.design) as source:
            clocks = [clock["port"] for clock in json.load(source)["clocks"]]

        # netlists
        modules = {}
        for path in args.partition + [args.netlist]:
            modules.update(read_netlist(path))
        if args.top not in modules:
            raise NetlistError("%s: no module %s" % (args.netlist, args.top))
        top = modules[args.top]
        for port in clocks + ["scan_en", "scan_in", "scan_out"]:
            if port not in top.directions:
                raise NetlistError("%s has no port %s" % (args.top, port))
        scan_width = len(top.bits("scan_in"))

        # models for every cell
        used = set()
        connected = set()
        for module in modules.values():
            used.update(cell for cell, _, _ in module.instances)
            connected.update(cell for cell, _, pins in module.instances if pins)
        used -= set(modules)
        files = write_models(args.platform, args.work, used, used - connected,
                             [os.path.abspath(args.icg_model)])
        known = set()
        for path in files:
            known |= module_names(path)
        missing = sorted(used - known)
        if missing:
            raise NetlistError("no model for %s" % ", ".join(missing))

        # chains from the netlist
        tracer = Tracer(modules)
        chains = tracer.trace(args.top)
        total, plain = tracer.flop_count(args.top)
        if plain:
            failures.append("%d flops without scan, first %s" % (len(plain), plain[0]))

        # flush
        longest = max(chain["flops"] for chain in chains)
        cycles = longest + len(pattern(0, scan_width)) + 4
        bench = os.path.join(args.work, "scan_flush_tb.v")
        write_testbench(bench, top, clocks, scan_width, cycles)
        file_list = os.path.join(args.work, "files.f")
        with open(file_list, "w") as out:
            for path in files + [os.path.abspath(p) for p in args.partition + [args.netlist]] + [bench]:
                out.write(path + "\n")
        log_path = os.path.join(args.work, "simulation.log")
        command = args.simulate.split() + [os.path.abspath(args.work), "scan_flush_tb", file_list]
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError("simulation ran past %d s, see %s" % (args.timeout, log_path))
        if result.returncode != 0:
            raise NetlistError("simulator exit code %d, see %s" % (result.returncode, log_path))
        samples = read_samples(log_path, scan_width)

        # compare each chain
        for index, chain in enumerate(chains):
            label = "chain %d (%s)" % (index, chain["in"])
            if chain["error"]:
                failures.append("%s %s" % (label, chain["error"]))
                print("%s: FAIL, %s" % (label, chain["error"]))
                continue
            expected_out = "scan_out[%d]" % index
            if chain["out"] != expected_out:
                failures.append("%s ends on %s" % (label, chain["out"]))
                print("%s: FAIL, ends on %s" % (label, chain["out"]))
                continue
            length = chain["flops"]
            inverted = chain["inversions"] % 2
            bits = pattern(index, scan_width)
            wrong = []
            for offset, bit in enumerate(bits):
                seen = samples.get(length + offset, "?" * scan_width)[index]
                if seen != str(bit ^ inverted):
                    wrong.append((length + offset, bit ^ inverted, seen))
            state = "%d inversions, output %s" % (chain["inversions"], "inverted" if inverted else "true")
            if wrong:
                cycle, want, seen = wrong[0]
                failures.append("%s flush" % label)
                print("%s: FAIL, %d flops, %s, %d of %d bits wrong, first at cycle %d (%s for %d)" % (
                    label, length, state, len(wrong), len(bits), cycle, seen, want))
            else:
                print("%s: %d flops, %s, pattern seen after %d cycles" % (label, length, state, length))

        # every scan flop on a chain
        chained = sum(chain["flops"] for chain in chains if not chain["error"])
        print("scan flops: %d on chains, %d in %s" % (chained, total, args.top))
        if chained != total:
            failures.append("%d scan flops on chains, %d in the netlist" % (chained, total))
    except (NetlistError, OSError) as error:
        print("error: %s" % error)
        failures.append(str(error))

    if failures:
        print("FAIL: %s" % "; ".join(failures[:3]))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
