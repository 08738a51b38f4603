#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="file that names the chain whose lockup latch is bypassed")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    chain = int(open(args.case).read().split()[0])
    netlist = open(args.netlist).read()

    # LATCH PINS
    instance = re.search(rf"^\s*DLL\w+\s+scan_lockup_{chain}\s*\((.*?)\);", netlist, re.M | re.S)
    if not instance:
        sys.exit(f"lockup_bypass: no lockup latch scan_lockup_{chain}")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(1)))
    if "D" not in pins or "Q" not in pins:
        sys.exit(f"lockup_bypass: scan_lockup_{chain} has no D or Q connection")

    # BYPASS
    # The latch keeps its place and its delays but drives a wire of its own,
    # and its old output net takes the data net straight, so the first flop
    # of the chain sees scan_in without the latch's half cycle.
    data, output = pins["D"].strip(), pins["Q"].strip()
    opened = f"{output}_bypassed"
    connections = instance.group(1).replace(f".Q({pins['Q']})", f".Q({opened})")
    netlist = (netlist[:instance.start()] + f" wire {opened};\n" + netlist[instance.start():instance.start(1)]
               + connections + netlist[instance.end(1):])
    end = netlist.rfind("endmodule")
    netlist = netlist[:end] + f" assign {output} = {data};\n" + netlist[end:]
    open(args.output, "w").write(netlist)
    print(f"lockup_bypass: scan_lockup_{chain} bypassed, {output} driven from {data}")


if __name__ == "__main__":
    main()
