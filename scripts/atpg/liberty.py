import glob
import gzip
import os
import re

FLAVOURS = ("_ASAP7_75t_SL", "_ASAP7_75t_L", "_ASAP7_75t_R")
KIT_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", re.M)
ITEM = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\((?P<arguments>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;)
  | (?P<complex>\w+\s*\([^)]*\)\s*;)
""", re.VERBOSE | re.S)
KEPT_GROUPS = {"pin", "bus", "ff", "latch", "statetable", "cell", "type", "memory"}


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction (input, output, internal)
        self.functions = {}     # output pin -> function text
        self.buses = {}         # bus pin -> width
        self.flop = None        # {"state": name, "inverse": name, "next_state": ..., "clocked_on": ...}
        self.latch = None
        self.statetable = None  # (inputs, outputs, rows)
        self.state_functions = {}

    def signal_pins(self):
        return [pin for pin, direction in self.pins.items() if direction in ("input", "output")]


def unquote(text):
    text = text.strip()
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text.replace("\\\n", " ").replace("\\\r\n", " ")


def parse_cell(name, text):
    cell = Cell(name)
    stack = []
    skip_depth = 0
    current = {}
    for match in ITEM.finditer(text):
        if match.group("open"):
            group = match.group("group")
            if skip_depth or (stack and group not in KEPT_GROUPS):
                skip_depth += 1
                continue
            arguments = [unquote(item) for item in match.group("arguments").split(",")]
            current = {"group": group, "arguments": arguments, "attributes": {}}
            stack.append(current)
        elif match.group("close"):
            if skip_depth:
                skip_depth -= 1
                continue
            if not stack:
                break
            done = stack.pop()
            attach(cell, done, stack)
            if not stack:
                break
            current = stack[-1]
        elif match.group("simple") and not skip_depth and stack:
            stack[-1]["attributes"][match.group("key")] = unquote(match.group("value"))
    return cell


def attach(cell, group, stack):
    kind = group["group"]
    attributes = group["attributes"]
    if kind in ("pin", "bus"):
        direction = attributes.get("direction")
        for pin in group["arguments"]:
            if kind == "bus":
                cell.buses[pin] = attributes.get("bus_type")
            if direction:
                cell.pins[pin] = direction
            if "function" in attributes:
                cell.functions[pin] = attributes["function"]
            if "state_function" in attributes:
                cell.state_functions[pin] = attributes["state_function"]
    elif kind == "ff":
        cell.flop = {"state": group["arguments"][0], "inverse": group["arguments"][1], **attributes}
    elif kind == "latch":
        cell.latch = {"state": group["arguments"][0], "inverse": group["arguments"][1], **attributes}
    elif kind == "statetable":
        inputs = group["arguments"][0].split()
        outputs = group["arguments"][1].split()
        rows = []
        for row in attributes.get("table", "").split(","):
            parts = [part.split() for part in row.split(":")]
            if len(parts) == 3:
                rows.append(parts)
        cell.statetable = (inputs, outputs, rows)


def read_cells(paths, wanted):
    """Cells named in wanted, from Liberty files (plain or gzip)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        file_types = {}
        for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
            width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
            if width:
                file_types[match.group(1)] = int(width.group(1))
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            parsed = parse_cell(name, text[start.start():end])
            for bus, bus_type in list(parsed.buses.items()):
                if bus_type not in file_types:
                    raise LibertyError(f"{name}: bus {bus} has no width")
                parsed.buses[bus] = file_types[bus_type]
            cells[name] = parsed
    return cells


def kit_files(flow_home, corner="TT"):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for group in KIT_GROUPS:
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_{corner}_nldm_*.lib*")))
        found = [path for path in found if "FAKE" not in path]
        if not found:
            raise LibertyError(f"no {group} RVT {corner} Liberty file under {folder}")
        paths.append(found[0])
    return paths


def macro_file(flow_home, name):
    path = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", f"{name}.lib")
    if not os.path.isfile(path):
        raise LibertyError(f"no Liberty file for {name} at {path}")
    return path


def base_name(cell):
    for suffix in FLAVOURS:
        if cell.endswith(suffix):
            return cell[: -len(suffix)] + "_ASAP7_75t_R"
    return cell


def load(flow_home, used, macros):
    """Liberty cells for every used cell name; kit flavours map onto the RVT cell, macros onto their own file."""
    kit_wanted = {base_name(cell) for cell in used if cell not in macros}
    cells = read_cells(kit_files(flow_home), kit_wanted)
    for macro in macros:
        found = read_cells([macro_file(flow_home, macro)], {macro})
        cells.update(found)
    result = {}
    missing = []
    for cell in used:
        key = cell if cell in macros else base_name(cell)
        if key in cells:
            result[cell] = cells[key]
        else:
            missing.append(cell)
    if missing:
        raise LibertyError(f"no Liberty cell for {' '.join(sorted(missing))}")
    return result


# boolean expressions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_expression(text):
    """Parses a Liberty function into a tree: ("var", name), ("const", v), ("not", x), ("and"|"or"|"xor", [..])."""
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(text.strip()):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = peek()
        if token is None:
            raise LibertyError(f"function ends early: {text}")
        if token == ("op", "!"):
            take()
            return ("not", primary())
        if token == ("op", "("):
            take()
            inner = alternatives()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced function: {text}")
            return postfix(inner)
        if token[0] in ("var", "const"):
            take()
            node = ("var", token[1]) if token[0] == "var" else ("const", token[1])
            return postfix(node)
        raise LibertyError(f"unexpected {token[1]} in function: {text}")

    def postfix(node):
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def product():
        items = [primary()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                items.append(primary())
            elif token is not None and (token[0] in ("var", "const") or token in (("op", "!"), ("op", "("))):
                items.append(primary())
            else:
                break
        return items[0] if len(items) == 1 else ("and", items)

    def exclusive():
        items = [product()]
        while peek() == ("op", "^"):
            take()
            items.append(product())
        node = items[0]
        for item in items[1:]:
            node = ("xor", [node, item])
        return node

    def alternatives():
        items = [exclusive()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            items.append(exclusive())
        return items[0] if len(items) == 1 else ("or", items)

    tree = alternatives()
    if position[0] != len(tokens):
        raise LibertyError(f"trailing text in function: {text}")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    kind = tree[0]
    if kind == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif kind == "not":
        variables(tree[1], found)
    elif kind in ("and", "or", "xor"):
        for item in tree[1]:
            variables(item, found)
    return found


def statetable_enable(cell, clock_pin):
    """For a clock gate's statetable, the latch value while the clock is low, as (inputs, {values: 0|1})."""
    inputs, outputs, rows = cell.statetable
    others = [pin for pin in inputs if pin != clock_pin]
    table = {}
    for row in rows:
        given, _, result = row
        values = dict(zip(inputs, given))
        if values[clock_pin] != "L":
            continue
        if len(result) != 1 or result[0] not in ("L", "H"):
            raise LibertyError(f"{cell.name}: statetable row {row} is not a transparent latch row")
        key = tuple(1 if values[pin] == "H" else 0 for pin in others)
        if any(values[pin] not in ("L", "H") for pin in others):
            raise LibertyError(f"{cell.name}: statetable row {row} leaves an input open")
        table[key] = 1 if result[0] == "H" else 0
    if len(table) != 2 ** len(others):
        raise LibertyError(f"{cell.name}: statetable does not cover every enable value while {clock_pin} is low")
    return others, table
