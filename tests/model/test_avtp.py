from model import avtp


def sample(**options):
    return avtp.fragment_frame(0x0123456789ABCDEF, 7, 0x11223344, 0xBEEF, 5, 1, 1,
                               320, bytes(range(40)), **options)


def test_fragment_layout():
    frame = sample()
    h = 14
    assert frame[12:14] == b"\x22\xf0"
    assert frame[h] == 0x03 and frame[h + 1] == 0x81 and frame[h + 2] == 7
    assert frame[h + 4:h + 12] == bytes.fromhex("0123456789abcdef")
    assert frame[h + 12:h + 16] == bytes.fromhex("11223344")
    assert frame[h + 16] == 0x80
    assert int.from_bytes(frame[h + 20:h + 22], "big") == 8 + 40
    assert frame[h + 24:h + 26] == b"\xbe\xef"
    assert int.from_bytes(frame[h + 26:h + 28], "big") == (5 << 4) | (1 << 2) | 1
    assert int.from_bytes(frame[h + 28:h + 30], "big") == 20
    assert frame[h + 32:] == bytes(range(40))


def test_vlan_and_parse():
    frame = sample(vlan=3, padding=5)
    fields = avtp.parse(frame)
    assert fields["h"] == 18 and fields["vlan"]
    assert fields["row"] == 5 and fields["line"] == 1 and fields["slice"] == 1
    assert fields["offset_bytes"] == 320 and fields["payload"] == bytes(range(40))
    assert fields["complete"]
    assert not avtp.parse(frame[:-10])["complete"]


def test_beats():
    frame = sample()
    beats = avtp.beats(frame, bad_fcs=True)
    assert len(beats) == (len(frame) + 7) // 8
    assert all(b[2] == 0xFF and b[1] == 0 and b[0] == 0 for b in beats[:-1])
    last = beats[-1]
    assert last[1] == 1 and last[0] == 1
    assert last[2] == (1 << (len(frame) % 8 or 8)) - 1
    assert beats[0][3] & 0xFF == frame[0]


def test_rx_line():
    line = avtp.rx_line(5000, (1, 1, 0x0F, 0x0123456789ABCDEF))
    assert len(line) == 27
    assert line == "00001388" + "3" + "0f" + "0123456789abcdef"
