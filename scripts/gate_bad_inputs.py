#!/usr/bin/env python3
# Slack gate and power check on bad inputs

import argparse
import json
import os
import shutil
import subprocess
import sys

SLACK_ROW = "lora_delta_test_setup    setup -4.6 ps at SS on the router's extraction of the test layout"
HOLD_ROW = "lora_delta_test_hold    hold -1.2 ps at FF on the router's extraction of the test layout"
POWER_ROW = ("lora_delta_measure_power    partial-load standard-cell power 40.5% of full load (limit 40%) "
             "on the test layout (14.93 of 36.83 mW)")


def slack_report(setup, hold, extra=()):
    lines = ["layout build/gate_test/test.odb", "parasitics build/gate_test/test.spef"]
    if setup is not None:
        lines.append(f"ss setup {setup} ps at thru.stage2_data_reg[7]/D")
    if hold is not None:
        lines.append(f"ff hold {hold} ps at lane[3].unit.acc_reg[12]/D")
    return "\n".join(lines + list(extra)) + "\n"


# Case: name, report (None for none), pending rows, must pass, words the verdict must hold
SLACK_CASES = (
    ("setup miss without a row", slack_report("-4.600", "2.100"), [], False, "no row lora_delta_test_setup"),
    ("setup beyond the row", slack_report("-5.000", "2.100"), [SLACK_ROW], False, "beyond the -4.6 ps"),
    ("setup just beyond the row", slack_report("-4.650", "2.100"), [SLACK_ROW], False, "beyond the -4.6 ps"),
    ("hold miss under a setup row", slack_report("-4.600", "-0.300"), [SLACK_ROW], False,
     "no row lora_delta_test_hold"),
    ("hold beyond its row", slack_report("3.000", "-1.300"), [HOLD_ROW], False, "beyond the -1.2 ps"),
    ("row without a figure", slack_report("-4.600", "2.100"),
     ["lora_delta_test_setup    setup a few ps short at SS"], False, "gives no figure"),
    ("row with the wrong corner", slack_report("-4.600", "2.100"),
     ["lora_delta_test_setup    setup -4.6 ps at FF"], False, "gives no figure"),
    ("two rows", slack_report("-4.600", "2.100"), [SLACK_ROW, SLACK_ROW], False, "2 rows"),
    ("missing report", None, [SLACK_ROW], False, "missing report"),
    ("missing hold corner", slack_report("-4.600", None), [SLACK_ROW], False, "no hold at FF"),
    ("unparsed line", slack_report("-4.600", "2.100", ["ss setup -4.6ps at x/D"]), [SLACK_ROW], False,
     "unparsed line"),
    ("figure without digits", slack_report("-4", "2.100"), [SLACK_ROW], False, "unparsed line"),
    ("listed setup miss at the row", slack_report("-4.630", "2.100"), [SLACK_ROW], True, "slack gate OPEN"),
    ("no miss", slack_report("31.300", "4.600"), [], True, "slack gate passed"),
)


def power_reports(idle, partial, workload):
    runs = {}
    for name, cells in (("idle", idle), ("partial", partial), ("workload", workload)):
        macro = 0.0031
        runs[name] = {"Clock": {"total": 0.0017}, "Macro": {"total": macro}, "Total": {"total": cells / 1000 + macro}}
    return runs


# Case: name, standard-cell power in mW (None for no reports), pending rows, must pass, words of the verdict
POWER_CASES = (
    ("partial share over the row", power_reports(2.30, 15.17, 36.83), [POWER_ROW], False, "41.2% of full load is over"),
    ("partial share far over the row", power_reports(2.30, 22.10, 36.83), [POWER_ROW], False, "60.0% of full load is over"),
    ("idle miss under the row", power_reports(6.10, 14.20, 36.83), [POWER_ROW], False, "passes only the partial-load"),
    ("idle and partial misses", power_reports(6.10, 14.93, 36.83), [POWER_ROW], False, "passes only the partial-load"),
    ("partial miss without a row", power_reports(2.30, 14.93, 36.83), [], False, "no row lora_delta_measure_power"),
    ("row without a figure", power_reports(2.30, 14.93, 36.83),
     ["lora_delta_measure_power    partial load a little over the limit"], False, "gives no figure"),
    ("two rows", power_reports(2.30, 14.93, 36.83), [POWER_ROW, POWER_ROW], False, "2 rows"),
    ("missing reports", None, [POWER_ROW], False, "missing power report"),
    ("listed partial miss at the row", power_reports(2.30, 14.93, 36.83), [POWER_ROW], True, "power check OPEN"),
    ("no miss", power_reports(2.30, 14.00, 36.83), [], True, "power check passed"),
)


def write_slack(folder, report):
    path = f"{folder}/slack.rpt"
    if report is not None:
        with open(path, "w") as handle:
            handle.write(report)
    return [sys.executable, "scripts/slack_gate.py", "--report", path, "--pending", f"{folder}/pending",
            "--setup-key", "lora_delta_test_setup", "--hold-key", "lora_delta_test_hold"]


def write_power(folder, reports):
    os.makedirs(f"{folder}/reports")
    for name, groups in (reports or {}).items():
        with open(f"{folder}/reports/{name}.json", "w") as handle:
            json.dump(groups, handle, indent=2)
    return [sys.executable, "scripts/measure_power.py", "--judge", f"{folder}/reports", "--pending", f"{folder}/pending"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("slack", "power"))
    parser.add_argument("--work", default="build/gate_test")
    arguments = parser.parse_args()
    cases, write = {"slack": (SLACK_CASES, write_slack), "power": (POWER_CASES, write_power)}[arguments.check]
    work = f"{arguments.work}/{arguments.check}"
    shutil.rmtree(work, ignore_errors=True)

    # Run the check on each case in a folder of its own
    wrong = []
    for number, (name, inputs, rows, passes, words) in enumerate(cases, 1):
        folder = f"{work}/case{number:02d}"
        os.makedirs(folder)
        with open(f"{folder}/pending", "w") as handle:
            handle.write("".join(row + "\n" for row in rows))
        command = write(folder, inputs)
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(f"{folder}/verdict.txt", "w") as handle:
            handle.write(output)
        verdict = [line for line in output.splitlines() if line.startswith(("FAIL", "OPEN", "PASS", "power check", "slack gate"))]
        good = (result.returncode == 0) == passes and words in output
        print(f"{'as expected' if good else 'WRONG'}: {name}, exit status {result.returncode} "
              f"({'must pass' if passes else 'must fail'}), in {folder}", flush=True)
        for line in verdict:
            print(f"    {line}")
        if not good:
            wrong.append(name)
            print(f"    expected the words: {words}")

    if wrong:
        print(f"{arguments.check} check on bad inputs: WRONG on {len(wrong)} of {len(cases)} cases: {', '.join(wrong)}")
        return 1
    print(f"{arguments.check} check on bad inputs: every bad case failed and every good case passed "
          f"({len(cases)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
