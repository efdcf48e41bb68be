# GDS merge

import os
import re
import sys

import klayout.db as db

# Names of cells that the SRAM layouts leave empty on purpose
EMPTY_ALLOWED = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$"
)


def macro_masters(def_path):
    """Return the SRAM masters that the DEF places."""
    masters = set()
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+\S+\s+(RM_IHPSG13_\w+)", line)
            if match:
                masters.add(match.group(1))
    return sorted(masters)


def main():
    def_path, gds_path, top_name = sys.argv[1:4]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    masters = macro_masters(def_path)
    print(f"gds: {len(masters)} SRAM masters in {def_path}")

    # Read the DEF with every cell as an empty cell to be filled from GDS
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in masters]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {top_name}")
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    print(f"gds: read {def_path} with {len(placed)} distinct cells")

    # Fill the cells from the kit's cell and SRAM layouts
    sources = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    sources += [os.path.join(kit, "sg13g2_sram", "gds", master + ".gds") for master in masters]
    for source in sources:
        layout.read(source)
        print(f"gds: merged {source}")

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            cell.prune_cell()

    # Stop on a used cell that no layout filled
    empty = sorted(
        cell.name
        for cell in layout.each_cell()
        if cell.is_empty() and cell.name != top_name and not EMPTY_ALLOWED.match(cell.name)
    )
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}")
    if len(list(layout.top_cells())) != 1:
        sys.exit("gds: the layout has more than one top cell")

    layout.write(gds_path)
    print(f"gds: wrote {gds_path} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
