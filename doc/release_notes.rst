Creek-MSE 1.0 release notes
===========================

Release 1.0 is the first hand-off of Creek-MSE, the metadata spill engine of
the temporal prefetcher, as a flat ASAP7 block for the memory controller. It
is built at full size, 73,903 placed cells and 18 SRAMs in a die of 166.32 by
214.92 um, at 1.0 GHz on mc_clk and the two lane clocks and 500 MHz on hclk.
The tag ``v1.0`` marks it. Its layout and its release run come from
commit ``8ea1632``. The tagged commit adds documents, run records and the
calibration of the timing models on the sign-off timer, which the release run
does not read, and its ``make handoff`` built the views from that layout.

Release 1.0 is signed off by ``make signoff`` (SIGNOFF PASS), and its release
run ends in SIGNOFF FAIL on one check, the mutants bar over all modules
(run record *Release 1.0 run*).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, top ``creek_mse``, ``NUM_ROW_BINS`` = 8
     - ``rtl/``, listed in ``rtl/creek_mse.f``
   * - Specification, interface, integration guide, design review, protocol
       models
     - ``doc/``
   * - Reference model, testbench, gate testbench, unit, scan and reset
       benches
     - ``model/``, ``tb/``, ``tests/``
   * - Constraints for ``func`` and ``shift``
     - ``constraints/``
   * - Flow from synthesis to GDS, one script per stage, and the ECO stage
     - ``Makefile``, ``flow/``, ``tools/``
   * - Own sign-off scripts
     - ``scripts/``, run by ``make reports``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - Run records, reports of the released layout, pictures
     - ``runs/``

The hand-off views are built from the checkout, not shipped in it::

    make signoff    # clean rebuild to GDS, whole sign-off run, own scripts
    make handoff    # GDS, routed database, DEF, LEF, Liberty at SS and FF,
                    # netlist with scan, SPEF, self-contained SDC per mode,
                    # and the clock, lane-skew and idle-power reports

What is closed
--------------

- The whole sign-off run of a clean ``make signoff`` (commit ``8ea1632``)
  ends in SIGNOFF PASS with 29 checks passed, at the frozen outline of
  35,745 um2 against the goal of 35,800 um2. Setup slack is +41.4 ps at SS and
  hold slack +14.2 ps at FF, in both modes, with 0 router and 0 DRC
  violations and 2.14% static IR drop.
- The six own scripts pass on the same layout: mc_clk insertion 322.2 ps and
  skew 58.6 ps, lane insertion at most 55.3 ps with 2.3 ps spread and 5.9 ps
  between data and clock, idle standard-cell power 4.00% of the workload's,
  0% SLVT, all eight scan chains shift, no control output is unknown after
  reset in 15 four-state runs, and 16 random-start reset runs pass.
- The testbench sustains 2,000 records per 1,000 mc_clk cycles. With the gate
  testbench the mutation check catches 27 of 30 mutants and 17 of 20 in
  control logic.
- The worst setup path, ``wr_ready`` into the egress register enables, was
  fixed at its cause by placing the write port beside those registers, and
  no longer needs the ECO stage (run record *The wr_ready path*).
- The hand-off views were each compared with the routed design, and the
  LEF pins, the written SDC files (within 0.46 ps) and the model's clock
  arcs (within 0.11 ps) agree with it (run record *Hand-off views against the routed design*,
  section *Final layout*).

What is open
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Release run: mutants over all modules
     - 24 of 30 caught, bar 26 (27 of 30 outside a release)
     - A release counts only the sign-off testbench, which may not reach
       inside the design. Three mutants hold a clock-gate enable open, which
       changes no output, so only the gate testbench sees them, and the sign-off
       command's proof that would set them aside is stopped at its time limit.
       Three attempts are in the run record *Release 1.0 run*.
   * - Size against the first estimate
     - 73,903 placed cells against about 48,000
     - The buffering that the sustained rate needs (coalescer write buffers
       and close queue, batcher bins and burst queue, egress lines). The
       specification's corrected planned size is about 74,500.
   * - Liberty model against flat timing
     - 273 ps at SS (170 ps at FF) pessimistic on the ``mc_clk`` to
       ``hrdata`` crossing, and at the second comparison point (40 ps input
       slew, 12 fF) up to 0.78 ps on ``wr_cmd`` and ``wr_data`` setup at SS
     - The crossing is bounded with ``-ignore_clock_latency``, which a
       Liberty arc cannot express. The model is calibrated on the sign-off
       timer at the reference point only, so away from it the tables keep the
       place-and-route tool's slope against load. Both err on the safe side.
   * - Mutation survivors
     - index bit 22 of the region mask (M0), two close look-ups (M6, M10),
       and in control logic the allocator's and close queue's entry writes
       and the coalescer's idle (M91, M95, M97)
     - Reasoned in the design review (section *Mutation survivors*): one
       needs 8.4 million cycles, the others cannot change an output.
   * - SRAM timing and power
     - all SRAM paths, their power and the IR drop
     - Typical-only SRAM views, so these figures are estimates.
