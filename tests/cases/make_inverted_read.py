#!/usr/bin/env python3

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: make_inverted_read.py NETLIST OUTPUT")

text = open(sys.argv[1]).read()
statements = list(re.finditer(r"^ (\w+) (\\\S+|\S+)\s+\((.*?)\);", text, re.S | re.M))

drivers = {}
for statement in statements:
    for net in re.findall(r"\.Y\((\w+)\)", statement.group(3)):
        drivers[net] = statement

# The gate that drives a read data register's input becomes its non-inverting twin, so that a register read
# returns that bit inverted one cycle after the request. A fault deep in the datapath shows at a port only
# after a whole frame, which the proof's search for a trace does not reach.
twins = {"INVx1": "BUFx2", "NAND2x1": "AND2x2", "NOR2x1": "OR2x2"}
bits = []
for statement in statements:
    cell, name, pins = statement.groups()
    found = re.search(r"u_csr\.csr_rdata\[(\d+)\]", name)
    data = re.search(r"\.D\((\w+)\)", pins)
    if cell.startswith(("DFF", "SDF")) and found and data and data.group(1) in drivers:
        bits.append((int(found.group(1)), drivers[data.group(1)]))

for bit, driver in sorted(bits, key=lambda item: item[0]):
    cell = driver.group(1)
    base, _, flavour = cell.partition("_ASAP7_75t_")
    if base in twins:
        start = driver.start(1)
        twin = "%s_ASAP7_75t_%s" % (twins[base], flavour)
        with open(sys.argv[2], "w") as output:
            output.write(text[:start] + twin + text[start + len(cell):])
        print("%s made a %s, the data input of csr_rdata[%d]" % (driver.group(2), twin, bit))
        sys.exit(0)
sys.exit("no read data register of %s has an inverter, NAND2x1 or NOR2x1 for its driver" % sys.argv[1])
