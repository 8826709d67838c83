import re
from dataclasses import dataclass, field


class ReadError(Exception):
    pass


def unescape(name):
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# liberty

@dataclass
class LibertyCell:
    name: str
    area: float = 0.0
    is_flop: bool = False
    is_latch: bool = False
    directions: dict = field(default_factory=dict)


LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    for number, line in enumerate(text.splitlines(), 1):
        group = LIBERTY_GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "cell":
                cell = LibertyCell(name)
                cells[name] = cell
            elif cell is not None and kind == "ff":
                cell.is_flop = True
            elif cell is not None and kind == "latch":
                cell.is_latch = True
            rest = line[group.end():]
        else:
            rest = line
            attribute = LIBERTY_ATTRIBUTE.match(line)
            if attribute and cell is not None and stack:
                key, value = attribute.groups()
                kind, name = stack[-1]
                if key == "area" and kind == "cell":
                    cell.area = float(value)
                elif key == "direction" and kind in ("pin", "bus"):
                    cell.directions[re.sub(r"\[.*$", "", name)] = value
        for character in rest:
            if character == "{":
                stack.append(("", ""))
            elif character == "}":
                if not stack:
                    raise ReadError(f"{path}:{number}: closing brace without a group")
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
    if stack:
        raise ReadError(f"{path}: {len(stack)} groups left open at the end")
    if not cells:
        raise ReadError(f"{path}: no cells")
    return cells


# flat verilog netlist

@dataclass
class Instance:
    name: str
    master: str
    pins: dict


@dataclass
class Netlist:
    module: str
    ports: dict
    instances: list
    aliases: list


VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.X | re.S)


def verilog_tokens(text, path):
    position = 0
    tokens = []
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ReadError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group()))
    return tokens


def read_netlist(path):
    with open(path) as handle:
        tokens = verilog_tokens(handle.read(), path)
    statements = []
    current = []
    for token in tokens:
        if token == ("name", "endmodule"):
            if current:
                raise ReadError(f"{path}: statement not ended before endmodule: {current[:6]}")
            statements.append([token])
            continue
        current.append(token)
        if token == ("symbol", ";"):
            statements.append(current)
            current = []
    if current:
        raise ReadError(f"{path}: text after the last statement: {current[:6]}")

    widths = {}
    ports = {}
    instances = []
    aliases = []
    module = None
    for statement in statements:
        words = [value for _, value in statement]
        head = words[0]
        if head == "module":
            if module is not None:
                raise ReadError(f"{path}: more than one module ({module}, {words[1]})")
            module = words[1]
        elif head == "endmodule":
            continue
        elif head in ("input", "output", "inout", "wire"):
            rest = words[1:-1]
            bits = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
                rest = rest[close + 1:]
            for name in (unescape(word) for word in rest if word != ","):
                if bits is not None:
                    widths[name] = bits
                if head != "wire":
                    ports[name] = head
        elif head == "assign":
            equals = words.index("=")
            left = expand(words[1:equals], widths, path)
            right = expand(words[equals + 1:-1], widths, path)
            if len(left) != len(right):
                raise ReadError(f"{path}: assign of unequal widths: {' '.join(words)}")
            aliases.extend(zip(left, right))
        elif statement[0][0] in ("name", "escaped") and len(words) > 3 and words[2] == "(":
            instances.append(Instance(unescape(words[1]), head, read_connections(words[3:-2], widths, path)))
        else:
            raise ReadError(f"{path}: unparsed statement: {' '.join(words[:8])}")
    if module is None:
        raise ReadError(f"{path}: no module")
    return Netlist(module, ports, instances, aliases)


def read_connections(words, widths, path):
    pins = {}
    index = 0
    while index < len(words):
        if words[index] == ",":
            index += 1
            continue
        if words[index] != "." or words[index + 2] != "(":
            raise ReadError(f"{path}: connections not by name: {' '.join(words[index:index + 6])}")
        pin = words[index + 1]
        depth = 0
        end = index + 2
        while True:
            if words[end] == "(":
                depth += 1
            elif words[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = expand(words[index + 3:end], widths, path)
        index = end + 1
    return pins


def expand(words, widths, path):
    if not words:
        return []
    if words[0] == "{":
        nets = []
        part = []
        for word in words[1:-1] + [","]:
            if word == ",":
                nets.extend(expand(part, widths, path))
                part = []
            else:
                part.append(word)
        return nets
    if re.match(r"\d*'", words[0]) or words[0].isdigit():
        return [f"constant:{words[0]}"]
    name = unescape(words[0])
    if len(words) == 1:
        if name in widths:
            return [f"{name}[{bit}]" for bit in widths[name]]
        return [name]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    raise ReadError(f"{path}: cannot read the net {' '.join(words)}")


# lef

@dataclass
class LefMacro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    directions: dict = field(default_factory=dict)


def read_lef(path):
    macros = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = LefMacro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.kind = words[1]
            elif words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro.directions[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
    if not macros:
        raise ReadError(f"{path}: no macros")
    return macros


# def

@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orientation: str


@dataclass
class Layout:
    design: str
    dbu: int
    components: list
    nets: dict


def def_statements(handle, path, section):
    statement = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if statement:
                raise ReadError(f"{path}: {section} ends inside a statement")
            return
        statement.extend(words)
        if statement[-1] == ";":
            yield statement
            statement = []
    raise ReadError(f"{path}: {section} has no end")


def read_def(path, with_nets=False):
    design = None
    dbu = None
    components = []
    nets = {}
    sections = set()
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["END", "DESIGN"]:
                ended = True
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for statement in def_statements(handle, path, "COMPONENTS"):
                    components.append(read_component(statement, path))
                if len(components) != int(words[1]):
                    raise ReadError(f"{path}: {len(components)} components read, {words[1]} declared")
            elif words[0] == "NETS" and with_nets:
                sections.add("NETS")
                for statement in def_statements(handle, path, "NETS"):
                    name = unescape(statement[1])
                    connections = []
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        connections.append((unescape(statement[index + 1]), statement[index + 2]))
                        index += 4
                    nets[name] = connections
                if len(nets) != int(words[1]):
                    raise ReadError(f"{path}: {len(nets)} nets read, {words[1]} declared")
    if design is None or dbu is None or not ended:
        raise ReadError(f"{path}: no DESIGN, UNITS or END DESIGN line")
    if "COMPONENTS" not in sections or (with_nets and "NETS" not in sections):
        raise ReadError(f"{path}: missing section {'NETS' if 'COMPONENTS' in sections else 'COMPONENTS'}")
    return Layout(design, dbu, components, nets)


def read_component(statement, path):
    if statement[0] != "-" or len(statement) < 4:
        raise ReadError(f"{path}: cannot read the component {' '.join(statement[:8])}")
    name, master = unescape(statement[1]), statement[2]
    for index, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
            return Component(name, master, float(statement[index + 2]), float(statement[index + 3]),
                             statement[index + 5])
    raise ReadError(f"{path}: component {name} is not placed")
