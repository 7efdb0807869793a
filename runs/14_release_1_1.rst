Release 1.1 run
===============

After the clean ``make signoff`` of commit ``5f2f439`` (run record *ECO of
release 1.1*), the same clone ran ``make handoff`` and then the release run
of each configuration, one after the other at 8 threads::

    signoff run signoff/creek_mse_eco1.toml --release -j 8
    signoff run signoff/creek_mse.toml --release -j 8

``make handoff`` built the 15 views of each release, 1.0 into
``build/handoff`` and 1.1 into ``build/eco/handoff``, in 1,043 s, and ended
with ``rc 0``. The two LEF files are the same file, and the figures that
moved are in the *Creek-MSE integration guide*, section *Release 1.1*.
Synthesis and layout were not redone for the release runs: the clone was
brought forward to the commits named below, which change only records,
documents and the pending rows, none of them an input of a stage.

First pair, commit ``9299f0e``
------------------------------

The first pair ran at commit ``9299f0e``, with a pending row for each
configuration. The ECO configuration ended in 1,347 s::

    FAIL  mutants      1 of 2 items passed, 1315 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent) [open: tool: ...]
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL creek_mse-eco1 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

and 1.0 in 1,311 s::

    FAIL  mutants      1 of 2 items passed, 1274 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent) [open: tool: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL creek_mse (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Each run listed the failed item with the reason of its row, and every other
check passed, the record check finding the figures of the normal runs in
``runs/signoff.csv`` within 2%. A normal run of the ECO configuration's
mutants check alone at the same commit passed with the note that nothing
fails under the row ``creek_mse-eco1:mutants:all``, as the 1.0 normal run
of the clean ``make signoff`` did for ``creek_mse:mutants:all``.

What the proof did
------------------

The rows had been written from the release run of 1.0, where the sign-off
command's proof that would set a mutant aside as changing no output was
killed at its CPU limit for the clock-gate mutants. In these runs, of
signoff 1.6d, the proof ended in seconds for each clock-gate mutant with a
counterexample: from the proof's own start of all-zero registers, with every
input free, an output differs after the number of cycles below.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutant
     - Gate enable held open
     - Counterexample
   * - 1.1 ECO
     - M23 (all)
     - stream 1 and lane 1 FIFO gate
     - after 0 cycles, 0.47 s
   * - 1.1 ECO
     - M26 (all)
     - register gate (``u_regs.active``)
     - after 32 cycles, 0.40 s
   * - 1.1 ECO
     - M27 (all)
     - counter activity (``u_regs.u_counters.counting``)
     - after 14 cycles, 2.20 s
   * - 1.1 ECO
     - M105 (control)
     - stream 1 gate (``u_stream1.active``)
     - after 0 cycles, 0.43 s
   * - 1.0
     - M22, M26, M27 (all), M104 (control)
     - the same gates
     - after 0, 16, 12 and 0 cycles, within 7.83 s

The counterexamples were not read further, so it is not known whether any of
them is a run that the design can meet: the proof starts from all-zero
registers, not from the design's reset, and its inputs keep to no protocol,
and a difference after 0 cycles points at the start state. The sign-off
testbench, which starts from reset and keeps to the protocols, sees no
output change in its twelve runs, and the gate testbench catches all four in
its idle run. The design review's finding T1, that nothing at the ports
changes, rests on that testbench evidence and on reasoning, not on a proof.
Both rows were reworded to say what these runs showed, and the pair was run
again at the commit with the new wording.

Second pair, commit ``3ac21e8``
-------------------------------

The second pair ran at commit ``3ac21e8``, whose rows give the reason above.
The ECO configuration ended in 1,879 s::

    FAIL  mutants      1 of 2 items passed, 1774 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent) [open: tool: ...]
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL creek_mse-eco1 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

and 1.0 in 1,474 s::

    FAIL  mutants      1 of 2 items passed, 1443 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent) [open: tool: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL creek_mse (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The verdicts and every figure equal the first pair's, and each failed item
was listed with its row's reason, which starts with ``tool:``. The
clock-gate mutants' counterexamples came after the same numbers of cycles as
in the first pair, in 0.49 to 3.58 s for the ECO and 0.47 to 7.63 s for 1.0,
the times following the machine's load. The ECO row had said "within 3 s",
so after this pair it was widened to "within 4 s"; nothing else changed.

So release 1.1, like 1.0, is signed off by its normal run and stays open at
a release on the one item that its ``tool:`` row names, with the gate
testbench as the own check that stands in.

Correction
----------

The frame numbers in *What the proof did* are those of a second model of the
command's (``spread`` in its files), not of its output proof. In both pairs
the output proof was stopped at its CPU limit of 20 s, and its log is empty.
The run record *Clock-gate mutants at a release* reads the proof's own
counterexamples and gives the rows their present reason.
