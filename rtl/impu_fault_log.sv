// Fault log. Up to three records a cycle (lookup, refused commit, egress) enter
// a four-entry queue, and the queue head leaves every cycle. It is protected by
// SEC-DED(64,57) and written into the 128-record SRAM, or dropped and counted as
// lost when the log is full. Reads of the oldest record take the cycles in
// which the queue is empty and answer three cycles after they are issued.
module impu_fault_log (
  input  logic        clk,
  input  logic        reset,
  input  logic        lookup_record_valid,
  input  logic [56:0] lookup_record,
  input  logic        commit_record_valid,
  input  logic [56:0] commit_record,
  input  logic        egress_record_valid,
  input  logic [56:0] egress_record,
  input  logic        log_read_request,
  input  logic        log_pop,
  output logic        log_read_done,
  output logic        log_head_valid,
  output logic [56:0] log_head,
  output logic [7:0]  log_count,
  output logic [15:0] log_lost_count,
  input  logic        log_lost_clear,
  output logic        log_written,
  output logic        log_lost,
  input  logic [4:0]  inject_target,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  inject_bit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        inject_double,
  input  logic        inject_armed,
  output logic        inject_done,
  output logic        ecc_corrected,
  output logic        ecc_uncorrectable
);
  import impu_pkg::*;

  // arriving records, lookup first
  logic [2:0]       arrival_valid;
  logic [2:0][56:0] arrival_record;

  assign arrival_valid = {egress_record_valid, commit_record_valid, lookup_record_valid};
  assign arrival_record = {egress_record, commit_record, lookup_record};

  // record queue
  logic [3:0][56:0] queue_record;
  logic [1:0]       queue_head;
  logic [2:0]       queue_count;
  logic             queue_pop;
  logic [2:0]       queue_free;
  logic [1:0]       queue_tail;

  // The head leaves in every cycle in which the queue holds a record, so its
  // entry is free for an arrival in the same cycle.
  assign queue_pop = queue_count != 3'd0;
  assign queue_free = queue_pop ? 3'd5 - queue_count : 3'd4;
  assign queue_tail = queue_head + queue_count[1:0];

  // arrival ranks and slots
  logic [2:0][1:0] arrival_rank;
  logic [2:0]      arrival_accept;
  logic [2:0][1:0] arrival_slot;
  logic [1:0]      accept_count;
  logic [1:0]      arrival_count;
  logic [1:0]      entry_lost;

  assign arrival_rank[0] = 2'd0;
  assign arrival_rank[1] = {1'b0, arrival_valid[0]};
  assign arrival_rank[2] = 2'(arrival_valid[0]) + 2'(arrival_valid[1]);

  for (genvar r = 0; r < 3; r++) begin : g_arrival
    assign arrival_accept[r] = arrival_valid[r] && (3'(arrival_rank[r]) < queue_free);
    assign arrival_slot[r] = queue_tail + arrival_rank[r];
  end

  assign arrival_count = 2'(arrival_valid[0]) + 2'(arrival_valid[1]) + 2'(arrival_valid[2]);
  assign accept_count = 2'(arrival_accept[0]) + 2'(arrival_accept[1]) + 2'(arrival_accept[2]);
  assign entry_lost = arrival_count - accept_count;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int r = 0; r < 3; r++) begin
        if (arrival_accept[r] && arrival_slot[r] == 2'(slot)) begin
          queue_record[slot] <= arrival_record[r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_count <= queue_count - 3'(queue_pop) + 3'(accept_count);
    end
  end

  // head to the log or lost
  logic       log_full;
  logic       head_write;
  logic       head_drop;
  logic       read_busy;
  logic       read_issue;
  logic       read_has_record;
  logic       read_remove;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;

  assign log_full = log_count[7];
  assign head_write = queue_pop && !log_full;
  assign head_drop = queue_pop && log_full;
  assign read_issue = !queue_pop && log_read_request && !read_busy;
  assign read_has_record = log_count != 8'd0;
  assign read_remove = read_issue && log_pop && read_has_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      log_count <= '0;
    end else begin
      if (head_write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_remove) begin
        read_pointer <= read_pointer + 7'd1;
      end
      log_count <= log_count + 8'(head_write) - 8'(read_remove);
    end
  end

  // encode and inject
  logic [6:0]  head_check;
  logic [63:0] head_word;
  logic        inject_used;
  logic        inject_now;
  logic [5:0]  inject_first;
  logic [5:0]  inject_second;
  logic [63:0] inject_mask;

  impu_secded_encode #(
    .DATA_BITS (57),
    .CHECK_BITS(7)
  ) u_encode (
    .data (queue_record[queue_head]),
    .check(head_check)
  );

  assign head_word = {head_check, queue_record[queue_head]};

  // Armed stays high for a cycle or two after inject_done, so a used
  // injection is remembered here until the configuration drops it.
  assign inject_now = head_write && inject_armed && !inject_used && inject_target == INJECT_LOG;
  assign inject_first = inject_bit[5:0];
  assign inject_second = inject_first + 6'd1;

  always_comb begin
    inject_mask = '0;
    if (inject_now) begin
      inject_mask[inject_first] = 1'b1;
      if (inject_double) begin
        inject_mask[inject_second] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_used <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_used <= inject_armed && (inject_used || inject_now);
      inject_done <= inject_now;
    end
  end

  // SRAM access registers
  logic        sram_enable;
  logic        sram_write;
  logic [6:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= head_write || (read_issue && read_has_record);
      sram_write <= head_write;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= head_write ? write_pointer : read_pointer;
    sram_write_data <= head_word ^ inject_mask;
  end

  impu_sram_128x64 u_log (
    .clk       (clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(sram_write_data),
    .read_data (sram_read_data)
  );

  // read pipeline
  logic [1:0]  read_stage;
  logic [1:0]  read_stage_valid;
  logic [56:0] read_corrected;
  logic        read_single;
  logic        read_double;

  impu_secded_decode #(
    .DATA_BITS (57),
    .CHECK_BITS(7)
  ) u_decode (
    .data        (sram_read_data[56:0]),
    .check       (sram_read_data[63:57]),
    .corrected   (read_corrected),
    .single_error(read_single),
    .double_error(read_double)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_busy <= 1'b0;
      read_stage <= '0;
      read_stage_valid <= '0;
      log_read_done <= 1'b0;
      log_head_valid <= 1'b0;
      log_head <= '0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      // Busy covers the done cycle, because the request is dropped only after it.
      if (read_issue) begin
        read_busy <= 1'b1;
      end else if (log_read_done) begin
        read_busy <= 1'b0;
      end
      read_stage <= {read_stage[0], read_issue};
      read_stage_valid <= {read_stage_valid[0], read_issue && read_has_record};
      log_read_done <= read_stage[1];
      if (read_stage[1]) begin
        log_head_valid <= read_stage_valid[1];
        log_head <= read_stage_valid[1] ? read_corrected : '0;
      end
      ecc_corrected <= read_stage_valid[1] && read_single;
      ecc_uncorrectable <= read_stage_valid[1] && read_double;
    end
  end

  // written and lost
  logic [1:0] lost_increment;
  logic [16:0] lost_sum;

  assign lost_sum = {1'b0, log_lost_count} + 17'(lost_increment);

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_increment <= '0;
      log_lost_count <= '0;
      log_written <= 1'b0;
      log_lost <= 1'b0;
    end else begin
      lost_increment <= entry_lost + 2'(head_drop);
      log_written <= head_write;
      log_lost <= (entry_lost != 2'd0) || head_drop;
      if (log_lost_clear) begin
        log_lost_count <= '0;
      end else if (lost_sum[16]) begin
        log_lost_count <= '1;
      end else begin
        log_lost_count <= lost_sum[15:0];
      end
    end
  end

endmodule
