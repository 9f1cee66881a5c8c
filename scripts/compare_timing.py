#!/usr/bin/env python3
"""Compares the flow's last timing reports with a sign-off run's, endpoint by endpoint."""
import argparse
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
END_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def flow_slacks(path):
    found = {}
    with open(path) as report:
        for line in report:
            match = END_LINE.match(line.rstrip("\n"))
            if match:
                endpoint, slack = match.group(1), float(match.group(4))
                found[endpoint] = min(slack, found.get(endpoint, slack))
    if not found:
        sys.exit(f"compare_timing: no endpoint lines in {path}")
    return found


def signoff_slacks(path, side):
    found = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                endpoint, slack = fields[5], float(fields[4]) * 1000
                found[endpoint] = min(slack, found.get(endpoint, slack))
    if not found:
        sys.exit(f"compare_timing: no {side} slacks in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the flow's timing report folder")
    parser.add_argument("--signoff", required=True, help="the sign-off run's out folder")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    print(f"{'mode':6}{'corner':8}{'check':7}{'sign-off':>10}{'flow':>10}{'largest gap':>13}  worst {args.count}")
    widest = 0.0
    for mode in ("func", "shift"):
        for corner, name in CORNERS.items():
            for check, side in (("setup", "max"), ("hold", "min")):
                flow = flow_slacks(f"{args.flow}/{mode}_{corner}_{check}_ends.rpt")
                signoff = signoff_slacks(f"{args.signoff}/timing/{mode}/{name}/sta.tsv", side)
                worst = sorted(signoff.items(), key=lambda item: item[1])[:args.count]
                gaps = [flow[endpoint] - slack for endpoint, slack in worst if endpoint in flow]
                missing = len(worst) - len(gaps)
                gap = max(gaps, key=abs) if gaps else float("nan")
                widest = max(widest, abs(gap)) if gaps else widest
                note = f"{len(gaps)} matched" + (f", {missing} not in the flow's list" if missing else "")
                print(f"{mode:6}{name:8}{check:7}{worst[0][1]:10.1f}{min(flow.values()):10.1f}{gap:+13.1f}  {note}")
    print(f"largest gap {widest:.1f} ps")


if __name__ == "__main__":
    main()
