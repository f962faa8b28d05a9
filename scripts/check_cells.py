#!/usr/bin/env python3
"""Hold the final layout to the plan's cell targets: SLVT share, hold-buffer area, utilization and outline."""
import argparse
import re
import subprocess
import sys


def read_settings():
    script = (
        "source flow/settings.tcl\n"
        "source flow/late_settings.tcl\n"
        "foreach name {core_min_width core_min_height core_margin slvt_max_share hold_max_area_share "
        "final_max_utilization core_max_aspect} { puts \"$name\\t[set $name]\" }\n"
        "puts \"core_outline\\t[join $core_outline { }]\"\n"
        "puts \"lefs\\t[join [concat $cell_lefs $slvt_lef $macro_lefs] { }]\"\n"
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in text.splitlines())


def read_sizes(paths):
    """Master: (width, height, class)."""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    sizes[master] = [0.0, 0.0, ""]
                elif master and words[0] == "CLASS" and not sizes[master][2]:
                    sizes[master][2] = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master][0:2] = float(words[1]), float(words[3])
                elif master and words[0] == "END" and words[1:] == [master]:
                    master = None
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    components = {name: master for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M)}
    section = text.split("\nNETS", 1)[1].split("END NETS", 1)[0]
    nets = []
    for body in section.split(";"):
        members = re.findall(r"\( (\S+) (\S+) \)", body)
        if members:
            nets.append(members)
    return {"die": die, "components": components, "nets": nets}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    settings = read_settings()
    sizes = read_sizes(settings["lefs"].split())
    layout = read_def(args.def_file)
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    unknown = sorted({master for master in layout["components"].values() if master not in sizes})
    if unknown:
        sys.exit(f"check_cells: FAIL masters without a LEF: {unknown[:5]}")

    def area(master):
        return sizes[master][0] * sizes[master][1]

    # CELLS AND SLVT
    logic = {name: master for name, master in layout["components"].items()
             if sizes[master][2] == "CORE" and not re.match(r"(FILLER|TAPCELL|DECAP)", master)}
    cell_area = sum(area(master) for master in logic.values())
    slvt = [name for name, master in logic.items() if master.endswith("_ASAP7_75t_SL")]
    share = len(slvt) / len(logic)
    check(share <= float(settings["slvt_max_share"]),
          f"SLVT {len(slvt)} of {len(logic)} cells ({100 * share:.1f}%), over {100 * float(settings['slvt_max_share']):.0f}%")
    print(f"check_cells: {len(logic)} cells, {cell_area:.1f} um2; SLVT {len(slvt)} ({100 * share:.1f}%)")

    # HOLD BUFFERS
    # Repair names them hold*. Those at the macro inputs are the chains of hold buffers that end on a macro pin.
    hold = {name for name, master in logic.items() if re.fullmatch(r"hold\d+", name)}
    hold_area = sum(area(logic[name]) for name in hold)
    check(hold_area <= float(settings["hold_max_area_share"]) * cell_area,
          f"hold buffers {hold_area:.1f} um2, {100 * hold_area / cell_area:.1f}% of the cell area, "
          f"over {100 * float(settings['hold_max_area_share']):.0f}%")
    macros = {name for name, master in layout["components"].items() if sizes[master][2] == "BLOCK"}
    driver_of = {}
    feeds = {}
    for members in layout["nets"]:
        drivers = [name for name, pin in members if name in hold and pin == "Y"]
        for driver in drivers:
            feeds[driver] = members
        for name, pin in members:
            if name in hold and pin == "A":
                driver_of[name] = members
    at_macros = set()
    for name in hold:
        if any(member in macros for member, _ in feeds.get(name, [])):
            chain = [name]
            while chain:
                buffer = chain.pop()
                if buffer in at_macros:
                    continue
                at_macros.add(buffer)
                chain += [member for member, pin in driver_of.get(buffer, []) if member in hold and pin == "Y"]
    macro_area = sum(area(logic[name]) for name in at_macros)
    print(f"check_cells: {len(hold)} hold buffers, {hold_area:.1f} um2 ({100 * hold_area / cell_area:.2f}% of the cell area); "
          f"{len(at_macros)} of them, {macro_area:.1f} um2, at macro inputs")

    # OUTLINE AND UTILIZATION
    die_width, die_height = layout["die"][2] - layout["die"][0], layout["die"][3] - layout["die"][1]
    margin = float(settings["core_margin"])
    core_width, core_height = die_width - 2 * margin, die_height - 2 * margin
    aspect = max(core_width, core_height) / min(core_width, core_height)
    check(aspect <= float(settings["core_max_aspect"]), f"core aspect {aspect:.2f}, over {settings['core_max_aspect']}")
    check(core_width >= float(settings["core_min_width"]) - 1e-6, f"core width {core_width:.2f} um, under the plan's {settings['core_min_width']}")
    check(core_height >= float(settings["core_min_height"]) - 1e-6, f"core height {core_height:.2f} um, under the plan's {settings['core_min_height']}")
    if settings["core_outline"].strip():
        planned = [float(value) for value in settings["core_outline"].split()]
        check(abs(core_width - planned[0]) < 0.01 and abs(core_height - planned[1]) < 0.01,
              f"core {core_width:.2f} x {core_height:.2f} um, the frozen outline is {planned[0]} x {planned[1]}")
    core_area = core_width * core_height
    used = sum(area(master) for master in layout["components"].values()
               if not re.match(r"FILLER", master) and sizes[master][2] in ("CORE", "BLOCK"))
    utilization = used / core_area
    check(utilization <= float(settings["final_max_utilization"]),
          f"utilization {100 * utilization:.1f}%, over the plan's {100 * float(settings['final_max_utilization']):.0f}%")
    print(f"check_cells: core {core_width:.2f} x {core_height:.2f} um (aspect {aspect:.2f}), die {die_width:.2f} x "
          f"{die_height:.2f} um, utilization {100 * utilization:.1f}%")

    for failure in failures:
        print(f"check_cells: FAIL {failure}")
    print(f"check_cells: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
