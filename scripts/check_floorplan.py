#!/usr/bin/env python3
# Floorplan and scan checks

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def stop(message):
    print(f"FAIL {message}", flush=True)
    print("floorplan check FAILED", flush=True)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        stop(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# Read the literal settings of the flow
def read_settings(path):
    settings = {}
    pending = ""
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not pending and (not line or line.startswith("#")):
            continue
        pending = f"{pending} {line}".strip()
        if pending.endswith("\\") or pending.count("{") > pending.count("}"):
            pending = pending.rstrip("\\")
            continue
        match = re.match(r"^set\s+(\w+)\s+(.+)$", pending)
        if not match:
            stop(f"settings line {number} is not a plain setting: {pending}")
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        elif value.startswith("["):
            value = None
        settings[name] = value
        pending = ""
    if pending:
        stop(f"settings end inside a setting: {pending}")
    return settings


def setting(settings, name):
    if settings.get(name) is None:
        stop(f"setting {name} is missing or not a literal")
    return settings[name]


# Read sizes, classes and pin directions of the LEF macros
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# Split a DEF into sections of statements
def read_def(path):
    text = read_text(path)
    design = {"components": {}, "pins": {}, "nets": {}, "special": defaultdict(set),
              "rows": [], "die": None, "units": None}
    sections = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS",
                "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS"}
    header = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS",
              "GCELLGRID", "END"}
    section = None
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if section:
            if statement.startswith(f"END {section}"):
                rest = statement[len(f"END {section}"):].strip()
                section = None
                if not rest:
                    continue
                statement = rest
            else:
                parse_statement(design, section, statement)
                continue
        keyword = statement.split()[0]
        if keyword in sections:
            section = keyword
        elif keyword == "UNITS":
            design["units"] = int(statement.split()[-1])
        elif keyword == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", statement)]
            design["die"] = numbers
        elif keyword == "ROW":
            words = statement.split()
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif keyword not in header:
            stop(f"unparsed DEF statement in {path}: {statement[:120]}")
    if design["die"] is None or design["units"] is None:
        stop(f"{path} has no DIEAREA or UNITS")
    return design


def unescape(name):
    return name.replace("\\", "")


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"^- (\S+) (\S+)(.*)$", statement)
        if not match:
            stop(f"unparsed component: {statement[:120]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(n) for n in halo.groups()) if halo else None,
        }
    elif section == "PINS":
        match = re.match(r"^- (\S+) \+ NET (\S+)(.*)$", statement)
        if not match:
            stop(f"unparsed pin: {statement[:120]}")
        name, net, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\w+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        design["pins"][unescape(name)] = {
            "direction": direction.group(1) if direction else "INOUT",
            "net": unescape(net),
            "layers": layers,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        match = re.match(r"^- (\S+)(.*)$", statement)
        if not match:
            stop(f"unparsed net: {statement[:120]}")
        name, rest = match.groups()
        connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", rest)]
        routed = re.findall(r"(?:ROUTED|NEW) (\w+)", rest)
        design["nets"][unescape(name)] = {"connections": connections, "layers": routed}
    elif section == "SPECIALNETS":
        match = re.match(r"^- (\S+)(.*)$", statement)
        if not match:
            stop(f"unparsed special net: {statement[:120]}")
        name, rest = match.groups()
        design["special"][name].update(re.findall(r"(?:ROUTED|NEW) (\w+)", rest))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/flow/2_scan.def")
    parser.add_argument("--placed", default="build/flow/3_place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/lora_delta.limits.toml")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = f"{flow_home}/platforms/asap7"
    lefs = [f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
            f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
            f"{platform}/lef/fakeram_256x64.lef",
            f"{platform}/lef/fakeram_256x128.lef"]
    masters = read_lef(lefs)
    limits = tomllib.loads(read_text(arguments.limits))
    print(f"read {len(masters)} LEF macros and {len(settings)} settings", flush=True)

    # Flow settings against the targets
    report("setting utilisation", float(setting(settings, "target_utilisation")) == 0.62,
           f"target_utilisation {setting(settings, 'target_utilisation')}")
    report("setting aspect", float(setting(settings, "aspect_ratio")) == 1.6,
           f"aspect_ratio {setting(settings, 'aspect_ratio')}")
    report("setting chains", int(setting(settings, "scan_chains")) == 16,
           f"scan_chains {setting(settings, 'scan_chains')}")
    signal_top = setting(settings, "signal_layers").split("-")[-1]
    clock_top = setting(settings, "clock_layers").split("-")[-1]
    top_layer = limits.get("routing", {}).get("top_layer")
    report("signal layers", signal_top == top_layer and clock_top == top_layer,
           f"signal and clock routing end on {signal_top} and {clock_top}, limit {top_layer}")
    supply_layers = setting(settings, "supply_layers")
    report("supply layers", supply_layers == ["M8", "M9"], f"mesh on {' '.join(supply_layers)}")

    # Starting utilisation from the floorplan with scan flops
    print(f"reading {arguments.floorplan}", flush=True)
    start = read_def(arguments.floorplan)
    units = start["units"]
    core = (min(r[0] for r in start["rows"]), min(r[1] for r in start["rows"]),
            max(r[0] + r[2] * r[3] for r in start["rows"]),
            max(r[1] for r in start["rows"]) + 0.27 * units)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    area = 0.0
    for name, component in start["components"].items():
        if component["master"] not in masters:
            stop(f"component {name} has master {component['master']}, which no LEF defines")
        width, height = masters[component["master"]]["size"]
        area += width * height
    utilisation = 100 * area / core_area
    report("starting utilisation", abs(utilisation - 62.0) <= 1.0,
           f"{utilisation:.2f}% ({area:.1f} um2 of cells, taps and macros over a core of {core_area:.1f} um2)")

    print(f"reading {arguments.placed}", flush=True)
    design = read_def(arguments.placed)
    units = design["units"]
    die = design["die"]
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    aspect = die_width / die_height
    report("outline", abs(aspect / 1.6 - 1) <= 0.01, f"die {die_width:.3f} x {die_height:.3f} um, {aspect:.4f}:1")
    frozen = [float(value) for value in setting(settings, "frozen_outline")]
    report("frozen outline", abs(die_width - frozen[0]) < 0.0005 and abs(die_height - frozen[1]) < 0.0005,
           f"die {die_width:.3f} x {die_height:.3f} um, frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")

    # Macros
    macros = {n: c for n, c in design["components"].items()
              if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    report("macro count", len(macros) == 20, f"{len(macros)} macros")
    orients = sorted({c["orient"] for c in macros.values()})
    report("macro orientation", set(orients) <= {"N", "FN"},
           f"orientations {' '.join(str(o) for o in orients)} (N is R0, FN is MY)")
    unfixed = [n for n, c in macros.items() if c["status"] not in ("FIXED", "FIRM", "COVER")]
    report("macros fixed", not unfixed, f"{len(unfixed)} not fixed")
    halo = round(float(setting(settings, "macro_halo")) * units)
    no_halo = [n for n, c in macros.items() if c["halo"] is None or min(c["halo"]) < halo]
    report("macro halos", not no_halo, f"{len(macros) - len(no_halo)} of {len(macros)} have a halo of at least {halo / units} um")
    boxes = {}
    for name, component in macros.items():
        width, height = masters[component["master"]]["size"]
        boxes[name] = (component["x"] / units, component["y"] / units,
                       component["x"] / units + width, component["y"] / units + height)
    half = die_height / 2
    north = [n for n, b in boxes.items() if b[3] > half]
    report("macros in the south half", not north,
           f"highest macro top at {max(b[3] for b in boxes.values()):.3f} um, half height {half:.3f} um")
    band = max(b[3] for b in boxes.values()) - min(b[1] for b in boxes.values())
    stack_gap = float(setting(settings, "macro_stack_gap"))
    report("one macro band", band <= 84.0 + stack_gap + 0.01,
           f"band {band:.3f} um tall, at most 84 um plus a {stack_gap} um stacking gap")
    channel = float(setting(settings, "macro_channel"))
    mirrored = sorted((b, n) for n, b in boxes.items() if macros[n]["orient"] == "FN")
    facing = 0
    for box, name in mirrored:
        partners = [b for n, b in boxes.items() if macros[n]["orient"] == "N"
                    and abs(b[0] - box[2] - channel) < 0.5 and b[1] < box[3] and b[3] > box[1]]
        facing += bool(partners)
    report("macro pairs face their channel", facing == len(mirrored) and len(mirrored) * 2 == len(macros),
           f"{facing} of {len(mirrored)} mirrored macros face an unmirrored one across {channel} um")

    # Pins by interface and edge
    bank_x = [b for n, b in boxes.items() if macros[n]["master"] == "fakeram_256x64"]
    bank_span = (min(b[0] for b in bank_x), max(b[2] for b in bank_x))

    def edge(pin):
        x, y = pin["x"] / units, pin["y"] / units
        if x <= 0.1:
            return "left"
        if x >= die_width - 0.1:
            return "right"
        if y <= 0.1:
            return "bottom"
        if y >= die_height - 0.1:
            return "top"
        return "inside"

    rules = [
        (r"^act_", "top", lambda x: x < die_width / 2, "north, west half"),
        (r"^delta_", "top", lambda x: x >= die_width / 2, "north, east half"),
        (r"^feed_", "bottom", lambda x: bank_span[0] <= x <= bank_span[1], "south, under the bank pairs"),
        (r"^(ring_|clk$|rst_n$|scan_)", "bottom", lambda x: x < bank_span[0], "south, west end"),
        (r"^thru_in_", "left", lambda x: True, "west edge"),
        (r"^thru_out_", "right", lambda x: True, "east edge"),
    ]
    checked = defaultdict(lambda: [0, 0])
    strays = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            strays.append(f"{name} unplaced")
            continue
        for pattern, side, inside, label in rules:
            if re.match(pattern, name):
                checked[label][0] += 1
                position = pin["x"] / units
                if edge(pin) == side and inside(position):
                    checked[label][1] += 1
                else:
                    strays.append(f"{name} on {edge(pin)} at ({position:.2f}, {pin['y'] / units:.2f})")
                break
        else:
            strays.append(f"{name} in no interface")
    for label, (count, good) in checked.items():
        report(f"pins {label}", count == good and count > 0, f"{good} of {count}")
    report("pins all placed", not strays, "; ".join(strays[:5]) or "every signal pin belongs to an interface")

    thru_layers = {layer for name, pin in design["pins"].items() if name.startswith("thru_") for layer in pin["layers"]}
    report("through-bus pin layers", thru_layers <= {"M6", "M4"}, " ".join(sorted(thru_layers)))
    unmatched = []
    heights = []
    for name, pin in design["pins"].items():
        if name.startswith("thru_in_"):
            other = design["pins"].get("thru_out_" + name[len("thru_in_"):])
            if other is None or other["y"] != pin["y"]:
                unmatched.append(name)
            heights.append(pin["y"] / units)
    report("through-bus bits level", not unmatched and heights, f"{len(heights) - len(unmatched)} of {len(heights)} bits at equal heights")
    spread = (min(heights) < 0.1 * die_height and max(heights) > 0.9 * die_height) if heights else False
    report("through-bus spread", spread, f"from {min(heights or [0]):.2f} to {max(heights or [0]):.2f} um of {die_height:.2f}")
    signal_pin_layers = {layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]}
    supply_pin_layers = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    top_index = int(top_layer[1:])
    report("signal pin layers", all(int(l[1:]) <= top_index for l in signal_pin_layers), " ".join(sorted(signal_pin_layers)))
    report("supply pins", supply_pin_layers == {"M9"}, " ".join(sorted(supply_pin_layers)))
    high_wires = [n for n, net in design["nets"].items() if any(int(l[1:]) > top_index for l in net["layers"] if l.startswith("M"))]
    report("signal wires", not high_wires, f"{len(high_wires)} signal nets above {top_layer}")
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        report(f"{net} mesh", {"M1", "M2", "M5", "M8", "M9"} <= layers, " ".join(sorted(layers)))

    # Trace the scan chains
    drivers = {}
    loads = defaultdict(list)
    for name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                loads[name].append(("PIN", pin))
                continue
            component = design["components"].get(instance)
            if component is None:
                stop(f"net {name} names unknown instance {instance}")
            direction = masters[component["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[name] = (instance, pin)
            else:
                loads[name].append((instance, pin))
    net_of = {}
    for name, net in design["nets"].items():
        for connection in net["connections"]:
            net_of[connection] = name

    def repeater(instance):
        return re.match(r"^(BUF|INV|HB)", design["components"][instance]["master"]) is not None

    def follow(net, depth=0):
        ends = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    ends.append(("PIN", pin))
            elif pin == "SI":
                ends.append((instance, pin))
            elif repeater(instance) and depth < 40:
                ends.extend(follow(net_of.get((instance, "Y"), ""), depth + 1))
        return ends

    def source(net):
        for _ in range(60):
            for instance, pin in design["nets"].get(net, {"connections": []})["connections"]:
                if instance == "PIN" and pin in design["pins"]:
                    return ("PIN", pin)
            if net not in drivers:
                return (None, None)
            instance, pin = drivers[net]
            master = design["components"][instance]["master"]
            if repeater(instance):
                net = net_of.get((instance, "A"), "")
            elif master.startswith("ICG") and pin == "GCLK":
                net = net_of.get((instance, "CLK"), "")
            else:
                return (instance, pin)
        return (None, None)

    flops = [n for n, c in design["components"].items() if c["master"].startswith("SDFH")]
    domain = {}
    for flop in flops:
        kind, name = source(net_of.get((flop, "CLK"), ""))
        domain[flop] = name if kind == "PIN" else None

    # Check the spare flops apart from the chained ones
    spares = {f for f in flops if f.startswith("spare_")}
    flops = [f for f in flops if f not in spares]
    untied = []
    for spare in sorted(spares):
        if not design["components"][spare]["master"].startswith("SDFHx1_"):
            untied.append(f"{spare} is a {design['components'][spare]['master']}")
            continue
        for pin in ("CLK", "D", "SE", "SI"):
            instance, port = source(net_of.get((spare, pin), ""))
            if instance == "PIN":
                untied.append(f"{spare} {pin} from port {port}")
            elif instance is None or not design["components"][instance]["master"].startswith("TIELO"):
                untied.append(f"{spare} {pin} from {instance or 'nothing'}")
    report("spare flops tied low", not untied,
           "; ".join(untied[:4]) or (f"{len(spares)} spare flops (SDFHx1) with CLK, D, SE and SI on a TIELO cell"
                                     if spares else "no spare flops in this design"))
    unclocked = [f for f in flops if domain[f] not in ("clk", "ring_clk")]
    report("flop clocks", not unclocked, f"{len(flops)} scan flops without the spares, "
           f"{len(unclocked)} on neither clk nor ring_clk")
    plain = [n for n, c in design["components"].items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    report("scan replacement", not plain and flops, f"{len(plain)} flops without scan")

    def first_stage(flop):
        kind, name = source(net_of.get((flop, "D"), ""))
        if kind == "PIN":
            return name in ("rst_n", "ring_rst_n")
        return name is not None and domain.get(kind) not in (None, domain[flop])

    chains = []
    seen = set()
    broken = []
    for index in range(16):
        members = []
        ends = follow(design["pins"].get(f"scan_in[{index}]", {}).get("net", ""))
        while True:
            if len(ends) != 1:
                broken.append(f"chain {index} forks or stops after {len(members)} flops at {members[-1] if members else 'scan_in'}: {ends[:3]}")
                break
            instance, pin = ends[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends at {pin}")
                break
            if instance in seen:
                broken.append(f"chain {index} loops at {instance}")
                break
            seen.add(instance)
            members.append(instance)
            ends = follow(net_of.get((instance, "QN"), ""))
        chains.append(members)
        print(f"chain {index}: {len(members)} flops", flush=True)
    report("chains connected", not broken, "; ".join(broken[:4]) or "16 chains from scan_in to scan_out")
    lengths = [len(c) for c in chains[:15]]
    report("core chains balanced", max(lengths) - min(lengths) <= 1, f"chains 0 to 14 hold {min(lengths)} to {max(lengths)} flops")
    core_domain = all(domain[f] == "clk" for c in chains[:15] for f in c)
    report("core chains on clk", core_domain, "chains 0 to 14 on clk only" if core_domain else "a core chain holds a ring flop")
    ring_domain = chains[15] and all(domain[f] == "ring_clk" for f in chains[15])
    report("chain 15 on ring_clk", bool(ring_domain), f"{len(chains[15])} flops")
    chained = seen - spares
    report("every flop chained", len(chained) == len(flops),
           f"{len(chained)} of {len(flops)} scan flops without the spares in chains")
    report("spare flops on no chain", not seen & spares,
           f"{len(seen & spares)} of {len(spares)} spare flops in chains"
           + (f", first {sorted(seen & spares)[0]}" if seen & spares else ""))
    print(f"scan flops: {len(chained):,} on the 16 chains", flush=True)
    print(f"spare flops: {len(spares - seen):,} on no chain"
          + (f", {len(spares & seen):,} on a chain" if spares & seen else ""), flush=True)
    print(f"scan flops with the spares: {len(chained) + len(spares):,}", flush=True)
    bad_ends = [i for i, c in enumerate(chains) if c and first_stage(c[-1])]
    report("chain ends", not bad_ends, f"chains ending on a first synchroniser stage: {bad_ends or 'none'}")

    print("floorplan check " + ("FAILED: " + ", ".join(failures) if failures else "passed"), flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
