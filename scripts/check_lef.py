#!/usr/bin/env python3
"""Holds a level's abstract to the committed reference, release 1.0's: outline, pins, their layers and shapes."""
import argparse
import re
import sys


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstruction_layers": set()}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE" and macro["name"]:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and in_obs and len(words) == 1 and pin is None:
                in_obs = False
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    macro["obstruction_layers"].add(layer)
            elif words[0] == "RECT" and pin:
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: unread RECT line: {line.strip()}")
                macro["pins"][pin]["shapes"].append((layer, *numbers))
    if macro["name"] is None or macro["size"] is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    if not macro["pins"]:
        raise ValueError(f"{path}: no PIN")
    for name, data in macro["pins"].items():
        data["shapes"].sort()
        if not data["shapes"]:
            raise ValueError(f"{path}: pin {name} has no shape")
    return macro


def move_pin(macro, name, step):
    if name not in macro["pins"]:
        raise ValueError(f"no pin {name} to move")
    shapes = macro["pins"][name]["shapes"]
    macro["pins"][name]["shapes"] = [(layer, x1 + step, y1, x2 + step, y2) for layer, x1, y1, x2, y2 in shapes]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--move-pin", help="moves this pin of the level's abstract by one M5 pitch, to see the check fail")
    args = parser.parse_args()
    try:
        reference = read_lef(args.reference)
        abstract = read_lef(args.abstract)
        if args.move_pin:
            move_pin(abstract, args.move_pin, 0.048)
    except (OSError, ValueError) as error:
        print(f"check_lef: FAIL {error}")
        return 1

    faults = []
    if reference["name"] != abstract["name"]:
        faults.append(f"macro {abstract['name']} against {reference['name']}")
    if reference["size"] != abstract["size"]:
        faults.append(f"size {abstract['size']} against {reference['size']}")
    for name in sorted(set(reference["pins"]) - set(abstract["pins"])):
        faults.append(f"pin {name} missing")
    for name in sorted(set(abstract["pins"]) - set(reference["pins"])):
        faults.append(f"pin {name} added")
    for name in sorted(set(reference["pins"]) & set(abstract["pins"])):
        ours, theirs = abstract["pins"][name], reference["pins"][name]
        for key in ("direction", "use", "shapes"):
            if ours[key] != theirs[key]:
                faults.append(f"pin {name}: {key} {ours[key]} against {theirs[key]}")
    if reference["obstruction_layers"] != abstract["obstruction_layers"]:
        faults.append(f"obstruction layers {sorted(abstract['obstruction_layers'])} against {sorted(reference['obstruction_layers'])}")

    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    for fault in faults[:20]:
        print(f"check_lef: {fault}")
    if faults:
        print(f"check_lef: FAIL {len(faults)} differences")
        return 1
    print(f"check_lef: PASS {abstract['name']} {abstract['size'][0]} x {abstract['size'][1]} um, {len(abstract['pins'])} pins, "
          f"{shapes} pin shapes, obstructions on {len(abstract['obstruction_layers'])} layers, equal to release 1.0's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
