AHB reset race in the lockstep probe
====================================

The AHB port answers from ``ctrl_ahb``, where ``hreadyout`` is
``rst_h | (!error_first_q & !hold)`` and ``rst_h`` is ``hold2_q`` of the
``u_reset.u_sync_h`` synchronizer. The release flops of that synchronizer clear
at the ``hresetn`` pin, and ``hold1_q`` and ``hold2_q`` take the assertion on
the next two hclk edges. So ``rst_h`` is 1 from the second hclk edge after
``hresetn`` falls, and ``hreadyout`` is 1 and ``hresp`` 0 from then on. This is
what *Creek-MSE interface*, section *Resets*, requires. Before that edge a write
that is held (a ``SNAPSHOT`` write, or a write behind a transfer in flight) keeps
``hreadyout`` low, which the interface allows.

The run record *Clock-gate mutants at a release* noted a difference on
``hreadyout`` in the unmutated control of ``reset_ahb`` while ``hresetn`` is
asserted. It was seen in a build with Verilator alone and not in the
simulator's build. This record finds the cause in the testbench's stimulus
together with the probe. The design is not involved, and the probe is now
fixed.

Reproduction
------------

A mutants folder was made at commit ``132fcbc`` with ``signoff run
signoff/creek_mse.toml -j 4 --only mutants --out build/signoff/mutants`` (PASS,
345 s). It has the draw of the releases: M3, M22, M26, M27 and M104 carry the
changes that the earlier record lists. The probe's second copy is
``mutated.v`` of that folder, the sign-off command's own Yosys reading of the
RTL with every drawn mutant behind ``+signoff_mutant``. Number 150 turns none on.
The netlist holds no library flops. A register with an asynchronous clear is written
as ``always @(posedge hclk, negedge hresetn)``. The clock gate is the only
library cell, modelled from its Liberty view, and the SRAMs take the project's
macro models.

``make mutant-lockstep LOCKSTEP_DIR=build/signoff/mutants/mutants THREADS=4``
was run with ``VERILATE=verilator`` and with the simulator's build:

.. list-table::
   :header-rows: 1

   * - Build, unmutated control
     - Runs with a port difference
     - Runs with extra gated clock edges
   * - Verilator, default seeds
     - 2 of 24 (``reset_ahb`` from both starts, ``hreadyout``, 14 edges)
     - 2 (``u_cg_regs``, 3,170 against 3,168)
   * - Verilator, ``LOCKSTEP_SEEDS=2,3``
     - 6 of 72 (``reset_ahb`` at every seed, both starts)
     - 6 (``u_cg_regs``)
   * - Simulator, default seeds
     - 0 of 24
     - 0

::

    LOCKSTEP DIFF hreadyout at 6515000 ps on hclk: ref 1 mut 0 (wr_valid 0, hsel 0, htrans 00, resets 1101 since 0 ps)
    LOCKSTEP PORT hreadyout differed at 14 edges
    LOCKSTEP GATE u_cg_regs gave 3170 edges, 3168 in the reference

The ``since 0 ps`` came from the probe's note of the last reset change, which
did not update in Verilator. It now triggers on the reset pins' edges.

Where the copies part
---------------------

A debug copy of the probe, kept outside the repository, printed the
synchronizer and ``ctrl_ahb`` registers of both copies 10 ps after each hclk
edge. In ``mutated.v`` these are anonymous, so they were found from
``assign hreadyout = _06341_ | _04492_;`` backwards. The difference lies in the
sweep *hresetn swept across a snapshot*, steps 0 and 1, where ``hresetn`` falls
on the hclk edges at 6,513 and 6,687 ns. From the Verilator build::

     6513.01 ns  ref: access 0 write 0 index 2 hold 0 hold2_q 0 hreadyout 1   mut: access 0 write 0 hold 0 hold2_q 0 hreadyout 1
     6515.01 ns  ref: access 1 write 0 index 7 hold 0 hold2_q 0 hreadyout 1   mut: access 1 write 1 hold 1 hold2_q 0 hreadyout 0
     6517.01 ns  ref: access 0 write 0 index 7 hold 0 hold2_q 1 hreadyout 1   mut: access 0 write 0 hold 0 hold2_q 1 hreadyout 1
     6687.01 ns  ref: access 1 write 0 index 7 hold 0 hold2_q 0 hreadyout 1   mut: access 1 write 1 hold 1 hold2_q 0 hreadyout 0
     6689.01 ns  ref: access 0 write 0 index 7 hold 0 hold2_q 0 hreadyout 1   mut: access 0 write 0 hold 0 hold2_q 0 hreadyout 1

The synchronizer agrees at every edge. Only the transfer taken at the edge
differs. The RTL took the ``SNAPSHOT`` access (index 7) as a read, and the
netlist took it as the write it was, so it held ``hreadyout`` low until
``rst_h`` rose. Each window is one hclk cycle, or seven edges of the four
clocks, and the two give the 14 edges. The simulator's build took no transfer
at those edges in either copy::

     6515.01 ns  ref: access 0 write 0 index 7 hold 0 hold2_q 0 hreadyout 1   mut: access 0 write 0 hold 0 hold2_q 0 hreadyout 1
     6687.01 ns  ref: access 0 write 0 index 7 hold 0 hold2_q 0 hreadyout 1   mut: access 0 write 0 hold 0 hold2_q 0 hreadyout 1

The sweep *hresetn swept across a register handshake* meets the same race at
3,827 and 4,085 ns, with ``THROTTLE`` (index 3). At 4,085 ns the netlist
committed a write that the RTL took as a read. Its transfer reached the mc
side, and the apply opened ``u_cg_regs`` for one extra edge at 4,091.5 ns. The
second extra edge, at 6,693.5 ns, follows the ``SNAPSHOT`` write of step 1. No
port shows either, because ``hresetn`` clears the hclk-side registers and the
test writes ``THROTTLE`` again after each step.

Cause
-----

The testbench changes AHB inputs in the time step of an hclk edge:

- ``ahb_reset`` (``tb/creek_mse_tests.sv``) drives ``hresetn`` low and the bus
  idle right after ``@(posedge bus.hclk)``, and both sweeps call it so.
- ``ahb_run`` drives the bus idle at the edge at which it finds ``hresetn``
  low.
- At step 0 of each sweep, ``ahb_run`` presents its address phase 0.5 ns after
  the edge at which ``hresetn`` fell. It is then taken away at the next edge.

A flop that samples at that edge can see either value, and the order is the
simulator's choice. Verilator's build gave ``access_q`` the old ``hsel`` and
``htrans`` in both copies, but gave ``write_q`` the new ``hwrite`` in the RTL
and the old one in the netlist, so the RTL copy mixed the two. The simulator's
build put the testbench's write first in both copies, so they agreed by the
order alone. So the cause is a race between the testbench's stimulus and the two
copies. It is not a reset modelled differently:

- The release flops clear at the pin in both copies, and ``hold1_q`` and
  ``hold2_q`` agree at every edge, in both builds.
- Both starts (``+verilator+rand+reset+0`` and ``+1``) give the same
  difference 6.5 us after power-on, and both builds use the same
  ``--x-initial unique`` options.
- No clock gate lies on hclk, and the hclk side stays on the ungated clock.

The synthesized netlist maps the synchronizer the same way. In
``14_final.v`` of the 1.0 layout, ``release1_q`` and ``release2_q`` are
``DFFASRHQNx1_ASAP7_75t_R`` with ``RESETN`` from ``hresetn`` through the input
buffer ``input14`` and ``SETN`` tied high. ``hold1_q`` and ``hold2_q`` are
``SDFHx1_ASAP7_75t_R``, with no reset. In the kit's model
(``asap7sc7p5t_SEQ_RVT_TT_220101.v``), the primitive ``altos_dff_sr_0`` clears
the flop at the level of ``RESETN`` whatever the clock does (row
``? ? ? 1 0 ? : ? : 1``, which sets the inverted state to 1). That is the RTL's
asynchronous clear. The probe does not use this netlist, and gate-level
simulation of it passed in both release runs.

Fix
---

The probe now delays every input but the clocks by 1 ps in front of both
copies (``tests/mutants/creek_mse_lockstep.sv``, commit ``2e71913``). A change
made in the time step of an edge then reaches both copies at the next edge,
as it reaches a flop with a hold time. The testbench still sees the RTL copy
and its outputs at the same edges. From the fixed Verilator build::

     6515.01 ns  ref: access 1 write 1 index 7 hold 1 hold2_q 0 hreadyout 0   mut: access 1 write 1 hold 1 hold2_q 0 hreadyout 0
     6517.01 ns  ref: access 1 write 1 index 7 hold 1 hold2_q 1 hreadyout 1   mut: access 1 write 1 hold 1 hold2_q 1 hreadyout 1
     6689.01 ns  ref: access 1 write 1 index 7 hold 1 hold2_q 0 hreadyout 0   mut: access 1 write 1 hold 1 hold2_q 0 hreadyout 0
     6691.01 ns  ref: access 1 write 1 index 7 hold 1 hold2_q 1 hreadyout 1   mut: access 1 write 1 hold 1 hold2_q 1 hreadyout 1

Both copies now hold the write and raise ``hreadyout`` on the second hclk edge
after ``hresetn`` falls, 1 ps after 6,513 and 6,687 ns. After ``hresetn`` rises
at 6,546 ns, ``rst_h`` falls on the fourth hclk edge (6,553 ns), and the first
transfer is taken on the sixth (6,557 ns). The simulator's build of the fixed
probe gives the same lines, edge for edge, and the control agrees in both
builds:

.. list-table::
   :header-rows: 1

   * - Run of the fixed probe
     - Control
     - M22, M104
     - M26, M27
     - M3 (caught)
   * - Verilator, default seeds
     - 0 of 24, no gate difference
     - 0 of 24, ``u_cg_stream1`` in 24
     - 0 of 24, ``u_cg_regs`` in 24
     - 24 of 24 (``hrdata``, both credits, ``wr_cmd``, ``wr_data``,
       ``wr_valid``)
   * - Verilator, ``LOCKSTEP_SEEDS=2,3``
     - 0 of 72, no gate difference
     - not run
     - not run
     - not run
   * - Simulator, default seeds
     - 0 of 24, no gate difference
     - 0 of 24, ``u_cg_stream1`` in 24
     - 0 of 24, ``u_cg_regs`` in 24
     - 24 of 24, the same ports

With ``LOCKSTEP_SEEDS=2,3`` the testbench failed ``contention`` with ``+seed=2``
from both starts, as the earlier record lists. As a bad input, a copy of
``mutated.v`` with the reset term taken out of ``hreadyout`` (``assign
hreadyout = _04492_;``) was run as the control in both builds. It differs in
``reset_ahb`` from both starts, first on the second edge after the fall, and in
no other run::

    LOCKSTEP DIFF hreadyout at 6517000 ps on hclk: ref 1 mut 0 (wr_valid 0, hsel 0, htrans 00, resets 1101 since 6513000 ps)
    LOCKSTEP PORT hreadyout differed at 35 edges

Result
------

The RTL and the netlist both do what *Creek-MSE interface* says
``hreadyout`` does during and right after an AHB reset, and no RTL-to-netlist
difference was found. The difference came from a race of the testbench's
stimulus, which the probe now removes. The figures of the earlier record came
from the simulator's build, where the control showed no difference, and the
fixed probe gives the same rows at the default seeds. The release-1.1 draw, and
the mutants with ``LOCKSTEP_SEEDS=2,3``, were not run again with the fixed
probe.

Three points about the testbench were found, none of them a design fault.
The section below fixes them.

- ``ahb_reset`` and the early return in ``ahb_run`` change the bus and
  ``hresetn`` in the time step of an hclk edge, against the testbench's own
  rule of driving a quarter period after the edge. In the Verilator build of
  the probe, the RTL copy took the last transfer with mixed values (a write
  taken as a read). The sign-off command also builds with Verilator and can
  do the same. The run passes either way.
- At step 0 of both sweeps, ``ahb_run`` starts a transfer while ``hresetn`` is
  low. *Creek-MSE interface* rules this out for a manager.
- The check *AHB response during hresetn* starts on the fourth hclk edge of a
  reset, not the second. The bad netlist above passes the testbench.

Testbench fixes
---------------

The three points are fixed in ``tb/creek_mse_tests.sv`` (commits ``19217f2``
and ``64363dc``):

- ``ahb_reset`` waits for the next hclk edge and lets ``hresetn`` fall a
  quarter period after it, when the manager drives the bus, and releases it a
  quarter to three quarters of a period after an edge. A transfer that a
  reset cuts is left at the manager's next drive point, a quarter period
  after the edge, instead of at the edge.
- The reset is due from the edge before the fall, and the manager starts no
  address phase while it is due. It still drives the data of a write whose
  address phase was taken at that edge, and its next address phase is taken
  at the 6th hclk edge after ``hresetn`` rises. At step 0 of both sweeps the
  write now goes out after the reset. ``hresetn`` still falls a quarter
  period after the edge at which it fell before, so steps 1 and later land it
  in the data phase and in the handshake as before.
- The flag of *AHB response during hresetn* is raised a quarter period after
  the second hclk edge after the fall. The check samples at each edge, so the
  third edge is the first to see the response that the second edge set,
  which is where the interface's guarantee starts. The random-start top's
  reset in traffic (``ahb_reset_exact``) does the same. At power-on, where
  ``hresetn`` starts low and never falls, the check still starts at the
  fourth edge.

With the reset now waited out, a STATUS poll of the flush that ``reset_all``
cuts with every reset ends after mc_rst_n has cleared the flush's start from
the scoreboard. The scoreboard now drops such an end, which would otherwise
pair with the next flush's start.

A new mutants folder (same command, PASS, 322 s, 27 of 30 and 17 of 20
caught) gave the same ``mutated.v`` names, and its copy with ``assign
hreadyout = _04492_;`` was built as the testbench's design in Verilator, as
the sign-off command builds the mutant bench. The testbench now fails it in
``reset_ahb`` at steps 1 to 4 of the snapshot sweep, on the third hclk edge
after each fall (``hresetn`` falls at 6,721.5, 6,897.5, 7,075.5 and
7,255.5 ns), and in no other run::

    [6727000] ERROR AHB response during hresetn
    [6903000] ERROR AHB response during hresetn
    [7081000] ERROR AHB response during hresetn
    [7261000] ERROR AHB response during hresetn
    BENCH FAIL

An RTL copy with ``hreadyout`` written as ``!error_first_q & !hold`` fails the
same way in the simulator and in Verilator. Both copies were kept outside the
repository.

The probe of commit ``2e71913^``, without the 1 ps input delay, now shows no
difference either, so the race is gone at its cause and not only in the
probe.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (commit ``85ddcc3``)
     - After
   * - AHB inputs and ``hresetn`` at an hclk edge
     - ``hresetn`` falls and the bus goes idle in the time step of the edge
     - every change a quarter period or more after the edge
   * - Step 0 of both sweeps
     - address phase driven 0.5 ns after ``hresetn`` fell
     - no address phase until the 6th edge after the release
   * - *AHB response during hresetn*
     - from the 4th edge after the fall
     - from the 2nd edge after the fall, sampled from the 3rd
   * - ``reset_ahb`` on the netlist copy without ``_06341_``, Verilator,
       starts 0 and 1
     - ``BENCH PASS``
     - ``BENCH FAIL``, 4 errors; the other 11 runs pass
   * - ``reset_ahb`` on the RTL copy, simulator and Verilator starts 0 to 2
     - ``BENCH PASS``
     - ``BENCH FAIL``, 4 errors, and at every ``+seed`` from 1 to 60
   * - Unmutated control of the probe without the input delay, Verilator,
       default seeds
     - 2 of 24 (``hreadyout`` in ``reset_ahb``), ``u_cg_regs`` in 2
     - 0 of 24, no gate difference
   * - Unmutated control of the fixed probe, default seeds
     - 0 of 24 in both builds (table above)
     - 0 of 24 in both builds, no gate difference
   * - Twelve runs on the RTL
     - pass
     - pass in the simulator, in Verilator from starts 0 to 2, in the
       netlist build from starts 0 and 1, and in the sign-off bench (18 of
       18 items, 20 s, the runs 2.3 s)

The release 1.1 sources that ``make eco-source`` makes still take every
patch, and their sign-off bench passed 18 of 18 items. The sign-off
command's gate-level check passed 24 of 24 items (340 s) on copies of the
synthesized netlist and the ``15_eco`` layout of the main build. The control
was not run with ``LOCKSTEP_SEEDS=2,3``.

Reset edges and the mc_rst_n port check
---------------------------------------

The same race remained at the other reset pins. ``mc_reset`` and
``lane_reset`` (``tb/creek_mse_tests.sv``) drove the pin low as they were
called, and most calls follow ``wait_mc`` or a wait on the lane clock, so
``mc_rst_n`` fell in the time step of an mc_clk edge (in traffic, in the
handshake and snapshot sweeps, in every flush cut and in ``reset_all``). An
exact hold was released a whole number of nominal periods later, on an edge
again, and a longer one 0 to 0.99 of a period after an edge, so on the edge
in one draw of 100. Every pin is sampled only by its own clock (``reset_sync``
clears at the pin and retimes on that clock), so only that clock's edges
matter. A search of the testbench for other inputs changed in the time step
of the edge that samples them found these:

- ``start_up`` released the four resets 0 to 2.99 mc_clk periods after an
  mc_clk edge in steps of 1/100. ``mc_rst_n`` rose on an mc_clk edge where the
  draw was a multiple of 100, ``hresetn`` on an hclk edge for some of those
  draws, and the lane resets at any phase.
- The lane senders drove ``laneN_valid`` and ``laneN_data``, and the top drove
  ``sched_occupancy`` and ``wr_ready``, with nonblocking writes at the edge
  that samples them.
- ``lane_reset`` raised the junk flag in the time step of the second lane
  edge, so the first junk sample was the third or the fourth edge, by the
  order of events.
- The random-start top released its exact holds 16 nominal periods after the
  assertion. With mc_clk at 0.833 ns, simulated at 0.834 ns, that came 16 ps
  early, as close as 4 ps to an edge.

The check of the credits and ``wr_valid`` during mc_rst_n was raised in the
time step of the fourth mc_clk edge after the fall. *Creek-MSE interface*,
section *Resets*, gives both credits and ``wr_valid`` as 0 from the third
mc_clk edge, which a check that samples at the edges first sees at the
fourth. Whether the fourth edge's sample was checked depended on the order of
the reset task and the monitors. The simulator and Verilator both ran the
task first, so the fourth edge was checked in both, but only by that order.

Fix
~~~

The reset tasks now change every pin off its own clock's edges
(commits ``aa417e9``, ``1339d5d`` and ``f429be1``):

- A reset called at an edge of its own clock falls a quarter period after it.
  One due within 20 ps of an edge, as in the half-cycle sweeps across a FIFO
  transfer, moves 20 ps past it, so the sweeps keep their steps.
- An exact hold counts 16 edges of its clock and is released at the phase of
  its assertion after the last of them, in both tops. A longer hold is
  released a quarter to three quarters of a period after an edge, and so are
  the resets at power-on.
- The lane senders and the scheduler inputs change a quarter period of their
  clock after the edge. The design still takes each value at the next edge.
- The junk flag is raised a quarter lane period after the first edge, so the
  sender drives junk from the second edge and the design first samples it at
  the third, the first edge the interface allows.
- The flag of the mc_rst_n port check is raised a quarter period after the
  third mc_clk edge, so the fourth edge is the first sample checked, in every
  build. The power-on checks start a quarter period after their edges too.

The bad design is a copy of the RTL outside the repository
(``build/bad_rtl``) in which ``lane_ingress`` clears ``credit_q`` from a copy
of ``rst_mc`` one mc_clk cycle late. A read taken at the third edge then
returns its credit at the fourth. The testbench fails it in ``reset_mc`` and
``reset_all`` and in no other run, in the simulator and in Verilator, for
example at the mc reset in traffic (``mc_rst_n`` falls at 1,761.75 ns, a
quarter period after the edge at which it fell before)::

    [1765500] ERROR lane0_credit high during mc reset
    [1765500] ERROR lane1_credit high during mc reset
    [4347500] ERROR lane1_credit high during mc reset
    BENCH FAIL

The testbench of ``0a6f38d`` fails the copy too, in the same two runs,
because both builds checked the fourth edge by the order of events.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (commit ``0a6f38d``)
     - After
   * - ``mc_rst_n`` and lane resets at the assertion
     - in the time step of an edge after a wait on the clock
     - a quarter period after it, or 20 ps or more from it in a sweep
   * - Exact holds
     - 16 nominal periods, on an edge, or 4 ps from one at 0.833 ns
     - the assertion's phase after the 16th edge
   * - Other releases, and those at power-on
     - 0 to 0.99 of a period after an edge, and on it in 1 of 100 draws
     - a quarter to three quarters of a period after an edge
   * - Lane senders, ``sched_occupancy`` and ``wr_ready``
     - nonblocking writes at the sampling edge
     - a quarter period after it
   * - Credits and ``wr_valid`` during mc_rst_n
     - flag raised at the 4th edge, 4th sample checked by the order of events
     - flag raised off the 3rd edge, 4th sample checked
   * - Bad copy, ``reset_mc`` and ``reset_all``, simulator
     - ``BENCH FAIL``, 8 and 8 errors
     - ``BENCH FAIL``, 7 and 6 errors; the other 10 runs pass
   * - Bad copy, ``reset_mc`` and ``reset_all``, Verilator
     - ``BENCH FAIL``, 8 and 8 errors
     - ``BENCH FAIL``, 7 and 7 errors
   * - RTL, twelve runs, simulator, default and both grade clocks
     - 12, 12 and 11 of 12 (workload at 1,668 with the lanes at 1.0 ns)
     - the same
   * - RTL, ``contention`` and the four reset runs at ``+seed=1`` to 40
     - not run
     - 200 of 200 at the default clocks in both builds, and at the 0.833 ns
       lanes in Verilator; with the lanes at 1.0 ns, 191 of 200 in Verilator
       (``contention`` at 9 seeds)
   * - ``make reset-random``, default and both grade clocks
     - not run
     - 16 of 16 each
   * - Sign-off bench, release 1.0 and the release 1.1 sources
     - not run
     - PASS, 18 of 18 items each
   * - ``contention`` at ``+seed=1`` to 40, lanes at 1.0 ns
     - fails at 8 seeds in both builds
     - fails at 10 seeds in the simulator and 9 in Verilator

Two points remain. The runs set the testbench's own flags
(``lane_send_enable``, ``wr_ready_mode``, ``occupancy_target``) in the time
step of an edge at which the senders and the scheduler process read them, so
the order of events decides which edge takes a new setting. No input of the
design changes at an edge any more, and the scoreboard follows what was
sent, so either order passes. The traffic is no longer identical between the
builds, though. ``contention`` at ``+seed=1`` ran 9,559 mc_clk cycles in the
simulator and 9,621 in Verilator, where the testbench of ``0a6f38d`` ran
9,559 in both. Keeping the senders' choice and their drive in separate
processes did not bring the builds together, so the shorter form was kept.
Reproduce a failure in the build that showed it.

``contention`` fails with the lanes at 1.0 ns and mc_clk at 0.834 ns at about
one seed in four, with ``line ... mixes paired records`` and ``record ... not
written out``, before the change as after it (seeds 4, 6, 22, 26, 29, 31, 36
and 40 before, in both builds). Its default seed passes. The cause, two
testbench faults, and their fixes are in the run record *Clock periods per
domain*, section *Contention with slow lanes*.

Testbench settings and shared state off the edges
-------------------------------------------------

With every input of the design off its clock's edges, the traffic of one seed
still differed between the simulator and the sign-off command's Verilator
build (``verilator --binary --timing``), because the testbench processes
share settings, the board and one random generator, and some of them met in
one time step. The runs were compared at ``+seed=1`` to 5, from the line that
gives the seed to ``BENCH PASS``. Only 16 of the 60 logs matched at the default
clocks, for example::

    simulator  contention: 10260 records sent, 1288 lines and 163 bursts written, 9559 mc_clk cycles, 0 errors
    Verilator  contention: 10260 records sent, 1288 lines and 163 bursts written, 9621 mc_clk cycles, 0 errors

A trace of every send and every scheduler drive showed where the two builds
first parted. Every such place in ``tb/creek_mse_tests.sv``,
``tb/creek_mse_tb.sv`` and ``tb/creek_mse_lane_driver.sv`` is listed below.

.. list-table::
   :header-rows: 1

   * - State
     - Written by
     - Read by
     - Change
   * - ``occupancy_target``, ``wr_ready_mode``, ``wr_ready_percent``
     - runs, after an mc_clk wait
     - scheduler process, at the mc_clk edge
     - the scheduler reads them at its drive point, a quarter period after the
       edge rounded down to the picosecond
   * - the board's random generator
     - runs, scheduler process (``wr_ready_mode`` 2 and 3), senders (records
       and noise)
     - the same
     - the scheduler draws at its drive point, and the runs step 1 ps past a
       lane edge in their time step after every mc_clk wait and AHB drive point
   * - ``lane_send_enable``, the lane queues and streams, ``latency_probing``
     - runs, after an mc_clk wait, an AHB transfer or a wait on lane 1
     - senders, at the lane edge
     - the same 1 ps step, and lane 1 in ``contention`` is enabled at least
       20 ps from a lane edge
   * - ``credits``
     - credit process, at the mc_clk edge
     - sender, at the lane edge
     - a credit handed back in the sender's time step is used from its next edge
   * - ``waiting``, ``queued``, ``credited``, ``credited_since_reset``,
       ``lines_out``
     - credit processes and write port monitor at the mc_clk edge, senders at
       the lane edge
     - the runs' polling loops, at the same edges
     - the loops read 20 ps after an mc_clk edge and 1 ps after a lane edge
   * - ``lane_in_reset``, ``credits`` and ``waiting`` in ``lane_reset`` and
       ``lane_resume``, ``lane_send_enable`` in ``mc_reset``
     - reset tasks, off their own clock's edge
     - credit processes at the mc_clk edge, senders at the lane edge
     - the tasks step 1 ps past the other clock's edge in their time step
   * - start of an edge wait (``wait_mc``, ``lane_edges``, ``clock_edge``,
       ``ahb_edge``)
     - runs
     - the wait itself
     - a wait started in the time step of that clock's edge steps 1 ps past it
       first, so the edge is never counted

``lane_junk``, ``mc_quiet_ports``, ``check_outputs`` and ``ahb_in_reset`` were
already written a quarter period after an edge. The first form of the change
noted the occupancy 209 ps after an mc_clk edge at 0.834 ns, later than the
quarter period within which the scoreboard counts a note as driven by that
edge, and ``throttle`` failed at every seed with the lanes at 1.0 ns::

    [4941033] ERROR line 00000026a slot 7 holds 3c78000ef3a6, not the next record of lane 0 stream 15

Rounding the delay down to the picosecond fixed it.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (commit ``256780c``)
     - After
   * - Logs that match, simulator and sign-off Verilator build, twelve runs
       at ``+seed=1`` to 5, default clocks
     - 16 of 60
     - 60 of 60
   * - The same, mc_clk and lane 0 at 0.833 ns, hclk at 2.0 ns
     - 27 of 60
     - 60 of 60
   * - The same, mc_clk at 0.834 ns, lane 0 at 1.0 ns, hclk at 2.0 ns
     - 30 of 60
     - 60 of 60
   * - ``contention``, ``pool`` and ``reset_all`` at ``+seed=1``, mc_clk
       cycles, simulator and Verilator
     - 9,559 and 9,621, 27,509 and 28,253, 12,997 and 14,273
     - 9,515, 29,619 and 13,389 in both
   * - ``make bench-runs``, default and 0.833 ns clocks
     - 12 and 12 of 12
     - 12 and 12 of 12
   * - Sign-off bench, release 1.0 and the release 1.1 sources
     - PASS, 18 of 18 items
     - PASS, 18 of 18 items, and its twelve logs match the simulator's
   * - ``make reset-random``
     - 16 of 16
     - 16 of 16
   * - ``make seeds SEEDS=1-120``
     - not run
     - 1,440 of 1,440
   * - Late-credit copy of the RTL, ``reset_mc`` and ``reset_all``
     - ``BENCH FAIL``, 7 and 6 errors in the simulator, 7 and 7 in Verilator
     - ``BENCH FAIL``, 8 and 7 errors, the same log in both builds, and the other
       10 runs pass
   * - mc_clk at 0.834 ns, lane 0 at 1.0 ns, ``+seed=1`` to 5
     - ``workload`` fails at 5 seeds, ``contention`` at seed 4, in the
       simulator
     - ``workload`` fails at 5 seeds, ``contention`` at seed 2, in both builds

The build of ``make seeds`` (``VERILATE`` in ``tools/tools.mk``) matched the
simulator in 55 of the 60 logs before the change and in all 60 after it.
Processes of different clocks that meet in one time step, such as the two
senders or a sender and the scheduler process in ``wr_ready_mode`` 2, still
draw in an order that a build could take differently, although none of the
compared logs showed it. The contention failures at
0.834 ns with the lanes at 1.0 ns came from two testbench faults, fixed as the
run record *Clock periods per domain*, section *Contention with slow lanes*,
describes; with both changes in, ``contention`` passed at those clocks at
seeds 1 to 200 (``make seeds SEEDS_PLUSARGS=...``, commit ``47161a3``). The
gate-level runs of the sign-off command were not repeated here.
