"""Reader for the flat gate-level netlists that OpenROAD writes."""

import os
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        found.append((kind, value))
    if position != len(text):
        raise NetlistError("trailing text that is not Verilog")
    return found


def constant_bits(literal):
    """Bits of a sized literal, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", literal)
    if not match:
        value = int(literal)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for digit in digits for b in (list(digit * 4) if digit in "xz" else format(int(digit, 16), "04b"))]
    elif base == "o":
        bits = [b for digit in digits for b in (list(digit * 3) if digit in "xz" else format(int(digit, 8), "03b"))]
    else:
        bits = list(format(int(digits), "b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


class Cell:
    __slots__ = ("name", "type", "pins")

    def __init__(self, name, cell_type, pins):
        self.name = name
        self.type = cell_type
        self.pins = pins


class Netlist:
    """One flat module: ports, cells and the bits on every pin.

    A net bit is a tuple (name, index), with index None for a scalar, or
    ("const", "0") for a literal bit. Assignments merge their two sides.
    """

    def __init__(self, path, libraries):
        self.path = path
        self.directions = {}
        for library in libraries:
            for name, pins in read_directions(library).items():
                if name not in self.directions or len(pins) < len(self.directions[name]):
                    self.directions[name] = pins
        self.ports = {}
        self.ranges = {}
        self.declared = set()
        self.cells = {}
        self.parent = {}
        with open(path) as handle:
            self.parse(tokens(handle.read()))
        self.connect()

    # Declarations and instances
    def parse(self, items):
        self.items = items
        self.position = 0
        modules = 0
        while self.position < len(items):
            kind, value = self.take()
            if value != "module":
                raise NetlistError(f"{self.path}: expected a module, found {value!r}")
            modules += 1
            if modules > 1:
                raise NetlistError(f"{self.path}: more than one module, the netlist is not flat")
            self.module = self.take()[1]
            self.skip_to(";")
            self.parse_body()

    def take(self):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        item = self.items[self.position]
        self.position += 1
        return item

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def expect(self, symbol):
        kind, value = self.take()
        if value != symbol:
            raise NetlistError(f"{self.path}: expected {symbol!r}, found {value!r} near token {self.position}")

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take()[1])
        self.expect(":")
        low = int(self.take()[1])
        self.expect("]")
        return high, low

    def parse_body(self):
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                span = self.parse_range()
                while True:
                    name = self.take()[1]
                    self.declared.add(name)
                    if span is not None:
                        self.ranges[name] = span
                    if value != "wire":
                        self.ports[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.parse_expression()
                self.expect("=")
                right = self.parse_expression()
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assignment of {len(right)} bits to {len(left)}")
                for a, b in zip(left, right):
                    self.merge(a, b)
            elif kind == "name":
                self.parse_instance(value)
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r} in the module body")

    def parse_instance(self, cell_type):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on a {cell_type} instance")
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            pins[pin] = self.parse_expression() if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.cells:
            raise NetlistError(f"{self.path}: two instances named {name}")
        self.cells[name] = Cell(name, cell_type, pins)

    def parse_expression(self):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            return [("const", bit) for bit in constant_bits(value)]
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected {value!r} in a connection")
        if self.peek() == "[":
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take()[1])
            self.expect("]")
            step = -1 if high >= low else 1
            return [(value, index) for index in range(high, low + step, step)]
        if value in self.ranges:
            high, low = self.ranges[value]
            step = -1 if high >= low else 1
            return [(value, index) for index in range(high, low + step, step)]
        return [(value, None)]

    # Nets
    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit in self.parent:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def merge(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return
        # Keep a constant or a port as the name of the merged net
        if a[0] == "const" or a[0] in self.ports:
            a, b = b, a
        self.parent[a] = b

    def connect(self):
        """Drivers and loads of every net, with directions from the kit's models."""
        self.drivers = {}
        self.loads = {}
        unknown = sorted({cell.type for cell in self.cells.values() if cell.type not in self.directions})
        if unknown:
            raise NetlistError(f"{self.path}: no model gives the pins of {', '.join(unknown)}")
        for cell in self.cells.values():
            directions = self.directions[cell.type]
            for pin, bits in cell.pins.items():
                if pin not in directions:
                    raise NetlistError(f"{self.path}: {cell.type} has no pin {pin} ({cell.name})")
                direction, width = directions[pin]
                if bits and len(bits) != width:
                    raise NetlistError(f"{self.path}: {cell.name}.{pin} has {len(bits)} bits, expected {width}")
                for offset, bit in enumerate(bits):
                    net = self.find(bit)
                    index = width - 1 - offset
                    end = (cell.name, pin, index if width > 1 else None)
                    if direction == "output":
                        if net in self.drivers:
                            raise NetlistError(f"{self.path}: {net} has two drivers")
                        self.drivers[net] = end
                    else:
                        self.loads.setdefault(net, []).append(end)
        for port, direction in self.ports.items():
            for bit in self.port_bits(port):
                net = self.find(bit)
                if direction == "input":
                    if net in self.drivers:
                        raise NetlistError(f"{self.path}: input port {port} drives a driven net")
                    self.drivers[net] = ("<port>", port, bit[1])
                else:
                    self.loads.setdefault(net, []).append(("<port>", port, bit[1]))

    def port_bits(self, port):
        if port in self.ranges:
            high, low = self.ranges[port]
            step = -1 if high >= low else 1
            return [(port, index) for index in range(high, low + step, step)]
        return [(port, None)]

    def net(self, cell_name, pin):
        bits = self.cells[cell_name].pins.get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise NetlistError(f"{cell_name}.{pin} is a bus")
        return self.find(bits[0])

    def port_net(self, port, index=None):
        return self.find((port, index))


def read_directions(path):
    """Pin directions and widths of every module in a Verilog model file."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    directions = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)\bendmodule", text, re.DOTALL):
        name, body = match.group(1), match.group(3)
        parameters = dict(re.findall(r"\bparameter\s+(\w+)\s*=\s*(\d+)", body))
        pins = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*([^;]*);", body):
            direction, span, names = declaration.groups()
            width = 1
            if span:
                high, low = span[1:-1].split(":")
                width = evaluate(high, parameters) - evaluate(low, parameters) + 1
            for pin in names.split(","):
                pins[pin.strip()] = (direction, width)
        # The kit repeats each cell for every model view. The view without
        # supply pins is the one that matches a netlist without them.
        if name not in directions or len(pins) < len(directions[name]):
            directions[name] = pins
    if not directions:
        raise NetlistError(f"{path}: no module found")
    return directions


def evaluate(expression, parameters):
    expression = expression.strip()
    for name, value in parameters.items():
        expression = re.sub(rf"\b{name}\b", value, expression)
    if not re.fullmatch(r"[\d\s+\-*()]+", expression):
        raise NetlistError(f"cannot size a port range {expression!r}")
    return int(eval(expression))


def kit_models():
    """The kit's cell and SRAM model files, which give pin directions. The
    blackbox file lacks the sky130_ef_sc_hd fill and decap cells, which only
    the full model has."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise NetlistError("PDK_ROOT is not set")
    cells = os.path.join(root, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    paths = [
        os.path.join(cells, "sky130_fd_sc_hd__blackbox.v"),
        os.path.join(cells, "sky130_fd_sc_hd.v"),
        os.path.join(root, "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"),
    ]
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing kit model {path}")
    return paths


INSTANCE_LINE = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")


def rename_clashes(design, source, target):
    """Copy a netlist, renaming every instance that has the name of a net.

    Verilog keeps nets and instances in one name space, and Verilator and
    Icarus reject the clash, so the copy gives such cells a suffix. Returns
    the number of cells renamed."""
    nets = design.declared | {bit[0] for bit in design.parent} | {bit[0] for bit in design.loads}
    clashes = {name for name in design.cells if name in nets}
    renamed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = INSTANCE_LINE.match(line)
            if match:
                name = match.group(2)
                bare = name[1:] if name.startswith("\\") else name
                if bare in clashes:
                    suffix = "_cell"
                    while bare + suffix in design.cells or bare + suffix in nets:
                        suffix += "_"
                    new = ("\\" + bare + suffix + " ") if name.startswith("\\") else bare + suffix
                    line = match.group(1) + new + line[match.end(2):]
                    renamed += 1
            writer.write(line)
    if renamed != len(clashes):
        raise NetlistError(f"{source}: renamed {renamed} of {len(clashes)} cells that share a name with a net")
    return renamed
