Testbench seed regression
=========================

Each sign-off run draws its traffic and clock phases from one default seed,
so a testbench fault that shows only with other values can pass every
sign-off. ``make seeds`` runs the twelve runs of the sign-off testbench over a
range of ``+seed`` values and fails on any seed that does not pass. This record
gives the check, its failure on a bad input, the results at commit
``132fcbc`` before the testbench was repaired, and in its last section the
results at the commit of the repaired testbench.

The check
---------

``scripts/seed_regression.py`` builds the testbench once, with the design and
bench files, the macro models and the bench settings of ``design.json``, in
the simulator's two-state mode (``VERILATE``, with the sign-off bench build's
options and ``--threads 1``). It then runs the binary once for each run and
seed, from the project root, in the sign-off order of arguments
(``+verilator+seed+1``, the seed, the run's plusargs, ``+period_ns`` of the
first clock), so registers start at zero as in the sign-off runs. The seed goes
ahead of the run's own words, because the bench takes the first match of a
plusarg.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``SEEDS_FROM``, ``SEEDS_TO``
     - 1, 120
     - the seed range
   * - ``SEEDS``
     - ``1-120``
     - the range or a list such as ``2,4-7``, in place of the two above
   * - ``SEEDS_RUNS``
     - all twelve
     - only the runs whose plusargs hold one of these words
       (``test=contention``)
   * - ``JOBS``, ``SEEDS_THREADS``
     - 4, 1
     - runs side by side, and simulation threads of each run
   * - ``SEEDS_TIMEOUT``
     - 120 s
     - wall time a run may take
   * - ``SEEDS_OUT``
     - ``build/seeds``
     - summary, one line a run in ``results.csv``, and every log

A run passes only when it exits with 0 and its last line before the
simulator's closing report is ``BENCH PASS``. It fails when it prints
``BENCH FAIL``, an ``ERROR`` line of the scoreboard or the simulator's
``%Error`` or ``%Fatal`` (which an RTL assertion gives), when it is killed by a
signal, exits with another code or prints nothing, and when it has not ended
after the time-out. It also fails when the bench does not report the seed
given, so a run that ignored ``+seed`` cannot pass as a repeat of its
default. Jobs are capped at the cores that the process may use, divided by the
threads of a run. Each failure is printed as it comes, with its first error
line, and a progress line every 10 s. The script exits with 1 when any run
fails, and with 2 when the bench cannot be built or a seed range cannot be
read, and make then stops with an error.

Seen failing on a bad input
---------------------------

The present scoreboard at seed 2 is the bad input (run record *Clock-gate
mutants at a release*, section *Contention run with other seeds*). ``make seeds
SEEDS=2 SEEDS_OUT=build/seeds_demo``, with the script as committed here
on the testbench, model and design of ``132fcbc``, failed with the script's exit
code 1::

    seeds: FAIL test=contention seed 2: [1415500] ERROR line 080000022 slot 1 holds 91200000739c, not the next record of lane 0 stream 36
    test=contention      1       0       1  2
    12 runs, 11 passed, 1 failed

The run's log holds 24 errors, as in the earlier record. Among its lines::

    [1415500] ERROR line 080000022 slot 1 holds 91200000739c, not the next record of lane 0 stream 36
    [1417500] ERROR line 080000023 slot 1 holds 952800007dd5, not the next record of lane 0 stream 37
    [8820500] ERROR line 08000001a slot 6 repeats record 912000005b4e
    [8851500] ERROR contention: 36 records missing in all
    contention: 10172 records sent, 1265 lines and 160 bursts written, 8985 mc_clk cycles, 24 errors
    BENCH FAIL

The time-out was shown failing too. With ``SEEDS=1 SEEDS_RUNS=test=workload
SEEDS_TIMEOUT=0.3`` the workload run, which takes about 0.7 s, was stopped and
reported as ``timed out after 0.3 s``, and the script exited with 1. The other
verdicts (a signal, another exit code, no output, a last line other than
``BENCH PASS``, an unreported seed) were checked on made-up outputs of the
judging function only.

Time
----

The build takes about 1 s. The 1,440 runs of seeds 1 to 120 took:

.. list-table::
   :header-rows: 1

   * - Jobs of one thread
     - Wall time
     - Run time of all runs
     - Machine load at the end (1 min, these jobs included)
   * - 1
     - 367 s
     - 367 s
     - 6.9
   * - 4
     - 104 s
     - 416 s
     - 7.2
   * - 4
     - 168 s
     - 671 s
     - 11.5
   * - 6
     - 93 s
     - 557 s
     - 13.4

Other jobs ran on the machine during every run, so the runs slow down as it
fills: four jobs gave 3.5 times the speed of one, and six jobs, at a busier
time, gave little more than four.

A run takes 0.26 s on average alone and 0.29 s beside three others. The
workload run is the longest, at 0.67 s on average and 0.89 s at most, then
the pool run at 0.57 s, so the time-out of 120 s only catches a hang.

Results at commit 132fcbc
-------------------------

``make seeds JOBS=4``, with the script on the testbench, model and design of
``132fcbc``, failed. Eleven runs passed at all 120 seeds, and
``contention`` failed at 45 of the 120. The same 45 seeds failed in every
run of the table above, all with that testbench. The summary is in ``runs/seed_regression_132fcbc.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds failed of 120
     - First error line
     - Cause
   * - ``contention``
     - 41: 2, 4 to 7, 10, 11, 20, 31, 34, 36, 39, 44 to 46, 50, 53 to 55,
       62, 65, 68, 72, 73, 76, 82, 84, 85, 92, 94, 97 to 99, 104, 105,
       110 to 114, 118
     - ``ERROR line 080000022 slot 1 holds ..., not the next record of lane
       0 stream 36`` (stream 37 and line ``080000023`` at seeds 46, 50, 72,
       76, 85 and 105)
     - the scoreboard's line matching, after ``make_fold_twin`` returned the
       prefix record as its twin
   * - ``contention``
     - 3: 77, 101, 117
     - ``ERROR stimulus: repeats back to back in bank 6 gave 5 hits in the
       model, built for 8`` (banks 5 and 2 at 101 and 117)
     - ``make_record`` put inserts meant for separate filter rows into one
       row
   * - ``contention``
     - 1: 63
     - ``ERROR stimulus: both lanes row inserts were not decided both 1 and 2
       edges apart``
     - the check of the two lanes' decision spacing depends on the clock
       phases
   * - the other eleven
     - none
     -
     -

Seeds 1 to 8 give the earlier record's result (2, 4, 5, 6 and 7 fail). Every
scoreboard failure begins between 1,407 and 1,420 ns at slot 1 of line
``0x22`` or ``0x23`` of lane 0, stream 36 or 37, which leaves the write port
ahead of an earlier line of its stream. That is the out-of-order exit that the
earlier record traced, and each such run ends with records reported missing.
The four stimulus failures each print that one error and no scoreboard error. All 45 are faults
of the testbench, which were listed as misses in the testbench's notes at that
commit and are fixed since (last section).

Seeds 121 to 1000 were run the same way, again with the testbench of
``132fcbc``, as 10,560 runs in 976 s at 4 jobs
(``runs/seed_regression_132fcbc_121_1000.txt``). The eleven other runs passed
at every seed, and ``contention`` failed at 293 of the 880 with the same three
kinds of first error line and no other: 259 in the scoreboard's line matching, 29 in
``make_record`` (seeds 151, 182, 190, 299, 322, 356, 363, 382, 406, 425, 442,
446, 482, 496, 540, 565, 606, 621, 764, 770, 798, 804, 884, 898, 901, 974,
981, 991 and 998) and 5 in the decision spacing check (seeds 237, 261, 311,
353 and 822). These seeds are the ones to watch in the repaired testbench's
run beyond 120.

Not run: the regression used the simulator's two-state build only, not the
sign-off command's Verilator build, whose result over seeds 1 to 8 the earlier
record gives and which agrees with this one there.

At the commit of the repaired testbench
---------------------------------------

The testbench was repaired in several steps: the scoreboard's line matching,
the fold twin, ``make_record`` and the two-lane spacing check (run record
*Contention scoreboard and stimulus repair*), then stimulus kept off the
clock edges and the contention flush with slow lanes (run records *AHB reset
race in the lockstep probe* and *Clock periods per domain*). Its last change
is commit ``f6b9f3c``, which also gave ``make seeds`` its ``SEEDS_PLUSARGS``.

``make seeds SEEDS=1-1000 JOBS=3`` at ``f6b9f3c`` passed: 12,000 runs, none
failed, in 1,550 s beside a release run of the sign-off command at 8 threads
(``runs/seed_regression_f6b9f3c.txt``). So every seed that failed at
``132fcbc``, the 45 below 121 and the 293 from 121 to 1000, now passes, and
no seed is left as a listed miss at the default clocks.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Seeds
     - Runs
     - Failed
   * - ``132fcbc`` (released)
     - 1 to 1000
     - 12,000
     - 338, all ``contention``
   * - ``122ae20`` (scoreboard and stimulus repair)
     - 1 to 120
     - 1,440
     - 0
   * - ``f6b9f3c`` (final)
     - 1 to 1000
     - 12,000
     - 0

With the clocks of a 1.2 GHz grade whose lanes stay at 1.0 ns
(``SEEDS_PLUSARGS="+mc_period_ns=0.833 +lane0_period_ns=1.0
+hclk_period_ns=2.0"``, seeds 1 to 200, the testbench of ``f6b9f3c``), eleven
runs passed at every seed and ``workload`` failed at all 200 with ``sustained
rate 1668.0 records per 1000 cycles, goal 1995``. That is the lanes' rate
at those clocks, not a fault (run record *Clock periods per domain*), and it
stays a listed miss of those clocks in the testbench's notes.

The summaries of ``132fcbc`` name the commit of the script on which they
ran, a development commit on top of ``132fcbc`` that is not in this history;
its testbench, model and design are those of ``132fcbc``.

The regression uses the two-state build of the simulator. The sign-off
command's Verilator build gives the same log as the simulator's four-state
build for the twelve runs at seeds 1 to 5 (run record *AHB reset race in the
lockstep probe*). The regression's build was also made with Verilator itself
in place of the simulator (``make seeds VERILATE=verilator SEEDS=1-200
JOBS=3`` at commit ``b216b78``, whose testbench is that of ``f6b9f3c``): the
2,400 runs passed, in 326 s with the build, beside a whole sign-off run.
Seeds 201 to 1000 were not run in that build.
