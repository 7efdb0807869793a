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

Budgets are in ps and follow ``constraints/creek_mse.sdc``. Every input is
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
