#!/usr/bin/env python3
"""Scan shift simulation: a pattern flushed through every chain of a level's netlist."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITION = "lanai_port"
LEVELS = ["lanai_port", "lanai_slr"]
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = ["LVT", "RVT", "SLVT"]

# In shift mode the generator makes half and quarter equal to core, so a partition
# alone gets core on all three clock pins.
SHIFT_CLOCKS = ["clk_core", "clk_half", "clk_quarter"]
HELD_HIGH = ["test_mode", "scan_en"]
PERIOD_NS = 10
CHECK_CYCLES = 256
SEED = 0x1D872B41


def fail(message):
    print(f"scan_flush: FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout, cwd=ROOT):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def tail(path, count=15):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-count:])


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain file {path}")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)", text)
            if not match:
                fail(f"{path}:{number}: unparsed line: {text}")
            chain, scan_in, scan_out, flops, inversions = match.groups()
            if int(flops) == 0:
                fail(f"{path}:{number}: chain {chain} has no flops")
            chains.append({"chain": int(chain), "in": scan_in, "out": scan_out,
                           "flops": int(flops), "inversions": int(inversions)})
    if not chains:
        fail(f"{path} lists no chain")
    numbers = [chain["chain"] for chain in chains]
    if len(set(numbers)) != len(numbers):
        fail(f"{path} lists a chain twice")
    return chains


def read_ports(path, module):
    """Ports of one module from its header declarations, in file order."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"\s*module\s+{module}\b", line):
                    inside = True
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", line)
            if match:
                direction, msb, lsb, names = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                for name in names.split(","):
                    ports[name.strip()] = (direction, width, int(lsb) if lsb is not None else None)
            elif re.match(r"\s*(endmodule|[A-Za-z_]\w*\s+\\?\S+\s*\()", line) and ports:
                break
    if not ports:
        fail(f"no ports of module {module} in {path}")
    return ports


def netlist_masters(paths):
    """Master names used in the netlists, and those whose every instance has no pins."""
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    masters = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = instance.match(line)
                if not match or match.group(1) in keywords:
                    continue
                empty = match.group(3).strip() == ");"
                masters[match.group(1)] = masters.get(match.group(1), True) and empty
    return masters


def write_cell_models(work):
    """Cell models built by yosys from the kit's Liberty, with the names they define."""
    liberty_dir = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavor in FLAVORS:
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {flavor} typical Liberty in {liberty_dir}")
            files.append(found[-1])
    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    script += f"write_verilog -noattr {models}"
    log_path = os.path.join(work, "cells.log")
    if run(["yosys", "-q", "-p", script], log_path, 300) != 0:
        fail(f"yosys could not build cell models from Liberty (see {log_path})")
    with open(models) as handle:
        names = set(re.findall(r"^module\s+(\w+)", handle.read(), re.MULTILINE))
    return models, names


def write_driver(path, level, ports, chains, resets, cycles):
    inputs = {name: spec for name, spec in ports.items() if spec[0] == "input"}
    outputs = {name: spec for name, spec in ports.items() if spec[0] == "output"}

    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;", ""]
    for name, (direction, width, lsb) in inputs.items():
        vector = f"[{lsb + width - 1}:{lsb}] " if lsb is not None else ""
        if name == "scan_in":
            lines.append(f"  reg {vector}{name};")
            continue
        if name in SHIFT_CLOCKS:
            value = f"{width}'d0"
        elif name in HELD_HIGH:
            value = f"{width}'d1"
        elif name in resets:
            value = f"{width}'d{1 if resets[name] == 'low' else 0}"
        else:
            value = f"{width}'d0"
        lines.append(f"  reg {vector}{name} = {value};")
    for name, (direction, width, lsb) in outputs.items():
        vector = f"[{lsb + width - 1}:{lsb}] " if lsb is not None else ""
        lines.append(f"  wire {vector}{name};")
    lines += [
        "",
        "  integer cycle = 0;",
        "",
        f"  {level} dut (",
        ",\n".join(f"    .{name}({name})" for name in list(inputs) + list(outputs)),
        "  );",
        "",
    ]

    # shift clock
    clocks = [name for name in SHIFT_CLOCKS if name in inputs]
    lines.append("  always begin")
    lines.append(f"    #{PERIOD_NS / 2};")
    lines += [f"    {name} = ~{name};" for name in clocks]
    lines += ["  end", ""]

    # A 32-bit LFSR per chain, and a second copy that starts when the chain's first bit is due out
    lines += [
        "  function [31:0] step(input [31:0] state);",
        "    step = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};",
        "  endfunction",
        "",
    ]
    for chain in chains:
        number = chain["chain"]
        seed = (SEED * (number + 1)) & 0xFFFFFFFF or 1
        lines += [
            f"  reg [31:0] send{number} = 32'h{seed:08x};",
            f"  reg [31:0] expect{number} = 32'h{seed:08x};",
            f"  integer checked{number} = 0;",
            f"  integer errors{number} = 0;",
            f"  integer first{number} = -1;",
        ]
    lines += ["", "  initial begin", f"    scan_in = {inputs['scan_in'][1]}'d0;"]
    for chain in chains:
        lines.append(f"    {chain['in']} = send{chain['chain']}[0];")
    lines += ["  end", ""]

    # After rising edge k the output holds the bit sent before edge k - flops + 1.
    lines += ["  always @(negedge clk_core) begin", "    cycle = cycle + 1;"]
    for chain in chains:
        number = chain["chain"]
        parity = chain["inversions"] % 2
        lines += [
            f"    if (cycle >= {chain['flops']}) begin",
            f"      checked{number} = checked{number} + 1;",
            f"      if ({chain['out']} !== (expect{number}[0] ^ 1'b{parity})) begin",
            f"        errors{number} = errors{number} + 1;",
            f"        if (first{number} < 0)",
            f"          first{number} = cycle;",
            "      end",
            f"      expect{number} = step(expect{number});",
            "    end",
            f"    send{number} = step(send{number});",
            f"    {chain['in']} = send{number}[0];",
        ]
    lines += [f"    if (cycle == {cycles}) begin"]
    for chain in chains:
        number = chain["chain"]
        lines.append(f'      $display("CHAIN {number} checked %0d errors %0d first %0d", '
                     f"checked{number}, errors{number}, first{number});")
    lines += [
        '      $display("SCAN-FLUSH END cycles %0d", cycle);',
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--netlist", help="default: build/LEVEL/STAGE.v")
    parser.add_argument("--chains", help="default: build/LEVEL/scan_chains.txt")
    parser.add_argument("--partition-netlist", help="top only; default: build/lanai_port/STAGE.v")
    parser.add_argument("--out", help="default: build/h-sim/scan_flush/LEVEL-STAGE")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for build and run together")
    args = parser.parse_args()

    start = time.time()
    netlist = args.netlist or os.path.join("build", args.level, f"{args.stage}.v")
    chain_file = args.chains or os.path.join("build", args.level, "scan_chains.txt")
    work = args.out or os.path.join("build", "h-sim", "scan_flush", f"{args.level}-{args.stage}")
    netlist, chain_file, work = (os.path.join(ROOT, path) for path in (netlist, chain_file, work))
    os.makedirs(work, exist_ok=True)

    chains = read_chains(chain_file)
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    netlists = [netlist]
    if args.level != PARTITION:
        partition = args.partition_netlist or os.path.join("build", PARTITION, f"{args.stage}.v")
        partition = os.path.join(ROOT, partition)
        if not os.path.isfile(partition):
            fail(f"no partition netlist {partition}")
        netlists.append(partition)

    # every scan port of the level must carry a listed chain
    ports = read_ports(netlist, args.level)
    for name in ("scan_in", "scan_out"):
        if name not in ports:
            fail(f"{args.level} has no {name} port")
        direction, width, lsb = ports[name]
        bits = {f"{name}[{index}]" for index in range((lsb or 0), (lsb or 0) + width)} if lsb is not None else {name}
        column = [chain["in" if name == "scan_in" else "out"] for chain in chains]
        listed = set(column)
        if len(listed) != len(column):
            fail(f"the chain file lists a {name} bit twice")
        if bits != listed:
            fail(f"the chain file lists {len(listed)} of {name}'s {len(bits)} bits, "
                 f"missing {' '.join(sorted(bits - listed)) or 'none'}, unknown {' '.join(sorted(listed - bits)) or 'none'}")

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    resets = {entry["port"]: entry["active"] for entry in [design["reset"]] + design.get("more_resets", [])}
    stray = [name for name, spec in ports.items()
             if spec[0] == "input" and name.startswith("rst") and name not in resets]
    if stray:
        fail(f"inputs {' '.join(stray)} look like resets but design.json gives no level for them")

    # cell models: Liberty through yosys, our clock gates, empty physical cells
    models, modelled = write_cell_models(work)
    icg_models = os.path.join(ROOT, "scripts", "scan_flush", "icg_cells.v")
    with open(icg_models) as handle:
        modelled |= set(re.findall(r"^`LANAI_ICG_CELL\((\w+)\)", handle.read(), re.MULTILINE))
    fakeram = os.path.join(ROOT, "tb", "fakeram7_256x256.v")
    modelled |= {"fakeram7_256x256", PARTITION}
    masters = netlist_masters(netlists)
    physical = sorted(name for name, empty in masters.items() if empty and name not in modelled)
    unmodelled = sorted(name for name, empty in masters.items() if not empty and name not in modelled)
    if unmodelled:
        fail(f"no model for {' '.join(unmodelled)}")
    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as handle:
        handle.write("".join(f"module {name} ();\nendmodule\n" for name in physical))

    flops = max(chain["flops"] for chain in chains)
    cycles = flops + CHECK_CYCLES
    driver = os.path.join(work, "scan_flush_tb.v")
    write_driver(driver, args.level, ports, chains, resets, cycles)
    sources = [driver, models, icg_models, stubs, fakeram] + netlists

    # build and run
    log_build = os.path.join(work, "build.log")
    log_run = os.path.join(work, "run.log")
    deadline = start + args.timeout
    if args.simulator == "icarus":
        image = os.path.join(work, "scan_flush.vvp")
        status = run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", image] + sources, log_build, args.timeout)
        if status != 0:
            print(tail(log_build))
            fail(f"iverilog did not build the simulation (see {log_build})")
        built = time.time()
        status = run(["vvp", "-n", image], log_run, max(1, int(deadline - time.time())))
    else:
        objects = os.path.join(work, "obj")
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "scan_flush_tb", "-j", str(args.threads), "--Mdir", objects,
                   "-o", "scan_flush"] + sources
        status = run(command, log_build, args.timeout)
        if status != 0:
            print(tail(log_build))
            fail(f"verilator did not build the simulation (see {log_build})")
        built = time.time()
        status = run([os.path.join(objects, "scan_flush")], log_run, max(1, int(deadline - time.time())))
    finished = time.time()
    if status is None:
        fail(f"the simulation ran past the time limit of {args.timeout} s (see {log_run})")

    with open(log_run, errors="replace") as handle:
        log = handle.read()
    if status != 0:
        print(tail(log_run))
        fail(f"the simulation exited with status {status} (see {log_run})")
    if not re.search(r"^SCAN-FLUSH END", log, re.MULTILINE):
        fail(f"the simulation did not reach its end (see {log_run})")
    results = {int(number): (int(checked), int(errors), int(first)) for number, checked, errors, first in
               re.findall(r"^CHAIN (\d+) checked (\d+) errors (\d+) first (-?\d+)", log, re.MULTILINE)}

    # one line per chain
    passed = 0
    for chain in chains:
        number = chain["chain"]
        checked, errors, first = results.get(number, (0, 0, -1))
        if checked == 0:
            verdict = "FAIL, not checked"
        elif errors:
            verdict = f"FAIL, {errors} of {checked} bits wrong from cycle {first}"
        else:
            verdict = f"pass, {checked} bits"
            passed += 1
        print(f"chain {number:2d}  {chain['in']:>12s} to {chain['out']:<12s} {chain['flops']:6d} flops "
              f"{chain['inversions']:6d} inversions  {verdict}")
    print(f"scan_flush {args.level} {os.path.relpath(netlist, ROOT)}: {len(chains)} chains, {passed} passed, "
          f"{len(chains) - passed} failed; {cycles} shift cycles, {args.simulator} build {built - start:.0f} s, "
          f"run {finished - built:.1f} s")
    if passed != len(chains):
        fail(f"{len(chains) - passed} of {len(chains)} chains failed")
    print("scan_flush: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
