"""Picture of the routed layout.

Reads the routed DEF with the technology, cell and SRAM abstracts, and
draws the SRAM outlines and the wiring of met1 to met5 (met5 carries only
the power straps), each metal in a colour of its own.
"""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture as picture_parts  # noqa: E402

# Read the DEF with the tech, cell and SRAM abstracts
routed, top, picture, canvas, image_path = picture_parts.read_def_argument(globals(), "route_image")
metals = ["met1", "met2", "met3", "met4", "met5"]
layers = {kind: picture.layer(index + 1, 0) for index, kind in enumerate(["die", "sram"] + metals)}
canvas.shapes(layers["die"]).insert(top.bbox())
srams = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_sram"):
        canvas.shapes(layers["sram"]).insert(instance.bbox())
        srams += 1
shapes = {metal: 0 for metal in metals}
for index in routed.layer_indexes():
    # The reader names a layer after every LEF and DEF purpose mapped to it,
    # such as "met1.SPNET;met1;met1"; pins and labels are left out.
    names = (routed.get_info(index).name or "").split(";")
    bases = {name.partition(".")[0] for name in names}
    purposes = {name.partition(".")[2] for name in names}
    if len(bases) != 1 or purposes & {"PIN", "LABEL", "OBS", "BLK"}:
        continue
    base = bases.pop()
    if base in metals:
        region = top.shapes(index)
        canvas.shapes(layers[base]).insert(region)
        shapes[base] += region.size()
# A routed block of this size has hundreds of thousands of wire shapes on
# met1 to met4; its placed database has about 65,000, all power grid.
wires = sum(shapes[metal] for metal in metals[:4])
if srams != 8 or wires < 300000:
    picture_parts.fail(f"route_image: {srams} SRAMs and {wires} wire shapes on met1 to met4: not a routed layout")
print("route_image: " + ", ".join(f"{count} shapes on {metal}" for metal, count in shapes.items()))

styles = [
    ("die", 0xffffff, 0x808080, 1),
    ("met1", 0x8080ff, 0x8080ff, 0),
    ("met2", 0xff8080, 0xff8080, 0),
    ("met3", 0x40b040, 0x40b040, 0),
    ("met4", 0xc0a000, 0xc0a000, 0),
    ("met5", 0xb0b0b0, 0xb0b0b0, 0),
    ("sram", 0x404040, 0x202020, 0),
]
picture_parts.save(picture, layers, styles, image_path)
print(f"route_image: wrote {image_path}")
