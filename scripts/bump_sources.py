# =============================================================================
# bump_sources.py : supply bump feed points of the top for IR drop
# =============================================================================
# Usage: python3 scripts/bump_sources.py TOP.def OUT.toml
#
# The core's bumps are pads of about 16 um on every second M9 strap of their
# rail, in rows 21.6 um apart that alternate VDD and VSS, so bumps of one rail
# stand about 48 um apart. Each pad feeds its strap at three points 6 um apart.

import re
import sys

ROW_PITCH_UM = 21.6
ROWS = 8
PAD_POINTS_UM = (-6.0, 0.0, 6.0)

# Die and M9 straps
text = open(sys.argv[1]).read()
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
if not die:
    sys.exit("bump_sources: no DIEAREA in " + sys.argv[1])
die_height = int(die.group(2)) / 1000
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

straps = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    found = re.finditer(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \1 (\d+) \)", block)
    columns = sorted({int(match.group(1)) / 1000 for match in found})
    if columns:
        straps[net] = columns
for net in ("VDD", "VSS"):
    if net not in straps:
        sys.exit("bump_sources: no M9 straps on " + net)

# Bump rows
first_row = (die_height - (ROWS - 1) * ROW_PITCH_UM) / 2
points = {"VDD": [], "VSS": []}
for row in range(ROWS):
    net = "VDD" if row % 2 == 0 else "VSS"
    centre = first_row + row * ROW_PITCH_UM
    for x in straps[net][(row // 2) % 2::2]:
        for offset in PAD_POINTS_UM:
            points[net].append((x, round(centre + offset, 3)))

# Sources for the sign-off configuration
with open(sys.argv[2], "w") as out:
    out.write("# written by scripts/bump_sources.py from the top's final DEF\n")
    for net, net_points in points.items():
        out.write("sources.%s = [\n" % net)
        out.write(",\n".join('  ["M9", %.3f, %.3f]' % point for point in net_points))
        out.write("\n]\n")
print("VDD points %d, VSS points %d" % (len(points["VDD"]), len(points["VSS"])))
