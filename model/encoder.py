import argparse
import itertools
import json
import os
import sys

from .colour import in_rgb_cube, rgb_to_ycocg, ycocg_to_rgb
from .linecode import (
    COMPONENTS, GROUP_PIXELS, INDEX_BITS, MAX_SIZE, MUXWORD_BITS,
    clamp, history_insert, history_select, new_history, next_q, predict,
    prefix_ones, request_words, update_fullness, width,
)


class ChunkOverflow(Exception):
    pass


class BitString:
    def __init__(self):
        self.bits = []

    def put(self, value, count):
        for i in range(count - 1, -1, -1):
            self.bits.append((value >> i) & 1)

    def put_signed(self, value, count):
        if count:
            self.put(value & ((1 << count) - 1), count)

    def put_prefix(self, ones):
        self.bits.extend([1] * ones)
        self.bits.append(0)

    def word(self, position):
        value = 0
        for i in range(MUXWORD_BITS):
            bit = self.bits[position + i] if position + i < len(self.bits) else 0
            value = (value << 1) | bit
        return value


def quantize(residual, q):
    if q == 0:
        return residual
    half = 1 << (q - 1)
    if residual >= 0:
        return (residual + half) >> q
    return -((-residual + half) >> q)


def residual_limits(component):
    limit = 1 << (MAX_SIZE[component] - 1)
    return -limit, limit - 1


def reconstruct_pixel(target, x, line, above, q):
    """Quantized residuals and reconstruction of one pixel in prediction mode.

    With q above 0 the nearest quantized value can leave the RGB cube, and
    the colour clamp would then decide the output. The search below keeps
    the reconstruction inside the cube instead.
    """
    predictions = [predict(k, x, line, above) for k in range(COMPONENTS)]
    nearest = [quantize(target[k] - predictions[k], q) for k in range(COMPONENTS)]
    if q == 0:
        return nearest, tuple(target)
    pixel = tuple(clamp(predictions[k] + nearest[k] * (1 << q), k) for k in range(COMPONENTS))
    if in_rgb_cube(*pixel):
        return nearest, pixel
    for reach in (1, 2, 4):
        best = None
        steps = range(-reach, reach + 1)
        for offsets in itertools.product(steps, steps, steps):
            residuals = [nearest[k] + offsets[k] for k in range(COMPONENTS)]
            if any(not residual_limits(k)[0] <= residuals[k] <= residual_limits(k)[1]
                   for k in range(COMPONENTS)):
                continue
            pixel = tuple(clamp(predictions[k] + residuals[k] * (1 << q), k)
                          for k in range(COMPONENTS))
            if not in_rgb_cube(*pixel):
                continue
            error = sum((pixel[k] - target[k]) ** 2 for k in range(COMPONENTS))
            if best is None or error < best[0]:
                best = (error, residuals, pixel)
        if best is not None:
            return best[1], best[2]
    raise ChunkOverflow(f"no reconstruction inside the RGB cube at pixel {x}")


def history_match(history, target, q):
    """Index of the closest entry within half a quantization step, if any."""
    tolerance = (1 << q) >> 1
    best = None
    for index, entry in enumerate(history):
        error = max(abs(entry[k] - target[k]) for k in range(COMPONENTS))
        if error <= tolerance and (best is None or error < best[0]):
            best = (error, index)
            if error == 0:
                break
    return None if best is None else best[1]


def encode_line(source, chunk_bytes, rc_target, above=None, allow_history=True):
    """Encode one slice line of (Y, Co, Cg) pixels.

    Returns the chunk, the reconstructed line and a list of per-group facts.
    """
    slice_width = len(source)
    if slice_width % GROUP_PIXELS:
        raise ValueError("SLICE_WIDTH must be a multiple of 3")
    streams = [BitString(), BitString(), BitString()]
    line = []
    history = new_history()
    predicted_size = [0, 0, 0]
    fullness = 0
    q = 0
    groups = []

    for group in range(slice_width // GROUP_PIXELS):
        targets = source[GROUP_PIXELS * group:GROUP_PIXELS * (group + 1)]

        # PREDICTION MODE TRIAL
        trial_line = list(line)
        residuals = [[], [], []]
        for target in targets:
            values, pixel = reconstruct_pixel(target, len(trial_line), trial_line, above, q)
            for k in range(COMPONENTS):
                residuals[k].append(values[k])
            trial_line.append(pixel)
        sizes = [max(width(v) for v in residuals[k]) for k in range(COMPONENTS)]
        prediction_bits = 1 + sum(
            prefix_ones(sizes[k], predicted_size[k]) + 1 + GROUP_PIXELS * sizes[k]
            for k in range(COMPONENTS))

        # HISTORY MODE TRIAL
        indices = None
        if allow_history:
            trial_history = list(history)
            found = []
            for target in targets:
                index = history_match(trial_history, target, q)
                if index is None:
                    break
                found.append(index)
                history_select(trial_history, index)
            if len(found) == GROUP_PIXELS:
                history_bits = 1 + GROUP_PIXELS * INDEX_BITS
                if history_bits < prediction_bits:
                    indices = found

        # GROUP OUTPUT
        start = [len(s.bits) for s in streams]
        if indices is not None:
            streams[0].put(1, 1)
            for index in indices:
                streams[0].put(index, INDEX_BITS)
                line.append(history_select(history, index))
        else:
            streams[0].put(0, 1)
            for k in range(COMPONENTS):
                streams[k].put_prefix(prefix_ones(sizes[k], predicted_size[k]))
                for value in residuals[k]:
                    streams[k].put_signed(value, sizes[k])
                predicted_size[k] = sizes[k]
            for pixel in trial_line[len(line):]:
                line.append(pixel)
                history_insert(history, pixel)
        bits = [len(streams[k].bits) - start[k] for k in range(COMPONENTS)]
        groups.append({"q": q, "history": indices is not None,
                       "sizes": None if indices is not None else list(sizes),
                       "bits": bits})

        # RATE CONTROL
        fullness = update_fullness(fullness, sum(bits), rc_target)
        q = next_q(fullness)

    chunk = mux(streams, [g["bits"] for g in groups], chunk_bytes)
    return chunk, line, groups


def push_order(group_bits):
    """Substream of each muxword, in chunk order, from the groups' sizes."""
    pushed = [0, 0, 0]
    consumed_before_previous = [0, 0, 0]
    previous_bits = [0, 0, 0]
    order = []
    for bits in group_bits:
        for k in range(COMPONENTS):
            words = request_words(pushed[k], consumed_before_previous[k])
            order += [k] * words
            pushed[k] += words * MUXWORD_BITS
        for k in range(COMPONENTS):
            consumed_before_previous[k] += previous_bits[k]
            previous_bits[k] = bits[k]
    return order


def mux(streams, group_bits, chunk_bytes):
    pushed = [0, 0, 0]
    words = []
    for k in push_order(group_bits):
        words.append(streams[k].word(pushed[k]))
        pushed[k] += MUXWORD_BITS
    for k in range(COMPONENTS):
        if pushed[k] < len(streams[k].bits):
            raise AssertionError("request model left coded bits unpushed")
    size = 8 * len(words)
    if size > chunk_bytes:
        raise ChunkOverflow(f"line needs {size} bytes, CHUNK_BYTES is {chunk_bytes}")
    chunk = b"".join(word.to_bytes(8, "big") for word in words)
    return chunk + bytes(chunk_bytes - size)


def encode_rgb_line(rgb, chunk_bytes, rc_target, above=None):
    source = [rgb_to_ycocg(*pixel) for pixel in rgb]
    return encode_line(source, chunk_bytes, rc_target, above)


def encode_slice_row(rgb_lines, chunk_bytes, rc_target):
    """Encode the lines of one slice row, each line predicted from the one above."""
    chunks = []
    recon = []
    above = None
    for rgb in rgb_lines:
        chunk, line, _ = encode_rgb_line(rgb, chunk_bytes, rc_target, above)
        chunks.append(chunk)
        recon.append(line)
        above = line
    return chunks, recon


# LINE TEST OUTPUT

def write_line_test(folder, slice_width, chunk_bytes, rc_target, seed, lines, kind="mixed"):
    from . import pictures
    from .decoder import decode_chunk

    os.makedirs(folder, exist_ok=True)
    picture = getattr(pictures, kind)(2 * slice_width, lines, seed)
    rgb_lines = [row[:slice_width] for row in picture]
    chunks, recon = encode_slice_row(rgb_lines, chunk_bytes, rc_target)

    summary = {"slice_width": slice_width, "chunk_bytes": chunk_bytes,
               "rc_target": rc_target, "seed": seed, "lines": lines, "picture": kind,
               "command": "python3 -m model.encoder --line-test " + " ".join(sys.argv[2:])}
    with open(os.path.join(folder, "config.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    above = None
    for number, chunk in enumerate(chunks):
        trace = []
        line = decode_chunk(chunk, slice_width, rc_target, above, trace)
        assert line == recon[number]
        with open(os.path.join(folder, f"groups{number}.hex"), "w") as handle:
            for group in trace:
                y_bits, co_bits, cg_bits = group.bits
                handle.write(f"{group.q:x}{int(group.history):x}{y_bits:02x}{co_bits:02x}{cg_bits:02x}\n")
        with open(os.path.join(folder, f"chunk{number}.hex"), "w") as handle:
            for j in range(0, len(chunk), 8):
                handle.write(chunk[j:j + 8].hex() + "\n")
        with open(os.path.join(folder, f"pixels{number}.hex"), "w") as handle:
            for y, co, cg in line:
                handle.write(f"{(y << 18) | ((co & 0x1FF) << 9) | (cg & 0x1FF):07x}\n")
        with open(os.path.join(folder, f"rgb{number}.hex"), "w") as handle:
            for y, co, cg in line:
                red, green, blue = ycocg_to_rgb(y, co, cg)
                handle.write(f"{(red << 16) | (green << 8) | blue:06x}\n")
        above = line


def main(argv=None):
    parser = argparse.ArgumentParser(description="Encode test lines for unit testbenches.")
    parser.add_argument("--line-test", metavar="OUTDIR", required=True)
    parser.add_argument("--slice-width", type=int, default=960)
    parser.add_argument("--chunk-bytes", type=int, default=960)
    parser.add_argument("--rc-target", type=int, default=22)
    parser.add_argument("--lines", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--picture", default="mixed",
                        choices=["gradient", "edges", "palette", "mixed", "columns",
                                 "graded_noise", "noise_and_palette"])
    args = parser.parse_args(argv)
    try:
        write_line_test(args.line_test, args.slice_width, args.chunk_bytes,
                        args.rc_target, args.seed, args.lines, args.picture)
    except ChunkOverflow as error:
        sys.exit(f"encoder: {error}")


if __name__ == "__main__":
    main()
