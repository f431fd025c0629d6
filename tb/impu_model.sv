// Transaction-level reference model of the IMPU, used by the testbench as its scoreboard.
package impu_model;

  // classes and kinds
  localparam int CLASS_POSTED = 0;
  localparam int CLASS_NONPOSTED = 1;
  localparam int CLASS_COMPLETION = 2;

  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_ATOMIC = 2;
  localparam int KIND_COMPLETION = 3;
  localparam int KIND_MESSAGE = 4;
  localparam int KIND_OTHER = 5;

  // fault codes
  localparam int FAULT_DISABLED = 0;
  localparam int FAULT_UNSUPPORTED = 1;
  localparam int FAULT_TABLE_ECC = 2;
  localparam int FAULT_NO_CONTEXT = 3;
  localparam int FAULT_RANGE = 4;
  localparam int FAULT_PARTIAL = 5;
  localparam int FAULT_PERMISSION = 6;
  localparam int FAULT_NO_REGION = 7;
  localparam int FAULT_BUFFER_ECC = 8;
  localparam int FAULT_NONE = 15;

  // word error states
  localparam int WORD_CLEAN = 0;
  localparam int WORD_SINGLE = 1;
  localparam int WORD_DOUBLE = 2;

  // initial ingress credits
  localparam int RX_HEADER_CREDITS [3] = '{32, 32, 16};
  localparam int RX_DATA_CREDITS [3] = '{256, 64, 192};

  typedef struct packed {
    logic [27:0] base;
    logic [27:0] limit;
    logic read;
    logic write;
  } region_t;

  typedef struct packed {
    logic valid;
    logic [7:0] tag;
    logic [5:0] context_id;
  } stream_t;

  typedef struct {
    logic [127:0] header;
    int kind;
    int tlp_class;
    bit has_data;
    int beats;
    bit checked;
    bit unsupported;
    bit access_read;
    bit access_write;
    logic [15:0] requester;
    logic [27:0] first_page;
    logic [27:0] last_page;
    bit out_of_range;
  } header_info_t;

  typedef struct {
    bit pass;
    int fault;
    bit has_context;
    int context_id;
  } verdict_t;

  typedef struct packed {
    logic write;
    logic [1:0] tlp_class;
    logic [5:0] context_id;
    logic [15:0] requester;
    logic [3:0] fault;
    logic [27:0] first_page;
  } record_t;

  // SEC-DED codes

  // one TLP in flight
  class tlp_entry;
    header_info_t info;
    logic [511:0] data [];
    int arrival_cycle;
    int arrival_number;
    int posted_before;
    int version_low;
    bit maybe_lost;
    bit left;
    int leave_cycle;
  endclass

  // A push through a variable index into an array of queues loses entries in Verilator, so each
  // class queue is an object, always reached through a local handle.
  class tlp_list;
    tlp_entry items [$];
  endclass

  // SEC-DED codes, header decode and builders
  class impu_codec;
    // Lane masks are built once, so a beat's eight check bytes cost eight reductions.
    static logic [63:0] lane_masks [7];
    static bit lane_masks_ready = 0;

    static function void build_lane_masks();
      int position;
      for (int j = 0; j < 7; j++) lane_masks[j] = '0;
      position = 2;
      for (int i = 0; i < 64; i++) begin
        position++;
        while ((position & (position - 1)) == 0) position++;
        for (int j = 0; j < 7; j++) begin
          if (position[j]) lane_masks[j][i] = 1'b1;
        end
      end
      lane_masks_ready = 1;
    endfunction

    static function logic [7:0] lane_check(logic [63:0] data);
      logic [7:0] check;
      if (!lane_masks_ready) build_lane_masks();
      for (int j = 0; j < 7; j++) check[j] = ^(data & lane_masks[j]);
      check[7] = (^data) ^ (^check[6:0]);
      return check;
    endfunction

    static function logic [63:0] beat_check(logic [511:0] data);
      logic [63:0] check;
      for (int k = 0; k < 8; k++) check[8*k +: 8] = lane_check(data[64*k +: 64]);
      return check;
    endfunction

    // header decode

    static function header_info_t decode(logic [127:0] header);
      header_info_t info;
      logic [2:0] fmt;
      logic [4:0] kind_type;
      int length;
      logic [63:0] address;
      logic [64:0] last_byte;
      fmt = header[31:29];
      kind_type = header[28:24];
      length = (header[9:0] == 0) ? 1024 : int'(header[9:0]);
      info.header = header;
      info.has_data = fmt[1];
      info.beats = info.has_data ? (length + 15) / 16 : 0;
      info.requester = header[63:48];
      info.access_read = 0;
      info.access_write = 0;
      info.unsupported = 0;
      info.checked = 1;
      if (kind_type == 5'b00000 && (fmt == 3'b000 || fmt == 3'b001)) begin
        info.kind = KIND_READ;
        info.tlp_class = CLASS_NONPOSTED;
        info.access_read = 1;
      end else if (kind_type == 5'b00000 && (fmt == 3'b010 || fmt == 3'b011)) begin
        info.kind = KIND_WRITE;
        info.tlp_class = CLASS_POSTED;
        info.access_write = 1;
      end else if ((kind_type == 5'b01100 || kind_type == 5'b01101 || kind_type == 5'b01110) && (fmt == 3'b010 || fmt == 3'b011)) begin
        info.kind = KIND_ATOMIC;
        info.tlp_class = CLASS_NONPOSTED;
        info.access_read = 1;
        info.access_write = 1;
      end else if (kind_type == 5'b01010 && (fmt == 3'b000 || fmt == 3'b010)) begin
        info.kind = KIND_COMPLETION;
        info.tlp_class = CLASS_COMPLETION;
        info.checked = 0;
      end else if (kind_type[4:3] == 2'b10) begin
        info.kind = KIND_MESSAGE;
        info.tlp_class = CLASS_POSTED;
        info.unsupported = 1;
      end else begin
        info.kind = KIND_OTHER;
        info.tlp_class = CLASS_NONPOSTED;
        info.unsupported = 1;
      end
      if (fmt[0]) address = {header[95:64], header[127:98], 2'b00};
      else address = {32'd0, header[95:66], 2'b00};
      last_byte = {1'b0, address} + 65'(4 * length) - 65'd1;
      info.first_page = address[39:12];
      info.last_page = last_byte[39:12];
      info.out_of_range = (address[63:40] != 0) || (last_byte[64:40] != 0);
      return info;
    endfunction

    // header builders

    static function logic [127:0] make_request(int kind, logic [15:0] requester, logic [63:0] address, int length, logic [7:0] tag);
      logic [127:0] header;
      logic [2:0] fmt;
      logic [4:0] kind_type;
      bit wide;
      wide = (address[63:32] != 0);
      case (kind)
        KIND_READ: begin
          fmt = wide ? 3'b001 : 3'b000;
          kind_type = 5'b00000;
        end
        KIND_WRITE: begin
          fmt = wide ? 3'b011 : 3'b010;
          kind_type = 5'b00000;
        end
        KIND_ATOMIC: begin
          fmt = wide ? 3'b011 : 3'b010;
          kind_type = 5'b01100;
        end
        KIND_MESSAGE: begin
          fmt = 3'b001;
          kind_type = 5'b10000;
        end
        default: begin
          fmt = 3'b000;
          kind_type = 5'b00010;
        end
      endcase
      header = '0;
      header[31:29] = fmt;
      header[28:24] = kind_type;
      header[9:0] = length[9:0];
      header[63:48] = requester;
      header[47:40] = tag;
      header[39:32] = 8'hFF;
      if (wide) begin
        header[95:64] = address[63:32];
        header[127:98] = address[31:2];
      end else begin
        header[95:66] = address[31:2];
        header[127:96] = {$urandom()} & 32'hFFFF_FFFF;
        header[65:64] = 2'b00;
      end
      return header;
    endfunction

    static function logic [127:0] make_completion(logic [15:0] completer, logic [15:0] requester, int length, bit with_data, logic [7:0] tag);
      logic [127:0] header;
      header = '0;
      header[31:29] = with_data ? 3'b010 : 3'b000;
      header[28:24] = 5'b01010;
      header[9:0] = length[9:0];
      header[63:48] = completer;
      header[95:80] = requester;
      header[79:72] = tag;
      header[71:64] = 8'h00;
      header[127:96] = {$urandom()};
      return header;
    endfunction

    static function record_t predict_record(header_info_t info, verdict_t verdict);
      record_t record;
      record.first_page = info.first_page;
      record.fault = verdict.fault[3:0];
      record.requester = info.requester;
      record.context_id = verdict.has_context ? verdict.context_id[5:0] : 6'd0;
      record.tlp_class = info.tlp_class[1:0];
      record.write = info.access_write;
      return record;
    endfunction

    static function tlp_entry make_tlp(logic [127:0] header);
      tlp_entry tlp;
      tlp = new();
      tlp.info = decode(header);
      tlp.data = new[tlp.info.beats];
      for (int b = 0; b < tlp.info.beats; b++) begin
        for (int w = 0; w < 16; w++) tlp.data[b][32*w +: 32] = $urandom();
      end
      return tlp;
    endfunction
  endclass


  // table state

  class impu_tables;
    bit enable;
    stream_t stream [256];
    int stream_error [256];
    region_t region [64][32];
    int region_error [64][8];

    function new();
      clear();
    endfunction

    function void clear();
      enable = 0;
      for (int i = 0; i < 256; i++) begin
        stream[i] = '0;
        stream_error[i] = WORD_CLEAN;
      end
      for (int c = 0; c < 64; c++) begin
        for (int r = 0; r < 32; r++) region[c][r] = '0;
        for (int g = 0; g < 8; g++) region_error[c][g] = WORD_CLEAN;
      end
    endfunction

    function impu_tables copy();
      impu_tables other;
      other = new();
      other.enable = enable;
      other.stream = stream;
      other.stream_error = stream_error;
      other.region = region;
      other.region_error = region_error;
      return other;
    endfunction

    function verdict_t judge(header_info_t info);
      verdict_t verdict;
      stream_t entry;
      int index;
      bit partial;
      bit denied;
      verdict.pass = 0;
      verdict.fault = FAULT_NONE;
      verdict.has_context = 0;
      verdict.context_id = 0;
      if (!info.checked) begin
        verdict.pass = 1;
        return verdict;
      end
      if (!enable) begin
        verdict.fault = FAULT_DISABLED;
        return verdict;
      end
      if (info.unsupported) begin
        verdict.fault = FAULT_UNSUPPORTED;
        return verdict;
      end
      index = int'(info.requester[7:0]);
      if (stream_error[index] == WORD_DOUBLE) begin
        verdict.fault = FAULT_TABLE_ECC;
        return verdict;
      end
      entry = stream[index];
      if (!entry.valid || entry.tag != info.requester[15:8]) begin
        verdict.fault = FAULT_NO_CONTEXT;
        return verdict;
      end
      verdict.has_context = 1;
      verdict.context_id = int'(entry.context_id);
      for (int g = 0; g < 8; g++) begin
        if (region_error[verdict.context_id][g] == WORD_DOUBLE) begin
          verdict.fault = FAULT_TABLE_ECC;
          return verdict;
        end
      end
      if (info.out_of_range) begin
        verdict.fault = FAULT_RANGE;
        return verdict;
      end
      partial = 0;
      denied = 0;
      for (int r = 0; r < 32; r++) begin
        region_t item;
        bit contains;
        bit overlaps;
        item = region[verdict.context_id][r];
        if (!(item.read || item.write)) continue;
        if (item.base > item.limit) continue;
        contains = (item.base <= info.first_page) && (info.last_page <= item.limit);
        overlaps = (item.base <= info.last_page) && (info.first_page <= item.limit);
        if (contains) begin
          if ((!info.access_read || item.read) && (!info.access_write || item.write)) begin
            verdict.pass = 1;
            verdict.fault = FAULT_NONE;
            return verdict;
          end
          denied = 1;
        end else if (overlaps) begin
          partial = 1;
        end
      end
      if (partial) verdict.fault = FAULT_PARTIAL;
      else if (denied) verdict.fault = FAULT_PERMISSION;
      else verdict.fault = FAULT_NO_REGION;
      return verdict;
    endfunction
  endclass


  // Table versions. A request may be judged by any version from the one in force at its arrival up
  // to the newest, because its lookup can start late.
  class impu_scoreboard;
    impu_tables versions [$];
    int version_response [$];
    int version_issue [$];
    int lookup_bound;
    tlp_list queues [3];
    int posted_arrivals;
    int next_number;
    record_t records [$];

    function new();
      impu_tables base;
      base = new();
      versions.push_back(base);
      version_response.push_back(0);
      version_issue.push_back(0);
      lookup_bound = 300;
      for (int c = 0; c < 3; c++) queues[c] = new();
    endfunction

    function impu_tables current();
      return versions[versions.size() - 1];
    endfunction

    function int newest();
      return versions.size() - 1;
    endfunction

    // Opens a new version for a table change whose response is still to come.
    function impu_tables change(int cycle);
      impu_tables next;
      next = current().copy();
      versions.push_back(next);
      version_response.push_back(-1);
      version_issue.push_back(cycle);
      return next;
    endfunction

    function void answered(impu_tables tables, int cycle);
      foreach (versions[v]) begin
        if (versions[v] == tables) version_response[v] = cycle;
      end
    endfunction

    function void reset_tables();
      impu_tables next;
      next = new();
      versions.delete();
      version_response.delete();
      version_issue.delete();
      versions.push_back(next);
      version_response.push_back(0);
      version_issue.push_back(0);
      for (int c = 0; c < 3; c++) begin
        tlp_list list;
        list = queues[c];
        foreach (list.items[i]) list.items[i].version_low = 0;
      end
    endfunction

    function int version_at(int cycle);
      int low;
      low = 0;
      for (int v = 0; v < versions.size(); v++) begin
        if (version_response[v] >= 0 && cycle >= version_response[v] + 4) low = v;
      end
      return low;
    endfunction

    // verdict range over the allowed versions: 1 pass, 0 blocked, -1 either
    function int pass_range(tlp_entry tlp);
      int passes;
      int blocks;
      passes = 0;
      blocks = 0;
      for (int v = tlp.version_low; v < versions.size(); v++) begin
        if (v > tlp.version_low && version_issue[v] > tlp.arrival_cycle + lookup_bound) break;
        if (versions[v].judge(tlp.info).pass) passes++;
        else blocks++;
      end
      if (blocks == 0) return 1;
      if (passes == 0) return 0;
      return -1;
    endfunction

    function void arrive(tlp_entry tlp, int cycle);
      verdict_t verdict;
      int range;
      tlp_list list;
      tlp.arrival_cycle = cycle;
      tlp.arrival_number = next_number;
      next_number++;
      tlp.posted_before = posted_arrivals;
      tlp.version_low = version_at(cycle);
      tlp.maybe_lost = 0;
      tlp.left = 0;
      if (tlp.info.tlp_class == CLASS_POSTED) posted_arrivals++;
      list = queues[tlp.info.tlp_class];
      list.items.push_back(tlp);
      range = pass_range(tlp);
      if (range == 0) begin
        bit same;
        verdict = current().judge(tlp.info);
        same = 1;
        for (int v = tlp.version_low; v < versions.size(); v++) begin
          verdict_t other;
          other = versions[v].judge(tlp.info);
          if (other.fault != verdict.fault || other.context_id != verdict.context_id) same = 0;
        end
        if (same) records.push_back(impu_codec::predict_record(tlp.info, verdict));
      end
    endfunction

    // After a core reset reaches the pins, anything inside may still leave or may be lost.
    function void reset_started();
      for (int c = 0; c < 3; c++) begin
        tlp_list list;
        list = queues[c];
        foreach (list.items[i]) list.items[i].maybe_lost = 1;
      end
    endfunction

    function void flush();
      for (int c = 0; c < 3; c++) begin
        tlp_list list;
        list = queues[c];
        list.items.delete();
      end
      records.delete();
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int c = 0; c < 3; c++) begin
        tlp_list list;
        list = queues[c];
        foreach (list.items[i]) begin
          if (list.items[i].maybe_lost) continue;
          if (c != CLASS_POSTED || pass_range(list.items[i]) == 1) count++;
        end
      end
      return count;
    endfunction

    // Matches a header seen at egress and returns the entry, or null after reporting an error.
    function tlp_entry depart(logic [127:0] header, bit abort, int cycle, output string message);
      header_info_t info;
      int tlp_class;
      tlp_entry tlp;
      int range;
      tlp_list list;
      tlp_list posted;
      message = "";
      info = impu_codec::decode(header);
      tlp_class = info.tlp_class;
      list = queues[tlp_class];
      posted = queues[CLASS_POSTED];
      while (1) begin
        if (list.items.size() == 0) begin
          message = $sformatf("unexpected TLP at egress, header %h", header);
          return null;
        end
        tlp = list.items[0];
        if (tlp.info.header == header) break;
        range = pass_range(tlp);
        if (tlp.maybe_lost || (tlp_class == CLASS_POSTED && range != 1)) begin
          void'(list.items.pop_front());
          continue;
        end
        message = $sformatf("class %0d out of order: expected header %h (sequence %0d), got %h", tlp_class, tlp.info.header, tlp.arrival_number, header);
        return null;
      end
      void'(list.items.pop_front());
      range = pass_range(tlp);
      if (tlp_class == CLASS_POSTED) begin
        if (abort) message = $sformatf("posted TLP %h left flagged for abort", header);
        else if (range == 0) message = $sformatf("blocked posted TLP %h left the block", header);
      end else if (tlp_class == CLASS_NONPOSTED) begin
        if (range == 1 && abort) message = $sformatf("passing request %h aborted", header);
        if (range == 0 && !abort) message = $sformatf("blocked request %h left without abort", header);
      end else if (abort) begin
        message = $sformatf("completion %h left flagged for abort", header);
      end
      if (tlp_class != CLASS_POSTED) begin
        // A non-posted TLP or completion waits for every earlier posted TLP.
        while (posted.items.size() > 0 && posted.items[0].posted_before < tlp.posted_before) begin
          tlp_entry head;
          head = posted.items[0];
          if (pass_range(head) == 1 && !head.maybe_lost) begin
            if (message == "") message = $sformatf("TLP %h passed posted TLP %h that arrived earlier", header, head.info.header);
            break;
          end
          void'(posted.items.pop_front());
        end
      end
      tlp.left = 1;
      tlp.leave_cycle = cycle;
      return tlp;
    endfunction
  endclass

endpackage
