The wr_ready path
=================

After the line-store read was defined, the worst setup path of the layout ran
from ``wr_ready`` into the enables of the egress port registers
(``port_data_q``, ``upper_q``, ``port_cmd_q``, 552 flops), and 14_final
missed by 0.8 ps (run record *ECO on the routed database*). This run looked for its cause at placement
and after the global route, and moved the write port's pins to remove it.

Cause
-----

``wr_ready`` arrives 550 ps into the 1 ns cycle, so the input buffer, the
fan-out tree and the enable muxes share what is left after setup and
uncertainty. The floorplan gave the write port the whole east edge, and the
pin placer packed its 298 pins at 138 to 167 um, with ``wr_ready`` at the
south end (138.5 um). The egress registers do not follow the port: they settle
level with the drain and the batcher, at 40 to 131 um in 8_detail_place,
most of them between 55 and 120 um (median 83 um). The input buffer was placed
35 um south of the pin, and the last stage of the tree drove 58 loads over the
rest of the strip. At placement
(``make timing``, ideal clocks)::

    550.0  550.0 ^ input external delay
     1    8.5   43.1   15.6  565.6 ^ wr_ready (in)
     3    1.6   10.5   32.0  597.7 ^ input162/Y (BUFx6f_ASAP7_75t_L)
    ...
    12   29.7   39.9   27.5  691.2 ^ rebuffer4429/Y (BUFx12f_ASAP7_75t_L)
    58   48.7   62.2   24.1  715.3 v rebuffer6031/Y (INVx8_ASAP7_75t_L)
     2    1.2   28.4  140.5  855.8 v _099453_/Y (OA332x1_ASAP7_75t_L)
    timing: func wr_ready worst 6.4 ps to u_egress.port_data_q[75]$_DFFE_PP_/D

The 140 ps into the first enable mux are 60 ps of wire and a cell slowed by
the 188 ps slew at the far loads of that inverter. The buffering itself is
ordinary (a BUFx12f into inverters of about 58 loads each), and the enable
logic in the source already lets ``wr_ready`` steer only the register enables,
so neither the tree nor the RTL was the cause. After the clock tree, the
global route read the design's worst setup at -18.2 ps before its repair,
which brought the egress enables to +2.3 ps and the coalescer's clock-gate
enable to 0.0 ps, with no margin. Detailed routing then took 3 ps from the
enables, hence -0.8 ps at 14_final.

Fix
---

``flow/pins.tcl`` now holds the write port to a 30 um window from 70.5 to
100.5 um up the east edge, at the middle of the egress registers' rows, and
orders it so that ``wr_ready`` and ``wr_valid`` sit in the middle of the data
bits. Nothing else changed, and the rebuild started at the pin stage. The
registers moved to 21 to 93 um (median 55 um), ``wr_ready`` sits at 84.2 um,
and its worst path at placement now ends at a counter register, with the
enables 36 to 45 ps better::

    timing: func wr_ready worst 47.0 ps to u_egress.waiting_q[1]$_SDFF_PP0_/D

Three other pin plans were built from the same 4_taps database before this
one was chosen. Their figures show that the window must overlap the registers,
and that figures after the repair scatter by about 10 ps with small pin
changes, so the choice rests on placement and the global route before repair.

.. list-table::
   :header-rows: 1

   * - Write port
     - wr_ready at placement
     - Global route, before repair
     - 14_final
   * - Whole edge, wr_ready first (before)
     - +6.4
     - -18.2
     - -0.8
   * - Whole edge, wr_ready in the middle
     - +6.0
     - -4.5
     - +42.3
   * - Window 45 to 75 um
     - +36.3
     - -1.1
     - +43.0
   * - Window 70.5 to 100.5 um (chosen)
     - +47.0
     - +18.4
     - +33.9
   * - Window 95 to 125 um
     - -23.6
     - +1.2
     - +33.9

Results
-------

Both columns come from ``make gds`` at 8 threads. Before is commit ``ab373cb``,
which rebuilt the layout of the run record *ECO on the routed database* to the same figures. After is commit
``51c9374``. Slack is in ps at the slow corner (setup) and at the fast corner
(hold), in the flow's own timing, and the enables are the worst path from
``wr_ready`` to each register group at placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - 8_detail_place, enables ``port_data_q``, ``upper_q``, ``port_cmd_q``
     - +6.4, +22.7, +22.2
     - +51.2, +59.1, +65.5
   * - 8_detail_place, whole design (ideal clocks), worst and total
     - -49.1, -3,210
     - -45.7, -190
   * - After the tree, before repair
     - -209.4
     - -70.2
   * - 11_global_route, before and after repair
     - -18.2, 0.0
     - +18.4, +18.4
   * - 14_final, setup and fast hold
     - -0.8, +10.0
     - +33.9, +9.6
   * - 15_eco, setup and fast hold
     - +10.8, +13.4
     - +33.9, +15.3

At 14_final the worst path is still a ``wr_ready`` enable
(``port_data_q[89]``, +33.9 ps). The ECO stage stays in the flow: it now
changes no setup path and repairs the fast-corner hold from +9.6 to +15.3 ps.

The sign-off timing and electrical checks on the new layout, ``signoff run
signoff/creek_mse.toml -j 8 --only slack,electrical --out
build/signoff/slack1``, passed in 290 s::

    PASS  electrical   13 of 13 items passed, 286 s
    PASS  slack        42 of 42 items passed, 288 s
    figures: period_ns=1 setup_slack_ns=0.041416 hold_slack_ns=0.014183

Its worst setup path at SS is now a lane capture register
(``lane0_data[42]`` to ``u_lane0.capture_data_q[42]``, +41.4 ps), so every
``wr_ready`` path is at least that. The write data outputs keep +276 ps.

.. list-table::
   :header-rows: 1

   * - Sign-off, worst over both modes
     - Fourth whole run (run record *ECO on the routed database*)
     - This layout, slack and electrical only
   * - Setup at SS
     - +9.2
     - +41.4
   * - Hold at FF
     - +13.3
     - +14.2

Not checked
-----------

The whole sign-off was not run on this layout, so power, IR drop, DRC, LVS
and the crossings rest on the earlier run. ``make check-floorplan`` passed on
the new 8_detail_place, the write port pins among them. Sign-off reports no
separate figure for the ``wr_ready`` paths, only that none is below
+41.4 ps. The five pin plans are single builds with one placer seed, so the
scatter of the final figures is known only from those builds.
