#!/usr/bin/env python3
# =============================================================================
# generate.py                Bench vectors from the reference model
# =============================================================================

import copy
import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import grackler_model as model  # noqa: E402

# -----------------------------------------------------------------------------
# File layout, as in tb/grackler_tb_pkg.sv
# -----------------------------------------------------------------------------

MAGIC = 0x4752_5643

HDR_WINDOW = 1
HDR_INC = 2
HDR_AMP = 6
HDR_NOISE_BITS = 10
HDR_SEED = 11
HDR_CAL_CONTROL = 12
HDR_CAL_MIN_A = 13
HDR_TABLE_STEP = 14
HDR_DAC_COUNT = 15
HDR_DAC_BASE = 16
HDR_FRAME_COUNT = 17
HDR_FRAME_BASE = 18
HDR_ROW_COUNT = 19
HDR_ROW_BASE = 20
HDR_ACTION_COUNT = 21
HDR_ACTION_BASE = 22
HDR_MUTE_COUNT = 23
HDR_MUTE_BASE = 24
HDR_STALL_MODE = 25
HDR_STALL_VALUE = 26
HDR_ADC_LAG = 27
HDR_CODE_BASE = 28
HDR_DRIFT = 40
HDR_SIGNAL_AMP = 64
HDR_SIGNAL_PHASE = 128
HEADER_WORDS = 192

# Actions: (kind, tick, a, b)
ACT_RESTART = 1        # a: ADC 1 lag in core cycles or -1, b: sync residue or -1
ACT_WRITE = 2          # performed between ticks tick-1 and tick
ACT_EXPECT = 3         # read starting at tick, a: address, b: value
ACT_SKIP = 4           # ADC a sends no word for tick
ACT_ADC_CLEAR = 5      # CONTROL a, first new word of the released ADC at tick, b: extra cycles
ACT_BUILD_WRITE = 6    # CONTROL a during the frame build after tick, at b percent of it
ACT_MEASURE = 7        # frame build time, from the frame after tick
ACT_FRAMES = 8         # wait until a frames have been checked
ACT_SNAPSHOT = 9       # read address a at tick and keep it
ACT_EXPECT_DELTA = 10  # read address a at tick, b more than its snapshot
ACT_SEND_WRITE = 11    # CONTROL a once the frame after tick starts to arrive
ACT_CHIP_RESET = 12    # rst_n low for a ns at tick, then the tables are loaded again
ACT_DAC = 13           # check the DAC samples after the last restart
ACT_EXPECT_RANGE = 14  # read starting at tick, a: address, b: lowest | highest << 16
ACT_ADC_SET = 15       # reset ADC a with edge 48 b core cycles after tick - 1
ACT_LATE_WRITE = 16    # write b to address a 200 cycles before the frame after tick starts
ACT_WRITE_AT = 17      # write b to address a[15:0] in the cycle a[31:16] (signed) after the tick cycle
ACT_WRITE_BUILD = 18   # the same, counted from the cycle of the first byte of the frame after tick
ACT_SWEEP_READ = 19    # read address a at tick, b: counted value | not counted value << 16
ACT_SWEEP_CHECK = 20   # the last b sweep reads of address a switch once, from counted to not
ACT_DAC_CODES = 21     # check the codes a to a + b - 1 of the code list, taken from step 1 on
ACT_SYNC_WRITE = 22    # as ACT_STEP_WRITE, counted from the next restart and sent beside its sync
ACT_STEP_WRITE = 23    # write b to address a[15:0] in the cycle a[31:16] (signed) from the start of DAC step 0

FLAG_RESIDUALS = 1 << 8
FLAG_OPTIONAL = 1 << 9

REG_CONTROL = 0x0001
REG_WINDOW = 0x0002
REG_TONE_AMP = 0x0008
REG_CAL_CONTROL = 0x000C
REG_CAL_MIN_A = 0x000D
REG_STATUS = 0x0010
REG_SLIP_COUNT0 = 0x0011
REG_SLIP_COUNT1 = 0x0012
REG_DROP_COUNT = 0x0013
REG_FRAME_COUNT = 0x0014
REG_CAL_FAIL = 0x0015
REG_CAL_FAIL_COUNT = 0x0016
REG_CAL_VALID = 0x0017
REG_CAL_ACTIVE = 0x0018
REG_CAL_WINDOWS = 0x0019

ADC0_RESET = 1
ADC1_RESET = 2
DEMOD_RESET = 4
CAL_RESET = 8
FRAME_RESET = 16

CAL_START = 1 << 8
CAL_STOP = 1 << 9

STALL_RANDOM = 1
STALL_POSITIONS = 2

# A frame build takes about 35 ticks after the window's last tick, and a
# solve adds up to 900 cycles of transfers, so register accesses that must
# not meet a build are placed 75 ticks into a window.
BUILD_TICKS = 75
BUILD_ESTIMATE = 35

# Core cycles of the counter clear sweeps, counted from the first byte of a
# frame (FRAME_COUNT) and from the last tick of a window refused while
# cal_reset is set (DROP_COUNT). A frame is complete 8 cycles before its first
# byte and the refusal comes 24 cycles after the tick, so each range holds the
# event's cycle and four on either side.
FRAME_SWEEP = range(-12, -3)
DROP_SWEEP = range(20, 29)

# CONTROL writes of the DAC code select, counted from the first cycle of step
# 0 after a restart. Each of the eight lands in another cycle of its step, and
# two writes are 72 steps apart, more than one SPI write.
SELECT_CYCLES = [8 * (66 + 72 * k) + k for k in range(8)]

# Core cycles counted from a window's last tick. The bank swaps at the end of
# cycle 18 (specification, section 7.2), and in sign-off the engine takes coil
# c of the window's frame in cycle 428 + 31 c.
SWAP_CYCLE = 18
TRANSFER_FIRST = 428
TRANSFER_SPACING = 31

# frame_reset is set on this tick of a window, after the frame of the window
# before has left the host port
RESET_TICK = 95

# Cycles of the CONTROL write that releases frame_reset, counted from the last
# tick of the window after the one waiting at step 0. In sign-off a write in
# cycle 15 has the waiting step 0 taken 2 cycles before the swap and its
# acknowledge fall on the newer step 0, writes from cycle 7 back leave a read
# of the older bank issued in the swap cycle, and a write in cycle 8 puts the
# acknowledge in the swap cycle.
RESTART_CLEARS = [15, 13, 14, 16, 17, 18, 7, 8, -150, -141]

# Starts taken after the transfer of a coil, as (coil, cycle of the start
# from that transfer, new scale shift), one window each
SHIFT_STARTS = [(0, 0, 2), (6, 1, 0), (11, 2, 1), (15, 3, 3)]

# Tones at multiples of 406.25 kHz (increments on the 2^27 grid) put the
# reference phases on multiples of 2^25, which read only 64 table entries, so
# most runs load just those. Their references are 0.1 turn apart per tick.
GRID_INCREMENTS = [1 << 27, 2 << 27, 3 << 27, 4 << 27]
GRID_STEP = 32
AMPLITUDES = [9000, 7000, 5000, 4000]


# -----------------------------------------------------------------------------
# Case file and scenario
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, increments=GRID_INCREMENTS, table_step=GRID_STEP, window=100, seed=1):
        self.name = name
        self.table = model.quarter_table()
        self.increments = list(increments)
        self.amplitudes = list(AMPLITUDES)
        self.window = window
        self.table_step = table_step
        self.cal_control = 0x0000_0010
        self.cal_min_a = 0
        self.min_a = 0
        self.stall_mode = 0
        self.stall_value = 0
        self.adc_lag = 7
        rng = random.Random(seed)
        self.signal = {
            "amplitude": [[rng.randrange(1500, 6000) for _ in range(4)] for _ in range(16)],
            "phase": [[rng.randrange(1 << 32) for _ in range(4)] for _ in range(16)],
            "drift": [rng.choice([-1, 1]) * rng.randrange(3_000_000, 6_000_000) for _ in range(16)],
            "noise_bits": 6,
            "seed": rng.randrange(1 << 32),
            "mutes": [],
        }
        self.rows = {}
        self.dac = []
        self.codes = []
        self.actions = []
        self.frames = []

        # Scenario state
        self.cal = model.Calibration()
        self.counters = model.Counters(unknown=(REG_SLIP_COUNT0, REG_SLIP_COUNT1, REG_FRAME_COUNT))
        self.control = 0
        self.first = 0
        self.zero = {}
        self.repeat = {}
        self.drops = 0
        self.stored = 0

    # Stimulus ---------------------------------------------------------------

    def sample_row(self, tick):
        if tick in self.rows:
            row = list(self.rows[tick])
        else:
            row = [model.coil_sample(self.table, self.signal, self.increments, coil, tick)
                   for coil in range(model.COILS)]
        for adc in (0, 1):
            if (adc, tick) in self.repeat:
                row[8 * adc:8 * adc + 8] = self.sample_row(tick - 1)[8 * adc:8 * adc + 8]
            if (adc, tick) in self.zero:
                row[8 * adc:8 * adc + 8] = [0] * 8
        return row

    # Scenario ---------------------------------------------------------------

    def action(self, kind, tick=0, a=0, b=0):
        self.actions.append((kind, tick, a, b))

    def restart(self, lag=-1, residue=-1):
        self.action(ACT_FRAMES, 0, len(self.frames))
        self.action(ACT_RESTART, 0, lag, residue)
        self.first = 0
        self.zero = {}
        self.repeat = {}
        self.drops = 0
        self.stored = 0

    def window_sums(self, first):
        rows = [self.sample_row(tick) for tick in range(first, first + self.window)]
        return model.window_sums(self.table, self.increments, rows, first)

    def store(self, sums, optional=False, start=None):
        self.frames.append(([sums + self.cal.window(sums, start)], optional))
        self.stored += 1
        if optional:
            self.counters.forget(REG_FRAME_COUNT)
        else:
            self.counters.count(REG_FRAME_COUNT)

    def windows(self, count):
        """Stores the next count windows and returns the last tick of the last."""
        for _ in range(count):
            self.store(self.window_sums(self.first))
            self.first += self.window
        return self.first - 1

    def skip_window(self):
        self.first += self.window

    def write(self, tick, address, value):
        self.action(ACT_WRITE, tick, address, value)
        self.register_write(address, value)

    def write_at(self, tick, cycles, address, value, kind=ACT_WRITE_AT, modelled=True):
        self.action(kind, tick, address | ((cycles & 0xFFFF) << 16), value)
        if modelled:
            self.register_write(address, value)

    def start_after(self, tick, cycles, coil, value):
        """A CAL_CONTROL start written in the cycle given as in write_at,
        which the engine takes after the transfer of coil. The model takes it
        in store(), with the window whose coils are transferred then, so the
        write is not modelled here."""
        assert value & CAL_START
        self.write_at(tick, cycles, REG_CAL_CONTROL, value, modelled=False)
        return (coil, value, self.min_a)

    def register_write(self, address, value):
        self.counters.write(address, value)
        if address == REG_CAL_CONTROL:
            if value & CAL_START:
                self.cal.start(value, self.min_a)
            elif value & CAL_STOP:
                self.cal.stop()
        elif address == REG_CAL_MIN_A:
            self.min_a = value
        elif address == REG_CONTROL:
            if value & CAL_RESET and not self.control & CAL_RESET:
                self.cal.reset()
            self.control = value
            self.counters.control(value)

    def step_write(self, cycle, address, value, kind=ACT_STEP_WRITE):
        self.action(kind, 0, address | ((cycle & 0xFFFF) << 16), value)
        self.register_write(address, value)

    def dac_codes(self, samples, writes, offset_binary):
        """Codes that the DAC takes after the last restart, with the code
        select given before and the CONTROL writes of writes."""
        codes = model.dac_taken(samples, writes, offset_binary)
        self.action(ACT_DAC_CODES, 0, len(self.codes), len(codes))
        self.codes += codes

    def expect(self, tick, address, value=None):
        if value is None:
            value = {**self.cal.registers(), **self.counters.registers()}[address]
        assert value is not None, (self.name, tick, address)
        self.action(ACT_EXPECT, tick, address, value)

    def skip(self, adc, tick):
        """ADC adc sends no word for tick, so that tick counts one slip."""
        self.action(ACT_SKIP, tick, adc)
        self.repeat[(adc, tick)] = True
        self.counters.count(REG_SLIP_COUNT0 + adc)

    def cal_registers(self, tick):
        """Reads every calibration register and returns the next free tick."""
        for address in (REG_STATUS, REG_CAL_FAIL, REG_CAL_FAIL_COUNT, REG_CAL_VALID,
                        REG_CAL_ACTIVE, REG_CAL_WINDOWS):
            self.expect(tick, address)
            tick += 25
        return tick + 25

    # Output -----------------------------------------------------------------

    def check_schedule(self):
        """Register accesses placed on ticks must not overlap on the SPI port.

        A write ends at its edge 48, 16 cycles before its tick, and starts
        about 19.6 ticks earlier. A read starts on its tick and lasts 23.3.
        """
        segments = [[]]
        for kind, tick, a, b in self.actions:
            busy = segments[-1]
            if kind == ACT_RESTART:
                segments.append([])
            elif kind == ACT_WRITE:
                busy.append((tick - 20.3, tick, (kind, tick, a, b)))
            elif kind in (ACT_WRITE_AT, ACT_WRITE_BUILD):
                edge = tick + model.signed(a >> 16, 16) / model.TIMER_CYCLES
                if kind == ACT_WRITE_BUILD:
                    edge += BUILD_ESTIMATE
                busy.append((edge - 19.6, edge + 0.7, (kind, tick, a, b)))
            elif kind == ACT_STEP_WRITE:
                # Tick 0 comes up to 25 cycles after step 0
                edge = model.signed(a >> 16, 16) / model.TIMER_CYCLES
                busy.append((edge - 20.6, edge + 0.7, (kind, tick, a, b)))
            elif kind in (ACT_EXPECT, ACT_SNAPSHOT, ACT_EXPECT_DELTA, ACT_EXPECT_RANGE, ACT_SWEEP_READ):
                busy.append((tick, tick + 23.5, (kind, tick, a, b)))
            elif kind == ACT_BUILD_WRITE:
                edge = tick + b / 100.0 * BUILD_ESTIMATE
                busy.append((edge - 19.6, edge + 0.7, (kind, tick, a, b)))
        for busy in segments:
            for k in range(1, len(busy)):
                assert busy[k][0] >= busy[k - 1][1], (self.name, busy[k - 1][2], busy[k][2])

    def write_file(self):
        self.check_schedule()
        words = [0] * HEADER_WORDS
        words[0] = MAGIC
        words[HDR_WINDOW] = self.window
        for t in range(4):
            words[HDR_INC + t] = self.increments[t]
            words[HDR_AMP + t] = self.amplitudes[t]
        words[HDR_NOISE_BITS] = self.signal["noise_bits"]
        words[HDR_SEED] = self.signal["seed"]
        words[HDR_CAL_CONTROL] = self.cal_control
        words[HDR_CAL_MIN_A] = self.cal_min_a
        words[HDR_TABLE_STEP] = self.table_step
        words[HDR_STALL_MODE] = self.stall_mode
        words[HDR_STALL_VALUE] = self.stall_value
        words[HDR_ADC_LAG] = self.adc_lag
        for coil in range(16):
            words[HDR_DRIFT + coil] = self.signal["drift"][coil] & model.MASK32
            for t in range(4):
                words[HDR_SIGNAL_AMP + 4 * coil + t] = self.signal["amplitude"][coil][t]
                words[HDR_SIGNAL_PHASE + 4 * coil + t] = self.signal["phase"][coil][t]

        words[HDR_ACTION_COUNT] = len(self.actions)
        words[HDR_ACTION_BASE] = len(words)
        for action in self.actions:
            words += [value & model.MASK32 for value in action]

        words[HDR_MUTE_COUNT] = len(self.signal["mutes"])
        words[HDR_MUTE_BASE] = len(words)
        for mute in self.signal["mutes"]:
            words += list(mute)

        words[HDR_ROW_COUNT] = len(self.rows)
        words[HDR_ROW_BASE] = len(words)
        for tick in sorted(self.rows):
            row = self.rows[tick]
            words.append(tick)
            words += [(row[2 * k] & 0xFFFF) | ((row[2 * k + 1] & 0xFFFF) << 16) for k in range(8)]

        words[HDR_DAC_COUNT] = len(self.dac)
        words[HDR_DAC_BASE] = len(words)
        words += [value & 0x3FFF for value in self.dac]

        words[HDR_CODE_BASE] = len(words)
        words += self.codes

        words[HDR_FRAME_COUNT] = len(self.frames)
        words[HDR_FRAME_BASE] = len(words)
        for candidates, optional in self.frames:
            words.append(len(candidates) | FLAG_RESIDUALS | (FLAG_OPTIONAL if optional else 0))
            for frame in candidates:
                words += [value & model.MASK32 for value in frame]

        path = os.path.join(HERE, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// Generated by tests/cases/generate.py from model/grackler_model.py."
                      " Do not edit.\n")
            for value in words:
                out.write("%08x\n" % value)


def write_table():
    path = os.path.join(HERE, "sine_table.hex")
    with open(path, "w") as out:
        out.write("// Generated by tests/cases/generate.py from model/grackler_model.py."
                  " Do not edit.\n")
        for value in model.quarter_table():
            out.write("%04x\n" % (value & 0xFFFF))


def calibrate(case, start_window, stop_window, control=0x0000_0014):
    """Starts during start_window and stops during stop_window.

    The windows before start_window are stored first. Windows start_window to
    stop_window - 1 are accumulated, stop_window holds the solve, and the
    weights apply from stop_window + 1. The stop window itself is left to the
    caller.
    """
    w = case.window
    assert case.first % w == 0 and case.first // w <= start_window
    case.windows(start_window - case.first // w)
    case.write(start_window * w + BUILD_TICKS, REG_CAL_CONTROL, control | CAL_START)
    case.windows(stop_window - start_window)
    case.write(stop_window * w + BUILD_TICKS, REG_CAL_CONTROL, control | CAL_STOP)


def active_weights(case):
    return [list(case.cal.sets[coil][(case.cal.active >> coil) & 1]) for coil in range(16)]


# -----------------------------------------------------------------------------
# Designed windows
# -----------------------------------------------------------------------------

def designed_window(case, first, targets, primary=0, secondary=1, seed=11):
    """Samples of one window whose sums hit the given (Pr, Pi, Sr, Si) exactly."""
    ticks = range(first, first + case.window)
    refs = np.array([[*model.reference_pair(case.table, case.increments[primary], tick),
                      *model.reference_pair(case.table, case.increments[secondary], tick)]
                     for tick in ticks], dtype=np.int64)
    target = np.array(targets, dtype=np.int64)
    gain = targets[0] * 4096 / float(np.sum(refs[:, 0].astype(float) ** 2) / 32767.0)
    x = np.clip(np.round(gain * refs[:, 0] / 32767.0), -32768, 32767).astype(np.int64)
    rng = np.random.default_rng(seed)
    steps = np.arange(-300, 301, dtype=np.int64)

    def terms(values):
        return (values[..., None] * refs[:, None, :]) >> 12 if values.ndim == 2 else (values[:, None] * refs) >> 12

    for _ in range(5000):
        error = target - terms(x).sum(axis=0)
        if not error.any():
            return [int(v) for v in x]

        # Every single-sample change, scored by the error left
        moved = np.clip(x[:, None] + steps[None, :], -32768, 32767)
        change = terms(moved) - terms(x)[:, None, :]
        cost = np.abs(error[None, None, :] - change).sum(axis=2)
        j, k = np.unravel_index(np.argmin(cost), cost.shape)
        if cost[j, k] < np.abs(error).sum():
            x[j] = moved[j, k]
        else:
            j = rng.integers(len(x))
            x[j] = np.clip(x[j] + rng.integers(-40, 41), -32768, 32767)
    raise RuntimeError("designed window did not converge")


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", seed=1)
    w = case.window
    case.stall_mode = STALL_RANDOM
    case.stall_value = 25
    case.restart()
    case.action(ACT_DAC)
    calibrate(case, 2, 8)
    case.windows(2)
    assert case.cal.valid == 0xFFFF
    case.expect(10 * w + BUILD_TICKS, REG_CAL_VALID)
    case.windows(6)
    case.cal_registers(16 * w + BUILD_TICKS)
    case.windows(2)
    case.dac = model.dac_samples(case.table, case.increments, case.amplitudes, 64)
    case.write_file()


def case_stall_positions():
    case = Case("stall_positions", seed=2)
    case.stall_mode = STALL_POSITIONS
    case.stall_value = 7
    case.restart()
    case.windows(3)

    # WINDOW is taken at the start of the next window
    case.write(3 * case.window + 40, REG_WINDOW, 151)
    case.windows(1)
    case.window = 151
    case.windows(4)
    case.window = 100
    case.write_file()


def case_adc_lag():
    case = Case("adc_lag", seed=3)
    for lag in range(26):
        case.restart(lag=lag)
        case.windows(1)
    case.write_file()


def case_sync_offsets():
    case = Case("sync_offsets", seed=4)
    case.amplitudes = [60000, 50000, 40000, 30000]
    case.dac = model.dac_samples(case.table, case.increments, case.amplitudes, 40)
    case.restart()
    case.windows(1)
    case.action(ACT_DAC)
    for residue in range(26):
        case.restart(residue=residue)
        case.windows(1)
        case.action(ACT_DAC)
    dac_select(case)
    case.write_file()


def dac_select(case):
    """CONTROL bit 5 written beside a restart and in each cycle of a step."""
    select = model.DAC_OFFSET_BINARY

    # In the cycle before the restart cycle and in the first cycle of step 0
    for cycle, value in ((-2, select), (0, 0)):
        before = case.control & select
        case.step_write(cycle, REG_CONTROL, value, kind=ACT_SYNC_WRITE)
        case.restart()
        case.windows(1)
        case.dac_codes(case.dac, [(cycle, value)], before)

    # In the restart cycle, then toggled by a write in each cycle of a step
    samples = model.dac_samples(case.table, case.increments, case.amplitudes, 600)
    before = case.control & select
    writes = [(-1, select)]
    case.step_write(-1, REG_CONTROL, select, kind=ACT_SYNC_WRITE)
    case.restart()
    for k, cycle in enumerate(SELECT_CYCLES):
        writes.append((cycle, select if k % 2 else 0))
        case.step_write(cycle, REG_CONTROL, writes[-1][1])
    case.dac_codes(samples, writes, before)
    case.windows(2)
    case.expect(2 * case.window + 10, REG_CONTROL, case.control)


def case_adc_reset():
    case = Case("adc_reset", seed=5)
    case.restart()
    case.action(ACT_SNAPSHOT, 40, REG_SLIP_COUNT0)
    case.action(ACT_SNAPSHOT, 65, REG_SLIP_COUNT1)

    # ADC 1 misses one word, so its capture register repeats
    case.action(ACT_SKIP, 130, 1)
    case.repeat[(1, 130)] = True

    # Each ADC reset reads zero from its set to the first new word
    for adc, first, last, extra in [(0, 210, 235, 0), (1, 310, 335, 2), (0, 411, 440, 1)]:
        bit = ADC0_RESET if adc == 0 else ADC1_RESET
        case.action(ACT_WRITE, first, REG_CONTROL, bit)
        case.action(ACT_ADC_CLEAR, last, 0, extra)
        for tick in range(first, last):
            case.zero[(adc, tick)] = True

    case.windows(6)

    # One slip for the missed word, one for the tick between release and word
    case.action(ACT_EXPECT_DELTA, 520, REG_SLIP_COUNT0, 2)
    case.action(ACT_EXPECT_DELTA, 545, REG_SLIP_COUNT1, 2)

    # An ADC reset set in each core cycle between two ticks, and released with
    # the first word starting in each core cycle after edge 48. The set acts
    # within seven cycles of its edge 48, and a word that starts within 16
    # cycles of the clearing edge 48 may or may not be taken, so those ticks
    # read either the word or zero.
    for step in range(26):
        adc = step % 2
        first = case.first + 10
        last = first + 30
        case.action(ACT_ADC_SET, first, adc, step)
        case.action(ACT_ADC_CLEAR, last, 0, step - 16)
        for tick in range(first + 1, last):
            case.zero[(adc, tick)] = True
        either = []
        if step >= 19:
            either.append(first)
        else:
            case.zero[(adc, first)] = True
        if step < 16:
            either.append(last)
        candidates = []
        for choice in range(1 << len(either)):
            for k, tick in enumerate(either):
                if (choice >> k) & 1:
                    case.zero[(adc, tick)] = True
                else:
                    case.zero.pop((adc, tick), None)
            sums = case.window_sums(case.first)
            candidates.append(sums)
        for tick in either:
            case.zero.pop((adc, tick), None)
        assert not case.cal.valid and not case.cal.accumulating
        case.frames.append(([sums + copy.deepcopy(case.cal).window(sums) for sums in candidates], False))
        case.cal.window(candidates[0])
        case.first += case.window

    slip_clears(case)
    case.write_file()


def slip_clears(case):
    """Write clears of SLIP_COUNT0 and SLIP_COUNT1 against slips on known ticks."""
    counters = case.counters
    base = case.first

    # Known counts from here on
    case.write(base + 20, REG_SLIP_COUNT0, 0xFFFF_FFFF)
    case.write(base + 45, REG_SLIP_COUNT1, 0)
    case.skip(1, base + 60)

    for adc in (0, 1):
        address = REG_SLIP_COUNT0 + adc
        other = REG_SLIP_COUNT1 - adc
        start = base + 100 + 600 * adc

        # Plain clear of two slips. The ADC source keeps one skipped slot at a
        # time, so a read separates the two skips.
        case.skip(adc, start + 10)
        case.expect(start + 30, other)
        case.skip(adc, start + 60)
        case.expect(start + 65, address)
        case.write(start + 110, address, 0x0000_0001 << (16 * adc))
        case.expect(start + 115, address)
        case.expect(start + 140, other)

        # A slip at a tick, with the clear performed in the cycle after the
        # tick (lost), in the tick cycle and in the cycle before (both kept)
        for k, cycles in enumerate((1, 0, -1)):
            tick = start + 190 + 50 * k
            case.action(ACT_SKIP, tick, adc)
            case.repeat[(adc, tick)] = True
            case.write_at(tick, cycles, address, 0xA5A5_0000 + 0x1111 * k)
            if model.kept_by_clear(0, cycles):
                counters.count(address)
            case.expect(tick + 5, address)

        # The hold is set in the tick cycle of a slip, which is still counted.
        # A clear while held keeps the count at 0 until the tick between
        # release and first word counts one slip.
        tick = start + 350
        last = start + 470
        case.skip(adc, tick)
        case.write_at(tick, 0, REG_CONTROL, ADC0_RESET << adc)
        for held in range(tick + 1, last):
            case.zero[(adc, held)] = True
        case.expect(tick + 5, address)
        case.write(tick + 60, address, 0xFFFF_FFFF)
        case.expect(tick + 65, address)
        case.action(ACT_ADC_CLEAR, last, 0, 0)
        case.control = 0
        counters.control(0)
        counters.count(address)
        case.expect(last + 10, address)
        case.expect(last + 35, other)

    case.windows(13)


def case_phase_500k():
    increments = [165_191_050, 0x1234_567B, 0x2F0E_D0C9, 0x0A3D_70A5]
    case = Case("phase_500k", increments, 1, window=4096, seed=6)
    case.dac = model.dac_samples(case.table, case.increments, case.amplitudes, 200)
    case.restart()
    case.action(ACT_DAC)
    case.windows(2)
    case.write_file()


def case_unit_resets():
    case = Case("unit_resets", seed=7)
    w = case.window
    case.restart()

    # Residuals equal p before any solve
    calibrate(case, 2, 8)
    case.windows(2)
    assert case.cal.valid == 0xFFFF
    case.expect(10 * w + BUILD_TICKS, REG_CAL_VALID)

    # cal_reset alone, away from any frame build
    case.windows(1)
    case.write(11 * w + BUILD_TICKS, REG_CONTROL, CAL_RESET)
    case.write(12 * w, REG_CONTROL, 0)
    case.windows(2)
    assert case.cal.valid == 0
    case.expect(13 * w + BUILD_TICKS, REG_CAL_VALID)

    # Valid weights again, then the build time with an idle host
    calibrate(case, 14, 18)
    case.windows(2)
    assert case.cal.valid == 0xFFFF
    case.action(ACT_MEASURE, case.first - 1)
    case.windows(1)
    case.action(ACT_SNAPSHOT, case.first - 60, REG_SLIP_COUNT0)
    case.action(ACT_SNAPSHOT, case.first - 35, REG_SLIP_COUNT1)

    # FRAME_COUNT cleared in each cycle around a frame's completion, each
    # time read after the frame has left the host port
    for k, cycles in enumerate(FRAME_SWEEP):
        last = case.windows(1)
        case.write_at(last, cycles, REG_FRAME_COUNT, model.mix32(k), kind=ACT_WRITE_BUILD)
        case.action(ACT_SWEEP_READ, last + 87, REG_FRAME_COUNT, 1)
    case.action(ACT_SWEEP_CHECK, 0, REG_FRAME_COUNT, len(FRAME_SWEEP))
    case.windows(1)

    # Demodulation resets during a frame build drop it and restart the window
    for percent in (0, 35, 70, 100):
        last = case.first + w - 1
        case.action(ACT_BUILD_WRITE, last, DEMOD_RESET, percent)
        case.counters.count(REG_DROP_COUNT)
        case.action(ACT_WRITE, last + 80, REG_CONTROL, 0)
        case.first = last + 80
        case.windows(1)
    case.expect(case.first + 40, REG_DROP_COUNT, 4)

    # Calibration resets during a frame build drop it and clear the weights
    for percent in (0, 35, 70, 100):
        last = case.first + w - 1
        case.action(ACT_BUILD_WRITE, last, CAL_RESET, percent)
        case.cal.reset()
        case.counters.count(REG_DROP_COUNT)
        case.action(ACT_WRITE, last + 85, REG_CONTROL, 0)
        case.first += w
        case.windows(1)
    case.expect(case.first + 40, REG_DROP_COUNT, 8)
    case.expect(case.first + 65, REG_CAL_VALID)

    # Plain clears of FRAME_COUNT and of DROP_COUNT, each leaving the other
    first = case.first
    case.expect(first + 90, REG_FRAME_COUNT)
    case.windows(1)
    case.write(first + 196, REG_FRAME_COUNT, 0x8000_0000)
    case.expect(first + 200, REG_FRAME_COUNT)
    case.expect(first + 225, REG_DROP_COUNT)
    case.windows(1)
    case.write(first + 270, REG_DROP_COUNT, 0xFFFF_FFFF)
    case.expect(first + 275, REG_DROP_COUNT)
    case.expect(first + 300, REG_FRAME_COUNT)
    case.windows(1)

    # DROP_COUNT cleared in each cycle around the refusal of a window whose
    # readout starts while cal_reset is set
    case.write(first + 345, REG_CONTROL, CAL_RESET)
    for k, cycles in enumerate(DROP_SWEEP):
        last = case.first + w - 1
        case.skip_window()
        case.counters.count(REG_DROP_COUNT)
        case.write_at(last, cycles, REG_DROP_COUNT, 0x0101_0101 * k)
        case.action(ACT_SWEEP_READ, last + 30, REG_DROP_COUNT, 1)
    case.action(ACT_SWEEP_CHECK, 0, REG_DROP_COUNT, len(DROP_SWEEP))
    case.write(last + 76, REG_CONTROL, 0)
    case.action(ACT_EXPECT_DELTA, last + 80, REG_SLIP_COUNT0, 0)
    case.action(ACT_EXPECT_DELTA, last + 105, REG_SLIP_COUNT1, 0)

    # frame_reset while a frame is on the port, held over two window ends.
    # Whether a window that ends while frame_reset is set is still sent after
    # the release is left open, so those frames are optional.
    last = case.windows(1)
    case.frames.pop()
    case.action(ACT_SEND_WRITE, last, FRAME_RESET)
    case.counters.control(FRAME_RESET)
    case.write(last + 100, REG_DROP_COUNT, 0x0000_FFFF)
    case.write(last + 130, REG_FRAME_COUNT, 0xFFFF_0000)
    case.expect(last + 135, REG_DROP_COUNT)
    case.expect(last + 160, REG_FRAME_COUNT)
    case.write(last + 1 + 2 * w + 50, REG_CONTROL, 0)
    assert case.cal.valid == 0 and not case.cal.accumulating
    for _ in range(2):
        case.store(case.window_sums(case.first), optional=True)
        case.first += w
    case.windows(2)
    case.expect(case.first + 40, REG_DROP_COUNT, 0)
    case.action(ACT_EXPECT_RANGE, case.first + 65, REG_FRAME_COUNT, 2 | (4 << 16))

    # rst_n while a frame is on the port, then the tables are loaded again
    last = case.windows(1)
    case.frames.pop()
    case.action(ACT_FRAMES, 0, len(case.frames))
    case.action(ACT_CHIP_RESET, last, 100, 1)
    case.cal = model.Calibration()
    case.counters = model.Counters(unknown=(REG_SLIP_COUNT0, REG_SLIP_COUNT1, REG_FRAME_COUNT))
    case.restart()
    case.windows(2)
    case.expect(2 * w + BUILD_TICKS, REG_CAL_VALID, 0)
    case.write_file()


def case_cal_partial():
    case = Case("cal_partial", seed=8)
    w = case.window

    # Coil 5 is disconnected for the second accumulation and its solve
    case.signal["mutes"].append((1 << 5, 0x1F, 6 * w, 12 * w))
    case.restart()

    calibrate(case, 1, 5)
    case.windows(2)
    assert case.cal.valid == 0xFFFF and case.cal.fail == 0

    calibrate(case, 7, 11)
    case.windows(2)
    assert case.cal.fail == 1 << 5 and case.cal.valid == 0xFFFF
    assert case.cal.active == 1 << 5

    # Coil 5 back on its old weights
    case.windows(2)
    tick = case.cal_registers(13 * w + BUILD_TICKS)
    case.write(tick, REG_CAL_FAIL, 1 << 5)
    case.cal.fail &= ~(1 << 5)
    case.expect(tick + 25, REG_CAL_FAIL)
    case.expect(tick + 50, REG_STATUS)
    case.windows(3)

    # A stop inside the coil transfers of a window lets that window be
    # accumulated, and a start while solving is ignored
    case.action(ACT_MEASURE, case.first - 1)
    start = case.first // w + 1
    case.windows(1)
    case.write(start * w + BUILD_TICKS, REG_CAL_CONTROL, 0x0000_0014 | CAL_START)
    case.windows(4)
    last = case.windows(1)
    case.action(ACT_LATE_WRITE, last, REG_CAL_CONTROL, 0x0000_0014 | CAL_STOP)
    case.cal.stop()
    case.windows(1)
    assert case.cal.solving
    case.write((start + 6) * w + BUILD_TICKS, REG_CAL_CONTROL, 0x0000_0014 | CAL_START)
    assert not case.cal.accumulating
    case.windows(2)
    assert case.cal.valid == 0xFFFF and case.cal.windows == 5 and not case.cal.solving
    case.cal_registers((start + 8) * w + BUILD_TICKS)
    case.windows(3)
    case.write_file()


def case_cal_degenerate():
    case = Case("cal_degenerate", seed=9)
    w = case.window
    case.cal_min_a = case.min_a = 1 << 20
    case.signal["mutes"].append((0xFFFF, 0x2, 13 * w, 19 * w))
    case.restart()

    # Valid weights to keep
    calibrate(case, 1, 5)
    case.windows(2)
    assert case.cal.valid == 0xFFFF
    kept = active_weights(case)

    # Accumulation over one window
    calibrate(case, 7, 8)
    case.windows(2)
    assert case.cal.fail == 0xFFFF and case.cal.fail_count == 16
    tick = case.cal_registers(10 * w + BUILD_TICKS)
    case.windows(2)
    case.write(tick, REG_CAL_FAIL, 0xFFFF)
    case.cal.fail = 0

    # No secondary tone
    case.write(tick + 25, REG_TONE_AMP + 1, 0)
    calibrate(case, 13, 17)
    case.windows(2)
    assert case.cal.fail == 0xFFFF and case.cal.fail_count == 32
    case.expect(19 * w + BUILD_TICKS, REG_CAL_FAIL_COUNT)

    # S = 1 then S = j, with P = 2^22, at scale shift 0 and no level limit
    case.write(20 * w + 20, REG_CAL_FAIL, 0xFFFF)
    case.write(20 * w + 45, REG_CAL_MIN_A, 0)
    case.windows(1)
    case.cal.fail = 0
    for k, targets in ((20, (1 << 22, 0, 1, 0)), (21, (1 << 22, 0, 0, 1))):
        row = designed_window(case, k * w, targets, seed=k)
        for tick in range(w):
            case.rows[k * w + tick] = [row[tick]] * 16
    calibrate(case, 20, 22, control=0x0000_0004)
    case.windows(2)
    assert case.cal.fail == 0xFFFF and case.cal.fail_count == 48
    assert active_weights(case) == kept
    case.cal_registers(24 * w + BUILD_TICKS)
    case.windows(2)

    # S = 1 then S = j again, with p = 5 and p = 3 at scale shift 8. The solve
    # passes with a det of 4, so the length of a det far below 24 bits sets
    # the new weights.
    case.write(26 * w + 50, REG_CAL_FAIL, 0xFFFF)
    case.cal.fail = 0
    for k, targets in ((26, (5 << 8, 0, 1 << 8, 0)), (27, (3 << 8, 0, 0, 1 << 8))):
        row = designed_window(case, k * w, targets, seed=k)
        for tick in range(w):
            case.rows[k * w + tick] = [row[tick]] * 16
    calibrate(case, 26, 28, control=0x0000_0084)
    case.windows(2)
    assert case.cal.valid == 0xFFFF and case.cal.fail == 0 and case.cal.fail_count == 48
    assert active_weights(case) != kept
    tick = case.cal_registers(30 * w + BUILD_TICKS)
    case.windows(2)

    # CAL_FAIL_COUNT ignores a write, and a counter clear leaves it alone
    case.write(tick + 20, REG_CAL_FAIL_COUNT, 0xFFFF_FFFF)
    case.write(tick + 45, REG_SLIP_COUNT0, 0x0000_0030)
    case.expect(tick + 50, REG_CAL_FAIL_COUNT)
    case.expect(tick + 75, REG_SLIP_COUNT0)
    case.windows(2)
    case.write_file()


def readout_restart_episode(case, cycle):
    """frame_reset set late in window A, so its readout waits at step 0, and
    cleared by a write performed in the given core cycle counted from the
    last tick of window B. A is never sent, and B is sent whole."""
    w = case.window
    case.write(case.first + RESET_TICK, REG_CONTROL, FRAME_RESET)
    case.skip_window()
    last = case.first + w - 1
    case.write_at(last, cycle, REG_CONTROL, 0)

    # A released before the swap of B is discarded and counted once, and B
    # replaces it without a count when the release comes later. How soon
    # after the release the waiting step 0 is taken is not specified, so a
    # release in the cycle before the swap cycle or in it may give either.
    release = cycle + 1 - SWAP_CYCLE
    if release <= -2:
        case.counters.count(REG_DROP_COUNT)
    elif release <= 0:
        case.counters.forget(REG_DROP_COUNT)
    case.windows(1)
    if case.counters.registers()[REG_DROP_COUNT] is None:
        case.action(ACT_EXPECT_RANGE, case.first + 40, REG_DROP_COUNT, 0 | (1 << 16))
    else:
        case.expect(case.first + 40, REG_DROP_COUNT)


def case_readout_restart():
    case = Case("readout_restart", seed=13)
    w = case.window
    case.restart()
    case.windows(1)
    for cycle in RESTART_CLEARS:
        readout_restart_episode(case, cycle)

    # DROP_COUNT must read 0 at the end of the run
    case.windows(2)
    case.write(case.first - w + 70, REG_DROP_COUNT, 0xFFFF_FFFF)
    case.expect(case.first - w + 75, REG_DROP_COUNT)
    case.write_file()


def case_cal_shift_start():
    case = Case("cal_shift_start", seed=14)
    w = case.window
    case.restart()
    calibrate(case, 1, 5)
    case.windows(2)
    assert case.cal.valid == 0xFFFF

    # Starts inside the coil transfers of a window
    for coil, delay, shift in SHIFT_STARTS:
        value = 0x0000_0004 | (shift << 4) | CAL_START
        last = case.first + w - 1
        cycle = TRANSFER_FIRST + TRANSFER_SPACING * coil + delay - 1
        start = case.start_after(last, cycle, coil, value)
        case.store(case.window_sums(case.first), start=start)
        case.first += w

    # Accumulation from the coil 0 after the last start
    case.windows(1)
    case.cal_registers(case.first - 60)
    case.windows(2)
    case.write_file()


def case_spi(name):
    case = Case(name, seed=10)
    case.write_file()


def case_chip_reset():
    case = Case("chip_reset", seed=12)
    case.restart()
    case.windows(2)
    case.expect(2 * case.window + BUILD_TICKS, REG_CAL_VALID, 0)
    case.write_file()


def main():
    write_table()
    case_workload()
    case_stall_positions()
    case_adc_lag()
    case_sync_offsets()
    case_adc_reset()
    case_phase_500k()
    case_unit_resets()
    case_cal_partial()
    case_cal_degenerate()
    case_spi("spi_cs_release")
    case_spi("spi_read")
    case_chip_reset()
    case_readout_restart()
    case_cal_shift_start()


if __name__ == "__main__":
    main()
