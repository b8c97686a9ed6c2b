"""Writes the design file of level sae_lp: design.json with its RTL files taken from the patched copy.

Usage: lp_design.py DESIGN_JSON LEVEL_DIR OUT

Every other entry, the bench above all, is design.json's, unchanged. A file that the copy lacks is an
error, so that the level never falls back on the unpatched RTL.
"""
import json
import pathlib
import sys

source, level, out = sys.argv[1:4]
design = json.loads(pathlib.Path(source).read_text())
files = []
for name in design["files"]:
    copy = pathlib.Path(level) / name
    if not copy.is_file():
        sys.exit(f"lp_design: {copy} is missing from the patched copy")
    files.append(str(copy))
design["files"] = files
pathlib.Path(out).write_text(json.dumps(design, indent=2) + "\n")
print(f"lp_design: {out} names {len(files)} patched RTL files")
