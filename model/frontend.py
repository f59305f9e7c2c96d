"""Stream front end, bit-accurate: rotator, null detector and correlator."""

ANGLES = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
          652, 326, 163, 81, 41, 20, 10, 5]
DATA_BITS = 21
ANGLE_BITS = 20
PHASE_BITS = 24
GUARD = 504
USEFUL = 2048

# Sample actions given by the loop controller
ACT_NONE = 0
ACT_DELAY = 1
ACT_DELAY_FIRST = 2
ACT_DELAY_LAST = 3
ACT_GUARD_CLEAR = 4
ACT_GUARD_COPY = 5
ACT_USEFUL = 6
ACT_USEFUL_LAST = 7


def wrap(value, bits):
    """Two's complement wrap to a width."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def cordic(x, y, z, vectoring):
    """Run the 16 iterations after the coarse step."""
    for i, angle in enumerate(ANGLES):
        if vectoring:
            d = 1 if y >= 0 else -1
            z = wrap(z + d * angle, ANGLE_BITS)
        else:
            d = 1 if z >= 0 else -1
            z = wrap(z - d * angle, ANGLE_BITS)
        x, y = x + d * (y >> i), y - d * (x >> i)
        x = wrap(x, DATA_BITS)
        y = wrap(y, DATA_BITS)
    return x, y, z


def rotate(i, q, phase):
    """Rotate a 16-bit sample by -phase (24 bits), giving 19-bit I and Q."""
    z = (phase >> 4) & ((1 << ANGLE_BITS) - 1)
    x = i * 8
    y = q * 8
    quadrant = z >> 18
    if quadrant == 1:
        x, y = y, -x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = -y, x
    z &= (1 << 18) - 1
    x, y, _ = cordic(x, y, z, False)
    return (x + 2) >> 2, (y + 2) >> 2


def vector(re, im):
    """Angle of a correlator sum, one turn is 2**20."""
    x = re >> 1
    y = im >> 1
    z = 0
    if x < 0:
        x, y = -x, -y
        z = 1 << 19
    _, _, z = cordic(x, y, z, True)
    return z


def reduce(value, shift):
    """Reduce a rotated component to 6 bits for the correlator."""
    return max(-31, min(31, value >> shift))


def msb(value):
    """Index of the highest set bit, 0 for 0."""
    return max(value.bit_length() - 1, 0)


def magnitude(re, im):
    """|gamma| as max + min/4 + min/8."""
    a = abs(re)
    b = abs(im)
    big = max(a, b)
    small = min(a, b)
    return big + (small >> 2) + (small >> 3)


class NullDetector:
    """Sliding sum of |I|+|Q| over 256 samples and a running level."""

    def __init__(self):
        self.block = 0
        self.count = 0
        self.ring = [0] * 8
        self.total = 0
        self.level = 0
        self.low = False

    def step(self, i, q, threshold):
        """Take one input sample; return (block closed, null condition)."""
        self.block += abs(i) + abs(q)
        self.count += 1
        if self.count < 32:
            return False, self.low
        partial = self.block >> 6
        self.block = 0
        self.count = 0
        self.total += partial - self.ring[7]
        self.ring = [partial] + self.ring[:7]
        self.low = self.total * 256 < (self.level >> 5) * threshold
        if not self.low:
            self.level += (self.total * 32 - self.level) >> 5
        return True, self.low


class StreamFrontEnd:
    """One stream's share of the front end and its capture memory."""

    def __init__(self):
        self.phase = 0
        self.null = NullDetector()
        self.memory = [0] * USEFUL
        self.gamma_re = 0
        self.gamma_im = 0
        self.energy = 0
        self.age = 0
        self.index = 0
        self.shift = 0
        self.best = 0
        self.best_re = 0
        self.best_im = 0
        self.guard_ok = False

    def disable(self):
        """Clear what a disabled stream loses: oscillator and null detector."""
        self.phase = 0
        self.null = NullDetector()

    def delay_line(self, r_i, r_q, first):
        """One delay-line step; return the metric."""
        if first:
            self.gamma_re = 0
            self.gamma_im = 0
            self.energy = 0
            self.age = 0
            self.index = 0
            self.best = 0
            self.best_re = 0
            self.best_im = 0
        address = self.index
        old = self.memory[address]
        leaving = self.memory[(address - GUARD) % USEFUL]
        o_i = wrap(old, 6)
        o_q = wrap(old >> 6, 6)
        p_re = o_i * r_i + o_q * r_q
        p_im = o_q * r_i - o_i * r_q
        if self.age < USEFUL:
            p_re = 0
            p_im = 0
        self.memory[address] = ((r_i & 63) | (r_q & 63) << 6
                                | (p_re & 4095) << 12 | (p_im & 4095) << 24)
        self.gamma_re += p_re
        self.gamma_im += p_im
        self.energy += r_i * r_i + r_q * r_q
        if self.age >= GUARD:
            l_i = wrap(leaving, 6)
            l_q = wrap(leaving >> 6, 6)
            self.gamma_re -= wrap(leaving >> 12, 12)
            self.gamma_im -= wrap(leaving >> 24, 12)
            self.energy -= l_i * l_i + l_q * l_q
        self.age = min(self.age + 1, 4095)
        self.index = (self.index + 1) % USEFUL
        return magnitude(self.gamma_re, self.gamma_im) - (self.energy >> 1)

    def sample(self, i, q, freq, action, address, search, slip, read_done,
               threshold):
        """Process one input sample; return the report and any angle."""
        block, low = self.null.step(i, q, threshold)
        if action == ACT_DELAY_FIRST:
            self.shift = max(0, msb(self.null.level >> 5) - 3)
        x, y = rotate(i, q, self.phase)
        self.phase = (self.phase + freq) & ((1 << PHASE_BITS) - 1)
        r_i = reduce(x, self.shift)
        r_q = reduce(y, self.shift)
        peak = False
        angle = None
        if action in (ACT_DELAY, ACT_DELAY_FIRST, ACT_DELAY_LAST):
            self.guard_ok = False
            metric = self.delay_line(r_i, r_q, action == ACT_DELAY_FIRST)
            if search and metric > self.best:
                self.best = metric
                self.best_re = self.gamma_re
                self.best_im = self.gamma_im
                peak = True
            if action == ACT_DELAY_LAST:
                angle = vector(self.best_re, self.best_im)
            if action == ACT_DELAY_LAST or not search:
                self.best = 0
        elif action == ACT_GUARD_CLEAR:
            self.gamma_re = 0
            self.gamma_im = 0
            self.guard_ok = False
        elif action == ACT_GUARD_COPY:
            if address == 1672:
                self.guard_ok = read_done
            if read_done:
                self.memory[address] = (r_i & 63) | (r_q & 63) << 6
        elif action in (ACT_USEFUL, ACT_USEFUL_LAST):
            if address >= 1672 and self.guard_ok:
                old = self.memory[address]
                g_i = wrap(old, 6)
                g_q = wrap(old >> 6, 6)
                self.gamma_re += g_i * r_i + g_q * r_q
                self.gamma_im += g_q * r_i - g_i * r_q
            self.memory[address] = ((x & 0x7FFFF) | (y & 0x7FFFF) << 19
                                    | int(slip) << 38)
            if action == ACT_USEFUL_LAST and self.guard_ok:
                angle = vector(self.gamma_re, self.gamma_im)
        return {"block": block, "low": low, "peak": peak, "angle": angle}
