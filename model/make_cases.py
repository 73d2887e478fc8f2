#!/usr/bin/env python3
# ==============================================================
# make_cases.py  generate the testbench cases from the model
# ==============================================================

import argparse
import math
import os
import random
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import raster_model as model

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# ==============================================================
# Waveforms
# ==============================================================

def clip(value):
    return min(max(int(round(value)), 0), 255)


def random_walk(rng, count, step):
    level = rng.uniform(0, 255)
    samples = []
    for _ in range(count):
        level += rng.gauss(0, step)
        if level < 0:
            level = -level
        if level > 255:
            level = 510 - level
        samples.append(clip(level))
    return samples


def wandering(rng, count, offset, gain):
    return random_walk(rng, count, 6)


def swinging_walk(rng, count, offset, gain):
    # swing a little past both edges of the screen
    height = 128 * 64 / gain
    centre = offset + height / 2
    period = rng.uniform(count / 3, count / 1.5)
    phase = rng.uniform(0, 2 * math.pi)
    samples = []
    for i in range(count):
        swing = 0.55 * height * math.sin(2 * math.pi * i / period + phase)
        samples.append(clip(centre + swing + rng.gauss(0, 3)))
    return samples


def steep_edges(rng, count, offset, gain):
    samples = []
    high = rng.random() < 0.5

    while len(samples) < count:
        if high:
            level = rng.randint(235, 255)
        else:
            level = rng.randint(0, 20)
        for _ in range(rng.randint(4, 80)):
            samples.append(clip(level + rng.randint(-3, 3)))

        # some edges take a few samples, most take none
        steps = rng.choice([0, 0, 0, 1, 2, 5])
        target = 255 - level if rng.random() < 0.8 else rng.randint(60, 200)
        for k in range(1, steps + 1):
            samples.append(clip(level + (target - level) * k / (steps + 1)))
        high = target > 127

    return samples[:count]


def offscreen_runs(rng, count, offset, gain):
    samples = []
    kinds = ["below", "above", "cross", "edge", "screen"]

    while len(samples) < count:
        kind = rng.choice(kinds)
        length = rng.randint(20, 90)

        if kind == "below":
            samples += [rng.randint(0, 50) for _ in range(length)]
        elif kind == "above":
            samples += [rng.randint(205, 255) for _ in range(length)]
        elif kind == "cross":
            for _ in range(length // 8):
                samples += [rng.randint(0, 40), rng.randint(215, 255)]
        elif kind == "edge":
            samples += [rng.choice([40, 63, 64, 65, 190, 191, 192, 230]) for _ in range(length)]
        else:
            samples += random_walk(rng, length, 12)

    return samples[:count]


def bursts(rng, count, offset, gain):
    decay = rng.uniform(120, 300)
    cycles = rng.uniform(6, 10)
    return [
        clip(128 + 110 * math.exp(-i / decay) * math.sin(2 * math.pi * cycles * i / count) + rng.gauss(0, 3))
        for i in range(count)
    ]


# ==============================================================
# Cases
# ==============================================================

Case = namedtuple("Case", "name seed spc records pretrigger holdoff offset gain drain1 drain2 waveform")

CLEAR = model.MODE_CLEAR
DECAY = model.MODE_DECAY
drain = model.drain_config

# A scale of None is drawn from the seed. The offscreen case clears with a
# nonzero shift field, which clearing must ignore.
CASES = [
    #     name         seed  spc  records  pretrigger  holdoff  offset  gain  first drain      second drain     waveform
    Case("random_n1",  101,  0,   6,       12,         0,       0,      32,   drain(CLEAR, 0), drain(CLEAR, 0), wandering),
    Case("random_n3",  303,  2,   3,       200,        10,      None,   None, drain(DECAY, 1), drain(CLEAR, 0), swinging_walk),
    Case("steep_n8",   808,  7,   2,       0,          0,       0,      32,   drain(CLEAR, 0), drain(CLEAR, 0), steep_edges),
    Case("offscreen",  222,  1,   3,       20,         32,      64,     64,   drain(CLEAR, 7), drain(CLEAR, 0), offscreen_runs),
    Case("decay_n4",   404,  3,   4,       64,         100,     16,     40,   drain(DECAY, 2), drain(DECAY, 0), bursts),
]


def check_capture(case, stimulus, words):
    # Idle words ahead of each record stand for the cycles of the bench's polling.
    capture = model.Capture(case.holdoff)

    for record in range(case.records):
        capture.start(case.spc, case.pretrigger)
        for _ in range(8):
            assert capture.push(0, 0) is None
        finished = None
        for line in range(words):
            sample, trigger = stimulus[record * words + line]
            finished = capture.push(sample, trigger) or finished
        assert finished == [sample for sample, _ in stimulus[record * words:(record + 1) * words]]
        for _ in range(words):
            capture.push(0, 0)


def build_case(case):
    rng = random.Random(case.seed)
    n = case.spc + 1
    words = model.record_words(case.spc)
    position = model.trigger_position(case.spc, case.pretrigger)

    offset = case.offset
    gain = case.gain
    if offset is None:
        offset = rng.randint(40, 90)
        gain = rng.randint(48, 96)

    # Stimulus
    stimulus = []
    for record in range(case.records):
        samples = case.waveform(rng, 8 * words, offset, gain)
        for line in range(words):
            stimulus.append((model.join_word(samples[8 * line:8 * line + 8]), int(line == position)))

    check_capture(case, stimulus, words)

    # Expected drains
    raster = model.Rasterizer()
    dropped = 0
    offscreen = {"below": 0, "above": 0}
    for record in range(case.records):
        sample_words = [sample for sample, _ in stimulus[record * words:(record + 1) * words]]
        buffer = [model.scale_word(word, offset, gain) for word in sample_words]
        for segment in model.record_segments(buffer, n):
            dropped += segment.dropped
        for word in sample_words:
            for sample in model.split_word(word):
                row, off = model.scale_sample(sample, offset, gain)
                if off:
                    offscreen["below" if row == 0 else "above"] += 1
        raster.draw_record(buffer, n)

    peak = max(max(column) for column in raster.counters)
    first = raster.drain(*model.drain_fields(case.drain1))
    assert raster.frame_records == case.records
    second = raster.drain(*model.drain_fields(case.drain2))

    config = [
        model.acq_config(case.spc, case.pretrigger),
        model.scale_config(offset, gain),
        model.holdoff_config(case.holdoff),
        case.drain1,
        case.records,
        words,
        position,
        case.drain2,
    ] + [0] * 8

    files = {
        "config": [f"{value:08x}" for value in config],
        "stimulus": [f"{trigger << 64 | sample:017x}" for sample, trigger in stimulus],
        "expect1": [f"{word:016x}" for word in first],
        "expect2": [f"{word:016x}" for word in second],
    }
    summary = dict(offset=offset, gain=gain, dropped=dropped, peak=peak, **offscreen)
    return files, summary


# ==============================================================
# Main
# ==============================================================

def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases.")
    parser.add_argument("--out", default=CASE_DIR, help="case directory")
    parser.add_argument("--check", action="store_true", help="compare with the files in place, write nothing")
    arguments = parser.parse_args()

    if not arguments.check:
        os.makedirs(arguments.out, exist_ok=True)

    differences = 0
    for case in CASES:
        files, summary = build_case(case)

        for kind, lines in files.items():
            path = os.path.join(arguments.out, f"{case.name}_{kind}.hex")
            text = "\n".join(lines) + "\n"
            if arguments.check:
                if not os.path.exists(path):
                    print(f"missing: {path}")
                    differences += 1
                    continue
                with open(path) as existing:
                    if existing.read() != text:
                        print(f"differs: {path}")
                        differences += 1
            else:
                with open(path, "w") as output:
                    output.write(text)

        print(f"{case.name:10s} records {case.records}  offset {summary['offset']:3d}  gain {summary['gain']:3d}  "
              f"dropped {summary['dropped']:4d}  below {summary['below']:4d}  above {summary['above']:4d}  "
              f"peak {summary['peak']}")

    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
