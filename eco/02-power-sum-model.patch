diff --git a/model/cubeb_model.py b/model/cubeb_model.py
index d45010e..e7598a4 100644
--- a/model/cubeb_model.py
+++ b/model/cubeb_model.py
@@ -8,6 +8,7 @@ SUBBLOCKS = 32
 HYPOTHESES = 48
 CODE_LENGTH = 4092
 SLOTS = 4
+SUM_BITS = 28
 
 
 # saturation and word widths
@@ -293,6 +294,10 @@ def search_slot(spectra, lanes):
     return best
 
 
+def slot_power_sum(spectra, lanes):
+    return sum(power(spectra[k][f]) for k in range(1, lanes + 1) for f in range(32))
+
+
 # interpolation
 
 def parabola_offset(pm, p0, pp):
@@ -335,6 +340,7 @@ def result_registers(result):
         "RESULT_POWER": result["power"] & 0xFFFFFF,
         "RESULT_PEAK": (result["f"] | (result["j"] << 8) | (result["r"] << 16)
                         | (result["g"] << 24)),
+        "RESULT_SUM": result["sum"],
         "STATUS_EDGE": status,
     }
 
@@ -353,6 +359,7 @@ def run_update(samples, code_words, regs, lanes=12):
     chips = {}
     surface = [[None] * 512, [None] * 512]
     passes = []
+    power_sum = 0
     for n in range(rates * groups):
         g = first_group + n // rates
         r = n % rates
@@ -377,11 +384,15 @@ def run_update(samples, code_words, regs, lanes=12):
         for k in range(lanes + 2):
             surface[ram][base + 16 * k:base + 16 * (k + 1)] = outputs[k]
 
+        # add every searched power into the 28-bit sum
         k, f, p0 = search_slot(spectra, lanes)
+        slot_sum = slot_power_sum(spectra, lanes)
+        power_sum = wrap(power_sum + slot_sum, SUM_BITS)
         passes.append({
             "group": g, "rate": r, "slot": n % SLOTS, "ram": ram, "base": base,
             "broadcast": broadcasts[r], "sums": sums, "input_words": inputs, "spectra": spectra,
-            "output_words": outputs, "peak": (k, f, p0),
+            "output_words": outputs, "peak": (k, f, p0), "slot_sum": slot_sum,
+            "partial_sum": power_sum,
         })
 
     # complete each candidate with its cross
@@ -421,6 +432,7 @@ def run_update(samples, code_words, regs, lanes=12):
         "doppler": 256 * (f - 32 if f >= 16 else f) + off_doppler,
         "rate": 256 * winner["rate"] + off_rate,
         "power": p0,
+        "sum": power_sum,
         "f": f, "j": j, "r": winner["rate"], "g": g, "d": d,
         "offsets": (off_delay, off_doppler, off_rate),
         "edge_low": int(edge_low), "edge_high": int(edge_high),
diff --git a/model/gen_cases.py b/model/gen_cases.py
index abe90d1..d06cf11 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,8 +10,8 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import cubeb_model as model
 
 SAMPLE_RATE = 2.046e6
-FORMAT_TAG = 0xCB7B0001
-CASE_LINES = 2336
+FORMAT_TAG = 0xCB7B0002
+CASE_LINES = 2337
 CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 
 # front-end filter width, in chips
@@ -92,6 +92,16 @@ CASES = [
 
 NOISE = 2.0
 
+# Largest power sum: every sample at I = Q = -8 on table address 85, whose
+# broadcast (-12, 44) has the largest magnitude, an all-zero code and the
+# full grid, so that every lane sum is 256 (-12, 44) and all power is in bin 0.
+BOUND_NAME = "bound"
+BOUND_SEED = 19
+BOUND_ADDRESS = 85
+BOUND_SUM = 12 * 32 * 256 * 2080
+
+CASE_NAMES = [case[0] for case in CASES] + [BOUND_NAME]
+
 
 def case_setup(seed, bank, rates, first_group, groups):
     rng = random.Random(seed)
@@ -109,6 +119,22 @@ def case_setup(seed, bank, rates, first_group, groups):
     return rng, code_words, regs
 
 
+def bound_setup():
+    code_words = [0] * 256
+    regs = {
+        "CARR_FREQ": 0,
+        "CARR_PHASE": BOUND_ADDRESS << 24,
+        "RATE_BASE": 0,
+        "RATE_STEP": 0,
+        "CODE_CHIP": 0,
+        "CODE_FRAC": 0,
+        "CODE_RATE": 0x800000,
+        "PASSES": passes_register(8, 0, 4),
+    }
+    samples = [(-8, -8)] * model.BLOCK
+    return code_words, regs, samples
+
+
 def choose_probes(rng, update, lanes):
     # Read four words of each of the last two slots, which lie in different
     # SRAMs, with the pass peak and both halves of one word among them.
@@ -138,12 +164,29 @@ def case_words(lanes, regs, update, probes, code_words, samples):
     words += code_words
     for w in range(model.BLOCK // 4):
         words.append(sum(model.pack_sample(*samples[4 * w + b]) << (8 * b) for b in range(4)))
+
+    # append the power sum after every word of format 0xCB7B0001
+    words.append(registers["RESULT_SUM"])
     assert len(words) == CASE_LINES
     return words
 
 
+def check_bound(update):
+    problems = []
+    if update["result"]["sum"] != BOUND_SUM:
+        problems.append("sum %d, expected %d" % (update["result"]["sum"], BOUND_SUM))
+    stray = [(n, k, f) for n, entry in enumerate(update["passes"])
+             for k in range(1, len(entry["spectra"]) - 1) for f in range(1, 32)
+             if model.power(entry["spectra"][k][f])]
+    if stray:
+        problems.append("power outside bin 0, first at pass, lane, bin %s" % (stray[0],))
+    return problems
+
+
 def check_case(name, update, delay, doppler_bins, rate_steps):
     result = update["result"]
+    if name == BOUND_NAME:
+        return check_bound(update)
     if name == "noise":
         return []
     problems = []
@@ -162,20 +205,33 @@ def check_case(name, update, delay, doppler_bins, rate_steps):
     return problems
 
 
-def main():
-    os.makedirs(CASE_DIR, exist_ok=True)
-    failures = 0
+def case_list():
     for name, lanes, seed, bank, rates, first_group, groups, amplitude, delay, doppler, rate in CASES:
         rng, code_words, regs = case_setup(seed, bank, rates, first_group, groups)
         samples = synthesize(rng, code_words, regs, amplitude, NOISE, delay, doppler, rate, lanes)
+        signal = ("no signal" if amplitude == 0 else
+                  "signal at delay %.1f, Doppler %+.1f bins, rate %.1f steps"
+                  % (delay, doppler, rate))
+        yield (name, lanes, seed, bank, rates, first_group, groups, signal, delay, doppler, rate,
+               code_words, regs, samples)
+
+    code_words, regs, samples = bound_setup()
+    signal = ("largest power sum, every sample at I = Q = -8 on table address %d, "
+              "all-zero code" % BOUND_ADDRESS)
+    yield (BOUND_NAME, 12, BOUND_SEED, 0, 8, 0, 4, signal, 0.0, 0.0, 0.0,
+           code_words, regs, samples)
+
+
+def main():
+    os.makedirs(CASE_DIR, exist_ok=True)
+    failures = 0
+    for (name, lanes, seed, bank, rates, first_group, groups, signal, delay, doppler, rate,
+         code_words, regs, samples) in case_list():
         update = model.run_update(samples, code_words, regs, lanes)
         probes = choose_probes(random.Random(seed), update, lanes)
         words = case_words(lanes, regs, update, probes, code_words, samples)
 
         # write the case with its header
-        signal = ("no signal" if amplitude == 0 else
-                  "signal at delay %.1f, Doppler %+.1f bins, rate %.1f steps"
-                  % (delay, doppler, rate))
         header = [
             "// Cubeb-TRK test case %s, written by model/gen_cases.py (do not edit)" % name,
             "// LANES=%d, bank %d, g0=%d, NG=%d, NR=%d, %s" % (lanes, bank, first_group,
@@ -188,13 +244,13 @@ def main():
         result = update["result"]
         problems = check_case(name, update, delay, doppler, rate)
         failures += bool(problems)
-        print("%-9s delay %8.3f  Doppler %7.3f  rate %6.3f  power %6d  j %2d f %2d r %d g %d"
-              "  edge %d%d  %s" % (name, result["delay"] / 256, result["doppler"] / 256,
-                                   result["rate"] / 256, result["power"], result["j"],
-                                   result["f"], result["r"], result["g"],
-                                   result["edge_high"], result["edge_low"],
-                                   "; ".join(problems) or "ok"))
-    print("%d cases written to tests/cases, %d off target" % (len(CASES), failures))
+        print("%-9s delay %8.3f  Doppler %7.3f  rate %6.3f  power %6d  sum %9d  j %2d f %2d r %d"
+              " g %d  edge %d%d  %s" % (name, result["delay"] / 256, result["doppler"] / 256,
+                                        result["rate"] / 256, result["power"], result["sum"],
+                                        result["j"], result["f"], result["r"], result["g"],
+                                        result["edge_high"], result["edge_low"],
+                                        "; ".join(problems) or "ok"), flush=True)
+    print("%d cases written to tests/cases, %d off target" % (len(CASE_NAMES), failures))
     return 1 if failures else 0
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 0f06803..4b7eb01 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -335,6 +335,93 @@ def test_update_shape():
                                           for lane in entry["sums"] for z in lane for part in z))
 
 
+# power sum
+
+def largest_broadcast():
+    # try every sample on every table address
+    best = None
+    for i in range(-8, 8):
+        for q in range(-8, 8):
+            for a in range(256):
+                wi, wq = model.wipeoff(i, q, a)
+                if best is None or wi * wi + wq * wq > best[0]:
+                    best = (wi * wi + wq * wq, i, q, a, (wi, wq))
+    return best
+
+
+def grid_sum_bound(lane_passes):
+    # Bound a lane's 32 powers with the FFT error bound over the largest lane
+    # sum, and up to 15/16 LSB more on each part from the floor of >> 4.
+    amplitude = model.SUBBLOCK * math.sqrt(largest_broadcast()[0])
+    error = fft_error_bound(amplitude)
+    root = (amplitude + math.sqrt(32) * error) / 16 + math.sqrt(2 * 32) * 15 / 16
+    return amplitude, error, root ** 2, lane_passes * root ** 2
+
+
+def bound_update(lanes, rates, groups):
+    code_words, regs, samples = gen_cases.bound_setup()
+    regs = dict(regs, PASSES=gen_cases.passes_register(rates, 0, groups))
+    return model.run_update(samples, code_words, regs, lanes)
+
+
+def written_sum(update, lane_numbers, passes=None):
+    # add the powers again from the bins written back
+    total = 0
+    for entry in update["passes"][:passes]:
+        for k in lane_numbers:
+            for word in entry["output_words"][k]:
+                for half in (word, word >> 32):
+                    total += model.power(model.unpack_complex(half))
+    return total
+
+
+def test_power_sum():
+    best = largest_broadcast()
+    check("largest broadcast magnitude", best == (2080, -8, -8, 85, (-12, 44)), str(best))
+    check("broadcast at address 32", model.wipeoff(-8, -8, 32) == (-45, 0))
+
+    # add 12 main lanes of 256 (-12, 44) in one pass
+    update = bound_update(12, 1, 1)
+    check("one pass adds 12 lanes of bin 0", update["result"]["sum"] == 12 * 256 * 2080,
+          "sum %d" % update["result"]["sum"])
+    check("guard lanes add nothing", written_sum(update, range(14)) == 14 * 256 * 2080
+          and update["result"]["sum"] != 14 * 256 * 2080)
+
+    # compare the partial sums with the bins written back
+    rng, code_words, regs = gen_cases.case_setup(6, 0, 3, 1, 2)
+    samples = gen_cases.synthesize(rng, code_words, regs, 1.2, gen_cases.NOISE, 18.5, 2.3, 0.8)
+    update = model.run_update(samples, code_words, regs)
+    partial = [entry["partial_sum"] for entry in update["passes"]]
+    check("partial sums follow the slots",
+          partial == [written_sum(update, range(1, 13), n + 1) for n in range(len(partial))],
+          "partial sums %s" % partial)
+    check("RESULT_SUM holds the sum", update["registers"]["RESULT_SUM"] == partial[-1]
+          == update["result"]["sum"])
+
+    # reach the largest value on the full grid at both lane counts
+    for lanes, rates, groups in ((12, 8, 4), (8, 8, 6)):
+        update = bound_update(lanes, rates, groups)
+        total = update["result"]["sum"]
+        check("largest sum at LANES=%d" % lanes, total == gen_cases.BOUND_SUM
+              and update["registers"]["RESULT_SUM"] == total and total < 1 << model.SUM_BITS,
+              "sum %d over %d passes" % (total, len(update["passes"])))
+        check("bound case check passes at LANES=%d" % lanes,
+              not gen_cases.check_bound(update), "; ".join(gen_cases.check_bound(update)))
+
+    # show that the checks reject a sum without its last pass
+    short = dict(update["result"], sum=update["result"]["sum"] - update["passes"][-1]["slot_sum"])
+    problems = gen_cases.check_bound(dict(update, result=short))
+    check("bound check rejects a sum without the last pass", len(problems) == 1, "; ".join(problems))
+
+    # bound the sum with rounding, 384 lane passes at either lane count
+    amplitude, error, lane, total = grid_sum_bound(8 * model.HYPOTHESES)
+    check("sum bound with rounding fits 28 bits", total < 1 << model.SUM_BITS,
+          "lane sum magnitude %.1f, FFT error %.2f LSB, lane pass %.0f, update %.0f"
+          % (amplitude, error, lane, total))
+    check("27 bits hold neither the bound nor the sum reached",
+          min(total, gen_cases.BOUND_SUM) >= 1 << (model.SUM_BITS - 1))
+
+
 # case files
 
 def read_case(path):
@@ -351,11 +438,12 @@ def verify_case(words):
     lanes = words[1]
     regs = dict(zip(gen_cases.REGISTER_ORDER, words[2:10]))
     code_words = words[32:288]
-    samples = [(word >> (8 * b)) & 0xFF for word in words[288:] for b in range(4)]
+    samples = [(word >> (8 * b)) & 0xFF for word in words[288:2336] for b in range(4)]
     update = model.run_update(samples, code_words, regs, lanes)
     registers = update["registers"]
     expected = [registers[name] for name in ("RESULT_DELAY", "RESULT_DOPPLER", "RESULT_RATE",
                                              "RESULT_POWER", "RESULT_PEAK", "STATUS_EDGE")]
+    sum_match = words[2336] == registers["RESULT_SUM"]
 
     # compare the probes and their coverage
     addresses = words[16:32:2]
@@ -365,14 +453,15 @@ def verify_case(words):
         for address, value in zip(addresses, words[17:32:2]))
     covered = ({(address >> 10) & 1 for address in addresses} == {0, 1}
                and {address & 1 for address in addresses} == {0, 1})
-    return (words[10:16] == expected and probes_match and covered,
-            "LANES=%d, results %s, probes %s" % (lanes,
-                                                 "match" if words[10:16] == expected else "differ",
-                                                 "match" if probes_match else "differ"))
+    return (words[10:16] == expected and probes_match and covered and sum_match,
+            "LANES=%d, results %s, probes %s, sum %d %s"
+            % (lanes, "match" if words[10:16] == expected else "differ",
+               "match" if probes_match else "differ", words[2336],
+               "matches" if sum_match else "differs"))
 
 
 def test_case_files():
-    for name in [case[0] for case in gen_cases.CASES]:
+    for name in gen_cases.CASE_NAMES:
         path = os.path.join(gen_cases.CASE_DIR, name + ".hex")
         if not os.path.exists(path):
             check("case %s" % name, False, "file missing, run gen_cases.py")
@@ -380,17 +469,21 @@ def test_case_files():
         words = read_case(path)
         check("case %s" % name, *verify_case(words))
 
-        # show once that a changed probe value is caught
+        # show once that a changed probe value and a changed sum are caught
         if name == "short":
             words[17] ^= 1
             ok, detail = verify_case(words)
             check("case check rejects a changed probe", not ok, detail)
+            words[17] ^= 1
+            words[2336] += 1
+            ok, detail = verify_case(words)
+            check("case check rejects a changed sum", not ok, detail)
 
 
 def main():
     for test in (test_wipeoff, test_fft, test_output_order, test_replica, test_search,
                  test_interpolation, test_rate_pivot, test_known_signal, test_update_shape,
-                 test_case_files):
+                 test_power_sum, test_case_files):
         print("-- %s" % test.__name__)
         run(test)
     print("%d passed, %d failed" % (passed, failed))
diff --git a/tests/cases/bank1.hex b/tests/cases/bank1.hex
index c1ab39f..ff7ccff 100644
--- a/tests/cases/bank1.hex
+++ b/tests/cases/bank1.hex
@@ -1,6 +1,6 @@
 // Cubeb-TRK test case bank1, written by model/gen_cases.py (do not edit)
 // LANES=12, bank 1, g0=1, NG=1, NR=2, signal at delay 12.6, Doppler -10.5 bins, rate 0.5 steps
-CB7B0001
+CB7B0002
 0000000C
 003EF78B
 48B40079
@@ -2336,3 +2336,4 @@ E2FDFF0F
 D1F04D3F
 F0FEF2DD
 F3F21F53
+00003B0D
diff --git a/tests/cases/bound.hex b/tests/cases/bound.hex
new file mode 100644
index 0000000..585fb61
--- /dev/null
+++ b/tests/cases/bound.hex
@@ -0,0 +1,2339 @@
+// Cubeb-TRK test case bound, written by model/gen_cases.py (do not edit)
+// LANES=12, bank 0, g0=0, NG=4, NR=8, largest power sum, every sample at I = Q = -8 on table address 85, all-zero code
+CB7B0002
+0000000C
+00000000
+55000000
+00000000
+00000000
+00000000
+00000000
+00800000
+00040008
+00000180
+00000000
+00000000
+00082000
+00000000
+00000000
+00002220
+2C00F400
+00002221
+00000000
+00002203
+00000000
+00002327
+00000000
+00002620
+2C00F400
+00002621
+00000000
+0000260C
+00000000
+000026D3
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+88888888
+0C300000
diff --git a/tests/cases/edge_high.hex b/tests/cases/edge_high.hex
index e82749d..47c147c 100644
--- a/tests/cases/edge_high.hex
+++ b/tests/cases/edge_high.hex
@@ -1,6 +1,6 @@
 // Cubeb-TRK test case edge_high, written by model/gen_cases.py (do not edit)
 // LANES=12, bank 0, g0=3, NG=1, NR=2, signal at delay 52.0, Doppler -0.7 bins, rate 0.6 steps
-CB7B0001
+CB7B0002
 0000000C
 FFDBACDF
 03EE51E3
@@ -2336,3 +2336,4 @@ F1403FE0
 2233E2EE
 EFFEFF22
 E1E1E51D
+000018B0
diff --git a/tests/cases/edge_low.hex b/tests/cases/edge_low.hex
index 11e6ba1..0aa3f34 100644
--- a/tests/cases/edge_low.hex
+++ b/tests/cases/edge_low.hex
@@ -1,6 +1,6 @@
 // Cubeb-TRK test case edge_low, written by model/gen_cases.py (do not edit)
 // LANES=12, bank 0, g0=0, NG=1, NR=2, signal at delay -5.0, Doppler +1.2 bins, rate 0.2 steps
-CB7B0001
+CB7B0002
 0000000C
 FFFCFCB3
 56A11B1A
@@ -2336,3 +2336,4 @@ FFD002F0
 F213DDF2
 2DE0E03E
 0012FF0D
+00001E1A
diff --git a/tests/cases/full.hex b/tests/cases/full.hex
index 9b32c41..67539e1 100644
--- a/tests/cases/full.hex
+++ b/tests/cases/full.hex
@@ -1,6 +1,6 @@
 // Cubeb-TRK test case full, written by model/gen_cases.py (do not edit)
 // LANES=12, bank 0, g0=0, NG=4, NR=8, signal at delay 9.3, Doppler -7.2 bins, rate 4.6 steps
-CB7B0001
+CB7B0002
 0000000C
 FFC890E9
 9F9B850F
@@ -2336,3 +2336,4 @@ F5122E3F
 F0020FFE
 0E3FE041
 5E5D20E3
+00036294
diff --git a/tests/cases/groups.hex b/tests/cases/groups.hex
index be20963..76d6606 100644
--- a/tests/cases/groups.hex
+++ b/tests/cases/groups.hex
@@ -1,6 +1,6 @@
 // Cubeb-TRK test case groups, written by model/gen_cases.py (do not edit)
 // LANES=12, bank 0, g0=1, NG=2, NR=2, signal at delay 30.7, Doppler +5.6 bins, rate 0.8 steps
-CB7B0001
+CB7B0002
 0000000C
 005B1C6A
 9D3AA55A
@@ -2336,3 +2336,4 @@ F1F011DC
 3F202022
 1DFF0030
 0FFED0D4
+0000A422
diff --git a/tests/cases/noise.hex b/tests/cases/noise.hex
index c9eabbe..0b633e3 100644
--- a/tests/cases/noise.hex
+++ b/tests/cases/noise.hex
@@ -1,6 +1,6 @@
 // Cubeb-TRK test case noise, written by model/gen_cases.py (do not edit)
 // LANES=12, bank 0, g0=0, NG=1, NR=2, no signal
-CB7B0001
+CB7B0002
 0000000C
 FFB5797E
 E061354A
@@ -2336,3 +2336,4 @@ E2D2100F
 3F1F5DFD
 E1E101DC
 FD21DE40
+00000DF1
diff --git a/tests/cases/rate.hex b/tests/cases/rate.hex
index 5d5795f..3f4bac9 100644
--- a/tests/cases/rate.hex
+++ b/tests/cases/rate.hex
@@ -1,6 +1,6 @@
 // Cubeb-TRK test case rate, written by model/gen_cases.py (do not edit)
 // LANES=12, bank 0, g0=2, NG=1, NR=3, signal at delay 38.2, Doppler +1.7 bins, rate 1.4 steps
-CB7B0001
+CB7B0002
 0000000C
 003AD521
 915C101E
@@ -2336,3 +2336,4 @@ FC21311F
 05021F0F
 0FDF43EC
 31C00000
+0000745A
diff --git a/tests/cases/short.hex b/tests/cases/short.hex
index cf6c075..a6986f2 100644
--- a/tests/cases/short.hex
+++ b/tests/cases/short.hex
@@ -1,6 +1,6 @@
 // Cubeb-TRK test case short, written by model/gen_cases.py (do not edit)
 // LANES=12, bank 0, g0=0, NG=1, NR=2, signal at delay 21.0, Doppler -2.4 bins, rate 0.3 steps
-CB7B0001
+CB7B0002
 0000000C
 001171DC
 8D2F706B
@@ -2336,3 +2336,4 @@ FFF0FED1
 D201FDDE
 FD122F11
 FE0DE0EC
+000048AE
diff --git a/tests/cases/short_l8.hex b/tests/cases/short_l8.hex
index f91318d..4215850 100644
--- a/tests/cases/short_l8.hex
+++ b/tests/cases/short_l8.hex
@@ -1,6 +1,6 @@
 // Cubeb-TRK test case short_l8, written by model/gen_cases.py (do not edit)
 // LANES=8, bank 0, g0=0, NG=1, NR=2, signal at delay 21.0, Doppler -2.4 bins, rate 0.3 steps
-CB7B0001
+CB7B0002
 00000008
 001171DC
 8D2F706B
@@ -2336,3 +2336,4 @@ FFF0FED1
 D201FDDE
 FD122F11
 FE0DE0EC
+00003DBA
