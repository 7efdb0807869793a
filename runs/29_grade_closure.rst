Closure of the grade at the fixed outline
=========================================

The floorplan stage of the grade derived its outline from the synthesized
netlist at every build. Since the RTL is frozen, the outline is now fixed in
``flow/settings_g12.tcl`` to the figures that the derivation gave at the
freeze (die 168.048 by 217.080 um, core 163.728 by 212.760 um), as release
1.0's are in ``flow/settings.tcl``. The derivation stays in the
specification, section *Floorplan and power grid at the grade*. The grade's
limits now hold its die area to at most 36,500 um2.

Rebuilt layout
--------------

``make g12-gds THREADS=8`` at commit ``19ca57d`` redid synthesis and every
layout stage, since the settings file is an input of both, and took 2 min
19 s. The results were compared with copies of the first pass's files
(run record *First full pass of the 1.2 GHz grade*, commit ``7b9ea2b``).

.. list-table::
   :header-rows: 1

   * - File
     - Against the first pass
   * - Synthesized netlist, routed netlist ``15_eco.v``
     - byte-identical
   * - ``1_floorplan.def``, ``15_eco.def``
     - byte-identical (md5 ``2a36ac8b...`` for ``15_eco.def``)
   * - ``floorplan_figures.txt``
     - the same outline figures, without the three derivation lines
   * - ``15_eco.gds``
     - 12,621,104 records in both; only the dates of the 209 library and
       structure headers differ. A second stream of the same DEF differs
       from the first in the same way.

Whole sign-off run
------------------

``signoff run signoff/creek_mse_g12.toml -j 8`` on the rebuilt layout, with
the die area goal in, ended in SIGNOFF PASS with 29 checks in 20 min 38 s
(excerpt ``runs/g12_signoff_summary_19ca57d.txt``)::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1209 s
    SIGNOFF PASS creek_mse_g12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check reads ``die_area_um2`` as 36,480 (at most 36,500) and
``bench_records_per_kcycle`` as 2,000 (at least 1,995). Every figure of the
run equals the first pass's second whole run at commit ``c54fb94``: setup
slack +24.5 ps and hold slack +12.7 ps at 0.833 ns, 170.23 mW, 66,771
synthesized cells, 66,192 timed endpoints, 554,740 um of wire.

Nothing failed, so no repair and no new ECO stage was needed. The routed
database stays ``15_eco``, the scripted ECO stage of the first pass.

Floorplan check
---------------

With the outline fixed, the floorplan and scan check (``make
g12-check-floorplan``) no longer held the grade's die to the derived outline
and read the die-area limit of release 1.0 instead. In CI at commit
``5f18518`` it failed the grade on that limit::

    miss  die area 36480 um2, fixed 36480 um2, limit 35800 um2

The check now reads the limit from the limits of the configuration that it
checks, the grade's goal of at most 36,500 um2 for the grade, and passes
(``die area 36480 um2, fixed 36480 um2, limit 36500 um2``). Release 1.0 still
reads 35,800 um2. ``make g12-check-floorplan-demo`` shows the grade's check
failing on three bad outlines, among them a die of 170.0 um width
(``die area 36480 um2, fixed 36904 um2, limit 36500 um2``). The check is not
an input of the layout, so the layout did not change.

Own scripts
-----------

``make g12-latency`` on the rebuilt layout gave a worst pin-to-decision
latency of 8.09 cycles against 9 (lane 1, pointer bit 2, 119.7 ps against its
400 ps bound), as in the first pass. The other own scripts of the grade
(``make g12-reports``) were run after the four-state reset check took the
grade's clocks (run record *Four-state reset at the grade's clocks*) and
again in the release's clean run (run record *Clean sign-off of release
2.0*).
