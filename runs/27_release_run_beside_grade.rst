Release 1.0 run beside the grade's RTL
======================================

The 1.2 GHz grade's changes stand in the release RTL files under the define
``CREEK_MSE_G12``. Without the define the files read as released, and
``make release-netlists`` shows the 1.0 and 1.1 netlists byte for byte equal
to those of their release commits (run record *Release netlists beside the
1.2 GHz grade*). The release run of 1.0 was made once more on that tree, for
two reasons. It shows that the sign-off command judges the 1.0 configuration
as before, now that its RTL files carry the grade's blocks, and it tries the
``tool:`` row of the mutants bar again, since the sign-off command's notes on
closing changed after its version 1.2.

The run was ``signoff run signoff/creek_mse.toml -j 4 --release`` at commit
``7b9ea2b``, on the routed 1.0 layout in ``build/flow`` (``15_eco``), which
``make gds`` had not rebuilt since the clean run of commit ``b216b78``. The
command was version 1.6d, as in the earlier release runs. It took 2,161 s
beside the grade's own runs on the other cores.

Result
------

::

    FAIL  mutants      1 of 2 items passed, 2161 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
            note: survivor 22 (all): rtl/creek_mse.sv:524: 'stream1_active | lane1_fifo_active | rst_mc' stuck at 1 ...
            note: survivor 26 (all): rtl/ctrl_regs.sv:215: u_regs.u_counters.counting stuck at 1 in 'apply | counting' ...
            note: survivor 27 (all): rtl/ctrl_counters.sv:156: 'carry_q[7]' stuck at 1 ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL creek_mse (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, and the figures line equals that of the clean run
of commit ``b216b78`` to the last digit (setup slack 41.416 ps, hold slack
14.183 ps, 63,382 synthesized cells, power 142.03 mW, 2,000 records per
1,000 cycles). The record check passed 20 of 20 items against
``runs/signoff.csv``.

The draw is the one of every earlier 1.0 run. The command draws from each
expression's own text, and the grade's blocks only move the released lines
down in their files, so the survivors keep their numbers with new line
numbers (``creek_mse.sv:524`` was line 505). The three clock-gate-enable
mutants M22, M26 and M27 survive again, and the draw over all modules reads
24 of 30 against its bar of 26, as in the release runs of commits
``f6b9f3c`` and ``4d09be9``. The ``tool:`` row of ``creek_mse:mutants:all``
therefore stays as it is, with its reason unchanged, and the release run of
1.1 was not repeated.
