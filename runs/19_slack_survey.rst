Slack survey of the 1.0 layout at the slow corner
=================================================

A faster mc_clk grade needs to know which paths of the 1.0 layout would fail
at a shorter period, and why. This survey times the routed layout of release
1.0 at SS as sign-off does, counts the mc_clk setup endpoints that a period of
0.833 ns (1.2 GHz) or 0.909 ns (1.1 GHz) would break, and sorts them by unit
and path kind. Nothing was rebuilt or changed.

The layout is ``15_eco`` of a ``make gds`` from scratch at commit
``132fcbc``. Its RTL, flow, constraints and synthesis script are those of
release 1.0, and the sign-off timing check on it gives the recorded 1.0 figures
to the last digit (below).

How it was run
--------------

``make slack-survey`` runs ``scripts/slack_survey.tcl`` in the open timer
(OpenROAD) at 4 threads on ``$(FLOW_DIR)/15_eco.def`` and writes into
``build/survey``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``slack_survey.txt``
     - the report, committed as ``runs/slack_survey.txt``
   * - ``slack_survey_paths.txt``
     - the full report of every path described
   * - ``slack_survey_endpoints.csv``
     - every mc_clk setup endpoint with its slack, unit, kind and startpoint
   * - ``15_eco_slow.spef``
     - the parasitics it extracted

The script reads the DEF with the SS cell libraries and the macros' typical
views, extracts the wires afresh with the kit's rules and via resistances, and
then reads ``constraints/creek_mse_func.sdc``. The constraints carry the
sign-off timing: 5% early and late derates on cells and wires, 10% on the
macros, and 30 ps of setup uncertainty. The order matters. The port budgets
count from a reference register that the constraints pick from the clock
latencies as they stand when read, so the parasitics are read first, as
sign-off reads them. The run took about three minutes.

A path's slack at a shorter period is its slack at 1.0 ns less the cut in the
period, 167 ps for 0.833 ns and 91 ps for 0.909 ns. Port delays,
uncertainty and the crossing bounds are kept as they are in 1.0.

Each endpoint is counted once, with its worst path, and sorted by the unit of
its register (the first level of the instance name) and by path kind:

- *SRAM input*: the path ends at a macro pin (address, enable, write data).
- *SRAM output*: the path starts at a macro's read data.
- *Clock-gate enable*: the path ends at an ICG's ``ENA``.
- *Port budget*: the path starts at an input port or ends at an output port.
- *Register to register*: every other path.

The first that applies is taken, in this order. The two recovery checks of
the mc_clk reset synchronizer are counted apart.

Agreement with sign-off
-----------------------

To check the reading, ``signoff run signoff/creek_mse.toml --only slack -D
flow=<the build> -j 4`` was run on the same layout into its own folder
(``PASS slack 42 of 42 items passed, 486 s``).

.. list-table::
   :header-rows: 1

   * - Worst setup slack at SS, func, ps
     - Recorded for 1.0
     - Sign-off on this layout
     - Survey
   * - All clocks (``lane0_data[42]`` to ``u_lane0.capture_data_q[42]``)
     - +41.4 (``setup_slack_ns`` 0.041416)
     - +41.4 (0.041416)
     - +41.4 (lane0_clk)
   * - mc_clk (``wr_ready`` to ``u_egress.port_data_q[89]``)
     - not recorded apart, +41.4 or more
     - +43.3
     - +43.3
   * - Output ports (``wr_data[168]``)
     - not recorded
     - +276.0
     - +276.0

The survey's mc_clk figure equals sign-off's. Two other readings of the same
path differ, and the survey avoids both. With the constraints read before the
parasitics, the open timer reads +40.2 ps, because the reference register
becomes ``u_batch.u_intake.entry_q[0][64]`` at 276.3 ps instead of
``u_lane0.lfsr_q[15]`` at 273.2 ps, and every ``wr_ready`` path loses the
3.1 ps. The router's own timer reads +37.9 ps with the flow's parasitics and
+38.1 ps with sign-off's. Its delay for the second OA332 cell of the path is
53.1 ps against the open timer's 47.9 ps, and that difference was not looked
into. Note that the run
record *Hand-off views against the routed design* compares a project reading
of this mc_clk path (+40.90 ps) with sign-off's worst slack over all clocks,
which is the lane 0 path.

Histogram
---------

Setup endpoint slack of mc_clk, 28,553 endpoints. Each scan flop's ``SI`` pin
is an endpoint of its own, and none of them is under 500 ps.

.. list-table::
   :header-rows: 1

   * - Slack, ps
     - Endpoints
     - Cumulative
     - Of them ``SI``
   * - 0 to 50
     - 2
     - 2
     - 0
   * - 50 to 100
     - 905
     - 907
     - 0
   * - 100 to 150
     - 1,415
     - 2,322
     - 0
   * - 150 to 200
     - 2,684
     - 5,006
     - 0
   * - 200 to 250
     - 2,678
     - 7,684
     - 0
   * - 250 to 300
     - 1,847
     - 9,531
     - 0
   * - 300 to 350
     - 1,948
     - 11,479
     - 0
   * - 350 to 400
     - 1,514
     - 12,993
     - 0
   * - 400 to 450
     - 910
     - 13,903
     - 0
   * - 450 to 500
     - 327
     - 14,230
     - 0
   * - 500 to 550
     - 110
     - 14,340
     - 4
   * - 550 to 600
     - 103
     - 14,443
     - 1
   * - 600 to 650
     - 52
     - 14,495
     - 0
   * - 650 to 700
     - 486
     - 14,981
     - 19
   * - 700 to 750
     - 308
     - 15,289
     - 284
   * - 750 to 800
     - 1,566
     - 16,855
     - 1,550
   * - 800 to 850
     - 11,578
     - 28,433
     - 11,564
   * - 850 to 900
     - 118
     - 28,551
     - 118
   * - 1150 to 1200
     - 2
     - 28,553
     - 0

The two endpoints at +1196 ps are the reset synchronizer's recovery checks.

.. list-table::
   :header-rows: 1

   * - Period
     - Slack it needs
     - Endpoints short
   * - 0.833 ns
     - 167 ps
     - 3,033
   * - 0.909 ns
     - 91 ps
     - 759

The crossings under ``set_max_delay -ignore_clock_latency`` lie outside this
histogram. The worst into mc_clk has +333.7 ps against its 1000 ps bound, so
none is short even if the bound becomes one period of 0.833 ns.

Endpoints short, by unit and kind
---------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Kind
     - Under 167 ps
     - Under 91 ps
     - Worst, ps
     - Worst endpoint
   * - ``u_egress``
     - port budget
     - 561
     - 538
     - +43.3
     - ``port_data_q[89]``
   * - ``u_cg_coal``
     - clock-gate enable
     - 1
     - 1
     - +56.3
     - ``u_cell/ENA``
   * - ``u_filter``
     - SRAM input
     - 50
     - 3
     - +60.2
     - ``g_bank[6]`` ``raddr_in[4]``
   * - ``u_stream0``
     - register to register
     - 313
     - 44
     - +62.8
     - ``skid_record[45]``
   * - ``u_coal``
     - register to register
     - 1,065
     - 117
     - +66.9
     - ``u_closes.entry[2][21]``
   * - ``u_regs``
     - register to register
     - 95
     - 8
     - +73.3
     - ``u_counters.high_q[6][35]``
   * - ``u_stream1``
     - register to register
     - 441
     - 46
     - +79.5
     - ``s1_address_signature[7]``
   * - ``u_batch``
     - register to register
     - 494
     - 2
     - +79.7
     - ``u_intake.pair_tag_q[55]``
   * - ``u_filter``
     - register to register
     - 5
     - 0
     - +94.5
     - ``dec_hit[0]``
   * - ``u_stream1``
     - SRAM output
     - 2
     - 0
     - +142.5
     - ``s2_signature[14]``
   * - ``u_stream0``
     - SRAM input
     - 1
     - 0
     - +143.1
     - ``u_table`` ``ren_in``
   * - ``u_stream1``
     - SRAM input
     - 4
     - 0
     - +151.8
     - ``u_table`` ``wdata_in[55]``
   * - ``u_coal``
     - SRAM input
     - 1
     - 0
     - +164.6
     - ``g_bank[0]`` ``addr_in[5]``

By kind, 2,413 of the 3,033 are register to register, 561 port budget, 58
SRAM and one a clock-gate enable. The lanes' FIFO read side sits on mc_clk
under ``u_lane0`` and ``u_lane1`` and has no endpoint under 167 ps, nor has the
egress apart from the ``wr_ready`` paths.

This excerpt of ``runs/slack_survey.txt`` shows how a group is reported::

    u_filter, SRAM input: 50 endpoints under 167 ps
      starts: u_stream0.s2_signature[*]/QN 50
      u_filter.g_bank[*].u_ram.u_macro/raddr_in[*], 45 endpoints, worst 60.2 from u_stream0.s2_signature[0]$_DFFE_PP_/QN, short at 833 ps by 106.8
        launch clock 280.5, capture clock 272.7, skew +2.4 with 10.2 back for the common clock path, uncertainty 30.0, setup 50.0
        clock to output 68.1, 20 cells 785.9, of which 12 buffers or inverters 433.4 and 8 hold buffers 294.3, wires 8.3
        largest cells: 66.5 _096490_ (AO32x1_ASAP7_75t_R), 55.7 remap8904 (OA21x2_ASAP7_75t_L), 53.8 _096484_ (OR3x2_ASAP7_75t_R)
        largest wires: 3.5 to _096485_/A, 1.5 to _096235_/A, 0.6 to u_filter.g_bank[6].u_ram.u_macro/raddr_in[4]

Worst paths and what 0.833 ns needs
-----------------------------------

Levels count every cell after the launching register or port. Buffers count
buffers and inverters alike, and hold buffers are those that the hold repair
inserted. Skew is the capture clock less the launch clock, with the common
clock path's pessimism given back. No path has more than 30 ps of wire delay, so
distance as such limits none of them.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Levels (buffers)
     - Cells, ps
     - Largest delays, ps
     - Skew, ps
     - Short at 0.833 ns
   * - ``u_egress`` port budget
     - ``wr_ready`` to ``port_data_q[89]``
     - 10 (6)
     - 280
     - OA332x1 47.9, OA332x1 44.9, AND2x6 35.8
     - -43.6
     - 123.7
   * - ``u_cg_coal`` gate enable
     - ``u_coal.u_closes.entry[1][29]`` to ``ENA``
     - 19 (3)
     - 557
     - BUFx3 49.9, AND5x1 42.7, gate setup 69.2
     - -201.3
     - 110.7
   * - ``u_filter`` SRAM input
     - ``u_stream0.s2_signature[0]`` to ``raddr_in[4]``
     - 20 (12, 8 hold)
     - 786
     - hold buffers 294.3, AO32x1 66.5
     - +2.4
     - 106.8
   * - ``u_stream0`` register
     - ``s2_signature[0]`` to ``skid_record[45]``
     - 18 (10, 4 hold)
     - 769
     - BUFx3 98.2, BUFx4f 81.2, INVx4 78.7
     - -14.9
     - 104.2
   * - ``u_coal`` register, close queue
     - ``u_closes.entry[1][29]`` to ``entry[2][21]``
     - 20 (5)
     - 755
     - AO222x2 78.7, AO332x1 66.9
     - -31.8
     - 100.1
   * - ``u_coal`` register, drain
     - ``u_drain.capture_rotation[0]`` to ``result_word[1][26]``
     - 14 (10)
     - 768
     - six BUFx3 in a row, 450 together
     - -12.6
     - 86.2
   * - ``u_coal`` register, write buffers
     - ``g_lane[0].u_queue.entry_record[0][5]`` to ``entry_word``
     - 11 (1)
     - 654
     - FAx1 101.0, FAx1 86.1
     - -19.5
     - 60.6
   * - ``u_regs`` register
     - ``u_counters.carry_q[6]`` to ``high_q[6][35]``
     - 17 (1)
     - 748
     - OR5x1 62.3, OR4x2 61.2
     - -10.7
     - 93.7
   * - ``u_stream1`` register
     - ``u_stream0.s2_signature[0]`` to ``s1_address_signature[7]``
     - 17 (8, 4 hold)
     - 727
     - OR2x2 84.0, BUFx6f 78.7, BUFx6f 77.3
     - -38.3
     - 87.5
   * - ``u_batch`` register
     - ``u_intake.region_base_q[0]`` to ``pair_tag_q[55]``
     - 26 (4)
     - 758
     - OA331x1 52.2, OR3x1 46.2
     - -12.1
     - 87.3
   * - ``u_filter`` register
     - ``lookup_sig[0][1]`` to ``dec_hit[0]``
     - 12 (2)
     - 703
     - AO332x1 106.5, BUFx4 104.2
     - -7.9
     - 72.5
   * - ``u_stream1`` SRAM output
     - ``u_table`` ``rdata_out[4]`` to ``s2_signature[14]``
     - 7 (1)
     - 515
     - macro 239.8, FAx1 108.6
     - -30.5
     - 24.5

What each group would need at 0.833 ns, from these paths:

- **Egress, port budget.** Every one of the 561 endpoints is an enable of the
  egress registers from ``wr_ready``. The pin's 550 ps input delay counts from
  the mean clock arrival (273.2 ps), and the egress registers' gated branch
  captures 43.6 ps earlier. This needs a port budget. With the layout as it
  is, ``wr_ready`` may arrive at most 426 ps after the edge at 0.833 ns (51%
  of the period). Scaled with the period from its 55%, the budget gives 458
  ps, and the path is then 31.9 ps short, which an egress clock tap at the
  mean arrival would about cover. Registering ``wr_ready`` would remove the
  path but changes the write port's behaviour.
- **Coalescer clock gate.** The gate sits at its trunk tap, so its clock
  arrives 201 ps before the registers' and its setup is 69 ps. That leaves
  the launching register and the enable logic 533 ps at 0.833 ns, against the
  643 ps they take now. This needs a pipeline stage, with the enable taken
  from registers a cycle earlier and the gate held open one cycle longer.
- **Filter address and read enable.** The path runs from the lane 0 signature
  register through the bank arbitration to the bank's ``raddr_in``. Of its
  786 ps of cells, 294 ps are eight hold buffers, four at the macro pin and
  four on ``u_stream0.s2_signature[0]``. The filter macros' clocks arrive at
  310 to 323 ps, 30 to 43 ps after the signature registers, which with the
  macros' 50 ps hold is the likely reason for that delay (hold was not
  checked here). No stage may be added ahead of the filter decision. This
  needs placement, with the filter macros' clock pins nearer the registers'
  insertion and the hold delay moved off the long paths. Without the four
  hold buffers on the signature bit, the path would have +14.9 ps at
  0.833 ns, and +187 ps without all eight.
- **Stream state, both lanes.** 754 endpoints of the S1, skid and queue
  registers, almost all from ``u_stream0.s2_signature``, whose bank bits go
  through the arbitration and come back as the grant that moves the pipeline.
  Lane 1's grant depends on lane 0's bank bits, hence ``u_stream1``'s start.
  Each path described in the report carries the same four hold buffers (111
  to 122 ps) and 280 to 470 ps of buffering on the grant's fan-out. Without
  the hold buffers the worst, 104.2 ps short, would keep 6.5 ps, and the
  others described 34 ps or more. This needs the placement fix of the filter
  above, and for margin a skid register at S2, so that the stall into S1
  comes from a register. That adds no cycle to the filter decision.
- **Coalescer, register to register.** Three structures hold 964 of the 1,065
  endpoints. The close queue (420) decides a release from the write buffers'
  query and shifts the queue in the same cycle. It needs a pipeline stage,
  the release decision registered, so that a line leaves one cycle later,
  after the filter decision. The write buffers (360) take the bank number,
  slot plus line modulo 8, from two full adders behind the slot queue. They
  need that sum computed one stage earlier, when the slot enters the slot
  queue. The drain's result words (184) hang on the rotation register through
  six buffers in a row. They need copies of ``capture_rotation`` placed by the
  bank columns, not a stage.
- **Registers and counters.** The 36-bit upper half of each counter adds its
  carry in one cycle, 17 levels of OR and AND cells. This needs a pipeline
  stage, a second carry register splitting the upper half.
- **Batcher.** The row tag of each closing line is the 36-bit sum of
  ``region_base_q`` and the line's metadata index, 26 levels, and the burst
  queue and bin tags follow from the bin choice. This needs a pipeline stage
  in the intake, the sum registered ahead of the tag. The batcher lies after
  the line closes, outside the 9-cycle limit.
- **Filter compare.** Five endpoints of the hit decision and its pending
  state, 12 to 14 levels, with two cells above 100 ps. The requirements fix
  the read, compare and bypass to one cycle. This needs placement and sizing,
  and whether that wins 72.5 ps is not known.
- **Stream table read and write.** The read data path to the lane 1 signature
  register is 24.5 ps short. The macro's clock arrives 64.7 ps after the
  capture register's (30.5 ps after the common clock path's pessimism), so this
  needs placement of the macro's clock, and the access itself fits. The table
  write data of lane 1 (15.2 ps short) carries three hold buffers of 157 ps,
  and the read enable of lane 0 is the grant path above. The coalescer bank
  address (2.4 ps short) needs only repair.

At 0.909 ns the same groups fall short by at most 47.7 ps, and 538 of the 759
endpoints are the ``wr_ready`` enables. Their input delay would then have to be
at most 502 ps, which a budget of 55% of the period (500 ps) just meets.

SRAM macros
-----------

All three macro kinds have flat tables in their Liberty files, 218 ps from
clock to read data for any slew and load, and 50 ps setup on every input. The
constraints derate the macros' cell delays by 10% late, which the setup
checks do not take.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Clock to output as timed, ps
     - Setup, ps
     - Share of 0.833 ns
     - Clock at the pins, ps
     - Worst read, worst input, ps
   * - ``fakeregfile_64x64``
     - 2
     - 239.8
     - 50.0
     - 28.8% and 6.0%
     - 296.8 to 299.2
     - +137.8, +143.1
   * - ``fakeregfile_128x64``
     - 8
     - 239.8
     - 50.0
     - 28.8% and 6.0%
     - 310.4 to 323.4
     - +193.2, +60.2
   * - ``fakeram_256x64``
     - 8
     - 239.8
     - 50.0
     - 28.8% and 6.0%
     - 281.7 to 293.2
     - +640.5, +164.6

With the 30 ps uncertainty a read takes 270 ps of the period before any
logic, 32% at 0.833 ns. No macro access fails for itself. The filter banks'
reads keep +26 ps at 0.833 ns, and the stream tables' worst read ends at the
coalescer gate's enable, which needs its own stage. The macros' minimum period
of 157 ps binds at neither grade.

Not analysed
------------

Only setup at SS in func mode was surveyed. Hold, the fast corner and shift
mode were not, and none of the changes above was tried, so what repair would
recover at a tighter target is unknown. The lane clocks and hclk were left out.
The lanes' capture budget counts from the pin edge and stays the same at any
period, but the lane-side FIFO paths would need their own survey at a faster
lane clock (``SURVEY_CLOCK=lane0_clk``). The macros have typical timing only,
so their SS figures are derated estimates. The port delays are those of 1.0,
and the grade's budgets are not set yet.
