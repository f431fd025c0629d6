Release 2.0: first whole sign-off run
=====================================

The first whole sign-off run of ``impu32`` (``signoff run signoff/impu32.toml -j 4 --record``) took
the layout of the second pass (RTL of commit 5740576, feed points of commit 5202654) in both modes.
It ended SIGNOFF PASS with 28 checks passed, in 105 min, and wrote the level's figures to
``signoff.csv``. The pending list had the locked single row ``*`` then. Nothing failed under it, so it
is narrowed to nothing.

::

  PASS  slack        36 of 36 items passed, 3958 s
  PASS  ir           2 of 2 items passed, 4069 s
  PASS  drc          3 of 3 items passed, 6091 s
  PASS  mutants      2 of 2 items passed, 6296 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: bench_rate_pct=100 bench_request_rate_pct=100 bench_payload_bits_per_cycle=512 bench_cycles=5251 bench_latency_cycles=10 synth_cells=97474 die_area_um2=72734 ...
  SIGNOFF PASS impu32: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing
------

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, func SS
     - +25.1 ps
     - ``u_region6`` ``rd_out[212]`` to ``g_group[6].entries[3][3]`` (table read and correction)
   * - setup, func TT / FF
     - +128.0 / +166.4 ps
     - ``rx_data`` ports to the ingress data register
   * - hold, func SS / TT / FF
     - +30.4 / +18.2 / +9.4 ps
     - scan shift paths, and ``rx_data[228]`` at FF
   * - setup, shift SS
     - +785.6 ps
     - ``cfg_rst_n`` to its synchronizer
   * - hold, shift FF
     - +9.8 ps
     - ``rx_data[228]``
   * - port skew, ``core_clk`` / ``cfg_clk`` at SS
     - 18.3 ps (at most 47.6) / 5.9 ps (at most 95.2)
     -
   * - clock slew at the registers, TT
     - 32.0 ps (at most 60)
     -

The worst setup path is one of the eight 256-bit table reads with its SEC-DED correction, which the
plan named as a path to watch. The rx port paths, the other one, have 128 ps at the typical corner
and are not the worst at the slow one.

Power and IR drop
-----------------

The power run is the workload run at 32 lanes, one 64-byte posted write a cycle, in func mode at
the typical corner (4,999 ns of activity).

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.0, sixth run (8 lanes, 256-byte writes)
     - ``impu32``, first run
   * - SRAMs (Liberty power and the limit file's estimates)
     - 89.7
     - 89.8
   * - sequential
     - 30.1
     - 31.0
   * - combinational
     - 15.7
     - 15.5
   * - clock network
     - 12.4
     - 13.5
   * - total
     - 147.9
     - 149.8
   * - of it leakage
     - 2.8
     - 2.9

The SRAM figures are the Liberty power and the limit file's estimates, so they and the drop are
estimates. The logic draws 1.8 mW more than at 8 lanes, mostly in the clock network. The
static drop is 2.80% on VDD (19.6 mV, at a clock buffer at (243.1, 7.3) um in the south-east
corner) and 2.24% on VSS (15.6 mV, at the fault log SRAM). Release 1.0 read 2.34% and 2.02%. The die
is 6.5 um wider, so the east strip reaches 26 um past the last bump column against 20 um at 8
lanes, and the corner's VDD comes from the bump at (220, 60) um. The grid's widths were set again
from this run and kept: both rails meet 3%, the east-edge VDD bundle already stands inside the die,
and wider M6 or M7 straps would take tracks from the 576-bit east-west path. The margin on VDD is
0.2 points (1.4 mV), which the closure of the level must watch.

Other checks
------------

DRC found nothing beyond the stock markers (266,757 in 13 rules that stock blocks break too), with
the deck's 258 rules on 150 of the die's 750 windows as the command draws them, so the other windows
were not checked by the deck. The kit has no LVS deck, and the LVS check traced the GDS's metal and
vias to the cells' pins (pass). The router left no violation. Coverage is 98.8% of lines and 97.9% of
branches. The mutant check caught 28 of 30 (93.3%) and 19 of 20 control mutants (95%). Two of the
survivors are those of release 1.0 (the bank 0 read priority, and the ingress beat count's hold
path, which only a broken rx protocol reaches). The third is new at 32 lanes: a syndrome constant of
one data position inverted in the decoder of group 7, which the locked testbench does not reach,
because its error injection covers few bit positions of that table. ``make secded`` (commit 417b26b)
now covers it with a unit bench of the encoder and decoder at every code size, which passes on the
RTL and fails on a decoder with that kind of fault (68 wrong decodes). The sign-off's figure is
unchanged by it, since the mutant check runs the testbench alone. The equivalence check proved
31,313 registers and 3,499 macro inputs, and gate simulation passed all 12 runs on the synthesized
and final netlists from four start states each.

Project checks
--------------

The project's own checks passed on the same layout: ``make RELEASE=2.0 check targets landing
bump-sources scan-shift reset-xcheck bench-random-start bench-protocol-bad lane-count
latency-phases equivalence equivalence-planted``. Their failing cases failed as they must: the
moved ``rx_active`` pin, the routed figures with violations, the GDS with an M8 strap, two broken
scan chains, the unreset ``cfg_bvalid``, the stray beat, the 8-lane netlist and bench logs of
release 1.0, the slot-phase listing without the late phase, and the planted gate (caught in frame
17).

What comes next
---------------

The outline of ``impu32`` (246.24 x 295.38 um, 72,734 um2) joins its limits at the RTL freeze. The
release run of 2.0 is then one clean ``make signoff`` with the release bars, which rebuilds 1.0 and
1.1 against their released hashes first.
