import argparse
import os
import re
import subprocess
import sys
import time

TOP = "kyle_rnc"
BENCH = "scan_shift_tb"
SRAM_MODEL = "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
THREADS = os.environ.get("THREADS", "8")

# Cells without signal pins (fill, taps, decap) add nothing to the shift and
# only slow the build.
PHYSICAL_ONLY = re.compile(r"^\s*sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_\d+\s+\S+\s*\(\s*\);\s*$")


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            index, length, flops = int(fields[0]), int(fields[1]), fields[2:]
            if length != len(flops):
                sys.exit(f"scan_check: chain {index} lists {len(flops)} flops for a length of {length}")
            chains[index] = flops
    return chains


def verilog_name(odb_name):
    # Database names escape brackets; the netlist writes them as escaped identifiers.
    return "\\" + odb_name.replace("\\[", "[").replace("\\]", "]") + " "


def instance_pin_net(text, instance, pin):
    found = re.search(re.escape(verilog_name(instance)) + r"\s*\(", text)
    if not found:
        sys.exit(f"scan_check: no instance {instance} in the netlist")
    start = found.start()
    end = text.find(");", start)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"scan_check: {instance} has no pin {pin}")
    return start + match.start(1), start + match.end(1), match.group(1)


# A copy of the netlist in which one flop's scan input takes the net of the
# flop before it, so the chain skips that flop and is one shorter.
def break_chain(text, flops, position):
    skipped, flop = flops[position - 1], flops[position]
    _, _, feed = instance_pin_net(text, skipped, "SCD")
    start, end, old = instance_pin_net(text, flop, "SCD")
    print(f"scan_check: {flop} SCD moved from {old.strip()} to {feed.strip()}, past {skipped}")
    return text[:start] + feed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("work")
    parser.add_argument("--break-chain", type=int, help="simulate a copy with this chain cut short by one flop")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(12)):
        sys.exit(f"scan_check: chains {sorted(chains)} listed, 0 to 11 expected")
    os.makedirs(args.work, exist_ok=True)

    with open(args.netlist) as source:
        text = source.read()
    if args.break_chain is not None:
        flops = chains[args.break_chain]
        text = break_chain(text, flops, len(flops) // 2)
    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as copy:
        copy.writelines(line for line in text.splitlines(keepends=True) if not PHYSICAL_ONLY.match(line))

    # BUILD
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    files = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v"), SRAM_MODEL, netlist,
             "scripts/scan_shift_tb.sv"]
    build = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--timescale", "1ns/1ps", "--top-module", BENCH,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-j", THREADS, "-Mdir", build, "-o", BENCH] + files
    started = time.time()
    with open(os.path.join(args.work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"scan_check: the build failed, see {log.name}")
    print(f"scan_check: built in {time.time() - started:.0f} s")

    # SHIFT
    plusargs = [f"+length{index}={len(flops)}" for index, flops in sorted(chains.items())]
    started = time.time()
    result = subprocess.run([os.path.join(build, BENCH)] + plusargs, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    with open(os.path.join(args.work, "shift.log"), "w") as log:
        log.write(output)
    print(output, end="")
    print(f"scan_check: shifted in {time.time() - started:.0f} s")
    lines = [line for line in output.splitlines() if line.startswith("SCAN ")]
    passed = result.returncode == 0 and lines == [f"SCAN PASS {len(chains)} chains"]
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
