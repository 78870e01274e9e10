#!/usr/bin/env python3
"""Proof that the RTL with the narrowed clock gating equals the frozen RTL at every output."""

import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

import mutant_equivalence as common

ROOT = common.ROOT
HERE = common.HERE
FROZEN = "a38516e"

# Row control copies of the column sums, one register each at the frozen commit and one packed
# array in the new RTL
RENAMED = [(r"u_column_reduce\.stage([1-4])_control\[(\d+)\]", "u_column_reduce.row_control",
            "u_column_history.lane_control")]

# Registers that may hold other values in the two RTLs while nothing uses them: the column fields
# of the row control while the row is not valid, the column flags that follow them, and the
# addresses of the table read requests while no read is in flight. Each has its own copy in the
# product, and every other register is shared and must take the same value in both.
MAY_DIFFER = [
    r"u_column_history\.row_(first|last|index)",
    r"u_column_reduce\.g_copy\[\d\]\.(first|last|index)_q",
    r"u_column_reduce\.column_(first|last)_q",
    r"u_projection\.(multiply|round)_(first|last)",
    r"u_config_store\.read[12]_address",
]

# Nets of the frozen RTL that the lemmas read, by port
LEMMA_NETS = {
    "heading0": "u_stream_input.heading0", "heading1": "u_stream_input.heading1",
    "slot": "u_stream_input.slot", "phase": "u_stream_input.phase", "pending": "u_stream_input.pending",
    "readback_due": "u_stream_input.readback_due", "held_valid": "u_stream_input.held_valid",
    "held_config": "u_stream_input.held_config", "config_due": "u_stream_input.config_due",
    "framer_between": "u_stream_input.framer_between", "header0_token": "u_stream_input.header0_token",
    "history_row": "lane_control", "stage1_row": "u_column_reduce.stage1_control",
    "stage2_row": "u_column_reduce.stage2_control", "stage3_row": "u_column_reduce.stage3_control",
    "stage4_row": "u_column_reduce.stage4_control", "partial_row": "u_column_reduce.partial_control",
    "column_valid": "u_column_reduce.column_valid", "column_phase_last": "u_column_reduce.column_phase_last",
    "column_last": "u_column_reduce.column_last_q", "multiply_valid": "u_projection.multiply_valid",
    "multiply_last": "u_projection.multiply_last", "round_valid": "u_projection.round_valid",
    "round_last": "u_projection.round_last", "total_valid": "u_projection.total_valid",
    "total_last": "u_projection.total_last", "read1_valid": "u_config_store.read1_valid",
    "read2_valid": "u_config_store.read2_valid", "result_valid": "u_result_output.valid_q",
    "result_readback": "u_result_output.result_readback", "group_entry": "u_config_store.group_entry",
    "group_pick": "u_config_store.group_pick", "entry": "u_config_store.entry",
    "entry_pick": "u_config_store.entry_pick",
}

# Bad inputs, each of which the proof must reject with a counterexample
CONTROLS = {
    "valid_without_reset": {
        "file": "rtl/result_output.sv",
        "old": "assign valid_enable = ((load | valid_q) & run) | reset_active;",
        "new": "assign valid_enable = (load | valid_q) & run;",
    },
    "field_on_second_row": {
        "file": "rtl/column_reduce.sv",
        "old": "assign field_enable = row_control[k-1].valid & row_control[k-1].phase[0] & run;",
        "new": "assign field_enable = row_control[k-1].valid & row_control[k-1].phase[(k == 4) ? 1 : 0]"
               " & run;",
    },
    "config_with_word_owed": {
        "file": "rtl/stream_input.sv", "frozen": True,
        "old": "assign config_due = held_valid & held_config & (pending == 2'd0) & !reset_active;",
        "new": "assign config_due = held_valid & held_config & (pending != 2'd2) & !reset_active;",
    },
}


def fail(message):
    print(f"GATING PROOF FAIL: {message}")
    sys.exit(1)


common.fail = fail


def frozen_sources(work, control=None):
    """The design's files at the frozen commit, from the repository's history, with a control's
    change where it is one of the frozen RTL."""
    files = []
    for name in common.rtl_files():
        result = subprocess.run(["git", "-C", str(ROOT), "show", f"{FROZEN}:{name}"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"git cannot show {name} at {FROZEN}: {result.stderr.strip()}")
        text = result.stdout
        if control and name == control["file"]:
            if text.count(control["old"]) != 1:
                fail(f"{name} at {FROZEN} does not hold '{control['old']}' exactly once")
            text = text.replace(control["old"], control["new"])
        path = work / "frozen" / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        files.append(path)
    return files


def changed_sources(control, work):
    """The working RTL, or a copy of it with one control's change."""
    files = [ROOT / name for name in common.rtl_files()]
    if control is None or control.get("frozen"):
        return files
    source = ROOT / control["file"]
    text = source.read_text()
    if text.count(control["old"]) != 1:
        fail(f"{control['file']} no longer holds '{control['old']}' exactly once")
    copy = work / "changed" / control["file"]
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(control["old"], control["new"]))
    return [copy if path == source else path for path in files]


def register_names(netlist):
    """Every public name of every register bit."""
    return {bit: netlist.names.get(bit, []) for bit in netlist.register_of}


def renamed(name, widths):
    for pattern, array, element in RENAMED:
        match = re.fullmatch(pattern, name)
        if match:
            width = widths[element]
            return f"{array}[{int(match[1]) * width + int(match[2])}]"
    return name


def pair_registers(frozen, changed):
    """Register bits of the two RTLs that carry a common name."""
    widths = {name: len(net["bits"]) for name, net in frozen.module["netnames"].items()}
    owner = {}
    for bit, names in register_names(changed).items():
        for name in names:
            owner[name] = bit
    pairs = {}
    for bit, names in register_names(frozen).items():
        found = {owner[renamed(name, widths)] for name in names if renamed(name, widths) in owner}
        if len(found) > 1:
            fail(f"{frozen.name_of(bit)} matches {len(found)} registers of the new RTL")
        if found:
            pairs[bit] = found.pop()
    if len(set(pairs.values())) != len(pairs):
        fail("two registers of the frozen RTL match one of the new RTL")
    return pairs


def matches(netlist, bit, pattern):
    return any(re.fullmatch(pattern, name.rsplit("[", 1)[0]) for name in netlist.names.get(bit, []))


class Cone:
    """Signatures of the logic in front of a bit, down to registers, inputs and constants. A
    shared register is named by its pair, so that the same logic in both RTLs hashes alike."""

    def __init__(self, netlist, leaf):
        self.netlist = netlist
        self.leaf = leaf
        self.memo = {}

    def of(self, bit):
        netlist = self.netlist
        if not isinstance(bit, int):
            return bit
        if bit in self.memo:
            return self.memo[bit]
        if bit in netlist.register_of:
            text = self.leaf(bit)
        elif bit in netlist.inputs:
            text = f"input {netlist.inputs[bit]}"
        elif bit in netlist.driver:
            cell = netlist.cells[netlist.driver[bit]]
            output = [(port, bits.index(bit)) for port, bits in cell["connections"].items()
                      if cell["port_directions"][port] == "output" and bit in bits][0]
            self.memo[bit] = "loop"
            inputs = [(port, [self.of(read) for read in bits])
                      for port, bits in sorted(cell["connections"].items())
                      if cell["port_directions"][port] == "input"]
            text = json.dumps([cell["type"], sorted(cell["parameters"].items()), output, inputs])
        else:
            text = f"undriven {netlist.name_of(bit)}"
        self.memo[bit] = hashlib.sha1(text.encode()).hexdigest()
        return self.memo[bit]


def next_state(netlist, bit):
    """Data and enable bits of the register that drives a bit."""
    cell = netlist.cells[netlist.register_of[bit]]
    index = cell["connections"]["Q"].index(bit)
    return cell["connections"]["D"][index], netlist.enable_of(netlist.register_of[bit])


class Product:
    """One netlist that holds the frozen RTL, and the new RTL's own copy of the registers that may
    differ with the logic in front of them, of its outputs and of the next state of every shared
    register whose logic differs. Shared registers take the frozen RTL's next state, and
    assertions compare both next states of each of them and both values of each output. While
    they hold, a shared register takes the same value in both RTLs in every cycle, by induction
    from the common start, so the product stands for the two RTLs side by side."""

    def __init__(self, frozen, changed, pairs, differ):
        self.frozen = frozen
        self.changed = changed
        self.module = frozen.module
        self.mapping = {bit: common.port_bit(frozen, name) for bit, name in changed.inputs.items()}
        back = {new: old for old, new in pairs.items()}
        for bit in changed.register_of:
            if bit in back and back[bit] not in differ:
                self.mapping[bit] = back[bit]
        self.copied = set()

    def bit(self, bit):
        """The product's bit for a bit of the new RTL, copying the logic in front of it."""
        if not isinstance(bit, int):
            return bit
        if bit in self.mapping:
            return self.mapping[bit]
        changed = self.changed
        cell_name = changed.register_of.get(bit) or changed.driver.get(bit)
        if cell_name is None:
            fail(f"{changed.name_of(bit)} of the new RTL has no driver")
        if cell_name not in self.copied:
            self.copied.add(cell_name)
            cell = json.loads(json.dumps(changed.cells[cell_name]))
            self.module["cells"][f"new.{cell_name}"] = cell
            # Outputs first, so that the logic behind a register can read it. A register bit that
            # is shared keeps the frozen RTL's driver, and the copy's own bit stays unread.
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    cell["connections"][port] = [self.output_bit(driven) for driven in bits]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    cell["connections"][port] = [self.bit(read) for read in bits]
        return self.mapping[bit]

    def output_bit(self, bit):
        if bit not in self.mapping:
            self.mapping[bit] = self.frozen.next_bit
            self.frozen.next_bit += 1
            return self.mapping[bit]
        self.frozen.next_bit += 1
        return self.frozen.next_bit - 1

    def names(self, differ_bits):
        for name, net in self.changed.module["netnames"].items():
            if not net["hide_name"] and all(bit in differ_bits for bit in net["bits"]):
                self.module["netnames"][f"new.{name}"] = {"hide_name": 0, "attributes": {},
                                                          "bits": [self.mapping[bit] for bit in net["bits"]]}

    def label(self, name, bits):
        self.module["netnames"][name] = {"hide_name": 0, "attributes": {}, "bits": bits}


def multiplex(netlist, name, held, loaded, enable):
    """The next state of a register bit: loaded where enable is high, else held."""
    output = netlist.next_bit
    netlist.next_bit += 1
    netlist.cells[name] = {
        "hide_name": 0, "type": "$mux", "attributes": {}, "parameters": {"WIDTH": f"{1:032b}"},
        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
        "connections": {"A": [held], "B": [loaded], "S": [enable], "Y": [output]}}
    return output


def held_reset(frozen):
    """rst_n is held low in the first cycle, so both RTLs start with a reset."""
    port = frozen.module["ports"]["rst_n"]["bits"][0]
    started = frozen.next_bit
    frozen.next_bit += 1
    frozen.cells["proof.started"] = {
        "hide_name": 0, "type": "$dff", "attributes": {},
        "parameters": {"CLK_POLARITY": "1", "WIDTH": f"{1:032b}"},
        "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
        "connections": {"CLK": frozen.module["ports"]["clk"]["bits"], "D": ["1"], "Q": [started]}}
    held = frozen.add_cell("proof.rst_n", "$and", {"A": [port], "B": [started]})[0]
    for cell_name, cell in frozen.cells.items():
        if cell_name == "proof.rst_n":
            continue
        for name, bits in cell["connections"].items():
            if cell["port_directions"][name] == "input":
                cell["connections"][name] = [held if bit == port else bit for bit in bits]
    return held


def attach_lemmas(netlist, work):
    """The lemmas as cells of the frozen RTL: those of the mutant proofs about the stream input,
    and the gating proof's own."""
    common.attach_lemmas(netlist, work)
    lemmas = work / "gating_lemmas.json"
    common.yosys(f"read_slang {HERE / 'gating_lemmas.sv'} --top gating_lemmas; proc; write_json {lemmas}",
                 work / "gating_lemmas.log")
    module = json.loads(lemmas.read_text())["modules"]["gating_lemmas"]
    netlist.design["modules"]["gating_lemmas"] = module
    connections = {}
    for port, details in module["ports"].items():
        bits = netlist.bits_of(LEMMA_NETS[port])
        if len(bits) != len(details["bits"]):
            fail(f"lemma port {port} has {len(details['bits'])} bits, the net {len(bits)}")
        connections[port] = bits
    netlist.cells["gating_lemmas"] = {"hide_name": 0, "type": "gating_lemmas", "parameters": {},
                                      "attributes": {}, "connections": connections,
                                      "port_directions": dict.fromkeys(connections, "input")}


def without_outputs(netlist):
    for port in [key for key, port in netlist.module["ports"].items() if port["direction"] == "output"]:
        del netlist.module["ports"][port]


def prepare_lemmas(control, work):
    """The frozen RTL alone with its lemmas as assertions."""
    work.mkdir(parents=True)
    frozen = common.Netlist(common.elaborate(frozen_sources(work, control), "frozen", work)[0], "frozen")
    gates = frozen.enable_registers()
    attach_lemmas(frozen, work)
    held_reset(frozen)
    without_outputs(frozen)
    (work / "product.json").write_text(json.dumps(frozen.design))
    return f"{gates} clock gates, {len(frozen.register_of)} register bits"


def prepare(control, work):
    """The product of the two RTLs, with the compared registers and those with a copy of their
    own listed beside it."""
    work.mkdir(parents=True)
    frozen = common.Netlist(common.elaborate(frozen_sources(work), "frozen", work)[0], "frozen")
    changed = common.Netlist(common.elaborate(changed_sources(control, work), "changed", work)[0], "changed")
    gates = [frozen.enable_registers(), changed.enable_registers()]
    if set(frozen.inputs.values()) != set(changed.inputs.values()) \
            or set(frozen.outputs.values()) != set(changed.outputs.values()):
        fail("the two RTLs do not have the same ports")

    pairs = pair_registers(frozen, changed)
    unpaired = [len(set(frozen.register_of) - set(pairs)), len(set(changed.register_of) - set(pairs.values()))]
    if unpaired != [0, 0]:
        fail(f"{unpaired[0]} register bits of the frozen RTL and {unpaired[1]} of the new one have no pair")
    differ = set()
    for pattern in MAY_DIFFER:
        found = {old for old, new in pairs.items()
                 if matches(frozen, old, pattern) or matches(changed, new, pattern)}
        if not found:
            fail(f"no register matches {pattern}")
        differ |= found

    # signatures with every shared register named by its frozen name
    frozen_cone = Cone(frozen, lambda bit: f"old {frozen.name_of(bit)}" if bit in differ
                       else f"shared {frozen.name_of(bit)}")
    back = {new: old for old, new in pairs.items()}
    changed_cone = Cone(changed, lambda bit: f"new {changed.name_of(bit)}" if back[bit] in differ
                        else f"shared {frozen.name_of(back[bit])}")

    product = Product(frozen, changed, pairs, differ)
    checks = []
    by_register = {}
    for old, new in sorted(pairs.items()):
        if old in differ:
            continue
        data_old, enable_old = next_state(frozen, old)
        data_new, enable_new = next_state(changed, new)
        if frozen_cone.of(data_old) == changed_cone.of(data_new) \
                and frozen_cone.of(enable_old) == changed_cone.of(enable_new):
            continue
        by_register.setdefault(frozen.name_of(old).rsplit("[", 1)[0], []).append(
            (old, data_old, enable_old, data_new, enable_new))
    for name, bits in sorted(by_register.items()):
        held = [old for old, *_ in bits]
        loaded = [[data for _, data, *_ in bits], [product.bit(data) for *_, data, _ in bits]]
        enables = [[enable for _, _, enable, _, _ in bits], [product.bit(enable) for *_, enable in bits]]
        following = []
        for side in range(2):
            following.append([multiplex(frozen, f"proof.next.{side}.{name}.{index}", held[index],
                                        loaded[side][index], enables[side][index])
                              for index in range(len(held))])
        same = frozen.add_cell(f"proof.same.register.{name}", "$eq", {"A": following[0], "B": following[1]})[0]
        product.label(f"proof.register.{name}", [same])
        checks.append((f"register.{name}", same))

    for port, details in sorted(frozen.module["ports"].items()):
        if details["direction"] != "output":
            continue
        new_bits = [product.bit(bit) for bit in changed.module["ports"][port]["bits"]]
        same = frozen.add_cell(f"proof.same.output.{port}", "$eq", {"A": details["bits"], "B": new_bits})[0]
        product.label(f"proof.output.{port}", [same])
        checks.append((f"output.{port}", same))

    differ_new = {pairs[bit] for bit in differ}
    product.names(differ_new)
    attach_lemmas(frozen, work)
    held_reset(frozen)
    # One assertion for each register and output, which the model checker proves one by one
    for label, same in checks:
        frozen.cells[f"proof.check.{label}"] = {
            "hide_name": 0, "type": "$assert", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": [same], "EN": ["1"]}}
    without_outputs(frozen)

    (work / "product.json").write_text(json.dumps(frozen.design))
    (work / "compared.txt").write_text("".join(f"{name}\n" for name in sorted(by_register)))
    (work / "differ.txt").write_text("".join(f"{name}\n" for name in sorted(map(frozen.name_of, differ))))
    return (f"{gates[0]} and {gates[1]} clock gates, {len(pairs)} register bits paired, {len(differ)} with "
            f"a copy of their own, {sum(len(bits) for bits in by_register.values())} shared bits of "
            f"{len(by_register)} registers compared, {len(product.copied)} cells of the new RTL")


def start_job(work, timeout, assume_lemmas):
    # The lemmas are assumed in the comparison only once their own job has proved them.
    job = work / "equivalence.sby"
    job.write_text(
        "[options]\nmode prove\n\n"
        "[engines]\nabc pdr\n\n"
        "[script]\n"
        "read_json product.json\n"
        "hierarchy -top frozen\n"
        + ("chformal -assert2assume stream_lemmas gating_lemmas\n" if assume_lemmas else "") +
        "flatten\n"
        "setundef -init -zero\n\n"
        f"[files]\n{work / 'product.json'}\n")
    with (work / "sby.log").open("w") as handle:
        process = subprocess.Popen(["sby", "-f", "-d", str(work / "job"), str(job)], cwd=work,
                                   stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
    started = time.monotonic()
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        return "TIMEOUT", time.monotonic() - started
    status = work / "job" / "status"
    result = status.read_text().split()[0] if status.exists() else "ERROR"
    return result, time.monotonic() - started


def counterexample(work):
    """The step at which a failed proof's trace ends, and the comparisons that fail there."""
    traces = sorted((work / "job").glob("engine_*/trace.vcd"))
    steps = re.findall(r"failed assertion \S+ at .*step (\d+)", (work / "sby.log").read_text())
    if not traces or not steps:
        return None
    scopes = []
    codes = {}
    values = {}
    for line in traces[0].read_text().splitlines():
        parts = line.split()
        if parts[:1] == ["$scope"]:
            scopes.append(parts[2])
        elif parts[:1] == ["$upscope"]:
            scopes.pop()
        elif parts[:1] == ["$var"]:
            match = re.search(r"proof\.(output|register)\.(.*)", ".".join(scopes + [parts[4]]))
            if match:
                codes[parts[3]] = f"{match[1]} {match[2]}"
        elif len(parts) == 2 and parts[0] in ("b0", "b1") and parts[1] in codes:
            values[codes[parts[1]]] = parts[0][1]
        elif len(parts) == 1 and line[:1] in "01" and line[1:] in codes:
            values[codes[line[1:]]] = line[0]
    return int(steps[0]), sorted(name for name, value in values.items() if value == "0")


def run(name, control, work, timeout, lemmas):
    """One job: the lemmas on the frozen RTL alone, or the comparison with the lemmas assumed."""
    shutil.rmtree(work, ignore_errors=True)
    print(f"{name}: {prepare_lemmas(control, work) if lemmas else prepare(control, work)}")
    result, seconds = start_job(work, timeout, assume_lemmas=not lemmas)
    detail = ""
    if result == "FAIL":
        found = counterexample(work)
        if found is None:
            result = "FAIL without a counterexample"
        elif lemmas:
            detail = f", counterexample ending at step {found[0]} at a lemma"
        elif not found[1]:
            result = "FAIL without a counterexample at a comparison"
        else:
            detail = f", counterexample ending at step {found[0]}, differing: {', '.join(found[1])}"
    print(f"{name}: {result} in {seconds:.0f} s{detail}")
    return result


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--controls", action="store_true",
                        help="run the bad inputs instead, each of which must fail")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "formal" / "gating")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    out = args.out.resolve()

    if args.controls:
        missed = [name for name, control in CONTROLS.items()
                  if run(name, control, out / "controls" / name, args.timeout,
                         control.get("frozen", False)) != "FAIL"]
        if missed:
            print(f"GATING CONTROL FAIL: {', '.join(missed)} did not end FAIL")
            sys.exit(1)
        print(f"GATING CONTROL PASS: {', '.join(CONTROLS)} ended FAIL")
        return

    if run("lemmas", None, out / "lemmas", args.timeout, True) != "PASS":
        print("GATING PROOF FAIL: the lemmas did not end PASS")
        sys.exit(1)
    if run("comparison", None, out / "comparison", args.timeout, False) != "PASS":
        print("GATING PROOF FAIL: the comparison did not end PASS")
        sys.exit(1)
    print("GATING PROOF PASS: the lemmas and the comparison ended PASS")


if __name__ == "__main__":
    main()
