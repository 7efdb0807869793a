Release run and hand-off views of release 2.2
=============================================

This record holds three readings of the 2.2 layout of commit ``dd7a457``
(run record *Spare islands and closure of release 2.2*) and one rebuild of
the earlier releases. None of them changed a layout.

Release run
-----------

``signoff run signoff/creek_mse_g12_spares.toml -j 8 --release`` ran on the
layout with the sources of commit ``4a14a51`` and ended in SIGNOFF FAIL on
the mutants bar alone, with the other 28 checks passing at the figures of
the normal run::

    FAIL  mutants      1 of 2 items passed, 958 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL creek_mse_g12_spares (not signed off): 28 passed; failed: mutants

The RTL is the grade's, so the draw is the grade's and 2.1's, and so are the
survivors: M0 (the batcher intake's index mask), M6 and M10 (the coalescer's
look-ups), M11 (the close queue's release load), and M23 and M26, which hold
a clock gate open and which only the gate testbench catches. The normal run
counts the gate testbench and passes with 26 of 30 and 15 of 20. The row
``creek_mse_g12_spares:mutants:all`` in ``signoff/pending`` carries the
``tool:`` reason of the derivative's row, whose analysis (run records
*Clock-gate mutants at a release* and *Mutants of the grade at a release*)
holds unchanged, since the spares add no function. The excerpt is
``runs/spares_release_summary_dd7a457.txt``.

Hand-off views
--------------

``make spares-handoff THREADS=6`` built the 17 views of 2.2 from the routed
``15_eco`` in 8 min 24 s, after ``make spares-reports`` had made the reports
of the same layout. ``scripts/handoff_compare.sh`` then compared each view
once with the layout, with ``FLOW_GRADE=g12_spares``,
``HANDOFF_NAME=creek_mse_g12_spares``, ``PROJECT_SDC=constraints/creek_mse_g12``,
the three corners, one thread a session and six sessions at once. It ended
with exit status 1, on the ``hrdata`` crossing alone, as for 2.0 and 2.1.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Result
   * - LEF pins and obstructions against the DEF
     - 0 differences
   * - Netlist against the DEF
     - 155,219 instances of 177 masters, 1,512 of them spares, and 348,509
       connected pins, each on the same net, 517 port bits. 0 differences
   * - GDS against the DEF
     - 1,076,651 placements (921,432 of vias) at the same places, the
       top-level shapes of 25 layers equal, 174 cells equal to the kit's
       layouts. 0 differences
   * - Port capacitance and limits, SS, TT, FF
     - 0 differences
   * - Port timing, model against flat, each corner
     - within 0.11 ps at the reference point and 0.52 ps at 40 ps of input
       slew and 12 fF, the ``mc_clk`` to ``hrdata`` crossing aside
   * - Written constraints against the project's, both modes, each corner
     - the same worst functional slack and the same 33,318 endpoints in
       every reading (func at SS: +24.06 and +38.57 ps)

::

    ports: slow hrdata           bounded flat    807.75 model    540.73 difference  -267.02 ps at hrdata[8] OVER
    ports: typical hrdata           bounded flat   1004.02 model    803.89 difference  -200.13 ps at hrdata[26] OVER
    ports: fast hrdata           bounded flat   1056.45 model    893.98 difference  -162.47 ps at hrdata[23] OVER

The shift readings of the gated registers load the kit's sequential
libraries as they are, as in the earlier records, so their hold figure is
not the block's shift slack. The written and project files gave -26.31 ps
at SS in both, and at FF -31.41 against -31.26 ps.

Against the views of 2.1:

.. list-table::
   :header-rows: 1

   * - View
     - Against 2.1
   * - LEF
     - the same text but the macro's name: same size, pins and obstructions
   * - Liberty, each corner
     - the same 517 pins; port capacitances differ by up to 3.9 fF
       (``hwdata[21]``, 7.36 against 11.28 fF at SS), and the arcs' values
       by up to 69 ps at SS, since the port buffers, clock tree and repair
       were placed again around the islands
   * - Netlist
     - 1,512 spare instances and their 126 tie nets more; the synthesized
       netlist is the same
   * - SDC, func and shift
     - the same constraints, with 2.2's own reference registers and mean
       clock arrivals (``mc_clk`` 247.7 ps at SS against 249.2 ps)
   * - GDS, DEF, SPEF
     - 2.2's own layout; pins, outline and the M8 and M9 straps are the
       same shape for shape

Earlier releases rebuilt
------------------------

The spare configuration changed three scripts that every release reads
(``flow/settings.tcl``, ``flow/stage.tcl`` and ``flow/detail_place.tcl``),
so every stage of 1.0, 1.1, 2.0 and 2.1 ran again from the floorplan.
``make release-files`` then compared their netlists and routed DEFs with the
checksums of the release files, all eight OK::

    release: 8 files against runs/release_files.sha256
    build/flow/15_eco.def: OK
    build/eco/flow/17_eco_route.def: OK
    build/g12/flow/15_eco.def: OK
    build/g12_compact/flow/15_eco.def: OK

``make release-netlists`` synthesized 1.0 and 1.1 at their release commits
and from this tree, and found both netlists identical (``0e463b73...`` and
``1402a78f...``). The netlist of 2.2 is that of 2.0 and 2.1
(``06bd77f8...``).

Not run
-------

The comparison's own bad-input demonstration was not run again for 2.2. The
SPEF was not compared with sign-off's own extraction, as in the earlier
records.
