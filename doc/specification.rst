Creek-MSE specification
=======================

Creek-MSE is the metadata spill engine of a temporal prefetcher. It sits in the
memory controller of a server processor and takes miss records from two
die-to-die lanes. It drops the records it has seen recently, packs each stream's
records into 64-byte lines and writes full lines to DRAM in 512-byte bursts that
stay inside one DRAM row. The chip carries six copies, one per memory
controller.

The block is built flat in ASAP7 at 1.0 GHz with 18 SRAM macros. The first
estimate of its size was about 48,000 placed standard cells. The planned size,
corrected after the first synthesis, is about 74,500 placed cells at
``NUM_ROW_BINS`` = 8, its lowest accepted value. The difference is the
buffering that the sustained rate needs: the coalescer's write buffers and
close queue, the batcher's bins and burst queue, and the egress line
registers. The top module is ``creek_mse``. Its sizing parameter is
``NUM_ROW_BINS`` (8 to 24), and throughput does not depend on it.
What is seen at the ports and registers is given in *Creek-MSE interface*. The
review of this plan and its findings are in *Creek-MSE design review*, and the two
protocol models in *Protocol models*.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Macros
   * - ``u_lane0``, ``u_lane1``
     - ``lane_ingress``
     - laneN_clk, mc_clk (ungated)
     - none
   * - ``u_stream0``, ``u_stream1``
     - ``stream_state``
     - gated mc_clk
     - one ``fakeregfile_64x64`` each
   * - ``u_filter``
     - ``dedup_filter``
     - gated mc_clk
     - eight ``fakeregfile_128x64``
   * - ``u_coal``
     - ``coalescer``
     - gated mc_clk
     - eight ``fakeram_256x64``
   * - ``u_batch``
     - ``row_batcher``
     - gated mc_clk
     - none
   * - ``u_egress``
     - ``egress``
     - gated mc_clk
     - none
   * - ``u_regs``
     - ``ctrl_regs``
     - hclk, gated mc_clk
     - none
   * - ``u_reset``
     - ``reset_block``
     - all four
     - none

Every macro sits behind a wrapper (``sram_rf_64x64``, ``sram_rf_128x64``,
``sram_sp_256x64``), and so does every clock gate (``clock_gate``) and
synchronizer (``sync_2ff``, ``reset_sync``). The kit ships no usable model of
the two register-file macros, so the project has its own models of all three
macros in ``model/macros``. They read synchronously, give the old data when a
row is read and written at one edge, and are timed by the kit's typical-only
Liberty (218 ps from clock to output, 50 ps setup and hold). Figures that rest
on these views are estimates.

Data path
---------

A record is 48 bits: bits 41 to 0 are the line address and bits 47 to 42 the
stream ID. Each lane passes through the same stages, and the lanes meet only at
the filter banks, the line allocator, the coalescer banks and the batcher.

Capture and FIFO
   The record and its valid are captured at the west pins by lane clock
   registers beside the pins, and written into a 16-entry asynchronous FIFO on
   the next lane edge. Each FIFO entry has its own clock gate. The mc_clk side
   reads one entry a cycle and returns one credit for every entry read.

Throttle
   At the FIFO read, a record can be dropped when the scheduler's occupancy is
   above the programmed level. The choice comes from a per-lane LFSR, so that
   it does not alias with streams sent round-robin. From release 1.1 the
   throttle also has a release level below the programmed one, and stays
   engaged until the occupancy falls to it. The rule is exact and is given in
   *Creek-MSE interface*.

Stream state
   The stream ID reads the lane's 64x64 stream table. An entry holds the
   stream's history, its open line, the fill count, an open flag and the
   metadata index of the open line. The history is the fold of the stream's
   previous line address, so a repeated sequence repeats its signatures. Every
   record that passes the throttle changes it, hit or miss, so the next
   signature never waits for a filter result.

Signature and filter
   A 32-bit signature (CRC-32 of the stream ID, the line address and the
   history) is registered. Three bits choose the filter bank and seven the row.
   Each row holds two signatures. Both lanes reach all eight banks through a
   2x8 crossbar. In the cycle after the signature register, the bank bits are
   arbitrated and the winner's row goes to the macro. When both lanes want one
   bank, one waits a cycle and the bank's priority passes to the other lane.
   In the next cycle the bank's data and the bypass are compared and the hit
   decision is registered. A hit drops the record. A miss writes the row back
   with the new signature in front. Each bank keeps the row images of its last
   two writes, and on a row match the newest image replaces the array data, so
   that no pending insert is lost. A record is evaluated once.

Slot allocation and stream write
   A surviving record takes the next slot of its stream's open line. A stream
   without an open line first takes a free line from the 256-line free map,
   which serves both lanes in one cycle. The new line takes its metadata index
   from a counter, so lines opened together share DRAM rows. The stream entry
   is written once per record, at this stage, with the new history and line
   state. Every younger record of the same stream still in flight takes its
   entry from this write.

Coalescer
   A slot is 64 bits: the record and a valid bit under seven SEC-DED check
   bits. Slot s of line L goes to bank (s + L) mod 8 at row L, so a lane that
   sends to many streams at equal fill counts spreads its writes over all
   banks. Each bank has a write buffer of four entries. A drain read takes all
   eight banks for one cycle, and it waits while any buffer is full. A line
   goes to the batcher only when none of its writes is left in a buffer.

Row batcher
   A closed line carries its line number, metadata index and fill count. It is
   binned by the DRAM row (2 KB, 32 lines) of its metadata address. A bin holds
   a row tag and up to eight lines, and a full bin moves at once to a burst
   queue of 16 bursts. The rules for short bursts keep the line pool from
   running dry at every bin count from 8 to 24.

Drain and egress
   A line is read only when the egress has room for both of its beats. The
   512 bits are registered beside the banks, rotated back by L, corrected and
   re-encoded, and every slot at or above the fill count is cleared to zero.
   The line returns to the free map after its read, and leaves as two 256-bit
   beats with its command.

Flush
   A register write starts a flush. FIFO reads stop, the lane pipelines and
   write buffers empty, every open line is closed as a partial line, every bin
   leaves, and reads resume once all of it has left the write port.

Pipeline and latency
--------------------

The stages from the lane pin to the filter decision are below. The lane clock
and mc_clk have an unknown phase, so the first synchronizer stage captures the
write pointer between 0.2 and 1.2 mc_clk cycles after the FIFO write.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Cycles from the pin, at most
   * - lane E0
     - record captured at the pins
     - 0
   * - lane E0 + 1
     - FIFO entry and Gray write pointer written
     - 1.0
   * - mc
     - first synchronizer stage
     - 2.2
   * - mc + 1
     - second synchronizer stage, FIFO not empty
     - 3.2
   * - mc + 2 (S0)
     - FIFO read register, throttle decision, credit registered
     - 4.2
   * - S1
     - stream table address taken by the macro
     - 5.2
   * - S2
     - history forwarding, hash, signature register
     - 6.2
   * - S3
     - arbitration, filter row address taken by the macro
     - 7.2
   * - S4
     - compare, bypass, hit decision registered
     - 8.2
   * - S5
     - slot allocation, stream write, slot write request
     - 9.2

The decision is registered at most 8.2 mc_clk cycles after the pin, within the
limit of 9 cycles that sizes the prefetcher's per-lane credit pool. No stage
may be added ahead of the decision. An RTL assertion holds the four cycles from
S0 to the decision for every record that was not held by bank contention, and
the testbench measures the pin-to-credit part.

Credit return time
   The credit pulse is registered with S0, at most 4.2 cycles after the
   record's pin edge. With 16 credits a lane sustains one record a cycle only if the
   whole loop closes within 16 cycles, so the sender must be sending again
   within 10 cycles of seeing a credit. The testbench's lane senders do so
   within 3.

Sustained rate
   Two records a cycle fill a line every four cycles, so each coalescer bank
   averages one write and one drain read every four cycles, and the write
   port, at one line per two cycles, runs at half of its capacity.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Contents
   * - ``mc_clk``
     - 1.0 ns
     - 10 ns
     - everything but the items below
   * - ``lane0_clk``, ``lane1_clk``
     - 1.0 ns
     - 10 ns
     - pin capture registers, FIFO write side
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - AHB-Lite subordinate, register file

The four clocks are asynchronous to each other. Signals cross only at these
places: FIFO Gray pointers through two-stage synchronizers, FIFO words
qualified by them, register writes from hclk to mc_clk by a request and
acknowledge handshake with held data, counter snapshots from mc_clk to hclk by
the same kind of handshake, and the resets.

The register values that cross to mc_clk have no reset. A flag for each
register, cleared by ``hresetn``, marks it as written since, and an unwritten
register reads its reset value. The events and flags that a request carries
are kept at the edge where the request rises in flops without reset, so the
mc side samples steady values even when ``hresetn`` cuts the request. A
region register loads its mc-side copy only when it is marked as written.

Each clock has its own reset, asserted asynchronously at the pin and released
through a synchronizer in its own domain. Two ungated flops follow each
synchronizer, and every synchronous reset and clock-gate enable is taken from
them, so an asynchronous assertion never reaches synchronous logic directly.
After ``mc_rst_n`` the filter and stream tables are cleared by a sweep of 128
cycles, during which FIFO reads wait and the swept units' gates stay open.
What each reset clears and its minimum length are in *Creek-MSE interface*.

In ``shift``, ``scan_en`` and ``test_mode`` are 1 and every clock runs at
100 MHz. There are eight scan chains, and none mixes clocks: chains 0 to 4 on
mc_clk, 5 on lane0_clk, 6 on lane1_clk and 7 on hclk. Flops are mapped
without scan, swapped for scan flops after the floorplan and stitched by
location after the first global placement. No chain ends on a synchronizer's
first stage.

Clock measures
   The mc_clk insertion is the latest late arrival over every mc_clk sink at
   the slow corner, counted from the ``mc_clk`` pin. The mc_clk skew is the
   spread of clock arrival over the same sinks at the slow corner, taken
   twice and the larger kept: once over the late arrivals and once over the
   early arrivals. The sinks are every register clock pin on mc_clk and every
   SRAM clock pin (the clock gates' own pins are not sinks). Both arrivals
   include the 5% on-chip-variation derate of the constraints, so each spread
   is the imbalance of the tree as timing sees it. The skew does not compare a
   late arrival with an early one, because that difference is mostly the
   derate applied twice to the trunk that every sink shares, which the setup
   and hold analysis already counts and removes again by common-path credit.
   The lane figures are measured the same way over each lane's 49 capture
   registers. ``scripts/clock_report.tcl`` (``make reports``) measures them,
   and the figures that other measures give are kept as notes in the
   project's README.

Clock gating and idle power
---------------------------

Idle means the lanes are quiet, their forwarded clocks run and nothing is left
to drain. Idle standard-cell power must be at most 15% of the sustained
figure, so mc_clk is gated near its root. One balanced trunk runs from the
``mc_clk`` pin to a tap for each unit, and each unit's clock gate sits at its
tap, so every gated branch sees the same trunk and gate delay. The FIFO read
side (read pointer, read register, throttle LFSR) stays on the ungated clock
with the synchronizers. The later units' gates are enabled from the last
synchronizer stage or from their own state, so no synchronizer's first stage
feeds anything but its second. Each FIFO entry has its own gate on the lane
side.

Each gate's enable is forced on while its domain is in reset, and
``test_mode`` drives the gates' test enable, so a synchronous reset reaches
every gated flop. An assertion checks that every mc_clk gate is open
throughout reset. The FIFO entry gates are the one exception: during a lane
reset they open only once the mc side has stopped reading, because the entries
hold no state that a reset must clear and opening them earlier would let the
capture register overwrite an entry that is still being read.

Every gate closes in idle, so in idle no gated flop is clocked. A gated
clock passes the edge that follows a cycle with its enable high, and each
gate's last edge comes within the cycles that the table gives after its unit's
last work. Bins that hold lines keep the batcher's gate open only while an
early move is wanted (a flush, or fewer than 32 free lines). Each register
write opens the register gate for one edge, and a counter keeps it open while
an increment or a carry out of its low twelve bits waits.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable term
     - Closes in idle
     - Last gated edge
   * - ``u_lane0`` and ``u_lane1``, ``g_entry[i].u_cg_entry`` (16 each)
     - a write to entry i, or lane reset once reads have stopped
     - yes
     - 1 lane cycle after the lane edge that captures the record for entry i
   * - ``u_cg_stream0``, ``u_cg_stream1``
     - stream pipeline or FIFO read side busy, close step of a flush, sweep,
       mc reset
     - yes
     - 1 cycle after the close step of the flush ends, so before
       ``flush_busy`` falls
   * - ``u_cg_filter``
     - signature, look-up, decision or table write in flight, sweep, mc reset
     - yes
     - 5 cycles after the last credit
   * - ``u_cg_coal``
     - line, slot, close or drain work, ECC injection, mc reset
     - yes
     - before the last write beat, once the last line has passed to the egress
   * - ``u_cg_batch``
     - lines arriving, bursts queued or leaving, bins held while an early
       drain is wanted, mc reset
     - yes
     - before the last write beat, once the last burst has passed to the drain
   * - ``u_cg_egress``
     - lines held or arriving, the line count pulse, mc reset
     - yes
     - 1 cycle after the last write beat
   * - ``u_cg_regs``
     - register transfer on the mc side, count pulse, waiting increment or
       carry, mc reset
     - yes
     - 3 cycles after the last write beat, 7 after the last credit (a filter
       drop is counted four cycles after its credit), 7 after the address
       phase of the last register write

Cycles are mc_clk cycles except for the FIFO entry gates, and each is counted
from the edge at which the port shows the event.
The idle run of the gate testbench checks every row.

Each lane's capture registers have their own clock net from the lane clock
pin, apart from the FIFO gates and not balanced with them, at about 60 to
70 ps of insertion. Their data pins are delayed to arrive about 20 ps before
the clock, and the capture-to-FIFO paths get hold buffers.

Clock insertion budget
   The mc_clk limit is 350 ps from the pin. The trunk to the farthest tap is
   about 150 um of M5 and above with three LVT buffers (about 120 ps at SS),
   the clock gate adds about 60 ps, and a leaf tree of two or three levels
   about 120 ps, which leaves about 50 ps of margin. The skew limit of 80 ps
   is met by balancing the taps, since every branch crosses one gate.

Floorplan
---------

The outline was frozen with the RTL and is fixed in the flow settings. Data
flows from west to east. At the freeze the synthesized netlist held 9,700 um2
of standard cells, and the macros take 8,333 um2 (eight 256x64 at 702 um2,
eight 128x64 at 281 um2 and two 64x64 at 234 um2). Cells and macros fill 53%
of the core, which is 1.3 times as tall as it is wide:

.. list-table::
   :header-rows: 1

   * - Step
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Cells and macros
     -
     -
     - 18,033
   * - Core at 53%
     - 161.78
     - 210.31
     - 34,025
   * - Core on the grid
     - 162.00
     - 210.60
     - 34,117
   * - Die, 2.16 um margin
     - 166.32
     - 214.92
     - 35,745

The core width is rounded up to a whole 0.432 um, which is a multiple of both
the site width and the M5 track pitch, and the height to a whole pair of
0.27 um rows, so that the rails at top and bottom match. That leaves the
netlist at 52.9% starting utilization. The die area must not exceed
35,800 um2. The floorplan check fails when the die or core differs from the
fixed settings, when the die area exceeds that limit, when the aspect ratio is
off by more than the grid rounding (0.007), or when the netlist's starting
utilization is more than 1.5 points from 53%. 1.5 points is about 510 um2, 5%
of the cells at the freeze, and a netlist that has moved further needs the
outline derived again.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - Lane 0
     - north-west, at the lane 0 pins
     - capture registers, FIFO, stream-state macro facing east
   * - Lane 1
     - south-west, at the lane 1 pins
     - the same for lane 1
   * - Filter
     - centre
     - two columns of four banks, pins facing a shared channel that holds the
       crossbar, compares and bypass
   * - Coalescer
     - east of the filter
     - two columns of four banks, pins facing a shared channel that holds the
       write buffers, drain registers and SEC-DED decoders
   * - Egress
     - strip along the east edge
     - beat and command registers, burst sequencer
   * - Control
     - south centre
     - AHB-Lite subordinate, registers, mc_clk and hclk entry
   * - Batcher
     - south-east
     - bins and burst queue, next to the egress

A filter column is four banks of 33.6 um, 134 um tall, and is centred in the
core. A coalescer column is four banks of 42 um, 168 um tall, and sits against
the north edge, which leaves a band of 42 um below it for the batcher. Macro
pins sit on one edge on M4, so each macro is placed and oriented by query to
face the logic it talks to. The 512-bit drain read is registered beside the banks before it crosses to
the east edge on M5 to M7: in the routed layouts of 1.0 and 1.1 all 448 of the drain's capture registers
(``u_coal.u_drain.capture_word``) lie west of the eastern coalescer column, and no net from a bank's read
pins crosses it (``make drain-crossing``). The grade places them otherwise (section *Floorplan and power grid
at the grade*). Rows in gaps narrower than 14 um between macros get
no taps, so such gaps carry placement blockages.

The write port's pins are held to 70.5 to 100.5 um up the east edge, level
with the egress registers, with ``wr_ready`` and ``wr_valid`` in the middle of
the data bits. ``wr_ready`` arrives 550 ps into the cycle and enables about
560 of those registers, so its pin must sit among them rather than at one end
of the strip.

Power grid and IR drop
----------------------

Signals route on M1 to M7. M8 and M9 carry only power. The grid has M1 and M2
rails, vertical M5 and horizontal M6 straps, vertical M7 straps that join M6
to M8 (denser over the macro columns, about a tenth of the M7 tracks), and a
horizontal M8 and vertical M9 mesh fed at its M9 pins. Each macro's M4 supply
pins are strapped from M5.

Static IR drop must stay within 2.5% on each rail, counting 2.0 mW for each
256x64, 2.5 mW for each 128x64 and 1.5 mW for each 64x64 macro, 39 mW in all.
At the typical corner (0.7 V) the limit is 17.5 mV. A filter column draws
10 mW from its macros alone in 8.4 by 134 um, about 14 mA, so the M7 straps
over the columns are denser than elsewhere. The block is flat, so the whole
2.5% is its own; a parent that feeds it must keep its own drop apart.

Verification
------------

The reference model (``model/creek_mse_model.sv``) and the testbench are
written from this specification and *Creek-MSE interface*. The testbench runs a
sustained workload that prints ``FIGURE records_per_kcycle N`` (records
accepted per 1,000 mc_clk cycles over a steady window of at least 10,000
cycles, both lanes sending round-robin over 64 and over 8 streams, the two
records of each cycle in different filter banks, ``wr_ready`` high). The
sign-off goal is at least 1,995. Other runs cover idle, contention, throttle,
flush, ECC injection, line-pool pressure, AHB accesses and the resets, as
listed in the testbench's own page.

Release 1.1
-----------

Release 1.1 adds the throttle's release level (``THROTTLE.hysteresis``, see
*Creek-MSE interface*, section *Throttle*). It is made as a functional ECO on the
routed database of release 1.0. The 1.0 RTL, scripts and layout stay as they
are, and the change is kept as patches in ``eco/`` that ``make`` applies to a
copy of the sources in ``build/eco/src``.

The change touches three places.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - New flops
   * - ``u_regs.u_ahb`` (hclk)
     - ``throttle_hysteresis_q``, written and read with ``THROTTLE``
     - 7
   * - ``u_regs.u_mc_regs`` (gated mc_clk of the registers, and mc_clk)
     - ``throttle_release_q``, the release level, loaded by the same transfer
       as the level and worked out from the hclk side's level and hysteresis;
       the engaged state ``throttle_held_q`` on the ungated clock, cleared by
       the mc reset
     - 8
   * - ``u_lane0``, ``u_lane1``
     - the engaged decision from the lane's own registered occupancy, the
       shift, the level, the release level and the engaged state; lane 0's
       decision is the next engaged state
     - 0

The mc side holds the release level itself rather than a copy of the
hysteresis. A subtraction between the copies and the lanes' compare put a
ripple chain into the drop path, which missed the slow corner by 85 ps at
placement. The release level is worked out on the hclk side's values, which
the transfer holds steady, and lands at the same edge as the level, so the
behaviour is the same and the lanes compare with a register as in 1.0. The
subtraction lies on the hclk to mc_clk crossing, whose 1,000 ps bound leaves
it about 230 ps.

The engaged state is one flop for both lanes. Each lane registers its own copy
of ``sched_occupancy`` from the same pin at the same edge without a reset, so
both lanes decide alike and no lane reset changes the decision.

The endpoints whose next state changes are the 15 new flops, ``rec_valid_q``
and ``drop_q`` of each lane, and the output ports ``hrdata[22:16]``, whose
read multiplexer is combinational. Nothing else changes function, so the ECO
rebuilds only the logic cones of these endpoints (listed in
``eco/endpoints.txt``) from the patched netlist and removes the 1.0 gates
that no longer drive anything. The cones of the patched netlist hold 273
cells. With the 15 flops and a few repair buffers, the ECO must add at most
300 cells, remove at most 80 gates, move no cell of 1.0 and reroute at most
700 nets. The sign-off configuration of the ECO holds it to these figures.

The ECO runs in two stages on the 1.0 database (``15_eco``).

``16_eco_patch``
   Copies the cones into the database, finding every register, port and
   buffer by name, and connects the endpoints. It sweeps the 1.0 gates left
   without loads, places each new cell at the centre of its driver and loads,
   and legalizes the new cells alone with every 1.0 cell locked. New flops are
   clocked from the leaf net of the nearest 1.0 flop on the same clock, and
   join the scan chain of that flop right after it. The repair then sizes the
   new cells and buffers the nets that the change joined, with every other
   cell and net held. Nets that gained or lost a pin lose their wires and are
   routed again globally.

``17_eco_route``
   Routes the unwired nets in detail, fills the gaps, extracts the parasitics
   and writes the database, netlist, DEF and SPEF. ``make eco-gds`` streams
   the GDS.

The new flops are scan flops, as every other flop of 1.0 that is not a
synchronizer's first stage. The seven hclk flops join chain 7, which grows
from 91 to 98 flops. The eight mc_clk flops join the chain that passes
``u_regs``, chain 0, which grows from 2,708 to 2,716 flops. Every other chain
keeps its length. The chains still shift in inverted form at each flop, so
chain 7's output is no longer the inverse of its input, and chain 0's output
stays as it was.

The ECO has its own sign-off configuration
(``signoff/creek_mse_eco1.toml``) with the locked limits of 1.0, the
patched sources and the 1.0 layout as its frozen start. The directed cases of
the release level run in the testbench's ``throttle``, ``ahb``,
``reset_mc`` and ``reset_lane`` runs, as the testbench's own page lists.

1.2 GHz grade
-------------

The 1.2 GHz speed grade runs mc_clk and both lane clocks at 0.833 ns and
carries the function of release 1.1. Its sources are those of release 1.1,
the 1.0 RTL with the patches of ``eco/`` applied as ``make eco-source``
builds them, compiled with the define ``CREEK_MSE_G12``. The grade's changes
stand in the same RTL files, each under that define. Without it every file
reads as released, so releases 1.0 and 1.1 keep the netlists of their
release commits (run record *Release netlists beside the 1.2 GHz grade*).
The grade is laid out afresh from its own synthesis rather than as an ECO,
and it has its own sign-off configuration, ``creek_mse_g12``, with locked
limits.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

In ``func``, mc_clk, lane0_clk and lane1_clk run at 0.833 ns. hclk stays at
2.0 ns with the AHB budgets of 1.0, 900 ps on the inputs and 800 ps on the
outputs. Scan shift stays at 100 MHz on every clock, and the clock
uncertainty at 30 ps for setup and 8 ps for hold.

Each port budget on the faster clocks keeps its share of the period. The
grade's figure is that share of 833 ps, rounded to the nearest picosecond
(416.5 ps upward). The lane window is counted at the pins against the lane
clock pin, and the mc_clk budgets from the mean clock arrival at the
registers, as in 1.0.

.. list-table::
   :header-rows: 1

   * - Budget
     - 1.0
     - Share of the period
     - Grade
   * - Lane data and valid, valid before and after the lane clock edge at
       the pins
     - 110 ps
     - 11%
     - 92 ps
   * - ``laneN_credit`` output delay
     - 400 ps
     - 40%
     - 333 ps
   * - ``wr_valid``, ``wr_data``, ``wr_cmd`` output delay
     - 450 ps
     - 45%
     - 375 ps
   * - ``wr_ready`` input delay
     - 550 ps
     - 55%
     - 458 ps
   * - ``sched_occupancy`` input delay
     - 500 ps
     - 50%
     - 417 ps

The lane window gives the lane inputs a minimum input delay of 92 ps and a
maximum of 741 ps. The lane capture keeps its design point, with the data
arriving about 20 ps before the clock.

The targets in picoseconds and per cent do not change. mc_clk insertion
stays within 350 ps and its skew within 80 ps, lane capture insertion within
90 ps, its spread within 20 ps and data against clock within 40 ps. Idle
power stays within 15% of the sustained figure, the SLVT share within 25%
and the static IR drop within 2.5%, and signals route on M1 to M7. The
latency limits stay in cycles, at most 9 mc_clk cycles from the lane pin to
the filter decision and the filter read, compare and bypass in one cycle. The
sustained rate must be at least 1,995 records per 1,000 mc_clk cycles with
the lanes at the mc_clk rate.

The SRAM macros fit the period as they are, 240 ps from clock to read data as
timed and 50 ps of setup. Their clock pins are balanced with the registers
that launch into them, and hold repair on the paths into a macro stays on the
branch to its pin, so that the hold delay stays off the signature bits that
the filter banks share. The static IR drop counts the macros' power scaled
with the clock, 2.4 mW for each 256x64, 3.0 mW for each 128x64 and 1.8 mW for
each 64x64 macro, 46.8 mW in all. A filter column then draws 12 mW from its
macros, about 17 mA at 0.7 V.

Crossings
~~~~~~~~~

The crossings are those of section *Clocks, resets and modes*, with new
bounds on their data paths. In 1.0 every crossing into mc_clk was bounded at
one period, 1,000 ps. At the grade the Gray write pointers into mc_clk are
bounded at 400 ps. The FIFO words that the pointers qualify and the register
data that the hclk side holds for a transfer are bounded at one mc_clk
period, 833 ps, and the paths into hclk at one hclk period, 2,000 ps, as
before.

The pointer's bound comes from the latency limit. The filter decision
follows the lane pin by 8 cycles plus the pointer's crossing (next section),
so a bound of one period would reach the 9 cycles with nothing to spare, and
a pointer crossing of 940 ps, which the 1.0 bound allowed, would give 9.13
cycles (finding G3 of *Creek-MSE design review*). At 400 ps, 0.48 cycle, the
decision stays within 8.48 cycles. A FIFO word or a held register word is
taken at least two mc_clk cycles after it was written, once its pointer or
request has passed both synchronizer stages, so one period bounds it with a
cycle to spare.

Latency at the grade
~~~~~~~~~~~~~~~~~~~~

The lane clock and mc_clk still have an unknown phase, so the first
synchronizer stage captures the write pointer between d and 1 + d mc_clk
cycles after the FIFO write, where d is the pointer's crossing in cycles. The
constraints hold d within 0.48, so with the pointer at its bound the capture
comes between 0.48 and 1.48 cycles after the write. The table gives each stage
at most, as the table of section *Pipeline and latency* does for 1.0, with the
pointer at its bound. A lane cycle equals an mc_clk cycle at the grade.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Cycles from the pin, at most
   * - lane E0
     - record captured at the pins
     - 0
   * - lane E0 + 1
     - FIFO entry and Gray write pointer written
     - 1.0
   * - mc
     - first synchronizer stage
     - 2.48
   * - mc + 1
     - second synchronizer stage, FIFO not empty
     - 3.48
   * - mc + 2 (S0)
     - FIFO read register, throttle decision, credit registered
     - 4.48
   * - S1
     - stream table address taken by the macro
     - 5.48
   * - S2
     - history forwarding, hash, signature register
     - 6.48
   * - S3
     - arbitration, filter row address taken by the macro
     - 7.48
   * - S4
     - compare, bypass, hit decision registered
     - 8.48
   * - S5
     - slot allocation, stream write, slot write request
     - 9.48

The decision is registered at most 8.48 mc_clk cycles after the pin, within
the limit of 9, and no cycle is added ahead of it. The S2 skid register
(below) takes a record only while the record ahead of it at S2 waits for its
grant, so only a held record enters it, and the table, like 1.0's, leaves
held records out.
The credit pulse is registered with S0, at most 4.48 cycles after the pin, and
the sender's rule of section *Pipeline and latency* still closes the credit
loop within 16 cycles.

A project script gives the worst lane pin to decision latency of a routed
layout in cycles, taking each routed pointer delay in place of the bound. Its
figure for the grade's first full layout is in the run record *First full
pass of the 1.2 GHz grade*. In simulation the RTL assertion of four cycles
from S0 to the decision is kept at the grade, and a checker bound into the
sign-off testbench checks every record of the workload against the limit at
the grade's clocks (``tests/unit/stream_state_latency.sh``).

Retimed units
~~~~~~~~~~~~~

The grade adds or moves registers in the places below and changes nothing
else. A unit keeps its function, and what it shows at its ports changes only
as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Unit
     - Change
     - Seen at its ports and registers
   * - Close queue (``u_coal.u_closes``)
     - The release decision is a register, ``release_line``, which lets the
       head or the first two entries go. It is formed for the entries that
       will head the queue once the pending release has shifted out, picked
       by the registered release count, and it loads only when it is empty or
       the batcher can take lines.
     - A line leaves one cycle later than in 1.1 (next table). Two lines
       still leave together. The queue reports empty only with
       ``release_line`` clear.
   * - Slot queues (``u_coal.g_lane[*].u_queue``)
     - The bank, (slot + line) mod 8, is worked out as the slot enters the
       queue and travels with it, as ``head_bank`` in place of ``head_num``.
     - None. Slots reach the same banks in the same cycles.
   * - Drain (``u_coal.u_drain``)
     - ``capture_rotation`` is kept twice, a copy beside each bank column.
       Copy 0 serves banks 0 to 3 and result words 0 to 3, copy 1 banks 4 to
       7 and words 4 to 7.
     - None. The copies always hold the same value.
   * - Coalescer clock gate (``u_cg_coal``)
     - The enable is registered a cycle ahead (section *Clock gating at the
       grade*).
     - The gate opens earlier and closes a cycle later.
   * - Stream state (``u_stream0``, ``u_stream1``)
     - A skid register at S2 (``s2_skid_valid``, ``s2_skid_record``,
       ``s2_skid_signature``, ``s2_skid_line_state``, 117 flops a lane). A
       record that leaves S1 while the S2 record waits for its grant or for
       room in the queue of granted records goes into the skid, which refills
       S2 at the grant. S1 moves only while the skid is empty, so the stall
       into S1, the stream table's read and ``rec_ready`` come from
       registers.
     - Every record is presented, granted, decided and written in the same
       cycle as in 1.1. While S2 waits, a lane holds one more record, five
       behind the FIFO instead of four, so a FIFO read and its credit can come
       earlier than in 1.1, never later.
   * - Egress (``u_egress``)
     - Each register's next state is formed twice from registers and the
       drain's outputs, once for a beat that moves and once for a beat held
       back, and ``wr_ready`` selects between them at the register.
       ``wr_ready`` is not registered. The egress clock branch is held at the
       mean arrival of mc_clk, from which the ``wr_ready`` budget counts.
     - None. ``wr_valid``, ``wr_data`` and ``wr_cmd`` are those of 1.1 in
       every cycle.
   * - Counters (``u_regs.u_counters``)
     - The upper 36 bits are split into bits 31 to 12 and bits 47 to 32, with
       a second carry register (``carry_upper_q``) between them. The
       snapshot is copied in three parts.
     - The snapshot holds the value of 1.1 (below). Inside the counter a
       count reaches bits 47 to 32 one cycle later.
   * - Batcher intake (``u_batch.u_intake``)
     - An intake-sum stage (``sum_valid_q``, ``sum_tag_q``, ``sum_word_q``)
       registers each line's metadata index plus the base's bits 23 to 0,
       with the carry, ahead of the pair register, which adds the carry into
       bits 35 to 24.
     - A line reaches the tag compare one cycle later. The batcher still
       takes one pair a cycle, lane 0's line first.
   * - Burst queue (``u_batch``)
     - The records of leaving bins are registered and written into the queue
       one edge later. The queue's room and the spare buffers at the next
       tail come from registers, and the head burst's buffer is decoded one
       edge earlier (``head_select_q``).
     - A burst reaches the drain one cycle later.
   * - Flush sequencer (``u_regs.u_flush``)
     - The next step is formed for an idle and for a busy coalescer, and
       ``coal_idle`` selects between them.
     - None in itself (*Flush* below).

A line whose close is taken at edge E with all its writes in the banks, into
an empty batcher, moves as the table gives. A line that still has a write
buffered leaves the close queue two edges after that write leaves its
buffer, where 1.1 takes one. A burst is formed at edge P when its bin leaves,
at the line that fills the bin or by a move of the oldest bin.

.. list-table::
   :header-rows: 1

   * - Step
     - 1.1
     - Grade
   * - release registered
     -
     - E + 1
   * - line offered to the batcher (``line_valid``)
     - E + 1
     - E + 2
   * - line taken into the batcher's entry buffer, at the earliest
     - E + 2
     - E + 3
   * - intake sum registered
     -
     - E + 4
   * - pair registered for the tag compare
     - E + 3
     - E + 5
   * - placement registered
     - E + 4
     - E + 6
   * - bins updated, queue tail moved (P for a burst)
     - E + 5
     - E + 7
   * - burst record written into its queue slot
     - P
     - P + 1
   * - burst shown to the drain
     - P + 1
     - P + 2
   * - drain request (``drain_valid``)
     - P + 3
     - P + 4

So a line that nothing holds reaches the drain request, and the write port,
three cycles later than in 1.1, one in the close queue and two in the batcher.

Counter snapshots
   A counter read returns the snapshot, which holds the same value as in
   1.1. With A the mc_clk edge that applies the ``SNAPSHOT`` transfer, each
   counter's snapshot is the sum of every increment that its input register
   took at edge A-2 or earlier, with all of their carries, and of nothing
   taken at A-1 or later. A carry that is still on its way to bits 31 to 12
   or to bits 47 to 32 at A is therefore included, and no carry of a later
   increment is. Bits 11 to 0 are copied at A, bits 31 to 12 at A+1 and bits
   47 to 32 at A+2, each as a plain copy taken after every carry of the count
   has reached it and before a later one can. All eight counters are copied
   at the same edges and agree with each other. The copy is complete 1.67 ns
   after A. The acknowledge that lets the ``SNAPSHOT`` write end leaves at A
   and needs two hclk edges, at least 2.0 ns, to cross, so a read after that
   write always returns the whole snapshot.

Flush
   A flush ends at the edge after the batcher's bins, the coalescer and the
   egress all report empty, as in 1.1, and these reports cover the added
   registers. The coalescer is empty only with the close queue's release
   register clear, and the batcher's bins only with the intake-sum stage
   empty and no burst record waiting for its queue slot. So every line
   that a flush closed has left the write port when ``STATUS.flush_busy``
   falls. A flush that closes lines ends about a cycle later than in 1.1,
   and one that finds nothing open takes as long.

Clock gating at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The coalescer's gate sits at its trunk tap, about 200 ps ahead of its
registers, so its enable is formed a cycle ahead. A register on the ungated
mc_clk, ``coal_gate_q``, is set after every cycle of coalescer work and after
every cycle in which work is on its way to the coalescer, that is a record in
either stream pipeline, a busy batcher, or the close step of a flush while a
line is open (``lines_open``, from a count of the lines granted less those
closed). Each of these comes at least a cycle before its work reaches the
coalescer, so the gate is open in every cycle of coalescer work, which an RTL
assertion checks. The ECC injection request is a register of its own and still
opens the gate in its own cycle, and mc reset forces the enable on after the
register, so the gate is open throughout reset. The gate opens three cycles
ahead of the first slot or allocation request after idle, where 1.0 opens it
with the request, and its last edge comes a cycle later than in 1.0.

The counters' added registers keep the register gate open for two more edges
after a snapshot, which copy bits 31 to 12 and bits 47 to 32, and for one more
while a carry into bits 47 to 32 waits. Both gates still close in idle. The
rows below take the place of the table's rows in section *Clock gating and
idle power* at the grade, and the other rows stand.

.. list-table::
   :header-rows: 1
   :widths: 12 10 42 36

   * - Gate
     - Build
     - Enable term
     - Last gated edge
   * - ``u_cg_coal``
     - 1.0, 1.1
     - line, slot, close or drain work, ECC injection, mc reset
     - before the last write beat, once the last line has passed to the
       egress
   * - ``u_cg_coal``
     - grade
     - ECC injection request, mc reset, and ``coal_gate_q``, which
       registers line, slot, close or drain work, a record in either stream
       pipeline, batcher work, the close step of a flush with a line open,
       or mc reset
     - before the last write beat, one cycle later than in 1.0
   * - ``u_cg_regs``
     - 1.0, 1.1
     - register transfer on the mc side, count pulse, waiting increment or
       carry, mc reset
     - 3 cycles after the last write beat, 7 after the last credit, 7 after
       the address phase of the last register write
   * - ``u_cg_regs``
     - grade
     - register transfer on the mc side, the two copy edges after a
       snapshot, count pulse, waiting increment, carry into bits 31 to 12 or
       into bits 47 to 32, mc reset
     - 3 cycles after the last write beat and 7 after the last credit, each
       one more when the last count carries into bits 47 to 32, and the edge
       that applies the last register transfer, two edges later when it takes
       a snapshot

hclk keeps its 2.0 ns, so a limit counted from an AHB address phase takes more
mc_clk cycles at the grade. A register write that finds no transfer in flight
is applied about 4 ns plus three mc_clk cycles after its address phase, which
is the 7 cycles of the 1.0 row and about 8 at the grade.

Filter compare
~~~~~~~~~~~~~~

The filter's read, compare and bypass stay in one cycle, and the compare is
that of 1.1, without an early bypass match. Synthesis of the filter alone at
0.833 ns leaves the compare 107.6 ps of slack. On the routed 1.0 layout, timed
with the grade's constraints, its worst endpoint is 86.3 ps short, and an
upsizing of 171 cells there, not legalized, turned that into 23.1 ps of slack.
Sizing and placement are therefore expected to close it. The early match would
add a second compare of the stored images a cycle ahead, and with it the
hazard of finding G2, which it can only avoid by also comparing against the
record in the compare stage in age order. Whether the compare closes is
settled on the grade's own layout.

Floorplan and power grid at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's outline was derived as in section *Floorplan* from the grade's own
synthesized netlist, 1.3 times as tall as it is wide at 53% starting
utilization, with the pin sides and regions of 1.0, and 1.0's die area limit
does not apply to it. From the frozen netlist's 10,086 um2 of cells and
8,333 um2 of macros, 53% asks for 34,754 um2 of core, 163.50 by 212.55 um;
each side rounded up on its own, the width to the core grid of 0.432 um and
the height to a pair of rows (0.54 um), gives a core of 163.728 by 212.760 um,
and the margin of 2.16 um a die of 168.048 by 217.080 um (36,480 um2, 52.9%
starting utilization). The outline was frozen with the grade's RTL: the flow
settings fix these figures and no longer derive them, and the grade's limits
hold its die area to at most 36,500 um2. The power grid adds straps over the filter and
coalescer columns and joins the rail stubs beside the macros from both ends,
aiming at a static drop of about 2.2% at the grade's power. It leaves the M5
to M7 tracks over the eastern coalescer column, which carry the drain's words
to the east edge, as they are.

The grade's timing-driven placement puts 437 of the drain's 448 capture
registers east of the eastern coalescer column, at the west side of the
egress strip, 9 west of it and 2 north or south of it. The banks' read data
then cross the column before they are registered: in the grade's routed
layout 734 nets cross the column's middle on M6, 435 of them from a bank's
read pins, against 633 and none in 1.0 (``make g12-drain-crossing``, run
record *Checks after release 2.1*).
The crossing holds within the M6 tracks that section *Routing over the
coalescer columns* counts, and the read paths meet timing at the grade, so the
registers were left where placement puts them.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

The grade is judged by its own sign-off configuration on its own layout. The
testbench runs are the twelve runs of 1.1, each with ``+hclk_period_ns=2.0``
added, because the testbench otherwise runs hclk at twice the mc_clk period,
and with the lanes at the mc_clk period, the testbench's default. The
simulator rounds each half period to 1 ps, so mc_clk runs at 0.834 ns in the
testbench. The workload's goal stays at 1,995 records per 1,000 mc_clk cycles,
locked. Lanes at 1.0 ns cannot reach it, since each lane sends at most one
record a lane cycle. The idle run of the gate testbench checks the grade's
gates on the grade's sources and clocks against the limits of the table in
section *Clock gating and idle power*.

The retimed units have benches of their own, each seen to fail on a bad
input. *Creek-MSE design review*, section *1.2 GHz grade*, names the findings
that they cover.

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
   * - ``tests/unit/coalescer_checks.sh``
     - close-queue cases, no released line with a buffered write, the
       coalescer gate open for its work
   * - ``tests/unit/egress_compare.sh``
     - the egress against its released structure, cycle for cycle at
       ``wr_valid``, ``wr_data`` and ``wr_cmd``
   * - ``tests/unit/ctrl_regs_tb.sv``
     - counter snapshots with carries pending, at a given mc_clk period
   * - ``tests/unit/row_batcher_tb.sv``
     - ``bins_empty`` against every line inside the batcher, flushes behind
       closing lines
   * - ``tests/unit/stream_state_tb.sv``,
       ``tests/unit/stream_state_timeline.sh``
     - history and line state of a record in the skid, every record in the
       same cycle on both structures
   * - ``tests/unit/stream_state_latency.sh``
     - lane pin to decision of every workload record against 9 cycles
   * - ``tests/unit/dedup_filter_repeat_tb.sv``
     - repeated-address streams and same-row pairs on both lanes

Compact derivative of the 1.2 GHz grade
---------------------------------------

The compact derivative is the 1.2 GHz grade in a smaller die. It keeps the
grade's frozen RTL (commit ``61838d0``, built with ``CREEK_MSE_G12``), its
clocks, modes, port budgets, constraints and sign-off testbench runs, and
every target of the grade except the outline. Its die must not exceed
32,000 um2 and is 1.3 times as tall as it is wide. The chip carries six
copies, so the derivative saves about 27,300 um2 per chip against the
grade's die. It has its own sign-off configuration,
``creek_mse_g12_compact``, whose locked limits are the grade's with a die
area goal of at most 32,000 um2. You build it with the ``compact-`` make
targets into ``build/g12_compact``, and the flow reads
``flow/settings_g12_compact.tcl`` after the grade's settings.

The derivative departs from the requirements' outline. The frozen netlist
cannot start at 53% in a die of 32,000 um2, so the derivative starts at
60.6%. Releases 1.0, 1.1 and 2.0 keep the 53% of section *Floorplan*.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's outline is derived from the die limit rather than from a
utilization. A die of 32,000 um2 with the 2.16 um margin holds a 1.3:1 core
of at most 153.07 by 198.99 um. The grids of section *Floorplan* then round
each side down, the width to a whole 0.432 um and the height to a whole row
pair of 0.54 um. The cells and macros are those of the frozen netlist
(section *Floorplan and power grid at the grade*).

.. list-table::
   :header-rows: 1

   * - Step
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Cells and macros
     -
     -
     - 18,419
   * - Largest 1.3:1 core in 32,000 um2 of die
     - 153.07
     - 198.99
     - 30,460
   * - Core on the grids (354 x 0.432 um, 368 x 0.54 um)
     - 152.928
     - 198.720
     - 30,390
   * - Die, 2.16 um margin
     - 157.248
     - 203.040
     - 31,928

The core is 1.299 times as tall as it is wide, and the cells and macros fill
60.6% of it (60.5% of the largest core before rounding). No outline on the
grids has a larger core within the die limit and the aspect tolerance of the
floorplan check, one grid step on each side, 0.0072 at this width. At the
next width step, 153.360 um, 368 row pairs give a die of 32,015 um2 and 367
pairs an aspect of 1.292. At 152.928 um, 369 row pairs give a die of
32,013 um2.

At 53% the frozen netlist needs 34,753 um2 of core, 163.50 by 212.55 um, in
a die of 36,396 um2. To start at 53% in the largest core that 32,000 um2
allows, the cells would have to fall to 7,811 um2, so 2,275 um2 (22.6%)
would have to leave the frozen RTL. The cells beyond the block's first
estimate are the buffering that the sustained rate needs, so the derivative
keeps the netlist and starts higher.

The floorplan check (``scripts/check_floorplan.tcl`` with
``FLOW_GRADE=g12_compact``, ``make compact-check-floorplan``, a step of
``make ci``) holds the derivative to its own die and core, to the aspect of
1.3 within the tolerance above, to a starting utilization of 60.6% within
1.5 points (about 456 um2, 4.5% of the cells) and to the die area goal of
its own limits. ``make compact-check-floorplan-demo`` shows the check
failing on three bad outlines, an aspect of 1.5, the utilization held to
53% and a die 170 um wide.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data flows from west to east, and the pins stay on the grade's sides. The
lanes and their credits are on the west edge, the write port on the east
edge in the window of section *Floorplan*, the AHB-Lite port and the
scheduler occupancy on the south edge, and the scan ports on the north edge.
The macro plan is the grade's with the same orientations. The stream tables
sit in the north-west and south-west corners with their pins facing east.
The filter banks (8.36 by 33.6 um) stand in two columns of four, centred
in height, with their pins facing a common channel. The coalescer banks
(16.72 by 42.0 um) stand in two columns of four directly east of the filter,
stacked with 0.192 um gaps against the north edge, with their pins facing a
channel of their own.

The derivative's core is 10.8 um narrower and 14.04 um shorter than the
grade's. The grade's settings would leave an egress strip of 28.64 um, on
which the placed ``wr_ready`` paths miss (run record *Placement of the
compact derivative*). The derivative therefore gives up 3 um west of the
filter and 2 um of the coalescer channel, and the egress strip keeps
33.68 um. The table gives the spans from west to east with the grid steps of
the macro origins, and the settings of the grade and the derivative.

.. list-table::
   :header-rows: 1

   * - Span
     - Grade (um)
     - Derivative (um)
   * - Core's west edge to the filter columns (``lane_strip`` 20.0 and
       18.0, ``filter_x`` 34.0 and 31.0)
     - 34.03
     - 31.01
   * - Filter columns and their channel (``filter_channel`` 18.0)
     - 34.80
     - 34.80
   * - Coalescer columns and their channel (``coal_channel`` 22.0 and 20.0)
     - 55.46
     - 53.44
   * - Egress strip
     - 39.44
     - 33.68
   * - Core width
     - 163.73
     - 152.93

The coalescer columns are 168.58 um tall, so the batcher band below them
takes the whole loss of height and falls from 44.16 to 30.10 um. The filter
channel stays at 18.0 um. Rows shorter than 14 um get no taps, and the
columns' halos take 2 um on each side, so 18 um is the narrowest gap that
keeps tapped rows. The floorplan stage blocks a narrower gap whole. The
coalescer channel of 20.0 um leaves rows of 16 um.

Both lanes' crossbars reach the filter banks from the west. The coalescer
banks' 512 read bits leave their pins in the coalescer channel and cross the
eastern coalescer column to the drain's capture registers, which placement
puts at the west side of the egress strip, as in the grade's layout (440 of
448 in the derivative's routed layout). The
batcher lies between the coalescer's close output and the egress, in the
south band and the south part of the egress strip.

The table gives the rows left for cells, measured in the DEF files of the
layouts of run record *Placement of the compact derivative*. Rows are cut
under the macros and their 2 um halos. The blockages in narrow gaps are
slivers between stacked banks inside the halos and take no rows.

.. list-table::
   :header-rows: 1

   * - Density in the rows, without fill
     - Grade
     - Derivative
   * - Rows left for cells
     - 24,083 um2
     - 19,658 um2
   * - Synthesized cells at the floorplan
     - 41.9%
     - 51.3%
   * - Cells and taps after the scan swap
     - 47.5%
     - 58.1%
   * - Cells and taps after the flow (``15_eco``)
     - 51.2%
     - 62.8%
   * - Core filled by cells, taps and macros after the flow
     - 59.3%
     - 68.0%

Routing over the coalescer columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over a macro only M5 to M7 are free for signals, because the macros block M1
to M4 and M8 and M9 carry power. M5 and M7 run north to south, so only M6
carries a signal east to west across a column. The eastern coalescer column
is 168.58 um tall, which is 2,634 tracks at the M6 pitch of 0.064 um. The
grid's M6 straps (0.288 um wide, in VDD and VSS pairs 0.384 um apart every
5.4 um) cover 380 of them, about 12 a pair, and leave 2,254. The drain's 512
bits and the other nets that cross need about a third of them. In the
derivative's routed layout 696 nets cross the column's middle on M6, 439 of
them bank read data to the drain, against 734 and 435 in the grade's layout
(``make compact-drain-crossing`` and ``make g12-drain-crossing``).

Taps, pins and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Taps go in every row at the flow's tap distance of 25 um, the platform's own
figure. An open row has a tap every 50 um, the next row has them offset by
25 um, and every row segment has a tap at each end as its end cap. After the
tap stage of the derivative's layout no site in an open row lies more than
24.9 um from a tap in its row, or 12.5 um from one in its row or the next, as
in the grade. The batcher band keeps 28.10 um of rows below the coalescer
columns' halo, and its rows run the core's width, so its reach is that of an
open row. The rows of the 18 um filter channel are 14.0 um long and those of
the 20 um coalescer channel 16.0 um, so no site there lies more than 6.9 and
7.9 um from a tap.

The edges take the pins with room to spare. At the M4 and M5 pitch of
0.048 um each lane's 52 pins need 2.5 um of their 93.5 um half of the west
edge, the 97 south pins 4.7 um of 71.6 um in three windows, and the write
port's 298 pins 14.3 um. The pin placer leaves a free track between pins, so
the write port takes 28.5 um of its 30 um window.

The power grid keeps the grade's pitches and straps, and the static IR drop
counts the grade's macro power (section *Clocks and budgets*). The cells draw
the same current as in the grade from rows 1.225 times as dense. The grade's
sign-off drop, 1.42% on VDD and 1.77% on VSS (run record *First full pass of
the 1.2 GHz grade*), scaled whole by that ratio gives 1.74% and 2.17%
against the limit of 2.5%. The macros' share does not scale and the grade's
worst nodes are at the stream tables, so these are upper estimates. They
rest on typical-only SRAM models, and the derivative's sign-off run measures
the drop.

Spare cells (release 2.2)
-------------------------

Release 2.2 is the compact derivative with spare cells in the base layers, so
that a fix found after tape-out can be made in metal alone. Everything else
is release 2.1: the same frozen netlist, outline, macro plan, pins, power
grid, constraints and locked limits, including the die area goal of at most
32,000 um2. Its sign-off configuration is ``creek_mse_g12_spares``. You build
it with the ``spares-`` make targets into ``build/g12_spares``, and the flow
reads ``flow/settings_g12_spares.tcl`` after the derivative's settings. The
spare stage, ``flow/spares.tcl``, writes ``7_1_spares`` between the scan
stitch and detailed placement, and detailed placement starts from it.

The spares are physical cells. They are not in the RTL or the synthesized
netlist, so the testbench, equivalence and the sign-off command's netlist
checks see no new function. The routed netlist lists them, with every input
tied and every output open.

Island contents
~~~~~~~~~~~~~~~

The spares stand in islands of 24 cells. Each island holds two of every
common gate, so that a change of a few gates can be bound within one island,
and one each of the less common ones. Every master is the kit's LVT flavour,
because a late fix most often sits on a path that is already tight.

.. list-table::
   :header-rows: 1

   * - Master
     - Count
     - Inputs tied
     - Use in a change
   * - ``INVx2``
     - 2
     - low
     - polarity, and a mux with an AOI22
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - low, high
     - general logic
   * - ``AND2x2``, ``OR2x2``
     - 2 each
     - low, high
     - enables and qualifiers without an inversion
   * - ``XOR2x2``, ``XNOR2x2``
     - 2, 1
     - low
     - check bits, parity and comparisons
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - low, high
     - and-or terms in one stage
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - low, high
     - a 2:1 select with an inverter
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - low, high
     - three-input terms
   * - ``BUFx8``
     - 1
     - low
     - a strong driver for a long wire of the change
   * - ``DFFHQNx1``
     - 2
     - low (D and CLK)
     - a new register, without scan
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     -
     - the island's own constants

An island takes 2.99 um2. The stage deals its cells, widest first, to the
shortest of four rows, so an island is four rows of at most 2.81 um. Cells
are named after the island and the master, such as ``spare_17_nand2_1``, and
the tie nets ``spare_17_tie_low`` and ``spare_17_tie_high``.

Inputs and outputs
~~~~~~~~~~~~~~~~~~

Every spare input is tied to its own island's tie cells, which serve no other
cell. Gates of the NAND family (inverter, NAND, AND, AOI, XOR, XNOR and the
buffer) are tied low and gates of the NOR family (NOR, OR, OAI) high, so that
the series stack of each gate is off, which leaks least. The flip-flops hold
both D and CLK low, so they never see an edge. Every output, the tie cells'
aside, has no net.

Grid of islands
~~~~~~~~~~~~~~~

The stage lays a grid of 7 columns by 9 rows over the core, 21.85 by 22.08 um
apart, and finds each island's place by query from the database. The rows are
cut under the macros and their halos, and the taps and placement blockages
are taken out of them. A grid point over a macro or its halo moves to the
nearest place where four rows hold a whole island, and a moved point is
dropped where a kept island stands closer than half a pitch (10.9 um). None
was dropped in the layout of 2.2, so it has 63 islands.

.. list-table::
   :header-rows: 1

   * - Region
     - Islands
     - Grid columns
   * - West strip (lanes, stream units and register block)
     - 14
     - 0, and 1 moved west off the western filter column
   * - Band south of the filter and coalescer columns (batcher)
     - 8
     - rows 0 and 1
   * - Band north of the filter columns
     - 3
     - 1 and 2, rows 7 and 8
   * - Filter channel
     - 7
     - 2, rows 1 to 7
   * - Coalescer channel
     - 15
     - 3, moved east off the western coalescer column, and 4
   * - Egress strip
     - 16
     - 5, moved east off the eastern coalescer column, and 6

A 6 by 8 grid at about 25 um gave 44 islands, and left cells in the filter
and coalescer channels 27.5 um from the nearest island. The finer grid keeps
every standard cell within 25 um (Manhattan, centre to centre) of a spare of
each master: the worst is 24.27 um, to a tie-high cell, and 22.30 to
23.95 um for the gates. The floorplan check measures this reach from every
standard cell of the placed layout.

Count, area and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 63 islands hold 1,512 cells (1,386 gates and flip-flops and 126 tie
cells) of 188.3 um2, 0.62% of the core and 1.5% of the standard-cell area
after the flow. The spares enter after global placement, so the starting
utilization is the derivative's, 60.6% of the synthesized netlist and macros,
and the floorplan check holds it. Detailed placement reports 67.4% with the
spares, against 66.7% in release 2.1.

How the flow treats the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage places every spare with status FIXED and sets dont_touch on
the cells, flip-flops included, and on the tie nets. Repair then neither
uses, resizes, splits nor removes them, and tie repair leaves their tie nets
alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does to the spares
   * - ``7_1_spares``
     - Makes, places, ties and protects the islands. The scan chains and the
       scan-enable tree were built before it, so no spare joins them.
   * - ``8_detail_place``
     - Tie repair gives each of the netlist's 869 constant pins its own tie
       cell, as in 2.1, and leaves the 126 spare tie nets as they are.
       Legalization moves the other cells off the fixed islands. The
       constraint check lets pass the unclocked clock pins of the spare
       flip-flops alone.
   * - ``9_clock_tree``
     - The spare flip-flops' clock pins are on tie nets, so the tree builder
       never takes them as sinks.
   * - ``10_post_cts_repair``, ``11_global_route``, ``15_eco``
     - Repair skips every dont_touch cell and net.
   * - ``12_detail_route``
     - Routes the tie nets within each island like any signal net.
   * - ``13_fill``
     - Fills the gaps around the islands.

The added-cells count (``make spares-added-cells``) classes the spare cells
and spare tie cells apart, and fails unless every spare of ``7_1_spares``
reaches each later stage with the same master, place, orientation and status.
It also reports whether any spare pin has moved to another net.

Leakage
~~~~~~~

The spares draw leakage alone, since their inputs never switch. The idle
power report names their share (``power_idle_spare_mw``): 0.0018 mW at the
typical corner for the 1,512 spares, 0.12% of the 1.46 mW of standard cells
at idle in the layout of 2.2. It counts in the standard-cell power against
which the 15% idle limit is held. The spares' pins carry no activity in the
simulation, so the power report annotates 99.6% of the pins, against 100% in
release 2.1.

Checks of the islands
~~~~~~~~~~~~~~~~~~~~~

The floorplan check of 2.2 (``make spares-check-floorplan``, a step of
``make ci``) adds these items to the derivative's:

- the island count against the spare stage's, and the mix of each island;
- every spare fixed at its place, orientation and master of ``7_1_spares``;
- every input on its own island's tie net at its level, and every output open;
- every spare cell and tie net dont_touch;
- no spare in a scan chain, on a net of a clock tree or in the scan-enable
  tree;
- the largest distance from a standard cell to each master, at most 25 um.

``make spares-check-floorplan-spares-demo`` shows it failing on seven bad
copies of the placed layout: a spare removed, a spare output given a load, a
spare flip-flop in a scan chain, a spare clocked from a leaf of the tree, a
spare input on the scan enable, a whole island removed and a spare without
dont_touch. It also holds the good layout to a reach of 20 um, which every
master misses.

Rules for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 will be a small functional change made on the routed 2.2
database by rewiring spare cells and existing nets alone. These rules hold
for it.

- The reference is the released 2.2 layout. From its release commit on, 2.2
  rebuilds byte for byte. Its release record keeps the checksum of its routed
  DEF and a digest of each GDS layer (``runs/spares_release_sums.txt``), and
  ``make signoff`` compares the rebuilt layout with them
  (``make spares-release-compare``), so that a changed spare stage or setting
  cannot move the base under 2.3 unnoticed.
- Every cell of 2.2, fill and decap included, stays in place with its master.
  The sign-off configuration of 2.3 has a ``[frozen]`` table that keeps
  ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``. Only
  the signal metals and vias that the router uses (M1 to M7 and V1 to V6)
  may change. M8, M9 and every layer below M1 must match the GDS of 2.2, and
  the hand-off notes list the changed masks from a layer-by-layer comparison
  of the two GDS files (``make gds-layers-compare``).
- The change is mapped onto spare cells, by hand or by synthesis restricted
  to the spare masters. Its gates are bound island by island so that the
  total wire is least. No cell is resized, added or moved, so timing repair
  can only choose spares and routes. A tap on an existing net adds load to
  its driver, so every path through a tapped driver is timed again.
- A spare flip-flop that the change uses takes its clock from a leaf net
  driven by the same clock gate, or the same ungated net, as its register in
  the patched netlist, and never from a lane capture net. The spare is chosen
  near that branch, and the ECO stage fails where a used flip-flop's gate
  differs from its register's gate in the patched netlist. The flip-flop is
  not scanned, so the scan check lists it, and the clock reports are read
  again for that leaf. It takes the name of the patched register that it
  implements, so that equivalence pairs them.
- The RTL change is a patch in ``eco/`` applied to a copy of the frozen
  sources, as for release 1.1, with the matching testbench and model patches.
  The resynthesized netlist of the patched RTL guides the mapping and is the
  reference of equivalence. The hand-off netlist is written from the routed
  2.3 layout.
- The change's goals are the count of spares used, the nets rerouted, and
  0 cells added, moved and removed, with every limit of the derivative in a
  whole sign-off run.

The stage for such a change is written and was tried once (run record *Trial
of the metal-only ECO stage*). ``make metal-eco`` takes a change file, which
lists the change's gates by spare master with the net of each pin, the pins
of the layout that move to another net, and the registers with the clock gate
of each in the patched netlist (``tests/cases/metal_eco_trial.tcl`` is the
trial's). It binds the gates to free spares island by island, takes each
register's spare flip-flop onto a leaf of its gate and checks that gate,
routes the changed nets with every other net held, fails where any other net
or cell differs from 2.2, and writes ``16_metal_eco`` with its DEF, netlist,
SPEF and GDS in a folder of the change's own. A spare flip-flop renamed to its
register counts in the frozen check as one cell added and one removed, which
the goals of 2.3 must allow for.
