"""Checks that the routing stage moved no wire but those of the changed nets.

Usage: metal_held_wires.py CONNECT_DEF ROUTE_DEF CHANGED_NETS

Every net that is not changed must have the same NETS entry, line for line, in the routed DEF as in the
connected one, and every changed net must have wiring in the routed DEF.
"""
import sys

connect_def, route_def, changed_list = sys.argv[1:4]
changed = set()
for line in open(changed_list):
    if line.strip() and not line.startswith("#"):
        changed.add(line.split("\t")[0])
if not changed:
    sys.exit(f"metal_held_wires: {changed_list} names no net")


def net_entries(path):
    """Returns the lines of the NETS section, grouped by net, keyed by name without escapes."""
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
        if line.startswith("    - "):
            current = line.split()[1].replace("\\", "")
            entries[current] = [line]
        elif current is None:
            sys.exit(f"metal_held_wires: a line of {path} stands before the first net: {line.strip()}")
        else:
            entries[current].append(line)
    if not entries:
        sys.exit(f"metal_held_wires: no NETS section in {path}")
    return entries


before = net_entries(connect_def)
after = net_entries(route_def)
faults = []
if set(before) != set(after):
    faults.append(f"the nets differ: {len(set(before) ^ set(after))} names in one file only")
moved = sorted(name for name in before if name not in changed and before[name] != after.get(name))
if moved:
    faults.append(f"{len(moved)} held nets changed their wiring: {' '.join(moved[:10])}")
missing = sorted(name for name in changed if name not in after)
bare = sorted(name for name in changed if name in after and not any("ROUTED" in line for line in after[name]))
if missing or bare:
    faults.append(f"{len(missing) + len(bare)} changed nets lack wiring: {' '.join((missing + bare)[:10])}")
for fault in faults:
    print(f"FAIL held wires: {fault}")
if faults:
    sys.exit(1)
print(f"PASS held wires: {len(before) - len(changed)} nets as connected, {len(changed)} changed nets routed")
