#!/usr/bin/env python3
import argparse
import re
import sys


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "group":
            continue
        if words[0] == "chain":
            chains.append({"length": int(words[5]), "invert": words[6] == "-", "flops": []})
        else:
            chains[-1]["flops"].append(words[1])
    return chains


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def cut_link(netlist, instance):
    # Tie the scan input of the named flop low, as a broken link would leave it.
    start = netlist.find(verilog_name(instance) + "(")
    if start < 0:
        start = netlist.find(verilog_name(instance) + " (")
    if start < 0:
        sys.exit(f"scan_sim_prep: {instance} is not in the netlist")
    end = netlist.find(";", start)
    text = netlist[start:end]
    cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text)
    if cut == text:
        sys.exit(f"scan_sim_prep: {instance} has no SI connection")
    return netlist[:start] + cut + netlist[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("cell_models")
    parser.add_argument("out_dir")
    parser.add_argument("--cut", help="file with a chain and a position whose scan input is cut")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    netlist = open(args.netlist).read()

    if args.cut:
        chain, position = (int(word) for word in open(args.cut).read().split()[:2])
        netlist = cut_link(netlist, chains[chain]["flops"][position])
    open(f"{args.out_dir}/netlist.v", "w").write(netlist)

    # CHAIN PARAMETERS
    macros = sorted(set(re.findall(r"^\s*fakeram\w*\s+(\\\S+ |\w+)\s*\(", netlist, re.M)))
    with open(f"{args.out_dir}/scan_chains.svh", "w") as out:
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inverts = "".join("1" if chain["invert"] else "0" for chain in reversed(chains))
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit [CHAINS-1:0] INVERT = {len(chains)}'b{inverts};\n")
        out.write(f"localparam int MACROS = {len(macros)};\n")
        out.write("wire [MACROS-1:0] macro_clock = {" + ", ".join(f"dut.{name}.clk" for name in macros) + "};\n")
        out.write("wire [MACROS-1:0] macro_enable = {" + ", ".join(f"dut.{name}.ce_in" for name in macros) + "};\n")

    # CELLS WITHOUT A LIBERTY MODEL
    modelled = set(re.findall(r"^module\s+(\w+)", open(args.cell_models).read(), re.M))
    used = set(re.findall(r"^\s*([A-Z]\w*_ASAP7_75t_\w+)\s", netlist, re.M))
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
                sys.exit(f"scan_sim_prep: no model for {master}")


if __name__ == "__main__":
    main()
