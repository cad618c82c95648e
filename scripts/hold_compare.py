#!/usr/bin/env python3
# Hold slack of two extractions compared

import argparse
import csv
import sys


def read(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"hold compare: {error}")
    if not rows or set(rows[0]) != {"endpoint", "slack_ps"}:
        sys.exit(f"hold compare: {path} is not a list of hold ends")
    return {row["endpoint"]: float(row["slack_ps"]) for row in rows}


def spread(label, values):
    values = sorted(values)
    count = len(values)
    if count < 100:
        sys.exit(f"hold compare: only {count} ends for {label}")
    pick = lambda share: values[min(count - 1, int(share * count))]
    print(f"{label}: {count} ends, worst {values[0]:+.2f}, 1% {pick(0.01):+.2f}, 5% {pick(0.05):+.2f}, "
          f"median {pick(0.5):+.2f}, 95% {pick(0.95):+.2f}, best {values[-1]:+.2f} ps", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="hold_ends.csv of the reference extraction")
    parser.add_argument("other", help="hold_ends.csv of the other extraction")
    parser.add_argument("--near", type=float, default=25.0, help="slack in ps under which an end counts as near a miss")
    arguments = parser.parse_args()
    reference = read(arguments.reference)
    other = read(arguments.other)
    common = [end for end in reference if end in other]
    print(f"{len(common)} ends in both, {len(reference)} and {len(other)} listed", flush=True)

    # Slack of the reference less that of the other
    spread("every listed end", [reference[end] - other[end] for end in common])
    near = [end for end in common if other[end] < arguments.near]
    spread(f"ends under {arguments.near:g} ps", [reference[end] - other[end] for end in near])
    spread("scan inputs among them", [reference[end] - other[end] for end in near if end.endswith("/SI")])
    spread("data inputs among them", [reference[end] - other[end] for end in near if end.endswith("/D")])


if __name__ == "__main__":
    main()
