#!/usr/bin/env python3
# Back-end test cases from the reference model

import argparse
import contextlib
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import cubeb_model as model
import gen_cases

PASS_TABLE = 16
SUMS = PASS_TABLE + 4 * 32


def pack(z):
    return model.pack_complex(z)


def case_words(lanes, regs, update):
    # Lay out header, pass table, sub-block sums and the final surface as the
    # testbench reads them.
    passes = update["passes"]
    registers = update["registers"]
    words = [lanes, len(passes)]
    words += [model.wrap(regs[name], 32) for name in gen_cases.REGISTER_ORDER]
    words += [registers[name] for name in ("RESULT_DELAY", "RESULT_DOPPLER", "RESULT_RATE",
                                           "RESULT_POWER", "RESULT_PEAK", "STATUS_EDGE")]
    config = model.configuration(regs, lanes)
    for n in range(32):
        if n < len(passes):
            s = model.wrap(model.rate_value(config, passes[n]["rate"]), 36)
            words += [passes[n]["group"], passes[n]["rate"], s & 0xFFFFFFFF, s >> 32]
        else:
            words += [0, 0, 0, 0]
    assert len(words) == SUMS
    for entry in passes:
        for lane in entry["sums"]:
            words += [pack(z) for z in lane]
    for ram in range(2):
        for word in range(512):
            value = update["surface"][ram][word]
            if value is None:
                words += [0, 0, 0]
            else:
                words += [1, value & 0xFFFFFFFF, value >> 32]
    return words


def write_case(directory, name, lanes, regs, update, comment):
    path = os.path.join(directory, name + ".hex")
    header = ["// Back-end case %s, written by tests/back/make_cases.py (do not edit)" % name,
              "// LANES=%d, %s" % (lanes, comment)]
    with open(path, "w") as handle:
        handle.write("\n".join(header + ["%08X" % w for w in case_words(lanes, regs, update)]))
        handle.write("\n")
    return path


@contextlib.contextmanager
def given_sums(table):
    # Hand the model's update the sums of `table` (pass, lane) in its own
    # order, and skip the carrier and code work that they replace.
    lanes = iter([lane for entry in table for lane in entry])
    saved = (model.lane_sums, model.broadcast, model.lane_chips)
    model.lane_sums = lambda samples, chips: next(lanes)
    model.broadcast = lambda samples, addresses: None
    model.lane_chips = lambda bits, config, d: None
    try:
        yield
    finally:
        model.lane_sums, model.broadcast, model.lane_chips = saved


def clip(x):
    return max(-16384, min(16384, int(round(x))))


def tone(amplitude, frequency, phase=0.0):
    # complex tone over the 32 sub-blocks, `frequency` in bins
    return [(amplitude * math.cos(2 * math.pi * (frequency * m / 32 + phase)),
             amplitude * math.sin(2 * math.pi * (frequency * m / 32 + phase)))
            for m in range(32)]


def cosine(amplitude, frequency):
    return [(amplitude * math.cos(2 * math.pi * frequency * m / 32), 0.0) for m in range(32)]


def noise(rng, level):
    return [(rng.gauss(0, level), rng.gauss(0, level)) for _ in range(32)]


def add(*parts):
    return [(clip(sum(p[m][0] for p in parts)), clip(sum(p[m][1] for p in parts)))
            for m in range(32)]


def crafted_regs(rng, rates, first_group, groups):
    return {
        "CARR_FREQ": rng.getrandbits(32),
        "CARR_PHASE": rng.getrandbits(32),
        "RATE_BASE": rng.getrandbits(32),
        "RATE_STEP": rng.getrandbits(32),
        "CODE_CHIP": rng.randrange(model.CODE_LENGTH),
        "CODE_FRAC": rng.getrandbits(24),
        "CODE_RATE": rng.getrandbits(24),
        "PASSES": gen_cases.passes_register(rates, first_group, groups),
    }


def run_crafted(lanes, regs, table):
    with given_sums(table):
        return model.run_update([0] * model.BLOCK, [0] * 256, regs, lanes)


def ties(update):
    # count equal maxima inside the winning slot and among the candidates
    winner = update["winner"]
    spectra = update["passes"][winner["pass"]]["spectra"]
    lanes = len(spectra) - 2
    in_slot = sum(model.power(spectra[k][f]) == winner["power"]
                  for k in range(1, lanes + 1) for f in range(32))
    among = sum(c["power"] == winner["power"] for c in update["candidates"])
    return in_slot, among


# crafted surfaces

def case_tie(rng, lanes):
    # Passes 1 and 2 are equal, two lanes of each are equal and each of them
    # holds a real cosine, so that bins 7 and 25 tie. The first in pass, lane
    # and scan order must win.
    regs = crafted_regs(rng, 3, 1, 1)
    peak = add(cosine(6000, 7))
    second = [add(noise(rng, 40)) for _ in range(lanes + 2)]
    second[3] = peak
    second[7] = list(peak)
    first = [add(noise(rng, 40)) for _ in range(lanes + 2)]
    first[5] = add(tone(2000, 3.3), noise(rng, 20))
    return regs, [first, second, list(second)]


def case_guard(rng, lanes, low):
    # A guard lane above the main maximum puts the peak at the window edge.
    regs = crafted_regs(rng, 2, 0 if low else group_total(lanes) - 1, 1)
    table = []
    for n in range(2):
        entry = [add(noise(rng, 30)) for _ in range(lanes + 2)]
        main, guard = (1, 0) if low else (lanes, lanes + 1)
        entry[main] = add(tone(2000 - 300 * n, 10.4), noise(rng, 10))
        entry[guard] = add(tone(2600 - 300 * n, 10.4), noise(rng, 10))
        table.append(entry)
    return regs, table


def group_total(lanes):
    return model.group_count(lanes)


def case_single_rate(rng, lanes):
    # One rate, so both rate neighbours are missing.
    regs = crafted_regs(rng, 1, 1, 2 if lanes == 12 else 3)
    groups = (regs["PASSES"] >> 16) & 0xF
    table = []
    for n in range(groups):
        entry = [add(noise(rng, 25)) for _ in range(lanes + 2)]
        entry[6] = add(tone(1800 + 400 * (n == 1), -4.4), noise(rng, 10))
        entry[5] = add(tone(900, -4.4), noise(rng, 10))
        entry[7] = add(tone(1200, -4.4), noise(rng, 10))
        table.append(entry)
    return regs, table


def case_rotation(rng, lanes):
    # Eight passes reuse every slot twice. The peak sits in a middle rate of
    # the last group, with weaker copies in its rate neighbours.
    first_group = group_total(lanes) - 2
    regs = crafted_regs(rng, 4, first_group, 2)
    table = [[add(noise(rng, 60)) for _ in range(lanes + 2)] for _ in range(8)]
    winner = 6
    lane = lanes - 2
    for n, amplitude in ((winner - 1, 1500), (winner, 2200), (winner + 1, 1100)):
        table[n][lane] = add(tone(amplitude, 15.6), noise(rng, 10))
        table[n][lane - 1] = add(tone(amplitude * 0.5, 15.6), noise(rng, 10))
        table[n][lane + 1] = add(tone(amplitude * 0.7, 15.6), noise(rng, 10))
    return regs, table


def case_rising(rng, lanes):
    # Every pass beats the one before, so every pass with a rate before it
    # reads its rate - neighbour while the lanes unload the next slot.
    first_group = group_total(lanes) - 2
    regs = crafted_regs(rng, 4, first_group, 2)
    table = []
    for n in range(8):
        entry = [add(noise(rng, 40)) for _ in range(lanes + 2)]
        lane = 1 + (3 * n) % lanes
        entry[lane] = add(tone(1000 + 200 * n, 4.7 + 3.1 * n), noise(rng, 10))
        table.append(entry)
    return regs, table


def case_doppler_wrap(rng, lanes):
    # The peak at bin 31 has its Doppler + neighbour at bin 0.
    regs = crafted_regs(rng, 2, 0, 1)
    table = []
    for n in range(2):
        entry = [add(noise(rng, 30)) for _ in range(lanes + 2)]
        entry[2] = add(tone(2400 - 500 * n, 31.3), noise(rng, 10))
        table.append(entry)
    return regs, table


def case_full_scale(rng, lanes):
    # Sums near the 16-bit limit take the powers close to their full range.
    regs = crafted_regs(rng, 2, 0, 1)
    table = []
    for n in range(2):
        entry = [add(tone(16000, rng.uniform(0, 32)), noise(rng, 200)) for _ in range(lanes + 2)]
        entry[lanes // 2] = add(tone(16300, 2.0 + 0.2 * n))
        table.append(entry)
    return regs, table


CRAFTED = [
    ("tie", 12, case_tie),
    ("guard_low", 12, lambda rng, lanes: case_guard(rng, lanes, True)),
    ("guard_high", 12, lambda rng, lanes: case_guard(rng, lanes, False)),
    ("single_rate", 12, case_single_rate),
    ("rotation", 12, case_rotation),
    ("rising", 12, case_rising),
    ("doppler_wrap", 12, case_doppler_wrap),
    ("full_scale", 12, case_full_scale),
    ("tie_l8", 8, case_tie),
    ("rotation_l8", 8, case_rotation),
    ("single_rate_l8", 8, case_single_rate),
]

# sample blocks of the model's own case table, with the signal placed in them
SAMPLED = ("short", "groups", "rate", "edge_low", "edge_high", "noise", "bank1", "full",
           "short_l8")


def describe(update):
    result = update["result"]
    in_slot, among = ties(update)
    return ("%d passes, winner pass %d j %d f %d r %d g %d, power %d, offsets %s, edge %d%d,"
            " equal maxima %d in slot, %d candidates"
            % (len(update["passes"]), update["winner"]["pass"], result["j"], result["f"],
               result["r"], result["g"], result["power"], result["offsets"],
               result["edge_high"], result["edge_low"], in_slot, among))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    manifest = []

    for name, lanes, build in CRAFTED:
        rng = random.Random(name)
        regs, table = build(rng, lanes)
        update = run_crafted(lanes, regs, table)
        comment = describe(update)
        write_case(args.directory, name, lanes, regs, update, comment)
        manifest.append((name, lanes, len(update["passes"])))
        print("case %-14s %s" % (name, comment), flush=True)

    for row in gen_cases.CASES:
        name, lanes, seed, bank, rates, first_group, groups, amplitude, delay, doppler, rate = row
        if name not in SAMPLED:
            continue
        rng, code_words, regs = gen_cases.case_setup(seed, bank, rates, first_group, groups)
        samples = gen_cases.synthesize(rng, code_words, regs, amplitude, gen_cases.NOISE,
                                       delay, doppler, rate, lanes)
        update = model.run_update(samples, code_words, regs, lanes)
        comment = describe(update)
        write_case(args.directory, name, lanes, regs, update, comment)
        manifest.append((name, lanes, len(update["passes"])))
        print("case %-14s %s" % (name, comment), flush=True)

    with open(os.path.join(args.directory, "manifest.txt"), "w") as handle:
        for name, lanes, passes in manifest:
            handle.write("%s %d %d\n" % (name, lanes, passes))
    print("%d cases written" % len(manifest))


if __name__ == "__main__":
    main()
