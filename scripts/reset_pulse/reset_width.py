#!/usr/bin/env python3
# Shortest reset pulses from the routed block's timing

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_LIBERTY = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_%s.lib")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
PERIODS = {"core": 8.146, "host": 20.0}


def log(text):
    print(text, flush=True)


def pulse_width_tables(path):
    """Read the low pulse width of RESET_B against its transition, for every cell that has one."""
    with open(path) as handle:
        text = handle.read()
    tables = {}
    for cell in re.finditer(r'\n  cell \(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n  cell \(|\Z)', text, re.S):
        pin = re.search(r"pin \(\s*\"?RESET_B\"?\s*\)\s*\{(.*?)\n    \}", cell.group(2), re.S)
        if not pin:
            continue
        arc = re.search(r"timing_type : min_pulse_width;\s*fall_constraint \(\w+\) \{\s*"
                        r"index_1 \(\"([^\"]*)\"\);\s*values \( \\?\s*\"([^\"]*)\"", pin.group(1), re.S)
        if arc:
            tables[cell.group(1)] = ([float(value) for value in arc.group(1).split(",")],
                                     [float(value) for value in arc.group(2).split(",")])
    return tables


def interpolate(table, transition):
    index, values = table
    for step in range(len(index) - 1):
        if transition <= index[step + 1] or step == len(index) - 2:
            share = (transition - index[step]) / (index[step + 1] - index[step])
            return values[step] + share * (values[step + 1] - values[step])


def time_pins(args, corner, mode, sdf=None):
    """Run the timer on one corner and mode, and return its reset pin rows."""
    log_path = os.path.join(args.build, "width_%s_%s.log" % (mode, corner))
    environment = dict(os.environ, WIDTH_CORNER=corner, WIDTH_MODE=mode, WIDTH_NETLIST=os.path.abspath(args.netlist),
                       WIDTH_PARASITICS=os.path.abspath(args.parasitics), WIDTH_SDF=sdf or "")
    environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "ihp-sg13g2"))
    environment.setdefault("SRAM_DIR", os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram"))
    with open(log_path, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(HERE, "reset_width.tcl")], cwd=ROOT,
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    rows = []
    reported = None
    failures = []
    with open(log_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "RESET" and len(fields) == 10:
                rows.append({"group": fields[1], "pin": fields[2], "cell": fields[3],
                             "fall_max": float(fields[4]), "fall_min": float(fields[5]),
                             "rise_max": float(fields[6]), "rise_min": float(fields[7]),
                             "transition": max(float(fields[8]), float(fields[9]))})
            elif line.startswith("reset pins reported: "):
                reported = int(line.split(": ")[1])
            elif line.startswith("FAIL") or line.startswith("Error"):
                failures.append(line.strip())
    if status != 0 or reported is None or reported != len(rows) or failures or not rows:
        raise RuntimeError("timing of %s at the %s corner: exit %d, %s of %d rows read, %s (see %s)" % (
            mode, corner, status, reported, len(rows), "; ".join(failures) or "no error line", log_path))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Find the shortest reset pulses that the routed block accepts.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--parasitics", required=True, help="folder of the sign-off's SPEF files")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "reset_pulse"))
    parser.add_argument("--core", type=float, default=0.5, help="stated shortest core reset in ns")
    parser.add_argument("--host", type=float, default=0.5, help="stated shortest host reset in ns")
    parser.add_argument("--scan", type=float, default=1.0, help="stated shortest reset in scan mode in ns")
    parser.add_argument("--core-period", type=float, default=PERIODS["core"],
                        help="core clock period in ns, for a level with another than release 1.0's")
    args = parser.parse_args()
    PERIODS["core"] = args.core_period
    os.makedirs(args.build, exist_ok=True)
    stated = {"core": args.core, "host": args.host}
    passed = 0
    failed = 0

    for corner in ("slow", "fast"):
        tables = pulse_width_tables(KIT_LIBERTY % CORNERS[corner])
        try:
            functional = time_pins(args, corner, "func", os.path.join(args.build, "slow.sdf") if corner == "slow" else None)
            scan = time_pins(args, corner, "capture") if corner == "slow" else []
        except RuntimeError as error:
            log("FAIL %s" % error)
            failed += 1
            continue
        for row in functional + scan:
            if row["cell"] not in tables:
                log("FAIL no pulse width of RESET_B for %s at the %s corner" % (row["cell"], corner))
                failed += 1
                row["need"] = None
                continue
            row["width"] = interpolate(tables[row["cell"]], row["transition"])
            row["lost"] = row["fall_max"] - row["rise_min"]
            row["need"] = row["width"] + row["lost"]

        # Each synchroniser needs the pulse at both stages
        for domain in ("core", "host"):
            stages = [row for row in functional if row["group"] == domain + "-pin" and row["need"] is not None]
            if len(stages) != 2:
                log("FAIL %s %s: %d synchroniser stages timed" % (corner, domain, len(stages)))
                failed += 1
                continue
            for row in stages:
                log("%s %s %s: pulse width %.3f ns at a %.3f ns transition, %.3f ns lost from the pin, needs %.3f ns" % (
                    corner, domain, row["pin"].split("$")[0], row["width"], row["transition"], row["lost"], row["need"]))
            need = max(row["need"] for row in stages)
            if corner == "slow":
                ok = need <= stated[domain]
                log("%s %s reset: needs %.3f ns at the pin, stated %.3f ns" % (
                    "PASS" if ok else "FAIL", domain, need, stated[domain]))
                passed += ok
                failed += not ok

        # The trees behind the synchronisers see a pulse of at least one clock cycle
        for domain in ("core", "host"):
            tree = [row for row in functional if row["group"] == domain + "-tree" and row["need"] is not None]
            if not tree:
                log("FAIL %s %s: no reset pins behind the synchroniser" % (corner, domain))
                failed += 1
                continue
            early = min(row["rise_min"] for row in tree)
            late = max(row["rise_max"] for row in tree)
            widest = max(row["width"] for row in tree)
            transition = max(row["transition"] for row in tree)
            ok = widest + late - early < PERIODS[domain]
            log("%s %s tree: %d reset pins, released %.3f to %.3f ns after the clock edge, transitions up to "
                "%.3f ns, pulse width up to %.3f ns, against a %.3f ns cycle" % (
                    "PASS" if ok else "FAIL", domain, len(tree), early, late, transition, widest, PERIODS[domain]))
            passed += ok
            failed += not ok

        # In scan mode the pins reach every flop past the synchronisers
        for domain in ("core", "host"):
            pins = [row for row in scan if row["group"] == domain + "-scan" and row["need"] is not None]
            if not pins:
                continue
            worst = max(pins, key=lambda row: row["need"])
            ok = worst["need"] <= args.scan
            log("%s %s reset in scan mode: %d reset pins, reached %.3f to %.3f ns after the pin, needs %.3f ns at %s, "
                "stated %.3f ns" % ("PASS" if ok else "FAIL", domain, len(pins), min(row["fall_min"] for row in pins),
                                    max(row["fall_max"] for row in pins), worst["need"], worst["pin"].split("$")[0],
                                    args.scan))
            passed += ok
            failed += not ok

    log("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
