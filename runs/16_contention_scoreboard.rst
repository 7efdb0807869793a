Contention scoreboard and stimulus repair
=========================================

The sign-off testbench passed ``contention`` only with the values that its
default seed draws (run record *Clock-gate mutants at a release*, section
*Contention run with other seeds*). This record finds the causes in the
testbench, fixes them there, and adds the case that exposed the scoreboard's
fault as a directed part of the run. The design, the RTL and both layouts are
unchanged, and the testbench keeps its twelve runs, its ports-only access and
its ``BENCH PASS`` or ``BENCH FAIL`` at the end of every run.

Cause
-----

A loop over ``+seed=1`` to ``+seed=120`` with the released testbench, built
by the simulator's two-state build, showed more than the record before it:
``contention`` failed at 45 seeds, and the other eleven runs at none. At 41
of them the first error was the scoreboard's::

    [1415500] ERROR line 080000022 slot 1 holds 91200000739c, not the next record of lane 0 stream 36

``check_stream_line`` matched slot 0 of a line to the first unseen record of
that value. Two things that are legal meet there. One stream can hold one
value twice, since the copies have different histories and so different
signatures, and both are kept. A later line of a stream can leave before an
earlier one when the two are in different DRAM rows (*Creek-MSE interface*,
section *Write port and bursts*), because the earlier one can wait in a bin
that does not fill until a flush. When the early line starts with the
repeated value, it was matched to the earlier copy, and every later check of
that stream followed the wrong record. The repeated values came from
``make_fold_twin``, whose search started at ``j = -1``, which gives back the
prefix record itself. So the back-to-back repeats put one value twice into
streams 32 to 39 (the errors name streams 36 and 37), and the seed decided
whether that value began a line that left early.

The other four seeds failed the run's own stimulus checks::

    [1329500] ERROR stimulus: repeats back to back in bank 6 gave 5 hits in the model, built for 8
    [2320500] ERROR stimulus: both lanes row inserts were not decided both 1 and 2 edges apart

At seeds 77, 101 and 117, ``make_record`` was given only the bank for the
eight inserts of the back-to-back repeats, so three of them could fall into
one two-slot filter row, where the third evicts the first and the repeats
then miss. A copy that printed the rows found three inserts in one row of the
failing bank at each of these seeds (row 31 of bank 6 at seed 77). At seed
63 the inserts of both lanes, lane 1 from 0 to 5 cycles later, were decided
1, 1, 1, 1, 3 and 4 edges apart. Which spacing a delay gives depends on the
phases of the lane clocks against mc_clk, which the seed draws.

Fix
---

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``4f3021e``
     - The directed case below, added to ``contention`` before the fix, so
       that it fails with the matcher as it was.
   * - ``dc8c31a``
     - ``check_stream_line`` matches slot 0 to the unseen record of its value
       whose stream goes on with the rest of the line (``line_continues``,
       which walks the stream by the same rules as the check). Where several
       do, the earliest is taken. Where none does, the first unseen record is
       taken as before, and the walk reports the slot that differs.
   * - ``2d0733e``
     - ``make_fold_twin`` starts its search at the first bit pair, so it gives
       another address with the prefix's fold and never the prefix itself.
   * - ``44ff729``
     - The eight inserts of the back-to-back repeats ask ``make_record`` for
       rows 16i to 16i+15 of their bank, one range each.
   * - ``c5b33b8``
     - After the delays 0 to 5, the two-lane inserts are repeated with lane 1
       two and three cycles later in turn, at most 24 times, until the
       decisions were seen both 1 and 2 edges apart. Each pass takes about 100
       mc_clk cycles, in which lane 1 (0.2% fast) moves 0.2 ns against
       mc_clk, so the bound covers its phase about five times. The check
       itself is unchanged and fails the run when the bound is reached.

The line checks after slot 0, the tiling, the closing order and the counters
are unchanged, so the scoreboard is at least as strict as before.

Directed case
-------------

The case runs near the end of ``contention``, before the random traffic. A
flush empties every bin, and one-record lines on lane 1 and a second flush
bring the next metadata index to the last line of a DRAM row (32 lines in a
row). Then stream 47 of lane 0 sends 72 records, the ninth a copy of the
first. Its first line is the only line of the last bin of its row and waits
there, while the eight lines behind it fill a bin of the next row and leave
as a burst. The run checks that the first line has not left when those eight
are out, and that after the flush the line starting with the second copy
left before the line starting with the first.

At the default seed, with the matcher as it was (commit ``4f3021e``), the
simulator and its two-state build both ended in the same way::

    [5983500] ERROR line 080000200 slot 1 holds bd780000954f, not the next record of lane 0 stream 47
    [6151500] ERROR line 0800001ff slot 1 holds bd7800002f7a, not the next record of lane 0 stream 47
    contention: 10260 records sent, 1288 lines and 163 bursts written, 9713 mc_clk cycles, 22 errors
    BENCH FAIL

With the fixed matcher (commit ``dc8c31a`` and later)::

    [5883500] contention: 16 one-record lines put the next index at 31
    [6165500] contention: lines of the two copies left at 5983.5 and 6151.5 ns
    contention: 10260 records sent, 1288 lines and 163 bursts written, 9713 mc_clk cycles, 0 errors
    BENCH PASS

A copy with the fold twin fixed and the old matcher still failed the case at
the default seed and at seeds 2 and 4 (22 errors each), so the case alone
exercises the matcher, whatever the twin search gives. The case's own checks
were seen to fail on a copy with one filler line fewer, which put the first
line at index 30, in one bin with the second::

    [8011500] ERROR repeated value: 510 lines out after 2000 cycles, expected 518
    [8193500] ERROR stimulus: the line of the repeated value did not leave before the line of the first copy

A copy with the spacing bound at 1 instead of 24 failed at seed 63 with the
spacing error above. The fixed run at seed 63 saw spacing 2 in the second
extra pass::

    [2451500] contention: both lanes, lane 1 3 cycles later: decisions 2 edges apart

Results
-------

The twelve runs were run at their default seeds in the simulator (four-state,
``SIMULATE`` with ``SIMULATE_OPTIONS``) and in its two-state build, and by
the sign-off command (``signoff run signoff/creek_mse.toml -j 3 --only bench
--out build/signoff/bench``). The seed loop ran the two-state build once for
each run and seed. It is a local script, not part of the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (commit ``132fcbc``)
     - After (commit ``c5b33b8``)
   * - ``contention`` at the default seed
     - pass, 8,851 mc_clk cycles
     - pass, 9,713 mc_clk cycles, with the directed case
   * - ``contention`` at seeds 1 to 120
     - 45 fail: 41 on slot matching, 77, 101 and 117 on the row inserts, 63
       on the spacing
     - all pass, seed 63 after two extra passes
   * - ``contention`` at seeds 121 to 500
     - not run
     - all pass
   * - Other eleven runs at seeds 1 to 120
     - all pass
     - all pass
   * - Sign-off bench (the runs together within 40 s)
     - 18 of 18, runs 1.76 s, check 17.7 s
     - 18 of 18, runs 1.94 s, check 17.9 s
   * - ``bench_records_per_kcycle`` (goal at least 1,995)
     - 2,000
     - 2,000
   * - Coverage, lines and branches
     - 1,177 of 1,177, 532 of 535
     - 1,177 of 1,177, 532 of 535
   * - ``make reset-random``
     - 16 of 16 in 41 s
     - 16 of 16 in 66 s
   * - Gate bench (``+test=idle +clock_gates=39``, simulator)
     - pass, 39 gates watched, none pulsed in the idle window
     - the same

The "before" column was taken from a copy of commit ``132fcbc`` with the same
commands. Coverage came from ``signoff run signoff/creek_mse.toml -j 4 --only
coverage``, and both miss the same three branches (``batcher_store.sv:49``,
``lane_ingress.sv:111`` and ``lane_ingress.sv:208``). Timings were taken
while other jobs ran on the machine, so they vary by more than the change.

No seed from 1 to 120 fails any run, so no miss remains from this record.

Where two unseen copies of one value both go on with the rest of a line, the
matcher takes the earlier. A copy of the scoreboard that reported every line
starting with a value held twice and unseen found 362 such lines in
``contention`` at seeds 1 to 120, and none in the other runs at seeds 1 to
40. In each of them exactly one copy went on with the rest of the line, so
the rule for several was never needed.

Not run
-------

The mutants check, the gate-level simulation, the lockstep probe and the
release runs were not run with the fixed testbench. The directed case
changes the stimulus of ``contention`` and the random values after it, so
the mutants' figures can move and must be taken again. Runs at the clocks of
another speed grade were not made.
