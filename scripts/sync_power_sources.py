import sys

from flow_settings import config, microns, open_block

settings = config()
database, block = open_block(sys.argv[1])
out_path = sys.argv[2]
pitch = settings.number("bump_pitch")
pad = settings.number("bump_pad")
layer_name = settings.text("bump_layer")
point_step = settings.number("bump_point_step")

die = block.getDieArea()
die_x = (microns(block, die.xMin()), microns(block, die.xMax()))
die_y = (microns(block, die.yMin()), microns(block, die.yMax()))

# STRAPS
straps = {"VDD": [], "VSS": []}
for net_name in straps:
    net = block.findNet(net_name)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            straps[net_name].append(tuple(microns(block, value) for value in
                                          (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not straps[net_name]:
        sys.exit(f"{net_name} has no straps on {layer_name}")

# BUMP ARRAYS
# Each rail has its bumps on a square array of the bump pitch, and the two arrays are offset by half a
# pitch in both directions. The offset puts one VDD and one VSS bump over the fold SRAM, whose 9 mW is the
# densest load of the die, with both pads inside the die.
sram = next(inst for inst in block.getInsts() if inst.getMaster().getName() == settings.text("fold_sram"))
box = sram.getBBox()
sram_x = (microns(block, box.xMin()), microns(block, box.xMax()))
sram_y = (microns(block, box.yMin()), microns(block, box.yMax()))
vss_x = min((sram_x[0] + sram_x[1]) / 2 + pitch / 4, die_x[1] - pad / 2)
vss_y = min((sram_y[0] + sram_y[1]) / 2 + pitch / 4, die_y[1] - pad / 2)
anchors = {"VDD": (vss_x - pitch / 2, vss_y - pitch / 2), "VSS": (vss_x, vss_y)}


def centres(anchor, low, high):
    first = anchor - pitch * int((anchor - low - pad / 2) // pitch)
    values = []
    value = first
    while value + pad / 2 <= high:
        values.append(value)
        value += pitch
    return values


# FEED POINTS
# A bump is given as points along every strap of its net under its pad, so that the pad's width carries
# current into more than one place on the thin M9.
sources = {}
over_sram = {}
for net_name, (anchor_x, anchor_y) in anchors.items():
    points = []
    bumps = 0
    for x in centres(anchor_x, *die_x):
        for y in centres(anchor_y, *die_y):
            window = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
            found = []
            for strap in straps[net_name]:
                left, right = max(strap[0], window[0]), min(strap[2], window[2])
                bottom, top = max(strap[1], window[1]), min(strap[3], window[3])
                if left >= right or bottom >= top:
                    continue
                middle = round((left + right) / 2, 3)
                steps = max(1, int((top - bottom) // point_step))
                found += [(middle, round(bottom + (top - bottom) * (step + 0.5) / steps, 3)) for step in range(steps)]
            if not found:
                sys.exit(f"{net_name} bump at ({x:.1f}, {y:.1f}) covers no {layer_name} strap of its net")
            points += found
            bumps += 1
            if sram_x[0] <= x <= sram_x[1] and sram_y[0] <= y <= sram_y[1]:
                over_sram[net_name] = (x, y)
    sources[net_name] = points
    print(f"{net_name}: {bumps} bumps, {len(points)} points")

for net_name in anchors:
    if net_name not in over_sram:
        sys.exit(f"no {net_name} bump over the fold SRAM")
    print(f"{net_name} bump over the fold SRAM at ({over_sram[net_name][0]:.1f}, {over_sram[net_name][1]:.1f})")

with open(out_path, "w") as channel:
    for net_name, points in sources.items():
        items = ", ".join(f'["{layer_name}", {x}, {y}]' for x, y in points)
        channel.write(f"sources.{net_name} = [{items}]\n")
print(f"wrote {out_path}")
