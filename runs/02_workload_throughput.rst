Sustained workload below the goal
=================================

The first run of the top-level testbench on the integrated RTL gave::

    workload: window 1, 64 streams: 1958.2 records per 1000 cycles
    workload: window 2, 8 streams: 1969.2 records per 1000 cycles
    ERROR sustained rate 1958.2 records per 1000 cycles, goal 1995

The senders were never short of credits. Counting stall causes at the lane
pipelines' inputs over the run showed two separate causes. With 8 streams a
lane opens eight lines in eight cycles, and the line allocator, which held
four ready lines and refused a found line whenever the ready list had been
full before that cycle's grants, refilled at less than two lines a cycle. With
64 streams in step, 128 lines close within 64 cycles, and the coalescer's
close queue of eight entries filled, because each close waits about three
cycles for its last slot to leave a write buffer.

The allocator now keeps eight ready lines, which sustains two grants a cycle
with no change to the grant path, and the close queue holds twelve closes.

.. list-table::
   :header-rows: 1

   * - Change
     - 64 streams
     - 8 streams
   * - none
     - 1,958.2
     - 1,969.2
   * - eight ready lines
     - 1,961.4
     - 2,000.0
   * - and a close queue of 12
     - 2,000.0
     - 2,000.0
   * - close queue of 16 instead
     - 2,000.0
     - 2,000.0

The twelve-entry queue was kept, as sixteen gained nothing.
