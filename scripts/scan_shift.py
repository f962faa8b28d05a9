#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 32
FLUSH = "0011"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
LATCHES = ("DLL", "DHL")
SPARE = "spare_"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# CHAIN TABLE
def read_chain_table(path):
    chains = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:3] != ["chain", "clock", "flops"]:
            fail(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
                fail(f"{path}: unparsed line: {line.strip()}")
            chains[int(fields[0])] = {"clock": fields[1], "flops": int(fields[2]),
                                      "first": fields[3], "last": fields[4]}
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    return chains


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    loads = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        instances[name.strip()] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name.strip(), pin))
    if not instances:
        fail(f"{path}: no instances read")
    return instances, loads


def is_spare(name):
    return name.lstrip("\\").startswith(SPARE)


def is_scan_flop(cell, name):
    return cell.startswith("SDFH") and not is_spare(name)


def is_latch(cell, name):
    return cell.startswith(LATCHES) and not is_spare(name)


def clock_gates(instances):
    return sorted(name for name, (cell, pins) in instances.items() if cell.startswith("ICG") and not is_spare(name))


def read_wrappers(path):
    engines = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}: unparsed line: {line.strip()}")
            if fields[1] == "clock_gate":
                engines.append(fields[0])
    if not engines:
        fail(f"{path}: no clock_gate wrapper")
    return engines


def hop(instances, loads, net):
    """Follow a net through buffers and inverters to the scan inputs, latch inputs and scan outputs it reaches."""
    ends = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = PORT_BIT.match(current)
        if port and port.group(1) == "scan_out":
            ends.append(("port", int(port.group(2)), inversions))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if cell.startswith(BUFFERS) and pin == "A":
                pending.append((pins["Y"], inversions))
            elif cell.startswith(INVERTERS) and pin == "A":
                pending.append((pins["Y"], inversions + 1))
            elif is_scan_flop(cell, name) and pin == "SI":
                ends.append(("flop", name, inversions))
            elif is_latch(cell, name) and pin == "D":
                ends.append(("latch", name, inversions))
    return ends


def trace_chain(instances, loads, index):
    """Flops and latches of a chain in shift order, the inversions between them, and what stopped the trace."""
    net = f"scan_in[{index}]"
    flops = []
    latches = []
    inversions = 0
    while True:
        ends = hop(instances, loads, net)
        if len(ends) != 1:
            found = ", ".join(str(end[1]) for end in ends) or "nothing"
            return flops, latches, inversions, f"after {len(flops)} flops the chain reaches {found}"
        kind, target, count = ends[0]
        inversions += count
        if kind == "port":
            if target != index:
                return flops, latches, inversions, f"ends on scan_out[{target}]"
            return flops, latches, inversions, None
        if target in flops or any(target == latch for latch, _ in latches):
            return flops, latches, inversions, f"loops back to {target}"
        if kind == "latch":
            latches.append((target, flops[-1] if flops else None))
            net = instances[target][1].get("Q")
        else:
            flops.append(target)
            net = instances[target][1].get("QN")
        if net is None:
            return flops, latches, inversions, f"{target} drives no net"


def latch_errors(instances, latches):
    """A lockup latch must be open while CLK is low and clocked from the net of the flop that launches into it."""
    errors = []
    for latch, launch in latches:
        cell, pins = instances[latch]
        if not cell.startswith("DLL"):
            errors.append(f"{latch} is a {cell}, open while CLK is high")
        elif launch is None:
            errors.append(f"{latch} has no flop before it")
        elif pins.get("CLK") != instances[launch][1].get("CLK"):
            errors.append(f"{latch} clocked from {pins.get('CLK')}, the flop before it {launch} from "
                          f"{instances[launch][1].get('CLK')}")
    return errors


# CELL MODELS
def write_models(instances, liberty_files, macro_files, work):
    commands = [f"read_liberty -ignore_miss_func {path};" for path in liberty_files]
    commands += [f"read_liberty -lib {path};" for path in macro_files]
    models = work / "cells.v"
    macros = work / "macros.v"
    script = " ".join(commands) + f" write_verilog -noattr {models}; write_verilog -noattr -blackboxes {macros}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not models.exists() or not macros.exists():
        fail(f"cell models not written: {result.stderr.strip()[-400:]}")
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text() + macros.read_text(), re.M))

    # The Liberty view of the clock gate has no function, so it is modelled here as latch and AND.
    gates = sorted({cell for cell, pins in instances.values() if cell.startswith("ICG")} - defined)
    with open(work / "clock_gates.v", "w") as out:
        for gate in gates:
            out.write(f"module {gate} (GCLK, ENA, SE, CLK);\n"
                      "  output GCLK;\n"
                      "  input ENA, SE, CLK;\n"
                      "  reg enable_latch;\n"
                      "  always_latch if (!CLK) enable_latch = ENA | SE;\n"
                      "  assign GCLK = CLK & enable_latch;\n"
                      "endmodule\n")
    missing = sorted({cell for cell, pins in instances.values()} - defined - set(gates))
    if missing:
        fail(f"no model for {', '.join(missing)}")
    return [models, macros, work / "clock_gates.v"]


def hierarchical(name, pin):
    return f"dut.{name} .{pin}" if name.startswith("\\") else f"dut.{name}.{pin}"


def write_enable_hold(gates, work):
    """Force every gate's ENA low in the testbench, and count afterwards how many read back 0."""
    with open(work / "hold_enables.svh", "w") as out:
        out.write("// written by scan_shift.py\n")
        for gate in gates:
            out.write(f"force {hierarchical(gate, 'ENA')} = 1'b0;\n")
    with open(work / "count_enables.svh", "w") as out:
        out.write("// written by scan_shift.py\n")
        for gate in gates:
            out.write(f"if ({hierarchical(gate, 'ENA')} == 1'b0) enables_held++;\n")


# STIMULUS
def chain_patterns(cycles, flush_cycles, seed):
    patterns = []
    for index in range(CHAINS):
        generator = random.Random(seed * 1000 + index)
        flush = [int(FLUSH[cycle % len(FLUSH)]) for cycle in range(flush_cycles)]
        patterns.append(flush + [generator.getrandbits(1) for cycle in range(cycles - flush_cycles)])
    return patterns


def write_stimulus(patterns, path):
    with open(path, "w") as out:
        for cycle in range(len(patterns[0])):
            word = sum(patterns[index][cycle] << index for index in range(CHAINS))
            out.write(f"{word:08x}\n")


def read_response(path, cycles):
    words = []
    with open(path) as response:
        for line in response:
            if not re.fullmatch(r"[0-9a-fA-F]{8}", line.strip()):
                fail(f"{path}: unparsed line {line.strip()!r}")
            words.append(int(line, 16))
    if len(words) != cycles:
        fail(f"{path}: {len(words)} cycles logged instead of {cycles}")
    return [[(word >> index) & 1 for word in words] for index in range(CHAINS)]


# COMPARISON
def mismatches(pattern, output, length, inverted, start):
    return sum(1 for cycle in range(start, len(output)) if output[cycle] != pattern[cycle - length] ^ inverted)


def as_number(bits):
    return int("".join(map(str, reversed(bits))), 2)


def diagnose(patterns, output, window_start):
    """Find the scan input, delay and polarity that scan_out follows best in the random part."""
    width = len(output) - window_start
    mask = (1 << width) - 1
    observed = as_number(output) >> window_start
    best = None
    for source in range(CHAINS):
        driven = as_number(patterns[source])
        for delay in range(1, window_start + 1):
            differences = ((driven >> (window_start - delay)) ^ observed) & mask
            for inverted in (0, 1):
                errors = (differences ^ mask).bit_count() if inverted else differences.bit_count()
                if best is None or errors < best[0]:
                    best = (errors, source, delay, inverted)
    errors, source, delay, inverted = best
    if errors > width // 100:
        return "follows no scan input"
    return f"follows scan_in[{source}] after {delay} cycles, {'inverted' if inverted else 'not inverted'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain table of the stitch stage")
    parser.add_argument("--wrappers", required=True, help="wrapper instances from synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--break-chain", type=int, help="move the scan input of a flop on this chain to a wrong net")
    parser.add_argument("--tie-gate", help="tie the test enable of this clock gate (or of the first inferred one, "
                        "for 'first') low")
    parser.add_argument("--tie-latch", help="tie the clock of this lockup latch (or of the first one, for 'first') "
                        "high")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.chains, args.wrappers, *args.liberty, *args.macro_liberty]:
        if not Path(path).is_file():
            fail(f"{path} not found")
    chains = read_chain_table(args.chains)
    engine_paths = read_wrappers(args.wrappers)
    netlist = Path(args.netlist)

    # BROKEN COPY
    # Used once to see the check fail: the 100th flop of the chain takes its scan input from the
    # scan output of the flop before it on the next chain.
    if args.break_chain is not None:
        instances, loads = read_netlist(netlist)
        victim_flops, _, _, error = trace_chain(instances, loads, args.break_chain)
        other_flops, _, _, _ = trace_chain(instances, loads, (args.break_chain + 1) % CHAINS)
        if error or len(victim_flops) < 100 or len(other_flops) < 100:
            fail("cannot break a chain that does not trace")
        victim = victim_flops[99]
        wrong_net = instances[other_flops[98]][1]["QN"]
        text = netlist.read_text()
        start = text.index(victim + " ")
        end = text.index(");", start)
        statement = re.sub(r"\.SI\([^)]*\)", f".SI({wrong_net})", text[start:end])
        netlist = work / "broken.v"
        netlist.write_text(text[:start] + statement + text[end:])
        print(f"scan_shift: broken copy {netlist}: {victim} SI on {wrong_net}")

    # GATE TIED LOW
    # Used once to see the check fail: one clock gate's test enable is tied low, so its registers stop in shift.
    if args.tie_gate is not None:
        instances, loads = read_netlist(netlist)
        inferred = [gate for gate in clock_gates(instances)
                    if not any(gate.lstrip("\\").startswith(path + ".") for path in engine_paths)]
        gate = inferred[0] if args.tie_gate == "first" and inferred else args.tie_gate
        if gate not in instances:
            fail(f"no clock gate {gate} to tie low")
        text = netlist.read_text()
        start = text.index(gate + " ")
        end = text.index(");", start)
        statement = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end])
        netlist = work / "tied.v"
        netlist.write_text(text[:start] + statement + text[end:])
        print(f"scan_shift: copy {netlist} with the test enable of {gate} tied low")

    # LATCH THAT NEVER OPENS
    # Used once to see the check fail: with CLK tied high the latch keeps its power-up value.
    if args.tie_latch is not None:
        instances, loads = read_netlist(netlist)
        latches = sorted(name for name, (cell, pins) in instances.items() if is_latch(cell, name))
        latch = latches[0] if args.tie_latch == "first" and latches else args.tie_latch
        if latch not in instances or not is_latch(instances[latch][0], latch):
            fail(f"no latch {latch} to tie")
        text = netlist.read_text()
        start = text.index(latch + " ")
        end = text.index(");", start)
        statement = re.sub(r"\.CLK\([^)]*\)", ".CLK(1'b1)", text[start:end])
        netlist = work / "latch_tied.v"
        netlist.write_text(text[:start] + statement + text[end:])
        print(f"scan_shift: copy {netlist} with the clock of {latch} tied high")

    # STATIC TRACE
    instances, loads = read_netlist(netlist)
    gates = clock_gates(instances)
    engine_gates = [gate for gate in gates if any(gate.lstrip("\\").startswith(path + ".") for path in engine_paths)]
    spares = sum(1 for name in instances if is_spare(name))
    print(f"scan_shift: {len(gates)} clock gates ({len(gates) - len(engine_gates)} inferred, {len(engine_gates)} "
          f"in the engines), {spares} spare cells left out")
    failures = []
    expected = {}
    chain_latches = set()
    print("chain  clock    flops  traced  latches  inversions  polarity")
    for index in range(CHAINS):
        flops, latches, inversions, error = trace_chain(instances, loads, index)
        length = chains[index]["flops"]
        inverted = (length + inversions) % 2
        expected[index] = (length, inverted)
        chain_latches.update(latch for latch, _ in latches)
        print(f"{index:5d}  {chains[index]['clock']:7s} {length:6d} {len(flops):7d} {len(latches):8d} "
              f"{inversions:11d}  {'inverted' if inverted else 'true'}")
        failures += [f"chain {index}: {error}" for error in latch_errors(instances, latches)]
        if error:
            failures.append(f"chain {index}: trace {error}")
        elif len(flops) != length:
            failures.append(f"chain {index}: {len(flops)} flops traced, the stitch table gives {length}")
        elif [flops[0].lstrip("\\"), flops[-1].lstrip("\\")] != [chains[index]["first"], chains[index]["last"]]:
            failures.append(f"chain {index}: runs from {flops[0]} to {flops[-1]}, not as the stitch table gives")

    lockups = {name for name, (cell, pins) in instances.items()
               if name.lstrip("\\").startswith("scan_lockup_") and is_latch(cell, name)}
    print(f"scan_shift: {len(chain_latches)} latches on the chains, {len(lockups)} lockup latches in the netlist")
    if lockups - chain_latches:
        failures.append(f"{len(lockups - chain_latches)} lockup latches on no chain, such as "
                        f"{sorted(lockups - chain_latches)[0]}")

    # MODELS AND BUILD
    # C++ optimization is off because it halves the build, and the run takes under a second without it.
    models = write_models(instances, args.liberty, args.macro_liberty, work)
    write_enable_hold(gates, work)
    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    tb = Path(__file__).resolve().parent / "scan" / "shift_tb.sv"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "shift_tb",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               "--Mdir", str(build), "-o", "shift_tb", f"+incdir+{work}", *map(str, models), str(netlist), str(tb)]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"build failed, see {work / 'build.log'}")

    # SIMULATION
    longest = max(chain["flops"] for chain in chains.values())
    flush_cycles = longest + 32
    cycles = 2 * flush_cycles + longest + 8
    for seed in args.seeds:
        patterns = chain_patterns(cycles, flush_cycles, seed)
        stimulus = work / f"stimulus_{seed}.hex"
        response = work / f"response_{seed}.hex"
        write_stimulus(patterns, stimulus)
        response.unlink(missing_ok=True)
        run = [str(build / "shift_tb"), f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
        with open(work / f"run_{seed}.log", "w") as log:
            result = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=600)
        if result.returncode != 0 or not response.exists():
            fail(f"simulation with seed {seed} failed, see {work / f'run_{seed}.log'}")
        held = re.search(r"^shift_tb: (\d+) clock gate enables held at 0", (work / f"run_{seed}.log").read_text(), re.M)
        if not held:
            fail(f"{work / f'run_{seed}.log'}: no count of held gate enables")
        if int(held.group(1)) != len(gates):
            failures.append(f"seed {seed}: {held.group(1)} of {len(gates)} clock gate enables read 0 in the shift")
        outputs = read_response(response, cycles)

        # Every scan_out is checked from the cycle the first flush bit reaches it, so a bit left unknown
        # by the flush shows as a mismatch under one of the random start states.
        for index in range(CHAINS):
            length, inverted = expected[index]
            errors = mismatches(patterns[index], outputs[index], length, inverted, length)
            if errors:
                failures.append(f"seed {seed} chain {index}: {errors} of {cycles - length} cycles wrong, scan_out "
                                f"{diagnose(patterns, outputs[index], flush_cycles)}")
        print(f"seed {seed}: {cycles} shift cycles, flush {flush_cycles}, longest chain {longest}, "
              f"{held.group(1)} gate enables forced to 0")

    for failure in failures:
        print(f"scan_shift: FAIL {failure}")
    if failures:
        print(f"scan_shift: FAIL ({len(failures)} failures)")
        sys.exit(1)
    print(f"scan_shift: PASS ({CHAINS} chains, {sum(length for length, _ in expected.values())} flops, "
          f"{len(chain_latches)} lockup latches, {len(gates)} gate enables held at 0)")


if __name__ == "__main__":
    main()
