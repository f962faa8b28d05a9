DT_FRAME_START = 0x00
DT_FRAME_END = 0x01
DT_RGB888 = 0x24

FLAG_FILL = 1 << 0
FLAG_MAY_CUT = 1 << 1

# header bits D0 to D23 that each parity bit covers
ECC_TERMS = (
    (0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23),
    (0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23),
    (0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22),
    (1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23),
    (4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23),
    (10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23),
)


def ecc(header24):
    value = 0
    for parity, terms in enumerate(ECC_TERMS):
        bit = 0
        for term in terms:
            bit ^= (header24 >> term) & 1
        value |= bit << parity
    return value


def crc16(payload, crc=0xFFFF):
    for byte in payload:
        for i in range(8):
            feedback = (crc ^ (byte >> i)) & 1
            crc >>= 1
            if feedback:
                crc ^= 0x8408
    return crc


def header(vc, data_type, field):
    identifier = (vc << 6) | data_type
    header24 = identifier | ((field & 0xFF) << 8) | ((field >> 8) << 16)
    return bytes((identifier, field & 0xFF, field >> 8, ecc(header24)))


def short_packet(vc, data_type, field):
    return header(vc, data_type, field)


def long_packet(vc, data_type, payload):
    crc = crc16(payload)
    return header(vc, data_type, len(payload)) + bytes(payload) + bytes((crc & 0xFF, crc >> 8))


def pixels_to_payload(rgb_pixels):
    payload = bytearray()
    for red, green, blue in rgb_pixels:
        payload += bytes((blue, green, red))
    return bytes(payload)


class Packet:
    """One expected packet: FS, FE or a line with its payload bytes."""

    __slots__ = ("vc", "data_type", "field", "flags", "payload")

    def __init__(self, vc, data_type, field, flags=0, payload=None):
        self.vc = vc
        self.data_type = data_type
        self.field = field
        self.flags = flags
        self.payload = payload

    def __eq__(self, other):
        return (self.vc, self.data_type, self.field, self.flags, self.payload) == \
            (other.vc, other.data_type, other.field, other.flags, other.payload)

    def __repr__(self):
        kind = {DT_FRAME_START: "FS", DT_FRAME_END: "FE"}.get(self.data_type, "line")
        return f"Packet(vc{self.vc} {kind} {self.field:#06x} flags {self.flags})"

    def wire_bytes(self):
        if self.payload is None:
            return short_packet(self.vc, self.data_type, self.field)
        return long_packet(self.vc, self.data_type, self.payload)

    def expect_words(self):
        head = (0xA5 << 56) | (self.vc << 48) | (self.data_type << 40) | \
            (self.field << 16) | self.flags
        words = [head]
        if self.payload is not None:
            for i in range(0, len(self.payload), 8):
                words.append(int.from_bytes(self.payload[i:i + 8], "little"))
        return words


def frame_start(vc, frame, flags=0):
    return Packet(vc, DT_FRAME_START, frame, flags)


def frame_end(vc, frame, flags=0):
    return Packet(vc, DT_FRAME_END, frame, flags)


def line(vc, payload, flags=0):
    return Packet(vc, DT_RGB888, len(payload), flags, bytes(payload))


def lane_bytes(packet_bytes, lanes=4):
    """Split packet bytes over the data lanes, byte i to lane i mod 4."""
    return [bytes(packet_bytes[lane::lanes]) for lane in range(lanes)]
