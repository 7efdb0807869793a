Trial of the metal-only ECO stage
=================================

Release 2.3 will be a small functional change made in metal alone on the
routed 2.2 database. Its stage binds the gates of a change file to free spare
cells, routes the changed nets with every other net held, and writes
``16_metal_eco`` (database, DEF, netlist, SPEF and GDS) in a folder of its own.
The stage was tried once on a change that keeps the function, so that the
checks of function stay true. Two spare inverters were put in series ahead of
one load of a register output, pin ``A`` of ``_086230_`` on net
``_001716_`` (driven by ``u_batch.u_store.word_q[27][2]``), a path with
590 ps of setup slack at the slow corner.

You run the trial, its frozen check, the layer comparison and the
demonstration with::

    make spares-metal-eco-trial THREADS=4
    make spares-metal-eco-trial-frozen THREADS=4
    make spares-metal-eco-trial-layers THREADS=4
    make spares-metal-eco-demo THREADS=4

The trial writes to ``build/g12_metal_trial`` and only reads
``build/g12_spares/flow``. It ran on the 2.2 build of 63 islands (7 by 9
grid), whose ``15_eco.def`` had the MD5 sum
``d7dc062fe3c2c1c195d26fef7be02224``.

The run
-------

::

    flow: 63 islands, 1386 free spares
    flow: gate trial_inverter_a bound to spare_04_inv_0, 6.3 um from the centre of its group's pins
    flow: gate trial_inverter_b bound to spare_04_inv_1, 6.0 um from the centre of its group's pins
    flow: _086230_/A moved to metal_eco_trial_restored
    flow: SP1 no spare flip-flop used
    flow: 4 changed nets, listed in build/g12_metal_trial/flow/changed_nets.txt
    flow: 77271 nets outside the change held
    flow: 0 routing violations left
    flow: 155219 cells, 2 special nets and 78126 nets outside the change as in 15_eco
    PASS  frozen       5 of 5 items passed, 77 s

The four changed nets are ``_001716_``, the two new nets
``metal_eco_trial_inverted`` and ``metal_eco_trial_restored``, and the tie
net ``spare_04_tie_low``, which loses the inverters' inputs.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Binding and patch (``16_metal_patch``)
     - 2 s
   * - Routing, comparison with 2.2, extraction and timing
     - 14 s
   * - GDS merge
     - 31 s
   * - Frozen check (``signoff run --only frozen``)
     - 79 s
   * - Layer comparison of the two GDS files
     - 20 s

The frozen check compared the trial with ``build/g12_spares/flow/15_eco.def``,
keeping the base layers, ports, pins, pin order and outline.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Trial
   * - cells_added
     - 0
   * - cells_removed
     - 0
   * - cells_moved
     - 0
   * - cells_resized
     - 0
   * - nets_rerouted
     - 4

The layer comparison found 7 of 42 layers changed, all of them allowed (M1 to
M4 and V1 to V3). M5 to M9, V4 to V8 and every layer below M1 are the same as
in 2.2. M1 gains two shapes.

Timing
------

The route session extracts the routed wires and times both corners with the
functional constraints, as the flow's ECO stage does.

.. list-table::
   :header-rows: 1

   * - Slack
     - 2.2
     - Trial
   * - Worst setup, slow corner
     - 24.1 ps
     - 24.1 ps
   * - Worst hold, slow corner
     - 38.6 ps
     - 38.6 ps
   * - Worst setup, fast corner
     - 44.2 ps
     - 44.2 ps
   * - Worst hold, fast corner
     - 13.3 ps
     - 13.3 ps
   * - Setup through ``_086230_/A``, slow corner
     - 590.4 ps
     - 564.7 ps
   * - Hold through ``_086230_/A``, fast corner
     - 50.3 ps
     - 60.3 ps

The 2.2 figures come from the same commands on ``15_eco`` with its own SPEF.

Routing with other nets held
----------------------------

The router's ``detailed_route`` loads the wires of every other net and may
move them to make room. Three ways of routing were tried on two larger
changes of the same kind in scratch folders, 19 and 20 inverter pairs on as
many islands (38 and 40 gates, 76 and 80 changed nets).

.. list-table::
   :header-rows: 1

   * - Routing
     - 19 pairs
     - 20 pairs
   * - Plain, other nets free
     - 0 violations, every other net as in 2.2
     - 0 violations, ``_034768_`` and ``net1535`` rerouted
   * - Other nets FIXED and dont_touch
     - 0 violations, every other net as in 2.2
     - 3 violations, every other net as in 2.2
   * - Other nets special
     - 0 violations, every other net as in 2.2
     - 3 violations, every other net as in 2.2

The plain route of 20 pairs moved parts of two nets beside pin ``A3`` of
``_100072_`` (130.3, 63.6 um). With the other nets held, the router left two
end-of-line violations on M2 between the two changed nets at that pin
(``_002932_`` and the new net). The sign-off command's closing notes
(section *ECOs*) say that OpenROAD's router moves FIXED and dont_touch wires.
The router here keeps them in place, so the stage holds every net outside the
change that way and gives each its wire type and flag back after routing. A
scratch session from the DEF with the held nets turned into special wires, as
those notes propose, was not needed. Marking the held nets special in the
database held them as well, as the table shows. A change that leaves violations beside held wires fails the stage
with the violations listed, and must be mapped onto other pins or spares.

After routing the stage compares its DEF with 2.2 entry by entry. Every
cell, both supply nets and every net outside the change must be the same
text, and a used spare flip-flop may differ only by its new name.

Checks shown failing
--------------------

``make spares-metal-eco-demo`` gives the stage two bad inputs, and both fail.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - ``tests/cases/metal_eco_wrong_gate.tcl``, the allocator register's
       spare forced onto the leaf of a batch register
     - ``SP1 register u_coal.u_allocator.free_map[39]$_SDFFE_PP1P_ clocked
       through u_cg_batch.u_cell in the layout and u_cg_coal.u_cell in the
       change, but through u_cg_coal.u_cell in the patched netlist``
   * - The same file, a lane 0 register forced onto a lane capture net
     - ``SP1 register u_lane0.write_gray_q[0]$_DFFE_PP_ on the lane capture
       net lane0_capture_clock_0_net``
   * - The trial's patch with ``_001716_`` left off the list of changed nets
     - ``nets _001716_ differs from 15_eco``

Neither bad input leaves a database behind.

Spare flip-flops
----------------

The trial uses no flip-flop. A scratch run bound one spare flip-flop to a
register added to a copy of the 2.2 netlist (``u_trial.flag_q$_DFF_P_`` on
``hclk``). The stage put it on ``clknet_leaf_1_hclk``, passed its SP1 check and
renamed it. The frozen check passed, but counted the rename as
``cells_added`` 1 and ``cells_removed`` 1. Release 2.3 must allow for that in
its goals.

Open points
-----------

- The trial ran on the layout of 63 islands. The change file names a cell
  and a net of synthesis, which every build of 2.2 keeps.
- The runs of 19 and 20 inverter pairs and of the spare flip-flop were made
  in scratch folders whose databases were not kept; their logs were.
- Only the functional constraints were timed. Shift mode and the other
  sign-off checks of function (equivalence, gate simulation) were not run on
  the trial.
- A change whose register touches no existing net cannot be placed, because
  binding starts from the pins that the layout already has.
- The written netlist ``16_metal_eco.v`` was not compared with anything.
