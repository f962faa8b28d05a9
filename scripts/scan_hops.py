#!/usr/bin/env python3
"""Summarize the scan hops of both corners by class, by hold-buffer count and by chain."""
import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["chain", "position", "launch", "capture", "class", "launch_branch", "capture_branch", "launch_leaf",
           "capture_leaf", "latches", "latch_area_um2", "hold_buffers", "hold_buffer_area_um2", "hold_buffer_delay_ps",
           "other_cells", "hold_slack_ps", "latch_slack_ps", "launch_early_ps", "capture_late_ps", "common_pin",
           "common_early_ps", "common_late_ps", "skew_ps", "derate_loss_ps", "slack_without_buffers_ps",
           "hold_buffer_names"]
BRANCH_COLUMNS = ["clock", "branch", "kind", "sinks", "scan_flops", "leaves"]
CLASSES = ["same leaf", "same branch", "other branch", "scan input", "scan output"]
NUMBERS = ["chain", "position", "latches", "latch_area_um2", "hold_buffers", "hold_buffer_area_um2",
           "hold_buffer_delay_ps", "other_cells", "hold_slack_ps", "latch_slack_ps", "launch_early_ps",
           "capture_late_ps", "common_early_ps", "common_late_ps", "skew_ps", "derate_loss_ps",
           "slack_without_buffers_ps"]
BUFFER_BINS = ["0", "1", "2", "3", "4", "5 or more"]


def fail(message):
    sys.exit(f"scan_hops: FAIL {message}")


def read_table(path, columns):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no input at {path}")
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines, delimiter="\t")
    header = next(reader, None)
    if header != columns:
        fail(f"{path}: header {header}, expected {columns}")
    rows = []
    for number, row in enumerate(reader, start=2):
        if len(row) != len(columns) or "" in row:
            fail(f"{path}: row {number} cannot be parsed: {row}")
        rows.append(dict(zip(columns, row)))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_hops(path):
    rows = read_table(path, COLUMNS)
    for row in rows:
        if row["class"] not in CLASSES:
            fail(f"{path}: hop {row['chain']}.{row['position']} has no known class ({row['class']})")
        for name in NUMBERS:
            if row[name] == "-":
                row[name] = None
                continue
            try:
                row[name] = float(row[name])
            except ValueError:
                fail(f"{path}: hop {row['chain']}.{row['position']}: {name} '{row[name]}' is not a number")
        if row["hold_slack_ps"] is None:
            fail(f"{path}: hop {row['chain']}.{row['position']} has no hold slack")
        # A hop through a lockup latch is as good as the worse of its two checks.
        slacks = [row[name] for name in ("hold_slack_ps", "latch_slack_ps") if row[name] is not None]
        row["slack"] = min(slacks)
    return rows


def mean_min(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    return f"{sum(values) / len(values):.1f} / {min(values):.1f}"


def text_table(title, header, rows, text_columns=1):
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    lines = [title, ""]
    for line in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) if index < text_columns else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(line, widths))).rstrip())
    return lines + [""]


def buffer_bin(row):
    count = int(row["hold_buffers"])
    return BUFFER_BINS[min(count, len(BUFFER_BINS) - 1)]


def class_rows(rows):
    table = []
    for name in CLASSES + ["all"]:
        group = [row for row in rows if name in ("all", row["class"])]
        if not group:
            table.append([name, 0] + ["-"] * 8)
            continue
        table.append([
            name, len(group), sum(1 for row in group if row["hold_buffers"]),
            int(sum(row["hold_buffers"] for row in group)), f"{sum(row['hold_buffer_area_um2'] for row in group):.1f}",
            mean_min(row["slack"] for row in group), mean_min(row["common_late_ps"] for row in group),
            mean_min(row["derate_loss_ps"] for row in group), mean_min(row["skew_ps"] for row in group),
            mean_min(row["slack_without_buffers_ps"] for row in group)])
    return table


def count_rows(rows):
    table = []
    for name in BUFFER_BINS:
        group = [row for row in rows if buffer_bin(row) == name]
        mix = [sum(1 for row in group if row["class"] == kind) for kind in CLASSES]
        if not group:
            table.append([name, 0] + mix + ["-"] * 4)
            continue
        table.append([name, len(group)] + mix + [
            int(sum(row["hold_buffers"] for row in group)), mean_min(row["slack"] for row in group),
            mean_min(row["skew_ps"] for row in group), mean_min(row["slack_without_buffers_ps"] for row in group)])
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ff", required=True, type=Path)
    parser.add_argument("--ss", required=True, type=Path)
    parser.add_argument("--branches", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--max-buffers", type=int, help="hold buffers on the scan hops at most, at FF")
    args = parser.parse_args()

    corners = {"FF": read_hops(args.ff), "SS": read_hops(args.ss)}
    branches = read_table(args.branches, BRANCH_COLUMNS)
    keys = {name: [(row["chain"], row["position"], row["launch"], row["capture"]) for row in rows]
            for name, rows in corners.items()}
    if keys["FF"] != keys["SS"]:
        fail(f"{args.ff} and {args.ss} do not hold the same hops")

    lines = [f"Generated by scripts/scan_hops.py from {args.ff}, {args.ss} and {args.branches}.",
             "Times in ps, area in um2; mean / min. The slack without buffers is an estimate (slack less the hold "
             "buffers' delay).", ""]

    # BRANCHES
    lines += text_table("Clock branches", BRANCH_COLUMNS,
                        [[row[name] for name in BRANCH_COLUMNS] for row in branches], 3)

    # BY CLASS AND BY BUFFER COUNT
    for corner, rows in corners.items():
        lines += text_table(f"Hops by class at {corner}",
                            ["class", "hops", "buffered", "buffers", "area", "slack", "common late", "derate loss",
                             "skew", "slack without"], class_rows(rows))
        lines += text_table(f"Hops by hold-buffer count at {corner}",
                            ["buffers on hop", "hops"] + CLASSES + ["buffers", "slack", "skew", "slack without"],
                            count_rows(rows))

    # FF AND SS SIDE BY SIDE
    side = []
    for name in CLASSES + ["all"]:
        groups = [[row for row in rows if name in ("all", row["class"])] for rows in corners.values()]
        line = [name, len(groups[0])]
        for field in ("slack", "skew_ps", "derate_loss_ps", "slack_without_buffers_ps"):
            line += [mean_min(row[field] for row in group) for group in groups]
        side.append(line)
    lines += text_table("FF and SS side by side", ["class", "hops", "slack FF", "slack SS", "skew FF", "skew SS",
                                                   "derate FF", "derate SS", "without FF", "without SS"], side)

    # CHAINS
    rows = corners["FF"]
    chains = {}
    for row in rows:
        chain = chains.setdefault(int(row["chain"]), {"flops": 0, "branch": 0, "leaf": 0, "latches": 0, "buffers": 0})
        chain["latches"] += int(row["latches"])
        chain["buffers"] += int(row["hold_buffers"])
        if row["class"] == "scan input":
            continue
        chain["flops"] += 1
        if row["class"] == "scan output":
            continue
        chain["branch"] += row["launch_branch"] != row["capture_branch"]
        chain["leaf"] += row["launch_leaf"] != row["capture_leaf"]
    chain_table = [[number, value["flops"], value["branch"], value["leaf"], value["latches"], value["buffers"]]
                   for number, value in sorted(chains.items())]
    chain_table.append(["all"] + [sum(line[index] for line in chain_table) for index in range(1, 6)])
    lines += text_table("Switches along each chain", ["chain", "flops", "branch switches", "cluster switches",
                                                       "latches", "hold buffers"], chain_table)

    # LATCHES BY LAUNCHING BRANCH
    latches = {row["branch"]: [0, 0.0] for row in branches if int(row["scan_flops"])}
    for row in rows:
        if not row["latches"]:
            continue
        if row["launch_branch"] not in latches:
            fail(f"hop {int(row['chain'])}.{int(row['position'])}: a latch behind branch {row['launch_branch']}, "
                 "which holds no scan flop")
        latches[row["launch_branch"]][0] += int(row["latches"])
        latches[row["launch_branch"]][1] += row["latch_area_um2"]
    latch_table = [[branch, count, f"{area:.2f}"] for branch, (count, area) in latches.items()]
    latch_table.append(["all", sum(line[1] for line in latch_table),
                        f"{sum(area for _, area in latches.values()):.2f}"])
    lines += text_table("Lockup latches by launching branch", ["branch", "latches", "area"], latch_table)

    args.out.write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"scan_hops: wrote {args.out}")
    if args.max_buffers is not None:
        buffers = int(sum(row["hold_buffers"] for row in corners["FF"]))
        if buffers > args.max_buffers:
            print(f"scan_hops: FAIL {buffers} hold buffers on the scan hops, over {args.max_buffers}")
            return 1
        print(f"scan_hops: PASS {buffers} hold buffers on the scan hops, at most {args.max_buffers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
