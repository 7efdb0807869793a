Creek-MSE design review
=======================

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan and the requirements added cases S1 to S6. Every finding
below was checked against the plan and the plan was fixed. The last column
names the testbench run (``+test=NAME``), model or flow step that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stream table was written twice per record on one write port, so at
       one record a cycle the history write of record n and the line-state
       write of record n-2 met on one edge and each lane ran at half rate.
     - serious
     - One full-width write per record at the allocation stage. Every younger
       in-flight record of the same stream, skid registers included, takes its
       entry from that write.
     - pipeline model; ``contention`` (one stream back to back); ``workload``
   * - R2
     - At 19 bins or more, open lines plus bins of seven lines reach 256, both
       lanes wait for a free line, no line fills and no bin leaves: deadlock.
     - serious
     - Full bins move to a burst queue at once. With fewer than 32 free lines
       the oldest bin leaves as a short burst.
     - message model; ``pool`` at 16 bins and at 24 (``make bins``)
   * - R3
     - A filter write-back from a stale read loses a pending insert: X and Y in
       one row one cycle apart, Y's write overwrites X's.
     - serious
     - Each bank keeps the images of its last two row writes. The newest
       matching image replaces the array data for the compare and the
       write-back. A stalled record is never evaluated twice.
     - pipeline model; ``contention`` (inserts 1, 2 and 3 cycles apart, one
       lane and across lanes)
   * - R4
     - A flush during traffic gives a line two owners: a record in flight
       writes slot 5 of a line that the flush closed and freed.
     - serious
     - A flush stops FIFO reads, waits until the lane pipelines and write
       buffers are empty, closes every open line, empties every bin, then
       resumes, with a busy bit.
     - message model; ``flush``
   * - R5
     - Partial lines drain stale slots as valid records after a line is
       reused.
     - serious
     - Each closed line carries its fill count, and the drain sends every slot
       at or above it as zeros. The valid bit is under the SEC-DED code.
     - ``flush`` (after reuse); ``ecc`` (valid-bit injection)
   * - R6
     - With slot number as bank, a lane sending round-robin writes one bank
       for many cycles, and throughput falls to 1,615 to 1,730 records per
       1,000 cycles.
     - serious
     - Slot s of line L goes to bank (s + L) mod 8, with four-entry write
       buffers, and a drain read waits while a buffer is full.
     - ``workload`` over 8 and 64 streams, goal 1,995
   * - R7
     - The drain can read a line whose earlier slot is still in a write
       buffer.
     - serious
     - A line goes to the batcher only when none of its writes is buffered,
       and returns to the free map only after its drain read.
     - coalescer unit bench; ``pool`` (write port held low while lines close)
   * - R8
     - The FIFO read side's clock gate was enabled from a synchronizer's first
       stage, leaving about 230 ps to resolve.
     - serious
     - The FIFO read side stays on the ungated clock. Later gates are enabled
       from the last stage.
     - sign-off crossings check; ``idle`` (first record after idle)
   * - R9
     - Synchronous reset does not reach flops behind a closed clock gate, so
       ``wr_valid`` can come out of reset as 1.
     - serious
     - Every gate's enable is forced on in reset, and ``test_mode`` drives the
       test enable. The minimum reset length counts the gate.
     - RTL assertion on every gate; four-state reset simulation
   * - R10
     - A reset of mc_clk's domain alone resumes traffic with default
       registers, so the first burst goes to region base 0.
     - serious
     - An mc-side enable that either reset clears. The hclk side replays every
       register after the mc reset and then sets the enable.
     - ``reset_mc`` (burst addresses after the reset)
   * - R11
     - The filter's address edge was missing from the latency table.
     - serious
     - Signature registered, then arbitration drives the macro address, then
       the decision is registered, at most 8.2 cycles from the pin.
     - RTL latency assertion; bench pin-to-credit measurement
   * - R12
     - Root gates at the clock pin break mc_clk skew, about 160 ps between
       near and far units.
     - serious
     - One balanced trunk to a tap per unit with the unit's gate at the tap,
       LVT or SLVT clock cells, clock wires on M5 and above.
     - mc_clk skew and insertion report after the clock tree
   * - R13
     - Lane capture flops cannot meet 90 ps of insertion while balanced with
       the FIFO gates.
     - serious
     - The capture flops get their own clock net at about 60 to 70 ps, data
       arrives about 20 ps before the clock, hold buffers on capture to FIFO.
     - per-lane skew report; hold at the fast corner
   * - R14
     - No grid layer joined M6 to M8, so the rails and macros could float.
     - serious
     - Vertical M7 straps with M6 to M8 vias, denser over the macro columns.
     - sign-off grid and ir checks
   * - M1
     - A running hash of every record never repeats a signature, so the
       filter never hits.
     - minor
     - The history is the fold of the previous line address only.
     - ``contention`` (a repeated sequence hits)
   * - M2
     - A plain 1-in-N counter aliases with N streams sent round-robin.
     - minor
     - A per-lane LFSR, given exactly in the interface.
     - ``throttle``
   * - M3
     - Two lines can close in one cycle, often for one row.
     - minor
     - The batcher takes both in lane order, and both may join one bin.
     - batcher unit bench; ``workload``
   * - M4
     - A second AHB write during a transfer, a status read right after a
       flush write, and counters wider than 32 bits.
     - minor
     - Held writes, ordered status reads, one snapshot.
     - ``ahb``; ``flush``
   * - M5
     - A drain read issued as ``wr_ready`` falls can overwrite an unsent beat.
     - minor
     - Drain reads only against room in the egress, data held while stalled.
     - ``pool``
   * - M6
     - The order of two lines with one metadata address, and the credit return
       time that 16 credits need, were not given.
     - minor
     - Both are in the interface and the specification.
     - ``pool`` (wrapped index); ``workload``
   * - S1
     - Streams that fill in step close 128 lines in 64 cycles, then open 128.
       With bins holding lines until they leave, the pool runs dry and the rate
       depends on the bin count.
     - serious
     - Lines opened together get consecutive metadata indices and fill whole
       bins, full bins move to a 16-burst queue at once, and the oldest bin
       leaves early below 32 free lines.
     - ``pool`` (64 in-step streams per lane) at 8, 16 and 24 bins
   * - S2
     - Metadata indices hashed from signatures scatter lines over the region,
       so eight-line bursts almost never form.
     - serious
     - The metadata index comes from a counter, so lines opened together share
       rows.
     - ``pool`` (mean burst length in a large region)
   * - S3
     - An asynchronously asserted reset reaches synchronous reset logic and
       gate enables at different edges, so ``wr_valid`` can stay high while the
       command is already cleared.
     - serious
     - Two ungated flops follow each reset synchronizer, and every
       synchronous reset and gate enable comes from them.
     - sign-off crossings check (reset scheme); four-state reset simulation
   * - S4
     - Gates and FIFO reads do not wait for the sweep after reset, so records
       meet random table contents.
     - serious
     - A sweep-busy flag holds the swept units' gates open and blocks FIFO
       reads until the sweep ends.
     - ``reset_mc`` (records waiting during the sweep)
   * - S5
     - A lane reset alone can make the mc side read a stale record and return
       an extra credit, because the reset and the pointer cross through
       separate synchronizers.
     - serious
     - The FIFO is emptied by a handshake between its two sides before either
       pointer clears, and the minimum reset lengths count it.
     - message model; ``reset_lane``
   * - S6
     - Unused slots of a partial line keep old check bits, and never-written
       slots report ECC errors from random contents.
     - minor
     - Slots at or above the fill count leave as 64 zeros, unchecked. Check
       bits leave the block, always clean.
     - ``flush``; ``ecc``

Release 1.1: release level
--------------------------

The release level was reviewed before its RTL by a reader who had not written
it and had only the requirements, the change request and the written change
(interface and specification). The reader worked occupancy sequences, register
writes and resets through it cycle by cycle. E11 was found at the first
placement of the ECO. Every finding was fixed in the specification, and in
the RTL where it says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - After ``mc_rst_n`` the mc-side copies are 0 until the replay, so with
       ``occ`` above 0 the engaged state set itself. With level 40,
       hysteresis 8 and ``occ`` steady at 35, it stayed engaged after the
       replay, and both lanes' first records were dropped where the reset
       row predicts that they pass. The same held at every start-up.
     - serious
     - The engaged decision needs a shift other than 0, so a throttle that is
       off is released. With hysteresis 0 the drops are those of 1.0.
     - ``reset_mc`` (busy occupancy through the reset and the replay);
       ``throttle`` (shift written 0 while engaged)
   * - E2
     - The written change did not say whether a lane reset touches lane 0's
       occupancy copy or decision. If it did, a lane 0 reset would release
       the shared state and lane 1 would stop dropping.
     - serious
     - Specified that the occupancy registers have no reset and the decision
       depends on no lane reset, which is how the RTL is built.
     - ``reset_lane`` (lane 0 reset while engaged, lane 1 streaming)
   * - E3
     - The change said nothing of scan: whether the 15 flops join a chain,
       and which chain lengths and output polarities integration then sees.
     - serious
     - The flops are scan flops and join chain 7 (98 flops) and chain 0
       (2,716 flops) after their nearest neighbours. The integration guide
       gives the new lengths.
     - ``make reports`` on the ECO layout (scan shift of every chain)
   * - E4
     - ``hrdata[22:16]`` was listed as registers, but the read data is
       combinational from the registers to the port, and its cone carries the
       mc_clk to ``hrdata`` crossing of the counter bits.
     - minor
     - Named as output ports. The crossing is timed again on the ECO layout.
     - ECO sign-off run (``slack``, ``crossings``)
   * - E5
     - The change named neither the ECO's sign-off configuration nor its
       tests, so release 1.1 could not be judged.
     - minor
     - Named in the specification, section *Release 1.1*.
     - ECO sign-off run
   * - E6
     - The row for level 127 said the throttle never engages, but an
       engagement held when 127 is written stays until ``occ`` falls to the
       new release level.
     - minor
     - Row reworded.
     - ``throttle`` (level raised while engaged)
   * - E7
     - At the edge that loads new copies, "the engaged state is kept" gave two
       readings of the record read at that edge.
     - minor
     - Specified that the loading edge still decides with the old values.
     - ``throttle`` (THROTTLE written while engaged)
   * - E8
     - Without an equation, a testbench could take the engaged state of the
       edge before for the record read at an edge, one cycle off.
     - minor
     - The rule is given as an equation on the values before each edge.
     - ``throttle`` (scoreboard against the reference model)
   * - E9
     - No page said what unused register bits read, or that software must
       write them as 0, on which the compatibility of 1.0 software rests.
     - minor
     - Unused bits read 0, ignore writes and must be written as 0.
     - ``ahb`` (THROTTLE read back with every bit written)
   * - E10
     - An ``hresetn`` clears the hclk-side registers, which the mc-side copies
       load from. A transfer that ``hresetn`` cuts, or the first transfers
       after it, can put reset or mixed values into the region copies while
       binned lines still take their addresses from them.
     - serious
     - The crossing values have no reset, the request's events and flags are
       kept in flops without reset, and a region register loads its copy only
       once written after ``hresetn``. The copies hold all old or all new
       values, and only regions that software wrote.
     - ``make reset-random`` (``hresetn`` swept across a register transfer);
       the register transfer bench (``hresetn`` cut across delayed
       crossings, and the first writes after ``hresetn``)
   * - E11
     - The release level was a subtraction between the mc-side copies and the
       lanes' compare. At the first placement of the ECO the path from the
       hysteresis copy to ``u_lane0.rec_valid_q`` missed the slow corner by
       85 ps, through a ripple of five full adders.
     - serious
     - The mc side holds the release level, worked out at the transfer from
       the hclk side's values, so the lanes compare with a register. The path
       then had 166 ps of slack at placement.
     - ECO sign-off run (``slack``)

1.2 GHz grade
-------------

One reader reviewed the grade's plan with the requirements and worked cases
through it. The findings below were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A registered close-queue release frees the head twice. The queue
       holds lines A and B, and slot 7 of B is still in a full write buffer.
       At t the head A is done, and its release is registered at t+1. At t+1
       the queue has not shifted yet, so A is found done and released again,
       and at t+3 the second release shifts out B with its write still
       buffered. If B's bin leaves at once and the drain reads B first, slot
       7 leaves as the row's old record with good check bits.
     - serious
     - The registered decision is formed for the entries that will head the
       queue once the pending release has shifted out, picked by the
       registered release count, and it loads only as the pending release
       leaves.
     - coalescer unit bench, close-queue cases (back-to-back closes with a
       slot held in a full buffer, two-line releases), and the RTL assertion
       that no released line has a buffered write, which fires with
       ``+bad_release_query`` (``tests/unit/coalescer_checks.sh``)
   * - G2
     - A bypass row match formed a cycle ahead misses the newest insert.
       Records 3 and 4 of one stream have equal signatures and reach one bank
       and row a cycle apart. Record 4's match is formed against the stored
       images while record 3 is still in the compare, so it reads the array
       before record 3's write, misses, and a duplicate goes to DRAM. Its
       write-back also loses record 3's signature.
     - serious
     - An early match would also compare against the record in the compare
       stage, in age order, and be used only when that record misses. The
       grade uses no early match, and the compare stays in one cycle as in
       release 1.1.
     - filter unit bench of repeated-address streams and same-row pairs on
       both lanes, with and without contention
       (``tests/unit/dedup_filter_repeat_tb.sv``, which fails with
       ``+wrong_expectation=newest_insert``); the compare without the early
       match (*Creek-MSE specification*, section *Filter compare*)
   * - G3
     - A crossing bound of one period does not hold the 9-cycle limit. The
       decision follows the lane pin by 8 cycles plus the pointer's crossing,
       so a pointer crossing of 940 ps gives 9.13 cycles.
     - serious
     - Gray-pointer crossings into mc_clk are bounded at 400 ps of data path,
       which keeps the decision within 8.48 cycles. FIFO words and held
       register data are bounded at one period, 833 ps.
     - the grade's constraints (the 400 ps pointer bound); the latency script
       on the routed pointer delays (run record *First full pass of the
       1.2 GHz grade*)
   * - G4
     - The plan's fixes cover 2,926 of the 3,033 mc_clk setup endpoints that
       the routed 1.0 layout misses at 0.833 ns, and mc_clk setup only. The
       other 101 coalescer endpoints, the stream table pins, the lane clock
       paths and hold have no cause.
     - serious
     - The 1.0 layout is timed with the grade's constraints on every clock,
       setup at SS and hold at FF, every group gets a cause and a fix, and
       each group is recorded before and after the grade's RTL changes.
     - run record *Timing of the 1.0 layout at the grade*

The minor points were taken into the plan as rules for the added
registers. The table gives how each was met and the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Rule
     - How it was met
     - Covered by
   * - A flush completes only when the close queue's release register and
       the batcher's intake-sum stage are empty too.
     - The coalescer reports empty only with the release register clear. The
       batcher's ``bins_empty`` is low while the intake-sum stage holds a line
       and while a burst record waits for its queue slot.
     - coalescer unit bench, flush closes that wait in the release register
       alone (``+bad_idle`` fails); batcher unit bench, ``bins_empty`` against
       every line inside, with flushes started behind closing lines
       (``+bad_flush_reference`` fails); ``flush``
   * - A counter snapshot adds no pending carry again.
     - The plan asked for the snapshot to be taken in a cycle with no carry
       pending. The RTL copies it in parts instead, bits 11 to 0 at the edge A
       that applies the transfer, bits 31 to 12 at A+1 and bits 47 to 32 at
       A+2, each after the carries of the count have reached it and before a
       later one can. No adder lies in the copy's path. A cycle with no carry
       pending in any of the eight counters can be up to about 16 cycles away,
       so waiting for it would race the acknowledge and copy a later count
       than release 1.1. The copy in parts keeps 1.1's edge and value.
     - register block unit bench (``tests/unit/ctrl_regs_tb.sv``), snapshots
       with carries pending in each place below a 2^32 boundary and carries
       made pending during reads, with the mc_clk period set by
       ``+mc_half_ps`` (``+bad_carry_reference`` fails)
   * - The coalescer gate is open throughout reset.
     - mc reset forces the enable on after ``coal_gate_q``, not through it.
     - RTL assertion that every mc_clk gate is open in reset; RTL assertion
       that the coalescer gate is open in every cycle of coalescer work,
       which fails in a workload run with the look-ahead terms removed
       (``tests/unit/coalescer_checks.sh``)
   * - The S2 skid register is added to the pipeline model and checked there
       before its RTL is written.
     - The model has the skid (*Protocol models*, section *Pipeline model*)
       and passes with 3,758,095 states. Run without each of the skid's three
       rules it stops with a counterexample, and each became a unit bench
       case.
     - ``make model``; stream-state unit bench; the timeline run of both
       structures, every record in the same cycle
       (``tests/unit/stream_state_timeline.sh``)
   * - The lane capture keeps its design point.
     - The capture registers keep their own clock net and their data delay,
       so the data arrives about 20 ps before the clock, inside the grade's
       window of 92 ps either side.
     - per-lane skew report (data against clock within 40 ps); hold at the
       fast corner

The plan leaves these as they are in release 1.1.

- ``wr_ready`` is not registered, so the write port behaves as in release
  1.1. The egress forms each next state twice instead, at a cost of about
  490 cells.
- The latency limits stay in cycles. The decision's 9 cycles are 7.5 ns at
  the grade, and the prefetcher's credit pool, sized in cycles, needs no
  change.
- hclk stays at 2.0 ns with the AHB budgets of release 1.1.
- The batcher's bin choice and bin update share a cycle. Their 88 endpoints
  were 16 to 51 ps short at 0.833 ns on the 1.0 layout. They are left to
  timing-driven synthesis and are checked again on the grade's layout.

Mutation survivors
------------------

The mutation check of the sign-off flow draws 30 mutants over all modules and
20 in control logic. The findings below come from its survivors and are kept
in the same form. M-numbers are the draw's mutant numbers in
``mutants/mutants.csv`` of the run named in the text.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A clock gate enable stuck open (M22, M26, M27, M104) keeps its unit
       clocked in idle. Nothing at the ports changes, so no port check can
       see it, and idle power rests on these gates.
     - serious
     - A gate testbench binds an edge counter into the kit's clock gate cell,
       and its idle run checks each gate against the gate table of the
       specification.
     - gate bench ``+test=idle +clock_gates=39`` (extra bench, not counted at a
       release); no port difference in the lockstep runs (run record
       *Clock-gate mutants at a release*)
   * - T2
     - No run had bins 3 and 0 as the two oldest when a bin moved, so an age
       order that put bin 0 ahead of an older bin 3 (M2) went unseen.
     - minor
     - A pool case opens bin 3 with the fourth row of a region and then
       reopens bin 0 behind it, so that the flush must move bin 3 first.
     - ``pool`` (bin 3 before bin 0)
   * - T3
     - A close released while a write of its line is still in a slot queue or
       a write buffer (M6, M10).
     - none
     - None. The line cannot be read before that write reaches its bank.
     - ``flush`` (sixteen one-record lines, for a look-up that holds a line on
       a stale entry); the coalescer unit bench's look-up check
       (``tests/unit/coalescer_checks.sh``), which fails on M6 and M10 of
       every draw in both structures
   * - T4
     - With ``REGION_SIZE`` 21 or 22, a mask that kept bit 22 of the metadata
       index (M0) would place lines outside the region.
     - minor
     - None in the logic. The index counter sets bit 22 only after 2^22 line
       opens from an mc reset.
     - the row batcher unit bench, which drives the indices itself: regions
       of 21 and 22 bits with random indices, failing on M0 forced with
       ``+mutant_index_mask`` in both structures
   * - T5
     - The allocator's ready list and the close queue write an entry one place
       above the kept entries when nothing arrives (M91, M95), and the
       coalescer reports idle with writes still buffered (M97).
     - none
     - None. The extra entry lies outside the count and is overwritten before
       it is counted, and a buffered write always has a close or a slot behind
       it that keeps the coalescer's clock running.
     - M91 and M95 (M93 and M96 of the grade): equivalence proofs from reset
       of each changed module against its source where its users read it,
       with bad inputs that fail (``make mutant-proofs``,
       ``make mutant-proofs-demo``); M97 (M99): the coalescer unit bench
       (``+mutant_buffers_empty_bank``)
   * - T6
     - At a release the grade's draw leaves six survivors over all modules, 24
       of 30 against a bar of 26. M23 and M26 hold the ``u_cg_stream1`` and
       ``u_cg_regs`` gates open, M0, M6 and M10 are the changes of T4 and T3,
       and M11 reloads the close queue's release register while the batcher
       is not ready (``release_load`` stuck at 1), so that a held release is
       widened to two lines or dropped and formed again. M6, M10 and M11 move
       lane credits and lines on the write port in legal runs, which the
       sign-off testbench does not check. The draw of 2.0.1 to 2.2.1 has the
       same survivors, with the release register's change as M12.
     - minor
     - None in the logic. M11 never releases a line with a queued or buffered
       write, and changes only which lines are handed over together and when,
       which the interface leaves free. The coalescer unit bench checks the
       release register's hold rule.
     - M23, M26: gate bench (extra bench); M11: coalescer unit bench
       (``tests/unit/coalescer_checks.sh``, fails on M11 and with
       ``+bad_release_hold``), lockstep runs and the directed case of run
       record *Mutants of the grade at a release*; M6, M10: the coalescer
       unit bench's look-up check, as T3; M0: the row batcher unit bench,
       as T4
   * - T7
     - In the draws of 1.0.1 and 1.1.1 two survivors sit in the register
       transfer. M11 inverts the request's kept ECC event, so the mc side
       takes or drops an injection by the parity of hclk edges between the
       request's launch and its apply, which the sign-off testbench's fixed
       clock ratio never changes. M95 loads the region base copy at every
       gated mc_clk edge, so the copy follows a write a few cycles before its
       transfer, which shows at no port while the region changes only with
       no line open or binned. The close queue's entry-write mutant of T5 is
       M94 in these draws. The grade's draw of 2.0.1 to 2.2.1 has the same
       region base change as M96 of its control draw.
     - minor
     - None in the logic.
     - the register transfer unit bench, whose injections run at drifting
       clock ratios and whose copies may change only where a transfer
       applies; it fails on both mutants, built with ``sed`` in
       ``make unit-benches`` with and without the grade's define, and on the
       1.1 sources once by hand

T1. The gated clocks are internal, so the check needs the bind. The sign-off
testbench may not reach inside the design, so the bind lives in an extra bench
of the same files, which the mutation and coverage checks count but a release
does not. At a release these four mutants are survivors again, and the draw
over all modules falls from 27 to 24 of 30, below its bar of 26. The clean
``make signoff`` run of commit ``8ea1632`` caught 27 of 30 and 17 of 20 with
the gate bench (run record *Clean sign-off at the frozen outline*).

The sign-off command's proof that would set such a mutant aside stops at its
fixed CPU limit of 20 s in every release run. Rerun without the limit on the
models that it writes, it ends within about a minute with a counterexample of
one frame for each mutant, and the run record *Clock-gate mutants at a
release* replays each one. The table gives the class of each mutant of both
draws. Class 1 would be a run from reset, keeping to the protocols of
*Creek-MSE interface*, that shows the same output difference. Class 2 is a
counterexample that needs something no legal run has.

.. list-table::
   :header-rows: 1
   :widths: 12 22 26 10 30

   * - Mutant (1.0, 1.1)
     - Output that differs
     - Start and inputs
     - Class
     - What the counterexample needs
   * - M22 and M104, M23 and M105
     - the enable pin of the ``u_cg_stream1`` gate cell, in frame 0
     - all-zero registers, the reference's enable at 0 (no record, no
       sweep, no flush, no reset), free inputs
     - 2
     - the proof's clock relation: the gate cell is cut out, its enable is
       compared as an output and the clock of the registers behind it is a
       free input, so the enable changes nothing else in the model
   * - M26 and M27, both draws
     - the enable pin of the ``u_cg_regs`` gate cell, in frame 0
     - all-zero registers, every input at 0 in 1.1's counterexample
     - 2
     - the same clock relation

The enable pin is not a port, so no testbench check at the ports can see the
difference itself. Whether the extra edges change a port was settled as
follows. In the lockstep runs of the same record, which run each mutant beside
the RTL in every run of the sign-off testbench from two starts, the gated
clock gains edges in all 72 runs and no output port differs in any cycle,
while the caught mutant M3 differs at six ports in all 72. The RTL gives the
reason. With ``u_cg_regs`` closed, ``apply``, ``counting`` and ``rst_mc``
are 0, so the mc-side register copies and the snapshot load nothing, every
``increment_q`` and ``carry_q`` is 0 (each is a term of ``counting``), and
``low_q`` and ``high_q`` add zero. This holds from any state, and in 1.1 the
new ``throttle_release_q`` loads only with the other copies. With
``u_cg_stream1`` closed, the skid, S1, S2 and queue registers load nothing,
the stream table's read and write enables are low, and the registers that
load on every edge (``rec_ready``, ``queue_room``, ``decision_hit``,
``count_filter_drop``, ``flush_phase``) reload their own values. That rests
on three facts that hold from reset: the filter returns one decision per
grant, two edges later, so no decision is pending with the queue empty;
``queue_room`` always equals the inverse of the queue count's top bit; and
``ctrl_flush`` holds ``flush_close`` until both streams are done. From an
all-zero start ``queue_room`` and ``rec_ready`` do change on the first closed
edges, before the reset synchronizer's own pulse clears them, so a proof from
zeros with the gate modelled would still need that pulse. The class 2 reason
is therefore supported, and the ``tool:`` rows name it, with the gate testbench
as the own check that stands in. That no legal run shows a port difference
rests on the lockstep runs and on this reading of the RTL, not on a proof.

T3. The close queue releases a close only when no slot queue entry and no
write buffer entry holds its line. Suppose a faulty look-up releases the close
at edge t while the last write of the line is at the head of a slot queue. The
write enters its bank's buffer at t+1, because one push always fits. In a
buffer of four entries it has at most three ahead, and each entry is written
back in the next cycle without a drain read. Drain reads come at most every
other cycle and never while a buffer is full, so the write reaches its bank by
t+9. The released line passes the close output register, the batcher's intake,
placement, bin and burst queue stages, the fetch and the drain request before
its read, 11 cycles after the batcher takes it at the least (also the shortest
seen in the twelve runs, with a temporary probe that is not part of the
testbench), that is t+12 at the earliest. The look-up therefore has
three cycles of slack, and no input sequence can make its loss visible. M10
sits in the compare for the second close of a cycle: a stale entry that
matches only delays that close by a cycle, until it becomes the head. On the
head's compare the same fault would hold a line for as long as its bank takes
no new write, which the flush case with sixteen one-record lines after reset
exposes; a local copy of the RTL with the fault on the head's compare fails
that run with ``STATUS`` flush busy never clearing. M6 forces bit 2 of the
head entry's line in the lane 0 slot queue compare. It either releases early,
as above, or delays a close while that queue holds a slot, which it drains in
any case.

T4. Bit k of the index mask is ``k < REGION_SIZE``. M0 turns the constant 22
into 20, so the mask differs only for ``REGION_SIZE`` 21 and 22 and only in
bit 22. A small region programmed over AHB does not help, because the index
counter runs from an mc reset through all 24 bits whatever the region size.
Setting bit 22 takes 2^22 line opens. A line returns to the pool only after
it has left the write port as two beats, so 2^22 lines take at least 2^23
mc_clk cycles (8.4 million), reached only with one-record lines flushed in
groups of up to 128. Full lines at the sustained rate need 16.8 million. At
the bench's speed of about 50,000 mc_clk cycles a second (169,000 cycles in
3.3 s over the twelve runs) that is nearly three minutes, against the 40 s
that all runs together may take, so the case is only long,
not impossible, and is left to review at the ports. The row batcher unit bench
drives the line indices itself, so after release 2.1 it gained a phase with
regions of 21 and 22 bits and random 24-bit indices. Its reference places
each line by the mask of the specification, and with M0 forced in the
intake it reports the first drain address with bit 22 kept, in both
structures.

T5. M91 and M95 write the arriving value into the first free entry although
nothing arrives, and the count does not move, so the entry is rewritten by the
next real arrival before it is counted. Each mutated cell is one iteration of
the unrolled loop, so the change happens only where that entry is the first
free one: entry 7 of the allocator's ready list and entry 4 of the close
queue. Equivalence proofs from reset now stand for both (run record
*Equivalence proofs of the entry-write mutants*). M97 lets the coalescer report idle
while a write buffer holds a slot of an open line. Its gate can then close
with the slot buffered, but the slot is written back once the gate opens
again, and the line cannot leave before that: its close keeps the gate open
(``close_valid`` is part of the activity term) and the close look-up waits for
the buffer. A flush passes its stop step early but closes the line in its
close step in the same way.

Release 1.1. The mutation check of the ECO configuration draws its mutants
from the patched sources, so its draw differs from 1.0's in a few places. In
the clean ``make signoff`` run of commit ``5f2f439`` (run record *ECO of
release 1.1*) two mutants of the draw over all modules lie in the release
level: M18 holds bit 0 of ``throttle_release_q`` at 0 and is caught by
``throttle``, and M100 forces the ``THROTTLE`` write match of
``throttle_hysteresis_q`` and is caught by ``ahb``. The clock-gate enable
mutants are M23, M26 and M27 over all modules and M105 in control logic,
caught by the gate bench alone, as in T1. The run caught 27 of 30 over all
modules with the gate bench (24 of 30 by the sign-off testbench alone) and
17 of 20 in control logic, and left six survivors with the same numbers and
the same changes as 1.0's, M0, M6, M10, M91, M95 and M97, which T3 to T5
answer.

T6. The grade's draw (the whole sign-off run of commit ``c54fb94``) catches 26
of 30 over all modules and 15 of 20 in control logic in a normal run. A run
without the gate testbench, which counts what a release counts, catches 24 of
30 and 15 of 20 (run record *Mutants of the grade at a release*), and the
grade's release run at commit ``19ca57d`` gave the same count with the same
survivors (run record *Release run of the 1.2 GHz grade*). The six
survivors over all modules are classed below. As for T1, class 1 is a run from
reset, keeping to the protocols of *Creek-MSE interface*, that shows an output
difference, and class 2 a counterexample that needs something no legal run
has.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - Mutant
     - Change
     - Class
     - Reason
   * - M23, M26
     - the ``u_cg_stream1`` and ``u_cg_regs`` enables held at 1
     - 2
     - The proof stops at its CPU limit. Without it, its counterexample of one
       frame from all-zero registers differs only at the gate cell's enable
       pin, as in T1. No port differs in 72 lockstep runs of each.
   * - M0
     - bit 22 of the index mask
     - none found
     - The same change as 1.0's M0 (T4). It needs 2^22 line opens.
   * - M6, M10
     - a slot queue and a write buffer compare of the close look-up
     - 1
     - The same changes as 1.0's M6 and M10 (T3). An early release loses no
       write, but a close held back moves a line on the write port or a lane
       credit, in 44 and 62 of 72 lockstep runs (1.0's M6 and M10: 10 and 18
       of 24).
   * - M11
     - ``release_load`` stuck at 1 (M106 of the draw in control logic makes
       the same change)
     - 1
     - A held release is widened or dropped, the close queue frees a place a
       cycle earlier or later, and a lane credit rises at another edge. The
       lockstep runs show it in ``contention`` and ``pool`` with every seed,
       and the directed case ``tests/mutants/close_hold_tb.sv`` in 28 of 32
       runs.

T3's slack grows in the grade. The write side is unchanged and reaches its bank
by t+9, while the registered release, the intake's sum stage and the burst
records written a cycle later put the earliest drain read of a released line
at t+15 instead of t+12, measured with a probe beside the twelve runs. So the
grade has six cycles of slack where 1.1 has three.

M6, M10 and M11 are real changes at the ports, within the freedom that the
interface leaves to the timing of credits, handovers and lines. The sign-off
testbench checks what the interface fixes and passes them. T3's sentence that
no input sequence can make the loss visible holds for a lost write, not for
the ports, in the releases as in the grade. The coalescer unit bench checks
the rule that a registered release is handed over at the next free edge or held
unchanged, and stands in for it. After release 2.1 it gained a check of
every close look-up, each cycle, against the slots that it has
sent and not yet seen written to a bank: a look-up that answers free while
such a slot of the line is held releases the line early, and one that answers
blocked with none held holds a close back and moves a line or a credit at the
ports. Both changes of the draws fail it, M6 (lane 0's slot queue, bit 2 of
the head line stuck at 1) as a look-up answered free and M10 (bank 7's write
buffer, entry 0's valid bit inverted) as one answered blocked, each forced in
the bench in that one instance as the draw makes it (``+mutant_queue_compare``,
``+mutant_buffer_valid``) with and without the grade's define. The RTL's own
assertion that no line is released with a write in a bank's buffer also fires
on both in that bench, and is not read by the mutation check, which takes the
RTL without assertions. Only M23 and M26 are the sign-off command's
fault. If the command set them aside, it would draw two more mutants, by the
order of the draws M32 and M33, which the sign-off testbench catches in
runs outside the check, and the count would be 26 of 30, the bar, with M0,
M6, M10 and M11 as the four survivors that it allows.

The draw in control logic passes its bar with 15 of 20 and leaves M93, M96,
M99, M103 and M106. M93 and M96 are the allocator's and close queue's entry
writes of T5, M99 holds ``buffers_empty`` true as M97 of T5 does, and M106
makes M11's change. M103 never copies bits 47 to 32 of the burst counter
(counter 5) into its snapshot, which matters only past 2^32 bursts, which no
run at the ports reaches. The control register unit bench puts the counters
just below such a boundary in its carry cases and fails on M103 forced in
its one place (``+mutant_snapshot_upper``, run by ``make unit-benches``). The
coalescer unit bench fails on M106's change (``+bad_release_hold`` forces the
same ``release_load``) and on M99's, ``buffers_empty`` blind to one bank,
run for each of the eight banks since the description does not name the bank
(``+mutant_buffers_empty_bank=B``), in both structures, so that M97 of 1.0
and 1.1 is covered too. M93 and M96 change only entries outside
the kept count, as T5 says, and no bench checks those entries. After release
2.1 each was proven equivalent to the source from reset, the allocator
where the stream units read it (a line only with its grant) and the close
queue where the coalescer and the batcher read it (a look-up as any
function of the queried line, a presented line only with its valid bit),
with and without the grade's define, so that M91 and M95 of 1.0 and 1.1
are covered too. The same proofs find a difference in two bad inputs that
write counted entries, and in each mutant without those qualifiers (run
record *Equivalence proofs of the entry-write mutants*).

Compact derivative of the 1.2 GHz grade
---------------------------------------

The derivative's plan was worked through against the requirements, the
grade's frozen netlist and the grade's layout. The findings below changed the
plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A die of 32,000 um2 cannot start at 53% with the frozen netlist. Its
       cells and macros take 10,086 and 8,333 um2, 18,419 um2 in all. The
       largest 1.3:1 core inside 32,000 um2 of die with the 2.16 um margin is
       153.07 by 198.99 um (30,460 um2) before grid rounding, and starts at
       60.5%. 53% needs 34,753 um2 of core and a die of 36,396 um2, so a
       floorplan check held to 53% fails on every compact outline. Reaching
       53% would take 2,275 um2 (22.6%) of cells out of the frozen RTL,
       where the buffering for the sustained rate sits.
     - serious
     - The derivative has a starting utilization of its own, 60.6% on the
       grids, stated in the specification as a departure from the 53% of the
       requirements' outline. Releases 1.0, 1.1 and 2.0 keep that outline
       and stay buildable. The derivative's floorplan check holds its own
       die, core, aspect and starting utilization and the die area goal of
       its own limits.
     - ``make compact-check-floorplan`` in CI;
       ``make compact-check-floorplan-demo`` (aspect 1.5, utilization held
       to 53%, die 170 um wide, each failing); the derivative's whole
       sign-off run with the die area goal
   * - C2
     - A count of the M5 to M7 tracks over the eastern coalescer column
       overstates the drain's crossing to the east. Over a macro only M5 to
       M7 are free for signals, and M5 and M7 run north to south.
     - minor
     - The drain's words cross the column on M6, counted alone. The column's
       168.58 um hold 2,254 free M6 tracks once the grid's M6 straps are
       taken out, and 766 nets cross there in the derivative's routed layout.
     - detailed routing with no violation (run record *Placement of the
       compact derivative*); sign-off DRC of the derivative
   * - C3
     - The starting utilization of the core hides how full the rows are,
       since macros and halos take over a third of the core.
     - minor
     - The density is counted in the rows left beside the macros and halos,
       58.1% once the flops are swapped for scan flops and the taps placed,
       and 62.8% after the flow, when the core is 68.0% full.
     - run record *Placement of the compact derivative* (the rows of each
       stage's DEF); global routing without overflow

The budgets below were worked out again for the derivative and hold without
a change.

- The write port's 298 pins need 14.3 um of the 203 um east edge at the M4
  pitch, and take 28.5 um of their 30 um window with a free track between
  pins.
- The static drop would be 2.17% even if the grade's whole 1.77% scaled
  with the cell density in the rows, 1.225 times the grade's, against the
  limit of 2.5%. It is an estimate on typical-only SRAM models, which the
  derivative's sign-off run replaces.
- Lane pin to decision stays 8 cycles plus the pointer's crossing, at most
  8.48 cycles with the 400 ps bound, since the RTL and constraints are the
  grade's.
- mc_clk insertion stays near the grade's, within 350 ps. The flow's own
  report on the routed layouts of run record *Placement of the compact
  derivative* gives 268.2 ps for the derivative and 266.8 ps for the grade,
  whose sign-off clock report gave 287.4 ps. The shorter trunks did not lower
  it.
- Lane 1's capture clock arrives at 72.6 ps and its data 33.7 ps ahead of
  the clock on the same report, within the limits of 90 and 40 ps but closer
  to them than the grade's 57.6 and 18.8 ps. The derivative's sign-off clock
  report measures both.

Spare cells (release 2.2)
-------------------------

The plan for spare cells and the rules of the metal-only change that follows
them were worked through against the budgets and at limits and mode changes:
island area and reach, ties, what each flow stage does to the spares, clock
gating, scan, the timing of a change and what the frozen check can compare.
The ids start with SP, because S1 to S6 already name cases above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - A used spare flip-flop clocked from the nearest leaf net can sit behind
       the wrong clock gate. A lane 0 register added near the west pins would
       find a FIFO entry's gated net, clocked one cycle in 16 at full rate, or
       the lane capture net, held to 90 ps insertion and 20 ps spread. A
       batcher register on an egress leaf holds a stale value while the
       egress gate is closed.
     - serious
     - The flip-flop takes a leaf driven by the same gate, or the same ungated
       net, as its register in the patched netlist, never a lane capture net,
       and the spare is chosen near that branch. The metal-only ECO stage
       compares each used flip-flop's gate with the patched netlist and fails
       on a difference.
     - the ECO stage's gate comparison, seen failing on a change that names
       the wrong gate (``make spares-metal-eco-demo``); in 2.3, equivalence
       with the gate proved as an enable and the clock reports of the leaf
   * - SP2
     - The frozen check of 2.3 would compare it with a rebuilt 2.2, not the
       released one. ``make signoff`` rebuilds both from one checkout, so an
       edit to the spare stage or the 2.2 settings moves the spares, the
       rebuilt 2.2 follows, and the frozen check still reports no cell moved
       while the base differs from the masks made for 2.2.
     - serious
     - From its release commit on, 2.2 rebuilds byte for byte. Its release
       record keeps the SHA-256 of its routed DEF and a digest of each GDS
       layer, and the rebuild is compared with them.
     - ``make spares-release-compare`` in ``make signoff``, seen failing on a
       moved spare in the DEF and a moved M8 shape in the GDS
       (``make spares-release-compare-demo``); ``make release-files`` for
       the netlists and DEFs of 1.0 to 2.1, seen failing on a changed
       checksum (``make release-files-demo``)
   * - SP3
     - Dead-logic removal can delete the spare flip-flops. Each island's two
       flip-flops have an open output and a tied clock and data, and the
       plan gave dont_touch to the gates and tie nets only.
     - serious
     - The flip-flops are dont_touch too, from the spare stage on. The tree
       builder accepted them, because their clocks are tie nets that it never
       takes as sinks.
     - the added-cells count with its spare class on every stage from
       ``7_1_spares`` to ``15_eco`` (``make spares-added-cells``, seen
       failing on a spare left out of a stage and a spare moved); the
       floorplan check's island count and mix
   * - SP4
     - A second XOR2 in one change binds to the next island, about 100 um
       of wire and 100 to 130 ps at 0.833 ns.
     - minor
     - Each island holds two of every common master, the ECO stage binds a
       change island by island for the least wire, and every path through a
       tapped driver is timed again.
     - the island mix in the floorplan check; the ECO stage's trial
   * - SP5
     - The netlist of the 2.3 layout and the reference of its equivalence
       could be confused.
     - minor
     - The resynthesized netlist guides the mapping and is the reference. The
       hand-off netlist is written from the routed layout, and a used spare
       flip-flop takes the name of the patched register.
     - the rules of section *Spare cells (release 2.2)* of the specification
   * - SP6
     - A check in CI that runs before the spare stage never sees the islands.
     - minor
     - CI takes 2.2 through the spare stage and detailed placement, with
       equivalence, the early sign-off run and the floorplan check.
     - ``make ci``
   * - SP7
     - The starting utilization could be read with the spares in it, and the
       macros' area confused with the fixed cells'.
     - minor
     - The starting utilization stays 60.6%, since the spares enter after
       global placement. The macros take 8,333 um2, and 8,604 um2 is the
       fixed cells with the taps.
     - the floorplan check of 2.2

The budgets below were worked out again and hold, with the grid as built.

- The plan's 40 islands at about 23 um hold a 25 um reach only in open area.
  The grid of 7 by 9 points over the whole core gives 63 islands, and the
  worst reach is 24.27 um.
- The 1,512 spare cells take 188.3 um2, 0.62 points of the core.
- The islands' own 126 tie cells stand where tie repair would have added one
  tie cell for each of 3,087 spare inputs.
- The static drop stays near the derivative's, since the spares draw
  leakage alone.
