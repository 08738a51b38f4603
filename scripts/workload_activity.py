#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys

from saif_names import plain_names


def run(command, log):
    with open(log, "w") as output:
        code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    return code, open(log).read()


def main():
    # The simulator command with its files follows "--".
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--activity", required=True, help="simulator words for a SAIF from {start_ps} on")
    parser.add_argument("--scope", default="zincite_itp_tb.dut")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("workload_activity: no simulator command after --")
    period = json.load(open("design.json"))["clocks"][0]["period_ns"]
    base = [*command, "+test=workload", f"+period_ns={period}"]

    # FULL RUN
    # The whole workload on the netlist must pass, and it gives the windows.
    code, text = run(base, f"{args.out_dir}/workload.log")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    if code != 0 or "BENCH PASS" not in text.splitlines():
        sys.exit(f"workload_activity: the workload fails on the netlist (exit {code}), see {args.out_dir}/workload.log")
    names = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]
    missing = [name for name in names if name not in figures]
    if missing:
        sys.exit(f"workload_activity: no FIGURE {' '.join(missing)} in the workload log")
    windows = {"load": (int(figures["load_start_ns"]), int(figures["load_end_ns"])),
               "idle": (int(figures["idle_start_ns"]), int(figures["idle_end_ns"]))}

    # WINDOW RUNS
    def window_run(name):
        start, end = windows[name]
        saif = f"{args.out_dir}/{name}.saif"
        words = args.activity.format(saif=saif, scope=args.scope, start_ps=start * 1000).split()
        code, text = run([*base, f"+window_end_ns={end}", *words], f"{args.out_dir}/{name}.log")
        if code != 0 or f"WINDOW END {end} ns" not in text:
            return f"the {name} window run did not end at {end} ns (exit {code})"
        duration = re.search(r"^\(DURATION (\d+)\)", open(saif).read(4096), re.M)
        if not duration or int(duration.group(1)) != (end - start) * 1000:
            return f"{saif} does not cover {start} to {end} ns"
        plain_names(saif)
        return None

    # One run at a time, since a netlist run takes about 5 GB.
    errors = [error for error in map(window_run, windows) if error]
    if errors:
        sys.exit("workload_activity: " + "; ".join(errors))
    with open(f"{args.out_dir}/windows.txt", "w") as out:
        for name, (start, end) in windows.items():
            out.write(f"{name} {start} {end}\n")
    print(f"workload activity: load {windows['load'][0]} to {windows['load'][1]} ns, "
          f"idle {windows['idle'][0]} to {windows['idle'][1]} ns")


if __name__ == "__main__":
    main()
