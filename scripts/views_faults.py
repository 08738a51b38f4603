#!/usr/bin/env python3
import re
import sys


def lef_without_power(source, target):
    # Drop the VDD and VSS pins whole
    text = open(source).read()
    cut, count = re.subn(r"^  PIN (VDD|VSS)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    if count != 2:
        sys.exit(f"views_faults: {count} power pins found in {source}, not 2")
    open(target, "w").write(cut)


def chains_swapped(source, target, chain=5, position=17):
    # Swap two neighbouring flops of one chain, keeping their polarity
    lines = open(source).read().splitlines(keepends=True)
    start = next(i for i, line in enumerate(lines) if line.split()[:2] == ["chain", str(chain)])
    first, second = start + 1 + position, start + 2 + position
    words = [lines[first].split(), lines[second].split()]
    words[0][1], words[1][1] = words[1][1], words[0][1]
    lines[first], lines[second] = (" ".join(item) + "\n" for item in words)
    open(target, "w").write("".join(lines))


if __name__ == "__main__":
    fault, source, target = sys.argv[1:4]
    {"lef-without-power": lef_without_power, "chains-swapped": chains_swapped}[fault](source, target)
