IR drop
=======

The static drop is the one check that the layout fails. The second sign-off run read 30.5% on VDD
and 31.6% on VSS against 3%, with 137 mW at the workload (87 mW of it in the SRAMs, which the
sign-off command counts as their Liberty power plus the limit file's estimates).

The first cause was found in the drop map. With an M7 pair every 20 um, the first and third row
channels and some bank columns had no pair above them, so their cells reached M7 only through up to
170 um of 0.12 um M5 straps. Pairs every 10 um (commit b901dc9) put a pair over every
channel and bank column. The same check on a trial build of that grid (``signoff run ... --only
ir`` on a copy of the configuration pointing at the trial build):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst place
   * - M7 pairs every 20 um (28fa136)
     - 30.5% (214 mV)
     - 31.6% (221 mV)
     - check bank 0, a clock buffer in the first row channel
   * - M7 pairs every 10 um (trial)
     - 25.6% (179 mV)
     - 26.3% (184 mV)
     - a clock buffer at the foot of the first row channel

The worst drop in each 20 um tile of the trial (VDD, mV, south row at the bottom) shows two
problems. The ingress strip and the north row still drop 25 to 40 mV, which did not move with the
M7 pairs, so the loss there lies below M6, in the 0.018 um M1 and M2 rails and the stacked vias up
to the M5 straps every 5.4 um. The buffer row drops 60 to 180 mV, where the banks' own grid has M6
only every 16.2 um and its M5 straps are 0.12 um wide under 87 mW of SRAM power.

::

   27   25   25   27   28   84    0   72   71   34   32   33
   28   27   25   26   34   95  105   83   82   45   43   38
   27   26   29   33   33  103    0   86   85   59   59   50
   31   30   32   35   36  111    0   93   93   70   65   51
   34   32   31   32   33  139    0  120  120   92  106   38
   34   32   30   36   38  159  144  142  141  110   61   53
   29   29   32   38   45  173    0  157  156  122  141   60
   16   24   32   40    0  179    0  163  163  126   65   65

The second grid
---------------

The tile map above pointed at the buffer row, and a study of candidate grids found the cause. We
rebuilt the grid under the routed cells of the third run's layout with each candidate, gave every
instance the power of the third run's workload (plus the limit file's SRAM estimates), fed each
rail at the bump points, and solved the drop with the same layer resistances that sign-off reads.
The study is a scratch script, not part of the flow. It read 25.4% for the grid in place, against
sign-off's 25.6%. Removing the banks' own grid alone took it to 5.8%. That grid stopped its M6 at
the bank halos, so the row channel between the first two bank columns (x 104 to 118 um) reached
M7 only beyond the banks' far ends, 170 um away. The worst cells of the third run sat in that channel.

The deck then set the remaining choices. It allows no M6 or M7 wire over 0.64 um and no M5 wire
over 0.48 um, so the wide straps that the first candidates tried are bundles of 0.544 um wires
instead. With a bump feeding one wire of such a bundle, 9.4 mA leaves through 0.74 ohm/um of M7 and
8.2 ohm V6 cuts, and the study read 3.5%. A bump's pad covers its rail's whole bundle, so it feeds
every wire of it along its centre line.

.. list-table::
   :header-rows: 1

   * - grid (study, VDD)
     - drop
   * - third run's grid, regenerated
     - 25.4%
   * - one mesh over cells and banks, same widths
     - 5.8%
   * - M5 0.312, M6 0.416, M7 single 0.544 pairs every 10 um
     - 4.6%
   * - same, five-wire bundles under the bumps and three-wire ones between, one feed point a bump
     - 3.5%
   * - same, each bump feeding the five wires of its bundle
     - 2.0%
   * - M5 0.408, M6 0.416 (committed)
     - 1.9%
   * - M5 0.408, M6 0.544
     - 1.8%

The committed grid (commit d9e112e) keeps M6 at 0.416 um, since M6 is the one horizontal layer
across the bank columns. Sign-off's own ``ir`` check on a trial build of it, at 139.4 mW:

::

  ir/VDD.log: Worstcase IR drop: 1.44e-02 V   Percentage drop  : 2.06 %
  ir/VSS.log: Worstcase IR drop: 1.20e-02 V   Percentage drop  : 1.72 %

The routing cost shows at global routing: 691 gcell edges now run into the 25% reserve (177
before), the tightest at the north mouth of the same row channel (112% of what detailed routing can
fill, 0.7% of the die over 100%). Detailed routing still ends with no violation. The study left VSS
out, because the regenerated grid lost the bottom row's VSS rail there, so VSS was first read by
sign-off.
