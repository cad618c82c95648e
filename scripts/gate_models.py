#!/usr/bin/env python3
# Cell models and file list for a gate-level run

import argparse
import glob
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402


def say(message):
    print(message, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("sources", nargs="*", help="files that follow the netlist, such as the testbench")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    files_path = os.path.join(arguments.work, "files.f")
    if os.path.exists(files_path):
        os.remove(files_path)

    # Read the cells of the netlist
    if not os.path.isfile(arguments.netlist):
        say(f"FAIL missing netlist {arguments.netlist}")
        return 1
    started = time.time()
    say(f"reading netlist {arguments.netlist}")
    text, top, ports, instances = scan_shift.read_netlist(arguments.netlist)
    masters = {instance["master"] for instance in instances.values()}
    say(f"  module {top}: {len(ports)} ports, {len(instances)} instances, {len(masters)} cell types "
        f"in {time.time() - started:.1f} s")

    # Rename the RVT flops in a copy, so that they get the same clock-to-output
    # delay as the other flavours, which keeps a flop behind a deeper clock
    # tree from taking its neighbour's new output in the same time step
    delayed = sorted(master for master in masters
                     if master.endswith("_R") and scan_shift.SEQUENTIAL.match(master))
    netlist = os.path.realpath(arguments.netlist)
    if delayed:
        pattern = re.compile(r"^(\s*)(" + "|".join(map(re.escape, delayed)) + r")(\s)", re.M)
        text, count = pattern.subn(r"\1\2_delayed\3", text)
        netlist = os.path.realpath(os.path.join(arguments.work, f"{top}.rvt.v"))
        with open(netlist, "w") as handle:
            handle.write(text)
        say(f"  {count} RVT flops renamed to their delayed wrappers in {netlist}")
    del text

    # Model each cell on the kit's RVT model, without the kit's stand-in flops
    kit_files = sorted(path for path in glob.glob(os.path.join(arguments.kit, "*.v"))
                       if os.path.basename(path) not in ("dff.v", "empty.v"))
    own_files = sorted(glob.glob(os.path.join(arguments.models, "*.v")))
    if not kit_files:
        say(f"FAIL no cell models in {arguments.kit}")
        return 1
    kit = scan_shift.read_models(kit_files)
    own = scan_shift.read_models(own_files)
    wrappers = scan_shift.cell_models(masters, kit, own)
    wrappers += [(f"{master}_delayed", master, kit[master]) for master in delayed]
    wrapper_path = os.path.join(arguments.work, "cells.v")
    scan_shift.write_wrappers(wrapper_path, wrappers)
    say(f"  {len(wrappers)} cell types wrapped around the kit's RVT models in {wrapper_path}")

    files = kit_files + own_files + [wrapper_path, netlist] + arguments.sources
    with open(files_path, "w") as handle:
        handle.write("".join(f"{os.path.realpath(path)}\n" for path in files))
    say(f"wrote {files_path} ({len(files)} files)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
