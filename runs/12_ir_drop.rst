Static IR drop after the write port move
========================================

The static drop on VDD rose from 1.94% to 2.14% of the 0.7 V supply (13.61
to 14.95 mV, limit 2.5%) when the write port was held to 70.5 to 100.5 um up
the east edge (run record *The wr_ready path*). The power grid and the 18 SRAM
positions are the same in both layouts (the special nets and the macro
placements of the two ``15_eco`` DEFs are identical). This run located the
worst nodes in both drop maps and traced the rise to the placement of the
filter's registers and gated clock tree.

Runs
----

After is the clean sign-off layout of commit ``8ea1632`` (run record *Clean
sign-off at the frozen outline*), which is the release 1.0 layout, read from
the folder of its sign-off run (``build/signoff/creek_mse``). Before is commit
``ab373cb``, the parent of the write port change, rebuilt with ``make gds
THREADS=4`` and judged with ``signoff run signoff/creek_mse.toml -j 4 --only
power,ir --out build/signoff/ir_old``. The rebuild gave the figures of the
fourth whole sign-off (run record *ECO on the routed database*)::

    PASS  power        6 of 6 items passed, 391 s
    PASS  ir           2 of 2 items passed, 512 s
            note: static, with ideal supplies: VDD over its 8 pin shapes on M9; VSS over its 9 pin shapes on M9
    figures: power_mw=142.28

The sign-off configuration gives no ``power.sources``, so both runs feed each
net over its M9 pin shapes. The IR reports of the VDD solve, before and
after::

    Worstcase IR drop: 1.36e-02 V
    Percentage drop  : 1.94 %

    Worstcase IR drop: 1.49e-02 V
    Percentage drop  : 2.14 %

Where the drop is
-----------------

In both layouts the drop peaks in the 18 um channel between the two columns of
filter register files, ``u_filter.g_bank[0]`` to ``[3]`` at x 36.19 to
44.55 um and ``[4]`` to ``[7]`` at x 62.59 to 70.95 um. The eight filter
SRAMs draw 7.86 mW each (Liberty power and ``power.macro_mw``), 63 mW of the
design's 142 mW, and their current sets a regional drop of 8.4 to 13.4 mV at
the filter SRAMs' nodes. The worst VDD node sits on the M1 rail at the west
end of the channel, 2.6 um east of ``u_filter.g_bank[1]`` and just below its
top edge at 107.47 um. It moved by only 1.1 um, from 47.09, 105.57 to 47.20,
106.65 um. The worst VSS node moved from the node of
``u_filter.g_bank[2]`` itself (40.37, 124.03 um, the macro's centre in the
voltage file) to the VSS rail beside the VDD node (47.20, 106.92 um).

The rows of the channel run from 46.60 to 60.59 um. Over the height of the
filter columns (38.1 to 176.8 um) their M1 and M2 rails (0.018 um wide) reach
M5 only at the straps at x 51.25 and 56.65 um. The straps at 45.85 and
62.05 um lie in the row cut beside the macros and have no rail via over that
height. The first 4.6 um of every rail east of ``g_bank[0]`` to ``[3]``, and
the last 3.9 um west of ``[4]`` to ``[7]``, are therefore stubs fed from one
end, and a cell on one draws its current along the thin rails. The worst node
lies on the dead end of such a stub, and the local part of the drop is the
voltage along it, from the rail's first via at about 51.2 um to the end.

Why it rose
-----------

The write port is about 120 um east of the hot spot, and its own
neighbourhood stays low (at most 2.8 mV at x 140 um or more between 70.5 and
100.5 um). The rise comes from the placement, which the global placer solved
again around the moved pins. The filter's 302 registers left the west side of
the filter columns (median x 25.3 um, 12% in the channel) for the channel
(median x 49.2 um, 66% in it). The filter's gated clock tree followed them:

.. list-table::
   :header-rows: 1

   * - Cell
     - Before (x, y um)
     - After (x, y um)
   * - ``u_cg_filter.u_cell`` (ICGx2)
     - 26.6, 106.7
     - 47.7, 106.1
   * - ``clkbuf_0__016520_`` (BUFx16f, 39 uW)
     - 30.6, 105.0
     - 47.3, 104.5, on the stub of the 104.49 um rail
   * - Leaf buffers (BUFx12f, 17 to 18 uW each)
     - 8 at x 20 to 34, 1 at 49.6, 101.8
     - 3 at x 27 to 34, 5 at x 49 to 56

The coalescer's registers in the channel between 74 and 141 um halved (422 to
213). At the worst rail of each layout the drop splits as follows. The bank's
own clock buffer ``u_filter_g_bank_1__u_ram_u_macro_clock`` (BUFx12f, 30 uW at
x 47.2 um) is on the worst stub in both, and leaf buffer 3 (17.8 uW at
x 49.3 um) joined it.

.. list-table::
   :header-rows: 1

   * - Worst VDD rail
     - Before, 105.57 um
     - After, 106.65 um
   * - Drop at the first via (x 51.2 um)
     - 8.36 mV
     - 9.50 mV
   * - Drop along the 4.6 um stub
     - 5.25 mV
     - 5.45 mV
   * - Load on the stub
     - 36.7 uW, 52 uA
     - 54.1 uW, 77 uA

The stub's own part rose by 0.2 mV. Most of the rise, 1.14 mV, is in the drop
at the via, which follows the load of the channel around it. The cells in the
channel between 95 and 118 um draw 1.14 mW against 0.96 mW before (clock cells
0.22 against 0.16 mW), and the rail vias into the two channel straps over that
span carry 1,089 and 539 uA against 992 and 381 uA. The SRAM part did not
change, as every macro node is within 0.1 mV of its value before
(``u_filter.g_bank[1]`` 13.42 and 13.38 mV). Cell density did not change
either (32.9% and 33.6% in the 20 um square around the worst node), so the rise
comes from which cells sit there and not from how many.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, ``ab373cb``
     - After, 1.0 (``8ea1632``)
   * - VDD worst drop
     - 13.61 mV, 1.94%
     - 14.95 mV, 2.14%
   * - VDD worst node (x, y um)
     - 47.09, 105.57 (filler on the stub)
     - 47.20, 106.65 (``u_filter_g_bank_1__u_ram_u_macro_clock``)
   * - VSS worst drop
     - 12.50 mV, 1.79%
     - 13.90 mV, 1.99%
   * - VSS worst node (x, y um)
     - 40.37, 124.03 (node of ``u_filter.g_bank[2]``)
     - 47.20, 106.92 (``u_filter_g_bank_1__u_ram_u_macro_clock``)
   * - Nearest macros
     - ``u_filter.g_bank[1]`` 2.5 um west, ``[2]`` above it
     - ``u_filter.g_bank[1]`` 2.6 um west, ``[2]`` above it
   * - Cells in the 20 um square around the VDD node
     - 0.66 mW, 0.94 mA (filter 0.35, coalescer 0.31 mW)
     - 0.80 mW, 1.14 mA (filter 0.80 mW)
   * - Current on the worst VDD stub
     - 52 uA
     - 77 uA
   * - VSS local current
     - 11.2 mA into the macro node
     - 75 uA on the stub

Units of gates without a unit name were taken from their nearest named
neighbours. Currents are instance power over 0.7 V.

Grid
----

The cause calls for no grid change now. The grid and the SRAM currents behind
the regional drop are unchanged, and the rise of 1.34 mV came from the clock
cells and registers that the placement moved into the channel, with 2.55 mV
left to the limit of 17.5 mV. Further margin lies in the stubs beside the
filter columns, where about 5.4 mV of the worst drop falls along the 4.6 um of
rail between the row end and the first via. A strap that reaches the row ends
there, or a placement rule that keeps the large clock buffers off the first
few um of these rows, would shorten or unload the stubs. Neither was tried, and
the grid was left as it is.

Drop map
--------

``runs/ir_drop_map.png`` shows the VDD drop of both layouts, before on the
left, on one scale from white (0) to dark red (14.95 mV), with the worst node
marked by a cross and the areas without cell pins (the SRAMs) in grey. It was
drawn by::

    python3 scripts/ir_drop_map.py runs/ir_drop_map.png \
        build/signoff/ir_old/ir/VDD.voltage.csv \
        build/signoff/creek_mse/ir/VDD.voltage.csv

with ``build/signoff/ir_old`` the run of commit ``ab373cb`` above and
``build/signoff/creek_mse`` the sign-off run of the 1.0 layout. Each SRAM has a
single node in the voltage file, which shows as a small mark on it.

Not checked
-----------

The voltage files hold only cell pins on M1, so the split of the regional drop
among the layers M2 to M9 was not resolved, and the drop at the first via was
read from the nearest cell pin. No layout with the clock buffers moved or with
another strap was built, so the effect of either fix is an estimate from the
stub's share. Both maps come from one placement each, with ideal supplies at
the M9 pins, and real bump positions would give another regional part. The
dynamic drop and the current density (ASAP7's LEF gives no limit) were not
analysed. The rebuild
before the move ran at 4 threads instead of the 8 of its first build. It gave
the same IR drop and power as the fourth whole sign-off, and its other
figures were not compared.
