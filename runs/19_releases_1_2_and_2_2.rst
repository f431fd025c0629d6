Releases 1.2 and 2.2: port repairs
==================================

Releases 1.2 (level ``impu-eco2``) and 2.2 (level ``impu32-eco1``) repair two faults at the ports
of releases 1.1 and 2.1 (*IMPU specification*, Releases 1.2 and 2.2: port repairs). This record
covers the RTL patch and its first version, the bench tests, the layouts and the trials that
shaped their script patches, the project checks and the whole sign-off runs, the last of which
gave SIGNOFF PASS at both levels. The release run,
one ``make signoff`` from a fresh clone, has not been made of these levels.

The faults
----------

A read of ``FAULT_HEAD_*`` was issued only in a cycle with an empty record queue. Under one blocked
request a cycle into a full log the queue is never empty, so the read and every AXI access behind it
waited until the requests stopped. The fix issues the read in any cycle without a record write.

The arrival number of a TLP was 8 bits, and a head counted as older at a distance of 1 to 127.
Posted writes may pass a held read or completion without bound, so once 128 had passed, the held
TLP ranked younger than the posted head: ``SYNC`` read 0 with it still inside, and the egress pick
and the read slots took the wrong head. The fix keeps arrival counts in the queue entries and
counts departures for the sync.

RTL
---

The first version of the patch gave every non-posted and completion entry a flag per class that it
is ordered against, set by a 6-bit compare of the entry's kept count with that class's pops. It
passed every bench run, but it added 64 compares to the queues, and synthesis at 32 lanes grew by
58 um2 (16,612.5 against 16,554.7 um2 in 2.0). With the 2.1 spare groups, the first 2.2 placement
filled 62.058% of the outline against the 62% that the spare report allows:

::

  FAIL  utilization with the spares counted: 62.058% (44988.3 + 149.36 um2 of 72734.4; at most 62%, which leaves 107.02 um2 of spares)

Non-posted requests and completions never pass a posted TLP, so while a posted entry waits those
classes pop only what arrived before it. The posted entry can therefore keep their arrival counts
and the posted head compare them with the pops, with no flag and no compare per entry. Only the
order of non-posted requests against completions, which pass each other without bound, keeps a flag,
in the 16 completion entries. The second version does that, and it is the patch:

.. list-table::
   :header-rows: 1

   * - figure (32 lanes)
     - 2.0
     - first version
     - patch
   * - cells, flops at synthesis
     - 97,474, 31,313
     - 98,208, 31,126
     - 97,656, 31,150
   * - cell area at synthesis
     - 16,554.7 um2
     - 16,612.5 um2
     - 16,526.6 um2
   * - placed cells with the spares, of the outline
     - 61.997% (2.1)
     - 62.058%
     - 61.942%

At 8 lanes the patch synthesizes to 83,280 cells and 14,429.4 um2 (83,614 in 1.1).

Tests
-----

The bench patch adds ``faultlog_flood`` and ``sync_held`` (*IMPU specification*, Verification),
each after an existing test, since sign-off takes twelve runs at most.

.. list-table::
   :header-rows: 1

   * - sources, lanes
     - RTL of 1.1 or 2.1 with the tests
     - RTL of 1.2 or 2.2 with the tests
   * - 8-lane copy at 8 and 16 lanes
     - ``ordering,sync_held`` fails, the other 11 pass
     - 12 of 12 pass
   * - 8-lane copy at 32 lanes, and the 32-lane copy
     - ``ordering,sync_held`` and ``faultlog,faultlog_flood`` fail, the other 10 pass
     - 12 of 12 pass

The failures on the old RTL are the faults themselves:

::

  fault log: FAULT_HEAD_LO read not answered within 36 cycles while blocked requests arrive
  sync: SYNC reads 0 and STATUS 00000001 30 cycles after the last arrival, with 4 class 1 TLPs held, the oldest 128 arrivals back (124 posted writes passed)

With the repair every access in the flood was answered within 20 cycles, as fast as an idle read.
The sync test also caught two faults planted in scratch copies of the repaired tracker (a sync that
does not wait for the non-posted class, and a done bit that is not held). The twelve runs took
174 s in Verilator at 32 lanes against 165 s before, and 36 s at 8 lanes.

A second bench patch (``03_sync_wrap_and_cfg_reset_bench``) adds three tests in the same runs.
``sync_read_passed`` is the message model's counterexample at the block's size, a read passed by
completions and then a sync. ``sync_wrap`` repeats the steps of the fault report at 126 to 130 and
400 posted writes, each count from a drained block. ``sync_cfg_reset`` pulses the configuration
reset during a sync and in each of the first 14 cycles of a ``SYNC`` write:

.. list-table::
   :header-rows: 1

   * - test
     - RTL of 1.1 and 2.1, 8 and 32 lanes
     - RTL of 1.2 and 2.2, 8 and 32 lanes
   * - ``sync_read_passed``
     - fails at each of the 9 counts
     - passes
   * - ``sync_wrap``
     - fails at each of the 12 counts
     - passes
   * - ``sync_cfg_reset``
     - passes
     - passes

::

  sync after 124 completions passed a held read: SYNC reads 0 and STATUS 00000001 while class 1 holds 1 TLPs, the oldest 128 arrivals back
  sync after 126 posted writes passed held class 1 TLPs: SYNC reads 0 and STATUS 00000001 while class 1 holds 2 TLPs, the oldest 128 arrivals back

The old-RTL lines come from the two tests run alone, because in the whole runs ``sync_held`` reaches
the bench's limit of 20 errors first. ``sync_cfg_reset`` failed on a scratch copy of the repaired
RTL in which a configuration reset also clears the pending sync (``sync across a configuration
reset of 8 cycles: SYNC reads 0 and STATUS 00000001 while class 1 holds 1 TLPs, the oldest 17
arrivals back``), which ``reset_cfg`` alone does not catch. At both lane counts a reset 0 to 4 cycles
into the write started no sync, 5 or 6 cycles in started one without a B response, and 7 to 13
cycles in was answered. The patch adds about 17,000 cycles to the runs. Run back to back on one
machine, the twelve runs took 27.6 s at 8 lanes (25.8 s before) and 148.8 s at 32 lanes (141.0 s
before). At 32 lanes the runs ``ecc``, ``faultlog`` and ``faults`` take 72% of the 233,000 cycles,
most of it in the sweeps over every bit position of the 32-lane bench patch.

Two points of *IMPU interface* are left open by these tests. Resets does not say what ``SYNC``
reads after a write that a configuration reset cut before its B response, so the test accepts a
sync started or not, and checks only that a started sync waits. A B response that the slave raised
by the third ``cfg_clk`` edge after ``cfg_rst_n`` falls still completes at the fourth, when the
slave's registers take the reset. The test allows that cycle, and the interface's "gives no
response" while in reset can be read either way there.

A review of the change (*IMPU design review*, Releases 1.2 and 2.2: port repairs) compared the
order flags with the true arrival order in every cycle of every bench run at 8, 16 and 32 lanes and
found no functional fault. The message model of the delivery now applies the count rule, and the
8-bit number rule is a variant that must fail, on a sync that ends with a read still inside
(*Delivery models*); ``make model`` passes in 3 minutes.

Layout
------

Both levels are laid out afresh with copies of the 1.0 and 2.1 scripts. Each trial below was a
whole layout at 8 threads, and each failure led to one script patch:

.. list-table::
   :header-rows: 1

   * - trial
     - what failed
     - cause, and the patch
   * - 2.2, first
     - the outline came out 245.16 x 294.30 um, not 2.0's 246.24 x 295.38 um
     - the floorplan sizes the outline from the cell area, which the patch made smaller; the
       released outline is taken (``01_released_frame``)
   * - 2.2 and 1.2, released outline
     - frame check: 1,508 of 1,548 pins moved at 32 lanes, 1,497 at 8
     - the pin placer follows the netlist; every pin is taken from the released floorplan, whose
       PINS text the new floorplan then repeats exactly (``01_released_frame``)
   * - 2.2, released outline
     - ``tx_hdr[95]`` D at 383 ps against the 320 ps slew limit after the ECO stage
     - the second round's hold padding cost the third round -49.9 ps of setup and three slew
       misses, and the third round's own repair left one net that no round measured; a fourth
       round of the same kind left ``tx_hdr[90]`` at 359 ps, so rounds of slew repair alone follow
       the timing rounds (``02_slew_rounds``)
   * - 1.2, released frame
     - one register clock pin at 69.0 ps against 60 ps
     - the clock sink step of 2.1 after the ECO rounds (``02_clock_sinks``)
   * - 1.2, with the clock sink step
     - sign-off's electrical check: ``tx_data_credit[0]`` meets an AND2 with no buffer between
     - the placement's timing repair removed 1,677 buffers, the port's among them; the ECO
       stage's first round buffers again every input port that meets logic (``03_port_buffers``),
       which on this layout was that one port

The 2.2 ECO stage of the kept layout ran four rounds, the last a slew round with nothing to repair:

::

  round  parasitics  setup_ps  hold_ps  slew  capacitance  router_nets  changed_cells  rerouted_nets
  1      extracted   -10.0     7.0      0     0            0            1806           3375
  2      extracted   9.6       12.2     0     0            0            125            248
  3      extracted   9.8       12.2     0     0            0            16             31
  4      extracted   9.9       12.2     0     0            0            0              0

.. list-table::
   :header-rows: 1

   * - figure, flow extraction
     - ``impu-eco2`` (1.2)
     - ``impu32-eco1`` (2.2)
   * - final setup SS / hold FF
     - +22.2 / +10.3 ps
     - +9.9 / +12.2 ps
   * - router violations, slew, capacitance, clock slew misses
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - utilization with spares (spare report)
     - no spares
     - 61.942%, 73 groups, 149.4 um2
   * - final DEF
     - ``4cdae012...`` (``5c3a5084...`` before the port buffer)
     - ``4e5d3aac...``

Project checks
--------------

Every project check of each level passed on these layouts: floorplan, targets, landing, feed
points, scan shift, the four-state reset run, the random-start reset runs, the stray-beat case,
equivalence of the final netlist with the RTL and the planted gate, the SEC-DED bench, the hand-off
views and their read-back, and the frame against 1.0 or 2.0; for 1.2 the bench at 16 and 32 lanes,
for 2.2 the lane count, slot phases and spare report.

Sign-off runs
-------------

The two whole runs ran side by side at four jobs each, with a 16 GB swap file as a guard (at most
1.9 GB of it used, and the machine at 25 to 42 GB). A CI rehearsal ran beside them for its last
hour. Neither whole run was let finish.

The whole run of ``impu-eco2`` on the first 1.2 layout (commit 4046795) passed 20 checks and
failed one:

::

  FAIL  electrical   12 of 13 items passed, 8010 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_data_credit[0]

The placement's timing repair had removed 1,677 buffers, and with them this port's. The run was
stopped after 2 h 28 min, before its DRC, VSS drop, gate-level, mutant and record checks, to leave
the machine to 2.2; its VDD drop had read 2.31% at 148 mW. The layout with the port buffered again
(``03_port_buffers``, commit 78fc799) then passed structure, frozen, equiv, electrical and slack in
a partial run (setup +37.7 ps at SS, hold +7.7 ps at FF, scan shift +725.1 and +7.7 ps). Its clocks
check was stopped unfinished, and it has had no whole run.

The whole run of ``impu32-eco1`` (commit 02e1791) passed 22 checks and failed none. It was stopped
after 3 h 25 min, with its DRC at 74 of the 150 windows and its
mutant, clocks, sdc, constrained, exceptions, levels, goals, faults and record checks unfinished:

.. list-table::
   :header-rows: 1

   * - figure
     - ``impu32-spare`` (2.1)
     - ``impu32-eco1`` (2.2)
   * - setup SS / hold FF, functional mode
     - +20.5 / +12.1 ps
     - +12.8 / +10.9 ps
   * - scan shift, setup SS / hold FF
     - +656.8 / +12.1 ps
     - +732.7 / +10.9 ps
   * - worst hold at FF of the ``core_clk`` / ``cfg_clk`` registers
     -
     - +12.1 / +11.9 ps
   * - static IR drop, power
     - 2.68% VDD, 2.23% VSS, 149.7 mW
     - 2.72% VDD, 2.42% VSS, 149 mW
   * - checks passed
     - 30 of 30 (release run)
     - 22, none failed, the rest unfinished

The two runs and the CI rehearsal on one machine were far slower than the runs of 2.1 alone (119
minutes): the bench check of 2.2 took 139 minutes and its DRC windows about a minute each. The
arrangement of ``make signoff``, with the 2.2 whole run last and alone, was not used here.

Both levels were then run whole again on the same final DEFs (commit ccce2dc), ``impu32-eco1`` at
eight jobs and, from 36 minutes into it, ``impu-eco2`` at four jobs beside it, with the same swap
guard (at most 130 MB of it used, the machine at up to 44 GB). Both gave SIGNOFF PASS:

::

  SIGNOFF PASS impu32-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS impu-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``impu-eco2`` (1.2)
     - ``impu32-eco1`` (2.2)
   * - run time
     - 165 min (9,920 s to the mutants)
     - 105 min (6,298 s)
   * - setup SS / hold FF, functional mode
     - +37.7 / +7.7 ps
     - +12.8 / +10.9 ps
   * - scan shift, setup SS / hold FF
     - +725.1 / +7.7 ps
     - +732.7 / +10.9 ps
   * - worst hold at FF of the ``core_clk`` / ``cfg_clk`` registers
     - +10.4 / +13.2 ps
     - +12.1 / +11.9 ps
   * - port skew, ``core_clk`` / ``cfg_clk``
     - 17.9 / 2.7 ps (SS)
     - 16.1 (FF) / 3.5 ps (SS)
   * - clock slew at TT
     - 38.8 ps
     - 31.2 ps
   * - static IR drop, power
     - 2.31% VDD, 1.97% VSS, 148 mW
     - 2.72% VDD, 2.42% VSS, 149.2 mW
   * - DRC
     - none beyond a stock block's, 140 of 696 windows
     - none beyond a stock block's, 150 of 750 windows
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 98.8% / 97.8%
     - 98.8% / 97.7%
   * - bench runs in Verilator
     - not reported (under 40 s)
     - 159 s

The surviving mutants are those of 2.1 and 1.1: the bank read choice of the sending class held off
(``impu_delivery``, the ``engine_needs`` condition), and bit 1 of the ingress beat counter held at
1 (*IMPU specification*, Verification gives the reason for the second). Each run wrote its figures to
``runs/signoff.csv``.

The bench patch ``03_sync_wrap_and_cfg_reset_bench`` came after these runs. With it, sign-off's
bench check passed at both levels (``--only bench``, own output folders), and ``make RELEASE=1.2
bench-lanes`` passed all twelve runs at 16 and 32 lanes. With it, a partial sign-off run of
``impu-eco2`` (``--only gatesim,coverage,mutants -j 12``, 36 minutes) passed the gate-level runs on
both netlists, coverage at 98.8% of lines and 97.8% of branches, and 29 of 30 and 19 of 20 mutants
with the same survivors. The CI rehearsal of commit ca81a6f gave the same coverage and mutant
figures at ``impu32-eco1`` as its whole run, and a partial run of ``impu32-eco1`` (``--only gatesim
-j 6``, 29 minutes) passed the gate-level runs on both netlists.

The hand-off views of 1.2 in the build folder of these runs predated the port buffer, so ``make
RELEASE=1.2 handoff`` was run again on the signed-off layout, and its read-back passed. Each timing
view is written in a session with its corner alone, and the fast views keep their own
clock-to-output: ``tx_hdr_valid`` rises 310 ps after ``core_clk`` at FF against 532 ps at SS in 1.2,
and 324 against 549 ps in 2.2, at the smallest load of the tables.

Not run, and open
-----------------

* No release run (``make signoff`` from a fresh clone) has been made of 1.2 and 2.2.
* The bench was not built in Verilator at 16 lanes, and the twelve runs take 159 s in Verilator at
  32 lanes in sign-off, over the 40 s that it asks for.
* The review did not check the cycle model. A configuration reset during a sync is covered by
  ``sync_cfg_reset`` only, and the two points of *IMPU interface* above are open.
