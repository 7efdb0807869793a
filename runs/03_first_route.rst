First routed layout
===================

The first run through clock trees and routing met timing but not the router's
rules. The first detailed route left 1,228 violations on M4, all along the pin
edge of the east filter column. Those macro pins fall on M5 tracks, so the
router dropped vias onto the 24 nm M4 pins. An M5 keep-out 0.03 um either side
of every SRAM pin edge brought this down to 6. The last six sat where
coalescer banks 0 to 2 and 4 to 6 abut the bank above them: their M4 pin
shapes break spacing across the shared edge.

The floorplan now leaves 0.192 um between stacked coalescer banks.

.. list-table::
   :header-rows: 1

   * - Change
     - Router violations
     - Setup SS (ps)
     - Hold FF (ps)
   * - none
     - 1,228
     -
     -
   * - M5 keep-out at SRAM pin edges
     - 6
     - +46.7
     - +10.0
   * - and the 0.192 um bank gap
     - 0
     - +36.1
     - +9.5

The sign-off routing check then passed with no marker.
