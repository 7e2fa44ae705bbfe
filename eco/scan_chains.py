#!/usr/bin/env python3
# =============================================================================
# scan_chains.py    Scan chain list of the ECO database
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Insert the ECO's new flops into the base's scan chain list.")
    parser.add_argument("--base", required=True, help="scan_chains.txt of the base")
    parser.add_argument("--report", required=True, help="eco.rpt of make eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = []
    for line in open(args.base):
        index, name = line.split(None, 1)
        chains.append([index, name.strip()])

    # Each new flop stands right ahead of the flop it was chained ahead of
    inserted = 0
    for line in open(args.report):
        found = re.match(r"Scan\s+(\S+)\s+ahead of\s+(\S+)", line)
        if not found:
            continue
        flop, target = found.groups()
        for position, (index, name) in enumerate(chains):
            if name == target:
                chains.insert(position, [index, flop])
                inserted += 1
                break
        else:
            sys.exit(f"scan_chains: {target} is on no chain")

    with open(args.out, "w") as handle:
        for index, name in chains:
            handle.write(f"{index} {name}\n")
    print(f"scan_chains: {inserted} flops inserted, {len(chains)} in all")


if __name__ == "__main__":
    main()
