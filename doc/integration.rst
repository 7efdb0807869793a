Creek-MSE integration notes
===========================

Creek-MSE is delivered as a hardened block with its RTL, its constraints for
both modes, and the views that ``make`` builds from this repository. This page
tells you what the block needs from the chip around it. The ports and
registers are in :doc:`interface`.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - RTL
     - ``rtl/creek_mse.f`` (file list, top ``creek_mse``)
   * - Constraints
     - ``constraints/creek_mse_func.sdc`` and ``constraints/creek_mse_shift.sdc``
   * - Netlist, DEF, GDS, LEF, Liberty, SPEF
     - ``make handoff``, written under ``build/handoff``
   * - Per-lane skew report and idle-power measurement
     - ``make reports``

The constraints are in picoseconds and femtofarads. They source the sign-off
procedure file ``/opt/signoff/sdc.tcl`` for the port budgets that count from the mean
clock arrival, so keep that file on the search path or replace
``at_mean_arrival`` with the clock name and the arrival that the block's
timing report gives.

Clocks
------

The four clocks are asynchronous to each other and every crossing inside the
block is bounded by ``set_max_delay -ignore_clock_latency`` with the hold check
removed. Do not put the block's clocks in a clock group at the chip level, as
that would drop those bounds. ``lane0_clk`` and ``lane1_clk`` must arrive with
their data from the die-to-die receiver. The lane budget is defined at the
block's pins, so the receiver's own skew between each data bit and its clock
must be kept within the window of 110 ps before and after the edge.

Resets and start-up
-------------------

Each reset pin must stay low for at least 16 cycles of its own clock. You can
assert the resets in any order and release them in any order. After
``mc_rst_n`` is released the block clears its tables in 128 mc_clk cycles.
Program the registers in this order:

#. ``REGION_BASE_LO``, ``REGION_BASE_HI`` and ``REGION_SIZE``.
#. ``THROTTLE``.
#. ``CTRL.enable``.

Records sent before the enable wait in the lane FIFOs, up to the sender's 16
credits. After a reset of mc_clk's domain alone the block replays the
registers and sets the enable again by itself.

Test
----

In ``shift`` mode drive ``test_mode`` and ``scan_en`` to 1 and run every clock
at 100 MHz. The eight chains are split by clock: chains 0 to 4 shift on
mc_clk, 5 on lane0_clk, 6 on lane1_clk and 7 on hclk. Hold the four reset
pins high while shifting, because the first two flops of each reset
synchronizer have an asynchronous clear and are not on a chain.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, fed from its M9 straps.
Signals use M1 to M7, and M8 and M9 carry power only. The static IR drop limit
of 2.5% is the block's own share, so a parent grid must hold its drop to the
block's pins apart from it.
