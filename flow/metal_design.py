"""Writes the design file of level sae_metal: design.json with its RTL files taken from the patched copy.

Usage: metal_design.py DESIGN_JSON LEVEL_DIR OUT

The bench is design.json's, with the define SAE_REVISION = 1 added, so that it expects this level's
register map. A file that the copy lacks is an error, so that the level never falls back on the unpatched
RTL.
"""
import json
import pathlib
import sys

REVISION = 1

source, level, out = sys.argv[1:4]
design = json.loads(pathlib.Path(source).read_text())
files = []
for name in design["files"]:
    copy = pathlib.Path(level) / name
    if not copy.is_file():
        sys.exit(f"metal_design: {copy} is missing from the patched copy")
    files.append(str(copy))
design["files"] = files
bench = design["bench"]
defines = bench.get("defines") or {}
if not isinstance(defines, dict):
    sys.exit("metal_design: the bench's defines in design.json are not a table")
defines["SAE_REVISION"] = REVISION
bench["defines"] = defines
pathlib.Path(out).write_text(json.dumps(design, indent=2) + "\n")
print(f"metal_design: {out} names {len(files)} patched RTL files, bench at revision {REVISION}")
