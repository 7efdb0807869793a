Placement of the 1.2 GHz grade
==============================

The grade runs the release's layout stages with ``FLOW_GRADE=g12``, which has
``flow/settings.tcl`` read ``flow/settings_g12.tcl`` last. The grade's settings
name its constraints (``constraints/creek_mse_g12_func.sdc`` and
``constraints/creek_mse_g12_shift.sdc``) and its netlist
(``$SYNTH_DIR/creek_mse.v``, ``build/g12/synth`` unless given), and switch on
four changes to the release's flow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Change
   * - ``floorplan``
     - ``outline_derived``
     - The outline is derived from the netlist again, as the release's was
       once before it was frozen.
   * - ``power_grid``
     - ``rail_end_gap``, ``m8_column_straps``
     - An M5 strap pair just inside every row end beside a macro, and M8 straps
       midway between the mesh's own over the span of the filter and
       coalescer columns.
   * - ``clock_tree``
     - ``macro_clocks_in_tree``, ``egress_clock_gate``
     - The SRAM clock pins stay sinks of the tree. The egress branch is
       measured against the mean arrival of mc_clk and delayed by a buffer
       ahead of its gate where that brings it closer.
   * - ``post_cts_repair``, ``global_route``, ``eco``
     - ``macro_hold_on_branches``
     - Hold repair first runs with the shared nets behind the SRAM inputs held,
       then once more with every net free.

Each section below is a run that decided one of these. The grade's netlist
was synthesized from the grade's RTL as it stood, before its freeze (66,789
cells and 15,792 registers in synthesis). Release 1.1's netlist
(``build/eco/synth``) stood in for it where a run needed the RTL without the
grade's changes. Stages took 1 to 25 s each at 4 threads.

Outline
-------

The floorplan stage sums the netlist's cell and macro area, takes the core at
53% of it with 1.3 times the width as height, rounds the width up to a whole
0.432 um and the height to a pair of rows, and adds the 2.16 um margin, as
the specification's section *Floorplan* derives the release's outline. It
prints the figures and writes them to ``floorplan_figures.txt`` in the flow
folder::

    flow: core at 53% 163.50 x 212.55 um (34754 um2), on the grid 163.728 x 212.760 um, die 168.048 x 217.080 um
    flow: cells 10086 um2, macros 8333 um2, core 163.73 x 212.76 um (34835 um2), die 168.05 x 217.08 um (36480 um2)
    flow: starting utilization 52.9% against 53%
    flow: egress strip 39.44 um, batcher band 44.16 um

Release 1.1's netlist (9,716 um2 of cells) gives the release's outline of
162.000 by 210.600 um again, so the derivation and its rounding match the
frozen one. The macros are placed by the release's queries. The floorplan
stage now stops when a filter column is taller than the core or when the
batcher band under the coalescer columns is too narrow for tapped rows. At the
grade's outline the band is 44.16 um, 2.16 um more than in 1.0, and the egress
strip 39.44 um. The floorplan check (``scripts/check_floorplan.tcl``) derives
the outline again from the areas in ``floorplan_figures.txt`` and holds the
layout to it. It passed on the grade's placement, and each of its three
overrides made it miss as it should.

Power grid
----------

Run record *Static IR drop after the write port move* put the release's worst
node on a rail stub in the filter channel, the 4.6 um of rail between the row
end beside ``u_filter.g_bank[1]`` and the first strap, with the regional drop
of the filter columns below it. The choice was made on the routed 1.0 layout,
with its grid rebuilt by the power grid stage's own commands and the static
drop solved in OpenROAD from the instance powers of the 1.0 sign-off run,
times 1.2, plus the grade's macro power (2.4, 3.0 and 1.8 mW). The same solve at
the release's power gave the sign-off figure of 2.14% at the same node, which
was taken as the check of the method.

.. list-table::
   :header-rows: 1

   * - Grid on the 1.0 layout, grade power
     - VDD drop
     - Worst VDD node
     - ``u_filter.g_bank[1]`` node
   * - Release grid
     - 2.56% (17.9 mV)
     - rail stub at 47.20, 106.65 um
     - 16.1 mV
   * - Strap pairs at the row ends
     - 2.22%
     - ``u_filter.g_bank[1]``
     - 15.5 mV
   * - Row ends and M9 at 10 um pitch
     - 1.87%
     - ``u_filter.g_bank[1]``
     - 13.1 mV
   * - Row ends and M8 at 10 um pitch
     - 1.27%
     - ``u_filter.g_bank[1]``
     - 8.9 mV
   * - Grade grid (row ends, M8 between the mesh's own over the columns)
     - 1.45%
     - ``u_stream1.u_table.u_macro``
     - 8.9 mV

The strap pairs at the row ends take the stub out of the worst node, and the
filter banks then set it. Their current reaches M9 through the M8 mesh at
20 um pitch. M8 at 10 um took the bank's node from 15.5 to 8.9 mV, where M9 at
10 um took it only to 13.1 mV.
The grade keeps the release's mesh and adds the M8 straps only over the span
of the filter and coalescer columns (41.38 to 214.90 um at the grade's
outline), which leaves the stream tables in the corners, now the worst nodes,
on the release's mesh. VSS went from 2.38% to 1.38% on the same layout.

On the grade's placement the stage reports::

    flow: 10 M5 strap pairs at row ends beside the macros
    flow: 8 M8 strap pairs from 54.16 um over the macro columns at 41.38 to 214.90 um

The additions leave the M5 to M7 tracks over the eastern coalescer column as
they were. Against the same floorplan built without them, the supply shapes
there lie on the same tracks, and 12 of the M7 straps over the column start
0.97 or 1.55 um further south, where they land on an added M8 strap. The
routes closed with no overflow (below).

The sign-off IR check at the grade's power on the grade's layout routed
through ``15_eco`` (``signoff run signoff/creek_mse_g12.toml --only power,ir``)::

    PASS  power        6 of 6 items passed, 323 s
    PASS  ir           2 of 2 items passed, 443 s
    figures: power_mw=170.23

    VDD  Worstcase IR drop: 9.96e-03 V  Percentage drop  : 1.42 %
    VSS  Worstcase IR drop: 1.24e-02 V  Percentage drop  : 1.77 %

The worst nodes are the stream tables' own nodes, ``u_stream1`` for VDD and
``u_stream0`` for VSS.

Clock tree
----------

The release takes the SRAM clock pins off the clock nets before the tree is
built and hangs each SRAM on a copy of the nearest leaf buffer. On the grade's
placement that left the filter banks 16 to 26 ps later than the registers that
launch into them, and 30 to 48 ps later than the signature registers of the
stream units, whose bits go to the banks' addresses. With the pins left on
the nets, the tree builder takes them as ordinary sinks behind their own
gates and balances them with the rest. A first try that moved each late copy
up its gate's tree instead loaded the filter's small subtree with the copies
and made every filter register later, and was dropped.

.. list-table::
   :header-rows: 1

   * - Clock at the slow corner after the tree, middle of early and late
     - Copies of the nearest leaf
     - SRAM pins in the tree
   * - Filter banks against their launching registers
     - +16.0 to +25.8 ps
     - +1.7 to +8.9 ps
   * - Filter banks against the signature registers
     - 30 to 48 ps later
     - 0 to 11 ps later
   * - Stream tables against their launching registers
     - +12.1 and +25.8 ps
     - -1.3 and +0.6 ps
   * - Coalescer banks against their launching registers
     - -0.1 to +4.7 ps
     - -1.9 to +3.4 ps
   * - mc_clk spread over all sinks
     - 50.0 ps
     - 12.3 ps
   * - Egress registers against the mean of mc_clk
     - 261.0 against 262.6 ps
     - 269.7 against 268.9 ps

The stage reports each SRAM against its launching registers, for example::

    clock: slow u_filter.g_bank[1].u_ram.u_macro at 271.4 ps, its 154 launching registers at 268.5 ps on average, +2.9 ps
    clock: slow u_stream1.u_table.u_macro at 270.5 ps, its 189 launching registers at 269.9 ps on average, +0.6 ps

The egress branch sits at the mean arrival in both trees, so the stage adds
no buffer::

    flow: u_cg_egress.u_cell registers at 269.7 ps against the mc_clk mean of 268.9 ps

With the tolerance forced below zero, the stage put a buffer ahead of the gate,
found the branch 23.1 ps late where it had been 0.8 ps late, and took the
buffer out again.

The wr_ready budget
~~~~~~~~~~~~~~~~~~~

The 44 ps by which the egress registers capture ahead of wr_ready's budget in
1.0 is not a tap position. The budget counts from the reference register that
the constraints pick at the mean arrival, and a setup check launches the input
at that register's late arrival and captures at the egress register's early
one, with no common-path credit between them. On the routed 1.0 layout the
reference register's middle arrival is the mean of 252.7 ps and the egress
register's 249.8 ps, 2.9 ps apart, while late against early is 273.6 against
228.2 ps. On the grade's routed layout the reference is itself an egress
register at the mean of 255.6 ps, and late against early is still 277.2
against 233.1 ps. That register's own early and late arrivals are 233.9 and
277.2 ps, so the 44 ps is the spread that the derates give a single arrival
of about 255 ps, and no tap position moves it. The grade's wr_ready path met
with +45.2 ps on the router's extraction, from its RTL.

Hold repair on the SRAM branches
--------------------------------

The grade's repair holds, for its first hold pass, every net behind an SRAM
input that also reaches another end (3,541 on the grade's placement), and
leaves free the 3,307 that reach SRAM inputs alone. A second pass with every
net free then mends the ends that the first could not. Without it one scan
input behind a held net was left at -1.0 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - On shared nets behind SRAM inputs
     - On SRAM branches
     - Elsewhere
   * - Release 1.0, routed ``15_eco``
     - 99
     - 740
     - 3,000
   * - Grade's netlist, release tree and repair, ``10_post_cts_repair``
     - 18
     - 432
     - 626
   * - Grade's netlist, grade tree, release repair, ``10_post_cts_repair``
     - 4
     - 331
     - 643
   * - Grade's netlist, grade tree and repair, ``10_post_cts_repair``
     - 0
     - 341
     - 658
   * - Grade's netlist, grade flow, routed ``15_eco``
     - 0
     - 615
     - 2,934

In 1.0 four of these buffers sat in a row behind ``u_stream0.s2_signature[0]``,
ahead of logic that feeds a filter bank's read address and other ends too. On
the grade's netlist the balanced tree took such buffers from 18 to 4, and the
held first pass from 4 to none.

Placed timing by unit
---------------------

``flow/report_timing.tcl`` (``make timing`` with ``FLOW_DIR`` set) times
``8_detail_place`` at SS with the scan flops, clock gates, 5% OCV and 30 ps of
uncertainty of the grade's constraints, ideal clocks and placement wires. It
now groups the setup ends under ``TIMING_GROUP_SLACK`` (0 ps unless given) by
the unit that holds them, into ``reports/timing_units_MODE.txt`` in the flow
folder. Both rows are the grade's flow, with release 1.1's netlist and with the
grade's, ends under 40 ps:

.. list-table::
   :header-rows: 1

   * - Unit (mc_clk unless named)
     - Release 1.1 netlist: ends, worst
     - Grade's netlist: ends, worst
   * - ``u_coal.u_closes``
     - 422, -178.0 ps
     - 120, -38.4 ps
   * - ``u_coal.u_allocator``
     - 67, -64.8 ps
     - 6, +14.3 ps
   * - ``u_batch.u_intake``
     - 24, -55.7 ps
     - none
   * - ``u_egress``, from wr_ready
     - 559, -50.1 ps
     - none (wr_ready +45.8 ps)
   * - ``u_cg_coal`` enable
     - 1, -40.7 ps
     - none
   * - ``u_regs.u_counters``
     - 71, -33.2 ps
     - none
   * - ``u_coal.g_lane[*]``, ``u_coal.g_bank[*]``
     - 2, -30.8 ps and 53, -13.1 ps
     - none
   * - ``u_coal`` other
     - none
     - 3, +0.3 ps
   * - ``u_batch``
     - 39, +6.7 ps
     - 3, +25.4 ps
   * - ``u_filter``
     - 3, +5.0 ps
     - none
   * - ``u_lane0``, ``u_lane1`` capture (lane clocks)
     - 49, +0.7 ps and 49, +0.8 ps
     - 49, +0.8 ps and 49, +0.7 ps
   * - Worst setup slack, func
     - -178.0 ps
     - -38.4 ps
   * - Worst setup slack, shift
     - +162.8 ps
     - +138.9 ps

The grade's placement meets -42 ps on every clock::

    timing: func mc_clk u_coal.u_closes 2 ends under 0 ps, worst -38.4 ps
    timing: func wns -38.4 ps tns -39.2 ps, 72460 cells, 0.0% SLVT
    timing: shift wns 138.9 ps tns 0.0 ps, 72460 cells, 0.0% SLVT

The lane capture ends sit at their design point before the tree, as in 1.0,
since the capture clock and the data delay come with the tree. The close
queue's worst path starts at the new release register,
``u_coal.u_closes.release_line[1]`` at 89.9, 147.4 um, runs west through 15
cells to 31.4, 91.8 um and back to ``u_coal.u_closes.entry[2][33]`` at 57.6,
126.1 um, whose last gate drives 10.7 fF at a 142 ps slew. The queue's 420
entry registers settled at x 11 to 32 um (tenth to ninetieth percentile),
between the batcher's intake and lane 1's stream unit, with which the queue
shares 37 and 30 nets, while its two release registers sit at x 59 and 90 um
toward the coalescer. The path crosses between the two, and that placement,
more than its number of levels, is the queue's remaining cause at the grade.

Through routing
---------------

The same netlist went on through ``15_eco`` with the scan chains: 0 routing
violations and 0 antenna violations, the global routes without overflow
(their first pass was short of 9,065 tracks on 4,304 edges, against 5,530 on
2,624 in 1.0), and on the router's extraction::

    timing: eco slow setup worst 24.9 ps tns 0.0 ps
    timing: eco fast hold worst 12.9 ps tns 0.0 ps

``scripts/clock_report.tcl`` on it gave an mc_clk insertion of 287.4 ps and a
skew of 17.4 ps at SS (58.6 ps in 1.0), and lane insertions of 55.5 and 62.9 ps,
spreads of 2.5 and 1.4 ps, and data 6.1 and 13.5 ps ahead of the clock.

``scripts/idle_power.sh`` takes the grade's clocks for its bench runs from
``POWER_PLUSARGS`` (``+mc_period_ns=0.833 +hclk_period_ns=2.0``) and its
constraints from ``POWER_SDC``. The grade's netlist holds nets with escaped
names, on which 1,302 pins sat that the pin dump did not match, so
``scripts/idle_power.py`` now matches such a net by its dumped name. On the
routed layout::

    power: idle 1.4221 mW against workload 34.0120 mW is 4.18%, limit 15% ok

against 4.00% (1.12 against 27.97 mW) in 1.0.

Release flows
-------------

The release's stages were run again from ``build/flow/synth`` into a folder of
their own at 4 threads with the changed scripts and no grade. Every DEF from
``1_floorplan`` to ``15_eco``, ``15_eco.v``, ``15_eco.spef`` and
``floorplan_figures.txt`` is byte for byte that of ``build/flow``. The two ECO
stages of release 1.1, run again from the 1.0 database, gave
``16_eco_patch.def`` and the ``17_eco_route`` DEF, netlist and parasitics of
``build/eco/flow`` byte for byte. The idle-power script on the rebuilt 1.0
layout gave 1.1198 against 27.9705 mW (4.00%), the figures of
``runs/idle_power.txt``, over a workload window that starts 4 ns earlier, as
it has since the testbench's repair.

Not checked
-----------

The grade's RTL was not frozen, so every grade figure here is of a netlist
that will change, and the routed figures are the flow's own, not sign-off's.
The grid's choice rests on static solves of the 1.0 layout outside sign-off.
Of the grade's layouts only the routed one of this record was judged by the
sign-off IR check. Dynamic
drop was not analysed. The release's tree with the grade's repair, and the
grade's tree with the release's repair, were not routed. Four-state resets
and scan shift were not run on the grade. The close queue
was not placed again with a region or a weight, and is left to the grade's
RTL and the final placement.
