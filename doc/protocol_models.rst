Protocol models
===============

Three Murphi models check the protocols of Creek-MSE at the smallest sizes at
which requests collide. The message model (``model/murphi/credit_lines.m``)
covers one lane's credit loop with both resets and the ownership of lines from
the free map to the write port. The pipeline model
(``model/murphi/stream_pipeline.m``) follows the stream-state and filter
pipeline edge by edge and compares it with an atomic reference that handles
one record at a time in grant order. The power-up model
(``model/murphi/lane_clear_start.m``) starts one lane's FIFO clear in every
power-up state and checks that ``mc_rst_n`` alone empties the FIFO. What the
models found and what they
assume belongs in the specification, and each finding names the testbench run
that covers it.

Running the models
------------------

You run all three with ``scripts/run_models.sh``. It needs the ``rumur`` package.
For each model the script generates a verifier with two threads, compiles it
with ``cc -O2 -mcx16``, runs it for at most 300 s and prints the state count
and the verdict. It exits with 1 when a model finds an error or a deadlock,
when a run does not finish, or when the time limit is reached. The verifiers,
their logs and any error trace are in ``build/murphi``.

.. list-table:: Results on this machine, two threads
   :header-rows: 1

   * - Model
     - States
     - Time
     - Verdict
   * - ``credit_lines``
     - 1,098,486
     - about 50 s
     - no error, no deadlock, idle always reachable
   * - ``stream_pipeline``
     - 3,758,095
     - 2 to 2.5 min
     - no error, pipeline always drains
   * - ``stream_pipeline``, release structure
     - 1,706,415
     - about 1 min
     - no error, pipeline always drains
   * - ``lane_clear_start``
     - 11,443,636
     - about 80 s
     - no error, no deadlock, every start clears

The pipeline model is checked with the skid register at S2 of the 1.2 GHz
grade. The release structure is the same file with ``SKID_AT_S2`` set to
false, and ``make model`` does not run it.

Message model
-------------

The sender holds credits and sends records into the lane's capture register,
which samples the pins at every lane edge and writes the FIFO when the lane
side accepts. The mc side reads an entry when its synchronized write pointer
differs from its read pointer, returns a credit at once and passes the record
on. Every change that crosses between the clocks is a separate step, so a
synchronized copy can lag its source by any number of steps. The state
machines on each side react at once to their own inputs, because a reaction
takes one cycle of their clock and anything they send back needs two
synchronizer stages to arrive.

The FIFO is emptied by the handshake of ``lane_ingress``, which the model
follows state for state.

.. list-table:: FIFO-emptying handshake
   :header-rows: 1

   * - Side
     - State
     - Sends
     - Leaves when
   * - lane
     - accept
     - nothing, writes records
     - lane reset, or the mc reset seen in the lane domain (to request)
   * - lane
     - request
     - request
     - it sees stop, clearing the write pointer at that edge (to cleared)
   * - lane
     - cleared
     - request, and clears the write pointer at every edge that sees stop
     - both resets are gone (to release)
   * - lane
     - release
     - nothing
     - stop is gone (to accept), or a new reset (to request)
   * - mc
     - run
     - nothing, reads
     - it sees the request (to stop)
   * - mc
     - stop
     - stop
     - the request is gone and the synchronized write pointer is 0 (to run)
   * - mc
     - arm
     - stop
     - it sees the request after its own reset (to stop)

The mc side holds its read pointer at 0 in stop and arm. The sender starts
again with all its credits once both sides are back in accept and run.

Lines go from the free map to a stream (open) and are closed by the last slot
or by a flush. A closed line waits until none of its writes is left in a
buffer and every line closed before it has gone on, then joins a bin, moves to
the burst queue and returns to the free map at the drain read. The
batcher, the early leave below the free-line limit, the flush sequence and the
write port with its ready are modelled as the interface page gives them.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - credits and FIFO entries
     - 16
     - 2
   * - streams on the lane
     - 64
     - 2
   * - lines
     - 256
     - 3
   * - slots per line
     - 8
     - 2
   * - bins, lines per bin
     - ``NUM_ROW_BINS``, 8
     - 2, 2
   * - burst queue
     - 16 bursts
     - 1 burst
   * - region, lines per DRAM row
     - 2^5 or more, 32
     - 4 with base 1, 2 (so 3 row tags)
   * - early leave below
     - 32 free lines
     - 1 free line
   * - lines with buffered writes before ``slot_ready`` drops
     - four entries per bank
     - 1 line

The model checks these properties:

- The sender never holds more than its credits. While it runs, its credits,
  the capture register and the written entries add up to the limit.
- No entry is written over before it is read, and no entry is read that was
  not written. No record written before an mc reset is read after it, and the
  mc side never reads against a write pointer caught mid-change.
- After every reset the FIFO is empty on both sides and the pointers agree
  before the sender starts again. The sender never sends into a lane that is
  not accepting.
- An open line has exactly one owner, whose stream entry points at it with
  the same fill. Every slot is written once and in order, and a line in
  transit is held in exactly one place.
- No line reaches the batcher with writes in a buffer, and none is drained
  before its writes are done. Two lines with one metadata address leave in the
  order they closed, and a flush leaves no line behind.
- ``flush_busy`` reads 1 while a flush runs.
- From every state, once resets stop, a state can be reached with everything
  drained, all lines free and the sender holding all its credits.

The model leaves these out:

- The second lane, and so the allocator serving two lanes in one cycle and two
  lines arriving at the batcher together.
- The throttle and the filter, which appear only as the choice to drop a
  record at the read.
- The position and last flag in the command, ECC, and ``hresetn``.
- A lane reset while any line is in use or a flush runs. Nothing past the
  FIFO read sees a lane reset, and allowing it there would multiply the state
  count.
- The few cycles between ``mc_rst_n`` and the mc-side logic taking it, since
  the reset clears whatever happens in them.
- The two beats of a line, which are one step that ``wr_ready`` may hold
  back.

Pipeline model
--------------

Each rule firing is one mc_clk edge with its inputs: a record on each lane or
none, and on lane 0 whether the coalescer holds the head back (``slot_ready``
low or no free line). A record enters at the edge that takes its table
address. It hashes in the next cycle (S2), its signature waits for the bank
(S3), and once granted it joins a queue of granted records in which its
decision arrives at the compare edge (S4). The head of the queue retires at S5
and writes its stream entry, and every younger record of its stream in flight,
including one whose table read is taken at that edge, takes the written entry.
The history comes from the youngest older record of the stream in flight, or
else from the table. The bank has two row images, the array write follows the
decision by one edge, and the arbitration alternates priority as the interface
page gives it. A lane presents its signature only when the queue has room for
the decision.

The grade adds a skid register at S2. A record that leaves S1 while the S2
record waits for its grant, or for room in the queue, goes into the skid, and
the skid refills S2 at the grant. S1 moves on only while the skid is empty, so
the stall into S1 is the skid's valid register and no longer the grant. The
skid is one more record in flight. It is searched for the history after S2
and before S1, and it takes the entry write of its stream like every other
younger record, also at the edge at which it refills S2.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - lanes
     - 2
     - 2
   * - streams and addresses on lane 0
     - 64, 2^42
     - 2, 2
   * - records on lane 1
     - any
     - one value, one record at a time, never held at S5
   * - banks, rows per bank, slots per row
     - 8, 128, 2
     - 1, 2, 2
   * - signature
     - CRC-32
     - row is (history + stream) mod 2, tag is the address
   * - granted records per lane
     - 4
     - 2
   * - slots per line
     - 8
     - 2
   * - skid registers at S2 per lane
     - 1
     - 1, which only lane 0 fills

The model checks these properties:

- Every hash uses the history of the stream's previous record.
- Every retiring record carries its stream's current open flag, so no entry
  write is lost to a younger record.
- Every compare sees the row as the reference holds it after all earlier
  grants, so every decision equals the reference's. The array and the images
  together always hold every insert.
- Every decision goes to the youngest granted record of its lane, once.
- A lane that lost the bank wins it the next time it asks.
- The skid holds a record only while S2 holds an older one.
- Once its records are done, each stream's history and open flag equal the
  reference's.
- At every edge without input and without a stall some record moves on, so
  the pipeline empties from any state.

The model leaves these out:

- Seven of the eight banks.
- Lane 1 with more than one record in flight or held at S5, so its skid stays
  empty. Its forwarding is the same logic as lane 0's, which the model covers.
- The line number and the fill count. With two slots a kept record always
  flips the open flag, so a missed forward shows at once.
- The FIFO read register, the throttle, resets and the sweep.
- Images older than two edges, whose rows the array already holds when any
  read sees them.

Power-up model
--------------

Each rule firing is one edge of the lane clock or of mc_clk, and every flop
of that domain takes its value from the state before the edge. The model
starts with the lane reset pin high and ``mc_rst_n`` low, in every
combination of the lane and read states (read state 2'b10 included), write
pointers with any binary and Gray values, the contents of the stop, request
and mc reset crossings and of the lane reset synchronizer, and the two flops
after the mc reset synchronizer. A pointer bit that changed just before an
mc_clk edge may resolve to its old value. ``mc_rst_n`` rises only once every
synchronizer has been loaded since power-up and the request has reached the
mc side, which the minimum reset length gives.

The model checks that the handshake reaches accept and run with every
pointer at 0 when the sender restarts, that it never deadlocks, and after the
restart that no entry is overrun or read stale and that credits balance. The
lane side only moves forward once both resets have ended, so a clear that
does not end shows as a deadlock. The pointers are scaled to 2 bits with 2
credits. Only ``mc_rst_n`` alone is modelled, and the lane power-up bench
(``lane_power_up_tb``) covers the lane reset alone and both resets from
random starts.

Rules the models depend on
--------------------------

These rules are not in the interface page or go beyond it. The RTL must keep
them, and the specification should state them. Each entry in the last column
is what the model reported when run without the rule.

.. list-table::
   :header-rows: 1

   * - Rule
     - Model
     - Without it
   * - ``mc_rst_n`` stays low until the lane side's request has reached the
       mc side, so the minimum length counts the lane-domain synchronizer of
       the mc reset and one request crossing
     - message
     - the lane side can miss a short mc reset and the mc side waits in arm
       for ever (deadlock)
   * - the sender starts again only once both FIFO sides are back in accept
       and run, and the specification gives that time after the release
     - message
     - the sender sends into a lane that is not accepting
   * - the mc side leaves stop only when its synchronized write pointer is 0
     - message
     - the pointers disagree after a reset
   * - the batcher takes a line only when the burst queue has room for every
       burst the line would form, so a full bin always moves at once
     - message
     - the burst queue overruns
   * - the flush moves bins until the lines closed by its sweep have been
       binned and have left
     - message
     - a line closed by the sweep is left behind
   * - a lane presents its signature only with room for its decision
     - pipeline
     - the queue of granted records overruns
   * - the filter writes a row into the array at the edge after the decision
     - pipeline
     - with the write one edge later two images are not enough and a compare
       sees a stale row
   * - a record whose table read is taken at the edge of an entry write of
       its stream takes that write, because the macro returns the old row
     - pipeline
     - that record carries the old line state
   * - S1 moves on only while the skid at S2 is empty, and at a grant the
       skid refills S2 before S1 does
     - pipeline
     - a record passes the one in the skid and is hashed with the wrong
       history
   * - a record entering S1 takes its history from the skid when the skid
       holds the youngest older record of its stream
     - pipeline
     - that record is hashed with the history of an older record
   * - the record in the skid takes the entry write of its stream, also at
       the edge at which it refills S2
     - pipeline
     - that record carries the old line state

Findings
--------

Each finding came from a counterexample of the model run with the rule as
first written. The models now use the fix.

FIFO entries reloaded during a lane reset
   A record is written into entry 0 just before ``lane0_rst_n`` is asserted.
   The lane reset forces every lane-side clock gate open, so entry 0 reloads
   from the capture register, which holds whatever is on the pins. The mc side
   has not yet seen the request, reads entry 0 and passes on a record that was
   never sent. The fix is to open the FIFO entry gates only for a write, in
   reset too. The entries hold data and take no reset, and the pointers decide
   which of them are valid, so the rule that every gate is open in reset does
   not need to reach them. The RTL's check that every entry gate is open in
   reset goes with it. Covered by ``reset_lane`` (reset with records waiting
   and reads running).

Lines with one metadata address overtaking each other
   Line 1 closes at index 0 and waits for the batcher. Lines 0 and 2 open and
   close until the index wraps, and a flush closes line 2, also at index 0.
   With the writes of both lines done, line 2 goes to the batcher first and
   leaves first. The same happens when the earlier line's last slot is still in
   a write buffer. In the design this takes 32 line openings while a closed
   line waits, so the order holds only as long as that wait stays short. The
   fix is that closed lines reach the batcher in the order they closed, each
   also waiting for its own writes. Covered by ``pool`` (wrapped index while
   closed lines wait for the batcher).

A flush cut short by an mc reset
   CTRL.flush is written and the mc side starts the flush. ``mc_rst_n`` then
   clears the flush sequencer, and no line that was open or binned will ever
   leave, so ``flush_busy`` stays 1 for ever. The fix is that the hclk side
   clears ``flush_busy`` when it sees the end of an mc reset, before it
   replays the registers, and drops a flush request that the mc side has not
   taken. The mc side starts a flush only after the replay. Covered by
   ``reset_mc`` (mc_rst_n during a flush).

History forwarded only from the entry write
   Stream 0 on lane 0 sends address 1 and then address 0 one cycle later. When
   the second record hashes, the first is still waiting for the bank, so the
   table holds history 0 and the signature is built from it where the history
   must be 1. Forwarding the S5 entry write serves the line state, but a
   record's history must come from the youngest older record of its stream in
   flight (any stage up to S5, skid registers included), and from the table
   only when there is none. Covered by ``contention`` (one stream back to back
   at distances 1, 2 and 3).

History and line state of the record in the skid
   The skid's rules were checked by running the model without each of them,
   and both runs stopped within a few seconds. Without the history from the skid,
   lane 0 sends stream 0 records C and D back to back while the queue of
   granted records is full, so C waits at S2 and D goes into the skid. A cycle
   later record E of stream 0 takes its table address with S1 empty. The
   youngest older record of its stream is D, but the search of S1, S2 and the
   queue finds C and hashes E with C's history. The same happens when C loses
   the bank instead, and at distance 3 when C waits two cycles. Without the
   entry write into the skid, lane 0 sends record A of stream 0, B of stream 1
   and C of stream 0 back to back. B loses the bank to lane 1, so C goes into
   the skid, and A retires and writes its stream's entry while C waits there.
   C keeps the line state it read and later writes its slot into the line
   state from before A. Covered by the stream-state unit bench (one stream at
   distance 1, 2 and 3 with a filter stall between, the same behind a full
   queue, and an entry write into the skid).

Checks seen to fail
-------------------

To show that the other checks can fail too, the models were run with one
further rule broken at a time. Every run below stopped with the error shown.

.. list-table::
   :header-rows: 1

   * - Model
     - Rule broken
     - Error
   * - message
     - no early leave below the free-line limit
     - deadlock, with a record waiting for a line and two partial bins
   * - message
     - flush closes lines without waiting for the pipeline
     - line left behind by the flush
   * - message
     - line binned while a write is buffered
     - line binned with writes in a buffer
   * - message
     - lane clears its pointer without seeing stop
     - FIFO pointers disagree after reset
   * - power-up
     - write pointer cleared in request alone (``CLEAR_IN_CLEARED`` false)
     - deadlock after 10,144,600 states, the lane side in release and the mc
       side in stop with the synchronized pointer at 1
   * - pipeline
     - no forward of the entry write to the signature stage or to the queue
     - line state forwarded wrong
   * - pipeline
     - forward of the entry write to every stream
     - line state forwarded wrong
   * - pipeline
     - history from the table only, or not from the record just ahead
     - history forwarded wrong
   * - pipeline
     - one image, the oldest matching image, or an image matched on any row
     - compare sees a stale row
   * - pipeline
     - write-back built from the array data
     - filter holds every insert (invariant fails)
   * - pipeline
     - priority never passed on
     - lane loses the bank twice in a row
   * - pipeline
     - head retires only from a full queue
     - pipeline wastes an edge or stops once the inputs stop
   * - pipeline
     - no history from the skid at S2
     - history forwarded wrong
   * - pipeline
     - no entry write into the skid at S2
     - line state forwarded wrong
   * - pipeline
     - S1 moving into S2 at a grant while the skid is full
     - history forwarded wrong
