"""KLayout technology file for the GDS of the final stage.

The kit's technology file writes the metal fill of the DEF (purpose FILL,
datatype 28) under layer names that its layer map does not hold, so the
fill shapes of the database were missing from the GDS. This copy adds the
kit's fill layers (met1 36/28, met2 41/28, met3 34/28, met4 51/28, met5
59/28) to the LEF/DEF layer map and changes nothing else.

    python3 flow/gds_tech.py KIT_LYT OUT_LYT
"""

import re
import sys

FILL_LAYERS = {"met1": "36/28", "met2": "41/28", "met3": "34/28", "met4": "51/28", "met5": "59/28"}


def main(argv):
    if len(argv) != 3:
        print("usage: gds_tech.py KIT_LYT OUT_LYT", file=sys.stderr)
        return 2
    text = open(argv[1]).read()
    maps = list(re.finditer(r"<layer-map>layer_map\((.*?)\)</layer-map>", text))
    lefdef = [m for m in maps if "met1.drawing" in m.group(1)]
    if len(lefdef) != 1:
        print(f"gds_tech: {len(lefdef)} LEF/DEF layer maps with met1.drawing in {argv[1]}, 1 expected",
              file=sys.stderr)
        return 1
    entries = lefdef[0].group(1)
    if ".FILL" in entries:
        print(f"gds_tech: {argv[1]} maps fill layers already", file=sys.stderr)
        return 1
    added = ";".join(f"'{metal}.FILL : {layer}'" for metal, layer in FILL_LAYERS.items())
    start, end = lefdef[0].span(1)
    text = text[:start] + entries + ";" + added + text[end:]
    with open(argv[2], "w") as out:
        out.write(text)
    print(f"gds_tech: wrote {argv[2]} with {len(FILL_LAYERS)} fill layers")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
