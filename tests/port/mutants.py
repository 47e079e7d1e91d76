#!/usr/bin/env python3
# Register port mutants

import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
BUILD = os.path.join(os.environ.get("BUILD_DIR", os.path.join(ROOT, "build", "port")), "mutants")
ROUNDS = os.environ.get("ROUNDS", "40")
SEED = os.environ.get("SEED", "1")

PORT = "cubeb_regport.sv"
REGS = "cubeb_registers.sv"

# Change one rule of the port or register file in each mutant
# The testbench must fail on every mutant, and each of its checks must fail on
# at least one. Entries give the name, the file, the text to replace and its
# replacement, or a list of pairs for several edits.
MUTANTS = [
    ("id_value", REGS, "32'(256 * LANES) + 32'd1", "32'(256 * LANES) + 32'd2"),
    ("stall_reserved_bit", REGS, "{stall_seed, stall_density, 7'd0, stall_enable}",
     "{stall_seed, stall_density, 7'd1, stall_enable}"),
    ("carr_freq_write", REGS, "carr_freq  <= creq_wdata;", "carr_freq  <= creq_wdata ^ 32'd1;"),
    ("arm_write", REGS, "arm <= creq_wdata[0];", "arm <= 1'b0;"),
    ("answer_without_core", PORT, "end else if (ack_seen) begin", "end else if (1'b1) begin"),
    ("ack_waits_for_core", PORT, "end else if (reg_ack && !host_req_q) begin",
     "end else if (reg_ack && !host_req_q && !ack_seen) begin"),
    ("ack_ignores_req", PORT, "end else if (reg_ack && !host_req_q) begin",
     "end else if (reg_ack) begin"),
    ("capture_halves_swapped", REGS, "complete_avail, half1_state, half0_state",
     "complete_avail, half0_state, half1_state"),
    ("unlisted_readable", REGS, "      default: begin\n        reg_readable = 1'b0;",
     "      default: begin\n        reg_readable = 1'b1;"),
    ("power_writable", REGS, "reg_value    = {8'd0, result_power};\n        reg_writable = 1'b0;",
     "reg_value    = {8'd0, result_power};\n        reg_writable = 1'b1;"),
    ("control_readable", REGS, "ADDR_CONTROL:\n        reg_readable = 1'b0;",
     "ADDR_CONTROL:\n        reg_readable = 1'b1;"),
    ("surface_write_taken", REGS, "if (creq_write || running) begin", "if (running) begin"),
    ("surface_address", REGS, "host_surf_addr <= creq_addr[10:0];",
     "host_surf_addr <= {creq_addr[10:1], 1'b0};"),
    ("code_write_address", REGS, "code_addr                <= creq_addr[7:0];",
     "code_addr                <= creq_addr[7:0] ^ 8'd1;"),
    ("start_without_half", REGS, "assign start_allowed = complete_avail && ",
     "assign start_allowed = "),
    ("start_nr_zero", REGS, "(rate_count != 4'd0)", "1'b1"),
    ("start_nr_nine", REGS, "(rate_count <= 4'd8)", "(rate_count <= 4'd9)"),
    ("start_ng_zero", REGS, "(group_count != 4'd0)", "1'b1"),
    ("start_groups_over", REGS, "<= 5'(GROUPS))", "<= 5'(GROUPS + 1))"),
    ("start_chip_limit", REGS, "(code_chip <= 12'd4091)", "1'b1"),
    ("start_chip_4092", REGS, "(code_chip <= 12'd4091)", "(code_chip <= 12'd4092)"),
    ("edge_high_lost", REGS, "status_edge_high <= edge_high;", "status_edge_high <= 1'b0;"),
    ("start_on_zero", REGS, "(creq_addr == ADDR_CONTROL) && creq_wdata[0]",
     "(creq_addr == ADDR_CONTROL)"),
    ("start_lost", REGS, "start    <= start_allowed;", "start    <= 1'b0;"),
    ("edges_kept_at_start", REGS, "end else if (start) begin\n        status_edge_low",
     "end else if (1'b0) begin\n        status_edge_low"),
    ("start_while_running", REGS, "complete_avail && !running && passes_valid",
     "complete_avail && passes_valid"),
    ("running_bank_free", REGS, "assign code_bank_busy    = running && (active_code_bank == creq_addr[8]);",
     "assign code_bank_busy    = 1'b0;"),
    ("both_banks_busy", REGS, "assign code_bank_busy    = running && (active_code_bank == creq_addr[8]);",
     "assign code_bank_busy    = running;"),
    ("bank_busy_when_idle", REGS, "assign code_bank_busy    = running && (active_code_bank == creq_addr[8]);",
     "assign code_bank_busy    = (active_code_bank == creq_addr[8]);"),
    ("surface_read_while_running", REGS, "if (creq_write || running) begin",
     "if (creq_write) begin"),
    ("config_frozen_while_running", REGS, "end else if (creq && creq_write) begin",
     "end else if (creq && creq_write && !running) begin"),
    ("done_lost", REGS, "status_done    <= done ||", "status_done    <= 1'b0 ||"),
    ("peak_lane_shifted", REGS, "3'd0, result_lane,", "4'd0, result_lane[4:1],"),
    ("overrun_lost", REGS, "status_overrun <= overrun_pulse ||", "status_overrun <= 1'b0 ||"),
    ("clear_done_on_bit4", REGS, "(status_clear && creq_wdata[1])", "(status_clear && creq_wdata[4])"),
    ("done_not_cleared", REGS, "(status_clear && creq_wdata[1])", "(status_clear && 1'b0)"),
    ("overrun_not_cleared", REGS, "(status_clear && creq_wdata[2])", "(status_clear && 1'b0)"),
    ("clear_wins_done", REGS, "status_done    <= done ||", "status_done    <= (done && !status_clear) ||"),
    ("clear_wins_overrun", REGS, "status_overrun <= overrun_pulse ||",
     "status_overrun <= (overrun_pulse && !status_clear) ||"),
    ("clear_wins_short", REGS, "status_short   <= short_pulse ||",
     "status_short   <= (short_pulse && !status_clear) ||"),
    ("no_seen_low", PORT, "assign take = seen_low && core_req && !pending && !core_ack;",
     "assign take = core_req && !pending && !core_ack;"),
    ("hold_follows_pins", PORT, "if (accept && ready_seen) begin\n      hold_write",
     "if (1'b1) begin\n      hold_write"),
    ("no_host_wait", PORT, "HOST_WAIT_CYCLES = 4'd8;", "HOST_WAIT_CYCLES = 4'd0;"),
    ("short_host_wait", PORT, "HOST_WAIT_CYCLES = 4'd8;", "HOST_WAIT_CYCLES = 4'd3;"),
    ("ready_ignored", PORT, ".d     (core_ready),", ".d     (1'b1),"),
    ("no_open_delay", PORT, "OPEN_CYCLES      = READY_CYCLES + 4'd3;",
     "OPEN_CYCLES      = READY_CYCLES;"),
    ("short_ready", PORT, "READY_CYCLES     = 4'd8;", "READY_CYCLES     = 4'd1;"),
    ("err_kept_idle", PORT,
     "end else if (reg_ack && !host_req_q) begin\n      reg_ack   <= 1'b0;\n      reg_err   <= 1'b0;",
     "end else if (reg_ack && !host_req_q) begin\n      reg_ack   <= 1'b0;"),
    ("rdata_reset_value", PORT, "reg_err   <= 1'b0;\n      reg_rdata <= '0;\n    end else if (accept)",
     "reg_err   <= 1'b0;\n      reg_rdata <= '1;\n    end else if (accept)"),
    ("second_take", PORT, "assign take = seen_low && core_req && !pending && !core_ack;",
     "assign take = core_req && !core_ack;"),
    ("code_read_stuck", REGS, "code_wait_count <= code_wait_count + 1'b1;",
     "code_wait_count <= code_wait_count + {1'b0, code_wait_count[1]};"),
    ("take_lost", REGS, "take     <= start_allowed;", "take     <= 1'b0;"),
    ("slow_code_read", REGS, [("logic [1:0] code_wait_count;", "logic [3:0] code_wait_count;"),
                              ("if (code_wait_count == 2'd2) begin",
                               "if (code_wait_count == 4'd11) begin")], None),
]

# Mutants that no host can tell from the design at the real clock periods
# Without the acknowledge check the port could forward while the core still
# acknowledges the last request. The core drops its acknowledge within five
# core cycles of the forwarded request falling, and the host side needs four
# host cycles before it can accept again, so the check never decides.
EQUIVALENT = [
    ("forward_on_ack", PORT, "host_req_q && host_open && !ack_seen;", "host_req_q && host_open;"),
]


def log(text):
    print(text, flush=True)


def checks_of(output):
    return re.findall(r"^(PASS|FAIL) (\S+)", output, re.M)


def build(name, rtl):
    folder = os.path.join(BUILD, name)
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-CFLAGS", "-O0", "-Wno-fatal",
               "-Wno-lint", "-Wno-INITIALDLY", "-Wno-ZERODLY", "--top-module", "tb_port",
               "-Mdir", os.path.join(folder, "obj"), os.path.join(HERE, "tb_port.sv"),
               os.path.join(rtl, PORT), os.path.join(rtl, REGS),
               os.path.join(HERE, "sync_jitter.sv"), os.path.join(ROOT, "rtl", "cubeb_reset_sync.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        with open(os.path.join(folder, "build.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        return None
    return os.path.join(folder, "obj", "Vtb_port")


def run(binary):
    try:
        result = subprocess.run([binary, "+verilator+seed+" + SEED, "+rounds=" + ROUNDS],
                                capture_output=True, text=True, timeout=900)
        return result.stdout
    except subprocess.TimeoutExpired as expired:
        return (expired.stdout or b"").decode() + "\nFAIL mutant_timeout\n"


def main():
    selected = sys.argv[1:]
    passed = failed = 0
    seen_failing = set()
    all_checks = []

    # Run the unchanged design first, for the list of checks
    log("mutants: building the unchanged design")
    os.makedirs(BUILD, exist_ok=True)
    binary = build("original", os.path.join(ROOT, "rtl"))
    if binary is None:
        log("FAIL original build")
        log("0 passed, 1 failed")
        return 1
    output = run(binary)
    for state, check in checks_of(output):
        all_checks.append(check)
        if state == "FAIL":
            log("FAIL original fails %s" % check)
            failed += 1

    for name, _, _, _ in EQUIVALENT:
        log("SKIP %s: equivalent at the real clock periods" % name)

    for name, file_name, old, new in MUTANTS:
        if selected and name not in selected:
            continue
        folder = os.path.join(BUILD, name)
        rtl = os.path.join(folder, "rtl")
        os.makedirs(rtl, exist_ok=True)
        for source in (PORT, REGS):
            shutil.copy(os.path.join(ROOT, "rtl", source), rtl)
        path = os.path.join(rtl, file_name)
        text = open(path).read()
        edits = old if isinstance(old, list) else [(old, new)]
        if any(text.count(before) != 1 for before, _ in edits):
            log("FAIL %s: a text to change does not occur exactly once" % name)
            failed += 1
            continue
        for before, after in edits:
            text = text.replace(before, after)
        with open(path, "w") as handle:
            handle.write(text)

        log("mutants: %s" % name)
        binary = build(name, rtl)
        if binary is None:
            log("FAIL %s does not build (see %s/build.log)" % (name, folder))
            failed += 1
            continue
        output = run(binary)
        killed = sorted({check for state, check in checks_of(output) if state == "FAIL"})
        if killed:
            log("PASS %s caught by %s" % (name, " ".join(killed)))
            passed += 1
            seen_failing.update(killed)
        else:
            log("FAIL %s survived" % name)
            failed += 1

    # Every check of the testbench must have failed on some mutant
    if not selected:
        never = [check for check in all_checks if check not in seen_failing]
        if never:
            log("FAIL checks never seen failing: %s" % " ".join(never))
            failed += 1
        else:
            log("PASS all %d checks seen failing" % len(all_checks))
            passed += 1

    log("%d passed, %d failed, %d skipped" % (passed, failed, len(EQUIVALENT)))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
