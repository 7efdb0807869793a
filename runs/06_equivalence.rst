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

Compare points left to random simulation
----------------------------------------

The sign-off command's RTL check compares the RTL with the synthesized netlist
register by register. In the release runs of commit ``7dd8783`` (run record
*Clock-gate mutants at a release*), as in the clean ``make signoff`` runs
before them, it passed with a note::

    not a full proof: 93 of 48380 compare points rest on 20000 random cycles (u_coal.u_drain.check_parity_error[0], ...)
    not a full proof: 104 of 48425 compare points rest on 20000 random cycles (u_coal.g_bank[0].u_buffer.entry_word[0][50], ...)

for 1.0 and 1.1. Its sweep gives each point 3,000 conflicts (``&fraig -x -C
3000; &sat -a -z -C 3000`` in its command line), and these next-state
functions were left undecided there, so they were checked by 64 random runs
of 20,000 cycles with no difference. They are the points below
(``rtl/points.txt`` of each run).

.. list-table::
   :header-rows: 1

   * - Registers
     - Function
     - 1.0
     - 1.1
   * - ``u_coal.u_drain.check_syndrome``
     - syndrome of the drain's SEC-DED check
     - 33
     - 30
   * - ``u_coal.u_drain.check_parity_error``
     - overall parity of the same check
     - 8
     - 8
   * - ``u_stream0.s1_address_signature``, ``u_stream1.s1_address_signature``
     - CRC signature of the record address
     - 52
     - 50
   * - ``u_coal.g_bank[*].u_buffer.entry_word``
     - write buffer words
     - 0
     - 16

All but the buffer words are wide XOR functions, which SAT sweeping with a
conflict limit settles poorly. Why the 16 buffer bits joined them in 1.1 was
not looked into.

The equivalence tool's own check was run on the same two netlists
(``make equiv-synth``, and for 1.1 with ``SYNTH_DIR=build/eco/synth
RTL_LIST=build/eco/creek_mse.f``), against a reference that the synthesis
tool builds from the RTL, as for the placed netlist. Both passed with a
certificate that the tool's checker accepted, in 19 and 21 s at 3 threads:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Compared
   * - 1.0 synthesized (``build/flow/synth/creek_mse.v``)
     - EQUIVALENT, registers free, from any power-up of the netlist
     - 333 outputs, 2,056 macro input pins, 117 sequential inputs
   * - 1.1 synthesized (``build/eco/synth/creek_mse.v``)
     - EQUIVALENT, the same claim
     - the same counts
   * - 1.0 synthesized, registers paired
     - no answer (exit 2), 22,290 registers without a partner by name and
       3,806 points resting on them
     - not compared

With registers free the tool does not compare registers one by one, so it
does not prove these 93 and 104 next-state functions either. It proves every
output and every macro input pin that they feed, under ``scan_en`` held at 0
and with glitches on clocks and resets not looked for. Register by register it
gives no answer, because it finds no partner for 22,290 registers. Why its
pairing fails where the sign-off command pairs every register by name was not
looked into. So the split is this. The sign-off command proves the outputs, the
macro pins, every register's clock and reset, and the next states of 15,240
of 15,333 registers (15,244 of 15,348 in 1.1). The own check proves the
outputs and macro pins again, for the synthesized and the placed netlist. The
command's equivalence check proves the routed netlist against the
synthesized one in full. The next states of the registers above, each on its
own, rest on the random runs alone.
