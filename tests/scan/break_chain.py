#!/usr/bin/env python3
# Broken scan chain for the shift check

import argparse
import json
import re
import sys


def as_text(net):
    # Give an escaped name back its closing space
    return f"{net} " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan input moved onto another chain")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chains written by scan_chains.py")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3, help="port of the chain to break")
    parser.add_argument("--donor", type=int, default=5, help="port of the chain whose net it takes")
    args = parser.parse_args()

    chains = {c["port"]: c for c in json.load(open(args.chains))["chains"]}
    victim = chains[args.chain]["flops"][len(chains[args.chain]["flops"]) // 2]
    donor = chains[args.donor]["flops"][10]
    text = open(args.netlist).read()

    # Find the victim's instance and move its scan input
    start = text.find(f" {as_text(victim['name'])}(")
    if start < 0:
        start = text.find(f" {as_text(victim['name'])} (")
    if start < 0:
        print(f"break_chain: no instance {victim['name']}")
        return 1
    end = text.find(";", start)
    statement = text[start:end]
    pins = re.findall(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)
    moved, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".SI({as_text(donor['qn'])})", statement)
    if count != 1:
        print(f"break_chain: no single SI pin on {victim['name']}")
        return 1
    open(args.output, "w").write(text[:start] + moved + text[end:])
    print(f"break_chain: SI of {victim['name']} on chain {args.chain} moved from {pins[0].strip()} "
          f"to {donor['qn']} of chain {args.donor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
