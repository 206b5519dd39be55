"""Picture of the placed layout."""

import sys

import klayout.db as db
import klayout.lay as lay

# Take the arguments from klayout -rd variables
def_path = globals().get("def_file")
image_path = globals().get("image")
lef_paths = globals().get("lefs", "").split()
for name, value in (("def_file", def_path), ("image", image_path), ("lefs", lef_paths)):
    if not value:
        sys.exit(f"place_image: missing -rd {name}")

# Read the placed DEF with the tech, cell and SRAM abstracts
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
# Draw cells from their LEF, since no GDS is read
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE (236/0)"
placed = db.Layout()
placed.read(def_path, options)
top = placed.top_cell()
print(f"place_image: read {def_path}, top cell {top.name}")

# Draw cells, SRAMs, blockages, straps and pins on layers of their own
# Taps are counted but left out of the picture, where they would hide the logic.
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
layers = {
    "die": picture.layer(1, 0),
    "cell": picture.layer(2, 0),
    "tap": picture.layer(3, 0),
    "sram": picture.layer(4, 0),
    "blockage": picture.layer(5, 0),
    "strap": picture.layer(6, 0),
    "pin": picture.layer(7, 0),
}
canvas.shapes(layers["die"]).insert(top.bbox())
counts = {"cell": 0, "tap": 0, "sram": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sky130_"):
        continue
    kind = "sram" if name.startswith("sky130_sram") else "tap" if "tapvpwrvgnd" in name else "cell"
    canvas.shapes(layers[kind]).insert(instance.bbox())
    counts[kind] += 1
for index in placed.layer_indexes():
    info = placed.get_info(index)
    target = {"PLACEMENT_BLK": "blockage", "met5": "strap"}.get(info.name)
    if info.name and info.name.endswith(".PIN") and info.name.startswith(("met2", "met3")):
        target = "pin"
    if target:
        canvas.shapes(layers[target]).insert(top.shapes(index))
print("place_image: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

# Colour the layers
view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
styles = [
    ("die", 0xffffff, 0x808080, 1),
    ("strap", 0xe8e8e8, 0xe8e8e8, 0),
    ("cell", 0x2050d0, 0x2050d0, 0),
    ("sram", 0x404040, 0xf0f0f0, 0),
    ("blockage", 0xe0a000, 0xe0a000, 5),
    ("pin", 0xe02020, 0xe02020, 0),
]
for kind, fill, frame, dither in styles:
    node = lay.LayerPropertiesNode()
    info = picture.get_info(layers[kind])
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()

# Write the picture
view.save_image(image_path, 3000, 800)
print(f"place_image: wrote {image_path}")
