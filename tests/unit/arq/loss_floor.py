#!/usr/bin/env python3
"""Bytes that the loss stretch of the ARQ bench delivers under the resend rules, over random patterns."""

import random
import statistics
import sys

WINDOW = 4096
TIMEOUT = 8
BUFFER = 8192
CAPACITIES = (510, 830, 1210, 2000, 2550)
LOSS = 0.1
START_SYMBOLS = 40
LOSS_SYMBOLS = 300
CLEAN_SYMBOLS = 30
FLOOR = 11000


def payload(capacity):
    return (capacity - 80) // 8


class Sender:
    def __init__(self, from_buffer):
        self.base = 0
        self.send = 0
        self.top = 0
        self.timer = 0
        self.from_buffer = from_buffer

    def frame(self, capacity, level):
        if self.base != self.top:
            if self.timer == TIMEOUT - 1:
                self.send = self.base
                self.timer = 0
            else:
                self.timer += 1
        else:
            self.timer = 0
        length = min(payload(capacity), WINDOW - (self.send - self.base))
        if self.from_buffer:
            length = min(length, level - (self.send - self.base))
        seq = self.send
        self.send += length
        self.top = max(self.top, self.send)
        return seq, length

    def acknowledge(self, ack):
        if self.base < ack <= self.top:
            freed = ack - self.base
            self.base = ack
            self.send = max(self.send, ack)
            self.timer = 0
            return freed
        return 0


def taken(rcv_next, seq, length, room):
    if seq <= rcv_next < seq + length:
        return min(seq + length - rcv_next, room)
    return 0


def stretch(rng):
    # channels as in the bench: 0 uphole receive, 1 uphole transmit, 2 downhole transmit, 3 downhole receive
    uphole, downhole = Sender(False), Sender(False)
    repeater_down, repeater_up = Sender(True), Sender(True)
    rcv = {"down": 0, "up": 0, "downhole": 0, "uphole": 0}
    level = {"down": 0, "up": 0}
    pending = {"down": None, "up": None}
    tail = [False] * 4
    capacity = [510] * 4
    marks = None

    for symbol in range(START_SYMBOLS + LOSS_SYMBOLS + CLEAN_SYMBOLS):
        lossy = START_SYMBOLS <= symbol < START_SYMBOLS + LOSS_SYMBOLS
        if lossy and (symbol - START_SYMBOLS) % 7 == 0:
            capacity = [rng.choice(CAPACITIES) for _ in range(4)]
        if symbol == START_SYMBOLS:
            marks = (rcv["downhole"], rcv["uphole"])

        # acknowledgements that reached the repeater's framers in the last symbol
        for name, sender in (("down", repeater_down), ("up", repeater_up)):
            if pending[name] is not None:
                level[name] -= sender.acknowledge(pending[name])
                pending[name] = None

        # frames of the symbol, each with the receive pointer at its start
        from_uphole = uphole.frame(capacity[0], 0) + (rcv["uphole"],)
        to_uphole = repeater_up.frame(capacity[1], level["up"]) + (rcv["down"],)
        to_downhole = repeater_down.frame(capacity[2], level["down"]) + (rcv["up"],)
        from_downhole = downhole.frame(capacity[3], 0) + (rcv["downhole"],)

        # one flipped line bit fails a frame, and the next too when it falls in the last 23 bits
        good = []
        for channel in range(4):
            ok = not tail[channel]
            tail[channel] = False
            if lossy and rng.random() < LOSS:
                ok = False
                tail[channel] = rng.randrange(capacity[channel]) >= capacity[channel] - 23
            good.append(ok)

        room = {name: BUFFER - level[name] for name in level}
        if good[0]:
            count = taken(rcv["down"], from_uphole[0], from_uphole[1], room["down"])
            rcv["down"] += count
            level["down"] += count
            pending["up"] = from_uphole[2]
        if good[3]:
            count = taken(rcv["up"], from_downhole[0], from_downhole[1], room["up"])
            rcv["up"] += count
            level["up"] += count
            pending["down"] = from_downhole[2]
        if good[2]:
            rcv["downhole"] += taken(rcv["downhole"], to_downhole[0], to_downhole[1], to_downhole[1])
            downhole.acknowledge(to_downhole[2])
        if good[1]:
            rcv["uphole"] += taken(rcv["uphole"], to_uphole[0], to_uphole[1], to_uphole[1])
            uphole.acknowledge(to_uphole[2])

    return rcv["downhole"] - marks[0], rcv["uphole"] - marks[1]


def main():
    runs = int(sys.argv[1]) if len(sys.argv) > 1 else 20000
    rng = random.Random(1)
    figures = sorted(value for _ in range(runs) for value in stretch(rng))
    print(f"{runs} runs, {len(figures)} stream figures")
    print(f"mean {statistics.mean(figures):.0f} bytes, standard deviation {statistics.stdev(figures):.0f}")
    for share in (0.05, 0.01, 0.001, 0.0001):
        print(f"{share:g} of the figures under {figures[int(share * len(figures))]} bytes")
    print(f"lowest {figures[0]} bytes, {sum(value <= 20000 for value in figures)} figures at or under 20000, "
          f"{sum(value <= FLOOR for value in figures)} at or under the floor of {FLOOR}")


if __name__ == "__main__":
    main()
