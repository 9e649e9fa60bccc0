# ==============================================================================
# slvt_paths.py : SLVT cells by path, with their leakage against RVT
# ==============================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="lines written by slvt_paths.tcl")
parser.add_argument("--libs", required=True, help="typical Liberty files, separated by spaces")
arguments = parser.parse_args()


def fail(message):
    print(f"SLVT paths: cannot run: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Leakage of every cell at the typical corner, in nW
# ------------------------------------------------------------------------------

units = {"1pW": 1e-3, "10pW": 1e-2, "100pW": 1e-1, "1nW": 1.0, "10nW": 10.0, "100nW": 100.0, "1uW": 1e3}
leakage = {}
for path in arguments.libs.split():
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lib:
        text = lib.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
    if unit is None or unit.group(1) not in units:
        if "_ASAP7_75t_" in text:
            fail(f"{path} has no leakage unit that this script reads")
        continue
    scale = units[unit.group(1)]

    # The kit gives leakage by state; the group without a condition is the
    # cell's mean, and only VDD's groups carry a value.
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
        values = []
        for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", cell.group(2)):
            body = group.group(1)
            if "when" in body or "VDD" not in body:
                continue
            values.append(float(re.search(r"value\s*:\s*([-\d.eE+]+)", body).group(1)))
        if len(values) == 1:
            leakage[cell.group(1)] = values[0] * scale

# ------------------------------------------------------------------------------
# Cells by the start and end of their worst path
# ------------------------------------------------------------------------------


def group_of(point):
    point = re.sub(r"\[\d+\]", "[*]", point)
    point = re.sub(r"\$_\w+", "", point)
    return point


line_format = re.compile(r"^SLVT (\S+) (\S+) (\S+) (\S+) (\S+)$")
groups = defaultdict(lambda: {"cells": 0, "extra_nw": 0.0, "worst_ps": None, "names": defaultdict(int)})
total_cells = 0
total_extra = 0.0
with open(arguments.report) as report:
    for number, line in enumerate(report, 1):
        match = line_format.match(line.strip())
        if match is None:
            fail(f"line {number} of {arguments.report} is not understood: {line.strip()}")
        name, master, slack, start, end = match.groups()
        twin = master[:-len("_SL")] + "_R"
        if master not in leakage or twin not in leakage:
            fail(f"no leakage for {master} or {twin}")
        extra = leakage[master] - leakage[twin]
        key = ("untimed", "") if slack == "untimed" else (group_of(start), group_of(end))
        group = groups[key]
        group["cells"] += 1
        group["extra_nw"] += extra
        group["names"][re.sub(r"\d+", "N", name)] += 1
        if slack != "untimed":
            value = float(slack)
            group["worst_ps"] = value if group["worst_ps"] is None else min(group["worst_ps"], value)
        total_cells += 1
        total_extra += extra

print(f"{'Cells':>6} {'Leakage +nW':>12} {'Worst ps':>9}  Start -> end (cell names)")
for (start, end), group in sorted(groups.items(), key=lambda item: -item[1]["cells"]):
    worst = "-" if group["worst_ps"] is None else f"{group['worst_ps']:.1f}"
    names = ", ".join(f"{n} {c}" for n, c in sorted(group["names"].items(), key=lambda item: -item[1]))
    print(f"{group['cells']:>6} {group['extra_nw']:>12.2f} {worst:>9}  {start} -> {end} ({names})")
print(f"SLVT paths: {total_cells} SLVT cells, {total_extra:.2f} nW of leakage at TT over their RVT twins")
