#!/usr/bin/env python3

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: make_bad_spare_use.py DEF CHANGE_LIST SPARE_LIST OUTPUT")

text = open(sys.argv[1]).read()
nets_start = text.index("\nNETS ")
components, nets = text[:nets_start], text[nets_start:]


def take_off(instance, pin):
    global nets
    nets, count = re.subn(r"\(\s*%s\s+%s\s*\)\s?" % (re.escape(instance), pin), "", nets)
    if count != 1:
        sys.exit("%d connections of %s pin %s" % (count, instance, pin))


# A USED GATE WITH ITS OUTPUT OPEN
used = None
for line in open(sys.argv[2]):
    fields = line.rstrip("\n").split("\t")
    if line.startswith("#") or len(fields) != 5:
        continue
    pins = fields[4].split()
    if "Y" in pins[0::2]:
        used = fields[0]
        break
if used is None:
    sys.exit("%s lists no used gate with an output Y" % sys.argv[2])
take_off(used, "Y")

# A REMAINING NAND2 INPUT OFF ITS TIE NET
remaining = None
for line in open(sys.argv[3]):
    fields = line.split()
    if fields and not fields[0].startswith("#") and fields[1].startswith("NAND2x1_"):
        remaining = fields[0]
        break
if remaining is None:
    sys.exit("%s lists no remaining NAND2x1" % sys.argv[3])
take_off(remaining, "B")

with open(sys.argv[4], "w") as output:
    output.write(components + nets)
print("left the output Y of %s open and took %s pin B off its tie net" % (used, remaining))
