Fourth and fifth sign-off runs
==============================

Both runs are whole (``signoff run signoff/impu.toml -j 6 --record``) and both are on the second
power grid, one mesh over the cells and the SRAMs with M7 bundles under the bumps (see
the run record *IR drop*). The fourth took the layout of commit 137a462 and the fifth that of
commit 1f5ed8b, whose only layout change is the ECO stage of commit 6acc431.

The fourth run met the IR limit on both rails and shift-mode hold at the ``cfg_`` inputs, and
failed hold by half a picosecond at one SRAM input, in both modes at FF:

::

  FAIL  slack  hold/func/FF: -0.000489 ns, u_region_check.write_word[48]$_DFF_P_/QN to
               u_region_check.u_region4.u_ram/wd_in[48]; 1 of 61479 endpoints miss
  FAIL  ir     pending/*: nothing fails under the pending row impu:ir: remove the row
  SIGNOFF FAIL impu (not signed off): 25 passed; failed: ir, slack; open: goals

The flow's own extraction read that endpoint at +2.2 ps, so the ECO stage, which then ran only on
negative slack, had left the routed database alone. It now starts a round below the flow's hold
margin of 4 ps. On the same routed database that round added 1,428 cells and rerouted 2,526 nets,
with no router violation, and the flow then read hold at +6.1 ps and setup at +18.9 ps. The pending
rows of the IR drop and the shift-mode hold came off the list.

The fifth run ended open, with only the payload goal failing, which the pending list names as a
limit that misstates the requirements (it assumes 32 lanes):

::

  PASS  slack  36 of 36 items passed
  PASS  ir     2 of 2 items passed
  OPEN  goals  bench_payload_bits_per_cycle: 128 (at least 507)
  SIGNOFF OPEN impu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
               rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - third run (b901dc9)
     - fourth run (137a462)
     - fifth run (1f5ed8b)
   * - setup slack, func SS / TT / FF (ps)
     - +35.3 / +121.3 / +165.3
     - +29.5 / +113.8 / +157.0
     - +30.7 / +112.4 / +157.1
   * - hold slack, func SS / TT / FF (ps)
     - +19.0 / +10.7 / +4.5
     - +14.9 / +9.2 / -0.5
     - +23.1 / +12.9 / +2.0
   * - setup slack, shift SS (ps)
     - +879.8
     - +882.8
     - +882.8
   * - hold slack, shift SS / TT / FF (ps)
     - +9.9 / -2.1 / -13.9
     - +14.9 / +9.2 / -0.5
     - +23.1 / +12.9 / +2.0
   * - clock skew, port skew, clock-pin slew (ps)
     - 51.2, 32.2, 24.9
     - 62.6, 21.3, 26.0
     - 62.6, 21.3, 25.9
   * - mean clock arrival at SS, core_clk / cfg_clk (ps)
     - 432.1 / 462.3
     - 407.9 / 414.1
     - 407.9 / 414.1
   * - IR drop, VDD / VSS
     - 25.6% / 26.3%
     - 1.90% / 1.79%
     - 1.91% / 1.79%
   * - DRC beyond stock, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - power (mW), of it macros
     - 137.8, 87.0
     - 138.9, 87.1
     - 139.0, 87.1
   * - cells placed, cell area, utilization
     - 107,983, 18,960 um2, 65.3%
     - 109,600, 19,047 um2, 65.4%
     - 110,991, 19,151 um2, 65.6%
   * - mutants, all / control
     - 100% / 95%
     - 100% / 95%
     - 100% / 95%

The worst hold path of the fifth run is still at an SRAM data input, by 2.0 ps at FF in both modes.
Sign-off's extraction reads such paths about 3 ps worse than the flow's, which the ECO's margin
covers with 1 ps to spare. The shift-mode hold at the ``cfg_`` inputs, 13.9 ps short in the third
run, is met since the tree stage's guard of commit 5ad6ea9. The SLVT share rose to 6.7% of
instances with the ECO's cells (at most 28%, ``make targets``).

Not judged by these runs: the mutant survivor 109 (the ingress beat counter's hold path) still
survives, and no test or proof shows it unreachable. DRC ran on 140 of the die's 696 windows, as
sign-off draws them.
