#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import tempfile

from trace_compare import TraceError, read_trace

CONTINUATION_LINE = re.compile(r"^CONTINUATION (\d+)$")
RELEASE_LINE = re.compile(r"^RELEASE (\d+)$")
BENCH_LINE = re.compile(r"^BENCH (PASS$|FAIL .*)")
EXIT_LINE = re.compile(r"^SIMULATION EXIT (\d+)$")

REVISIONS = {"base": "base", "eco": "ECO", "eco2": "capture-leak ECO"}
# The events of each revision that may explain a difference from the first release: weak continuations in both
# ECO revisions, and in the capture-leak revision also the release of a capture's lines.
EVENTS = {"base": (), "eco": ("continuation",), "eco2": ("continuation", "line release")}
SOURCES = {"rtl": "RTL", "synth": "synthesized netlist", "final": "routed netlist"}


class Row:
    def __init__(self, revision, source, run):
        self.revision = revision
        self.source = source
        self.run = run
        self.state = ""             # equal, different, not run yet, failed
        self.problem = ""
        self.transfers = 0
        self.reference_transfers = 0
        self.index = 0              # first differing transfer, from 1
        self.cycle = 0              # first differing cycle
        self.kind = ""
        self.continuations = []
        self.releases = []
        self.cause = None           # cycle of the event that explains the difference
        self.cause_kind = ""
        self.bench_pass = False

    @property
    def explained(self):
        return self.state == "different" and self.cause is not None

    @property
    def good(self):
        return self.state == "equal" or self.explained


def read_log(path):
    """Transfers, continuation and line release cycles, and the bench's verdict of one bench log."""
    transfers = [item for _, item in read_trace(path)]
    continuations = []
    releases = []
    verdicts = []
    exits = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, text in enumerate(handle, start=1):
            text = text.rstrip("\r\n")
            if text.startswith("CONTINUATION"):
                match = CONTINUATION_LINE.match(text)
                if not match:
                    raise TraceError(f"{path}:{number}: cannot parse '{text}'")
                continuations.append(int(match.group(1)))
            elif text.startswith("RELEASE"):
                match = RELEASE_LINE.match(text)
                if not match:
                    raise TraceError(f"{path}:{number}: cannot parse '{text}'")
                releases.append(int(match.group(1)))
            elif text.startswith("BENCH"):
                match = BENCH_LINE.match(text)
                if not match:
                    raise TraceError(f"{path}:{number}: cannot parse '{text}'")
                verdicts.append(match.group(1) == "PASS")
            elif text.startswith("SIMULATION EXIT"):
                match = EXIT_LINE.match(text)
                if not match:
                    raise TraceError(f"{path}:{number}: cannot parse '{text}'")
                exits.append(int(match.group(1)))
    if len(exits) != 1:
        raise TraceError(f"{path}: {len(exits)} lines with the simulator's exit status, expected one")
    if exits[0] != 0:
        raise TraceError(f"{path}: the simulator exited with {exits[0]}")
    if not verdicts or not verdicts[-1] or not all(verdicts):
        raise TraceError(f"{path}: the bench run did not end in BENCH PASS")
    return transfers, continuations, releases


def first_difference(run, reference):
    """Index from 1, cycle and kind of the first transfer that differs, or None."""
    for index, (seen, wanted) in enumerate(zip(run, reference)):
        if seen == wanted:
            continue
        if seen[0] < wanted[0]:
            return index + 1, seen[0], "earlier"
        if seen[0] > wanted[0]:
            return index + 1, wanted[0], "later"
        return index + 1, seen[0], "other line"
    if len(run) > len(reference):
        return len(reference) + 1, run[len(reference)][0], "more transfers"
    if len(run) < len(reference):
        return len(run) + 1, reference[len(run)][0], "fewer transfers"
    return None


def compare_run(revision, source, run, folder, reference_folder):
    row = Row(revision, source, run)
    if not os.path.isdir(folder):
        row.state = "not run yet"
        row.problem = f"no logs in {folder}"
        return row
    try:
        reference = [item for _, item in read_trace(os.path.join(reference_folder, run + ".trace"))]
        transfers, continuations, releases = read_log(os.path.join(folder, run + ".log"))
    except TraceError as error:
        row.state = "failed"
        row.problem = str(error)
        return row
    row.bench_pass = True
    row.transfers = len(transfers)
    row.reference_transfers = len(reference)
    row.continuations = continuations
    row.releases = releases
    difference = first_difference(transfers, reference)
    if difference is None:
        row.state = "equal"
        return row
    row.state = "different"
    row.index, row.cycle, row.kind = difference

    # An ECO changes nothing but its own events, so a difference in its trace
    # must come at or after one of them. The base has none.
    events = {"continuation": continuations, "line release": releases}
    before = sorted((cycle, kind) for kind in EVENTS[revision] for cycle in events[kind] if cycle <= row.cycle)
    if before:
        row.cause, row.cause_kind = before[-1]
    elif EVENTS[revision]:
        row.problem = (f"{folder}/{run}.log: transfer {row.index} (cycle {row.cycle}) differs before any "
                       f"{' or '.join(EVENTS[revision])}")
    else:
        row.problem = f"{folder}/{run}.log: transfer {row.index} (cycle {row.cycle}) differs from the reference"
    return row


def cells(row):
    """Table cells: revision, source, run, trace, first difference, kind, continuations, cause, model."""
    revision = REVISIONS[row.revision]
    source = SOURCES[row.source]
    if row.state == "not run yet":
        return [revision, source, row.run, row.state, "", "", "", "", ""]
    if row.state == "failed":
        return [revision, source, row.run, row.state, "", "", "", row.problem.split(": ", 1)[-1], ""]
    if EVENTS[row.revision]:
        continued = str(len(row.continuations))
        if row.continuations:
            continued += f", first at {row.continuations[0]}"
    else:
        continued = "n/a"
    if "line release" in EVENTS[row.revision]:
        continued += f"; releases {len(row.releases)}" + (f", first at {row.releases[0]}" if row.releases else "")
    model = "agrees" if row.bench_pass else "disagrees"
    if row.state == "equal":
        return [revision, source, row.run, f"equal ({row.transfers})", "", "", continued, "", model]
    trace = f"different ({row.transfers} against {row.reference_transfers})"
    first = f"transfer {row.index}, cycle {row.cycle}"
    cause = f"{row.cause_kind} at {row.cause}" if row.explained else "unexplained"
    return [revision, source, row.run, trace, first, row.kind, continued, cause, model]


def write_table(rows, path, command):
    header = ["revision", "source", "run", "trace (transfers)", "first difference", "kind",
              "continuations", "cause", "model"]
    table = [header] + [cells(row) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Written by '{command}'; do not edit.", "", rule]
    for number, line in enumerate(table):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def record(sources, runs, reference_folder, out, command, report=sys.stdout):
    """Compares every run of every source and writes the table. Returns 0 when every row is good, and the rows."""
    rows = [compare_run(revision, source, run, folder, reference_folder)
            for revision, source, folder in sources for run in runs]
    if out:
        write_table(rows, out, command)

    for row in rows:
        text = " ".join(cell for cell in cells(row)[3:] if cell)
        print(f"{row.revision:4} {row.source:5} {row.run:22} {text}", file=report)
        if row.problem:
            print(f"  {row.problem}", file=report)
    counts = {name: sum(1 for row in rows if test(row)) for name, test in (
        ("equal", lambda row: row.state == "equal"),
        ("explained", lambda row: row.explained),
        ("unexplained", lambda row: row.state == "different" and not row.explained),
        ("failed", lambda row: row.state == "failed"),
        ("not run yet", lambda row: row.state == "not run yet"))}
    print(f"trace record: {len(rows)} rows, " + ", ".join(f"{count} {name}" for name, count in counts.items()), file=report)
    return (0 if all(row.good for row in rows) else 1), rows


def parse_source(text):
    parts = text.split(":", 2)
    if len(parts) != 3 or parts[0] not in REVISIONS or parts[1] not in SOURCES:
        raise argparse.ArgumentTypeError(f"'{text}' is not REVISION:SOURCE:FOLDER")
    return tuple(parts)


def self_test(reference_folder):
    """Runs the record on logs made from two reference traces, intact and damaged."""
    failures = []
    cases = []
    runs = ["weak", "calls"]
    with tempfile.TemporaryDirectory() as folder:
        references = os.path.join(folder, "references")
        os.makedirs(references)
        traces = {}
        for run in runs:
            shutil.copy(os.path.join(reference_folder, run + ".trace"), references)
            traces[run] = [text for text in open(os.path.join(references, run + ".trace"), encoding="utf-8")
                           if text.startswith("TRACE")]

        def write_logs(name, edits):
            logs = os.path.join(folder, name)
            os.makedirs(logs)
            for run in runs:
                lines = ["self-test log\n"] + traces[run] + ["BENCH PASS\n", "SIMULATION EXIT 0\n"]
                if run in edits:
                    lines = edits[run](list(lines))
                if lines is not None:
                    with open(os.path.join(logs, run + ".log"), "w", encoding="utf-8") as handle:
                        handle.writelines(lines)
            return logs

        # transfer 20 of weak, with one micro-op bit changed
        damaged = traces["weak"][19].split()
        damaged_cycle = int(damaged[1])
        damaged[3] = f"{int(damaged[3], 16) ^ 1:016x}"
        damaged_line = " ".join(damaged) + "\n"

        def change_transfer(lines):
            lines[20] = damaged_line
            return lines

        def continuation_at(cycle):
            def edit(lines):
                lines = change_transfer(lines)
                lines.insert(1, f"CONTINUATION {cycle}\n")
                return lines
            return edit

        def case(name, sources, expected_status, checks, table_text="", reference=references):
            cases.append(name)
            table = os.path.join(folder, name + ".rst")
            with open(os.devnull, "w", encoding="utf-8") as quiet:
                status, rows = record(sources, runs, reference, table, "self-test", report=quiet)
            if status != expected_status:
                failures.append(f"{name}: exit {status}, expected {expected_status}")
            rows = {(row.revision, row.source, row.run): row for row in rows}
            for key, want in checks.items():
                got = {field: getattr(rows[key], field) for field in want}
                if got != want:
                    failures.append(f"{name}: {' '.join(key)} gave {got}, expected {want}")
            if table_text not in open(table, encoding="utf-8").read():
                failures.append(f"{name}: no '{table_text}' in the table")

        intact = write_logs("intact", {})
        case("copies", [("base", "rtl", intact), ("eco", "final", intact)], 0,
             {("base", "rtl", "weak"): {"state": "equal"}, ("eco", "final", "calls"): {"state": "equal"}})

        case("changed_transfer", [("base", "rtl", write_logs("changed", {"weak": change_transfer}))], 1,
             {("base", "rtl", "weak"): {"state": "different", "index": 20, "cycle": damaged_cycle,
                                        "kind": "other line", "cause": None},
              ("base", "rtl", "calls"): {"state": "equal"}},
             f"transfer 20, cycle {damaged_cycle}")

        late = write_logs("late", {"weak": continuation_at(damaged_cycle + 1)})
        case("difference_before_continuation", [("eco", "rtl", late)], 1,
             {("eco", "rtl", "weak"): {"state": "different", "index": 20, "cause": None}}, "unexplained")

        early = write_logs("early", {"weak": continuation_at(damaged_cycle)})
        case("difference_after_continuation", [("eco", "rtl", early)], 0,
             {("eco", "rtl", "weak"): {"state": "different", "index": 20, "cause": damaged_cycle}})
        case("continuation_in_base", [("base", "rtl", early)], 1,
             {("base", "rtl", "weak"): {"state": "different", "cause": None}})
        case("continuation_in_leak_revision", [("eco2", "rtl", early)], 0,
             {("eco2", "rtl", "weak"): {"state": "different", "cause": damaged_cycle, "cause_kind": "continuation"}})

        def release_at(cycle):
            def edit(lines):
                lines = change_transfer(lines)
                lines.insert(1, f"RELEASE {cycle}\n")
                return lines
            return edit

        released = write_logs("released", {"weak": release_at(damaged_cycle)})
        case("difference_after_release", [("eco2", "final", released)], 0,
             {("eco2", "final", "weak"): {"state": "different", "cause": damaged_cycle, "cause_kind": "line release"}},
             f"line release at {damaged_cycle}")
        case("release_in_first_eco", [("eco", "rtl", released)], 1,
             {("eco", "rtl", "weak"): {"state": "different", "cause": None}}, "unexplained")
        case("difference_before_release", [("eco2", "rtl", write_logs("release_late", {"weak": release_at(damaged_cycle + 1)}))], 1,
             {("eco2", "rtl", "weak"): {"state": "different", "cause": None}}, "unexplained")

        case("later_transfer", [("base", "synth", write_logs("later", {
            "weak": lambda lines: lines[:20] + [f"TRACE {damaged_cycle + 1} {' '.join(damaged[2:])}\n"] + lines[21:]}))], 1,
             {("base", "synth", "weak"): {"state": "different", "index": 20, "cycle": damaged_cycle,
                                          "kind": "later"}})
        case("lost_transfer", [("base", "rtl", write_logs("lost", {"weak": lambda lines: lines[:-3] + lines[-2:]}))], 1,
             {("base", "rtl", "weak"): {"state": "different", "index": len(traces["weak"]), "kind": "fewer transfers"}})

        for name, edit in (
                ("missing_log", lambda lines: None),
                ("unparsed_trace", lambda lines: lines[:5] + ["TRACE 12 zz 0\n"] + lines[5:]),
                ("unparsed_continuation", lambda lines: lines[:5] + ["CONTINUATION soon\n"] + lines[5:]),
                ("unparsed_release", lambda lines: lines[:5] + ["RELEASE soon\n"] + lines[5:]),
                ("no_pass", lambda lines: [line for line in lines if line != "BENCH PASS\n"]),
                ("bench_fail", lambda lines: lines[:-2] + ["BENCH FAIL replay_mask 0f, expected 3f\n"] + lines[-2:]),
                ("simulator_failed", lambda lines: lines[:-1] + ["SIMULATION EXIT 1\n"]),
                ("no_exit_status", lambda lines: lines[:-1]),
                ("no_transfers", lambda lines: [line for line in lines if not line.startswith("TRACE")])):
            case(name, [("eco", "rtl", write_logs(name, {"calls": edit}))], 1,
                 {("eco", "rtl", "calls"): {"state": "failed"}, ("eco", "rtl", "weak"): {"state": "equal"}})

        case("not_run", [("base", "rtl", intact), ("eco", "final", os.path.join(folder, "absent"))], 1,
             {("eco", "final", "weak"): {"state": "not run yet"}, ("base", "rtl", "weak"): {"state": "equal"}})

        no_reference = os.path.join(folder, "no_reference")
        shutil.copytree(references, no_reference)
        os.remove(os.path.join(no_reference, "calls.trace"))
        case("missing_reference", [("base", "rtl", intact)], 1,
             {("base", "rtl", "calls"): {"state": "failed"}, ("base", "rtl", "weak"): {"state": "equal"}},
             reference=no_reference)

    for failure in failures:
        print(f"self-test: {failure}")
    print(f"self-test: {len(cases)} cases, {len(failures)} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Compare the replay traces of each revision with the first release's reference traces.")
    parser.add_argument("--reference", required=True, help="folder of the reference traces (NAME.trace)")
    parser.add_argument("--source", type=parse_source, action="append", default=[],
                        help="REVISION:SOURCE:FOLDER, with a bench log NAME.log for every run")
    parser.add_argument("--runs", nargs="+", default=[], help="names of the bench runs")
    parser.add_argument("--out", help="table of the record, in reStructuredText")
    parser.add_argument("--command", default="make trace-record", help="command named in the table")
    parser.add_argument("--self-test", action="store_true", help="check the record on damaged copies")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.reference)
    if not arguments.source or not arguments.runs:
        parser.error("sources and runs are needed")
    return record(arguments.source, arguments.runs, arguments.reference, arguments.out, arguments.command)[0]


if __name__ == "__main__":
    sys.exit(main())
