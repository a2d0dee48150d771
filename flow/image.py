# ============================================================================
# image.py : layout picture of trk_chip, cells coloured by unit
# ============================================================================

import os
import struct
import sys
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
scale = pixels / max(die.dx(), die.dy())
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
canvas = np.full((height, width, 3), 255, dtype=np.uint8)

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
sram_colour = (200, 200, 200)
pad_colour = (90, 90, 90)


def kind_of(instance):
    master = instance.getMaster()
    if master.isBlock():
        return "sram"
    if master.getName().startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        return "pad"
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


def colour_of(instance):
    kind = kind_of(instance)
    if kind is None:
        return None
    if kind == "sram":
        return sram_colour
    if kind == "pad":
        return pad_colour
    if kind == "clock":
        return clock_colour
    return cell_colour.get(instance.getName(), other_colour)


def bounds(instance):
    box = instance.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def paint(box, colour, outline=False):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = height - max(1, int((box.yMax() - die.yMin()) * scale))
    y1 = height - int((box.yMin() - die.yMin()) * scale)
    if outline:
        canvas[y0:y1, x0] = colour
        canvas[y0:y1, x1 - 1] = colour
        canvas[y0, x0:x1] = colour
        canvas[y1 - 1, x0:x1] = colour
    else:
        canvas[y0:y1, x0:x1] = colour


# ----------------------------------------------------------------------------
# Draw: core outline, macros and pads, then cells
# ----------------------------------------------------------------------------

paint(block.getCoreArea(), (0, 0, 0), outline=True)
for instance in instances:
    colour = colour_of(instance)
    if colour is None:
        continue
    if colour in (sram_colour, pad_colour):
        paint(bounds(instance), colour)
        paint(bounds(instance), (60, 60, 60), outline=True)
for instance in instances:
    colour = colour_of(instance)
    if colour is None or colour in (sram_colour, pad_colour):
        continue
    paint(bounds(instance), colour)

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
print("image.py: wrote %s (%d x %d)" % (image_path, width, height))
