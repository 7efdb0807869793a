Full pass and closure of the compact derivative
===============================================

The compact derivative was built three times from synthesis to GDS with
``make compact-gds THREADS=8`` and judged each time by a whole sign-off run of
``signoff/creek_mse_g12_compact.toml`` with the die-area goal of at most
32,000 um2 in. Each run decided one change, and each ended in SIGNOFF PASS with
28 checks. The netlist is the grade's frozen netlist, byte for byte, and the
outline is that of run record *Placement of the compact derivative* (plan A,
die 157.248 by 203.040 um, 31,928 um2).

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Commit ``7b1c920``, density 0.60
     - Commit ``d1225d0``, density 0.71
     - Commit ``7370371``, lane 1 pin span
     - Grade (2.0)
   * - Setup slack, SS, both modes
     - +23.9 ps
     - +24.4 ps
     - +24.3 ps
     - +24.5 ps
   * - Hold slack, FF, both modes
     - +12.8 ps
     - +12.9 ps
     - +13.1 ps
     - +12.7 ps
   * - Standard-cell area
     - 12,162 um2
     - 12,101 um2
     - 12,128 um2
     - 12,145 um2
   * - Wire length
     - 571,370 um
     - 532,160 um
     - 532,840 um
     - 554,742 um
   * - Power, whole block, typical
     - 170.89 mW
     - 169.99 mW
     - 170.52 mW
     - 170.23 mW
   * - Static IR drop, VDD and VSS
     - 1.53% and 1.32%
     - 1.52% and 1.32%
     - 1.52% and 1.32%
     - 1.42% and 1.77%
   * - Lane 1 capture insertion, SS (own clock report)
     - not run
     - 83.4 ps
     - 63.3 ps
     - 62.9 ps (worst lane)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks

Each run was made with ``--record``, so its ``record`` check wrote the
figures and compared nothing. The last run's figures stand in
``runs/signoff.csv``. The excerpts are ``runs/compact_signoff_summary_7b1c920.txt``,
``runs/compact_signoff_summary_d1225d0.txt`` and
``runs/compact_signoff_summary_7370371.txt``.

The first run showed that the compact outline closes with the grade's flow as
it stands. The second took the placement density of run record *Cells added
by the flow*: 0.71 instead of the release's 0.60, which the derivative's free
area needs almost whole, so that placement clusters again and routes 7% less
wire.

The own clock report of the second layout gave lane 1 an insertion of
83.4 ps to its capture registers, against the limit of 90 ps, and 25.0 ps
between data and clock, against 40 ps. The capture registers sat beside the
pins, at 24 to 34 um, but lane 1's FIFO had settled at 97 to 148 um, north
of the lane's half of the west edge, because the register block and a
stream table hold the south-west corner. The lane clock's tree to the FIFO
then set the capture branch's delay. ``flow/settings_g12_compact.tcl`` now
holds lane 1's pin group to 87.5 to 97.5 um, the top of its half. The flow's
own report gave 56.5 to 57.9 ps at SS for the capture clock, against 76.5 to
77.4 ps before, with the same setup and hold (a trial build in a scratch
folder, byte for byte the DEF of the third build). Sign-off's clock report
then gave 63.3 ps and 13.8 ps::

    clock: lane 1 slow insertion 63.3 ps against 90 ps ok
    clock: lane 1 slow worst data minus clock -13.8 ps at lane1_data[5], 13.8 ps against 40 ps ok

Nothing failed in any run, so no repair beyond the flow's scripted ECO stage
(``15_eco``) was needed.

Build
-----

The third build took 101 s of layout stages after synthesis:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Stage
     - Time (s)
   * - floorplan to pins
     - 2
     - global_route
     - 17
   * - global_place
     - 7
     - detail_route
     - 14
   * - scan_stitch, detail_place
     - 4
     - fill, final
     - 12
   * - clock_tree
     - 9
     - eco
     - 15
   * - post_cts_repair
     - 20
     -
     -

The global router reported no overflow and the detailed router 0 violations
and 0 antenna violations. The flow's own timing after the ECO stage::

    timing: eco slow setup worst 24.3 ps tns 0.0 ps
    timing: eco fast hold worst 13.4 ps tns 0.0 ps

Own scripts
-----------

``make compact-reports`` and ``make compact-latency`` ran on the third layout.
Every one passed.

.. list-table::
   :header-rows: 1

   * - Script
     - Limit
     - Derivative
     - Grade
   * - ``mc_clk`` insertion and skew at SS
     - 350 and 80 ps
     - 278.4 and 17.6 ps
     - 287.4 and 17.4 ps
   * - Lane insertion, spread, data against clock (worst lane, SS)
     - 90, 20 and 40 ps
     - 63.3, 2.4 and 13.8 ps
     - 62.9, 2.5 and 13.5 ps
   * - Idle standard-cell power against the workload's
     - 15%
     - 4.03% (1.383 against 34.338 mW)
     - 4.18%
   * - SLVT share
     - 25%
     - 0% of 76,121 cells
     - 0% of 76,541 cells
   * - Scan shift
     - every chain
     - 8 of 8 chains (2,800 x 4, 2,796, 833, 833, 98 flops)
     - 8 of 8
   * - Four-state reset at the grade's clocks
     - no control output unknown
     - 15 of 15 runs
     - 15 of 15
   * - Random-start resets
     - pass
     - 16 of 16 runs
     - 16 of 16
   * - Floorplan and scan check
     - every item
     - every item (die 31,928 of 32,000 um2, 60.6%, 1.299)
     - every item
   * - Lane pin to filter decision, routed, worst lane
     - 9 cycles
     - 8.10 cycles
     - 8.09 cycles

The reports are ``runs/compact_clock_report.txt``,
``runs/compact_lane_skew_report.txt``, ``runs/compact_idle_power.txt`` and
``runs/compact_latency.txt``. ``mc_clk`` insertion fell by 9 ps with the
shorter trunks, less than the plan expected. The pictures
``runs/creek_mse_g12_compact_routed.png``, ``_placed.png`` and
``_layout.png`` are drawn by ``make compact-picture`` from the third layout.

Cells
-----

``make added-cells-compare`` (``runs/added_cells_compact.txt``) gives the
third layout 76,121 standard cells without taps and macros (12,128 um2),
against 76,541 (12,145 um2) in the grade. The lane pin span added 101 clock
buffers and 167 hold buffers against the second layout (75,710 cells), and
the derivative still holds 420 cells fewer than the grade.

What was not run
----------------

The release run is in run record *Release run of the compact derivative*.
Paths through the SRAMs, their power and the IR drop rest on typical-only
SRAM views and are estimates.
