Full-rate workload and the sixth sign-off run
=============================================

The sixth whole run (``signoff run signoff/impu.toml -j 4 --record``, 55 minutes) took the layout of
commit 9183c6c and passed:

::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        4 of 4 items passed
  PASS  mutants      ...  all 96.667 % (29 of 30), control 95 % (19 of 20)
  SIGNOFF PASS impu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Four things changed since the fifth run, each found by a run and fixed at its cause.

Workload at the full data rate
------------------------------

The workload run sent 64-byte posted writes, so at 8 lanes the buffer saw one beat in four and the
checks of findings R1 and R2 ran only at 32 lanes. With posted writes of ``32/LANES`` beats (256 bytes
at 8 lanes) at one request every ``32/LANES`` cycles, every phase loads the buffer at one beat a
cycle, and the checks run at every lane count (commit b140101). The run then failed R1 at 8 lanes:

::

  phase 2: 240 TLPs and 888 beats in 896 cycles, 507 bits a cycle, completions up to 477 cycles
  ERROR [cycle 4525] R1: a lone completion waited 477 cycles

A bank gave its read slot to the egress engine's class whenever that class wanted a beat. With
multi-beat writes the engine is busy in every read slot, so a lone completion's beat was never read
and later posted writes passed it. At 16 lanes the wait was 104 cycles, and at 32 lanes, where
one-beat writes never keep the engine busy, 13. Since commit 39f8a06 a bank reads for the engine's
class only while the TLP in progress has an unread beat in that bank, and otherwise for the oldest
head. The bank model follows the new rule with writes of up to four beats and proves an 11-cycle
bound, and a variant with the old rule fails it (``make model``, commit 3f7cfaa).

.. list-table:: Workload run, RTL after 39f8a06 (``make bench`` and ``make bench-lanes``)
   :header-rows: 1

   * - lanes
     - rate
     - payload, three phases (bits a cycle)
     - longest lone-completion wait
     - latency
   * - 8
     - 100%
     - 512, 512, 512
     - 14 cycles
     - 13 cycles
   * - 16
     - 100%
     - 512, 512, 512
     - 17 cycles
     - 11 cycles
   * - 32
     - 100%
     - 512, 512, 512
     - 13 cycles
     - 10 cycles

The payload goal (at least 507 bits a cycle) is met, and its row left the pending list.

Power and IR drop at full rate
------------------------------

The power workload is the workload run, so the activity rose with it. A partial run
(``--only slack,power,ir,electrical,goals``) on a layout of the RTL of 39f8a06 read 147.3 mW (139.0 mW
in the fifth run) and a VDD drop of 2.74%, with its worst at a clock buffer at (214.6, 10.0) um in the
south-east corner. VSS read 2.05%, and 8 to 10 mV in that corner against 19 mV of VDD. That corner holds
the egress data path, and its own bump is VSS, so VDD reaches it from bumps 40 um away. The last bump
column's +20 um VDD bundle fell past the die edge, which left the east strip with three VDD wires
against six VSS wires.

The drop solver that sign-off runs was rerun on the same currents with each upper layer's resistance
halved in turn, to see where the drop lies, and then on a layout with that bundle moved inside the
die, 3 um west of its VSS bundle (commit 750cd28):

.. list-table:: VDD drop on the currents of the partial run
   :header-rows: 1

   * - grid
     - drop
   * - as built
     - 2.74%
   * - M5 at half resistance
     - 2.51%
   * - M6 at half resistance
     - 2.30%
   * - M7 at half resistance
     - 2.00%
   * - east-edge VDD bundle
     - 2.34%

The sixth run read 2.34% on VDD (16.4 mV, at a clock buffer at (225.2, 7.8) um) and 2.02% on VSS, at
147.9 mW.

Equivalence with x free
-----------------------

The equivalence job took the reference's x as a don't-care, because the delivery read three-entry
class arrays with a two-bit index and the region check read its entries and SRAMs by wider sums. With
x free it ended with no answer after 1,206 s. Since commit 3a3f9fd every such read has a defined value
for every index (a fourth entry repeats the completion class), at a cost of 158 cells in synthesis.
The job now runs with x free and proves the final netlist in about 15 s. A copy of the netlist with
the AND2 before ``u_delivery.tx_hdr_abort`` changed to OR2 ends with exit 1 and a counterexample at
``tx_hdr_abort`` in frame 17 (``make equivalence-planted``). The class index check is gone.

Setup after the rebuild, and the ECO margins
---------------------------------------------

The first rebuild with the defined-index RTL left the ECO at +0.2 ps of setup, since it had no setup
margin, and the final stage's extraction then read -0.29 ps at one lane verdict flop
(``u_region_check.g_lane[3].u_lane.deny``), which the landing check failed. The fifth run had kept only
+2.0 ps of hold at FF, because sign-off's extraction reads hold a few ps worse than the flow's. The
ECO now repairs setup and hold to 10 ps margins of its own (commits 95428c6 and 56a97f7). The flow then
read +9.1 ps of setup and +12.1 ps of hold, and sign-off +9.0 ps and +5.7 ps. Sign-off read this
layout's hold 6.4 ps worse than the flow, more than the 3 ps seen before, so the 10 ps margin is not
generous.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth run (1f5ed8b)
     - sixth run (9183c6c)
   * - setup slack, func SS / TT / FF (ps)
     - +30.7 / +112.4 / +157.1
     - +9.0 / +98.5 / +150.2
   * - hold slack, func SS / TT / FF (ps)
     - +23.1 / +12.9 / +2.0
     - +28.9 / +18.8 / +5.7
   * - setup slack, shift SS (ps)
     - +882.8
     - +772.9
   * - worst setup path at SS
     - lane verdict
     - ``rx_data[422]`` to its pin register (port budget)
   * - clock skew, port skew, clock-pin slew (ps)
     - 62.6, 21.3, 25.9
     - 46.3, 23.7, 49.2
   * - mean clock arrival at SS, core_clk / cfg_clk (ps)
     - 407.9 / 414.1
     - 367.5 / 371.6
   * - IR drop, VDD / VSS
     - 1.91% / 1.79%
     - 2.34% / 2.02%
   * - power (mW), of it macros
     - 139.0, 87.1
     - 147.9, 89.7
   * - payload, rate, latency
     - 128 bits a cycle, 100%, 13 cycles
     - 512 bits a cycle, 100%, 13 cycles
   * - synthesis cells, placed cells, cell area
     - 83,435, 110,991, 19,151 um2
     - 83,595, 109,495, 18,992 um2
   * - DRC beyond stock, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - mutants, all / control
     - 100% / 95%
     - 96.7% / 95%

Rebuild from a clean checkout
-----------------------------

CI's command (``.ci/run``, which runs ``make ci NUM_THREADS=8``) ran from a fresh clone of 9183c6c
with an empty build folder and an empty home folder, in 20 min 55 s, while the sixth run went on
beside it. Its final DEF, final netlist and synthesized netlist have the same SHA-256 as those that the
sixth run judged, and its GDS differs only in the date records (the rest of the stream hashes equal).
So a rebuild at a fixed thread count reproduces the layout exactly, and the ECO's margin guards the
figures against sign-off's extraction, not against a different layout.

Left open or unchecked
----------------------

* Two mutants survive. Mutant 109 (the ingress beat counter's hold path) differs from the RTL only
  on a data transfer with no TLP in progress, which the rx protocol monitor keeps out of every run
  (*IMPU specification*, Verification). Mutant 19 takes the engine's priority away in bank 0 alone, and
  the bench passes with it at 512 bits a cycle and lone completions within 13 cycles. Without the
  priority in both banks the workload run fails R1 (a wait of 34 cycles). A search with a temporary
  backlog-and-drain phase found no legal case that a stated limit separates. Only random mixes with
  AtomicOps drained up to 15 cycles later on the mutant (about 1%), and no rate is set for mixed
  traffic. The argument stands in *IMPU specification*, Verification. It is reasoning backed by that
  search, not a proof, and no test kills the mutant.
* The bank model covers four-beat writes only. Mixed write sizes at one beat a cycle with late
  verdicts can let a posted write pass a lone completion in edited copies of the model, which no
  requirement rates and no run covers.
* DRC ran on 140 of the die's 696 windows, as sign-off draws them.
