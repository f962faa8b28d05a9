import pytest

from model import avtp, csi2
from model.encoder import encode_line
from model.reassembly import AmbiguousCase, Config, MediaClock, Model, predict

STREAM = 0x0A0B0C0D0E0F0001
PERIOD = 8000


def small_config(rows=2):
    return Config([STREAM, None, None, None], 0x1, 3, rows, 1, 48, 32, 22, PERIOD << 8, 0x123456)


def flat_chunk():
    chunk, _, _ = encode_line([(128, 0, 0)] * 3, 48, 22)
    return chunk


def fragments(frame, row, timestamp, start, config, skip=(), sequence=None):
    chunk = flat_chunk()
    traffic = []
    time = start
    for slice_index in range(2):
        for offset in range(0, config.chunk_bytes, config.frag_bytes):
            if (slice_index, offset) in skip:
                continue
            number = sequence.pop(0) if sequence else 0
            data = avtp.fragment_frame(STREAM, number, timestamp, frame, row, 0, slice_index,
                                       offset, chunk[offset:offset + config.frag_bytes])
            traffic.append((time, data, False))
            time += 100
    return traffic


def run(traffic, config=None, hold=0):
    config = config or small_config()
    return Model(config, hold).run(traffic)


def kinds(model):
    names = {csi2.DT_FRAME_START: "FS", csi2.DT_FRAME_END: "FE"}
    result = []
    for _, packet in model.packets:
        if packet.data_type == csi2.DT_RGB888:
            result.append("fill" if packet.flags & csi2.FLAG_FILL else "line")
        else:
            result.append(names[packet.data_type])
    return result


def test_plain_frame_and_tail():
    config = small_config()
    traffic = fragments(5, 0, 10000, 5000, config) + fragments(5, 1, 18000, 13000, config)
    model = run(traffic, config)
    # two decoded rows, then two missing rows that go out as fill before the resync
    assert kinds(model) == ["FS", "line", "line", "FE", "FS", "fill", "fill", "FE"]
    assert model.counters["rows_decoded"] == 2
    assert model.counters["incomplete"] == 2
    assert model.counters["resync"] == 1
    assert model.streams[0].due_times == [10000, 18000, 26000, 34000]


def test_unsynchronized_until_row_zero():
    config = small_config()
    traffic = fragments(5, 1, 2000, 1000, config) + fragments(6, 0, 10000, 5000, config)
    model = run(traffic, config)
    assert model.counters["window"] == 4
    assert kinds(model)[:2] == ["FS", "line"]


def test_lost_fragment_gives_fill():
    config = small_config()
    traffic = fragments(5, 0, 10000, 5000, config, skip=[(1, 32)]) + \
        fragments(5, 1, 18000, 13000, config)
    model = run(traffic, config)
    assert kinds(model)[:3] == ["FS", "fill", "line"]
    fill = model.packets[1][1]
    assert fill.payload[:3] == bytes((0x56, 0x34, 0x12))


def test_duplicate_late_and_window():
    config = small_config(rows=4)
    row0 = fragments(5, 0, 10000, 5000, config)
    duplicate = [(5500, row0[1][1], False)]
    late = [(12000, row0[2][1], False)]
    ahead = fragments(5, 2, 26000, 6000, config)[:1]
    model = run(row0 + duplicate + late + ahead + fragments(5, 1, 18000, 13000, config), config)
    assert model.counters["duplicate"] == 1
    assert model.counters["late"] == 1
    assert model.counters["window"] == 1


def test_malformed():
    config = small_config()
    chunk = flat_chunk()
    row0 = fragments(5, 0, 10000, 5000, config)
    bad_offset = avtp.fragment_frame(STREAM, 0, 10000, 5, 0, 0, 0, 0, chunk[:16], offset_units=1)
    bad_length = avtp.fragment_frame(STREAM, 0, 10000, 5, 0, 0, 0, 0, chunk[:8])
    bad_slice = avtp.fragment_frame(STREAM, 0, 10000, 5, 0, 0, 2, 0, chunk[:16])
    extra = [(6000, bad_offset, False), (6100, bad_length, False), (6200, bad_slice, False)]
    model = run(row0 + extra, config)
    assert model.counters["malformed"] == 3


def test_sixteen_late_fragments_resync():
    config = Config([STREAM, None, None, None], 0x1, 3, 4, 1, 128, 16, 22, PERIOD << 8)
    chunk, _, _ = encode_line([(128, 0, 0)] * 3, 128, 22)
    traffic = []
    for row, stamp in ((0, 10000), (1, 18000)):
        for slice_index in range(2):
            for offset in range(0, 128, 16):
                data = avtp.fragment_frame(STREAM, 0, stamp, 40, row, 0, slice_index, offset,
                                           chunk[offset:offset + 16])
                traffic.append((stamp - 4000 + len(traffic) * 10, data, False))
    for index in range(16):
        data = avtp.fragment_frame(STREAM, 0, 26000, 0, 0, 0, index // 8, 16 * (index % 8),
                                   chunk[16 * (index % 8):16 * (index % 8) + 16])
        traffic.append((20000 + index * 10, data, False))
    model = run(traffic, config)
    assert model.counters["late"] == 16
    assert model.counters["resync"] == 1
    assert kinds(model) == ["FS", "line", "line", "FE"]


def test_fragment_near_due_time_is_ambiguous():
    config = small_config()
    traffic = fragments(5, 0, 10000, 5000, config, skip=[(1, 32)])
    chunk = flat_chunk()
    close = avtp.fragment_frame(STREAM, 0, 10000, 5, 0, 0, 1, 32, chunk[32:48])
    with pytest.raises(AmbiguousCase):
        predict(config, traffic + [(9700, close, False)], hold_ns=0)
    predict(config, traffic + [(8000, close, False)], hold_ns=0)


def test_sequence_gaps():
    config = small_config()
    traffic = fragments(5, 0, 10000, 5000, config, sequence=[0, 1, 3, 4])
    assert run(traffic, config).counters["seq_gaps"] == 1
    traffic = fragments(5, 0, 10000, 5000, config, sequence=[200, 201, 202, 203])
    assert run(traffic, config).counters["seq_gaps"] == 0


def test_media_clock_locks_and_follows():
    clock = MediaClock()
    clock.synchronize(1000, PERIOD << 8)
    for step in range(1, 6):
        clock.advance()
        clock.timestamp_known(1000 + step * PERIOD + 10)
    assert clock.lock == 4
    predicted = clock.due + clock.period
    clock.advance()
    clock.timestamp_known((predicted >> 8) + 100)
    assert clock.due == predicted + ((((predicted >> 8) + 100 << 8) - predicted) >> 2)
    clock.advance()
    clock.timestamp_known((clock.due >> 8) + 5000)
    assert clock.lock == 0 and clock.lock_lost == 1
