import random


def _blend(first, second, fraction):
    return tuple(int(round(a + (b - a) * fraction)) for a, b in zip(first, second))


def _colour(rng, low=0, high=255):
    return tuple(rng.randint(low, high) for _ in range(3))


def _byte(value):
    return 0 if value < 0 else 255 if value > 255 else value


def gradient(width, height, seed):
    rng = random.Random(seed)
    corners = [_colour(rng) for _ in range(4)]
    rows = []
    for y in range(height):
        vertical = y / max(1, height - 1)
        left = _blend(corners[0], corners[2], vertical)
        right = _blend(corners[1], corners[3], vertical)
        rows.append([_blend(left, right, x / max(1, width - 1)) for x in range(width)])
    return rows


def noise(width, height, seed, amplitude=255, base=None):
    rng = random.Random(seed)
    base = base or _colour(rng, 64, 192)
    rows = []
    for _ in range(height):
        rows.append([tuple(_byte(c + rng.randint(-amplitude, amplitude)) for c in base)
                     for _ in range(width)])
    return rows


def graded_noise(width, height, seed):
    """Noise whose amplitude steps across the line, with flat runs between."""
    rng = random.Random(seed)
    base = _colour(rng, 48, 208)
    segment = max(3, width // 12)
    rows = []
    for _ in range(height):
        row = []
        for x in range(width):
            step = x // segment
            amplitude = (0, 4, 16, 48, 128, 255, 255, 255, 0, 32, 8, 0)[step % 12]
            row.append(tuple(_byte(c + rng.randint(-amplitude, amplitude)) for c in base))
        rows.append(row)
    return rows


def edges(width, height, seed):
    """Flat colour bars with sharp edges that run down the picture."""
    rng = random.Random(seed)
    bounds = sorted(rng.sample(range(1, width), min(width - 1, 24)))
    colours = [_colour(rng) for _ in range(len(bounds) + 1)]
    drift = [rng.randint(-3, 3) for _ in bounds]
    rows = []
    for y in range(height):
        row = []
        edge = 0
        moved = [b + d * y for b, d in zip(bounds, drift)]
        for x in range(width):
            while edge < len(moved) and x >= moved[edge]:
                edge += 1
            row.append(colours[edge])
        rows.append(row)
    return rows


def palette(width, height, seed, colours=6):
    """Runs of a few repeated colours, which the history codes cheaply."""
    rng = random.Random(seed)
    table = [_colour(rng) for _ in range(colours)]
    rows = []
    for _ in range(height):
        row = []
        while len(row) < width:
            pick = table[rng.randrange(colours)]
            row.extend([pick] * rng.choice((1, 1, 2, 3)))
        rows.append(row[:width])
    return rows


def mixed(width, height, seed):
    """Gradient, edges, palette and light noise side by side."""
    rng = random.Random(seed)
    kinds = [gradient, edges, palette, lambda w, h, s: noise(w, h, s, 6)]
    rng.shuffle(kinds)
    bounds = sorted(rng.sample(range(width // 8, width - width // 8), 3))
    spans = list(zip([0] + bounds, bounds + [width]))
    parts = [kind(end - start, height, rng.randrange(1 << 30))
             for kind, (start, end) in zip(kinds, spans)]
    return [sum((part[y] for part in parts), []) for y in range(height)]


def columns(width, height, seed):
    """Columns of repeated colours over a vertical gradient."""
    rng = random.Random(seed)
    table = [_colour(rng, 32, 224) for _ in range(5)]
    top, bottom = _colour(rng), _colour(rng)
    bounds = sorted(rng.sample(range(1, width), min(width - 1, 40)))
    rows = []
    for y in range(height):
        shade = _blend(top, bottom, y / max(1, height - 1))
        row = []
        column = 0
        for x in range(width):
            while column < len(bounds) and x >= bounds[column]:
                column += 1
            row.append(table[column % len(table)] if column % 3 else shade)
        rows.append(row)
    return rows


def noise_and_palette(width, height, seed):
    """Strong noise in the left half, runs of a few colours in the right."""
    rng = random.Random(seed)
    half = width // 2
    left = noise(half, height, rng.randrange(1 << 30), 255)
    right = palette(width - half, height, rng.randrange(1 << 30), 4)
    return [left[y] + right[y] for y in range(height)]


def recalled_slice_starts(picture, slice_width):
    """A picture whose slices each open with three colours that come back.

    Pixels 3 to 5 are black, which the encoder finds in the history behind
    the entries of pixels 0 to 2, where the line start cleared it. Pixels 9
    to 11 repeat pixel 0, which the encoder codes from the history through
    the entry that the line's first pixel made.
    """
    opening = [(200, 40, 40), (40, 200, 40), (40, 40, 200)]

    def make(width, height, seed):
        rows = picture(width, height, seed)
        for row in rows:
            for start in range(0, width, slice_width):
                if start + 12 <= width:
                    row[start:start + 3] = opening
                    row[start + 3:start + 6] = [(0, 0, 0)] * 3
                    row[start + 9:start + 12] = [opening[0]] * 3
        return rows
    return make
