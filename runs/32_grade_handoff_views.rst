Hand-off views of the grade against the routed design
=====================================================

``make g12-handoff`` built the views of the 1.2 GHz grade from its routed
``15_eco`` in ``build/g12/flow``, and ``scripts/handoff_compare.sh`` compared
each view once with that layout. The layout is the one of the grade's first
full pass at commit ``7b9ea2b`` (run record *First full pass of the 1.2 GHz
grade*), built again at commit ``19ca57d`` with the same DEF (MD5
``2a36ac8b59c829d50f2bbf82863fe9da``). Its whole sign-off run recorded setup
+24.5 ps and hold +12.7 ps at 0.833 ns. The scripts are those of the commit
that adds this record.

The grade's views come from the recipe of 1.0 and 1.1, which now takes the
file names, corners, common constraints and the make targets named in the
headers from make variables. ``make g12-handoff`` sets them for the grade.
It reads ``constraints/creek_mse_g12.sdc`` for the derates and the output
load, and the grade's own mode files through ``FLOW_GRADE=g12``. It also adds
a timing view at the typical corner, built from the kit's TT libraries. The
SRAM macros have one typical Liberty view each, which every corner reads as
the flow does. The manifest and the comment of each Liberty file say so. The
layout is taken as it stands, and ``g12-handoff`` never builds it again.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
   * - ``creek_mse_g12.gds``
     - 112,595,242
   * - ``creek_mse_g12.odb``
     - 184,544,938
   * - ``creek_mse_g12.def``
     - 99,792,604
   * - ``creek_mse_g12.lef``
     - 82,477
   * - ``creek_mse_g12_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 1,447,555, 1,444,752 and 1,491,232
   * - ``creek_mse_g12.v``
     - 15,271,276
   * - ``creek_mse_g12_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 102,185,877 each, one checksum
   * - ``creek_mse_g12_func.sdc``, ``creek_mse_g12_shift.sdc``
     - 11,526 and 11,493
   * - ``clock_report.txt``, ``lane_skew_report.txt``, ``idle_power.txt``
     - 604, 21,515 and 460

The reports in ``build/g12/checks`` were older than the layout built again,
so they were made first with ``make clock-report`` and ``make idle-power``
under the grade's report variables, the two steps of ``make g12-reports``
that the views need, in 5 min 44 s. ``mc_clk`` has 287.4 ps of
insertion and 17.4 ps of skew at SS, and idle power is 4.18% of the workload.
``make g12-handoff THREADS=4`` then took 11 min 52 s: 28 s for the three
timing views, 6 min 10 s for the flat port limits of the three corners, and
5 min 12 s for the two constraint files, each timed at three corners. With
``G12_CHECK_DIR`` on an empty folder it refused to start::

    handoff: build/g12_handoff/no_reports/clock_report.txt is missing or older than 15_eco, run make g12-reports

``make handoff-check`` failed on a copy of the folder without the typical
model (``handoff: creek_mse_g12_typical.lib is missing or empty``).

The Liberty fix-up moved the delay tables onto the flat routed timing by up
to 20.24 ps at SS, 13.93 ps at TT and 10.42 ps at FF, and the check tables
by up to 16.68, 11.56 and 8.48 ps, with no flat figure unused. The abstract
has 27 supply straps on VDD and 28 on VSS, against 19 and 20 for 1.0,
because the grade adds M8 straps over the SRAM columns. Each constraint file
has 81 constraints, the 79 of 1.0 and the 400 ps bounds on the two Gray
write pointers.

Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

The recipe before the change (a copy of commit ``19ca57d``) and after it
each built the views of 1.0 from ``build/flow`` into a folder of its own, with
``-o`` on ``15_eco.odb`` and ``15_eco.gds``. They took 9 min 11 s and
8 min 45 s at 4 threads. All 15 views are byte-identical, the Liberty files
and manifest included. Only the logs differ, where they name the output
folder. ``make eco-handoff`` gives none of the new variables, so the views of
1.1 take the same defaults, but it was not run.

The extended comparison was also run once on these 1.0 views. The pin,
model and constraint results equal those of run record *Hand-off views
against the routed design*, section *Model calibrated on the sign-off timer*,
to the last figure, and the new comparisons below found no difference on 1.0.

Comparison
----------

``scripts/handoff_compare.sh`` ran with ``FLOW_GRADE=g12``,
``HANDOFF_NAME=creek_mse_g12``, ``HANDOFF_CORNERS="slow typical fast"``, one
thread a session and at most four sessions at once (``COMPARE_JOBS=4``). It
took 10 min 59 s and ended with an error, because the crossing below stays
over the limit at each corner and point. As in 1.0, a timing difference
counts where it is over 0.5 ps and over 1% of the flat figure, and the flat
reference is the routed netlist with its SPEF in OpenROAD, one corner a
session, with every port budget counted from the clock's edge at the pin.
Those port slacks are therefore not sign-off's figures.

The comparison now also reads the obstructions of the abstract against the
layers that the DEF routes, the netlist against the DEF's components and
connections, the GDS against the DEF read as the GDS merge reads it, and
each model port's capacitance and limits against its net in the layout.
That net's flat capacitance is its SPEF wire capacitance plus the input
capacitance of the cells on it, from the corner's libraries, and its flat
limits are those of the driving cell or of the tightest load.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Result
   * - LEF pins against the DEF
     - 517 signal pins equal by name, direction, layer and rectangle. VDD
       on 19 M8 and 8 M9 straps, VSS on 19 and 9, outline 168.048 by
       217.08 um. 0 differences
   * - LEF obstructions against the DEF
     - one rectangle over the whole die on each of M1 to M7, nothing on
       M8, M9 or the implant layers. The DEF routes signals on M1 to M7
       only. 0 differences
   * - Netlist against the DEF
     - 180,140 instances of 179 masters and 346,625 connected pins in both,
       each on the same net, 517 port bits. 0 differences
   * - GDS against the DEF
     - 1,101,991 placements (921,851 of vias) at the same places, the
       top-level shapes of 25 layers equal, 176 cells equal to the kit's
       layouts, 34 vias and macros equal to the DEF's. 0 differences
   * - Port capacitance, each corner
     - within 0.003 fF of the net's wire and pin capacitance (``lane0_clk``
       7.7410 against 7.7426 fF at SS)
   * - Port limits, each corner
     - ``max_capacitance`` of every output equal to its driver's (92.16 fF
       on ``hrdata[0]``),
       ``max_transition`` at outputs 320 ps as flat, and at inputs up to
       21.8 ps under the cells' 320 ps (``test_mode``)
   * - Func constraints, project against written
     - equal at every corner
   * - Shift constraints, project against written
     - setup equal, hold within 0.08 ps
   * - Model against flat, reference point
     - every port within 0.09 ps, the ``mc_clk`` to ``hrdata`` crossing
       aside
   * - Model against flat, second point
     - every port within 0.54 ps, the crossing aside

The worst slack of each constraint reading, in ps, over 33,318 endpoints
with no negative slack:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, project
     - Setup, written
     - Hold, project
     - Hold, written
   * - func, SS
     - +24.85
     - +24.85
     - +36.67
     - +36.67
   * - func, TT
     - +37.27
     - +37.27
     - +22.55
     - +22.55
   * - func, FF
     - +44.45
     - +44.45
     - +12.93
     - +12.93
   * - shift, SS
     - +261.21
     - +261.21
     - +43.05
     - +42.97
   * - shift, TT
     - +311.08
     - +311.08
     - +23.63
     - +23.65
   * - shift, FF
     - +337.32
     - +337.32
     - +14.85
     - +14.90

The func readings equal the flow's own timing at the end of ``15_eco``
(``eco slow setup worst 24.9 ps``, ``eco fast hold worst 12.9 ps``, SS hold
36.7 ps and FF setup 44.5 ps), and lie above the sign-off
figures of +24.53 and +12.69 ps by 0.32 and 0.24 ps. Sign-off extracts the
parasitics afresh.

The largest model minus flat slack in ps of each kind, where a positive
figure is optimistic:

.. list-table::
   :header-rows: 1

   * - Difference
     - SS
     - TT
     - FF
   * - Input setup and hold, reference point
     - -0.05 (``mc_rst_n``)
     - +0.09 (``mc_rst_n``)
     - +0.05 (``mc_rst_n``)
   * - Output setup and hold, reference point
     - ±0.01
     - ±0.01
     - ±0.01
   * - Inputs, second point
     - -0.14 (``hwdata[5]`` hold)
     - +0.09 (``mc_rst_n`` setup)
     - -0.09 (``hwdata[1]`` setup)
   * - Outputs, second point
     - +0.54 (``wr_data[53]`` setup, 0.3%)
     - +0.51 (``hrdata[4]`` hold, 0.2%)
     - -0.39 (``hrdata[4]`` setup)
   * - ``mc_clk`` to ``hrdata`` crossing, reference point
     - -272.99 (``hrdata[23]``)
     - -205.57 (``hrdata[23]``)
     - -166.95 (``hrdata[23]``)
   * - Over both limits, reference and second point
     - 1 and 1
     - 1 and 1
     - 1 and 1

What differs
------------

The ``mc_clk`` to ``hrdata`` crossing is the one difference over the limit,
as in 1.0 and 1.1. The block bounds it with ``set_max_delay
-ignore_clock_latency``, and a Liberty arc counts from the clock pin, so the
model adds the launching registers' ``mc_clk`` insertion to these paths. It
is pessimistic by 273.0 ps at SS, 205.6 ps at TT and 167.0 ps at FF. At FF
the crossing also sets the setup figure of ``hrdata[0]`` (814.90 ps in the
model against 818.92 flat, 0.5%), whose ``hclk`` path alone agrees within
0.01 ps. The router warns of this when it writes each view
(``write_timing_model leaves out path exceptions with -through or -to``), as
it did for 1.0.

At the second point, 40 ps of slew on every data input and 12 fF on every
output, the outputs are off by up to 0.54 ps, from the slope of the
clock-to-output tables against load, which the calibration does not touch.
Unlike 1.0, whose largest such differences were pessimistic, the grade's are
optimistic on ``wr_data[53]`` setup at SS and on ``hrdata[4]`` hold at TT,
both under 1% of the slack and so under the limit. The flat ``wr_data``
setup slack at that point is -180.4 ps, because 12 fF is three times the
constraints' load at the grade's 375 ps output budget.

The shift hold slack differs by up to 0.08 ps between the project's and the
written constraints. The written file's reference registers for the
mean-arrival budgets were chosen with the three corners loaded, while the
project's reading chooses them one corner a session. That is the cause that
run record *Hand-off views against the routed design* found for 1.0.

The model's input ``max_transition`` lies under the 320 ps of the cells
behind each input by the slew that the port's wire adds, most on
``test_mode`` (298.2 ps at FF). A limit that is tighter in the model than in
the layout is safe, and the comparison counts only a looser one.

Not compared
------------

- The ODB, the DEF and the SPEF files are copies of the flow's files with
  the same checksums. The SPEF was not compared with sign-off's own
  extraction, and the three corners share one extraction, since the kit has
  one set of RC rules.
- The GDS comparison reads the DEF as the GDS merge does, so both drop the
  DEF's M5 placement blockages (``No mapping for layer 'M5', purpose
  'BLK'``). The SRAM macros have no layout in the kit and are compared as
  their LEF views.
- The models cover the functional mode only. With the scan controls held at
  0, 11 ports have no setup check and 15 no hold check in either view
  (``scan_out``, ``scan_en``, ``test_mode``, the unread ``htrans[0]``, and
  the resets for hold).
- The tables were compared at two points, and no other slew or load was
  tried. The router's own timer was not run on the grade.
- The flow times only SS and FF, so the typical readings were compared
  between the two constraint files and with the model alone.
- The shift readings load the kit's sequential libraries as they are. The
  grade's own timing scripts use copies in which the clock gates' arcs are
  unconditional, because with ``test_mode`` held at 1 the kit's gates pass no
  rising edge. Whether the shift readings here leave the gated registers
  unclocked was not checked, so they compare the two files and are not the
  grade's shift slack.

Every new comparison was seen to fail once on a damaged copy of the grade's
views (``scripts/handoff_compare_demo.sh``, 39 s)::

    obs: MISS M3 covers 50.000% of the die with 1 rectangles, 0 outside it
    netlist: MISS _068394_/D on _017626_ in the DEF, _017613_ in the netlist
    gds: MISS DECAPx10_ASAP7_75t_R at m0 333936,118800 in the DEF only (1)
    electrical: slow clock   capacitance      flat    6.4686 model   96.4686 difference  90.0000 at hclk OVER
    demo: 0 of 4 damaged views passed their comparison
