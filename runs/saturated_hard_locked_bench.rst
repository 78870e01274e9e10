Locked testbench on the saturated-tower ECO
===========================================

From release 1.3 a saturated tower (ET field 1023 after the row mask and the
floor) takes its row's hard weight at every threshold (specification, section
Saturated towers). The change is made as a metal-only ECO, so the events of
the locked cases that it may change are known in advance: those with a
saturated tower whose block sum is below the event's threshold, limited to
16,383. We ran the twelve runs of the locked testbench, with the locked cases
and stimulus, on the ECO's routed netlist of each kit, and on release 1.2's
routed netlists as a control.

The netlists were copies of the ECO stage's results and of the 1.2 final
views, given to the check in ``ECO_BENCH_NETLIST`` in place of
``build/LEVEL/eco/saturated_hard/bruchsal_met.v``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Netlist
     - SHA-256, first 12 digits
     - Check
   * - ASAP7, ECO
     - ``8b833e6e3e76``
     - pass
   * - ASAP7, release 1.2
     - ``f3877b7e31c8``
     - fail, as it should
   * - IHP, ECO
     - ``e0f4c566b582``
     - pass
   * - IHP, release 1.2
     - ``2dd9dbb3817f``
     - fail, as it should

Method
------

``make eco-bench-scan LEVEL=met_asap7 ECO=saturated_hard`` (``CHECK_THREADS=3``)
runs the simulator on the netlist with the kit's cell models and without
delays, as the other netlist simulations do. The testbench holds ``scan_en``
low and ``scan_in`` at zero. A small module bound into the testbench
(``tests/result_recorder.sv``) writes every result word that the testbench
takes.

``tests/eco_event_scan.py`` replays each run's script through the reference
model, leaving out the words that the testbench withdraws or loses to a reset,
and pairs every event with its expected line. For each event it takes the
towers as the lanes see them, their block sums and the rule's classification,
and forms the result word under both rules. Under release 1.2's rule the word
must equal the model's own for every event, which ties the rest of the
arithmetic to the model. The predicted set is every checked event with a
saturated tower below its threshold. In the locked cases each such event also
has a different word under the new rule, so none is predicted that could not
be seen.

The testbench stops at its twentieth error, and the locked ``threshold`` run
has 20 changed events. Each run therefore goes twice: once on the locked cases
from the repository root, and once from the check's folder, whose
``tests/cases`` holds copies with the new rule's word on the expected line of
each predicted event and every other line unchanged. The second run reaches
its end, so every event's word is seen. The check fails unless:

* the events whose word differs from release 1.2's are exactly the predicted
  ones, and each has the new rule's word;
* every message of the locked run names such an event with the words seen;
* both runs take the same words up to where the locked run ends, every
  mandatory event leaves a word, and no other error appears.

Results
-------

Events are counted from 1 in the order of their run. The same 36 events
changed on both kits, with the same words, and no other event changed.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 40 22

   * - Run
     - Events checked
     - Changed (both kits)
     - Changed events
     - Locked cases, both kits
   * - ``directed``
     - 36
     - 9
     - 4, 7, 16, 24, 25, 27, 29, 32, 33
     - fail, 9 errors
   * - ``threshold``
     - 27
     - 20
     - 2 to 5, 7 to 22
     - stopped at 20 errors
   * - ``random``
     - 20
     - 2
     - 14, 17
     - fail, 2 errors
   * - ``random_stalls``
     - 30
     - 4
     - 4, 10, 13, 15
     - fail, 4 errors
   * - ``random_gaps``
     - 12
     - 1
     - 12
     - fail, 1 error
   * - ``workload``, ``stalls``, ``stall_patterns``, ``config``, ``reset``,
       ``reset_stall``, ``framing``
     - 275
     - 0
     -
     - pass
   * - All
     - 400
     - 36
     -
     - 5 of 12 fail

With the new rule's words every run passed on both ECO netlists, latency,
event length and ``tower_ready`` checks included. The predicted set was the
same 36 events, so the comparison passed on both kits::

  ECO BENCH SCAN PASS: 36 of 400 checked events changed, exactly those with a
  saturated tower below the threshold, each to the word of rule saturated_hard

In ``directed``, events 4 and 7 are the η-edge cases whose far tower is a
lone 1023 (block sum 1,023, threshold 2,046). Event 16 is the uniform 1023
ring at 9,207, where the 144 towers of rows 0 and 23 move from ``soft_et`` to
``hard_et``. Events 24, 25, 27, 29, 32 and 33 fill the ring with 1023 towers
at thresholds of 9,000 and 65,535. In ``threshold``, events 2 to 5 are the
1023 ring at 9,207, 9,208, 16,384 and 65,535, and events 7 to 22 are the dense
ring, whose one saturated tower (φ 66, row 2) has a block sum of 4,406, at
thresholds from 4,678 up. Lines from the locked runs on ASAP7, without the
file prefix of each error (IHP printed the same)::

  cycle 1076: result mismatch
    expected tag 219 met_x 2860 met_y 4625 hard_et 2046 soft_et 3823
    seen     tag 219 met_x 3687 met_y 7248 hard_et 3069 soft_et 2800
  cycle 613: result mismatch
    expected tag 228 met_x 0 met_y 0 hard_et 262143 soft_et 147312
    seen     tag 228 met_x 0 met_y 0 hard_et 262143 soft_et 0
  cycle 5093: result mismatch
    expected tag 6 met_x 6901 met_y 12907 hard_et 2698 soft_et 262143
    seen     tag 6 met_x 4463 met_y 14177 hard_et 3721 soft_et 262143
  BENCH FAIL: 20 errors in threshold

The first is ``directed`` event 4, the second ``threshold`` event 2 and the
third ``threshold`` event 22, where the locked run stopped. Events 23 to 27
of that run were checked in the second run only, and none of them changed.
The full list, with the saturated towers of each event, is in
``build/checks/LEVEL/eco_saturated_hard/bench/events.txt``.

Control and failures
--------------------

On release 1.2's netlists all twelve runs passed on the locked cases on both
kits. The check failed there, as it must, because nothing changed::

  FAIL directed: changed events 0, predicted 9; changed and not predicted [],
  predicted and unchanged [4, 7, 16, 24, 25, 27, 29, 32, 33]
  ECO BENCH SCAN FAIL: 7 faults; 0 events changed, 36 predicted, 0 of them both

With a wrong prediction, a detect of 1,022 in place of 1,023 in a scratch copy
of the script, the comparison on the ASAP7 ECO's logs failed with 41 faults
(27 predicted, 22 of them among the 36 changed). Without a netlist the check
stopped with ``ECO BENCH SCAN FAIL: no netlist
build/met_asap7/eco/saturated_hard/bruchsal_met.v``.

Run times
---------

One simulation took 0.4 to 2.2 s, elaboration included (``stall_patterns``,
with 193 events, the longest), on 3 threads. The whole check, prediction and
24 simulations, took 25 s on ASAP7 and 21 s on IHP, and 25 s and 22 s on the
control netlists.

Not covered
-----------

* The new rule's words come from the script's own classification, written
  from the specification. The ECO's patched model did not exist in this tree,
  so the words were not compared with it.
* The check ran on copies of the netlists, not on a build of ``make eco`` in
  this tree, and ``make signoff`` does not run it yet.
* Events lost to a reset on purpose (``reset`` 11, ``reset_stall`` 1, 3 and 5,
  ``framing`` 8) and optional events that left no word (``reset`` 5,
  ``framing`` 10) are not checked by the testbench. None of them holds a
  saturated tower below its threshold.
* The simulation has no delays. Timing of the ECO is left to sign-off.
