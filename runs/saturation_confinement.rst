Confinement of the saturated-tower patch
========================================

Release 1.3 makes a tower whose ET field is 1023 hard at stage 2 of each
window lane, whatever its block sum (``eco/saturated_hard/rtl.patch``). The
patch must change nothing else. We proved that the patched ``window_lane``
equals the frozen one of release 1.2 (``rtl/window_lane.sv``) at every
output (``product``, ``hard_energy``, ``soft_energy``) in every cycle, on
every input sequence in which ``row_phase`` is one-hot or zero and
``stage1_energy`` is not 1023 in any cycle in which stage 2 loads. Each lane
of the block is its own instance, so this holds for all eight.

The proof
---------

``make saturation-proof`` (``tests/formal/saturation_confinement.py``)
copies ``rtl/met_pkg.sv`` and ``rtl/window_lane.sv`` into
``build/formal/saturation/`` and applies the patch there with ``patch -p1``,
so ``rtl/`` is never touched and a clean checkout is enough. A patch that
does not apply, or that leaves the lane as it is, fails before any proof.
Both copies are elaborated with the clock gates as empty boxes, and every
register behind a gate becomes a register with that gate's enable, as in
the mutant proofs. One netlist holds both copies on the same inputs, with
one assertion for each output and the conditions above as assumptions. The
model checker is sby with abc pdr, so the result holds at every depth. An
undecided result or a time-out (1800 s by default) fails the target.

The script shares its elaboration and clock gate handling with the mutant
proofs, which now take the top module and the ports held low as arguments.
``make mutant-proofs`` (6 min 29 s) and ``make gating-proof`` (17 min 30 s)
pass as before with that change.

The conditions of the proof:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Why
   * - ``stage1_energy`` is not 1023 when stage 2 loads
     - This is the change itself. Without it the proof finds a
       counterexample (first control below).
   * - ``row_phase`` is one-hot or zero in every cycle
     - The column history clears it at reset and selects one phase at a
       time. The proof does not depend on it (see Trials).
   * - Every register of both copies starts at zero
     - The lane's registers have no reset and its outputs are registers, so
       the two copies must start in the same state. Zero is the mutant
       proofs' choice.
   * - ``test_enable`` is free in every cycle
     - A gate passes an edge when its enable or ``test_enable`` was high in
       the cycle before, and the condition on ``stage1_energy`` applies to
       every such load of stage 2.

Every other input (``run``, the valids, the threshold, the weights, the
vertical sums and the towers) is free in every cycle. Note that the vertical
sums need not contain the tower, so the lane sees inputs that the block
never gives it.

Results
-------

From the last run of ``make saturation-proof``, which took 18 s in all::

    confinement: 4 and 4 clock gates, 123 and 123 register bits, 66 cells of the patched copy
    confinement: PASS in 14 s, every output closed by frame 4
    SATURATION PROOF PASS: the patched lane equals the frozen one at every output
    without_energy_condition: FAIL in 1 s, counterexample ending at step 4, differing: output hard_energy, output soft_energy
    detect_1022: FAIL in 1 s, counterexample ending at step 4, differing: output hard_energy, output soft_energy
    SATURATION CONTROL PASS: without_energy_condition, detect_1022 ended FAIL

A control passes only when the proof fails with a counterexample at an
output. The second control runs under exactly the conditions of the proof,
so its counterexample also shows that the conditions leave real traces to
check. The step of a counterexample can differ from run to run.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Control
     - Change
     - Counterexample
   * - ``without_energy_condition``
     - no condition on ``stage1_energy``
     - At step 0 ``row_phase`` selects phase 0, whose tower is 1023 with a
       block sum of 8,736 against a threshold of 14,742, and
       ``test_enable`` opens the stage 1 gate. At step 1 stage 2 loads it,
       soft in the frozen lane and hard in the patched one. At step 4 the
       tower leaves on ``soft_energy`` in one and on ``hard_energy`` in the
       other.
   * - ``detect_1022``
     - the patched copy detects 1022 in place of 1023
     - The same path with a tower of 1022, which is not excluded, so both
       energy outputs differ at step 4.

The main proof was also seen to fail on three bad inputs of our own, given
with ``--patch`` and ``--timeout``:

- A patch whose detect reads ``stage1_energy[8:0]``, so 511 counts as
  saturated too, failed with a counterexample at step 4 on both energy
  outputs.
- A patch with one context line changed did not apply (hunk 4 failed), and
  the script stopped before the proof.
- The released patch with a time-out of 2 s ended TIMEOUT, and the script
  with ``SATURATION PROOF FAIL``.

Trials
------

We ran five trials with a scratch copy of the script, outside the target,
to see which conditions the proof needs. A condition on the towers at the
lane's input (``energy_centre`` of each phase, or the selected ``tower``,
not 1023 when stage 1 loads) needs both the one-hot ``row_phase`` and the
zero start:

================================  ===========  ==============  ===============
Condition on 1023                 row_phase    Start           Result
================================  ===========  ==============  ===============
input towers                      free         zero            FAIL, step 4
input towers                      one-hot      zero            PASS, 13 s
selected tower                    one-hot      equal, free     FAIL, step 3
``stage1_energy`` at stage 2      free         zero            PASS, 19 s
``stage1_energy`` at stage 2      one-hot      equal, free     PASS, 13 s
================================  ===========  ==============  ===============

An equal, free start is one arbitrary state that both copies share. In the
first trial, ``row_phase`` selects phases 0 and 1 at once with towers of
512 and 511. Neither is 1023, but stage 1 loads their OR, which is, and
the outputs differ at step 4. In the third, both copies start in a state
with ``stage1_energy`` at 1023 and ``stage1_hard`` low, and stage 2 loads
it in the first cycle with no input of 1023, so the outputs differ at step
3. The block cannot reach that in functional operation, because after a
reset stage 2 loads only rows that stage 1 has loaded first
(``stage1_valid`` is the row valid of the column history one cycle later,
and reset clears it).

With the condition on the value that stage 2 loads, both cases are
excluded by the condition itself, and the last two trials pass. We kept the
one-hot ``row_phase``, which holds in the block, and the zero start of the
mutant proofs in the target anyway.

What is not covered
-------------------

- Scan shift. The chains are added in the layout and are not in the RTL, so
  ``test_enable`` here only opens the gates. The scan shift simulation of
  each variant covers that mode.
- The netlists. The ECO netlist is compared with the patched RTL by the
  sign-off's equivalence check.
- Whether 1.3 classifies a saturated tower as the specification says. That
  is for the testbench on the patched RTL, not for this proof.
- ``make saturation-proof`` runs in ``make signoff``, not in CI.
