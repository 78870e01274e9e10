#!/usr/bin/env python3
"""Proofs that a mutant of bruchsal_met changes no output in functional operation."""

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

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TOP = "bruchsal_met"
LEVELS = ("met_asap7", "met_ihp")
REGISTER_TYPES = ("$dff", "$dffe")
ACTIVE_BANK = r"u_event_header\.g_lane\[\d\]\.(hard_q|soft_q|threshold_q)"
SEQUENCER_CUT = ["u_stream_input.tower_ready", "u_stream_input.advance", "u_stream_input.slot",
                 "u_stream_input.phase", "u_stream_input.fresh_column", "u_stream_input.replay_first",
                 "u_stream_input.replay_second", "u_stream_input.header0_load",
                 "u_stream_input.header1_load", "u_stream_input.config_write",
                 "u_stream_input.config_read"]

# Nets at the boundary of the derivative's reset registers
RESET_CUT = ["u_freeze_control.reset_active", "u_freeze_control.port_reset", "u_freeze_control.copies_differ"]
PORT_RESET_FLIP = "u_freeze_control.u_port_reset.g_replica[0].bits"
RESET_ACTIVE_FLIP = "u_freeze_control.u_reset_active.g_replica[0].bits"

# The surviving mutants of sign-off's draw, each as its line and change, and how the two
# copies are compared (see compare_reads and compare_cut). A mutant of the derivative names its
# design file and changes the elaborated netlist, because its module serves every copied group
# and the mutant lies in one instance: the input of one inverter tied to a constant.
MUTANTS = {
    "bank_load_advance": {
        "file": "rtl/column_history.sv", "line": 142,
        "old": "advance & control_next.first", "new": "1'b1 & control_next.first",
        "compare": "reads", "differ": ACTIVE_BANK,
    },
    "bank_load_first": {
        "file": "rtl/column_history.sv", "line": 142,
        "old": "advance & control_next.first", "new": "advance & 1'b1",
        "compare": "reads", "differ": ACTIVE_BANK,
    },
    "header1_token": {
        "file": "rtl/stream_input.sv", "line": 262,
        "old": "take_header1 | (header1_token & !(step & heading1))", "new": "1'b1",
        "compare": "cut", "scope": r"u_stream_input\..*", "cut": SEQUENCER_CUT,
    },
    # the flip of the port reset's copy 0 loads 0 in place of the copy's inverse
    "port_reset_flip": {
        "design": "met_ihp_seu", "file": "seu/rtl/triple_register.sv", "line": 50,
        "old": "~bits", "inverted": [PORT_RESET_FLIP], "tie": "1",
        "compare": "cut", "scope": r"u_freeze_control\..*", "cut": RESET_CUT, "lemmas": False,
    },
}

# Changes beside them that do reach an output, which every proof must find
CONTROLS = {
    "bank_load_last": {
        "file": "rtl/column_history.sv", "line": 142,
        "old": "control_next.first", "new": "control_next.last",
        "compare": "reads", "differ": ACTIVE_BANK,
    },
    "bank_load_phase": {
        "file": "rtl/column_history.sv", "line": 142,
        "old": "(phase == 2'd0)", "new": "(phase == 2'd1)",
        "compare": "reads", "differ": ACTIVE_BANK,
    },
    "header1_token_low": {
        "file": "rtl/stream_input.sv", "line": 262,
        "old": "take_header1 | (header1_token & !(step & heading1))", "new": "1'b0",
        "compare": "cut", "scope": r"u_stream_input\..*", "cut": SEQUENCER_CUT,
    },
    "column_stalled_low": {
        "file": "rtl/stream_input.sv", "line": 255,
        "old": "!run & (take_column | column_stalled)", "new": "1'b0",
        "compare": "cut", "scope": r"u_stream_input\..*", "cut": SEQUENCER_CUT,
    },
    # the same change in both reset registers, so that no copy 0 of theirs differs after a flip
    "reset_flips": {
        "design": "met_ihp_seu", "file": "seu/rtl/triple_register.sv", "line": 50,
        "old": "~bits", "inverted": [PORT_RESET_FLIP, RESET_ACTIVE_FLIP], "tie": "1",
        "compare": "cut", "scope": r"u_freeze_control\..*", "cut": RESET_CUT, "lemmas": False,
    },
    # the port reset's copy 0 flip loads 1, which differs while the copy holds 1 after a reset
    "port_reset_flip_one": {
        "design": "met_ihp_seu", "file": "seu/rtl/triple_register.sv", "line": 50,
        "old": "~bits", "inverted": [PORT_RESET_FLIP], "tie": "0",
        "compare": "cut", "scope": r"u_freeze_control\..*", "cut": RESET_CUT, "lemmas": False,
    },
}


def fail(message):
    print(f"MUTANT PROOF FAIL: {message}")
    sys.exit(1)


def rtl_files(design=None):
    """The design's files without the kit's clock gate wrapper, the same for both levels, or those
    of one design file."""
    if design:
        files = json.loads((ROOT / "designs" / f"{design}.json").read_text())["files"]
        missing = [name for name in files if not (ROOT / name).exists()]
        if missing:
            fail(f"{', '.join(missing)} of designs/{design}.json missing (make eco-source)")
        return [name for name in files if Path(name).name != "clock_gate.sv"]
    lists = []
    for level in LEVELS:
        design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
        if design["top"] != TOP:
            fail(f"designs/{level}.json names top {design['top']}")
        lists.append([name for name in design["files"] if Path(name).name != "clock_gate.sv"])
    if lists[0] != lists[1]:
        fail("the two levels read different RTL apart from the clock gate")
    return lists[0]


def mutate(mutant, work):
    lines = (ROOT / mutant["file"]).read_text().splitlines(keepends=True)
    line = lines[mutant["line"] - 1]
    if line.count(mutant["old"]) != 1:
        fail(f"{mutant['file']}:{mutant['line']} no longer holds '{mutant['old']}' exactly once")
    lines[mutant["line"] - 1] = line.replace(mutant["old"], mutant["new"])
    copy = work / "rtl" / Path(mutant["file"]).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(lines))
    return copy


def tie_inverters(design, name, mutant):
    """The mutant of the derivative: the input of the inverter on each named register, in the
    mutant's file and line, tied to the mutant's constant."""
    module = design["modules"][name]
    source = f"{Path(mutant['file']).name}:{mutant['line']}."
    for register in mutant["inverted"]:
        bits = module["netnames"].get(register, {}).get("bits")
        if not bits:
            fail(f"no net {register}")
        found = [cell for cell in module["cells"].values()
                 if cell["type"] == "$not" and cell["connections"]["A"] == bits
                 and source in cell["attributes"].get("src", "")]
        if len(found) != 1:
            fail(f"{len(found)} inverters of {register} at {source[:-1]}, not one")
        found[0]["connections"]["A"] = [mutant["tie"]] * len(bits)


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys failed, see {log}")


def run_logged(command, cwd, log, timeout, env=None):
    """A prover in a session of its own, its output in log: whether it ended in time, and the
    seconds it ran. A time-out stops the whole session."""
    with log.open("w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True, env=env)
    started = time.monotonic()
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        return False, time.monotonic() - started
    return True, time.monotonic() - started


def elaborate(files, name, work, top=TOP, assertions=False):
    """Flat netlist of one copy, with the clock gates left as boxes. The RTL's own assertions
    (the derivative has one) are left out unless asked for, because the proofs compare outputs."""
    netlist = work / f"{name}_rtl.json"
    sources = " ".join(str(path) for path in [HERE / "clock_gate_box.sv"] + files)
    keep = "" if assertions else "chformal -remove; "
    yosys(f"read_slang {sources} --top {top}; hierarchy -top {top}; proc; flatten; {keep}opt_clean; "
          f"rename {top} {name}; write_json {netlist}", work / f"elaborate_{name}.log")
    design = json.loads(netlist.read_text())
    design["modules"].pop("clock_gate", None)
    return design, design["modules"][name]


class Netlist:
    """Drivers and readers of every bit, register outputs and public names of a flat module."""

    def __init__(self, design, name):
        self.design = design
        self.module = design["modules"][name]
        self.cells = self.module["cells"]
        self.index()

    def index(self):
        self.readers = {}
        self.driver = {}
        self.register_of = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"][port] == "input":
                        self.readers.setdefault(bit, []).append(cell_name)
                    else:
                        self.driver[bit] = cell_name
            if cell["type"] in REGISTER_TYPES:
                for bit in cell["connections"]["Q"]:
                    self.register_of[bit] = cell_name
        self.inputs = {}
        self.outputs = {}
        for name, port in self.module["ports"].items():
            table = self.inputs if port["direction"] == "input" else self.outputs
            for index, bit in enumerate(port["bits"]):
                table[bit] = f"{name}[{index}]"
        self.names = {}
        for name, net in sorted(self.module["netnames"].items()):
            if not net["hide_name"]:
                for index, bit in enumerate(net["bits"]):
                    self.names.setdefault(bit, []).append(f"{name}[{index}]")
        self.next_bit = 1 + max(list(self.driver) + list(self.readers))

    def add_cell(self, name, kind, inputs, width=1):
        """A new cell with output Y; returns its bits."""
        output = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        parameters = {"Y_WIDTH": f"{width:032b}"}
        for port, bits in inputs.items():
            parameters.update({f"{port}_SIGNED": "0", f"{port}_WIDTH": f"{len(bits):032b}"})
        directions = dict.fromkeys(inputs, "input")
        directions["Y"] = "output"
        self.cells[name] = {"hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": dict(inputs, Y=output)}
        return output

    def enable_registers(self, held=("scan_en",)):
        """Gated-clock registers become enabled registers on clk, and the held ports are low.

        The latch of an integrated clock gate follows its enable while clk is low, so a
        register behind the gate loads at a rising edge exactly when the enable (or the test
        enable) was high in the cycle before it.
        """
        ports = self.module["ports"]
        clock_bit = ports["clk"]["bits"][0]
        held_low = {bit for port in held for bit in ports[port]["bits"]}
        enables = {}
        gates = {key: self.cells.pop(key)["connections"] for key, cell in list(self.cells.items())
                 if cell["type"] == "clock_gate"}
        # A gate on another gate's clock (two gates in series) passes an edge when both do.
        while gates:
            ready = [key for key, gate in gates.items() if gate["clk"] == [clock_bit] or gate["clk"][0] in enables]
            if not ready:
                fail(f"{sorted(gates)[0]} is not on clk or on another gate's clock")
            for cell_name in ready:
                gate = gates.pop(cell_name)
                enable = self.add_cell(f"{cell_name}.enable", "$or", {"A": gate["enable"], "B": gate["test_enable"]})
                if gate["clk"] != [clock_bit]:
                    enable = self.add_cell(f"{cell_name}.both", "$and", {"A": [enables[gate["clk"][0]]], "B": enable})
                enables[gate["gated_clk"][0]] = enable[0]

        for cell_name, cell in self.cells.items():
            connections = cell["connections"]
            if cell["type"] == "$dff":
                clock = connections["CLK"][0]
                if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                    fail(f"{cell_name} is on the falling edge")
                if clock in enables:
                    cell["type"] = "$dffe"
                    cell["parameters"]["EN_POLARITY"] = "1"
                    cell["port_directions"]["EN"] = "input"
                    connections["EN"] = [enables[clock]]
                    connections["CLK"] = [clock_bit]
                elif clock != clock_bit:
                    fail(f"{cell_name} is on a clock that is neither clk nor a gate's")
                continue
            if re.match(r"\$(.*dff|.*latch|sr|mem|fsm)", cell["type"]) or not cell["type"].startswith("$"):
                fail(f"{cell_name} is a {cell['type']}, which the proof does not model")
            for port, bits in connections.items():
                if cell["port_directions"][port] == "input" and any(bit in enables for bit in bits):
                    fail(f"{cell_name} reads a gated clock as data")

        for cell in self.cells.values():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    cell["connections"][port] = ["0" if bit in held_low else bit for bit in bits]
        self.index()
        return len(enables)

    def bits_of(self, name):
        if name not in self.module["netnames"]:
            fail(f"no net {name}")
        return self.module["netnames"][name]["bits"]

    def name_of(self, bit):
        if bit not in self.names:
            fail(f"bit {bit} has no name")
        return self.names[bit][0]

    def registers_named(self, pattern):
        return {register for bit, register in self.register_of.items()
                if any(re.fullmatch(pattern, name.rsplit("[", 1)[0]) for name in self.names.get(bit, []))}

    def register_bits(self, registers):
        return [bit for register in registers for bit in self.cells[register]["connections"]["Q"]]

    def register_name(self, register):
        return min(self.name_of(bit) for bit in self.cells[register]["connections"]["Q"])

    def enable_of(self, register):
        cell = self.cells[register]
        return cell["connections"]["EN"][0] if cell["type"] == "$dffe" else "1"

    def fanout(self, bits, stop=()):
        """Registers, output bits and every bit that the bits reach through logic alone,
        without passing a bit of stop."""
        registers, outputs, seen = set(), set(), set()
        queue = [bit for bit in bits if isinstance(bit, int)]
        while queue:
            bit = queue.pop()
            if bit in seen or bit in stop:
                continue
            seen.add(bit)
            if bit in self.outputs:
                outputs.add(bit)
            for cell_name in self.readers.get(bit, []):
                cell = self.cells[cell_name]
                if cell["type"] in REGISTER_TYPES:
                    registers.add(cell_name)
                    continue
                for port, driven in cell["connections"].items():
                    if cell["port_directions"][port] == "output":
                        queue.extend(bit for bit in driven if isinstance(bit, int))
        return registers, outputs, seen

    def fanin(self, bits):
        """Register output bits that reach the bits through logic alone."""
        found, seen = set(), set()
        queue = [bit for bit in bits if isinstance(bit, int)]
        while queue:
            bit = queue.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.register_of:
                found.add(bit)
            elif bit in self.driver:
                cell = self.cells[self.driver[bit]]
                for port, read in cell["connections"].items():
                    if cell["port_directions"][port] == "input":
                        queue.extend(bit for bit in read if isinstance(bit, int))
        return found

    def signature(self, bit, memo):
        """Hash of the logic in front of a bit, down to registers, inputs and constants, by
        their names, so that the same logic in two elaborations gets the same hash."""
        if not isinstance(bit, int):
            return bit
        if bit in memo:
            return memo[bit]
        if bit in self.register_of:
            text = f"register {self.name_of(bit)}"
        elif bit in self.inputs:
            text = f"input {self.inputs[bit]}"
        elif bit in self.driver:
            cell = self.cells[self.driver[bit]]
            output = [(port, bits.index(bit)) for port, bits in cell["connections"].items()
                      if cell["port_directions"][port] == "output" and bit in bits][0]
            memo[bit] = "loop"
            inputs = [(port, [self.signature(read, memo) for read in bits])
                      for port, bits in sorted(cell["connections"].items())
                      if cell["port_directions"][port] == "input"]
            text = json.dumps([cell["type"], sorted(cell["parameters"].items()), output, inputs])
        else:
            text = f"undriven {self.name_of(bit)}"
        memo[bit] = hashlib.sha1(text.encode()).hexdigest()
        return memo[bit]

    def next_state(self):
        """Signatures of every register's inputs and of every output, by name."""
        memo = {}
        found = {}
        for register, cell in self.cells.items():
            if cell["type"] in REGISTER_TYPES:
                for index, bit in enumerate(cell["connections"]["Q"]):
                    found[self.name_of(bit)] = [self.signature(cell["connections"]["D"][index], memo),
                                                self.signature(self.enable_of(register), memo)]
        for bit, name in self.outputs.items():
            found[f"output {name}"] = [self.signature(bit, memo)]
        return found


def changed_logic(original, mutant):
    """Names of the register bits whose next state differs in logic between the copies."""
    before = original.next_state()
    after = mutant.next_state()
    if set(before) != set(after):
        fail("the two copies do not have the same registers and outputs")
    names = {name for name in before if before[name] != after[name]}
    if not names:
        fail("the mutated copy has the same logic as the original")
    if any(name.startswith("output ") for name in names):
        fail("the change reaches an output through logic alone")
    return names


def compare_reads(mutant, netlist, changed):
    """The registers that may differ are named. The enables of the registers that read them are
    compared, and each of their bits in the cycles in which one of its readers is enabled, so
    that every reader loads the same value in both copies. The change must reach no other
    register, the enables must not depend on a register that may differ, and no output may
    read one through logic alone."""
    differ = netlist.registers_named(mutant["differ"])
    if not differ:
        fail(f"no register matches {mutant['differ']}")
    if not changed <= differ:
        fail("the change reaches more than the registers that may differ")
    readers, outputs, touched = netlist.fanout(netlist.register_bits(differ))
    readers -= differ
    if outputs:
        fail("a register that may differ reaches an output through logic alone")

    differ_bits = set(netlist.register_bits(differ))
    reading = {}
    enable_labels = {}
    for register in readers:
        enable = netlist.enable_of(register)
        if enable in touched:
            fail(f"the enable of {register} depends on a register that may differ")
        for bit in netlist.fanin(netlist.cells[register]["connections"]["D"]) & differ_bits:
            reading.setdefault(bit, set()).add(enable)
        label = netlist.register_name(register)
        enable_labels[enable] = min(label, enable_labels.get(enable, label))
    compared = sorted((f"enable of {label}", enable) for enable, label in enable_labels.items())
    for bit in sorted(reading, key=netlist.name_of):
        label = netlist.name_of(bit)
        mask = netlist.add_cell(f"compared.{label}.read", "$reduce_or",
                                {"A": sorted(reading[bit], key=str)})
        compared.append((f"{label} while read",
                         netlist.add_cell(f"compared.{label}", "$and", {"A": [bit], "B": mask})[0]))
    return compared, differ


def compare_cut(mutant, netlist, changed):
    """The registers that may differ are the changed ones and every register that they reach
    without passing a net of the cut, and they must lie in the scope. The nets of the cut are
    compared, and no output may be reached around them."""
    cut = {bit for name in mutant["cut"] for bit in netlist.bits_of(name)}
    differ = set(changed)
    queue = list(differ)
    while queue:
        register = queue.pop()
        reached, outputs, _ = netlist.fanout(netlist.cells[register]["connections"]["Q"], stop=cut)
        if outputs:
            fail(f"{netlist.register_name(register)} reaches an output around the cut")
        for reader in reached - differ:
            differ.add(reader)
            queue.append(reader)
    for register in differ - netlist.registers_named(mutant["scope"]):
        fail(f"{netlist.register_name(register)} may differ but lies outside {mutant['scope']}")
    compared = [(f"{name}[{index}]", bit) for name in mutant["cut"]
                for index, bit in enumerate(netlist.bits_of(name))]
    return compared, differ


def split(label):
    name, index = re.fullmatch(r"(.*)\[(\d+)\]", label).groups()
    return name, int(index)


def port_bit(netlist, label):
    name, index = split(label)
    return netlist.module["ports"][name]["bits"][index]


def net_bit(netlist, label):
    name, index = split(label)
    return netlist.bits_of(name)[index]


def product(original, mutant, compared):
    """One netlist that holds the original, and the mutant's copy of the registers that may
    differ with the logic in front of them and of its compared bits. That logic reads the
    original's inputs and its other registers, which the induction over the cycles shows to be
    the same in both copies while the compared bits agree. One assertion compares the bits."""
    module = original.module
    mapping = {bit: port_bit(original, name) for bit, name in mutant.inputs.items()}
    region = set(mutant.differ)
    queue = [bit for register in mutant.differ for port in ("D", "EN")
             for bit in mutant.cells[register]["connections"].get(port, [])]
    queue += [bit for _, bit in compared["mutant"]]
    seen = set()
    while queue:
        bit = queue.pop()
        if not isinstance(bit, int) or bit in seen or bit in mapping:
            continue
        seen.add(bit)
        register = mutant.register_of.get(bit)
        if register is not None and register not in mutant.differ:
            shared = net_bit(original, mutant.name_of(bit))
            if original.register_of.get(shared) is None or original.register_of[shared] in original.differ:
                fail(f"{mutant.name_of(bit)} is not a register outside those that may differ")
            mapping[bit] = shared
            continue
        cell_name = register or mutant.driver.get(bit)
        if cell_name is None:
            fail(f"{mutant.name_of(bit)} of the mutant has no driver")
        if register is None and cell_name in region:
            continue
        region.add(cell_name)
        cell = mutant.cells[cell_name]
        queue += [bit for port, bits in cell["connections"].items()
                  if cell["port_directions"][port] == "input" for bit in bits]

    def mapped(bit):
        if isinstance(bit, int) and bit not in mapping:
            mapping[bit] = original.next_bit
            original.next_bit += 1
        return mapping.get(bit, bit)

    for cell_name in sorted(region):
        cell = json.loads(json.dumps(mutant.cells[cell_name]))
        cell["connections"] = {port: [mapped(bit) for bit in bits] for port, bits in cell["connections"].items()}
        module["cells"][f"mutant.{cell_name}"] = cell
    differ_bits = set(mutant.register_bits(mutant.differ))
    for name, net in mutant.module["netnames"].items():
        if not net["hide_name"] and all(bit in differ_bits for bit in net["bits"]):
            module["netnames"][f"mutant.{name}"] = {"hide_name": 0, "attributes": {},
                                                   "bits": [mapped(bit) for bit in net["bits"]]}

    same = original.add_cell("compared.same", "$eq", {"A": [bit for _, bit in compared["original"]],
                                                      "B": [mapped(bit) for _, bit in compared["mutant"]]})
    module["cells"]["compared.check"] = {
        "hide_name": 0, "type": "$assert", "parameters": {}, "attributes": {},
        "port_directions": {"A": "input", "EN": "input"}, "connections": {"A": same, "EN": ["1"]}}
    for port in [key for key, port in module["ports"].items() if port["direction"] == "output"]:
        del module["ports"][port]
    return len(region)


def attach_lemmas(netlist, work):
    """Lemmas about the original's own state, proved together with the comparison."""
    lemmas = work / "lemmas.json"
    yosys(f"read_slang {HERE / 'stream_lemmas.sv'} --top stream_lemmas; proc; write_json {lemmas}",
          work / "lemmas.log")
    module = json.loads(lemmas.read_text())["modules"]["stream_lemmas"]
    netlist.design["modules"]["stream_lemmas"] = module
    connections = {}
    for port, details in module["ports"].items():
        bits = netlist.bits_of(f"u_stream_input.{port}")
        if len(bits) != len(details["bits"]):
            fail(f"lemma port {port} has {len(details['bits'])} bits, the net {len(bits)}")
        connections[port] = bits
    netlist.cells["lemmas"] = {"hide_name": 0, "type": "stream_lemmas", "parameters": {}, "attributes": {},
                               "port_directions": dict.fromkeys(connections, "input"),
                               "connections": connections}


def prepare(mutant, work):
    """The product of the two copies, with the compared bits and the registers that may differ
    listed beside it."""
    work.mkdir(parents=True)
    files = rtl_files(mutant.get("design"))
    original = Netlist(elaborate([ROOT / path for path in files], "original", work)[0], "original")
    if "inverted" in mutant:
        design = elaborate([ROOT / path for path in files], "mutant", work)[0]
        tie_inverters(design, "mutant", mutant)
        changed = Netlist(design, "mutant")
    else:
        copy = mutate(mutant, work)
        changed = Netlist(elaborate([copy if path == mutant["file"] else ROOT / path for path in files],
                                    "mutant", work)[0], "mutant")
    gates = original.enable_registers()
    changed.enable_registers()

    names = changed_logic(original, changed)
    compared = {}
    for label, netlist in (("original", original), ("mutant", changed)):
        registers = {netlist.register_of[bit] for bit in netlist.register_of if netlist.name_of(bit) in names}
        compare = compare_reads if mutant["compare"] == "reads" else compare_cut
        compared[label], netlist.differ = compare(mutant, netlist, registers)
        netlist.index()

    differ_names = [sorted(netlist.name_of(bit) for bit in netlist.register_bits(netlist.differ))
                    for netlist in (original, changed)]
    labels = [[label for label, _ in compared[name]] for name in ("original", "mutant")]
    if labels[0] != labels[1] or differ_names[0] != differ_names[1]:
        fail("the two copies do not have the same registers that may differ and compared bits")
    cells = product(original, changed, compared)
    if mutant.get("lemmas", True):
        attach_lemmas(original, work)
    (work / "product.json").write_text(json.dumps(original.design))
    (work / "compared.txt").write_text("".join(f"{label}\n" for label in labels[0]))
    (work / "differ.txt").write_text("".join(f"{label}\n" for label in differ_names[0]))
    return (f"{gates} clock gates, {len(names)} register bits changed, "
            f"{len(differ_names[0])} may differ, {len(labels[0])} bits compared ({mutant['compare']}), "
            f"{cells} cells of the mutant")


def start_job(work):
    job = work / "equivalence.sby"
    job.write_text(
        "[options]\nmode prove\n\n"
        "[engines]\nabc pdr\n\n"
        "[script]\n"
        "read_json product.json\n"
        "hierarchy -top original\n"
        "flatten\n"
        "setundef -init -zero\n\n"
        f"[files]\n{work / 'product.json'}\n")
    with (work / "sby.log").open("w") as handle:
        process = subprocess.Popen(["sby", "-f", "-d", str(work / "job"), str(job)], cwd=work,
                                   stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
    return process, time.monotonic()


def verdict(process, started, work, timeout):
    """The job's verdict once it has ended, TIMEOUT once it has run too long, else None."""
    if process.poll() is None:
        if time.monotonic() - started < timeout:
            return None
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        return "TIMEOUT"
    status = work / "job" / "status"
    result = status.read_text().split()[0] if status.exists() else "ERROR"
    failed = re.findall(r"failed assertion (\S+)", (work / "sby.log").read_text())
    if result == "FAIL" and failed != ["original.\\compared.check"]:
        return f"FAIL ({', '.join(failed) or 'no assertion named'})"
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="mutants, or controls with --controls")
    parser.add_argument("--controls", action="store_true",
                        help="run the changes that do reach an output, each of which must fail")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "formal")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    table = CONTROLS if args.controls else MUTANTS
    expected = "FAIL" if args.controls else "PASS"
    names = args.names or list(table)
    out = args.out.resolve() / ("controls" if args.controls else "mutants")
    for name in names:
        if name not in table:
            fail(f"unknown name {name}")
        shutil.rmtree(out / name, ignore_errors=True)
        print(f"{name}: {table[name]['file']}:{table[name]['line']}, {prepare(table[name], out / name)}")

    results = {}
    waiting = list(names)
    running = {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            name = waiting.pop(0)
            running[name] = start_job(out / name)
        for name, (process, started) in list(running.items()):
            result = verdict(process, started, out / name, args.timeout)
            if result:
                results[name] = (result, time.monotonic() - started)
                print(f"{name}: {result} in {results[name][1]:.0f} s")
                del running[name]
        time.sleep(1)

    missed = [name for name in names if results[name][0] != expected]
    kind = "CONTROL" if args.controls else "MUTANT PROOF"
    if missed:
        print(f"{kind} FAIL: {', '.join(missed)} did not end {expected}")
        sys.exit(1)
    print(f"{kind} PASS: {', '.join(names)} ended {expected}")


if __name__ == "__main__":
    main()
