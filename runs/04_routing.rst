Global routing and the edge pins
================================

With the hold buffers cut, global routing at the common 25% layer reserve still left 136 gcell
edges over the reserved capacity, each by one track, most on M6. M6 is the only horizontal layer
that crosses the bank columns, whose macros block M2 and M4, and the router's summary read
(commit 4f14aa0 flow):

::

  M6   1108304   525426   47.41%   1 / 0 / 163
  [INFO GRT-9010] 164 gcell edges exceed the adjusted capacity by 164 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (73.0, 221.2) (75.2, 223.4) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.

Two clusters sat at the south edge inside the row channels, where the clock, reset and scan pins
had been placed. Those pins moved to the ingress and east strips (commit 1109f59). Cutting the M6
reserve to 10% was tried on the clock-tree database and rejected, because it removed the reserve edges
but put 7.2% of the die above what detailed routing can fill (against 0.0% at 25%). The reserve stays
at 25%, the router still stops on any gcell over its full capacity, and detailed routing starts
only when the router's routability check on a copy of the routes passes. The last global route
leaves 177 edges one track into the reserve and passes that check.

The first detailed route (commit 1109f59) ended with three markers, all M3 edge pins against the
via stacks with which the M5 straps reach the rails at the top and bottom core edges:

::

  Metal Spacing  scan_out[14] / VSS    (75.945, 0.000) on M3
  Metal Spacing  cfg_araddr[2] / VSS   (146.145, 287.803) on M3
  Short          cfg_wdata[9] / VSS    (146.088, 287.803) on M3

The north and south pins now keep clear of every M5 strap pair (commit c9393c2). That run routed
with no router violation, and after the ECO stage reached the final database and GDS:

.. list-table::
   :header-rows: 1

   * - figure
     - commit 1109f59
     - commit c9393c2
   * - router violations
     - 3
     - 0
   * - setup WNS at SS (ps)
     - -17.8
     - -0.1
   * - setup TNS at SS (ps)
     - -51.5
     - -0.1
   * - hold WNS at FF (ps)
     - +2.6
     - +9.6
   * - worst register clock-pin slew, all corners (ps)
     - 
     - 33.5
   * - shapes on M8, M9, V7, V8 in the GDS
     - 
     - 0

These slacks are the flow's own, on its extraction without a rules file, in functional mode. The
sign-off command's extraction and both modes are in the sign-off record.
