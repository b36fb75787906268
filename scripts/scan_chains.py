#!/usr/bin/env python3
"""Chain lengths for the scan shift testbench, checked against the netlist."""

import argparse
import json
import re
import sys

SCAN_INPUTS = [f"fe_rowb0_data[{bit}]" for bit in range(6)] + [f"fe_rowb1_data[{bit}]" for bit in range(4)]
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+(?!spare_)", re.MULTILINE)


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="scan_chains.json written by the layout flow")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="plusargs file for the testbench")
    args = parser.parse_args()

    try:
        with open(args.chains) as handle:
            record = json.load(handle)
        with open(args.netlist) as handle:
            netlist = handle.read()
    except (OSError, ValueError) as error:
        fail(f"cannot read the inputs ({error})")

    # chain table
    chains = record.get("chains")
    if not isinstance(chains, list) or len(chains) != len(SCAN_INPUTS):
        fail(f"{args.chains} does not list {len(SCAN_INPUTS)} chains")
    lengths = []
    for index, chain in enumerate(chains):
        expected = (index, SCAN_INPUTS[index], f"stub_data[{index}]")
        found = (chain.get("index"), chain.get("scan_in"), chain.get("scan_out"))
        if found != expected:
            fail(f"chain {index} is {found}, the testbench expects {expected}")
        length = chain.get("length")
        if not isinstance(length, int) or length < 1:
            fail(f"chain {index} has no valid length")
        lengths.append(length)

    # Every scan flop must be in a chain. The testbench shifts only what the
    # record lists, so an unstitched flop would otherwise go unseen.
    in_netlist = len(SCAN_FLOP.findall(netlist))
    in_chains = sum(lengths)
    if in_netlist != in_chains or record.get("flops") != in_chains:
        fail(f"{in_netlist} scan flops in the netlist, {in_chains} in the chains, {record.get('flops')} in the record")

    with open(args.out, "w") as handle:
        for index, length in enumerate(lengths):
            handle.write(f"+chain{index}_length={length}\n")
    print(f"scan chains: {len(lengths)} chains, {in_chains} flops, {min(lengths)} to {max(lengths)} long")


if __name__ == "__main__":
    main()
