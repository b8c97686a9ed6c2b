import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: name_used_flops.py NETLIST CHANGE_LIST REFERENCE_NETLIST OUTPUT REGISTER...")
netlist_path, change_path, reference_path, output_path = sys.argv[1:5]
registers = sys.argv[5:]


def give_up(message):
    print(f"FAIL used flop names: {message}")
    sys.exit(1)


# REGISTERS BY GATE NAME
# The change list names a used flop's gate after its register's last name, with an index as a suffix
# (desc_control[2] is desc_control_2).
by_gate = {}
for register in registers:
    gate = re.sub(r"\[(\d+)\]", r"_\1", register.split(".")[-1])
    if gate in by_gate:
        give_up(f"{register} and {by_gate[gate]} share the gate name {gate}")
    by_gate[gate] = register

# USED FLOPS
flops = {}
for number, line in enumerate(open(change_path), 1):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 5:
        give_up(f"line {number} of {change_path} not understood: {line.strip()}")
    instance, cell, gate = fields[:3]
    if not cell.startswith("SDF"):
        continue
    if gate not in by_gate:
        give_up(f"{instance} implements {gate}, which is none of the registers {' '.join(registers)}")
    flops[instance] = by_gate[gate]
if sorted(flops.values()) != sorted(registers):
    missing = sorted(set(registers) - set(flops.values()))
    give_up(f"no used flop implements {' '.join(missing) or 'each register once'}")

# NAMES IN THE REFERENCE
# Each register's instance in the synthesis of the patched RTL, which the proof's hints also name
reference = open(reference_path).read()
names = {}
for instance, register in flops.items():
    found = set(re.findall(r"^\s*\w+\s+(\\%s\$\S*)\s" % re.escape(register), reference, re.M))
    if len(found) != 1:
        give_up(f"{len(found)} instances of {register} in {reference_path}")
    names[instance] = found.pop()

# RENAMED COPY
text = open(netlist_path).read()
for instance, name in sorted(names.items()):
    text, count = re.subn(r"^(\s*SDF\w+\s+)%s(\s*\()" % re.escape(instance),
                          lambda found: found.group(1) + name + " " + found.group(2).lstrip(), text, flags=re.M)
    if count != 1:
        give_up(f"{count} instances of {instance} in {netlist_path}")
    print(f"{instance} named {name[1:]}")
with open(output_path, "w") as output:
    output.write(text)
