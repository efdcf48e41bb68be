# Routed layout picture

import os
import sys

import klayout.lay as lay

# Layers drawn, from the kit's layer properties
# Only the top cell's own shapes (the wires and the grid) are drawn, because
# the cells' and SRAMs' layers turn a picture of this size into a flat field.
DRAWN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
WIDTH_PIXELS = 900


def main():
    gds_path, png_path = sys.argv[1:3]
    properties_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout",
                                   "tech", "sg13g2.lyp")

    # Load the merged layout with the kit's colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds_path, True)
    view.set_config("inst-visible", "false")
    view.load_layer_props(properties_path)
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    top = view.cellview(index).cell
    print(f"picture: {top.name} from {gds_path}")

    # Hide every layer but the drawn ones
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        name = node.name.split(".")[0].split(" ")[0] if node.name else ""
        visible = name in DRAWN_LAYERS and node.source_datatype in (0, -1)
        node.visible = visible
        shown += visible
        iterator.next()
    print(f"picture: {shown} layers shown")

    # Draw the whole die
    box = top.dbbox()
    height = int(WIDTH_PIXELS * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(png_path, WIDTH_PIXELS, height)
    print(f"picture: wrote {png_path} ({WIDTH_PIXELS} x {height})")


main()
