# Picture of the placed cells coloured by unit

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Units by instance name, first match wins
UNITS = [
    ("mac0", "MAC 0", r"u_engine\.u_mac0\."),
    ("mac1", "MAC 1", r"u_engine\.u_mac1\."),
    ("coef", "coefficient bank", r"u_engine\.u_coef_bank\."),
    ("hist", "history bank", r"u_engine\.u_hist_bank\."),
    ("engine", "rest of the engine", r"u_engine\."),
    ("track", "tracker", r"u_track\."),
    ("mon", "monitor", r"u_mon\."),
    ("ctrl", "controllers", r"u_ctrl\d+\."),
    ("host", "host side", r"(u_host|u_regs|u_rst_host)\."),
    ("path", "sample paths", r"u_path\d+\."),
    ("bist", "memory BIST", r"u_mbist\."),
    ("clock", "clock tree and root gates", r"u_cg_\w+\."),
]

# Groups in legend order, with colours
GROUPS = [
    ("mac0", "MAC 0", 0x1c4fd6),
    ("select0", "MAC 0 select", 0x002080),
    ("mac1", "MAC 1", 0xe8590c),
    ("select1", "MAC 1 select", 0x802000),
    ("select01", "select of both MACs", 0xc9a800),
    ("coef", "coefficient bank", 0x2f9e44),
    ("hist", "history bank", 0xa9e34b),
    ("engine", "rest of the engine", 0x22b8cf),
    ("track", "tracker", 0xe03131),
    ("mon", "monitor", 0x7950f2),
    ("ctrl", "controllers", 0x8d5a2b),
    ("host", "host side", 0xf06595),
    ("path", "sample paths", 0xfcc419),
    ("bist", "memory BIST", 0x087f5b),
    ("clock", "clock tree and root gates", 0x495057),
    ("other", "top level and mixed loads", 0xadb5bd),
    ("fill", "fill", 0xe9ecef),
]
MACRO_FILL = 0xf1f3f5
MACRO_FRAME = 0x495057
INK = 0x000000

# Operand registers of each MAC, where its select logic ends
OPERAND_REGISTERS = r"u_engine\.u_mac(\d)\.(coef|sample)_(re|im)_q\["

WIDTH_PIXELS = 1200
TEXT_UM = 27.0
MACRO_TEXT_UM = 26.0
PIN_TEXT_UM = 22.0
LEGEND_COLUMNS = 3
SMEAR_UM = 0.8


def fail(text):
    print(f"picture_units: FAIL {text}")
    sys.exit(1)


# Read size, class and pin directions of each master
def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "class": "", "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                master["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                master["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif master is not None and words[1] in masters and masters[words[1]] is master:
                    master = None


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        fail(f"DEF has no {name} section")
    return text[start.end():end.start()]


def unescape(name):
    return name.replace("\\", "")


# Read die, cells, pins and nets of the DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not design or not units or not die:
        fail(f"{path} gives no DESIGN, UNITS or rectangular DIEAREA")
    placed = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")

    cells = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        found = placed.search(statement)
        if not found:
            fail(f"component {words[1]} is not placed")
        cells[unescape(words[1])] = {"master": words[2], "x": int(found.group(1)), "y": int(found.group(2)),
                                     "orient": found.group(3)}

    pins = {}
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "+ SPECIAL" in statement:
            continue
        found = placed.search(statement)
        net = re.search(r"\+ NET (\S+)", statement)
        if not found or not net:
            fail(f"pin {words[1]} is not placed")
        pins[unescape(words[1])] = {"net": unescape(net.group(1)), "x": int(found.group(1)), "y": int(found.group(2))}

    nets = {}
    connection = re.compile(r"\( (\S+) (\S+) \)")
    for statement in section(text, "NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split("+", 1)
        terminals = [(unescape(instance), unescape(pin)) for instance, pin in connection.findall(head[0])]
        clock = len(head) > 1 and re.search(r"\+ USE CLOCK\b", statement) is not None
        nets[unescape(words[1])] = {"terminals": terminals, "clock": clock}
    scale = int(units.group(1))
    return design.group(1), scale, tuple(int(value) for value in die.groups()), cells, pins, nets


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF's cells coloured by unit")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    arguments = parser.parse_args()

    # Read the masters of the cells and of the SRAMs
    masters = {}
    platform_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")
    read_lef(platform_lef, masters)
    design, scale, die, cells, pins, nets = read_def(arguments.def_file)
    print(f"picture_units: {design} from {arguments.def_file}, {len(cells)} components, {len(nets)} nets")
    for master in sorted({cell["master"] for cell in cells.values()} - set(masters)):
        sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", master + ".lef")
        if not os.path.exists(sram_lef):
            fail(f"no LEF for master {master}")
        read_lef(sram_lef, masters)

    # Sort the cells by kind
    macros = []
    standard = []
    for name, cell in cells.items():
        kind = masters[cell["master"]]["class"]
        if kind.startswith("BLOCK"):
            macros.append(name)
        elif kind.startswith("CORE"):
            standard.append(name)
        else:
            fail(f"{name} has master class {kind}")

    def signal_pins(name, direction):
        return [pin for pin, info in masters[cells[name]["master"]]["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    # The kit names the clock pin of every flop, latch and clock gate CLK, GATE or GATE_N
    def sequential(name):
        return bool({"CLK", "GATE", "GATE_N"} & set(masters[cells[name]["master"]]["pins"]))

    def repeater(name):
        return "." not in name and len(signal_pins(name, "INPUT")) == 1 and len(signal_pins(name, "OUTPUT")) == 1 \
            and not sequential(name)

    # Find each terminal's net, each net's driver and each cell's output nets
    terminal_net = {}
    driver = {}
    outputs = defaultdict(list)
    for net_name, net in nets.items():
        for instance, pin in net["terminals"]:
            terminal_net[(instance, pin)] = net_name
            if instance == "PIN":
                continue
            if instance not in cells:
                fail(f"net {net_name} names unknown instance {instance}")
            info = masters[cells[instance]["master"]]["pins"].get(pin)
            if info is None:
                fail(f"net {net_name} names unknown pin {instance}/{pin}")
            if info["direction"] == "OUTPUT":
                driver[net_name] = instance
                outputs[instance].append(net_name)

    # Group the cells and macros by instance name
    group = {}
    patterns = [(key, re.compile(pattern)) for key, _, pattern in UNITS]
    for name in standard + macros:
        if masters[cells[name]["master"]]["class"].startswith("CORE SPACER"):
            group[name] = "fill"
            continue
        for key, pattern in patterns:
            if pattern.match(name):
                group[name] = key
                break
    for key, label, _ in UNITS:
        if key != "clock" and key not in group.values():
            fail(f"no cell matches the {label}")

    # Put the flow's clock buffers into the clock tree
    for name in standard:
        if name not in group and any(nets[net]["clock"] for net in outputs[name]):
            group[name] = "clock"

    # Trace the data input of each MAC's operand registers back to registers and macros
    # Synthesis names most of the select multiplexers inside the MAC that they
    # feed, so the trace takes logic of the MAC, of the engine and the flow's
    # buffers, and stops at the banks' read registers and the pipeline registers.
    def traceable(name, mac):
        if name is None or sequential(name):
            return False
        return group.get(name) in (mac, "engine") or (name not in group and repeater(name))

    cones = {}
    operand = re.compile(OPERAND_REGISTERS)
    for mac in ("mac0", "mac1"):
        registers = [name for name in standard
                     if group.get(name) == mac and operand.match(name) and sequential(name)]
        if not registers:
            fail(f"no operand register of {mac} found")
        cone = set()
        stack = [driver.get(terminal_net.get((name, "D"))) for name in registers]
        while stack:
            name = stack.pop()
            if name in cone or not traceable(name, mac):
                continue
            cone.add(name)
            stack.extend(driver.get(terminal_net.get((name, pin))) for pin in signal_pins(name, "INPUT"))
        if not cone:
            fail(f"no select logic found in front of {mac}")
        print(f"picture_units: {mac} select traced from {len(registers)} operand registers, {len(cone)} cells")
        cones[mac] = cone
    for name in cones["mac0"] | cones["mac1"]:
        if name in cones["mac0"] and name in cones["mac1"]:
            group[name] = "select01"
        else:
            group[name] = "select0" if name in cones["mac0"] else "select1"

    # Give the other buffers and inverters without a unit name the unit that they drive, where that is one unit
    # A port or a cell of the top level among the loads makes it top level.
    by_load = set()
    pending = [name for name in standard if name not in group and repeater(name)]
    changed = True
    while pending and changed:
        changed = False
        waiting = []
        for name in pending:
            found = set()
            unresolved = False
            for net in outputs[name]:
                for instance, pin in nets[net]["terminals"]:
                    if instance == name:
                        continue
                    if instance == "PIN":
                        found.add("other")
                    elif instance in group:
                        found.add(group[instance])
                    elif instance in cells and repeater(instance):
                        unresolved = True
                    else:
                        found.add("other")
            if unresolved and len(found) <= 1:
                waiting.append(name)
                continue
            group[name] = found.pop() if len(found) == 1 else "other"
            if group[name] != "other":
                by_load.add(name)
            changed = True
        pending = waiting
    for name in standard:
        group.setdefault(name, "other")

    # Measure each group
    def size_um(name):
        width, height = masters[cells[name]["master"]]["size"]
        if cells[name]["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return width, height

    counts = defaultdict(int)
    buffers = defaultdict(int)
    areas = defaultdict(float)
    moments = defaultdict(lambda: [0.0, 0.0])
    for name in standard:
        width, height = size_um(name)
        key = group[name]
        counts[key] += 1
        areas[key] += width * height
        buffers[key] += repeater(name)
        moments[key][0] += (cells[name]["x"] / scale + width / 2) * width * height
        moments[key][1] += (cells[name]["y"] / scale + height / 2) * width * height
    logic_area = sum(area for key, area in areas.items() if key != "fill")
    print(f"picture_units: {'group':<36} {'cells':>7} {'buffers':>8} {'area um2':>11} {'share':>7} {'centre um':>14}")
    for key, label, _ in GROUPS:
        if counts[key] == 0:
            continue
        share = f"{100 * areas[key] / logic_area:6.1f}%" if key != "fill" else "      -"
        centre = f"{moments[key][0] / areas[key]:6.0f} {moments[key][1] / areas[key]:6.0f}"
        print(f"picture_units: {label:<36} {counts[key]:>7} {buffers[key]:>8} {areas[key]:>11.0f} {share} {centre:>14}")
    buffer_total = sum(count for key, count in buffers.items() if key != "fill")
    macro_area = sum(size_um(name)[0] * size_um(name)[1] for name in macros)
    print(f"picture_units: {'standard cells, fill excluded':<36} {len(standard) - counts['fill']:>7} "
          f"{buffer_total:>8} {logic_area:>11.0f}")
    print(f"picture_units: {'SRAM macros':<36} {len(macros):>7} {'':>8} {macro_area:>11.0f}")
    print(f"picture_units: {len(by_load)} buffers and inverters without a unit name take the unit that they drive")

    # Put every group, the macros, the die and the labels on layers of their own
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell(design)
    layers = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(GROUPS)}
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    ink_layer = layout.layer(102, 0)
    um = scale

    # Widen each group's cells a little, because at 60% utilization and this scale they leave stripes
    regions = defaultdict(db.Region)
    for name in standard:
        width, height = size_um(name)
        x, y = cells[name]["x"], cells[name]["y"]
        regions[group[name]].insert(db.Box(x, y, x + round(width * um), y + round(height * um)))
    for key, region in regions.items():
        top.shapes(layers[key]).insert(region.sized(round(SMEAR_UM * um)) if key != "fill" else region.merged())

    generator = db.TextGenerator.default_generator()
    unit_height = generator.text("X", layout.dbu, 1.0).bbox().height() * layout.dbu

    def write(text, x, y, height_um, anchor="left"):
        region = generator.text(text, layout.dbu, height_um / unit_height)
        box = region.bbox()
        shift_x = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[anchor]
        region.move(x + shift_x - box.left, y - box.bottom)
        top.shapes(ink_layer).insert(region)
        return region.bbox()

    def text_width(text, height_um):
        return generator.text(text, layout.dbu, height_um / unit_height).bbox().width()

    # Outline and label the macros by their place in the hierarchy
    for name in macros:
        width, height = size_um(name)
        x, y = cells[name]["x"], cells[name]["y"]
        top.shapes(macro_layer).insert(db.Box(x, y, x + round(width * um), y + round(height * um)))
        parts = [part for part in name.split(".") if part != "u_mem"]
        leaf = re.match(r"g_\w+\[(\d+)\]$", parts[-1])
        if leaf:
            label = f"{parts[-2].removeprefix('u_').removesuffix('_bank')} {leaf.group(1)}"
        else:
            label = parts[-1].removeprefix("u_")
        write(label, x + round(width * um / 2), y + round((height - MACRO_TEXT_UM) * um / 2), MACRO_TEXT_UM, "centre")

    x_low, y_low, x_high, y_high = die
    top.shapes(die_layer).insert(db.Box(x_low, y_low, x_high, y_high))

    # Mark the signal pins and name them in groups along each edge
    tick = round(12 * um)
    sides = defaultdict(list)
    for name, pin in pins.items():
        x, y = pin["x"], pin["y"]
        distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        side = min(distances, key=distances.get)
        along = y if side in ("west", "east") else x
        sides[side].append((along, name))
        box = {"west": db.Box(x_low - tick, y - tick // 4, x_low, y + tick // 4),
               "east": db.Box(x_high, y - tick // 4, x_high + tick, y + tick // 4),
               "south": db.Box(x - tick // 4, y_low - tick, x + tick // 4, y_low),
               "north": db.Box(x - tick // 4, y_high, x + tick // 4, y_high + tick)}[side]
        top.shapes(ink_layer).insert(box)

    # Name a group of ports by their common prefix
    def stems(names):
        bases = []
        for name in names:
            base = name.split("[")[0]
            if base not in bases:
                bases.append(base)
        prefixes = defaultdict(list)
        for base in bases:
            prefixes[base.split("_")[0]].append(base)
        return [found[0] if len(found) == 1 else prefix + "_*" for prefix, found in prefixes.items()]

    gap = 60 * um
    line = round(PIN_TEXT_UM * 1.4 * um)
    for side, entries in sides.items():
        previous = None
        entries.sort()
        clusters = [[entries[0]]]
        for entry in entries[1:]:
            if entry[0] - clusters[-1][-1][0] > gap:
                clusters.append([])
            clusters[-1].append(entry)
        for cluster in clusters:
            text = " ".join(stems([name for _, name in cluster]))
            middle = (cluster[0][0] + cluster[-1][0]) // 2
            if side == "west":
                write(text, x_low - 2 * tick, middle - round(PIN_TEXT_UM * um / 2), PIN_TEXT_UM, "right")
            elif side == "east":
                write(text, x_high + 2 * tick, middle - round(PIN_TEXT_UM * um / 2), PIN_TEXT_UM)
            else:
                # Move a label a line away from the edge where it would run into the one before
                step = 0
                if previous and middle - text_width(text, PIN_TEXT_UM) // 2 < previous[0]:
                    step = previous[1] + 1
                if side == "south":
                    y = y_low - 2 * tick - round(PIN_TEXT_UM * um) - step * line
                else:
                    y = y_high + 2 * tick + step * line
                box = write(text, middle, y, PIN_TEXT_UM, "centre")
                previous = (box.right + round(PIN_TEXT_UM * um), step)

    # Title above the die and legend below it
    size = f"{(x_high - x_low) / scale:,.2f} x {(y_high - y_low) / scale:,.2f} um"
    title = f"{design}: {os.path.basename(arguments.def_file)}, die {size}, standard cells by unit, north up"
    write(title, x_low, y_high + round(3 * TEXT_UM * um), TEXT_UM)
    entries = [(layers[key], f"{label}  {counts[key]:,}") for key, label, _ in GROUPS if counts[key]]
    entries.append((macro_layer, f"SRAM macro  {len(macros)}"))
    rows = -(-len(entries) // LEGEND_COLUMNS)
    row_height = round(1.6 * TEXT_UM * um)
    swatch = db.Box(0, 0, round(1.6 * TEXT_UM * um), round(TEXT_UM * um))
    x = x_low
    legend_top = y_low - round(5 * PIN_TEXT_UM * um)
    for column in range(LEGEND_COLUMNS):
        widest = 0
        for row, (layer, text) in enumerate(entries[column * rows:(column + 1) * rows]):
            y = legend_top - (row + 1) * row_height
            top.shapes(layer).insert(swatch.moved(x, y))
            widest = max(widest, write(text, x + round(2.2 * TEXT_UM * um), y, TEXT_UM).width())
        x += widest + round(4.2 * TEXT_UM * um)

    # Draw the layers, solid except for the die, with the later ones on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def show(layer, fill, frame, pattern, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    # Draw the selects last, because the MACs' widened cells would hide them
    order = [key for key, _, _ in reversed(GROUPS) if not key.startswith("select")]
    order += [key for key, _, _ in GROUPS if key.startswith("select")]
    colours = {key: colour for key, _, colour in GROUPS}
    for key in order:
        show(layers[key], colours[key], colours[key] if key != "fill" else 0xced4da, 0)
    show(macro_layer, MACRO_FILL, MACRO_FRAME, 0, 2)
    show(die_layer, INK, INK, 1, 2)
    show(ink_layer, INK, INK, 0)
    view.max_hier_levels = 1

    # Fit the die, pins, title and legend into the picture
    window = top.dbbox().enlarged(40.0, 40.0)
    height = int(WIDTH_PIXELS * window.height() / window.width())
    view.zoom_box(window)
    view.save_image_with_options(arguments.png_file, WIDTH_PIXELS, height, 0, 2, 0, window, False)
    print(f"picture_units: wrote {arguments.png_file} ({WIDTH_PIXELS} x {height})")


main()
