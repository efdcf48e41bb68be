#!/usr/bin/env python3
# Spare names for the change's registers

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Give the synthesized registers of the change their spare flops' names")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--spares", required=True, help="list of used spares written by the change's stage")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the flops of the list with the registers they hold
    renames = {}
    with open(arguments.spares) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"eco2_names: {arguments.spares}:{number} has {len(fields)} fields")
            instance, master, _, function = fields
            if "sdfrbp" in master:
                renames[function] = instance
    if not renames:
        raise SystemExit(f"eco2_names: {arguments.spares} lists no flop")

    # Rename each register instance once
    text = open(arguments.netlist).read()
    for register, instance in sorted(renames.items()):
        pattern = re.compile(r"^(\s*sg13g2_\w+\s+)\\" + re.escape(register) + r"\$\S*(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + instance + match.group(2), text)
        if count != 1:
            raise SystemExit(f"eco2_names: {count} instances of {register} in {arguments.netlist}")
        print(f"eco2_names: {register} is {instance}")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"eco2_names: {len(renames)} registers renamed in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
