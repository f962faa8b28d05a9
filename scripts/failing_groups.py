#!/usr/bin/env python3
"""Groups setup endpoints of a sign-off SS report by unit and register, and follows them into a second report."""
import argparse
import re
import sys


def endpoint_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                raise ValueError(f"{path}: unread slack line: {line.strip()}")
            endpoint, startpoint = fields[5], fields[6]
            slack = float(fields[4]) * 1000.0
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, startpoint)
    if not slacks:
        raise ValueError(f"{path}: no setup slack lines")
    return slacks


def group_of(endpoint):
    name = endpoint.split("/")[0]
    name = re.sub(r"\$_[A-Z0-9_]+_?$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\[\*\]$", "", name)
    if "." not in name:
        return "(top)", name
    unit, register = name.rsplit(".", 1)
    return unit, register


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sta.tsv of the earlier sign-off at SS")
    parser.add_argument("--after", help="sta.tsv of the later sign-off at SS; the earlier one if not given")
    parser.add_argument("--bound-ps", type=float, required=True, help="endpoints of the earlier report under this slack")
    parser.add_argument("--shift-ps", type=float, default=0.0, help="period cut, subtracted for the projection")
    args = parser.parse_args()
    try:
        before = endpoint_slacks(args.before)
        after = endpoint_slacks(args.after) if args.after else before
    except (OSError, ValueError) as error:
        print(f"failing_groups: FAIL {error}")
        return 1

    groups = {}
    for endpoint, (slack, _) in before.items():
        if slack >= args.bound_ps:
            continue
        if endpoint not in after:
            print(f"failing_groups: FAIL {endpoint} is not in the later report")
            return 1
        entry = groups.setdefault(group_of(endpoint), [0, 1e9, 1e9])
        entry[0] += 1
        entry[1] = min(entry[1], slack)
        entry[2] = min(entry[2], after[endpoint][0])

    print("unit\tregister\tendpoints\tbefore_ps\tprojected_ps\tafter_ps")
    for (unit, register), (count, worst_before, worst_after) in sorted(groups.items(), key=lambda item: item[1][1]):
        print(f"{unit}\t{register}\t{count}\t{worst_before:.1f}\t{worst_before - args.shift_ps:.1f}\t{worst_after:.1f}")
    total = sum(entry[0] for entry in groups.values())
    print(f"# {total} endpoints under {args.bound_ps} ps in {len(groups)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
