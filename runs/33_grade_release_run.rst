Release run of the 1.2 GHz grade
================================

``signoff run signoff/creek_mse_g12.toml -j 8 --release`` judged the closed
layout of the grade (run record *Closure of the grade at the fixed outline*)
with the release bars. It ran in a clone of commit ``19ca57d`` holding copies
of the grade's layout, netlists, description and the release 1.1 source
folder that its configuration reads, so that work on the main tree could not
change its inputs. The copied source folder was compared file by file with
the original before the run started. It took 20 min 24 s and ended in
SIGNOFF FAIL on one check (excerpt ``runs/g12_release_summary_19ca57d.txt``)::

    FAIL  mutants      1 of 2 items passed, 1190 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent); see build/g12/signoff_release/mutants/mutants.csv
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL creek_mse_g12 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed with the figures of the normal run: setup slack
+24.5 ps and hold slack +12.7 ps at 0.833 ns, 170.23 mW, 36,480 um2 of die
against the goal of at most 36,500, and coverage of 100% of lines and 99.7%
of branches by the sign-off testbench alone, which is what a release counts.

Open item
---------

The only item left open is ``mutants:all``. At a release the check counts the
sign-off testbench alone, and the gate testbench, an extra bench, no longer
catches M23 and M26. The draw in control logic passed with 15 of 20 against
its bar of 14. The six survivors over all modules are the ones that run record
*Mutants of the grade at a release* classes:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Class (design review, finding T6)
   * - M23
     - the ``u_cg_stream1`` gate enable held at 1
     - 2, the proof's clock relation at the gate cell
   * - M26
     - the ``u_cg_regs`` gate enable held at 1
     - 2, as M23
   * - M0
     - bit 22 of the index mask
     - reachable only after 2^22 line opens (T4)
   * - M6, M10
     - a slot queue and a write buffer compare of the close look-up
     - 1, a line or a credit moves within the interface (T3)
   * - M11
     - the close queue's ``release_load`` stuck at 1
     - 1, a credit moves within the interface; the coalescer unit bench
       catches it

The two clock-gate enables are the sign-off command's fault: its proof cuts
the gate cell out and compares the enable as an output, so it can never set
such a mutant aside. Set aside and replaced by the next two of the draw, which
the sign-off testbench catches in runs outside the check, the count would be
26 of 30, the bar. That the command takes those two next is read from the
order of its draws, not seen in a run. The other four survivors are misses of
the sign-off testbench, within the four that the bar allows, and stay listed
in the testbench guide (``tb/README.rst``, section *Known misses*).

The item stands in ``signoff/pending`` as the row
``creek_mse_g12:mutants:all``, whose reason starts with ``tool:``, added after
this run. A release run with the row in place still ends in SIGNOFF FAIL,
since a release allows nothing open, as the release runs of 1.0 and 1.1 do.
