Release 2.1: release run
========================

This record covers the release run of the four levels in the arrangement that the first release
run called for (*Release 2.1: first release run*): ``make signoff NUM_THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone of commit de2cf12, with an empty build folder and an
empty home folder, the whole sign-off run of ``impu32-spare`` coming last and alone. It ended
SIGNOFF PASS with the release bars at all four levels, so release 2.1 is commit de2cf12, tag
``v2.1``.

The run
-------

``make signoff`` exited 0 after 20,450 s (341 minutes). Its steps, from the times of the
files that it wrote:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - four layouts, one after another at 8 threads
     - 0 to 16 min
     - final DEFs ``fb886866...`` (1.0), ``714d3165...`` (1.1), ``d1864d17...`` (2.0),
       ``c3c6d928...`` (2.1), each on its released hash; the 1.1 register compare took its list
       at the second attempt of the job of that commit
   * - chain one: 1.0 checks and sign-off, then 1.1
     - 16 to 221 min
     - ``SIGNOFF PASS impu``, 29 checks, sign-off 06:20 to 07:41 (81 min); ``SIGNOFF PASS
       impu-eco1``, 30 checks, sign-off 07:48 to 09:37 (109 min); every project check
       passed
   * - chain two: 2.0 checks and sign-off, then the 2.1 checks
     - 16 to 155 min
     - ``SIGNOFF PASS impu32``, 29 checks, sign-off 06:18 to 08:24 (126 min); the 2.1 released
       hashes, floorplan check, spare report, frame against 2.0 and every ``impu32`` check passed,
       each failing case as it must
   * - the 2.1 sign-off, alone
     - 221 to 341 min
     - ``SIGNOFF PASS impu32-spare``, 30 checks, record 20 of 20 compared, sign-off 09:37 to
       11:37 (119 min)

::

  released-hashes: release 1.0 rebuilds as released, and a drifted copy fails
  released-hashes: release 2.0 rebuilds as released, and a drifted copy fails
  released-hashes: release 1.1 rebuilds as released, and a drifted copy fails
  released-hashes: release 2.1 rebuilds as released, and a drifted copy fails
  SIGNOFF PASS impu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS impu32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS impu-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS impu32-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff exit 0 after 20450 s

Each sign-off of chains one and two took longer than in the first release run (1.0: 81 against 69
minutes; 2.0: 126 against 114; 1.1: 109 against 95). The cause was not measured; in this run a CI
rehearsal (below) shared the machine with the 1.1 sign-off from 08:59 to 09:26. Memory, sampled
every 15 s, peaked at 43.6 GB of 47 at 07:55, while the 1.1 sign-off ran beside that of 2.0 (its
largest processes at 12.8 and 9.5 GB); in the first release run the same pair had stayed under 40
GB. From 08:16 a 16 GB swap file stood as a guard, as in the release run of 2.0; it showed 0 MB in use at each of the three readings taken, the last at the end of the run, and was removed then. The lone 2.1 sign-off peaked at 27.9 GB.

Figures
-------

Every figure of each level's report equals that of the same level in the first release run and,
for 2.1, in the lone 2.1 sign-off after it (*Release 2.1: first release run*), the times of the
steps aside (94, 99, 97 and 102 figures compared, none different). So the README's table holds: ``impu`` setup +8.984 ps and hold +5.660 ps, IR
drop 2.34% at 147.94 mW; ``impu-eco1`` setup +5.957 ps and hold +5.659 ps at 147.95 mW; ``impu32``
setup +25.143 ps and hold +9.439 ps, scan shift +785.6 and +9.8 ps, port skew 22.6 ps, IR drop
2.80% at 149.80 mW; ``impu32-spare`` setup +20.502 ps and hold +12.068 ps, scan shift +656.8 and
+12.1 ps, port skew 14.2 ps, IR drop 2.68% at 149.67 mW, and 0 changes of pins, pin order and
outline against 2.0's final DEF; mutants 29 of 30 and 19 of 20 at each level; DRC 0 beyond stock
on the windows that each run reached (140 of 696 for 1.0 and 1.1, 150 of 750 for 2.0 and 2.1), LVS
pass.

Time
----

The run took 341 minutes, over the four and a half hours planned. The layouts take 16
minutes, the two chains end after about 221 minutes, and the 2.1 sign-off then runs alone for
about two hours, because two 32-lane sign-offs side by side, or 2.1's beside 1.1's, can exceed the
machine's memory. Shorter arrangements that stay within memory were not tried: more jobs for the
lone 2.1 sign-off (it peaked at 28.8 GB with four in the first release run), or the 1.0 sign-off
beside 2.0's and then 1.1's beside 2.1's with a larger memory guard.

CI
--

The CI run of commit de2cf12 failed at the 1.1 register compare: its equivalence job left points
undecided in 20 runs of 20, which marked the list of changed registers as truncated. The job's
diagnosis of the points that it does not find different depends on the timing of its threads (one
thread left 13,777 undecided in each run, eight threads on a lightly loaded machine none). Commit
10a8d3a makes the compare take the points found different, each with its witness, as the list and
prove the list complete in a second job, the released synthesis with the listed cones against the
patched one, which only exit 0 with a checked certificate passes; a planted case with one register
left out must fail, and CI runs it (commit 8e6c346). The release run's clone is de2cf12, whose
compare took its list at the second attempt of the old job, and the 1.1 layout rebuilt on its
released hash there as with the new rule. A CI rehearsal of commit 8e6c346 from a fresh clone with
an empty home folder passed in 1,640 s beside the last part of the 1.1 sign-off: the compare
decided every point at its first attempt, proved the list complete, and the planted case failed as
it must.

Not run
-------

No whole release run of a commit after de2cf12: the later commits change the register compare's
rule, the CI call and documents, and the release run does not depend on them beyond the compare,
whose list and 1.1 layout are the same. No metal-only change on the spares (release 2.2).
