#!/usr/bin/env python3
import argparse
import os
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|CKINV|INV)")
SPARE = "spare_"
LOCKUP_LATCH = "scan_lockup_"
SYNTHESIS_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
BIT_INDICES = re.compile(r"(\[\d+\])+$")


class Failure(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{};,.:=\#])
""", re.X | re.S)


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind
            raise Failure(f"{self.path}:{token[2]}: '{wanted}' expected, '{token[1]}' found")
        self.index += 1
        return token

    def skip_until(self, value):
        while self.peek()[1] != value:
            if self.peek()[0] == "end":
                raise Failure(f"{self.path}: file ends before '{value}'")
            self.index += 1
        self.index += 1

    def net(self):
        """One connection: a net, a bit of a bus, a constant, a concatenation or nothing."""
        kind, value = self.peek()[:2]
        if kind == "number":
            self.index += 1
            return None
        if value == "{":
            self.index += 1
            while self.peek()[1] != "}":
                self.net()
                if self.peek()[1] == ",":
                    self.index += 1
            self.index += 1
            return None
        if value == ")":
            return None
        name = self.take("name")[1]
        if self.peek()[1] == "[":
            self.index += 1
            first = self.take("number")[1]
            if self.peek()[1] == ":":
                self.index += 1
                self.take("number")
                self.take(value="]")
                return None
            self.take(value="]")
            name = f"{name}[{first}]"
        return name


def read_netlist(path):
    """Top ports, assignments and cell instances of a flat netlist of one module."""
    if not os.path.isfile(path):
        raise Failure(f"no netlist at {path}")
    reader = Reader(path)
    inputs = set()
    assigns = {}
    instances = {}
    modules = 0
    while reader.peek()[0] != "end":
        kind, word, line = reader.peek()
        if word == "module":
            modules += 1
            if modules > 1:
                raise Failure(f"{path}:{line}: a second module; a flat netlist of one module is needed")
            reader.skip_until(";")
        elif word == "endmodule":
            reader.index += 1
        elif word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            reader.index += 1
            width = None
            if reader.peek()[1] == "[":
                reader.index += 1
                high = int(reader.take("number")[1])
                reader.take(value=":")
                low = int(reader.take("number")[1])
                reader.take(value="]")
                width = range(min(high, low), max(high, low) + 1)
            while True:
                name = reader.take("name")[1]
                if word == "input":
                    inputs.update([name] if width is None else [f"{name}[{bit}]" for bit in width])
                if reader.peek()[1] != ",":
                    break
                reader.index += 1
            reader.take(value=";")
        elif word == "assign":
            reader.index += 1
            target = reader.net()
            reader.take(value="=")
            source = reader.net()
            reader.take(value=";")
            if target is not None:
                assigns[target] = source
        elif kind == "name":
            cell = reader.take("name")[1]
            if reader.peek()[1] == "#":
                raise Failure(f"{path}:{line}: parameters on instance of {cell}; a cell netlist is needed")
            name = reader.take("name")[1]
            reader.take(value="(")
            pins = {}
            while reader.peek()[1] != ")":
                reader.take(value=".")
                pin = reader.take("name")[1]
                reader.take(value="(")
                pins[pin] = reader.net()
                reader.take(value=")")
                if reader.peek()[1] == ",":
                    reader.index += 1
            reader.take(value=")")
            reader.take(value=";")
            if name in instances:
                raise Failure(f"{path}:{line}: instance {name} appears twice")
            instances[name] = (cell, pins)
        else:
            raise Failure(f"{path}:{line}: cannot read '{word}'")
    if not modules or not instances:
        raise Failure(f"{path}: no module with cell instances")
    return inputs, assigns, instances


# ACTIVITY
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggles per second and duty of each port and instance pin, by plain name."""
    if not os.path.isfile(path):
        raise Failure(f"no activity at {path}")
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                # The setter loop closes the file and holds no figures.
                if line.startswith("foreach ") and activity:
                    break
                raise Failure(f"{path}:{number}: cannot read '{line[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: no figures in '{line[:80]}'")
    if not activity:
        raise Failure(f"{path}: no activity figures")
    return activity


def pin_key(instance, pin):
    return f"{instance.replace('/', '.')}.{pin}"


# CLOCK TRACE
def clock_drivers(instances):
    """Net: (instance, cell kind) for the outputs of clock buffers, inverters and clock gates."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        if CLOCK_GATE.match(cell):
            output = pins.get("GCLK")
            kind = "gate"
        elif CLOCK_BUFFER.match(cell):
            output = pins.get("Y")
            kind = "buffer"
        else:
            continue
        if output is not None:
            drivers[output] = (name, kind)
    return drivers


def trace(net, start, inputs, assigns, instances, drivers, traced):
    """Root port and nearest clock gate (or None) of one clock net; every net on the way is kept in traced."""
    path = []
    while net not in traced:
        if net in path:
            raise Failure(f"clock of {start} loops at net {net}")
        path.append(net)
        if net in inputs:
            traced[net] = (net, None)
            break
        if net in assigns:
            net = assigns[net]
            if net is None:
                raise Failure(f"clock of {start} is assigned a constant")
            continue
        if net not in drivers:
            raise Failure(f"clock of {start} cannot be traced to a port: net {net} is driven by no port, clock "
                          "buffer, inverter or clock gate")
        name, kind = drivers[net]
        cell, pins = instances[name]
        source = pins.get("A" if kind == "buffer" else "CLK")
        if source is None:
            raise Failure(f"clock of {start} cannot be traced to a port: {name} ({cell}) has no clock input")
        net = source
    root, above = traced[net]
    # Each net takes the nearest gate upstream of it, so a register behind a gate finds that gate first.
    for index in range(len(path) - 1, -1, -1):
        driver = drivers.get(path[index])
        if driver and driver[1] == "gate":
            above = driver[0]
        traced[path[index]] = (root, above)
    return traced[path[0]] if path else traced[net]


def rate_of(activity, instance, pin, net, inputs):
    key = pin_key(instance, pin)
    if key in activity:
        return activity[key]
    if net in inputs and net in activity:
        return activity[net]
    raise Failure(f"the activity holds neither pin {key} nor its net {net}")


# GATE NAMES
def read_wrappers(path):
    """Instances of the engine clock gate wrapper, from the wrapper table written at synthesis."""
    if not os.path.isfile(path):
        raise Failure(f"no wrapper table at {path}")
    wrappers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not all(fields):
                raise Failure(f"{path}:{number}: cannot read '{line.rstrip()[:80]}'")
            if fields[1] == "clock_gate":
                wrappers.append(fields[0])
    return wrappers


def bank_parts(register):
    """Bank name and bit indices of a register, without the synthesis suffix."""
    name = SYNTHESIS_SUFFIX.sub("", register)
    indices = BIT_INDICES.search(name)
    if not indices:
        return name, ()
    return name[:indices.start()], tuple(re.findall(r"\d+", indices.group()))


def bank_of(registers, banks):
    """Name of the largest bank among some registers, with the leading indices they all share or the range of
    bits they cover, its share of the bank in the whole design, and the count of the other banks."""
    found = {}
    for register in registers:
        stem, indices = bank_parts(register)
        found.setdefault(stem, []).append(indices)
    stem = sorted(found, key=lambda name: (-len(found[name]), name))[0]
    members = found[stem]
    others = len(found) - 1
    shared = ()
    # The last index is the bit, so only the indices before it can name a word of a two-dimensional bank.
    for position in range(min(len(indices) for indices in members) - 1):
        values = {indices[position] for indices in members}
        if len(values) != 1:
            break
        shared += (values.pop(),)
    name = stem + "".join(f"[{value}]" for value in shared)
    whole = sum(1 for indices in banks[stem] if indices[:len(shared)] == shared)
    if others or len(members) == whole:
        return name, others, ""
    bits = sorted({int(indices[-1]) for indices in members if len(indices) == len(shared) + 1})
    if len(bits) == len(members) and bits[-1] - bits[0] == len(bits) - 1:
        return f"{name}[{bits[-1]}{f':{bits[0]}' if len(bits) > 1 else ''}]", 0, ""
    return name, 0, f" of {whole:,}"


def name_gates(gates, registers, wrappers):
    """Give every gate a label from the registers it drives, or from its engine for a wrapper gate."""
    driven = {gate["gate"]: [] for gate in gates}
    banks = {}
    for name, net, root, gate in registers:
        if gate is not None:
            driven[gate].append(name)
        stem, indices = bank_parts(name)
        banks.setdefault(stem, []).append(indices)
    behind = {gate["gate"]: 0 for gate in gates}
    for gate in gates:
        if gate["upstream_gate"] != "-":
            behind[gate["upstream_gate"]] += 1

    found = {wrapper: 0 for wrapper in wrappers}
    for gate in gates:
        name = gate["gate"]
        count = len(driven[name])
        wrapper = next((wrapper for wrapper in wrappers if name.startswith(wrapper + ".")), None)
        if wrapper is not None:
            found[wrapper] += 1
            engine = wrapper.rsplit(".", 1)[0] if "." in wrapper else wrapper
            loads = [f"{count:,} registers"] if count else []
            if behind[name]:
                loads.append(f"{behind[name]} gates")
            gate["bank"] = f"engine gate of {engine} ({', '.join(loads) or 'nothing'} behind it)"
        elif count:
            stem, others, whole = bank_of(driven[name], banks)
            more = f" and {others} more" if others else ""
            gate["bank"] = f"gate of {stem}{more} ({count:,}{whole} register{'s' if count > 1 or whole else ''})"
        elif behind[name]:
            gate["bank"] = f"gate of {behind[name]} further gates"
        else:
            gate["bank"] = "gate with no registers"
    missing = [wrapper for wrapper, count in found.items() if not count]
    if missing:
        raise Failure(f"no clock gate in the netlist for the wrapper{'s' if len(missing) > 1 else ''} "
                      f"{', '.join(missing)} of the wrapper table")


# DESIGN STRUCTURE
def read_structure(netlist, wrapper_table=None):
    """Registers with their clock port and nearest gate, the clock gates, and the lockup latches and spare cells
    that are kept out of both."""
    inputs, assigns, instances = read_netlist(netlist)
    spares = {name: cell for name, (cell, pins) in instances.items() if name.startswith(SPARE)}
    design = {name: value for name, value in instances.items() if name not in spares}
    drivers = clock_drivers(design)
    traced = {}

    # REGISTERS
    registers = []
    latches = []
    for name, (cell, pins) in design.items():
        if name.startswith(LOCKUP_LATCH):
            if not LATCH.match(cell):
                raise Failure(f"{name} is named as a lockup latch but is a {cell}")
            latches.append(name)
            continue
        if not REGISTER.match(cell):
            continue
        net = pins.get("CLK")
        if net is None:
            raise Failure(f"register {name} ({cell}) has no net on its CLK pin")
        root, gate = trace(net, name, inputs, assigns, design, drivers, traced)
        registers.append((name, net, root, gate))
    if not registers:
        raise Failure(f"{netlist}: no registers")

    # CLOCK GATES
    gates = []
    by_name = {}
    for name, (cell, pins) in design.items():
        if not CLOCK_GATE.match(cell):
            continue
        for pin in ("CLK", "GCLK", "ENA", "SE"):
            if pins.get(pin) is None:
                raise Failure(f"clock gate {name} ({cell}) has nothing on its {pin} pin")
        root, upstream = trace(pins["CLK"], name, inputs, assigns, design, drivers, traced)
        gates.append({"gate": name, "cell": cell, "clock_root": root, "enable_net": pins["ENA"],
                      "test_enable_net": pins["SE"], "upstream_gate": upstream or "-", "registers": 0})
        by_name[name] = gates[-1]
    for name, net, root, gate in registers:
        if gate is not None:
            by_name[gate]["registers"] += 1
    if wrapper_table is not None:
        name_gates(gates, registers, read_wrappers(wrapper_table))

    return {"inputs": inputs, "instances": design, "registers": registers, "gates": gates, "latches": latches,
            "spares": spares}


def gate_labels(netlist, wrapper_table):
    structure = read_structure(netlist, wrapper_table)
    return {gate["gate"]: gate["bank"] for gate in structure["gates"]}, structure["instances"]


# FIGURES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat cell netlist of the layout")
    parser.add_argument("--activity", help="the sign-off's activity file")
    parser.add_argument("--wrappers", help="the wrapper table of synthesis, to name the engine gates")
    parser.add_argument("--structure-only", action="store_true",
                        help="registers and gates without any activity figures, to read a netlist alone")
    parser.add_argument("--drop", action="append", default=[],
                        help="leaves this pin or port out of the activity, to see the script fail")
    parser.add_argument("--out", required=True, help="folder for gates.tsv and gating_figures.txt")
    parser.add_argument("--rst", help="also write the figures as a table for the documents")
    parser.add_argument("--run", help="the sign-off run named in that table")
    args = parser.parse_args()
    if args.rst and (not args.run or not args.wrappers or args.structure_only):
        parser.error("--rst needs --run, --wrappers and the activity")
    if not args.activity and not args.structure_only:
        parser.error("--activity is needed unless --structure-only is given")

    try:
        figures, gates, clocks = gating_figures(args)
    except (Failure, OSError) as error:
        print(f"gating_figures: FAIL {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    columns = ["gate", "cell", "clock_root", "enable_net", "test_enable_net", "upstream_gate", "registers"]
    if args.wrappers:
        columns.insert(1, "bank")
    if not args.structure_only:
        columns += ["gclk_toggles_per_s", "gclk_duty", "edges_removed_share"]
    with open(os.path.join(args.out, "gates.tsv"), "w") as table:
        table.write("\t".join(columns) + "\n")
        for gate in gates:
            table.write("\t".join(str(gate[column]) for column in columns) + "\n")
    with open(os.path.join(args.out, "gating_figures.txt"), "w") as text:
        for name, value in figures.items():
            text.write(f"{name} {value}\n")
    for name, value in figures.items():
        print(f"gating_figures: {name} {value}")
    if args.rst:
        write_rst(args.rst, args.run, figures, gates, clocks)
    return 0


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def percent(share):
    return f"{100 * share:.1f}%"


def write_rst(path, run, figures, gates, clocks):
    counts = sorted(gate["registers"] for gate in gates if gate["registers"])
    shares = sorted(float(gate["edges_removed_share"]) for gate in gates if gate["registers"])
    latches = figures["lockup_latches"]
    spares = figures["spare_cells"]
    rows = [
        ("registers", f"{figures['registers']:,}"),
        ("registers behind a clock gate", f"{figures['registers_behind_gates']:,} "
                                          f"({float(figures['registers_behind_gates_pct']):.1f}%)"),
        ("register clock edges removed on the workload, each register at its own clock rate",
         f"{float(figures['edges_removed_pct']):.1f}%"),
        ("clock gates", f"{figures['gates']:,}, of which {figures['gates_behind_gates']} behind an engine gate"),
        ("registers behind one gate", f"{counts[0]} to {counts[-1]}, median {counts[len(counts) // 2]}"),
        ("clock edges removed at a gate", f"{percent(shares[0])} to {percent(shares[-1])}, "
                                          f"median {percent(shares[len(shares) // 2])}"),
        ("lockup latches, counted apart from the registers", f"{latches:,}" if latches else "none"),
        ("spare cells, left out of every count",
         f"{spares:,}, of which {figures['spare_registers']} flop{'s' if figures['spare_registers'] != 1 else ''}"
         if spares else "none"),
    ]
    lines = [f".. Generated by scripts/gating_figures.py from sign-off run {run}. Do not edit; run make figures.", "",
             f"Sign-off run {run}, from its netlist of the final layout and its activity on the workload. The share "
             "of register clock edges removed counts every register's edges at the frequency of its own clock, so "
             "it differs from the share of registers behind a gate (see the table by clock). Lockup latches "
             "(``scan_lockup_*``) and spare cells (``spare_*``) are not counted as registers or gates. A gate is "
             "named by the register bank that it drives.", ""]
    lines += list_table(f"Clock gating on the workload, sign-off run {run}", ["figure", "value"], rows)

    rows = []
    for clock, figure in sorted(clocks.items(), key=lambda item: -item[1]["rate"]):
        rows.append([f"``{clock}``", f"{figure['rate'] / 2e6:.1f}", f"{figure['registers']:,}",
                     f"{figure['gated']:,} ({percent(figure['gated'] / figure['registers'])})",
                     percent(figure["removed"] / figure["offered"]) if figure["offered"] else "-"])
    lines += list_table("Registers and clock edges removed by clock",
                        ["clock", "frequency on the workload (MHz)", "registers", "behind a gate", "clock edges removed"], rows)

    engines = [gate for gate in gates if gate["bank"].startswith("engine gate")]
    inferred = [gate for gate in gates if gate not in engines and gate["registers"]]
    largest = sorted(inferred, key=lambda gate: (-gate["registers"], gate["bank"]))[:10]
    fewest = sorted(inferred, key=lambda gate: (float(gate["edges_removed_share"]), gate["bank"]))[:5]
    for title, chosen in (("Engine gates and the ten largest inferred gates", engines + largest),
                          ("The five inferred gates that remove the fewest clock edges", fewest)):
        lines += list_table(title, ["gate", "clock", "clock edges removed"],
                            [[gate["bank"], f"``{gate['clock_root']}``",
                              percent(float(gate["edges_removed_share"]))] for gate in chosen])
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines))


def gating_figures(args):
    structure = read_structure(args.netlist, args.wrappers)
    inputs = structure["inputs"]
    instances = structure["instances"]
    registers = structure["registers"]
    gates = structure["gates"]
    activity = None
    if not args.structure_only:
        activity = read_activity(args.activity)
        for name in args.drop:
            if activity.pop(name, None) is None:
                raise Failure(f"--drop {name}: no such name in the activity")

    gated = sum(1 for register in registers if register[3] is not None)
    figures = {
        "registers": len(registers),
        "registers_behind_gates": gated,
        "registers_behind_gates_pct": f"{100.0 * gated / len(registers):.2f}",
        "gates": len(gates),
        "gates_without_registers": sum(1 for gate in gates if gate["registers"] == 0),
        "gates_behind_gates": sum(1 for gate in gates if gate["upstream_gate"] != "-"),
        "lockup_latches": len(structure["latches"]),
        "spare_cells": len(structure["spares"]),
        "spare_registers": sum(1 for cell in structure["spares"].values() if REGISTER.match(cell)),
    }
    clocks = {}
    for name, net, root, gate in registers:
        clock = clocks.setdefault(root, {"registers": 0, "gated": 0, "offered": 0.0, "removed": 0.0})
        clock["registers"] += 1
        clock["gated"] += gate is not None
    if activity is None:
        return figures, gates, clocks

    # CLOCK EDGES ON THE WORKLOAD
    root_rates = {}
    for root in set(clocks) | {gate["clock_root"] for gate in gates}:
        if root not in activity:
            raise Failure(f"the activity holds no figures for clock port {root}")
        root_rates[root] = activity[root][0]
        if root_rates[root] <= 0:
            raise Failure(f"clock port {root} does not toggle in the activity")
    for root, clock in clocks.items():
        clock["rate"] = root_rates[root]
    # Every register offers the edges of its own clock port, so the share is weighted by clock rate.
    for name, net, root, gate in registers:
        rate = rate_of(activity, name, "CLK", net, inputs)[0]
        if rate > root_rates[root] * 1.001:
            raise Failure(f"register {name} toggles at {rate:g}/s, faster than its clock port {root} ({root_rates[root]:g}/s)")
        clocks[root]["offered"] += root_rates[root]
        clocks[root]["removed"] += root_rates[root] - rate
    for gate in gates:
        rate, duty = rate_of(activity, gate["gate"], "GCLK", instances[gate["gate"]][1]["GCLK"], inputs)
        gate["gclk_toggles_per_s"] = f"{rate:.6g}"
        gate["gclk_duty"] = f"{duty:.6g}"
        gate["edges_removed_share"] = f"{1.0 - rate / root_rates[gate['clock_root']]:.4f}"
    offered = sum(clock["offered"] for clock in clocks.values())
    removed = sum(clock["removed"] for clock in clocks.values())
    figures["edges_removed_pct"] = f"{100.0 * removed / offered:.3f}"
    return figures, gates, clocks


if __name__ == "__main__":
    sys.exit(main())
