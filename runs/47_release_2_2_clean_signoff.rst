Clean sign-off of release 2.2
=============================

Release 2.2, the compact derivative with spare islands, was made at commit
``cf027b8``. A fresh clone of that commit with an empty build folder ran
``make signoff`` once with the default options (``-j 8``), on 8 of the
machine's cores, with no other run on the machine. It rebuilt release 1.0,
its ECO of release 1.1, the grade, the compact derivative and 2.2 from the
sources to GDS, ran the whole sign-off run of each configuration and the own
scripts of each, with both latency checks and the spare checks, and compared
the rebuilt releases with their release files. It took 120 min 33 s
(7,233 s) and ended with exit status 0 (excerpt
``runs/signoff_summary_cf027b8.txt``)::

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
    SIGNOFF PASS creek_mse_g12_spares: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    g12-reports: 6 passed, 0 failed
    latency: every lane within 9 cycles
    check: floorplan and scan targets met
    cells: 7_1_spares placed 1512 cells in 63 spare islands (1386 spare cells and 126 spare tie cells), and every later stage to 15_eco keeps them as placed
    release: 8 files against runs/release_files.sha256
    check: 0 differences from runs/spares_release_sums.txt

The ``record`` check of 2.2 compared its figures with the row of
``runs/signoff.csv`` that the run of commit ``dd7a457`` wrote, and passed, so
it counts 29 checks where that run counted 28.

Release files
-------------

The netlists and routed DEFs of 1.0, 1.1, 2.0 and 2.1 matched
``runs/release_files.sha256``, all eight OK. 2.2's routed DEF has the
checksum of its release sums (``2200e913...``), and each of the 42 layers of
its GDS the recorded digest, although the GDS file differs in its stream
date. From this commit on, a change that moves the base of 2.2 fails
``make signoff``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 (ECO)
     - 2.0 (grade)
     - 2.1 (compact)
     - 2.2 (spares)
   * - Setup slack at SS, ps
     - +41.4
     - +39.9
     - +24.5
     - +24.3
     - +23.9
   * - Hold slack at FF, ps
     - +14.2
     - +14.2
     - +12.7
     - +13.1
     - +13.1
   * - Power over the workload, mW
     - 142.03
     - 142.06
     - 170.23
     - 170.52
     - 170.55
   * - Standard-cell area, um2
     - 11,776
     - 11,800
     - 12,145
     - 12,128
     - 12,287

Every figure of 2.2 equals that of the build and sign-off run of commit
``dd7a457`` (run record *Spare islands and closure of release 2.2*), and its
own reports (``clock_report.txt``, ``idle_power.txt``, ``latency.txt``) equal
those of that build line for line. They stand in ``runs/spares_clock_report.txt``,
``runs/spares_lane_skew_report.txt``, ``runs/spares_idle_power.txt`` and
``runs/spares_latency.txt``. The figures of 1.0 to 2.1 are those of the clean
run of commit ``641bab5``.

Not run
-------

The release runs were not repeated in this clone. That of 2.2 stands in run
record *Release run and hand-off views of release 2.2*, failing on the
mutants bar alone under its ``tool:`` row, and those of the earlier releases
in their records. The hand-off views were not built in the clone.
