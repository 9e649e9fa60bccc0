# ==============================================================================
# handoff.py : gather, list and check the hand-off views
# ==============================================================================

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
MARKER = ".handoff"

parser = argparse.ArgumentParser()
parser.add_argument("step", choices=("collect", "budgets", "manifest"))
parser.add_argument("--out", required=True)
parser.add_argument("--partition", default="dnm_bank")
parser.add_argument("--top", default="millau_dnm")
parser.add_argument("--macro", default="pll_1g")
parser.add_argument("--keepout", type=float, default=10.0)
parser.add_argument("--build", default="build", help="folder that holds each level's build folder")
parser.add_argument("--rules", help="extraction rules of the final SPEF")
parser.add_argument("--measured", help="output of the partition port budget check")
parser.add_argument("--status", type=int, help="exit status of the partition port budget check")
parser.add_argument("--copies", type=int, default=4)
parser.add_argument("--release", help="layout release that the views belong to")
arguments = parser.parse_args()


class HandoffError(Exception):
    pass


def fail(message):
    print(f"hand-off: FAIL ({message})")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


partition_build = os.path.join(arguments.build, arguments.partition)
top_build = os.path.join(arguments.build, arguments.top)
partition_out = os.path.join(arguments.out, arguments.partition)
top_out = os.path.join(arguments.out, arguments.top)
macro_out = os.path.join(arguments.out, arguments.macro)


# ------------------------------------------------------------------------------
# Views: (level, view, corner or mode, source, file in the hand-off)
# ------------------------------------------------------------------------------

# Copied as built
COLLECTED = [
    (arguments.partition, "GDS", "", f"{partition_build}/final.gds", f"{partition_out}/{arguments.partition}.gds"),
    (arguments.partition, "LEF", "", f"{partition_build}/{arguments.partition}.lef",
     f"{partition_out}/{arguments.partition}.lef"),
] + [
    (arguments.partition, "Liberty", corner, f"{partition_build}/{arguments.partition}_{corner}.lib",
     f"{partition_out}/{arguments.partition}_{corner}.lib") for corner in CORNERS
] + [
    (arguments.partition, "Verilog", "", f"{partition_build}/final.v", f"{partition_out}/{arguments.partition}.v"),
    (arguments.partition, "SPEF", "", f"{partition_build}/final.spef", f"{partition_out}/{arguments.partition}.spef"),
    (arguments.top, "GDS", "", f"{top_build}/final.gds", f"{top_out}/{arguments.top}.gds"),
    (arguments.top, "Verilog", "", f"{top_build}/final.v", f"{top_out}/{arguments.top}.v"),
    (arguments.top, "SPEF", "", f"{top_build}/final.spef", f"{top_out}/{arguments.top}.spef"),
] + [
    (arguments.macro, "Liberty", corner, f"macros/{arguments.macro}_{corner}.lib",
     f"{macro_out}/{arguments.macro}_{corner}.lib") for corner in CORNERS
]

# The PLL's abstract as the top sees it: the body and its keep-out
KEEPOUT_LEF = [
    (arguments.macro, "LEF", "", f"macros/{arguments.macro}.lef", f"{macro_out}/{arguments.macro}.lef"),
]

# Written from the routed database of each level, one mode a session
WRITTEN = [
    (level, "SDC", mode, f"sdc/{level}_{mode}.sdc", f"{folder}/{level}_{mode}.sdc")
    for level, folder in ((arguments.partition, partition_out), (arguments.top, top_out)) for mode in MODES
]

# Written from the partition's constraints and the top's layout
BUDGETS = [
    (arguments.partition, "port budgets", mode, f"{partition_out}/{arguments.partition}_{mode}.sdc",
     f"{partition_out}/{arguments.partition}_budgets_{mode}.sdc") for mode in MODES
] + [
    (arguments.partition, "port budgets", " ".join(MODES), f"{top_build}/final.def",
     f"{partition_out}/{arguments.partition}_port_budgets.txt"),
]


# ------------------------------------------------------------------------------
# Collect
# ------------------------------------------------------------------------------

def collect():
    # Only an earlier hand-off folder is cleared, never another folder that
    # happens to be named.
    if os.path.exists(arguments.out):
        if not os.path.isdir(arguments.out):
            raise HandoffError(f"{arguments.out} is not a folder")
        if os.listdir(arguments.out) and not os.path.exists(os.path.join(arguments.out, MARKER)):
            raise HandoffError(f"{arguments.out} holds files but no earlier hand-off; "
                               f"remove it or name another folder")
        shutil.rmtree(arguments.out)
    for folder in (partition_out, top_out, macro_out, os.path.join(arguments.out, "logs")):
        os.makedirs(folder)
    with open(os.path.join(arguments.out, MARKER), "w") as handle:
        handle.write(f"started {time.strftime('%Y-%m-%d %H:%M:%S')}\n")

    # A top laid out before the partition's last run is refused.
    stale = []
    pairs = ((f"{top_build}/final.gds", f"{partition_build}/final.gds"),
             (f"{top_build}/final.odb", f"{partition_build}/{arguments.partition}.lef"),
             (f"{top_build}/final.odb", f"{partition_build}/{arguments.partition}_ss.lib"))
    for top_file, partition_file in pairs:
        if all(os.path.isfile(path) for path in (top_file, partition_file)) and \
                os.path.getmtime(top_file) < os.path.getmtime(partition_file):
            stale.append(f"{top_file} is older than {partition_file}")
    if stale:
        raise HandoffError(f"the top was built before the partition's current views ({stale[0]}); "
                           f"redo the top's layout")

    missing = [source for _, _, _, source, _ in COLLECTED if not os.path.isfile(source)]
    if missing:
        raise HandoffError(f"{len(missing)} views not built, the first {missing[0]}")
    for _, _, _, source, target in COLLECTED:
        shutil.copyfile(source, target)
    for _, _, _, source, target in KEEPOUT_LEF:
        keepout_abstract(source, target, arguments.keepout)
    print(f"hand-off: {len(COLLECTED)} views copied and {len(KEEPOUT_LEF)} written to {arguments.out}")


# The footprint grows by the keep-out on every side, so that no cell can be
# placed within it, and the body, its pins and its routing obstructions move
# inward by the same amount. The GDS cell is offset to match.
def keepout_abstract(source, target, keepout):
    with open(source) as handle:
        lines = handle.read().splitlines()
    written = []
    sized = False
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) >= 5 and words[2] == "BY":
            width = float(words[1]) + 2 * keepout
            height = float(words[3]) + 2 * keepout
            line = line[:len(line) - len(line.lstrip())] + f"SIZE {width:.3f} BY {height:.3f} ;"
            sized = True
        elif words[:1] == ["RECT"] and len(words) >= 6:
            values = [float(value) + keepout for value in words[1:5]]
            line = line[:len(line) - len(line.lstrip())] + "RECT " + " ".join(f"{value:.3f}" for value in values) + " ;"
        elif words[:1] == ["FOREIGN"] and len(words) >= 4:
            line = line[:len(line) - len(line.lstrip())] + f"FOREIGN {words[1]} {keepout:.3f} {keepout:.3f} ;"
        elif words[:1] == ["ORIGIN"] and words[1:3] != ["0", "0"]:
            raise HandoffError(f"{source}: the abstract's origin is not 0 0")
        elif words[:1] in (["POLYGON"], ["PATH"]):
            raise HandoffError(f"{source}: {words[0]} shapes are not moved for the keep-out")
        written.append(line)
    if not sized:
        raise HandoffError(f"{source} has no SIZE")
    header = [f"# Abstract for integration: the footprint holds a {keepout:g} um keep-out on every side,",
              f"# and the body stands at ({keepout:g}, {keepout:g}).", ""]
    with open(target, "w") as handle:
        handle.write("\n".join(header + written) + "\n")


# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

delay_line = re.compile(r"^(set_input_delay|set_output_delay)\s+(-?[\d.]+)\s+(.*)$")
port_name = re.compile(r"get_ports\s+\{([^}]+)\}")
clock_name = re.compile(r"-clock\s+\[get_clocks\s+\{([^}]+)\}\]")
known_options = re.compile(r"^-(clock|max|min|add_delay|reference_pin)$")


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise HandoffError(f"{path} is missing or empty")
    with open(path) as handle:
        return handle.read()


# {port: {direction: {(clock, "max" or "min"): delay}}} of one written SDC
def read_delays(path):
    text = re.sub(r"\\\n", " ", read_text(path))
    delays = {}
    for line in text.split("\n"):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = delay_line.match(line)
        clock = clock_name.search(line)
        ports = [port for names in port_name.findall(line) for port in names.split()]
        if match is None or clock is None or not ports:
            raise HandoffError(f"{path}: line not read: {line[:120]}")
        options = re.findall(r"\s(-[a-z_]+)", " " + match.group(3))
        if any(known_options.match(option) is None for option in options):
            raise HandoffError(f"{path}: options not read: {line[:120]}")
        direction = "input" if match.group(1) == "set_input_delay" else "output"
        sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
        for port in ports:
            for side in sides:
                delays.setdefault(port, {}).setdefault(direction, {})[(clock.group(1), side)] = \
                    float(match.group(2))
    return delays


# Ports that share a direction, clock and budget, by bus
def port_groups(delays):
    by_base = {}
    for port, directions in delays.items():
        base = re.sub(r"\[\d+\]$", "", port)
        for direction, values in directions.items():
            key = (direction, tuple(sorted(values.items())))
            by_base.setdefault(base, {}).setdefault(key, []).append(port)
    groups = {}
    for base, keys in by_base.items():
        if len(keys) != 1:
            raise HandoffError(f"bits of {base} have different budgets")
        key, ports = next(iter(keys.items()))
        groups.setdefault(key, []).append(base if ports == [base] else f"{base}[*]")
    return groups


row_line = re.compile(r"^(\S+)\s+(input|output)\s+(\d+)\s+(\d+)\s+(\S+)\s+([\d.]+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
step_line = re.compile(r"^  \S+\s+\S+\s+\(-?[\d.]+, -?[\d.]+\)$")
verdict_line = re.compile(r"^partition port budgets: (PASS|FAIL) \((.*)\)$")


# Rows of the measured table, the notes and the verdict; every line must be known
def read_measured(path, status):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise HandoffError(f"no output of the port budget check in {path}")
    rows = []
    notes = []
    verdict = None
    section = "method"
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        match = verdict_line.match(line)
        if match and verdict is None:
            verdict = (match.group(1), match.group(2))
            continue
        if line == "":
            if section == "method":
                section = "table"
            continue
        if section == "method":
            if number == 1 and not line.startswith("Method:"):
                raise HandoffError(f"{path}:1: line not read: {line[:100]}")
            continue
        if line.startswith("Placement ") and section == "table" and not rows:
            continue
        match = row_line.match(line)
        if match and section == "table":
            rows.append(match.groups())
            continue
        if line.startswith("Worst path: "):
            section = "path"
            notes.append(line)
            continue
        if section == "path" and step_line.match(line):
            continue
        if line.startswith("Unloaded outputs, no budget: ") or line.startswith("Rule: "):
            notes.append(line)
            continue
        if re.match(r"^  (\S+/\S+ .+|\.\.\. \d+ more)$", line):
            notes.append(line.strip())
            continue
        raise HandoffError(f"{path}:{number}: line not read: {line[:100]}")
    if verdict is None:
        raise HandoffError(f"{path}: no verdict")
    # A port over its budget is shown in the table and does not stop the
    # hand-off. A check that could not run does.
    if "cannot run" in verdict[1] or status not in (0, 1) or (status == 0) != (verdict[0] == "PASS"):
        raise HandoffError(f"the port budget check did not run through (exit {status}: {verdict[1]})")
    return rows, notes, verdict


def budgets():
    written = {mode: read_delays(f"{partition_out}/{arguments.partition}_{mode}.sdc") for mode in MODES}
    rows, notes, verdict = read_measured(arguments.measured, arguments.status)

    copies = sorted({row[0] for row in rows})
    if len(copies) != arguments.copies or len(rows) != 2 * arguments.copies:
        raise HandoffError(f"{len(rows)} rows for {len(copies)} copies in {arguments.measured}, "
                           f"{2 * arguments.copies} expected")

    # The estimate and the constraints must use the same budget for each port.
    for row in rows:
        copy, direction, _, budget, port = row[:5]
        values = written["func"].get(port, {}).get(direction, {})
        budgeted = [value for (clock, side), value in values.items() if side == "max"]
        if budgeted != [float(budget)]:
            raise HandoffError(f"{copy}/{port}: budget {budget} ps in the estimate, {budgeted} in the constraints")

    table = []
    for mode in MODES:
        groups = port_groups(written[mode])
        lines = [f"# {'=' * 78}", f"# {arguments.partition}_budgets_{mode}.sdc : partition port budgets, {mode} mode",
                 f"# {'=' * 78}", "",
                 "# Delays count from the mean clock arrival at the partition's registers.", ""]
        for (direction, values), ports in sorted(groups.items(), key=lambda item: (item[0][0], item[1])):
            command = "set_input_delay " if direction == "input" else "set_output_delay"
            for (clock, side), value in values:
                lines.append(f"{command} -clock {clock} -{side} {value:<6g} [get_ports {{{' '.join(sorted(ports))}}}]")
            limits = dict(values)
            clock = values[0][0][0]
            table.append((mode, direction, clock, limits.get((clock, "max")), limits.get((clock, "min")),
                          " ".join(sorted(ports))))
        with open(f"{partition_out}/{arguments.partition}_budgets_{mode}.sdc", "w") as handle:
            handle.write("\n".join(lines) + "\n")

    out = [f"Port budgets of {arguments.partition}", ""]
    out.append("Budgets by mode and port group, in ps from the mean clock arrival at the partition's registers:")
    out.append("")
    out.append(f"{'Mode':<6} {'Direction':<10} {'Clock':<9} {'Max':>6} {'Min':>5}  Ports")
    for mode, direction, clock, high, low, ports in table:
        out.append(f"{mode:<6} {direction:<10} {clock:<9} {high:>6g} {low:>5g}  {ports}")
    declared = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;",
                          read_text(f"{partition_out}/{arguments.partition}.v"), re.MULTILINE)
    budgeted = {re.sub(r"\[\*\]$", "", port) for *_, ports in table for port in ports.split()}
    unbudgeted = sorted(set(declared) - budgeted)
    if not declared:
        raise HandoffError(f"no ports read from {partition_out}/{arguments.partition}.v")
    out.append(f"Ports without a budget in any mode: {' '.join(unbudgeted) or 'none'}")
    out.append("")
    out.append("Worst outside delay of each copy, estimated at SS from the placed distance to the station "
               "registers:")
    out.append("")
    out.append(f"{'Copy':<8} {'Direction':<10} {'Ports':>5} {'Budget':>6}  {'Worst port':<18} {'Path um':>7} "
               f"{'Cells':>5} {'Delay ps':>8} {'Slack ps':>8}")
    for copy, direction, count, budget, port, length, cells, delay, slack in rows:
        out.append(f"{copy:<8} {direction:<10} {count:>5} {budget:>6}  {port:<18} {length:>7} {cells:>5} "
                   f"{delay:>8} {slack:>8}")
    out.append("")
    out.extend(notes)
    out.append(f"Verdict: {verdict[0]} ({verdict[1]})")
    with open(f"{partition_out}/{arguments.partition}_port_budgets.txt", "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"hand-off: port budgets written, estimate {verdict[0]} ({verdict[1]})")


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise HandoffError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def def_fill(path):
    fillers = 0
    fills = 0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS ", "FILLS ")):
                section = line.split()[0]
                fills += int(line.split()[1]) if section == "FILLS" else 0
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and re.match(r"\s*-\s+\S+\s+FILLER", line):
                fillers += 1
    return fillers, fills


def empty_cells(level_build):
    log = f"{level_build}/logs/gds.log"
    if not os.path.isfile(log):
        raise HandoffError(f"no GDS merge log {log}")
    with open(log) as handle:
        return sorted(re.findall(r"^empty cell kept: (\S+)$", handle.read(), re.MULTILINE))


def manifest():
    marker = os.path.join(arguments.out, MARKER)
    if not os.path.isfile(marker):
        raise HandoffError(f"{arguments.out} was not started by the hand-off")
    started = os.path.getmtime(marker)

    # The block's registers cannot tell its layout releases apart, so each
    # row names the release.
    if not arguments.release:
        raise HandoffError("no layout release given (--release)")
    commit = git("rev-parse", "--short=12", "HEAD")
    changed = set(git("status", "--porcelain", "--untracked-files=no").split("\n")) - {""}
    checkout = f"release {arguments.release}, " + commit + ("+changes" if changed else "")

    databases = {}
    for level, level_build in ((arguments.partition, partition_build), (arguments.top, top_build)):
        database = f"{level_build}/final.odb"
        if not os.path.isfile(database):
            raise HandoffError(f"{database} not found")
        databases[level] = f"final.odb {sha256(database)[:12]}"
    changed_files = {line[3:] for line in changed}

    # One SPEF a level serves every corner only while the rules hold one model.
    if not arguments.rules or not os.path.isfile(arguments.rules):
        raise HandoffError(f"extraction rules {arguments.rules} not found")
    with open(arguments.rules) as handle:
        models = re.findall(r"^DensityModel\s+(\d+)", handle.read(), re.MULTILINE)
    if len(models) != 1:
        raise HandoffError(f"{arguments.rules} holds {len(models)} RC models, "
                           f"and the hand-off has one SPEF a level")
    rc_corner = f"RC model {models[0]} at {' '.join(CORNERS)}"

    # Every view present, not empty, and each Liberty view of its own corner
    for level, view, corner, source, target in COLLECTED + KEEPOUT_LEF + WRITTEN + BUDGETS:
        if not os.path.isfile(target):
            raise HandoffError(f"{target} is missing")
        if os.path.getsize(target) == 0:
            raise HandoffError(f"{target} is empty")
        if view == "Liberty":
            with open(target) as handle:
                head = handle.read(4096)
            library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", head, re.MULTILINE)
            if library is None or library.group(1) != f"{level}_{corner}":
                raise HandoffError(f"{target} holds library {library.group(1) if library else 'none'}, "
                                   f"{level}_{corner} expected")

    # Inputs read by the sessions must not change while the hand-off runs.
    moved = []
    read = [f"{level_build}/{name}" for level_build in (partition_build, top_build)
            for name in ("final.odb", "final.spef", "final.def")]
    for path in read + [source for _, _, _, source, _ in WRITTEN]:
        if not os.path.isfile(path) or os.path.getmtime(path) > started:
            moved.append(path)
    for _, _, _, source, target in COLLECTED:
        if not os.path.isfile(source) or sha256(source) != sha256(target):
            moved.append(source)
    if moved:
        raise HandoffError(f"{moved[0]} changed or differs from its copy since the hand-off started; "
                           f"run it again")

    # Fill and cells without layout, from the DEF and the GDS merge
    notes = {}
    for level, level_build in ((arguments.partition, partition_build), (arguments.top, top_build)):
        fillers, fills = def_fill(f"{level_build}/final.def")
        empty = empty_cells(level_build)
        if level == arguments.top and arguments.partition in empty:
            raise HandoffError(f"the top's GDS holds {arguments.partition} as an empty cell")
        notes[(level, "GDS")] = (f"{fillers} filler cells and {fills} metal fill shapes; "
                                 f"empty cells {' '.join(empty) or 'none'}")

    for _, view, _, _, target in KEEPOUT_LEF:
        notes[(arguments.macro, view)] = f"footprint with the {arguments.keepout:g} um keep-out, body at its centre"

    rows = []
    for level, view, corner, source, target in COLLECTED + KEEPOUT_LEF + WRITTEN + BUDGETS:
        if view == "SPEF":
            corner = rc_corner
        if level == arguments.macro:
            run = checkout + (" with local changes" if source in changed_files else "")
        elif view == "port budgets" and target.endswith(".txt"):
            run = f"{checkout} {databases[level]} and {arguments.top} {databases[arguments.top]}"
        else:
            run = f"{checkout} {databases[level]}"
        if os.path.abspath(source).startswith(os.path.abspath(arguments.out) + os.sep):
            source = os.path.relpath(source, arguments.out)
        rows.append((os.path.relpath(target, arguments.out), level, view, corner or "-", source,
                     os.path.getsize(target), sha256(target)[:16], run, notes.get((level, view), "")))

    with open(os.path.join(arguments.out, "manifest.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("file", "level", "view", "corner or mode", "source", "bytes", "sha256", "run", "notes"))
        writer.writerows(rows)
    print(f"hand-off: PASS ({len(rows)} files in {arguments.out}, manifest.csv)")


try:
    {"collect": collect, "budgets": budgets, "manifest": manifest}[arguments.step]()
except (HandoffError, OSError) as error:
    fail(error)
