#!/usr/bin/env python3
# Short reset simulation

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name + ".v") for name in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_core_behavioral_bm_bist")] + [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", name + ".v") for name in ("sg13g2_udp", "sg13g2_stdcell")]
BENCH = [os.path.join(ROOT, "tb", name) for name in ("cubeb_trk_bus.sv", "cubeb_trk_bench.sv")]
TESTBENCH = os.path.join(HERE, "reset_pulse_tb.sv")
TOP = "reset_pulse_tb"

# The netlist keeps the register names as escaped identifiers
NETLIST_PROBES = ["+define+%s=dut.\\u_%s_reset_sync.stage%d_q " % (name, domain, stage)
                  for name, domain, stage in (("CORE_STAGE1", "core", 1), ("CORE_STAGE2", "core", 2),
                                              ("HOST_STAGE1", "host", 1), ("HOST_STAGE2", "host", 2))]

TRIAL = re.compile(r"^TRIAL (core|host) width_ps=(\d+) phase_ps=(\d+) at_ns=([\d.]+) edges=(\d+) ok$")


def log(text):
    print(text, flush=True)


def write_list(path, design):
    with open(path, "w") as handle:
        handle.write("\n".join(BENCH + [TESTBENCH] + design + MODELS) + "\n")


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return [os.path.join(ROOT, name) for name in json.load(handle)["files"]]


def cut_stage1(source, target):
    """Copy a netlist with the reset pin of the core's first synchroniser stage tied high."""
    with open(source) as handle:
        text = handle.read()
    flop = re.compile(r"(sg13g2_\w+\s+\\u_core_reset_sync\.stage1_q\S*\s*\()(.*?)(\);)", re.S)
    found = flop.findall(text)
    if len(found) != 1:
        raise ValueError("found %d first-stage flops of the core synchroniser" % len(found))
    pins = found[0][1]
    data = re.search(r"\.D\(([^()]*)\)", pins)
    if not data or not re.search(r"sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(%s\)" % re.escape(data.group(1).strip()), text):
        raise ValueError("the first stage's data input is not tied high")
    cut = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(%s)" % data.group(1).strip(), pins)
    with open(target, "w") as handle:
        handle.write(flop.sub(lambda match: match.group(1) + cut + match.group(3), text))


def run(case, args):
    """Simulate one case and read its log."""
    name = "%s_%d" % (case["name"], case["width"])
    log_path = os.path.join(args.build, name + ".log")
    command = [args.simulate, case["list"], TOP, log_path] + case["defines"] + [
        "+width_ps=%d" % case["width"], "+phases=%d" % args.phases, "+period_ns=8.146"]
    environment = dict(os.environ, SEED=str(args.seed))
    if case.get("sdf"):
        environment["SDF"] = case["sdf"]
    started = time.time()
    status = subprocess.run(command, cwd=ROOT, env=environment).returncode
    result = {"name": name, "case": case, "status": status, "seconds": time.time() - started,
              "log": log_path, "trials": {"core": 0, "host": 0}, "verdict": None, "widths": []}
    if os.path.exists(log_path):
        with open(log_path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                trial = TRIAL.match(line)
                if trial:
                    result["trials"][trial.group(1)] += 1
                elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                    result["verdict"] = line
    if case.get("sdf"):
        try:
            result["widths"] = width_violations(log_path + ".widths")
        except ValueError as error:
            result["verdict"] = "%s, %s" % (result["verdict"] or "no verdict", error)
    return result


def width_violations(path):
    """List the pulse width reports on the synchronisers' reset pins."""
    if not os.path.exists(path):
        return None
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError("unread line in %s: %s" % (path, line.strip()))
            if "_reset_sync.stage" in fields[0]:
                rows.append("%s limit %s ps, short by %s ps" % (fields[0].split(".", 2)[-1], fields[1], fields[2]))
    return rows


def judge(result, phases):
    """Decide whether a case came out as it must."""
    case = result["case"]
    verdict = result["verdict"] or ""
    trials = result["trials"]
    whole = trials["core"] == phases and trials["host"] == phases
    if case["expect"] == "pass":
        if result["status"] != 0 or not verdict.startswith("BENCH PASS") or not whole:
            return False, "expected to pass: exit %d, %d core and %d host trials, %s" % (
                result["status"], trials["core"], trials["host"], verdict or "no verdict")
        if case.get("sdf"):
            if result["widths"] is None:
                return False, "no timing check report"
            if result["widths"]:
                return False, "pulse width reports: " + "; ".join(sorted(set(result["widths"])))
        return True, "%d core and %d host trials" % (trials["core"], trials["host"])
    if case["expect"] == "stage1":
        if result["status"] != 0 and "core stage 1 not cleared" in verdict:
            return True, "failed as it must: " + verdict.replace("BENCH FAIL: ", "")
        return False, "the cut first stage went unseen: exit %d, %s" % (result["status"], verdict or "no verdict")
    if case["expect"] == "width":
        if result["widths"]:
            return True, "failed as it must: " + "; ".join(sorted(set(result["widths"])))
        if result["status"] != 0 and "stage 1 not cleared" in verdict:
            return True, "failed as it must: " + verdict.replace("BENCH FAIL: ", "")
        return False, "a pulse below the minimum went unseen: exit %d, %s" % (result["status"], verdict or "no verdict")
    return False, "unknown expectation %s" % case["expect"]


def main():
    parser = argparse.ArgumentParser(description="Simulate core and host resets shorter than a clock cycle.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulate", required=True, help="simulator wrapper")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "reset_pulse"))
    parser.add_argument("--widths", default="500,1000,2000,4000,7000", help="pulse widths in ps")
    parser.add_argument("--minimum", type=int, default=500, help="shortest accepted reset in ps")
    parser.add_argument("--below", type=int, default=200, help="width below the minimum for the timed case, in ps")
    parser.add_argument("--phases", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sdf", help="delays of the netlist, for the timed cases")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    args.simulate = os.path.abspath(args.simulate)
    os.makedirs(args.build, exist_ok=True)
    started = time.time()

    # Refuse to start without the inputs
    missing = [path for path in [args.netlist, args.simulate, TESTBENCH] + BENCH + MODELS if not os.path.exists(path)]
    if args.sdf and not os.path.exists(args.sdf):
        missing.append(args.sdf)
    if missing:
        for path in missing:
            log("FAIL missing %s" % path)
        log("0 passed, %d failed" % len(missing))
        return 1
    widths = [int(width) for width in args.widths.split(",")]
    if min(widths) < args.minimum:
        log("FAIL width %d ps is below the shortest accepted reset of %d ps" % (min(widths), args.minimum))
        log("0 passed, 1 failed")
        return 1

    # Write the file lists and the cut netlist
    rtl_list = os.path.join(args.build, "rtl.f")
    netlist_list = os.path.join(args.build, "netlist.f")
    cut_list = os.path.join(args.build, "cut.f")
    write_list(rtl_list, rtl_files())
    write_list(netlist_list, [os.path.abspath(args.netlist)])
    cases = []
    for width in widths:
        cases.append({"name": "rtl", "list": rtl_list, "defines": [], "width": width, "expect": "pass"})
        cases.append({"name": "netlist", "list": netlist_list, "defines": NETLIST_PROBES, "width": width,
                      "expect": "pass"})
    failed_early = []
    try:
        cut_stage1(args.netlist, os.path.join(args.build, "cut.v"))
        write_list(cut_list, [os.path.join(args.build, "cut.v")])
        cases.append({"name": "cut", "list": cut_list, "defines": NETLIST_PROBES, "width": args.minimum,
                      "expect": "stage1"})
    except ValueError as error:
        failed_early.append("FAIL cut case not built: %s" % error)
    if args.sdf:
        cases.append({"name": "timed", "list": netlist_list, "defines": NETLIST_PROBES, "width": args.minimum,
                      "expect": "pass", "sdf": os.path.abspath(args.sdf)})
        cases.append({"name": "timed", "list": netlist_list, "defines": NETLIST_PROBES, "width": args.below,
                      "expect": "width", "sdf": os.path.abspath(args.sdf)})
    for line in failed_early:
        log(line)

    # Run the cases, a few at a time
    log("reset pulse: %d cases, %d phases each, netlist %s" % (len(cases), args.phases, args.netlist))
    passed = 0
    failed = len(failed_early)
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(lambda case: run(case, args), cases):
            ok, detail = judge(result, args.phases)
            log("%s %s %d ps (%.0f s): %s" % ("PASS" if ok else "FAIL", result["case"]["name"],
                                             result["case"]["width"], result["seconds"], detail))
            if not ok:
                log("  see %s" % result["log"])
            passed += ok
            failed += not ok
            rows.append((result["case"]["name"], result["case"]["width"], "pass" if ok else "FAIL", detail))

    log("")
    log("%-8s %9s  %-6s %s" % ("case", "width ps", "result", "outcome"))
    for name, width, verdict, detail in rows:
        log("%-8s %9d  %-6s %s" % (name, width, verdict, detail))
    log("reset pulse: done in %.0f s" % (time.time() - started))
    log("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
