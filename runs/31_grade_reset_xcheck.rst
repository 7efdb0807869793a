Four-state reset at the grade's clocks
======================================

The four-state reset bench (``tests/reset/reset_xcheck_tb.sv``) starts the
design from an unknown state, asserts the resets and checks that
``wr_valid``, both lane credits, ``scan_out``, ``hreadyout`` and ``hresp``
are 0 or 1 at every edge of their clock from each release on. Its clocks had
fixed half periods, so ``make g12-reports`` ran it at the release's periods
and not at the grade's 0.833 ns (run record *First full pass of the 1.2 GHz
grade*, section *Misses and what was not checked*).

The bench now takes each period from the plusargs of the sign-off testbench,
with the same precedence and defaults: ``+mc_period_ns``, else
``+period_ns``, else 1.0 ns; ``+lane0_period_ns``, else the mc_clk period;
``+lane1_period_ns``, else lane 0's times 0.998; ``+hclk_period_ns``, else
twice the mc_clk period. It prints the periods as its first line, and
``scripts/reset_xcheck.sh`` prints them once and stops if a later run took
others. The other fixed delays stood for fractions of a cycle and now scale
with the period. The reset lengths already counted edges and are unchanged.

.. list-table::
   :header-rows: 1

   * - Delay
     - Was
     - Now
     - At the grade
   * - lane0_clk start phase
     - 0.27 ns
     - 0.27 of a lane 0 period
     - 0.225 ns
   * - lane1_clk start phase
     - 0.61 ns
     - 0.61 of a lane 0 period
     - 0.508 ns
   * - hclk start phase
     - 0.13 ns
     - 0.065 of an hclk period
     - 0.130 ns
   * - Check of the unknown start, before any clock edge
     - 0.2 ns
     - a fifth of an mc_clk period
     - 0.167 ns
   * - Release of a reset pin after its last counted edge
     - 0.05 ns
     - a twentieth of an mc_clk period
     - 0.042 ns
   * - ``mc_rst_n`` asserted alone, after an mc_clk edge
     - 0.21 ns
     - 0.21 of an mc_clk period
     - 0.175 ns
   * - Reset length, idle time
     - 16 edges of the reset's own clock, 400 mc_clk cycles
     - unchanged
     - unchanged

The simulator rounds each half period to the 1 ps of the timescale, so at
``+mc_period_ns=0.833`` mc_clk and lane0_clk run at 0.834 ns and lane1_clk
at 0.832 ns.

With no plusargs the bench gives exactly the waveforms it gave before. A
wrapper that printed every change of the four clocks, the four resets and the
control outputs gave the same trace with the bench before and after the
change, in the cases ``all``, ``mc_after_all`` at seed 3 and
``mc_from_start`` at seed 2, on the release 1.0 source. The 15 logs of release
1.0 and the 15 of release 1.1 are the same as those of the earlier reports,
apart from the new clock line and the low time added to each release line.

``make g12-reports`` now runs ``make g12-reset-xcheck``, which reads the
mc_clk and hclk periods from ``build/g12/design.json`` and runs
``reset-xcheck`` with the grade's variables and
``RESET_PLUSARGS="+mc_period_ns=0.833 +hclk_period_ns=2"``. The lanes take the
mc_clk period by default, and the target fails where the description gives
them another period. ``make g12-reset-xcheck-demo`` runs the check at the same
clocks on a copy of the grade's source whose ``egress.sv`` no longer clears
``port_valid_q`` in reset.

Reset lengths
-------------

Each pin is held low over 16 rising edges of its own clock. The low time is
counted from the pin's fall to its release, with all four pins falling at 0
and ``mc_rst_n`` alone falling 0.21 of a cycle after an edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Release clocks
     - Grade clocks
   * - ``mc_rst_n`` with the others
     - ``mc_clk``
     - 15.550 ns, 15.55 cycles
     - 12.969 ns, 15.55 cycles
   * - ``mc_rst_n`` alone
     - ``mc_clk``
     - 15.840 ns, 15.84 cycles
     - 13.211 ns, 15.84 cycles
   * - ``lane0_rst_n``
     - ``lane0_clk``
     - 15.820 ns, 15.82 cycles
     - 13.194 ns, 15.82 cycles
   * - ``lane1_rst_n``
     - ``lane1_clk``
     - 16.129 ns, 16.16 cycles
     - 13.446 ns, 16.16 cycles
   * - ``hresetn``
     - ``hclk``
     - 31.180 ns, 15.59 cycles
     - 31.172 ns, 15.59 cycles

Every pin goes through ``reset_sync``. Its fall clears the two release flops
at once, the domain's reset (``hold2_q``) rises at the second rising edge
after the fall, and registers with a synchronous reset clear at the third. The
domain's reset stays high until the fourth edge after the pin rises.
``wr_valid`` and both credits are registers of mc_clk's domain, so they are
known from the third mc_clk edge. ``hreadyout`` and ``hresp`` are decoded from
``rst_h`` and are known from the second hclk edge. Copies of the bench with
shorter resets, at the grade's clocks on the source and both netlists, showed
this floor:

.. list-table::
   :header-rows: 1

   * - Edges while low
     - Runs failed
     - Outputs left unknown after the release
   * - 1
     - 8 of 15
     - ``hresp``, ``wr_valid`` and both credits
   * - 2
     - 8 of 15
     - ``wr_valid`` and both credits, from the release to the third edge
   * - 3
     - 0 of 15
     - none

The bench therefore needs three edges of mc_clk and two of hclk. The lane
resets drive no checked output, because the credits are mc_clk outputs, so the
bench shows no floor for them. The 16 cycles of *Creek-MSE interface*, section
*Resets*, also cover the clock gates and the lane FIFO clear, which this
bench does not observe.

Runs
----

All runs were made on commit ``25ce005`` with the changes of this record, pinned
to four cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Runs
     - Verdict
     - Time
   * - Release 1.0, ``make reset-xcheck`` (defaults): source, routed, synthesized
     - 15
     - 15 pass
     - 6 s
   * - Release 1.1, ``reset-xcheck`` with the ECO's variables (defaults)
     - 15
     - 15 pass
     - 5 s
   * - Grade, ``make g12-reports G12_REPORTS=g12-reset-xcheck`` at
       0.833 and 2.0 ns: source, ``build/g12/flow/15_eco.v``,
       ``build/g12/synth/creek_mse.v``
     - 15
     - 15 pass
     - 8 s (74 s with ``g12-reset-random``, 16 of 16 pass)
   * - Grade, ``make g12-reset-xcheck-demo``
     - 2
     - 2 fail, as they should
     - 1 s

The demo's failing lines::

    reset: rtl_all: case all, wr_valid unknown in 841 samples, first at 13344
    reset: rtl_mc_after_all_1: case mc_after_all, wr_valid unknown in 1111 samples, first at 13344
    reset: 2 of 2 runs left a control output unknown
    demo: failed as it should

Netlist demo
------------

``make g12-reset-xcheck-netlist-demo`` shows the netlist runs failing on bad
netlists of their own. ``scripts/reset_cut.py`` reads the simulation copies
of the grade's routed and synthesized netlists in
``build/g12/checks/netlist`` and finds the register behind ``wr_valid`` in
each by walking back from the port through buffers and inverters. It writes
a copy of each netlist in which that register's D input is taken from a new
undriven net, so the register loads an unknown value at every mc_clk edge, in
reset or not. The walk stops with an error
where a net on the way has no single driver, or where it reaches a cell that
is neither a register, a buffer nor an inverter. The check then runs on the
two copies alone (``-`` in place of the RTL file list), at seed 1 and the
grade's clocks. The target passes only when the check exits with 1 and the
``case all`` runs of both copies name ``wr_valid`` as unknown.
``make compact-reset-xcheck-netlist-demo`` does the same on the compact
derivative.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Register behind ``wr_valid``
     - Cells between
   * - Routed, grade and compact derivative
     - ``u_egress.port_valid_q$_DFF_P_`` (SDFHx2)
     - ``output495`` (buffer), ``_076239_`` (inverter)
   * - Synthesized
     - ``u_egress.port_valid_q$_DFF_P_`` (DFFHQNx2)
     - ``_076239_`` (inverter)

The runs were made on commit ``7b1c920`` with the changes of this section,
pinned to one core, after ``make g12-gds`` and ``make compact-gds``.

.. list-table::
   :header-rows: 1

   * - Run
     - Runs
     - Verdict
     - Time
   * - Grade, ``make g12-reset-xcheck``
     - 15
     - 15 pass
     - 14 s
   * - Grade, ``make g12-reset-xcheck-netlist-demo``
     - 4
     - 4 fail, as they should
     - 9 s
   * - Compact derivative, ``make compact-reset-xcheck``
     - 15
     - 15 pass
     - 16 s
   * - Compact derivative, ``make compact-reset-xcheck-netlist-demo``
     - 4
     - 4 fail, as they should
     - 9 s

The grade's demo printed, among other lines::

    demo: build/g12/checks/netlist/creek_mse.v, 180140 cells
    demo: wr_valid comes from SDFHx2_ASAP7_75t_R \u_egress.port_valid_q$_DFF_P_, behind output495 and _076239_
    demo: \u_egress.port_valid_q$_DFF_P_ loads the undriven net reset_cut_floating in place of _041327_, written to build/g12/checks/reset_netlist_demo/creek_mse.v
    demo: build/g12/checks/netlist/creek_mse_synth.v, 66789 cells
    demo: wr_valid comes from DFFHQNx2_ASAP7_75t_R \u_egress.port_valid_q$_DFF_P_, behind _076239_
    reset: no source runs
    reset: routed_all: case all, wr_valid unknown in 841 samples, first at 13344
    reset: routed_mc_from_start_1: case mc_from_start, wr_valid unknown in 799 samples, first at 30858
    reset: synth_all: case all, wr_valid unknown in 841 samples, first at 13344
    reset: synth_mc_from_start_1: case mc_from_start, wr_valid unknown in 799 samples, first at 30858
    reset: 4 of 4 runs left a control output unknown
    demo: failed as it should

The compact derivative's demo printed the same lines with its routed netlist
of 166,982 cells. A copy of the target that cut the register behind
``lane0_credit`` instead made the check fail on ``lane0_credit`` in all four
runs, and the target failed as it should, with ``demo: the netlist runs did
not both report the unknown wr_valid (exit 1)``. Given no file list to run,
``scripts/reset_xcheck.sh`` now stops with ``reset: no runs`` and exit 2.

What was not run
----------------

The netlist demo cuts the register behind ``wr_valid`` alone and runs
``mc_from_start`` at seed 1 only. A lane credit's register was cut only in
the copy of the target above, for lane 0. The walk stops at ``hreadyout``,
``hresp`` and ``scan_out``, which come from an AO21, an AOI21 and an AND2
gate, so no netlist with one of them left unknown was run. The source runs
are optimistic where an unknown condition selects an ``if``'s else branch,
which the netlist runs do not share. ``mc_from_start`` runs on
the netlists alone, as before. The runs with shorter resets used copies of the
bench and are not a make target.
