#!/usr/bin/env python3
"""Doctors a laid-out DEF or netlist so that one spare cell is used, and writes lists of used spares for the spare and scan checks."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift_sim

PIN = re.compile(r"\( (\S+) (\S+) \)")


def net_statements(text):
    """Start and end of every net statement in the NETS section, with its name."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", text[start:end], re.M | re.S):
        yield match.group(1), start + match.start(), start + match.end()


def pins_of(statement):
    """Pins of a net statement, taken before its first option, so that no wire point counts."""
    head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
    return PIN.findall(head)


def without_pin(statement, inst, pin):
    changed = re.sub(rf" \( {re.escape(inst)} {re.escape(pin)} \)", "", statement, count=1)
    if changed == statement:
        raise SystemExit(f"FAIL use spare: ( {inst} {pin} ) not found where expected")
    return changed


def with_pin(statement, inst, pin):
    name = re.match(r"\s*- \S+", statement).group(0)
    return statement.replace(name, f"{name} ( {inst} {pin} )", 1)


def chosen_net(text, spare_prefix):
    """A net driven by one logic cell's Y that feeds at least two logic cells' A."""
    for name, start, end in net_statements(text):
        if name.startswith(spare_prefix):
            continue
        statement = text[start:end]
        if "+ USE SIGNAL" not in statement:
            continue
        pins = pins_of(statement)
        if any(inst == "PIN" or inst.startswith(spare_prefix) or inst.startswith("u_tile_") for inst, _ in pins):
            continue
        drivers = [inst for inst, pin in pins if pin == "Y"]
        loads = [inst for inst, pin in pins if pin == "A"]
        if len(drivers) == 1 and len(loads) >= 2 and len(pins) == len(loads) + 1:
            return name, drivers[0], loads[-1]
    raise SystemExit("FAIL use spare: no net with one Y driver and two A loads")


def first_spare_flop(path, clock):
    """First spare flop of a clock in the group list that the layout wrote."""
    with open(path) as handle:
        flops = [flop for line in handle if not line.startswith("#") for flop in line.split()[3:]]
    named = [flop for flop in flops if re.search(rf"_{re.escape(clock)}_flop_\d+$", flop)]
    if not named:
        raise SystemExit(f"FAIL use spare: {path} lists no spare flop on {clock}")
    return named[0]


def member(text, group, kind):
    """Name of a group's first cell of a kind, such as nand2 or tie_high."""
    match = re.search(rf"^\s*- ({group}_{kind}(?:_\d+)?) ", text, re.M)
    if not match:
        raise SystemExit(f"FAIL use spare: {group} has no {kind}")
    return match.group(1)


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(f"{line}\n" for line in lines))


def use_gate(arguments):
    with open(arguments.definition) as handle:
        text = handle.read()
    groups = sorted(set(re.findall(rf"^\s*- ({re.escape(arguments.prefix)}\d+)_nand2_\d+ NAND2", text, re.M)))
    if not groups:
        raise SystemExit(f"FAIL use spare: {arguments.definition} holds no spare NAND2")
    group = groups[0]
    nand = member(text, group, "nand2")
    tie_high = member(text, group, "tie_high")
    net, driver, load = chosen_net(text, arguments.prefix)

    # The NAND2 turned into an inverter between the net and one of its loads:
    # A from the net, B from the group's TIEHI, Y to the load.
    statements = {name: (start, end) for name, start, end in net_statements(text) if name in (net, f"{group}_low")}
    edits = []
    start, end = statements[net]
    edits.append((start, end, with_pin(without_pin(text[start:end], load, "A"), nand, "A")))
    start, end = statements[f"{group}_low"]
    edits.append((start, end, without_pin(without_pin(text[start:end], nand, "A"), nand, "B")))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    added = [f"    - {nand}_y ( {nand} Y ) ( {load} A ) + USE SIGNAL ;",
             f"    - {group}_high ( {tie_high} H ) ( {nand} B ) + USE SIGNAL ;"]
    position = text.index("\nEND NETS")
    text = text[:position] + "\n" + "\n".join(added) + text[position:]
    text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + len(added)} ;", text, count=1, flags=re.M)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "spare_used.def"), "w") as handle:
        handle.write(text)

    # Lists: none, the right one, and the right one with one wrong line each
    right = [f"{nand} A B Y", f"{tie_high} H"]
    write(os.path.join(arguments.out, "used_none.txt"), ["# no spare cell in use"])
    write(os.path.join(arguments.out, "used_right.txt"), right)
    write(os.path.join(arguments.out, "used_not_spare.txt"), right + [f"{driver} Y"])
    write(os.path.join(arguments.out, "used_tied_pin.txt"), right + [f"{member(text, group, 'nor2')} A"])
    write(os.path.join(arguments.out, "used_open_pin.txt"), right + [f"{member(text, group, 'inv')} Y"])
    print(f"use spare: {nand} between {driver}/Y and {load}/A on net {net}, B on {tie_high}, in {arguments.out}")


def use_flop(arguments):
    """A list that names the first spare flop of a clock, which no chain holds."""
    spare_name = first_spare_flop(arguments.spares, arguments.clock)
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    write(arguments.out, [f"{spare_name} CLK D SE SI QN"])
    print(f"use spare: {arguments.out} names {spare_name}")


def use_chained_flop(arguments):
    """The first spare flop of a clock joined ahead of the first flop of an engine chain."""
    spare_name = first_spare_flop(arguments.spares, arguments.clock)
    modules, text = scan_shift_sim.parse_netlist(arguments.netlist)
    engine = modules["abe_engine"]
    chains = scan_shift_sim.Chains(modules)
    chains.end_ports = {"scan_out"}
    stops = chains.next_stops(engine, f"scan_in[{arguments.chain}]", False)
    if len(stops) != 1 or stops[0][0] != "flop":
        raise SystemExit(f"FAIL use spare: scan_in[{arguments.chain}] does not lead to one flop of the engine")
    first = stops[0][1]
    spare = next((i for i in engine.instances if i.name == spare_name), None)
    if spare is None:
        raise SystemExit(f"FAIL use spare: {spare_name} is no cell of {arguments.netlist}")

    # Connections as the netlist writes them, so that escaped names stay whole
    def connection(instance, pin):
        match = re.search(rf"\.{pin}\(([^()]*)\)", text[instance.span[0]:instance.span[1]])
        if not match:
            raise SystemExit(f"FAIL use spare: {instance.name} has no pin {pin}")
        return instance.span[0] + match.start(), instance.span[0] + match.end(), match.group(1)

    # The spare takes the first flop's scan input and enable, and its QN
    # becomes the first flop's scan input.
    link = f"{spare_name}_qn"
    first_start, first_end, scan_input = connection(first, "SI")
    scan_enable = connection(first, "SE")[2]
    edits = [(first_start, first_end, f".SI({link})"),
             (*connection(spare, "SI")[:2], f".SI({scan_input}),\n    .QN({link})"),
             (*connection(spare, "SE")[:2], f".SE({scan_enable})")]
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    declaration = re.search(r"^module abe_engine\b.*?;\n", text, re.M | re.S).end()
    text = text[:declaration] + f" wire {link};\n" + text[declaration:]

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "abe_engine.v"), "w") as handle:
        handle.write(text)
    write(os.path.join(arguments.out, "used_flop.txt"), [f"{spare_name} CLK SE SI QN"])
    print(f"use spare: {spare_name} ahead of {first.name} on chain {arguments.chain}, in {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", default="spare_")
    commands = parser.add_subparsers(dest="command", required=True)
    gate = commands.add_parser("gate", help="doctored DEF and its lists")
    gate.add_argument("definition", help="DEF of a level with spare groups")
    gate.add_argument("--out", required=True, help="folder of the doctored DEF and the lists")
    flop = commands.add_parser("flop", help="list that names one spare flop")
    flop.add_argument("spares", help="group list that the layout wrote")
    flop.add_argument("--clock", default="axi_clk")
    flop.add_argument("--out", required=True, help="list file")
    chained = commands.add_parser("chain", help="engine netlist with one spare flop on a chain, and its list")
    chained.add_argument("netlist", help="laid-out engine netlist")
    chained.add_argument("--spares", required=True, help="group list that the layout wrote")
    chained.add_argument("--clock", default="axi_clk")
    chained.add_argument("--chain", type=int, default=37, help="engine chain of that clock")
    chained.add_argument("--out", required=True, help="folder of the netlist and the list")
    arguments = parser.parse_args()
    {"gate": use_gate, "flop": use_flop, "chain": use_chained_flop}[arguments.command](arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
