IMPU design review
==================

Each finding below is a concrete case that the plan failed before any design work began, when it
was worked through step by step against the requirements and its budgets were recomputed. Findings
R1 to R15 were fixed in the plan. Findings S1 to S5 are behaviours that the fixed plan still left
undefined, and they are settled by the rules in *IMPU specification*, Decisions. Findings E1 to
E3 come from the same review of release 1.1, the address type check made as an ECO on the 1.0
layout (*IMPU specification*, Release 1.1: address type). Findings G1 to G5 come from the review
of release 2.0, the 32-lane level ``impu32`` (*IMPU specification*, Release 2.0: 32 lanes). The
review of release 2.1, the tape-out base ``impu32-spare`` with spare cells (*IMPU specification*,
Release 2.1: spare cells), numbers its findings S1 to S5 again; they have a table of their own, and
so do findings P1 to P7 of the review of releases 1.2 and 2.2, the fault-log read and arrival order
repairs (*IMPU specification*, Releases 1.2 and 2.2: port repairs). Every finding names the bench
run, model or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With rows written whole, a lone completion beat among full-rate posted writes waits without
       limit for a write slot while later posted writes pass it.
     - high
     - The two beats of a row lie in two banks with their own addresses, so each beat is written
       alone in the next write slot. A two-beat queue per bank covers the imbalance, which the
       bank model bounds at two beats. With 256-byte writes at 8 lanes a bank that kept reading
       for the sending class starved the completion (477 cycles), so since commit 39f8a06 it reads
       for that class only while the TLP being sent has an unread beat in the bank.
     - the bank model (four-beat writes, a lone completion out within 11 cycles, and the rule
       before 39f8a06 failing, ``make model`` at commit 3f7cfaa), workload run (third phase, a
       one-beat completion after every seven writes of ``32/LANES`` beats, within 24 cycles): 14, 17
       and 13 cycles at 8, 16 and 32 lanes (``make bench`` and ``make bench-lanes``, commit 43a8fa0)
   * - R2
     - Posted writes alternating with completions read every row twice from one row register, so
       only 256 bits a cycle leave.
     - high
     - Each bank reads its own half row in every read slot, and egress keeps one prefetched beat
       per class and bank, with a bypass from the bank output. The bank model showed that one per
       class loses the rate.
     - workload run (second phase, writes of ``32/LANES`` beats alternating with one-beat
       completions, ``FIGURE payload_bits_per_cycle``): 512 bits a cycle at 8, 16 and 32 lanes
       (commit 43a8fa0)
   * - R3
     - At 8 lanes, or when a table write takes a cycle, one-beat writes at one a cycle overwrite
       each other in the lookup stage and the posted queue head never gets a verdict.
     - high
     - A lookup queue in arrival order, bounded by the checked header credits, feeds the lookup.
     - tables run with the lookup-queue assertion, at the built 8 lanes; first synthesis counts at
       8, 16 and 32 lanes
   * - R4
     - A core reset with writes inside the block and credits held by the controller either overruns
       the queues or loses credits, and a cut TLP shifts later beats at the bridge.
     - high
     - ``rx_active`` and ``tx_active`` stay low from the first reset cycle to the end of the table
       clear. Partners drop credits and partial TLPs, and initial credits are granted when they
       rise.
     - reset_core and reset_both runs, checking credit counts and TLP boundaries
   * - R5
     - The lanes compared request *n*'s entries with request *n*\ +1's page pair.
     - high
     - The page pair travels with its request and is registered at the lanes with the entries.
     - faults run, back-to-back requests of different contexts with different verdicts
   * - R6
     - A partial commit over a word with a double-bit error re-encodes the corrupted bits as valid,
       so a region silently grows.
     - high
     - A commit that reads an uncorrectable word writes nothing, answers SLVERR and logs a record. A
       four-entry commit reads nothing and repairs the word.
     - ecc run, double error, partial commit, then repair
   * - R7
     - Writes from a device pass and wait on tx credits, software revokes the region and hands the
       pages on, and the queued writes land in the new owner's memory.
     - high
     - A change applies to lookups that start after its B response, and ``SYNC`` reports when every
       earlier-checked request has left or been dropped.
     - tables run, revocation with passed writes held by tx credits
   * - R8
     - The two macro rows with a 14 um gap need 275.6 um of a 277 um core, so 4% less cell area
       breaks the floorplan.
     - high
     - The gap is a routing channel without cells, and the outline must hold the stack with at least
       5 um to spare before it is frozen.
     - floorplan run and check
   * - R9
     - Choosing any multiple of 4 lanes nearest the cell target can give 28 lanes, which halves the
       rate for 7% of the area.
     - medium
     - Only 8, 16 and 32 lanes are supported, and the default is the supported value nearest 78,000.
     - elaboration of other values fails, first synthesis counts
   * - R10
     - Moving a region with two AXI writes leaves an enabled entry that spans both ranges between
       them.
     - medium
     - Entries are staged and committed in one read-modify-write of the word.
     - tables run, lookups every cycle during a commit
   * - R11
     - A register write or fault-log read during a core reset is lost or never answered.
     - medium
     - Every core register, table or log access answers SLVERR while ``rx_active`` is 0.
     - reset_core, reset_cfg and reset_both runs, accesses during and in the first cycle after
   * - R12
     - A blocked request, a poisoned beat and an AXI read meet at the single-port log SRAM, and a
       record vanishes without being counted.
     - medium
     - A record queue sits ahead of the SRAM, reads take the cycles without a write, and every record
       that finds no room is counted as lost.
     - faultlog run
   * - R13
     - A 25 um lane channel is 63% full and takes 2,048 pins from both sides on the same tracks.
     - medium
     - Lane channels are 40 um (39%), and the AXI slave and fault log move to the east strip.
     - floorplan run and check, lane channel density and congestion in the run records
   * - R14
     - With checkerboard bumps both rails share each bump column, so one M7 strap per column cannot
       take its feed points.
     - medium
     - A VDD and a VSS strap on M7 straddle each bump column, each a bundle of five wires fed at
       its own rail's bumps.
     - IR-drop run with feed points from the bump map (``make bump-sources`` checks them)
   * - R15
     - A mix of writes, reads and completions cannot reach one request and 512 bits a cycle even in
       a correct design, so it cannot show the rate.
     - medium
     - The rate is measured on posted writes of ``32/LANES`` beats (64 bytes at 32 lanes, 256 at
       8), so the built lane count fills the data path, and on those writes alternating with
       completions. Mixed traffic serves ordering and latency.
     - workload run and its FIGURE lines (``rate_pct`` 100 and 512 payload bits a cycle at 8, 16
       and 32 lanes, commit 43a8fa0), mixed run
   * - S1
     - After a core reset, the rest of a half-sent ingress TLP would be taken as later payload.
     - high
     - Settled by decision 1. The controller abandons every started TLP when ``rx_active`` falls.
     - reset_core run
   * - S2
     - Registering every port makes the AXI slave give a second B or R response to a master that
       holds ready at 1.
     - high
     - Settled by decision 2. The two ready inputs feed the response registers directly (924 ps).
     - axi run with ready held high
   * - S3
     - After a core reset the bridge could grant credits for space still occupied by older TLPs.
     - high
     - Settled by decision 3. The bridge grants only free space and the rest as it drains.
     - ordering run with the bridge stalled through the reset
   * - S4
     - The reset value of the protection enable was undefined, so traffic after a core reset could
       pass unchecked.
     - high
     - Settled by decision 4. ``CTRL.enable`` resets to 0 and requests are blocked with
       ``DISABLED``.
     - faults run with traffic straight after a core reset
   * - S5
     - The permission an AtomicOp needs was undefined.
     - medium
     - Settled by decision 5. One region must contain it with both enables set.
     - faults run with atomics against read-only and write-only regions
   * - E1
     - At 8 lanes the lookup queue is often empty. An AT 10 write that arrives at an idle block goes
       past the queue, and if the new fault bit lived only in the queue entries the write would pass
       unchecked, or the AT 00 request after it would pick up the stale bit and be blocked.
     - high
     - The fault travels in the lookup request's own ``unsupported``, ``read`` and ``write`` bits,
       which feed the queue and the path past an empty queue alike, so every request carries its
       own and none is left behind for a later one.
     - address_type_queue run (an AT 10 write into an idle block followed at once by an AT 00
       write, an AT 01 read inside a queued burst, at 8 lanes) on the patched RTL and, in
       sign-off's gate simulation, on the ECO netlist
   * - E2
     - A new AT bit for each queue entry adds 64 core flops. With the tree frozen and no spare
       cells, their clock pins change leaf loads and skew, and as plain flops they sit on no chain,
       or as scan flops they change the 32 chains.
     - medium
     - The fault is folded into bits that the request already carries (``unsupported`` with an
       access bit, a code that no 1.0 request has), so no flop is added.
     - ECO sign-off's ``[frozen]`` clock_tree item (0 changes), the scan shift run through all 32
       chains of the ECO layout (28,974 flops) and the chain check
   * - E3
     - The routed 1.0 layout fills every free site with filler or decap cells, so a new cell
       either fails legalization or displaces a 1.0 cell, and the ``[frozen]`` placement item fails.
     - medium
     - The ECO stage removes the fill in a window of 2 um around each new cell's place, legalizes
       the new cells with every released cell locked, and fills again. The ``[frozen]`` placement
       item leaves fill out by itself, and its exceptions list only the three cells that the ECO
       removed as dead, with the reason.
     - ECO sign-off's ``[frozen]`` placement item with its exceptions (0 cells moved), its placement
       check, and the ``cells_moved`` goal (at most 0)
   * - G1
     - The 32-lane copy keeps ``LANES`` at 8, through a missed edit or a design description that
       names the released RTL. The bench reads the lane count from ``BUILD`` and rates against
       ``LANES/32``, so it prints 100%, 512 bits and 13 cycles, and every goal of ``impu32`` passes
       on an 8-lane build.
     - high
     - The 32-lane bench prints ``FIGURE request_rate_pct`` (requests per hundred cycles, without
       the lane count), which the limits of ``impu32`` hold at 99 or more. The design description
       of ``impu32`` names only the copy's files. The lane-count check fails unless the netlist has
       32 lanes and every bench run reports 32.
     - sign-off's goals on ``impu32``, and ``make RELEASE=2.0 lane-count`` (in CI and ``make
       signoff``), which must also fail on the 8-lane netlist and bench logs of release 1.0
   * - G2
     - The 32-lane flow pushes the 1.0 and 1.1 flows out of CI, and a shared script or setting
       changed for 32 lanes drifts the 1.0 layout. The 1.1 ``[frozen]`` table starts from the
       rebuilt 1.0 layout and the record allows 2%, so both would still sign off while differing
       from the releases.
     - high
     - The released final DEF and netlist hashes of 1.0 and 1.1 are committed, and ``make signoff``
       fails on a mismatch. The 32-lane settings are patches on a copy of the scripts, so no 1.0
       stage input changes. Since release 2.0 its hashes are committed as well.
     - ``make released-hashes`` with ``RELEASE`` at 1.0, 1.1 and 2.0 (in CI and ``make signoff``,
       each also failing a drifted copy), and the README's list of the flows that CI runs
   * - G3
     - The outline is locked after the first synthesis, and a pipeline patch then redraws the
       netlist. The die sized from the netlist then exceeds a locked goal that cannot be relaxed.
     - medium
     - The outline joins the limits at the 32-lane RTL freeze, after any pipeline patch.
     - the first synthesis and placement record of ``impu32`` in the runs folder, and *IMPU
       specification*, Release 2.0: 32 lanes, RTL freeze (the access select stage moved the outline
       from 245.16 x 294.30 um to 246.24 x 295.38 um)
   * - G4
     - The specification's worst case at 32 lanes is 11 cycles (a first beat that just misses its
       read slot), while the plan counted four free cycles from the measured 10. A four-stage patch
       gives 15 cycles in the late slot phase, which the latency run may never hit.
     - medium
     - At most three cycles may be added, and the latency run shows the worst slot phase. The only
       pipeline patch adds no cycle to a lookup.
     - latency run of the 32-lane bench (10 cycles), and ``make RELEASE=2.0 latency-phases``, which
       records the slot phase of every TLP of that run and fails unless checked requests with data
       are seen in both phases
   * - G5
     - The plan's gap between the macro rows left out the 2 um and 6 um stack gaps (about 25 um, not
       30), put the verdict gather between channels that abut, and left the ``cfg_`` pins over lanes
       B, uncounted in its area.
     - low
     - Gap figures corrected, the gather counted in the channel nearer the stream lookup, and the
       ``cfg_`` pins moved over the east strip by the 32-lane floorplan patch.
     - the floorplan check of ``impu32`` (25.7 um gap, pins on their edges), and the lane-channel
       density and congestion of the first 32-lane placement in the runs folder

Release 2.1: spare cells
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Every spare cell, the two flops of each group included, is kept from buffering and sizing
       with dont_touch. A dont_touch flop stops the clock tree builder even with its clock pin tied,
       so every build of ``impu32-spare`` stops at the clock tree.
     - high
     - dont_touch on the spare gates and tie cells only (1,174 cells). The 146 spare flops are held
       by their placement status alone.
     - the clock tree stage of every ``impu32-spare`` build, which runs with the spare flops in
       place, and the whole sign-off run's clocks check (31,313 register clock pins, none a spare); ``make RELEASE=2.1 spares`` on the final DEF: every spare cell, the 146 flops among
       them, keeps its master and place since placement, is held in place, and has every input on
       its group's tie cell; a copy with one flop moved a site and one input on another net fails
   * - S2
     - Groups created after global placement but before the scan swap and stitch are taken by the
       swap, which finds flops by master, and stitched. A stitched spare flop has its clock on a tie
       cell, so no chain shifts past it.
     - high
     - The spare stage runs in the placement stage after the chains are stitched, so the chains
       hold exactly the 31,313 flops of release 2.0.
     - the floorplan check of ``impu32-spare`` (32 chains, 31,313 of 31,313 scan flops on chains),
       the chain trace of the final netlist (146 flops without scan, all of them spare flops), the
       scan shift run (32 chains, 31,313 flops) and the spare report (no spare flop on a chain,
       none with scan pins)
   * - S3
     - An even 24 um grid with the points over macros, halos and keep-outs dropped leaves lane
       channels and the 14 um row channels without a column for most grid offsets, so cells at
       their sides are about 27 um from a group.
     - medium
     - Groups placed by region: a column down each row channel, two columns 10 um in from the
       sides of each lane channel, an even grid in the open strips, 73 groups in the 151 um2 that
       the outline rule leaves.
     - the spare report's farthest-cell figure, held by the floorplan check and the spare report
       to at most 23 um: 22.8 um (99th percentile 19.1 um, median 9.7 um). The plan's about 17 um
       is not reached: the masters that 2.0 uses make a group 1.92 um2, not 1.75, so the area
       holds 73 groups, not 80, and the open strips get a coarser grid; the layout that served the
       open area above the check memories with its own column (20.3 um) left a slew miss
       (*IMPU specification*, Release 2.1: spare cells)
   * - S4
     - With 0.2 points of VDD margin, a feed model in the 2.1 configuration other than 2.0's could
       decide the 3% verdict.
     - medium
     - The feed model is stated (five points across the rail's M7 strap at each of the 42 bumps,
       210 in all), and ``impu32-spare`` takes 2.0's feed points unchanged.
     - ``make RELEASE=2.1 frame``: the supply sources of the two configurations are equal (210
       feed points), as are the power grid's wiring, die, rows, pins and SRAM places; a copy with
       one feed point and one pin moved fails both; ``make RELEASE=2.1 bump-sources`` against the
       2.1 layout; the IR run of ``impu32-spare``: 2.68% VDD and 2.23% VSS at 149.7 mW, against
       2.80% and 2.24% at 149.8 mW in 2.0 (run record *Release 2.1: tape-out base*)
   * - S5
     - A metal-only fix that drives an SRAM input from a spare flop misses the SRAM's 50 ps of hold
       at the fast corner, because a group's buffer and inverters give about 30 ps and the next
       group is 24 um away.
     - medium
     - Groups within 12 um of an SRAM's signal pins also hold four HB1xp67 hold-delay cells (38
       groups, 152 cells, 8.9 um2 of the 149.4 um2).
     - the spare report's list of the delay cells within 15 um of each SRAM's pins: 8 to 16 for
       every one of the 20 SRAMs, at least 4 required

Releases 1.2 and 2.2: port repairs
----------------------------------

The review worked the repaired order flags, counts and sync through concrete cases by hand and in
simulation, with a monitor of its own that compared each flag with the true arrival order in every
cycle of all twelve bench runs at 8, 16 and 32 lanes (about 500,000 comparisons, none wrong, and a
planted 4-bit compare caught 3,046 times). It found no functional fault. The cases that held
include 600 posted writes passing a held read and completion, a posted head pushed into an empty
queue in the cycle of a non-posted pop, a sync written with the block empty, SYNC written at 14
offsets around the 4-cycle bound in each class, a core reset in mid-traffic, and 3,000 records into
a full log at 8 and 32 lanes. It did not check synthesis, timing or layout, a configuration reset
during a sync, or the cycle model. The bench test ``sync_cfg_reset`` (*IMPU specification*,
Verification) was added later for the configuration reset.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The RTL patch's description said that non-posted and completion entries keep a flag, while
       posted entries keep two counts and only completion entries keep a flag.
     - low
     - Description corrected.
     - reading of the patch
   * - P2
     - The fault log's header comment still said that reads take the cycles in which the record
       queue is empty.
     - low
     - Comment corrected: a read takes any cycle without a record write.
     - the faultlog_flood test at 32 lanes, every access answered within 20 cycles
   * - P3
     - The departure count was described as counting TLPs that have left. It counts at the pick,
       or at the engine's last beat, sent or discarded, 2 cycles before the tx pins.
     - low
     - *IMPU microarchitecture*, Delivery, and the specification's Ordering say so.
     - the sync_held test and the review's SYNC sweep
   * - P4
     - The sync tracker's comment gave one cycle of margin; the last reload covers pins up to 2
       core cycles before the B response.
     - low
     - Comment corrected.
     - the review's SYNC sweep (first sample at B-4, last reload at B-2)
   * - P5
     - The repaired RTL adds lint warnings for open head outputs and unread inputs of the queues
       that keep no counts.
     - low
     - None: the open ports follow from the parameters of the one queue module, and no port of
       the top is left unread or undriven by them.
     - the design and structure checks of both sign-off runs
   * - P6
     - *Delivery models*, Message model, still gave the old number rule as the RTL's.
     - low
     - The model applies the count rule, and the number rule is a variant that must fail.
     - ``make model``
   * - P7
     - A line of *IMPU specification*, Ordering, was not wrapped.
     - cosmetic
     - Rewrapped.
     - reading
