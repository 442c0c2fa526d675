#!/usr/bin/env python3
import argparse
import re
import sys

from check_spares import read_table


def main():
    parser = argparse.ArgumentParser(description="Copy of a layout with one spare removed, one moved and one output connected.")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("faults")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    # VICTIMS
    # Cells, not ties, from the first, middle and last groups. The moved one
    # goes 10 sites east, and the connected one's output joins the first
    # signal net with a driver and a load.
    table = read_table(args.table)
    cells = sorted(name for name, row in table.items() if "__conb_" not in row[0])
    removed, moved, connected = cells[0], cells[len(cells) // 2], cells[-1]
    output_pin = "Q" if "__sdf" in table[connected][0] else "X"
    shift = 10 * 460

    with open(args.def_in) as design:
        lines = design.readlines()

    section = None
    target_net = None
    output = []
    planted = set()
    for line in lines:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
        if section == "COMPONENTS" and words[:1] == ["COMPONENTS"]:
            line = f"COMPONENTS {int(words[1]) - 1} ;\n"
        elif section == "COMPONENTS" and words[:2] == ["-", removed]:
            planted.add("missing")
            continue
        elif section == "COMPONENTS" and words[:2] == ["-", moved]:
            match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            line = line[:match.start()] + f"( {int(match.group(1)) + shift} {match.group(2)} )" + line[match.end():]
            planted.add("moved")
        elif section == "NETS":
            line = re.sub(rf" \( {re.escape(removed)} \S+ \)", "", line)
            pins = re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0])
            if words[:1] == ["-"] and target_net is None and not words[1].startswith("spare_tie_") and len(pins) >= 2 \
                    and all(inst != "PIN" and not inst.startswith("spare_") for inst, _pin in pins):
                target_net = words[1]
                line = line.replace(f"- {target_net} ", f"- {target_net} ( {connected} {output_pin} ) ", 1)
                planted.add("connected")
        output.append(line)

    if planted != {"missing", "moved", "connected"}:
        print(f"plant_spare_faults: planted only {sorted(planted)}")
        return 1
    with open(args.def_out, "w") as design:
        design.writelines(output)
    with open(args.faults, "w") as faults:
        faults.write(f"missing {removed}\nmoved {moved}\nconnected {connected}\n")
    print(f"plant_spare_faults: removed {removed}, moved {moved} by {shift / 1000:.2f} um, "
          f"connected {connected}/{output_pin} to {target_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
