import os
import sys

from check_clock import REFERENCE_BAND, REFERENCE_MEAN, SKEW_MOST, TABLE

# The core_clk skew at ss and the apb_pclk mean at ss are moved outside their
# targets, and the names of the checks that must fail go to faults.txt.
def plant(path, out):
    with open(path) as report:
        lines = report.read().splitlines()
    start = lines.index(TABLE) + 2
    for index in range(start, len(lines)):
        fields = lines[index].split()
        if not fields:
            break
        clock, corner = fields[0], fields[1]
        low, mean, high, skew, slew = map(float, fields[3:])
        if (clock, corner) == ("core_clk", "ss"):
            high = low + SKEW_MOST + 0.02
            skew = high - low
        elif (clock, corner) == ("apb_pclk", "ss"):
            mean = REFERENCE_MEAN[(clock, corner)] - REFERENCE_BAND[corner] - 0.05
        else:
            continue
        lines[index] = "%-10s %-6s %7d %8.3f %8.3f %8.3f %8.3f %9.3f" % (clock, corner, int(fields[2]), low, mean, high, skew, slew)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "clocks.rpt"), "w") as copy:
        copy.write("\n".join(lines) + "\n")
    with open(os.path.join(out, "faults.txt"), "w") as faults:
        faults.write("core_clk ss skew\napb_pclk ss balance\n")
    return 0



if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: plant_clock_faults.py REPORT OUT")
    sys.exit(plant(sys.argv[1], sys.argv[2]))
