#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist, held to the specification's 28%."""
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def count(path):
    flavours = Counter()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            cell = match.group(1)
            for suffix, flavour in FLAVOURS.items():
                if cell.endswith(suffix):
                    if not PHYSICAL.match(cell):
                        flavours[flavour] += 1
                    break
    return flavours


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_share.py NETLIST")
    flavours = count(sys.argv[1])
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL vt_share: no standard cell found in {sys.argv[1]}")
        sys.exit(1)
    share = 100.0 * flavours["SLVT"] / total
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        print(f"{flavour:5s} {flavours[flavour]:7d} {100.0 * flavours[flavour] / total:6.2f}%")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} vt_share: SLVT {share:.2f}% of {total} cells, limit {LIMIT_PCT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
