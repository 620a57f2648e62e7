#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from arx_model import (ANCHOR_SPACING, APPLY_OFFSET, CHANNELS, FIRST_ANCHOR,  # noqa: E402
                       WINDOW_LENGTH, WINDOW_START, Config, Receiver, lag_bases)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

SYMBOL_SAMPLES = 16
ROLLOFF = 0.5
PULSE_SPAN = 4
PHASE_STEP = 1677722
CARRIER = PHASE_STEP / float(1 << 24)

# The bench loads the second configuration once the first delay record is out, which is
# before the next anchor's sample is written.
CHANGE_ANCHOR = FIRST_ANCHOR + ANCHOR_SPACING

# Arrival of the second reference in workload and drift, in buffer samples after the
# first. Whole symbols of four samples keep the strobes on the filter peak when every
# delay moves by that much.
WORKLOAD_SHIFT = 8
DRIFT_SHIFT = -4

# A displaced reference sample moves a lane's metric by a few hundred in these cases.
TIE_MARGIN = 64

# The order-3 CIC over 4 inputs is centred 4.5 ADC samples before its output instant,
# and the 16-tap filter 7.5 buffer samples before its output.
CIC_CENTRE = 4.5
FILTER_CENTRE = 7.5

GRAY = {0: (0, 0), 1: (0, 1), 2: (1, 1), 3: (1, 0)}


def root_raised_cosine(t, rolloff=ROLLOFF):
    t = np.asarray(t, dtype=float)
    out = np.empty_like(t)
    singular = np.isclose(np.abs(t), 1.0 / (4 * rolloff))
    centre = np.isclose(t, 0.0)
    regular = ~(singular | centre)
    x = t[regular]
    out[regular] = ((np.sin(math.pi * x * (1 - rolloff))
                     + 4 * rolloff * x * np.cos(math.pi * x * (1 + rolloff)))
                    / (math.pi * x * (1 - (4 * rolloff * x) ** 2)))
    out[centre] = 1 - rolloff + 4 * rolloff / math.pi
    angle = math.pi / (4 * rolloff)
    out[singular] = rolloff / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(angle)
                                              + (1 - 2 / math.pi) * math.cos(angle))
    return out


def filter_taps(peak=448):
    positions = (np.arange(16) - 7.5) / 4.0
    window = np.hanning(18)[1:17]
    shape = root_raised_cosine(positions) * window
    shape *= peak / np.max(np.abs(shape))
    return [int(round(value)) for value in shape]


def default_config(ref_channel=0):
    return Config(ref_channel=ref_channel, phase_step=PHASE_STEP, mf_shift=8, out_shift=12,
                  kp_shift=0, ki_shift=1, taps=filter_taps())


class Transmission:
    """Random DQPSK symbols and the paths that carry them to the 16 hydrophones."""

    def __init__(self, seed, symbols, delays, ref_channel=0, symbol_scale=1.0,
                 delay_steps=None, step_sample=0.0, gains=None, noise=1200.0,
                 amplitude=6000.0, base=40, echoes=None, carrier=CARRIER):
        self.rng = np.random.default_rng(seed)
        self.carrier = carrier
        self.increments = self.rng.integers(0, 4, symbols)
        self.increments[0] = 0
        self.phases = np.cumsum(self.increments) % 4
        self.symbols = np.exp(0.5j * math.pi * self.phases)
        self.period = SYMBOL_SAMPLES * symbol_scale
        self.delays = list(delays)
        self.ref_channel = ref_channel
        self.delay_steps = list(delay_steps) if delay_steps else [0] * CHANNELS
        self.step_sample = step_sample
        if gains is None:
            gains = self.rng.uniform(0.45, 1.0, CHANNELS)
        self.gains = list(gains)
        self.carrier_phases = self.rng.uniform(0, 2 * math.pi, CHANNELS)
        self.noise = noise
        self.amplitude = amplitude
        self.base = base
        self.echoes = dict(echoes) if echoes else {}

        # Symbol centres are placed so that strobes at s = 3 mod 4 read the reference
        # channel at its filter peak, which is where the timing loop starts.
        arrival = 4.0 * (base + self.delays[ref_channel])
        self.start = (4 * 3 + 4 * (-40 - FILTER_CENTRE) + 3 - CIC_CENTRE
                      - arrival) % SYMBOL_SAMPLES + SYMBOL_SAMPLES

    def delay(self, channel, sample):
        moved = np.where(sample >= self.step_sample, self.delay_steps[channel], 0)
        return self.delays[channel] + moved

    def arrival(self, channel, instant):
        return 4.0 * (self.base + self.delay(channel, instant / 4.0))

    def channel_wave(self, channel, first, count):
        n = np.arange(first, first + count, dtype=float)
        paths = [(0, 1.0)]
        if channel in self.echoes:
            paths.append(self.echoes[channel])
        signal = np.zeros(count)
        for extra, weight in paths:
            t = n - self.arrival(channel, n) - 4.0 * extra
            position = (t - self.start) / self.period
            nearest = np.floor(position).astype(int)
            baseband = np.zeros(count, dtype=complex)
            for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
                k = nearest + offset
                valid = (k >= 0) & (k < len(self.symbols))
                pulse = root_raised_cosine(position[valid] - k[valid])
                baseband[valid] += self.symbols[k[valid]] * pulse
            # A delay step moves the envelope alone, so the carrier stays continuous, and
            # an echo keeps the carrier phase of the direct path.
            steady = n - 4.0 * (self.base + self.delays[channel])
            carrier = np.exp(1j * (2 * math.pi * self.carrier * steady + self.carrier_phases[channel]))
            signal += weight * np.real(baseband * carrier)
        wave = self.amplitude * self.gains[channel] * signal
        wave += self.rng.normal(0.0, self.noise, count)
        return np.clip(np.round(wave), -32768, 32767).astype(np.int64)

    def instants(self, first, count):
        waves = [self.channel_wave(channel, first, count) for channel in range(CHANNELS)]
        return [[int(waves[channel][n]) for channel in range(CHANNELS)] for n in range(count)]

    def words(self, first, count):
        words = []
        for samples in self.instants(first, count):
            words += [(channel, value) for channel, value in enumerate(samples)]
        return words

    def symbol_at(self, strobe, reference=None):
        """Transmitted symbol (fractional index) on the reference channel's on-time read."""
        if reference is None:
            reference = self.ref_channel
        time = 4.0 * (strobe - 40 - FILTER_CENTRE) + 3 - CIC_CENTRE
        time -= self.arrival(reference, 4.0 * strobe)
        return (time - self.start) / self.period


def decide(soft_i, soft_q):
    if abs(soft_i) >= abs(soft_q):
        return 0 if soft_i >= 0 else 2
    return 1 if soft_q >= 0 else 3


def bit_errors(transmission, records, references=()):
    """Decision errors, where a (strobe, channel) in references moves the reference."""
    errors = 0
    bits = 0
    previous = None
    for record in records:
        # A set that moves every delay zeroes every weight at its strobe.
        erased = previous is not None and all(new != old for new, old
                                              in zip(record["delays"], previous))
        previous = record["delays"]
        if erased:
            continue
        reference = None
        for strobe, channel in references:
            if record["strobe"] >= strobe:
                reference = channel
        k = int(round(transmission.symbol_at(record["strobe"], reference)))
        if k < 1 or k >= len(transmission.increments):
            continue
        sent = GRAY[int(transmission.increments[k])]
        got = GRAY[decide(record["soft_i"], record["soft_q"])]
        errors += (sent[0] != got[0]) + (sent[1] != got[1])
        bits += 2
    return errors, bits


def rtl_lanes():
    path = os.path.join(ROOT, "rtl", "arx_xcorr.v")
    if os.path.exists(path):
        with open(path) as handle:
            match = re.search(r"parameter\s+LANES\s*=\s*(\d+)", handle.read())
        if match:
            return int(match.group(1))
    return 8


def random_delays(seed, ref_channel, span=24):
    rng = np.random.default_rng(seed)
    delays = [int(value) for value in rng.integers(-span, span + 1, CHANNELS)]
    delays[ref_channel] = 0
    return delays


# Near ties in the sweep
def lag_metrics(receiver, anchor, ref, channel):
    start = anchor + WINDOW_START
    ref_i = receiver.buffer_i[ref, start:start + WINDOW_LENGTH]
    ref_q = receiver.buffer_q[ref, start:start + WINDOW_LENGTH]
    metrics = {}
    for lag in range(-32, 32):
        test_i = receiver.buffer_i[channel, start + lag:start + lag + WINDOW_LENGTH]
        test_q = receiver.buffer_q[channel, start + lag:start + lag + WINDOW_LENGTH]
        real = int(np.dot(ref_i, test_i) + np.dot(ref_q, test_q))
        imag = int(np.dot(ref_q, test_i) - np.dot(ref_i, test_q))
        metrics[lag] = abs(real) + abs(imag)
    return metrics


def tie_margin(receiver, ref, channel, lag):
    metrics = lag_metrics(receiver, receiver.sweeps[0]["anchor"], ref, channel)
    best = metrics.pop(lag)
    return best - max(metrics.values())


def tune_echoes(make, channels, low=0.5, high=1.2, most=TIE_MARGIN):
    """Finds for each channel the echo gain that leaves its lag ahead by 1 to most."""
    low = dict((channel, low) for channel in channels)
    high = dict((channel, high) for channel in channels)
    gains = {}
    for _ in range(40):
        trial = dict(gains)
        for channel in channels:
            if channel not in gains:
                trial[channel] = (low[channel] + high[channel]) / 2.0
        receiver = make(trial)
        for channel, lag in channels.items():
            if channel in gains:
                continue
            margin = tie_margin(receiver, receiver.config.ref_channel, channel, lag)
            if margin < 1:
                high[channel] = trial[channel]
            elif margin > most:
                low[channel] = trial[channel]
            else:
                gains[channel] = trial[channel]
        if len(gains) == len(channels):
            break
    return gains


# Tag faults
def corrupt(instants, faults):
    """ADC words of the given instants with tag faults (kind, tag) at chosen instants."""
    words = []
    for index, samples in enumerate(instants):
        kind, tag = faults.get(index, (None, None))
        if kind == "missing":
            words += [(c, samples[c]) for c in range(CHANNELS) if c != tag]
        elif kind == "repeated":
            for c in range(CHANNELS):
                words.append((c, samples[c]))
                if c == tag:
                    words.append((c, samples[c] ^ 0x5A5A))
        elif kind == "early":
            words += [(c, samples[c]) for c in range(tag)]
        else:
            words += [(c, samples[c]) for c in range(CHANNELS)]
    return words


def tag_faults(first, spacing):
    """Places every fault kind at every decimation phase of the model's instant count."""
    plan = []
    tags = {"missing": [3, 9, 15, 7], "repeated": [6, 14, 11, 2], "early": [4, 10, 13, 1]}
    for kind in ("missing", "repeated", "early"):
        for phase in range(4):
            plan.append((kind, tags[kind][phase], phase))
    plan.insert(6, ("missing", 0, None))
    plan.insert(10, ("repeated", 0, None))

    faults = {}
    offset = 0
    index = first
    for kind, tag, phase in plan:
        if phase is not None:
            while (index + offset) % 4 != phase:
                index += 1
        faults[index] = (kind, tag)
        if kind == "missing" and tag == 0:
            offset -= 1
        if kind == "repeated" and tag == 0:
            offset += 1
        index += spacing
    return faults


# Sweeps cut at their apply point
class AbortingReceiver(Receiver):
    """Receiver whose every sweep is still running at its apply strobe.

    The model assumes the nominal sample rate, at which a sweep always ends in time. Here
    the instants come faster than that, so each sweep is aborted at the first processed
    strobe from A + 112 on, its results are dropped and that strobe's record is flagged.
    """

    def reset(self):
        super().reset()
        self.aborted = 0

    def _strobe(self, s):
        if self.pending is not None and s >= self.pending["anchor"] + APPLY_OFFSET:
            self.pending = None
            self.dropped_since_record = True
            self.aborted += 1
        super()._strobe(s)


def broken_every_other(count, words_kept):
    """Every other instant stops after words_kept words, and the last one is whole."""
    return dict((index, ("early", words_kept)) for index in range(1, count - 1, 2))


# Case files
# The testbench reads each file up to its first line that is not data, so the
# generator's name goes last.
GENERATED = "// generated by model/gen_cases.py, do not edit"


def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines + [GENERATED]) + "\n")


def write_case(name, config, segments, info, second=None):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        os.remove(os.path.join(folder, old))
    write_hex(os.path.join(folder, "config.hex"), [config.to_hex()])
    keys = [("segments", len(segments))]
    if second is not None:
        write_hex(os.path.join(folder, "config2.hex"), [second.to_hex()])
        keys.append(("config2_anchor", CHANGE_ANCHOR))
    for number, (words, receiver) in enumerate(segments):
        write_hex(os.path.join(folder, "seg%d.adc.hex" % number),
                  ["%x%04x" % (tag, sample & 0xFFFF) for tag, sample in words])
        write_hex(os.path.join(folder, "seg%d.host.hex" % number),
                  ["%x%02x" % (sync, byte) for sync, byte in receiver.host])
        applied = sum(1 for record in receiver.records if record["flags"] & 1)
        keys += [("words%d" % number, len(words)),
                 ("bytes%d" % number, len(receiver.host)),
                 ("records%d" % number, len(receiver.records)),
                 ("delay_records%d" % number, applied),
                 ("drop_count%d" % number, receiver.drop_count)]
    keys += info
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        for key, value in keys:
            handle.write("%s %d\n" % (key, value))
        handle.write(GENERATED + "\n")


def rate_window(transmission, receiver):
    applied = [record for record in receiver.records if record["flags"] & 1]
    first = applied[0]["index"]
    last = receiver.records[-1]["index"]
    low = int(round(transmission.symbol_at(receiver.records[first]["strobe"])))
    high = int(round(transmission.symbol_at(receiver.records[last]["strobe"])))
    return first, last, high - low + 1


def applied_sets(receiver):
    return [record["delays"] for record in receiver.records if record["flags"] & 1]


def changed_reference(config, second, lanes, words):
    receiver = Receiver(config, lanes)
    receiver.change_config(CHANGE_ANCHOR, second)
    receiver.run(words)
    return receiver


def reference_moves(receiver, references):
    strobes = [record["strobe"] for record in receiver.records if record["flags"] & 1]
    return list(zip(strobes, references))


def relative(delays, ref):
    return [delay - delays[ref] for delay in delays]


def table_entries(phase_step, instants):
    """Quarter-wave sine table entries that the mixer's cosine and minus sine read."""
    entries = set()
    for n in range(instants):
        angle = ((n * phase_step) % (1 << 24)) >> 16
        for offset in (64, 128):
            position = (angle + offset) % 256
            entries.add(64 - position % 64 if position & 64 else position % 64)
    return entries


def check(condition, message):
    if not condition:
        sys.exit("gen_cases: " + message)


def main():
    lanes = rtl_lanes()
    summary = []

    # Workload, with the reference moved from buffer macro 2 to macro 1 for the second sweep
    ref = 5
    second_ref = 2
    delays = random_delays(7, ref)
    delays[second_ref] = WORKLOAD_SHIFT
    transmission = Transmission(11, 200, delays, ref_channel=ref)
    config = default_config(ref)
    second = default_config(second_ref)
    words = transmission.words(0, 660 * 4)
    receiver = changed_reference(config, second, lanes, words)
    sets = applied_sets(receiver)
    check(sets == [delays, relative(delays, second_ref)],
          "workload delays %s, made with %s" % (sets, delays))
    first, last, sent = rate_window(transmission, receiver)
    moves = reference_moves(receiver, (ref, second_ref))
    errors, bits = bit_errors(transmission, receiver.records[first:], moves)
    check(errors * 50 <= bits, "workload decodes with %d errors in %d bits" % (errors, bits))
    write_case("workload", config, [(words, receiver)],
               [("rate_first_record", first), ("rate_last_record", last),
                ("rate_symbols_sent", sent), ("bit_errors", errors), ("bits", bits),
                ("lanes", lanes)], second)
    summary.append(("workload", len(words), len(receiver.host), errors, bits, sets))

    # Drift: slow symbol clock, and four channels that move at sample 300.
    # The reference moves from buffer macro 0 to macro 3 for the second sweep.
    ref = 1
    second_ref = 6
    delays = random_delays(21, ref)
    delays[second_ref] = DRIFT_SHIFT
    steps = [0] * CHANNELS
    for channel, step in ((3, 1), (8, 2), (12, -1), (14, -3)):
        steps[channel] = step
    transmission = Transmission(23, 200, delays, ref_channel=ref, symbol_scale=1.002,
                                delay_steps=steps, step_sample=300)
    config = default_config(ref)
    second = default_config(second_ref)
    words = transmission.words(0, 660 * 4)
    receiver = changed_reference(config, second, lanes, words)
    sets = applied_sets(receiver)

    # The second window straddles the step, so a moved channel may land part of the way.
    before = relative(delays, second_ref)
    kept = len(sets) == 2 and sets[0] == delays
    for channel in range(CHANNELS):
        kept = kept and (sets[1][channel] == before[channel]) == (steps[channel] == 0)
    check(kept, "drift applied sets %s, made with %s and steps %s" % (sets, delays, steps))
    first, last, sent = rate_window(transmission, receiver)
    moves = reference_moves(receiver, (ref, second_ref))
    errors, bits = bit_errors(transmission, receiver.records[first:], moves)
    check(errors * 50 <= bits, "drift decodes with %d errors in %d bits" % (errors, bits))
    write_case("drift", config, [(words, receiver)],
               [("rate_first_record", first), ("rate_last_record", last),
                ("rate_symbols_sent", sent), ("bit_errors", errors), ("bits", bits)], second)
    summary.append(("drift", len(words), len(receiver.host), errors, bits, sets))

    # Delays at both ends of the lag range, from reference 9 in buffer macro 4 and then
    # from reference 14 in macro 7. The second reference arrives with the first, because
    # any other delay would push the edge channels out of the lag range.
    # Nine more channels sit on lane 5 of a pass, each with an echo one sample later that
    # comes within TIE_MARGIN of the direct path. A reference that lane 4 takes during a
    # stalled pair reaches lane 5 one pair early, which hands the channel to the echo.
    ref = 9
    second_ref = 14
    delays = random_delays(31, ref, span=20)
    delays[second_ref] = 0
    delays[4] = 31
    delays[11] = -32
    delays[0] = 30
    delays[15] = -31
    ties = {}
    bases = [base for base in lag_bases(lanes)[:-1] if base + 6 < 32 - lanes]
    for channel, base in zip((1, 2, 3, 5, 6, 7, 8, 10, 12), bases):
        delays[channel] = base + 5
        ties[channel] = base + 5
    config = default_config(ref)
    second = default_config(second_ref)

    def tied_case(gains):
        echoes = dict((channel, (1, gain)) for channel, gain in gains.items())
        transmission = Transmission(33, 200, delays, ref_channel=ref, echoes=echoes)
        receiver = Receiver(config, lanes)
        receiver.run(transmission.words(0, 640 * 4))
        return receiver

    gains = tune_echoes(tied_case, ties)
    check(len(gains) == len(ties), "delays_edge ties not met on channels %s"
          % sorted(set(ties) - set(gains)))
    echoes = dict((channel, (1, gain)) for channel, gain in gains.items())
    transmission = Transmission(33, 200, delays, ref_channel=ref, echoes=echoes)
    words = transmission.words(0, 640 * 4)
    receiver = changed_reference(config, second, lanes, words)
    sets = applied_sets(receiver)
    # From channel 14 a tied channel may go to its echo one sample later.
    kept = len(sets) == 2 and sets[0] == delays
    for channel in range(CHANNELS):
        kept = kept and sets[1][channel] - delays[channel] in ((0, 1) if channel in ties else (0,))
    check(kept, "delays_edge found %s, made with %s" % (sets, delays))
    margins = [tie_margin(receiver, ref, channel, lag) for channel, lag in sorted(ties.items())]
    check(all(1 <= margin <= TIE_MARGIN for margin in margins),
          "delays_edge tie margins %s" % margins)
    write_case("delays_edge", config, [(words, receiver)], [], second)
    summary.append(("delays_edge", len(words), len(receiver.host), 0, 0, sets))

    # Tag faults at every decimation phase
    ref = 0
    delays = random_delays(41, ref, span=8)
    transmission = Transmission(43, 200, delays, ref_channel=ref)
    config = default_config(ref)
    faults = tag_faults(180, 14)
    words = corrupt(transmission.instants(0, 540), faults)
    receiver = Receiver(config, lanes)
    receiver.run(words)
    events = sorted(set((event[0] % 4) for event in receiver.tag_events))
    check(len(receiver.tag_events) == len(faults) - 1 and events == [0, 1, 2, 3],
          "tag faults reached phases %s in %d events" % (events, len(receiver.tag_events)))
    write_case("tag_error", config, [(words, receiver)], [])
    summary.append(("tag_error", len(words), len(receiver.host), receiver.drop_count, 0,
                    [(event[0] % 4, event[1], event[2]) for event in receiver.tag_events]))

    # Reset in mid-traffic: segment 1 restarts the chain 100 instants later
    ref = 0
    delays = random_delays(51, ref, span=8)
    transmission = Transmission(53, 200, delays, ref_channel=ref)
    config = default_config(ref)
    segments = []
    for first, count in ((0, 400), (500, 540)):
        words = transmission.words(first, count)
        receiver = Receiver(config, lanes)
        receiver.run(words)
        segments.append((words, receiver))
    write_case("reset", config, segments, [])
    summary.append(("reset", sum(len(w) for w, _ in segments),
                    sum(len(r.host) for _, r in segments), 0, 0, None))

    # Strong signal at the loop's highest gains, on a carrier 136 Hz above the others.
    # The NCO phase then drifts across every sine table entry, the soft outputs
    # saturate, and the loop output clamps at both ends.
    ref = 3
    phase_step = 1680000
    delays = random_delays(91, ref, span=12)
    transmission = Transmission(93, 200, delays, ref_channel=ref, amplitude=20000.0,
                                noise=300.0, carrier=phase_step / float(1 << 24))
    config = Config(ref_channel=ref, phase_step=phase_step, mf_shift=4, out_shift=10,
                    kp_shift=0, ki_shift=0, taps=filter_taps())
    words = transmission.words(0, 400 * 4)
    receiver = Receiver(config, lanes)
    receiver.run(words)
    missing = sorted(set(range(65)) - table_entries(phase_step, 400 * 4))
    check(not missing, "saturation misses sine table entries %s" % missing)
    clamped = [record["control"] for record in receiver.records if record["flags"] & 4]
    check(4095 in clamped and -4096 in clamped,
          "saturation clamps the loop only at %s" % sorted(set(clamped)))
    proportional = [record["error"] >> 10 for record in receiver.records]
    check(max(proportional) > 32767 and min(proportional) < -32768,
          "saturation keeps the proportional term within 16 bits")
    write_case("saturation", config, [(words, receiver)], [])
    summary.append(("saturation", len(words), len(receiver.host), len(clamped),
                    len(receiver.records), None))

    # Every other instant is cut after ten words, so instants come at 1.23 MHz from a
    # full-rate ADC. A sweep then takes about 124 samples and is aborted at its apply point.
    ref = 0
    delays = random_delays(101, ref, span=8)
    transmission = Transmission(103, 200, delays, ref_channel=ref)
    config = default_config(ref)
    instants = 560 * 4
    words = corrupt(transmission.instants(0, instants), broken_every_other(instants, 10))
    receiver = AbortingReceiver(config, lanes)
    receiver.run(words)
    check(receiver.aborted == 1 and not applied_sets(receiver),
          "abort cut %d sweeps and applied %d" % (receiver.aborted, len(applied_sets(receiver))))
    write_case("abort", config, [(words, receiver)], [("sweeps_dropped0", receiver.aborted)])
    summary.append(("abort", len(words), len(receiver.host), receiver.aborted,
                    len(receiver.records), None))

    print("LANES %d, phase_step %d, taps %s" % (lanes, PHASE_STEP, config.taps))
    for name, words, host, first_figure, second_figure, detail in summary:
        print("%-12s words %6d  bytes %5d  %d/%d  %s"
              % (name, words, host, first_figure, second_figure, detail))


if __name__ == "__main__":
    main()
