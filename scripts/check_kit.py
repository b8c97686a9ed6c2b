import gzip
import pathlib
import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: check_kit.py WITHDRAWN_LIST KIT_LIB_DIR SOURCE_LIB...")
list_path = pathlib.Path(sys.argv[1])
kit_lib_dir = pathlib.Path(sys.argv[2])
source_paths = [pathlib.Path(path) for path in sys.argv[3:]]
item = f"kit {list_path.name}"
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIND_NAMES = {"flip-flop": "a flip-flop", "latch": "a latch", "clock gate": "an integrated clock gate",
              "logic": "a logic cell"}


def give_up(message):
    print(f"FAIL {item}: {message}")
    sys.exit(1)


# The kind of each cell comes from its Liberty groups, not from its name: an ff group makes a flip-flop,
# a latch group a latch, and the clock_gating_integrated_cell attribute a clock gate.
GROUPS = re.compile(r'^\s*(?:cell\s*\(\s*"?(\w+)"?\s*\)|(ff)\s*\(|(latch)\s*\(|(clock_gating_integrated_cell)\b)',
                    re.MULTILINE)


def read_cells(path, source=True):
    try:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        give_up(f"cannot read {path}: {error}")
    cells = {}
    name = None
    for match in GROUPS.finditer(text):
        if match.group(1):
            name = match.group(1)
            cells[name] = "logic"
        elif name is None:
            continue
        elif match.group(4):
            cells[name] = "clock gate"
        elif match.group(2) and cells[name] != "clock gate":
            cells[name] = "flip-flop"
        elif match.group(3) and cells[name] == "logic":
            cells[name] = "latch"
    if source and not cells:
        give_up(f"{path} holds no cell")
    return cells


def split_name(name):
    match = re.match(r"^(\w+?)_ASAP7_75t_(L|R|SL)$", name)
    return match.groups() if match else (None, None)


def drive(base):
    match = re.match(r"^(?:XOR2|XNOR2)x(\d*p?\d+)$", base)
    return float(match.group(1).replace("p", ".")) if match else None


# WITHDRAWN LIST
try:
    listed = list_path.read_text().split()
except OSError as error:
    give_up(f"cannot read {list_path}: {error}")
if not listed:
    give_up(f"{list_path} names no cell")
withdrawn = set(listed)

# SOURCE LIBERTY
kinds = {}
source_cells = {}
for path in source_paths:
    source_cells[path] = read_cells(path)
    kinds.update(source_cells[path])

# CELLS THE UPDATE WITHDRAWS
# Full adders, half adders and majority cells in every Vt, the XOR2 and XNOR2 of least drive in each Vt,
# and every SLVT flip-flop
required = {}
smallest = {}
for name, kind in kinds.items():
    base, tag = split_name(name)
    if base is None:
        continue
    if re.match(r"^(FA|HA|MAJ)", base):
        required[name] = f"an adder or majority cell in {VT_NAMES[tag]}"
    elif drive(base) is not None:
        function = re.match(r"^(XOR2|XNOR2)", base).group(1)
        if (function, tag) not in smallest or drive(base) < drive(split_name(smallest[function, tag])[0]):
            smallest[function, tag] = name
    elif tag == "SL" and kind == "flip-flop":
        required[name] = "an SLVT flip-flop"
for (function, tag), name in smallest.items():
    required[name] = f"the smallest {function} in {VT_NAMES[tag]}"

faults = []
for name in sorted(set(required) - withdrawn):
    faults.append(f"{name} is kept, but the update withdraws it as {required[name]}")
for name in sorted(withdrawn - set(required)):
    if name not in kinds:
        faults.append(f"{name} is withdrawn, but no source Liberty holds it")
    else:
        faults.append(f"{name} is withdrawn, {KIND_NAMES[kinds[name]]}, which the update keeps")

# KIT LIBERTY
# Each corner's file holds its source's cells less the withdrawn ones.
corner_counts = {}
for path in source_paths:
    kit_path = kit_lib_dir / path.name.removesuffix(".gz")
    kit_cells = set(read_cells(kit_path, source=False)) if kit_path.exists() else None
    if kit_cells is None:
        faults.append(f"{kit_path} is missing")
        continue
    expected = set(source_cells[path]) - withdrawn
    for name in sorted(kit_cells & withdrawn):
        faults.append(f"{kit_path.name} still holds {name}")
    for name in sorted(expected - kit_cells):
        faults.append(f"{kit_path.name} lacks {name}")
    corner = re.search(r"_(SS|TT|FF)_", path.name)
    corner = corner.group(1) if corner else path.name
    corner_counts[corner] = corner_counts.get(corner, 0) + len(kit_cells)

# RESULT
for fault in faults[:60]:
    print(f"FAIL {item}: {fault}")
if faults:
    print(f"FAIL {item}: {len(faults)} faults, {len(withdrawn)} cells withdrawn where the update withdraws {len(required)}")
    sys.exit(1)
flops = sum(1 for name in required if required[name] == "an SLVT flip-flop")
kept = sorted(kind for name, kind in kinds.items() if split_name(name)[1] == "SL" and kind in ("latch", "clock gate"))
print(f"PASS {item}: {len(withdrawn)} cells withdrawn, {len(required) - flops - len(smallest)} adder and majority "
      f"cells, {len(smallest)} smallest XOR2 and XNOR2 and {flops} SLVT flip-flops; "
      f"{kept.count('latch')} SLVT latches and {kept.count('clock gate')} SLVT clock gates kept; "
      + ", ".join(f"{count} cells at {corner}" for corner, count in corner_counts.items()))
