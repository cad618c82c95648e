#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import hashlib
import json
import os
import random
import re
import sys
import time

SEED = 20261222
EXTRA_SHIFTS = 64
PERIOD_NS = 10.0
CHAINS = 16
RESETS = ("rst_n", "ring_rst_n")
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATES = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOPS = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_\w+$")
TIE_LOW = re.compile(r"^TIELO\w*_ASAP7_75t_\w+$")
KEYWORDS = {"input", "output", "inout", "reg", "wire", "logic", "signed"}

# Clock-to-output delay added around the kit's flops. The netlist carries no
# delays, so a flop behind a deeper clock tree could otherwise take its
# neighbour's new output in the same time step.
CLOCK_TO_OUTPUT_NS = 0.02


def say(message):
    print(message, flush=True)


def fail(message):
    say(f"FAIL {message}")
    say("scan shift FAILED")
    sys.exit(1)


def net_key(text):
    text = text.strip()
    return text if text.startswith("\\") else re.sub(r"\s+", "", text)


# Read the chain order written by the stitching step
def read_chains(path):
    if not os.path.isfile(path):
        fail(f"missing chain list {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                fail(f"{path}:{number}: expected chain, position, clock, instance")
            chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
            entry = chains.setdefault(chain, {"clock": clock, "flops": []})
            if clock != entry["clock"]:
                fail(f"{path}:{number}: chain {chain} mixes clocks {entry['clock']} and {clock}")
            if position != len(entry["flops"]):
                fail(f"{path}:{number}: chain {chain} position {position} out of order")
            entry["flops"].append(instance)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return [chains[chain] for chain in range(CHAINS)]


# Read ports and instances of the flat netlist
def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
    if not header:
        fail(f"no module in {path}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 0
        ports[name] = (direction, width)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text, header.end()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body):
            pins[pin.group(1)] = net_key(pin.group(2))
        instances[name.strip().lstrip("\\")] = {
            "master": master, "pins": pins, "span": match.span(3)}
    return text, header.group(1), ports, instances


# Read port directions of every module in a set of model files
def read_models(paths):
    modules = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule",
                                 text, re.M | re.S):
            name, header, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*?)(?=;|\binput\b|\boutput\b|\binout\b|$)",
                                           header + ";" + body):
                for token in re.split(r"[\s,]+", re.sub(r"\[[^\]]*\]", " ", declaration.group(2))):
                    if token and token not in KEYWORDS and re.fullmatch(r"[A-Za-z_]\w*", token):
                        directions[token] = declaration.group(1)
            order = [port.strip() for port in header.split(",")]
            modules[name] = {"path": path, "directions": directions, "order": order}
    return modules


# Map each library cell of the netlist to a model
def cell_models(masters, kit, own):
    wrappers = []
    for master in sorted(masters):
        if master in own:
            continue
        flavour = re.fullmatch(r"(\w+_ASAP7_75t_)(L|SL|R)", master)
        if not flavour:
            fail(f"no model for {master}")
        base = flavour.group(1) + "R"
        if base not in kit:
            fail(f"the kit has no model {base} for {master}")
        if flavour.group(2) == "R":
            continue
        wrappers.append((master, base, kit[base]))
    return wrappers


def write_wrappers(path, wrappers):
    lines = ["// Threshold flavours of the kit's cell models", "", "`timescale 1ns / 1ps", ""]
    for master, base, model in wrappers:
        ports = [port for port in model["order"] if port in model["directions"]]
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {model['directions'][port]} {port};")
        delayed = SEQUENTIAL.match(master)
        outputs = [port for port in ports if model["directions"][port] == "output"]
        if delayed:
            lines += [f"  wire {port}_cell;" for port in outputs]
        connections = ", ".join(
            f".{port}({port}_cell)" if delayed and port in outputs else f".{port}({port})" for port in ports)
        lines.append(f"  {base} model ({connections});")
        if delayed:
            lines += [f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_cell;" for port in outputs]
        lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Follow a net back through buffers and inverters to its source
class Tracer:
    def __init__(self, ports, instances, models):
        self.drivers = {}
        for name, instance in instances.items():
            directions = models.get(instance["master"], {}).get("directions", {})
            for pin, net in instance["pins"].items():
                if net and directions.get(pin) == "output":
                    self.drivers[net] = (name, pin)
        self.ports = ports
        self.instances = instances

    def source(self, net):
        inversions = 0
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                port = re.sub(r"\[\d+\]$", "", net)
                kind = "port" if self.ports.get(port, ("",))[0] == "input" else "undriven"
                return kind, net, inversions
            name, _ = driver
            master = self.instances[name]["master"]
            if not (BUFFERS.match(master) or INVERTERS.match(master)):
                return "cell", name, inversions
            inversions += bool(INVERTERS.match(master))
            net = self.instances[name]["pins"]["A"]


def check_structure(chains, ports, instances, tracer, spares):
    problems = []
    for number, chain in enumerate(chains):
        inversions = 0
        previous = ("port", f"scan_in[{number}]")
        for position, flop in enumerate(chain["flops"]):
            kind, source, inverted = tracer.source(instances[flop]["pins"].get("SI", ""))
            if (kind, source) != previous:
                problems.append(f"chain {number} position {position}: SI comes from {kind} {source}, "
                                f"not from {previous[0]} {previous[1]}")
            inversions += inverted
            previous = ("cell", flop)
        kind, source, inverted = tracer.source(f"scan_out[{number}]")
        inversions += inverted
        if (kind, source) != previous:
            problems.append(f"chain {number}: scan_out[{number}] comes from {kind} {source}, not from the last flop")
        chain["inverters"] = inversions

    # Spare flops must be tied low on clock, data and scan pins
    loose_flops = []
    for name in sorted(spares):
        loose = []
        for pin in ("CLK", "D", "SE", "SI"):
            kind, source, inverted = tracer.source(instances[name]["pins"].get(pin, ""))
            if kind != "cell" or not TIE_LOW.match(instances[source]["master"]) or inverted % 2:
                loose.append(f"{pin} from {kind} {source} with {inverted} inversions")
        if loose:
            loose_flops.append(f"{name}: {', '.join(loose)}")

    # Every scan flop and clock gate must take its test enable from scan_en
    enables = {"flops": [0, 0], "clock gates": [0, 0]}
    for name, instance in instances.items():
        group = "flops" if SCAN_FLOPS.match(instance["master"]) else \
            "clock gates" if CLOCK_GATES.match(instance["master"]) else None
        if group is None or name in spares:
            continue
        kind, source, inverted = tracer.source(instance["pins"].get("SE", ""))
        enables[group][1] += 1
        if (kind, source, inverted % 2) == ("port", "scan_en", 0):
            enables[group][0] += 1
        elif len(problems) < 40:
            problems.append(f"{name}: SE comes from {kind} {source} with {inverted} inversions, not from scan_en")
    return problems, enables, loose_flops


# Swap the SI nets of two neighbouring flops of one chain
def break_chain(text, chains, instances, chain):
    flops = chains[chain]["flops"]
    first = len(flops) // 2
    names = (flops[first], flops[first + 1])
    edits = []
    for name, other in (names, names[::-1]):
        start, end = instances[name]["span"]
        body = text[start:end]
        net = instances[other]["pins"]["SI"]
        pin = re.search(r"\.SI\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body)
        net = net + " " if net.startswith("\\") else net
        edits.append((start + pin.start(), start + pin.end(), f".SI({net})"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    pins = [instances[name]["pins"] for name in names]
    pins[0]["SI"], pins[1]["SI"] = pins[1]["SI"], pins[0]["SI"]
    return text, first, names


def write_testbench(path, top, ports, chains, domains, stream_path, shifts, netlist):
    lines = ["// Scan shift of every chain", "", "`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    lines += [f"  reg {clock} = 1'b0;" for clock in domains]
    lines += [f"  reg [{CHAINS - 1}:0] scan_in = {CHAINS}'d0;", f"  wire [{CHAINS - 1}:0] scan_out;",
              f"  reg [{CHAINS - 1}:0] stream [0:{shifts}];"]
    lines += [f"  integer shift_{clock} = 0;" for clock in domains]
    lines.append("")

    # Tie every other input, reset inactive
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in domains or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif direction == "input":
            value = "1'b1" if name in RESETS else f"{max(width, 1)}'d0"
            connections.append(f".{name}({value})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", ""]

    # Run each shift clock at 100 MHz, the second a quarter period later
    half = PERIOD_NS / 2
    for index, clock in enumerate(domains):
        lines += ["  initial begin", f"    #{index * PERIOD_NS / 4};",
                  f"    forever #{half} {clock} = ~{clock};", "  end", ""]

    lines += ["  initial begin", f"    $readmemb(\"{stream_path}\", stream);", "    scan_in = stream[0];",
              f"    $display(\"scan shift start: {shifts} shifts on {len(chains)} chains of {netlist}\");",
              "  end", ""]

    # Sample after each rising edge, then present the next bit
    for clock, members in domains.items():
        columns = ", ".join(f"scan_out[{chain}]" for chain in members)
        lines += [f"  always @(negedge {clock}) begin",
                  f"    if (shift_{clock} < {shifts}) begin",
                  f"      $display(\"shift {clock} %0d %b\", shift_{clock}, {{{columns}}});",
                  f"      shift_{clock} = shift_{clock} + 1;"]
        lines += [f"      scan_in[{chain}] = stream[shift_{clock}][{chain}];" for chain in members]
        lines += ["    end", "  end", ""]

    finished = " && ".join(f"shift_{clock} == {shifts}" for clock in domains)
    lines += ["  initial begin", f"    wait ({finished});", "    #1;",
              "    $display(\"scan shift done\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def prepare(arguments):
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    for stale in ("manifest.json", "files.f", "scan_shift_tb.sv"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    # Read the chains and the netlist
    say(f"reading chain list {arguments.chains}")
    chains = read_chains(arguments.chains)
    for number, chain in enumerate(chains):
        say(f"  chain {number:2d}: {len(chain['flops'])} flops on {chain['clock']}")
    started = time.time()
    say(f"reading netlist {arguments.netlist}")
    text, top, ports, instances = read_netlist(arguments.netlist)
    say(f"  module {top}: {len(ports)} ports, {len(instances)} instances in {time.time() - started:.1f} s")
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in ports:
            fail(f"{top} has no port {port}")
    domains = {}
    for number, chain in enumerate(chains):
        if ports.get(chain["clock"], ("",))[0] != "input":
            fail(f"chain {number} is clocked by {chain['clock']}, which is no input of {top}")
        domains.setdefault(chain["clock"], []).append(number)
        chain["flops"] = [re.sub(r"\\(.)", r"\1", flop) for flop in chain["flops"]]
        for flop in chain["flops"]:
            instance = instances.get(flop)
            if instance is None:
                fail(f"chain {number}: {flop} is not in the netlist")
            if not SCAN_FLOPS.match(instance["master"]):
                fail(f"chain {number}: {flop} is a {instance['master']}, not a scan flop")
            if flop.startswith("spare_"):
                fail(f"chain {number}: {flop} is a spare flop, which belongs on no chain")
    listed = sum(len(chain["flops"]) for chain in chains)
    spares = {name for name, instance in instances.items()
              if name.startswith("spare_") and SCAN_FLOPS.match(instance["master"])}
    spare_cells = sum(1 for name in instances if name.startswith("spare_"))
    scan_flops = sum(1 for instance in instances.values() if SCAN_FLOPS.match(instance["master"])) - len(spares)
    say(f"  {listed} flops in chains, {scan_flops} scan flops in the netlist without the spares, "
        f"{scan_flops + len(spares)} with them")
    if spare_cells:
        say(f"  {len(spares)} spare flops on no chain, {spare_cells - len(spares)} other spare cells")
    if listed != scan_flops:
        fail(f"{scan_flops - listed} scan flops of the netlist are in no chain")

    # Break one chain on request
    netlist = arguments.netlist
    broken = None
    if arguments.break_chain is not None:
        if not 0 <= arguments.break_chain < CHAINS:
            fail(f"no chain {arguments.break_chain}")
        text, position, names = break_chain(text, chains, instances, arguments.break_chain)
        netlist = os.path.join(work, f"{top}.broken.v")
        with open(netlist, "w") as handle:
            handle.write(text)
        broken = {"chain": arguments.break_chain, "positions": [position, position + 1], "flops": list(names)}
        say(f"broke chain {arguments.break_chain}: swapped the SI nets of positions {position} and {position + 1} "
            f"in {netlist}")

    # Rename the RVT flops in a copy, so that their wrappers can give them the
    # clock-to-output delay that the wrappers of the other flavours give theirs
    delayed = sorted({instance["master"] for instance in instances.values()
                      if instance["master"].endswith("_R") and SEQUENTIAL.match(instance["master"])})
    if delayed:
        pattern = re.compile(r"^(\s*)(" + "|".join(map(re.escape, delayed)) + r")(\s)", re.M)
        text, count = pattern.subn(r"\1\2_delayed\3", text)
        netlist = os.path.join(work, f"{top}.rvt.v")
        with open(netlist, "w") as handle:
            handle.write(text)
        say(f"  {count} RVT flops renamed to their delayed wrappers in {netlist}")
    del text

    # Model the cells, without the flow's own stand-ins that repeat the kit's flops
    kit_files = sorted(glob.glob(os.path.join(arguments.kit, "*.v")))
    kit_files = [path for path in kit_files if os.path.basename(path) not in ("dff.v", "empty.v")]
    own_files = sorted(glob.glob(os.path.join(arguments.models, "*.v")))
    if not kit_files:
        fail(f"no cell models in {arguments.kit}")
    kit = read_models(kit_files)
    own = read_models(own_files)
    masters = {instance["master"] for instance in instances.values()}
    wrappers = cell_models(masters, kit, own)
    wrappers += [(f"{master}_delayed", master, kit[master]) for master in delayed]
    # Other RVT cells are the kit's models themselves, so they need no wrapper
    native = sorted(master for master in masters if master not in own and master.endswith("_R") and master not in delayed)
    say(f"  {len(masters)} cell types: {len(wrappers)} wrapped around the kit's RVT models, "
        f"{len(native)} RVT cells on them directly, {len(masters) - len(wrappers) - len(native)} on own models")
    wrapper_path = os.path.join(work, "cells.v")
    write_wrappers(wrapper_path, wrappers)
    directions = {master: kit[base] for master, base, _ in wrappers}
    directions.update({master: kit[master] for master in native + delayed})
    directions.update(own)

    # Trace chains and test enables through the netlist
    say("tracing chains and test enables")
    problems, enables, loose = check_structure(chains, ports, instances, Tracer(ports, instances, directions), spares)
    for group, (good, total) in enables.items():
        say(f"  {good} of {total} {group} take SE from scan_en")
    if spares:
        say(f"  {len(spares) - len(loose)} of {len(spares)} spare flops tied low on CLK, D, SE and SI")
    for flop in loose[:5]:
        say(f"  not tied low: {flop}")
    for number, chain in enumerate(chains):
        if chain["inverters"] % 2:
            say(f"  chain {number}: {chain['inverters']} inverters between its flops, so the output is inverted "
                "against the stitching")
    for problem in problems[:20]:
        say(f"  structure: {problem}")
    if len(problems) > 20:
        say(f"  structure: {len(problems) - 20} more")

    # Draw the pattern, then its complement, then a flush of zeros
    longest = max(len(chain["flops"]) for chain in chains)
    phase = longest + EXTRA_SHIFTS
    shifts = 2 * phase + longest
    generator = random.Random(SEED)
    first = [generator.getrandbits(CHAINS) for _ in range(phase)]
    mask = (1 << CHAINS) - 1
    words = first + [word ^ mask for word in first] + [0] * (shifts - 2 * phase)
    stream = "".join(f"{word:0{CHAINS}b}\n" for word in words + [0])
    stream_path = os.path.join(work, "stream.mem")
    with open(stream_path, "w") as handle:
        handle.write(stream)
    say(f"pattern: seed {SEED}, {phase} random shifts, {phase} complement shifts, {shifts - 2 * phase} flush shifts")

    # Write the testbench and the file list
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(bench, top, ports, chains, domains, os.path.realpath(stream_path), shifts,
                    os.path.basename(netlist))
    files = kit_files + own_files + [os.path.realpath(wrapper_path), os.path.realpath(netlist),
                                     os.path.realpath(bench)]
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("".join(f"{os.path.realpath(path)}\n" for path in files))
    manifest = {
        "top": top, "netlist": os.path.basename(netlist), "seed": SEED, "phase": phase, "shifts": shifts,
        "broken": broken,
        "stream": hashlib.sha256(stream.encode()).hexdigest(),
        "domains": domains, "enables": enables, "structure": problems,
        "spares": {"flops": len(spares), "cells": spare_cells, "loose": loose},
        "chains": [{"clock": chain["clock"], "length": len(chain["flops"]), "inverters": chain["inverters"],
                    "inverted": len(chain["flops"]) % 2 == 1}
                   for chain in chains],
    }
    with open(os.path.join(work, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
    say(f"wrote {bench}, {stream_path} and {os.path.join(work, 'files.f')} ({len(files)} files)")


# Find the one delay at which the output repeats the input
def matching_delays(inputs, outputs, limit):
    found = []
    for delay in range(1, limit + 1):
        inverted = delay % 2
        if all(outputs[k] == str(inputs[k - delay + 1] ^ inverted) for k in range(delay - 1, len(outputs))):
            found.append(delay)
    return found


def check(arguments):
    work = arguments.work
    manifest_path = os.path.join(work, "manifest.json")
    if not os.path.isfile(manifest_path):
        fail(f"missing {manifest_path}, run prepare first")
    with open(manifest_path) as handle:
        manifest = json.load(handle)
    stream_path = os.path.join(work, "stream.mem")
    with open(stream_path, "rb") as handle:
        if hashlib.sha256(handle.read()).hexdigest() != manifest["stream"]:
            fail(f"{stream_path} differs from the one that prepare wrote")
    with open(stream_path) as handle:
        words = [int(line, 2) for line in handle.read().split()]
    shifts = manifest["shifts"]
    phase = manifest["phase"]

    # Read the simulator's log
    say(f"reading {arguments.log}")
    if not os.path.isfile(arguments.log):
        fail(f"missing log {arguments.log}")
    samples = {clock: {} for clock in manifest["domains"]}
    started = done = False
    with open(arguments.log, errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("scan shift start"):
                expected = f"scan shift start: {shifts} shifts on {CHAINS} chains of {manifest['netlist']}"
                if line.strip() != expected:
                    fail(f"the log is of another run: '{line.strip()}', expected '{expected}'")
                started = True
            elif line.startswith("scan shift done"):
                done = True
            elif len(fields) == 4 and fields[0] == "shift" and fields[1] in samples:
                clock, index, bits = fields[1], int(fields[2]), fields[3].lower()
                if index in samples[clock]:
                    fail(f"shift {index} of {clock} appears twice")
                samples[clock][index] = bits
    if not started:
        fail("the testbench never started")
    if not done:
        fail("the run ended before the last shift (crash or time-out)")

    # Compare each chain with its delayed input
    results = []
    for clock, members in manifest["domains"].items():
        missing = [index for index in range(shifts) if index not in samples[clock]]
        if missing:
            fail(f"{len(missing)} shifts of {clock} missing from the log, first {missing[0]}")
        for column, chain in enumerate(members):
            outputs = []
            for index in range(shifts):
                bits = samples[clock][index]
                if len(bits) != len(members):
                    fail(f"shift {index} of {clock} has {len(bits)} bits, expected {len(members)}")
                outputs.append(bits[column])
            entry = manifest["chains"][chain]
            length = entry["length"]
            inverted = int(entry["inverted"])
            inputs = [(word >> chain) & 1 for word in words[:shifts]]
            counts = {"random": [0, 0], "complement": [0, 0], "flush": [0, 0]}
            unknown = 0
            for index in range(length - 1, shifts):
                source = index - length + 1
                kind = "random" if source < phase else "complement" if source < 2 * phase else "flush"
                counts[kind][0] += 1
                if outputs[index] not in "01":
                    unknown += 1
                if outputs[index] != str(inputs[source] ^ inverted):
                    counts[kind][1] += 1
            early = next((index for index, bit in enumerate(outputs) if bit in "01"), None)
            delays = matching_delays(inputs, outputs, shifts // 2)
            passed = delays == [length] and unknown == 0 and all(bad == 0 for _, bad in counts.values()) \
                and counts["random"][0] == phase and counts["complement"][0] == phase
            results.append(passed)
            first = "none" if early is None else early + 1
            measured = ",".join(str(delay) for delay in delays) or "none"
            say(f"chain {chain:2d} {clock:8s} length {length:4d} measured {measured:>4s} "
                f"first known output at shift {first}, "
                f"random {counts['random'][1]}/{counts['random'][0]} wrong, "
                f"complement {counts['complement'][1]}/{counts['complement'][0]} wrong, "
                f"flush {counts['flush'][1]}/{counts['flush'][0]} wrong, {unknown} unknown, "
                f"{'inverted' if inverted else 'true'}: {'PASS' if passed else 'FAIL'}")
    if len(results) != CHAINS:
        fail(f"{len(results)} chains checked, expected {CHAINS}")
    if manifest["structure"]:
        say(f"FAIL {len(manifest['structure'])} structure problems, first: {manifest['structure'][0]}")
        results.append(False)
    for group, (good, total) in manifest["enables"].items():
        if good != total or total == 0:
            say(f"FAIL {total - good} of {total} {group} take SE from elsewhere than scan_en")
            results.append(False)
    spares = manifest["spares"]
    if spares["flops"]:
        say(f"spare flops: {spares['flops']} on no chain, {spares['flops'] - len(spares['loose'])} of them with "
            f"clock, data and scan pins tied low, beside {spares['cells'] - spares['flops']} other spare cells")
    else:
        say(f"spare flops: none, {spares['cells']} other spare cells")
    if spares["loose"]:
        say(f"FAIL {len(spares['loose'])} of {spares['flops']} spare flops are not tied low, first {spares['loose'][0]}")
        results.append(False)
    if arguments.status:
        say(f"FAIL the simulator exited with status {arguments.status}")
        results.append(False)
    if manifest["broken"]:
        say(f"note: chain {manifest['broken']['chain']} was broken on purpose")
    if not all(results):
        say(f"scan shift FAILED: {results[:CHAINS].count(True)} of {CHAINS} chains passed")
        sys.exit(1)
    say(f"scan shift PASS: {CHAINS} of {CHAINS} chains, {shifts} shifts each")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/scan")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--chains", default="build/flow/scan_chains.txt")
    step.add_argument("--netlist", default="build/flow/lora_delta.final.v")
    step.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/verilog/stdcell"))
    step.add_argument("--models", default="tb/models")
    step.add_argument("--break", dest="break_chain", type=int, metavar="CHAIN",
                      help="swap two neighbouring SI nets of CHAIN in a copy of the netlist")
    step = steps.add_parser("check")
    step.add_argument("log")
    step.add_argument("--status", type=int, default=0, help="exit status of the simulator")
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
