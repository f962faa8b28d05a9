import random

import pytest

from model import pictures
from model.colour import in_rgb_cube, rgb_to_ycocg
from model.decoder import decode_chunk
from model.encoder import BitString, ChunkOverflow, encode_line, mux, push_order
from model.linecode import MalformedChunk, next_q, update_fullness

KINDS = ["gradient", "edges", "palette", "mixed", "graded_noise", "columns"]


def encode_rows(rgb_rows, chunk_bytes, rc_target):
    above = None
    result = []
    for rgb in rgb_rows:
        source = [rgb_to_ycocg(*p) for p in rgb]
        chunk, line, groups = encode_line(source, chunk_bytes, rc_target, above)
        result.append((source, chunk, line, groups, above))
        above = line
    return result


@pytest.mark.parametrize("kind", KINDS)
def test_round_trip(kind):
    rgb = getattr(pictures, kind)(192, 3, 7)
    for source, chunk, line, groups, above in encode_rows(rgb, 512, 40):
        trace = []
        assert decode_chunk(chunk, 192, 40, above, trace) == line
        assert [t.q for t in trace] == [g["q"] for g in groups]
        assert [t.bits for t in trace] == [g["bits"] for g in groups]
        assert all(in_rgb_cube(*pixel) for pixel in line)


def test_lossless_at_q0():
    rgb = pictures.gradient(96, 2, 3)
    for source, chunk, line, groups, _ in encode_rows(rgb, 1024, 200):
        assert all(g["q"] == 0 for g in groups)
        assert line == source


def test_noise_covers_every_q_and_mode():
    rgb = pictures.graded_noise(480, 2, 11)
    seen_q = set()
    history = 0
    up = down = 0
    for source, chunk, line, groups, above in encode_rows(rgb, 1024, 28):
        trace = []
        decode_chunk(chunk, 480, 28, above, trace)
        previous = [0, 0, 0]
        for group in trace:
            seen_q.add(group.q)
            if group.history:
                history += 1
                continue
            for k in range(3):
                up += group.sizes[k] > previous[k]
                down += group.sizes[k] < previous[k]
            previous = group.sizes
    assert seen_q == set(range(8))
    assert history > 0 and up > 0 and down > 0


def test_rate_control_follows_bits():
    rgb = pictures.noise(240, 1, 5, 200)
    source, chunk, line, groups, _ = encode_rows(rgb, 4096, 30)[0]
    fullness = 0
    for group in groups:
        assert group["q"] == next_q(fullness)
        fullness = update_fullness(fullness, sum(group["bits"]), 30)


def test_history_mode_is_used():
    rgb = pictures.palette(240, 1, 9, 3)
    _, _, _, groups, _ = encode_rows(rgb, 1024, 22)[0]
    assert sum(g["history"] for g in groups) > len(groups) // 2


def test_chunk_overflow():
    rgb = pictures.noise(480, 1, 2, 255)
    with pytest.raises(ChunkOverflow):
        encode_rows(rgb, 256, 22)


def test_request_model_order():
    streams = [BitString(), BitString(), BitString()]
    for k, stream in enumerate(streams):
        stream.put(k + 1, 64 * 4)
    # two words each before group 0, then one each before groups 2 and 3
    assert push_order([[64, 64, 64]] * 4) == [0, 0, 1, 1, 2, 2, 0, 1, 2, 0, 1, 2]
    chunk = mux(streams, [[64, 64, 64]] * 4, 128)
    assert len(chunk) == 128
    words = [int.from_bytes(chunk[8 * i:8 * i + 8], "big") for i in range(12)]
    assert words[:9] == [0] * 9
    assert words[9:] == [1, 2, 3]
    with pytest.raises(ChunkOverflow):
        mux(streams, [[64, 64, 64]] * 4, 88)


def test_decoder_rejects_short_chunk():
    rgb = pictures.mixed(960, 1, 4)
    source, chunk, line, groups, _ = encode_rows([rgb[0][:480]], 1024, 22)[0]
    used = 8 * len(push_order([g["bits"] for g in groups]))
    assert decode_chunk(chunk[:used], 480, 22) == line
    with pytest.raises(MalformedChunk):
        decode_chunk(chunk[:used - 8], 480, 22)


def test_decoder_rejects_bad_prefix():
    # all ones: the Y size prefix never ends
    with pytest.raises(MalformedChunk):
        decode_chunk(b"\x7f" + b"\xff" * 63, 3, 22)


def test_decoder_rejects_read_beyond_pushed():
    # history mode groups cost 16 bits of Y and nothing else, so Y asks for
    # more words than a short chunk holds
    rng = random.Random(1)
    pixel = (100, 50, 25)
    rgb = [[pixel] * 300]
    source, chunk, line, groups, _ = encode_rows(rgb, 1024, 22)[0]
    with pytest.raises(MalformedChunk):
        decode_chunk(chunk[:48], 300, 22)
    assert rng is not None


def test_first_line_prediction_start():
    # a flat line at the start value costs one mode bit and three one-bit prefixes a group
    source = [(128, 0, 0)] * 30
    chunk, line, groups = encode_line(source, 256, 22)
    assert all(sum(g["bits"]) == 4 for g in groups)
    assert line == source


def test_line_test_output(tmp_path):
    from model.encoder import main
    main(["--line-test", str(tmp_path), "--slice-width", "96", "--chunk-bytes", "256",
          "--lines", "2", "--picture", "edges"])
    chunk = bytes.fromhex((tmp_path / "chunk1.hex").read_text().replace("\n", ""))
    above_words = (tmp_path / "pixels0.hex").read_text().split()
    above = []
    for word in above_words:
        value = int(word, 16)
        co = (value >> 9) & 0x1FF
        cg = value & 0x1FF
        above.append((value >> 18, co - 512 if co >> 8 else co, cg - 512 if cg >> 8 else cg))
    line = decode_chunk(chunk, 96, 22, above)
    words = [f"{(y << 18) | ((co & 0x1FF) << 9) | (cg & 0x1FF):07x}" for y, co, cg in line]
    assert words == (tmp_path / "pixels1.hex").read_text().split()
    assert len((tmp_path / "groups1.hex").read_text().split()) == 32
