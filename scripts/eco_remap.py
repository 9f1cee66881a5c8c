#!/usr/bin/env python3
"""Carries an ECO's netlist edits from one start netlist to another start of the same function, such as a base
laid out again. Both starts are simulated on the same random values of their common sources, and each net, cell
and pin that the edits name on the old start is looked up on the new one by the values it carries: a net by its
own values, a cell by its output's values, a pin by the values of the net on it. Names that keep one match are
replaced, and the rest are listed. A match on random patterns is a candidate, not a proof: the ECO's
equivalence check proves the edits made from it."""
import argparse
import collections
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import PORT, Design, random_seeds, read_liberty, read_verilog  # noqa: E402


def output_net(design, instance):
    master, pins = design.netlist.cells[instance]
    cell = design.library.get(master)
    for pin, net in pins.items():
        if cell is not None and cell.pin_direction(pin) == "output":
            return net
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="start netlist that the edits were written for")
    parser.add_argument("--new", required=True, help="start netlist that the edits must name")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True, help="the edits with the names that have one match replaced")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    old = Design(read_verilog(arguments.old), library)
    new = Design(read_verilog(arguments.new), library)

    # SIGNATURES
    # The new start may hold registers that the old one has not, so the seeds are drawn with the new start as
    # the base of the draw, and its own registers are held at zero.
    new_seeds, old_seeds = random_seeds(new, old, arguments.patterns, arguments.seed)
    for key, net in new.sources.items():
        if key not in old.sources:
            new_seeds[net] = 0
    old_values = old.simulate(old_seeds, arguments.patterns)
    new_values = new.simulate(new_seeds, arguments.patterns)
    by_value = collections.defaultdict(list)
    for net in new.driver:
        by_value[new_values[net]].append(net)

    mask = (1 << arguments.patterns) - 1

    def net_candidates(net, master=None):
        loaded = lambda nets: [candidate for candidate in nets if new.loads.get(candidate) or candidate in new.source_key]
        found = loaded(by_value.get(old_values[net], []))
        if not found:
            complements = loaded(by_value.get(old_values[net] ^ mask, []))
            if complements:
                report.append(f"net {net}: no equal net, complements {' '.join(sorted(complements)[:6])}")
        if master is not None:
            same = [candidate for candidate in found if new.driver[candidate][0] != PORT
                    and new.netlist.cells[new.driver[candidate][0]][0].split("_ASAP7")[0] == master.split("_ASAP7")[0]]
            if len(same) == 1:
                return same
        return sorted(found)

    # Names kept as they are: ports, registers, macros and nets that the edits add.
    added = set()
    lines = open(arguments.edits).read().splitlines()
    commands = []
    for line in lines:
        words = shlex.split(line.split("#", 1)[0])
        commands.append(words)
        if words and words[0] == "cell":
            added.add(words[1])
            added.update(value for pin, value in (word.split("=", 1) for word in words[3:]) if pin == "Y")

    mapping = {}
    report = []

    def keep(name):
        return name in added or name in new.netlist.cells and name in old.netlist.cells and "$" in name

    def map_net(name, master=None):
        if name in mapping or name in added:
            return
        if name not in old.driver:
            report.append(f"net {name}: not in the old start")
            return
        candidates = net_candidates(name, master)
        if name in candidates:
            mapping[name] = name
            return
        report.append(f"net {name}: {len(candidates)} candidates {' '.join(candidates[:6])}")
        if len(candidates) == 1:
            mapping[name] = candidates[0]

    def map_cell(instance, pin=None):
        if instance in mapping or keep(instance):
            return
        if instance not in old.netlist.cells:
            report.append(f"cell {instance}: not in the old start")
            return
        net = output_net(old, instance)
        master = old.netlist.cells[instance][0]
        wanted = old_values[net] if net else None
        pin_net = old.netlist.cells[instance][1].get(pin) if pin else None
        found = []
        for candidate in by_value.get(wanted, []):
            driver = new.driver.get(candidate)
            if not driver or driver[0] == PORT:
                continue
            other = driver[0]
            if pin_net is not None and not any(new_values[value] == old_values[pin_net]
                                               for value in new.netlist.cells[other][1].values()):
                continue
            found.append(other)
        if instance in found:
            mapping[instance] = instance
            return
        same = [other for other in found if new.netlist.cells[other][0] == master]
        choice = same if len(same) == 1 else found
        report.append(f"cell {instance} {master}: {len(found)} candidates "
                      + " ".join(f"{other} {new.netlist.cells[other][0]}" for other in found[:6]))
        if len(choice) == 1:
            mapping[instance] = choice[0]

    for words in commands:
        if not words:
            continue
        if words[0] == "expect":
            map_net(words[1], words[3] if len(words) > 3 else None)
            if words[2] not in new.netlist.cells or "$" not in words[2]:
                map_cell(words[2])
        elif words[0] == "cell":
            for word in words[3:]:
                pin, value = word.split("=", 1)
                if pin != "Y":
                    map_net(value)
        elif words[0] == "connect":
            map_cell(words[1], words[2])
        elif words[0] == "remove":
            map_cell(words[1])

    # PINS
    # A reconnected pin keeps its name only where the new cell has the old one's master.
    for words in commands:
        if words and words[0] == "connect" and words[1] in mapping:
            old_master = old.netlist.cells[words[1]][0]
            new_master = new.netlist.cells[mapping[words[1]]][0]
            if old_master != new_master:
                old_net = old.netlist.cells[words[1]][1].get(words[2])
                pins = [pin for pin, value in new.netlist.cells[mapping[words[1]]][1].items()
                        if old_net is not None and new_values[value] == old_values[old_net]]
                report.append(f"pin {words[1]}/{words[2]} {old_master}: {mapping[words[1]]} {new_master} pins {' '.join(pins)}")

    # EDITS WITH NEW NAMES
    # Masters of expect lines are those of the new start.
    pattern = re.compile(r"[^\s=#]+")
    out = []
    for line in lines:
        code, hash_mark, comment = line.partition("#")
        words = shlex.split(code)
        if words and words[0] == "expect" and words[1] in mapping and words[2] in mapping | {words[2]: words[2]}:
            instance = mapping.get(words[2], words[2])
            master = new.netlist.cells[instance][0] if instance in new.netlist.cells else words[3]
            code = re.sub(rf"\b{re.escape(words[3])}\b", master, code)
        code = pattern.sub(lambda match: mapping.get(match.group(0), match.group(0)), code)
        out.append(code + hash_mark + comment)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    unresolved = [line for line in report if " candidates " in line and not re.search(r": 1 candidates ", line)]
    print(f"eco_remap: {len(mapping)} names mapped, {len(unresolved)} without one match; see {arguments.report}")


if __name__ == "__main__":
    sys.exit(main())
