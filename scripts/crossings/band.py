"""Cells of a register set and of the logic that it feeds, for a placement region trial.

usage: band.py NETLIST PATTERN [--share 0.5 | --names] > cells.txt
PATTERN (a regular expression) names the registers and ports of the set. A logic cell
joins when at least SHARE of the registers and ports in its fan-in are in the set.
With --names the set is every cell whose name matches PATTERN.
Prints one cell a line and the area on standard error.
"""

import argparse
import collections
import re
import sys

from count import Design, fail, is_sequential, read_netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("pattern")
    parser.add_argument("--share", type=float, default=0.5)
    parser.add_argument("--names", action="store_true")
    arguments = parser.parse_args()
    pattern = re.compile(arguments.pattern)

    _, cells, nets = read_netlist(arguments.netlist)
    if arguments.names:
        chosen = [inst for inst in cells if pattern.search(inst) and not cells[inst][0].startswith("TAP")]
        if not chosen:
            fail(f"no cell matches {arguments.pattern}")
        print(f"band: {len(chosen)} cells, {sum(cells[inst][3] for inst in chosen):.1f} um2", file=sys.stderr)
        for inst in sorted(chosen):
            print(inst)
        return
    design = Design(cells, nets)

    # fan-in registers and ports of every logic cell, in topological order from the registers
    chosen = set()
    for inst, (master, _, _, _) in cells.items():
        if is_sequential(master) and pattern.search(inst):
            chosen.add(inst)
    if not chosen:
        fail(f"no register matches {arguments.pattern}")

    inside = collections.Counter()
    total = collections.Counter()
    for inst, (master, _, _, _) in cells.items():
        if is_sequential(master) or master.startswith("TAP") or inst not in design.output_net:
            continue
        seen = set()
        queue = collections.deque(design.input_nets.get(inst, []))
        while queue and len(seen) < 400:
            name = queue.popleft()
            if name in seen:
                continue
            seen.add(name)
            driver = nets[name]["driver"]
            if driver is None:
                continue
            source, source_master, pin = driver[0], driver[1], driver[2]
            if source == "port":
                total[inst] += 1
                inside[inst] += bool(pattern.search("port " + pin))
            elif is_sequential(source_master):
                total[inst] += 1
                inside[inst] += source in chosen
            else:
                queue.extend(design.input_nets.get(source, []))
        if total[inst] and inside[inst] >= arguments.share * total[inst]:
            chosen.add(inst)

    area = sum(cells[inst][3] for inst in chosen)
    registers = sum(1 for inst in chosen if is_sequential(cells[inst][0]))
    print(f"band: {len(chosen)} cells, {registers} registers, {area:.1f} um2", file=sys.stderr)
    for inst in sorted(chosen):
        print(inst)


if __name__ == "__main__":
    main()
