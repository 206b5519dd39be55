"""Shared parts of the layout pictures drawn with KLayout.

read_def_argument takes the arguments of klayout -rd, reads the DEF and
starts an empty picture of its size. read_def reads a DEF with the technology, cell and SRAM abstracts, cells
drawn from their LEF outlines since no GDS is read. save colours the
layers of a picture and writes it as an image.
"""

import sys

import klayout.db as db
import klayout.lay as lay


def read_def(def_path, lef_paths, special_suffix=None):
    options = db.LoadLayoutOptions()
    if special_suffix:
        options.lefdef_config.special_routing_suffix = special_suffix
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.cell_outline_layer = "OUTLINE (236/0)"
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def save(picture, layers, styles, image_path, width=3000, height=800):
    """styles: (name, fill colour, frame colour, dither pattern), drawn in order."""
    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.clear_layers()
    for name, fill, frame, dither in styles:
        node = lay.LayerPropertiesNode()
        info = picture.get_info(layers[name])
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, width, height)


def fail(message):
    """Stop with an error. KLayout ends with status 0 on sys.exit(text), so
    the text goes to stderr and the status is given as a number."""
    print(message, file=sys.stderr)
    sys.exit(1)


def read_def_argument(variables, tool, special_suffix=None):
    """The DEF, image and LEF arguments of klayout -rd, the DEF read."""
    def_path = variables.get("def_file")
    image_path = variables.get("image")
    lef_paths = variables.get("lefs", "").split()
    for name, value in (("def_file", def_path), ("image", image_path), ("lefs", lef_paths)):
        if not value:
            fail(f"{tool}: missing -rd {name}")
    layout = read_def(def_path, lef_paths, special_suffix)
    top = layout.top_cell()
    print(f"{tool}: read {def_path}, top cell {top.name}")
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    return layout, top, picture, canvas, image_path
