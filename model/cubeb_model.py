# Cubeb-TRK reference model

import math

BLOCK = 8192
SUBBLOCK = 256
SUBBLOCKS = 32
HYPOTHESES = 48
CODE_LENGTH = 4092
SLOTS = 4


# integer helpers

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
    # Saturate the halved value. Only a - b = 65,535 (32,767 minus -32,768)
    # gives 32,768, which does not fit 16 bits; lane sums never get there.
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


def fft32(x, twiddles=TWIDDLES):
    values = [(int(re), int(im)) for re, im in x]
    for t in range(1, 6):
        values = fft_stage(values, t, twiddles)

    # undo the bit-reversed order of the in-place transform
    bins = [None] * 32
    for position, value in enumerate(values):
        bins[bitrev(position, 5)] = value
    return bins


# FFT output order

def phi(u):
    return bitrev(u ^ (4 * (u // 8)), 4)


def fft_output_order():
    order = []
    for u in range(16):
        order += [phi(u), phi(u) + 16]
    return order
