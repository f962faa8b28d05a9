#!/usr/bin/env python3
import argparse
import os
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|CKINV|INV)")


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


# FIGURES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat cell netlist of the layout")
    parser.add_argument("--activity", help="the sign-off's activity file")
    parser.add_argument("--structure-only", action="store_true",
                        help="registers and gates without any activity figures, to read a netlist alone")
    parser.add_argument("--drop", action="append", default=[],
                        help="leaves this pin or port out of the activity, to see the script fail")
    parser.add_argument("--out", required=True, help="folder for gates.tsv and gating_figures.txt")
    parser.add_argument("--rst", help="also write the figures as a table for the documents")
    parser.add_argument("--run", help="the sign-off run named in that table")
    args = parser.parse_args()
    if args.rst and (not args.run or args.structure_only):
        parser.error("--rst needs --run and the activity")
    if not args.activity and not args.structure_only:
        parser.error("--activity is needed unless --structure-only is given")

    try:
        figures, gates = gating_figures(args)
    except (Failure, OSError) as error:
        print(f"gating_figures: FAIL {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    columns = ["gate", "cell", "clock_root", "enable_net", "test_enable_net", "upstream_gate", "registers"]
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
        write_rst(args.rst, args.run, figures, gates)
    return 0


def write_rst(path, run, figures, gates):
    counts = sorted(gate["registers"] for gate in gates if gate["registers"])
    shares = sorted(float(gate["edges_removed_share"]) for gate in gates if gate["registers"])
    rows = [
        ("registers", f"{figures['registers']:,}"),
        ("registers behind a clock gate", f"{figures['registers_behind_gates']:,} "
                                          f"({figures['registers_behind_gates_pct']}%)"),
        ("clock gates", f"{figures['gates']:,}, of which {figures['gates_behind_gates']} behind an engine gate"),
        ("registers behind one gate", f"{counts[0]} to {counts[-1]}, median {counts[len(counts) // 2]}"),
        ("clock edges removed at a gate", f"{100 * shares[0]:.1f}% to {100 * shares[-1]:.1f}%, "
                                          f"median {100 * shares[len(shares) // 2]:.1f}%"),
        ("register clock edges removed on the workload", f"{figures['edges_removed_pct']}%"),
    ]
    lines = [f".. Generated by scripts/gating_figures.py from sign-off run {run}. Do not edit; run make figures.", "",
             f".. list-table:: Clock gating on the workload, sign-off run {run}", "   :header-rows: 1", "",
             "   * - figure", "     - value"]
    for name, value in rows:
        lines += [f"   * - {name}", f"     - {value}"]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def gating_figures(args):
    inputs, assigns, instances = read_netlist(args.netlist)
    activity = None
    if not args.structure_only:
        activity = read_activity(args.activity)
        for name in args.drop:
            if activity.pop(name, None) is None:
                raise Failure(f"--drop {name}: no such name in the activity")
    drivers = clock_drivers(instances)
    traced = {}

    # REGISTERS
    registers = []
    for name, (cell, pins) in instances.items():
        if not REGISTER.match(cell):
            continue
        net = pins.get("CLK")
        if net is None:
            raise Failure(f"register {name} ({cell}) has no net on its CLK pin")
        root, gate = trace(net, name, inputs, assigns, instances, drivers, traced)
        registers.append((name, net, root, gate))
    if not registers:
        raise Failure(f"{args.netlist}: no registers")

    # CLOCK GATES
    gates = []
    behind = {}
    for name, (cell, pins) in instances.items():
        if not CLOCK_GATE.match(cell):
            continue
        for pin in ("CLK", "GCLK", "ENA", "SE"):
            if pins.get(pin) is None:
                raise Failure(f"clock gate {name} ({cell}) has nothing on its {pin} pin")
        root, upstream = trace(pins["CLK"], name, inputs, assigns, instances, drivers, traced)
        gates.append({"gate": name, "cell": cell, "clock_root": root, "enable_net": pins["ENA"],
                      "test_enable_net": pins["SE"], "upstream_gate": upstream or "-", "registers": 0})
        behind[name] = gates[-1]
    for name, net, root, gate in registers:
        if gate is not None:
            behind[gate]["registers"] += 1

    gated = sum(1 for register in registers if register[3] is not None)
    figures = {
        "registers": len(registers),
        "registers_behind_gates": gated,
        "registers_behind_gates_pct": f"{100.0 * gated / len(registers):.2f}",
        "gates": len(gates),
        "gates_without_registers": sum(1 for gate in gates if gate["registers"] == 0),
        "gates_behind_gates": sum(1 for gate in gates if gate["upstream_gate"] != "-"),
    }
    if activity is None:
        return figures, gates

    # CLOCK EDGES ON THE WORKLOAD
    root_rates = {}
    for root in {register[2] for register in registers} | {gate["clock_root"] for gate in gates}:
        if root not in activity:
            raise Failure(f"the activity holds no figures for clock port {root}")
        root_rates[root] = activity[root][0]
        if root_rates[root] <= 0:
            raise Failure(f"clock port {root} does not toggle in the activity")
    offered = 0.0
    removed = 0.0
    for name, net, root, gate in registers:
        rate = rate_of(activity, name, "CLK", net, inputs)[0]
        if rate > root_rates[root] * 1.001:
            raise Failure(f"register {name} toggles at {rate:g}/s, faster than its clock port {root} ({root_rates[root]:g}/s)")
        offered += root_rates[root]
        removed += root_rates[root] - rate
    for gate in gates:
        rate, duty = rate_of(activity, gate["gate"], "GCLK", instances[gate["gate"]][1]["GCLK"], inputs)
        gate["gclk_toggles_per_s"] = f"{rate:.6g}"
        gate["gclk_duty"] = f"{duty:.6g}"
        gate["edges_removed_share"] = f"{1.0 - rate / root_rates[gate['clock_root']]:.4f}"
    figures["edges_removed_pct"] = f"{100.0 * removed / offered:.3f}"
    return figures, gates


if __name__ == "__main__":
    sys.exit(main())
