#!/usr/bin/env python3
import argparse
import random
import re
import sys

SWAPS = {
    "sky130_fd_sc_hd__nand2_1": "sky130_fd_sc_hd__nor2_1",
    "sky130_fd_sc_hd__nor2_1": "sky130_fd_sc_hd__nand2_1",
    "sky130_fd_sc_hd__a22o_1": "sky130_fd_sc_hd__o22a_1",
    "sky130_fd_sc_hd__o22a_1": "sky130_fd_sc_hd__a22o_1",
}
FLOP = re.compile(r"sky130_fd_sc_hd__s?df[a-z]*_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)


def instances(text):
    for statement in text.split(";\n"):
        match = INSTANCE.match(statement + ";")
        if match and match.group(1).startswith("sky130_"):
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            yield match.group(1), match.group(2), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flops", default="", help="start of the names of the flops to aim at")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--record", help="file that gets the name of the changed cell")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Functional loads only: the D pin of a flop, never the scan data pin
    flop_data = {}
    gates = []
    for cell, name, pins in instances(text):
        if FLOP.match(cell) and "D" in pins and name.lstrip("\\").startswith(args.flops):
            flop_data.setdefault(pins["D"], name)
        elif cell in SWAPS:
            inputs = [net for pin, net in pins.items() if pin not in ("X", "Y")]
            if len(set(inputs)) == len(inputs):
                gates.append((name, cell, pins.get("X") or pins.get("Y")))

    candidates = sorted((name, cell, flop_data[net]) for name, cell, net in gates if net in flop_data)
    if not candidates:
        sys.exit(f"no gate of {' '.join(SWAPS)} drives the D pin of a flop {args.flops}*")
    name, cell, flop = random.Random(args.seed).choice(candidates)

    pattern = re.compile(rf"^(\s*){cell}(\s+{re.escape(name)}\s*\()", re.M)
    text, count = pattern.subn(rf"\g<1>{SWAPS[cell]}\g<2>", text)
    if count != 1:
        sys.exit(f"{name}: found {count} times")

    with open(args.output, "w") as target:
        target.write(text)
    if args.record:
        with open(args.record, "w") as record:
            record.write(name.lstrip("\\") + "\n")
    print(f"planted fault: {name} changed from {cell} to {SWAPS[cell]} "
          f"(drives D of {flop}, seed {args.seed}, {len(candidates)} candidates)")


if __name__ == "__main__":
    main()
