#!/usr/bin/env python3
"""Compares the pins of the block's LEF abstract and Liberty models with the top ports of the RTL."""

import argparse
import re
import sys


def rtl_ports(path, top):
    text = open(path).read()
    header = re.search(r"\bmodule\s+%s\b.*?\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("check_view_pins: no module %s in %s" % (top, path))
    body = re.sub(r"//[^\n]*", "", header.group(1))
    ports = {}
    for declaration in body.split(","):
        declaration = declaration.strip()
        if not declaration:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", declaration)
        if not match:
            sys.exit("check_view_pins: cannot read the port declaration '%s'" % declaration)
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
    return ports


def lef_pins(path, top):
    signals, supplies = {}, {}
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro == top and words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            target = supplies if pin["use"] in ("POWER", "GROUND") else signals
            target[pin["name"]] = pin["direction"] if target is signals else pin["use"]
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    if not signals:
        sys.exit("check_view_pins: no pins of macro %s in %s" % (top, path))
    return signals, supplies


def liberty_pins(path, top):
    signals, supplies = {}, {}
    text = open(path).read()
    cell = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(top), text)
    if not cell:
        sys.exit("check_view_pins: no cell %s in %s" % (top, path))
    stack = []
    position = cell.end()
    depth = 1
    group = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\}|direction\s*:\s*(\w+)|pg_type\s*:\s*(\w+)')
    while depth and position < len(text):
        match = group.search(text, position)
        if not match:
            break
        position = match.end()
        if match.group(0) == "}":
            depth -= 1
            if stack:
                kind, name, attributes = stack.pop()
                if kind == "pin":
                    signals[name] = attributes.get("direction")
                elif kind == "pg_pin":
                    supplies[name] = attributes.get("pg_type")
        elif match.group(1):
            depth += 1
            stack.append((match.group(1), match.group(2), {}))
        elif stack and match.group(3):
            stack[-1][2].setdefault("direction", match.group(3))
        elif stack and match.group(4):
            stack[-1][2].setdefault("pg_type", match.group(4))
    if depth:
        sys.exit("check_view_pins: cell %s in %s does not close" % (top, path))
    return signals, supplies


def compare(label, have, want):
    faults = []
    for name in sorted(set(want) - set(have)):
        faults.append("%s: %s is missing" % (label, name))
    for name in sorted(set(have) - set(want)):
        faults.append("%s: %s is not a port of the RTL" % (label, name))
    for name in sorted(set(have) & set(want)):
        if have[name] != want[name]:
            faults.append("%s: %s is %s, the RTL says %s" % (label, name, have[name], want[name]))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    ports = rtl_ports(args.rtl, args.top)
    faults = []

    lef_signals, lef_supplies = lef_pins(args.lef, args.top)
    faults += compare("LEF", lef_signals, ports)
    if sorted(lef_supplies) != sorted(args.supplies):
        faults.append("LEF: supply pins %s, not %s" % (sorted(lef_supplies), sorted(args.supplies)))

    for path in args.lib:
        lib_signals, lib_supplies = liberty_pins(path, args.top)
        faults += compare(path, lib_signals, ports)
        faults += ["%s against LEF: %s" % (path, fault) for fault in compare("pin", lib_signals, lef_signals)]
        if sorted(lib_supplies) != sorted(args.supplies):
            faults.append("%s: supply pins %s, not %s" % (path, sorted(lib_supplies), sorted(args.supplies)))

    for fault in faults:
        print("FAIL " + fault)
    print("%s: %d ports in the RTL, %d signal pins in the LEF, %d Liberty files, %d faults"
          % ("FAIL" if faults else "PASS", len(ports), len(lef_signals), len(args.lib), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
