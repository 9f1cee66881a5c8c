#!/usr/bin/env python3
"""Finds the nets of a routed start netlist that carry named RTL signals. The start revision's RTL is synthesized
with those signals kept (scripts/eco_keep.py); both netlists are simulated on the same random values of their
registers and inputs, and each start net whose value matches a kept signal's, or its complement, in every
pattern is listed with its driver and loads. A match on random patterns is a candidate, not a proof: the
ECO's equivalence check proves the edits made from it."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import PORT, Design, random_seeds, read_liberty, read_verilog  # noqa: E402


def describe_driver(design, net):
    driver = design.driver.get(net)
    if driver is None:
        return "undriven"
    instance, pin = driver
    if instance == PORT:
        return f"input port {pin}"
    return f"{instance}/{pin} {design.netlist.cells[instance][0]}"


def describe_loads(design, net, limit):
    loads = []
    for instance, pin in design.loads.get(net, []):
        if instance == PORT:
            loads.append(f"output port {pin}")
        else:
            loads.append(f"{instance}/{pin} {design.netlist.cells[instance][0]}")
    extra = f" and {len(loads) - limit} more" if len(loads) > limit else ""
    return ", ".join(loads[:limit]) + extra if loads else "no loads"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--query", required=True, help="synthesis of the start revision's RTL with signals kept")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--signals", nargs="+", required=True,
                        help="kept signal names; a net matches with any hierarchy in front and a bit index after")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=6, help="start nets and loads listed for each signal")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    start = Design(read_verilog(arguments.start), library)
    query = Design(read_verilog(arguments.query), library)
    start_seeds, query_seeds = random_seeds(start, query, arguments.patterns, arguments.seed)
    start_values = start.simulate(start_seeds, arguments.patterns)
    query_values = query.simulate(query_seeds, arguments.patterns)
    mask = (1 << arguments.patterns) - 1

    by_value = collections.defaultdict(list)
    for net in start.driver:
        by_value[start_values[net]].append(net)

    patterns = [re.compile(rf"(.*\.)?{re.escape(name)}(\[\d+\])?") for name in arguments.signals]
    signals = sorted(net for net in query.driver if any(pattern.fullmatch(net) for pattern in patterns))
    unmatched = [name for name, pattern in zip(arguments.signals, patterns)
                 if not any(pattern.fullmatch(net) for net in signals)]
    if unmatched:
        raise SystemExit(f"eco_query: no net of the query netlist matches {', '.join(unmatched)}")

    # MATCHES
    lines = [f"start {arguments.start}, query {arguments.query}, {arguments.patterns} patterns, seed {arguments.seed}"]
    found = 0
    for signal in signals:
        value = query_values[signal]
        ones = bin(value).count("1")
        lines.append("")
        lines.append(f"signal {signal}: 1 in {ones} of {arguments.patterns} patterns")
        if ones in (0, arguments.patterns):
            lines.append("  constant on these patterns, so not matched")
            continue
        for relation, wanted in (("equal", value), ("complement", value ^ mask)):
            nets = sorted(by_value.get(wanted, []), key=lambda net: (len(start.loads.get(net, [])) == 0, net))
            found += len(nets)
            lines.append(f"  {relation}: {len(nets)} start nets")
            for net in nets[:arguments.limit]:
                lines.append(f"    {net} <- {describe_driver(start, net)}")
                lines.append(f"      loads: {describe_loads(start, net, arguments.limit)}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_query: {len(signals)} signals, {found} start nets listed in {arguments.report}")
    if found == 0:
        raise SystemExit("eco_query: no start net matches any signal")


if __name__ == "__main__":
    sys.exit(main())
