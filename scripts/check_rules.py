import argparse
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = ["tech_lef", "cell_lef", "sram_lef_copy", "sram_master", "macro_halo", "power_net", "ground_net",
            "reserved_layer", "reserved_track_step", "pad_pin_count", "pad_sites", "npc_padded_masters", "scan_clocks",
            "clock_routing_layers", "min_routing_layer"]
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
SINK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}
TREE_CELL = re.compile(r"__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|sdlclkp|dlclkp)_\d+$")
EMPTY_CELL = re.compile(r"__fill_\d+$")
# Lower layers of a clock trunk must stay within two gcells (the pin's own
# and one that the router may add around a guide) of the net's cells and ports.
PIN_REACH = 13.8


def flow_settings():
    script = "source flow/settings.tcl\n" + "".join(f"puts [list {name} [set {name}]]\n" for name in SETTINGS)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in text.splitlines():
        name, _, value = line.partition(" ")
        values[name] = value.strip("{}")
    return values


# LEF
def read_lef(paths):
    layers, vias, macros = {}, {}, {}
    for path in paths:
        with open(path) as lef:
            lines = lef.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
                layer = layers.setdefault(name, {})
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["WIDTH"] and "width" not in layer:
                        layer["width"] = float(inner[1])
                    index += 1
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name, current = words[1], None
                shapes = vias.setdefault(name, [])
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        current = inner[1]
                    elif inner[:1] == ["RECT"] and current:
                        shapes.append((current, *map(float, inner[1:5])))
                    index += 1
            elif words[:1] == ["MACRO"]:
                name = words[1]
                macro = macros.setdefault(name, {"pins": {}, "size": (0.0, 0.0)})
                pin, use, direction = None, "SIGNAL", None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["SIZE"]:
                        macro["size"] = (float(inner[1]), float(inner[3]))
                    elif inner[:1] == ["PIN"]:
                        pin, use, direction = inner[1], "SIGNAL", None
                    elif pin and inner[:1] == ["USE"]:
                        use = inner[1]
                    elif pin and inner[:1] == ["DIRECTION"]:
                        direction = inner[1]
                    elif pin and inner[:2] == ["END", pin]:
                        macro["pins"][pin] = (use, direction)
                        pin = None
                    index += 1
            index += 1
    return layers, vias, macros


# DEF
class Design:
    def __init__(self):
        self.scale = 1000.0
        self.rows = []
        self.die = None
        self.tracks = {}
        self.components = {}
        self.ports = {}
        self.special = defaultdict(list)
        self.nets = {}


def points(text):
    return re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", text)


def read_def(path):
    design = Design()
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design.scale = float(words[3])
                elif words[0] == "DIEAREA":
                    corners = [(int(x), int(y)) for x, y in points(line)]
                    design.die = (min(x for x, _ in corners), min(y for _, y in corners),
                                  max(x for x, _ in corners), max(y for _, y in corners))
                elif words[0] == "ROW":
                    design.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] == "TRACKS":
                    design.tracks[(words[1], words[8])] = (int(words[2]), int(words[4]), int(words[6]))
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    design.components[name] = (master, int(x), int(y), orient)
            elif section == "PINS":
                match = re.match(r"\s*-\s+(\S+)", text)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match and place:
                    design.ports[match.group(1)] = (int(place.group(1)), int(place.group(2)))
            elif section == "SPECIALNETS":
                name = text.split()[1]
                for layer, width, body in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+([^N+;]*)", text):
                    ends = points(body)
                    if len(ends) == 2:
                        (x0, y0), (x1, y1) = ends
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        design.special[name].append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
            elif section == "NETS":
                name = text.split()[1]
                head, _, routing = text.partition("+ ROUTED")
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                use = re.search(r"\+\s+USE\s+(\S+)", head)
                design.nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL", "routing": routing}
    return design


# Rectangles in um of one net's routing: wires with their half width,
# patches and via shapes.
def net_shapes(routing, design, layers, vias):
    shapes = []
    scale = design.scale
    for part in re.split(r"\bNEW\b", routing):
        words = part.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        half = layers.get(layer, {}).get("width", 0.0) / 2
        previous = None
        tokens = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)|RECT\s*\([^)]*\)|[A-Za-z_][\w]*", part[len(layer) + 1:])
        for token in tokens:
            if token.startswith("("):
                values = token.strip("()").split()
                x = previous[0] if values[0] == "*" else int(values[0]) / scale
                y = previous[1] if values[1] == "*" else int(values[1]) / scale
                if previous is not None and (x, y) != previous:
                    x0, x1 = sorted((previous[0], x))
                    y0, y1 = sorted((previous[1], y))
                    shapes.append((layer, x0 - half, y0 - half, x1 + half, y1 + half))
                previous = (x, y)
            elif token.startswith("RECT") and previous is not None:
                dx0, dy0, dx1, dy1 = (int(value) / scale for value in token[4:].strip(" ()").split())
                shapes.append((layer, previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1))
            elif token in vias and previous is not None:
                for via_layer, vx0, vy0, vx1, vy1 in vias[token]:
                    shapes.append((via_layer, previous[0] + vx0, previous[1] + vy0, previous[0] + vx1, previous[1] + vy1))
    return shapes


def component_box(design, macros, name):
    master, x, y, orient = design.components[name]
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = x / design.scale, y / design.scale
    return (x, y, x + width, y + height)


# RESERVED TRACKS
# Every fourth track of the layer between two straps, counted from the
# strap on the west, over the height of the die, since the bus crosses the
# margins too, but clear of the SRAMs and their halos.
def reserved_tracks(design, layers, macros, settings):
    scale = design.scale
    layer = settings["reserved_layer"]
    step = int(settings["reserved_track_step"])
    core_x0 = min(row[1] for row in design.rows) / scale
    core_x1 = max(row[1] + row[3] * row[4] for row in design.rows) / scale
    if design.die is None:
        raise SystemExit("FAIL check: no DIEAREA in the layout")
    # A strap carries supply metal over at least a quarter of the core's
    # height on its x, as in the floorplan's rule.
    lengths = defaultdict(float)
    for net in (settings["power_net"], settings["ground_net"]):
        for shape_layer, width, x0, y0, x1, y1 in design.special[net]:
            if shape_layer != layer or x0 != x1 or abs(y1 - y0) < 10 * width or width == 0:
                continue
            left, right = (x0 - width / 2) / scale, (x0 + width / 2) / scale
            if left >= core_x0 and right <= core_x1:
                lengths[(left, right)] += abs(y1 - y0) / scale
    core_height = (max(row[2] for row in design.rows) - min(row[2] for row in design.rows)) / scale + 2.72
    straps = sorted(strap for strap, length in lengths.items() if length >= core_height / 4)
    start, count, pitch = design.tracks[("X", layer)]
    tracks = [(start + index * pitch) / scale for index in range(count)]
    half = layers[layer]["width"] / 2
    spacing = 0.3
    halo = float(settings["macro_halo"])
    keepouts = []
    for name, (master, *_rest) in design.components.items():
        if master == settings["sram_master"]:
            x0, y0, x1, y1 = component_box(design, macros, name)
            keepouts.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    reserved = []
    for (_, left_edge), (right_edge, _) in zip(straps, straps[1:]):
        low, high = left_edge + spacing + half, right_edge - spacing - half
        index = 0
        for x in tracks:
            if x < low - 1e-6 or x > high + 1e-6:
                continue
            index += 1
            if index % step:
                continue
            spans = [(design.die[1] / scale, design.die[3] / scale)]
            for kx0, ky0, kx1, ky1 in keepouts:
                if kx0 <= x <= kx1:
                    spans = [piece for a, b in spans
                             for piece in ([(a, b)] if ky1 <= a or ky0 >= b else [(a, ky0), (ky1, b)]) if piece[1] > piece[0]]
            reserved.extend((x - half, y0, x + half, y1) for y0, y1 in spans)
    return reserved, len(straps)


# Nets of the clock network, traced from the clock ports through tree cells,
# and among them the trunks: those whose loads are all tree cells.
def find_trunks(design, macros, clock_ports):
    pins_of_net = {name: net["pins"] for name, net in design.nets.items()}
    nets_of_pin = {}
    for name, pins in pins_of_net.items():
        for pin in pins:
            nets_of_pin[pin] = name
    frontier = [name for name, pins in pins_of_net.items() if any(inst == "PIN" and pin in clock_ports for inst, pin in pins)]
    clock_nets, trunks = set(), []
    while frontier:
        name = frontier.pop()
        if name in clock_nets:
            continue
        clock_nets.add(name)
        sinks = 0
        for inst, pin in pins_of_net[name]:
            if inst == "PIN":
                continue
            master = design.components[inst][0]
            use, direction = macros[master]["pins"].get(pin, ("SIGNAL", None))
            if direction == "OUTPUT":
                continue
            if TREE_CELL.search(master) and pin in ("A", "CLK"):
                for out_pin, (out_use, out_direction) in macros[master]["pins"].items():
                    if out_direction == "OUTPUT" and (inst, out_pin) in nets_of_pin:
                        frontier.append(nets_of_pin[(inst, out_pin)])
            else:
                sinks += 1
        if sinks == 0:
            trunks.append(name)
    return clock_nets, trunks


def padded_masters(macros, settings):
    padded = {name for name, macro in macros.items() if name.startswith("sky130_fd_sc_hd__")
              and sum(1 for use, _ in macro["pins"].values() if use in ("SIGNAL", "CLOCK")) >= int(settings["pad_pin_count"])}
    padded.update(settings["npc_padded_masters"].split())
    return padded


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    args = parser.parse_args()

    settings = flow_settings()
    layers, vias, macros = read_lef([settings["tech_lef"], settings["cell_lef"], settings["sram_lef_copy"]])
    design = read_def(args.def_file)
    results = []

    def verdict(passed, rule, detail):
        results.append(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")

    if not design.nets or not design.components or not design.rows:
        sys.exit(f"check_rules: {args.def_file} has no nets, components or rows")
    routed = sum(1 for net in design.nets.values() if net["routing"].strip())
    if routed < len(design.nets) // 2:
        sys.exit(f"check_rules: only {routed} of {len(design.nets)} nets are routed in {args.def_file}")

    # RESERVED TRACKS
    reserved, strap_count = reserved_tracks(design, layers, macros, settings)
    layer = settings["reserved_layer"]
    by_column = defaultdict(list)
    for box in reserved:
        by_column[round(box[0], 3)].append(box)
    columns = sorted(by_column)
    hits = []
    for name, net in design.nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        for shape in net_shapes(net["routing"], design, layers, vias):
            if shape[0] != layer:
                continue
            box = shape[1:]
            for column in columns:
                if column > box[2]:
                    break
                if any(overlaps(box, track) for track in by_column[column]):
                    hits.append(f"{name} at ({box[0]:.2f}, {box[1]:.2f})")
                    break
    if not reserved or strap_count < 2:
        verdict(False, "reserved tracks", f"no reserved {layer} track found ({strap_count} straps)")
    else:
        verdict(not hits, "reserved tracks",
                f"{len(columns)} {layer} tracks in {len(reserved)} spans; "
                + (f"{len(hits)} signal wires on them, first {', '.join(hits[:3])}" if hits else "no signal wire on them"))

    # CLOCK TRUNKS
    # Nets of the clock network whose loads are all tree cells lie above the
    # last buffer stage. Below the clock layers they may only reach their pins.
    lowest = settings["clock_routing_layers"].split("-")[0]
    low_layers = LAYERS[:LAYERS.index(lowest)]
    clock_ports = settings["scan_clocks"].split()
    clock_nets, trunks = find_trunks(design, macros, clock_ports)
    pins_of_net = {name: net["pins"] for name, net in design.nets.items()}
    low = []
    for name in trunks:
        reach = []
        for inst, pin in pins_of_net[name]:
            if inst == "PIN":
                x, y = design.ports[pin]
                x, y = x / design.scale, y / design.scale
                reach.append((x - PIN_REACH, y - PIN_REACH, x + PIN_REACH, y + PIN_REACH))
            else:
                x0, y0, x1, y1 = component_box(design, macros, inst)
                reach.append((x0 - PIN_REACH, y0 - PIN_REACH, x1 + PIN_REACH, y1 + PIN_REACH))
        for shape in net_shapes(design.nets[name]["routing"], design, layers, vias):
            if shape[0] in low_layers and not any(overlaps(shape[1:], area) for area in reach):
                low.append(f"{name} {shape[0]} at ({shape[1]:.2f}, {shape[2]:.2f})")
                break
    if not trunks:
        verdict(False, "clock trunks", f"no clock trunk net found from {clock_ports}")
    else:
        verdict(not low, "clock trunks",
                f"{len(trunks)} trunk nets of {len(clock_nets)} clock nets; "
                + (f"{len(low)} with wire on {'/'.join(low_layers)} away from their pins, first {', '.join(low[:3])}" if low
                   else f"none on {'/'.join(low_layers)} away from their pins"))

    # PLACEMENT PADDING
    # A padded cell keeps its sites of padding on both sides free of other
    # cells in its row. Fill cells count as free room.
    padded = padded_masters(macros, settings)
    site = 0.46
    room = int(settings["pad_sites"]) * site
    rows = defaultdict(list)
    for name, (master, x, y, orient) in design.components.items():
        if master == settings["sram_master"] or EMPTY_CELL.search(master) or master not in macros:
            continue
        x0, y0, x1, _ = component_box(design, macros, name)
        rows[round(y0, 3)].append((x0, x1, name, master in padded))
    crowded, count = [], 0
    for cells in rows.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            gap = right[0] - left[1]
            if (left[3] or right[3]) and gap < room - 1e-6:
                crowded.append(f"{left[2]} and {right[2]} {gap:.2f} um apart")
        count += sum(1 for cell in cells if cell[3])
    verdict(count > 0 and not crowded, "placement padding",
            f"{count} cells of {len([m for m in padded if m in macros])} padded masters; "
            + (f"{len(crowded)} closer than {room:.2f} um to a neighbour, first {', '.join(crowded[:3])}" if crowded
               else f"every one {room:.2f} um clear of its neighbours"))

    with open(args.report, "w") as report:
        report.write("\n".join(results) + "\n")
    print("\n".join(results))
    sys.exit(0 if all(line.startswith("PASS") for line in results) else 1)


if __name__ == "__main__":
    main()
