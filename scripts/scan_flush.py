#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
FLAVORS = ("R", "L", "SL")

SHIFT_PERIOD_NS = 10.0

# The marker fixes the alignment, which the period of 0011 alone would leave open by
# multiples of four bits.
STREAM = "0011" * 8 + "01111101" + "0011" * 8


class CheckError(Exception):
    pass


# NETLIST READER
# Structural Verilog as Yosys and OpenROAD write it: port and net declarations, assign
# statements and instances with named connections. Anything else stops the reader.

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 30].strip()}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        elif kind == "constant":
            value = re.sub(r"\s+", "", value)
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # in declaration order
        self.directions = {}         # port -> input, output, inout
        self.ranges = {}             # vector name -> (msb, lsb)
        self.instances = []          # (master, name, {pin: [bit, ...]})
        self.aliases = []            # (bit, bit) from assign statements

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise CheckError(f"{self.path}: expected '{expected}' but found '{token[1]}' near token {self.index}")
        self.index += 1
        return token[1]

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise CheckError(f"{self.path}: unexpected '{self.peek()[1]}' outside a module")
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            raise CheckError(f"{self.path}: module {module.name} has parameters, which a gate netlist should not")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    raise CheckError(f"{self.path}: module {module.name} declares ports in its header")
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.item(module)
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def item(self, module):
        word = self.peek()[1]
        if word in DECLARATIONS:
            self.take()
            if self.peek()[1] in ("wire", "reg"):
                self.take()
            vector = self.range() if self.peek()[1] == "[" else None
            while True:
                name = self.take()
                if vector:
                    module.ranges[name] = vector
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif word == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.aliases.extend(zip(left, right))
        elif self.peek()[0] == "name":
            master = self.take()
            if self.peek()[1] == "#":
                raise CheckError(f"{self.path}: instance of {master} in {module.name} has parameters")
            name = self.take()
            pins = {}
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] != ".":
                    raise CheckError(f"{self.path}: instance {name} in {module.name} has a positional connection")
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append((master, name, pins))
        else:
            raise CheckError(f"{self.path}: cannot read statement starting '{word}' in {module.name}")

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            raise CheckError(f"{self.path}: unsized constant {value} in {module.name}")
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ?" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CheckError(f"no netlist at {path}")
        for module in Parser(tokenize(path.read_text(), path), path).modules():
            if module.name in modules:
                raise CheckError(f"module {module.name} is defined twice")
            modules[module.name] = module
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise CheckError(f"no module {name} in the netlists")
        return modules[name]
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise CheckError(f"cannot tell the top among {[module.name for module in tops]}: give --top")
    return tops[0]


# KIT MODELS
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells are logically the
# same, so run-time copies with the suffix changed stand in for them.

# A flop's output gets flop_delay_ns. With zero-delay models, a flop behind more clock
# buffers than its neighbour samples the neighbour's new value and the chain loses a bit.
def kit_models(folder, flop_delay_ns):
    folder.mkdir(parents=True, exist_ok=True)
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v")) + [KIT_MODELS / "empty.v"]
    if len(sources) < 6 or not all(path.is_file() for path in sources):
        raise CheckError(f"the kit's cell models are missing from {KIT_MODELS}")
    written = []
    for source in sources:
        text = source.read_text()
        if flop_delay_ns and "_SEQ_" in source.name:
            text = delay_flop_outputs(text, flop_delay_ns)
        for flavor in FLAVORS:
            target = folder / source.name.replace("RVT", f"{flavor}VT").replace("empty", f"empty_{flavor}")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            written.append(target)
    return written


def delay_flop_outputs(text, delay_ns):
    def one_module(match):
        body = match.group(0)
        if not re.match(r"module (DFF|SDF)", body):
            return body
        body, count = re.subn(r"\bbuf \((QN?),", rf"buf #({delay_ns}) (\1,", body)
        if count != 1:
            raise CheckError(f"cannot find the output buffer of {body.split()[1]} in the kit's model")
        return body
    return re.sub(r"module .*?endmodule", one_module, text, flags=re.S)


def cell_directions(model_paths):
    directions = {}
    for path in model_paths:
        for match in re.finditer(r"module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)endmodule", path.read_text(), re.S):
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", match.group(3), re.M):
                for name in names.split(","):
                    pins[name.strip()] = kind
            directions[match.group(1)] = pins
    return directions


def fakeram_model(target):
    target.parent.mkdir(parents=True, exist_ok=True)
    made = subprocess.run(["sh", str(ROOT / "scripts/sim_fakeram.sh"), str(target)], capture_output=True, text=True)
    if made.returncode != 0:
        raise CheckError(f"scripts/sim_fakeram.sh failed: {made.stderr.strip()}")
    # Icarus cannot read the model's edge-sensitive path with a parallel delay.
    text, count = re.subn(r"\n\s*specify\b.*?\bendspecify", "\n", target.read_text(), flags=re.S)
    if count != 1:
        raise CheckError(f"no specify block to remove in {target}")
    target.write_text(text)
    return target


# CHAIN TRACING

def is_repeater(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.views = {}
        self.chains = {}

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        if master in self.directions:
            return self.directions[master].get(pin)
        raise CheckError(f"no model of cell {master}")

    # Connectivity of one module: the net of a bit, loads and drivers of each net, the nets
    # of each instance's pins and those of the module's ports.
    def view(self, module):
        if module.name in self.views:
            return self.views[module.name]
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            if not (left.startswith("1'b") or right.startswith("1'b")):
                parent[find(left)] = find(right)
        loads = {}
        drivers = {}
        pin_nets = []
        for index, (master, name, pins) in enumerate(module.instances):
            nets = {}
            for pin, bits in pins.items():
                direction = self.pin_direction(master, pin)
                if direction is None:
                    raise CheckError(f"{module.name}/{name}: {master} has no pin {pin}")
                for position, bit in enumerate(bits):
                    net = find(bit)
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    nets[key] = net
                    if direction == "output":
                        drivers.setdefault(net, []).append((index, key))
                    else:
                        loads.setdefault(net, []).append((index, key))
            pin_nets.append(nets)
        ports = {}
        net_ports = {}
        for port in module.ports:
            for bit in module.bits(port):
                ports[bit] = find(bit)
                net_ports.setdefault(ports[bit], []).append((bit, module.directions.get(port)))
                if module.directions.get(port) == "input":
                    drivers.setdefault(ports[bit], []).append((None, bit))
        self.views[module.name] = (loads, drivers, pin_nets, ports, net_ports)
        return self.views[module.name]

    # Input port that a clock net comes from, through repeaters and clock gates.
    def clock_root(self, module, net, depth=0):
        loads, drivers, pin_nets, ports, net_ports = self.view(module)
        for port, direction in net_ports.get(net, []):
            if direction == "input":
                return port
        if net not in drivers or depth > 64:
            return None
        index, _ = drivers[net][0]
        if index is None:
            return None
        master = module.instances[index][0]
        nets = pin_nets[index]
        if master.startswith("ICG") and "CLK" in nets:
            return self.clock_root(module, nets["CLK"], depth + 1)
        if is_repeater(master) and "A" in nets:
            return self.clock_root(module, nets["A"], depth + 1)
        return None

    # Scan inputs and scan_out ports that a net feeds through repeaters.
    def terminals(self, module, net, inversions, depth=0):
        loads, drivers, pin_nets, ports, net_ports = self.view(module)
        if len(drivers.get(net, [])) > 1:
            names = [module.instances[index][1] if index is not None else pin for index, pin in drivers[net]]
            raise CheckError(f"scan net {net} in {module.name} has {len(names)} drivers: {', '.join(names)}")
        found = []
        for port, direction in net_ports.get(net, []):
            if port.startswith("scan_out") and direction == "output":
                found.append(("port", port, inversions))
        if depth > 32:
            return found
        for index, pin in loads.get(net, []):
            master = module.instances[index][0]
            if pin == "SI" or (pin == "scan_in" and master in self.modules):
                found.append(("element", index, inversions))
            elif is_repeater(master) and pin == "A" and "Y" in pin_nets[index]:
                flip = inversions + is_inverter(master)
                found.extend(self.terminals(module, pin_nets[index]["Y"], flip, depth + 1))
        return found

    # Length, inversions and clocks of the chain from an input port, and the port it ends at.
    def chain(self, module, start_port, prefix=""):
        loads, drivers, pin_nets, ports, net_ports = self.view(module)
        if start_port not in ports:
            raise CheckError(f"{module.name} has no port {start_port}")
        net = ports[start_port]
        inversions = 0
        length = 0
        clocks = set()
        visited = set()
        while True:
            found = self.terminals(module, net, inversions)
            if not found:
                raise CheckError(f"chain from {prefix}{start_port} ends at net {prefix}{net}, which feeds no scan input or scan_out")
            if len(found) > 1:
                names = [term[1] if term[0] == "port" else module.instances[term[1]][1] for term in found]
                raise CheckError(f"chain from {prefix}{start_port} branches at net {prefix}{net} into {names}")
            kind, target, inversions = found[0]
            if kind == "port":
                return length, inversions, clocks, target
            if target in visited:
                raise CheckError(f"chain from {prefix}{start_port} loops at {prefix}{module.instances[target][1]}")
            visited.add(target)
            master, name, _ = module.instances[target]
            nets = pin_nets[target]
            if master in self.modules:
                inner = self.block_chain(master)
                length += inner[0]
                inversions += inner[1]
                for port in inner[2]:
                    if port not in nets:
                        raise CheckError(f"{prefix}{name}: clock port {port} of {master} is not connected")
                    root = self.clock_root(module, nets[port])
                    clocks.add(root or f"{prefix}{name}/{port}")
                net = nets.get("scan_out")
            else:
                output = "QN" if "QN" in nets else "Q"
                if output not in nets or "CLK" not in nets:
                    raise CheckError(f"{prefix}{name}: scan flop {master} has no {output} or CLK connection")
                length += 1
                inversions += output == "QN"
                root = self.clock_root(module, nets["CLK"])
                clocks.add(root or f"{prefix}{name}/CLK")
                net = nets[output]
            if net is None:
                raise CheckError(f"{prefix}{name}: scan output not connected")

    def block_chain(self, master):
        if master not in self.chains:
            module = self.modules[master]
            if "scan_in" not in module.ports or "scan_out" not in module.ports:
                raise CheckError(f"block {master} has no scan_in and scan_out ports")
            length, inversions, clocks, _ = self.chain(module, "scan_in", f"{master}:")
            self.chains[master] = (length, inversions, clocks)
        return self.chains[master]


# SIMULATION

def bench(top, chains, clocks, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    connections = []
    for port in top.ports:
        declared = "[{}:{}] ".format(*top.ranges[port]) if port in top.ranges else ""
        if top.directions.get(port) != "input":
            lines.append(f"  wire {declared}{port};")
        elif port in ("scan_en", "test_mode"):
            lines.append(f"  reg {port} = 1'b1;")
        else:
            lines.append(f"  reg {declared}{port} = '0;")
        connections.append(f"    .{port}({port})")
    half = SHIFT_PERIOD_NS / 2
    for clock in sorted(clocks):
        lines.append(f"  always #{half} {clock} = ~{clock};")
    lines.append(f"  reg [{len(STREAM) - 1}:0] stream = {len(STREAM)}'b{STREAM[::-1]};")
    lines.append("  integer cycle;")
    lines.append("  integer log;")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    outputs = ", ".join(chain["out"] for chain in chains)
    lines += [
        "  initial begin",
        '    log = $fopen("shift.txt", "w");',
        f"    #{SHIFT_PERIOD_NS};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f'      $fwrite(log, "%0d %b\\n", cycle, {{{outputs}}});',
    ]
    for chain in chains:
        lines.append(f"      {chain['in']} = cycle < {len(STREAM)} ? stream[cycle] : 1'b0;")
    lines += [
        f"      #{SHIFT_PERIOD_NS};",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def port_bits(module, base):
    if base in module.ranges:
        return sorted(module.bits(base), key=lambda bit: int(re.search(r"\[(\d+)\]$", bit).group(1)))
    if base in module.ports:
        return [base]
    return []


# The flow stitches the chains in its database, so a database is written out as Verilog.
def netlist_of(path, work, timeout):
    if path.suffix != ".odb":
        return path
    if not path.is_file():
        raise CheckError(f"no database at {path}")
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not installed")
    netlist = work / f"{path.stem}.v"
    script = work / f"{path.stem}_write.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {netlist}\n")
    written = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "3", str(script)],
                             capture_output=True, text=True, timeout=timeout)
    if written.returncode != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write a netlist from {path}: {written.stdout[-300:]}")
    return netlist


def run(arguments):
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")

    netlists = [netlist_of(Path(path), work, arguments.timeout) for path in arguments.netlists]
    models = kit_models(work / "models", flop_delay_ns=0.05)
    modules = read_netlists(netlists)
    top = top_module(modules, arguments.top)
    design = Design(modules, cell_directions(models))
    needed = {master for module in modules.values() for master, _, _ in module.instances}
    extra = []
    if any(master.startswith("fakeram_256x64") for master in needed):
        extra.append(fakeram_model(work / "models/fakeram_256x64.v"))
        design.directions.update(cell_directions(extra))
    missing = sorted(master for master in needed if master not in modules and master not in design.directions)
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:5])}")

    # TRACE
    inputs = port_bits(top, "scan_in")
    outputs = port_bits(top, "scan_out")
    if not inputs or len(inputs) != len(outputs):
        raise CheckError(f"{top.name} has {len(inputs)} scan_in and {len(outputs)} scan_out bits")
    chains = []
    for scan_in in inputs:
        length, inversions, clocks, scan_out = design.chain(top, scan_in)
        expected = scan_in.replace("scan_in", "scan_out")
        if scan_out != expected:
            raise CheckError(f"the chain from {scan_in} ends at {scan_out}, not {expected}")
        if length == 0:
            raise CheckError(f"the chain from {scan_in} holds no flop")
        chains.append({"in": scan_in, "out": scan_out, "length": length, "inverted": inversions % 2, "clocks": sorted(clocks)})
    clocks = {clock for chain in chains for clock in chain["clocks"]}
    unknown = [clock for clock in clocks if clock not in top.ports]
    if unknown:
        raise CheckError(f"cannot trace the clock of {unknown[0]} to a port")
    for name in ("scan_en", "test_mode"):
        if name not in top.ports:
            print(f"note: {top.name} has no {name} port")

    # SIMULATE
    cycles = max(chain["length"] for chain in chains) + len(STREAM) + 2
    (work / "scan_flush_tb.v").write_text(bench(top, chains, clocks, cycles))
    sources = [str(work / "scan_flush_tb.v")] + [str(path.resolve()) for path in netlists]
    sources += [str(path) for path in models + extra]
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", "scan_flush_tb"] + sources,
                              cwd=work, capture_output=True, text=True, timeout=arguments.timeout)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise CheckError(f"iverilog failed, see {work / 'compile.log'}")
    with open(work / "sim.log", "w") as log:
        simulated = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                   timeout=arguments.timeout)
    if simulated.returncode != 0:
        raise CheckError(f"vvp exited with {simulated.returncode}, see {work / 'sim.log'}")

    # COMPARE
    samples = {}
    for line in (work / "shift.txt").read_text().splitlines():
        match = re.fullmatch(r"(\d+) ([01xXzZ]+)", line)
        if not match or len(match.group(2)) != len(chains):
            raise CheckError(f"cannot read simulation output line '{line}'")
        samples[int(match.group(1))] = match.group(2).lower()
    if len(samples) != cycles:
        raise CheckError(f"the simulation gave {len(samples)} of {cycles} cycles")
    failed = 0
    for position, chain in enumerate(chains):
        errors = []
        for offset, bit in enumerate(STREAM):
            expected = str(int(bit) ^ chain["inverted"])
            seen = samples[chain["length"] + offset][position]
            if seen != expected:
                errors.append(f"bit {offset} read {seen} for {expected}")
        polarity = "inverted" if chain["inverted"] else "true"
        verdict = "FAIL" if errors else "PASS"
        failed += bool(errors)
        print(f"{chain['in']} -> {chain['out']}: {' '.join(chain['clocks'])}, length {chain['length']}, {polarity}, "
              f"{verdict}" + (f" ({len(errors)} of {len(STREAM)} bits wrong, first: {errors[0]})" if errors else ""))
    return failed, len(chains)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a gate netlist.")
    parser.add_argument("netlists", nargs="+", help="the stitched netlist or database, then those of its hardened blocks")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan_flush"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()
    try:
        failed, count = run(arguments)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print("CHECK scan_flush FAIL error 0")
        return 1
    print(f"{count - failed} of {count} chains shifted")
    print(f"CHECK scan_flush {'FAIL' if failed else 'PASS'} {failed} 0")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
