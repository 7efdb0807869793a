Hand-off views against the routed design
========================================

``make handoff`` built the views of ``15_eco``, the layout of the fourth whole
sign-off run (run record *ECO on the routed database*), and
``scripts/handoff_compare.sh`` compared each once with the routed design. The
flat reference is the routed netlist with its SPEF in OpenROAD, the timer that
sign-off uses, one corner a session, with the constraints read as sign-off
reads them. A difference counts where it is over 0.5 ps and over 1% of the
flat figure.

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
   * - ``creek_mse.gds``
     - 108,738,096
   * - ``creek_mse.odb``
     - 179,623,584
   * - ``creek_mse.def``
     - 95,660,828
   * - ``creek_mse.lef``
     - 82,057
   * - ``creek_mse_slow.lib``, ``creek_mse_fast.lib``
     - 1,288,692 and 1,320,761
   * - ``creek_mse.v``
     - 14,906,073
   * - ``creek_mse_slow.spef``, ``creek_mse_fast.spef``
     - 101,784,513 each, the same extraction
   * - ``creek_mse_func.sdc``, ``creek_mse_shift.sdc``
     - 10,934 and 11,025

The whole ``make handoff`` took about 6 minutes at 4 threads, most of it in the two
constraint files. It refused to run with the reports missing (``handoff:
build/no_reports/clock_report.txt is missing or older than 15_eco, run make
reports``), and ``make handoff-check`` failed on a copy of the folder with an
emptied view (``handoff: creek_mse_fast.lib is missing or empty``). The
comparison script ends with an error while differences stand over the limit,
as it did here, since the remaining ones below are kept.

Abstract LEF
------------

The router's abstract gave the supply pins on the M9 straps only and blocked
the implant layers and M8 and M9 as well. With full blockage on M1 to M7
(``-bloat_occupied_layers``), ``scripts/handoff_lef.py`` now writes the supply
pins from the DEF's M8 and M9 straps and keeps the blockage on M1 to M7 only.
The pin check failed on the router's abstract::

    pins: MISS VDD has 8 shapes in the LEF, 19 straps in the DEF
    pins: MISS VSS has 9 shapes in the LEF, 20 straps in the DEF
    pins: 2 differences

It passes on the written one::

    pins: 517 signal pins compared by name, direction, layer and rectangle
    pins: VDD 11 straps on M8, 8 straps on M9, DEF pins on M9
    pins: VSS 11 straps on M8, 9 straps on M9, DEF pins on M9
    pins: 0 differences

Constraints
-----------

``scripts/handoff_sdc.tcl`` reads each mode's constraints once as sign-off
does, then reads them again with every constraint recorded and written out
with its values, under the source's section comments. The references of the
mean-arrival budgets are chosen with both corners loaded, one file a mode,
while sign-off loads one corner a session and may pick another register near
the mean. That is the whole difference:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, project (ps)
     - Setup, written (ps)
     - Hold, project (ps)
     - Hold, written (ps)
   * - func, SS
     - +8.94
     - +8.90
     - +41.41
     - +41.41
   * - func, FF
     - +61.79
     - +61.79
     - +13.36
     - +13.36
   * - shift, SS
     - +524.89
     - +524.89
     - +44.76
     - +44.87
   * - shift, FF
     - +771.54
     - +771.54
     - +14.41
     - +14.41

Both readings time 32,392 endpoints with no negative slack, and neither file
drew a warning. The largest difference is 0.11 ps. The worst func setup path
at SS is the ``wr_ready`` path into the egress registers, whose budget counts
from the mean ``mc_clk`` arrival, so the written file's reference register
(``u_egress.slot_data_q[1][245]``) against sign-off's
(``u_egress.upper_q[224]`` at SS alone) shows there as 0.04 ps.

Timing model
------------

The model was timed in a wrapper that instantiates the Liberty cell, with the
project's functional constraints without drivers, and the flat layout with
the same constraints. Both count every port budget from the clock's edge at
the pin, since the model has no register to refer to, and the wrapper has no
derates on the model. Each port's worst setup and hold slack was compared.

The first comparison showed every clock-to-output arc optimistic, late and
early alike, and the clock tree arcs short of the flat latencies::

    ports: slow lane0_credit     setup   flat     40.88 model     65.90 difference    25.02 ps at lane0_credit OVER
    ports: slow lane0_credit     hold    flat    448.16 model    471.99 difference    23.83 ps at lane0_credit OVER
    ports: slow wr_data          setup   flat     -9.64 model     15.45 difference    25.09 ps at wr_data[26] OVER
    ports: slow 21 differences over 0.5 ps and 1.0%

The router writes the delay arcs of the model without the constraints'
derates, while its setup and hold checks carry them (529.12 ps flat against
504.10 in the model, and 529.12 / 1.05 = 503.9). ``scripts/handoff_lib.py``
now scales the early arcs by 0.95 and the late ones by 1.05, clock tree arcs
included. The late clock-to-output arcs then still read 0.4 to 1.1 ps over the
flat arrival, also with no derates at all, so each of those tables is moved by
what it misses against the arrival that ``flow/handoff.tcl`` measures at each
output, for a clock with no slew and the constraints' 4 fF. The largest move
was 0.95 ps.

The table gives the largest difference of each kind, model minus flat slack in
ps (a positive figure is optimistic), over every port of that kind.

.. list-table::
   :header-rows: 1

   * - Difference
     - SS, router's model
     - SS, derated and moved
     - FF, router's model
     - FF, derated and moved
   * - Clock-to-output, setup
     - +33.65 (``hrdata[0]``)
     - -0.49 (``hrdata[6]``)
     - +16.41 (``hrdata[2]``)
     - -0.20 (``hreadyout``)
   * - Clock-to-output, hold
     - +23.83 (``lane0_credit``)
     - -14.37 (``hrdata[29]``)
     - +13.05 (``lane0_credit``)
     - -7.88 (``hrdata[29]``)
   * - Input setup
     - -3.22 (``hwdata[4]``, 0.4%)
     - -3.22
     - -2.42 (``hwdata[4]``, 0.2%)
     - -2.42
   * - Input hold
     - -15.93 (``haddr[5]``)
     - -15.93
     - -7.97 (``haddr[5]``)
     - -7.97
   * - ``mc_clk`` latest clock tree arc against the flat latency
     - -14.21
     - +0.09
     - -8.87
     - -0.04
   * - ``mc_clk`` to ``hrdata`` crossing
     - -234.81
     - -260.75
     - -141.47
     - -155.33

Two kinds of difference remain over the limit:

- Hold on ``haddr``, ``hwrite``, ``hwdata`` and ``wr_ready``, and on
  ``hrdata``, where the model is pessimistic by up to 15.9 ps. The model
  agrees with the router's own flat timing within 0.19 ps at both
  corners, so the difference lies between the two timers. On the worst path,
  ``AO32x1_ASAP7_75t_R`` delays a falling input by 29.6 ps in the router's
  timer and by 44.8 ps in OpenROAD, with the same slew and load: the cell has
  a timing arc for each state of its side inputs, and the router's timer takes
  a faster one of them for early delays than OpenROAD does. This was not
  changed, because the faster arc is the safer choice for hold at the chip
  level.
- The ``mc_clk`` to ``hrdata`` crossing (``bounded``), which the block bounds
  with ``-ignore_clock_latency``. A Liberty arc counts from the clock pin, so
  the model counts the launching registers' ``mc_clk`` insertion into these
  paths, 260.8 ps of pessimism at SS and 155.3 ps at FF. A Liberty model cannot
  express the exception, so it stays.

The input setup of ``hwdata`` differs by 3.2 ps, under 1% of its flat figure,
and also lies between the two timers. Against the router's own flat timing
(``ROUTER_TIMER`` given to the comparison), every port agrees within 0.19 ps
at SS and 0.10 ps at FF, the crossing aside. The clock tree arcs of every
clock now equal the flat ``report_clock_latency`` within 0.1 ps at both
corners (``mc_clk`` 205.1 to 300.2 ps at SS, 123.7 to 185.5 ps at FF).

OpenROAD's own ``write_timing_model`` was tried on the same layout at SS as a
stand-in. It has no early arcs and was off by up to 384 ps in hold and 35 ps
in setup (both on ``hrdata``), so the router's model stays.

Not compared
------------

The GDS, the routed database and the netlist are copies of the files that
sign-off read, and were not compared again. The two SPEF files are the same
file (same checksum). The model covers the functional mode only, and shift
mode has no model. With the scan controls held at 0, ``scan_out``,
``scan_en``, ``test_mode`` and the unread ``htrans[0]`` are untimed in both
views (11 ports), and the resets have no hold check (15 ports without one).
``scan_in`` is timed at the first flop of each chain and agreed within
0.11 ps. The wrapper comparison uses an
ideal input slew and the constraints' 4 fF only, so the tables away from that
point were not checked, and the SRAM paths inside the block rest on their
typical-only views as in sign-off.

Final layout
------------

The sections above record the first comparison, on the layout of the fourth
whole sign-off run. After the write port moved (run record *The wr_ready
path*), ``make handoff`` built the views again from ``15_eco`` of the clean
``make signoff`` run of commit ``8ea1632`` (run record *Clean sign-off at the
frozen outline*) in 283 s, and ``scripts/handoff_compare.sh`` was run once on
them. ``FLOW_DIR`` and ``HANDOFF_DIR`` named that run's ``build/flow`` and
``build/handoff``, every session had one thread, and ``ROUTER_TIMER`` gave the
router's own timer as in the first comparison. The scripts were not changed.
The comparison ended with an error on the port timing at both corners::

    ports: slow 6 differences over 0.5 ps and 1.0%
    ports: fast 5 differences over 0.5 ps and 1.0%
    compare: 2 comparisons with differences

.. list-table::
   :header-rows: 1

   * - View
     - First comparison (bytes)
     - Final layout (bytes)
   * - ``creek_mse.gds``
     - 108,738,096
     - 108,358,414
   * - ``creek_mse.odb``
     - 179,623,584
     - 177,637,172
   * - ``creek_mse.def``
     - 95,660,828
     - 95,228,707
   * - ``creek_mse.lef``
     - 82,057
     - 81,465
   * - ``creek_mse_slow.lib``, ``creek_mse_fast.lib``
     - 1,288,692 and 1,320,761
     - 1,371,821 and 1,436,657
   * - ``creek_mse.v``
     - 14,906,073
     - 14,700,691
   * - ``creek_mse_slow.spef``, ``creek_mse_fast.spef``
     - 101,784,513 each
     - 99,134,756 each, the same checksum
   * - ``creek_mse_func.sdc``, ``creek_mse_shift.sdc``
     - 10,934 and 11,025
     - 11,284 and 10,904

The pin check passed as before (517 signal pins, VDD on 11 M8 and 8 M9
straps, VSS on 11 and 9, 0 differences). The write port's 298 pins now lie
from 71.916 to 100.428 um up the east edge, with ``wr_ready``, ``wr_valid``
and ``wr_cmd`` between the two halves of ``wr_data``. Every other pin, the
outline and the supply straps are where the first comparison found them,
apart from the north test pins (96.300 to 97.932 um), ``sched_occupancy``
(24.972 to 25.548 um) and the lane 0 group (187.980 to 192.876 um), which the
pin placer moved.

Both constraint readings time 32,393 endpoints with no negative slack, and
the written files drew no warning that the project's did not:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, project (ps)
     - Setup, written (ps)
     - Hold, project (ps)
     - Hold, written (ps)
   * - func, SS
     - +40.90
     - +41.36
     - +40.93
     - +40.93
   * - func, FF
     - +61.67
     - +61.67
     - +15.26
     - +15.26
   * - shift, SS
     - +535.60
     - +535.60
     - +50.46
     - +50.56
   * - shift, FF
     - +781.35
     - +781.35
     - +16.18
     - +16.14

The largest difference is 0.46 ps, against 0.11 ps in the first comparison,
and again comes from the reference register of the mean ``mc_clk`` arrival.
The worst func setup path at SS in both readings runs from ``wr_ready`` into
``u_egress.port_data_q[89]``, whose input delay counts from that reference
(``u_coal.g_bank[2].u_buffer.entry_row[0][4]`` in the written file). Note that
the project reading here gives +40.90 ps, while the sign-off run recorded
+41.4 ps as the worst setup of this layout. That difference was not looked
into, and may come from the same choice of reference register.

The model table gives the largest difference of each kind, model minus flat
slack in ps, for the derated and moved model of each layout:

.. list-table::
   :header-rows: 1

   * - Difference
     - SS, first
     - SS, final
     - FF, first
     - FF, final
   * - Clock-to-output, setup
     - -0.49 (``hrdata[6]``)
     - -0.64 (``hreadyout``)
     - -0.20 (``hreadyout``)
     - -0.20 (``hrdata[18]``)
   * - Clock-to-output, hold
     - -14.37 (``hrdata[29]``)
     - -21.60 (``hrdata[13]``)
     - -7.88 (``hrdata[29]``)
     - -8.01 (``hrdata[29]``)
   * - Input setup
     - -3.22 (``hwdata[4]``, 0.4%)
     - -6.09 (``hwdata[4]``, 0.7%)
     - -2.42 (``hwdata[4]``, 0.2%)
     - -3.98 (``hwdata[4]``, 0.4%)
   * - Input setup, ``wr_ready``
     - -0.29
     - -5.54 (1.7%)
     - -0.01
     - -2.85 (0.8%)
   * - Input hold
     - -15.93 (``haddr[5]``)
     - -16.02 (``haddr[5]``)
     - -7.97 (``haddr[5]``)
     - -8.05 (``haddr[5]``)
   * - ``mc_clk`` latest clock tree arc against the flat latency
     - +0.09
     - +0.11
     - -0.04
     - +0.06
   * - ``mc_clk`` to ``hrdata`` crossing
     - -260.75
     - -273.03
     - -155.33
     - -169.76
   * - Any port against the router's flat timing, the crossing aside
     - 0.19
     - 0.19
     - 0.10
     - 0.09

The differences over the limit are these:

- Hold on ``haddr``, ``hwrite``, ``hwdata`` and ``hrdata`` (``wr_ready`` no
  longer), pessimistic by up to 21.6 ps at SS and 8.1 ps at FF. The cause is
  the one that the first comparison found between the timers. On the worst
  output path, to ``hrdata[13]``,
  ``AO332x1_ASAP7_75t_R`` gives its falling output in 49.4 ps in the router's
  timer and in 70.5 ps in OpenROAD.
- Setup on ``wr_ready`` at SS, 5.5 ps pessimistic (1.7% of +328.19 ps). This is
  new, and it is the same cause with the sign reversed for late delays. The
  path runs into the egress enables that the write port's window was made
  for, and its last
  ``OA332x1_ASAP7_75t_L`` gives its falling output in 53.2 ps in the router's
  timer and in 47.9 ps in OpenROAD. The model agrees with the router's own flat
  timing on ``wr_ready`` within 0.01 ps, so the model is right for its timer.
- The ``mc_clk`` to ``hrdata`` crossing, 273.0 ps pessimistic at SS and
  169.8 ps at FF, as above. At FF the crossing of ``hrdata[6]`` now reads
  11.6 ps under that port's ``hclk`` setup slack in the model, and the
  comparison takes a port's setup as the worse of both, so it also shows as a
  setup difference there (``hrdata[6]``, -11.56 ps). Its ``hclk`` path alone
  agrees within 0.05 ps.

The clock tree arcs equal the flat ``report_clock_latency`` within 0.11 ps at
both corners (``mc_clk`` 214.9 to 310.3 ps at SS and 128.6 to 197.5 ps at
FF). Building the slow model, ``scripts/handoff_lib.py`` moved the
clock-to-output tables by up to 4.84 ps onto the routed arrivals, against
0.95 ps on the first layout (0.54 ps at FF). The slow timing view was written
once more from the same layout to find that table, and gave the same arrivals
and, after the script, the same model. Only the early falling arc of
``hrdata[4]`` was moved by more than 0.95 ps, because once derated it read
4.8 ps under the router's own early arrival. That port's hold is set by its
rising arc, which was moved by 0.05 ps, and agrees with both flat timers within
0.07 ps. Nothing listed under *Not compared* was compared this time either.

Model calibrated on the sign-off timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The differences above came from the timer that writes the model. Its tables
follow the router's reading of the cells, and the model equalled the router's
own flat timing, while sign-off and the chip top time with OpenROAD. On
``hrdata[13]`` the router gave an early falling arrival of 343.07 ps and
OpenROAD 364.68 ps, the 21.6 ps of the hold difference.

``make handoff`` now times the flat routed netlist and SPEF in OpenROAD after
it has written the raw views, one corner a session, with the constraints read
without ``set_driving_cell`` and every port budget counted from the clock's
edge at the pin, as the comparison reads them
(``scripts/handoff_port_limits.tcl``). For each input and clock it records the
setup and hold figure that the model needs with no slew on the clock and the
data, which is the data path less the capture clock's insertion plus the
register's check. For each output and clock it records the early and late
arrival at the constraints' 4 fF. ``scripts/handoff_lib.py`` then shifts every
setup, hold and clock-to-output table so that it gives that figure at the
reference point, and the rest of each table keeps the router's shape. The
router's own arrivals are no longer measured. Paths under ``set_max_delay`` are
left out as before, so the eight setup tables of the four resets keep the
router's figures, and the ``mc_clk`` to ``hrdata`` crossing is unchanged.

Note that the model is now calibrated on OpenROAD at the reference point, so
the comparison at that point checks the calibration and is no longer an
independent test of the model. It still catches a wrong shift or a table read
at the wrong entry, but a difference between the timers can no longer show
there. ``scripts/handoff_compare.sh`` therefore also times the ports at a
second point, 40 ps of slew on every data input and 12 fF on every output,
where the model reads other entries of its tables (the clocks keep no slew).

``make handoff`` of commit ``d013f07`` was run on the same layout, with
``-o`` on ``15_eco.odb`` and ``15_eco.gds`` so that nothing under the layout's
folder was built again, ``CHECK_DIR`` on that run's reports and 6 threads. It
took 8 min 52 s. Every view has the checksum of the earlier build except the
two Liberty files and the three reports, whose header line names the other
reports folder::

    limits: 660 input checks and 1332 output arrivals into limits_slow.txt
    lib: derated 738 arcs, moved 1332 delay tables by up to 21.77 ps and 660 check tables by up to 16.02 ps, 0 flat figures unused, into build/handoff/creek_mse_slow.lib
    lib: derated 738 arcs, moved 1332 delay tables by up to 11.03 ps and 660 check tables by up to 8.05 ps, 0 flat figures unused, into build/handoff/creek_mse_fast.lib

The comparison was then run with one thread a session on at most six cores.
The figures before are those of the comparison above, and at the second point
the model written before was timed against the same flat sessions. Each cell
gives the largest model minus flat slack in ps:

.. list-table::
   :header-rows: 1

   * - Difference
     - SS, before
     - SS, after
     - FF, before
     - FF, after
   * - Input hold, reference point
     - -16.02 (``haddr[5]``)
     - +0.01
     - -8.05 (``haddr[5]``)
     - +0.01
   * - Input setup, reference point
     - -6.09 (``hwdata[4]``)
     - +0.05 (``mc_rst_n``)
     - -3.98 (``hwdata[4]``)
     - +0.03 (``mc_rst_n``)
   * - ``wr_ready`` setup, reference point
     - -5.54 (1.7%)
     - 0.00
     - -2.85
     - 0.00
   * - Clock-to-output hold, reference point
     - -21.60 (``hrdata[13]``)
     - +0.01
     - -8.01 (``hrdata[29]``)
     - -0.01
   * - Clock-to-output setup, reference point
     - -0.64 (``hreadyout``)
     - -0.01
     - -0.20 (``hrdata[18]``)
     - +0.01
   * - Inputs, second point
     - -16.02 (``haddr[5]`` hold)
     - +0.04
     - -8.09 (``haddr[5]`` hold)
     - -0.10
   * - Outputs, second point
     - -21.64 (``hrdata[13]`` hold)
     - -0.78 (``wr_data[235]`` setup)
     - -8.02 (``hrdata[29]`` hold)
     - -0.41 (``wr_cmd[32]`` setup)
   * - Over both limits, reference point
     - 6
     - 1
     - 5
     - 2
   * - Over both limits, second point
     - 8
     - 3
     - 5
     - 2

The differences left over the limit are these:

- The ``mc_clk`` to ``hrdata`` crossing at both points and corners
  (-273.03 ps at SS and -169.76 ps at FF at the reference point), and at FF
  the ``hrdata[6]`` setup that it sets (-11.56 ps). A Liberty arc cannot
  express the exception, as above.
- At the second point at SS, setup on ``wr_cmd`` (-0.70 ps at ``wr_cmd[7]``)
  and ``wr_data`` (-0.78 ps at ``wr_data[235]``), pessimistic on slacks of
  about 10 and 33 ps. The model written before missed them by 0.73 and
  0.85 ps, so they come from the slope of the clock-to-output tables against
  load, which the calibration does not touch. At FF the same ports stay under
  0.41 ps.

The comparison took 10 min and ended with an error, since these are kept::

    ports: slow 1 differences over 0.5 ps and 1.0%
    ports: slow second 3 differences over 0.5 ps and 1.0%
    ports: fast 2 differences over 0.5 ps and 1.0%
    ports: fast second 2 differences over 0.5 ps and 1.0%
    compare: 4 comparisons with differences

The pin check and the eight constraint sessions gave the same results as the
comparison above, to the last figure. The flat port timing at the reference
point also equalled that comparison's. Only the second point checked the
tables away from the reference, and no other slew or load was tried. The
router's own timer was not run this time.

Release 1.1
-----------

The views of 1.1 come from the ECO's routed database (``17_eco_route``) in
``make handoff`` of the clean run of commit ``5f2f439`` (run record *ECO of
release 1.1*). Their Liberty models were calibrated in that run on the flat
timing of the ECO layout, by the same scripts as 1.0's (the ``limits`` logs
read ``17_eco_route.def``). Each timing view was written in a session of its
own corner, as for 1.0: the session of the fast view read the FF libraries
alone. ``scripts/handoff_compare.sh`` compared them once
with the ECO layout, unchanged, with ``HANDOFF_STAGE=17_eco_route``,
``FLOW_DIR=build/eco/flow``, ``HANDOFF_DIR=build/eco/handoff`` and one thread
a session, in 640 s::

    ports: slow 1 differences over 0.5 ps and 1.0%
    ports: slow second 3 differences over 0.5 ps and 1.0%
    ports: fast 1 differences over 0.5 ps and 1.0%
    ports: fast second 1 differences over 0.5 ps and 1.0%
    compare: 4 comparisons with differences

The pin check passed as in 1.0: the same outline, 517 signal pins by name,
direction, layer and rectangle, and the same supply straps, with 0
differences. Both constraint readings time 32,423 endpoints with no negative
slack:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, project (ps)
     - Setup, written (ps)
     - Hold, project (ps)
     - Hold, written (ps)
   * - func, SS
     - +40.52
     - +41.30
     - +40.93
     - +40.93
   * - func, FF
     - +61.67
     - +61.67
     - +15.23
     - +15.26
   * - shift, SS
     - +543.38
     - +543.38
     - +49.46
     - +49.25
   * - shift, FF
     - +785.36
     - +785.36
     - +15.23
     - +15.30

The largest difference is 0.78 ps, on the func setup at SS, against 0.46 ps
for 1.0, and it has the cause found there: the reference register of the mean
``mc_clk`` arrival, which the new ``hclk`` registers of 1.1 moved. The
sign-off run of the ECO layout recorded +39.9 ps for that setup.

The model table gives the largest difference, model minus flat slack in ps,
at each point:

.. list-table::
   :header-rows: 1

   * - Difference
     - SS, 1.0
     - SS, 1.1
     - FF, 1.0
     - FF, 1.1
   * - Any port, reference point, the crossing aside
     - +0.05 (``mc_rst_n``)
     - +0.05 (``mc_rst_n``)
     - -11.56 (``hrdata[6]``, set by the crossing)
     - +0.03 (``mc_rst_n``)
   * - Any port, second point, the crossing aside
     - -0.78 (``wr_data[235]``)
     - -0.78 (``wr_data[235]``)
     - -0.41 (``wr_cmd[32]``)
     - -0.41 (``wr_cmd[32]``)
   * - ``mc_clk`` to ``hrdata`` crossing, reference point
     - -273.03
     - -273.33
     - -169.76
     - -169.55

The differences over the limit are the ones that 1.0 keeps: the crossing at
both corners and points, which a Liberty arc cannot express, and at the
second point at SS the setup of ``wr_cmd[7]`` (-0.70 ps on +9.66 ps) and
``wr_data[235]`` (-0.78 ps on +32.87 ps), from the slope of the clock-to-output
tables against load. At FF the crossing no longer sets the setup figure of an
``hrdata`` port, so only the crossing itself is over. No view needed
calibrating again. Nothing listed under *Not compared* was compared for 1.1
either, and the clock tree arcs were not compared separately.
