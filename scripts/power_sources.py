"""Prints the [power] sources of a sign-off configuration from the bump feed points of a level.

Usage: power_sources.py BUMPS [CONFIG]

BUMPS is the bumps.txt that the power-grid stage writes (NET LAYER X Y, in um, one point a line). With
CONFIG, the sources.VDD and sources.VSS lines of that file are compared with the ones printed, and the
exit status is 1 where they differ.
"""
import pathlib
import sys

points = {}
for number, line in enumerate(pathlib.Path(sys.argv[1]).read_text().splitlines(), 1):
    fields = line.split()
    if len(fields) != 4 or fields[0] not in ("VDD", "VSS"):
        sys.exit(f"power_sources: {sys.argv[1]} line {number} is not NET LAYER X Y: {line!r}")
    net, layer, x, y = fields
    points.setdefault(net, []).append(f'["{layer}", {float(x):.3f}, {float(y):.3f}]')
if set(points) != {"VDD", "VSS"}:
    sys.exit(f"power_sources: {sys.argv[1]} feeds {sorted(points)}, not VDD and VSS")

lines = [f"sources.{net} = [{', '.join(points[net])}]" for net in ("VDD", "VSS")]
if len(sys.argv) < 3:
    print("\n".join(lines))
    sys.exit(0)

config = [line for line in pathlib.Path(sys.argv[2]).read_text().splitlines() if line.startswith("sources.")]
if config == lines:
    print(f"PASS power sources {sys.argv[2]}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points as {sys.argv[1]} gives them")
    sys.exit(0)
print(f"FAIL power sources {sys.argv[2]}: the sources differ from {sys.argv[1]}; print them with power_sources.py {sys.argv[1]}")
sys.exit(1)
