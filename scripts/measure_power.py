#!/usr/bin/env python3
# Idle, partial and full-load power

import argparse
import concurrent.futures
import decimal
import glob
import gzip
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

RUNS = ("idle", "partial", "workload")
IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 40.0

WINDOW = """\
`timescale 1ns / 1ps
module power_window;
  real from_ns;
  real to_ns;
  string dump;

  // Dump the window alone, then stop
  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)
        && $value$plusargs("dump=%s", dump)) begin
      #(from_ns);
      $dumpfile(dump);
      $dumpvars(0, {top}.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule

bind {top} power_window window ();
"""

# Tracing the bench's own signals stops the simulator's build with an internal
# error, so every line of the bench but the design's instance is left out, and
# the bench's variables are kept public so that none is moved into a function.
TRACE_CONFIG = """\
`verilator_config
public_flat_rw -module "{top}" -var "*"
tracing_off -file "{bench}" -lines 1-{before}
tracing_off -file "{bench}" -lines {after}-{last}
tracing_off -file "model/*"
tracing_off -file "*/power_window.sv"
"""


PENDING_KEY = "lora_delta_measure_power"
# The pending row passes the partial-load share alone, up to the figure that
# it gives in these words
PENDING_FIGURE = re.compile(r"(?<!\S)partial-load standard-cell power (\d+(?:\.\d+)?)% of full load\b")


def stop(message):
    print(f"FAIL {message}", flush=True)
    print("power check FAILED", flush=True)
    sys.exit(1)


def run(command, log_path, environment=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                env={**os.environ, **(environment or {})})
    if result.returncode:
        with open(log_path) as log:
            print("".join(log.readlines()[-15:]), end="")
        stop(f"{shlex.join(command[:3])} ... exited with {result.returncode}, see {log_path}")


# Read pins, functions and state of the cells that the netlist uses
def read_liberty(paths, wanted):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                depth = line.count("{") - line.count("}")
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = {"pins": {}, "state": None, "icg": None} if name in wanted else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and kind in ("ff", "latch"):
                        cell["state"] = {"kind": kind, "vars": [v.strip() for v in name.split(",")]}
                    stack.append((kind, name))
                    depth -= 1
                for _ in range(depth):
                    stack.append(None)
                for _ in range(-depth):
                    stack.pop()
                if match or depth or cell is None:
                    continue
                match = attribute.match(line)
                if not match or not stack or not stack[-1]:
                    continue
                key, value = match.groups()
                kind, name = stack[-1]
                if kind == "pin" and key in ("direction", "function", "state_function"):
                    cell["pins"].setdefault(name, {})[key] = value.strip()
                elif kind in ("ff", "latch") and key in ("clocked_on", "next_state", "enable", "data_in"):
                    cell["state"][key] = value.strip()
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    cell["icg"] = value.strip()
    return cells


def expression(text):
    text = text.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z_(!]", text):
        raise ValueError(f"implicit AND in '{text}'")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# Write a zero-delay model of each cell
def cell_model(name, cell):
    pins = {p: d for p, d in cell["pins"].items() if d.get("direction") in ("input", "output")}
    inputs = sorted(p for p, d in pins.items() if d["direction"] == "input")
    outputs = sorted(p for p, d in pins.items() if d["direction"] == "output")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {p};" for p in inputs] + [f"  output {p};" for p in outputs]
    state = cell["state"]
    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise ValueError(f"clock gate style {cell['icg']}")
        # The enable latch is open while CLK is low, so it is stable at the rising edge
        lines += ["  reg IQ;", "  always_latch", "    if (!CLK)", "      IQ = ENA | SE;"]
    elif state and state["kind"] == "ff":
        clock = state["clocked_on"]
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [f"  reg {state['vars'][0]};",
                  f"  always @({edge} {clock.lstrip('!')})",
                  f"    {state['vars'][0]} <= {expression(state['next_state'])};",
                  f"  wire {state['vars'][1]} = ~{state['vars'][0]};"]
    elif state and state["kind"] == "latch":
        lines += [f"  reg {state['vars'][0]};", "  always_latch",
                  f"    if ({expression(state['enable'])})",
                  f"      {state['vars'][0]} = {expression(state['data_in'])};",
                  f"  wire {state['vars'][1]} = ~{state['vars'][0]};"]
    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ValueError(f"output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def bench_passed(lines):
    lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    return bool(lines) and lines[-1] == "BENCH PASS" and not any(
        "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines)


def simulate(commands, threads):
    def one(job):
        command, log_path = job
        with open(log_path, "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        return log_path
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        return list(pool.map(one, commands))


# Sum the breakdown of a run by one or two of its columns
def read_breakdown(path):
    table = []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header != ["run", "unit", "kind", "vt", "cells", "internal_w", "switching_w", "leakage_w"]:
            stop(f"unexpected header in {path}")
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) != len(header):
                stop(f"unparsed line in {path}: {line.strip()}")
            run, unit, kind, vt, cells, internal, switching, leakage = fields
            table.append({"unit": unit, "kind": kind, "vt": vt, "cells": int(cells),
                          "internal": 1000 * float(internal), "switching": 1000 * float(switching),
                          "leakage": 1000 * float(leakage)})
    return table


# Standard-cell power of a run, mW, from its power report
def read_cells(path):
    if not os.path.isfile(path):
        stop(f"missing power report {path}")
    try:
        with open(path) as handle:
            groups = json.load(handle)
        cells = 1000 * (groups["Total"]["total"] - groups["Macro"]["total"])
        clock = 1000 * groups["Clock"]["total"]
        view = 1000 * groups["Macro"]["total"]
    except (ValueError, KeyError, TypeError) as error:
        stop(f"unparsed power report {path}: {error!r}")
    return {"cells": cells, "clock": clock, "view": view}


# Read the partial-load share that the pending row lets pass, None without a row
def pending_partial(path):
    if not os.path.isfile(path):
        stop(f"missing pending list {path}")
    with open(path) as handle:
        rows = [line.strip() for line in handle if line.split()[:1] == [PENDING_KEY]]
    if not rows:
        return None
    if len(rows) > 1:
        stop(f"{len(rows)} rows {PENDING_KEY} in {path}, where one gives the figure")
    match = PENDING_FIGURE.search(rows[0])
    if not match:
        stop(f"row {PENDING_KEY} in {path} gives no figure as 'partial-load standard-cell power N% of full load'")
    return decimal.Decimal(match.group(1))


# Judge the idle and partial-load shares of full load
# A miss passes only where it is the partial-load share alone, and that share
# at the row's digits is no more than the row's figure, since the row gives
# the measured share to those digits.
def judge(cells, stage, source, spares_passed, pending):
    allowed = pending_partial(pending)
    full = cells["workload"]
    if full <= 0:
        stop(f"full-load standard-cell power is {full:.3f} mW")
    failures = []
    shares = {}
    for name, limit in (("idle", IDLE_LIMIT_PCT), ("partial", PARTIAL_LIMIT_PCT)):
        shares[name] = 100 * cells[name] / full
        passed = shares[name] <= limit
        print(f"{'PASS' if passed else 'FAIL'} {name} power: standard cells {cells[name]:.2f} mW is "
              f"{shares[name]:.1f}% of full load {full:.2f} mW (limit {limit:.0f}%), {stage}, {source}", flush=True)
        if not passed:
            failures.append(name)
    if not spares_passed:
        print("power check FAILED: " + ", ".join(failures + ["spare cells"]), flush=True)
        return 1
    if not failures:
        if allowed is not None:
            print(f"note: row {PENDING_KEY} in {pending} lists a partial-load miss that this layout does not have",
                  flush=True)
        print("power check passed", flush=True)
        return 0

    # Let the listed partial-load miss pass up to the row's figure
    if allowed is None:
        print(f"power check FAILED: {', '.join(failures)}, no row {PENDING_KEY} in {pending}", flush=True)
        return 1
    if "idle" in failures:
        print(f"FAIL idle power: row {PENDING_KEY} in {pending} passes only the partial-load share", flush=True)
        print("power check FAILED: " + ", ".join(failures), flush=True)
        return 1
    step = decimal.Decimal(1).scaleb(allowed.as_tuple().exponent)
    share = decimal.Decimal(repr(shares["partial"])).quantize(step, rounding=decimal.ROUND_HALF_UP)
    if share > allowed:
        print(f"FAIL partial power: {share}% of full load is over the {allowed}% of row {PENDING_KEY} in {pending}",
              flush=True)
        print("power check FAILED: partial", flush=True)
        return 1
    print(f"power check OPEN: partial load {share}% of full load, listed as {PENDING_KEY} up to {allowed}% "
          f"in {pending}", flush=True)
    return 0


# Judge the reports of an earlier measurement without running it again
def judge_reports(reports, pending):
    print(f"judging the power reports in {reports}, without simulation or analysis", flush=True)
    cells = {}
    for name in RUNS:
        figures = read_cells(f"{reports}/{name}.json")
        cells[name] = figures["cells"]
        print(f"{name:10} cells {figures['cells']:8.2f} mW, clock {figures['clock']:8.2f} mW", flush=True)
    print("spare cells: not judged, since the netlist is not read", flush=True)
    return judge(cells, "from reports", reports, True, pending)


def total(rows, **match):
    return sum(r["internal"] + r["switching"] + r["leakage"] for r in rows
               if all(r[key] == value for key, value in match.items()))


def leakage(rows, **match):
    return sum(r["leakage"] for r in rows if all(r[key] == value for key, value in match.items()))


def print_breakdown(breakdown, cells):
    units = sorted({r["unit"] for rows in breakdown.values() for r in rows},
                   key=lambda unit: -total(breakdown["workload"], unit=unit))
    kinds = sorted({r["kind"] for rows in breakdown.values() for r in rows},
                   key=lambda kind: -total(breakdown["workload"], kind=kind))
    print("standard-cell power by unit, mW, with the leakage of the full-load run")
    print(f"{'unit':16} " + " ".join(f"{name:>9}" for name in RUNS) + f" {'leakage':>9}")
    for unit in units:
        print(f"{unit:16} " + " ".join(f"{total(breakdown[name], unit=unit):9.3f}" for name in RUNS)
              + f" {leakage(breakdown['workload'], unit=unit):9.3f}")
    print("standard-cell power by kind, mW (clock free-running: ahead of every clock gate)")
    print(f"{'kind':20} {'cells':>7} " + " ".join(f"{name:>9}" for name in RUNS))
    for kind in kinds:
        count = sum(r["cells"] for r in breakdown["idle"] if r["kind"] == kind)
        print(f"{kind:20} {count:7d} " + " ".join(f"{total(breakdown[name], kind=kind):9.3f}" for name in RUNS))
    for vt in ("LVT", "SLVT", "RVT"):
        print(f"{vt + ' cells':28} " + " ".join(f"{total(breakdown[name], vt=vt):9.3f}" for name in RUNS))
    print(f"{'leakage':28} " + " ".join(f"{leakage(breakdown[name]):9.3f}" for name in RUNS))
    for name in RUNS:
        summed = sum(total(breakdown[name], unit=unit) for unit in units)
        if abs(summed - cells[name]) > 0.01 * cells[name]:
            stop(f"breakdown of {name} sums to {summed:.3f} mW against {cells[name]:.3f} mW")

    # Split partial load into the fixed part and the busy lanes
    busy = [f"lane[{lane}].unit" for lane in (0, 1)]
    lanes = sorted({unit for unit in units if unit.startswith("lane[")})
    idle = breakdown["idle"]
    traffic = total(breakdown["partial"], unit="thru") - total(idle, unit="thru")
    fixed = cells["idle"] + traffic
    decode = (cells["partial"] - fixed) / len(busy)
    full = (cells["workload"] - cells["idle"] - (total(breakdown["workload"], unit="thru") - total(idle, unit="thru"))) \
        / len(lanes)
    print(f"fixed part {fixed:.2f} mW (idle {cells['idle']:.2f} and through-bus traffic {traffic:.2f}), "
          f"a decode lane {decode:.2f} mW with its share of the common units "
          f"({sum(total(breakdown['partial'], unit=unit) - total(idle, unit=unit) for unit in busy) / len(busy):.2f} in the lane), "
          f"a full-load lane {full:.2f} mW", flush=True)


# Spare cells have their inputs tied and their outputs open, so any power
# other than leakage means that their activity was not read as constant.
def check_spares(breakdown, netlist_spares, netlist):
    if not netlist_spares:
        if any(r["unit"] == "spare" for rows in breakdown.values() for r in rows):
            print(f"FAIL spare cells: the breakdown has a unit spare, but {netlist} holds no spare cells")
            return False
        print(f"spare cells: none in {netlist}")
        return True
    passed = True
    for name in RUNS:
        rows = [r for r in breakdown[name] if r["unit"] == "spare"]
        count = sum(r["cells"] for r in rows)
        dynamic = sum(r["internal"] + r["switching"] for r in rows)
        static = leakage(rows)
        good = count == netlist_spares and dynamic <= 0.01 * static
        print(f"{'PASS' if good else 'FAIL'} spare cells in {name}: {count:,} in the breakdown of "
              f"{netlist_spares:,} in the netlist, leakage {1000 * static:.2f} uW, "
              f"internal and switching {1000 * dynamic:.3f} uW (at most 1% of the leakage)", flush=True)
        passed = passed and good
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/flow/lora_delta.final.odb")
    parser.add_argument("--spef", help="extracted parasitics; wires are estimated from placement when not given")
    parser.add_argument("--netlist", help="gate-level Verilog; written from the database when not given")
    parser.add_argument("--router", help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--verilate", help="command that builds a simulation with Verilator's options")
    parser.add_argument("--limits", default="signoff/lora_delta.limits.toml")
    parser.add_argument("--work", default="build/measure")
    parser.add_argument("--pending", default="signoff/pending",
                        help="open items; the partial-load miss listed under lora_delta_measure_power is reported as open")
    parser.add_argument("--judge", metavar="REPORTS",
                        help="judge the power reports already in this folder, and measure nothing")
    arguments = parser.parse_args()
    if arguments.judge:
        return judge_reports(arguments.judge, arguments.pending)
    if not arguments.router or not arguments.verilate:
        parser.error("--router and --verilate are needed to measure")

    work = arguments.work
    os.makedirs(f"{work}/reports", exist_ok=True)
    router = shlex.split(arguments.router)
    threads = int(os.environ.get("MEASURE_THREADS", "3"))
    database = arguments.db
    if not os.path.isfile(database):
        stop(f"missing database {database}")
    spef = arguments.spef
    if spef and not os.path.isfile(spef):
        stop(f"missing parasitics {spef}")
    wires = f"parasitics from {spef}" if spef else "no parasitics file, so pre-route wire estimates from placement"
    print(f"database {database}, {wires}", flush=True)
    with open(arguments.limits, "rb") as handle:
        sram_mw = tomllib.load(handle)["power"]["macro_mw"]
    with open("design.json") as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]

    # Write the netlist of the database
    netlist = arguments.netlist
    if netlist is None:
        netlist = f"{work}/lora_delta.v"
        print(f"writing {netlist} from {database}", flush=True)
        run(router + ["scripts/measure_power.tcl"], f"{work}/netlist.log",
            {"POWER_DB": database, "POWER_NETLIST": netlist})
    if not os.path.isfile(netlist):
        stop(f"missing netlist {netlist}")

    # Model the cells from the typical Liberty views
    with open(netlist) as handle:
        text = handle.read()
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
    netlist_spares = len(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+spare_\w+\s*\(", text, re.M))
    print(f"{netlist_spares:,} spare cells in {netlist}", flush=True)
    lib_dir = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lib/NLDM"
    libraries = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_[LRS]*VT_TT_nldm_2*.lib*"))
    print(f"modelling {len(masters)} cell types of {netlist} from {len(libraries)} typical Liberty files", flush=True)
    cells = read_liberty(libraries, masters)
    models = f"{work}/cells.v"
    with open(models, "w") as handle:
        # Give taps and other cells without signal pins an empty model
        for name in sorted(masters - set(cells)):
            if re.search(rf"^\s*{name}\s+\S+\s*\(\s*\.", text, re.M):
                stop(f"no Liberty cell for {name}")
            handle.write(f"module {name} ();\nendmodule\n")
        for name in sorted(cells):
            try:
                handle.write(cell_model(name, cells[name]))
            except ValueError as error:
                stop(f"cannot model {name}: {error}")

    # Trace the design alone, during the window that the bench prints
    with open(f"{work}/power_window.sv", "w") as handle:
        handle.write(WINDOW.format(top=bench["top"]))
    bench_file = bench["files"][-1]
    with open(bench_file) as handle:
        lines = handle.read().splitlines()
    first = next((n for n, line in enumerate(lines, 1) if re.match(rf"^\s*{design['top']}\s+dut\b", line)), None)
    if first is None:
        stop(f"no instance dut of {design['top']} in {bench_file}")
    with open(f"{work}/trace.vlt", "w") as handle:
        handle.write(TRACE_CONFIG.format(top=bench["top"], bench=bench_file, before=first - 1,
                                         after=first + 1, last=len(lines)))

    # Build the bench around the netlist, unless the last build is newer than its sources
    # Build with Verilator's options, which can write SAIF. A VCD of the
    # workload window would take many gigabytes.
    sources = [f"{work}/trace.vlt", netlist, models] + sorted(glob.glob("tb/models/fakeram_*.v")) + \
        bench["files"] + [f"{work}/power_window.sv"]
    binary = f"{work}/obj/bench"
    if os.path.isfile(binary) and all(os.path.getmtime(binary) > os.path.getmtime(f) for f in sources
                                      if not f.startswith(work) or f == netlist):
        print(f"keeping {binary}, which is newer than its sources", flush=True)
    else:
        print(f"building the bench on {netlist} in {work}/obj", flush=True)
        started = time.monotonic()
        run(shlex.split(arguments.verilate) + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--trace-saif",
             "--trace-underscore", "--top-module", bench["top"], "-Mdir", f"{work}/obj", "-o", "bench",
             "-j", str(threads), *sources], f"{work}/build.log")
        print(f"built in {time.monotonic() - started:.0f} s", flush=True)

    # Run each test once for its verdict and window
    print(f"running {', '.join(RUNS)} on {netlist}", flush=True)
    started = time.monotonic()
    logs = simulate([([binary, f"+test={name}", f"+period_ns={period_ns}"], f"{work}/{name}.log") for name in RUNS],
                    threads)
    windows = {}
    for name, log_path in zip(RUNS, logs):
        with open(log_path) as handle:
            lines = handle.read().splitlines()
        figures = dict(re.findall(r"^FIGURE (\w+) ([\d.]+)$", "\n".join(lines), re.M))
        if not bench_passed(lines):
            stop(f"test={name} fails on {netlist}, see {log_path}")
        if f"{name}_from_ns" not in figures or f"{name}_to_ns" not in figures:
            stop(f"test={name} prints no window, see {log_path}")
        windows[name] = (float(figures[f"{name}_from_ns"]), float(figures[f"{name}_to_ns"]))
        print(f"PASS test={name} on {netlist}, window {windows[name][0]:.0f} to {windows[name][1]:.0f} ns", flush=True)

    # Run each test again and dump its window
    for name in RUNS:
        if os.path.isfile(f"{work}/{name}.saif"):
            os.remove(f"{work}/{name}.saif")
    simulate([([binary, f"+test={name}", f"+period_ns={period_ns}", f"+window_from_ns={windows[name][0]}",
                f"+window_to_ns={windows[name][1]}", f"+dump={work}/{name}.saif"], f"{work}/{name}.dump.log")
              for name in RUNS], threads)
    print(f"simulated in {time.monotonic() - started:.0f} s", flush=True)
    for name in RUNS:
        saif = f"{work}/{name}.saif"
        if not os.path.isfile(saif):
            stop(f"test={name} wrote no {saif}, see {work}/{name}.dump.log")
        with open(saif) as handle:
            text = handle.read()
        # The dump counts toggles from its start but gives the whole run as its duration
        span_ps = round((windows[name][1] - windows[name][0]) * 1000)
        text = re.sub(r"\(DURATION \d+\)", f"(DURATION {span_ps})", text, count=1)
        with open(saif, "w") as handle:
            handle.write(text)
        toggles = re.search(r"^\s*\(clk \(T0 \d+\) \(T1 \d+\) .*\(TC (\d+)\)\)$", text, re.M)
        expected = 2 * span_ps / (period_ns * 1000)
        if not toggles or abs(int(toggles.group(1)) / expected - 1) > 0.01:
            stop(f"clk toggles {toggles.group(1) if toggles else 'missing'} in {saif}, expected {expected:.0f}")
        print(f"{saif}: {span_ps / 1000:.0f} ns, {int(toggles.group(1)) // 2} clk cycles", flush=True)

    # Analyse power on the database
    reports = f"{work}/reports"
    print(f"analysing power on {database}, log in {work}/power.log", flush=True)
    run(router + ["scripts/measure_power.tcl"], f"{work}/power.log",
        {"POWER_DB": database, "POWER_SPEF": spef or "", "POWER_SCOPE": f"{bench['top']}/dut", "POWER_REPORTS": reports,
         "POWER_RUNS": " ".join(f"{name} {work}/{name}.saif" for name in RUNS)})
    with open(f"{work}/power.log") as handle:
        log = handle.read()
    results = {}
    breakdowns = {}
    for name in RUNS:
        figures = read_cells(f"{reports}/{name}.json")
        annotated = re.search(rf"run {name}:.*?\nsaif\s+(\d+)\nunannotated\s+(\d+)", log, re.S)
        if not annotated:
            stop(f"no activity annotation for {name} in {work}/power.log")
        covered = 100 * int(annotated.group(1)) / (int(annotated.group(1)) + int(annotated.group(2)))
        if covered < 95:
            stop(f"activity of {name} from {work}/{name}.saif reaches only {covered:.1f}% of the pins")
        sram = 0.0
        with open(f"{reports}/{name}.sram") as handle:
            for line in handle:
                instance, master, density = line.split()
                sram += sram_mw[master] * float(density) * period_ns * 1e-9 / 2
        results[name] = {"cells": figures["cells"], "clock": figures["clock"], "sram": sram,
                         "view": figures["view"], "covered": covered}
        breakdown_path = f"{reports}/{name}.units.csv"
        if not os.path.isfile(breakdown_path):
            stop(f"missing breakdown {breakdown_path}")
        breakdowns[name] = read_breakdown(breakdown_path)

    # Report the runs and judge the ratios
    stage = "routed" if spef else "pre-route"
    print(f"power in mW at TT from {database} ({stage}), activity from {work}/RUN.saif", flush=True)
    print(f"{'run':10} {'window ns':>15} {'annotated':>10} {'cells':>8} {'clock':>8} {'SRAM est':>9} "
          f"{'SRAM view':>10} {'total est':>10}")
    for name in RUNS:
        result = results[name]
        window = f"{windows[name][0]:.0f}-{windows[name][1]:.0f}"
        print(f"{name:10} {window:>15} {result['covered']:9.1f}% {result['cells']:8.2f} {result['clock']:8.2f} "
              f"{result['sram']:9.2f} {result['view']:10.2f} {result['cells'] + result['sram']:10.2f}", flush=True)
    print("Standard cells include the clock network. SRAM power is an estimate, the full-rate figures of the "
          "limits scaled by each macro's accesses per cycle, because the fakeram views are typical only. "
          "The views' own figure is shown beside it and left out of the total.", flush=True)
    print_breakdown(breakdowns, {name: results[name]["cells"] for name in RUNS})
    spares_passed = check_spares(breakdowns, netlist_spares, netlist)
    with_sram = {name: results[name]["cells"] + results[name]["sram"] for name in RUNS}
    for name in ("idle", "partial"):
        print(f"{name} with the SRAM estimate: {with_sram[name]:.2f} mW is "
              f"{100 * with_sram[name] / with_sram['workload']:.1f}% of {with_sram['workload']:.2f} mW (estimate)")
    return judge({name: results[name]["cells"] for name in RUNS}, stage, database, spares_passed, arguments.pending)


if __name__ == "__main__":
    sys.exit(main())
