#!/usr/bin/env python3
# Equivalence of the final netlist with the RTL

import os
import re
import subprocess
import sys

BUILD = os.path.realpath("build")
# A layout other than the flow's own (the ECO's) names its netlist, a work
# folder below build/ and the Liberty of the flavours that it adds
NETLIST = os.environ.get("EQUIV_FINAL_NETLIST", os.path.join("build", "flow", "lora_delta.final.v"))
WORK = os.path.join(BUILD, os.environ.get("EQUIV_FINAL_WORK", "equiv_final"))
INPUTS = os.path.join(WORK, "in")
EXTRA_LIBS = os.environ.get("EQUIV_FINAL_LIBS", "").split()


def drop_output(text, port):
    # Turn the output into a plain wire, so the checker compares no value on it
    header = re.search(r"module\s+lora_delta\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv_final: no module header for lora_delta")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv_final: port {port} missing from the header")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[15:0\]\s*)" + port + r"\s*;", r"wire\1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equiv_final: no output declaration of {port}")
    text = re.sub(r"\bwire\s*\[15:0\]\s*" + port + r"\s*;\s*\n(\s*wire\s*\[15:0\]\s*" + port + r"\s*;)", r"\1", text)
    return text


def run_job(job_name, log_name):
    with open(os.path.join(WORK, log_name), "w") as log:
        result = subprocess.run(["eqcheck", "--config", job_name], cwd=WORK, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(WORK, log_name)) as log:
        lines = log.read().splitlines()
    for line in lines[-2:]:
        print(f"  {line}", flush=True)
    return result.returncode


def main():
    os.makedirs(INPUTS, exist_ok=True)

    # Strip the scan outputs, which only the layout drives
    sources = {"synth.v": os.path.join(BUILD, "synth", "lora_delta.v"),
               "final.v": os.path.realpath(NETLIST)}
    for name, path in sources.items():
        if not os.path.exists(path):
            sys.exit(f"equiv_final: {path} is missing")
        with open(path) as handle:
            text = drop_output(handle.read(), "scan_out")
        with open(os.path.join(INPUTS, name), "w") as handle:
            handle.write(text)
        print(f"equiv_final: {name} from {path}, scan_out taken off", flush=True)

    # Prove the synthesized netlist against the RTL reference first
    print("equiv_final: proving build/synth/lora_delta.v against the RTL", flush=True)
    code = subprocess.run(["make", "-s", "equiv"]).returncode
    if code != 0:
        sys.exit(f"equiv_final: FAIL, the synthesized netlist is not proved equal to the RTL (exit {code})")
    with open(os.path.join(BUILD, "synth", "lora_delta.equiv.log")) as log:
        print(f"  {log.read().splitlines()[-1]}", flush=True)

    # Then the final netlist against it, register by register
    # The layout keeps every register name, so a paired proof closes at once,
    # where a proof against the RTL reference alone stayed undecided.
    with open(os.path.join(BUILD, "synth", "lora_delta.equiv.yaml")) as handle:
        job = handle.read()
    job = re.sub(r"input_paths:\n(  - .*\n)+", "input_paths:\n  - ['in/synth.v']\n  - ['in/final.v']\n", job)
    job = job.replace("'synth/lib/", "'../synth/lib/")
    for lib in EXTRA_LIBS:
        if not os.path.isfile(lib):
            sys.exit(f"equiv_final: {lib} is missing")
        job = job.replace("liberty_files: [", f"liberty_files: ['{os.path.relpath(os.path.realpath(lib), WORK)}', ", 1)
    job = job.replace("mode: replace", "registers: paired")
    job = re.sub(r"(golden_x|hints): .*\n", "", job)
    job = re.sub(r"report_json: .*\n", "report_json: 'lora_delta.final.equiv.json'\n", job)
    with open(os.path.join(WORK, "lora_delta.final.equiv.yaml"), "w") as handle:
        handle.write(job)
    print(f"equiv_final: proving {NETLIST} against the synthesized netlist", flush=True)
    code = run_job("lora_delta.final.equiv.yaml", "lora_delta.final.equiv.log")
    if code != 0:
        sys.exit(f"equiv_final: FAIL, exit {code} (0 is a proof)")
    print("equiv_final: PASS, the final netlist equals the RTL through the synthesized netlist", flush=True)


if __name__ == "__main__":
    main()
