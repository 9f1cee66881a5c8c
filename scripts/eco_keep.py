#!/usr/bin/env python3
"""Marks signals of a copy of the RTL with the keep attribute, so that synthesis leaves a net of each one in the
flat netlist for the ECO's point query."""
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the RTL copy, changed in place")
    parser.add_argument("--signals", required=True, help="file of lines 'FILE SIGNAL'; # starts a comment")
    arguments = parser.parse_args()

    wanted = []
    with open(arguments.signals) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise SystemExit(f"eco_keep: line {number}: expected a file and a signal")
            wanted.append((number, words[0], words[1]))
    if not wanted:
        raise SystemExit("eco_keep: no signals listed")

    # DECLARATIONS
    # A declaration is a line that starts with a type or a port direction and declares the signal alone, as the
    # RTL is written one statement a line.
    kinds = r"(?:input\s+|output\s+)?(?:logic|wire|[a-z_]+_t)\b(?:\s*\[[^\]]+\])*"
    for number, file_name, signal in wanted:
        path = os.path.join(arguments.rtl, file_name)
        if not os.path.isfile(path):
            raise SystemExit(f"eco_keep: line {number}: no file {path}")
        with open(path) as handle:
            lines = handle.readlines()
        pattern = re.compile(rf"^(\s*)({kinds}\s+{re.escape(signal)}\s*[,;])")
        hits = [index for index, text in enumerate(lines) if pattern.match(text)]
        if len(hits) != 1:
            raise SystemExit(f"eco_keep: line {number}: {len(hits)} declarations of {signal} in {file_name}, "
                             "not one")
        index = hits[0]
        lines[index] = pattern.sub(r"\1(* keep *) \2", lines[index], count=1)
        with open(path, "w") as handle:
            handle.writelines(lines)
        print(f"eco_keep: {file_name} {signal}: {lines[index].strip()}")


if __name__ == "__main__":
    sys.exit(main())
