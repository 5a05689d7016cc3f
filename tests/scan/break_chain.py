#!/usr/bin/env python3
"""Copy a placed netlist with two of its scan chains crossed, one flop's scan enable tied low, or one flop taken off its chain."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from scan_shift_sim import Chains, parse_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="placed tile netlist")
    parser.add_argument("--engine", help="placed engine netlist, which is then the one broken")
    parser.add_argument("--chains", type=int, nargs="+", required=True, help="two chains, or one with --drop-enable or --bypass")
    parser.add_argument("--position", type=int, default=100, help="flop of each chain whose SI is swapped")
    parser.add_argument("--drop-enable", action="store_true", help="tie SE of the first chain's flop low instead")
    parser.add_argument("--bypass", action="store_true",
                        help="take the first chain's flop off its chain instead, its SI tied low and the next flop fed past it")
    parser.add_argument("--out", required=True, help="the broken copy")
    arguments = parser.parse_args()
    single = arguments.drop_enable or arguments.bypass
    if len(arguments.chains) != (1 if single else 2):
        parser.error("give two chains to cross, or one with --drop-enable or --bypass")
    for path in (arguments.tile, arguments.engine):
        if path and not os.path.isfile(path):
            print(f"FAIL scan shift selftest: {path} is missing")
            sys.exit(1)

    modules, text = parse_netlist(arguments.tile)
    chains = Chains(modules)
    chains.trace_block("abe_tile", [("scan_in", "scan_out", 1), ("scan_ret_in", "scan_ret_out", 0)])
    if arguments.engine:
        engine_modules, text = parse_netlist(arguments.engine)
        modules["abe_engine"] = engine_modules["abe_engine"]
        chains.trace_block("abe_engine", [("scan_in", "scan_out", 0)])
    if chains.faults:
        print(f"FAIL scan shift selftest: the netlist to break is broken already: {chains.faults[0]}")
        sys.exit(1)

    level = "engine" if arguments.engine else "tile"
    flops = [chains.members[(f"abe_{level}", f"scan_in[{chain}]")][arguments.position] for chain in arguments.chains]
    if arguments.drop_enable:
        start, end = flops[0].span
        text = text[:start] + re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end]) + text[end:]
        change = f"{level} chain {arguments.chains[0]}: SE of {flops[0].name} tied low"
    elif arguments.bypass:
        # The next flop takes the SI net of the one taken off, so the chain
        # stays whole and one flop shorter, and that flop is on no chain.
        flop = flops[0]
        after = chains.members[(f"abe_{level}", f"scan_in[{arguments.chains[0]}]")][arguments.position + 1]
        net = re.search(r"\.SI\(([^)]*)\)", text[slice(*flop.span)]).group(1)
        for instance, value in sorted([(flop, "1'b0"), (after, net)], key=lambda pair: -pair[0].span[0]):
            start, end = instance.span
            text = text[:start] + re.sub(r"\.SI\([^)]*\)", f".SI({value})", text[start:end]) + text[end:]
        change = f"{level} chain {arguments.chains[0]}: {flop.name} taken off, {after.name} fed past it"
    else:
        # Swapping the SI nets of the two flops sends each chain on along
        # the other from there.
        nets = [re.search(r"\.SI\(([^)]*)\)", text[slice(*flop.span)]).group(1) for flop in flops]
        for flop, net in sorted(zip(flops, reversed(nets)), key=lambda pair: -pair[0].span[0]):
            start, end = flop.span
            text = text[:start] + re.sub(r"\.SI\([^)]*\)", f".SI({net})", text[start:end]) + text[end:]
        change = (f"{level} chains {arguments.chains[0]} and {arguments.chains[1]} crossed at flop "
                  f"{arguments.position}: SI of {flops[0].name} and {flops[1].name} swapped")

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as copy:
        copy.write(text)
    print(change)


if __name__ == "__main__":
    main()
