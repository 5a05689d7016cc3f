#!/usr/bin/env python3
"""Scan shift check: trace every chain of the placed netlists, then shift patterns through them."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

SPARE_PREFIX = "spare_"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.instances = []
        self.loads = defaultdict(list)

    def port_bits(self, port):
        msb, lsb = self.widths.get(port, (None, None))
        if msb is None:
            return [port]
        step = 1 if lsb >= msb else -1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


def parse_range(tokens, position):
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return (msb, lsb), position + 5


def parse_expression(module, tokens, position):
    """Bits of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = parse_expression(module, tokens, position)
            bits += more
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width = int(token.split("'")[0])
        return [token] * width, position + 1
    name = token[1:] if token.startswith("\\") else token
    if tokens[position + 1] == "[":
        if tokens[position + 3] == ":":
            (msb, lsb), after = parse_range(tokens, position + 1)
            step = 1 if lsb >= msb else -1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], after
        return [f"{name}[{tokens[position + 2]}]"], position + 4
    return module.port_bits(name), position + 1


def parse_netlist(path):
    """Modules of a structural netlist, keyed by name."""
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    module = None
    for statement in re.finditer(r"[^;]*;", text, re.S):
        body = re.sub(r"//[^\n]*", "", statement.group(0))
        tokens = TOKEN.findall(body)
        if not tokens:
            continue
        head = tokens[0]
        if head == "endmodule":
            tokens = tokens[1:]
            module = None
            if not tokens:
                continue
            head = tokens[0]
        if head == "module":
            module = Module(tokens[1])
            modules[module.name] = module
        elif head in ("input", "output", "inout", "wire"):
            position = 1
            width = (None, None)
            if tokens[1] == "[":
                width, position = parse_range(tokens, 1)
            for token in tokens[position:]:
                if token in (",", ";"):
                    continue
                module.widths[token.lstrip("\\")] = width
        elif head == "assign":
            raise SystemExit(f"FAIL scan shift: {path} holds an assign statement, which the trace does not follow")
        elif module is not None and len(tokens) > 2 and tokens[2] == "(":
            pins = {}
            position = 3
            while tokens[position] == ".":
                pin = tokens[position + 1]
                bits, position = parse_expression(module, tokens, position + 3)
                pins[pin] = bits
                position += 1
                if tokens[position] == ",":
                    position += 1
            name = tokens[1].lstrip("\\")
            instance = Instance(tokens[0], name, pins, statement.span())
            module.instances.append(instance)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    module.loads[bit].append((instance, pin, len(bits) - 1 - index))
    return modules, text


def bit_of(instance, pin, index=0):
    bits = instance.pins.get(pin, [])
    return bits[len(bits) - 1 - index] if bits else None


def is_scan_flop(instance):
    return instance.cell.startswith("SDFH")


class Chains:
    """Chain tracing through buffers, inverters, scan flops and lockup latches."""

    def __init__(self, modules):
        self.modules = modules
        self.through = {}
        self.faults = []
        self.end_ports = set()
        self.members = defaultdict(list)

    def next_stops(self, module, bit, inverted):
        """Chain inputs reached from a net through buffers and inverters."""
        stops = []
        if bit.split("[")[0] in self.end_ports:
            stops.append(("port", bit, inverted))
        for instance, pin, index in module.loads.get(bit, []):
            cell = instance.cell
            if re.match(r"(BUF|HB)", cell) and pin == "A":
                stops += self.next_stops(module, bit_of(instance, "Y"), inverted)
            elif cell.startswith("INV") and pin == "A":
                stops += self.next_stops(module, bit_of(instance, "Y"), not inverted)
            elif is_scan_flop(instance) and pin == "SI":
                stops.append(("flop", instance, inverted))
            elif cell.startswith("DLL") and pin == "D":
                stops.append(("latch", instance, inverted))
            elif cell in self.through and (pin, index) in self.through[cell]:
                stops.append(("block", (instance, pin, index), inverted))
        return stops

    def trace(self, module, bit, label, seen):
        """Follow a chain from a net; returns end port bit, flops, inversions, latches."""
        flops = 0
        inversions = 0
        latches = 0
        while True:
            stops = self.next_stops(module, bit, False) if bit else []
            if len(stops) != 1:
                what = "ends nowhere" if not stops else f"forks into {len(stops)} branches"
                self.faults.append(f"{module.name} {label}: chain {what} at {bit} after {flops} flops")
                return None, flops, inversions, latches
            # Every scan flop drives only QN and so inverts the bit. Inverters
            # count too, such as those that synthesis put behind the engine's
            # scan return flops to give scan_out its register polarity.
            kind, stop, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                return stop, flops, inversions, latches
            if kind == "block":
                instance, pin, index = stop
                out_pin, out_index, block_flops, block_inversions = self.through[instance.cell][(pin, index)]
                flops += block_flops
                inversions += block_inversions
                bit = bit_of(instance, out_pin, out_index)
                continue
            if stop.name in seen:
                self.faults.append(f"{module.name} {label}: chain loops back to {stop.name}")
                return None, flops, inversions, latches
            seen.add(stop.name)
            if kind == "flop":
                self.members[(module.name, label)].append(stop)
                flops += 1
                inversions += 1
                bit = bit_of(stop, "QN")
            else:
                latches += 1
                bit = bit_of(stop, "Q")

    def trace_block(self, name, pairs, used=()):
        """Chains of a block from each input port bit to the output port bit
        of the same index, each with the given number of lockup latches.
        Used spare flops of the block must be on a chain."""
        module = self.modules[name]
        seen = set()
        table = {}
        self.end_ports = {out_port for _, out_port, _ in pairs}
        for in_port, out_port, expected_latches in pairs:
            for in_bit in module.port_bits(in_port):
                index = int(in_bit.split("[")[1].rstrip("]"))
                end, flops, inversions, latches = self.trace(module, in_bit, in_bit, seen)
                expected = f"{out_port}[{index}]"
                if end is not None and end != expected:
                    self.faults.append(f"{name} {in_bit}: chain ends at {end}, not {expected}")
                if end is not None and latches != expected_latches:
                    self.faults.append(f"{name} {in_bit}: chain passes {latches} lockup latches, not {expected_latches}")
                if end is not None:
                    end_index = int(end.split("[")[1].rstrip("]"))
                    table[(in_port, index)] = (end.split("[")[0], end_index, flops, inversions)
        self.check_cover(module, seen, used)
        self.through[name] = table
        return table

    def check_cover(self, module, seen, used):
        # Spare flops stay off the chains until a metal-only change uses
        # them, so the cover leaves out every spare flop that the list of
        # used spares does not name.
        names = {i.name for i in module.instances}
        for name in sorted(set(used) - names):
            self.faults.append(f"{module.name}: used spare {name} is no cell of the netlist")
        flops = [i.name for i in module.instances
                 if is_scan_flop(i) and (not i.name.startswith(SPARE_PREFIX) or i.name in used)]
        missing = [name for name in flops if name not in seen]
        if missing:
            self.faults.append(f"{module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
        for name in sorted(set(used) & seen):
            chain = [label for (owner, label), members in self.members.items()
                     if owner == module.name and any(flop.name == name for flop in members)]
            print(f"{module.name}: used spare {name} on the chain from {chain[0]}")


def read_used_spares(path):
    """Used spare cells by name, with their listed pins."""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] in used or len(fields) < 2:
                raise SystemExit(f"FAIL scan shift: {path} line {number} lists {fields[0]} again or without pins")
            used[fields[0]] = fields[1:]
    return used


def run(command, log_path):
    """Run the simulator, echoing and logging its output; returns its exit code and lines."""
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            sys.stdout.write(line)
            log.write(line)
            lines.append(line)
        process.wait()
    return process.returncode, lines


def main():
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    command = sys.argv[split + 1:]
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="placed tile netlist")
    parser.add_argument("--engine", required=True, help="placed engine netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True, help="work folder of the run")
    parser.add_argument("--testbench", default="scripts/scan_shift_sim.sv")
    parser.add_argument("--macros", default="tb/macros")
    parser.add_argument("--used-spares", metavar="LIST",
                        help="spare cells of the engine that a metal-only change uses, one a line with its pins")
    arguments = parser.parse_args(sys.argv[1:split])

    cell_files = sorted(glob.glob(os.path.join(arguments.cells, "asap7sc7p5t_*_RVT_*.v")))
    macro_files = sorted(glob.glob(os.path.join(arguments.macros, "*.sv")))
    needed = [arguments.tile, arguments.engine, arguments.testbench]
    if arguments.used_spares:
        needed.append(arguments.used_spares)
    missing = [path for path in needed if not os.path.isfile(path)]
    if not cell_files:
        missing.append(f"{arguments.cells}/asap7sc7p5t_*_RVT_*.v")
    if not macro_files:
        missing.append(f"{arguments.macros}/*.sv")
    if missing or not command:
        for path in missing:
            print(f"FAIL scan shift: {path} is missing")
        if not command:
            print("FAIL scan shift: no simulator command after --")
        sys.exit(1)

    # Chains
    modules, tile_text = parse_netlist(arguments.tile)
    engine_modules, engine_text = parse_netlist(arguments.engine)
    modules.update({k: v for k, v in engine_modules.items() if k != "abe_tile"})
    for name in ("abe_tile", "abe_engine"):
        if name not in modules:
            print(f"FAIL scan shift: no module {name} in the netlists")
            sys.exit(1)

    used = read_used_spares(arguments.used_spares) if arguments.used_spares else {}
    chains = Chains(modules)
    tile = chains.trace_block("abe_tile", [("scan_in", "scan_out", 1), ("scan_ret_in", "scan_ret_out", 0)])
    tile_lengths = [tile[("scan_in", i)][2] for i in range(32) if ("scan_in", i) in tile]
    if tile_lengths:
        print(f"tile: {len(tile_lengths)} chains of {min(tile_lengths)} to {max(tile_lengths)} flops")
    for (port, index), (_, _, flops, _) in tile.items():
        if port == "scan_ret_in" and flops != 0:
            chains.faults.append(f"abe_tile scan_ret_in[{index}]: the scan return passes {flops} flops")

    engine = chains.trace_block("abe_engine", [("scan_in", "scan_out", 0)], used)
    lengths = []
    inverts = []
    for chain in range(38):
        _, _, flops, inversions = engine.get(("scan_in", chain), (None, None, 0, 0))
        print(f"chain {chain}: {flops} flops, {inversions} inversions")
        lengths.append(flops)
        inverts.append(inversions % 2)
    for fault in chains.faults:
        print(f"FAIL scan chains: {fault}")

    # Simulation inputs
    # The kit models only its RVT cells, so the copies of the netlists name
    # the RVT twin of every LVT and SLVT cell, whose function is the same.
    os.makedirs(arguments.out, exist_ok=True)
    copies = []
    for name, text in (("tile.v", tile_text), ("engine.v", engine_text)):
        copies.append(os.path.join(arguments.out, name))
        with open(copies[-1], "w") as copy:
            copy.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
    with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as include:
        include.write(f"localparam int CHAIN_LENGTH [38] = '{{{', '.join(map(str, lengths))}}};\n")
        include.write(f"localparam bit CHAIN_INVERT [38] = '{{{', '.join(map(str, inverts))}}};\n")
    with open(os.path.join(arguments.out, "files.f"), "w") as files:
        files.write("\n".join(cell_files + macro_files + copies + [arguments.testbench]) + "\n")

    # Shift
    status, lines = run(command, os.path.join(arguments.out, "simulation.log"))
    simulated = status == 0 and any(line.startswith("PASS scan shift simulation") for line in lines)
    if simulated and not chains.faults:
        print(f"PASS scan shift: 38 chains, {sum(lengths)} flops, shifted and traced")
        return
    result = "passed" if simulated else f"failed (exit code {status})"
    print(f"FAIL scan shift: {len(chains.faults)} faults in the traced chains, simulation {result}")
    sys.exit(1)


if __name__ == "__main__":
    main()
