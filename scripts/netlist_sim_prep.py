#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def hold_output(netlist, port):
    # Feed the flop behind the port with its own value, as a cut reset term
    # would leave it, so that it keeps whatever it powered up with.
    driver = {}
    for match in INSTANCE.finditer(netlist):
        master = match.group(1)
        pins = dict(PIN.findall(match.group(3)))
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                driver[pins[pin]] = (master, match, pins)
    net = port
    for _ in range(8):
        if net not in driver:
            sys.exit(f"netlist_sim_prep: nothing drives {net}")
        master, match, pins = driver[net]
        if master.startswith(("SDFH", "DFFH")):
            break
        if not master.startswith(("BUF", "INV", "HB")):
            sys.exit(f"netlist_sim_prep: {port} comes from {master}, not from a flop")
        net = pins["A"]
    else:
        sys.exit(f"netlist_sim_prep: no flop behind {port}")
    body = match.group(0)
    held = re.sub(r"\.D\(\s*[^()]*?\s*\)", ".D(xprop_hold_d)", body, count=1)
    netlist = netlist[:match.start()] + held + netlist[match.end():]
    header_end = netlist.find(";", netlist.find("module zincite_itp")) + 1
    insert = f"\n  wire xprop_hold_d;\n  INVx1_ASAP7_75t_L xprop_hold_inv (.A({pins['QN']}), .Y(xprop_hold_d));\n"
    print(f"netlist_sim_prep: {match.group(2).strip()} behind {port} holds its value")
    return netlist[:header_end] + insert + netlist[header_end:]


def open_gates(netlist, names):
    # Tie the enable of each named clock gate high, as a gate stuck open would be.
    for name in names:
        plain = name.replace("\\", "")
        pattern = re.compile(r"^(\s*ICG\w+\s+)(\\" + re.escape(plain) + r" |" + re.escape(plain) + r"\b)(.*?);", re.M | re.S)
        match = pattern.search(netlist)
        if not match:
            sys.exit(f"netlist_sim_prep: no clock gate {name}")
        body = re.sub(r"\.ENA\(\s*[^()]*?\s*\)", ".ENA(1'b1)", match.group(0), count=1)
        netlist = netlist[:match.start()] + body + netlist[match.end():]
    print(f"netlist_sim_prep: {len(names)} clock gates held open")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("cell_models")
    parser.add_argument("out_dir")
    parser.add_argument("--hold-output", help="file naming an output port whose flop loses its reset")
    parser.add_argument("--open-gates", help="file naming clock gates whose enable is tied high")
    args = parser.parse_args()

    netlist = open(args.netlist).read()
    if args.hold_output:
        netlist = hold_output(netlist, open(args.hold_output).read().split()[0])
    if args.open_gates:
        netlist = open_gates(netlist, open(args.open_gates).read().split())
    open(f"{args.out_dir}/netlist.v", "w").write(netlist)

    # CELLS WITHOUT A LIBERTY MODEL
    used = set(re.findall(r"^\s*([A-Z]\w*_ASAP7_75t_\w+)\s", netlist, re.M))
    modelled = set(re.findall(r"^module\s+(\w+)", open(args.cell_models).read(), re.M))
    with open(f"{args.out_dir}/extra_cells.v", "w") as out:
        for master in sorted(used - modelled):
            if master.startswith("ICG"):
                out.write(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                          "  reg enable;\n"
                          "  always @* if (!CLK) enable = ENA | SE;\n"
                          "  assign GCLK = CLK & enable;\n"
                          "endmodule\n")
            elif re.match(r"(TAPCELL|FILLER|DECAP|FILL)", master):
                out.write(f"module {master} ();\nendmodule\n")
            else:
                sys.exit(f"netlist_sim_prep: no model for {master}")


if __name__ == "__main__":
    main()
