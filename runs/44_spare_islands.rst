Spare islands and closure of release 2.2
========================================

Release 2.2 runs the compact derivative's flow with ``FLOW_GRADE=g12_spares``,
which reads ``flow/settings_g12_spares.tcl`` after the derivative's settings,
and with the spare stage ``7_1_spares`` between the scan stitch and detailed
placement. Its synthesized netlist is the grade's, byte for byte
(``06bd77f8...``). Two island grids went through the whole flow, each once,
and each was judged at placement and global route before the rest.

First grid, 6 by 8
------------------

A grid of 6 by 8 points over the core (25.49 by 24.84 um) gave 44 islands of
24 cells. Four points of the column over the western coalescer banks moved
into the filter channel beside the islands already there and were dropped.
The layout closed without a change (commit ``c2ac506``): no overflow after
global routing, no routing violation, and the flow's last report gave
+23.7 ps of setup and +13.4 ps of hold. Its whole sign-off run ended in
SIGNOFF PASS (``runs/spares_signoff_summary_6x8.txt``), so the spares passed
the command's equivalence, structure, LVS and DRC checks with their open
outputs and tied inputs, and tie repair left their tie nets alone::

    [WARNING RSZ-9918] 88 constant output(s), such as spare_00_tiehi/H, hold too many pins or too much wire and were left so.
    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 869, moved 1, removed 0 buffers behind them.

The floorplan check's reach of each master found the grid too coarse. The
worst cell lay 27.51 um from a ``NOR3x1``, and 15 of the 17 masters were
over 27 um, all from cells in the filter and coalescer channels, where the
islands stand at the channel's edge rather than at the grid point. The plan
asks for about 25 um.

Second grid, 7 by 9
-------------------

A finer grid was tried in a scratch folder from the same scan-stitched
database, with only the grid changed, through detailed placement and the
floorplan check:

.. list-table::
   :header-rows: 1

   * - Grid
     - Islands
     - Spare cells
     - Worst reach (um)
     - Placed utilization
   * - 6 by 8 (25.49 by 24.84 um)
     - 44
     - 1,056
     - 27.51
     - 67.2%
   * - 6 by 9
     - 49
     - 1,176
     - 26.16
     - 67.2%
   * - 7 by 8
     - 56
     - 1,344
     - 25.60
     - 67.3%
   * - 7 by 9 (21.85 by 22.08 um), chosen
     - 63
     - 1,512
     - 24.27
     - 67.4%

Only 7 by 9 holds 25 um. Its 188 um2 of spares cost 0.2 points of placed
utilization more than the first grid, and the die does not change. It is the
grid of commit ``dd7a457``, and the floorplan check now holds the reach to
25 um from the settings (``spare_reach``).

.. list-table::
   :header-rows: 1

   * - Stage of the 7 by 9 layout
     - Figure
   * - Placement (``make timing``, ideal clocks)
     - +0.6 ps setup at SS, as in 2.1; ``wr_ready`` +34.0 ps
   * - Global route
     - 8,224 tracks of first-pass overflow cleared to 0, tightest spot 119%
       at the filter channel's north end
   * - Detailed route
     - 0 violations, 0 antenna violations
   * - Flow's last report (``15_eco``)
     - setup +24.1 ps, hold +13.3 ps
   * - Whole sign-off run
     - SIGNOFF PASS, 28 checks: setup +23.9 ps, hold +13.1 ps (FF), IR drop
       1.52%, DRC 0, 77,432 placed cells

The sign-off lines are in ``runs/spares_signoff_summary_dd7a457.txt``, and
the added-cells table of 2.1 and 2.2 in ``runs/added_cells_spares.txt``. Every
spare of ``7_1_spares`` reaches ``15_eco`` with its master, place and status,
and its 3,213 connected pins stay on their nets.

Own scripts on the layout
-------------------------

``make spares-reports`` passed 6 of 6 and ``make spares-latency`` passed,
on the layout that the sign-off run read.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - ``mc_clk`` insertion and skew at SS
     - 278.4 and 17.6 ps
     - 276.1 and 14.9 ps
   * - Lane 0 and 1 capture insertion at SS
     - 54.3 and 63.3 ps
     - 54.8 and 63.3 ps
   * - Lane capture spread and data against clock, worst lane
     - 2.4 and 13.8 ps
     - 2.0 and 13.8 ps
   * - Idle against workload, standard cells
     - 4.03%
     - 4.25% (1.462 against 34.365 mW)
   * - Spares at idle, typical corner
     -
     - 0.0018 mW, leakage alone
   * - SLVT share
     - 0%
     - 0%
   * - Scan shift, four-state resets, random-start resets
     - 8 chains, 15 runs, 16 runs
     - 8 chains, 15 runs, 16 runs, all passing
   * - Pin to decision, worst lane
     - 8.10 cycles
     - 8.09 cycles

The idle figure rose by 0.08 mW, of which the spares draw 0.002 mW. The rest
follows from a different repair of the same netlist around the islands (76
more cells of setup repair and 148 fewer of design repair), which was not
traced further. The spares' pins carry no activity, so the power report
annotates 99.6% of the pins.
