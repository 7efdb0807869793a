First synthesis and the bin count
=================================

The whole RTL was synthesized at the slow corner with LVT and RVT cells, every
register kept, to count cells before the bin count was fixed.

.. list-table::
   :header-rows: 1

   * - ``NUM_ROW_BINS``
     - Cells
     - Registers
     - Cell area (um2)
   * - 16
     - 67,710
     - 16,632
     - 10,373
   * - 8
     - 61,499
     - 15,156
     - 9,328

Both counts are well above the planned 48,000, and no value from 8 to 24
reaches it, so the bin count takes the lowest accepted value, 8. Synthesis of
single units showed where the cells go: the coalescer with about 19,000 (its
write buffers, drain registers and decoders), the batcher with about 18,000 at
8 bins (its line store of 24 buffers of eight lines and the burst queue),
the egress with about 5,300 (three lines of 512 bits), and the two stream
pipelines with about 3,300 each. The buffering that the sustained rate needs
(a burst queue of 16 and three egress lines) sets most of the excess, not the
bin count.

After the changes recorded in the run record *Sustained workload below the goal* the netlist has
63,389 cells, and the routed block 71,937 placed cells (run
run record *First whole sign-off run*). The specification's estimate of 48,000 is missed by
that margin, and the README lists it.
