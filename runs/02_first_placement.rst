First placement
===============

The first placement of the full design (8 lanes, commit eb411b3) missed the 952 ps clock by far:
WNS -261 ps and TNS -24.9 ns over 585 endpoints at the slow corner, with ideal clocks and 5% OCV.
All but a handful were in ``u_delivery``.

::

  u_delivery.u_completion_queue.read_index[2] -> 16:1 descriptor read -> egress pick (about 20 levels)
    -> u_delivery.engine_fields[25]/D       slack -261.19
  -261 engine_fields   -259 stage_fields   -222 stage_header   -175 u_posted_queue.count
  -173 stage_beat      -78..-37 buffer SRAM addr_in

The egress pick read its candidates through the descriptor FIFOs' read multiplexers and then
decided the bank reads, the SRAM addresses and the stage registers in the same cycle. The delivery
was reworked (commit 86c8f20): each descriptor queue keeps a registered head with one-hot read
pointers, each bank's read is worked out for every class that may take it and selected late, read
rows are kept as absolute addresses, and the pick chooses among values prepared from the heads.
Behaviour, latency and rate were unchanged on the delivery's unit bench. Placed WNS went to -94 ps
(TNS -1.52 ns, 49 endpoints). What was left were port registers far from their pins and the egress
syndrome check.

The placement stage then got a setup repair after its design repair (commit 4f14aa0), which sizes
and buffers those paths. Placed WNS is +49 ps with no failing endpoint, within the -48 ps
allowed at placement. The same stage on the later floorplans gave +32 and +29 ps.

Lane channels after placement (cell density, commit c9393c2): 0.32 to 0.54 in the 40 um lane
channels, 0.52 to 0.60 in the 14 um row channels (``4_place_channels.rpt``).
