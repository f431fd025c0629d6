IMPU integration notes
======================

``impu`` is the inbound memory-protection unit that sits between a PCIe root-port controller and
the SoC fabric bridge. The chip team receives it as one hardened block on ASAP7 with nothing above
M7, 239.76 um wide and 287.82 um tall, with 20 SRAM macros, 8 region lanes (``LANES`` = 8) and a
1.05 GHz core clock. What the block does at its ports is specified in *IMPU interface*, and the
reasons for its layout are in *IMPU specification*.

The block is not signed off. Its last whole sign-off run, the fifth (``signoff run signoff/impu.toml
-j 6 --record`` on the layout of commit 1f5ed8b), ended SIGNOFF OPEN. 27 checks passed, and the one
open item is the payload goal of the limit file, which is stated for 32 lanes. We call it "the fifth
run" below. The flow's reports and the pin order that we quote come from that same layout, whose
final DEF and GDS match the hashes that the run recorded.

Placement and pins
------------------

The block is placed in R0. Each interface has its own edge, and the partner of that interface
must sit beyond it:

.. list-table:: Pins by interface (pin order of the layout of 1f5ed8b)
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
     - x 139.83 to 178.93
     - AXI4-Lite master on ``cfg_clk``
   * - clocks, resets and scan
     - south, M3
     - 69
     - x 2.10 to 78.99 and 213.06 to 213.27
     - clock and reset controllers, scan test

Positions are in um from the south-west corner, along y on the west and east edges and along x on
the north and south edges. The bits of a bus are not in order along the edge, because each pin was
placed next to its register, so the top must take the order from ``impu_pins.txt``. That file has
one line a pin (edge, position, pin, layer, and the centre's x and y). Its two lines for VDD and
VSS give the centre of all their M7 straps and are not pins on the west edge. The supply has no
edge pins (see `Power`_).

.. list-table:: Pin groups (pin order of the layout of 1f5ed8b)
   :header-rows: 1

   * - pins
     - edge
     - positions (um)
   * - ``rx_hdr[127:0]``
     - west
     - 2.03 to 190.19
   * - ``rx_data[511:0]``
     - west
     - 53.48 to 171.95
   * - ``rx_hdr_credit[2:0]``, ``rx_data_credit[2:0]``
     - west
     - 72.11 to 88.33
   * - ``rx_hdr_valid``, ``rx_data_valid``, ``rx_active``
     - west
     - 102.73, 111.95, 114.73
   * - ``tx_data[511:0]``
     - east
     - 2.03 to 109.84
   * - ``tx_data_ecc[63:0]``
     - east
     - 27.66 to 100.14
   * - ``tx_hdr[127:0]``
     - east
     - 70.19 to 150.35
   * - ``tx_data_valid``, ``tx_data_poison``, ``tx_hdr_abort``, ``tx_hdr_valid``
     - east
     - 82.00 to 102.16
   * - ``tx_hdr_credit[2:0]``, ``tx_data_credit[2:0]``
     - east
     - 100.24 to 107.44
   * - ``tx_active``
     - east
     - 123.28
   * - every ``cfg_`` pin, ``cfg_irq`` included
     - north
     - 139.83 to 178.93
   * - ``scan_in[31:0]``
     - south
     - 2.10 to 4.33
   * - ``scan_out[31:0]``
     - south
     - 65.03 to 69.42, and 213.06 to 213.27 for ``scan_out[9:6]``
   * - ``cfg_rst_n``, ``cfg_clk``, ``core_rst_n``, ``core_clk``, ``scan_en``
     - south
     - 66.90, 72.30, 75.03, 78.92, 78.99

The west and east pins are M4 rectangles 0.084 um deep and 0.024 um wide, at least 0.096 um apart.
The north and south pins are M3 rectangles 0.018 um wide and 0.037 um deep, at least 0.072 um apart.
Every pin keeps 2 um from the corners. The ranges follow the floorplan (final DEF of 1f5ed8b). The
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

.. list-table:: External budgets and the worst slack at the pins (fifth run, read from its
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
     - +30.7 ps, +120.1 ps
     - +14.8 ps, +46.2 ps
   * - ``tx_*``
     - ``core_clk``
     - 380 ps, 380 ps
     - +254.0 ps, +167.6 ps
     - +29.4 ps, +38.4 ps
   * - ``cfg_*``
     - ``cfg_clk``
     - 950 ps, 950 ps
     - +663.9 ps, +774.3 ps
     - +31.8 ps, +42.1 ps
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 476 ps, 476 ps
     - +76.6 ps, +130.2 ps
     - +19.6 ps, +41.5 ps
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - 952 ps to the synchronizer, no hold check
     - +882.8 ps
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

The paths between the two clocks lie inside the block, so the Liberty models do not show them. In
the fifth run the tightest were a hold of +16.9 ps from ``cfg_clk`` to ``core_clk`` and one of
+37.3 ps from ``core_clk`` to ``cfg_clk``, both at FF, and a setup of +130.8 ps from ``cfg_clk``
to ``core_clk`` at SS. We read these from the run's timing tables, taking the flops of the
``cfg_clk`` scan chain as that domain. At FF, then, ``core_clk`` may reach its pin at most 16.9 ps
after ``cfg_clk``, and ``cfg_clk`` at most 37.3 ps after ``core_clk``. The top must measure the
skew between the two pins against these figures, or time the block flat from its netlist, SPEF
and constraints.

Inside the block each clock has a balanced tree, and the tree stage lengthened the ``cfg_clk`` tree
at its root by four buffers to the ``core_clk`` tree's arrival (tree stage log of the same layout).
The top must match the mean arrival at the registers, since the port budgets count from it. The port
registers sit close to that mean.

.. list-table:: Mean clock arrival at the registers from the clock pin, and port skew (fifth run)
   :header-rows: 1

   * - corner
     - ``core_clk``
     - ``cfg_clk``
     - ``scan_clk``
     - port skew, ``core_clk`` (limit 47.6 ps)
     - port skew, ``cfg_clk`` (limit 95.2 ps)
   * - SS
     - 407.9 ps
     - 414.1 ps
     - 408.0 ps
     - 21.2 ps
     - 2.7 ps
   * - TT
     - 305.3 ps
     - 308.5 ps
     - 305.4 ps
     - 16.7 ps
     - 2.2 ps
   * - FF
     - 248.0 ps
     - 248.1 ps
     - 248.0 ps
     - 14.2 ps
     - 2.0 ps

Port skew is the largest distance of a port register's clock from the mean, over 1,415 port
registers on ``core_clk`` and 110 on ``cfg_clk``. In shift mode the 1,525 port registers lie
within 21.3 ps of the ``scan_clk`` mean at SS. Across all registers the run read 62.6 ps of clock
skew and at most 25.9 ps of clock-pin slew at TT (limit 60 ps). The tree stage's own report
(``5_cts_clock.rpt``, placement estimate at SS for the same tree) spans 135.3 ps to 463.8 ps on
``core_clk`` and 233.0 ps to 446.0 ps on ``cfg_clk``. Its earliest sinks are SRAM clock pins, which
hang on the register tree through a buffer of their own. The Liberty models carry the insertion
delay as minimum and maximum clock-tree-path arcs on each clock pin, for the top's tree to balance
against.

In shift mode the clock controller drives ``scan_clk`` onto both clock pins, so the block has no
clock mux. The two pins must again see one edge. The paths between the two domains are timed in
shift mode too, and the run read the same +16.9 ps and +37.3 ps hold figures there.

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
is bounded to 952 ps with no hold check, which the fifth run met with 882.8 ps to spare at SS.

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
columns every 10 um without feed points. The abstract lists 78 VDD and 81 VSS wires on M7.

Both bundles of a column lie under every bump of that column, so the connection from each bump
down to M7 must touch only its own rail's five wires. The feed points stand in ``signoff/impu.toml``
as the power sources. ``scripts/bumps.py`` writes them from the final DEF's straps, and ``make
bump-sources`` fails when the committed ones differ from the layout's.

.. list-table:: Static IR drop, typical corner, ideal supplies at the 105 feed points of each rail
   (fifth run)
   :header-rows: 1

   * - rail
     - limit
     - drop
     - worst place (um)
   * - VDD
     - 3% (21 mV at 0.70 V)
     - 1.91% (13.4 mV)
     - clock leaf buffer at (237.0, 2.4)
   * - VSS
     - 3%
     - 1.79% (12.6 mV)
     - clock buffer of buffer bank DB5 at (153.2, 173.9)

The block's share of the static budget is its limit of 3% per rail, counted from the feed points.
The drops of the levels add, so the package, the bumps and their connection down to M7 belong to
the top and must fit in what the chip's budget leaves after the block's 3%. Our requirements do
not give the chip's total, so the top must measure its own drop at the feed points with the block
drawing its current (139.0 mW at 0.70 V, about 199 mA a rail) and add it to the block's share.

.. list-table:: Power, typical corner, functional mode (fifth run)
   :header-rows: 1

   * - group
     - power
   * - SRAM macros (estimate)
     - 87.1 mW
   * - sequential cells
     - 28.4 mW
   * - clock tree
     - 12.5 mW
   * - combinational cells
     - 11.1 mW
   * - total, of which 2.8 mW leakage
     - 139.0 mW

The activity comes from the bench's workload run as it stood in the fifth run (``test=workload``,
5,854.6 ns, 813.8 nJ). That run sends 64-byte posted writes at the 8-lane lookup rate of one every
four cycles, that is 128 payload bits a cycle, in three phases of 600 TLPs: posted writes alone,
posted writes alternating with one-beat completions, and one completion in every eight TLPs. The
activity was taken without cell delays, so glitch power is left out, and the SRAM share is the
models' Liberty power plus the estimates of *IMPU specification*, Memories (1.5 mW for each region
table and data bank, 0.8 mW for the others). The workload is being raised to the full data rate of
512 bits a cycle. The top should therefore not plan on 139.0 mW, nor on the IR drop above, but
take both from the next sign-off run, which will measure them at that load.

SRAM macros
-----------

The 20 SRAMs use the kit's ``fakeram`` footprints, and the kit has no layout for them. The GDS
therefore holds empty cells under the kit's names, placed as in the table, and the chip must fill
each with its own macro layout of that name, footprint and pin placement. Sign-off took them as
black boxes with only their LEF pins for DRC and LVS, so the chip's DRC and LVS with the layouts
filled in are the first checks of their contents and of their edges against the block's wiring.

.. list-table:: SRAM instances (final DEF of 1f5ed8b)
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
+2.0 ps at FF into a write-data pin of region table RT4 in both modes (fifth run). The chip must
time these paths again with its own macro views, and the SRAM power and IR drop again with its own
macro power.

Layers, keep-outs and halos
---------------------------

The block uses M1 to M7 only. Signals route on M2 to M7, and the supply uses M1, M2, M5, M6 and
M7, with the SRAM supply pins on M4. The GDS holds no shape on M8, M9, V7 or V8, which the GDS
target checks on every build, and the fifth run found no net above M7. The chip has no layer above
M7 either, so nothing can cross the block. The abstract blocks M1 to M7 over the whole outline,
and every top-level wire must go around the block.

The block keeps no halo inside its outline. Its cell rows, end caps and supply rails run to all
four edges, and SRAMs stand on all four: region tables on the north and west edges, the buffer
banks and the stream table on the south edge, and the fault log on the east edge. Some
supply shapes (the M1 and M2 rails, the M5 via stacks and the M7 straps) reach up to 0.023 um past
the south and north edges, and none past the west and east edges, as measured on the final GDS
of 1f5ed8b. Any halo around the block is therefore the top's to set. It must cover the spacing to
these edge shapes, to the cell rows and to the edges of the SRAM layouts that the chip fills in,
none of which we could check against the chip's neighbours. The top's cell rows may abut the west
or east edge only where they line up with the block's rows (0.27 um high, VSS rail at y = 0).

Scan
----

Scan uses mux-D flops in 32 chains, each from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan
flops have only a QN output, so every flop inverts, and a chain with an odd number of flops
inverts from its input to its output. No chain mixes the two clock domains or ends on the first
stage of a synchronizer.

.. list-table:: Chains of the final netlist of 1f5ed8b (traced with ``tests/scan_chains.py``)
   :header-rows: 1

   * - chains
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 4, 6, 8, 10, 12, 14, 16, 18, 21, 23, 25, 28, 31
     - ``core_clk``
     - 919 each
     - inverted
   * - 3, 5, 7, 9, 11, 13, 15, 17, 19, 20, 22, 24, 26, 29, 30
     - ``core_clk``
     - 920 each
     - true
   * - 27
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
after the last. In shift mode the fifth run read a setup slack of +882.8 ps (the reset path) and a
hold slack of +2.0 ps (the SRAM write data above), with +19.6 ps of hold at the ``scan_in`` pins
and +41.4 ps at ``scan_out``, both at FF.

The project's shift simulation (``make scan-shift``) holds both resets high, shifts 64 random bits
through every chain of the final netlist from an unknown state, and checks each ``scan_out``
against the traced length and inversion. Its last run in the build predates the fourth sign-off
run, so it has not run on the layout of 1f5ed8b. The trace of that layout's netlist gives the
lengths and inversion in the table above.

Hand-off views
--------------

``make handoff`` builds the views from the final layout into ``build/impu/handoff``, and ``make
signoff`` runs it as well.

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
     - the block's constraints of each mode, for flat timing
   * - pin order
     - ``impu_pins.txt``
     - edge, position and layer of every pin

The corners are the kit's: slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF,
0.77 V, 0 C). One extraction serves all three, as in sign-off, where one set of RC rules serves the slow
and the fast corner. The timing models carry the block's boundary only. Paths between ``core_clk``
and ``cfg_clk`` and paths through the SRAMs lie inside, and the top times them from the netlist,
SPEF and constraints.

For each mode and corner, ``make handoff`` opens a layout session of its own, because with
several corners loaded every model gets the slow clock-to-output. The session reads the final
database, the corner's Liberty, the final SPEF and the mode's constraints without their
``set_driving_cell`` lines (the model would otherwise count the driver into every arc), and writes
the timing model. The abstract, the constraints of both modes and the pin order are written once.
The GDS, the netlist and the SPEF are copied from the final stage. Last, it reads each view back
and checks it against the final layout.

What the top must measure
-------------------------

Some figures are not in our reports and must come from the chip's own analysis:

* The skew between the ``core_clk`` and ``cfg_clk`` pins, against +16.9 ps and +37.3 ps of hold,
  and the partners' clock arrival against the block's mean arrival.
* The drop in the package, the bumps and their connection to the M7 feed points, against the
  chip's budget less the block's 3%, at the power of the next sign-off run.
* Timing and power through the SRAMs with the chip's own macro views, and DRC and LVS with its
  macro layouts in the empty cells.
* The settling of ``scan_en`` before and after shifting.
* The spacing between the block's edges and its neighbours.
