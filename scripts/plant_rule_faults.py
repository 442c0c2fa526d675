import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_rules as rules  # noqa: E402

SITE = 460


def add_wire(text, net, statement):
    start = re.search(r"^\s*- " + re.escape(net) + r" ", text, re.M)
    if not start:
        sys.exit(f"plant_rule_faults: no net {net}")
    end = text.index(";", text.index("+ ROUTED", start.start()))
    return text[:end] + f"\n      {statement} " + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("bad_def")
    parser.add_argument("planted")
    args = parser.parse_args()

    settings = rules.flow_settings()
    layers, vias, macros = rules.read_lef([settings["tech_lef"], settings["cell_lef"], settings["sram_lef_copy"]])
    design = rules.read_def(args.def_file)
    with open(args.def_file) as source:
        text = source.read()
    scale = design.scale
    planted = []

    # SIGNAL WIRE ON A RESERVED TRACK
    # 20 um of wire on the reserved layer, on the first long span of a
    # reserved track, added to a routed signal net.
    reserved, _ = rules.reserved_tracks(design, layers, macros, settings)
    x0, y0, x1, y1 = next(box for box in reserved if box[3] - box[1] > 100)
    x = round((x0 + x1) / 2 * scale)
    signal = next(name for name, net in design.nets.items()
                  if net["use"] == "SIGNAL" and "+ ROUTED" in text[text.find(f"- {name} "):text.find(";", text.find(f"- {name} "))])
    text = add_wire(text, signal, f"NEW {settings['reserved_layer']} ( {x} {round((y0 + 50) * scale)} ) ( * {round((y0 + 70) * scale)} )")
    planted.append(("reserved tracks", signal))

    # CLOCK TRUNK ON MET2
    # 20 um of met2 in the middle of the longest wire of a clock trunk.
    _, trunks = rules.find_trunks(design, macros, settings["scan_clocks"].split())
    best = None
    for name in trunks:
        for shape in rules.net_shapes(design.nets[name]["routing"], design, layers, vias):
            length = max(shape[3] - shape[1], shape[4] - shape[2])
            if shape[0] in ("met3", "met4") and (best is None or length > best[0]):
                best = (length, name, shape)
    if best is None or best[0] < 100:
        sys.exit("plant_rule_faults: no clock trunk with a wire of 100 um")
    _, trunk, shape = best
    middle_x = round((shape[1] + shape[3]) / 2 * scale)
    middle_y = round((shape[2] + shape[4]) / 2 * scale)
    text = add_wire(text, trunk, f"NEW met2 ( {middle_x} {middle_y} ) ( * {middle_y + 20 * round(scale)} )")
    planted.append(("clock trunks", trunk))

    # PADDING
    # A padded cell moved one site east, against the next cell in its row.
    padded = rules.padded_masters(macros, settings)
    rows = defaultdict(list)
    for name, (master, cx, cy, orient) in design.components.items():
        if master in macros and not rules.EMPTY_CELL.search(master) and master != settings["sram_master"]:
            box = rules.component_box(design, macros, name)
            rows[cy].append((box[0], box[2], name, master))
    moved = None
    for cells in rows.values():
        cells.sort()
        for (left_x0, left_x1, left, master), (right_x0, _, right, _) in zip(cells, cells[1:]):
            if master in padded and abs((right_x0 - left_x1) * scale - SITE) < 1:
                moved = left
                break
        if moved:
            break
    if not moved:
        sys.exit("plant_rule_faults: no padded cell one site from its neighbour")
    master, cx, cy, orient = design.components[moved]
    text, count = re.subn(r"(- " + re.escape(moved) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )" + f"{cx} {cy}" + r"( \))",
                          lambda match: f"{match.group(1)}{cx + SITE} {cy}{match.group(2)}", text, count=1)
    if count != 1:
        sys.exit(f"plant_rule_faults: could not move {moved}")
    planted.append(("placement padding", moved))

    with open(args.bad_def, "w") as bad:
        bad.write(text)
    with open(args.planted, "w") as listing:
        listing.writelines(f"{rule}\t{name}\n" for rule, name in planted)
    for rule, name in planted:
        print(f"planted: {rule}: {name}")


if __name__ == "__main__":
    main()
