"""Clock plan table from the measurements of flow/lib/handoff_clock_plan.tcl.

usage: clock_plan.py OUTPUT TITLE COMMAND LEVEL DATA_FOLDER LAYOUT_LOG ...
A level whose folder and log are given as - is listed as not measured.
"""

import hashlib
import os
import re
import subprocess
import sys
import textwrap

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
MODES = [("func", "Functional mode"), ("shift", "Shift mode")]

# Rows of each level in table order: mode, kind, domain
ROWS = {
    "lanai_port": [
        ("func", "registers", "core"),
        ("func", "registers", "half"),
        ("func", "registers", "quarter"),
        ("shift", "registers", "scan"),
    ],
    "lanai_slr": [
        ("func", "registers", "core"),
        ("func", "registers", "half"),
        ("func", "registers", "quarter"),
        ("func", "registers", "ring"),
        ("func", "partition_pins", "core"),
        ("func", "partition_pins", "half"),
        ("func", "partition_pins", "quarter"),
        ("func", "partition_registers", "core"),
        ("func", "partition_registers", "half"),
        ("func", "partition_registers", "quarter"),
        ("func", "sram_pins", "half"),
        ("shift", "registers", "scan"),
        ("shift", "partition_pins", "scan"),
        ("shift", "partition_registers", "scan"),
        ("shift", "sram_pins", "scan"),
    ],
}

PARTITION_PINS = {"core": "``clk_core``", "half": "``clk_half``", "quarter": "``clk_quarter``",
                  "scan": "``clk_core``, ``clk_half`` and ``clk_quarter``"}

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


class PlanError(Exception):
    pass


def prose(text):
    return textwrap.fill(text, 78, break_long_words=False, break_on_hyphens=False).splitlines()


def read_measurement(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise PlanError(f"{path} is missing or empty")
    header = {}
    rows = {}
    latency = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "row":
                if len(words) != 7:
                    raise PlanError(f"{path}: unreadable line '{line.strip()}'")
                kind, domain, count = words[1], words[2], int(words[3])
                values = [float(word) for word in words[4:7]]
                if count <= 0 or min(values) <= 0:
                    raise PlanError(f"{path}: {kind} {domain} has no figure ({line.strip()})")
                rows[(kind, domain)] = (count, values)
            elif words[0] == "partition_latency":
                latency[words[1]] = float(words[2])
            else:
                header[words[0]] = " ".join(words[1:])
    for key in ("design", "database", "stage", "corner", "mode"):
        if key not in header:
            raise PlanError(f"{path} does not name its {key}")
    return header, rows, latency


def parasitics_line(log_path):
    if not os.path.isfile(log_path):
        raise PlanError(f"{log_path} is missing")
    with open(log_path) as handle:
        found = re.findall(r"^handoff: parasitics (.*)$", handle.read(), re.M)
    if not found:
        raise PlanError(f"{log_path} does not say how the parasitics were made")
    return found[-1]


def relative(path):
    path = os.path.normpath(path)
    if path.startswith(ROOT + os.sep):
        return os.path.relpath(path, ROOT)
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def commit():
    head = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"],
                          capture_output=True, text=True)
    if head.returncode != 0:
        raise PlanError("the checkout has no commit: " + head.stderr.strip())
    status = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    changed = bool(status.stdout.strip())
    return head.stdout.strip() + (" with uncommitted changes in the working tree" if changed else "")


def load_level(level, folder, log_path):
    measured = {}
    headers = []
    latencies = {}
    latency_files = set()
    for mode, _ in MODES:
        for corner, _ in CORNERS:
            header, rows, latency = read_measurement(os.path.join(folder, f"{mode}_{corner}.txt"))
            if header["design"] != level or header["mode"] != mode or header["corner"] != corner:
                raise PlanError(f"{folder}/{mode}_{corner}.txt holds {header['design']} "
                                f"{header['mode']} {header['corner']}")
            headers.append(header)
            measured[(mode, corner)] = rows
            if mode == "func" and latency:
                latencies[corner] = latency
                latency_files.add(os.path.dirname(header.get("latency_file", "")))
    if len(latency_files) > 1:
        raise PlanError(f"{level}: the partition's latency comes from {len(latency_files)} folders")
    for key in ("database", "stage"):
        values = {header[key] for header in headers}
        if len(values) != 1:
            raise PlanError(f"{level}: the measurements name {len(values)} values of {key}: {sorted(values)}")
    for mode, kind, domain in ROWS[level]:
        counts = set()
        for corner, _ in CORNERS:
            rows = measured[(mode, corner)]
            if (kind, domain) not in rows:
                raise PlanError(f"{level}: no {kind} of {domain} in {mode} mode at the {corner} corner")
            counts.add(rows[(kind, domain)][0])
        if len(counts) != 1:
            raise PlanError(f"{level}: {kind} of {domain} in {mode} mode count {sorted(counts)} sinks at the corners")
    if level == "lanai_slr" and sorted(latencies) != sorted(corner for corner, _ in CORNERS):
        raise PlanError(f"{level}: the partition's latency is missing at some corner")
    database = headers[0]["database"]
    if not os.path.isfile(database):
        raise PlanError(f"{database} is missing")
    return {
        "database": database,
        "stage": headers[0]["stage"],
        "digest": digest(database),
        "parasitics": parasitics_line(log_path),
        "measured": measured,
        "latencies": latencies,
        "latency_folder": sorted(latency_files)[0] if latency_files else "",
    }


def sinks_label(kind, domain, count):
    if kind == "registers":
        return f"{count:,} registers"
    if kind == "partition_pins":
        return f"{count} partition pins {PARTITION_PINS[domain]}"
    if kind == "partition_registers":
        return f"partition registers behind {count} pins {PARTITION_PINS[domain]}"
    return f"{count} SRAM pins ``clk``"


def table(level, data, mode):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ["domain", "sinks"]
    for _, label in CORNERS:
        header += [f"{label} min / median / max (ps)", f"{label} skew (ps)"]
    lines.append("   * - " + header[0])
    lines += [f"     - {cell}" for cell in header[1:]]
    for row_mode, kind, domain in ROWS[level]:
        if row_mode != mode:
            continue
        count = data["measured"][(mode, "slow")][(kind, domain)][0]
        cells = [domain, sinks_label(kind, domain, count)]
        for corner, _ in CORNERS:
            low, middle, high = data["measured"][(mode, corner)][(kind, domain)][1]
            cells += [f"{low:.1f} / {middle:.1f} / {high:.1f}", f"{high - low:.1f}"]
        lines.append("   * - " + cells[0])
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


def latency_table(data):
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - partition pin"]
    lines += [f"     - {label} (ps)" for _, label in CORNERS]
    for pin in ("clk_core", "clk_half", "clk_quarter"):
        lines.append(f"   * - ``{pin}``")
        for corner, _ in CORNERS:
            value = data["latencies"][corner].get(pin)
            if value is None:
                raise PlanError(f"lanai_slr: no partition latency for {pin} at the {corner} corner")
            lines.append(f"     - {value:.1f}")
    return lines


def level_section(level, data, heading):
    database = relative(data["database"])
    lines = []
    if heading:
        lines += [f"``{level}``", "-" * (len(level) + 4), ""]
    text = (f"Measured on ``{database}`` (stage ``{data['stage']}``, SHA-256 {data['digest']}...) "
            f"with parasitics {data['parasitics']}.")
    if data["stage"] != "6_final":
        text += " These figures are not for integration."
    lines += prose(text) + [""]
    for mode, title in MODES:
        lines += [f"**{title}.**", ""]
        lines += table(level, data, mode)
        lines.append("")
    if level == "lanai_slr":
        lines += prose(
            "A partition register's figure is the top's tree to the partition pin plus the "
            "partition's mean register latency behind that pin, as the partition's latency views "
            f"(``{relative(data['latency_folder'])}``) give it at each corner. "
            "Its skew is therefore the spread of the partition pins alone, and the spread inside the "
            "partition is given in the partition's own clock plan. In shift mode the same mean "
            "is added, because the scan clock takes the same tree.") + [""]
        lines += latency_table(data)
        lines.append("")
    return lines


def main(argv):
    if len(argv) < 7 or (len(argv) - 4) % 3:
        raise PlanError(__doc__.strip().splitlines()[2])
    output, title, command = argv[1:4]
    levels = []
    for index in range(4, len(argv), 3):
        level, folder, log_path = argv[index:index + 3]
        if level not in ROWS:
            raise PlanError(f"unknown level {level}")
        if folder == "-":
            levels.append((level, None))
            continue
        data = load_level(level, folder, log_path)
        levels.append((level, data))
    measured = [(level, data) for level, data in levels if data]
    if not measured:
        raise PlanError("no level was measured")

    lines = [title, "=" * len(title), ""]
    run = os.environ.get("CLOCK_PLAN_RUN", "").strip()
    source = f"from {run} " if run else ""
    lines += prose(
        f"This file is generated by ``{command}``, in which ``flow/lib/handoff_clock_plan.tcl`` "
        "measures the latency and ``flow/lib/clock_plan.py`` writes the tables. It was generated "
        f"{source}at commit {commit()}. It is not edited by hand, because that command writes it "
        "again.") + [""]

    status = []
    for level, data in levels:
        if data is None:
            status.append(f"The figures of ``{level}`` are not measured yet, because no database "
                          "of that level existed when this file was generated.")
        elif data["stage"] != "6_final":
            status.append(f"The figures of ``{level}`` were measured on its ``{data['stage']}`` "
                          "database, before the final stage, so they show the clock tree as it "
                          "then stood and will change with detailed routing and the ECO.")
    if status:
        lines += prose(" ".join(status)) + [""]

    lines += prose(
        "Latency is the arrival of the rising clock edge at each sink, from an ideal edge at the "
        "level's clock pin. It is taken midway between the early and the late arrival, which is "
        "the delay without the 5% derate of the constraints, as the port budgets and the "
        "partition's latency views count it. The late arrival, which ``make clock-skew`` holds "
        "to the limits of 600 ps on core and 700 ps on half and quarter, is 5% longer, and it also "
        "counts the delay of the BUFx4 cell that the constraints put in front of every input, "
        "which this table leaves out. Skew is the maximum less the minimum. The registers exclude "
        "clock gates and macros. In shift mode the 100 MHz scan clock reaches every sink from "
        "``clk_core`` (on all three clock pins of the partition). Skew between core and the divided clocks at their crossings is measured flat "
        "across both levels by ``make clock-skew`` and is not part of this table.") + [""]
    for level, data in levels:
        if data is None:
            if len(levels) > 1:
                lines += [f"``{level}``", "-" * (len(level) + 4), "", "Not measured yet.", ""]
            continue
        lines += level_section(level, data, len(levels) > 1)

    text = "\n".join(lines).rstrip() + "\n"
    with open(output, "w") as handle:
        handle.write(text)
    print(f"handoff: clock plan written to {output}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except (PlanError, OSError, ValueError) as error:
        print(f"HANDOFF-FAIL: clock plan: {error}")
        sys.exit(1)
