#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^spare_(g\d+)_")
TIE_NET = re.compile(r"^spare_tie_")
FILL = re.compile(r"__fill_\d+$")
COLUMNS = ["instance", "master", "x", "y", "orient", "group"]
USED_COLUMNS = ["spare", "master", "group", "distance", "purpose"]


# LEF
def read_lef(paths):
    """Size and pin directions of every macro: {name: (width, height, {pin: direction})}."""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = [0.0, 0.0, {}]
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name][0:2] = [float(words[1]), float(words[3])]
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name][2][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name][2][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# DEF
def statements(lines):
    """Statements of a DEF section, each from its '-' to its ';'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            break
        if stripped.startswith("- "):
            text = [stripped]
        elif text:
            text.append(stripped)
        if text and stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    """Components {name: (master, status, x, y, orient)}, nets {name: [(inst, pin)]} and the rows' box, in um."""
    components, nets = {}, {}
    units = None
    rows = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "ROW":
                x, y = float(words[3]), float(words[4])
                count_x, step_x = int(words[7]), float(words[11])
                rows.append((x, y, x + count_x * step_x))
            elif words[0] == "COMPONENTS":
                for text in statements(design):
                    match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if match:
                        name, master, status, x, y, orient = match.groups()
                        components[name] = (master, status, float(x) / units, float(y) / units, orient)
                    else:
                        name, master = text.split()[1:3]
                        components[name] = (master, "UNPLACED", None, None, None)
            elif words[0] == "NETS":
                for text in statements(design):
                    head = text.split(" + ")[0]
                    name = head.split()[1]
                    nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    if not components:
        raise ValueError(f"{path}: no COMPONENTS")
    box = None
    if rows:
        height = 2.72 * units
        box = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
               max(r[2] for r in rows) / units, (max(r[1] for r in rows) + height) / units)
    return components, nets, box


def read_table(path):
    """The expected table: {instance: (master, x, y, orient, group)}, or an error."""
    rows = {}
    with open(path) as table:
        lines = [line.split() for line in table if line.strip()]
    if not lines or lines[0] != COLUMNS:
        raise ValueError(f"{path}: the first line must name the columns {' '.join(COLUMNS)}")
    for number, words in enumerate(lines[1:], start=2):
        if len(words) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: {len(words)} fields, {len(COLUMNS)} expected")
        name, master, x, y, orient, group = words
        try:
            x, y = float(x), float(y)
        except ValueError:
            raise ValueError(f"{path}:{number}: location '{words[2]} {words[3]}' is not a number pair")
        if not SPARE.match(name) or SPARE.match(name).group(1) != group:
            raise ValueError(f"{path}:{number}: {name} is not a spare of group {group}")
        if name in rows:
            raise ValueError(f"{path}:{number}: {name} listed twice")
        rows[name] = (master, x, y, orient, group)
    if not rows:
        raise ValueError(f"{path}: no spares listed")
    return rows


def read_used(path, table):
    """Spares that an ECO used: {instance: (master, group, distance, purpose)}, or an error."""
    with open(path) as used:
        lines = used.read().splitlines()
    if not lines or lines[0].split() != USED_COLUMNS:
        raise ValueError(f"{path}: the first line must name the columns {' '.join(USED_COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            break
        words = line.split(None, 4)
        if len(words) < 5:
            raise ValueError(f"{path}:{number}: {len(words)} fields, {len(USED_COLUMNS)} expected")
        name, master, group, distance, purpose = words
        try:
            distance = float(distance)
        except ValueError:
            raise ValueError(f"{path}:{number}: distance '{words[3]}' is not a number")
        if not SPARE.match(name) or SPARE.match(name).group(1) != group:
            raise ValueError(f"{path}:{number}: {name} is not a spare of group {group}")
        if name not in table:
            raise ValueError(f"{path}:{number}: {name} is not in the spare table")
        if not same_master(table[name][0], master):
            raise ValueError(f"{path}:{number}: {name} is a {master}, the table has {table[name][0]}")
        if name in rows:
            raise ValueError(f"{path}:{number}: {name} listed twice")
        rows[name] = (master, group, distance, purpose.strip())
    if not rows:
        raise ValueError(f"{path}: no used spares listed")
    return rows


def same_master(full, short):
    return full == short or full.endswith("__" + short)


def utilization(components, macros, box, skip):
    area = 0.0
    for name, (master, *_rest) in components.items():
        if FILL.search(master) or skip(name):
            continue
        width, height, _pins = macros[master]
        area += width * height
    core = (box[2] - box[0]) * (box[3] - box[1])
    return area, 100.0 * area / core


def main():
    parser = argparse.ArgumentParser(description="Spare cells of the layout against the table of the insertion.")
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="spares that an ECO used, as its eco_spares.rpt lists them")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        components, nets, box = read_def(args.def_file)
        expected = read_table(args.table)
        used = read_used(args.used, expected) if args.used else {}
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        print("spares: could not be checked")
        return 1

    failures = 0

    def fail(kind, name, text):
        nonlocal failures
        print(f"FAIL {kind} {name}: {text}")
        failures += 1

    # PRESENCE AND PLACE
    for name, (master, x, y, orient, _group) in sorted(expected.items()):
        if name not in components:
            fail("missing", name, f"{master} is not in the layout")
            continue
        found_master, status, found_x, found_y, found_orient = components[name]
        if found_master != master:
            fail("resized", name, f"{found_master}, {master} expected")
        if status != "FIXED":
            fail("status", name, f"{status}, FIXED expected")
        if found_x is None or abs(found_x - x) > 0.0005 or abs(found_y - y) > 0.0005 or found_orient != orient:
            fail("moved", name, f"at {found_x} {found_y} {found_orient}, {x:.3f} {y:.3f} {orient} expected")
    extra = sorted(name for name in components if SPARE.match(name) and name not in expected)
    for name in extra:
        fail("unlisted", name, "a spare in the layout that the table does not list")

    # CONNECTIONS
    # Inputs take a spare tie net and outputs stay open, apart from the LO pin
    # of a spare tie cell, which drives its spare tie net. After an ECO the HI
    # pin may drive one too, and a used spare has every output in use and its
    # inputs on any net.
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in expected:
                pins_of.setdefault(inst, {})[pin] = net
    for name in sorted(expected):
        if name not in components:
            continue
        master = components[name][0]
        if master not in macros:
            fail("input", name, f"no LEF macro {master}")
            continue
        pins = macros[master][2]
        connected = pins_of.get(name, {})
        for pin, direction in sorted(pins.items()):
            if pin in ("VPWR", "VGND", "VPB", "VNB"):
                continue
            net = connected.get(pin)
            if name in used:
                if net is None:
                    fail("open", name, f"{direction.lower()} {pin} on no net")
                elif direction == "OUTPUT" and len(nets[net]) < 2:
                    fail("open", name, f"output {pin} on net {net} with no other pin")
                continue
            if used and "__conb_" in master and pin == "HI":
                if net is not None and not TIE_NET.match(net):
                    fail("connected", name, f"output {pin} on net {net}, not a spare tie net")
                continue
            tie_output = "__conb_" in master and pin == "LO"
            if direction == "OUTPUT" and not tie_output:
                if net is not None:
                    fail("connected", name, f"output {pin} on net {net}")
            elif net is None:
                fail("open", name, f"{'output' if tie_output else 'input'} {pin} on no net")
            elif not TIE_NET.match(net):
                fail("connected", name, f"{'output' if tie_output else 'input'} {pin} on net {net}, not a spare tie net")

    # UTILIZATION
    cells = [name for name in expected if "__conb_" not in expected[name][0]]
    print(f"spares: {len(cells)} cells and {len(expected) - len(cells)} ties in {len({row[4] for row in expected.values()})} groups")
    if args.used:
        flops = sum(1 for name in used if "__sdf" in expected[name][0])
        print(f"used: {len(used)} spares, {flops} of them flops, in {len({row[1] for row in used.values()})} groups; "
              f"{len(cells) - len(used)} cells unused")
    if box is not None:
        try:
            with_area, with_spares = utilization(components, macros, box, lambda name: False)
            without_area, without_spares = utilization(components, macros, box, lambda name: name in expected)
            print(f"utilization: {with_spares:.2f}% with spares ({with_area:.0f} um2), "
                  f"{without_spares:.2f}% without ({without_area:.0f} um2), core {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um")
        except KeyError as error:
            fail("input", "lef", f"no size for master {error}")
    print(f"spares: {failures} faults" if failures else "spares: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
