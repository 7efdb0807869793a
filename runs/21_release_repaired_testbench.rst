Release runs with the repaired testbench
========================================

The testbench of both releases was repaired (run records *Contention
scoreboard and stimulus repair*, *Clock periods per domain* and *AHB reset
race in the lockstep probe*), so the function figures of 1.0 and 1.1 were
taken again with it, and both release runs were repeated. The design, the
flow and both layouts stayed as released.

Layouts
-------

The machine was new, so ``make gds`` and ``make eco-gds`` rebuilt both
layouts from an empty build folder at commit ``132fcbc``, whose RTL, flow,
constraints and synthesis script are those of the releases. The sign-off
timing check on the rebuilt 1.0 layout (``--only slack,electrical``) gave
``setup_slack_ns=0.041416`` and ``hold_slack_ns=0.014183``, the recorded
figures to the last digit. The later commits change only the testbench, the
scripts and the records, and ``make gds eco-gds`` at ``f6b9f3c`` found
nothing to rebuild.

Normal runs of the function checks
----------------------------------

At commit ``f6b9f3c``, the last change of the testbench, each configuration
ran ``--only mutants,bench,coverage,gatesim`` at 4 threads with its own
``--out`` (731 s for 1.0 and 871 s for 1.1, beside a release run). All four
checks passed in both:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
     - Before the repair (``02f4f5b``)
   * - Mutants with the gate testbench, all and control logic
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - the same
   * - Mutants by the sign-off testbench alone
     - 24 of 30, 16 of 20
     - 24 of 30, 16 of 20
     - the same
   * - Coverage, lines and branches
     - 1,177 of 1,177, 532 of 535
     - 1,187 of 1,187, 536 of 539
     - the same
   * - Testbench and netlist simulation
     - 18 of 18, 24 of 24
     - 18 of 18, 24 of 24
     - the same

The draw is the same, and so are the survivors: M0, M6 and M10 over all
modules and M91, M95 and M97 in control logic, and at a release also the
clock-gate enable mutants M22, M26, M27 and M104 (M23, M26, M27 and M105 in
the draw of 1.1). So the repaired testbench catches no mutant that the old one
missed, and the ``tool:`` rows stay as they are. Each normal run gave the note
that nothing fails under its pending row.

Only the workload window moved: it now starts at 2,971 ns and ends at
23,971 ns, 4 ns earlier than before, at the same 2,000 records per
1,000 mc_clk cycles. ``--only bench --record`` wrote the new figures of both
configurations to ``runs/signoff.csv`` (commit ``4d09be9``).

Release runs
------------

Both release runs ran in this clone beside the lock, one after the other at
8 threads, on the rebuilt layouts.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Time
     - Verdict
     - Mutants at the release
   * - ``creek_mse``
     - ``f6b9f3c``
     - 1,260 s
     - SIGNOFF FAIL, 28 passed, failed: mutants
     - 24 of 30 (bar 26), 16 of 20 in control logic, listed as open under
       ``creek_mse:mutants:all``
   * - ``creek_mse-eco1``
     - ``4d09be9``
     - 1,464 s
     - SIGNOFF FAIL, 29 passed, failed: mutants
     - the same figures, open under ``creek_mse-eco1:mutants:all``

Each run listed the failed item with its row's reason, and every other check
passed, among them the record check (20 of 20) and, for 1.1, the frozen check
(7 of 7) and the goals (6 of 6). These are the verdicts of the release runs at
``02f4f5b``, with the same counts, so the rows' reason still holds and the
rows stay. The excerpt of each run's verdict lines::

    FAIL  mutants      1 of 2 items passed, 1223 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent); ... [open: tool: at a release the mutants bar counts only the sign-off testbench, 24 of 30 (bar 26); ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL creek_mse (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 190 s
    FAIL  mutants      1 of 2 items passed, 1430 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL creek_mse-eco1 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

The release run of 1.0 ran at ``f6b9f3c``, before the bench figures were
recorded, so its record check compared the workload window with the old
figures (4 ns apart, well inside the check's 2%) and passed 20 of 20. The run
of 1.1 ran at ``4d09be9`` with the new figures.

Lockstep probe with the repaired testbench
------------------------------------------

The probe ran the mutants of the 1.0 draw from the normal run above beside
the RTL, in every run of the repaired testbench at its default seeds and at
``+seed=2`` and ``+seed=63``, two seeds that failed before the repair, from
two starts each (``make mutant-lockstep LOCKSTEP_SEEDS=2,63``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs
     - Port differences
     - Gated clock edges differing
   * - Unmutated control
     - 72
     - none
     - none
   * - M3 (caught)
     - 72
     - 72 (``hrdata``, lane credits, ``wr_cmd``, ``wr_data``, ``wr_valid``)
     - 72, every gate
   * - M22, M104
     - 72 each
     - none
     - 72 (``u_cg_stream1``)
   * - M26, M27
     - 72 each
     - none
     - 72 (``u_cg_regs``)

The control agrees with the RTL at the new seeds, so the probe works with the
repaired testbench, and the clock-gate mutants still change no port. The
draw of 1.1 was not run through the probe again.

Whole normal run
----------------

A clean ``make signoff`` at commit ``b216b78`` (the testbench of
``f6b9f3c``) removed the build, rebuilt both layouts, ran the whole sign-off
run of each configuration and both sets of own scripts, in 3,002 s at
8 threads, with the seed regression in Verilator beside it on 3 cores:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Own scripts
   * - ``creek_mse``
     - SIGNOFF PASS, 29 passed, record 20 of 20
     - 6 of 6
   * - ``creek_mse-eco1``
     - SIGNOFF PASS, 30 passed, frozen 7 of 7, goals 6 of 6, record 20 of 20
     - 6 of 6

Every recorded figure came again within rounding but power, 142.03 mW
against the recorded 142.02 mW for 1.0 (142.06 against 142.05 for 1.1), whose
activity window is the workload window that moved 4 ns. The own scripts gave
the recorded clock figures (mc_clk insertion 322.2 ps and skew 58.6 ps at
SS). The verdict lines are in ``runs/signoff_summary_b216b78.txt``.
