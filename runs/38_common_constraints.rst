Common constraints of the releases and the grade
================================================

The 1.2 GHz grade's constraints were written as a copy of those of releases
1.0 and 1.1 with the budgets and bounds changed, so 105 of the 123 lines of
``constraints/creek_mse_g12.sdc`` repeated ``constraints/creek_mse.sdc``, and
a change to the shared part had to be made in both files. The shared part now
stands in one file, and each release keeps only the figures that differ. The
netlists and routed layouts of 1.0, 1.1 and 2.0 were rebuilt from the new
files and compared byte for byte with a build of commit ``7b1c920``, the last
commit before the change.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Holds
     - Read by
   * - ``creek_mse_common.sdc``
     - clocks, test controls, drivers and loads, derates, every port budget,
       the scan chains, the resets and the crossings, with variables for the
       figures below
     - ``creek_mse.sdc``, ``creek_mse_g12.sdc``
   * - ``creek_mse.sdc``
     - the figures of 1.0 and 1.1
     - ``creek_mse_func.sdc``, ``creek_mse_shift.sdc``
   * - ``creek_mse_g12.sdc``
     - the grade's figures, and the Gray write pointers of both lanes
       bounded at 400 ps with the reason
     - ``creek_mse_g12_func.sdc``, ``creek_mse_g12_shift.sdc``

The four mode files still set the periods and the scan value and are
unchanged, so the flow settings, the sign-off configurations and the scripts
name the same files as before. The figures that a release sets, in ps:

.. list-table::
   :header-rows: 1

   * - Variable
     - Sets
     - 1.0 and 1.1
     - Grade
   * - ``lane_input_max``, ``lane_input_min``
     - lane window, input delay
     - 890, 110
     - 741, 92
   * - ``credit_output_max``
     - ``laneN_credit`` output delay
     - 400
     - 333
   * - ``write_output_max``
     - ``wr_valid``, ``wr_data``, ``wr_cmd`` output delay
     - 450
     - 375
   * - ``ready_input_max``
     - ``wr_ready`` input delay
     - 550
     - 458
   * - ``occupancy_input_max``
     - ``sched_occupancy`` input delay
     - 500
     - 417
   * - ``reset_bound``
     - ``set_max_delay`` from the four reset pins
     - 1,000
     - 833
   * - ``crossing_bound``
     - ``set_max_delay`` between each lane clock and mc_clk, and from hclk
       to mc_clk
     - 1,000
     - 833

These figures must stay numbers. Both modes read them, and shift mode keeps
the functional budgets at its 10 ns periods, so none of them can be written
as ``$mc_period`` or a share of it. The AHB budgets (900 and 800 ps), the
scan budgets (200 ps) and the bound from mc_clk to hclk (2,000 ps) are the
same in every release and stay in the common file.

Order of the constraints
------------------------

Each mode file was read before and after the change with every SDC command
replaced by one that prints it, at each setting of the flow's switches (clock
tree built, scan controls free, timing view). Release 1.0's two mode files
give the same 77 to 79 commands in the same order as before. The grade's give
the same 79 to 81 commands, but its two pointer bounds now come last, after
the crossings between hclk and mc_clk, where before each came right after
its own lane's two crossing bounds. A bound from cells ranks above one
between clocks whatever the order, and the rebuild below shows that the
synthesis and layout stages gave the same results.

Rebuild
-------

The three releases were built in the worktree at ``7b1c920`` with
``make gds``, ``make eco-gds`` and ``make g12-gds`` (``THREADS=6``, six
cores), and then again from the committed files. The content stamps changed
for the constraint files, so every stage ran again, from synthesis to GDS.
Checksums are SHA-256, first 12 digits:

.. list-table::
   :header-rows: 1

   * - File
     - ``7b1c920``
     - After the change
     - Main branch's build folder
   * - 1.0 ``flow/synth/creek_mse.v``
     - ``0e463b73fa51``
     - ``0e463b73fa51``
     - ``0e463b73fa51``
   * - 1.0 ``flow/15_eco.def``
     - ``743bc093805c``
     - ``743bc093805c``
     - ``743bc093805c``
   * - 1.1 ``eco/synth/creek_mse.v``
     - ``1402a78f62d3``
     - ``1402a78f62d3``
     - ``1402a78f62d3``
   * - 1.1 ``eco/flow/17_eco_route.def``
     - ``842d5fb84313``
     - ``842d5fb84313``
     - ``842d5fb84313``
   * - 2.0 ``g12/synth/creek_mse.v``
     - ``06bd77f8586e``
     - ``06bd77f8586e``
     - ``06bd77f8586e``
   * - 2.0 ``g12/flow/15_eco.def``
     - ``a20a3204a8ed``
     - ``a20a3204a8ed``
     - ``a20a3204a8ed``

Every intermediate DEF (``1_floorplan`` to ``14_final`` of 1.0 and of the
grade, ``16_eco_patch`` of the ECO) and the written netlists ``8_detail_place.v``,
``14_final.v`` and ``15_eco.v`` are the same too. The netlists of 1.0 and 1.1
are those of their release commits (run record *Release netlists beside the
1.2 GHz grade*). The GDS files differ only in the dates of the stream's
library and cell records; with those set to zero, each equals the one in the
main branch's build folder.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/creek_mse.toml --early`` on 1.0's
       ``8_detail_place.def``
     - SIGNOFF PARTIAL, 5 passed (lock, placement, exceptions, constrained,
       sdc)
   * - ``signoff run signoff/creek_mse_g12.toml --early`` on the grade's
       ``8_detail_place.def``
     - SIGNOFF PARTIAL, 5 passed
   * - ``make grade-sdc-check``, before and after
     - 7 passed, 0 failed both times; the bad-input copy misses 14
       unconstrained endpoints both times
   * - ``scripts/handoff_sdc.tcl`` on 1.0's and the grade's ``15_eco``, both
       modes
     - the same constraint lines as before; the grade's pointer bounds now at
       the end of the file
   * - ``make release-netlists``
     - 1.0 and 1.1 identical to their release commits ``95b444e`` and
       ``9ffff66``, 2 passed, 0 failed
   * - ``signoff lock``
     - LOCK PASS

The early runs gave the constraint figures of the clean sign-off of release
2.0 (excerpt ``runs/signoff_summary_d97b4b1.txt``), the exceptions counted in
the new arrangement included::

    creek_mse:     timed_endpoints=64340 exceptions=16 excepted_endpoints=2460 max_delays_ns=3
    creek_mse_g12: timed_endpoints=66192 exceptions=18 excepted_endpoints=1348 max_delays_ns=3.233

Rebuild with the compact derivative's settings
----------------------------------------------

The common constraints landed beside the compact derivative's flow changes,
which made the lane pin spans and the write port span settings of
``flow/settings.tcl`` that 1.0 and 2.0 leave at their old values. At commit
``c7c2edc``, which holds both, ``make gds``, ``make eco-gds`` and ``make
g12-gds THREADS=6`` redid synthesis and every layout stage of 1.0 and 2.0 and
both ECO stages of 1.1, and the six files above checked against the sums of
the previous build, that of the clean sign-off of release 2.0, with
``sha256sum -c``: all six OK.

Not checked
-----------

No whole sign-off run was made, because the netlists and routed DEFs are
unchanged. ``make handoff`` and ``make g12-handoff`` were not run end to end,
since they need the reports of ``make reports``. Only their constraint step,
``scripts/handoff_sdc.tcl``, was run by hand on both layouts, and the timing
models' reading of the derates and load was checked on the common file alone.
The compact derivative was not rebuilt for this record. It reads the grade's
mode files, which give the same commands as the grade reads, and run record
*Release run of the compact derivative* says how its layout rebuilt at the
release.
