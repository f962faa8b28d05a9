import filecmp
import os

import pytest

from model import avtp, gen_cases
from model.decoder import decode_chunk

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "cases")
LINE_DIGITS = {"regs.hex": 11, "rx.hex": 27, "expect.hex": 16, "params.hex": 8}


def read_frames(folder):
    frames = []
    current = bytearray()
    with open(os.path.join(folder, "rx.hex")) as handle:
        for line in handle:
            value = int(line, 16)
            if line.strip() == "f" * 27:
                break
            keep = (value >> 64) & 0xFF
            data = (value & ((1 << 64) - 1)).to_bytes(8, "little")
            current += data[:bin(keep).count("1")]
            if (value >> 72) & 1:
                frames.append((bytes(current), bool((value >> 73) & 1)))
                current = bytearray()
    return frames


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    root = tmp_path_factory.mktemp("cases")
    gen_cases.main([str(root)])
    return root


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_committed_case_is_current(regenerated, name):
    fresh = os.path.join(regenerated, name)
    committed = os.path.join(CASES, name)
    names = sorted(os.listdir(fresh))
    assert sorted(os.listdir(committed)) == names
    match, mismatch, errors = filecmp.cmpfiles(fresh, committed, names, shallow=False)
    assert not mismatch and not errors


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_file_format(name):
    folder = os.path.join(CASES, name)
    for file_name, digits in LINE_DIGITS.items():
        with open(os.path.join(folder, file_name)) as handle:
            lines = handle.read().split("\n")
        assert lines[-1] == ""
        for line in lines[:-1]:
            assert len(line) == digits and int(line, 16) >= 0
        if file_name != "params.hex":
            assert lines[-2] == "f" * digits
    with open(os.path.join(folder, "params.hex")) as handle:
        assert len(handle.read().split()) == len(gen_cases.PARAMS)


def test_total_size():
    total = 0
    for name in gen_cases.CASES:
        folder = os.path.join(CASES, name)
        total += sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
    assert total < 20e6


def test_traffic_starts_after_register_writes():
    for name in gen_cases.CASES:
        with open(os.path.join(CASES, name, "rx.hex")) as handle:
            assert int(handle.readline()[:8], 16) >= gen_cases.TRAFFIC_START_NS


def test_codec_case_coverage():
    folder = os.path.join(CASES, "codec")
    chunks = {}
    for data, bad in read_frames(folder):
        fields = avtp.parse(data)
        key = (fields["stream_id"], fields["frame"], fields["row"], fields["slice"], fields["line"])
        chunk = chunks.setdefault(key, bytearray(1024))
        chunk[fields["offset_bytes"]:fields["offset_bytes"] + len(fields["payload"])] = fields["payload"]
    seen_q = set()
    history = up = down = with_above = 0
    lines = {}
    for key in sorted(chunks):
        above = lines.get(key[:4] + (key[4] - 1,))
        trace = []
        lines[key] = decode_chunk(bytes(chunks[key]), 480, 28, above, trace)
        with_above += above is not None
        previous = [0, 0, 0]
        for group in trace:
            seen_q.add(group.q)
            if group.history:
                history += 1
                continue
            up += sum(group.sizes[k] > previous[k] for k in range(3))
            down += sum(group.sizes[k] < previous[k] for k in range(3))
            previous = group.sizes
    assert seen_q == set(range(8))
    assert history and up and down and with_above


def read_frame_spans(folder):
    """(first beat time, end of the last beat, frame bytes) of every frame in rx.hex."""
    spans = []
    current = bytearray()
    start = None
    beats = 0
    with open(os.path.join(folder, "rx.hex")) as handle:
        for line in handle:
            if line.strip() == "f" * 27:
                break
            value = int(line, 16)
            if start is None:
                start = value >> 76
            keep = (value >> 64) & 0xFF
            current += (value & ((1 << 64) - 1)).to_bytes(8, "little")[:bin(keep).count("1")]
            beats += 1
            if (value >> 72) & 1:
                spans.append((start, start + beats * avtp.BEAT_NS, bytes(current)))
                current = bytearray()
                start = None
                beats = 0
    return spans


def test_slots_case_decides_rows_while_a_fragment_is_open():
    # every row but the last is presented at least 40 ns inside a frame on the link
    spans = read_frame_spans(os.path.join(CASES, "slots"))
    stamps = sorted({avtp.parse(data)["timestamp"] for _, _, data in spans})
    assert len(stamps) == 6
    for stamp in stamps[:-1]:
        assert any(begin + 40 < stamp < end - 40 for begin, end, _ in spans)


def test_slots_case_fills_the_pool(tmp_path, monkeypatch):
    from model import reassembly
    peak = []
    fragment = reassembly.Model.fragment

    def counting(self, time, stream_index, fields):
        result = fragment(self, time, stream_index, fields)
        peak.append(sum(slot.state != reassembly.FREE for slot in self.slots))
        return result

    monkeypatch.setattr(reassembly.Model, "fragment", counting)
    summary = gen_cases.case_slots(str(tmp_path))
    assert max(peak) == 32
    assert summary["counters"]["no_slot"] == 0


def test_step_case_sends_each_row_while_the_one_before_waits():
    spans = read_frame_spans(os.path.join(CASES, "step"))
    rows = {}
    for _, end, data in spans:
        fields = avtp.parse(data)
        key = (fields["stream_id"], fields["frame"], fields["row"])
        stamp, last = rows.get(key, (fields["timestamp"], 0))
        rows[key] = (stamp, max(last, end))
    for stream_id in {key[0] for key in rows}:
        ordered = sorted((key[1] * 4 + key[2], value) for key, value in rows.items() if key[0] == stream_id)
        stamps = [stamp for _, (stamp, _) in ordered]
        steps = [b - a for a, b in zip(stamps, stamps[1:])]
        # one step of a line period on top of the period, between periods 4 and 5
        assert steps.count(16000) == 1 and steps.count(8000) == len(steps) - 1
        for (_, (stamp, _)), (_, (_, last)) in zip(ordered, ordered[1:]):
            assert last < stamp
