#!/usr/bin/env python3
import argparse
import re
import sys


def read_ports(netlist, top):
    ports = []
    used = set()
    inside = False
    for line in open(netlist):
        if not inside:
            inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
            continue
        if re.match(r"\s*endmodule", line):
            break
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$\\]+)\s*;", line)
        if match:
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports.append((name, direction, None))
            else:
                ports.append((name, direction, (int(msb), int(lsb))))
        elif not re.match(r"\s*wire\s", line):
            used.update(re.findall(r"[A-Za-z_][\w$]*(?:\[\d+\])?", line))
    return ports, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("ports_out")
    parser.add_argument("wrapper_out")
    args = parser.parse_args()

    ports, used = read_ports(args.netlist, args.top)
    if not ports:
        sys.exit(f"views_ports: no ports of {args.top} in {args.netlist}")

    # One line a port bit, as the LEF and the Liberty name them, and
    # whether any cell or assignment of the netlist connects it
    unconnected = 0
    with open(args.ports_out, "w") as out:
        for name, direction, bits in ports:
            if bits is None:
                names = [name]
            else:
                step = -1 if bits[0] > bits[1] else 1
                names = [f"{name}[{bit}]" for bit in range(bits[0], bits[1] + step, step)]
            for bit_name in names:
                state = "connected" if bit_name in used else "unconnected"
                unconnected += state == "unconnected"
                out.write(f"{bit_name} {direction} {state}\n")

    # A top that holds one instance of the block, for the timing views
    with open(args.wrapper_out, "w") as out:
        out.write(f"module {args.top}_wrapper (\n")
        out.write(",\n".join(f"    {name}" for name, _, _ in ports))
        out.write(");\n")
        for name, direction, bits in ports:
            width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
            out.write(f"    {direction} {width}{name};\n")
        out.write(f"    {args.top} u_block (\n")
        out.write(",\n".join(f"        .{name}({name})" for name, _, _ in ports))
        out.write(");\n")
        out.write("endmodule\n")
    print(f"views_ports: {len(ports)} ports of {args.top}, {unconnected} bits unconnected")


if __name__ == "__main__":
    main()
