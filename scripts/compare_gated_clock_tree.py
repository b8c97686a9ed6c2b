"""Compares the clock tree of the macro clock-gating ECO with its start.

Usage: compare_gated_clock_tree.py START_DUMP ECO_DUMP

Both files are dumps of scripts/clock_tree.tcl. In the start, each macro's clock pin hangs on a leaf
buffer of its own. In the ECO, that buffer must be gone and the gate of the macro's wrapper,
WRAPPER.u_clock_gate.u_icg, an ICG cell, must drive the same pin from the leaf's input net. The check
renames each such leaf to its gate in the start (input pin A to CLK, output Y to GCLK), sets the gates'
cell lines aside, and then wants the two trees equal line for line: every other buffer, gate and net,
with its cell, place and loads. It prints one PASS or FAIL line a finding and exits 1 on any FAIL, and
also when a file is missing or empty, or a line can't be read.
"""
import re
import sys

MACRO_PIN = re.compile(r"^(?P<wrapper>.+)\.u_ram/clk$")


def read(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        sys.exit(f"FAIL clock tree: {error}")
    if not lines:
        sys.exit(f"FAIL clock tree: {path} is empty")
    cells, nets = {}, {}
    for line in lines:
        words = line.split()
        if words[0] == "cell" and len(words) == 6:
            cells[words[1]] = words[2:]
        elif words[0] == "net" and len(words) >= 3 and words[2] == "->":
            nets[words[1]] = words[3:]
        else:
            sys.exit(f"FAIL clock tree: cannot read '{line}' in {path}")
    return cells, nets


def main():
    start_cells, start_nets = read(sys.argv[1])
    eco_cells, eco_nets = read(sys.argv[2])
    failures = []

    # Leaves that drive only one macro clock pin, and the gate that must take each one's place
    renames = {}
    for source, loads in start_nets.items():
        if len(loads) != 1 or not MACRO_PIN.match(loads[0]) or not source.endswith("/Y"):
            continue
        leaf = source[: -len("/Y")]
        if leaf not in start_cells or not start_cells[leaf][0].startswith("BUF"):
            continue
        renames[leaf] = MACRO_PIN.match(loads[0]).group("wrapper") + ".u_clock_gate.u_icg"
    if not renames:
        failures.append("the start has no macro with a leaf buffer of its own")

    def rename_pin(pin):
        cell, _, port = pin.rpartition("/")
        if cell in renames:
            return renames[cell] + "/" + {"A": "CLK", "Y": "GCLK"}.get(port, port)
        return pin

    expected_cells = {name: fields for name, fields in start_cells.items() if name not in renames}
    expected_nets = {rename_pin(source): sorted(rename_pin(pin) for pin in loads) for source, loads in start_nets.items()}

    gates = {}
    for leaf, gate in sorted(renames.items()):
        if gate not in eco_cells:
            failures.append(f"gate {gate} for leaf {leaf} is not in the ECO's clock tree")
        elif not eco_cells[gate][0].startswith("ICG"):
            failures.append(f"{gate} is a {eco_cells[gate][0]}, not a clock gate")
        else:
            gates[gate] = eco_cells[gate]
        if leaf in eco_cells:
            failures.append(f"leaf {leaf} is still in the ECO's clock tree")
    actual_cells = {name: fields for name, fields in eco_cells.items() if name not in gates}
    actual_nets = {source: sorted(loads) for source, loads in eco_nets.items()}

    for name in sorted(set(expected_cells) | set(actual_cells)):
        if expected_cells.get(name) != actual_cells.get(name):
            failures.append(f"cell {name}: start {expected_cells.get(name)}, ECO {actual_cells.get(name)}")
    for source in sorted(set(expected_nets) | set(actual_nets)):
        if expected_nets.get(source) != actual_nets.get(source):
            failures.append(f"net {source}: start {expected_nets.get(source)}, ECO {actual_nets.get(source)}")

    for failure in failures[:40]:
        print(f"FAIL clock tree: {failure}")
    if failures:
        print(f"FAIL clock tree: {len(failures)} differences from the start")
        return 1
    print(f"PASS clock tree: {len(actual_cells)} cells and {len(actual_nets)} nets as in the start, "
          f"and {len(gates)} macro leaf buffers replaced by their wrappers' gates: "
          + ", ".join(sorted({fields[0] for fields in gates.values()})))
    return 0


if __name__ == "__main__":
    sys.exit(main())
