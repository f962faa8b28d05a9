import heapq

from . import avtp, csi2
from .colour import in_rgb_cube, ycocg_to_rgb
from .decoder import decode_chunk

ENGINES = 2
WINDOW_RESYNC = 16
MISSING_RESYNC = 2
LOCK_STEPS = 4
STEP_LIMIT = 4096 << 8
LOCK_LIMIT = 256 << 8
MAX_PAYLOAD = 4096
PERIOD_MAX = 0xFFFFFF

FREE, FILLING, COMPLETE, RELEASED = range(4)

RX_COUNTERS = ("rx_fragments", "rx_ignored", "rx_errors", "seq_gaps")
CORE_COUNTERS = ("late", "window", "duplicate", "no_slot", "malformed",
                 "incomplete", "rows_decoded", "resync")
PPI_COUNTERS = ("lines_sent", "fill_lines", "frames_sent")


class AmbiguousCase(Exception):
    """The outcome depends on a rule the specification leaves open, or on timing."""


class Config:
    def __init__(self, stream_ids, stream_enable, slice_width, rows, slice_height,
                 chunk_bytes, frag_bytes, rc_target, line_period, fill_rgb=0):
        self.stream_ids = list(stream_ids)
        self.stream_enable = stream_enable
        self.slice_width = slice_width
        self.rows = rows
        self.slice_height = slice_height
        self.chunk_bytes = chunk_bytes
        self.frag_bytes = frag_bytes
        self.rc_target = rc_target
        self.line_period = line_period
        self.fill_rgb = fill_rgb

    @property
    def slot_words(self):
        return (self.chunk_bytes + 15) // 16

    @property
    def slot_count(self):
        return min(32, 1024 // self.slot_words)

    @property
    def fragments_per_chunk(self):
        return (self.chunk_bytes + self.frag_bytes - 1) // self.frag_bytes

    @property
    def enabled_streams(self):
        return [s for s in range(4) if (self.stream_enable >> s) & 1]

    def check(self):
        streams = len(self.enabled_streams)
        if streams == 0:
            raise ValueError("no stream enabled")
        if self.slice_width % 3 or not 3 <= self.slice_width <= 1024:
            raise ValueError("SLICE_WIDTH")
        if not 1 <= self.slice_height <= 4 or self.rows < 1:
            raise ValueError("SLICE_HEIGHT or ROWS")
        if self.frag_bytes % 16 or not 16 <= self.frag_bytes <= 4096:
            raise ValueError("FRAG_BYTES")
        if not 16 <= self.chunk_bytes <= 4096 or self.fragments_per_chunk > 16:
            raise ValueError("CHUNK_BYTES")
        if self.slot_count < 2 * streams * ENGINES * self.slice_height:
            raise ValueError("slot rule")

    def fill_pixel(self):
        return ((self.fill_rgb >> 16) & 0xFF, (self.fill_rgb >> 8) & 0xFF, self.fill_rgb & 0xFF)


class Slot:
    __slots__ = ("state", "key", "bitmap", "data", "free_at")

    def __init__(self, chunk_bytes):
        self.state = FREE
        self.key = None
        self.bitmap = 0
        self.data = bytearray(chunk_bytes)
        self.free_at = None


class MediaClock:
    def __init__(self):
        self.due = 0
        self.period = 0
        self.lock = 0
        self.lock_lost = 0

    def synchronize(self, timestamp, line_period):
        self.due = timestamp << 8
        self.period = line_period
        self.lock = 0

    def advance(self):
        self.due += self.period

    def timestamp_known(self, timestamp):
        predicted = self.due
        error = (timestamp << 8) - predicted
        if abs(error) >= STEP_LIMIT:
            self.due = timestamp << 8
            self.lock = 0
            self.lock_lost += 1
            return
        if self.lock < LOCK_STEPS:
            self.due = timestamp << 8
            self.lock = self.lock + 1 if abs(error) < LOCK_LIMIT else 0
        else:
            self.due = predicted + (error >> 2)
        self.period = min(max(self.period + (error >> 4), 0), PERIOD_MAX)

    @property
    def due_ns(self):
        return self.due >> 8


class Stream:
    def __init__(self, index):
        self.index = index
        self.synced = False
        self.frame = 0
        self.row = 0
        self.consecutive = 0
        self.missing = 0
        self.clock = MediaClock()
        self.timestamps = {}
        self.open_frame = None
        self.due_times = []


_decode_cache = {}


def decode_row(config, chunks):
    """RGB lines of one slice row from its chunks, indexed [line][slice]."""
    key = (config.slice_width, config.rc_target, tuple(tuple(bytes(c) for c in line) for line in chunks))
    if key in _decode_cache:
        return _decode_cache[key]
    lines = []
    above = [None] * ENGINES
    for line_chunks in chunks:
        pixels = []
        for slice_index, chunk in enumerate(line_chunks):
            line = decode_chunk(chunk, config.slice_width, config.rc_target, above[slice_index])
            above[slice_index] = line
            if not all(in_rgb_cube(*pixel) for pixel in line):
                raise AmbiguousCase("a decoded pixel needs the colour clamp")
            pixels.extend(ycocg_to_rgb(*pixel) for pixel in line)
        lines.append(pixels)
    _decode_cache[key] = lines
    return lines


class Model:
    """Listener, reassembly, media clocks and packetizer at the level of whole fragments."""

    def __init__(self, config, hold_ns=0, flags=0):
        config.check()
        self.config = config
        self.hold_ns = hold_ns
        self.extra_flags = flags
        self.streams = [Stream(s) for s in range(4)]
        self.slots = [Slot(config.chunk_bytes) for _ in range(config.slot_count)]
        self.counters = dict.fromkeys(RX_COUNTERS + CORE_COUNTERS + PPI_COUNTERS, 0)
        self.packets = []
        # The listener may take a sequence number from every frame whose stream
        # ID matches (A), from forwarded fragments (B), from good ones only (C)
        # or from frames ignored only for their format (D). A case must give
        # the same count under all four.
        self.sequence_last = {variant: [None] * 4 for variant in "ABCD"}
        self.sequence_gaps = dict.fromkeys("ABCD", 0)

    # POSITION ARITHMETIC

    def distance(self, stream, frame, row):
        modulus = 65536 * self.config.rows
        pointer = stream.frame * self.config.rows + stream.row
        fragment = frame * self.config.rows + row
        d = (fragment - pointer) % modulus
        return d - modulus if d >= modulus // 2 else d

    def row_position(self, frame, row):
        return (frame * self.config.rows + row) % (65536 * self.config.rows)

    # LISTENER

    def sequence_check(self, stream_index, sequence, variants):
        for variant in variants:
            last = self.sequence_last[variant][stream_index]
            if last is not None and sequence != (last + 1) % 256:
                self.sequence_gaps[variant] += 1
            self.sequence_last[variant][stream_index] = sequence

    def receive(self, time, frame_bytes, bad_fcs):
        config = self.config
        fields = avtp.parse(frame_bytes)
        if fields is None or fields["ethertype"] != avtp.ETHERTYPE_AVTP:
            self.counters["rx_ignored"] += 1
            return
        if fields["short"]:
            raise AmbiguousCase("frame ends inside the 1722 header")
        stream_index = None
        for s in config.enabled_streams:
            if config.stream_ids[s] == fields["stream_id"]:
                stream_index = s
        header_good = fields["subtype"] == avtp.SUBTYPE_CVF and (fields["flags"] & 0xF1) == 0x81
        if not header_good or stream_index is None or fields["format"] != avtp.FORMAT_SLICE:
            self.counters["rx_ignored"] += 1
            if stream_index is not None:
                self.sequence_check(stream_index, fields["sequence"], "AD" if header_good else "A")
            return

        bad = bad_fcs or not fields["complete"] or \
            not 0 < fields["payload_length"] <= MAX_PAYLOAD
        if bad and not 0 < fields["payload_length"] <= MAX_PAYLOAD:
            raise AmbiguousCase("bad length fragment would also be malformed")
        self.sequence_check(stream_index, fields["sequence"], "ABD" if bad else "ABCD")
        if bad:
            self.counters["rx_errors"] += 1
            self.bad_fragment(time, stream_index, fields)
            return
        self.counters["rx_fragments"] += 1
        self.fragment(time, stream_index, fields)

    # REASSEMBLY

    def malformed(self, fields):
        config = self.config
        offset = fields["offset_bytes"]
        length = fields["payload_length"]
        if fields["row"] >= config.rows or fields["line"] >= config.slice_height \
                or fields["slice"] >= ENGINES or offset % config.frag_bytes:
            return True
        if offset >= config.chunk_bytes:
            if length == config.frag_bytes:
                raise AmbiguousCase("fragment offset beyond the chunk with a legal length")
            return True
        remainder = config.chunk_bytes - offset
        if length == config.frag_bytes and length > remainder:
            raise AmbiguousCase("fragment of FRAG_BYTES runs past the chunk end")
        return length not in (config.frag_bytes, remainder)

    def find_slot(self, key):
        for slot in self.slots:
            if slot.state != FREE and slot.key == key:
                return slot
        return None

    def release_freed_slots(self, time):
        for slot in self.slots:
            if slot.state == RELEASED and slot.free_at <= time:
                slot.state = FREE
                slot.key = None

    def fragment_key(self, stream_index, fields):
        return (stream_index, fields["frame"], fields["row"], fields["line"], fields["slice"])

    def bad_fragment(self, time, stream_index, fields):
        stream = self.streams[stream_index]
        if self.malformed(fields) or not stream.synced:
            raise AmbiguousCase("bad fragment that is also malformed or unsynchronized")
        d = self.distance(stream, fields["frame"], fields["row"])
        if d not in (0, 1):
            raise AmbiguousCase("bad fragment outside the window")
        slot = self.find_slot(self.fragment_key(stream_index, fields))
        bit = 1 << (fields["offset_bytes"] // self.config.frag_bytes)
        if slot is not None and slot.bitmap & bit:
            raise AmbiguousCase("bad fragment that is also a duplicate")
        position = self.row_position(fields["frame"], fields["row"])
        if position not in stream.timestamps:
            raise AmbiguousCase("bad fragment is the first of its row")

    def fragment(self, time, stream_index, fields):
        config = self.config
        stream = self.streams[stream_index]
        key = self.fragment_key(stream_index, fields)

        if self.malformed(fields):
            self.counters["malformed"] += 1
            if not stream.synced or self.distance(stream, fields["frame"], fields["row"]) not in (0, 1):
                raise AmbiguousCase("malformed fragment outside the window")
            return

        if not stream.synced:
            # A row 0 fragment synchronizes only while its presentation time is still ahead at its end word.
            if fields["row"] != 0 or time >= fields["timestamp"]:
                self.counters["window"] += 1
                return
            stream.synced = True
            stream.frame = fields["frame"]
            stream.row = 0
            stream.consecutive = 0
            stream.missing = 0
            stream.timestamps = {}
            stream.clock.synchronize(fields["timestamp"], config.line_period)
            stream.timestamps[self.row_position(stream.frame, 0)] = fields["timestamp"]

        d = self.distance(stream, fields["frame"], fields["row"])
        if d < 0 or d >= 2:
            self.counters["late" if d < 0 else "window"] += 1
            held = self.find_slot(key)
            if held is not None:
                raise AmbiguousCase(f"late fragment {key} meets its released slot")
            stream.consecutive += 1
            if stream.consecutive >= WINDOW_RESYNC:
                self.resynchronize(time, stream)
            return
        stream.consecutive = 0

        position = self.row_position(fields["frame"], fields["row"])
        if position not in stream.timestamps:
            stream.timestamps[position] = fields["timestamp"]
            if d == 0:
                stream.clock.timestamp_known(fields["timestamp"])

        bit = 1 << (fields["offset_bytes"] // config.frag_bytes)
        slot = self.find_slot(key)
        if slot is not None:
            if slot.bitmap & bit:
                self.counters["duplicate"] += 1
                return
            if slot.state != FILLING:
                raise AssertionError("clear bit in a slot that is not filling")
        else:
            free = [s for s in self.slots if s.state == FREE]
            if not free:
                self.counters["no_slot"] += 1
                return
            slot = free[0]
            slot.state = FILLING
            slot.key = key
            slot.bitmap = 0
            slot.data[:] = bytes(config.chunk_bytes)
        offset = fields["offset_bytes"]
        slot.data[offset:offset + fields["payload_length"]] = fields["payload"]
        slot.bitmap |= bit
        if slot.bitmap == (1 << config.fragments_per_chunk) - 1:
            slot.state = COMPLETE

    # RELEASE

    def row_slots(self, stream):
        slots = []
        for line in range(self.config.slice_height):
            for slice_index in range(ENGINES):
                key = (stream.index, stream.frame, stream.row, line, slice_index)
                slots.append(self.find_slot(key))
        return slots

    def due(self, time, stream):
        config = self.config
        stream.due_times.append(time)
        slots = self.row_slots(stream)
        first_row = stream.row == 0
        last_row = stream.row == config.rows - 1
        if all(slot is not None and slot.state == COMPLETE for slot in slots):
            self.counters["rows_decoded"] += 1
            chunks = []
            for line in range(config.slice_height):
                chunks.append([bytes(slots[ENGINES * line + s].data) for s in range(ENGINES)])
            for slot in slots:
                slot.state = RELEASED
                slot.free_at = time + self.hold_ns
            lines = decode_row(config, chunks)
            fill = False
        else:
            self.counters["incomplete"] += 1
            for slot in slots:
                if slot is not None:
                    slot.state = FREE
                    slot.key = None
            lines = [[config.fill_pixel()] * (ENGINES * config.slice_width)] * config.slice_height
            fill = True
        for line, pixels in enumerate(lines):
            self.output_line(time, stream, stream.frame,
                             first_row and line == 0,
                             last_row and line == config.slice_height - 1,
                             csi2.pixels_to_payload(pixels), fill)

        position = self.row_position(stream.frame, stream.row)
        if position in stream.timestamps:
            stream.missing = 0
            del stream.timestamps[position]
        else:
            stream.missing += 1

        stream.row += 1
        if stream.row == config.rows:
            stream.row = 0
            stream.frame = (stream.frame + 1) & 0xFFFF
        stream.clock.advance()
        position = self.row_position(stream.frame, stream.row)
        if position in stream.timestamps:
            stream.clock.timestamp_known(stream.timestamps[position])
        if stream.missing >= MISSING_RESYNC:
            self.resynchronize(time, stream)

    def resynchronize(self, time, stream):
        for slot in self.slots:
            if slot.state in (FILLING, COMPLETE) and slot.key[0] == stream.index:
                raise AmbiguousCase("stream returns to unsynchronized while holding slots")
        stream.synced = False
        stream.consecutive = 0
        stream.timestamps = {}
        self.counters["resync"] += 1
        self.close_frame(time, stream)

    # PACKETIZER

    def emit(self, time, packet):
        self.packets.append((time, packet))
        if packet.data_type == csi2.DT_RGB888:
            self.counters["lines_sent"] += 1
            if packet.flags & csi2.FLAG_FILL:
                self.counters["fill_lines"] += 1
        elif packet.data_type == csi2.DT_FRAME_END:
            self.counters["frames_sent"] += 1

    def output_line(self, time, stream, frame, first, last, payload, fill):
        vc = stream.index
        flags = self.extra_flags | (csi2.FLAG_FILL if fill else 0)
        if first:
            if stream.open_frame is not None:
                self.emit(time, csi2.frame_end(vc, stream.open_frame, self.extra_flags))
            self.emit(time, csi2.frame_start(vc, frame, self.extra_flags))
            stream.open_frame = frame
        elif stream.open_frame is None:
            raise AmbiguousCase("line outside a frame")
        self.emit(time, csi2.line(vc, payload, flags))
        if last:
            self.emit(time, csi2.frame_end(vc, frame, self.extra_flags))
            stream.open_frame = None

    def close_frame(self, time, stream):
        if stream.open_frame is not None:
            self.emit(time, csi2.frame_end(stream.index, stream.open_frame, self.extra_flags))
            stream.open_frame = None

    # EVENT LOOP

    def run(self, traffic, shift_ns=0, until=None):
        """traffic: (start time ns, frame bytes, bad FCS) in sending order."""
        arrivals = []
        for order, (start, frame_bytes, bad_fcs) in enumerate(traffic):
            end = start + avtp.beat_count(frame_bytes) * avtp.BEAT_NS + shift_ns
            arrivals.append((end, order, frame_bytes, bad_fcs))
        arrivals.sort()
        index = 0
        while True:
            next_arrival = arrivals[index][0] if index < len(arrivals) else None
            next_due = None
            for stream in self.streams:
                if stream.synced and (next_due is None or stream.clock.due_ns < next_due[0]):
                    next_due = (stream.clock.due_ns, stream.index)
            if next_arrival is None and next_due is None:
                break
            if next_due is not None and (next_arrival is None or next_due[0] <= next_arrival):
                if until is not None and next_due[0] > until:
                    break
                self.release_freed_slots(next_due[0])
                self.due(next_due[0], self.streams[next_due[1]])
            else:
                if until is not None and next_arrival > until:
                    break
                self.release_freed_slots(next_arrival)
                _, _, frame_bytes, bad_fcs = arrivals[index]
                index += 1
                self.receive(next_arrival, frame_bytes, bad_fcs)
        variants = set(self.sequence_gaps.values())
        if len(variants) != 1:
            raise AmbiguousCase(f"sequence gaps depend on the reading: {self.sequence_gaps}")
        self.counters["seq_gaps"] = self.sequence_gaps["A"]
        return self

    def packets_by_channel(self):
        channels = {vc: [] for vc in range(4)}
        for _, packet in self.packets:
            channels[packet.vc].append(packet)
        return channels


def predict(config, traffic, hold_ns, flags=0, shift_ns=1000, until=None):
    """Run the model at the nominal times and checks that the outcome holds
    with every fragment 1 us earlier or later and with slots held hold_ns."""
    base = Model(config, 0, flags).run(traffic, 0, until)
    for shift, hold in ((-shift_ns, 0), (shift_ns, 0), (0, hold_ns)):
        other = Model(config, hold, flags).run(traffic, shift, until)
        if other.counters != base.counters or other.packets_by_channel() != base.packets_by_channel():
            changed = [k for k in base.counters if base.counters[k] != other.counters[k]]
            raise AmbiguousCase(f"outcome changes with shift {shift} ns, hold {hold} ns: {changed}")
    return base
