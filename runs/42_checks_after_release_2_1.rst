Checks after release 2.1
========================

This record gathers the checks made on the four released layouts after release
2.1: the flow read against the revised notes on closing, the drain's crossing
of the eastern coalescer column and the mc_clk insertion of 2.1, two
weaknesses that the release notes listed without a measurement, the release
runs that tried the ``tool:`` rows again, unit bench checks for the mutants
that they leave, and a clean ``make signoff`` of the tree with all of these.

The sign-off command's help on closing was revised after its version 1.2. Two
of its ASAP7 notes concern how a timer with more than one corner loaded reads
a layout: a block's timing views must be written in a session a corner, since
with several corners loaded the fast view got the slow clock-to-output and
hid hold at the parent, and a final report that read the SPEF once with
several corners loaded left the fast corner's hold 6 ps off, where a
``read_spef -corner`` for each corner equalled sign-off's. A third asks for
the views to be written from constraints without ``set_driving_cell``. The
revision is also the occasion to try every ``tool:`` row again. Nothing in the
design, the constraints or the layouts changed.

Timing views
------------

``flow/handoff.tcl`` already writes each timing view in a session of its own,
with only that corner's libraries read, and ``make handoff``,
``make g12-handoff`` and ``make compact-handoff`` call it once for each
corner. It sets ``::timing_view``, under which the common constraints leave
out ``set_driving_cell`` on the inputs. Both notes were therefore met by the
views of every release as compared in their run records (*Hand-off views
against the routed design*, *Hand-off views of the grade against the routed
design* and *Hand-off views of the compact derivative against the routed
design*), and no view was written again.

SPEF read once with two corners loaded
--------------------------------------

Every stage of the flow that times a routed layout loads the slow and fast
corners in one session and reads the stage's SPEF once, without
``-corner``: ``flow/final.tcl``, ``flow/route_timing.tcl``, the ECO stage
``flow/eco.tcl``, which repairs the last hold misses from that reading, and
the report of release 1.1's ECO routing, ``flow/eco_route.tcl``. If the
router's timer applied such a reading to one corner only, the flow would
repair hold at the fast corner against wires that it does not see.

``scripts/spef_corners.tcl`` loads a routed stage at both corners with the
functional constraints against the built tree, reads its SPEF once without a
corner, or once for each corner, and prints the worst setup and hold slack of
each clock at each corner with its endpoint. ``make spef-corners`` runs both
readings and fails where any line differs (``make g12-spef-corners`` and
``make compact-spef-corners`` for the grade and the derivative; ``FLOW_DIR``
and ``FINAL_STAGE`` for the ECO layout of 1.1). It reads the layouts and
rebuilds nothing. On the released layouts of all four releases, at 2 threads:

.. list-table::
   :header-rows: 1

   * - Layout
     - Lines
     - Worst setup, SS, ps
     - Worst hold, FF, ps
     - Sign-off's setup and hold, ps
     - Readings
   * - 1.0, ``build/flow/15_eco``
     - 20
     - +33.91
     - +15.26
     - +41.4, +14.2
     - the same
   * - 1.1, ``build/eco/flow/17_eco_route``
     - 20
     - +33.90
     - +14.78
     - +39.9, +14.2
     - the same
   * - 2.0, ``build/g12/flow/15_eco``
     - 20
     - +24.89
     - +12.93
     - +24.5, +12.7
     - the same
   * - 2.1, ``build/g12_compact/flow/15_eco``
     - 20
     - +24.35
     - +13.41
     - +24.3, +13.1
     - the same

The router's timer applies a SPEF read without a corner to both corners, so
the note's trap is not in this flow, and its fast-corner hold stands within
1.1 ps of sign-off's on every release. The sign-off figures are those of the
clean runs named in the README. The flow's setup at 1.0 reads 7.5 ps below
sign-off's; the router's timer reads one cell of 1.0's worst path 5.2 ps
slower than the open timer does (run record *Slack survey of the 1.0 layout
at the slow corner*), and the rest of the gap was not traced. At the grade
and the derivative it is within 0.4 ps.

``make compact-spef-corners-demo`` shows the comparison failing on the trap
itself, the SPEF read for the slow corner only. The fast corner is then timed
without the routed wires, and its worst hold moves from +13.41 ps to
-14.90 ps (``u_egress.upper_q[14]``'s scan enable)::

    < fast hold mc_clk 13.41 u_egress.port_data_q[171]$_DFFE_PP_/SI
    ...
    > fast hold mc_clk -14.90 u_egress.upper_q[14]$_DFFE_PP_/SE
    spef: the readings once and slow differ
    demo: failed as it should

The flow's stages were not changed, since the reading they make is the one
that the note asks for in effect, and a change to them would move the
released layouts' stage inputs for no change in any result.

Drain's crossing of the eastern coalescer column
------------------------------------------------

The specification's section *Floorplan* said that the drain's read is
registered beside the banks before it crosses to the east edge, and the
release notes of 2.1 listed that the placer puts most of the capture
registers in the egress strip instead. The figures behind that row came from
short scripts that were not kept. ``scripts/drain_crossing.py`` now makes
them from a routed DEF: it finds the eastern coalescer column from the bank
macros' places and the SRAM's LEF, counts the drain's capture registers
(``u_coal.u_drain.capture_word*``) west of the column, within its x span and
east of it, and counts the nets with an M6 wire across the column's middle
within its height, and those of them that join a bank's ``rd_out`` pin.
``make drain-crossing`` runs it on ``FLOW_DIR`` (``make g12-drain-crossing``,
``make compact-drain-crossing``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Capture registers west, within, east
     - Nets across on M6
     - Of them bank read data
   * - 1.0 (``15_eco``)
     - 448, 0, 0
     - 633
     - 0
   * - 1.1 (``17_eco_route``)
     - 448, 0, 0
     - 633
     - 0
   * - 2.0 (``15_eco``)
     - 9, 2, 437
     - 734
     - 435
   * - 2.1 (``15_eco``)
     - 8, 0, 440
     - 696
     - 439

The grade's 437 and 734 are the figures of run record *Placement of the
compact derivative*, which that record read with its own short scripts. Its
figures for the derivative, 442 registers and 766 nets (493 of them read
data), were read on plan A's first routed layout, before the target density
of global placement was raised (run record *Cells added by the flow*); the
table gives the released layout. The specification now says that 1.0 and 1.1
register the read beside the banks and that the grade and the derivative do
not, with these figures (sections *Floorplan*, *Floorplan and power grid at
the grade* and *Routing over the coalescer columns*). The script stops with
exit status 1 on a DEF cut short and on a LEF without the macro::

    drain: /tmp/cut.def does not end with END DESIGN
    drain: no SIZE of fakeram_256x64 in .../lef/fakeregfile_64x64.lef

mc_clk insertion of the derivative
----------------------------------

The plan expected the derivative's shorter trunks to lower the mc_clk
insertion, and it fell by 9 ps only, from 287.4 ps to 278.4 ps at SS, which
the release notes of 2.1 listed as not analysed. ``scripts/clock_path.tcl``
follows the clock net of a sink back to the mc_clk pin, driver by driver,
and prints the derated late arrival at each cell's output at the slow corner,
as ``scripts/clock_report.tcl`` measures the insertion. ``make clock-path``
runs it on the latest sink of each layout, as the clock reports name them:
filter bank 0's read clock in 2.0 and ``u_coal.u_drain.result_word[7][29]``
in 2.1.

.. list-table::
   :header-rows: 1

   * - Sink
     - 2.0: cells, arrival
     - 2.1: cells, arrival
     - Path
   * - ``u_filter.g_bank[0].u_ram.u_macro/rclk``
     - 8, 287.4 ps
     - 7, 274.2 ps
     - root buffer, top-level buffers (three in 2.0, two in 2.1), the filter
       gate ``u_cg_filter``, three levels under it
   * - ``u_coal.u_drain.result_word[7][29]$_DFFE_PP_/CLK``
     - 7, 278.7 ps
     - 7, 278.4 ps
     - root buffer, one top-level buffer, the coalescer gate ``u_cg_coal``,
       four levels under it

Each cell on these paths takes 25 to 48 ps with its wire. The shorter trunk
took one top-level buffer off the filter gate's branch, which lowered that
branch by 13.2 ps. The coalescer gate's branch keeps its four buffer levels
under the gate, since it clocks the same registers in both layouts, and
arrives within 0.3 ps of 2.0's. In 2.0 it reached this register 8.7 ps
before the filter branch reached bank 0; in 2.1 it sets the insertion, so the
insertion fell by about that difference and not by the filter branch's
13.2 ps. A lower figure would need fewer levels under the coalescer gate. No
change was tried, since the limit is 350 ps and the skew is 17.6 ps.

The script stops on a sink that the layout does not have
(``make compact-clock-path CLOCK_PATH_SINKS='u_coal.u_drain.no_such_q/CLK'``)::

    Error: clock_path.tcl, 77 clock-path: no pin u_coal.u_drain.no_such_q/CLK
    clock-path: failed

Tool rows tried again
---------------------

Each configuration's release run was made again with signoff 1.6d, the
version of every earlier release run, as ``signoff run signoff/NAME.toml
--release``, in a clone of commit ``5ec361a`` whose build folder was the
project's build folder, holding the released layouts of all four releases
(their synthesized netlists and routed DEFs equal, by SHA-256, those of the
clean runs of commits ``641bab5`` and ``d97b4b1``). Each run had its own
``--out`` folder. The clone stood where the lock's folder is not found, so
the lock check was not applicable in these runs; ``signoff lock`` in the
working tree ended in LOCK PASS the same day.

The four runs were first started side by side at ``-j 3``. The machine's
out-of-memory killer ended the runs of 1.0 and 2.1 after 357 s and 644 s,
with three of the sign-off command's processes at 12 to 14 GB each; those
two were started again, side by side at ``-j 6``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Threads, time
     - Verdict
     - Mutants over all modules
     - Survivors over all modules
   * - ``creek_mse`` (1.0)
     - 6, 1,404 s
     - SIGNOFF FAIL, 27 passed, failed: mutants
     - 24 of 30, bar 26
     - M0, M6, M10, M22, M26, M27
   * - ``creek_mse-eco1`` (1.1)
     - 3, 2,418 s
     - SIGNOFF FAIL, 28 passed, failed: mutants
     - 24 of 30, bar 26
     - M0, M6, M10, M23, M26, M27
   * - ``creek_mse_g12`` (2.0)
     - 3, 2,427 s
     - SIGNOFF FAIL, 27 passed, failed: mutants
     - 24 of 30, bar 26
     - M0, M6, M10, M11, M23, M26
   * - ``creek_mse_g12_compact`` (2.1)
     - 6, 1,373 s
     - SIGNOFF FAIL, 27 passed, failed: mutants
     - 24 of 30, bar 26
     - M0, M6, M10, M11, M23, M26

Every other check passed or was not applicable, with the same reasons as in
the release runs before. The figures lines equal those of the clean runs to
the last digit: setup 41.416, 39.916, 24.529 and 24.253 ps, hold 14.183,
14.183, 12.693 and 13.051 ps, power 142.03, 142.06, 170.23 and 170.52 mW.
The draws and survivors are those of the rows in ``signoff/pending``, and
the control-logic draws caught 16, 16, 15 and 15 of 20 (bar 14), as the
release runs before them. For the clock-gate mutants the command's proof
again ended at its fixed CPU limit: at 2.1,
``proofs/proof23.log`` is empty after ``prlimit --cpu=20``, and the command's
analysis that would set the mutant aside found the change spreading in frame
0 (``spread23.log``), as the rows explain. The command is unchanged since the
earlier release runs, so the same answer was expected; the four ``tool:``
rows stay as they are.

Close look-up survivors M6 and M10
----------------------------------

Every draw leaves M6 and M10, the two changes to the close look-up that the
design review's findings T3 and T6 describe, and until now no own check was
named for them. The coalescer unit bench (``tests/unit/coalescer_tb.sv``)
now compares, each cycle before the edge, both lines that the close queue
looks up with the slots that the bench has sent and not yet seen written to a
bank. The look-up must answer blocked exactly when such a slot of the line is
held: an answer of free releases the line early, and an answer of blocked
holds a close back, which is how M6 and M10 move lines and credits at the
ports. A look-up of a close queue entry never written is unknown in the
four-state simulator and is not judged.

The bench passes with the check in both structures. ``+mutant_queue_compare``
and ``+mutant_buffer_valid`` force the two changes as the draws describe
them, in their one instance each: lane 0's slot queue reads its head line with
bit 2 set in its look-up (M6), and bank 7's write buffer inverts entry 0's
valid bit in its look-up (M10). ``tests/unit/coalescer_checks.sh`` runs both
with and without the grade's define and expects the check's message
(``make unit-benches``, 35 runs in 29 s, all as expected)::

    coalescer checks: mutant_queue_compare failed as it should: ERROR: ... cycle 62: close look-up 0 of line 10 free with a write of the line held
    coalescer checks: mutant_queue_compare_grade failed as it should: ERROR: ... cycle 62: close look-up 0 of line 10 free with a write of the line held
    coalescer checks: mutant_buffer_valid failed as it should: ERROR: ... cycle 64: close look-up 0 of line 10 blocked with no write of the line held
    coalescer checks: mutant_buffer_valid_grade failed as it should: ERROR: ... cycle 64: close look-up 0 of line 10 blocked with no write of the line held

With the look-up check switched off in a scratch copy of the bench, both
forced mutants still fail the unit bench, on the RTL's own assertion that no
line is released with a write in a bank's buffer (``rtl/coalescer.sv``, line
385). The sign-off command's mutation check reads the RTL without
assertions, and the unit bench is not one of its benches, so neither changes
the release count: M6 and M10 stay survivors of the sign-off testbench, which
checks only what the interface fixes, and the pending rows of the grade and
the derivative now name the unit bench as the own check for them.

Index mask survivor M0
----------------------

M0 builds bit 22 of the batcher intake's index mask from the constant 20
instead of 22, which keeps index bit 22 for regions of 21 and 22 bits. At the
ports it needs 2^22 line opens (design review, finding T4). The row batcher
unit bench (``tests/unit/row_batcher_tb.sv``) drives the line indices itself
and places each line by the specification's mask in its reference, but ran
regions of 5, 6, 20 and 24 bits only. It now runs a phase with regions of 21
and then 22 bits and random 24-bit indices, 5,000 cycles each, and passes in
both structures. ``+mutant_index_mask`` forces the mutant's mask in the
intake, and ``make unit-benches`` expects the bench's address error in both
structures (37 runs in 30 s, all as expected)::

    unit: row_batcher_tb_released_mutant_index_mask failed as it should in 0 s: ERROR cycle 125852: drain address 30057c60c, expected 30017c60c
    unit: row_batcher_tb_grade_mutant_index_mask failed as it should in 0 s: ERROR cycle 124250: drain address 300509830, expected 300109830

The new phase moves the bench's closing figure ``mean_burst_lines_all`` from
1.87 to 1.72 in the grade's structure, since its short regions give short
bursts; no document quotes that figure. As for M6 and M10, the release count
of the sign-off command does not change.

Control-logic survivors of the grade's draw
-------------------------------------------

The grade's draw in control logic passes its bar with 15 of 20 and leaves
M93, M96, M99, M103 and M106, the same in 2.1. The design review, finding T6,
now classes them. Two of them had no bad input of their own in the unit
benches, and both fail the benches unchanged:

- M103 never copies bits 47 to 32 of the burst counter into its snapshot
  (``rtl/ctrl_counters.sv``, line 63; the mutated netlist gates only that
  copy of counter 5). The control register unit bench's carry cases put each
  counter just below a 2^32 boundary, and with ``+mutant_snapshot_upper``,
  which holds those snapshot bits at zero, it fails with
  ``ERROR snapshot with carry case 0: counter 5 reads 12, expected
  241407226806284``. ``make unit-benches`` expects that failure.
- M99 holds ``buffers_empty`` true for one bank; it is the change of M97 in
  the draws of 1.0 and 1.1 (finding T5). With
  ``+mutant_buffers_empty_bank=B`` the coalescer unit bench leaves bank B out,
  and it fails for each of the eight banks in both structures with ``idle
  with N writes in the bank B buffer``, between cycles 35 and 8,971 in the
  grade's. ``tests/unit/coalescer_checks.sh`` runs all sixteen.

M106 is the change that ``+bad_release_hold`` already forces. M93 and M96
write entries outside the kept count (finding T5), which no bench checks.
``make unit-benches`` passed 38 runs of 38 as expected after these changes, in
36 s.

Clean sign-off with these changes
---------------------------------

A fresh clone of commit ``8e3abe1``, which holds every change above, ran
``make signoff`` once with an empty build folder and the default ``-j 8``,
on 8 of the machine's cores while ``.ci/run`` of the same commit took the
other 7. It rebuilt all four releases from the sources to GDS, ran the whole
sign-off run of each configuration and the own scripts of each with both
latency checks, took 98 min 22 s and ended with exit status 0 (excerpt
``runs/signoff_summary_8e3abe1.txt``)::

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

The routed DEFs of the four releases equal those of the release commits by
SHA-256 (``743bc093...``, ``842d5fb8...``, ``a20a3204...``,
``ff031026...``), and the figures lines give the same setup slack (41.416,
39.916, 24.529 and 24.253 ps), hold slack (14.183, 14.183, 12.693 and
13.051 ps) and power (142.03, 142.06, 170.23 and 170.52 mW) as the clean run
of commit ``641bab5``.
