#!/usr/bin/env python3
import argparse
import re
import sys

from check_spares import read_table, read_used


def main():
    parser = argparse.ArgumentParser(description="Copy of a layout with one spare removed, one moved and one output connected.")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("faults")
    parser.add_argument("--table", required=True)
    parser.add_argument("--used", help="spares that an ECO used; one of them loses its output and one is moved")
    args = parser.parse_args()

    # VICTIMS
    # Cells, not ties, from the first, middle and last groups. The moved one
    # goes 10 sites east, and the connected one's output joins the first
    # signal net with a driver and a load.
    table = read_table(args.table)
    used = read_used(args.used, table) if args.used else {}
    cells = sorted(name for name, row in table.items() if "__conb_" not in row[0] and name not in used)
    removed, moved, connected = cells[0], cells[len(cells) // 2], cells[-1]
    output_pin = "Q" if "__sdf" in table[connected][0] else "X"
    shift = 10 * 460

    # USED VICTIMS
    # The first used logic cell loses its output pin from its net, and the
    # first used flop moves as the unused one does.
    used_open = used_moved = None
    if used:
        used_open = min(name for name in used if "__sdf" not in table[name][0])
        used_moved = min(name for name in used if "__sdf" in table[name][0])
    expected = {"missing", "moved", "connected"} | ({"open", "used moved"} if used else set())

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
        elif section == "COMPONENTS" and words[:2] in (["-", moved], ["-", used_moved]):
            match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            line = line[:match.start()] + f"( {int(match.group(1)) + shift} {match.group(2)} )" + line[match.end():]
            planted.add("moved" if words[1] == moved else "used moved")
        elif section == "NETS":
            line = re.sub(rf" \( {re.escape(removed)} \S+ \)", "", line)
            if used_open is not None:
                line, count = re.subn(rf" \( {re.escape(used_open)} X \)", "", line)
                if count:
                    planted.add("open")
            pins = re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0])
            if words[:1] == ["-"] and target_net is None and not words[1].startswith("spare_tie_") and len(pins) >= 2 \
                    and all(inst != "PIN" and not inst.startswith("spare_") for inst, _pin in pins):
                target_net = words[1]
                line = line.replace(f"- {target_net} ", f"- {target_net} ( {connected} {output_pin} ) ", 1)
                planted.add("connected")
        output.append(line)

    if planted != expected:
        print(f"plant_spare_faults: planted only {sorted(planted)}")
        return 1
    with open(args.def_out, "w") as design:
        design.writelines(output)
    with open(args.faults, "w") as faults:
        faults.write(f"missing {removed}\nmoved {moved}\nconnected {connected}\n")
        if used:
            faults.write(f"open {used_open}\nmoved {used_moved}\n")
    print(f"plant_spare_faults: removed {removed}, moved {moved} by {shift / 1000:.2f} um, "
          f"connected {connected}/{output_pin} to {target_net}")
    if used:
        print(f"plant_spare_faults: used {used_open}/X left open, used {used_moved} moved by {shift / 1000:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
