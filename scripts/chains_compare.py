#!/usr/bin/env python3
import argparse
import sys


def read_chains(path):
    groups = {}
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "group" and len(words) == 4:
            groups[words[1]] = words[2]
        elif words[0] == "chain" and len(words) == 7:
            current = {"ports": tuple(words[2:5]), "length": int(words[5]),
                       "polarity": words[6], "flops": []}
            chains[int(words[1])] = current
        elif current is not None and words[0].isdigit() and len(words) >= 4:
            if int(words[0]) != len(current["flops"]):
                sys.exit(f"chains_compare: {path}:{number}: position {words[0]} out of order")
            current["flops"].append(tuple(words[1:4]))
        else:
            sys.exit(f"chains_compare: {path}:{number}: unparsed line")
    return groups, chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("walked", help="chain file walked in the final layout")
    parser.add_argument("stitched", help="chain list written when the chains were stitched")
    args = parser.parse_args()

    walked_groups, walked = read_chains(args.walked)
    stitched_groups, stitched = read_chains(args.stitched)
    differences = []
    if sorted(walked_groups) != sorted(stitched_groups):
        differences.append(f"groups {sorted(walked_groups)} against {sorted(stitched_groups)}")
    if sorted(walked) != sorted(stitched):
        differences.append(f"chains {sorted(walked)} against {sorted(stitched)}")
    for index in sorted(set(walked) & set(stitched)):
        mine, theirs = walked[index], stitched[index]
        for key in ("ports", "length", "polarity"):
            if mine[key] != theirs[key]:
                differences.append(f"chain {index} {key}: {mine[key]} against {theirs[key]}")
        for position, (flop, other) in enumerate(zip(mine["flops"], theirs["flops"])):
            if flop != other:
                differences.append(f"chain {index} position {position}: {' '.join(flop)} against {' '.join(other)}")
                break
        if len(mine["flops"]) != len(theirs["flops"]):
            differences.append(f"chain {index}: {len(mine['flops'])} flops against {len(theirs['flops'])}")

    flops = sum(len(chain["flops"]) for chain in walked.values())
    if differences:
        for line in differences:
            print(f"chains_compare: FAIL {line}")
        sys.exit(1)
    print(f"chains_compare: PASS {len(walked)} chains and {flops} flops agree with {args.stitched}")


if __name__ == "__main__":
    main()
