#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    open_paren = header.index("(")
    names = [name.strip() for name in header[open_paren + 1:].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not in the module header: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = header[:open_paren + 1] + ",\n    ".join(kept)
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)};",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration for {port}")
    return header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--rename", help="file of 'OLD NEW' instance names, one pair a line")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        sys.exit(f"{args.netlist}: expected exactly one module")

    text = drop_ports(text, args.remove_port)

    # Renamed instances help the checker pair registers; it believes nothing
    # in a name.
    renamed = 0
    if args.rename:
        with open(args.rename) as pairs:
            for number, line in enumerate(pairs, 1):
                words = line.split()
                if len(words) != 2:
                    sys.exit(f"{args.rename}:{number}: expected OLD NEW")
                old, new = words
                escaped = new if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", new) else f"\\{new} "
                text, count = re.subn(rf"^(\s*\S+\s+){re.escape(old)}(\s*\()", lambda m: m.group(1) + escaped + m.group(2),
                                      text, count=1, flags=re.M)
                if count != 1:
                    sys.exit(f"{args.rename}:{number}: no instance {old}")
                renamed += 1

    # Instances written as "CELL NAME ();" have no pins at all.
    text, unconnected = re.subn(r"^\s*\S+\s+\S+\s*\(\);\n", "", text, flags=re.M)

    with open(args.output, "w") as target:
        target.write(text)
    print(f"{args.output}: ports removed {' '.join(args.remove_port) or 'none'}, "
          f"unconnected cells removed {unconnected}, instances renamed {renamed}")


if __name__ == "__main__":
    main()
