#!/usr/bin/env python3
"""Runs every plusargs entry of design.json's bench and fails on any run that does not end in BENCH PASS.

Usage: bench_runs.py FOLDER [COMMAND ...]; without a command the Verilator build in FOLDER/obj runs."""
import json
import subprocess
import sys
import time

folder = sys.argv[1]
command = sys.argv[2:] or [f"{folder}/obj/Vzincite_itp_tb"]
design = json.load(open("design.json"))
period = design["clocks"][0]["period_ns"]
failed = []
for plusargs in design["bench"]["plusargs"]:
    name = plusargs.replace("+test=", "").replace(" +", ",")
    log = f"{folder}/run_{name}.log"
    start = time.time()
    with open(log, "w") as output:
        try:
            code = subprocess.run([*command, *plusargs.split(), f"+period_ns={period}"],
                                  stdout=output, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    lines = [line.rstrip() for line in open(log) if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else "no output"
    passed = code == 0 and last == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in lines)
    print(f"{'PASS' if passed else 'FAIL'} {name:16s} {time.time() - start:5.1f} s  {last}")
    if not passed:
        failed.append(name)
if failed:
    sys.exit(f"{len(failed)} runs failed: {' '.join(failed)}")
