#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : functional patch of a routed block from new synthesis
# ==============================================================================

import argparse
import itertools
import re
import sys

sys.setrecursionlimit(200000)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------


def read_lef_pins(paths):
    """Pin directions of every master, and the masters that are blocks."""
    pins = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins.setdefault(master, {})
                elif master and words[0] == "CLASS" and words[1] in ("BLOCK", "PAD"):
                    blocks.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return pins, blocks


def base_function(master):
    """Cell function without drive strength and threshold flavour."""
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x(p?\d+)(p\d+)?f?$", "", name)


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+'[bhd][0-9a-fA-F]+|[(){},;.:#=]")


class Netlist:
    """One flat module: ports, instances and, for each net, its pins."""

    def __init__(self, path, lef_pins, blocks):
        self.path = path
        self.lef_pins = lef_pins
        self.blocks = blocks
        self.inputs = set()
        self.outputs = set()
        self.buses = {}
        self.insts = {}
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("module",):
                position = tokens.index(";", position) + 1
            elif word in ("input", "output", "wire", "inout"):
                end = tokens.index(";", position)
                declared = tokens[position + 1:end]
                width = None
                if declared and declared[0].startswith("["):
                    msb, lsb = [int(v) for v in declared[0].strip("[] ").split(":")]
                    width = (msb, lsb)
                    declared = declared[1:]
                for name in declared:
                    if name == ",":
                        continue
                    name = self.plain(name)
                    if width:
                        self.buses[name] = width
                    bits = self.expand(name) if width else [name]
                    if word == "input":
                        self.inputs.update(bits)
                    elif word == "output":
                        self.outputs.update(bits)
                position = end + 1
            elif word == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                targets = self.expression_bits(tokens[position + 1:equal])
                sources = self.expression_bits(tokens[equal + 1:end])
                if len(targets) != len(sources):
                    raise SystemExit(f"{path}: an assign of unequal widths")
                self.aliases.update(zip(targets, sources))
                position = end + 1
            elif word == "endmodule":
                position += 1
            else:
                position = self.read_instance(tokens, position)

    def read_instance(self, tokens, position):
        master = tokens[position]
        name = self.plain(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise SystemExit(f"{self.path}: cannot read the instance after {master}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise SystemExit(f"{self.path}: cannot read a pin of {name}")
            pin = tokens[position + 1]
            depth = 0
            expression = []
            position += 2
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        position += 1
                        continue
                if token == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                expression.append(token)
                position += 1
            nets = self.expression_bits(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{offset}]"] = net
        position += 2
        directions = self.lef_pins.get(master)
        if directions is None:
            raise SystemExit(f"{self.path}: no LEF view of {master}")
        self.insts[name] = (master, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            direction = directions.get(pin) or directions.get(re.sub(r"\[\d+\]$", "", pin))
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
        return position

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def expand(self, name):
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression_bits(self, expression):
        """Nets of a pin's expression, most significant first."""
        bits = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'", token):
                raise SystemExit(f"{self.path}: constant {token} in a pin expression is not handled")
            name = self.plain(token)
            if index + 1 < len(expression) and expression[index + 1].startswith("["):
                select = expression[index + 1].strip("[] ")
                index += 2
                if ":" in select:
                    msb, lsb = [int(v) for v in select.split(":")]
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                else:
                    bits.append(f"{name}[{select}]")
                continue
            index += 1
            bits.extend(self.expand(name) if name in self.buses else [name])
        return bits or [None]

    def is_register(self, master):
        return master not in self.blocks and "CLK" in self.lef_pins[master]

    def is_leaf_driver(self, master):
        return master in self.blocks or self.is_register(master)

    def inputs_of(self, name):
        master, pins = self.insts[name]
        directions = self.lef_pins[master]
        return {pin: net for pin, net in pins.items()
                if (directions.get(pin) or directions.get(re.sub(r"\[\d+\]$", "", pin))) != "OUTPUT"}


# ------------------------------------------------------------------------------
# Structure of each net's fan-in cone
# ------------------------------------------------------------------------------


def register_key(name):
    """Register name without the synthesis cell suffix, which follows the
    register's kind and not its function."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Signatures:
    """Equal numbers for nets whose fan-in cones have the same structure up
    to registers, ports and macro outputs, across both netlists."""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, netlist, memo, net):
        if net in memo:
            return memo[net]
        if net in netlist.aliases:
            value = self.of(netlist, memo, netlist.aliases[net])
        elif net is None:
            value = self.number(("open",))
        elif net in netlist.inputs:
            value = self.number(("port", net))
        elif net not in netlist.driver:
            value = self.number(("undriven", net))
        else:
            name, pin = netlist.driver[net]
            master, _ = netlist.insts[name]
            if netlist.is_register(master):
                value = self.number(("register", register_key(name), pin))
            elif master in netlist.blocks:
                value = self.number(("macro", name, pin))
            else:
                inputs = tuple(sorted((p, self.of(netlist, memo, n)) for p, n in netlist.inputs_of(name).items()))
                value = self.number(("cell", master, pin, inputs))
        memo[net] = value
        return value


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------


class Patch:
    def __init__(self, released, new, routed, leave_out):
        self.released = released
        self.new = new
        self.routed = routed
        self.leave_out = leave_out
        self.signatures = Signatures()
        self.released_memo = {}
        self.new_memo = {}
        self.released_by_signature = {}
        self.realized = {}
        self.cells = []
        self.nets = []
        self.connections = []
        self.reconnections = []
        self.counter = itertools.count(1)
        self.reused = 0
        self.routed_registers = {register_key(n): n for n, (m, _) in routed.insts.items() if routed.is_register(m)}

    def released_signatures(self):
        # Sorted, so that of several equal released nets the same one is
        # taken in every run, whatever the string hashing of the session.
        for net in sorted(set(self.released.driver) | self.released.inputs):
            value = self.signatures.of(self.released, self.released_memo, net)
            self.released_by_signature.setdefault(value, []).append(net)

    def compare_points(self, path):
        """Register data pins and outputs that the equivalence check found
        changed, as kind, name, pin and the new synthesis' net."""
        new_registers = {register_key(n): n for n, (m, _) in self.new.insts.items() if self.new.is_register(m)}
        changed = []
        with open(path) as points:
            for line in points:
                words = line.split()
                if not words:
                    continue
                kind, name = words
                if kind == "register":
                    key = register_key(name)
                    if key not in new_registers or key not in self.routed_registers:
                        raise SystemExit(f"register {name} is not in both the new and the routed netlist")
                    net = self.new.inputs_of(new_registers[key]).get("D")
                    if net is None:
                        raise SystemExit(f"register {name} has no data pin D")
                    changed.append(("pin", key, "D", net))
                elif kind == "output" and name in self.new.outputs:
                    changed.append(("port", name, None, name))
                else:
                    raise SystemExit(f"cannot read the compare point '{line.strip()}'")
        return changed

    def routed_port_net(self, port):
        """An input port's net behind its port buffer, where it has one, so
        that no new cell meets the port itself."""
        for name, pin in self.routed.loads.get(port, []):
            master, pins = self.routed.insts[name]
            if base_function(master) == "BUF":
                outputs = [net for p, net in pins.items() if self.routed.lef_pins[master].get(p) == "OUTPUT"]
                if outputs:
                    return outputs[0]
        return port

    def routed_net(self, released_net):
        """The routed net that carries a net of the released synthesis."""
        if released_net in self.released.aliases:
            return self.routed_net(self.released.aliases[released_net])
        if released_net in self.released.inputs:
            return self.routed_port_net(released_net)
        if released_net not in self.released.driver:
            return None
        name, pin = self.released.driver[released_net]
        master, _ = self.released.insts[name]
        routed = self.routed.insts.get(name)
        if routed and base_function(routed[0]) == base_function(master) and pin in routed[1]:
            return routed[1][pin]
        if base_function(master) == "BUF":
            (source,) = self.released.inputs_of(name).values()
            return self.routed_net(source)
        return None

    def realize(self, net):
        """A routed or new net that carries a net of the new synthesis."""
        if net in self.realized:
            return self.realized[net]
        if net in self.new.aliases:
            return self.realize(self.new.aliases[net])
        value = self.signatures.of(self.new, self.new_memo, net)
        for released_net in self.released_by_signature.get(value, []):
            routed = self.routed_net(released_net)
            if routed is not None:
                self.reused += 1
                self.realized[net] = routed
                return routed
        if net in self.new.inputs:
            self.realized[net] = self.routed_port_net(net)
            return self.realized[net]
        if net not in self.new.driver:
            raise SystemExit(f"net {net} of the new synthesis has no driver")
        name, pin = self.new.driver[net]
        master, pins = self.new.insts[name]
        if self.new.is_register(master):
            routed_name = self.routed_registers.get(register_key(name))
            if routed_name is None:
                raise SystemExit(f"register {name} is not in the routed netlist")
            routed_net = self.routed.insts[routed_name][1].get(pin)
            if routed_net is None:
                raise SystemExit(f"register {routed_name} has no net on {pin}")
            self.realized[net] = routed_net
            return routed_net
        if master in self.new.blocks:
            routed_net = self.routed.insts[name][1].get(pin)
            self.realized[net] = routed_net
            return routed_net
        cell = f"eco_cell_{next(self.counter)}"
        outputs = {}
        for cell_pin, cell_net in pins.items():
            if self.new.lef_pins[master].get(cell_pin) == "OUTPUT":
                new_net = f"eco_net_{next(self.counter)}"
                self.nets.append(new_net)
                outputs[cell_pin] = new_net
                self.realized[cell_net] = new_net
        self.cells.append((cell, master, name))
        for cell_pin, new_net in outputs.items():
            self.connections.append((cell, cell_pin, new_net))
        for cell_pin, cell_net in sorted(self.new.inputs_of(name).items()):
            self.connections.append((cell, cell_pin, self.realize(cell_net)))
        return self.realized[net]

    def build(self, points):
        self.released_signatures()
        changed = self.compare_points(points)
        patched = changed[:len(changed) - self.leave_out] if self.leave_out else changed
        for kind, name, pin, net in patched:
            source = self.realize(net)
            if kind == "pin":
                self.reconnections.append((self.routed_registers[name], pin, source))
            else:
                self.reconnections.append(("PORT", name, source))
        return changed, patched


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------


def odb_name(name, netlist):
    """Name as the layout database holds it: bus bits plain, brackets of
    other names escaped."""
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match and match.group(1) in netlist.buses:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def write_patch(path, patch, changed, patched, routed):
    def quoted(name):
        return "{" + odb_name(name, routed) + "}"

    with open(path, "w") as out:
        out.write("# Generated by flow/common/eco_patch.py from the released and the new\n")
        out.write("# synthesis and the released routed netlist; not edited by hand.\n\n")
        out.write(f"# compare points changed: {len(changed)}, patched: {len(patched)}\n")
        for kind, name, pin, _ in changed:
            out.write(f"#   {kind} {name} {pin or ''}\n")
        out.write(f"# cells copied: {len(patch.cells)}, nets reused from the layout: {patch.reused}\n\n")
        for cell, master, source in patch.cells:
            out.write(f"eco_add_cell {cell} {master} {quoted(source)}\n")
        for net in patch.nets:
            out.write(f"eco_add_net {net}\n")
        for cell, pin, net in patch.connections:
            out.write(f"eco_connect {cell} {pin} {quoted(net)}\n")
        for inst, pin, net in patch.reconnections:
            if inst == "PORT":
                out.write(f"eco_drive_port {quoted(pin)} {quoted(net)}\n")
            else:
                out.write(f"eco_reconnect {quoted(inst)} {{{pin}}} {quoted(net)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="released synthesis netlist")
    parser.add_argument("--new", required=True, help="new synthesis netlist")
    parser.add_argument("--routed", required=True, help="released routed netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--points", required=True, help="changed compare points, one 'register NAME' or 'output NAME' a line")
    parser.add_argument("--out", required=True, help="patch for the layout session")
    parser.add_argument("--leave-out", type=int, default=0,
                        help="leave the last N changed compare points unpatched, to see the equivalence check fail")
    args = parser.parse_args()

    lef_pins, blocks = read_lef_pins(args.lef)
    released = Netlist(args.released, lef_pins, blocks)
    new = Netlist(args.new, lef_pins, blocks)
    routed = Netlist(args.routed, lef_pins, blocks)
    patch = Patch(released, new, routed, args.leave_out)
    changed, patched = patch.build(args.points)
    write_patch(args.out, patch, changed, patched, routed)
    print(f"ECO patch: {len(changed)} compare points changed, {len(patched)} patched, "
          f"{len(patch.cells)} cells copied, {patch.reused} nets reused from the layout")
    for kind, name, pin, _ in changed:
        print(f"  {kind} {name} {pin or ''}")


if __name__ == "__main__":
    main()
