import argparse
import json
import re
import sys

# The audio hub's order along the south edge, west to east. Every bus goes
# LSB first.
HUB_ORDER = (["smp_valid"] + [f"smp_ref{index}" for index in range(6)] + [f"smp_err{index}" for index in range(4)]
             + ["core_clk", "spk_valid"] + [f"spk_drv{index}" for index in range(4)])
WEST_PORTS = re.compile(r"^(apb_\w+|core_rst_n|scan_\w+)$")   # APB, resets and scan
SHOWN = 10                                                     # failures listed per check

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
RECTANGLE = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                       r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Problem(Exception):
    pass


# RTL PORTS
# Bits of each port of the top module, LSB first, from its ANSI header.
def rtl_ports(design_file):
    with open(design_file) as handle:
        design = json.load(handle)
    top = design["top"]
    for path in design["files"]:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        header = re.search(rf"\bmodule\s+{re.escape(top)}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
        if header:
            break
    else:
        raise Problem(f"no module {top} in the files of {design_file}")

    ports = {}
    direction, bounds = None, None
    for item in header.group(1).split(","):
        if not item.strip():
            raise Problem(f"empty port in the header of {top}")
        match = re.fullmatch(r"\s*(?:(input|output|inout)\s+)?(?:(?:wire|reg|logic)\s+)?(?:signed\s+)?"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)\s*", item)
        if not match:
            raise Problem(f"cannot read port '{item.strip()}' of {top}")
        if match.group(1):
            direction = match.group(1)
            bounds = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        elif match.group(2):
            raise Problem(f"port {match.group(4)} of {top} has a range but no direction")
        if direction is None:
            raise Problem(f"{top} has no ANSI port header")
        name = match.group(4)
        if bounds is None:
            ports[name] = [name]
        else:
            msb, lsb = bounds
            step = 1 if msb >= lsb else -1
            ports[name] = [f"{name}[{bit}]" for bit in range(lsb, msb + step, step)]
    return top, ports


# DEF PINS
def transform(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not units or not die or not section:
        raise Problem(f"{path} has no UNITS, DIEAREA or PINS section")
    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise Problem(f"{path} ends before END DESIGN")
    units = int(units.group(1))
    corners = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))

    pins = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = re.match(r"-\s+(\S+)\s", statement)
        if not head:
            raise Problem(f"cannot read pin statement '{statement[:80]}'")
        name = head.group(1).replace("\\", "")
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        parts = re.split(r"\+\s*PORT\b", statement)
        ports = parts[1:] if len(parts) > 1 else parts
        shapes = []
        for port in ports:
            if re.search(r"\+\s*(POLYGON|VIA)\b", port):
                raise Problem(f"pin {name} has a polygon or via shape, which this script does not read")
            placement = PLACEMENT.search(port)
            rectangles = RECTANGLE.findall(port)
            if not placement or not rectangles or len(rectangles) != len(re.findall(r"\+\s*LAYER\b", port)):
                raise Problem(f"cannot read the shapes and placement of pin {name}")
            _, x, y, orientation = placement.groups()
            for layer, *values in rectangles:
                x0, y0, x1, y1 = map(int, values)
                (ax, ay), (bx, by) = transform(x0, y0, orientation), transform(x1, y1, orientation)
                shapes.append((layer, int(x) + min(ax, bx), int(y) + min(ay, by), int(x) + max(ax, bx), int(y) + max(ay, by)))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise Problem(f"{path} declares {section.group(1)} pins and lists {len(pins)}")
    return units, die, pins


# Edge, layers and centre of each signal pin, numbered along its edge
# counter-clockwise from the south-west corner.
def pin_table(units, die, pins):
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = pin["shapes"]
        x0 = min(shape[1] for shape in shapes)
        y0 = min(shape[2] for shape in shapes)
        x1 = max(shape[3] for shape in shapes)
        y1 = max(shape[4] for shape in shapes)
        edges = [edge for edge, touches in (("south", y0 <= die[1]), ("east", x1 >= die[2]),
                                            ("north", y1 >= die[3]), ("west", x0 <= die[0])) if touches]
        edge = edges[0] if len(edges) == 1 else ("inside" if not edges else "corner")
        layers = ",".join(sorted({shape[0] for shape in shapes}))
        rows.append({"name": name, "edge": edge, "layer": layers,
                     "x": (x0 + x1) / 2 / units, "y": (y0 + y1) / 2 / units})
    along = {"south": lambda row: row["x"], "east": lambda row: row["y"],
             "north": lambda row: -row["x"], "west": lambda row: -row["y"]}
    table = []
    for edge in ("south", "east", "north", "west", "corner", "inside"):
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=along.get(edge, lambda row: row["name"]))
        for order, row in enumerate(on_edge, 1):
            table.append(dict(row, order=order))
    return table


def write_table(path, table):
    with open(path, "w") as handle:
        handle.write(f"{'order':>5}  {'pin':<16}  {'edge':<6}  {'layer':<5}  {'x_um':>10}  {'y_um':>10}\n")
        for row in table:
            handle.write(f"{row['order']:>5}  {row['name']:<16}  {row['edge']:<6}  {row['layer']:<5}  "
                         f"{row['x']:>10.3f}  {row['y']:>10.3f}\n")


# CHECK
def check(table, top, ports):
    results = []

    def verdict(passed, what, detail):
        results.append(f"{'PASS' if passed else 'FAIL'} {what}: {detail}")

    def listed(items):
        return ", ".join(items[:SHOWN]) + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")

    # Ports against the RTL
    missing = [name for name in HUB_ORDER if name not in ports]
    if missing:
        raise Problem(f"the hub's ports {', '.join(missing)} are not ports of {top}")
    unplanned = [name for name in ports if name not in HUB_ORDER and not WEST_PORTS.match(name)]
    verdict(not unplanned, "pin plan", f"{len(ports)} ports of {top}, " + (
        f"{len(unplanned)} neither the hub's nor APB, reset or scan: {listed(unplanned)}" if unplanned
        else f"{len(HUB_ORDER)} on the hub's edge and {len(ports) - len(HUB_ORDER)} APB, reset and scan"))

    bits = [bit for name in ports for bit in ports[name]]
    placed = {row["name"]: row for row in table}
    absent = [bit for bit in bits if bit not in placed]
    extra = [name for name in placed if name not in bits]
    verdict(not absent and not extra, "pins", f"{len(placed)} signal pins for {len(bits)} port bits" + (
        (f"; not in the layout: {listed(absent)}" if absent else "") + (f"; not in the RTL: {listed(extra)}" if extra else "")))

    # South edge in the hub's order
    wanted = [bit for name in HUB_ORDER for bit in ports[name]]
    south = [row for row in table if row["edge"] == "south"]
    found = [row["name"] for row in south]
    if found == wanted:
        verdict(True, "south order", f"{len(found)} pins west to east in the hub's order, {found[0]} to {found[-1]}")
    else:
        wrong = [f"position {index + 1} at x = {row['x']:.3f} um holds {row['name']}, "
                 f"{wanted[index] if index < len(wanted) else 'no pin'} wanted"
                 for index, row in enumerate(south) if index >= len(wanted) or row["name"] != wanted[index]]
        for line in wrong[:SHOWN]:
            verdict(False, "south order", line)
        away = [bit for bit in wanted if bit not in found]
        if away:
            verdict(False, "south order", f"off the south edge: {listed(away)}")
        verdict(False, "south order", f"{len(wrong)} of {len(found)} south pins out of the hub's order")
    shared = [f"{first['name']} and {second['name']}" for first, second in zip(south, south[1:])
              if abs(second["x"] - first["x"]) < 1e-6]
    if shared:
        verdict(False, "south order", f"pins at the same x: {listed(shared)}")

    # APB, reset and scan on the west edge
    west = [bit for name in ports if WEST_PORTS.match(name) for bit in ports[name]]
    away = [f"{bit} ({placed[bit]['edge']})" for bit in west if bit in placed and placed[bit]["edge"] != "west"]
    verdict(not away and bool(west), "west edge",
            f"{len(west)} APB, reset and scan pins, " + (f"{len(away)} elsewhere: {listed(away)}" if away else "all on the west edge"))

    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--table", help="pin table to write")
    parser.add_argument("--check", action="store_true", help="check the edges and the south order against the RTL")
    parser.add_argument("--design", default="design.json", help="design description with the top and its files")
    args = parser.parse_args()
    if not args.table and not args.check:
        parser.error("give --table, --check or both")

    try:
        units, die, pins = read_pins(args.def_file)
        table = pin_table(units, die, pins)
        if not table:
            raise Problem(f"{args.def_file} has no signal pins")
        if args.table:
            write_table(args.table, table)
            counts = {}
            for row in table:
                counts[row["edge"]] = counts.get(row["edge"], 0) + 1
            print(f"pin order: {len(table)} signal pins in {args.table} ("
                  + ", ".join(f"{count} {edge}" for edge, count in counts.items()) + ")")
        if args.check:
            top, ports = rtl_ports(args.design)
            results = check(table, top, ports)
    except (Problem, OSError, KeyError, ValueError) as problem:
        print(f"FAIL check: {problem}")
        sys.exit(1)

    if args.check:
        print("\n".join(results))
        failures = sum(1 for line in results if line.startswith("FAIL"))
        if failures:
            print(f"pin order check: {failures} failures in {args.def_file}")
            sys.exit(1)
        print(f"pin order check: all passed for {args.def_file}")


if __name__ == "__main__":
    main()
