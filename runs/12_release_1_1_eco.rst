Release 1.1: the address type ECO
==================================

Release 1.1 blocks memory requests whose AT field is not 00 (fault ``ADDRESS_TYPE``, code 9), and
it is made as an ECO on the final database of release 1.0. The 1.0 sources and scripts are
unchanged, so ``make`` still rebuilds the released layout, and ``make RELEASE=1.1 final`` builds the
ECO in ``build/impu_eco1`` from the patches in ``eco/``. These figures come from that stage at
commit cf1b192, whose layout the later commits keep, and from the whole sign-off run of the ECO on
it (``signoff run signoff/impu_eco1.toml -j 4 --record``, started at commit b425095).

Cones
-----

The patched RTL folds the new fault into the lookup's ``unsupported`` bit together with its access
bits (*IMPU specification*, Release 1.1: address type), so no flop is added. Synthesis of the patched
copy gave 85,286 cells against the release's 83,595, because a changed text draws the cells anew.
The register compare of the two synthesized netlists (registers paired by name) listed two
registers in about 5 s:

.. list-table::
   :header-rows: 1

   * - register
     - new fan-in cone
     - cone inputs
   * - ``u_ingress.lookup_unsupported``
     - 16 cells (AND, OA211, AO21, inverters)
     - header register bits 10, 11 and 24 to 31
   * - ``u_stream_lookup.context_fault[3]``
     - 5 cells (OA211 and four inverters); 1.0 held this bit at 0
     - ``check_enabled`` and the issued request's ``unsupported``, ``read`` and ``write``

The ECO stage copied the 21 cells into the released final database under the prefix ``eco1_``,
moved the two data pins to the new cones, and swept three cells that then drove nothing: the tie
cell of ``context_fault[3]`` and the OR3 and inverter of the old ``lookup_unsupported`` cone. It
took the fill out of a 2 um window around each new cell's place (885 filler and decap cells),
legalized the new cells with every released cell locked (each landed within 0.47 um of its place),
routed 35 nets again and filled the gaps. Sign-off counted 21 cells added, 3 removed, 0 resized,
0 moved and 44 nets rerouted.

::

  released layout: setup 9.1 ps, hold 12.1 ps, setup TNS 0.0 ps
  filler and decap cells taken out: 885
  nets routed again: 35
  after the change: setup 9.1 ps, hold 12.1 ps, setup TNS 0.0 ps
  after the change, paths through the new cells: setup 406.4 ps, hold 52.6 ps
  released cells moved: 0

The paths through the new cells have 406 ps of setup and 53 ps of hold slack, well above the
release's 10 ps margins, so the stage's repair step did not run.

.. image:: impu_eco1_ingress.png
   :width: 240
   :alt: the cone of lookup_unsupported near the west edge, its new cells with lines to the header
         register bits on the edge and to the register that it feeds

The picture shows the ingress cone: released cells in grey, the fill in light grey, the new cells
and their connections in orange, and the registers at the cone's ends in blue. It was drawn by
``scripts/picture_eco.py`` from the ECO's final DEF (second of the areas that it writes).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (sixth run, 9183c6c)
     - ECO (whole run, layout of cf1b192)
   * - setup, func SS
     - +8.984 ps, ``rx_data[422]`` to ``u_ingress.data[422]``
     - +5.957 ps, the same path
   * - hold, FF
     - +5.660 ps
     - +5.659 ps
   * - IR drop, VDD / VSS
     - 2.34% / 2.02%
     - 2.34% / 2.02%
   * - power on the workload
     - 147.94 mW
     - 147.95 mW
   * - DRC beyond stock, LVS
     - 0, pass
     - 0, pass (140 of the 696 windows)
   * - mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95% (the same survivors 19 and 109)
   * - cells added / moved
     -
     - 21 (goal at most 42) / 0 (goal 0)

The worst setup path is the 1.0 one, and its data path and capture clock are identical in both
reports (arrival 1.2537 ns from the external delay on, required 1.2627 ns). The difference lies in
the clock pin that sign-off takes as the reference of the rx input budget: ``u_delivery.tx_data[305]``
at 393.0 ps in 1.0, and ``u_delivery.u_posted_queue.g_entry[5].stored[37]`` at 396.1 ps in the ECO.
The clock tree is unchanged (``[frozen]`` clock_tree, 0 changes), so the 3 ps come from the choice
of that register and not from the tree. The slack stays positive, and we left it there.

What failed on the way
----------------------

* The first ``[frozen]`` table excepted ``FILLER_*``. Its placement item leaves fill out by itself,
  so that exception matched nothing and failed, while the three swept cells failed placement. The
  table now lists those three with the reason.
* The first version of the repair step ran whenever the block's worst setup slack was under the
  10 ps margin. The released layout itself has +9.1 ps on an rx port path, so it repaired that
  path with the released cells held, added 20 hold buffers and took the wires of 473 nets off
  without gaining anything. The step now repairs only when a path through the new cells misses a
  margin, and that branch has not run on this ECO. A scratch copy with the hold margin raised to
  60 ps took it: repair added 69 buffers and moved 13 released cells by itself, although they were
  held, so since commit 1fb6cb3 the stage stops with an error whenever a released cell has moved.
  Repair of an ECO whose new paths miss a margin is therefore still open; on this ECO the branch
  is not taken and the final DEF stayed the same.
* The whole run above failed ``equiv`` only: with the patched synthesis as ``files.synth``, 496 of
  28,974 registers were undecided (``u_delivery.ecc_corrected`` and others), and 494 when the
  patched text was synthesized with its operators built as in the released run (see *Tools*, Release
  1.1). Both netlists are built apart from the one that the layout came from. ``files.synth`` is now the released synthesis with
  the ECO's edits (``scripts/eco_netlist.py``, 83,614 cells), and ``equiv`` then passed in 49 s.
* The job that proves the 1.0 final netlist against the patched RTL with registers free ended with
  no answer twice (exit 2, after 1,255 s and 538 s). ``equivalence-released`` pairs the 1.0 final
  netlist with the ECO's by register name instead, and fails in 5 s at exactly the two registers of
  the compare. With one of the two removed from the compare's list, the target failed as it should
  ("the released netlist differs at other points than the changed registers").
* With the two new tests as runs of their own the bench had 14 runs, and the design check allows
  12. They follow the faults test in one run.

The project's checks passed on the ECO layout: the target check, the landing check and GDS layers,
the 210 feed points, the scan shift through all 32 chains (28,974 flops) with both broken-chain
cases failing, the four-state reset run with its unreset case failing, the hand-off views and their
read-back, ``equivalence`` (the ECO's final netlist against the patched RTL with x free, proved) and
``equivalence-released``. The bench on the patched RTL passed every run at 8, 16 and 32 lanes, the
random-start runs and the stray-beat case.

Release run
-----------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--release`` ran once from a fresh clone of commit a148dc1,
with an empty build folder and an empty home folder, and exited 0 after 9,701 s (162 minutes). It
rebuilt the 1.0 layout with the same final DEF (``fb886866...``), final netlist and synthesized
netlist as release 1.0, ran the project's checks and the hand-off views, and the whole 1.0 sign-off
with the release bars. It then copied and patched the sources, built the ECO with the same final
DEF as above (``714d3165...``), ran the project's checks on it with ``equivalence-released``, and the
whole ECO sign-off with the release bars. The ECO's sign-off took 88 minutes of the total, longer
than its first run (its ``crossings`` check alone took 45 minutes against 6).

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS impu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  equivalence: proved
  equivalence-released: the 1.0 final netlist differs from release 1.1 at exactly these registers:
  u_ingress.lookup_unsupported$_DFF_P_
  u_stream_lookup.context_fault[3]$_DFF_P_
  PASS  frozen       6 of 6 items passed, 214 s
  PASS  gatesim      24 of 24 items passed, 4454 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS impu-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff exit 0 after 9701 s

The ECO's figures equal those of its whole run above: setup +5.957 ps, hold +5.659 ps, IR drop
2.34% and 2.02% at 147.95 mW, 21 cells added, 3 removed, 0 moved, 44 nets rerouted, mutants 96.7%
and 95% with the survivors 19 and 109, DRC clean beyond stock on 140 of the 696 windows. Its gate
simulation ran every bench run on the ECO's final netlist from four start states, the combined
``faults,address_type,address_type_queue`` run among them, so finding E1 is covered on the ECO
netlist too.

