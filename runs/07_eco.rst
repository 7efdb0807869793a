ECO on the routed database
==========================

After the line-store read was defined (run record *Equivalence check undecided at 8 bins*), the rebuilt
layout missed setup at SS by less than a picosecond::

    timing: 14_final func slow setup worst -0.8 ps tns -0.8 ps
    u_egress.upper_q[243]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1159.47 1160.29   -0.82 (VIOLATED)

The path is one of the egress data registers whose enable follows
``wr_ready``, which arrives 550 ps into the cycle and loads about 560 flops.
The design and the earlier stages were left as they are. The ECO stage reads
the routed database with its extracted parasitics, takes the fill out,
repairs timing against a 10 ps setup margin, reroutes only the touched nets
incrementally and fills again. A first round with no margin reached +0.6 ps,
too little to trust against the sign-off extraction, so the margin was set.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Router violations
   * - ``14_final``
     - -0.8
     - +27.3
     - +61.8
     - +10.0
     - 0
   * - ``15_eco``, no margin
     - +0.6
     - +41.4
     - +61.8
     - +13.4
     - 0
   * - ``15_eco``, 10 ps margin
     - +10.8
     - +41.4
     - +61.8
     - +13.4
     - 0

The ECO stage is now part of ``make gds``, and a rebuild from a clean folder
gave the same figures to the tenth of a picosecond. Sign-off, the reports and
the hand-off read ``15_eco``.

The fourth whole sign-off run, on that layout, ended::

    SIGNOFF OPEN creek_mse (not signed off): 27 passed; open: mutants
    figures: ... setup_slack_ns=0.009237 hold_slack_ns=0.013298 ... power_mw=142.28

Sign-off's extraction read the worst setup path 1.6 ps worse than the flow's
(+9.2 against +10.8 ps), inside the margin the ECO kept. The only open item
is ``mutants`` (23 of 30 over all modules, 16 of 20 in control logic), which
stands in ``signoff/pending``. Its figures are the README's, together with
those of ``make reports`` on the same layout (``clock_report.txt``,
``lane_skew_report.txt`` and ``idle_power.txt`` beside this file).

A ``make signoff`` run from an emptied flow folder then rebuilt every stage
to GDS, ran the whole sign-off (``SIGNOFF OPEN``, 28 passed, the record check
among them, mutants open) and the five own scripts (all passed), with the
same figures.
