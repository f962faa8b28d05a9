#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

NORTH_FLIPS = {"S", "FS"}           # R180, MX
SOUTH_UPRIGHT = {"N", "FN"}         # R0, MY
PINS_EAST = {"S", "FN"}             # R180, MY: the left pin edge of R0 turns east
LATCHES = ("DLL", "DHL")


def read_settings():
    script = (
        "source flow/settings.tcl\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive auto_path}} continue\n"
        "  puts \"$name\\t[join [set $name] { }]\"\n"
        "}\n"
        "source $scan_chain_table\n"
        "puts \"scan_chains\\t[join $scan_chains { }]\"\n"
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lefs(paths):
    """Masters: size, class and pins with direction and the box of their first shape."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"pins": {}, "class": "", "size": (0.0, 0.0)})
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = master["pins"].setdefault(words[1], {"direction": "", "box": None})
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "RECT" and pin is not None and pin["box"] is None:
                    pin["box"] = tuple(float(value) for value in words[1:5])
                elif words[0] == "END" and pin is not None and len(words) > 1:
                    pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [body.split() for body in match.group(1).split(";") if body.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for words in statements(text, "COMPONENTS"):
        entry = {"master": words[2], "status": "", "x": 0.0, "y": 0.0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry.update(status=word, x=int(words[index + 2]) / units, y=int(words[index + 3]) / units,
                             orient=words[index + 5])
        components[unescape(words[1])] = entry
    pins = {}
    for words in statements(text, "PINS"):
        entry = {"net": unescape(words[4]), "layers": set(), "x": None, "y": None, "direction": ""}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                entry["direction"] = words[index + 1]
            if word == "LAYER":
                entry["layers"].add(words[index + 1])
            if word in ("PLACED", "FIXED") and entry["x"] is None:
                entry["x"] = int(words[index + 2]) / units
                entry["y"] = int(words[index + 3]) / units
        pins[unescape(words[1])] = entry
    nets = {}
    for words in statements(text, "NETS"):
        members = []
        for index, word in enumerate(words):
            if word == "(":
                members.append((unescape(words[index + 1]), words[index + 2]))
        nets[unescape(words[1])] = members
    blockages = [words for words in statements(text, "BLOCKAGES") if "PLACEMENT" in words]
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text.split("SPECIALNETS", 1)[-1].split("END SPECIALNETS")[0]))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "blockages": blockages, "special_layers": special_layers}


class Checker:
    def __init__(self):
        self.failures = []
        self.notes = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def note(self, message):
        self.notes.append(message)


def footprint(entry, masters):
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def pin_side(entry, masters, pin):
    """The edge of the placed macro that holds a pin of its left edge in R0."""
    return "east" if entry["orient"] in PINS_EAST else "west"


def pin_height(entry, masters, pin):
    """Height of a pin above the macro's lower edge, after its orientation."""
    width, height = masters[entry["master"]]["size"]
    box = masters[entry["master"]]["pins"][pin]["box"]
    middle = (box[1] + box[3]) / 2
    return height - middle if entry["orient"] in ("S", "FS") else middle


def check_floorplan(layout, settings, masters, netlist_area, out):
    die = layout["die"]
    margin = float(settings["core_margin"])
    core_left, core_bottom, core_right, core_top = die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin
    width, height = core_right - core_left, core_top - core_bottom
    macros = {name: entry for name, entry in layout["components"].items()
              if masters[entry["master"]]["class"] == "BLOCK"}
    macro_area = sum(masters[entry["master"]]["size"][0] * masters[entry["master"]]["size"][1]
                     for entry in macros.values())

    # UTILIZATION AND OUTLINE
    target = float(settings["core_utilization"])
    at_synthesis = (netlist_area + macro_area) / (width * height)
    bound_by_size = (height <= float(settings["core_min_height"]) + 0.6
                     or width <= float(settings["core_min_width"]) + 2.2)
    out.note(f"core {width:.2f} x {height:.2f} um, aspect {width / height:.2f}, "
             f"utilization at synthesis {at_synthesis:.3f} (target {target})")
    out.check(abs(target - 0.54) < 1e-9, f"utilization setting {target} is not the planned 0.54")
    if settings["core_outline"].strip():
        frozen = [float(value) for value in settings["core_outline"].split()]
        out.check(abs(width - frozen[0]) < 0.005 and abs(height - frozen[1]) < 0.005,
                  f"core {width:.2f} x {height:.2f} um is not the frozen outline {frozen[0]:.2f} x {frozen[1]:.2f} um")
        out.check(abs(at_synthesis - target) <= 0.04,
                  f"utilization at synthesis {at_synthesis:.3f} has left the frozen outline's {target} by over 0.04")
    elif bound_by_size:
        out.check(at_synthesis <= target + 0.005,
                  f"utilization at synthesis {at_synthesis:.3f} above {target} on a core held at its least size")
        out.note("the core is held at its least size for the macros, below the target utilization")
    else:
        out.check(abs(at_synthesis - target) <= 0.01,
                  f"utilization at synthesis {at_synthesis:.3f} is not within 0.01 of {target}")
    out.check(max(width, height) / min(width, height) <= 1.3, f"aspect {width / height:.2f} beyond 1.3:1")
    cell_area = sum(masters[entry["master"]]["size"][0] * masters[entry["master"]]["size"][1]
                    for entry in layout["components"].values())
    placed = cell_area / (width * height)
    out.note(f"utilization placed (cells, taps and macros) {placed:.3f}")
    out.check(placed <= 0.70, f"placed utilization {placed:.3f} over 0.70")

    # MACROS
    halo = float(settings["macro_halo"])
    banks = sorted(name for name, entry in macros.items()
                   if entry["master"] == "fakeram_256x128" and "reasm" in name)
    stitch = [name for name, entry in macros.items() if entry["master"] == "fakeram_256x128" and "reasm" not in name]
    line_buffers = sorted((name for name, entry in macros.items() if entry["master"] == "fakeram_256x64"),
                          key=natural)
    out.check(len(banks) == 4 and len(stitch) == 1 and len(line_buffers) == 4,
              f"macros: {len(banks)} banks, {len(stitch)} stitch memories, {len(line_buffers)} line buffers")
    middle_y = (core_bottom + core_top) / 2
    for name, entry in macros.items():
        box = footprint(entry, masters)
        north = (box[1] + box[3]) / 2 > middle_y
        allowed = NORTH_FLIPS if north else SOUTH_UPRIGHT
        out.check(entry["orient"] in allowed,
                  f"{name}: orientation {entry['orient']} in the {'north' if north else 'south'} row "
                  f"turns its clock pin away from the middle")
        clock = pin_height(entry, masters, "clk")
        faces_middle = clock < 1.0 if north else clock > box[3] - box[1] - 1.0
        out.check(faces_middle, f"{name}: clock pin does not face the middle of the die")
        out.check(core_left - 1e-6 <= box[0] and box[2] <= core_right + 1e-6
                  and core_bottom - 1e-6 <= box[1] and box[3] <= core_top + 1e-6, f"{name}: outside the core")
    if len(banks) == 4:
        columns = sorted(banks, key=lambda name: macros[name]["x"])
        west = [name for name in columns if macros[name]["x"] == macros[columns[0]]["x"]]
        east = [name for name in columns if name not in west]
        out.check(len(west) == 2 and len(east) == 2, "banks: not two columns of two")
        for name in west:
            out.check(pin_side(macros[name], masters, "clk") == "east", f"{name}: pins do not face the bank channel")
        for name in east:
            out.check(pin_side(macros[name], masters, "clk") == "west", f"{name}: pins do not face the bank channel")
        if west and east:
            channel = macros[east[0]]["x"] - footprint(macros[west[0]], masters)[2]
            out.check(abs(channel - float(settings["bank_channel"])) < 0.5, f"bank channel {channel:.2f} um")
            bank_middle = (macros[west[0]]["x"] + footprint(macros[east[0]], masters)[2]) / 2
            out.check(bank_middle < (die[0] + die[2]) / 2, "banks: not in the west half")
    if len(line_buffers) == 4:
        for engine, pair in ((0, line_buffers[:2]), (1, line_buffers[2:])):
            pair = sorted(pair, key=lambda name: macros[name]["x"])
            north = macros[pair[0]]["y"] > middle_y
            out.check(north == (engine == 0), f"engine {engine} line buffers on the wrong edge")
            out.check(pin_side(macros[pair[0]], masters, "clk") == "east"
                      and pin_side(macros[pair[1]], masters, "clk") == "west",
                      f"engine {engine} line buffers do not face each other")
    if stitch:
        box = footprint(macros[stitch[0]], masters)
        out.check(abs(box[2] - core_right) < halo + 0.01 and abs(box[3] - core_top) < halo + 0.01,
                  "stitch memory not in the north-east corner")
        out.check(pin_side(macros[stitch[0]], masters, "clk") == "west", "stitch memory pins do not face the logic")

    # KEEP-OUTS
    intruders = 0
    macro_boxes = [footprint(entry, masters) for entry in macros.values()]
    for name, entry in layout["components"].items():
        if name in macros:
            continue
        cell = footprint(entry, masters)
        for box in macro_boxes:
            if (cell[0] < box[2] + halo - 1e-6 and box[0] - halo + 1e-6 < cell[2]
                    and cell[1] < box[3] + halo - 1e-6 and box[1] - halo + 1e-6 < cell[3]):
                intruders += 1
                if intruders <= 5:
                    out.check(False, f"{name} inside the {halo} um halo of a macro")
    if intruders > 5:
        out.check(False, f"{intruders} cells inside macro halos in all")
    soft = [words for words in layout["blockages"] if "SOFT" in words]
    out.check(len(soft) >= 6, f"{len(soft)} soft blockages at the channel mouths, 6 expected")

    # PINS
    sides = {"west": ["rx_clk", "rx_axis_*"], "east": ["ppi_clk", "ppi_tx_*"]}
    layers = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
              "south": settings["pin_layer_vertical"]}
    for name, entry in layout["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        expected = next((side for side, patterns in sides.items()
                         if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)), "south")
        x, y = entry["x"], entry["y"]
        actual = "west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else "south" if y <= die[1] + 0.5 else "north"
        out.check(actual == expected, f"pin {name} on the {actual} edge, {expected} expected")
        out.check(entry["layers"] == {layers[expected]}, f"pin {name} on {sorted(entry['layers'])}, {layers[expected]} expected")
        if expected == "east" and stitch:
            out.check(y < footprint(macros[stitch[0]], masters)[1], f"pin {name} beside the stitch memory")
    clock = layout["pins"].get("core_clk")
    if out.check(clock is not None, "no core_clk pin"):
        offset = abs(clock["x"] - (die[0] + die[2]) / 2)
        out.check(offset <= 0.01 * (die[2] - die[0]), f"core_clk {offset:.2f} um from the middle of the south edge")

    # ROUTING LAYERS
    limits = tomllib.load(open("signoff/avtp_vdec.limits.toml", "rb"))
    top = limits["routing"]["top_layer"]
    out.check(settings["max_routing_layer"] == top, f"routing stops at {settings['max_routing_layer']}, {top} expected")
    out.check(settings["min_routing_layer"] == "M2", f"routing starts at {settings['min_routing_layer']}")
    layer_number = lambda layer: int(layer[1:])
    supply_top = limits["routing"]["top_supply_layer"]
    out.check(all(layer_number(layer) <= layer_number(supply_top) for layer in layout["special_layers"]),
              f"supply wires on {sorted(layout['special_layers'])}, above {supply_top}")
    supply_pin_layers = layout["pins"].get("VDD", {}).get("layers", set()) | layout["pins"].get("VSS", {}).get("layers", set())
    out.check(supply_pin_layers == {supply_top}, f"supply pins on {sorted(supply_pin_layers)}, {supply_top} expected")
    out.check(all(layer_number(layer) <= layer_number(top) for entry in layout["pins"].values() for layer in entry["layers"]),
              "a pin above the top routing layer")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def balanced_split(counts, total):
    """Chains per domain by flop count: one each, then each further chain to the domain whose chains are longest."""
    split = {clock: 1 for clock in counts}
    while sum(split.values()) < total:
        clock = max(counts, key=lambda name: (counts[name] / split[name], name))
        split[clock] += 1
    return split


def check_chains(layout, settings, masters, wrappers, out):
    components, nets = layout["components"], layout["nets"]
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net

    def spare(instance):
        return instance.startswith("spare_")

    def is_latch(instance):
        return components[instance]["master"].startswith(LATCHES) and not spare(instance)

    def loads(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if layout["pins"][pin]["direction"] == "OUTPUT":
                    yield instance, pin
            elif masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction") == "INPUT":
                yield instance, pin

    def single_input(master):
        pins = masters[master]["pins"]
        return [name for name, pin in pins.items() if pin["direction"] == "INPUT"] == ["A"] and "Y" in pins

    def through_buffers(net, wanted):
        """The loads of a net that are pin wanted of a flop, latch inputs or ports, through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads(current):
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif single_input(components[instance]["master"]) and pin == "A":
                    output = net_of.get((instance, "Y"))
                    if output:
                        queue.append(output)
                elif pin == wanted and not spare(instance):
                    found.append((instance, pin))
                elif pin == "D" and is_latch(instance):
                    found.append((instance, pin))
        return found

    def clock_port(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(16):
            if net is None:
                return None
            members = nets[net]
            port = [pin for owner, pin in members if owner == "PIN"]
            if port:
                return port[0]
            drivers = [(owner, pin) for owner, pin in members if owner != "PIN"
                       and masters[components[owner]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"]
            if not drivers:
                return None
            owner = drivers[0][0]
            net = net_of.get((owner, "CLK")) or net_of.get((owner, "A"))
        return None

    table = settings["scan_chains"].split()
    planned = {}
    for index in range(0, len(table), 3):
        clock, first, last = table[index], int(table[index + 1]), int(table[index + 2])
        for chain in range(first, last + 1):
            planned[chain] = clock
    chain_count = len(planned)
    out.check(sorted(planned) == list(range(chain_count)), "scan chain table leaves gaps")
    sync_paths = [path for path, kind in wrappers if kind == "sync_cell"]
    reset_paths = [path for path, kind in wrappers if kind == "reset_sync"]
    under = lambda name, paths: any(name.startswith(path + ".") for path in paths)
    first_stage = lambda name: any(name.startswith(path + ".sync_stage1") for path in sync_paths)
    maximum = int(settings["scan_max_chain"])

    scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH") and not spare(name)}
    on_chain = {}
    domain_counts = defaultdict(int)
    for name in scan_flops:
        domain_counts[clock_port(name)] += 1
    for chain in range(chain_count):
        port_net = layout["pins"].get(f"scan_in[{chain}]", {}).get("net")
        if not out.check(port_net is not None, f"chain {chain}: no scan_in port"):
            continue
        order = []
        latches = []
        step = through_buffers(port_net, "SI")
        while True:
            cells = [item for item in step if item[0] != "PIN"]
            ports = [pin for owner, pin in step if owner == "PIN" and pin.startswith("scan_out")]
            if ports:
                out.check(ports == [f"scan_out[{chain}]"] and not cells,
                          f"chain {chain}: ends at {ports} after {len(order)} flops")
                break
            if not out.check(len(cells) == 1, f"chain {chain}: {len(cells)} scan inputs after {len(order)} flops, at {order[-1] if order else port_net}"):
                break
            cell, pin = cells[0]
            if not out.check(cell not in on_chain, f"chain {chain}: {cell} already on chain {on_chain.get(cell)}"):
                break
            on_chain[cell] = chain
            if pin == "D":
                out.check(components[cell]["master"].startswith("DLL"),
                          f"chain {chain}: latch {cell} ({components[cell]['master']}) is open while its clock is high")
                latches.append(cell)
                step = through_buffers(net_of.get((cell, "Q")), "SI")
            else:
                order.append(cell)
                step = through_buffers(net_of.get((cell, "QN")), "SI")
        if not order:
            out.check(False, f"chain {chain}: empty")
            continue
        clocks = {clock_port(cell) for cell in order + latches}
        out.check(clocks == {planned[chain]}, f"chain {chain}: clocks {sorted(map(str, clocks))}, {planned[chain]} planned")
        out.check(len(order) <= maximum, f"chain {chain}: {len(order)} flops, over {maximum}")
        out.check(not first_stage(order[-1]), f"chain {chain}: ends on synchronizer first stage {order[-1]}")
        out.check(not any(under(flop, reset_paths) for flop in order), f"chain {chain}: holds a reset synchronizer flop")
        out.note(f"chain {chain:2d} {planned[chain]:8s} {len(order):4d} flops {len(latches):3d} latches")
    missing = scan_flops - set(on_chain)
    out.check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    expected = balanced_split(domain_counts, chain_count)
    actual = defaultdict(int)
    for clock in planned.values():
        actual[clock] += 1
    out.check(dict(actual) == expected,
              f"chains by domain {dict(actual)}, the flop counts {dict(domain_counts)} give {expected}")

    # SCAN ENABLE TREE
    fanout = int(settings["scan_enable_fanout"])
    enable_net = layout["pins"]["scan_en"]["net"]
    direct = [member for member in nets[enable_net] if member[0] != "PIN" and member[1] == "SE"
              and not spare(member[0])]
    out.check(not direct, f"scan_en drives {len(direct)} SE pins without a buffer")
    widest = max((sum(1 for owner, pin in members if pin in ("SE", "A") and owner != "PIN" and not spare(owner))
                  for net, members in nets.items() if net.startswith("scan_en_tree")), default=0)
    out.check(0 < widest <= 2 * fanout, f"scan_en tree nets reach up to {widest} pins")


def netlist_area(path, masters):
    area = 0.0
    pattern = re.compile(r"^\s*(\S+_ASAP7_75t_[A-Z]+)\s")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                width, height = masters[match.group(1)]["size"]
                area += width * height
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="netlist from synthesis")
    parser.add_argument("--wrappers", required=True, help="wrapper instances from synthesis")
    arguments = parser.parse_args()

    settings = read_settings()
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split(), *settings["macro_lefs"].split()]
    masters = read_lefs(lefs)
    layout = read_def(arguments.layout)
    with open(arguments.wrappers) as table:
        wrappers = [tuple(line.rstrip("\n").split("\t")) for line in table if line.strip()]
    out = Checker()
    check_floorplan(layout, settings, masters, netlist_area(arguments.netlist, masters), out)
    check_chains(layout, settings, masters, wrappers, out)
    for note in out.notes:
        print(f"check_floorplan: {note}")
    for failure in out.failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if out.failures else 'PASS'} ({len(out.failures)} failures)")
    sys.exit(1 if out.failures else 0)


if __name__ == "__main__":
    main()
