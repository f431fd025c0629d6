Release 2.1: tape-out base
==========================

Release 2.1 is the level ``impu32-spare``: the sources of release 2.0 laid out again with 73 spare
cell groups, so that a fix found after the base layers are made can be wired in metal alone
(*IMPU specification*, Release 2.1: spare cells). This record covers its layout, the three group
layouts that were routed, the spare report, the project checks and the two whole sign-off runs.
The release run, one clean ``make signoff`` of all four levels with the release bars, has not been
made yet.

Synthesis and floorplan
-----------------------

``make RELEASE=2.1 final NUM_THREADS=8`` synthesized the 2.0 sources into the same netlist as
release 2.0 (``4911ea1e...``, the released hash, which ``make RELEASE=2.1 released-hashes`` checks)
and wrote the same floorplan DEF as 2.0 (``6e2457f4...``). The spare stage then ran in the
placement stage, after the first global placement and the stitch of the 32 chains:

::

  spares: 73 groups, 149.36 um2, 1174 gates and tie cells set dont_touch

From the floorplan to the final database and GDS the layout took 3 min 30 s at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - ``impu32`` (2.0)
     - ``impu32-spare`` (2.1)
   * - placement, setup (flow estimate)
     - +54.8 ps
     - +40.1 ps
   * - cell density of the row channels after placement
     - 0.518 to 0.595
     - 0.524 to 0.607
   * - cell density of the lane channels after placement
     - 0.454 to 0.578
     - 0.458 to 0.582
   * - global route, gcell edges into the 25% layer reserve
     - 3,362, none over capacity
     - 4,297, none over capacity
   * - repair rounds on the routed database (setup / hold at each round's start)
     - -0.6 / +5.9, then +11.6 / +10.9 ps
     - -8.1 / +6.5, -2.7 / +12.3, then +11.1 / +12.3 ps
   * - final layout, flow extraction: setup SS / hold FF
     - +11.5 / +10.9 ps
     - +11.1 / +12.3 ps
   * - router violations, slew and capacitance misses
     - 0, 0, 0
     - 0, 0, 0

The spares take 1,320 sites that the 2.0 placement used, so the cells around them move, and the
channels are about 1% denser. The third repair round of 2.1 started with no miss, as the second of
2.0 did.

Group layouts
-------------

Three layouts of the groups were routed, each at 8 threads from the same placement start:

.. list-table::
   :header-rows: 1

   * - layout
     - farthest cell
     - flow, setup / hold
     - result
   * - row channel columns over the taller column beside each, east strip 1 x 15
     - 22.8 um
     - +11.1 / +12.3 ps, no slew or capacitance miss
     - kept
   * - third row channel's column beside the check memories only, a column of 4 above them, east
       strip 1 x 14
     - not measured
     - -136.4 ps after the last repair round
     - a long net from ``u_delivery.stage_beat[32]`` in the first row channel to the egress check
       logic in the east strip was routed along a congested stretch of M6 at the south edge
       (a BUFx3 stage of 287 ps), and the rounds did not close
   * - the same with a column of 3 above the check memories, east strip 1 x 15
     - 20.3 um
     - +12.9 / +12.3 ps, one slew miss
     - a buffer input at 404 ps (limit 320 ps) at the end of a 38 um span that the router took
       235 um around the region table RT6; two more repair rounds did not change it, and the
       sign-off run on that layout failed ``electrical`` on that pin alone (374 ps at SS), with
       ``slack``, ``corners``, ``parasitics``, ``lvs``, ``frozen`` and ``equiv`` passed before it
       was stopped

The flow's landing check now counts slew and capacitance misses too, since that layout's flow
report listed the miss and did not stop.

Spare report
------------

``make RELEASE=2.1 spares`` on the final DEF (``1bb4e91f...``), with the placement DEF for the
comparison and the chain trace of the final netlist:

::

  pass  spare groups: 73
  note  groups by region: east 15, lane1 8, lane2 8, row1 7, row2 7, row3 7, west 21
  pass  group contents: 73 of 73 complete, 38 with the four delay cells
  note  spare cells: 1320, 149.36 um2
  pass  utilization with the spares counted: 61.997% (44944.0 + 149.36 um2 of 72734.4; at most 62%, which leaves 151.27 um2 of spares)
  pass  farthest standard cell from a group: 22.8 um, _132592_ at (208.7, 99.2) um (at most 23; 125899 cells, 99th percentile 19.1 um, median 9.7 um)
  note  u_delivery: 19981 registers, farthest 22.7 um from a group, 99th percentile 19.2 um, median 10.3 um
  note  u_stream_lookup: 5203 registers, farthest 21.8 um from a group, 99th percentile 20.0 um, median 10.4 um
  note  u_region_check: 3713 registers, farthest 21.3 um from a group, 99th percentile 18.2 um, median 9.1 um
  note  u_fault_log: 416 registers, farthest 21.2 um from a group, 99th percentile 20.4 um, median 10.9 um
  note  u_ingress: 1516 registers, farthest 19.6 um from a group, 99th percentile 18.7 um, median 11.7 um
  note  u_config: 592 registers, farthest 17.6 um from a group, 99th percentile 16.7 um, median 8.9 um
  pass  delay cells: at least 4 within 15 um of the pins of every SRAM
  pass  spare cells held by placement status: 1320 of 1320
  pass  no spare cell on a blockage or within the SRAM clearance
  pass  spare cells keep master and place since placement: 1320 of 1320, the 146 flops among them
  pass  every spare input on its group's tie cell, the flops' clock pins included
  pass  every spare output open
  pass  spare flops on no scan chain: 146 of 146, none with scan pins
  disturbed copy: FAIL  spare cells keep master and place since placement: 1319 of 1320, the 145 flops among them; changed: spare_east_00_dff0
  disturbed copy: FAIL  every spare input on its group's tie cell, the flops' clock pins included; 2 not: spare_east_00_nand2/A on spare_east_01_low; spare_east_01_low reaches spare_east_00_nand2/A

Every SRAM has 8 to 16 delay cells within 15 um of its pins (8 for the region tables, the stream
table, the fault log and the first check memory, 12 for the second, 16 for each buffer bank).

First whole sign-off run
------------------------

``signoff run signoff/impu32_spare.toml -j 4 --record`` on the kept layout (commit 7d49941, final
DEF ``1bb4e91f...``) ended SIGNOFF FAIL after 6,151 s, with 28 checks passed and one failed:

::

  FAIL  clocks       11 of 13 items passed, 5141 s
          fail slew/func/TT: 83.936 ps (at most 60), u_delivery.engine_left[2]$_DFFE_PP_/CLK; 2 of 31313 pins over
          fail slew/shift/TT: 83.936 ps (at most 60), u_delivery.engine_left[2]$_DFFE_PP_/CLK; 2 of 31313 pins over
  SIGNOFF FAIL impu32-spare (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The two registers, ``engine_left[1]`` and ``engine_left[2]`` at x = 154 um in the second row
channel, were on the leaf ``clknet_leaf_699_core_clk``, whose buffer and ten other registers sit at
x = 114 to 116 um in the first: the tree builder had clustered them across the bank columns, and
the leaf's 147 um of wire gave them 93 ps of slew at SS. In 2.0 the worst register clock slew was
39.4 ps. The flow's final report had listed the 93.3 ps without stopping, so the landing check now
fails on any register clock pin over 60 ps, and the 2.1 ECO stage ends with the clock sink step
(*IMPU specification*, Release 2.1: spare cells, Clock sinks). It moved six pins, each to a leaf
1.7 to 6.3 um away with the same clock source:

::

  pin                                                slew_ps  from_net                  to_net                    driver_distance_um
  u_delivery.engine_left[1]$_DFFE_PP_/CLK            93.2     clknet_leaf_699_core_clk  clknet_leaf_157_core_clk  6.1
  u_delivery.engine_left[2]$_DFFE_PP_/CLK            93.3     clknet_leaf_699_core_clk  clknet_leaf_157_core_clk  6.1
  u_delivery.prefetch_data[0][1][77]$_DFFE_PP_/CLK   61.5     clknet_leaf_158_core_clk  clknet_leaf_160_core_clk  1.7
  u_delivery.prefetch_data[1][1][101]$_DFFE_PP_/CLK  62.2     clknet_leaf_158_core_clk  clknet_leaf_162_core_clk  6.3
  u_delivery.prefetch_data[2][1][70]$_DFFE_PP_/CLK   60.6     clknet_leaf_158_core_clk  clknet_leaf_167_core_clk  4.2
  u_delivery.prefetch_data[2][1][77]$_DFFE_PP_/CLK   61.9     clknet_leaf_158_core_clk  clknet_leaf_161_core_clk  2.6

The worst register clock slew became 37.9 ps at SS; setup +11.1 ps, hold +12.3 ps, no router
violation and no slew or capacitance miss, as before the step (final DEF ``c3c6d928...``,
commit ccf3306). Every other figure of the first run is in the table below.

Second whole sign-off run
-------------------------

``signoff run signoff/impu32_spare.toml -j 4 --record`` on the layout with the clock sinks moved
(commit ccf3306, final DEF ``c3c6d928...``) ended SIGNOFF PASS in 6,056 s (101 min), beside the
project checks and a CI rehearsal, and wrote the level's 18 figures to ``signoff.csv`` (the row of
``impu32-spare``, which the release bars compare):

::

  PASS  frozen       3 of 3 items passed, 302 s
  PASS  clocks       13 of 13 items passed, 4682 s
  PASS  drc          3 of 3 items passed, 5904 s
  PASS  mutants      2 of 2 items passed, 6056 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS impu32-spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` compares the 2.1 layout with 2.0's final DEF and keeps pins, pin order and outline: 0
changes in each.

.. list-table::
   :header-rows: 1

   * - figure
     - ``impu32``, release run of 2.0
     - ``impu32-spare``, first run (clocks failed)
     - ``impu32-spare``, second run
   * - setup, func SS
     - +25.1 ps, a table read of group 6 and its correction
     - +20.5 ps, the same kind of path
     - +20.5 ps, ``u_region6`` ``rd_out[61]`` to ``g_group[6].entries[0][26]``
   * - hold, func FF / SS
     - +9.4 / +30.4 ps
     - +12.1 / +27.0 ps
     - +12.1 / +27.0 ps
   * - scan shift, setup SS / hold FF
     - +785.6 / +9.8 ps
     - +656.8 / +12.1 ps
     - +656.8 / +12.1 ps
   * - port skew, SS, ``core_clk`` / ``cfg_clk``
     - 18.3 / 5.9 ps
     - 13.0 / 4.0 ps
     - 14.2 / 4.0 ps
   * - clock skew, insertion at SS
     - 38.2 ps, 407.1 ps
     - 37.3 ps, 391.7 ps
     - 37.3 ps, 391.7 ps
   * - register clock slew, TT (at most 60 ps)
     - 32.0 ps
     - 83.9 ps at 2 pins
     - 30.3 ps
   * - IR drop VDD / VSS, power (workload, TT)
     - 2.80% / 2.24%, 149.8 mW
     - 2.68% / 2.23%, 149.7 mW
     - 2.68% / 2.23%, 149.7 mW
   * - rate, request rate, payload, latency
     - 100, 100, 512 bits a cycle, 10 cycles
     - the same
     - the same
   * - cells after repair, wire length
     - 125,041, 1.587 m
     - 127,219, 1.627 m
     - 127,219, 1.627 m
   * - coverage, lines / branches
     - 98.8% / 97.9%
     - 98.8% / 97.9%
     - 98.8% / 97.9%
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - DRC beyond stock, LVS
     - 0, pass
     - 0, pass
     - 0, pass
   * - checks passed
     - 29, release bars
     - 28, clocks failed
     - 29, record written

What moved by more than noise, and why:

* Setup at SS is 4.6 ps lower. The worst path is again one of the eight table reads with its
  SEC-DED correction, in group 6; the 1,320 spare cells took sites that the 2.0 placement used, so
  the cells and repair buffers of that path lie differently. It stays above the 0 bar with 20.5 ps.
* The scan-shift setup figure is the path from ``cfg_rst_n`` to its synchronizer, bounded to 952
  ps. 2.0 drove it with one BUFx6f (119 ps); in 2.1 the repair put a chain of four BUFx2 on it (262
  ps), still 657 ps inside the bound.
* Hold at FF is 2.7 ps better and port skew 4 to 8 ps lower, from a slightly different tree.
* The VDD drop is 0.12 points lower at 0.1 mW less power. Its worst point is a clock buffer at the
  south-east corner in both layouts (243.0, 4.1 um in 2.1; 243.1, 7.3 um in 2.0), and the spares
  change where the cells beside it draw their current. The feed points are the same 210
  (``make RELEASE=2.1 frame``).
* 2,178 more cells and 2.5% more wire: the spares (1,320) and the repair buffers around them.

Project checks
--------------

``make RELEASE=2.1`` with every check of ``impu32`` and the two of its own ran on this layout and
passed, each failing case as it must: released hashes (the synthesis on 2.0's hash), the floorplan
check (22 passed, spare groups of the placement), targets (61.79% at the outline and 61.997% with
the spares, SLVT 6.2%), landing (no router violation, no slew, capacitance or clock slew miss) and
GDS layers, 210 feed points, scan shift through 32 chains (31,313 flops; 146 flops without scan,
all spare flops), the four-state reset run, random-start, stray beat, equivalence with x free
(proved; the 1,320 spare cells among the instances that the proof drops) and its planted gate
(frame 17), lane count, slot phases, the SEC-DED unit bench, the hand-off views read back, the
spare report and the frame against 2.0. The CI rehearsal of commit 6eb70e4 rebuilt the same final
DEF from a fresh clone.

Not run
-------

The release run of 2.1, one clean ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` of the
four levels from a fresh clone, has not been made: it takes about four hours, and the row of
``impu32-spare`` in ``signoff.csv``, which its record check needs, exists only since this run. The
2.1 final netlist and DEF are therefore not yet in ``signoff/released.sha256``, and there is no tag
``v2.1``. A first start of the release run, from commit 1f02d9a, was stopped in its first minutes,
before any sign-off, once the missing row was found. The hashes were added afterwards (commit
7bf4f02), and the first release run is its own record (*Release 2.1: first release run*). Sign-off's DRC ran its deck on some of the
windows, 150 of the 750, as for 2.0. No metal-only change has been tried on the spares; release 2.2 will be
the first.
