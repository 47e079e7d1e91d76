#!/usr/bin/env python3
# Cubeb-TRK model self-test

import cmath
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cubeb_model as model
import gen_cases

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print("PASS %s%s" % (name, ", " + detail if detail else ""))
    else:
        failed += 1
        print("FAIL %s%s" % (name, ", " + detail if detail else ""))


def run(test):
    # Count a test that raises as failed, so that it never passes unseen.
    try:
        test()
    except Exception:
        check(test.__name__, False, "raised:\n" + traceback.format_exc())


# wipe-off

def test_wipeoff():
    check("cosine table", [model.COS[a] for a in (0, 16, 32, 64, 100, 128, 192, 255)]
          == [127, 117, 90, 0, -98, -127, 0, 127])
    check("sine table", model.SIN[64] == 127 and model.SIN[192] == -127 and model.SIN[0] == 0)

    # work these out by hand from the table
    check("wipe-off a=0", model.wipeoff(7, -8, 0) == (28, -32))
    check("wipe-off a=32", model.wipeoff(-8, -8, 32) == (-45, 0))
    check("wipe-off a=200", model.wipeoff(3, 5, 200) == (-17, 16))

    # keep the table clear of rounding ties in floating point
    margin = min(abs((127 * math.cos(2 * math.pi * a / 256)) % 1 - 0.5) for a in range(256))
    check("cosine table free of ties", margin > 1e-6, "closest %.4f" % margin)


# FFT

DFT_FRAMES = 300


def dft32(x):
    return [sum(complex(*x[m]) * cmath.exp(-2j * math.pi * m * f / 32) for m in range(32)) / 32
            for f in range(32)]


def fft_error_bound(amplitude):
    # Each stage rounds by at most half an LSB on each part in the halving and,
    # in stages 1 to 3, again in the multiplier, so about one LSB per stage.
    # The quantized twiddles of stages 1 to 3 add up to delta times a value's
    # magnitude, which never exceeds the largest input magnitude. Earlier
    # errors pass the halving no larger and grow by 1 + delta in a multiply.
    delta = max(abs(complex(*model.TWIDDLES[e]) / 2048 - cmath.exp(-2j * math.pi * e / 32))
                for e in range(16))
    half_lsb = math.sqrt(0.5)
    error = 0.0
    for t in range(1, 6):
        if t <= 3:
            error = (1 + delta) * (error + half_lsb) + delta * amplitude + half_lsb
        else:
            error = error + half_lsb
    return error


def dft_frames(rng):
    frames = []

    # take random frames in the lane range
    for _ in range(DFT_FRAMES):
        frames.append([(rng.randint(-16384, 16384), rng.randint(-16384, 16384))
                       for _ in range(32)])

    # add lane full scale, tones at every bin and 16-bit extremes
    for _ in range(20):
        frames.append([(rng.choice((-16384, 16384)), rng.choice((-16384, 16384)))
                       for _ in range(32)])
    for f in range(32):
        frames.append([(round(23170 * math.cos(2 * math.pi * f * m / 32)),
                        round(23170 * math.sin(2 * math.pi * f * m / 32))) for m in range(32)])
    frames.append([(32767, 0)] * 32)
    frames.append([(32767 if m % 2 == 0 else -32767, 0) for m in range(32)])
    frames.append([(0, -32768)] * 32)
    frames.append([(32767, 0)] + [(0, 0)] * 15 + [(-32768, 0)] + [(0, 0)] * 15)
    return frames


def worst_dft_error(frames, twiddles):
    # return the frame error that comes nearest its bound
    worst = None
    for x in frames:
        amplitude = max(abs(complex(*value)) for value in x)
        bound = fft_error_bound(amplitude)
        reference = dft32(x)
        result = model.fft32(x, twiddles)
        error = max(abs(complex(*result[f]) - reference[f]) for f in range(32))
        if worst is None or error / bound > worst[0] / worst[1]:
            worst = (error, bound)
    return worst


def test_fft():
    table = model.twiddle_table()
    check("twiddles within 12 bits",
          all(-2048 <= part <= 2047 for e in range(1, 16) for part in table[e]))
    check("twiddle W^4", table[4] == (1448, -1448))
    check("twiddle W^8 is -j", table[8] == (0, -2048))

    # compare the multiplier with the swap of stage 4
    rng = random.Random(1)
    values = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(2000)]
    values += [(-32768, -32768), (32767, -32768), (-32768, 32767)]
    check("multiply by W^8 is the swap",
          all(model.twiddle_multiply(z, 8) == (z[1], model.sat16(-z[0])) for z in values))

    check("halving saturates at 65,535", model.halve((65535, -65536)) == (32767, -32768))

    frames = dft_frames(random.Random(2))
    error, bound = worst_dft_error(frames, model.TWIDDLES)
    check("fft32 against DFT / 32 over %d frames" % len(frames), error <= bound,
          "worst error %.2f LSB against bound %.2f" % (error, bound))
    print("     bound %.2f LSB at lane full scale (magnitude 23,170), %.2f LSB at 1,000"
          % (fft_error_bound(23170), fft_error_bound(1000)))

    # show that the DFT check rejects a conjugated W^3
    wrong = list(model.TWIDDLES)
    wrong[3] = (wrong[3][0], -wrong[3][1])
    error, bound = worst_dft_error(frames[:20], wrong)
    check("DFT check rejects a wrong twiddle", error > bound,
          "worst error %.2f LSB against bound %.2f" % (error, bound))


def test_output_order():
    order = [0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
             3, 19, 11, 27, 7, 23, 15, 31, 1, 17, 9, 25, 5, 21, 13, 29]
    check("output order", model.fft_output_order() == order)
    check("phi pairs", all(order[2 * u] == model.phi(u) for u in range(16)))

    # pack a lane with known sums and bins
    sums = [(m, -m - 1) for m in range(32)]
    words = model.input_words(sums)
    check("input word packing", words[0] == 0xFFFE0001FFFF0000
          and words[15] == (0xFFE0001F << 32 | 0xFFE1001E))
    bins = [(f, 100 + f) for f in range(32)]
    words = model.output_words(bins)
    check("output word packing", words[1] == ((124 << 16 | 24) << 32) | (108 << 16 | 8))


# code replica and slots

def test_replica():
    bits = [0] * model.CODE_LENGTH
    bits[4091] = 1
    check("guard lane below chip 0 wraps", model.chip_index(0, -4) == 4091
          and model.chip(bits, 0, -4) == 1)
    check("chip steps every 8 hypotheses", model.chip_index(0, 7) == 0
          and model.chip_index(0, 8) == 1)
    check("slot placement", [model.slot_location(n) for n in range(5)]
          == [(0, 0), (1, 0), (0, 256), (1, 256), (0, 0)])
    check("surface address", model.surface_address(1, 300, 1) == 0x2000 | 1 << 10 | 600 | 1)

    # refuse out-of-range pass settings
    regs = dict(CARR_FREQ=0, CARR_PHASE=0, RATE_BASE=0, RATE_STEP=0, CODE_CHIP=0,
                CODE_FRAC=0, CODE_RATE=0x800000, PASSES=gen_cases.passes_register(1, 0, 1))
    refused = []
    for passes, chip in ((gen_cases.passes_register(0, 0, 1), 0),
                         (gen_cases.passes_register(9, 0, 1), 0),
                         (gen_cases.passes_register(1, 0, 0), 0),
                         (gen_cases.passes_register(1, 3, 2), 0),
                         (gen_cases.passes_register(1, 0, 1), 4092)):
        try:
            model.configuration(dict(regs, PASSES=passes, CODE_CHIP=chip), 12)
            refused.append(False)
        except ValueError:
            refused.append(True)
    check("start refused on bad settings", all(refused), str(refused))
    check("start taken at the limits", model.configuration(
        dict(regs, PASSES=gen_cases.passes_register(8, 0, 6), CODE_CHIP=4091), 8) is not None)


# search and interpolation

def test_search():
    # give two bins of lane 1 equal power, bin 16 ahead of bin 8 in scan order
    spectra = [[(0, 0)] * 32 for _ in range(14)]
    spectra[1][8] = (160, 0)
    spectra[1][16] = (0, 160)
    spectra[12][3] = (150, 0)
    spectra[13][3] = (999, 999)
    check("search keeps the first of equal powers", model.search_slot(spectra, 12) == (1, 16, 100))
    check("power drops the low 4 bits", model.power((-17, 31)) == 4 + 1)


def test_interpolation():
    check("flat gives zero", model.parabola_offset(100, 100, 100) == 0)
    check("ramp gives zero", model.parabola_offset(50, 100, 150) == 0)
    check("symmetric peak gives zero", model.parabola_offset(50, 100, 50) == 0)
    check("vertex truncated towards zero", model.parabola_offset(80, 100, 60) == -42
          and model.parabola_offset(60, 100, 80) == 42)
    check("vertex towards the larger side", model.parabola_offset(0, 100, 25) == 18)
    check("equal neighbour gives half a step", model.parabola_offset(100, 100, 0) == -128
          and model.parabola_offset(0, 100, 100) == 128)

    check("delay edge low", model.delay_offset(150, 100, 10) == (-128, True, False))
    check("delay edge high", model.delay_offset(10, 100, 150) == (128, False, True))
    check("delay edge low wins", model.delay_offset(150, 100, 150) == (-128, True, False))
    check("delay equal to P0 is no edge", model.delay_offset(100, 100, 10) == (-128, False, False))
    check("delay inside", model.delay_offset(80, 100, 60) == (-42, False, False))

    check("rate without rate -", model.rate_offset(None, 100, 90) == 0)
    check("rate without rate +", model.rate_offset(90, 100, None) == 0)
    check("rate with both", model.rate_offset(80, 100, 60) == -42)


# carrier NCO

def mid_block_frequencies(carr_freq, base, step, rates, pivot=True):
    frequencies = []
    for r in range(rates):
        s = base + r * step
        states = model.carrier_nco(carr_freq, 0, s, model.BLOCK // 2 + 2)
        if not pivot:
            states = block_start_nco(carr_freq, s, model.BLOCK // 2 + 2)
        states = list(states)
        frequency = states[model.BLOCK // 2][1]
        increment = model.wrap(states[model.BLOCK // 2 + 1][0] - states[model.BLOCK // 2][0], 32)
        frequencies.append((frequency, increment))
    return frequencies


def block_start_nco(carr_freq, s, count):
    frequency = model.signed(carr_freq << 16, 48)
    phase = 0
    for _ in range(count):
        yield phase, frequency
        phase = model.wrap(phase + (frequency >> 16), 32)
        frequency = model.signed(frequency + s, 48)


def test_rate_pivot():
    for carr_freq, base, step in ((hz(1800), -3 << 23, 1 << 23), (hz(-3900), 0, 12345677),
                                  (-(1 << 31), -(1 << 31), (1 << 31) - 1)):
        frequencies = mid_block_frequencies(carr_freq, base, step, 8)
        check("rates share the sample-4,096 frequency (CARR_FREQ %d)" % carr_freq,
              all(f == model.signed(carr_freq << 16, 48) and i == model.wrap(carr_freq, 32)
                  for f, i in frequencies))

    # show that the check rejects a pivot at the block start
    frequencies = mid_block_frequencies(hz(1800), -3 << 23, 1 << 23, 8, pivot=False)
    check("pivot check rejects a block-start pivot",
          not all(f == model.signed(hz(1800) << 16, 48) for f, _ in frequencies))


def hz(hertz):
    return gen_cases.hertz_to_frequency(hertz)


# known signal

def signal_update(seed, offset, doppler, rate, rates=3, group=1):
    rng, code_words, regs = gen_cases.case_setup(seed, 0, rates, group, 1)
    config = model.configuration(regs, 12)
    e = (model.code_phase(config, model.BLOCK // 2) >> 21) % 8
    centre = (8 * ((e + 20) // 4) - 2 * e + 3) / 2
    delay = centre + offset
    samples = gen_cases.synthesize(rng, code_words, regs, 1.2, gen_cases.NOISE, delay,
                                   doppler, rate)
    return model.run_update(samples, code_words, regs), delay, centre, e


def signal_checks(label, update, delay, centre, e, doppler, rate):
    result = update["result"]
    off_delay, off_doppler, off_rate = result["offsets"]
    run = (e + result["d"]) // 4
    check("%s: lane in the signal's run" % label, run == (e + math.floor(centre)) // 4,
          "j %d, g %d, d %d" % (result["j"], result["g"], result["d"]))
    check("%s: bin" % label, result["f"] == round(doppler) % 32, "f %d" % result["f"])
    check("%s: rate index" % label, result["r"] == round(rate), "r %d" % result["r"])
    check("%s: delay offset sign" % label, (off_delay > 0) == (delay > centre) and off_delay != 0,
          "off %d, delay %.2f, run centre %.2f" % (off_delay, delay, centre))
    check("%s: Doppler offset sign" % label,
          (off_doppler > 0) == (doppler > round(doppler)) and off_doppler != 0,
          "off %d" % off_doppler)
    check("%s: rate offset sign" % label, (off_rate > 0) == (rate > round(rate)) and off_rate != 0,
          "off %d" % off_rate)
    check("%s: delay within half a lane" % label, abs(result["delay"] / 256 - delay) <= 2,
          "%.3f" % (result["delay"] / 256))
    check("%s: no edge" % label, not result["edge_low"] and not result["edge_high"])
    return result


def test_known_signal():
    update, delay, centre, e = signal_update(21, 1.0, 3.3, 1.3)
    signal_checks("signal above", update, delay, centre, e, 3.3, 1.3)

    update, delay, centre, e = signal_update(22, -1.0, -3.3, 0.7)
    signal_checks("signal below", update, delay, centre, e, -3.3, 0.7)

    # show that the generator's own check notices a misplaced signal
    problems = gen_cases.check_case("short", update, delay + 8, -1.0, 0.7)
    check("case check rejects a misplaced signal", len(problems) == 2, "; ".join(problems))


def test_update_shape():
    rng, code_words, regs = gen_cases.case_setup(5, 1, 2, 1, 2)
    samples = gen_cases.synthesize(rng, code_words, regs, 1.2, gen_cases.NOISE, 20.5, 0.0, 0.0,
                                   lanes=8)
    update = model.run_update(samples, code_words, regs, lanes=8)
    passes = update["passes"]
    check("LANES=8 builds 10 lanes", all(len(entry["sums"]) == 10 for entry in passes))
    check("LANES=8 groups in passes", [entry["group"] for entry in passes] == [1, 1, 2, 2]
          and [entry["rate"] for entry in passes] == [0, 1, 0, 1])
    last = passes[-1]
    check("surface holds the last slot's bins",
          update["surface"][last["ram"]][last["base"]:last["base"] + 160]
          == sum(last["output_words"], []))
    check("unwritten surface stays unknown", update["surface"][1][last["base"] + 160] is None)
    check("lane sums stay in 16 bits", all(-16384 <= part <= 16384 for entry in passes
                                          for lane in entry["sums"] for z in lane for part in z))


# case files

def read_case(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    return [int(line, 16) for line in lines]


def verify_case(words):
    if len(words) != gen_cases.CASE_LINES or words[0] != gen_cases.FORMAT_TAG:
        return False, "%d words, tag %08X" % (len(words), words[0])

    # run the model on the file's own block and registers
    lanes = words[1]
    regs = dict(zip(gen_cases.REGISTER_ORDER, words[2:10]))
    code_words = words[32:288]
    samples = [(word >> (8 * b)) & 0xFF for word in words[288:] for b in range(4)]
    update = model.run_update(samples, code_words, regs, lanes)
    registers = update["registers"]
    expected = [registers[name] for name in ("RESULT_DELAY", "RESULT_DOPPLER", "RESULT_RATE",
                                             "RESULT_POWER", "RESULT_PEAK", "STATUS_EDGE")]

    # compare the probes and their coverage
    addresses = words[16:32:2]
    probes_match = all(
        (update["surface"][(address >> 10) & 1][(address >> 1) & 511]
         >> (32 * (address & 1))) & 0xFFFFFFFF == value
        for address, value in zip(addresses, words[17:32:2]))
    covered = ({(address >> 10) & 1 for address in addresses} == {0, 1}
               and {address & 1 for address in addresses} == {0, 1})
    return (words[10:16] == expected and probes_match and covered,
            "LANES=%d, results %s, probes %s" % (lanes,
                                                 "match" if words[10:16] == expected else "differ",
                                                 "match" if probes_match else "differ"))


def test_case_files():
    for name in [case[0] for case in gen_cases.CASES]:
        path = os.path.join(gen_cases.CASE_DIR, name + ".hex")
        if not os.path.exists(path):
            check("case %s" % name, False, "file missing, run gen_cases.py")
            continue
        words = read_case(path)
        check("case %s" % name, *verify_case(words))

        # show once that a changed probe value is caught
        if name == "short":
            words[17] ^= 1
            ok, detail = verify_case(words)
            check("case check rejects a changed probe", not ok, detail)


def main():
    for test in (test_wipeoff, test_fft, test_output_order, test_replica, test_search,
                 test_interpolation, test_rate_pivot, test_known_signal, test_update_shape,
                 test_case_files):
        print("-- %s" % test.__name__)
        run(test)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
