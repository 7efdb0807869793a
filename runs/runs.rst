Run table
=========

Each row is a run that decided something. Slack is in ps at the slow corner
(setup) and the fast corner (hold), both modes, with 5% OCV and the
specification's uncertainty. Overflow is the global router's, DRC the router's
own markers after detailed routing (sign-off DRC in brackets where it ran).
Area is standard-cell area without macros, taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - First synthesis
     - *First synthesis and the bin count*
     - synthesis
     -
     -
     -
     -
     -
     - 9,328 at 8 bins
   * - First route
     - *First routed layout*
     - GDS
     - +46.7
     - 0
     - +10.0
     - 0
     - 6
     -
   * - First whole sign-off
     - *First whole sign-off run*
     - sign-off
     - +47.8
     - 0
     - +0.6
     - 0
     - 0 (0)
     - 11,651
   * - Second whole sign-off
     - *Second and third whole sign-off runs*
     - sign-off
     - +43.0
     - 0
     - +10.1
     - 0
     - 0 (0)
     - 11,626
   * - Third whole sign-off
     - *Second and third whole sign-off runs*
     - sign-off
     - +42.8
     - 0
     - +8.4
     - 0
     - 0 (0)
     - 11,600
   * - Rebuild with the store read defined
     - *ECO on the routed database*
     - route
     - -0.8
     - -0.8
     - +10.0
     - 0
     - 0
     -
   * - Fourth whole sign-off, after the ECO
     - *ECO on the routed database*, README
     - sign-off
     - +9.2
     - 0
     - +13.3
     - 0
     - 0 (0)
     - 11,834
   * - Write port beside the egress registers
     - *The wr_ready path*
     - sign-off slack and electrical
     - +41.4
     - 0
     - +14.2
     - 0
     - 0
     -
   * - Clean make signoff, first (own scripts 5 of 6)
     - *Clean sign-off at the frozen outline*
     - sign-off
     - +41.4
     - 0
     - +14.2
     - 0
     - 0 (0)
     - 11,776
   * - Clean make signoff, second
     - *Clean sign-off at the frozen outline*, README
     - sign-off
     - +41.4
     - 0
     - +14.2
     - 0
     - 0 (0)
     - 11,776
   * - Release run, mutants open
     - *Release 1.0 run*, README
     - sign-off, release
     - +41.4
     - 0
     - +14.2
     - 0
     - 0 (0)
     - 11,776
   * - Clean make signoff, both releases, 1.0
     - *ECO of release 1.1*
     - sign-off
     - +41.4
     - 0
     - +14.2
     - 0
     - 0 (0)
     - 11,776
   * - Clean make signoff, both releases, 1.1 ECO
     - *ECO of release 1.1*, README
     - sign-off
     - +39.9
     - 0
     - +14.2
     -
     - 0 (0)
     - 11,800
   * - Release runs of 1.1 and 1.0, mutants open
     - *Release 1.1 run*, README
     - sign-off, release
     - +39.9 and +41.4
     - 0
     - +14.2
     -
     - 0 (0)
     - 11,800 and 11,776
   * - Release runs of 1.0 and 1.1 with the proof models kept, mutants open
     - *Clock-gate mutants at a release*
     - sign-off, release
     - +41.4 and +39.9
     - 0
     - +14.2
     -
     - 0 (0)
     - 11,776 and 11,800
   * - Release runs of 1.0 and 1.1 at commit 02f4f5b, mutants open
     - *Clock-gate mutants at a release*
     - sign-off, release
     - +41.4 and +39.9
     - 0
     - +14.2
     -
     - 0 (0)
     - 11,776 and 11,800
   * - Release runs of 1.0 and 1.1 with the repaired testbench, layouts
       rebuilt at 132fcbc, mutants open
     - *Release runs with the repaired testbench*
     - sign-off, release
     - +41.4 and +39.9
     - 0
     - +14.2
     -
     - 0 (0)
     - 11,776 and 11,800
   * - Routed 1.0 layout timed against the 1.2 GHz grade's constraints
     - *Timing of the 1.0 layout at the grade*
     - timing only
     - -110.7
     -
     - +14.2
     -
     -
     - 11,776
   * - 1.2 GHz grade, RTL before its freeze, placed and routed in the flow
     - *Placement of the 1.2 GHz grade*
     - placement (routed through 15_eco on the flow's extraction)
     - -38.4 placed, +24.9 routed
     - -39.2 placed, 0 routed
     - +12.9
     - 0
     - 0
     - 12,145
   * - First full pass of the 1.2 GHz grade, 0.833 ns, record check open
     - *First full pass of the 1.2 GHz grade*
     - sign-off
     - +24.5
     - 0
     - +12.7
     - 0
     - 0 (0)
     - 12,145
   * - Whole sign-off of the 1.2 GHz grade after its figures were recorded,
       same layout
     - *First full pass of the 1.2 GHz grade*
     - sign-off
     - +24.5
     - 0
     - +12.7
     - 0
     - 0 (0)
     - 12,145
   * - Release run of 1.0 beside the grade's RTL, mutants open
     - *Release 1.0 run beside the grade's RTL*
     - sign-off, release
     - +41.4
     - 0
     - +14.2
     -
     - 0 (0)
     - 11,776
   * - 1.2 GHz grade rebuilt at the fixed outline, whole sign-off with the
       die-area goal
     - *Closure of the grade at the fixed outline*
     - sign-off
     - +24.5
     - 0
     - +12.7
     - 0
     - 0 (0)
     - 12,145
   * - Release run of the 1.2 GHz grade, mutants open
     - *Release run of the 1.2 GHz grade*
     - sign-off, release
     - +24.5
     - 0
     - +12.7
     - 0
     - 0 (0)
     - 12,145
   * - Clean make signoff of release 2.0, 1.0
     - *Clean sign-off of release 2.0*
     - sign-off
     - +41.4
     - 0
     - +14.2
     - 0
     - 0 (0)
     - 11,776
   * - Clean make signoff of release 2.0, 1.1 ECO
     - *Clean sign-off of release 2.0*
     - sign-off
     - +39.9
     - 0
     - +14.2
     - 
     - 0 (0)
     - 11,800
   * - Clean make signoff of release 2.0, 2.0, the 1.2 GHz grade
     - *Clean sign-off of release 2.0*
     - sign-off
     - +24.5
     - 0
     - +12.7
     - 0
     - 0 (0)
     - 12,145
   * - Compact derivative, plan A (chosen), placed and routed in the flow
     - *Placement of the compact derivative*
     - placement (routed through 15_eco on the flow's extraction)
     - -13.3 placed, +24.0 routed
     - -18.6 placed, 0 routed
     - +12.9
     - 0
     - 0
     - 12,162
   * - Compact derivative, plan B (the grade's macro plan), placed and routed
       in the flow
     - *Placement of the compact derivative*
     - placement (routed through 15_eco on the flow's extraction)
     - -33.1 placed, +24.4 routed
     - -1,123.0 placed, 0 routed
     - +12.6
     - 0
     - 0
     - 12,152
   * - Compact derivative at commit 7b1c920, target density 0.60
     - *Cells added by the flow*
     - routed (15_eco, the flow's estimates, func mode)
     - +24.0
     - 0
     - +12.9
     - 0
     - 0
     - 12,162
   * - Compact derivative at target density 0.71
     - *Cells added by the flow*
     - routed (15_eco, the flow's estimates, func mode)
     - +24.8
     - 0
     - +13.2
     - 0
     - 0
     - 12,101
   * - Compact derivative at target density 0.74
     - *Cells added by the flow*
     - routed (15_eco, the flow's estimates, func mode)
     - +24.8
     - 0
     - +11.8
     - 0
     - 0
     - 12,079
   * - Compact derivative, sign-off at commit 7b1c920, density 0.60
     - *Full pass and closure of the compact derivative*
     - sign-off
     - +23.9
     - 0
     - +12.8
     - 0
     - 0 (0)
     - 12,162
   * - Compact derivative, sign-off at commit d1225d0, density 0.71
     - *Full pass and closure of the compact derivative*
     - sign-off
     - +24.4
     - 0
     - +12.9
     - 0
     - 0 (0)
     - 12,101
   * - Compact derivative, sign-off at commit 7370371, lane 1 pin span
     - *Full pass and closure of the compact derivative*
     - sign-off
     - +24.3
     - 0
     - +13.1
     - 0
     - 0 (0)
     - 12,128
   * - Release run of the compact derivative at commit 6e72f1b
     - *Release run of the compact derivative*
     - sign-off, release bars
     - +24.3
     - 0
     - +13.1
     - 0
     - 0 (0)
     - 12,128
   * - Clean make signoff of release 2.1, 1.0
     - *Clean sign-off of release 2.1*
     - sign-off
     - +41.4
     - 0
     - +14.2
     - 0
     - 0 (0)
     - 11,776
   * - Clean make signoff of release 2.1, 1.1 (ECO)
     - *Clean sign-off of release 2.1*
     - sign-off
     - +39.9
     - 0
     - +14.2
     - 0
     - 0 (0)
     - 11,800
   * - Clean make signoff of release 2.1, 2.0, the 1.2 GHz grade
     - *Clean sign-off of release 2.1*
     - sign-off
     - +24.5
     - 0
     - +12.7
     - 0
     - 0 (0)
     - 12,145
   * - Clean make signoff of release 2.1, 2.1, the compact derivative
     - *Clean sign-off of release 2.1*
     - sign-off
     - +24.3
     - 0
     - +13.1
     - 0
     - 0 (0)
     - 12,128
   * - 1.0, 1.1 ECO and 2.0 rebuilt from the common constraints, netlists
       and routed DEFs byte-identical to those of 7b1c920
     - *Common constraints of the releases and the grade*
     - GDS
     -
     -
     -
     -
     -
     -
   * - Release run of 1.0 tried again at commit 5ec361a, mutants open
     - *Checks after release 2.1*
     - sign-off, release bars
     - +41.4
     - 0
     - +14.2
     - 0
     - 0 (0)
     - 11,776
   * - Release run of 1.1 (ECO) tried again at commit 5ec361a, mutants open
     - *Checks after release 2.1*
     - sign-off, release bars
     - +39.9
     - 0
     - +14.2
     -
     - 0 (0)
     - 11,800
   * - Release run of 2.0, the 1.2 GHz grade tried again at commit 5ec361a, mutants open
     - *Checks after release 2.1*
     - sign-off, release bars
     - +24.5
     - 0
     - +12.7
     - 0
     - 0 (0)
     - 12,145
   * - Release run of 2.1, the compact derivative tried again at commit 5ec361a, mutants open
     - *Checks after release 2.1*
     - sign-off, release bars
     - +24.3
     - 0
     - +13.1
     - 0
     - 0 (0)
     - 12,128
   * - Clean make signoff at commit 8e3abe1, 1.0
     - *Checks after release 2.1*
     - sign-off
     - +41.4
     - 0
     - +14.2
     - 0
     - 0 (0)
     - 11,776
   * - Clean make signoff at commit 8e3abe1, 1.1 (ECO)
     - *Checks after release 2.1*
     - sign-off
     - +39.9
     - 0
     - +14.2
     -
     - 0 (0)
     - 11,800
   * - Clean make signoff at commit 8e3abe1, 2.0, the 1.2 GHz grade
     - *Checks after release 2.1*
     - sign-off
     - +24.5
     - 0
     - +12.7
     - 0
     - 0 (0)
     - 12,145
   * - Clean make signoff at commit 8e3abe1, 2.1, the compact derivative
     - *Checks after release 2.1*
     - sign-off
     - +24.3
     - 0
     - +13.1
     - 0
     - 0 (0)
     - 12,128
   * - 2.2, spare islands on a 6 by 8 grid (44 islands), commit c2ac506
     - *Spare islands and closure of release 2.2*
     - sign-off
     - +23.8
     - 0
     - +13.3
     - 0
     - 0 (0)
     - 12,238
   * - 2.2, spare islands on a 7 by 9 grid (63 islands), commit dd7a457
     - *Spare islands and closure of release 2.2*
     - sign-off
     - +23.9
     - 0
     - +13.1
     - 0
     - 0 (0)
     - 12,287
   * - Release run of 2.2 on the layout of commit dd7a457, mutants open
     - *Release run and hand-off views of release 2.2*
     - sign-off
     - +23.9
     - 0
     - +13.1
     - 0
     - 0 (0)
     - 12,287
   * - Clean make signoff of release 2.2 at commit cf027b8, 2.2 (1.0 to 2.1 as at commit 641bab5)
     - *Clean sign-off of release 2.2*
     - sign-off
     - +23.9
     - 0
     - +13.1
     - 0
     - 0 (0)
     - 12,287
   * - Trial of the metal-only ECO stage on 2.2, two spare inverters
     - *Trial of the metal-only ECO stage*
     - frozen check
     - +24.1 (flow)
     - 0
     - +13.3 (flow)
     -
     - 0
     - 12,287
   * - Clean make signoff of commit 040f409, 1.0.1 (1.1.1, 2.0.1 beside it)
     - *Register flags and the lane clear*
     - sign-off
     - +36.9 (+37.8, +25.6)
     - 0
     - +13.9 (+13.2, +12.5)
     - 0
     - 0 (0)
     - 11,734 (11,757, 12,210)
   * - Whole run of 2.2.1 on the release build of commit 040f409
     - *Register flags and the lane clear*
     - sign-off
     - +24.5
     - 0
     - +12.7
     - 0
     - 0 (0)
     - 12,319
   * - Clean make signoff of commit 9835da5, 1.0.1 (1.1.1, 2.0.1, 2.1.1, 2.2.1)
     - *Clean sign-off of releases 1.0.1 to 2.2.1*
     - sign-off
     - +36.9 (+37.8, +25.6, +24.1, +24.5)
     - 0
     - +13.9 (+13.2, +12.5, +12.3, +12.7)
     - 0
     - 0 (0)
     - 11,734 (11,757, 12,210, 12,143, 12,319)
   * - Release runs of 2.2.1 and 1.0.1 on the release build of commit 040f409
     - *Clean sign-off of releases 1.0.1 to 2.2.1*
     - release run, mutants failing
     - +24.5 (+36.9)
     - 0
     - +12.7 (+13.9)
     - 0
     - 0 (0)
     - 12,319 (11,734)

The sustained workload run (run record *Sustained workload below the goal*) decided the
allocator's and close queue's depths and has no layout figures, and the
hand-off view comparisons (run record *Hand-off views against the routed design*) read the layouts of the
fourth whole sign-off and of the clean sign-off without changing them. So does
the slack survey (run record *Slack survey of the 1.0 layout at the slow
corner*), which times the rebuilt 1.0 layout against shorter periods, and
the static IR drop analysis (run record *Static IR drop after the write port move*), which compares the clean
sign-off layout with a rebuild of commit ``ab373cb``, and its drop map
``ir_drop_map.png`` is drawn by ``scripts/ir_drop_map.py``. The ECO of
release 1.1 routes only the nets that it touched, so it has no global
overflow figure of its own. The grade's records *Mutants of the grade at a
release*, *Four-state reset at the grade's clocks* and *Hand-off views of the
grade against the routed design* read the grade's closed layout and sources
without changing them, and have no rows, as do the readings of the flow's
corners, the drain's crossing and the mc_clk paths in *Checks after release
2.1*, and the proofs and lockstep runs in *Equivalence proofs of the
entry-write mutants*, which read only sources and the sign-off runs'
mutated netlists. The rebuild from the common
constraints made no timing run of the routed layouts, so its row has no
figures. Its netlists and layouts are the same byte for byte as before it.

The layout pictures are those of releases 1.0.1 to 2.2.1, drawn from the
release build of commit ``040f409``, whose routed DEFs the clean ``make
signoff`` of commit ``9835da5`` rebuilt byte for byte (run record *Clean
sign-off of releases 1.0.1 to 2.2.1*). ``make picture`` drew ``creek_mse_routed.png`` of 15_eco and
``creek_mse_placed.png`` of 8_detail_place at 1200 px and
``creek_mse_layout.png`` at 400 px, ``make eco-picture`` the ECO layout's
``creek_mse_eco_routed.png`` and ``creek_mse_eco_layout.png`` with the cells
that the ECO added drawn in black, and ``make g12-picture``,
``make compact-picture`` and ``make spares-picture`` the same three pictures
of the grade, the compact derivative and 2.2.1, the last with each spare
island marked. Registers take the colour of their unit's instance name, and
gates, which synthesis leaves without one, the unit most common among their
neighbours.

Files
-----

Each file beside the records names, in its first lines, the run and script
that wrote it.

.. list-table::
   :header-rows: 1

   * - Files
     - Run, and its record
   * - ``signoff.csv``
     - the figures that ``--record`` runs wrote for every configuration
   * - ``signoff_summary.txt``, ``clock_report.txt``,
       ``lane_skew_report.txt``, ``idle_power.txt``
     - release 1.0, the clean ``make signoff`` of commit ``8ea1632``
       (*Clean sign-off at the frozen outline*)
   * - ``signoff_summary_5f2f439.txt``, ``eco_clock_report.txt``,
       ``eco_lane_skew_report.txt``, ``eco_idle_power.txt``
     - both releases, the clean ``make signoff`` of commit ``5f2f439``, the
       reports of the ECO layout (*ECO of release 1.1*)
   * - ``signoff_summary_b216b78.txt``
     - both releases, the clean ``make signoff`` of commit ``b216b78``
       (*Release runs with the repaired testbench*)
   * - ``signoff_summary_d97b4b1.txt``
     - all three configurations, the clean ``make signoff`` of commit
       ``d97b4b1`` (*Clean sign-off of release 2.0*)
   * - ``mutant_proof_replay.txt``, ``mutant_lockstep_summary.txt``
     - the clock-gate mutants of the release runs of commit ``7dd8783``
       (*Clock-gate mutants at a release*)
   * - ``seed_regression_132fcbc.txt``,
       ``seed_regression_132fcbc_121_1000.txt``,
       ``seed_regression_f6b9f3c.txt``
     - seeds 1 to 1000 before and after the testbench repair (*Testbench
       seed regression*)
   * - ``slack_survey.txt``
     - *Slack survey of the 1.0 layout at the slow corner*
   * - ``grade_timing_1_0_setup.txt``, ``grade_timing_1_0_hold.txt``
     - *Timing of the 1.0 layout at the grade*
   * - ``seed_regression_g12_a3300c1.txt``, ``reset_random_g12.txt``
     - *Function of the 1.2 GHz grade*
   * - ``g12_signoff_summary.txt``, ``g12_signoff_summary_c54fb94.txt``,
       ``g12_clock_report.txt``, ``g12_lane_skew_report.txt``,
       ``g12_idle_power.txt``, ``g12_latency.txt``
     - the grade's first full pass, commit ``7b9ea2b`` (*First full pass of
       the 1.2 GHz grade*)
   * - ``g12_signoff_summary_19ca57d.txt``
     - *Closure of the grade at the fixed outline*
   * - ``g12_mutant_lockstep_summary.txt``
     - *Mutants of the grade at a release*
   * - ``g12_release_summary_19ca57d.txt``
     - *Release run of the 1.2 GHz grade*
   * - ``added_cells_g12.txt``, ``added_cells_compact.txt``
     - the cells that the flow adds to 2.0 and the derivative, by cause, from
       ``make added-cells-compare`` (*Cells added by the flow*, *Full pass and
       closure of the compact derivative*)
   * - ``compact_signoff_summary_7b1c920.txt``,
       ``compact_signoff_summary_d1225d0.txt``,
       ``compact_signoff_summary_7370371.txt``, ``compact_clock_report.txt``,
       ``compact_lane_skew_report.txt``, ``compact_idle_power.txt``,
       ``compact_latency.txt``
     - the compact derivative's sign-off runs and own reports (*Full pass and
       closure of the compact derivative*)
   * - ``compact_release_summary_6e72f1b.txt``
     - *Release run of the compact derivative*
   * - ``signoff_summary_641bab5.txt``
     - all four configurations, the clean ``make signoff`` of commit
       ``641bab5`` (*Clean sign-off of release 2.1*)
   * - ``signoff_summary_8e3abe1.txt``
     - all four configurations, the clean ``make signoff`` of commit
       ``8e3abe1`` (*Checks after release 2.1*)
   * - ``release_runs_summary_5ec361a.txt``
     - the release runs of all four configurations tried again on the
       released layouts (*Checks after release 2.1*)
   * - ``spares_signoff_summary_6x8.txt``, ``spares_signoff_summary_dd7a457.txt``,
       ``added_cells_spares.txt``
     - the sign-off runs of the two island grids of 2.2 and the added cells of
       2.1 and 2.2 (*Spare islands and closure of release 2.2*)
   * - ``spares_release_summary_dd7a457.txt``
     - *Release run and hand-off views of release 2.2*
   * - ``creek_mse_g12_spares_routed.png``, ``_placed.png``, ``_layout.png``
     - release 2.2.1 by unit with its spare islands marked, drawn by
       ``make spares-picture`` from the release build of commit ``040f409``
   * - ``signoff_summary_cf027b8.txt``, ``spares_clock_report.txt``,
       ``spares_lane_skew_report.txt``, ``spares_idle_power.txt``,
       ``spares_latency.txt``
     - all five configurations and 2.2's own reports, the clean ``make
       signoff`` of commit ``cf027b8`` (*Clean sign-off of release 2.2*)
   * - ``release_files.sha256``, ``spares_release_sums.txt``
     - checksums of the netlists and routed DEFs of 1.0.1 to 2.1.1, written
       by ``make release-files-sums``, and 2.2.1's DEF and GDS layer digests,
       written by ``make spares-release-sums``, both from the release build
       of commit ``040f409``; ``make signoff`` checks them
   * - ``signoff_summary_040f409.txt``
     - the clean ``make signoff`` of commit ``040f409`` and the whole runs of
       2.1.1 and 2.2.1 on its release build (*Register flags and the lane
       clear*)
   * - ``signoff_summary_9835da5.txt``, ``release_runs_summary_9835da5.txt``
     - the clean ``make signoff`` of commit ``9835da5``, and the release runs
       of 2.2.1 and 1.0.1 on the release build (*Clean sign-off of releases
       1.0.1 to 2.2.1*)
   * - ``entry_mutant_lockstep_summary.txt``
     - the lockstep runs of M93 and M96 of the grade's draw and M91 and M95
       of 1.0's (*Equivalence proofs of the entry-write mutants*)
   * - ``*.png``
     - the layout pictures (above) and the drop map
       (*Static IR drop after the write port move*)

CI time
-------

``make ci`` was timed in a fresh clone of commit ``3dc1c13``, with an empty
build folder, an empty ``HOME``, the machine's ``FLOW_HOME`` and a read-only
copy of the lock beside the clone, as ``bash .ci/run``. The same clone of
commit ``87e9a1e``, whose ``make ci`` ran the steps one after another at
8 threads, gives the time before. Other jobs were running on the machine
during both runs.

.. list-table::
   :header-rows: 1

   * - CI
     - Mutants check
     - Early run
     - Whole run
   * - One step after another, 8 threads
     - 257 s
     - 151 s
     - 7 min 29 s
   * - Side by side, 8 and 6 threads
     - 276 s
     - 186 s
     - 4 min 37 s

Both ended with ``6 passed, 0 failed``, mutants open as before (1 of 2
items).

After the gate testbench joined the mutants check, the same run in a fresh
clone of commit ``2b1855f`` took 4 min 18 s (258 s): the source checks 258 s,
with mutants 2 of 2 items passed, and the flow chain 250 s (placement 31 s,
equivalence 18 s, early run 195 s, floorplan check 2 s). It ended with
``6 passed, 0 failed``, with no other run of the project on the machine. Side by side, the source checks took 278 s and the flow chain 240 s
(placement 36 s, equivalence 17 s, early run 186 s, floorplan check 1 s), so
the mutants check now sets the run's length.

With the ECO configuration's lock, design and bench checks added (the patch
is applied first), ``.ci/run`` ran in a fresh clone of commit ``42d7ba6``,
with an empty build folder and an environment holding only ``PATH`` and an
empty ``HOME``, while a whole ``make signoff`` of both releases ran on 8 of
the machine's cores. It took 6 min 24 s (384 s) and ended with
``7 passed, 0 failed``: the source checks 360 s, the ECO's checks 24 s after
them, and the flow chain (placement 45 s, equivalence 23 s, early run 283 s,
floorplan check 1 s) beside them.

On another machine of the same kind, a fresh clone of commit ``315ea68`` (the
repaired testbench) ran ``.ci/run`` with only ``PATH`` set, with no other
run of the project on the machine, in 4 min 9 s (249 s) and ended with
``7 passed, 0 failed``: the source checks 230 s, the ECO's checks 19 s, and
the flow chain (placement 25 s, equivalence 15 s, early run 135 s, floorplan
check 1 s) beside them. The earlier figures of 6 min 9 s at ``dc2f8ed``
came from the machine before it, so the two machines' times are not compared.

With the 1.2 GHz grade's steps added (its source checks with mutants and
coverage, its flow through detailed placement with the equivalence check, the
early run and the floorplan and scan check, ``make release-netlists`` and
``make unit-benches``), ``.ci/run`` ran in a fresh clone of commit
``c54fb94`` with only ``PATH`` and an empty ``HOME`` set, while a whole
sign-off run of the grade took 8 of the machine's cores. It took 10 min 42 s
(642 s) and ended with ``16 passed, 0 failed``. The source checks ran one
after another (1.0 268 s, the ECO 23 s, the grade 317 s, the unit benches
32 s), and the flow chain beside them (1.0 placement 25 s, equivalence 14 s,
early run 184 s, floorplan check 1 s, release netlists 41 s, the grade's
placement 26 s, equivalence 16 s, early run 168 s, floorplan check 2 s). The
run before it, at commit ``ae2fdd0``, failed one step, the grade's source
checks, because ``signoff/pending`` still held a row of the grade under which
nothing failed, and the sign-off command fails such a row.

At the release commit of 2.0, ``d97b4b1``, ``.ci/run`` ran in a fresh clone
with only ``PATH`` and an empty ``HOME`` set, while the clean ``make signoff``
of the same commit took 8 of the machine's cores. It took 10 min 48 s (648 s)
and ended with ``16 passed, 0 failed``. The source checks ran one after
another (1.0 239 s, the ECO 26 s, the grade 350 s, the unit benches 32 s),
and the flow chain beside them (1.0 placement 28 s, equivalence 14 s, early
run 147 s, floorplan check 2 s, release netlists 39 s, the grade's placement
29 s, equivalence 16 s, early run 208 s, floorplan check 3 s). The run before
it, at commit ``5f18518``, failed one step of 16: the grade's floorplan check
read release 1.0's die-area limit once the grade's outline was fixed (run
record *Closure of the grade at the fixed outline*).

At the release commit of 2.1, ``641bab5``, with the compact derivative's steps
added (its description, its source checks of the lock, the description and
the bench, and its flow through detailed placement with the equivalence
check, the early run and the floorplan and scan check), ``.ci/run`` ran in a
fresh clone with only ``PATH`` and an empty ``HOME`` set, on 7 of the
machine's cores, while the clean ``make signoff`` of the same commit took the
other 8. It took 10 min 49 s (649 s) and ended with ``22 passed, 0 failed``.
The source checks ran one after another (1.0 249 s, the ECO 19 s, the grade
331 s, the derivative 22 s, the unit benches 26 s), and the flow chain beside
them (1.0 placement 29 s, equivalence 11 s, early run 156 s, floorplan check
1 s, release netlists 38 s, the grade's placement 24 s, equivalence 12 s,
early run 150 s, floorplan check 4 s, the derivative's placement 48 s,
equivalence 20 s, early run 128 s, floorplan check 2 s). The source chain
still sets the time, so the derivative's flow steps added none.

After the checks that followed release 2.1 (run record *Checks after release
2.1*), ``.ci/run`` ran twice more in fresh clones with only ``PATH`` and an
empty ``HOME`` set. At commit ``60a211d``, with the new readings of a routed
layout (which CI does not run), it took 8 min 55 s (535 s), with only short
unit bench runs beside it, and ended with ``22 passed, 0 failed``. At commit ``8e3abe1``, with
the unit benches' new checks and bad inputs, it took 9 min 41 s (581 s) on 7
of the machine's cores while a clean ``make signoff`` of the same commit took
the other 8, and ended with ``22 passed, 0 failed``. The source checks ran
one after another (1.0 218 s, the ECO 15 s, the grade 288 s, the derivative
25 s, the unit benches 33 s), and the flow chain beside them (1.0 placement
22 s, equivalence 13 s, early run 134 s, floorplan check 1 s, release
netlists 34 s, the grade's placement 21 s, equivalence 10 s, early run 127 s,
floorplan check 3 s, the derivative's placement 43 s, equivalence 17 s,
early run 132 s, floorplan check 1 s).

With the equivalence proofs of the entry-write mutants and their
demonstration added to the source chain (run record *Equivalence proofs of
the entry-write mutants*), ``.ci/run`` ran in a fresh clone of commit
``5e3dc2c`` with only ``PATH`` and an empty ``HOME`` set, with no other run
on the machine. It took 10 min 59 s (659 s) and ended with ``24 passed, 0
failed``. The source checks ran one after another (1.0 217 s, the ECO 17 s,
the grade 261 s, the derivative 21 s, the unit benches 29 s, the proofs
104 s, their demonstration 8 s), and the flow chain beside them (1.0
placement 21 s, equivalence 13 s, early run 122 s, floorplan check 1 s,
release netlists 34 s, the grade's placement 21 s, equivalence 11 s, early
run 127 s, floorplan check 2 s, the derivative's placement 23 s,
equivalence 12 s, early run 112 s, floorplan check 2 s).

With release 2.2's steps added to both chains (its description, its quick
sign-off run, and its placement, equivalence check, early run and floorplan
check with the islands), ``.ci/run`` ran in a fresh clone of commit
``cb8062e`` with only ``PATH`` and an empty ``HOME`` set, with no other run on
the machine. It took 12 min 5 s (725 s) and ended with ``30 passed, 0
failed``. The source checks ran one after another (1.0 206 s, the ECO 17 s,
the grade 277 s, the derivative 22 s, 2.2 18 s, the unit benches 33 s, the
proofs 140 s, their demonstration 8 s), and the flow chain beside them (1.0
placement 22 s, equivalence 11 s, early run 133 s, floorplan check 1 s,
release netlists 36 s, the grade's placement 23 s, equivalence 11 s, early
run 141 s, floorplan check 2 s, the derivative's placement 26 s,
equivalence 13 s, early run 128 s, floorplan check 2 s, 2.2's placement
23 s, equivalence 13 s, early run 136 s, floorplan check 2 s).

With the register transfer and lane power-up benches and their bad inputs
in the unit benches, ``.ci/run`` ran in a fresh clone of commit ``9835da5``
with only ``PATH`` and an empty ``HOME`` set, at 4 threads for the source
chain and 3 for the flow chain, beside the clean ``make signoff`` of the
same commit. It took 53 min 19 s (3,194 s) and ended with ``30 passed, 0
failed``. Its time is not comparable with the runs above, which had the
machine to themselves.
