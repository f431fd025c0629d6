// Configuration port and core state. The AXI4-Lite slave on cfg_clk serves its
// own registers at once and hands every core-domain access to an engine on
// core_clk by a four-phase request and acknowledge, with the request fields
// and the response held until the other side has seen them. The core side also
// runs the reset and table-clear sequence, the sync tracker, the error counters
// and the error-injection register.
module impu_config #(
  parameter int LANES = 32
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         cfg_clk,
  input  logic         cfg_reset,

  // AXI4-Lite slave
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [15:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [15:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq,

  // core state
  output logic         core_active,
  output logic         protection_enable,
  output logic         clear_active,
  output logic [7:0]   clear_index,

  // stream table
  output logic         stream_request,
  output logic         stream_write,
  output logic [7:0]   stream_index,
  output logic [14:0]  stream_write_data,
  input  logic         stream_done,
  input  logic [14:0]  stream_read_data,
  input  logic         stream_read_corrected,
  input  logic         stream_read_uncorrectable,

  // region tables
  output logic         region_request,
  output logic         region_commit,
  output logic [5:0]   region_context,
  output logic [4:0]   region_index,
  output logic [3:0]   region_mask,
  output logic [231:0] region_stage,
  input  logic         region_done,
  input  logic         region_refused,
  input  logic [57:0]  region_read_data,
  input  logic         region_read_corrected,
  input  logic         region_read_uncorrectable,

  // fault log
  output logic         log_read_request,
  output logic         log_pop,
  input  logic         log_read_done,
  input  logic         log_head_valid,
  input  logic [56:0]  log_head,
  input  logic [7:0]   log_count,
  input  logic [15:0]  log_lost_count,
  output logic         log_lost_clear,
  input  logic         log_written,
  input  logic         log_lost,

  // sync
  input  logic [7:0]   arrival_sequence,
  input  logic         oldest_valid,
  input  logic [7:0]   oldest_sequence,

  // error injection and counting
  output logic [4:0]   inject_target,
  output logic [7:0]   inject_bit,
  output logic         inject_double,
  output logic         inject_armed,
  input  logic [3:0]   inject_done,
  input  logic [3:0]   ecc_corrected,
  input  logic [3:0]   ecc_uncorrectable
);

  typedef enum logic [3:0] {
    OP_CTRL,
    OP_SYNC,
    OP_FAULT_COUNT,
    OP_FAULT_LOST,
    OP_ECC_CORRECTED,
    OP_ECC_UNCORRECTED,
    OP_ERR_INJECT,
    OP_HEAD_LO,
    OP_HEAD_HI,
    OP_COMMIT,
    OP_STREAM,
    OP_REGION
  } core_op_t;

  typedef enum logic [1:0] {
    SLAVE_IDLE,
    SLAVE_START,
    SLAVE_WAIT
  } slave_state_t;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_STREAM,
    ENGINE_REGION,
    ENGINE_LOG,
    ENGINE_RESPOND
  } engine_state_t;

  localparam logic [31:0] ID_VALUE = 32'h494D5055;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // handshake between the domains
  logic          core_request;
  core_op_t      core_op;
  logic          core_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]   core_write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          core_word;
  logic          core_busy;
  logic          core_ack;
  logic          core_response_error;
  logic [31:0]   core_response_data;
  logic          sync_pending;
  logic [3:0]    irq_event;
  engine_state_t engine_state;

  assign core_busy = engine_state != ENGINE_IDLE;
  assign core_ack = engine_state == ENGINE_RESPOND;

  // cfg_clk domain

  // pin registers
  logic        awvalid_in;
  logic [15:0] awaddr_in;
  logic        wvalid_in;
  logic [31:0] wdata_in;
  logic [3:0]  wstrb_in;
  logic        arvalid_in;
  logic [15:0] araddr_in;

  always_ff @(posedge cfg_clk) begin
    awvalid_in <= cfg_awvalid;
    awaddr_in <= cfg_awaddr;
    wvalid_in <= cfg_wvalid;
    wdata_in <= cfg_wdata;
    wstrb_in <= cfg_wstrb;
    arvalid_in <= cfg_arvalid;
    araddr_in <= cfg_araddr;
  end

  // Each ready is high for one cycle at a time. The transfer is seen a cycle
  // later from the pin registers, and ready stays low in that cycle, so no
  // second transfer can slip in before the channel is marked held.
  logic        aw_offered;
  logic        w_offered;
  logic        ar_offered;
  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:0] aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic [15:0] ar_address;

  assign aw_taken = awvalid_in && aw_offered;
  assign w_taken = wvalid_in && w_offered;
  assign ar_taken = arvalid_in && ar_offered;

  always_ff @(posedge cfg_clk) begin
    if (aw_taken) begin
      aw_address <= awaddr_in;
    end
    if (w_taken) begin
      w_data <= wdata_in;
      w_strobe <= wstrb_in;
    end
    if (ar_taken) begin
      ar_address <= araddr_in;
    end
  end

  // access selection, writes first
  slave_state_t slave_state;
  logic         write_ready;
  logic         read_ready;
  logic         access_start;
  logic         access_write;
  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  access_address;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_ready = aw_held && w_held && !cfg_bvalid;
  assign read_ready = ar_held && !cfg_rvalid;
  assign access_start = slave_state == SLAVE_IDLE && (write_ready || read_ready);
  assign access_write = write_ready;
  assign access_address = write_ready ? aw_address : ar_address;

  // staging and interrupt registers
  logic [3:0][27:0] stage_base;
  logic [3:0][27:0] stage_limit;
  logic [3:0]       stage_read;
  logic [3:0]       stage_write;
  logic [3:0]       irq_status;
  logic [3:0]       irq_enable;

  for (genvar e = 0; e < 4; e++) begin : g_stage
    assign region_stage[58*e+57:58*e] = {stage_write[e], stage_read[e], stage_limit[e], stage_base[e]};
  end

  // address decode
  logic        decode_mapped;
  logic        decode_local;
  logic        decode_readable;
  logic        decode_writable;
  logic        decode_error;
  core_op_t    decode_op;
  logic [31:0] local_read_data;
  logic [1:0]  stage_entry;
  logic [5:0]  region_block;

  assign stage_entry = access_address[4:3];
  assign region_block = 6'(access_address[15:9] - 7'h20);

  always_comb begin
    decode_mapped = 1'b1;
    decode_local = 1'b0;
    decode_readable = 1'b1;
    decode_writable = 1'b1;
    decode_op = OP_CTRL;
    local_read_data = '0;

    if (access_address[15:8] == 8'h00) begin
      unique casez (access_address[7:2])
        6'h00: begin
          decode_local = 1'b1;
          decode_writable = 1'b0;
          local_read_data = ID_VALUE;
        end
        6'h01: begin
          decode_local = 1'b1;
          decode_writable = 1'b0;
          local_read_data = 32'(LANES);
        end
        6'h02: decode_op = OP_CTRL;
        6'h03: begin
          decode_local = 1'b1;
          decode_writable = 1'b0;
          local_read_data = {30'd0, sync_pending, core_active};
        end
        6'h04: begin
          decode_local = 1'b1;
          local_read_data = {28'd0, irq_status};
        end
        6'h05: begin
          decode_local = 1'b1;
          local_read_data = {28'd0, irq_enable};
        end
        6'h06: decode_op = OP_SYNC;
        6'h07: begin
          decode_op = OP_FAULT_COUNT;
          decode_writable = 1'b0;
        end
        6'h08: decode_op = OP_FAULT_LOST;
        6'h09: decode_op = OP_ECC_CORRECTED;
        6'h0A: decode_op = OP_ECC_UNCORRECTED;
        6'h0B: decode_op = OP_ERR_INJECT;
        6'h0C: begin
          decode_op = OP_HEAD_LO;
          decode_writable = 1'b0;
        end
        6'h0D: begin
          decode_op = OP_HEAD_HI;
          decode_writable = 1'b0;
        end
        6'b010???: begin
          decode_local = 1'b1;
          if (access_address[2]) begin
            local_read_data = {4'd0, stage_limit[stage_entry]};
          end else begin
            local_read_data = {2'd0, stage_write[stage_entry], stage_read[stage_entry], stage_base[stage_entry]};
          end
        end
        6'h18: begin
          decode_op = OP_COMMIT;
          decode_readable = 1'b0;
        end
        default: decode_mapped = 1'b0;
      endcase
    end else if (access_address[15:10] == 6'b000001) begin
      decode_op = OP_STREAM;
    end else if ((access_address[15:14] == 2'b01 || access_address[15:14] == 2'b10) && !access_address[8]) begin
      decode_op = OP_REGION;
      decode_writable = 1'b0;
    end else begin
      decode_mapped = 1'b0;
    end

    decode_error = !decode_mapped;
    if (access_write && (!decode_writable || w_strobe != 4'hF)) begin
      decode_error = 1'b1;
    end
    if (!access_write && !decode_readable) begin
      decode_error = 1'b1;
    end
  end

  // access completion
  logic        local_finish;
  logic        core_finish;
  logic        write_complete;
  logic        read_complete;
  logic        complete_error;
  logic [31:0] complete_data;
  logic        local_write;

  assign local_finish = access_start && (decode_local || decode_error);
  assign core_finish = slave_state == SLAVE_WAIT && core_ack;
  assign write_complete = (local_finish && access_write) || (core_finish && core_write);
  assign read_complete = (local_finish && !access_write) || (core_finish && !core_write);
  assign complete_error = core_finish ? core_response_error : decode_error;
  assign complete_data = core_finish ? core_response_data : local_read_data;
  assign local_write = local_finish && access_write && !decode_error;

  // slave control
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
      aw_offered <= 1'b0;
      w_offered <= 1'b0;
      ar_offered <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      slave_state <= SLAVE_IDLE;
      core_request <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= RESP_OKAY;
      cfg_rvalid <= 1'b0;
      cfg_rresp <= RESP_OKAY;
      cfg_rdata <= '0;
    end else begin
      aw_offered <= cfg_awready;
      w_offered <= cfg_wready;
      ar_offered <= cfg_arready;
      cfg_awready <= !cfg_awready && !aw_held && !aw_taken;
      cfg_wready <= !cfg_wready && !w_held && !w_taken;
      cfg_arready <= !cfg_arready && !ar_held && !ar_taken;

      if (write_complete) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end else begin
        if (aw_taken) begin
          aw_held <= 1'b1;
        end
        if (w_taken) begin
          w_held <= 1'b1;
        end
      end
      if (read_complete) begin
        ar_held <= 1'b0;
      end else if (ar_taken) begin
        ar_held <= 1'b1;
      end

      unique case (slave_state)
        SLAVE_IDLE: begin
          if (access_start && !decode_local && !decode_error) begin
            slave_state <= SLAVE_START;
          end
        end
        SLAVE_START: begin
          if (!core_busy) begin
            core_request <= 1'b1;
            slave_state <= SLAVE_WAIT;
          end
        end
        SLAVE_WAIT: begin
          if (core_ack) begin
            core_request <= 1'b0;
            slave_state <= SLAVE_IDLE;
          end
        end
        default: slave_state <= SLAVE_IDLE;
      endcase

      // Ready comes straight from the pins here, so a master holding it
      // high takes exactly one response.
      if (write_complete) begin
        cfg_bvalid <= 1'b1;
        cfg_bresp <= complete_error ? RESP_SLVERR : RESP_OKAY;
      end else if (cfg_bready) begin
        cfg_bvalid <= 1'b0;
      end
      if (read_complete) begin
        cfg_rvalid <= 1'b1;
        cfg_rresp <= complete_error ? RESP_SLVERR : RESP_OKAY;
        cfg_rdata <= complete_error ? '0 : complete_data;
      end else if (cfg_rready) begin
        cfg_rvalid <= 1'b0;
      end
    end
  end

  // Request fields stay unchanged from the start of a core access until the
  // next one, also across a configuration reset, because the core side may
  // still be carrying the access out.
  always_ff @(posedge cfg_clk) begin
    if (access_start && !decode_local && !decode_error) begin
      core_op <= decode_op;
      core_write <= access_write;
      core_write_data <= w_data;
      core_word <= access_address[2];
      stream_index <= access_address[9:2];
      if (decode_op == OP_COMMIT) begin
        region_context <= w_data[5:0];
        region_index <= {w_data[10:8], 2'b00};
      end else begin
        region_context <= region_block;
        region_index <= access_address[7:3];
      end
    end
  end

  assign stream_write = core_write;
  assign stream_write_data = {core_write_data[21:16], core_write_data[15:8], core_write_data[0]};
  assign region_commit = core_op == OP_COMMIT;
  assign region_mask = core_write_data[19:16];

  // local registers
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      stage_base <= '0;
      stage_limit <= '0;
      stage_read <= '0;
      stage_write <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      cfg_irq <= 1'b0;
    end else begin
      if (local_write && access_address[15:5] == 11'h002) begin
        if (access_address[2]) begin
          stage_limit[stage_entry] <= w_data[27:0];
        end else begin
          stage_base[stage_entry] <= w_data[27:0];
          stage_read[stage_entry] <= w_data[28];
          stage_write[stage_entry] <= w_data[29];
        end
      end
      if (local_write && access_address[15:2] == 14'h0005) begin
        irq_enable <= w_data[3:0];
      end

      // An event in the same cycle as its clear stays set.
      if (local_write && access_address[15:2] == 14'h0004) begin
        irq_status <= (irq_status & ~w_data[3:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end

      cfg_irq <= (irq_status & irq_enable) != 4'd0;
    end
  end

  // core_clk domain

  // reset and table clear
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_active <= 1'b0;
      clear_active <= 1'b0;
      clear_index <= '0;
    end else if (clear_active) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hFF) begin
        clear_active <= 1'b0;
        core_active <= 1'b1;
      end
    end else if (!core_active) begin
      clear_active <= 1'b1;
    end
  end

  // engine decode
  logic engine_start;
  logic engine_refuse;
  logic engine_accept;
  logic write_ctrl;
  logic write_sync;
  logic clear_lost;
  logic clear_corrected;
  logic clear_uncorrectable;
  logic write_inject;
  logic sync_reload;

  assign engine_start = engine_state == ENGINE_IDLE && core_request;
  assign engine_refuse = engine_start && !core_active;
  assign engine_accept = engine_start && core_active;
  assign write_ctrl = engine_accept && core_write && core_op == OP_CTRL;
  assign write_sync = engine_accept && core_write && core_op == OP_SYNC;
  assign clear_lost = engine_accept && core_write && core_op == OP_FAULT_LOST;
  assign clear_corrected = engine_accept && core_write && core_op == OP_ECC_CORRECTED;
  assign clear_uncorrectable = engine_accept && core_write && core_op == OP_ECC_UNCORRECTED;
  assign write_inject = engine_accept && core_write && core_op == OP_ERR_INJECT;

  // error counters
  logic [2:0]  corrected_increment;
  logic [2:0]  uncorrectable_increment;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;

  assign corrected_sum = {1'b0, corrected_count} + 17'(corrected_increment);
  assign uncorrectable_sum = {1'b0, uncorrectable_count} + 17'(uncorrectable_increment);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      corrected_increment <= '0;
      uncorrectable_increment <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      corrected_increment <= 3'(ecc_corrected[0]) + 3'(ecc_corrected[1]) + 3'(ecc_corrected[2]) + 3'(ecc_corrected[3]);
      uncorrectable_increment <= 3'(ecc_uncorrectable[0]) + 3'(ecc_uncorrectable[1]) + 3'(ecc_uncorrectable[2]) + 3'(ecc_uncorrectable[3]);

      if (clear_corrected) begin
        corrected_count <= '0;
      end else if (corrected_sum[16]) begin
        corrected_count <= '1;
      end else begin
        corrected_count <= corrected_sum[15:0];
      end

      if (clear_uncorrectable) begin
        uncorrectable_count <= '0;
      end else if (uncorrectable_sum[16]) begin
        uncorrectable_count <= '1;
      end else begin
        uncorrectable_count <= uncorrectable_sum[15:0];
      end
    end
  end

  // Interrupt events are stretched to two core cycles, so that exactly one
  // or two cfg_clk edges see each of them.
  logic [3:0] event_now;
  logic [3:0] event_previous;

  assign event_now = {ecc_corrected != 4'd0, ecc_uncorrectable != 4'd0, log_lost, log_written};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      event_previous <= '0;
      irq_event <= '0;
    end else begin
      event_previous <= event_now;
      irq_event <= event_now | event_previous;
    end
  end

  // sync tracker
  logic [7:0] sync_sequence;
  logic [7:0] sync_distance;
  logic       sync_older;
  logic [1:0] sync_settle;

  assign sync_distance = sync_sequence - oldest_sequence;
  assign sync_older = oldest_valid && sync_distance != 8'd0 && !sync_distance[7];

  // The number taken at the start covers every TLP that reached the pins 4
  // cycles before the B response, with no cycle to spare. We take it again
  // until the cfg side has seen the acknowledge, which gives one cycle of
  // margin on the ingress numbering. The settle count waits for the last of
  // those TLPs to show in the delivery's oldest number.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sync_pending <= 1'b0;
      sync_settle <= '0;
    end else if (write_sync || sync_reload) begin
      sync_pending <= 1'b1;
      sync_settle <= 2'd3;
    end else if (sync_settle != 2'd0) begin
      sync_settle <= sync_settle - 2'd1;
    end else if (!sync_older) begin
      sync_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_sync || sync_reload) begin
      sync_sequence <= arrival_sequence;
    end
  end

  // response formatting
  logic [31:0] stream_response;
  logic [31:0] region_response;
  logic [31:0] head_response;
  logic [31:0] register_response;

  always_comb begin
    stream_response = {stream_read_uncorrectable, stream_read_corrected, 30'd0};
    if (!stream_read_uncorrectable) begin
      stream_response[21:16] = stream_read_data[14:9];
      stream_response[15:8] = stream_read_data[8:1];
      stream_response[0] = stream_read_data[0];
    end

    region_response = {region_read_uncorrectable, region_read_corrected, 30'd0};
    if (!region_read_uncorrectable) begin
      if (core_word) begin
        region_response[27:0] = region_read_data[55:28];
      end else begin
        region_response[29:0] = {region_read_data[57:56], region_read_data[27:0]};
      end
    end

    if (core_op == OP_HEAD_HI) begin
      head_response = {log_head_valid, 6'd0, log_head[56:32]};
    end else begin
      head_response = log_head[31:0];
    end

    unique case (core_op)
      OP_CTRL: register_response = {31'd0, protection_enable};
      OP_SYNC: register_response = {31'd0, sync_pending};
      OP_FAULT_COUNT: register_response = {24'd0, log_count};
      OP_FAULT_LOST: register_response = {16'd0, log_lost_count};
      OP_ECC_CORRECTED: register_response = {16'd0, corrected_count};
      OP_ECC_UNCORRECTED: register_response = {16'd0, uncorrectable_count};
      OP_ERR_INJECT: register_response = {inject_armed, 7'd0, inject_bit, 7'd0, inject_double, 3'd0, inject_target};
      default: register_response = '0;
    endcase
  end

  // access engine
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      // A request met by the reset is answered at once with an error.
      engine_state <= core_request ? ENGINE_RESPOND : ENGINE_IDLE;
      core_response_error <= 1'b1;
      core_response_data <= '0;
      stream_request <= 1'b0;
      region_request <= 1'b0;
      log_read_request <= 1'b0;
      log_pop <= 1'b0;
      log_lost_clear <= 1'b0;
      sync_reload <= 1'b0;
    end else begin
      log_lost_clear <= clear_lost;

      unique case (engine_state)
        ENGINE_IDLE: begin
          if (engine_refuse) begin
            core_response_error <= 1'b1;
            core_response_data <= '0;
            engine_state <= ENGINE_RESPOND;
          end else if (engine_accept) begin
            core_response_error <= 1'b0;
            core_response_data <= core_write ? '0 : register_response;
            unique case (core_op)
              OP_STREAM: begin
                stream_request <= 1'b1;
                engine_state <= ENGINE_STREAM;
              end
              OP_REGION: begin
                region_request <= 1'b1;
                engine_state <= ENGINE_REGION;
              end
              OP_COMMIT: begin
                // Mask 0 changes nothing and needs no table access.
                if (region_mask != 4'd0) begin
                  region_request <= 1'b1;
                  engine_state <= ENGINE_REGION;
                end else begin
                  engine_state <= ENGINE_RESPOND;
                end
              end
              OP_HEAD_LO, OP_HEAD_HI: begin
                log_read_request <= 1'b1;
                log_pop <= core_op == OP_HEAD_HI;
                engine_state <= ENGINE_LOG;
              end
              default: begin
                sync_reload <= write_sync;
                engine_state <= ENGINE_RESPOND;
              end
            endcase
          end
        end
        ENGINE_STREAM: begin
          if (stream_done) begin
            stream_request <= 1'b0;
            if (!core_write) begin
              core_response_data <= stream_response;
            end
            engine_state <= ENGINE_RESPOND;
          end
        end
        ENGINE_REGION: begin
          if (region_done) begin
            region_request <= 1'b0;
            if (region_commit) begin
              core_response_error <= region_refused;
            end else begin
              core_response_data <= region_response;
            end
            engine_state <= ENGINE_RESPOND;
          end
        end
        ENGINE_LOG: begin
          if (log_read_done) begin
            log_read_request <= 1'b0;
            log_pop <= 1'b0;
            core_response_data <= head_response;
            engine_state <= ENGINE_RESPOND;
          end
        end
        ENGINE_RESPOND: begin
          if (!core_request) begin
            sync_reload <= 1'b0;
            engine_state <= ENGINE_IDLE;
          end
        end
        default: engine_state <= ENGINE_IDLE;
      endcase
    end
  end

  // protection enable and error injection
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      protection_enable <= 1'b0;
      inject_target <= '0;
      inject_bit <= '0;
      inject_double <= 1'b0;
      inject_armed <= 1'b0;
    end else begin
      if (write_ctrl) begin
        protection_enable <= core_write_data[0];
      end
      if (write_inject) begin
        inject_target <= core_write_data[4:0];
        inject_double <= core_write_data[8];
        inject_bit <= core_write_data[23:16];
        inject_armed <= core_write_data[31];
      end else if (inject_done != 4'd0) begin
        inject_armed <= 1'b0;
      end
    end
  end

endmodule
