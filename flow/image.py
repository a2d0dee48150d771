# ============================================================================
# image.py : floorplan picture from a DEF, drawn by KLayout
# ============================================================================

import os

import klayout.db as db
import klayout.lay as lay

definition = os.environ["TRK_DEF"]
image = os.environ["TRK_IMAGE"]
lefs = os.environ["TRK_LEFS"].split()

# Abstracts from the LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Supply and macro layers only
shown = ("Metal5", "TopMetal1", "TopMetal2", "OUTLINE")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    layer = properties.source_name.split("(")[0].strip()
    properties.visible = layer in shown
    if layer == "OUTLINE":
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(image, 1000, 1000)
