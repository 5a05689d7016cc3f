#!/usr/bin/env python3
"""Maps a metal-only change onto the spare cells of a routed level.

The change file names, in the routed netlist's terms, each new gate with its
inputs and the pin that it drives, each base pin that moves to another net
(scan pins, which synthesis lacks, in the layout alone),
and each base pin that goes to a constant. A net may be given as LAYOUT:SYNTH
where the synthesized netlist calls it otherwise, as repairs rename and
rebuffer nets. Each gate takes a free spare of its type from the group
nearest its pins, or from the group named after its type (AO21x1@spare_10),
and each constant the tie net of the nearest group. The
script writes the pin moves for the routed DEF, the list of used spares, and
the ECO's netlist: the synthesis with the mapped cells in it.
"""

import argparse
import math
import re
import sys

SUFFIX = "_ASAP7_75t_R"


def fail(message):
    sys.exit(f"FAIL spare map: {message}")


def read_def(path):
    components = {}
    pins = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                statement = stripped
            elif statement:
                statement += " " + stripped
            if statement and statement.endswith(";"):
                words = statement.split()
                if section == "COMPONENTS":
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
                    if place:
                        components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)))
                else:
                    head = statement.split("+")[0]
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        pins[(inst, pin)] = words[1]
                statement = ""
    return components, pins


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                groups[words[0]] = (float(words[1]), float(words[2]))
    return groups


def split_net(text):
    layout, _, synth = text.partition(":")
    return layout, synth or layout


def read_change(path):
    gates, moves, ties = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            kind = words[0]
            if kind == "gate" and len(words) >= 6 and words[-2] == "->":
                inputs = dict(word.split("=", 1) for word in words[3:-2])
                gates.append({"name": words[1], "type": words[2], "inputs": inputs, "load": words[-1]})
            elif kind in ("move", "scan") and len(words) == 3:
                moves.append((words[1], words[2], kind == "scan"))
            elif kind == "tie0" and len(words) == 2:
                ties.append(words[1])
            else:
                fail(f"{path}:{number}: line not understood")
    return gates, moves, ties


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the start")
    parser.add_argument("--groups", required=True, help="spare groups that the flow placed")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the start")
    parser.add_argument("--change", required=True)
    parser.add_argument("--prefix", default="eco21_", help="prefix of new nets")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    components, pin_nets = read_def(arguments.def_file)
    groups = read_groups(arguments.groups)
    gates, moves, ties = read_change(arguments.change)
    scale = 1000.0

    def place(inst):
        if inst not in components:
            fail(f"{inst} is not placed in the DEF")
        return components[inst][1] / scale, components[inst][2] / scale

    def net_of(inst, pin):
        if (inst, pin) not in pin_nets:
            fail(f"{inst}/{pin} is on no net in the DEF")
        return pin_nets[(inst, pin)]

    def pins_of_net(net):
        return [key for key, value in pin_nets.items() if value == net]

    def nearest_groups(points):
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        return sorted(groups, key=lambda name: math.hypot(groups[name][0] - x, groups[name][1] - y))

    edits = []
    used = {}
    taken = set()
    synth_edits = []
    new_cells = []

    # New gates on free spares
    for gate in gates:
        load_inst, load_pin = gate["load"].split("/")
        points = [place(load_inst)]
        for value in gate["inputs"].values():
            layout, _ = split_net(value)
            drivers = [inst for inst, pin in pins_of_net(layout) if inst != "PIN" and inst in components]
            points += [place(inst) for inst in drivers[:1]]
        cell = None
        gate_type, _, chosen_group = gate["type"].partition("@")
        for group in [chosen_group] if chosen_group else nearest_groups(points):
            candidates = sorted(name for name, (master, _, _) in components.items()
                                if name.startswith(group + "_") and master == gate_type + SUFFIX and name not in taken)
            if candidates:
                cell = candidates[0]
                break
        if cell is None:
            fail(f"no free {gate_type} for {gate['name']}")
        taken.add(cell)
        output = arguments.prefix + gate["name"]
        old = net_of(load_inst, load_pin)
        edits.append((load_inst, load_pin, old, output))
        for pin, value in gate["inputs"].items():
            layout, synth = split_net(value)
            edits.append((cell, pin, net_of(cell, pin), layout))
        edits.append((cell, "Y", "-", output))
        used[cell] = list(gate["inputs"]) + ["Y"]
        synth_edits.append((load_inst, load_pin, output))
        new_cells.append((gate_type + SUFFIX, cell, dict((pin, split_net(value)[1]) for pin, value in
                                                            gate["inputs"].items()), output))

    # Base pins to other nets
    # A scan pin moves in the layout alone, since synthesis has no chains.
    for target, value, scan_only in moves:
        inst, pin = target.split("/")
        layout, synth = split_net(value)
        edits.append((inst, pin, net_of(inst, pin), layout))
        if not scan_only:
            synth_edits.append((inst, pin, synth))

    # Base pins to a constant 0, from the nearest group's tie cell
    for target in ties:
        inst, pin = target.split("/")
        group = nearest_groups([place(inst)])[0]
        tie = f"{group}_tie_low"
        tie_net = net_of(tie, "L")
        edits.append((inst, pin, net_of(inst, pin), tie_net))
        used.setdefault(tie, ["L"])
        synth_edits.append((inst, pin, tie_net))
        if not any(cell == tie for _, cell, _, _ in new_cells):
            new_cells.append(("TIELOx1" + SUFFIX, tie, {}, tie_net))

    with open(arguments.edits, "w") as handle:
        handle.write(f"# Pin moves on the routed DEF, written by scripts/spare_map.py from {arguments.change}\n")
        for edit in edits:
            handle.write(" ".join(edit) + "\n")
    with open(arguments.used, "w") as handle:
        handle.write(f"# Used spare cells and their connected pins, written by scripts/spare_map.py from "
                     f"{arguments.change}\n")
        for cell in sorted(used):
            handle.write(f"{cell} {' '.join(used[cell])}\n")

    # ECO netlist: the synthesis with the moved pins and the mapped cells
    with open(arguments.synth) as handle:
        text = handle.read()
    for inst, pin, net in synth_edits:
        pattern = re.compile(r"(\n  \S+ " + re.escape(inst) + r" \((?:(?!\n  \);).)*?\n    \." + re.escape(pin)
                             + r"\()([^)]*)(\))", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
        if count != 1:
            fail(f"{inst}/{pin} is not in the synthesized netlist")
    declarations = "".join(f"  wire {net};\n" for _, _, _, net in new_cells)
    cells = ""
    for master, cell, inputs, output in new_cells:
        pin = "L" if master.startswith("TIELO") else "Y"
        connections = [f"    .{pin}({output})"] + [f"    .{name}({net})" for name, net in inputs.items()]
        cells += f"  {master} {cell} (\n" + ",\n".join(connections) + "\n  );\n"
    end = text.rindex("endmodule")
    first_cell = re.search(r"\n  [A-Za-z]\w*_ASAP7_75t_\w+ ", text).start() + 1
    text = text[:first_cell] + declarations + text[first_cell:end] + cells + text[end:]
    with open(arguments.netlist, "w") as handle:
        handle.write(text)
    print(f"PASS spare map: {len(gates)} gates on spares ({', '.join(sorted(used))}), {len(moves)} pin moves, "
          f"{len(ties)} pins tied, {len(edits)} edits")


if __name__ == "__main__":
    main()
