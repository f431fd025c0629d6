Release 2.0: first synthesis and placement at 32 lanes
======================================================

Level ``impu32`` is built by ``make RELEASE=2.0`` from a copy of the release 1.1 sources with the
patches of ``eco/impu32`` (``LANES`` 32, the request-rate figure of the bench and, from the second
pass on, the access select stage), and from a copy of the layout scripts with the patch of
``flow/impu32`` (the ``cfg_`` pins over the east strip). The 1.0 scripts and settings are not edited.
All runs below used 8 threads.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - netlist
     - commit
     - cells
     - cell area (um2)
     - registers
     - SLVT
   * - 1.0 RTL at 32 lanes (first synthesis of release 1.0)
     - 86c8f20
     - 96,972
     - 16,477
     -
     -
   * - release 1.1 sources at 32 lanes
     - 8904d84
     - 97,055
     - 16,490
     - 30,847
     - 2.2%
   * - with the access select stage
     - 5740576
     - 97,474
     - 16,555
     - 31,313
     - 2.2%

Both are inside the sign-off command's one-level capacity of about 110,000 cells. The address type
check adds 83 cells and the access select stage 419, of which 466 are the new registers (two words of
232 bits and two error flags) less what the simpler selects save.

The floorplan script sizes the outline from the netlist as for 1.0 (aspect 1.2, 62% of cells, the
scan swap's extra area, taps and macros):

::

  floorplan: core 245.160 x 294.300 um, cells 16490 um2, scan 2249 um2, taps 305 um2, macros 25801 um2, utilization 62.15%, gap 24.7 um
  floorplan: core 246.240 x 295.380 um, cells 16555 um2, scan 2283 um2, taps 305 um2, macros 25801 um2, utilization 61.79%, gap 25.7 um

The macro stack is 84 + 6 + 84 um of buffer SRAMs and 46.8 + 2 + 46.8 um of region tables, 269.6 um
in all, so the second outline leaves 25.7 um between the macro rows against the 5 um that the
floorplan check requires.

First pass
----------

Placement met timing with room: +59.8 ps at the slow corner with the placement estimates, 30 ps
setup uncertainty and 5% OCV, and +14.9 ps after the clock tree. Global routing then overflowed
5,265 gcell edges, all around the second lane channel (lanes B) and over the region table columns on
either side of it. Setup at global route was -539 ps, and -275 ps after repair. Detailed routing
left 20 violations at the pin edge of RT4/RT5, and the router's extraction refused the layout:

::

  [WARNING DRT-9910] 20 violations are left after 24 rounds; this call does not close the route.
  [ERROR RCX-0577] 35 faults of the layout; no parasitics are kept.
  worst slack max -291.64
  Startpoint: u_region_check.access_table[0]$_DFFE_PP_
  Endpoint: u_region_check.region_read_data[1]$_DFFE_PP_

Every failing endpoint was a configuration access register (``region_read_data`` and
``write_word``). Counting the placed nets by the areas that they join showed the cause. A
configuration access merges the staged entries with the accessed word of one of eight groups, and
reads back one of 32 lane entries. At 32 lanes those selects take the words of all eight groups, so
858 nets ran between the two lane channels, and 722 between lanes B and the east strip. Lanes B also
held the merge and 201 registers of the AXI slave, so the decoder of group 6 was pushed into the
east strip (233 of its 291 registers), away from the pins of RT6.

.. image:: impu32_pass0_placed.png
   :width: 400
   :alt: first 32-lane placement, region check cells in both lane channels and a block of them in
         the east strip beside the configuration cells

The picture shows that placement (drawn by ``scripts/picture_units.py``). The region check is green,
and the block of it in the east strip, beside the configuration cells in pink, is group 6.

Two layout-only trials were taken to global route on the same netlist. Neither removed the cause.

.. list-table::
   :header-rows: 1

   * - trial
     - GR overflow (gcell edges)
     - setup after GR repair
     - group 6 in the east strip
   * - first pass (density 0.60, 40 um lane channels)
     - 5,265
     - -275 ps
     - 233 of 291 registers
   * - placement density 0.70
     - 2,911
     - -318 ps
     - 193
   * - 44 um lane channels (east strip 24 um)
     - 4,122
     - -300 ps
     - 212

Fix
---

The access select stage (``eco/impu32/03_access_select.patch``) adds one cycle to a configuration
access of the region tables. In it each lane channel registers the accessed word of its own group,
so only one word a channel crosses to the merge and to the read-back register, and the decode's
error flags are kept for the merge. Lookups are not delayed, since the tables are held for the
access anyway. The 32-lane bench passes all 12 runs with it.

Second pass
-----------

With the access select stage (commit 5740576) the netlist was synthesized again and taken through the
whole flow in 3 min 39 s. The two lane channels now exchange 319 nets, group 6 keeps 255 of its 291
registers in lanes B, and the north row is no longer where global routing is busiest.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (8904d84)
     - second pass (5740576)
   * - placed setup, SS (estimate)
     - +59.8 ps
     - +54.8 ps
   * - lane channel density (A upper, A lower, B upper, B lower)
     - 0.365, 0.528, 0.501, 0.528
     - 0.454, 0.472, 0.535, 0.578
   * - nets between lanes A and B, between lanes B and the east strip
     - 858, 722
     - 319, 748
   * - clock tree, ``core_clk``
     - 414.9 to 435.4 ps, skew 20.5 ps
     - 392.3 to 412.3 ps, skew 19.9 ps
   * - global route
     - 5,265 gcell edges over the adjusted capacity
     - 3,990 at first, 3,362 into the 25% reserve after repair, none over full capacity
   * - router violations
     - 20
     - 0
   * - setup and hold after the ECO stage (flow's extraction)
     - not reached
     - +11.5 ps, +10.9 ps
   * - utilization routed
     -
     - 65.3%

The busiest gcells of the second pass lie in the buffer row, as at 8 lanes (691 edges into the
reserve there). The ECO stage changed 1,763 cells in its first round, from -0.6 ps of setup after
detailed routing, and none in its second. The layout then went to the whole sign-off run (*Release
2.0: first whole sign-off run*).

.. image:: impu32_units.png
   :width: 400
   :alt: final 32-lane layout with its cells shaded by unit, region check cells filling both lane
         channels and the configuration cells in the east strip

The picture is the final layout of the second pass, drawn by ``make RELEASE=2.0 picture``.
