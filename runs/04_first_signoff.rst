First whole sign-off run
========================

The first whole run of ``signoff run signoff/creek_mse.toml`` on the routed
layout ended in SIGNOFF FAIL with 21 checks passed. Timing, routing, DRC, LVS,
equivalence, gate-level simulation, coverage and the bench all passed::

    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    figures: setup_slack_ns=0.047778 hold_slack_ns=0.000601 bench_records_per_kcycle=2000

The failures and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause and fix
   * - parasitics, power, ir
     - ``16 of 73138 loaded nets have no or partial parasitics: scan_in[0] ...``
     - The scan input buffers were named after the bus bit, with brackets, and
       the parasitics could not be matched to them. They are now named
       ``input_buffer_scan_in_0`` and so on.
   * - sdc
     - ``scan_in[0] ... [-0.2471, -0.04715] ns against the mean clock arrival``
     - The scan ports were timed from their clock's edge, not its mean
       arrival. They now use the same procedure as the other ports.
   * - crossings
     - ``939 crossings with no [[crossing]] entry``
     - The register transfer between hclk and mc_clk was not listed. Its
       request, acknowledge and status bits are listed as synchronizers and
       its held values as qualified data. The snapshot read onto ``hrdata`` is
       listed as an ``other`` crossing, which the check takes on its reason.
   * - structure
     - ``unread_input: htrans[0]``
     - Listed, because NONSEQ and SEQ are treated alike.
   * - mutants
     - ``73.333 % (at least 85), 22 of 30 caught``
     - Survivors in the batcher's index mask and tag storage, the coalescer's
       queue and buffer look-ups, and the batcher store's write select. They
       need directed tests.
   * - record
     - ``runs/signoff.csv has no row``
     - The next run is made with ``--record``.

An earlier attempt on the same layout could not read the routed netlist at
all, because a scan-enable buffer and its net had the same name. The scan
stitching now gives the net its own name.

Figures of this run: 71,937 placed cells, die 166.32 by 214.92 um,
utilization 59.1% after routing, mc_clk mean arrival 247 ps at SS, clock skew
99 ps as the sign-off command reports it, 0 router violations, 0 DRC
violations on 75 of 374 windows. The SRAM paths rest on typical-only views and
are estimates.
