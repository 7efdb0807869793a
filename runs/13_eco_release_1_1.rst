ECO of release 1.1
==================

Release 1.1 adds the throttle's release level (specification, section
*Release 1.1*) as a functional ECO on the routed 1.0 database. This record is
the clean ``make signoff`` run in a fresh clone of commit ``5f2f439`` with an
empty build folder, with ``ECO_SIGNOFF_OPTIONS="-j 8 --record"`` so that the
ECO's figures were written to ``runs/signoff.csv`` for the first time. It
rebuilt 1.0 to GDS, patched and synthesized the copy of the sources, ran the
two ECO stages and streamed their GDS, ran both sign-off configurations and
both sets of own scripts. It took 68 minutes and ended with ``rc=0``::

    SIGNOFF PASS creek_mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS creek_mse-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: reports of release 1.0
    reports: 6 passed, 0 failed
    signoff: reports of release 1.1
    reports: 6 passed, 0 failed

The 1.0 run gave every figure of the clean 1.0 run of commit ``8ea1632``
(its record check passed 20 of 20 items). Its mutants check passed with the
note that nothing fails under the pending row ``creek_mse:mutants:all``,
which is the row's ``tool:`` reason for the release run and not a fault of a
normal run. The ECO run's record check has nothing to compare on its first
run, so it is not applicable there.

The patch
---------

The patched copy was synthesized with the 1.0 synthesis settings to 63,484
cells and 15,344 registers (1.0: 63,400 and 15,329). The cones of the
endpoints in ``eco/endpoints.txt`` hold 273 cells and 19 registers, with 7
output bits and 179 leaves, which the patch stage found by name in the 1.0
database.

.. list-table::
   :header-rows: 1

   * - Step of ``16_eco_patch`` and ``17_eco_route``
     - Result
   * - Cells added from the cones
     - 288, of them the 15 new registers
   * - Gates removed, left without loads
     - 72, listed in ``build/eco/flow/removed_cells.txt``
   * - Clocking of the new registers
     - each from the leaf net of the nearest 1.0 register of its clock,
       0.6 to 11.2 um away
   * - Scan
     - the 7 hclk registers join chain 7 (91 to 98 flops) and the 8 mc_clk
       registers chain 0 (2,708 to 2,716), each after its nearest neighbour
   * - Repair, on the new cells and joined nets alone
     - 6 cells added, no 1.0 cell resized
   * - Nets touched, nets that lost their wires
     - 474 and 173
   * - Detailed route of the unwired nets
     - 99, 11, 4 and 0 violations in four passes; 0 antenna violations
   * - Time
     - 16 s and 15 s

The frozen check held the ECO layout to the 1.0 routed database
(``build/flow/15_eco.def``), with ports, pins, pin order, outline, the place
of every start cell and the clock tree kept, apart from the changes named
under ``except``:

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Goal
     - Measured
   * - Cells added
     - 300 or fewer
     - 294
   * - Cells moved
     - 0
     - 0
   * - Cells removed
     - 80 or fewer
     - 72
   * - Cells resized
     -
     - 0
   * - Nets rerouted
     - 700 or fewer
     - 618

The frozen check counts 618 rerouted nets against the 474 that the patch
stage touched: it also counts each net whose wires changed because a
neighbouring wire moved in the detailed route. The placed cells grow from
73,903 to 74,125 (the 294 added, less the 72 removed), the wire length from
551,421 to 553,351 um and the vias from 808,873 to 811,196.

Slack before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.0, same run
     - 1.1 ECO
   * - Setup slack, SS, func
     - +41.4 ps, ``wr_ready`` into ``u_egress.port_data_q``
     - +39.9 ps, the same path
   * - Setup slack, SS, shift
     - +333.7 ps
     - +242.6 ps, ``u_regs.u_ahb.throttle_hysteresis_q[0]`` to
       ``u_regs.u_mc_regs.throttle_release_q[3]``
   * - Hold slack, FF, both modes
     - +14.2 ps
     - +14.2 ps, the same path
   * - Worst setup slack at a changed endpoint, SS, func
     - +242.0 ps (``u_lane0.drop_q``)
     - +197.8 ps, ``throttle_release_q[1]`` to ``u_lane0.rec_valid_q``
   * - Worst hold slack at a new or changed flop's pins, FF, func
     -
     - +19.3 ps, the scan input of ``u_lane0.rec_valid_q``
   * - Power at the workload, typical
     - 142.02 mW
     - 142.04 mW
   * - Static IR drop
     - 2.14%
     - 2.14%

The shift mode's worst setup path is now the release level's transfer from
hclk to mc_clk, which is bounded at 1,000 ps in both modes, as the other
register transfers are, and keeps 242.6 ps. The release level's subtraction
sits on that transfer (design review, finding E11), and the lanes compare
with a register, so their drop paths keep 197.8 ps.

An earlier build of the ECO, whose repair used the 1.0 hold margin of 10 ps,
read +8.5 ps of hold at FF from ``throttle_held_q`` to the allocator's
``ready_line`` scan input: the patch stage's estimate from placement had read
that new scan link better than the extraction of its routed wire. The ECO's
repair now holds 5 ps more margin (``flow/eco_settings.tcl``), and the worst
hold at the new and changed flops' pins is the +19.3 ps above.

Own scripts on the ECO layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - 1.0
     - 1.1 ECO
   * - mc_clk insertion and skew at SS
     - 322.2 and 58.6 ps, 13,584 sinks
     - 322.2 and 58.6 ps, 13,592 sinks
   * - Lane insertion, spread, data against clock (worst lane, SS)
     - 55.3, 2.3, 5.9 ps
     - 55.3, 2.3, 5.9 ps
   * - Idle standard-cell power against the workload's
     - 4.00% (1.120 against 27.97 mW)
     - 4.03% (1.127 against 28.00 mW)
   * - SLVT share
     - 0%
     - 0% of 74,125 cells
   * - Scan shift
     - 8 chains
     - 8 chains; chain 0 of 2,716 and chain 7 of 98 flops, both as shifted
       in
   * - Four-state reset, random-start reset
     - 15 and 16 runs pass
     - 15 and 16 runs pass

The picture ``runs/creek_mse_eco_routed.png`` (``make eco-picture``) draws the
ECO layout with the 294 added cells marked.
The added cells lie in two groups: beside the register block at the
south-west corner, where the new registers and the release level's
subtraction sit, and along the west edge between the two lanes' FIFO read
stages, where the drop decisions are rebuilt. No 1.0 cell moved.
