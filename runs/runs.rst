Run table
=========

Each row is a run that decided something. Slack is in ps at the slow corner
(setup) and the fast corner (hold), both modes, with 5% OCV and the
specification's uncertainty. Overflow is the global router's, DRC the router's
own markers after detailed routing (sign-off DRC in brackets where it ran).
Area is standard-cell area without macros, taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - First synthesis
     - ``01_first_synthesis.rst``
     - synthesis
     -
     -
     -
     -
     -
     - 9,328 at 8 bins
   * - First route
     - ``03_first_route.rst``
     - GDS
     - +46.7
     - 0
     - +10.0
     - 0
     - 6
     -
   * - First whole sign-off
     - ``04_first_signoff.rst``
     - sign-off
     - +47.8
     - 0
     - +0.6
     - 0
     - 0 (0)
     - 11,651
   * - Second whole sign-off
     - ``05_signoff.rst``
     - sign-off
     - +43.0
     - 0
     - +10.1
     - 0
     - 0 (0)
     - 11,626
   * - Third whole sign-off
     - ``05_signoff.rst``
     - sign-off
     - +42.8
     - 0
     - +8.4
     - 0
     - 0 (0)
     - 11,600
   * - Rebuild with the store read defined
     - ``07_eco.rst``
     - route
     - -0.8
     - -0.8
     - +10.0
     - 0
     - 0
     -
   * - Fourth whole sign-off, after the ECO
     - ``07_eco.rst``, README
     - sign-off
     - +9.2
     - 0
     - +13.3
     - 0
     - 0 (0)
     - 11,834
   * - Write port beside the egress registers
     - ``08_wr_ready_path.rst``
     - sign-off slack and electrical
     - +41.4
     - 0
     - +14.2
     - 0
     - 0
     -

The sustained workload run (``02_workload_throughput.rst``) decided the
allocator's and close queue's depths and has no layout figures.
