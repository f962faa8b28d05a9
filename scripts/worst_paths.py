#!/usr/bin/env python3
"""Tables of the worst paths and of each port group's worst path, read from a sign-off run's timing folder."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

from gating_figures import Failure, gate_labels

PORT_GROUPS = [
    ("rx_axis_*", "input"),
    ("ptp_time_ns*", "input"),
    ("ppi_tx_ready_hs*", "input"),
    ("apb_p*", "input"),
    ("ppi_tx_data_hs*", "output"),
    ("ppi_tx_valid_hs*", "output"),
    ("ppi_tx_request_hs*", "output"),
    ("apb_p*", "output"),
    ("irq", "output"),
]


class ReportError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise ReportError(f"{path} not found")
    table = {"slack": {"max": [], "min": []}, "sink": {}, "reference": {}, "delay": {}, "worst": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7:
                raise ReportError(f"{path}:{number}: unparsed slack line")
            table["slack"][fields[1]].append((float(fields[4]), fields[5], fields[6]))
        elif kind == "sink":
            table["sink"][fields[2]] = (fields[1], float(fields[3]))
        elif kind == "reference":
            table["reference"][fields[1]] = (fields[2], float(fields[3]))
        elif kind == "worst":
            table["worst"][fields[1]] = float(fields[2])
        elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            port = fields[-1].removeprefix("ports:")
            clock = fields[4].removeprefix("clocks:")
            table["delay"][(port, fields[5].lstrip("-"))] = (clock, float(fields[2]))
    for section in ("max", "min"):
        if not table["slack"][section] or section not in table["worst"]:
            raise ReportError(f"{path}: no {section} slack lines")
    if not table["sink"]:
        raise ReportError(f"{path}: no sink lines")
    return table


def is_port(pin):
    return "/" not in pin


def is_gate_enable(pin):
    return pin.endswith("/ENA")


def clock_pin_latency(table, pin, port_clock=None):
    """Clock arrival at the register or macro of a pin, or the reference latency of a port's clock."""
    if is_gate_enable(pin):
        return "gate"
    if is_port(pin):
        if port_clock is None or port_clock not in table["reference"]:
            return "n/a"
        return f"{table['reference'][port_clock][1] * 1000:.1f} (ref)"
    instance = pin.rsplit("/", 1)[0]
    for name in (f"{instance}/CLK", f"{instance}/clk"):
        if name in table["sink"]:
            return f"{table['sink'][name][1] * 1000:.1f}"
    raise ReportError(f"no clock arrival for {instance}")


def port_clock(table, pin, kind):
    key = "max" if kind == "max" else "min"
    entry = table["delay"].get((pin, key))
    return entry[0] if entry else None


GATE_NAMES = {}


def short(pin):
    instance, _, name = pin.rpartition("/")
    if instance in GATE_NAMES:
        return f"{GATE_NAMES[instance]}, {name}"
    return re.sub(r"\$_[A-Z0-9_]+_", "", pin)


def name_gates(netlist, wrappers, tables):
    """Label every clock gate by its register bank, after checking that the netlist is the one the reports
    timed."""
    labels, instances = gate_labels(netlist, wrappers)
    for table in tables:
        for pin in table["sink"]:
            if pin.rsplit("/", 1)[0] not in instances:
                raise ReportError(f"clock sink {pin} of the timing report is not in {netlist}")
        for section in ("max", "min"):
            for slack, end, start in table["slack"][section]:
                if is_gate_enable(end) and end.rsplit("/", 1)[0] not in labels:
                    raise ReportError(f"gate enable {end} of the timing report is no clock gate of {netlist}")
    GATE_NAMES.update(labels)


def path_rows(table, kind, count):
    rows = []
    for slack, end, start in sorted(table["slack"][kind])[:count]:
        rows.append([short(start), short(end), f"{slack * 1000:.1f}",
                     clock_pin_latency(table, start, port_clock(table, start, kind)),
                     clock_pin_latency(table, end, port_clock(table, end, kind))])
    return rows


def gate_rows(table, kind, count):
    """The worst clock-gating checks: a gate's enable against the clock at the gate, which the tree brings there
    one gate delay and its local wire ahead of the gate's registers."""
    rows = []
    found = sorted(entry for entry in table["slack"][kind] if is_gate_enable(entry[1]))
    if not found:
        raise ReportError(f"no {kind} gating check in the report")
    for slack, end, start in found[:count]:
        rows.append([short(start), short(end), f"{slack * 1000:.1f}",
                     clock_pin_latency(table, start, port_clock(table, start, kind))])
    return rows


def group_rows(setup, hold):
    rows = []
    for pattern, direction in PORT_GROUPS:
        cells = [f"``{pattern}`` {direction}"]
        for table, kind in ((setup, "max"), (hold, "min")):
            found = []
            for slack, end, start in table["slack"][kind]:
                pin = start if direction == "input" else end
                if is_port(pin) and fnmatch.fnmatchcase(pin, pattern):
                    found.append((slack, start, end))
            if not found:
                raise ReportError(f"no {kind} path for port group {pattern} ({direction})")
            slack, start, end = min(found)
            port = start if direction == "input" else end
            clock, delay = table["delay"][(port, kind)]
            cells.append(f"{short(start)} to {short(end)}")
            cells.append(f"{slack * 1000:.1f}")
            cells.append(f"{clock} {delay * 1000:.0f}")
        rows.append(cells)
    return rows


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="the sign-off run's timing folder")
    parser.add_argument("--run", required=True, help="run name written into the tables")
    parser.add_argument("--netlist", required=True, help="the sign-off's netlist of the final layout")
    parser.add_argument("--wrappers", required=True, help="the wrapper table of synthesis")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        func_ss = read_table(args.timing / "func/SS/sta.tsv")
        func_ff = read_table(args.timing / "func/FF/sta.tsv")
        shift_ss = read_table(args.timing / "shift/SS/sta.tsv")
        shift_ff = read_table(args.timing / "shift/FF/sta.tsv")
        name_gates(args.netlist, args.wrappers, [func_ss, func_ff, shift_ss, shift_ff])
        path_header = ["start", "end", "slack (ps)", "launch clock (ps)", "capture clock (ps)"]
        sections = [
            f".. Generated by scripts/worst_paths.py from sign-off run {args.run}. Do not edit; run make figures.",
            "",
            f"Sign-off run {args.run}, read from its own timing reports. Clock arrivals are the sign-off's sink "
            "figures at the register or macro clock pin, and at a port the arrival at its reference register. "
            "A clock gate is named by the register bank that it drives.",
            "",
            rst_table("Ten worst setup endpoints, func at SS", path_header, path_rows(func_ss, "max", 10)),
            rst_table("Ten worst hold endpoints, func at FF", path_header, path_rows(func_ff, "min", 10)),
            rst_table("Five worst setup endpoints, shift at SS", path_header, path_rows(shift_ss, "max", 5)),
            rst_table("Five worst hold endpoints, shift at FF", path_header, path_rows(shift_ff, "min", 5)),
            rst_table("Five worst clock-gating setup checks (gate enables), func at SS",
                      ["start", "gate enable", "slack (ps)", "launch clock (ps)"], gate_rows(func_ss, "max", 5)),
            rst_table("Five worst clock-gating hold checks (gate enables), func at FF",
                      ["start", "gate enable", "slack (ps)", "launch clock (ps)"], gate_rows(func_ff, "min", 5)),
            rst_table("Worst path of each port group in func, setup at SS and hold at FF, against the external delay",
                      ["group", "setup path", "setup slack (ps)", "max delay (ps)",
                       "hold path", "hold slack (ps)", "min delay (ps)"], group_rows(func_ss, func_ff)),
        ]
    except (ReportError, Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"worst_paths: FAIL {error}")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(sections))
    print(f"worst_paths: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
