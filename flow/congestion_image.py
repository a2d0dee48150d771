# ============================================================================
# congestion_image.py : routing congestion map and summary per gcell
# ============================================================================

import os
import struct
import sys
import zlib

import numpy as np


def fail(message):
    print("FAIL  congestion_image: " + message)
    sys.exit(1)


table_path = os.environ.get("CONGESTION_TABLE", "")
image_path = os.environ.get("CONGESTION_IMAGE", "")
worst_path = os.environ.get("CONGESTION_WORST_IMAGE", "")
pixels = int(os.environ.get("CONGESTION_PIXELS", "900"))
if not os.path.isfile(table_path) or not image_path:
    fail("CONGESTION_TABLE must name a gcell table and CONGESTION_IMAGE a picture")

# ----------------------------------------------------------------------------
# Gcell table
# ----------------------------------------------------------------------------

boxes = {"die": [], "core": [], "sram": []}
grid, free, demand = {}, {}, {}
with open(table_path) as handle:
    for line in handle:
        word, *values = line.split()
        if word in boxes:
            boxes[word].append([float(value) for value in values])
        elif word in ("gridx", "gridy"):
            grid[word] = np.array(values, dtype=float)
        elif word in ("free", "demand") and len(grid) == 2 and len(values) == grid["gridx"].size * grid["gridy"].size + 1:
            tracks = np.array(values[1:], dtype=float).reshape(grid["gridx"].size, grid["gridy"].size)
            (free if word == "free" else demand)[values[0]] = tracks
        else:
            fail("unexpected line in %s: %s" % (table_path, line[:60]))

layers = list(free)
if not layers or layers != list(demand) or len(boxes["die"]) != 1 or len(boxes["core"]) != 1:
    fail("no gcell data in " + table_path)
die = boxes["die"][0]
columns = np.append(grid["gridx"], die[2])
rows = np.append(grid["gridy"], die[3])

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# A gcell with demand but no free track is overflowing, one with neither is
# blocked (NaN).
def usage_of(used, tracks):
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.where(tracks > 0, used / tracks, np.where(used > 0, np.inf, np.nan))


def counts(usage):
    return tuple(int(np.sum(np.nan_to_num(usage, nan=0.0) > limit)) for limit in (0.8, 0.9, 1.0))


used, tracks = sum(demand.values()), sum(free.values())
total = usage_of(used, tracks)
stack = np.stack([np.nan_to_num(usage_of(demand[layer], free[layer]), nan=-1.0) for layer in layers])
worst = np.where(np.isnan(total), np.nan, stack.max(axis=0))
if np.all(np.isnan(total)):
    fail("every gcell is blocked")

print("congestion: gcell %.2f um, %d x %d gcells, %d with no free track" % (
    np.diff(grid["gridx"]).min(), grid["gridx"].size, grid["gridy"].size, np.sum(np.isnan(total))))
print("  %-10s %9s %9s %7s %7s %7s %7s" % ("layer", "demand", "free", "usage", ">80%", ">90%", ">100%"))
for index, layer in enumerate(layers + ["all"]):
    share = stack[index] if layer != "all" else total
    layer_used, layer_tracks = (demand[layer], free[layer]) if layer != "all" else (used, tracks)
    print("  %-10s %9d %9d %6.2f%% %7d %7d %7d" % (
        (layer, layer_used.sum(), layer_tracks.sum(), 100.0 * layer_used.sum() / max(1.0, layer_tracks.sum())) + counts(share)))
print("  %-10s %27s %7d %7d %7d" % (("any", "") + counts(worst)))

# Ties are broken by demand, so that a full gcell of many tracks comes
# before one whose single free track is taken.
print("  most used gcells, all layers:")
for index in np.lexsort((-used.ravel(), -np.nan_to_num(total, nan=-1.0).ravel()))[:10]:
    x, y = np.unravel_index(index, total.shape)
    print("    (%7.1f, %7.1f) - (%7.1f, %7.1f) um  %6.1f%% (%d of %d tracks), worst %s %.1f%%" % (
        columns[x], rows[y], columns[x + 1], rows[y + 1], 100.0 * total[x, y], used[x, y], tracks[x, y],
        layers[stack[:, x, y].argmax()], 100.0 * worst[x, y]))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Fixed scale in ten bands of 10% from white through yellow (50%) to red
# (90-100%), magenta over 100%, light grey where no track is free, and the
# core and SRAM outlines in dark grey.
palette = [(255, 255, round(255 * (1 - 2 * band / 9))) if band <= 4.5 else (255, round(255 * (2 - 2 * band / 9)), 0)
           for band in range(10)]
palette += [(255, 0, 255), (215, 215, 215), (90, 90, 90)]

scale = pixels / max(die[2] - die[0], die[3] - die[1])
width, height = int(round((die[2] - die[0]) * scale)), int(round((die[3] - die[1]) * scale))
column_of = np.clip(np.searchsorted(columns, die[0] + (np.arange(width) + 0.5) / scale, side="right") - 1, 0, columns.size - 2)
row_of = np.clip(np.searchsorted(rows, die[3] - (np.arange(height) + 0.5) / scale, side="right") - 1, 0, rows.size - 2)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def draw(usage, path):
    bands = np.minimum(np.floor(np.nan_to_num(usage, nan=0.0, posinf=2.0) * 10), 9).astype(np.uint8)
    bands[np.nan_to_num(usage, nan=0.0) > 1.0] = 10
    bands[np.isnan(usage)] = 11
    canvas = bands[column_of[None, :], row_of[:, None]]
    for box in boxes["core"] + boxes["sram"]:
        x0, x1 = [min(width - 1, int((value - die[0]) * scale)) for value in (box[0], box[2])]
        y0, y1 = [min(height - 1, int((die[3] - value) * scale)) for value in (box[3], box[1])]
        canvas[y0:y1 + 1, [x0, x1]] = 12
        canvas[[y0, y1], x0:x1 + 1] = 12
    scanlines = b"".join(b"\x00" + canvas[row].tobytes() for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", bytes(value for colour in palette for value in colour)))
        handle.write(chunk(b"IDAT", zlib.compress(scanlines, 9)) + chunk(b"IEND", b""))
    print("congestion: wrote %s (%d x %d, %d bytes)" % (path, width, height, os.path.getsize(path)))


draw(total, image_path)
if worst_path:
    draw(worst, worst_path)
