Hold buffers on the scan paths
==============================

The first clock tree (commit 86c8f20 and the flow of that time) repaired setup to +9.5 ps but
took 20,394 hold buffers and stopped at the repair's buffer limit (RSZ-0508). The global route of
that layout overflowed 221 gcell edges, most of them in the row channels between the bank columns.

The buffers were counted by what they drive: 12,178 ended on scan inputs, 6,134 drove other hold
buffers, 1,032 ended on SRAM write data and 762 on functional D pins. Before the repair the fast
corner showed 4,952 scan inputs missing hold by 2.9 ps on average (worst -21.5 ps). A typical one
ran between two flops on different leaf nets, whose branches diverge high in the tree, so the
derate on the diverging branches and the 8 ps uncertainty outweigh the flop's 31 ps clock to
output:

::

  u_config.stage_base[47] (leaf 1) -> u_config.stage_base[107]/SI (leaf 25)
    arrival 178.01, required 169.40 after 8.00 uncertainty and -11.31 reconvergence credit

Three changes went into commit 4f14aa0, each measured on the same placement:

.. list-table::
   :header-rows: 1

   * - change
     - hold buffers
   * - hold margin 10 ps (before)
     - 20,394
   * - hold margin 4 ps
     - 18,014
   * - the kit's delay cells allowed for hold repair
     - 16,022
   * - chains reordered after the tree, one leaf net after another
     - 7,473

The reorder keeps each chain's flops, its ends and the order in which its clusters first appear,
and runs through all flops of one leaf net before the next, so almost every shift path stays
inside one leaf cluster. The scan inputs that still need a cell are those at cluster boundaries.
The last run (commit c9393c2) inserted 8,585 hold cells in all.
