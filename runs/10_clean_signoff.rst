Clean sign-off at the frozen outline
====================================

Two ``make signoff`` runs were made, each in a fresh clone with an empty build
folder, after the outline was fixed in the flow settings, the write port was
moved beside the egress registers (run record *The wr_ready path*), the gate
testbench and the directed pool and flush cases were added, and the
random-start reset runs joined ``make reports``.

First run
---------

Commit ``e8341b5``, with ``SIGNOFF_OPTIONS="-j 8 --record"`` because the
write port had moved every timing figure. The layout, the whole sign-off run
and five of the six own scripts passed::

    SIGNOFF PASS creek_mse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    reset-random: no verdict in build/checks/reset_random/together_1.log
    reports: 5 passed, 1 failed

The random-start reset bench did not build. Its file list lacked the gate
watch file that the idle check added to the shared test class, so the
simulator stopped on undeclared names and the run printed no verdict, which
the script counts as a failure. The list was corrected (commit ``8ea1632``'s
parent), and ``make reset-random`` then passed 16 of 16 runs in 74 s.
The figures of this run were committed as ``runs/signoff.csv``.

Second run
----------

Commit ``8ea1632``, with the default options, so the record check compared
the figures with those of the first run::

    PASS  mutants      2 of 2 items passed, 1509 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS creek_mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    reports: 6 passed, 0 failed

Every figure equalled the first run's. The mutants check caught 27 of 30 over
all modules and 17 of 20 in control logic, with the gate testbench counted
(design review, section *Mutation survivors*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth whole sign-off (run record *ECO on the routed database*)
     - Clean sign-off, ``8ea1632``
   * - Verdict
     - SIGNOFF OPEN, mutants
     - SIGNOFF PASS
   * - Setup slack, SS, ps
     - +9.2
     - +41.4
   * - Hold slack, worst corner, ps
     - +13.3
     - +14.2
   * - Mutants, all / control
     - 23 of 30 / 16 of 20
     - 27 of 30 / 17 of 20
   * - Die area, um2
     - 35,745
     - 35,745 (goal 35,800 or less)
   * - Placed cells
     - 74,477
     - 73,903
   * - Cell area, um2
     - 11,834
     - 11,776
   * - Wire length, um
     - 565,680
     - 551,421
   * - Static IR drop
     - 1.94%
     - 2.14%
   * - Power at the workload, mW
     - 142.28
     - 142.02
   * - mc_clk insertion / skew, own script, ps
     - 311.6 / 59.3
     - 322.2 / 58.6
   * - Idle against workload power, own script
     - 3.93%
     - 4.00%

The IR drop rose by 0.2 points with no change to the grid, after the placement
moved with the write port. Its cause was not analysed, and it stays under the
2.5% limit.
The ECO stage found no setup path under its 10 ps margin and repaired hold
only.

Not checked here: the release bars, which the release run judges, and the
hand-off views, which ``make handoff`` builds from this layout.
