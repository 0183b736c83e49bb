// Yenisei-PTB top-level testbench

// Delays here are computed from the period and the reset lengths, which are
// never zero, so Verilator's warning on unknown delays is waived.
/* verilator lint_off ZERODLY */

module ptb_tb;
  import ptb_bench_pkg::*;

  // bench message kinds
  localparam int MSG_RAW = 0;
  localparam int MSG_HOST_READ = 1;
  localparam int MSG_HOST_WRITE = 2;
  localparam int MSG_RWD_DATA = 3;
  localparam int MSG_SNOOP = 4;
  localparam int MSG_GO = 5;
  localparam int MSG_GO_PULL = 6;
  localparam int MSG_H2D_DATA = 7;
  localparam int MSG_FABRIC_REQ = 8;
  localparam int MSG_COMP_ACK = 9;
  localparam int MSG_SNP_RESP = 10;
  localparam int MSG_HOME_RSP = 11;
  localparam int MSG_COMP_DATA = 12;
  localparam int MSG_WRITE_DATA = 13;
  localparam int MSG_SNP_RESP_DATA = 14;

  // what a raw message is meant to provoke
  localparam int RAW_PLAIN = 0;
  localparam int RAW_STALE = 1;
  localparam int RAW_UNSUPPORTED = 2;

  // inbound channels and VCs, bench to bridge
  localparam int CH_HOST_REQ = 0;
  localparam int CH_HOST_SNP = 1;
  localparam int CH_HOST_RSP = 2;
  localparam int CH_HOST_DAT = 3;
  localparam int CH_CHI_REQ = 4;
  localparam int CH_CHI_RSP = 5;
  localparam int CH_CHI_DAT = 6;
  localparam int IN_CHANNELS = 7;

  localparam int VC_HOST_REQ = 0;
  localparam int VC_HOST_RWD = 1;
  localparam int VC_HOST_SNP = 2;
  localparam int VC_HOST_RSP = 3;
  localparam int VC_HOST_RWD_DATA = 4;
  localparam int VC_HOST_H2D_DATA = 5;
  localparam int VC_CHI_REQ = 6;
  localparam int VC_CHI_RSP = 7;
  localparam int VC_CHI_DAT = 8;
  localparam int IN_VCS = 9;

  // outbound channels and VCs, bridge to bench
  localparam int OC_HOST_REQ = 0;
  localparam int OC_HOST_RSP = 1;
  localparam int OC_HOST_DAT = 2;
  localparam int OC_CHI_REQ = 3;
  localparam int OC_CHI_RSP = 4;
  localparam int OC_CHI_SNP = 5;
  localparam int OC_CHI_DAT = 6;
  localparam int OUT_CHANNELS = 7;

  localparam int OV_HOST_REQ = 0;
  localparam int OV_HOST_NDR = 1;
  localparam int OV_HOST_D2H_RSP = 2;
  localparam int OV_HOST_DRS = 3;
  localparam int OV_HOST_D2H_DATA = 4;
  localparam int OV_CHI_REQ = 5;
  localparam int OV_CHI_RSP = 6;
  localparam int OV_CHI_SNP = 7;
  localparam int OV_CHI_DAT = 8;
  localparam int OUT_VCS = 9;

  localparam int SIDE_HOST = 0;
  localparam int SIDE_CHI = 1;
  string side_name[2] = '{"host", "CHI"};

  // stages that a test can wait for
  localparam int SEEN_ISSUED = 0;
  localparam int SEEN_GO = 1;
  localparam int SEEN_PULL = 2;
  localparam int SEEN_DBID_IN = 3;
  localparam int SEEN_DBID_OUT = 4;

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_CUT = 2;

  localparam longint HELD = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam logic [10:0] RN_BASE = 11'h010;
  localparam int RN_COUNT = 4;

  typedef struct {
    longint due;
    int vc;
    int kind;
    int serial;
    int half;
    int intent;
    int epoch;
    logic [111:0] hdr;
    logic [15:0] id;
    logic [63:0] be;
    logic [511:0] data;
  } message_t;

  function automatic int channel_of(int vc);
    case (vc)
      VC_HOST_REQ, VC_HOST_RWD: return CH_HOST_REQ;
      VC_HOST_SNP: return CH_HOST_SNP;
      VC_HOST_RSP: return CH_HOST_RSP;
      VC_HOST_RWD_DATA, VC_HOST_H2D_DATA: return CH_HOST_DAT;
      VC_CHI_REQ: return CH_CHI_REQ;
      VC_CHI_RSP: return CH_CHI_RSP;
      default: return CH_CHI_DAT;
    endcase
  endfunction

  function automatic int side_of_channel(int channel);
    return channel < CH_CHI_REQ ? SIDE_HOST : SIDE_CHI;
  endfunction

  function automatic int side_of_out_vc(int vc);
    return vc < OV_CHI_REQ ? SIDE_HOST : SIDE_CHI;
  endfunction

  function automatic int initial_credits(int vc);
    return vc == VC_HOST_RWD_DATA ? 0 : 8;
  endfunction

  string vc_name[IN_VCS] = '{"host_rx_req vc 0", "host_rx_req vc 1", "host_rx_snp", "host_rx_rsp", "host_rx_dat vc 0",
                             "host_rx_dat vc 1", "chi_rx_req", "chi_rx_rsp", "chi_rx_dat"};
  string out_vc_name[OUT_VCS] = '{"host_tx_req", "host_tx_rsp vc 0", "host_tx_rsp vc 1", "host_tx_dat vc 0", "host_tx_dat vc 1",
                                  "chi_tx_req", "chi_tx_rsp", "chi_tx_snp", "chi_tx_dat"};

  // clocks and resets
  real core_period_ns = 0.943;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  // start high, so that the first assertion is an edge
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // scan held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

  // host link
  logic host_rx_req_valid = 1'b0;
  logic host_rx_req_ready;
  logic host_rx_req_vc = 1'b0;
  logic [79:0] host_rx_req_hdr = '0;
  logic [1:0] host_rx_req_crd;
  logic host_rx_snp_valid = 1'b0;
  logic host_rx_snp_ready;
  logic [63:0] host_rx_snp_hdr = '0;
  logic host_rx_snp_crd;
  logic host_rx_rsp_valid = 1'b0;
  logic host_rx_rsp_ready;
  logic [31:0] host_rx_rsp_hdr = '0;
  logic host_rx_rsp_crd;
  logic host_rx_dat_valid = 1'b0;
  logic host_rx_dat_ready;
  logic host_rx_dat_vc = 1'b0;
  logic [15:0] host_rx_dat_id = '0;
  logic [63:0] host_rx_dat_be = '0;
  logic [511:0] host_rx_dat_data = '0;
  logic [1:0] host_rx_dat_crd;
  logic host_tx_req_valid;
  logic host_tx_req_ready = 1'b0;
  logic [79:0] host_tx_req_hdr;
  logic host_tx_req_crd = 1'b0;
  logic host_tx_rsp_valid;
  logic host_tx_rsp_ready = 1'b0;
  logic host_tx_rsp_vc;
  logic [31:0] host_tx_rsp_hdr;
  logic [1:0] host_tx_rsp_crd = '0;
  logic host_tx_dat_valid;
  logic host_tx_dat_ready = 1'b0;
  logic host_tx_dat_vc;
  logic [15:0] host_tx_dat_id;
  logic [63:0] host_tx_dat_be;
  logic [511:0] host_tx_dat_data;
  logic [1:0] host_tx_dat_crd = '0;
  logic host_link_active_req;
  logic host_link_active_ack = 1'b0;

  // CHI fabric
  logic chi_rx_req_valid = 1'b0;
  logic chi_rx_req_ready;
  logic [111:0] chi_rx_req_hdr = '0;
  logic chi_rx_req_crd;
  logic chi_rx_rsp_valid = 1'b0;
  logic chi_rx_rsp_ready;
  logic [55:0] chi_rx_rsp_hdr = '0;
  logic chi_rx_rsp_crd;
  logic chi_rx_dat_valid = 1'b0;
  logic chi_rx_dat_ready;
  logic [63:0] chi_rx_dat_hdr = '0;
  logic [63:0] chi_rx_dat_be = '0;
  logic [511:0] chi_rx_dat_data = '0;
  logic chi_rx_dat_crd;
  logic chi_tx_req_valid;
  logic chi_tx_req_ready = 1'b0;
  logic [111:0] chi_tx_req_hdr;
  logic chi_tx_req_crd = 1'b0;
  logic chi_tx_rsp_valid;
  logic chi_tx_rsp_ready = 1'b0;
  logic [55:0] chi_tx_rsp_hdr;
  logic chi_tx_rsp_crd = 1'b0;
  logic chi_tx_snp_valid;
  logic chi_tx_snp_ready = 1'b0;
  logic [79:0] chi_tx_snp_hdr;
  logic chi_tx_snp_crd = 1'b0;
  logic chi_tx_dat_valid;
  logic chi_tx_dat_ready = 1'b0;
  logic [63:0] chi_tx_dat_hdr;
  logic [63:0] chi_tx_dat_be;
  logic [511:0] chi_tx_dat_data;
  logic chi_tx_dat_crd = 1'b0;
  logic chi_link_active_req;
  logic chi_link_active_ack = 1'b0;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // single slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  ptb dut (.*);

  // generate core_clk from the plusarg
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("note: no +period_ns given, core_clk runs at %0.3f ns", core_period_ns);
    end
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #((core_period_ns - high_ns) * 1ns) core_clk = 1'b1;
      #(high_ns * 1ns) core_clk = 1'b0;
    end
  end

  // generate cfg_clk with an odd phase to core_clk
  initial begin
    #(1.317ns);
    forever begin
      cfg_clk = 1'b1;
      #(2ns);
      cfg_clk = 1'b0;
      #(2ns);
    end
  end

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  //--------------------------------------------------------------------------
  // bench state
  //--------------------------------------------------------------------------

  string test_name = "";
  longint cycle = 0;
  int error_count = 0;
  string first_error = "";
  int next_serial_number = 1;
  int epoch = 0;

  // reset tracking
  int reset_edges = 0;
  bit in_reset = 1'b1;
  bit reset_acted = 1'b0;

  // inbound channels
  // Queue operations through an element of an array go astray inside class
  // methods in this simulator, so each queue is an object, always reached
  // through a handle of its own.
  class MessageQueue;
    message_t items[$];
  endclass

  class DueQueue;
    longint items[$];
  endclass

  MessageQueue inbound_queue[IN_CHANNELS];
  message_t rwd_queue[$];
  bit inbound_busy[IN_CHANNELS];
  message_t inbound_current[IN_CHANNELS];
  int inbound_credits[IN_VCS];
  longint credit_pulses[IN_VCS];
  longint inbound_sent[IN_VCS];
  longint rwd_headers = 0;

  // outbound channels
  int bridge_credits[OUT_VCS];
  DueQueue return_due[OUT_VCS];
  bit out_ready[OUT_CHANNELS];
  bit out_pulse[OUT_VCS];
  bit force_not_ready[OUT_CHANNELS];
  int channel_ready_percent[OUT_CHANNELS] = '{100, 100, 100, 100, 100, 100, 100};
  // ready only in every n-th cycle, 1 for every cycle
  int channel_ready_period[OUT_CHANNELS] = '{1, 1, 1, 1, 1, 1, 1};

  // link partners
  bit side_open[2];
  bit ack_out[2];
  longint ack_rise_due[2] = '{-1, -1};
  longint ack_fall_due[2] = '{-1, -1};
  bit previous_req[2];
  bit hold_ack[2];
  int ack_delay[2] = '{4, 4};
  int ack_drop_delay[2] = '{2, 2};
  int activations[2];
  bit keep_presented_on_reset = 1'b0;
  bit pulse_while_closed = 1'b0;
  bit expect_link_steady = 1'b0;

  // transactions
  Txn live[int];
  Txn all_txns[int];
  Txn host_by_tag[logic [15:0]];
  Txn home_by_txnid[logic [11:0]];
  Txn home_by_dbid[logic [11:0]];
  Txn rn_by_key[int];
  Access host_by_cqid[logic [11:0]];
  Access host_by_uqid[logic [11:0]];
  Txn snoop_by_uqid[logic [11:0]];
  Txn snoop_by_line[logic [39:0]];
  Txn snoop_by_txnid[logic [11:0]];
  Txn copy_backs[$];

  // memories behind the partners
  logic [511:0] device_memory[logic [39:0]];
  logic [511:0] host_memory[logic [39:0]];
  logic [511:0] forwarded_dirty[logic [39:0]];
  MemoryModel device_model;
  MemoryModel host_model;

  // register shadows
  RegisterHistory reserve_history;
  RegisterHistory node_history;
  RegisterHistory crd_host_history;
  RegisterHistory crd_chi_history;
  RegisterHistory map_fabric_history[32];
  RegisterHistory map_host_history[32];
  RegisterHistory link_control_history;
  int expected_stale = 0;
  int expected_errors = 0;

  // tracker entries as seen from outside
  // The number of entries is learned from the first fill of a run, 0 until then.
  int tracker_entries = 0;
  int live_owner[MAX_ENTRIES];
  int last_generation[MAX_ENTRIES];
  int hidden_allocations = 0;

  // identifier pools
  logic [15:0] next_tag = 16'h0001;
  logic [11:0] next_snoop_uqid = 12'h000;
  logic [11:0] next_pull_uqid = 12'h800;
  logic [11:0] next_home_dbid = 12'h000;
  logic [11:0] next_rn_txnid[RN_COUNT];

  // partner timing
  int home_read_min = 4;
  int home_read_max = 20;
  int home_write_min = 4;
  int home_write_max = 20;
  int home_comp_min = 0;
  int home_comp_max = 16;
  int comp_dbid_percent = 40;
  int home_alternate_srcid_percent = 30;
  bit home_hold = 1'b0;
  int host_go_min = 4;
  int host_go_max = 20;
  int host_data_min = 4;
  int host_data_max = 20;
  int host_pull_min = 4;
  int host_pull_max = 20;
  bit host_hold = 1'b0;
  bit host_hold_pull[logic [39:0]];
  int rn_data_min = 1;
  int rn_data_max = 12;
  int rn_ack_min = 1;
  int rn_ack_max = 8;
  int rwd_min = 0;
  int rwd_max = 8;
  int snoop_resp_min = 2;
  int snoop_resp_max = 16;
  int snoop_data_percent = 0;
  // answer with data by the parity of the entry, so that sweeps give every
  // entry both kinds; negative leaves it to snoop_data_percent
  int snoop_data_parity = -1;
  bit snoop_hold = 1'b0;
  int tx_ready_percent = 100;
  int credit_return_min = 0;
  int credit_return_max = 0;
  bit credit_return_hold = 1'b0;
  int inbound_valid_percent = 100;
  bit idle_junk = 1'b1;

  // traffic generators
  localparam int GEN_HOST_READ = 0;
  localparam int GEN_HOST_WRITE = 1;
  localparam int GEN_FABRIC_READ = 2;
  localparam int GEN_FABRIC_WRITE = 3;
  localparam int GEN_SNOOP = 4;
  int gen_rate[5];
  int gen_accumulator[5];
  int gen_live_cap[5] = '{64, 16, 64, 16, 64};
  int gen_queue_cap = 10;
  bit gen_random_lines = 1'b0;
  int gen_window = 32;
  int gen_pair_percent = 0;
  int gen_partial_percent = 50;
  int gen_copy_back_percent = 0;
  int gen_snoop_on_fabric_percent = 0;
  int gen_snoop_on_copy_back_percent = 0;
  int gen_upper_first_percent = 50;
  int gen_no_ack_percent = 30;
  int gen_repeat_every = 0;
  int gen_host_reads = 0;
  int gen_fabric_reads = 0;
  bit gen_snoop_after_go = 1'b0;
  bit gen_snoop_data_only = 1'b0;
  logic [39:0] chain_line = '0;
  bit chain_hold = 1'b0;
  longint gen_stream[5];
  int gen_live[5];

  localparam logic [39:0] DEVICE_REGION = 40'h00_0010_0000;
  localparam logic [39:0] HOST_REGION = 40'h00_0020_0000;
  localparam logic [39:0] SNOOP_REGION = 40'h00_0030_0000;
  localparam logic [39:0] COPY_BACK_REGION = 40'h00_0040_0000;

  // measurement
  bit measuring = 1'b0;
  longint window_start = 0;
  longint window_cycles = 0;
  longint headers_to_fabric = 0;
  longint headers_to_host = 0;
  longint buffer_writes = 0;
  longint buffer_reads = 0;
  bit record_latency = 1'b0;
  int worst_header_latency = 0;
  int worst_read_data_latency = 0;
  int worst_fabric_data_latency = 0;
  int worst_dbid_latency = 0;
  int worst_compdata_latency = 0;
  int compdata_latency_count = 0;
  // worst CompData latency from the later of GO and H2D data, by which came first
  localparam int ORDER_GO_FIRST = 0;
  localparam int ORDER_DATA_FIRST = 1;
  localparam int ORDER_SAME_EDGE = 2;
  int worst_compdata_by_order[3] = '{-1, -1, -1};
  string compdata_order_name[3] = '{"GO first", "data first", "GO and data at one edge"};

  // Turns on an output: a watched message counts the messages of other
  // entries that leave its port after it could be sent. COMP_SENDABLE is the
  // margin after a write's last line has left on host_tx_dat, and
  // REISSUE_SENDABLE the margin after the end of the older read of a line
  // (the MemData of a host read, the CompAck of a fabric read), which covers
  // the wake, the pick and the forced record read.
  localparam int COMP_SENDABLE = 8;
  localparam int REISSUE_SENDABLE = 24;
  bit watch_turns = 1'b0;
  int turn_limit = 0;
  longint turn_sendable[int];
  int turn_port[int];
  int turn_passed[int];
  string turn_name[int];
  Txn turn_follower[int];
  int worst_turn_passed[OUT_CHANNELS];
  int turns_taken[OUT_CHANNELS];

  // Waits on a whole data output: a watched data message counts the messages
  // of other transactions that leave its port, on either VC, from the first
  // edge at which its picker could commit it, while its own VC surely holds a
  // credit at the bridge. The first OUTPUT_IN_FLIGHT messages that leave from
  // then on are left out, because the formation register and the output queue
  // hold up to three messages committed before that edge. Each COMMIT_AFTER
  // value counts the edges from an inbound message to that first commit. A
  // response reaches its entry at the next edge, a bank takes the want at the
  // edge after, and the pick can commit at the third. A beat reaches its
  // entry one edge later, since it is written first. Read data comes two
  // edges later than a response, because its fast path and its second try
  // are offered first while the picker skips the entry.
  localparam int OUTPUT_IN_FLIGHT = 3;
  localparam int COMMIT_AFTER_COMP_DATA = 5;
  localparam int COMMIT_AFTER_GO = 3;
  localparam int COMMIT_AFTER_H2D_DATA = 5;
  localparam int COMMIT_AFTER_DBID = 3;
  localparam int COMMIT_AFTER_BEAT = 4;
  localparam int COMMIT_AFTER_PULL = 3;
  bit watch_outputs = 1'b0;
  int output_limit = 0;
  longint output_start[int];
  int output_port[int];
  int output_vc[int];
  int output_owner[int];
  int output_early[int];
  int output_passed[int];
  string output_name[int];
  int worst_output_passed[OUT_CHANNELS];
  string worst_output_name[OUT_CHANNELS];
  int output_waits[OUT_CHANNELS];
  int output_crowd[OUT_CHANNELS];
  int output_left_vc[OUT_VCS];
  int output_credits[OUT_VCS];
  bit credit_returned[OUT_VCS];
  bit credit_returned_before[OUT_VCS];

  // unsupported messages per inbound channel, and the cycles they took
  int unsupported_sent[IN_CHANNELS];
  longint unsupported_first[IN_CHANNELS];
  longint unsupported_last[IN_CHANNELS];

  // stale response injection
  localparam int WATCH_HOME = 0;
  localparam int WATCH_HOST = 1;
  localparam int WATCH_COMP_ACK = 2;
  localparam int WATCH_SNOOP = 3;
  int stale_watch_kind = WATCH_HOME;
  int forced_rn_txnid = -1;
  int stale_watch_index = -1;
  logic [11:0] stale_old_id = '0;
  int stale_injections = 0;

  // transfer log for debugging, +trace
  bit trace = 1'b0;
  // run on after an error, +keep_going
  bit keep_going = 1'b0;

  // A transaction that more than this many younger ones of its kind overtake
  // is starved, 0 while partners hold messages back on purpose
  int overtake_limit = 0;
  int worst_overtaken = 0;
  longint accept_count[5] = '{0, 0, 0, 0, 0};

  // A waiting Cmp lets at most CMP_TURN snoop responses pass on host_tx_rsp,
  // three already queued for the port and one more. CMP_SETTLE covers the
  // Comp's input queue and the pick.
  localparam int CMP_TURN = 4;
  localparam int CMP_SETTLE = 8;
  localparam int CMP_CREDIT_CYCLES = 4;
  bit watch_cmp_turn = 1'b1;
  int cmp_lost_run = 0;
  int worst_cmp_lost_run = 0;
  int worst_cmp_passed = 0;
  longint worst_cmp_wait = 0;
  int ndr_credit_cycles = 0;

  // lines whose dirty data a snoop took from the RN, for its later copy-back
  longint line_given_away[logic [39:0]];

  // watchdog
  longint last_progress = 0;
  longint progress_limit = 4000;
  longint cycle_limit = 400000;

  // one access at a time, served in the order posted
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    bit check;
    logic [31:0] expected;
    logic [31:0] mask;
    string what;
    int start_epoch;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  int ahb_posted = 0;
  int ahb_served = 0;
  int ahb_result_status[int];
  logic [31:0] ahb_result_data[int];

  // Partners, checkers and generators. They live in a class, so that each is
  // compiled once rather than copied into every caller.
  class Bench;

    //--------------------------------------------------------------------------
    // reporting
    //--------------------------------------------------------------------------

    static function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction

    static function void fail(string message);
      error_count++;
      if (first_error == "") first_error = message;
      $display("[%0d] ERROR: %s", cycle, message);
    endfunction

    static function bit reached(Txn t, int what);
      if (!t.accepted || t.access[0] == null) return 1'b0;
      case (what)
        SEEN_ISSUED: return t.access[0].issued;
        SEEN_GO: return t.access[0].go_in;
        SEEN_PULL: return t.access[0].pull_in;
        SEEN_DBID_IN: return t.dbid_in && t.rwd_sent;
        default: return t.dbid_out;
      endcase
    endfunction

    // every picker must come round to every waiting entry
    static function void count_overtakes(Txn done);
      int kind = gen_kind_of(done);
      foreach (live[serial]) begin
        Txn t = live[serial];
        if (!t.accepted || gen_kind_of(t) != kind || t.accept_order > done.accept_order) continue;
        t.overtaken++;
        if (t.overtaken > worst_overtaken) worst_overtaken = t.overtaken;
        if (t.overtaken > overtake_limit) begin
          fail($sformatf("%s starved: %0d younger requests of its kind completed first", t.describe(), t.overtaken));
          return;
        end
      end
    endfunction

    static function void dump_live();
      int shown = 0;
      foreach (live[serial]) begin
        if (shown < 16) $display("  outstanding: %s", live[serial].describe());
        shown++;
      end
      if (shown > 16) $display("  ... and %0d more", shown - 16);
    endfunction

    static function int next_serial();
      next_serial_number++;
      return next_serial_number - 1;
    endfunction

    //--------------------------------------------------------------------------
    // register views
    //--------------------------------------------------------------------------

    static function logic [10:0] node_id();
      logic [31:0] value = node_history.settled_value();
      return value[10:0];
    endfunction

    static function logic [10:0] home_id();
      logic [31:0] value = node_history.settled_value();
      return value[26:16];
    endfunction

    static function bit node_possible(logic [10:0] id, real start_ns);
      return node_history.possible(32'h0000_07FF, {21'h0, id}, start_ns, now_ns());
    endfunction

    static function bit home_possible(logic [10:0] id, real start_ns);
      return node_history.possible(32'h07FF_0000, {5'h0, id, 16'h0}, start_ns, now_ns());
    endfunction

    static function bit map_fabric_possible(logic [4:0] index, logic [6:0] opcode, real start_ns);
      return map_fabric_history[index].possible(32'h0000_00FF, {24'h0, 1'b1, opcode}, start_ns, now_ns());
    endfunction

    static function bit map_host_possible(logic [4:0] index, logic [4:0] opcode, real start_ns);
      return map_host_history[index].possible(32'h0000_009F, {24'h0, 3'b100, opcode}, start_ns, now_ns());
    endfunction

    // reserved ranges, FREQ pairs first, then HREQ, then HSNP
    static function bit index_allowed_by(logic [31:0] reserve, int class_id, int index);
      int pairs = int'(reserve[12:8]) == 0 ? 1 : int'(reserve[12:8]);
      int freq_end = 2 * pairs;
      int hreq_end = freq_end + int'(reserve[5:0]);
      int hsnp_end = hreq_end + int'(reserve[21:16]);
      if (index >= hsnp_end) return 1'b1;
      case (class_id)
        CLASS_FREQ: return index < freq_end;
        CLASS_HREQ: return index >= freq_end && index < hreq_end;
        default: return index >= hreq_end && index < hsnp_end;
      endcase
    endfunction

    static function int entries();
      return tracker_entries > 0 ? tracker_entries : MAX_ENTRIES;
    endfunction

    // The first fill of a run gives the size, every later one must agree
    static function void learn_entries(int count, string what);
      if (tracker_entries == 0) begin
        if (count < MIN_ENTRIES || count > MAX_ENTRIES) begin
          fail($sformatf("%s: the tracker holds %0d entries, outside %0d to %0d", what, count, MIN_ENTRIES, MAX_ENTRIES));
        end else begin
          tracker_entries = count;
          note($sformatf("%s: the tracker has %0d entries", what, count));
        end
      end else if (count != tracker_entries) begin
        fail($sformatf("%s: %0d entries in use, the tracker has %0d", what, count, tracker_entries));
      end
    endfunction

    static function bit index_allowed(int class_id, int index, real start_ns);
      for (int k = 0; k < reserve_history.value.size(); k++) begin
        if (reserve_history.in_span(k, start_ns, now_ns()) && index_allowed_by(reserve_history.value[k], class_id, index)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function int class_of(Txn t);
      if (t.kind == HOST_READ || t.kind == HOST_WRITE) return CLASS_HREQ;
      if (t.kind == HOST_SNOOP) return CLASS_HSNP;
      return CLASS_FREQ;
    endfunction

    static function string class_name(int class_id);
      case (class_id)
        CLASS_HREQ: return "HREQ";
        CLASS_FREQ: return "FREQ";
        default: return "HSNP";
      endcase
    endfunction

    //--------------------------------------------------------------------------
    // tracker entries seen through the bridge's identifiers
    //--------------------------------------------------------------------------

    static function void check_generation(int index, int generation, Txn t);
      int expected_generation = last_generation[index] < 0 ? 0 : (last_generation[index] + 1) % 32;
      int step_over = (generation - expected_generation + 32) % 32;
      if (step_over > hidden_allocations) begin
        fail($sformatf("%s: entry %0d came back with generation %0d, expected %0d (one more than its last use)",
                       t.name, index, generation, expected_generation));
      end
      last_generation[index] = generation;
    endfunction

    // first sight of an allocation
    static function void claim_entry(Txn t, logic [11:0] id, bit pair_lower);
      int index = int'(id[6:0]);
      int class_id = class_of(t);
      if (index + int'(pair_lower) >= entries()) fail($sformatf("%s: entry %0d does not exist", t.name, index + int'(pair_lower)));
      if (!index_allowed(class_id, index, t.t_req)) begin
        fail($sformatf("%s: %s allocated entry %0d, which RESERVE gives to another class", t.name, class_name(class_id), index));
      end
      if (pair_lower) begin
        if (index[0]) fail($sformatf("%s: 128-byte request at odd entry %0d, not an aligned pair", t.name, index));
        if (!index_allowed(class_id, index + 1, t.t_req)) begin
          fail($sformatf("%s: pair entry %0d belongs to another class", t.name, index + 1));
        end
      end
      check_generation(index, int'(id[11:7]), t);
      for (int k = 0; k <= int'(pair_lower); k++) begin
        int entry = index + k;
        if (live_owner[entry] != 0 && live_owner[entry] != t.serial) begin
          string other = "an older transaction";
          if (all_txns.exists(live_owner[entry])) other = all_txns[live_owner[entry]].name;
          fail($sformatf("%s: entry %0d reused while %s still expects responses on it", t.name, entry, other));
        end
        live_owner[entry] = t.serial;
      end
    endfunction

    // a line of a 128-byte read, whose lines come out one at a time
    static function void claim_pair_line(Txn t, Access access, logic [11:0] id);
      int index = int'(id[6:0]);
      Access other = t.access[1 - access.half];
      if ((index | 1) >= entries()) fail($sformatf("%s: entry %0d does not exist", t.name, index | 1));
      if (!index_allowed(CLASS_FREQ, index, t.t_req)) begin
        fail($sformatf("%s: FREQ allocated entry %0d, which RESERVE gives to another class", t.name, index));
      end
      if (other.issued) begin
        if (other.out_id[6:1] != id[6:1] || other.out_id[0] == id[0]) begin
          fail($sformatf("%s: its lines use entries %0d and %0d, not an aligned pair", t.name, other.out_id[6:0], id[6:0]));
        end
      end else begin
        if (!index_allowed(CLASS_FREQ, index ^ 1, t.t_req)) begin
          fail($sformatf("%s: pair entry %0d belongs to another class", t.name, index ^ 1));
        end
        for (int entry = index & ~1; entry <= (index | 1); entry++) begin
          if (live_owner[entry] != 0 && live_owner[entry] != t.serial) begin
            fail($sformatf("%s: entry %0d reused while another transaction still expects responses on it", t.name, entry));
          end
          live_owner[entry] = t.serial;
        end
      end
      check_generation(index, int'(id[11:7]), t);
    endfunction

    static function void release_entries(Txn t, logic [11:0] id, bit pair);
      for (int k = 0; k <= int'(pair); k++) begin
        int entry = int'(id[6:0]) + k;
        if (live_owner[entry] == t.serial) live_owner[entry] = 0;
      end
    endfunction

    //--------------------------------------------------------------------------
    // transactions
    //--------------------------------------------------------------------------

    static function void register_txn(Txn t);
      t.serial = next_serial();
      t.epoch = epoch;
      live[t.serial] = t;
      all_txns[t.serial] = t;
    endfunction

    static function void finish_txn(Txn t);
      if (t.done) begin
        fail($sformatf("%s completed twice", t.name));
        return;
      end
      t.done = 1'b1;
      t.c_done = cycle;
      if (turn_follower.exists(t.serial)) begin
        Txn follower = turn_follower[t.serial];
        turn_follower.delete(t.serial);
        follower_sendable(follower);
      end
      if (live.exists(t.serial)) live.delete(t.serial);
      if (overtake_limit > 0 && t.accepted) count_overtakes(t);
      for (int kind = 0; kind < 5; kind++) begin
        if (gen_kind_of(t) == kind && gen_live[kind] > 0) gen_live[kind]--;
      end
    endfunction

    // Watch a request or snoop that waited for the end of another transaction
    static function void follower_sendable(Txn follower);
      if (!follower.accepted) return;
      case (follower.kind)
        HOST_READ: if (!follower.access[0].issued) begin
          turn_wait(-follower.serial - 1, OC_CHI_REQ, cycle + longint'(REISSUE_SENDABLE), $sformatf("re-issue of %s", follower.name));
        end
        FABRIC_READ: if (!follower.access[0].issued) begin
          turn_wait(-follower.serial - 1, OC_HOST_REQ, cycle + longint'(REISSUE_SENDABLE), $sformatf("re-issue of %s", follower.name));
        end
        HOST_SNOOP: if (!follower.forwarded) begin
          turn_wait(-follower.serial - 1, OC_CHI_SNP, cycle + longint'(REISSUE_SENDABLE), $sformatf("held %s", follower.name));
        end
        default: ;
      endcase
    endfunction

    static function int gen_kind_of(Txn t);
      case (t.kind)
        HOST_READ: return GEN_HOST_READ;
        HOST_WRITE: return GEN_HOST_WRITE;
        FABRIC_READ: return GEN_FABRIC_READ;
        FABRIC_WRITE: return GEN_FABRIC_WRITE;
        default: return GEN_SNOOP;
      endcase
    endfunction

    static function logic [15:0] allocate_tag();
      while (host_by_tag.exists(next_tag)) next_tag++;
      next_tag++;
      return next_tag - 16'd1;
    endfunction

    static function logic [11:0] allocate_rn_txnid(int rn_number);
      logic [11:0] txnid = next_rn_txnid[rn_number];
      int attempts = 0;
      if (forced_rn_txnid >= 0) begin
        txnid = 12'(forced_rn_txnid);
        forced_rn_txnid = -1;
        return txnid;
      end
      while (rn_by_key.exists(int'({RN_BASE + 11'(rn_number), txnid})) && attempts < 4096) begin
        txnid++;
        attempts++;
      end
      next_rn_txnid[rn_number] = txnid + 12'd1;
      return txnid;
    endfunction

    static function logic [11:0] allocate_snoop_uqid();
      logic [11:0] uqid = next_snoop_uqid;
      while (snoop_by_uqid.exists(uqid)) uqid = (uqid + 12'd1) & 12'h7FF;
      next_snoop_uqid = (uqid + 12'd1) & 12'h7FF;
      return uqid;
    endfunction

    static function logic [11:0] allocate_pull_uqid();
      logic [11:0] uqid = next_pull_uqid;
      while (host_by_uqid.exists(uqid)) uqid = 12'h800 | ((uqid + 12'd1) & 12'h7FF);
      next_pull_uqid = 12'h800 | ((uqid + 12'd1) & 12'h7FF);
      return uqid;
    endfunction

    static function string host_opcode_name(logic [4:0] opcode);
      case (opcode)
        MEM_RD: return "MemRd";
        MEM_RD_DATA: return "MemRdData";
        MEM_WR: return "MemWr";
        MEM_WR_PTL: return "MemWrPtl";
        SNP_DATA: return "SnpData";
        SNP_INV: return "SnpInv";
        SNP_CUR: return "SnpCur";
        default: return $sformatf("opcode 0x%02h", opcode);
      endcase
    endfunction

    static function string chi_opcode_name(logic [6:0] opcode);
      case (opcode)
        READ_NO_SNP: return "ReadNoSnp";
        READ_ONCE: return "ReadOnce";
        READ_SHARED: return "ReadShared";
        READ_UNIQUE: return "ReadUnique";
        WRITE_BACK_FULL: return "WriteBackFull";
        WRITE_NO_SNP_FULL: return "WriteNoSnpFull";
        WRITE_NO_SNP_PTL: return "WriteNoSnpPtl";
        WRITE_UNIQUE_PTL: return "WriteUniquePtl";
        default: return $sformatf("opcode 0x%02h", opcode);
      endcase
    endfunction

    static function void push_message(int channel, message_t message);
      MessageQueue pending;
      pending = inbound_queue[channel];
      message.epoch = epoch;
      pending.items.push_back(message);
    endfunction

    static function message_t blank_message(int vc, int kind, int serial, longint due);
      message_t message;
      message.due = due;
      message.vc = vc;
      message.kind = kind;
      message.serial = serial;
      message.half = 0;
      message.intent = RAW_PLAIN;
      message.epoch = epoch;
      message.hdr = '0;
      message.id = '0;
      message.be = '0;
      message.data = '0;
      return message;
    endfunction

    static function Txn new_host_read(logic [39:0] line, logic [4:0] opcode, longint due);
      Txn t = new;
      message_t message;
      register_txn(t);
      t.kind = HOST_READ;
      t.host_opcode = opcode;
      t.tag = allocate_tag();
      t.line = line;
      t.name = $sformatf("host %s tag 0x%04h line 0x%010h", host_opcode_name(opcode), t.tag, line);
      host_by_tag[t.tag] = t;
      message = blank_message(VC_HOST_REQ, MSG_HOST_READ, t.serial, due);
      message.hdr = {32'h0, host_req_header(opcode, t.tag, line)};
      push_message(CH_HOST_REQ, message);
      return t;
    endfunction

    static function Txn new_host_write(logic [39:0] line, logic [4:0] opcode, logic [63:0] be, logic [511:0] data, longint due);
      Txn t = new;
      message_t message;
      register_txn(t);
      t.kind = HOST_WRITE;
      t.host_opcode = opcode;
      t.tag = allocate_tag();
      t.line = line;
      t.be[0] = opcode == MEM_WR ? '1 : be;
      t.data[0] = data;
      t.name = $sformatf("host %s tag 0x%04h line 0x%010h", host_opcode_name(opcode), t.tag, line);
      host_by_tag[t.tag] = t;
      message = blank_message(VC_HOST_RWD, MSG_HOST_WRITE, t.serial, due);
      message.hdr = {32'h0, host_req_header(opcode, t.tag, line)};
      push_message(CH_HOST_REQ, message);
      return t;
    endfunction

    static function Txn new_fabric_read(int rn_number, logic [39:0] line, logic [6:0] opcode, bit pair, longint due);
      Txn t = new;
      message_t message;
      register_txn(t);
      t.kind = FABRIC_READ;
      t.chi_opcode = opcode;
      t.rn = RN_BASE + 11'(rn_number);
      t.rn_txnid = allocate_rn_txnid(rn_number);
      t.pair = pair;
      t.line = pair ? {line[39:1], 1'b0} : line;
      t.upper_first = chance(gen_upper_first_percent);
      t.name = $sformatf("RN 0x%03h TxnID 0x%03h %s line 0x%010h", t.rn, t.rn_txnid, chi_opcode_name(opcode), t.line);
      if (pair) t.name = {t.name, " (128 bytes)"};
      rn_by_key[int'({t.rn, t.rn_txnid})] = t;
      message = blank_message(VC_CHI_REQ, MSG_FABRIC_REQ, t.serial, due);
      t.exp_comp_ack = !((opcode == READ_NO_SNP || opcode == READ_ONCE) && chance(gen_no_ack_percent));
      message.hdr = chi_req_header(opcode, t.rn_txnid, t.rn, node_id(), t.line, pair, t.exp_comp_ack);
      push_message(CH_CHI_REQ, message);
      return t;
    endfunction

    static function Txn new_fabric_write(int rn_number, logic [39:0] line, logic [6:0] opcode, bit pair,
                                            logic [63:0] be0, logic [511:0] data0, logic [63:0] be1, logic [511:0] data1,
                                            longint due);
      Txn t = new;
      message_t message;
      bit full = opcode == WRITE_NO_SNP_FULL || opcode == WRITE_BACK_FULL;
      register_txn(t);
      t.kind = FABRIC_WRITE;
      t.chi_opcode = opcode;
      t.rn = RN_BASE + 11'(rn_number);
      t.rn_txnid = allocate_rn_txnid(rn_number);
      t.pair = pair;
      t.line = pair ? {line[39:1], 1'b0} : line;
      t.be[0] = full ? '1 : be0;
      t.be[1] = full ? '1 : be1;
      t.data[0] = data0;
      t.data[1] = data1;
      t.upper_first = chance(gen_upper_first_percent);
      t.name = $sformatf("RN 0x%03h TxnID 0x%03h %s line 0x%010h", t.rn, t.rn_txnid, chi_opcode_name(opcode), t.line);
      if (pair) t.name = {t.name, " (128 bytes)"};
      rn_by_key[int'({t.rn, t.rn_txnid})] = t;
      if (opcode == WRITE_BACK_FULL) copy_backs.push_back(t);
      message = blank_message(VC_CHI_REQ, MSG_FABRIC_REQ, t.serial, due);
      message.hdr = chi_req_header(opcode, t.rn_txnid, t.rn, node_id(), t.line, pair, 1'b0);
      push_message(CH_CHI_REQ, message);
      return t;
    endfunction

    static function Txn new_snoop(logic [39:0] line, logic [4:0] opcode, longint due);
      Txn t = new;
      message_t message;
      register_txn(t);
      t.kind = HOST_SNOOP;
      t.host_opcode = opcode;
      t.uqid = allocate_snoop_uqid();
      t.line = line;
      t.name = $sformatf("host %s UQID 0x%03h line 0x%010h", host_opcode_name(opcode), t.uqid, line);
      snoop_by_uqid[t.uqid] = t;
      snoop_by_line[line] = t;
      message = blank_message(VC_HOST_SNP, MSG_SNOOP, t.serial, due);
      message.hdr = {48'h0, host_snoop_header(opcode, t.uqid, line)};
      push_message(CH_HOST_SNP, message);
      return t;
    endfunction

    // a message that no transaction owns: stale responses and unsupported requests
    static function void push_raw(int vc, logic [111:0] hdr, logic [15:0] id, logic [63:0] be, logic [511:0] data,
                                     int intent, longint due);
      message_t message = blank_message(vc, MSG_RAW, 0, due);
      message.hdr = hdr;
      message.id = id;
      message.be = be;
      message.data = data;
      message.intent = intent;
      push_message(channel_of(vc), message);
    endfunction

    //--------------------------------------------------------------------------
    // memory checks
    //--------------------------------------------------------------------------

    static function logic [511:0] device_line(logic [39:0] line);
      if (device_memory.exists(line)) return device_memory[line];
      return initial_line(DEVICE_MEMORY, line);
    endfunction

    static function logic [511:0] host_line(logic [39:0] line);
      if (host_memory.exists(line)) return host_memory[line];
      return initial_line(HOST_MEMORY, line);
    endfunction

    // name the write whose byte matches what was seen, for the report
    static function string seen_source(MemoryModel model, logic [39:0] line, int b, logic [7:0] value);
      LineRecord entry = model.record(line);
      string found = "";
      foreach (entry.list[index]) begin
        Access older = entry.list[index];
        if (older.is_write && older.be[b] && older.data[8*b+:8] == value) found = model.provider_name(older.serial);
      end
      if (found != "") return found;
      if (entry.data[8*b+:8] == value) return model.provider_name(entry.provider[b]);
      return "no write of this line";
    endfunction

    static function void check_line_data(MemoryModel model, Access access, logic [511:0] got, logic [63:0] be, string where);
      logic [511:0] want;
      int provider[64];
      int waiting[64];
      int wrong = 0;
      model.expected(access, want, provider, waiting);
      access.received = got;
      access.received_provider = provider;
      access.checked = 1'b1;
      access.c_checked = cycle;
      for (int b = 0; b < 64; b++) begin
        if (waiting[b] != 0 || !be[b] || got[8*b+:8] != want[8*b+:8]) wrong++;
      end
      if (wrong == 0) return;
      fail($sformatf("%s: line 0x%010h of %s has %0d wrong bytes", where, access.line, access.txn.name, wrong));
      for (int b = 0, shown = 0; b < 64 && shown < 16; b++) begin
        if (waiting[b] != 0) begin
          $display("    byte %2d: completed before its youngest older writer, %s, had delivered its data",
                   b, model.provider_name(waiting[b]));
          shown++;
        end else if (!be[b]) begin
          $display("    byte %2d: byte enable is low", b);
          shown++;
        end else if (got[8*b+:8] != want[8*b+:8]) begin
          $display("    byte %2d: got 0x%02h (matches %s), expected 0x%02h from %s", b, got[8*b+:8],
                   seen_source(model, access.line, b, got[8*b+:8]), want[8*b+:8], model.provider_name(provider[b]));
          shown++;
        end
      end
    endfunction

    static function void check_memory(MemoryModel model, string memory_name);
      int lines_checked = 0;
      foreach (model.lines[line]) begin
        logic [511:0] want;
        logic [511:0] have;
        int provider[64];
        int wrong = 0;
        model.final_line(line, want, provider);
        have = model.memory == DEVICE_MEMORY ? device_line(line) : host_line(line);
        lines_checked++;
        for (int b = 0; b < 64; b++) if (have[8*b+:8] != want[8*b+:8]) wrong++;
        if (wrong != 0) begin
          fail($sformatf("%s line 0x%010h holds %0d wrong bytes at the end", memory_name, line, wrong));
          for (int b = 0, shown = 0; b < 64 && shown < 16; b++) begin
            if (have[8*b+:8] != want[8*b+:8]) begin
              $display("    byte %2d: holds 0x%02h (matches %s), expected 0x%02h from %s", b, have[8*b+:8],
                       seen_source(model, line, b, have[8*b+:8]), want[8*b+:8], model.provider_name(provider[b]));
              shown++;
            end
          end
        end
      end
      note($sformatf("%s: %0d lines match the program-order model", memory_name, lines_checked));
    endfunction

    //--------------------------------------------------------------------------
    // ordering rules at the memories
    //--------------------------------------------------------------------------

    // A fabric write that never went to the host may have been merged into an
    // older write of its line that went later than its beat.
    static function Access merge_target(Access write, LineRecord entry);
      Access target = null;
      if (write.merged_into != null) return write.merged_into;
      if (!write.is_write || !write.partial || write.txn.pair || !write.data_known || write.issued) return null;
      foreach (entry.list[index]) begin
        Access older = entry.list[index];
        if (older == write) break;
        if (older.issued && older.is_write && !older.txn.pair && !older.txn.is_copy_back()) begin
          target = (older.c_issue >= write.c_data) ? older : null;
        end else if (!(older.is_write && older.partial && !older.txn.pair && !older.issued && older.data_known)) begin
          target = null;
        end
      end
      return target;
    endfunction

    // When a write's line reaches the host, the partial writes queued right
    // behind it whose beats were in before it left may have ridden along.
    static function void presume_merged(Access target);
      LineRecord entry = host_model.record(target.line);
      bit behind = 1'b0;
      foreach (entry.list[index]) begin
        Access younger = entry.list[index];
        if (younger == target) begin
          behind = 1'b1;
          continue;
        end
        if (!behind || younger.txn.cancelled) continue;
        if (!(younger.is_write && younger.partial && !younger.txn.pair && !younger.issued && younger.data_known
              && younger.c_data <= target.c_issue)) break;
        younger.merged_into = target;
        younger.settled = 1'b1;
        younger.c_settled = cycle;
      end
    endfunction

    // the access that a request for the line at the memory side stands for
    static function Access next_to_issue(MemoryModel model, logic [39:0] line, logic [11:0] id, string where);
      LineRecord entry = model.record(line);
      TagRecord tag_entry;
      Access found = null;

      // a fabric write is known by its DBID, which names its entry
      if (model.memory == HOST_MEMORY) begin
        foreach (entry.list[index]) begin
          Access candidate = entry.list[index];
          if (candidate.issued || candidate.txn.cancelled || !candidate.is_write || !candidate.txn.dbid_out) continue;
          if (!candidate.txn.pair && candidate.txn.bridge_id == id) found = candidate;
          if (candidate.txn.pair && candidate.txn.bridge_id[6:1] == id[6:1]) found = candidate;
          if (found != null) break;
        end
      end
      if (found == null) begin
        foreach (entry.list[index]) begin
          Access candidate = entry.list[index];
          if (candidate.issued || candidate.txn.cancelled || candidate.merged_into != null) continue;
          if (model.memory == HOST_MEMORY && candidate.is_write) continue;
          found = candidate;
          break;
        end
      end
      if (found == null) begin
        fail($sformatf("%s for line 0x%010h with ID 0x%03h, which has no request waiting", where, line, id));
        return null;
      end

      // a write that goes on its own after all was not merged
      if (found.merged_into != null) begin
        found.merged_into = null;
        found.settled = 1'b0;
      end
      tag_entry = model.tag_record(partial_tag(line));
      foreach (tag_entry.list[index]) begin
        Access older = tag_entry.list[index];
        Access target;
        if (older == found) break;
        if (older.settled || older.txn.cancelled || older.txn == found.txn) continue;
        target = merge_target(older, model.record(older.line));
        if (target != null && target.settled) begin
          older.merged_into = target;
          continue;
        end
        fail($sformatf("%s for %s went ahead of the older %s of the same partial tag", where, found.txn.name, older.txn.name));
      end
      return found;
    endfunction

    //--------------------------------------------------------------------------
    // bench to bridge
    //--------------------------------------------------------------------------

    static function Access add_access(MemoryModel model, Txn t, int half);
      Access access = new;
      access.serial = next_serial();
      access.txn = t;
      access.half = half;
      access.line = t.line + 40'(half);
      access.is_write = t.kind == HOST_WRITE || t.kind == FABRIC_WRITE;
      access.partial = t.host_opcode == MEM_WR_PTL && t.kind == HOST_WRITE
                       || t.kind == FABRIC_WRITE && (t.chi_opcode == WRITE_NO_SNP_PTL || t.chi_opcode == WRITE_UNIQUE_PTL);
      access.be = access.is_write ? t.be[half] : '1;
      access.data = t.data[half];
      t.access[half] = access;
      model.add(access, t.pair ? $sformatf("%s (%s line)", t.name, half == 0 ? "lower" : "upper") : t.name);
      return access;
    endfunction

    static function void accept_request(Txn t);
      t.accepted = 1'b1;
      t.accept_order = accept_count[gen_kind_of(t)];
      accept_count[gen_kind_of(t)]++;
      t.c_req = cycle;
      t.t_req = now_ns();
      case (t.kind)
        HOST_READ: void'(add_access(device_model, t, 0));
        HOST_WRITE: begin
          message_t beat = blank_message(VC_HOST_RWD_DATA, MSG_RWD_DATA, t.serial,
                                         after(t.data_delay >= 0 ? t.data_delay : random_range(rwd_min, rwd_max)));
          void'(add_access(device_model, t, 0));
          beat.be = t.be[0];
          beat.data = t.data[0];
          beat.epoch = epoch;
          rwd_queue.push_back(beat);
          rwd_headers++;
        end
        FABRIC_READ, FABRIC_WRITE: begin
          for (int half = 0; half < t.lines(); half++) void'(add_access(host_model, t, half));
        end
        default: accept_snoop(t);
      endcase
    endfunction

    // the copy-back that holds the snoop's line in the line buffer now
    static function void resolve_copy_back(Txn t);
      foreach (copy_backs[index]) begin
        Txn copy_back = copy_backs[index];
        logic [39:0] offset = t.line - copy_back.line;
        if (copy_back.done || copy_back.cancelled || !copy_back.accepted || offset >= 40'(copy_back.lines())) continue;
        if (!copy_back.dbid_out || copy_back.access[int'(offset[0])].pull_in) continue;
        t.copy_back = copy_back;
        t.copy_back_half = int'(offset[0]);
        return;
      end
    endfunction

    // decide whether the bridge must answer a snoop itself from a copy-back
    static function void accept_snoop(Txn t);
      t.bridge_answer = 1'b0;
      t.copy_back = null;
      // Copy-backs of one line go one after the other, so the oldest that has
      // not had its pull is the one that is, or will be, in the line buffer.
      foreach (copy_backs[index]) begin
        Txn copy_back = copy_backs[index];
        logic [39:0] offset = t.line - copy_back.line;
        int half = int'(offset[0]);
        if (copy_back.done || copy_back.cancelled || !copy_back.accepted || offset >= 40'(copy_back.lines())) continue;
        if (copy_back.access[half].pull_in) continue;
        t.copy_back = copy_back;
        t.copy_back_half = half;
        if (copy_back.dbid_out && cycle > copy_back.c_dbid_out + 4) t.bridge_answer = 1'b1;
        break;
      end
    endfunction

    static function void inbound_transferred(int channel, message_t message);
      Txn t = null;
      Access access;
      if (message.serial != 0 && all_txns.exists(message.serial)) t = all_txns[message.serial];
      inbound_sent[message.vc]++;
      last_progress = cycle;
      if (measuring && (channel == CH_HOST_DAT || channel == CH_CHI_DAT)) buffer_writes++;
      if (message.kind == MSG_RAW) begin
        if (message.intent == RAW_STALE) expected_stale++;
        if (message.intent == RAW_UNSUPPORTED) begin
          expected_errors++;
          if (unsupported_sent[channel] == 0) unsupported_first[channel] = cycle;
          unsupported_sent[channel]++;
          unsupported_last[channel] = cycle;
        end
        return;
      end
      if (t == null || t.cancelled) return;
      access = t.access[message.half];
      case (message.kind)
        MSG_HOST_READ, MSG_HOST_WRITE, MSG_FABRIC_REQ, MSG_SNOOP: accept_request(t);
        MSG_RWD_DATA: begin
          t.rwd_sent = 1'b1;
          t.c_rwd = cycle;
          access.data_known = 1'b1;
          access.c_data = cycle;
          if (t.dbid_in) ncb_wait(t);
        end
        MSG_GO: begin
          access.go_in = 1'b1;
          access.c_go = cycle;
          if (access.h2d_data_in) turn_wait(access.serial, OC_CHI_DAT, cycle + 5, $sformatf("CompData of line 0x%010h for %s", access.line, t.name));
          if (access.h2d_data_in) compdata_wait(access);
          if (gen_snoop_after_go && !t.pair && !snoop_by_line.exists(t.line)) begin
            turn_follower[t.serial] = new_snoop(t.line, SNP_INV, after(SNOOP_AFTER_GO));
            gen_live[GEN_SNOOP]++;
          end
        end
        MSG_GO_PULL: begin
          access.pull_in = 1'b1;
          access.c_pull = cycle;
          output_wait(access.serial, OC_HOST_DAT, OV_HOST_D2H_DATA, t.serial, cycle + longint'(COMMIT_AFTER_PULL),
                      $sformatf("D2H data of line 0x%010h for %s", access.line, t.name));

          // A snoop may wait in the bridge's input queue, so one that has not
          // been answered yet may meet the copy-back before or after its pull.
          if (t.is_copy_back()) begin
            foreach (live[serial]) begin
              Txn snoop = live[serial];
              if (snoop.kind == HOST_SNOOP && snoop.copy_back == t && !snoop.forwarded && !snoop.host_rsp_seen) snoop.bridge_answer = 1'b0;
            end
          end
        end
        MSG_H2D_DATA: begin
          access.h2d_data_in = 1'b1;
          access.c_h2d_data = cycle;
          if (access.go_in) turn_wait(access.serial, OC_CHI_DAT, cycle + 5, $sformatf("CompData of line 0x%010h for %s", access.line, t.name));
          if (access.go_in) compdata_wait(access);
        end
        MSG_COMP_ACK: begin
          t.ack_sent = 1'b1;
          t.c_ack = cycle;
          fabric_read_complete(t);
        end
        MSG_SNP_RESP, MSG_SNP_RESP_DATA: begin
          t.fabric_answered = 1'b1;
          t.c_fabric_answer = cycle;
          if (t.fabric_with_data && t.fabric_resp == RESP_I_PD) line_given_away[t.line] = cycle;
          snoop_by_txnid.delete(t.snoop_txnid);
        end
        MSG_HOME_RSP: begin
          logic [6:0] opcode = message.hdr[6:0];
          if (opcode == DBID_RESP || opcode == COMP_DBID_RESP) begin
            t.dbid_in = 1'b1;
            t.c_dbid_in = cycle;
            if (t.rwd_sent) ncb_wait(t);
          end
          if (opcode == COMP || opcode == COMP_DBID_RESP) t.comp_in = 1'b1;
          host_write_progress(t);
        end
        MSG_COMP_DATA: begin
          access.comp_data_in = 1'b1;
          access.c_comp_data = cycle;
          turn_wait(t.serial, OC_HOST_DAT, cycle + 5, $sformatf("MemData for %s", t.name));
          output_wait(t.serial, OC_HOST_DAT, OV_HOST_DRS, t.serial, cycle + longint'(COMMIT_AFTER_COMP_DATA), $sformatf("MemData for %s", t.name));
          access.settled = 1'b1;
          access.c_settled = cycle;
          home_by_txnid.delete(t.bridge_id);
        end
        MSG_WRITE_DATA: begin
          t.beats_sent++;
          access.data_known = 1'b1;
          access.c_data = cycle;
        end
        default: ;
      endcase
    endfunction

    // A write's data waits from the later of its DBIDResp and its beat, once
    static function void ncb_wait(Txn t);
      if (t.data_at_home) return;
      output_wait(t.serial, OC_CHI_DAT, OV_CHI_DAT, t.serial,
                  max_long(t.c_dbid_in + longint'(COMMIT_AFTER_DBID), t.c_rwd + longint'(COMMIT_AFTER_BEAT)),
                  $sformatf("NonCopyBackWrData for %s (DBIDResp at edge %0d, beat at edge %0d)", t.name, t.c_dbid_in, t.c_rwd));
    endfunction

    static function void compdata_wait(Access access);
      if (access.comp_data_out) return;
      output_wait(access.serial, OC_CHI_DAT, OV_CHI_DAT, access.txn.serial,
                  max_long(access.c_go + longint'(COMMIT_AFTER_GO), access.c_h2d_data + longint'(COMMIT_AFTER_H2D_DATA)),
                  $sformatf("CompData of line 0x%010h for %s (GO at edge %0d, H2D data at edge %0d)", access.line, access.txn.name,
                            access.c_go, access.c_h2d_data));
    endfunction

    // a fabric read ends at its CompAck, or at its last CompData without one
    static function void fabric_read_complete(Txn t);
      for (int half = 0; half < t.lines(); half++) begin
        Access line_access = t.access[half];
        line_access.settled = 1'b1;
        line_access.c_settled = cycle;
        if (line_access.issued && host_by_cqid.exists(line_access.out_id) && host_by_cqid[line_access.out_id] == line_access) begin
          host_by_cqid.delete(line_access.out_id);
        end
      end
      release_entries(t, t.bridge_id, t.pair);
      finish_txn(t);
      for (int half = 0; half < t.lines(); half++) host_model.retire(t.access[half].line);
      rn_by_key.delete(int'({t.rn, t.rn_txnid}));
    endfunction

    static function void host_write_progress(Txn t);
      if (t.comp_in && t.data_at_home && !t.cmp_ready) begin
        t.cmp_ready = 1'b1;
        t.c_cmp_ready = cycle;
      end
      if (t.comp_in && t.data_at_home && !t.access[0].settled) begin
        t.access[0].settled = 1'b1;
        t.access[0].c_settled = cycle;
        home_by_txnid.delete(t.bridge_id);
      end
    endfunction

    // fill what the partner reads at the moment it offers the message
    static function message_t prepare_message(message_t message);
      Txn t;
      if (message.kind == MSG_RAW || !all_txns.exists(message.serial)) return message;
      t = all_txns[message.serial];
      if (message.kind == MSG_COMP_DATA) message.data = device_line(t.line);
      if (message.kind == MSG_H2D_DATA) message.data = host_line(t.access[message.half].line);
      return message;
    endfunction

    static function bit eligible(message_t message);
      return message.due <= cycle && inbound_credits[message.vc] > 0;
    endfunction

    static function int pick(int channel);
      MessageQueue pending;
      int best = -1;
      pending = inbound_queue[channel];
      foreach (pending.items[index]) begin
        if (!eligible(pending.items[index])) continue;
        if (best < 0 || pending.items[index].due < pending.items[best].due) best = index;
      end
      return best;
    endfunction

    static function void choose_inbound();
      for (int channel = 0; channel < IN_CHANNELS; channel++) begin
        int best;
        message_t message;
        MessageQueue pending;
        pending = inbound_queue[channel];
        if (inbound_busy[channel] || !side_open[side_of_channel(channel)]) continue;
        if (!chance(inbound_valid_percent)) continue;
        best = pick(channel);
        if (channel == CH_HOST_DAT && rwd_queue.size() > 0 && eligible(rwd_queue[0])) begin
          if (best < 0 || rwd_queue[0].due <= pending.items[best].due || chance(50)) begin
            message = rwd_queue.pop_front();
            best = -2;
          end
        end
        if (best == -1) continue;
        if (best >= 0) begin
          message = pending.items[best];
          pending.items.delete(best);
        end
        inbound_credits[message.vc]--;
        if (trace) note($sformatf("offer %s", vc_name[message.vc]));
        message = prepare_message(message);
        inbound_current[channel] = message;
        inbound_busy[channel] = 1'b1;
      end
    endfunction

    //--------------------------------------------------------------------------
    // host link partner: the host CPU, its home agent and its memory
    //--------------------------------------------------------------------------

    static function logic [2:0] go_state_for(logic [6:0] opcode);
      case (opcode)
        READ_UNIQUE: return chance(50) ? 3'd2 : 3'd3;
        READ_SHARED: return chance(50) ? 3'd1 : 3'd2;
        default: return 3'd0;
      endcase
    endfunction

    static function void host_request_in(logic [79:0] hdr);
      logic [4:0] opcode = hdr[4:0];
      logic [11:0] cqid = hdr[16:5];
      logic [39:0] line = hdr[56:17];
      Access access;
      Txn t;
      if (hdr[79:57] != '0) fail($sformatf("host_tx_req reserved bits set: 0x%020h", hdr));
      access = next_to_issue(host_model, line, cqid, "host_tx_req");
      if (access == null) return;
      t = access.txn;
      if (!map_host_possible(t.chi_opcode[4:0], opcode, t.t_req) || t.chi_opcode[6:5] != 2'b00) begin
        fail($sformatf("host_tx_req opcode 0x%02h for %s is not MAP_TO_HOST[0x%02h]", opcode, t.name, t.chi_opcode));
      end
      if (access.is_write && !access.data_known) fail($sformatf("host_tx_req for %s before its write data arrived", t.name));
      if (host_by_cqid.exists(cqid)) fail($sformatf("CQID 0x%03h of %s is still in use by %s", cqid, t.name, host_by_cqid[cqid].txn.name));
      turn_taken(-t.serial - 1);
      access.issued = 1'b1;
      access.c_issue = cycle;
      access.out_id = cqid;
      host_by_cqid[cqid] = access;
      if (record_latency && t.kind == FABRIC_READ) begin
        worst_header_latency = max_int(worst_header_latency, int'(cycle - t.c_req));
      end

      // entry of this line
      if (t.kind == FABRIC_READ && !t.pair) begin
        claim_entry(t, cqid, 1'b0);
        t.bridge_id = cqid;
      end else if (t.kind == FABRIC_READ) begin
        claim_pair_line(t, access, cqid);
      end else if (!t.pair) begin
        if (cqid != t.bridge_id) fail($sformatf("%s: host_tx_req CQID 0x%03h differs from its DBID 0x%03h", t.name, cqid, t.bridge_id));
      end else begin
        Access other = t.access[1 - access.half];
        if (cqid[6:1] != t.bridge_id[6:1] || other.issued && other.out_id[0] == cqid[0]) begin
          fail($sformatf("%s: line 0x%010h has CQID 0x%03h, not an entry of the pair of DBID 0x%03h", t.name, line, cqid, t.bridge_id));
        end else if (!cqid[0] && cqid != t.bridge_id) begin
          fail($sformatf("%s: CQID 0x%03h of the lower entry differs from its DBID 0x%03h", t.name, cqid, t.bridge_id));
        end else if (cqid[0]) begin
          check_generation(int'(cqid[6:0]), int'(cqid[11:7]), t);
        end
      end

      // stale responses for an entry in reuse
      if (stale_watch_kind == WATCH_HOST && stale_watch_index == int'(cqid[6:0]) && cqid != stale_old_id && t.kind == FABRIC_READ) begin
        push_raw(VC_HOST_RSP, {80'h0, host_rsp_header(H2D_GO, stale_old_id, 12'h0, 3'd3)}, '0, '0, '0, RAW_STALE, cycle);
        push_raw(VC_HOST_H2D_DATA, '0, {4'h0, stale_old_id}, '1, random_line(), RAW_STALE, cycle);
        stale_watch_index = -1;
        stale_injections += 2;
      end

      // answer
      if (t.kind == FABRIC_READ) begin
        message_t go = blank_message(VC_HOST_RSP, MSG_GO, t.serial, 0);
        message_t data = blank_message(VC_HOST_H2D_DATA, MSG_H2D_DATA, t.serial, 0);
        int bias = (t.pair && (access.half == 1) == t.upper_first) ? 0 : (t.pair ? 12 : 0);
        access.go_state = go_state_for(t.chi_opcode);
        go.half = access.half;
        go.hdr = {80'h0, host_rsp_header(H2D_GO, cqid, 12'h0, access.go_state)};
        go.due = (host_hold || t.hold_answers) ? HELD : after(bias + random_range(host_go_min, host_go_max));
        data.half = access.half;
        data.id = {4'h0, cqid};
        data.be = '1;
        data.due = (host_hold || t.hold_answers) ? HELD : after(bias + random_range(host_data_min, host_data_max));
        push_message(CH_HOST_RSP, go);
        push_message(CH_HOST_DAT, data);
      end else begin
        message_t pull = blank_message(VC_HOST_RSP, MSG_GO_PULL, t.serial, 0);
        int bias = (t.pair && (access.half == 1) == t.upper_first) ? 0 : (t.pair ? 12 : 0);
        access.pull_uqid = allocate_pull_uqid();
        host_by_uqid[access.pull_uqid] = access;
        pull.half = access.half;
        pull.hdr = {80'h0, host_rsp_header(H2D_GO_WRITE_PULL, cqid, access.pull_uqid, 3'd0)};
        pull.due = (host_hold || host_hold_pull.exists(line)) ? HELD : after(bias + random_range(host_pull_min, host_pull_max));
        push_message(CH_HOST_RSP, pull);
      end
    endfunction

    static function longint after(int delay);
      longint wait_for = 64'(delay);
      return cycle + wait_for;
    endfunction

    static function int max_int(int a, int b);
      return a > b ? a : b;
    endfunction

    static function void host_response_in(logic vc, logic [31:0] hdr);
      logic [4:0] opcode = hdr[4:0];
      if (vc == 1'b0) begin
        logic [15:0] tag = hdr[20:5];
        Txn t;
        if (hdr[31:21] != '0) fail($sformatf("host_tx_rsp vc 0 reserved bits set: 0x%08h", hdr));
        if (opcode != S2M_CMP) fail($sformatf("host_tx_rsp vc 0 opcode 0x%02h, expected Cmp", opcode));
        if (!host_by_tag.exists(tag) || host_by_tag[tag].kind != HOST_WRITE || !host_by_tag[tag].accepted) begin
          fail($sformatf("Cmp with tag 0x%04h, which no host write is waiting for", tag));
          return;
        end
        t = host_by_tag[tag];
        if (!t.comp_in || !t.data_at_home) fail($sformatf("Cmp for %s before Comp was in and its data had left", t.describe()));
        release_entries(t, t.bridge_id, 1'b0);
        host_by_tag.delete(tag);
        finish_txn(t);
        device_model.retire(t.line);
      end else begin
        logic [11:0] uqid = hdr[16:5];
        Txn t;
        logic [4:0] expected_opcode;
        if (hdr[31:17] != '0) fail($sformatf("host_tx_rsp vc 1 reserved bits set: 0x%08h", hdr));
        if (!snoop_by_uqid.exists(uqid) || !snoop_by_uqid[uqid].accepted) begin
          fail($sformatf("D2H response 0x%02h with UQID 0x%03h, which no snoop is waiting for", opcode, uqid));
          return;
        end
        t = snoop_by_uqid[uqid];
        if (t.host_rsp_seen) begin
          fail($sformatf("%s answered twice", t.name));
          return;
        end
        t.host_rsp_seen = 1'b1;
        t.c_host_rsp = cycle;
        t.host_rsp_opcode = opcode;
        if (t.forwarded) begin
          if (!t.fabric_answered) begin
            fail($sformatf("%s answered to the host before the fabric answered", t.name));
            return;
          end
          case ({t.fabric_with_data, t.fabric_resp})
            {1'b0, RESP_I}: expected_opcode = RSP_I_HIT_I;
            {1'b0, RESP_SC}: expected_opcode = RSP_S_HIT_SE;
            {1'b1, RESP_I_PD}: expected_opcode = RSP_I_FWD_M;
            default: expected_opcode = RSP_S_FWD_M;
          endcase
          if (opcode != expected_opcode) begin
            fail($sformatf("%s: D2H response 0x%02h, expected 0x%02h for the fabric's answer", t.name, opcode, expected_opcode));
          end
        end else begin
          if (t.must_forward) begin
            fail($sformatf("%s answered by the bridge alone, although the copy-back of its line had not had its DBIDResp", t.name));
            return;
          end
          if (t.copy_back == null) resolve_copy_back(t);
          if (t.copy_back == null) begin
            fail($sformatf("%s answered by the bridge alone, with no copy-back of its line that waits for its GO_WritePull", t.name));
            return;
          end
          check_buffer_answer(t, opcode);
          if (t.copy_back.beats_sent == 0) fail($sformatf("%s answered before the copy-back beat arrived", t.name));
          t.copy_back.bridge_answers++;
          t.bridge_answer = 1'b1;
          t.copy_back.access[t.copy_back_half].snooped_by_bridge = 1'b1;
          hidden_allocations++;
        end
        snoop_progress(t);
      end
    endfunction

    // Snoops that the line buffer answers go in arrival order. Only the
    // first gets the line, and none gets a line whose beat came with resp I.
    static function void check_buffer_answer(Txn t, logic [4:0] opcode);
      Txn copy_back = t.copy_back;
      int half = t.copy_back_half;
      logic [4:0] expected_opcode = RSP_I_FWD_M;
      string why = "the first snoop of a buffered line";
      foreach (live[serial]) begin
        Txn older = live[serial];
        if (older.kind != HOST_SNOOP || older == t || older.line != t.line || !older.accepted) continue;
        if (older.c_req < t.c_req && !older.forwarded && !older.host_rsp_seen) begin
          fail($sformatf("%s answered from the line buffer before the older %s", t.name, older.name));
          return;
        end
      end
      if (copy_back.copy_back_resp_i) begin
        expected_opcode = RSP_I_HIT_I;
        why = "a copy-back whose beat came with resp I";
      end else if (copy_back.buffer_gave_line[half]) begin
        expected_opcode = RSP_I_HIT_I;
        why = "a buffered line that has already answered a snoop with RspIFwdM";
      end
      if (opcode != expected_opcode) begin
        fail($sformatf("%s answered from %s with 0x%02h, expected 0x%02h for %s", t.name, copy_back.name, opcode, expected_opcode, why));
      end
      if (opcode == RSP_I_FWD_M) copy_back.buffer_gave_line[half] = 1'b1;
    endfunction

    static function bit snoop_expects_data(Txn t);
      if (t.host_rsp_opcode == RSP_I_FWD_M || t.host_rsp_opcode == RSP_S_FWD_M) return 1'b1;
      return 1'b0;
    endfunction

    static function void snoop_progress(Txn t);
      if (!t.host_rsp_seen || t.done) return;
      if (snoop_expects_data(t) && !t.host_data_seen) return;
      if (!snoop_expects_data(t) && t.host_data_seen) fail($sformatf("%s: data sent with a dataless response", t.name));
      snoop_by_uqid.delete(t.uqid);
      if (snoop_by_line.exists(t.line) && snoop_by_line[t.line] == t) snoop_by_line.delete(t.line);
      if (t.forwarded) release_entries(t, t.snoop_txnid, 1'b0);
      finish_txn(t);
    endfunction

    static function void host_data_in(logic vc, logic [15:0] id, logic [63:0] be, logic [511:0] data);
      if (vc == 1'b0) begin
        Txn t;
        if (!host_by_tag.exists(id) || host_by_tag[id].kind != HOST_READ || !host_by_tag[id].accepted) begin
          fail($sformatf("MemData with tag 0x%04h, which no host read is waiting for", id));
          return;
        end
        t = host_by_tag[id];
        if (!t.access[0].comp_data_in) fail($sformatf("MemData for %s before its CompData arrived", t.name));
        if (record_latency) worst_read_data_latency = max_int(worst_read_data_latency, int'(cycle - t.access[0].c_comp_data));
        turn_taken(t.serial);
        check_line_data(device_model, t.access[0], data, be, "MemData");
        release_entries(t, t.bridge_id, 1'b0);
        host_by_tag.delete(id);
        finish_txn(t);
        device_model.retire(t.line);
      end else begin
        logic [11:0] uqid = id[11:0];
        if (id[14:12] != '0) fail($sformatf("host_tx_dat vc 1 id reserved bits set: 0x%04h", id));
        if (uqid[11]) begin
          Access access;
          bit bogus_wanted;
          if (!host_by_uqid.exists(uqid)) begin
            fail($sformatf("D2H data with UQID 0x%03h, which no GO_WritePull gave out", uqid));
            return;
          end
          access = host_by_uqid[uqid];
          host_by_uqid.delete(uqid);
          if (!access.pull_in) fail($sformatf("D2H data for %s before its GO_WritePull", access.txn.name));
          bogus_wanted = access.snooped_by_bridge || access.txn.is_copy_back() && access.txn.copy_back_resp_i;
          if (id[15] != bogus_wanted) begin
            fail($sformatf("D2H data for %s has bogus %0d, expected %0d", access.txn.name, id[15], bogus_wanted));
          end
          if (id[15]) begin
            if (forwarded_dirty.exists(access.line)) begin
              host_memory[access.line] = forwarded_dirty[access.line];
              forwarded_dirty.delete(access.line);
            end
          end else begin
            logic [511:0] line_data = host_line(access.line);
            for (int b = 0; b < 64; b++) if (be[b]) line_data[8*b+:8] = data[8*b+:8];
            host_memory[access.line] = line_data;
          end
          access.host_data_in = 1'b1;
          if (access.txn.kind == FABRIC_WRITE && (!access.txn.pair || access.txn.access[1 - access.half].host_data_in)) begin
            turn_wait(access.txn.serial, OC_CHI_RSP, cycle + longint'(COMP_SENDABLE), $sformatf("Comp for %s", access.txn.name));
          end
          access.settled = 1'b1;
          access.c_settled = cycle;
          host_by_cqid.delete(access.out_id);
          presume_merged(access);
        end else begin
          Txn t;
          logic [511:0] wanted;
          if (!snoop_by_uqid.exists(uqid) || !snoop_by_uqid[uqid].accepted) begin
            fail($sformatf("D2H snoop data with UQID 0x%03h, which no snoop is waiting for", uqid));
            return;
          end
          t = snoop_by_uqid[uqid];
          if (t.host_data_seen) fail($sformatf("%s: data sent twice", t.name));
          t.host_data_seen = 1'b1;
          if (id[15]) fail($sformatf("%s: snoop data marked bogus", t.name));
          if (be != '1) fail($sformatf("%s: snoop data with byte enables 0x%016h", t.name, be));
          if (!t.forwarded) resolve_copy_back(t);
          if (t.forwarded) begin
            wanted = t.fabric_data;
          end else if (t.copy_back != null) begin
            wanted = t.copy_back.data[t.copy_back_half];
            if (t.copy_back.copy_back_resp_i) fail($sformatf("%s: line sent from %s, whose beat came with resp I", t.name, t.copy_back.name));
            t.copy_back.access[t.copy_back_half].snooped_by_bridge = 1'b1;
          end else begin
            wanted = data;
            fail($sformatf("%s: data from the bridge with nothing to forward", t.name));
          end
          if (data != wanted) begin
            fail($sformatf("%s: snoop data differs from the line that answered it", t.name));
            for (int b = 0, shown = 0; b < 64 && shown < 8; b++) begin
              if (data[8*b+:8] != wanted[8*b+:8]) begin
                $display("    byte %2d: got 0x%02h, expected 0x%02h", b, data[8*b+:8], wanted[8*b+:8]);
                shown++;
              end
            end
          end
          forwarded_dirty[t.line] = data;
          snoop_progress(t);
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // CHI fabric partners: the home of device memory and the requesting RNs
    //--------------------------------------------------------------------------

    static function void home_request_in(logic [111:0] hdr);
      logic [6:0] opcode = hdr[6:0];
      logic [11:0] txnid = hdr[18:7];
      logic [10:0] srcid = hdr[29:19];
      logic [10:0] tgtid = hdr[40:30];
      logic [39:0] line = hdr[80:41];
      Access access;
      Txn t;
      if (hdr[111:83] != '0) fail($sformatf("chi_tx_req reserved bits set: 0x%028h", hdr));
      access = next_to_issue(device_model, line, txnid, "chi_tx_req");
      if (access == null) return;
      t = access.txn;
      if (!map_fabric_possible(t.host_opcode, opcode, t.t_req)) begin
        fail($sformatf("chi_tx_req opcode 0x%02h for %s is not MAP_TO_FABRIC[0x%02h]", opcode, t.name, t.host_opcode));
      end
      if (!node_possible(srcid, t.t_req)) fail($sformatf("chi_tx_req for %s has SrcID 0x%03h, not the bridge", t.name, srcid));
      if (!home_possible(tgtid, t.t_req)) fail($sformatf("chi_tx_req for %s has TgtID 0x%03h, not the home", t.name, tgtid));
      if (hdr[81]) fail($sformatf("chi_tx_req for %s asks for 128 bytes", t.name));
      if (t.kind == HOST_READ && hdr[82]) fail($sformatf("ReadNoSnp for %s expects a CompAck", t.name));
      if (home_by_txnid.exists(txnid)) fail($sformatf("TxnID 0x%03h of %s is still in use by %s", txnid, t.name, home_by_txnid[txnid].name));
      claim_entry(t, txnid, 1'b0);
      if (turn_sendable.exists(-t.serial - 1) && chain_hold && line == chain_line) chain_pairs[int'(txnid[6:1])] = 1'b1;
      turn_taken(-t.serial - 1);
      access.issued = 1'b1;
      access.c_issue = cycle;
      access.out_id = txnid;
      t.bridge_id = txnid;
      t.id_seen = 1'b1;
      home_by_txnid[txnid] = t;
      if (record_latency) worst_header_latency = max_int(worst_header_latency, int'(cycle - t.c_req));

      // stale responses for an entry in reuse
      if (stale_watch_kind == WATCH_HOME && stale_watch_index == int'(txnid[6:0]) && txnid != stale_old_id) begin
        if (t.kind == HOST_READ) begin
          push_raw(VC_CHI_DAT, {48'h0, chi_dat_header(COMP_DATA, stale_old_id, home_id(), node_id(), 12'h0, RESP_UC, 1'b0)},
                   '0, '1, random_line(), RAW_STALE, cycle);
        end else begin
          push_raw(VC_CHI_RSP, {56'h0, chi_rsp_header(COMP_DBID_RESP, stale_old_id, home_id(), node_id(), 12'h7AB, 3'd0)},
                   '0, '0, '0, RAW_STALE, cycle);
        end
        stale_watch_index = -1;
        stale_injections++;
      end

      // answer
      if (t.kind == HOST_READ) begin
        message_t data = blank_message(VC_CHI_DAT, MSG_COMP_DATA, t.serial, 0);
        data.hdr = {48'h0, chi_dat_header(COMP_DATA, txnid, home_id(), node_id(), 12'(random_range(0, 4095)), RESP_UC, 1'b0)};
        data.be = '1;
        data.due = (home_hold || (chain_hold && line == chain_line)) ? HELD : after(random_range(home_read_min, home_read_max));
        push_message(CH_CHI_DAT, data);
      end else begin
        message_t dbid = blank_message(VC_CHI_RSP, MSG_HOME_RSP, t.serial, 0);
        longint dbid_due = after(random_range(home_write_min, home_write_max));
        t.home_dbid = next_home_dbid;
        while (home_by_dbid.exists(t.home_dbid)) t.home_dbid++;
        next_home_dbid = t.home_dbid + 12'd1;
        home_by_dbid[t.home_dbid] = t;
        t.home_srcid = chance(home_alternate_srcid_percent) ? 11'(random_range(64, 2047)) : home_id();
        if (chance(comp_dbid_percent)) begin
          dbid.hdr = {56'h0, chi_rsp_header(COMP_DBID_RESP, txnid, t.home_srcid, node_id(), t.home_dbid, 3'd0)};
          dbid.due = home_hold ? HELD : dbid_due;
          push_message(CH_CHI_RSP, dbid);
        end else begin
          message_t comp = blank_message(VC_CHI_RSP, MSG_HOME_RSP, t.serial, 0);
          dbid.hdr = {56'h0, chi_rsp_header(DBID_RESP, txnid, t.home_srcid, node_id(), t.home_dbid, 3'd0)};
          dbid.due = home_hold ? HELD : dbid_due;
          comp.hdr = {56'h0, chi_rsp_header(COMP, txnid, chance(50) ? t.home_srcid : home_id(), node_id(), 12'h0, 3'd0)};
          comp.due = home_hold ? HELD : after(random_range(home_comp_min, home_comp_max));
          push_message(CH_CHI_RSP, dbid);
          push_message(CH_CHI_RSP, comp);
        end
      end
    endfunction

    static function void fabric_data_out(logic [63:0] hdr, logic [63:0] be, logic [511:0] data);
      logic [6:0] opcode = hdr[6:0];
      logic [11:0] txnid = hdr[18:7];
      logic [10:0] srcid = hdr[29:19];
      logic [10:0] tgtid = hdr[40:30];
      logic [11:0] dbid = hdr[52:41];
      logic [2:0] resp = hdr[55:53];
      logic data_id = hdr[56];
      Txn t;
      if (hdr[63:57] != '0) fail($sformatf("chi_tx_dat reserved bits set: 0x%016h", hdr));
      if (opcode == NON_COPY_BACK_WR_DATA) begin
        logic [511:0] line_data;
        if (!home_by_dbid.exists(txnid)) begin
          fail($sformatf("NonCopyBackWrData with TxnID 0x%03h, which is no DBID that the home gave out", txnid));
          return;
        end
        t = home_by_dbid[txnid];
        home_by_dbid.delete(txnid);
        if (!t.dbid_in) fail($sformatf("write data for %s before its DBIDResp", t.name));
        if (!t.rwd_sent) fail($sformatf("write data for %s before the host sent it", t.name));
        if (tgtid != t.home_srcid) fail($sformatf("write data for %s has TgtID 0x%03h, expected the DBIDResp's SrcID 0x%03h", t.name, tgtid, t.home_srcid));
        if (!node_possible(srcid, t.t_req)) fail($sformatf("write data for %s has SrcID 0x%03h, not the bridge", t.name, srcid));
        if (be != t.be[0]) fail($sformatf("write data for %s has byte enables 0x%016h, the host sent 0x%016h", t.name, be, t.be[0]));
        if (data_id) fail($sformatf("write data for %s has DataID 1", t.name));
        for (int b = 0; b < 64; b++) begin
          if (be[b] && t.be[0][b] && data[8*b+:8] != t.data[0][8*b+:8]) begin
            fail($sformatf("write data for %s: byte %0d is 0x%02h, the host sent 0x%02h (tag 0x%04h)", t.name, b, data[8*b+:8],
                           t.data[0][8*b+:8], t.tag));
            break;
          end
        end
        line_data = device_line(t.line);
        for (int b = 0; b < 64; b++) if (be[b]) line_data[8*b+:8] = data[8*b+:8];
        device_memory[t.line] = line_data;
        t.data_at_home = 1'b1;
        host_write_progress(t);
      end else if (opcode == COMP_DATA) begin
        int key = int'({tgtid, txnid});
        Access access;
        logic [2:0] expected_resp;
        if (!rn_by_key.exists(key) || rn_by_key[key].kind != FABRIC_READ || !rn_by_key[key].accepted) begin
          fail($sformatf("CompData to RN 0x%03h TxnID 0x%03h, which has no read outstanding", tgtid, txnid));
          return;
        end
        t = rn_by_key[key];
        if (!t.pair && data_id) fail($sformatf("CompData for %s has DataID 1 on a 64-byte read", t.name));
        access = t.access[t.pair ? int'(data_id) : 0];
        if (access.comp_data_out) begin
          fail($sformatf("CompData for %s line %0d sent twice", t.name, access.half));
          return;
        end
        if (!access.go_in || !access.h2d_data_in) fail($sformatf("CompData for %s before both GO and data were in", t.name));
        if (!node_possible(srcid, t.t_req)) fail($sformatf("CompData for %s has SrcID 0x%03h, not the bridge", t.name, srcid));
        if (t.lines_received == 0) begin
          t.bridge_id = dbid;
          if (t.pair) begin
            if (dbid[0]) fail($sformatf("CompData for %s has DBID 0x%03h, not the lower entry of a pair", t.name, dbid));
          end else if (dbid != access.out_id) begin
            fail($sformatf("CompData for %s has DBID 0x%03h, its entry's CQID is 0x%03h", t.name, dbid, access.out_id));
          end
          if (t.pair && t.access[0].issued && t.access[1].issued) begin
            logic [6:0] lower = t.access[0].out_id[6:0] < t.access[1].out_id[6:0] ? t.access[0].out_id[6:0] : t.access[1].out_id[6:0];
            logic [11:0] lower_id = t.access[0].out_id[6:0] == lower ? t.access[0].out_id : t.access[1].out_id;
            if (dbid != lower_id) fail($sformatf("CompData for %s has DBID 0x%03h, its lower entry is 0x%03h", t.name, dbid, lower_id));
          end
        end else if (dbid != t.bridge_id) begin
          fail($sformatf("CompData beats of %s carry DBIDs 0x%03h and 0x%03h", t.name, t.bridge_id, dbid));
        end
        expected_resp = access.go_state;
        if (resp != expected_resp) fail($sformatf("CompData for %s has resp %0d, its GO state gives %0d", t.name, resp, expected_resp));
        if (record_latency) worst_fabric_data_latency = max_int(worst_fabric_data_latency, int'(cycle - max_long(access.c_go, access.c_issue)));

        // time read data from the later of its GO and its H2D data
        if (record_latency) begin
          int order = access.c_go < access.c_h2d_data ? ORDER_GO_FIRST : access.c_go > access.c_h2d_data ? ORDER_DATA_FIRST : ORDER_SAME_EDGE;
          int latency = int'(cycle - max_long(access.c_go, access.c_h2d_data));
          worst_compdata_latency = max_int(worst_compdata_latency, latency);
          worst_compdata_by_order[order] = max_int(worst_compdata_by_order[order], latency);
          compdata_latency_count++;
        end
        turn_taken(access.serial);
        check_line_data(host_model, access, data, be, "CompData");
        access.comp_data_out = 1'b1;
        t.lines_received++;
        if (t.lines_received == t.lines() && !t.exp_comp_ack) fabric_read_complete(t);
        if (t.lines_received == t.lines() && t.exp_comp_ack) begin
          message_t ack = blank_message(VC_CHI_RSP, MSG_COMP_ACK, t.serial,
                                        after(t.ack_delay >= 0 ? t.ack_delay : random_range(rn_ack_min, rn_ack_max)));
          ack.hdr = {56'h0, chi_rsp_header(COMP_ACK, t.bridge_id, t.rn, node_id(), 12'h0, 3'd0)};
          push_message(CH_CHI_RSP, ack);
          t.ack_queued = 1'b1;
          if (stale_watch_kind == WATCH_COMP_ACK && stale_watch_index == int'(t.bridge_id[6:0]) && t.bridge_id != stale_old_id) begin
            push_raw(VC_CHI_RSP, {56'h0, chi_rsp_header(COMP_ACK, stale_old_id, t.rn, node_id(), 12'h0, 3'd0)}, '0, '0, '0,
                     RAW_STALE, cycle);
            stale_watch_index = -1;
            stale_injections++;
          end
        end
      end else begin
        fail($sformatf("chi_tx_dat with opcode 0x%02h", opcode));
      end
    endfunction

    static function longint max_long(longint a, longint b);
      return a > b ? a : b;
    endfunction

    // DBIDResp and Comp to the requesting RNs
    static function void fabric_response_out(logic [55:0] hdr);
      logic [6:0] opcode = hdr[6:0];
      logic [11:0] txnid = hdr[18:7];
      logic [10:0] srcid = hdr[29:19];
      logic [10:0] tgtid = hdr[40:30];
      logic [11:0] dbid = hdr[52:41];
      int key = int'({tgtid, txnid});
      Txn t;
      if (!rn_by_key.exists(key) || rn_by_key[key].kind != FABRIC_WRITE || !rn_by_key[key].accepted) begin
        fail($sformatf("chi_tx_rsp opcode 0x%02h to RN 0x%03h TxnID 0x%03h, which has no write outstanding", opcode, tgtid, txnid));
        return;
      end
      t = rn_by_key[key];
      if (!node_possible(srcid, t.t_req)) fail($sformatf("chi_tx_rsp for %s has SrcID 0x%03h, not the bridge", t.name, srcid));
      if (opcode == DBID_RESP) begin
        if (t.dbid_out) begin
          fail($sformatf("DBIDResp for %s sent twice", t.name));
          return;
        end
        begin
          TagRecord entry = host_model.tag_record(partial_tag(t.line));
          foreach (entry.list[index]) begin
            Access older = entry.list[index];
            if (older.txn == t) break;
            if (older.txn.cancelled || older.settled) continue;
            if (!older.is_write && !older.settled) fail($sformatf("DBIDResp for %s before the older %s completed", t.name, older.txn.name));
            if (older.is_write && !older.data_known) fail($sformatf("DBIDResp for %s before the beat of the older %s", t.name, older.txn.name));
          end
        end
        if (t.is_copy_back()) copy_back_dbid_out(t);
        claim_entry(t, dbid, t.pair);
        t.bridge_id = dbid;
        t.dbid_out = 1'b1;
        t.c_dbid_out = cycle;
        if (record_latency) worst_dbid_latency = max_int(worst_dbid_latency, int'(cycle - t.c_req));
        for (int k = 0; k < t.lines(); k++) begin
          int half = (t.pair && t.upper_first) ? 1 - k : k;
          message_t beat = blank_message(VC_CHI_DAT, MSG_WRITE_DATA, t.serial,
                                         after((t.data_delay >= 0 ? t.data_delay : random_range(rn_data_min, rn_data_max)) + k));
          logic [2:0] beat_resp = t.is_copy_back() ? (t.copy_back_resp_i ? RESP_I : RESP_UD) : RESP_I;
          beat.half = half;
          beat.hdr = {48'h0, chi_dat_header(t.is_copy_back() ? COPY_BACK_WR_DATA : NON_COPY_BACK_WR_DATA, dbid, t.rn, node_id(),
                                            12'h0, beat_resp, half[0])};
          beat.be = t.be[half];
          beat.data = (t.is_copy_back() && t.copy_back_resp_i) ? random_line() : t.data[half];
          push_message(CH_CHI_DAT, beat);
        end
      end else if (opcode == COMP) begin
        if (!t.dbid_out || t.beats_sent < t.lines()) fail($sformatf("Comp for %s before its data", t.name));
        turn_taken(t.serial);
        for (int half = 0; half < t.lines(); half++) begin
          Access access = t.access[half];
          if (!access.settled) begin
            Access target = merge_target(access, host_model.record(access.line));
            if (target == null || !target.settled) begin
              fail($sformatf("Comp for %s before its line 0x%010h reached the host", t.name, access.line));
            end else begin
              access.merged_into = target;
              access.settled = 1'b1;
              access.c_settled = cycle;
            end
          end
        end
        release_entries(t, t.bridge_id, t.pair);
        rn_by_key.delete(key);
        finish_txn(t);
        for (int half = 0; half < t.lines(); half++) host_model.retire(t.access[half].line);
      end else begin
        fail($sformatf("chi_tx_rsp opcode 0x%02h for %s", opcode, t.name));
      end
    endfunction

    // A copy-back's DBIDResp must wait while a snoop of its line is on its
    // way to the fabric or there. The RN then answers with the line and sends
    // its beat with resp I, if the test asks for that.
    static function void copy_back_dbid_out(Txn t);
      foreach (live[serial]) begin
        Txn snoop = live[serial];
        logic [39:0] offset = snoop.line - t.line;
        if (snoop.kind != HOST_SNOOP || !snoop.accepted || offset >= 40'(t.lines())) continue;
        if (snoop.forwarded && (!snoop.fabric_answered || snoop.c_fabric_answer >= cycle)) begin
          fail($sformatf("DBIDResp for %s while %s is at the fabric, sent in cycle %0d and not answered", t.name, snoop.name, snoop.c_forward));
          return;
        end
      end
      if (t.resp_i_after_snoop) begin
        for (int half = 0; half < t.lines(); half++) begin
          if (line_given_away.exists(t.line + 40'(half))) t.copy_back_resp_i = 1'b1;
        end
      end
    endfunction

    // an open copy-back of the line that has had its DBIDResp and not its pull
    static function Txn buffered_copy_back(logic [39:0] line);
      foreach (copy_backs[index]) begin
        Txn copy_back = copy_backs[index];
        logic [39:0] offset = line - copy_back.line;
        if (copy_back.done || copy_back.cancelled || !copy_back.accepted || offset >= 40'(copy_back.lines())) continue;
        if (copy_back.dbid_out && !copy_back.access[int'(offset[0])].pull_in) return copy_back;
      end
      return null;
    endfunction

    static function void fabric_snoop_out(logic [79:0] hdr);
      logic [6:0] opcode = hdr[6:0];
      logic [11:0] txnid = hdr[18:7];
      logic [10:0] srcid = hdr[29:19];
      logic [39:0] line = hdr[69:30];
      Txn t;
      LineRecord entry;
      message_t answer;
      int answer_kind;
      if (hdr[79:70] != '0) fail($sformatf("chi_tx_snp reserved bits set: 0x%020h", hdr));
      if (!snoop_by_line.exists(line) || !snoop_by_line[line].accepted || snoop_by_line[line].forwarded) begin
        fail($sformatf("chi_tx_snp for line 0x%010h, which has no host snoop waiting", line));
        return;
      end
      t = snoop_by_line[line];
      if (t.bridge_answer) begin
        fail($sformatf("%s went to the fabric although a copy-back in the line buffer holds the line", t.name));
      end else if (buffered_copy_back(line) != null) begin
        fail($sformatf("%s went to the fabric after the DBIDResp of %s", t.name, buffered_copy_back(line).name));
      end
      if (!map_fabric_possible(t.host_opcode, opcode, t.t_req)) begin
        fail($sformatf("chi_tx_snp opcode 0x%02h for %s is not MAP_TO_FABRIC[0x%02h]", opcode, t.name, t.host_opcode));
      end
      if (!node_possible(srcid, t.t_req)) fail($sformatf("chi_tx_snp for %s has SrcID 0x%03h, not the bridge", t.name, srcid));

      // a snoop must not pass a fabric read between its GO and its end
      entry = host_model.record(line);
      foreach (entry.list[index]) begin
        Access read = entry.list[index];
        if (read.is_write || read.txn.cancelled || !read.go_in) continue;
        if (read.c_go + 2 < t.c_req && !read.txn.done) begin
          fail($sformatf("%s sent to the fabric between the GO of %s and its end", t.name, read.txn.name));
        end
      end

      claim_entry(t, txnid, 1'b0);
      turn_taken(-t.serial - 1);
      if (snoop_by_txnid.exists(txnid)) fail($sformatf("snoop TxnID 0x%03h of %s still in use", txnid, t.name));
      t.forwarded = 1'b1;
      t.c_forward = cycle;
      t.snoop_txnid = txnid;
      snoop_by_txnid[txnid] = t;
      if (record_latency) worst_header_latency = max_int(worst_header_latency, int'(cycle - t.c_req));

      if (stale_watch_kind == WATCH_SNOOP && stale_watch_index == int'(txnid[6:0]) && txnid != stale_old_id) begin
        push_raw(VC_CHI_RSP, {56'h0, chi_rsp_header(SNP_RESP, stale_old_id, RN_BASE, node_id(), 12'h0, RESP_SC)}, '0, '0, '0,
                 RAW_STALE, cycle);
        stale_watch_index = -1;
        stale_injections++;
      end

      // answer from the RN that holds the line
      answer_kind = t.snoop_answer >= 0 ? t.snoop_answer : (chance(snoop_data_percent) ? 2 + random_range(0, 1) : random_range(0, 1));
      if (t.snoop_answer < 0 && snoop_data_parity >= 0) begin
        answer_kind = random_range(0, 1) + (((int'(txnid[6:0]) + snoop_data_parity) % 2 == 1) ? 2 : 0);
      end
      t.fabric_with_data = answer_kind >= 2;
      t.fabric_resp = answer_kind == 0 ? RESP_I : answer_kind == 1 ? RESP_SC : answer_kind == 2 ? RESP_I_PD : RESP_SC_PD;
      t.fabric_data = t.snoop_answer >= 2 ? t.snoop_data : random_line();
      if (t.fabric_with_data) begin
        answer = blank_message(VC_CHI_DAT, MSG_SNP_RESP_DATA, t.serial, 0);
        answer.hdr = {48'h0, chi_dat_header(SNP_RESP_DATA, txnid, RN_BASE, node_id(), 12'h0, t.fabric_resp, 1'b0)};
        answer.be = '1;
        answer.data = t.fabric_data;
        answer.due = (snoop_hold || t.hold_answers) ? HELD : after(random_range(snoop_resp_min, snoop_resp_max));
        push_message(CH_CHI_DAT, answer);
      end else begin
        answer = blank_message(VC_CHI_RSP, MSG_SNP_RESP, t.serial, 0);
        answer.hdr = {56'h0, chi_rsp_header(SNP_RESP, txnid, RN_BASE, node_id(), 12'h0, t.fabric_resp)};
        answer.due = (snoop_hold || t.hold_answers) ? HELD : after(random_range(snoop_resp_min, snoop_resp_max));
        push_message(CH_CHI_RSP, answer);
      end
    endfunction

    // release messages that a partner held back
    static function void release_held(int channel, int kind);
      MessageQueue pending;
      pending = inbound_queue[channel];
      foreach (pending.items[index]) begin
        if (pending.items[index].due == HELD && (kind < 0 || pending.items[index].kind == kind)) begin
          pending.items[index].due = after(random_range(1, 30));
        end
      end
    endfunction

    // release held host answers, the lines of each pair one after the other
    static function void release_lines(bit lower_first);
      for (int channel = CH_HOST_RSP; channel <= CH_HOST_DAT; channel++) begin
        MessageQueue pending;
        pending = inbound_queue[channel];
        foreach (pending.items[index]) begin
          if (pending.items[index].due != HELD) continue;
          pending.items[index].due = after(random_range(1, 8) + (((pending.items[index].half == 1) == lower_first) ? 24 : 0));
        end
      end
    endfunction

    // release what a partner held back for one transaction
    static function void release_txn(Txn t);
      for (int channel = 0; channel < IN_CHANNELS; channel++) begin
        MessageQueue pending;
        pending = inbound_queue[channel];
        foreach (pending.items[index]) begin
          if (pending.items[index].due == HELD && pending.items[index].serial == t.serial) pending.items[index].due = after(random_range(1, 8));
        end
      end
    endfunction

    // release what a partner held back for one transaction, after a fixed delay
    static function void release_txn_after(Txn t, int delay);
      for (int channel = 0; channel < IN_CHANNELS; channel++) begin
        MessageQueue pending;
        pending = inbound_queue[channel];
        foreach (pending.items[index]) begin
          if (pending.items[index].due == HELD && pending.items[index].serial == t.serial) pending.items[index].due = after(delay);
        end
      end
    endfunction

    // release one kind of held message of a transaction, for one line or both
    static function void release_answers(Txn t, int kind, int half, longint due);
      for (int channel = 0; channel < IN_CHANNELS; channel++) begin
        MessageQueue pending;
        pending = inbound_queue[channel];
        foreach (pending.items[index]) begin
          message_t message = pending.items[index];
          if (message.due != HELD || message.serial != t.serial || message.kind != kind) continue;
          if (half >= 0 && message.half != half) continue;
          pending.items[index].due = due;
        end
      end
    endfunction

    static function void release_pulls(logic [39:0] line);
      release_pulls_at(line, cycle + 2);
    endfunction

    static function void release_pulls_at(logic [39:0] line, longint due);
      MessageQueue pending;
      host_hold_pull.delete(line);
      pending = inbound_queue[CH_HOST_RSP];
      foreach (pending.items[index]) begin
        message_t message = pending.items[index];
        if (message.due == HELD && message.kind == MSG_GO_PULL && all_txns[message.serial].access[message.half].line == line) begin
          pending.items[index].due = due;
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // turns on an output
    //--------------------------------------------------------------------------

    static function void turn_wait(int key, int port, longint sendable, string name);
      if (!watch_turns || turn_sendable.exists(key)) return;
      turn_sendable[key] = sendable;
      turn_port[key] = port;
      turn_passed[key] = 0;
      turn_name[key] = name;
    endfunction

    static function void turn_taken(int key);
      if (!turn_sendable.exists(key)) return;
      turns_taken[turn_port[key]]++;
      turn_forget(key);
    endfunction

    static function void turn_forget(int key);
      turn_sendable.delete(key);
      turn_port.delete(key);
      turn_passed.delete(key);
      turn_name.delete(key);
    endfunction

    // a message of another entry left the port
    // A message is reported once and counted on, so that the worst count
    // stays true under +keep_going.
    static function void turn_passes(int port);
      foreach (turn_sendable[key]) begin
        if (turn_port[key] != port || turn_sendable[key] >= cycle) continue;
        turn_passed[key]++;
        if (turn_passed[key] > worst_turn_passed[port]) worst_turn_passed[port] = turn_passed[key];
        if (turn_passed[key] == turn_limit + 1) begin
          fail($sformatf("%s could be sent from cycle %0d and waits while %0d messages of other entries have left, more than %0d",
                         turn_name[key], turn_sendable[key], turn_passed[key], turn_limit));
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // waits on a whole data output
    //--------------------------------------------------------------------------

    static function void output_wait(int key, int port, int vc, int owner, longint start, string name);
      int crowd = 1;
      if (!watch_outputs || output_start.exists(key)) return;
      foreach (output_port[waiting]) if (output_port[waiting] == port) crowd++;
      if (crowd > output_crowd[port]) output_crowd[port] = crowd;
      output_start[key] = start;
      output_port[key] = port;
      output_vc[key] = vc;
      output_owner[key] = owner;
      output_early[key] = 0;
      output_passed[key] = 0;
      output_name[key] = name;
    endfunction

    // The bridge counts a returned credit two edges after its pulse and has
    // spent a credit on each message that it holds, so the port's count must
    // cover both before the VC surely holds a credit.
    static function bit credit_sure(int vc);
      return output_credits[vc] - int'(credit_returned_before[vc]) - OUTPUT_IN_FLIGHT > 0;
    endfunction

    static function void output_left(int port, int vc, int key, int owner);
      // Close the wait of the message that leaves
      if (output_start.exists(key)) begin
        output_waits[port]++;
        output_start.delete(key);
        output_port.delete(key);
        output_vc.delete(key);
        output_owner.delete(key);
        output_early.delete(key);
        output_passed.delete(key);
        output_name.delete(key);
      end
      output_left_vc[vc]++;

      // Count it against every message that waits on its port
      foreach (output_start[waiting]) begin
        if (output_port[waiting] != port || output_start[waiting] > cycle) continue;
        if (output_early[waiting] < OUTPUT_IN_FLIGHT) begin
          output_early[waiting]++;
          continue;
        end
        if (output_owner[waiting] == owner || !credit_sure(output_vc[waiting])) continue;
        output_passed[waiting]++;
        if (output_passed[waiting] > worst_output_passed[port]) begin
          worst_output_passed[port] = output_passed[waiting];
          worst_output_name[port] = $sformatf("%s, ready for its picker at edge %0d, still waiting at edge %0d",
                                              output_name[waiting], output_start[waiting], cycle);
        end
        if (output_passed[waiting] == output_limit + 1) begin
          fail($sformatf("%s could be committed from edge %0d and waits while %0d messages of other transactions have left %s with its credit, more than %0d",
                         output_name[waiting], output_start[waiting], output_passed[waiting],
                         port == OC_HOST_DAT ? string'("host_tx_dat") : string'("chi_tx_dat"), output_limit));
        end
      end
    endfunction

    // Name the data message that leaves at this edge before its handler
    // forgets it, then count it against every other watched message
    static function void data_left(bit host_left, bit chi_left);
      if (host_left && !host_tx_dat_vc && host_by_tag.exists(host_tx_dat_id)) begin
        Txn t = host_by_tag[host_tx_dat_id];
        output_left(OC_HOST_DAT, OV_HOST_DRS, t.serial, t.serial);
      end else if (host_left && host_tx_dat_vc && host_tx_dat_id[11] && host_by_uqid.exists(host_tx_dat_id[11:0])) begin
        Access access = host_by_uqid[host_tx_dat_id[11:0]];
        output_left(OC_HOST_DAT, OV_HOST_D2H_DATA, access.serial, access.txn.serial);
      end else if (host_left && host_tx_dat_vc && !host_tx_dat_id[11] && snoop_by_uqid.exists(host_tx_dat_id[11:0])) begin
        Txn t = snoop_by_uqid[host_tx_dat_id[11:0]];
        output_left(OC_HOST_DAT, OV_HOST_D2H_DATA, t.serial, t.serial);
      end else if (host_left) begin
        output_left(OC_HOST_DAT, host_tx_dat_vc ? OV_HOST_D2H_DATA : OV_HOST_DRS, 0, 0);
      end

      if (chi_left && chi_tx_dat_hdr[6:0] == NON_COPY_BACK_WR_DATA && home_by_dbid.exists(chi_tx_dat_hdr[18:7])) begin
        Txn t = home_by_dbid[chi_tx_dat_hdr[18:7]];
        output_left(OC_CHI_DAT, OV_CHI_DAT, t.serial, t.serial);
      end else if (chi_left && chi_tx_dat_hdr[6:0] == COMP_DATA && rn_by_key.exists(int'({chi_tx_dat_hdr[40:30], chi_tx_dat_hdr[18:7]}))) begin
        Txn t = rn_by_key[int'({chi_tx_dat_hdr[40:30], chi_tx_dat_hdr[18:7]})];
        Access access = t.access[t.pair ? int'(chi_tx_dat_hdr[56]) : 0];
        output_left(OC_CHI_DAT, OV_CHI_DAT, access.serial, t.serial);
      end else if (chi_left) begin
        output_left(OC_CHI_DAT, OV_CHI_DAT, 0, 0);
      end
    endfunction

    //--------------------------------------------------------------------------
    // bridge to bench
    //--------------------------------------------------------------------------

    static function void schedule_return(int vc);
      DueQueue pending;
      pending = return_due[vc];
      pending.items.push_back(after(random_range(credit_return_min, credit_return_max)));
    endfunction

    static function void outbound_edge();
      bit valid[OUT_VCS];
      bit fire[OUT_VCS];
      valid[OV_HOST_REQ] = host_tx_req_valid;
      valid[OV_HOST_NDR] = host_tx_rsp_valid && !host_tx_rsp_vc;
      valid[OV_HOST_D2H_RSP] = host_tx_rsp_valid && host_tx_rsp_vc;
      valid[OV_HOST_DRS] = host_tx_dat_valid && !host_tx_dat_vc;
      valid[OV_HOST_D2H_DATA] = host_tx_dat_valid && host_tx_dat_vc;
      valid[OV_CHI_REQ] = chi_tx_req_valid;
      valid[OV_CHI_RSP] = chi_tx_rsp_valid;
      valid[OV_CHI_SNP] = chi_tx_snp_valid;
      valid[OV_CHI_DAT] = chi_tx_dat_valid;
      fire[OV_HOST_REQ] = valid[OV_HOST_REQ] && host_tx_req_ready;
      fire[OV_HOST_NDR] = valid[OV_HOST_NDR] && host_tx_rsp_ready;
      fire[OV_HOST_D2H_RSP] = valid[OV_HOST_D2H_RSP] && host_tx_rsp_ready;
      fire[OV_HOST_DRS] = valid[OV_HOST_DRS] && host_tx_dat_ready;
      fire[OV_HOST_D2H_DATA] = valid[OV_HOST_D2H_DATA] && host_tx_dat_ready;
      fire[OV_CHI_REQ] = valid[OV_CHI_REQ] && chi_tx_req_ready;
      fire[OV_CHI_RSP] = valid[OV_CHI_RSP] && chi_tx_rsp_ready;
      fire[OV_CHI_SNP] = valid[OV_CHI_SNP] && chi_tx_snp_ready;
      fire[OV_CHI_DAT] = valid[OV_CHI_DAT] && chi_tx_dat_ready;

      cmp_turn(fire[OV_HOST_NDR], fire[OV_HOST_D2H_RSP]);

      // Keep the credits as they stood before this edge
      for (int vc = 0; vc < OUT_VCS; vc++) begin
        output_credits[vc] = bridge_credits[vc];
        credit_returned_before[vc] = credit_returned[vc];
        credit_returned[vc] = 1'b0;
      end

      // a sender offers a message only while it holds a credit
      for (int vc = 0; vc < OUT_VCS; vc++) begin
        if (valid[vc] && bridge_credits[vc] <= 0) fail($sformatf("%s valid without a credit", out_vc_name[vc]));
        if (fire[vc]) begin
          if (trace) note($sformatf("out %s %s", out_vc_name[vc], outbound_header(vc)));
          bridge_credits[vc]--;
          last_progress = cycle;
          schedule_return(vc);
        end
      end

      if (measuring) begin
        headers_to_fabric += longint'(fire[OV_CHI_REQ]) + longint'(fire[OV_CHI_RSP]) + longint'(fire[OV_CHI_SNP]);
        headers_to_host += longint'(fire[OV_HOST_REQ]) + longint'(fire[OV_HOST_NDR]) + longint'(fire[OV_HOST_D2H_RSP]);
        buffer_reads += longint'(fire[OV_HOST_DRS]) + longint'(fire[OV_HOST_D2H_DATA]) + longint'(fire[OV_CHI_DAT]);
      end

      if (watch_outputs) data_left(fire[OV_HOST_DRS] || fire[OV_HOST_D2H_DATA], fire[OV_CHI_DAT]);

      // responses to the bridge's requests come first, so that the order of
      // checks within one edge follows the order of events
      if (fire[OV_HOST_NDR] || fire[OV_HOST_D2H_RSP]) host_response_in(host_tx_rsp_vc, host_tx_rsp_hdr);
      if (fire[OV_HOST_DRS] || fire[OV_HOST_D2H_DATA]) host_data_in(host_tx_dat_vc, host_tx_dat_id, host_tx_dat_be, host_tx_dat_data);
      if (fire[OV_CHI_DAT]) fabric_data_out(chi_tx_dat_hdr, chi_tx_dat_be, chi_tx_dat_data);
      if (fire[OV_CHI_RSP]) fabric_response_out(chi_tx_rsp_hdr);
      if (fire[OV_HOST_REQ]) host_request_in(host_tx_req_hdr);
      if (fire[OV_CHI_REQ]) home_request_in(chi_tx_req_hdr);
      if (fire[OV_CHI_SNP]) fabric_snoop_out(chi_tx_snp_hdr);
      // MemData counts only the MemData that pass it here, and data_left
      // counts the whole output.
      if (watch_turns) begin
        if (fire[OV_HOST_DRS]) turn_passes(OC_HOST_DAT);
        if (fire[OV_CHI_DAT]) turn_passes(OC_CHI_DAT);
        if (fire[OV_CHI_RSP]) turn_passes(OC_CHI_RSP);
        if (fire[OV_CHI_REQ]) turn_passes(OC_CHI_REQ);
        if (fire[OV_HOST_REQ]) turn_passes(OC_HOST_REQ);
        if (fire[OV_CHI_SNP]) turn_passes(OC_CHI_SNP);
      end

      // credits that the bridge took in at this edge
      count_returned(OV_HOST_REQ, host_tx_req_crd);
      count_returned(OV_HOST_NDR, host_tx_rsp_crd[0]);
      count_returned(OV_HOST_D2H_RSP, host_tx_rsp_crd[1]);
      count_returned(OV_HOST_DRS, host_tx_dat_crd[0]);
      count_returned(OV_HOST_D2H_DATA, host_tx_dat_crd[1]);
      count_returned(OV_CHI_REQ, chi_tx_req_crd);
      count_returned(OV_CHI_RSP, chi_tx_rsp_crd);
      count_returned(OV_CHI_SNP, chi_tx_snp_crd);
      count_returned(OV_CHI_DAT, chi_tx_dat_crd);
    endfunction

    // Snoop responses and Cmp share host_tx_rsp. While a Cmp waits with a
    // credit, at most CMP_TURN snoop responses may leave before a Cmp does.
    static function void cmp_turn(bit cmp_left, bit answer_left);
      bit waiting = 1'b0;
      bit counted;
      logic [15:0] leaving_tag = host_tx_rsp_hdr[20:5];
      ndr_credit_cycles = bridge_credits[OV_HOST_NDR] > 0 ? ndr_credit_cycles + 1 : 0;
      if (!watch_cmp_turn) return;
      counted = answer_left && ndr_credit_cycles > CMP_CREDIT_CYCLES;
      foreach (live[serial]) begin
        Txn t = live[serial];
        if (t.kind != HOST_WRITE || !t.cmp_ready || cycle < t.c_cmp_ready + longint'(CMP_SETTLE)) continue;
        if (cmp_left && t.tag == leaving_tag) begin
          if (cycle - t.c_cmp_ready > worst_cmp_wait) worst_cmp_wait = cycle - t.c_cmp_ready;
          continue;
        end
        waiting = 1'b1;
        if (cmp_left) t.cmp_passed_cmps++;
        if (!counted) continue;
        t.cmp_passed_answers++;
        if (t.cmp_passed_answers > worst_cmp_passed) worst_cmp_passed = t.cmp_passed_answers;
        if (t.cmp_passed_answers > CMP_TURN * (t.cmp_passed_cmps + 1)) begin
          fail($sformatf("Cmp for %s waits: %0d snoop responses and %0d other Cmps have left host_tx_rsp since it was ready in cycle %0d",
                         t.name, t.cmp_passed_answers, t.cmp_passed_cmps, t.c_cmp_ready));
          return;
        end
      end
      if (cmp_left) begin
        cmp_lost_run = 0;
      end else if (counted && waiting) begin
        cmp_lost_run++;
        if (cmp_lost_run > worst_cmp_lost_run) worst_cmp_lost_run = cmp_lost_run;
        if (cmp_lost_run > CMP_TURN) begin
          fail($sformatf("%0d snoop responses in a row left host_tx_rsp while a Cmp waited with its credit", cmp_lost_run));
        end
      end
    endfunction

    static function string outbound_header(int vc);
      case (vc)
        OV_HOST_REQ: return $sformatf("hdr 0x%h", host_tx_req_hdr);
        OV_HOST_NDR, OV_HOST_D2H_RSP: return $sformatf("hdr 0x%h", host_tx_rsp_hdr);
        OV_HOST_DRS, OV_HOST_D2H_DATA: return $sformatf("id 0x%h data 0x%h", host_tx_dat_id, host_tx_dat_data[63:0]);
        OV_CHI_REQ: return $sformatf("hdr 0x%h", chi_tx_req_hdr);
        OV_CHI_RSP: return $sformatf("hdr 0x%h", chi_tx_rsp_hdr);
        OV_CHI_SNP: return $sformatf("hdr 0x%h", chi_tx_snp_hdr);
        default: return $sformatf("hdr 0x%h data 0x%h", chi_tx_dat_hdr, chi_tx_dat_data[63:0]);
      endcase
    endfunction

    static function void count_returned(int vc, logic pulse);
      if (pulse && side_open[side_of_out_vc(vc)]) begin
        bridge_credits[vc]++;
        credit_returned[vc] = 1'b1;
      end
    endfunction

    //--------------------------------------------------------------------------
    // inbound credits and transfers
    //--------------------------------------------------------------------------

    static function void inbound_edge();
      logic pulse[IN_VCS];
      bit fire[IN_CHANNELS];
      pulse[VC_HOST_REQ] = host_rx_req_crd[0];
      pulse[VC_HOST_RWD] = host_rx_req_crd[1];
      pulse[VC_HOST_SNP] = host_rx_snp_crd;
      pulse[VC_HOST_RSP] = host_rx_rsp_crd;
      pulse[VC_HOST_RWD_DATA] = host_rx_dat_crd[0];
      pulse[VC_HOST_H2D_DATA] = host_rx_dat_crd[1];
      pulse[VC_CHI_REQ] = chi_rx_req_crd;
      pulse[VC_CHI_RSP] = chi_rx_rsp_crd;
      pulse[VC_CHI_DAT] = chi_rx_dat_crd;
      fire[CH_HOST_REQ] = host_rx_req_valid && host_rx_req_ready;
      fire[CH_HOST_SNP] = host_rx_snp_valid && host_rx_snp_ready;
      fire[CH_HOST_RSP] = host_rx_rsp_valid && host_rx_rsp_ready;
      fire[CH_HOST_DAT] = host_rx_dat_valid && host_rx_dat_ready;
      fire[CH_CHI_REQ] = chi_rx_req_valid && chi_rx_req_ready;
      fire[CH_CHI_RSP] = chi_rx_rsp_valid && chi_rx_rsp_ready;
      fire[CH_CHI_DAT] = chi_rx_dat_valid && chi_rx_dat_ready;

      for (int channel = 0; channel < IN_CHANNELS; channel++) begin
        if (!fire[channel]) continue;
        if (!inbound_busy[channel]) begin
          fail($sformatf("transfer on inbound channel %0d with nothing offered", channel));
          continue;
        end
        inbound_busy[channel] = 1'b0;
        if (trace) note($sformatf("in  %s hdr 0x%h id 0x%h data 0x%h", vc_name[inbound_current[channel].vc], inbound_current[channel].hdr,
                                  inbound_current[channel].id, inbound_current[channel].data[63:0]));
        if (inbound_current[channel].epoch != epoch || !side_open[side_of_channel(channel)]) begin
          fail($sformatf("%s took a message while its link was closed", vc_name[inbound_current[channel].vc]));
          continue;
        end
        inbound_transferred(channel, inbound_current[channel]);
      end

      for (int vc = 0; vc < IN_VCS; vc++) begin
        if (!pulse[vc]) continue;
        if (trace) note($sformatf("crd %s", vc_name[vc]));
        if (!side_open[side_of_channel(channel_of(vc))]) begin
          fail($sformatf("%s credit returned while the link was closed", vc_name[vc]));
          continue;
        end
        credit_pulses[vc]++;
        inbound_credits[vc]++;
        if (vc == VC_HOST_RWD_DATA) begin
          if (credit_pulses[vc] > rwd_headers) begin
            fail($sformatf("%s: %0d credits returned for %0d host writes", vc_name[vc], credit_pulses[vc], rwd_headers));
          end
        end else if (credit_pulses[vc] > longint'(initial_credits(vc)) + inbound_sent[vc]) begin
          fail($sformatf("%s: %0d credits returned, more than the %0d granted plus %0d messages sent", vc_name[vc],
                         credit_pulses[vc], initial_credits(vc), inbound_sent[vc]));
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // link activation and closed ports
    //--------------------------------------------------------------------------

    static function void check_side_closed(int side, string why);
      bit busy_ready;
      bit any_credit;
      if (side == SIDE_HOST) begin
        busy_ready = host_rx_req_ready || host_rx_snp_ready || host_rx_rsp_ready || host_rx_dat_ready;
        any_credit = (host_rx_req_crd != 0) || host_rx_snp_crd || host_rx_rsp_crd || (host_rx_dat_crd != 0);
      end else begin
        busy_ready = chi_rx_req_ready || chi_rx_rsp_ready || chi_rx_dat_ready;
        any_credit = chi_rx_req_crd || chi_rx_rsp_crd || chi_rx_dat_crd;
      end
      if (busy_ready) fail($sformatf("%s port ready while %s", side_name[side], why));
      if (any_credit) fail($sformatf("%s credit returned while %s", side_name[side], why));
    endfunction

    static function void check_in_reset();
      check_side_closed(SIDE_HOST, "core_rst_n is low");
      check_side_closed(SIDE_CHI, "core_rst_n is low");
      if (host_link_active_req || chi_link_active_req) fail("link_active_req high while core_rst_n is low");
      if (host_tx_req_valid || host_tx_rsp_valid || host_tx_dat_valid || chi_tx_req_valid || chi_tx_rsp_valid ||
          chi_tx_snp_valid || chi_tx_dat_valid) begin
        fail("outbound valid while core_rst_n is low");
      end
    endfunction

    static function void activate(int side);
      logic [31:0] credits = side == SIDE_HOST ? crd_host_history.settled_value() : crd_chi_history.settled_value();
      side_open[side] = 1'b1;
      activations[side]++;
      if (side == SIDE_HOST) begin
        for (int vc = 0; vc < 5; vc++) bridge_credits[vc] = int'(credits[5*vc+:5]);
        for (int vc = 0; vc < 6; vc++) begin
          inbound_credits[vc] = 0;
          credit_pulses[vc] = 0;
          inbound_sent[vc] = 0;
        end
        rwd_headers = 0;
      end else begin
        for (int vc = 0; vc < 4; vc++) bridge_credits[OV_CHI_REQ + vc] = int'(credits[5*vc+:5]);
        for (int vc = VC_CHI_REQ; vc < IN_VCS; vc++) begin
          inbound_credits[vc] = 0;
          credit_pulses[vc] = 0;
          inbound_sent[vc] = 0;
        end
      end
      note($sformatf("%s link active", side_name[side]));
    endfunction

    // drop what was in flight toward the bridge before the link closed
    static function void drop_side(int side);
      for (int channel = 0; channel < IN_CHANNELS; channel++) begin
        if (side_of_channel(channel) == side) begin
          MessageQueue pending;
          pending = inbound_queue[channel];
          if (inbound_busy[channel] && inbound_current[channel].epoch != epoch) inbound_busy[channel] = 1'b0;
          for (int index = pending.items.size() - 1; index >= 0; index--) begin
            if (pending.items[index].epoch != epoch) pending.items.delete(index);
          end
        end
      end
    endfunction

    static function void link_partner(int side);
      bit req = side == SIDE_HOST ? host_link_active_req : chi_link_active_req;
      if (req && !previous_req[side] && ack_out[side]) begin
        fail($sformatf("%s link_active_req raised while ack was still high", side_name[side]));
      end
      if (req && !previous_req[side] && !link_control_history.possible(32'h1, 32'h1, now_ns(), now_ns())) begin
        fail($sformatf("%s link_active_req raised before software set LINK_CONTROL.ENABLE", side_name[side]));
      end
      if (!req && previous_req[side] && expect_link_steady) begin
        fail($sformatf("%s link_active_req fell without a core reset", side_name[side]));
      end
      previous_req[side] = req;

      // the bridge closed the link
      if (ack_out[side] && !req && ack_fall_due[side] < 0) begin
        ack_fall_due[side] = after(ack_drop_delay[side]);
        side_open[side] = 1'b0;
      end
      if (ack_fall_due[side] >= 0 && cycle >= ack_fall_due[side]) begin
        drop_side(side);
        ack_out[side] = 1'b0;
        ack_fall_due[side] = -1;
      end

      // the bridge asks to open it
      if (!ack_out[side] && ack_fall_due[side] < 0 && req && ack_rise_due[side] < 0) begin
        ack_rise_due[side] = after(ack_delay[side]);
      end
      if (ack_rise_due[side] >= 0 && cycle >= ack_rise_due[side] && !hold_ack[side]) begin
        ack_rise_due[side] = -1;
        if (req) begin
          ack_out[side] = 1'b1;
          activate(side);
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // core reset seen by the partners
    //--------------------------------------------------------------------------

    static function void core_reset_begin();
      epoch++;
      foreach (live[serial]) live[serial].cancelled = 1'b1;
      live.delete();
      host_by_tag.delete();
      home_by_txnid.delete();
      home_by_dbid.delete();
      rn_by_key.delete();
      host_by_cqid.delete();
      host_by_uqid.delete();
      snoop_by_uqid.delete();
      snoop_by_line.delete();
      snoop_by_txnid.delete();
      copy_backs.delete();
      forwarded_dirty.delete();
      cmp_lost_run = 0;
      for (int kind = 0; kind < 5; kind++) gen_live[kind] = 0;
      for (int channel = 0; channel < IN_CHANNELS; channel++) begin
        MessageQueue pending;
        pending = inbound_queue[channel];
        pending.items.delete();
        if (!keep_presented_on_reset) inbound_busy[channel] = 1'b0;
      end
      rwd_queue.delete();
      for (int vc = 0; vc < OUT_VCS; vc++) begin
        DueQueue pending;
        pending = return_due[vc];
        bridge_credits[vc] = 0;
        pending.items.delete();
      end
      side_open[SIDE_HOST] = 1'b0;
      side_open[SIDE_CHI] = 1'b0;

      // what the targets hold is now the contents of memory
      foreach (device_model.lines[line]) device_model.rebase(line, device_line(line));
      foreach (host_model.lines[line]) host_model.rebase(line, host_line(line));

      // registers return to their reset values
      reserve_history.written(RESERVE_RESET, now_ns(), now_ns());
      node_history.written(NODE_ID_RESET, now_ns(), now_ns());
      crd_host_history.written(CRD_HOST_RESET, now_ns(), now_ns());
      crd_chi_history.written(CRD_CHI_RESET, now_ns(), now_ns());
      link_control_history.written(32'h0, now_ns(), now_ns());
      line_given_away.delete();
      for (int index = 0; index < 32; index++) begin
        map_fabric_history[index].written({24'h0, map_to_fabric_reset(index)}, now_ns(), now_ns());
        map_host_history[index].written({24'h0, map_to_host_reset(index)}, now_ns(), now_ns());
      end
      expected_stale = 0;
      expected_errors = 0;
      for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
        live_owner[entry] = 0;
        last_generation[entry] = -1;
      end
      hidden_allocations = 0;
      stale_watch_index = -1;
    endfunction

    //--------------------------------------------------------------------------
    // traffic generators
    //--------------------------------------------------------------------------

    static Txn gen_last_host_read = null;
    static Txn gen_last_fabric_read = null;

    static function logic [39:0] pick_line(int kind, logic [39:0] region);
      logic [39:0] offset;
      if (gen_random_lines) offset = 40'(random_range(0, gen_window - 1));
      else begin
        offset = 40'(gen_stream[kind] % 4096);
        gen_stream[kind] += 2;
      end
      return region + offset;
    endfunction

    static function void generate_one(int kind);
      logic [39:0] line;
      case (kind)
        GEN_HOST_READ: begin
          // Repeat the line of the last read on request, so that the new read waits for it
          Txn last = gen_last_host_read;
          bit repeat_line = 1'b0;
          gen_host_reads++;
          if (gen_repeat_every > 0 && last != null) begin
            if (gen_host_reads % gen_repeat_every == 0 && !last.done) repeat_line = 1'b1;
          end
          gen_last_host_read = new_host_read(repeat_line ? last.line : pick_line(kind, DEVICE_REGION), chance(50) ? MEM_RD : MEM_RD_DATA, cycle);
          if (repeat_line) turn_follower[last.serial] = gen_last_host_read;
        end
        GEN_HOST_WRITE: begin
          bit partial = chance(gen_partial_percent);
          void'(new_host_write(pick_line(kind, DEVICE_REGION) + 40'd1, partial ? MEM_WR_PTL : MEM_WR, random_mask(), random_line(), cycle));
        end
        GEN_FABRIC_READ: begin
          logic [6:0] opcodes[4] = '{READ_NO_SNP, READ_ONCE, READ_SHARED, READ_UNIQUE};
          Txn last = gen_last_fabric_read;
          bit pair = chance(gen_pair_percent);
          bit repeat_line = 1'b0;
          gen_fabric_reads++;
          if (gen_repeat_every > 0 && last != null) begin
            if (gen_fabric_reads % gen_repeat_every == 0 && !last.done && !last.pair) repeat_line = 1'b1;
          end
          gen_last_fabric_read = new_fabric_read(random_range(0, RN_COUNT - 1), repeat_line ? last.line : pick_line(kind, HOST_REGION),
                                                 opcodes[random_range(0, 3)], pair && !repeat_line, cycle);
          if (repeat_line) turn_follower[last.serial] = gen_last_fabric_read;
        end
        GEN_FABRIC_WRITE: begin
          if (chance(gen_copy_back_percent)) begin
            line = COPY_BACK_REGION + 40'(random_range(0, gen_random_lines ? gen_window - 1 : 4095));
            void'(new_fabric_write(random_range(0, RN_COUNT - 1), line, WRITE_BACK_FULL, 1'b0, '1, random_line(), '1, random_line(), cycle));
          end else begin
            logic [6:0] opcodes[3] = '{WRITE_NO_SNP_FULL, WRITE_NO_SNP_PTL, WRITE_UNIQUE_PTL};
            logic [6:0] opcode = opcodes[chance(gen_partial_percent) ? random_range(1, 2) : 0];
            bit pair = chance(gen_pair_percent);
            void'(new_fabric_write(random_range(0, RN_COUNT - 1), pick_line(kind, HOST_REGION) + 40'(gen_random_lines ? 0 : 1),
                                   opcode, pair, random_mask(), random_line(), random_mask(), random_line(), cycle));
          end
        end
        default: begin
          logic [4:0] opcodes[3] = '{SNP_DATA, SNP_INV, SNP_CUR};
          for (int attempt = 0; attempt < 4; attempt++) begin
            line = chance(gen_snoop_on_fabric_percent) ? pick_line(kind, HOST_REGION) : pick_line(kind, SNOOP_REGION);
            if (chance(gen_snoop_on_copy_back_percent)) line = COPY_BACK_REGION + 40'(random_range(0, gen_random_lines ? gen_window - 1 : 4095));
            if (!snoop_by_line.exists(line)) begin
              void'(new_snoop(line, opcodes[gen_snoop_data_only ? 0 : random_range(0, 2)], cycle));
              break;
            end
          end
        end
      endcase
    endfunction

    static function void generators();
      int queue_of[5] = '{CH_HOST_REQ, CH_HOST_REQ, CH_CHI_REQ, CH_CHI_REQ, CH_HOST_SNP};
      MessageQueue pending;
      for (int kind = 0; kind < 5; kind++) begin
        if (gen_rate[kind] == 0) continue;
        gen_accumulator[kind] += gen_rate[kind];
        if (gen_accumulator[kind] < 1000) continue;
        gen_accumulator[kind] -= 1000;
        pending = inbound_queue[queue_of[kind]];
        if (gen_live[kind] >= gen_live_cap[kind] || pending.items.size() >= gen_queue_cap) begin
          gen_accumulator[kind] = 1000;
          continue;
        end
        gen_live[kind]++;
        generate_one(kind);
      end
    endfunction

    static function void stop_generators();
      for (int kind = 0; kind < 5; kind++) begin
        gen_rate[kind] = 0;
        gen_accumulator[kind] = 0;
      end
    endfunction

    //--------------------------------------------------------------------------
    // one core_clk edge
    //--------------------------------------------------------------------------

    static function void choose_outbound();
      for (int channel = 0; channel < OUT_CHANNELS; channel++) begin
        out_ready[channel] = !force_not_ready[channel] && chance(tx_ready_percent) && chance(channel_ready_percent[channel])
                             && cycle % longint'(channel_ready_period[channel]) == 0;
      end
      for (int vc = 0; vc < OUT_VCS; vc++) begin
        DueQueue pending;
        pending = return_due[vc];
        out_pulse[vc] = 1'b0;
        if (!credit_return_hold && pending.items.size() > 0 && pending.items[0] <= cycle) begin
          void'(pending.items.pop_front());
          out_pulse[vc] = 1'b1;
        end
        if (pulse_while_closed && !side_open[side_of_out_vc(vc)] && !in_reset) out_pulse[vc] = chance(50);
      end
    endfunction

    static function void step();
      cycle++;
      if (!core_rst_n) reset_edges++;
      else reset_edges = 0;
      in_reset = !core_rst_n;
      if (reset_edges == 1) core_reset_begin();
      reset_acted = reset_edges >= 2;

      if (in_reset) begin
        if (reset_acted) check_in_reset();
      end else begin
        for (int side = 0; side < 2; side++) begin
          if (!side_open[side]) check_side_closed(side, "its link is not active");
        end
        inbound_edge();
        outbound_edge();
      end

      if (reset_acted || !in_reset) begin
        link_partner(SIDE_HOST);
        link_partner(SIDE_CHI);
      end
      if (!in_reset) generators();
      choose_inbound();
      choose_outbound();

      // watchdog
      if (live.num() == 0) last_progress = cycle;
      if (cycle - last_progress > progress_limit) begin
        fail($sformatf("no progress for %0d cycles with %0d transactions outstanding", progress_limit, live.num()));
        dump_live();
      end
      if (cycle > cycle_limit) fail($sformatf("time-out after %0d cycles", cycle_limit));

      if (error_count > 0 && !keep_going) begin
        $display("BENCH FAIL %s: %s", test_name, first_error);
        $finish;
      end
    endfunction

    static function int ahb_post(bit write, logic [11:0] address, logic [31:0] data, bit check, logic [31:0] expected,
                                    logic [31:0] mask, string what);
      ahb_request_t request;
      request.write = write;
      request.address = address;
      request.data = data;
      request.check = check;
      request.expected = expected;
      request.mask = mask;
      request.what = what;
      request.start_epoch = epoch;
      ahb_requests.push_back(request);
      ahb_posted++;
      return ahb_posted;
    endfunction


    static function RegisterHistory history_of(logic [11:0] address);
      if (address == REG_RESERVE) return reserve_history;
      if (address == REG_NODE_ID) return node_history;
      if (address == REG_CRD_HOST) return crd_host_history;
      if (address == REG_CRD_CHI) return crd_chi_history;
      if (address >= REG_MAP_TO_FABRIC && address < REG_MAP_TO_FABRIC + 12'h080) return map_fabric_history[address[6:2]];
      if (address >= REG_MAP_TO_HOST && address < REG_MAP_TO_HOST + 12'h080) return map_host_history[address[6:2]];
      if (address == REG_LINK_CONTROL) return link_control_history;
      return null;
    endfunction

    static function logic [31:0] register_mask(logic [11:0] address);
      if (address == REG_RESERVE) return 32'h003F_1F3F;
      if (address == REG_NODE_ID) return 32'h07FF_07FF;
      if (address == REG_CRD_HOST) return 32'h01FF_FFFF;
      if (address == REG_CRD_CHI) return 32'h000F_FFFF;
      if (address >= REG_MAP_TO_FABRIC && address < REG_MAP_TO_FABRIC + 12'h080) return 32'h0000_00FF;
      if (address >= REG_MAP_TO_HOST && address < REG_MAP_TO_HOST + 12'h080) return 32'h0000_009F;
      if (address == REG_LINK_CONTROL) return 32'h0000_0001;
      return 32'h0000_0000;
    endfunction

    static function void start_register_write(logic [11:0] address, logic [31:0] data, real start_ns);
      RegisterHistory history = history_of(address);
      // ENABLE is set by a write of 1 and never cleared by software
      if (address == REG_LINK_CONTROL) data = data | history.newest();
      if (history != null) history.start_write(data & register_mask(address), start_ns);
    endfunction

    static function logic [31:0] expected_register(logic [11:0] address);
      RegisterHistory history = history_of(address);
      logic [31:0] value;
      if (address == REG_ID) return ID_VALUE;
      if (history == null) return 32'h0;
      value = history.settled_value();
      if (address == REG_RESERVE && value[12:8] == 5'd0) value[12:8] = 5'd1;
      return value;
    endfunction

    static function string status_name(int status);
      return status == AHB_OKAY ? "OKAY" : status == AHB_ERROR ? "ERROR" : "no response";
    endfunction

    // what a completed access means for the register shadows
    static function void ahb_complete(ahb_request_t request, int status, logic [31:0] value, real start_ns, real end_ns);
      RegisterHistory history = history_of(request.address);
      if (request.write && epoch == request.start_epoch) begin
        if (history != null) history.finish_write(start_ns, status == AHB_ERROR ? -1.0 : end_ns);
        if (status == AHB_OKAY && request.address == REG_STALE_COUNT) expected_stale = 0;
        if (status == AHB_OKAY && request.address == REG_ERROR_COUNT) expected_errors = 0;
      end
      if (!request.check) return;
      if (status != AHB_OKAY) begin
        fail($sformatf("AHB %s of %s (0x%03h) got %s", request.write ? "write" : "read", request.what, request.address, status_name(status)));
      end else if (!request.write && (value & request.mask) != (request.expected & request.mask)) begin
        fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", request.what, request.address, value & request.mask,
                       request.expected & request.mask));
      end
    endfunction

  endclass

  always @(posedge core_clk) Bench::step();

  // drive the bridge's inputs away from its clock edge
  always @(negedge core_clk) begin
    host_rx_req_valid = inbound_busy[CH_HOST_REQ];
    host_rx_req_vc = inbound_current[CH_HOST_REQ].vc == VC_HOST_RWD;
    host_rx_req_hdr = inbound_current[CH_HOST_REQ].hdr[79:0];
    host_rx_snp_valid = inbound_busy[CH_HOST_SNP];
    host_rx_snp_hdr = inbound_current[CH_HOST_SNP].hdr[63:0];
    host_rx_rsp_valid = inbound_busy[CH_HOST_RSP];
    host_rx_rsp_hdr = inbound_current[CH_HOST_RSP].hdr[31:0];
    host_rx_dat_valid = inbound_busy[CH_HOST_DAT];
    host_rx_dat_vc = inbound_current[CH_HOST_DAT].vc == VC_HOST_H2D_DATA;
    host_rx_dat_id = inbound_current[CH_HOST_DAT].id;
    host_rx_dat_be = inbound_current[CH_HOST_DAT].be;
    host_rx_dat_data = inbound_current[CH_HOST_DAT].data;
    chi_rx_req_valid = inbound_busy[CH_CHI_REQ];
    chi_rx_req_hdr = inbound_current[CH_CHI_REQ].hdr;
    chi_rx_rsp_valid = inbound_busy[CH_CHI_RSP];
    chi_rx_rsp_hdr = inbound_current[CH_CHI_RSP].hdr[55:0];
    chi_rx_dat_valid = inbound_busy[CH_CHI_DAT];
    chi_rx_dat_hdr = inbound_current[CH_CHI_DAT].hdr[63:0];
    chi_rx_dat_be = inbound_current[CH_CHI_DAT].be;
    chi_rx_dat_data = inbound_current[CH_CHI_DAT].data;

    // idle payloads carry noise, so that nothing is taken without valid
    if (idle_junk) begin
      if (!inbound_busy[CH_HOST_REQ]) host_rx_req_hdr = {$urandom(), $urandom(), 16'($urandom())};
      if (!inbound_busy[CH_HOST_SNP]) host_rx_snp_hdr = {$urandom(), $urandom()};
      if (!inbound_busy[CH_HOST_RSP]) host_rx_rsp_hdr = $urandom();
      if (!inbound_busy[CH_HOST_DAT]) begin
        host_rx_dat_id = 16'($urandom());
        host_rx_dat_data = random_line();
      end
      if (!inbound_busy[CH_CHI_REQ]) chi_rx_req_hdr = {$urandom(), $urandom(), $urandom(), 16'($urandom())};
      if (!inbound_busy[CH_CHI_RSP]) chi_rx_rsp_hdr = {$urandom(), 24'($urandom())};
      if (!inbound_busy[CH_CHI_DAT]) begin
        chi_rx_dat_hdr = {$urandom(), $urandom()};
        chi_rx_dat_data = random_line();
      end
    end

    host_tx_req_ready = out_ready[OC_HOST_REQ];
    host_tx_rsp_ready = out_ready[OC_HOST_RSP];
    host_tx_dat_ready = out_ready[OC_HOST_DAT];
    chi_tx_req_ready = out_ready[OC_CHI_REQ];
    chi_tx_rsp_ready = out_ready[OC_CHI_RSP];
    chi_tx_snp_ready = out_ready[OC_CHI_SNP];
    chi_tx_dat_ready = out_ready[OC_CHI_DAT];
    host_tx_req_crd = out_pulse[OV_HOST_REQ];
    host_tx_rsp_crd = {out_pulse[OV_HOST_D2H_RSP], out_pulse[OV_HOST_NDR]};
    host_tx_dat_crd = {out_pulse[OV_HOST_D2H_DATA], out_pulse[OV_HOST_DRS]};
    chi_tx_req_crd = out_pulse[OV_CHI_REQ];
    chi_tx_rsp_crd = out_pulse[OV_CHI_RSP];
    chi_tx_snp_crd = out_pulse[OV_CHI_SNP];
    chi_tx_dat_crd = out_pulse[OV_CHI_DAT];
    host_link_active_ack = ack_out[SIDE_HOST];
    chi_link_active_ack = ack_out[SIDE_CHI];
  end

  //--------------------------------------------------------------------------
  // AHB-Lite master on cfg_clk
  //--------------------------------------------------------------------------

  // the master leaves reset through its own synchronizer, as one on the
  // configuration fabric would
  logic [1:0] master_reset_sync = 2'b00;
  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) master_reset_sync <= 2'b00;
    else master_reset_sync <= {master_reset_sync[0], 1'b1};
  end
  wire master_in_reset = !master_reset_sync[1];

  int cfg_reset_edges = 0;
  bit previous_hresp_wait = 1'b0;

  // a test drives the bus itself while this is set
  bit ahb_direct = 1'b0;

  always @(negedge cfg_clk) begin
    if (master_in_reset && !ahb_direct) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end
  end

  // slave in reset sits idle with hreadyout high
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_reset_edges++;
    else cfg_reset_edges = 0;
    if (cfg_reset_edges >= 2 && !ahb_hreadyout) Bench::fail("ahb_hreadyout low while cfg_rst_n is low");
  end

  task automatic ahb_wait(int ticket);
    while (ahb_served < ticket) @(negedge cfg_clk);
  endtask

  initial begin : ahb_master
    ahb_request_t request;
    int waited;
    int status;
    bit error_started;
    logic [31:0] value;
    real start_ns;
    real end_ns;
    forever begin
      while (ahb_requests.size() == 0) @(negedge cfg_clk);
      request = ahb_requests[0];
      status = AHB_CUT;
      value = '0;
      start_ns = now_ns();
      end_ns = 1.0e30;
      waited = 0;
      error_started = 1'b0;
      @(negedge cfg_clk);
      if (!master_in_reset) begin

        // address phase
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = request.address;
        ahb_hwrite = request.write;
        ahb_hsize = 3'b010;
        do begin
          @(posedge cfg_clk);
          waited++;
        end while (!master_in_reset && !ahb_hreadyout && waited < 400);
        start_ns = now_ns();
        request.start_epoch = epoch;
        if (request.write && !master_in_reset) Bench::start_register_write(request.address, request.data, start_ns);

        // data phase
        while (!master_in_reset && waited < 400) begin
          @(negedge cfg_clk);
          if (master_in_reset) break;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwdata = request.write ? request.data : $urandom();
          @(posedge cfg_clk);
          waited++;
          if (master_in_reset) break;
          if (ahb_hreadyout) begin
            status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
            value = ahb_hrdata;
            end_ns = now_ns();
            if (ahb_hresp && !error_started) Bench::fail($sformatf("AHB ERROR at 0x%03h without its first wait cycle", request.address));
            break;
          end
          error_started = ahb_hresp;
        end
        if (waited >= 400) Bench::fail($sformatf("AHB access to 0x%03h did not complete in 400 cycles", request.address));
        if (master_in_reset) begin
          status = AHB_CUT;
          end_ns = 1.0e30;
        end
      end
      Bench::ahb_complete(request, status, value, start_ns, end_ns);
      void'(ahb_requests.pop_front());
      ahb_served++;
      ahb_result_status[ahb_served] = status;
      ahb_result_data[ahb_served] = value;
    end
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, output int status);
    int ticket = Bench::ahb_post(1'b1, address, value, 1'b0, '0, '0, "");
    ahb_wait(ticket);
    status = ahb_result_status[ticket];
  endtask

  task automatic reg_write_ok(input logic [11:0] address, input logic [31:0] value);
    ahb_wait(Bench::ahb_post(1'b1, address, value, 1'b1, '0, '0, "register"));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, output int status);
    int ticket = Bench::ahb_post(1'b0, address, '0, 1'b0, '0, '0, "");
    ahb_wait(ticket);
    status = ahb_result_status[ticket];
    value = ahb_result_data[ticket];
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    ahb_wait(Bench::ahb_post(1'b0, address, '0, 1'b1, expected, mask, what));
  endtask

  task automatic reg_check(input logic [11:0] address, input string what);
    ahb_wait(Bench::ahb_post(1'b0, address, '0, 1'b1, Bench::expected_register(address), 32'hFFFF_FFFF, what));
  endtask

  //--------------------------------------------------------------------------
  // test steps, on the falling edge of core_clk
  //--------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit queues_empty();
    for (int channel = 0; channel < IN_CHANNELS; channel++) begin
      MessageQueue pending;
      if (inbound_busy[channel]) return 1'b0;
      pending = inbound_queue[channel];
      foreach (pending.items[index]) if (pending.items[index].due != HELD) return 1'b0;
    end
    return rwd_queue.size() == 0;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while ((live.num() != 0 || !queues_empty()) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (live.num() != 0 || !queues_empty()) begin
      Bench::fail($sformatf("%s: %0d transactions still outstanding after %0d cycles", what, live.num(), limit));
      Bench::dump_live();
      wait_cycles(2);
    end
  endtask

  task automatic wait_done(Txn t, int limit, string what);
    int waited = 0;
    while (!t.done && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!t.done) begin
      Bench::fail($sformatf("%s: %s not complete after %0d cycles", what, t.describe(), limit));
      wait_cycles(2);
    end
  endtask

  task automatic wait_for(Txn t, int what, int limit);
    int waited = 0;
    while (!Bench::reached(t, what) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!Bench::reached(t, what)) begin
      Bench::fail($sformatf("%s did not reach stage %0d in %0d cycles", t.describe(), what, limit));
      wait_cycles(2);
    end
  endtask

  // software opens the links once it has loaded the tables and credits
  task automatic enable_links();
    while (master_in_reset) @(negedge cfg_clk);
    reg_write_ok(REG_LINK_CONTROL, 32'h1);
  endtask

  task automatic wait_links(int limit);
    int waited = 0;
    while (!(side_open[SIDE_HOST] && side_open[SIDE_CHI]) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!(side_open[SIDE_HOST] && side_open[SIDE_CHI])) begin
      Bench::fail($sformatf("links not active %0d cycles after reset (req host %0d CHI %0d)", limit, host_link_active_req, chi_link_active_req));
      wait_cycles(2);
    end
  endtask

  // inbound credit counts, once the links are quiet
  task automatic check_credit_balance();
    wait_cycles(40);
    for (int vc = 0; vc < IN_VCS; vc++) begin
      if (vc == VC_HOST_RWD_DATA) begin
        if (credit_pulses[vc] != rwd_headers || inbound_sent[vc] != rwd_headers) begin
          Bench::fail($sformatf("%s: %0d credits returned and %0d beats sent for %0d host writes", vc_name[vc], credit_pulses[vc],
                         inbound_sent[vc], rwd_headers));
        end
      end else if (credit_pulses[vc] != longint'(initial_credits(vc)) + inbound_sent[vc]) begin
        Bench::fail($sformatf("%s: %0d credits returned, expected %0d granted plus %0d messages sent", vc_name[vc], credit_pulses[vc],
                       initial_credits(vc), inbound_sent[vc]));
      end
    end
  endtask

  task automatic apply_core_reset(real length_ns);
    Bench::note($sformatf("core_rst_n low for %0.1f ns", length_ns));
    core_rst_n = 1'b0;
    #(length_ns * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic set_quick_partners();
    home_read_min = 2;
    home_read_max = 6;
    home_write_min = 2;
    home_write_max = 6;
    home_comp_min = 0;
    home_comp_max = 4;
    host_go_min = 2;
    host_go_max = 6;
    host_data_min = 2;
    host_data_max = 6;
    host_pull_min = 2;
    host_pull_max = 6;
    rn_data_min = 1;
    rn_data_max = 4;
    rn_ack_min = 1;
    rn_ack_max = 3;
    snoop_resp_min = 2;
    snoop_resp_max = 6;
  endtask

  task automatic finish_test();
    logic [31:0] value;
    int status;
    Bench::stop_generators();
    wait_idle(20000, "drain");
    check_credit_balance();
    reg_expect(REG_OCCUPANCY, 32'h0, 32'h0000_00FF, "OCCUPANCY at the end");
    reg_expect(REG_STALE_COUNT, 32'(expected_stale), 32'h0000_FFFF, "STALE_COUNT");
    reg_expect(REG_ERROR_COUNT, 32'(expected_errors), 32'h0000_FFFF, "ERROR_COUNT");
    reg_expect(REG_LINK_STATUS, 32'h3, 32'h0000_0003, "LINK_STATUS");
    reg_read(REG_ID, value, status);
    if (value != ID_VALUE) Bench::fail($sformatf("ID reads 0x%08h", value));
    Bench::check_memory(device_model, "device memory");
    Bench::check_memory(host_model, "host memory");
    wait_cycles(4);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else if (keep_going) begin
      $display("BENCH FAIL %s: %0d errors, the first: %s", test_name, error_count, first_error);
      $finish;
    end
    wait_cycles(4);
  endtask

  //--------------------------------------------------------------------------
  // tests
  //--------------------------------------------------------------------------

  task automatic bring_up(real reset_ns);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(reset_ns * 1ns);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    enable_links();
    wait_links(300);
    wait_cycles(16);
  endtask

  task automatic random_traffic(int rate, int window);
    gen_random_lines = 1'b1;
    gen_window = window;
    gen_rate[GEN_HOST_READ] = rate;
    gen_rate[GEN_HOST_WRITE] = rate;
    gen_rate[GEN_FABRIC_READ] = rate;
    gen_rate[GEN_FABRIC_WRITE] = rate;
    gen_rate[GEN_SNOOP] = rate;
  endtask

  function automatic int count_issued(int kind);
    int count = 0;
    foreach (live[serial]) begin
      Txn t = live[serial];
      if (t.kind != kind || !t.accepted) continue;
      if (kind == HOST_SNOOP) count += int'(t.forwarded);
      else for (int half = 0; half < t.lines(); half++) count += int'(t.access[half].issued);
    end
    return count;
  endfunction

  // wait until the number of requests seen at a memory stops growing
  task automatic wait_plateau(int kind, int limit, output int count);
    int steady = 0;
    int waited = 0;
    count = count_issued(kind);
    while (steady < 300 && waited < limit) begin
      int now_count;
      wait_cycles(10);
      waited += 10;
      now_count = count_issued(kind);
      steady = now_count == count ? steady + 10 : 0;
      count = now_count;
    end
  endtask

  task automatic expect_entries(Txn t, int low, int high, string what);
    logic [6:0] entry = t.kind == HOST_SNOOP ? t.snoop_txnid[6:0] : t.bridge_id[6:0];
    int index = int'(entry);
    if (index < low || index >= high) Bench::fail($sformatf("%s: %s took entry %0d, outside %0d to %0d", what, t.name, index, low, high - 1));
  endtask

  // One FREQ pair and nothing else reserved, so that every class allocates
  // over the whole tracker, lowest index first
  localparam logic [31:0] RESERVE_OPEN = 32'h0000_0100;

  // OCCUPANCY once two reads agree
  task automatic settled_occupancy(output int count);
    logic [31:0] first;
    logic [31:0] second;
    int status;
    reg_read(REG_OCCUPANCY, first, status);
    second = first;
    for (int attempt = 0; attempt < 20; attempt++) begin
      wait_cycles(30);
      reg_read(REG_OCCUPANCY, second, status);
      if (second == first) break;
      first = second;
    end
    count = int'(second[7:0]);
  endtask

  // wait until no request of a batch has transferred for a while
  task automatic wait_batch_in(Txn batch[$], int limit);
    int accepted = 0;
    int steady = 0;
    int waited = 0;
    while (steady < 60 && waited < limit) begin
      int now_accepted = 0;
      wait_cycles(10);
      waited += 10;
      foreach (batch[index]) now_accepted += int'(batch[index].accepted);
      steady = now_accepted == accepted ? steady + 10 : 0;
      accepted = now_accepted;
    end
  endtask

  //--------------------------------------------------------------------------
  // workload: sustained mix at full rate
  //--------------------------------------------------------------------------

  task automatic test_workload();
    idle_junk = 1'b0;
    bring_up(30.0);
    home_read_min = 8;
    home_read_max = 24;
    home_write_min = 8;
    home_write_max = 24;
    home_comp_min = 0;
    home_comp_max = 8;
    comp_dbid_percent = 100;
    host_go_min = 8;
    host_go_max = 24;
    host_data_min = 8;
    host_data_max = 24;
    host_pull_min = 8;
    host_pull_max = 24;
    rn_data_min = 2;
    rn_data_max = 8;
    rn_ack_min = 2;
    rn_ack_max = 6;
    snoop_resp_min = 6;
    snoop_resp_max = 20;
    gen_random_lines = 1'b0;
    gen_live_cap = '{96, 16, 96, 16, 96};
    gen_queue_cap = 12;
    gen_partial_percent = 30;
    gen_rate[GEN_HOST_READ] = 500;
    gen_rate[GEN_FABRIC_READ] = 500;
    gen_rate[GEN_SNOOP] = 500;
    gen_rate[GEN_HOST_WRITE] = 40;
    gen_rate[GEN_FABRIC_WRITE] = 40;
    Bench::note("workload: host reads, fabric reads and snoops at 0.5 per cycle each, writes at 0.04");
    wait_cycles(600);

    // measured window
    headers_to_fabric = 0;
    headers_to_host = 0;
    buffer_writes = 0;
    buffer_reads = 0;
    window_start = cycle;
    measuring = 1'b1;
    wait_cycles(3000);
    measuring = 1'b0;
    window_cycles = cycle - window_start;
    Bench::note($sformatf("workload: window of %0d cycles", window_cycles));
    $display("FIGURE header_rate_to_fabric %0.4f", real'(headers_to_fabric) / real'(window_cycles));
    $display("FIGURE header_rate_to_host %0.4f", real'(headers_to_host) / real'(window_cycles));
    $display("FIGURE buffer_write_rate %0.4f", real'(buffer_writes) / real'(window_cycles));
    $display("FIGURE buffer_read_rate %0.4f", real'(buffer_reads) / real'(window_cycles));
    finish_test();
  endtask

  //--------------------------------------------------------------------------
  // latency: uncontended single requests
  //--------------------------------------------------------------------------

  task automatic test_latency();
    Txn t;
    bring_up(30.0);
    set_quick_partners();
    record_latency = 1'b1;
    Bench::note("latency: single host reads");
    for (int k = 0; k < 4; k++) begin
      t = Bench::new_host_read(DEVICE_REGION + 40'(16 * k), k[0] ? MEM_RD_DATA : MEM_RD, cycle);
      wait_done(t, 400, "latency");
      expect_entries(t, 8, 9, "latency, lowest HREQ entry on an idle tracker");
      wait_cycles(20);
    end
    Bench::note("latency: single host writes");
    for (int k = 0; k < 2; k++) begin
      t = Bench::new_host_write(DEVICE_REGION + 40'(16 * k + 1), k[0] ? MEM_WR_PTL : MEM_WR, random_mask(), random_line(), cycle);
      wait_done(t, 400, "latency");
      wait_cycles(20);
    end
    Bench::note("latency: single fabric reads");
    for (int k = 0; k < 6; k++) begin
      t = Bench::new_fabric_read(k % RN_COUNT, HOST_REGION + 40'(16 * k), k < 4 ? 7'(k) : READ_SHARED, k >= 4, cycle);
      wait_done(t, 400, "latency");
      expect_entries(t, 0, 1, "latency, lowest FREQ entry on an idle tracker");
      wait_cycles(20);
    end
    Bench::note("latency: single fabric reads whose GO comes well before the data");
    host_go_min = 1;
    host_go_max = 2;
    host_data_min = 8;
    host_data_max = 12;
    for (int k = 0; k < 4; k++) begin
      t = Bench::new_fabric_read(k % RN_COUNT, HOST_REGION + 40'(16 * k + 8), k < 2 ? READ_ONCE : READ_UNIQUE, k == 3, cycle);
      wait_done(t, 400, "latency");
      wait_cycles(20);
    end
    set_quick_partners();
    Bench::note("latency: single snoops");
    for (int k = 0; k < 4; k++) begin
      t = Bench::new_snoop(SNOOP_REGION + 40'(16 * k), k == 0 ? SNP_DATA : k == 1 ? SNP_INV : SNP_CUR, cycle);
      wait_done(t, 400, "latency");
      expect_entries(t, 16, 17, "latency, lowest HSNP entry on an idle tracker");
      wait_cycles(20);
    end
    Bench::note("latency: single fabric writes");
    for (int k = 0; k < 2; k++) begin
      t = Bench::new_fabric_write(k, HOST_REGION + 40'(16 * k + 3), k[0] ? WRITE_NO_SNP_PTL : WRITE_NO_SNP_FULL, 1'b0, random_mask(),
                           random_line(), random_mask(), random_line(), cycle);
      wait_done(t, 400, "latency");
      wait_cycles(20);
    end
    record_latency = 1'b0;

    // Host headers on the shared entries, arriving on either cycle parity
    Bench::note("latency: single host reads and snoops with only shared entries");
    reg_write_ok(REG_RESERVE, RESERVE_OPEN);
    for (int k = 0; k < 4; k++) begin
      t = Bench::new_host_read(DEVICE_REGION + 40'(16 * k + 5), MEM_RD, cycle);
      wait_done(t, 400, "latency");
      expect_entries(t, 2, 3, "latency, lowest shared entry for HREQ on an idle tracker");
      wait_cycles(20 + k);
    end
    for (int k = 0; k < 4; k++) begin
      t = Bench::new_snoop(SNOOP_REGION + 40'(16 * k + 5), SNP_INV, cycle);
      wait_done(t, 400, "latency");
      expect_entries(t, 2, 3, "latency, lowest shared entry for HSNP on an idle tracker");
      wait_cycles(20 + k);
    end
    reg_write_ok(REG_RESERVE, RESERVE_RESET);

    compdata_spacing_sweep();

    Bench::note($sformatf("latency: DBIDResp to a fabric write after %0d cycles, CompData after GO and data after %0d cycles",
                   worst_dbid_latency, worst_fabric_data_latency));
    $display("FIGURE header_latency_cycles %0d", worst_header_latency);
    $display("FIGURE read_data_latency_cycles %0d",
             worst_compdata_latency > worst_read_data_latency ? worst_compdata_latency : worst_read_data_latency);
    $display("FIGURE host_read_data_latency_cycles %0d", worst_read_data_latency);
    $display("FIGURE fabric_read_data_latency_cycles %0d", worst_compdata_latency);

    // The read data limit of 5 cycles holds for a fabric read's CompData,
    // counted from the later of its GO and its H2D data
    for (int order = 0; order < 3; order++) begin
      if (worst_compdata_by_order[order] < 0) Bench::fail($sformatf("latency: no fabric read had its %s", compdata_order_name[order]));
    end
    if (worst_compdata_latency > 5) begin
      Bench::fail($sformatf("latency: CompData left %0d cycles after the later of its GO and H2D data (%0d with the %s, %0d with the %s, %0d with the %s), more than the 5 of read data",
                            worst_compdata_latency, worst_compdata_by_order[0], compdata_order_name[0], worst_compdata_by_order[1],
                            compdata_order_name[1], worst_compdata_by_order[2], compdata_order_name[2]));
    end
    finish_test();
  endtask

  // Single fabric reads whose H2D data comes 3 cycles before to 3 cycles
  // after the GO, each timed from the later of the two
  task automatic compdata_spacing_sweep();
    Txn t;
    Bench::note("latency: single fabric reads with their GO and H2D data 3 cycles apart to 3 cycles the other way");
    record_latency = 1'b1;
    for (int spacing = -3; spacing <= 3; spacing++) begin
      host_go_min = 6;
      host_go_max = 6;
      host_data_min = 6 + spacing;
      host_data_max = 6 + spacing;
      t = Bench::new_fabric_read((spacing + 3) % RN_COUNT, HOST_REGION + {8'h0, 32'(16 * (spacing + 3) + 10)}, spacing[0] ? READ_SHARED : READ_ONCE,
                                 1'b0, cycle);
      wait_done(t, 400, "latency");
      Bench::note($sformatf("latency: %s, GO in cycle %0d, H2D data in cycle %0d, CompData %0d cycles after the later", t.name,
                            t.access[0].c_go, t.access[0].c_h2d_data, t.access[0].c_checked - Bench::max_long(t.access[0].c_go, t.access[0].c_h2d_data)));
      wait_cycles(20);
    end
    record_latency = 1'b0;
    set_quick_partners();
    Bench::note($sformatf("latency: CompData at most %0d cycles after the later of GO and H2D data over %0d fabric read lines: %0d with the %s, %0d with the %s, %0d with the %s",
                          worst_compdata_latency, compdata_latency_count, worst_compdata_by_order[0], compdata_order_name[0],
                          worst_compdata_by_order[1], compdata_order_name[1], worst_compdata_by_order[2], compdata_order_name[2]));
  endtask

  //--------------------------------------------------------------------------
  // ledger: the youngest older writer of each byte
  //--------------------------------------------------------------------------

  function automatic logic [511:0] place_bytes(int first, logic [31:0] bytes, int count);
    logic [511:0] data = random_line();
    for (int k = 0; k < count; k++) data[8*(first+k)+:8] = bytes[8*k+:8];
    return data;
  endfunction

  function automatic logic [63:0] byte_mask(int first, int count);
    logic [63:0] mask = '0;
    for (int k = 0; k < count; k++) mask[first+k] = 1'b1;
    return mask;
  endfunction

  // Byte address 100 is byte 36 of line 1.
  task automatic ledger_case(string title, int offset20, logic [15:0] bytes20, int delay20,
                             logic [31:0] expected_bytes, int expected_provider[4]);
    localparam logic [39:0] LEDGER_LINE = 40'h1;
    localparam int FIRST = 36;
    Txn write10;
    Txn write20;
    Txn read30;
    Txn write40;
    Txn by_txnid[int];
    bit wrong = 1'b0;
    Bench::note($sformatf("ledger: %s", title));
    forced_rn_txnid = 10;
    write10 = Bench::new_fabric_write(0, LEDGER_LINE, WRITE_NO_SNP_PTL, 1'b0, byte_mask(FIRST, 4),
                               place_bytes(FIRST, {"D", "C", "B", "A"}, 4), '0, '0, cycle);
    forced_rn_txnid = 20;
    write20 = Bench::new_fabric_write(0, LEDGER_LINE, WRITE_NO_SNP_PTL, 1'b0, byte_mask(FIRST + offset20, 2),
                               place_bytes(FIRST + offset20, {16'h0, bytes20}, 2), '0, '0, cycle);
    write20.data_delay = delay20;
    forced_rn_txnid = 30;
    read30 = Bench::new_fabric_read(0, LEDGER_LINE, READ_ONCE, 1'b0, cycle);
    forced_rn_txnid = 40;
    write40 = Bench::new_fabric_write(0, LEDGER_LINE, WRITE_NO_SNP_PTL, 1'b0, byte_mask(FIRST, 1),
                               place_bytes(FIRST, {24'h0, "Z"}, 1), '0, '0, cycle);
    by_txnid[10] = write10;
    by_txnid[20] = write20;
    by_txnid[40] = write40;
    wait_idle(4000, "ledger");
    if (!read30.done || !read30.access[0].checked) return;

    // read 30 against the ledger
    $display("    byte address  value  provider");
    for (int k = 0; k < 4; k++) begin
      logic [7:0] value = read30.access[0].received[8*(FIRST+k)+:8];
      int provider = read30.access[0].received_provider[FIRST+k];
      int provider_txnid = -1;
      foreach (by_txnid[txnid]) if (by_txnid[txnid].access[0].serial == provider) provider_txnid = txnid;
      $display("    %0d           %s      TxnID %0d", 100 + k, string'(value), provider_txnid);
      if (value != expected_bytes[8*(3-k)+:8] || provider_txnid != expected_provider[k]) wrong = 1'b1;
    end
    if (wrong) Bench::fail($sformatf("ledger %s: read 30 does not hold the expected bytes and providers", title));
    if (delay20 > 0 && read30.c_done <= write20.access[0].c_data) begin
      Bench::fail("ledger: read 30 completed before write 20, its youngest older writer, had delivered its data");
    end
  endtask

  task automatic test_ledger();
    int providers[4];
    bring_up(30.0);
    set_quick_partners();
    providers = '{10, 10, 20, 20};
    ledger_case("writes 10 and 20 overlap at 102 and 103", 2, {"Y", "X"}, -1, {"A", "B", "X", "Y"}, providers);
    providers = '{10, 10, 10, 10};
    ledger_case("write 20 moved to 104", 4, {"Y", "X"}, -1, {"A", "B", "C", "D"}, providers);

    // write 20 holds its data back and writes the same bytes as write 10
    providers = '{10, 10, 20, 20};
    ledger_case("write 20 has no data yet and looks like write 10", 2, {"D", "C"}, 400, {"A", "B", "C", "D"}, providers);
    finish_test();
  endtask

  //--------------------------------------------------------------------------
  // stale: late responses after entry reuse
  //--------------------------------------------------------------------------

  function automatic void release_comp_ack(Txn t);
    MessageQueue pending = inbound_queue[CH_CHI_RSP];
    foreach (pending.items[index]) begin
      if (pending.items[index].kind == MSG_COMP_ACK && pending.items[index].serial == t.serial) pending.items[index].due = cycle;
    end
  endfunction

  // Send each unlisted chi_rx_rsp opcode that is one bit away from one of
  // the given listed opcodes to the first waiting entry of every group of
  // eight, whose response flags have a copy of their own. Each must only
  // count in ERROR_COUNT, so a group whose decode ignores a bit shows it.
  task automatic unlisted_to_groups(Txn waiting[$], logic [6:0] near[$]);
    logic [6:0] listed[5] = '{SNP_RESP, COMP_ACK, COMP, COMP_DBID_RESP, DBID_RESP};
    logic [6:0] opcodes[$];
    bit group_done[int];
    foreach (near[index]) begin
      for (int b = 0; b < 7; b++) begin
        logic [6:0] opcode = near[index] ^ 7'(1 << b);
        if (!(opcode inside {listed}) && !(opcode inside {opcodes})) opcodes.push_back(opcode);
      end
    end
    foreach (waiting[index]) begin
      logic [11:0] id = waiting[index].kind == HOST_SNOOP ? waiting[index].snoop_txnid : waiting[index].bridge_id;
      if (group_done.exists(int'(id[6:3]))) continue;
      group_done[int'(id[6:3])] = 1'b1;
      foreach (opcodes[k]) begin
        Bench::push_raw(VC_CHI_RSP, {56'h0, chi_rsp_header(opcodes[k], id, Bench::home_id(), Bench::node_id(), 12'h0, 3'd0)},
                        '0, '0, '0, RAW_UNSUPPORTED, cycle);
      end
    end
    if (group_done.num() != (Bench::entries() + 7) / 8) Bench::fail($sformatf("stale: waiting entries in %0d groups of eight only", group_done.num()));
    Bench::note($sformatf("stale: %0d unlisted opcodes to each of %0d groups of eight", opcodes.size(), group_done.num()));
    wait_raw_sent(CH_CHI_RSP, 3000, "stale");
    wait_cycles(10);
  endtask

  // issue one request at a time until the watched entry comes back
  task automatic stale_case(string title, int watch_kind, int request_kind);
    Txn first;
    Txn t;
    int attempt;
    Bench::note($sformatf("stale: %s", title));
    first = stale_request(request_kind, 0);
    wait_done(first, 600, "stale");
    stale_old_id = request_kind == HOST_SNOOP ? first.snoop_txnid : first.bridge_id;
    stale_watch_kind = watch_kind;
    stale_watch_index = int'(stale_old_id[6:0]);
    for (attempt = 1; attempt < 400 && stale_watch_index >= 0; attempt++) begin
      t = stale_request(request_kind, attempt);
      wait_done(t, 600, "stale");
    end
    if (stale_watch_index >= 0) begin
      Bench::fail($sformatf("stale: entry %0d was not reused in %0d requests", stale_watch_index, attempt));
      stale_watch_index = -1;
    end else begin
      Bench::note($sformatf("stale: entry %0d reused after %0d requests, old ID 0x%03h", stale_old_id[6:0], attempt - 1, stale_old_id));
    end
    wait_idle(1000, "stale");
  endtask

  function automatic Txn stale_request(int kind, int number);
    Txn t;
    case (kind)
      HOST_READ: t = Bench::new_host_read(DEVICE_REGION + 40'(number), MEM_RD, cycle);
      HOST_WRITE: t = Bench::new_host_write(DEVICE_REGION + 40'(number), MEM_WR, '1, random_line(), cycle);
      FABRIC_READ: t = Bench::new_fabric_read(0, HOST_REGION + 40'(number), READ_SHARED, 1'b0, cycle);
      default: begin
        t = Bench::new_snoop(SNOOP_REGION + 40'(number), SNP_INV, cycle);
        t.snoop_answer = 0;
      end
    endcase
    return t;
  endfunction

  // release the held home responses of one opcode
  task automatic release_home_responses(logic [6:0] opcode);
    MessageQueue pending = inbound_queue[CH_CHI_RSP];
    foreach (pending.items[index]) begin
      if (pending.items[index].due == HELD && pending.items[index].hdr[6:0] == opcode) pending.items[index].due = Bench::after(random_range(1, 30));
    end
  endtask

  // wait until every raw message of a channel has transferred
  task automatic wait_raw_sent(int channel, int limit, string what);
    int waited = 0;
    bit left;
    do begin
      MessageQueue pending = inbound_queue[channel];
      left = inbound_busy[channel] && inbound_current[channel].kind == MSG_RAW;
      foreach (pending.items[index]) left |= pending.items[index].kind == MSG_RAW;
      if (left) wait_cycles(1);
      waited++;
    end while (left && waited < limit);
    if (left) Bench::fail($sformatf("%s: raw messages still waiting after %0d cycles", what, limit));
  endtask

  // Host writes in every entry outside the FREQ pair get their DBIDResp, then
  // a CompDBIDResp, and only then their Comp. The CompDBIDResp is unexpected, so it must be
  // dropped and counted, and Cmp must wait for the Comp.
  task automatic stale_compdbid_sweep();
    Txn writes[$];
    Txn held[$];
    int count;
    int waited;
    bit all_in;
    int comp_dbid_before = comp_dbid_percent;
    Bench::note("stale: CompDBIDResp to host writes that have their DBIDResp, in every entry outside the FREQ pair");
    reg_write_ok(REG_RESERVE, RESERVE_OPEN);
    comp_dbid_percent = 0;
    home_hold = 1'b1;
    for (int k = 0; k < 140; k++) writes.push_back(Bench::new_host_write(DEVICE_REGION + 40'('h900 + 2 * k), MEM_WR, '1, random_line(), cycle));
    wait_plateau(HOST_WRITE, 4000, count);
    Bench::learn_entries(count + 2, "stale, host writes beside one FREQ pair");
    foreach (writes[index]) if (writes[index].accepted && writes[index].access[0].issued) held.push_back(writes[index]);
    unlisted_to_groups(held, '{COMP, COMP_DBID_RESP, DBID_RESP});

    // release the DBIDResps first
    release_home_responses(DBID_RESP);
    waited = 0;
    do begin
      wait_cycles(10);
      waited += 10;
      all_in = 1'b1;
      foreach (held[index]) all_in &= held[index].dbid_in;
    end while (!all_in && waited < 2000);
    if (!all_in) Bench::fail("stale: DBIDResp not taken by every held write");

    // send the unexpected CompDBIDResps
    foreach (held[index]) begin
      Txn w = held[index];
      Bench::push_raw(VC_CHI_RSP, {56'h0, chi_rsp_header(COMP_DBID_RESP, w.bridge_id, w.home_srcid, Bench::node_id(), w.home_dbid, 3'd0)},
                      '0, '0, '0, RAW_STALE, cycle);
    end
    wait_raw_sent(CH_CHI_RSP, 2000, "stale");
    wait_cycles(10);

    // release the Comps last
    home_hold = 1'b0;
    Bench::release_held(CH_CHI_RSP, -1);
    wait_idle(6000, "stale");
    comp_dbid_percent = comp_dbid_before;
    reg_write_ok(REG_RESERVE, RESERVE_RESET);
  endtask

  // Snoops at the fabric in every entry outside the FREQ pair each get a
  // Comp, DBIDResp, CompDBIDResp or CompAck with their own TxnID before their
  // answer. None is a snoop answer, so each must be dropped and counted.
  task automatic stale_snoop_sweep();
    Txn snoops[$];
    int count;
    logic [6:0] opcodes[4] = '{COMP, DBID_RESP, COMP_DBID_RESP, COMP_ACK};
    Bench::note("stale: Comp, DBIDResp, CompDBIDResp and CompAck to snoops at the fabric, in every entry outside the FREQ pair");
    reg_write_ok(REG_RESERVE, RESERVE_OPEN);
    snoop_hold = 1'b1;
    for (int k = 0; k < Bench::entries() - 2; k++) snoops.push_back(Bench::new_snoop(SNOOP_REGION + 40'('h900 + k), k[0] ? SNP_CUR : SNP_INV, cycle));
    wait_plateau(HOST_SNOOP, 4000, count);
    Bench::learn_entries(count + 2, "stale, snoops beside one FREQ pair");
    foreach (snoops[index]) begin
      Txn t = snoops[index];
      if (!t.forwarded) begin
        Bench::fail($sformatf("stale: %s did not reach the fabric", t.name));
        continue;
      end
      Bench::push_raw(VC_CHI_RSP, {56'h0, chi_rsp_header(opcodes[index % 4], t.snoop_txnid, Bench::home_id(), Bench::node_id(), 12'h0, 3'd0)},
                      '0, '0, '0, RAW_STALE, cycle);
    end
    wait_raw_sent(CH_CHI_RSP, 2000, "stale");
    wait_cycles(10);
    unlisted_to_groups(snoops, '{SNP_RESP});
    snoop_hold = 1'b0;
    Bench::release_held(CH_CHI_RSP, -1);
    Bench::release_held(CH_CHI_DAT, -1);
    wait_idle(6000, "stale");
    reg_write_ok(REG_RESERVE, RESERVE_RESET);
  endtask

  // Fabric reads in every entry get unlisted responses while they wait for
  // their CompAck.
  task automatic stale_compack_sweep();
    Txn reads[$];
    int waited = 0;
    bit all_out;
    Bench::note("stale: unlisted responses to fabric reads that wait for their CompAck");
    reg_write_ok(REG_RESERVE, RESERVE_OPEN);
    for (int k = 0; k < Bench::entries(); k++) begin
      Txn t = Bench::new_fabric_read(k % RN_COUNT, HOST_REGION + 40'('h900 + 2 * k), READ_SHARED, 1'b0, cycle);
      t.ack_delay = 1000000;
      reads.push_back(t);
    end
    do begin
      wait_cycles(10);
      waited += 10;
      all_out = 1'b1;
      foreach (reads[index]) all_out &= reads[index].ack_queued;
    end while (!all_out && waited < 3000);
    if (!all_out) Bench::fail("stale: CompData did not leave for every fabric read");
    unlisted_to_groups(reads, '{COMP_ACK});
    foreach (reads[index]) release_comp_ack(reads[index]);
    wait_idle(6000, "stale");
    reg_write_ok(REG_RESERVE, RESERVE_RESET);
  endtask

  task automatic test_stale();
    Txn t;
    logic [11:0] old_id;
    bring_up(30.0);
    set_quick_partners();
    if ($test$plusargs("stale_errors")) begin
      error_bursts();
      finish_test();
    end
    stale_case("CompData of an entry's previous read", WATCH_HOME, HOST_READ);
    stale_case("CompDBIDResp of an entry's previous write", WATCH_HOME, HOST_WRITE);
    stale_case("GO and H2D data of an entry's previous fabric read", WATCH_HOST, FABRIC_READ);
    stale_case("CompAck of an entry's previous fabric read", WATCH_COMP_ACK, FABRIC_READ);
    stale_case("SnpResp of an entry's previous snoop", WATCH_SNOOP, HOST_SNOOP);

    // old generation to an entry that is free
    Bench::note("stale: CompData to a free entry");
    t = Bench::new_host_read(DEVICE_REGION + 40'h800, MEM_RD, cycle);
    wait_done(t, 600, "stale");
    old_id = t.bridge_id;
    Bench::push_raw(VC_CHI_DAT, {48'h0, chi_dat_header(COMP_DATA, old_id, Bench::home_id(), Bench::node_id(), 12'h0, RESP_UC, 1'b0)}, '0, '1,
             random_line(), RAW_STALE, cycle);
    wait_cycles(40);

    // a response that the entry does not expect
    Bench::note("stale: Comp to an entry that waits for CompData");
    home_hold = 1'b1;
    t = Bench::new_host_read(DEVICE_REGION + 40'h801, MEM_RD, cycle);
    wait_for(t, SEEN_ISSUED, 2000);
    Bench::push_raw(VC_CHI_RSP, {56'h0, chi_rsp_header(COMP, t.bridge_id, Bench::home_id(), Bench::node_id(), 12'h0, 3'd0)}, '0, '0, '0,
             RAW_STALE, cycle);
    wait_cycles(40);
    home_hold = 1'b0;
    Bench::release_held(CH_CHI_DAT, -1);
    wait_done(t, 600, "stale");
    stale_compdbid_sweep();
    stale_snoop_sweep();
    stale_compack_sweep();
    Bench::note($sformatf("stale: %0d stale messages sent", expected_stale));
    reg_expect(REG_STALE_COUNT, 32'(expected_stale), 32'h0000_FFFF, "STALE_COUNT");

    // a write clears the count
    reg_write_ok(REG_STALE_COUNT, 32'h0);
    reg_expect(REG_STALE_COUNT, 32'h0, 32'h0000_FFFF, "STALE_COUNT after a write");
    error_bursts();
    finish_test();
  endtask

  // Unlisted messages on several inbound channels in the same cycles. Each
  // is dropped and must count in ERROR_COUNT.
  task automatic error_burst(int cycles, bit with_requests);
    int channels[$] = '{CH_CHI_RSP, CH_HOST_RSP, CH_CHI_DAT};
    string spans = "";
    longint start;
    if (with_requests) channels.push_back(CH_CHI_REQ);
    Bench::note($sformatf("stale: unlisted messages on %0d channels in each of %0d cycles", channels.size(), cycles));
    reg_write_ok(REG_ERROR_COUNT, 32'h0);
    for (int channel = 0; channel < IN_CHANNELS; channel++) unsupported_sent[channel] = 0;
    start = cycle + 4;
    for (int k = 0; k < cycles; k++) begin
      Bench::push_raw(VC_CHI_RSP, {56'h0, chi_rsp_header(7'h07, 12'(k), Bench::home_id(), Bench::node_id(), 12'h0, 3'd0)}, '0, '0, '0,
                      RAW_UNSUPPORTED, start + longint'(k));
      Bench::push_raw(VC_HOST_RSP, {80'h0, host_rsp_header(5'h03, 12'(k), 12'h0, 3'd0)}, '0, '0, '0, RAW_UNSUPPORTED, start + longint'(k));
      Bench::push_raw(VC_CHI_DAT, {48'h0, chi_dat_header(7'h05, 12'(k), Bench::home_id(), Bench::node_id(), 12'h0, RESP_UC, 1'b0)}, '0, '1,
                      random_line(), RAW_UNSUPPORTED, start + longint'(k));
      if (with_requests) begin
        Bench::push_raw(VC_CHI_REQ, chi_req_header(7'h21, 12'('h060 + k), RN_BASE, Bench::node_id(), HOST_REGION + 40'(k), 1'b0, 1'b1),
                        '0, '0, '0, RAW_UNSUPPORTED, start + longint'(k));
      end
    end
    foreach (channels[index]) wait_raw_sent(channels[index], 400, "stale");
    wait_cycles(20);
    foreach (channels[index]) begin
      int channel = channels[index];
      spans = {spans, $sformatf(" %s %0d in cycles %0d to %0d,", vc_name[channel == CH_CHI_RSP ? VC_CHI_RSP : channel == CH_HOST_RSP ? VC_HOST_RSP :
                                channel == CH_CHI_DAT ? VC_CHI_DAT : VC_CHI_REQ], unsupported_sent[channel], unsupported_first[channel],
                                unsupported_last[channel])};
    end
    Bench::note($sformatf("stale: sent%s ERROR_COUNT must read %0d", spans, expected_errors));
    reg_expect(REG_ERROR_COUNT, 32'(expected_errors), 32'h0000_FFFF,
               $sformatf("ERROR_COUNT after unlisted messages on %0d channels in each of %0d cycles", channels.size(), cycles));
  endtask

  // +stale_errors runs only these bursts
  task automatic error_bursts();
    error_burst(10, 1'b0);
    error_burst(8, 1'b1);
  endtask

  //--------------------------------------------------------------------------
  // resets
  //--------------------------------------------------------------------------

  task automatic wait_master_ready();
    while (master_in_reset) @(negedge cfg_clk);
  endtask

  task automatic test_reset_core();
    Txn host_read;
    Txn fabric_read;
    bring_up(30.0);
    set_quick_partners();
    random_traffic(200, 64);
    gen_pair_percent = 20;
    gen_copy_back_percent = 10;
    reg_write_ok(REG_RESERVE, 32'h0006_0606);
    wait_cycles(400);

    // in mid-traffic at the minimum length, with stale messages held on the
    // link and credit pulses while it is closed
    keep_presented_on_reset = 1'b1;
    pulse_while_closed = 1'b1;
    ack_drop_delay = '{24, 24};
    ack_delay = '{0, 0};
    #(0.37ns);
    apply_core_reset(20.0);

    // a request on each link in the first cycle that a credit allows, and an
    // AHB access in the first cfg_clk cycle
    host_read = Bench::new_host_read(DEVICE_REGION + 40'h0F00, MEM_RD, 0);
    fabric_read = Bench::new_fabric_read(1, HOST_REGION + 40'h0F00, READ_ONCE, 1'b0, 0);
    reg_check(REG_RESERVE, "RESERVE in the first access after core reset");
    reg_write_ok(REG_RESERVE, 32'h0008_0408);
    reg_check(REG_RESERVE, "RESERVE written after core reset");
    enable_links();
    wait_links(300);
    keep_presented_on_reset = 1'b0;
    pulse_while_closed = 1'b0;
    wait_done(host_read, 600, "reset_core");
    wait_done(fabric_read, 600, "reset_core");
    wait_cycles(400);

    // the host link held closed after a second reset
    Bench::note("reset_core: host partner holds ack low");
    hold_ack[SIDE_HOST] = 1'b1;
    ack_delay = '{4, 4};
    ack_drop_delay = '{2, 2};
    apply_core_reset(20.0);
    enable_links();
    wait_cycles(60);
    reg_expect(REG_LINK_STATUS, 32'h2, 32'h3, "LINK_STATUS with the host link held closed");
    wait_cycles(40);
    hold_ack[SIDE_HOST] = 1'b0;
    wait_links(300);
    wait_cycles(4);
    reg_expect(REG_LINK_STATUS, 32'h3, 32'h3, "LINK_STATUS after activation");
    wait_cycles(400);

    // a third reset at another phase
    #(0.61ns);
    apply_core_reset(20.0);
    reg_check(REG_NODE_ID, "NODE_ID in the first access after core reset");
    enable_links();
    wait_links(300);
    wait_cycles(300);
    finish_test();
  endtask

  int cut_status;
  bit cut_done;

  // Offer a write in the first cfg_clk cycle after cfg_rst_n rises. Without
  // scan_mode the slave is still in reset for two edges and must ignore it.
  // With scan_mode the synchronizer is bypassed and the write must complete.
  task automatic offer_write_at_release(bit bypass, logic [31:0] value);
    real start_ns;
    int waited = 0;
    string mode = bypass ? "with scan_mode set" : "in functional mode";
    Bench::note($sformatf("reset_cfg: write offered in the first cycle after cfg_rst_n rises, %s", mode));
    while (ahb_requests.size() != 0) @(negedge cfg_clk);
    ahb_direct = 1'b1;
    scan_mode = bypass;
    @(posedge cfg_clk);
    #(0.5ns);
    cfg_rst_n = 1'b0;
    #(20ns);
    cfg_rst_n = 1'b1;
    @(negedge cfg_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_CRD_CHI;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(posedge cfg_clk);
    start_ns = now_ns();
    if (bypass) Bench::start_register_write(REG_CRD_CHI, value, start_ns);
    @(negedge cfg_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    if (bypass) begin
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (!ahb_hreadyout && waited < 40);
      if (!ahb_hreadyout || ahb_hresp) Bench::fail("reset_cfg: write in the first cycle after a bypassed cfg reset did not complete with OKAY");
      crd_chi_history.finish_write(start_ns, now_ns());
    end else begin
      for (int edge_count = 0; edge_count < 3; edge_count++) begin
        @(posedge cfg_clk);
        if (!ahb_hreadyout) Bench::fail("reset_cfg: the slave took a transfer while it was still in reset");
      end
    end
    scan_mode = 1'b0;
    ahb_direct = 1'b0;
    wait_master_ready();
    reg_check(REG_CRD_CHI, "CRD_CHI after a write offered at the end of a cfg reset");
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [31:0] previous_value;
    int status;
    bring_up(30.0);
    set_quick_partners();
    random_traffic(200, 64);
    expect_link_steady = 1'b1;
    wait_cycles(200);

    // cfg reset with no access in flight
    Bench::note("reset_cfg: cfg_rst_n alone in mid-traffic");
    cfg_rst_n = 1'b0;
    #(20ns);
    cfg_rst_n = 1'b1;
    wait_master_ready();
    reg_check(REG_NODE_ID, "NODE_ID in the first access after cfg reset");

    // cfg reset at each point of a write's crossing
    for (int k = 0; k < 14; k++) begin
      logic [31:0] cut_value = 32'h0007_0000 | 32'(k * 37 + 5);
      logic [31:0] next_value = 32'h0003_0000 | 32'(k * 41 + 9);
      previous_value = crd_chi_history.settled_value();
      cut_done = 1'b0;
      fork
        begin
          reg_write(REG_CRD_CHI, cut_value, cut_status);
          cut_done = 1'b1;
        end
      join_none
      #((2.0 + 1.45 * k) * 1ns);
      cfg_rst_n = 1'b0;
      #(20ns);
      cfg_rst_n = 1'b1;
      while (!cut_done) @(negedge cfg_clk);
      wait_master_ready();
      reg_read(REG_CRD_CHI, value, status);
      if (status != AHB_OKAY) Bench::fail($sformatf("reset_cfg: first access after cfg reset got status %0d", status));
      if (value != previous_value && value != cut_value) begin
        Bench::fail($sformatf("reset_cfg: CRD_CHI reads 0x%08h after a cut write of 0x%08h over 0x%08h", value, cut_value, previous_value));
      end
      reg_write_ok(REG_CRD_CHI, next_value);
      reg_expect(REG_CRD_CHI, next_value, 32'hFFFF_FFFF, "CRD_CHI after the write that followed a cut one");
      wait_cycles(30);
    end
    offer_write_at_release(1'b0, 32'h000A_5A5A);
    offer_write_at_release(1'b1, 32'h0006_3183);
    reg_write_ok(REG_CRD_CHI, CRD_CHI_RESET);
    expect_link_steady = 1'b0;
    finish_test();
  endtask

  int crossing_cycles = 0;

  task automatic check_reset_registers();
    reg_check(REG_ID, "ID");
    reg_check(REG_RESERVE, "RESERVE");
    reg_check(REG_NODE_ID, "NODE_ID");
    reg_check(REG_CRD_HOST, "CRD_HOST");
    reg_check(REG_CRD_CHI, "CRD_CHI");
    reg_expect(REG_STALE_COUNT, 32'h0, 32'hFFFF_FFFF, "STALE_COUNT");
    reg_expect(REG_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERROR_COUNT");
    reg_expect(REG_OCCUPANCY, 32'h0, 32'hFFFF_FFFF, "OCCUPANCY");
    reg_check(REG_LINK_CONTROL, "LINK_CONTROL");
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    int status;

    // both resets at the minimum length from the start state the run was given
    Bench::note("reset_both: both resets for 20 ns from a random start");
    bring_up(20.0);
    check_reset_registers();
    for (int index = 0; index < 32; index++) begin
      reg_check(REG_MAP_TO_FABRIC + 12'(4 * index), $sformatf("MAP_TO_FABRIC[0x%02h]", index));
      reg_check(REG_MAP_TO_HOST + 12'(4 * index), $sformatf("MAP_TO_HOST[0x%02h]", index));
    end
    reg_expect(REG_LINK_STATUS, 32'h3, 32'hFFFF_FFFF, "LINK_STATUS");
    set_quick_partners();
    random_traffic(200, 64);
    wait_cycles(400);

    // both together in mid-traffic
    Bench::note("reset_both: both resets together in mid-traffic");
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    Bench::stop_generators();
    #(20ns);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_master_ready();
    check_reset_registers();
    enable_links();
    wait_links(300);
    random_traffic(200, 64);
    wait_cycles(300);
    Bench::stop_generators();
    wait_idle(4000, "reset_both");

    // a core reset in each cycle of an AHB write's crossing
    Bench::note("reset_both: core reset at each cycle of an AHB crossing");
    for (int k = 0; k < 32; k++) begin
      logic [31:0] cut_value = 32'h0005_0000 | 32'(k * 53 + 3);
      logic [31:0] next_value = 32'h0009_0000 | 32'(k * 29 + 7);
      longint start_cycle;
      cut_done = 1'b0;
      @(negedge core_clk);
      start_cycle = cycle;
      fork
        begin
          reg_write(REG_CRD_CHI, cut_value, cut_status);
          cut_done = 1'b1;
        end
      join_none
      wait_cycles(k);
      apply_core_reset(20.0);
      while (!cut_done) @(negedge core_clk);
      if (k == 0 || cut_status != AHB_OKAY) crossing_cycles = k;
      reg_read(REG_CRD_CHI, value, status);
      if (status != AHB_OKAY) Bench::fail($sformatf("reset_both: access after core reset got status %0d", status));
      if (value != CRD_CHI_RESET) begin
        Bench::fail($sformatf("reset_both: CRD_CHI reads 0x%08h after a core reset %0d cycles into its write (response %s)", value, k,
                       cut_status == AHB_OKAY ? "OKAY" : "ERROR"));
      end
      reg_write_ok(REG_CRD_CHI, next_value);
      reg_expect(REG_CRD_CHI, next_value, 32'hFFFF_FFFF, "CRD_CHI after the crossing test");
      reg_write_ok(REG_CRD_CHI, CRD_CHI_RESET);
      enable_links();
      wait_links(300);
    end
    Bench::note($sformatf("reset_both: writes hit by the reset up to %0d cycles after their address phase got ERROR", crossing_cycles));
    random_traffic(150, 64);
    wait_cycles(300);
    finish_test();
  endtask

  //--------------------------------------------------------------------------
  // backpressure and credits
  //--------------------------------------------------------------------------

  task automatic stall_bursts(int cycles);
    for (int elapsed = 0; elapsed < cycles; elapsed += 50) begin
      if (chance(20)) force_not_ready[random_range(0, OUT_CHANNELS - 1)] = 1'b1;
      if (chance(40)) force_not_ready[random_range(0, OUT_CHANNELS - 1)] = 1'b0;
      wait_cycles(50);
    end
    for (int channel = 0; channel < OUT_CHANNELS; channel++) force_not_ready[channel] = 1'b0;
  endtask

  // Snoops in every entry, answered together once all are out, then their
  // responses and data drained through slow ports while more snoops wait for
  // the entries. An entry freed before its last message has left is reused
  // while that message still waits.
  task automatic sweep_snoops(int parity, logic [39:0] base);
    Txn batch[$];
    int count;
    string entries_with_data = parity == 1 ? "even" : "odd";
    Bench::note($sformatf("backpressure: snoops in every entry, data answers in the %s entries", entries_with_data));
    reg_expect(REG_OCCUPANCY, 32'h0, 32'hFF, "OCCUPANCY before the snoop sweep");
    reg_write_ok(REG_RESERVE, RESERVE_OPEN);
    snoop_hold = 1'b1;
    snoop_data_parity = parity;
    for (int k = 0; k < MAX_ENTRIES - 2 + 32; k++) begin
      Txn t = Bench::new_snoop(base + 40'(k), k % 3 == 0 ? SNP_DATA : k % 3 == 1 ? SNP_INV : SNP_CUR, cycle);
      batch.push_back(t);
    end
    wait_plateau(HOST_SNOOP, 4000, count);
    Bench::learn_entries(count + 2, "backpressure, snoops beside one FREQ pair");
    tx_ready_percent = 20;
    snoop_hold = 1'b0;
    Bench::release_held(CH_CHI_RSP, -1);
    Bench::release_held(CH_CHI_DAT, -1);
    wait_idle(20000, "backpressure");
    snoop_data_parity = -1;
    tx_ready_percent = 100;
    reg_write_ok(REG_RESERVE, RESERVE_RESET);
  endtask

  // Sustained load through slow ports, with one FREQ pair and nothing else
  // reserved, so that the load fills every entry. Each picker must come round
  // to every entry that waits, so no request may be overtaken by many younger
  // ones of its kind. The loads avoid the outputs that a fast path shares with
  // a picker (read data, first issue, DBIDResp), whose turns the last phases
  // of backpressure count.
  task automatic fairness_phase(string what, int cycles);
    Bench::note($sformatf("backpressure: fairness, %s", what));
    worst_overtaken = 0;
    overtake_limit = 2 * Bench::entries();
    wait_cycles(cycles);
    Bench::stop_generators();
    wait_idle(20000, "backpressure");
    overtake_limit = 0;
    channel_ready_percent = '{100, 100, 100, 100, 100, 100, 100};
    Bench::note($sformatf("backpressure: at most %0d younger requests of a kind completed before an older one", worst_overtaken));
  endtask

  task automatic fairness(int cycles);
    set_quick_partners();
    reg_write_ok(REG_RESERVE, RESERVE_OPEN);
    tx_ready_percent = 100;
    credit_return_min = 0;
    credit_return_max = 2;
    inbound_valid_percent = 100;
    gen_random_lines = 1'b0;
    gen_live_cap = '{140, 140, 140, 140, 140};
    gen_queue_cap = 12;
    gen_pair_percent = 0;
    gen_copy_back_percent = 0;
    gen_snoop_on_fabric_percent = 0;
    gen_snoop_on_copy_back_percent = 0;
    gen_partial_percent = 50;

    snoop_data_percent = 0;
    channel_ready_percent[OC_HOST_RSP] = 25;
    gen_rate[GEN_SNOOP] = 600;
    fairness_phase("dataless snoops behind host_tx_rsp", cycles);

    snoop_data_percent = 100;
    channel_ready_percent[OC_HOST_DAT] = 25;
    gen_rate[GEN_SNOOP] = 600;
    fairness_phase("snoops with data behind host_tx_dat", cycles);

    channel_ready_percent[OC_HOST_RSP] = 25;
    channel_ready_percent[OC_CHI_DAT] = 30;
    gen_rate[GEN_HOST_WRITE] = 600;
    fairness_phase("host writes behind host_tx_rsp and chi_tx_dat", cycles);

    channel_ready_percent[OC_CHI_RSP] = 30;
    channel_ready_percent[OC_HOST_REQ] = 35;
    channel_ready_percent[OC_HOST_DAT] = 35;
    gen_rate[GEN_FABRIC_WRITE] = 600;
    fairness_phase("fabric writes behind chi_tx_rsp, host_tx_req and host_tx_dat", cycles);

    // Only host_tx_req is slow, so written lines wait for their MemWr in
    // the host issue picker rather than for DBIDResp or the data port.
    channel_ready_percent[OC_HOST_REQ] = 25;
    gen_rate[GEN_FABRIC_WRITE] = 600;
    fairness_phase("fabric writes behind host_tx_req", cycles);

    // Cmp and snoop responses share host_tx_rsp and take turns when both
    // wait. chi_tx_snp stays fast, so that snoop responses come in faster
    // than host_tx_rsp drains, and HREQ keeps 16 entries of its own, so that
    // host writes still allocate.
    reg_write_ok(REG_RESERVE, 32'h0000_0410);
    snoop_data_percent = 0;
    channel_ready_percent = '{30, 30, 30, 30, 30, 100, 30};
    gen_rate[GEN_SNOOP] = 600;
    gen_rate[GEN_HOST_WRITE] = 100;
    worst_cmp_lost_run = 0;
    worst_cmp_passed = 0;
    worst_cmp_wait = 0;
    fairness_phase("host writes and snoops together behind host_tx_rsp", cycles);
    Bench::note($sformatf("backpressure: at most %0d snoop responses in a row passed a waiting Cmp, %0d passed one Cmp in all",
                          worst_cmp_lost_run, worst_cmp_passed));
    Bench::note($sformatf("backpressure: a Cmp waited at most %0d cycles once its Comp was in and its data had left", worst_cmp_wait));
    snoop_data_percent = 25;
    reg_write_ok(REG_RESERVE, RESERVE_RESET);
  endtask

  task automatic slow_partners();
    home_read_min = 2;
    home_read_max = 40;
    home_write_min = 2;
    home_write_max = 40;
    host_go_min = 2;
    host_go_max = 40;
    host_data_min = 2;
    host_data_max = 40;
    host_pull_min = 2;
    host_pull_max = 40;
    snoop_resp_min = 2;
    snoop_resp_max = 30;
    snoop_data_percent = 25;
    tx_ready_percent = 55;
    credit_return_min = 0;
    credit_return_max = 24;
    inbound_valid_percent = 70;
    gen_pair_percent = 20;
    gen_copy_back_percent = 15;
    gen_snoop_on_fabric_percent = 40;
    gen_snoop_on_copy_back_percent = 20;
    gen_live_cap = '{64, 16, 64, 16, 64};
    gen_queue_cap = 10;
  endtask

  task automatic test_backpressure();
    int comp_min;
    int comp_max;
    int data_min;
    int data_max;
    int ack_min;
    int ack_max;
    logic [39:0] order_base = COPY_BACK_REGION + 40'h4000;
    int only;

    bring_up(30.0);

    // +fast_paths runs only the turns beside the fast paths, +fast_path=N one output
    if ($test$plusargs("fast_paths") || $value$plusargs("fast_path=%d", only)) begin
      if (!$value$plusargs("fast_path=%d", only)) only = -1;
      fast_path_phases(only);
      finish_test();
    end

    // Stall host_tx_rsp behind the answers of one buffered line
    comp_min = home_comp_min;
    comp_max = home_comp_max;
    data_min = rn_data_min;
    data_max = rn_data_max;
    ack_min = rn_ack_min;
    ack_max = rn_ack_max;
    cycle_limit += 150000;
    set_quick_partners();
    snoop_order_sweep(3, 3, ORDER_FIRST_OFFSET, ORDER_LAST_OFFSET, 0, ORDER_LONGEST_STALL, order_base);
    snoop_order_sweep(1, 1, -2, -2, 0, ORDER_LONGEST_STALL, order_base);
    home_comp_min = comp_min;
    home_comp_max = comp_max;
    rn_data_min = data_min;
    rn_data_max = data_max;
    rn_ack_min = ack_min;
    rn_ack_max = ack_max;

    slow_partners();
    random_traffic(150, 48);
    Bench::note("backpressure: random ready, slow credit return, default credits");
    stall_bursts(4000);
    Bench::stop_generators();
    wait_idle(20000, "backpressure");
    check_credit_balance();
    sweep_snoops(0, SNOOP_REGION + 40'h1000);
    sweep_snoops(1, SNOOP_REGION + 40'h1200);
    fairness(1600);
    check_credit_balance();
    slow_partners();

    // small outbound credit counts, programmed before the links are enabled
    Bench::note("backpressure: one to three credits per VC");
    apply_core_reset(20.0);
    reg_write_ok(REG_CRD_HOST, {7'h0, 5'd1, 5'd2, 5'd1, 5'd3, 5'd1});
    reg_write_ok(REG_CRD_CHI, {12'h0, 5'd1, 5'd3, 5'd1, 5'd2});
    enable_links();
    wait_links(300);
    credit_return_min = 4;
    credit_return_max = 40;
    tx_ready_percent = 50;
    random_traffic(120, 48);
    stall_bursts(2500);
    Bench::stop_generators();
    wait_idle(20000, "backpressure");
    check_credit_balance();
    fast_path_phases(-1);
    finish_test();
  endtask

  // A stream of requests, one offered in every cycle, while every credit
  // comes back at once. host_tx_dat, chi_tx_dat and chi_tx_rsp are ready in
  // one cycle of every four. Then every 120th host read repeats the line of
  // the read before it with chi_tx_req always ready, so that its re-issue
  // waits alone while a first issue comes in every cycle. Every 10th fabric
  // read repeats the line of the one before it while host_tx_req is ready
  // one cycle in two, and a snoop follows the GO of a fabric read of its
  // line while chi_tx_snp is ready one cycle in two.
  localparam int FAST_PATH_PHASES = 6;
  localparam int SNOOP_AFTER_GO = 4;
  int fast_path_cycles[FAST_PATH_PHASES] = '{600, 600, 600, 800, 600, 600};
  string fast_path_name[FAST_PATH_PHASES] = '{"MemData on host_tx_dat", "CompData on chi_tx_dat", "Comp on chi_tx_rsp",
                                              "re-issued host reads on chi_tx_req", "re-issued fabric reads on host_tx_req",
                                              "held snoops on chi_tx_snp"};

  task automatic fast_path_phase(int phase);
    int ports[FAST_PATH_PHASES] = '{OC_HOST_DAT, OC_CHI_DAT, OC_CHI_RSP, OC_CHI_REQ, OC_HOST_REQ, OC_CHI_SNP};
    int kinds[FAST_PATH_PHASES] = '{GEN_HOST_READ, GEN_FABRIC_READ, GEN_FABRIC_WRITE, GEN_HOST_READ, GEN_FABRIC_READ, GEN_SNOOP};
    int periods[FAST_PATH_PHASES] = '{4, 4, 4, 1, 2, 2};
    int repeats[FAST_PATH_PHASES] = '{0, 0, 0, 120, 10, 0};
    int port = ports[phase];
    int length = fast_path_cycles[phase];
    int every = repeats[phase];
    void'($value$plusargs("fast_path_cycles=%d", length));
    if (every > 0) void'($value$plusargs("repeat_every=%d", every));
    Bench::note($sformatf("backpressure: turns of %s beside its fast path, ready one cycle in %0d, for %0d cycles",
                          fast_path_name[phase], periods[phase], length));
    worst_turn_passed[port] = 0;
    turns_taken[port] = 0;
    channel_ready_period[port] = periods[phase];
    gen_repeat_every = every;
    gen_host_reads = 0;
    gen_fabric_reads = 0;

    // Hold a snoop behind each fabric read until its late CompAck
    if (phase == 5) begin
      gen_no_ack_percent = 0;
      rn_ack_min = 60;
      rn_ack_max = 60;
      gen_snoop_after_go = 1'b1;
      gen_rate[GEN_FABRIC_READ] = 50;
    end

    watch_turns = 1'b1;
    gen_rate[kinds[phase]] = 1000;
    if (phase == 5) begin
      // Answer snoops after 5 cycles, then after 6
      // One of the two halves puts the first issues of new snoops into the
      // cycles in which chi_tx_snp is ready, whatever the bridge's pipeline.
      snoop_resp_min = 5;
      snoop_resp_max = 5;
      wait_cycles(length / 2);
      snoop_resp_min = 6;
      snoop_resp_max = 6;
      wait_cycles(length - length / 2);
    end else begin
      wait_cycles(length);
    end
    Bench::stop_generators();
    channel_ready_period[port] = 1;
    gen_repeat_every = 0;
    wait_idle(20000, "backpressure");
    watch_turns = 1'b0;
    gen_snoop_after_go = 1'b0;
    gen_no_ack_percent = 30;
    rn_ack_min = 1;
    rn_ack_max = 3;
    snoop_resp_min = 2;
    snoop_resp_max = 6;
    Bench::note($sformatf("backpressure: %0d of %s, each passed by at most %0d messages of other entries after it could be sent",
                          turns_taken[port], fast_path_name[phase], worst_turn_passed[port]));
  endtask

  // A chain of host reads of one line lies in entries 2, 3, 5, 7 and so on
  // up to the last entry, one in every entry pair. Fillers take the even
  // entries from 4 while the chain is placed and then leave, and a stream of
  // host reads to other lines takes their place with chi_tx_req always
  // ready. The home holds the CompData of the chain's line. Each read of the
  // chain is re-issued when the one before it has ended, and its CompData is
  // let go only once the first issues that it held back have left and the
  // stream is back on the fast path, so that the next re-issue waits alone.
  localparam int CHAIN_PLACE_CYCLES = 110;
  localparam int CHAIN_RESUME_CYCLES = 4;
  bit chain_pairs[int];

  function automatic bit read_issued(Txn t);
    return t.accepted && t.access[0] != null && t.access[0].issued;
  endfunction

  // Tell whether every host read outside the chain has been issued
  function automatic bit first_issues_left();
    MessageQueue pending = inbound_queue[CH_HOST_REQ];
    if (pending.items.size() != 0) return 1'b0;
    foreach (live[serial]) begin
      if (live[serial].kind == HOST_READ && live[serial].line != chain_line && !read_issued(live[serial])) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_first_issues(string what);
    int waited = 0;
    while (!first_issues_left() && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    if (!first_issues_left()) Bench::fail($sformatf("backpressure: first issues still wait 4000 cycles after %s", what));
  endtask

  task automatic lone_reissue_phase();
    Txn chain[$];
    Txn fillers[$];
    int links = Bench::entries() / 2;
    int waited;
    Bench::note($sformatf("backpressure: lone re-issues of a chain of %0d host reads, one in every entry pair, beside first issues",
                          links));
    worst_turn_passed[OC_CHI_REQ] = 0;
    turns_taken[OC_CHI_REQ] = 0;
    chain_pairs.delete();

    // Place the chain while every read stays for longer than the placing
    chain_line = DEVICE_REGION + 40'h1001;
    chain_hold = 1'b1;
    home_read_min = CHAIN_PLACE_CYCLES;
    home_read_max = CHAIN_PLACE_CYCLES;
    watch_turns = 1'b1;
    chain.push_back(Bench::new_host_read(chain_line, MEM_RD, cycle));
    for (int link = 1; link < links; link++) begin
      chain.push_back(Bench::new_host_read(chain_line, MEM_RD, cycle));
      turn_follower[chain[link - 1].serial] = chain[link];
      if (link < links - 1) fillers.push_back(Bench::new_host_read(Bench::pick_line(GEN_HOST_READ, DEVICE_REGION), MEM_RD, cycle));
    end

    // Start the stream once the fillers have been issued, and let them leave
    waited = 0;
    while (!(read_issued(fillers[fillers.size() - 1]) && chain[links - 1].accepted) && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    home_read_min = 12;
    home_read_max = 12;
    gen_rate[GEN_HOST_READ] = 1000;
    foreach (fillers[index]) while (!fillers[index].done) wait_cycles(1);
    wait_cycles(CHAIN_RESUME_CYCLES);

    // End each read of the chain once the stream is back on the fast path
    Bench::release_txn_after(chain[0], 1);
    for (int link = 1; link < links; link++) begin
      waited = 0;
      while (!read_issued(chain[link]) && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      if (!read_issued(chain[link])) Bench::fail($sformatf("backpressure: %s was not re-issued", chain[link].name));
      gen_rate[GEN_HOST_READ] = 0;
      wait_first_issues($sformatf("the re-issue of %s", chain[link].name));
      gen_rate[GEN_HOST_READ] = 1000;
      wait_cycles(CHAIN_RESUME_CYCLES);
      Bench::release_txn_after(chain[link], 1);
    end
    Bench::stop_generators();
    wait_idle(20000, "backpressure");
    watch_turns = 1'b0;
    chain_hold = 1'b0;
    Bench::note($sformatf("backpressure: %0d lone re-issues from %0d entry pairs, each passed by at most %0d messages of other entries after it could be sent",
                          turns_taken[OC_CHI_REQ], chain_pairs.num(), worst_turn_passed[OC_CHI_REQ]));
    if (chain_pairs.num() != links - 1) Bench::fail($sformatf("backpressure: the chain was re-issued from %0d entry pairs, not %0d",
                                                              chain_pairs.num(), links - 1));
  endtask

  // Every outbound credit count at 31, loaded before ENABLE, and RESERVE at
  // 0, which leaves one FREQ pair and shares every other entry
  task automatic fast_path_phases(int only);
    Bench::note("backpressure: 31 credits per VC and RESERVE 0 for the turns beside the fast paths");
    apply_core_reset(20.0);
    reg_write_ok(REG_CRD_HOST, 32'h01FF_FFFF);
    reg_write_ok(REG_CRD_CHI, 32'h000F_FFFF);
    enable_links();
    wait_links(300);
    set_quick_partners();
    tx_ready_percent = 100;
    channel_ready_percent = '{100, 100, 100, 100, 100, 100, 100};
    inbound_valid_percent = 100;
    credit_return_min = 0;
    credit_return_max = 0;
    learn_with_snoops(SNOOP_REGION + 40'h3000, "backpressure");
    turn_limit = 4 * 2 * ((Bench::entries() + 7) / 8) - 1;
    Bench::note($sformatf("backpressure: a message that can be sent waits for at most %0d messages of other entries", turn_limit));
    reg_write_ok(REG_RESERVE, 32'h0);
    home_read_min = 12;
    home_read_max = 12;
    host_go_min = 10;
    host_go_max = 10;
    host_data_min = 12;
    host_data_max = 12;
    host_pull_min = 4;
    host_pull_max = 4;
    gen_random_lines = 1'b0;
    gen_live_cap = '{140, 140, 140, 140, 140};
    gen_queue_cap = 12;
    gen_pair_percent = 0;
    gen_partial_percent = 0;
    gen_copy_back_percent = 0;
    for (int phase = 0; phase < FAST_PATH_PHASES; phase++) if (only < 0 || only == phase) fast_path_phase(phase);
    if (only < 0 || only == FAST_PATH_PHASES) lone_reissue_phase();
    if (only < 0 || only == FAST_PATH_PHASES + 1) scarce_memdata_phase();
    if (only < 0 || only == FAST_PATH_PHASES + 2) output_wait_phase(OC_CHI_DAT);
    if (only < 0 || only == FAST_PATH_PHASES + 3) output_wait_phase(OC_HOST_DAT);
    reg_write_ok(REG_RESERVE, RESERVE_RESET);
  endtask

  // One host_tx_dat vc 0 credit, which the host returns 0 to 4 cycles after
  // each MemData, while a host read arrives in every cycle and SnpData in
  // every third. The RNs answer every snoop with data, so snoop data keeps
  // host_tx_dat vc 1 busy beside the MemData that wait for the credit, and
  // the data picker's MemData set is closed in most cycles.
  localparam int SCARCE_MEMDATA_CYCLES = 3000;

  task automatic scarce_memdata_phase();
    int saved_data_percent = snoop_data_percent;
    int saved_return_max = credit_return_max;
    int saved_read_min = home_read_min;
    int saved_read_max = home_read_max;
    int saved_resp_min = snoop_resp_min;
    int saved_resp_max = snoop_resp_max;
    Bench::note($sformatf("backpressure: turns of MemData with one host_tx_dat vc 0 credit beside snoop data, for %0d cycles",
                          SCARCE_MEMDATA_CYCLES));
    apply_core_reset(20.0);
    reg_write_ok(REG_CRD_HOST, 32'h01F0_FFFF);
    reg_write_ok(REG_CRD_CHI, 32'h000F_FFFF);
    enable_links();
    wait_links(300);
    reg_write_ok(REG_RESERVE, 32'h0);
    worst_turn_passed[OC_HOST_DAT] = 0;
    turns_taken[OC_HOST_DAT] = 0;

    // Set the partners and the load
    home_read_min = 2;
    home_read_max = 12;
    snoop_resp_min = 1;
    snoop_resp_max = 6;
    snoop_data_percent = 100;
    credit_return_min = 0;
    credit_return_max = 4;
    gen_snoop_on_fabric_percent = 0;
    gen_snoop_on_copy_back_percent = 0;
    gen_snoop_data_only = 1'b1;
    watch_turns = 1'b1;
    gen_rate[GEN_HOST_READ] = 1000;
    gen_rate[GEN_SNOOP] = 334;
    wait_cycles(SCARCE_MEMDATA_CYCLES);

    // Drain and restore
    Bench::stop_generators();
    wait_idle(20000, "backpressure");
    watch_turns = 1'b0;
    gen_snoop_data_only = 1'b0;
    snoop_data_percent = saved_data_percent;
    credit_return_max = saved_return_max;
    home_read_min = saved_read_min;
    home_read_max = saved_read_max;
    snoop_resp_min = saved_resp_min;
    snoop_resp_max = saved_resp_max;
    Bench::note($sformatf("backpressure: %0d MemData with one credit, each passed by at most %0d MemData of other entries after it could be sent",
                          turns_taken[OC_HOST_DAT], worst_turn_passed[OC_HOST_DAT]));
  endtask

  // Both kinds of data on one output. In each cycle a request arrives on
  // each side with probability 0.6 while fewer than four wait at its port,
  // and the output is ready in a random 55% of cycles. Toward the fabric,
  // MemWr or MemWrPtl and ReadNoSnp (one in five of 128 bytes) fill
  // chi_tx_dat with NonCopyBackWrData and CompData. Toward the host, MemRd or
  // MemRdData and WriteNoSnpFull or WriteNoSnpPtl fill host_tx_dat with
  // MemData on vc 0 and write data on vc 1. Each data message is counted
  // against the messages of both kinds on its output.
  localparam int OUTPUT_WAIT_CYCLES = 6000;
  localparam int OUTPUT_WAIT_LINES = 2048;

  function automatic bit host_read_live(logic [39:0] line);
    foreach (live[serial]) if (live[serial].kind == HOST_READ && live[serial].line == line) return 1'b1;
    return 1'b0;
  endfunction

  task automatic output_wait_phase(int port);
    string port_name = port == OC_CHI_DAT ? string'("chi_tx_dat") : string'("host_tx_dat");
    string kinds = port == OC_CHI_DAT ? string'("NonCopyBackWrData and CompData") : string'("MemData and write data");
    int saved_read[2] = '{home_read_min, home_read_max};
    int saved_write[4] = '{home_write_min, home_write_max, home_comp_min, home_comp_max};
    int saved_host[6] = '{host_go_min, host_go_max, host_data_min, host_data_max, host_pull_min, host_pull_max};
    int saved_comp_dbid = comp_dbid_percent;
    int saved_return_min = credit_return_min;
    int saved_return_max = credit_return_max;
    int lines_tried;
    MessageQueue host_pending;
    MessageQueue fabric_pending;
    logic [39:0] line;
    Bench::note($sformatf("backpressure: turns of %s on %s ready 55%% of cycles, for %0d cycles", kinds, port_name,
                          OUTPUT_WAIT_CYCLES));
    apply_core_reset(20.0);
    reg_write_ok(REG_CRD_HOST, 32'h01FF_FFFF);
    reg_write_ok(REG_CRD_CHI, 32'h000F_FFFF);
    enable_links();
    wait_links(300);
    reg_write_ok(REG_RESERVE, 32'h0);

    // Set the partners
    home_read_min = 1;
    home_read_max = 40;
    home_write_min = 1;
    home_write_max = 40;
    home_comp_min = 1;
    home_comp_max = 40;
    comp_dbid_percent = 0;
    host_go_min = 1;
    host_go_max = 40;
    host_data_min = 1;
    host_data_max = 40;
    host_pull_min = 1;
    host_pull_max = 40;
    credit_return_min = 1;
    credit_return_max = 3;

    // Watch every data message of the output
    output_limit = 4 * 2 * ((Bench::entries() + 7) / 8) - 1;
    worst_output_passed[port] = 0;
    worst_output_name[port] = "none";
    output_waits[port] = 0;
    output_crowd[port] = 0;
    output_left_vc = '{default: 0};
    watch_outputs = 1'b1;
    channel_ready_percent[port] = 55;
    host_pending = inbound_queue[CH_HOST_REQ];
    fabric_pending = inbound_queue[CH_CHI_REQ];
    for (int step = 1; step <= OUTPUT_WAIT_CYCLES; step++) begin
      // Offer a host request
      if (chance(60) && host_pending.items.size() < 4) begin
        if (port == OC_CHI_DAT) begin
          line = DEVICE_REGION + 40'(2 * random_range(0, OUTPUT_WAIT_LINES - 1) + 1);
          void'(Bench::new_host_write(line, chance(50) ? MEM_WR_PTL : MEM_WR, random_mask(), random_line(), cycle));
        end else begin
          // Draw a line that no live read holds, so that no read waits for
          // another. A re-issue would take forced slots of the host record,
          // which close MemData for a cycle unseen at the ports.
          lines_tried = 0;
          do begin
            line = DEVICE_REGION + 40'(2 * random_range(0, OUTPUT_WAIT_LINES - 1));
            lines_tried++;
          end while (host_read_live(line) && lines_tried < 64);
          void'(Bench::new_host_read(line, chance(50) ? MEM_RD : MEM_RD_DATA, cycle));
        end
      end

      // Offer a fabric request
      if (chance(60) && fabric_pending.items.size() < 4) begin
        line = HOST_REGION + 40'(2 * random_range(0, OUTPUT_WAIT_LINES - 1));
        if (port == OC_CHI_DAT) begin
          void'(Bench::new_fabric_read(random_range(0, RN_COUNT - 1), line, READ_NO_SNP, chance(20), cycle));
        end else begin
          void'(Bench::new_fabric_write(random_range(0, RN_COUNT - 1), line + 40'd1, chance(50) ? WRITE_NO_SNP_PTL : WRITE_NO_SNP_FULL,
                                        chance(20), random_mask(), random_line(), random_mask(), random_line(), cycle));
        end
      end
      wait_cycles(1);
      if (step % 2000 == 0) begin
        Bench::note($sformatf("backpressure: %0d cycles on %s, %0d waits ended, worst %0d messages of other transactions",
                              step, port_name, output_waits[port], worst_output_passed[port]));
      end
    end

    // Drain with the output always ready, then restore
    channel_ready_percent[port] = 100;
    wait_idle(20000, "backpressure");
    watch_outputs = 1'b0;
    output_start.delete();
    output_port.delete();
    output_vc.delete();
    output_owner.delete();
    output_early.delete();
    output_passed.delete();
    output_name.delete();
    home_read_min = saved_read[0];
    home_read_max = saved_read[1];
    home_write_min = saved_write[0];
    home_write_max = saved_write[1];
    home_comp_min = saved_write[2];
    home_comp_max = saved_write[3];
    host_go_min = saved_host[0];
    host_go_max = saved_host[1];
    host_data_min = saved_host[2];
    host_data_max = saved_host[3];
    host_pull_min = saved_host[4];
    host_pull_max = saved_host[5];
    comp_dbid_percent = saved_comp_dbid;
    credit_return_min = saved_return_min;
    credit_return_max = saved_return_max;
    if (port == OC_HOST_DAT) begin
      Bench::note($sformatf("backpressure: %0d MemData and %0d write data left host_tx_dat", output_left_vc[OV_HOST_DRS],
                            output_left_vc[OV_HOST_D2H_DATA]));
    end
    Bench::note($sformatf("backpressure: %0d of %s waited on %s, each passed by at most %0d messages of other transactions with its credit, limit %0d",
                          output_waits[port], kinds, port_name, worst_output_passed[port], output_limit));
    Bench::note($sformatf("backpressure: the longest wait on %s was %s", port_name, worst_output_name[port]));
    Bench::note($sformatf("backpressure: at most %0d data messages waited on %s at once", output_crowd[port], port_name));

    // Fail a load that never crowded the output
    if (output_waits[port] < OUTPUT_WAIT_CYCLES / 4 || output_crowd[port] <= output_limit / 3 || worst_output_passed[port] == 0) begin
      Bench::fail($sformatf("backpressure: %0d data messages waited on %s, at most %0d at once, too few to test the limit of %0d",
                            output_waits[port], port_name, output_crowd[port], output_limit));
    end
  endtask

  //--------------------------------------------------------------------------
  // full tracker
  //--------------------------------------------------------------------------

  // Host requests in chains of one partial tag each, so that entry e waits on
  // entry e - stride and is re-issued from its record when that one frees
  task automatic sweep_host_chains(int stride, bit with_writes, logic [39:0] base);
    Txn batch[$];
    int count;
    string kinds = with_writes ? "reads and writes" : "reads";
    Bench::note($sformatf("full: host %s in %0d chains over every entry", kinds, stride));
    reg_write_ok(REG_RESERVE, RESERVE_OPEN);
    home_hold = 1'b1;
    for (int k = 0; k < MAX_ENTRIES - 2; k++) begin
      logic [39:0] line = base + 40'(k % stride) * 40'd2;
      if (with_writes && k % 2 == 1) begin
        batch.push_back(Bench::new_host_write(line, k % 4 == 1 ? MEM_WR : MEM_WR_PTL, random_mask(), random_line(), cycle));
      end else begin
        batch.push_back(Bench::new_host_read(line, k % 4 == 0 ? MEM_RD : MEM_RD_DATA, cycle));
      end
    end
    wait_batch_in(batch, 3000);
    settled_occupancy(count);
    Bench::learn_entries(count + 2, "full, host chains beside one FREQ pair");
    home_hold = 1'b0;
    Bench::release_held(CH_CHI_DAT, -1);
    Bench::release_held(CH_CHI_RSP, -1);
    wait_idle(30000, "full");
    reg_write_ok(REG_RESERVE, RESERVE_RESET);
  endtask

  // The same for fabric reads with and without CompAck and full writes
  task automatic sweep_fabric_chains(int stride, logic [39:0] base);
    Txn batch[$];
    int count;
    Bench::note($sformatf("full: fabric reads and writes in %0d chains over every entry", stride));
    reg_write_ok(REG_RESERVE, RESERVE_OPEN);
    host_hold = 1'b1;
    gen_no_ack_percent = 100;
    for (int k = 0; k < MAX_ENTRIES; k++) begin
      logic [39:0] line = base + 40'(k % stride) * 40'd2;
      case (k % 4)
        0: batch.push_back(Bench::new_fabric_read(k % RN_COUNT, line, READ_SHARED, 1'b0, cycle));
        1: batch.push_back(Bench::new_fabric_read(k % RN_COUNT, line, READ_ONCE, 1'b0, cycle));
        2: batch.push_back(Bench::new_fabric_write(k % RN_COUNT, line, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '1, '0, cycle));
        default: batch.push_back(Bench::new_fabric_read(k % RN_COUNT, line, READ_UNIQUE, 1'b0, cycle));
      endcase
    end
    gen_no_ack_percent = 30;
    wait_batch_in(batch, 3000);
    settled_occupancy(count);
    Bench::learn_entries(count, "full, fabric chains");
    host_hold = 1'b0;
    Bench::release_held(CH_HOST_RSP, -1);
    Bench::release_held(CH_HOST_DAT, -1);
    wait_idle(30000, "full");
    reg_write_ok(REG_RESERVE, RESERVE_RESET);
  endtask

  // 128-byte requests in every aligned pair, the host answering one line of
  // each pair well before the other
  task automatic sweep_fabric_pairs(bit lower_first, bit with_ack, logic [39:0] base);
    Txn batch[$];
    int count;
    string kinds = with_ack ? "reads and writes" : "reads without CompAck";
    string first = lower_first ? "lower" : "upper";
    Bench::note($sformatf("full: 128-byte %s in every pair, %s line answered first", kinds, first));
    reg_write_ok(REG_RESERVE, RESERVE_OPEN);
    host_hold = 1'b1;
    gen_no_ack_percent = with_ack ? 0 : 100;
    for (int k = 0; k < MAX_ENTRIES / 2; k++) begin
      Txn t;
      logic [39:0] line = base + 40'(2 * k);
      if (with_ack && k % 2 == 1) begin
        t = Bench::new_fabric_write(k % RN_COUNT, line, k % 4 == 1 ? WRITE_NO_SNP_FULL : WRITE_NO_SNP_PTL, 1'b1, random_mask(), random_line(),
                                    random_mask(), random_line(), cycle);
      end else begin
        t = Bench::new_fabric_read(k % RN_COUNT, line, with_ack ? READ_SHARED : READ_ONCE, 1'b1, cycle);
      end
      t.upper_first = !lower_first;
      batch.push_back(t);
    end
    gen_no_ack_percent = 30;
    wait_batch_in(batch, 3000);
    settled_occupancy(count);
    Bench::learn_entries(count, "full, 128-byte requests");
    host_hold = 1'b0;
    Bench::release_lines(lower_first);
    wait_idle(10000, "full");
    reg_write_ok(REG_RESERVE, RESERVE_RESET);
  endtask

  // One step of the walk. The fabric requests take the lowest free entries in
  // order: a copy-back, a 128-byte copy-back, an open write and a partial
  // write that must merge into it, a read whose answers are held and a
  // copy-back of the read's line, which waits behind it without DBIDResp.
  // The snoops then take one entry after the other: each probe snoop follows
  // a snoop that the fabric answers shared, so that an answer that keeps
  // either bit of that RspSHitSE differs from RspIFwdM.
  task automatic walk_step(logic [39:0] line);
    Txn copy_back;
    Txn pair_back;
    Txn target;
    Txn joining;
    Txn read;
    Txn waiting_back;
    Txn probes[3];
    for (int k = 0; k < 4; k++) host_hold_pull[line + 40'(k)] = 1'b1;
    copy_back = Bench::new_fabric_write(0, line, WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    pair_back = Bench::new_fabric_write(1, line + 40'h2, WRITE_BACK_FULL, 1'b1, '1, random_line(), '1, random_line(), cycle);
    target = Bench::new_fabric_write(2, line + 40'h4, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    target.data_delay = 40;
    joining = Bench::new_fabric_write(3, line + 40'h4, WRITE_NO_SNP_PTL, 1'b0, random_mask(), random_line(), '0, '0, cycle);
    read = Bench::new_fabric_read(0, line + 40'h6, READ_SHARED, 1'b0, cycle);
    read.hold_answers = 1'b1;
    waiting_back = Bench::new_fabric_write(1, line + 40'h6, WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    wait_for(copy_back, SEEN_ISSUED, 600);
    wait_for(pair_back, SEEN_ISSUED, 600);
    while (!pair_back.access[1].issued && !pair_back.cancelled) wait_cycles(1);
    wait_for(read, SEEN_ISSUED, 600);
    wait_cycles(6);
    walk_snoop(line, SNP_INV, SNOOP_REGION + 40'h6000 + 40'(line[15:0]), 1'b0, probes[0]);
    walk_snoop(line + 40'h3, SNP_DATA, SNOOP_REGION + 40'h6001 + 40'(line[15:0]), 1'b0, probes[1]);
    walk_snoop(line + 40'h6, SNP_CUR, SNOOP_REGION + 40'h6002 + 40'(line[15:0]), 1'b1, probes[2]);
    for (int k = 0; k < 2; k++) if (probes[k].forwarded) Bench::fail($sformatf("full: %s went to the fabric", probes[k].name));
    for (int k = 0; k < 4; k++) Bench::release_pulls(line + 40'(k));
    Bench::release_txn(read);
    wait_done(copy_back, 600, "full");
    wait_done(pair_back, 600, "full");
    wait_done(joining, 600, "full");
    wait_done(waiting_back, 600, "full");
    expect_merged(joining, "full: a partial write into an open write");
  endtask

  // a snoop answered shared by the fabric, then the probe in the same entry
  task automatic walk_snoop(input logic [39:0] line, input logic [4:0] opcode, input logic [39:0] first_line, input bit must_forward,
                            output Txn probe);
    Txn first = Bench::new_snoop(first_line, SNP_DATA, cycle);
    first.snoop_answer = 1;
    wait_done(first, 600, "full");
    probe = Bench::new_snoop(line, opcode, cycle);
    probe.snoop_answer = 0;
    probe.must_forward = must_forward;
    wait_done(probe, 600, "full");
  endtask

  // Walk a probe through the tracker. Fillers whose answers the partners
  // hold back take every entry below it: two fabric reads in the FREQ pair
  // and snoops above.
  task automatic walk_probe(logic [39:0] base);
    Txn fillers[$];
    Txn t;
    Bench::note("full: copy-backs, snoops answered from them and a merge walked through every entry");
    reg_write_ok(REG_RESERVE, RESERVE_OPEN);
    for (int k = 0; k < 2; k++) begin
      t = Bench::new_fabric_read(k, base + 40'h8000 + 40'(2 * k), READ_SHARED, 1'b0, cycle);
      t.hold_answers = 1'b1;
      fillers.push_back(t);
      wait_for(t, SEEN_ISSUED, 600);
    end
    for (int entry = 2; entry + 10 <= Bench::entries(); entry++) begin
      walk_step(base + 40'(16 * entry));
      t = Bench::new_snoop(SNOOP_REGION + 40'h4000 + 40'(entry), SNP_CUR, cycle);
      t.hold_answers = 1'b1;
      fillers.push_back(t);
      while (!t.forwarded && !t.cancelled) wait_cycles(1);
    end
    Bench::release_held(CH_HOST_RSP, -1);
    Bench::release_held(CH_HOST_DAT, -1);
    Bench::release_held(CH_CHI_RSP, -1);
    Bench::release_held(CH_CHI_DAT, -1);
    wait_idle(6000, "full");
    reg_write_ok(REG_RESERVE, RESERVE_RESET);
  endtask

  function automatic int lowest_free_fabric(logic [31:0] reserve, bit taken[int]);
    for (int index = 0; index < Bench::entries(); index++) begin
      if (!taken.exists(index) && Bench::index_allowed_by(reserve, CLASS_FREQ, index)) return index;
    end
    return -1;
  endfunction

  // Fabric reads stream in while RESERVE moves the FREQ region over free HSNP
  // entries. The candidates prepared before the change still follow the old
  // regions for a cycle, and each read must still take the lowest free entry
  // under the old value or the new one, never the old after the new.
  task automatic reserve_change_stream();
    logic [31:0] old_reserve = 32'h0028_0400;
    logic [31:0] new_reserve = 32'h0028_1800;
    Txn reads[$];
    bit taken[int];
    int moved = -1;
    int waited = 0;
    bit wrong = 1'b0;
    Bench::note("full: RESERVE grows FREQ over free HSNP entries under a stream of fabric reads");
    reg_write_ok(REG_RESERVE, old_reserve);
    host_hold = 1'b1;
    for (int k = 0; k < 64; k++) reads.push_back(Bench::new_fabric_read(k % RN_COUNT, HOST_REGION + 40'('h2000 + 2 * k), READ_ONCE, 1'b0, cycle));
    wait_for(reads[10], SEEN_ISSUED, 600);
    reg_write_ok(REG_RESERVE, new_reserve);
    while (!Bench::reached(reads[63], SEEN_ISSUED) && waited < 600) begin
      wait_cycles(1);
      waited++;
    end

    // replay the allocations in arrival order
    foreach (reads[index]) begin
      int entry = int'(reads[index].bridge_id[6:0]);
      int old_choice = lowest_free_fabric(old_reserve, taken);
      int new_choice = lowest_free_fabric(new_reserve, taken);
      if (!Bench::reached(reads[index], SEEN_ISSUED)) begin
        Bench::fail($sformatf("full: %s was not issued", reads[index].name));
        wrong = 1'b1;
        break;
      end
      if (entry == new_choice && new_choice != old_choice && moved < 0) moved = index;
      if (entry != new_choice && (entry != old_choice || moved >= 0)) begin
        Bench::fail($sformatf("full: %s took entry %0d, the lowest free entry is %0d before the change of RESERVE and %0d after it",
                              reads[index].name, entry, old_choice, new_choice));
        wrong = 1'b1;
        break;
      end
      taken[entry] = 1'b1;
    end
    if (!wrong && moved < 9) begin
      Bench::fail($sformatf("full: the change of RESERVE took effect at read %0d, not after the old FREQ entries had filled", moved));
    end else if (!wrong) begin
      Bench::note($sformatf("full: the new RESERVE took effect at read %0d", moved));
    end

    host_hold = 1'b0;
    Bench::release_held(CH_HOST_RSP, -1);
    Bench::release_held(CH_HOST_DAT, -1);
    wait_idle(6000, "full");
  endtask

  task automatic test_full();
    Txn others[$];
    int count;
    int done_before[5];
    bring_up(30.0);
    set_quick_partners();

    // HREQ alone takes its own and every shared entry
    Bench::note("full: host reads with the home holding its answers");
    home_hold = 1'b1;
    for (int k = 0; k < 140; k++) void'(Bench::new_host_read(DEVICE_REGION + 40'(2 * k), MEM_RD, cycle));
    wait_plateau(HOST_READ, 4000, count);
    Bench::learn_entries(count + 16, "full, host reads beside 8 FREQ and 8 HSNP entries");
    reg_expect(REG_OCCUPANCY, 32'(count), 32'hFF, "OCCUPANCY with HREQ full");

    // the other classes still progress in their reserved entries
    Bench::note("full: fabric reads and snoops while HREQ holds the shared entries");
    for (int k = 0; k < 12; k++) others.push_back(Bench::new_fabric_read(k % RN_COUNT, HOST_REGION + 40'(4 * k), READ_SHARED, k >= 8, cycle));
    for (int k = 0; k < 12; k++) others.push_back(Bench::new_snoop(SNOOP_REGION + 40'(k), SNP_INV, cycle));
    foreach (others[index]) wait_done(others[index], 3000, "full");
    foreach (others[index]) begin
      if (others[index].kind == FABRIC_READ) expect_entries(others[index], 0, 8, "full");
      else expect_entries(others[index], 16, 24, "full");
    end
    others.delete();
    home_hold = 1'b0;
    Bench::release_held(CH_CHI_DAT, -1);
    wait_idle(4000, "full");

    // FREQ fills
    Bench::note("full: fabric reads with the host holding its answers");
    host_hold = 1'b1;
    for (int k = 0; k < 140; k++) void'(Bench::new_fabric_read(k % RN_COUNT, HOST_REGION + 40'(2 * k), READ_ONCE, 1'b0, cycle));
    wait_plateau(FABRIC_READ, 4000, count);
    Bench::learn_entries(count + 16, "full, fabric reads beside 8 HREQ and 8 HSNP entries");
    reg_expect(REG_OCCUPANCY, 32'(count), 32'hFF, "OCCUPANCY with FREQ full");
    for (int k = 0; k < 10; k++) others.push_back(Bench::new_host_read(DEVICE_REGION + 40'('h400 + k), MEM_RD, cycle));
    for (int k = 0; k < 10; k++) others.push_back(Bench::new_snoop(SNOOP_REGION + 40'('h400 + k), SNP_DATA, cycle));
    foreach (others[index]) wait_done(others[index], 3000, "full");
    others.delete();
    host_hold = 1'b0;
    Bench::release_held(CH_HOST_RSP, -1);
    Bench::release_held(CH_HOST_DAT, -1);
    wait_idle(6000, "full");

    // HSNP fills
    Bench::note("full: snoops with the fabric holding its answers");
    snoop_hold = 1'b1;
    for (int k = 0; k < 140; k++) void'(Bench::new_snoop(SNOOP_REGION + 40'('h800 + 2 * k), SNP_CUR, cycle));
    wait_plateau(HOST_SNOOP, 4000, count);
    Bench::learn_entries(count + 16, "full, snoops beside 8 FREQ and 8 HREQ entries");
    for (int k = 0; k < 10; k++) others.push_back(Bench::new_host_read(DEVICE_REGION + 40'('h500 + k), MEM_RD, cycle));
    for (int k = 0; k < 10; k++) others.push_back(Bench::new_fabric_read(k % RN_COUNT, HOST_REGION + 40'('h500 + 2 * k), READ_UNIQUE, k[0], cycle));
    foreach (others[index]) wait_done(others[index], 3000, "full");
    others.delete();
    snoop_hold = 1'b0;
    Bench::release_held(CH_CHI_RSP, -1);
    Bench::release_held(CH_CHI_DAT, -1);
    wait_idle(6000, "full");

    // every class at once with slow partners
    Bench::note("full: every class at once with slow partners");
    home_read_min = 60;
    home_read_max = 240;
    home_write_min = 60;
    home_write_max = 240;
    host_go_min = 60;
    host_go_max = 240;
    host_data_min = 60;
    host_data_max = 240;
    host_pull_min = 60;
    host_pull_max = 240;
    snoop_resp_min = 60;
    snoop_resp_max = 240;
    gen_live_cap = '{200, 200, 200, 200, 200};
    gen_pair_percent = 25;
    random_traffic(300, 512);
    for (int window = 0; window < 3; window++) begin
      int done_now[5] = '{0, 0, 0, 0, 0};
      foreach (all_txns[serial]) begin
        int kind = Bench::gen_kind_of(all_txns[serial]);
        if (all_txns[serial].done) done_now[kind]++;
      end
      if (window > 0) begin
        for (int kind = 0; kind < 5; kind++) begin
          if (done_now[kind] == done_before[kind]) Bench::fail($sformatf("full: no progress of generator %0d in 600 cycles", kind));
        end
      end
      done_before = done_now;
      wait_cycles(600);
    end
    Bench::stop_generators();
    wait_idle(20000, "full");
    set_quick_partners();

    // one FREQ pair, which RESERVE's zero stands for
    Bench::note("full: RESERVE with FREQ pairs 0, HREQ 2, HSNP 2");
    reg_write_ok(REG_RESERVE, 32'h0002_0002);
    reg_expect(REG_RESERVE, 32'h0002_0102, 32'h003F_1F3F, "RESERVE with FREQ pairs written as 0");
    home_hold = 1'b1;
    for (int k = 0; k < 140; k++) void'(Bench::new_host_read(DEVICE_REGION + 40'('h600 + 2 * k), MEM_RD, cycle));
    wait_plateau(HOST_READ, 4000, count);
    Bench::learn_entries(count + 4, "full, host reads beside one FREQ pair and 2 HSNP entries");
    others.push_back(Bench::new_fabric_read(0, HOST_REGION + 40'h700, READ_SHARED, 1'b1, cycle));
    wait_done(others[0], 2000, "full");
    expect_entries(others[0], 0, 2, "full");
    others.delete();
    home_hold = 1'b0;
    Bench::release_held(CH_CHI_DAT, -1);
    wait_idle(6000, "full");

    // HREQ and HSNP regions that span several groups of eight and banks
    Bench::note("full: RESERVE with FREQ pairs 1, HREQ 62, HSNP 30");
    reg_write_ok(REG_RESERVE, 32'h001E_013E);
    home_hold = 1'b1;
    for (int k = 0; k < 140; k++) void'(Bench::new_host_read(DEVICE_REGION + 40'('h800 + 2 * k), MEM_RD, cycle));
    wait_plateau(HOST_READ, 4000, count);
    Bench::learn_entries(count + 32, "full, host reads beside one FREQ pair and 30 HSNP entries");
    home_hold = 1'b0;
    Bench::release_held(CH_CHI_DAT, -1);
    wait_idle(6000, "full");
    snoop_hold = 1'b1;
    for (int k = 0; k < 140; k++) void'(Bench::new_snoop(SNOOP_REGION + 40'('hA00 + 2 * k), SNP_CUR, cycle));
    wait_plateau(HOST_SNOOP, 4000, count);
    Bench::learn_entries(count + 64, "full, snoops beside one FREQ pair and 62 HREQ entries");
    snoop_hold = 1'b0;
    Bench::release_held(CH_CHI_RSP, -1);
    Bench::release_held(CH_CHI_DAT, -1);
    wait_idle(6000, "full");
    reserve_change_stream();
    reg_write_ok(REG_RESERVE, RESERVE_RESET);

    // every entry in a chain, and every pair
    sweep_host_chains(2, 1'b0, DEVICE_REGION + 40'h1000);
    sweep_host_chains(3, 1'b1, DEVICE_REGION + 40'h1100);
    sweep_fabric_chains(2, HOST_REGION + 40'h1000);
    sweep_fabric_chains(3, HOST_REGION + 40'h1100);
    sweep_fabric_pairs(1'b1, 1'b0, HOST_REGION + 40'h1200);
    sweep_fabric_pairs(1'b0, 1'b0, HOST_REGION + 40'h1300);
    sweep_fabric_pairs(1'b1, 1'b1, HOST_REGION + 40'h1400);
    sweep_fabric_pairs(1'b0, 1'b1, HOST_REGION + 40'h1500);
    walk_probe(COPY_BACK_REGION + 40'h10000);
    finish_test();
  endtask

  //--------------------------------------------------------------------------
  // pairs: 128-byte requests
  //--------------------------------------------------------------------------

  task automatic test_pairs();
    Txn t;
    int only;
    bring_up(30.0);
    set_quick_partners();
    if ($value$plusargs("pairs_snoops=%d", only)) begin
      pair_snoops(only);
      finish_test();
    end
    for (int k = 0; k < 4; k++) begin
      Bench::note($sformatf("pairs: 128-byte read, host answers the %s line first", k[0] ? "lower" : "upper"));
      t = Bench::new_fabric_read(k % RN_COUNT, HOST_REGION + 40'('h100 + 2 * k), k < 2 ? READ_SHARED : READ_UNIQUE, 1'b1, cycle);
      t.upper_first = !k[0];
      wait_done(t, 600, "pairs");
    end
    for (int k = 0; k < 4; k++) begin
      Bench::note($sformatf("pairs: 128-byte write, upper beat %s", k[0] ? "second" : "first"));
      t = Bench::new_fabric_write(k % RN_COUNT, HOST_REGION + 40'('h100 + 2 * k), k < 2 ? WRITE_NO_SNP_FULL : WRITE_NO_SNP_PTL, 1'b1,
                           random_mask(), random_line(), random_mask(), random_line(), cycle);
      t.upper_first = !k[0];
      wait_done(t, 600, "pairs");
    end
    for (int k = 0; k < 4; k++) begin
      t = Bench::new_fabric_read(k % RN_COUNT, HOST_REGION + 40'('h100 + 2 * k), READ_ONCE, 1'b1, cycle);
      wait_done(t, 600, "pairs");
    end

    Bench::note("pairs: mixed 64- and 128-byte traffic on a few lines");
    gen_pair_percent = 60;
    gen_random_lines = 1'b1;
    gen_window = 16;
    gen_rate[GEN_FABRIC_READ] = 200;
    gen_rate[GEN_FABRIC_WRITE] = 200;
    gen_rate[GEN_HOST_READ] = 100;
    gen_rate[GEN_SNOOP] = 100;
    host_go_min = 2;
    host_go_max = 30;
    host_data_min = 2;
    host_data_max = 30;
    host_pull_min = 2;
    host_pull_max = 30;
    wait_cycles(3000);
    Bench::stop_generators();
    wait_idle(20000, "pairs");
    set_quick_partners();
    pair_snoops();
    finish_test();
  endtask

  task automatic wait_until_issued(Txn t, int limit, string what);
    int waited = 0;
    while (!(t.accepted && t.access[0].issued && (!t.pair || t.access[1].issued)) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) Bench::fail($sformatf("%s: %s did not reach the host in %0d cycles", what, t.describe(), limit));
  endtask

  // A snoop of one line of a 128-byte read whose other line has its GO. The
  // snooped line has no GO, so the snoop must leave at once.
  task automatic pair_read_snoop(bit snoop_upper, logic [39:0] base);
    Txn read;
    Txn snoop;
    int snooped = int'(snoop_upper);
    int waited = 0;
    Bench::note($sformatf("pairs: 128-byte ReadShared with both lines' H2D data and the %s line's GO in, snoop of the %s line",
                          snoop_upper ? "lower" : "upper", snoop_upper ? "upper" : "lower"));
    read = Bench::new_fabric_read(0, base, READ_SHARED, 1'b1, cycle);
    read.hold_answers = 1'b1;
    wait_until_issued(read, 400, "pairs");
    Bench::release_answers(read, MSG_H2D_DATA, -1, Bench::after(1));
    Bench::release_answers(read, MSG_GO, 1 - snooped, Bench::after(1));
    while (!(read.access[1 - snooped].go_in && read.access[0].h2d_data_in && read.access[1].h2d_data_in) && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(4);

    // the host sends the GO of the snooped line only once the snoop is answered
    snoop = Bench::new_snoop(base + 40'(snooped), SNP_INV, cycle);
    snoop.snoop_answer = 0;
    wait_forwarded(snoop, 60);
    if (!snoop.forwarded) begin
      Bench::fail($sformatf("pairs: %s, whose line's read has no GO, has not reached chi_tx_snp %0d cycles after it arrived", snoop.name,
                            cycle - snoop.c_req));
    end else if (snoop.c_forward - snoop.c_req > 7) begin
      Bench::fail($sformatf("pairs: %s, whose line's read has no GO, reached chi_tx_snp %0d cycles after it arrived, more than 7",
                            snoop.name, snoop.c_forward - snoop.c_req));
    end
    wait_done(snoop, 400, "pairs");
    Bench::release_answers(read, MSG_GO, snooped, Bench::after(1));
    wait_idle(1000, "pairs");
  endtask

  // A 128-byte copy-back whose upper line has had its GO_WritePull and sent
  // its data. The host may have written that line since, so only a snoop of
  // the lower line is answered from the line buffer.
  task automatic pair_copy_back_snoop(logic [39:0] base);
    Txn copy_back;
    Txn snoop;
    int waited = 0;
    Bench::note("pairs: 128-byte copy-back with the upper line pulled, snoops of the upper line and then of the lower line");
    host_hold_pull[base] = 1'b1;
    host_hold_pull[base + 40'h1] = 1'b1;
    copy_back = Bench::new_fabric_write(1, base, WRITE_BACK_FULL, 1'b1, '1, random_line(), '1, random_line(), cycle);
    wait_until_issued(copy_back, 400, "pairs");
    Bench::release_pulls(base + 40'h1);
    while (!copy_back.access[1].host_data_in && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(4);
    snoop = Bench::new_snoop(base + 40'h1, SNP_INV, cycle);
    snoop.snoop_answer = 0;
    wait_done(snoop, 400, "pairs");
    if (!snoop.forwarded) Bench::fail($sformatf("pairs: %s was answered from the line buffer after its line's GO_WritePull", snoop.name));
    snoop = Bench::new_snoop(base, SNP_INV, cycle);
    wait_done(snoop, 400, "pairs");
    if (snoop.forwarded || snoop.host_rsp_opcode != RSP_I_FWD_M) begin
      Bench::fail($sformatf("pairs: %s got 0x%02h (forwarded %0d), expected RspIFwdM from the line buffer", snoop.name,
                            snoop.host_rsp_opcode, snoop.forwarded));
    end
    Bench::release_pulls(base);
    wait_idle(1000, "pairs");
  endtask

  // +pairs_snoops=N runs only case N of these, from 0
  task automatic pair_snoops(int only = -1);
    if (only < 0 || only == 0) pair_read_snoop(1'b0, HOST_REGION + 40'h180);
    if (only < 0 || only == 1) pair_read_snoop(1'b1, HOST_REGION + 40'h182);
    if (only < 0 || only == 2) pair_copy_back_snoop(COPY_BACK_REGION + 40'h180);
  endtask

  //--------------------------------------------------------------------------
  // tables: registers and opcode tables during traffic
  //--------------------------------------------------------------------------

  bit table_writer_done;

  task automatic table_writer(int count);
    int fabric_indexes[7] = '{'h00, 'h01, 'h08, 'h09, 'h10, 'h11, 'h12};
    int host_indexes[8] = '{'h00, 'h01, 'h02, 'h03, 'h08, 'h09, 'h0A, 'h0B};
    for (int k = 0; k < count; k++) begin
      logic [11:0] address;
      logic [31:0] value;
      case (random_range(0, 5))
        0, 1: begin
          int index = fabric_indexes[random_range(0, 6)];
          address = REG_MAP_TO_FABRIC + 12'(4 * index);
          value = chance(25) ? {24'h0, map_to_fabric_reset(index)} : {24'h0, 1'b1, 7'($urandom())};
        end
        2, 3: begin
          int index = host_indexes[random_range(0, 7)];
          address = REG_MAP_TO_HOST + 12'(4 * index);
          value = chance(25) ? {24'h0, map_to_host_reset(index)} : {24'h0, 3'b100, 5'($urandom())};
        end
        4: begin
          address = REG_NODE_ID;
          value = {5'h0, 11'(random_range(1024, 2047)), 5'h0, 11'(random_range(1, 63))};
        end
        default: begin
          address = chance(50) ? REG_RESERVE : (chance(50) ? REG_CRD_HOST : REG_CRD_CHI);
          if (address == REG_RESERVE) value = {10'h0, 6'(random_range(1, 16)), 3'h0, 5'(random_range(1, 8)), 2'h0, 6'(random_range(1, 16))};
          else value = $urandom();
        end
      endcase
      reg_write_ok(address, value);
      reg_check(address, "register written during traffic");
      wait_cycles(random_range(10, 60));
    end
    table_writer_done = 1'b1;
  endtask

  task automatic unsupported(string what, int vc, logic [111:0] hdr);
    Bench::note($sformatf("tables: %s", what));
    Bench::push_raw(vc, hdr, '0, '0, '0, RAW_UNSUPPORTED, cycle);
    wait_cycles(40);
    reg_expect(REG_ERROR_COUNT, 32'(expected_errors), 32'h0000_FFFF, $sformatf("ERROR_COUNT after %s", what));
  endtask

  task automatic test_tables();
    logic [11:0] unlisted[4] = '{12'h028, 12'h0FC, 12'h200, 12'hFFC};
    logic [31:0] value;
    int status;
    bring_up(30.0);
    set_quick_partners();
    random_traffic(150, 64);
    gen_pair_percent = 10;
    Bench::note("tables: opcode tables and registers rewritten during traffic");
    table_writer_done = 1'b0;
    table_writer(40);
    Bench::stop_generators();
    wait_idle(6000, "tables");

    // back to reset values
    for (int index = 0; index < 32; index++) begin
      if (map_fabric_history[index].newest() != {24'h0, map_to_fabric_reset(index)}) begin
        reg_write_ok(REG_MAP_TO_FABRIC + 12'(4 * index), {24'h0, map_to_fabric_reset(index)});
      end
      if (map_host_history[index].newest() != {24'h0, map_to_host_reset(index)}) begin
        reg_write_ok(REG_MAP_TO_HOST + 12'(4 * index), {24'h0, map_to_host_reset(index)});
      end
    end
    reg_write_ok(REG_NODE_ID, NODE_ID_RESET);
    reg_write_ok(REG_RESERVE, RESERVE_RESET);

    // unsupported and disabled messages are dropped and counted
    reg_write_ok(REG_MAP_TO_FABRIC + 12'h000, 32'h04);
    unsupported("MemRd with its table entry disabled", VC_HOST_REQ, {32'h0, host_req_header(MEM_RD, 16'hBEEF, DEVICE_REGION + 40'h10)});
    reg_write_ok(REG_MAP_TO_FABRIC + 12'h000, 32'h84);
    unsupported("MemRd on the RwD VC", VC_HOST_RWD, {32'h0, host_req_header(MEM_RD, 16'hBEF0, DEVICE_REGION + 40'h11)});
    unsupported("MemWr on the Req VC", VC_HOST_REQ, {32'h0, host_req_header(MEM_WR, 16'hBEF1, DEVICE_REGION + 40'h12)});
    reg_write_ok(REG_MAP_TO_FABRIC + 12'h014, 32'h84);
    unsupported("host opcode 0x05, not listed but enabled", VC_HOST_REQ, {32'h0, host_req_header(5'h05, 16'hBEF2, DEVICE_REGION + 40'h13)});
    reg_write_ok(REG_MAP_TO_FABRIC + 12'h014, 32'h00);
    unsupported("CHI opcode 0x04, not listed", VC_CHI_REQ, chi_req_header(7'h04, 12'h055, RN_BASE, Bench::node_id(), HOST_REGION, 1'b0, 1'b1));
    unsupported("CHI opcode 0x21", VC_CHI_REQ, chi_req_header(7'h21, 12'h056, RN_BASE, Bench::node_id(), HOST_REGION, 1'b0, 1'b1));
    unsupported("128-byte read of an odd line", VC_CHI_REQ,
                chi_req_header(READ_SHARED, 12'h058, RN_BASE, Bench::node_id(), HOST_REGION + 40'h3, 1'b1, 1'b1));
    reg_write_ok(REG_MAP_TO_HOST + 12'h008, 32'h02);
    unsupported("ReadShared with its table entry disabled", VC_CHI_REQ,
                chi_req_header(READ_SHARED, 12'h057, RN_BASE, Bench::node_id(), HOST_REGION + 40'h1, 1'b0, 1'b1));
    reg_write_ok(REG_MAP_TO_HOST + 12'h008, 32'h82);
    unsupported("snoop opcode 0x13", VC_HOST_SNP, {48'h0, host_snoop_header(5'h13, 12'h7F0, SNOOP_REGION)});
    reg_write_ok(REG_MAP_TO_FABRIC + 12'h044, 32'h07);
    unsupported("SnpInv with its table entry disabled", VC_HOST_SNP, {48'h0, host_snoop_header(SNP_INV, 12'h7F1, SNOOP_REGION + 40'h1)});
    reg_write_ok(REG_MAP_TO_FABRIC + 12'h044, 32'h87);
    reg_write_ok(REG_ERROR_COUNT, 32'h0);
    reg_expect(REG_ERROR_COUNT, 32'h0, 32'h0000_FFFF, "ERROR_COUNT after a write");

    // addresses not listed and read-only registers
    Bench::note("tables: unlisted addresses and read-only registers");
    for (int index = 0; index < 4; index++) begin
      logic [11:0] address = unlisted[index];
      reg_write_ok(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'h0, 32'hFFFF_FFFF, $sformatf("unlisted address 0x%03h", address));
    end
    reg_write_ok(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write_ok(REG_OCCUPANCY, 32'hFF);
    reg_expect(REG_OCCUPANCY, 32'h0, 32'hFFFF_FFFF, "OCCUPANCY after a write");
    reg_write_ok(REG_LINK_STATUS, 32'h0);
    reg_expect(REG_LINK_STATUS, 32'h3, 32'hFFFF_FFFF, "LINK_STATUS after a write");

    // ENABLE stays set, and the links stay open, after a write of 0
    expect_link_steady = 1'b1;
    reg_write_ok(REG_LINK_CONTROL, 32'h0);
    reg_expect(REG_LINK_CONTROL, 32'h1, 32'hFFFF_FFFF, "LINK_CONTROL after a write of 0");
    wait_cycles(40);
    reg_expect(REG_LINK_STATUS, 32'h3, 32'hFFFF_FFFF, "LINK_STATUS after LINK_CONTROL was written 0");
    expect_link_steady = 1'b0;
    reg_read(REG_MAP_TO_FABRIC + 12'h040, value, status);
    if (value != 32'h83) Bench::fail($sformatf("MAP_TO_FABRIC[0x10] reads 0x%08h", value));

    // traffic on the restored tables
    random_traffic(150, 64);
    wait_cycles(800);
    finish_test();
  endtask

  //--------------------------------------------------------------------------
  // review: the cases of the design review
  //--------------------------------------------------------------------------

  task automatic review_record_ports();
    Bench::note("review: one allocation each way in every cycle");
    gen_random_lines = 1'b0;
    gen_live_cap = '{48, 16, 48, 16, 48};
    gen_queue_cap = 4;
    gen_rate[GEN_HOST_READ] = 1000;
    gen_rate[GEN_FABRIC_READ] = 1000;
    wait_cycles(400);
    Bench::stop_generators();
    wait_idle(4000, "review");
  endtask

  task automatic review_tail();
    Txn host_chain[4];
    Txn fabric_chain[4];
    logic [39:0] line = DEVICE_REGION + 40'h0A0;
    Bench::note("review: four requests to one line from each side, complete in order");
    host_chain[0] = Bench::new_host_read(line, MEM_RD, cycle);
    host_chain[1] = Bench::new_host_read(line, MEM_RD_DATA, cycle);
    host_chain[2] = Bench::new_host_write(line, MEM_WR, '1, random_line(), cycle);
    host_chain[3] = Bench::new_host_read(line, MEM_RD, cycle);
    fabric_chain[0] = Bench::new_fabric_read(0, HOST_REGION + 40'h0A0, READ_ONCE, 1'b0, cycle);
    fabric_chain[1] = Bench::new_fabric_read(1, HOST_REGION + 40'h0A0, READ_ONCE, 1'b0, cycle);
    fabric_chain[2] = Bench::new_fabric_write(2, HOST_REGION + 40'h0A0, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '1, '0, cycle);
    fabric_chain[3] = Bench::new_fabric_read(3, HOST_REGION + 40'h0A0, READ_SHARED, 1'b0, cycle);
    wait_idle(4000, "review");
    check_chain(host_chain, fabric_chain);

    // line and its twin differ in bits 1 and 13, which the partial tag folds together
    Bench::note("review: the same on two lines of one partial tag");
    host_chain[0] = Bench::new_host_read(line, MEM_RD, cycle);
    host_chain[1] = Bench::new_host_write(line + 40'h2002, MEM_WR_PTL, random_mask(), random_line(), cycle);
    host_chain[2] = Bench::new_host_read(line, MEM_RD_DATA, cycle);
    host_chain[3] = Bench::new_host_read(line + 40'h2002, MEM_RD, cycle);
    fabric_chain[0] = Bench::new_fabric_read(0, HOST_REGION + 40'h0A0, READ_SHARED, 1'b0, cycle);
    fabric_chain[1] = Bench::new_fabric_write(1, HOST_REGION + 40'h20A2, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '1, '0, cycle);
    fabric_chain[2] = Bench::new_fabric_read(2, HOST_REGION + 40'h0A0, READ_UNIQUE, 1'b0, cycle);
    fabric_chain[3] = Bench::new_fabric_read(3, HOST_REGION + 40'h20A2, READ_ONCE, 1'b0, cycle);
    wait_idle(4000, "review");
    check_chain(host_chain, fabric_chain);
  endtask

  task automatic check_chain(Txn host_chain[4], Txn fabric_chain[4]);
    for (int k = 1; k < 4; k++) begin
      if (host_chain[k].c_done < host_chain[k-1].c_done) Bench::fail($sformatf("review: %s completed before the older %s", host_chain[k].name, host_chain[k-1].name));
      if (fabric_chain[k].c_done < fabric_chain[k-1].c_done) Bench::fail($sformatf("review: %s completed before the older %s", fabric_chain[k].name, fabric_chain[k-1].name));
    end
  endtask

  task automatic review_combining();
    logic [39:0] line = HOST_REGION + 40'h0B0;
    Txn full_write;
    Txn partial_write;
    Txn read;
    Txn younger;
    Bench::note("review: write combining keeps the order and the byte rule");
    host_hold_pull[line] = 1'b1;
    full_write = Bench::new_fabric_write(0, line, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    partial_write = Bench::new_fabric_write(1, line, WRITE_NO_SNP_PTL, 1'b0, random_mask(), random_line(), '0, '0, cycle);
    read = Bench::new_fabric_read(2, line, READ_ONCE, 1'b0, cycle);
    younger = Bench::new_fabric_write(3, line, WRITE_UNIQUE_PTL, 1'b0, random_mask(), random_line(), '0, '0, cycle);
    wait_cycles(100);
    Bench::release_pulls(line);
    wait_idle(4000, "review");

    // the older full write's beat comes late
    line = HOST_REGION + 40'h0B2;
    full_write = Bench::new_fabric_write(0, line, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    full_write.data_delay = 100;
    partial_write = Bench::new_fabric_write(1, line, WRITE_NO_SNP_PTL, 1'b0, random_mask(), random_line(), '0, '0, cycle);
    wait_idle(4000, "review");
    if (partial_write.c_dbid_out <= full_write.access[0].c_data) begin
      Bench::fail("review: the younger partial write got DBIDResp before the older full write's beat was in");
    end
    expect_merged(partial_write, "review: a partial write to a line whose older write was still open");

    // a read of the line closes the open write, so the next partial write goes on its own
    Bench::note("review: a younger read closes the open write");
    line = HOST_REGION + 40'h0B4;
    full_write = Bench::new_fabric_write(0, line, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    full_write.data_delay = 80;
    read = Bench::new_fabric_read(2, line, READ_SHARED, 1'b0, cycle);
    partial_write = Bench::new_fabric_write(1, line, WRITE_UNIQUE_PTL, 1'b0, random_mask(), random_line(), '0, '0, cycle);
    wait_idle(4000, "review");
    if (!partial_write.access[0].issued) Bench::fail("review: a partial write merged into a write that a younger read had closed");

    // eight open writes, the last four of them joined by partial writes
    Bench::note("review: eight open writes, merges into four of them");
    begin
      Txn targets[8];
      Txn joining[8];
      for (int k = 0; k < 8; k++) begin
        targets[k] = Bench::new_fabric_write(k % RN_COUNT, HOST_REGION + 40'(32'h0C00 + 32'(2 * k)), WRITE_NO_SNP_FULL, 1'b0, '1, random_line(),
                                             '0, '0, cycle);
        targets[k].data_delay = 150;
      end
      wait_cycles(30);
      for (int k = 4; k < 8; k++) begin
        joining[k] = Bench::new_fabric_write(k % RN_COUNT, HOST_REGION + 40'(32'h0C00 + 32'(2 * k)), k[0] ? WRITE_NO_SNP_PTL : WRITE_UNIQUE_PTL,
                                             1'b0, random_mask(), random_line(), '0, '0, cycle);
      end
      wait_idle(4000, "review");
      for (int k = 4; k < 8; k++) expect_merged(joining[k], $sformatf("review: a partial write into open write %0d of eight", k));
    end

    // Reads with held answers fill entries 1 to 7, so that another open
    // write takes entry 8 and leaves while the write in entry 0 is open.
    Bench::note("review: a partial write merges into entry 0 while the open write in entry 8 leaves");
    reg_write_ok(REG_RESERVE, RESERVE_OPEN);
    begin
      Txn reads[$];
      Txn other;
      line = HOST_REGION + 40'h0E00;
      full_write = Bench::new_fabric_write(0, line, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
      full_write.data_delay = 200;
      for (int k = 1; k < 8; k++) begin
        read = Bench::new_fabric_read(k % RN_COUNT, line + 40'(16 + 2 * k), READ_SHARED, 1'b0, cycle);
        read.hold_answers = 1'b1;
        reads.push_back(read);
      end
      other = Bench::new_fabric_write(1, line + 40'h40, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
      wait_done(other, 400, "review");
      partial_write = Bench::new_fabric_write(2, line, WRITE_NO_SNP_PTL, 1'b0, random_mask(), random_line(), '0, '0, cycle);
      wait_cycles(20);
      foreach (reads[index]) Bench::release_txn(reads[index]);
      wait_idle(4000, "review");
      if (full_write.bridge_id[6:0] != 7'd0 || other.bridge_id[6:0] != 7'd8) begin
        Bench::fail($sformatf("review: the open writes took entries %0d and %0d on an idle tracker, expected 0 and 8",
                              full_write.bridge_id[6:0], other.bridge_id[6:0]));
      end
      expect_merged(partial_write, "review: a partial write into the open write in entry 0");
    end

    // the same with the write in entry 8 opened first, while the reads hold
    // entries 0 to 7, and entry 0 freed for the later write
    Bench::note("review: a partial write merges into entry 0, opened after the write in entry 8");
    begin
      Txn reads[$];
      Txn other;
      line = HOST_REGION + 40'h0E80;
      for (int k = 0; k < 8; k++) begin
        read = Bench::new_fabric_read(k % RN_COUNT, line + 40'(16 + 2 * k), READ_SHARED, 1'b0, cycle);
        read.hold_answers = 1'b1;
        reads.push_back(read);
      end
      other = Bench::new_fabric_write(1, line + 40'h40, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
      other.data_delay = 80;
      wait_for(other, SEEN_DBID_OUT, 400);
      Bench::release_txn(reads[0]);
      wait_done(reads[0], 400, "review");
      full_write = Bench::new_fabric_write(0, line, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
      full_write.data_delay = 200;
      wait_for(full_write, SEEN_DBID_OUT, 400);
      partial_write = Bench::new_fabric_write(2, line, WRITE_NO_SNP_PTL, 1'b0, random_mask(), random_line(), '0, '0, cycle);
      wait_done(other, 400, "review");
      foreach (reads[index]) Bench::release_txn(reads[index]);
      wait_idle(4000, "review");
      if (full_write.bridge_id[6:0] != 7'd0 || other.bridge_id[6:0] != 7'd8) begin
        Bench::fail($sformatf("review: the open writes took entries %0d and %0d, expected 0 and 8",
                              full_write.bridge_id[6:0], other.bridge_id[6:0]));
      end
      expect_merged(partial_write, "review: a partial write into the open write in entry 0");
    end
    reg_write_ok(REG_RESERVE, RESERVE_RESET);
  endtask

  // A write whose target was open from its allocation on must have merged
  task automatic expect_merged(Txn t, string what);
    if (t.access[0].issued || t.access[0].merged_into == null) Bench::fail($sformatf("%s went to the host on its own", what));
  endtask

  task automatic review_pair_ids();
    Txn batch[$];
    Bench::note("review: 128-byte requests keep one ID and free both entries");
    for (int k = 0; k < 80; k++) begin
      if (k % 2 == 0) batch.push_back(Bench::new_fabric_read(k % RN_COUNT, HOST_REGION + 40'(32'h200 + 32'(2 * (k % 16))), READ_SHARED, 1'b1, cycle));
      else batch.push_back(Bench::new_fabric_write(k % RN_COUNT, HOST_REGION + 40'(32'h220 + 32'(2 * (k % 16))), WRITE_NO_SNP_FULL, 1'b1,
                                            '1, random_line(), '1, random_line(), cycle));
      if (batch.size() >= 8) begin
        foreach (batch[index]) wait_done(batch[index], 2000, "review");
        batch.delete();
      end
    end
    wait_idle(4000, "review");
    reg_expect(REG_OCCUPANCY, 32'h0, 32'hFF, "OCCUPANCY after 128-byte requests");
  endtask

  task automatic review_snoop_after_go();
    Txn read;
    Txn snoop;
    logic [39:0] line = HOST_REGION + 40'h0C0;
    Bench::note("review: snoop between GO and CompAck waits for the CompAck");
    host_go_min = 2;
    host_go_max = 2;
    host_data_min = 40;
    host_data_max = 40;
    read = Bench::new_fabric_read(0, line, READ_UNIQUE, 1'b0, cycle);
    read.ack_delay = 30;
    wait_for(read, SEEN_GO, 2000);
    wait_cycles(10);
    snoop = Bench::new_snoop(line, SNP_INV, cycle);
    wait_idle(2000, "review");
    if (snoop.c_forward <= read.c_ack) Bench::fail("review: the snoop reached the fabric before the read's CompAck");

    Bench::note("review: snoop before the GO goes at once");
    host_go_min = 100;
    host_go_max = 100;
    host_data_min = 100;
    host_data_max = 100;
    read = Bench::new_fabric_read(1, line, READ_UNIQUE, 1'b0, cycle);
    wait_for(read, SEEN_ISSUED, 2000);
    wait_cycles(4);
    snoop = Bench::new_snoop(line, SNP_INV, cycle);
    wait_done(snoop, 400, "review");
    if (snoop.c_forward - snoop.c_req > 10) Bench::fail($sformatf("review: snoop before GO held for %0d cycles", snoop.c_forward - snoop.c_req));
    wait_idle(2000, "review");
    set_quick_partners();
  endtask

  // Snoops held behind fabric reads between GO and their end, in the entries
  // that a layout of RESERVE gives them, then re-issued from their records
  task automatic held_snoop_round(logic [31:0] reserve, int reads, logic [39:0] base, string where);
    Txn fabric_reads[$];
    Txn snoops[$];
    int held;
    Bench::note($sformatf("review: snoops held behind fabric reads after GO, in entries %s", where));
    reg_write_ok(REG_RESERVE, reserve);
    host_go_min = 2;
    host_go_max = 4;
    host_data_min = 110;
    host_data_max = 130;
    gen_no_ack_percent = 50;
    for (int k = 0; k < reads; k++) begin
      Txn t = Bench::new_fabric_read(k % RN_COUNT, base + 40'(2 * k), k[0] ? READ_ONCE : READ_UNIQUE, 1'b0, cycle);
      t.ack_delay = 20;
      fabric_reads.push_back(t);
    end
    gen_no_ack_percent = 30;
    foreach (fabric_reads[index]) wait_for(fabric_reads[index], SEEN_GO, 3000);
    wait_cycles(4);
    for (int k = 0; k < reads; k++) snoops.push_back(Bench::new_snoop(base + 40'(2 * k), k % 3 == 0 ? SNP_CUR : SNP_INV, cycle));
    wait_idle(6000, "review");
    held = 0;
    foreach (snoops[index]) held += int'(snoops[index].c_forward > fabric_reads[index].c_done);
    Bench::note($sformatf("review: %0d of %0d snoops were held until their read ended", held, reads));
    if (held < reads / 2) Bench::fail("review: too few snoops met a read between GO and its end");
    set_quick_partners();
  endtask

  // Snoops at the fabric in the entries that a layout of RESERVE gives them,
  // each ahead of a copy-back of its line, whose DBIDResp must wait for the
  // snoop's answer
  task automatic fabric_snoop_round(logic [31:0] reserve, int lines, logic [39:0] base, string where);
    Txn snoops[$];
    Txn backs[$];
    Bench::note($sformatf("review: copy-backs behind snoops at the fabric in entries %s", where));
    reg_write_ok(REG_RESERVE, reserve);
    snoop_hold = 1'b1;
    for (int k = 0; k < lines; k++) snoops.push_back(Bench::new_snoop(base + 40'(2 * k), k[0] ? SNP_DATA : SNP_INV, cycle));
    foreach (snoops[index]) begin
      wait_forwarded(snoops[index], 2000);
      if (!snoops[index].forwarded) Bench::fail($sformatf("review: %s did not go to the fabric", snoops[index].name));
    end
    for (int k = 0; k < lines; k++) begin
      backs.push_back(Bench::new_fabric_write(k % RN_COUNT, base + 40'(2 * k), WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle));
    end
    foreach (backs[index]) while (!backs[index].accepted) wait_cycles(1);
    wait_cycles(40);
    snoop_hold = 1'b0;
    Bench::release_held(CH_CHI_RSP, -1);
    Bench::release_held(CH_CHI_DAT, -1);
    wait_idle(4000, "review");
  endtask

  task automatic review_returned_ids();
    Txn writes[$];
    Bench::note("review: DBID and home node held while chi_tx_dat is stalled");
    home_alternate_srcid_percent = 100;
    comp_dbid_percent = 50;
    force_not_ready[OC_CHI_DAT] = 1'b1;
    for (int k = 0; k < 4; k++) writes.push_back(Bench::new_host_write(DEVICE_REGION + 40'('h0D0 + 2 * k), MEM_WR_PTL, random_mask(), random_line(), cycle));
    foreach (writes[index]) wait_for(writes[index], SEEN_DBID_IN, 2000);
    wait_cycles(100);
    force_not_ready[OC_CHI_DAT] = 1'b0;
    wait_idle(2000, "review");
    writes.delete();
    home_alternate_srcid_percent = 30;

    Bench::note("review: UQID held while host_tx_dat is stalled");
    force_not_ready[OC_HOST_DAT] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      writes.push_back(Bench::new_fabric_write(k, HOST_REGION + 40'('h0D0 + 2 * k), WRITE_NO_SNP_PTL, 1'b0, random_mask(), random_line(), '0, '0, cycle));
    end
    foreach (writes[index]) wait_for(writes[index], SEEN_PULL, 2000);
    wait_cycles(100);
    force_not_ready[OC_HOST_DAT] = 1'b0;
    wait_idle(2000, "review");
  endtask

  task automatic review_same_edge();
    Bench::note("review: read data that leaves right after it is written");
    home_read_min = 3;
    home_read_max = 3;
    gen_random_lines = 1'b0;
    gen_rate[GEN_HOST_READ] = 1000;
    wait_cycles(200);
    Bench::stop_generators();
    wait_idle(2000, "review");
    for (int k = 0; k < 8; k++) begin
      Txn t = Bench::new_host_read(DEVICE_REGION + 40'('h0E0 + k), MEM_RD, cycle);
      wait_done(t, 400, "review");
    end
    set_quick_partners();
  endtask

  task automatic review_equal_tags();
    Txn held;
    Txn other;
    logic [39:0] line = 40'h00_0055_5555;
    Bench::note("review: HREQ and FREQ with equal tags do not wait on each other");
    home_hold = 1'b1;
    held = Bench::new_host_read(line, MEM_RD, cycle);
    wait_for(held, SEEN_ISSUED, 2000);
    other = Bench::new_fabric_read(0, line, READ_SHARED, 1'b0, cycle);
    wait_done(other, 300, "review");
    other = Bench::new_fabric_write(1, line, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    wait_done(other, 300, "review");
    home_hold = 1'b0;
    Bench::release_held(CH_CHI_DAT, -1);
    wait_idle(1000, "review");

    host_hold = 1'b1;
    held = Bench::new_fabric_read(2, line, READ_ONCE, 1'b0, cycle);
    wait_for(held, SEEN_ISSUED, 2000);
    other = Bench::new_host_read(line, MEM_RD, cycle);
    wait_done(other, 300, "review");
    other = Bench::new_host_write(line, MEM_WR, '1, random_line(), cycle);
    wait_done(other, 300, "review");
    host_hold = 1'b0;
    Bench::release_held(CH_HOST_RSP, -1);
    Bench::release_held(CH_HOST_DAT, -1);
    wait_idle(1000, "review");
  endtask

  // The size of the tracker from held snoops over every entry but the FREQ pair
  task automatic learn_with_snoops(logic [39:0] base, string what = "review");
    int count;
    if (tracker_entries > 0) return;
    reg_write_ok(REG_RESERVE, RESERVE_OPEN);
    snoop_hold = 1'b1;
    for (int k = 0; k < MAX_ENTRIES; k++) void'(Bench::new_snoop(base + 40'(k), SNP_CUR, cycle));
    wait_plateau(HOST_SNOOP, 4000, count);
    Bench::learn_entries(count + 2, {what, ", snoops beside one FREQ pair"});
    snoop_hold = 1'b0;
    Bench::release_held(CH_CHI_RSP, -1);
    Bench::release_held(CH_CHI_DAT, -1);
    wait_idle(4000, what);
    reg_write_ok(REG_RESERVE, RESERVE_RESET);
  endtask

  // Snoops answered from copy-backs in the line buffer, one to each line,
  // over a layout of RESERVE that puts the snoops in the given entries
  task automatic copy_back_round(logic [31:0] reserve, int lines, logic [39:0] base, string where);
    Txn held[$];
    Txn snoops[$];
    Bench::note($sformatf("review: snoops answered from copy-backs in entries %s", where));
    reg_write_ok(REG_RESERVE, reserve);
    // The beats come late, so that every snoop has its entry before the
    // first one is answered and frees it.
    for (int k = 0; k < lines; k++) begin
      logic [39:0] line = base + 40'(2 * k);
      Txn t;
      host_hold_pull[line] = 1'b1;
      t = Bench::new_fabric_write(k % RN_COUNT, line, WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
      t.data_delay = 2 * lines + 40;
      held.push_back(t);
    end
    foreach (held[index]) wait_for(held[index], SEEN_DBID_OUT, 3000);
    wait_cycles(8);
    for (int k = 0; k < lines; k++) snoops.push_back(Bench::new_snoop(base + 40'(2 * k), k[0] ? SNP_INV : SNP_DATA, cycle));
    foreach (snoops[index]) wait_done(snoops[index], 4000, "review");
    foreach (snoops[index]) if (snoops[index].forwarded) Bench::fail($sformatf("review: %s went to the fabric", snoops[index].name));
    foreach (held[index]) Bench::release_pulls(held[index].line);
    wait_idle(4000, "review");
  endtask

  // Copy-back checks read both record macros, which read data and the
  // requester's responses also use, so run them beside a stream of reads
  task automatic review_checks_under_load();
    Txn held[$];
    Txn snoops[$];
    logic [39:0] base = COPY_BACK_REGION + 40'h1800;
    Bench::note("review: copy-back checks while reads keep the record macros busy");
    for (int k = 0; k < 16; k++) begin
      host_hold_pull[base + 40'(2 * k)] = 1'b1;
      held.push_back(Bench::new_fabric_write(k % RN_COUNT, base + 40'(2 * k), WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle));
    end
    foreach (held[index]) wait_for(held[index], SEEN_ISSUED, 3000);
    gen_random_lines = 1'b0;
    gen_rate[GEN_HOST_READ] = 500;
    gen_rate[GEN_FABRIC_READ] = 500;
    gen_rate[GEN_FABRIC_WRITE] = 100;
    wait_cycles(60);
    for (int k = 0; k < 16; k++) begin
      snoops.push_back(Bench::new_snoop(base + 40'(2 * k), SNP_INV, cycle));
      wait_cycles(7);
      snoops.push_back(Bench::new_snoop((base + 40'(2 * k)) ^ 40'h2002, SNP_DATA, cycle));
      wait_cycles(11);
    end
    foreach (snoops[index]) wait_done(snoops[index], 2000, "review");
    Bench::stop_generators();
    foreach (held[index]) Bench::release_pulls(held[index].line);
    wait_idle(4000, "review");
    foreach (snoops[index]) begin
      if (snoops[index].forwarded == (index % 2 == 0)) Bench::fail($sformatf("review: %s was answered the wrong way", snoops[index].name));
    end
  endtask

  task automatic wait_forwarded(Txn t, int limit);
    int waited = 0;
    while (!t.forwarded && !t.host_rsp_seen && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // A snoop that the RN answers with its dirty line, before the RN's own
  // copy-back of that line, whose beat then comes with resp I
  function automatic Txn dirty_snoop(logic [39:0] line, logic [4:0] opcode, logic [511:0] dirty);
    Txn t = Bench::new_snoop(line, opcode, cycle);
    t.snoop_answer = 2;
    t.snoop_data = dirty;
    return t;
  endfunction

  function automatic Txn snooped_copy_back(int rn, logic [39:0] line, logic [511:0] dirty);
    Txn t = Bench::new_fabric_write(rn, line, WRITE_BACK_FULL, 1'b0, '1, dirty, '0, '0, cycle);
    t.resp_i_after_snoop = 1'b1;
    return t;
  endfunction

  // a snoop that meets a buffered line whose beat came with resp I
  task automatic late_snoop(Txn copy_back, logic [39:0] line);
    Txn t;
    while (!copy_back.dbid_out || copy_back.beats_sent == 0 || cycle <= copy_back.c_dbid_out + 8) begin
      if (copy_back.done || copy_back.cancelled) return;
      wait_cycles(1);
    end
    wait_cycles(4);
    t = Bench::new_snoop(line, SNP_DATA, cycle);
    wait_done(t, 400, "review");
    if (t.forwarded || t.host_rsp_opcode != RSP_I_HIT_I) begin
      Bench::fail($sformatf("review: %s after a beat with resp I got 0x%02h (forwarded %0d), expected RspIHitI from the bridge", t.name,
                            t.host_rsp_opcode, t.forwarded));
    end
  endtask

  task automatic review_copy_back();
    Txn copy_back;
    Txn snoop;
    logic [39:0] line = COPY_BACK_REGION + 40'h10;
    logic [511:0] dirty;

    Bench::note("review: snoop answered from a copy-back in the line buffer");
    host_hold_pull[line] = 1'b1;
    copy_back = Bench::new_fabric_write(0, line, WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    wait_for(copy_back, SEEN_ISSUED, 2000);
    wait_cycles(4);
    snoop = Bench::new_snoop(line, SNP_INV, cycle);
    wait_done(snoop, 400, "review");
    if (snoop.forwarded) Bench::fail("review: the snoop went to the fabric");
    Bench::release_pulls(line);
    wait_idle(1000, "review");

    Bench::note("review: snoop after DBIDResp waits for the copy-back beat");
    line = COPY_BACK_REGION + 40'h11;
    host_hold_pull[line] = 1'b1;
    copy_back = Bench::new_fabric_write(1, line, WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    copy_back.data_delay = 60;
    wait_for(copy_back, SEEN_DBID_OUT, 2000);
    wait_cycles(8);
    snoop = Bench::new_snoop(line, SNP_DATA, cycle);
    wait_done(snoop, 400, "review");
    if (snoop.forwarded) Bench::fail("review: the snoop went to the fabric");
    Bench::release_pulls(line);
    wait_idle(1000, "review");

    Bench::note("review: copy-back beat with resp I after the RN gave its data to a snoop");
    line = COPY_BACK_REGION + 40'h12;
    dirty = random_line();
    snoop = Bench::new_snoop(line, SNP_INV, cycle);
    snoop.snoop_answer = 2;
    snoop.snoop_data = dirty;
    wait_done(snoop, 400, "review");
    host_hold_pull[line] = 1'b1;
    copy_back = Bench::new_fabric_write(2, line, WRITE_BACK_FULL, 1'b0, '1, dirty, '0, '0, cycle);
    copy_back.copy_back_resp_i = 1'b1;
    late_snoop(copy_back, line);
    Bench::release_pulls(line);
    wait_idle(1000, "review");

    // the rule compares full line addresses, not partial tags
    Bench::note("review: snoop to another line of a buffered copy-back's partial tag goes to the fabric");
    line = COPY_BACK_REGION + 40'h14;
    host_hold_pull[line] = 1'b1;
    copy_back = Bench::new_fabric_write(3, line, WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    wait_for(copy_back, SEEN_ISSUED, 2000);
    wait_cycles(4);
    snoop = Bench::new_snoop(line ^ 40'h2002, SNP_INV, cycle);
    wait_done(snoop, 400, "review");
    if (!snoop.forwarded) Bench::fail("review: a snoop to another line was answered from the copy-back");
    Bench::release_pulls(line);
    wait_idle(1000, "review");
  endtask

  task automatic review_copy_back_rules();
    Txn snoop;
    Txn copy_back;
    Txn read;
    Txn waiting[$];
    logic [39:0] line;
    logic [511:0] dirty;
    int given;

    // finding 16: the snoop reaches the RN first, so DBIDResp waits for its answer
    Bench::note("review: copy-back DBIDResp held while a snoop of its line is at the fabric");
    line = COPY_BACK_REGION + 40'h20;
    dirty = random_line();
    host_hold_pull[line] = 1'b1;
    snoop = dirty_snoop(line, SNP_DATA, dirty);
    snoop.hold_answers = 1'b1;
    wait_forwarded(snoop, 400);
    if (!snoop.forwarded) Bench::fail($sformatf("review: %s, with no copy-back of its line yet, did not go to the fabric", snoop.name));
    copy_back = snooped_copy_back(0, line, dirty);
    while (!copy_back.accepted) wait_cycles(1);
    wait_cycles(40);
    Bench::release_txn(snoop);
    wait_done(snoop, 400, "review");
    wait_for(copy_back, SEEN_DBID_OUT, 400);

    // finding 17: the buffered line is not valid
    Bench::note("review: snoop of a copy-back whose beat came with resp I");
    late_snoop(copy_back, line);
    Bench::release_pulls(line);
    wait_idle(1000, "review");

    Bench::note("review: copy-back DBIDResp held while a snoop of its line waits for chi_tx_snp");
    line = COPY_BACK_REGION + 40'h22;
    dirty = random_line();
    host_hold_pull[line] = 1'b1;
    force_not_ready[OC_CHI_SNP] = 1'b1;
    snoop = dirty_snoop(line, SNP_INV, dirty);
    while (!snoop.accepted) wait_cycles(1);
    wait_cycles(8);
    copy_back = snooped_copy_back(1, line, dirty);
    while (!copy_back.accepted) wait_cycles(1);
    wait_cycles(40);
    force_not_ready[OC_CHI_SNP] = 1'b0;
    wait_done(snoop, 400, "review");
    if (snoop.forwarded) Bench::note("review: the snoop went to the fabric first");
    else Bench::note("review: the snoop was answered from the line buffer");
    late_snoop(copy_back, line);
    Bench::release_pulls(line);
    wait_idle(1000, "review");

    // The snoop is held behind a fabric read between GO and CompAck, and
    // the copy-back waits behind the same read. Both move at the CompAck.
    Bench::note("review: copy-back DBIDResp held while a snoop of its line is held behind a fabric read");
    line = COPY_BACK_REGION + 40'h24;
    dirty = random_line();
    host_hold_pull[line] = 1'b1;
    host_go_min = 2;
    host_go_max = 2;
    host_data_min = 30;
    host_data_max = 30;
    read = Bench::new_fabric_read(2, line, READ_UNIQUE, 1'b0, cycle);
    read.ack_delay = 20;
    wait_for(read, SEEN_GO, 400);
    wait_cycles(6);
    snoop = dirty_snoop(line, SNP_DATA, dirty);
    wait_cycles(4);
    copy_back = snooped_copy_back(2, line, dirty);
    wait_done(read, 400, "review");
    wait_done(snoop, 400, "review");
    wait_for(copy_back, SEEN_DBID_OUT, 400);
    if (!snoop.forwarded) Bench::fail($sformatf("review: %s, held behind %s, did not go to the fabric", snoop.name, read.name));
    late_snoop(copy_back, line);
    Bench::release_pulls(line);
    wait_idle(1000, "review");
    set_quick_partners();

    // finding 18: snoops that wait for one beat go in arrival order, and
    // only the first gets the line
    Bench::note("review: three snoops wait for one copy-back beat, and one more follows it");
    line = COPY_BACK_REGION + 40'h26;
    host_hold_pull[line] = 1'b1;
    copy_back = Bench::new_fabric_write(3, line, WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    copy_back.data_delay = 80;
    wait_for(copy_back, SEEN_DBID_OUT, 400);
    wait_cycles(8);
    for (int k = 0; k < 3; k++) begin
      waiting.push_back(Bench::new_snoop(line, k == 0 ? SNP_INV : k == 1 ? SNP_DATA : SNP_CUR, cycle));
      wait_cycles(3);
    end
    foreach (waiting[index]) wait_done(waiting[index], 400, "review");
    waiting.push_back(Bench::new_snoop(line, SNP_DATA, cycle));
    wait_done(waiting[3], 400, "review");
    given = 0;
    foreach (waiting[index]) given += int'(waiting[index].host_rsp_opcode == RSP_I_FWD_M);
    if (given != 1) Bench::fail($sformatf("review: the buffered line answered %0d of four snoops with RspIFwdM, expected one", given));
    Bench::release_pulls(line);
    wait_idle(1000, "review");
    waiting.delete();

    Bench::note("review: five snoops wait for one copy-back beat");
    line = COPY_BACK_REGION + 40'h2E;
    host_hold_pull[line] = 1'b1;
    copy_back = Bench::new_fabric_write(2, line, WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    copy_back.data_delay = 100;
    wait_for(copy_back, SEEN_DBID_OUT, 400);
    wait_cycles(8);
    for (int k = 0; k < 5; k++) begin
      waiting.push_back(Bench::new_snoop(line, k[0] ? SNP_DATA : SNP_INV, cycle));
      wait_cycles(3);
    end
    foreach (waiting[index]) wait_done(waiting[index], 400, "review");
    Bench::release_pulls(line);
    wait_idle(1000, "review");
    waiting.delete();

    // A filler snoop keeps the lowest free entry while the first snoop of
    // the line allocates, and frees it for the second, so that the later
    // snoop sits in the lower entry.
    Bench::note("review: two snoops wait for one beat, the later one in a lower entry");
    line = COPY_BACK_REGION + 40'h2A;
    host_hold_pull[line] = 1'b1;
    copy_back = Bench::new_fabric_write(1, line, WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    copy_back.data_delay = 100;
    wait_for(copy_back, SEEN_DBID_OUT, 400);
    snoop = Bench::new_snoop(SNOOP_REGION + 40'h5A5, SNP_INV, cycle);
    snoop.hold_answers = 1'b1;
    wait_forwarded(snoop, 400);
    waiting.push_back(Bench::new_snoop(line, SNP_DATA, cycle));
    wait_cycles(10);
    Bench::release_txn(snoop);
    wait_done(snoop, 400, "review");
    waiting.push_back(Bench::new_snoop(line, SNP_INV, cycle));
    foreach (waiting[index]) wait_done(waiting[index], 400, "review");
    if (waiting[0].host_rsp_opcode != RSP_I_FWD_M) Bench::fail($sformatf("review: %s, the first to wait, did not get the line", waiting[0].name));
    Bench::release_pulls(line);
    wait_idle(1000, "review");
    waiting.delete();

    // The hold must restart for a snoop that meets the copy-back before it
    // has its DBIDResp. The copy-back waits behind a read without its GO,
    // so the snoop goes to the fabric, and the read ends before the answer.
    Bench::note("review: copy-back DBIDResp held for a snoop sent while the copy-back waited behind a read");
    line = COPY_BACK_REGION + 40'h2C;
    dirty = random_line();
    host_hold_pull[line] = 1'b1;
    read = Bench::new_fabric_read(3, line, READ_SHARED, 1'b0, cycle);
    read.hold_answers = 1'b1;
    wait_for(read, SEEN_ISSUED, 400);
    copy_back = snooped_copy_back(0, line, dirty);
    while (!copy_back.accepted) wait_cycles(1);
    wait_cycles(6);
    snoop = dirty_snoop(line, SNP_DATA, dirty);
    snoop.hold_answers = 1'b1;
    wait_forwarded(snoop, 400);
    if (!snoop.forwarded) Bench::fail($sformatf("review: %s, beside a read without its GO, did not go to the fabric", snoop.name));
    Bench::release_txn(read);
    wait_done(read, 400, "review");
    wait_cycles(40);
    Bench::release_txn(snoop);
    wait_done(snoop, 400, "review");
    wait_for(copy_back, SEEN_DBID_OUT, 400);
    late_snoop(copy_back, line);
    Bench::release_pulls(line);
    wait_idle(1000, "review");

    Bench::note("review: snoops of both lines of a 128-byte copy-back");
    line = COPY_BACK_REGION + 40'h28;
    host_hold_pull[line] = 1'b1;
    host_hold_pull[line + 40'h1] = 1'b1;
    copy_back = Bench::new_fabric_write(0, line, WRITE_BACK_FULL, 1'b1, '1, random_line(), '1, random_line(), cycle);
    copy_back.data_delay = 60;
    wait_for(copy_back, SEEN_DBID_OUT, 400);
    wait_cycles(8);
    waiting.push_back(Bench::new_snoop(line + 40'h1, SNP_INV, cycle));
    wait_cycles(2);
    waiting.push_back(Bench::new_snoop(line, SNP_DATA, cycle));
    wait_cycles(2);
    waiting.push_back(Bench::new_snoop(line + 40'h1, SNP_DATA, cycle));
    foreach (waiting[index]) wait_done(waiting[index], 400, "review");
    Bench::release_pulls(line);
    Bench::release_pulls(line + 40'h1);
    wait_idle(1000, "review");
  endtask

  // Finding 20: after a core reset alone the links stay closed until
  // software has reloaded the tables and credits and set ENABLE
  task automatic review_link_enable();
    localparam logic [31:0] LOADED_MEM_RD = 32'h0000_0081;
    localparam logic [31:0] LOADED_READ_SHARED = 32'h0000_0083;
    localparam logic [31:0] LOADED_CRD_HOST = {7'h0, 5'd4, 5'd4, 5'd4, 5'd4, 5'd2};
    localparam logic [31:0] LOADED_CRD_CHI = {12'h0, 5'd4, 5'd4, 5'd4, 5'd3};
    Txn host_reads[$];
    Txn fabric_reads[$];
    int issued_to_fabric;
    int issued_to_host;
    Bench::note("review: core reset alone with a loaded opcode table and credit counts");
    reg_write_ok(REG_MAP_TO_FABRIC + 12'h000, LOADED_MEM_RD);
    reg_write_ok(REG_MAP_TO_HOST + 12'h008, LOADED_READ_SHARED);
    reg_write_ok(REG_CRD_HOST, LOADED_CRD_HOST);
    reg_write_ok(REG_CRD_CHI, LOADED_CRD_CHI);
    apply_core_reset(20.0);

    // closed while ENABLE is clear, with every register at its reset value
    reg_check(REG_LINK_CONTROL, "LINK_CONTROL after a core reset");
    reg_check(REG_MAP_TO_FABRIC + 12'h000, "MAP_TO_FABRIC[0x00] after a core reset");
    reg_check(REG_MAP_TO_HOST + 12'h008, "MAP_TO_HOST[0x02] after a core reset");
    reg_check(REG_CRD_HOST, "CRD_HOST after a core reset");
    reg_check(REG_CRD_CHI, "CRD_CHI after a core reset");

    // a write with bit 0 clear does not set ENABLE
    reg_write_ok(REG_LINK_CONTROL, 32'hFFFF_FFFE);
    reg_check(REG_LINK_CONTROL, "LINK_CONTROL after a write of 0xFFFFFFFE");
    wait_cycles(200);
    reg_expect(REG_LINK_STATUS, 32'h0, 32'hFFFF_FFFF, "LINK_STATUS with ENABLE clear");
    if (host_link_active_req || chi_link_active_req || side_open[SIDE_HOST] || side_open[SIDE_CHI]) begin
      Bench::fail("review: a link opened after a core reset before software set LINK_CONTROL.ENABLE");
    end

    // software reloads, then opens the links
    Bench::note("review: tables and credits reloaded, then ENABLE set");
    reg_write_ok(REG_MAP_TO_FABRIC + 12'h000, LOADED_MEM_RD);
    reg_write_ok(REG_MAP_TO_HOST + 12'h008, LOADED_READ_SHARED);
    reg_write_ok(REG_CRD_HOST, LOADED_CRD_HOST);
    reg_write_ok(REG_CRD_CHI, LOADED_CRD_CHI);
    credit_return_hold = 1'b1;
    enable_links();
    wait_links(300);
    reg_check(REG_LINK_CONTROL, "LINK_CONTROL after software set ENABLE");

    // no credit comes back, so each request port sends exactly its count
    for (int k = 0; k < 8; k++) begin
      host_reads.push_back(Bench::new_host_read(DEVICE_REGION + 40'('h700 + k), MEM_RD, cycle));
      fabric_reads.push_back(Bench::new_fabric_read(k % RN_COUNT, HOST_REGION + 40'('h700 + 2 * k), READ_SHARED, 1'b0, cycle));
    end
    wait_cycles(150);
    issued_to_fabric = 0;
    issued_to_host = 0;
    foreach (host_reads[index]) issued_to_fabric += int'(host_reads[index].access[0] != null && host_reads[index].access[0].issued);
    foreach (fabric_reads[index]) issued_to_host += int'(fabric_reads[index].access[0] != null && fabric_reads[index].access[0].issued);
    Bench::note($sformatf("review: %0d requests on chi_tx_req and %0d on host_tx_req with no credit returned", issued_to_fabric,
                          issued_to_host));
    if (issued_to_fabric != int'(LOADED_CRD_CHI[4:0])) begin
      Bench::fail($sformatf("review: %0d requests left on chi_tx_req, CRD_CHI gives %0d credits", issued_to_fabric, LOADED_CRD_CHI[4:0]));
    end
    if (issued_to_host != int'(LOADED_CRD_HOST[4:0])) begin
      Bench::fail($sformatf("review: %0d requests left on host_tx_req, CRD_HOST gives %0d credits", issued_to_host, LOADED_CRD_HOST[4:0]));
    end
    credit_return_hold = 1'b0;
    wait_idle(4000, "review");
  endtask

  task automatic review_reset_late();
    Txn t;
    message_t late;
    Bench::note("review: late response after a core reset");
    home_read_min = 40;
    home_read_max = 80;
    for (int k = 0; k < 12; k++) void'(Bench::new_host_read(DEVICE_REGION + 40'('h0F0 + k), MEM_RD, cycle));
    wait_cycles(30);
    keep_presented_on_reset = 1'b1;
    pulse_while_closed = 1'b1;
    ack_drop_delay = '{30, 30};
    ack_delay = '{10, 10};
    core_rst_n = 1'b0;
    @(negedge core_clk);
    @(negedge core_clk);

    // the home still offers a CompData for an ID from before the reset
    late = Bench::blank_message(VC_CHI_DAT, MSG_RAW, 0, 0);
    late.hdr = {48'h0, chi_dat_header(COMP_DATA, 12'h000, Bench::home_id(), Bench::node_id(), 12'h0, RESP_UC, 1'b0)};
    late.be = '1;
    late.data = random_line();
    late.epoch = epoch - 1;
    inbound_current[CH_CHI_DAT] = late;
    inbound_busy[CH_CHI_DAT] = 1'b1;
    #(20ns);
    core_rst_n = 1'b1;
    enable_links();
    wait_links(300);
    keep_presented_on_reset = 1'b0;
    pulse_while_closed = 1'b0;
    ack_drop_delay = '{2, 2};
    ack_delay = '{4, 4};
    set_quick_partners();
    for (int k = 0; k < 12; k++) begin
      t = Bench::new_host_read(DEVICE_REGION + 40'('h0F0 + k), MEM_RD, cycle);
      wait_done(t, 400, "review");
    end
  endtask

  // With RESERVE at its reset value the shared entries start at 24
  task automatic review_shared_lowest();
    Txn held[8];
    Txn probe;
    Bench::note("review: host reads beyond a full HREQ range take the lowest shared entries");
    home_hold = 1'b1;
    for (int k = 0; k < 8; k++) held[k] = Bench::new_host_read(DEVICE_REGION + 40'('h600 + 2 * k), MEM_RD, cycle);
    for (int k = 0; k < 8; k++) wait_for(held[k], SEEN_ISSUED, 2000);
    for (int k = 0; k < 6; k++) begin
      wait_cycles(k + 1);
      probe = Bench::new_host_read(DEVICE_REGION + 40'('h640 + 2 * k), MEM_RD, cycle);
      wait_for(probe, SEEN_ISSUED, 2000);
      expect_entries(probe, 24 + k, 25 + k, "review, lowest shared entry beyond the HREQ range");
    end
    home_hold = 1'b0;
    Bench::release_held(CH_CHI_DAT, -1);
    wait_idle(4000, "review");
  endtask

  task automatic review_pair_reservation();
    Txn single;
    Txn pairs[4];
    int count;
    Bench::note("review: 128-byte reads find aligned pairs in the FREQ entries");
    home_hold = 1'b1;
    for (int k = 0; k < 140; k++) void'(Bench::new_host_read(DEVICE_REGION + 40'('h300 + 2 * k), MEM_RD, cycle));
    wait_plateau(HOST_READ, 4000, count);
    host_hold = 1'b1;
    single = Bench::new_fabric_read(0, HOST_REGION + 40'h301, READ_ONCE, 1'b0, cycle);
    wait_for(single, SEEN_ISSUED, 2000);
    for (int k = 0; k < 4; k++) pairs[k] = Bench::new_fabric_read(k, HOST_REGION + 40'('h310 + 2 * k), READ_SHARED, 1'b1, cycle);
    wait_cycles(100);
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (Bench::reached(pairs[k], SEEN_ISSUED) && pairs[k].access[1].issued) begin
        logic [6:0] lower_index = pairs[k].access[0].out_id[6:0] < pairs[k].access[1].out_id[6:0] ? pairs[k].access[0].out_id[6:0] : pairs[k].access[1].out_id[6:0];
        int lower = int'(lower_index);
        count++;
        if (lower >= 8) Bench::fail($sformatf("review: %s took entries %0d and %0d outside the FREQ pairs", pairs[k].name, lower, lower + 1));
      end
    end
    if (count != 3) Bench::fail($sformatf("review: %0d of four 128-byte reads found a pair beside one single read, expected 3", count));
    host_hold = 1'b0;
    Bench::release_held(CH_HOST_RSP, -1);
    Bench::release_held(CH_HOST_DAT, -1);
    home_hold = 1'b0;
    Bench::release_held(CH_CHI_DAT, -1);
    wait_idle(6000, "review");
  endtask

  //--------------------------------------------------------------------------
  // review: the cases of the tracker banks
  //--------------------------------------------------------------------------

  // The listed entries must be free and every other entry of the range
  // held. Entries of snoops that the bridge answers alone show at no port,
  // so the case names them.
  function automatic bit entries_as_planned(int first, int last, int free_entries[$], int unseen[$], string what);
    foreach (free_entries[index]) begin
      if (live_owner[free_entries[index]] != 0) begin
        Bench::fail($sformatf("%s: entry %0d is not free", what, free_entries[index]));
        return 1'b0;
      end
    end
    for (int entry = first; entry <= last; entry++) begin
      int found[$] = free_entries.find_first_index(x) with (x == entry);
      int held[$] = unseen.find_first_index(x) with (x == entry);
      if (found.size() == 0 && held.size() == 0 && live_owner[entry] == 0) begin
        Bench::fail($sformatf("%s: entry %0d is free, the case needs it held", what, entry));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Finding 24: W's beat is in while write A holds the host issue picker
  // without a host_tx_req credit, and the masked write P to W's line follows
  task automatic review_bank_window();
    logic [39:0] base = HOST_REGION + 40'h2400;
    logic [39:0] line = base + 40'h80;
    int planned[$] = '{0, 1, 2, 3, 5, 6, 7, 24, 25, 26, 27, 28, 29};
    Txn fillers[$];
    Txn first_write;
    Txn write;
    Txn masked;
    Txn read;
    logic [511:0] expected;
    Bench::note("review: a masked write follows a write whose beat came in while the host issue picker had no credit");

    // Spend host_tx_req credits down to one for each filler
    // Every outbound credit return is held, not only host_tx_req's. The
    // case sends a few messages on the other VCs, far below their counts.
    credit_return_hold = 1'b1;
    while (bridge_credits[OV_HOST_REQ] > planned.size()) begin
      Txn spend = Bench::new_fabric_read(0, base + 40'h100, READ_SHARED, 1'b0, cycle);
      wait_done(spend, 400, "review");
    end

    // Fill entries 0 to 3, put A in 4, then fill the rest up to 29
    for (int k = 0; k < planned.size(); k++) begin
      Txn t;
      if (k == 4) begin
        first_write = Bench::new_fabric_write(1, base + 40'h82, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
        first_write.data_delay = 60;
      end
      t = Bench::new_fabric_read(k % RN_COUNT, base + 40'(2 * k), READ_SHARED, 1'b0, cycle);
      t.hold_answers = 1'b1;
      fillers.push_back(t);
    end
    wait_for(first_write, SEEN_DBID_OUT, 400);
    foreach (fillers[index]) wait_for(fillers[index], SEEN_ISSUED, 400);
    foreach (fillers[index]) begin
      if (int'(fillers[index].bridge_id[6:0]) != planned[index]) begin
        Bench::fail($sformatf("review: filler %s took entry %0d, the case needs %0d", fillers[index].name, fillers[index].bridge_id[6:0],
                              planned[index]));
      end
    end
    if (int'(first_write.bridge_id[6:0]) != 4) Bench::fail($sformatf("review: write A took entry %0d, the case needs 4", first_write.bridge_id[6:0]));

    // A's beat comes in with no credit left
    while (first_write.beats_sent == 0) wait_cycles(1);
    wait_cycles(8);
    if (bridge_credits[OV_HOST_REQ] != 0 || first_write.access[0].issued) begin
      Bench::fail($sformatf("review: write A was issued or host_tx_req has %0d credits after A's beat", bridge_credits[OV_HOST_REQ]));
    end

    // W to line X in entry 30, bank 1, gets its beat
    write = Bench::new_fabric_write(2, line, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    write.data_delay = 2;
    wait_for(write, SEEN_DBID_OUT, 400);
    if (int'(write.bridge_id[6:0]) != 30) Bench::fail($sformatf("review: write W took entry %0d, the case needs 30", write.bridge_id[6:0]));
    while (write.beats_sent == 0) wait_cycles(1);
    wait_cycles(8);

    // P's beat comes late, so that W leaves first if P joined it
    masked = Bench::new_fabric_write(3, line, WRITE_NO_SNP_PTL, 1'b0, random_mask(), random_line(), '0, '0, cycle);
    masked.data_delay = 60;
    while (!masked.accepted) wait_cycles(1);
    wait_cycles(12);
    if (bridge_credits[OV_HOST_REQ] != 0 || first_write.access[0].issued || write.access[0].issued) begin
      Bench::fail("review: A or W was issued before P came in, or host_tx_req had a credit");
    end
    credit_return_hold = 1'b0;
    wait_done(masked, 800, "review");
    wait_done(write, 400, "review");

    // The line holds W's bytes under P's
    expected = write.data[0];
    for (int b = 0; b < 64; b++) if (masked.be[0][b]) expected[8*b+:8] = masked.data[0][8*b+:8];
    if (Bench::host_line(line) != expected) Bench::fail("review: the host's copy of line X lacks bytes of W or P");
    read = Bench::new_fabric_read(0, line, READ_ONCE, 1'b0, cycle);
    wait_done(read, 400, "review");
    if (read.access[0].received != expected) Bench::fail("review: a read of line X after W and P returned other bytes");
    foreach (fillers[index]) Bench::release_txn(fillers[index]);
    wait_idle(2000, "review");
  endtask

  // Header latencies of a host read and a fabric read sent in one cycle
  task automatic same_cycle_latencies(Txn host_read, Txn fabric_read, output int host_latency, output int fabric_latency);
    wait_for(host_read, SEEN_ISSUED, 200);
    wait_for(fabric_read, SEEN_ISSUED, 200);
    host_latency = int'(host_read.access[0].c_issue - host_read.c_req);
    fabric_latency = int'(fabric_read.access[0].c_issue - fabric_read.c_req);
    if (fabric_read.pair && fabric_read.access[1].issued && fabric_read.access[1].c_issue < fabric_read.access[0].c_issue) begin
      fabric_latency = int'(fabric_read.access[1].c_issue - fabric_read.c_req);
    end
    if (host_read.c_req != fabric_read.c_req) begin
      Bench::fail($sformatf("review: %s and %s came in in cycles %0d and %0d, the case needs one cycle", host_read.name, fabric_read.name,
                            host_read.c_req, fabric_read.c_req));
    end
  endtask

  // The entry of a fabric read, the lower one for 128 bytes
  function automatic int fabric_read_entry(Txn t);
    for (int half = 0; half < t.lines(); half++) begin
      if (t.accepted && t.access[half].issued) return t.pair ? int'(t.access[half].out_id[6:1]) * 2 : int'(t.access[half].out_id[6:0]);
    end
    return -1;
  endfunction

  // Finding 25: a host header and a fabric request allocate in one cycle,
  // with the only free shared entries, or pairs, in two banks.
  // Both must find the shared entries among the searched ones, not among
  // the candidates prepared a cycle ahead. A host read and a fabric write
  // therefore take the last free HREQ entry (15) and the last FREQ entry
  // or pair one cycle before, and only then are the shared entries ranked
  // for a waiting host header. The write sends nothing on host_tx_req
  // before its late beat, so the fabric read's header does not queue
  // behind it.
  task automatic review_bank_shared(bit pair);
    logic [39:0] base = DEVICE_REGION + 40'h2800;
    logic [39:0] fabric_base = HOST_REGION + 40'h2800;
    string what = pair ? "pairs (26, 27) and (50, 51)" : "entries 30 and 50";
    int free_entries[$];
    int unseen[$];
    int host_entry = pair ? 26 : 30;
    int last_freq = pair ? 6 : 7;
    Txn fillers[$];
    Txn last_hreq;
    Txn last_fabric;
    Txn host_read;
    Txn next_read;
    Txn fabric_read;
    int idle_host;
    int idle_fabric;
    int host_latency;
    int fabric_latency;
    if (pair) free_entries = '{6, 7, 15, 26, 27, 50, 51};
    else free_entries = '{7, 15, 30, 50};
    Bench::note($sformatf("review: a host read and a fabric read allocate in one cycle, free shared %s", what));

    // Latencies on the idle tracker
    host_read = Bench::new_host_read(base, MEM_RD, cycle + 2);
    fabric_read = Bench::new_fabric_read(0, fabric_base, READ_SHARED, pair, cycle + 2);
    same_cycle_latencies(host_read, fabric_read, idle_host, idle_fabric);
    wait_idle(400, "review");

    // Fill FREQ with held fabric reads and the rest with held host reads
    home_hold = 1'b1;
    for (int k = 0; k < 8; k++) begin
      Txn t = Bench::new_fabric_read(k % RN_COUNT, fabric_base + 40'(4 + 2 * k), READ_SHARED, 1'b0, cycle);
      t.hold_answers = 1'b1;
      fillers.push_back(t);
    end
    for (int k = 0; k < Bench::entries() - 16; k++) fillers.push_back(Bench::new_host_read(base + 40'(4 + 2 * k), MEM_RD, cycle));
    foreach (fillers[index]) wait_for(fillers[index], SEEN_ISSUED, 400);

    // Free the planned entries
    foreach (fillers[index]) begin
      int found[$] = free_entries.find_first_index(x) with (x == int'(fillers[index].bridge_id[6:0]));
      if (found.size() != 0) Bench::release_txn(fillers[index]);
    end
    foreach (fillers[index]) begin
      int found[$] = free_entries.find_first_index(x) with (x == int'(fillers[index].bridge_id[6:0]));
      if (found.size() != 0) wait_done(fillers[index], 400, "review");
    end
    wait_cycles(4);
    void'(entries_as_planned(0, 15, free_entries, unseen, "review"));
    void'(entries_as_planned(24, Bench::entries() - 1, free_entries, unseen, "review"));
    reg_expect(REG_OCCUPANCY, 32'(Bench::entries() - 8 - free_entries.size()), 32'hFF, "OCCUPANCY with the planned entries free");

    // Two host reads and two fabric requests back to back, side by side,
    // and a third host read behind
    last_hreq = Bench::new_host_read(base + 40'h3FE, MEM_RD, cycle + 2);
    host_read = Bench::new_host_read(base + 40'h400, MEM_RD, cycle + 2);
    next_read = Bench::new_host_read(base + 40'h402, MEM_RD, cycle + 2);
    last_fabric = Bench::new_fabric_write(2, fabric_base + 40'h3FC, WRITE_NO_SNP_FULL, pair, '1, random_line(), '1, random_line(), cycle + 2);
    last_fabric.data_delay = 40;
    fabric_read = Bench::new_fabric_read(1, fabric_base + 40'h400, READ_SHARED, pair, cycle + 3);
    fabric_read.hold_answers = 1'b1;
    wait_for(last_fabric, SEEN_DBID_OUT, 200);
    same_cycle_latencies(host_read, fabric_read, host_latency, fabric_latency);
    if (last_hreq.c_req != last_fabric.c_req || last_hreq.c_req + 1 != host_read.c_req) begin
      Bench::fail($sformatf("review: the first requests came in in cycles %0d and %0d, the case needs cycle %0d for both", last_hreq.c_req,
                            last_fabric.c_req, host_read.c_req - 1));
    end
    if (int'(last_hreq.bridge_id[6:0]) != 15 || int'(last_fabric.bridge_id[6:0]) != last_freq) begin
      Bench::fail($sformatf("review: the first requests took entries %0d and %0d, the case needs 15 and %0d", last_hreq.bridge_id[6:0],
                            last_fabric.bridge_id[6:0], last_freq));
    end
    if (int'(host_read.bridge_id[6:0]) != host_entry) begin
      Bench::fail($sformatf("review: %s took entry %0d, expected %0d", host_read.name, host_read.bridge_id[6:0], host_entry));
    end
    if (fabric_read_entry(fabric_read) != 50) begin
      Bench::fail($sformatf("review: %s took entry %0d, expected 50", fabric_read.name, fabric_read_entry(fabric_read)));
    end
    if (host_latency != idle_host || fabric_latency != idle_fabric) begin
      Bench::fail($sformatf("review: headers left %0d and %0d cycles after the requests, %0d and %0d on an idle tracker",
                            host_latency, fabric_latency, idle_host, idle_fabric));
    end

    // The host read behind finds 27 or nothing
    wait_cycles(30);
    if (pair) begin
      if (!Bench::reached(next_read, SEEN_ISSUED) || int'(next_read.bridge_id[6:0]) != 27) begin
        Bench::fail($sformatf("review: %s did not take entry 27", next_read.name));
      end
    end else if (Bench::reached(next_read, SEEN_ISSUED)) begin
      Bench::fail($sformatf("review: %s took entry %0d, no shared entry should be left", next_read.name, next_read.bridge_id[6:0]));
    end

    home_hold = 1'b0;
    Bench::release_held(CH_CHI_DAT, -1);
    foreach (fillers[index]) Bench::release_txn(fillers[index]);
    Bench::release_txn(fabric_read);
    wait_idle(4000, "review");
  endtask

  // The three snoops of one buffered line sit in entries 50, 30 and 20, in
  // banks 2, 1 and 0, and arrive in that order. Snoops held at the fabric
  // take entries 16 to 49 first, and two of them leave to free 30 and 20.
  task automatic review_bank_answers();
    logic [39:0] line = COPY_BACK_REGION + 40'h2100;
    logic [39:0] base = SNOOP_REGION + 40'h4000;
    int planned[3] = '{50, 30, 20};
    int beat_delay = 200;
    Txn fillers[$];
    Txn copy_back;
    Txn line_snoops[$];
    Txn ahead[$];
    longint beat_due;
    int passed;
    Bench::note("review: three snoops in entries 50, 30 and 20 wait for one copy-back beat, host_tx_rsp ready one cycle in ten");

    // Hold snoops at the fabric in entries 16 to 49
    for (int k = 0; k < 34; k++) begin
      Txn t = Bench::new_snoop(base + 40'(2 * k), SNP_INV, cycle);
      t.snoop_answer = 0;
      t.hold_answers = 1'b1;
      fillers.push_back(t);
    end
    foreach (fillers[index]) begin
      wait_forwarded(fillers[index], 400);
      if (!fillers[index].forwarded || int'(fillers[index].snoop_txnid[6:0]) != 16 + index) begin
        Bench::fail($sformatf("review: %s did not reach the fabric from entry %0d", fillers[index].name, 16 + index));
      end
    end

    // Open the copy-back, with its beat due after the snoops are placed
    host_hold_pull[line] = 1'b1;
    copy_back = Bench::new_fabric_write(0, line, WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    copy_back.data_delay = beat_delay;
    wait_for(copy_back, SEEN_DBID_OUT, 400);
    beat_due = copy_back.c_dbid_out + longint'(beat_delay);
    wait_cycles(8);

    // Place each snoop of the line in the one free entry
    foreach (planned[index]) begin
      Txn t;
      int placed[$];
      for (int k = 0; k < index; k++) placed.push_back(planned[k]);
      if (index > 0) begin
        Txn freed = fillers[planned[index] - 16];
        Bench::release_txn_after(freed, 1);
        wait_done(freed, 400, "review");
        wait_cycles(2);
      end
      void'(entries_as_planned(16, planned[0], '{planned[index]}, placed, "review"));
      t = Bench::new_snoop(line, index == 0 ? SNP_DATA : index == 1 ? SNP_INV : SNP_CUR, cycle);
      while (!t.accepted) wait_cycles(1);
      wait_cycles(6);
      line_snoops.push_back(t);
    end
    reg_expect(REG_OCCUPANCY, 32'(fillers.size() - 2 + 1 + line_snoops.size()), 32'hFF, "OCCUPANCY with the line's snoops placed");
    if (cycle + 20 > beat_due) Bench::fail($sformatf("review: the snoops were placed only in cycle %0d, the beat is due in %0d", cycle, beat_due));

    // Answers of entries 40 to 45 reach the picker just before the beat
    for (int k = 0; k < 6; k++) begin
      ahead.push_back(fillers[24 + k]);
      Bench::release_txn_after(fillers[24 + k], int'(beat_due - cycle) - 6 + k);
    end

    // Let host_tx_rsp take one message every ten cycles
    while (!line_snoops[2].done && cycle < beat_due + 600) begin
      force_not_ready[OC_HOST_RSP] = cycle + 20 >= beat_due && cycle % 10 != 0;
      wait_cycles(1);
    end
    force_not_ready[OC_HOST_RSP] = 1'b0;
    foreach (line_snoops[index]) wait_done(line_snoops[index], 400, "review");

    // The line's answers waited behind others and left in arrival order
    passed = 0;
    foreach (ahead[index]) passed += int'(ahead[index].c_host_rsp > copy_back.access[0].c_data && ahead[index].c_host_rsp < line_snoops[0].c_host_rsp);
    if (passed < 2) Bench::fail($sformatf("review: only %0d other answers left between the beat and the line's first answer", passed));
    foreach (line_snoops[index]) begin
      if (line_snoops[index].forwarded) Bench::fail($sformatf("review: %s went to the fabric", line_snoops[index].name));
      if (index > 0 && line_snoops[index].c_host_rsp <= line_snoops[index - 1].c_host_rsp) begin
        Bench::fail($sformatf("review: %s left host_tx_rsp before the older %s", line_snoops[index].name, line_snoops[index - 1].name));
      end
    end
    Bench::note($sformatf("review: the line's answers left in cycles %0d, %0d and %0d, the beat came in cycle %0d", line_snoops[0].c_host_rsp,
                          line_snoops[1].c_host_rsp, line_snoops[2].c_host_rsp, copy_back.access[0].c_data));

    foreach (fillers[index]) if (!fillers[index].done) Bench::release_txn(fillers[index]);
    Bench::release_pulls(line);
    wait_idle(2000, "review");
  endtask

  task automatic review_banks();
    reg_write_ok(REG_RESERVE, RESERVE_RESET);
    review_bank_window();
    review_bank_shared(1'b0);
    review_bank_shared(1'b1);
    review_bank_answers();
  endtask

  task automatic test_review();
    bring_up(30.0);
    set_quick_partners();

    // +review_banks runs only the cases of the tracker banks
    if ($test$plusargs("review_banks")) begin
      learn_with_snoops(SNOOP_REGION + 40'h2000);
      review_banks();
      finish_test();
    end
    if ($test$plusargs("review_copy_back_turn")) begin
      review_copy_back_turn();
      finish_test();
    end
    // +review_drain_snoops runs only the copy-back drains beside snoops
    if ($test$plusargs("review_drain_snoops")) begin
      review_drain_beside_snoop();
      review_drain_second_snoop();
      finish_test();
    end
    review_shared_lowest();
    review_record_ports();
    review_tail();
    review_combining();
    review_pair_ids();
    review_snoop_after_go();
    review_returned_ids();
    review_same_edge();
    review_equal_tags();
    review_copy_back();
    review_copy_back_rules();
    review_checks_under_load();

    // Three layouts of RESERVE put one snoop in every entry from 2 up: HSNP
    // entries 2 to 33, then 34 to 65 behind 32 HREQ entries, then the shared
    // entries above 31 FREQ pairs and 4 HREQ entries. The lines that the
    // snoops meet sit in the FREQ pair and the shared entries.
    learn_with_snoops(SNOOP_REGION + 40'h2000);
    copy_back_round(32'h0020_0100, 32, COPY_BACK_REGION + 40'h1000, "2 to 33");
    copy_back_round(32'h0020_0120, 32, COPY_BACK_REGION + 40'h1100, "34 to 65");
    copy_back_round(32'h0000_1F04, Bench::entries() - 66, COPY_BACK_REGION + 40'h1200, "66 and up");
    held_snoop_round(32'h0020_0100, 32, HOST_REGION + 40'h1800, "2 to 33");
    held_snoop_round(32'h0020_0120, 32, HOST_REGION + 40'h1900, "34 to 65");
    held_snoop_round(32'h0000_1F04, Bench::entries() - 66, HOST_REGION + 40'h1A00, "66 and up");
    fabric_snoop_round(32'h0020_0100, 32, COPY_BACK_REGION + 40'h1400, "2 to 33");
    fabric_snoop_round(32'h0020_0120, 32, COPY_BACK_REGION + 40'h1500, "34 to 65");
    fabric_snoop_round(32'h0000_1F04, Bench::entries() - 66, COPY_BACK_REGION + 40'h1600, "66 and up");
    review_banks();
    review_reset_late();
    review_pair_reservation();
    review_link_enable();
    review_copy_back_turn();
    review_drain_beside_snoop();
    review_drain_second_snoop();
    finish_test();
  endtask

  // A copy-back waits in its chain behind a fabric write whose GO_WritePull
  // the host holds. The pull goes in cycle pull_due, which gives the
  // copy-back its turn, and a snoop of the line arrives spacing cycles from
  // it (none without a snoop). The RN gives its dirty line to a snoop that
  // reaches it first and then copies back with resp I.
  task automatic copy_back_turn_case(int spacing, bit with_snoop, logic [39:0] line, output int dbid_after);
    Txn older;
    Txn copy_back;
    Txn snoop;
    logic [511:0] dirty = random_line();
    longint pull_due;
    int lead;
    host_hold_pull[line] = 1'b1;
    older = Bench::new_fabric_write(0, line, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    wait_for(older, SEEN_ISSUED, 400);
    copy_back = snooped_copy_back(1, line, dirty);
    while (!copy_back.accepted) wait_cycles(1);
    wait_cycles(12);

    // release the older write's pull only, the copy-back's stays held
    lead = spacing < 0 ? 4 - spacing : 4;
    pull_due = cycle + longint'(lead);
    Bench::release_pulls_at(line, pull_due);
    host_hold_pull[line] = 1'b1;
    if (with_snoop) begin
      snoop = Bench::new_snoop(line, SNP_INV, pull_due + longint'(spacing));
      snoop.snoop_answer = 2;
      snoop.snoop_data = dirty;
    end
    wait_for(copy_back, SEEN_DBID_OUT, 600);
    dbid_after = int'(copy_back.c_dbid_out - older.access[0].c_pull);
    if (with_snoop) begin
      wait_done(snoop, 600, "review");
      Bench::note($sformatf("review: snoop %0d cycles from the older write's pull, DBIDResp %0d cycles after it, snoop %s",
                            snoop.c_req - older.access[0].c_pull, dbid_after, snoop.forwarded ? $sformatf("sent to the fabric %0d cycles after it", snoop.c_forward - older.access[0].c_pull)
                                                        : "answered from the line buffer"));
    end
    wait_for(copy_back, SEEN_ISSUED, 600);
    Bench::release_pulls(line);
    wait_idle(1000, "review");
  endtask

  // +review_copy_back_turn runs only this sweep
  task automatic review_copy_back_turn();
    int dbid_after;
    int ignored;
    Bench::note("review: copy-back that gets its turn behind a fabric write's pull, with a snoop of its line at 40 spacings");
    copy_back_turn_case(0, 1'b0, COPY_BACK_REGION + 40'h1800, dbid_after);
    Bench::note($sformatf("review: without a snoop the copy-back's DBIDResp leaves %0d cycles after the older write's pull", dbid_after));
    for (int spacing = dbid_after - 30; spacing < dbid_after + 10; spacing++) begin
      copy_back_turn_case(spacing, 1'b1, COPY_BACK_REGION + 40'h1801 + {8'h0, 32'(spacing - dbid_after + 30)}, ignored);
    end
  endtask

  // A snoop stays at the fabric while a copy-back of another line drains
  // behind a write and a snoop of that line. A copy-back of the snooped line
  // comes next, and its DBIDResp must wait for the answer.
  task automatic review_drain_beside_snoop();
    logic [39:0] line = COPY_BACK_REGION + 40'h1A00;
    logic [39:0] other = COPY_BACK_REGION + 40'h1A02;
    logic [511:0] dirty = random_line();
    Txn snoop;
    Txn older;
    Txn other_copy_back;
    Txn other_snoop;
    Txn copy_back;

    Bench::note("review: copy-back DBIDResp held for a snoop at the fabric while a copy-back of another line drains");
    snoop = dirty_snoop(line, SNP_INV, dirty);
    snoop.hold_answers = 1'b1;
    wait_forwarded(snoop, 400);
    if (!snoop.forwarded) Bench::fail($sformatf("review: %s, with no copy-back of its line, did not go to the fabric", snoop.name));

    // drain a copy-back of the other line past a snoop of it
    host_hold_pull[other] = 1'b1;
    older = Bench::new_fabric_write(0, other, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    wait_for(older, SEEN_ISSUED, 400);
    other_copy_back = Bench::new_fabric_write(1, other, WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    while (!other_copy_back.accepted) wait_cycles(1);
    wait_cycles(4);
    other_snoop = Bench::new_snoop(other, SNP_INV, cycle);
    other_snoop.snoop_answer = 0;
    wait_done(other_snoop, 400, "review");
    Bench::release_pulls_at(other, cycle + 2);
    host_hold_pull[other] = 1'b1;
    wait_for(other_copy_back, SEEN_DBID_OUT, 400);
    wait_cycles(10);

    // copy back the snooped line
    copy_back = snooped_copy_back(2, line, dirty);
    while (!copy_back.accepted) wait_cycles(1);
    wait_cycles(40);
    Bench::release_txn(snoop);
    wait_done(snoop, 400, "review");
    wait_for(copy_back, SEEN_DBID_OUT, 400);
    Bench::release_pulls(other);
    wait_idle(1000, "review");
  endtask

  // A copy-back waits behind a WriteNoSnpFull of its line whose pull the
  // host holds, and a first snoop of the line goes to the fabric and is
  // answered. The pull goes in cycle pull_due, and a second snoop arrives
  // spacing cycles later. The RN keeps its answer for 30 cycles.
  task automatic drain_second_snoop_case(int spacing, logic [39:0] line);
    Txn older;
    Txn copy_back;
    Txn first;
    Txn second;
    logic [511:0] dirty = random_line();
    longint pull_due;
    string answered;
    host_hold_pull[line] = 1'b1;
    older = Bench::new_fabric_write(0, line, WRITE_NO_SNP_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    wait_for(older, SEEN_ISSUED, 400);
    copy_back = snooped_copy_back(1, line, dirty);
    while (!copy_back.accepted) wait_cycles(1);
    wait_cycles(4);
    first = Bench::new_snoop(line, SNP_INV, cycle);
    first.snoop_answer = 0;
    wait_done(first, 400, "review");
    if (!first.forwarded) Bench::fail($sformatf("review: %s, beside a copy-back without its DBIDResp, did not go to the fabric", first.name));

    // release the older write's pull only
    pull_due = cycle + 4;
    Bench::release_pulls_at(line, pull_due);
    host_hold_pull[line] = 1'b1;
    second = Bench::new_snoop(line, SNP_INV, pull_due + longint'(spacing));
    second.snoop_answer = 2;
    second.snoop_data = dirty;
    second.hold_answers = 1'b1;
    wait_forwarded(second, 400);
    if (second.forwarded) Bench::release_txn_after(second, 30);
    wait_done(second, 400, "review");
    wait_for(copy_back, SEEN_DBID_OUT, 400);
    answered = second.forwarded ? "the fabric" : "the line buffer";
    Bench::note($sformatf("review: second snoop %0d cycles after the older write's pull, DBIDResp %0d cycles from the snoop, answered by %s",
                          second.c_req - older.access[0].c_pull, copy_back.c_dbid_out - second.c_req, answered));
    wait_for(copy_back, SEEN_ISSUED, 400);
    Bench::release_pulls(line);
    wait_idle(1000, "review");
  endtask

  task automatic review_drain_second_snoop();
    Bench::note("review: a second snoop of a copy-back's line 1 to 24 cycles after the pull that starts its drain");
    for (int spacing = 1; spacing <= 24; spacing++) drain_second_snoop_case(spacing, COPY_BACK_REGION + 40'h1A10 + 40'(spacing));
  endtask

  // Answers of one buffered line behind other snoop answers
  localparam int ORDER_LAYOUTS = 4;
  localparam int ORDER_BUSY = 12;
  localparam int ORDER_EARLIEST_STALL = -12;
  localparam int ORDER_FIRST_OFFSET = -2;
  localparam int ORDER_LAST_OFFSET = 12;
  localparam int ORDER_LONGEST_STALL = 20;
  localparam int ORDER_BEAT_DELAY = 140;
  localparam int ORDER_BEAT_LEAD = 16;
  localparam int ORDER_ANSWER_LEAD = -6;
  string order_layout_name[ORDER_LAYOUTS] = '{"line snoops in the lowest entries", "a snoop of another line between them",
                                              "the second in a lower entry than the first",
                                              "the second in a lower entry, answers of other lines in a burst"};

  int order_cases = 0;
  longint order_worst_spread = 0;

  // Send one snoop and wait until it has crossed host_rx_snp, and a snoop of
  // the buffered line until it has met the copy-back. Snoops allocate in
  // arrival order, so one to the fabric need not wait for its forward.
  task automatic order_snoop(input logic [39:0] line, input logic [4:0] opcode, input bit forward, output Txn t);
    t = Bench::new_snoop(line, opcode, cycle);
    if (forward) begin
      t.snoop_answer = 0;
      t.hold_answers = 1'b1;
    end
    while (!t.accepted) wait_cycles(1);
    if (!forward) wait_cycles(6);
  endtask

  // Wait until a forwarded snoop has reached the fabric
  task automatic order_forwarded(Txn t);
    wait_forwarded(t, 400);
    if (!t.forwarded) Bench::fail($sformatf("snoop_order: %s did not reach the fabric", t.name));
  endtask

  // Move the waiting beat of a write to another cycle
  function automatic bit move_beat(Txn t, longint due);
    MessageQueue pending = inbound_queue[CH_CHI_DAT];
    bit moved = 1'b0;
    foreach (pending.items[index]) begin
      if (pending.items[index].serial == t.serial && pending.items[index].kind == MSG_WRITE_DATA) begin
        pending.items[index].due = due;
        moved = 1'b1;
      end
    end
    return moved;
  endfunction

  // Check the entry that a forwarded snoop took
  task automatic order_entry(Txn t, int expected, string role);
    if (!t.forwarded) return;
    if (int'(t.snoop_txnid[6:0]) != expected) begin
      Bench::fail($sformatf("snoop_order: %s (%s) took entry %0d, the layout needs %0d", t.name, role, t.snoop_txnid[6:0], expected));
    end
  endtask

  // Snoops of a buffered line beside snoops of other lines, whose fabric
  // answers reach the answer picker just before the copy-back beat. A stall
  // of host_tx_rsp then fills its queue and leaves the last of them held in
  // the picker, and in the last layout a burst of answers keeps the picker
  // busy without any stall. Snoops allocate the lowest free HSNP entry, and
  // only the forwarded ones show their entry at the ports.
  task automatic snoop_order_case(int layout, int offset, int stall, logic [39:0] base);
    logic [39:0] line = base;
    int first = 2 * int'(RESERVE_RESET[12:8]) + int'(RESERVE_RESET[5:0]);
    longint beat_due;
    longint stall_start;
    longint stall_end;
    Txn copy_back;
    Txn placeholder;
    Txn line_first;
    Txn line_second;
    Txn line_third;
    Txn filler[2];
    Txn busy;
    Txn last_other;
    Txn held_other;
    Txn others[$];
    Txn line_snoops[$];
    string left_cycles;

    // Open the copy-back and hold its pull
    host_hold_pull[line] = 1'b1;
    copy_back = Bench::new_fabric_write(order_cases % RN_COUNT, line, WRITE_BACK_FULL, 1'b0, '1, random_line(), '0, '0, cycle);
    copy_back.data_delay = ORDER_BEAT_DELAY;
    wait_for(copy_back, SEEN_DBID_OUT, 400);
    wait_cycles(8);

    // Place the snoops
    case (layout)
      0: begin
        order_snoop(line, SNP_DATA, 1'b0, line_first);
        order_snoop(line, SNP_INV, 1'b0, line_second);
        order_snoop(line + 40'h2, SNP_INV, 1'b1, filler[0]);
        order_snoop(line + 40'h4, SNP_INV, 1'b1, filler[1]);
        order_snoop(line + 40'h6, SNP_INV, 1'b1, last_other);
      end
      1: begin
        order_snoop(line, SNP_DATA, 1'b0, line_first);
        order_snoop(line + 40'h6, SNP_INV, 1'b1, last_other);
        order_snoop(line, SNP_INV, 1'b0, line_second);
        order_snoop(line + 40'h2, SNP_INV, 1'b1, filler[0]);
        order_snoop(line + 40'h4, SNP_INV, 1'b1, filler[1]);
      end
      2, 3: begin
        // Free the placeholder's entry after the first snoop of the line
        // has allocated, so that the second snoop takes the lower entry
        order_snoop(line + 40'hA, SNP_INV, 1'b1, placeholder);
        order_forwarded(placeholder);
        order_entry(placeholder, first, "placeholder");
        order_snoop(line, SNP_DATA, 1'b0, line_first);
        Bench::release_txn_after(placeholder, 1);
        wait_done(placeholder, 400, "snoop_order");
        wait_cycles(4);
        order_snoop(line, SNP_INV, 1'b0, line_second);
        order_snoop(line + 40'h2, SNP_INV, 1'b1, filler[0]);
        order_snoop(line + 40'h4, SNP_INV, 1'b1, filler[1]);
        order_snoop(line + 40'h6, SNP_INV, 1'b1, last_other);
      end
    endcase
    order_snoop(line + 40'h8, SNP_INV, 1'b1, held_other);
    others = '{filler[0], filler[1], last_other, held_other};
    foreach (others[index]) order_forwarded(others[index]);
    if (layout == 1) order_entry(last_other, first + 1, "snoop between the line's snoops");
    else order_entry(filler[0], first + 2, "first filler");

    // Add a burst of fabric answers, half of them with data, which come in
    // on chi_rx_rsp and chi_rx_dat together
    if (layout == 3) begin
      for (int k = 0; k < ORDER_BUSY; k++) begin
        busy = Bench::new_snoop(line + 40'(16 + 2 * k), SNP_DATA, cycle);
        busy.snoop_answer = k[0] ? 2 : 0;
        busy.snoop_data = random_line();
        busy.hold_answers = 1'b1;
        others.push_back(busy);
      end
      foreach (others[index]) begin
        wait_forwarded(others[index], 400);
        if (!others[index].forwarded) Bench::fail($sformatf("snoop_order: %s did not reach the fabric", others[index].name));
      end
    end
    order_snoop(line, SNP_CUR, 1'b0, line_third);
    order_entry(held_other, first + 5, "held answer");
    line_snoops = '{line_first, line_second, line_third};

    // Pull the beat in once the snoops are placed. The bridge is quiet from
    // then until the answers are released, so a longer wait only adds cycles.
    if (!move_beat(copy_back, cycle + longint'(ORDER_BEAT_LEAD))) begin
      Bench::fail($sformatf("snoop_order: the copy-back's beat was sent before the snoops were placed in cycle %0d", cycle));
    end
    beat_due = cycle + longint'(ORDER_BEAT_LEAD);

    // Release the fabric answers, the burst two to a cycle
    stall_start = beat_due + longint'(offset);
    stall_end = stall_start + longint'(stall);
    if (cycle + 2 > beat_due + longint'(ORDER_EARLIEST_STALL) || cycle + 2 > stall_start) begin
      Bench::fail($sformatf("snoop_order: the snoops were placed only in cycle %0d, too late for the beat due in cycle %0d", cycle, beat_due));
    end
    foreach (others[index]) begin
      int step = (layout == 3 && index >= 4) ? 4 + (index - 4) / 2 : index;
      Bench::release_txn_after(others[index], int'(beat_due - cycle) + ORDER_ANSWER_LEAD + step);
    end

    // Stall host_tx_rsp around the beat. Check that host_tx_rsp is idle
    // before ORDER_FIRST_OFFSET, where ready changes nothing in the bridge,
    // because the sweep takes an earlier stall as a later, shorter one.
    while (cycle < stall_end || cycle <= beat_due + longint'(ORDER_FIRST_OFFSET)) begin
      if (host_tx_rsp_valid && cycle >= beat_due + longint'(ORDER_EARLIEST_STALL) && cycle <= beat_due + longint'(ORDER_FIRST_OFFSET)) begin
        Bench::fail($sformatf("snoop_order: host_tx_rsp offered a message in cycle %0d, %0d cycles before the beat, where the sweep takes it as idle",
                              cycle, beat_due - cycle));
      end
      if (trace && stall > 0 && cycle == stall_start) Bench::note($sformatf("snoop_order: host_tx_rsp not ready for %0d cycles", stall));
      force_not_ready[OC_HOST_RSP] = cycle >= stall_start && cycle < stall_end;
      wait_cycles(1);
    end
    force_not_ready[OC_HOST_RSP] = 1'b0;
    foreach (others[index]) wait_done(others[index], 400, "snoop_order");
    foreach (line_snoops[index]) wait_done(line_snoops[index], 400, "snoop_order");

    // Check that the case was built as planned
    foreach (line_snoops[index]) begin
      if (line_snoops[index].forwarded) Bench::fail($sformatf("snoop_order: %s went to the fabric", line_snoops[index].name));
      if (index > 0 && line_snoops[index].c_req <= line_snoops[index - 1].c_req) begin
        Bench::fail($sformatf("snoop_order: %s arrived out of its place", line_snoops[index].name));
      end
    end

    // Log when the answers left
    if (line_third.c_host_rsp - line_first.c_host_rsp > order_worst_spread) order_worst_spread = line_third.c_host_rsp - line_first.c_host_rsp;
    if (trace) begin
      left_cycles = "";
      foreach (others[index]) left_cycles = {left_cycles, $sformatf(" %0d", others[index].c_host_rsp)};
      left_cycles = {left_cycles, ", line answers"};
      foreach (line_snoops[index]) left_cycles = {left_cycles, $sformatf(" %0d", line_snoops[index].c_host_rsp)};
      Bench::note($sformatf("snoop_order: beat due in cycle %0d, other answers left in cycles%s", beat_due, left_cycles));
    end

    Bench::release_pulls(line);
    wait_idle(1000, "snoop_order");
    order_cases++;
  endtask

  // Sweep the snoop order cases over layouts, stall starts and lengths
  task automatic snoop_order_sweep(int layout_low, int layout_high, int offset_low, int offset_high,
                                   int stall_low, int stall_high, inout logic [39:0] base);
    for (int layout = layout_low; layout <= layout_high; layout++) begin
      for (int offset = offset_low; offset <= offset_high; offset++) begin
        // Run the case without a stall once, at the first offset
        int first_stall = (stall_low == 0 && offset > offset_low && stall_high > 0) ? 1 : stall_low;
        Bench::note($sformatf("snoop_order: %s, stall from %0d cycles after the beat is due, %0d to %0d cycles long",
                              order_layout_name[layout], offset, first_stall, stall_high));
        for (int stall = first_stall; stall <= stall_high; stall++) begin
          snoop_order_case(layout, offset, stall, base);
          base += 40'h40;
        end
      end
    end
    Bench::note($sformatf("snoop_order: %0d cases, line answers left in arrival order, at most %0d cycles from first to last",
                          order_cases, order_worst_spread));
  endtask

  task automatic test_snoop_order();
    int layout_low = 0;
    int layout_high = ORDER_LAYOUTS - 1;
    int offset_low = ORDER_FIRST_OFFSET;
    int offset_high = ORDER_LAST_OFFSET;
    int stall_low = 0;
    int stall_high = ORDER_LONGEST_STALL;
    int chosen;
    logic [39:0] base = COPY_BACK_REGION + 40'h4000;

    // Narrow the sweep to single values on request
    if ($value$plusargs("order_layout=%d", chosen)) begin
      layout_low = chosen;
      layout_high = chosen;
    end
    if ($value$plusargs("order_offset=%d", chosen)) begin
      offset_low = chosen;
      offset_high = chosen;
    end
    if ($value$plusargs("order_stall=%d", chosen)) begin
      stall_low = chosen;
      stall_high = chosen;
    end
    cycle_limit = 1000000;

    bring_up(30.0);
    set_quick_partners();
    snoop_order_sweep(layout_low, layout_high, offset_low, offset_high, stall_low, stall_high, base);
    finish_test();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "ledger": test_ledger();
      "stale": test_stale();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "backpressure": test_backpressure();
      "full": test_full();
      "pairs": test_pairs();
      "tables": test_tables();
      "review": test_review();
      "snoop_order": test_snoop_order();
      default: Bench::fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(2);
    Bench::fail("the test ended without a verdict");
    wait_cycles(2);
  endtask

  initial begin
    device_model = new("device memory", DEVICE_MEMORY);
    host_model = new("host memory", HOST_MEMORY);
    reserve_history = new(RESERVE_RESET);
    node_history = new(NODE_ID_RESET);
    crd_host_history = new(CRD_HOST_RESET);
    crd_chi_history = new(CRD_CHI_RESET);
    link_control_history = new(32'h0);
    for (int index = 0; index < 32; index++) begin
      map_fabric_history[index] = new({24'h0, map_to_fabric_reset(index)});
      map_host_history[index] = new({24'h0, map_to_host_reset(index)});
    end
    for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
      live_owner[entry] = 0;
      last_generation[entry] = -1;
    end
    for (int rn = 0; rn < RN_COUNT; rn++) next_rn_txnid[rn] = 12'(rn * 64);
    for (int channel = 0; channel < IN_CHANNELS; channel++) begin
      inbound_busy[channel] = 1'b0;
      inbound_queue[channel] = new;
    end
    for (int vc = 0; vc < OUT_VCS; vc++) return_due[vc] = new;
    for (int kind = 0; kind < 5; kind++) begin
      gen_rate[kind] = 0;
      gen_accumulator[kind] = 0;
      gen_stream[kind] = 0;
      gen_live[kind] = 0;
    end
    for (int side = 0; side < 2; side++) begin
      side_open[side] = 1'b0;
      ack_out[side] = 1'b0;
      previous_req[side] = 1'b0;
      hold_ack[side] = 1'b0;
      activations[side] = 0;
    end
    for (int channel = 0; channel < OUT_CHANNELS; channel++) begin
      out_ready[channel] = 1'b0;
      force_not_ready[channel] = 1'b0;
    end
    for (int vc = 0; vc < OUT_VCS; vc++) begin
      out_pulse[vc] = 1'b0;
      bridge_credits[vc] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    Bench::note($sformatf("test %s, core_clk %0.3f ns, cfg_clk 4.0 ns", test_name, core_period_ns));
    run_test();
  end

endmodule
