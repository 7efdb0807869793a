Cells added by the flow
=======================

Synthesis gives the 1.2 GHz grade 66,789 cells, 66,771 standard cells and the
18 SRAM macros. The routed grade (``15_eco.def``) holds 83,228 cells besides
fill and decap, 6,669 of them taps. The README's 76,541 placed cells is the
count of the threshold voltage share (``make vt-share`` on ``15_eco.v``, run
record *First full pass of the 1.2 GHz grade*), which leaves out fill, decap,
taps and the 18 macros and counts the tie cells. The synthesized count that
the release records give beside it, 66,771, is sign-off's ``synth_cells``
figure (``runs/g12_signoff_summary.txt``), synthesis's 66,789 less the
macros. Both figures therefore count standard cells alone, and the flow
adds 9,770 cells net to the grade. The final stage's own line,
``flow: 74187 cells`` in ``final.log``, counts only cells of LEF class CORE
and so leaves out the 872 tie cells too.

This run counts those cells by cause in the grade (release 2.0) and in its
compact derivative (release 2.1), and raises the derivative's target density
of global placement, which takes 835 of them away.

Counting
--------

``scripts/added_cells.py`` reads the synthesized netlist and every stage DEF
of a flow folder, from ``1_floorplan.def`` to ``15_eco.def``, and follows
each cell by its instance name. A cell that a stage adds is classed by its
name, its master and the stage. The synthesized cells that a stage removes or
gives another master are counted too, and the counts must add up to the last
stage. A missing stage, a DEF without ``END DESIGN`` or with fewer components
than it declares, and a cell that no class takes all stop the count with exit
status 1. Fill and decap cells are counted apart.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Stage that adds them
   * - Taps
     - Taps and end caps (the tap cell serves as both)
     - ``taps``
   * - Tie cells
     - TIEHI and TIELO beyond synthesis's two
     - ``detail_place``, by the tie repair of ``repair_design``
   * - Port buffers
     - ``input*`` and ``output*`` of ``buffer_ports``
     - ``global_place``
   * - Scan-enable tree
     - ``scan_enable_buffer_*`` and the scan_en port buffer
     - ``scan_stitch``
   * - Scan chain ends
     - The scan_in port buffers and the eight scan-out gates
     - ``scan_stitch``
   * - Clock tree
     - ``clkbuf_*``, the lane capture leaves, the egress gate's delays and
       the SRAM clock copies of ``flow/clock_tree.tcl``
     - ``clock_tree``
   * - Lane data delays
     - One buffer ahead of each lane capture register
     - ``clock_tree``
   * - Design repair
     - ``rebuffer*`` of timing-driven global placement, ``load_slew*`` and
       the other slew, load, fanout and wire buffers of ``repair_design``
     - ``global_place`` and every stage that runs ``repair_design``
   * - Setup repair
     - ``rebuffer*``, ``split*``, ``remap*`` and ``clone*`` where
       ``repair_timing`` runs
     - ``post_cts_repair``, ``global_route``, ``eco``
   * - Hold repair
     - ``hold*``
     - ``post_cts_repair``, ``global_route``, ``eco``

``repair_design`` in ``post_cts_repair`` may name a buffer ``rebuffer`` too.
There it inserted 8 buffers, 7 of them ``load_slew``, so at most one design
repair buffer is counted as setup repair.

You run the count on one flow folder with ``make added-cells`` (``FLOW_DIR``
and ``SYNTH_DIR`` as for the other rules, or ``make g12-added-cells`` and
``make compact-added-cells``), which writes ``reports/added_cells.txt`` in the
flow folder. ``make added-cells-compare ADDED_CELLS_LAYOUTS="2.0:build/g12
2.1:build/g12_compact"`` prints the layouts side by side, and
``make added-cells-demo`` shows the count failing on a DEF cut in half and on
a renamed hold buffer::

    demo: 9_clock_tree.def cut in half
    cells: build/added_cells/demo/cut/9_clock_tree.def does not end with END DESIGN
    demo: failed as it should
    demo: a hold buffer renamed spare_cell_
    cells: cannot class 10_post_cts_repair spare_cell_7499 BUFx2_ASAP7_75t_R
    demo: failed as it should

Layouts
-------

The grade is the layout of the release figures (76,541 cells, 12,145 um2 of
cells). The derivative was built with ``taskset -c 6-7 make compact-gds
THREADS=2`` at commit ``7b1c920``, and gave the same DEFs as the build of that
commit at 8 threads, so the counts do not depend on the thread count. Each
build took about 200 s of stages. The tables are in
``runs/added_cells_g12.txt``, written by ``make added-cells-compare``. Cells
are counted in the routed layout, with their area in um2 in brackets.

.. list-table::
   :header-rows: 1

   * - Class
     - 2.0
     - 2.1
     - 2.1 at density 0.71
   * - Taps
     - 6,669 (194.5)
     - 6,323 (184.4)
     - 6,323 (184.4)
   * - Tie cells
     - 870 (38.1)
     - 870 (38.1)
     - 869 (38.0)
   * - Port buffers
     - 495 (39.4)
     - 495 (38.7)
     - 495 (39.7)
   * - Scan-enable tree
     - 688 (72.3)
     - 688 (72.4)
     - 688 (72.3)
   * - Scan chain ends
     - 16 (1.5)
     - 16 (1.6)
     - 16 (1.6)
   * - Clock tree
     - 604 (162.2)
     - 668 (178.1)
     - 574 (158.4)
   * - Lane data delays
     - 98 (7.1)
     - 98 (7.1)
     - 98 (7.1)
   * - Setup repair
     - 1,266 (115.5)
     - 973 (90.0)
     - 963 (91.5)
   * - Design repair
     - 3,099 (268.6)
     - 3,247 (282.4)
     - 2,962 (272.6)
   * - Hold repair
     - 3,549 (281.6)
     - 3,518 (279.0)
     - 3,027 (236.2)
   * - Added, in the layout
     - 17,354 (1,180.8)
     - 16,896 (1,171.8)
     - 16,015 (1,101.8)
   * - Synthesized cells removed
     - 915 (99.0)
     - 799 (87.8)
     - 753 (82.0)
   * - Cells besides fill and decap
     - 83,228
     - 82,886
     - 82,051
   * - Standard cells without taps and macros
     - 76,541 (12,144.8)
     - 76,545 (12,162.0)
     - 75,710 (12,100.6)

By stage, the grade's count reads (stage numbers as in the DEF names)::

                                    2      4      6      7      8      9     10     11     15    cells       um2
    taps                                6669                                                      6669     194.5
    tie cells                                                 870                                  870      38.1
    port buffers                                495                                                495      39.4
    scan-enable tree                                   688                                         688      72.3
    scan chain ends                                     16                                          16       1.5
    clock tree                                                       604                           604     162.2
    lane data delays                                                  98                            98       7.1
    setup repair                                                            974    333            1266     115.5
    design repair                              3919            50             7                   3099     268.6
    hold repair                                                             999   1068   1482     3549     281.6
    added, in the layout                                                                         17354    1180.8

Besides these, the flow swaps 15,760 synthesized flops for scan flops and
gives 2,188 synthesized cells another size or function and 4,383 another
threshold voltage alone. ``repair_timing`` removes 877 design repair buffers
again, 811 of them right after the clock tree.

Causes
------

**Taps** follow the rows. ``tapcell`` puts an end cap at both ends of every
row segment that the macros leave and a tap every 25 um along it.
``TAP-0004`` and ``TAP-0005`` report 5,618 end caps and 1,051 taps in 2.0, and
5,476 and 847 in 2.1. The derivative's narrower rows take 204 taps away and its
fewer row segments 142 end caps. The tap distance is the kit's rule and the
end caps follow the macro plan, so no placement setting takes more away.

**Tie cells** follow the netlist's constant inputs. 848 of the 876 constant
pins are SRAM pins (the write masks of the ten register files tied high, the
unused write data bits of the filter banks and RAMs tied low) and 28 are
register pins. The tie repair gives each pin a tie of its own next to it,
but for four ties that serve two pins each, so the count is the same in any
outline.

**Port buffers** are one for each port that ``buffer_ports`` takes
(``RSZ-0027`` 162 input and ``RSZ-0028`` 333 output buffers), the same in
both.

**The scan-enable tree** follows ``scan_enable_fanout`` (24) and the 15,768
scan enable pins (15,760 flops and the 8 scan-out gates). That gives 657
leaves, 28 and 2 trunk buffers, and the port buffer. The leaves take runs of
neighbouring flops in chain order, and their nets are short in both outlines
(12.4 and 12.2 um median half-perimeter at detailed placement, 19.1 and
23.2 um at the 90th percentile), so the fanout limit sets the count, not the
wire, and the denser layout changes nothing.

**The clock tree** follows where the registers sit. The tree builder bounds
each leaf by a slew aim and a pin count (*Tools*, section *Notes*), and in
the derivative the registers spread evenly over the free area (see below):

.. list-table::
   :header-rows: 1

   * - mc_clk tree (``CTS-0018``, ``CTS-0100``, ``CTS-0901``)
     - Buffers
     - Leaves
     - Wire, um
     - Latency, ps
   * - 2.0
     - 363
     - 316
     - 19,300
     - 273.5 to 283.7
   * - 2.1
     - 449
     - 373
     - 19,470
     - 275.5 to 284.6
   * - 2.1 at density 0.71
     - 366
     - 316
     - 17,629
     - 259.7 to 273.4

The 8 lane capture leaves follow ``lane_capture_group`` (16), and the egress
gate took no delay buffer in any of the three. **Lane data delays** are one
for each of the 98 capture registers by design.

**Design repair** follows the netlist's large nets and the wire between their
loads. Timing-driven global placement runs ``repair_design`` twice and keeps
its buffers (``GPL-0107`` +353.5 um2 or +3.14%, then -14.7 um2 in 2.0). Of
the grade's 3,919, 2,705 buffer nets of more than 32 loads, such as the
mc_clk reset synchronizer's output (1,320 loads, 82 buffers) and the
coalescer drain's rotation selects (1,023 and 960 loads). The loads set most
of them and the wire the rest, since the derivative needed 4,034 at 0.60 and
3,630 at 0.71.

**Setup repair** follows the paths that miss after the tree, 13 endpoints in
2.0 and 11 in 2.1 (``RSZ-0094``), whose worst are ``scan_out[6]`` at
-54.8 ps and the enable of ``u_cg_regs`` at -136.8 ps. The repair also
changes paths that met. It removed 846 and 920 buffers, inserted 553 and 667
(``RSZ-0059``, ``RSZ-0040``) and rebuilt several hundred cones of logic.
In 2.0 a miss of 0.4 ps after global routing took 333 cells more, where 2.1
met there. The count is not tied to the outline in either direction.

**Hold repair** follows clock skew on short paths at the fast corner. Of the
grade's hold buffer chains, 1,975 end on a scan input (``SI``), 806 on a
register's ``D`` and about 540 on logic. A shift path from one flop to the
next in the chain has no logic, and neighbours in a chain often hang on
different leaves, so clock-to-output must cover the skew of the parted tree
paths with the 5% derate on them, the 8 ps hold uncertainty and the 10 ps
margin. The eco stage adds the most. Its repair starts from the extracted
wires, which read hold a few ps worse than the global routes (fast hold
+10.3 ps after global routing, +9.7 ps at ``final``), and the repair pads
narrow endpoints beyond the one to three that missed the margin (*Tools*,
section *Notes*), which took 1,482 buffers in 2.0 and 1,308 in 2.1. The
shorter tree at 0.71 took 491 hold buffers away, but the causes stay, and no
setting here is sized to the outline. The margin and uncertainty serve
sign-off.

Placement density of the derivative
-----------------------------------

Global placement spreads the cells to ``place_density``, 0.60 since the first
layout of release 1.0. The derivative's core leaves the placer less free area
for the same cells, and the release's density then barely exceeds the
minimum that the cells need (``GPL-1004``)::

    2.0   [INFO GPL-1004] Minimum Feasible Density        0.4849 (cell_area / free_area)
    2.1   [INFO GPL-1004] Minimum Feasible Density        0.5959 (cell_area / free_area)

At 0.60 the placer can only spread the cells evenly over the whole free area.
The derivative's placement then had more wire than the grade's larger core
(``GPL-1018`` 445,430 against 429,551 um, global routes 743,932 against
721,486 um), which costs clock leaves and design repair buffers. The
derivative's settings now set ``place_density`` to 0.71, which keeps the
grade's 11.5 points above the minimum. A second build at 0.74 keeps the
grade's ratio of 1.24 to the minimum instead, and was built to see whether a
tighter target takes more away.

.. list-table::
   :header-rows: 1

   * - Derivative
     - 0.60
     - 0.71
     - 0.74
   * - Cells besides fill and decap
     - 82,886
     - 82,051
     - 82,257
   * - Standard-cell area without taps, um2
     - 12,162.0
     - 12,100.6
     - 12,078.8
   * - Clock tree, design, setup and hold repair cells
     - 668, 3,247, 973, 3,518
     - 574, 2,962, 963, 3,027
     - 681, 3,097, 728, 3,184
   * - Placement HPWL (``GPL-1018``), um
     - 445,430
     - 409,117
     - 399,056
   * - Global route wire (``GRT-0018``), um
     - 743,932
     - 700,499
     - 691,315
   * - Global route overflow, routing violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - ``timing: final`` slow setup, fast hold, ps
     - +24.0, +5.8
     - +24.8, +7.1
     - +24.8, +10.5
   * - ``timing: eco`` slow setup, fast hold, ps
     - +24.0, +12.9
     - +24.8, +13.2
     - +24.8, +11.8
   * - mc_clk at ``eco``, slow insertion and skew, ps
     - 251.2 to 268.2, 17.0
     - 241.3 to 255.9, 14.5
     - 238.7 to 256.8, 18.1

At 0.71 the derivative holds 835 cells and 61 um2 of cells fewer than at 0.60,
and 1,177 cells fewer than the grade, mostly clock leaves, design repair and
hold buffers, with its flow timing estimates no worse. At 0.74 the wire is
shorter still, but the tree builder took more leaves (402 against 316) and
the count rose again, and the global router's tightest spot rose from 105% to
119% of what the detailed router can fill (0.6% of the die over 100%, against
0.1%). The derivative therefore keeps 0.71. The floorplan check
(``make compact-check-floorplan``) passed on the 0.71 layout, 29 of 29 items.

Not checked
-----------

No sign-off run was made on the derivative at 0.71, so its slack, power, IR
drop, DRC and LVS are not known, and the timing lines above are the flow's
own estimates. Each density was built once with the placer's one seed, and a
difference of a few hundred cells between 0.71 and 0.74 may be a matter of
the draw. The grade's layout was read as it stands and not rebuilt. The
scan-enable leaves' slew was not measured, so whether a leaf could drive more
than 24 flops is open. The flow settings of release 1.0 and of the grade are
unchanged.
