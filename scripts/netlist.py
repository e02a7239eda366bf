import glob
import os
import re

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<space>\s+)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"^\s*`.*$", "", text, flags=re.MULTILINE)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def statements(text):
    current = []
    for kind, value in tokens(text):
        if kind == "symbol" and value == ";":
            yield current
            current = []
        elif kind == "name" and value in ("endmodule", "endprimitive"):
            if current:
                yield current
            yield [(kind, value)]
            current = []
        else:
            current.append((kind, value))
    if current:
        yield current


def parse_range(items, start):
    """Returns (msb, lsb, next index) for '[m:l]' at items[start], or None."""
    if start < len(items) and items[start] == ("symbol", "["):
        close = start
        while items[close] != ("symbol", "]"):
            close += 1
        inner = "".join(value for _, value in items[start + 1:close])
        if ":" in inner:
            msb, lsb = inner.split(":")
        else:
            msb = lsb = inner
        return int(msb), int(lsb), close + 1
    return None


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in order
        self.direction = {}        # port name -> input, output, inout
        self.width = {}            # port name -> (msb, lsb) or None
        self.vectors = {}          # any vector name -> (msb, lsb)
        self.instances = []        # (cell, instance, {pin: [bits]})
        self.assigns = []          # ([left bits], [right bits])

    def port_bits(self, port):
        if self.width.get(port) is None:
            return [port]
        return bits(port, *self.width[port])

    def expression(self, items):
        """Flattens a connection expression into bit names, msb first."""
        result = []
        position = 0
        while position < len(items):
            kind, value = items[position]
            if kind == "symbol" and value in "{},":
                position += 1
                continue
            if kind == "number":
                if "'" in value:
                    size, digits = value.split("'")
                    base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
                    digits = digits.lstrip("sS")[1:].replace("_", "")
                    count = int(size) if size else 32
                    if re.search(r"[xXzZ?]", digits):
                        result.extend(["1'bx"] * count)
                    else:
                        number = int(digits, base)
                        result.extend(f"1'b{(number >> index) & 1}" for index in reversed(range(count)))
                else:
                    result.extend(f"1'b{(int(value) >> index) & 1}" for index in reversed(range(32)))
                position += 1
                continue
            name = value
            position += 1
            selected = parse_range(items, position)
            if selected:
                msb, lsb, position = selected
                result.extend(bits(name, msb, lsb))
            elif name in self.vectors:
                result.extend(bits(name, *self.vectors[name]))
            else:
                result.append(name)
        return result


def parse(text):
    modules = {}
    module = None
    for statement in statements(text):
        if not statement:
            continue
        keyword = statement[0][1]
        if keyword == "module":
            module = Module(statement[1][1])
            module.ports = [value for kind, value in statement[2:] if kind in ("name", "escaped")]
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif module is None:
            continue
        elif keyword in ("input", "output", "inout", "wire", "reg"):
            position = 1
            while position < len(statement) and statement[position][1] in ("wire", "reg", "logic", "signed"):
                position += 1
            selected = parse_range(statement, position)
            if selected:
                msb, lsb, position = selected
            names = [value for kind, value in statement[position:] if kind in ("name", "escaped")]
            for name in names:
                if selected:
                    module.vectors[name] = (msb, lsb)
                if keyword != "wire" and keyword != "reg":
                    module.direction[name] = keyword
                    module.width[name] = (msb, lsb) if selected else None
        elif keyword == "assign":
            equal = statement.index(("symbol", "="))
            module.assigns.append((module.expression(statement[1:equal]), module.expression(statement[equal + 1:])))
        elif statement[0][0] in ("name", "escaped") and len(statement) > 1:
            position = 1
            if statement[position] == ("symbol", "#"):
                depth = 0
                while True:
                    value = statement[position][1]
                    depth += value == "("
                    depth -= value == ")"
                    position += 1
                    if depth == 0 and value == ")":
                        break
            if position + 1 >= len(statement) or statement[position][0] not in ("name", "escaped") \
                    or statement[position + 1] != ("symbol", "("):
                continue
            instance = statement[position][1]
            pins = {}
            index = position + 2
            while index < len(statement):
                if statement[index] == ("symbol", "."):
                    pin = statement[index + 1][1]
                    depth = 0
                    start = index + 3
                    end = start
                    while True:
                        value = statement[end]
                        if value == ("symbol", "("):
                            depth += 1
                        if value == ("symbol", ")"):
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = module.expression(statement[start:end])
                    index = end + 1
                else:
                    index += 1
            module.instances.append((keyword, instance, pins))
    return modules


def read(path):
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist at {path}")
    with open(path) as handle:
        return parse(handle.read())


def top_module(modules, top):
    if top not in modules:
        raise NetlistError(f"no module {top} in the netlist")
    return modules[top]


class Nets:
    """Bit-level connectivity of one flat module, with assign aliases merged."""

    def __init__(self, module, cells):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)
        self.drivers = {}
        self.loads = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                net = self.find(bit)
                if module.direction[port] == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for cell, instance, pins in module.instances:
            for pin, connected in pins.items():
                if not connected:
                    continue
                net = self.find(connected[-1])
                direction = cells.get(cell, {}).get(pin)
                if direction == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                elif direction is not None:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.cell_of = {instance: cell for cell, instance, _ in module.instances}
        self.pins_of = {instance: pins for _, instance, pins in module.instances}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def net(self, instance, pin):
        connected = self.pins_of[instance].get(pin)
        if not connected:
            return None
        return self.find(connected[-1])


def kit_model_files(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    files.append(os.path.join(folder, "empty.v"))
    missing = [path for path in files if not os.path.isfile(path)]
    if len(files) < 2 or missing:
        raise NetlistError(f"kit cell models missing under {folder}")
    return files


def kit_cells(flow_home):
    """Pin directions of every kit cell model, by cell name."""
    cells = {}
    for path in kit_model_files(flow_home):
        with open(path) as handle:
            for name, module in parse(handle.read()).items():
                cells[name] = dict(module.direction)
    return cells


def flavour_cells(cells):
    """Adds the LVT and SLVT names of every RVT cell, which share its pins."""
    result = dict(cells)
    for name, pins in cells.items():
        if name.endswith("_ASAP7_75t_R"):
            stem = name[:-1]
            result.setdefault(stem + "L", pins)
            result.setdefault(stem + "SL", pins)
    return result
