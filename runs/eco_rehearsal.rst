Metal-only ECO rehearsal (R1)
=============================

We rehearsed the metal-only ECO stage (``make eco``, see Metal-only ECOs in
the ECO folder) on layout run 8 of both levels, the layouts of release 1.2.
Each level has a rehearsal patch that rebuilds a working register and five
gates of its cone from the spares of one cluster, with the function
unchanged, and the variant is signed off with its own configuration. The
patches stay as templates for the next ECO.

On ASAP7 the register is lane 6's ``product[17]``, the top bit of the
weighted tower, with the carry into it. The lane's classification register
was the first choice, but its cone is built of ``AO332``, ``OA331`` and full
adder cells, which no cluster offers. The lanes are also the unit whose
clusters lie farthest apart (125 um between the outermost centres). On IHP
it is lane 6's classification register ``stage1_hard`` with the end of the
threshold comparison. The old cells retire onto tie-low pins, keeping the
register's clock pin on its net, and each new register takes the old one's
name, output net, leaf clock net and place in its scan chain. Nets that the
tools made (the clock leaf, the scan enable's buffer net, the scan link) are
named in the patch by the old register's pin, so the patch applies to any
rebuild of the layout.

Stage
-----

From ``build/LEVEL/eco/NAME/summary.txt``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ASAP7
     - IHP
   * - Spares used
     - 6 of cluster c00 (xor, nand2 twice, nor2, inv, reg)
     - 6 of cluster c04 (xnor, aoi22, aoi21, nor2, inv, reg)
   * - Cells retired
     - 6
     - 6
   * - Nets routed again, other nets whose wires moved
     - 20, 0
     - 22, 0
   * - Layers changed (masks)
     - 11: M1 to M6, V1 to V5
     - 9: Metal1 to Metal5, Via1 to Via4
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Scan chains, traced in the variant's netlist
     - 16 chains, 6,762 registers, equal to the base table in members,
       order and inversions
     - the same
   * - Run time of ``make eco``
     - 37 s
     - 39 s

The rerouted nets include the spare register's old clock net behind its
low-duty gate, which loses a sink, and the old register's leaf clock net,
which gains one. Every net whose pins change is routed again whole, so each
ECO reaches from the first metal up to M6 on ASAP7 and Metal5 on IHP.

A bad patch stops the stage with its line and the reason. We saw it for an
unknown instance, pin, net or spare, a spare taken twice or already used, a
spare's pin moved before it is taken, a tie cell named directly, a tie cell
over 8 loads, no spare of a function left, a cell moved, added or resized,
an output onto a driven net, a net left without a driver, and two crossed
scan inputs, which the chain comparison caught (423 differences on chain
0). Those cases ran on the first layouts with spares, before the patches
took the tools' nets by pin.

Timing
------

Setup into the rebuilt register at the slow corner in ``func``, timed by
OpenROAD's sta on the final SPEF of each layout (the flow's extraction):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoint
     - ASAP7
     - IHP
   * - Rebuilt register, before
     - +172.5 ps
     - +0.533 ns
   * - Rebuilt register, after
     - +152.6 ps
     - +0.368 ns

The path through the spares is longer by 20 ps on ASAP7 and 0.165 ns on IHP,
inside the specification's estimate of a detour to a cluster driven by an
x1 gate (36 ps and 0.37 ns). The worst paths of the level do not move:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Worst path, sign-off
     - ASAP7, run 8
     - ASAP7, R1
     - IHP, run 8
     - IHP, R1
   * - Setup, ``func``, slow
     - +102.6 ps
     - +101.5 ps
     - +0.294 ns
     - +0.256 ns
   * - Hold, both modes, fast
     - +9.1 ps
     - +9.1 ps
     - +0.056 ns
     - +0.056 ns

On ASAP7 the worst setup path stays from ``tower_data[231]`` to lane slice
7's ``cut_q[2]`` and the worst hold path stays on a scan link of lane 1.
On IHP the rebuilt register's path, from ``u_column_history.row_phase[2]``
to ``g_lane[6].u_window_lane.stage1_hard``, becomes the worst setup path at
+0.256 ns, above the goal of +0.150 ns; run 8's worst was from
``u_config_store.tower_floor[1]`` to slice 7's ``cut_q[0]`` at +0.294 ns.

Sign-off
--------

Each variant has its own configuration (``signoff/met_asap7_rehearsal.toml``
and ``signoff/met_ihp_rehearsal.toml``) with the level's limits, the
variant's DEF and GDS, a ``[frozen]`` table that starts from run 8's DEF
and keeps the base layers, ports, pins, pin order and outline, and the
release's setup and hold goals. The clock tree is left out of the kept
items, because the spare register moves onto the old register's leaf net.
The whole sign-off with the record written::

    SIGNOFF PASS met_asap7_rehearsal: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS met_ihp_rehearsal: 29 passed; not applicable: macros, rebuilt, levels, faults, record

equiv and rtl compared the variants with the unchanged RTL and passed, and
setup and hold are met in both modes at every corner. The project's scan
shift check on each variant's netlist, with the chain table traced there
(``make check-eco-scan``), passed: 16 chains, 6,762 flops, 416 bits through
each.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``[frozen]`` figure
     - ASAP7
     - IHP
   * - base_layers, ports, pins, pin_order, outline
     - 0 changes each
     - 0 changes each
   * - cells_added, cells_removed
     - 6, 6
     - 6, 6
   * - cells_resized, cells_moved
     - 0, 1
     - 0, 1
   * - nets_rerouted
     - 20
     - 22
   * - Workload power (run 8)
     - 5.071 mW (5.070)
     - 29.286 mW (29.275)

The six cells added and removed are the same cells under new names: the
spares that took the old cells' places and the old cells that became
``spare_retired_0`` to ``spare_retired_5``. The one cell moved is the
register's name, which now sits on the spare's place. The base layers are
unchanged, so the ECO costs only the masks listed above.

A first attempt on the first layouts with spares failed the logic checks
before they compared anything, because each tie net then carried its tie
cell's name and the netlist could not be read. The tie nets now end in
``_out``. The retired register first had its clock pin tied low with its
other inputs, which would have left it without a clock in the constrained
check; ``retire`` now keeps a clock pin on its net.

Not run: a second ECO on top of a variant through ``make eco``, which
starts from the released layout only, and an ECO that changes the function.
