#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import read_report


def pin_net(text, flop, pin):
    """Span and net of one pin of one instance in the netlist text."""
    start = re.search(r"\s\\?" + re.escape(flop) + r"\s+\(", text)
    if not start:
        sys.exit(f"scan_damage: {flop} is not in the netlist")
    end = text.index(";", start.end())
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[start.end():end])
    if not match:
        sys.exit(f"scan_damage: {flop} has no pin {pin}")
    return start.end() + match.start(1), start.end() + match.end(1), match.group(1).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the scan stage")
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    flops = read_report(arguments.report)[arguments.chain]["flops"]
    middle = len(flops) // 2
    with open(arguments.netlist, encoding="utf-8") as handle:
        text = handle.read()

    # The middle flop's SI moves to the QN of the flop two places up, so that the chain loses one flop
    # and still looks like a chain.
    _, _, wrong_net = pin_net(text, flops[middle - 2], "QN")
    start, end, old_net = pin_net(text, flops[middle], "SI")
    if old_net == wrong_net:
        sys.exit("scan_damage: the chosen nets are the same")
    replacement = wrong_net + " " if wrong_net.startswith("\\") else wrong_net
    with open(arguments.out, "w", encoding="utf-8") as out:
        out.write(text[:start] + replacement + text[end:])
    print(f"scan_damage: chain {arguments.chain} flop {middle} ({flops[middle]}) SI moved from {old_net} to {wrong_net}")


if __name__ == "__main__":
    main()
