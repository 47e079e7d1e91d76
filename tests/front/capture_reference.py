# Capture block rules, cycle by cycle

from collections import defaultdict

EMPTY, FILLING, COMPLETE, IN_USE = range(4)
BLOCK = 8192

# Cycles, counted from the strobe's cycle t: the strobe meets the block rules
# in t + 1, the state and status pulses show it in t + 2, the word with its
# eighth sample is written at the end of t + 2, and a half is complete in
# t + 4 after its 8,192nd strobe.
RULE = 1
SHOWN = 2
WRITE = 2
COMPLETED = 4


def run(cycles):
    visible = [EMPTY, EMPTY]
    newest = 0
    changes = defaultdict(list)
    newest_changes = {}
    finishing = []
    block = None
    states = []
    pulses = set()
    writes = []
    completed = []

    for c in range(len(cycles)):
        for half, state in changes.pop(c, []):
            visible[half] = state
        if c in newest_changes:
            newest = newest_changes.pop(c)
        finishing = [entry for entry in finishing if entry[1] > c]
        available = COMPLETE in visible
        newest_complete = newest if visible[newest] == COMPLETE else 1 - newest
        armed = cycles[c - 1][3] if c > 0 else 0
        states.append((visible[0], visible[1], int(available),
                       newest_complete if available else -1, armed))

        # take the newest complete half at a start, and free the half in use at the end
        _, _, _, _, take, release = cycles[c]
        taken = None
        if take and available:
            taken = newest_complete
            changes[c + 1].append((taken, IN_USE))
        if release:
            for half in (0, 1):
                if visible[half] == IN_USE:
                    changes[c + 1].append((half, EMPTY))

        # apply the block rules to the strobe of cycle t = c - RULE
        if c < RULE or not cycles[c - RULE][0]:
            continue
        t = c - RULE
        _, epoch, data, _, _, _ = cycles[t]
        if epoch:
            freed = None
            if block is not None:
                freed = block["half"]
                pulses.add((t + SHOWN, "short"))
                changes[t + SHOWN].append((freed, EMPTY))
                block = None
            if not armed:
                continue

            # Take an empty half, half 0 first, or else the complete half that
            # is not the newest. A half that has just taken its last sample
            # counts as complete and the newest.
            rule_newest = finishing[-1][0] if finishing else newest_complete
            empty = [h for h in (0, 1) if h == freed or visible[h] == EMPTY]
            spare = [h for h in (0, 1)
                     if visible[h] == COMPLETE and h != rule_newest and h != taken]
            if not empty and not spare:
                pulses.add((t + SHOWN, "overrun"))
                continue
            half = (empty + spare)[0]
            block = {"half": half, "samples": [], "strobes": []}
            changes[t + SHOWN].append((half, FILLING))
        elif block is None:
            continue

        # place the sample, and write each eighth one's word
        block["samples"].append(data)
        block["strobes"].append(t)
        i = len(block["samples"]) - 1
        if i % 8 == 7:
            word = sum(value << (8 * b) for b, value in enumerate(block["samples"][i - 7:]))
            ram = 2 * block["half"] + (i // 8) // 512
            address = (i // 8) % 512
            writes.append((t + WRITE, ram, address, word))
        if i == BLOCK - 1:
            finishing.append((block["half"], t + COMPLETED))
            changes[t + COMPLETED].append((block["half"], COMPLETE))
            newest_changes[t + COMPLETED] = block["half"]
            completed.append(block)
            block = None

    # expect each complete or taken half to hold its last complete block
    holds = {}
    for entry in completed:
        holds[entry["half"]] = entry
    final = [visible[0], visible[1]]
    for c in sorted(changes):
        for half, state in changes[c]:
            final[half] = state
    contents = {}
    for half, entry in holds.items():
        if final[half] in (COMPLETE, IN_USE):
            samples = entry["samples"]
            contents[half] = [sum(samples[8 * w + b] << (8 * b) for b in range(8))
                              for w in range(BLOCK // 8)]
    return {"states": states, "pulses": pulses, "writes": writes, "contents": contents,
            "completed": completed}


def read_trace(path):
    states, pulses, writes = [], set(), []
    memory = [[None] * 512 for _ in range(4)]
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "C":
                c = int(words[1])
                h0, h1, available, newest, armed = (int(word) for word in words[2:7])
                states.append((h0, h1, available, newest if available else -1, armed))
                if words[7] == "1":
                    pulses.add((c, "overrun"))
                if words[8] == "1":
                    pulses.add((c, "short"))
                if words[9] == "1":
                    writes.append((c, int(words[10]), int(words[11]), int(words[12], 16)))
            elif words[0] == "M":
                memory[int(words[1])][int(words[2])] = int(words[3], 16)
    return {"states": states, "pulses": pulses, "writes": writes, "memory": memory}


def compare(expected, trace):
    checks = []
    names = ("half 0", "half 1", "complete", "newest", "armed")

    # compare the visible state cycle by cycle
    problem = None
    for c, (want, have) in enumerate(zip(expected["states"], trace["states"])):
        if want != have:
            fields = [name for name, a, b in zip(names, want, have) if a != b]
            problem = "cycle %d: %s expected %s, got %s" % (c, ", ".join(fields), want, have)
            break
    if problem is None and len(expected["states"]) != len(trace["states"]):
        problem = "%d cycles traced, %d driven" % (len(trace["states"]), len(expected["states"]))
    if problem is None and expected["pulses"] != trace["pulses"]:
        missing = sorted(expected["pulses"] - trace["pulses"])
        extra = sorted(trace["pulses"] - expected["pulses"])
        problem = "pulses missing %s, unexpected %s" % (missing[:3], extra[:3])
    detail = "%d cycles, %d blocks complete, pulses %s" % (
        len(trace["states"]), len(expected["completed"]),
        ", ".join("%s at %d" % (kind, c) for c, kind in sorted(expected["pulses"])) or "none")
    checks.append(("states", problem is None, problem or detail))

    # compare every write with its cycle
    problem = None
    for want, have in zip(expected["writes"], trace["writes"]):
        if want != have:
            problem = "expected (cycle, ram, address, word) %s, got %s" % (
                (want[0], want[1], want[2], "%016X" % want[3]),
                (have[0], have[1], have[2], "%016X" % have[3]))
            break
    if problem is None and len(expected["writes"]) != len(trace["writes"]):
        problem = "%d writes expected, %d seen" % (len(expected["writes"]), len(trace["writes"]))
    checks.append(("writes", problem is None, problem or "%d words" % len(trace["writes"])))

    # compare the complete halves with their blocks
    problem = None
    for half, words in sorted(expected["contents"].items()):
        stored = trace["memory"][2 * half] + trace["memory"][2 * half + 1]
        for w, word in enumerate(words):
            if stored[w] != word:
                problem = "half %d word %d: expected %016X, got %s" % (
                    half, w, word, "%016X" % stored[w] if stored[w] is not None else "nothing")
                break
        if problem:
            break
    if problem is None and not expected["contents"]:
        problem = "no complete half to compare"
    checks.append(("memory", problem is None, problem or "halves %s" % sorted(expected["contents"])))
    return checks
