Mutants of the grade at a release
=================================

The grade's draw is the one of the whole sign-off run of commit ``c54fb94``
(logs in ``build/g12/signoff_pass2``). A normal run counts the sign-off
testbench and the gate testbench and catches 26 of 30 over all modules and 15
of 20 in control logic. A release counts the sign-off testbench alone, which
catches 24 of 30 against a bar of 26, while the draw in control logic stays at
15 of 20 against its bar of 14. This record classes the six mutants over all
modules that a release leaves, in the form of the run record *Clock-gate
mutants at a release* and the design review's section *Mutation survivors*.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Normal run
     - At a release
   * - M23
     - ``creek_mse.sv:537``, ``stream1_active | lane1_fifo_active | rst_mc``
       stuck at 1 in ``gate_enable[1]``, the enable of the ``u_cg_stream1``
       gate
     - caught by the gate testbench (``idle``)
     - survives
   * - M26
     - ``ctrl_regs.sv:224``, ``u_regs.u_counters.counting`` stuck at 1 in
       ``u_regs.active``, the enable of the ``u_cg_regs`` gate
     - caught by the gate testbench (``idle``)
     - survives
   * - M0
     - ``batcher_intake.sv:62``, bit 1 of the constant in ``5'(k) <
       region_size`` inverted
     - survives
     - survives
   * - M6
     - ``coalescer_slot_queue.sv:98``, bit 2 of ``entry_line[0]`` stuck at 1
       in the lane 0 slot queue's ``holds_line``
     - survives
     - survives
   * - M10
     - ``coalescer_write_buffer.sv:70``, ``entry_valid[0]`` inverted in the
       bank 7 buffer's ``holds_line``
     - survives
     - survives
   * - M11
     - ``coalescer_close_queue.sv:74``, ``release_load`` stuck at 1 as the
       condition of ``release_line <= release_next``
     - survives
     - survives

M0, M6 and M10 have the same text as M0, M6 and M10 of the 1.0 and 1.1 draws
(``build/signoff/release10`` and ``release11``). Only the line numbers of M0
(52 to 62) and M6 (70 to 98) moved, because the grade's blocks under
``CREEK_MSE_G12`` stand above them. M23 and M26 hold the same two gates open
as 1.1's M23 and M26. The draw in control logic holds M106, ``release_line ==
2'b00`` stuck at 1 in ``release_load``, which makes the same change to the
release register as M11.

Run without the gate testbench
------------------------------

A release run cannot be cut down to one check, and the grade's normal run
catches M23 and M26 in the gate testbench before its proof reaches them. So
the grade's configuration was copied outside the repository without its
``[[extra_bench]]`` and run as ``signoff run
build/g12_mut/config/creek_mse_g12_own_bench.toml -j 2 --only mutants``, at
commit ``19ca57d`` on the same sources, with ``scripts/keep_proof_files.sh``
keeping the proof models and a process listing taken once a second. Its
``mutated.v`` is byte-identical to that of ``c54fb94``, so the draw is the
same::

    FAIL  mutants      1 of 2 items passed, 784 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL creek_mse_g12_own_bench (not signed off): 0 passed; failed: mutants

The draw in control logic passed with 15 of 20 (75%, at least 70). For each
of the six the command ran the same three steps as in the release runs of 1.0
and 1.1:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Second model (``pdr``)
     - Sequential proof (``dprove``, ``prlimit --cpu=20``)
   * - M23
     - property failed in frame 0
     - stopped at the limit, 18 s of CPU at the last listing, empty log
   * - M26
     - property failed in frame 11
     - stopped at the limit, 19 s, empty log
   * - M0, M6
     - stopped at its limit of 29 s
     - stopped at the limit, empty log
   * - M10, M11
     - stopped at its limit of 29 s
     - stopped at the limit after ``No output failed in 7 frames``

So the proof that would set M23 and M26 aside stops at its CPU limit again, in
signoff 1.6d as in both releases.

Counterexamples of the gate enables
-----------------------------------

``scripts/mutant_proof_replay.py`` reran step 3 on the kept models without
the limit and replayed each counterexample::

    mutant 23: Output 0 of miter "proof_proof_miter" was asserted in frame 0. Networks are not equivalent.
    mutant 23: counterexample of 1 frame(s) from all-zero registers, 3 free inputs at 1 (free[35], free[800], free[822])
    mutant 23: seen[347] differs in frame 0; its cone holds ..., u_lane1.read_gray_q, ..., u_stream1.flush_close_done, u_stream1.sweep_busy
    mutant 26: counterexample of 1 frame(s) from all-zero registers, 1 free inputs at 1 (free[35])
    mutant 26: seen[352] differs in frame 0; its cone holds ..., u_regs.u_counters.copy_middle_q, u_regs.u_counters.copy_upper_q, ...

The grade's proof model has 1,553 compared points, as 1.0's has. The compared
points 346 to 352 are each driven by an OR, the seven gate enables, and the
cones of 347 and 352 are the terms of ``gate_enable[1]`` and of
``u_regs.active``. Each counterexample differs at that enable pin alone, in
the first frame, so both are class 2 for the reason that the design review
gives in finding T1: the proof cuts the gate cell out, compares its enable as
an output and leaves the clock behind it free.

Lockstep runs
-------------

``scripts/mutant_lockstep.py`` now takes the design's description
(``--design``), its defines and the mc_clk period from that description, and
words for every run (``--plusargs``). Each mutant ran beside the RTL in the
twelve runs of the sign-off testbench at the grade's clocks (``+mc_period_ns=0.833
+hclk_period_ns=2.0``, the lanes at the mc_clk period), with the default seed
and ``+seed=2`` and ``+seed=3``, each from an all-zero and an all-one start,
72 runs a mutant, built by the simulator::

    scripts/mutant_lockstep.py --mutants build/g12/signoff_pass2/mutants --root . \
        --design build/g12_mut/config/design_g12.json --out build/g12_mut/lockstep --jobs 2 \
        --verilate "$(VERILATE)" --seeds 2,3 --plusargs "+mc_period_ns=0.833" 11 23 26 0 6 10 106 3

The description is the grade's ``build/g12/design.json`` with its paths moved
to a copy of ``build/eco/src`` taken at the start, which stayed equal to the
source folder throughout.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs with a port difference
     - First port that differs
     - Runs with other gated clock edges
   * - none (unmutated control)
     - 0 of 72
     -
     - 0
   * - M23
     - 0 of 72
     -
     - 72 (``u_cg_stream1``)
   * - M26
     - 0 of 72
     -
     - 72 (``u_cg_regs``)
   * - M0
     - 0 of 72
     -
     - 0
   * - M6
     - 44 of 72, in every run but ``workload``, ``ecc`` and ``ahb``
     - ``wr_valid`` in 28, a lane credit in 16
     - 72
   * - M10
     - 62 of 72, in every run but ``ecc``
     - ``wr_valid`` in 36, a lane credit in 26
     - 62
   * - M11
     - 12 of 72, ``contention`` and ``pool`` at every seed and start
     - a lane credit
     - 12
   * - M106 (control logic)
     - 12 of 72, the same runs
     - a lane credit
     - 12
   * - M3 (caught, as a bad input)
     - 72 of 72
     - ``wr_valid`` in all
     - 72

The testbench passed all 72 runs of every row (it sees only the RTL), and the
command's own runs with each mutant in place pass too. So M6, M10 and M11
change the ports of legal runs, in the timing of a line on the write port or
of a lane credit, and the sign-off testbench accepts the mutant's behaviour. M23
and M26 change only their gated clocks, as in the releases. The same probe on
release 1.0's draw (``build/signoff/release10/mutants``, 1.0's clocks, default
seed, two starts) gives the same picture for 1.0's M6 and M10: port
differences in 10 and 18 of 24 runs, none for the unmutated control.

M11, the registered release
---------------------------

The grade registers the close queue's release decision (design review,
finding G1). ``release_line`` marks the one or two head entries whose release
is pending. It is formed from the entries that will head the queue once the
pending release has shifted out, and it loads only when it is empty or when
the pending release leaves:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``output_free``
     - ``line_valid == 2'b00 || line_ready``: the close output register can
       take new lines at this edge
   * - ``release_load``
     - ``release_line == 2'b00 || output_free``
   * - ``released``
     - the pending count when ``output_free``, else 0; the entries shift out
       by this many

``line_ready`` is the batcher intake's registered ``occupancy_next != 2``. The
intake holds two pairs and pops into its sum stage only when that stage is
empty or moves on, behind it the pair register and the placement, and the
placement holds while the burst queue is full (or has one slot left for two
lines). The burst queue
drains only through the coalescer's drain, which reads a line only when the
egress has room, and the egress holds at most two lines while ``wr_ready`` is
low. So a write port held low fills the burst queue and the intake, and the
close output stays valid and not taken, while further closes arrive and the
pending release is loaded.

With M11 the register loads ``release_next`` at every edge. While the output
is held, ``release_next`` is the decision for the entries behind the pending
release, but the register reads it as a decision for the head. The mutant
then either takes in the next entry too (``01`` becomes ``11``) or drops the
pending release (``01`` or ``11`` becomes ``00``) and forms it again one edge
later. Every line it marks was found free of queued and buffered writes at an
earlier edge, and no write joins a closed line, so it never releases a line
too early and never twice. The grade's RTL assertion that no released line has
a queued or buffered write stayed silent in a copy of the RTL with M11
applied, in ``contention`` and in the directed case below. It changes which lines are handed over together
and when, and with that the close queue's count, ``close_room``, the slot
queues' ready and the lane FIFO reads.

A probe bound beside the testbench (not part of it) counted, in the twelve runs
at the default seed, the edges at which the close output is held with a
release pending and ``release_next`` differs from ``release_line``, which are
the edges at which M11 acts:

.. list-table::
   :header-rows: 1

   * - Run
     - Held edges
     - With a release pending
     - With another decision (dropping it)
   * - ``contention``
     - 1,450
     - 1,279
     - 362 (6)
   * - ``pool``
     - 5,992
     - 5,934
     - 3,945 (94)
   * - the other ten
     - 0
     - 0
     - 0

The lockstep runs agree: M11 changes a port in exactly these two runs, with
every seed and from both starts, and first at a lane credit. In ``contention``
at the default seed the write port is held until both lanes' credits stop
(3,212 ns). The RTL hands one line over at the next free edge, the mutant two,
so its close queue has room one edge earlier, a slot queue takes a slot, a lane
FIFO is read and ``lane1_credit`` rises at 3,224 ns, an edge where the RTL's
is low::

    LOCKSTEP DIFF lane1_credit at 3224000 ps on mc_clk: ref 0 mut 1 (wr_valid 1, hsel 0, htrans 00, resets 1111 since 36000 ps)

The testbench passes, because a credit, the grouping of lines and the
composition of bursts that follows from their timing are all left free by
*Creek-MSE interface*. After the first credit that differs, the testbench
sends by the RTL's credits, which are no longer the mutant's. A copy of the RTL
with M11 applied, run in the same harness, reports ``lane 1: read beyond the
written entries`` in its lane FIFO from 3,266 ns on, so the later differences
(``wr_data``, ``wr_cmd``, ``hrdata``) come from inputs that are no longer legal
for the mutant. The first credit is the difference that a legal run shows, and
it makes M11 a real change at the ports, class 1, that the sign-off testbench
does not check.

Directed case
~~~~~~~~~~~~~

``tests/mutants/close_hold_tb.sv`` drives the ports alone. After the resets
and the filter sweep it sets ``CTRL.enable``, holds ``wr_ready`` low and sends
rounds of one record to each of 16 streams on both lanes, every record to its
own address, with lane 1 starting one mc_clk cycle after lane 0. Once no credit
has returned for 200 cycles it raises ``wr_ready`` for good, sends the rest of
48 rounds, flushes and checks that every record left in a valid slot. Built
with the lockstep module in place of the top (``--bench
tests/mutants/close_hold_tb.sv --bench-top close_hold_tb``), with lane 1's
delay from 0 to 15 cycles and two starts:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs with a port difference
     - First difference
   * - none (unmutated control)
     - 0 of 32
     -
   * - M11
     - 28 of 32 (none at delays 0 and 2)
     - ``lane0_credit`` and ``lane1_credit``
   * - M106 (control logic)
     - 28 of 32, the same runs
     - the same

At a delay of 1 the credits stop with 658 and 657 records sent and the port
is released at cycle 1,762. Eighteen cycles later both lanes' credits rise in
the RTL and not in the mutant::

    [1762] close hold: credits stopped with 658 and 657 records sent, write port released
    LOCKSTEP DIFF lane0_credit at 1483000 ps on mc_clk: ref 1 mut 0 (wr_valid 1, hsel 0, htrans 00, resets 1111 since 50000 ps)
    LOCKSTEP DIFF lane1_credit at 1483000 ps on mc_clk: ref 1 mut 0 (wr_valid 1, hsel 0, htrans 00, resets 1111 since 50000 ps)

Run on its own, with the RTL and with a copy of the RTL that has M11 applied,
the case passes its checks in both, 1,536 records in 192 lines and 24 bursts.
They differ in timing only: the last record is taken at cycle 2,012 by the RTL
and 2,015 by the mutant, and the flush ends at 2,640 and 2,642. A check that
catches M11 at the ports must pin such figures of the RTL, the credit edges
after the release or the cycle of the last record, which no rule of the
interface fixes. The sign-off testbench is locked and cannot take the case.

Unit bench
~~~~~~~~~~

The coalescer unit bench checks the rule that M11 breaks: a registered
release is handed over at the next edge, or held unchanged until the batcher
is ready. Run with the grade's define on a copy of
``coalescer_close_queue.sv`` whose line 73 reads ``end else if (1'b1)``, it
fails at its first held release::

    ERROR: tests/unit/coalescer_tb.sv:176: cycle 270: release register changed from 01 to 00 while the batcher was not ready
    FATAL: tests/unit/coalescer_tb.sv:178: too many errors

The unmutated grade passes (``BENCH PASS``), and ``+bad_release_hold``, which
forces ``release_load`` to 1, fails with the same 20 messages. This is the own
check that stands in for M11.

M0, M6 and M10
--------------

The design review's findings T3 and T4 answer these changes, and the grade
keeps what they rest on. T4 (M0) needs bit 22 of the metadata index, which
the index counter, unchanged in the grade, sets only after 2^22 line opens.

T3 (M6, M10) rests on the slack between a write still on its way to its bank
and the earliest drain read of the released line. The write path, slot queue
to write buffer to bank, is the same in the grade, so the write reaches its
bank by t+9, where t is the edge that takes the look-up's decision. The read
path is longer by the release register, the intake's sum stage and the burst
records written a cycle later. The same probe measured, for every line, the
edges from the edge that takes its release to its drain read:

.. list-table::
   :header-rows: 1

   * - Sources and clocks
     - Shortest, twelve runs
     - Slack against t+9
   * - Release 1.1, mc_clk 1.0 ns
     - 12 edges (``contention``, ``pool``, the resets but ``reset_lane``,
       ``workload``)
     - 3 cycles, as T3 gives
   * - Grade, mc_clk 0.833 ns
     - 15 edges (``idle``, ``pool``, the resets but ``reset_lane``,
       ``workload``)
     - 6 cycles

So T3's argument holds for the grade with six cycles of slack instead of three:
an early release cannot lose a write. T3 also names the other side of both
changes, a close held back for a cycle or while a slot waits, and that side
is visible. The lockstep runs above show M6 and M10 moving a line on the write
port or a lane credit in most runs, in the grade and in release 1.0 alike.
Every record still leaves in its line, and the timing is left free by the
interface, so the testbench passes. The design review gives both changes
severity none, which stays right, but "no input sequence can make its loss
visible" holds for the lost write only, not for the ports.

Count at a release
------------------

With M23 and M26 set aside, as the command means to set aside a power-saving
enable, 24 of the 28 other mutants are caught, and the command would draw two
more. The folder does not name them. The mutated netlist holds 150 mutants,
the draw over all modules takes M0 to M29, and the two that M5 and M25 (both
proved equivalent) left were replaced by M30 and M31, in each of the three
draws. Taken in the same order, the next two are M32 and M33. The command's
own testbench build of the run above, run outside the check with the
arguments that its ``.log.cmd`` files give, fails M32 in ``workload``
(``line 123456700 repeats record``) and M33 in ``reset_lane``. M34 fails in ``contention`` and M35
passes all twelve runs. If the replacements are M32 and M33, the count is 26
of 30, exactly the bar, with M0, M6, M10 and M11 as the four survivors that
the bar allows. That the command takes them in this order is read from the
draws, not seen in a run.

Result
------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Class
     - Reason
   * - M23, M26
     - 2
     - the proof's clock relation at the gate cell (T1); no port difference in
       72 lockstep runs each
   * - M0
     - reachable, out of the testbench's time
     - 2^22 line opens (T4)
   * - M6, M10
     - 1
     - a close released early never loses a write (T3, six cycles of slack in
       the grade), but a close held back moves a line or a credit in 44 and 62
       of 72 lockstep runs; within the interface
   * - M11
     - 1
     - a real change of credit and handover timing, within the interface;
       lockstep differences in ``contention`` and ``pool`` and in the directed
       case; the coalescer unit bench stands in

Only M23 and M26 are the command's fault. M6, M10 and M11 are misses of the
sign-off testbench, which checks what the interface fixes and not the cycle
timing of lines and credits, and M0 lies beyond its run time. That no legal
run changes a port for M23 and M26 rests on T1 and the lockstep runs, not on a
proof with the gates modelled, and that M6 and M10 lose no write rests on T3.

Not checked
-----------

- The figures of this record come from the run without the gate testbench,
  which counts the same testbench as a release. The grade's release run at
  commit ``19ca57d``, made afterwards, gave the same count, 24 of 30 and 15
  of 20, with the same six survivors over all modules (run record *Release
  run of the 1.2 GHz grade*).
- The replacements for M23 and M26 are inferred, and their runs outside the
  check are not the command's count.
- T1's reading of the RTL was not redone for the registers that the grade adds
  behind the ``u_cg_stream1`` and ``u_cg_regs`` gates (the S2 skid register,
  the counter copied in parts). For these the lockstep runs are the evidence.
- The proof of M11 without the CPU limit did not end in 20 minutes of CPU and
  was stopped, so M11 has no counterexample from the proof. Its class rests on
  the lockstep runs and the directed case.
- The directed case's own checks were seen failing on two faulty copies of the
  RTL: an egress that always holds a line (``no end after 20000 cycles``) and
  lane 0 slots written with valid 0 (``768 records written, 1536 sent``). Its
  check of the flush's end was not seen failing on its own.
