Clean sign-off of release 2.0
=============================

Release 2.0, the 1.2 GHz grade, was made at commit ``d97b4b1``. A fresh clone
of that commit with an empty build folder ran ``make signoff`` once with the
default options (``-j 8``). It rebuilt release 1.0, its ECO of release 1.1
and the grade from the sources to GDS, ran the whole sign-off run of each
configuration and the own scripts of each, with the grade's latency check.
It took 83 min 13 s and ended with exit status 0 (excerpt
``runs/signoff_summary_d97b4b1.txt``)::

    SIGNOFF PASS creek_mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS creek_mse-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    reports: 6 passed, 0 failed
    reports: 6 passed, 0 failed
    SIGNOFF PASS creek_mse_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    g12-reports: 6 passed, 0 failed
    latency: every lane within 9 cycles

The commit before it, ``5f18518``, had been meant as the release commit. Its
CI run failed the grade's floorplan check, which read release 1.0's die-area
limit once the grade's outline was fixed (run record *Closure of the grade at
the fixed outline*, section *Floorplan check*). The clean run of that commit
was stopped in release 1.0's sign-off run, and the check was mended first.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 (ECO)
     - 2.0 (grade)
   * - Period, ns
     - 1.0
     - 1.0
     - 0.833
   * - Setup slack, SS, ps
     - +41.4
     - +39.9
     - +24.5
   * - Hold slack, ps
     - +14.2
     - +14.2
     - +12.7
   * - Power over the workload, sign-off, mW
     - 142.03
     - 142.06
     - 170.23
   * - Die area, um2
     - 35,745
     - 35,745
     - 36,480 (goal at most 36,500)
   * - Synthesized cells
     - 63,382
     - 63,466
     - 66,771
   * - Testbench rate, records per 1,000 mc_clk cycles
     - 2,000
     - 2,000
     - 2,000
   * - Mutants caught, all and control logic (normal run, gate testbench
       counted)
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 26 of 30, 15 of 20
   * - Netlist simulation
     - 24 of 24
     - 24 of 24
     - 24 of 24

Each routed DEF (``15_eco`` of 1.0 and of the grade, ``17_eco_route`` of the
ECO) is byte-identical to the one in the working build folder, so the grade's
layout is the first full pass's and the closure run's. Every figure of the
grade equals the closure run's at commit ``19ca57d``, and its own reports
(clock report, lane skew, idle power, latency) equal ``runs/g12_clock_report.txt``,
``runs/g12_lane_skew_report.txt``, ``runs/g12_idle_power.txt`` and
``runs/g12_latency.txt`` line for line: mc_clk insertion 287.4 ps and skew
17.4 ps at SS, lane capture insertion at most 62.9 ps with 2.5 ps of spread
and 13.5 ps of data against clock, idle standard-cell power 4.18% of the
workload's, 0% SLVT, all eight chains shifted, 15 four-state runs at the
grade's clocks and 16 random-start runs passed, and a worst pin-to-decision
latency of 8.09 cycles. The grade's IR drop is 1.77% on VSS and 1.42% on VDD.

Each configuration's mutants row in ``signoff/pending`` starts with
``tool:``, and in these normal runs the command notes that nothing fails under
it, as it does for 1.0 and 1.1. The release run of the grade is in run record
*Release run of the 1.2 GHz grade*.

CI at the same commit, in another fresh clone beside this run, passed 16 of
16 steps in 10 min 48 s (run table, section *CI time*).

Not run here: the release run of each configuration (made at commit
``19ca57d`` for the grade and earlier for 1.0 and 1.1), ``make handoff`` and
``make g12-handoff`` (run record *Hand-off views of the grade against the
routed design*), the seed regressions and the lockstep probes.
