#!/usr/bin/env python3
"""Proof that the saturated-tower patch changes no output of window_lane while stage 2 loads no 1023."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import mutant_equivalence as common
import gating_equivalence as gating

ROOT = common.ROOT
LANE = "window_lane"
SOURCES = ["rtl/met_pkg.sv", "rtl/window_lane.sv"]
PATCH = ROOT / "eco" / "saturated_hard" / "rtl.patch"
DETECT = "assign stage1_saturated = &stage1_energy;"

# Inputs that the proof must reject with a counterexample at an output
CONTROLS = {
    "without_energy_condition": {"energy": False},
    "detect_1022": {"energy": True, "new": "assign stage1_saturated = (stage1_energy == 10'd1022);"},
}


def fail(message):
    print(f"SATURATION PROOF FAIL: {message}")
    sys.exit(1)


common.fail = gating.fail = fail


def patched_sources(patch, work, control):
    """The lane's files with the patch applied to a copy, and a control's detect in place of the patch's."""
    copy = work / "patched"
    for name in SOURCES:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, copy / name)
    result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(copy),
                             "-i", str(patch)], capture_output=True, text=True)
    (work / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{patch} does not apply to {', '.join(SOURCES)}, see {work / 'patch.log'}")
    lane = copy / "rtl" / "window_lane.sv"
    text = lane.read_text()
    if text == (ROOT / "rtl" / "window_lane.sv").read_text():
        fail(f"{patch} leaves window_lane unchanged")
    if control and "new" in control:
        if text.count(DETECT) != 1:
            fail(f"the patched lane does not hold '{DETECT}' exactly once")
        lane.write_text(text.replace(DETECT, control["new"]))
    return [copy / name for name in SOURCES]


def formal(netlist, kind, label, condition, enable="1"):
    """An assertion or assumption of condition in every cycle in which enable is high."""
    netlist.cells[f"proof.{kind}.{label}"] = {
        "hide_name": 0, "type": f"${kind}", "parameters": {}, "attributes": {},
        "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": [condition], "EN": [enable]}}


def prepare(patch, work, control):
    """Both copies of the lane side by side on the same inputs, each output compared, and the
    conditions on row_phase and on the value that stage 2 loads as assumptions."""
    work.mkdir(parents=True)
    frozen_design = common.elaborate([ROOT / name for name in SOURCES], "frozen", work, LANE)[0]
    patched_design = common.elaborate(patched_sources(patch, work, control), "patched", work, LANE)[0]
    frozen = common.Netlist(frozen_design, "frozen")
    patched = common.Netlist(patched_design, "patched")

    # test_enable is left free rather than held low, so a gate passes an edge whenever enable or
    # test_enable was high in the cycle before, and the condition on stage 2 covers both kinds of load.
    gates = [frozen.enable_registers(held=()), patched.enable_registers(held=())]
    if frozen.module["ports"].keys() != patched.module["ports"].keys():
        fail("the two copies do not have the same ports")

    product = gating.Product(frozen, patched, {}, set())
    for port, details in sorted(frozen.module["ports"].items()):
        if details["direction"] != "output":
            continue
        patched_bits = [product.bit(bit) for bit in patched.module["ports"][port]["bits"]]
        same = frozen.add_cell(f"proof.same.output.{port}", "$eq", {"A": details["bits"], "B": patched_bits})[0]
        product.label(f"proof.output.{port}", [same])
        formal(frozen, "assert", port, same)
    product.names({bit for bit in patched.register_of if bit in product.mapping})

    # row_phase one-hot or zero
    phase = frozen.module["ports"]["row_phase"]["bits"]
    lower = frozen.add_cell("proof.phase_less_one", "$sub", {"A": phase, "B": ["1"]}, width=len(phase))
    shared = frozen.add_cell("proof.phase_overlap", "$and", {"A": phase, "B": lower}, width=len(phase))
    formal(frozen, "assume", "phase", frozen.add_cell("proof.phase_one_hot", "$logic_not", {"A": shared})[0])

    # no 1023 in stage1_energy when stage 2 loads
    loads = {frozen.enable_of(frozen.register_of[bit])
             for name in ("stage2_hard", "stage2_energy", "stage2_weight") for bit in frozen.bits_of(name)}
    if len(loads) != 1:
        fail(f"stage 2 has {len(loads)} load enables")
    load = loads.pop()
    product.label("proof.stage2_load", [load])
    energy = frozen.bits_of("stage1_energy")
    unsaturated = frozen.add_cell("proof.unsaturated", "$ne", {"A": energy, "B": ["1"] * len(energy)})[0]
    if control is None or control["energy"]:
        formal(frozen, "assume", "energy", unsaturated, load)

    gating.without_outputs(frozen)
    (work / "product.json").write_text(json.dumps(frozen.design))
    return (f"{gates[0]} and {gates[1]} clock gates, {len(frozen.register_of)} and {len(patched.register_of)} "
            f"register bits, {len(product.copied)} cells of the patched copy")


def run(name, patch, work, timeout, control=None):
    """One proof; FAIL only with a counterexample at an output comparison."""
    shutil.rmtree(work, ignore_errors=True)
    print(f"{name}: {prepare(patch, work, control)}")

    # Every register of both copies starts at zero. The lane's registers have no reset and drive
    # its outputs, so the two copies must start in one state, and zero is the mutant proofs' choice.
    result, seconds = gating.start_job(work, timeout, assume_lemmas=False)
    detail = ""
    if result == "FAIL":
        found = gating.counterexample(work)
        if found is None or not found[1]:
            result = "FAIL without a counterexample at an output"
        else:
            detail = f", counterexample ending at step {found[0]}, differing: {', '.join(found[1])}"
    elif result == "PASS":
        log = (work / "job" / "engine_0" / "logfile.txt").read_text()
        frames = re.findall(r"Proved output \d+ in frame (\d+)", log)
        detail = f", every output closed by frame {max(map(int, frames))}" if frames else ""
    print(f"{name}: {result} in {seconds:.0f} s{detail}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=Path, default=PATCH, help="the RTL patch to prove")
    parser.add_argument("--controls", action="store_true",
                        help="run the inputs that the proof must reject, each of which must fail")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "formal" / "saturation")
    args = parser.parse_args()
    patch = args.patch.resolve()
    out = args.out.resolve()

    if args.controls:
        missed = [name for name, control in CONTROLS.items()
                  if run(name, patch, out / "controls" / name, args.timeout, control) != "FAIL"]
        if missed:
            print(f"SATURATION CONTROL FAIL: {', '.join(missed)} did not end FAIL")
            sys.exit(1)
        print(f"SATURATION CONTROL PASS: {', '.join(CONTROLS)} ended FAIL")
        return

    if run("confinement", patch, out / "confinement", args.timeout) != "PASS":
        print("SATURATION PROOF FAIL: the confinement did not end PASS")
        sys.exit(1)
    print("SATURATION PROOF PASS: the patched lane equals the frozen one at every output")


if __name__ == "__main__":
    main()
