Clean sign-off of releases 1.0.1 to 2.2.1
==========================================

Releases 1.0.1 to 2.2.1 carry the register flags and the lane clear (run
record *Register flags and the lane clear*). Commit ``9835da5`` holds their
RTL, constraints, flow and sign-off configurations as at commit ``040f409``,
with one change of tests only: the release 1.1 test patch
(``eco/tests.patch``) and the two checks of the register unit bench that it
rewrites now expect the region kept after ``hresetn``, as the interface's
section *Resets* gives.

A fresh clone of commit ``9835da5`` with an empty build folder ran ``make
signoff`` once with the default options (``-j 8``). It rebuilt 1.0.1, the
ECO of 1.1.1, 2.0.1, 2.1.1 and 2.2.1 from the sources to GDS, ran the whole
sign-off run of each configuration and the own scripts of each, with the
latency, floorplan and spare checks, and compared the rebuilt releases with
their release files. Beside it, the release runs of 2.2.1 and 1.0.1 ran one
after the other at ``-j 3`` on the release build (below). The clean run
took 5 h 24 min (323 min 41 s), beside the release runs and then CI, and ended with exit status 0 (excerpt
``runs/signoff_summary_9835da5.txt``)::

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

Release files
-------------

All eight netlists and routed DEFs of 1.0.1 to 2.1.1 matched
``runs/release_files.sha256`` (OK), and 2.2.1's routed DEF and each of the
42 layers of its GDS matched ``runs/spares_release_sums.txt`` (0
differences). The layouts are those of the release build of commit
``040f409``, whose pictures stand in ``runs/``.

Figures
-------

Every figure equals that of run record *Register flags and the lane
clear*, where 2.2.1's came from its whole run on the release build. The
``record`` check passed in each configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1.1 (ECO)
     - 2.0.1 (grade)
     - 2.1.1 (compact)
     - 2.2.1 (spares)
   * - Verdict, checks
     - PASS, 29
     - PASS, 30
     - PASS, 29
     - PASS, 29
     - PASS, 29
   * - Setup slack at SS, ps
     - +36.9
     - +37.8
     - +25.6
     - +24.1
     - +24.5
   * - Hold slack at FF, ps
     - +13.9
     - +13.2
     - +12.5
     - +12.3
     - +12.7
   * - Power over the workload, mW
     - 142.08
     - 142.11
     - 170.42
     - 170.21
     - 170.19
   * - Static IR drop
     - 2.07%
     - 2.07%
     - 1.77%
     - 1.52%
     - 1.52%
   * - Placed cells
     - 73,468
     - 73,673
     - 76,483
     - 75,939
     - 77,516
   * - Idle standard-cell power against the workload's
     - 4.17%
     - 4.20%
     - 3.87%
     - 4.29% (1.46 against 33.97 mW)
     - 4.14% (1.41 against 33.94 mW; spares 0.002 mW)
   * - Own reports (clock, idle power, SLVT share, scan, resets)
     - 6 passed
     - 6 passed
     - 6 passed
     - 6 passed
     - 6 passed; floorplan check met, worst spare reach 24.19 um
   * - Routed latency, worst lane, cycles
     - not measured
     - not measured
     - 8.08
     - 8.07
     - 8.08
   * - Mutants caught with the gate testbench, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20

The ECO of 1.1.1 added 283 cells, moved none, removed 78 and rerouted 619
nets, and its frozen check found no change outside them. 2.1.1's own
reports, which had not ended in the earlier run, give an SLVT share of 0%,
eight scan chains shifting their length, 15 four-state reset runs and 16
random-start runs with no control output unknown, mc_clk insertion 294.2 ps
and skew 23.2 ps at SS.

Release runs
------------

The release build of commit ``040f409``, in its own clone at commit
``9835da5``, holds the files whose checksums ``runs/release_files.sha256``
and ``runs/spares_release_sums.txt`` give: its eight netlists and DEFs
checked OK against the first, and 2.2.1's routed DEF has the checksum of the
second. ``signoff run CONFIG --release -j 3`` ran on it for 2.2.1 and then
for 1.0.1, with each run's out-of-memory score raised so that a shortage
would end it and not the clean run (excerpt
``runs/release_runs_summary_9835da5.txt``).

.. list-table::
   :header-rows: 1

   * - Release run
     - Verdict
     - Mutants by the sign-off testbench alone, all and control
     - Time
   * - 2.2.1
     - SIGNOFF FAIL, 28 passed, failed: mutants
     - 24 of 30 (bar 26), 14 of 20 (bar 14)
     - 100 min
   * - 1.0.1
     - SIGNOFF FAIL, 28 passed, failed: mutants
     - 23 of 30 (bar 26), 15 of 20 (bar 14)
     - 109 min

Each failed on the mutants bar over all modules alone. The survivors are
those that the ``tool:`` rows of ``signoff/pending`` name: in 2.2.1's draw
M0, M6, M10, M12 and the clock-gate enable mutants M23 and M26, in 1.0.1's
M0, M6, M10, M11 and the clock-gate enable mutants M22, M26 and M27. Their
figures equal the normal runs' (setup +24.5 and +36.9 ps, hold +12.7 and
+13.9 ps). The rows now cite these runs. The release runs of 1.1.1, 2.0.1
and 2.1.1 were not repeated; their counts come from the clean run's mutant
tables (23, 24 and 24 of 30 by the sign-off testbench alone).

Unit benches
------------

``make unit-benches`` at commit ``9835da5``: 56 runs, 56 ended as expected,
the register bench passing in its own form and in its release 1.1 form. The
register bench on the units of commit ``47d0df8`` (before the register
flags) fails at both corrected checks::

    ERROR after the first write following hresetn: mc side holds level 0 shift 0 base 000000000 size 24
    ERROR after hresetn during transfer 0: mc side holds level 51 shift 2 base 000000000 size 24

Not run
-------

- The release runs of 1.1.1, 2.0.1 and 2.1.1 (above).
- The hand-off views of 1.0.1 to 2.2.1 were not built or compared with their
  layouts.
- The metal-only ECO trial was not run; it runs at commit ``cf027b8`` only,
  since its change file names nets of 2.2's layout.
