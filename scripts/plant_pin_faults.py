import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from plant_floorplan_faults import Fault, section  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF to read")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--swap", nargs=2, default=["smp_err1[3]", "smp_err1[4]"], metavar="PIN",
                        help="two pins that trade places")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    pins = {statement.name: statement for statement in section(lines, "PINS")}

    # SWAPPED PINS
    # Each pin takes the other's place and keeps its own shape.
    first, second = args.swap
    for name in args.swap:
        if name not in pins:
            raise Fault(f"no pin {name}")
    if first == second:
        raise Fault(f"{first} would trade places with itself")
    first_place, second_place = pins[first].placement(), pins[second].placement()
    if first_place[1:] == second_place[1:]:
        raise Fault(f"{first} and {second} share a place")
    pins[first].place(*second_place[1:])
    pins[second].place(*first_place[1:])
    print(f"pin order: {first} and {second} swapped, "
          f"now at ({second_place[1]} {second_place[2]}) and ({first_place[1]} {first_place[2]})")

    temporary = args.output + ".part"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.output)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        sys.exit(f"plant_pin_faults: {fault}")
