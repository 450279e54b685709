#!/usr/bin/env python3
"""Four-state simulation of lanai_slr: no control output may be unknown after reset."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "lanai_slr"

# Outputs that must be known in every cycle. Each pattern must match at least one output.
CONTROL_PATTERNS = [
    "*_valid",
    "*_credit_valid",
    "*_ack_valid",
    "ring_out_valid",
    "*_ready",
    "quarter_phase",
    "scan_out",
]

# Lane outputs, each known only while the valid of its lane is high: the interface
# specification qualifies a lane's data, head, tail, poison and VC bits by its valid bit.
DATA_PATTERNS = ["*_data", "*_head", "*_tail", "*_poison", "*_vc", "*_seq", "*_count", "*_nack"]

CORE_PERIOD_PS = 941
RING_PERIOD_PS = 5000
RESET_CYCLES = 24

# Power-up with every reset, then each reset alone and all of them again
SEQUENCES = [
    ("power-up", ["rst_core_n", "rst_half_n", "rst_quarter_n", "rst_ring_n"]),
    ("rst_core_n", ["rst_core_n"]),
    ("rst_half_n", ["rst_half_n"]),
    ("rst_quarter_n", ["rst_quarter_n"]),
    ("rst_ring_n", ["rst_ring_n"]),
    ("all", ["rst_core_n", "rst_half_n", "rst_quarter_n", "rst_ring_n"]),
]


def fail(message):
    print(f"four_state: FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def read_ports(rtl_dir, work):
    json_path = os.path.join(work, "ports.json")
    log_path = os.path.join(work, "ports.log")
    top_file = os.path.join(rtl_dir, f"{TOP}.v")
    status = run(["yosys", "-q", "-p", f"read_verilog -sv -lib {top_file}; write_json {json_path}"], log_path, 120)
    if status != 0:
        fail(f"yosys could not read the ports of {top_file} (see {log_path})")
    with open(json_path) as handle:
        module = json.load(handle)["modules"][TOP]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def classify(ports):
    outputs = {name: width for name, (direction, width) in ports.items() if direction == "output"}
    controls = {}
    for pattern in CONTROL_PATTERNS:
        matched = [name for name in outputs if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            fail(f"control pattern {pattern} matches no output of {TOP}")
        for name in matched:
            controls[name] = outputs[name]

    # A data output's valid is the longest prefix of its name that ends in a valid output.
    data = {}
    for name, width in outputs.items():
        if name in controls:
            continue
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in DATA_PATTERNS):
            fail(f"output {name} is neither a control nor a data output")
        words = name.split("_")
        valid = None
        for length in range(len(words) - 1, 0, -1):
            candidate = "_".join(words[:length]) + "_valid"
            if candidate in controls:
                valid = candidate
                break
        if valid is None:
            fail(f"data output {name} has no valid")
        lanes = controls[valid]
        if width % lanes:
            fail(f"{name} ({width} bits) does not divide into the {lanes} lanes of {valid}")
        data[name] = (valid, width // lanes)
    return controls, data


def write_driver(path, ports, controls, data, cycles):
    lines = ["`timescale 1ps/100fs", "module four_state_tb;", ""]

    # inputs idle and every reset asserted from time zero
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name} = {width}'d0;")
        else:
            lines.append(f"  wire {vector}{name};")
    lines += [
        "",
        "  integer cycle = 0;",
        "  integer checked_bits = 0;",
        "  integer unknown_bits = 0;",
        "  integer lane;",
        "  reg checking = 1'b0;",
        "",
        f"  always #{CORE_PERIOD_PS / 2} clk_core = ~clk_core;",
        "",
        "  // The ring clock starts off the core grid, so no ring edge meets a core edge.",
        "  initial begin",
        f"    #{RING_PERIOD_PS / 2 + 123};",
        f"    forever #{RING_PERIOD_PS / 2} clk_ring = ~clk_ring;",
        "  end",
        "",
        f"  {TOP} dut (",
        ",\n".join(f"    .{name}({name})" for name in sorted(ports)),
        "  );",
        "",
        "  task check(input [8*32-1:0] name, input integer lane, input integer width, input [2047:0] value);",
        "    integer i;",
        "    integer count;",
        "    begin",
        "      checked_bits = checked_bits + width;",
        "      count = 0;",
        "      for (i = 0; i < width; i = i + 1)",
        "        if (value[i] !== 1'b0 && value[i] !== 1'b1)",
        "          count = count + 1;",
        "      if (count > 0) begin",
        '        $display("UNKNOWN %0s lane %0d cycle %0d bits %0d of %0d", name, lane, cycle, count, width);',
        "        unknown_bits = unknown_bits + count;",
        "      end",
        "    end",
        "  endtask",
        "",
        "  // checks in the middle of each core cycle",
        "  always @(negedge clk_core) begin",
        "    cycle = cycle + 1;",
        "    if (checking) begin",
    ]
    for name, width in sorted(controls.items()):
        lines.append(f'      check("{name}", -1, {width}, {name});')
    for name, (valid, lane_width) in sorted(data.items()):
        lanes = controls[valid]
        if lanes == 1:
            lines += [
                f"      if ({valid} === 1'b1)",
                f'        check("{name}", 0, {lane_width}, {name});',
            ]
        else:
            lines += [
                f"      for (lane = 0; lane < {lanes}; lane = lane + 1)",
                f"        if ({valid}[lane] === 1'b1)",
                f'          check("{name}", lane, {lane_width}, {name}[lane*{lane_width} +: {lane_width}]);',
            ]
    lines += ["    end", "  end", ""]

    # reset sequences
    lines += ["  initial begin"]
    for index, (label, resets) in enumerate(SEQUENCES):
        lines.append(f"    // {label}")
        if index > 0:
            lines += [f"    {reset} = 1'b0;" for reset in resets]
        lines.append(f"    repeat ({RESET_CYCLES}) @(negedge clk_core);")
        lines += [f"    {reset} = 1'b1;" for reset in resets]
        lines += [
            f'    $display("RELEASE {label} cycle %0d", cycle);',
            "    checking = 1'b1;",
            f"    repeat ({cycles}) @(negedge clk_core);",
        ]
    lines += [
        '    $display("FOUR-STATE END cycles %0d checked_bits %0d unknown_bits %0d", cycle, checked_bits, unknown_bits);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    parser.add_argument("--out", default="build/h-sim/four_state", help="work folder")
    parser.add_argument("--cycles", type=int, default=300, help="cycles checked after each reset")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for the simulation")
    args = parser.parse_args()

    work = os.path.join(ROOT, args.out)
    os.makedirs(work, exist_ok=True)
    rtl_dir = os.path.join(ROOT, args.rtl)

    # scratch copy of the RTL with the patch applied
    if args.patch:
        scratch = os.path.join(work, "rtl")
        shutil.rmtree(scratch, ignore_errors=True)
        shutil.copytree(rtl_dir, scratch)
        patch_log = os.path.join(work, "patch.log")
        status = run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", work,
                      "-i", os.path.abspath(args.patch)], patch_log, 60)
        if status != 0:
            fail(f"{args.patch} does not apply to {args.rtl} (see {patch_log})")
        rtl_dir = scratch

    ports = read_ports(rtl_dir, work)
    controls, data = classify(ports)
    print(f"four_state: {len(controls)} control outputs ({sum(controls.values())} bits), "
          f"{len(data)} data outputs checked while valid")
    for pattern in CONTROL_PATTERNS:
        names = sorted(name for name in controls if fnmatch.fnmatchcase(name, pattern))
        print(f"  {pattern:16s} {' '.join(names)}")

    driver = os.path.join(work, "four_state_tb.v")
    write_driver(driver, ports, controls, data, args.cycles)

    # compile
    sources = sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir) if name.endswith(".v"))
    sources.append(os.path.join(ROOT, "tb", "fakeram7_256x256.v"))
    image = os.path.join(work, "four_state.vvp")
    compile_log = os.path.join(work, "compile.log")
    status = run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", image, driver] + sources, compile_log, 300)
    if status != 0:
        with open(compile_log) as handle:
            first = [line.rstrip() for line in handle][:10]
        print("\n".join(first))
        fail(f"iverilog did not compile the design (see {compile_log})")

    # simulate
    sim_log = os.path.join(work, "sim.log")
    status = run(["vvp", "-n", image], sim_log, args.timeout)
    if status is None:
        fail(f"the simulation ran past {args.timeout} s (see {sim_log})")
    with open(sim_log) as handle:
        log = [line.rstrip() for line in handle]

    problems = [line for line in log if re.search(r"error|fatal|assert|warning", line, re.IGNORECASE)]
    end = [line for line in log if line.startswith("FOUR-STATE END ")]
    for line in problems[:20]:
        print(f"  {line}")

    # unknown outputs, one line for each
    unknown = {}
    for line in log:
        match = re.match(r"UNKNOWN (\S+) lane (-?\d+) cycle (\d+) bits (\d+) of (\d+)", line)
        if match:
            name = match.group(1) if match.group(2) == "-1" else f"{match.group(1)} lane {match.group(2)}"
            first, count, bits = unknown.get(name, (int(match.group(3)), 0, 0))
            unknown[name] = (first, count + 1, max(bits, int(match.group(4))))
    releases = dict(re.findall(r"^RELEASE (\S+) cycle (\d+)", "\n".join(log), re.MULTILINE))
    for name, (first, count, bits) in sorted(unknown.items(), key=lambda item: item[1][0]):
        print(f"  UNKNOWN {name}: up to {bits} bits in {count} cycles, first in cycle {first}")
    if status != 0:
        fail(f"vvp exited with status {status} (see {sim_log})")
    if not end:
        fail(f"the simulation did not reach its end (see {sim_log})")
    figures = dict(re.findall(r"(\w+) (\d+)", end[-1][len("FOUR-STATE END "):]))
    checked = int(figures.get("checked_bits", 0))
    unknown_bits = int(figures.get("unknown_bits", -1))
    print(f"four_state: {len(SEQUENCES)} reset sequences released in cycles "
          f"{', '.join(releases.get(label, '?') for label, _ in SEQUENCES)}, {figures.get('cycles')} core cycles, "
          f"{checked} output bits checked, {unknown_bits} unknown")
    if checked == 0:
        fail("no output bit was checked")
    if problems:
        fail(f"the simulation printed {len(problems)} error or assertion lines")
    if unknown_bits != 0 or unknown:
        fail(f"{unknown_bits} control or valid data bits were unknown")
    print("four_state: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
