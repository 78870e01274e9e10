#!/usr/bin/env python3
"""Gate-level upset sample: class A and B flips on the netlist, judged as the RTL bench judges them."""

import argparse
import collections
import concurrent.futures
import os
import random
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import campaign  # noqa: E402

CASES = ("random_stalls", "workload", "stalls", "config", "random_gaps", "stall_patterns")
SEED = 1
MINIMUM_FLIPS = 200

# Bits drawn from each group, spread over the copies; every latch of a voted group is struck.
FLOP_BITS = 9
TABLE_WORDS = 72
TABLE_GATES = 36
MASK_FLOOR_BITS = 12
CHUNK = 24
OTHER_SCENARIOS = {"idle": 15, "config_write": 15, "readback": 15, "stalled_result": 10}
DOUBLE_RUNS = 2


def draw_sample(targets, rng):
    """(index, position) of every bit to strike in the running scenario."""
    groups = collections.defaultdict(list)
    for target in targets:
        if target["class"] in "AB":
            groups[(target["group"], target["kind"])].append(target)
    sample = []
    for (group, kind), members in sorted(groups.items()):
        if kind == "latch":
            if group == "table":
                members = rng.sample(members, min(TABLE_GATES, len(members)))
            sample.extend((t["index"], 0) for t in members)
        elif group == "table":
            # one bit in each of several words, over data and check bits
            for target in rng.sample(members, min(TABLE_WORDS, len(members))):
                sample.append((target["index"], rng.choice(target["positions"])))
        else:
            # copies in turn, so each copy of the group is struck
            count = MASK_FLOOR_BITS if group in ("mask", "floor") else FLOP_BITS
            bits = [(t["index"], p) for t in members for p in t["positions"]]
            by_copy = collections.defaultdict(list)
            for bit in bits:
                by_copy[next(t for t in members if t["index"] == bit[0])["name"]].append(bit)
            queues = [rng.sample(b, len(b)) for _, b in sorted(by_copy.items())]
            taken = []
            while len(taken) < min(count, len(bits)):
                for queue in queues:
                    if queue and len(taken) < count:
                        taken.append(queue.pop())
            sample.extend(taken)
    return sample, groups


def plan_scenario(targets, goldens, rng, scenario, bits):
    counts = {name: 0 for name in campaign.SCENARIOS}
    counts[scenario] = len(bits)
    runs = campaign.plan_protected(targets, goldens, counts, rng, "AB", "protected", bits)
    # scenarios without a bit to place report a missing pool, which does not concern this plan
    return [run for run in runs if "error" not in run or f"scenario {scenario}" in run["error"]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that builds and runs the files with two tops")
    parser.add_argument("--inventory", required=True, help="folder of the netlist map")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", default="5.0")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    targets = campaign.read_targets(args.inventory)
    by_index = {t["index"]: t for t in targets}
    status_ok = campaign.status_known(args.inventory)
    command = shlex.split(args.simulator) + [f"+incdir+{args.inventory}"] + args.files
    failures = []

    # golden runs
    goldens = {}

    def golden_run(case):
        name = f"golden_{case}_{SEED}"
        status, log = campaign.simulate(command, args.out, name,
                                        [f"+test={case}", f"+seed={SEED}", f"+period_ns={args.period}",
                                         f"+upset_trace={args.out}/{name}.trace",
                                         f"+upset_inputs={args.out}/{name}.inputs"])
        return case, name, status, log

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for case, name, status, log in pool.map(golden_run, CASES):
            trace_path = os.path.join(args.out, name + ".trace")
            trace = campaign.read_trace(trace_path) if status == 0 and os.path.exists(trace_path) else None
            if trace is None or not any(line.startswith("BENCH PASS") for line in open(log)):
                failures.append(f"golden run {case} did not pass the testbench on the netlist, see {log}")
                continue
            inputs = campaign.read_inputs(os.path.join(args.out, name + ".inputs"), trace["end"])
            pools, starts, writes = campaign.scenario_pools(trace, inputs)
            trace.update(pools=pools, event_starts=starts, writes=writes, inputs=inputs)
            goldens[(case, SEED)] = trace
    if failures:
        print("\n".join(failures))
        print("UPSET NETLIST FAIL: golden runs")
        return 1

    # plan: the sample in the running scenario, a chunk a case in turn, and parts of it in the others
    sample, groups = draw_sample(targets, rng)
    rng.shuffle(sample)
    runs = []
    keys = sorted(goldens)
    for number, first in enumerate(range(0, len(sample), CHUNK)):
        key = keys[number % len(keys)]
        runs += plan_scenario(targets, {key: goldens[key]}, rng, "running", sample[first:first + CHUNK])
    for scenario, count in OTHER_SCENARIOS.items():
        runs += plan_scenario(targets, goldens, rng, scenario, rng.sample(sample, min(count, len(sample))))
    runs += campaign.plan_double(targets, goldens, rng, DOUBLE_RUNS)
    failures.extend("plan: " + run["error"] for run in runs if "error" in run)
    runs = [run for run in runs if "error" not in run]

    def upset_run(numbered):
        number, run = numbered
        name, faults, effects = campaign.run_plan(command, args.out, args.period, number, run, goldens, by_index,
                                                  status_ok)
        return number, name, run, faults, effects

    flips_by = collections.Counter()
    singles = 0
    failed_by = collections.Counter()
    changed = collections.Counter()
    unknown = collections.Counter()
    scenarios = collections.Counter()
    struck = set()
    fault_lines = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for number, name, run, faults, effects in pool.map(upset_run, enumerate(runs)):
            blamed = {flip for flip, _ in faults if flip}
            for flip, text in faults:
                target = by_index[flip[2]] if flip else None
                where = f"{target['name']}[{flip[3]}] at cycle {flip[0]}" if target else "the run"
                fault_lines.append(f"{name} ({run['kind']}, {run['scenario']}, {run['case']}): {where}: {text}")
            if faults and not blamed:
                blamed.add(run["flips"][0])
            for flip in run["flips"]:
                target = by_index[flip[2]]
                key = (target["class"], target["group"], target["kind"])
                if flip in run.get("unknown", set()):
                    unknown[key] += 1
                    continue
                flips_by[key] += 1
                singles += run["kind"] == "protected"
                scenarios[run["scenario"] if run["kind"] != "double" else "double"] += 1
                struck.add(key)
                failed_by[key] += flip in blamed
                changed[key] += flip in effects

    # every class A and B group struck, flops and latches, with enough flips in all
    never = [f"{group} ({kind})" for group, kind in sorted(groups)
             if not any(k[1] == group and k[2] == kind for k in struck)]
    if never:
        failures.append(f"groups never struck on a known bit: {', '.join(never)}")
    if singles < MINIMUM_FLIPS:
        failures.append(f"{singles} single class A and B upsets on known bits, fewer than {MINIMUM_FLIPS}")
    if not status_ok:
        failures.append("the status registers are not mapped, so the counts were not checked")

    report = [f"Upset netlist sample: {len(runs)} runs on {len(goldens)} golden runs, {len(sample)} bits and latches drawn, "
              f"status registers {'mapped' if status_ok else 'not mapped'}", "",
              f"{'class':6}{'group':44}{'kind':7}{'flips':>7}{'failed':>8}{'changed':>9}"]
    for key in sorted(flips_by):
        report.append(f"{key[0]:6}{key[1]:44}{key[2]:7}{flips_by[key]:7}{failed_by[key]:8}{changed[key]:9}")
    report.append("")
    for upset_class in "AB":
        count = sum(v for k, v in flips_by.items() if k[0] == upset_class)
        failed = sum(v for k, v in failed_by.items() if k[0] == upset_class)
        report.append(f"class {upset_class}: {count} flips, {failed} failed, "
                      f"{sum(v for k, v in unknown.items() if k[0] == upset_class)} more on unknown bits")
    report.append("flips by scenario: " + ", ".join(f"{s} {scenarios[s]}" for s in sorted(scenarios)))
    report.append(f"groups struck: {len({k[1:] for k in struck})} of {len(groups)} (group and kind)")
    report.append("")
    report.extend(fault_lines[:60])
    if len(fault_lines) > 60:
        report.append(f"... {len(fault_lines) - 60} more faults")
    report.extend(failures)
    verdict = "UPSET NETLIST FAIL" if fault_lines or failures else "UPSET NETLIST PASS"
    report.append(f"{verdict}: {singles} single class A and B upsets on the netlist")
    with open(os.path.join(args.out, "report.txt"), "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if verdict == "UPSET NETLIST PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
