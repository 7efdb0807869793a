Release 1.0 run
===============

After the second clean ``make signoff`` (run record *Clean sign-off at the frozen outline*), the same
clone of commit ``8ea1632`` ran ``make handoff`` and then
``signoff run signoff/creek_mse.toml --release -j 8``.

``make handoff`` built the 15 views of the layout and the reports in 283 s
and ended with ``rc 0``. After the timing models were calibrated on the
sign-off timer (run record *Hand-off views against the routed design*, section *Model calibrated on the
sign-off timer*), the same clone, updated to commit ``de7d2ae``, ran
``make handoff`` again in 532 s with ``rc 0``. Synthesis and layout were not
redone, because none of their inputs had changed. The views were compared with the routed design in
the section *Final layout* of the run record *Hand-off views against the routed design*.

The release run ended::

    FAIL  mutants      1 of 2 items passed, 1533 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL creek_mse (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed with the figures of the clean run, and the record
check found them equal to ``runs/signoff.csv``. Control logic caught 16 of
20 and passed.

Cause
-----

A release counts the mutants that the sign-off testbench catches, and not
those of an extra bench. The sign-off testbench may not reach inside the
design, and three mutants in the draw over all modules hold a clock-gate
enable open (M22 on the stream 1 gate, M26 and M27 on the register
gate), which changes no output. The gate testbench catches all three, so the
normal run counts 27 of 30, and the release 24. The fourth such mutant, M104
on a stream gate, lies in the control draw, which passes either way.

The sign-off command would set such a mutant aside once its proof shows that
no output changes. On this design each proof is killed at its limit of 20 s
of CPU time with no answer, so the mutants stay survivors.

Three attempts were made:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Bind the gate check into the sign-off testbench
     - refused by the design check, since the testbench would reach inside
       the design
   * - Gate testbench as an extra bench
     - 27 of 30 in every run but a release, where 24 of 30
   * - ``patience = 4`` in a copy of the configuration without the extra
       bench, mutants only (not committed)
     - 24 of 30, with every proof still limited to 20 s of CPU time

The remaining survivors, M0, M6 and M10, are reasoned in the design review
(section *Mutation survivors*): M0 needs about 8.4 million mc_clk cycles,
more than the testbench's 40 s allow, and M6 and M10 cannot change an output.
The release therefore stays open on this one check, and the design and the
layout are left as they are.
