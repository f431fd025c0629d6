First synthesis and the lane count
==================================

The specification sets ``LANES`` to the supported value whose first synthesis count lies nearest
the 78,000-instance estimate. We synthesized the complete RTL at each supported value with the
project's synthesis script at the slow corner (``LANES`` given to the script, everything else as
in ``make synth``).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - cell area (um2)
     - flops
     - distance from 78,000
   * - 8
     - 83,435
     - 14,486
     - 28,974
     - 5,435
   * - 16
     - 88,316
     - 15,193
     - 29,582
     - 10,316
   * - 32
     - 96,972
     - 16,477
     - 30,847
     - 18,972

The counts come from the RTL of commit 86c8f20. An earlier count on the delivery before its timing
rework (commit eb411b3) gave 80,884, 85,722 and 94,410 and the same choice. ``LANES`` is 8 from
commit 78a28f5.

The lanes are a small part of the block. Most of the flops sit in the descriptor queues (80
entries with their headers), the lookup queue (64 entries) and the buffer's bank queues and
prefetch registers, which do not scale with the lanes, so 8 lanes take 14% off the count rather
than the 45% first estimated.

At 8 lanes a lookup takes four cycles, so the block takes one request every four cycles. The
bench's workload, 64-byte posted writes, then carries 128 payload bits a cycle, while the
specification's limit file asks for 507. That goal assumes 32 lanes. It stands open in
``signoff/pending`` with this reason, because the requirements accept 8 lanes and ask the bench
for the rate that the built lane count gives, which it meets (100% of one request every four
cycles).
