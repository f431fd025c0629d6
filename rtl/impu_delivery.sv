// Delivery holds every TLP until its verdict and the ordering rules let it
// leave. Beats of a class fill the class ring in arrival order, alternating
// between the two banks. Even cycles are write slots and odd cycles read slots,
// in which each bank reads one beat into a register of the beat's class. The
// egress picks the oldest class head that ordering and tx credits allow, takes
// beats from those registers or straight from the bank in the cycle after the
// read, and passes them through a stage register to the tx flops, where their
// check bytes are checked.
module impu_delivery
  import impu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  core_active,

  input  logic                  descriptor_valid,
  input  logic [1:0]            descriptor_class,
  input  logic [127:0]          descriptor_header,
  input  logic [6:0]            descriptor_beats,
  input  logic                  descriptor_checked,
  input  logic [7:0]            descriptor_sequence,
  input  logic                  beat_valid,
  input  logic [1:0]            beat_class,
  input  logic [575:0]          beat_data,

  input  logic                  verdict_valid,
  input  logic [1:0]            verdict_class,
  input  logic                  verdict_pass,

  output logic [2:0]            free_header,
  output logic [2:0][6:0]       free_beats,

  output logic                  tx_hdr_valid,
  output logic [127:0]          tx_hdr,
  output logic                  tx_hdr_abort,
  output logic                  tx_data_valid,
  output logic [511:0]          tx_data,
  output logic [63:0]           tx_data_ecc,
  output logic                  tx_data_poison,
  output logic                  tx_active,
  input  logic [2:0]            tx_hdr_credit,
  input  logic [2:0]            tx_data_credit,

  output logic                  egress_record_valid,
  output logic [56:0]           egress_record,

  output logic                  oldest_valid,
  output logic [7:0]            oldest_sequence,

  input  logic [4:0]            inject_target,
  input  logic [7:0]            inject_bit,
  input  logic                  inject_double,
  input  logic                  inject_armed,
  output logic                  inject_done,
  output logic                  ecc_corrected,
  output logic                  ecc_uncorrectable
);

  localparam int CLASSES = 3;
  localparam int BANKS = 2;
  localparam int BANK_QUEUE_DEPTH = 2;

  // ring geometry: first row, rows per bank and last slot of each class
  // A two-bit class index can hold 3, which no TLP carries but a register
  // without reset can power up with. Whatever such an index reads has a
  // fourth entry that repeats the completion entry, so that every index value
  // reads a defined value.
  localparam logic [3:0][7:0] RING_BASE = {8'd160, 8'd160, 8'd128, 8'd0};
  localparam logic [2:0][6:0] RING_LAST_ROW = {7'd95, 7'd31, 7'd127};
  localparam logic [3:0][7:0] RING_LAST_SLOT = {8'd191, 8'd191, 8'd63, 8'd255};

  // descriptor FIFOs
  logic [2:0]            head_valid;
  logic [2:0]            head_known;
  logic [2:0]            head_pass;
  logic [2:0][6:0]       head_beats;
  logic [2:0][7:0]       head_sequence;
  logic [2:0][127:0]     head_header;
  logic [2:0]            pick;

  impu_delivery_queue #(
    .DEPTH(32)
  ) u_posted_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (descriptor_valid && (descriptor_class == 2'(CLASS_POSTED))),
    .push_header  (descriptor_header),
    .push_beats   (descriptor_beats),
    .push_checked (descriptor_checked),
    .push_sequence(descriptor_sequence),
    .verdict_valid(verdict_valid && (verdict_class == 2'(CLASS_POSTED))),
    .verdict_pass (verdict_pass),
    .pop          (pick[CLASS_POSTED]),
    .head_valid   (head_valid[CLASS_POSTED]),
    .head_known   (head_known[CLASS_POSTED]),
    .head_pass    (head_pass[CLASS_POSTED]),
    .head_beats   (head_beats[CLASS_POSTED]),
    .head_sequence(head_sequence[CLASS_POSTED]),
    .head_header  (head_header[CLASS_POSTED])
  );

  impu_delivery_queue #(
    .DEPTH(32)
  ) u_nonposted_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (descriptor_valid && (descriptor_class == 2'(CLASS_NONPOSTED))),
    .push_header  (descriptor_header),
    .push_beats   (descriptor_beats),
    .push_checked (descriptor_checked),
    .push_sequence(descriptor_sequence),
    .verdict_valid(verdict_valid && (verdict_class == 2'(CLASS_NONPOSTED))),
    .verdict_pass (verdict_pass),
    .pop          (pick[CLASS_NONPOSTED]),
    .head_valid   (head_valid[CLASS_NONPOSTED]),
    .head_known   (head_known[CLASS_NONPOSTED]),
    .head_pass    (head_pass[CLASS_NONPOSTED]),
    .head_beats   (head_beats[CLASS_NONPOSTED]),
    .head_sequence(head_sequence[CLASS_NONPOSTED]),
    .head_header  (head_header[CLASS_NONPOSTED])
  );

  impu_delivery_queue #(
    .DEPTH(16)
  ) u_completion_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (descriptor_valid && (descriptor_class == 2'(CLASS_COMPLETION))),
    .push_header  (descriptor_header),
    .push_beats   (descriptor_beats),
    .push_checked (descriptor_checked),
    .push_sequence(descriptor_sequence),
    .verdict_valid(verdict_valid && (verdict_class == 2'(CLASS_COMPLETION))),
    .verdict_pass (verdict_pass),
    .pop          (pick[CLASS_COMPLETION]),
    .head_valid   (head_valid[CLASS_COMPLETION]),
    .head_known   (head_known[CLASS_COMPLETION]),
    .head_pass    (head_pass[CLASS_COMPLETION]),
    .head_beats   (head_beats[CLASS_COMPLETION]),
    .head_sequence(head_sequence[CLASS_COMPLETION]),
    .head_header  (head_header[CLASS_COMPLETION])
  );

  // slot phase: 0 write slot, 1 read slot
  logic read_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= !read_phase;
    end
  end

  // ring write positions
  logic [2:0][7:0] write_slot;
  logic [3:0][7:0] class_slot;
  logic [7:0]      beat_slot;
  logic [7:0]      beat_row;
  logic            beat_bank;

  assign class_slot = {write_slot[CLASS_COMPLETION], write_slot};
  assign beat_slot = class_slot[beat_class];
  assign beat_bank = beat_slot[0];
  assign beat_row = RING_BASE[beat_class] + {1'b0, beat_slot[7:1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= '0;
    end else if (beat_valid) begin
      if (beat_slot == RING_LAST_SLOT[beat_class]) begin
        write_slot[beat_class] <= 8'd0;
      end else begin
        write_slot[beat_class] <= beat_slot + 8'd1;
      end
    end
  end

  // bank queues and write slots
  logic [1:0]         queue_valid;
  logic [1:0][1:0]    queue_class;
  logic [1:0][7:0]    queue_row;
  logic [1:0][575:0]  queue_data;
  logic [1:0]         write_now;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_queue
    impu_delivery_bank_queue #(
      .DEPTH(BANK_QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .reset     (reset),
      .push      (beat_valid && (beat_bank == 1'(bank))),
      .push_class(beat_class),
      .push_row  (beat_row),
      .push_data (beat_data),
      .pop       (write_now[bank]),
      .head_valid(queue_valid[bank]),
      .head_class(queue_class[bank]),
      .head_row  (queue_row[bank]),
      .head_data (queue_data[bank])
    );

    assign write_now[bank] = !read_phase && queue_valid[bank];
  end

  // Stored beats per class and bank, and the next address to read. The
  // counts and addresses are updated from decisions that settle late in the
  // cycle, so each next value is prepared before that select.
  logic [2:0][1:0][7:0] stored;
  logic [2:0][1:0]      stored_nonzero;
  logic [2:0][1:0][7:0] read_address;
  logic [1:0]           read_now;
  logic [1:0][1:0]      read_class;
  logic [2:0][1:0]      taken;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_stored
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      localparam logic [7:0] FIRST = RING_BASE[class_index];
      localparam logic [7:0] LAST = RING_BASE[class_index] + {1'b0, RING_LAST_ROW[class_index]};

      logic       written;
      logic [7:0] stored_up;
      logic [7:0] stored_down;
      logic [7:0] address_after;

      assign written = write_now[bank] && (queue_class[bank] == 2'(class_index));
      assign stored_up = stored[class_index][bank] + 8'd1;
      assign stored_down = stored[class_index][bank] - 8'd1;
      assign address_after = (read_address[class_index][bank] == LAST)
                           ? FIRST
                           : read_address[class_index][bank] + 8'd1;

      always_ff @(posedge clk) begin
        if (reset) begin
          stored[class_index][bank] <= 8'd0;
          stored_nonzero[class_index][bank] <= 1'b0;
          read_address[class_index][bank] <= FIRST;
        end else begin
          if (written) begin
            stored[class_index][bank] <= stored_up;
            stored_nonzero[class_index][bank] <= 1'b1;
          end else if (taken[class_index][bank]) begin
            stored[class_index][bank] <= stored_down;
            stored_nonzero[class_index][bank] <= stored_down != 8'd0;
          end
          if (taken[class_index][bank]) begin
            read_address[class_index][bank] <= address_after;
          end
        end
      end
    end
  end

  // prefetch registers and the beat that lands from each bank
  logic [2:0][1:0]         prefetch_valid;
  logic [575:0]            prefetch_data [CLASSES][BANKS];
  logic [1:0]              landing_valid;
  logic [1:0][1:0]         landing_class;
  logic [1:0][575:0]       bank_data;
  logic [2:0][1:0]         landing;
  logic [2:0][1:0]         consume;
  logic [2:0]              send_bank;
  logic [3:0]              ready;
  logic [2:0][575:0]       class_beat;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class_beat
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign landing[class_index][bank] = landing_valid[bank]
                                       && (landing_class[bank] == 2'(class_index));
    end

    assign ready[class_index] = prefetch_valid[class_index][send_bank[class_index]]
                             || landing[class_index][send_bank[class_index]];

    // A beat in the register is older than one landing for the same bank,
    // which the read slot never issues while the register is full.
    always_comb begin
      if (prefetch_valid[class_index][send_bank[class_index]]) begin
        class_beat[class_index] = prefetch_data[class_index][send_bank[class_index]];
      end else begin
        class_beat[class_index] = bank_data[send_bank[class_index]];
      end
    end
  end

  assign ready[CLASSES] = ready[CLASS_COMPLETION];

  // arrival order of the class heads
  function automatic logic arrived_before(input logic [7:0] first, input logic [7:0] second);
    logic [7:0] distance;
    distance = second - first;
    return (distance != 8'd0) && !distance[7];
  endfunction

  logic posted_before_nonposted;
  logic posted_before_completion;
  logic nonposted_before_completion;

  assign posted_before_nonposted = arrived_before(head_sequence[CLASS_POSTED],
                                                  head_sequence[CLASS_NONPOSTED]);
  assign posted_before_completion = arrived_before(head_sequence[CLASS_POSTED],
                                                   head_sequence[CLASS_COMPLETION]);
  assign nonposted_before_completion = arrived_before(head_sequence[CLASS_NONPOSTED],
                                                      head_sequence[CLASS_COMPLETION]);

  // egress engine, sending or discarding the beats of the TLP in progress
  logic [6:0]  engine_left;
  logic [1:0]  engine_class;
  logic        engine_discard;
  logic [7:0]  engine_sequence;
  logic [44:0] engine_fields;
  logic        engine_busy;
  logic        engine_beat;

  assign engine_busy = engine_left != 7'd0;
  assign engine_beat = engine_busy && ready[engine_class];

  // In a read slot each bank reads for the class with a free register whose
  // beats are needed first. That is the engine's TLP while it still has unread
  // beats in that bank, and otherwise the oldest head. Round robin would read a completion's
  // beat long before its turn and cost the posted stream a slot that it never
  // gets back. Serving the engine's class beyond its TLP's own beats would
  // starve a completion queued behind a stream of multi-beat writes.
  logic [2:0][2:0] head_older;
  logic [1:0]      engine_needs;

  always_comb begin
    head_older = '0;
    head_older[CLASS_POSTED][CLASS_NONPOSTED] = posted_before_nonposted;
    head_older[CLASS_NONPOSTED][CLASS_POSTED] = !posted_before_nonposted;
    head_older[CLASS_POSTED][CLASS_COMPLETION] = posted_before_completion;
    head_older[CLASS_COMPLETION][CLASS_POSTED] = !posted_before_completion;
    head_older[CLASS_NONPOSTED][CLASS_COMPLETION] = nonposted_before_completion;
    head_older[CLASS_COMPLETION][CLASS_NONPOSTED] = !nonposted_before_completion;
  end

  // A full register may be read into when the egress takes its beat in the
  // same cycle, which is known only late. We decide the slot for each class
  // that might take from the bank, and for none, and select at the end.
  localparam int CHOICES = CLASSES + 1;

  // The engine's beats alternate between the banks from send_bank, and its
  // beat 0 is the next one sent. Nothing lands in a read slot, so a bank's
  // next unread beat is beat 0 or 1, or beat 2 or 3 when its register
  // already holds one.
  logic [3:0] class_send_bank;

  assign class_send_bank = {send_bank[CLASS_COMPLETION], send_bank};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_engine_needs
    logic [3:0] class_held;
    logic       first_bank;
    logic       held;
    logic [6:0] next_unread;

    assign class_held = {prefetch_valid[CLASS_COMPLETION][bank], prefetch_valid[CLASS_COMPLETION][bank],
                         prefetch_valid[CLASS_NONPOSTED][bank], prefetch_valid[CLASS_POSTED][bank]};
    assign first_bank = class_send_bank[engine_class] == 1'(bank);
    assign held = class_held[engine_class];
    assign next_unread = first_bank ? (held ? 7'd2 : 7'd0) : (held ? 7'd3 : 7'd1);
    assign engine_needs[bank] = engine_busy && (engine_left > next_unread);
  end

  logic [1:0][7:0] macro_address;
  logic [1:0]      macro_enable;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    logic [CHOICES-1:0]      choice;
    logic [CHOICES-1:0]      found;
    logic [CHOICES-1:0][1:0] chosen;
    logic [CHOICES-1:0][7:0] address;
    logic [CHOICES-1:0]      enable;
    logic [CHOICES-1:0][2:0] read_for;
    logic [3:0][7:0]         class_address;

    for (genvar class_index = 0; class_index < 4; class_index++) begin : g_address
      localparam int SOURCE = (class_index < CLASSES) ? class_index : CLASS_COMPLETION;

      assign class_address[class_index] = read_address[SOURCE][bank];
    end

    for (genvar taker = 0; taker < CHOICES; taker++) begin : g_choice
      logic [3:0] wanted;
      logic [2:0] oldest_wanted;

      for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_want
        assign wanted[class_index] = stored_nonzero[class_index][bank]
                                  && (!prefetch_valid[class_index][bank] || (taker == class_index));
      end

      for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_oldest
        logic [2:0] older_wanted;

        for (genvar other = 0; other < CLASSES; other++) begin : g_other
          if (other == class_index) begin : g_self
            assign older_wanted[other] = 1'b0;
          end else begin : g_pair
            assign older_wanted[other] = wanted[other] && head_older[other][class_index];
          end
        end

        assign oldest_wanted[class_index] = wanted[class_index] && (older_wanted == 3'd0);
      end

      assign wanted[CLASSES] = wanted[CLASS_COMPLETION];
      assign found[taker] = wanted[CLASSES-1:0] != 3'd0;
      assign chosen[taker] = (engine_needs[bank] && wanted[engine_class]) ? engine_class
                           : oldest_wanted[CLASS_POSTED] ? 2'(CLASS_POSTED)
                           : oldest_wanted[CLASS_NONPOSTED] ? 2'(CLASS_NONPOSTED)
                           : 2'(CLASS_COMPLETION);
      assign address[taker] = read_phase ? class_address[chosen[taker]] : queue_row[bank];
      assign enable[taker] = read_phase ? found[taker] : queue_valid[bank];

      for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_for
        assign read_for[taker][class_index] = read_phase && found[taker]
                                           && (chosen[taker] == 2'(class_index));
      end
    end

    assign choice[CLASSES-1:0] = {consume[2][bank], consume[1][bank], consume[0][bank]};
    assign choice[CLASSES] = choice[CLASSES-1:0] == 3'd0;

    always_comb begin
      read_class[bank] = 2'd0;
      macro_address[bank] = 8'd0;
      macro_enable[bank] = 1'b0;
      read_now[bank] = 1'b0;
      for (int taker = 0; taker < CHOICES; taker++) begin
        read_class[bank] = read_class[bank] | (chosen[taker] & {2{choice[taker]}});
        macro_address[bank] = macro_address[bank] | (address[taker] & {8{choice[taker]}});
        macro_enable[bank] = macro_enable[bank] | (enable[taker] && choice[taker]);
        read_now[bank] = read_now[bank] | (read_phase && found[taker] && choice[taker]);
      end
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        taken[class_index][bank] = 1'b0;
        for (int taker = 0; taker < CHOICES; taker++) begin
          taken[class_index][bank] = taken[class_index][bank]
                                  | (read_for[taker][class_index] && choice[taker]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        landing_valid[bank] <= 1'b0;
      end else begin
        landing_valid[bank] <= read_now[bank];
      end
    end

    always_ff @(posedge clk) begin
      landing_class[bank] <= read_class[bank];
    end
  end

  // The register is always empty when a beat lands, so the data is loaded on
  // every landing and only the valid flag depends on the late take.
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_prefetch
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      always_ff @(posedge clk) begin
        if (reset) begin
          prefetch_valid[class_index][bank] <= 1'b0;
        end else if (landing[class_index][bank]) begin
          prefetch_valid[class_index][bank] <= !consume[class_index][bank];
        end else if (consume[class_index][bank]) begin
          prefetch_valid[class_index][bank] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (landing[class_index][bank]) begin
          prefetch_data[class_index][bank] <= bank_data[bank];
        end
      end
    end
  end

  // error injection into the next write of one buffer macro
  logic         inject_used;
  logic [9:0]   inject_now;
  logic [127:0] inject_mask_data;
  logic [63:0]  inject_mask_check;
  logic [6:0]   inject_data_next;
  logic [5:0]   inject_check_next;
  logic         unused_inject_bit;

  assign unused_inject_bit = inject_bit[7];

  assign inject_data_next = inject_bit[6:0] + 7'd1;
  assign inject_check_next = inject_bit[5:0] + 6'd1;
  assign inject_mask_data = (128'd1 << inject_bit[6:0])
                          | (inject_double ? 128'd1 << inject_data_next : 128'd0);
  assign inject_mask_check = (64'd1 << inject_bit[5:0])
                           | (inject_double ? 64'd1 << inject_check_next : 64'd0);

  for (genvar macro = 0; macro < 10; macro++) begin : g_inject
    localparam int BANK = (macro < 8) ? macro / 4 : macro - 8;
    localparam logic [4:0] TARGET = (macro < 8) ? INJECT_DATA0 + 5'(macro)
                                                : INJECT_CHECK0 + 5'(macro - 8);

    assign inject_now[macro] = inject_armed && !inject_used && (inject_target == TARGET)
                            && write_now[BANK];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_used <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      if (!inject_armed) begin
        inject_used <= 1'b0;
      end else if (inject_now != '0) begin
        inject_used <= 1'b1;
      end
      inject_done <= inject_now != '0;
    end
  end

  // buffer macros: bank 0 holds the first beat of a row, bank 1 the second
  logic [7:0][127:0] data_read;
  logic [1:0][63:0]  check_read;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_data
    assign bank_data[bank] = {check_read[bank], data_read[4*bank+3], data_read[4*bank+2],
                              data_read[4*bank+1], data_read[4*bank]};
  end

  impu_sram_256x128 u_data0 (
    .clk       (clk),
    .enable    (macro_enable[0]),
    .write     (write_now[0]),
    .address   (macro_address[0]),
    .write_data(queue_data[0][127:0] ^ (inject_now[0] ? inject_mask_data : 128'd0)),
    .read_data (data_read[0])
  );

  impu_sram_256x128 u_data1 (
    .clk       (clk),
    .enable    (macro_enable[0]),
    .write     (write_now[0]),
    .address   (macro_address[0]),
    .write_data(queue_data[0][255:128] ^ (inject_now[1] ? inject_mask_data : 128'd0)),
    .read_data (data_read[1])
  );

  impu_sram_256x128 u_data2 (
    .clk       (clk),
    .enable    (macro_enable[0]),
    .write     (write_now[0]),
    .address   (macro_address[0]),
    .write_data(queue_data[0][383:256] ^ (inject_now[2] ? inject_mask_data : 128'd0)),
    .read_data (data_read[2])
  );

  impu_sram_256x128 u_data3 (
    .clk       (clk),
    .enable    (macro_enable[0]),
    .write     (write_now[0]),
    .address   (macro_address[0]),
    .write_data(queue_data[0][511:384] ^ (inject_now[3] ? inject_mask_data : 128'd0)),
    .read_data (data_read[3])
  );

  impu_sram_256x128 u_data4 (
    .clk       (clk),
    .enable    (macro_enable[1]),
    .write     (write_now[1]),
    .address   (macro_address[1]),
    .write_data(queue_data[1][127:0] ^ (inject_now[4] ? inject_mask_data : 128'd0)),
    .read_data (data_read[4])
  );

  impu_sram_256x128 u_data5 (
    .clk       (clk),
    .enable    (macro_enable[1]),
    .write     (write_now[1]),
    .address   (macro_address[1]),
    .write_data(queue_data[1][255:128] ^ (inject_now[5] ? inject_mask_data : 128'd0)),
    .read_data (data_read[5])
  );

  impu_sram_256x128 u_data6 (
    .clk       (clk),
    .enable    (macro_enable[1]),
    .write     (write_now[1]),
    .address   (macro_address[1]),
    .write_data(queue_data[1][383:256] ^ (inject_now[6] ? inject_mask_data : 128'd0)),
    .read_data (data_read[6])
  );

  impu_sram_256x128 u_data7 (
    .clk       (clk),
    .enable    (macro_enable[1]),
    .write     (write_now[1]),
    .address   (macro_address[1]),
    .write_data(queue_data[1][511:384] ^ (inject_now[7] ? inject_mask_data : 128'd0)),
    .read_data (data_read[7])
  );

  impu_sram_256x64 u_check0 (
    .clk       (clk),
    .enable    (macro_enable[0]),
    .write     (write_now[0]),
    .address   (macro_address[0]),
    .write_data(queue_data[0][575:512] ^ (inject_now[8] ? inject_mask_check : 64'd0)),
    .read_data (check_read[0])
  );

  impu_sram_256x64 u_check1 (
    .clk       (clk),
    .enable    (macro_enable[1]),
    .write     (write_now[1]),
    .address   (macro_address[1]),
    .write_data(queue_data[1][575:512] ^ (inject_now[9] ? inject_mask_check : 64'd0)),
    .read_data (check_read[1])
  );

  // tx credits, captured at the pins
  logic [2:0]       header_credit_in;
  logic [2:0]       data_credit_in;
  logic [2:0][7:0]  header_credits;
  logic [2:0][9:0]  data_credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_credit_in <= 3'd0;
      data_credit_in <= 3'd0;
    end else begin
      header_credit_in <= tx_hdr_credit;
      data_credit_in <= tx_data_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_active <= 1'b0;
    end else begin
      tx_active <= core_active;
    end
  end

  // candidates
  logic [2:0] has_beats;
  logic [2:0] drop;
  logic [2:0] send_data;
  logic [2:0] posted_ahead;
  logic [2:0] eligible;

  assign posted_ahead[CLASS_POSTED] = 1'b0;
  assign posted_ahead[CLASS_NONPOSTED] = (head_valid[CLASS_POSTED] && posted_before_nonposted)
                                      || (engine_busy && (engine_class == 2'(CLASS_POSTED)));
  assign posted_ahead[CLASS_COMPLETION] = (head_valid[CLASS_POSTED] && posted_before_completion)
                                       || (engine_busy && (engine_class == 2'(CLASS_POSTED)));

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_eligible
    assign has_beats[class_index] = head_beats[class_index] != 7'd0;
    assign drop[class_index] = !head_pass[class_index] && (class_index == CLASS_POSTED);
    assign send_data[class_index] = head_pass[class_index] && has_beats[class_index];

    assign eligible[class_index] = head_valid[class_index]
                                && head_known[class_index]
                                && !posted_ahead[class_index]
                                && !(engine_busy && (engine_class == 2'(class_index)))
                                && !(has_beats[class_index] && engine_busy)
                                && (drop[class_index] || (header_credits[class_index] != 8'd0))
                                && (!send_data[class_index]
                                    || ((data_credits[class_index] >= 10'(head_beats[class_index]))
                                        && ready[class_index]));
  end

  // the oldest eligible head
  assign pick[CLASS_POSTED] = eligible[CLASS_POSTED]
                           && (!eligible[CLASS_NONPOSTED] || posted_before_nonposted)
                           && (!eligible[CLASS_COMPLETION] || posted_before_completion);
  assign pick[CLASS_NONPOSTED] = eligible[CLASS_NONPOSTED]
                              && (!eligible[CLASS_POSTED] || !posted_before_nonposted)
                              && (!eligible[CLASS_COMPLETION] || nonposted_before_completion);
  assign pick[CLASS_COMPLETION] = eligible[CLASS_COMPLETION]
                               && (!eligible[CLASS_POSTED] || !posted_before_completion)
                               && (!eligible[CLASS_NONPOSTED] || !nonposted_before_completion);

  // What a pick of each head would load, prepared from the head registers
  // ahead of the pick. A TLP whose beats outlast its pick goes to the engine:
  // a passed TLP after its first beat, a blocked one for all its beats. The
  // record fields are the write access, requester ID and first page.
  logic [2:0]        to_engine;
  logic [2:0][6:0]   engine_start;
  logic [2:0][44:0]  head_fields;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_head_fields
    logic        write_access;
    logic [27:0] page;

    assign to_engine[class_index] = send_data[class_index] ? (head_beats[class_index] > 7'd1)
                                                           : has_beats[class_index];
    assign engine_start[class_index] = send_data[class_index] ? head_beats[class_index] - 7'd1
                                                              : head_beats[class_index];

    if (class_index == CLASS_POSTED) begin : g_posted
      assign write_access = 1'b1;
    end else if (class_index == CLASS_NONPOSTED) begin : g_nonposted
      assign write_access = head_header[class_index][30];
    end else begin : g_completion
      assign write_access = 1'b0;
    end

    if (class_index == CLASS_COMPLETION) begin : g_no_page
      assign page = 28'd0;
    end else begin : g_page
      assign page = head_header[class_index][29]
                  ? {head_header[class_index][71:64], head_header[class_index][127:108]}
                  : {8'd0, head_header[class_index][95:76]};
    end

    assign head_fields[class_index] = {write_access, head_header[class_index][63:48], page};
  end

  // picked head, as an AND-OR of the one-hot pick
  logic         picked;
  logic [1:0]   picked_class;
  logic         picked_pass;
  logic         picked_drop;
  logic         picked_send_data;
  logic         picked_engine;
  logic [6:0]   picked_start;
  logic [7:0]   picked_sequence;
  logic [127:0] picked_header;
  logic [44:0]  picked_fields;

  always_comb begin
    picked_pass = 1'b0;
    picked_drop = 1'b0;
    picked_send_data = 1'b0;
    picked_engine = 1'b0;
    picked_start = 7'd0;
    picked_sequence = 8'd0;
    picked_header = 128'd0;
    picked_fields = 45'd0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      picked_pass = picked_pass | (pick[class_index] && head_pass[class_index]);
      picked_drop = picked_drop | (pick[class_index] && drop[class_index]);
      picked_send_data = picked_send_data | (pick[class_index] && send_data[class_index]);
      picked_engine = picked_engine | (pick[class_index] && to_engine[class_index]);
      picked_start = picked_start | (engine_start[class_index] & {7{pick[class_index]}});
      picked_sequence = picked_sequence | (head_sequence[class_index] & {8{pick[class_index]}});
      picked_header = picked_header | (head_header[class_index] & {128{pick[class_index]}});
      picked_fields = picked_fields | (head_fields[class_index] & {45{pick[class_index]}});
    end
  end

  assign picked = pick != 3'd0;
  assign picked_class = {pick[CLASS_COMPLETION], pick[CLASS_NONPOSTED]};

  // beats consumed this cycle
  logic [2:0] source;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_consume
    logic taking;

    assign source[class_index] = engine_busy ? (engine_class == 2'(class_index)) : pick[class_index];
    assign taking = (pick[class_index] && send_data[class_index])
                 || (engine_beat && (engine_class == 2'(class_index)));

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign consume[class_index][bank] = taking && (send_bank[class_index] == 1'(bank));
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        send_bank[class_index] <= 1'b0;
      end else if (taking) begin
        send_bank[class_index] <= !send_bank[class_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_left <= 7'd0;
    end else if (picked_engine) begin
      engine_left <= picked_start;
    end else if (engine_beat) begin
      engine_left <= engine_left - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (picked_engine) begin
      engine_class <= picked_class;
      engine_discard <= !picked_send_data;
      engine_sequence <= picked_sequence;
      engine_fields <= picked_fields;
    end
  end

  // tx credit counts, with the count after a pick prepared before it
  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_credit
    logic       header_used;
    logic       beats_used;
    logic [7:0] header_kept;
    logic [9:0] data_kept;
    logic [9:0] data_sent;

    assign header_used = pick[class_index] && !drop[class_index];
    assign beats_used = pick[class_index] && send_data[class_index];
    assign header_kept = header_credits[class_index] + 8'(header_credit_in[class_index]);
    assign data_kept = data_credits[class_index] + 10'(data_credit_in[class_index]);
    assign data_sent = data_kept - 10'(head_beats[class_index]);

    always_ff @(posedge clk) begin
      if (reset || !tx_active) begin
        header_credits[class_index] <= 8'd0;
        data_credits[class_index] <= 10'd0;
      end else begin
        header_credits[class_index] <= header_used ? header_kept - 8'd1 : header_kept;
        data_credits[class_index] <= beats_used ? data_sent : data_kept;
      end
    end
  end

  // credit returns: header when the TLP has left or is dropped, data per beat read
  logic [2:0] header_freed;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_free
    assign header_freed[class_index] = (pick[class_index] && !to_engine[class_index])
                                    || (engine_beat && (engine_left == 7'd1)
                                        && (engine_class == 2'(class_index)));

    always_ff @(posedge clk) begin
      if (reset) begin
        free_header[class_index] <= 1'b0;
        free_beats[class_index] <= 7'd0;
      end else begin
        free_header[class_index] <= header_freed[class_index];
        free_beats[class_index] <= 7'(taken[class_index][0]) + 7'(taken[class_index][1]);
      end
    end
  end

  // stage register
  logic         stage_header_valid;
  logic         stage_abort;
  logic [127:0] stage_header;
  logic         stage_beat_valid;
  logic [575:0] stage_beat;
  logic [1:0]   stage_class;
  logic [44:0]  stage_fields;
  logic [575:0] source_beat;

  always_comb begin
    source_beat = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      source_beat = source_beat | (class_beat[class_index] & {576{source[class_index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_header_valid <= 1'b0;
      stage_beat_valid <= 1'b0;
    end else begin
      stage_header_valid <= picked && !picked_drop;
      stage_beat_valid <= picked_send_data || (engine_beat && !engine_discard);
    end
  end

  always_ff @(posedge clk) begin
    stage_abort <= !picked_pass;
    stage_header <= picked_header;
    stage_beat <= source_beat;
    stage_class <= {source[CLASS_COMPLETION], source[CLASS_NONPOSTED]};
    stage_fields <= engine_busy ? engine_fields : picked_fields;
  end

  // egress check of the eight lanes
  logic [7:0]  lane_single;
  logic [7:0]  lane_double;
  logic [511:0] unused_corrected;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_check
    impu_secded_decode #(
      .DATA_BITS (64),
      .CHECK_BITS(8)
    ) u_decode (
      .data        (stage_beat[64*lane+:64]),
      .check       (stage_beat[512+8*lane+:8]),
      .corrected   (unused_corrected[64*lane+:64]),
      .single_error(lane_single[lane]),
      .double_error(lane_double[lane])
    );
  end

  // tx flops
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_hdr_valid <= 1'b0;
      tx_hdr_abort <= 1'b0;
      tx_data_valid <= 1'b0;
      tx_data_poison <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      egress_record_valid <= 1'b0;
    end else begin
      tx_hdr_valid <= stage_header_valid;
      tx_hdr_abort <= stage_header_valid && stage_abort;
      tx_data_valid <= stage_beat_valid;
      tx_data_poison <= stage_beat_valid && (lane_double != 8'd0);
      ecc_corrected <= stage_beat_valid && (lane_single != 8'd0);
      ecc_uncorrectable <= stage_beat_valid && (lane_double != 8'd0);
      egress_record_valid <= stage_beat_valid && (lane_double != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    tx_hdr <= stage_header;
    tx_data <= stage_beat[511:0];
    tx_data_ecc <= stage_beat[575:512];
    egress_record <= {stage_fields[44], stage_class, 6'd0, stage_fields[43:28],
                      FAULT_BUFFER_ECC, stage_fields[27:0]};
  end

  // oldest TLP in the block, for the sync register
  logic [3:0]      oldest_candidate;
  logic [3:0][7:0] oldest_number;
  logic [3:0]      oldest_pick;
  logic [7:0]      oldest_next;

  assign oldest_candidate = {engine_busy, head_valid};
  assign oldest_number = {engine_sequence, head_sequence[2], head_sequence[1], head_sequence[0]};

  always_comb begin
    oldest_next = 8'd0;
    for (int first = 0; first < 4; first++) begin
      oldest_pick[first] = oldest_candidate[first];
      for (int second = 0; second < 4; second++) begin
        if (second != first && oldest_candidate[second]
            && arrived_before(oldest_number[second], oldest_number[first])) begin
          oldest_pick[first] = 1'b0;
        end
      end
      if (oldest_pick[first]) begin
        oldest_next = oldest_number[first];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_valid <= 1'b0;
      oldest_sequence <= 8'd0;
    end else begin
      oldest_valid <= oldest_candidate != 4'd0;
      oldest_sequence <= oldest_next;
    end
  end

endmodule
