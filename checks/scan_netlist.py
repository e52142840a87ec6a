# Netlists and tool runs for the own checks

import os
import re
import subprocess
import time

KIT_MODELS = "platforms/asap7/verilog/stdcell"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/|`(?:timescale|celldefine|endcelldefine|default_nettype|resetall)\b[^\n]*)"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>\(\*|\*\)|[()\[\]{}:;,.=#])"
    r"|(?P<other>.)",
    re.S)

TYPE_WORDS = {"wire", "logic", "reg", "signed", "var"}


class NetlistError(Exception):
    pass


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def run(command, log_path, timeout):
    say(f"run: {' '.join(command[:3])} ... > {log_path}")
    start = time.time()
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")
        except OSError as error:
            raise CheckError(f"{command[0]} cannot run: {error}")
    seconds = time.time() - start
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} failed with status {result.returncode}, see {log_path}")
    say(f"run: done in {seconds:.0f} s")
    return seconds


def netlist_from(view, name, folder, timeout):
    """Return a Verilog netlist of a view, written by OpenROAD from a database if needed."""
    if not os.path.isfile(view):
        raise CheckError(f"{view} is missing")
    if view.endswith(".v"):
        return view
    if not view.endswith(".odb"):
        raise CheckError(f"{view} is neither a netlist (.v) nor a database (.odb)")
    netlist = os.path.join(folder, f"{name}.v")
    script = os.path.join(folder, f"{name}_write.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(view)}}}\nwrite_verilog {{{os.path.abspath(netlist)}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(folder, f"{name}_write.log"), timeout)
    return netlist


def normal_name(kind, value):
    """Keep the backslash of an escaped name unless the name is a plain identifier."""
    if kind == "escaped" and not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", value):
        return "\\" + value
    return value


def base_cell(cell_type):
    return VT_SUFFIX.sub("", cell_type)


def is_kit_cell(cell_type):
    return VT_SUFFIX.search(cell_type) is not None


def cell_role(cell_type):
    """Classify a kit cell by its name: flop, latch, clock gate, buffer, inverter or logic."""
    if not is_kit_cell(cell_type):
        return "other"
    name = base_cell(cell_type)
    if re.match(r"SDF[HL]x", name):
        return "scan_flop"
    if re.match(r"DFF", name):
        return "flop"
    if re.match(r"D[HL]Lx", name):
        return "latch"
    if name.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(BUFx|HB\dx)", name):
        return "buffer"
    if re.match(r"(INVx|CKINVDCx)", name):
        return "inverter"
    return "logic"


def tokens(text, path):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        yield kind, match.group(kind), match.start(), match.end()


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Expand a declared net or port into its bits, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self):
        for port in self.port_order:
            for bit in self.bits(port):
                yield port, bit


class Instance:
    __slots__ = ("cell", "name", "pins", "start", "end", "type_end")

    def __init__(self, cell, name, start, type_end):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = None
        self.type_end = type_end


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.stream = tokens(text, path)
        self.ahead = None
        self.advance()

    def advance(self):
        self.ahead = next(self.stream, None)

    def where(self):
        position = self.ahead[2] if self.ahead else len(self.text)
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def fail(self, message):
        raise NetlistError(f"{self.where()}: {message}")

    def peek(self):
        return self.ahead[1] if self.ahead else None

    def take(self, expected=None):
        if self.ahead is None:
            self.fail(f"file ends, expected {expected or 'more'}")
        kind, value, start, end = self.ahead
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.advance()
        return kind, value, start, end

    def identifier(self):
        kind, value, _, _ = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {value!r}")
        return value

    def net_name(self):
        kind, value, _, _ = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {value!r}")
        return normal_name(kind, value)

    def skip_attributes(self):
        while self.peek() == "(*":
            while self.take()[1] != "*)":
                pass

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self):
        found = []
        while self.ahead is not None:
            self.skip_attributes()
            if self.take()[1] != "module":
                self.fail("expected module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.identifier(), self.path)
        self.take("(")
        while self.peek() != ")":
            module.port_order.append(self.net_name())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            self.skip_attributes()
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout"):
                self.declaration(module, word)
            elif word in ("wire", "supply0", "supply1", "tri"):
                self.declaration(module, None)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module, direction):
        self.take()
        while self.peek() in TYPE_WORDS:
            self.take()
        declared = None
        if self.peek() == "[":
            declared = self.range()
        while True:
            name = self.net_name()
            if declared is not None:
                module.ranges[name] = declared
            if direction is not None:
                module.ports[name] = direction
            if self.peek() == ";":
                self.take(";")
                return
            self.take(",")

    def expression(self, module):
        """Read a connection and return its bits, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == "}":
                    self.take("}")
                    return bits
                self.take(",")
        kind, value, _, _ = self.take()
        if kind == "constant":
            width, _, digits = value.partition("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "").lower()
            if base != "b":
                if not set(digits) <= set("0123456789abcdef"):
                    self.fail(f"cannot expand constant {value}")
                digits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
            count = int(width) if width else len(digits)
            digits = digits.rjust(count, "0" if digits[0] in "01" else digits[0])[-count:]
            return [f"1'b{digit}" for digit in digits]
        if kind not in ("name", "escaped"):
            self.fail(f"unexpected {value!r} in a connection")
        value = normal_name(kind, value)
        if self.peek() == "[" and kind == "name":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail("assign with unequal widths")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        kind, cell, start, type_end = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"unexpected {cell!r}")
        if self.peek() == "#":
            self.fail(f"parameters on {cell} are not supported")
        instance = Instance(cell, self.identifier(), start, type_end)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        instance.end = self.take(";")[3]
        module.instances.append(instance)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return text, Parser(text, path).modules()


def read_port_directions(path):
    """Read pin directions from the module headers and declarations of a Verilog model."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    pins = None
    direction = None
    expect_name = False
    depth = 0
    for kind, value, _, _ in tokens(text, path):
        if value == "module":
            pins = {}
            direction = None
            expect_name = True
        elif pins is None:
            continue
        elif expect_name:
            cells[value] = pins
            expect_name = False
        elif value == "endmodule":
            pins = None
        elif value in ("input", "output", "inout"):
            direction = value
        elif value == "[":
            depth += 1
        elif value == "]":
            depth -= 1
        elif value in (";", ")") and depth == 0:
            direction = None
        elif direction and depth == 0 and kind in ("name", "escaped") and value not in TYPE_WORDS:
            pins[value] = direction
    return cells


class Design:
    """Modules of one or more netlists, with the pin directions of every cell."""

    def __init__(self, netlists, model_files):
        self.texts = {}
        self.modules = {}
        for path in netlists:
            text, modules = read_netlist(path)
            self.texts[path] = text
            for module in modules:
                if module.name in self.modules:
                    raise NetlistError(f"module {module.name} is defined twice")
                self.modules[module.name] = module
        self.cells = {}
        for path in model_files:
            for name, pins in read_port_directions(path).items():
                self.cells.setdefault(base_cell(name) if is_kit_cell(name) else name, pins)
        self.graphs = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        pins = self.cells.get(base_cell(cell) if is_kit_cell(cell) else cell)
        if pins is None:
            raise NetlistError(f"no model gives the pins of {cell}")
        if pin not in pins:
            raise NetlistError(f"{cell} has no pin {pin}")
        return pins[pin]

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self, self.modules[name])
        return self.graphs[name]


class Graph:
    """Drivers and loads of every net of one module, with assigns merged."""

    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.output_ports = {}
        self.input_ports = {}
        for port, bit in module.port_bits():
            direction = module.ports.get(port)
            if direction == "output":
                self.output_ports.setdefault(self.find(bit), []).append(bit)
            elif direction == "input":
                self.input_ports[self.find(bit)] = bit
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                direction = design.pin_direction(instance.cell, pin)
                target = self.drivers if direction == "output" else self.loads
                for number, bit in zip(self.bit_numbers(instance, pin), bits):
                    target.setdefault(self.find(bit), []).append((instance, pin, number))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def bit_numbers(self, instance, pin):
        """Number the bits of a connection by the range that the instantiated module declares."""
        count = len(instance.pins[pin])
        block = self.design.modules.get(instance.cell)
        if block is None or pin not in block.ranges:
            return list(range(count - 1, -1, -1))
        msb, lsb = block.ranges[pin]
        if abs(msb - lsb) + 1 != count:
            raise NetlistError(f"{instance.name}.{pin} connects {count} bits to a port of {abs(msb - lsb) + 1}")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def net(self, instance, pin, number=0):
        bits = instance.pins.get(pin) or []
        for bit_number, bit in zip(self.bit_numbers(instance, pin), bits):
            if bit_number == number:
                return self.find(bit)
        return None


def kit_model_files(flow_home):
    folder = os.path.join(flow_home, KIT_MODELS)
    files = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                   if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not files:
        raise NetlistError(f"no cell models in {folder}")
    return files


def shift_cone(design, top, scan_out="scan_out"):
    """Name the cells that shifting can depend on, for each module under top.

    These are the flops and blocks, the clock gates, and the fan-in of every
    pin of theirs but D and the gate enable, and of the scan outputs.
    Functional logic feeds only D pins and gate enables, and scan_en
    overrides both.
    """
    kept = {}
    needed_ports = {}

    def visit(name):
        if name in kept:
            return
        module = design.modules[name]
        graph = design.graph(name)
        keep = set()
        ports = set()
        stack = []
        for instance in module.instances:
            role = cell_role(instance.cell)
            if instance.cell in design.modules:
                visit(instance.cell)
                pins = needed_ports[instance.cell]
            elif role in ("scan_flop", "flop", "latch"):
                pins = {pin for pin in instance.pins if pin != "D"}
            elif role == "clock_gate":
                pins = {"CLK", "SE"}
            else:
                continue
            keep.add(instance.name)
            stack += [graph.find(bit) for pin in pins & set(instance.pins)
                      if design.pin_direction(instance.cell, pin) == "input" for bit in instance.pins[pin]]
        stack += [graph.find(bit) for port, bit in module.port_bits() if port == scan_out]

        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in graph.input_ports:
                ports.add(graph.input_ports[net].split("[")[0])
            for instance, _, _ in graph.drivers.get(net, []):
                if instance.name in keep:
                    continue
                keep.add(instance.name)
                stack += [graph.find(bit) for pin, bits in instance.pins.items()
                          if design.pin_direction(instance.cell, pin) == "input" for bit in bits]
        kept[name] = keep
        needed_ports[name] = ports

    visit(top)
    return kept


def simulation_copy(design, path, output, rewire=None, output_delay=None, clock_gate_model=None, keep=None):
    """Write a netlist for simulation: every cell as its RVT model, physical-only cells left out.

    rewire maps (module, instance, pin) to the net that the pin gets instead.
    output_delay (ns) delays the output of every flop and latch, so that a
    zero-delay clock tree with gates in it cannot race the data.
    clock_gate_model names a module that replaces every clock gate.
    keep maps modules to the only instances to write, as shift_cone gives them.
    """
    text = design.texts[path]
    rewire = dict(rewire or {})
    edits = []
    dropped = {}
    for module in design.modules.values():
        if module.path != path:
            continue
        for instance in module.instances:
            reason = "physical-only" if not instance.pins else None
            if reason is None and keep is not None and instance.name not in keep[module.name]:
                reason = "outside the shift cone"
            if reason:
                dropped[reason] = dropped.get(reason, 0) + 1
                edits.append((instance.start, instance.end, ""))
                continue
            key = (module.name, instance.name)
            pins = {pin: net for (name, inst, pin), net in rewire.items() if (name, inst) == key}
            for pin in pins:
                del rewire[(module.name, instance.name, pin)]
            prefix = ""
            if output_delay and cell_role(instance.cell) in ("scan_flop", "flop", "latch"):
                for pin, direction in design.cells[base_cell(instance.cell)].items():
                    bits = instance.pins.get(pin)
                    if direction != "output" or not bits or pin in pins:
                        continue
                    delayed = "\\" + display_name(bits[0]) + "__delayed "
                    prefix += f"wire {delayed};\n assign #{output_delay} {verilog_name(bits[0])} = {delayed};\n "
                    pins[pin] = delayed
            cell = instance.cell
            if clock_gate_model and cell_role(cell) == "clock_gate":
                cell = clock_gate_model
            elif is_kit_cell(cell):
                cell = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
            if pins:
                edits.append((instance.start, instance.end, prefix + rewired_instance(text, instance, cell, pins)))
            elif cell != instance.cell:
                edits.append((instance.start, instance.type_end, cell))
    if rewire:
        raise NetlistError(f"pins to rewire not found: {sorted(rewire)}")
    pieces = ["`timescale 1ns/1ps\n"]
    position = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    with open(output, "w") as handle:
        handle.write("".join(pieces))
    return dropped


def rewired_instance(text, instance, cell, pins):
    statement = cell + text[instance.type_end:instance.end]
    for pin, net in pins.items():
        pattern = re.compile(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(pin))
        statement, count = pattern.subn(lambda match: f".{pin}({net})", statement, count=1)
        if count != 1:
            raise NetlistError(f"{instance.name} has no pin {pin} to rewire")
    return statement


def verilog_name(net):
    """Write a net of the reader's form back as Verilog."""
    return net + " " if net.startswith("\\") else net


def display_name(net):
    return net[1:] if net.startswith("\\") else net
