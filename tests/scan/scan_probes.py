#!/usr/bin/env python3
"""Scan chain probes for the shift testbench"""

import argparse
import sys


def read_chains(path):
    chains = []
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "chain":
                index, clock, length = int(words[1]), words[2], int(words[3])
                if index != len(chains):
                    sys.exit(f"scan_probes: chain {index} out of order in {path}")
                chains.append({"clock": clock, "length": length, "flops": []})
            elif chains:
                chains[-1]["flops"].append(line.replace("\\", ""))
            else:
                sys.exit(f"scan_probes: flop before the first chain line in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("output")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if not chains:
        sys.exit(f"scan_probes: no chain in {args.chains}")

    # Stop on a header that disagrees with its flop list
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"scan_probes: chain {index} lists {len(chain['flops'])} flops, header says {chain['length']}")

    longest = max(chain["length"] for chain in chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    clocks = ", ".join(f'"{chain["clock"]}"' for chain in chains)
    with open(args.output, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int LONGEST = {longest};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam string CHAIN_CLOCK [CHAINS] = '{{{clocks}}};\n")
        out.write("wire [LONGEST-1:0] chain_qn [CHAINS];\n")
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain["flops"]):
                out.write(f"assign chain_qn[{index}][{position}] = dut.\\{name} .QN;\n")
    print(f"scan_probes: {len(chains)} chains, {sum(len(c['flops']) for c in chains)} flops, longest {longest}")


if __name__ == "__main__":
    main()
