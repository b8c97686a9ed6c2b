"""Writes the design file of level sae_fast from the design file of level sae_lp.

Usage: fast_design.py LP_DESIGN_JSON PERIOD_NS SDC OUT

The speed grade implements the same patched RTL at a shorter core period: the first clock (core_clk) takes
PERIOD_NS as its period and target, and the flow's constraints become SDC. Every other entry, the RTL files
and the bench above all, is the sae_lp design file's, which is design.json's but for the patched RTL.
"""
import json
import pathlib
import sys

source, period, sdc, out = sys.argv[1:5]
design = json.loads(pathlib.Path(source).read_text())
clock = design["clocks"][0]
if clock["port"] != "core_clk":
    sys.exit(f"fast_design: the first clock is {clock['port']}, not core_clk")
clock["period_ns"] = float(period)
clock["target_ns"] = float(period)
if not pathlib.Path(sdc).is_file():
    sys.exit(f"fast_design: {sdc} is missing")
design["flow"]["sdc"] = [sdc]
pathlib.Path(out).write_text(json.dumps(design, indent=2) + "\n")
print(f"fast_design: {out} names {len(design['files'])} patched RTL files, core_clk at {clock['period_ns']} ns")
