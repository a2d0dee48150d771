# ============================================================================
# density_probe.py : metal density of a finished GDS in the DRC deck's windows
# ============================================================================
#
# A reading, not a check: prints the global density of one metal (drawn and
# fill) and each 800 um window (400 um step, laid as the kit's density deck
# lays them, with its top and right backup windows) under a threshold, with
# the share that drawn metal, fill and the SRAMs' own metal give it. The
# sign-off's DRC is the judge.
#
#   klayout -b -r flow/density_probe.py -rd input=GDS [-rd layer=10]
#           [-rd below=26] [-rd threads=4]

import sys
import pya

number = int(globals().get("layer", "10"))
below = float(globals().get("below", "26"))
threads_n = int(globals().get("threads", "4"))

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def region(l, d):
    index = layout.find_layer(l, d)
    if index is None:
        return pya.Region()
    r = pya.Region(top.begin_shapes_rec(index))
    r.merge()
    return r


# The chip area as the deck takes it: prBoundary, else the seal ring's
# boundary, else the layout's extent.
boundary = region(189, 0)
if boundary.is_empty():
    boundary = region(39, 4)
if boundary.is_empty():
    boundary = pya.Region(top.bbox())
bbox = boundary.bbox()
drawn = region(number, 0) + region(number, 2)
fill = region(number, 22)
metal = (drawn + fill).merged()

srams = pya.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith("RM_IHPSG13"):
        srams.insert(inst.bbox())
srams.merge()

print(f"layer {number}: global density {100 * metal.area() / boundary.area():.2f}% "
      f"(drawn {100 * drawn.area() / boundary.area():.2f}%, fill {100 * fill.area() / boundary.area():.2f}%)")

size = int(800 / dbu)
step = int(400 / dbu)
w, h = bbox.width(), bbox.height()
ox = bbox.left + ((size - step) // 2 if w >= size else 0) - (size - step) // 2
oy = bbox.bottom + ((size - step) // 2 if h >= size else 0) - (size - step) // 2
nx = max(1 + (w - size) // step, 1)
ny = max(1 + (h - size) // step, 1)
xs = [ox + i * step for i in range(nx)]
ys = [oy + j * step for j in range(ny)]
if w > size + (nx - 1) * step:
    xs.append(bbox.right - size)
if h > size + (ny - 1) * step:
    ys.append(bbox.top - size)

low = 0
for y in ys:
    for x in xs:
        window = pya.Region(pya.Box(x, y, x + size, y + size)) & boundary
        area = window.area()
        m = (metal & window).area() / area
        if 100 * m >= below:
            continue
        low += 1
        inside = srams & window
        print(f"window {x * dbu:7.1f} {y * dbu:7.1f}: {100 * m:6.2f}%  drawn {100 * (drawn & window).area() / area:5.2f}%"
              f"  fill {100 * (fill & window).area() / area:5.2f}%  SRAM area {100 * inside.area() / area:5.1f}%"
              f"  metal outside SRAMs {100 * ((metal & window) - inside).area() / max(1, (window - inside).area()):5.2f}%")
print(f"windows under {below}%: {low} of {len(xs) * len(ys)}")
