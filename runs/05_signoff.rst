Second and third whole sign-off runs
====================================

The second run, on a layout built after the fixes of the run record *First whole sign-off run*,
passed 27 checks and failed only ``mutants`` (22 of 30 caught). Parasitics,
power and IR drop now ran::

    PASS  parasitics   3 of 3 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           ... ir_drop_pct=1.99
    PASS  crossings    10 of 10 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught

The project's own scripts then ran on a rebuild of that layout with the scan
outputs gated (see the commit that gates them). All passed but one line of the
per-lane skew report::

    clock: lane 1 slow worst data minus clock -40.4 ps at lane1_data[46], 40.4 ps against 40 ps MISS

The lane capture clock arrives 45 to 65 ps after the pin at SS, and the data
only about 20 ps after it, so the data led the clock by up to 40.4 ps. The
clock tree stage now puts a buffer ahead of each capture register, held
through repair, so the data arrives about 20 ps before the clock, as the plan
intends. A first try without the hold lost the buffers in the post-tree
repair, and the report read the same 40.4 ps.

The third run, on the layout with the delayed lane data and the scan outputs
gated, gave::

    SIGNOFF FAIL creek_mse (not signed off): 26 passed; failed: exceptions; open: mutants
    figures: ... setup_slack_ns=0.042814 hold_slack_ns=0.008414 ... power_mw=141.5

Its ``exceptions`` failure named SDC lines that had moved: the constraints
file was edited (a guard around the port drivers for the hand-off views)
while the run was going. A run of ``exceptions``, ``constrained`` and ``sdc``
alone on the same layout is recorded below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Setup slack, SS (ps)
     - +43.0
     - +42.8
   * - Hold slack, FF (ps)
     - +10.1
     - +8.4
   * - Placed cells
     - 71,744
     - 71,502
   * - IR drop (% of 0.7 V)
     - 1.99
     - 1.98
   * - Lane 1 worst data ahead of clock, SS (ps)
     - 40.4
     - 16.0
   * - Mutants caught, all and control
     - 22 of 30, 16 of 20
     - 23 of 30, 16 of 20
   * - Lines and branches covered (%)
     - 99.8, 99.4
     - 100, 99.6

Figures of the third run by the project's own scripts (``make reports``):
mc_clk insertion 312.6 ps and skew 54.2 ps at SS over 13,584 sinks (the
spread of derated late arrivals; latest late against earliest early reads
96.3 ps, and the sign-off command's ``clock_skew_ns`` 102 ps), lane capture
insertion 54.6 and 65.2 ps with spreads of 1.7 and 1.5 ps, idle standard-cell
power 1.123 mW against 27.344 mW for the workload (4.11%), no SLVT cell, all
eight scan chains shifting their length, and no control output unknown after
reset in 15 four-state runs. The per-lane skew report is in
``lane_skew_report.txt`` beside this file.

Not checked here: the SRAMs have typical-only timing views and no layout, so
every path through them, their power and the IR drop are estimates, and DRC
and LVS take them as black boxes. DRC ran on 75 of the die's 374 windows, as
the sign-off command samples them, and 40,055 markers in rules that stock
blocks also break were not judged.
