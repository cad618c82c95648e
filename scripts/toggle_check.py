#!/usr/bin/env python3
# Multiplier input toggles of idle lanes

import argparse
import os
import re
import sys

OPERANDS = {"operand_factor_even": 8, "operand_factor_odd": 8, "operand_element": 16}
REGISTER = re.compile(r"^\s*\(INSTANCE (lane\[(\d+)\]\.unit\.(\w+)(?:\[(\d+)\])?)\$\S*\s*$")
PIN = re.compile(r"^\s*\((\w+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)\)\s*$")


def stop(message):
    print(f"FAIL {message}", flush=True)
    print("toggle check FAILED", flush=True)
    sys.exit(1)


# Read the state pins of the lanes' operand and activity registers
def read_registers(path):
    registers = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = REGISTER.match(line)
            if match:
                name, lane, signal, bit = match.groups()
                if signal in OPERANDS or signal == "active":
                    current = registers.setdefault((int(lane), signal, int(bit or 0)), {"name": name})
                else:
                    current = None
                continue
            if current is None:
                continue
            match = PIN.match(line)
            if match:
                pin, low, high, toggles = match.groups()
                current[pin] = (int(low), int(high), int(toggles))
            elif line.strip() == ")" and "QN" in current and "IQNN" in current:
                current = None
    return registers


# Count a register's toggles in the window
# The dump starts at the window, so the state pin that holds 1 there counts
# one transition that is not a toggle. Its complement starts at 0, so the
# smaller count of the pair is the register's.
def toggles_of(register):
    for pin in ("QN", "IQNN"):
        if pin not in register:
            stop(f"{register['name']} has no {pin} in the activity file")
    return min(register["QN"][2], register["IQNN"][2])


# Write a copy with toggles on one idle lane's element register
def broken_copy(path, lane, out):
    target = f"(INSTANCE lane[{lane}].unit.operand_element[5]$"
    inside = False
    changed = 0
    with open(path) as source, open(out, "w") as copy:
        for line in source:
            if line.strip().startswith(target):
                inside = True
            elif inside and line.strip() == ")":
                inside = False
            elif inside and re.match(r"^\s*\((QN|IQNN) ", line):
                line = re.sub(r"\(TC \d+\)", "(TC 6)", line)
                changed += 1
            copy.write(line)
    if changed != 2:
        stop(f"could not break lane {lane} in {out}")
    print(f"wrote {out} with 6 toggles on lane[{lane}].unit.operand_element[5]", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--break-lane", type=int)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.saif):
        stop(f"no activity file {arguments.saif}, so run make measure-power first")
    saif = arguments.saif
    if arguments.break_lane is not None:
        saif = os.path.join(os.path.dirname(arguments.report), "broken.saif")
        broken_copy(arguments.saif, arguments.break_lane, saif)
    print(f"reading {saif}", flush=True)
    registers = read_registers(saif)

    # Find the lanes that stay idle through the window
    idle = []
    for lane in range(arguments.lanes):
        if (lane, "active", 0) not in registers:
            stop(f"lane {lane} has no active register in {saif}")
        active = registers[(lane, "active", 0)]
        if "IQNN" not in active:
            stop(f"{active['name']} has no IQNN in {saif}")
        low, high, toggles = active["IQNN"]
        if high == 0 and toggles == 0:
            idle.append(lane)
    if not idle:
        stop(f"no lane stays idle in the window of {saif}")
    busy = [lane for lane in range(arguments.lanes) if lane not in idle]

    # Count each operand's toggles in every lane
    lines = [f"activity {arguments.saif}", f"busy lanes {' '.join(map(str, busy)) or 'none'}",
             f"idle lanes {' '.join(map(str, idle))}", f"{'lane':6} {'state':6} " +
             " ".join(f"{operand:>20}" for operand in OPERANDS)]
    failures = []
    for lane in range(arguments.lanes):
        counts = []
        for operand, width in OPERANDS.items():
            total = 0
            for bit in range(width):
                key = (lane, operand, bit)
                if key not in registers:
                    stop(f"lane[{lane}].unit.{operand}[{bit}] is missing from {saif}")
                count = toggles_of(registers[key])
                total += count
                if lane in idle and count:
                    failures.append(f"lane[{lane}].unit.{operand}[{bit}] toggles {count} times")
            counts.append(total)
        state = "idle" if lane in idle else "busy"
        lines.append(f"{lane:<6} {state:6} " + " ".join(f"{count:20d}" for count in counts))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)

    for failure in failures:
        print(f"FAIL {failure}", flush=True)
    if failures:
        print(f"toggle check FAILED: {len(failures)} multiplier input bits of idle lanes toggle", flush=True)
        sys.exit(1)
    print(f"toggle check PASSED: no multiplier input of the {len(idle)} idle lanes toggles", flush=True)


if __name__ == "__main__":
    main()
