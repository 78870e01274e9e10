#!/usr/bin/env python3
"""Proofs of the derivative's protection modules: the table word code, and the triple register against a plain register."""

import argparse
import itertools
import json
import re
import shutil
import sys
from pathlib import Path

import mutant_equivalence as common

ROOT = common.ROOT
HERE = common.HERE
DESIGN = "met_ihp_seu"
DEPTH = 4
WIDTH = 3
RESET_VALUE = "3'b101"

# Bad inputs, each of which its proof must reject with a counterexample: a change of one module
# by a pattern that must match exactly once, or the harness without its start-up assumption
SECDED_CONTROLS = {
    # data bit 0 takes the column of data bit 1 in the decoder
    "column_repeated": {"file": "secded_decoder.sv", "old": r"6'b001011, 6'b000111", "new": "6'b001011, 6'b001011"},
    # data bit 0 takes a column of weight two, the syndrome of two check bit errors
    "even_column": {"file": "secded_encoder.sv", "old": r"6'b001011, 6'b000111", "new": "6'b001011, 6'b000011"},
    # a single error also raises the uncorrectable flag
    "flag_any_syndrome": {"file": "secded_decoder.sv", "old": r"assign uncorrectable = \(syndrome != '0\) & !single_error;",
                          "new": "assign uncorrectable = syndrome != '0;"},
}
TRIPLE_CONTROLS = {
    # a copy's gate no longer opens on the enable
    "gate_without_enable": {"file": "triple_register.sv", "old": r"(assign load = )enable\b", "new": r"\g<1>1'b0",
                            "parameters": {"GATED": 1}},
    # copy 2 takes the inverse of the reset value, which the vote hides but the difference flag shows
    "reset_copy_two": {"file": "triple_register.sv", "old": r"next_bits = RESET_VALUE;",
                       "new": "next_bits = (k == 2) ? ~RESET_VALUE : RESET_VALUE;", "parameters": {"RESETTABLE": 1}},
    # the copies may start unequal
    "unequal_start": {"start": False},
}


def fail(message):
    print(f"PROTECTION PROOF FAIL: {message}")
    sys.exit(1)


common.fail = fail


def source(name):
    """A module file of the derivative, where its design file lists it."""
    files = [path for path in common.rtl_files(DESIGN) if Path(path).name == name]
    if len(files) != 1:
        fail(f"designs/{DESIGN}.json lists {len(files)} files named {name}")
    return ROOT / files[0]


def copy_sources(names, work, control):
    """Copies of the module files, with a control's change in its file."""
    copies = []
    for name in names:
        text = source(name).read_text()
        if control and control.get("file") == name:
            count = len(re.findall(control["old"], text))
            if count != 1:
                fail(f"{name} holds {count} matches of '{control['old']}', not one")
            text = re.sub(control["old"], control["new"], text)
        copy = work / "rtl" / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        copies.append(copy)
    return copies


def run_sby(work, script, files, engine, timeout, depth=None):
    """One job in mode prove; its status word, or TIMEOUT."""
    job = work / "proof.sby"
    job.write_text("[options]\nmode prove\n" + (f"depth {depth}\n" if depth else "") + "\n"
                   f"[engines]\n{engine}\n\n[script]\n{script}\n\n[files]\n" + "".join(f"{path}\n" for path in files))
    ended, seconds = common.run_logged(["sby", "-f", "-d", str(work / "job"), str(job)], work, work / "sby.log", timeout)
    if not ended:
        return "TIMEOUT", seconds
    status = work / "job" / "status"
    return (status.read_text().split()[0] if status.exists() else "ERROR"), seconds


# table word code

def secded(name, work, timeout, control=None):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    files = copy_sources(["secded_encoder.sv", "secded_decoder.sv"], work, control) + [HERE / "secded_properties.sv"]
    script = (f"read_slang {' '.join(path.name for path in files)} --top secded_properties\n"
              "prep -top secded_properties")
    result, seconds = run_sby(work, script, files, "smtbmc z3", timeout, depth=1)
    print(f"secded {name}: {result} in {seconds:.0f} s")
    return result


# triple register

def bit_parameters():
    """The one-bit parameters of triple_register with their defaults."""
    text = source("triple_register.sv").read_text()
    header = re.search(r"module\s+triple_register\s*#\(([\s\S]*?)\)\s*\(", text)
    if not header:
        fail("triple_register.sv has no parameter list")
    found = dict(re.findall(r"parameter\s+bit\s+(\w+)\s*=\s*1'b([01])", header[1]))
    names = re.findall(r"parameter\s+(?:\w+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=", header[1])
    others = [name for name in names if name not in found]
    if others != ["WIDTH", "RESET_VALUE"]:
        fail(f"triple_register has parameters {', '.join(others)} beside its one-bit ones, which the proof does not set")
    if not {"GATED", "RESETTABLE"} <= set(found):
        fail("triple_register has no GATED or RESETTABLE parameter")
    return {name: int(value) for name, value in found.items()}


def instantiated(defaults):
    """The one-bit parameter settings of every triple_register in the derivative's RTL."""
    settings = {}
    for path in common.rtl_files(DESIGN):
        text = (ROOT / path).read_text()
        pattern = r"(?<!module )\btriple_register\s*(?:#\s*\(((?:(?!\)\s*u_\w+\s*\()[\s\S])*)\))?\s*(u_\w+)\s*\("
        for overrides, instance in re.findall(pattern, text):
            values = dict(defaults)
            for name, value in re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", overrides):
                if name in defaults:
                    match = re.fullmatch(r"\s*(?:1'b)?([01])\s*", value)
                    if not match:
                        fail(f"{path}: {instance} sets {name} to '{value}', which the proof cannot read")
                    values[name] = int(match[1])
            settings[f"{Path(path).stem}.{instance}"] = tuple(sorted(values.items()))
    if not settings:
        fail("no triple_register in the derivative's RTL")
    return settings


HARNESS = """// Triple register against a plain register with the same enable and reset, generated
module triple_register_properties (
  input logic clk,
  input logic reset,
  input logic enable,
  input logic [{width}-1:0] d,
  output logic started
);

  logic [{width}-1:0] q;
  logic differ;
  logic [{width}-1:0] plain;

  initial started = 1'b0;

  triple_register #(
    .WIDTH({width}),
    .RESET_VALUE({reset_value}){overrides}
  ) u_copies (
    .clk(clk),
    .test_enable(1'b0),
    .reset(reset),
    .enable(enable),
    .d(d),
    .flip(3'b000),
    .q(q),
    .differ(differ)
  );

  // An ungated register loads d in every cycle, as the module does.
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if ({resettable} && reset) begin
      plain <= {reset_value};
    end else if (!{gated} || enable) begin
      plain <= d;
    end
  end

  always_comb begin
    assert (q == plain);
    assert (!differ);
  end

endmodule
"""


def triple(name, setting, work, timeout, control=None):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    values = dict(setting)
    overrides = "".join(f",\n    .{key}(1'b{value})" for key, value in sorted(values.items()))
    harness = work / "triple_register_properties.sv"
    harness.write_text(HARNESS.format(width=WIDTH, reset_value=RESET_VALUE, overrides=overrides,
                                      resettable=f"1'b{values['RESETTABLE']}", gated=f"1'b{values['GATED']}"))
    files = copy_sources(["majority_vote.sv", "triple_register.sv"], work, control) + [harness]
    design = common.elaborate(files, "harness", work, top="triple_register_properties", assertions=True)[0]
    netlist = common.Netlist(design, "harness")
    netlist.enable_registers(held=())

    # The copies start equal, at any value, and the plain register with them.
    if control is None or control.get("start", True):
        copies = netlist.bits_of("u_copies.copies")
        first, second, third = copies[:WIDTH], copies[WIDTH:2 * WIDTH], copies[2 * WIDTH:]
        plain = netlist.bits_of("plain")
        same = [netlist.add_cell(f"proof.same.{label}", "$eq", {"A": first, "B": other})[0]
                for label, other in (("second", second), ("third", third), ("plain", plain))]
        equal = netlist.add_cell("proof.equal", "$reduce_and", {"A": same})
        holds = netlist.add_cell("proof.start", "$or", {"A": netlist.bits_of("started"), "B": equal})
        netlist.cells["proof.assume.start"] = {
            "hide_name": 0, "type": "$assume", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": holds, "EN": ["1"]}}
    (work / "harness.json").write_text(json.dumps(design))
    script = "read_json harness.json\nhierarchy -top harness\nflatten"
    result, seconds = run_sby(work, script, [work / "harness.json"], "smtbmc z3", timeout, depth=DEPTH)
    label = ", ".join(f"{key}={value}" for key, value in sorted(values.items()))
    print(f"triple {name} ({label}): {result} in {seconds:.0f} s")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--controls", action="store_true", help="run the bad inputs, each of which must fail")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "formal" / "protection")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    out = args.out.resolve()

    defaults = bit_parameters()
    settings = sorted({tuple(sorted(zip(defaults, values))) for values in itertools.product((0, 1), repeat=len(defaults))})
    used = instantiated(defaults)
    print(f"triple_register: one-bit parameters {', '.join(defaults)}, {len(settings)} settings proved, "
          f"{len(used)} instances using {len(set(used.values()))} of them")

    if args.controls:
        missed = []
        for name, control in SECDED_CONTROLS.items():
            if secded(name, out / "controls" / f"secded_{name}", args.timeout, control) != "FAIL":
                missed.append(f"secded {name}")
        for name, control in TRIPLE_CONTROLS.items():
            setting = next(s for s in settings if all(dict(s)[k] == v for k, v in control.get("parameters", {}).items()))
            if triple(name, setting, out / "controls" / f"triple_{name}", args.timeout, control) != "FAIL":
                missed.append(f"triple {name}")
        if missed:
            print(f"PROTECTION CONTROL FAIL: {', '.join(missed)} did not end FAIL")
            sys.exit(1)
        print(f"PROTECTION CONTROL PASS: {len(SECDED_CONTROLS) + len(TRIPLE_CONTROLS)} controls ended FAIL")
        return

    missed = []
    if secded("code", out / "secded", args.timeout) != "PASS":
        missed.append("secded")
    for number, setting in enumerate(settings):
        if triple("vote", setting, out / f"triple_{number}", args.timeout) != "PASS":
            missed.append("triple " + ", ".join(f"{key}={value}" for key, value in setting))
    if missed:
        print(f"PROTECTION PROOF FAIL: {'; '.join(missed)} did not end PASS")
        sys.exit(1)
    print(f"PROTECTION PROOF PASS: the code corrects every single error and flags every double error, and the "
          f"triple register equals a plain one for all time in each of its {len(settings)} settings")


if __name__ == "__main__":
    main()
