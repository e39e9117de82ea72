#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cones.py    functional patch from two synthesized netlists
# ------------------------------------------------------------------
"""Write the cells and connections that bring a routed database to a
new synthesized netlist.

The end points whose function changed (register and macro inputs) come
from the equivalence check of the old netlist against the new RTL.
Their fan-in cones are copied whole from the new netlist, down to
registers, macros, ports and constants, which the routed database holds
under the same names. No gate of the routed database is reused, because
its repairs reused gate names for other functions (an inverter of a
rebuffered net keeps the name of the gate that it replaced).
"""

import argparse
import collections
import gzip
import re
import sys

sys.setrecursionlimit(100000)

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN      = re.compile(r"\.([\w\[\]]+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]+)?\s*\)")
PORT     = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*?);", re.M)
CONSTANT = re.compile(r"^\d*'[bh]([01])$")

Netlist = collections.namedtuple("Netlist", "instances ports")


def plain(name):
    """Verilog name without escape or trailing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    ports = {}
    for match in PORT.finditer(module):
        direction, _, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = plain(name)
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    instances = {}
    for statement in module.split(";\n"):
        statement = statement.strip() + ";"
        if statement.startswith(("wire", "input", "output", "inout", "module", "endmodule", "assign", "//", "/*")):
            if statement.startswith("assign"):
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in PIN.findall(body):
            if not net:
                continue
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(one) for one in re.findall(r"\\\S+|[^\s,{}]+", net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    return Netlist(instances, ports)


def read_outputs(lef_paths):
    """Output pins of every cell and macro, from the LEF views."""
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        for line in opener(path, "rt"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                outputs[macro].add(pin)
    return outputs


# ------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------

FAMILY    = re.compile(r"^([A-Z0-9]+?)(x\d+(p\d+)?f?|xp\d+)(_[A-Z]+)?_ASAP7_75t_(R|L|SL)$")
SYMMETRIC = re.compile(r"^(AND\d|OR\d|NAND\d|NOR\d|XOR2|XNOR2|MAJ)$")


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def is_leaf(master, pins):
    """Registers, clock gates, latches and macros end a cone."""
    return (not master.endswith(("_R", "_L", "_SL"))
            or re.match(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)", master) is not None
            or "CLK" in pins)


def is_buffer(master):
    return family(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


class Signatures:
    """Structural signature of every net, shared by both netlists."""

    def __init__(self, outputs):
        self.outputs = outputs
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def build(self, netlist):
        drivers = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in self.outputs[master]:
                    drivers[net] = (name, pin)
        signature = {}

        def of(net):
            if net in signature:
                return signature[net]
            match = CONSTANT.match(net)
            if match:
                value = self.intern(("constant", match.group(1)))
            elif net in netlist.ports:
                value = self.intern(("port", net))
            elif net not in drivers:
                value = self.intern(("undriven", net))
            else:
                name, pin = drivers[net]
                master, pins = netlist.instances[name]
                if master.startswith("TIEHI"):
                    value = self.intern(("constant", "1"))
                elif master.startswith("TIELO"):
                    value = self.intern(("constant", "0"))
                elif is_leaf(master, pins):
                    value = self.intern(("leaf", name, pin))
                elif is_buffer(master):
                    signature[net] = None
                    value = of(pins["A"])
                else:
                    signature[net] = None
                    inputs = [(one, of(pins[one])) for one in sorted(pins)
                              if one.split("[")[0] not in self.outputs[master]]
                    cell = family(master)
                    if SYMMETRIC.match(cell):
                        inputs = sorted(one[1] for one in inputs)
                    value = self.intern(("cell", cell, pin, tuple(inputs)))
            signature[net] = value
            return value

        for net in list(drivers) + [net for net in netlist.ports]:
            of(net)
        return signature, drivers


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

def end_points(netlist, outputs):
    """Inputs of registers and macros, and output ports."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if is_leaf(master, pins):
            for pin, net in pins.items():
                if pin.split("[")[0] not in outputs[master]:
                    points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--changed", required=True, help="end points whose function changed, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True, help="patch for the layout session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    old = read_netlist(args.old)
    new = read_netlist(args.new)
    routed = read_netlist(args.routed)
    for netlist, path in ((old, args.old), (new, args.new), (routed, args.routed)):
        missing = {master for master, _ in netlist.instances.values() if master not in outputs}
        if missing:
            raise SystemExit(f"{path}: no LEF view of {sorted(missing)[:5]}")

    signatures = Signatures(outputs)
    old_signature, old_drivers = signatures.build(old)
    new_signature, new_drivers = signatures.build(new)

    # End points whose function changed
    old_points = end_points(old, outputs)
    new_points = end_points(new, outputs)
    changed = []
    for line in open(args.changed):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        point = (words[0], words[1] if len(words) > 1 else "D")
        if point not in new_points or point not in old_points:
            raise SystemExit(f"{args.changed}: {point[0]}/{point[1]} is no end point of both netlists")
        changed.append(point)
    if not changed:
        raise SystemExit(f"{args.changed} names no end point")
    same = [point for point in changed if new_signature[new_points[point]] == old_signature[old_points[point]]]
    if same:
        raise SystemExit(f"end points with the same structure in both netlists: {same[:5]}")

    # Input ports are read behind their port buffers
    port_net = {}
    loads_of = collections.defaultdict(list)
    for name, (master, pins) in routed.instances.items():
        for pin, net in pins.items():
            if pin.split("[")[0] not in outputs[master]:
                loads_of[net].append(name)
    for port, direction in routed.ports.items():
        if direction != "input":
            continue
        net = port
        buffers = [name for name in loads_of[net] if is_buffer(routed.instances[name][0])]
        if buffers:
            master, pins = routed.instances[buffers[0]]
            net = next(other for pin, other in pins.items() if pin.split("[")[0] in outputs[master])
        port_net[port] = net

    leaves = {}
    for (kind, *rest), value in signatures.table.items():
        if kind == "leaf":
            name, pin = rest
            if name in routed.instances and pin in routed.instances[name][1]:
                leaves[value] = routed.instances[name][1][pin]

    # Copy of each changed cone, down to nets that stand already
    cells = {}
    nets = {}

    def source(net):
        value = new_signature.get(net)
        if CONSTANT.match(net):
            return ("constant", CONSTANT.match(net).group(1))
        if value in leaves:
            return ("net", leaves[value])
        if net in new.ports:
            if net not in port_net:
                raise SystemExit(f"input port {net} has no net in the routed database")
            return ("net", port_net[net])
        if net not in new_drivers:
            raise SystemExit(f"{net} has no driver in the changed netlist")
        name, pin = new_drivers[net]
        master, pins = new.instances[name]
        if is_leaf(master, pins):
            raise SystemExit(f"register {name} of the changed netlist is not in the routed database")
        if is_buffer(master):
            return source(pins["A"])
        if net not in nets:
            nets[net] = f"{args.prefix}net_{len(nets)}"
            cell = f"{args.prefix}cell_{len(cells)}"
            cells[name] = (cell, master, {})
            connections = cells[name][2]
            for other, other_net in pins.items():
                if other.split("[")[0] in outputs[master]:
                    if other_net not in nets:
                        nets[other_net] = f"{args.prefix}net_{len(nets)}"
                    connections[other] = ("new", nets[other_net])
            for other, other_net in sorted(pins.items()):
                if other.split("[")[0] not in outputs[master]:
                    connections[other] = source(other_net)
        return ("new", nets[net])

    reconnect = [(name, pin, source(new_points[(name, pin)])) for name, pin in changed]

    # Outputs of copied cells that nothing in the patch reads stay open
    read = {net for _, master, connections in cells.values()
            for pin, (kind, net) in connections.items()
            if kind == "new" and pin.split("[")[0] not in outputs[master]}
    read |= {net for _, _, (kind, net) in reconnect if kind == "new"}
    for name, (cell, master, connections) in cells.items():
        for pin in [pin for pin, (kind, net) in connections.items()
                    if pin.split("[")[0] in outputs[master] and net not in read]:
            del connections[pin]

    # Layout session input
    def tcl_word(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the synthesized netlists\n")
        out.write("set eco_cells {\n")
        for cell, master, connections in sorted(cells.values()):
            pins = " ".join(f"{tcl_word(pin)} {{{kind} {tcl_word(net)}}}" for pin, (kind, net) in sorted(connections.items()))
            out.write(f"    {{{cell} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for name, pin, (kind, net) in reconnect:
            out.write(f"    {{{tcl_word(name)} {tcl_word(pin)} {{{kind} {tcl_word(net)}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"{'end points changed':<28} {len(changed):8d}\n")
        out.write(f"{'cells copied':<28} {len(cells):8d}\n")
        out.write(f"{'nets created':<28} {len(nets):8d}\n")
        registers = sorted({name for name, _ in changed})
        out.write("\nEnd points whose next state changed:\n")
        for name, pin in changed:
            out.write(f"  {name}/{pin}\n")
        out.write("\nCells copied from the changed netlist:\n")
        for cell, master, _ in sorted(cells.values()):
            out.write(f"  {cell:<16} {master}\n")
        out.write(f"\nRegisters: {len(registers)}\n")
    print(open(args.report).read())


if __name__ == "__main__":
    main()
