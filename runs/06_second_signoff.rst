Second sign-off run
===================

The second whole run of the sign-off command (``signoff run signoff/impu.toml -j 6``, 48 minutes)
took the layout of commit 28fa136 with the configuration of commit d3fbe97. Every check but two
passed: the static IR drop fails, and ``record`` errs because ``runs/signoff.csv`` had not been
written yet. The payload goal stands open as listed.

::

  FAIL  ir     drop/VDD: 30.543 % (at most 3), 214 mV at u_delivery.u_check0.u_ram (204.64, 21.168)
               drop/VSS: 31.586 % (at most 3), 221 mV at clkbuf_leaf_477_core_clk (105.948, 4.32)
  OPEN  goals  bench_payload_bits_per_cycle: 128 (at least 507)
  ERROR record runs/signoff.csv has no row for impu
  SIGNOFF FAIL impu (not signed off): 26 passed; failed: ir, record; open: goals

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF (ps)
     - +30.7 / +113.0 / +156.7
   * - hold slack, func SS / TT / FF (ps)
     - +23.3 / +14.8 / +9.4
   * - setup slack, shift SS (ps)
     - +882.9
   * - hold slack, shift SS / TT / FF (ps)
     - +23.3 / +14.8 / +4.6
   * - clock skew, port skew, clock-pin slew
     - 51.9 ps, 18.0 ps, 22.5 ps
   * - mean clock arrival at SS, core_clk / cfg_clk (ps)
     - 430.4 / 425.9
   * - DRC markers beyond a stock block's, stock markers
     - 0, 74,095 (on 140 of 696 windows)
   * - router violations, LVS, antennas
     - 0, pass, no rules in the kit
   * - power at the workload (mW)
     - 137.5, of which macros 87.0, clock 11.7
   * - IR drop, VDD / VSS
     - 30.5% / 31.6%
   * - coverage, lines / branches
     - 98.8% / 97.9%
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20
   * - cells placed, cell area, utilization
     - 109,846, 19,066 um2, 65.5%

The drop map (worst drop in mV in each 40 um tile, VDD, south row at the bottom) shows where the
grid fails:

::

     25   26    0   30   29   25
     24   27   27   32   27   25
     28   27   32   35   31   25
     26   29   75   63   62   43
     28   27  104  144   94   47
     33   37  125  113  112   80
     36   37  172  206  160  153
     30   41  192  182  181  214

The ingress strip and the north row drop 25 to 40 mV, already over the 21 mV limit, and the buffer
row 100 to 220 mV. With an M7 pair only every 20 um, two of the three row channels and some bank
columns had no pair over them, so their cells and SRAMs reached M7 only through up to 170 um of
0.12 um M5 straps. The macros' power, 87 mW, is the sign-off command's sum of the SRAMs' Liberty
power (about 60 mW) and the limit file's estimates (27.2 mW), and it is concentrated in the buffer
row. The next step is a denser M7 mesh (a pair every 10 um, so that every channel and bank column
is crossed) and wider M6 and M7 straps, sized from the next IR run.
