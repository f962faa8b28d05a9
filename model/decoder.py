from .linecode import (
    COMPONENTS, CO, CG, GROUP_PIXELS, INDEX_BITS, MAX_SIZE, MUXWORD_BITS, Y,
    MalformedChunk, clamp, history_insert, history_select, new_history,
    next_q, predict, request_words, size_from_prefix, update_fullness,
)


class Substream:
    def __init__(self, name):
        self.name = name
        self.bits = []
        self.position = 0

    def push(self, word):
        self.bits.extend((word >> (MUXWORD_BITS - 1 - i)) & 1 for i in range(MUXWORD_BITS))

    @property
    def pushed(self):
        return len(self.bits)

    def read(self, count):
        if self.position + count > len(self.bits):
            raise MalformedChunk(
                f"{self.name} substream read to bit {self.position + count}, "
                f"only {len(self.bits)} pushed")
        value = 0
        for bit in self.bits[self.position:self.position + count]:
            value = (value << 1) | bit
        self.position += count
        return value

    def read_signed(self, count):
        if count == 0:
            return 0
        value = self.read(count)
        if value >> (count - 1):
            value -= 1 << count
        return value

    def read_prefix(self, limit):
        ones = 0
        while self.read(1):
            ones += 1
            if ones > limit:
                raise MalformedChunk(f"{self.name} size prefix longer than {limit} ones")
        return ones


class GroupTrace:
    __slots__ = ("q", "history", "sizes", "bits", "indices")

    def __init__(self, q, history, sizes, bits, indices):
        self.q = q
        self.history = history
        self.sizes = sizes
        self.bits = bits
        self.indices = indices


def decode_chunk(chunk, slice_width, rc_target, above=None, trace=None):
    """Decode one chunk to SLICE_WIDTH pixels of (Y, Co, Cg)."""
    if slice_width % GROUP_PIXELS:
        raise ValueError("SLICE_WIDTH must be a multiple of 3")
    if above is not None and len(above) != slice_width:
        raise ValueError("line above has the wrong width")
    groups = slice_width // GROUP_PIXELS
    chunk_words = len(chunk) // 8
    streams = [Substream("Y"), Substream("Co"), Substream("Cg")]
    next_word = 0

    # bits of each substream in groups 0 to g-2, and the group before
    consumed_before_previous = [0, 0, 0]
    previous_bits = [0, 0, 0]

    line = []
    history = new_history()
    predicted_size = [0, 0, 0]
    fullness = 0
    q = 0

    for group in range(groups):
        # MUXWORD REQUESTS
        for k in range(COMPONENTS):
            for _ in range(request_words(streams[k].pushed, consumed_before_previous[k])):
                if next_word >= chunk_words:
                    raise MalformedChunk(f"muxword {next_word} lies beyond the chunk")
                word = int.from_bytes(chunk[8 * next_word:8 * next_word + 8], "big")
                streams[k].push(word)
                next_word += 1

        start = [s.position for s in streams]
        indices = None
        sizes = None

        # GROUP PARSE AND RECONSTRUCTION
        if streams[Y].read(1):
            indices = [streams[Y].read(INDEX_BITS) for _ in range(GROUP_PIXELS)]
            for index in indices:
                line.append(history_select(history, index))
        else:
            residuals = []
            sizes = []
            for k in range(COMPONENTS):
                ones = streams[k].read_prefix(2 * MAX_SIZE[k])
                size = size_from_prefix(ones, predicted_size[k])
                if size < 0 or size > MAX_SIZE[k]:
                    raise MalformedChunk(f"size {size} out of range in group {group}")
                predicted_size[k] = size
                sizes.append(size)
                residuals.append([streams[k].read_signed(size) for _ in range(GROUP_PIXELS)])
            for i in range(GROUP_PIXELS):
                x = len(line)
                pixel = tuple(
                    clamp(predict(k, x, line, above) + residuals[k][i] * (1 << q), k)
                    for k in range(COMPONENTS))
                line.append(pixel)
                history_insert(history, pixel)

        bits = [streams[k].position - start[k] for k in range(COMPONENTS)]
        if trace is not None:
            trace.append(GroupTrace(q, indices is not None, sizes, bits, indices))

        # RATE CONTROL
        fullness = update_fullness(fullness, sum(bits), rc_target)
        q = next_q(fullness)
        for k in range(COMPONENTS):
            consumed_before_previous[k] += previous_bits[k]
            previous_bits[k] = bits[k]

    return line


def decode_chunk_rgb(chunk, slice_width, rc_target, above=None):
    from .colour import ycocg_to_rgb
    line = decode_chunk(chunk, slice_width, rc_target, above)
    return line, [ycocg_to_rgb(*pixel) for pixel in line]
