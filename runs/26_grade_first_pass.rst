First full pass of the 1.2 GHz grade
====================================

The 1.2 GHz grade was built once through every step from its frozen RTL,
from synthesis and every layout stage to GDS, and judged as a release would
be. A whole sign-off run of its configuration ``creek_mse_g12`` covered both
modes, the project's own reports ran at the grade's clocks, the latency
script timed the routed pointer crossings, and the placed design had its
equivalence check, early run and floorplan check. The RTL is that of commit
``7b9ea2b``, release 1.1's sources with ``CREEK_MSE_G12`` set. The next
commit, ``44e7bb2``, adds only a run record. The flow ran with the grade's settings of run record *Placement of the
1.2 GHz grade* and nothing was changed in them.

The sign-off run ended in SIGNOFF FAIL on one check, ``record``, because
``runs/signoff.csv`` holds no row for the grade yet. The other 28 checks
passed, among them slack, clocks, power, IR drop, DRC, routing, bench,
coverage and mutants. Every own report met its limit, and the latency script
gives 8.09 mc_clk cycles from the lane pin to the filter decision on the worse
lane, against the limit of 9.

Build
-----

``make g12-gds THREADS=8`` ran from synthesis on, with the earlier netlist
and floorplan database moved aside so that no step was skipped. Synthesis gave
66,789 cells and 15,792 registers (18,250 um2), byte for byte the netlist of
the same sources synthesized before. The floorplan stage derived the outline
from it, as section *Floorplan and power grid at the grade* of the
*Creek-MSE specification* asks, and wrote ``floorplan_figures.txt``:

.. list-table::
   :header-rows: 1

   * - Outline
     - Grade
     - Release 1.0
   * - Die
     - 168.048 by 217.080 um, 36,480 um2
     - 166.320 by 214.920 um, 35,745 um2
   * - Core
     - 163.728 by 212.760 um, 34,835 um2
     - 162.000 by 210.600 um
   * - Height against width (core)
     - 1.299
     - 1.300
   * - Cell and macro area at the floorplan
     - 10,086 and 8,333 um2
     -
   * - Starting utilization
     - 52.9% against 53%
     - 52.9%

The whole build took 177 s on 8 threads. Each stage prints its own time,
and synthesis with the source checks ahead of it took the 15 s before the
floorplan started.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Stage
     - Time (s)
   * - synthesis
     - 15
     - clock_tree
     - 11
   * - floorplan
     - under 1
     - post_cts_repair
     - 24
   * - scan_swap
     - 1
     - global_route
     - 19
   * - power_grid
     - under 1
     - detail_route
     - 16
   * - taps
     - 1
     - fill
     - 1
   * - pins
     - 1
     - final
     - 12
   * - global_place
     - 9
     - eco
     - 17
   * - scan_stitch
     - 3
     - GDS
     - 46
   * - detail_place
     - 3
     -
     -

The scan swap left the 24 first synchronizer stages plain and the stitch made
eight chains (2,800 flops four times, 2,796, 833, 833 and 98). The global
routes closed without overflow, their first pass short of 9,065 tracks on
4,304 edges, and detailed routing and the ECO ended with 0 routing and 0
antenna violations. The flow's own timing on the router's extraction::

    timing: final slow setup worst 24.9 ps tns 0.0 ps
    timing: final fast hold worst 9.7 ps tns 0.0 ps
    timing: eco slow setup worst 24.9 ps tns 0.0 ps
    timing: eco slow hold worst 36.7 ps tns 0.0 ps
    timing: eco fast setup worst 44.5 ps tns 0.0 ps
    timing: eco fast hold worst 12.9 ps tns 0.0 ps

The routed layout is drawn by unit in ``runs/creek_mse_g12_routed.png`` and
the placed one in ``runs/creek_mse_g12_placed.png`` (``make g12-picture``).
The macros stand in the release's columns. The lanes and stream units keep to the west edge,
the batcher fills the south band under the coalescer columns and the egress
the east strip. The close queue's registers form the red group west of the
filter columns, between lane 1's stream unit and the batcher's intake.

.. image:: creek_mse_g12_layout.png
   :width: 320
   :alt: Routed layout of the 1.2 GHz grade with the cells coloured by unit:
         stream tables at the west corners, filter and coalescer columns in
         the middle, the batcher along the south and the egress along the east

Sign-off
--------

``signoff run signoff/creek_mse_g12.toml -j 8 --out build/g12/signoff`` took
1,282 s. Its one failing item and the verdict (excerpt in
``runs/g12_signoff_summary.txt``)::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for creek_mse_g12: run once with --record, and commit it
    SIGNOFF FAIL creek_mse_g12 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares each run's figures with the configuration's row in
``runs/signoff.csv``, and the grade has never been recorded. The row is
written by a run with ``--record``, which was not made here, since it would
fix this first pass's figures as the grade's reference.

Two more whole runs were made on the same layout, with nothing rebuilt. A run
with ``--record`` at commit ``3325288`` wrote the grade's row into
``runs/signoff.csv`` (committed in ``c54fb94``) and ended in SIGNOFF FAIL on
the mutants check alone, because ``signoff/pending`` then held a row of the
grade under which nothing failed::

    FAIL  mutants      2 of 3 items passed, 1284 s
            fail pending/all: nothing fails under the pending row creek_mse_g12:mutants:all: remove the row

The row was taken out (commit ``9cc9ddb``), and the next whole run, at commit
``c54fb94`` (excerpt ``runs/g12_signoff_summary_c54fb94.txt``), gave the same
figures to the last digit and ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS creek_mse_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 1,353 s beside a CI run. That is a normal run: no release run of the
grade has been made, and at a release the mutants bar counts only the sign-off
testbench, which catches 24 of 30 of the grade's draw against 26.

Slack of the routed layout in sign-off's timing, with its own extraction, in
ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +24.5
     - +36.9
     - +44.3
     - +36.6
     - +22.1
     - +12.7
   * - shift
     - +148.3
     - +312.3
     - +338.5
     - +36.6
     - +22.1
     - +12.7

The worst func setup endpoint is the lane capture register
``u_lane0.capture_data_q[43]``, which sits at its design point, and the worst
hold is a scan input of the egress at FF. The worst mc_clk endpoint alone is
``u_stream1.s2_signature[6]`` at +29.7 ps (``make grade-timing`` on the same
layout with a fresh extraction, below). Power over the workload is 170.23 mW at
the typical corner (142.0 mW in 1.0), 137.24 mW of it the SRAMs at the
grade's macro power. The bench reached 2,000 records per 1,000 mc_clk cycles,
coverage 100% of lines and 99.7% of branches, and the mutants 26 of 30 over
all modules and 15 of 20 in control logic, as in run record *Function of the
1.2 GHz grade*. The RTL check proved 15,700 of 15,796 register next states.
The other 96, the drain's syndrome and parity bits (36), the streams' address
signatures (46) and 14 write-buffer bits, rest on its random runs, as 93 did
in 1.0 and 104 in 1.1. The sign-off command's own
``clock_skew_ns`` figure reads 106.2 ps, a late arrival against an early one
without common-path credit, as its 106 ps does in 1.0.

Own checks
----------

``make g12-reports`` runs the project's report targets with the grade's
folders, its clocks and its define on the release 1.1 sources, into
``build/g12/checks``. The clock report times the layout with the grade's
func constraints, which ``FLOW_GRADE=g12`` selects in ``flow/settings.tcl``.
Its limits are absolute and took no change. The idle power runs the bench at
``+mc_period_ns=0.833 +hclk_period_ns=2.0`` and times with the grade's func
constraints, and the random-start resets run at the clocks of the grade's
description. All six passed in 405 s on four cores of their own. They ran
ahead of the sign-off run, which waited for another whole sign-off run on the
machine to end. Excerpts are in ``runs/g12_clock_report.txt``,
``runs/g12_lane_skew_report.txt`` and ``runs/g12_idle_power.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mc_clk at SS over 14,040 sinks (28 SRAM clock pins)
     - insertion 287.4 ps, skew 17.4 ps (late 17.0, early 17.4), strict
       skew 58.6 ps for information
   * - Lane 0 capture at SS
     - insertion 55.5 ps, spread 2.5 ps, data 6.1 ps ahead of the clock at
       ``lane0_data[5]``
   * - Lane 1 capture at SS
     - insertion 62.9 ps, spread 1.4 ps, data 13.5 ps ahead of the clock at
       ``lane1_data[3]``
   * - Idle standard-cell power, typical corner
     - 1.4221 against 34.0120 mW, 4.18%, over the windows 1,969 to 6,139 ns
       and 2,507 to 20,021 ns
   * - Threshold voltage share
     - 76,541 cells, 7,184 LVT, 69,357 RVT, 0 SLVT
   * - Scan shift
     - 8 of 8 chains shift their length
   * - Four-state reset
     - 15 of 15 runs (source, routed and synthesized netlist), no control
       output unknown
   * - Random-start resets
     - 16 of 16 runs

Static IR drop is judged by sign-off's ``ir`` check at the grade's macro
power: VDD 1.42% (9.96 mV) at ``u_stream1.u_table.u_macro`` and VSS 1.77%
(12.4 mV) at ``u_stream0.u_table.u_macro``, against 2.5%, the figures that
run record *Placement of the 1.2 GHz grade* gave for an earlier build of the
same netlist.

Pin-to-decision latency
-----------------------

``scripts/grade_latency.tcl`` (``make g12-latency``) loads ``15_eco.def``
with ``15_eco.spef`` in OpenROAD at SS with the grade's func constraints and
propagated clocks. For each bit of each lane's Gray write pointer it times the
path from ``write_gray_q`` to the first synchronizer stage
``u_sync_write_pointer.stage1_q`` and takes the crossing

    d = (t_launch + t_data + t_setup - t_capture) / T_mc

with t_launch the late arrival of the lane clock at the pointer register,
t_data the path's data delay, t_setup the first stage's library setup and
t_capture the early arrival of mc_clk at that stage, all counted from the
clock pins, and T_mc the mc_clk period. In the table of section *Latency at
the grade* the pointer is written one lane cycle after the pin, the first
stage takes it at most one mc_clk cycle plus d after that, and the decision
is registered six mc_clk edges later, so

    latency = T_lane / T_mc + 1 + d + 6 = 8 + d cycles

at the grade, where both periods are 0.833 ns. The script fails when a lane
exceeds ``LATENCY_LIMIT`` (9 cycles) or when any of the ten pointer paths is
missing or untimed. Excerpt in ``runs/g12_latency.txt``.

.. list-table::
   :header-rows: 1

   * - Lane
     - Worst bit
     - t_launch
     - t_data
     - t_setup
     - t_capture
     - d (cycles)
     - Latency (cycles)
   * - 0
     - 1
     - 162.3 ps
     - 120.1 ps
     - 18.6 ps
     - 235.4 ps
     - 0.079
     - 8.08
   * - 1
     - 2
     - 174.1 ps
     - 119.7 ps
     - 19.1 ps
     - 236.2 ps
     - 0.092
     - 8.09

The pointer data paths use 120 of their 400 ps, and d stays near 0.09 against
the 0.48 that the bound allows, so finding G3 of *Creek-MSE design review*
is met on the routed layout with 0.91 cycle to spare. A limit of 8.3 cycles
would pass this layout, so ``make g12-latency-demo`` shows the check failing
on two other inputs, each as it should (lines of its output, one of the five
``MISSING`` lines kept)::

    latency: lane 0 worst pointer bit 1, data 120.1 ps against its 400 ps bound, d 0.079 cycles, latency 8.08 cycles against 8.0 MISS
    latency: lane 1 worst pointer bit 2, data 119.7 ps against its 400 ps bound, d 0.092 cycles, latency 8.09 cycles against 8.0 MISS
    latency: lane 1 bit 0 MISSING, no timed path from u_lane1.write_gray_q[0]$_DFFE_PP_ to u_lane1.u_sync_write_pointer.stage1_q[0]$_DFF_P_
    latency: 5 pointer paths missing
    demo: 0 of 2 bad inputs passed the latency check

The first is ``LATENCY_LIMIT=8.0``, and the second reads constraints that add
a false path from lane 1's pointer (``LATENCY_SDC``).

Placed design against the 1.0 groups
------------------------------------

``make grade-timing GRADE_TIMING_DEF=build/g12/flow/8_detail_place.def
GRADE_TIMING_DIR=build/g12_pass/grade_timing_placed`` timed the grade's
placed design as run record *Timing of the 1.0 layout at the grade* timed the
routed 1.0 layout, with placement wires and ideal clocks. Its table of
endpoints short of zero by clock, unit and kind:

.. code-block:: text

    mode  clock     unit         kind                count    worst
    func  mc_clk    u_coal       register D              2    -33.5
    u_coal.u_closes.entry[*][*]/D: 2, worst -33.5 from u_coal.u_closes.release_line[1]$_SDFFE_PP0P_/QN

Shift setup kept +144.1 ps, and hold at FF +6.9 ps in both modes. The lane
capture registers sat at +0.8 and +0.7 ps, at their design point before the
tree. The same timing of the routed ``15_eco.def`` with a fresh extraction
(``GRADE_TIMING_DIR=build/g12_pass/grade_timing_routed``) found no endpoint
short in either mode, mc_clk at +29.7 ps with none under 25 ps, and the
pointers' data paths at most 117.8 ps of their 400.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 40

   * - Group of the 1.0 layout
     - 1.0 routed, endpoints and worst (ps)
     - Grade placed, endpoints short
     - Grade routed, endpoints short
     - Closed by
   * - Coalescer clock-gate enable
     - 1, -110.7
     - 0
     - 0
     - ``coal_gate_q``, the enable registered a cycle ahead
   * - Close queue
     - 421, -100.1
     - 2, -33.5
     - 0
     - registered ``release_line``, with the two placed ends closed by the
       tree and repair
   * - Allocator metadata index
     - 12, -98.7
     - 0
     - 0
     - no RTL change, met by the grade's synthesis and layout at 0.833 ns
   * - Drain syndrome registers
     - 8, -90.7
     - 0
     - 0
     - no RTL change, met as above
   * - Drain result words
     - 184, -86.2
     - 0
     - 0
     - ``capture_rotation`` kept beside each bank column
   * - Allocator ready lines
     - 58, -62.5
     - 0
     - 0
     - no RTL change in the allocator, met as above
   * - Write-buffer bank number
     - 370, -60.6
     - 0
     - 0
     - bank carried in the slot queue as ``head_bank``, with no change for
       the 8 injection words
   * - Bank full to the drain read
     - 8, -56.0
     - 0
     - 0
     - no RTL change, met as above
   * - Drain ECC counts
     - 6, -31.8
     - 0
     - 0
     - ``capture_rotation`` copies
   * - Stream grant and hold buffers
     - 763, -106.8
     - 0
     - 0
     - S2 skid register, SRAM clock pins in the tree, hold repair on the
       SRAM branches
   * - Stream S1 load from the skid register
     - 41, -87.0
     - 0
     - 0
     - no change at S1, with the S2 skid register taking the grant off the
       stall
   * - Filter compare
     - 4, -72.5
     - 0
     - 0
     - sizing and placement, the compare in one cycle as the specification
       expected
   * - Stream table read to the lane 1 signature
     - 2, -24.5
     - 0
     - 0
     - SRAM clock pins in the tree
   * - Stream table write data, lane 1
     - 4, -15.2
     - 0
     - 0
     - SRAM clock pins in the tree
   * - S1 history select to the S2 signature
     - 2, -17.0
     - 0
     - 0
     - no change at S1, met as above
   * - Egress registers from ``wr_ready``
     - 350, -31.7
     - 0
     - 0
     - ``wr_ready`` selecting between next states formed from registers,
       egress branch at the mean arrival
   * - Counters
     - 94, -93.7
     - 0
     - 0
     - upper half split with ``carry_upper_q``
   * - Batcher intake sum
     - 25, -87.3
     - 0
     - 0
     - intake-sum stage ahead of the pair register
   * - Batcher placement and burst queue
     - 469, -65.6
     - 0
     - 0
     - burst records written a cycle after the placement

The close queue's two ends are those of run record *Placement of the 1.2 GHz
grade*. The path from ``release_line[1]`` runs through 15 cells (632 ps)
between the release registers toward the coalescer and the queue's entries
further west. Seven groups met with no RTL change of their own, where the 1.0
layout had been synthesized and repaired for 1.0 ns. Which part of the
grade's synthesis and layout closed each of them was not separated.

Placed design checks
--------------------

``make g12-equiv THREADS=4`` proved ``8_detail_place.v`` equal to the grade's
RTL, with registers free and ``scan_en`` at 0, the 18 SRAMs compared at their
pins (verdict EQUIVALENT, exit 0). ``make g12-early THREADS=4`` passed lock,
placement, constrained, exceptions and sdc (SIGNOFF PARTIAL, 5 passed, 182 s),
and ``make g12-check-floorplan`` passed every item, the outline derived again
from ``floorplan_figures.txt``, the macro columns, pins, layers and the eight
chains with all 15,760 scan flops.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Grade, first pass
     - Met
   * - Sustained rate (records per 1,000 mc_clk cycles)
     - 1,995 or more
     - 2,000
     - yes
   * - Setup slack, SS, both modes
     - 0 or more
     - +24.5 ps (func), +148.3 ps (shift)
     - yes
   * - Hold slack, SS, TT and FF, both modes
     - 0 or more
     - +12.7 ps (FF)
     - yes
   * - mc_clk insertion and skew at SS
     - 350 and 80 ps
     - 287.4 and 17.4 ps
     - yes
   * - Lane capture insertion, spread, data against clock (worst lane, SS)
     - 90, 20, 40 ps
     - 62.9, 2.5, 13.5 ps
     - yes
   * - Idle standard-cell power against the workload's
     - 15% or less
     - 4.18%
     - yes
   * - SLVT share of cells
     - 25% or less
     - 0%
     - yes
   * - Outline, aspect and starting utilization
     - 1.3:1 tall, 53%
     - 168.048 by 217.080 um, 1.299:1, 52.9%
     - yes
   * - Static IR drop per rail
     - 2.5% or less
     - VDD 1.42%, VSS 1.77%
     - yes
   * - Router and sign-off DRC violations, signals on M1 to M7
     - 0, M7
     - 0 and 0, no net above M7
     - yes
   * - Scan shift, four-state resets, random-start resets
     - pass
     - 8 chains, 15 runs, 16 runs
     - yes
   * - Mutants, all and control logic
     - 85% and 70%
     - 26 of 30, 15 of 20
     - yes
   * - Lane pin to filter decision (worse lane)
     - 9 cycles or less
     - 8.09 cycles (lane 1)
     - yes
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, record check alone
     - no

Misses and what was not checked
-------------------------------

The first run's one miss, the record check, closed once the grade's row was
recorded (above). The mutants bar at a release is not met by the sign-off
testbench alone (24 of 30 against 26), and no release run was made.

The four-state reset bench runs its clocks at fixed periods of 1.0 and
2.0 ns, so that check ran at the release's clocks, not the grade's. The
latency's whole cycles come from the specification's stage table and are not
measured by the script, which times only the crossing. The unit bench run
``tests/unit/stream_state_latency.sh`` holds the cycles in simulation. The
script reads the router's extraction, on which the pointer paths read about
2 ps longer than on the fresh extraction (120.1 against 117.6 ps on lane 0). The SRAM paths, their power and
the IR drop rest on typical-only views and are estimates, and dynamic drop
was not analysed. Sign-off's DRC deck ran on 75 of the die's 374 windows.
The placed timing uses ideal clocks and placement wires.
