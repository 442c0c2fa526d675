"""Copy a placed DEF with five floorplan faults planted for scripts/check_floorplan.tcl."""

import argparse
import math
import os
import re
import sys

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
RECTANGLE = re.compile(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
FLIPPED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
ROTATED = {"W", "E", "FW", "FE"}


class Fault(Exception):
    pass


class Statement:
    """One DEF statement: its name, its text and the lines it spans."""

    def __init__(self, lines, first, last):
        self.lines = lines
        self.first = first
        self.last = last
        self.text = " ".join(lines[index].strip() for index in range(first, last + 1))
        self.name = self.text.split()[1]

    def placement(self):
        match = PLACEMENT.search(self.text)
        if not match:
            raise Fault(f"{self.name} has no placement")
        return match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)

    def place(self, x, y, orientation):
        for index in range(self.first, self.last + 1):
            line = self.lines[index]
            match = PLACEMENT.search(line)
            if match:
                self.lines[index] = (line[:match.start()]
                                     + f"+ {match.group(1)} ( {x} {y} ) {orientation}"
                                     + line[match.end():])
                self.text = " ".join(self.lines[number].strip() for number in range(self.first, self.last + 1))
                return
        raise Fault(f"{self.name} has its placement on no single line")


def section(lines, keyword):
    """The statements between KEYWORD n ; and END KEYWORD."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{keyword} \d+ ;", line)), None)
    if start is None:
        raise Fault(f"no {keyword} section")
    statements = []
    first = None
    for index in range(start + 1, len(lines)):
        line = lines[index].strip()
        if line == f"END {keyword}":
            return statements
        if first is None and line.startswith("- "):
            first = index
        if first is not None and line.endswith(";"):
            statements.append(Statement(lines, first, index))
            first = None
    raise Fault(f"no END {keyword}")


def macro_sizes(paths):
    """Width and height in microns of each block macro in the LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if size and re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def transform(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def pin_box(statement):
    """Box of a pin's first shape, placed."""
    shape = RECTANGLE.search(statement.text)
    if not shape:
        raise Fault(f"pin {statement.name} has no shape")
    status, x, y, orientation = statement.placement()
    corners = [transform(int(shape.group(2)), int(shape.group(3)), orientation),
               transform(int(shape.group(4)), int(shape.group(5)), orientation)]
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def macro_box(statement, sizes, units):
    status, x, y, orientation = statement.placement()
    width, height = sizes[statement.text.split()[2]]
    if orientation in ROTATED:
        width, height = height, width
    return x, y, x + round(width * units), y + round(height * units)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF to read")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macro sizes")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings with macro_halo")
    parser.add_argument("--flip", default="u_wgt3", help="macro whose orientation is flipped")
    parser.add_argument("--pin", default="apb_irq", help="west pin moved to the east edge")
    parser.add_argument("--shift", default="u_pool2", help="macro moved west into its own halo")
    parser.add_argument("--chain", default="scan_in[3]", help="scan input whose net loses its loads")
    options = parser.parse_args()

    with open(options.placed) as handle:
        lines = handle.read().split("\n")
    with open(options.settings) as handle:
        halo = re.search(r"^set macro_halo ([\d.]+)", handle.read(), re.M)
    if not halo:
        raise Fault(f"no macro_halo in {options.settings}")
    halo = float(halo.group(1))
    sizes = macro_sizes(options.lef)

    # DESIGN FRAME
    header = "\n".join(lines[:next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))])
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M).group(1))
    points = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*);", header, re.M).group(1))]
    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
    rows = [re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+)", line)
            for line in lines if line.startswith("ROW ")]
    core_left = min(int(row.group(1)) for row in rows)
    site = min(int(row.group(3)) for row in rows)

    components = section(lines, "COMPONENTS")
    pins = section(lines, "PINS")
    macros = {}
    for statement in components:
        if statement.text.split()[2] in sizes:
            macros[re.sub(r"[./]u_macro$", "", statement.name)] = statement
    for name in (options.flip, options.shift):
        if name not in macros:
            raise Fault(f"no macro {name}")

    # ORIENTATION
    statement = macros[options.flip]
    status, x, y, orientation = statement.placement()
    if orientation not in FLIPPED:
        raise Fault(f"{options.flip} is {orientation}, which flips out of its box")
    statement.place(x, y, FLIPPED[orientation])
    print(f"orientation {options.flip}: {orientation} to {FLIPPED[orientation]}")

    # SOUTH ORDER
    signals = {statement.name: statement for statement in pins
               if not re.search(r"\+ USE (POWER|GROUND)\b", statement.text)}
    south = sorted((pin_box(statement)[0], name) for name, statement in signals.items()
                   if pin_box(statement)[1] <= die[1])
    if len(south) < 2:
        raise Fault("fewer than two south pins")
    first, second = signals[south[0][1]], signals[south[1][1]]
    first_place, second_place = first.placement(), second.placement()
    first.place(*second_place[1:])
    second.place(*first_place[1:])
    if not pin_box(second)[0] < pin_box(first)[0] or max(pin_box(first)[1], pin_box(second)[1]) > die[1]:
        raise Fault(f"swapping {first.name} and {second.name} leaves the south order")
    print(f"south order: {first.name} and {second.name} swapped")

    # PIN SIDE
    if options.pin not in signals:
        raise Fault(f"no signal pin {options.pin}")
    statement = signals[options.pin]
    status, x, y, orientation = statement.placement()
    left, bottom, right, top = pin_box(statement)
    if left > die[0]:
        raise Fault(f"{options.pin} is not on the west edge")
    statement.place(x + die[2] - right, y, orientation)
    box = pin_box(statement)
    if box[1] <= die[1] or box[3] >= die[3]:
        raise Fault(f"{options.pin} would touch a corner")
    for name, other in signals.items():
        if name != options.pin and overlaps(box, pin_box(other)):
            raise Fault(f"{options.pin} would overlap {name}")
    print(f"pin side {options.pin}: west to east")

    # HALO
    statement = macros[options.shift]
    status, x, y, orientation = statement.placement()
    step = math.ceil(2 * halo * units / site) * site
    statement.place(x - step, y, orientation)
    box = macro_box(statement, sizes, units)
    if box[0] < core_left:
        raise Fault(f"{options.shift} would leave the core")
    for name, other in macros.items():
        if name != options.shift and overlaps(box, macro_box(other, sizes, units)):
            raise Fault(f"{options.shift} would overlap {name}")
    keep = round(halo * units)
    zone = (box[0] - keep, box[1] - keep, box[2] + keep, box[3] + keep)
    intruders = 0
    for other in components:
        master = other.text.split()[2]
        if master in sizes or re.search(r"__(fill|decap|fakediode)", master) or not PLACEMENT.search(other.text):
            continue
        status, left, bottom, orientation = other.placement()
        if zone[0] < left < zone[2] and zone[1] < bottom < zone[3]:
            intruders += 1
    if not intruders:
        raise Fault(f"no cell within the halo of {options.shift} after the move")
    print(f"halo {options.shift}: {step / units:.2f} um west, {intruders} cells start within {halo} um")

    # SCAN CHAIN
    # The port keeps its net, and the net loses every cell pin, so the chain
    # no longer starts at the port.
    nets = {statement.name: statement for statement in section(lines, "NETS")}
    if options.chain not in nets:
        raise Fault(f"no net {options.chain}")
    statement = nets[options.chain]
    cut = 0
    for index in range(statement.first, statement.last + 1):
        lines[index], count = re.subn(r"\( (?!PIN )\S+ \S+ \)", "", lines[index])
        cut += count
    if not cut:
        raise Fault(f"net {options.chain} has no cell pin")
    print(f"scan chain {options.chain}: {cut} cell pins cut from its net")

    temporary = options.output + ".part"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, options.output)
    print(f"wrote {options.output}")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        sys.exit(f"plant_floorplan_faults: {fault}")
