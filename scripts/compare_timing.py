#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Flow figures come from the closure report of each corner, sign-off's from
# its func mode at the same corner.
FIGURES = [
    ("setup", "closure_ss.rpt", "setup_slack_func_ss_100C_1v60_ns"),
    ("hold", "closure_ff.rpt", "hold_slack_func_ff_n40C_1v95_ns"),
]
WORST_LINE = re.compile(r"^worst setup slack ([-+]?\d+\.\d+) ns, worst hold slack ([-+]?\d+\.\d+) ns$", re.M)


def flow_slack(path, check):
    if not path.is_file():
        raise ValueError(f"missing {path}")
    found = WORST_LINE.findall(path.read_text())
    if len(found) != 1:
        raise ValueError(f"{path} holds {len(found)} worst slack lines, not one")
    setup, hold = found[0]
    return float(setup if check == "setup" else hold)


def signoff_figures(path, layout):
    if not path.is_file():
        raise ValueError(f"missing {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ValueError(f"{path} has no figures")
    if layout is not None:
        listed = report.get("inputs", {}).get(str(layout))
        if listed is None:
            raise ValueError(f"{path} does not list {layout} among its inputs")
        if listed != hashlib.sha256(layout.read_bytes()).hexdigest():
            raise ValueError(f"{path} judged another {layout} than the one in the build")
    return figures


def main():
    parser = argparse.ArgumentParser(description="flow slack against sign-off slack on the final layout")
    parser.add_argument("reports", type=Path, help="folder with closure_ss.rpt and closure_ff.rpt")
    parser.add_argument("signoff", type=Path, help="sign-off's report.json")
    parser.add_argument("--layout", type=Path, help="final DEF that sign-off must have judged")
    parser.add_argument("--tolerance", type=float, default=0.020, help="ns")
    args = parser.parse_args()

    try:
        figures = signoff_figures(args.signoff, args.layout)
    except (ValueError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL input: {error}")
        return 1

    failed = False
    print(f"{'check':<6} {'flow':>9} {'sign-off':>9} {'diff':>8}  figure")
    for check, report, name in FIGURES:
        try:
            flow = flow_slack(args.reports / report, check)
        except (ValueError, OSError) as error:
            print(f"FAIL {check}: {error}")
            failed = True
            continue
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            print(f"FAIL {check}: sign-off has no number for {name}")
            failed = True
            continue
        diff = flow - value
        print(f"{check:<6} {flow:+9.3f} {value:+9.3f} {diff * 1000:+6.0f}ps  {name}")
        if abs(diff) > args.tolerance + 1e-9:
            print(f"FAIL {check}: flow {flow:+.3f} ns and sign-off {value:+.3f} ns differ by more than {args.tolerance * 1000:.0f} ps")
            failed = True

    print("timing comparison failed" if failed else "flow and sign-off agree")
    return int(failed)


if __name__ == "__main__":
    sys.exit(main())
