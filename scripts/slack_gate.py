#!/usr/bin/env python3
# Slack gate of a saved layout

import argparse
import decimal
import os
import re
import sys

CHECKS = (("setup", "ss", "SS"), ("hold", "ff", "FF"))
FIGURE = re.compile(r"^(ss setup|ff hold) (-?\d+\.\d+) ps at (\S+)$")
SOURCE = re.compile(r"^(layout|parasitics) (\S+)$")


def stop(message):
    print(f"FAIL {message}", flush=True)
    print("slack gate FAILED", flush=True)
    sys.exit(1)


# Read the figures of the report, every line of which must parse
def read_report(path):
    if not os.path.isfile(path):
        stop(f"missing report {path}")
    figures = {}
    sources = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            figure = FIGURE.match(line)
            source = SOURCE.match(line)
            if figure:
                check = figure.group(1).split()[1]
                if check in figures:
                    stop(f"{path} line {number} gives {check} twice")
                figures[check] = (decimal.Decimal(figure.group(2)), figure.group(3))
            elif source:
                sources[source.group(1)] = source.group(2)
            else:
                stop(f"unparsed line {number} of {path}: {line}")
    for check, scene, corner in CHECKS:
        if check not in figures:
            stop(f"{path} gives no {check} at {corner}")
    for kind in ("layout", "parasitics"):
        if kind not in sources:
            stop(f"{path} names no {kind}")
    return figures, sources


# Read the figure that a pending row lets pass, None without a row
# A row gives its figure as "setup -4.6 ps at SS" or "hold -1.2 ps at FF".
def pending_figure(path, key, check, corner):
    if not os.path.isfile(path):
        stop(f"missing pending list {path}")
    with open(path) as handle:
        rows = [line.strip() for line in handle if line.split()[:1] == [key]]
    if not rows:
        return None
    if len(rows) > 1:
        stop(f"{len(rows)} rows {key} in {path}, where one gives the figure")
    match = re.search(rf"(?<!\S){check} (-\d+(?:\.\d+)?) ps at {corner}\b", rows[0])
    if not match:
        stop(f"row {key} in {path} gives no figure as '{check} -N ps at {corner}'")
    return decimal.Decimal(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="setup and hold report of the layout's timing session")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--setup-key", required=True, help="pending row that may list a setup miss at SS")
    parser.add_argument("--hold-key", required=True, help="pending row that may list a hold miss at FF")
    arguments = parser.parse_args()
    keys = {"setup": arguments.setup_key, "hold": arguments.hold_key}

    figures, sources = read_report(arguments.report)
    print(f"slack gate: {sources['layout']} on {sources['parasitics']}", flush=True)
    allowed = {check: pending_figure(arguments.pending, keys[check], check, corner) for check, scene, corner in CHECKS}

    # Judge each check, and let a row pass a miss down to its own figure
    # The slack is rounded to the row's digits away from zero, as the row's
    # figure is the measured slack written to those digits.
    verdicts = []
    for check, scene, corner in CHECKS:
        slack, endpoint = figures[check]
        key = keys[check]
        label = f"{check} at {corner}: {slack} ps at {endpoint}"
        if slack >= 0:
            note = f", row {key} lists a miss that is gone" if allowed[check] is not None else ""
            print(f"PASS {label}{note}", flush=True)
            verdicts.append("passed")
        elif allowed[check] is None:
            print(f"FAIL {label}, no row {key} in {arguments.pending}", flush=True)
            verdicts.append("FAILED")
        else:
            step = decimal.Decimal(1).scaleb(allowed[check].as_tuple().exponent)
            rounded = slack.quantize(step, rounding=decimal.ROUND_HALF_UP)
            if rounded >= allowed[check]:
                print(f"OPEN {label}, listed as {key} down to {allowed[check]} ps", flush=True)
                verdicts.append("OPEN")
            else:
                print(f"FAIL {label} ({rounded} ps), beyond the {allowed[check]} ps of row {key}", flush=True)
                verdicts.append("FAILED")

    for verdict in ("FAILED", "OPEN", "passed"):
        if verdict in verdicts:
            print(f"slack gate {verdict}", flush=True)
            return 1 if verdict == "FAILED" else 0


if __name__ == "__main__":
    sys.exit(main())
