"""Loop controller of one stream, bit-accurate."""

from frontend import (ACT_NONE, ACT_DELAY, ACT_DELAY_FIRST, ACT_DELAY_LAST,
                      ACT_GUARD_CLEAR, ACT_GUARD_COPY, ACT_USEFUL,
                      ACT_USEFUL_LAST, wrap)

OFF = 0
SEARCH = 1
NULL = 2
COARSE = 3
WAIT = 4
TRACK = 5

NULL_MIN = 1536
NULL_MAX = 4095
WINDOW_FIRST = 1400
WINDOW_LAST = 3447
SYMBOL = 2552
WARM = 2552
EPOCH = 4096
SYMBOL_ONE = 2657
GRID_LATEST = 400
ADVANCE = 4
SLOPE_TARGET = 16 * ADVANCE
PENDING_MAX = 1024
SLIP_MAX = 127
RATE_MAX = 32767
RATE_MEASURE = 512


class StreamLoop:
    """Acquisition, symbol timing, AFC and sample-clock loop of a stream."""

    def __init__(self, stream):
        self.stream = stream
        self.clear()

    def clear(self):
        """Return to the state after reset or disable."""
        self.state = OFF
        self.freq = 0
        self.timing_shift = 4
        self.enter_search()
        self.trk_symbol = 0
        self.trk_frame = 0
        self.frame = 0

    def enter_search(self):
        """Forget the frame and look for the null."""
        if self.state != OFF:
            self.state = SEARCH
        self.timer = 0
        self.since = 0
        self.peak_seen = False
        self.running = False
        self.age = 0
        self.epoch = 0
        self.grid = 0
        self.grid_valid = False
        self.grid_ok = False
        self.grid_angle = 0
        self.count = 0
        self.hold = 0
        self.symbol = 0
        self.slope = 0
        self.pending = 0
        self.rate = 0
        self.rate_fraction = 0
        self.window = 0
        self.slip = False
        self.fails = 0
        self.lock_pending = False
        self.coarse_angle = False

    def enable(self, on):
        """Follow the stream's enable bit."""
        if not on:
            self.clear()
        elif self.state == OFF:
            self.state = SEARCH

    def action(self):
        """Action, address and search flag of the next sample."""
        if self.state in (SEARCH, NULL) and self.running:
            if self.age == 0:
                return ACT_DELAY_FIRST, 0, False
            search = self.state == SEARCH and self.age >= WARM
            last = search and self.epoch == EPOCH - 1
            return (ACT_DELAY_LAST if last else ACT_DELAY), 0, search
        if self.state == COARSE:
            search = WINDOW_FIRST <= self.timer <= WINDOW_LAST
            code = ACT_DELAY_LAST if self.timer == WINDOW_LAST else ACT_DELAY
            return code, 0, search
        if self.state in (WAIT, TRACK) and self.symbol != 0:
            if self.count < 128:
                return ACT_GUARD_CLEAR, 0, False
            if self.count < 504:
                return ACT_GUARD_COPY, 1544 + self.count, False
            if self.count < 2551:
                return ACT_USEFUL, self.count - 504, False
            return ACT_USEFUL_LAST, 2047, False
        return ACT_NONE, 0, False

    def deadline(self):
        """Level that warns the demapper of the next useful part."""
        return (self.state in (WAIT, TRACK) and self.symbol != 0
                and 496 <= self.count <= 504)

    def search_event(self, peak, hold):
        """Run the delay line while searching, keeping the symbol grid.

        The best metric of each epoch of 4096 samples gives the grid of
        symbol ends, kept as the distance from its peak to the next sample,
        modulo a symbol.
        """
        if not self.running:
            if not hold:
                self.running = True
                self.age = 0
            return
        if self.age >= WARM:
            self.since = 1 if peak else (self.since + 1) % SYMBOL
            self.peak_seen = self.peak_seen or peak
            if self.epoch == EPOCH - 1:
                self.grid = self.since
                self.grid_valid = self.peak_seen
                self.peak_seen = False
                self.epoch = 0
            else:
                self.grid = (self.grid + 1) % SYMBOL
                self.epoch += 1
        self.age = min(self.age + 1, 4095)

    def start_tracking(self, symbol, count):
        """Enter the symbol timing with the window 4 samples early."""
        self.state = WAIT
        self.count = count
        self.symbol = symbol
        self.slope = SLOPE_TARGET
        self.pending = 0
        self.rate = 0
        self.rate_fraction = 0
        self.window = 0
        self.slip = False
        self.fails = 0

    def lock(self, partner):
        """Enter tracking, taking the partner's frame count."""
        self.state = TRACK
        if partner.state == TRACK:
            late = partner.symbol == 0 or partner.symbol >= 38
            self.frame = (partner.frame + int(late)) % 4096

    def step_timing(self):
        """Follow the drift, take the correction on symbol 1, slip the window.

        The slope takes the pending correction only when symbol 1 starts,
        where the differential reference restarts. The window slips to where
        the slope and the pending correction together place it, and each
        slip steps the slope the opposite way, so no data symbol sees a
        change of timing but the drift.
        """
        total = self.rate + self.rate_fraction
        drift = total >> 10
        self.rate_fraction = total & 1023
        step = self.pending if self.symbol == 1 else 0
        slope = self.slope - drift + step
        self.pending -= step
        lateness = SLOPE_TARGET - (slope + self.pending)
        slip = max(-SLIP_MAX, min(SLIP_MAX, (lateness + 8) >> 4))
        self.slope = wrap(slope + 16 * slip, 12)
        self.window = wrap(self.window - slip, 16)
        self.slip = slip != 0
        if slip > 0:
            self.count = slip
        elif slip < 0:
            self.hold = -slip

    def event(self, block, low, peak, hold, partner, timing_shift=4):
        """Take a sample report; return a transform request or None.

        A request is the tag and the signed phase slope.

        The timing gain shift is the configuration at this sample, which a
        later phase-reference result uses.
        """
        self.timing_shift = timing_shift
        request = None
        if self.state == SEARCH:
            self.search_event(peak, hold)
            if block and low and not hold:
                self.state = NULL
                self.timer = 0
                self.grid_ok = self.grid_valid
                self.count = (self.grid - 1) % SYMBOL + 1
        elif self.state == NULL:
            self.age = min(self.age + 1, 4095)
            self.count = min(self.count + 1, 4095)
            self.timer = min(self.timer + 1, NULL_MAX)
            if block and not low:
                first = self.count - SYMBOL_ONE + ADVANCE
                if self.timer < NULL_MIN:
                    self.enter_search()
                elif self.grid_ok and 0 <= first <= GRID_LATEST:
                    self.start_tracking(1, first)
                    self.freq = wrap(self.freq - (self.grid_angle >> 7), 24)
                else:
                    self.state = COARSE
                    self.timer = 1
                    self.since = 0
                    self.peak_seen = False
            elif self.timer >= NULL_MAX:
                self.enter_search()
        elif self.state == COARSE:
            self.since = 1 if peak else self.since + 1
            self.peak_seen = self.peak_seen or peak
            if self.timer == WINDOW_LAST:
                if self.peak_seen:
                    self.start_tracking(2, self.since + ADVANCE - 1)
                    self.coarse_angle = True
                else:
                    self.enter_search()
            else:
                self.timer += 1
        elif self.state in (WAIT, TRACK):
            if self.symbol != 0 and self.count == 2551:
                self.trk_symbol = self.symbol
                self.trk_frame = self.frame
                if self.state == TRACK or self.symbol == 1:
                    tag = (self.stream | self.symbol << 2 | self.frame << 9
                           | int(self.slip) << 21)
                    request = (tag, self.slope)
            if self.hold > 0:
                self.hold -= 1
            else:
                self.count += 1
                period = 2656 if self.symbol == 0 else 2552
                if self.count == period:
                    self.count = 0
                    self.symbol = 0 if self.symbol == 76 else self.symbol + 1
                    if self.symbol == 1:
                        self.frame = (self.frame + 1) % 4096
                        if self.lock_pending:
                            self.lock_pending = False
                            self.lock(partner)
                    self.step_timing()
        return request

    def angle(self, value, frequency_shift):
        """Take a vectored angle from the front end."""
        correction = -(value >> 7)
        if self.coarse_angle:
            self.coarse_angle = False
            self.freq = wrap(self.freq + correction, 24)
        elif self.state in (SEARCH, NULL):
            self.grid_angle = value
        elif self.state in (WAIT, TRACK):
            self.freq = wrap(self.freq + (correction >> frequency_shift), 24)

    def result(self, offset, ok, timing, partner, timing_shift=None):
        """Take a phase-reference result."""
        if timing_shift is None:
            timing_shift = self.timing_shift
        if self.state not in (WAIT, TRACK):
            return
        if offset != 0:
            self.freq = wrap(self.freq + offset * 8192, 24)
            self.state = WAIT
            self.lock_pending = False
        elif ok:
            # A positive timing means that the window was early
            error = self.pending - 16 * timing
            if self.state == TRACK and abs(error) < RATE_MEASURE:
                rate = self.rate + ((error << 7) >> timing_shift)
                self.rate = max(-RATE_MAX, min(RATE_MAX, rate))
            self.pending = max(-PENDING_MAX, min(PENDING_MAX, 16 * timing))
            self.fails = 0
            if self.state == WAIT:
                if self.symbol == 2:
                    self.lock(partner)
                else:
                    self.lock_pending = True
        else:
            self.fails += 1
            if self.fails == 3:
                self.enter_search()
                self.state = SEARCH

    def status(self):
        """Status words of the stream."""
        stream_word = (self.trk_frame << 16 | self.trk_symbol << 8
                       | self.state)
        timing_word = (self.window & 0xFFFF) << 16 | (self.slope & 0xFFF)
        return stream_word, self.freq & 0xFFFFFFFF, timing_word
