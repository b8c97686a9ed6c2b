"""Splices the changed nets' wiring from the scratch routing into the connected DEF.

Usage: metal_splice.py CONNECT_DEF ROUTED_DEF CHANGED_NETS OUT_DEF

Every other line of the connected DEF is kept as it is, so that no other wire moves. A changed net that the
routed DEF lacks, or that has no wiring there, stops the splice.
"""
import sys

connect_def, routed_def, changed_list, out_def = sys.argv[1:5]
changed = set()
for line in open(changed_list):
    if line.strip() and not line.startswith("#"):
        changed.add(line.split("\t")[0])


def net_entries(path):
    """Returns the lines of the NETS section, grouped by net, keyed by name."""
    entries = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - ") or line.startswith("- "):
            current = line.split()[1]
            entries[current] = [line]
        elif current is not None:
            entries[current].append(line)
    return entries


routed = net_entries(routed_def)
missing = sorted(name for name in changed if name not in routed)
if missing:
    sys.exit(f"metal_splice: {len(missing)} changed nets are not in {routed_def}: {' '.join(missing[:10])}")
bare = sorted(name for name in changed if not any("ROUTED" in line for line in routed[name]))
if bare:
    sys.exit(f"metal_splice: {len(bare)} changed nets have no wiring in {routed_def}: {' '.join(bare[:10])}")

spliced = 0
with open(out_def, "w") as out:
    inside = False
    skipping = False
    for line in open(connect_def):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and (line.startswith("    - ") or line.startswith("- ")):
            name = line.split()[1]
            skipping = name in changed
            if skipping:
                out.writelines(routed[name])
                spliced += 1
                continue
        elif inside and skipping:
            continue
        out.write(line)
if spliced != len(changed):
    sys.exit(f"metal_splice: spliced {spliced} nets of {len(changed)}")
print(f"metal_splice: {spliced} changed nets spliced into {out_def}")
