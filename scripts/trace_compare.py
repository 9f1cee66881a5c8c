#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import tempfile

TRACE_LINE = re.compile(r"^TRACE (\d+) ([0-9a-fA-F]{2}) ([0-9a-fA-F]{16})$")


class TraceError(Exception):
    pass


def read_trace(path):
    """Trace lines of a trace file or of a bench log, with their line numbers."""
    if not os.path.isfile(path):
        raise TraceError(f"{path}: no such file")
    lines = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, text in enumerate(handle, start=1):
            text = text.rstrip("\r\n")
            if not text.startswith("TRACE"):
                continue
            match = TRACE_LINE.match(text.strip())
            if not match:
                raise TraceError(f"{path}:{number}: cannot parse '{text}'")
            cycle, mask, digest = match.groups()
            lines.append((number, (int(cycle), mask.lower(), digest.lower())))
    if not lines:
        raise TraceError(f"{path}: no TRACE lines")
    return lines


def compare(run_path, reference_path, out=sys.stdout):
    """Returns 0 when the traces match line for line, else 1."""
    try:
        run = read_trace(run_path)
        reference = read_trace(reference_path)
    except TraceError as error:
        print(f"trace compare: {error}", file=out)
        return 1

    for index, ((run_line, run_item), (ref_line, ref_item)) in enumerate(zip(run, reference)):
        if run_item != ref_item:
            print(f"trace compare: transfer {index + 1} differs", file=out)
            print(f"  {reference_path}:{ref_line}: TRACE {ref_item[0]} {ref_item[1]} {ref_item[2]}", file=out)
            print(f"  {run_path}:{run_line}: TRACE {run_item[0]} {run_item[1]} {run_item[2]}", file=out)
            return 1
    if len(run) != len(reference):
        print(f"trace compare: {run_path} has {len(run)} transfers, {reference_path} has {len(reference)}", file=out)
        return 1
    print(f"trace compare: {len(run)} transfers match", file=out)
    return 0


def self_test():
    """Checks that a copy matches and that each kind of damage is caught."""
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        reference = os.path.join(folder, "reference.trace")
        with open(reference, "w", encoding="utf-8") as handle:
            for cycle in range(40, 60):
                handle.write(f"TRACE {cycle} ff {cycle * 0x9E3779B97F4A7C15 % (1 << 64):016x}\n")

        def case(name, expected, edit=None, missing=False):
            run = os.path.join(folder, name + ".log")
            if missing:
                target = os.path.join(folder, "absent.log")
            else:
                shutil.copy(reference, run)
                if edit:
                    with open(run, encoding="utf-8") as handle:
                        lines = handle.readlines()
                    lines = edit(lines)
                    with open(run, "w", encoding="utf-8") as handle:
                        handle.writelines(lines)
                target = run
            with open(os.devnull, "w", encoding="utf-8") as quiet:
                result = compare(target, reference, out=quiet)
            if result != expected:
                failures.append(f"{name}: exit {result}, expected {expected}")

        def changed_digest(lines):
            lines[7] = lines[7][:-2] + ("0" if lines[7][-2] != "0" else "1") + "\n"
            return lines

        def changed_cycle(lines):
            parts = lines[3].split()
            parts[1] = str(int(parts[1]) + 1)
            lines[3] = " ".join(parts) + "\n"
            return lines

        case("copy", 0)
        case("copy_in_log", 0, lambda lines: ["BENCH start\n"] + lines + ["BENCH PASS\n"])
        case("changed_digest", 1, changed_digest)
        case("changed_cycle", 1, changed_cycle)
        case("lost_line", 1, lambda lines: lines[:-1])
        case("extra_line", 1, lambda lines: lines + [lines[-1]])
        case("unparsable", 1, lambda lines: lines[:5] + ["TRACE 12 zz 0\n"] + lines[5:])
        case("empty", 1, lambda lines: ["BENCH PASS\n"])
        case("missing", 1, missing=True)

    for failure in failures:
        print(f"self-test: {failure}")
    print(f"self-test: {9 - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Compare the replay trace of a bench run with a reference trace, line for line.")
    parser.add_argument("run", nargs="?", help="trace file or bench log of the run")
    parser.add_argument("reference", nargs="?", help="reference trace")
    parser.add_argument("--self-test", action="store_true", help="check the comparison on damaged copies")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.run or not arguments.reference:
        parser.error("a run and a reference are needed")
    return compare(arguments.run, arguments.reference)


if __name__ == "__main__":
    sys.exit(main())
