Runs
====

Every run of the full-size ``impu`` that decided something, newest last. Slack is at the slow
corner (SS) for setup and the fast corner (FF) for hold, in ps, from the flow's own reports
(placement estimates before routing, the flow's extraction after it). Cell area excludes the
macros and is read after placement, or after the clock tree and its repair in the last row. The sign-off command's figures are in its own rows once it has run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - GR overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, 8/16/32 lanes
     - 86c8f20
     - synthesis
     -
     -
     -
     -
     -
     - 14,486 / 15,193 / 16,477
     - `First synthesis and the lane count <01_lane_count.rst>`_
   * - first placement, 8 lanes
     - eb411b3
     - placement
     - -261
     - -24,923
     -
     -
     -
     - 17,051
     - `First placement <02_first_placement.rst>`_
   * - placement after the delivery rework
     - 86c8f20
     - placement
     - -94
     - -1,520
     -
     -
     -
     -
     - `First placement <02_first_placement.rst>`_
   * - placement with setup repair
     - 4f14aa0
     - placement
     - +49
     - 0
     -
     -
     -
     -
     - `First placement <02_first_placement.rst>`_
   * - clock tree, hold repair
     - 4f14aa0
     - clock tree
     - +2
     - 0
     - +0.5
     -
     -
     -
     - `Hold buffers on the scan paths <03_hold_buffers.rst>`_
   * - global route
     - 1109f59
     - detailed route
     - -18
     - -51
     - +2.6
     - 0 (177 edges into the 25% reserve)
     - 3
     -
     - `Global routing and the edge pins <04_routing.rst>`_
   * - routed, ECO, GDS (flow extraction without rules)
     - c9393c2
     - GDS
     - -0.1
     - -0.1
     - +9.6
     - 0
     - 0
     - 18,781
     - `Global routing and the edge pins <04_routing.rst>`_

   * - first sign-off run, stopped in DRC
     - a4449a0
     - sign-off
     - +27.6
     -
     - -85.8 (shift), -4.7 (func)
     - 0
     -
     -
     - `First sign-off run <05_first_signoff.rst>`_

   * - second sign-off run
     - 28fa136
     - sign-off
     - +30.7
     -
     - +4.6
     - 0
     - 0
     - 19,066
     - `Second sign-off run <06_second_signoff.rst>`_

   * - IR trial, M7 pairs every 10 um
     - b901dc9
     - sign-off ``ir`` alone
     -
     -
     -
     -
     -
     -
     - `IR drop <07_ir_drop.rst>`_

   * - third sign-off run
     - b901dc9
     - sign-off
     - +35.3
     -
     - -13.9 (shift FF)
     - 0
     - 0
     - 18,960
     - `Third sign-off run <08_third_signoff.rst>`_

   * - fourth sign-off run, one mesh and M7 bundles
     - 137a462
     - sign-off
     - +29.5
     -
     - -0.5 (FF, one SRAM input)
     - 0
     - 0
     - 19,047
     - `Fourth and fifth sign-off runs <09_fourth_and_fifth_signoff.rst>`_

   * - fifth sign-off run, ECO below the hold margin
     - 1f5ed8b
     - sign-off
     - +30.7
     -
     - +2.0
     - 0
     - 0
     - 19,151
     - `Fourth and fifth sign-off runs <09_fourth_and_fifth_signoff.rst>`_

   * - workload at full data rate, bench only
     - b140101
     - bench
     -
     -
     -
     -
     -
     -
     - `Full-rate workload and the sixth sign-off run <10_full_rate_and_sixth_signoff.rst>`_:
       R1 failed, a lone completion waited 477 cycles
   * - partial sign-off at full rate (slack, power, ir)
     - 39f8a06
     - sign-off, partial
     - +23.9
     -
     - +10.4
     - 0
     -
     -
     - `Full-rate workload and the sixth sign-off run <10_full_rate_and_sixth_signoff.rst>`_:
       IR 2.74% VDD
   * - rebuild with defined indices, ECO without setup margin
     - 7746782
     - GDS
     - -0.3
     - -0.3
     - +12.1
     - 0
     - 0
     -
     - `Full-rate workload and the sixth sign-off run <10_full_rate_and_sixth_signoff.rst>`_
   * - sixth sign-off run, SIGNOFF PASS
     - 9183c6c
     - sign-off
     - +9.0
     -
     - +5.7
     - 0
     - 0
     - 18,992
     - `Full-rate workload and the sixth sign-off run <10_full_rate_and_sixth_signoff.rst>`_
   * - clean ``make signoff``, release bars, SIGNOFF PASS
     - b4a8620
     - sign-off
     - +9.0
     -
     - +5.7
     - 0
     - 0
     - 18,992
     - `Clean rebuild and release run <11_clean_rebuild_and_release.rst>`_
   * - release 1.1 ECO stage (flow's extraction)
     - cf1b192
     - GDS
     - +9.1
     - 0
     - +12.1
     -
     - 0
     - 18,993
     - `Release 1.1: the address type ECO <12_release_1_1_eco.rst>`_: 21 cells added, 0 moved
   * - release 1.1 ECO, whole sign-off run
     - b425095
     - sign-off
     - +6.0
     -
     - +5.7
     - 0
     - 0
     - 18,993
     - `Release 1.1: the address type ECO <12_release_1_1_eco.rst>`_: failed ``equiv`` only,
       496 registers undecided against the patched synthesis
   * - clean ``make signoff``, release bars, 1.0 and 1.1, SIGNOFF PASS for both
     - a148dc1
     - sign-off
     - +9.0 / +6.0
     -
     - +5.7 / +5.7
     - 0
     - 0
     - 18,992 / 18,993
     - `Release 1.1: the address type ECO <12_release_1_1_eco.rst>`_, release run
   * - ``impu32`` first synthesis, 32 lanes
     - 8904d84
     - synthesis
     -
     -
     -
     -
     -
     - 16,490
     - `Release 2.0: first synthesis and placement at 32 lanes <13_impu32_first_synthesis_and_placement.rst>`_
   * - ``impu32`` first pass, routed with 20 violations
     - 8904d84
     - detailed route
     - -291.6 (global-route estimate)
     - -9,405
     - -0.8
     - 5,265
     - 20
     - 19,758
     - `Release 2.0: first synthesis and placement at 32 lanes <13_impu32_first_synthesis_and_placement.rst>`_
   * - ``impu32`` trials: placement density 0.70, 44 um lane channels
     - 8904d84
     - global route
     - -318 / -300
     -
     -
     - 2,911 / 4,122
     -
     -
     - `Release 2.0: first synthesis and placement at 32 lanes <13_impu32_first_synthesis_and_placement.rst>`_
   * - ``impu32`` second pass, access select stage (flow's extraction)
     - 5740576
     - GDS
     - +11.5
     - 0
     - +10.9
     - 3,990
     - 0
     - 19,843
     - `Release 2.0: first synthesis and placement at 32 lanes <13_impu32_first_synthesis_and_placement.rst>`_
   * - ``impu32`` first whole sign-off run, SIGNOFF PASS
     - 5740576
     - sign-off
     - +25.1
     - 0
     - +9.4
     - 3,990
     - 0
     - 21,359
     - `Release 2.0: first whole sign-off run <14_impu32_first_signoff.rst>`_
   * - release run of 2.0, SIGNOFF PASS at ``impu``, ``impu-eco1`` and ``impu32``
     - 0426e40
     - sign-off, release bars
     - +25.1
     - 0
     - +9.4
     - 3,990
     - 0
     - 21,359
     - `Release 2.0: release run <15_release_2_0.rst>`_
   * - ``impu32-spare`` group layouts: a column above the check memories (4 groups, east 1 x 14;
       3 groups, east 1 x 15)
     - uncommitted; edfce7a
     - GDS
     - -136.4 / +12.9
     - -523.8 / 0
     - +11.8 / +12.3
     -
     - 0
     -
     - `Release 2.1: tape-out base <16_release_2_1.rst>`_
   * - ``impu32-spare``, kept group layout (flow's extraction)
     - 7d49941
     - GDS
     - +11.1
     - 0
     - +12.3
     - 4,297
     - 0
     -
     - `Release 2.1: tape-out base <16_release_2_1.rst>`_
   * - ``impu32-spare`` first whole sign-off run, clocks failed (2 pins); second, after the clock
       sink step, SIGNOFF PASS
     - 7d49941; ccf3306
     - sign-off
     - +20.5
     - 0
     - +12.1
     -
     - 0
     - 21,628
     - `Release 2.1: tape-out base <16_release_2_1.rst>`_
   * - first release run of 2.1: SIGNOFF PASS at ``impu``, ``impu-eco1`` and ``impu32``,
       ``impu32-spare`` stopped for memory; then ``impu32-spare`` alone, SIGNOFF PASS (30 checks, record compared)
     - 7bf4f02
     - sign-off, release bars
     - +20.5
     - 0
     - +12.1
     -
     - 0
     - 21,628
     - `Release 2.1: first release run <17_release_2_1_first_release_run.rst>`_
   * - release run of 2.1: SIGNOFF PASS at ``impu``, ``impu-eco1``, ``impu32`` and ``impu32-spare``,
       the 2.1 sign-off last and alone
     - de2cf12
     - sign-off, release bars
     - +20.5
     - 0
     - +12.1
     -
     - 0
     - 21,628
     - `Release 2.1: release run <18_release_2_1_release_run.rst>`_
   * - 2.2 layouts: outline sized afresh; pins moved (1,508); slew miss after the ECO rounds (383
       and 359 ps); with the released frame and slew rounds, clean
     - 4c993c3 to 4046795
     - GDS
     - +9.9
     - 0
     - +12.2
     - 0
     - 0
     - 16,527 (synthesis)
     - `Releases 1.2 and 2.2: port repairs <19_releases_1_2_and_2_2.rst>`_
   * - 1.2 layouts: one clock pin at 69 ps, then clean with the clock sink step
     - 4046795
     - GDS
     - +22.0
     - 0
     - +10.3
     - 0
     - 0
     - 14,429 (synthesis)
     - `Releases 1.2 and 2.2: port repairs <19_releases_1_2_and_2_2.rst>`_
   * - ``impu32-eco1`` whole sign-off run, 22 checks passed and none failed, stopped unfinished (DRC at 74 of 150 windows)
     - 02e1791
     - sign-off
     - +12.8
     - 0
     - +10.9
     -
     - 0
     - 
     - `Releases 1.2 and 2.2: port repairs <19_releases_1_2_and_2_2.rst>`_
   * - ``impu-eco2`` whole sign-off run of the first layout, electrical failed (one port without
       a buffer), stopped after 21 checks; the layout with the port buffered, partial run
     - 4046795; 78fc799
     - sign-off
     - +37.7
     - 0
     - +7.7
     -
     -
     -
     - `Releases 1.2 and 2.2: port repairs <19_releases_1_2_and_2_2.rst>`_
   * - whole sign-off runs: SIGNOFF PASS at ``impu32-eco1`` and at ``impu-eco2`` (29 checks each,
       recorded)
     - ccce2dc
     - sign-off
     - +12.8 / +37.7
     - 0
     - +10.9 / +7.7
     -
     - 0 beyond stock
     - 21,347 / 19,375 (final)
     - `Releases 1.2 and 2.2: port repairs <19_releases_1_2_and_2_2.rst>`_

``signoff.csv`` holds the figures of the sixth sign-off run, written by ``signoff run --record``,
those of the ECO of release 1.1 under the name ``impu-eco1``, those of the first whole run of
``impu32``, those of the second whole run of ``impu32-spare``, and those of the whole runs of
``impu32-eco1`` and ``impu-eco2`` that signed off releases 2.2 and 1.2. The cell area of the
``impu32`` sign-off row and of that last row is the sign-off command's, after the tree and every
repair.

CI (``.ci/run``, ``make ci NUM_THREADS=8``) took 993 s on commit 7392eba, as its landing record
gave it, and 20 min 55 s on commit 9183c6c from a fresh clone with an empty build folder and an
empty home folder, with the sixth sign-off run going on beside it. Its final DEF and netlists were
the same as those of the sixth run. With the release 1.1 steps added (sign-off's lock, design and
bench checks of ``impu-eco1``, the ECO stage to GDS, its landing check and both ECO equivalence
jobs), it passed in 1,933 s (32 min 13 s) on commit de5761a from a fresh clone with an empty home
folder, while a partial sign-off run and the start of the clean ``make signoff`` shared the machine.
For release 2.0 CI runs the function checks of ``impu``, ``impu-eco1`` and ``impu32`` side by side
with its flow part: the 32-lane flow to GDS with early sign-off, the project's 32-lane checks and
equivalence, then the 1.0 and 1.1 flows to their final layouts against the released hashes. It
passed in 32 min 38 s on commit 6dd3b1c from a fresh clone with an empty home folder and nothing
else on the machine. The sign-off command's bench check of ``impu32`` took 1,554 s of it, coverage
and mutants ended at 1,955 s. The flow part, 1.0 and 1.1 included, ended about 15 minutes after
the start. The
fresh build gave the same ``impu32`` final DEF as the whole sign-off run's layout (``d1864d17...``),
and 1.0 and 1.1 matched their released hashes. The 1.0 and 1.1 project checks beyond the hashes,
the hand-off views and every whole sign-off run are left to ``make signoff``. With the 32-lane
testbench patch, the 32-lane hand-off views, the 2.0 released hashes and eight jobs for the 32-lane
function part, CI passed in 1,197 s (19 min 57 s) on commit 37cfa6a from a fresh clone with an
empty home folder, beside the last half hour of the release run of 2.0. The flow part ended after
16 minutes and the 32-lane coverage check last. The rehearsal of commit ffed90f before it failed at
the 1.1 register compare (*Release 2.0: release run*, Not run). With the 2.1 flow to GDS and its
checks added (floorplan and spare checks, hand-off views, frame against 2.0, targets, landing, feed
points, scan shift, equivalence and released hashes), CI passed in 1,174 s (19 min 34 s) on commit
aaa3832 from a fresh clone with an empty home folder, beside the first whole sign-off run of
``impu32-spare``. Its 2.1 final DEF was that run's (``1bb4e91f...``), 14 minutes after the start,
and the flow part, 1.0 and 1.1 included, ended last. With the clock sink step of the 2.1 ECO
stage and the clock slew figure of the landing check, CI passed in 1,396 s (23 min 16 s) on commit
6eb70e4 from a fresh clone with an empty home folder, beside the second whole sign-off run of
``impu32-spare``; its 2.1 final DEF was that run's (``c3c6d928...``), 17 minutes after the start,
the 32-lane function part ended at 20.5 minutes and the flow part last. With the 2.1 final hashes in the
released list and the 2.1 sign-off last in ``make signoff``, CI passed in 1,645 s (27 min 25 s)
on commit e41aafc from a fresh clone with an empty home folder, with 2.1 on its released hashes. The CI run of commit de2cf12 failed at the 1.1 register compare, whose job left
points undecided in 20 runs of 20 (*Release 2.1: release run*, CI). With the compare's list proved
complete by a second job and its planted case added, CI passed in 1,640 s (27 min 20 s) on commit
8e6c346 from a fresh clone with an empty home folder, beside the last half hour of the 1.1 sign-off
of the release run. For releases 1.2 and 2.2 CI runs the function checks of ``impu-eco2`` and
``impu32-eco1`` with the 2.2 and 1.2 flows and their checks, and 2.0 and 1.0 as their frames. It
passed in 3,804 s (63 min) on commit eb847ff from a fresh clone with an empty home folder, beside
the two whole sign-off runs of 1.2 and 2.2, which held the machine at 25 to 42 GB and two to eight
busy cores. The fresh build gave the released hashes of 2.2, 2.0, 1.2 and 1.0. It was not repeated
alone, so its time without that load is not known; the commits after eb847ff change the 1.2 ECO
stage (the port buffer), the 1.2 hashes, the CI call's source step, and documents. With the second
bench patch of 1.2 and 2.2, CI passed in 3,066 s (51 min) on commit ca81a6f from a fresh clone with
an empty home folder, beside a partial sign-off run of ``impu-eco2`` at two jobs.
Its 32-lane function part caught 29 of 30 mutants and 19 of 20 control mutants with the new tests,
coverage was 98.8% of lines and 97.7% of branches, and the fresh build gave the released hashes of
2.2, 2.0, 1.2 and 1.0.

The layout pictures are ``impu_placed.png`` and ``impu_routed.png``, made by
``scripts/picture.tcl`` from the placed and final DEF of the sixth sign-off run's layout (commit
9183c6c). ``impu_units.png``, the picture of the README's Release 1.0 section, shows the same layout
with each cell shaded by its unit (``make picture``, ``scripts/picture_units.py``), and
``impu32_units.png``, the picture of the README's Release 2.0 section, shows the 32-lane layout of
commit 5740576 in the same way (``make RELEASE=2.0 picture``), and ``impu32_spare_units.png``, the
README's first picture, shows the released 2.1 layout (final DEF ``c3c6d928...``) with its spare
groups marked (``make RELEASE=2.1 picture``); drawn from that DEF, it is byte for byte the picture
first drawn from the layout before the clock sink step (``1bb4e91f...``). Only registers and SRAMs keep their unit in
their names, so the script gives every other cell the unit of the registers that it connects to,
nearest first. That assigned 106,229 of the 109,515 cells, and the rest are clock tree buffers and a
few repair buffers on nets with many loads. The picture shows that the placer filled most of the
western lane channel with the delivery's descriptor queues, since at 8 lanes the region check needs
far less of it than planned.
