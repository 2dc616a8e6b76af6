# Bump sites on the M9 straps

import re
import sys

# Pads are taken as 16 um squares on the 50 um site pitch
SITE_PITCH = 50.0
PAD_SIZE = 16.0
ROWS = (0.25, 0.75)
NETS = ("VDD", "VSS")
CONFIG = "signoff/chiniot_lse_fast.toml"

def_path = sys.argv[1]
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

# Collect the vertical M9 straps of each supply net
straps = {net: [] for net in NETS}
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in straps:
        continue
    for x, bottom, top in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \1 (\d+) \)", block):
        straps[net].append((float(x) / units, float(bottom) / units, float(top) / units))
for net in NETS:
    if not straps[net]:
        sys.exit(f"bumps: {net} has no M9 strap in {def_path}")
    print(f"bumps: {net} has {len(straps[net])} M9 straps")

# Place a VDD and a VSS site in every 50 um of each row, centered on the die,
# with the nets swapped between the rows as on a bump array
count = int((die[2] - die[0] - SITE_PITCH / 2) // SITE_PITCH) + 1
start = (die[0] + die[2] - (count - 1) * SITE_PITCH - SITE_PITCH / 2) / 2
sources = {net: [] for net in NETS}
for row, fraction in enumerate(ROWS):
    y = die[1] + fraction * (die[3] - die[1])
    for site in range(count):
        for order, net in enumerate(NETS):
            x = start + site * SITE_PITCH + ((order + row) % 2) * SITE_PITCH / 2

            # Feed the pad at each strap of its net under it, at its middle and near both edges
            for strap_x, bottom, top in straps[net]:
                if abs(strap_x - x) > PAD_SIZE / 2:
                    continue
                for offset in (-PAD_SIZE / 2 + 1, 0.0, PAD_SIZE / 2 - 1):
                    if bottom <= y + offset <= top:
                        sources[net].append((strap_x, round(y + offset, 3)))
for net in NETS:
    print(f"bumps: {net} fed at {len(sources[net])} points of {count * len(ROWS)} sites")

# Replace the [power] table of the sign-off configuration
lines = ["[power]", "# Bump sites written by flow/bumps.py from the final DEF's M9 straps"]
for net in NETS:
    points = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in sorted(sources[net], key=lambda point: (point[1], point[0]))]
    lines.append(f"sources.{net} = [")
    lines += ["  " + ", ".join(points[i:i + 4]) + "," for i in range(0, len(points), 4)]
    lines.append("]")
config = open(CONFIG).read()
config = re.sub(r"\n\[power\]\n.*?(?=\n\[|\Z)", "", config, flags=re.S).rstrip("\n")
open(CONFIG, "w").write(config + "\n\n" + "\n".join(lines) + "\n")
print(f"bumps: wrote the sources into {CONFIG}")
