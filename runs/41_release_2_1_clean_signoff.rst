Clean sign-off of release 2.1
=============================

Release 2.1, the compact derivative of the 1.2 GHz grade, was made at commit
``641bab5``. A fresh clone of that commit with an empty build folder ran
``make signoff`` once with the default options (``-j 8``), on 8 of the
machine's cores. It rebuilt release 1.0, its ECO of release 1.1, the grade
and the compact derivative from the sources to GDS, ran the whole sign-off
run of each configuration and the own scripts of each, with both latency
checks. It took 93 min 39 s and ended with exit status 0 (excerpt
``runs/signoff_summary_641bab5.txt``)::

    SIGNOFF PASS creek_mse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS creek_mse-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    reports: 6 passed, 0 failed
    reports: 6 passed, 0 failed
    SIGNOFF PASS creek_mse_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    g12-reports: 6 passed, 0 failed
    latency: every lane within 9 cycles
    SIGNOFF PASS creek_mse_g12_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    g12-reports: 6 passed, 0 failed
    latency: every lane within 9 cycles

The derivative's ``record`` check compared its figures with the row of
``runs/signoff.csv`` that the run of commit ``7370371`` wrote, and passed 20
of 20 items, so it counts 29 checks where that run counted 28. ``.ci/run``
ran in another fresh clone of the same commit beside it and passed 22 of 22
steps (run table, section *CI time*).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 (ECO)
     - 2.0 (grade)
     - 2.1 (compact)
   * - Period, ns
     - 1.0
     - 1.0
     - 0.833
     - 0.833
   * - Setup slack, SS, ps
     - +41.4
     - +39.9
     - +24.5
     - +24.3
   * - Hold slack, FF, ps
     - +14.2
     - +14.2
     - +12.7
     - +13.1
   * - Die, um2
     - 35,745
     - 35,745
     - 36,480
     - 31,928
   * - Standard-cell area, um2
     - 11,776
     - 11,800
     - 12,145
     - 12,128
   * - Power, mW
     - 142.03
     - 142.06
     - 170.23
     - 170.52
   * - ``mc_clk`` insertion and skew at SS, ps
     - 322.2 and 58.6
     - 322.2 and 58.6
     - 287.4 and 17.4
     - 278.4 and 17.6
   * - Idle against workload, standard cells
     - 4.00%
     - 4.03%
     - 4.18%
     - 4.03%

Every figure equals that of the earlier runs. The six netlists and routed
DEFs of 1.0, 1.1 and 2.0 checked against the sums of the clean run of release
2.0 with ``sha256sum -c``, all OK, and the derivative's routed DEF has the
checksum of commit ``7370371`` (``ff031026...``). Its own reports (clock,
lane skew, idle power, latency) equal ``runs/compact_clock_report.txt``,
``runs/compact_lane_skew_report.txt``, ``runs/compact_idle_power.txt`` and
``runs/compact_latency.txt`` line for line.

Not run
-------

The release runs were not repeated in this clone. Those of 1.0, 1.1 and 2.0
stand in their run records, and that of 2.1 in run record *Release run of the
compact derivative*, each failing on the mutants bar alone under its ``tool:``
row. The hand-off views were not built in the clone.
