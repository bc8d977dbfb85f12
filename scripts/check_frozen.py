#!/usr/bin/env python3
"""Frozen parts of a routed-database ECO

Compares the ECO's final DEF with the base's for what sign-off's frozen check
does not judge: the SRAM places, the power grid's wiring, and that every new
register sits on a clock leaf that the base already had, with at most the
leaf limit of sinks, and on a scan chain, with the chains of each clock within
one flop of each other.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def read_sections(path, names):
    """Return the raw text of the named DEF sections, and the block placements."""
    sections = {name: [] for name in names}
    blocks = {}
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if current is None:
                if words and words[0] in sections:
                    current = words[0]
                    sections[current].append(line)
                elif words and words[0] == "COMPONENTS":
                    current = "COMPONENTS"
                continue
            if words[:2] == ["END", current]:
                if current in sections:
                    sections[current].append(line)
                current = None
                continue
            if current == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(RM_\S+)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    blocks[scan_chains.def_name(match.group(1))] = match.group(2, 4, 5, 6)
            else:
                sections[current].append(line)
    return {name: "".join(lines) for name, lines in sections.items()}, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="final DEF of the base")
    parser.add_argument("changed", help="final DEF after the ECO")
    parser.add_argument("--leaf-limit", type=int, default=8)
    parser.add_argument("--fabric-chains", type=int, nargs="*", default=[15])
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()
    failures = []

    # SRAM places and the power grid's wiring
    for path in (args.base, args.changed):
        if not os.path.isfile(path):
            print(f"check-frozen: FAIL, {path} is missing")
            return 1
    print(f"check-frozen: reading {args.base} and {args.changed}")
    base_sections, base_blocks = read_sections(args.base, ["SPECIALNETS", "PINS"])
    changed_sections, changed_blocks = read_sections(args.changed, ["SPECIALNETS", "PINS"])
    if not base_blocks:
        failures.append("the base DEF places no SRAM")
    if base_blocks != changed_blocks:
        moved = sorted(set(base_blocks.items()) ^ set(changed_blocks.items()))
        failures.append(f"SRAM places differ: {moved[:4]}")
    print(f"check-frozen: {len(base_blocks)} SRAMs compared")
    # A pin may move to another net; its shape and place may not
    for sections in (base_sections, changed_sections):
        sections["PINS"] = re.sub(r"\+ NET \S+", "+ NET", sections["PINS"])
    for name in ("SPECIALNETS", "PINS"):
        if not base_sections[name]:
            failures.append(f"the base DEF has no {name} section")
        elif base_sections[name] != changed_sections[name]:
            failures.append(f"the {name} section differs")
        else:
            print(f"check-frozen: {name} equal, {base_sections[name].count(chr(10))} lines")
    with open(args.base) as source:
        base_die = next((line for line in source if line.startswith("DIEAREA")), "")
    with open(args.changed) as source:
        changed_die = next((line for line in source if line.startswith("DIEAREA")), "")
    if not base_die or base_die != changed_die:
        failures.append("the die area differs or is missing")

    # New registers, their clock leaves and their chains
    models = scan_chains.read_models(scan_chains.default_models())
    base = scan_chains.read_def(args.base)
    changed = scan_chains.read_def(args.changed)
    flops = {name for name, cell in changed.cells.items() if scan_chains.cell_kind(cell, models[cell]) == "scan_flop"}
    new_flops = sorted(name for name in flops if name not in base.cells)
    print(f"check-frozen: {len(new_flops)} new registers")
    base_nets = set()
    for pins in base.pins.values():
        base_nets.update(pins.values())
    sinks = {}
    for name, pins in changed.pins.items():
        clock = pins.get("CLK")
        if clock is not None:
            sinks.setdefault(clock, []).append(name)
    for name in new_flops:
        clock = changed.pins[name].get("CLK")
        if clock is None or clock not in base_nets or not clock.startswith("clknet_leaf_"):
            failures.append(f"{name} is on {clock}, no leaf of the base")
        elif len(sinks[clock]) > args.leaf_limit:
            failures.append(f"{name}'s leaf {clock} has {len(sinks[clock])} sinks")

    tracer = scan_chains.Tracer(changed, models)
    lengths = {}
    chained = set()
    for chain in range(args.chains):
        chain_flops, _, problem = tracer.trace_back(f"scan_in[{chain}]", f"scan_out[{chain}]")
        if problem:
            failures.append(f"chain {chain} does not trace: {problem}")
        lengths[chain] = len(chain_flops)
        chained.update(chain_flops)
    for name in new_flops:
        if name not in chained:
            failures.append(f"{name} is on no scan chain")
    for fabric in (True, False):
        group = [lengths[chain] for chain in lengths if (chain in args.fabric_chains) == fabric]
        if group and max(group) - min(group) > 1:
            failures.append(f"chain lengths {group} differ by more than one flop")
    print(f"check-frozen: chain lengths {[lengths[chain] for chain in sorted(lengths)]}")

    for failure in failures:
        print(f"check-frozen: {failure}")
    if failures:
        print(f"check-frozen: FAIL, {len(failures)} findings")
        return 1
    print("check-frozen: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
