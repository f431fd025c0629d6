Release 2.0: release run
========================

Release 2.0 is the 32-lane level ``impu32`` with its outline in the limits, its own testbench patch,
its hand-off views and notes, built and signed off together with releases 1.0 and 1.1 in one run of
``make signoff``. This record covers that run, which ended SIGNOFF PASS at all three levels with the
release bars.

The run
-------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` ran once from a fresh clone of commit 0426e40,
with an empty build folder and an empty home folder, and exited 0 after 10,922 s (182 minutes). The three layouts were built first, one after another at 8 threads, in about 10 minutes,
and their final DEFs matched the released hashes: ``fb886866...`` (1.0), ``714d3165...`` (1.1) and
``d1864d17...`` (2.0). Then two chains ran side by side. One ran the 1.0 released-hash check, the
project's checks, the hand-off views and the whole 1.0 sign-off, then the same for release 1.1 with
``equivalence-released``. The other ran the same for ``impu32`` with its own checks (lane count,
slot phases, SEC-DED unit bench) and its whole sign-off. The serial order of release 1.1's run took
162 minutes for 1.0 and 1.1 alone, and the 32-lane sign-off 105 more, so the chains now share the
machine. Each sign-off ran with four jobs, and memory peaked at 41.3 GB of the machine's 47 GB
while both sign-offs ran (sampled every 15 s). A 16 GB swap file had been added as a guard, and it
held under 1 MB at the end.

::

  SIGNOFF PASS impu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  equivalence: proved
  released-hashes: release 2.0 rebuilds as released, and a drifted copy fails
  lane-count: PASS
  latency-phases: PASS
  handoff-check: PASS
  PASS  mutants      2 of 2 items passed, 6354 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS impu32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  equivalence-released: the 1.0 final netlist differs from release 1.1 at exactly these registers:
  u_ingress.lookup_unsupported$_DFF_P_
  u_stream_lookup.context_fault[3]$_DFF_P_
  PASS  frozen       6 of 6 items passed, 339 s
  PASS  gatesim      24 of 24 items passed, 4796 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS impu-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff exit 0 after 10922 s

The 2.0 chain ended after 110 minutes, and its sign-off alone took 106 minutes. The 1.0 sign-off
took 63 minutes beside it and the 1.1 sign-off 97 minutes after it, so the 1.0 and 1.1 chain set
the total. The 1.1 sign-off's ``crossings`` check took 4 minutes, against 45 in the release run of
1.1.

Against the first whole run
---------------------------

The layout is that of the first whole run (*Release 2.0: first whole sign-off run*), with the same
final DEF, so every layout and timing figure of ``impu32`` is the same. Only the mutant check moved, because the 32-lane testbench now has its own
patch (``eco/impu32/04_every_bit_position.patch``, *IMPU specification*, Verification).

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - release run
   * - setup, func SS / hold, FF
     - +25.1 / +9.4 ps
     - +25.1 / +9.4 ps
   * - scan shift, setup SS / hold FF
     - +785.6 / +9.8 ps
     - +785.6 / +9.8 ps
   * - port skew, clock skew, insertion at SS
     - 22.6, 38.2, 407.1 ps
     - 22.6, 38.2, 407.1 ps
   * - IR drop VDD / VSS, power
     - 2.80% / 2.24%, 149.8 mW
     - 2.80% / 2.24%, 149.8 mW
   * - rate, request rate, payload, latency
     - 100, 100, 512 bits a cycle, 10 cycles
     - 100, 100, 512 bits a cycle, 10 cycles
   * - outline (goal at most 72,800 um2)
     - 72,734 um2 (not yet a goal)
     - 72,734 um2, goal met
   * - coverage, lines / branches
     - 98.8% / 97.9%
     - 98.8% / 97.9%
   * - mutants, all / control
     - 28 of 30 (93.3%) / 19 of 20
     - 29 of 30 (96.7%) / 19 of 20
   * - DRC beyond stock, LVS
     - 0 on 150 of 750 windows, pass
     - 0 on 150 of 750 windows, pass
   * - checks passed
     - 28 (record not compared)
     - 29 with the release bars, the record compared on 20 figures

Mutant 5, the syndrome constant of group 7's decoder, is now caught by the sign-off's own mutant
check, in the faultlog run. The survivors are 19 (the delivery's engine priority in bank 0, as in
1.0) and 106 (the ingress beat count's hold path, 109 in 1.0), both with the reasons that *IMPU
specification*, Verification gives. The bench check notes that the twelve runs now take 70 s
together here (55 s in the bench run that tried the patch), over the 40 s at which gate simulation and mutants slow
down. Gate simulation took 5,426 s here against 5,011 s in the first run, beside the other chain.

Project checks
--------------

Every project check of the three levels passed in this run, each failing case as it must: for
``impu32`` the targets (61.79% of the outline, SLVT 7.2%), landing and GDS layers, 210 feed points,
scan shift through 32 chains, the four-state reset run, random-start, stray beat, lane count (the
8-lane netlist and bench logs fail it), slot phases, the SEC-DED unit bench, equivalence with x free
and its planted gate (frame 17), the released hashes, and the hand-off views read back (1,550 of
1,550 abstract pins, both modes within 0.5 ps at every corner, 1,548 pins and 3,086 arcs in each of
the six models, the moved pin failing). The 1.0 and 1.1 checks passed as in the release run of
1.1, and the 1.1 register compare decided every point at its first attempt. The figures of 1.0 and 1.1 equal those of that run: 1.0 setup
+8.984 ps and hold +5.660 ps, 1.1 setup +5.957 ps and hold +5.659 ps, IR drop 2.34% and 2.02% at
147.94 and 147.95 mW, the ECO's 21 cells added, 3 removed, 0 moved and 44 nets rerouted, mutants
29 of 30 and 19 of 20 at both.

Not run
-------

No CI rehearsal of commit 0426e40 itself was made before the run. One of commit ffed90f ran beside
the first 13 minutes of it and failed at the 1.1 register compare, whose equivalence job left points
undecided in that run, so its list of differences was marked as truncated. Commit 0426e40 repeats
that job until a run decides every point, and the compare then passed in the same clone at its third
attempt, and at its first in this run. Afterwards a CI rehearsal of commit 37cfa6a, which differs
from 0426e40 in the job count of the 32-lane function part of CI and in documents, passed in 1,197 s
from a fresh clone with an empty home folder, beside the last half hour of this run. Sign-off's DRC
ran its deck on 150 of the 750 windows of ``impu32`` and on 140 of the 696 windows of 1.0 and 1.1,
so the other windows were not checked by the deck.
