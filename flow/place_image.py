"""Picture of the placed layout."""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture as picture_parts  # noqa: E402

# Read the DEF with the tech, cell and SRAM abstracts
placed, top, picture, canvas, image_path = picture_parts.read_def_argument(globals(), "place_image")

# Draw cells, SRAMs, blockages, straps and pins on layers of their own
# Taps are counted but left out of the picture, where they would hide the logic.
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

# Colour the layers and write the picture
styles = [
    ("die", 0xffffff, 0x808080, 1),
    ("strap", 0xe8e8e8, 0xe8e8e8, 0),
    ("cell", 0x2050d0, 0x2050d0, 0),
    ("sram", 0x404040, 0xf0f0f0, 0),
    ("blockage", 0xe0a000, 0xe0a000, 5),
    ("pin", 0xe02020, 0xe02020, 0),
]
picture_parts.save(picture, layers, styles, image_path)
print(f"place_image: wrote {image_path}")
