# ==============================================================================
# design_reader.py : LEF, DEF and netlist readers for the checks
# ==============================================================================

import os
import re


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.directions = {}

    def is_fill(self):
        return self.kind == "CORE SPACER" or re.match(r"(FILLER|DECAP)", self.name) is not None

    def is_tap(self):
        return self.kind == "CORE WELLTAP" or self.name.startswith("TAPCELL")

    def is_block(self):
        return self.kind.startswith("BLOCK")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} not found")
        with open(path) as handle:
            lines = handle.read().split("\n")
        master = None
        pin = None
        layer = None
        site = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif key == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif master is None and site is not None and key == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif master is None and site is not None and key == "END" and words[1:] == [site]:
                site = None
            elif master is None:
                continue
            elif key == "CLASS" and pin is None:
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE" and pin is None:
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                master.pins[pin] = []
            elif key == "DIRECTION" and pin is not None:
                master.directions[pin] = words[1]
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None:
                numbers = [float(word) for word in words[1:5]]
                master.pins[pin].append((layer, tuple(numbers)))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
                    pin = None
    return masters, sites


# ------------------------------------------------------------------------------
# Placement transforms
# ------------------------------------------------------------------------------

# Size of the placed box for each DEF orientation
def placed_size(master, orient):
    if orient in ("E", "W", "FE", "FW"):
        return master.height, master.width
    return master.width, master.height


# A point of the master, in microns, moved to the die for a placement at
# (x, y) with the given orientation
def place_point(master, x, y, orient, px, py):
    w = master.width
    h = master.height
    table = {
        "N": (x + px, y + py),
        "S": (x + w - px, y + h - py),
        "FN": (x + w - px, y + py),
        "FS": (x + px, y + h - py),
        "W": (x + h - py, y + px),
        "E": (x + py, y + w - px),
        "FW": (x + h - py, y + w - px),
        "FE": (x + py, y + px),
    }
    if orient not in table:
        raise CheckError(f"orientation {orient} not known")
    return table[orient]


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self):
        self.design = ""
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = []
        self.pins = {}
        self.placement_blockages = []
        self.nets = {}
        self.scan_chains = {}


def _statements(handle, section):
    text = ""
    for line in handle:
        if line.startswith("END "):
            if text.strip():
                yield text
            return
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text
            text = ""
    raise CheckError(f"the DEF ends inside its {section} section")


def _points(words):
    numbers = []
    inside = False
    for word in words:
        if word == "(":
            inside = True
        elif word == ")":
            inside = False
        elif inside and word != "*":
            numbers.append(float(word))
    return numbers


# Sections not asked for are read past line by line. NETS, the largest, is
# read only for its connections, never for its wires.
def read_def(path, sections=("COMPONENTS", "PINS", "BLOCKAGES")):
    if not os.path.isfile(path):
        raise CheckError(f"DEF {path} not found")
    layout = Layout()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                layout.design = words[1]
            elif key == "UNITS":
                layout.dbu = float(words[3])
            elif key == "DIEAREA":
                numbers = [value / layout.dbu for value in _points(words)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                layout.rows.append((words[2], float(words[3]) / layout.dbu, float(words[4]) / layout.dbu,
                                    int(words[7]), int(words[9]), float(words[11]) / layout.dbu,
                                    float(words[12]) / layout.dbu))
            elif key in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SCANCHAINS") and key in sections:
                reader = getattr(_Sections, key.lower())
                for statement in _statements(handle, key):
                    reader(layout, statement.split())
            elif key == "END" and len(words) > 1 and words[1] == "DESIGN":
                break
        else:
            raise CheckError(f"{path} has no END DESIGN")
    if layout.die is None:
        raise CheckError(f"{path} has no DIEAREA")
    return layout


class _Sections:
    @staticmethod
    def components(layout, words):
        if len(words) < 3 or words[0] != "-":
            return
        status = None
        x = y = 0.0
        orient = "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                status = word
                x = float(words[index + 2]) / layout.dbu
                y = float(words[index + 3]) / layout.dbu
                orient = words[index + 5]
                break
        layout.components.append(Component(words[1].replace("\\", ""), words[2], status, x, y, orient))

    @staticmethod
    def pins(layout, words):
        if len(words) < 2 or words[0] != "-":
            return
        pin = {"net": None, "direction": None, "use": None, "layer": None, "rect": None,
               "place": None, "orient": "N"}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["rect"] is None:
                pin["layer"] = words[index + 1]
                pin["rect"] = [value / layout.dbu for value in _points(words[index + 2:index + 10])]
            elif word in ("PLACED", "FIXED") and pin["place"] is None:
                pin["place"] = (float(words[index + 2]) / layout.dbu, float(words[index + 3]) / layout.dbu)
                pin["orient"] = words[index + 5]
            index += 1
        layout.pins[words[1]] = pin

    @staticmethod
    def blockages(layout, words):
        if len(words) < 2 or words[0] != "-" or words[1] != "PLACEMENT":
            return
        numbers = [value / layout.dbu for value in _points(words)]
        for index in range(0, len(numbers) - 3, 4):
            x0, y0, x1, y1 = numbers[index:index + 4]
            layout.placement_blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    @staticmethod
    def nets(layout, words):
        if len(words) < 2 or words[0] != "-":
            return
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        layout.nets[words[1].replace("\\", "")] = connections

    @staticmethod
    def scanchains(layout, words):
        if len(words) < 2 or words[0] != "-":
            return
        layout.scan_chains[words[1]] = " ".join(words[2:])


def pin_center(pin):
    x, y = pin["place"]
    x0, y0, x1, y1 = pin["rect"]
    cx = (x0 + x1) / 2.0
    cy = (y0 + y1) / 2.0
    turns = {"N": (cx, cy), "S": (-cx, -cy), "W": (-cy, cx), "E": (cy, -cx),
             "FN": (-cx, cy), "FS": (cx, -cy), "FW": (-cy, -cx), "FE": (cy, cx)}
    dx, dy = turns[pin["orient"]]
    return x + dx, y + dy


def core_box(layout, sites):
    if not layout.rows:
        raise CheckError("the DEF has no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in sites:
            raise CheckError(f"site {site} is in no LEF")
        width, height = sites[site]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def component_box(component, masters):
    master = masters.get(component.master)
    if master is None:
        raise CheckError(f"master {component.master} of {component.name} is in no LEF")
    width, height = placed_size(master, component.orient)
    return (component.x, component.y, component.x + width, component.y + height)


# ------------------------------------------------------------------------------
# Rectangles
# ------------------------------------------------------------------------------

def overlap(a, b):
    x0 = max(a[0], b[0])
    y0 = max(a[1], b[1])
    x1 = min(a[2], b[2])
    y1 = min(a[3], b[3])
    if x1 <= x0 or y1 <= y0:
        return None
    return (x0, y0, x1, y1)


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# ------------------------------------------------------------------------------
# Gate-level netlist
# ------------------------------------------------------------------------------

class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = ""
        self.ports = {}
        self.instances = []
        self.assigns = []


_token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[().,;:{}\[\]=]")


def _net_name(tokens):
    text = "".join(tokens)
    return text.replace("\\", "").strip()


# Reads one module of a flat netlist as written by the layout tools: named
# port connections, bit selects and assigns between single bits.
def read_netlist(path, module=None):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = None
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(;]", text):
        if module is None or match.group(1) == module:
            found = match
            if module is not None:
                break
    if found is None:
        raise CheckError(f"{path} has no module {module or ''}")
    end = text.find("endmodule", found.end())
    if end < 0:
        raise CheckError(f"{path} ends inside module {found.group(1)}")
    body = text[found.end():end]
    netlist = Netlist()
    netlist.module = found.group(1)
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        key = words[0]
        if key in ("input", "output", "inout"):
            width = re.search(r"\[(\d+):(\d+)\]", statement)
            names = re.sub(r"\[\d+:\d+\]", " ", " ".join(words[1:])).replace(",", " ").split()
            for name in names:
                if width:
                    high = int(width.group(1))
                    low = int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{bit}]"] = key
                else:
                    netlist.ports[name] = key
        elif key in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif key == "assign":
            left, right = " ".join(words[1:]).split("=", 1)
            netlist.assigns.append((left.replace("\\", "").replace(" ", ""),
                                    right.replace("\\", "").replace(" ", "")))
        elif "(" in statement:
            tokens = _token.findall(statement)
            if len(tokens) < 3:
                continue
            cell = tokens[0].replace("\\", "")
            name = tokens[1].replace("\\", "")
            pins = {}
            index = 2
            while index < len(tokens):
                if tokens[index] == "." and index + 2 < len(tokens):
                    pin = tokens[index + 1]
                    depth = 0
                    start = index + 3
                    stop = start
                    while stop < len(tokens):
                        if tokens[stop] == "(":
                            depth += 1
                        elif tokens[stop] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        stop += 1
                    value = _net_name(tokens[start:stop])
                    if value.startswith("{"):
                        items = value.strip("{}").split(",")
                        for position, item in enumerate(items):
                            pins[f"{pin}[{len(items) - 1 - position}]"] = item
                    else:
                        pins[pin] = value
                    index = stop + 1
                else:
                    index += 1
            netlist.instances.append(Instance(name, cell, pins))
    return netlist


# The kit's models come in the RVT flavour only. The other flavours have the
# same function, so a copy of the netlist names RVT cells throughout.
def rvt_copy(source, target):
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def verdict(name, passed, figure):
    print(f"{name}: {'PASS' if passed else 'FAIL'} ({figure})")
    return 0 if passed else 1


def cannot_run(name, reason):
    print(f"{name}: FAIL (cannot run: {reason})")
    return 2
