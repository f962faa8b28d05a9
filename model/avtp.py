ETHERTYPE_AVTP = 0x22F0
ETHERTYPE_VLAN = 0x8100
SUBTYPE_CVF = 0x03
FORMAT_SLICE = 0x80
BEAT_BYTES = 8
BEAT_NS = 6.4
AVTP_HEADER_BYTES = 24
SLICE_HEADER_BYTES = 8

DESTINATION_MAC = bytes.fromhex("91e0f000fe01")
SOURCE_MAC = bytes.fromhex("020000a0b0c0")


def position(row, line, slice_index):
    return (row << 4) | (line << 2) | slice_index


def fragment_frame(stream_id, sequence, timestamp, frame, row, line, slice_index,
                   offset_bytes, payload, vlan=None, ethertype=ETHERTYPE_AVTP,
                   subtype=SUBTYPE_CVF, flags=0x81, format_code=FORMAT_SLICE,
                   data_length=None, offset_units=None, padding=0):
    """Ethernet frame bytes of one fragment, without the FCS."""
    data = bytearray(DESTINATION_MAC + SOURCE_MAC)
    if vlan is not None:
        data += ETHERTYPE_VLAN.to_bytes(2, "big") + vlan.to_bytes(2, "big")
    data += ethertype.to_bytes(2, "big")

    # AVTP COMPRESSED VIDEO HEADER
    if data_length is None:
        data_length = SLICE_HEADER_BYTES + len(payload)
    if offset_units is None:
        offset_units = offset_bytes // 16
    data += bytes((subtype, flags, sequence & 0xFF, 0))
    data += stream_id.to_bytes(8, "big")
    data += (timestamp & 0xFFFFFFFF).to_bytes(4, "big")
    data += bytes((format_code, 0, 0, 0))
    data += data_length.to_bytes(2, "big") + bytes(2)

    # SLICE HEADER
    data += (frame & 0xFFFF).to_bytes(2, "big")
    data += position(row, line, slice_index).to_bytes(2, "big")
    data += (offset_units & 0x3FF).to_bytes(2, "big") + bytes(2)
    data += payload
    data += bytes(padding)
    return bytes(data)


def beats(frame_bytes, bad_fcs=False):
    """AXI4-Stream beats of one frame as (tuser, tlast, tkeep, tdata)."""
    result = []
    count = (len(frame_bytes) + BEAT_BYTES - 1) // BEAT_BYTES
    for index in range(count):
        chunk = frame_bytes[BEAT_BYTES * index:BEAT_BYTES * (index + 1)]
        last = index == count - 1
        keep = (1 << len(chunk)) - 1
        data = int.from_bytes(chunk, "little")
        result.append((1 if (last and bad_fcs) else 0, 1 if last else 0, keep, data))
    return result


def beat_count(frame_bytes):
    return (len(frame_bytes) + BEAT_BYTES - 1) // BEAT_BYTES


def rx_line(time_ns, beat):
    tuser, tlast, tkeep, tdata = beat
    value = (time_ns << 76) | (tuser << 73) | (tlast << 72) | (tkeep << 64) | tdata
    return f"{value:027x}"


def parse(frame_bytes):
    """Header fields of a frame as the listener reads them, or None if not 1722."""
    if len(frame_bytes) < 14:
        return None
    h = 14
    ethertype = int.from_bytes(frame_bytes[12:14], "big")
    vlan = False
    if ethertype == ETHERTYPE_VLAN:
        h = 18
        vlan = True
        if len(frame_bytes) < 18:
            return None
        ethertype = int.from_bytes(frame_bytes[16:18], "big")
    fields = {"h": h, "vlan": vlan, "ethertype": ethertype}
    if len(frame_bytes) < h + 32:
        fields["short"] = True
        return fields
    avtp = frame_bytes[h:]
    fields.update(
        short=False,
        subtype=avtp[0],
        flags=avtp[1],
        sequence=avtp[2],
        stream_id=int.from_bytes(avtp[4:12], "big"),
        timestamp=int.from_bytes(avtp[12:16], "big"),
        format=avtp[16],
        data_length=int.from_bytes(avtp[20:22], "big"),
        frame=int.from_bytes(avtp[24:26], "big"),
        row=int.from_bytes(avtp[26:28], "big") >> 4,
        line=(avtp[27] >> 2) & 3,
        slice=avtp[27] & 3,
        offset_bytes=16 * (int.from_bytes(avtp[28:30], "big") & 0x3FF),
    )
    fields["payload_length"] = fields["data_length"] - SLICE_HEADER_BYTES
    fields["payload"] = bytes(avtp[32:32 + max(0, fields["payload_length"])])
    fields["complete"] = len(frame_bytes) >= h + 24 + fields["data_length"]
    return fields
