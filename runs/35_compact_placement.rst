Placement of the compact derivative
===================================

The compact derivative runs the grade's layout stages with
``FLOW_GRADE=g12_compact``, which has ``flow/settings.tcl`` read
``flow/settings_g12.tcl`` and then ``flow/settings_g12_compact.tcl``. Its
netlist, ``build/g12_compact/synth/creek_mse.v``, is byte for byte the grade's
frozen netlist in ``build/g12/synth`` (66,789 cells in synthesis). The outline
is fixed as the specification derives it in section *Compact derivative of
the 1.2 GHz grade*. Two macro plans in that outline went through the flow and
were judged at placement and global route.

Every figure here is the flow's own. Placed timing is ``make timing`` on
``8_detail_place`` with the grade's constraints, at SS with 5% OCV (41.7 ps
of the 0.833 ns period) and 30 ps of uncertainty, placement wires and ideal
clocks. After global route the flow times on the global routes, and after
detailed routing on the router's extraction. Sign-off figures of the
derivative come in a later record.

The two plans
-------------

Plan A is the one in ``flow/settings_g12_compact.tcl``. Plan B keeps the
grade's macro plan unchanged in the derivative's outline. Each was built once
from the same netlist.

.. list-table::
   :header-rows: 1

   * - Setting (um)
     - Grade
     - Plan A, chosen
     - Plan B
   * - ``lane_strip``
     - 20.0
     - 18.0
     - 20.0
   * - ``filter_x``
     - 34.0
     - 31.0
     - 34.0
   * - ``filter_channel``
     - 18.0
     - 18.0
     - 18.0
   * - ``coal_channel``
     - 22.0
     - 20.0
     - 22.0
   * - Egress strip, as built
     - 39.44
     - 33.68
     - 28.64
   * - Batcher band, as built
     - 44.16
     - 30.10
     - 30.10
   * - Layout
     - ``build/g12/flow``
     - ``build/g12_compact/flow``
     - a build folder outside the repository

The floorplan stage of plan A printed::

    flow: cells 10086 um2, macros 8333 um2, core 152.93 x 198.72 um (30390 um2), die 157.25 x 203.04 um (31928 um2)
    flow: starting utilization 60.6% against 61%
    flow: egress strip 33.68 um, batcher band 30.10 um
    flow: 16 placement blockages in narrow gaps

The line rounds the target of 0.606 to a whole per cent. Plan B printed the
same outline and ``flow: egress strip 28.64 um, batcher band 30.10 um``.

A first try of plan A had ``filter_channel`` at 16 um and stopped at detailed
placement. The floorplan stage blocks every gap between macros narrower than
18 um, since rows under 14 um get no taps and the halos take 2 um on each
side, so it blocked the filter channel whole over the 134.4 um of the
columns. The tap stage still put an end cap at each end of the channel's 498
rows, and the detailed placer found these 996 fixed cells under the blockage
(DPL-0033). The channel stays at 18 um. That try's logs were not kept with
the layouts, and the count is the one that the placer reported.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - Plan A
     - Plan B
   * - func WNS, placed
     - -38.4 ps
     - -13.3 ps
     - -33.1 ps
   * - func TNS, placed
     - -39.2 ps
     - -18.6 ps
     - -1,123.0 ps
   * - Ends under 0 ps, placed
     - ``u_coal.u_closes`` 2
     - ``u_coal.g_bank[*]`` 4
     - ``u_egress`` 54, all from ``wr_ready``, ``u_coal.u_closes`` 1
       (-20.1 ps) and ``u_coal.u_drain`` 1 (-0.8 ps)
   * - Worst path from ``wr_ready``, placed
     - +45.8 ps
     - +66.8 ps
     - -33.1 ps
   * - shift WNS, placed
     - +138.9 ps
     - +137.4 ps
     - +122.0 ps
   * - Cells placed, SLVT share
     - 72,460, 0%
     - 72,566, 0%
     - 72,616, 0%
   * - Global route, first routes short of tracks
     - 9,065 on 4,304 edges
     - 10,163 on 3,317 edges
     - 8,889 on 2,990 edges
   * - Global route, final overflow and usage
     - 0, 15.91%
     - 0, 19.38%
     - 0, 18.73%
   * - After the global route's repair, slow setup
     - +17.7 ps
     - +24.5 ps
     - +22.7 ps
   * - After the global route's repair, slow and fast hold
     - +30.5 and +10.3 ps
     - +30.9 and +10.2 ps
     - +31.5 and +10.1 ps

The grade's column is its layout in ``build/g12/flow`` timed the same way.
The placed timings were run on copies of the three ``8_detail_place``
databases outside the build folders. Plan A's lines are::

    timing: func wr_ready worst 66.8 ps to u_egress.upper_q[12]$_DFFE_PP_/D
    timing: func wns -13.3 ps tns -18.6 ps, 72566 cells, 0.0% SLVT
    timing: func mc_clk u_coal.g_bank[*] 4 ends under 0 ps, worst -13.3 ps

and plan B's, the same as in its own timing log::

    timing: func wr_ready worst -33.1 ps to u_egress.upper_q[205]$_DFFE_PP_/D
    timing: func wns -33.1 ps tns -1123.0 ps, 72616 cells, 0.0% SLVT
    timing: func mc_clk u_egress 54 ends under 0 ps, worst -33.1 ps

Plan A's four ends are write-buffer words of the coalescer banks, fed from
the lane queues (worst ``u_coal.g_bank[5].u_buffer.entry_word[1][55]``).
The global router's tightest spot lies in the coalescer channel in plan A and
beside the filter's east column in plan B::

    [INFO GRT-9011] Tightest area (87.8, 151.6) (90.1, 153.9) um: 111% of what detailed routing can fill; 0.1% of the die is above 100%.
    [INFO GRT-9011] Tightest area (63.8, 156.2) (66.1, 158.5) um: 104% of what detailed routing can fill; 0.2% of the die is above 100%.

Cause and choice
----------------

``wr_ready`` arrives 458 ps into the 833 ps cycle, the grade's input delay,
and enables about 560 egress registers. In plan B's narrower strip these
registers spread further along the east edge. ``u_egress.upper_q`` spans
136 um of the strip's height in plan B (64.0 to 200.3 um), against 113 um
in plan A (85.6 to 199.0 um) and 106 um in the grade. Plan B's worst path
reaches its 46 loads through a chain of eight cells that ends in a small
buffer at a slow edge::

     2   14.6   94.0   36.7  615.5 ^ rebuffer5724/Y (INVx2_ASAP7_75t_L)
    46   25.7  138.3  122.8  738.3 ^ load_slew6813/Y (BUFx3_ASAP7_75t_R)
     1    0.6   20.0   55.6  793.9 ^ _092174_/Y (AO32x1_ASAP7_75t_L)
                                -33.1   slack (VIOLATED)

Plan A's worst path from ``wr_ready`` has six cells::

    46   31.8   57.0   18.3  600.1 v rebuffer4951/Y (INVx6_ASAP7_75t_L)
     1    0.6   18.7  103.6  703.7 v _103038_/Y (AO32x1_ASAP7_75t_L)
                                 66.8   slack (MET)

Both plans route without overflow, and plan A uses more of the routing than
plan B. The strip's width, not congestion, decided for plan A. It meets
``wr_ready`` by 66.8 ps at placement, where plan B misses by 33.1 ps on 54
ends and leaves them to repair.

Plan B did close in the flow. Its repairs made up the 54 ends, and its
routed layout met setup by 24.4 ps. After the clock tree and before repair,
however, its slow TNS was -3,249.8 ps against plan A's -328.7 ps, and plan B
leans on repair for what plan A has from placement.

Through routing
---------------

Both plans went on through ``15_eco``. The figures are the router's own, on
its extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - Plan A
     - Plan B
   * - Detailed routing violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Slow setup, ``15_eco``
     - +24.9 ps
     - +24.0 ps
     - +24.4 ps
   * - Fast hold, ``15_eco``
     - +12.9 ps
     - +12.9 ps
     - +12.6 ps
   * - Cell area without taps and fill
     - 12,145 um2
     - 12,162 um2
     - 12,152 um2
   * - mc_clk at SS, latest insertion and skew
     - 266.8 and 16.4 ps
     - 268.2 and 17.0 ps
     - 264.9 and 19.1 ps
   * - Lane 1 capture clock at SS, latest, and data ahead of it
     - 57.6 and 18.8 ps
     - 72.6 and 33.7 ps
     - 58.9 and 20.0 ps

Plan A's detailed placement reported::

    [INFO DPL-0006] Core area: 30389.85 um^2
    [INFO DPL-0007] Movable instances area: 11720.73 um^2
    [INFO DPL-0008] Fixed instances area within core: 8603.98 um^2
    [INFO DPL-0009] Utilization: 66.9%

The densities of the specification's section *Compact derivative of the
1.2 GHz grade* were read from the rows and components of plan A's and the
grade's DEF files at ``1_floorplan``, ``4_taps`` and ``15_eco``. Plan A's
rows hold 19,658 um2 after the cut under the macros and halos, the grade's
24,083 um2. The M6 crossing of the eastern coalescer column was counted in
the routed wires of ``15_eco.def``. In plan A 766 nets cross the column's
middle (x 113.05 um) on M6 within its height, 493 of them bank read data to
the drain, against 734 nets in the grade. In all three layouts the placer put
most of the drain's 448 capture registers east of the column (442 in plan A,
375 in plan B and 437 in the grade), so the banks' read data cross it before
they are registered. The tap reach was measured on plan
A's ``4_taps.def``. These readings were made with short scripts on the DEF
files that are not part of the repository.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` with ``FLOW_GRADE=g12_compact`` was run on a
copy of plan A's ``8_detail_place`` database and its
``floorplan_figures.txt``, as ``make compact-check-floorplan`` runs it, and
met every item::

    check: die-area limit 32000 um2 from signoff/creek_mse_g12_compact.limits.toml
    ok    die area 31928 um2, fixed 31928 um2, limit 32000 um2
    ok    starting utilization 60.6% against 61% (10086 um2 cells, 8333 um2 macros)
    ok    core is 1.299 times as tall as wide, against 1.30 within 0.007
    ok    u_filter: pins face a common channel 18.0 um wide
    ok    u_coal: pins face a common channel 20.0 um wide
    ok    egress strip 33.7 um wide along the east edge
    check: floorplan and scan targets met

With each of the demo's three overrides it missed and exited with 1::

    miss  core is 1.299 times as tall as wide, against 1.50 within 0.008
    miss  starting utilization 60.6% against 53% (10086 um2 cells, 8333 um2 macros)
    miss  die area 31928 um2, fixed 34517 um2, limit 32000 um2

The die width of 170 um also missed on the fixed die.

Not checked
-----------

Neither plan has been judged by the sign-off command. Plan B was routed
through ``15_eco`` by the flow alone, and plan A's sign-off run, its latency
check and own reports come in a later record. The floorplan check ran outside
make on a copy of the database, and ``make compact-check-floorplan`` and its
demo were not run for this record. Each plan was built once. The timing above
uses the SRAMs' typical-only models and is an estimate on their paths, and
no IR drop was solved for either plan. Lane 1's capture figures in plan A are
within their limits of 90 and 40 ps but closer to them than the grade's, and
the sign-off clock report has not yet measured them.
