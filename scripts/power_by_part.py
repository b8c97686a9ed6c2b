"""Splits a sign-off power report by part, for the run records.

Usage: power_by_part.py INSTANCES_TSV [INSTANCES_TSV ...]

Each argument is sign-off's power/instances.tsv of one run. The parts are the macros' Liberty power
(internal and leakage), the stated macro figure that sign-off adds (power.macro_mw of the limits, per
macro), the flip-flops, the clock-tree cells (buffers, inverters and gates whose name the tree builder
or an ECO gave, and every clock gate), and the other standard cells. The table goes to standard output
in mW, one column a report. A report that is missing, empty, or lacks a column fails.
"""
import csv
import re
import sys

STATED_MW = {"fakeram_256x64": 1.5, "fakeram7_256x32": 1.0}
PARTS = ["macros, Liberty internal", "macros, Liberty leakage", "macros, stated figure",
         "flip-flops", "clock tree and clock gates", "other standard cells", "total"]


def part_of(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if re.match(r"(S?DFF|SDF|DHL|DLL)", cell):
        return "flip-flops"
    if cell.startswith("ICG") or name.startswith("clkbuf_") or name.startswith("clkinv_"):
        return "clock tree and clock gates"
    return "other standard cells"


def split(path):
    sums = dict.fromkeys(PARTS, 0.0)
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_by_part: {error}")
    if not rows:
        sys.exit(f"power_by_part: {path} has no instance")
    for row in rows:
        try:
            name, cell = row["instance"], row["cell"]
            internal, leakage, total = (float(row[key]) * 1e3 for key in ("internal_w", "leakage_w", "total_w"))
        except (KeyError, ValueError, TypeError):
            sys.exit(f"power_by_part: cannot read {row} in {path}")
        part = part_of(name, cell)
        if part == "macro":
            sums["macros, Liberty internal"] += internal
            sums["macros, Liberty leakage"] += leakage
            sums["macros, stated figure"] += STATED_MW[cell]
            sums["other standard cells"] += total - internal - leakage
        else:
            sums[part] += total
        sums["total"] += total + (STATED_MW[cell] if part == "macro" else 0.0)
    return sums


reports = [split(path) for path in sys.argv[1:]]
if not reports:
    sys.exit("power_by_part: no report given")
print("part".ljust(30) + "".join(f"{index + 1:>12}" for index in range(len(reports))))
for part in PARTS:
    print(part.ljust(30) + "".join(f"{report[part]:12.2f}" for report in reports))
