Clock-gate mutants at a release
===============================

Each release run ends on one item, the mutants bar over all modules, with
four mutants of each draw that hold a clock gate's enable at 1 among the
survivors. This record reads what the sign-off command's proof did with each
of them, replays its counterexamples, and runs each mutant beside the RTL in
the sign-off testbench.

.. list-table::
   :header-rows: 1

   * - Release
     - Mutant
     - Draw
     - Held open
   * - 1.0, 1.1
     - M22, M23
     - all
     - ``gate_enable[1]``, the ``u_cg_stream1`` gate (``stream1_active |
       lane1_fifo_active | rst_mc`` stuck at 1)
   * - 1.0, 1.1
     - M104, M105
     - control
     - ``u_stream1.active`` stuck at 1, so the same gate
   * - 1.0, 1.1
     - M26, M26
     - all
     - ``u_regs.active``, the ``u_cg_regs`` gate (``counting`` stuck at 1)
   * - 1.0, 1.1
     - M27, M27
     - all
     - ``u_regs.u_counters.counting`` (``carry_q[7]`` stuck at 1), the same
       gate

Release runs with the proof models kept
---------------------------------------

A release run cannot be cut down to one check: ``signoff run --release
--only mutants`` stops at once with ``SIGNOFF ERROR: a release runs every
check: drop --only``. So both release runs were run whole at commit
``7dd8783``, one after the other at 8 threads, with
``scripts/keep_proof_files.sh`` copying the proof models out of the mutants
folder as they appeared, since the command deletes them when it ends. A
process listing taken once a second recorded each proof step and its CPU time.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time
     - Verdict
     - Mutants
   * - ``creek_mse``
     - 1,782 s
     - SIGNOFF FAIL, 28 passed, failed: mutants
     - 24 of 30 caught (2 others proved equivalent), listed under the row
   * - ``creek_mse-eco1``
     - 1,898 s
     - SIGNOFF FAIL, 29 passed, failed: mutants
     - the same

Every other check passed, the record check 20 of 20 in both.

What the command's proof did
----------------------------

For each clock-gate mutant the command ran three steps, each as a separate
process with its log in ``mutants/proofs``:

1. A combinational check of its output miter (``dsat`` after ``&lcorr``),
   about 11 to 17 s of CPU, which did not show the outputs equal.
2. A second model, named ``spread`` in the command's files and without signal
   names, checked with ``pdr``. Its property failed in frame 0 for the
   ``u_cg_stream1`` mutants, frame 16 (1.1: 32) for M26 and frame 12 (1.1:
   14) for M27.
3. The sequential proof of the output miter (``dprove``), under a fixed CPU
   limit of 20 s (``prlimit --cpu=20``). Every one of the eight was stopped at
   19 to 20 s of CPU, and its log is empty.

So the proof that would set these mutants aside did not end in either
release run, in signoff 1.6d as at release 1.0. The frame numbers that the
earlier rows and the run record *Release 1.1 run* gave as an output
difference are those of step 2, not of the output proof.

Counterexamples
---------------

``scripts/mutant_proof_replay.py`` reruns step 3 on the kept models with the
ABC script that the command's ``proofN.log.cmd`` gives, without the CPU limit, and
writes the counterexample (``write_cex``). It then evaluates the
counterexample's frames on the reference and the mutant model with a
SAT-based replay in Yosys (``sat -seq``, registers set to zero) and lists every
compared point that differs, with the named registers and mutant cells in its
cone (``runs/mutant_proof_replay.txt``). Each proof ended within about 70 s::

    mutant 22: Output 0 of miter "proof_proof_miter" was asserted in frame 0. Networks are not equivalent.
    mutant 22: counterexample of 1 frame(s) from all-zero registers, 11 free inputs at 1
    mutant 22: seen[347] differs in frame 0; its cone holds $mutant104, $mutant134, $mutant22, ..., u_stream1.sweep_busy
    mutant 26: counterexample of 1 frame(s) from all-zero registers, 3 free inputs at 1
    mutant 26: seen[352] differs in frame 0; its cone holds $mutant121, $mutant26, $mutant27, ..., u_reset.u_sync_mc.hold2_q

.. list-table::
   :header-rows: 1

   * - Mutant (1.0, 1.1)
     - Proof without the limit
     - Counterexample
     - Compared point that differs
   * - M22, M23
     - not equivalent
     - 1 frame, all-zero registers
     - ``seen[347]``, the enable pin of the ``u_cg_stream1`` gate cell
   * - M104, M105
     - not equivalent
     - the same as M22's
     - ``seen[347]``
   * - M26, M26
     - not equivalent
     - 1 frame, all-zero registers (1.1: every input at 0)
     - ``seen[352]``, the enable pin of the ``u_cg_regs`` gate cell
   * - M27, M27
     - not equivalent
     - the same as M26's
     - ``seen[352]``

The proof model has 1,553 compared points. The first 333 are the outputs
(``seen[0]`` is the register behind ``lane0_credit``), and ``seen[346]`` to
``seen[352]`` are the enable pins of the seven clock gate cells, from
``u_cg_stream0`` to ``u_cg_regs``, found by tracing each point's driver in
the command's ``proof.json``. The model cuts every clock gate cell out: its
enable is compared as an output, and its gated clock enters as a free input
of its own, apart from ``mc_clk`` (``u_stream1``'s registers take their clock
from ``free[1283]``, those of ``mc_clk`` from ``free[102]``). A mutant that
holds an enable at 1 therefore differs at that pin in the first frame, from
all-zero registers, whatever the registers behind the gate do. No other
compared point differs in these counterexamples, no output among them. The
caught mutant M3 (``u_egress.held_q[0]`` stuck at 1), replayed the same way as
a bad input, also differs first at an enable pin, ``seen[351]`` of the
``u_cg_egress`` gate.

With the seven enable pins left out of both models, the same proof finds all
four 1.0 mutants equivalent in about 40 s. That says nothing about the
design, because in this model the gated registers' clock does not depend on
the enable, and it was not used.

Lockstep runs
-------------

``scripts/mutant_lockstep.py`` builds the sign-off testbench with
``tests/mutants/creek_mse_lockstep.sv`` in place of the design's top. That
module holds the RTL and the command's netlist with every drawn mutant
(``mutants/mutated.v``, chosen by ``+signoff_mutant``) on the same inputs, and
the testbench sees only the RTL, so its stimulus keeps to the protocols
whatever the mutant does. From the moment each reset has been asserted and
released, it compares every output port of the two copies 10 ps after each
rising edge of any clock, valid or not, and counts the edges of each gated
clock in both. Each of the twelve runs ran with its default seed and with
``+seed=2`` and ``+seed=3``, each from an all-zero and an all-one start
(``+verilator+rand+reset+0`` and ``+1``), 72 runs a mutant, built by the
simulator (``make mutant-lockstep LOCKSTEP_SEEDS=2,3``, summary in
``runs/mutant_lockstep_summary.txt``).

.. list-table::
   :header-rows: 1

   * - Mutant (1.0, 1.1)
     - Runs with a port difference
     - Runs with extra gated clock edges
   * - none (unmutated control)
     - 0 of 72, 0 of 72
     - 0, 0
   * - M22, M23
     - 0 of 72, 0 of 72
     - 72, 72 (``u_cg_stream1``)
   * - M104, M105
     - 0 of 72, 0 of 72
     - 72, 72 (``u_cg_stream1``)
   * - M26, M26
     - 0 of 72, 0 of 72
     - 72, 72 (``u_cg_regs``)
   * - M27, M27
     - 0 of 72, 0 of 72
     - 72, 72 (``u_cg_regs``)
   * - M3, M3 (caught, as a bad input)
     - 72 of 72, 72 of 72 (``hrdata``, both credits, ``wr_cmd``,
       ``wr_data``, ``wr_valid``)
     - 72, 72 (all seven gates)

So in every legal run the mutant's own difference, extra edges on the gated
clock, is there from reset, and no port differs in any cycle. A first build
with Verilator alone also showed a difference in the unmutated control, on
``hreadyout`` for 14 edges at 6,515 ns of the ``reset_ahb`` run from either
start, where ``hresetn`` is asserted. The simulator's build does not show it.
The run record *AHB reset race in the lockstep probe* traces it to a race
between the testbench's stimulus and the two copies at an hclk edge, not to the
design, and the probe now removes it.
The script takes a difference that the control shows in the same run as the
control's, and none remained for any mutant.

The testbench itself failed in two of the 72 runs of every row, the unmutated
control's included: the ``contention`` run with ``+seed=2``, from both starts.
The testbench sees only the RTL, so this is a failure of the released RTL or
of the testbench with that seed, not of a mutant. The plain testbench shows it
too: ``contention`` fails with seeds 2, 4, 5, 6 and 7 and passes with 1, 3 and
8, and the other eleven runs pass with seeds 1 to 8 (section *Contention run
with other seeds* below).

Result
------

Each counterexample needs the proof's own clock relation: a gate cell whose
enable is compared as an output while the clock behind it is free. No port
differs in it, and none in the 72 lockstep runs of each mutant. Reading the
RTL gives the reason (design review, finding T1): behind ``u_cg_regs`` every
register holds on an edge taken with the enable low, from any state, and
behind ``u_cg_stream1`` every register and the stream table's SRAM hold in
every state that reset reaches. So all eight are class 2 in the design
review's table, the ``tool:`` rows stay with this reason, and no testbench
check was added. That no legal run shows a port difference rests on the
lockstep runs and the RTL reading, not on a proof with the gate modelled.

Contention run with other seeds
-------------------------------

The plain testbench of 1.0, as the sign-off command built it, was run with
``+seed=1`` to ``+seed=8`` for every run. Only ``contention`` fails, with
seeds 2, 4, 5, 6 and 7 (21 to 24 errors), and it passes with its default
seed and with 1, 3 and 8::

    [1415500] ERROR line 080000022 slot 1 holds 91200000739c, not the next record of lane 0 stream 36
    [8820500] ERROR line 08000001a slot 6 repeats record 912000005b4e
    [8871500] ERROR contention: 36 records missing in all

A debug copy of the testbench with probes in the stream unit and the
scoreboard, outside the repository, found the fault in the testbench, not in
the RTL. The design decides, places and writes every record of seed 2 as the
model does, and its counters equal the model's (365 records filtered). Two
things meet:

- In the back-to-back repeats of that run, ``make_fold_twin`` starts its
  search at ``j = -1`` (``tb/creek_mse_scoreboard.sv``, line 317), which gives
  back the prefix record itself as its twin. So one stream holds the same
  record value twice, eight records apart, and both are kept, since their
  histories differ.
- A later line of that stream leaves the write port before an earlier one,
  which *Creek-MSE interface*, section *Write port and bursts*, allows for
  lines in different DRAM rows. Stream 36's line at ``0x1a`` waits in a row
  bin that cannot fill until the final flush, while its line at ``0x22``
  leaves at 1,415 ns.

``check_stream_line`` (lines 691 to 694) then matches slot 0 of the early
line to the first unseen record of that value, the wrong one, and every other
error follows. The default seed meets the same out-of-order exit, but there
the late line starts with a value that occurs once, so it passes by the
values drawn, not by the clock phases.

The debug copy passed ``contention`` at seeds 1 to 40 with either fix: match
slot 0 to the unseen record whose stream continues with the rest of the
line, or start the twin search at ``j = 0``. With the first, the twelve runs
also passed at their default seeds. Up to seed 120, four seeds still fail on
the testbench's own stimulus checks, whichever fix is in: at seeds 77, 101 and
117 ``make_record`` puts three of the eight inserts meant for separate filter
rows into one row, and at seed 63 a check that two lanes' inserts were decided
both 1 and 2 edges apart depends on the clock phases. Neither fix was applied,
so the sign-off testbench and every figure of both releases stay as they
were. These are listed as testbench misses in the testbench's notes, the
README and the release notes. The repair came later and is recorded in the run record
*Contention scoreboard and stimulus repair*.

Release runs at the commit of the result
----------------------------------------

With the rows worded as above, both release runs were run again at commit
``02f4f5b`` in a clone of it beside the lock, on the same built layouts, one
after the other at 8 threads. Later commits change records, documents, the
probe's script and its make target, none of them read by a check.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time
     - Verdict
     - Mutants at the release
   * - ``creek_mse``
     - 1,459 s
     - SIGNOFF FAIL, 28 passed, failed: mutants
     - 24 of 30 (bar 26), 16 of 20 in control logic, listed as open under
       ``creek_mse:mutants:all``
   * - ``creek_mse-eco1``
     - 2,228 s
     - SIGNOFF FAIL, 29 passed, failed: mutants
     - the same figures, open under ``creek_mse-eco1:mutants:all``

Each run listed the failed item with the row's new reason, and every other
check passed, among them the record check (20 of 20) and, for 1.1, the frozen
check (7 of 7) and the goals (6 of 6). The normal runs of the function checks
at the same commit (``--only mutants,bench,coverage,gatesim``, 6 threads,
each with its own ``--out``) passed for both configurations, the testbench
being unchanged:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0
     - 1.1
   * - Mutants with the gate testbench, all and control logic
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Mutants by the sign-off testbench alone
     - 24 of 30, 16 of 20
     - 24 of 30, 16 of 20
   * - Coverage, lines and branches
     - 1,177 of 1,177, 532 of 535
     - 1,187 of 1,187, 536 of 539
   * - Testbench and netlist simulation
     - 18 of 18, 24 of 24
     - 18 of 18, 24 of 24

Each normal run gave the note that nothing fails under its pending row.
