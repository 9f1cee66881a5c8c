#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;")
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);")


def read_cells(paths):
    """Ports of each kit cell, in header order, with their directions."""
    cells = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.readlines()
        for index, line in enumerate(lines):
            match = MODULE.match(line)
            if not match:
                continue
            name = match.group(1)
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            directions = {}
            for text in lines[index + 1:]:
                declaration = DECLARATION.match(text)
                if not declaration:
                    break
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            if set(directions) != set(ports):
                sys.exit(f"cell_wrappers: {path}: cannot read the ports of {name}")
            cells[name] = [(port, directions[port]) for port in ports]
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--flavour", action="append", default=[], help="suffix of a threshold flavour, such as L or SL")
    parser.add_argument("models", nargs="+", help="the kit's RVT cell models")
    arguments = parser.parse_args()

    cells = read_cells(arguments.models)
    if not cells:
        sys.exit("cell_wrappers: no cell models found")

    with open(arguments.out, "w", encoding="utf-8") as out:
        out.write(f"// Written by scripts/cell_wrappers.py from {' '.join(arguments.models)}; do not edit.\n")
        for flavour in arguments.flavour:
            for name, ports in sorted(cells.items()):
                port_list = ", ".join(port for port, _ in ports)
                out.write(f"\nmodule {name}_ASAP7_75t_{flavour} ({port_list});\n")
                for direction in ("output", "input"):
                    names = [port for port, kind in ports if kind == direction]
                    if names:
                        out.write(f"  {direction} {', '.join(names)};\n")
                connections = ", ".join(f".{port}({port})" for port, _ in ports)
                out.write(f"  {name}_ASAP7_75t_R model ({connections});\n")
                out.write("endmodule\n")
    print(f"cell_wrappers: {len(cells)} cells, flavours {' '.join(arguments.flavour)}")


if __name__ == "__main__":
    main()
