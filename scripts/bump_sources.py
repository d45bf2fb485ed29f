"""Feed points of the top's supplies under the bumps, for sign-off's IR drop.

Usage: python3 scripts/bump_sources.py FINAL_DEF

The bumps stand in columns 50 um apart, the first 8 um inside the east edge
so that a pair sits over the register files. In each column VDD bumps stand
at y = 25, 75, 125 and 175 um and VSS bumps 25 um above each, so that each
net's bumps are 50 um apart. A bump's pad is 16 um wide and sits over the
nearest M9 strap of its net, and it feeds the net at points every 2 um along
that strap under the pad. The output is the sources lines of
signoff/alnair_lsu.toml's [power] table.
"""
import re
import sys

PITCH = 50.0
EAST_INSET = 8.0
ROWS = {"VDD": 25.0, "VSS": 50.0}
PAD = 16.0
STEP = 2.0

text = open(sys.argv[1]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

straps = {}
for net in ROWS:
    body = re.search(r"\n\s*- %s\b(.*?);\s*\n" % net, special, re.S)
    if not body:
        sys.exit("bump_sources: no special net %s" % net)
    columns = set()
    for x0, y0, x1, y1 in re.findall(
            r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body.group(1)):
        if x0 == x1:
            columns.add((float(x0) / units, float(y0) / units, float(y1) / units))
    if not columns:
        sys.exit("bump_sources: %s has no M9 strap" % net)
    straps[net] = sorted(columns)

for net, first_y in ROWS.items():
    points = []
    bump_y = first_y
    while bump_y + PAD / 2 <= die[3]:
        bump_x = die[2] - EAST_INSET
        while bump_x - PAD / 2 >= die[0]:
            x, bottom, top = min(straps[net], key=lambda strap: abs(strap[0] - bump_x))
            if abs(x - bump_x) > PAD / 2:
                sys.exit("bump_sources: no %s strap under the bump at %.1f, %.1f" % (net, bump_x, bump_y))
            y = bump_y - PAD / 2
            while y <= bump_y + PAD / 2 + 1e-6:
                if bottom <= y <= top:
                    points.append('["M9", %.3f, %.3f]' % (x, y))
                y += STEP
            bump_x -= PITCH
        bump_y += PITCH
    print("sources.%s = [%s]" % (net, ", ".join(points)))
