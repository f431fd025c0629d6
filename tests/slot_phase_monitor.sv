// Slot phase and latency of every TLP, beside the unchanged testbench
`timescale 1ns/1ps

module slot_phase_monitor;

  typedef struct {
    int           start;
    logic [127:0] header;
    string        kind;
    bit           checked;
    int           beats;
    string        phase;
  } arrival_t;

  arrival_t waiting [$];
  int       cycle;
  int       file;
  string    path;

  initial begin
    if (!$value$plusargs("slot_phases=%s", path)) $fatal(1, "slot phases: no +slot_phases=PATH");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "slot phases: cannot write %s", path);
    $fdisplay(file, "# cycle kind checked beats phase outcome latency");
  end

  function automatic string kind_of();
    if (impu_tb.dut.u_ingress.memory_write) return "write";
    if (impu_tb.dut.u_ingress.memory_read) return "read";
    if (impu_tb.dut.u_ingress.atomic) return "atomic";
    if (impu_tb.dut.u_ingress.completion) return "completion";
    if (impu_tb.dut.u_ingress.message) return "message";
    return "other";
  endfunction

  function automatic void report(arrival_t tlp, string outcome, string latency);
    $fdisplay(file, "%0d %s %s %0d %s %s %s", tlp.start, tlp.kind, tlp.checked ? "yes" : "no", tlp.beats,
              tlp.phase, outcome, latency);
  endfunction

  // Sampled on the falling edge, so every register holds its value of the cycle.
  always @(negedge impu_tb.dut.core_clk) begin
    cycle++;

    // Cycle 0 has the header in the rx header register. From a write slot the
    // first beat is written into the bank in cycle 2 (early), from a read slot
    // in cycle 3 (late).
    if (impu_tb.dut.u_ingress.header_in) begin
      arrival_t tlp;
      tlp.start = cycle;
      tlp.header = impu_tb.dut.u_ingress.header;
      tlp.kind = kind_of();
      tlp.checked = !impu_tb.dut.u_ingress.completion;
      tlp.beats = impu_tb.dut.u_ingress.header_beats;
      tlp.phase = impu_tb.dut.u_delivery.read_phase ? "late" : "early";
      waiting.push_back(tlp);
    end

    // A header with data leaves with its first beat, so the header marks the
    // first beat of every TLP. Headers leave unchanged, and the oldest match
    // is taken because a run may repeat a header.
    if (impu_tb.dut.tx_hdr_valid) begin
      int found [$];
      found = waiting.find_first_index(tlp) with (tlp.header == impu_tb.dut.tx_hdr);
      if (found.size() == 0) begin
        $fdisplay(file, "unmatched %0d %h", cycle, impu_tb.dut.tx_hdr);
      end else begin
        report(waiting[found[0]], impu_tb.dut.tx_hdr_abort ? "aborted" : "sent",
               $sformatf("%0d", cycle - waiting[found[0]].start));
        waiting.delete(found[0]);
      end
    end
  end

  // TLPs that never reached the tx pins
  final begin
    foreach (waiting[i]) report(waiting[i], "missing", "-");
    $fclose(file);
  end

endmodule
