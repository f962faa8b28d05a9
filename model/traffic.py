import random

from . import avtp, pictures
from .colour import rgb_to_ycocg
from .encoder import ChunkOverflow, encode_line

IFG_BEATS = 3


class Camera:
    """One stream's pictures, chunks and fragment fields."""

    def __init__(self, config, index, stream_id, first_frame, picture, seed, start_row=0):
        self.config = config
        self.index = index
        self.stream_id = stream_id
        self.first_frame = first_frame
        self.picture = picture
        self.seed = seed
        self.start_row = start_row
        self.frames = {}

    def chunks(self, frame):
        """Chunks of one frame, indexed [row][line][slice]."""
        if frame not in self.frames:
            self.frames[frame] = encode_frame(self.config, self.picture, self.seed * 7919 + frame)
        return self.frames[frame]

    def position(self, run_row):
        """Frame and row of the run's row period run_row."""
        rows = self.config.rows
        count = self.start_row + run_row
        return (self.first_frame + count // rows) & 0xFFFF, count % rows

    def row_fragments(self, frame, row, timestamp):
        config = self.config
        chunks = self.chunks(frame)
        result = []
        for line in range(config.slice_height):
            for slice_index in range(2):
                chunk = chunks[row][line][slice_index]
                for offset in range(0, config.chunk_bytes, config.frag_bytes):
                    result.append(Fragment(
                        self, frame=frame, row=row, line=line, slice_index=slice_index,
                        offset=offset, payload=chunk[offset:offset + config.frag_bytes],
                        timestamp=timestamp))
        return result


def encode_frame(config, picture, seed):
    """Encode a picture, trying further seeds until every line fits its chunk."""
    height = config.rows * config.slice_height
    width = 2 * config.slice_width
    for attempt in range(50):
        rgb = picture(width, height, seed + 1009 * attempt)
        try:
            return encode_picture(config, rgb)
        except ChunkOverflow:
            continue
    raise ChunkOverflow("no seed gave a picture that fits")


def encode_picture(config, rgb):
    result = []
    for row in range(config.rows):
        lines = []
        above = [None, None]
        for line in range(config.slice_height):
            y = row * config.slice_height + line
            pair = []
            for slice_index in range(2):
                start = slice_index * config.slice_width
                source = [rgb_to_ycocg(*p) for p in rgb[y][start:start + config.slice_width]]
                chunk, recon, _ = encode_line(source, config.chunk_bytes, config.rc_target,
                                              above[slice_index])
                above[slice_index] = recon
                pair.append(chunk)
            lines.append(pair)
        result.append(lines)
    return result


class Fragment:
    """A frame to send, with the faults it carries."""

    def __init__(self, camera, frame, row, line, slice_index, offset, payload, timestamp,
                 stream_id=None, **options):
        self.camera = camera
        self.frame = frame
        self.row = row
        self.line = line
        self.slice_index = slice_index
        self.offset = offset
        self.payload = payload
        self.timestamp = timestamp
        self.stream_id = camera.stream_id if stream_id is None else stream_id
        self.options = options
        self.time = None

    def copy(self, **changes):
        fields = dict(frame=self.frame, row=self.row, line=self.line,
                      slice_index=self.slice_index, offset=self.offset,
                      payload=self.payload, timestamp=self.timestamp,
                      stream_id=self.stream_id)
        options = dict(self.options)
        for name, value in changes.items():
            if name in fields:
                fields[name] = value
            else:
                options[name] = value
        return Fragment(self.camera, **fields, **options)

    def build(self, sequence):
        options = dict(self.options)
        truncate = options.pop("truncate", 0)
        options.pop("bad_fcs", None)
        options.pop("sequence", None)
        data = avtp.fragment_frame(
            self.stream_id, sequence, self.timestamp, self.frame, self.row, self.line,
            self.slice_index, self.offset, self.payload, **options)
        return data[:len(data) - truncate] if truncate else data

    @property
    def bad_fcs(self):
        return bool(self.options.get("bad_fcs"))

    def beat_estimate(self):
        return avtp.beat_count(self.build(0))


class Schedule:
    """Frames placed in time, with sequence numbers given in sending order."""

    def __init__(self):
        self.items = []

    def add(self, time, fragment):
        fragment.time = time
        self.items.append(fragment)

    def burst(self, start, fragments, rng=None):
        """Place fragments back to back from start (shuffled when rng is given)."""
        fragments = list(fragments)
        if rng is not None:
            rng.shuffle(fragments)
        time = start
        for fragment in fragments:
            self.add(time, fragment)
            time += (fragment.beat_estimate() + IFG_BEATS) * avtp.BEAT_NS
        return time

    def build(self):
        """(start ns, bytes, bad FCS) in sending order, frames never overlapping."""
        ordered = sorted(enumerate(self.items), key=lambda item: (item[1].time, item[0]))
        sequence = {}
        result = []
        busy_until = 0.0
        for _, fragment in ordered:
            key = fragment.stream_id
            mode = fragment.options.get("sequence")
            number = sequence.get(key, -1)
            if mode == "repeat":
                number = max(number, 0)
            elif mode == "skip":
                number += 2
            else:
                number += 1
            sequence[key] = number
            data = fragment.build(number & 0xFF)
            start = max(fragment.time, busy_until)
            start = int(-(-start // 1))
            result.append((start, data, fragment.bad_fcs))
            busy_until = start + (avtp.beat_count(data) + IFG_BEATS) * avtp.BEAT_NS
        return result


def row_times(first_start, line_period_ns, lead_ns, burst_ns, count):
    """Start of each row's burst and the presentation time of its row."""
    starts = [first_start + n * line_period_ns for n in range(count)]
    stamps = [int(round(s + burst_ns + lead_ns)) for s in starts]
    return starts, stamps


def seeded(name):
    return random.Random(sum(ord(c) * (i + 1) for i, c in enumerate(name)))
