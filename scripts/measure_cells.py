#!/usr/bin/env python3
# Cell mix and clock gating

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SLVT_LIMIT_PCT = 28.0
GATED_LIMIT_PCT = 92.0

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
FLOP = re.compile(r"^(DFF|SDF)")
SPARE = re.compile(r"^spare_([a-z]+\d*)_(\d+)_([a-z]+\d*)_(\d+)$")
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
SKIPPED_SECTIONS = {"VIAS", "SPECIALNETS", "PINS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                    "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA",
          "ROW", "TRACKS", "GCELLGRID", "HISTORY"}

failures = []


def stop(message):
    print(f"FAIL {message}", flush=True)
    print("cell check FAILED", flush=True)
    sys.exit(1)


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


# Read the class and pin directions of each LEF macro
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            stop(f"missing LEF {path}")
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "outputs": set(), "inputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
                elif words[0] == "END" and words[1:] == [name]:
                    name = pin = None
    return masters


# Read components and net connections of a DEF, skipping wires
def read_def(path):
    if not os.path.isfile(path):
        stop(f"missing DEF {path}")
    components = {}
    nets = {}
    section = None
    statement = []
    net = None
    in_wires = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in SKIPPED_SECTIONS | {"COMPONENTS", "NETS"}:
                    section = words[0]
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    break
                elif words[0] not in HEADER:
                    stop(f"unparsed line {number} of {path}: {line.strip()[:100]}")
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    stop(f"unparsed component near line {number} of {path}: {' '.join(statement)[:100]}")
                components[statement[1].replace("\\", "")] = statement[2]
                statement = []
            elif section == "NETS":
                for word in words:
                    if net is None:
                        if word != "-":
                            stop(f"unparsed net line {number} of {path}: {line.strip()[:100]}")
                        net = ""
                        in_wires = False
                        statement = []
                    elif net == "":
                        net = word.replace("\\", "")
                        nets[net] = []
                    elif word == ";":
                        if statement:
                            stop(f"unparsed connection in net {net} of {path}")
                        net = None
                    elif in_wires:
                        continue
                    elif word == "+":
                        in_wires = True
                    else:
                        statement.append(word)
                        if len(statement) == 4:
                            if statement[0] != "(" or statement[3] != ")":
                                stop(f"unparsed connection line {number} of {path}: {line.strip()[:100]}")
                            nets[net].append((statement[1].replace("\\", ""), statement[2]))
                            statement = []
    if section is not None:
        stop(f"{path} ends inside section {section}")
    return components, nets


def flavour(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return FLAVOURS.get(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/lora_delta.final.def")
    parser.add_argument("--lef-dir", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef")
    parser.add_argument("--max-cells", type=int, help="most standard cells that the layout may hold")
    parser.add_argument("--max-delay-cells", type=int, help="most delay cells that the layout may hold")
    arguments = parser.parse_args()

    lef_dir = arguments.lef_dir
    lefs = [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in FLAVOURS] + \
           [f"{lef_dir}/fakeram_256x64.lef", f"{lef_dir}/fakeram_256x128.lef"]
    masters = read_lef(lefs)
    print(f"read {len(masters)} LEF macros from {lef_dir}", flush=True)

    source = arguments.def_file
    print(f"reading {source}", flush=True)
    components, nets = read_def(source)
    print(f"{len(components)} components and {len(nets)} nets in {source}", flush=True)

    # Sort the components by kind and flavour
    kinds = Counter()
    flavours = Counter()
    spare_flavours = Counter()
    spares = {}
    for name, master in components.items():
        if master not in masters:
            stop(f"component {name} has master {master}, which no LEF defines")
        cell_class = masters[master]["class"]
        if cell_class.startswith("BLOCK"):
            kinds["macro"] += 1
        elif cell_class == "CORE WELLTAP":
            kinds["tap"] += 1
        elif cell_class == "CORE SPACER":
            kinds["fill"] += 1
        elif master.startswith("DECAP"):
            kinds["decap"] += 1
        else:
            kinds["standard"] += 1
            vt = flavour(master)
            if vt is None:
                stop(f"component {name} has master {master} of no known threshold flavour")
            flavours[vt] += 1
            if name.startswith("spare_"):
                match = SPARE.match(name)
                if not match:
                    stop(f"spare cell {name} does not name its region, group, kind and index")
                spares[name] = match.groups()
                spare_flavours[vt] += 1
    standard = kinds["standard"]
    if standard == 0:
        stop(f"{source} holds no standard cells")
    design_cells = standard - len(spares)
    print(f"placed cells in {source}: {standard:,} standard cells, {kinds['tap']:,} taps, "
          f"{kinds['fill']:,} fill, {kinds['decap']:,} decap, {kinds['macro']} macros", flush=True)
    print(f"standard cells in {source}: {design_cells:,} without spares, {standard:,} with "
          f"{len(spares):,} spares", flush=True)

    # List the spare cells by kind
    if spares:
        groups = {(region, group) for region, group, _, _ in spares.values()}
        by_kind = defaultdict(Counter)
        for name, (_, _, kind, _) in spares.items():
            by_kind[kind][components[name]] += 1
        print(f"spare cells in {source}: {len(spares):,} in {len(groups)} groups", flush=True)
        for kind, masters_of_kind in sorted(by_kind.items(), key=lambda item: -sum(item[1].values())):
            cells = ", ".join(f"{master} {count:,}" for master, count in sorted(masters_of_kind.items()))
            print(f"  {kind:8s} {sum(masters_of_kind.values()):6,}  {cells}", flush=True)
    else:
        print(f"spare cells in {source}: none", flush=True)

    mix = ", ".join(f"{vt} {flavours[vt]:,} ({100 * flavours[vt] / standard:.1f}%)" for vt in FLAVOURS.values())
    print(f"threshold mix in {source} with spares: {mix}", flush=True)
    own = {vt: flavours[vt] - spare_flavours[vt] for vt in FLAVOURS.values()}
    mix = ", ".join(f"{vt} {own[vt]:,} ({100 * own[vt] / design_cells:.1f}%)" for vt in FLAVOURS.values())
    print(f"threshold mix in {source} without spares: {mix}", flush=True)
    delay = sum(1 for master in components.values() if master.startswith("HB"))
    spare_delay = sum(1 for name in spares if components[name].startswith("HB"))
    print(f"delay cells in {source}: {delay:,} of {standard:,} standard cells, {spare_delay} of them spares",
          flush=True)

    # Judge the goals on every placed cell, spares included, as sign-off's placed_cells counts them
    if arguments.max_cells is not None:
        report("standard cells", standard <= arguments.max_cells,
               f"{standard:,} in {source}, spares included ({len(spares):,}) "
               f"(goal {arguments.max_cells:,} at most)")
    if arguments.max_delay_cells is not None:
        report("delay cells", delay <= arguments.max_delay_cells,
               f"{delay:,} in {source} (goal {arguments.max_delay_cells:,} at most)")

    # Judge the SLVT share without the spares, which are all LVT and would dilute it
    slvt = 100 * own["SLVT"] / design_cells
    report("SLVT share", slvt <= SLVT_LIMIT_PCT,
           f"{slvt:.1f}% of {design_cells:,} standard cells without spares in {source} "
           f"({100 * flavours['SLVT'] / standard:.1f}% with them, limit {SLVT_LIMIT_PCT:.0f}%)")

    # Index drivers and pin nets
    driver = {}
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if net not in driver:
                    driver[net] = ("PIN", pin)
                continue
            master = components.get(instance)
            if master is None:
                stop(f"net {net} in {source} names unknown instance {instance}")
            if pin in masters[master]["outputs"]:
                driver[net] = (instance, pin)

    # Trace each flop's clock back to a port, through repeaters and clock gates
    def trace(instance):
        net = net_of.get((instance, "CLK"))
        gated = False
        for _ in range(100):
            if net not in driver:
                return "undriven", gated
            cell, pin = driver[net]
            if cell == "PIN":
                return pin, gated
            master = components[cell]
            if REPEATER.match(master):
                net = net_of.get((cell, "A"))
            elif master.startswith("ICG") and pin == "GCLK":
                gated = True
                net = net_of.get((cell, "CLK"))
            else:
                return f"{master} output", gated
        return "loop", gated

    domains = defaultdict(Counter)
    spare_roots = defaultdict(Counter)
    ungated_groups = Counter()
    flops = [name for name, master in components.items() if FLOP.match(master)]
    for flop in flops:
        root, gated = trace(flop)
        if flop in spares:
            spare_roots[root]["gated" if gated else "ungated"] += 1
            continue
        domains[root]["gated" if gated else "ungated"] += 1
        if not gated:
            group = re.sub(r"\$_.*$", "", flop)
            ungated_groups[re.sub(r"\[\d+\]", "[*]", group)] += 1
    for root, counts in sorted(domains.items(), key=lambda item: -sum(item[1].values())):
        total = counts["gated"] + counts["ungated"]
        print(f"clock {root} in {source}: {total:,} flops, {counts['gated']:,} gated, "
              f"{counts['ungated']:,} ungated", flush=True)
    for root, counts in sorted(spare_roots.items()):
        total = counts["gated"] + counts["ungated"]
        print(f"spare flops on clock {root} in {source}: {total:,} flops, {counts['gated']:,} gated, "
              f"{counts['ungated']:,} ungated", flush=True)
    print(f"largest ungated groups in {source}, spares aside:", flush=True)
    for group, count in ungated_groups.most_common(10):
        print(f"  {count:6,}  {group}", flush=True)

    # Judge the gated share with the spare flops, which sit behind no gate
    own_flops = sum(sum(counts.values()) for counts in domains.values())
    own_gated = sum(counts["gated"] for counts in domains.values())
    spare_flops = sum(sum(counts.values()) for counts in spare_roots.values())
    spare_gated = sum(counts["gated"] for counts in spare_roots.values())
    own_share = 100 * own_gated / own_flops if own_flops else 0.0
    print(f"clock gating in {source} without spares: {own_gated:,} of {own_flops:,} flops behind clock gates "
          f"({own_share:.1f}%)", flush=True)
    gated_count = own_gated + spare_gated
    share = 100 * gated_count / len(flops) if flops else 0.0
    report("clock gating", share >= GATED_LIMIT_PCT,
           f"{gated_count:,} of {len(flops):,} flops behind clock gates, spares included ({spare_gated:,} of "
           f"{spare_flops:,} gated) ({share:.1f}%, limit {GATED_LIMIT_PCT:.0f}%) in {source}")

    print("cell check " + ("FAILED: " + ", ".join(failures) if failures else "passed"), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
