# ==============================================================================
# view_ports.py : partition ports agree across LEF, Liberty and netlists
# ==============================================================================

import argparse
import os
import re
import sys

import design_reader

parser = argparse.ArgumentParser()
parser.add_argument("--cell", default="dnm_bank")
parser.add_argument("--lef", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--netlist", required=True, help="the partition's own netlist")
parser.add_argument("--top-netlist", help="a netlist that instantiates the partition")
arguments = parser.parse_args()

name = "partition view ports"

bit_name = re.compile(r"^(.+)\[(\d+)\]$")


# A view's ports: name -> (direction, None for a scalar or the set of bit
# indices of a bus), and the names of its supplies
class Ports:
    def __init__(self, source):
        self.source = source
        self.signals = {}
        self.supplies = set()

    def add_bit(self, pin, direction):
        match = bit_name.match(pin)
        if match is None:
            self.add(pin, direction, None)
            return
        base, index = match.group(1), int(match.group(2))
        if base in self.signals and self.signals[base][1] is None:
            raise design_reader.CheckError(f"{self.source}: {base} is both a scalar and a bus")
        way, bits = self.signals.get(base, (direction, set()))
        if way != direction:
            raise design_reader.CheckError(f"{self.source}: bits of {base} differ in direction")
        if index in bits:
            raise design_reader.CheckError(f"{self.source}: {pin} appears twice")
        bits.add(index)
        self.signals[base] = (way, bits)

    def add(self, port, direction, bits):
        if port in self.signals:
            raise design_reader.CheckError(f"{self.source}: {port} appears twice")
        self.signals[port] = (direction, None if bits is None else set(bits))


def readable(path):
    if not os.path.isfile(path):
        raise design_reader.CheckError(f"{path} not found")
    if os.path.getsize(path) == 0:
        raise design_reader.CheckError(f"{path} is empty")
    with open(path) as handle:
        return handle.read()


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def read_lef(path, cell):
    ports = Ports(path)
    text = readable(path)
    bus_chars = re.search(r'^\s*BUSBITCHARS\s+"(..)"', text, re.MULTILINE)
    if bus_chars and bus_chars.group(1) != "[]":
        raise design_reader.CheckError(f"{path}: bus characters {bus_chars.group(1)} not read")
    inside = False
    found = False
    pin = None
    direction = None
    use = None
    for number, line in enumerate(text.split("\n"), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == cell
            found = found or inside
            continue
        if not inside:
            continue
        if words[0] == "PIN" and pin is None:
            if len(words) != 2:
                raise design_reader.CheckError(f"{path}:{number}: PIN line not read: {line.strip()}")
            pin, direction, use = words[1], None, "SIGNAL"
        elif words[0] == "DIRECTION" and pin is not None:
            if words[1] not in LEF_DIRECTIONS:
                raise design_reader.CheckError(f"{path}:{number}: direction {words[1]} not known")
            direction = LEF_DIRECTIONS[words[1]]
        elif words[0] == "USE" and pin is not None:
            use = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            if direction is None:
                raise design_reader.CheckError(f"{path}: pin {pin} has no direction")
            if use in ("POWER", "GROUND"):
                ports.supplies.add(pin)
            else:
                ports.add_bit(pin, direction)
            pin = None
        elif words[0] == "END" and len(words) == 2 and words[1] == cell:
            if pin is not None:
                raise design_reader.CheckError(f"{path}: pin {pin} is not closed")
            inside = False
    if not found:
        raise design_reader.CheckError(f"{path}: no MACRO {cell}")
    return ports


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

liberty_token = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    text = readable(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = liberty_token.findall(text)
    position = 0

    def fail(message):
        raise design_reader.CheckError(f"{path}: {message} near token {position}")

    def arguments_until_close():
        nonlocal position
        values = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        if position >= len(tokens):
            fail("unclosed parenthesis")
        position += 1
        return values

    def statements(group):
        nonlocal position
        while position < len(tokens):
            word = tokens[position]
            if word == "}":
                position += 1
                return
            if word in "{}();:,":
                fail(f"unexpected '{word}'")
            position += 1
            after = tokens[position] if position < len(tokens) else ""
            if after == ":":
                position += 1
                values = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    values.append(tokens[position].strip('"'))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[word] = " ".join(values)
            elif after == "(":
                position += 1
                values = arguments_until_close()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(word, values)
                    group.groups.append(child)
                    statements(child)
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
                else:
                    group.attributes.setdefault(word, " ".join(values))
            else:
                fail(f"statement {word} not read")
        if group.kind != "file":
            fail(f"group {group.kind} ({', '.join(group.names)}) is not closed")

    root = Group("file", [])
    statements(root)
    return root


def read_liberty(path, cell):
    root = parse_liberty(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise design_reader.CheckError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {group.names[0]: group for group in library.groups if group.kind == "type"}
    cells = [group for group in library.groups if group.kind == "cell" and group.names == [cell]]
    if len(cells) != 1:
        raise design_reader.CheckError(f"{path}: {len(cells)} cells named {cell}")
    ports = Ports(path)
    for group in cells[0].groups:
        if group.kind == "pg_pin":
            ports.supplies.add(group.names[0])
        elif group.kind == "pin":
            for pin in group.names:
                direction = group.attributes.get("direction")
                if direction is None:
                    raise design_reader.CheckError(f"{path}: pin {pin} has no direction")
                ports.add_bit(pin, direction)
        elif group.kind == "bus":
            bus = group.names[0]
            kind = group.attributes.get("bus_type")
            if kind not in types:
                raise design_reader.CheckError(f"{path}: bus {bus} has no type {kind}")
            bus_def = types[kind].attributes
            try:
                first, last, width = int(bus_def["bit_from"]), int(bus_def["bit_to"]), int(bus_def["bit_width"])
            except (KeyError, ValueError):
                raise design_reader.CheckError(f"{path}: type {kind} has no bit range")
            bits = set(range(min(first, last), max(first, last) + 1))
            if len(bits) != width:
                raise design_reader.CheckError(f"{path}: type {kind} is {width} bits wide "
                                               f"but runs from {first} to {last}")
            direction = group.attributes.get("direction")
            members = [member for member in group.groups if member.kind == "pin"]
            member_bits = set()
            for member in members:
                for pin in member.names:
                    match = bit_name.match(pin)
                    if match is None or match.group(1) != bus:
                        raise design_reader.CheckError(f"{path}: pin {pin} in bus {bus}")
                    member_bits.add(int(match.group(2)))
                    way = member.attributes.get("direction", direction)
                    if direction is None:
                        direction = way
                    if way != direction:
                        raise design_reader.CheckError(f"{path}: {pin} differs in direction from bus {bus}")
            if members and member_bits != bits:
                raise design_reader.CheckError(f"{path}: bus {bus} has pins {sorted(member_bits)} "
                                               f"for type {kind}")
            if direction is None:
                raise design_reader.CheckError(f"{path}: bus {bus} has no direction")
            ports.add(bus, direction, bits)
    return ports


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------

declaration = re.compile(r"^(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+)$",
                         re.DOTALL)
identifier = re.compile(r"^(?:[A-Za-z_][A-Za-z0-9_$]*|\\\S+)$")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def module_text(path, cell):
    text = strip_comments(readable(path))
    start = re.search(r"\bmodule\s+" + re.escape(cell) + r"\b", text)
    if start is None:
        raise design_reader.CheckError(f"{path}: no module {cell}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise design_reader.CheckError(f"{path}: module {cell} has no endmodule")
    return text[start.end():end]


def read_verilog(path, cell):
    body = module_text(path, cell)
    ports = Ports(path)
    header = re.match(r"\s*\((.*?)\)\s*;", body, re.DOTALL)
    if header is None:
        raise design_reader.CheckError(f"{path}: port list of {cell} not read")
    listed = []
    statements = [header.group(1)] if re.search(r"\b(input|output|inout)\b", header.group(1)) else []
    if not statements:
        listed = [word.strip() for word in header.group(1).split(",") if word.strip()]
    statements += body[header.end():].split(";")
    for statement in statements:
        for part in [piece.strip() for piece in re.split(r",(?=\s*(?:input|output|inout)\b)", statement)]:
            match = declaration.match(part)
            if match is None:
                continue
            direction, high, low, names = match.groups()
            bits = None if high is None else range(min(int(high), int(low)), max(int(high), int(low)) + 1)
            for port in [word.strip() for word in names.split(",") if word.strip()]:
                if identifier.match(port) is None:
                    raise design_reader.CheckError(f"{path}: port declaration '{part}' not read")
                ports.add(port, direction, bits)
    if listed:
        declared = set(ports.signals)
        if set(listed) != declared or len(listed) != len(declared):
            missing = sorted(set(listed) ^ declared)
            raise design_reader.CheckError(f"{path}: port list and declarations differ at {missing[:5]}")
    if not ports.signals:
        raise design_reader.CheckError(f"{path}: module {cell} declares no ports")
    return ports


# Widths of the connections of every instance of the cell in a netlist
def read_instances(path, cell):
    text = strip_comments(readable(path))
    wires = {}
    for match in re.finditer(r"\b(?:wire|input|output|inout)\s+\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]+);", text):
        for word in match.group(3).split(","):
            wires[word.strip()] = abs(int(match.group(1)) - int(match.group(2))) + 1
    instances = {}
    instance = re.compile(r"(?<![\w$\\])" + re.escape(cell) + r"\s+([A-Za-z_\\][^\s(]*)\s*\((.*?)\)\s*;", re.DOTALL)
    for match in instance.finditer(text):
        connections = {}
        for pin, expression in re.findall(r"\.([A-Za-z_][A-Za-z0-9_$]*)\s*\(((?:[^()]|\([^()]*\))*)\)",
                                          match.group(2)):
            connections[pin] = width_of(expression.strip(), wires, path)
        instances[match.group(1)] = connections
    if not instances:
        raise design_reader.CheckError(f"{path}: no instance of {cell}")
    return instances


def width_of(expression, wires, path):
    if expression == "":
        return 0
    if expression.startswith("{") and expression.endswith("}"):
        return sum(width_of(item.strip(), wires, path) for item in expression[1:-1].split(","))
    constant = re.match(r"^(\d+)'[bBhHdDoO][0-9a-fA-FxXzZ_]+$", expression)
    if constant:
        return int(constant.group(1))
    part = re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$", expression)
    if part:
        return 1 if part.group(3) is None else abs(int(part.group(2)) - int(part.group(3))) + 1
    if identifier.match(expression):
        return wires.get(expression, 1)
    raise design_reader.CheckError(f"{path}: connection '{expression}' not read")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def describe(port):
    direction, bits = port
    if bits is None:
        return direction
    return f"{direction} [{max(bits)}:{min(bits)}]" if bits == set(range(min(bits), max(bits) + 1)) \
        else f"{direction} bits {sorted(bits)}"


def compare(reference, other):
    faults = []
    for port in sorted(set(reference.signals) | set(other.signals)):
        if port not in other.signals:
            faults.append(f"{port}: in {reference.source}, not in {other.source}")
        elif port not in reference.signals:
            faults.append(f"{port}: in {other.source}, not in {reference.source}")
        elif reference.signals[port] != other.signals[port]:
            faults.append(f"{port}: {describe(reference.signals[port])} in {reference.source}, "
                          f"{describe(other.signals[port])} in {other.source}")
    return faults


try:
    netlist = read_verilog(arguments.netlist, arguments.cell)
    lef = read_lef(arguments.lef, arguments.cell)
    libraries = [read_liberty(path, arguments.cell) for path in arguments.liberty]
    instances = read_instances(arguments.top_netlist, arguments.cell) if arguments.top_netlist else {}
except design_reader.CheckError as error:
    sys.exit(design_reader.cannot_run(name, error))

faults = compare(netlist, lef)
for library in libraries:
    faults += compare(netlist, library)
    if library.supplies != lef.supplies:
        faults.append(f"supplies: {sorted(lef.supplies)} in {lef.source}, "
                      f"{sorted(library.supplies)} in {library.source}")

unconnected = 0
for instance, connections in sorted(instances.items()):
    for pin, width in sorted(connections.items()):
        if pin not in netlist.signals:
            faults.append(f"{instance}/{pin}: connected in {arguments.top_netlist}, "
                          f"not a port of {arguments.cell}")
            continue
        bits = netlist.signals[pin][1]
        expected = 1 if bits is None else len(bits)
        if width not in (0, expected):
            faults.append(f"{instance}/{pin}: {width} bits connected in {arguments.top_netlist}, {expected} wide")
    unconnected += len(set(netlist.signals) - set(connections))

buses = sum(1 for port in netlist.signals.values() if port[1] is not None)
bits = sum(1 if port[1] is None else len(port[1]) for port in netlist.signals.values())
print(f"{arguments.cell}: {len(netlist.signals)} ports ({buses} buses, {bits} bits) and "
      f"{len(lef.supplies)} supplies, in {arguments.netlist}, {arguments.lef} and {len(libraries)} Liberty views")
if instances:
    print(f"Instances in {arguments.top_netlist}: {', '.join(sorted(instances))}, "
          f"{unconnected} ports left unconnected in all")
for fault in faults[:20]:
    print(f"  {fault}")
if len(faults) > 20:
    print(f"  ... {len(faults) - 20} more")
print("Rule: every port has the same name, width and direction in the netlist, the LEF and each Liberty view, "
      "and the supplies agree")
sys.exit(design_reader.verdict(name, not faults, f"{len(faults)} disagreement{'' if len(faults) == 1 else 's'}"))
