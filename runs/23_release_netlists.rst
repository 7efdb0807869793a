Release netlists beside the 1.2 GHz grade
=========================================

The 1.2 GHz grade changes the RTL files of releases 1.0 and 1.1 under the
define ``CREEK_MSE_G12``. Without the define every file has to read as
released, so both releases must still synthesize to the netlists of their
release commits. ``make release-netlists`` checks this by building each
netlist twice, once at its release commit and once from the working tree, and
comparing the files.

How it runs
-----------

``scripts/release_netlists.sh`` unpacks each release commit with
``git archive`` into a work tree of its own and runs that commit's own make
rules there, so that the Makefile, the synthesis script and the constraints
are those of the release:

.. list-table::
   :header-rows: 1

   * - Release
     - Built at
     - Make call
     - Netlist
   * - 1.0
     - ``95b444e``
     - ``make synth`` in ``build/g12/releases/v1.0/tree``
     - ``tree/build/flow/synth/creek_mse.v``
   * - 1.1
     - ``9ffff66``
     - ``make eco-source eco-synth`` in ``build/g12/releases/v1.1/tree``
     - ``tree/build/eco/synth/creek_mse.v``
   * - 1.0
     - the working tree
     - ``make synth FLOW_DIR=build/g12/releases/head/flow DEFINES=``
     - ``head/flow/synth/creek_mse.v``
   * - 1.1
     - the working tree
     - ``make eco-source eco-synth`` with ``ECO_DIR=build/g12/releases/head/eco``
     - ``head/eco/synth/creek_mse.v``

Every call runs at ``THREADS=4`` and with the caller's make settings cleared,
so that nothing of the grade (define, constraints, flow folder) reaches it.
The folder is emptied first. Each synthesis took 9 to 11 s.

The netlists are compared whole by SHA-256. The first line of each netlist
names the synthesis tool and its version, and it is part of the hash. All
four netlists are built afresh on the same machine, so a change of the tool
changes both sides alike, while any difference in the design, the script or
the settings shows as a different hash.

Runs
----

The first run was made before any grade change reached the RTL: the working
tree was commit ``d341004`` with only the grade's constraint files added. The
second was made with the grade's changes in twelve RTL files
(``batcher_intake``, ``batcher_store``, ``coalescer``,
``coalescer_close_queue``, ``coalescer_drain``, ``coalescer_slot_queue``,
``creek_mse``, ``ctrl_counters``, ``ctrl_flush``, ``egress``,
``row_batcher``, ``stream_state``) and with the synthesis script and the
equivalence reference reading ``DEFINES``. The patches of release 1.1
applied to the changed files without a reject.

.. list-table::
   :header-rows: 1

   * - Netlist
     - SHA-256, first run
     - SHA-256, second run
   * - 1.0 at ``95b444e``
     - ``0e463b73fa5133bde05205209c430aea0f0d0ee1d5576ef07f8664091aaccb31``
     - the same
   * - 1.0 from the working tree
     - ``0e463b73fa5133bde05205209c430aea0f0d0ee1d5576ef07f8664091aaccb31``
     - the same
   * - 1.1 at ``9ffff66``
     - ``1402a78f62d3f0a4847f2b1293b4d2ead579cc9a9d53fb9fb6c2000be5168e20``
     - the same
   * - 1.1 from the working tree
     - ``1402a78f62d3f0a4847f2b1293b4d2ead579cc9a9d53fb9fb6c2000be5168e20``
     - the same

A third run after the last change to the synthesis script, with the same
RTL files changed, gave the same four hashes. These three ran on the working
tree while the grade's RTL was still being written. A fourth run at commit
``7b9ea2b``, on the committed RTL of the grade's freeze (its last RTL change
is commit ``61838d0``), gave the same four hashes again. All four ended
with::

    release: 1.0 identical
    release: 1.1 identical
    release: 2 passed, 0 failed

The check seen failing
----------------------

``make release-netlists-demo`` copies the four netlists of the last run,
adds a word to the header line of the 1.1 netlist from the working tree and
compares the copies alone. It fails as it should::

    1.1      this tree              201d582f709708fe801be54038aa8a5697dfe72f48ca706b50d3b81bba5640f4 build/g12/releases/demo/head/eco/synth/creek_mse.v
    release: 1.0 identical
    release: 1.1 DIFFERS
    release: 1 passed, 1 failed
    demo: failed as it should

Synthesis of the grade
----------------------

``make g12-synth`` synthesizes the patched 1.1 sources with the define and
the grade's functional constraints (0.833 ns on ``mc_clk`` and both lanes).
Its slack is taken at ideal clocks, with wire loads from fan-out alone and
before any repair, and the second figure is the synthesis estimate of the
layout.

.. list-table::
   :header-rows: 1

   * - Sources
     - Cells
     - Registers
     - Worst slack
     - Estimate of the layout
   * - Release 1.1, without the grade's RTL changes
     - 62,996
     - 15,344
     - -279.2 ps
     - misses 833 ps by 73 ps
   * - The grade's RTL as in the second run above
     - 66,789
     - 15,792
     - -295.9 ps
     - misses 833 ps by 23 ps

The latest path of the estimate moved from the coalescer's clock-gate enable
(``u_coal.u_closes.entry`` to ``u_cg_coal``) to the ``wr_valid`` output
from ``u_egress.port_valid_q``, whose output delay is 375 ps. The figures
follow the RTL as it stood at the time and are not those of a finished
grade.

Not covered
-----------

The check compares the synthesized netlists only. The layouts of 1.0 and 1.1
also depend on the flow scripts, which now read the grade's settings when
``FLOW_GRADE`` is set, and no layout was rebuilt here. The release layouts
were rebuilt with those scripts in run record *Placement of the 1.2 GHz
grade*, and every stage's DEF came out byte for byte as the release's.
