import argparse
import math
import os
import shutil
import sys

from . import avtp, csi2, pictures
from .reassembly import AmbiguousCase, Config, predict
from .traffic import Camera, Schedule, row_times, seeded

COMMAND = "python3 -m model.gen_cases tests/cases"
NOT_CHECKED = 0xFFFFFFFF
TRAFFIC_START_NS = 5000
PPI_CYCLE_NS = 1000 / 375
PPI_BURST_OVERHEAD = 135 + 12
CORE_PIXEL_NS = 1 / 0.85
TAIL_ROWS = 2

REGISTERS = {
    "CTRL": 0x004, "IRQ_ENABLE": 0x010, "STREAM_ENABLE": 0x014, "SLICE_WIDTH": 0x018,
    "ROWS": 0x01C, "SLICE_HEIGHT": 0x020, "CHUNK_BYTES": 0x024, "FRAG_BYTES": 0x028,
    "RC_TARGET": 0x02C, "LINE_PERIOD": 0x030, "FILL_RGB": 0x034,
}

PARAMS = (
    "streams", "slice_width", "slice_height", "rows", "run_ns", "window_ns",
    "fill_lines", "late", "duplicate", "no_slot", "window", "incomplete",
    "malformed", "rx_fragments", "rx_ignored", "rx_errors", "seq_gaps",
    "rows_decoded", "resync", "lines_sent", "frames_sent",
    "stream_enable", "chunk_bytes", "frag_bytes", "fill_rgb", "ptp_hold_ns",
)
COUNTER_PARAMS = PARAMS[6:21]

STREAM_IDS = [0x020000A0B0C00001 + (s << 8) for s in range(4)]
UNKNOWN_ID = 0x020000A0B0C0DEAD


def period_register(nanoseconds):
    return int(round(nanoseconds * 256))


# REGISTERS AND FILES

def register_writes(config):
    writes = [
        ("STREAM_ENABLE", config.stream_enable),
        ("SLICE_WIDTH", config.slice_width),
        ("ROWS", config.rows),
        ("SLICE_HEIGHT", config.slice_height),
        ("CHUNK_BYTES", config.chunk_bytes),
        ("FRAG_BYTES", config.frag_bytes),
        ("RC_TARGET", config.rc_target),
        ("LINE_PERIOD", config.line_period),
        ("FILL_RGB", config.fill_rgb),
    ]
    result = [(REGISTERS[name], value) for name, value in writes]
    for s in range(4):
        stream_id = config.stream_ids[s] or 0
        result.append((0x040 + 8 * s, stream_id >> 32))
        result.append((0x044 + 8 * s, stream_id & 0xFFFFFFFF))
    result.append((REGISTERS["IRQ_ENABLE"], 0xFF))
    result.append((REGISTERS["CTRL"], 1))
    return result


def ppi_finish(model, config):
    """Rough end of the last packet on the PPI, for the watchdog."""
    free = 0.0
    decode_free = 0.0
    line_ns = 2 * config.slice_width * CORE_PIXEL_NS / 2
    for time, packet in model.packets:
        ready = time
        if packet.payload is not None and not packet.flags & csi2.FLAG_FILL:
            decode_free = max(decode_free, time) + line_ns
            ready = decode_free
        start = max(ready, free)
        size = 4 if packet.payload is None else len(packet.payload) + 6
        free = start + (math.ceil(size / 8) + PPI_BURST_OVERHEAD) * PPI_CYCLE_NS
    return free


def write_case(root, name, title, description, config, traffic, hold_ns,
               flags=0, window_from_row=None, counters_checked=True,
               until_ns=None, margin_ns=10000, ptp_hold_ns=0):
    model = predict(config, traffic, hold_ns, flags, until=until_ns)
    folder = os.path.join(root, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    with open(os.path.join(folder, "regs.hex"), "w") as handle:
        for address, value in register_writes(config):
            handle.write(f"{address:03x}{value & 0xFFFFFFFF:08x}\n")
        handle.write("f" * 11 + "\n")

    beats = 0
    with open(os.path.join(folder, "rx.hex"), "w") as handle:
        for start, data, bad_fcs in traffic:
            for beat in avtp.beats(data, bad_fcs):
                handle.write(avtp.rx_line(start, beat) + "\n")
                beats += 1
        handle.write("f" * 27 + "\n")

    words = 0
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for _, packet in model.packets:
            for word in packet.expect_words():
                handle.write(f"{word:016x}\n")
                words += 1
        handle.write("f" * 16 + "\n")

    run_ns = int(math.ceil((ppi_finish(model, config) + margin_ns) / 1000) * 1000)
    window_ns = 0
    if window_from_row is not None:
        first = min(s.index for s in model.streams if s.due_times)
        window_ns = model.streams[first].due_times[window_from_row]
    values = dict(model.counters)
    values.update(
        streams=len(config.enabled_streams), slice_width=config.slice_width,
        slice_height=config.slice_height, rows=config.rows, run_ns=run_ns,
        window_ns=window_ns, stream_enable=config.stream_enable,
        chunk_bytes=config.chunk_bytes, frag_bytes=config.frag_bytes,
        fill_rgb=config.fill_rgb, ptp_hold_ns=ptp_hold_ns)
    if not counters_checked:
        for name in COUNTER_PARAMS:
            values[name] = NOT_CHECKED
    with open(os.path.join(folder, "params.hex"), "w") as handle:
        for name in PARAMS:
            handle.write(f"{values[name] & 0xFFFFFFFF:08x}\n")

    with open(os.path.join(folder, "case.rst"), "w") as handle:
        underline = "=" * len(title)
        handle.write(f"{title}\n{underline}\n\n")
        handle.write(f"Generated by ``{COMMAND}`` (``model/gen_cases.py``). Do not edit.\n\n")
        handle.write(description.strip() + "\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n   * - quantity\n     - value\n")
        rows = [
            ("streams enabled", f"{config.stream_enable:#x}"),
            ("SLICE_WIDTH, SLICE_HEIGHT, ROWS",
             f"{config.slice_width}, {config.slice_height}, {config.rows}"),
            ("CHUNK_BYTES, FRAG_BYTES, RC_TARGET",
             f"{config.chunk_bytes}, {config.frag_bytes}, {config.rc_target}"),
            ("LINE_PERIOD", f"{config.line_period:#x} ({config.line_period / 256:.1f} ns)"),
            ("FILL_RGB", f"{config.fill_rgb:#08x}"),
            ("frames sent, beats", f"{len(traffic)}, {beats}"),
            ("expected packets, words", f"{len(model.packets)}, {words}"),
            ("run length", f"{run_ns} ns"),
            ("throughput window from", f"{window_ns} ns" if window_ns else "none"),
        ]
        rows += [(name.replace("_", " "), str(model.counters[name])) for name in COUNTER_PARAMS]
        for quantity, value in rows:
            handle.write(f"   * - {quantity}\n     - {value}\n")
    size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
    return {"name": name, "bytes": size, "run_ns": run_ns, "frames": len(traffic),
            "packets": len(model.packets), "counters": model.counters}


# CASES

def plain_rows(schedule, cameras, run_rows, starts, stamps, rng, skip=None):
    """Every camera's fragments of each run row in one shuffled burst."""
    per_row = []
    for n in range(run_rows):
        fragments = []
        for camera in cameras:
            if skip and skip(camera, n):
                continue
            frame, row = camera.position(n)
            fragments += camera.row_fragments(frame, row, stamps[n])
        per_row.append(fragments)
    return per_row


def burst_ns(fragment_count, fragment_bytes):
    beats = avtp.beat_count(bytes(14 + 32 + fragment_bytes)) + 3
    return fragment_count * beats * avtp.BEAT_NS


def case_workload(root):
    config = Config(STREAM_IDS, 0xF, 960, 4, 1, 960, 320, 22, 0x298DF0, 0x204060)
    pictures_by_stream = [pictures.mixed, pictures.edges, pictures.palette, pictures.gradient]
    first_frames = [0x0010, 0x2345, 0x3FFE, 0xFFFF]
    cameras = [Camera(config, s, STREAM_IDS[s], first_frames[s], pictures_by_stream[s], 100 + s)
               for s in range(4)]
    run_rows = 8
    burst = burst_ns(24, 320)
    starts, stamps = row_times(TRAFFIC_START_NS, config.line_period / 256, 2900, burst, run_rows)
    rng = seeded("workload")
    schedule = Schedule()
    for n, fragments in enumerate(plain_rows(schedule, cameras, run_rows, starts, stamps, rng)):
        schedule.burst(starts[n], fragments, rng)
    return write_case(
        root, "workload", "Sustained workload",
        """
Four phase-aligned streams at SLICE_HEIGHT 1 and 1920 pixels a line, paced at
61.2 frames/s. Each row period carries the 24 fragments of the four streams'
rows in random order, and each row is presented about 3 us after its last
fragment. Eight rows make two frames of every stream. Stream 2 numbers its
frames across 0x3FFF and stream 3 across 0xFFFF. From 1 us after the last
row's presentation time the testbench holds the gPTP time, so no further row
comes due, no fill line is expected and any one fails the run. The
throughput window starts at the due time of the second row.
""", config, schedule.build(), hold_ns=10000, window_from_row=1,
        until_ns=stamps[run_rows - 1] + 1000, margin_ns=2000,
        ptp_hold_ns=int(stamps[run_rows - 1]) + 1000)


def case_sh2(root):
    ids = STREAM_IDS[:2] + [None, None]
    config = Config(ids, 0x3, 960, 3, 2, 960, 320, 22, 0x298DF0, 0x3050A0)
    cameras = [Camera(config, 0, ids[0], 0xFFFF, pictures.recalled_slice_starts(pictures.edges, 960), 200),
               Camera(config, 1, ids[1], 0x0200, pictures.recalled_slice_starts(pictures.columns, 960), 201)]
    run_rows = 6
    burst = burst_ns(24, 320)
    starts, stamps = row_times(TRAFFIC_START_NS, config.line_period / 256, 2900, burst, run_rows)
    rng = seeded("sh2")
    schedule = Schedule()
    for n, fragments in enumerate(plain_rows(schedule, cameras, run_rows, starts, stamps, rng)):
        schedule.burst(starts[n], fragments, rng)
    return write_case(
        root, "sh2", "Two lines a slice row",
        """
Two streams at SLICE_HEIGHT 2, so the second line of every slice row is
predicted from the line above through the line buffer, at the full line rate
of the workload. The pictures have edges that run down the picture, vertical
gradients and columns of repeated colours. Every slice starts with three
colours that come back as a history-mode group a few groups later, so the
history entry of a line's first pixel is used. Stream 0
numbers its frames across 0xFFFF, so frame 0 row 0 of stream 0 (the key of a
cleared slot) is used. Two fill rows and a frame end close each stream after the traffic.
""", config, schedule.build(), hold_ns=10000)


def case_codec(root):
    ids = STREAM_IDS[:2] + [None, None]
    config = Config(ids, 0x3, 480, 2, 2, 1024, 64, 28, period_register(20000), 0x000000)
    cameras = [Camera(config, 0, ids[0], 0x0001, pictures.graded_noise, 300),
               Camera(config, 1, ids[1], 0x0800, pictures.noise_and_palette, 301)]
    run_rows = 6
    burst = burst_ns(128, 64)
    starts, stamps = row_times(TRAFFIC_START_NS, config.line_period / 256, 2500, burst, run_rows)
    rng = seeded("codec")
    schedule = Schedule()
    for n, fragments in enumerate(plain_rows(schedule, cameras, run_rows, starts, stamps, rng)):
        schedule.burst(starts[n], fragments, rng)
    return write_case(
        root, "codec", "Line coding",
        """
Two streams with 1,024-byte chunks and RC_TARGET 28, so that noise fits. The
noise amplitude steps along each line, which drives the rate control through
every q from 0 to 7 and makes the size prefixes move both up and down. Runs of
a few colours select the history. SLICE_HEIGHT 2 covers first lines and lines
with a line above. Each chunk travels in 16 fragments of 64 bytes, the most
that the fragment rule allows, so every fragment index is used.
""", config, schedule.build(), hold_ns=8000)


def case_faults(root):
    ids = STREAM_IDS
    config = Config(ids, 0x7, 480, 4, 1, 480, 128, 16, period_register(8000), 0x10E070)
    cameras = [Camera(config, 0, ids[0], 0x0000, pictures.gradient, 400),
               Camera(config, 1, ids[1], 0x0100, pictures.edges, 401, start_row=2)]
    stream2 = Camera(config, 2, ids[2], 0, pictures.gradient, 402)
    run_rows = 12
    burst = burst_ns(16, 128)
    starts, stamps = row_times(TRAFFIC_START_NS, config.line_period / 256, 3000, burst, run_rows)
    rng = seeded("faults")
    rows = plain_rows(None, cameras, run_rows, starts, stamps, rng)
    schedule = Schedule()
    extra_late = []

    # stream 2 sends its first two rows while stream 1 is still out of window
    for n in range(2):
        frame, row = stream2.position(n)
        rows[n] += stream2.row_fragments(frame, row, stamps[n])

    def pick(n, stream, index):
        candidates = [f for f in rows[n] if f.camera.index == stream]
        return candidates[index]

    # duplicate with its own sequence number, and an exact copy
    rows[1].append(pick(1, 0, 3).copy())
    rows[4].append(pick(4, 1, 2).copy(sequence="repeat"))

    # lost fragment
    rows[2].remove(pick(2, 0, 5))

    # late fragment, after its row is due
    delayed = pick(3, 1, 1)
    rows[3].remove(delayed)
    extra_late.append((stamps[3] + 2000, delayed))

    # resent after release
    extra_late.append((stamps[4] + 5500, pick(4, 0, 0).copy()))

    # out of window, and its copy in order later
    rows[5].append(pick(7, 1, 6).copy())

    # malformed fragments, after the row's timestamp is known
    sample = pick(5, 0, 0)
    tail = [
        sample.copy(offset_units=1),
        sample.copy(payload=sample.payload[:64]),
        sample.copy(frame=(sample.frame - 1) & 0xFFFF, row=sample.row + config.rows),
        sample.copy(line=1),
        sample.copy(slice_index=2),
    ]

    # sequence gap
    gap = pick(6, 0, 2)
    rows[6].remove(gap)
    rows[6].append(gap.copy(sequence="skip"))

    # next row's fragments before this row is due
    early = [pick(8, 0, 0), pick(8, 0, 7)]
    for fragment in early:
        rows[8].remove(fragment)

    # a whole row lost
    rows[9] = [f for f in rows[9] if f.camera.index != 1]

    # frames the listener ignores
    base = stream2.row_fragments(0, 0, stamps[10])[0]
    # the frame ignored for its format goes first, so its sequence number follows
    # stream 2's last fragment under every reading of the sequence rule
    ignored = [
        base.copy(format_code=0x81),
        base.copy(subtype=0x02),
        base.copy(flags=0x01),
        base.copy(flags=0x91),
        base.copy(flags=0x80),
        base.copy(stream_id=UNKNOWN_ID),
        base.copy(stream_id=ids[3]),
        base.copy(stream_id=UNKNOWN_ID, ethertype=0x0800),
        base.copy(stream_id=UNKNOWN_ID, vlan=0x0005, ethertype=0x0800),
    ]

    # bad frames close stream 1
    last = pick(11, 1, 4)
    rows[11].remove(last)

    for n, fragments in enumerate(rows):
        for index, fragment in enumerate(fragments):
            if fragment.camera.index == 1 and index % 2 == 0:
                fragment.options["vlan"] = 0x0003
            if fragment.camera.index == 0 and index % 5 == 0:
                fragment.options["padding"] = 6
        end = schedule.burst(starts[n], fragments, rng)
        if n == 5:
            end = schedule.burst(end, tail)
        if n == 7:
            end = schedule.burst(end, early)
        if n == 10:
            end = schedule.burst(end, ignored)
        if n == 11:
            end = schedule.burst(end, [last.copy(bad_fcs=True), last.copy(truncate=40)])
    for time, fragment in extra_late:
        schedule.add(time, fragment)
    return write_case(
        root, "faults", "Network faults",
        """
Two streams with traffic and a third enabled stream that sends only the first
two rows of a frame and later receives frames to be ignored. Stream 1 joins in
the middle of a frame, so its first rows are out of window until its next
frame start, and in those two row periods streams 0 and 2 are decided alone.
Stream 2 then misses two rows, which go out as fill lines, and returns to
unsynchronized. Over twelve rows the traffic carries a duplicate with its own
sequence number and an exact copy, a lost fragment, a fragment delayed 2 us
past its row's due time, a fragment resent 5.5 us after its row was released,
a fragment two rows ahead (out of window) that is sent again in order later,
five malformed fragments (offset, length, row beyond ROWS, line, slice), a
skipped sequence number, two fragments of the next row ahead of their turn, a
whole row lost, nine frames to be ignored (subtype, sv, version, tv, format,
unknown and disabled stream ID, EtherType with and without a VLAN tag),
VLAN-tagged and padded fragments, and stream 1's final fragment with a failed
FCS and then cut short. Every row that misses a fragment goes out as fill lines.
""", config, schedule.build(), hold_ns=4500)


def case_restart(root):
    ids = STREAM_IDS[:2] + [None, None]
    config = Config(ids, 0x3, 1023, 3, 1, 1024, 128, 16, period_register(12000), 0xFF8000)
    steady = Camera(config, 0, ids[0], 0x0500, pictures.gradient, 500)
    before = Camera(config, 1, ids[1], 0x0123, pictures.edges, 501)
    after = Camera(config, 1, ids[1], 0x0000, pictures.palette, 502)
    run_rows = 11
    restart_at = 5
    steady_from = 2
    burst = burst_ns(32, 128)
    starts, stamps = row_times(TRAFFIC_START_NS, config.line_period / 256, 2000, burst, run_rows)
    rng = seeded("restart")
    schedule = Schedule()
    for n in range(run_rows):
        first = []
        if n >= steady_from:
            frame, row = steady.position(n - steady_from)
            first = steady.row_fragments(frame, row, stamps[n])
        if n < restart_at:
            frame, row = before.position(n)
            second = before.row_fragments(frame, row, stamps[n])
        else:
            frame, row = after.position(n - restart_at)
            second = after.row_fragments(frame, row, stamps[n])
        if n == restart_at:
            # stream 1's late row goes out between the two halves of stream 0's row
            end = schedule.burst(starts[n], first[:8], rng)
            end = schedule.burst(end, second, rng)
            schedule.burst(end, first[8:], rng)
        else:
            schedule.burst(starts[n], first + second, rng)
    return write_case(
        root, "restart", "Camera restart",
        """
Stream 1 sends frame 0x0123 and two rows of frame 0x0124, then restarts its
frame numbers at 0. The 16 fragments of the new frame's first row are late,
and the 16th returns the stream to unsynchronized, which closes frame 0x0124
with a frame end. The rest of frame 0 is out of window, and the stream is
decoded again from frame 1. Stream 0 starts two row periods after stream 1
and then runs on without a break. It is still counting towards lock when
stream 1 returns to unsynchronized, because stream 1's late row goes out
between the two halves of stream 0's row. Slices are 1,023 pixels wide, the
widest that SLICE_WIDTH allows, so a slice takes 256 words of the output line
memory.
""", config, schedule.build(), hold_ns=6000)


def case_traffic(root):
    ids = STREAM_IDS[:2] + [None, None]
    config = Config(ids, 0x3, 480, 4, 1, 480, 160, 16, period_register(6000), 0x808080)
    cameras = [Camera(config, 0, ids[0], 0x0A00, pictures.gradient, 600),
               Camera(config, 1, ids[1], 0x0B00, pictures.edges, 601)]
    run_rows = 48
    burst = burst_ns(12, 160)
    starts, stamps = row_times(TRAFFIC_START_NS, config.line_period / 256, 2000, burst, run_rows)
    rng = seeded("traffic")
    schedule = Schedule()
    for n, fragments in enumerate(plain_rows(schedule, cameras, run_rows, starts, stamps, rng)):
        schedule.burst(starts[n], fragments, rng)
    return write_case(
        root, "traffic", "Plain traffic for reset and disable runs",
        """
Two streams of light, plain traffic over twelve frames, so that every reset
or disable of the directed runs is followed by whole frames. The expected packets
are those of an undisturbed run. Every packet has flags bit 1 set, because
the testbench applies its resets and disables at times of its own, and any
line may then be cut or missing. The counters are not checked.
""", config, schedule.build(), hold_ns=4000, flags=csi2.FLAG_MAY_CUT,
        counters_checked=False)


def unstamped_rows(cameras, run_rows):
    """Every camera's fragments of each run row, their times set later."""
    rows = []
    for n in range(run_rows):
        fragments = []
        for camera in cameras:
            frame, row = camera.position(n)
            fragments += camera.row_fragments(frame, row, 0)
        rows.append(fragments)
    return rows


def stamp_rows(rows, stamps):
    for fragments, stamp in zip(rows, stamps):
        for fragment in fragments:
            fragment.timestamp = stamp


def case_slots(root):
    config = Config(STREAM_IDS, 0xF, 240, 3, 2, 256, 128, 12, period_register(24000), 0x40C020)
    pictures_by_stream = [pictures.edges, pictures.gradient, pictures.mixed, pictures.palette]
    first_frames = [0x0700, 0x1234, 0x8000, 0xFFFE]
    cameras = [Camera(config, s, STREAM_IDS[s], first_frames[s], pictures_by_stream[s], 700 + s)
               for s in range(4)]
    run_rows = 6
    period = config.line_period / 256
    rng = seeded("slots")
    schedule = Schedule()
    starts = [TRAFFIC_START_NS + n * period for n in range(run_rows)]
    # Each row period sends first the fragment at offset 0 of every chunk (each takes a
    # slot), then the other fragments. A row is presented in the middle of a fragment
    # near the middle of the second burst of the next row period.
    middles = []
    bursts = unstamped_rows(cameras, run_rows)
    for n, fragments in enumerate(bursts):
        first = [f for f in fragments if f.offset == 0]
        rest = [f for f in fragments if f.offset != 0]
        middle = schedule.burst(starts[n], first, rng)
        end = schedule.burst(middle, rest, rng)
        # half a fragment on from the middle of the burst, which is a fragment's start
        middles.append((middle + end) / 2 + 80)
    stamp_rows(bursts, [int(round(middles[n + 1])) if n + 1 < run_rows else int(round(middles[n] + period))
                        for n in range(run_rows)])
    return write_case(
        root, "slots", "Full slot pool",
        """
Four streams at SLICE_HEIGHT 2 with 256-byte chunks, so the buffer has 32
slots, the least that the enable rule allows for four streams of two-line
slice rows. Each row is presented about one row period after it was sent, so
while a row waits for its time the next row of every stream is received, and
at the end of the first burst of every row period all 32 slots hold a chunk:
the last chunk to take a slot takes the last free one. Each row period first
sends the fragment at offset 0 of every chunk and then the second fragment of
each, and every stream's row comes due in the middle of that second burst, so
four rows are decided while a fragment of the next row is open. Two fill rows
and a frame end close each stream after the traffic.
""", config, schedule.build(), hold_ns=12000)


def case_step(root):
    ids = STREAM_IDS[:2] + [None, None]
    config = Config(ids, 0x3, 480, 4, 1, 480, 160, 16, period_register(8000), 0x2080C0)
    cameras = [Camera(config, 0, ids[0], 0x0300, pictures.gradient, 800),
               Camera(config, 1, ids[1], 0x0C00, pictures.palette, 801)]
    run_rows = 9
    step_row = 5
    period = config.line_period / 256
    rng = seeded("step")
    schedule = Schedule()
    starts = [TRAFFIC_START_NS + n * period for n in range(run_rows)]
    # Every row is presented 2 us after the next row's burst, so a row's fragments all
    # arrive while the row before it waits; from step_row on, one period later.
    bursts = unstamped_rows(cameras, run_rows)
    ends = [schedule.burst(starts[n], fragments, rng) for n, fragments in enumerate(bursts)]
    stamps = []
    for n in range(run_rows):
        following_end = ends[n + 1] if n + 1 < run_rows else ends[n] + period
        stamps.append(int(round(following_end + 2000 + (period if n >= step_row else 0))))
    stamp_rows(bursts, stamps)
    return write_case(
        root, "step", "Presentation step",
        """
Two streams whose rows are each presented 2 us after the next row has
arrived, so every fragment of a row comes while the row before it waits, and
the line timers take each row's time from the next-row stamp. From row period
5 on, both cameras present their rows one line period later while they keep
sending at the same times. The step is larger than the step limit, so each
line timer jumps to the new time when it moves to row period 5 (lock lost).
The pointers then stay a row further behind the traffic, and the rows of
periods 7 and 8 arrive two rows ahead of their pointers, out of window, and
go out as fill lines.
""", config, schedule.build(), hold_ns=4000)


def case_period_wrap(root):
    ids = STREAM_IDS[:1] + [None, None, None]
    config = Config(ids, 0x1, 48, 8, 1, 128, 64, 16, 0xFFFFFF, 0x6020A0)
    camera = Camera(config, 0, ids[0], 0x0042, pictures.edges, 900)
    rng = seeded("period_wrap")
    schedule = Schedule()
    # Row k is presented 20 + 8k ns after k x 65,536 ns, so every row period is 8 ns longer than
    # LINE_PERIOD. Its four fragments leave 3.3 us to 2.1 us before that, 400 ns apart.
    first_stamp = TRAFFIC_START_NS + 3300
    stamps = []
    for row in range(config.rows):
        stamp = first_stamp + row * 65536 + 20 + 8 * row
        fragments = camera.row_fragments(*camera.position(row), stamp)
        rng.shuffle(fragments)
        for index, fragment in enumerate(fragments):
            schedule.add(stamp - 3300 + 400 * index, fragment)
        stamps.append(stamp)
    return write_case(
        root, "period_wrap", "Longest line period",
        """
One stream at LINE_PERIOD 0xFFFFFF, the longest that the register holds, with
narrow slices (48 pixels) so that a line costs little to simulate. Every row
period of the camera is 8 ns longer than the register's, so each row's
timestamp asks the line timer for a longer period, which must stay at the
largest value the period holds. The four fragments of a row arrive from 3.3 us
to 2 us before its presentation time, long after the row before it was
released. One frame of eight rows is sent. From 1 us after the last row's
presentation time the testbench holds the gPTP time, so every row is decoded
from its fragments, no fill line is expected and the stream stays
synchronized and locked to the end.
""", config, schedule.build(), hold_ns=4000,
        until_ns=stamps[-1] + 1000, margin_ns=2000, ptp_hold_ns=stamps[-1] + 1000)


def case_late_row0(root):
    config = Config(STREAM_IDS, 0xF, 960, 1536, 1, 960, 320, 22, 0x298DF0, 0x000000)
    # The run ends long before row 32 of a frame, so each camera encodes only the first 32 rows of
    # its pictures: encoding all 1536 would take minutes.
    short = Config(STREAM_IDS, 0xF, 960, 32, 1, 960, 320, 22, 0x298DF0, 0x000000)
    pictures_by_stream = [pictures.gradient, pictures.mixed, pictures.edges, pictures.palette]
    first_frames = [0x0100, 0x0477, 0x8000, 0xFFF0]
    cameras = [Camera(short, s, STREAM_IDS[s], first_frames[s], pictures_by_stream[s], 1000 + s)
               for s in range(4)]
    run_rows = 20
    stopped_after = 3
    late_period = 5
    period = config.line_period / 256
    lead = 3600
    rng = seeded("late_row0")
    schedule = Schedule()

    # Camera s presents its rows a quarter period after camera s - 1, and each row's fragments
    # leave from 3.6 us before its presentation time, back to back.
    def stamp(s, n):
        return int(round(TRAFFIC_START_NS + lead + n * period + s * period / 4))

    row0 = cameras[0].row_fragments(*cameras[0].position(0), stamp(0, 0))
    late = [fragment.copy() for fragment in row0]
    for n in range(run_rows):
        for s, camera in enumerate(cameras):
            if s == 0 and n >= stopped_after:
                continue
            if s == 0 and n == 0:
                fragments = row0
            else:
                fragments = camera.row_fragments(*camera.position(n), stamp(s, n))
            rng.shuffle(fragments)
            if n == late_period and s > 0:
                # two of the resent row 0 fragments go out inside each of the other cameras' bursts
                resent = late[2 * (s - 1):2 * s]
                fragments = fragments[:2] + resent[:1] + fragments[2:4] + resent[1:] + fragments[4:]
            schedule.burst(stamp(s, n) - lead, fragments)
    return write_case(
        root, "late_row0", "Late row 0",
        """
Four streams in the reset configuration, their cameras presenting rows a
quarter line period apart, and each row's six fragments arriving from 3.6 us
to 1.7 us before its presentation time. Camera 0 sends rows 0, 1 and 2 of a
frame and then stops. Its rows 3 and 4 come due with no fragment and go out as
fill lines, and stream 0 returns to unsynchronized and closes its frame. From
53 to 59 us after that row 0's presentation time its six fragments arrive once
more, in order, two inside the burst of each other camera in that row period
(whose last fragment then arrives 1.1 us before its row's time). That row's
time has passed, so the fragments are out of window and do not synchronize
the stream, and no frame follows. Cameras 1 to 3 run on for 20 rows each, every one
decoded, and no rx error is counted.
""", config, schedule.build(), hold_ns=10000)


CASES = {
    "workload": case_workload,
    "sh2": case_sh2,
    "codec": case_codec,
    "faults": case_faults,
    "restart": case_restart,
    "traffic": case_traffic,
    "slots": case_slots,
    "step": case_step,
    "period_wrap": case_period_wrap,
    "late_row0": case_late_row0,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the generated test cases.")
    parser.add_argument("root", help="folder of the cases, normally tests/cases")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args(argv)
    names = args.cases or list(CASES)
    for name in names:
        if name not in CASES:
            sys.exit(f"gen_cases: no case {name}")
    total = 0
    for name in names:
        try:
            summary = CASES[name](args.root)
        except AmbiguousCase as error:
            sys.exit(f"gen_cases: case {name} is ambiguous: {error}")
        total += summary["bytes"]
        print(f"{name:10s} {summary['bytes'] / 1e6:6.2f} MB  {summary['run_ns'] / 1000:7.1f} us  "
              f"{summary['frames']:4d} frames  {summary['packets']:4d} packets")
    print(f"{'total':10s} {total / 1e6:6.2f} MB")


if __name__ == "__main__":
    main()
