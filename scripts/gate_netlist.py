# Gate-level netlist reader for the own checks

import json
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIBS = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
PLATFORM_LIB = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lib")
MACRO_MASTERS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C"),
}


class CheckError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    return path


# List the cell and macro Liberty files of a corner
def liberty_files(corner):
    cells, macros = CORNERS[corner]
    files = [os.path.join(PLATFORM_LIB, cells + ".lib")]
    files += [os.path.join(KIT_LIBS, "sg13g2_sram", "lib", f"{master}_{macros}.lib") for master in MACRO_MASTERS]
    return [need_file(path, "Liberty file") for path in files]


# List the kit's simulation models of cells and macros
def kit_models():
    files = [
        os.path.join(KIT_LIBS, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(KIT_LIBS, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    ]
    files += [os.path.join(KIT_LIBS, "sg13g2_sram", "verilog", master + ".v") for master in MACRO_MASTERS]
    files += [
        os.path.join(KIT_LIBS, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(KIT_LIBS, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    ]
    return [need_file(path, "kit model") for path in files]


# Pick the netlist to check
# Without a 6_final.v the final netlist is the hand-off copy written from
# 6_final.odb, unless that copy is older than the database.
def default_netlist(flow=os.path.join("build", "flow"), top="acs"):
    final = os.path.join(flow, "6_final.v")
    handoff = os.path.join(flow, "handoff", top + ".v")
    database = os.path.join(flow, "6_final.odb")
    if os.path.isfile(final):
        return final, "final"
    if os.path.isfile(handoff) and os.path.isfile(database) and os.path.getmtime(handoff) >= os.path.getmtime(database):
        return handoff, "final"
    return os.path.join(flow, "3_place.v"), "placed"


# Find the parasitics written beside a netlist
def parasitics_for(netlist):
    folder, name = os.path.split(netlist)
    spef = os.path.join(folder, os.path.splitext(name)[0] + ".spef")
    return spef if os.path.isfile(spef) else None


# Find one corner's parasitics in a folder of the sign-off's extraction
def corner_parasitics(folder, corner):
    name = CORNERS[corner][0].replace("sg13g2_stdcell_", "") + ".spef"
    return need_file(os.path.join(folder, name), f"{corner} parasitics")


def read_design(description):
    with open(need_file(description, "design description")) as handle:
        return json.load(handle)


# Name the top module of a design description
def design_top(description):
    top = read_design(description).get("top")
    if not top:
        raise CheckError(f"{description} names no top module")
    return top


# List the testbench's defines as simulator options
def bench_defines(description):
    defines = read_design(description).get("bench", {}).get("defines", {})
    return [f"+define+{name}={value}" for name, value in sorted(defines.items())]


# List the defines of the own checks' harnesses
# The harnesses instantiate ACS_DUT, which names the design's top module, and
# take the bench's defines for the rest (ACS_TB_TWO_MACS gives 128 taps).
def harness_defines(description):
    return bench_defines(description) + [f"+define+ACS_DUT={design_top(description)}"]


# Fail when a netlist holds another module than the design's top
def check_top(module, top, path):
    if module != top:
        raise CheckError(f"{path} holds module {module}, but the design's top is {top}")


# Read a netlist's module name from its first lines
def netlist_module(path):
    with open(need_file(path, "netlist")) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+\\?(\S+?)\s*[(;#]", line)
            if found:
                return found.group(1)
    raise CheckError(f"{path} holds no module")


# List the RTL or the testbench files that a design description names
# Its file paths are relative to the project root, also for a changed copy of
# the design.
def design_files(description, part):
    design = read_design(description)
    names = design.get("files") if part == "rtl" else design.get("bench", {}).get("files")
    if not names:
        raise CheckError(f"{description} lists no {part} files")
    return [need_file(name, f"{part} file") for name in names]


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = None
        self.clock_pin = None
        self.clock_gate = False
        self.leakage_unit = None
        self.cell_leakage = None
        self.state_leakage = []
        self.leakage_supplies = set()

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


# Read cells, pin directions, functions, state elements and leakage from Liberty
# Leakage values stay text in the file's own unit, for the power check to read.
LIBERTY_ITEM = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;'
    r'|(\})'
    r'|(\w+)\s*\(([^)]*)\)\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(need_file(path, "Liberty file")) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        stack = []
        cell = None
        leakage_unit = None
        for item in LIBERTY_ITEM.finditer(text):
            if item.group(1):
                kind, name = item.group(1), item.group(2).strip().strip('"').strip()
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, LibertyCell(name))
                    cell.leakage_unit = leakage_unit
                elif cell is not None and len(stack) == 3 and kind in ("ff", "latch"):
                    cell.sequential = kind
            elif item.group(5):
                if not stack:
                    raise CheckError(f"unbalanced braces in {path}")
                stack.pop()
                if len(stack) < 2:
                    cell = None
            elif item.group(3) == "leakage_power_unit" and len(stack) == 1:
                leakage_unit = item.group(4).strip().strip('"').strip()
            elif item.group(3) and cell is not None:
                key, value = item.group(3), item.group(4).strip().strip('"').strip()
                depth = len(stack)
                kind, name = stack[-1]
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif depth == 2 and key == "cell_leakage_power":
                    cell.cell_leakage = value
                elif depth == 3 and kind == "leakage_power" and key == "value":
                    cell.state_leakage.append(value)
                elif depth == 3 and kind == "leakage_power" and key == "related_pg_pin":
                    cell.leakage_supplies.add(value)
                elif depth == 3 and kind in ("pin", "bus") and key == "direction":
                    cell.pins[name] = value
                elif depth == 3 and kind == "pin" and key == "function":
                    cell.functions[name] = value
                elif depth == 3 and kind in ("ff", "latch") and key in ("clocked_on", "enable"):
                    cell.clock_pin = value.strip("!'")
        if stack:
            raise CheckError(f"unbalanced braces in {path}")
    if not cells:
        raise CheckError("no cell found in the Liberty files")
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


# Read a flat structural netlist as written by the layout tools
class GateNetlist:
    def __init__(self, path, cells):
        self.path = need_file(path, "netlist")
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.module = None
        self._parse()
        self._connect()

    def _parse(self):
        # Drop comments, such as the header line that the layout tool writes
        with open(self.path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
            tokens = TOKEN.findall(re.sub(r"//[^\n]*", " ", text))
        position = 0
        count = len(tokens)
        statement = []
        while position < count:
            token = tokens[position]
            position += 1
            if token == ";":
                self._statement(statement)
                statement = []
            elif token == "endmodule":
                if statement:
                    raise CheckError(f"unfinished statement before endmodule: {' '.join(statement[:8])}")
                break
            else:
                statement.append(token)
        if self.module is None:
            raise CheckError(f"{self.path} holds no module")
        if not self.instances:
            raise CheckError(f"{self.path} holds no cell")

    def _range(self, tokens, index):
        if index < len(tokens) and tokens[index] == "[":
            msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
            return (msb, lsb), index + 5
        return None, index

    def _statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            self.module = clean(tokens[1])
        elif head in ("input", "output", "inout", "wire"):
            bits, index = self._range(tokens, 1)
            for name in tokens[index:]:
                if name == ",":
                    continue
                name = clean(name)
                self.widths[name] = bits
                if head != "wire":
                    self.ports[name] = (head, bits)
        elif head == "assign":
            split = tokens.index("=")
            left = self._expression(tokens[1:split])
            right = self._expression(tokens[split + 1:])
            if len(left) != len(right):
                raise CheckError(f"assign of unequal widths: {' '.join(tokens)}")
            for target, source in zip(left, right):
                self.alias[target] = source
        elif len(tokens) >= 3 and tokens[2] == "(":
            self._instance(tokens)
        else:
            raise CheckError(f"unparsed statement: {' '.join(tokens[:12])}")

    def _instance(self, tokens):
        cell, name = tokens[0], clean(tokens[1])
        if cell not in self.cells:
            raise CheckError(f"cell {cell} of {name} is in no Liberty file")
        instance = Instance(name, self.cells[cell])
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                instance.pins[pin] = self._expression(tokens[start:end])
                index = end + 1
            else:
                index += 1
        self.instances[name] = instance

    def _expression(self, tokens):
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                bits += [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
                index += 1
                continue
            name = clean(token)
            index += 1
            if index < len(tokens) and tokens[index] == "[":
                if tokens[index + 2] == ":":
                    msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                    index += 5
                else:
                    bits.append(f"{name}[{tokens[index + 1]}]")
                    index += 3
            elif self.widths.get(name):
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            else:
                bits.append(name)
        return bits

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise CheckError(f"assign loop at {net}")
        return net

    # Index drivers and loads of every net
    def _connect(self):
        self.drivers = {}
        self.loads = {}
        self.port_bits = {}
        for name, (direction, _) in self.ports.items():
            self.port_bits[name] = self._expression([name])
            for bit in self.port_bits[name]:
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(self.resolve(bit), []).append(("port", bit, 0))
        for instance in self.instances.values():
            directions = instance.cell.pins
            for pin, nets in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError(f"{instance.cell.name} has no pin {pin} ({instance.name})")
                for offset, net in enumerate(nets):
                    net = self.resolve(net)
                    if direction == "output":
                        if net in self.drivers:
                            raise CheckError(f"net {net} has two drivers")
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, offset))

    def net_of(self, instance, pin, offset=0):
        nets = instance.pins.get(pin)
        if not nets:
            return None
        return self.resolve(nets[offset])


# Return the input, output and inversion of a buffer or inverter
def is_buffer(cell):
    outputs = cell.outputs()
    inputs = cell.inputs()
    if cell.sequential or cell.clock_gate or len(outputs) != 1 or len(inputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return (inputs[0], outputs[0], False)
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'", f"({inputs[0]})'"):
        return (inputs[0], outputs[0], True)
    return None


# Trace a clock pin back to its port through buffers, inverters and clock gates
def trace_clock(netlist, net, cache):
    path = []
    gates = []
    while True:
        if net in cache:
            port, above = cache[net]
            result = (port, gates + above)
            break
        path.append((net, list(gates)))
        driver = netlist.drivers.get(net)
        if driver is None:
            result = (None, gates)
            break
        source, pin = driver
        if source == "port":
            result = (pin, gates)
            break
        cell = source.cell
        through = is_buffer(cell)
        if cell.clock_gate:
            gates = gates + [source.name]
            net = netlist.net_of(source, "CLK")
        elif through:
            net = netlist.net_of(source, through[0])
        else:
            result = (f"logic:{source.name}", gates)
            break
        if net is None:
            result = (None, gates)
            break
        if len(path) > 200:
            raise CheckError(f"clock trace from {path[0][0]} does not end")
    port, total = result
    for step_net, before in path:
        cache[step_net] = (port, total[len(before):])
    return port, total


# Spare cells
# Spares are placed for later metal-only changes. Their inputs are tied, but
# a flop's clock comes from the clock tree beside it, their outputs are open,
# and they are no part of the design's chains, gating or power ratios. Any
# cell named spare_* that breaks these rules is a fault.
SPARE_PREFIX = "spare_"
SPARE_REASON = "spare cells for metal-only changes: inputs tied, flops held in reset, on no chain"
SPARE_KINDS = (
    ("inverters", r"sg13g2_inv_\d+"),
    ("buffers", r"sg13g2_buf_\d+"),
    ("NAND2", r"sg13g2_nand2_\d+"),
    ("NOR2", r"sg13g2_nor2_\d+"),
    ("AND-OR", r"sg13g2_a2\d*oi?_\d+"),
    ("OR-AND", r"sg13g2_o2\d*ai?_\d+"),
    ("MUX2", r"sg13g2_mux2_\d+"),
    ("XOR2", r"sg13g2_xor2_\d+"),
    ("scan flops", r"sg13g2_sdfrbp_1"),
    ("clock gates", r"sg13g2_lgcp_1"),
    ("tie cells", r"sg13g2_tie(hi|lo)"),
)


def is_tie(cell):
    outputs = cell.outputs()
    return not cell.inputs() and len(outputs) == 1 and cell.functions.get(outputs[0], "").strip() in ("0", "1")


def spare_kind(cell):
    for kind, pattern in SPARE_KINDS:
        if re.fullmatch(pattern, cell.name):
            return kind
    return None


def describe_load(load, pin):
    return f"port {pin}" if load == "port" else f"{load.name} pin {pin}"


class Spares:
    def __init__(self):
        self.names = set()
        self.kinds = {}
        self.flops = []
        self.gates = []
        self.faults = []
        self.listed = False
        self.used = {}
        self.used_kinds = {}
        self.used_flops = []
        self.used_gates = []

    def __len__(self):
        return len(self.names)

    def summary(self):
        return ", ".join(f"{self.kinds[kind]} {kind}" for kind, _ in SPARE_KINDS if kind in self.kinds)

    def used_summary(self):
        return ", ".join(f"{self.used_kinds[kind]} {kind}" for kind, _ in SPARE_KINDS if kind in self.used_kinds)

    # Name the design register or net that a cell implements, for filing it under a unit
    def design_name(self, name):
        return self.used[name].implements if name in self.used else name


class UsedSpare:
    def __init__(self, name, master, cluster, implements, line):
        self.name = name
        self.master = master
        self.cluster = cluster
        self.implements = implements
        self.line = line


# Read the list of spares that a metal-only change took into use
# Lines that start with '#' are comments, blank lines are skipped, and every
# other line holds the instance, its cell, its cluster and the design register
# or net that it implements.
def read_spares_used(path):
    used = {}
    with open(need_file(path, "list of used spares")) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4:
                raise CheckError(f"{path} line {number} does not hold instance, cell, cluster and register: {text}")
            name, master, cluster, implements = fields
            if name in used:
                raise CheckError(f"{path} line {number} lists {name} a second time")
            used[name] = UsedSpare(name, master, cluster, implements, number)
    return used


# Report whether a spare cell is tied off: no output load, and every input but
# a flop's clock driven by a tie cell
def tied_off(netlist, instance):
    cell = instance.cell
    for pin in cell.outputs():
        net = netlist.net_of(instance, pin)
        if net and netlist.loads.get(net):
            return False
    for pin in cell.inputs():
        if cell.sequential and pin == cell.clock_pin:
            continue
        net = netlist.net_of(instance, pin)
        source, _ = netlist.drivers.get(net, (None, None)) if net else (None, None)
        if source is None or source == "port" or not is_tie(source.cell):
            return False
    return True


# Check a spare that the list of used spares names
def check_used_spare(netlist, spares, listed):
    name = listed.name
    where = f"line {listed.line} of the used list"
    instance = netlist.instances.get(name)
    if instance is None:
        spares.faults.append(f"{name} is listed as used ({where}), but the netlist has no such instance")
        return
    if not name.startswith(SPARE_PREFIX):
        spares.faults.append(f"{name} is listed as used ({where}), but it is not a spare cell")
        return
    cell = instance.cell
    if listed.master != cell.name:
        spares.faults.append(f"{name} is listed as a {listed.master} ({where}), but the netlist has a {cell.name}")
    if not re.fullmatch(r"spare_c\d+", listed.cluster) or not name.startswith(listed.cluster + "_"):
        spares.faults.append(f"{name} is listed in cluster {listed.cluster} ({where}), which is not its cluster")
    kind = spare_kind(cell)
    if kind is None:
        spares.faults.append(f"{name} is a {cell.name}, which is none of the spare kinds")
        return
    if tied_off(netlist, instance):
        spares.faults.append(f"{name} is listed as used ({where}), but its inputs are tied and its outputs open")
    spares.used[name] = listed
    spares.used_kinds[kind] = spares.used_kinds.get(kind, 0) + 1
    if cell.sequential:
        spares.used_flops.append(instance)
    if cell.clock_gate:
        spares.used_gates.append(instance)


# Find the spare cells and check that each unused one is tied and drives nothing
# With a list of used spares, the listed cells count as design cells and only
# the others are kept apart, and a spare that is connected to the design but
# missing from the list is named as such.
def find_spares(netlist, used=None):
    spares = Spares()
    clocks = {}
    every = {name for name in netlist.instances if name.startswith(SPARE_PREFIX)}
    unlisted = ""
    if used is not None:
        spares.listed = True
        unlisted = ", and the used list does not name it"
        for listed in used.values():
            check_used_spare(netlist, spares, listed)
    spares.names = every - set(used or ())
    for name in sorted(spares.names):
        instance = netlist.instances[name]
        cell = instance.cell
        kind = spare_kind(cell)
        if kind is None:
            spares.faults.append(f"{name} is a {cell.name}, which is none of the spare kinds")
            continue
        spares.kinds[kind] = spares.kinds.get(kind, 0) + 1
        if cell.sequential:
            spares.flops.append(instance)
        if cell.clock_gate:
            spares.gates.append(instance)

        # Check the outputs: a tie feeds spare inputs only, any other drives nothing
        for pin in cell.outputs():
            net = netlist.net_of(instance, pin)
            for load, load_pin, _ in netlist.loads.get(net, []) if net else []:
                if kind == "tie cells" and load != "port" and load.name in every:
                    continue
                spares.faults.append(f"{name} output {pin} drives {describe_load(load, load_pin)}{unlisted}")
        if kind == "tie cells":
            continue

        # Check that every input comes from a tie cell, but a flop's clock from a clock port
        for pin in cell.inputs():
            net = netlist.net_of(instance, pin)
            if cell.sequential and pin == cell.clock_pin and net is not None:
                port, _ = trace_clock(netlist, net, clocks)
                if port not in ("clk", "hclk"):
                    spares.faults.append(f"{name} clock {pin} traces to {port}, not to a clock port")
                continue
            source, source_pin = netlist.drivers.get(net, (None, None)) if net else (None, None)
            if net is None:
                spares.faults.append(f"{name} input {pin} is open")
            elif source is None:
                spares.faults.append(f"{name} input {pin} is on {net}, which no tie cell drives")
            elif source == "port" or not is_tie(source.cell):
                driver = f"port {source_pin}" if source == "port" else f"{source.name} ({source.cell.name})"
                spares.faults.append(f"{name} input {pin} is driven by {driver}, not by a tie cell{unlisted}")
    return spares


# Report the spares apart from the design's cells
# A netlist without spares prints nothing, so the released levels' logs stay
# as they were. The caller lists the faults with its misses.
def report_spares(tag, check, spares):
    if spares.listed:
        tag(f"{len(spares.used)} used spare cells counted as design cells: {spares.used_summary() or 'none'}")
        print(f"FIGURE {check}_used_spare_cells {len(spares.used)}")
        print(f"FIGURE {check}_used_spare_flops {len(spares.used_flops)}")
        print(f"FIGURE {check}_used_spare_clock_gates {len(spares.used_gates)}")
    if not spares and not spares.listed:
        return
    if spares:
        tag(f"{len(spares)} spare cells counted apart from the design ({SPARE_REASON}): {spares.summary()}")
    print(f"FIGURE {check}_spare_cells {len(spares)}")
    print(f"FIGURE {check}_spare_flops {len(spares.flops)}")
    print(f"FIGURE {check}_spare_clock_gates {len(spares.gates)}")
    if spares.faults:
        tag(f"{len(spares.faults)} spare faults, listed with the misses")


# Name a cell's unit by the first part of its path
def unit_of(name):
    head = name.split(".")[0]
    return head if "." in name else "(top)"


# Run a check, and fail it on any input that cannot be read
def main_guard(function):
    try:
        code = function()
    except CheckError as error:
        print(f"error: {error}", flush=True)
        code = 1
    sys.exit(code)
