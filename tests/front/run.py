#!/usr/bin/env python3
# Front-end unit tests

import argparse
import hashlib
import os
import random
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
BUILD = os.path.join(ROOT, "build", "front")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import cubeb_model as model
import capture_reference

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_SRAM = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
KIT_CELLS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in (
    "sg13g2_udp.v", "sg13g2_stdcell.v")]


def rtl(*names):
    return [os.path.join(ROOT, "rtl", name + ".sv") for name in names]


WRAPPERS = rtl("cubeb_sram_512x64", "cubeb_sram_256x16", "cubeb_clock_gate", "cubeb_sync",
               "cubeb_reset_sync")
FRONT = rtl("cubeb_sram_512x64", "cubeb_sram_256x16", "cubeb_clock_gate", "cubeb_replay",
            "cubeb_wipeoff", "cubeb_lane", "cubeb_lane_array")

BENCHES = {
    "wrappers": ("tb_wrappers", WRAPPERS + KIT_SRAM + KIT_CELLS, {}),
    "capture": ("tb_capture", rtl("cubeb_capture", "cubeb_sram_512x64") + KIT_SRAM, {}),
    "wipeoff": ("tb_wipeoff", rtl("cubeb_wipeoff", "cubeb_clock_gate") + KIT_CELLS, {}),
    "front12": ("tb_front", FRONT + KIT_SRAM + KIT_CELLS, {"LANES": 12}),
    "front8": ("tb_front", FRONT + KIT_SRAM + KIT_CELLS, {"LANES": 8}),
}


# build the benches and run them

def log(text):
    print(text, flush=True)


def build(bench):
    top, sources, parameters = BENCHES[bench]
    sources = [os.path.join(HERE, top + ".sv")] + sources
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--top-module", top,
               "-CFLAGS", "-O1"]
    command += ["-G%s=%d" % item for item in sorted(parameters.items())]
    digest = hashlib.sha1(" ".join(command).encode())
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    folder = os.path.join(BUILD, bench)
    binary = os.path.join(folder, "V" + top)
    stamp = os.path.join(folder, "stamp")
    if os.path.exists(binary) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                return binary
    log("  building %s" % bench)
    os.makedirs(folder, exist_ok=True)
    result = subprocess.run(command + ["-Mdir", folder] + sources, capture_output=True, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError("build of %s failed, see %s/build.log" % (bench, folder))
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def simulate(bench, folder, *plusargs):
    binary = build(bench)
    result = subprocess.run([binary, "+dir=" + folder] + list(plusargs), capture_output=True,
                            text=True, cwd=folder, timeout=600)
    with open(os.path.join(folder, "sim.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError("simulation failed, see %s/sim.log" % folder)
    return result.stdout


def work_folder(name):
    folder = os.path.join(BUILD, "run", name)
    os.makedirs(folder, exist_ok=True)
    return folder


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write("".join("%0*X\n" % (digits, value) for value in values))


def self_checks(output):
    # collect the lines "check NAME ok" or "check NAME FAIL detail" of a self-checking bench
    checks = []
    for line in output.splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "check":
            checks.append((words[1], words[2] == "ok", " ".join(words[3:])))
    if not checks:
        checks.append(("output", False, "the bench reported no check"))
    return checks


# test the wrappers, synchronisers and clock gate

WRAPPER_CHECKS = ("sram64_read", "sram64_mask", "sram64_hold", "sram64_scan", "sram16_read",
                  "sram16_hold", "sram16_scan", "gate_enable", "gate_test", "sync_delay",
                  "sync_reset", "reset_assert", "reset_release", "reset_scan")


def test_wrappers(bad):
    folder = work_folder("wrappers" + ("_bad" if bad else ""))
    output = simulate("wrappers", folder, *(["+bad=1"] if bad else []))
    return self_checks(output)


# test capture

def capture_scenario(name, rng):
    # build the cycles as (strobe, epoch, data, arm, take, release)
    cycles = []

    def idle(count, arm=1):
        cycles.extend([(0, 0, 0, arm, 0, 0)] * count)

    def block(count, gap, arm=1, epoch=True):
        for n in range(count):
            cycles.append((1, int(epoch and n == 0), rng.getrandbits(8), arm, 0, 0))
            idle(gap() if callable(gap) else gap, arm)

    def pulse(take=0, release=0):
        cycles.append((0, 0, 0, 1, take, release))

    if name == "packing":
        idle(5)
        block(8192, lambda: rng.choice((0, 0, 0, 1, 2, 3)))
        idle(10)
    elif name == "back_to_back":
        idle(5)
        block(8192 * 3, 0)
        for start in (8192, 16384):
            index = len(cycles) - 8192 * 3 + start
            cycles[index] = (1, 1) + cycles[index][2:]
        idle(10)
        pulse(take=1)
        idle(5)
        block(8192, 0)
        idle(5)
        pulse(release=1)
        idle(5)
        block(100, 0)
        idle(10)
    elif name == "short_block":
        idle(5)
        block(5001, 0)
        block(8192, lambda: rng.choice((0, 1)))
        idle(7)
        block(13, 0)
        block(8192, 0)
        idle(10)
    elif name == "overrun":
        idle(5)
        block(8192, 0)
        idle(3)
        pulse(take=1)
        block(8192, 0)
        idle(6)
        block(300, 0)
        block(300, 0)
        pulse(release=1)
        idle(4)
        block(8192, 0)
        idle(10)
    elif name == "disarm":
        idle(5)
        block(4000, 0)
        block(4192, 0, arm=0, epoch=False)
        idle(6, arm=0)
        block(200, 0, arm=0)
        idle(3)
        block(2000, 0)
        block(300, 0, arm=0)
        idle(10)
    elif name == "take_window":
        idle(5)
        block(8192, 0)
        idle(5)
        block(8192, 0)
        block(8192, 0)
        for offset in range(1, 4):
            index = len(cycles) - 8192 + offset
            cycles[index] = cycles[index][:4] + (int(offset == 1), 0)
        idle(10)
    return cycles


CAPTURE_SCENARIOS = ("packing", "back_to_back", "short_block", "overrun", "disarm",
                     "take_window")


def test_capture(name, bad):
    rng = random.Random(name)
    cycles = capture_scenario(name, rng)
    expected = capture_reference.run(cycles)

    # drop one strobe in the middle of a block that completes
    driven = list(cycles)
    if bad:
        index = expected["completed"][0]["strobes"][4000]
        driven[index] = (0, 0) + driven[index][2:]

    folder = work_folder("capture_" + name + ("_bad" if bad else ""))
    write_hex(os.path.join(folder, "stimulus.hex"),
              [(s << 8) | (e << 9) | d | (a << 10) | (t << 11) | (r << 12)
               for s, e, d, a, t, r in driven], 4)
    simulate("capture", folder, "+cycles=%d" % len(driven))
    trace = capture_reference.read_trace(os.path.join(folder, "capture.out"))
    return capture_reference.compare(expected, trace)


# test wipe-off

def pass_record(half=0, bank=0, slot=0, group=0, code_chip=0, code_frac=0, code_rate=0x800000,
                carr_phase=0, carr_freq=0, rate_s=0, gap=0):
    return ((model.wrap(rate_s, 36) << 220) | (model.wrap(carr_freq, 32) << 188)
            | (carr_phase << 156) | (code_rate << 132) | (code_frac << 108) | (code_chip << 96)
            | (group << 93) | (slot << 91) | (bank << 90) | (half << 89) | (gap << 88))


def random_carrier(rng):
    return {
        "carr_phase": rng.getrandbits(32),
        "carr_freq": rng.randint(-(1 << 23), 1 << 23),
        "rate_s": rng.randint(-(1 << 25), 1 << 25) * rng.choice((1, 7)),
    }


def expected_broadcast(samples, carrier):
    addresses = model.carrier_addresses(carrier["carr_freq"], carrier["carr_phase"],
                                        carrier["rate_s"])
    return model.broadcast(samples, addresses)


def test_wipeoff(name, bad):
    bad = int(bad)
    rng = random.Random(name)
    if name == "table":
        # step the table address by one a sample over eight passes, so that
        # every address meets every sample value once
        carriers = [{"carr_phase": rng.getrandbits(32), "carr_freq": 1 << 24, "rate_s": 0}
                    for _ in range(8)]
        streams = []
        for p, carrier in enumerate(carriers):
            start = carrier["carr_phase"] >> 24
            stream = []
            for i in range(model.BLOCK):
                value = ((i // 256) + 32 * p + (start + i) % 256) % 256
                stream.append(model.unpack_sample(value))
            streams.append(stream)
        density = 0
    else:
        count = {"rate": 1, "back_to_back": 3, "stalls": 3}[name]
        carriers = [random_carrier(rng) for _ in range(count)]
        streams = [[model.unpack_sample(rng.getrandbits(8)) for _ in range(model.BLOCK)]
                   for _ in range(count)]
        density = 96 if name == "stalls" else 0

    driven = [list(stream) for stream in streams]
    if bad:
        i, q = driven[-1][5000]
        driven[-1][5000] = (i, q ^ 1)

    folder = work_folder("wipeoff_" + name + ("_bad" if bad else ""))
    write_hex(os.path.join(folder, "stream.hex"),
              [model.pack_sample(*sample) for stream in driven for sample in stream], 2)
    write_hex(os.path.join(folder, "passes.hex"),
              [pass_record(slot=p % 4, **carrier) for p, carrier in enumerate(carriers)], 64)
    simulate("wipeoff", folder, "+passes=%d" % len(carriers), "+density=%d" % density,
             "+seed=%d" % rng.randrange(1, 65536), "+bad=%d" % bad)

    records = []
    starts = []
    with open(os.path.join(folder, "wipeoff.out")) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "B":
                records.append((int(words[1]), int(words[2]), int(words[3]), int(words[4]),
                                int(words[5], 16), int(words[6])))
            elif words[0] == "P":
                starts.append(int(words[1]))

    # compare the broadcast samples pass by pass
    mismatches = []
    expected = []
    for p, (carrier, stream) in enumerate(zip(carriers, streams)):
        for index, (wi, wq) in enumerate(expected_broadcast(stream, carrier)):
            expected.append((index, wi, wq, p % 4))
    got = [(index, wi, wq, slot) for _, index, wi, wq, _, slot in records]
    for n, (want, have) in enumerate(zip(expected, got)):
        if want != have:
            mismatches.append("sample %d of pass %d: expected %s, got %s"
                              % (want[0], n // model.BLOCK, want, have))
    if len(expected) != len(got):
        mismatches.append("%d samples expected, %d seen" % (len(expected), len(got)))
    detail = "%d samples" % len(got)
    if name == "table":
        pairs = set()
        for carrier, stream in zip(carriers, streams):
            addresses = model.carrier_addresses(carrier["carr_freq"], carrier["carr_phase"], 0)
            pairs.update(zip(addresses, stream))
        detail += ", %d of the 65536 address and sample pairs" % len(pairs)
    checks = [("broadcast", not mismatches, mismatches[0] if mismatches else detail)]

    # check that the stream goes on without a gap
    cycles = [record[0] for record in records]
    gaps = [n for n in range(1, len(cycles)) if cycles[n] != cycles[n - 1] + 1]
    checks.append(("gapless", not gaps and len(cycles) == len(expected),
                   "gap after sample %d" % gaps[0] if gaps else "%d free cycles" % len(cycles)))
    return checks


# test replay, wipe-off and lanes together

def random_code(rng):
    bits = [rng.getrandbits(1) for _ in range(model.CODE_LENGTH)] + [0] * 4
    return [sum(bits[16 * w + b] << b for b in range(16)) for w in range(256)]


def front_passes(name, rng, lanes):
    groups = model.group_count(lanes)
    code = {"code_chip": rng.randrange(model.CODE_LENGTH), "code_frac": rng.getrandbits(24),
            "code_rate": 0x800000 + rng.randint(-12, 12)}
    if name == "one_pass":
        return [dict(code, half=0, bank=0, slot=0, group=1, **random_carrier(rng))]
    if name in ("two_passes", "heavy_stalls"):
        return [dict(code, half=1, bank=1, slot=2, group=0, **random_carrier(rng)),
                dict(code, half=1, bank=1, slot=3, group=groups - 1, **random_carrier(rng))]
    if name == "stalls":
        return [dict(code, half=h, bank=h, slot=n, group=n % groups, gap=int(n == 2),
                     **random_carrier(rng)) for n, h in enumerate((0, 0, 1, 1))]
    if name == "code_edges":
        # start the lowest lane below chip 0, wrap the code, run the fastest
        # code rate and start on the last chip of a word
        settings = [(0, 0x000010, 0x800000), (4090, 0xFFFFFF, 0xFFFFFF), (15, 0xF00000, 0xFFFFFF),
                    (4079, 0x7FFFFF, 0x000001), (2047, 0, 0)]
        return [dict(code_chip=chip, code_frac=frac, code_rate=rate, half=n % 2, bank=0,
                     slot=n % 4, group=n % groups, **random_carrier(rng))
                for n, (chip, frac, rate) in enumerate(settings)]
    if name == "boundary_reads":
        return [boundary_pass(rng, lanes, n) for n in range(4)]
    raise ValueError(name)


def boundary_pass(rng, lanes, n):
    # The lowest lane's phase changes words in the first or second cycle
    # after the next pass_start, which delays that pass's code reads by one,
    # and the pass starts on the last chip of a word, so that it needs both
    # of its code words at once.
    groups = model.group_count(lanes)
    group = (n * 3) % groups
    modulus = model.CODE_LENGTH << 24
    while True:
        rate = 0x800000 + rng.randint(-4096, 4096)
        frac = rng.getrandbits(24)
        chip = 16 * rng.randrange(255) + 15 - rng.randrange(2)
        start = ((chip << 24) + frac - ((groups - group) << 21)) % modulus
        words = [((start + i * rate) % modulus) >> 28 for i in range(8184, 8190)]
        if (start >> 24) % 16 == 15 and words[3 + n % 2] != words[2 + n % 2]:
            return dict(code_chip=chip, code_frac=frac, code_rate=rate, half=n % 2, bank=0,
                        slot=n, group=group, **random_carrier(rng))


FRONT_TESTS = (("one_pass", 12, 0), ("two_passes", 12, 0), ("stalls", 12, 100),
               ("heavy_stalls", 12, 240), ("code_edges", 12, 40), ("boundary_reads", 12, 0),
               ("one_pass", 8, 0),
               ("two_passes", 8, 60), ("stalls", 8, 160))


def test_front(name, lanes, density, bad):
    bad = int(bad)
    rng = random.Random("%s %d" % (name, lanes))
    halves = [[rng.getrandbits(8) for _ in range(model.BLOCK)] for _ in range(2)]
    banks = [random_code(rng) for _ in range(2)]
    passes = front_passes(name, rng, lanes)

    # corrupt one sample and one code chip that the last pass uses
    driven_halves = [list(half) for half in halves]
    driven_banks = [list(bank) for bank in banks]
    if bad:
        last = passes[-1]
        driven_halves[last["half"]][4321] ^= 0x10
        chip = (last["code_chip"] + 1000) % model.CODE_LENGTH
        driven_banks[last["bank"]][chip // 16] ^= 1 << (chip % 16)

    folder = work_folder("front%d_%s%s" % (lanes, name, "_bad" if bad else ""))
    words = [sum(half[8 * w + b] << (8 * b) for b in range(8))
             for half in driven_halves for w in range(1024)]
    write_hex(os.path.join(folder, "samples.hex"), words, 16)
    write_hex(os.path.join(folder, "code.hex"), driven_banks[0] + driven_banks[1], 4)
    write_hex(os.path.join(folder, "passes.hex"), [pass_record(**entry) for entry in passes], 64)
    simulate("front%d" % lanes, folder, "+passes=%d" % len(passes), "+density=%d" % density,
             "+seed=%d" % rng.randrange(1, 65536), "+trace=1", "+bad=%d" % bad)

    starts, broadcasts, unloads, stalled_reads = [], [], [], []
    with open(os.path.join(folder, "front.out")) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "P":
                starts.append(int(words[1]))
            elif words[0] == "B":
                broadcasts.append((int(words[1]), int(words[2]), int(words[3]), int(words[4]),
                                   int(words[5], 16), int(words[6])))
            elif words[0] == "U":
                unloads.append((int(words[1]), int(words[2]), int(words[3]), int(words[4]),
                                int(words[5], 16)))
            elif words[0] == "X":
                stalled_reads.append(line.strip())

    # compute the model values for every pass
    expected_bc = []
    expected_unload = []
    for entry in passes:
        samples = [model.unpack_sample(value) for value in halves[entry["half"]]]
        bc = expected_broadcast(samples, entry)
        bits = model.code_bits(banks[entry["bank"]])
        config = {"CODE_CHIP": entry["code_chip"], "CODE_FRAC": entry["code_frac"],
                  "CODE_RATE": entry["code_rate"]}
        chips = [model.lane_chips(bits, config, model.lane_hypothesis(k, entry["group"], lanes))
                 for k in range(lanes + 2)]
        for i in range(model.BLOCK):
            word = sum(chips[k][i] << k for k in range(lanes + 2))
            expected_bc.append((i, bc[i][0], bc[i][1], word, entry["slot"]))
        sums = [model.lane_sums(bc, chips[k]) for k in range(lanes + 2)]
        for m in range(model.SUBBLOCKS):
            for k in range(lanes + 2):
                expected_unload.append((k, m, entry["slot"], model.pack_complex(sums[k][m])))

    checks = []

    # compare the broadcast samples and lane chips
    got_bc = [record[1:] for record in broadcasts]
    wrong = [n for n, (want, have) in enumerate(zip(expected_bc, got_bc)) if want != have]
    detail = "%d samples" % len(got_bc)
    if wrong:
        n = wrong[0]
        detail = "pass %d sample %d: expected %s, got %s" % (
            n // model.BLOCK, n % model.BLOCK, expected_bc[n], got_bc[n])
    elif len(got_bc) != len(expected_bc):
        detail = "%d samples expected, %d seen" % (len(expected_bc), len(got_bc))
    checks.append(("broadcast", not wrong and len(got_bc) == len(expected_bc), detail))

    # compare the sums S(k, m) in unload order
    got_unload = [record[1:] for record in unloads]
    wrong = [n for n, (want, have) in enumerate(zip(expected_unload, got_unload)) if want != have]
    detail = "%d sums" % len(got_unload)
    if wrong:
        n = wrong[0]
        detail = "unload %d: expected (k, m, slot, value) %s, got %s" % (
            n, expected_unload[n], got_unload[n])
    elif len(got_unload) != len(expected_unload):
        detail = "%d sums expected, %d seen" % (len(expected_unload), len(got_unload))
    checks.append(("sums", not wrong and len(got_unload) == len(expected_unload), detail))

    # measure the latencies in free cycles
    problems = []
    firsts = [record[0] for record in broadcasts if record[1] == 0]
    for p, (start, first) in enumerate(zip(starts, firsts)):
        if first - start != PASS_LATENCY:
            problems.append("pass %d: sample 0 %d cycles after pass_start" % (p, first - start))
    ends = [record[0] for record in broadcasts if record[1] % 256 == 255]
    heads = [record[0] for record in unloads if record[1] == 0]
    for end, head in zip(ends, heads):
        if head - end != UNLOAD_LATENCY:
            problems.append("first unload %d cycles after the sub-block end" % (head - end))
            break
    cycles = [record[0] for record in unloads]
    for n in range(0, len(cycles), lanes + 2):
        run = cycles[n:n + lanes + 2]
        if run != list(range(run[0], run[0] + len(run))):
            problems.append("unload of sub-block %d not on consecutive cycles" % (n // (lanes + 2)))
            break
    if len(firsts) != len(passes) or len(heads) != len(ends):
        problems.append("%d passes, %d first samples, %d sub-block ends, %d unloads"
                        % (len(passes), len(firsts), len(ends), len(heads)))
    checks.append(("latency", not problems, problems[0] if problems else
                   "sample 0 at pass_start + %d, unload at sub-block end + %d"
                   % (PASS_LATENCY, UNLOAD_LATENCY)))

    # join back-to-back passes into one stream
    gaps = []
    cycles = [record[0] for record in broadcasts]
    for n in range(1, len(cycles)):
        joined = n % model.BLOCK or not passes[min(n // model.BLOCK, len(passes) - 1)].get("gap")
        if joined and cycles[n] != cycles[n - 1] + 1:
            gaps.append("gap before sample %d of pass %d" % (n % model.BLOCK, n // model.BLOCK))
    checks.append(("gapless", not gaps and len(cycles) == len(expected_bc),
                   gaps[0] if gaps else "%d samples on consecutive free cycles" % len(cycles)))

    # look for SRAM reads in stalled cycles
    checks.append(("stalled_reads", not stalled_reads,
                   stalled_reads[0] if stalled_reads else "none"))
    return checks


PASS_LATENCY = 11
UNLOAD_LATENCY = 1


# list the tests

def test_list():
    tests = [("wrappers", lambda bad: test_wrappers(bad),
              "a wrong word written, enable and reset held")]
    for name in CAPTURE_SCENARIOS:
        tests.append(("capture_" + name, lambda bad, name=name: test_capture(name, bad),
                      "one strobe dropped mid-block"))
    for name in ("table", "rate", "back_to_back", "stalls"):
        tests.append(("wipeoff_" + name, lambda bad, name=name: test_wipeoff(name, bad),
                      "one Q bit flipped and a bubble in the last pass"))
    for name, lanes, density in FRONT_TESTS:
        tests.append(("front%d_%s" % (lanes, name),
                      lambda bad, name=name, lanes=lanes, density=density:
                      test_front(name, lanes, density, bad),
                      "a sample bit and a code chip flipped, stalls missed"))
    return tests


def main():
    parser = argparse.ArgumentParser(description="front-end unit tests")
    parser.add_argument("pattern", nargs="*", help="run the tests whose name holds one of these")
    parser.add_argument("--no-bad", action="store_true", help="skip the bad-input runs")
    arguments = parser.parse_args()

    passed = failed = 0
    for name, test, corruption in test_list():
        if arguments.pattern and not any(word in name for word in arguments.pattern):
            continue
        log("%s" % name)
        started = time.time()
        try:
            checks = test(False)
        except Exception as error:
            checks = [("run", False, str(error))]
        for check, ok, detail in checks:
            log("  %-16s %s  %s" % (check, "pass" if ok else "FAIL", detail))
            passed += ok
            failed += not ok

        # rerun on a corrupted input, where each check must fail
        if not arguments.no_bad:
            try:
                bad_checks = test(True)
            except Exception as error:
                bad_checks = [("run", True, str(error))]
            for check, ok, detail in bad_checks:
                caught = not ok
                log("  %-16s %s  (bad input: %s)" % (check, "caught" if caught else "MISSED",
                                                     corruption))
                passed += caught
                failed += not caught
        log("  %.1f s" % (time.time() - started))

    log("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
