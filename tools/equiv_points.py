#!/usr/bin/env python3
# ==============================================================================
# equiv_points.py : differing compare points from an equivalence report
# ==============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the checker's report.json")
    parser.add_argument("--status", type=int, required=True, help="the checker's exit status")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.report) as source:
        report = json.load(source)
    verdict = report.get("verdict")

    # Exit 0 is an equal pair, 1 a difference with its points; any other
    # status or verdict is no answer, and the stage stops.
    if args.status == 0 and verdict == "EQUIVALENT":
        points = []
    elif args.status == 1 and verdict == "NOT-EQUIVALENT":
        diagnosis = report.get("diagnosis") or {}
        failing = diagnosis.get("failing") or []
        if diagnosis.get("undecided"):
            sys.exit(f"equivalence: {diagnosis['undecided']} points undecided, so the list of changes is not complete")
        if not failing:
            sys.exit("equivalence: the designs differ but the report names no point")
        points = []
        for item in failing:
            name = item["candidate"]
            if ":" in name:
                register, pin = name.rsplit(":", 1)
                if pin != "data":
                    sys.exit(f"equivalence: point {name} is not a register's data input")
                points.append(f"register {register}")
            else:
                points.append(f"output {name}")
    else:
        sys.exit(f"equivalence: exit {args.status}, verdict {verdict}: no list of changes")

    with open(args.out, "w") as out:
        for point in points:
            out.write(point + "\n")
    print(f"equivalence: {len(points)} compare points differ")


if __name__ == "__main__":
    main()
