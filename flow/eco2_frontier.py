#!/usr/bin/env python3
# Stall taps of engineering change 2

import argparse
import collections
import itertools
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO"}
SIDE_PINS = {"SCD", "SCE", "CLK", "RESET_B", "SET_B"}
SEQUENTIAL = ("sdfr", "dfrb", "dllr", "lgcp", "dlhq")
OUTPUT_PORTS = re.compile(r"^(host_ack|mbist_done|mbist_fail|host_rdata|out_i|out_q|out_valid|scan_out)\b")


def tag(text):
    print(f"eco2_frontier: {text}", flush=True)


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT"))


def is_sequential(cell):
    return cell.startswith("RM_") or any(kind in cell for kind in SEQUENTIAL)


# Read each cell's output functions from the Liberty file
def read_functions(path):
    text = open(path).read()
    functions = {}
    cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
    for index, match in enumerate(cells):
        end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        body = text[match.end():end]
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
            if function and re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                expression = function.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                expression = expression.replace("^", " != ")
                expression = re.sub(r"\b([A-Z]\w*)\b", lambda name: f"v['{name.group(1)}']", expression).strip()
                functions.setdefault(match.group(1), {})[pin.group(1)] = compile(expression, match.group(1), "eval")
    return functions


# Read the instances and their connections
def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise SystemExit(f"eco2_frontier: no instance read from {path}")
    return instances


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if is_output(pin):
                    self.driver[net] = (name, cell, pin)
                elif pin not in SIDE_PINS:
                    self.loads[net].append((name, cell, pin))

    def outputs(self, name):
        return [net for pin, net in self.instances[name][1].items() if is_output(pin)]

    def register_output(self, pattern):
        found = [pins["Q"] for name, (cell, pins) in self.instances.items()
                 if re.search(pattern, name) and is_sequential(cell) and "Q" in pins]
        if len(found) != 1:
            raise SystemExit(f"eco2_frontier: {len(found)} registers match {pattern}")
        return found[0]


# Take a monitor register as part of the frame logic
# The publish, the clock request and the side registers with their gates keep
# the restart, since a stall must leave SIDE_UPPER and SIDE_LOWER as they are.
def frame_register(name):
    if not name.startswith("u_mon."):
        return False
    if re.match(r"^u_mon\.(publish|clock_request)", name):
        return False
    return not re.match(r"^u_mon\.g_result\[\d\]\.(upper_q|lower_q|u_cg_side)", name)


def main():
    parser = argparse.ArgumentParser(description="Find where a path's stall enters the monitor's frame logic")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    netlist = Netlist(read_netlist(arguments.netlist))
    tag(f"{len(netlist.instances)} instances in {arguments.netlist}")

    # Classify each net by the registers it reaches: frame logic, or anything else
    reach_of = {}

    def reach(net):
        if net in reach_of:
            return reach_of[net]
        reach_of[net] = (False, False)
        frame = False
        other = bool(OUTPUT_PORTS.match(net))
        for name, cell, _ in netlist.loads[net]:
            if is_sequential(cell):
                frame |= frame_register(name)
                other |= not frame_register(name)
            else:
                for out in netlist.outputs(name):
                    out_frame, out_other = reach(out)
                    frame |= out_frame
                    other |= out_other
        reach_of[net] = (frame, other)
        return reach_of[net]

    def support(net, found):
        source = netlist.driver.get(net)
        if source is None or is_sequential(source[1]):
            found.add(net)
            return
        for pin, input_net in netlist.instances[source[0]][1].items():
            if not is_output(pin):
                support(input_net, found)

    def value(net, known, cache):
        if net in known:
            return known[net]
        if net not in cache:
            name, cell, pin = netlist.driver[net]
            inputs = {input_pin: value(input_net, known, cache)
                      for input_pin, input_net in netlist.instances[name][1].items() if not is_output(input_pin)}
            cache[net] = bool(eval(functions[cell][pin], {}, {"v": inputs}))
        return cache[net]

    rows = []
    for path in range(4):
        restart = netlist.register_output(rf"^u_path{path}\.restart_q\b")
        enable = netlist.register_output(rf"^u_regs\.path_enable\[{path}\]")
        sample = netlist.register_output(rf"^u_path{path}\.sample_valid_q\b")

        # Collect the gates after the restart and the enable bit
        gates = set()
        queue = [restart, enable]
        while queue:
            net = queue.pop()
            for name, cell, _ in netlist.loads[net]:
                if not is_sequential(cell) and name not in gates:
                    gates.add(name)
                    queue.extend(netlist.outputs(name))

        # Find the frame-only loads of nets that also serve other logic
        taps = collections.defaultdict(list)
        for net in [restart, enable] + sorted(out for gate in gates for out in netlist.outputs(gate)):
            frame, other = reach(net)
            if net not in (restart, enable) and frame and not other:
                continue
            for name, cell, pin in netlist.loads[net]:
                if is_sequential(cell):
                    if frame_register(name):
                        taps[net].append((name, pin))
                elif all(reach(out)[0] and not reach(out)[1] for out in netlist.outputs(name)):
                    taps[net].append((name, pin))

        # Decide each tap's change from the stall of its path
        # A stall acts on the frame logic as a restart with the enable bit clear,
        # and never comes with a sample of its path.
        for net in sorted(taps):
            inputs = set()
            support(net, inputs)
            inputs = sorted(inputs)
            if len(inputs) > 14:
                raise SystemExit(f"eco2_frontier: path {path}: {net} depends on {len(inputs)} signals")
            stalled_values = set()
            changed = False
            for bits in itertools.product([False, True], repeat=len(inputs)):
                known = dict(zip(inputs, bits))
                if known.get(sample):
                    continue
                before = value(net, known, {})
                known.update({signal: level for signal, level in ((restart, True), (enable, False)) if signal in known})
                after = value(net, known, {})
                stalled_values.add(after)
                changed |= after != before
            if not changed:
                tag(f"path {path}: {net} is the same under a stall")
                continue
            if len(stalled_values) != 1:
                raise SystemExit(f"eco2_frontier: path {path}: {net} takes no constant value under a stall")
            kind = "or_stall" if stalled_values == {True} else "and_not_stall"
            loads = taps[net]

            for name, pin in loads:
                rows.append((path, net, kind, name, pin))
            tag(f"path {path}: {net} becomes {kind} for {len(loads)} loads")

    # Find a net that is high exactly when a path's frame state is idle
    # The change can read it in place of three gates of its own.
    for path in range(4):
        bits = [netlist.register_output(rf"^u_mon\.frame_state\[{3 * path + bit}\]") for bit in range(3)]
        found = set()
        queue = list(bits)
        for _ in range(3):
            following = []
            for net in queue:
                for name, cell, _ in netlist.loads[net]:
                    if not is_sequential(cell):
                        for out in netlist.outputs(name):
                            if out not in found:
                                found.add(out)
                                following.append(out)
            queue = following
        for net in sorted(found):
            inputs = set()
            support(net, inputs)
            if not inputs <= set(bits) or len(netlist.loads[net]) >= 8:
                continue
            truth = [value(net, dict(zip(bits, levels)), {}) for levels in itertools.product([False, True], repeat=3)]
            if truth == [not any(levels) for levels in itertools.product([False, True], repeat=3)]:
                rows.append((path, net, "idle_state", "-", "-"))
                tag(f"path {path}: {net} is high while the frame state is idle")
                break

    with open(arguments.out, "w") as handle:
        handle.write("# path net kind load pin (written by flow/eco2_frontier.py)\n")
        for row in rows:
            handle.write(" ".join(str(field).lstrip("\\") for field in row) + "\n")
    tag(f"{len(rows)} loads in {len({(row[0], row[1]) for row in rows})} taps written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
