"""Bit-accurate reference model of the Promontory-ARX receive chain."""

import math

import numpy as np

CHANNELS = 16
SAMPLE_CYCLES = 460
BUFFER_WORDS = 512

WINDOW_START = -295
WINDOW_LENGTH = 256
NEWEST_READ = -9
OLDEST_READ = -327
ANCHOR_SPACING = 128
FIRST_ANCHOR = 384
APPLY_OFFSET = 112
FIRST_STROBE = 74
ON_TIME_OFFSET = -40
MID_OFFSET = -42

# Pass overhead covers the four cycles the sweep waits after the last pair and the
# partition's busy handshake. The stall allowance covers detector and writer cycles on
# the buffer ports, which take about one cycle in 230.
PASS_OVERHEAD = 8
STALL_ALLOWANCE = 1.01
APPLY_MARGIN = 8


class ModelError(Exception):
    pass


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


SINE_TABLE = [round_half_away(2047 * math.sin(2 * math.pi * j / 256)) for j in range(256)]


class Config:
    def __init__(self, ref_channel=0, phase_step=0, mf_shift=0, out_shift=0, kp_shift=0,
                 ki_shift=0, taps=None, soft_reset=0, reserved_low=0, reserved_high=0):
        self.soft_reset = soft_reset
        self.reserved_low = reserved_low
        self.ref_channel = ref_channel
        self.phase_step = phase_step
        self.mf_shift = mf_shift
        self.out_shift = out_shift
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.reserved_high = reserved_high
        self.taps = list(taps) if taps is not None else [0] * 16

    def to_bits(self):
        bits = self.soft_reset & 1
        bits |= (self.reserved_low & 0x7) << 1
        bits |= (self.ref_channel & 0xF) << 4
        bits |= (self.phase_step & 0xFFFFFF) << 8
        bits |= (self.mf_shift & 0xF) << 32
        bits |= (self.out_shift & 0x1F) << 36
        bits |= (self.kp_shift & 0xF) << 41
        bits |= (self.ki_shift & 0xF) << 45
        bits |= (self.reserved_high & 0x7FFF) << 49
        for k, tap in enumerate(self.taps):
            bits |= (tap & 0x3FF) << (64 + 10 * k)
        return bits

    @classmethod
    def from_bits(cls, bits):
        taps = [wrap(bits >> (64 + 10 * k), 10) for k in range(16)]
        return cls(ref_channel=(bits >> 4) & 0xF,
                   phase_step=(bits >> 8) & 0xFFFFFF,
                   mf_shift=(bits >> 32) & 0xF,
                   out_shift=(bits >> 36) & 0x1F,
                   kp_shift=(bits >> 41) & 0xF,
                   ki_shift=(bits >> 45) & 0xF,
                   taps=taps,
                   soft_reset=bits & 1,
                   reserved_low=(bits >> 1) & 0x7,
                   reserved_high=(bits >> 49) & 0x7FFF)

    def to_hex(self):
        return "%064x" % self.to_bits()

    @classmethod
    def from_hex(cls, text):
        return cls.from_bits(int(text.strip(), 16))


def lag_bases(lanes):
    if not 6 <= lanes <= 10:
        raise ModelError("LANES must be 6 to 10, got %d" % lanes)
    passes = -(-64 // lanes)
    bases = [-32 + p * lanes for p in range(passes - 1)]
    bases.append(32 - lanes)
    return bases


def sweep_cycles_estimate(lanes):
    pairs = 255 + lanes + PASS_OVERHEAD
    return int((CHANNELS - 1) * len(lag_bases(lanes)) * pairs * STALL_ALLOWANCE)


class Receiver:
    def __init__(self, config, lanes=8, sample_cycles=SAMPLE_CYCLES):
        self.config = config
        self.lanes = lanes
        self.bases = lag_bases(lanes)
        self.sample_cycles = sample_cycles
        self.sweep_samples = -(-sweep_cycles_estimate(lanes) // sample_cycles)
        if self.sweep_samples > APPLY_OFFSET - APPLY_MARGIN:
            raise ModelError("a sweep at %d lanes may not finish before its apply strobe"
                             % lanes)
        self.changes = {}
        self.reset()

    # A configuration loaded by the ring while samples stream is swapped in here once
    # the given number of buffer samples is written, so a change at an anchor's count is
    # first taken by that anchor's sweep. The frame must reach the core before then.
    def change_config(self, written, config):
        self.changes[written] = config

    # Memory clear: every register and macro word starts at zero
    def reset(self):
        self.inside = False
        self.expected = 0
        self.instant_words = [0] * CHANNELS
        self.drop_count = 0
        self.tag_events = []

        self.instant = 0
        self.phase = 0
        self.integrators = [[[0, 0, 0], [0, 0, 0]] for _ in range(CHANNELS)]
        self.combs = [[[0, 0, 0], [0, 0, 0]] for _ in range(CHANNELS)]
        self.history = [[] for _ in range(CHANNELS)]

        self.written = 0
        self.buffer_i = np.zeros((CHANNELS, 1024), dtype=np.int64)
        self.buffer_q = np.zeros((CHANNELS, 1024), dtype=np.int64)

        self.pending = None
        self.sweeps = []
        self.newest_read = None
        self.oldest_read = None

        self.acc = 0
        self.step = 16384
        self.integral = 0
        self.delays = [0] * CHANNELS
        self.previous = [(0, 0)] * CHANNELS
        self.signal = [0] * CHANNELS
        self.noise = [0] * CHANNELS
        self.weights = [0] * CHANNELS
        self.dropped_since_record = False

        self.sequence = 0
        self.records = []
        self.host = []

    # ADC tag check
    def push(self, tag, sample):
        sample = wrap(sample, 16)
        if self.inside:
            if tag == self.expected:
                self._take(sample)
                return
            self.tag_events.append((self.instant, self.expected, tag))
            while self.inside:
                self._take(0)
        if tag == 0:
            self.inside = True
            self.expected = 0
            self._take(sample)
        else:
            self.drop_count = min(4095, self.drop_count + 1)

    def run(self, words):
        for tag, sample in words:
            self.push(tag, sample)
        return self.host

    def _take(self, sample):
        self.instant_words[self.expected] = sample
        self.expected += 1
        if self.expected == CHANNELS:
            self.inside = False
            self.expected = 0
            self._process_instant(self.instant_words)

    # Mixer and decimator
    def _process_instant(self, samples):
        n = self.instant
        self.instant += 1
        index = self.phase >> 16
        self.phase = (self.phase + self.config.phase_step) % (1 << 24)
        sine = SINE_TABLE[index]
        cosine = SINE_TABLE[(index + 64) % 256]
        decimating = n % 4 == 3
        outputs = []
        for channel in range(CHANNELS):
            x = samples[channel]
            mixed = ((x * cosine + 2048) >> 12, (x * -sine + 2048) >> 12)
            pair = []
            for part in range(2):
                stage = self.integrators[channel][part]
                stage[0] = wrap(stage[0] + mixed[part], 21)
                stage[1] = wrap(stage[1] + stage[0], 21)
                stage[2] = wrap(stage[2] + stage[1], 21)
                if decimating:
                    delay = self.combs[channel][part]
                    c1 = wrap(stage[2] - delay[0], 21)
                    delay[0] = stage[2]
                    c2 = wrap(c1 - delay[1], 21)
                    delay[1] = c1
                    c3 = wrap(c2 - delay[2], 21)
                    delay[2] = c2
                    pair.append(c3 >> 5)
            outputs.append(pair)
        if decimating:
            self._filter(outputs)

    # Matched filter
    def _filter(self, decimated):
        shift = 8 + self.config.mf_shift
        taps = self.config.taps
        m = self.written
        if m >= self.buffer_i.shape[1]:
            self.buffer_i = np.concatenate([self.buffer_i, np.zeros_like(self.buffer_i)], axis=1)
            self.buffer_q = np.concatenate([self.buffer_q, np.zeros_like(self.buffer_q)], axis=1)
        for channel in range(CHANNELS):
            history = self.history[channel]
            history.insert(0, decimated[channel])
            del history[16:]
            total_i = 0
            total_q = 0
            for k, (value_i, value_q) in enumerate(history):
                total_i += taps[k] * value_i
                total_q += taps[k] * value_q
            self.buffer_i[channel, m] = saturate((total_i + (1 << (shift - 1))) >> shift, 8)
            self.buffer_q[channel, m] = saturate((total_q + (1 << (shift - 1))) >> shift, 8)
        self.written = m + 1
        self._sample_completed(m)

    # Sample completion: anchor, then strobe
    def _sample_completed(self, n):
        written = n + 1
        if written in self.changes:
            self.config = self.changes[written]
        if written % ANCHOR_SPACING == 0 and written >= FIRST_ANCHOR:
            self._sweep(written)

        total = self.acc + self.step
        self.acc = total % (1 << 16)
        if total >= 1 << 16 and n >= FIRST_STROBE:
            self._strobe(n)

    def _read(self, channel, index, limit_low, limit_high):
        if not limit_low <= index <= limit_high:
            raise ModelError("read of sample %d outside %d..%d" % (index, limit_low, limit_high))
        if index < 0 or index >= self.written:
            raise ModelError("read of unwritten sample %d (written %d)" % (index, self.written))
        return int(self.buffer_i[channel, index]), int(self.buffer_q[channel, index])

    # Delay sweep
    def _sweep(self, anchor):
        if self.pending is not None:
            raise ModelError("anchor %d met an unapplied delay set" % anchor)
        start = anchor + WINDOW_START
        low = anchor + OLDEST_READ
        high = anchor + NEWEST_READ
        if start < 0 or low < 0:
            raise ModelError("anchor %d reaches before the clear" % anchor)
        ref = self.config.ref_channel
        lanes = self.lanes
        reads = []

        ref_i = self.buffer_i[ref, start:start + WINDOW_LENGTH]
        ref_q = self.buffer_q[ref, start:start + WINDOW_LENGTH]
        reads += [start, start + WINDOW_LENGTH - 1]
        found = [0] * CHANNELS
        peaks = [0] * CHANNELS
        for channel in range(CHANNELS):
            if channel == ref:
                continue
            best_metric = -1
            best_lag = 0
            for base in self.bases:
                first = start + base
                last = first + 254 + lanes
                reads += [first, last]
                test_i = self.buffer_i[channel, first:last + 1]
                test_q = self.buffer_q[channel, first:last + 1]
                for lane in range(lanes):
                    part_i = test_i[lane:lane + WINDOW_LENGTH]
                    part_q = test_q[lane:lane + WINDOW_LENGTH]
                    real = int(np.dot(ref_i, part_i) + np.dot(ref_q, part_q))
                    imag = int(np.dot(ref_q, part_i) - np.dot(ref_i, part_q))
                    metric = abs(real) + abs(imag)
                    if metric > best_metric:
                        best_metric = metric
                        best_lag = base + lane
            found[channel] = best_lag
            peaks[channel] = min(65535, best_metric >> 9)

        for index in reads:
            if not low <= index <= high:
                raise ModelError("sweep at anchor %d reads sample %d" % (anchor, index))
            if index >= self.written:
                raise ModelError("sweep at anchor %d reads unwritten sample %d" % (anchor, index))
            if index <= anchor + APPLY_OFFSET - BUFFER_WORDS:
                raise ModelError("sweep at anchor %d reads overwritten sample %d" % (anchor, index))
        newest = max(reads) - anchor
        oldest = min(reads) - anchor
        if self.newest_read is not None:
            newest = max(newest, self.newest_read)
            oldest = min(oldest, self.oldest_read)
        self.newest_read = newest
        self.oldest_read = oldest

        sweep = {"anchor": anchor, "delays": found, "peaks": peaks,
                 "finish": anchor + self.sweep_samples, "applied_at": None}
        self.sweeps.append(sweep)
        self.pending = sweep

    # Detector, SNR estimator and timing loop
    def _strobe(self, s):
        applied = False
        changed = [False] * CHANNELS
        pending = self.pending
        if pending is not None and s >= pending["anchor"] + APPLY_OFFSET:
            if s < pending["finish"] + APPLY_MARGIN:
                raise ModelError("sweep at anchor %d is too close to its apply strobe %d"
                                 % (pending["anchor"], s))
            changed = [new != old for new, old in zip(pending["delays"], self.delays)]
            self.delays = list(pending["delays"])
            pending["applied_at"] = s
            self.pending = None
            applied = True

        sum_re = 0
        sum_im = 0
        error = 0
        products = []
        for channel in range(CHANNELS):
            delay = self.delays[channel]
            cur_i, cur_q = self._read(channel, s + ON_TIME_OFFSET + delay, s - 72, s - 9)
            mid_i, mid_q = self._read(channel, s + MID_OFFSET + delay, s - 74, s - 11)
            prev_i, prev_q = self.previous[channel]
            re = cur_i * prev_i + cur_q * prev_q
            im = cur_q * prev_i - cur_i * prev_q
            e = (prev_i - cur_i) * mid_i + (prev_q - cur_q) * mid_q
            weight = 0 if changed[channel] else self.weights[channel]
            sum_re += weight * re
            sum_im += weight * im
            error += weight * e
            products.append((re, im))
            self.previous[channel] = (cur_i, cur_q)

        for channel in range(CHANNELS):
            if changed[channel]:
                continue
            re, im = products[channel]
            magnitude = abs(re) + abs(im)
            quadrature = min(abs(re), abs(im))
            self.signal[channel] += (magnitude - self.signal[channel]) >> 4
            self.noise[channel] += (quadrature - self.noise[channel]) >> 4
            level = max(0, self.signal[channel] - 2 * self.noise[channel]) >> 8
            self.weights[channel] = min(255, level)

        config = self.config
        soft_i = saturate(sum_re >> config.out_shift, 8)
        soft_q = saturate(sum_im >> config.out_shift, 8)
        self.integral = max(-4096, min(4095, self.integral + (error >> (14 + config.ki_shift))))
        raw = (error >> (10 + config.kp_shift)) + self.integral
        control = max(-4096, min(4095, raw))
        clamped = control != raw
        self.step = 16384 - control

        flags = int(applied) | (int(self.dropped_since_record) << 1) | (int(clamped) << 2)
        self.dropped_since_record = False
        self.records.append({"index": len(self.records), "strobe": s, "soft_i": soft_i,
                             "soft_q": soft_q, "flags": flags, "error": error,
                             "control": control, "delays": list(self.delays)})
        self.host.append((1, self.sequence))
        self.host.append((0, soft_i & 0xFF))
        self.host.append((0, soft_q & 0xFF))
        self.host.append((0, flags))
        self.sequence = (self.sequence + 1) % 128
        if applied:
            self.host.append((1, 0x80))
            for delay in self.delays:
                self.host.append((0, delay & 0xFF))


def run_words(config, words, lanes=8):
    receiver = Receiver(config, lanes)
    receiver.run(words)
    return receiver
