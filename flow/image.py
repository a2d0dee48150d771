# ============================================================================
# image.py : routed layout picture of trk_chip by unit
# ============================================================================

import os
import struct
import zlib

import numpy as np
import odb
import openroad

database_path = os.environ["TRK_ODB"]
image_path = os.environ["TRK_IMAGE"]
pixels = int(os.environ.get("TRK_PIXELS", "900"))

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()

# Shapes are drawn on a grid four times finer and averaged down, so that
# cells and wires narrower than a pixel come out as partial cover.
oversample = 4
scale = oversample * pixels / max(die.dx(), die.dy())
width = int(die.dx() * scale / oversample) + 1
height = int(die.dy() * scale / oversample) + 1

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

unit_colours = [
    ("u_core.engine[0]", (230, 85, 13)),
    ("u_core.engine[1]", (253, 141, 60)),
    ("u_core.engine[2]", (49, 130, 189)),
    ("u_core.engine[3]", (107, 174, 214)),
    ("u_core.u_loop_unit", (117, 107, 177)),
    ("u_core.u_lnk", (49, 163, 84)),
    ("u_core.u_rpl", (222, 45, 38)),
    ("u_core.u_dl", (140, 81, 10)),
    ("u_core.bank", (140, 81, 10)),
    ("u_core.u_samp", (197, 27, 125)),
]
other_colour = (150, 150, 150)
clock_colour = (0, 0, 0)
block_colour = (225, 225, 225)
outline_colour = (60, 60, 60)
wire_colour = (20, 20, 40)

# Upper signal layers only. Metal2 and Metal3 would cover the core evenly.
wire_layers = ("Metal4", "Metal5", "TopMetal1")

# Cells reach full colour at 56% cover, the starting utilization, so that
# the gaps left by fill cells do not wash the units out.
cell_gain = 1.8

# Wires darken a pixel by 1 - exp(-gain * cover). The banks' channel holds
# several wires per pixel, so the gain is kept low.
wire_gain = 0.7


def kind_of(instance):
    master = instance.getMaster()
    if master.isBlock():
        return "sram"
    if master.getName().startswith(("sg13g2_IOPad", "sg13g2_Corner", "bondpad")):
        return "pad"
    if master.getName().startswith("sg13g2_Filler"):
        return "ring"
    if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        return None
    for term in instance.getITerms():
        if term.isOutputSignal() and term.getNet() is not None and term.getNet().getSigType() == "CLOCK":
            return "clock"
    return "cell"


def unit_of_name(name):
    name = name.replace("\\", "")
    for prefix, colour in unit_colours:
        if name.startswith(prefix):
            return colour
    return None


# Synthesis flattens the netlist, so only registers keep their unit's name.
# Each unnamed cell takes the unit of the cells that its output drives,
# walking back from the registers a few levels.
net_colour = {}
cell_colour = {}
instances = [instance for instance in block.getInsts() if instance.isPlaced()]
for instance in instances:
    colour = unit_of_name(instance.getName())
    if colour is not None:
        cell_colour[instance.getName()] = colour
for level in range(6):
    for instance in instances:
        colour = cell_colour.get(instance.getName())
        if colour is None:
            continue
        for term in instance.getITerms():
            net = term.getNet()
            if net is not None and term.isInputSignal() and net.getName() not in net_colour:
                net_colour[net.getName()] = colour
    for instance in instances:
        if instance.getName() in cell_colour:
            continue
        for term in instance.getITerms():
            net = term.getNet()
            if net is not None and term.isOutputSignal() and net.getName() in net_colour:
                cell_colour[instance.getName()] = net_colour[net.getName()]
                break

# ----------------------------------------------------------------------------
# Raster
# ----------------------------------------------------------------------------

fine_height = height * oversample
fine_width = width * oversample


def span(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = fine_height - max(1, int((box.yMax() - die.yMin()) * scale))
    y1 = max(y0 + 1, fine_height - int((box.yMin() - die.yMin()) * scale))
    return slice(y0, y1), slice(x0, x1)


def shrink(fine):
    shape = (height, oversample, width, oversample) + fine.shape[2:]
    return fine.reshape(shape).mean(axis=(1, 3))


def blend(canvas, colour, alpha):
    alpha = np.clip(alpha, 0.0, 1.0)[..., None]
    return canvas * (1.0 - alpha) + np.asarray(colour, dtype=np.float32) * alpha


def outline(canvas, box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale / oversample)
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale / oversample))
    y0 = height - 1 - min(height - 1, int((box.yMax() - die.yMin()) * scale / oversample))
    y1 = height - 1 - int((box.yMin() - die.yMin()) * scale / oversample)
    canvas[y0:y1 + 1, x0] = colour
    canvas[y0:y1 + 1, x1] = colour
    canvas[y0, x0:x1 + 1] = colour
    canvas[y1, x0:x1 + 1] = colour


# ----------------------------------------------------------------------------
# Cells, SRAMs and pads
# ----------------------------------------------------------------------------

blocks = np.zeros((fine_height, fine_width), dtype=np.float32)
cells = np.zeros((fine_height, fine_width, 3), dtype=np.float32)
covered = np.zeros((fine_height, fine_width), dtype=np.float32)
outlined = []
for instance in instances:
    kind = kind_of(instance)
    if kind is None:
        continue
    rows, columns = span(instance.getBBox())
    if kind in ("sram", "pad", "ring"):
        blocks[rows, columns] = 1.0
        if kind != "ring":
            outlined.append(instance.getBBox())
        continue
    if kind == "clock":
        colour = clock_colour
    else:
        colour = cell_colour.get(instance.getName(), other_colour)
    cells[rows, columns] = colour
    covered[rows, columns] = 1.0

# ----------------------------------------------------------------------------
# Upper-layer signal wires
# ----------------------------------------------------------------------------

# Each wire is drawn one fine pixel wide whatever its width, so the shading
# follows wire length per pixel.
wires = np.zeros((fine_height, fine_width), dtype=np.float32)
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia() or path_shape.layer.getName() not in wire_layers:
                continue
            rows, columns = span(shape.getBox())
            if shape.getDX() > shape.getDY():
                rows = slice(rows.start, rows.start + 1)
            else:
                columns = slice(columns.start, columns.start + 1)
            wires[rows, columns] += 1.0

# ----------------------------------------------------------------------------
# Compose
# ----------------------------------------------------------------------------

canvas = np.full((height, width, 3), 255.0, dtype=np.float32)
canvas = blend(canvas, block_colour, shrink(blocks))
cover = shrink(covered)
canvas = blend(canvas, shrink(cells) / np.maximum(cover, 1e-6)[..., None], cover * cell_gain)
canvas = blend(canvas, wire_colour, 1.0 - np.exp(-wire_gain * shrink(wires)))
outline(canvas, block.getCoreArea(), outline_colour)
for box in outlined:
    outline(canvas, box, outline_colour)
canvas = np.rint(canvas).astype(np.uint8)

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + canvas[row].tobytes() for row in range(height))
with open(image_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print("image.py: wrote %s (%d x %d, %d bytes)" % (image_path, width, height, os.path.getsize(image_path)))
