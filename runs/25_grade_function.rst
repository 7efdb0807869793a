Function of the 1.2 GHz grade
=============================

The grade is the release 1.1 source with the define ``CREEK_MSE_G12``, run at
0.833 ns on mc_clk and both lanes and at 2.0 ns on hclk. Its function was
judged by the function checks of the sign-off configuration
``creek_mse_g12``, by the unit benches of the retimed units with and without
the define, by the seed regression at the grade's clocks and by the
random-start resets. Every run passed. At a release the mutants bar would not
be met, as in both releases (section *Not checked*).

Commit and sources
------------------

The unit benches, the seed regression, the random-start resets and the netlist
simulation ran at commit ``a3300c1``, and the next commit, ``27fca3a``, changes
only layout scripts. The RTL, the benches, the model, the ECO
patches, the description of release 1.0, the sign-off configurations and the
constraints had no local change. The patches apply to the committed sources
and give the copy in ``build/eco/src`` byte for byte. The Makefile and
``scripts/seed_regression.py`` held the changes of this record, and the other
local changes were to layout scripts that none of these runs reads, which is
why the seed summary reads "with local changes".

The sign-off run of lock, design, bench, coverage and mutants was made before
commits ``dccd981``, ``d031d0e`` and ``a3300c1``, which add the grade's
constraints, make steps, configuration and specification but change no RTL,
bench or model. Its report lists
the checksums of its 47 inputs (RTL, benches, model, the grade's description,
the synthesized netlist and the layout), and each equals the file at
``a3300c1``.

Sign-off function checks
------------------------

The last column gives release 1.1's normal run at the repaired testbench
(run record *Release runs with the repaired testbench*), which did not run
lock and design.

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Result
     - Release 1.1, normal run
   * - Lock and design
     - 3 of 3, 14 of 14
     - pass
     -
   * - Bench
     - 18 of 18
     - the twelve runs pass, 2,000 records per 1,000 mc_clk cycles
     - 18 of 18, 2,000
   * - Coverage, lines and branches
     - 3 of 3
     - 1,341 of 1,341, 617 of 619
     - 1,187 of 1,187, 536 of 539
   * - Mutants, all and control logic
     - 2 of 2
     - 26 of 30, 15 of 20
     - 27 of 30, 17 of 20
   * - Mutants by the sign-off bench alone
     -
     - 24 of 30, 15 of 20
     - 24 of 30, 16 of 20
   * - Netlist simulation
     - 24 of 24
     - the twelve runs pass on the synthesized and the final netlist, each
       from three random starts and from all ones
     - 24 of 24

The bench applied 0.834 ns to mc_clk and the lanes (0.832 ns too on lane 1)
and 2.0 ns to hclk. The workload window ran from 2,507 to 20,021 ns and the
idle window from 1,969 to 6,139 ns. The two branches left uncovered are the
``else`` arms at lines 115 and 212 of ``lane_ingress.sv``, released logic that
release 1.1 leaves uncovered as well. The extra bench, the idle run with the
clock gate watch, adds M23 and M26 over all modules, both of which hold a
clock gate open. The netlist simulation (``signoff run
signoff/creek_mse_g12.toml -j 4 --only gatesim``) took 476 s::

    PASS  gatesim      24 of 24 items passed, 476 s

Survivors
---------

Four mutants survive over all modules and five in control logic. Six of them
are in released logic and are the survivors of both releases' draws (M0, M6,
M10, M91, M95 and M97 there). The other three are in the grade's new logic,
and a unit bench catches each of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Line of the 1.1 sources
     - Change
     - Logic
     - Caught by
   * - M0
     - ``batcher_intake.sv:62``
     - bit 1 of a constant inverted in ``5'(k) < region_size``
     - released
     -
   * - M6
     - ``coalescer_slot_queue.sv:98``
     - bit 2 of ``entry_line[0]`` stuck at 1 in ``holds_line`` of lane 0
     - released
     -
   * - M10
     - ``coalescer_write_buffer.sv:70``
     - ``entry_valid[0]`` of bank 7 inverted in ``holds_line``
     - released
     -
   * - M11
     - ``coalescer_close_queue.sv:74``
     - ``release_load`` stuck at 1 as the load condition of ``release_line``
     - grade
     - coalescer bench
   * - M93
     - ``line_allocator.sv:141``
     - ``append[0]`` stuck at 1 in ``ready_next``
     - released
     -
   * - M96
     - ``coalescer_close_queue.sv:124``
     - ``close_take[1]`` stuck at 1 in the queue entry write
     - released
     -
   * - M99
     - ``coalescer.sv:336``
     - ``buffer_count[b] == 3'd0`` stuck at 1 in ``buffers_empty``
     - released
     -
   * - M103
     - ``ctrl_counters.sv:63``
     - the reset condition of ``snapshot_q`` stuck at 1
     - grade
     - register bench
   * - M106
     - ``coalescer_close_queue.sv:68``
     - ``release_line == 2'b00`` stuck at 1 in ``release_load``
     - grade
     - coalescer bench

Each of the three was made by hand in a copy of its file from
``build/eco/src``, and the unit bench ran on that copy with the other files of
the 1.1 sources, with and without the define. M11 and M106 both leave
``release_load`` high, so the registered release is reloaded while the batcher
holds the line, and the coalescer bench's hold check fails at once, in the
same cycle for both::

    ERROR: build/eco/src/tests/unit/coalescer_tb.sv:176: cycle 270: release register changed from 01 to 00 while the batcher was not ready

M103 leaves every snapshot at zero, and the register bench fails on its
snapshot reads::

    8233870: ERROR quiet snapshot: counter 0 reads 0, expected 750

Without the define each copy passes its bench, since each change lies inside
the grade's branch, and the unchanged files pass with the define. The
mutants check runs only the sign-off bench and the extra bench, so its figures
stay at 26 of 30 and 15 of 20.

Unit benches
------------

``make unit-benches`` runs every bench under ``tests/unit`` through
``$(SIMULATE)`` with ``$(SIMULATE_OPTIONS)``, prints a line for each run and
ends with a count. Each plain bench runs from its own list on the released
structure and with the define. The lists name the checkout's RTL, which reads
as release 1.0 without the define, so the register and lane benches run a
second time on the 1.1 sources and benches, since the ECO changes both. The scripted
checks (the coalescer checks, the egress compare, the stream state timeline
and the pin-to-decision latency) run as their scripts run them, and each bad
input follows. A good run must exit with 0 and print its pass line, and a bad
input must exit non-zero with the message of its check. The target fails when
any run does not end as expected. Logs go to ``UNIT_OUT`` (``build/unit``).

With ``SIMULATE_OPTIONS="--threads 1 --seed 1"`` all 35 runs ended as
expected in 28 s:

.. list-table::
   :header-rows: 1

   * - Bench or script
     - Released
     - With the define
     - Bad inputs, each failing with its check's message
   * - Register bench
     - pass, and on the 1.1 sources
     - pass, and on the 1.1 sources
     - ``+bad_carry_reference=1``, on both structures
   * - Filter bench
     - pass
     - pass
     - none of its own
   * - Filter bench of repeated records
     - pass
     - pass
     - ``+wrong_expectation=newest_insert``, on both structures
   * - Lane ingress bench
     - pass, and on the 1.1 sources
     - pass, and on the 1.1 sources
     - none of its own
   * - Row batcher bench
     - pass
     - pass
     - ``+bad_flush_reference=1``, on both structures
   * - Stream state bench
     - pass
     - pass
     - ``+wrong_expectation=latency`` on both structures, ``skid_history``
       and ``skid_line_state`` with the define
   * - Egress compare
     - pass
     - pass
     - ``+bad_ready_at=5000``, on both structures
   * - Coalescer checks
     - both structures, the six bad inputs and the gate enable without its
       look-ahead, 0 runs not as expected
     -
     - inside the script
   * - Stream state timeline
     - 1,200 records compared, 0 differences
     -
     - ``+timeline_extra_deny=40``
   * - Pin-to-decision latency
     - 8 seeds on both structures within 9 cycles, alike
     -
     - ``+latency_limit=7.5`` at seed 4

Among its lines::

    unit: ctrl_regs_tb_1.1_grade PASS in 0 s
    unit: coalescer_checks PASS in 3 s, coalescer checks: 0 runs did not end as expected
    unit: stream_state_tb_grade_wrong_skid_line_state failed as it should in 0 s: ERROR cycle 112: stream 23 slot 7, expected 6
    unit: stream_state_latency_limit failed as it should in 1 s: latency: seed 4, release, lane 1: a record took 7.98 cycles, over the limit, in a run where every record counts
    unit: 35 runs in 28 s, 35 ended as expected, 0 did not

``make unit-benches-demo`` shows the target failing. It runs the target with
``+bad_carry_reference=1`` given in place of the define, so the good register
runs of the grade fail and the grade's skid cases run on the released
structure, where their wrong expectations pass::

    unit: ctrl_regs_tb_grade FAIL (exit 1) in 0 s, see build/g12_fn/unit_demo/demo/ctrl_regs_tb_grade.log
    unit: stream_state_tb_grade_wrong_skid_history did not fail with "ERROR cycle [0-9]*: record [0-9]* signature [0-9a-f]*, expected" (exit 0), see ...
    unit: 35 runs in 26 s, 30 ended as expected, 5 did not
    demo: failed as it should

Seed regression
---------------

``make g12-seeds`` runs the seed regression on the grade's description
(``build/g12/design.json``) from the checkout's root, with the same variables
as ``make seeds``. The script takes the description with ``--design`` and now
reads ``defines`` as a table of names and values or as a list of names, as the
grade's description holds them. The grade's build carries
``-DCREEK_MSE_G12``, and each run ends with ``+period_ns=0.833`` after its own
``+hclk_period_ns=2.0``. ``make g12-seeds JOBS=6`` passed every run
(``runs/seed_regression_g12_a3300c1.txt``)::

    commit a3300c1 with local changes, seeds 1-120, 12 runs, 6 jobs of 1 simulation thread, time-out 120 s a run
    build 0 s, 1440 runs in 107 s, 639 s of run time in all
    1440 runs, 1440 passed, 0 failed

A description whose ``defines`` held an empty name stopped the script with
exit code 2 (``seeds: cannot read the defines ['']``), and the same
description with the define as a table built with ``-DCREEK_MSE_G12=1``. ``make
seeds SEEDS=1`` on release 1.0 gave the build command of the earlier
regressions but for its folder, and 12 of 12 runs passed.

Random-start resets
-------------------

``make g12-reset-random`` runs ``make reset-random`` on a list that sets the
define ahead of the 1.1 sources, with the 1.1 benches and with the clocks of
the grade's description (``+mc_period_ns=0.833 +hclk_period_ns=2``). The four
cases passed at two-state seeds 1 to 4, 16 of 16 runs in 66 s
(``runs/reset_random_g12.txt``). Release 1.0 passed the same 16 runs at the
grade's clocks in the run record *AHB reset race in the lockstep probe*.

Not checked
-----------

At a release the mutants bar counts the sign-off bench alone, 24 of 30
against 26, so a release run of ``creek_mse_g12`` would fail on the mutants
check as both releases do. The pending rows name only ``creek_mse`` and
``creek_mse-eco1``, and none covers the grade. The grade's three new
survivors are caught only by unit benches, which sign-off does not run.

The final netlist of the netlist simulation is the layout then in
``build/g12/flow``, from the placement runs of the run record *Placement of
the 1.2 GHz grade*, whose netlist was synthesized before the grade's RTL was
final. The present synthesis gives the same counts (66,789 cells, 15,792
registers), but no equivalence of that layout with the present RTL was run
here, so the netlist simulation must run again on the grade's final layout.

The filter bench and the lane ingress bench have no bad input of their own.
The six survivors in released logic were not run against the unit benches.
The latency runs and the coalescer gate demonstration use the checkout's
RTL with the define and the release 1.0 testbench, as the latency script lists
them, and not the 1.1 sources.
