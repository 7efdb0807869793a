RTL freeze of the 1.2 GHz grade
===============================

The grade's RTL is frozen at commit ``61838d0``, the last commit that changes
``rtl/``. Its changes stand in the release RTL files under the define
``CREEK_MSE_G12`` and came in three commits: ``d894ef3`` (close queue, slot
queue bank number, drain rotation copies, coalescer gate enable), ``92f3419``
(egress, counters, flush step, batcher intake and burst queue) and
``61838d0`` (the S2 skid register of each stream pipeline). From here on a
change to the grade's RTL needs a reason from a report, a review or a failing
test, and every such change runs ``make release-netlists`` and the grade's
function checks again.

Outline
-------

The floorplan stage derives the outline from the grade's own netlist, as the
specification's section *Floorplan* derives the release's, and writes it to
``floorplan_figures.txt`` in the flow folder. From the ``make g12-gds`` run of
commit ``7b9ea2b`` (run record *First full pass of the 1.2 GHz grade*):

.. list-table::
   :header-rows: 1

   * - Item
     - Grade
     - Release 1.0
   * - Standard cells in the synthesized netlist
     - 10,086 um2
     - 9,700 um2 (at the 1.0 freeze)
   * - Macros
     - 8,333 um2
     - 8,333 um2
   * - Core, width by height
     - 163.728 by 212.760 um (34,835 um2)
     - 162.000 by 210.600 um (34,117 um2)
   * - Die, width by height
     - 168.048 by 217.080 um (36,480 um2)
     - 166.320 by 214.920 um (35,745 um2)
   * - Aspect, core height over width
     - 1.299
     - 1.300
   * - Starting utilization
     - 52.9%
     - 52.9%

The outline is fixed from this freeze on, as the release's was, and is not
derived again from a later netlist. It is to join the grade's locked limits as
a die-area goal. The release's die limit of 35,800 um2 belongs to the
release's limits and does not bind the grade, whose die is 735 um2 larger for
the 386 um2 of cells that the grade adds.

State at the freeze
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Record
   * - Synthesis
     - 66,789 cells, 15,792 registers (release 1.1: 63,484 cells)
     - *First full pass of the 1.2 GHz grade*
   * - Placed cells
     - 76,541 (release 1.1: 74,125)
     - *First full pass of the 1.2 GHz grade*
   * - Placed worst setup slack at SS, scan, clock gates, OCV and
       uncertainty in
     - -33.5 ps (2 close-queue endpoints), within -42 ps
     - *First full pass of the 1.2 GHz grade*
   * - Routed sign-off slack, setup and hold
     - +24.5 ps, +12.7 ps
     - *First full pass of the 1.2 GHz grade*
   * - Sign-off function checks
     - bench 2,000 records per 1,000 cycles, mutants 26 of 30 and 15 of 20,
       netlist simulation 24 of 24
     - *Function of the 1.2 GHz grade*
   * - Unit benches, seeds 1 to 120, random-start resets
     - 35 of 35, 1,440 of 1,440, 16 of 16
     - *Function of the 1.2 GHz grade*
   * - Pipeline model with the S2 skid register
     - 3,758,095 states, pass
     - *Protocol models*
   * - Release netlists without the define
     - 1.0 and 1.1 byte for byte those of ``95b444e`` and ``9ffff66``
     - *Release netlists beside the 1.2 GHz grade*

``make release-netlists`` was run again at commit ``7b9ea2b``, with the
frozen RTL, and gave the hashes of the release commits
(``0e463b73...aaccb31`` for 1.0 and ``1402a78f...be5168e20`` for 1.1), 2
passed and 0 failed.

What the freeze leaves open
---------------------------

The two close-queue endpoints at placement meet after the clock tree and
routing, but they come from placement: the queue's entry registers settle
about 60 um west of the new release register. The four-state reset
simulation runs at the release's clock periods, because its bench fixes them.
At a release the mutants bar counts only the sign-off testbench, which catches
24 of 30 of the grade's draw against a bar of 26. No release run of the grade
has been made, and its normal runs pass the bar, so the item is kept in the
README's open items rather than in ``signoff/pending``, whose sign-off check
fails a row under which nothing fails (seen in the CI run of commit
``ae2fdd0``).
