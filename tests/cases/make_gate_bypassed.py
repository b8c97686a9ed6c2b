#!/usr/bin/env python3

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: make_gate_bypassed.py DEF MACRO GATE OUTPUT")

text = open(sys.argv[1]).read()
macro, gate = (re.escape(name) for name in sys.argv[2:4])
nets_start = text.index("\nNETS ")
components, nets = text[:nets_start], text[nets_start:]

# The macro's clock pin leaves the gate's output net and joins the net of the gate's clock input.
nets, count = re.subn(r"\(\s*%s\s+clk\s*\)\s?" % macro, "", nets)
if count != 1:
    sys.exit("%d connections of %s clk" % (count, sys.argv[2]))
nets, count = re.subn(r"\(\s*%s\s+CLK\s*\)" % gate, r"\g<0> ( %s clk )" % sys.argv[2].replace("\\", "\\\\"), nets)
if count != 1:
    sys.exit("%d connections of %s CLK" % (count, sys.argv[3]))

with open(sys.argv[4], "w") as output:
    output.write(components + nets)
print("moved %s clk onto the clock input net of %s" % (sys.argv[2], sys.argv[3]))
