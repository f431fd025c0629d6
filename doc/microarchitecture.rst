IMPU microarchitecture
======================

The units of ``impu`` talk over the signals below, and each unit keeps the promises given for
them. The port lists are in ``rtl/impu.sv``. All signals are on ``core_clk`` unless they belong to
the AXI side of ``impu_config``, and every unit takes the synchronous, active-high ``reset`` of its
domain. A "pulse" is 1 for one cycle per event.

Core state
----------

``impu_config`` holds the core state machine. In reset ``core_active`` is 0. When the reset ends it
runs the table clear for 256 cycles, with ``clear_active`` 1 and ``clear_index`` counting 0 to 255,
and then sets ``core_active``. ``impu_stream_lookup`` writes a zero word (a valid codeword) to stream
entry ``clear_index``, and ``impu_region_check`` writes zero words to address ``clear_index[5:0]`` of
all eight region SRAMs. ``impu_ingress`` drives ``rx_active`` and ``impu_delivery`` drives
``tx_active``, each as a register of ``core_active`` cleared by reset. ``protection_enable`` is
``CTRL.enable``.

Ingress to lookup and delivery
------------------------------

The ingress registers the pins (cycle 0) and ignores transfers while ``core_active`` is 0. In cycle 1
it decodes the header and computes the first and last page and the range fault, and it encodes the
beat's eight (72,64) check bytes. Its outputs are registered.

* ``descriptor_*``: one pulse per TLP in arrival order, with class, header, beat count (0 to 64)
  and ``descriptor_checked`` (0 for completions). For a TLP with data the pulse is in the same cycle
  as its first ``beat_valid``.
* ``beat_*``: one pulse per beat, with class and the 576 stored bits (data 511:0, check 575:512,
  check byte *k* covering data bits 64*k*+63 to 64*k*). Beats of a class are in arrival order.
* ``lookup_*``: one pulse per checked TLP, in arrival order, with class, requester ID, page pair,
  access (``lookup_read``, ``lookup_write``, both for AtomicOps), ``lookup_range_fault`` and
  ``lookup_unsupported``.
* ``arrival_count[c]``: the TLPs of class *c* that have arrived, modulo 64. In the cycle of a
  descriptor pulse it counts the TLPs of the other classes that arrived before that one.
* ``free_header[c]`` (pulse) and ``free_beats[c]`` (count this cycle) from the delivery, which the
  ingress turns into credit pulses, one per class and channel per cycle, from per-class counters.

Lookup
------

``impu_stream_lookup`` queues lookups in arrival order (64 entries, the checked header credits) and
bypasses an empty queue. It issues one lookup every 32/``LANES`` cycles at most, and none while
``table_busy`` is 1. A lookup reads the stream entry, corrects it, compares the bus tag and leaves
as one ``context_*`` pulse with ``context_found``, ``context_id`` and the first fault that it has
found in this order: ``DISABLED``, ``UNSUPPORTED``, ``TABLE_ECC``, ``NO_CONTEXT``, ``RANGE``
(``context_faulted`` 1). Configuration accesses to the stream SRAM (``stream_*``) are served between
lookups, and a request is held until ``stream_done``, which carries the read fields for a read.

``impu_region_check`` reads the context's eight region words, corrects them, and registers them with
the request's page pair at the lanes. Each ``impu_region_lane`` tests one entry for containment,
overlap and permission, and the gather reduces the lanes to one ``verdict_*`` pulse per lookup, in
lookup order, with the class and pass. A fault of the stream step other than ``RANGE`` is final.
Otherwise a region word with an uncorrectable error gives ``TABLE_ECC``, and after it come
``RANGE``, ``PARTIAL``, ``PERMISSION`` and ``NO_REGION`` in that order. A blocked request gives one
``lookup_record_valid`` pulse.

Configuration accesses to the region SRAMs (``region_*``) raise ``table_busy``, wait until no lookup
is in flight, and then read one entry (``region_commit`` 0) or commit the staged entries of group
``region_index[4:2]`` under ``region_mask`` (``region_commit`` 1). A refused commit answers
``region_refused`` with ``region_done`` and gives one ``commit_record_valid`` pulse.

Delivery
--------

``impu_delivery`` keeps a descriptor FIFO per class (32 posted, 32 non-posted, 16 completion) and a
ring of beat slots per class in the buffer (posted 256 slots in rows 0 to 127, non-posted 64 in rows
128 to 159, completion 192 in rows 160 to 255). Slot *s* of a class lies in row base + *s*/2 and in
bank *s* mod 2. A verdict applies to the oldest descriptor of its class still waiting for one, and
unchecked descriptors pass at once. The egress, its prefetch and the ordering rules are in *IMPU
specification*, Buffer banks and class queues, and in Ordering. ``departure_count[c]`` counts the
TLPs of class *c*, modulo 64, at their pick when no beat is left to send or discard, and otherwise at
the egress engine's last beat, sent or discarded. The sync register compares it with the arrival
counts, and a departure comes 2 cycles before the TLP is at the ``tx_`` pins. A poisoned beat
gives one ``egress_record_valid`` pulse.

Fault log and configuration
---------------------------

Records are 57 bits: first page 27:0, type 31:28, requester ID 47:32, context 53:48, class 55:54,
write access 56. ``impu_fault_log`` queues up to four, writes one a cycle into its SRAM, and serves
``log_read_request`` (with ``log_pop``) in a cycle without a write, answering ``log_read_done`` with
the head. Each unit that owns SRAMs applies ``inject_*`` to the next write of its target and pulses
``inject_done``, and pulses ``ecc_corrected`` or ``ecc_uncorrectable`` for each word it reads with
such an error.
