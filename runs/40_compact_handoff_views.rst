Hand-off views of the compact derivative against the routed design
===================================================================

``make compact-handoff THREADS=6`` built the views of release 2.1 from the
derivative's routed ``15_eco`` in ``build/g12_compact/flow``, the layout of
commit ``7370371`` rebuilt byte for byte at commit ``6e72f1b`` (run record
*Full pass and closure of the compact derivative*), after ``make
compact-reports`` had made the reports of the same layout. The recipe is the
grade's (run record *Hand-off views of the grade against the routed
design*), with the derivative's names, folder and flow settings. It reads the
grade's mode files and, for the derates and the output load, the common
constraints file. ``scripts/handoff_compare.sh`` then compared each view once
with the layout, with ``FLOW_GRADE=g12_compact``,
``HANDOFF_NAME=creek_mse_g12_compact``, ``PROJECT_SDC=constraints/creek_mse_g12``,
the three corners, one thread a session and six sessions at once.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
   * - ``creek_mse_g12_compact.gds``
     - 110,764,642
   * - ``creek_mse_g12_compact.odb``, ``.def``
     - 176,970,800 and 97,349,908
   * - ``creek_mse_g12_compact.lef``
     - 82,333
   * - ``creek_mse_g12_compact_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 1,449,409, 1,453,255 and 1,523,536
   * - ``creek_mse_g12_compact.v``
     - 14,233,545
   * - ``creek_mse_g12_compact_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 100,212,479 each, one extraction
   * - ``creek_mse_g12_compact_func.sdc``, ``_shift.sdc``
     - 11,580 and 11,612
   * - ``clock_report.txt``, ``lane_skew_report.txt``, ``idle_power.txt``
     - 616, 21,527 and 472

Comparison
----------

The comparison ended with exit status 1, because the crossing below stays
over its limit at each corner and point, as in 1.0 and 2.0. A timing
difference counts where it is over 0.5 ps and over 1% of the flat figure.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Result
   * - LEF pins and obstructions against the DEF
     - 517 signal pins equal by name, direction, layer and rectangle, VDD and
       VSS on 19 M8 and 8 M9 straps each, outline 157.248 by 203.04 um, one
       rectangle over the die on each of M1 to M7. 0 differences
   * - Netlist against the DEF
     - 155,426 instances of 182 masters and 345,719 connected pins, each on
       the same net, 517 port bits. 0 differences
   * - GDS against the DEF
     - 1,074,150 placements (918,724 of vias) at the same places, the
       top-level shapes of 25 layers equal, 179 cells equal to the kit's
       layouts. 0 differences
   * - Port capacitance and limits, SS, TT, FF
     - within 0.003 fF, no limit looser in the model. 0 differences
   * - Port timing, model against flat, each corner
     - within 0.05 ps at the reference point and 0.55 ps at 40 ps of input
       slew and 12 fF, the ``mc_clk`` to ``hrdata`` crossing aside
   * - Written constraints against the project's, both modes, each corner
     - the same worst setup and hold slack and the same 33,318 endpoints in
       every reading (func at SS: +24.31 and +38.50 ps)

The crossing from ``mc_clk`` registers to ``hrdata``, which the block bounds
with ``set_max_delay -ignore_clock_latency``, is pessimistic in the model by
the launching registers' insertion, as in the grade::

    ports: slow hrdata           bounded flat    785.31 model    518.80 difference  -266.51 ps at hrdata[8] OVER
    ports: typical hrdata           bounded flat   1006.80 model    807.23 difference  -199.57 ps at hrdata[27] OVER
    ports: fast hrdata           bounded flat   1060.22 model    896.09 difference  -164.13 ps at hrdata[26] OVER

Budget that crossing from the constraints, not from the model (*Creek-MSE
integration guide*, section *Release 2.1: compact derivative of the grade*).

Not compared
------------

What the grade's record leaves out is left out here too: the SPEF against
sign-off's own extraction, the SRAMs' layouts (none in the kit), slews and
loads other than the two points, and the gated registers in the shift
readings, which load the kit's sequential libraries as they are and so are
not the derivative's shift slack (hold -25.51 ps at SS in both files). The
comparison's own bad-input demonstration was not run again for the
derivative.
