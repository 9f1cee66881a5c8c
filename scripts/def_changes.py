#!/usr/bin/env python3
"""Counts the cells added, removed, resized and moved from one DEF to another, as the ECO stage and the sign-off
count them: fillers and decaps apart, a resized cell keeps its name, a moved one its master."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)(?:;\s*)?$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPACER = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)", re.IGNORECASE)


def read_components(path):
    """Name to (master, placement) of every component of a DEF."""
    components = {}
    with open(path) as handle:
        inside = False
        entry = None
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry = line if line.lstrip().startswith("-") else (entry or "") + line
            if not entry.rstrip().endswith(";"):
                continue
            text = " ".join(entry.split())
            entry = None
            match = COMPONENT.match(text)
            if not match:
                raise SystemExit(f"def_changes: {path}: cannot read the component '{text[:80]}'")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            components[name.replace("\\", "")] = (master, place.groups() if place else None)
    if not components:
        raise SystemExit(f"def_changes: {path} has no components")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--spacers", default=SPACER.pattern, help="masters counted apart (fillers, decaps, taps)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    spacer = re.compile(arguments.spacers, re.IGNORECASE)

    before = read_components(arguments.before)
    after = read_components(arguments.after)
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, place) in after.items():
        if spacer.match(master):
            continue
        if name not in before:
            changes["added"].append(f"{name} {master}")
        elif before[name][0] != master:
            changes["resized"].append(f"{name} {before[name][0]} -> {master}")
        elif before[name][1] != place:
            changes["moved"].append(f"{name} {master}")
    for name, (master, _) in before.items():
        if name not in after and not spacer.match(master):
            changes["removed"].append(f"{name} {master}")

    summary = ", ".join(f"cells {kind} {len(names)}" for kind, names in changes.items())
    with open(arguments.report, "w") as handle:
        handle.write(f"from {arguments.before} to {arguments.after}: {summary}\n")
        for kind, names in changes.items():
            for name in sorted(names):
                handle.write(f"  {kind} {name}\n")
    print(f"def_changes: {summary}")


if __name__ == "__main__":
    sys.exit(main())
