POLYNOMIAL = 0x04C11DB7
HEADER_BITS = 48
CRC_BITS = 32
SCRAMBLER_TAPS = (18, 23)
SCRAMBLER_START = (1,) * 23

DATA = 0
MAP = 1
SYNC = 2
IDLE = 3

FIELDS = (("type", 2), ("synced", 1), ("seq", 16), ("ack", 16), ("length", 9), ("map_ack", 4))


def crc32(bits):
    # frame bits in the order sent, without reflection
    state = 0xFFFFFFFF
    for bit in bits:
        feedback = (state >> 31) ^ (bit & 1)
        state = (state << 1) & 0xFFFFFFFF
        if feedback:
            state ^= POLYNOMIAL
    return state ^ 0xFFFFFFFF


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits.extend((byte >> (7 - i)) & 1 for i in range(8))
    return bits


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = value << 1 | bit
    return value


def int_to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def max_payload(capacity_bits):
    return (capacity_bits - HEADER_BITS - CRC_BITS) // 8


def build_frame(type, synced, seq, ack, length, map_ack, payload_bytes, capacity_bits):
    assert len(payload_bytes) == length
    assert length <= max_payload(capacity_bits)
    values = {"type": type, "synced": synced, "seq": seq, "ack": ack, "length": length, "map_ack": map_ack}
    bits = []
    for name, width in FIELDS:
        assert 0 <= values[name] < 1 << width
        bits.extend(int_to_bits(values[name], width))
    bits.extend(bytes_to_bits(payload_bytes))
    bits.extend([0] * (capacity_bits - CRC_BITS - len(bits)))
    bits.extend(int_to_bits(crc32(bits), CRC_BITS))
    return bits


def parse_frame(bits):
    fields = {}
    position = 0
    for name, width in FIELDS:
        fields[name] = bits_to_int(bits[position:position + width])
        position += width
    length = min(fields["length"], max(0, max_payload(len(bits))))
    fields["payload"] = [bits_to_int(bits[position + 8 * i:position + 8 * i + 8]) for i in range(length)]
    fields["crc"] = bits_to_int(bits[-CRC_BITS:])
    fields["crc_ok"] = crc32(bits[:-CRC_BITS]) == fields["crc"]
    return fields


def map_payload(loading, fragment):
    # four bits a tone from tone 32f, the first in the top nibble and tone 0 as zero
    nibbles = [loading[k] if k else 0 for k in range(32 * fragment, 32 * fragment + 32)]
    return [nibbles[2 * i] << 4 | nibbles[2 * i + 1] for i in range(16)]


def map_seq(map_id, fragment):
    return map_id << 12 | fragment << 9


def scramble(bits, history=SCRAMBLER_START):
    # s[i] = d[i] ^ s[i-18] ^ s[i-23]; history holds the last 23 line bits, the newest last
    line = list(history)
    for bit in bits:
        line.append(bit ^ line[-SCRAMBLER_TAPS[0]] ^ line[-SCRAMBLER_TAPS[1]])
    return line[len(history):], tuple(line[-len(history):])


def descramble(line, history=SCRAMBLER_START):
    # d[i] = s[i] ^ s[i-18] ^ s[i-23], from the line bits alone
    known = list(history) + list(line)
    offset = len(history)
    bits = [known[offset + i] ^ known[offset + i - SCRAMBLER_TAPS[0]] ^ known[offset + i - SCRAMBLER_TAPS[1]]
            for i in range(len(line))]
    return bits, tuple(known[-len(history):])


def receive_symbol(histories, current_line, pending_line=None):
    # pending_line, the symbol sliced with the pending map, is given only while a change is pending
    current, pending = histories
    plain, current = descramble(current_line, current)
    if parse_frame(plain)["crc_ok"]:
        return "current", plain, (current, current)
    if pending_line is None:
        return None, None, (current, current)
    plain, pending = descramble(pending_line, pending)
    if parse_frame(plain)["crc_ok"]:
        return "pending", plain, (pending, pending)
    return None, None, (current, pending)


class Deframer:
    # the descrambler histories of the current and the pending map, as the line leaves them
    def __init__(self):
        self.histories = (SCRAMBLER_START, SCRAMBLER_START)

    def receive(self, current_line, pending_line=None):
        kind, plain, self.histories = receive_symbol(self.histories, current_line, pending_line)
        return kind, plain

    def keep(self, line):
        # a frame seen in READY: its line bits enter the history, and no frame is taken
        _, history = descramble(line, self.histories[0])
        self.histories = (history, history)

    def train(self):
        # a training symbol from the far end: its next frame is scrambled from all ones
        self.histories = (SCRAMBLER_START, SCRAMBLER_START)
