#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Pairs of a metal-only ECO's spare flops and the registers of the synthesized RTL.")
    parser.add_argument("spares", help="the ECO's spare report")
    parser.add_argument("synth", help="the synthesized netlist of the patched RTL")
    parser.add_argument("output")
    parser.add_argument("--unit", default="u_seq")
    args = parser.parse_args()

    registers = {}
    with open(args.synth) as netlist:
        for match in re.finditer(r"^\s*sky130_fd_sc_hd__\S+\s+\\(\S+)\s", netlist.read(), flags=re.M):
            name = match.group(1)
            base = re.sub(r"\$_[A-Z0-9_]+$", "", name)
            registers.setdefault(base, name)

    pairs = []
    with open(args.spares) as report:
        next(report)
        for line in report:
            words = line.split()
            if not words:
                break
            if len(words) < 5:
                sys.exit(f"{args.spares}: unparsed row: {line.rstrip()}")
            spare, master, purpose = words[0], words[1], words[4]
            if not master.startswith("sdfrtp"):
                continue
            register = f"{args.unit}.{purpose}"
            if register not in registers:
                sys.exit(f"{args.spares}: {spare} ({purpose}) has no register {register} in {args.synth}")
            pairs.append(f"{spare} {registers[register]}")
    if not pairs:
        sys.exit(f"{args.spares}: no spare flops")
    with open(args.output, "w") as out:
        out.write("\n".join(pairs) + "\n")
    print(f"{args.output}: {len(pairs)} spare flops paired")


if __name__ == "__main__":
    main()
