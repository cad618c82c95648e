#!/usr/bin/env python3
# Testbench runs in Verilator

import glob
import json
import os
import subprocess
import sys
import time


def main():
    with open("design.json") as handle:
        design = json.load(handle)
    bench = design["bench"]
    build = os.environ.get("BENCH_BUILD", "build/bench")
    threads = os.environ.get("BENCH_THREADS", "4")
    defines = os.environ.get("BENCH_DEFINES", "").split()
    period = design["clocks"][0]["period_ns"]
    sources = design["files"] + sorted(glob.glob("tb/models/*.v")) + bench["files"]

    # Build the bench once
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", f"{build}/obj", "-o", "bench", "-j", threads]
    command += [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    command += [f"+define+{name}" for name in defines]
    command += sources
    print(f"building {bench['top']} from {len(sources)} files"
          + (f" with {', '.join(defines)}" if defines else ""), flush=True)
    os.makedirs(build, exist_ok=True)
    with open(f"{build}/build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"bench build failed, see {build}/build.log", flush=True)
            return 1

    # Run each plusargs entry and judge its log
    failed = []
    for entry in bench["plusargs"]:
        name = ",".join(word.lstrip("+") for word in entry.split())
        log_path = f"{build}/{name.replace('=', '_').replace(',', '_')}.log"
        started = time.monotonic()
        with open(log_path, "w") as log:
            try:
                result = subprocess.run([f"{build}/obj/bench", *entry.split(), f"+period_ns={period}"],
                                        stdout=log, stderr=subprocess.STDOUT, timeout=120)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        with open(log_path) as log:
            # Leave out the simulator's own closing report
            lines = [line.rstrip() for line in log if line.strip() and not line.startswith("- ")]
        passed = (code == 0 and lines and lines[-1] == "BENCH PASS"
                  and not any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines))
        figures = [line for line in lines if line.startswith("FIGURE ")]
        print(f"{'PASS' if passed else 'FAIL'} {name} in {time.monotonic() - started:.1f} s"
              + (f" ({'; '.join(figures)})" if figures else ""), flush=True)
        if not passed:
            failed.append(name)
    print("bench " + (f"FAILED: {', '.join(failed)}" if failed else "passed"), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
