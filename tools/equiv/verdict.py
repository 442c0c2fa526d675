#!/usr/bin/env python3
import argparse
import json
import sys

# Assumptions that a pass may name. Any other line in the report means the
# job lets off more than was agreed, so the run fails.
AGREED = (
    "inputs held at constants: scan_en=0, scan_mode=0",
    "the golden powers up in whatever state serves",
    "control_rule: off",
    "boxes, compared at their pins alone: ",
    "cells of the candidate that only load a net let off: ",
)


def fail(message):
    print(f"EQUIV FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--status", type=int, required=True, help="exit status of the run")
    parser.add_argument("--expect", choices=("equivalent", "different"), required=True)
    parser.add_argument("--boxes", type=int, required=True, help="macros compared at their pins")
    parser.add_argument("--cell", help="the planted cell that the difference must name")
    parser.add_argument("--agree", action="append", default=[],
                        help="the start of one more assumption that this job may name")
    args = parser.parse_args()

    try:
        with open(args.report) as source:
            report = json.load(source)
        verdict = report["verdict"]
        code = report["exit_code"]
        why = report.get("why", "")
        assumes = list(report["assumes"])
        wall = report["resources"]["wall_s"]
        differences = report["comparison"]["differences"]
        compared = report["comparison"]["compare_points_compared"]
        comparable = report["comparison"]["compare_points_comparable"]
        suspects = [suspect["cell"] for suspect in report.get("diagnosis", {}).get("suspects", [])]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"report {args.report} unreadable ({error!r}), run exit {args.status}")

    if code != args.status:
        fail(f"run exit {args.status}, report says {code} ({verdict})")

    # Boxes
    box_line = f"boxes, compared at their pins alone: {args.boxes}"
    if args.boxes and box_line not in assumes:
        fail(f"expected '{box_line}' among the assumptions: {assumes}")

    agreed = AGREED + tuple(args.agree)
    for line in assumes:
        if not line.startswith(agreed):
            fail(f"assumption not agreed: {line}")

    if args.expect == "equivalent":
        if args.status != 0 or verdict != "EQUIVALENT":
            fail(f"{verdict} (exit {args.status}): {why}")
        if not 0 < compared == comparable:
            fail(f"{compared} of {comparable} points compared")
        print(f"EQUIV PASS: {verdict} at {compared} points in {wall:.0f} s, assuming: {'; '.join(assumes)}")
        return

    # Planted fault
    if args.status != 1 or verdict != "NOT-EQUIVALENT":
        fail(f"planted fault gave {verdict} (exit {args.status}), not a difference: {why}")
    if not differences:
        fail("no difference listed in the report")
    if args.cell and args.cell not in suspects:
        fail(f"{args.cell} is not among the suspects {suspects}")
    places = ", ".join(difference["golden"] for difference in differences)
    print(f"EQUIV BAD CASE CAUGHT: {verdict} in {wall:.0f} s at {places}, suspects {' '.join(suspects)}")


if __name__ == "__main__":
    main()
