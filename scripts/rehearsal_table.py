#!/usr/bin/env python3
"""Table of the hand-off rehearsal (flow/view_rehearsal.tcl): for each corner, the worst setup and hold slack
through each timed port group with the block flat and as its Liberty model, in a top whose flip-flops are
clocked at the handed-over latency.

The rehearsal passes when every figure is there, parses and is a slack of at least 0 ps, flat and through the
model. The difference of the model from flat is printed, with the most that the model reads optimistic, but not
bounded: the model cannot know which of its inputs switch together, as the flat timing does.

Usage: rehearsal_table.py CHECK_DIR CORNER... ; exit 1 on any failure.
"""
import os
import sys

KINDS = ("flat", "model")


def read_table(path, failures):
    rows = {}
    if not os.path.exists(path):
        failures.append(f"missing table {path}")
        return rows
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                failures.append(f"unparsed line in {path}: {line}")
                continue
            group, figure, value, paths = fields
            try:
                rows[(group, figure)] = (float(value), int(paths))
            except ValueError:
                failures.append(f"{path}: {group} {figure} has no figure ({value}, {paths} paths)")
    if not rows:
        failures.append(f"empty table {path}")
    return rows


def main(argv):
    if len(argv) < 3:
        print("usage: rehearsal_table.py CHECK_DIR CORNER...", file=sys.stderr)
        return 2
    check_dir, corners = argv[1], argv[2:]
    failures = []
    optimism = {"setup": (0.0, ""), "hold": (0.0, "")}
    for corner in corners:
        tables = {kind: read_table(os.path.join(check_dir, f"rehearsal_{corner}_{kind}.tsv"), failures)
                  for kind in KINDS}
        keys = list(tables["flat"])
        for key in tables["model"]:
            if key not in keys:
                keys.append(key)
        print(f"view_rehearsal: {corner.upper()}")
        rule = "===========  ======  =========  ==========  ==========  ======"
        print(rule)
        print("group        figure  flat (ps)  model (ps)  difference  result")
        print(rule)
        for key in keys:
            group, figure = key
            row = []
            result = "pass"
            for kind in KINDS:
                if key not in tables[kind]:
                    failures.append(f"{corner.upper()} {group} {figure}: no {kind} figure")
                    result = "FAIL"
                    row.append(None)
                    continue
                value = tables[kind][key][0]
                if value < 0:
                    failures.append(f"{corner.upper()} {group} {figure}: {kind} slack {value:.2f} ps")
                    result = "FAIL"
                row.append(value)
            flat, model = row
            difference = "" if flat is None or model is None else f"{model - flat:+.2f}"
            if difference and figure in optimism and model - flat > optimism[figure][0]:
                optimism[figure] = (model - flat, f"{group}, {corner.upper()}")
            cells = [group, figure] + ["none" if value is None else f"{value:.2f}" for value in row] + [difference, result]
            print(f"{cells[0]:<11}  {cells[1]:<6}  {cells[2]:<9}  {cells[3]:<10}  {cells[4]:<10}  {cells[5]}")
        print(rule)
    for figure, (value, where) in optimism.items():
        print(f"view_rehearsal: the model reads {figure} slack at most {value:.2f} ps better than flat"
              + (f" ({where})" if where else ""))
    for failure in failures:
        print(f"view_rehearsal: FAIL {failure}")
    if failures:
        print("view_rehearsal: FAIL")
        return 1
    print("view_rehearsal: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
