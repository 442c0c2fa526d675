#!/usr/bin/env python3
"""Clock power of a routed layout at the workload, split by tree level, cell size and gating."""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# READ THE LAYOUT
def read_def(path):
    masters = {}
    nets = {}
    pins = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "PINS" and words[0] == "-":
                entry = words
                pins[words[1]] = words[4].replace("\\", "") if len(words) > 4 and words[2] == "+" and words[3] == "NET" else words[1]
            elif section == "NETS":
                entry.extend(words)
                if words[-1] == ";":
                    if entry[0] == "-":
                        name = entry[1]
                        terms = re.findall(r"\( (\S+) (\S+) \)", " ".join(entry[2:]).split(" + ROUTED")[0].split(" + USE")[0])
                        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in terms]
                    entry = []
    if not masters or not nets:
        fail(f"no components or nets in {path}")
    return masters, nets, pins


def read_outputs(liberty_paths):
    """Output and clock pins and input capacitance of every cell, from Liberty."""
    outputs = collections.defaultdict(set)
    caps = {}
    for path in liberty_paths:
        cell = None
        pin = None
        depth = 0
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                if cell and pin:
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                    if match and match.group(1) == "output":
                        outputs[cell].add(pin)
                    match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                    if match and (cell, pin) not in caps:
                        caps[(cell, pin)] = float(match.group(1))
    return outputs, caps


def read_spef_caps(path, wanted):
    """Total capacitance in pF of the wanted nets."""
    names = {}
    caps = {}
    unit = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*") and line[1:2].isdigit() and len(names) >= 0 and " " in line and not line.startswith("*D_NET"):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key)
                if name in wanted:
                    caps[name] = float(total) * unit
    return caps


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not rates:
        fail(f"no activity in {path}")
    return rates


# TREE LEVELS
LEVELS = [
    ("trunk", r"^ctsplan_T\d"),
    ("quadrant drivers", r"^ctsplan_Q"),
    ("branch drivers", r"^ctsplan_B"),
    ("ungated tap roots", r"^ctsplan_U"),
    ("delay cells", r"^(ctsplan_pad|apb_pclk_delay)"),
    ("apb_pclk plan", r"^ctsplan_A\d"),
]


def level_of(name, master, drives_sink):
    if "sdlclkp" in master:
        return "clock gates and copies"
    for level, pattern in LEVELS:
        if re.match(pattern, name):
            return level
    if name.startswith("clkbuf_"):
        return "builder leaf buffers" if drives_sink else "builder inner buffers"
    return "other clock cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off power folder (instances.tsv, clocks.log)")
    parser.add_argument("--activity", required=True, help="sign-off activity script of the workload")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of the power corner")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--period", type=float, default=9.433, help="core_clk period in ns")
    parser.add_argument("--candidates", type=int, default=25, help="rows of the ungated register table")
    args = parser.parse_args()

    rows = {}
    with open(f"{args.power}/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"instances.tsv has an unknown header: {header}")
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows[name] = (cell, float(internal), float(switching), float(leakage))
    clock_cells = set(re.findall(r"^GROUP clock (\S+)$", open(f"{args.power}/clocks.log").read(), re.M))
    if not clock_cells:
        fail("no GROUP clock lines in clocks.log")

    masters, nets, pins = read_def(args.layout)
    outputs, caps = read_outputs(args.liberty)
    activity = read_activity(args.activity)

    # CONNECTIVITY
    out_net = {}
    loads = collections.defaultdict(list)
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if pin in outputs.get(masters.get(inst, ""), ()):
                out_net[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))
    missing = [name for name in clock_cells if name not in masters]
    if missing:
        fail(f"{len(missing)} clock cells of the power run are not in the layout, such as {missing[0]}")

    # SINKS AND ROOTS
    # Walk each clock from its port through the clock cells, noting for every
    # sink the gate it is behind.
    def output_of(inst):
        master = masters[inst]
        pin = "GCLK" if "sdlclkp" in master else "X"
        return out_net.get((inst, pin))

    sink_gate = {}
    cell_gate = {}
    cell_clock = {}
    drives_sink = set()
    for port in ("core_clk", "apb_pclk"):
        start = pins.get(port, port)
        stack = [(start, None)]
        while stack:
            net, gate = stack.pop()
            for inst, pin in loads.get(net, []):
                if inst in clock_cells and pin in ("A", "CLK"):
                    below = inst if "sdlclkp" in masters[inst] else gate
                    cell_gate[inst] = gate
                    cell_clock[inst] = port
                    following = output_of(inst)
                    if following:
                        stack.append((following, below))
                else:
                    sink_gate[(inst, pin)] = (gate, port)
    for inst in clock_cells:
        net = output_of(inst)
        if net and any(load not in clock_cells for load, _ in loads.get(net, [])):
            drives_sink.add(inst)
    unreached = sorted(clock_cells - cell_clock.keys())
    if unreached:
        print(f"note: {len(unreached)} clock cells not reached from a clock port, such as {unreached[0]}")

    # NET CAPACITANCE SPLIT
    clock_nets = {output_of(inst) for inst in clock_cells if output_of(inst)}
    wire_caps = read_spef_caps(args.spef, clock_nets)
    lost = sorted(clock_nets - wire_caps.keys())
    if lost:
        fail(f"{len(lost)} clock nets have no parasitics, such as {lost[0]}")

    def split(inst):
        """Switching power of the cell's output net into wire and pin parts, in W."""
        cell, internal, switching, leakage = rows[inst]
        net = output_of(inst)
        if not net:
            return 0.0, 0.0
        pin_cap = 0.0
        for load, pin in loads.get(net, []):
            pin_cap += caps.get((masters.get(load, ""), pin), 0.0)
        wire = wire_caps[net]
        total = wire + pin_cap
        if total <= 0:
            return switching, 0.0
        return switching * wire / total, switching * pin_cap / total

    # BY LEVEL
    table = collections.OrderedDict()
    for level in [name for name, _ in LEVELS] + ["clock gates and copies", "builder inner buffers", "builder leaf buffers", "other clock cells"]:
        table[level] = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    sizes = collections.defaultdict(lambda: [0, 0.0])
    total_clock = 0.0
    for inst in sorted(clock_cells):
        cell, internal, switching, leakage = rows[inst]
        level = level_of(inst, cell, inst in drives_sink)
        wire, pin = split(inst)
        entry = table[level]
        entry[0] += 1
        entry[1] += internal
        entry[2] += wire
        entry[3] += pin
        entry[4] += leakage
        entry[5] += internal + switching + leakage
        size = re.sub(r"sky130_fd_sc_hd__", "", cell)
        sizes[size][0] += 1
        sizes[size][1] += internal + switching + leakage
        total_clock += internal + switching + leakage
    print(f"clock power at the workload: {total_clock * 1e3:.2f} mW in {len(clock_cells)} cells")
    print()
    print(f"{'level':<26} {'cells':>6} {'internal':>9} {'wire':>8} {'sink pins':>9} {'leakage':>8} {'total mW':>9}")
    for level, (count, internal, wire, pin, leakage, total) in table.items():
        if count:
            print(f"{level:<26} {count:>6} {internal * 1e3:>9.2f} {wire * 1e3:>8.2f} {pin * 1e3:>9.2f} {leakage * 1e3:>8.3f} {total * 1e3:>9.2f}")
    print("(wire and sink pins: the switching power of each cell's output net, split by its wire and pin capacitance;")
    print(" sink pins of the leaf nets are those of the registers and SRAM clock pins)")
    print()
    print(f"{'cell':<14} {'count':>6} {'mW':>8}")
    for size, (count, watts) in sorted(sizes.items(), key=lambda item: -item[1][1]):
        print(f"{size:<14} {count:>6} {watts * 1e3:>8.2f}")

    # BY GATING
    clock_rate = 2e3 / args.period * 1e6 / 1e3
    gates = sorted(inst for inst in clock_cells if "sdlclkp" in masters[inst])
    below = collections.defaultdict(lambda: [0, 0.0])
    for (inst, pin), (gate, port) in sink_gate.items():
        below[gate][0] += 1
    for inst in clock_cells:
        gate = inst if "sdlclkp" in masters[inst] else cell_gate.get(inst)
        below[gate][1] += sum(rows[inst][1:])
    print()
    print(f"{'root':<44} {'sinks':>6} {'enabled':>8} {'tree mW':>8}")
    ungated_sinks = sum(1 for (gate, port) in sink_gate.values() if gate is None and port == "core_clk")
    apb_sinks = sum(1 for (gate, port) in sink_gate.values() if port == "apb_pclk")
    print(f"{'core_clk, ungated':<44} {ungated_sinks:>6} {'1.000':>8} {'':>8}")
    print(f"{'apb_pclk':<44} {apb_sinks:>6} {'':>8} {'':>8}")
    print(f"{'cells above the gates, ungated roots':<44} {'':>6} {'':>8} {below[None][1] * 1e3:>8.2f}")
    families = collections.OrderedDict()
    for gate in gates:
        family = re.sub(r"_(tap\w+|pin\d+)$", "", gate)
        rate_in = activity.get(f"{gate}.CLK", (0.0, 0.0))[0]
        rate_out = activity.get(f"{gate}.GCLK", (0.0, 0.0))[0]
        if rate_in <= 0:
            fail(f"no clock activity at {gate}.CLK")
        entry = families.setdefault(family, [0, 0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += below[gate][0]
        entry[2] += below[gate][1]
        entry[3] += rate_out / rate_in * below[gate][0]
    for family, (copies, sinks, watts, weighted, _) in families.items():
        enabled = weighted / sinks if sinks else 0.0
        print(f"{family + f' ({copies} copies)':<44} {sinks:>6} {enabled:>8.3f} {watts * 1e3:>8.2f}")

    # UNGATED REGISTERS THAT HOLD
    # Registers on the ungated core_clk tree, by module, with the share of
    # cycles in which their output changes: a register whose output changes
    # in few cycles holds its value in the rest, and a gate could stop its
    # clock there.
    cycles = 1e9 / args.period
    modules = collections.defaultdict(lambda: [0, 0.0, 0])
    for (inst, pin), (gate, port) in sink_gate.items():
        if gate is not None or port != "core_clk" or pin != "CLK":
            continue
        parts = inst.replace("\\", "").split(".")
        module = ".".join(parts[:2]) if len(parts) > 2 else parts[0]
        module = re.sub(r"\[\d+\]", "", module)
        rate = activity.get(f"{inst}.Q", activity.get(f"{inst}.Q_N", (None, 0.0)))[0]
        if rate is None:
            fail(f"no activity at {inst}.Q")
        entry = modules[module]
        entry[0] += 1
        entry[1] += rate / cycles
        entry[2] += rate / cycles < 0.01
    print()
    print(f"{'ungated core_clk registers by module':<44} {'flops':>6} {'changes':>8} {'< 1%':>6}")
    for module, (count, changes, quiet) in sorted(modules.items(), key=lambda item: -item[1][0])[:args.candidates]:
        print(f"{module:<44} {count:>6} {changes / count:>8.4f} {quiet:>6}")
    print("(changes: mean share of cycles in which a register's output changes; < 1%: registers that change in fewer than 1% of cycles)")


if __name__ == "__main__":
    main()
