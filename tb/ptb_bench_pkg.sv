// Yenisei-PTB bench definitions and memory model

package ptb_bench_pkg;

  // host link codes
  localparam logic [4:0] MEM_RD = 5'h00;
  localparam logic [4:0] MEM_RD_DATA = 5'h01;
  localparam logic [4:0] MEM_WR = 5'h08;
  localparam logic [4:0] MEM_WR_PTL = 5'h09;
  localparam logic [4:0] SNP_DATA = 5'h10;
  localparam logic [4:0] SNP_INV = 5'h11;
  localparam logic [4:0] SNP_CUR = 5'h12;
  localparam logic [4:0] H2D_GO = 5'h01;
  localparam logic [4:0] H2D_GO_WRITE_PULL = 5'h02;
  localparam logic [4:0] S2M_CMP = 5'h00;
  localparam logic [4:0] RSP_I_HIT_I = 5'h04;
  localparam logic [4:0] RSP_S_HIT_SE = 5'h05;
  localparam logic [4:0] RSP_I_FWD_M = 5'h06;
  localparam logic [4:0] RSP_S_FWD_M = 5'h07;

  // CHI request opcodes as the fabric RNs send them
  localparam logic [6:0] READ_NO_SNP = 7'h00;
  localparam logic [6:0] READ_ONCE = 7'h01;
  localparam logic [6:0] READ_SHARED = 7'h02;
  localparam logic [6:0] READ_UNIQUE = 7'h03;
  localparam logic [6:0] WRITE_BACK_FULL = 7'h08;
  localparam logic [6:0] WRITE_NO_SNP_FULL = 7'h09;
  localparam logic [6:0] WRITE_NO_SNP_PTL = 7'h0A;
  localparam logic [6:0] WRITE_UNIQUE_PTL = 7'h0B;

  // CHI response and data opcodes
  localparam logic [6:0] SNP_RESP = 7'h01;
  localparam logic [6:0] COMP_ACK = 7'h02;
  localparam logic [6:0] COMP = 7'h04;
  localparam logic [6:0] COMP_DBID_RESP = 7'h05;
  localparam logic [6:0] DBID_RESP = 7'h06;
  localparam logic [6:0] SNP_RESP_DATA = 7'h01;
  localparam logic [6:0] COPY_BACK_WR_DATA = 7'h02;
  localparam logic [6:0] NON_COPY_BACK_WR_DATA = 7'h03;
  localparam logic [6:0] COMP_DATA = 7'h04;

  // CHI resp field
  localparam logic [2:0] RESP_I = 3'd0;
  localparam logic [2:0] RESP_SC = 3'd1;
  localparam logic [2:0] RESP_UC = 3'd2;
  localparam logic [2:0] RESP_UD = 3'd3;
  localparam logic [2:0] RESP_I_PD = 3'd4;
  localparam logic [2:0] RESP_SC_PD = 3'd5;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LINK_STATUS = 12'h004;
  localparam logic [11:0] REG_RESERVE = 12'h008;
  localparam logic [11:0] REG_NODE_ID = 12'h00C;
  localparam logic [11:0] REG_CRD_HOST = 12'h010;
  localparam logic [11:0] REG_CRD_CHI = 12'h014;
  localparam logic [11:0] REG_STALE_COUNT = 12'h018;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h01C;
  localparam logic [11:0] REG_OCCUPANCY = 12'h020;
  localparam logic [11:0] REG_LINK_CONTROL = 12'h024;
  localparam logic [11:0] REG_MAP_TO_FABRIC = 12'h100;
  localparam logic [11:0] REG_MAP_TO_HOST = 12'h180;

  localparam logic [31:0] ID_VALUE = 32'h5054_4201;
  localparam logic [31:0] RESERVE_RESET = 32'h0008_0408;
  localparam logic [31:0] NODE_ID_RESET = 32'h0002_0001;
  localparam logic [31:0] CRD_HOST_RESET = 32'h0108_4210;
  localparam logic [31:0] CRD_CHI_RESET = 32'h0008_4210;

  // the tracker size is a parameter of the design, 96 to 128 entries
  localparam int MAX_ENTRIES = 128;
  localparam int MIN_ENTRIES = 96;

  // transaction kinds
  localparam int HOST_READ = 0;
  localparam int HOST_WRITE = 1;
  localparam int FABRIC_READ = 2;
  localparam int FABRIC_WRITE = 3;
  localparam int HOST_SNOOP = 4;

  // tracker classes
  localparam int CLASS_HREQ = 0;
  localparam int CLASS_FREQ = 1;
  localparam int CLASS_HSNP = 2;

  // memories
  localparam int DEVICE_MEMORY = 0;
  localparam int HOST_MEMORY = 1;

  // provider numbers that are not a transaction
  localparam int PROVIDER_INITIAL = 0;
  localparam int PROVIDER_RESET = -1;
  localparam int PROVIDER_MISSING = -2;

  // reset value of MAP_TO_FABRIC, entry n in bits 8n+7:8n
  function automatic logic [7:0] map_to_fabric_reset(int index);
    case (index)
      'h00: return 8'h84;
      'h01: return 8'h84;
      'h08: return 8'h9D;
      'h09: return 8'h9C;
      'h10: return 8'h83;
      'h11: return 8'h87;
      'h12: return 8'h81;
      default: return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] map_to_host_reset(int index);
    case (index)
      'h00: return 8'h81;
      'h01: return 8'h81;
      'h02: return 8'h82;
      'h03: return 8'h83;
      'h08: return 8'h88;
      'h09: return 8'h89;
      'h0A: return 8'h8A;
      'h0B: return 8'h8A;
      default: return 8'h00;
    endcase
  endfunction

  // header layouts
  function automatic logic [79:0] host_req_header(logic [4:0] opcode, logic [15:0] tag, logic [39:0] line);
    logic [79:0] header = '0;
    header[4:0] = opcode;
    header[20:5] = tag;
    header[60:21] = line;
    return header;
  endfunction

  function automatic logic [63:0] host_snoop_header(logic [4:0] opcode, logic [11:0] uqid, logic [39:0] line);
    logic [63:0] header = '0;
    header[4:0] = opcode;
    header[16:5] = uqid;
    header[56:17] = line;
    return header;
  endfunction

  function automatic logic [31:0] host_rsp_header(logic [4:0] opcode, logic [11:0] cqid, logic [11:0] uqid, logic [2:0] state);
    logic [31:0] header = '0;
    header[4:0] = opcode;
    header[16:5] = cqid;
    header[28:17] = uqid;
    header[31:29] = state;
    return header;
  endfunction

  function automatic logic [111:0] chi_req_header(logic [6:0] opcode, logic [11:0] txnid, logic [10:0] srcid,
                                                  logic [10:0] tgtid, logic [39:0] line, logic size, logic exp_comp_ack);
    logic [111:0] header = '0;
    header[6:0] = opcode;
    header[18:7] = txnid;
    header[29:19] = srcid;
    header[40:30] = tgtid;
    header[80:41] = line;
    header[81] = size;
    header[82] = exp_comp_ack;
    return header;
  endfunction

  function automatic logic [55:0] chi_rsp_header(logic [6:0] opcode, logic [11:0] txnid, logic [10:0] srcid,
                                                 logic [10:0] tgtid, logic [11:0] dbid, logic [2:0] resp);
    logic [55:0] header = '0;
    header[6:0] = opcode;
    header[18:7] = txnid;
    header[29:19] = srcid;
    header[40:30] = tgtid;
    header[52:41] = dbid;
    header[55:53] = resp;
    return header;
  endfunction

  function automatic logic [63:0] chi_dat_header(logic [6:0] opcode, logic [11:0] txnid, logic [10:0] srcid,
                                                 logic [10:0] tgtid, logic [11:0] dbid, logic [2:0] resp, logic data_id);
    logic [63:0] header = '0;
    header[6:0] = opcode;
    header[18:7] = txnid;
    header[29:19] = srcid;
    header[40:30] = tgtid;
    header[52:41] = dbid;
    header[55:53] = resp;
    header[56] = data_id;
    return header;
  endfunction

  // partial tag of a line, the same for both lines of an aligned pair
  function automatic logic [11:0] partial_tag(logic [39:0] line);
    return line[12:1] ^ line[24:13] ^ line[36:25] ^ {9'b0, line[39:37]};
  endfunction

  // initial memory contents
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [511:0] initial_line(int memory, logic [39:0] line);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word+:32] = mix32(line[31:0] ^ {line[39:32], 24'h0} ^ (32'(word) << 24) ^ (32'(memory) << 30) ^ 32'h5A17_C3E1);
    end
    return data;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int word = 0; word < 16; word++) data[32*word+:32] = $urandom();
    return data;
  endfunction

  function automatic logic [63:0] random_mask();
    logic [63:0] mask = {$urandom(), $urandom()};
    if (mask == '0) mask[$urandom_range(63, 0)] = 1'b1;
    return mask;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(32'(high - low), 0));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  typedef class Access;

  // One request as the bench issued it, and what has been seen of it
  class Txn;
    int serial;
    int kind;
    int epoch;
    string name;

    logic [4:0] host_opcode;
    logic [15:0] tag;
    logic [6:0] chi_opcode;
    logic [10:0] rn;
    logic [11:0] rn_txnid;
    bit pair;
    bit exp_comp_ack = 1'b1;
    bit expect_drop;
    logic [11:0] uqid;
    logic [39:0] line;
    logic [63:0] be[2];
    logic [511:0] data[2];

    // directed settings, negative where the partner's own setting applies
    int data_delay = -1;
    int ack_delay = -1;
    bit upper_first;
    int snoop_answer = -1;
    logic [511:0] snoop_data;
    bit copy_back_resp_i;
    // the RN sends its beat with resp I when a snoop took the line with data first
    bit resp_i_after_snoop;
    int bridge_answers;
    // a bridge answer has given out this line of the buffered copy-back
    bit buffer_gave_line[2];
    // the partner holds its answers until a test releases them
    bit hold_answers;
    // a snoop that only the fabric may answer
    bit must_forward;

    bit accepted;
    longint accept_order;
    int overtaken;
    longint c_req;
    real t_req;
    bit done;
    bit cancelled;
    longint c_done;

    // identifier that the bridge gave it
    bit id_seen;
    logic [11:0] bridge_id;
    longint c_id;

    // host request progress
    bit rwd_queued;
    bit rwd_sent;
    longint c_rwd;
    bit comp_in;
    bit dbid_in;
    longint c_dbid_in;
    logic [11:0] home_dbid;
    logic [10:0] home_srcid;
    bit data_at_home;
    bit cmp_ready;
    longint c_cmp_ready;
    int cmp_passed_answers;
    int cmp_passed_cmps;

    // fabric request progress
    bit dbid_out;
    longint c_dbid_out;
    int beats_sent;
    int beats_queued;
    int lines_received;
    bit ack_queued;
    bit ack_sent;
    longint c_ack;
    logic [2:0] beat_resp;

    // snoop progress
    bit forwarded;
    longint c_forward;
    logic [11:0] snoop_txnid;
    bit fabric_answered;
    longint c_fabric_answer;
    bit fabric_with_data;
    logic [2:0] fabric_resp;
    logic [511:0] fabric_data;
    bit host_rsp_seen;
    longint c_host_rsp;
    bit host_data_seen;
    logic [4:0] host_rsp_opcode;
    bit bridge_answer;
    Txn copy_back;
    int copy_back_half;

    Access access[2];

    function bit is_read();
      return kind == HOST_READ || kind == FABRIC_READ;
    endfunction

    function bit is_copy_back();
      return kind == FABRIC_WRITE && chi_opcode == WRITE_BACK_FULL;
    endfunction

    function int lines();
      return pair ? 2 : 1;
    endfunction

    extern function string describe();
  endclass

  // One line of one request, in the order of its memory
  class Access;
    int serial;
    Txn txn;
    int half;
    logic [39:0] line;
    bit is_write;
    bit partial;
    logic [63:0] be;
    logic [511:0] data;
    bit data_known;
    longint c_data;

    // seen at the memory's side
    bit issued;
    longint c_issue;
    logic [11:0] out_id;
    bit settled;
    longint c_settled;
    bit checked;
    longint c_checked;
    logic [511:0] received;
    int received_provider[64];
    Access merged_into;

    // host read of device memory
    bit comp_data_in;
    longint c_comp_data;

    // fabric read of host memory
    bit go_queued;
    bit go_in;
    longint c_go;
    logic [2:0] go_state;
    bit h2d_data_in;
    longint c_h2d_data;
    bit comp_data_out;

    // fabric write to host memory
    bit pull_in;
    longint c_pull;
    logic [11:0] pull_uqid;
    bit host_data_in;
    bit bogus_expected;
    bit snooped_by_bridge;
  endclass

  function string Txn::describe();
    string text = name;
    if (cancelled) return {text, " (cancelled)"};
    if (!accepted) return {text, " (not yet sent)"};
    case (kind)
      HOST_READ: text = {text, $sformatf(" issued=%0d comp_data=%0d", access[0].issued, access[0].comp_data_in)};
      HOST_WRITE: text = {text, $sformatf(" data_sent=%0d issued=%0d dbid=%0d comp=%0d data_at_home=%0d",
                                          rwd_sent, access[0].issued, dbid_in, comp_in, data_at_home)};
      FABRIC_READ: begin
        for (int half = 0; half < lines(); half++) begin
          text = {text, $sformatf(" line%0d issued=%0d go=%0d data=%0d comp_data=%0d", half, access[half].issued,
                                  access[half].go_in, access[half].h2d_data_in, access[half].comp_data_out)};
        end
        text = {text, $sformatf(" comp_ack=%0d", ack_sent)};
      end
      FABRIC_WRITE: begin
        text = {text, $sformatf(" dbid_resp=%0d beats=%0d", dbid_out, beats_sent)};
        for (int half = 0; half < lines(); half++) begin
          text = {text, $sformatf(" line%0d issued=%0d pull=%0d host_data=%0d", half, access[half].issued,
                                  access[half].pull_in, access[half].host_data_in)};
        end
      end
      default: text = {text, $sformatf(" forwarded=%0d fabric_answer=%0d host_rsp=%0d host_data=%0d",
                                       forwarded, fabric_answered, host_rsp_seen, host_data_seen)};
    endcase
    return text;
  endfunction

  // Per-line image and the accesses that are still open, oldest first
  class LineRecord;
    logic [511:0] data;
    int provider[64];
    Access list[$];
  endclass

  // open accesses of one partial tag, oldest first
  class TagRecord;
    Access list[$];
  endclass

  // Program-order model of one memory at byte level. Expected bytes come from
  // replaying the writes in arrival order on a copy of the line.
  class MemoryModel;
    string name;
    int memory;
    LineRecord lines[logic [39:0]];
    TagRecord tags[logic [11:0]];
    string label[int];

    function new(string model_name, int memory_number);
      name = model_name;
      memory = memory_number;
      label[PROVIDER_INITIAL] = "initial contents";
      label[PROVIDER_RESET] = "contents at the last core reset";
      label[PROVIDER_MISSING] = "none";
    endfunction

    function LineRecord record(logic [39:0] line);
      LineRecord entry;
      if (!lines.exists(line)) begin
        entry = new;
        entry.data = initial_line(memory, line);
        for (int b = 0; b < 64; b++) entry.provider[b] = PROVIDER_INITIAL;
        lines[line] = entry;
      end
      return lines[line];
    endfunction

    function TagRecord tag_record(logic [11:0] tag);
      TagRecord entry;
      if (!tags.exists(tag)) begin
        entry = new;
        tags[tag] = entry;
      end
      return tags[tag];
    endfunction

    function void add(Access access, string access_label);
      LineRecord entry = record(access.line);
      TagRecord tag_entry = tag_record(partial_tag(access.line));
      entry.list.push_back(access);
      tag_entry.list.push_back(access);
      label[access.serial] = access_label;
    endfunction

    function bit finished(Access access);
      if (access.txn.cancelled) return 1'b1;
      if (access.is_write) return access.data_known && access.settled && access.txn.done;
      return access.checked && access.txn.done;
    endfunction

    function string provider_name(int provider);
      if (label.exists(provider)) return label[provider];
      return $sformatf("access %0d", provider);
    endfunction

    // Replay the writes older than the read. A byte whose youngest older
    // writer has not delivered its data yet gets provider MISSING and the
    // writer in waiting_for.
    function void expected(Access read, output logic [511:0] data, output int provider[64], output int waiting_for[64]);
      LineRecord entry = record(read.line);
      data = entry.data;
      for (int b = 0; b < 64; b++) begin
        provider[b] = entry.provider[b];
        waiting_for[b] = 0;
      end
      foreach (entry.list[index]) begin
        Access older = entry.list[index];
        if (older == read) break;
        if (!older.is_write) continue;
        for (int b = 0; b < 64; b++) begin
          if (!older.be[b]) continue;
          if (older.data_known) begin
            data[8*b+:8] = older.data[8*b+:8];
            provider[b] = older.serial;
            waiting_for[b] = 0;
          end else begin
            provider[b] = PROVIDER_MISSING;
            waiting_for[b] = older.serial;
          end
        end
      end
    endfunction

    // Contents once every open write has landed
    function void final_line(logic [39:0] line, output logic [511:0] data, output int provider[64]);
      LineRecord entry = record(line);
      data = entry.data;
      for (int b = 0; b < 64; b++) provider[b] = entry.provider[b];
      foreach (entry.list[index]) begin
        Access older = entry.list[index];
        if (!older.is_write || !older.data_known) continue;
        for (int b = 0; b < 64; b++) begin
          if (older.be[b]) begin
            data[8*b+:8] = older.data[8*b+:8];
            provider[b] = older.serial;
          end
        end
      end
    endfunction

    // Fold finished accesses at the head of a line into its image
    function void retire(logic [39:0] line);
      LineRecord entry = record(line);
      TagRecord tag_entry = tag_record(partial_tag(line));
      while (tag_entry.list.size() > 0 && finished(tag_entry.list[0])) void'(tag_entry.list.pop_front());
      while (entry.list.size() > 0) begin
        Access head = entry.list[0];
        if (head.txn.cancelled) begin
          void'(entry.list.pop_front());
          continue;
        end
        if (head.is_write) begin
          if (!(head.data_known && head.settled && head.txn.done)) break;
          for (int b = 0; b < 64; b++) begin
            if (head.be[b]) begin
              entry.data[8*b+:8] = head.data[8*b+:8];
              entry.provider[b] = head.serial;
            end
          end
        end else if (!(head.checked && head.txn.done)) begin
          break;
        end
        void'(entry.list.pop_front());
      end
    endfunction

    // After a core reset the contents of a line are what its memory holds
    function void rebase(logic [39:0] line, logic [511:0] data);
      LineRecord entry = record(line);
      entry.data = data;
      for (int b = 0; b < 64; b++) entry.provider[b] = PROVIDER_RESET;
      entry.list.delete();
      tags.delete();
    endfunction
  endclass

  // Values that a register may have held over a span of time. A write may
  // take effect anywhere between the start and the end of its AHB access.
  class RegisterHistory;
    logic [31:0] value[$];
    real from[$];
    real certain[$];

    function new(logic [31:0] reset_value);
      value.push_back(reset_value);
      from.push_back(0.0);
      certain.push_back(0.0);
    endfunction

    function void written(logic [31:0] new_value, real start_ns, real end_ns);
      value.push_back(new_value);
      from.push_back(start_ns);
      certain.push_back(end_ns);
      if (value.size() > 64) begin
        void'(value.pop_front());
        void'(from.pop_front());
        void'(certain.pop_front());
      end
    endfunction

    // whether entry k may have been in effect at some time in the span
    function bit in_span(int k, real start_ns, real end_ns);
      real superseded = 1.0e30;
      for (int j = k + 1; j < value.size(); j++) begin
        if (certain[j] < superseded) superseded = certain[j];
      end
      return from[k] <= end_ns && superseded >= start_ns;
    endfunction

    // A write is possible from its address phase. Once it completes it is
    // certain, an ERROR removes it, and a cut access leaves it uncertain.
    function void start_write(logic [31:0] new_value, real start_ns);
      written(new_value, start_ns, 1.0e30);
    endfunction

    function void finish_write(real start_ns, real end_ns);
      for (int k = value.size() - 1; k > 0; k--) begin
        if (from[k] == start_ns && certain[k] >= 1.0e29) begin
          if (end_ns < 0.0) begin
            value.delete(k);
            from.delete(k);
            certain.delete(k);
          end else begin
            certain[k] = end_ns;
          end
          return;
        end
      end
    endfunction

    function bit possible(logic [31:0] mask, logic [31:0] wanted, real start_ns, real end_ns);
      for (int k = 0; k < value.size(); k++) begin
        if (in_span(k, start_ns, end_ns) && (value[k] & mask) == (wanted & mask)) return 1'b1;
      end
      return 1'b0;
    endfunction

    function logic [31:0] settled_value();
      int latest = 0;
      for (int k = 1; k < value.size(); k++) begin
        if (certain[k] < 1.0e29) latest = k;
      end
      return value[latest];
    endfunction

    function bit is_settled();
      return certain[certain.size() - 1] < 1.0e29;
    endfunction

    function logic [31:0] newest();
      return value[value.size() - 1];
    endfunction
  endclass

endpackage
