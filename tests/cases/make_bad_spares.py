#!/usr/bin/env python3

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: make_bad_spares.py DEF SPARE_LIST OUTPUT")

text = open(sys.argv[1]).read()

# SPARE LIST
listed = {}
for line in open(sys.argv[2]):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    instance, cell, x, y, orientation, clock = fields
    listed[instance] = (cell, float(x), float(y), clock)
groups = {}
for instance, entry in listed.items():
    groups.setdefault(instance.rsplit("_", 1)[0], []).append((instance,) + entry)
if len(groups) < 4:
    sys.exit("%s lists %d groups, too few to edit" % (sys.argv[2], len(groups)))


def member(group, kind):
    for instance, *_ in groups[group]:
        if instance == "%s_%s" % (group, kind):
            return instance
    sys.exit("%s has no %s" % (group, kind))


def replace_once(pattern, replacement, where):
    result, count = re.subn(pattern, replacement, where, flags=re.M)
    if count != 1:
        sys.exit("%d matches of %s" % (count, pattern))
    return result


components_end = text.index("END COMPONENTS")
components, rest = text[:components_end], text[components_end:]

# ONE GROUP REMOVED
# The highest group, westmost among equals: the top of the first north channel, whose corner then lies
# far from any other group.
removed = min(groups, key=lambda group: (-max(entry[3] for entry in groups[group]),
                                         min(entry[2] for entry in groups[group])))
components, count = re.subn(r"^\s*- %s_\w+ .*\n" % removed, "", components, flags=re.M)
if count != len(groups[removed]):
    sys.exit("removed %d of the %d cells of %s" % (count, len(groups[removed]), removed))
declared = int(re.search(r"^COMPONENTS (\d+) ;", components, re.M).group(1))
components = replace_once(r"^COMPONENTS \d+ ;", "COMPONENTS %d ;" % (declared - count), components)
rest, references = re.subn(r"\(\s*%s_\w+\s+\S+\s*\)\s?" % removed, "", rest)
others = sorted(group for group in groups if group != removed)

# A WITHDRAWN CELL
xor = member(others[0], "XOR2x1")
components = replace_once(r"^(\s*- %s )XOR2x1_ASAP7_75t_(\w+) " % xor, r"\1XOR2xp5_ASAP7_75t_\2 ", components)

# AN INPUT OFF ITS TIE NET
nand = member(others[1], "NAND2x1")
rest = replace_once(r"\(\s*%s\s+B\s*\)\s?" % nand, "", rest)

# A REG_CLK FLOP ON A CORE_CLK LEAF NET
flops = {clock: [entry[0] for group in others for entry in groups[group] if entry[4] == clock]
         for clock in ("core_clk", "reg_clk")}
if not flops["core_clk"] or not flops["reg_clk"]:
    sys.exit("no spare flop on core_clk or on reg_clk outside %s" % removed)
moved, beside = flops["reg_clk"][0], flops["core_clk"][0]
rest = replace_once(r"\(\s*%s\s+CLK\s*\)\s?" % moved, "", rest)
rest = replace_once(r"\(\s*%s\s+CLK\s*\)" % beside, "( %s CLK ) ( %s CLK )" % (beside, moved), rest)

with open(sys.argv[3], "w") as output:
    output.write(components + rest)
print("removed %s (%d cells, %d net references), made %s an XOR2xp5, took %s pin B off its tie net, "
      "and moved the clock of %s beside %s" % (removed, count, references, xor, nand, moved, beside))
