Register flags and the lane clear
=================================

Two function faults sat in the RTL that releases 1.0 to 2.2 share. This
record gives their causes, the mends, the tests that show each fault before
the mend and its absence after it, and the layout runs of releases 1.0.1 to
2.2.1, which carry the mends.

Region copies after hresetn
---------------------------

``hresetn`` reset the hclk-side ``REGION_*`` registers to 0, 0 and 24, and
every transfer loaded every mc-side copy from them. So the first write after
``hresetn`` alone, a write of ``REGION_BASE_LO`` say, carried the reset
``REGION_BASE_HI`` and ``REGION_SIZE`` into the region copies while the
batcher still released binned lines, and those lines left at addresses
outside the metadata region. A write cut by ``hresetn`` was worse in
principle: the request rose at the second hclk edge after the fall, the
register values, the load event and the request were cleared at the third,
and the mc side sampled them on paths bounded only at one mc_clk period, so
the copies could take a mix of old and reset bits. A zero-delay simulation
always saw the cleared load event and dropped the load.

The mend keeps the hclk side's read values and changes what the transfer
carries. The register values that cross have no reset and change only on a
write, which never commits while a request is out. A flag per register,
cleared by ``hresetn``, marks it as written, and an unwritten register reads
its reset value. The new output ``launch`` of ``ctrl_handshake`` marks the
edge where the request rises, and flops without reset (``sent_*_q`` in
``ctrl_ahb``) take the events and flags at that edge, a write that commits
there included. A region register loads its mc-side copy only when its flag
was set. ``CTRL`` and ``THROTTLE`` cross as they read, as before.

The register transfer bench (``tests/unit/ctrl_transfer_tb.sv``) drives the
bus through ``ctrl_regs`` and, beside it, through a copy of its wiring that
delays each of the 79 hclk-side bits into the mc side by its own random
delay of up to 0.9 mc_clk periods. The copy without delays is compared with
``ctrl_regs`` at every edge, so the wiring cannot drift. It cuts writes to
``THROTTLE``, ``REGION_*`` and ``CTRL`` with ``hresetn`` at 24 steps from
-900 to +3,700 ps around the address edge, with four draws of the delays,
960 cuts a run, and checks at every mc_clk edge that the region and throttle
copies hold their old value or the whole new one. It also programs the
region of the failing case (``REGION_BASE_LO`` 0xd71cc0e0, ``REGION_BASE_HI``
0xc, ``REGION_SIZE`` 16), pulses ``hresetn``, reads the reset values and
writes ``REGION_BASE_LO`` alone.

.. list-table:: Register transfer bench, seed 1
   :header-rows: 1

   * - Units
     - First write after ``hresetn``
     - Cut writes, all registers written again (delayed copy)
   * - Commit ``47d0df8``, before the mend
     - ``ERROR ... mc region copy base 0d71cc0e0 size 24, expected base
       cd71cc0e0 size 16``
     - 73 of 480 cuts wrong without the grade's define, 128 with it
       (seeds 1 to 6: 27 to 128)
   * - The mend
     - pass
     - 0 of 960, 304 and 380 cuts leaving the new values and the rest the
       old

The bench passes on the sources of 1.0, the grade and 1.1 in 1 to 2 s each.
Before the mend the zero-delay block never faulted on a cut, as expected.
Some mixed sizes came out as 28 or 30, outside the 5 to 24 clamp.

Two checks of the register bench (``tests/unit/ctrl_regs_tb.sv``) expected
the region copies at their reset values after ``hresetn``, and failed on the
mend. The locked release 1.1 test patch rewrites both lines and needs them
to apply, so the file keeps them, and ``make unit-benches`` runs a copy of
the bench and of its 1.1 form with the two expectations changed to the kept
region by ``tests/unit/ctrl_regs_tb_region.sed``. The fault of the locked
patch was listed in ``signoff/pending`` (row ``lock:eco/tests.patch``)
until the locked patch was corrected: the bench file now expects the kept
region itself, and the copy is gone (run record *Clean sign-off of releases
1.0.1 to 2.2.1*).

Lane clear at power-up
----------------------

The lane side cleared its write pointer only in ``LANE_REQUEST``. A power-up
with ``mc_rst_n`` alone could start it in ``LANE_CLEARED`` with any pointer
and its own reset synchronizer released. The mc reset's clear trigger then
held it in the cleared state until the trigger fell, and it went on to
release with the pointer unchanged. The mc side waited in ``READ_STOP`` for
the synchronized pointer to read 0, the lane side in ``LANE_RELEASE`` for the
stop to fall, and the lane never returned a credit. The pointer now clears
in the cleared state too, at every edge that sees the stop.

The lane power-up bench (``tests/unit/lane_power_up_tb.sv``) runs the chip's
reset block and ``lane_ingress`` through 2,928 power-ups, each from
registers overwritten at random, the invalid mc state 2'b10 and unequal
binary and Gray pointers included. 128 starts are chosen (every lane state
with every write pointer, the lane reset released and the mc reset held in
the crossing), 2,000 are random with ``mc_rst_n`` alone, 400 with the lane
reset alone and 400 with both. Each sends 16 records from the 24th lane
edge (20th after a lane reset), checks 16 credits and the order, and sends
16 more. The power-up model (``model/murphi/lane_clear_start.m``) starts one
lane's handshake in every combination of states, pointers, crossing contents
and reset synchronizer states with ``mc_rst_n`` low.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the mend
     - The mend
   * - Lane power-up bench, seed 1
     - 37 of 2,928 power-ups fail, ``0 of 16 credits returned``: the 31
       chosen starts in the cleared state with a pointer of 1 to 31, and 6
       of the 2,000 random ``mc_rst_n`` starts (about 1 in 330)
     - 0 failed, 93,696 records delivered, 10 to 14 s on 1.0, the grade
       and 1.1
   * - Power-up model, two threads
     - deadlock after 10,144,600 states, the lane side in release and the
       mc side in stop with the synchronized pointer at 1
     - no error, no deadlock, 11,443,636 states in about 80 s

No other start converges wrongly. ``rst_mc`` holds the mc side in arm, which
overwrites 2'b10 and zeroes the read pointers, the clear trigger sends accept
and release to request and holds cleared, and the pointer clears in request
and cleared whatever its binary and Gray values. After the release the
sequence only moves forward. The bench's lane reset and both-reset starts
also pass. ``make unit-benches`` takes the five units of commit ``47d0df8``
as bad inputs of both benches, 52 of 52 runs as expected.

Layout
------

1.1 is again a functional ECO on the routed 1.0 database, so its patch
(``eco/rtl.patch``) was made again on the mended units: the hysteresis field
has no reset, reads 0 until ``THROTTLE`` is written and crosses with the
throttle's flag. The ECO added 290 cells, 15 of them registers, and removed
78 gates left without loads, against the specification's 300 and 80.

A first build of the five layouts at 4 threads checked closure before the
release build. From an empty build folder 1.0 took 7 min, and the sign-off
timing checks of 1.0 and the grade passed (slack 42 of 42 items each). The
release build of commit ``43fa84d`` at 8 threads, in a fresh clone, gave the
files of ``runs/release_files.sha256`` and ``runs/spares_release_sums.txt``.

Two sign-off configuration entries followed the RTL. The crossing entry of
the register transfer named the live events and injection flags, and the
grade's whole run failed its crossings check (261 crossings unlisted, 6
listed sources crossing nowhere). It now names the kept events and flags,
and the check passes, 11 of 11 items. The ECO's frozen check named the 72
gates that the old patch stage removed, and now names the 78 of
``build/eco/flow/removed_cells.txt``; frozen passes, 7 of 7 items.

Sign-off
--------

A fresh clone of commit ``040f409`` with an empty build folder ran ``make
signoff`` with the default options (``-j 8``). Other runs shared the machine
with it: the release build's own sign-off runs, CI and the unit benches. A
sign-off run of 2.1.1 on the release build beside it was stopped when memory
ran short, and the release runs of 1.0.1 and the grade that were started on
the release build were stopped to leave the clean run its memory, so no
release run was repeated on these layouts. The run's 1.0.1, 1.1.1 and 2.0.1 parts ended in SIGNOFF PASS with their own scripts and the grade's latency check, and its 2.1.1 part ended in SIGNOFF PASS with 29 checks, its own scripts still running when this record was written, with 2.2.1 and the comparison with the release files after them. 2.2.1's whole run on the release build ended in SIGNOFF PASS, and its floorplan check (worst reach 24.19 um, 63 islands), latency check (8.08 cycles) and own scripts passed there. The clean run of commit ``9835da5``, with the same layouts, ran to its end
(run record *Clean sign-off of releases 1.0.1 to 2.2.1*).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1.1 (ECO)
     - 2.0.1 (grade)
     - 2.1.1 (compact)
     - 2.2.1 (spares)
   * - Verdict, checks
     - PASS, 29
     - PASS, 30
     - PASS, 29
     - PASS, 29
     - PASS, 29 (release build)
   * - Setup slack at SS, ps
     - +36.9
     - +37.8
     - +25.6
     - +24.1
     - +24.5
   * - Hold slack at FF, ps
     - +13.9
     - +13.2
     - +12.5
     - +12.3
     - +12.7
   * - Power over the workload, mW
     - 142.08
     - 142.11
     - 170.42
     - 170.21
     - 170.19
   * - Static IR drop
     - 2.07%
     - 2.07%
     - 1.77%
     - 1.52%
     - 1.52%
   * - Placed cells
     - 73,468
     - 73,673
     - 76,483
     - 75,939
     - 77,516
   * - Mutants caught with the gate testbench, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20

Against releases 1.0 to 2.2, setup is 2.1 to 4.5 ps lower at 1.0 GHz and
within 1.1 ps at the grade, hold within 1.0 ps, power within 0.4 mW and the
IR drop within 0.07 points. The ``record`` check passed on every run that ended, so the figures stay
within 2% of ``runs/signoff.csv``, which was not written again. The mutant
draws changed with the RTL: 1.0.1 and 1.1.1 catch one mutant fewer in each
draw than 1.0 and 1.1, and the grade's control draw one fewer than 2.0. The new survivors in the transfer logic (M11 and
M95 of 1.0.1's draws, M96 of the grade's control draw) are caught by the
register transfer bench (design review, finding T7).

``make ci`` in a fresh clone of commit ``77849bf``, at 4 and 3 threads
beside the other runs, passed its first 28 steps, the release netlist check
and the unit benches among them, and was stopped before 2.2.1's early run and
floorplan check to free memory for the clean run.
