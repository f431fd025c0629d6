IMPU specification
==================

The Tsessebe-IMPU is the inbound memory-protection unit that sits between a PCIe Gen5 x16 root-port
controller and the SoC fabric bridge. The chip has two of them, one behind each root port, and they
keep the attached accelerators and camera aggregators out of each other's memory. Every inbound
memory request is matched to one of 64 contexts by its requester ID, and its page range is checked
against the 32 regions of that context while its payload waits in an SRAM buffer. Requests that pass
leave at the east edge in PCIe order. A blocked write is dropped, a blocked non-posted request leaves
as a header flagged for a Completer Abort, and every block is logged. Software programs the tables,
reads the fault log and takes an interrupt over an AXI4-Lite port.

The block is built on ASAP7 with M8 and M9 removed, at 1.05 GHz. At 32 region lanes it takes one
request and 512 payload bits every cycle. It is about 78,000 instances plus 20 SRAM macros, and it is
closed as one flat level (``impu``). The binding paths, the page-pair fan-out and the verdict gather,
cross every unit, so a partition would put its budgets right on them. Because there is one level,
flat timing is the sign-off timing and no budget is shared out between levels.

Everything seen at the pins and registers is specified in *IMPU interface*, and the contracts between
the units in *IMPU microarchitecture*.

RTL freeze: commit 88ca92e. The first whole sign-off run called for no RTL change, and the bench
covers at least 90% of the RTL's lines and branches. A later RTL change needs a reason from a
report, a design review finding or a failing test.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pins
     - period
     - clocks
   * - ``core_clk``
     - ``core_clk``
     - 952 ps (1.05 GHz)
     - every datapath register and all 20 SRAMs
   * - ``cfg_clk``
     - ``cfg_clk``
     - 1904 ps (525 MHz)
     - the AXI4-Lite slave and its registers
   * - ``scan_clk``
     - ``core_clk`` and ``cfg_clk``
     - 10 ns
     - every scan flop, in shift mode only

The chip's clock controller divides ``cfg_clk`` from ``core_clk``, and their rising edges are aligned
at our pins. We therefore time the two as synchronous clocks, and no synchronizer sits between them.
A value that goes from ``core_clk`` to ``cfg_clk`` must be held for two core cycles or passed by a
level handshake, because only every other core edge has a ``cfg_clk`` edge. In shift mode the clock
controller drives ``scan_clk`` onto both clock pins, so the block has no clock mux. No clock is
asynchronous in functional mode.

There are two modes, each with its own constraints: functional (``scan_en`` held at 0) and scan shift
(``scan_en`` held at 1). Every clock has 30 ps setup and 8 ps hold uncertainty, and timing uses 5%
OCV at the slow (SS, 0.63 V, 100 C) and fast corners.

Resets
------

Each domain has its own active-low reset, ``core_rst_n`` and ``cfg_rst_n``, asserted asynchronously
by the chip. Each goes through a two-flop synchronizer (``impu_sync``) and one more register, and is
then a synchronous reset fanned out to its domain. We use no asynchronous reset because the ASAP7
scan flops have none.

Each reset must be held low for at least 8 ``core_clk`` cycles, which is 4 ``cfg_clk`` cycles. A
domain is in reset from at most 3 cycles of its clock after the pin falls until 3 cycles after it
rises, so even the shortest reset gives each domain at least three cycles of internal reset. That
is enough to clear every register of the domain and any level handshake that it has open with the
other. The two resets may come in any order and overlap in any way.

A core reset alone empties the ingress, the lookup pipeline, the buffer, the queues and the fault
log, clears ``CTRL``, the counters and ``ERR_INJECT``, and drops every tx credit. ``rx_active`` and
``tx_active`` fall at most 5 cycles after ``core_rst_n`` falls. When the reset ends, the block clears
the stream and region tables in 256 cycles and then raises ``rx_active`` and ``tx_active`` together.
Until then the controller holds no credits, the bridge discards any partial TLP, and the AXI slave
answers every access to a core register, a table or the fault log with SLVERR. Protection comes back
disabled (see `Decisions`_).

A configuration reset alone restarts the AXI slave, clears ``IRQ_STATUS``, ``IRQ_ENABLE`` and the
staging registers, and holds ``cfg_irq`` at 0. The slave takes no transfer and gives no response
while it is in reset. Traffic, protection and the fault log carry on, because the enable bit and the
tables live in the core domain. The exact rules are in *IMPU interface*, Resets.

Units
-----

Every unit is one module in its own file. SRAMs sit behind one wrapper per macro type
(``impu_sram_256x32`` and so on), clock gates behind ``impu_clock_gate`` (an ICG cell whose test
enable is ``scan_en``), and synchronizers behind ``impu_sync``.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``impu_ingress``
     - rx registers, header decode, first and last page, SEC-DED encode (eight (72,64) codes per
       beat), credit return
   * - ``impu_stream_lookup``
     - lookup queue, stream table read and correction, bus tag compare, context
   * - ``impu_region_check``
     - eight region table reads and their correction, ``LANES`` lanes, verdict gather
   * - ``impu_region_lane``
     - containment, partial overlap and permission test of one region entry
   * - ``impu_delivery``
     - buffer banks, class queues and descriptors, ordering, tx credits, egress SEC-DED check
   * - ``impu_fault_log``
     - record queue, fault log SRAM, read and write pointers, lost-record count
   * - ``impu_config``
     - AXI4-Lite slave on ``cfg_clk``, registers, table commits, fault log reads, error injection,
       core state and table clear, ``cfg_irq``

Pipeline
--------

Headers enter a lookup queue in arrival order. The lookup pipeline takes the next entry when its
lanes are free and no configuration access holds the table SRAMs, and an empty queue is bypassed.
The queue holds 64 entries, one for each header credit of the two checked classes (32 posted and 32
non-posted), so it cannot overflow at 8 lanes or while configuration takes a cycle. Completions carry
no address and skip the lookup, but keep their place in the ordering.

The table below follows one 64-byte posted write at 32 lanes without contention. Cycle 0 is the cycle
in which the header is in the rx header register.

.. list-table::
   :header-rows: 1

   * - cycle
     - header path
     - payload path
   * - 0
     - rx header register
     - rx data register
   * - 1
     - decode, last-page adder, stream table address
     - SEC-DED encode
   * - 2
     - stream entry read and corrected, context registered
     - bank queue
   * - 3
     - context to the eight region SRAMs, page pair sent toward the lane channels
     - half-row write (write slot)
   * - 4
     - region words read and corrected, entries and page pair registered at the lanes
     -
   * - 5
     - 32 lane results registered
     -
   * - 6
     - verdict gather registered
     -
   * - 7
     - verdict written into the descriptor
     -
   * - 8 to 9
     - egress picks the queue head, half-row read in the next read slot
     -
   * - 10
     - half row registered in the buffer channel
     -
   * - 11
     - beat selected into the tx register, first beat at the port
     -

The write and read slots alternate, so cycles 3 and 8 to 9 include up to one cycle of waiting for
the right slot. The first beat is at the ``tx_`` pins in cycle 11 at worst, which leaves 3 cycles of
the 14-cycle bound for register stages that placement may add on long wires. The page pair travels
with its request and is registered at the lanes in the same cycle as the corrected entries, so a
lane never compares one request's pages with another request's entries.

Lane count
----------

The sizing parameter is ``LANES``, a parameter of ``impu``. A lookup reads ``LANES/4`` region SRAMs a
cycle and takes ``32/LANES`` cycles, so only values that divide the eight SRAMs evenly over whole
cycles are supported. Any other value stops elaboration.

The data path carries one 512-bit beat a cycle at every lane count, so a lane count below 32 still
fills it when each request carries ``32/LANES`` beats or more. The workload run sends posted writes
of exactly that size (64 bytes at 32 lanes, 256 bytes at 8). The measured columns below come from
``make bench`` (8 lanes) and ``make bench-lanes`` (16 and 32 lanes) on the RTL of commit 43a8fa0. The
payload rates are those of the workload's three phases: posted writes alone, posted writes
alternating with one-beat completions, and a lone one-beat completion after every seven writes. The
completion wait is the worst latency of those lone completions.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cycles per lookup
     - requests a cycle
     - workload write
     - ``rate_pct``
     - payload bits a cycle (alone, alternating, lone)
     - lone completion wait
     - ``latency_cycles``
   * - 32
     - 1
     - 1
     - 1 beat
     - 100
     - 512, 512, 512
     - 13 cycles
     - 10
   * - 16
     - 2
     - 1/2
     - 2 beats
     - 100
     - 512, 512, 512
     - 17 cycles
     - 11
   * - 8
     - 4
     - 1/4
     - 4 beats
     - 100
     - 512, 512, 512
     - 14 cycles
     - 13

The default of ``LANES`` is the supported value whose first synthesis count is nearest 78,000
instances, and the testbench never overrides it. For the other two counts, ``make bench-lanes``
makes a simulation configuration that sets ``LANES`` on the block and runs all twelve bench runs
with it, outside sign-off. The 14-cycle bound holds at every supported lane count, and the latency
run checks it at each. The longer lookup adds one cycle at 16 lanes and three at 8, so at the built
8 lanes only one cycle is left for register stages that placement may add on long wires.

The sign-off command takes about 110,000 cells in one level on this machine. We expect about 95,000
at 32 lanes once scan, the clock tree and repair are added, so a first synthesis above about 105,000
cells brings the lane count down before a partition is considered.

Memories
--------

The kit's SRAM models are stubs, so the project keeps a behavioural model of each macro. Their
Liberty is typical only, so sign-off derates them by 10% and every figure that rests on them is an
estimate. Bit positions of the stored words are given in *IMPU interface*, SEC-DED codes and Error
injection.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - organization
     - word
     - power for IR
   * - stream table
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - indexed by {device, function}
     - 26 data bits (valid, bus tag, context), 6 check bits
     - 0.8 mW
   * - region tables RT0 to RT7
     - ``fakeram7_64x256``
     - 8
     - 33.25 x 46.8
     - RT\ *k* holds regions 4\ *k* to 4\ *k*\ +3, addressed by context
     - four 58-bit entries, 9 check bits, 15 zero bits
     - 1.5 mW each
   * - buffer data DB0 to DB7
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 256 rows, DB0 to DB3 first beat, DB4 to DB7 second beat
     - a quarter of a beat
     - 1.5 mW each
   * - buffer check DC0, DC1
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 256 rows, DC0 first beat, DC1 second beat
     - the beat's eight check bytes
     - 0.8 mW each
   * - fault log
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - 128 records in a ring
     - 57-bit record, 7 check bits
     - 0.8 mW

The 20 macros cover 25,800 um2 and, at the powers above, draw 27.2 mW in all. One region SRAM word
carries four entries (232 bits) under one SEC-DED code of 241 bits, so at 32 lanes one cycle reads
all 32 regions of a context.

Software stages a whole region entry in holding registers and commits it with one read-modify-write
of its word, so a lookup sees a word either wholly before or wholly after a commit. A commit that
reads an uncorrectable word writes nothing, answers SLVERR and logs a record. A commit of all four
entries of a word does not read it, so software can still repair such a word.

Buffer banks and class queues
-----------------------------

The buffer holds 256 rows of two 576-bit beats (512 data and 64 check bits). The first beat of every
row lies in bank 0 (DB0 to DB3 and DC0) and the second in bank 1 (DB4 to DB7 and DC1), and each bank
has its own address and enables. Even cycles are write slots and odd cycles read slots, in both
banks. The beats of one class fill that class's rows in arrival order across TLP boundaries,
alternating between the banks. Each beat is therefore written alone into its half row in the next
write slot and never waits for a partner. Because every class alternates banks, the bank model never
saw a bank queue hold more than two beats at one beat a cycle in, so each bank has a two-beat queue
(the first plan had four).

In each read slot each bank reads one half row, and the two halves may belong to different rows and
classes. The bank model showed that one prefetched beat per class loses the rate. With posted writes
and completions alternating in phase, both classes want the same bank in every read slot, and a lone
completion inside a posted stream can wait without bound. Egress therefore keeps one prefetch
register per class and bank, and can take a beat straight from the bank output in the cycle after
its read slot. Each bank reads first for the TLP being sent, as long as that TLP still has an
unread beat in the bank, and otherwise for the oldest class head. A round-robin order lost about 3%
of the posted rate once verdicts took five cycles. Reading for the sending class beyond its own
TLP's beats starves a completion queued behind multi-beat writes, because the next write is always
being sent. With 256-byte writes at 8 lanes a lone completion waited 477 cycles while later writes
passed it, until commit 39f8a06 limited the first choice to the TLP's own beats. Posted writes and
one-beat completions that alternate then leave at one beat a cycle. In the bank model, with
four-beat writes and verdicts up to 10 cycles after a write's first beat enters its bank queue, a
lone completion leaves at most 11 cycles after its own beat enters its bank queue and no later write
passes it, while the rule before 39f8a06 fails that check (``make model``, commit 3f7cfaa). In the
workload run its latency is at most 17 cycles at every lane count.

A blocked TLP frees its beat slots only once all its beats are written, because a late beat would
otherwise land in a slot already given to the next TLP.

Posted writes may pass a non-posted request or a completion that waits for tx credits, and any
number of them may do so, so the age of the oldest TLP in the block has no bound and no arrival
number of fixed width can order the class heads. The block counts each class's arrivals and its
pops instead, and the header credits hold a class to 32 TLPs in the block (16 completions). A posted
entry keeps the non-posted and completion arrival counts at its push. Neither class passes a posted
TLP, so while the entry waits those classes pop only TLPs that arrived before it, and the posted
head is older than the non-posted head exactly when the non-posted pops equal its count (and alike
for completions). The gap is at most the class's depth, so 6 bits (5 for completions) are enough.
Non-posted requests and completions may pass each other without bound, so a completion entry keeps
the non-posted arrival count and a flag that is set once the non-posted pops reach it and then stays
set. For example, when 400 posted writes arrive behind a waiting read, each of them keeps a
non-posted count one above the read's place in its queue, so the pops stay short of that count while
the read waits, and every one of those writes ranks as younger than the read.

The rows are split into class queues, and the initial credits follow from their sizes (one data
credit per beat slot, one header credit per descriptor entry). The descriptor FIFOs are flops, sized
from the credit round trip at one request a cycle. A descriptor holds the header, start slot, beat
count, verdict and ordering tag.

.. list-table::
   :header-rows: 1

   * - class
     - rows
     - beat slots = data credits
     - descriptor entries = header credits
   * - posted
     - 128 (rows 0 to 127)
     - 256
     - 32
   * - non-posted
     - 32 (rows 128 to 159)
     - 64
     - 32
   * - completion
     - 96 (rows 160 to 255)
     - 192
     - 16

Ordering
--------

Ordering follows PCIe, and the rules that the bench checks are in *IMPU interface*, Ordering. Within a
class, TLPs leave in arrival order. A non-posted request or completion never leaves while the posted
head is older than it (by the counts above), or while the egress engine still sends a posted TLP. A
posted TLP may pass non-posted and completion TLPs stalled on tx credits. Among the heads whose
credits are present, egress picks the oldest.

A table change applies to lookups that start after its B response. Requests checked earlier may still
be queued, so the ``SYNC`` register reports when every request checked before it was written has
left or been dropped. Software must wait for it before it gives revoked pages to another device.
A sync takes the three arrival counts when it starts and waits until the departures of each class
reach its count. A TLP departs at its pick, or, when the egress engine takes it, with its last
beat, sent or discarded (the beats of a blocked posted write or of an aborted request). The wait
therefore holds however many posted writes pass a held TLP, and it never waits for
a TLP that arrives after the counts were taken.

Blocked requests and egress syndrome errors can each raise a fault record in the same cycle, and a
refused commit can add a third. Records enter a four-entry queue ahead of the log SRAM, AXI reads
take the cycles with no record write, and every record that finds the queue or the log full is
counted as lost. Egress forwards the stored 576 bits of each beat unchanged, checks the eight
syndromes, counts and logs errors, and flags a beat with an uncorrectable error as poisoned. The
bridge corrects single-bit errors, so the code runs end to end.

Floorplan
---------

The outline is a rectangle 1.2 times as tall as it is wide, at 62% utilization (cells, taps and
macros over the core area). With the estimated 14,000 um2 of cells and the 25,800 um2 of macros the
core is (14,000 + 25,800) / 0.62 = 64,200 um2, which gives a width of sqrt(64,200 / 1.2) = 231 um and
a height of 277 um. The first synthesis fixes the figures.

::

   north                                                        cfg_ pins
   +---------+-----------+---------+---------+-----------+---------+------+
   | RT0/RT1 |  lanes A  | RT2/RT3 | RT4/RT5 |  lanes B  | RT6/RT7 |      |
   |  (MY)   |  (40 um)  |  (R0)   |  (MY)   |  (40 um)  |  (R0)   |      |
   +---------+-----------+---------+---------+-----------+---------+      |
   |                 routing channel, no cells                       AXI  |
   +---------+-------+-----+---------------+-----+-------+-----+-------+ log |
   | ingress | DB0/1 | row | DB2/3   DB4/5 | row | DB6/7 | row | DC0/1 |     |
   | stream  | (MY)  | ch. | (R0)    (MY)  | ch. | (R0)  | ch. | (R0)  | egress
   | rx_ pins|       |     |               |     |       |     |       | tx_ pins
   +---------+-------+-----+---------------+-----+-------+-----+-------+-----+
   south   clocks, resets, scan

The payload crosses from west to east through the buffer row, which stands flush with the south core
edge. The buffer SRAMs stand in columns of two, mirrored in pairs so that their pin edges (all on the
left edge, on M4) face a 14 um row channel. Each row channel holds its bank's half-row write and read
registers. The region tables stand in four columns of two along the north edge, mirrored so that each
pair of columns faces a 40 um lane channel. The stream table sits in the ingress strip, the AXI slave
and the fault log in the east strip beside the egress queues. The rx pins spread over the west edge
below the region tables and the tx pins over the east edge, with their registers within a few
microns of the pins. The ``cfg_`` pins sit at the east end of the north edge, and their wires may
cross the region tables on M5 to M7.

The macro rows stack to 168 um (two 84 um buffer SRAMs) plus 93.6 um (two 46.8 um region SRAMs),
261.6 um in all. Against a core 277 um tall that leaves a gap of about 16 um between the rows. The
gap is kept free of cells and serves as a routing channel only, because cell rows there would be too
short for taps. The floorplan check requires at least 5 um of gap, which holds while the cell area
stays above about 10,900 um2 (a core height of 266.6 um), 22% below the estimate. If the first
synthesis's outline cannot hold the stack with that margin, another arrangement is found before the
outline is frozen, and the utilization stays at 62%. The north row is 4 x 33.25 + 2 x 40 = 213 um
wide and fits the 231 um core with the east strip beside it.

Each lane channel is 40 um by 93.6 um (3,744 um2). It holds four SEC-DED decoders and 16 lanes,
about 1,470 um2 of cells, which fills 39% of it before taps, clock tree and repair. It takes the 2,048
data pins of its four SRAMs from both sides. The verdicts of the two channels are gathered between
them.

The first synthesis at 8 lanes gave 14,486 um2 of cells and the scan swap adds 2,112 um2, so with
the taps the outline is 239.76 um by 287.82 um (aspect 1.2005) at 61.9% utilization. The stacked
macros are 2 um (region tables) and 6 um (buffer banks) apart, with the gaps blocked, and the gap
between the rows is 18.2 um. The macros sit with their pins on the M4 tracks, because the region
tables have a pin on every track. The clock, reset and scan pins stay in the ingress and east
strips of the south edge, clear of the row channels, and every north and south pin keeps clear of
the M5 strap pairs, whose via stacks reach the edge rails.

Macros are placed only in R0, MY, MX or R180, on the manufacturing grid, either flush with a core edge
or with channels of at least 14 um so that every row gets taps. The scripts find the macros by master
name and place them by these rules, not by fixed coordinates.

Power grid and IR drop
----------------------

Signals route on M2 to M7, and the grid shares those layers. The technology is the kit's with M8, M9,
V7 and V8 removed, and the GDS must hold no shape on them. The grid has M1 rails with M2 rails over
them, M5 straps over the cells and across every SRAM (whose supply pins are on M4), and M6 and M7
straps.

Supply enters at the package bumps on a 40 um grid aligned with the block's origin, the first bump
at (20 um, 20 um), with VDD and VSS alternating in a checkerboard. Every bump column therefore carries
both rails. A VDD strap and a VSS strap on M7 run about 2 um either side of each bump column's
centre, inside the bump. The deck allows no M6 or M7 wire wider than 0.64 um, so each of these
straps is a bundle of five 0.544 um wires on a 0.8 um pitch, 3.7 um across, and a bump's pad lands
on every wire of its own rail's strap along the bump's centre line. Each rail thus has one fed
strap every 40 um, fed every 80 um along it. Pairs of three-wire bundles run between the bump
columns every 10 um without feed points of their own. A core 240 um wide holds six bump columns.

One mesh covers the cells and the SRAMs alike: M5 straps of 0.408 um and M6 straps of 0.416 um, each
in VDD and VSS pairs every 5.4 um, under the M7 bundles. The first grid gave the buffer banks their
own M6 straps at three times the core pitch, because M6 is the only horizontal layer that crosses
them. Their M6 then stopped at the banks' halos, so the row channel between the first two bank
columns reached M7 only beyond the banks' ends, and it dropped up to 180 mV.

The limit is a static drop of 3% of the supply on each rail at the typical corner (21 mV at 0.70 V).
The SRAMs are taken at the powers in the memories table (27.2 mW together), and the logic at the
power from the workload run's activity. Sign-off adds the SRAM estimates to the models' own Liberty
power (2.96 mW each), so it counts 87 mW in the SRAMs and about 139 mW in all, and the grid is sized
for that total. The widths came from drop runs of candidate grids under the routed cells. M6 stays
at 0.416 um, under the 0.544 um that the deck would allow, because it also carries the 576-bit
east-west path across the bank columns.

Clock tree and scan
-------------------

Each clock gets a balanced tree from its pin, with leaf clock gates next to the register banks they
gate (descriptor entries, row registers, lane entry registers). The SRAM clock pins hang on the
register tree, not on a tree of their own. Registers on port paths must sit within 5% of the period
of the tree's mean arrival (48 ps on ``core_clk``), so no useful skew is spent on them.

Scan uses mux-D flops in 32 chains of about equal length. The kit's scan flops have only a QN
output, so the chains invert. No chain mixes the two clock domains or ends on the first stage of a
synchronizer. The chains are stitched by location after the first global placement, chain *i*
from ``scan_in[i]`` to ``scan_out[i]``: 31 chains of 919 or 920 ``core_clk`` flops and one of 470
``cfg_clk`` flops. Once the clock tree is built, each chain is reordered so that it runs through all
flops of one leaf clock net before the next. It keeps its flops and its ends. A shift path between
two leaf clusters carries the derate of the diverging branches and missed hold by a few ps, and the
reorder cut the hold cells after the tree from 20,394 to about 8,000.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - rx inputs, west
     - 952 - 620 - 30 = 302 ps for the input buffer, the wire and setup into a flop at the pin
   * - rx credit outputs, west
     - 952 - 620 - 30 = 302 ps for clock-to-Q, the wire and the output buffer
   * - tx outputs, east
     - 952 - 380 - 30 = 542 ps after the clock for clock-to-Q, the wire and the output buffer
   * - tx credit inputs, east
     - 952 - 380 - 30 = 542 ps
   * - AXI4-Lite and ``cfg_irq``, north
     - 1904 - 950 - 30 = 924 ps each way, also for ``cfg_bready`` and ``cfg_rready`` into the
       response registers
   * - SRAM read
     - 218 ps typical, 240 ps with the 10% derate, which leaves 952 - 30 - 240 = 682 ps for the
       241-bit correction, the wire into the lane channel and setup
   * - page-pair fan-out
     - 56 bits to 32 lanes, with one register stage in each lane channel
   * - verdict gather
     - 32 lane results to one verdict in one cycle, between the two lane channels
   * - latency
     - 11 cycles planned at 32 lanes against 14, and three more for the lookup at 8 lanes (10 and 13
       measured on the RTL)
   * - cell count
     - first synthesis at 32 lanes against 78,000, then ``LANES`` by the rule above
   * - macro stack
     - 168 + 93.6 = 261.6 um against a core about 277 um tall, at least 5 um gap
   * - Vt mix
     - SLVT at most 28% of instances, LVT unrestricted

Every port is registered at the block edge with no logic between the pin and the flop, except the
two AXI ready inputs of decision 2. The rx budget leaves about 300 ps to bring 512 bits and the
credits from the west pins into flops, which is why the rx registers stand within a few microns of
their pins.

Decisions
---------

These rules settle findings S1 to S5 of *IMPU design review*, and the RTL and the testbench
follow them.

1. When ``rx_active`` falls, the controller abandons every TLP it has started, and the first transfer
   after ``rx_active`` rises is a new header. Without this, the rest of a TLP cut by a core reset
   would be taken as the payload of later TLPs.
2. ``cfg_bready`` and ``cfg_rready`` feed the B and R response registers directly. A registered ready
   would let the slave give a second response to a master that holds ready at 1. The path has
   1904 - 950 - 30 = 924 ps.
3. After ``tx_active`` rises, the bridge grants credits only for space that is free, and grants the
   rest one for one as its older TLPs drain. The block keeps no tx credits over a core reset.
4. ``CTRL.enable`` resets to 0, and while it is 0 every memory request is blocked with ``DISABLED``.
5. An AtomicOp passes only if one region contains it and has both its read and write enables set. A
   read-only region and a write-only region that both contain it do not pass it.

Release 1.1: address type
-------------------------

Release 1.0 passed a request's Address Type (AT, ``rx_hdr[11:10]``) through unchanged. The fabric
behind the bridge has no address translation services and takes a request marked Translated (AT 10)
as already translated, so a device that sets AT could reach memory past the fabric's translation.
From release 1.1 a memory request whose AT is not 00 is blocked with fault ``ADDRESS_TYPE`` (code 9),
checked after ``UNSUPPORTED`` and before ``TABLE_ECC``. It is blocked like every other fault: a write
is dropped and its data credits return, a read or AtomicOp leaves flagged for a Completer Abort, and
one record is logged. Completions stay unchecked and messages stay ``UNSUPPORTED``.

The change is an ECO on the 1.0 layout, so it must add no flop. The clock tree and the 32 scan
chains then stay as released. We fold the new fault into two bits that every lookup already
carries. The ingress decodes AT from its header register (never from the ``rx_`` pins, whose paths
have the least slack) and sets the lookup's ``unsupported`` bit for a memory request with AT other
than 00, while that request keeps its ``read`` and ``write`` bits. In release 1.0 only TLP kinds
that are not handled set ``unsupported``, and those have neither access bit, so ``unsupported``
together with an access bit is a code that no 1.0 request can have. The stream step's fault choice
reads it after ``DISABLED``:

.. list-table::
   :header-rows: 1

   * - ``unsupported``
     - ``read`` or ``write``
     - fault
   * - 0
     - any
     - the 1.0 checks (``TABLE_ECC`` onwards)
   * - 1
     - 0
     - ``UNSUPPORTED``
   * - 1
     - 1
     - ``ADDRESS_TYPE``

The bits are written into the lookup request in the cycle after the header register, and the same
request feeds the lookup queue and the path past an empty queue, so both carry the fault with their
own request and no later request can pick it up. The region check treats code 9 as it treats every
stream-step fault other than ``RANGE``: no region read, and the fault goes to the verdict and the
record unchanged, with the record's other fields filled as for ``UNSUPPORTED``.

Compared with the 1.0 synthesis, the patched RTL changes the next state of two registers only,
``u_ingress.lookup_unsupported`` and ``u_stream_lookup.context_fault[3]`` (which 1.0 holds at 0).
Their fan-in cones in the patched synthesis have 21 cells, which is the estimate that the ECO's
sign-off bounds at twice. The ECO copies those cones into the 1.0 final database and removes the
three cells that then drive nothing (the tie cell of ``context_fault[3]`` and two gates of the old
``lookup_unsupported`` cone). The sources of 1.0 stay as they are, and the RTL, model and testbench
changes are the patches in ``eco/``. The ECO moved no 1.0 cell, and its sign-off configuration
ended SIGNOFF PASS with the release bars in the clean ``make signoff`` of commit a148dc1, with setup
+5.957 ps, hold +5.659 ps and 2.34% of IR drop.

Release 2.0: 32 lanes
---------------------

Release 2.0 is a second product built from the same sources: the function of release 1.1 with
``LANES`` at 32, so that the block takes one request a cycle and small TLPs (back-to-back 64-byte
writes behind a Gen5 x16 port) fill the 512-bit data path. It is level ``impu32``, with top module
``impu``, the clocks, modes, ports and budgets of ``impu`` and a layout of its own in
``build/impu32``. Releases 1.0 and 1.1 stay buildable exactly as released, and ``make signoff``
checks their final DEF and netlists against the hashes in ``signoff/released.sha256``.

Sources
~~~~~~~

``make RELEASE=2.0`` builds from a copy of the release 1.1 sources with the patches of
``eco/impu32`` applied in order:

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``01_lanes_32``
     - ``LANES`` defaults to 32, so the bench and synthesis of the copy build 32 lanes and the
       testbench still overrides nothing
   * - ``02_request_rate_figure``
     - the workload run also prints ``FIGURE request_rate_pct``, the posted-write requests per
       hundred cycles counted without the lane count, which only a 32-lane build brings to 99 or
       more
   * - ``03_access_select``
     - configuration accesses to the region tables take one more cycle (below)
   * - ``04_every_bit_position``
     - the ecc and faultlog runs inject a single error at every data and check bit position of the
       stream word, a log record and the region word of each group, and check each correction
       (Verification)

The layout scripts are copied likewise, with the patch of ``flow/impu32`` that moves the ``cfg_``
pins over the east strip. No script or setting of release 1.0 is edited, so every input of a 1.0
stage stays as released.

Floorplan at 32 lanes
~~~~~~~~~~~~~~~~~~~~~

The arrangement is that of release 1.0, sized by the same script from the netlist.

::

   north                                                              cfg_ pins
   +---------+-----------+---------+---------+-----------+---------+----------+
   | RT0/RT1 |  lanes A  | RT2/RT3 | RT4/RT5 |  lanes B  | RT6/RT7 | east     |
   |  (MY)   |  (40 um)  |  (R0)   |  (MY)   |  (40 um)  |  (R0)   | strip    |
   +---------+-----------+---------+---------+-----------+---------+ AXI      |
   |                 routing channel, no cells (25.7 um)                      |
   +---------+-------+-----+---------------+-----+-------+-----+-------+ log  |
   | ingress | DB0/1 | row | DB2/3   DB4/5 | row | DB6/7 | row | DC0/1 |      |
   | stream  |       | ch. |               | ch. |       | ch. |       |egress|
   +---------+-------+-----+---------------+-----+-------+-----+-------+------+
   south   clocks, resets, scan

The macro stack is 84 + 6 + 84 um of buffer SRAMs and 46.8 + 2 + 46.8 um of region tables, 269.6 um
in all. The frozen netlist's outline is 295.38 um tall, so 25.7 um is left between the macro rows
against the 5 um that the floorplan check requires. The north row is 4 x 33.25 + 2 x 40 = 213 um
wide, which leaves an east strip of 33.2 um in a core 246.24 um wide.

Each lane channel is 40 um by 93.6 um and holds four SEC-DED decoders and 16 lanes, an estimated
1,470 um2 of cells (39% before taps, tree and repair). The tables RT2/RT3 and RT4/RT5 abut, so there is no
site between the channels. The verdict gather (three OR trees over the 32 lane results, and the
table error) is counted in lanes A, the channel nearer the stream lookup. Placement puts
its registers at the east end of the routing channel instead, beside the descriptor write that takes
the verdict, and timing is met there. The ``cfg_`` pins sit over the east strip, next to the AXI
slave and the fault log and clear of lanes B.

The placement of the frozen netlist had 0.45 to 0.58 of cell density in the four halves of the lane
channels (0.42 to 0.55 at 8 lanes), and its global route put 3,362 gcell edges into the 25% layer reserve, with no
edge over its full capacity (691 at 8 lanes). The busiest area is the buffer row, as at 8 lanes.

Access select stage
~~~~~~~~~~~~~~~~~~~

A configuration access reads the accessed table word, merges it with the staged entries and writes
it back, or returns one entry. At 8 lanes the merge chooses between two groups. At 32 lanes it chose
among eight, and the read-back among 32 lane entries, so every group's 232-bit word ran to the merge.
In the first 32-lane layout that put 858 nets between the two lane channels, overflowed global
routing around lanes B, and missed setup by 292 ps from ``access_table`` to ``region_read_data``
(*Runs*, first synthesis and placement at 32 lanes). The access now takes one more cycle. In it each
lane channel registers the accessed word of its own group, and the merge and the read-back take the
word of the accessed channel. One word a channel crosses between the channels, and the decode's
error flags are kept for the merge. Lookups wait for a configuration access in any case, so their
latency does not change, and the access takes one more core cycle.

Latency and slot phase
~~~~~~~~~~~~~~~~~~~~~~

The pipeline table above gives 11 cycles at 32 lanes for a header whose first beat just misses its
read slot. The RTL does better, because each bank reads the first beat of a class into the class's
prefetch register as soon as it is stored, without waiting for the verdict. The beat is ready in
cycle 4 or 5 and the verdict arrives in cycle 7, so a checked request leaves in cycle 10 in either
slot phase. Only completions, which skip the lookup, show the phase (6 or 7 cycles with data). The latency
run at 32 lanes hits both phases with checked requests that carry data (posted writes early,
AtomicOps late) and measures 10 cycles.

RTL freeze
~~~~~~~~~~

The 32-lane RTL is frozen at commit 5740576, the last pipeline patch that the first pass called for.
Its synthesis has 97,474 cells and 16,555 um2 of cells, the scan swap adds 2,283 um2, the taps take
305 um2 and the macros 25,801 um2, 44,944 um2 in all. At 62% utilization and an aspect of 1.2 the
floorplan script gives an outline of 246.24 um by 295.38 um (72,734 um2, aspect 1.1996, 61.79%
with the row and track grid), which is the outline that joins the limits of ``impu32``.

Release 2.1: spare cells
------------------------

Release 2.1 is the tape-out base of the 32-lane block: the function, sources, outline, pins and
grid of release 2.0, laid out again with spare cell groups spread over the standard-cell area, so
that a fix found after the base layers are made can be wired in metal and vias alone. It is level
``impu32-spare`` (configuration ``signoff/impu32_spare.toml``, built in ``build/impu32_spare``),
with the limits, clocks, modes, ports and budgets of ``impu32``. Release 2.2, the first metal-only
change on it, will be a job of its own.

Sources and flow
~~~~~~~~~~~~~~~~

The sources are 2.0's copy, with no new patch, and synthesis repeats 2.0's released synthesis to
the byte (``make RELEASE=2.1 released-hashes`` checks its hash). The layout scripts are 2.0's copy
with the patch of ``flow/impu32_spare``, which makes the placement stage run
``flow/spares.tcl`` once the first global placement is done and the scan chains are stitched. The
floorplan and supply grid stages are 2.0's and give the same floorplan DEF. Detailed placement,
the clock tree, routing, repair and fill follow as in 2.0. No script or setting of releases 1.0
and 2.0 is edited, so their stages keep their released inputs. Spare cells have no function, so
synthesis would remove them from the RTL, and they are made by the layout flow instead.

Spare groups
~~~~~~~~~~~~

A group holds what a small fix needs: the 1.1 ECO used AND, OA211, AO21 and inverters, and a
register or a pipeline stage needs flops. Each kind is the master, drive and threshold that the 2.0
netlist uses most for that function, so that a fix is timed like the logic around it:

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - why
   * - 2 flops
     - ``DFFHQNx1_ASAP7_75t_L``
     - the flop that synthesis maps every register to (31,293 of 31,313); the scan swap makes the
       chained ones ``SDFHx1``, and a spare flop stays a plain one, off the chains
   * - NAND2, NOR2, AND2, OR2
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - the smallest drive of each that the netlist uses (the fractional drives are barred in
       synthesis and repair)
   * - 2 inverters, a buffer
     - ``INVx1``, ``BUFx2``
     - the most used inverter (18,325) and buffer (7,576)
   * - XOR2
     - ``XOR2x2``
     - the most used XOR (1,760), narrower than ``XOR2x1``
   * - AO21, OA211, AOI22, OAI22, AO22
     - ``AO21x1``, ``OA211x2``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - the drives that the netlist uses most
   * - tie-low
     - ``TIELOx1``
     - the netlist's own tie cell
   * - 4 hold-delay cells, in groups beside SRAM pins
     - ``HB1xp67``
     - the delay cell that 2.0's hold repair uses most (3,276), about 12 ps each at the fast
       corner, so that four give the 50 ps that an SRAM input needs in 12 ps steps

All are LVT (``_L``). A group is 1.92 um2, and 2.16 um2 with the delay cells, placed as three rows of
cells about 3 um wide. The plan's estimate of 1.75 um2 a group assumed smaller drives than the
netlist uses.

Places
~~~~~~

The stage finds the SRAMs, their columns and the channels between them by query, and places the
groups by region:

.. list-table::
   :header-rows: 1

   * - region
     - columns
     - groups
   * - row channels (14 um, between bank columns), over the height of the taller column beside
       each
     - one down the middle
     - 7 each, one every 24.9 um
   * - lane channels (40 um, between region table columns)
     - two, 10 um in from the sides
     - 8 each, one every 23.9 um
   * - west strip (0 to 87.4 um, below the region tables)
     - an even grid of 3 x 7
     - 21, 29.1 um by 28.5 um
   * - east strip (213 um to the east edge)
     - one column of 15 down the middle
     - 15, one every 19.7 um, the one over the fault log moved west of it

That is 73 groups, 38 of them within 12 um of an SRAM's signal pins and so with the delay cells:
1,320 cells, 149.4 um2, against the 151.3 um2 that the outline rule leaves (62% of 72,734 um2 less
the 44,944 um2 of the frozen netlist). Utilization with the spares counted is 61.997%. No group
lies in the routing channel between the macro rows, the gaps of the SRAM stacks, within 1 um of an
SRAM or within 5 um of the die edge. Each group is put on legal sites at the nearest place to its
target where all its cells fit clear of taps and blockages.

The farthest standard cell is 22.8 um from the centre of its nearest group (99th percentile
19.1 um, median 9.7 um), against the plan's target of about 17 um. It lies east of the last bank
column above the check memories, where the third row channel opens to 31 um, between that
channel's column and the east strip's. Elsewhere the west strip's grid sets the figure, about
20.3 um. Reaching 17 um takes about 92 groups on a 24 um grid, 186 um2, which the outline rule
does not leave, so the area left after the channels is spread over the open strips at the grid
above. By unit, the farthest register is 22.7 um from a group in the delivery, 21.8 in the stream
lookup, 21.3 in the region check, 21.2 in the fault log, 19.6 in the ingress and 17.6 in the
configuration, with medians of 8.9 to 11.7 um. Every SRAM has 8 to 16 delay cells within 15 um of
its pins.

Ties, holds and scan
~~~~~~~~~~~~~~~~~~~~

Every input of a group, the flops' clock and data pins included, is on the group's own low net,
driven by its tie cell, never by a rail, so a fix cuts only metal. A spare flop's clock pin is
tied low, so the clock tree builder does not see it, and its output is open. Every spare cell is
placed ``LOCKED``. The spare gates and tie cells are also dont_touch, which keeps repair from
buffering or sizing them; the flops are not, because a dont_touch flop stops the tree builder
(finding S1 of *IMPU design review*). The groups are made after the scan swap and the stitch, so
the chains keep 2.0's 31,313 flops, and a spare flop taken into use stays outside them.

Clock sinks
~~~~~~~~~~~

The tree builder clusters register clock pins by place. In the 2.1 layout it put two delivery
registers of the second row channel (``engine_left[1]`` and ``engine_left[2]``) on a leaf of the
first, 40 um away across the bank columns, and their clock pins saw 93 ps of slew at the slow
corner and 84 ps at the typical one, where sign-off allows 60 ps; the first whole sign-off run
failed its clocks check on them alone. The ECO stage of 2.1 therefore ends, after its repair
rounds, with a step on the routed database (``flow/clock_sinks.tcl``): each register clock pin
over 60 ps at the slow corner moves to the nearest leaf whose driver has the same clock source
(the same clock gate or port through buffers and inverters, with the same inversion), within
15 um, and the two nets are routed again. Six pins moved, the two above and four at 60.6 to
62.2 ps, each to a leaf 1.7 to 6.3 um away; the worst register clock slew became 37.9 ps at the
slow corner, with setup and hold unchanged. The landing check now fails a layout with any register
clock pin over 60 ps, or any slew or capacitance miss.

Results
~~~~~~~

The second whole sign-off run of ``impu32-spare`` (layout of commit ccf3306) ended SIGNOFF PASS
with 29 checks: setup +20.5 ps at SS and hold +12.1 ps at FF (2.0: +25.1 and +9.4), scan shift
+656.8 and +12.1 ps, port skew 14.2 ps, IR drop 2.68% VDD and 2.23% VSS at 149.7 mW (2.80% and
2.24% at 149.8 mW), rate, payload and latency as in 2.0, mutants 29 of 30 and 19 of 20, and the
frozen check of pins, pin order and outline against 2.0's final DEF with 0 changes. What moved and
why is in the run record *Release 2.1: tape-out base*. In the first release run (commit 7bf4f02)
the 2.1 sign-off was stopped for memory beside that of 1.1; run alone in the same fresh clone with
the release bars, it ended SIGNOFF PASS with 30 checks and the same figures (run record *Release
2.1: first release run*). The release run of commit de2cf12, with the 2.1 sign-off last and
alone, ended SIGNOFF PASS at all four levels with the same figures (run record *Release 2.1:
release run*), and release 2.1 is that commit, tag ``v2.1``.

Layout trials
~~~~~~~~~~~~~

The flow is otherwise 2.0's, and three group layouts were routed. Two of them served the open
area east of the last bank column with a column of its own, which brings the farthest cell to
20.3 um, and ran the third row channel's column only beside the check memories. With 4 groups
there and 14 in the east strip, the repair rounds after routing could not close: a long net from a
row-channel register to the egress check logic east of the check memories was routed through a
congested stretch of M6 along the south edge, and the last round ended at -136 ps. With 3 groups
there and 15 in the east strip, the flow closed at +12.9 ps setup and +12.3 ps hold, but left one
buffer input at 404 ps of slew against 320 ps, at the end of a net that the router took 235 um
around the region table RT6 for a 38 um span. Two more repair rounds did not change it, and
sign-off's electrical check failed that pin. The layout above, the first of the three, closed at
+11.1 ps setup and +12.3 ps hold in the flow with no slew or capacitance miss, so it is the one
kept, at 22.8 um instead of 20.3 um for the farthest cell.

Releases 1.2 and 2.2: port repairs
----------------------------------

Releases 1.2 (level ``impu-eco2``, 8 lanes) and 2.2 (level ``impu32-eco1``, 32 lanes) repair two
faults at the ports that releases 1.1 and 2.1 and the ones before them carry. Both are in RTL that
every lane count shares, and the repair is one patch for both lines.

A read of the fault log waited for a cycle in which the record queue was empty. While the log is
full each queue head is dropped, so nothing is written, but at one record a cycle the queue is never
empty, and the read, and every AXI access behind it, waited as long as the records came. A read now
goes to the log in any cycle without a record write, as *IMPU interface*, Fault log, states. At 8
lanes a lookup record comes at most every 4 cycles, so the read got through there, but the RTL was
the same.

The heads were ordered by 8-bit arrival numbers, older meaning a distance of 1 to 127. Posted
writes pass a held read or completion without bound, so once 128 had passed, the held TLP looked
younger than the posted head: the sync ended while it was still inside, and the egress pick, the
read slots and ``posted_ahead`` took the wrong head. The counts and flags of `Buffer banks and class
queues`_ and `Ordering`_ replace the numbers, and the sync counts departures. Non-posted requests
and completions still never pass an older posted TLP, and the sync still waits for no TLP that
reaches the pins after the B response.

Both levels keep the frames of 1.0 and 2.0 and are laid out afresh, since the change swaps the 640
flops of numbers in the queue entries for 464 of counts and flags and the 2.1 spares hold 146 flops.
The layout scripts are 1.0's and 2.1's with these patches:

.. list-table::
   :header-rows: 1

   * - patch
     - levels
     - change, and why
   * - ``01_released_frame``
     - 1.2, 2.2
     - the released outline, and every pin with its layer and shape from the released floorplan,
       because the pin placer follows the netlist and moved 1,508 of 1,548 pins at 32 lanes
   * - ``02_clock_sinks``
     - 1.2
     - 2.1's clock sink step after the ECO rounds, which moved the one register clock pin over
       60 ps (69.0 ps at the slow corner in a first layout) to a nearer leaf
   * - ``02_slew_rounds``
     - 2.2
     - rounds of slew and capacitance repair alone after the three timing rounds, while any is
       left. In a first layout the third round found -49.9 ps of setup and three slew misses after
       the hold buffers of the second, and its repair left one net at 383 ps against 320 ps

Results
~~~~~~~

Both levels passed sign-off. The whole sign-off runs on the layouts of commit ccce2dc gave SIGNOFF
PASS, 29 checks at each level. ``impu32-eco1`` met setup by +12.8 ps at SS and hold by +10.9 ps at
FF, scan shift by +732.7 and +10.9 ps, with a port skew of 16.1 ps and IR drops of 2.72% VDD and
2.42% VSS at 149.2 mW. ``impu-eco2`` met +37.7 and +7.7 ps, scan shift +725.1 and +7.7 ps, with a
port skew of 17.9 ps and drops of 2.31% and 1.97% at 148 mW. Each caught 29 of 30 mutants and 19 of
20 control mutants, and the frozen check held pins, pin order and outline to the final DEF of 1.0
or 2.0. No release run has been made of these levels yet. Rate, payload and latency are those of
1.1 and 2.1 (100%, 512 bits a cycle, 13 and 10 cycles).
The run record *Releases 1.2 and 2.2: port repairs* gives the trials and figures.

Verification
------------

The specification and a transaction-level reference model come before the RTL. The self-checking
top-level testbench is written from this specification and *IMPU interface* by someone other than the
RTL's author, and it checks every TLP, credit, register response and fault record against the model.

Before the RTL of ``impu_delivery``, two Murphi models are run with ``make model``, outside CI. The
ordering model works at the message level and checks the class queues, the ordering rules and the
credits, with any message that a state does not expect counted as an error. The bank model follows
the two banks' write and read slots and the egress prefetch cycle by cycle, with the stalls and
bypasses that this specification states. Both check data, order and deadlock at the smallest size
at which requests collide. Their findings are in `Buffer banks and class queues`_, and each
counterexample that they gave is a case of the bench. The ordering model returns credits as one message when space is freed,
allows one core reset a run, carries no data for non-posted requests and leaves out SEC-DED, error
injection and fault records. The bank model stands in for the lookup with a fixed verdict delay and
leaves out credits and the data itself.

The testbench has twelve runs. The workload run sends posted writes of ``32/LANES`` beats, one every
``32/LANES`` cycles, so that the built lane count fills the 512-bit data path. It counts over the
middle three fifths of each of its three phases. The first sends the writes alone and gives ``FIGURE
rate_pct`` (requests a cycle as a percentage of ``LANES/32``). The second alternates them with
one-beat completions, and the third puts a lone one-beat completion after every seven writes.
``FIGURE payload_bits_per_cycle`` is the lower payload rate of the first two. The run fails below
98% of the request rate, below 500 payload bits a cycle in any phase, or when a lone completion's
latency exceeds 24 cycles. It also gives the activity for power.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - workload
     - rate and payload rate, posted writes alone, alternating with completions and with lone
       completions
   * - latency
     - an uncontended request of each kind, ``FIGURE latency_cycles``, at most 14 cycles
   * - faults
     - blocked requests of every fault type, back-to-back requests of different contexts,
       AtomicOps against read-only and write-only regions, traffic straight after a core reset
   * - ordering
     - ordering under stalled tx credits in each class, the bridge stalled through a core reset
   * - tables
     - table programming during full-rate traffic, lookups during a commit, revocation and ``SYNC``
   * - ecc
     - error injection into every SRAM, a double error followed by a partial commit and a repair
   * - faultlog
     - colliding records, a full log and lost records
   * - reset_core
     - a core reset alone, mid-traffic and at minimum length, with an access in the first cycle after
   * - reset_cfg
     - a configuration reset alone, likewise
   * - reset_both
     - both resets together and overlapping, from a random state and in each cycle of a transfer
       between the clocks
   * - axi
     - every register, SLVERR cases, ready held at 1
   * - mixed
     - reads, multi-beat writes and completions for ordering and latency, not for the rate

Mixed traffic does not serve the rate, because a correct design gives less than one request a
cycle on it. ``make bench`` runs the twelve at the built 8 lanes, and ``make bench-lanes`` runs
them at 16 and 32 lanes (see `Lane count`_).

Release 1.1 adds two directed tests through its bench patch, and the reference model blocks a
memory request with AT other than 00 as ``ADDRESS_TYPE``. Sign-off takes at most twelve runs, so
the two tests follow the faults test in one run (``+test=faults,address_type,address_type_queue``),
with both resets between them, and each can also run alone. The random requests of the mixed,
ordering, reset_core, reset_both and axi runs get AT 01, 10 or 11 on about one memory request in
64. The workload and latency runs are unchanged.

.. list-table::
   :header-rows: 1

   * - test
     - covers
   * - address_type
     - every AT value on MRd (3DW and 4DW), MWr of one and of several beats, AtomicOp, completion
       (passes) and message (``UNSUPPORTED``); the same with ``CTRL.enable`` 0 (``DISABLED``);
       ``ADDRESS_TYPE`` ahead of ``TABLE_ECC``, ``NO_CONTEXT``, ``RANGE`` and the region faults;
       dropped writes' data credits, abort flags, and every record's fields read back
   * - address_type_queue
     - finding E1 of *IMPU design review*: an AT 10 write into an idle block followed at once by an
       AT 00 write, an AT 01 read at position 6 of a queued burst, and a burst behind a table
       commit. The run measures each request's wait against the one-lookup-every-32/``LANES``
       rule and fails unless the first request took the path past the empty queue and the others
       went through it, and unless the log holds exactly the expected records

Releases 1.2 and 2.2 add five directed tests through two bench patches, each after an existing
test in one run (``+test=ordering,sync_held,sync_read_passed,sync_wrap``,
``+test=faultlog,faultlog_flood`` and ``+test=reset_cfg,sync_cfg_reset``). All but
``sync_cfg_reset`` fail on the RTL of 1.1 and 2.1, and all pass on that of 1.2 and 2.2.
``sync_cfg_reset`` passes on both, and fails when a configuration reset also clears the core
domain's pending sync.

.. list-table::
   :header-rows: 1

   * - test
     - covers
   * - faultlog_flood
     - one blocked read a cycle (``NO_CONTEXT``) into a full log with 64 header and 512 data tx
       credits a class; once ``FAULT_COUNT`` is 128 and ``FAULT_LOST`` rises, reads of
       ``FAULT_HEAD_LO``, ``STATUS`` and ``FAULT_HEAD_HI``, a write of ``STREAM[0x99]`` and its read
       back, each answered within 16 cycles of an idle read, the records read against the model,
       and logged, removed and lost records adding up to the blocked requests
   * - sync_held
     - for non-posted requests and then completions, one tx header credit a class and the held
       class's credits withheld, posted writes passing until the oldest held TLP is 62, 127, 128,
       255, 256, 300, 400 and 600 arrivals old; at each step ``SYNC`` and ``STATUS`` bit 1 read 1
       after a sync written 30 cycles after the last transfer and read 20 cycles after its B
       response, and after a second sync once the posted writes have left; then the stall ends,
       the held TLPs leave in arrival order and ``SYNC`` reads 0
   * - sync_read_passed
     - the counterexample of the 8-bit number rule in *Delivery models*: one non-posted tx header
       credit, a read held while 124 to 131, and then 400, one-beat completions pass it and leave,
       then two posted writes and one more completion; ``SYNC`` and ``STATUS`` bit 1 read 1 at
       each count, and ``SYNC`` reads 0 only once the read has left
   * - sync_wrap
     - the steps of the fault at each count of its own: one tx header and 64 data credits a class,
       two reads (then two completions) of which the first leaves, 126, 127, 128, 129, 130 and 400
       posted writes passing, a third read (or completion) held; ``SYNC`` and ``STATUS`` bit 1 read 1
       20 cycles after the B response, and once the credits return the held TLPs leave in order
       before ``SYNC`` reads 0. Each count starts from a drained block
   * - sync_cfg_reset
     - a configuration reset of 8 and of 40 cycles after an answered ``SYNC`` write with a read
       held, after which ``SYNC`` and ``STATUS`` bit 1 still read 1 until the read leaves; then the
       reset asserted 0 to 13 cycles into a ``SYNC`` write, where a write that was answered, or a
       sync that reads 1 without an answer, must wait for the held read, and no B response may
       complete more than 6 ``core_clk`` cycles (3 ``cfg_clk`` cycles) after ``cfg_rst_n`` falls

Every run also carries a monitor of the ingress protocol (*IMPU interface*, Ingress channel) on the
rx pins. It follows the TLP in progress from the headers that it sees, and fails the run on a beat
with no TLP in progress, on a header with data without its first beat, on a header with data before
the last beat of the TLP in progress, and on any transfer in a cycle where ``rx_active`` is 0. A
transfer in the last cycle before ``rx_active`` falls is legal, although the block discards it, and
the TLP that the fall cuts is forgotten. The block drops a stray beat without a trace, so only the
monitor shows that the bench keeps to the protocol. ``make bench-protocol-bad`` runs a case that
sends one stray beat between two writes (``+test=stray_beat``, which is not among the sign-off's
bench runs) and passes only when that run fails with ``rx protocol: beat with no TLP in progress``
and no other error.

The monitor also backs the reason why we accept one survivor of the sign-off's mutant check.
Mutant 109 holds bit 1 of the ingress beat counter (``beats_left``) at 1 in cycles without a beat.
Its count is then never below the true one, and the counter is read only to decide whether a beat on
the data channel belongs to a TLP. The mutant therefore differs from the RTL only when a beat comes
with no TLP in progress, which *IMPU interface* calls a protocol break with an undefined outcome and
which the monitor keeps out of every run.

We also accept survivor 19 of the mutant check, which drops the first choice of the read slot in
bank 0 only, so that bank 0 always reads for the oldest class head that wants it and never first for
the TLP being sent. A bank-0 read that the mutant gives to an older head of another class fills that
class's prefetch register, and the register stays full until that head leaves. The head carries
data, so it cannot leave before the TLP being sent has ended. Each other class can therefore take at
most one bank-0 slot from each TLP being sent, and the beat that it takes is the class's next one in
that bank, which the RTL reads later in any case. The mutant reads the same beats in another order,
and the pick applies the ordering rules whatever the banks have read. Without contention no other
class wants a bank, so the latency is unchanged. What remains is a gap of a cycle or two between the
beats of a TLP whose beats are all buffered (seen once in the second workload phase), which *IMPU
interface*, Egress channel allows.

The search for a case that tells the two apart used the bench at 8 lanes with a temporary phase that
is not kept. The bridge withheld posted and completion credits for 400 cycles so that a backlog
built up, and the phase then measured the payload while it drained. Posted writes of 1 to 8 beats
alternating with completions of 1 to 4 beats, and repeating mixes with AtomicOps, gave the same
payload and completion waits on both. Random mixes with AtomicOps drained up to 15 cycles later on
the mutant, about 1% of the payload rate, but this specification sets no rate for mixed traffic.

At 32 lanes the mutant check draws from eight region decoders, and in the first whole run of
``impu32`` one more mutant survived: bit 0 of one data bit's syndrome constant inverted in the
decoder of group 7. A single-bit error in that data bit, or in the next one, is then corrected
wrongly. The 1.0 testbench injects errors into few bit positions of each table, so it did not reach
this one. The 32-lane testbench therefore has a patch of its own, which leaves the 1.0 and 1.1
testbenches as released. At the end of the ecc run it flips every one of the 32 positions of the
stream word and the 241 positions of the region words of groups 0 to 3, and at the end of the
faultlog run every one of the 64 positions of a log record and the region words of groups 4 to 7.
For a region group, each position costs one ``ERR_INJECT`` write and one partial ``COMMIT``, which
reads the word, corrects the error that the commit before it injected, and writes the word back
with the next error, so that a wrong correction stays in the word. The register read-back of every
entry at the end, through the same decoder, must then give the model's entries, and
``ECC_CORRECTED`` must count exactly the predicted corrections. A wrong correction of one bit
follows an error in that bit or in the bit whose code position differs from its own in one place.
These two positions differ in parity, so odd and even positions are swept in different words, where
two wrong corrections cannot cancel. The buffer words are not swept, because the egress sends beats
uncorrected and no output shows a correction. The sweep adds about 92 us of simulated time, and
the twelve runs take about 55 s in the simulator at RTL instead of 37 s. On the mutant above the
faultlog run fails (``REGION 60.29 reads 70007100 4100717f``, data bit 110 left wrong), and eight
mutants that the runs caught before, tried one by one, are still caught. ``make secded`` stays as well: a unit bench
of the encoder and decoder at every code size of the RTL (232/9, 64/8, 57/7 and 26/6) that flips
every single bit of 34 words a size, samples 64 double errors a word, and must fail on a decoder
copy with this kind of fault.

Results
-------

The rate, payload and latency figures come from ``make bench`` and ``make bench-lanes`` on the RTL of
commit 9183c6c, which gave the same figures as at commit 43a8fa0. The others come from sign-off's sixth whole
run (layout of commit 9183c6c, SIGNOFF PASS), and every run has its own record in the runs folder.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
     - from
   * - request rate at the built ``LANES``
     - ``LANES/32`` a cycle (100%)
     - 100% at 8 lanes (100% at 16 and 32)
     - workload run
   * - payload rate
     - 512 bits a cycle
     - 512 bits a cycle at 8 lanes in all three phases (likewise at 16 and 32)
     - workload run
   * - lone completion wait
     - at most 24 cycles
     - 14 cycles at 8 lanes (17 at 16, 13 at 32)
     - workload run
   * - latency
     - at most 14 cycles at every lane count
     - 13 cycles at 8 lanes (11 at 16, 10 at 32)
     - latency run
   * - cell count and ``LANES``
     - nearest 78,000
     - 83,435 at 8 lanes (88,316 at 16, 96,972 at 32), so ``LANES`` is 8
     - first synthesis
   * - macro gap
     - at least 5 um
     - 18.2 um
     - floorplan run and check
   * - static IR drop, each rail (estimate)
     - at most 3%
     - 2.34% VDD, 2.02% VSS, at 147.9 mW on the workload run
     - sign-off
   * - SLVT share
     - at most 28%
     - 4.7%
     - target check on the final layout
   * - setup and hold, both modes, slow and fast corners
     - no violation
     - setup +9.0 ps (functional, SS) and +772.9 ps (shift), hold +5.7 ps in both modes (FF)
     - sign-off

Figures that rest on the SRAM models are estimates, because their Liberty is typical only and is
derated by 10%.
