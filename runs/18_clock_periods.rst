Clock periods per domain
========================

The testbench now takes the period of each of its four clocks from a plusarg
of its own, so that a faster mc_clk grade can run while the lanes and hclk
keep their periods. At the default clocks the twelve sign-off runs keep their
clocks and results. At two sets of clocks of a 1.2 GHz grade they show one
rate limit and two known testbench faults. The RTL is that of release 1.0
(``rtl/`` and ``model/`` are unchanged since the release commit ``95b444e``),
synthesized and timed at 1.0 GHz, so these are functional runs only. The runs
below used the testbench at commit ``ebcce31``.

Plusargs
--------

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
   * - ``+mc_period_ns``
     - ``+period_ns``, else 1.0
   * - ``+lane0_period_ns``
     - the mc_clk period
   * - ``+lane1_period_ns``
     - lane 0's times 0.998, except in the workload and idle runs
   * - ``+hclk_period_ns``
     - twice the mc_clk period

The sign-off command appends ``+period_ns`` with the first clock's period to
every run, so ``+mc_period_ns`` takes precedence over it. The random-start
reset top reads the same plusargs.

What changed
------------

Each place that timed one domain by another clock's period was moved to the
right clock, read from *Creek-MSE interface* and the specification's
*Pipeline and latency* and *Clock gating and idle power* sections.

.. list-table::
   :header-rows: 1

   * - Place
     - Before
     - Now
   * - hclk period in the runs (AHB drive delay, hresetn hold)
     - twice the mc_clk period, whatever hclk ran at
     - the hclk period
   * - Reset hold at start-up
     - 32 mc_clk cycles, taken as 16 hclk cycles
     - 16 cycles of each clock, the longest counted in mc_clk cycles
   * - Port checks at start-up
     - from the 8th mc_clk edge, taken as the 4th hclk edge
     - from the later of the two
   * - Pin-to-credit limit
     - 4.2 mc_clk cycles
     - one lane cycle to the FIFO write and 3.2 mc_clk cycles, per lane
   * - Lane traffic limits (``wait_lanes_idle``, ``wait_credits_stop``)
     - mc_clk cycles
     - stretched by the lane to mc_clk period ratio where it exceeds 1
   * - Watchdog
     - mc_clk cycles
     - cycles of the slowest clock, hclk at half its period
   * - Lane phases
     - drawn within one mc_clk cycle
     - drawn within one lane 0 cycle
   * - One-lane decision spacing in ``contention``
     - one pass of inserts 1, 2 and 3 records apart
     - repeated at 1 and 2 records apart, at most 24 times, until both
       spacings are seen
   * - Random-start sweeps across a transfer and the clear after mc_rst_n
     - 56 and 80 steps of half an mc_clk cycle
     - more steps where hclk or the lane is slower than at the defaults

The rest was already in its own domain and stays as it was. Credits are
counted on mc_clk and their rise taken one mc_clk cycle back, because
``laneN_credit`` is an mc_clk output and each mc_clk cycle with it high
returns one credit. The sender gets a credit back two mc_clk cycles after it
sees it and sends at its next lane edge. The throttle's occupancy is sampled on
mc_clk, and the scoreboard's ``occupancy_driven_by`` and ``occupancy_near``
count mc_clk cycles back from the credit. Decision spacings, flush, write port
and drain waits count mc_clk cycles, and lane resets, the 20th and 24th resume
edges and the lane clock gates count lane edges.

At the default clocks the twelve runs print the same lines as before in the
simulator, apart from the latency line, which now gives the limit of each lane
(``limit 4.2 and 4.2``). The sign-off command's bench check passed 18 of 18
items with the same figures as the release (``bench_records_per_kcycle=2000``,
``bench_workload_start_ns=2975``, ``bench_idle_start_ns=2326``), and ``make
reset-random`` passed 16 of 16 runs.

Runs
----

Each set ran with ``make bench-runs``, which adds ``+period_ns=1.0`` last as
the sign-off command does:

.. code-block:: sh

   make bench-runs BENCH_OUT=build/runs/default
   make bench-runs BENCH_OUT=build/runs/grade_a \
     BENCH_PLUSARGS="+mc_period_ns=0.833 +lane0_period_ns=0.833 +hclk_period_ns=2.0"
   make bench-runs BENCH_OUT=build/runs/grade_b \
     BENCH_PLUSARGS="+mc_period_ns=0.833 +lane0_period_ns=1.0 +hclk_period_ns=2.0"

Lane 1 takes its default, 0.2% fast except in the workload and idle runs. The
simulator rounds each half period to 1 ps, so mc_clk ran at 0.834 ns, and in
the grade clocks lane 0 at 0.834 ns and lane 1 at 0.832 ns. Every run used its
default seed.

.. list-table::
   :header-rows: 1

   * - Run
     - Default clocks
     - Grade clocks: mc_clk and lanes 0.833 ns, hclk 2.0 ns
     - Slow lanes: mc_clk 0.833 ns, lanes 1.0 ns, hclk 2.0 ns
   * - ``workload``
     - PASS, 2,000 records per 1,000 cycles, latency at most 3.59
     - PASS, 2,000, latency at most 3.60
     - FAIL, 1,668, latency at most 4.16 (limit 4.4)
   * - ``idle``
     - PASS, latency at most 3.80
     - PASS, latency at most 3.81
     - PASS, latency at most 4.20 (limit 4.4)
   * - ``contention``
     - PASS
     - FAIL, 24 errors
     - FAIL, 25 errors
   * - ``throttle``
     - PASS
     - PASS
     - PASS
   * - ``flush``
     - PASS
     - PASS
     - PASS
   * - ``ecc``
     - PASS
     - PASS
     - PASS
   * - ``pool``
     - PASS
     - PASS
     - PASS
   * - ``ahb``
     - PASS
     - PASS
     - PASS
   * - ``reset_lane``
     - PASS
     - PASS
     - PASS
   * - ``reset_mc``
     - PASS
     - PASS
     - PASS
   * - ``reset_ahb``
     - PASS
     - PASS
     - PASS
   * - ``reset_all``
     - PASS
     - PASS
     - PASS

Latencies are pin to credit in mc_clk cycles. In the throttle run the
occupancy driven two cycles before the credit explained every read near an
occupancy change at all three sets of clocks (317, 312 and 286 reads). The
sign-off command's Verilator build of the testbench, run with the same
plusargs, gave the same verdicts and first errors.

Failures and their causes
-------------------------

``workload`` with the slow lanes is a real rate limit. Each lane sends one
record a lane cycle, so both lanes deliver at most 2,000 x 0.834 / 1.0 = 1,668
records per 1,000 mc_clk cycles, which both windows measured exactly::

    workload: senders held without credit in 0 and 0 lane cycles of the window
    workload: window 1, 64 streams: 1668.0 records per 1000 cycles
    ERROR sustained rate 1668.0 records per 1000 cycles, goal 1995

The senders never waited for a credit, so the block took every record that
the lanes could send. The goal of 1,995 records per 1,000 mc_clk cycles
cannot be met by lanes at 1.0 ns under an mc_clk of 0.833 ns.

``contention`` fails at both sets of grade clocks on the scoreboard fault
that *Creek-MSE testbench*, section *Known misses*, listed for seeds 2 and 4
to 7 when this change began. The back-to-back repeats put one value twice into streams 32 to 39, and at
these clocks a later line of each of those streams leaves before an earlier
one. ``check_stream_line`` matches its first slot to the earlier record of
that value::

    ERROR line 080000022 slot 1 holds 912000007e17, not the next record of lane 0 stream 36
    ERROR line 08000001a slot 6 repeats record 9120000050f3

This is the testbench's fault, not a clock assumption, and its fix is being
made apart from this change. With the slow lanes the run also fails its
two-lane spacing check. Lane 1 at 0 to 5 of its cycles behind lane 0 gave
decisions 1, 1, 1, 3, 4 and 6 edges apart, and 2 was never seen::

    contention: both lanes, lane 1 3 cycles later: decisions 3 edges apart
    ERROR stimulus: both lanes row inserts were not decided both 1 and 2 edges apart

That check depends on the clock phases, as at seed 63, and its fix (repeating
the inserts until both spacings are seen) is part of the same separate change.

Before the one-lane repeat was added, the slow lanes also failed the one-lane
spacing check. Inserts one, two and three records apart were read 1, 3 and 4
edges apart, because a lane at 1.0 ns spaces its records by 1.2 mc_clk
cycles. The repeat saw 2 edges at its first round (one record apart). Its
bound still fails the run. With lane 0 at 2.0 ns, where one lane can never be
read on consecutive edges, the run stopped after 24 rounds with ``ERROR
stimulus: one lane row inserts were not decided both 1 and 2 edges apart``.

As a trial, these changes were merged in a scratch folder with the
scoreboard and two-lane spacing repair, at its commits ``c5b33b8`` and later
``90289af``. Neither merge had a conflict. In both the twelve runs
passed at the default and the grade clocks, and with the slow lanes every run
but ``workload`` (1,668) passed. The two-lane repeat saw 2 edges at its first
round. ``make reset-random`` passed 16 of 16 runs on the second merge. The
trial merges were not committed, and the runs were repeated on the merged
testbench (section *At the final testbench*).

Random-start reset runs
-----------------------

``make reset-random`` with ``RANDOM_PLUSARGS`` set to each set's plusargs ran
the 16 runs (four cases, two-state seeds 1 to 4) at both sets of grade
clocks. It is not part of the sign-off bench.

.. list-table::
   :header-rows: 1

   * - Clocks
     - Passed
     - Failed
   * - Default
     - 16
     - 0
   * - Grade clocks
     - 13
     - ``transfer`` seed 4, ``clear`` seeds 2 and 4
   * - Slow lanes
     - 15
     - ``transfer`` seed 4

Each failure is the landing check alone, with no other error in the run::

    ERROR sweep never asserted lane0_rst_n in transfer phase release seen
    ERROR sweep never asserted lane1_rst_n in clear1 phase request/arm

Those two phases last less than a cycle and are met only once or twice in a
sweep even at the default clocks. There the phase of mc_clk against hclk and
lane 0 is fixed, and at other clocks it moves from one step to the next, so
a sweep of half-cycle steps can miss them. This is a limit of the sweep, not
a fault of the design.

Repeated sweeps
~~~~~~~~~~~~~~~

The sweeps now repeat (commit ``767e9b8``). A sweep that has not met every
phase of its handshake runs again with each step shifted by part of a step,
first 1/2 and then 1/4, 3/4, 1/8 and so on, so that each pass falls between
the earlier ones. The run prints each further pass with the phases still
missing, and after eight passes a phase that was never met fails the run as
before. The landing check and its phases are unchanged. The same ``make
reset-random`` runs, with ``CHECK_DIR=build/checks_default``,
``build/checks_grade_a`` and ``build/checks_grade_b``, gave:

.. list-table::
   :header-rows: 1

   * - Clocks
     - Before (commit ``85ddcc3``)
     - After
   * - Default
     - 16 of 16
     - 16 of 16, every sweep in one pass
   * - Grade clocks
     - 13 of 16, ``transfer`` seed 4, ``clear`` seeds 2 and 4 failed
     - 16 of 16, those three with a second pass
   * - Slow lanes
     - 15 of 16, ``transfer`` seed 4 failed
     - 16 of 16, that one with a second pass

The second passes met the missing phases::

    [43293500] transfer: lane0_rst_n in transfer: pass 2 of at most 8, steps shifted by 0.500 of a step, not yet met: release seen
    [162039945] clear: lane1_rst_n in clear1: pass 2 of at most 8, steps shifted by 0.500 of a step, not yet met: request/arm

The transfer and clear runs were also run at two-state seeds 1 to 16 for each
set of clocks, 32 runs a set, and all passed. At the default clocks no sweep
took a second pass. The grade clocks took a second pass in 7 runs and a third
in one (``clear`` seed 11, ``request/arm``), and the slow lanes took a second
pass in 3 runs. The phases that took more passes were ``release seen``,
``release sent`` and ``request seen`` of the transfer and ``request/arm`` of
the clear after mc_rst_n.

With the bound set to one pass in a copy of the runs outside the repository,
the grade clocks failed as before, so the check still fails a sweep that
misses a phase.

Gate bench and what was not run
-------------------------------

The gate bench (``+test=idle +clock_gates=39`` with
``tests/gates/creek_mse_gate_bind.sv``) passed in the simulator at the default
clocks and at both sets of grade clocks, with 39 gates watched and none pulsing
in the idle window. No seed other than each run's own was run at the grade
clocks.

Contention with slow lanes
--------------------------

With mc_clk at 0.833 ns, the lanes at 1.0 ns (lane 1 0.2% fast) and hclk at
2.0 ns, ``contention`` of commit ``256780c`` failed at 10 of ``+seed=1`` to
``+seed=40`` (4, 6, 22, 26, 28, 29, 31, 32, 36 and 40) in the simulator. At
seed 4 the first errors were::

    [5171217] ERROR line 080000016 mixes paired records with slot 7 = 1a3000001901
    [5172885] ERROR line 080000012 mixes paired records with slot 1 = 18300001100a
    [5191500] ERROR before the repeated value: record 18300001100a of lane 0 stream 6 read at 2738440 not written out

The design does what *Creek-MSE interface* asks. The second part of the run
sends 32 identical pairs into bank 4, 16 on stream 6 and 16 on stream 7, and
unlike the first part it did not flush after them. Which lane keeps each pair
is free (section *Signature and duplicate filter*), and the kept copy takes
the next slot of the open line of its own lane's stream (section *Lines and
slots*). At the default clocks lane 1 kept all 32 pairs at seeds 4 and 6, so
both streams left two full lines. With the lanes slower than mc_clk the two
copies are no longer read at a fixed offset, and the lane that keeps a pair
changes within the 16 pairs of a stream. A partial line of pairs then stays
open, and the next records of that lane's stream 6 or 7, sent much later,
fill it. ``check_pair_line`` requires a line that starts with a pair to hold
pairs only, so it failed, and the records it left unmarked were reported
missing at every later check.

A local copy of the testbench that printed the slot writes of streams 6 and
7 inside the design (not committed, because the bench must stay at the
ports) showed at seed 4 that lane 0 kept the first pair of stream 6 and lane
1 the other 15 and all of stream 7::

    [550857] DBGSLOT lane 0 line 28 slot 0 record 183000001a7f
    [554193] DBGSLOT lane 1 line 32 slot 0 record 18300000246c
    [600897] DBGSLOT lane 1 line 36 slot 6 record 183000010a85
    [2743443] DBGSLOT lane 0 line 28 slot 1 record 18300001100a
    [2743443] DBGSLOT lane 1 line 36 slot 7 record 1a3000001901

Every line held records of one lane and one stream, in their order, so no
records of two lanes were mixed. At seed 6 the split was the other way round,
one pair of stream 6 on lane 1 and the rest on lane 0. Commit ``73d8e46``
flushes after the pairs in one bank, as after the first part, which closes
the partial lines of pairs and checks that exactly one copy of each pair was
written.

With that flush, seeds 1 to 40 passed, but seeds 89, 91 and 94 of 41 to 200
failed on a second fault::

    [5864271] ERROR line 08000003f slot 5 repeats record 40800000af0f
    [9581409] ERROR contention: lane 0 stream 16 line at 080000043 starts at record 21, expected 16

Lane 0 stream 16, used by the repeated one-lane row inserts, holds
``40800000af0f`` at its records 21 and 24. Record 24 was its last, and its
one-record line ``080000043`` left with the next flush, ahead of the full
line of records 16 to 23 at ``08000003f``, which waited in the bin of another
DRAM row. The matcher gave the one-record line the earlier copy, record 21,
although no flush lies between records 21 and 22, which the tiling check
requires of a short line. Commit ``3cd07e1`` applies that rule when slot 0 is
matched, so a short line takes only a copy that a flush can end. A copy that
the rule rejects would have failed the tiling check at the next drain, so no
check is loosened. Before the flush these seeds failed on the pairs and
showed no such error. The flush moves the later phases in time, and that can
decide which of the two lines leaves first.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (commit ``256780c``)
     - After (commit ``3cd07e1``)
   * - ``contention``, slow lanes, seeds 1 to 40, simulator
     - 10 fail
     - all pass
   * - ``contention``, slow lanes, seeds 41 to 200, simulator
     - not run (89, 91 and 94 failed at ``73d8e46``)
     - all pass
   * - ``contention``, slow lanes, seeds 1 to 120, two-state build
     - not run
     - all pass
   * - ``contention``, mc_clk and lanes at 0.833 ns, seeds 1 to 120, simulator
     - not run
     - all pass
   * - ``contention``, default clocks, seeds 1 to 120, simulator
     - not run
     - all pass
   * - ``make seeds SEEDS=1-120 JOBS=3``, default clocks
     - not run
     - 1,440 of 1,440
   * - ``make bench-runs``, default clocks
     - not run
     - 12 of 12
   * - ``make bench-runs``, slow lanes, ``+seed=4``
     - not run
     - 11 of 12, ``workload`` at 1,668 as above
   * - Sign-off bench (``--only bench``)
     - not run
     - 18 of 18, ``bench_records_per_kcycle=2000``
   * - ``make eco-source``
     - not run
     - the four patches apply

The sign-off bench gave the release figures (``bench_workload_start_ns=2975``,
``bench_idle_start_ns=2326``). The random-start reset runs, the gate bench,
coverage, the mutants and the ECO's own bench were not run. The added flush
changes the stimulus of ``contention`` after the pairs, so the mutants'
figures for it can move and must be taken again.

At the final testbench
----------------------

The two grade clock sets were run again on the final testbench, whose last
change is commit ``f6b9f3c`` (its ``tb/``, ``tests/`` and ``model/`` equal
those of ``47161a3``, where the twelve runs were taken), with the RTL of
release 1.0:

.. list-table::
   :header-rows: 1

   * - Clocks (mc_clk, lane 0, hclk in ns)
     - ``make bench-runs``
     - ``make reset-random``
   * - 1.0, 1.0, 2.0 (default)
     - 12 of 12, 2,000 records per 1,000 cycles
     - 16 of 16
   * - 0.833, 0.833, 2.0
     - 12 of 12, 2,000
     - 16 of 16
   * - 0.833, 1.0, 2.0
     - 11 of 12, ``workload`` at 1,668 (the lanes' rate)
     - 16 of 16

``make seeds`` at the third set over seeds 1 to 200 gave the same picture:
eleven runs passed at every seed and ``workload`` failed at every seed at
1,668 (run record *Testbench seed regression*). The normal sign-off function
checks at ``f6b9f3c`` pass for both releases, with the mutants' figures
unchanged (run record *Release runs with the repaired testbench*).
