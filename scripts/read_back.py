#!/usr/bin/env python3
# Read-back check of the hand-off views

import argparse
import fnmatch
import functools
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

DESIGN = "lora_delta"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SUPPLIES = ("VDD", "VSS")

# Port paths on which each model must agree with the routed block: port, clock, direction
NAMED_PORTS = (
    ("act_tdata[0]", "clk", "in"),
    ("thru_in_data[0]", "clk", "in"),
    ("ring_in_data[0]", "ring_clk", "in"),
    ("delta_tvalid", "clk", "out"),
    ("thru_out_data[0]", "clk", "out"),
    ("ring_out_valid", "ring_clk", "out"),
)
# The model sees a port's wire as a lumped load, which moves the long ring
# inputs by up to 4 ps. The other paths agree within 1 ps.
TOLERANCE_PS = 5.0

# Planned edge of each interface and the setting that names its layer
PIN_PLAN = (
    (("thru_in_*",), "west", None, "thru_pin_layer"),
    (("thru_out_*",), "east", None, "thru_pin_layer"),
    (("act_*",), "north", "west", "edge_pin_layer"),
    (("delta_*",), "north", "east", "edge_pin_layer"),
    (("feed_*",), "south", None, "edge_pin_layer"),
    (("clk", "rst_n", "scan_*", "ring_*"), "south", "west", "edge_pin_layer"),
)

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)
    return passed


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    return path


@functools.lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, log, environment):
    started = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env={**os.environ, **environment})
    with open(log) as handle:
        text = handle.read()
    if status != 0:
        raise Unreadable(f"{' '.join(command)} exited with {status}, see {log}")
    return text, time.monotonic() - started


# Read the flow's literal settings that name the pin layers
def read_settings(path):
    settings = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (\S+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# Read the die and the pins of the routed DEF, in um
def read_def_pins(path):
    units = die = None
    pins = {}
    current = None
    in_pins = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise Unreadable(f"{path} line {number}: die is not a rectangle: {text}")
                    die = values
                elif re.match(r"^PINS \d+ ;$", text):
                    in_pins = True
                continue
            if text == "END PINS":
                break
            match = re.match(r"^- (\S+) \+ NET \S+ .*\+ DIRECTION (\w+)", text)
            if match:
                current = {"direction": match.group(2), "shapes": [], "place": None}
                pins[match.group(1)] = current
                continue
            match = re.match(r"^\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", text)
            if match and current is not None:
                current["shapes"].append([match.group(1)] + [int(value) for value in match.groups()[1:]])
                continue
            match = re.match(r"^\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;$", text)
            if match and current is not None:
                if match.group(4) != "N":
                    raise Unreadable(f"{path} line {number}: pin orientation {match.group(4)} is not handled")
                current["place"] = (int(match.group(2)), int(match.group(3)))
                continue
            if text in ("+ PORT",):
                continue
            raise Unreadable(f"{path} line {number}: unparsed line in PINS: {text}")
    if units is None or die is None or not pins:
        raise Unreadable(f"{path} gives no units, die or pins")
    for name, pin in pins.items():
        if pin["place"] is None or not pin["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no shape or place")
        x, y = pin["place"]
        pin["shapes"] = [(layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)
                         for layer, x0, y0, x1, y1 in pin["shapes"]]
    return [value / units for value in die], pins


# Read the abstract; every line must be understood
def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        words = text.rstrip(";").split()
        if not text or text.startswith("#"):
            continue
        if section == "units":
            if text == "END UNITS":
                section = None
            elif not re.match(r"^DATABASE MICRONS \d+ ;$", text):
                raise Unreadable(f"{path} line {number}: unparsed line: {text}")
            continue
        if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and macro is None:
            continue
        if text == "UNITS":
            section = "units"
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            continue
        if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and pin is None and section is None:
            continue
        match = re.match(r"^SIZE (\S+) BY (\S+) ;$", text)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
            section = "pin"
            continue
        if section == "pin" and words[0] in ("DIRECTION", "USE", "SHAPE"):
            pin[words[0].lower()] = words[1]
            continue
        if section == "pin" and text == "PORT":
            section = "port"
            continue
        if section in ("port", "obs") and words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            continue
        match = re.match(r"^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$", text)
        if match and section in ("port", "obs") and layer is not None:
            box = tuple(float(value) for value in match.groups())
            if section == "port":
                pin["shapes"].append((layer,) + box)
            else:
                obstructions.setdefault(layer, []).append(box)
            continue
        if section == "port" and text == "END":
            section = "pin"
            layer = None
            continue
        if section == "pin" and words == ["END", list(pins)[-1]]:
            section = None
            pin = None
            continue
        if text == "OBS" and section is None:
            section = "obs"
            continue
        if section == "obs" and text == "END":
            section = None
            layer = None
            continue
        if section is None and words == ["END", macro]:
            continue
        if section is None and text == "END LIBRARY":
            continue
        raise Unreadable(f"{path} line {number}: unparsed line: {text}")
    if macro is None or size is None:
        raise Unreadable(f"{path} has no macro or no size")
    return macro, size, pins, obstructions


# Read the ports of the netlist, one name a bit
def read_netlist_ports(path):
    ports = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"^\s*(wire|\w+_ASAP7_75t_\w+|fakeram\w*)\s", line):
                break
    if not ports:
        raise Unreadable(f"{path} declares no port")
    return ports


def near(a, b):
    return abs(a - b) < 0.0005


def edge_of(box, width, height):
    layer, x0, y0, x1, y1 = box
    edges = []
    if near(x0, 0):
        edges.append("west")
    if near(x1, width):
        edges.append("east")
    if near(y0, 0):
        edges.append("south")
    if near(y1, height):
        edges.append("north")
    return edges


def check_lef(lef_path, def_path, settings_path):
    print(f"abstract {lef_path} against {def_path}", flush=True)
    settings = read_settings(settings_path)
    (die_x0, die_y0, die_x1, die_y1), def_pins = read_def_pins(def_path)
    macro, size, pins, obstructions = read_lef(lef_path)
    width, height = die_x1 - die_x0, die_y1 - die_y0

    report("lef macro", macro == DESIGN, f"macro {macro}")
    report("lef size", near(size[0], width) and near(size[1], height) and near(die_x0, 0) and near(die_y0, 0),
           f"{size[0]:.3f} x {size[1]:.3f} um against the die {width:.3f} x {height:.3f} um")

    # Same pins in both
    signals = sorted(name for name in def_pins if name not in SUPPLIES)
    missing = [name for name in def_pins if name not in pins]
    extra = [name for name in pins if name not in def_pins]
    report("lef pins", not missing and not extra,
           f"{len(pins)} pins, {len(signals)} signals; missing {missing[:5]} extra {extra[:5]}")

    # Each signal pin where the layout has it
    moved = []
    for name in signals:
        if name not in pins:
            continue
        got = sorted(tuple(round(value, 3) for value in shape[1:]) + (shape[0],) for shape in pins[name]["shapes"])
        want = sorted(tuple(round(value, 3) for value in shape[1:]) + (shape[0],) for shape in def_pins[name]["shapes"])
        if got != want:
            moved.append(name)
    report("lef pin shapes", not moved, f"{len(signals) - len(moved)} of {len(signals)} signal pins equal the "
           f"routed layout's; differing {moved[:5]}")

    # Each signal pin on its planned edge and layer
    counts = {}
    strays = []
    for name in signals:
        if name not in pins:
            continue
        rule = next((rule for rule in PIN_PLAN if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule[0])), None)
        if rule is None:
            strays.append(f"{name} (no interface)")
            continue
        _, edge, half, layer_setting = rule
        layer = settings.get(layer_setting)
        shapes = pins[name]["shapes"]
        centre = sum((shape[1] + shape[3]) / 2 for shape in shapes) / len(shapes)
        right_half = "east" if centre > width / 2 else "west"
        placed = all(edge in edge_of(shape, width, height) and shape[0] == layer for shape in shapes)
        if not placed or (half is not None and right_half != half):
            strays.append(f"{name} ({' '.join(edge_of(shapes[0], width, height))} {shapes[0][0]})")
        key = f"{edge}{' ' + half if half else ''} {layer}"
        counts[key] = counts.get(key, 0) + 1
    detail = ", ".join(f"{count} {key}" for key, count in sorted(counts.items()))
    report("lef pin plan", not strays, f"{detail}; off plan {strays[:5]}")

    # Through bus bit i at one height on both edges
    uneven = []
    pairs = 0
    for name in signals:
        if not name.startswith("thru_in_"):
            continue
        partner = "thru_out_" + name[len("thru_in_"):]
        if name not in pins or partner not in pins:
            uneven.append(f"{name} has no {partner}")
            continue
        pairs += 1
        west = pins[name]["shapes"][0]
        east = pins[partner]["shapes"][0]
        if not (near(west[2], east[2]) and near(west[4], east[4])):
            uneven.append(f"{name} at {west[2]:.3f} um, {partner} at {east[2]:.3f} um")
    report("lef through bus", pairs > 0 and not uneven, f"{pairs} west and east pairs at equal height; {uneven[:3]}")

    # Supplies on M9 alone
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        layers = sorted({shape[0] for shape in pin["shapes"]}) if pin else []
        report(f"lef supply {supply}", pin is not None and pin["use"] == use and layers == ["M9"],
               f"use {pin['use'] if pin else None}, {len(pin['shapes']) if pin else 0} shapes on {layers}")

    # Routing and grid layers blocked over the whole die
    open_layers = []
    for index in range(1, 10):
        layer = f"M{index}"
        boxes = obstructions.get(layer, [])
        if not any(near(box[0], 0) and near(box[1], 0) and near(box[2], width) and near(box[3], height) for box in boxes):
            open_layers.append(layer)
    report("lef obstructions", not open_layers, f"M1 to M9 blocked over the die; open {open_layers}")


def read_liberty_pins(path):
    pins = set()
    with open(need(path)) as handle:
        text = handle.read()
    library = re.search(r'^library \("?(\w+)"?\) \{', text, re.M)
    cell = re.search(r'^\s*cell \("?(\w+)"?\) \{', text, re.M)
    if not library or not cell:
        raise Unreadable(f"{path} has no library or cell group")
    for match in re.finditer(r'^\s*pin\("?([^")]+)"?\) \{', text, re.M):
        pins.add(match.group(1))
    return text, library.group(1), cell.group(1), pins


def clock_periods(model_sdc):
    """The period of each clock in the constraints that the models were written under"""
    with open(need(model_sdc)) as handle:
        periods = dict(re.findall(r"^create_clock -name (\w+) -period ([\d.]+) ", handle.read(), re.M))
    if set(periods) != {"clk", "ring_clk"}:
        raise Unreadable(f"{model_sdc} does not give the periods of clk and ring_clk: {periods}")
    return {clock: float(period) for clock, period in periods.items()}


def minimum_periods(text, clock, lib_path):
    """Every value of the minimum_period arcs of one clock pin"""
    start = re.search(r'^\s*pin\("?%s"?\) \{' % clock, text, re.M)
    if not start:
        raise Unreadable(f"{lib_path} has no pin {clock}")
    end = re.search(r'^\s*pin\(', text[start.end():], re.M)
    group = text[start.end():start.end() + end.start()] if end else text[start.end():]
    values = []
    for match in re.finditer(r"timing_type : minimum_period;", group):
        arc = group[match.end():].split("timing()", 1)[0]
        found = re.findall(r'values\("([^"]+)"\)', arc)
        if not found:
            raise Unreadable(f"a minimum_period arc of {clock} in {lib_path} has no values")
        for entry in found:
            values += [float(value) for value in entry.split(",")]
    if not values:
        raise Unreadable(f"{lib_path} has no minimum_period arc on {clock}")
    return values


def check_liberty(corner, lib_path, netlist_ports, model_sdc):
    print(f"{corner.upper()} model {lib_path}", flush=True)
    text, library, cell, pins = read_liberty_pins(lib_path)
    first = text.split("\n", 2)[:2]
    report(f"lib {corner} header", first[0].startswith("/* LoRA delta unit") and "make handoff" in first[1],
           " ".join(line.strip() for line in first))
    report(f"lib {corner} names", library == f"{DESIGN}_{corner}" and cell == DESIGN, f"library {library}, cell {cell}")
    stamps = re.findall(r"(?:/(?:work|var|opt|tmp|home|root)/\S*|\b\d{4}-\d{2}-\d{2}\b|\b\d{2}:\d{2}:\d{2}\b)", text)
    report(f"lib {corner} stable", not stamps, f"no date, time or absolute path; found {stamps[:3]}")
    missing = sorted(set(netlist_ports) - pins)
    extra = sorted(pins - set(netlist_ports))
    report(f"lib {corner} ports", not missing and not extra,
           f"{len(pins)} pins for {len(netlist_ports)} netlist ports; missing {missing[:5]} extra {extra[:5]}")
    # The model must let the chip run each clock at its period
    unit = re.search(r'^\s*time_unit : "([^"]+)";', text, re.M)
    if not unit or unit.group(1) != "1ps":
        raise Unreadable(f"{lib_path} has time unit {unit.group(1) if unit else None}, not 1ps")
    for clock, period in sorted(clock_periods(model_sdc).items()):
        worst = max(minimum_periods(text, clock, lib_path))
        report(f"lib {corner} minimum period {clock}", worst <= period,
               f"{worst:.1f} ps in the model against the {period:g} ps period, {period - worst:+.1f} ps")


def slacks(text, source):
    found = {}
    for line in text.splitlines():
        match = re.match(r"^SLACK (\S+) (setup|hold) (\S+)$", line)
        if match:
            port, check, value = match.groups()
            if value == "none":
                raise Unreadable(f"{source}: no {check} path at {port}")
            found[(port, check)] = float(value)
    expected = {(port, check) for port, _, _ in NAMED_PORTS for check in ("setup", "hold")}
    if set(found) != expected:
        raise Unreadable(f"{source}: slacks of {sorted(expected - set(found))} missing")
    return found


def tool_errors(text, allowed=("1212",)):
    found = []
    for line in text.splitlines():
        match = re.match(r"^\[?(Warning|Error|WARNING|ERROR)\b[ :]*(\S*)", line)
        if match and not any(code in line for code in allowed):
            found.append(line.strip())
    return found


def check_model_timing(corner, lib_path, arguments, netlist_ports, model_sdc):
    work = arguments.work
    ports = " ".join(f"{port} {clock} {direction}" for port, clock, direction in NAMED_PORTS)

    # Wrapper around the model, and the clocks, drive and load of its constraints
    wrapper = f"{work}/{DESIGN}_wrapper.v"
    names = sorted({re.sub(r"\[\d+\]$", "", name) for name in netlist_ports})
    widths = {}
    for name in netlist_ports:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    with open(wrapper, "w") as handle:
        handle.write(f"module {DESIGN}_wrapper ({', '.join(names)});\n")
        for name in names:
            direction = netlist_ports.get(name) or netlist_ports[f"{name}[0]"]
            bits = f"[{widths[name] - 1}:0] " if name in widths else ""
            handle.write(f"  {direction} {bits}{name};\n")
        handle.write(f"  {DESIGN} block ({', '.join(f'.{name}({name})' for name in names)});\n")
        handle.write("endmodule\n")
    check_sdc = f"{work}/model_check.sdc"
    with open(need(model_sdc)) as handle:
        kept = [line for line in handle if re.match(
            r"^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_driving_cell|set_load) "
            r"|^set_timing_derate -(early|late) [\d.]+$", line)]
    with open(check_sdc, "w") as handle:
        handle.writelines(kept)

    # Time the named ports on the block and on the model
    common = {"HANDOFF_CORNER": corner, "HANDOFF_PORTS": ports}
    block_text, _ = run(shlex.split(arguments.router) + ["flow/handoff_port_timing.tcl"],
                        f"{work}/port_timing_block_{corner}.log",
                        {**common, "HANDOFF_VIEW": "block", "HANDOFF_SOURCE": arguments.source,
                         "HANDOFF_WORK": work, "HANDOFF_MODEL_SDC": model_sdc})
    model_text, model_time = run(shlex.split(arguments.timer) + ["flow/handoff_port_timing.tcl"],
                                 f"{work}/port_timing_model_{corner}.log",
                                 {**common, "HANDOFF_VIEW": "model", "HANDOFF_LIB": lib_path,
                                  "HANDOFF_WRAPPER": wrapper, "HANDOFF_CHECK_SDC": check_sdc})
    errors = tool_errors(model_text)
    report(f"lib {corner} reads", not errors,
           f"the open timer links the model in a wrapper of every port ({model_time:.0f} s); {errors[:3]}")
    block = slacks(block_text, f"{work}/port_timing_block_{corner}.log")
    model = slacks(model_text, f"{work}/port_timing_model_{corner}.log")

    # Turn each slack into the time of the arc, without the clock's uncertainty
    periods = dict(re.findall(r"^create_clock -name (\w+) -period ([\d.]+) ", "".join(kept), re.M))
    margins = dict(re.findall(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) \[all_clocks\]$", "".join(kept), re.M))
    if len(periods) != 2 or len(margins) != 2:
        raise Unreadable(f"{check_sdc} does not give both clocks and both uncertainties")
    for port, clock, direction in NAMED_PORTS:
        period = float(periods[clock])
        for check in ("setup", "hold"):
            key = (port, check)
            difference = model[key] - block[key]
            if direction == "in" and check == "setup":
                what, time_of = "input setup", lambda slack: period - float(margins["setup"]) - slack
            elif direction == "in":
                what, time_of = "input hold", lambda slack: -float(margins["hold"]) - slack
            elif check == "setup":
                what, time_of = "late clock to output", lambda slack: period - float(margins["setup"]) - slack
            else:
                what, time_of = "early clock to output", lambda slack: slack + float(margins["hold"])
            report(f"lib {corner} {what} {port}", abs(difference) <= TOLERANCE_PS,
                   f"{time_of(model[key]):.2f} ps in the model, {time_of(block[key]):.2f} ps on the block "
                   f"({clock}, {check} slack {model[key]:.2f} against {block[key]:.2f}, difference {difference:+.2f}, "
                   f"tolerance {TOLERANCE_PS:.0f})")


def check_sdc(mode, sdc_path, netlist, arguments):
    print(f"{mode} constraints {sdc_path} on {netlist}", flush=True)
    with open(need(sdc_path)) as handle:
        text = handle.read()
    lines = text.splitlines()
    report(f"sdc {mode} header", len(lines) > 1 and lines[0].startswith("# LoRA delta unit")
           and "make handoff" in lines[1], " ".join(lines[:2]))
    outside = [line for line in lines if re.match(r"^\s*(source|include)\b", line) or "/opt/" in line]
    report(f"sdc {mode} standalone", not outside, f"no file read from outside; found {outside[:2]}")
    log = f"{arguments.work}/sdc_{mode}.log"
    output, seconds = run(shlex.split(arguments.timer) + ["flow/handoff_sdc_check.tcl"], log,
                          {"HANDOFF_NETLIST": netlist, "HANDOFF_SDC": sdc_path})
    for corner in CORNERS:
        block = re.search(rf"^CONSTRAINTS {corner} begin\n(.*?)^CONSTRAINTS {corner} end$", output, re.S | re.M)
        if not block:
            report(f"sdc {mode} {corner}", False, f"the timer did not finish reading it, see {log}")
            continue
        errors = tool_errors(block.group(1), allowed=())
        report(f"sdc {mode} {corner}", not errors,
               f"read on the final netlist with handoff_corner {corner}, {len(errors)} warnings; {errors[:3]}")
    print(f"{mode} constraints read in {seconds:.0f} s", flush=True)


def check_files(arguments):
    views = arguments.views

    # Copies of the stream and the extraction
    copies = [(f"{views}/{DESIGN}.gds", f"{arguments.source}/{DESIGN}.gds")]
    copies += [(f"{views}/{DESIGN}_{corner}.spef", arguments.spef) for corner in CORNERS]
    for copy, original in copies:
        same = os.path.isfile(copy) and os.path.isfile(original) and sha256(copy) == sha256(original)
        report(f"copy {os.path.basename(copy)}", same, f"equal to {original}")
    for run_name in ("idle", "partial", "workload"):
        path = f"{views}/power/{run_name}.json"
        report(f"power {run_name}", os.path.isfile(path), path)

    # Both netlists have the same ports
    logical = read_netlist_ports(need(f"{views}/{DESIGN}.v"))
    physical = read_netlist_ports(need(f"{views}/{DESIGN}_physical.v"))
    supplies = {name for name in physical if name in SUPPLIES}
    report("netlists", set(physical) - supplies == set(logical) and supplies == set(SUPPLIES),
           f"{len(logical)} port bits in both, supplies {sorted(supplies)} in the physical one")

    # Manifest against the files
    manifest_path = f"{views}/manifest.json"
    if not os.path.isfile(manifest_path):
        report("manifest", False, f"missing {manifest_path}")
        return logical
    with open(manifest_path) as handle:
        manifest = json.load(handle)
    wrong = [entry["path"] for entry in manifest["files"]
             if not os.path.isfile(f"{views}/{entry['path']}") or sha256(f"{views}/{entry['path']}") != entry["sha256"]]
    listed = {entry["path"] for entry in manifest["files"]}
    present = set()
    for folder, _, files in os.walk(views):
        relative = os.path.relpath(folder, views)
        if relative.split(os.sep)[0] == "work":
            continue
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            if path != "manifest.json":
                present.add(path)
    report("manifest", not wrong and listed == present,
           f"{len(listed)} files, commit {manifest['commit'][:12]}{' with local changes' if manifest['dirty'] else ''}, "
           f"run {manifest['run']}; wrong {wrong[:3]} unlisted {sorted(present - listed)[:3]}")
    return logical


# Make a copy of one view with a fault, to see the check fail on it
def break_view(kind, views, work):
    folder = f"{work}/broken"
    os.makedirs(folder, exist_ok=True)
    if kind == "lef":
        source = need(f"{views}/{DESIGN}.lef")
        target = f"{folder}/{DESIGN}.lef"
        with open(source) as handle:
            text = handle.read()
        pattern = r"(PIN thru_out_data\[7\]\n(?:.*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;"
        match = re.search(pattern, text)
        if not match:
            raise Unreadable("no pin thru_out_data[7] to move in the abstract")
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        moved = f"{match.group(1)}{x0:g} {y0 + 0.288:g} {x1:g} {y1 + 0.288:g} ;"
        text = text[:match.start()] + moved + text[match.end():]
        print(f"fault: thru_out_data[7] moved up by 0.288 um in {target}", flush=True)
    elif kind == "period":
        source = need(f"{views}/{DESIGN}_ss.lib")
        target = f"{folder}/{DESIGN}_ss.lib"
        with open(source) as handle:
            text = handle.read()
        start = re.search(r'^\s*pin\("clk"\) \{', text, re.M)
        arc = re.compile(r'(timing_type : minimum_period;.*?values\(")([^"]+)("\))', re.S)
        match = arc.search(text, start.end()) if start else None
        if not match:
            raise Unreadable("no minimum_period arc of clk in the SS model")
        text = text[:match.start(2)] + "840.0" + text[match.end(2):]
        print(f"fault: the minimum period of clk set to 840.0 ps in {target}", flush=True)
    else:
        source = need(f"{views}/{DESIGN}_ss.lib")
        target = f"{folder}/{DESIGN}_ss.lib"
        with open(source) as handle:
            text = handle.read()
        match = re.search(r'\n    pin\("delta_tvalid"\) \{\n.*?\n    \}', text, re.S)
        if not match:
            raise Unreadable("no pin delta_tvalid to remove from the SS model")
        text = text[:match.start()] + text[match.end():]
        print(f"fault: pin delta_tvalid removed from {target}", flush=True)
    with open(target, "w") as handle:
        handle.write(text)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--source", required=True, help="folder of the routed database")
    parser.add_argument("--spef", required=True, help="the router's extraction of the routed database")
    parser.add_argument("--work", required=True, help="folder for logs and scratch files")
    parser.add_argument("--model-sdc", required=True, help="constraints that the models were written under")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--router", required=True, help="command that runs an OpenROAD Tcl script on the database")
    parser.add_argument("--timer", default="sta -no_splash -exit", help="open timer that reads the views")
    parser.add_argument("--break", dest="fault", choices=("lef", "lib", "period"),
                        help="check a copy with a fault in it")
    arguments = parser.parse_args()

    started = time.monotonic()
    os.makedirs(arguments.work, exist_ok=True)
    views = arguments.views
    lef = f"{views}/{DESIGN}.lef"
    libs = {corner: f"{views}/{DESIGN}_{corner}.lib" for corner in CORNERS}

    steps = []
    try:
        if arguments.fault == "lef":
            lef = break_view("lef", views, arguments.work)
        elif arguments.fault in ("lib", "period"):
            libs["ss"] = break_view(arguments.fault, views, arguments.work)
    except Unreadable as error:
        report("fault", False, str(error))

    try:
        netlist_ports = check_files(arguments)
    except Unreadable as error:
        report("files", False, str(error))
        netlist_ports = None
    steps.append(("abstract", lambda: check_lef(lef, f"{arguments.source}/{DESIGN}.final.def", arguments.settings)))
    if netlist_ports:
        for corner in CORNERS:
            steps.append((f"{corner} model", lambda corner=corner: check_liberty(
                corner, libs[corner], netlist_ports, arguments.model_sdc)))
            steps.append((f"{corner} model timing", lambda corner=corner: check_model_timing(
                corner, libs[corner], arguments, netlist_ports, arguments.model_sdc)))
    for mode in MODES:
        steps.append((f"{mode} constraints", lambda mode=mode: check_sdc(
            mode, f"{views}/{DESIGN}_{mode}.sdc", f"{views}/{DESIGN}.v", arguments)))
    for name, step in steps:
        try:
            step()
        except Unreadable as error:
            report(name, False, str(error))

    print(f"read-back took {time.monotonic() - started:.0f} s", flush=True)
    if failures:
        print(f"read-back FAILED: {len(failures)} checks ({', '.join(failures[:8])})", flush=True)
        sys.exit(1)
    print("read-back PASS", flush=True)


if __name__ == "__main__":
    main()
