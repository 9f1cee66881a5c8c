#!/usr/bin/env python3
import argparse
import re
import sys

from cell_wrappers import read_cells

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(?:L|SL|R)$")
REPORT_CHAIN = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flops")


def plain(name):
    """An instance or net name without Verilog or Tcl escapes."""
    return name.replace("\\", "").strip()


def read_netlist(path, directions):
    """Driver of every net and the pins of every instance."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    drivers = {}
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        base = CELL.match(cell)
        base = base.group(1) if base else cell
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        instances[plain(name)] = (base, pins)
        for pin, net in pins.items():
            if net and directions.get(base, {}).get(pin) == "output":
                drivers[net] = (plain(name), pin)
    return drivers, instances


def read_report(path):
    """Chains of the scan stage's report: domain and flops from scan_in to scan_out."""
    chains = {}
    current = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = REPORT_CHAIN.match(line)
            if match:
                current = int(match.group(1))
                chains[current] = {"domain": match.group(2), "count": int(match.group(3)), "flops": []}
            elif line.startswith("  ") and current is not None:
                chains[current]["flops"].append(plain(line))
    return chains


def trace(chain, drivers, instances, limit):
    """Walks from scan_out back to scan_in through buffers, inverters and scan flops."""
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    for _ in range(limit):
        if net == f"scan_in[{chain}]":
            return list(reversed(flops)), inverters, ""
        if net not in drivers:
            return list(reversed(flops)), inverters, f"net {net} has no cell driver"
        name, _ = drivers[net]
        base, pins = instances[name]
        if base.startswith(("INV", "CKINV")):
            inverters += 1
            net = pins.get("A", "")
        elif base.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif base.startswith("SDFH"):
            flops.append(name)
            net = pins.get("SI", "")
        else:
            return list(reversed(flops)), inverters, f"net {net} is driven by {name} ({base})"
    return list(reversed(flops)), inverters, f"no scan_in within {limit} stages"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the scan stage")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models, for pin directions")
    parser.add_argument("--out", required=True, help="chain, length and inverting stages, one chain a line")
    arguments = parser.parse_args()

    directions = {name: dict(ports) for name, ports in read_cells(arguments.models).items()}
    drivers, instances = read_netlist(arguments.netlist, directions)
    report = read_report(arguments.report)
    if not report:
        sys.exit(f"scan_chains: no chains in {arguments.report}")

    failed = 0
    with open(arguments.out, "w", encoding="utf-8") as out:
        for chain in sorted(report):
            expected = report[chain]
            length = len(expected["flops"])
            flops, inverters, problem = trace(chain, drivers, instances, 4 * length + 64)
            # The bench shifts for the length that the scan stage built. Every flop inverts (QN only), and so
            # does each inverter that the trace found on the chain's wires.
            stages = length + inverters
            if not problem and flops != expected["flops"]:
                if len(flops) != length:
                    problem = f"{len(flops)} flops in the netlist, {length} in the scan report"
                else:
                    first = next(index for index, (a, b) in enumerate(zip(flops, expected["flops"])) if a != b)
                    problem = f"flop {first} is {flops[first]}, the scan report has {expected['flops'][first]}"
            if length != expected["count"]:
                problem = problem or f"the report lists {length} flops but counts {expected['count']}"
            out.write(f"{chain} {length} {stages}\n")
            verdict = f"FAIL {problem}" if problem else "ok"
            print(f"chain {chain:2d} {expected['domain']:8s} {length:4d} flops {stages:4d} inverting stages  {verdict}")
            failed += bool(problem)
    scanned = sum(1 for base, _ in instances.values() if base.startswith("SDFH"))
    listed = sum(len(chain["flops"]) for chain in report.values())
    if scanned != listed:
        print(f"scan_chains: FAIL {scanned} scan flops in the netlist, {listed} on chains")
        failed += 1
    print(f"scan_chains: {len(report)} chains, {listed} flops, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
