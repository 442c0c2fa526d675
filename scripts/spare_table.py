#!/usr/bin/env python3
import argparse
import sys

from check_spares import COLUMNS, SPARE, read_def, read_used


def main():
    parser = argparse.ArgumentParser(description="Table of the spare cells of a layout, one row a cell.")
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("--used", help="spares that an ECO used, as its eco_spares.rpt lists them")
    parser.add_argument("--release", default="1.3", help="release of that ECO, for the use column")
    args = parser.parse_args()

    components, _nets, _box = read_def(args.def_file)
    spares = sorted(name for name in components if SPARE.match(name))
    if not spares:
        print(f"spare_table: no spare cells in {args.def_file}")
        return 1
    used = {}
    if args.used:
        try:
            used = read_used(args.used, {name: components[name] for name in spares})
        except (OSError, ValueError) as error:
            print(f"spare_table: {error}")
            return 1

    with open(args.table, "w") as table:
        use = f" use_in_{args.release}" if args.used else ""
        table.write(f"{COLUMNS[0]:<24} {COLUMNS[1]:<28} {COLUMNS[2]:>10} {COLUMNS[3]:>10} {COLUMNS[4]:<6} {COLUMNS[5]:<5}{use}\n")
        for name in spares:
            master, _status, x, y, orient = components[name]
            row = f"{name:<24} {master:<28} {x:10.3f} {y:10.3f} {orient:<6} {SPARE.match(name).group(1):<5}"
            if args.used:
                row += f" {used[name][3] if name in used else 'free'}"
            table.write(row.rstrip() + "\n")
    print(f"spare_table: {len(spares)} spare cells to {args.table}"
          + (f", {len(used)} used in {args.release}" if args.used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
