#!/usr/bin/env python3
# Back-end tests: surface, FFT, search, interpolation and sequencer against the model

import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
BUILD = os.path.join(ROOT, "build", "back")
CASES = os.path.join(BUILD, "cases")

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name) for name in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
KIT_MODELS += [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in (
    "sg13g2_udp.v", "sg13g2_stdcell.v")]

OWN = ["cubeb_sequencer", "cubeb_surface", "cubeb_peak", "cubeb_interp"]
USED = OWN + ["cubeb_fft", "cubeb_fft_cmul", "cubeb_clock_gate", "cubeb_sram_512x64"]

# stall densities and LFSR seeds for each case, beyond the run without stalls
STALLS = [(1, 7), (60, 0), (200, 4660)]
HEAVY_STALL = (255, 51)
HEAVY_CASES = ("tie", "guard_high", "rotation_l8", "rate")
LIGHT_ONLY = ("full",)

# unload jitter runs, in which unload writes meet cross reads
JITTER = 200
JITTER_SEEDS = range(20)
JITTER_CASES = ("rising", "rotation")

# RTL faults that the cases must catch: title, file, text, replacement, cases, stall density,
# further plusargs (each run once), and the check that must report the fault
MUTANTS = [
    ("search keeps the last of equal bins", "cubeb_peak",
     "(power_first | (power > max_power))", "(power_first | (power >= max_power))",
     ["tie"], 0, [], "RESULT_PEAK"),
    ("later equal candidate replaces", "cubeb_peak",
     "assign winner = ~peak_set | (max_power > peak_power);",
     "assign winner = ~peak_set | (max_power >= peak_power);", ["tie", "full"], 0, [],
     "RESULT_PEAK"),
    ("rate + neighbour never read", "cubeb_peak",
     "items         <= {rate_plus_due, 5'b00000};", "items         <= 6'b000000;",
     ["tie", "rotation", "full"], 0, [], "RESULT_RATE"),
    ("rate - read from the slot searched", "cubeb_peak",
     "ITEM_RATE_MINUS:    item_slot = fft_slot - 2'd1;",
     "ITEM_RATE_MINUS:    item_slot = fft_slot;", ["rotation", "rate", "full"], 0, [],
     "RESULT_RATE"),
    ("edge rule ignored", "cubeb_interp",
     "assign below        = delay_minus > peak_power;", "assign below        = 1'b0;",
     ["guard_low", "edge_low"], 0, [], "edge bits"),
    ("missing rate neighbours used", "cubeb_interp",
     "assign rate_missing = (peak_rate == 3'd0) | (peak_rate == rate_last);",
     "assign rate_missing = 1'b0;", ["single_rate", "guard_low", "short"], 0, [],
     "RESULT_RATE"),
    ("SRAM read in a stalled cycle", "cubeb_surface",
     "ram_read[x]  = ~stall_surface & ~store_hit[x] &", "ram_read[x]  = ~store_hit[x] &",
     ["rotation"], 60, [], "no access in a stall"),
    ("pending read not held", "cubeb_surface",
     "assign surf0_hold  = stall_surface;", "assign surf0_hold  = 1'b0;", ["rotation"], 60, [],
     None),
    ("cross read ignores the unload", "cubeb_surface",
     "assign cross_grant = cross_read & ~store_hit[cross_sram];",
     "assign cross_grant = cross_read;", ["rising"], 0,
     ["+jitter=%d +jitter_seed=%d" % (JITTER, seed) for seed in (3, 7, 19)], "RESULT_RATE"),
    ("read beside an unload write", "cubeb_surface",
     "ram_read[x]  = ~stall_surface & ~store_hit[x] &", "ram_read[x]  = ~stall_surface &",
     ["rising"], 0, ["+jitter=%d +jitter_seed=%d" % (JITTER, seed) for seed in (3, 7, 19)],
     "read or write"),
    ("transform before the slot is complete", "cubeb_surface",
     "(store_lane == 4'(LANES + 1)) & (&store_sub)", "(store_lane == 4'd0) & (&store_sub)",
     ["short"], 0, [], "FFT access"),
    ("schedule for another FFT latency", "cubeb_surface",
     "localparam int FFT_LATENCY  = 39;", "localparam int FFT_LATENCY  = 41;", ["short"], 0, [],
     "FFT latency"),
    ("stall request kept at done", "cubeb_sequencer",
     "assign stall_request = running & ~finish &", "assign stall_request = running &",
     ["rotation", "tie", "short"], 200, [], "done pulse"),
    ("pass one cycle early", "cubeb_sequencer",
     "(running & ~final_pass & (&cycle_count))",
     "(running & ~final_pass & (cycle_count == 13'd8190))", ["short"], 0, [], "pass spacing"),
    ("slot steps by two", "cubeb_sequencer",
     "pass_slot  <= pass_slot + 2'd1;", "pass_slot  <= pass_slot + 2'd2;", ["short"], 0, [],
     "pass slot"),
    ("half not copied", "cubeb_sequencer",
     "half          <= active_half;", "half          <= 1'b0;", ["short"], 0, ["+half=1"],
     "pass settings"),
    ("no last pass", "cubeb_sequencer",
     "final_pass <= (rate_index == rate_last) & (group == group_last);",
     "final_pass <= 1'b0;", ["short"], 0, [], "pass total"),
    ("search copy registered apart", "cubeb_sequencer",
     "stall_search  <= stall_request;", "stall_search  <= stall_request & stall_pass;",
     ["short"], 60, [], "stall copies"),
    ("LFSR with another mask", "cubeb_sequencer",
     "localparam logic [15:0] LFSR_MASK = 16'hB400;",
     "localparam logic [15:0] LFSR_MASK = 16'hD008;", ["short"], 60, [], "stall sequence"),
    ("no update after start", "cubeb_sequencer",
     "running <= start | (running & ~posted);", "running <= running & ~posted;", ["short"], 0,
     [], "running"),
    ("results never posted", "cubeb_sequencer",
     "done    <= running & posted;", "done    <= 1'b0;", ["short"], 0, [], "done"),
    ("done held", "cubeb_sequencer",
     "done    <= running & posted;", "done    <= (running & posted) | done;", ["short"], 0, [],
     "done cycles"),
]

# corrupted expectations, each of which must fail its own check
CORRUPTIONS = [
    ("RESULT_DELAY", 10), ("RESULT_DOPPLER", 11), ("RESULT_RATE", 12), ("RESULT_POWER", 13),
    ("RESULT_PEAK", 14), ("edge bits", 15), ("pass group", 16), ("pass rate", 18),
    ("surface word", None),
]

passed = 0
failed = 0


def log(text):
    print(text, flush=True)


def record(ok, text):
    global passed, failed
    if ok:
        passed += 1
        log("  pass  %s" % text)
    else:
        failed += 1
        log("  FAIL  %s" % text)


def rtl(name, folder=None):
    return os.path.join(folder or os.path.join(ROOT, "rtl"), name + ".sv")


def build(name, lanes, rtl_folder=None):
    folder = os.path.join(BUILD, name)
    sources = [os.path.join(HERE, "tb_back.sv")]
    sources += [rtl(module, rtl_folder if module in OWN else None) for module in USED]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
               "--top-module", "tb_back", "-GLANES=%d" % lanes, "-CFLAGS", "-O1",
               "-Mdir", folder, "-o", "tb_back"] + sources + KIT_MODELS
    os.makedirs(folder, exist_ok=True)
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        log(result.stderr[-3000:])
        return None
    return os.path.join(folder, "tb_back")


def simulate(binary, case_path, density, seed, half=0, options=()):
    # plusargs given first win over the defaults after them
    command = [binary, "+case=" + case_path] + list(options)
    command += ["+density=%d" % density, "+seed=%d" % seed, "+half=%d" % half]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return False, ["time-out"], {}
    output = result.stdout + result.stderr
    summary = re.search(r"TB RESULT checks=(\d+) errors=(\d+)", output)
    cycles = re.search(r"TB CYCLES update=(\d+) overhead=(\d+) drain=(\d+)", output)
    waits = re.search(r"TB CROSS waits=(\d+)", output)
    failures = [line.strip() for line in output.splitlines() if line.strip().startswith("FAIL")]
    numbers = {}
    if cycles:
        numbers = {"update": int(cycles.group(1)), "overhead": int(cycles.group(2)),
                   "drain": int(cycles.group(3)), "waits": int(waits.group(1))}
    ok = bool(summary) and int(summary.group(2)) == 0 and int(summary.group(1)) > 0
    if not summary:
        failures.append("no result line")
    return ok, failures, numbers


def lint():
    log("lint of the back-end modules")
    for module in OWN:
        command = ["verilator", "--lint-only", "-Wall", "-Wno-UNUSEDSIGNAL", rtl(module),
                   rtl("cubeb_clock_gate"), rtl("cubeb_fft"), rtl("cubeb_fft_cmul"),
                   "--top-module", module, "-Wno-DECLFILENAME"]
        result = subprocess.run(command, capture_output=True, text=True)
        messages = [line for line in result.stderr.splitlines()
                    if line.startswith("%") and rtl(module) in line]
        record(not messages, "lint %s" % module)
        for line in messages[:5]:
            log("        " + line)


def read_manifest():
    cases = []
    with open(os.path.join(CASES, "manifest.txt")) as handle:
        for line in handle:
            name, lanes, passes = line.split()
            cases.append((name, int(lanes), int(passes)))
    return cases


def run_cases(binaries, cases):
    drains = []
    for name, lanes, passes in cases:
        path = os.path.join(CASES, name + ".hex")
        runs = [(0, 1)]
        if name not in LIGHT_ONLY:
            runs += STALLS
        else:
            runs += STALLS[:1]
        if name in HEAVY_CASES:
            runs.append(HEAVY_STALL)
        for density, seed in runs:
            half = seed % 2
            ok, failures, numbers = simulate(binaries[lanes], path, density, seed, half)
            detail = ""
            if numbers:
                detail = ", %d cycles, drain %d" % (numbers["update"], numbers["drain"])
                if density == 0:
                    drains.append((name, lanes, numbers["drain"], numbers["overhead"]))
            record(ok, "%s (L=%d, %d passes) stall density %d seed %d%s"
                   % (name, lanes, passes, density, seed, detail))
            for line in failures[:6]:
                log("        " + line)
    return drains


def run_jitter(binary):
    log("unload jitter of up to %d cycles, so that cross reads wait for unload writes" % JITTER)
    for name in JITTER_CASES:
        path = os.path.join(CASES, name + ".hex")
        waited = 0
        bad = []
        for seed in JITTER_SEEDS:
            density = 60 if seed % 2 else 0
            options = ["+jitter=%d" % JITTER, "+jitter_seed=%d" % seed]
            ok, failures, numbers = simulate(binary, path, density, seed + 1, 0, options)
            if not ok:
                bad.append("seed %d: %s" % (seed, failures[0] if failures else "failed"))
            waited += numbers.get("waits", 0)
        record(not bad, "%s with %d jitter seeds, %d cycles of cross reads held back"
               % (name, len(JITTER_SEEDS), waited))
        for line in bad[:4]:
            log("        " + line)
        if name == "rising":
            record(waited > 0, "rising: an unload write met a cross read")


def run_corruptions(binary):
    log("corrupted expectations, each caught by its own check")
    source = os.path.join(CASES, "rate.hex")
    with open(source) as handle:
        lines = handle.read().splitlines()
    comments = sum(1 for line in lines if line.startswith("//"))
    words = lines[comments:]
    passes = int(words[1], 16)
    surface = 16 + 4 * 32 + passes * 14 * 32
    for name, offset in CORRUPTIONS:
        changed = list(words)
        if offset is None:
            offset = next(surface + 3 * w + 1 for w in range(1024)
                          if int(words[surface + 3 * w], 16))
        changed[offset] = "%08X" % (int(changed[offset], 16) ^ 0x10)
        path = os.path.join(BUILD, "corrupt_%s.hex" % name.replace(" ", "_"))
        with open(path, "w") as handle:
            handle.write("\n".join(lines[:comments] + changed) + "\n")
        ok, failures, _ = simulate(binary, path, 0, 1)
        caught = not ok and any(line.startswith("FAIL %s:" % name) for line in failures)
        record(caught, "corrupted %s is reported" % name)

    # a case for the other lane count is refused
    ok, failures, _ = simulate(binary, os.path.join(CASES, "short_l8.hex"), 0, 1)
    caught = not ok and any(line.startswith("FAIL case:") for line in failures)
    record(caught, "a case for 8 lanes is refused by the 12-lane build")


def run_mutants(cases):
    log("RTL faults, each caught by at least one case")
    lanes_of = {name: lanes for name, lanes, _ in cases}
    for index, mutant in enumerate(MUTANTS):
        title, module, text, replacement, names, density, runs, expected = mutant
        folder = os.path.join(BUILD, "mutant%d" % index, "rtl")
        os.makedirs(folder, exist_ok=True)
        for own in OWN:
            shutil.copy(rtl(own), rtl(own, folder))
        with open(rtl(module)) as handle:
            source = handle.read()
        if source.count(text) != 1:
            record(False, "fault '%s': text not found once in %s" % (title, module))
            continue
        with open(rtl(module, folder), "w") as handle:
            handle.write(source.replace(text, replacement))
        binary = build("mutant%d/sim" % index, 12, folder)
        if binary is None:
            record(False, "fault '%s': build failed" % title)
            continue
        caught = []
        for name in names:
            if lanes_of.get(name) != 12:
                continue
            for extra in runs or [""]:
                ok, failures, _ = simulate(binary, os.path.join(CASES, name + ".hex"), density,
                                           4660, 0, extra.split())
                wanted = [line for line in failures
                          if expected is None or line.startswith("FAIL %s:" % expected)]
                if not ok and wanted:
                    caught.append("%s %s(%s)" % (name, extra + " " if extra else "",
                                                 wanted[0]))
        record(bool(caught), "fault '%s' caught by %s" % (title, "; ".join(caught[:2]) or
                                                        "no case"))


def main():
    os.makedirs(BUILD, exist_ok=True)
    log("back-end tests")

    log("making cases from the model")
    result = subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), CASES],
                            capture_output=True, text=True)
    log(result.stdout.rstrip())
    if result.returncode != 0:
        log(result.stderr[-3000:])
        record(False, "case generation")
        log("%d passed, %d failed" % (passed, failed))
        return 1
    cases = read_manifest()

    lint()

    binaries = {}
    for lanes in (12, 8):
        log("building the testbench for LANES=%d" % lanes)
        binaries[lanes] = build("sim%d" % lanes, lanes)
        record(binaries[lanes] is not None, "build for LANES=%d" % lanes)
    if None in binaries.values():
        log("%d passed, %d failed" % (passed, failed))
        return 1

    log("cases against the model")
    drains = run_cases(binaries, cases)
    for name, lanes, drain, overhead in drains:
        if name in ("short", "short_l8"):
            log("  drain %d cycles at L=%d, update overhead %d cycles" % (drain, lanes, overhead))

    run_jitter(binaries[12])
    run_corruptions(binaries[12])
    if "--quick" not in sys.argv:
        run_mutants(cases)

    log("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
