"""Picture of the global route's congestion map.

Reads the table that flow/congestion_map.tcl writes (one routing tile a
row: its box in um, its usage in percent, and whether it lies over an SRAM)
and draws each tile in the colour of its usage band. Tiles over the SRAMs,
whose blocked tracks the router counts as used, are drawn dark grey.
"""

import csv
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture as picture_parts  # noqa: E402

table_path = globals().get("table")
image_path = globals().get("image")
for name, value in (("table", table_path), ("image", image_path)):
    if not value:
        picture_parts.fail(f"congestion_image: missing -rd {name}")

# Usage bands in percent, and their colours
bands = [
    (0, 50, 0xf0f0f0),
    (50, 70, 0xa0d0ff),
    (70, 85, 0x40a040),
    (85, 95, 0xf0c000),
    (95, 100, 0xe06000),
    (100, 1e9, 0xc00000),
]

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("congestion")
layers = [picture.layer(10 + index, 0) for index in range(len(bands))]
sram_layer = picture.layer(30, 0)
sram_tiles = 0
counts = [0] * len(bands)
worst = 0.0
rows = 0
with open(table_path, newline="") as table:
    reader = csv.reader(table)
    header = next(reader, None)
    if header is None:
        picture_parts.fail(f"congestion_image: {table_path} is empty")
    for row in reader:
        if not row:
            continue
        try:
            x0, y0, x1, y1, value = (float(field) for field in row[:5])
            over_sram = int(row[7])
        except (ValueError, IndexError):
            picture_parts.fail(f"congestion_image: unparsed row {row}")
        if over_sram:
            canvas.shapes(sram_layer).insert(db.DBox(x0, y0, x1, y1))
            sram_tiles += 1
            continue
        rows += 1
        worst = max(worst, value)
        for index, (low, high, _colour) in enumerate(bands):
            if low <= value < high or (index == 0 and value < 0):
                canvas.shapes(layers[index]).insert(db.DBox(x0, y0, x1, y1))
                counts[index] += 1
                break
if rows == 0:
    picture_parts.fail(f"congestion_image: no tiles in {table_path}")
summary = ", ".join(
    f"{count} tiles at {low}-{high if high < 1e9 else 'over'} %"
    for (low, high, _colour), count in zip(bands, counts))
print(f"congestion_image: {rows} tiles outside the SRAMs, worst {worst:.1f} %; {summary}; {sram_tiles} over the SRAMs")

layers = {f"{low}-{high} %": layers[index] for index, (low, high, _colour) in enumerate(bands)}
layers["SRAM"] = sram_layer
styles = [(f"{low}-{high} %", colour, colour, 0) for low, high, colour in bands]
styles.append(("SRAM", 0x404040, 0x404040, 0))
picture_parts.save(picture, layers, styles, image_path)
print(f"congestion_image: wrote {image_path}")
