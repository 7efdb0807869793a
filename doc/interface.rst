Creek-MSE interface
===================

This page gives what you see at the ports and registers of ``creek_mse``,
fully enough to build a model or a testbench from it. Where two requests can
meet on one address or resource, it gives the outcome, or says that the order
is free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Timing at the pin
   * - ``lane0_clk``, ``lane1_clk``
     - in
     - 1
     -
     - 1.0 GHz, forwarded with the lane
   * - ``lane0_rst_n``, ``lane1_rst_n``
     - in
     - 1
     - async
     -
   * - ``lane0_valid``, ``lane1_valid``
     - in
     - 1
     - laneN_clk
     - valid from 110 ps before to 110 ps after the rising edge
   * - ``lane0_data``, ``lane1_data``
     - in
     - 48
     - laneN_clk
     - as the valid
   * - ``lane0_credit``, ``lane1_credit``
     - out
     - 1
     - mc_clk
     - output delay 400 ps
   * - ``wr_valid``
     - out
     - 1
     - mc_clk
     - output delay 450 ps
   * - ``wr_data``
     - out
     - 256
     - mc_clk
     - output delay 450 ps
   * - ``wr_cmd``
     - out
     - 40
     - mc_clk
     - output delay 450 ps
   * - ``wr_ready``
     - in
     - 1
     - mc_clk
     - input delay 550 ps
   * - ``sched_occupancy``
     - in
     - 7
     - mc_clk
     - input delay 500 ps
   * - ``mc_clk``, ``mc_rst_n``
     - in
     - 1
     -
     - 1.0 GHz
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - 500 MHz
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1
     - hclk
     - input delay 900 ps
   * - ``haddr``
     - in
     - 12
     - hclk
     - input delay 900 ps
   * - ``htrans``
     - in
     - 2
     - hclk
     - input delay 900 ps
   * - ``hsize``
     - in
     - 3
     - hclk
     - input delay 900 ps
   * - ``hwdata``
     - in
     - 32
     - hclk
     - input delay 900 ps
   * - ``hrdata``
     - out
     - 32
     - hclk
     - output delay 800 ps
   * - ``hreadyout``, ``hresp``
     - out
     - 1
     - hclk
     - output delay 800 ps
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - static in each mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - per chain
     - 10 ns in ``shift``

Every input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output
drives 4 fF. The lane budget holds at the pins and counts from the lane clock
pin. The mc_clk and hclk budgets count from the mean clock arrival at the
registers. ``scan_out`` is tied low in the RTL and driven by the chains after
stitching. In ``func``, ``scan_en`` and ``test_mode`` are 0. The 1.2 GHz
grade's clocks and budgets are in section *1.2 GHz grade*.

Records and lanes
-----------------

A record is 48 bits: ``[41:0]`` is the line address and ``[47:42]`` the stream
ID. The sender moves a record by holding ``laneN_valid`` high for one lane
clock edge with the record on ``laneN_data``.

The sender holds 16 credits per lane after a reset of that lane's FIFO, and
sends a record only while it holds a credit. Each mc_clk cycle in which
``laneN_credit`` is high returns one credit. A credit is returned for every
record read from the FIFO, including records that the throttle drops. The
credit pulse is registered at the edge that reads the entry, so it leaves
between 3 + d and 4 + d mc_clk cycles after the record's pin edge when the
FIFO was empty, where d is the write pointer's crossing, at most 0.2. To sustain one
record a cycle, the sender must be sending again within 10 mc_clk cycles of a
credit. A record sent without a credit can overrun the FIFO, and its fate is
undefined.

Records of one lane keep their order. Records of the two lanes have no order
between them except where this page gives one.

Throttle
--------

The registered occupancy ``occ`` is ``sched_occupancy`` sampled at every mc_clk
edge. Each lane has a 16-bit Fibonacci LFSR for the polynomial
x^16 + x^14 + x^13 + x^11 + 1. Its feedback is
``q[15] ^ q[13] ^ q[12] ^ q[10]`` and its next value ``{q[14:0], feedback}``.
After ``mc_rst_n`` lane 0's LFSR holds ``16'hACE1`` and lane 1's ``16'h5A3C``.
It advances exactly once for each record read from the lane's FIFO.

With ``k = THROTTLE.shift`` and ``N = 2^k``, a record read at an mc_clk edge is
dropped when all three hold: ``k`` is not 0, ``occ`` (its value before that
edge) is greater than ``THROTTLE.level``, and ``q & (N - 1)`` (``q`` before the
advance) is not 0. Otherwise it passes. So while the occupancy stays above the
level, one record in about N of each lane passes. A dropped record counts in
``THROTTLE_DROPS``, returns its credit, and changes neither the stream history
nor the filter.

The rule above is release 1.0's. Release 1.1 adds a release level, so that the
sampling does not switch on and off at the scheduler's rate while the
occupancy moves by a few entries around the level. With ``L =
THROTTLE.level`` and ``h = THROTTLE.hysteresis``, the release level is ``R =
L - h`` when ``h`` is less than ``L``, and 0 otherwise. One engaged state
``held`` serves both lanes. At each mc_clk edge ``t``, with ``occ``, ``k``,
``L``, ``R`` and ``held`` taken as they are before that edge, the throttle is
engaged when

``E(t) = (k != 0) and (occ > L or (held and occ > R))``

and ``held`` takes the value of ``E(t)`` at that edge. A record read at edge
``t`` is dropped when ``E(t)`` holds and ``q & (N - 1)`` is not 0. The LFSRs,
counters and credits are those of release 1.0. In release 1.0 the rule is
the same with ``held`` always 0. ``held`` is 0 after ``mc_rst_n`` and is
cleared by no other reset. Each lane registers ``sched_occupancy`` at every
mc_clk edge without a reset, so the two lanes' copies of ``occ`` are equal
from the first edge on, and lane 0's ``E(t)`` is the one that ``held`` takes.

.. list-table::
   :header-rows: 1

   * - Case (release 1.1)
     - Outcome
   * - ``h`` is 0
     - ``R`` equals ``L``, so ``E(t)`` is ``k != 0 and occ > L``, and every
       record is dropped or passed as in release 1.0, cycle for cycle.
       Software written for release 1.0 writes 0 to the bits that this page
       lists as unused, and so sees no change.
   * - ``occ`` rises above ``L``
     - Engaged at that edge.
   * - ``occ`` falls to ``R + 1`` up to ``L`` while engaged
     - Still engaged.
   * - ``occ`` falls to ``R`` or below
     - Released at that edge. It engages again only once ``occ`` is greater
       than ``L``.
   * - ``h`` equal to ``L`` or greater
     - ``R`` is 0, so once engaged the throttle stays engaged until ``occ`` is
       0.
   * - ``L`` is 127
     - ``occ`` never exceeds it, so a released throttle never engages. A
       throttle that was engaged when ``L`` was written as 127 stays engaged
       until ``occ`` falls to the new ``R``.
   * - ``k`` is 0
     - No record is dropped and the throttle is released. After a later write
       of a ``k`` other than 0 it engages only once ``occ`` is greater than
       ``L``.
   * - ``THROTTLE`` written while engaged
     - ``L``, ``k`` and ``R`` change together at the edge that loads the
       mc-side copies. At that edge ``E(t)`` still uses the old values, and
       from the next edge on the new ones, with ``held`` as that edge left
       it. So raising ``L`` above ``occ`` keeps the throttle engaged while
       ``occ`` is above the new ``R``, and writing ``h`` as 0 releases it at
       the first edge where ``occ`` is not above the new ``L``.
   * - ``mc_rst_n`` while engaged
     - Released. The mc-side copies read 0 until the replay after the reset,
       so ``k`` is 0 and the throttle stays released until the replay. It
       engages again only once ``occ`` is greater than the replayed ``L``.
   * - ``laneN_rst_n`` while engaged
     - ``held``, both copies of ``occ`` and the mc-side copies are kept, so
       the other lane goes on dropping as before, and so does this lane once
       its FIFO delivers records again.
   * - ``hresetn`` while engaged
     - ``held`` and the mc-side copies are kept and go on following ``occ``,
       but FIFO reads wait for the enable, which only the next transfer sets,
       with every register's new value. The hclk-side ``THROTTLE`` reads 0
       until it is written again.

Signature and duplicate filter
------------------------------

Every stream (64 per lane, lanes apart) has a 24-bit history, 0 after
``mc_rst_n``. For a line address ``a`` the fold is
``fold(a) = a[23:0] ^ {6'b0, a[41:24]}``. A record that passes the throttle
sets its stream's history to the fold of its own address, whether it is kept
or dropped by the filter.

The signature of a record is the CRC-32 with polynomial ``0x04C11DB7``, initial
value 0, no reflection and no final XOR, of the 72-bit message
``{stream_id[5:0], address[41:0], history[23:0]}`` taken from its most
significant bit, where the history is the stream's value before this record.
Bits ``[2:0]`` of the signature choose the filter bank, bits ``[9:3]`` the row.
A row holds two slots, newest first, and each slot stores ``sig[31:10]`` with a
valid bit. All slots are empty after the sweep that follows ``mc_rst_n``.

A record hits when its row holds a valid slot with the same ``sig[31:10]``. A
hit drops the record, counts in ``FILTER_DROPS`` and leaves the row as it is. A
miss keeps the record and writes its slot in front, so the older slot moves
behind and the slot that was behind is lost.

The filter takes each bank's requests one at a time in grant order, and every
decision equals one taken against all earlier writes in that order.

- Records of one lane are decided in their own order.
- When both lanes' records want one bank in the same cycle, the bank's
  priority lane goes first and the other follows in the next cycle. Each bank's
  priority starts at lane 0 after ``mc_rst_n`` and passes to the other lane
  after every cycle in which both lanes wanted that bank.
- So when both lanes send a record with the same signature at the same time,
  exactly one is kept and the other is dropped as a duplicate. Which lane keeps
  it depends on the bank's priority and on the lanes' phase, and is free.

Lines and slots
---------------

Each stream holds at most one open line. A kept record takes the next slot of
its stream's open line, from slot 0 up. A stream with no open line opens one
from the pool of 256 lines, and the line takes the next metadata index from a
24-bit counter that starts at 0 after ``mc_rst_n``. When both lanes open a line
in one cycle, lane 0 takes the lower index. A line closes when its eighth slot
is written, or as a partial line during a flush.

A slot is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[47:0]``
     - record
   * - ``[48]``
     - valid
   * - ``[54:49]``
     - Hamming check bits c0 to c5
   * - ``[55]``
     - overall parity p
   * - ``[63:56]``
     - zero

The check bits cover bits 48 to 0 (d0 to d48). In the codeword, positions 1 to
55, check bit ci stands at position 2^i and the data bits fill the other
positions in increasing order (d0 at 3, d1 at 5, d2 at 6, d3 at 7, d4 at 9 and
so on). ci is the XOR of the data bits whose position has bit i set, and p is
the XOR of all data and check bits. The all-zero word is a valid codeword.

On the way out each slot below the line's fill count is checked. A single
error is corrected, counted in ``ECC_CORRECTED``, and the slot leaves with
clean check bits. A double error is counted in ``ECC_UNCORRECTABLE`` and the
slot leaves as 64 zeros. A slot at or above the fill count leaves as 64 zeros
and is not checked. So every slot on ``wr_data`` is a clean codeword, and a
reader takes a slot with valid 0 as empty.

Write port and bursts
---------------------

The metadata line address of a line is ``REGION_BASE + (index mod
2^REGION_SIZE)``, 36 bits, in units of 64 bytes. Its DRAM row is 2 KB, so the
row tag is the address shifted right by 5. Closed lines are binned by row. A
bin holds one row tag and up to eight lines in the order they arrived, and
there are ``NUM_ROW_BINS`` bins. Up to two lines arrive in one cycle, lane 0's
first, and both join one bin when they share a row.

A burst is one bin's lines and leaves as one unit. A bin becomes a burst in
these cases:

- it holds eight lines (a full burst of 512 bytes);
- a line arrives for a row that has no bin and no bin is free, so the oldest
  bin leaves as a short burst;
- fewer than 32 lines of the pool are free, so the oldest non-empty bin
  leaves, one a cycle;
- a flush is in progress.

In one cycle the lane 0 line is placed first, then the lane 1 line, then at
most one early or flush move of the oldest bin, which happens only when
neither line made a bin leave. The oldest bin is the one opened earliest. A
bin that the lane 0 line filled is free again for the lane 1 line.

Bursts leave in the order they were formed, and the lines of a burst in the
order they joined the bin. Two lines with one metadata address (which happens
only when the index wraps in a small region) leave in the order they closed.

Each line is two beats of 256 bits. Beat 0 carries slots 0 to 3 (slot s at
bits ``[64s+63:64s]``) and beat 1 slots 4 to 7. ``wr_cmd`` is held for both
beats of a line:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[35:0]``
     - metadata line address
   * - ``[38:36]``
     - position of the line in its burst, 0 to 7
   * - ``[39]``
     - last line of the burst

A beat moves at an mc_clk edge where ``wr_valid`` and ``wr_ready`` are both
high. ``wr_valid`` may drop between beats and between lines, but once high it
stays high until the beat moves. While ``wr_valid`` is high and ``wr_ready``
low, ``wr_data`` and ``wr_cmd`` hold.
The drain reads a line only when the egress has room for both of its beats, so
``wr_ready`` low never loses a beat.

Registers
---------

The registers sit on a 32-bit AHB-Lite subordinate port on hclk, addressed by
``haddr[11:0]``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x43524B01``
     -
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` enable, ``[1]`` flush (write 1 to start, reads 0)
   * - ``0x008``
     - ``STATUS``
     - RO
     - 
     - ``[0]`` flush busy, ``[1]`` enable active on the mc side, ``[2]`` sweep
       busy, ``[3]`` register transfer busy
   * - ``0x00C``
     - ``THROTTLE``
     - RW
     - 0
     - ``[6:0]`` level, ``[10:8]`` shift k, ``[22:16]`` hysteresis (release
       1.1; in release 1.0 these bits read 0 and ignore writes)
   * - ``0x010``
     - ``REGION_BASE_LO``
     - RW
     - 0
     - metadata line address base ``[31:0]``
   * - ``0x014``
     - ``REGION_BASE_HI``
     - RW
     - 0
     - ``[3:0]`` base ``[35:32]``
   * - ``0x018``
     - ``REGION_SIZE``
     - RW
     - 24
     - ``[4:0]`` log2 of the region's lines, 5 to 24 (a write below 5 stores 5,
       above 24 stores 24)
   * - ``0x01C``
     - ``SNAPSHOT``
     - WO
     -
     - any write copies every counter into the snapshot
   * - ``0x020``
     - ``ECC_INJECT``
     - RW
     - 0
     - ``[5:0]`` bit a, ``[13:8]`` bit b, ``[16]`` flip bit a, ``[17]`` flip
       bits a and b
   * - ``0x040 + 8i``
     - counter i, low
     - RO
     - 0
     - snapshot bits ``[31:0]``
   * - ``0x044 + 8i``
     - counter i, high
     - RO
     - 0
     - snapshot bits ``[47:32]``

The counters are 48 bits wide, live on the mc_clk side and are cleared by
``mc_rst_n``:

.. list-table::
   :header-rows: 1

   * - i
     - Counter
     - Counts
   * - 0
     - ``RECORDS_IN0``
     - records read from the lane 0 FIFO
   * - 1
     - ``RECORDS_IN1``
     - records read from the lane 1 FIFO
   * - 2
     - ``THROTTLE_DROPS``
     - records dropped by the throttle, both lanes
   * - 3
     - ``FILTER_DROPS``
     - records dropped as duplicates, both lanes
   * - 4
     - ``LINES_OUT``
     - lines sent on the write port
   * - 5
     - ``BURSTS_OUT``
     - bursts whose last line has left the batcher (equal to the bursts sent
       once the write port is idle)
   * - 6
     - ``ECC_CORRECTED``
     - slots with a corrected single error
   * - 7
     - ``ECC_UNCORRECTABLE``
     - slots with a double error

Accesses
   Bits that no field above names read 0 and ignore writes. Write them as 0,
   because a later release can give them a meaning, as release 1.1 did with
   ``THROTTLE[22:16]``.

   Only word accesses (``hsize`` 2) to the addresses above are supported. Any
   other access (a narrower size, an unlisted address, or a write to a
   read-only register) gets the two-cycle ERROR response and has no effect.
   Other accesses complete with no wait state, except in the cases below.

Transfers to the mc_clk side
   ``CTRL``, ``THROTTLE``, ``REGION_*`` and ``ECC_INJECT`` have copies on the
   mc_clk side. One request and acknowledge transfer carries all of them at
   once, with flags for a flush, an ECC injection and a snapshot. A write to
   one of these registers that finds no transfer started joins the next one
   and completes with no wait state. A write that finds a transfer in flight
   is held with ``hreadyout`` low until that transfer ends, at most 12 hclk
   cycles. Writes reach the mc_clk side in order and none is lost. A read
   returns the hclk side's value at once. ``SNAPSHOT`` holds ``hreadyout`` low
   until the snapshot is taken, at most 8 hclk cycles, or 20 when it finds a
   transfer in flight, so a counter read after it returns the snapshot. A
   read of ``SNAPSHOT`` returns 0.

Flush
   Writing ``CTRL.flush`` as 1 starts a flush. ``STATUS.flush_busy`` reads 1 in
   every read that follows that write, until every line that was open or
   binned when the flush started has left the write port. FIFO reads wait
   during the flush, and the records sent meanwhile wait in the FIFO. A flush
   write whose transfer reaches the mc_clk side before the running flush has
   ended has no effect.

ECC injection
   Setting ``ECC_INJECT[16]`` flips bit a of the next slot written into a
   coalescer bank buffer after the request reaches the mc_clk side (lane 0's
   slot first when both lanes write in one cycle), and ``ECC_INJECT[17]``
   flips bits a and b. With ``[16]`` and ``[17]`` both set, bits a and b are
   flipped. The register clears both flags once the slot is written, and its
   bit fields keep their values. With ``[17]`` and a equal to b nothing is
   flipped. A request that reaches the mc_clk side while an earlier one still
   waits for its slot replaces it. ``mc_rst_n`` drops an injection that has
   reached the mc_clk side, and ``ECC_INJECT[17:16]`` then read 0. Bits 56 to
   63 are not stored, so a flip there has no effect and counts nowhere. A
   syndrome that points above position 55 is taken as a double error.

Enable
   FIFO reads, and so credit returns, wait for ``CTRL.enable``, for the end of
   the sweep after ``mc_rst_n``, and for the end of any flush. Until then the
   FIFO fills up to the sender's 16 credits. Set the region and the throttle
   before the enable. Change ``REGION_*`` only while no line is open or
   binned, that is before the enable or after a flush with the enable off,
   because a line takes its metadata address when it leaves the batcher.
   ``THROTTLE`` may change at any time and applies to the records read after
   the transfer reaches the mc_clk side. In release 1.1 its hysteresis field
   crosses in the same transfer as its level and shift. An ``hresetn`` that
   falls while a transfer is on its way leaves the mc-side copies with all
   their old values or all the new ones.

Resets
------

Each clock has its own reset pin, asserted low asynchronously and released
through a synchronizer in its own domain. No port accepts a transfer while the
logic behind it is in reset.

Every reset pin must stay low for at least 16 cycles of its own clock. That
covers the synchronizer, the two flops after it, the clock gates and the
handshake that empties a lane FIFO from both sides. Each reset alone does the
following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Survives
     - Ports usable again
   * - ``mc_rst_n``
     - both lane FIFOs on both sides, read registers and LFSRs (reseeded),
       stream tables and filter (by the sweep), lines, bins, burst queue,
       egress, counters and snapshot, the mc-side register copies and the
       enable, the throttle's engaged state (release 1.1), a pending ECC
       injection, a flush in progress
     - the hclk-side registers, which are replayed to the mc side in one
       transfer after the reset, enable included
     - lanes from the 24th laneN_clk edge after ``mc_rst_n`` rises, with 16
       credits; records then wait in the FIFO until the replayed enable and the
       end of the sweep
   * - ``laneN_rst_n``
     - that lane's capture registers and FIFO, on both sides
     - records already read from the FIFO, which finish normally and return
       their credits; the LFSR; the throttle's engaged state (release 1.1);
       the other lane
     - from the 20th laneN_clk edge after ``laneN_rst_n`` rises, with 16
       credits
   * - ``hresetn``
     - hclk-side registers and pending transfers; the mc-side enable, at the
       third mc_clk edge after the second hclk edge that follows the fall (4
       to 7 mc_clk cycles at 1.0 GHz, 4.4 to 7.8 at the grade), and a FIFO
       read can still happen at that edge
     - lines, bins, counters, the mc-side throttle and region copies, the
       throttle's engaged state (release 1.1), an ECC injection that has
       reached the mc_clk side, which flips the next slot written; records
       already read finish normally
     - AHB transfers from the 6th hclk edge after ``hresetn`` rises

Counting the first edge after the rise as the first, the edge in the last
column is the first that takes a record (an address phase).

After ``hresetn`` alone nothing is replayed, and the registers read their
reset values. The next transfer carries ``CTRL`` and ``THROTTLE`` as they
read, so program the throttle again before the enable. A region register
reaches its mc-side copy only once it has been written after the reset, so
lines that leave before then keep the region written before it.

While a reset pin is low the sender may only spend the credits it still holds,
and records sent then are lost, except that records sent in the first two lane
cycles of a lane reset may still be delivered. From the release of the pin to
the edge given above the sender must not send, because a record sent then can
return an extra credit. During ``mc_rst_n`` a beat can still move at the third
mc_clk edge after the fall, and ``wr_valid`` and the credits are 0 after it,
so a line can be cut after its first beat. From the second hclk edge after ``hresetn``
falls until it rises, ``hreadyout`` is 1 and ``hresp`` 0, and no transfer is
taken. As AHB requires, a manager starts no transfer while ``hresetn`` is low.

During a lane reset the FIFO entries' clock gates open only once the mc side
has stopped reading. The entries hold no state that a reset must clear, and
opening them earlier would let the capture register overwrite an entry that is
still being read.

1.2 GHz grade
-------------

The 1.2 GHz grade has the ports, registers and rules of release 1.1, with
mc_clk and both lane clocks at 0.833 ns. Its budgets are counted from the
same points as those of section *Ports*, the lane window at the pins against
the lane clock pin and the mc_clk and hclk budgets from the mean clock
arrival at the registers. Drivers and loads are as given there.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Releases 1.0 and 1.1
     - Grade
   * - ``mc_clk``, ``lane0_clk``, ``lane1_clk``
     -
     - 1.0 GHz
     - 1.2 GHz (0.833 ns)
   * - ``lane0_valid``, ``lane0_data``, ``lane1_valid``, ``lane1_data``
     - laneN_clk
     - valid from 110 ps before to 110 ps after the rising edge
     - valid from 92 ps before to 92 ps after the rising edge
   * - ``lane0_credit``, ``lane1_credit``
     - mc_clk
     - output delay 400 ps
     - output delay 333 ps
   * - ``wr_valid``, ``wr_data``, ``wr_cmd``
     - mc_clk
     - output delay 450 ps
     - output delay 375 ps
   * - ``wr_ready``
     - mc_clk
     - input delay 550 ps
     - input delay 458 ps
   * - ``sched_occupancy``
     - mc_clk
     - input delay 500 ps
     - input delay 417 ps
   * - ``hclk``
     -
     - 500 MHz
     - 500 MHz
   * - ``hsel``, ``hwrite``, ``hready``, ``haddr``, ``htrans``, ``hsize``,
       ``hwdata``
     - hclk
     - input delay 900 ps
     - input delay 900 ps
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - hclk
     - output delay 800 ps
     - output delay 800 ps
   * - ``scan_in``, ``scan_out``
     - per chain
     - 10 ns in ``shift``
     - 10 ns in ``shift``
   * - resets, ``scan_en``, ``test_mode``
     -
     - as in section *Ports*
     - as in section *Ports*

Apart from what the faster mc_clk shortens, such as the mc_clk half of a
register transfer, nothing differs at the AHB port, at the resets, in the
throttle or in the filter's decisions. The cases below are all that you see
differ from release 1.1 at the ports, and every rule of this page holds at the
grade.

Credits
   A record sent into an empty FIFO returns its credit between 3 + d and
   4 + d mc_clk cycles after its pin edge, where d is the write pointer's
   crossing in cycles, at most 0.48. So the credit leaves at most 4.48
   cycles after the pin edge, where release 1.1 gives 4.2. While a lane's
   record waits for its filter bank or for room in the lane's queue of
   granted records, the lane holds one more record than release 1.1 does, so
   a FIFO read, and with it a credit, can come earlier than in release 1.1,
   never later. The sender's rules do not change.

Write port
   For the same lines from the drain, ``wr_valid``, ``wr_data`` and
   ``wr_cmd`` are those of release 1.1 in every cycle, and ``wr_ready`` acts
   at the edge where it is high, as before. Counted from its close, a line
   that nothing else holds reaches the write port three mc_clk cycles later
   than in release 1.1, one cycle in the close queue and two in the
   batcher. Lines return to the pool after their drain read, so they also
   return later. The bursts follow the rules of section *Write port and
   bursts*, but the short bursts that the pool rule and a flush make can
   differ from those of release 1.1 for the same traffic.

Counters
   A counter read returns the same snapshot as in release 1.1, the count at
   the mc_clk edge that applies the ``SNAPSHOT`` transfer with every carry
   then pending included, and the ``SNAPSHOT`` write holds ``hreadyout`` low
   until the snapshot is taken, as before.
   The eight counters agree with each other. *Creek-MSE specification*,
   section *Retimed units*, gives the edges exactly.

Flush
   ``STATUS.flush_busy`` follows the rule of section *Registers*. A flush
   that closes lines ends about an mc_clk cycle later than in release 1.1,
   and one that finds nothing open takes as long.
