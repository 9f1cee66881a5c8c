#!/usr/bin/env python3
"""Directed netlist edits of the functional ECO, checked against the start netlist and written as the ECO stage's
Tcl edits, with the patched netlist and the resynthesized one for the equivalence check."""
import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import CONST0, CONST1, Design, read_liberty, read_verilog, write_verilog  # noqa: E402


def fail(line_number, text):
    raise SystemExit(f"eco_edits: line {line_number}: {text}")


def read_edits(path):
    """Commands one a line. A # starts a comment."""
    commands = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = shlex.split(line.split("#", 1)[0])
            if words:
                commands.append((number, words[0], words[1:]))
    return commands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--new", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--unchecked", nargs="*", default=[], help="output ports that the layout rewires (scan)")
    parser.add_argument("--out", required=True, help="Tcl edits")
    parser.add_argument("--netlists", required=True, help="folder for the patched base and the new netlist")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    netlist = read_verilog(arguments.base)
    design = Design(netlist, library)
    nets = set(design.driver) | set(design.loads)

    added_nets = []
    added_cells = []
    connections = []
    reconnections = []
    removed = []
    report = []

    def output_pins(master):
        cell = library[master]
        return {pin for pin in cell.direction if cell.direction[pin] == "output"}

    for number, command, words in read_edits(arguments.edits):
        # CHECKS OF THE BASE
        # expect NET INSTANCE MASTER: the net is driven by that cell.
        if command == "expect":
            if len(words) != 3:
                fail(number, "expect takes a net, a cell and its master")
            net, instance, master = words
            driver = design.driver.get(net)
            if driver is None or driver[0] != instance or netlist.cells[instance][0] != master:
                found = f"{driver[0]} {netlist.cells[driver[0]][0]}" if driver and driver[0] in netlist.cells else "none"
                fail(number, f"net {net} is driven by {found}, not by {instance} {master}")
            report.append(f"point {net}: {instance} {master}")

        # NEW CELLS
        # cell NAME MASTER PIN=NET ..: an output pin names a new net, or an existing one whose driver is removed.
        elif command == "cell":
            if len(words) < 3:
                fail(number, "cell takes a name, a master and its pins")
            name, master = words[:2]
            if master not in library:
                fail(number, f"no cell {master} in the libraries")
            if name in netlist.cells:
                fail(number, f"cell {name} exists already")
            pins = dict(word.split("=", 1) for word in words[2:])
            cell = library[master]
            if set(pins) != set(cell.direction):
                fail(number, f"{master} has the pins {' '.join(sorted(cell.direction))}")
            for pin, net in pins.items():
                if pin in output_pins(master):
                    if net not in nets:
                        added_nets.append(net)
                        nets.add(net)
                elif net not in nets:
                    fail(number, f"input {pin} of {name} reads {net}, which no cell drives")
            added_cells.append((name, master))
            connections += [(name, pin, net) for pin, net in pins.items()]
            netlist.cells[name] = (master, pins)

        # NEW INPUT OF A BASE CELL
        # connect INSTANCE PIN NET
        elif command == "connect":
            if len(words) != 3:
                fail(number, "connect takes a cell, a pin and a net")
            instance, pin, net = words
            if instance not in netlist.cells or pin not in netlist.cells[instance][1]:
                fail(number, f"no pin {pin} on {instance}")
            if net not in nets:
                fail(number, f"no net {net}")
            old = netlist.cells[instance][1][pin]
            netlist.cells[instance][1][pin] = net
            reconnections.append((instance, pin, old, net))

        # REMOVED CELLS
        elif command == "remove":
            if len(words) != 1 or words[0] not in netlist.cells:
                fail(number, "remove takes one cell of the base")
            removed.append(words[0])
            del netlist.cells[words[0]]
        else:
            fail(number, f"unknown command {command}")

    # Every net must keep one driver, and every input a driven net. A Verilog module has one name space for
    # cells and nets, so no new name may be both.
    check = Design(netlist, library)
    shared = ({name for name, _ in added_cells} | set(added_nets)) & set(netlist.cells) & (set(check.driver) | set(check.loads))
    if shared:
        raise SystemExit(f"eco_edits: {', '.join(sorted(shared))} names both a cell and a net")
    drivers = {}
    for instance, (master, pins) in netlist.cells.items():
        if master == "<assign>" or master not in library:
            continue
        for pin, net in pins.items():
            if library[master].pin_direction(pin) == "output":
                if net in drivers:
                    raise SystemExit(f"eco_edits: net {net} has two drivers, {drivers[net]} and {instance}")
                drivers[net] = instance
    for net, loads in check.loads.items():
        if net not in check.driver and net not in (CONST0, CONST1):
            raise SystemExit(f"eco_edits: net {net} is read by {loads[0][0]} and driven by no cell")

    os.makedirs(arguments.netlists, exist_ok=True)
    with open(os.path.join(arguments.netlists, "patched.v"), "w") as handle:
        write_verilog(handle, netlist, arguments.unchecked)
    with open(os.path.join(arguments.netlists, "new.v"), "w") as handle:
        write_verilog(handle, read_verilog(arguments.new), arguments.unchecked)

    with open(arguments.out, "w") as handle:
        handle.write(f"# Written by scripts/eco_edits.py from {arguments.edits} and {arguments.base}; do not edit.\n")
        for net in added_nets:
            handle.write(f"eco_add_net {{{net}}}\n")
        for name, master in added_cells:
            handle.write(f"eco_add_cell {{{name}}} {master}\n")
        for name, pin, net in connections:
            handle.write(f"eco_connect {{{name}}} {{{pin}}} {{{net}}}\n")
        for instance, pin, _, net in reconnections:
            handle.write(f"eco_connect {{{instance}}} {{{pin}}} {{{net}}}\n")
        for instance in removed:
            handle.write(f"eco_remove_cell {{{instance}}}\n")

    report.append(f"cells added: {len(added_cells)}, cells removed: {len(removed)}, "
                  f"pins reconnected: {len(reconnections)}")
    report += [f"  added {name} {master}" for name, master in added_cells]
    report += [f"  reconnect {instance}/{pin} from {old} to {net}" for instance, pin, old, net in reconnections]
    report += [f"  remove {instance}" for instance in removed]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    main()
