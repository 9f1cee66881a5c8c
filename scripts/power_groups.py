"""Power of a layout by cell group, from the sign-off's table of instance power and the layout's DEF."""

import argparse
import csv
import re
import sys
from collections import defaultdict

GROUPS = ["clock network", "clock gates", "registers", "macros", "hold cells", "combinational"]
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def read_def(path):
    """Masters by instance, and the instances with a pin on a clock net."""
    masters = {}
    on_clock = set()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                masters[statement[1]] = statement[2]
            elif section == "NETS" and statement[0] == "-" and "CLOCK" in statement:
                text = " ".join(statement)
                for inst, _pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    if inst != "PIN":
                        on_clock.add(inst.replace("\\", ""))
            statement = []
    if not masters:
        sys.exit(f"power_groups: {path} lists no components")
    if not on_clock:
        sys.exit(f"power_groups: {path} marks no net as a clock net")
    return {name.replace("\\", ""): master for name, master in masters.items()}, on_clock


def group_of(name, cell, on_clock, macro):
    if cell == macro:
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers"
    if re.match(r"hold[0-9]+$", name):
        return "hold cells"
    if name in on_clock and re.match(r"(BUF|INV|HB|CKINV)", cell):
        return "clock network"
    return "combinational"


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return FLAVOURS[match.group(1)] if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off's power check")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the sign-off read")
    parser.add_argument("--macro", default="fakeregfile_64x64")
    parser.add_argument("--run", required=True, help="the run that made the table, for the report's heading")
    args = parser.parse_args()

    masters, on_clock = read_def(args.def_file)
    power = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    counts = defaultdict(int)
    leakage = defaultdict(float)
    cells_by_flavour = defaultdict(int)
    rows = 0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            name, cell = row["instance"], row["cell"]
            if name not in masters:
                sys.exit(f"power_groups: {name} of the power table is not in {args.def_file}")
            if masters[name] != cell:
                sys.exit(f"power_groups: {name} is a {cell} in the power table and a {masters[name]} in the DEF")
            if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
                continue
            values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
            total = float(row["total_w"])
            if abs(sum(values) - total) > 1e-9 + 1e-6 * abs(total):
                sys.exit(f"power_groups: the parts of {name} don't add up to its total")
            group = group_of(name, cell, on_clock, args.macro)
            counts[group] += 1
            for index, value in enumerate(values):
                power[group][index] += value
            kind = flavour(cell)
            if cell != args.macro:
                if kind is None:
                    sys.exit(f"power_groups: no threshold flavour in the name {cell}")
                leakage[kind] += values[2]
                cells_by_flavour[kind] += 1
    if rows != len(masters):
        sys.exit(f"power_groups: the power table has {rows} instances and the DEF {len(masters)}")

    print(f"Power by group at TT on the workload, from the sign-off's instance table of {args.run}")
    print()
    print(f"{'group':<16} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}  (mW)")
    totals = [0.0, 0.0, 0.0]
    for group in GROUPS:
        parts = power[group]
        totals = [a + b for a, b in zip(totals, parts)]
        print(f"{group:<16} {counts[group]:>7} " + " ".join(f"{value * 1e3:>10.4f}" for value in parts)
              + f" {sum(parts) * 1e3:>10.4f}")
    print(f"{'total':<16} {sum(counts.values()):>7} " + " ".join(f"{value * 1e3:>10.4f}" for value in totals)
          + f" {sum(totals) * 1e3:>10.4f}")
    print()
    print("Standard cell leakage by threshold flavour")
    for kind in ("RVT", "LVT", "SLVT"):
        print(f"  {kind:<5} {cells_by_flavour[kind]:>7} cells {leakage[kind] * 1e3:>10.4f} mW")


if __name__ == "__main__":
    main()
