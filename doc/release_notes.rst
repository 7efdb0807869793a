Creek-MSE release notes
=======================

Creek-MSE is the metadata spill engine of the temporal prefetcher, a flat
ASAP7 block for the memory controller. Each release below is named by its
commit alone, since a clone of the main branch carries no tags.

.. list-table::
   :header-rows: 1

   * - Version
     - Release commit
     - Layout and sign-off figures from
     - Function figures from (testbench of)
     - Normal run (``make signoff``)
     - Release run (``signoff run --release``)
   * - 1.0.1, 1.1.1, 2.0.1, 2.1.1 and 2.2.1
     - ``9835da5``
     - ``9835da5`` (clean ``make signoff``)
     - ``9835da5``
     - SIGNOFF PASS, 29, 30, 29, 29 and 29 checks
     - 1.0.1 and 2.2.1: SIGNOFF FAIL, mutants alone, 23 and 24 of 30 over
       all modules, bar 26, open under the ``tool:`` rows; 1.1.1, 2.0.1 and
       2.1.1 not run, their normal runs' mutant tables giving 23, 24 and 24
       of 30 by the sign-off testbench alone
   * - 1.0
     - ``95b444e``
     - ``8ea1632``, rebuilt with the same figures at ``5f2f439`` and
       ``b216b78``
     - ``f6b9f3c``
     - SIGNOFF PASS, 29 checks, at ``b216b78`` (and ``5f2f439``)
     - SIGNOFF FAIL, mutants: 24 of 30 over all modules, bar 26; open under
       its ``tool:`` row since commit ``0ba9057``, run at ``f6b9f3c``
       with the repaired testbench and again at ``5ec361a``
   * - 1.1
     - ``9ffff66``
     - ``5f2f439``, and again ``b216b78``
     - ``f6b9f3c``
     - SIGNOFF PASS, 30 checks, at ``b216b78`` (29 at ``5f2f439``, whose
       record check had no figures yet)
     - SIGNOFF FAIL, mutants: 24 of 30 over all modules, bar 26, open
       under its ``tool:`` row, run at ``4d09be9`` with the repaired
       testbench and again at ``5ec361a``
   * - 2.0 (1.2 GHz grade)
     - ``d97b4b1``
     - ``d97b4b1`` (clean ``make signoff``), the layout of ``19ca57d`` and
       ``7b9ea2b``
     - ``d97b4b1``
     - SIGNOFF PASS, 29 checks, at ``d97b4b1`` (and ``19ca57d``)
     - SIGNOFF FAIL, mutants: 24 of 30 over all modules, bar 26, at
       ``19ca57d`` and again at ``5ec361a``; open under its ``tool:`` row
   * - 2.1 (compact derivative of the grade)
     - ``641bab5``
     - ``641bab5`` (clean ``make signoff``), the layout of ``7370371``
     - ``641bab5``
     - SIGNOFF PASS, 29 checks, at ``641bab5`` (28 at ``7370371``, whose
       record check had no figures yet)
     - SIGNOFF FAIL, mutants: 24 of 30 over all modules, bar 26, at
       ``6e72f1b`` and again at ``5ec361a``; open under its ``tool:`` row
   * - 2.2 (spare cells)
     - ``cf027b8``
     - ``cf027b8`` (clean ``make signoff``), the layout of ``dd7a457``
     - ``cf027b8``
     - SIGNOFF PASS, 29 checks, at ``cf027b8`` (28 at ``dd7a457``, whose
       record check had no figures yet)
     - SIGNOFF FAIL, mutants: 24 of 30 over all modules, bar 26, on the
       layout of ``dd7a457``; open under its ``tool:`` row

The testbench was repaired after both releases, and its last change is
commit ``f6b9f3c``. The design, the flow and the layouts of 1.0 and 1.1 did
not change. A rebuild from an empty build folder at commit ``132fcbc`` gave
layouts whose sign-off timing equals the recorded figures to the last digit,
and the later commits touch only the testbench, scripts and records, so make
found nothing to rebuild at ``f6b9f3c``. The function figures of both
releases (testbench, coverage, mutants, netlist simulation) now come from the
repaired testbench, in the normal and release runs of commits ``f6b9f3c``,
``4d09be9`` and ``b216b78``. They are the same as before, but for the
workload window, which starts and ends 4 ns earlier, and the repaired
testbench catches the same mutants as the old one in the draws of both
releases. A clean ``make signoff`` at commit ``b216b78`` rebuilt both layouts,
ended in SIGNOFF PASS on both configurations and passed both sets of own
scripts. It gave every recorded figure again within rounding except power,
which read 142.03 mW for the recorded 142.02 mW of 1.0 because the workload
window had moved (run record *Release runs with the repaired testbench*;
sign-off excerpt ``runs/signoff_summary_b216b78.txt``).

The clean ``make signoff`` of the release commit of 2.0, ``d97b4b1``, rebuilt
the layouts of 1.0 and 1.1 once more, byte for byte, with the same figures
(142.03 mW for 1.0 and 142.06 mW for 1.1) and SIGNOFF PASS on both
configurations (run record *Clean sign-off of release 2.0*).

After release 2.0 the constraints of the three releases were rearranged
without changing what they constrain. The part that all of them share stands
in ``constraints/creek_mse_common.sdc``. ``constraints/creek_mse.sdc`` sets
the budgets and bounds of 1.0 and 1.1, and ``constraints/creek_mse_g12.sdc``
those of the grade with its two Gray pointer bounds. The mode files are
unchanged. The netlists and routed DEFs of 1.0, 1.1 and 2.0 rebuild byte for
byte (run record *Common constraints of the releases and the grade*), and the
row *Constraints repeated from 1.0* under *What is open in 2.0* no longer
applies.

Releases 1.0.1 to 2.2.1
-----------------------

Releases 1.0.1, 1.1.1, 2.0.1, 2.1.1 and 2.2.1 are releases 1.0 to 2.2 with
two function faults mended in the RTL that all of them share, each laid out
again from the sources. Their release commit is ``9835da5``. Ports, pins,
registers, outlines, macro plans, power grids, constraints, locked limits and
flow settings are those of the release each one follows, and 1.1.1 is again
a functional ECO on the routed 1.0.1 database. Releases 1.0 to 2.2 carry both
faults and are replaced by these.

.. list-table::
   :header-rows: 1

   * - Fault in 1.0 to 2.2
     - Mend
   * - After ``hresetn``, the first write of any register with an mc-side
       copy loaded the reset ``REGION_BASE_HI`` and ``REGION_SIZE`` into the
       region copies, so binned lines could leave at addresses outside the
       metadata region. A write cut by ``hresetn`` let the mc side sample the
       register values and the load event while the hclk side cleared them.
     - The values that cross have no reset, a flag per register marks it as
       written since ``hresetn``, and the request's events and flags are
       kept without reset from the edge where the request rises. A region
       register loads its copy only once written after ``hresetn``
       (*Creek-MSE interface*, section *Resets*; *Creek-MSE design review*,
       finding E10).
   * - A power-up with ``mc_rst_n`` alone could leave a lane that never
       returned a credit, when the lane side started in its cleared state
       with a write pointer other than 0.
     - The lane side clears its write pointer in the cleared state too
       (*Protocol models*, handshake table).

1.1.1 was built again as the ECO on 1.0.1's routed database, with its patch
made again on the mended units. The sign-off configurations follow the RTL
in two entries: the register transfer's crossing names the kept events and
flags, and the ECO's frozen check names the 78 gates that the patch stage
removes from 1.0.1. No limit changed.

What is closed in 1.0.1 to 2.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clean ``make signoff`` of ``9835da5`` rebuilt the releases from the
  sources and ended in SIGNOFF PASS on 1.0.1 (29 checks), 1.1.1 (30), 2.0.1
  (29), 2.1.1 (29) and 2.2.1 (29). The own scripts of each passed, with the
  latency, floorplan and spare checks, and the rebuilt netlists, routed DEFs
  and 2.2.1's GDS layers equal their release files.
- Setup at SS is +36.9 ps (1.0.1), +37.8 ps (1.1.1), +25.6 ps (2.0.1),
  +24.1 ps (2.1.1) and +24.5 ps (2.2.1), and hold at FF +13.9, +13.2,
  +12.5, +12.3 and +12.7 ps. Power over the workload is 142.08, 142.11,
  170.42, 170.21 and 170.19 mW, and the static IR drop 2.07%, 2.07%, 1.77%,
  1.52% and 1.52%. Router and sign-off DRC violations are 0.
- The ECO of 1.1.1 added 283 cells, moved none, removed 78 and rerouted 619
  nets, within 300, 0, 80 and 700.
- Every standard cell of 2.2.1 has a spare of each master within 24.19 um,
  in 63 islands of 24 cells.
- The register transfer bench and the lane power-up bench fail on the units
  before the mend and pass on these releases' sources, and the power-up
  model of the lane clear finds no error from any start.

What is open in 1.0.1 to 2.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Release run: mutants over all modules
     - 23 of 30 by the sign-off testbench alone in the draws of 1.0.1 and 1.1.1, 24 of 30 in the grade's, bar 26
     - The clock-gate enable mutants, which only the gate testbench
       catches, and misses of the sign-off testbench that a unit bench
       catches, as in the releases before. The rows ``*:mutants:all`` in
       ``signoff/pending`` start with ``tool:``. The release runs of 1.0.1
       and 2.2.1 on their released layouts fail on this item alone; those
       of 1.1.1, 2.0.1 and 2.1.1 were not repeated, and their counts come
       from the normal runs' mutant tables.
   * - Hand-off views
     - not built for these layouts
     - The views of 1.0 to 2.2 were each compared once with their routed
       layouts. Those of 1.0.1 to 2.2.1 are built by the same targets and
       have not been compared yet.
   * - Size against the first estimate
     - 73,468, 73,673, 76,483, 75,939 and 77,516 placed cells (1,512 of them spares) against about 48,000
     - As before. The row ``cell-estimate`` covers these releases.
   * - SRAM timing and power
     - all SRAM paths, their power and the IR drop
     - Typical-only SRAM views, so these figures are estimates.
   * - The metal-only ECO trial
     - runs on 2.2's layout at commit ``cf027b8``
     - Its change file names nets of that layout. ``make metal-eco`` takes
       any change file on the routed 2.2.1 database.

Release 2.2
-----------

Release 2.2 is release 2.1 with spare cells in the base layers, so that a fix
found after tape-out can be made in metal alone. It holds 63 islands of 24
LVT cells (1,512 cells, 188.3 um2) on a 7 by 9 grid, every input tied to its
island's own tie cells and every output open. Everything else is 2.1: the
frozen netlist, outline, macro plan, pins, power grid, constraints and
locked limits. It is signed off as ``creek_mse_g12_spares`` and built with
the ``make spares-*`` targets into ``build/g12_spares``.

What changed from 2.1
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - The spare stage ``7_1_spares`` between the scan stitch and detailed
       placement, which places the islands by query from the grid and
       protects them (FIXED, dont_touch on cells, flip-flops and tie nets)
     - ``flow/spares.tcl``, ``flow/settings_g12_spares.tcl``;
       *Creek-MSE specification*, section *Spare cells (release 2.2)*
   * - Detailed placement starts from the spare stage, and the constraint
       check lets pass the spare flip-flops' clock pins, which are held low
     - ``flow/detail_place.tcl``, ``flow/stage.tcl``, ``flow/settings.tcl``
   * - Sign-off configuration with the derivative's locked limits
     - ``signoff/creek_mse_g12_spares.toml``
   * - The floorplan check's spare items, the added-cells count's spare
       classes on every stage, the spares' power in the idle report
     - ``scripts/check_floorplan.tcl``, ``scripts/added_cells.py``,
       ``scripts/idle_power.tcl``
   * - Release files: the checksums of every release's netlist and routed
       DEF, and 2.2's DEF and GDS layer digests, compared in
       ``make signoff``
     - ``runs/release_files.sha256``, ``runs/spares_release_sums.txt``,
       ``scripts/gds_layers.py``
   * - The metal-only ECO stage for release 2.3, tried once
     - ``flow/metal_eco.tcl``, ``flow/metal_eco_route.tcl``; run record
       *Trial of the metal-only ECO stage*
   * - Integration of 2.2
     - *Creek-MSE integration guide*, section *Release 2.2: spare cells*

The changes to the shared flow scripts leave the earlier releases as they
were. Every stage of 1.0, 1.1, 2.0 and 2.1 ran again, and their netlists and
routed DEFs equal their release files, and 1.0 and 1.1 still synthesize to
their release netlists byte for byte (run record *Release run and hand-off
views of release 2.2*).

What is closed in 2.2
~~~~~~~~~~~~~~~~~~~~~

- The whole sign-off run of commit ``dd7a457``'s layout ended in SIGNOFF PASS
  with 28 checks, with the die-area goal in: setup +23.9 ps at SS and hold
  +13.1 ps at FF in both modes, 0 router and 0 DRC violations, 170.55 mW
  over the workload, static IR drop 1.52% (run record *Spare islands and
  closure of release 2.2*; excerpt
  ``runs/spares_signoff_summary_dd7a457.txt``). No repair beyond the flow's
  scripted ECO stage was needed.
- The spares pass the sign-off command's equivalence, RTL, structure, LVS
  and DRC checks with their tied inputs and open outputs.
- Every own script passes on the same layout: mc_clk insertion 276.1 ps and
  skew 14.9 ps, lane capture insertion at most 63.3 ps, idle standard-cell
  power 4.25% of the workload's with the spares' 0.0018 mW named, 0% SLVT,
  all eight scan chains shift, 15 four-state and 16 random-start reset runs,
  the floorplan check with the islands, and a pin to decision latency of at
  most 8.09 cycles.
- Every standard cell has a spare of each master within 24.27 um, against
  25 um. Every spare reaches the routed layout with its master, place,
  status and ties, which the added-cells count checks on every stage.
- The metal-only ECO stage bound a trial change to two spares of one island
  and routed its 4 nets with every other net held; the sign-off command's
  frozen check against 2.2 passed with 0 cells added, removed, moved or
  resized, and only M1 to M4 and V1 to V3 changed.
- The clean ``make signoff`` of the release commit ``cf027b8`` rebuilt 1.0,
  1.1, 2.0, 2.1 and 2.2 from the sources and ended in SIGNOFF PASS on all
  five configurations, with every own script, both latency checks and the
  spare checks passing. Every rebuilt netlist and routed DEF equals its
  release file, and every GDS layer of 2.2 its recorded digest (run record
  *Clean sign-off of release 2.2*).
- The hand-off views of 2.2 were each compared once with the routed layout:
  LEF, netlist, GDS, port limits and written constraints without difference,
  model timing within 0.52 ps, and the ``mc_clk`` to ``hrdata`` crossing
  pessimistic in the model by 267.0 ps at SS, as in 2.0 and 2.1 (run record
  *Release run and hand-off views of release 2.2*).

What is open in 2.2
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Release run: mutants over all modules
     - 24 of 30 by the sign-off testbench alone, bar 26 (80% against 85%);
       the release run ends in SIGNOFF FAIL on this check
     - The RTL is the grade's, so the draw and its survivors are those of 2.0
       and 2.1, and the row ``creek_mse_g12_spares:mutants:all`` in
       ``signoff/pending`` starts with ``tool:`` for the reasons that *What
       is open in 2.0* gives (run record *Release run and hand-off views of
       release 2.2*).
   * - Size against the first estimate
     - 77,432 placed cells, 1,512 of them spares, against about 48,000
     - As in 2.1. The row ``cell-estimate`` covers 2.2 too.
   * - SRAM timing and power
     - all SRAM paths, their power and the IR drop
     - Typical-only SRAM views, so these figures are estimates.
   * - Island count and area against the plan
     - 63 islands and 188.3 um2, against about 40 and 120 to 150 um2
     - The plan's count holds a 25 um reach only in open area. A 6 by 8 grid
       of 44 islands left cells in the channels 27.5 um from a spare (run
       record *Spare islands and closure of release 2.2*). This is a
       departure from the plan's estimate, not from a limit.
   * - Metal-only ECO stage
     - tried on one change of two inverters
     - A used spare flip-flop's rename counts as one cell added and one
       removed in the frozen check, which 2.3's goals must allow. A register
       whose nets are all new cannot be bound. A crowded change of 20
       inverter pairs left 3 violations with the other nets held (run record
       *Trial of the metal-only ECO stage*).

Only the first two rows stand in ``signoff/pending``. No check fails on the
others.

Release 2.1
-----------

Release 2.1 is the compact derivative of the 1.2 GHz grade, laid out in a die
of 31,928 um2 against the grade's 36,480 um2. It keeps the grade's frozen RTL
(commit ``61838d0`` with ``CREEK_MSE_G12``), clocks, modes, port budgets,
constraints, sign-off testbench runs and every target of the grade except the
outline. Its netlist is the grade's, byte for byte, so software written for
2.0 runs unchanged. It is signed off as ``creek_mse_g12_compact`` and built
with the ``make compact-*`` targets into ``build/g12_compact``.

What changed from 2.0
~~~~~~~~~~~~~~~~~~~~~

Only the layout, its flow settings and the sign-off configuration changed.
The RTL, the constraints and the testbench are those of 2.0.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - Outline: die 157.248 by 203.040 um, core 152.928 by 198.720 um, 60.6%
       starting utilization, a stated departure from the requirements' 53%
     - ``flow/settings_g12_compact.tcl``; *Creek-MSE specification*, section
       *Compact derivative of the 1.2 GHz grade*; *Creek-MSE design review*,
       finding C1
   * - Macro plan: west strip 18 um, filter at 31 um, coalescer channel 20 um,
       which keep an egress strip of 33.68 um, and placement density 0.71 in
       place of 0.60
     - ``flow/settings_g12_compact.tcl``; run records *Placement of the
       compact derivative* and *Cells added by the flow*
   * - Pin spans: lane 1's group held to 87.5 to 97.5 um of the west edge,
       and the lane and write port spans made settings that 1.0 and 2.0 leave
       at their old values
     - ``flow/settings.tcl``, ``flow/settings_g12_compact.tcl``; run record
       *Full pass and closure of the compact derivative*
   * - Sign-off configuration sharing the grade's body, with the die area held
       to at most 32,000 um2 by its locked limits
     - ``signoff/creek_mse_g12_compact.toml``,
       ``signoff/creek_mse_g12_common.toml``,
       ``signoff/creek_mse_g12_compact.limits.toml``
   * - Integration of 2.1
     - *Creek-MSE integration guide*, section *Release 2.1: compact derivative
       of the grade*

Three changes came in with 2.1 that change no netlist or layout. The shared
constraints of the releases and the grade moved into
``constraints/creek_mse_common.sdc``, and the netlists and routed DEFs of
1.0, 1.1 and 2.0 rebuilt from it byte for byte (run record *Common
constraints of the releases and the grade*). The netlist runs of the
four-state reset check got a bad input of their own, shown failing by
``make g12-reset-xcheck-netlist-demo`` and
``make compact-reset-xcheck-netlist-demo`` (run record *Four-state reset at
the grade's clocks*). ``make added-cells`` counts the cells that the flow
adds by cause (run record *Cells added by the flow*).

What is closed in 2.1
~~~~~~~~~~~~~~~~~~~~~

- The whole sign-off run of commit ``7370371`` with the die-area goal in
  ended in SIGNOFF PASS with 28 checks, and its figures stand in
  ``runs/signoff.csv`` (run record *Full pass and closure of the compact
  derivative*; sign-off excerpt ``runs/compact_signoff_summary_7370371.txt``).
  No repair beyond the flow's scripted ECO stage was needed.
- The clean ``make signoff`` of the release commit ``641bab5`` rebuilt 1.0,
  1.1, 2.0 and 2.1 from the sources with the same layouts and figures, and
  ended in SIGNOFF PASS on all four configurations, with every own script and
  both latency checks passing (run record *Clean sign-off of release 2.1*).
- Timing at 0.833 ns: setup +24.3 ps at SS and hold +13.1 ps at FF in both
  modes, with 0 router and 0 DRC violations, on a die of 31,928 um2 against
  the goal of 32,000 um2. The block draws 170.52 mW over the workload, and
  the static IR drop is 1.52% on VDD and 1.32% on VSS.
- Every own script passes on the same layout: mc_clk insertion 278.4 ps and
  skew 17.6 ps, lane capture insertion at most 63.3 ps, idle standard-cell
  power 4.03% of the workload's, 0% SLVT, all eight scan chains shift, 15
  four-state and 16 random-start reset runs, the floorplan and scan check,
  and a lane pin to filter decision latency of at most 8.10 cycles against 9.
- The routed layout holds 76,121 placed cells, against 76,541 in 2.0.

What is open in 2.1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Release run: mutants over all modules
     - 24 of 30 by the sign-off testbench alone, bar 26 (80% against 85%);
       the release run ends in SIGNOFF FAIL on this check
     - The RTL is the grade's, so the draw and its survivors are the grade's:
       M0, M6, M10, M11, M23 and M26 over all modules, and M93, M96, M99,
       M103 and M106 in control logic. The clock-gate enable mutants M23 and
       M26 can never be set aside by the command's proof, so the row
       ``creek_mse_g12_compact:mutants:all`` in ``signoff/pending`` starts
       with ``tool:``, for the reasons that *What is open in 2.0* gives (run
       record *Release run of the compact derivative*).
   * - Size against the first estimate
     - 76,121 placed cells against about 48,000
     - As in 2.0. The row ``cell-estimate`` in ``signoff/pending`` covers
       2.1 too.
   * - SRAM timing and power
     - all SRAM paths, their power and the IR drop
     - Typical-only SRAM views, so these figures are estimates, as in 2.0.
   * - mc_clk insertion
     - 278.4 ps against 287.4 ps in 2.0
     - The plan expected the shorter trunks to lower the insertion more. At
       the release this was not analysed. ``make clock-path`` since shows
       why: the shorter trunk took one buffer off the filter gate's branch
       (2.0's latest sink, filter bank 0's read clock, 287.4 ps with 8 cells
       from the pin, 274.2 ps with 7 in 2.1), while the coalescer gate's
       branch keeps its four buffer levels under the gate in both layouts
       and reaches the drain's ``result_word[7][29]`` at 278.7 and 278.4 ps.
       That branch now sets the insertion. No change was tried, since the
       limit is 350 ps (run record *Checks after release 2.1*).

Only the first two rows stand in ``signoff/pending``. No check fails on the
others.

At the release the specification's section *Floorplan* said that the drain's
read is registered beside the banks, while in 2.0 and 2.1 placement puts most
of the drain's 448 capture registers in the egress strip, east of the eastern
coalescer column (437 in 2.0, 440 in 2.1; none in 1.0 and 1.1), so the banks'
read data cross the column before they are registered. Timing closes either
way. After the release the specification was corrected to say so, with the
figures of ``make drain-crossing`` on each routed layout (sections *Floorplan*,
*Floorplan and power grid at the grade*, *Floorplan of the derivative* and
*Routing over the coalescer columns*; run record *Checks after release 2.1*).
The layouts did not change.

Two survivors of the control-logic draw, M93 and M96, the allocator's and
close queue's entry writes, had neither a test nor a proof at the release.
Each writes one entry outside its queue's count. After the release each was
proven equivalent to the source from reset where the module's users read it,
with and without the grade's define, which covers M91 and M95 of 1.0 and
1.1 too. The same proofs find a difference in bad inputs and in each mutant
without those qualifiers. The sign-off command's count at a release is
unchanged, since it judges the sign-off testbench alone (run record
*Equivalence proofs of the entry-write mutants*).

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade of Creek-MSE. It carries the function
of release 1.1 and runs mc_clk and both lane clocks at 0.833 ns, with hclk at
2.0 ns and the AHB budgets of 1.1. Its sources are those of 1.1, and its
changes stand in the same RTL files under the define ``CREEK_MSE_G12``.
Without the define every file reads as released, so 1.0 and 1.1 still
synthesize to the netlists of their release commits. The grade is laid out
afresh from its own synthesis, not as an ECO, and has its own constraints,
outline and sign-off configuration, ``creek_mse_g12``. Its RTL is frozen at
commit ``61838d0`` (run record *RTL freeze of the 1.2 GHz grade*).

Software written for 1.1 runs unchanged. At the ports, a line reaches the
write port three mc_clk cycles later than in 1.1, counted from its close, a
credit can come earlier than in 1.1 but never later, and a flush that closes
lines ends about a cycle later. Counter reads return the values of 1.1
(*Creek-MSE interface*, section *1.2 GHz grade*).

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

Each unit below was retimed at the cause that the timing of the routed 1.0
layout at 0.833 ns gave (run record *Timing of the 1.0 layout at the grade*),
and nothing else changed in the RTL (*Creek-MSE specification*, section
*Retimed units*).

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - Close queue
     - The release decision is a register, ``release_line``, formed for the
       entries that will head the queue once the pending release has left.
       A line leaves one cycle later.
   * - Slot queues
     - The bank number travels with the slot (``head_bank``).
   * - Drain
     - ``capture_rotation`` is kept twice, a copy beside each bank column.
   * - Coalescer clock gate
     - The enable is registered a cycle ahead (``coal_gate_q``), and the gate
       closes a cycle later.
   * - Stream pipelines
     - An S2 skid register in each lane (117 flops), so that the stall into S1
       and the stream table's read come from registers. Every record is
       decided in the same cycle as in 1.1.
   * - Egress
     - Each next state is formed for a beat that moves and for one held back,
       and ``wr_ready`` selects between them. ``wr_valid``, ``wr_data`` and
       ``wr_cmd`` are those of 1.1 in every cycle.
   * - Counters
     - The upper bits are split at bit 32 with a second carry register, and
       the snapshot is copied in three parts on three edges.
   * - Batcher intake and burst queue
     - An intake-sum stage ahead of the tag compare, and burst records written
       into the queue one edge later. A line reaches the drain two cycles
       later.
   * - Flush sequencer
     - The next step is formed for an idle and for a busy coalescer.

The design review of the grade's plan found four serious cases, each fixed
before the RTL was written (*Creek-MSE design review*, section *1.2 GHz
grade*):

.. list-table::
   :header-rows: 1

   * - Finding
     - Case
     - Fix
   * - G1
     - A registered close-queue release could free the head twice and let a
       line leave with a write still buffered.
     - The release is formed for the entries that will head the queue, and
       loads only as the pending release leaves. The coalescer's unit bench
       and an RTL assertion cover it.
   * - G2
     - A bypass match formed a cycle ahead would miss the newest insert and
       let a duplicate through.
     - The grade has no early match, and the filter compare stays in one
       cycle as in 1.1.
   * - G3
     - A pointer crossing bound of one period would not hold the 9-cycle
       pin-to-decision limit.
     - The Gray write pointers into mc_clk are bounded at 400 ps, and a
       script times the routed pointer paths (``make g12-latency``).
   * - G4
     - The plan's fixes covered mc_clk setup only, 2,926 of the 3,033
       endpoints that the 1.0 layout missed.
     - Every group on every clock, setup and hold, was given a cause and a
       fix, and each was timed again on the grade's layout.

The other parts of the grade:

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - Constraints of ``func`` and ``shift``: mc_clk and the lanes at
       0.833 ns, each port budget the same share of the period (lane window
       92 ps, credits 333 ps, write port 375 ps, ``wr_ready`` 458 ps,
       ``sched_occupancy`` 417 ps), Gray pointers bounded at 400 ps and the
       other crossings into mc_clk at 833 ps
     - ``constraints/creek_mse_g12.sdc``, ``constraints/creek_mse_g12_func.sdc``,
       ``constraints/creek_mse_g12_shift.sdc``
   * - Outline, derived from the grade's netlist at 53% and 1.3:1 and fixed at
       the freeze: die 168.048 by 217.080 um (36,480 um2), core 163.728 by
       212.760 um, pins on the sides and in the order of 1.0
     - ``flow/settings_g12.tcl``; *Creek-MSE specification*, section
       *Floorplan and power grid at the grade*
   * - Flow settings of the grade, read last with ``FLOW_GRADE=g12``: an M5
       strap pair inside every row end beside a macro, M8 straps between the
       mesh's own over the filter and coalescer columns, SRAM clock pins kept
       as sinks of the tree, the egress branch held at the mean arrival, and
       hold repair kept off the nets that SRAM inputs share
     - ``flow/settings_g12.tcl``; run record *Placement of the 1.2 GHz grade*
   * - Sign-off configuration and locked limits, with the die area held to at
       most 36,500 um2 and the macros' power scaled with the clock
     - ``signoff/creek_mse_g12.toml``, ``signoff/creek_mse_g12.limits.toml``
   * - Unit benches of the retimed units, the latency script, and the grade's
       make targets
     - ``tests/unit/``, ``scripts/grade_latency.tcl``, ``make g12-*``
   * - Integration of 2.0
     - *Creek-MSE integration guide*, section *Release 2.0: 1.2 GHz grade*

The grade's views are built apart from those of the releases::

    make g12-gds        # synthesis with the grade's define, layout and GDS
    make g12-reports    # own scripts at the grade's clocks
    make g12-handoff    # views into build/g12/handoff

What is closed in 2.0
~~~~~~~~~~~~~~~~~~~~~

- The figures come from the layout of the first full pass at commit
  ``7b9ea2b`` (run record *First full pass of the 1.2 GHz grade*). Built
  again at the fixed outline at commit ``19ca57d``, the layout has the same
  DEF byte for byte, and its whole sign-off run with the die-area goal in
  ended in SIGNOFF PASS with 29 checks and the same figures (run record
  *Closure of the grade at the fixed outline*). Since nothing failed there,
  the layout needed no repair beyond the scripted ECO stage of the first
  pass.
- The clean ``make signoff`` of the release commit ``d97b4b1`` built the same
  layout once more and ended in SIGNOFF PASS with 29 checks. The grade's own
  reports equal the first pass's line for line, and its latency check passed
  (run record *Clean sign-off of release 2.0*; sign-off excerpt
  ``runs/signoff_summary_d97b4b1.txt``).
- Timing at 0.833 ns: setup +24.5 ps at SS in ``func`` (+148.3 ps in
  ``shift``) and hold +12.7 ps at FF, with 0 router and 0 DRC violations and
  no signal above M7. On the routed layout no endpoint of the groups that the
  1.0 layout missed is short, and the worst mc_clk endpoint has +29.7 ps.
- The static IR drop is 1.42% on VDD and 1.77% on VSS at the grade's macro
  power, and the block draws 170.23 mW over the workload (142.02 mW in 1.0).
- The own scripts pass at the grade's clocks: mc_clk insertion 287.4 ps and
  skew 17.4 ps, lane capture insertion at most 62.9 ps with 2.5 ps spread and
  13.5 ps between data and clock, idle standard-cell power 4.18% of the
  workload's, 0% SLVT, all eight scan chains shift, and 16 random-start reset
  runs pass.
- The four-state reset simulation runs at the grade's clocks, 0.833 ns on
  mc_clk and both lanes and 2.0 ns on hclk, and no control output is unknown
  after reset on the source or on either netlist (run record *Four-state
  reset at the grade's clocks*).
- The hand-off views of ``make g12-handoff`` were each compared once with the
  routed layout. LEF, netlist, GDS and port limits agree with no difference,
  the SDC files within 0.08 ps and the timing models within 0.54 ps, with the
  ``mc_clk`` to ``hrdata`` crossing pessimistic in the model as in 1.0 (run
  record *Hand-off views of the grade against the routed design*).
- The lane pin to filter decision latency of the routed layout is at most
  8.09 mc_clk cycles (lane 1), against the limit of 9, with the pointer paths
  at 120 ps of their 400 ps bound.
- Function at the grade's clocks: the testbench sustains 2,000 records per
  1,000 mc_clk cycles, coverage reaches 1,341 of 1,341 lines and 617 of 619
  branches, the mutation check with the gate testbench catches 26 of 30 and
  15 of 20 in control logic, and the netlist simulation passes 24 of 24. The
  unit benches pass 35 of 35 runs with and without the define, and the seed
  regression 1,440 of 1,440 runs over seeds 1 to 120 (run record *Function of
  the 1.2 GHz grade*).
- The placed netlist is equivalent to the grade's RTL. The sign-off command's
  RTL check proves 15,700 of the 15,796 register next states, and the other
  96 (the drain's syndrome and parity bits, the streams' address signatures
  and 14 write-buffer bits) rest on its random runs, as 93 do in 1.0.
- ``make release-netlists`` synthesizes 1.0 and 1.1 from the tree that holds
  the grade and finds them byte for byte those of their release commits (run
  record *Release netlists beside the 1.2 GHz grade*).
- The die area is held to at most 36,500 um2 by the grade's locked limits.

What is open in 2.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Release run: mutants over all modules
     - 24 of 30 by the sign-off testbench alone, bar 26 (26 of 30 outside a
       release); the release run of commit ``19ca57d`` ends in SIGNOFF FAIL
       on this check alone
     - M23 and M26 hold a clock-gate enable open, change no port and are
       caught by the gate testbench only, as in 1.0 and 1.1. The command's
       proof can never set them aside, so the row
       ``creek_mse_g12:mutants:all`` in ``signoff/pending`` starts with
       ``tool:``, and the gate testbench stands in. Set aside and replaced by
       the next two of the draw, the count would be 26 of 30. The other four
       are misses of the sign-off testbench: M11 (the close queue's
       ``release_load`` stuck at 1), M6 and M10 move lane credits and lines
       within what the interface leaves free, and M0 needs 2^22 line opens
       at the ports; the row batcher unit bench catches it since release
       2.1.
       The coalescer unit bench catches M11, and after release 2.1 also
       M6 and M10 with its look-up check (run records *Mutants of the
       grade at a release*, *Release run of the 1.2 GHz grade* and *Checks
       after release 2.1*; design review, finding T6).
   * - Size against the first estimate
     - 76,541 placed cells against about 48,000
     - As in 1.0 and 1.1. The grade has 2,416 placed cells more than 1.1,
       among them its added registers and about 490 cells of the egress's
       second set of next states. The row ``cell-estimate`` in
       ``signoff/pending`` covers the grade too.
   * - Constraints repeated from 1.0
     - ``constraints/creek_mse_g12.sdc`` repeats 105 of the 123 lines of
       ``constraints/creek_mse.sdc``
     - The grade's constraints were written as a copy with the budgets and
       bounds changed, so that the released constraints stay as they were
       signed off. A change to the part that both share must be made in both
       files, and no check compares them.
   * - Close queue at placement
     - 2 endpoints -33.5 ps after detailed placement, met after the clock
       tree and routing
     - The queue's entry registers settle about 60 um west of the release
       register, and the path from ``release_line[1]`` runs through 15 cells.
       The clock tree and repair close it on this layout, but placement does
       not, so a changed netlist can bring it back.
   * - Four-state reset check on the netlists
     - no bad input of their own
     - ``make g12-reset-xcheck-demo`` changes the source alone, so the runs
       on the two netlists have never been seen to fail (run record
       *Four-state reset at the grade's clocks*).
   * - SRAM timing and power
     - all SRAM paths, their power and the IR drop
     - Typical-only SRAM views, so these figures are estimates, as in 1.0.

Only the first two rows stand in ``signoff/pending``. No check fails on the
others, so they are kept here. Two of the rows were closed in 2.1. The
constraints repeated from 1.0 now stand in
``constraints/creek_mse_common.sdc`` (run record *Common constraints of the
releases and the grade*), and the four-state reset check's netlist runs are
shown failing on bad netlists of their own by
``make g12-reset-xcheck-netlist-demo`` (run record *Four-state reset at the
grade's clocks*, section *Netlist demo*).

Release 1.1
-----------

Release 1.1 is the first change after the hand-off of 1.0. It adds the
throttle's release level: the 7-bit field ``THROTTLE.hysteresis`` (bits 22 to
16, reset 0). The throttle engages at an mc_clk edge where the registered
occupancy is above ``THROTTLE.level`` and stays engaged while the occupancy
is above the release level, ``level - hysteresis`` floored at 0; one engaged
state serves both lanes and is cleared by ``mc_rst_n`` (*Creek-MSE
interface*, section *Throttle*). With ``hysteresis`` 0 the block behaves as
1.0, cycle for cycle, so software written for 1.0, which writes 0 to the
unused bits, sees no change.

It is built as a functional ECO on the routed 1.0 database, and 1.0 stays
buildable and signed off beside it:

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - The change, as patches on the 1.0 RTL, reference model, testbench and
       tests, and the endpoints whose next state it alters
     - ``eco/``, applied by ``make`` to a copy in ``build/eco/src``
   * - The ECO stages: the patch (cones copied in by name, dead gates swept,
       new cells placed beside their logic, clocks and scan joined, repair
       where the change reaches) and the route (touched nets, fill,
       database, netlist, DEF, SPEF), and the GDS
     - ``flow/eco_patch.tcl``, ``flow/eco_route.tcl``,
       ``flow/eco_settings.tcl``, ``make eco-gds``
   * - Sign-off configuration of the ECO, with the locked limits and the 1.0
       routed database as its frozen start
     - ``signoff/creek_mse_eco1.toml``
   * - Specification of the change, its cell and flop counts and its scan
       placement
     - *Creek-MSE specification*, section *Release 1.1*
   * - Review of the change before its RTL, findings E1 to E11
     - *Creek-MSE design review*, section *Release 1.1: release level*
   * - Integration of 1.1
     - *Creek-MSE integration guide*, section *Release 1.1*

The hand-off views of 1.1 are built beside those of 1.0::

    make signoff    # clean rebuild of both releases, both sign-off runs,
                    # both sets of own scripts
    make handoff    # views of 1.0 into build/handoff, of 1.1 into
                    # build/eco/handoff

What is closed in 1.1
~~~~~~~~~~~~~~~~~~~~~

- The clean ``make signoff`` of commit ``5f2f439`` ends in SIGNOFF PASS with
  29 checks on the ECO configuration, and on the 1.0 configuration with every
  figure of 1.0 again (run record *ECO of release 1.1*).
- The frozen check holds the ECO to the 1.0 routed database: ports, pins,
  their order, the outline, the place of every 1.0 cell, the macros
  included, and the clock tree, apart from the 15 new clock sinks and the 72
  removed gates named under ``except``. The ECO adds 294 cells (goal 300),
  moves none (goal 0), removes 72 (goal 80) and reroutes 618 nets
  (goal 700).
- Timing in both modes at SS and FF: setup +39.9 ps (1.0: +41.4 ps, the same
  ``wr_ready`` path), hold +14.2 ps, as in 1.0. Equivalence with the patched
  RTL's synthesized netlist, LVS, DRC (0 and 0), crossings with the new
  field, and 2.14% IR drop pass.
- The testbench keeps its twelve runs and its sustained workload figure of
  2,000 records per 1,000 cycles, and its ``throttle``, ``ahb``,
  ``reset_mc`` and ``reset_lane`` runs hold the directed release-level
  cases. The mutation check on the patched design catches 27 of 30 and 17 of
  20, and two of its mutants lie in the release level, both caught.
- The own scripts pass on the ECO layout: mc_clk insertion 322.2 ps and skew
  58.6 ps, lanes as in 1.0, idle power 4.03%, 0% SLVT, all eight chains
  shift (chain 0 of 2,716 and chain 7 of 98 flops), 15 four-state and 16
  random-start reset runs.

What is open in 1.1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Release run: mutants over all modules
     - 24 of 30 by the sign-off testbench alone, bar 26 (27 of 30 outside a
       release)
     - As in 1.0: the clock-gate enable mutants (M23, M26 and M27 in the
       patched draw) change no port in any lockstep run beside the RTL, and
       the sign-off command's proof that would set them aside stops at its
       CPU limit. Without the limit its counterexample differs only at the
       clock gate cell's enable pin, which the proof compares while it
       leaves the gated clock free. The row ``creek_mse-eco1:mutants:all``
       in ``signoff/pending`` gives the reason, starting with ``tool:``, and
       the gate testbench stands in (run record *Clock-gate mutants at a
       release*).
   * - Size against the first estimate
     - 74,125 placed cells against about 48,000
     - As in 1.0.
   * - Every other open item of 1.0
     - as below
     - The ECO changes none of them. The Liberty models of 1.1 are
       calibrated on the ECO layout by the same scripts, and their
       comparison with its flat timing leaves the differences of 1.0 (run
       record *Hand-off views against the routed design*, section *Release
       1.1*).

Release 1.0
-----------

Release 1.0 is the first hand-off of Creek-MSE, the metadata spill engine of
the temporal prefetcher, as a flat ASAP7 block for the memory controller. It
is built at full size, 73,903 placed cells and 18 SRAMs in a die of 166.32 by
214.92 um, at 1.0 GHz on mc_clk and the two lane clocks and 500 MHz on hclk.
Its release commit is ``95b444e``. Its layout and its release run come from
commit ``8ea1632``. The release commit adds documents, run records and the
calibration of the timing models on the sign-off timer, which the release run
does not read, and its ``make handoff`` built the views from that layout.

The 1.0 RTL is frozen at commit ``dbccd37``. Only assertions, which
synthesis does not read, changed in it later, and the grade's blocks were
added under the grade's define, which the releases do not set.

Release 1.0 is signed off by ``make signoff`` (SIGNOFF PASS), and its release
run ends in SIGNOFF FAIL on one check, the mutants bar over all modules
(run record *Release 1.0 run*). That item now stands in ``signoff/pending``
as the row ``creek_mse:mutants:all``, whose reason starts with ``tool:``: a
normal run keeps SIGNOFF PASS with a note that nothing fails under the row,
and the release run lists the item with the row's reason (run record
*Release 1.1 run*).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, top ``creek_mse``, ``NUM_ROW_BINS`` = 8
     - ``rtl/``, listed in ``rtl/creek_mse.f``
   * - Specification, interface, integration guide, design review, protocol
       models
     - ``doc/``
   * - Reference model, testbench, gate testbench, unit, scan and reset
       benches
     - ``model/``, ``tb/``, ``tests/``
   * - Constraints for ``func`` and ``shift``
     - ``constraints/``
   * - Flow from synthesis to GDS, one script per stage, and the ECO stage
     - ``Makefile``, ``flow/``, ``tools/``
   * - Own sign-off scripts
     - ``scripts/``, run by ``make reports``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - Run records, reports of the released layout, pictures
     - ``runs/``

The hand-off views are built from the checkout, not shipped in it::

    make signoff    # clean rebuild to GDS, whole sign-off run, own scripts
    make handoff    # GDS, routed database, DEF, LEF, Liberty at SS and FF,
                    # netlist with scan, SPEF, self-contained SDC per mode,
                    # and the clock, lane-skew and idle-power reports

What is closed
~~~~~~~~~~~~~~

- The whole sign-off run of a clean ``make signoff`` (commit ``8ea1632``)
  ends in SIGNOFF PASS with 29 checks passed, at the frozen outline of
  35,745 um2 against the goal of 35,800 um2. Setup slack is +41.4 ps at SS and
  hold slack +14.2 ps at FF, in both modes, with 0 router and 0 DRC
  violations and 2.14% static IR drop.
- The six own scripts pass on the same layout: mc_clk insertion 322.2 ps and
  skew 58.6 ps, lane insertion at most 55.3 ps with 2.3 ps spread and 5.9 ps
  between data and clock, idle standard-cell power 4.00% of the workload's,
  0% SLVT, all eight scan chains shift, no control output is unknown after
  reset in 15 four-state runs, and 16 random-start reset runs pass.
- The testbench sustains 2,000 records per 1,000 mc_clk cycles. With the gate
  testbench the mutation check catches 27 of 30 mutants and 17 of 20 in
  control logic.
- The repaired testbench passes its twelve runs at seeds 1 to 1000, where
  the released one failed ``contention`` at 338 of them through scoreboard and
  stimulus faults, not design faults (run records *Contention scoreboard and
  stimulus repair* and *Testbench seed regression*). It drives every input
  off its clock's edges and takes a period for each clock, so the simulator
  and Verilator run the same traffic.
- The worst setup path, ``wr_ready`` into the egress register enables, was
  fixed at its cause by placing the write port beside those registers, and
  no longer needs the ECO stage (run record *The wr_ready path*).
- The sign-off command's RTL check proves every output, macro pin, register
  clock and reset, and the next states of every register but 93 (104 in
  1.1). Its SAT sweep leaves those undecided, so the drain's SEC-DED
  syndrome and parity bits and the streams' address signatures, with 16 write
  buffer bits in 1.1, rest on its random runs alone. The project's own
  equivalence check of the same synthesized netlists proves every output and
  the macro pins that those registers feed, with the registers free, and does
  not compare the registers one by one (run record *Equivalence check
  undecided at 8 bins*, section *Compare points left to random simulation*).
- The hand-off views were each compared with the routed design, and the
  LEF pins, the written SDC files (within 0.46 ps) and the model's clock
  arcs (within 0.11 ps) agree with it (run record *Hand-off views against the routed design*,
  section *Final layout*).

What is open
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Release run: mutants over all modules
     - 24 of 30 caught, bar 26 (27 of 30 outside a release)
     - A release counts only the sign-off testbench, which may not reach
       inside the design. Three mutants hold a clock-gate enable open, which
       changes no port, so only the gate testbench sees them. The sign-off
       command's proof that would set them aside stops at its time limit, and
       without the limit it can only report the gate cell's enable pin,
       which it compares as an output (run records *Release 1.0 run* and
       *Clock-gate mutants at a release*).
   * - Size against the first estimate
     - 73,903 placed cells against about 48,000
     - The buffering that the sustained rate needs (coalescer write buffers
       and close queue, batcher bins and burst queue, egress lines). The
       specification's corrected planned size is about 74,500.
   * - Liberty model against flat timing
     - 273 ps at SS (170 ps at FF) pessimistic on the ``mc_clk`` to
       ``hrdata`` crossing, and at the second comparison point (40 ps input
       slew, 12 fF) up to 0.78 ps on ``wr_cmd`` and ``wr_data`` setup at SS
     - The crossing is bounded with ``-ignore_clock_latency``, which a
       Liberty arc cannot express. The model is calibrated on the sign-off
       timer at the reference point only, so away from it the tables keep the
       place-and-route tool's slope against load. Both err on the safe side.
   * - Mutation survivors
     - index bit 22 of the region mask (M0), two close look-ups (M6, M10),
       and in control logic the allocator's and close queue's entry writes
       and the coalescer's idle (M91, M95, M97)
     - Reasoned in the design review (section *Mutation survivors*): one
       needs 8.4 million cycles, the others cannot change an output. The
       later finding T6 corrects that for M6 and M10, which move lines and
       credits at the ports within what the interface leaves free. After
       release 2.1 the unit benches catch M0 (row batcher) and M6 and M10
       (coalescer look-up check), and M91 and M95 are proven equivalent to
       the source where the allocator's and close queue's users read them;
       the sign-off testbench still catches none of these.
   * - SRAM timing and power
     - all SRAM paths, their power and the IR drop
     - Typical-only SRAM views, so these figures are estimates.
