Third sign-off run
==================

The third whole run (``signoff run signoff/impu.toml -j 6 --record``, 52 minutes) took the layout of
commit b901dc9, with M7 pairs every 10 um. It wrote ``runs/signoff.csv``, the figures that later
runs are held to. 25 checks passed. The IR drop and the payload goal stand open as listed, and one
slack item failed:

::

  FAIL  slack  hold/shift/TT: -0.002106 ns, cfg_wdata[22] to u_config.wdata_in[22]; 24 of 61479 endpoints miss
               hold/shift/FF: -0.013887 ns, cfg_wdata[10] to u_config.wdata_in[10]; 68 of 61479 endpoints miss
  OPEN  ir     drop/VDD: 25.604 % (at most 3), 179 mV at clkbuf_leaf_200_core_clk (105.732, 4.59)
               drop/VSS: 26.304 % (at most 3), 184 mV at clkbuf_leaf_200_core_clk (105.732, 4.32)
  OPEN  goals  bench_payload_bits_per_cycle: 128 (at least 507)
  SIGNOFF FAIL impu (not signed off): 25 passed; failed: slack; open: ir, goals

.. list-table::
   :header-rows: 1

   * - figure
     - second run (28fa136)
     - third run (b901dc9)
   * - setup slack, func SS / TT / FF (ps)
     - +30.7 / +113.0 / +156.7
     - +35.3 / +121.3 / +165.3
   * - hold slack, func SS / TT / FF (ps)
     - +23.3 / +14.8 / +9.4
     - +19.0 / +10.7 / +4.5
   * - hold slack, shift SS / TT / FF (ps)
     - +23.3 / +14.8 / +4.6
     - +9.9 / -2.1 / -13.9
   * - clock skew, port skew, clock-pin slew
     - 51.9 ps, 18.0 ps, 22.5 ps
     - 51.2 ps, 32.2 ps, 24.9 ps
   * - mean clock arrival at SS, core_clk / cfg_clk (ps)
     - 430.4 / 425.9
     - 432.1 / 462.3
   * - IR drop, VDD / VSS
     - 30.5% / 31.6%
     - 25.6% / 26.3%
   * - DRC beyond stock, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - power (mW), of it macros
     - 137.5, 87.0
     - 137.8, 87.0
   * - cells placed, cell area, utilization
     - 109,846, 19,066 um2, 65.5%
     - 107,983, 18,960 um2, 65.3%

The shift-mode hold misses are at the ``cfg_`` input registers. Shift mode times every port against
the mean arrival of both trees, and once routed the ``cfg_clk`` tree arrived 30 ps after the
``core_clk`` tree at SS, although the tree stage had balanced the two within 4 ps on its
placement estimate. The functional repair times those inputs against the ``cfg_clk`` tree's own
mean and did not see the difference. The tree stage now repairs the ``cfg_`` inputs' hold with
20 ps of guard (commit 5ad6ea9). On a trial build the flow's own shift-mode report at FF reads
+3.5 ps worst, against -16.9 ps on this run's layout by the same script. No sign-off run has been
made on that layout yet.
