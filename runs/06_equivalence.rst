Equivalence check undecided at 8 bins
=====================================

A CI run in a fresh clone ended its equivalence step, the placed netlist
against the RTL, after 13 minutes with::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    diagnosis: no trace: runs made paired registers differ, but no port showed it; 290 registers of the golden stayed unknown

The same step had passed in 17 seconds on the trial netlist at 16 bins. The
reference synthesis gave the reason::

    Warning: [SV-276] rtl/batcher_store.sv:44: this read of word_q can pass the end of [0:191]

At 8 bins the batcher's line store holds 24 buffers of eight words behind a
five-bit buffer number, so a read address past word 191 was left open, and the
reference and the netlist could fill it differently. Such an address never
occurs, because buffer numbers stay below the buffer count. The read now gives
zero there.

.. list-table::
   :header-rows: 1

   * - RTL
     - Equivalence of the placed netlist
   * - read left open past the end
     - undecided after 780 s
   * - read gives zero past the end
     - equivalent, proved in about a minute

The twelve bench runs pass unchanged. The same CI run also showed the
floorplan check failing to trace the scan chains through the new gate on each
scan output, which it now passes, and the mutants item failing because the
pending list was not yet committed.
