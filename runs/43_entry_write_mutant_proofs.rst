Equivalence proofs of the entry-write mutants
=============================================

Two survivors of the mutation check in control logic had neither a test nor a
proof: the line allocator's and the close queue's entry writes. They are M93
and M96 in the draw of the grade and of its compact derivative, and M91 and
M95 in the draws of releases 1.0 and 1.1, with the same change at the same
place. The design review, finding T5, argued that they write only entries
outside the queue's count, which are written again before they are counted,
so that no input can make them visible. No bench checks those entries,
because nothing outside the module reads them. This record replaces that
argument with a proof for each mutant, shows the proof failing on bad inputs,
and adds lockstep runs of the sign-off command's own mutated netlists. The
design, the constraints, the layouts and the sign-off testbench did not
change, and neither did the count that the command makes at a release.

The mutants
-----------

The mutated netlists of the sign-off runs (``mutated.v`` of the mutation
check's folder, in the grade's normal run of commit ``c54fb94`` and in the
release runs of all four configurations at commit ``5ec361a``) tie each
mutant to one cell, the same in every draw. The source loops
are unrolled there, so the mutant changes a single iteration:

- M93 and M91, ``rtl/line_allocator.sv`` line 141: ``append[0]`` stuck at 1
  in ``append[0] && 4'(i) == kept``, in the cell that compares ``kept`` with
  7. When nothing is appended and eight entries less the grants are kept,
  entry 7 of the ready list takes ``found_line[0]`` although the count does
  not move.
- M96 and M95, ``rtl/coalescer_close_queue.sv`` line 124 (line 83 in the
  file of 1.0's release commit): ``close_take[1]`` stuck at 1 in the entry
  write, in the cell that compares ``kept + close_take[0]`` with 4. When lane
  1 takes no close and that sum is 4, entry 4 takes lane 1's close bus
  although the count does not move.

``scripts/mutant_source.py`` writes each mutant back into a copy of its
source file at that iteration (``allocator_append7``, ``closes_take4``), and
stops if the text it changes is not found exactly once.

What the proof claims
---------------------

Each proof compares the changed module with the unchanged source, both from
one reset cycle, with registers free (not paired one to one), over every
input sequence. It compares what the module's users read, which two wrappers
in ``tests/mutants/`` define:

- ``allocator_seen`` shows ``alloc_line[k]`` only while ``alloc_grant[k]``
  is set, and every other output as it is.
- ``close_queue_seen`` shows ``line_num``, ``line_index`` and ``line_fill``
  of slot k only while ``line_valid[k]`` is set, and every other output as it
  is. The coalescer answers each close look-up from the queried line and its
  own state alone, so the look-up is modelled as any function of the line that
  may change every cycle: ``query_blocked[k]`` is bit ``query_line[k]`` of a
  free 256-bit input for each k. Both copies get the same input, and each
  answers from its own ``query_line``.

The qualifiers were read from the RTL and are not part of the proof. In
``rtl/stream_state.sv`` a stream unit passes ``alloc_line`` on as
``slot_line`` and raises ``slot_valid`` for a new line only with
``alloc_grant``, and its table takes ``written_state`` only on ``retire``,
which needs the grant for a new line. ``rtl/coalescer_slot_queue.sv`` stores
``slot_line`` only on ``enter``, which needs ``slot_valid``. The close
queue's ``query_line`` goes only to the slot queues' and write buffers'
``holds_line``, which are combinational. The batcher intake pushes a pair
only with a valid bit set and keeps both valid bits with the data
(``rtl/batcher_intake.sv``, ``incoming``). How the batcher treats a slot
without its valid bit after the intake was not traced, and the coalescer's
RTL assertion that reads ``u_closes.entry`` is a simulation check, not logic.

The proofs for the close queue run with and without the grade's define. The
allocator's file has no define. Neither file was changed by the 1.1 patches,
``rtl/line_allocator.sv`` is unchanged since 1.0's release commit
``95b444e``, and ``rtl/coalescer_close_queue.sv`` differs from it only by
lines under ``CREEK_MSE_G12`` (``git diff 95b444e -- rtl/coalescer_close_queue.sv``
adds nothing else). So the proofs without the define hold for 1.0 and 1.1, and
those with it for 2.0 and 2.1.

The reference is the unchanged source as read by synthesis, and the changed
module is synthesized. The checker's certificate of each proof is checked by
its own proof checker. ``tools/README.rst`` names the tools of this step, and
``tools/mutant_proofs_log.txt`` holds their verdict lines.

Runs
----

``make mutant-proofs`` and ``make mutant-proofs-demo`` ran one after the
other at commit ``56abf2e``, each row on 2 threads, the rows of one target
side by side (``scripts/mutant_proofs.sh``). They took 157 s and 8 s.

.. list-table::
   :header-rows: 1

   * - Row
     - Compared
     - Result
   * - ``allocator``
     - M93 (M91) against ``rtl/line_allocator.sv``, behind ``allocator_seen``
     - equivalent, as expected
   * - ``closes``
     - M95 against ``rtl/coalescer_close_queue.sv`` without the define (1.0,
       1.1), behind ``close_queue_seen``
     - equivalent, as expected
   * - ``closes_g12``
     - M96 against the close queue with ``CREEK_MSE_G12`` (2.0, 2.1)
     - equivalent, as expected
   * - ``bad_allocator``
     - bad input: ``append[0]`` stuck at 1 at both of its uses in
       ``ready_next``, so that lane 1's found line goes one entry too high and
       a counted entry takes a line that was never found
     - different, as expected; first output found: ``alloc_line_seen``
   * - ``bad_closes``, ``bad_closes_g12``
     - bad input: ``close_take[0]`` stuck at 1 at both of its uses in the
       entry write, so that a close of lane 1 alone goes one entry too high
     - different, as expected, in both structures; first output found:
       ``line_fill_seen``
   * - ``bare_allocator``
     - M93 without the wrapper: the allocator's own outputs
     - different, as expected; first output found: ``alloc_line``
   * - ``bare_closes``, ``bare_closes_g12``
     - M95 and M96 without the wrapper
     - different, as expected; first output found: ``query_line``

The bare rows show that each mutant survives synthesis and does change the
module's outputs, on the lines that no user reads: a ready list or close
queue with nothing counted still presents its entry 0, and the written entry
shifts down to it. So the wrappers' qualifiers are what the proofs rest on,
and each is stated above with where it was read.

A check that cannot decide fails. With ``MUTANT_WALL=1`` the proof rows got no
answer within the one-second budget, and ``make mutant-proofs`` failed with
``3 rows, 3 failed``. A row that leaves no result also fails the script.

Lockstep runs at the ports
--------------------------

The proofs judge the source at the module's boundary. The sign-off command's
own mutated netlists were run beside the RTL by ``scripts/mutant_lockstep.py``,
as in *Mutants of the grade at a release*: the twelve runs of the sign-off
testbench with the default seed and seeds 2 and 3, each from an all-zero and
an all-one start, 72 runs a mutant, at the grade's clocks for the grade's
draw of commit ``c54fb94`` and at 1.0's clocks for 1.0's draw of the release
run of commit ``5ec361a`` (summary ``runs/entry_mutant_lockstep_summary.txt``)::

    scripts/mutant_lockstep.py --mutants build/g12/signoff_pass2/mutants --root . \
        --design build/g12_mut/config/design_g12.json --out build/mutant_proofs/lockstep_g12_probe --jobs 4 \
        --verilate "$(VERILATE)" --seeds 2,3 --plusargs "+mc_period_ns=0.833" 93 96
    scripts/mutant_lockstep.py --mutants OUT/creek_mse/mutants --root . \
        --out build/mutant_proofs/lockstep_10_probe --jobs 4 --verilate "$(VERILATE)" --seeds 2,3 91 95

``OUT`` is the folder of the release runs tried again at ``5ec361a`` (run
record *Checks after release 2.1*). For these runs the lockstep bench (commit ``cc7ef97``) also counts, on the
reference RTL, the edges of each module's clock at which the mutated cell
would write: the allocator with seven entries kept and nothing appended, and
the close queue with no close from lane 1 and four entries kept with lane
0's close.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutants
     - Runs with a port difference
     - Allocator entry 7 written
     - Close queue entry 4 written
   * - the grade's
     - M93, M96, and the unmutated control
     - 0 of 72 each, no gated clock edge differing
     - 35,520 edges, in 68 of 72 runs
     - 5,546 edges, in 66 of 72 runs
   * - 1.0's
     - M91, M95, and the unmutated control
     - 0 of 72 each, no gated clock edge differing
     - 22,490 edges, in 66 of 72 runs
     - 3,298 edges, in 66 of 72 runs

So the testbench drives both mutated cells thousands of times and no port
moves, as the proofs say. The counts are the reference's and so the same for
every mutant of a draw. A first set of 72 runs a mutant of the grade's draw,
before the count was added, gave the same verdicts. ``build/g12_mut/eco_src/rtl``,
the grade's sources of the description, was compared with
``build/eco/src/rtl`` first and is the same.

What changes
------------

- Every survivor of the control-logic draws now has a test or a proof: M93
  and M96 (M91 and M95) these proofs, M99 (M97) and M106 the coalescer unit
  bench, M103 the control register unit bench (run record *Checks after
  release 2.1*), and the clock-gate enable mutants M104 of 1.0 and M105 of
  1.1 the gate testbench (design review, finding T1).
- The design review's finding T5 names the proofs, and CI runs both targets
  in its source chain. ``.ci/run`` in a fresh clone of commit ``5e3dc2c``,
  with only ``PATH`` and an empty ``HOME`` set and no other run on the
  machine, took 10 min 59 s and ended with ``24 passed, 0 failed``; the
  proofs took 104 s and their demonstration 8 s at the end of the source
  chain (run table, section *CI time*).
- The sign-off command still counts M93 and M96 as survivors, since it
  judges the sign-off testbench alone. Its count at a release is unchanged,
  24 of 30 over all modules, and the control-logic draw meets its bar in
  every run. The rows in ``signoff/pending`` are unchanged.
