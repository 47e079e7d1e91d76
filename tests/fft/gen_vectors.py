#!/usr/bin/env python3
# Cubeb-TRK FFT unit test vectors

import argparse
import math
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
import cubeb_model as model

FULL = 32767
LOW = -32768
EXTREMES = (LOW, LOW + 1, -16384, -1, 0, 1, 16384, FULL - 1, FULL)


def impulses():
    frames = []
    for position in range(32):
        for value in ((FULL, 0), (0, LOW), (LOW, FULL)):
            frame = [(0, 0)] * 32
            frame[position] = value
            frames.append(frame)
    return frames


def patterns():
    frames = []
    for value in ((FULL, FULL), (LOW, LOW), (FULL, LOW), (LOW, FULL), (0, 0), (-1, -1)):
        frames.append([value] * 32)

    # drive each stage's halving into saturation with opposite extremes h apart
    for h in (16, 8, 4, 2, 1):
        for high, low in ((FULL, LOW), (LOW, FULL)):
            frames.append([(high, low) if (n // h) % 2 == 0 else (low, high) for n in range(32)])
            frames.append([(high, high) if (n // h) % 2 == 0 else (low, low) for n in range(32)])
    return frames


def tones():
    frames = []
    for f in range(32):
        frames.append([(model.sat16(round(FULL * math.cos(2 * math.pi * f * n / 32))),
                        model.sat16(round(FULL * math.sin(2 * math.pi * f * n / 32))))
                       for n in range(32)])
    return frames


def random_frames(rng, count, draw):
    return [[(draw(rng), draw(rng)) for _ in range(32)] for _ in range(count)]


def build_frames(rng):
    frames = impulses() + patterns() + tones()
    frames += random_frames(rng, 600, lambda r: r.choice(EXTREMES))
    frames += random_frames(rng, 1200, lambda r: r.randint(LOW, FULL))
    frames += random_frames(rng, 600, lambda r: r.randint(-16384, 16384))
    rng.shuffle(frames)
    return frames


def count_saturations(frames):
    # count frames in which the model clamps a value anywhere
    clamped = [0]
    plain = model.sat16

    def counting(x):
        value = plain(x)
        if value != x:
            clamped[0] += 1
        return value

    saturating = 0
    model.sat16 = counting
    try:
        for frame in frames:
            before = clamped[0]
            model.fft32(frame)
            if clamped[0] != before:
                saturating += 1
    finally:
        model.sat16 = plain
    return saturating


def main():
    parser = argparse.ArgumentParser(description="Write FFT test vectors from the reference model.")
    parser.add_argument("--out", required=True, help="folder for stimulus.hex and expected.hex")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected bin, so that the testbench must fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    frames = build_frames(rng)
    order = model.fft_output_order()

    # Segments begin with a restart. A partial frame at the end of a segment
    # is cut off by the next restart, and two restarts in a row are allowed.
    cut = len(frames) // 4
    segments = [
        (frames[:cut], 13),
        (frames[cut:2 * cut], 0),
        (frames[2 * cut:3 * cut], 31),
        (frames[3 * cut:], 0),
    ]

    stimulus = []
    expected = []
    for number, (segment, partial) in enumerate(segments):
        restarts = 2 if number == 2 else 1
        for _ in range(restarts):
            stimulus.append((1, rng.randint(LOW, FULL), rng.randint(LOW, FULL)))
            expected.append(None)
        for frame in segment:
            bins = model.fft32(frame)
            for position in range(32):
                stimulus.append((0,) + frame[position])
                expected.append((position,) + bins[order[position]])
        for _ in range(partial):
            stimulus.append((0, rng.randint(LOW, FULL), rng.randint(LOW, FULL)))
            expected.append(None)

    if args.corrupt:
        index = 32 * 7 + 1 + 5
        position, re, im = expected[index]
        expected[index] = (position, re ^ 1, im)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for restart, re, im in stimulus:
            handle.write("%01x%04x%04x\n" % (restart, re & 0xFFFF, im & 0xFFFF))
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for entry in expected:
            if entry is None:
                handle.write("00000000000\n")
            else:
                position, re, im = entry
                handle.write("1%02x%04x%04x\n" % (position, re & 0xFFFF, im & 0xFFFF))

    print("gen_vectors: %d frames, %d steps, %d frames saturate in the model%s"
          % (len(frames), len(stimulus), count_saturations(frames),
             ", one expected bin corrupted" if args.corrupt else ""))


if __name__ == "__main__":
    main()
