IMPU integration notes
======================

``impu`` is the inbound memory-protection unit that sits between a PCIe root-port controller and
the SoC fabric bridge. The chip team receives it as one hardened block on ASAP7 with nothing above
M7, 239.76 um wide and 287.82 um tall, with 20 SRAM macros, 8 region lanes (``LANES`` = 8) and a
1.05 GHz core clock. What the block does at its ports is specified in *IMPU interface*, and the
reasons for its layout are in *IMPU specification*.

The block is signed off: SIGNOFF PASS in the sixth sign-off run (``signoff run signoff/impu.toml -j 4
--record`` on the layout of commit 9183c6c), with 28 checks passed and no item open. We call it "the
sixth run" below. The flow's reports, the hand-off views and the pin order that we quote come from
that same layout, whose final DEF and GDS match the hashes that the run recorded. The 32-lane
block of release 2.0 differs in outline, pin order, power and clock arrival, and `Release 2.0: the
32-lane block`_ gives those figures. Releases 1.2 and 2.2 repair two faults at the ports and are the
blocks to hand off, 1.2 in the frame of 1.0 and 2.2, the tape-out base, in that of 2.0, and
`Releases 1.2 and 2.2: the repaired blocks`_ gives their figures.

Placement and pins
------------------

The block is placed in R0. Each interface has its own edge, and the partner of that interface
must sit beyond it:

.. list-table:: Pins by interface (pin order of the layout of 9183c6c)
   :header-rows: 1

   * - interface
     - edge, layer
     - pins
     - positions (um)
     - partner
   * - ingress, ``rx_*``
     - west, M4
     - 649
     - y 2.03 to 190.19
     - PCIe controller, far away at the die edge
   * - egress, ``tx_*``
     - east, M4
     - 715
     - y 2.03 to 150.35
     - fabric bridge, adjacent
   * - configuration, ``cfg_*``
     - north, M3
     - 115
     - x 139.83 to 166.98
     - AXI4-Lite master on ``cfg_clk``
   * - clocks, resets and scan
     - south, M3
     - 69
     - x 2.10 to 78.99 and 213.06 to 218.60
     - clock and reset controllers, scan test

Positions are in um from the south-west corner, along y on the west and east edges and along x on
the north and south edges. The bits of a bus are not in order along the edge, because each pin was
placed next to its register, so the top must take the order from ``impu_pins.txt``. After a
header line, that file has one line for each of the 1,548 signal pins (edge, position, pin, layer,
and the centre's x and y). The supply has no edge pins and no line in the file (see `Power`_).

.. list-table:: Pin groups (pin order of the layout of 9183c6c)
   :header-rows: 1

   * - pins
     - edge
     - positions (um)
   * - ``rx_hdr[127:0]``
     - west
     - 45.71 to 164.46
   * - ``rx_data[511:0]``
     - west
     - 60.78 to 190.19
   * - ``rx_hdr_credit[2:0]``, ``rx_data_credit[2:0]``
     - west
     - 2.03 to 101.48
   * - ``rx_hdr_valid``, ``rx_data_valid``, ``rx_active``
     - west
     - 73.45, 74.80, 99.76
   * - ``tx_data[511:0]``
     - east
     - 7.60 to 118.00
   * - ``tx_data_ecc[63:0]``
     - east
     - 17.29 to 108.01
   * - ``tx_hdr[127:0]``
     - east
     - 2.32 to 150.35
   * - ``tx_data_valid``, ``tx_data_poison``, ``tx_hdr_abort``, ``tx_hdr_valid``
     - east
     - 91.98, 116.56, 32.84, 33.23
   * - ``tx_hdr_credit[2:0]``, ``tx_data_credit[2:0]``
     - east
     - 2.03 to 33.13
   * - ``tx_active``
     - east
     - 12.11
   * - every ``cfg_`` pin, ``cfg_irq`` included
     - north
     - 139.83 to 166.98
   * - ``scan_in[31:0]``
     - south
     - 2.10 to 4.33
   * - ``scan_out[31:0]``
     - south
     - 75.68 to 78.78, and 213.49 to 214.64 for ``scan_out[31]`` and ``scan_out[9:3]``
   * - ``cfg_rst_n``, ``cfg_clk``, ``core_rst_n``, ``core_clk``, ``scan_en``
     - south
     - 213.06, 213.13, 218.60, 78.99, 61.86

The west and east pins are M4 rectangles 0.084 um deep and 0.024 um wide, at least 0.096 um apart.
The north and south pins are M3 rectangles 0.018 um wide and 0.037 um deep, at least 0.072 um apart.
Every pin keeps 2 um from the corners. The ranges follow the floorplan (final DEF of 9183c6c). The
rx pins stay below the region tables (which start at y = 192.19 um) and the tx pins below the fault
log (y = 152.40 um). The ``cfg_`` pins lie over the lane channel between the third and fourth
region-table columns, and the south pins in the ingress strip (x below 79.04 um) and the east strip
(x above 213.00 um), clear of the buffer banks. North and south pins also keep clear of the M5 strap
pairs (every 5.4 um from x = 1.2 um), whose via stacks reach the edge rails.

Port budgets
------------

Every input goes into a register at the pin with no logic before it, except ``cfg_bready`` and
``cfg_rready``, which feed the AXI response registers directly. Every output comes from a register.
The constraints give each interface an external delay, and they count it from the mean clock
arrival at the block's registers rather than from the clock pin. The partner's clock must
therefore arrive at that mean (see `Clocks`_), and any offset from it comes off the external budget
or off hold. The minimum external delay is 0 everywhere, so the top's wires must cover the
partners' own hold times.

.. list-table:: External budgets and the worst slack at the pins (sixth run, read from its
   functional-mode timing tables)
   :header-rows: 1

   * - interface
     - clock
     - external delay, in and out
     - setup slack at SS, in and out
     - hold slack at FF, in and out
   * - ``rx_*``
     - ``core_clk``
     - 620 ps, 620 ps
     - +9.0 ps, +90.0 ps
     - +18.0 ps, +54.4 ps
   * - ``tx_*``
     - ``core_clk``
     - 380 ps, 380 ps
     - +214.5 ps, +127.9 ps
     - +40.6 ps, +42.5 ps
   * - ``cfg_*``
     - ``cfg_clk``
     - 950 ps, 950 ps
     - +671.6 ps, +787.9 ps
     - +28.0 ps, +41.9 ps
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 476 ps, 476 ps
     - +133.1 ps, +198.0 ps
     - +22.3 ps, +47.4 ps
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - 952 ps to the synchronizer, no hold check
     - +772.9 ps
     -

The controller's 620 ps each way covers its own register, the wire across the chip and any
repeaters, and the bridge's 380 ps covers a short hop. The AXI4-Lite master must run on
``cfg_clk`` or its phase, because the ``cfg_`` ports are timed against that clock. The scan ports
have no budget in the specification, and functional mode gives them half a core period.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pins
     - period
     - clocks
   * - ``core_clk``
     - ``core_clk``
     - 952 ps
     - every datapath register and all 20 SRAMs
   * - ``cfg_clk``
     - ``cfg_clk``
     - 1904 ps
     - the AXI4-Lite slave and its registers
   * - ``scan_clk``
     - ``core_clk`` and ``cfg_clk``
     - 10 ns
     - every scan flop, in shift mode only

The chip's clock controller divides ``cfg_clk`` from ``core_clk``. The block expects each
``cfg_clk`` rising edge at its pin together with every other ``core_clk`` rising edge, and it times
the two as one synchronous pair with no synchronizer between them. Both constraints files place the
edges at the pins at time 0 with no source latency. Every clock has 30 ps setup and 8 ps hold
uncertainty, and timing uses 5% OCV.

The paths between the two clocks lie inside the block, so the Liberty models do not show them. We
read them from the sixth run's timing tables, taking each register's domain from the clock that the
tables give its clock pin. The tables keep only the worst path of each endpoint. Where that path
crosses between the clocks, the tightest were a hold of +28.6 ps from ``cfg_clk`` to ``core_clk``
at FF and a setup of +51.7 ps from ``cfg_clk`` to ``core_clk`` at SS. At FF no ``cfg_clk``
register has its worst hold path from ``core_clk``, so the tables give no hold figure in that
direction there (at TT the tightest was +68.4 ps, and at SS +97.6 ps). A crossing path can also
lie behind a worse path into the same register, so the figures that bound every crossing are the
worst hold of each clock's registers at FF. In the sixth run they were +11.4 ps at the ``core_clk``
registers and +14.8 ps at the ``cfg_clk`` registers, so at FF ``core_clk`` could reach its pin at
most 11.4 ps after ``cfg_clk``, and ``cfg_clk`` at most 14.8 ps after ``core_clk``. Each layout has
figures of its own, and those of the layouts handed off now are in `Releases 1.2 and 2.2: the
repaired blocks`_. The top must measure the skew between the two pins against the figures of the
layout that it takes, or time the block flat from its netlist, SPEF and constraints, which gives
the crossing paths' own slacks.

Inside the block each clock has a balanced tree, and the tree stage lengthened the ``cfg_clk`` tree
at its root by five buffers to the ``core_clk`` tree's arrival (tree stage log of the same layout).
The top must match the mean arrival at the registers, since the port budgets count from it. The port
registers sit close to that mean.

.. list-table:: Mean clock arrival at the registers from the clock pin, and port skew (sixth run)
   :header-rows: 1

   * - corner
     - ``core_clk``
     - ``cfg_clk``
     - ``scan_clk``
     - port skew, ``core_clk`` (limit 47.6 ps)
     - port skew, ``cfg_clk`` (limit 95.2 ps)
   * - SS
     - 367.5 ps
     - 371.6 ps
     - 367.6 ps
     - 23.4 ps
     - 4.9 ps
   * - TT
     - 273.4 ps
     - 275.9 ps
     - 273.4 ps
     - 23.7 ps
     - 5.0 ps
   * - FF
     - 220.8 ps
     - 221.1 ps
     - 220.8 ps
     - 23.5 ps
     - 4.9 ps

Port skew is the largest distance of a port register's clock from the mean, over 1,412 port
registers on ``core_clk`` and 110 on ``cfg_clk``. In shift mode the 1,522 port registers lie
within 23.3 ps of the ``scan_clk`` mean at SS. Across all registers the run read 46.3 ps of clock
skew and at most 49.2 ps of clock-pin slew at TT (limit 60 ps). The tree stage's own report
(``5_cts_clock.rpt``, placement estimate at SS for the same tree) spans 196.3 ps to 418.3 ps on
``core_clk`` and 208.4 ps to 399.6 ps on ``cfg_clk`` for rising edges. The SRAM clock pins hang on
leaf nets of the ``core_clk`` tree, and ``5_cts_sram_clocks.rpt`` names the leaf net of each. The
Liberty models carry the insertion delay as minimum and maximum clock-tree-path arcs on each clock
pin, for the top's tree to balance against.

In shift mode the clock controller drives ``scan_clk`` onto both clock pins, so the block has no
clock mux. The two pins must again see one edge. The paths between the two domains are timed in
shift mode too, and the run read the same figures there at FF (+28.6 ps of hold from ``cfg_clk``
to ``core_clk``, and +11.4 ps and +14.8 ps at the ``core_clk`` and ``cfg_clk`` registers of
the sixth run's layout).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - shortest low time
   * - ``core_rst_n``
     - ``core_clk``
     - 8 ``core_clk`` cycles (7.6 ns)
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 ``cfg_clk`` cycles (7.6 ns)

Both resets are active low and asserted asynchronously by the chip, and they may come in any order
and overlap in any way. Each passes a two-flop synchronizer and one more register, so its domain
is in reset from at most 3 cycles of its clock after the pin falls until 3 cycles after it rises.
The clocks must run for the reset to take effect. The path from each reset pin to its synchronizer
is bounded to 952 ps with no hold check, which the sixth run met with 772.9 ps to spare at SS
(``cfg_rst_n``, and 879.5 ps for ``core_rst_n``).

A core reset empties the block, clears ``CTRL`` and drops every tx credit. ``rx_active`` and
``tx_active`` fall at most 5 cycles after ``core_rst_n`` falls. Once the reset has ended, the
block clears its tables in 256 cycles and then raises the two in the same cycle. The partners
follow these levels and must not count cycles:

* The controller sends nothing and holds no credits while ``rx_active`` is 0. When it sees
  ``rx_active`` rise it holds exactly the initial credits of *IMPU interface*, Ingress channel
  (posted 32 header and 256 data, non-posted 32 and 64, completion 16 and 192), and adds one for
  each credit pulse.
* When ``rx_active`` falls, the controller abandons every TLP it has started, including the unsent
  beats of a header already sent, and drops all its credits. Its first transfer after
  ``rx_active`` rises is a new header. The block discards what was sent before the controller saw
  ``rx_active`` low.
* The block holds no tx credits after a core reset. Once ``tx_active`` has risen, the bridge
  grants credits only for space that is free and grants the rest one for one as its older TLPs
  drain. While ``tx_active`` is 0, the bridge discards any partial TLP.
* While ``rx_active`` is 0, every AXI access to a core register, a table or the fault log answers
  SLVERR. ``STATUS`` bit 0 shows the level to software.

Protection comes back disabled (``CTRL.enable`` = 0), so after every core reset each memory request
is blocked with ``DISABLED`` until software has programmed the tables and set the bit.

A configuration reset restarts the AXI slave and holds ``cfg_irq`` at 0. Traffic and protection
carry on. While the slave is in reset it accepts no transfer and gives no response, and an access
in flight when ``cfg_rst_n`` falls never gets its response, so the master must be reset with it or
give that access up.

Power
-----

Supply enters from the package bumps on the block's own M7. The bumps stand on a 40 um grid from
(20, 20) um in block coordinates, six columns by seven rows, with VDD and VSS in a checkerboard and
VDD at (20, 20). The chip must place the block with its origin 20 um west and 20 um south of a VDD
bump, in R0. In any other orientation the straps no longer fall under the package's bumps as shown.

::

   y (um)    x = 20    60    100   140   180   220
   260           VDD   VSS   VDD   VSS   VDD   VSS
   220           VSS   VDD   VSS   VDD   VSS   VDD
   180           VDD   VSS   VDD   VSS   VDD   VSS
   140           VSS   VDD   VSS   VDD   VSS   VDD
   100           VDD   VSS   VDD   VSS   VDD   VSS
    60           VSS   VDD   VSS   VDD   VSS   VDD
    20           VDD   VSS   VDD   VSS   VDD   VSS

Under each bump column runs a pair of M7 bundles the full height of the block. Each bundle is five
wires of 0.544 um on a 0.8 um pitch, VSS 2 um west of the column's centre and VDD 2 um east of
it. A bump feeds every wire of its own rail's bundle along its centre line. For a column at x = c
the feed points are at x = c + 0.4, 1.2, 2.0, 2.8 and 3.6 um for VDD and at x = c - 3.6 to c - 0.4
um for VSS, which gives 105 points on each rail. Pairs of three-wire bundles run between the
columns every 10 um without feed points. At the east edge the VDD bundle 20 um east of the last
column would fall past the die, so it stands inside instead, 3 um west of its VSS bundle (wires at
x = 234.2, 235.0 and 235.8 um), to hold down the drop in the egress corner. The abstract lists 81
VDD and 81 VSS wires on M7.

Both bundles of a column lie under every bump of that column, so the connection from each bump
down to M7 must touch only its own rail's five wires. The feed points stand in ``signoff/impu.toml``
as the power sources. ``scripts/bumps.py`` writes them from the final DEF's straps, and ``make
bump-sources`` fails when the committed ones differ from the layout's.

.. list-table:: Static IR drop, typical corner, ideal supplies at the 105 feed points of each rail
   (sixth run)
   :header-rows: 1

   * - rail
     - limit
     - drop
     - worst place (um)
   * - VDD
     - 3% (21 mV at 0.70 V)
     - 2.34% (16.4 mV)
     - ``core_clk`` tree buffer ``clkbuf_9_1__f_core_clk`` at (225.2, 7.8)
   * - VSS
     - 3%
     - 2.02% (14.1 mV)
     - ``core_clk`` tree buffer ``clkbuf_5_4_0_core_clk`` at (104.8, 85.3)

The block's share of the static budget is its limit of 3% per rail, counted from the feed points.
The drops of the levels add, so the package, the bumps and their connection down to M7 belong to
the top and must fit in what the chip's budget leaves after the block's 3%. Our requirements do
not give the chip's total, so the top must measure its own drop at the feed points with the block
drawing its current (147.9 mW at 0.70 V, about 211 mA a rail) and add it to the block's share.

.. list-table:: Power, typical corner, functional mode (sixth run)
   :header-rows: 1

   * - group
     - power
   * - SRAM macros (estimate)
     - 89.7 mW
   * - sequential cells
     - 30.1 mW
   * - combinational cells
     - 15.7 mW
   * - clock tree
     - 12.4 mW
   * - total, of which 2.8 mW leakage
     - 147.9 mW

The activity comes from the bench's workload run (``test=workload``, 4,292.3 ns, 635.0 nJ). It
sends posted writes of 32/``LANES`` beats, which is four 64-byte beats at 8 lanes, at the 8-lane
lookup rate of one every four cycles, so the payload runs at the full 512 bits a cycle. It has
three phases of 400 TLPs: posted writes alone, posted writes alternating with one-beat completions,
and one completion in every eight TLPs. The bench measured 512 bits a cycle in each phase. The
activity was taken without cell delays, so glitch power is left out, and the SRAM share is the
models' Liberty power plus the estimates of *IMPU specification*, Memories (1.5 mW for each region
table and data bank, 0.8 mW for the others).

SRAM macros
-----------

The 20 SRAMs use the kit's ``fakeram`` footprints, and the kit has no layout for them. The GDS
therefore holds empty cells under the kit's names, placed as in the table, and the chip must fill
each with its own macro layout of that name, footprint and pin placement. Sign-off took them as
black boxes with only their LEF pins for DRC and LVS, so the chip's DRC and LVS with the layouts
filled in are the first checks of their contents and of their edges against the block's wiring.

.. list-table:: SRAM instances (final DEF of 9183c6c)
   :header-rows: 1

   * - cell
     - size (um)
     - instances, lower-left corner (um) and orientation
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - ``u_region_check.u_region0`` to ``u_region7`` in four columns of two along the north edge,
       x = 0, 73.25, 106.5 and 179.75, y = 241.008 (even) and 192.192 (odd), MY in the first and
       third columns, R0 in the others
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``u_delivery.u_data0`` to ``u_data7`` in four columns of two on the south edge,
       x = 87.40 (MY), 118.12 (R0), 134.84 (MY) and 165.56 (R0), y = 0 (even) and 90 (odd)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``u_delivery.u_check0`` at (196.28, 0) and ``u_check1`` at (196.28, 48), R0
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - ``u_stream_lookup.u_stream`` at (79.04, 0), R0
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - ``u_fault_log.u_log`` at (223.04, 152.4), R0, on the east edge

Each instance name above ends in ``.u_ram``. The kit's Liberty for these cells is typical only,
and the same view stands in the slow, typical and fast corners. The constraints derate it by 10%
(twice the 5% of the cells), and every figure on a path through an SRAM is an estimate, in the
Liberty models as in the sign-off results. The tightest path of the block is one of them, a hold of
+5.7 ps at FF into a write-data pin of region table RT6 (``u_region6``) in both modes (sixth
run). The chip must
time these paths again with its own macro views, and the SRAM power and IR drop again with its own
macro power.

Layers, keep-outs and halos
---------------------------

The block uses M1 to M7 only. Signals route on M2 to M7, and the supply uses M1, M2, M5, M6 and
M7, with the SRAM supply pins on M4. The GDS holds no shape on M8, M9, V7 or V8, which the GDS
target checks on every build, and the sixth run found no net above M7. The chip has no layer above
M7 either, so nothing can cross the block. The abstract blocks M1 to M7 over the whole outline,
and every top-level wire must go around the block.

The block keeps no halo inside its outline. Its cell rows, end caps and supply rails run to all
four edges, and SRAMs stand on all four: region tables on the north and west edges, the buffer
banks and the stream table on the south edge, and the fault log on the east edge. Some
supply shapes reach past the south and north edges (in the final DEF of 9183c6c the M7 straps
end 0.009 um beyond them). We have not measured on this layout's GDS how far the M1 and M2 rails
and the M5 via stacks reach, so the top must measure every shape past the outline on the GDS.
Any halo around the block is the top's to set. It must cover the spacing to these edge shapes, to
the cell rows and to the edges of the SRAM layouts that the chip fills in, none of which we could
check against the chip's neighbours. The top's cell rows may abut the west or east edge only
where they line up with the block's rows (0.27 um high, VSS rail at y = 0).

Scan
----

Scan uses mux-D flops in 32 chains, each from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan
flops have only a QN output, so every flop inverts, and a chain with an odd number of flops
inverts from its input to its output. No chain mixes the two clock domains or ends on the first
stage of a synchronizer.

.. list-table:: Chains of the final netlist of 9183c6c (traced with ``tests/scan_chains.py``)
   :header-rows: 1

   * - chains
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 4, 6, 8, 10, 12, 14, 16, 18, 21, 23, 25, 27, 29, 30
     - ``core_clk``
     - 919 each
     - inverted
   * - 2, 3, 5, 7, 9, 11, 13, 15, 17, 19, 20, 22, 24, 26, 28
     - ``core_clk``
     - 920 each
     - true
   * - 31
     - ``cfg_clk``
     - 470
     - true

The chains hold all 28,974 flops, and a full load takes 920 shift cycles (9.2 us at 100 MHz).
``scan_en`` selects the scan input of every flop and opens every clock gate through its test
enable.

.. list-table:: Mode constraints
   :header-rows: 1

   * - item
     - functional mode
     - shift mode
   * - ``scan_en``
     - held at 0
     - held at 1
   * - clocks
     - ``core_clk`` 952 ps, ``cfg_clk`` 1904 ps
     - ``scan_clk`` 10 ns on both clock pins
   * - ports
     - per interface, `Port budgets`_
     - every port 3.0 ns in and out against ``scan_clk``, 0 minimum
   * - resets
     - 952 ps to the synchronizer, no hold check
     - the same

Both modes hold ``scan_en`` constant, so its switching is timed in neither. The top must settle it
across its fanout, which it can take from the netlist and SPEF, before the first shift edge and
after the last. In shift mode the sixth run read a setup slack of +772.9 ps (the reset path) and a
hold slack of +5.7 ps (the SRAM write data above), with +21.7 ps of hold at the ``scan_in`` pins
and +47.9 ps at ``scan_out``, both at FF.

The project's shift simulation (``make scan-shift``) holds both resets high, shifts 64 random bits
through every chain of the final netlist from an unknown state, and checks each ``scan_out``
against the traced length and inversion. On the netlist of 9183c6c it passed all 32 chains and
28,974 flops in 984 shift cycles, with 2,514 bits checked. It also fails, as it must, on two copies
of that netlist with one chain broken (a swapped link and an open one).

Hand-off views
--------------

``make handoff`` builds the views from the final layout into ``build/impu/handoff``, reads them back
against that layout, and lists them. ``make signoff`` runs it as well.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - use
   * - layout
     - ``impu.gds``
     - stream for the chip's merge, with the SRAM cells empty
   * - abstract
     - ``impu.lef``
     - floorplan and routing at the top: outline, pins, obstruction of M1 to M7 over the whole
       outline, and VDD and VSS pins that include the M7 straps
   * - timing models, functional mode
     - ``impu_func_slow.lib``, ``impu_func_typical.lib``, ``impu_func_fast.lib``
     - timing at the top with ``scan_en`` at 0
   * - timing models, shift mode
     - ``impu_shift_slow.lib``, ``impu_shift_typical.lib``, ``impu_shift_fast.lib``
     - timing at the top with ``scan_clk`` on both clock pins
   * - netlist
     - ``impu.v``
     - the scan-inserted netlist of the final layout, with its tap, filler and decap cells and
       without supply pins, for flat timing, simulation, scan pattern generation and LVS
   * - parasitics
     - ``impu.spef``
     - the final layout's extraction with the kit's pattern rules, for flat timing
   * - constraints
     - ``impu_func.sdc``, ``impu_shift.sdc``
     - the block's constraints of each mode as the final layout's timing reads them, for flat
       timing
   * - pin order
     - ``impu_pins.txt``
     - edge, position and layer of every signal pin

The corners are the kit's: slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF,
0.77 V, 0 C). One extraction serves all three, as in sign-off, where one set of RC rules serves the slow
and the fast corner. The timing models carry the block's boundary only. Paths between ``core_clk``
and ``cfg_clk`` and paths through the SRAMs lie inside, and the top times them from the netlist,
SPEF and constraints.

The GDS, the netlist and the SPEF are copied from the final stage. The abstract and the pin order
are written together in one layout session from the final database. Each timing model comes from a
layout session of its own, for one mode and one corner, because with several corners loaded every
model gets the slow clock-to-output. That session reads the final database, the corner's Liberty,
the final SPEF and a copy of the mode's constraints, and writes the model. The copy drops the
``set_driving_cell`` lines, which the model would otherwise count into every arc. In shift mode it
also splits ``scan_clk`` into one 10 ns clock for each pin (``scan_clk`` on ``core_clk`` and
``scan_clk_cfg_clk`` on ``cfg_clk``), because the model would otherwise relate every arc to the
first pin alone. The constraints of each mode are written by a session with all three
corners loaded. It reads the SPEF before the constraints, because the port budgets take their
reference register from the clock arrivals, and so the written file names the same reference
registers as the final layout's timing.

The read-back check (``tests/check_handoff.tcl`` and ``tests/check_handoff_gds.py``) compares each
view with the final layout:

.. list-table:: Read-back check of the views of 9183c6c
   :header-rows: 1

   * - part
     - what is compared
     - result
   * - abstract
     - outline, and every pin's name, direction, use, layer and place against the final DEF, the
       pin order against the DEF, and no shape above M7
     - 1,550 of 1,550 pins and 1,548 signal pins in the pin order match
   * - timing, each mode
     - worst setup and hold slack, overall and at the ports, of the hand-off netlist, SPEF and
       constraints against a fresh extraction of the final DEF with the committed constraints, at
       each corner
     - equal within 0.5 ps at every corner of both modes
   * - parasitics
     - every driver with loads has parasitics
     - 0 drivers with loads lack them
   * - timing models
     - pins, directions and clocks against the netlist's ports, and a setup or hold arc exactly
       where the netlist times a port
     - 1,548 pins and 3,086 arcs in each of the six models, setup on 1,540 and hold on 1,538 data
       ports
   * - layout
     - top cell, outline and placed cells of the GDS against the final DEF
     - passed

The check is also run on a copy of the abstract with one ``rx_`` pin moved, and ``make handoff``
fails unless exactly that pin is reported.

Release 1.1
-----------

Release 1.1 adds the address type check as an ECO on the 1.0 layout, and ``make handoff`` builds
its views in ``build/impu_eco1/handoff`` as it does for 1.0. Nothing changes at the pins. The
abstract, the pin order and the SDC of both modes are byte for byte those of 1.0, and so are the
outline, the pin shapes, the supply grid and the clock tree. The netlist differs by the 21 cells
that the ECO adds and the 3 it removes, and the SPEF by their nets. The six timing models keep the
same pins and arcs, and no table value moves by more than 2.2 ps (func and shift at the slow
corner, 1.8 ps at the typical one). At the fast corner one table template has one breakpoint
fewer. The top should take the 1.1 views in place of the 1.0 ones, and nothing else in these
notes changes.

Release 2.0: the 32-lane block
------------------------------

Release 2.0 is the same block with 32 region lanes, level ``impu32`` (*IMPU specification*, Release
2.0: 32 lanes). It keeps the module name ``impu``, every port, the clocks, modes, port budgets and
bump grid, so the top instantiates it exactly as it does the 8-lane block. What the top can see of
the extra lanes is in *IMPU interface*, The 32-lane build. ``make RELEASE=2.0 handoff`` writes its
views into ``build/impu32/handoff`` under the same file names as 1.0 and reads them back as above.
The Liberty libraries keep their names (``impu_func_slow`` to ``impu_shift_fast``) and the cell is
still ``impu``, so a chip takes the views of one release, never both. The figures below come from
the first whole sign-off run of the 32-lane layout (``signoff run signoff/impu32.toml -j 4
--record`` on the layout of commit 5740576, final DEF ``d1864d17...``) and from the read-back of its
views. The release run of 2.0 (commit 0426e40) rebuilt the same layout and gave the same figures.

Outline and pins
~~~~~~~~~~~~~~~~

The block is 246.24 um wide and 295.38 um tall (72,734 um2, against 239.76 by 287.82 um at 8
lanes), placed in R0. The region tables start at y = 199.73 um and the fault log at y = 152.40 um,
and the rx and tx pins stay below them as before. The ``cfg_`` pins have moved from the middle of
the north edge to the east strip, over the AXI slave and the fault log, clear of the second lane
channel. Every pin keeps its edge and layer, but 1,516 of the 1,548 signal pins have moved along
their edge, so the top must take the new ``impu_pins.txt``.

.. list-table:: Pin groups of the 32-lane layout (pin order of 5740576)
   :header-rows: 1

   * - pins
     - edge, layer
     - positions (um)
   * - ``rx_hdr[127:0]``
     - west, M4
     - 2.03 to 197.68
   * - ``rx_data[511:0]``
     - west, M4
     - 41.87 to 178.96
   * - ``rx_hdr_credit[2:0]``, ``rx_data_credit[2:0]``
     - west, M4
     - 9.80 to 58.86
   * - ``rx_hdr_valid``, ``rx_data_valid``, ``rx_active``
     - west, M4
     - 98.32, 112.14, 98.70
   * - ``tx_data[511:0]``, ``tx_data_ecc[63:0]``
     - east, M4
     - 2.03 to 99.95, and 27.47 to 100.43
   * - ``tx_hdr[127:0]``
     - east, M4
     - 2.22 to 150.35
   * - ``tx_data_valid``, ``tx_data_poison``, ``tx_hdr_abort``, ``tx_hdr_valid``
     - east, M4
     - 73.84, 139.31, 112.62, 113.39
   * - ``tx_hdr_credit[2:0]``, ``tx_data_credit[2:0]``, ``tx_active``
     - east, M4
     - 109.84 to 117.80, and 84.20
   * - every ``cfg_`` pin, ``cfg_irq`` included
     - north, M3
     - 213.06 to 243.73
   * - ``scan_in[31:0]``
     - south, M3
     - 2.10 to 4.04, and 243.51 to 243.73 for ``scan_in[9:6]``
   * - ``scan_out[31:0]``
     - south, M3
     - 215.72 to 223.79
   * - ``cfg_rst_n``, ``cfg_clk``, ``core_rst_n``, ``core_clk``, ``scan_en``
     - south, M3
     - 72.37, 213.06, 218.75, 78.99, 213.13

Supply and feed points
~~~~~~~~~~~~~~~~~~~~~~

The M7 grid is that of 1.0, 81 VDD and 81 VSS wires, laid on the wider outline. The bump grid and
the alignment it assumes do not change: bumps every 40 um from (20, 20) um in block coordinates,
six columns by seven rows, VDD at (20, 20) in a checkerboard, and the block's origin 20 um west and
20 um south of a VDD bump, in R0. The top 35 um of the block lies beyond the last bump row. The
feed points are the same 105 a rail, 210 in all, at the same places as in 1.0, and they stand in
``signoff/impu32.toml``, checked against the layout by ``make RELEASE=2.0 bump-sources``. At this
width the VDD bundle 20 um east of the last column fits inside the die (wires at x = 241.2, 242.0
and 242.8 um), so the bundle that 1.0 moves inside at x = 234.2 to 235.8 um is not needed.

.. list-table:: Power and static IR drop of the 32-lane block, typical corner, functional mode
   :header-rows: 1

   * - group
     - ``impu32``
     - ``impu`` (sixth run)
   * - SRAM macros (estimate)
     - 89.8 mW
     - 89.7 mW
   * - sequential cells
     - 31.0 mW
     - 30.1 mW
   * - combinational cells
     - 15.5 mW
     - 15.7 mW
   * - clock tree
     - 13.5 mW
     - 12.4 mW
   * - total, of which leakage
     - 149.8 mW, 2.9 mW
     - 147.9 mW, 2.8 mW
   * - IR drop, VDD (limit 3%)
     - 2.80% (19.6 mV), ``core_clk`` leaf buffer at (243.1, 7.3) um
     - 2.34% (16.4 mV)
   * - IR drop, VSS (limit 3%)
     - 2.24% (15.6 mV), the fault log SRAM at (237.9, 162.8) um
     - 2.02% (14.1 mV)

The activity comes from the 32-lane workload run, in which one posted write of one 64-byte beat
arrives every cycle (4,998.7 ns, 748.8 nJ), so the payload again runs at 512 bits a cycle. The
block draws about 214 mA a rail at 0.70 V. The VDD drop leaves 0.2 points of the 3%, worst in the
south-east corner under the egress, so the top should give that corner's bumps their full
connection.

Clocks and timing
~~~~~~~~~~~~~~~~~

The trees are deeper than at 8 lanes, because 31,313 registers hang on them against 28,974.

.. list-table:: Mean clock arrival at the registers from the clock pin, and port skew of the
   32-lane block
   :header-rows: 1

   * - corner
     - ``core_clk``
     - ``cfg_clk``
     - ``scan_clk``
     - port skew, ``core_clk`` (limit 47.6 ps)
     - port skew, ``cfg_clk`` (limit 95.2 ps)
   * - SS
     - 390.1 ps (1.0: 367.5)
     - 407.1 ps (371.6)
     - 390.4 ps
     - 18.3 ps
     - 5.9 ps
   * - TT
     - 287.5 ps (273.4)
     - 302.1 ps (275.9)
     - 287.8 ps
     - 17.1 ps
     - 6.1 ps
   * - FF
     - 230.3 ps (220.8)
     - 242.3 ps (221.1)
     - 230.5 ps
     - 16.2 ps
     - 6.3 ps

The port registers are 1,409 on ``core_clk`` and 110 on ``cfg_clk``. In shift mode the 1,519 port
registers lie within 22.6 ps of the ``scan_clk`` mean at SS. Across all registers the run read
38.2 ps of clock skew and at most 32.0 ps of clock-pin slew at TT. Note that ``cfg_clk`` now arrives
12 to 17 ps after ``core_clk`` inside the block (4 ps or less at 8 lanes), so the top must
balance the two pins against the models' insertion arcs again rather than reuse the 8-lane offsets.
The budgets at the pins are those of 1.0. The read-back of the views gave the worst slack at the
ports as +51.2 ps setup (SS) and +9.3 ps hold (FF) on the inputs, and +25.0 ps setup and +19.9 ps
hold on the outputs, in functional mode. Inside, the run read +25.1 ps of setup at SS and +9.4 ps
of hold at FF.

The six timing models have the pins and arcs of 1.0 (1,548 pins and 3,086 arcs each, setup on 1,540
and hold on 1,538 data ports), and the read-back of both modes agreed with the layout's timing
within 0.5 ps at every corner.

What changes for the top against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A larger outline (6.48 um wider and 7.56 um taller), with the same origin and bump alignment.
* A new pin order: every ``cfg_`` pin over the east strip, and most rx, tx and scan pins moved along
  their edges.
* New views in ``build/impu32/handoff`` under the same names, with a longer insertion delay on both
  clocks and ``cfg_clk`` later than ``core_clk``.
* 1.9 mW more power, and 0.46 points more VDD drop inside the block, at the same feed points.
* At the ports, one request a cycle and one region-table access cycle more, as *IMPU interface*
  states.

Release 2.1: the tape-out base
------------------------------

Release 2.1, level ``impu32-spare``, is the 32-lane block laid out again with 73 spare cell groups
(*IMPU specification*, Release 2.1: spare cells). It is the release that the chip tapes out, and a
fix found after its base layers are made is wired in metal and vias from its spares. ``make
RELEASE=2.1 handoff`` writes its views into ``build/impu32_spare/handoff`` under the same names as
2.0's, and they take the place of 2.0's with no change of floorplan at the top:
``make RELEASE=2.1 frame`` compares the 2.1 layout and abstract with 2.0's and finds the same die,
core rows, 1,550 pins with their shapes and order, SRAM places and orientations, supply wiring
(124,108 lines of the supply nets, which is the whole power grid), abstract size and pins, and the
same 210 feed points in the two sign-off configurations. The abstracts' obstructions differ, since
they follow each layout's routing. The netlist, SPEF and timing views are new.

Timing and power of the 2.1 views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the second whole sign-off run of ``impu32-spare`` (layout of commit ccf3306): insertion delay
at SS 391.7 ps (407.1 in 2.0), port skew 14.2 ps on ``core_clk`` and 4.0 ps on ``cfg_clk`` at SS
(18.3 and 5.9), register clock slew 30.3 ps at TT; setup +20.5 ps and hold +12.1 ps inside the
block; 149.7 mW on the workload, with 2.68% VDD and 2.23% VSS drop at the same feed points. The
port budgets are met as in 2.0. The top's own timing must use the 2.1 views, since the tree and the
paths inside differ, and six register clock pins sit on other leaves than the tree builder chose
(*IMPU specification*, Release 2.1: spare cells, Clock sinks). The release run of 2.1 (commit
de2cf12, tag ``v2.1``) rebuilt the same layout (final DEF ``c3c6d928...``) and gave the same
figures.

Spare groups
~~~~~~~~~~~~

Each group has two ``DFFHQNx1`` flops, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, two
``INVx1``, ``XOR2x2``, ``AO21x1``, ``OA211x2``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``BUFx2`` and
a ``TIELOx1``, all LVT, in three rows of about 3 um. The 38 groups within 12 um of an SRAM's pins
also have four ``HB1xp67`` delay cells. Instances are named ``spare_REGION_NN_ROLE`` (``dff0``,
``nand2``, ``dly3`` and so on), and each group's low net is ``spare_REGION_NN_low``. Centres of the
groups, in block coordinates (um):

.. list-table::
   :header-rows: 1

   * - region
     - x
     - y
   * - row channels (14 um), one column each
     - 111.12, 158.56, 189.28
     - 12.43 + 24.86 k (k = 0 to 6)
   * - lane channels (40 um), two columns each
     - 43.25, 63.25, 149.75, 169.75
     - 211.68, 235.58, 259.49, 283.39
   * - west strip
     - 14.57, 43.70, 72.83
     - 14.27 + 28.53 k (k = 0 to 6)
   * - east strip
     - 229.62
     - 9.85 + 19.69 k (k = 0 to 14); the group at y 167.38 sits 2.7 um further west, beside the
       fault log

The groups with delay cells are those of the lane channels and of the first two row channels, the
four lowest of the third row channel (y up to 87.00, beside the check memories), the two
west-strip groups at y 14.27 and 42.80 beside the stream table (x 72.83), and the east-strip groups
at y 147.69 and 167.38 beside the fault log. Every SRAM has at least 8 delay cells within 15 um of its pins.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix on the tape-out base keeps every cell, its place and the fill, and changes wires and vias
alone:

#. Change the RTL and synthesize it. Compare the registers of the new synthesis with the released
   one, as for release 1.1, to find the changed cones.
#. Map each changed cone onto spare cells of the groups nearest its logic, within about 20 um, and
   use the delay cells of the same group for a path into an SRAM that needs hold.
#. In a session from the released final DEF, take each used spare input off its group's low net and
   connect it to the cone's nets. Leave unused spares tied. Destroy the wires of every net whose
   pins changed, route them with the rest of the wiring held, and keep the fill.
#. Sign off with a ``[frozen]`` table against the 2.1 final DEF that keeps ``base_layers``,
   ``pins``, ``pin_order`` and ``outline``, so that sign-off shows that no cell, place or fill
   changed, and prove the new netlist against the new RTL.

A used spare flop is not on a scan chain. Its clock pin must be cut from the low net and joined to a
leaf of the ``core_clk`` or ``cfg_clk`` tree near it, and its skew checked against the leaf's
other flops. The chains keep their 32 chains and 31,313 flops, and scan shift is unchanged, but the
spare flop is neither loaded nor observed by the chains: test patterns must treat it as a
non-scan flop, whose state after a shift is unknown and whose input cone is observed only through
the logic that it drives. The metal-only change must state each spare flop that it uses.

Releases 1.2 and 2.2: the repaired blocks
-----------------------------------------

Releases 1.2 (level ``impu-eco2``) and 2.2 (level ``impu32-eco1``) take the place of 1.1 and 2.1.
They repair a fault-log read that waited while a full log dropped a record every cycle, and a
``SYNC`` that could end with a TLP from before the write still inside (*IMPU specification*,
Releases 1.2 and 2.2: port repairs). Software sees only that these now work as *IMPU interface*
states. Nothing changes at the pins: ``make RELEASE=1.2 frame`` and ``make RELEASE=2.2 frame``
find the die, core rows, every pin with its shapes and order, SRAM places and orientations, power
grid, abstract size and pins, and feed points equal to those of 1.0 and 2.0. ``make RELEASE=1.2
handoff`` and ``make RELEASE=2.2 handoff`` write the views into ``build/impu_eco2/handoff`` and
``build/impu32_eco1/handoff`` under the usual names, and read them back. The netlist, SPEF,
abstract obstructions and timing views are new, since both blocks were laid out afresh, so the top
must time with them and not with those of 1.1 or 2.1.

.. list-table:: Figures of the layouts handed off, from their whole sign-off runs
   :header-rows: 1

   * - figure
     - ``impu-eco2`` (1.2)
     - ``impu32-eco1`` (2.2)
   * - setup at SS / hold at FF, functional mode
     - +37.7 / +7.7 ps
     - +12.8 / +10.9 ps
   * - worst hold at FF of the ``core_clk`` and ``cfg_clk`` registers
     - +10.4 ps and +13.2 ps
     - +12.1 ps and +11.9 ps
   * - worst hold at FF on the crossing paths, ``cfg_clk`` to ``core_clk`` and back
     - +33.3 ps and +33.3 ps
     - +43.3 ps and +37.8 ps
   * - port skew at SS, ``core_clk`` (limit 47.6 ps)
     - 17.9 ps
     - 15.3 ps (16.1 ps at FF)
   * - power on the workload, typical corner
     - 148 mW
     - 149.2 mW
   * - static IR drop at the 105 feed points of each rail
     - 2.31% VDD, 1.97% VSS
     - 2.72% VDD, 2.42% VSS

The figures come from the whole sign-off runs that signed off both layouts (commit ccce2dc, 2.2
final DEF ``4e5d3aac...``, 1.2 final DEF ``4cdae012...``), except the crossing paths' hold, which
was read in the earlier, unfinished runs of the same final DEFs (*Releases 1.2 and 2.2: port
repairs*, Sign-off runs). The worst hold of each clock's registers and of the crossing paths were
read from the runs' FF timing tables of functional mode, with each register's domain taken from the clock that the tables give its clock pin, as for
the sixth run in `Clocks`_. At FF, then, ``core_clk`` may reach its pin at most 12.1 ps after
``cfg_clk`` and ``cfg_clk`` at most 11.9 ps after ``core_clk`` for 2.2 (10.4 and 13.2 ps for 1.2),
on the figures of the registers, which bound every crossing.

What the top must measure
-------------------------

Some figures are not in our reports and must come from the chip's own analysis:

* The skew between the ``core_clk`` and ``cfg_clk`` pins, against the worst hold at FF of the
  ``core_clk`` and ``cfg_clk`` registers of the layout taken (2.2: +12.1 ps and +11.9 ps;
  1.2: +10.4 ps and +13.2 ps), or the crossing paths' own hold by flat timing. Also the
  partners' clock arrival against the block's mean arrival.
* The drop in the package, the bumps and their connection to the M7 feed points, against the
  chip's budget less the block's 3%, at the power of the layout taken (2.2: 149.2 mW, 1.2:
  148 mW).
* Timing and power through the SRAMs with the chip's own macro views, and DRC and LVS with its
  macro layouts in the empty cells.
* The settling of ``scan_en`` before and after shifting.
* How far the supply shapes of the GDS reach past the outline, and the spacing between the
  block's edges and its neighbours.
