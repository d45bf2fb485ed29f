"""Feed points of the top's supplies under the bumps, for sign-off's IR drop.

Usage: python3 scripts/bump_sources.py FINAL_DEF

The bumps stand in columns 50 um apart, the first 8 um inside the east edge
so that a pair sits over the register files. Each column alternates VDD and
VSS bumps 25 um apart, centred on the die's height, so that each net has as
many rows as the other and its bumps are 50 um apart both ways. A bump's pad
is 16 um wide. It feeds its net at points every 2 um along each M9 strap of
that net that lies under the pad. The output is the sources lines of
signoff/alnair_lsu.toml's [power] table.
"""
import re
import sys

PITCH = 50.0
EAST_INSET = 8.0
PAD = 16.0
STEP = 2.0
NETS = ("VDD", "VSS")

text = open(sys.argv[1]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

straps = {}
for net in NETS:
    body = re.search(r"\n\s*- %s\b(.*?);\s*\n" % net, special, re.S)
    if not body:
        sys.exit("bump_sources: no special net %s" % net)
    columns = set()
    for width, x0, y0, x1, y1 in re.findall(
            r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body.group(1)):
        if x0 == x1:
            columns.add((float(x0) / units, float(width) / units,
                         float(y0) / units, float(y1) / units))
    if not columns:
        sys.exit("bump_sources: %s has no M9 strap" % net)
    straps[net] = sorted(columns)

# Rows of bumps, alternating nets
row_pitch = PITCH / len(NETS)
rows = int((die[3] - die[1] - PAD) // row_pitch) + 1
rows -= rows % len(NETS)
first_row = die[1] + (die[3] - die[1] - (rows - 1) * row_pitch) / 2

for index, net in enumerate(NETS):
    points = []
    for row in range(index, rows, len(NETS)):
        bump_y = first_row + row * row_pitch
        bump_x = die[2] - EAST_INSET
        while bump_x - PAD / 2 >= die[0]:
            under = [strap for strap in straps[net]
                     if abs(strap[0] - bump_x) <= (PAD - strap[1]) / 2]
            if not under:
                sys.exit("bump_sources: no %s strap under the bump at %.1f, %.1f" % (net, bump_x, bump_y))
            for x, _, bottom, top in under:
                y = bump_y - PAD / 2
                while y <= bump_y + PAD / 2 + 1e-6:
                    if bottom <= y <= top:
                        points.append('["M9", %.3f, %.3f]' % (x, y))
                    y += STEP
            bump_x -= PITCH
    print("sources.%s = [%s]" % (net, ", ".join(points)))
