# Cubeb-TRK reference model

import math

BLOCK = 8192
SUBBLOCK = 256
SUBBLOCKS = 32
HYPOTHESES = 48
CODE_LENGTH = 4092
SLOTS = 4


# saturation and word widths

def sat(lo, hi, x):
    return lo if x < lo else hi if x > hi else x


def sat16(x):
    return sat(-32768, 32767, x)


def wrap(x, bits):
    return x & ((1 << bits) - 1)


def signed(x, bits):
    x = wrap(x, bits)
    return x - (1 << bits) if x >> (bits - 1) else x


# wipe-off

def cos_table():
    return [math.floor(127 * math.cos(2 * math.pi * a / 256) + 0.5) for a in range(256)]


COS = cos_table()
SIN = [COS[(a - 64) % 256] for a in range(256)]


def wipeoff(i, q, a):
    x = i * COS[a] + q * SIN[a]
    y = q * COS[a] - i * SIN[a]
    return sat(-64, 63, (x + 16) >> 5), sat(-64, 63, (y + 16) >> 5)


# FFT arithmetic

def twiddle_table():
    table = []
    for e in range(16):
        angle = 2 * math.pi * e / 32
        table.append((math.floor(2048 * math.cos(angle) + 0.5),
                      math.floor(-2048 * math.sin(angle) + 0.5)))
    return table


TWIDDLES = twiddle_table()


def halve(z):
    # Only a - b = 65,535 halves to 32,768 and saturates. Lane sums never
    # come near it, but full-scale unit tests do.
    return sat16((z[0] + 1) >> 1), sat16((z[1] + 1) >> 1)


def twiddle_multiply(z, e, twiddles=TWIDDLES):
    if e == 0:
        return z
    wr, wi = twiddles[e]
    zr, zi = z
    return (sat16((zr * wr - zi * wi + 1024) >> 11),
            sat16((zr * wi + zi * wr + 1024) >> 11))


def fft_stage(x, t, twiddles=TWIDDLES):
    h = 16 >> (t - 1)
    out = []
    for base in range(0, 32, 2 * h):
        top = []
        bottom = []
        for p in range(h):
            a = x[base + p]
            b = x[base + p + h]
            top.append(halve((a[0] + b[0], a[1] + b[1])))
            diff = halve((a[0] - b[0], a[1] - b[1]))
            bottom.append(twiddle_multiply(diff, p << (t - 1), twiddles))
        out += top + bottom
    return out


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def fft_stages(x, twiddles=TWIDDLES):
    stages = []
    values = [(int(re), int(im)) for re, im in x]
    for t in range(1, 6):
        values = fft_stage(values, t, twiddles)
        stages.append(values)
    return stages


def fft32(x, twiddles=TWIDDLES):
    # undo the bit-reversed order of the in-place transform
    bins = [None] * 32
    for position, value in enumerate(fft_stages(x, twiddles)[-1]):
        bins[bitrev(position, 5)] = value
    return bins


# output order of the multipath delay-feedback pipeline ("Design of a
# Multipath Delay Feedback (MDF) FFT processor for OFDM", section IV)

def phi(u):
    return bitrev(u ^ (4 * (u // 8)), 4)


def fft_output_order():
    order = []
    for u in range(16):
        order += [phi(u), phi(u) + 16]
    return order


# samples and code bank

def unpack_sample(byte):
    return signed(byte >> 4, 4), signed(byte, 4)


def pack_sample(i, q):
    return (wrap(i, 4) << 4) | wrap(q, 4)


def code_bits(code_words):
    return [(code_words[c // 16] >> (c % 16)) & 1 for c in range(CODE_LENGTH)]


# register fields

def group_count(lanes):
    return HYPOTHESES // lanes


SIGNED_REGISTERS = ("CARR_FREQ", "RATE_BASE", "RATE_STEP")


def pass_settings(passes):
    rates = passes & 0xF
    first_group = (passes >> 8) & 0xF
    groups = (passes >> 16) & 0xF
    bank = (passes >> 24) & 1
    return rates, first_group, groups, bank


def configuration(regs, lanes):
    config = {name: wrap(regs[name], 32) for name in regs}
    for name in SIGNED_REGISTERS:
        config[name] = signed(config[name], 32)
    config["CODE_CHIP"] &= 0xFFF
    config["CODE_FRAC"] &= 0xFFFFFF
    config["CODE_RATE"] &= 0xFFFFFF

    # refuse the start as the register port would
    rates, first_group, groups, _ = pass_settings(config["PASSES"])
    if not 1 <= rates <= 8 or groups == 0 or first_group + groups > group_count(lanes):
        raise ValueError("pass setting out of range: PASSES=0x%08X" % config["PASSES"])
    if config["CODE_CHIP"] > CODE_LENGTH - 1:
        raise ValueError("CODE_CHIP out of range: %d" % config["CODE_CHIP"])
    return config


# carrier NCO

def rate_value(config, r):
    # Keep s exact (35 bits at most for r up to 7). Its width is not given,
    # and a truncated s would break the mid-block pivot for large rates.
    return config["RATE_BASE"] + r * config["RATE_STEP"]


def carrier_start(carr_freq, s):
    return signed((carr_freq << 16) - (s << 12), 48)


def carrier_nco(carr_freq, carr_phase, s, count=BLOCK):
    frequency = carrier_start(carr_freq, s)
    phase = wrap(carr_phase, 32)
    for _ in range(count):
        yield phase, frequency
        phase = wrap(phase + (frequency >> 16), 32)
        frequency = signed(frequency + s, 48)


def carrier_addresses(carr_freq, carr_phase, s):
    return [phase >> 24 for phase, _ in carrier_nco(carr_freq, carr_phase, s)]


def broadcast(samples, addresses):
    return [wipeoff(i, q, a) for (i, q), a in zip(samples, addresses)]


# code replica

def lane_hypothesis(k, g, lanes):
    return group_count(lanes) * (k - 1) + g


def code_phase(config, i):
    return ((config["CODE_CHIP"] << 24) + config["CODE_FRAC"]
            + i * config["CODE_RATE"]) % (CODE_LENGTH << 24)


def chip_index(cp, d):
    return ((cp + (d << 21)) >> 24) % CODE_LENGTH


def chip(bits, cp, d):
    return bits[chip_index(cp, d)]


def lane_chips(bits, config, d):
    return [bits[chip_index(code_phase(config, i), d)] for i in range(BLOCK)]


# lanes

def lane_sums(samples, chips):
    sums = []
    for m in range(SUBBLOCKS):
        re = im = 0
        for (wi, wq), c in zip(samples[SUBBLOCK * m:SUBBLOCK * (m + 1)],
                               chips[SUBBLOCK * m:SUBBLOCK * (m + 1)]):
            if c:
                re -= wi
                im -= wq
            else:
                re += wi
                im += wq
        sums.append((re, im))
    return sums


# surface words

def slot_location(n):
    slot = n % SLOTS
    return slot % 2, 256 * (slot // 2)


def pack_complex(z):
    return wrap(z[0], 16) | (wrap(z[1], 16) << 16)


def unpack_complex(word):
    return signed(word, 16), signed(word >> 16, 16)


def input_words(sums):
    return [pack_complex(sums[2 * w]) | (pack_complex(sums[2 * w + 1]) << 32)
            for w in range(16)]


def output_words(bins):
    return [pack_complex(bins[phi(u)]) | (pack_complex(bins[phi(u) + 16]) << 32)
            for u in range(16)]


def surface_address(ram, word, upper):
    return 0x2000 | (ram << 10) | (word << 1) | upper


# peak search

def power(z):
    return (z[0] >> 4) ** 2 + (z[1] >> 4) ** 2


def search_slot(spectra, lanes):
    best = None
    for k in range(1, lanes + 1):
        for u in range(16):
            for f in (phi(u), phi(u) + 16):
                p = power(spectra[k][f])
                if best is None or p > best[2]:
                    best = (k, f, p)
    return best


# interpolation

def parabola_offset(pm, p0, pp):
    n = pm - pp
    d = pm - 2 * p0 + pp
    if d >= 0:
        return 0
    size = (128 * abs(n)) // abs(d)
    assert size <= 128, "neighbour above the centre"
    return -size if n > 0 else size


def delay_offset(pm, p0, pp):
    if pm > p0:
        return -128, True, False
    if pp > p0:
        return 128, False, True
    return parabola_offset(pm, p0, pp), False, False


def rate_offset(pm, p0, pp):
    if pm is None or pp is None:
        return 0
    return parabola_offset(pm, p0, pp)


# results

def run_centre(config, d):
    e = (code_phase(config, BLOCK // 2) >> 21) % 8
    return 8 * ((e + d) // 4) - 2 * e + 3


def result_registers(result):
    status = (result["edge_high"] << 5) | (result["edge_low"] << 4)
    return {
        "RESULT_DELAY": wrap(result["delay"], 32),
        "RESULT_DOPPLER": wrap(result["doppler"], 32),
        "RESULT_RATE": wrap(result["rate"], 32),
        "RESULT_POWER": result["power"] & 0xFFFFFF,
        "RESULT_PEAK": (result["f"] | (result["j"] << 8) | (result["r"] << 16)
                        | (result["g"] << 24)),
        "STATUS_EDGE": status,
    }


# update

def run_update(samples, code_words, regs, lanes=12):
    config = configuration(regs, lanes)
    groups_total = group_count(lanes)
    rates, first_group, groups, bank = pass_settings(config["PASSES"])
    bits = code_bits(code_words)
    samples = [unpack_sample(s) if isinstance(s, int) else s for s in samples]

    # wipe off once for each rate and replicate once for each hypothesis
    broadcasts = {}
    chips = {}
    surface = [[None] * 512, [None] * 512]
    passes = []
    for n in range(rates * groups):
        g = first_group + n // rates
        r = n % rates
        if r not in broadcasts:
            s = rate_value(config, r)
            addresses = carrier_addresses(config["CARR_FREQ"], config["CARR_PHASE"], s)
            broadcasts[r] = broadcast(samples, addresses)

        # accumulate every built lane
        sums = []
        for k in range(lanes + 2):
            d = lane_hypothesis(k, g, lanes)
            if d not in chips:
                chips[d] = lane_chips(bits, config, d)
            sums.append(lane_sums(broadcasts[r], chips[d]))

        # unload into the slot, then transform in place
        ram, base = slot_location(n)
        inputs = [input_words(lane) for lane in sums]
        spectra = [fft32(lane) for lane in sums]
        outputs = [output_words(lane) for lane in spectra]
        for k in range(lanes + 2):
            surface[ram][base + 16 * k:base + 16 * (k + 1)] = outputs[k]

        k, f, p0 = search_slot(spectra, lanes)
        passes.append({
            "group": g, "rate": r, "slot": n % SLOTS, "ram": ram, "base": base,
            "broadcast": broadcasts[r], "sums": sums, "input_words": inputs, "spectra": spectra,
            "output_words": outputs, "peak": (k, f, p0),
        })

    # complete each candidate with its cross
    candidates = []
    for n, entry in enumerate(passes):
        k, f, p0 = entry["peak"]
        spectra = entry["spectra"]
        r = entry["rate"]
        cross = {
            "delay": (power(spectra[k - 1][f]), power(spectra[k + 1][f])),
            "doppler": (power(spectra[k][(f - 1) % 32]), power(spectra[k][(f + 1) % 32])),
            "rate": (power(passes[n - 1]["spectra"][k][f]) if r > 0 else None,
                     power(passes[n + 1]["spectra"][k][f]) if r < rates - 1 else None),
        }
        candidates.append({"pass": n, "group": entry["group"], "rate": r,
                           "k": k, "f": f, "power": p0, "cross": cross})

    # keep the first of equal maxima
    winner = None
    for candidate in candidates:
        if winner is None or candidate["power"] > winner["power"]:
            winner = candidate

    # interpolate on each axis
    cross = winner["cross"]
    p0 = winner["power"]
    off_delay, edge_low, edge_high = delay_offset(cross["delay"][0], p0, cross["delay"][1])
    off_doppler = parabola_offset(cross["doppler"][0], p0, cross["doppler"][1])
    off_rate = rate_offset(cross["rate"][0], p0, cross["rate"][1])

    j = winner["k"] - 1
    g = winner["group"]
    f = winner["f"]
    d = groups_total * j + g
    result = {
        "delay": 128 * run_centre(config, d) + groups_total * off_delay,
        "doppler": 256 * (f - 32 if f >= 16 else f) + off_doppler,
        "rate": 256 * winner["rate"] + off_rate,
        "power": p0,
        "f": f, "j": j, "r": winner["rate"], "g": g, "d": d,
        "offsets": (off_delay, off_doppler, off_rate),
        "edge_low": int(edge_low), "edge_high": int(edge_high),
        "bank": bank,
    }
    return {
        "result": result,
        "registers": result_registers(result),
        "passes": passes,
        "candidates": candidates,
        "winner": winner,
        "surface": surface,
    }
