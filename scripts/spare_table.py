#!/usr/bin/env python3
import argparse
import sys

from check_spares import COLUMNS, SPARE, read_def


def main():
    parser = argparse.ArgumentParser(description="Table of the spare cells of a layout, one row a cell.")
    parser.add_argument("def_file")
    parser.add_argument("table")
    args = parser.parse_args()

    components, _nets, _box = read_def(args.def_file)
    spares = sorted(name for name in components if SPARE.match(name))
    if not spares:
        print(f"spare_table: no spare cells in {args.def_file}")
        return 1
    with open(args.table, "w") as table:
        table.write(f"{COLUMNS[0]:<24} {COLUMNS[1]:<28} {COLUMNS[2]:>10} {COLUMNS[3]:>10} {COLUMNS[4]:<6} {COLUMNS[5]}\n")
        for name in spares:
            master, _status, x, y, orient = components[name]
            table.write(f"{name:<24} {master:<28} {x:10.3f} {y:10.3f} {orient:<6} {SPARE.match(name).group(1)}\n")
    print(f"spare_table: {len(spares)} spare cells to {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
