#!/usr/bin/env python3
# =============================================================================
# grackler_model.py          Bit-exact reference model of Grackler-ECD
# =============================================================================

import math

MASK32 = 0xFFFF_FFFF
MASK34 = (1 << 34) - 1

COILS = 16
TONES = 4
TIMER_CYCLES = 26
DAC_DIVIDE = 8
SUM_WORDS = 128
FRAME_WORDS = 160
FRAME_BYTES = 640
ID_VALUE = 0x4752_4B31


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# -----------------------------------------------------------------------------
# Sine table
# -----------------------------------------------------------------------------

def quarter_table():
    return [int(math.floor(32767 * math.sin((i + 0.5) * math.pi / 2048) + 0.5))
            for i in range(1024)]


def table_sine(table, phase):
    quadrant = (phase >> 30) & 3
    index = (phase >> 20) & 1023
    if quadrant & 1:
        index = 1023 - index
    value = signed(table[index], 16)
    if quadrant & 2:
        value = signed(-value, 16)
    return value


def table_cosine(table, phase):
    return table_sine(table, (phase + (1 << 30)) & MASK32)


# -----------------------------------------------------------------------------
# Excitation
# -----------------------------------------------------------------------------

def dac_samples(table, increments, amplitudes, count):
    """DAC samples 0 to count-1 after a sync, as 14-bit signed values."""
    phases = [0] * TONES
    samples = []
    for _ in range(count):
        mix = sum(amplitudes[t] * table_sine(table, phases[t]) for t in range(TONES))
        samples.append(clamp((mix + (1 << 17)) >> 18, -8192, 8191))
        phases = [(phases[t] + increments[t]) & MASK32 for t in range(TONES)]
    return samples


# -----------------------------------------------------------------------------
# DAC code
# -----------------------------------------------------------------------------

DAC_OFFSET_BINARY = 1 << 5


def dac_code(sample, offset_binary):
    """dac_data for a 14-bit signed value, in two's complement or offset binary."""
    code = sample & 0x3FFF
    return code ^ 0x2000 if offset_binary else code


def first_load(cycle):
    """First DAC step whose output register load takes a CONTROL write that
    the core performs in `cycle`.

    Cycles are counted from the first cycle of step 0 after a restart, so the
    restart cycle is -1. CONTROL holds the new value from the cycle after the
    write, and the load of step j takes it at the edge that ends cycle 8j.
    """
    return max(0, (cycle + DAC_DIVIDE) // DAC_DIVIDE)


def dac_taken(samples, writes, offset_binary=False):
    """Codes that the DAC takes at the dac_clk rising edges of steps 1 on.

    Step 1 takes the zero that step 0 loads after the restart, and step n + 2
    takes sample n. writes holds (cycle, CONTROL value) pairs, and
    offset_binary is the code select before the first of them.
    """
    codes = []
    for step, value in enumerate([0] + list(samples)):
        select = offset_binary
        for cycle, control in sorted(writes):
            if first_load(cycle) <= step:
                select = bool(control & DAC_OFFSET_BINARY)
        codes.append(dac_code(value, select))
    return codes


# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------

def reference_phase(increment, tick):
    """Phase used at tick number `tick` after a sync (F[33:2])."""
    return ((13 * increment * tick) & MASK34) >> 2


def reference_pair(table, increment, tick):
    phase = reference_phase(increment, tick)
    return table_cosine(table, phase), table_sine(table, phase)


# -----------------------------------------------------------------------------
# Coil signal
# -----------------------------------------------------------------------------
# The testbench builds the same samples from the same integers, so every
# operation here stays in 32-bit unsigned or small signed arithmetic.

def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB_352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846C_A68B) & MASK32
    value ^= value >> 16
    return value


def noise(seed, coil, tick, bits):
    if bits == 0:
        return 0
    hashed = mix32(seed ^ ((tick << 4) & MASK32) ^ coil)
    return (hashed >> (32 - bits)) - (1 << (bits - 1))


def coil_sample(table, signal, increments, coil, tick):
    """ADC sample of one coil meant for tick `tick`.

    signal holds amplitude[coil][tone], phase[coil][tone], drift[coil],
    noise_bits, seed and mutes, a list of (coils, tones, first, end) where
    bit 4 of tones also mutes the noise.
    """
    muted = 0
    for coils, tones, first, end in signal["mutes"]:
        if (coils >> coil) & 1 and first <= tick < end:
            muted |= tones

    total = 0
    for t in range(TONES):
        amplitude = signal["amplitude"][coil][t]
        if amplitude == 0 or (muted >> t) & 1:
            continue
        phase = (signal["phase"][coil][t] + reference_phase(increments[t], tick)
                 + signal["drift"][coil] * tick) & MASK32
        total += (amplitude * table_sine(table, phase)) >> 15
    if not (muted >> 4) & 1:
        total += noise(signal["seed"], coil, tick & 0x0FFF_FFFF, signal["noise_bits"])
    return clamp(total, -32768, 32767)


def tick_samples(table, signal, increments, ticks):
    return [[coil_sample(table, signal, increments, coil, tick) for coil in range(COILS)]
            for tick in ticks]


# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

def window_sums(table, increments, samples, first_tick):
    """Window sums in frame order (8 coil + 2 tone + part).

    samples[k][coil] is the coil register contents at tick first_tick + k.
    """
    sums = [0] * SUM_WORDS
    for k, row in enumerate(samples):
        tick = first_tick + k
        for t in range(TONES):
            cosine, sine = reference_pair(table, increments[t], tick)
            for coil in range(COILS):
                x = row[coil]
                sums[8 * coil + 2 * t] += (x * cosine) >> 12
                sums[8 * coil + 2 * t + 1] += (x * sine) >> 12
    return [value & MASK32 for value in sums]


def frame_bytes(words):
    out = []
    for word in words:
        out.extend(((word >> 24) & 0xFF, (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF))
    return out


# -----------------------------------------------------------------------------
# Event counters
# -----------------------------------------------------------------------------

ADDR_SLIP_COUNT0 = 0x0011
ADDR_SLIP_COUNT1 = 0x0012
ADDR_DROP_COUNT = 0x0013
ADDR_FRAME_COUNT = 0x0014
COUNTER_ADDRESSES = (ADDR_SLIP_COUNT0, ADDR_SLIP_COUNT1, ADDR_DROP_COUNT, ADDR_FRAME_COUNT)


def kept_by_clear(event_cycle, clear_cycle):
    """Whether a counter clear performed in clear_cycle leaves an event of
    event_cycle counted.

    The event is added at the edge that ends event_cycle + 1 and the clear
    takes effect at the edge that ends clear_cycle. When both fall on the
    same edge the clear wins.
    """
    return event_cycle >= clear_cycle


class Counters:
    """SLIP_COUNT0, SLIP_COUNT1, DROP_COUNT and FRAME_COUNT at event granularity.

    A count of None is one that the scenario does not know, such as the slips
    and frames before the first sync. A register write of any value clears
    the counter it addresses.
    """

    def __init__(self, unknown=()):
        self.values = {address: None if address in unknown else 0 for address in COUNTER_ADDRESSES}
        self.adc_held = [False, False]
        self.frame_reset = False

    def held(self, address):
        if address in (ADDR_DROP_COUNT, ADDR_FRAME_COUNT):
            return self.frame_reset
        return self.adc_held[address - ADDR_SLIP_COUNT0]

    def count(self, address):
        if not self.held(address) and self.values[address] is not None:
            self.values[address] = (self.values[address] + 1) & MASK32

    def forget(self, address):
        self.values[address] = None

    def write(self, address, value):
        if address in self.values:
            self.values[address] = 0

    def control(self, value):
        """A CONTROL write, after the slips found before it have been counted."""
        self.adc_held = [bool(value & 1), bool(value & 2)]
        self.frame_reset = bool(value & 16)
        if self.frame_reset:
            self.values[ADDR_DROP_COUNT] = 0
            self.values[ADDR_FRAME_COUNT] = 0

    def registers(self):
        return dict(self.values)


# -----------------------------------------------------------------------------
# Calibration
# -----------------------------------------------------------------------------

def sat24(value):
    return clamp(value, -(1 << 23), (1 << 23) - 1)


def signed_length(value):
    return (value if value >= 0 else ~value).bit_length() + 1


def need(value):
    return max(0, signed_length(value) - 24)


def scale(word, shift):
    return sat24(signed(word, 32) >> shift)


def solve(moments, min_a):
    """Weights (W1r, W1i, W2r, W2i) and the pass flag of one coil."""
    a, br, bi, cr, ci, dr, di = moments
    ks = need(a)
    kp = max(need(cr), need(ci), need(dr), need(di))
    a_, br_, bi_ = a >> ks, br >> ks, bi >> ks
    cr_, ci_, dr_, di_ = cr >> kp, ci >> kp, dr >> kp, di >> kp

    det = a_ * a_ - br_ * br_ - bi_ * bi_
    numerators = [a_ * cr_ - br_ * dr_ - bi_ * di_,
                  a_ * ci_ - br_ * di_ + bi_ * dr_,
                  a_ * dr_ - br_ * cr_ + bi_ * ci_,
                  a_ * di_ - br_ * ci_ - bi_ * cr_]

    passed = a > 0 and a >= (1 << 16) * (min_a & MASK32) and 16 * det >= a_ * a_
    if det <= 0:
        return [0, 0, 0, 0], False

    e = signed_length(det) - 1
    dn = det << (24 - e) if e <= 24 else det >> (e - 24)
    r = ((1 << 46) - 1) // dn
    kn = max(need(n) for n in numerators)
    m = ks + e + 4 - kn - kp
    weights = []
    for n in numerators:
        product = (n >> kn) * r
        weights.append((product + (1 << (m - 1))) >> m if m > 0 else product << -m)
    in_range = all(-(1 << 23) <= w < (1 << 23) for w in weights)
    return weights, passed and in_range


def residual(weights, p, s):
    w1r, w1i, w2r, w2i = weights
    pr, pi = p
    sr, si = s
    fr = w1r * sr - w1i * si + w2r * sr + w2i * si
    fi = w1r * si + w1i * sr + w2i * sr - w2r * si
    return sat24(pr - ((fr + (1 << 17)) >> 18)), sat24(pi - ((fi + (1 << 17)) >> 18))


class Calibration:
    """Calibration engine at window granularity.

    start() and stop() are taken between the transfers of two stored windows,
    and window() can also take a start between two coils of its own.
    """

    def __init__(self):
        self.shift = 1
        self.min_a = 0
        self.primary = 0
        self.secondary = 0
        self.fail = 0
        self.fail_count = 0
        self.reset()

    def reset(self):
        self.valid = 0
        self.active = 0
        self.fail = 0
        self.fail_count = 0
        self.windows = 0
        self.accumulating = False
        self.solving = False
        self.begun = False
        self.moments = [[0] * 7 for _ in range(COILS)]
        self.sets = [[[0, 0, 0, 0], [0, 0, 0, 0]] for _ in range(COILS)]
        self.solved = [None] * COILS

    def start(self, cal_control, min_a):
        if self.solving:
            return
        self.accumulating = True
        self.begun = False
        self.windows = 0
        self.moments = [[0] * 7 for _ in range(COILS)]
        self.shift = min((cal_control >> 4) & 15, 8)
        self.primary = cal_control & 3
        self.secondary = (cal_control >> 2) & 3
        self.min_a = min_a & MASK32

    def stop(self):
        if not self.accumulating:
            return
        self.accumulating = False
        self.solving = True
        self.solved = [None] * COILS

    def status(self):
        return (int(self.accumulating) | (int(self.solving) << 1) | (int(self.fail != 0) << 2))

    def registers(self):
        return {0x10: self.status(), 0x15: self.fail, 0x16: self.fail_count,
                0x17: self.valid, 0x18: self.active, 0x19: self.windows}

    def apply(self):
        for coil in range(COILS):
            weights, passed = self.solved[coil]
            if passed:
                self.active ^= 1 << coil
                self.valid |= 1 << coil
            else:
                self.fail |= 1 << coil
                self.fail_count = (self.fail_count + 1) & MASK32
        self.solving = False

    def window(self, sums, start=None):
        """Residual words of one stored window.

        start is (coil, cal_control, min_a) for a start taken after the
        transfer of that coil. Later coils of the window take its scale shift
        and are not accumulated, because the accumulation begins at the next
        coil 0.
        """
        if self.solving and all(result is not None for result in self.solved):
            self.apply()
        if self.accumulating:
            self.begun = True
            self.windows += 1
        in_progress = self.accumulating
        words = []
        for coil in range(COILS):
            base = 8 * coil
            p = (scale(sums[base + 2 * self.primary], self.shift),
                 scale(sums[base + 2 * self.primary + 1], self.shift))
            s = (scale(sums[base + 2 * self.secondary], self.shift),
                 scale(sums[base + 2 * self.secondary + 1], self.shift))

            if self.valid >> coil & 1:
                active = (self.active >> coil) & 1
                rr, ri = residual(self.sets[coil][active], p, s)
            else:
                rr, ri = p
            words += [rr & MASK32, ri & MASK32]

            if self.accumulating and in_progress:
                sr, si = s
                pr, pi = p
                terms = [sr * sr + si * si, sr * sr - si * si, 2 * sr * si,
                         sr * pr + si * pi, sr * pi - si * pr,
                         sr * pr - si * pi, sr * pi + si * pr]
                self.moments[coil] = [m + t for m, t in zip(self.moments[coil], terms)]
            elif self.solving and self.solved[coil] is None:
                weights, passed = solve(self.moments[coil], self.min_a)
                inactive = 1 - ((self.active >> coil) & 1)
                self.sets[coil][inactive] = weights
                self.solved[coil] = (weights, passed)

            if start is not None and coil == start[0]:
                self.start(start[1], start[2])
                in_progress = False
        return words
