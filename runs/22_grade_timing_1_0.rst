Timing of the 1.0 layout at the grade
=====================================

The routed layout of release 1.0 was timed against the constraints of the
1.2 GHz grade, on every clock and in both modes, to find every path group that
the grade's RTL has to change and the cause of each. Setup was timed at SS and
hold at FF, with the clock tree propagated, the constraints' derates and
uncertainty, and one corner loaded in each session. Nothing was rebuilt or
changed in the layout.

The layout is ``build/flow/15_eco.def``, whose sign-off figures are those of
release 1.0. The constraints are ``constraints/creek_mse_g12_func.sdc`` and
``constraints/creek_mse_g12_shift.sdc``, both sourcing
``constraints/creek_mse_g12.sdc``. Their clocks, port budgets and crossing
bounds are those of *Creek-MSE specification*, section *1.2 GHz grade*.

How it was run
--------------

``scripts/grade_timing.sh`` runs ``scripts/grade_timing.tcl`` in OpenROAD at
4 threads, four sessions in all (func and shift, each at SS for setup and at
FF for hold), and tabulates their output with ``scripts/grade_timing_table.py``.
Each session reads the DEF with one corner's cell libraries and the macros'
typical views, reads the wires, then the constraints with
``clock_tree_built`` set, and the wires once more, because the port budgets
count from a reference register picked from the latencies at the time the
constraints are read. The first session extracts the wires afresh with the
kit's rules and via resistances, as sign-off does, and the others read that
extraction. The four sessions took about 10 minutes.

The kit's Liberty files make the clock gates' ``CLK`` to ``GCLK`` arcs
conditional on the enables. With ``test_mode`` held at 1 in shift mode the
timer then passes only the falling clock edge through the gates, and 26,501
endpoints of shift mode went unclocked, those of the 1.0 constraints as well.
The script therefore reads copies of the sequential libraries, written into
the build folder, whose gate arcs carry no condition, as sign-off does.

Each endpoint short of zero is counted once with its worst path, by its
capturing clock, its unit (the first level of the instance name, or the
launching unit for an output port) and its kind. A register's D pin counts as
*enable or select* when its worst path starts at the same pin as the worst
paths of at least eight bits of that register, as a load enable or a mux
select does, and as *register D* otherwise. The other kinds are macro
pin, clock-gate enable, output port, crossing, reset and scan in. The full
path of the worst endpoint of each register name is in ``paths.txt`` of each
session's folder under ``build/g12_timing/1_0``, the output folder of this run
(``GRADE_OUT=build/g12_timing/1_0``).

Results
-------

Only mc_clk setup in func mode falls short. Shift mode meets setup and hold,
hold meets at FF in both modes, and the lane clocks, hclk and every crossing
meet setup at SS.

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - Clock or group
     - Worst slack, ps
     - Endpoints under 0
     - Under 25 ps
   * - setup, SS
     - func
     - mc_clk
     - -110.7
     - 2,822
     - 4,571
   * - setup, SS
     - func
     - lane0_clk, lane1_clk
     - +23.4, +24.3
     - 0
     - 14, 2
   * - setup, SS
     - func
     - hclk
     - +497.2
     - 0
     - 0
   * - setup, SS
     - func and shift
     - crossings and reset inputs
     - +166.7
     - 0
     - 0
   * - setup, SS
     - shift
     - every clock
     - +166.7
     - 0
     - 0
   * - hold, FF
     - func and shift
     - mc_clk, lane0_clk, lane1_clk, hclk
     - +14.2, +15.9, +16.1, +15.8
     - 0
     - 4,499

The 2,822 endpoints are those that the grade's RTL changes must recover. The
table gives every group, by the RTL unit that holds its cause. Shortfalls are
in ps at SS in func mode.

.. list-table::
   :header-rows: 1
   :widths: 18 9 8 33 32

   * - Group
     - Endpoints
     - Worst
     - Cause
     - Fix
   * - Coalescer clock-gate enable
     - 1
     - 110.7
     - 19 levels from the close queue to ``u_cg_coal`` ``ENA``. The gate sits
       at its trunk tap, clocked at 69.9 ps against 283.1 ps at the launching
       register, and its setup is 69.2 ps.
     - enable formed a cycle earlier from registers, gate open a cycle
       earlier and closed a cycle later
   * - Close queue
     - 421
     - 100.1
     - release decided from the write buffers' query and the queue shifted
       in the same cycle, 20 levels (``u_closes.entry``, ``count``)
     - registered release, formed for the heads after the pending shift
   * - Allocator metadata index
     - 12
     - 98.7
     - ``index_plus_one`` adds 1 or 2 over 24 bits in one cycle. The carry is
       a ripple of six OR3x1 cells at 62 to 70 ps each, 13 levels from a
       register with 119 ps of clock to output.
     - carry into the upper bits taken from a registered all-ones flag of
       the lower bits, formed a cycle ahead from the next value
   * - Drain syndrome registers
     - 8
     - 90.7
     - the 56-bit parity and syndrome of each captured bank word in one
       cycle, XOR3 terms mapped onto FAx1 cells of 109 to 173 ps, behind
       inverters of 70 and 97 ps on the capture register's output
     - syndrome registers placed beside the capture registers at each bank
       column, capture outputs buffered by size, XOR trees kept to XOR2
       cells
   * - Drain result words
     - 184
     - 86.2
     - 165 from the rotation register through ten buffers (530 ps) on a net
       of 1,017 loads; 19 from the syndrome registers through the correction
       decode into the rotation
     - rotation register duplicated beside each bank column; the 19 need the
       syndrome decoded to a flip mask as it is registered
   * - Allocator ready lines
     - 58
     - 62.5
     - lane 1's allocation request from ``u_stream1.decision_count`` sets the
       grant, the count taken, the count kept and the append position of
       every ready line in one cycle, 16 levels
     - ready lines formed for each number taken (0, 1, 2) from registers,
       with the grant count picking at the last mux
   * - Write-buffer bank number
     - 370
     - 60.6
     - 362 from (slot + line) mod 8 of two full adders behind the slot queue;
       8 from the error-injection bit index decoded into the pushed word
     - bank number formed when the slot enters the slot queue; injection
       mask decoded when its register is written
   * - Bank full to the drain read
     - 8
     - 56.0
     - a full write buffer in any bank stops the drain read, which pops every
       bank in the same cycle, 14 levels and a net of 180 loads (buffer
       counts, macro address, ``free_count``, ``u_regs.u_flush.state_q``)
     - "some buffer full" registered from the next counts
   * - Drain ECC counts
     - 6
     - 31.8
     - rotation register (net of 1,006 loads) to the slot's fill compare and
       the count of corrections, 15 levels
     - the duplicated rotation register above
   * - Stream grant and hold buffers
     - 763
     - 106.8
     - lane 0's signature bank bits go through the filter bank arbitration
       and return as the grant that moves both stream pipelines and the read
       enable of lane 0's table. Four hold buffers (111 to 122 ps) sit on
       the shared bit ``u_stream0.s2_signature[0]`` and four more at each
       filter macro pin, because the filter macros' clocks arrive 48 ps after
       the signature registers' at FF and the macros need 50 ps of hold.
       Filter macro pins 50, ``written_match`` 1, ``u_stream0`` 289,
       ``u_stream1`` 423.
     - filter macro clock pins balanced with the launching registers, hold
       repair kept on the branch to the macro pin, S2 skid register so that
       the stall into S1 comes from a register
   * - Stream S1 load from the skid register
     - 41
     - 87.0
     - ``skid_valid`` (99 loads) selects the loading record ahead of the
       address hash, whose XOR3 terms are FAx1 cells of 102 and 142 ps, and
       ahead of the forwarding search (``s1_address_signature``,
       ``s1_forward_history`` of both lanes)
     - address signature and folded forward history formed for the skid
       record as it is written and for the FIFO record alike, with
       ``skid_valid`` picking at the last mux
   * - Filter compare
     - 4
     - 72.5
     - 12 to 14 levels from ``lookup_sig`` with an AO332x1 of 106.5 ps and a
       BUFx4 of 104.2 ps on fan-out (``dec_hit``, ``pending_valid``)
     - sizing and placement; the compare stays in one cycle
   * - Stream table read to the lane 1 signature
     - 2
     - 24.5
     - the table macro's clock arrives at 296.8 ps against 232.1 ps at the
       capture register
     - macro clock balanced as for the filter
   * - Stream table write data, lane 1
     - 4
     - 15.2
     - allocation grant from ``u_coal.u_allocator.ready_count`` to the
       written line state, with three hold buffers of 157 ps at the macro
       pin for the same late macro clock
     - macro clock balanced; hold repair at the pin then needs less delay
   * - S1 history select to the S2 signature
     - 2
     - 17.0
     - ``s1_forward`` picks the forwarded or read history ahead of the
       history hash
     - forwarded history hashed at S0, ``s1_forward`` picking after the hash
   * - Egress registers from ``wr_ready``
     - 350
     - 31.7
     - ``wr_ready`` arrives 458 ps after the mean arrival (273.2 ps) and
       takes 10 levels to the load of ``port_data_q``, ``upper_q`` and
       ``port_cmd_q``, whose gated branch captures 43.6 ps early
     - ``wr_ready`` as the select of the last mux before each egress
       register; egress branch tapped at the mean arrival
   * - Counters
     - 94
     - 93.7
     - 36-bit upper half adding the carry in one cycle, 17 levels of OR and
       AND cells (``high_q``, ``snapshot_q``, one ``low_q``)
     - upper half split with a second carry register
   * - Batcher intake sum
     - 25
     - 87.3
     - row tag as the 36-bit sum of region base and metadata index, 26 levels
     - sum registered a stage ahead of the tag compare
   * - Batcher placement and burst queue
     - 469
     - 65.6
     - the pair's placement from ``bin_valid_q``, ``place_changed_q`` and the
       age order (free-bin picks, lane 0's bin, then lane 1's), the bins that
       leave and the burst queue's write position and fields, all in one
       cycle, 15 to 19 levels (``queue_tag_q`` 259, ``bin_tag_q`` 62,
       ``queue_last_q`` 43 and others)
     - burst records written into the queue a cycle after the placement,
       from registers, with the pending write counted in the queue's room

The grade's fixes table covered 2,926 endpoints of the 1.0 constraints with
167 ps of margin. Against the grade's own constraints and zero margin the same
ten groups hold 2,206 endpoints. The other 616 are the allocator (70), the
drain's syndrome registers and ECC counts (14), bank full (8), the S1 load and
history select (43), the stream table write data (4), the error-injection
words (8) and the batcher placement (469), which the fixes table had counted
under the intake sum. These lines of the excerpts
show the worst of each:

.. code-block:: text

    func  mc_clk        -110.7   2822   4571   6033  u_cg_coal.u_cell/ENA
    u_coal.u_allocator.index_plus_one[*]/D: 6, worst -98.7 from u_coal.u_allocator.index_plus_one[0]$_SDFFE_PP1P_/QN
    u_coal.u_drain.check_parity_error[*]/D: 6, worst -90.7 from u_coal.u_drain.capture_word[7][6]$_DFF_P_/QN
    u_stream0.s1_address_signature[*]/D: 11, worst -87.0 from u_stream0.skid_valid$_SDFF_PP0_/QN
    u_batch.queue_last_q[*][*]/D: 3, worst -65.6 from u_batch.place_changed_q[6]$_DFFE_PP_/QN
    u_coal.u_allocator.ready_line[*][*]/D: 58, worst -62.5 from u_stream1.decision_count[1]$_SDFF_PP0_/QN
    u_coal.g_bank[*].u_buffer.count[*]/D: 5, worst -56.0 from u_coal.g_bank[7].u_buffer.count[0]$_SDFF_PP0_/QN

Lane clocks, hclk, crossings and hold
-------------------------------------

The lane capture registers keep their design point. At SS the worst lane
setup is 23.4 ps at ``u_lane0.capture_data_q[42]`` with the data valid 741 ps
after the pin edge, and at FF the capture registers hold by 73.9 ps with the
data held 92 ps. The lanes' FIFO paths meet at 0.833 ns with more than that.
The hclk paths keep 497.2 ps.

Every bounded path meets its bound. The Gray write pointers take at most
116.5 ps (lane 0) and 113.1 ps (lane 1) of their 400 ps, so the pointer
crossing adds at most 0.14 of an mc_clk cycle to the lane pin to filter
decision latency. The FIFO words take at most 294.8 ps of 833, the held
register data into mc_clk at most 642.8 ps (``snapshot_event_q`` to the
snapshot registers, 166.7 ps of slack), and the snapshot words read onto
``hrdata`` 441.8 ps, 758.2 ps inside their bound.

Hold meets at FF in both modes. The worst endpoints are scan-in pins, 14.2 ps
on mc_clk, as the 10 ps hold margin of the 1.0 repair left them. The filter
macro pins hold by 24.5 ps or more with their hold buffers in place. Their
clocks arrive 48 ps after the signature registers' at FF, so the hold buffers
on the signature bits can come out only once the macro clocks are balanced.

What was not checked
--------------------

The flow's own ``build/flow/15_eco.spef``, written by the router, reads worse
than the fresh extraction: 3,404 endpoints short, worst 116.1 ps at the same
gate enable, and one more group, the ``u_cg_stream0`` enable from the mc
reset tree (5.7 ps short). The counts above are from the fresh extraction,
which sign-off uses. The macros have typical views only, so their SS and FF
figures are derated estimates. Setup at FF, hold at SS and the typical corner
were not timed. The fixes were not tried on this layout; the same table is to
be recorded again on the grade's placed and routed layouts, with
``GRADE_DEF`` naming the layout (a placed DEF is timed with the placement
estimate of the wires and ideal clocks).
