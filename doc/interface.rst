IMPU interface
==============

The IMPU has four interfaces: the ingress channel from the PCIe controller (west), the egress
channel to the fabric bridge (east), the AXI4-Lite configuration port with its interrupt (north), and
the clock, reset and scan pins (south). A bench can check the block from the rules below alone. Any
behaviour that they do not fix is free, and a checker must accept every outcome that they allow.

Conventions
-----------

A cycle is one ``core_clk`` period unless it says ``cfg_clk``. A transfer on a valid signal happens at
the rising edge that ends a cycle in which the signal is 1. Every output is driven from a flip-flop.
Every input is captured in a flip-flop before any logic, except ``cfg_bready`` and ``cfg_rready``
(see `AXI4-Lite port`_). Classes are numbered 0 posted, 1 non-posted, 2 completion, and a 3-bit
class vector has the posted class in bit 0. A B response is counted from the first cycle in which
``cfg_bvalid`` is 1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - 1.05 GHz datapath clock. Carries ``scan_clk`` in shift mode.
   * - ``cfg_clk``
     - in
     -
     - 525 MHz, divided from ``core_clk`` outside, rising edges aligned with every other
       ``core_clk`` rising edge. Carries ``scan_clk`` in shift mode.
   * - ``core_rst_n``
     - in
     - async
     - Core-domain reset, active low.
   * - ``cfg_rst_n``
     - in
     - async
     - Configuration-domain reset, active low.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. 0 in functional mode.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - scan
     - 32 scan chains. ``scan_out`` is 0 in the RTL, where no chain exists yet.
   * - ``rx_hdr_valid``, ``rx_hdr[127:0]``
     - in
     - core
     - Header channel. One TLP header per transfer.
   * - ``rx_data_valid``, ``rx_data[511:0]``
     - in
     - core
     - Data channel. One 64-byte beat per transfer.
   * - ``rx_hdr_credit[2:0]``
     - out
     - core
     - One-cycle pulse per class: one header credit returned.
   * - ``rx_data_credit[2:0]``
     - out
     - core
     - One-cycle pulse per class: one data credit (one beat) returned.
   * - ``rx_active``
     - out
     - core
     - 1 while the ingress side accepts traffic. See `Resets`_.
   * - ``tx_hdr_valid``, ``tx_hdr[127:0]``
     - out
     - core
     - Egress header channel, the ingress header unchanged.
   * - ``tx_hdr_abort``
     - out
     - core
     - With ``tx_hdr_valid``: the request was blocked and must be completed with Completer Abort.
   * - ``tx_data_valid``, ``tx_data[511:0]``, ``tx_data_ecc[63:0]``
     - out
     - core
     - Egress beat and its eight (72,64) check bytes.
   * - ``tx_data_poison``
     - out
     - core
     - With ``tx_data_valid``: the beat has an uncorrectable error in at least one 64-bit lane.
   * - ``tx_active``
     - out
     - core
     - 1 while the egress side is in operation. No ``tx_`` transfer is made while it is 0. See
       `Resets`_.
   * - ``tx_hdr_credit[2:0]``
     - in
     - core
     - One-cycle pulse per class from the bridge: one header credit granted.
   * - ``tx_data_credit[2:0]``
     - in
     - core
     - One-cycle pulse per class from the bridge: one data credit (one beat) granted.
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - 
     - cfg
     - AXI4-Lite slave: ``awvalid``, ``awready``, ``awaddr[15:0]``, ``wvalid``, ``wready``,
       ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``,
       ``arready``, ``araddr[15:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``.
   * - ``cfg_irq``
     - out
     - cfg
     - Level interrupt, 1 while ``IRQ_STATUS & IRQ_ENABLE`` is not 0.

TLP headers
-----------

``rx_hdr`` holds the four header doublewords, DW0 in bits 31:0 up to DW3 in bits 127:96. Within a
doubleword the fields sit at the bit positions that the PCIe Base Specification gives them, counted
from bit 0 of the doubleword (no byte swapping).

.. list-table::
   :header-rows: 1

   * - field
     - bits of ``rx_hdr``
     - use
   * - Fmt
     - 31:29
     - bit 29 set: 4DW header with a 64-bit address. Bit 30 set: the TLP carries data.
   * - Type
     - 28:24
     - kind of TLP, below
   * - Length
     - 9:0
     - payload length in doublewords, 0 meaning 1024
   * - AT (address type), from release 1.1
     - 11:10
     - a memory request passes only with AT 00 (untranslated), see `Protection check`_; ignored
       on completions and messages
   * - Requester ID (requests), Completer ID (completions)
     - 63:48
     - bus 63:56, device 55:51, function 50:48
   * - address, 4DW header
     - 95:64 (bits 63:32), 127:98 (bits 31:2)
     - 
   * - address, 3DW header
     - 95:66 (bits 31:2)
     - bits 63:32 are 0

Every other field travels unchanged. The block handles these kinds:

.. list-table::
   :header-rows: 1

   * - kind
     - Fmt
     - Type
     - class
     - checked as
   * - memory read (MRd)
     - 000, 001
     - 00000
     - non-posted
     - read
   * - memory write (MWr)
     - 010, 011
     - 00000
     - posted
     - write
   * - AtomicOp (FetchAdd, Swap, CAS)
     - 010, 011
     - 01100, 01101, 01110
     - non-posted
     - read and write
   * - completion (Cpl, CplD)
     - 000, 010
     - 01010
     - completion
     - not checked
   * - any other, with Type 10xxx (messages)
     - any
     - 10xxx
     - posted
     - blocked, fault ``UNSUPPORTED``
   * - any other
     - any
     - other
     - non-posted
     - blocked, fault ``UNSUPPORTED``

A TLP with data (Fmt bit 30 set) carries ceil(Length/16) beats, so a TLP of Length 0 carries 64.
Payload doubleword *i* lies in bits 32(*i* mod 16)+31 to 32(*i* mod 16) of beat floor(*i*/16). Beyond
the last doubleword the beat's bits are carried but have no meaning.

The request covers the bytes from its address A (doubleword aligned, byte enables ignored) to
A + 4 Length - 1. Its first page is A[39:12] and its last page is bits 39:12 of that last byte. A
request whose last byte lies at or above 2^40 (that is, any address bit above 39 set, or a sum that
carries into bit 40) is out of range.

Ingress channel
---------------

A header with data is sent together with its first beat (``rx_hdr_valid`` and ``rx_data_valid`` in
the same cycle). Its other beats follow on the data channel in order, with gaps allowed, and no other
header with data is sent until its last beat has been sent. A header without data may be sent in any
cycle, alone or with a beat of the TLP in progress. ``rx_data_valid`` without a TLP in progress, or
a header with data without a beat, breaks this protocol and the outcome is undefined.

The controller sends a TLP only when it holds one header credit of its class and a data credit for
each of its beats. The block returns credits by pulses as it frees space.

.. list-table:: Initial ingress credits
   :header-rows: 1

   * - class
     - header credits
     - data credits (beats)
   * - posted
     - 32
     - 256
   * - non-posted
     - 32
     - 64
   * - completion
     - 16
     - 192

The controller holds no credits while ``rx_active`` is 0. When it sees ``rx_active`` rise, it holds
exactly the initial counts, and from then on adds one credit for each pulse. A header credit is
returned once the TLP has been dropped, or at the earliest in the cycle in which its header without
data, or its last beat, is at the ``tx_`` pins. A data credit is returned for each beat once it has
been read from the buffer for egress, or once its TLP has been dropped or sent without data, in a
later cycle than that event. Returns are made at most one pulse per class and channel per cycle, so
several frees are returned over several cycles.

When ``rx_active`` falls, the controller abandons every TLP it has started, including the unsent
beats of a header already sent, and drops all its credits. The first transfer after ``rx_active``
rises again is a new header. Transfers sent in the cycles before the controller sees ``rx_active``
low are discarded by the block.

Egress channel
--------------

Egress sends TLPs as the ingress received them, header unchanged and each beat's 576 stored bits
unchanged. A TLP with data goes out with ``tx_hdr_valid`` in the cycle of its first beat, and its
other beats follow in order. ``tx_data_valid`` may drop within a TLP, and a header without data may
go out in any cycle, also within another TLP's beats. A blocked non-posted request goes out as a
header alone with ``tx_hdr_abort`` set, and its beats, if any, are discarded. A blocked posted
request is dropped and never appears. A TLP has left once its header without data, or its last
beat, is at the ``tx_`` pins, and this is what leaving means for ``SYNC``, ``STATUS`` bit 1 and the
header credit.

Each beat goes out with the eight check bytes that the ingress computed, ``tx_data_ecc[8k+7:8k]``
for data bits 64k+63 to 64k, in the (72,64) code below. ``tx_data_poison`` is 1 when at least one
of the eight lanes shows an uncorrectable syndrome. A lane with a single-bit error is sent
uncorrected, and the bridge corrects it.

The block sends a TLP only when it holds one header credit of the class and, for a TLP with data
that is not aborted, a data credit for each of its beats. It holds no tx credits after a core reset.
Once ``tx_active`` has risen, the bridge grants by pulses only credits for space that is free, and
grants the rest one for one as its older TLPs drain. While ``tx_active`` is 0 the bridge discards any
partial TLP. The bridge never has more than 255 header credits and 1,023 data credits of a class
granted and not yet used by the block, and it must be able to grant at least one header credit and
64 data credits of each class, since a TLP can carry 64 beats.

Ordering
--------

The block leaves TLPs in the order below and in no other way:

* Within a class, TLPs leave (or are dropped) in arrival order.
* A non-posted TLP or a completion never leaves before every posted TLP that arrived before it has
  left or been dropped.
* A posted TLP may pass non-posted and completion TLPs that arrived earlier. Non-posted and
  completion TLPs may pass each other. The block picks the oldest head whose credits are present, but
  a checker must accept any order that the two rules above allow.

Completions are not checked, but keep their place in this order.

Protection check
----------------

The stream table has 256 entries indexed by the requester's {device, function}. An entry holds a
valid bit, a bus tag and a context (0 to 63). A request has a context when its entry is valid and
its bus number equals the tag.

Each context has 32 regions. A region holds a base page and a limit page (28 bits each, limit
inclusive), a read enable and a write enable. A region is enabled when either enable is set, and it
contains the request when base <= first page and last page <= limit. A region with base above its
limit contains nothing and overlaps nothing. The access needs the read enable (MRd), the write enable
(MWr), or both (AtomicOp).

A memory request passes when protection is enabled (``CTRL.enable``), its address type is 00 (from
release 1.1), its stream entry gives a context, it is in range, and some enabled region of that
context contains it and permits its access. Otherwise it is blocked with the first fault of this list
that applies, where ``ADDRESS_TYPE`` (code 9, from release 1.1) is checked second after
``UNSUPPORTED``, ahead of ``TABLE_ECC``. ``DISABLED`` ranks first for every checked TLP, including
the kinds that are blocked as ``UNSUPPORTED``:

.. list-table:: Fault types
   :header-rows: 1

   * - code
     - name
     - when
   * - 0
     - ``DISABLED``
     - ``CTRL.enable`` is 0
   * - 1
     - ``UNSUPPORTED``
     - the TLP kind is not handled
   * - 2
     - ``TABLE_ECC``
     - the stream entry, or any region word of the context, has an uncorrectable error (also
       logged by a refused table commit)
   * - 3
     - ``NO_CONTEXT``
     - the stream entry is not valid, or its tag differs from the bus number
   * - 4
     - ``RANGE``
     - the request is out of range
   * - 5
     - ``PARTIAL``
     - some enabled region overlaps the request without containing it
   * - 6
     - ``PERMISSION``
     - some enabled region contains the request but does not permit the access
   * - 7
     - ``NO_REGION``
     - no enabled region overlaps the request
   * - 8
     - ``BUFFER_ECC``
     - a beat left with ``tx_data_poison`` (logged at egress, the TLP is not blocked)
   * - 9
     - ``ADDRESS_TYPE``, from release 1.1
     - the request's AT (``rx_hdr[11:10]``) is not 00, checked after ``UNSUPPORTED`` and before
       ``TABLE_ECC``

Each blocked request, and each poisoned beat, writes one fault record. The check of a request uses
the tables as they stand when its lookup starts. A table change answered by its B response applies
to every request that arrives at the pins at least 4 cycles after that response, and the same holds
for a write to ``CTRL``.

Reference timing
----------------

Latency is counted from the cycle in which a header is in the ingress register (the cycle after it
is at the ``rx_hdr`` pins) to the cycle in which its first beat, or its header without data, is at
the ``tx_`` pins. At every supported lane count, with no contention and credits present, it is at
most 14 cycles. With 32 lanes the block takes one request and 512 payload bits a cycle without
limit, and with *L* lanes it takes one lookup every 32/*L* cycles.

SEC-DED codes
-------------

All codes are extended Hamming codes with check bits computed as even parity over fixed sets of
data bits. For a code with *r* Hamming bits, data bits are placed in order at the positions 1, 2, 3,
... of the codeword that are not powers of two. Hamming bit *j* is the parity of the data bits whose
position has bit *j* set, and the overall bit is the parity of all data and Hamming bits.

.. list-table::
   :header-rows: 1

   * - store
     - data bits
     - check bits
     - layout of the stored word
   * - beat lane (egress ``tx_data_ecc``)
     - 64
     - 8 (Hamming 6:0, overall 7)
     - one check byte per 64-bit lane
   * - stream table
     - 26
     - 6 (Hamming 4:0, overall 5)
     - data 25:0, check 31:26
   * - region table
     - 232
     - 9 (Hamming 7:0, overall 8)
     - data 231:0, check 240:232, bits 255:241 are 0
   * - fault log
     - 57
     - 7 (Hamming 5:0, overall 6)
     - data 56:0, check 63:57

A syndrome of zero with even overall parity is clean, odd overall parity is a single error that is
corrected, and a non-zero syndrome with even overall parity is uncorrectable. Stream data is valid
(bit 0), bus tag (8:1), context (14:9), and zeros above. A region word holds entries 0 to 3 of its
group, entry *e* in bits 58*e*+57 to 58*e*: base 27:0, limit 55:28, read enable 56, write enable 57.
Fault records are laid out as ``FAULT_HEAD_LO`` and ``FAULT_HEAD_HI`` below without the valid bit.

AXI4-Lite port
--------------

The slave takes one write and one read at a time, with 16-bit byte addresses of 32-bit registers
(``awaddr[1:0]`` and ``araddr[1:0]`` are ignored). A write whose ``wstrb`` is not ``4'hF`` changes
nothing and is answered SLVERR. Responses are OKAY (00) or SLVERR (10). ``cfg_bready`` and
``cfg_rready`` feed the response registers directly, so a master that holds them at 1 gets exactly one
response per access.

While ``rx_active`` is 0, every access to a register marked *core* below, and to either table,
answers SLVERR and changes nothing. Unmapped addresses answer SLVERR. A write to a register marked
RO, or a read of ``COMMIT``, answers SLVERR and changes nothing. Reserved bits read 0.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 16 8 8 58

   * - address
     - name
     - access
     - domain
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - cfg
     - 0x494D5055
   * - 0x0004
     - ``BUILD``
     - RO
     - cfg
     - 5:0 lane count
   * - 0x0008
     - ``CTRL``
     - RW
     - core
     - 0 ``enable``, reset 0. While 0 every memory request is blocked with ``DISABLED``.
   * - 0x000C
     - ``STATUS``
     - RO
     - cfg
     - 0 core ready (``rx_active``), 1 sync pending
   * - 0x0010
     - ``IRQ_STATUS``
     - W1C
     - cfg
     - 0 record logged, 1 record lost, 2 uncorrectable error, 3 corrected error
   * - 0x0014
     - ``IRQ_ENABLE``
     - RW
     - cfg
     - same bits, reset 0
   * - 0x0018
     - ``SYNC``
     - RW
     - core
     - A write starts a sync. Read: 0 pending. It reads 0 only once every TLP that reached the
       ``rx_`` pins at least 4 cycles before the write's B response has left or been dropped, and
       it waits for no TLP that reaches the ``rx_`` pins after the B response.
   * - 0x001C
     - ``FAULT_COUNT``
     - RO
     - core
     - 7:0 records in the log (0 to 128)
   * - 0x0020
     - ``FAULT_LOST``
     - RW
     - core
     - 15:0 records lost since cleared, saturating. A write clears it.
   * - 0x0024
     - ``ECC_CORRECTED``
     - RW
     - core
     - 15:0 single-bit errors seen, saturating: one for each table word, log record or egress beat
       read with one. Every checked TLP reads its stream word, and its context's eight region words
       only when the stream word gives a context and no fault ahead of ``RANGE`` applies. Each word
       so read counts once. A write clears it.
   * - 0x0028
     - ``ECC_UNCORRECTED``
     - RW
     - core
     - 15:0 uncorrectable errors seen, counted alike. A write clears it.
   * - 0x002C
     - ``ERR_INJECT``
     - RW
     - core
     - 4:0 target, 8 double, 23:16 bit, 31 armed. See `Error injection`_. A target above 19
       flips nothing and stays armed.
   * - 0x0030
     - ``FAULT_HEAD_LO``
     - RO
     - core
     - oldest record: 27:0 first page, 31:28 fault type
   * - 0x0034
     - ``FAULT_HEAD_HI``
     - RO
     - core
     - oldest record: 15:0 requester ID, 21:16 context (0 without one), 23:22 class, 24 write
       access, 31 valid. A read with valid 1 removes the record. The context is that of the
       request's stream entry whenever the entry gives one, for every fault that the lookup finds,
       and 0 in a ``BUFFER_ECC`` record. Write access is 1 for MWr and AtomicOps and 0 for every
       other kind. A completion's ``BUFFER_ECC`` record has page 0 and its Completer ID in 15:0.
   * - 0x0040 + 8 *e*
     - ``STAGE_LO[e]``
     - RW
     - cfg
     - staged entry *e* (0 to 3): 27:0 base page, 28 read enable, 29 write enable
   * - 0x0044 + 8 *e*
     - ``STAGE_HI[e]``
     - RW
     - cfg
     - staged entry *e*: 27:0 limit page
   * - 0x0060
     - ``COMMIT``
     - WO
     - core
     - 5:0 context, 10:8 group *k* (regions 4*k* to 4*k*+3), 19:16 entry mask
   * - 0x0400 + 4 *i*
     - ``STREAM[i]``
     - RW
     - core
     - entry for {device, function} = *i*: 0 valid, 15:8 bus tag, 21:16 context. Reads add 30
       corrected, 31 uncorrectable (fields then 0).
   * - 0x4000 + 0x200 *c* + 8 *r* + 4 *w*
     - ``REGION``
     - RO
     - core
     - region *r* of context *c*, word *w* laid out as ``STAGE_LO`` (*w* = 0) or ``STAGE_HI``
       (*w* = 1), with 30 corrected and 31 uncorrectable (fields then 0).

A write to ``COMMIT`` puts the staged entries whose mask bit is set into the region word of group
*k* of context *c* as one change. With mask ``4'hF`` the word is written without being read, which
also repairs a word with an uncorrectable error. With any other mask the word is read, corrected and
merged. If that read finds an uncorrectable error, nothing is written, the response is SLVERR, and a
``TABLE_ECC`` record is logged with the context and with class, page, requester ID and write access
0. A mask of 0 changes nothing and answers OKAY. Lookups see a region word either wholly before or
wholly after a commit. A write to ``STREAM[i]`` replaces the entry.

Fault log
---------

Records enter a queue of four entries ahead of the 128-record log. Up to three records can arise in
one cycle (a lookup fault, an egress error, a refused commit), and all of them are kept while there
is room. A record that finds the queue or the log full is lost and counted in ``FAULT_LOST``. Reads of
``FAULT_HEAD_*`` go to the log in cycles without a record write, so a read during a burst of records
waits, but is answered. With the log empty, both registers read 0. The head changes only when
``FAULT_HEAD_HI`` is read with valid 1, so software reads ``FAULT_HEAD_LO`` once ``FAULT_COUNT`` is
not 0 and then ``FAULT_HEAD_HI``. A record stored with a single error reads corrected, and one with
an uncorrectable error reads with its fields as stored.
Each read of either register counts such an error once in ``ECC_CORRECTED`` or
``ECC_UNCORRECTED``. ``IRQ_STATUS`` bit 0 is set for each record written, bit 1 for each record lost.

Error injection
---------------

``ERR_INJECT`` flips stored bits on the next write into one SRAM, for the safety diagnostics. Target
0 is the stream table, 1 to 8 the region tables of groups 0 to 7, 9 to 16 the buffer data macros
DB0 to DB7, 17 and 18 the check macros DC0 and DC1, and 19 the fault log. On that SRAM's next write
bit ``bit`` of the word (modulo the word's width) is inverted, and with ``double`` set bit ``bit``+1
(also modulo the width) as well. ``armed`` then clears, and the other fields keep their values.
Writes done by the core reset's table clear are not injected. In the buffer, DB0 to DB3 hold data bits 127:0 to 511:384 of the first beat of a row and DB4 to DB7 of the
second, and DC0 and DC1 hold the two beats' check bytes.

Resets
------

Each reset is asserted asynchronously and must stay low at least 8 ``core_clk`` cycles (4
``cfg_clk`` cycles). Each passes a two-flop synchronizer and one more register, so the domain's
logic is in reset from at most 3 cycles of its clock after the pin falls until 3 cycles after the
pin rises. Both resets may be asserted in any order and overlap in any way.

A core reset empties the ingress, the lookup pipeline, the buffer, the queues and the fault log,
clears ``CTRL``, the counters and ``ERR_INJECT``, and drops all tx credits. ``rx_active`` and
``tx_active`` fall at most 5 cycles after ``core_rst_n`` falls. After the reset ends, the block clears both
tables in 256 cycles and then raises ``rx_active`` and ``tx_active`` in the same cycle. Ingress
transfers while ``rx_active`` is 0 are ignored. Protection is off after a core reset, so every memory
request is blocked with ``DISABLED`` until software sets ``CTRL.enable``.

A configuration reset restarts the AXI slave and clears ``IRQ_STATUS``, ``IRQ_ENABLE`` and the
staging registers, and ``cfg_irq`` is 0. While the slave is in reset it accepts no transfer and
gives no response. An access that the core domain was carrying out completes there, but its
response is not given. Traffic, protection and the fault log go on.

An access to a core register that meets a core reset answers SLVERR. It is refused if ``rx_active``
is 0 when it reaches the core domain, and answered SLVERR if the core reset starts before it
completes. A write so answered may or may not have taken effect.

The 32-lane build
-----------------

Release 2.0 (level ``impu32``) is the same block with ``LANES`` at 32, and releases 2.1
(``impu32-spare``) and 2.2 (``impu32-eco1``) are laid out from it. Its pins, registers, codes,
fault records and ordering rules are those above, and software written for the 8-lane block runs on
it unchanged. The differences that software or the neighbours can see are these:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - what
     - 8 lanes (releases 1.0 to 1.2)
     - 32 lanes (releases 2.0 to 2.2)
   * - ``BUILD`` bits 5:0
     - 8
     - 32
   * - lookups
     - one every 4 cycles
     - one every cycle, so back-to-back 64-byte writes pass at the full rate
   * - latency, header to first beat
     - 13 cycles
     - 10 cycles, whatever the slot phase of the header
   * - ``REGION`` read, or ``COMMIT`` with a mask other than ``4'hF`` and 0
     - the region tables are held for the drain and then 2 cycles (read) or 3 (commit)
     - one cycle more, 3 or 4, so the response also leaves one ``core_clk`` cycle later

Nothing else changes at the pins. The ordering of a table change with the requests around it still
follows `Protection check`_: a change answered by its B response applies to every request that
reaches the pins at least 4 cycles after that response. The longer access costs the master one core
cycle for each such access, which it sees only as a later ``cfg_bvalid`` or ``cfg_rvalid``, and
requests that arrive while such an access holds the tables wait one cycle more. A full-mask
``COMMIT``, which writes without reading, takes as long as before. With a table change every few
hundred cycles that is well under 1% of the lookup rate, and the workload run at 32 lanes, which
changes no table, takes one request a cycle (``FIGURE request_rate_pct`` 100). All twelve bench
runs of the 32-lane build, which test these rules, pass in its sign-off runs.
