GROUP_PIXELS = 3
HISTORY_ENTRIES = 32
INDEX_BITS = 5
MUXWORD_BITS = 64
REQUEST_MARGIN = 128
FULLNESS_MIN = -2048
FULLNESS_MAX = 2047

COMPONENTS = 3
Y, CO, CG = 0, 1, 2
RANGE = ((0, 255), (-256, 255), (-256, 255))
MAX_SIZE = (9, 10, 10)
FIRST_LINE_START = (128, 0, 0)


class MalformedChunk(Exception):
    pass


def width(value):
    if value == 0:
        return 0
    if value > 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def prefix_ones(size, predicted):
    if size >= predicted:
        return 2 * (size - predicted)
    return 2 * (predicted - size) - 1


def size_from_prefix(ones, predicted):
    if ones % 2 == 0:
        return predicted + ones // 2
    return predicted - (ones + 1) // 2


def clamp(value, component):
    low, high = RANGE[component]
    return low if value < low else high if value > high else value


def median(first, second, third):
    return sorted((first, second, third))[1]


def predict(component, x, line, above):
    if above is None:
        return line[x - 1][component] if x > 0 else FIRST_LINE_START[component]
    b = above[x][component]
    if x == 0:
        return b
    a = line[x - 1][component]
    c = above[x - 1][component]
    return median(a, b, a + b - c)


def next_q(fullness):
    if fullness < 0:
        return 0
    return min(7, fullness // 64)


def update_fullness(fullness, bits, rc_target):
    fullness += bits - rc_target
    return max(FULLNESS_MIN, min(FULLNESS_MAX, fullness))


def history_insert(history, pixel):
    history.insert(0, pixel)
    history.pop()


def history_select(history, index):
    pixel = history.pop(index)
    history.insert(0, pixel)
    return pixel


def new_history():
    return [(0, 0, 0)] * HISTORY_ENTRIES


def request_words(pushed, consumed_before_previous):
    """Muxwords to push to one substream before a group is decoded."""
    words = 0
    while pushed + words * MUXWORD_BITS - consumed_before_previous < REQUEST_MARGIN:
        words += 1
    return words
