#!/usr/bin/env python3
"""Scan shift check of a stitched gate netlist: trace every chain, then shift a pattern through all of them."""

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
MODULE_CELL = re.compile(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", re.S)
CELL_DIRECTION = re.compile(r"\b(input|output|inout)\b([^;]*);")
EXTRA_CYCLES = 100


class NetlistError(Exception):
    pass


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


# structural Verilog

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


class Parser:
    def __init__(self, text, source):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token}' (token {self.position})")
        self.position += 1
        return token

    @staticmethod
    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name_of(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(self.name_of(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module, self.name_of(token))

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        bits = self.range()
        while True:
            name = self.name_of(self.take())
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bits is not None:
                module.ranges[name] = bits
            if self.take() == ";":
                return

    def assignment(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            module.instances.append(("assign", f"assign:{target}", {("Y", None): target, ("A", None): source}))

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.name_of(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"{self.source}: {cell} {name} connects by order, which is not read")
            pin = self.name_of(self.take())
            self.take("(")
            nets = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            pins[pin] = nets
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # a list of bits, most significant first; a bit is (name, index) or ("'", value)
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.source}: '{token}' in a concatenation")
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            value = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
            return [("'", (value >> bit) & 1) for bit in reversed(range(int(width)))]
        name = self.name_of(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [(port, index) for index in range(msb, lsb + step, step)]
    return [(port, None)]


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def cell_directions(paths):
    directions = {}
    for path in paths:
        for name, _, body in MODULE_CELL.findall(strip_comments(Path(path).read_text())):
            pins = {}
            for kind, names in CELL_DIRECTION.findall(body):
                for pin in names.split(","):
                    pins[pin.strip()] = kind
            directions[name] = pins
    return directions


# run-time copies of the platform's models for each threshold flavor
def write_models(model_dir, work):
    sources = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise NetlistError(f"no cell models in {model_dir}")
    written = []
    for source in sources:
        text = source.read_text()
        for flavor in ("R", "L", "SL"):
            target = work / f"{source.stem}_{flavor}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            written.append(target)
    return written


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.chains_inside = {}

    def direction(self, cell, pin):
        if cell == "assign":
            return "output" if pin == "Y" else "input"
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        if cell in self.cells:
            return self.cells[cell].get(pin)
        raise NetlistError(f"cell {cell} has neither a model nor a module")

    def driver_map(self, module_name):
        if module_name in self.drivers:
            return self.drivers[module_name]
        module = self.modules[module_name]
        drivers = {}
        for port, kind in module.directions.items():
            if kind == "input":
                for bit in port_bits(module, port):
                    drivers[bit] = ("port", bit)
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                if self.direction(cell, pin) != "output":
                    continue
                if cell in self.modules:
                    bits = port_bits(self.modules[cell], pin)
                    if len(bits) != len(nets):
                        raise NetlistError(f"{module_name}: {name}/{pin} joins {len(nets)} nets to {len(bits)} bits")
                    targets = zip(bits, nets)
                else:
                    targets = [((pin, None), net) for net in nets]
                for pin_bit, net in targets:
                    if net in drivers:
                        raise NetlistError(f"{module_name}: {bit_name(net)} has two drivers")
                    drivers[net] = (cell, name, pin_bit, pins)
        self.drivers[module_name] = drivers
        return drivers

    def input_net(self, cell, pins, pin):
        nets = pins.get(pin, [])
        if len(nets) != 1:
            raise NetlistError(f"{cell} pin {pin} is not connected")
        return nets[0]

    def reaches_port(self, module_name, net, port, depth=0):
        drivers = self.driver_map(module_name)
        driver = drivers.get(net)
        if driver is None or depth > 64:
            return False
        if driver[0] == "port":
            return driver[1][0] == port
        cell, name, _, pins = driver
        if re.match(r"(BUF|HB|CKBUF)", cell) or cell == "assign":
            return self.reaches_port(module_name, self.input_net(cell, pins, "A"), port, depth + 1)
        return False

    def trace(self, module_name, port_bit):
        """Follow a chain back from an output port bit to the input port bit it starts at."""
        drivers = self.driver_map(module_name)
        net = port_bit
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{module_name}: the chain to {bit_name(port_bit)} loops at {bit_name(net)}")
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"{module_name}: {bit_name(net)} on the chain to {bit_name(port_bit)} has no driver")
            if driver[0] == "port":
                return driver[1], flops, inversions
            cell, name, pin_bit, pins = driver
            if cell in self.modules:
                start, inner, inner_inversions = self.chain_inside(cell, pin_bit)
                flops.extend(f"{name}/{flop}" for flop in reversed(inner))
                inversions += inner_inversions
                nets = dict(zip(port_bits(self.modules[cell], start[0]), pins.get(start[0], [])))
                if start not in nets:
                    raise NetlistError(f"{module_name}: {name}/{bit_name(start)} is not connected")
                net = nets[start]
            elif re.match(r"SDF", cell) and pin_bit[0] == "QN":
                flops.append(name)
                inversions += 1
                net = self.input_net(cell, pins, "SI")
            elif re.match(r"SDF", cell) and pin_bit[0] == "Q":
                flops.append(name)
                net = self.input_net(cell, pins, "SI")
            elif re.match(r"(BUF|HB|CKBUF)", cell) or cell == "assign":
                net = self.input_net(cell, pins, "A")
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                net = self.input_net(cell, pins, "A")
            elif re.match(r"AND\d", cell):
                # the tail gate that shows the chain only in test mode
                inputs = [pin for pin in pins if self.direction(cell, pin) == "input"]
                side = [pin for pin in inputs if self.reaches_port(module_name, self.input_net(cell, pins, pin), "test_mode")]
                rest = [pin for pin in inputs if pin not in side]
                if len(rest) != 1:
                    raise NetlistError(f"{module_name}: {cell} {name} on the chain to {bit_name(port_bit)} is not a test-mode gate")
                net = self.input_net(cell, pins, rest[0])
            else:
                raise NetlistError(f"{module_name}: the chain to {bit_name(port_bit)} meets {cell} {name}/{pin_bit[0]}")

    def chain_inside(self, module_name, port_bit):
        key = (module_name, port_bit)
        if key not in self.chains_inside:
            start, flops, inversions = self.trace(module_name, port_bit)
            self.chains_inside[key] = (start, list(reversed(flops)), inversions)
        return self.chains_inside[key]


# bench

def write_bench(path, top, module, clocks, chains, cycles, pattern_file, trace_file):
    lines = ["`timescale 1ns/1ps", "module scan_bench;", ""]
    lines.append("  logic clock = 1'b0;")
    lines.append("  always #5 clock = ~clock;")
    lines.append("")
    for port in module.port_order:
        width = ""
        if port in module.ranges:
            width = f"[{module.ranges[port][0]}:{module.ranges[port][1]}] "
        lines.append(f"  logic {width}{port};")
    lines.append(f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer trace;")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in module.port_order)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    for port in clocks:
        lines.append(f"  assign {port} = clock;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{pattern_file}", pattern);')
    lines.append(f'    trace = $fopen("{trace_file}", "w");')
    for port in module.port_order:
        if module.directions[port] != "input" or port in clocks:
            continue
        value = "'1" if port in ("scan_en", "test_mode") else "'0"
        lines.append(f"    {port} = {value};")
    lines.append("    // row k of the trace is sampled after k rising edges, each of which shifts the row's pattern in")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      #4 $fdisplay(trace, \"%b\", scan_out);")
    lines.append("      @(negedge clock);")
    lines.append("    end")
    lines.append("    $fclose(trace);")
    lines.append('    $display("scan bench: %0d shift cycles done", ' + str(cycles) + ");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def matches(sent, seen, delay, inversion, first):
    for cycle in range(first, len(seen)):
        if seen[cycle] != str(int(sent[cycle - delay]) ^ inversion):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist; the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--clocks", required=True, help="clock ports, comma separated")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command; words: top, file list")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for netlist in args.netlist:
        if not Path(netlist).is_file():
            fail(f"no netlist {netlist}")

    # trace the chains in the netlist
    try:
        models = write_models(args.models, work)
        cells = cell_directions(models)
        modules = {}
        for netlist in args.netlist:
            modules.update(Parser(Path(netlist).read_text(), netlist).modules())
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {args.netlist[0]}")
        # taps and fill have no model and no pins; they get empty ones
        stubs = set()
        for module in modules.values():
            for cell, name, pins in module.instances:
                if cell in modules or cell in cells or cell == "assign":
                    continue
                if pins:
                    raise NetlistError(f"no model for {cell} ({module.name}/{name})")
                stubs.add(cell)
        stub_file = work / "physical_cells.v"
        stub_file.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(stubs)))
        models.append(stub_file)
        design = Design(modules, cells)
        top = modules[args.top]
        outputs = port_bits(top, "scan_out")
        inputs = port_bits(top, "scan_in")
        if top.directions.get("scan_out") != "output" or top.directions.get("scan_in") != "input":
            raise NetlistError(f"{args.top} has no scan_in and scan_out ports")
        chains = {}
        for bit in outputs:
            start, flops, inversions = design.trace(args.top, bit)
            if start != ("scan_in", bit[1]):
                raise NetlistError(f"scan_out[{bit[1]}] traces back to {bit_name(start)}, not scan_in[{bit[1]}]")
            chains[bit[1]] = (list(reversed(flops)), inversions)
    except NetlistError as error:
        fail(str(error))

    with open(work / "chains.txt", "w") as listing:
        for chain, (flops, inversions) in sorted(chains.items()):
            listing.write(f"chain {chain} flops {len(flops)} inversions {inversions}\n")
            listing.writelines(f"  {flop}\n" for flop in flops)
    print(f"scan: {len(chains)} chains traced in {args.top} ({', '.join(args.netlist)}), "
          f"{sum(len(flops) for flops, _ in chains.values())} flops on them")

    # pattern: random bits for every chain, long enough to pass the longest one
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = longest + EXTRA_CYCLES
    width = len(inputs)
    generator = random.Random(args.seed)
    sent = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    with open(work / "pattern.mem", "w") as pattern:
        for cycle in range(cycles):
            pattern.write("".join(str(sent[chain][cycle]) for chain in sorted(chains, reverse=True)) + "\n")

    clocks = [port.strip() for port in args.clocks.split(",") if port.strip()]
    missing = [port for port in clocks if port not in top.directions]
    if missing:
        fail(f"{args.top} has no clock port {', '.join(missing)}")
    write_bench(work / "scan_bench.sv", args.top, top, clocks, width, cycles,
                (work / "pattern.mem").resolve(), (work / "scan_out.trace").resolve())
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in [*models, *args.netlist, work / "scan_bench.sv"]) + "\n")

    # shift
    trace_path = work / "scan_out.trace"
    trace_path.unlink(missing_ok=True)
    command = shlex.split(args.simulate) + ["scan_bench", str(file_list.resolve())]
    if Path(command[0]).exists():
        command[0] = str(Path(command[0]).resolve())
    with open(work / "simulation.log", "w") as log:
        try:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=3600)
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran out of time; see {work / 'simulation.log'}")
        except OSError as error:
            fail(f"the simulator did not start: {error}")
    if run.returncode != 0:
        fail(f"the simulator exited {run.returncode}; see {work / 'simulation.log'}")
    rows = trace_path.read_text().split() if trace_path.exists() else []
    if len(rows) != cycles or any(len(row) != width for row in rows):
        fail(f"the bench wrote {len(rows)} of {cycles} cycles of scan_out; see {work / 'simulation.log'}")

    # each output must repeat its input exactly one chain length later
    problems = []
    for chain, (flops, inversions) in sorted(chains.items()):
        column = width - 1 - chain
        seen = [row[column] for row in rows]
        length = len(flops)
        parity = inversions % 2
        if matches(sent[chain], seen, length, parity, length):
            verdict = "ok"
        else:
            problems.append(f"chain {chain} does not shift as traced")
            found = [(delay, polarity) for delay in range(cycles - EXTRA_CYCLES // 2)
                     for polarity in (0, 1) if matches(sent[chain], seen, delay, polarity, delay)]
            unknown = sum(1 for value in seen[length:] if value not in "01")
            verdict = (f"MISMATCH: shifts as {found[0][0]} flops, {'inverting' if found[0][1] else 'upright'}"
                       if found else f"MISMATCH: no shift length fits, {unknown} unknown bits")
        print(f"chain {chain:2d}  flops {length:4d}  inversions {inversions:4d} ({'inverting' if parity else 'upright'})  {verdict}")

    # every scan flop of every level on a chain
    for name, module in modules.items():
        on_chains = {flop for (owner, _), (_, flops, _) in design.chains_inside.items() if owner == name for flop in flops}
        if name == args.top:
            on_chains = {flop for flops, _ in chains.values() for flop in flops}
        elif not on_chains:
            continue
        registers = {instance for cell, instance, _ in module.instances if re.match(r"SDF", cell)}
        if registers - on_chains:
            problems.append(f"{len(registers - on_chains)} scan flops of {name} are on no chain, "
                            f"such as {sorted(registers - on_chains)[0]}")
    if problems:
        fail("; ".join(problems))
    print(f"SCAN PASS: {len(chains)} chains of {args.top} shift {cycles} cycles, "
          f"lengths {min(len(flops) for flops, _ in chains.values())} to {longest}")


if __name__ == "__main__":
    main()
