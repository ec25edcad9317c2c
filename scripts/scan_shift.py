# Scan shift simulation
import argparse
import fnmatch
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

# Verilator has no unknown value, so each run starts every flop and latch from its own random state.
RUN_SEEDS = (1, 2)
RESET_CYCLES = 4
RUN_LENGTH = 64
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 900
PHYSICAL_CELLS = ("TAPCELL*", "FILLER*", "FILLCELL*", "DECAP*")


def say(message):
    print(f"scan_shift: {message}", flush=True)


class CheckError(Exception):
    pass


# Liberty views

class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "logic"
        self.state = []
        self.group = {}
        self.bus_types = {}
        self.ranges = {}

    def bits(self, pin):
        if pin not in self.ranges:
            return [pin]
        msb, lsb = self.ranges[pin]
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [bit for pin, direction in self.directions.items() if direction == "output" for bit in self.bits(pin)]


def evaluate(expression, values):
    """Evaluate a Liberty boolean expression for the given pin values."""
    python = []
    for token in re.findall(r"[A-Za-z_]\w*|[!*&+|()]|\S", expression):
        if token in values:
            python.append("True" if values[token] else "False")
        elif token == "!":
            python.append(" not ")
        elif token in ("*", "&"):
            python.append(" and ")
        elif token in ("+", "|"):
            python.append(" or ")
        elif token in ("(", ")"):
            python.append(token)
        else:
            raise CheckError(f"cannot evaluate '{expression}' at '{token}'")
    return bool(eval("".join(python)))


def read_liberty(paths, kind_of_cells=None):
    cells = {}
    header = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        depth = 0
        cell = pin = group = bus_type = None
        types = {}
        read = []
        with opener(path, "rt") as lines:
            for line in lines:
                text = line.strip()
                match = header.match(text)
                if match:
                    kind, name = match.groups()
                    if kind == "cell" and depth == 1:
                        cell = cells.setdefault(name, LibraryCell(name))
                        read.append(cell)
                    elif kind == "type" and depth == 1:
                        bus_type = types.setdefault(name, {})
                    elif cell is not None and depth == 2 and kind in ("pin", "bus"):
                        pin = name
                    elif cell is not None and depth == 2 and kind in ("ff", "latch"):
                        cell.kind = kind
                        cell.state = [part.strip() for part in name.split(",")]
                        group = kind
                elif bus_type is not None:
                    match = attribute.match(text)
                    if match and match.group(1) in ("bit_from", "bit_to"):
                        bus_type[match.group(1)] = int(match.group(2))
                elif cell is not None:
                    match = attribute.match(text)
                    if match:
                        key, value = match.groups()
                        if depth == 3 and pin is not None and key in ("direction", "function"):
                            target = cell.directions if key == "direction" else cell.functions
                            target[pin] = value.strip()
                        elif depth == 3 and pin is not None and key == "bus_type":
                            cell.bus_types[pin] = value.strip()
                        elif depth == 3 and group is not None:
                            cell.group[key] = value.strip()
                        elif depth == 2 and key == "clock_gating_integrated_cell":
                            cell.kind = "clock_gate"
                depth += text.count("{") - text.count("}")
                if depth <= 2:
                    pin = group = None
                if depth <= 1:
                    cell = bus_type = None
        if depth != 0:
            raise CheckError(f"{path} ends inside a group")
        if not read:
            raise CheckError(f"{path} holds no cell")

        # Resolve bus widths and mark the cells of this view
        for cell in read:
            for pin, name in cell.bus_types.items():
                width = types.get(name)
                if width is None or len(width) != 2:
                    raise CheckError(f"{path}: {cell.name} bus {pin} has no type {name}")
                cell.ranges[pin] = (width["bit_from"], width["bit_to"])
            if kind_of_cells is not None:
                cell.kind = kind_of_cells
    return cells


def output_polarity(cell, pin, data_pin, fixed):
    """Return 0 if the output follows the data pin, 1 if it inverts it."""
    outputs = []
    for value in (0, 1):
        values = dict(fixed)
        values[data_pin] = value
        if cell.kind == "logic":
            outputs.append(evaluate(cell.functions[pin], values))
            continue
        expression = cell.group.get("next_state" if cell.kind == "ff" else "data_in")
        state = evaluate(expression, values)
        outputs.append(evaluate(cell.functions[pin], {cell.state[0]: state, cell.state[1]: not state}))
    if outputs == [False, True]:
        return 0
    if outputs == [True, False]:
        return 1
    raise CheckError(f"{cell.name} pin {pin} does not follow {data_pin}")


def scan_role(cell, pin):
    """Classify a cell output on a chain as (role, data pin, inversion)."""
    if pin not in cell.functions:
        raise CheckError(f"{cell.name} pin {pin} has no function")
    inputs = cell.inputs()
    if cell.kind == "ff" and "SI" in inputs and "SE" in inputs:
        fixed = {name: 0 for name in inputs}
        fixed["SE"] = 1
        return "flop", "SI", output_polarity(cell, pin, "SI", fixed)
    if cell.kind == "latch":
        data = cell.group.get("data_in", "")
        if data not in inputs:
            raise CheckError(f"{cell.name} has no plain data pin")
        return "latch", data, output_polarity(cell, pin, data, {})
    if cell.kind == "logic" and len(inputs) == 1:
        return "repeater", inputs[0], output_polarity(cell, pin, inputs[0], {})
    raise CheckError(f"{cell.name} is neither a scan flop, a latch, a buffer nor an inverter")


def scan_multiplexer(design, module, instance):
    """Return the AO22 that the layout puts on the D pin of a flop without scan, or None."""
    cell = design.library.get(instance.cell)
    if cell is None or cell.kind != "ff" or "SI" in cell.inputs():
        return None
    driver = module.drivers.get(instance.bits.get("D"))
    if driver is None or driver[0] != "instance" or not driver[1].cell.startswith("AO22"):
        return None
    return driver[1]


# Netlists

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}
        self.bits = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(value):
    """Expand a sized constant into one entry per bit, MSB first."""
    size, literal = value.split("'")
    radix, digits = literal[0].lower(), literal[1:].replace("_", "").lower()
    if radix == "b":
        binary = digits
    elif radix == "h":
        binary = "".join(digit * 4 if digit in "xz" else f"{int(digit, 16):04b}" for digit in digits)
    else:
        binary = f"{int(digits):b}"
    width = int(size) if size else len(binary)
    binary = binary.rjust(width, "0")[-width:]
    return [f"'{bit}" for bit in binary]


class Stream:
    """Verilog tokens with one token of look-ahead."""

    def __init__(self, text, path):
        self.source = self.split(text)
        self.pending = []
        self.path = path

    @staticmethod
    def split(text):
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, comment, symbol = match.groups()
            if comment:
                continue
            if escaped is not None:
                yield "name", escaped, match.start()
            elif word is not None:
                yield "name", word, match.start()
            elif constant is not None:
                yield "constant", constant, match.start()
            elif number is not None:
                yield "number", number, match.start()
            else:
                yield "symbol", symbol, match.start()

    def take(self):
        if self.pending:
            return self.pending.pop()
        item = next(self.source, None)
        if item is None:
            raise CheckError(f"{self.path} ends inside a statement")
        return item

    def statement(self):
        """Return the first token of the next statement, or None at the end of the file."""
        if self.pending:
            return self.pending.pop()
        return next(self.source, None)

    def peek(self):
        item = self.take()
        self.pending.append(item)
        return item

    def expect(self, symbol):
        kind, value, _ = self.take()
        if value != symbol:
            raise CheckError(f"{self.path}: '{symbol}' expected, '{value}' found")

    def number(self):
        kind, value, _ = self.take()
        if kind != "number":
            raise CheckError(f"{self.path}: number expected, '{value}' found")
        return int(value)


def read_net(stream, module):
    """Read a net expression as a list of bit names, MSB first."""
    kind, value, _ = stream.take()
    if value == "{":
        bits = []
        while True:
            if stream.peek()[1] == "}":
                stream.take()
                return bits
            bits.extend(read_net(stream, module))
            kind, value, _ = stream.take()
            if value == "}":
                return bits
            if value != ",":
                raise CheckError(f"{module.name}: ',' expected in a concatenation, '{value}' found")
    if kind == "constant":
        return constant_bits(value)
    if kind != "name":
        raise CheckError(f"{module.name}: unexpected '{value}' in a connection")
    if stream.peek()[1] != "[":
        return module.bits(value)
    stream.take()
    msb = stream.number()
    kind, separator, _ = stream.take()
    if separator == "]":
        return [f"{value}[{msb}]"]
    if separator != ":":
        raise CheckError(f"{module.name}: unexpected '{separator}' in a select of {value}")
    lsb = stream.number()
    stream.expect("]")
    step = -1 if msb >= lsb else 1
    return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]


def read_declaration(stream, module, direction):
    span = None
    while True:
        kind, value, _ = stream.take()
        if value == ";":
            return
        if value == "[":
            msb = stream.number()
            stream.expect(":")
            lsb = stream.number()
            stream.expect("]")
            span = (msb, lsb)
        elif kind == "name":
            if span is not None:
                module.ranges[value] = span
            if direction != "wire" and value not in module.ports:
                module.ports[value] = direction
                module.order.append(value)
        elif value != ",":
            raise CheckError(f"{module.name}: unexpected '{value}' in a declaration")


def read_instance(stream, module, cell, start):
    kind, name, _ = stream.take()
    if kind != "name":
        raise CheckError(f"{module.name}: cannot read the instance of {cell} ('{name}')")
    instance = Instance(cell, name, start, None)
    stream.expect("(")
    while True:
        kind, value, position = stream.take()
        if value == ")":
            break
        if value == ",":
            continue
        if value != ".":
            raise CheckError(f"{module.name}: {name} has a connection by order, which is not read")
        _, pin, _ = stream.take()
        stream.expect("(")
        if stream.peek()[1] == ")":
            bits = []
        else:
            bits = read_net(stream, module)
        stream.expect(")")
        instance.pins[pin] = bits
    kind, value, position = stream.take()
    if value != ";":
        raise CheckError(f"{module.name}: ';' expected after {name}, '{value}' found")
    instance.end = position + 1
    return instance


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    modules = {}
    stream = Stream(text, path)
    module = None
    while True:
        item = stream.statement()
        if item is None:
            break
        kind, value, start = item
        if value == "module":
            _, name, _ = stream.take()
            module = modules[name] = Module(name)
            while stream.take()[1] != ";":
                pass
        elif value == "endmodule":
            module = None
        elif module is None:
            raise CheckError(f"{path}: '{value}' outside a module")
        elif value in ("input", "output", "inout", "wire"):
            read_declaration(stream, module, value)
        elif value == "assign":
            target = read_net(stream, module)
            stream.expect("=")
            source = read_net(stream, module)
            stream.expect(";")
            if len(target) != len(source):
                raise CheckError(f"{module.name}: assign widths differ ({target[0]})")
            module.assigns.extend(zip(target, source))
        elif kind == "name":
            module.instances.append(read_instance(stream, module, value, start))
        else:
            raise CheckError(f"{module.name}: unexpected '{value}'")
    if module is not None:
        raise CheckError(f"{path}: module {module.name} has no endmodule")
    return modules, text


def physical(cell):
    return any(fnmatch.fnmatch(cell, pattern) for pattern in PHYSICAL_CELLS)


class Design:
    def __init__(self, library):
        self.library = library
        self.modules = {}
        self.texts = {}

    def add(self, path):
        modules, text = read_netlist(path)
        for name, module in modules.items():
            known = self.modules.get(name)

            # Keep a block's netlist over an empty declaration of it in the level above
            if known is not None and (known.instances or known.assigns):
                if module.instances or module.assigns:
                    raise CheckError(f"module {name} is defined in {self.texts[name][0]} and in {path}")
                continue
            self.modules[name] = module
            self.texts[name] = (path, text)

    def pin_bits(self, instance):
        """Map an instance's connections to single-bit pin names."""
        block = self.modules.get(instance.cell) or self.library.get(instance.cell)
        if block is None:
            raise CheckError(f"{instance.name} is an instance of {instance.cell}, which no netlist or Liberty view holds")
        mapped = {}
        for pin, bits in instance.pins.items():
            names = block.bits(pin)
            if bits and len(names) != len(bits):
                raise CheckError(f"{instance.name} pin {pin} has {len(bits)} bits, {block.name} {len(names)}")
            mapped.update(zip(names, bits))
        return mapped

    def index(self, module):
        """Find the driver of every net of a module."""
        drivers = module.drivers
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", bit)
        for target, source in module.assigns:
            drivers[target] = ("const", source) if source.startswith("'") else ("assign", source)
        for instance in module.instances:
            if physical(instance.cell) and not instance.pins and instance.cell not in self.library:
                continue
            instance.bits = self.pin_bits(instance)
            if instance.cell in self.modules:
                block = self.modules[instance.cell]
                outputs = [bit for port, direction in block.ports.items() if direction == "output"
                           for bit in block.bits(port)]
            elif instance.cell in self.library:
                outputs = self.library[instance.cell].outputs()
            else:
                continue
            for pin in outputs:
                net = instance.bits.get(pin)
                if net is not None and not net.startswith("'"):
                    drivers[net] = ("instance", instance, pin)

    def trace(self, module, net, prefix, elements):
        """Walk back from a net to an input port, collecting (prefix, instance, role) in reverse order."""
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"loop through {prefix}{net}")
            seen.add(net)
            driver = module.drivers.get(net)
            if driver is None:
                raise CheckError(f"{prefix}{net} has no driver")
            if driver[0] == "port":
                return net, inversions
            if driver[0] == "const":
                raise CheckError(f"{prefix}{net} is tied to {driver[1][1:]}")
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            if instance.cell in self.modules:
                block = self.modules[instance.cell]
                port, inner = self.trace(block, pin, f"{prefix}{instance.name}/", elements)
                inversions += inner
                net = instance.bits.get(port)
                if net is None:
                    raise CheckError(f"{prefix}{instance.name} pin {port} is open")
                continue
            # A flop cleared by a reset pin shifts through the multiplexer on its D pin
            multiplexer = scan_multiplexer(self, module, instance)
            if multiplexer is not None:
                cell = self.library[instance.cell]
                elements.append((prefix, instance, "flop"))
                inversions += output_polarity(cell, pin, "D", {name: 1 for name in cell.inputs()})
                net = multiplexer.bits.get("B1")
                if net is None or net.startswith("'"):
                    raise CheckError(f"{prefix}{multiplexer.name} pin B1 is {'open' if net is None else 'tied'}")
                continue
            role, data, inverts = scan_role(self.library[instance.cell], pin)
            elements.append((prefix, instance, role))
            inversions += inverts
            net = instance.bits.get(data)
            if net is None or net.startswith("'"):
                raise CheckError(f"{prefix}{instance.name} pin {data} is {'open' if net is None else 'tied'}")


def scan_flops(design, module, prefix=""):
    """List every scan flop under a module with its hierarchical prefix."""
    found = []
    for instance in module.instances:
        if instance.cell in design.modules:
            found.extend(scan_flops(design, design.modules[instance.cell], f"{prefix}{instance.name}/"))
            continue
        cell = design.library.get(instance.cell)
        if cell is not None and cell.kind == "ff" and ("SI" in cell.inputs() or scan_multiplexer(design, module, instance)):
            found.append((prefix, instance))
    return found


def plain_flops(design, module, prefix=""):
    found = []
    for instance in module.instances:
        if instance.cell in design.modules:
            found.extend(plain_flops(design, design.modules[instance.cell], f"{prefix}{instance.name}/"))
            continue
        cell = design.library.get(instance.cell)
        if cell is not None and cell.kind == "ff" and "SI" not in cell.inputs() \
                and not scan_multiplexer(design, module, instance):
            found.append(f"{prefix}{instance.name}")
    return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = 0
        self.inversions = 0
        self.source = None
        self.problems = []

    def length(self):
        return len(self.flops)


def trace_chains(design, top):
    width = len(top.bits("scan_out"))
    if width == 0 or "scan_in" not in top.ports:
        raise CheckError(f"{top.name} has no scan ports")
    chains = []
    for index in range(width):
        chain = Chain(index)
        elements = []
        try:
            chain.source, chain.inversions = design.trace(top, f"scan_out[{index}]", "", elements)
        except CheckError as error:
            chain.problems.append(f"cannot be traced: {error}")
            chains.append(chain)
            continue
        elements.reverse()
        chain.flops = [(prefix, instance) for prefix, instance, role in elements if role == "flop"]
        chain.latches = sum(1 for element in elements if element[2] == "latch")
        if chain.source != f"scan_in[{index}]":
            chain.problems.append(f"starts at {chain.source}, not scan_in[{index}]")
        if not chain.flops:
            chain.problems.append("holds no flop")
        chains.append(chain)
    return chains


# Simulation files

CLOCK_GATE_MODEL = """module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

"""


def macro_model(cell):
    """Write an SRAM as its ports alone, with its outputs held low.

    Shift mode never samples the flops' data inputs, so the read data needs no model.
    """
    lines = [f"module {cell.name} ("]
    declarations = []
    for pin, direction in cell.directions.items():
        span = f"[{cell.ranges[pin][0]}:{cell.ranges[pin][1]}] " if pin in cell.ranges else ""
        declarations.append(f"  {direction} {span}{pin}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines += [f"  assign {pin} = '0;" for pin in cell.directions if cell.directions[pin] == "output"]
    lines += ["endmodule", "", ""]
    return "\n".join(lines)


def write_cell_models(work, liberty, design, used):
    """Build logic and register models from the Liberty views, and write the cells they lack."""
    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty)
    script += f"write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"yosys could not build the cell models: {result.stderr.strip()[-400:]}")
    with open(models) as handle:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))

    extra = os.path.join(work, "extra_cells.v")
    missing = []
    with open(extra, "w") as handle:
        handle.write("// Clock gate, SRAM and physical-only cell models\n\n")
        for cell in sorted(used - modelled):
            library_cell = design.library.get(cell)
            if library_cell is not None and library_cell.kind == "clock_gate":
                if sorted(library_cell.inputs() + library_cell.outputs()) != ["CLK", "ENA", "GCLK", "SE"]:
                    raise CheckError(f"clock gate {cell} has unexpected pins")
                handle.write(CLOCK_GATE_MODEL.format(name=cell))
            elif library_cell is not None and library_cell.kind == "macro":
                handle.write(macro_model(library_cell))
            elif physical(cell):
                handle.write(f"module {cell} ();\nendmodule\n\n")
            else:
                missing.append(cell)
    return [models, extra], missing


def write_testbench(work, top, clocks, stimulus_path, response_path, cycles):
    width = len(top.bits("scan_in"))
    resets = [port for port, direction in top.ports.items() if direction == "input" and port.endswith("rst_n")]
    for clock in clocks:
        if top.ports.get(clock) != "input":
            raise CheckError(f"{top.name} has no clock input {clock}")
    fixed = set(clocks) | set(resets) | {"scan_enable", "test_mode", "scan_in"}
    for name in ("scan_enable", "test_mode"):
        if top.ports.get(name) != "input":
            raise CheckError(f"{top.name} has no input {name}")

    lines = [
        f"// Generated by scripts/scan_shift.py: scan shift testbench for {top.name}",
        "module scan_shift_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int RESET_CYCLES = {RESET_CYCLES};",
        "",
    ]
    for name in clocks + resets + ["scan_enable", "test_mode"]:
        lines.append(f"  logic {name} = 1'b0;")
    lines += [
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] stimulus [0:CYCLES-1];",
        "  integer response;",
        "",
        "  // shift clocks at 100 MHz",
        "  always #5 begin",
    ]
    lines += [f"    {clock} = ~{clock};" for clock in clocks]
    lines += ["  end", "", f"  {top.name} dut ("]
    connections = []
    for port in top.order:
        direction = top.ports[port]
        if port in fixed or port == "scan_out":
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    lines += [
        "  initial begin",
        f"    $readmemh(\"{stimulus_path}\", stimulus);",
        f"    response = $fopen(\"{response_path}\", \"w\");",
        "",
        "    // reset in test mode",
        "    test_mode = 1'b1;",
        "    repeat (RESET_CYCLES) @(negedge " + clocks[0] + ");",
    ]
    lines += [f"    {reset} = 1'b1;" for reset in resets]
    lines += [
        "",
        "    // shift one bit per cycle and record scan_out after each rising edge",
        "    scan_enable = 1'b1;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        f"      @(negedge {clocks[0]});",
        "      $fwrite(response, \"%b\\n\", scan_out);",
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def patterns(chains, cycles):
    """Give each chain runs of 0 and 1, then its own pseudo-random bits."""
    bits = {}
    for chain in chains:
        generator = random.Random(1000 + chain.index)
        head = "0" * RUN_LENGTH + "1" * RUN_LENGTH
        tail = "".join(generator.choice("01") for _ in range(cycles - len(head)))
        bits[chain.index] = head + tail
    return bits


def write_stimulus(path, bits, width, cycles):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            value = 0
            for index, pattern in bits.items():
                if pattern[cycle] == "1":
                    value |= 1 << index
            handle.write(f"{value:0{(width + 3) // 4}x}\n")


def read_response(path, width, cycles):
    if not os.path.isfile(path):
        raise CheckError(f"the simulation wrote no {path}")
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        raise CheckError(f"{path} holds {len(lines)} cycles, {cycles} expected")
    columns = {}
    for index in range(width):
        columns[index] = "".join(line[width - 1 - index] for line in lines)
    return columns


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def expected_output(pattern, length, inversions, cycles):
    """scan_out after rising edge t carries the bit shifted in at edge t - length + 1."""
    window = pattern[:cycles - length + 1]
    return invert(window) if inversions % 2 else window


def explain(observed, bits, cycles, minimum):
    """Name the input, length and polarity that would explain an output."""
    for index, pattern in bits.items():
        for length in range(1, cycles - minimum + 2):
            window = observed[length - 1:]
            for polarity in (0, 1):
                if expected_output(pattern, length, polarity, cycles) == window:
                    sense = "inverted" if polarity else "not inverted"
                    return f"it matches scan_in[{index}] through {length} flops, {sense}"
    return "it matches no chain from any scan input"


def compare(chain, observed, bits, cycles):
    length = chain.length()
    expected = expected_output(bits[chain.index], length, chain.inversions, cycles)
    window = observed[length - 1:]
    unknown = sum(1 for bit in window if bit not in "01")
    if unknown:
        return f"{unknown} unknown bits at scan_out[{chain.index}]"
    wrong = [cycle for cycle, (got, want) in enumerate(zip(window, expected)) if got != want]
    if not wrong:
        return None
    first = wrong[0] + length - 1
    hint = explain(observed, bits, cycles, RUN_LENGTH * 2)
    return f"{len(wrong)} of {len(expected)} bits differ, the first after edge {first}; {hint}"


# Simulator

def build_simulator(work, sources, jobs, blocks):
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)

    # Keep each hardened block a module of its own, so that its copies share one model
    control = os.path.join(work, "scan_shift.vlt")
    with open(control, "w") as handle:
        handle.write("`verilator_config\n")
        handle.writelines(f'no_inline -module "{block}"\n' for block in blocks)
    sources = [control] + sources

    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_shift_tb",
               "--Mdir", build, "-o", "scan_shift_sim", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
               "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the Verilator build ran past {BUILD_TIMEOUT_S} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-1500:]
        raise CheckError(f"the Verilator build failed, see {log}:\n{tail}")
    return os.path.abspath(os.path.join(build, "scan_shift_sim"))


def run_simulator(binary, work, seed):
    log = os.path.join(work, f"run_seed{seed}.log")
    command = [binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation with seed {seed} ran past {RUN_TIMEOUT_S} s")
    if result.returncode != 0:
        raise CheckError(f"the simulation with seed {seed} failed, see {log}")


# Broken-chain copy

def break_chains(design, top, chains, work, kind):
    """Break a copy of the level's netlist in the middle of its own chains and name the chains hit."""
    own = []
    for chain in chains:
        flops = [instance for prefix, instance in chain.flops if prefix == ""]
        if len(flops) >= 3 and not chain.problems:
            own.append((chain, flops[len(flops) // 2]))
    needed = 2 if kind == "cross" else 1
    if len(own) < needed:
        raise CheckError(f"{top.name} has fewer than {needed} chains of its own flops to break")
    path, text = design.texts[top.name]
    pattern = re.compile(r"\.(SI|SE)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")

    def connection(instance, pin):
        for match in pattern.finditer(text, instance.start, instance.end):
            if match.group(1) == pin:
                return match
        raise CheckError(f"cannot find the {pin} pin of {instance.name}")

    # Tie the scan enable of one flop low, or swap the scan inputs of two flops
    if kind == "enable":
        chain, flop = own[0]
        match = connection(flop, "SE")
        edits = [(match.start(2), match.end(2), "1'b0")]
        broken = [chain.index]
        say(f"break: tied the SE pin of {flop.name} (chain {chain.index}) low")
    else:
        (first_chain, first), (second_chain, second) = own[:2]
        first_input, second_input = connection(first, "SI"), connection(second, "SI")
        edits = [(first_input.start(2), first_input.end(2), second_input.group(2).rstrip() + " "),
                 (second_input.start(2), second_input.end(2), first_input.group(2).rstrip() + " ")]
        broken = [first_chain.index, second_chain.index]
        say(f"break: swapped the SI nets of {first.name} (chain {first_chain.index}) "
            f"and {second.name} (chain {second_chain.index})")

    # Write the broken copy
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    copy = os.path.join(work, os.path.basename(path).replace(".v", f"_broken_{kind}.v"))
    with open(copy, "w") as handle:
        handle.write("".join(pieces))
    say(f"break: wrote {copy}")
    return copy, broken


def load_design(library, netlists):
    design = Design(library)
    for path in netlists:
        say(f"reading {path}")
        design.add(path)
    for module in design.modules.values():
        design.index(module)
    return design


# Main check

def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="final netlist of a hardened block")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty views")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="SRAM Liberty views")
    parser.add_argument("--clock", nargs="+", required=True, help="clock inputs of the level")
    parser.add_argument("--skip", nargs="*", default=[], help="name patterns of flops kept off the chains")
    parser.add_argument("--top", required=True, help="module name of the level")
    parser.add_argument("--work", required=True, help="folder for generated files and the simulator")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs")
    parser.add_argument("--break", dest="broken", choices=("enable", "cross"),
                        help="break a copy of the netlist and pass only if the broken chains fail")
    options = parser.parse_args()
    started = time.time()
    os.makedirs(options.work, exist_ok=True)

    # Read the libraries and netlists
    say(f"reading {len(options.liberty)} cell and {len(options.macro_liberty)} SRAM Liberty views")
    library = read_liberty(options.liberty)
    library.update(read_liberty(options.macro_liberty, "macro"))
    netlists = options.block + [options.netlist]
    design = load_design(library, netlists)
    if options.top not in design.modules:
        raise CheckError(f"{options.netlist} holds no module {options.top}")
    top = design.modules[options.top]

    # Break a copy for the self-test
    netlist = options.netlist
    broken = []
    if options.broken:
        netlist, broken = break_chains(design, top, trace_chains(design, top), options.work, options.broken)
        netlists = options.block + [netlist]
        design = load_design(library, netlists)
        top = design.modules[options.top]

    # Trace the chains
    chains = trace_chains(design, top)
    flops = scan_flops(design, top)
    on_chains = {(prefix, instance.name) for chain in chains for prefix, instance in chain.flops}
    off_chains = [f"{prefix}{instance.name}" for prefix, instance in flops if (prefix, instance.name) not in on_chains]
    plain = plain_flops(design, top)
    unskipped = [name for name in plain
                 if not any(fnmatch.fnmatch(name.split("/")[-1], pattern) for pattern in options.skip)]
    for chain in chains:
        detail = "; ".join(chain.problems) if chain.problems else ""
        say(f"chain {chain.index}: {chain.length()} flops, {chain.inversions} inversions, "
            f"{chain.latches} lockup latches, from {chain.source} {detail}".rstrip())
    say(f"{len(on_chains)} of {len(flops)} scan flops on the chains, "
        f"{len(plain)} flops without scan ({len(plain) - len(unskipped)} of them kept off on purpose)")

    # Write the patterns and the testbench
    traced = [chain for chain in chains if chain.flops]
    if not traced:
        raise CheckError("no chain could be traced")
    longest = max(chain.length() for chain in traced)
    cycles = 2 * longest + 3 * RUN_LENGTH
    width = len(top.bits("scan_in"))
    if width != len(chains):
        raise CheckError(f"{top.name} has {width} scan inputs and {len(chains)} scan outputs")
    bits = patterns(chains, cycles)
    stimulus = os.path.join(options.work, "stimulus.hex")
    write_stimulus(stimulus, bits, width, cycles)
    used = set()
    for module in design.modules.values():
        used.update(instance.cell for instance in module.instances if instance.cell not in design.modules)
    sources, missing = write_cell_models(options.work, options.liberty, design, used)
    if missing:
        raise CheckError(f"no model for {len(missing)} cells, such as {missing[0]}")
    testbench = write_testbench(options.work, top, options.clock, "stimulus.hex", "response_seed.txt", cycles)
    say(f"shifting {cycles} cycles: {RUN_LENGTH} zeros, {RUN_LENGTH} ones, then pseudo-random bits")

    # Build the simulator
    say(f"building the simulator with Verilator ({options.jobs} jobs)")
    blocks = sorted({name for name in design.modules if design.texts[name][0] != netlist})
    binary = build_simulator(options.work, sources + netlists + [testbench], options.jobs, blocks)
    say(f"built in {time.time() - started:.0f} s")

    # Shift from two random start states
    failures = {chain.index: list(chain.problems) for chain in chains}
    simulated = {chain.index: False for chain in chains}
    if off_chains:
        failures["coverage"] = [f"{len(off_chains)} scan flops on no chain, such as {off_chains[0]}"]
    if unskipped:
        failures["flops"] = [f"{len(unskipped)} flops without scan, such as {unskipped[0]}"]
    for seed in RUN_SEEDS:
        say(f"simulating from random start state {seed}")
        response = os.path.join(options.work, f"response_seed{seed}.txt")
        for stale in (response, os.path.join(options.work, "response_seed.txt")):
            if os.path.exists(stale):
                os.remove(stale)
        run_simulator(binary, options.work, seed)
        os.replace(os.path.join(options.work, "response_seed.txt"), response)
        observed = read_response(response, width, cycles)
        for chain in traced:
            problem = compare(chain, observed[chain.index], bits, cycles)
            if problem:
                failures[chain.index].append(f"start state {seed}: {problem}")
                simulated[chain.index] = True

    # Report
    print()
    print(f"{'chain':>5} {'from':>12} {'flops':>6} {'inversions':>10} {'latches':>7}  result")
    for chain in chains:
        result = "PASS" if not failures[chain.index] else "FAIL"
        print(f"{chain.index:>5} {str(chain.source):>12} {chain.length():>6} {chain.inversions:>10} "
              f"{chain.latches:>7}  {result}")
    print()
    failed = [key for key, problems in failures.items() if problems]
    for key in failed:
        for problem in failures[key]:
            label = f"chain {key}" if isinstance(key, int) else key
            print(f"FAIL {label}: {problem}")
    passed = len([chain for chain in chains if not failures[chain.index]])
    say(f"{options.top}: {passed} of {len(chains)} chains shift, in {time.time() - started:.0f} s")

    # The self-test passes only when the simulation itself catches every broken chain
    if options.broken:
        caught = sorted(index for index in broken if simulated[index])
        others = sorted(key for key in failed if key not in broken)
        say(f"break: the simulation caught chains {caught} of the broken {broken}, other failures {others}")
        if caught == sorted(broken) and not others:
            say("PASS: the broken chains fail")
            return 0
        say("FAIL: the broken netlist was not caught as expected")
        return 1
    if failed:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
