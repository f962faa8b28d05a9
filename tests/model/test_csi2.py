from model import csi2

CHECK_PAYLOAD = bytes.fromhex(
    "FF0000 02B9DC F372BB D4B85A C875C2 7C81F8 05DFFF 000001".replace(" ", ""))


def test_crc_check_value():
    assert csi2.crc16(CHECK_PAYLOAD) == 0x00F0


def test_crc_detects_a_flipped_bit():
    damaged = bytearray(CHECK_PAYLOAD)
    damaged[5] ^= 0x10
    assert csi2.crc16(bytes(damaged)) != 0x00F0


def test_ecc_single_bit_syndromes():
    syndromes = [csi2.ecc(1 << bit) for bit in range(24)]
    assert len(set(syndromes)) == 24
    assert all(bin(s).count("1") >= 3 for s in syndromes)
    assert csi2.ecc(0) == 0


def test_ecc_example():
    assert csi2.ecc(0x37 | (0xF0 << 8) | (0x01 << 16)) == 0x3F


def test_header_byte_order():
    data = csi2.header(2, csi2.DT_RGB888, 5760)
    assert data[0] == (2 << 6) | 0x24
    assert data[1:3] == (5760).to_bytes(2, "little")
    assert data[3] == csi2.ecc(data[0] | (data[1] << 8) | (data[2] << 16))


def test_long_packet():
    payload = csi2.pixels_to_payload([(1, 2, 3), (4, 5, 6)])
    assert payload == bytes((3, 2, 1, 6, 5, 4))
    packet = csi2.long_packet(0, csi2.DT_RGB888, payload)
    assert len(packet) == 4 + 6 + 2
    assert int.from_bytes(packet[-2:], "little") == csi2.crc16(payload)


def test_expect_words():
    packet = csi2.line(3, bytes(range(10)), csi2.FLAG_FILL)
    words = packet.expect_words()
    assert words[0] == 0xA503240000_0A_0001 or words[0] == 0xA5032400000A0001
    assert words[1] == int.from_bytes(bytes(range(8)), "little")
    assert words[2] == 0x0908
    start = csi2.frame_start(1, 0xBEEF).expect_words()
    assert start == [0xA5010000BEEF0000]


def test_lanes():
    lanes = csi2.lane_bytes(bytes(range(10)))
    assert lanes[0] == bytes((0, 4, 8)) and lanes[3] == bytes((3, 7))
