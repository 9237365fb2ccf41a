#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_LINE = re.compile(r"^scan chain\s+(\d+):\s+(\d+) flops,", re.MULTILINE)
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s", re.MULTILINE)


# The lengths come from the stitching report of placement, and the simulation
# proves them on the netlist. Every scan flop of the netlist must be counted in
# some chain, or a flop left off the chains would go unseen.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="log of the stage that stitched the chains")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--output", required=True, help="plusargs file for the scan shift testbench")
    arguments = parser.parse_args()

    with open(arguments.report) as report:
        lines = CHAIN_LINE.findall(report.read())
    lengths = {}
    for chain, length in lines[-arguments.chains:]:
        lengths[int(chain)] = int(length)
    if sorted(lengths) != list(range(arguments.chains)):
        sys.exit(f"{arguments.report}: chains {sorted(lengths)} reported, expected 0 to {arguments.chains - 1}")

    with open(arguments.netlist) as netlist:
        flops = len(SCAN_FLOP.findall(netlist.read()))
    total = sum(lengths.values())
    if total != flops:
        sys.exit(f"{arguments.netlist}: {flops} scan flops, but the chains hold {total}")

    with open(arguments.output, "w") as output:
        for chain in range(arguments.chains):
            output.write(f"+length_{chain}={lengths[chain]}\n")
    print(f"scan chains: {arguments.chains} chains, {total} flops, longest {max(lengths.values())}")


if __name__ == "__main__":
    main()
