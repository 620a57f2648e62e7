#!/usr/bin/env python3
"""Self-checks of the reference model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arx_model  # noqa: E402
from arx_model import CHANNELS, SINE_TABLE, Config, ModelError, Receiver, lag_bases  # noqa: E402
from gen_cases import (Transmission, applied_sets, bit_errors, corrupt,  # noqa: E402
                       default_config, random_delays)

results = []


def record(name, passed, detail=""):
    results.append(passed)
    print("%s  %s%s" % ("PASS" if passed else "FAIL", name, "  (" + detail + ")" if detail else ""))


def found_delays(words, config, lanes):
    receiver = Receiver(config, lanes)
    receiver.run(words)
    return receiver


def delays_match(receiver, expected):
    sets = applied_sets(receiver)
    return bool(sets) and all(found == expected for found in sets)


# Tables and fields
def check_tables():
    record("sine table", SINE_TABLE[0] == 0 and SINE_TABLE[64] == 2047
           and SINE_TABLE[128] == 0 and SINE_TABLE[192] == -2047 and SINE_TABLE[32] == 1447
           and SINE_TABLE[1] == 50)

    config = default_config(11)
    config.out_shift = 19
    copy = Config.from_hex(config.to_hex())
    same = copy.to_bits() == config.to_bits() and copy.taps == config.taps
    record("configuration round trip", same and (config.to_bits() >> 8) & 0xFFFFFF == 1677722
           and (config.to_bits() >> 4) & 0xF == 11 and len(config.to_hex()) == 64)

    for lanes in range(6, 11):
        bases = lag_bases(lanes)
        lags = sorted(set(base + lane for base in bases for lane in range(lanes)))
        record("lag bases at %d lanes" % lanes,
               lags == list(range(-32, 32)) and bases[-1] == 32 - lanes
               and len(bases) == -(-64 // lanes),
               "%d passes, last at %d" % (len(bases), bases[-1]))


# Tag handling
def check_tags():
    receiver = Receiver(default_config(), 8)
    words = [(tag, 100 + tag) for tag in range(16)]
    words += [(tag, 200 + tag) for tag in range(7)] + [(8, 1), (9, 1)]
    words += [(tag, 300 + tag) for tag in range(16)]
    receiver.run(words)
    seen = receiver.instant == 3 and receiver.drop_count == 2
    record("missing tag completes the instant", seen and receiver.tag_events == [(1, 7, 8)],
           "instants %d, dropped %d" % (receiver.instant, receiver.drop_count))

    receiver = Receiver(default_config(), 8)
    receiver.run([(3, 5), (0, 1), (1, 2), (0, 3)] + [(tag, 0) for tag in range(1, 16)])
    record("word before tag 0 dropped, early tag 0 restarts",
           receiver.instant == 2 and receiver.drop_count == 1 and receiver.inside is False)


# Sweep across LANES
def check_lanes():
    cases = [("workload delays", random_delays(7, 5), 5)]
    edge = random_delays(31, 9, span=20)
    edge[4], edge[11], edge[0], edge[15] = 31, -32, 30, -31
    cases.append(("edge delays", edge, 9))
    for name, delays, ref in cases:
        transmission = Transmission(61, 200, delays, ref_channel=ref, noise=300.0)
        words = transmission.words(0, 660 * 4)
        config = default_config(ref)
        streams = {}
        for lanes in range(6, 11):
            receiver = found_delays(words, config, lanes)
            streams[lanes] = receiver.host
            record("%s found at %d lanes" % (name, lanes), delays_match(receiver, delays),
                   "sweep estimate %d samples" % receiver.sweep_samples)
            record("%s reads within A - 327 .. A - 9 at %d lanes" % (name, lanes),
                   receiver.newest_read == -9 and receiver.oldest_read == -327,
                   "newest %d, oldest %d" % (receiver.newest_read, receiver.oldest_read))
        record("%s host stream equal for 6 to 10 lanes" % name,
               all(streams[lanes] == streams[8] for lanes in streams))

        errors, bits = bit_errors(transmission, [r for r in receiver.records if r["strobe"] > 500])
        record("%s decoded" % name, errors * 50 <= bits, "%d errors in %d bits" % (errors, bits))


# Corrupted inputs must be seen
def check_corruptions():
    ref = 5
    delays = random_delays(7, ref)
    transmission = Transmission(61, 200, delays, ref_channel=ref, noise=300.0)
    words = transmission.words(0, 560 * 4)
    config = default_config(ref)
    clean = found_delays(words, config, 8)

    wrong = list(delays)
    wrong[3] += 1
    record("wrong expected delay is caught", not delays_match(clean, wrong))

    shifted = [(tag, sample) for tag, sample in words]
    lagged = [sample for tag, sample in words if tag == 3]
    lagged = [0] * 4 + lagged[:-4]
    position = 0
    for index, (tag, sample) in enumerate(shifted):
        if tag == 3:
            shifted[index] = (tag, lagged[position])
            position += 1
    receiver = found_delays(shifted, config, 8)
    record("channel moved by one sample is caught",
           not delays_match(receiver, delays) and applied_sets(receiver)[0][3] == delays[3] + 1)

    flipped = list(words)
    index = 16 * 1200 + 6
    tag, sample = flipped[index]
    flipped[index] = (tag, (-sample) & 0xFFFF)
    receiver = found_delays(flipped, config, 8)
    record("one flipped sample changes the host stream", receiver.host != clean.host)

    original = arx_model.WINDOW_START
    arx_model.WINDOW_START = original + 1
    try:
        found_delays(words, config, 8)
        caught = False
    except ModelError as error:
        caught = "reads sample" in str(error)
    finally:
        arx_model.WINDOW_START = original
    record("window one sample newer trips the A - 9 assertion", caught)


# Reset, weights and records
class Probe(Receiver):
    def _strobe(self, s):
        before = list(zip(self.signal, self.noise))
        weights = list(self.weights)
        delays = list(self.delays)
        previous = list(self.previous)
        super()._strobe(s)
        after = list(zip(self.signal, self.noise))
        changed = [c for c in range(CHANNELS) if self.delays[c] != delays[c]]

        # Recompute the combined real part with zero weight on every changed channel
        total = 0
        for channel in range(CHANNELS):
            if channel in changed:
                continue
            index = s - 40 + self.delays[channel]
            value = (int(self.buffer_i[channel, index]), int(self.buffer_q[channel, index]))
            total += weights[channel] * (value[0] * previous[channel][0]
                                         + value[1] * previous[channel][1])
        expected = max(-128, min(127, total >> self.config.out_shift))
        self.probes.append((s, changed, before, after, expected == self.records[-1]["soft_i"]))


def check_state():
    ref = 2
    delays = random_delays(21, ref)
    steps = [0] * CHANNELS
    steps[3], steps[12] = 1, -1
    transmission = Transmission(71, 200, delays, ref_channel=ref, delay_steps=steps,
                                step_sample=300)
    words = transmission.words(0, 660 * 4)
    config = default_config(ref)

    probe = Probe(config, 8)
    probe.probes = []
    probe.run(words)
    frozen = True
    combined = True
    moved = 0
    for s, changed, before, after, agrees in probe.probes:
        combined = combined and agrees
        for channel in changed:
            moved += 1
            frozen = frozen and before[channel] == after[channel]
    record("changed delays get no SNR update", frozen and moved > 0,
           "%d channel changes" % moved)
    record("changed delays get zero weight in the sum", combined)

    records = probe.records
    sequence = [probe.host[i][1] for i in range(len(probe.host)) if probe.host[i][0]]
    symbols = [byte for byte in sequence if byte != 0x80]
    record("sequence numbers count modulo 128",
           symbols == [n % 128 for n in range(len(records))])
    lengths = sum(21 if r["flags"] & 1 else 4 for r in records)
    record("delay record follows every applied flag", lengths == len(probe.host))

    fresh = Receiver(config, 8)
    fresh.run(words[:16 * 900])
    fresh.reset()
    fresh.run(words)
    record("memory clear restarts the chain", fresh.host == probe.host)

    first = records[0]["strobe"]
    record("first processed strobe at s >= 74", first >= 74 and first - 4 < 74,
           "first at %d" % first)

    drop = Receiver(config, 8)
    words_faulty = corrupt(transmission.instants(0, 120), {40: ("missing", 5)})
    drop.run(words_faulty)
    record("tag fault stream runs", drop.instant == 120 and drop.drop_count == 10)


def main():
    for group in (check_tables, check_tags, check_lanes, check_corruptions, check_state):
        try:
            group()
        except Exception as error:  # a crash in a group counts as one failure
            record(group.__name__, False, "%s: %s" % (type(error).__name__, error))
    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
