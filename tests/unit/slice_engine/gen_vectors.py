#!/usr/bin/env python3
"""Write the coded lines and expected pixels that the slice engine testbench replays."""

import argparse
import math
import random
import sys
from pathlib import Path

import line_codec

# (slice width, rc target, lines in the row, content of each line, history choice)
ROWS = [
    (960, 22, 4, ["smooth", "smooth", "mixed", "smooth"], None),
    (1023, 8, 3, ["noise", "noise", "noise"], None),
    (63, 200, 3, ["palette", "palette", "palette"], None),
    (3, 22, 2, ["extreme", "extreme"], None),
    (30, 22, 4, ["extreme", "palette", "extreme", "palette"], "random"),
    (300, 30, 3, ["texture", "texture", "mixed"], "random"),
    (99, 14, 2, ["texture", "palette"], None),
]

PALETTE = [(0, 0, 0), (255, 255, 255), (17, -256, 200), (128, 0, 0), (240, -100, -256), (64, 31, -32)]


def component(rng, k):
    return rng.randint(line_codec.low(k), line_codec.high(k))


def make_line(kind, width, rng, previous):
    pixels = []
    phase = rng.random() * 6.28
    for x in range(width):
        if kind == "smooth":
            y = int(128 + 90 * math.sin(phase + x / 37.0)) + rng.randint(-3, 3)
            co = int(120 * math.cos(phase + x / 53.0)) + rng.randint(-2, 2)
            cg = int(-80 * math.sin(phase + x / 71.0)) + rng.randint(-2, 2)
            pixel = (y, co, cg)
        elif kind == "texture":
            base = previous[x] if previous else (128, 0, 0)
            pixel = tuple(base[k] + rng.randint(-40, 40) for k in range(3))
        elif kind == "palette":
            if x % 5 == 0 or not pixels:
                pixel = rng.choice(PALETTE)
            else:
                pixel = pixels[-1] if rng.random() < 0.7 else rng.choice(PALETTE)
        elif kind == "extreme":
            pixel = tuple(rng.choice([line_codec.low(k), line_codec.high(k), component(rng, k)]) for k in range(3))
        elif kind == "noise":
            pixel = tuple(component(rng, k) for k in range(3))
        else:
            segment = (x // 40) % 4
            sub = ["smooth", "noise", "palette", "extreme"][segment]
            pixel = make_line(sub, 1, rng, None)[0] if sub != "palette" else rng.choice(PALETTE)
        pixels.append(tuple(line_codec.clamp(pixel[k], k) for k in range(3)))
    return pixels


def make_rgb_line(kind, width, rng):
    if kind == "palette":
        colours = [tuple(rng.randint(0, 255) for _ in range(3)) for _ in range(5)]
        return [rng.choice(colours) for _ in range(width)]
    if kind in ("noise", "extreme"):
        return [tuple(rng.choice([0, 255, rng.randint(0, 255)]) for _ in range(3)) for _ in range(width)]
    phase = rng.random() * 6.28
    return [tuple(min(255, max(0, 128 + int(100 * math.sin(phase + x / 20 + c)) + rng.randint(-20, 20)))
                  for c in range(3)) for x in range(width)]


def build_with_model(seed):
    """Lines coded by the project's reference encoder, for a cross-check of the engine."""
    sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
    from model import colour, decoder, encoder
    rng = random.Random(seed)
    lines = []
    for width, target, count, kinds, _ in ROWS:
        above = None
        for i in range(count):
            source = [colour.rgb_to_ycocg(*p) for p in make_rgb_line(kinds[i], width, rng)]
            chunk, recon, groups = encoder.encode_line(source, 8192, target, above)
            trace = []
            if decoder.decode_chunk(chunk, width, target, above, trace) != recon:
                sys.exit("the reference decoder disagrees with the reference encoder")
            words = [int.from_bytes(chunk[j:j + 8], "big") for j in range(0, len(chunk), 8)]
            check, sizes, used = line_codec.decode_line(words, width // 3, above, target)
            if check != recon or sizes != [g["bits"] for g in groups]:
                sys.exit(f"line_codec disagrees with the reference encoder on a line of width {width}")
            words = words[:used]
            lines.append((above is not None, width // 3, target, words, sizes, recon))
            above = recon
    return lines


def build(seed):
    rng = random.Random(seed)
    lines = []
    modes = {"history": 0, "prediction": 0}
    levels = [0] * 8
    for width, target, count, kinds, choice in ROWS:
        above = None
        source_above = None
        for i in range(count):
            source = make_line(kinds[i], width, rng, source_above)
            chooser = None
            if choice == "random":
                chooser = lambda g, default: rng.random() < 0.5
            streams, sizes, recon, group_levels = line_codec.encode_line(source, above, target, chooser)
            words = line_codec.muxwords(streams, sizes)
            check, check_sizes, _ = line_codec.decode_line(words, width // 3, above, target)
            if check != recon or check_sizes != sizes:
                sys.exit(f"encoder and decoder disagree on a line of width {width}")
            for bits in sizes:
                modes["history" if bits[1:] == [0, 0] and bits[0] == 16 else "prediction"] += 1
            for q in group_levels:
                levels[q] += 1
            lines.append((above is not None, width // 3, target, words, sizes, recon))
            above = recon
            source_above = source
    return lines, modes, levels


def write(lines, path, options):
    out = [f"// generated by gen_vectors.py {options}; do not edit"]
    for above, groups, target, words, sizes, recon in lines:
        out.append(f"{int(above):x} {groups:x} {target:x} {len(words):x}")
        out += [f"{w:016x}" for w in words]
        out += [f"{y:x} {co:x} {cg:x}" for y, co, cg in sizes]
        out += [f"{line_codec.pack(p):07x}" for p in recon]
    out.append("0 0 0 0")
    path.write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=Path, default=Path(__file__).resolve().parents[2] / "cases" / "unit_slice_engine" / "vectors.txt")
    parser.add_argument("--encoder", choices=["own", "model"], default="own",
                        help="code the lines with line_codec or with the reference model in model/")
    args = parser.parse_args()
    if args.encoder == "model":
        lines = build_with_model(args.seed)
        write(lines, args.output, f"--encoder model --seed {args.seed}")
        print(f"{len(lines)} lines from the reference encoder")
        return
    lines, modes, levels = build(args.seed)
    write(lines, args.output, f"--seed {args.seed}")
    print(f"{len(lines)} lines, {sum(l[1] for l in lines)} groups, modes {modes}, q levels {levels}")


if __name__ == "__main__":
    main()
