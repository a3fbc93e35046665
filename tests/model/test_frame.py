import random

import pytest

from raintree import frame


def test_crc_check_value():
    # the catalogue check value of this CRC (BZIP2 parameters) over the ASCII digits 1 to 9
    assert frame.crc32(frame.bytes_to_bits(b"123456789")) == 0xFC891918


def test_crc_residue_of_whole_frames():
    rng = random.Random(5)
    for capacity in (208, 510, 1234, 2550):
        bits = frame.build_frame(frame.DATA, 1, rng.randrange(65536), rng.randrange(65536), 0, 0, [], capacity)
        assert frame.crc32(bits) == 0x38FB2284


@pytest.mark.parametrize("capacity", [510, 2550])
def test_round_trip(capacity):
    rng = random.Random(capacity)
    length = frame.max_payload(capacity)
    payload = [rng.randrange(256) for _ in range(length)]
    bits = frame.build_frame(frame.DATA, 1, 0xBEEF, 0x0102, length, 9, payload, capacity)
    assert len(bits) == capacity
    fields = frame.parse_frame(bits)
    assert fields["crc_ok"]
    assert (fields["type"], fields["synced"], fields["seq"], fields["ack"], fields["length"], fields["map_ack"]) \
        == (frame.DATA, 1, 0xBEEF, 0x0102, length, 9)
    assert fields["payload"] == payload


def test_payload_limits():
    assert frame.max_payload(510) == 53
    assert frame.max_payload(2550) == 308
    with pytest.raises(AssertionError):
        frame.build_frame(frame.DATA, 0, 0, 0, 54, 0, [0] * 54, 510)


def test_header_layout():
    bits = frame.build_frame(frame.SYNC, 1, 0x8001, 0x0003, 0, 0xA, [], 510)
    assert bits[:2] == [1, 0]
    assert bits[2] == 1
    assert bits[3:19] == [1] + [0] * 14 + [1]
    assert bits[19:35] == [0] * 14 + [1, 1]
    assert bits[35:44] == [0] * 9
    assert bits[44:48] == [1, 0, 1, 0]
    assert bits[48:478] == [0] * 430


def test_map_frame():
    loading = [0] + [k % 11 for k in range(1, 256)]
    payload = frame.map_payload(loading, 0)
    assert payload[0] == 0x01 and payload[1] == 0x23
    bits = frame.build_frame(frame.MAP, 1, frame.map_seq(7, 5), 0, 16, 6, frame.map_payload(loading, 5), 208)
    fields = frame.parse_frame(bits)
    assert fields["crc_ok"] and fields["seq"] >> 12 == 7 and fields["seq"] >> 9 & 7 == 5


def test_every_single_bit_error_is_caught():
    rng = random.Random(9)
    bits = frame.build_frame(frame.DATA, 1, 1, 2, 53, 3, [rng.randrange(256) for _ in range(53)], 510)
    for position in range(len(bits)):
        damaged = list(bits)
        damaged[position] ^= 1
        assert not frame.parse_frame(damaged)["crc_ok"]


def test_bursts_are_caught():
    rng = random.Random(10)
    bits = frame.build_frame(frame.DATA, 1, 1, 2, 308, 3, [rng.randrange(256) for _ in range(308)], 2550)
    for _ in range(200):
        start = rng.randrange(len(bits) - 32)
        damaged = list(bits)
        for position in range(start, start + rng.randint(2, 32)):
            damaged[position] ^= rng.randint(0, 1)
        if damaged != bits:
            assert not frame.parse_frame(damaged)["crc_ok"]


def test_scrambler_equation():
    rng = random.Random(12)
    history = tuple(rng.randint(0, 1) for _ in range(23))
    bits = [rng.randint(0, 1) for _ in range(300)]
    line, _ = frame.scramble(bits, history)
    known = list(history) + line
    for i, bit in enumerate(bits):
        assert known[23 + i] == bit ^ known[23 + i - 18] ^ known[23 + i - 23]


def test_scrambler_runs_on_across_frames():
    rng = random.Random(13)
    frames = [frame.build_frame(frame.IDLE, 1, 0, rng.randrange(65536), 0, 0, [], capacity) for capacity in (510, 2550)]
    whole, whole_end = frame.scramble(frames[0] + frames[1])
    first, history = frame.scramble(frames[0])
    second, history = frame.scramble(frames[1], history)
    assert first + second == whole and history == whole_end
    plain, history = frame.descramble(first)
    plain_next, _ = frame.descramble(second, history)
    assert plain == frames[0] and plain_next == frames[1]
    assert frame.parse_frame(plain_next)["crc_ok"]


def test_descrambler_recovers_from_a_wrong_history():
    rng = random.Random(14)
    bits = frame.build_frame(frame.DATA, 1, 1, 2, 53, 3, [rng.randrange(256) for _ in range(53)], 510)
    line, _ = frame.scramble(bits, tuple(rng.randint(0, 1) for _ in range(23)))
    plain, _ = frame.descramble(line)
    assert plain[23:] == bits[23:]
    assert not frame.parse_frame(plain)["crc_ok"] or plain == bits


def test_line_error_reaches_three_bits_and_the_next_frame():
    rng = random.Random(15)
    frames = [frame.build_frame(frame.DATA, 1, 1, 2, 53, 3, [rng.randrange(256) for _ in range(53)], 510)
              for _ in range(3)]
    line, _ = frame.scramble(frames[0] + frames[1] + frames[2])
    for position, failing in ((300, [True, False, False]), (510 - 5, [True, True, False])):
        damaged = list(line)
        damaged[position] ^= 1
        plain, _ = frame.descramble(damaged)
        assert sum(a != b for a, b in zip(plain, frames[0] + frames[1] + frames[2])) == 3
        assert [not frame.parse_frame(plain[510 * k:510 * (k + 1)])["crc_ok"] for k in range(3)] == failing


@pytest.mark.parametrize("kind", [frame.SYNC, frame.IDLE, frame.DATA])
def test_structured_frames_are_balanced_on_the_line(kind):
    history = frame.SCRAMBLER_START
    ones = 0
    plain_ones = 0
    total = 0
    longest = 0
    for _ in range(8):
        length = 308 if kind == frame.DATA else 0
        bits = frame.build_frame(kind, 1, 0, 0, length, 0, [0] * length, 2550)
        line, history = frame.scramble(bits, history)
        ones += sum(line)
        total += len(line)
        run = 1
        for previous, bit in zip(line, line[1:]):
            run = run + 1 if bit == previous else 1
            longest = max(longest, run)
        plain_ones += sum(bits)
    assert plain_ones / total < 0.02
    assert abs(ones / total - 0.5) < 0.02
    assert longest <= 24


START_CAPACITY = 510
NEW_CAPACITY = 1530


def far_end_lines(rng, capacities):
    # line bits of a far end whose scrambler runs on across frames of the given capacities
    history = frame.SCRAMBLER_START
    lines = []
    for capacity in capacities:
        line, history = frame.scramble(random_frame(rng, capacity), history)
        lines.append(line)
    return lines


def random_frame(rng, capacity):
    length = frame.max_payload(capacity)
    return frame.build_frame(frame.DATA, 1, rng.randrange(65536), rng.randrange(65536), length, 0,
                             [rng.randrange(256) for _ in range(length)], capacity)


def first_pass_rule(histories, current_line, pending_line=None):
    # one history, left by the first pass when neither frame passes
    history = histories[0]
    plain, first_end = frame.descramble(current_line, history)
    if frame.parse_frame(plain)["crc_ok"]:
        return "current", plain, (first_end, first_end)
    if pending_line is None:
        return None, None, (first_end, first_end)
    plain, second_end = frame.descramble(pending_line, history)
    if frame.parse_frame(plain)["crc_ok"]:
        return "pending", plain, (second_end, second_end)
    return None, None, (first_end, first_end)


def map_change(receive, seed, wrong_tone, symbols=32):
    # the far end sends on the new map from symbol 3 on, and one tone of that first frame is
    # sliced wrong; a symbol sliced with the other map reads bits unrelated to the frame
    rng = random.Random(seed)
    switch = 3
    lines = far_end_lines(rng, [START_CAPACITY] * switch + [NEW_CAPACITY] * (symbols - switch))
    damaged = list(lines[switch])
    for position in range(6 * (wrong_tone - 1), 6 * wrong_tone, 2):
        damaged[position] ^= 1
    lines[switch] = damaged
    histories = (frame.SCRAMBLER_START, frame.SCRAMBLER_START)
    passed = []
    for symbol, line in enumerate(lines):
        current_line, pending_line = (line if len(line) == capacity else [rng.randint(0, 1) for _ in range(capacity)]
                                      for capacity in (START_CAPACITY, NEW_CAPACITY))
        kind, _, histories = receive(histories, current_line, pending_line)
        passed.append(kind)
        if kind == "pending":
            return symbol, passed
    return None, passed


@pytest.mark.parametrize("seed", range(4))
@pytest.mark.parametrize("wrong_tone, adopted", [(1, 4), (120, 4), (252, 5), (255, 5)])
def test_map_adopted_after_a_lost_first_frame(seed, wrong_tone, adopted):
    # a wrong tone in the last 23 bits also costs the next frame through the scrambler
    symbol, passed = map_change(frame.receive_symbol, seed, wrong_tone)
    assert symbol == adopted
    assert passed[:3] == ["current"] * 3 and passed[3:adopted] == [None] * (adopted - 3)


@pytest.mark.parametrize("seed", range(4))
def test_first_pass_history_never_adopts_after_a_lost_first_frame(seed):
    symbol, passed = map_change(first_pass_rule, seed, 120)
    assert symbol is None
    assert passed[3:] == [None] * 29


def test_histories_follow_each_other_without_a_change():
    rng = random.Random(16)
    lines = far_end_lines(rng, [START_CAPACITY] * 12)
    for position in (4 * START_CAPACITY + 200, 8 * START_CAPACITY - 5):
        symbol, offset = divmod(position, START_CAPACITY)
        lines[symbol] = lines[symbol][:offset] + [1 - lines[symbol][offset]] + lines[symbol][offset + 1:]
    histories = (frame.SCRAMBLER_START, frame.SCRAMBLER_START)
    passed = []
    for line in lines:
        kind, _, histories = frame.receive_symbol(histories, line)
        assert histories[0] == histories[1]
        passed.append(kind is not None)
    assert passed == [True] * 4 + [False] + [True] * 2 + [False, False] + [True] * 3


def test_current_map_keeps_its_own_history_when_both_passes_fail():
    # the first pass fails in its middle, the second at its end, and the next symbol's first
    # pass starts from the first pass's bits
    rng = random.Random(17)
    lines = far_end_lines(rng, [START_CAPACITY] * 3)
    first = list(lines[1])
    first[200] ^= 1
    second = list(lines[1])
    second[200] ^= 1
    second[START_CAPACITY - 5] ^= 1
    histories = (frame.SCRAMBLER_START, frame.SCRAMBLER_START)
    kind, _, histories = frame.receive_symbol(histories, lines[0], lines[0])
    assert kind == "current"
    kind, _, histories = frame.receive_symbol(histories, first, second)
    assert kind is None and histories[0] != histories[1]
    kind, _, histories = frame.receive_symbol(histories, lines[2], lines[2])
    assert kind == "current"


def test_deframer_history_follows_the_line():
    # a training symbol sets the history to all ones, a frame kept in READY leaves its line bits in it
    rng = random.Random(18)
    lines = far_end_lines(rng, [START_CAPACITY] * 3)
    deframer = frame.Deframer()
    deframer.keep([rng.randint(0, 1) for _ in range(START_CAPACITY)])
    deframer.train()
    assert deframer.receive(lines[0])[0] == "current"

    deframer.train()
    deframer.keep(lines[1])
    assert deframer.histories == (tuple(lines[1][-23:]),) * 2
    assert deframer.receive(lines[2])[0] == "current"
