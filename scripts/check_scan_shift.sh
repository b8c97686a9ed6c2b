#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
RUN_SECONDS=900
EXTRA_CYCLES=64
CELL_MODELS=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/verilog/stdcell

netlist=""
name=netlist
chain_count=""
reg_chains=""
spread=""
work=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift ;;
    --name) name=$2; shift ;;
    --chains) chain_count=$2; shift ;;
    --reg-chains) reg_chains=$2; shift ;;
    --spread) spread=$2; shift ;;
    --work) work=$2; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

work=${work:-build/checks/scan_shift/$name}
rm -rf "$work"
mkdir -p "$work"

give_up() {
  echo "FAIL scan shift $name: $1"
  exit 1
}

[ -n "${SIM_RUN:-}" ] || give_up "no simulator is configured (SIM_RUN)"
[ -n "$netlist" ] || give_up "no netlist given (--netlist)"
[ -f "$netlist" ] || give_up "netlist $netlist not found"

# NETLIST OF A DEF
if [[ "$netlist" == *.def ]]; then
  [ -n "${TECH_LEF:-}" ] || give_up "no LEF files given (TECH_LEF, SC_LEFS, MACRO_LEFS)"
  cat > "$work/write_netlist.tcl" <<'TCL'
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
write_verilog $::env(NETLIST_FILE)
TCL
  DEF_FILE=$netlist NETLIST_FILE=$work/netlist.v openroad -no_init -no_splash -exit "$work/write_netlist.tcl" \
    > "$work/write_netlist.log" 2>&1
  [ -s "$work/netlist.v" ] || give_up "cannot write a netlist from $netlist (log $work/write_netlist.log)"
  netlist=$work/netlist.v
fi

# CHAINS IN THE NETLIST
read -r -d '' TRACE <<'PYTHON'
import random
import re
import sys

netlist, chains_file, stimulus_file, extra = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(netlist).read()
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    return token.strip().lstrip("\\")


declared = re.search(r"\binput\s*\[(\d+):0\]\s*scan_in\s*;", text)
if not declared:
    sys.exit("no scan_in bus declared")
width = int(declared.group(1)) + 1
inputs = set(re.findall(r"\binput\s+(\w+)\s*;", text))

pins_of = {}
master_of = {}
loads = {}
driver = {}
instance = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
for statement in text.split(";"):
    statement = statement.strip()
    if statement.startswith("endmodule"):
        statement = statement[len("endmodule"):].strip()
    if statement.startswith("assign"):
        left, _, right = statement[len("assign"):].partition("=")
        loads.setdefault(net_name(right), []).append((None, net_name(left)))
        continue
    found = instance.match(statement)
    if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "reg"):
        continue
    master = found.group(1)
    kind = re.match(r"(SDF|BUF|HB|INV|ICG)", master)
    if not kind:
        continue
    name = net_name(found.group(2))
    pins = {pin: net_name(net) for pin, net in connection.findall(found.group(3))}
    pins_of[name] = pins
    master_of[name] = master
    if kind.group(1) == "SDF":
        loads.setdefault(pins.get("SI", ""), []).append((name, "SI"))
    elif kind.group(1) == "ICG":
        driver[pins.get("GCLK", "")] = (name, "CLK")
    else:
        loads.setdefault(pins.get("A", ""), []).append((name, "A"))
        driver[pins.get("Y", "")] = (name, "A")


def clock_of(flop):
    net = pins_of[flop].get("CLK", "")
    for _ in range(64):
        if net in inputs:
            return net
        if net not in driver:
            return "?"
        cell, pin = driver[net]
        net = pins_of[cell].get(pin, "")
    return "?"


def next_stage(start):
    # Follow buffers and inverters to the next scan input or an output port.
    found = []
    frontier = [(start, 0)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if not net or net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), inverted))
        for cell, pin in loads.get(net, []):
            if cell is None:
                frontier.append((pin, inverted))
            elif pin == "SI":
                found.append(("flop", cell, inverted))
            else:
                flip = 1 if master_of[cell].startswith("INV") else 0
                frontier.append((pins_of[cell].get("Y", ""), inverted ^ flip))
    return found


chains = []
for chain in range(width):
    net = "scan_in[%d]" % chain
    flops = []
    inversion = 0
    error = ""
    while True:
        found = next_stage(net)
        if len(found) != 1:
            where = flops[-1] if flops else "scan_in[%d]" % chain
            if not found:
                error = "broken after %d flops, %s reaches no scan input or scan_out" % (len(flops), where)
            else:
                error = "forks after %d flops at %s" % (len(flops), where)
            break
        kind, target, inverted = found[0]
        inversion ^= inverted
        if kind == "port":
            if target != chain:
                error = "ends on scan_out[%d]" % target
            break
        if target in flops or len(flops) > 100000:
            error = "loops back to %s" % target
            break
        flops.append(target)
        inversion ^= 1
        net = pins_of[target].get("QN", "")
    clocks = sorted(set(clock_of(flop) for flop in flops))
    if not error and len(clocks) != 1:
        error = "mixes clocks %s" % " ".join(clocks)
    if not error and not flops:
        error = "holds no flop"
    chains.append((chain, len(flops), inversion, ",".join(clocks), flops[0] if flops else "-",
                   flops[-1] if flops else "-", error))

cycles = max(length for _, length, *_ in chains) + extra
pattern = random.Random(2026)
with open(stimulus_file, "w") as stimulus:
    for _ in range(cycles):
        stimulus.write("".join(pattern.choice("01") for _ in range(width)) + "\n")
with open(chains_file, "w") as listing:
    listing.write("%d %d\n" % (width, cycles))
    for chain in chains:
        listing.write("\t".join(str(field) for field in chain) + "\n")
PYTHON

python3 -c "$TRACE" "$netlist" "$work/chains.txt" "$work/stimulus.mem" "$EXTRA_CYCLES" \
  || give_up "cannot trace the chains of $netlist"
read -r width cycles < "$work/chains.txt"

# SHIFT SIMULATION
[ -d "$CELL_MODELS" ] || give_up "no cell models in $CELL_MODELS"
echo "$netlist" > "$work/sources.f"
printf '%s\n' rtl/models/fakeram_256x64.v rtl/models/fakeram7_256x32.v tests/scan_shift_tb.sv >> "$work/sources.f"
for model in "$CELL_MODELS"/asap7sc7p5t_*.v "$CELL_MODELS"/empty.v; do
  [ -f "$model" ] || give_up "missing cell model $model"
  echo "$model" >> "$work/sources.f"
  for vt in L SL; do
    copy="$work/cells/$(basename "$model" .v)_$vt.v"
    mkdir -p "$work/cells"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$copy"
    echo "$copy" >> "$work/sources.f"
  done
done

timeout "$RUN_SECONDS" "$SIM_RUN" --top scan_shift_tb --files "$work/sources.f" --no-timing \
  --param "SCAN_CHAINS=$width" --param "CYCLES=$cycles" --plusarg "stimulus=$work/stimulus.mem" \
  > "$work/shift.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^END' "$work/shift.log"; then
  grep -v -i warning "$work/shift.log" | tail -20
  give_up "the simulation stopped with status $status before its end (log $work/shift.log)"
fi

# JUDGEMENT
read -r -d '' JUDGE <<'PYTHON'
import sys

chains_file, stimulus_file, log_file, name, chain_count, reg_chains, spread = sys.argv[1:8]
with open(chains_file) as listing:
    width, cycles = (int(field) for field in listing.readline().split())
    chains = [line.rstrip("\n").split("\t") for line in listing]
stimulus = [line.strip() for line in open(stimulus_file)]
seen = {}
for line in open(log_file):
    if line.startswith("SHIFT "):
        _, edge, value = line.split()
        seen[int(edge)] = value
failures = 0
if len(seen) != cycles:
    print("FAIL scan shift %s: %d of %d cycles in the log" % (name, len(seen), cycles))
    failures += 1

for chain, length, inversion, clocks, first, last, error in chains:
    chain, length, inversion = int(chain), int(length), int(inversion)
    label = "scan shift %s chain %d" % (name, chain)
    position = width - 1 - chain
    outputs = [seen.get(edge, "x" * width)[position] for edge in range(1, cycles + 1)]
    known = [edge for edge, bit in enumerate(outputs, 1) if bit in "01"]
    first_known = known[0] if known else None
    shown = "never known" if first_known is None else "first known after %d cycles" % first_known
    if error:
        print("FAIL %s: %s, and scan_out[%d] was %s in the shift" % (label, error, chain, shown))
        failures += 1
        continue
    wrong = 0
    first_wrong = None
    for edge in range(length, cycles + 1):
        expected = str(int(stimulus[edge - length][position]) ^ inversion)
        if outputs[edge - 1] != expected:
            wrong += 1
            first_wrong = first_wrong or edge
    polarity = "inverted" if inversion else "true"
    if wrong == 0 and first_known == length:
        print("PASS %s: %d flops on %s, %s to %s, pattern out %s after exactly %d cycles (%d bits compared)"
              % (label, length, clocks, first, last, polarity, length, cycles - length + 1))
    else:
        print("FAIL %s: %d flops on %s, output %s, %d of %d bits wrong from cycle %s"
              % (label, length, clocks, shown, wrong, cycles - length + 1, first_wrong))
        failures += 1

# CHAIN PLAN
# Only where the options give it. A chain that is not listed on reg_clk must be on core_clk, and the
# balance is taken over the chains that trace from port to port.
if chain_count:
    ok = len(chains) == int(chain_count)
    print("%s scan shift %s chain count: %d chains, planned %s" % ("PASS" if ok else "FAIL", name, len(chains), chain_count))
    failures += not ok
if reg_chains:
    on_reg = set(int(chain) for chain in reg_chains.split())
    wrong = ["%s on %s" % (chain, clocks or "no clock") for chain, _, _, clocks, *_ in chains
             if clocks != ("reg_clk" if int(chain) in on_reg else "core_clk")]
    planned = "chain%s %s on reg_clk, the others on core_clk" % ("s" if len(on_reg) > 1 else "",
                                                                " ".join(str(chain) for chain in sorted(on_reg)))
    if wrong:
        print("FAIL scan shift %s chain clocks: %s, planned %s" % (name, ", ".join(wrong), planned))
        failures += 1
    else:
        print("PASS scan shift %s chain clocks: %s" % (name, planned))
if spread:
    lengths = {}
    for chain, length, _, clocks, first, last, error in chains:
        if not error:
            lengths.setdefault(clocks, []).append(int(length))
    for clocks, found in sorted(lengths.items()):
        ok = max(found) - min(found) <= int(spread)
        print("%s scan shift %s balance on %s: %d chain%s of %d to %d flops, spread %d, at most %s"
              % ("PASS" if ok else "FAIL", name, clocks or "no clock", len(found), "s" if len(found) > 1 else "",
                 min(found), max(found), max(found) - min(found), spread))
        failures += not ok
sys.exit(1 if failures else 0)
PYTHON

python3 -c "$JUDGE" "$work/chains.txt" "$work/stimulus.mem" "$work/shift.log" "$name" "$chain_count" "$reg_chains" "$spread"
