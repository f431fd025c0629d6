Release 2.1: first release run
==============================

This record covers the first release run of the four levels, ``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 7bf4f02 with an empty build folder and an
empty home folder. Commit 7bf4f02 added the 2.1 final netlist and final DEF hashes to
``signoff/released.sha256``, from the layout that the second whole sign-off run of
``impu32-spare`` passed (*Release 2.1: tape-out base*) and that a CI rehearsal of commit 6eb70e4
had rebuilt from a fresh clone with the same hashes. The run did not end SIGNOFF PASS at all four
levels: the whole sign-off run of ``impu32-spare`` was stopped by the kernel for memory. So
release 2.1 has no release run yet, and there is no tag ``v2.1``.

The run
-------

The run exited 2 after 11,397 s (190 minutes). Its steps, from the times of the files it wrote:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - four layouts, one after another at 8 threads
     - 0 to 13 min
     - final DEFs ``fb886866...`` (1.0), ``714d3165...`` (1.1), ``d1864d17...`` (2.0),
       ``c3c6d928...`` (2.1), each on its released hash
   * - chain one: 1.0 checks and sign-off, then 1.1
     - 13 to 190 min
     - ``SIGNOFF PASS impu``, 29 checks, sign-off 4,112 s; ``SIGNOFF PASS impu-eco1``, 30 checks,
       sign-off 5,673 s; every project check passed
   * - chain two: 2.0 checks and sign-off
     - 13 to 133 min
     - ``SIGNOFF PASS impu32``, 29 checks, sign-off 6,858 s; every project check passed
   * - chain two: 2.1 checks
     - 133 to 140 min
     - released hashes (synthesis, final netlist and final DEF), floorplan check, spare report,
       frame against 2.0 and every ``impu32`` check passed, each failing case as it must
   * - chain two: 2.1 sign-off
     - 140 to 166 min
     - passed lock, size, placement, structure, grid, design, frozen, lvs, equiv and crossings;
       stopped at 166 minutes (``make[2]: *** [Makefile:477: signoff-level] Killed``)

::

  released-hashes: release 2.1 rebuilds as released, and a drifted copy fails
  SIGNOFF PASS impu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS impu32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS impu-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff exit 2 after 11397 s

The kernel's log names the process that it stopped: ``Out of memory: Killed process 5906
(python3) ... anon-rss:11355408kB``, the 2.1 sign-off's own process. Memory, sampled every 15 s,
reached 45.8 GB of the machine's 47 GB at that moment: the 2.1 sign-off had begun its timing audits
(its two largest processes at 11.1 and 9.9 GB) while the 1.1 sign-off ran its shift-mode audit at
the slow corner (8.6 GB) and its DRC windows. The machine has no swap. The release run of 2.0 had
peaked at 41.3 GB with a 16 GB swap file as a guard, which held under 1 MB and was removed
after that run; in this run
the two chains stayed under 40 GB while 2.0 ran beside 1.0 and 1.1. A 32-lane sign-off reached
29 GB alone, and the 1.1 sign-off 32 GB in the last hour of the 2.0 release run, when it ran alone,
so two sign-offs side by side can exceed the machine whenever their largest steps meet.

Figures of 1.0, 1.1 and 2.0
---------------------------

Each equals its release run's figure (*Release 2.0: release run*): ``impu`` setup +8.984 ps and
hold +5.660 ps, IR drop 2.34% at 147.94 mW; ``impu-eco1`` setup +5.957 ps and hold +5.659 ps at
147.95 mW; ``impu32`` setup +25.143 ps and hold +9.439 ps, scan shift +785.6 and +9.8 ps, port skew
22.6 ps, IR drop 2.80% at 149.80 mW; mutants 29 of 30 and 19 of 20 at each level; DRC 0 beyond
stock on the windows that each run reached, LVS pass.

The fix
-------

``make signoff`` now runs the whole sign-off of 2.1 last and alone (commit 792c967): chain two ends
with the project checks of 2.1, and once both chains have ended, ``make RELEASE=2.1 signoff-run``
runs the 2.1 sign-off by itself (log ``build/signoff_spare.log``). The two 32-lane sign-offs still
never overlap, and the pairs that remain side by side are those of the 2.0 release run (1.0, then
1.1, beside 2.0), which stayed under 41.3 GB in both runs. From this run's times, the whole release
run should take about 190 minutes for the chains and, from the step below, 118 minutes for the 2.1
sign-off alone: about 5.1 hours, against the 4.5 hours planned. The lone 2.1 sign-off peaked at
28.8 GB with four jobs, so more jobs may shorten it; that has not been tried. This arrangement has not been run as a whole
yet.

The 2.1 sign-off alone
----------------------

In the same clone, once the run had ended, ``make RELEASE=2.1 released-hashes`` and ``signoff run
signoff/impu32_spare.toml -j 4 --release`` ran alone with the empty home folder, as the new last
step of ``make signoff`` does. The hashes held, and the run ended SIGNOFF PASS with the release
bars after 7,067 s (118 minutes), the record check comparing 20 of 20 figures with the row of
``impu32-spare`` in ``signoff.csv``:

::

  released-hashes: release 2.1 rebuilds as released, and a drifted copy fails
  PASS  frozen       3 of 3 items passed, 284 s
  PASS  clocks       13 of 13 items passed, 5684 s
  PASS  drc          3 of 3 items passed, 6913 s
  PASS  mutants      2 of 2 items passed, 7044 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS impu32-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the second whole run (*Release 2.1: tape-out base*): setup +20.502 ps
at SS, hold +12.068 ps at FF, scan shift +656.8 and +12.1 ps, port skew 14.2 ps, insertion 391.7 ps
at SS, IR drop 2.68% VDD at 149.67 mW, rate and request rate 100, 512 bits a cycle, latency 10
cycles, mutants 29 of 30 and 19 of 20 (survivors 19 and 106), DRC 0 beyond stock on 150 of 750
windows, LVS pass, and 0 changes of pins, pin order and outline against 2.0's final DEF. Memory
peaked at 28.8 GB. This is one step of a release run, not a release run: the four levels were
not signed off by one ``make signoff``.

Not run
-------

The release run of the new arrangement, and so the tag ``v2.1``, in this run; the next release run,
from commit de2cf12, made both (*Release 2.1: release run*). No CI rehearsal of commits 7bf4f02
or 792c967 was made: they change the released list and the ``make signoff`` targets, which CI
checks (released hashes) or does not call.
