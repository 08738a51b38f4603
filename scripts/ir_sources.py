#!/usr/bin/env python3
import sys
import tomllib

config_path, out_dir = sys.argv[1:3]
power = tomllib.load(open(config_path, "rb")).get("power", {})
sources = power.get("sources", {})
volts = {"VDD": 0.7, "VSS": 0.0}

# One voltage source file per rail, at the bumps that sign-off feeds.
for net, voltage in volts.items():
    points = sources.get(net, [])
    if not points:
        sys.exit(f"ir_sources: no sources.{net} in the [power] section of {config_path}")
    with open(f"{out_dir}/{net}.vsrc", "w") as out:
        for layer, x, y in points:
            if layer != "M9":
                sys.exit(f"ir_sources: source of {net} on {layer}, the bumps land on M9")
            out.write(f"{x:.3f}, {y:.3f}, 1, {voltage}\n")
    print(f"ir_sources: {len(points)} sources on {net}")

with open(f"{out_dir}/macro_mw.txt", "w") as out:
    for master, milliwatts in power.get("macro_mw", {}).items():
        out.write(f"{master} {milliwatts}\n")
