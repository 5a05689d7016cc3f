#!/usr/bin/env python3
"""Derive the logic of a functional ECO from the synthesized reference.

The reference is the netlist of the patched RTL. Its registers that the base
netlist lacks are new, and so are the kept term nets that the joins file
names. The fan-in cone of each new register and term is copied back to the
outputs of registers that the base has, to ports and to constants. The
result is a Tcl file for the ECO stage: the new cells with their masters and
connections, the base register outputs that they read, and the joins.
"""

import argparse
import collections
import gzip
import re
import sys

SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


class NetlistError(Exception):
    pass


def tokens(text):
    """Split a gate-level netlist into identifiers, escaped names and symbols."""
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("//"):
            continue
        yield token


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Instances of one flat module: master, name and pin connections by bit."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.instances = {}
        self.ports = {}
        self.parse(list(tokens(text)))

    def parse(self, items):
        position = 0
        count = len(items)
        while position < count and items[position] != "module":
            position += 1
        position += 1
        while position < count and items[position] != ";":
            position += 1
        position += 1
        while position < count:
            word = items[position]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                end = items.index(";", position)
                declaration = items[position + 1:end]
                width = None
                if declaration and declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                if word != "wire":
                    for name in declaration:
                        if name != ",":
                            self.ports[plain(name)] = (word, width)
                position = end + 1
                continue
            if word == "assign":
                raise NetlistError("assign statements are not expected in a mapped netlist")
            master = word
            name = plain(items[position + 1])
            if items[position + 2] != "(":
                raise NetlistError(f"unread statement at {master} {name}")
            position += 3
            pins = {}
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                if items[position] != ".":
                    raise NetlistError(f"unread pin list of {name}")
                pin = items[position + 1]
                if items[position + 2] != "(":
                    raise NetlistError(f"unread pin {pin} of {name}")
                position += 3
                depth = 0
                expression = []
                while depth or items[position] != ")":
                    token = items[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                    expression.append(token)
                    position += 1
                position += 1
                pins[pin] = self.bits(expression)
            if items[position + 1] != ";":
                raise NetlistError(f"unread end of instance {name}")
            position += 2
            self.instances[name] = (master, pins)

    def bits(self, expression):
        """Nets of a pin expression, most significant first."""
        if not expression:
            return []
        if expression[0] == "{":
            nets = []
            part = []
            for token in expression[1:-1]:
                if token == ",":
                    nets.extend(self.bits(part))
                    part = []
                else:
                    part.append(token)
            nets.extend(self.bits(part))
            return nets
        if re.match(r"\d+'[bh]", expression[0]):
            width, value = expression[0].split("'")
            base = 2 if value[0] == "b" else 16
            number = int(value[1:], base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in range(int(width) - 1, -1, -1)]
        name = plain(expression[0])
        if len(expression) == 4 and expression[1] == "[":
            return [f"{name}[{expression[2]}]"]
        if len(expression) == 1:
            port = self.ports.get(name)
            if port and port[1]:
                high, low = port[1]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        raise NetlistError(f"unread pin expression {' '.join(expression)}")


def read_directions(lef_paths):
    """Output pins of each master, from the LEF files."""
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                elif fields[0] == "PIN" and master:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin and fields[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
    return outputs


def register_name(instance):
    return SUFFIX.sub("", instance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--joins", required=True, help="joined registers, their terms and enables")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of the cells")
    parser.add_argument("--clock", action="append", default=[], help="clock ports")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--summary", required=True, help="text summary of the patch")
    arguments = parser.parse_args()

    try:
        base = Netlist(arguments.base)
        reference = Netlist(arguments.reference)
    except (NetlistError, OSError) as error:
        sys.exit(f"FAIL eco derive: {error}")
    outputs = read_directions(arguments.lef)

    # Registers of each netlist by their source names
    def registers(netlist):
        found = {}
        for name, (master, _) in netlist.instances.items():
            if SEQUENTIAL.match(master):
                found[register_name(name)] = name
        return found

    base_registers = registers(base)
    reference_registers = registers(reference)

    # Driver of every net of the reference
    drivers = {}
    for name, (master, pins) in reference.instances.items():
        for pin, nets in pins.items():
            if pin in outputs.get(master, ()):
                for bit, net in enumerate(nets):
                    if net in drivers:
                        sys.exit(f"FAIL eco derive: net {net} has two drivers")
                    drivers[net] = (name, pin, bit, len(nets))

    # Joins: register, term net and enable register of the reference
    joins = []
    with open(arguments.joins) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL eco derive: {arguments.joins} line {number} unread")
            joins.append(fields)

    new_registers = sorted(set(reference_registers) - set(base_registers))
    missing = sorted(set(base_registers) - set(reference_registers))
    if missing:
        sys.exit(f"FAIL eco derive: the reference lacks base registers, such as {missing[:5]}")

    # Cones
    cells = {}
    leaves = {}
    order = []

    def source(net):
        """Reference of a net as the patch names it, walking its cone."""
        if net.startswith("1'b"):
            return ("constant", net[-1])
        port = net.split("[")[0]
        if port in reference.ports and reference.ports[port][0] == "input":
            if net.split("[")[0] in arguments.clock:
                return ("clock", net)
            return ("port", net)
        if net not in drivers:
            sys.exit(f"FAIL eco derive: net {net} of the reference has no driver")
        instance, pin, bit, width = drivers[net]
        master, _ = reference.instances[instance]
        if SEQUENTIAL.match(master):
            register = register_name(instance)
            if register in base_registers:
                base_instance = base_registers[register]
                base_master, _ = base.instances[base_instance]
                if base_master.split("_")[0] != master.split("_")[0] and not (
                        base_master.startswith("DFFHQN") and master.startswith("DFFHQN")):
                    sys.exit(f"FAIL eco derive: register {register} is a {base_master} in the base"
                             f" and a {master} in the reference")
                leaves[(register, pin)] = True
                return ("register", register, pin)
            walk(instance)
            return ("net", net)
        if width != 1:
            sys.exit(f"FAIL eco derive: net {net} comes from bus pin {instance}/{pin}")
        if master not in outputs:
            sys.exit(f"FAIL eco derive: net {net} comes from {master} {instance}, which has no LEF")
        if not master.endswith(("_R", "_L", "_SL")):
            sys.exit(f"FAIL eco derive: net {net} comes from macro {instance}")
        walk(instance)
        return ("net", net)

    def walk(instance):
        if instance in cells:
            return
        master, pins = reference.instances[instance]
        cells[instance] = None
        connections = []
        for pin, nets in sorted(pins.items()):
            if len(nets) != 1:
                sys.exit(f"FAIL eco derive: cell {instance} has bus pin {pin}")
            net = nets[0]
            if pin in outputs[master]:
                connections.append((pin, ("net", net)))
            else:
                connections.append((pin, source(net)))
        cells[instance] = (master, connections)
        order.append(instance)

    for register in new_registers:
        walk(reference_registers[register])
    terms = []
    for joined, term, enable in joins:
        if joined not in base_registers:
            sys.exit(f"FAIL eco derive: joined register {joined} is not in the base")
        if enable not in base_registers:
            sys.exit(f"FAIL eco derive: enable register {enable} is not in the base")
        if term not in drivers:
            sys.exit(f"FAIL eco derive: term net {term} is not in the reference (is it kept?)")
        terms.append((joined, source(term), enable))

    if not new_registers and not terms:
        sys.exit("FAIL eco derive: the reference adds nothing to the base")

    # Names of the new cells: registers keep their source names, gates are numbered
    names = {}
    for index, instance in enumerate(order):
        master, _ = cells[instance]
        if SEQUENTIAL.match(master):
            names[instance] = register_name(instance) + "_reg"
        else:
            names[instance] = f"{arguments.prefix}{index}"
    net_names = {}

    def net_name(net):
        if net not in net_names:
            net_names[net] = f"{arguments.prefix}net_{len(net_names)}"
        return net_names[net]

    def tcl_source(item):
        kind = item[0]
        if kind == "net":
            return f"{{net {net_name(item[1])}}}"
        if kind == "register":
            return f"{{register {{{item[1]}}} {item[2]}}}"
        return f"{{{kind} {{{item[1]}}}}}"

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/eco_derive.py from the synthesized reference; do not edit.\n")
        handle.write("set eco_cells {\n")
        for instance in order:
            master, connections = cells[instance]
            pins = " ".join(f"{pin} {tcl_source(item)}" for pin, item in connections)
            handle.write(f"    {{{{{names[instance]}}} {master} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_joins {\n")
        for joined, item, enable in terms:
            handle.write(f"    {{{{{joined}}} {tcl_source(item)} {{{enable}}}}}\n")
        handle.write("}\n")

    masters = collections.Counter(cells[instance][0] for instance in order)
    with open(arguments.summary, "w") as handle:
        handle.write(f"new registers {len(new_registers)}\n")
        for register in new_registers:
            handle.write(f"  {register}\n")
        handle.write(f"new cells {len(order)}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {master} {count}\n")
        handle.write(f"joins {len(terms)}\n")
        handle.write(f"base register outputs read {len(leaves)}\n")
        for register, pin in sorted(leaves):
            handle.write(f"  {register}/{pin}\n")
    print(f"PASS eco derive: {len(new_registers)} new registers, {len(order)} new cells, "
          f"{len(terms)} joins, {len(leaves)} base register outputs read")


if __name__ == "__main__":
    main()
