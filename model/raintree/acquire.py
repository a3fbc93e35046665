SYMBOL = 544
BODY = 512
PREFIX = 32
LEAST_MATCHES = 28
LEAST_CARRYING = 272
QUIET_LOW = -256
QUIET_HIGH = 255
WINDOW_LATE = 29


def centre(first, last):
    # the middle of the first and last maximum, across the wrap when they lie more than 272 apart
    span = (last - first) % 1024
    total = first + last + (SYMBOL if span > SYMBOL // 2 else 0)
    middle = total >> 1
    return middle - SYMBOL if middle >= SYMBOL else middle


def near(position, last):
    # within two samples of the previous window's position, cyclically, from a 10-bit difference
    return (position - last) % 1024 in (0, 1, 2, 1023, 1022, SYMBOL - 1, SYMBOL - 2, 1024 - (SYMBOL - 1),
                                         1024 - (SYMBOL - 2))


def carries_signal(value, rx_shift):
    return not QUIET_LOW <= value << rx_shift <= QUIET_HIGH


class Acquisition:
    # the line interface's search for the far end's symbol boundary, fed with the cancelled samples e[n];
    # positions count from the first sample after the reset or the latest restart, and taken and
    # first_stored index every sample fed
    def __init__(self, rx_shift=3, count_signal=True):
        self.rx_shift = rx_shift
        self.count_signal = count_signal

        # signs reset to +, a consistent state with no unequal pair; True is a negative sample
        self.signs = [False] * SYMBOL
        self.mismatches = 0
        self.samples = 0

        self.peak_position = 0
        self.peak_end = 0
        self.last_position = 0
        self.windows = []
        self.restart()

    def restart(self):
        # run low or reacquire, which keep the sign history and the last positions
        self.position = 0
        self.peak_matches = 0
        self.carrying = 0
        self.agreeing = 0
        self.boundary = None
        self.taken = None
        self.first_stored = None

    def correlation(self):
        return 2 * (PREFIX - self.mismatches) - PREFIX

    def feed(self, samples):
        for value in samples:
            self._sample(value)
        return self.boundary

    def _sample(self, value):
        # the pair that enters and the pair that leaves the 32 of c(n)
        n = self.samples
        sign = value < 0
        entering = sign != self.signs[(n - BODY) % SYMBOL]
        leaving = self.signs[(n - PREFIX) % SYMBOL] != self.signs[n % SYMBOL]
        self.mismatches += entering - leaving
        self.signs[n % SYMBOL] = sign
        self.samples += 1

        if self.boundary is None:
            self._search(PREFIX - self.mismatches, carries_signal(value, self.rx_shift))

    def _search(self, matches, carries):
        self.carrying += carries
        if matches > self.peak_matches:
            self.peak_matches = matches
            self.peak_position = self.position
            self.peak_end = self.position
        elif matches == self.peak_matches:
            self.peak_end = self.position
        self.position = 0 if self.position == SYMBOL - 1 else self.position + 1
        if self.position == 0:
            self._decide()

    def _decide(self):
        self.peak_position = centre(self.peak_position, self.peak_end)
        strong = self.peak_matches >= LEAST_MATCHES
        if self.count_signal:
            strong = strong and self.carrying >= LEAST_CARRYING
        close = near(self.peak_position, self.last_position)
        self.windows.append((self.peak_position, 2 * self.peak_matches - PREFIX, self.carrying, strong))
        self.peak_matches = 0
        self.carrying = 0

        if not strong:
            self.agreeing = 0
            return
        self.last_position = self.peak_position
        if close and self.agreeing == 2:
            self.agreeing = 0
            self._lock()
        elif close and self.agreeing:
            self.agreeing += 1
        else:
            self.agreeing = 1

    def _lock(self):
        # the window starts 29 samples after the peak, one symbol later for a peak in samples 0 to 2
        self.boundary = self.peak_position
        self.taken = self.samples - 1
        drop = self.boundary + WINDOW_LATE if self.boundary >= 3 else self.boundary + WINDOW_LATE + SYMBOL
        self.first_stored = self.taken + drop + 1
