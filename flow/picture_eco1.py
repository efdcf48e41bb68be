# Picture of the cells that engineering change 1 added

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

DRAWN_LAYERS = {"Metal4", "Metal5"}
MARK_LAYER = (250, 0)
MARGIN_UM = 12.0
WIDTH_PIXELS = 900


# Read the new cells' masters and places from the DEF
def added_cells(def_path):
    cells = []
    scale = 1000.0
    with open(def_path) as handle:
        for line in handle:
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
            found = re.match(r"\s*-\s+(eco1_\S+)\s+(\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if found:
                name, master, x, y, orient = found.groups()
                cells.append((name, master, int(x) / scale, int(y) / scale))
    return cells


def main():
    gds_path, def_path, png_path = sys.argv[1:4]
    properties_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout",
                                   "tech", "sg13g2.lyp")
    cells = added_cells(def_path)
    if not cells:
        sys.exit(f"picture: {def_path} places no eco1_ cell")

    # Load the layout and mark each new cell on a layer of its own
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds_path, True)
    view.set_config("inst-visible", "false")
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    mark = layout.layer(*MARK_LAYER)
    boxes = []
    for name, master, x, y in cells:
        size = layout.cell(master).dbbox()
        box = db.DBox(x, y, x + size.width(), y + size.height())
        top.shapes(mark).insert(box)
        boxes.append(box)
    print(f"picture: {len(cells)} new cells in {def_path}")

    # Show the lower metals and the marks
    view.load_layer_props(properties_path)
    view.add_missing_layers()
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        name = node.name.split(".")[0].split(" ")[0] if node.name else ""
        if (node.source_layer, node.source_datatype) == MARK_LAYER:
            node.visible = True
            node.fill_color = 0xe00000
            node.frame_color = 0xe00000
            node.dither_pattern = 0
        else:
            node.visible = name in DRAWN_LAYERS and node.source_datatype in (0, -1)
        iterator.next()

    # Zoom to the new cells
    window = boxes[0]
    for box in boxes[1:]:
        window = window + box
    window = window.enlarged(MARGIN_UM, MARGIN_UM)
    height = int(WIDTH_PIXELS * window.height() / window.width())
    view.zoom_box(window)
    view.save_image(png_path, WIDTH_PIXELS, height)
    print(f"picture: wrote {png_path} ({WIDTH_PIXELS} x {height}), window {window}")


main()
