Release run of the compact derivative
=====================================

``signoff run signoff/creek_mse_g12_compact.toml -j 8 --release`` judged the
closed layout of the compact derivative (run record *Full pass and closure of
the compact derivative*) with the release bars. It ran twice. The second run,
at commit ``6e72f1b``, took about 17 min and ended in SIGNOFF FAIL on one check,
the mutants bar, which ``signoff/pending`` lists under a ``tool:`` row (excerpt
``runs/compact_release_summary_6e72f1b.txt``)::

    FAIL  mutants      1 of 2 items passed, 999 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent); see build/g12_compact/signoff_release/mutants/mutants.csv [open: tool: ...]
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL creek_mse_g12_compact (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed with the figures of the normal run: setup slack
+24.3 ps and hold slack +13.1 ps at 0.833 ns, 170.52 mW, 31,928 um2 of die
against the goal of at most 32,000 um2, and coverage of 100% of lines and
99.7% of branches by the sign-off testbench alone.

First run
---------

The first run started at commit ``c3c118a`` on the same layout. While it ran,
the commits that keep the shared constraints in one file
(``constraints/creek_mse_common.sdc``, run record *Common constraints of the
releases and the grade*) were taken into the working tree that the run read.
Its timing sessions had read the grade's constraints in their old
arrangement, and its ``exceptions`` check then looked for each exception's
comment at the old line numbers in the rewritten file::

    FAIL  exceptions   2 of 3 items passed, 1060 s
            fail reasons: 17 of 18 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_case_analysis at constraints/creek_mse_g12.sdc:23, set_max_delay at constraints/creek_mse_g12.sdc:97, ...

The failure came from the files changing under the run, not from the
constraints. The early run of the derivative on the new arrangement passed
``exceptions`` with 3 of 3 items, and the derivative's layout rebuilt from it
gave the DEF of commit ``7370371`` byte for byte (SHA-256 ``ff031026...``),
so the second run was made on an unchanged tree. A release run is best made
in a clone of its commit, as the grade's was, so that work on the main tree
cannot change its inputs.

Open item
---------

The only item left open is ``mutants:all``. The derivative's RTL and
testbench are the grade's, so its draw is the grade's and so are its six
survivors over all modules and five in control logic. The control-logic bar
passed with 15 of 20 against 14.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Class
   * - M0
     - a constant bit of ``batcher_intake.sv:62`` inverted
     - needs 2^22 line opens
   * - M6, M10
     - slot queue and write buffer line matches
     - move lane credits and lines within what the interface leaves free
   * - M11
     - ``u_coal.u_closes.release_load`` stuck at 1
     - testbench miss, caught by the coalescer unit bench
   * - M23, M26
     - clock-gate enables of ``u_cg_stream1`` and ``u_cg_regs`` held open
     - the command's proof can never set them aside; the gate testbench
       catches them

Run record *Mutants of the grade at a release* gives the analysis of each,
with the lockstep runs of M23 and M26, and the ``tool:`` row
``creek_mse_g12_compact:mutants:all`` stands beside the grade's.

Not run
-------

The lockstep runs and the proof replay of the grade were not repeated for
the derivative, since its sources and draw are the grade's.
