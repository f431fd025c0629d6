IR drop
=======

The static drop is the one check that the layout fails. The second sign-off run read 30.5% on VDD
and 31.6% on VSS against 3%, with 137 mW at the workload (87 mW of it in the SRAMs, which the
sign-off command counts as their Liberty power plus the limit file's estimates).

The first cause was found in the drop map: with an M7 pair every 20 um, the first and third row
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

Closing the 3% limit needs both: M5 straps at a closer pitch or wider over the cells, and over the
banks a full M6 mesh with wider straps, which competes with the east-west data on M6 and was thinned
there for routing. That work is open; the item stands in ``signoff/pending``.
