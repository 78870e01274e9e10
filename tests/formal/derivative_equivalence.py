#!/usr/bin/env python3
"""Comparison of the derivative's RTL, with no upset and no injection, against the product's RTL at every output."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import mutant_equivalence as common
import gating_equivalence as gating

ROOT = common.ROOT
DERIVATIVE = "met_ihp_seu"
PRODUCT = "met_ihp"
INJECTION = "u_config_store.inject_write"
DEPTH = 12
CONTROL_DEPTH = 16

# The outputs in two comparisons: the handshake and flags, whose logic reads no table word, and
# the result word, which carries the table's read-back and every result
GROUPS = {
    "handshake": ["tower_ready", "result_valid", "result_readback", "scan_out"],
    "word": ["result_data"],
}

# Bad inputs, each of which the engine of its group's claim must reject with a counterexample:
# the injection left free, and sign-off faults of the derivative
CONTROLS = {
    "injection_allowed": {"injection": True, "group": "word", "engine": "bounded"},
    "write_in_reset": {"patch": "seu/faults/write_in_reset.patch", "group": "word", "engine": "bounded"},
    "ready_without_reset": {"patch": "seu/faults/ready_without_reset.patch", "group": "handshake",
                            "engine": "unbounded"},
    "late_stall": {"patch": "seu/faults/late_stall.patch", "group": "handshake", "engine": "unbounded"},
}

# Both RTLs side by side on the same inputs, the outputs of one group compared, as an AIGER file
# whose one output is high while they differ. Every register starts at zero. The undefined
# values that the elaboration leaves in unreached branches are folded away first, and those of
# reads beyond an array's end become 0, in both RTLs alike.
MITER = """read_json {netlist}
miter -equiv -flatten product derivative miter
hierarchy -top miter
setundef -init -zero
setundef -undriven -expose
opt -full
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
setundef -zero
write_aiger -zinit {aiger}
"""


def fail(message):
    print(f"DERIVATIVE PROOF FAIL: {message}")
    sys.exit(1)


common.fail = gating.fail = fail


def sources(design, work, patch=None):
    """The design file's RTL, or a copy of it with a fault's patch applied."""
    files = common.rtl_files(design)
    if not patch:
        return [ROOT / name for name in files]
    copy = work / "patched"
    for name in files:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, copy / name)
    result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(copy),
                             "-i", str(ROOT / patch)], capture_output=True, text=True)
    (work / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{patch} does not apply to the RTL of {design}, see {work / 'patch.log'}")
    return [copy / name for name in files]


def tie_low(netlist, name):
    """Every reader of a net takes 0 in its place."""
    bits = set(netlist.bits_of(name))
    readers = 0
    for cell in netlist.cells.values():
        for port, connected in cell["connections"].items():
            if cell["port_directions"][port] == "input" and bits & set(connected):
                cell["connections"][port] = ["0" if bit in bits else bit for bit in connected]
                readers += 1
    if not readers:
        fail(f"{name} has no reader")
    netlist.index()


def prepare(work, control):
    """Both RTLs as modules of one netlist, registers behind gates as enabled registers, the scan
    enable low, reset held low in the first cycle and the derivative's injection tied off. One
    AIGER file for each group of outputs."""
    work.mkdir(parents=True)
    control = control or {}
    modules = {}
    counts = []
    for label, design, patch in (("product", PRODUCT, None), ("derivative", DERIVATIVE, control.get("patch"))):
        netlist = common.Netlist(common.elaborate(sources(design, work / label, patch), label, work)[0], label)
        gates = netlist.enable_registers()
        # A configuration write to address 75 with the key is the only way into the injection, so
        # tying the decoded write low stands for a stream without such a word.
        if label == "derivative" and not control.get("injection"):
            tie_low(netlist, INJECTION)
        gating.held_reset(netlist)
        modules[label] = netlist.module
        counts.append(f"{label} {len(netlist.register_of)} register bits, {gates} clock gates")
    ports = [{name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
             for module in modules.values()]
    if ports[0] != ports[1]:
        fail("the two RTLs do not have the same ports")
    outputs = {name for name, (direction, _) in ports[0].items() if direction == "output"}
    grouped = {name for names in GROUPS.values() for name in names}
    if outputs != grouped:
        fail(f"the outputs {', '.join(sorted(outputs ^ grouped))} are not in exactly one group")

    for group, names in GROUPS.items():
        if control.get("group", group) != group:
            continue
        kept = json.loads(json.dumps(modules))
        for module in kept.values():
            for name in [key for key in module["ports"] if key in outputs and key not in names]:
                del module["ports"][name]
        netlist = work / f"{group}.json"
        netlist.write_text(json.dumps({"modules": kept}))
        script = work / f"{group}.ys"
        script.write_text(MITER.format(netlist=netlist, aiger=work / f"{group}.aig"))
        result = subprocess.run(["yosys", "-q", "-l", str(work / f"{group}_aiger.log"), "-s", str(script)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0:
            fail(f"yosys could not write the {group} comparison, see {work / f'{group}_aiger.log'}")
    return ", ".join(counts)


def abc(work, name, commands, timeout):
    """One ABC run on a group's AIGER file; its log, or None after the time-out."""
    log = work / f"{name}.log"
    ended, seconds = common.run_logged(["yosys-abc", "-c", commands], work, log, timeout,
                                       env=dict(os.environ, TMPDIR="/tmp"))
    if not ended:
        return None, seconds
    return log.read_text(), seconds


def unbounded(work, group, timeout):
    """Sequential equivalence by ABC's dprove (retiming, signal correspondence and induction)."""
    text, seconds = abc(work, f"{group}_unbounded", f"read_aiger {group}.aig; strash; dprove -v -T {timeout - 30}",
                        timeout)
    if text is None:
        return "TIMEOUT", seconds, ""
    if "Networks are equivalent" in text:
        return "PASS", seconds, ""
    failed = re.search(r"Output \d+ of miter .* was asserted in frame \d+|Networks are not equivalent", text, re.I)
    if failed:
        frame = re.search(r"frame (\d+)", failed[0])
        return "FAIL", seconds, f", counterexample in frame {frame[1]}" if frame else ""
    return "UNDECIDED", seconds, ""


def bounded(work, group, depth, timeout, correspondence=True):
    """Bounded model checking, after signal correspondence unless a counterexample is sought;
    the verdict and the frames cleared."""
    reduce = "scorr; " if correspondence else ""
    text, seconds = abc(work, f"{group}_bounded", f"read_aiger {group}.aig; strash; {reduce}bmc3 -F {depth} -v", timeout)
    if text is None:
        frames = re.findall(r"^ *(\d+) [+-] :", (work / f"{group}_bounded.log").read_text(), re.M)
        return "TIMEOUT", seconds, f", {int(frames[-1]) if frames else 0} frames cleared"
    failed = re.search(r"Output \d+ of miter .* was asserted in frame (\d+)", text)
    if failed:
        return "FAIL", seconds, f", counterexample in frame {failed[1]}"
    cleared = re.search(r"No output (?:failed|asserted) in (\d+) frames", text)
    if cleared and int(cleared[1]) >= depth:
        return "PASS", seconds, f", {cleared[1]} frames"
    return "UNDECIDED", seconds, f", {cleared[1] if cleared else 0} frames cleared"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--controls", action="store_true", help="run the bad inputs, each of which must fail")
    parser.add_argument("--depth", type=int, default=DEPTH, help="frames of the bounded run of a group not proved")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "formal" / "derivative")
    args = parser.parse_args()
    out = args.out.resolve()

    if args.controls:
        missed = []
        for name, control in CONTROLS.items():
            work = out / "controls" / name
            shutil.rmtree(work, ignore_errors=True)
            print(f"{name}: {prepare(work, control)}")
            if control["engine"] == "unbounded":
                result, seconds, detail = unbounded(work, control["group"], args.timeout)
                how = "unbounded (dprove)"
            else:
                result, seconds, detail = bounded(work, control["group"], CONTROL_DEPTH, args.timeout, correspondence=False)
                how = f"bounded to {CONTROL_DEPTH} frames (bmc3)"
            print(f"{name}: {control['group']} outputs, {how}: {result} in {seconds:.0f} s{detail}")
            if result != "FAIL":
                missed.append(name)
        if missed:
            print(f"DERIVATIVE CONTROL FAIL: {', '.join(missed)} did not end FAIL")
            sys.exit(1)
        print(f"DERIVATIVE CONTROL PASS: {', '.join(CONTROLS)} ended FAIL")
        return

    work = out / "comparison"
    shutil.rmtree(work, ignore_errors=True)
    print(f"comparison: {prepare(work, None)}")
    proved = []
    misses = []
    for group in GROUPS:
        result, seconds, detail = unbounded(work, group, args.timeout)
        print(f"{group} outputs, unbounded (dprove): {result} in {seconds:.0f} s{detail}")
        if result == "PASS":
            proved.append(group)
            continue
        if result == "FAIL":
            print(f"DERIVATIVE PROOF FAIL: the {group} outputs differ{detail}")
            sys.exit(1)
        result, seconds, detail = bounded(work, group, args.depth, args.timeout)
        print(f"{group} outputs, bounded to {args.depth} frames (scorr, bmc3): {result} in {seconds:.0f} s{detail}")
        if result == "FAIL":
            print(f"DERIVATIVE PROOF FAIL: the {group} outputs differ{detail}")
            sys.exit(1)
        misses.append(f"the {group} outputs {'equal for ' + str(args.depth) + ' cycles from reset' if result == 'PASS' else 'undecided'}"
                      f" and unproved beyond")
    if misses:
        print(f"DERIVATIVE PROOF MISS: {'; '.join(misses)}" + (f"; the {', '.join(proved)} outputs proved equal" if proved else ""))
        sys.exit(1)
    print("DERIVATIVE PROOF PASS: the derivative without upsets and injection equals the product's RTL at every output")


if __name__ == "__main__":
    main()
