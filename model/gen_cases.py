#!/usr/bin/env python3
# Cubeb-TRK test case generator

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cubeb_model as model

SAMPLE_RATE = 2.046e6
FORMAT_TAG = 0xCB7B0001
CASE_LINES = 2336
CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# front-end filter width, in chips
CHIP_EDGE = 0.5

# rate hypothesis step, 2^-48 cycles per sample squared (a quarter cycle at the block ends)
RATE_STEP = 1 << 23

REGISTER_ORDER = ("CARR_FREQ", "CARR_PHASE", "RATE_BASE", "RATE_STEP",
                  "CODE_CHIP", "CODE_FRAC", "CODE_RATE", "PASSES")


def random_code(rng):
    bits = [rng.getrandbits(1) for _ in range(model.CODE_LENGTH)] + [0] * 4
    return [sum(bits[16 * w + b] << b for b in range(16)) for w in range(256)]


def hertz_to_frequency(hertz):
    return round(hertz / SAMPLE_RATE * 2 ** 32)


def passes_register(rates, first_group, groups, bank=0):
    return rates | (first_group << 8) | (groups << 16) | (bank << 24)


def quantize(x):
    return model.sat(-8, 7, math.floor(x + 0.5))


def chip_value(bits, tau):
    # Average the chip sign over the filter width, so that samples near a chip
    # edge are weaker. Without it the position inside a run is not observable.
    low = tau - CHIP_EDGE / 2
    high = tau + CHIP_EDGE / 2
    edge = math.floor(high)
    first = 1 - 2 * bits[math.floor(low) % model.CODE_LENGTH]
    second = 1 - 2 * bits[edge % model.CODE_LENGTH]
    if math.floor(low) == edge:
        return first
    return ((edge - low) * first + (high - edge) * second) / CHIP_EDGE


def synthesize(rng, code_words, regs, amplitude, noise, delay, doppler_bins, rate_steps,
               lanes=12):
    # Place the signal at delay hypothesis `delay`, `doppler_bins` bins above
    # CARR_FREQ and `rate_steps` rate steps above RATE_BASE.
    config = model.configuration(regs, lanes)
    bits = model.code_bits(code_words)
    frequency = config["CARR_FREQ"] / 2 ** 32 + doppler_bins / model.BLOCK
    rate = (config["RATE_BASE"] + rate_steps * config["RATE_STEP"]) / 2 ** 48
    phase = rng.random()
    samples = []
    for i in range(model.BLOCK):
        tau = model.code_phase(config, i) / 2 ** 24 + delay / 8
        t = i - model.BLOCK // 2
        theta = phase + frequency * t + rate * t * t / 2
        value = amplitude * chip_value(bits, tau) if amplitude else 0.0
        re = value * math.cos(2 * math.pi * theta) + rng.gauss(0, noise)
        im = value * math.sin(2 * math.pi * theta) + rng.gauss(0, noise)
        samples.append((quantize(re), quantize(im)))
    return samples


# case table

CASES = [
    # name, lanes, seed, bank, rates, first group, groups, amplitude, delay, Doppler bins, rate steps
    ("short", 12, 11, 0, 2, 0, 1, 1.2, 21.0, -2.4, 0.3),
    ("groups", 12, 12, 0, 2, 1, 2, 1.2, 30.7, 5.6, 0.8),
    ("full", 12, 13, 0, 8, 0, 4, 1.0, 9.3, -7.2, 4.6),
    ("edge_low", 12, 14, 0, 2, 0, 1, 1.2, -5.0, 1.2, 0.2),
    ("edge_high", 12, 15, 0, 2, 3, 1, 1.2, 52.0, -0.7, 0.6),
    ("rate", 12, 16, 0, 3, 2, 1, 1.2, 38.2, 1.7, 1.4),
    ("noise", 12, 17, 0, 2, 0, 1, 0.0, 0.0, 0.0, 0.0),
    ("bank1", 12, 18, 1, 2, 1, 1, 1.2, 12.6, -10.5, 0.5),
    ("short_l8", 8, 11, 0, 2, 0, 1, 1.2, 21.0, -2.4, 0.3),
]

NOISE = 2.0


def case_setup(seed, bank, rates, first_group, groups):
    rng = random.Random(seed)
    code_words = random_code(rng)
    regs = {
        "CARR_FREQ": model.wrap(hertz_to_frequency(rng.uniform(-4000, 4000)), 32),
        "CARR_PHASE": rng.getrandbits(32),
        "RATE_BASE": model.wrap(rng.randint(-RATE_STEP, RATE_STEP), 32),
        "RATE_STEP": RATE_STEP,
        "CODE_CHIP": rng.randrange(model.CODE_LENGTH),
        "CODE_FRAC": rng.getrandbits(24),
        "CODE_RATE": 0x800000 + rng.randint(-12, 12),
        "PASSES": passes_register(rates, first_group, groups, bank),
    }
    return rng, code_words, regs


def choose_probes(rng, update, lanes):
    # Read four words of each of the last two slots, which lie in different
    # SRAMs, with the pass peak and both halves of one word among them.
    passes = update["passes"]
    chosen = []
    for entry in passes[-2:] if len(passes) > 1 else passes * 2:
        k, f, _ = entry["peak"]
        u = model.fft_output_order().index(f) // 2
        words = [(k, u, 0), (k, u, 1),
                 (0, rng.randrange(16), rng.getrandbits(1)),
                 (rng.randrange(1, lanes + 2), rng.randrange(16), rng.getrandbits(1))]
        for lane, word, upper in words:
            address = entry["base"] + 16 * lane + word
            chosen.append((model.surface_address(entry["ram"], address, upper),
                           (update["surface"][entry["ram"]][address] >> (32 * upper)) & 0xFFFFFFFF))
    return chosen


def case_words(lanes, regs, update, probes, code_words, samples):
    registers = update["registers"]
    words = [FORMAT_TAG, lanes]
    words += [model.wrap(regs[name], 32) for name in REGISTER_ORDER]
    words += [registers[name] for name in ("RESULT_DELAY", "RESULT_DOPPLER", "RESULT_RATE",
                                           "RESULT_POWER", "RESULT_PEAK", "STATUS_EDGE")]
    for address, value in probes:
        words += [address, value]
    words += code_words
    for w in range(model.BLOCK // 4):
        words.append(sum(model.pack_sample(*samples[4 * w + b]) << (8 * b) for b in range(4)))
    assert len(words) == CASE_LINES
    return words


def check_case(name, update, delay, doppler_bins, rate_steps):
    result = update["result"]
    if name == "noise":
        return []
    problems = []
    if name == "edge_low" and not result["edge_low"]:
        problems.append("EDGE_LOW not set")
    if name == "edge_high" and not result["edge_high"]:
        problems.append("EDGE_HIGH not set")
    if name.startswith("edge"):
        return problems
    if abs(result["delay"] / 256 - delay) > 3:
        problems.append("delay %.2f, placed at %.2f" % (result["delay"] / 256, delay))
    if abs(result["doppler"] / 256 - doppler_bins) > 0.7:
        problems.append("Doppler %.2f, placed at %.2f" % (result["doppler"] / 256, doppler_bins))
    if abs(result["rate"] / 256 - rate_steps) > 0.75:
        problems.append("rate %.2f, placed at %.2f" % (result["rate"] / 256, rate_steps))
    return problems


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    failures = 0
    for name, lanes, seed, bank, rates, first_group, groups, amplitude, delay, doppler, rate in CASES:
        rng, code_words, regs = case_setup(seed, bank, rates, first_group, groups)
        samples = synthesize(rng, code_words, regs, amplitude, NOISE, delay, doppler, rate, lanes)
        update = model.run_update(samples, code_words, regs, lanes)
        probes = choose_probes(random.Random(seed), update, lanes)
        words = case_words(lanes, regs, update, probes, code_words, samples)

        # write the case with its header
        signal = ("no signal" if amplitude == 0 else
                  "signal at delay %.1f, Doppler %+.1f bins, rate %.1f steps"
                  % (delay, doppler, rate))
        header = [
            "// Cubeb-TRK test case %s, written by model/gen_cases.py (do not edit)" % name,
            "// LANES=%d, bank %d, g0=%d, NG=%d, NR=%d, %s" % (lanes, bank, first_group,
                                                            groups, rates, signal),
        ]
        with open(os.path.join(CASE_DIR, name + ".hex"), "w") as handle:
            handle.write("\n".join(header + ["%08X" % word for word in words]) + "\n")

        # report the case against the placed signal
        result = update["result"]
        problems = check_case(name, update, delay, doppler, rate)
        failures += bool(problems)
        print("%-9s delay %8.3f  Doppler %7.3f  rate %6.3f  power %6d  j %2d f %2d r %d g %d"
              "  edge %d%d  %s" % (name, result["delay"] / 256, result["doppler"] / 256,
                                   result["rate"] / 256, result["power"], result["j"],
                                   result["f"], result["r"], result["g"],
                                   result["edge_high"], result["edge_low"],
                                   "; ".join(problems) or "ok"))
    print("%d cases written to tests/cases, %d off target" % (len(CASES), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
