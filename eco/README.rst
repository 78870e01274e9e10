Metal-only ECOs
===============

A metal-only ECO mends the released layout with new metal and via masks
alone. The base layers carry spare cells for it (specification, section
Spare cells and ECOs), and an ECO wires some of them into the design in
place of the cells that they replace. Each ECO has a folder here, named
after the change, with its patch in ``patch.txt`` and a short description
of the change in ``notes.rst``.

``make eco LEVEL=met_asap7 ECO=NAME`` reads the level's released routed
database, ``build/LEVEL/final/bruchsal_met.odb``, and applies the patch in a
flow variant of its own (``eco_NAME``). Every cell, tap and filler stays
where it is. Only the nets whose pins changed lose their wires and are
routed again, and the flow's final step then extracts the layout and writes
its views. The stage times both modes at both corners, traces the scan
chains and compares the masks with the base. Its results are in
``build/LEVEL/eco/NAME``.

Patch
-----

A patch is a list of netlist edits, one per line, applied in order. A ``#``
starts a comment. Instances and nets are named as in the netlist, without
escapes, and a pin is written ``INSTANCE/PIN``. A patch that serves one kit
alone is ``patch_asap7.txt`` or ``patch_ihp.txt``, which ``make eco`` takes
before ``patch.txt``. Where the folder has a ``write_patch.tcl``, the
patches are written by it from the released database, the spare record and
the spare check's report on that database (``make eco-patch LEVEL=...
ECO=NAME``) and committed with it. ``make eco`` then writes the patch again
into ``build/LEVEL/eco/NAME/patch`` first and stops when it differs from the
committed one, since a patch that names the nets of an older layout may
still apply.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Edit
     - Effect
   * - ``take SPARE as LABEL``
     - Takes the named spare, for example ``spare_c07_nand2_1``.
   * - ``take FUNCTION near INSTANCE as LABEL``
     - Takes the free spare of that function nearest the instance.
   * - ``take FUNCTION at X Y as LABEL``
     - Takes the free spare of that function nearest a point, in um.
   * - ``move PIN ... to NET``
     - Moves the pins from their nets onto an existing net.
   * - ``move PIN ... to net of PIN``
     - Moves the pins onto the net that another pin is on. Nets that the
       tools made (clock leaves, scan links, repair buffers) take new names
       in each layout, so a patch names them by a pin.
   * - ``move PIN ... to new NET``
     - Moves the pins onto a new net of that name.
   * - ``move PIN ... to tielo``
     - Moves each pin onto the nearest free tie-low pin (``tiehi`` for
       high).
   * - ``retire INSTANCE ...``
     - Takes the cell's outputs off their nets, ties its inputs low and
       renames it ``spare_retired_N``. A clock pin stays on its net, so a
       retired register is still clocked.
   * - ``rename instance OLD NEW``
     - Renames an instance (``rename net OLD NEW`` a net).

The functions are those of the spare table (``xor``, ``nand2``, ``reg`` and
so on). The label after ``as`` is optional and stands for the spare in
later lines, so ``top_xor/A`` is a pin of the spare taken as ``top_xor``.
A tie pin is free when its tie cell drives fewer than 8 inputs, and the
nearest one is searched in the clusters by the distance of their centres,
then among the tie cells of the first cluster that has one.

A few rules keep a patch honest:

* A spare is taken before its pins move, and only once. It can't be taken
  when its output already has a load.
* Tie cells are reached through ``tielo`` and ``tiehi`` only.
* An output pin moves only onto a net without a driver, so the old driver
  is retired first.
* After the last line every changed net with a load has exactly one driver,
  no tie cell drives more than 8 inputs, and no retired cell drives
  anything. A net left without pins is removed.
* A new name holds letters, digits, ``_``, ``.`` and ``$``. A name that a
  cell or net of the base had may be given again once it is free.
  ``spare_retired_N`` is given by ``retire`` alone, counting on from the
  highest number in the base.

A spare that takes over a register takes the register's instance name, and
its output drives the register's old output net, so the equivalence checks
pair the registers by name. Its clock pin moves onto the old register's
leaf clock net, and its scan input and enable onto the old ones' nets, so
the register keeps its place in its scan chain. For example, from the
ASAP7 rehearsal:

.. code-block:: text

   take reg near g_lane[6].u_window_lane.product[17]$_DFF_P_ as product_register
   move product_register/D to g_lane[6].u_window_lane._0167_
   move product_register/CLK to net of g_lane[6].u_window_lane.product[17]$_DFF_P_/CLK
   move product_register/SE to net of g_lane[6].u_window_lane.product[17]$_DFF_P_/SE
   move product_register/SI to net of g_lane[6].u_window_lane.product[17]$_DFF_P_/SI
   retire g_lane[6].u_window_lane.product[17]$_DFF_P_
   move product_register/QN to _0544_
   rename instance product_register g_lane[6].u_window_lane.product[17]$_DFF_P_

Results and checks
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File in ``build/LEVEL/eco/NAME``
     - Content
   * - ``bruchsal_met.*``
     - Database, DEF, GDS, netlist, SPEF and SDC of the variant
   * - ``spares.txt``
     - Every spare with its function, master, cluster, unit, place and
       state (free, used or retired)
   * - ``chains.txt``
     - Scan chains traced in the variant's netlist, in the format of the
       stitch's table
   * - ``timing.txt``
     - Setup and hold of both modes at both corners, with the reports in
       ``timing_func.rpt`` and ``timing_shift.rpt``
   * - ``layers.txt``
     - Metal and via layers whose shapes changed, and the nets whose wires
       changed
   * - ``renames.txt``, ``rerouted.txt``
     - Names that the patch changed, and the nets routed again
   * - ``endpoints.txt``
     - Worst setup and hold at the endpoints that ``eco/NAME/endpoints.txt``
       lists (a label and a pin pattern a line), before and after, in both
       modes at both corners
   * - ``summary.txt``
     - Spares used, cells retired, nets routed again, layers changed with
       the nets that reach the highest of them, chains, timing before and
       after, and the run time

The stage stops with a message naming the patch line when a line can't be
applied: an unknown instance, pin, net or spare, a spare already used or
taken, no free tie pin, or an edit that would add, remove, move or resize a
cell. It also stops when the patch leaves a net without a driver, when a
cell has moved or a spare is no longer LOCKED, when the router leaves
violations or wiring faults, and when the scan chains differ from the base
table.

The chains are traced from each ``scan_in`` port through the scan inputs,
buffers and inverters to ``scan_out``, and must equal the base table in
members, order and inversions. The patch's renames apply to the base table,
and a retired register leaves its place to the cell that took its name. A
register counts as inverting when a bit reaches the next scan input
inverted.

The changed layers are those whose shapes, taken over all nets, special
nets and pins, differ between the base and the variant DEF. Each of them is
a new mask. Because a net whose pins changed is routed again whole, a small
ECO usually reaches from M1 up to M5 or M6 on ASAP7.

Changes of the RTL and its tests
--------------------------------

An ECO that changes the function keeps its RTL and test changes as patches
in its folder (``rtl.patch``, ``model.patch``, ``tb.patch``,
``cases.patch``), since the frozen RTL, testbench and cases stay as
released. ``make eco-source ECO=NAME`` copies ``rtl/``, ``tb/``, ``model/``,
the case generator and ``tests/cases/`` into ``build/NAME`` and applies the
patches there. A patch must apply without offset or fuzz, the copy's model
tests must pass, and the copy's generator must write exactly the copy's
cases. ``designs/LEVEL_NAME.json`` names the copy's RTL, testbench, cases
and model.

``make eco-synth LEVEL=... ECO=NAME`` runs the frozen synthesis script on
the copy's RTL into ``build/LEVEL/eco_synth/NAME``, the netlist that the
ECO's sign-off compares with the layout. ``make eco-bench-demo`` takes the
RTL patch out of the copy again and runs the variant's testbench there,
which must fail and name the events it got wrong. ``make eco-bench-scan``
runs the frozen testbench on the ECO's netlist and requires that exactly
the events that the new rule changes change (Checks, section Locked
testbench on a functional ECO).

An ECO that is a release's variant also has hand-off views, built by ``make
handoff VARIANT=NAME`` into ``build/LEVEL/handoff_NAME`` and checked by
``make check-views check-lef compare-handoff VARIANT=NAME``. The last
requires the pin order, the chain table and the LEF's pins and outline to
equal the release's, and lists the changes of the LEF's obstructions.

Sign-off
--------

Each ECO has its own configuration, ``signoff/LEVEL_NAME.toml``, with the
level's limits, the variant's DEF and GDS, and goals of its own. Its
``[frozen]`` table starts from the base DEF and keeps the base layers,
ports, pins, pin order and outline. The clock tree is kept too, unless a
spare register joins it, in which case the configuration says why it is
left out.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - ECO
     - Level
     - Change
   * - ``asap7_rehearsal``
     - ``met_asap7``
     - Register ``product[17]`` of lane 6 and five gates of its cone
       rebuilt from the spares of cluster c00, function unchanged
   * - ``ihp_rehearsal``
     - ``met_ihp``
     - Lane 6's classification register ``stage1_hard`` and five gates of
       its cone rebuilt from the spares of cluster c04, function unchanged
   * - ``wide_rehearsal``
     - ``met_asap7_wide``
     - The cell that the spare check finds farthest from a cluster and the
       cells it drives, rebuilt from spares with the function unchanged (on
       run W17 the input buffer of ``tower_data[239]`` and a hold buffer,
       from clusters c07 and c00)
   * - ``saturated_hard``
     - both
     - A tower of 1023 is hard at every threshold (release 1.3): a detect
       and a join in stage 2 of each lane, 9 spares a lane on ASAP7 and 10
       on IHP. The requirements classify by the block sum alone, so this
       ECO is kept outside the build and CI; commit 4ddf2a0 builds it
