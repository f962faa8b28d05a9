#!/usr/bin/env python3
"""Hold the routed core_clk tree to the skew schedule, and report the latencies that the top balances to."""
import argparse
import csv
import fnmatch
import glob
import re
import subprocess
import sys
from pathlib import Path


def read_schedule(path):
    script = (
        f"source {path}\n"
        "foreach name {base_latency base_skew max_latency group_tolerance} { puts \"$name\\t[set $name]\" }\n"
        "foreach {group offset sinks} $skew_groups { puts \"group\\t$group\\t$offset\\t[join $sinks { }]\" }\n"
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    schedule = {"groups": []}
    for line in text.splitlines():
        words = line.split("\t")
        if words[0] == "group":
            kind_values = words[3].split()
            sinks = {"masters": [], "instances": []}
            kind = None
            for word in kind_values:
                if word in sinks:
                    kind = word
                elif kind:
                    sinks[kind].append(word)
            schedule["groups"].append({"name": words[1], "offset": float(words[2]), **sinks})
        else:
            schedule[words[0]] = float(words[1])
    return schedule


def read_table(path):
    if not path.exists():
        sys.exit(f"check_clocks: FAIL no figures at {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"check_clocks: FAIL {path} is empty")
    return rows


def read_figures(path):
    if not path.exists():
        sys.exit(f"check_clocks: FAIL no figures at {path}")
    return {name: float(value) for name, value in (line.split() for line in path.read_text().splitlines())}


def group_of(row, groups):
    instance = row["pin"].rsplit("/", 1)[0]
    for group in groups:
        if row["cell"] in group["masters"] or any(fnmatch.fnmatchcase(instance, pattern) for pattern in group["instances"]):
            return group["name"]
    return "base"


def clock_path_limit(sdc_files):
    """The SDC's set_max_transition -clock_path, in ps, or None."""
    limit = None
    for path in sdc_files:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*set_max_transition\s+(?:.*\s)?-clock_path\s+(?:.*\s)?([\d.]+)\s", line + " ")
            if match:
                limit = min(float(match.group(1)), limit) if limit is not None else float(match.group(1))
    return limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, type=Path)
    parser.add_argument("--schedule", required=True)
    parser.add_argument("--sdc", nargs="*", default=sorted(glob.glob("constraints/*.sdc")))
    args = parser.parse_args()
    schedule = read_schedule(args.schedule)
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # INSERTION DELAY AND SKEW AT SS
    sinks = read_table(args.figures / "ss_sinks.tsv")
    by_group = {}
    for row in sinks:
        by_group.setdefault(group_of(row, schedule["groups"]), []).append((float(row["late_ps"]), row["pin"]))
    late = sorted((value, pin) for values in by_group.values() for value, pin in values)
    check(late[-1][0] <= schedule["max_latency"],
          f"core_clk latency {late[-1][0]:.1f} ps at {late[-1][1]}, over {schedule['max_latency']:.0f}")
    over = [pin for value, pin in late if value > schedule["max_latency"]]
    check(not over, f"{len(over)} core_clk sinks over {schedule['max_latency']:.0f} ps")
    base = sorted(by_group.get("base", []))
    if not base:
        sys.exit("check_clocks: FAIL no sinks in the base group")
    base_mean = sum(value for value, _ in base) / len(base)
    skew = base[-1][0] - base[0][0]
    check(skew <= schedule["base_skew"],
          f"base group skew {skew:.1f} ps ({base[0][1]} to {base[-1][1]}), over {schedule['base_skew']:.0f}")
    print(f"check_clocks: base group {len(base)} sinks, late latency at SS {base[0][0]:.1f} to {base[-1][0]:.1f} ps, "
          f"mean {base_mean:.1f} (planned {schedule['base_latency']:.0f}), skew {skew:.1f}")
    print(f"check_clocks: latest sink {late[-1][0]:.1f} ps at {late[-1][1]}")

    # SCHEDULED GROUPS
    for group in schedule["groups"]:
        members = by_group.get(group["name"], [])
        check(members, f"group {group['name']} has no sinks")
        target = base_mean + group["offset"]
        for value, pin in sorted(members):
            ok = abs(value - target) <= schedule["group_tolerance"]
            check(ok, f"group {group['name']}: {pin} at {value:.1f} ps, target {target:.1f} +- {schedule['group_tolerance']:.0f}")
            print(f"check_clocks: {group['name']:6s} {pin} {value:.1f} ps, target {target:.1f} ({value - base_mean:+.1f} "
                  f"from the base mean){'' if ok else ' FAIL'}")

    # PORT REGISTERS
    for corner in ("ss", "ff"):
        registers = read_table(args.figures / f"{corner}_port_registers.tsv")
        figures = read_figures(args.figures / f"{corner}_figures.txt")
        mean = sum((float(row["late_ps"]) + float(row["early_ps"])) / 2 for row in registers) / len(registers)
        print(f"check_clocks: {corner.upper()} core_clk mean latency at {len(registers)} port registers {mean:.1f} ps, "
              f"at all registers {figures['mean_arrival_core_clk_ps']:.1f} ps")

    # CLOCK-PATH SLEW
    limit = clock_path_limit(args.sdc)
    for corner in ("ss", "ff"):
        slews = read_table(args.figures / f"{corner}_clock_slew.tsv")
        worst = max(slews, key=lambda row: float(row["slew_ps"]))
        print(f"check_clocks: {corner.upper()} largest clock-path slew {float(worst['slew_ps']):.1f} ps at {worst['pin']}")
        if limit is not None:
            over = [row["pin"] for row in slews if float(row["slew_ps"]) > limit]
            check(not over, f"{corner.upper()}: {len(over)} clock-path pins over {limit:.0f} ps, such as {over[:3]}")
    if limit is None:
        print("check_clocks: the SDC sets no clock-path slew limit (set_max_transition -clock_path), so none is held")

    for failure in failures:
        print(f"check_clocks: FAIL {failure}")
    print(f"check_clocks: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
