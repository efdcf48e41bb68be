# Picture of the spares that engineering change 2 used and their new wires

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PIXELS = 1400
WIRE_WIDTH_UM = 4.0
SPARE_SIZE_UM = 14.0
LAYERS = {
    "outline": ((1, 0), 0x404040, False),
    "macro": ((2, 0), 0xc8c8c8, True),
    "unused": ((3, 0), 0x909090, True),
    "wire": ((4, 0), 0x1060d0, True),
    "used": ((5, 0), 0xe00000, True),
}


# Read a macro's size from the kit's abstract
def macro_size(master, sizes):
    if master not in sizes:
        path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", f"{master}.lef")
        width, height = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", open(path).read()).groups()
        sizes[master] = (float(width), float(height))
    return sizes[master]


# Read the die, the macros, the cells' places and the new nets' wires from the DEF
def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                                      text).groups()]
    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         components):
        places[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    wires = []
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for block in nets.split(";"):
        header = re.match(r"\s*-\s+(\S+)", block)
        if not header or not header.group(1).startswith("eco2_"):
            continue
        for segment in re.split(r"\bNEW\b|\+\s*ROUTED\b", block)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
            for start, end in zip(points, points[1:]):
                wires.append((start, end))
    return die, places, wires


def main():
    def_path, list_path, png_path = sys.argv[1:4]
    die, places, wires = read_def(def_path)
    used = set()
    for line in open(list_path):
        if line.strip() and not line.startswith("#"):
            used.add(line.split()[0])
    if not used or not wires:
        sys.exit(f"picture: {list_path} lists {len(used)} spares and {def_path} routes {len(wires)} new wire segments")

    # Draw the outline, macros, spares and wires on layers of their own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco2")
    layer = {name: layout.layer(*number) for name, (number, _, _) in LAYERS.items()}
    top.shapes(layer["outline"]).insert(db.DBox(*die))
    half = SPARE_SIZE_UM / 2
    sizes = {}
    for name, (master, x, y) in places.items():
        if master.startswith("RM_"):
            width, height = macro_size(master, sizes)
            top.shapes(layer["macro"]).insert(db.DBox(x, y, x + width, y + height))
        elif name.startswith("spare_c") and name.endswith("_flop"):
            kind = "used" if name in used else "unused"
            top.shapes(layer[kind]).insert(db.DBox(x - half, y - half, x + half, y + half))
    for name in used:
        if name in places and not name.endswith("_flop"):
            _, x, y = places[name]
            top.shapes(layer["used"]).insert(db.DBox(x - half / 2, y - half / 2, x + half / 2, y + half / 2))
    for start, end in wires:
        path = db.DPath([db.DPoint(*start), db.DPoint(*end)], WIRE_WIDTH_UM)
        top.shapes(layer["wire"]).insert(path)
    print(f"picture: {len(used)} used spares, {len(wires)} wire segments of the new nets")

    # Render the die
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, color, filled) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number[0]}/{number[1]}@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    window = db.DBox(*die).enlarged(20.0, 20.0)
    height = int(WIDTH_PIXELS * window.height() / window.width())
    view.zoom_box(window)
    view.save_image(png_path, WIDTH_PIXELS, height)
    print(f"picture: wrote {png_path} ({WIDTH_PIXELS} x {height})")


main()
