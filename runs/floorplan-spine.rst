Spine height against routing demand
===================================

The floorplan check failed in CI on the spine density (62.7% against the limit of 60%),
and the global routes of the layout runs overflowed along the spine. We placed the same
RTL (commit ``fbd295f``) on three core heights, with everything else as in the project,
and routed each placement globally with the flow's layer adjustments (0.45, 0.35 and 0.1
on met1 to met3). The taller cores come from a scratch copy of the layout settings with
``core_rows`` changed. The width is the least that holds the bank rows and the turned
record buffer, so every added row lowers the starting utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Rows
     - Spine height
     - Starting utilization
     - Spine density
     - Placed WNS
     - Overflowing gcell edges
   * - ``place-380``
     - 380
     - 200.5 um
     - 48.0%
     - 62.7%
     - +0.081 ns
     - 14,143
   * - ``place-400``
     - 400
     - 254.9 um
     - 41.7%
     - 53.6%
     - -0.166 ns
     - 8,003
   * - ``place-412``
     - 412
     - 287.5 um
     - 37.8%
     - 48.0%
     - -0.138 ns
     - 6,956

Cause. The netlist is 40,525 cells against the planned 36,000, and the decoder alone is
20,133. The plan's 48% outline leaves the spine at 62.7% before the clock tree and repair,
and met1 and met3, the horizontal layers along the spine, are the ones that overflow. A
taller spine helps, but even at 37.8% starting utilization the global routes still
overflow, so height alone does not close routing for this netlist.

Decision. The outline stays at the specification's 48%, and the spine density stays
listed as a miss. Routing needs less wiring in the decoder region as well as more room,
and that is the next work on the layout. No detailed route was run on these placements.
