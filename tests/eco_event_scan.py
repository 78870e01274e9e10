#!/usr/bin/env python3
"""Events of the locked testbench cases that a functional ECO changes, predicted and seen on its netlist."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import gen_cases  # noqa: E402
import met_model  # noqa: E402

ROWS = met_model.ROWS
COLUMNS = met_model.COLUMNS
SATURATED = 1023
WORD_MASK = (1 << 80) - 1


# classification rules, by ECO name

def release_1_2_hard(energy, block, threshold):
    return block >= threshold


def saturated_hard(energy, block, threshold):
    return block >= threshold or energy == SATURATED


def saturated_below_threshold(towers, sums, threshold):
    return [(phi, row, sums[phi][row]) for phi in range(COLUMNS) for row in range(ROWS)
            if towers[phi][row] == SATURATED and sums[phi][row] < threshold]


RULES = {"saturated_hard": (saturated_hard, saturated_below_threshold)}


class Event:
    def __init__(self, index, h0, h1, columns, table, mask, floor, word):
        self.index = index
        self.h0 = h0
        self.h1 = h1
        self.columns = columns
        self.table = table
        self.mask = mask
        self.floor = floor
        self.word = word
        self.tag = met_model.field(h0, 208, 8)
        self.threshold = min(met_model.field(h0, 192, 16), met_model.THRESHOLD_MAX)
        self.expect_line = None
        self.optional = False


class RecordingModel(met_model.MetModel):
    """The reference model, keeping each event with the settings in force when it was formed."""

    def __init__(self):
        super().__init__()
        self.events = []

    def event(self, h0, h1, columns):
        word = super().event(h0, h1, columns)
        self.events.append(Event(len(self.events), h0, h1, list(columns), list(self.table), self.mask, self.floor,
                                 word))
        return word


# script files of the testbench

def read_script(path):
    """Lines as the testbench loads them, (text, op, value), without the comments."""
    lines = []
    with open(path) as script:
        for text in script:
            if text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2:
                raise SystemExit("ECO BENCH SCAN FAIL: unreadable line in %s: %r" % (path, text))
            lines.append((text, int(fields[0], 16), int(fields[1], 16)))
    return lines


def replay(name, lines):
    """Feeds the words that the testbench's source lets the block take through the model.

    A word offered from the second cycle of a reset is withdrawn, and a word taken in the first cycle of a
    reset is lost, so both are left out. Each result is then paired with its expected line in order; a
    result without one was lost to a reset on purpose and is not checked by the testbench.
    """
    model = RecordingModel()
    results = []
    expects = []
    skip_word = False

    def take(line):
        _, op, value = lines[line]
        results.extend(model.process([(op & 1, (op >> 1) & 1, value)]))

    for number, (_, op, value) in enumerate(lines):
        if op <= 3:
            if skip_word:
                skip_word = False
            else:
                take(number)
        elif op == gen_cases.OP_EXPECT:
            expects.append(number)
        elif op == gen_cases.OP_REPLAY:
            first = value & 0xFFFF
            for line in range(first, first + ((value >> 16) & 0xFFFF)):
                take(line)
        elif op == gen_cases.OP_RESET:
            model.reset()
            skip_word = bool((value >> 16) & gen_cases.OFFERED_IN_RESET)
        elif op == gen_cases.OP_RESET_ON_TAKE:
            model.reset()
            skip_word = True

    events = iter(model.events)
    pending = list(expects)
    for readback, word in results:
        event = None if readback else next(events)
        if pending:
            expected = lines[pending[0]][2]
            if expected & (gen_cases.READBACK | WORD_MASK) == (readback << 80) | word:
                if event is not None:
                    event.expect_line = pending[0]
                    event.optional = bool(expected & gen_cases.OPTIONAL)
                pending.pop(0)
    if pending:
        raise SystemExit("ECO BENCH SCAN FAIL: %s: %d expected lines not formed by the model in replay"
                         % (name, len(pending)))
    return model.events


# one event under a classification rule

def lane_towers(event):
    """Tower ET as the lanes see it, after the row mask and the floor."""
    towers = []
    for word in event.columns:
        column = []
        for row in range(ROWS):
            energy = met_model.field(word, 10 * row, 10)
            column.append(0 if (event.mask >> row) & 1 or energy < event.floor else energy)
        towers.append(column)
    return towers


def block_sums(towers):
    sums = []
    for phi in range(COLUMNS):
        column = []
        for row in range(ROWS):
            total = 0
            for dphi in (-1, 0, 1):
                for drow in (-1, 0, 1):
                    if 0 <= row + drow < ROWS:
                        total += towers[(phi + dphi) % COLUMNS][row + drow]
            column.append(total)
        sums.append(column)
    return sums


def result_word(event, towers, sums, hard_rule):
    hard_weights = [met_model.field(event.h0, 8 * row, 8) for row in range(ROWS)]
    soft_weights = [met_model.field(event.h1, 8 * row, 8) for row in range(ROWS)]
    acc_x = 0
    acc_y = 0
    hard_sum = 0
    soft_sum = 0
    for phi in range(COLUMNS):
        weighted = 0
        for row in range(ROWS):
            energy = towers[phi][row]
            if hard_rule(energy, sums[phi][row], event.threshold):
                weighted += energy * hard_weights[row]
                hard_sum += energy
            else:
                weighted += energy * soft_weights[row]
                soft_sum += energy
        cosine = met_model.signed(met_model.field(event.table[phi], 0, 12), 12)
        sine = met_model.signed(met_model.field(event.table[phi], 12, 12), 12)
        acc_x += met_model.round_quarter(weighted * cosine)
        acc_y += met_model.round_quarter(weighted * sine)
    return met_model.pack_result(met_model.saturate_signed(-acc_x), met_model.saturate_signed(-acc_y),
                                 met_model.saturate_unsigned(hard_sum), met_model.saturate_unsigned(soft_sum),
                                 event.tag)


def predict(name, lines, eco):
    """Each event with the words of both rules and the saturated towers below its threshold.

    The result word is formed here again so that the new rule can replace the classification. With release
    1.2's rule it must give the model's own word for every event, which ties this arithmetic to the model.
    """
    hard_rule, affected = RULES[eco]
    events = replay(name, lines)
    for event in events:
        towers = lane_towers(event)
        sums = block_sums(towers)
        old = result_word(event, towers, sums, release_1_2_hard)
        if old != event.word:
            raise SystemExit("ECO BENCH SCAN FAIL: %s event %d: the word formed here differs from the model's"
                             % (name, event.index + 1))
        event.new_word = result_word(event, towers, sums, hard_rule)
        event.towers = affected(towers, sums, event.threshold)
    return events


# simulator logs

MISMATCH = re.compile(r"cycle (\d+): result mismatch\s*\n\s*expected (.*)\n\s*seen\s+(.*)\n")
ERROR = re.compile(r"^ERROR: .*?cycle (\d+): (.*)$", re.MULTILINE)
DESCRIBED = re.compile(r"tag (\d+) met_x (-?\d+) met_y (-?\d+) hard_et (\d+) soft_et (\d+)$")


def described_word(text):
    match = DESCRIBED.match(text.strip())
    if not match:
        return None
    tag, met_x, met_y, hard_et, soft_et = (int(group) for group in match.groups())
    return met_model.pack_result(met_x, met_y, hard_et, soft_et, tag)


def read_words(path):
    words = []
    if os.path.exists(path):
        with open(path) as log:
            for text in log:
                cycle, readback, word = text.split()
                words.append((int(cycle), int(readback), int(word, 16)))
    return words


class Run:
    """One simulator run: verdict, the testbench's messages and the result words taken."""

    def __init__(self, folder, name):
        self.name = name
        log_path = os.path.join(folder, name + ".log")
        self.log = open(log_path).read() if os.path.exists(log_path) else ""
        self.words = read_words(os.path.join(folder, name + ".words"))
        status_path = os.path.join(folder, name + ".status")
        self.status = open(status_path).read().split() if os.path.exists(status_path) else []
        self.passed = "\nBENCH PASS" in "\n" + self.log
        self.failed = re.search(r"^BENCH FAIL", self.log, re.MULTILINE) is not None
        self.ended = re.search(r"^%s: \d+ cycles, " % re.escape(name), self.log, re.MULTILINE) is not None
        self.mismatches = [(int(cycle), described_word(expected), described_word(seen))
                           for cycle, expected, seen in MISMATCH.findall(self.log)]
        self.other_errors = [text for _, text in ERROR.findall(self.log) if text != "result mismatch"]
        self.seconds = float(self.status[1]) if len(self.status) > 1 else None
        self.exit = int(self.status[0]) if self.status else None

    def verdict(self):
        if not self.log:
            return "no log"
        if self.passed and not self.failed and self.exit == 0:
            return "pass"
        if self.failed and not self.passed:
            return "fail" if self.ended else "stopped at its limit"
        return "no verdict"


# steps

def write_cases(args):
    """Copies of the cases with the new rule's word on the expected line of each changed event."""
    folder = os.path.join(args.out, "complete", "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    for name in args.runs:
        path = os.path.join(args.cases, name + ".txt")
        lines = read_script(path)
        changes = {}
        for event in predict(name, lines, args.eco):
            if event.expect_line is not None and event.new_word != event.word:
                value = (lines[event.expect_line][2] & ~WORD_MASK) | event.new_word
                changes[event.expect_line] = "%x %x\n" % (gen_cases.OP_EXPECT, value)
        number = 0
        with open(path) as script, open(os.path.join(folder, name + ".txt"), "w") as copy:
            for text in script:
                if not text.startswith("#"):
                    text = changes.get(number, text)
                    number += 1
                copy.write(text)
    print("ECO BENCH SCAN: cases of %d runs written with the words of rule %s to %s" % (len(args.runs), args.eco, folder))


def fields(word):
    result = met_model.unpack_result(word)
    return "met_x %d met_y %d hard_et %d soft_et %d" % (result["met_x"], result["met_y"], result["hard_et"],
                                                        result["soft_et"])


def numbers(indices):
    """Events counted from 1, as they come in their run."""
    return [index + 1 for index in sorted(indices)]


def compare(args):
    faults = []
    report = []
    table = []
    totals = [0, 0, 0, 0]
    for name in args.runs:
        lines = read_script(os.path.join(args.cases, name + ".txt"))
        events = predict(name, lines, args.eco)
        checked = [event for event in events if event.expect_line is not None]
        by_tag = {event.tag: event for event in events}
        predicted = {event.index for event in checked if event.towers}
        unchanged_by_rule = sorted(event.index for event in checked if event.towers and event.new_word == event.word)
        if unchanged_by_rule:
            faults.append("%s: events %s hold a saturated tower below the threshold, but the rule leaves their "
                          "word as it was" % (name, numbers(unchanged_by_rule)))

        locked = Run(os.path.join(args.out, "locked"), name)
        complete = Run(os.path.join(args.out, "complete"), name)
        for run, label in ((locked, "locked cases"), (complete, "cases with the new rule's words")):
            if run.verdict() in ("no log", "no verdict"):
                faults.append("%s, %s: %s" % (name, label, run.verdict()))
            for text in run.other_errors:
                faults.append("%s, %s: %s" % (name, label, text))
        if not complete.ended:
            faults.append("%s: the run with the new rule's words did not reach its end" % name)
        common = min(len(locked.words), len(complete.words))
        if complete.words[:common] != locked.words[:common]:
            faults.append("%s: the two runs took different result words before the locked run ended" % name)

        # every event word that the netlist gave, against both rules
        changed = set()
        seen = set()
        for cycle, readback, word in complete.words:
            if readback:
                continue
            event = by_tag.get(met_model.field(word, 72, 8))
            if event is None or event.expect_line is None:
                faults.append("%s: cycle %d: word of no checked event, tag %d %s" % (name, cycle, met_model.field(word, 72, 8),
                                                                                     fields(word)))
                continue
            seen.add(event.index)
            event.cycle = cycle
            event.seen_word = word
            if word != event.word:
                changed.add(event.index)
                if word != event.new_word:
                    faults.append("%s event %d (tag %d): word is neither rule's: %s" % (name, event.index + 1, event.tag,
                                                                                         fields(word)))
        missing = sorted(event.index for event in checked if event.index not in seen and not event.optional)
        if missing:
            faults.append("%s: no result word taken for events %s" % (name, numbers(missing)))
        optional_unseen = sorted(event.index for event in checked if event.index not in seen and event.optional)

        # the testbench's own messages on the locked cases
        for cycle, expected, received in locked.mismatches:
            event = by_tag.get(met_model.field(expected or 0, 72, 8))
            if event is None or expected != event.word or event.index not in changed or received != event.seen_word:
                faults.append("%s: cycle %d: a mismatch that the scan does not explain" % (name, cycle))
        if locked.ended and len(locked.mismatches) != len(changed):
            faults.append("%s: %d mismatches in the locked run, %d changed events"
                          % (name, len(locked.mismatches), len(changed)))

        if changed != predicted:
            faults.append("%s: changed events %s, predicted %s; changed and not predicted %s, predicted and "
                          "unchanged %s" % (name, len(changed), len(predicted), numbers(changed - predicted),
                                            numbers(predicted - changed)))
        totals[0] += len(checked)
        totals[1] += len(predicted)
        totals[2] += len(changed)
        totals[3] += len(changed & predicted)
        table.append("%-15s %7d %9d %7d %8d   %-20s %-20s %s" % (
            name, len(checked), len(predicted), len(changed), len(locked.mismatches), locked.verdict(),
            complete.verdict(), "%.1f + %.1f" % (locked.seconds or 0, complete.seconds or 0)))
        if optional_unseen:
            report.append("%s: optional events %s left no word (lost to their reset)" % (name, numbers(optional_unseen)))
        lost = [event.index for event in events if event.expect_line is None]
        if lost:
            report.append("%s: events %s are lost to a reset on purpose and not checked" % (name, numbers(lost)))
        for index in sorted(changed | predicted):
            event = events[index]
            towers = ", ".join("(%d, %d) block %d" % tower for tower in event.towers[:4])
            if len(event.towers) > 4:
                towers += " and %d more" % (len(event.towers) - 4)
            report.append("%s event %d tag %d cycle %s threshold %d, saturated towers below it: %d: %s"
                          % (name, index + 1, event.tag, getattr(event, "cycle", "-"), event.threshold,
                             len(event.towers), towers))
            report.append("    expected %s" % fields(event.word))
            report.append("    seen     %s" % (fields(event.seen_word) if hasattr(event, "seen_word") else "nothing"))
            report.append("    rule     %s" % fields(event.new_word))

    heading = "%-15s %7s %9s %7s %8s   %-20s %-20s %s" % ("run", "checked", "predicted", "changed", "messages",
                                                         "locked cases", "new rule", "seconds")
    summary = [heading] + table + ["%-15s %7d %9d %7d" % ("all", totals[0], totals[1], totals[2])]
    with open(os.path.join(args.out, "events.txt"), "w") as out:
        out.write("\n".join(summary + [""] + report) + "\n")
    print("\n".join(summary))
    print("Changed events, each with the saturated towers below its threshold: %s" % os.path.join(args.out, "events.txt"))
    for fault in faults:
        print("FAIL %s" % fault)
    if faults:
        print("ECO BENCH SCAN FAIL: %d faults; %d events changed, %d predicted, %d of them both"
              % (len(faults), totals[2], totals[1], totals[3]))
        return 1
    print("ECO BENCH SCAN PASS: %d of %d checked events changed, exactly those with a saturated tower below the "
          "threshold, each to the word of rule %s" % (totals[2], totals[0], args.eco))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("cases", "compare"))
    parser.add_argument("--eco", required=True)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.eco not in RULES:
        print("ECO BENCH SCAN FAIL: no classification rule for ECO %s" % args.eco)
        return 1
    if args.step == "cases":
        write_cases(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
