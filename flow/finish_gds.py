# ============================================================================
# finish_gds.py : seal ring and density fill for trk_chip
# ============================================================================

import sys
import time

import pya

start = time.time()


def fail(message):
    print(f"[ERROR] finish_gds: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"[INFO] finish_gds {time.time() - start:6.1f} s: {message}", flush=True)


# KLayout passes -rd values as globals, and "input" is also a builtin.
source_path = globals().get("input")
if source_path is None or callable(source_path):
    fail("give the input GDS with -rd input=PATH")
target_path = globals().get("output")
if target_path is None:
    fail("give the output GDS with -rd output=PATH")
threads = int(globals().get("threads", "4"))

layout = pya.Layout()
layout.read(source_path)
if len(layout.top_cells()) != 1:
    fail(f"{source_path} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(microns):
    return int(round(microns / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


note(f"read {source_path}, top cell {top.name}")

# ----------------------------------------------------------------------------
# Die outline
# ----------------------------------------------------------------------------

# The flow writes the DEF die area on 189/4 in the top cell.
die_shapes = pya.Region(top.shapes(layer(189, 4)))
if die_shapes.count() != 1 or not die_shapes.is_box():
    fail(f"expected one die box on 189/4 in {top.name}, found {die_shapes.count()} shapes")
die = die_shapes.bbox()
if not top.bbox().inside(die):
    fail(f"shapes reach beyond the die {die.to_dtype(dbu)}")
note(f"die {die.to_dtype(dbu)}")

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

edge_seal = layer(39, 0)
edge_seal_boundary = layer(39, 4)
for index in (edge_seal, edge_seal_boundary):
    if not top.dbbox_per_layer(index).empty():
        fail(f"{top.name} already holds {layout.get_info(index)}, so a seal ring exists")

library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("no SG13_dev library: run klayout -n sg13g2 with KLAYOUT_PATH at the kit's klayout folder")
sealring = library.layout().pcell_declaration("sealring")
if sealring is None:
    fail("SG13_dev has no sealring PCell")

# The PCell draws an empty margin of edgeBox around its l by w ring, with l
# along x. The kit's sealring.py passes the die height as w, which only suits
# a square die.
defaults = {spec.name: spec.default for spec in sealring.get_parameters()}
edge_box = float(str(defaults["edgeBox"]).rstrip("u"))
ring_length = die.width() * dbu - 2 * edge_box
ring_width = die.height() * dbu - 2 * edge_box
variant = layout.add_pcell_variant(library, sealring.id(), {"l": f"{ring_length:.3f}u", "w": f"{ring_width:.3f}u"})
static = layout.convert_cell_to_static(variant)
layout.cell(static).name = f"{top.name}_sealring"
top.insert(pya.CellInstArray(static, pya.Trans(die.p1)))
layout.delete_cell(variant)

ring_outline = layout.cell(static).bbox_per_layer(edge_seal_boundary).transformed(pya.Trans(die.p1))
if ring_outline != die:
    fail(f"seal ring boundary {ring_outline.to_dtype(dbu)} differs from the die {die.to_dtype(dbu)}")
note(f"seal ring {ring_length:.2f} x {ring_width:.2f} um inside a {edge_box:g} um margin")

# Fill stays this far inside the ring's inner edge on every layer.
seal_clearance = to_dbu(5.0)
ring_region = pya.Region(layout.cell(static).begin_shapes_rec(edge_seal)).moved(die.p1)
inner = ring_region.holes().sized(-seal_clearance)
if inner.is_empty():
    fail("the seal ring encloses no area")

# ----------------------------------------------------------------------------
# Fill rules
# ----------------------------------------------------------------------------

# Spacing to drawn shapes, to TRANS and to other fill (um), then the large
# fill box and pitch and the small box and pitch for what the large one
# leaves. Spacings follow MFil.c, MxFil.d, TMxFil.c and TMxFil.d with
# margin. Boxes keep within MFil.a2 (5 um) and TMxFil.a1 (10 um), and the
# small ones keep the 2 um width of the kit's own fill shapes. Metal1 gets a
# denser pattern, since routing starts on Metal2 and only the free area
# outside the cells can make up its 35%. Metal2 gets the largest box that
# MFil.a2 allows, 0.45 um to drawn metal (MFil.c, 0.42 um) and 0.8 um
# between fill shapes: with the common pattern its global density was
# 31.6% against 35% (M2.j) and nine 800 um windows read 23 to 25% (M2Fil.h)
# in run r04, and with 1.2 um between fill shapes 34.8% in run r05.
METALS = [
    # name       layer  space  trans  fill_space  large  pitch   small  pitch
    ("Metal1",      8,  1.00,  1.00,  1.20,       4.00,   5.20,  2.00,  3.20),
    ("Metal2",     10,  0.45,  1.00,  0.80,       4.80,   5.60,  2.00,  2.80),
    ("Metal3",     30,  1.00,  1.00,  1.20,       3.00,   4.40,  2.00,  3.20),
    ("Metal4",     50,  1.00,  1.00,  1.20,       3.00,   4.40,  2.00,  3.20),
    ("Metal5",     67,  1.00,  1.00,  1.20,       3.00,   4.40,  2.00,  3.20),
    ("TopMetal1", 126,  3.10,  4.90,  3.10,       9.00,  12.10,  5.00,  8.10),
    ("TopMetal2", 134,  3.10,  4.90,  3.10,       9.00,  12.10,  5.00,  8.10),
]
# Narrower boxes after the small ones, down to MFil.a1 (1 um), for the
# gaps between Metal2 wires that the 2 um box misses. In run r06 five
# central 800 um windows read 23.4 to 24.9% (M2Fil.h, 25% at least); with
# these tiers the lowest reads 25.75% on run r08's layout (flow/density_probe.py).
EXTRA_TIERS = {
    "Metal2": [(1.20, 1.70), (1.00, 1.50)],
}
FILLER = 22
NOFILL = 23
SLIT = 24

# Activ and GatPoly fill share one cell. Two poly bars cross each Activ
# square and end 0.2 um beyond it (GFil.j), 0.8 um apart (GFil.c). The pitch
# leaves 1.2 um between squares (AFil.b) and 0.8 um between bar ends.
FEOL_KEEPOUT = 1.5           # AFil.i, the largest FEOL filler spacing
ACTIV_BOX = (0.0, 0.0, 3.4, 3.8)
POLY_BARS = [(-0.2, 0.3, 3.6, 1.5), (-0.2, 2.3, 3.6, 3.5)]
FEOL_PITCH = (4.6, 4.8)
ACTIV_SMALL = (0.0, 0.0, 1.6, 1.6)
ACTIV_SMALL_PITCH = (2.8, 2.8)

# Drawn FEOL layers that keep Activ and poly fill away, including Passiv over
# the bond pads.
FEOL_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
               (31, 0), (32, 0), (44, 0), (46, 0), (46, 21), (9, 0)]
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# ----------------------------------------------------------------------------
# Keep-out from instances
# ----------------------------------------------------------------------------

# Instances are never entered: each one keeps fill off a layer over its own
# bounding box on that layer. Standard cells, pads, SRAMs and vias are all
# treated alike, so no fill lands inside a cell. The seal ring has a
# clearance of its own.
def keepout_boxes(groups):
    cell_boxes = {}
    regions = {name: pya.Region() for name in groups}
    for instance in top.each_inst():
        cell = instance.cell_index
        if cell == static:
            continue
        if cell not in cell_boxes:
            cell_boxes[cell] = {}
            for name, indexes in groups.items():
                box = pya.Box()
                for index in indexes:
                    box += instance.cell.bbox_per_layer(index)
                cell_boxes[cell][name] = box
        for transform in instance.cell_inst.each_cplx_trans():
            for name, box in cell_boxes[cell].items():
                if not box.empty():
                    regions[name].insert(box.transformed(transform))
    return regions


def top_shapes(indexes):
    region = pya.Region()
    for index in indexes:
        region.insert(top.shapes(index))
    return region


# ----------------------------------------------------------------------------
# Existing fill
# ----------------------------------------------------------------------------

FILL_LAYERS = [1, 5] + [number for _, number, *_ in METALS]
clearance_band = pya.Region(die) - inner

# Fill written by the router knows nothing of the ring, so the part of it in
# the ring's clearance is dropped. Fill cells from the DEF are flattened into
# the top cell first.
for instance in list(top.each_inst()):
    if instance.cell.name.endswith("_DEF_FILL"):
        cell = instance.cell_index
        instance.flatten()
        if layout.cell(cell).parent_cells() == 0:
            layout.delete_cell(cell)

removed = 0
for number in FILL_LAYERS:
    shapes = top.shapes(layer(number, FILLER))
    region = pya.Region(shapes)
    region.merged_semantics = False
    doomed = region.interacting(clearance_band).count()
    if doomed:
        kept = region.not_interacting(clearance_band)
        shapes.clear()
        shapes.insert(kept)
        removed += doomed
note(f"removed {removed} router fill shapes in the ring's clearance")

# ----------------------------------------------------------------------------
# Fill cells and placement
# ----------------------------------------------------------------------------

def box_dbu(box):
    left, bottom, right, top_edge = box
    return pya.Box(to_dbu(left), to_dbu(bottom), to_dbu(right), to_dbu(top_edge))


def fill_cell(name, shapes):
    cell = layout.create_cell(f"{top.name}_fill_{name}")
    for index, box in shapes:
        cell.shapes(index).insert(box_dbu(box))
    return cell


# Allowed areas are built in tiles by the tiling processor, then filled on one
# global grid, so that tile edges leave no seams.
def allowed_area(obstacles, space, fill_space, existing_fill, nofill):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(400.0, 400.0)
    processor.tile_border(space + fill_space + 1.0, space + fill_space + 1.0)
    processor.input("inner", inner)
    processor.input("obstacles", obstacles)
    processor.input("fill", existing_fill)
    processor.input("nofill", nofill)
    processor.var("space", to_dbu(space))
    processor.var("fill_space", to_dbu(fill_space))
    result = pya.Region()
    processor.output("result", result)
    processor.queue(
        "var area = (inner & _tile) - obstacles.sized(space) - fill.sized(fill_space) - nofill;"
        "_output(result, area & _tile, false);"
    )
    processor.execute("fill area")
    result.merge()
    return result


def place_fill_feol(area, large_cell, large_pitch, small_cell, small_pitch, fill_space):
    origin = pya.Point(die.left, die.bottom)
    partly_filled = pya.Region()
    unfilled = pya.Region()
    top.fill_region(area, large_cell.cell_index(), large_cell.bbox(),
                    pya.Vector(to_dbu(large_pitch[0]), 0), pya.Vector(0, to_dbu(large_pitch[1])),
                    origin, partly_filled, pya.Vector(to_dbu(fill_space), to_dbu(fill_space)), unfilled)
    top.fill_region(partly_filled + unfilled, small_cell.cell_index(), small_cell.bbox(),
                    pya.Vector(to_dbu(small_pitch[0]), 0), pya.Vector(0, to_dbu(small_pitch[1])),
                    origin, None, pya.Vector(0, 0), None)


def place_fill(area, tiers):
    """Fills an area on one global grid, tier by tier: each tier's square
    cell at its pitch, in what the tiers before it left, kept from their
    boxes by the tier's margin."""
    origin = pya.Point(die.left, die.bottom)
    remaining = area
    for number, (cell, pitch, margin) in enumerate(tiers):
        last = number == len(tiers) - 1
        partly_filled = None if last else pya.Region()
        unfilled = None if last else pya.Region()
        top.fill_region(remaining, cell.cell_index(), cell.bbox(),
                        pya.Vector(to_dbu(pitch), 0), pya.Vector(0, to_dbu(pitch)),
                        origin, partly_filled, pya.Vector(to_dbu(margin), to_dbu(margin)), unfilled)
        if not last:
            remaining = partly_filled + unfilled


def fill_area(cell, index):
    count = sum(parent.child_inst().size() for parent in cell.each_parent_inst())
    return count * pya.Region(cell.begin_shapes_rec(index)).area() * dbu * dbu / 1e6


summary = []

# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

activ_fill = layer(1, FILLER)
poly_fill = layer(5, FILLER)
feol_indexes = [layer(*pair) for pair in FEOL_LAYERS]
groups = {"feol": feol_indexes}
for name, number, *_ in METALS:
    groups[name] = [layer(number, 0), layer(number, 2), layer(number, SLIT)]
keepout = keepout_boxes(groups)
note("instance keep-out collected")

feol_obstacles = keepout["feol"] + top_shapes(feol_indexes)
feol_nofill = top_shapes([layer(1, NOFILL), layer(5, NOFILL)])
feol_area = allowed_area(feol_obstacles, FEOL_KEEPOUT, 0.0, pya.Region(), feol_nofill)

feol_cell = fill_cell("feol", [(activ_fill, ACTIV_BOX)] + [(poly_fill, bar) for bar in POLY_BARS])
feol_small = fill_cell("activ_small", [(activ_fill, ACTIV_SMALL)])
place_fill_feol(feol_area, feol_cell, FEOL_PITCH, feol_small, ACTIV_SMALL_PITCH, 1.2)
summary.append(("Activ", feol_area, fill_area(feol_cell, activ_fill) + fill_area(feol_small, activ_fill)))
summary.append(("GatPoly", feol_area, fill_area(feol_cell, poly_fill)))
note("Activ and GatPoly filled")

# ----------------------------------------------------------------------------
# Metals
# ----------------------------------------------------------------------------

trans_region = top_shapes([layer(*TRANS)])
metal_nofill_marker = top_shapes([layer(*NO_METAL_FILL)])

for name, number, space, trans_space, fill_space, large, large_pitch, small, small_pitch in METALS:
    index = layer(number, FILLER)
    obstacles = keepout[name] + top_shapes(groups[name])
    obstacles += trans_region.sized(to_dbu(max(0.0, trans_space - space)))
    existing = pya.Region(top.begin_shapes_rec(index))
    nofill = top_shapes([layer(number, NOFILL)]) + metal_nofill_marker
    area = allowed_area(obstacles, space, fill_space, existing, nofill)
    large_cell = fill_cell(f"{name.lower()}_large", [(index, (0.0, 0.0, large, large))])
    small_cell = fill_cell(f"{name.lower()}_small", [(index, (0.0, 0.0, small, small))])
    tiers = [(large_cell, large_pitch, fill_space), (small_cell, small_pitch, small_pitch - small)]
    cells = [large_cell, small_cell]
    for box, pitch in EXTRA_TIERS.get(name, []):
        cell = fill_cell(f"{name.lower()}_{box:.2f}".replace(".", "p"), [(index, (0.0, 0.0, box, box))])
        tiers.append((cell, pitch, pitch - box))
        cells.append(cell)
    place_fill(area, tiers)
    summary.append((name, area, sum(fill_area(cell, index) for cell in cells)))
    note(f"{name} filled")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

if len(layout.top_cells()) != 1:
    fail(f"the finished layout has {len(layout.top_cells())} top cells")

# Fill in cells the script does not know would have escaped the clearance.
for number in FILL_LAYERS:
    strays = pya.Region(top.begin_shapes_rec(layer(number, FILLER))) & clearance_band
    if not strays.is_empty():
        fail(f"fill on {number}/{FILLER} inside the seal ring clearance, at {strays.bbox().to_dtype(dbu)}")

options = pya.SaveLayoutOptions()
options.write_context_info = False
# Write no dates in the headers, so that rebuilds can be compared by checksum.
options.gds2_write_timestamps = False
layout.write(target_path, options)

die_area = die.area() * dbu * dbu / 1e6
print(f"{'layer':<10} {'free_mm2':>9} {'fill_mm2':>9} {'fill_%':>7}")
for name, area, filled in summary:
    print(f"{name:<10} {area.area() * dbu * dbu / 1e6:>9.3f} {filled:>9.3f} {100 * filled / die_area:>7.2f}")
note(f"wrote {target_path}")
