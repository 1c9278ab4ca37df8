#!/usr/bin/env python3
"""Port slack of the top against the PHY's view, compared with the slack against the top's own delays.

usage: phy_view_compare.py TOLERANCE_PS DIR RUN.. [--phy-clock] [--grade GRADE]
"""
import argparse
import os
import sys

INTERFACES = [(interface, kind) for interface in ("samples", "updates") for kind in ("max", "min")]
PARTITIONS = [f"p{n}" for n in range(8)]


def read_slacks(path, misses):
    if not os.path.exists(path):
        misses.append(f"no report {path}")
        return None
    slacks = {}
    for line in open(path):
        fields = line.split()
        try:
            interface, partition, kind, slack = fields[0], fields[1], fields[2], float(fields[3])
        except (IndexError, ValueError):
            misses.append(f"unparsed line in {path}: {line.strip()}")
            continue
        slacks[(interface, partition, kind)] = slack
    wanted = {(interface, partition, kind) for interface, kind in INTERFACES for partition in PARTITIONS}
    if set(slacks) != wanted:
        misses.append(f"{path} has {len(set(slacks) & wanted)} of the {len(wanted)} rows")
        return None
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tolerance", type=float)
    parser.add_argument("dir")
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--phy-clock", action="store_true")
    parser.add_argument("--grade", default="")
    args = parser.parse_args()
    grade = f" at grade {args.grade}" if args.grade else ""

    misses = []
    table = []
    for run in args.runs:
        mode, corner = run.rsplit("_", 1)
        sdc = read_slacks(os.path.join(args.dir, f"{run}_sdc.slack"), misses)
        view = read_slacks(os.path.join(args.dir, f"{run}_ports.slack"), misses)
        shown = read_slacks(os.path.join(args.dir, f"{run}_phy.slack"), misses) if args.phy_clock else None
        if sdc is None or view is None or (args.phy_clock and shown is None):
            continue
        for interface, kind in INTERFACES:
            keys = [(interface, partition, kind) for partition in PARTITIONS]
            for key in keys:
                difference = view[key] - sdc[key]
                if abs(difference) > args.tolerance:
                    misses.append(f"{mode} {corner} {interface} {key[1]} {kind}: SDC {sdc[key]:.2f} ps, view "
                                  f"{view[key]:.2f} ps, {difference:+.2f} ps beyond {args.tolerance:g} ps")
            row = [mode, corner, f"{interface} {kind}", min(sdc[k] for k in keys), min(view[k] for k in keys),
                   max((view[k] - sdc[k] for k in keys), key=abs)]
            if shown:
                row += [min(shown[k] for k in keys), max((shown[k] - sdc[k] for k in keys), key=abs)]
            table.append(row)

    # Worst slack over the eight partitions, and the largest difference of any one partition
    heading = f"{'mode':8} {'corner':6} {'interface':12} {'SDC':>8} {'view':>8} {'diff':>7}"
    if args.phy_clock:
        heading += f" {'PHY clock':>10} {'diff':>7}"
    print(heading)
    for row in table:
        line = f"{row[0]:8} {row[1]:6} {row[2]:12} {row[3]:8.2f} {row[4]:8.2f} {row[5]:+7.2f}"
        if args.phy_clock:
            line += f" {row[6]:10.2f} {row[7]:+7.2f}"
        print(line)
    if args.phy_clock:
        print("PHY clock: the lane clocks from the view's own pins, shown and not judged")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"PHY VIEW {'FAIL' if misses else 'PASS'} within {args.tolerance:g} ps, {len(args.runs)} runs{grade}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
