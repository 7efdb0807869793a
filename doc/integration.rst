Creek-MSE integration guide
===========================

Creek-MSE is delivered as a hardened, flat ASAP7 block of 166.32 by 214.92 um
that you place as a macro in the chip. This guide gives what the chip around
it must provide: the views and how to build them, the pins, the clocks and
resets, the port budgets, the scan chains and the supply. The ports and
registers themselves are described in *Creek-MSE interface*.

Every figure below names the run that made it. Unless a table says otherwise,
the figures belong to the layout of the clean ``make signoff`` run of commit
``8ea1632`` (run record *Clean sign-off at the frozen outline*), built as
``15_eco``, and to the views that ``make handoff`` built from it. When the
layout is rebuilt, rerun the commands of the next section and refresh each
table from the file named in its source column.

Views
-----

The views are built from the routed database that sign-off reads, never
committed. Build them from a clean checkout in this order::

    make gds        # synthesis, layout, ECO and GDS into build/flow
    make reports    # clock, lane skew and idle-power reports into build/checks
    make handoff    # the views below into build/handoff

``make handoff`` prints each step, refuses reports older than the layout, and
fails when any view is missing or empty. It ends by writing
``manifest.txt`` with the size and checksum of every view.

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff``
     - Contents
     - Made by
   * - ``creek_mse.gds``
     - layout with the cells and SRAMs merged in
     - the GDS merge of ``make gds``
   * - ``creek_mse.odb``, ``creek_mse.def``
     - routed database and DEF of the same layout
     - the ECO stage
   * - ``creek_mse.lef``
     - abstract: outline, signal pins, supply pins on M8 and M9, M1 to M7
       blocked over the whole block
     - place and route, supply pins and obstructions rewritten by
       ``scripts/handoff_lef.py``
   * - ``creek_mse_slow.lib``, ``creek_mse_fast.lib``
     - timing model of the functional mode at SS and at FF, one cell
       ``creek_mse``
     - place and route (``flow/handoff.tcl``), one corner per session, delay
       arcs derated and every table moved onto flat OpenROAD timing
       (``scripts/handoff_port_limits.tcl``) by ``scripts/handoff_lib.py``
   * - ``creek_mse.v``
     - routed netlist with the scan chains stitched
     - the ECO stage
   * - ``creek_mse_slow.spef``, ``creek_mse_fast.spef``
     - parasitics of the routed wires
     - the ECO stage's extraction
   * - ``creek_mse_func.sdc``, ``creek_mse_shift.sdc``
     - constraints of each mode, self-contained
     - ``scripts/handoff_sdc.tcl``
   * - ``clock_report.txt``, ``lane_skew_report.txt``, ``idle_power.txt``
     - the reports of ``make reports`` on the same layout
     - copied, with the windows they used in their first line

The kit has one set of extraction rules, so the two SPEF files are the same
extraction under two names. The slow and fast corners differ only in the cell
libraries. The SRAMs have a typical view only, which both corners use with a
10% derate.

The SDC files need no other file. Each value is written out, and the port
budgets that the project's constraints count from the mean clock arrival
name the register that was nearest that mean (``-reference_pin``). These
registers belong to this layout, so take the SDC files from the same
``make handoff`` run as the other views. The project's constraints in
``constraints/`` stay the source, and the written files say so in their
first lines.

The timing model has no scan arcs, because it is written in the functional
mode with ``scan_en`` and ``test_mode`` held at 0. Time shift mode on the flat
netlist with its SPEF and ``creek_mse_shift.sdc``.

Pins
----

Signal pins are 0.024 by 0.084 um rectangles on the edge, on a 0.096 um
pitch. The lane interfaces face west, the write port faces east, the AHB
port, ``sched_occupancy`` and ``mc_clk`` face south, and the test pins face
north. Positions are in um from the block's origin, along the edge.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins, in order along the edge
     - From
     - To
   * - West
     - M4
     - ``lane1_credit``, ``lane1_data[47:0]`` around ``lane1_valid``,
       ``lane1_clk``, ``lane1_rst_n``
     - 98.508
     - 103.404
   * - West
     - M4
     - ``lane0_data[47:0]`` around ``lane0_rst_n``, ``lane0_clk``,
       ``lane0_valid``, then ``lane0_credit``
     - 187.980
     - 192.876
   * - East
     - M4
     - ``wr_data[255:0]`` around ``wr_ready``, ``wr_valid``,
       ``wr_cmd[39:0]``
     - 71.916
     - 100.428
   * - South
     - M5
     - ``sched_occupancy[6:0]``
     - 24.972
     - 25.548
   * - South
     - M5
     - ``hclk``, ``hresetn``, ``hsel``, ``hwrite``, ``hready``,
       ``htrans[1:0]``, ``hsize[2:0]``, ``haddr[11:0]``, ``hwdata[31:0]``,
       ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - 34.092
     - 42.444
   * - South
     - M5
     - ``mc_rst_n``, ``mc_clk``
     - 80.172
     - 80.268
   * - North
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 96.300
     - 97.932

Source: pin centres in the ``creek_mse.lef`` that ``make handoff`` built from
the clean ``make signoff`` run of commit ``8ea1632`` (run record *Clean
sign-off at the frozen outline*). ``scripts/handoff_pins.py`` found the same
names, directions, layers and rectangles in ``creek_mse.def`` (run record
*Hand-off views against the routed design*, section *Final layout*).

Route to the pins from outside the block in their own layer. The abstract
blocks M1 to M7 over the whole block, so nothing of yours can cross it below
M8.

Clocks
------

The four clocks are asynchronous to each other. Every crossing inside the
block is bounded by ``set_max_delay -ignore_clock_latency`` with its hold
check removed, so do not put the block's clocks into a clock group at the chip
level, which would drop those bounds.

The insertion delay is the derated latency from the clock pin to the block's
registers and SRAM clock pins, earliest early to latest late, for a rising
edge at the pin with no slew. Your clock driver's own delay comes on top. The
timing model carries the same figures, within 0.11 ps, as its clock tree arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func / shift
     - Insertion at SS (ps)
     - Insertion at FF (ps)
     - Source
   * - ``mc_clk``
     - 1.0 / 10 ns
     - 214.9 to 310.3
     - 128.6 to 197.5
     - flat timing of the clean ``make signoff`` run of commit ``8ea1632``, in
       the run record *Hand-off views against the routed design*, section
       *Final layout*
   * - ``hclk``
     - 2.0 / 10 ns
     - 45.2 to 55.8
     - 28.7 to 35.8
     - as above
   * - ``lane0_clk``
     - 1.0 / 10 ns
     - 22.1 to 135.7
     - 13.7 to 80.9
     - as above
   * - ``lane1_clk``
     - 1.0 / 10 ns
     - 22.3 to 142.3
     - 13.9 to 83.8
     - as above

What your clock tree must do with each:

- ``mc_clk`` and ``hclk``: the port budgets count from the mean arrival at the
  block's registers, not from the pin. Balance your tree so that your
  registers on these ports are clocked together with the block's registers,
  which means reaching the block's clock pin earlier than your own registers
  by the block's insertion delay. A tree builder that reads the model's clock
  tree arcs does that. The header of each written SDC file gives the mean and
  the register that stands for it. With the constraints' ``BUFx4_ASAP7_75t_R``
  driving the clock pin, the mean is 252.7 ps at SS and 153.3 ps at FF for
  ``mc_clk``, and 66.1 and 39.1 ps for ``hclk`` (``creek_mse_func.sdc`` built
  from the clean ``make signoff`` run of commit ``8ea1632``).
- ``lane0_clk`` and ``lane1_clk``: these are forwarded with their data from
  the die-to-die receiver and are not part of your tree. Route each lane's
  clock, valid and data as one matched group, because the lane budget holds at
  the block's pins. The lane clock's spread inside the block is counted in the
  model's setup and hold figures. The capture registers' own insertion and
  skew are in ``lane_skew_report.txt`` and ``clock_report.txt``.

Resets
------

Each clock has its own active-low reset pin, asserted asynchronously and
released through a synchronizer in its own domain. You can assert and release
them in any order. What each reset clears and when each port can be used again
is given in *Creek-MSE interface*, section *Resets*. Hold the pins low for at
least these times:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low
     - At the functional period
   * - ``mc_rst_n``
     - ``mc_clk``
     - 16 cycles
     - 16 ns
   * - ``lane0_rst_n``
     - ``lane0_clk``
     - 16 cycles
     - 16 ns
   * - ``lane1_rst_n``
     - ``lane1_clk``
     - 16 cycles
     - 16 ns
   * - ``hresetn``
     - ``hclk``
     - 16 cycles
     - 32 ns

The clocks must run while a reset is low. After ``mc_rst_n`` is released the
block clears its tables in 128 mc_clk cycles. At start-up, program
``REGION_BASE_LO``, ``REGION_BASE_HI`` and ``REGION_SIZE``, then ``THROTTLE``,
then set ``CTRL.enable``. After a reset of mc_clk's domain alone the block
replays the registers and sets the enable again by itself. The paths from the
reset pins are bounded to 1.0 ns in both modes and have no hold check.

Port budgets
------------

Budgets are in ps. The budgets on ``mc_clk`` and the lanes are set in
``constraints/creek_mse.sdc``, and the AHB and scan budgets, drivers and loads
in ``constraints/creek_mse_common.sdc``, which it reads. Every input is
timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as driving 4 fF.
An input delay is the time after the reference edge at which your data
arrives, latest and earliest. An output delay is what your side takes from
the pin to its capturing register, longest and shortest. "Pin" means the clock
edge at the block's clock pin, "mean" the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Func, from
     - Func, in or out delay
     - Shift, from
     - Shift, in or out delay
   * - ``laneN_valid``, ``laneN_data``
     - ``laneN_clk``
     - pin
     - in 890 / 110
     - mean
     - in 890 / 110
   * - ``laneN_credit``
     - ``mc_clk``
     - mean
     - out 400 / 0
     - mean
     - out 400 / 0
   * - ``wr_valid``, ``wr_data``, ``wr_cmd``
     - ``mc_clk``
     - mean
     - out 450 / 0
     - mean
     - out 450 / 0
   * - ``wr_ready``
     - ``mc_clk``
     - mean
     - in 550 / 0
     - mean
     - in 550 / 0
   * - ``sched_occupancy``
     - ``mc_clk``
     - mean
     - in 500 / 0
     - mean
     - in 500 / 0
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - ``hclk``
     - mean
     - in 900 / 0
     - mean
     - in 900 / 0
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - mean
     - out 800 / 0
     - mean
     - out 800 / 0
   * - ``scan_in[N]``, ``scan_out[N]``
     - the chain's clock
     - mean
     - 200 / 0
     - mean
     - 200 / 0

The functional lane window is therefore 110 ps before to 110 ps after the lane
clock edge at the pins, and the receiver's own skew between each bit and its
clock must fit inside it. In ``func`` the scan controls are held at 0, and in
``shift`` at 1. The uncertainty is 30 ps for setup and 8 ps for hold on every
clock, with 5% derates on cells and nets (10% on the SRAMs).

Scan
----

In ``shift`` mode drive ``test_mode`` and ``scan_en`` to 1, run every clock at
100 MHz and hold the four reset pins high, because the first two flops of each
reset synchronizer have an asynchronous clear and are not on a chain. The
scan flops shift through their inverting output, so a chain of odd length
delivers its input inverted at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0 to 4
     - ``mc_clk``
     - 2,708 each
     - as shifted in
   * - 5
     - ``lane0_clk``
     - 833
     - inverted
   * - 6
     - ``lane1_clk``
     - 833
     - inverted
   * - 7
     - ``hclk``
     - 91
     - inverted

Source: ``build/flow/scan_chains.txt`` of the clean ``make signoff`` run of
commit ``8ea1632`` (run record *Clean sign-off at the frozen outline*), and
the scan shift simulation of its ``make reports`` (``scan_shift.txt``), which
shifted through all eight chains of the routed netlist.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V typical. Signals
use M1 to M7, and M8 and M9 carry power only. The block's grid ends in a mesh
of 1.6 um straps on a 20 um pitch, horizontal on M8 and vertical on M9, and
the abstract gives every strap of that mesh as a supply pin. Your grid meets
the block on M9 (or on M8 where your straps run horizontally), on these
centres in um from the block's origin:

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps (x)
     - M8 straps (y)
   * - ``VDD``
     - 7.76 + 20k, k = 0 to 7
     - 7.76 + 20k, k = 0 to 10
   * - ``VSS``
     - 4.16 + 20k, k = 0 to 8
     - 4.16 + 20k, k = 0 to 10

The M9 straps run from y = 2.151 to 212.769 um. Feed every M9 strap, because
the block's own drop was measured with every M9 pin as a source.

The static IR drop limit of the specification is 2.5% per rail, and the whole
2.5% is the block's own share, because the block is flat and measured from its
pins. Your grid must keep its own drop to the block's M9 pins on top of that.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Source
   * - Static IR drop per rail, typical corner
     - 2.5%
     - 2.14%
     - clean ``make signoff`` run of commit ``8ea1632`` (run record *Clean
       sign-off at the frozen outline*)

Power
-----

.. list-table::
   :header-rows: 1

   * - Condition
     - Standard cells (mW)
     - SRAMs (mW)
     - Source
   * - Sustained workload, 2,975 to 23,975 ns of the testbench's workload run
     - 27.97
     - 77.82
     - ``idle_power.txt`` of the ``make reports`` step of the clean
       ``make signoff`` run of commit ``8ea1632`` (run record *Clean sign-off
       at the frozen outline*)
   * - Idle, 2,326 to 7,326 ns of the testbench's idle run
     - 1.120
     - 2.320
     - as above
   * - Whole block, the sign-off command's own figure (``power_mw``)
     - 142.02 in all
     -
     - the same run's sign-off (``power_mw``)

Both rows of ``idle_power.txt`` are at the typical corner with the routed
parasitics, from the activity of the routed netlist in simulation. Idle
standard-cell power is 4.00% of the workload's.

Estimates
---------

The SRAMs (``fakeram_256x64``, ``fakeregfile_128x64`` and
``fakeregfile_64x64``) come with a typical view only. Every path that starts or
ends at an SRAM is timed from that view at every corner, with a 10% derate in
place of the 5% of the cells, the SRAM power above is the view's, and the IR
drop counts the fixed SRAM currents of the specification. Treat these figures
as estimates until the SRAM views of the target memory compiler are in.

How far the views agree with the layout
---------------------------------------

The views of the clean ``make signoff`` run of commit ``8ea1632`` were
compared with its routed design in the run record *Hand-off views against the
routed design*, section *Final layout*, which gives the figures. The timing
model was then built again with the calibration of the third item below and
compared in that section's subsection *Model calibrated on the sign-off
timer*:

- The LEF's pins equal the DEF's in name, direction, layer and rectangle, and
  its supply pins equal the M8 and M9 straps.
- The written SDC files give the worst slacks of the project's constraints
  within 0.46 ps, in both modes at both corners.
- The timing model is calibrated on flat timing of the routed netlist and SPEF
  in OpenROAD, the timer that sign-off uses. Each setup, hold and
  clock-to-output table is moved onto that timing with no slew on the ports
  and the constraints' 4 fF on the outputs, where the model then agrees within
  0.05 ps. Because that point is the calibration's own, the ports were also
  timed with 40 ps of slew on the data inputs and 12 fF on the outputs. There
  the inputs agree within 0.1 ps and the outputs within 0.78 ps, the largest
  being pessimistic setup on ``wr_cmd`` and ``wr_data`` at SS. Its clock tree
  arcs agree within 0.11 ps.
- Away from the calibration point each table keeps the shape that the timer
  which wrote the model gave it, and that timer reads some cells'
  state-dependent arcs differently from sign-off's timer. Expect the model to
  drift from flat timing as your slews and loads move far from those above.
- The paths that cross from ``mc_clk`` to ``hrdata`` are bounded inside the
  block without clock latency, which a Liberty arc cannot express. The model
  counts the ``mc_clk`` insertion into them (273 ps at SS, 170 ps at FF), so
  time those crossings on the flat netlist if you need them exact.
- The model has no shift-mode or scan arcs, as the Views section says.

Release 1.1
-----------

Release 1.1 adds the throttle's release level, ``THROTTLE.hysteresis`` in
bits 22 to 16 of ``THROTTLE`` (*Creek-MSE interface*, sections *Registers*
and *Throttle*), as a functional ECO on the routed database of release 1.0.
Software written for 1.0 writes 0 to those bits and sees the block of 1.0,
cycle for cycle. The figures below come from the clean ``make signoff`` run of
commit ``5f2f439`` and the ``make handoff`` run in the same clone (run record
*ECO of release 1.1*). Everything the sections above give for 1.0 holds for
1.1 unless this section says otherwise.

Views. ``make handoff`` writes the views of 1.1 into ``build/eco/handoff``,
beside those of 1.0 in ``build/handoff``, with the same files and the same
``manifest.txt``. They come from the ECO's routed database
(``17_eco_route``) and the own reports of ``make reports`` on it
(``build/eco/checks``). Take all views of one release from one
``make handoff`` run.

Comparison. Each view of 1.1 was compared once with the ECO's routed design,
as those of 1.0 were (run record *Hand-off views against the routed design*,
section *Release 1.1*). The LEF pins agree with the DEF, the written SDC files
time as the project's within 0.78 ps, and the Liberty models agree with flat
timing of the ECO layout within 0.05 ps at SS and 0.03 ps at FF at the
reference point and within 0.78 ps at 40 ps of input slew and 12 fF. The
``mc_clk`` to ``hrdata`` crossing stays 273 ps (SS) and 170 ps (FF)
pessimistic in the model, as in 1.0, so budget that crossing from the
constraints, not from the model.

Unchanged. The outline, every pin's name, direction, layer and rectangle, the
supply pins and the blockages: the two LEF files of that run are the same
file. The frozen check of the ECO's sign-off held ports, pins, pin order,
outline and the place of every 1.0 cell. The port budgets of the constraints,
the resets, the supply and the mc_clk and lane clock figures are those of
1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Source
   * - ``hclk`` insertion at SS, model clock tree arcs
     - 45.2 to 55.8 ps
     - 45.4 to 57.5 ps
     - ``creek_mse_slow.lib`` of each ``make handoff``
   * - ``hclk`` insertion at FF, model clock tree arcs
     - 28.6 to 35.8 ps
     - 28.7 to 37.0 ps
     - ``creek_mse_fast.lib`` of each ``make handoff``
   * - ``hclk`` mean register arrival, SS and FF
     - 66.1 and 39.1 ps
     - 66.9 and 39.6 ps
     - header of each ``creek_mse_func.sdc``
   * - ``mc_clk`` insertion at SS, model clock tree arcs
     - 214.8 to 310.4 ps
     - 214.8 to 310.5 ps
     - as above
   * - Scan chain 0 (``mc_clk``)
     - 2,708 flops, as shifted in
     - 2,716 flops, as shifted in
     - ``scan_chains.txt`` of each layout, and the scan shift run of each
       ``make reports``
   * - Scan chain 7 (``hclk``)
     - 91 flops, inverted
     - 98 flops, as shifted in
     - as above
   * - Static IR drop per rail
     - 2.14%
     - 2.14%
     - each sign-off run
   * - Workload power, standard cells and SRAMs
     - 27.97 and 77.82 mW
     - 28.00 and 77.82 mW
     - ``idle_power.txt`` of each ``make reports``
   * - Idle power, standard cells and SRAMs
     - 1.120 and 2.320 mW
     - 1.127 and 2.320 mW
     - as above
   * - Whole block, sign-off figure
     - 142.02 mW
     - 142.04 mW
     - each sign-off run

The reference pins in the header of the written SDC files name other
registers in 1.1, because the seven new ``hclk`` registers moved the mean
arrival, so take the SDC files of 1.1 from its own ``make handoff``. Chains 1
to 6 keep their lengths and polarities. Because chain 7 now has an even
length, a test program written for 1.0 that expects chain 7 to invert must
change for 1.1.

Release 2.0: 1.2 GHz grade
--------------------------

Release 2.0 is the 1.2 GHz speed grade of the block. It has the ports,
registers and function of release 1.1 and runs ``mc_clk`` and both lane
clocks at 0.833 ns, with ``hclk`` at 2.0 ns. It is synthesized from the 1.1
sources with the define ``CREEK_MSE_G12`` and laid out afresh rather than as
an ECO, so its outline, pin positions, clock tree and scan chains are its
own. Software written for 1.1 runs on it unchanged. *Creek-MSE interface*,
section *1.2 GHz grade*, gives what you see differ at the ports.
Everything the sections above give for 1.0 and 1.1 holds for 2.0 unless this
section says otherwise.

The figures of this section come from the layout of the grade's first full
pass at commit ``7b9ea2b`` (run record *First full pass of the 1.2 GHz
grade*) and its reports. The layout built again at the fixed outline, at
commit ``19ca57d``, has the same DEF byte for byte, and its whole sign-off run
ended in SIGNOFF PASS with the same figures (run record *Closure of the grade
at the fixed outline*). The clean ``make signoff`` of the release commit,
``d97b4b1``, rebuilt the same layout and gave every figure and report again
(run record *Clean sign-off of release 2.0*).

Views
~~~~~

Build the grade's views from a clean checkout in this order::

    make g12-gds        # synthesis with the grade's define, layout and GDS into build/g12/flow
    make g12-reports    # the own scripts at the grade's clocks into build/g12/checks
    make g12-handoff    # the views below into build/g12/handoff

.. list-table::
   :header-rows: 1

   * - File in ``build/g12/handoff``
     - Contents
   * - ``creek_mse_g12.gds``
     - layout with the cells and SRAMs merged in
   * - ``creek_mse_g12.odb``, ``creek_mse_g12.def``
     - routed database and DEF of the same layout
   * - ``creek_mse_g12.lef``
     - abstract: outline, signal pins, supply pins on M8 and M9, M1 to M7
       blocked over the whole block
   * - ``creek_mse_g12_slow.lib``, ``creek_mse_g12_typical.lib``,
       ``creek_mse_g12_fast.lib``
     - timing model of the functional mode at SS, TT and FF
   * - ``creek_mse_g12.v``
     - routed netlist with the scan chains stitched
   * - ``creek_mse_g12_slow.spef``, ``creek_mse_g12_typical.spef``,
       ``creek_mse_g12_fast.spef``
     - parasitics of the routed wires, one extraction under three names
   * - ``creek_mse_g12_func.sdc``, ``creek_mse_g12_shift.sdc``
     - constraints of each mode at the grade's clocks, self-contained
   * - ``clock_report.txt``, ``lane_skew_report.txt``, ``idle_power.txt``
     - the reports of ``make g12-reports`` on the same layout

The grade adds a timing model at the typical corner to the two of 1.0 and
1.1. None of the views of 1.0 or 1.1 fits the grade, and the SDC files name
reference registers of the grade's own layout, so take every view from one
``make g12-handoff`` run.

Each view of the grade was compared once with its routed design (run record
*Hand-off views of the grade against the routed design*). The LEF's pins and
blockages, the netlist and the GDS agree with the DEF with no difference. The
written SDC files time as the grade's own constraints within 0.08 ps, in both
modes at SS, TT and FF. The timing models agree with flat timing of the layout
within 0.09 ps at the reference point and within 0.54 ps at 40 ps of input
slew and 12 fF. Their pin capacitance agrees within 0.003 fF, and their limits
are never looser than the layout's. The ``mc_clk`` to ``hrdata`` crossing
stays pessimistic in the model by 273 ps at SS, 206 ps at TT and 167 ps at FF,
so budget that crossing from the constraints, not from the model. The SRAM
macros have a typical view only, which every corner of the models reads.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 168.048 by 217.080 um (36,480 um2), 1.728 um wider and 2.160 um
taller than that of 1.0 and 1.1, with a core of 163.728 by 212.760 um. The
grade's locked limits hold its die area to at most 36,500 um2. Every signal
pin keeps its side, layer, 0.024 by 0.084 um rectangle and 0.096 um pitch,
and the pins stand in the same order along each edge. Four groups moved along
their edge, so a chip floorplan made for 1.0 or 1.1 must move its routes to
them.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - 1.0 and 1.1, from and to (um)
     - Grade, from and to (um)
     - Moved (um)
   * - West, M4
     - ``lane1_credit`` to ``lane1_rst_n``
     - 98.508 to 103.404
     - 99.564 to 104.460
     - +1.056
   * - West, M4
     - ``lane0_data`` to ``lane0_credit``
     - 187.980 to 192.876
     - 190.092 to 194.988
     - +2.112
   * - East, M4
     - ``wr_data``, ``wr_ready``, ``wr_valid``, ``wr_cmd``
     - 71.916 to 100.428
     - 71.916 to 100.428
     - 0
   * - South, M5
     - ``sched_occupancy[6:0]``
     - 24.972 to 25.548
     - 29.388 to 29.964
     - +4.416
   * - South, M5
     - ``hclk`` to ``hrdata[31:0]``
     - 34.092 to 42.444
     - 34.092 to 42.444
     - 0
   * - South, M5
     - ``mc_rst_n``, ``mc_clk``
     - 80.172 to 80.268
     - 81.036 to 81.132
     - +0.864
   * - North, M5
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 96.300 to 97.932
     - 96.204 to 97.836
     - -0.096

Source: pin centres read from the routed DEF of each layout (``15_eco.def``
in ``build/flow`` and ``build/g12/flow``) with the DEF reader of
``scripts/handoff_def.py``. Read that way, the DEF of 1.0 gives the table of
section *Pins* again. The 517 signal pins of the two DEFs have the same names,
directions and layers.

The supply mesh keeps its 1.6 um straps. The M9 straps stand at the x
centres of 1.0 and run from y = 2.151 to 214.929 um. Between y = 44 and
208 um, the span of the filter and coalescer columns, the grade adds an M8
strap midway between each pair of the mesh's own, so the abstract gives these
supply pins:

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps (x, um)
     - M8 straps (y, um)
   * - ``VDD``
     - 7.76 + 20k, k = 0 to 7
     - 7.76, 27.76, and 47.76 + 10k, k = 0 to 16
   * - ``VSS``
     - 4.16 + 20k, k = 0 to 8
     - 4.16, 24.16, and 44.16 + 10k, k = 0 to 16

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func / shift, 1.0 and 1.1
     - Period, func / shift, grade
   * - ``mc_clk``
     - 1.0 / 10 ns
     - 0.833 / 10 ns
   * - ``lane0_clk``, ``lane1_clk``
     - 1.0 / 10 ns
     - 0.833 / 10 ns
   * - ``hclk``
     - 2.0 / 10 ns
     - 2.0 / 10 ns

The grade's clock tree keeps the SRAM clock pins among its sinks, balanced
with the registers that launch into them, and holds the egress branch at the
mean arrival of ``mc_clk``, from which the ``wr_ready`` budget counts. The
clock report gives these figures at SS, with the constraints' derates, over
every ``mc_clk`` register and SRAM clock pin and over each lane's 49 capture
registers:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - 1.0
     - Grade
   * - ``mc_clk`` earliest early and latest late arrival
     - 223.7 and 322.2 ps
     - 228.8 and 287.4 ps
   * - ``mc_clk`` skew, as the specification measures it
     - 58.6 ps
     - 17.4 ps
   * - ``mc_clk`` sinks
     - 13,584
     - 14,040
   * - Lane capture insertion, lane 0 and lane 1
     - 54.2 and 55.3 ps
     - 55.5 and 62.9 ps
   * - Lane capture spread, worst lane
     - 2.3 ps
     - 2.5 ps
   * - Lane data ahead of the clock, worst lane
     - 5.9 ps
     - 13.5 ps

Source: ``runs/clock_report.txt`` (clean ``make signoff`` run of commit
``8ea1632``) and ``runs/g12_clock_report.txt`` (``make g12-reports`` on the
first full pass). At FF the grade's ``mc_clk`` arrivals run from 138.6 to
173.2 ps. The grade's clock tree arcs, the insertion range of each clock as
section *Clocks* gives it, and the mean arrivals from which the budgets count
are in the timing models and the header of ``creek_mse_g12_func.sdc`` of
``make g12-handoff``. No ``hclk`` figure of the grade has been measured yet.
Your clock tree must treat each clock as section *Clocks* says.

Port budgets
~~~~~~~~~~~~

Each budget on ``mc_clk`` and the lanes keeps its share of the period,
rounded to the picosecond (*Creek-MSE specification*, section *Clocks and
budgets*), and the AHB and scan budgets stay as they were. Budgets are in ps
and follow ``constraints/creek_mse_g12.sdc``, which both modes read with the
functional figures, and which reads the AHB and scan budgets from
``constraints/creek_mse_common.sdc`` as 1.0 does. They count from the same
points as in 1.0, the lane window from the lane clock pin in ``func`` and
every other budget, the lanes in ``shift`` included, from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - 1.0 and 1.1, in or out delay
     - Grade, in or out delay
   * - ``laneN_valid``, ``laneN_data``
     - ``laneN_clk``
     - in 890 / 110
     - in 741 / 92
   * - ``laneN_credit``
     - ``mc_clk``
     - out 400 / 0
     - out 333 / 0
   * - ``wr_valid``, ``wr_data``, ``wr_cmd``
     - ``mc_clk``
     - out 450 / 0
     - out 375 / 0
   * - ``wr_ready``
     - ``mc_clk``
     - in 550 / 0
     - in 458 / 0
   * - ``sched_occupancy``
     - ``mc_clk``
     - in 500 / 0
     - in 417 / 0
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``
     - ``hclk``
     - in 900 / 0
     - in 900 / 0
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - out 800 / 0
     - out 800 / 0
   * - ``scan_in[N]``, ``scan_out[N]``
     - the chain's clock
     - 200 / 0
     - 200 / 0

The functional lane window is therefore 92 ps before to 92 ps after the lane
clock edge at the pins, where 1.0 gives 110 ps, and the receiver's skew must
fit inside it. The paths from the reset pins are bounded to 833 ps in both
modes (1.0 ns in 1.0), with no hold check. Drivers, loads, uncertainty and
derates are those of 1.0. The grade's locked limits
(``signoff/creek_mse_g12.limits.toml``) hold the same figures for ``func``
and its sign-off configuration holds them for ``shift``, so sign-off times the
block against this table.

Inside the block the Gray write pointers into ``mc_clk`` are bounded at
400 ps of data path, the other crossings into ``mc_clk`` at 833 ps and those
into ``hclk`` at 2,000 ps (*Creek-MSE specification*, section *Crossings*).
As for 1.0, keep the block's clocks out of any clock group at the chip level.

Resets
~~~~~~

The minimum lengths stay at 16 cycles of each reset's own clock, which is
shorter in time on the faster clocks:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low
     - 1.0 and 1.1
     - Grade
   * - ``mc_rst_n``
     - ``mc_clk``
     - 16 cycles
     - 16 ns
     - 13.3 ns
   * - ``lane0_rst_n``
     - ``lane0_clk``
     - 16 cycles
     - 16 ns
     - 13.3 ns
   * - ``lane1_rst_n``
     - ``lane1_clk``
     - 16 cycles
     - 16 ns
     - 13.3 ns
   * - ``hresetn``
     - ``hclk``
     - 16 cycles
     - 32 ns
     - 32 ns

The grade keeps the reset synchronizers of 1.0. Each reset reaches its
domain's logic at the second clock edge after its pin falls and leaves it at
the fourth edge after the pin rises. The steps that the 16 cycles cover, the
synchronizer, the two flops after it, the clock gates and the handshake that
empties a lane FIFO from both sides, count edges of ``mc_clk`` and the lane
clocks, whose periods stay equal at the grade as in 1.0, so the count does
not change. The one step of an ``mc_clk`` reset that counts ``hclk`` edges is
the register transfer that the reset drops. The reset reaches the ``hclk``
side through two flops, the request falls at the next ``hclk`` edge and
crosses back through two ``mc_clk`` flops, which takes at most four
``mc_clk`` and three ``hclk`` cycles, 9.3 ns at the grade (10 ns in 1.0),
well inside 13.3 ns. The other rules of section *Resets* hold as they are.

The four-state reset simulation at the grade's clocks holds each pin low over
16 rising edges of its own clock, 12.97 to 13.45 ns for ``mc_rst_n`` and the
lane resets and 31.17 ns for ``hresetn``, and finds every control output
known after the release, on the source and on both netlists. Copies of its
bench with shorter resets showed that the outputs it observes need three
``mc_clk`` edges and two ``hclk`` edges. The 16 cycles also cover the clock
gates and the lane FIFO clear, which that bench does not observe (run record
*Four-state reset at the grade's clocks*).

Counter reads
~~~~~~~~~~~~~

A counter read returns the snapshot that the last ``SNAPSHOT`` write took,
with the value that 1.1 gives. At the grade each counter is split for timing
and its snapshot is copied in three parts, on three ``mc_clk`` edges. With A
the ``mc_clk`` edge that applies the ``SNAPSHOT`` transfer:

.. list-table::
   :header-rows: 1

   * - Snapshot bits
     - Read in
     - Copied at
     - After A, at 0.833 ns
   * - 11:0
     - ``0x040 + 8i``, bits 11:0
     - A
     - 0
   * - 31:12
     - ``0x040 + 8i``, bits 31:12
     - A+1
     - 0.833 ns
   * - 47:32
     - ``0x044 + 8i``, bits 15:0
     - A+2
     - 1.667 ns

Each part holds every increment that the counter's input register took at
edge A-2 or earlier, with all of its carries, and nothing taken later. The
two words of a counter therefore belong to one count, and so do all eight
counters.

You never see a snapshot in part. The ``SNAPSHOT`` write holds ``hreadyout``
low until the transfer's acknowledge, which leaves the ``mc_clk`` side at A,
has passed two ``hclk`` flops, and the write ends two ``hclk`` edges after
that. The data phase of the first read after the write therefore starts at
least 6 ns after A, when the last part has been in place for more than 4 ns,
and the paths from the snapshot to ``hrdata`` are bounded at 2.0 ns. Every
counter read after the ``SNAPSHOT`` write returns the whole new snapshot with
no wait or second read. A read with no ``SNAPSHOT`` write ahead of it returns
the previous snapshot, or 0 after ``mc_rst_n``, as in 1.1. This follows the
RTL of the counters and the register transfer under ``CREEK_MSE_G12``, and the
register block's unit bench checks snapshots with carries pending at a given
``mc_clk`` period (*Creek-MSE specification*, section *Retimed units*).

Pin-to-decision latency
~~~~~~~~~~~~~~~~~~~~~~~

The filter's decision on a record is registered at most 9 ``mc_clk`` cycles
after the record's edge at the lane pins, 7.5 ns at the grade. The decision
follows the pin by 8 whole cycles from the specification's stage table
(section *Latency at the grade*) plus the write pointer's crossing d, which
``make g12-latency`` times on each routed pointer path at SS:

.. list-table::
   :header-rows: 1

   * - Lane
     - Worst pointer bit
     - Pointer data path (bound)
     - d (cycles)
     - Pin to decision
   * - 0
     - 1
     - 120.1 ps (400 ps)
     - 0.079
     - 8.08 cycles, 6.73 ns
   * - 1
     - 2
     - 119.7 ps (400 ps)
     - 0.092
     - 8.09 cycles, 6.74 ns

Source: ``runs/g12_latency.txt``. With a pointer path at its 400 ps bound the
decision would still come within 8.48 cycles. The credit for a record sent
into an empty FIFO leaves at most 4 + d cycles after its pin edge, as
*Creek-MSE interface*, section *1.2 GHz grade*, gives.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Condition
     - Standard cells (mW)
     - SRAMs (mW)
     - 1.0, cells and SRAMs (mW)
   * - Sustained workload, 2,507 to 20,021 ns of the testbench's workload run
     - 34.01
     - 92.85
     - 27.97 and 77.82
   * - Idle, 1,969 to 6,139 ns of the testbench's idle run
     - 1.422
     - 2.320
     - 1.120 and 2.320
   * - Whole block, the sign-off command's own figure (``power_mw``)
     - 170.23 in all
     -
     - 142.02 in all

Source: ``runs/g12_idle_power.txt`` (``make g12-reports`` on the first full
pass, testbench at ``+mc_period_ns=0.833 +hclk_period_ns=2.0``, typical
corner, routed parasitics) and the sign-off run of the same layout. Idle
standard-cell power is 4.18% of the workload's, against the limit of 15%. The
sign-off figure takes the SRAMs at the grade's macro power, 137.24 mW of its
170.23 mW.

The static IR drop counts the macros' power scaled with the clock, 2.4 mW for
each 256x64, 3.0 mW for each 128x64 and 1.8 mW for each 64x64 macro, 46.8 mW
in all. The limit stays 2.5% per rail, all of it the block's own share.

.. list-table::
   :header-rows: 1

   * - Rail
     - Grade
     - Worst at
     - 1.0
   * - ``VDD``
     - 1.42% (9.96 mV)
     - ``u_stream1.u_table.u_macro``
     - 2.14% on the worse rail
   * - ``VSS``
     - 1.77% (12.4 mV)
     - ``u_stream0.u_table.u_macro``
     -

Source: the ``ir`` check of the sign-off run of the first full pass
(``runs/g12_signoff_summary.txt``). The SRAM power and the drop rest on
typical-only SRAM views, as section *Estimates* says.

Scan
~~~~

Shift mode is driven as for 1.0, at 100 MHz with the four reset pins high. The
grade has the eight chains and their clocks, with its own lengths:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output
   * - 0 to 3
     - ``mc_clk``
     - 2,800 each
     - as shifted in
   * - 4
     - ``mc_clk``
     - 2,796
     - as shifted in
   * - 5
     - ``lane0_clk``
     - 833
     - inverted
   * - 6
     - ``lane1_clk``
     - 833
     - inverted
   * - 7
     - ``hclk``
     - 98
     - as shifted in

Source: ``build/g12/flow/scan_chains.txt`` of the first full pass (15,760
scan flops) and the scan shift run of its ``make g12-reports``, which shifted
through all eight chains of the routed netlist with the polarities above.
Chains 5 to 7 have the lengths and polarities of 1.1, so a test program
written for 1.1 must change only the lengths of chains 0 to 4.

Release 2.1: compact derivative of the grade
--------------------------------------------

Release 2.1 is the 1.2 GHz grade laid out in a smaller die. It is built from
the grade's frozen RTL (commit ``61838d0`` with the define
``CREEK_MSE_G12``), and its netlist is the grade's, byte for byte. It has the
ports, registers, function, clocks, port budgets and constraints of 2.0, and
software written for 2.0 runs on it unchanged. Its outline, macro
plan, pin positions, clock tree and supply straps are its own. Everything
that section *Release 2.0: 1.2 GHz grade* gives holds for 2.1 unless this
section says otherwise, the port budgets, resets and counter reads included.

The figures of this section come from the layout of commit ``7370371``, whose
whole sign-off run with the configuration ``creek_mse_g12_compact`` ended in
SIGNOFF PASS with 28 checks, and from ``make compact-reports`` and
``make compact-latency`` on it (run record *Full pass and closure of the
compact derivative*).

Views
~~~~~

Build the views of 2.1 from a clean checkout in this order::

    make compact-gds        # the grade's netlist laid out into build/g12_compact/flow
    make compact-reports    # the own scripts at the grade's clocks into build/g12_compact/checks
    make compact-handoff    # the views into build/g12_compact/handoff

The views are the kinds of the grade's table in section *Views* above, named
``creek_mse_g12_compact`` in place of ``creek_mse_g12`` (for example
``creek_mse_g12_compact_typical.lib`` and ``creek_mse_g12_compact_func.sdc``),
with the same three reports. None of the views of 2.0 fits 2.1, because the
outline, pins and clock tree arcs differ and the SDC files name reference
registers of 2.1's own layout, so take every view from one
``make compact-handoff`` run. The comparison of each view with the routed
layout is in run record *Hand-off views of the compact derivative against the
routed design*.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 157.248 by 203.040 um (31,928 um2), against the goal of at most
32,000 um2 in the locked limits of 2.1. The core is 152.928 by 198.720 um
inside the margin of 2.16 um and is 1.299 times as tall as it is wide. The
die is 4,552 um2 smaller than that of 2.0, which saves 27,312 um2 over the six
copies in the chip. The cells and macros fill 60.6% of the core at the start
of the flow. This is a departure from the 53% of the requirements, which the
frozen netlist cannot meet in 32,000 um2 (*Creek-MSE specification*, section
*Compact derivative of the 1.2 GHz grade*, and *Creek-MSE design review*,
finding C1).

Every signal pin keeps its side, layer, 0.024 by 0.084 um rectangle and
0.096 um pitch, and the 517 pins stand in the order of 2.0 along each edge.
Every group but ``sched_occupancy`` moved, so a chip floorplan made for 2.0
must move its routes to them.

.. csv-table::
   :header: "Side", "Pins", "2.0, from and to (um)", "2.1, from and to (um)"

   "West, M4", "``lane1_credit`` to ``lane1_rst_n``", "99.564 to 104.460", "87.564 to 92.460"
   "West, M4", "``lane0_data`` to ``lane0_credit``", "190.092 to 194.988", "177.324 to 182.220"
   "East, M4", "``wr_data``, ``wr_ready``, ``wr_valid``, ``wr_cmd``", "71.916 to 100.428", "70.572 to 99.084"
   "South, M5", "``sched_occupancy[6:0]``", "29.388 to 29.964", "29.388 to 29.964"
   "South, M5", "``hclk`` to ``hrdata[31:0]``", "34.092 to 42.444", "39.948 to 48.300"
   "South, M5", "``mc_rst_n``, ``mc_clk``", "81.036 to 81.132", "75.660 to 75.756"
   "North, M5", "``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``", "96.204 to
   97.836", "56.844 to 58.476"

Source: pin centres read from the PINS sections of the routed DEFs
(``15_eco.def`` in ``build/g12/flow`` and ``build/g12_compact/flow``) with
the DEF reader of ``scripts/handoff_def.py``. The two DEFs have the same pin
names, directions and layers. Lane 1's group is held to 87.5 to 97.5 um of
the west edge, next to lane 1's FIFO. Left free in its half of the edge, it
landed at 24 to 34 um, and the clock tree to the FIFO then took lane 1's
capture insertion to 83.4 ps of the 90 ps limit (run record *Full pass and
closure of the compact derivative*).

The M9 straps keep the 1.6 um width and the x centres of 2.0, but the
narrower die leaves out the ``VSS`` strap at x = 164.16 um, so each net has
eight, from y = 2.151 to 200.889 um. The added M8 straps follow the shorter
macro columns, between y = 34 and 198 um. Feed every M9 strap, as for 2.0.

.. csv-table::
   :header: "Net", "M9 straps (x, um)", "M8 straps (y, um)"

   "``VDD``", "7.76 + 20k, k = 0 to 7", "7.76, 27.76, and 37.76 + 10k, k = 0 to 16"
   "``VSS``", "4.16 + 20k, k = 0 to 7", "4.16, 24.16, and 34.16 + 10k, k = 0 to 16"

Source: the ``VDD`` and ``VSS`` stripes on M8 and M9 in the SPECIALNETS
section of ``build/g12_compact/flow/15_eco.def``, read as above.

Clocks
~~~~~~

The clock report measures the same sinks as for 2.0, at SS with the
constraints' derates:

.. csv-table::
   :header: "Figure at SS", "2.0", "2.1"

   "``mc_clk`` earliest early and latest late arrival", "228.8 and 287.4 ps", "222.0 and 278.4 ps"
   "``mc_clk`` skew, as the specification measures it", "17.4 ps", "17.6 ps"
   "Lane capture insertion, lane 0 and lane 1", "55.5 and 62.9 ps", "54.3 and 63.3 ps"
   "Lane capture spread, worst lane", "2.5 ps", "2.4 ps"
   "Lane data ahead of the clock, worst lane", "13.5 ps", "13.8 ps"

Source: ``runs/g12_clock_report.txt`` and ``runs/compact_clock_report.txt``.
At FF the ``mc_clk`` arrivals of 2.1 run from 134.4 to 169.9 ps. The clock
tree arcs and the mean arrivals from which the budgets count are 2.1's own,
in its timing models and in the header of ``creek_mse_g12_compact_func.sdc``.

Pin-to-decision latency
~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Lane", "2.0: worst pointer bit, its path, pin to decision", "2.1: the same"

   "0", "bit 1, 120.1 ps, 8.08 cycles", "bit 1, 113.7 ps, 8.08 cycles (6.73 ns)"
   "1", "bit 2, 119.7 ps, 8.09 cycles", "bit 3, 117.9 ps, 8.10 cycles (6.75 ns)"

Source: ``runs/g12_latency.txt`` and ``runs/compact_latency.txt``, at SS. The
limit stays 9 cycles, and the pointer paths stay well inside their bound of
400 ps.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Condition", "2.1, cells and SRAMs (mW)", "2.0, cells and SRAMs (mW)"

   "Sustained workload, 2,507 to 20,021 ns", "34.34 and 92.85", "34.01 and 92.85"
   "Idle, 1,969 to 6,139 ns", "1.383 and 2.320", "1.422 and 2.320"
   "Whole block, the sign-off command's ``power_mw``", "170.52 in all", "170.23 in all"

Source: ``runs/compact_idle_power.txt`` and ``runs/g12_idle_power.txt``, at
the typical corner with the routed parasitics, and the sign-off run of each
layout (``runs/compact_signoff_summary_7370371.txt`` for 2.1). Idle
standard-cell power is 4.03% of the workload's in 2.1, against 4.18% in 2.0
and the limit of 15%.

The static IR drop counts the macros' power as for 2.0, against the limit of
2.5% per rail:

.. csv-table::
   :header: "Rail", "2.1", "2.0"

   "``VDD``", "1.52% (10.7 mV), worst at ``u_stream1.u_table.u_macro``", "1.42% (9.96 mV)"
   "``VSS``", "1.32% (9.22 mV), worst at ``u_stream1.u_table.u_macro``", "1.77% (12.4 mV)"

Source: the ``ir`` check of the sign-off run of commit ``7370371``, with
every M9 strap as a source. The SRAM power, the drop and every path through
an SRAM rest on typical-only SRAM views and are estimates.

Scan
~~~~

2.1 has the eight chains of 2.0 with the same clocks, lengths and
polarities: chains 0 to 3 of 2,800 flops, chain 4 of 2,796, chains 5 and 6 of
833 and chain 7 of 98, 15,760 scan flops in all. A test program written for
2.0 runs on 2.1 unchanged. The scan shift run of ``make compact-reports``
shifted through all eight chains of the routed netlist (run record *Full pass
and closure of the compact derivative*).

Release 2.2: spare cells
------------------------

Release 2.2 is release 2.1 with 63 islands of spare cells in the base layers,
so that a later fix can be made in metal alone. Its netlist of function, its
outline, pins, macro plan, supply straps, port budgets, constraints and
software view are those of 2.1, and everything that section *Release 2.1:
compact derivative of the grade* gives holds for 2.2 unless this section says
otherwise. The pins' rectangles and the M8 and M9 straps are the same, shape
for shape, so a chip floorplan made for 2.1 takes 2.2 unchanged.

The figures of this section come from the clean ``make signoff`` of the
release commit ``cf027b8``, whose sign-off run with the configuration
``creek_mse_g12_spares`` ended in SIGNOFF PASS with 29 checks, and from
``make spares-reports`` and ``make spares-latency`` in it, on the layout of
commit ``dd7a457`` rebuilt byte for byte (run record *Clean sign-off of
release 2.2*).

Views
~~~~~

Build the views of 2.2 from a clean checkout in this order::

    make spares-gds        # the grade's netlist with spare islands, laid out into build/g12_spares/flow
    make spares-reports    # the own scripts at the grade's clocks into build/g12_spares/checks
    make spares-handoff    # the views into build/g12_spares/handoff

The views are named ``creek_mse_g12_spares`` in place of
``creek_mse_g12_compact``. Take every view from one ``make spares-handoff``
run, because the clock tree, the repair and the SDC's reference registers are
2.2's own.

Spare cells in the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist of the views (``creek_mse_g12_spares.v``, written from the routed
layout) holds the 1,512 spare cells, which the synthesized netlist does not.
Use that netlist, not the synthesized one, for the chip's LVS, because the
spares are in the GDS. Each spare is an instance named ``spare_NN_KIND_K``
(tie cells ``spare_NN_tiehi`` and ``spare_NN_tielo``), with every input on
one of the island's two nets ``spare_NN_tie_low`` and ``spare_NN_tie_high``
and every output unconnected. An LVS run that flags floating outputs or
unused instances will list them. They are intended, and their count is
exact: 63 islands of 24 cells.

.. list-table::
   :header-rows: 1

   * - Cells of each island
     - Masters (LVT)
   * - Two each
     - ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,
       ``XOR2x2``, ``DFFHQNx1``
   * - One each
     - ``XNOR2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``,
       ``NAND3x1``, ``NOR3x1``, ``BUFx8``, ``TIEHIx1``, ``TIELOx1``

The spare flip-flops are not scanned, and the eight chains, their lengths and
their clocks are those of 2.1. A test program written for 2.1 runs on 2.2
unchanged.

Clocks and latency
~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Figure at SS", "2.1", "2.2"

   "``mc_clk`` earliest early and latest late arrival", "222.0 and 278.4 ps", "220.8 and 276.1 ps"
   "``mc_clk`` skew, as the specification measures it", "17.6 ps", "14.9 ps"
   "Lane capture insertion, lane 0 and lane 1", "54.3 and 63.3 ps", "54.8 and 63.3 ps"
   "Lane capture spread, worst lane", "2.4 ps", "2.0 ps"
   "Lane data ahead of the clock, worst lane", "13.8 ps", "13.8 ps"
   "Lane pin to filter decision, lane 0 and lane 1", "8.08 and 8.10 cycles", "8.08 and 8.09 cycles"

Source: ``runs/spares_clock_report.txt`` and ``runs/spares_latency.txt``. At FF the ``mc_clk`` arrivals of 2.2 run from 133.6 to
167.6 ps.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Condition", "2.2, cells and SRAMs (mW)", "2.1, cells and SRAMs (mW)"

   "Sustained workload, 2,507 to 20,021 ns", "34.37 and 92.85", "34.34 and 92.85"
   "Idle, 1,969 to 6,139 ns", "1.462 and 2.320", "1.383 and 2.320"
   "Of the idle cells, the spares", "0.0018", ""
   "Whole block, the sign-off command's ``power_mw``", "170.55 in all", "170.52 in all"

Idle standard-cell power is 4.25% of the workload's in 2.2, against the
limit of 15%. The spares draw leakage alone, 1.8 uW at the typical corner,
and add no switching power until a change uses them. The static IR drop
stays 1.52% on the worse rail, against the limit of 2.5%. The SRAM power and
the drop rest on typical-only SRAM views and are estimates.

A later metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~

A fix after tape-out will be release 2.3. It rewires spare cells and existing
nets on M1 to M7 alone, so the base layers, M8, M9, the pins and the
outline of 2.2 stay as they are, and its hand-off notes will list the masks
that change. The rules are in *Creek-MSE specification*, section *Spare
cells (release 2.2)*.

Releases 1.0.1 to 2.2.1
-----------------------

Releases 1.0.1, 1.1.1, 2.0.1, 2.1.1 and 2.2.1 take the place of 1.0 to 2.2.
Each has the pins, outline, macro plan, supply straps, port budgets,
constraints and targets of the release it follows, so a chip floorplan made
for that release takes it unchanged, and each is laid out again, so its
cells, wiring, views and figures are its own. Build its views with the same
targets as above. The figures of the sections above belong to the layouts
of 1.0 to 2.2, and those of 1.0.1 to 2.2.1 stand in *Creek-MSE release
notes*, section *Releases 1.0.1 to 2.2.1*.

Software sees one change. After ``hresetn`` alone the region registers read
their reset values, but the mc-side region copies keep the region written
before the reset until each register is written again, so lines binned
before the reset leave at their right addresses. Write ``THROTTLE`` and
``CTRL.enable`` again, as before. The rules are in *Creek-MSE interface*,
section *Resets*.

A later metal-only change, release 2.3, starts from the routed database of
2.2.1 and uses its spare islands, which stand on the same 7 by 9 grid.
