#!/usr/bin/env python3
# Summary of a power trace by kind and source

import argparse
import collections
import csv
import os
import sys


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"power trace: {path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"power trace: {path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", nargs=2, required=True, help="the run and the run it is compared with")
    parser.add_argument("--top", type=int, default=12)
    arguments = parser.parse_args()
    run, base = arguments.runs
    sums = {}
    units = {}
    for name in (run, base):
        sums[name] = collections.defaultdict(lambda: [0, 0.0, 0.0])
        units[name] = collections.defaultdict(float)
        for row in read(os.path.join(arguments.work, f"{name}.csv")):
            group = sums[name][(row["kind"], row["source"])]
            group[0] += int(row["cells"])
            group[1] += float(row["internal_mw"])
            group[2] += float(row["switching_mw"])
            units[name][row["unit"]] += float(row["internal_mw"]) + float(row["switching_mw"])

    # Groups by the rise from the base run
    def rise(key):
        now = sums[run].get(key, [0, 0.0, 0.0])
        before = sums[base].get(key, [0, 0.0, 0.0])
        return now[1] + now[2] - before[1] - before[2]
    keys = sorted(set(sums[run]) | set(sums[base]), key=rise, reverse=True)
    total = sum(rise(key) for key in keys)
    print(f"internal and switching power, {run} minus {base}, mW: {total:.3f}")
    print(f"{'kind':22} {'source':62} {'cells':>6} {'internal':>9} {'switching':>9} {'rise':>7}")
    for key in keys[:arguments.top]:
        count, internal, switching = sums[run].get(key, [0, 0.0, 0.0])
        print(f"{key[0]:22} {key[1][:62]:62} {count:6d} {internal:9.4f} {switching:9.4f} {rise(key):7.4f}")
    rest = sum(rise(key) for key in keys[arguments.top:])
    print(f"{'all other groups':85} {'':>6} {'':>9} {'':>9} {rest:7.4f}")
    print(f"by unit, {run} minus {base}, mW")
    for unit in sorted(set(units[run]) | set(units[base])):
        print(f"  {unit:16} {units[run][unit] - units[base][unit]:7.4f}")


if __name__ == "__main__":
    main()
