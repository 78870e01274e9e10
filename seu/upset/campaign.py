#!/usr/bin/env python3
"""Upset campaign: golden runs of the locked cases, planned flips, runs with them, verdict."""

import argparse
import collections
import concurrent.futures
import json
import os
import random
import shlex
import subprocess
import sys

SCENARIOS = ("running", "idle", "config_write", "readback", "stalled_result")
CASES_AB = ("random_stalls", "workload", "stalls", "config", "random_gaps", "stall_patterns")
CASES_C = CASES_AB + ("directed", "threshold", "random")
SEEDS = (1, 2)
STATUS_ADDRESS = 74

# Flips of protected registers are spaced so that each is voted out or corrected before the next,
# and each word of the table is struck once a run. A run counts fewer than 255 of each kind, where
# the status counters saturate.
SPACING_AB = 8
COUNT_WINDOW = 6
COUNTED_LIMIT = 200
# Unprotected flips are spaced by three events, so each flip's two results stand apart, and kept
# few a run, since the testbench stops at its twentieth error.
SPACING_C = 700
FLIPS_C = 6
READBACK_WINDOW = 12
HELD_WRITE = 300
# Write-back runs: a table word struck before an event, then one copy of the write-back request
# and index struck in the cycle that writes the corrected word back. The two words set every
# index bit in one of them and clear it in the other, and the request bit is set in both.
WRITEBACK_WORDS = (71, 56)
WRITEBACK_GROUP = "u_config_store.u_writeback"
WRITEBACK_BITS = 8
EVENT_CYCLES = 224
# the case whose script injects copy flips through address 75
INJECTION_CASE = "protection"


# inventory

def read_targets(folder):
    targets = []
    for line in open(os.path.join(folder, "targets.tsv")):
        if line.startswith("#"):
            continue
        index, kind, upset_class, group, name, width, positions = line.rstrip("\n").split("\t")
        targets.append({"index": int(index), "kind": kind, "class": upset_class, "group": group, "name": name,
                        "width": int(width), "positions": [int(p) for p in positions.split(",")]})
    return targets


def status_known(folder):
    return all(line.split()[1] != "none" for line in open(os.path.join(folder, "status.txt"))
               if not line.startswith("#"))


def probes_known(folder):
    """True where the bench watches the write-back cycle and the copy flip pulse of this RTL."""
    path = os.path.join(folder, "probes.txt")
    if not os.path.exists(path):
        return False
    return all(line.split()[1] != "none" for line in open(path) if not line.startswith("#"))


def kind_of(target):
    """Class of a target for planning and judging: A, B, C, or S for the status registers."""
    if target["class"] == "C" and target["group"] == "status":
        return "S"
    return target["class"]


# traces

def read_trace(path):
    """Per-cycle outputs and status from a trace that lists changes, the flips and the end."""
    changes = []
    flips = []
    copy_flips = []
    table = {}
    end = None
    errors = None
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "FLIP":
            flips.append((int(fields[1]), int(fields[2]), int(fields[3]), fields[4], fields[5]))
        elif fields[0] == "COPYFLIP":
            copy_flips.append((int(fields[1]), int(fields[2]), [] if fields[3] == "-" else fields[3].split(",")))
        elif fields[0] == "TABLE":
            table[int(fields[1])] = fields[2]
        elif fields[0] == "END":
            end, errors = int(fields[1]), int(fields[2])
        else:
            changes.append((int(fields[0]), fields[1], fields[2], fields[3], fields[4], fields[5]))
    if end is None:
        return None
    cycles = []
    current = ("x", "x", "x", "x" * 20, "x" * 6)
    position = 0
    for cycle in range(end + 1):
        while position < len(changes) and changes[position][0] <= cycle:
            current = changes[position][1:]
            position += 1
        cycles.append(current)
    return {"cycles": cycles, "flips": flips, "end": end, "errors": errors, "copy_flips": copy_flips, "table": table}


def read_inputs(path, end):
    states = []
    current = ("00000000", "00")
    changes = []
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.split()
        changes.append((int(fields[0]), fields[1], fields[2]))
    position = 0
    for cycle in range(end + 1):
        while position < len(changes) and changes[position][0] <= cycle:
            current = changes[position][1:]
            position += 1
        bits, address = current
        states.append({"reset_n": bits[0] == "1", "take": bits[1] == "1", "start": bits[2] == "1",
                       "config": bits[3] == "1", "read": bits[4] == "1", "stall": bits[5] == "1",
                       "in_event": bits[6] == "1", "owed": bits[7] == "1", "address": int(address, 16)})
    return states


def hex_value(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


# golden runs and scenarios

def scenario_pools(golden, inputs):
    """Cycles of each scenario, and the facts that the plan needs about the run."""
    end = golden["end"]
    pools = {name: [] for name in SCENARIOS}
    reset_cycles = [c for c in range(end + 1) if not inputs[c]["reset_n"]]
    near_reset = set()
    for c in reset_cycles:
        near_reset.update(range(c - 4, c + 6))
    event_starts = [c for c in range(end + 1) if inputs[c]["start"] and not inputs[c]["config"]]
    last_read = -100
    last_write = -100
    for c in range(end + 1):
        state = inputs[c]
        if state["config"] and state["read"]:
            last_read = c
        if state["config"] and not state["read"]:
            last_write = c
        if c < 10 or c > end - 5 or c in near_reset:
            continue
        valid = golden["cycles"][c][1] == "1"
        readback = golden["cycles"][c][2] == "1"
        if valid and state["stall"]:
            pools["stalled_result"].append(c)
        elif (valid and readback) or c - last_read <= 10:
            pools["readback"].append(c)
        elif c - last_write <= 10:
            pools["config_write"].append(c)
        elif state["in_event"] or state["owed"]:
            pools["running"].append(c)
        else:
            pools["idle"].append(c)
    writes = [(c, inputs[c]["address"]) for c in range(end + 1) if inputs[c]["config"] and not inputs[c]["read"]]
    return pools, event_starts, writes


# plan

def expand_bits(targets, kinds):
    bits = []
    for target in targets:
        if kind_of(target) in kinds:
            for position in target["positions"]:
                bits.append((target["index"], position))
    return bits


def table_word(target):
    if target["group"] != "table" or target["kind"] != "flop":
        return None
    return target["name"].split("]")[0]


def plan_protected(targets, goldens, count_of, rng, kinds="AB", run_kind="protected", bits=None):
    """Runs of class A and B flips, or of the status registers' flips: every bit in the running
    scenario, a sample in the others."""
    by_index = {t["index"]: t for t in targets}
    if bits is None:
        bits = expand_bits(targets, kinds)
    runs = []
    for scenario in SCENARIOS:
        chosen = list(bits)
        rng.shuffle(chosen)
        chosen = chosen[:count_of[scenario]]
        cases = [key for key in goldens if goldens[key]["pools"][scenario]]
        cases.sort(key=lambda key: -len(goldens[key]["pools"][scenario]))
        if not cases:
            runs.append({"error": f"no cycles of scenario {scenario} in the cases"})
            continue
        case_turn = 0
        while chosen:
            key = cases[case_turn % len(cases)]
            case_turn += 1
            golden = goldens[key]
            pool = golden["pools"][scenario]
            last_start = golden["event_starts"][-1] if golden["event_starts"] else -1
            flips = []
            used_words = set()
            counted = {"mismatch": 0, "corrected": 0}
            last_cycle = -SPACING_AB
            queue = collections.deque(chosen)
            idle_cycles = 0
            for cycle in pool:
                if cycle - last_cycle < SPACING_AB or not queue or idle_cycles > 400:
                    continue
                placed = False
                # a few candidates a cycle; one that may not go into this run waits at the back
                for attempt in range(min(len(queue), 40)):
                    index, position = queue[0]
                    target = by_index[index]
                    word = table_word(target)
                    # in the running scenario a later event must read the struck word
                    late = scenario == "running" and cycle >= last_start
                    blocked = word is not None and (word in used_words or late or counted["corrected"] >= COUNTED_LIMIT)
                    # a status or injection register keeps a flip until it is cleared, so it takes one a run
                    blocked |= kind_of(target) == "S" and index in used_words
                    blocked |= kind_of(target) in "AB" and word is None and counted["mismatch"] >= COUNTED_LIMIT
                    if blocked:
                        queue.rotate(-1)
                        continue
                    queue.popleft()
                    if kind_of(target) == "S":
                        used_words.add(index)
                    if word is not None:
                        used_words.add(word)
                        counted["corrected"] += 1
                    elif kind_of(target) in "AB":
                        counted["mismatch"] += 1
                    # A latch holds its state only while its clock is high, in the second half of the
                    # testbench's cycle, so most latch flips go there.
                    fraction = rng.choice((0.3, 0.6, 0.7, 0.8, 0.9)) if target["kind"] == "latch" else 0.3
                    flips.append((cycle, fraction, index, position))
                    last_cycle = cycle
                    placed = True
                    break
                idle_cycles = 0 if placed else idle_cycles + 1
            chosen = list(queue)
            if not flips:
                runs.append({"error": f"scenario {scenario}: {len(chosen)} flips find no cycle, "
                                      f"first {by_index[chosen[0][0]]['name']}"})
                break
            runs.append({"kind": run_kind, "scenario": scenario, "case": key[0], "seed": key[1], "flips": flips})
    return runs


def plan_double(targets, goldens, rng, count):
    """Two flips in one table word before it is read: one word a run."""
    table = [t for t in targets if table_word(t) is not None]
    runs = []
    keys = [key for key in goldens if goldens[key]["event_starts"] and key[0] in ("workload", "stalls", "threshold")]
    for number in range(count):
        if not table or not keys:
            runs.append({"error": "no table word or no case for the double upsets"})
            break
        key = keys[number % len(keys)]
        golden = goldens[key]
        starts = golden["event_starts"]
        # after the table writes that lead an event, so the struck word is read before any rewrite
        cycle = None
        for start in starts[len(starts) // 2 + number // len(keys):] + starts[:len(starts) // 2]:
            written = [c for c, _ in golden["writes"] if c < start]
            cycle = max(start - 40, (written[-1] if written else 0) + 4)
            if cycle + 3 < start:
                break
            cycle = None
        if cycle is None:
            runs.append({"error": f"no room for a double upset before any event of {key[0]}"})
            continue
        target = rng.choice(table)
        first, second = rng.sample(target["positions"], 2)
        runs.append({"kind": "double", "scenario": "idle", "case": key[0], "seed": key[1],
                     "word": int(target["name"].split("[")[1].split("]")[0]),
                     # both in one instant, so that no read of the word falls between them
                     "flips": [(cycle, 0.3, target["index"], first), (cycle, 0.3, target["index"], second)]})
    return runs


def plan_writeback(targets, goldens, rng, short):
    """Strikes on a copy of the write-back request and index in the cycle that writes a corrected
    word back: every bit of every copy, with the bit set (both words in the full form). Each pair
    takes every second whole event, so one write-back is done before the next word is struck."""
    by_name = {t["name"]: t for t in targets}
    items = []
    for copy in range(3):
        target = by_name.get(f"{WRITEBACK_GROUP}.g_replica[{copy}].bits")
        if target is None or target["width"] != WRITEBACK_BITS:
            return [{"error": f"no copy {copy} of {WRITEBACK_GROUP} with {WRITEBACK_BITS} bits"}]
        for position in range(WRITEBACK_BITS):
            value = {word: (1 << (WRITEBACK_BITS - 1) | word) >> position & 1 for word in WRITEBACK_WORDS}
            words = [word for word in WRITEBACK_WORDS if value[word]][:1] if short else list(WRITEBACK_WORDS)
            items += [(target, position, word) for word in words]
    rng.shuffle(items)

    runs = []
    for key in sorted(goldens):
        if not items:
            break
        golden = goldens[key]
        # whole events only, since a case may also start an event that a reset or a framing test cuts short
        starts = golden["event_starts"]
        events = [start for start, following in zip(starts, starts[1:]) if following - start >= EVENT_CYCLES]
        flips = []
        for start in events[1::2]:
            if not items:
                break
            target, position, word = items[0]
            word_target = by_name.get(f"u_config_store.g_entry[{word}].value")
            if word_target is None:
                return [{"error": f"no table word {word}"}]
            written = [c for c, _ in golden["writes"] if c < start]
            cycle = max(start - 40, (written[-1] if written else 0) + 4)
            near = [c for c, address in golden["writes"] if address == word and cycle - HELD_WRITE <= c <= start + 300]
            if cycle + 3 >= start or near:
                continue
            items.pop(0)
            flips.append((cycle, 0.3, word_target["index"], rng.choice(word_target["positions"])))
            flips.append((cycle + 1, 0.3, target["index"], position))
        if flips:
            runs.append({"kind": "protected", "scenario": "writeback", "case": key[0], "seed": key[1], "flips": flips,
                         "on_writeback": set(range(1, len(flips), 2))})
    if items:
        runs.append({"error": f"{len(items)} write-back strikes find no event"})
    return runs


def plan_unprotected(targets, goldens, rng, total):
    """Class C flips over every group in turn, at random cycles of every case."""
    groups = collections.OrderedDict()
    for target in targets:
        if kind_of(target) == "C":
            groups.setdefault(target["group"], []).extend((target["index"], p) for p in target["positions"])
    names = list(groups)
    keys = [key for key in goldens if key[0] in CASES_C]
    runs = []
    placed = 0
    turn = 0
    while placed < total and names:
        key = keys[len(runs) % len(keys)]
        golden = goldens[key]
        candidates = sorted(c for pool in golden["pools"].values() for c in pool)
        flips = []
        last_cycle = -SPACING_C
        for cycle in candidates:
            if len(flips) >= FLIPS_C or placed + len(flips) >= total:
                break
            if cycle - last_cycle < SPACING_C or rng.random() < 0.6:
                continue
            index, position = rng.choice(groups[names[turn % len(names)]])
            turn += 1
            flips.append((cycle, rng.choice((0.3, 0.7)), index, position))
            last_cycle = cycle
        if not flips:
            continue
        placed += len(flips)
        runs.append({"kind": "unprotected", "scenario": "mixed", "case": key[0], "seed": key[1], "flips": flips})
    return runs


def plan_strikes(strikes, goldens, rng):
    """Neighbours of one strike flipped in one cycle, strikes spaced like class C flips."""
    keys = [key for key in goldens if goldens[key]["pools"]["running"]]
    runs = []
    queue = list(strikes)
    while queue and keys:
        key = keys[len(runs) % len(keys)]
        pool = goldens[key]["pools"]["running"]
        flips = []
        last_cycle = -SPACING_C
        for cycle in pool:
            if len(flips) >= FLIPS_C or not queue:
                break
            if cycle - last_cycle < SPACING_C or rng.random() < 0.6:
                continue
            strike = queue.pop()
            flips.append([(cycle, 0.7, index, position) for index, position in strike])
            last_cycle = cycle
        if flips:
            runs.append({"kind": "strike", "scenario": "strike", "case": key[0], "seed": key[1],
                         "flips": [flip for strike in flips for flip in strike]})
    return runs


# judging

def word_spans(golden, inputs):
    """Result words as the testbench sees them: first and last cycle offered, and read-back flag."""
    spans = []
    cycles = golden["cycles"]
    start = None
    for c in range(1, golden["end"] + 1):
        valid = cycles[c][1] == "1"
        if valid and start is None:
            start = c
        if valid and not inputs[c]["stall"]:
            spans.append((start, c, cycles[c][2] == "1"))
            start = None
        elif not valid:
            start = None
    return spans


def status_fields(text):
    value = hex_value(text)
    if value is None:
        return None
    return {"corrected": value & 0xFF, "mismatches": (value >> 8) & 0xFF, "uncorrectable": (value >> 16) & 1,
            "address": value >> 17, "word": value}


def increments(upset, field):
    """Cycles at which a status counter rose, with the amount; a fall is a clear, after which it counts anew."""
    rises = []
    previous = None
    for c, state in enumerate(upset["cycles"]):
        fields = status_fields(state[4])
        if fields is None:
            continue
        value = fields[field]
        if previous is not None and value != previous:
            rises.append((c, value - previous if value > previous else value))
        previous = value
    return rises


def clears(upset):
    """Cycles at which the mismatch or correction count fell, which only a clear or a reset does."""
    found = []
    previous = None
    for c, state in enumerate(upset["cycles"]):
        fields = status_fields(state[4])
        if fields is None:
            continue
        if previous is not None and (fields["mismatches"] < previous["mismatches"]
                                     or fields["corrected"] < previous["corrected"]):
            found.append(c)
        previous = fields
    return found


def judge(run, golden, inputs, upset, by_index, status_ok, effects):
    """Faults of one run, each as (flip or None, text); flips that changed an output go into effects."""
    faults = []
    flips = run["flips"]
    if upset is None:
        return [(None, "the run ended without its end line")]
    applied = {(f[0], f[1], f[2]) for f in upset["flips"]}
    for flip in flips:
        if (flip[0], flip[2], flip[3]) not in applied and flip[0] <= upset["end"]:
            faults.append((flip, "flip not applied"))
    # A bit that no write has set yet is unknown in the four-state simulation, so its flip shows
    # nothing and is counted apart.
    unknown = set()
    run["unknown"] = unknown
    for cycle, index, position, old, new in upset["flips"]:
        flip = next((f for f in flips if (f[0], f[2], f[3]) == (cycle, index, position)), None)
        if old not in "01" or new not in "01":
            unknown.add(flip)
        elif old == new:
            faults.append((flip, f"flip did not change the bit ({old} to {new})"))
    if upset["end"] != golden["end"]:
        faults.append((None, f"run ended at cycle {upset['end']}, golden at {golden['end']}"))
    for cycle, copy, missed in upset.get("copy_flips", []):
        if missed:
            faults.append((None, f"cycle {cycle}: a flip request of copy {copy} left {', '.join(missed)} unflipped"))
    # after a write-back run every stored word is the golden run's
    if run["scenario"] == "writeback":
        if not upset["table"] or upset["table"].keys() != golden["table"].keys():
            faults.append((None, "the table words were not read at the end of the run"))
        for entry in sorted(upset["table"]):
            if upset["table"][entry] != golden["table"].get(entry):
                faults.append((None, f"table word {entry} holds {upset['table'][entry]} at the end, "
                                     f"golden {golden['table'].get(entry)}"))

    spans = word_spans(golden, inputs)
    span_of = {}
    for number, (first, last, readback) in enumerate(spans):
        for c in range(first, last + 1):
            span_of[c] = number
    flip_cycles = sorted(f[0] for f in flips)

    def latest_flip(cycle):
        found = None
        for flip in flips:
            if flip[0] <= cycle:
                found = flip
        return found

    def status_explains(c, data):
        low = hex_value(data)
        if low is None or ((low >> 24) & 0xFF) != STATUS_ADDRESS:
            return False
        for back in range(max(0, c - READBACK_WINDOW), c + 1):
            if hex_value(upset["cycles"][back][4]) == low & 0xFFFFFF:
                return True
        return False

    # A class C flip may change the next two words that leave, results or read-backs, since the
    # result register and the read steps also carry read-back data; a double error in a table
    # word stays, so it may change every later result.
    allowed_words = set()
    for flip in flips:
        if run["kind"] not in ("unprotected", "double", "strike") or flip in unknown:
            continue
        if run["kind"] == "strike" and by_index[flip[2]]["class"] != "C":
            continue
        if run["kind"] == "double":
            allowed_words.update(n for n, span in enumerate(spans) if span[1] >= flip[0] and not span[2])
        else:
            allowed_words.update([n for n, span in enumerate(spans) if span[1] >= flip[0]][:2])

    reported = 0
    last = min(golden["end"], upset["end"])
    differing = [c for c in range(1, last + 1) if upset["cycles"][c][:4] != golden["cycles"][c][:4]]
    ordered = sorted(flips)
    for number, flip in enumerate(ordered):
        following = ordered[number + 1][0] if number + 1 < len(ordered) else last + 1
        if any(flip[0] <= c < following for c in differing):
            effects.add(flip)
    excused = set()
    for c in differing:
        mine = upset["cycles"][c]
        theirs = golden["cycles"][c]
        # a word stays on the port after it is taken, so an excused word stays excused
        if theirs[1] != "1" and c - 1 in excused and mine[3] == upset["cycles"][c - 1][3]:
            excused.add(c)
            continue
        if mine[:3] != theirs[:3]:
            faults.append((latest_flip(c), f"cycle {c}: ready/valid/read-back {''.join(mine[:3])}, "
                                           f"golden {''.join(theirs[:3])}"))
            reported += 1
        elif mine[3] != theirs[3]:
            valid = theirs[1] == "1"
            readback = theirs[2] == "1"
            if valid and readback and status_explains(c, mine[3]):
                excused.add(c)
                continue
            # a word with a double error reads back raw
            if valid and readback and run["kind"] == "double" and (hex_value(theirs[3]) >> 24) & 0xFF == run["word"]:
                excused.add(c)
                continue
            if valid and span_of.get(c) in allowed_words:
                excused.add(c)
                continue
            if not valid and run["kind"] in ("unprotected", "double", "strike") and latest_flip(c) is not None:
                continue
            what = "read-back word" if readback else "result word" if valid else "result_data while not offered"
            faults.append((latest_flip(c), f"cycle {c}: {what} {mine[3]}, golden {theirs[3]}"))
            reported += 1
        if reported >= 5:
            break

    if run["kind"] == "double" and unknown:
        faults.append((flips[0], "double upset on an unknown word"))
    if run["kind"] in ("protected", "double") and not status_ok:
        faults.append((None, "the status registers are not named, so the counts cannot be checked"))
        return faults
    if run["kind"] != "protected":
        if run["kind"] == "double":
            final = status_fields(upset["cycles"][-1][4])
            if final is None or final["uncorrectable"] != 1 or final["address"] != run["word"]:
                faults.append((flips[0], f"double upset in word {run['word']} reported as {final}"))
        return faults

    # golden status stays zero after reset
    for c in range(10, golden["end"] + 1):
        fields = status_fields(golden["cycles"][c][4])
        if fields is None or fields["word"] != 0:
            faults.append((None, f"golden status {golden['cycles'][c][4]} at cycle {c} without an upset"))
            break

    # one mismatch count for each flop flip of a voted register, none or one for a latch
    rises = increments(upset, "mismatches")
    explained = set()
    for flip in flips:
        target = by_index[flip[2]]
        if kind_of(target) not in "AB" or target["group"] == "table":
            continue
        inside = [(c, amount) for c, amount in rises if flip[0] <= c <= flip[0] + COUNT_WINDOW]
        explained.update(c for c, _ in inside)
        count = sum(amount for _, amount in inside)
        allowed = (0, 1) if target["kind"] == "latch" or flip in unknown else (1,)
        # a count that falls into the cycle of a clear of the status is lost with it (interface,
        # section Upset status and injection)
        if any(clear_cycle in range(flip[0], flip[0] + COUNT_WINDOW + 1) for clear_cycle in clears(upset)):
            allowed = (0, 1)
        if count not in allowed:
            faults.append((flip, f"mismatch count rose by {count} after the flip"))
    for c, amount in rises:
        if c not in explained and amount:
            faults.append((latest_flip(c), f"mismatch count rose by {amount} at cycle {c} with no flip of a voted copy"))

    # one correction for each table bit once its word is read
    sure = 0
    maybe = 0
    for flip in flips:
        target = by_index[flip[2]]
        if table_word(target) is None or flip in unknown:
            continue
        entry = int(target["name"].split("[")[1].split("]")[0])
        next_start = min((s for s in golden["event_starts"] if s > flip[0]), default=None)
        # a write taken before the flip can wait for the results ahead of it and land after it
        rewritten = any(flip[0] - HELD_WRITE <= c <= (next_start or golden["end"]) and address == entry
                        for c, address in golden["writes"])
        if next_start is None or rewritten:
            maybe += 1
        else:
            sure += 1
    corrected = sum(amount for _, amount in increments(upset, "corrected"))
    if not sure <= corrected <= sure + maybe:
        faults.append((None, f"corrected count rose by {corrected}, expected {sure} to {sure + maybe}"))
    final = status_fields(upset["cycles"][-1][4])
    if final is not None and final["uncorrectable"]:
        faults.append((None, f"uncorrectable flag set by single upsets (address {final['address']})"))
    run["unknown"] = unknown
    return faults


# running

def simulate(command, out, name, plusargs):
    log = os.path.join(out, name + ".log")
    with open(log, "w") as handle:
        status = subprocess.run(command + plusargs, stdout=handle, stderr=subprocess.STDOUT).returncode
    return status, log



def run_plan(command, out, period, number, run, goldens, by_index, status_ok):
    """One planned run of flips beside the testbench, judged against its golden run."""
    name = f"upset_{number:04d}"
    waiting = run.get("on_writeback", set())
    with open(os.path.join(out, name + ".plan"), "w") as plan:
        plan.write(f"# {run['kind']} {run['scenario']} {run['case']} seed {run['seed']}\n")
        for number_in_run, (cycle, fraction, index, position) in enumerate(run["flips"]):
            plan.write(f"{cycle} {fraction} {index} {position}{' writeback' if number_in_run in waiting else ''}\n")
    simulate(command, out, name, [f"+test={run['case']}", f"+seed={run['seed']}", f"+period_ns={period}",
                                  f"+upset_trace={out}/{name}.trace", f"+upset_plan={out}/{name}.plan"])
    trace_path = os.path.join(out, name + ".trace")
    upset = read_trace(trace_path) if os.path.exists(trace_path) else None
    # A flip that waits for a write-back goes in later than planned, and the bench makes the flips
    # in plan order, so each takes the cycle of its line in the trace.
    if waiting and upset is not None:
        run["flips"] = [(applied[0], flip[1], flip[2], flip[3])
                        if (applied[1], applied[2]) == (flip[2], flip[3]) else flip
                        for flip, applied in zip(run["flips"], upset["flips"])] + run["flips"][len(upset["flips"]):]
    golden = goldens[(run["case"], run["seed"])]
    effects = set()
    faults = judge(run, golden, golden["inputs"], upset, by_index, status_ok, effects)
    return name, faults, effects

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that builds and runs the files with two tops")
    parser.add_argument("--inventory", required=True, help="folder of the class table generator's output")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", default="5.0")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--short", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--unprotected", type=int, default=2000)
    parser.add_argument("--strikes", help="strikes on neighbours from the layout, which replace the other runs")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    targets = read_targets(args.inventory)
    by_index = {t["index"]: t for t in targets}
    status_ok = status_known(args.inventory)
    probes_ok = probes_known(args.inventory)
    voted = any(".g_replica[" in t["name"] for t in targets)
    command = shlex.split(args.simulator) + [f"+incdir+{args.inventory}"] + args.files
    failures = []

    # golden runs
    seeds = SEEDS[:1] if args.short else SEEDS
    cases = CASES_C
    keys = [(case, seed) for case in cases for seed in seeds]
    # The injection run is judged on its own and does not stop the campaign.
    injection = []
    if voted and not probes_ok:
        injection.append("the write-back and copy flip probes are not in this RTL, so their runs cannot be made")
    if probes_ok:
        keys.append((INJECTION_CASE, seeds[0]))
    goldens = {}

    def golden_run(key):
        case, seed = key
        name = f"golden_{case}_{seed}"
        status, log = simulate(command, args.out, name,
                               [f"+test={case}", f"+seed={seed}", f"+period_ns={args.period}",
                                f"+upset_trace={args.out}/{name}.trace", f"+upset_inputs={args.out}/{name}.inputs"])
        return key, status, log

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for key, status, log in pool.map(golden_run, keys):
            name = f"golden_{key[0]}_{key[1]}"
            trace = read_trace(os.path.join(args.out, name + ".trace")) if status == 0 else None
            passed = trace is not None and any(line.startswith("BENCH PASS") for line in open(log))
            found = injection if key[0] == INJECTION_CASE else failures
            kind = "injection run" if key[0] == INJECTION_CASE else "golden run"
            if not passed:
                found.append(f"{kind} {key[0]} seed {key[1]} did not pass the testbench, see {log}")
                continue
            for cycle, copy, missed in trace["copy_flips"]:
                if missed:
                    found.append(f"{kind} {key[0]} seed {key[1]}: cycle {cycle}: a flip request of copy "
                                 f"{copy} left {', '.join(missed)} unflipped")
            if key[0] == INJECTION_CASE:
                checked = collections.Counter(copy for _, copy, _ in trace["copy_flips"])
                print(f"copy flips checked in {key[0]}: " + ", ".join(f"copy {k} {checked[k]}" for k in range(3)))
                injection.extend(f"{kind} {key[0]}: no flip request of copy {k} was checked"
                                 for k in range(3) if not checked[k])
                continue
            inputs = read_inputs(os.path.join(args.out, name + ".inputs"), trace["end"])
            pools, starts, writes = scenario_pools(trace, inputs)
            trace.update(pools=pools, event_starts=starts, writes=writes, inputs=inputs)
            goldens[key] = trace
    if failures:
        for line in failures:
            print(line)
        print("UPSET BENCH FAIL: golden runs")
        return 1
    failures.extend(injection)

    # plan
    if args.strikes:
        with open(args.strikes) as source:
            runs = plan_strikes(json.load(source)["strikes"], {k: g for k, g in goldens.items() if k[0] in CASES_AB}, rng)
    count_of = {"running": 1 << 30, "idle": 400, "config_write": 400, "readback": 400, "stalled_result": 200}
    if args.short:
        count_of = {"running": 300, "idle": 40, "config_write": 40, "readback": 40, "stalled_result": 20}
    ab_goldens = {key: g for key, g in goldens.items() if key[0] in CASES_AB}
    if not args.strikes:
        runs = plan_protected(targets, ab_goldens, count_of, rng)
        runs += plan_protected(targets, ab_goldens, count_of, rng, "S", "status")
    if not args.strikes:
        runs += plan_double(targets, goldens, rng, 2 if args.short else 6)
        if probes_ok:
            runs += plan_writeback(targets, ab_goldens, random.Random(args.seed), args.short)
        # a share of the class C bits is still unknown when struck, so more are planned
        runs += plan_unprotected(targets, goldens, rng, 200 if args.short else args.unprotected * 13 // 10)
    for run in runs:
        if "error" in run:
            failures.append("plan: " + run["error"])
    runs = [run for run in runs if "error" not in run]

    def upset_run(numbered):
        number, run = numbered
        name, faults, effects = run_plan(command, args.out, args.period, number, run, goldens, by_index, status_ok)
        return number, name, faults, effects

    flips_by = collections.Counter()
    failed_by = collections.Counter()
    flips_by_scenario = collections.Counter()
    changed_by = collections.Counter()
    unknown_by = collections.Counter()
    struck = set()
    fault_lines = []
    done = 0

    def execute(batch):
        nonlocal done
        numbered = list(enumerate(batch, done))
        done += len(batch)
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            for number, name, faults, effects in pool.map(upset_run, numbered):
                run = dict(numbered)[number]
                unknown = run.get("unknown", set())
                blamed = set()
                for flip, text in faults:
                    target = by_index[flip[2]] if flip else None
                    where = f"{target['name']}[{flip[3]}] at cycle {flip[0]}" if target else "the run"
                    fault_lines.append(f"{name} ({run['kind']}, {run['scenario']}, {run['case']} seed {run['seed']}): "
                                       f"{where}: {text}")
                    if flip:
                        blamed.add(flip)
                if faults and not blamed:
                    blamed.add(run["flips"][0])
                for flip in run["flips"]:
                    target = by_index[flip[2]]
                    key = (kind_of(target), target["group"], target["kind"])
                    if flip in unknown:
                        unknown_by[key[0]] += 1
                        continue
                    flips_by[key] += 1
                    flips_by_scenario[(key[0], run["scenario"] if run["kind"] != "double" else "double")] += 1
                    struck.add((flip[2], flip[3]))
                    if flip in blamed:
                        failed_by[key] += 1
                    if flip in effects:
                        changed_by[key[0]] += 1

    execute(runs)

    # Bits that were still unknown when struck are struck again later in the running scenario.
    late_goldens = {}
    for key, golden in ab_goldens.items():
        late = dict(golden)
        late["pools"] = {name: [c for c in pool if c > 1000] for name, pool in golden["pools"].items()}
        late_goldens[key] = late
    retry_counts = {name: (1 << 30 if name == "running" else 0) for name in SCENARIOS}
    for attempt in range(2):
        if args.short or args.strikes:
            break
        for kinds, run_kind in (("AB", "protected"), ("S", "status")):
            missing = [bit for bit in expand_bits(targets, kinds) if bit not in struck]
            if missing:
                retry = plan_protected(targets, late_goldens, retry_counts, rng, kinds, run_kind, missing)
                failures.extend("plan: " + run["error"] for run in retry if "error" in run)
                execute([run for run in retry if "error" not in run])

    # every protected bit and latch struck at least once
    missing = [bit for bit in expand_bits(targets, "ABS") if bit not in struck]
    if missing and not args.short and not args.strikes:
        failures.append(f"{len(missing)} protected bits never struck, first "
                        f"{by_index[missing[0][0]]['name']}[{missing[0][1]}]")
    unprotected = sum(count for key, count in flips_by.items() if key[0] == "C")
    groups_c = {t["group"] for t in targets if kind_of(t) == "C"}
    struck_groups = {key[1] for key in flips_by if key[0] == "C"}
    if groups_c - struck_groups and not args.strikes:
        failures.append(f"class C groups never struck: {', '.join(sorted(groups_c - struck_groups))}")
    if not args.short and not args.strikes and unprotected < args.unprotected:
        failures.append(f"{unprotected} class C upsets, fewer than {args.unprotected}")

    report = [f"Upset bench: {done} runs on {len(goldens)} golden runs, "
              f"{'short form' if args.short else 'full form'}, status registers {'named' if status_ok else 'not named'}",
              "", f"{'class':6}{'group':44}{'kind':7}{'flips':>7}{'failed':>8}"]
    for key in sorted(flips_by):
        report.append(f"{key[0]:6}{key[1]:44}{key[2]:7}{flips_by[key]:7}{failed_by[key]:8}")
    report.append("")
    for upset_class in "ABSC":
        total = sum(v for k, v in flips_by.items() if k[0] == upset_class)
        failed = sum(v for k, v in failed_by.items() if k[0] == upset_class)
        scenarios = ", ".join(f"{s} {flips_by_scenario[(upset_class, s)]}" for s in SCENARIOS + ("writeback", "double", "mixed", "strike")
                              if flips_by_scenario[(upset_class, s)])
        report.append(f"class {upset_class}: {total} flips, {failed} failed, {changed_by[upset_class]} changed an output, "
                      f"{unknown_by[upset_class]} more on unknown bits ({scenarios})")
    protected_bits = expand_bits(targets, "ABS")
    report.append(f"protected bits and latches struck: {len(protected_bits) - len(missing)} of {len(protected_bits)}")
    report.append("")
    for line in fault_lines[:60]:
        report.append(line)
    if len(fault_lines) > 60:
        report.append(f"... {len(fault_lines) - 60} more faults")
    for line in failures:
        report.append(line)
    verdict = "UPSET BENCH FAIL" if fault_lines or failures else "UPSET BENCH PASS"
    report.append(verdict)
    with open(os.path.join(args.out, "report.txt"), "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if verdict == "UPSET BENCH PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
