import re
import sys

TABLE = "all sinks with the SRAM clock pins, ns"
COLUMNS = ["clock", "corner", "sinks", "min", "mean", "max", "skew", "max slew"]

# Release 1.3's mean insertion, to which the chip balanced its audio hub and
# APB bridge, and the distance from it that the chip's balance allows.
REFERENCE_MEAN = {
    ("core_clk", "ss"): 3.998,
    ("core_clk", "ff"): 1.455,
    ("apb_pclk", "ss"): 4.082,
    ("apb_pclk", "ff"): 1.503,
}
REFERENCE_BAND = {"ss": 0.10, "ff": 0.05}

# Targets of the block's tree, core_clk at ss over all sinks.
MEAN_MOST = 4.0
SKEW_MOST = 0.35


def read_table(path):
    with open(path) as report:
        lines = report.read().splitlines()
    if TABLE not in lines:
        raise ValueError(f"{path}: no table '{TABLE}'")
    start = lines.index(TABLE) + 1
    if lines[start].split() != ["clock", "corner", "sinks", "min", "mean", "max", "skew", "max", "slew"]:
        raise ValueError(f"{path}: unexpected header '{lines[start]}'")
    rows = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 8 or not re.fullmatch(r"\d+", fields[2]):
            raise ValueError(f"{path}: row does not parse: '{line}'")
        rows[(fields[0], fields[1])] = dict(zip(COLUMNS[2:], map(float, fields[2:])))
    return rows


def checks(rows):
    results = []

    def need(clock, corner):
        if (clock, corner) not in rows:
            raise ValueError(f"no row for {clock} at {corner}")
        return rows[(clock, corner)]

    core = need("core_clk", "ss")
    results.append(("core_clk ss mean", core["mean"] <= MEAN_MOST,
                    f"{core['mean']:.3f} ns, at most {MEAN_MOST:.3f}"))
    results.append(("core_clk ss skew", core["skew"] <= SKEW_MOST,
                    f"{core['skew']:.3f} ns, at most {SKEW_MOST:.3f}"))
    for (clock, corner), reference in REFERENCE_MEAN.items():
        mean = need(clock, corner)["mean"]
        band = REFERENCE_BAND[corner]
        results.append((f"{clock} {corner} balance", abs(mean - reference) <= band,
                        f"{mean:.3f} ns, {mean - reference:+.3f} from 1.3's {reference:.3f}, within {band:.2f}"))
    return results


def check(path):
    try:
        results = checks(read_table(path))
    except (OSError, ValueError) as error:
        print(f"FAIL report: {error}")
        return 1
    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    failed = sum(not passed for _, passed, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_clock.py REPORT")
    sys.exit(check(sys.argv[1]))
