#!/usr/bin/env python3

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: make_bad_chain_plan.py NETLIST OUTPUT")

MOVED_FLOPS = 10
text = open(sys.argv[1]).read()

# CELLS ON THE SCAN PATHS
statement_re = re.compile(r"^\s*((SDF|BUF|HB|INV)\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
statements = {}
loads = {}
for found in statement_re.finditer(text):
    name = found.group(3)
    pins = {pin: net.strip() for pin, net in pin_re.findall(found.group(4))}
    statements[name] = (found.start(), found.end(), pins)
    if found.group(2) == "SDF":
        loads.setdefault(pins.get("SI", ""), []).append((name, "SI"))
    else:
        loads.setdefault(pins.get("A", ""), []).append((name, "A"))


def next_flop(net):
    # The next scan input through buffers and inverters, or None at a port
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in loads.get(net, []):
            if pin == "SI":
                return cell
            frontier.append(statements[cell][2].get("Y", ""))
    return None


def chain(number):
    flops = []
    flop = next_flop("scan_in[%d]" % number)
    while flop is not None and flop not in flops:
        flops.append(flop)
        flop = next_flop(statements[flop][2].get("QN", ""))
    return flops


# TEN FLOPS FROM CHAIN 1 INTO CHAIN 2
# Three scan inputs change nets: the flop after the segment takes the segment's input net, the segment
# takes the net of the flop it is put before, and that flop takes the net that the segment ended on.
source = chain(1)
target = chain(2)
if len(source) < 2 * MOVED_FLOPS or len(target) < 2:
    sys.exit("chains 1 and 2 are too short in %s" % sys.argv[1])
first = len(source) // 2
segment_start, after_segment = source[first], source[first + MOVED_FLOPS]
before = target[len(target) // 2]
scan_input = {flop: statements[flop][2]["SI"] for flop in (segment_start, after_segment, before)}
new_input = {
    after_segment: scan_input[segment_start],
    segment_start: scan_input[before],
    before: scan_input[after_segment],
}
pieces = []
end = 0
for flop in sorted(new_input, key=lambda name: statements[name][0]):
    start, stop, _ = statements[flop]
    # An escaped name ends at white space.
    net = new_input[flop] + (" " if new_input[flop].startswith("\\") else "")
    statement, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: ".SI(%s)" % net, text[start:stop])
    if count != 1:
        sys.exit("%s has %d scan inputs" % (flop, count))
    pieces += [text[end:start], statement]
    end = stop
text = "".join(pieces) + text[end:]

# CHAINS 0 AND 11 SWAP PORTS, AND A THIRTEENTH CHAIN
swapped = {}
for port in ("scan_in", "scan_out"):
    swapped["%s[0]" % port] = "%s[11]" % port
    swapped["%s[11]" % port] = "%s[0]" % port
text = re.sub(r"\b(scan_in|scan_out)\[(0|11)\]", lambda found: swapped[found.group(0)], text)
text, count = re.subn(r"\b(input|output)\s*\[11:0\]\s*(scan_in|scan_out)\s*;", r"\1 [12:0] \2;", text)
if count != 2:
    sys.exit("found %d of the two scan port declarations" % count)

with open(sys.argv[2], "w") as output:
    output.write(text)
print("moved %d flops from chain 1 (%d flops) into chain 2 (%d flops), swapped the ports of chains 0 and 11, "
      "and declared 13 chains" % (MOVED_FLOPS, len(source), len(target)))
