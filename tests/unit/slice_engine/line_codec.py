SIZE_MAX = (9, 10, 10)
HISTORY = 32
FIRST_LEFT = (128, 0, 0)


def low(k):
    return 0 if k == 0 else -256


def high(k):
    return 255


def clamp(value, k):
    return min(max(value, low(k)), high(k))


def width(value):
    if value == 0:
        return 0
    w = 1
    while not -(1 << (w - 1)) <= value <= (1 << (w - 1)) - 1:
        w += 1
    return w


def prefix_length(size, predicted):
    if size >= predicted:
        return 2 * (size - predicted)
    return 2 * (predicted - size) - 1


def level(fullness):
    return 0 if fullness < 0 else min(7, fullness // 64)


def next_fullness(fullness, bits, target):
    return min(max(fullness + bits - target, -2048), 2047)


def median(a, b, c):
    return sorted((a, b, a + b - c))[1]


def predict(k, x, recon, above):
    if above is None:
        return recon[x - 1][k] if x else FIRST_LEFT[k]
    b = above[x][k]
    if x == 0:
        return b
    return median(recon[x - 1][k], b, above[x - 1][k])


def quantize(error, q):
    if q == 0:
        return error
    half = 1 << (q - 1)
    if error >= 0:
        return (error + half) >> q
    return -((-error + half) >> q)


def history_update(history, pixel, index=None):
    if index is None:
        return [pixel] + history[:-1]
    return [history[index]] + history[:index] + history[index + 1:]


class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, count):
        for i in range(count - 1, -1, -1):
            self.bits.append((value >> i) & 1)


def encode_line(source, above, target, choose_history=None):
    """Code one line; return the three substreams, group sizes and the decoded pixels.

    choose_history(group, can) may veto or force history mode where it is possible.
    """
    count = len(source)
    assert count % 3 == 0
    streams = [BitWriter(), BitWriter(), BitWriter()]
    sizes = []
    recon = []
    history = [(0, 0, 0)] * HISTORY
    predicted = [0, 0, 0]
    fullness = 0
    levels = []
    for g in range(count // 3):
        q = level(fullness)
        levels.append(q)
        pixels = source[3 * g:3 * g + 3]

        # history candidate
        trial = list(history)
        indices = []
        for pixel in pixels:
            if pixel in trial:
                index = trial.index(pixel)
                indices.append(index)
                trial = history_update(trial, pixel, index)
            else:
                indices = None
                break

        # prediction candidate
        trial_recon = list(recon)
        trial_history = list(history)
        residuals = [[], [], []]
        for i, pixel in enumerate(pixels):
            x = 3 * g + i
            value = []
            for k in range(3):
                guess = predict(k, x, trial_recon, above)
                residual = quantize(pixel[k] - guess, q)
                residuals[k].append(residual)
                value.append(clamp(guess + (residual << q), k))
            trial_recon.append(tuple(value))
            trial_history = history_update(trial_history, tuple(value))
        group_sizes = [max(width(r) for r in residuals[k]) for k in range(3)]
        for k in range(3):
            assert group_sizes[k] <= SIZE_MAX[k]
        prediction_bits = [
            (1 if k == 0 else 0) + prefix_length(group_sizes[k], predicted[k]) + 1 + 3 * group_sizes[k]
            for k in range(3)
        ]

        use_history = indices is not None and 16 < sum(prediction_bits)
        if choose_history is not None and indices is not None:
            use_history = choose_history(g, use_history)

        if use_history:
            streams[0].put(1, 1)
            for index in indices:
                streams[0].put(index, 5)
            for pixel, index in zip(pixels, indices):
                recon.append(history[index])
                history = history_update(history, pixel, index)
            bits = [16, 0, 0]
        else:
            streams[0].put(0, 1)
            for k in range(3):
                z = prefix_length(group_sizes[k], predicted[k])
                streams[k].put((1 << (z + 1)) - 2, z + 1)
                for residual in residuals[k]:
                    streams[k].put(residual & ((1 << group_sizes[k]) - 1), group_sizes[k])
                predicted[k] = group_sizes[k]
            recon = trial_recon
            history = trial_history
            bits = prediction_bits
        sizes.append(bits)
        fullness = next_fullness(fullness, sum(bits), target)
    return [s.bits for s in streams], sizes, recon, levels


def muxwords(streams, sizes):
    """Interleave the substreams into 64-bit muxwords by the decoder's request model."""
    pushed = [0, 0, 0]
    consumed = [0, 0, 0]                  # bits of groups 0 to g - 2
    words = []
    for g in range(len(sizes)):
        if g >= 2:
            for k in range(3):
                consumed[k] += sizes[g - 2][k]
        for k in range(3):
            while pushed[k] - consumed[k] < 128:
                chunk = streams[k][pushed[k]:pushed[k] + 64]
                chunk = chunk + [0] * (64 - len(chunk))
                words.append(int("".join(str(b) for b in chunk), 2))
                pushed[k] += 64
    return words


class BitReader:
    def __init__(self):
        self.bits = []
        self.position = 0

    def take(self, count):
        assert self.position + count <= len(self.bits), "read past the pushed bits"
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bits[self.position]
            self.position += 1
        return value

    def signed(self, count):
        if count == 0:
            return 0
        value = self.take(count)
        return value - (1 << count) if value >> (count - 1) else value


def decode_line(words, groups, above, target):
    """Decode a chunk as the engine does, pulling muxwords by the request model.

    Returns the pixels, the group sizes and the count of muxwords read.
    """
    readers = [BitReader(), BitReader(), BitReader()]
    sizes = []
    recon = []
    history = [(0, 0, 0)] * HISTORY
    predicted = [0, 0, 0]
    fullness = 0
    next_word = 0
    for g in range(groups):
        done = [sum(s[k] for s in sizes[:max(g - 1, 0)]) for k in range(3)]
        for k in range(3):
            while len(readers[k].bits) - done[k] < 128:
                word = words[next_word]
                next_word += 1
                readers[k].bits += [(word >> (63 - i)) & 1 for i in range(64)]
        starts = [r.position for r in readers]
        q = level(fullness)
        if readers[0].take(1):
            indices = [readers[0].take(5) for _ in range(3)]
            for index in indices:
                pixel = history[index]
                recon.append(pixel)
                history = history_update(history, pixel, index)
        else:
            residuals = []
            for k in range(3):
                z = 0
                while readers[k].take(1):
                    z += 1
                size = predicted[k] + z // 2 if z % 2 == 0 else predicted[k] - (z + 1) // 2
                predicted[k] = size
                residuals.append([readers[k].signed(size) for _ in range(3)])
            for i in range(3):
                x = 3 * g + i
                value = tuple(clamp(predict(k, x, recon, above) + (residuals[k][i] << q), k) for k in range(3))
                recon.append(value)
                history = history_update(history, value)
        bits = [r.position - s for r, s in zip(readers, starts)]
        sizes.append(bits)
        fullness = next_fullness(fullness, sum(bits), target)
    return recon, sizes, next_word


def pack(pixel):
    y, co, cg = pixel
    return (y << 18) | ((co & 0x1FF) << 9) | (cg & 0x1FF)
