Clean rebuild and release run
=============================

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` ran once from a fresh clone of commit b4a8620,
with an empty build folder and an empty home folder. It rebuilt every stage from synthesis to GDS,
ran the project's checks and the hand-off views with their read-back check, and then the whole
sign-off with the release bars (``signoff run signoff/impu.toml -j 4 --release``). It took 66 minutes,
8 of them for the rebuild and the project's checks and 55 for sign-off.

::

  equivalence: proved
  equivalence-planted: caught, exit 1, ...
  handoff-check: PASS
  PASS  record       19 of 19 items passed
  SIGNOFF PASS impu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is the one that the sixth run judged (*Full-rate workload and the sixth sign-off run*).
Commit b4a8620 differs from 9183c6c only in documents, and the rebuild gave the same SHA-256 for the
final DEF (``fb886866...``), the final netlist and the synthesized netlist. The GDS differs only in
its 225 date records, and the rest of its stream hashes equal. Every recorded figure of the release
run equals the sixth run's, so the record check passed with nothing moved:

.. list-table::
   :header-rows: 1

   * - figure
     - sixth run (``--record``, 9183c6c)
     - clean ``make signoff`` (``--release``, b4a8620)
   * - setup slack, func SS
     - +8.984 ps
     - +8.984 ps
   * - hold slack, FF
     - +5.660 ps
     - +5.660 ps
   * - IR drop, VDD / VSS
     - 2.34% / 2.02%
     - 2.34% / 2.02%
   * - power
     - 147.94 mW
     - 147.94 mW
   * - payload, rate, latency
     - 512 bits a cycle, 100%, 13 cycles
     - 512 bits a cycle, 100%, 13 cycles
   * - cells at synthesis, cell area, wire length
     - 83,595, 18,992 um2, 1.3666 m
     - 83,595, 18,992 um2, 1.3666 m
   * - mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95%
   * - checks passed
     - 28 (record not compared)
     - 29 (record compared)

Nothing was fixed between the two runs. The same two mutants survive in both, for the reasons given
in *IMPU specification*, Verification.
