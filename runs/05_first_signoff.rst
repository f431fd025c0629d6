First sign-off run
==================

The first whole run of the sign-off command (``signoff run signoff/impu.toml -j 4``) took the
layout of commit a4449a0. It was stopped after 40 minutes, in DRC, once the findings below had
called for a new layout. These are the checks that it had finished:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, placement, structure, design, equiv, bench, coverage, rtl, parasitics, corners,
       power, gatesim
   * - fail
     - grid, lvs, macros, crossings, electrical, slack
   * - error
     - routing, ir

::

  FAIL grid   connected/VDD: 364 pins and shapes are cut off: u_delivery.u_data2.u_ram/VDD, u_delivery.u_data3.u_ram/VDD,
              u_delivery.u_check0.u_ram/VDD, u_delivery.u_check1.u_ram/VDD ...
  ERROR routing  rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
  FAIL slack  hold/func/FF: -0.004677 ns, rx_data[64] to u_ingress.data[64]; 7 of 61479 endpoints miss
              output_hold/shift/SS: -0.08584 ns, u_config.cfg_bresp[1] to cfg_bresp[1]; 42 of 790 endpoints miss
              hold/shift/SS: -0.032976 ns, core_rst_n to u_core_rst_sync.first_stage
  FAIL electrical  port_buffers: scan_in[26] meets logic with no buffer
  FAIL crossings   other/core_rst_n: matches no crossing (the shift-mode entry; that mode is not searched)

Causes and fixes, each in the commit named:

* Grid, LVS, macros and IR: the grids of data banks 2 and 3 and of both check banks were islands,
  because no fed M7 pair crossed their columns. A second set of M7 pairs runs halfway between the
  bump columns (fc82bc4). The flow's own ``check_power_grid`` had not been run on the layout. The
  final stage now counts supply nets in pieces for the landing check.
* Routing: the derived technology kept V9 and the pad layer, and the router checker refuses a cut
  layer with no via. Both now go with M9 (a765772).
* Functional hold at FF: the flow extracted without a rules file and read that path 1.8 ps clear.
  The ECO and final stages now extract with the kit's pattern rules, as sign-off does (28fa136).
* Shift-mode output hold: in shift mode one clock drives both pins, and the ``cfg_clk`` tree arrived
  about 100 ps before the ``core_clk`` tree, whose mean sets the port budgets. Seven buffers at the
  ``cfg_clk`` root bring the two means within 4 ps (7773085).
* Shift-mode reset hold: the shift constraints now time the resets as asynchronous inputs, as the
  functional ones do (28fa136).
* Port buffer: the chain reorder after the tree connected each chain's first flop to the scan input
  port itself, bypassing the port buffer. It now keeps the buffer (28fa136).
* Crossings: the shift-mode entry is gone (a765772).

The DRC windows that had finished showed markers of rules that stock blocks also break
(V5.M6.AUX.2, V4.M5.AUX.2, M4.S.5, LIG.S.4-5 and others) and a few of rules that they do not
(M4.W.5 and M4.S.2 at region-table and bank pin edges, M2.A.1 and GCUT.AUX.1 in the lane
channel). The next run judges them.
