// Pending-transaction tracker

module ptb_tracker #(
    parameter int TRACKER_ENTRIES = 128
) (
    input  logic         clk,
    input  logic         rst_n,

    // configuration
    input  logic [5:0]   reserve_hreq,
    input  logic [4:0]   reserve_freq_pairs,
    input  logic [5:0]   reserve_hsnp,

    // host lookup port, stage I1
    input  logic         host_req_pending,
    input  logic         host_snp_pending,
    output logic         host_hreq_available,
    output logic         host_hsnp_available,
    output logic         host_write_space,
    input  logic         host_request_valid,
    input  logic         host_request_snoop,
    input  logic         host_request_write,
    input  logic [6:0]   host_request_opcode,
    input  logic [39:0]  host_request_address,
    input  logic [15:0]  host_request_origin,
    input  logic [11:0]  host_request_tag,
    output logic         rwd_credit,

    // fabric lookup port, stage I1
    output logic         fabric_single_available,
    output logic         fabric_pair_available,
    input  logic         fabric_request_valid,
    input  logic         fabric_request_write,
    input  logic         fabric_request_copyback,
    input  logic         fabric_request_masked,
    input  logic         fabric_request_pair,
    input  logic         fabric_request_ack,
    input  logic [4:0]   fabric_request_opcode,
    input  logic [39:0]  fabric_request_address,
    input  logic [11:0]  fabric_request_txnid,
    input  logic [10:0]  fabric_request_srcid,
    input  logic [11:0]  fabric_request_tag,

    // response port registers
    input  logic         host_response_valid,
    input  logic [30:0]  host_response_hdr,
    input  logic [127:0] host_response_select,
    input  logic         chi_response_valid,
    input  logic [44:0]  chi_response_hdr,
    input  logic [127:0] chi_response_select,
    input  logic [15:0]  chi_group_compack,
    input  logic [15:0]  chi_group_comp,
    input  logic [15:0]  chi_group_dbid,
    input  logic [15:0]  chi_group_compdbid,
    input  logic [15:0]  chi_group_snpresp,
    input  logic [79:0]  chi_group_gen,

    // line buffer write port, stage R1
    input  logic         beat_valid,
    input  logic         beat_from_host,
    input  logic         beat_host_vc,
    input  logic [11:0]  beat_host_id,
    input  logic [22:0]  beat_chi_hdr,
    output logic         beat_write,
    output logic [6:0]   beat_line,
    output logic         beat_merge,

    // read data sent in the cycle it is written
    output logic         fast_data_valid,
    output logic         fast_data_chi,
    output logic [6:0]   fast_data_record,
    output logic [6:0]   fast_data_line,
    output logic [4:0]   fast_data_gen,
    output logic [1:0]   fast_data_go_state,
    output logic         fast_data_upper,
    input  logic         fast_data_commit,
    input  logic         retry_data_commit,

    // first issue of a new request, stage A
    output logic         host_fast_valid,
    output logic         host_fast_snoop,
    output logic [6:0]   host_fast_index,
    output logic [4:0]   host_fast_gen,
    output logic [6:0]   host_fast_opcode,
    output logic [39:0]  host_fast_address,
    input  logic         host_fast_commit,
    output logic         fabric_fast_valid,
    output logic         fabric_fast_write,
    output logic [6:0]   fabric_fast_index,
    output logic [4:0]   fabric_fast_gen,
    output logic         fabric_fast_pair,
    output logic [4:0]   fabric_fast_gen_upper,
    output logic [4:0]   fabric_fast_opcode,
    output logic [39:0]  fabric_fast_address,
    output logic [11:0]  fabric_fast_txnid,
    output logic [10:0]  fabric_fast_srcid,
    input  logic         fabric_fast_commit,

    // upper line of a 128-byte read, one cycle behind the lower line
    input  logic         follow_commit,
    input  logic         follow_defer,
    input  logic [6:0]   follow_index,

    // channels that can take a message
    input  logic         open_chi_req,
    input  logic         open_chi_snp,
    input  logic         open_host_req,
    input  logic         open_chi_rsp,
    input  logic         open_host_rsp_snoop,
    input  logic         open_host_rsp_cmp,
    input  logic         open_host_dat_memdata,
    input  logic         open_host_dat_vc1,
    input  logic         open_chi_dat,

    // messages waiting whether or not their channel is open, [0] one or
    // more and [1] two or more
    output logic [1:0]   reissue_snoop_waiting,
    output logic [1:0]   reissue_request_waiting,
    output logic [1:0]   host_issue_waiting,
    output logic [1:0]   requester_waiting,
    output logic [1:0]   host_data_waiting,
    output logic [1:0]   chi_data_waiting,

    // re-issue toward the fabric
    output logic         reissue_valid,
    output logic         reissue_snoop,
    output logic [6:0]   reissue_index,
    output logic [4:0]   reissue_gen,
    input  logic         reissue_commit,

    // issue toward the host
    output logic         host_issue_valid,
    output logic         host_issue_held,
    output logic [6:0]   host_issue_index,
    output logic [4:0]   host_issue_gen,
    output logic [4:0]   host_issue_opcode,
    output logic         host_issue_upper,
    input  logic         host_issue_commit,

    // DBIDResp and Comp to a requester
    output logic         requester_valid,
    output logic         requester_held,
    output logic         requester_comp,
    output logic [6:0]   requester_index,
    output logic [4:0]   requester_gen,
    input  logic         requester_commit,

    // responses to the host
    output logic         host_answer_valid,
    output logic         host_answer_cmp,
    output logic [6:0]   host_answer_index,
    output logic [13:0]  host_answer_field,
    input  logic         host_answer_commit,

    // data out of the line buffer
    output logic         data_valid,
    output logic [2:0]   data_kind,
    output logic         data_memdata_held,
    output logic         host_data_claim,
    output logic         chi_data_claim,
    output logic [6:0]   data_index,
    output logic [6:0]   data_line,
    output logic [22:0]  data_field,
    output logic [22:0]  data_origin,
    output logic [4:0]   data_gen,
    output logic [1:0]   data_go_state,
    output logic         data_bogus,
    output logic         data_upper,
    input  logic         data_commit,

    // messages that have left their port
    input  logic         left_host_dat_valid,
    input  logic [6:0]   left_host_dat_index,
    input  logic         left_chi_dat_valid,
    input  logic [6:0]   left_chi_dat_index,
    input  logic         left_host_rsp_valid,
    input  logic [6:0]   left_host_rsp_index,
    input  logic         left_chi_rsp_valid,
    input  logic [6:0]   left_chi_rsp_index,

    // copy-back check reads
    output logic         check_host_read,
    output logic [6:0]   check_host_index,
    input  logic         check_host_grant,
    output logic         check_fabric_read,
    output logic [6:0]   check_fabric_index,
    input  logic         check_fabric_grant,

    // record macros
    input  logic         host_record_read,
    input  logic [6:0]   host_record_index,
    output logic [62:0]  host_record_data,
    input  logic         fabric_record_read,
    input  logic [6:0]   fabric_record_index,
    output logic [62:0]  fabric_record_data,

    // status
    output logic [3:0]   stale_events,
    output logic [2:0]   error_events,
    output logic [7:0]   occupancy
);

    import ptb_pkg::*;

    localparam int ENTRIES      = 128;
    localparam int BANKS        = 4;
    localparam int BANK_ENTRIES = 2 * ((TRACKER_ENTRIES + 7) / 8);

    // Entry state, flattened per index
    logic [127:0] entry_valid;
    logic [127:0] entry_tail;
    logic [127:0] entry_upper;
    logic [127:0] entry_data_in;
    logic [127:0] entry_out_sent;
    logic [127:0] entry_left;
    logic [127:0] data_left_event;
    logic [127:0] rsp_left_event;
    logic [127:0] entry_lock_busy;
    logic [127:0] entry_lock_full;
    logic [127:0] entry_no_ack_last;
    logic [127:0] entry_go_in;
    logic [127:0] entry_go_hold;
    logic [127:0] entry_copyback_open;
    logic [127:0] entry_alone;
    logic [127:0] host_hit;
    logic [127:0] host_line_hit;
    logic [127:0] fabric_hit;
    logic [127:0] fabric_snoop_hit;
    logic [127:0] snoop_old;
    logic [127:0] want_snoop_drain;
    logic [127:0] copyback_waiting;
    logic [4:0]   entry_gen      [ENTRIES];
    logic [4:0]   entry_id_gen   [ENTRIES];
    logic [22:0]  entry_field    [ENTRIES];
    logic [7:0]   entry_origin_high [ENTRIES];
    logic [6:0]   entry_link     [ENTRIES];
    logic [2:0]   entry_data_kind [ENTRIES];

    logic [127:0] expect_go;
    logic [127:0] expect_gowp;
    logic [127:0] expect_compack;
    logic [127:0] expect_comp;
    logic [127:0] expect_dbid;
    logic [127:0] expect_answer;
    logic [127:0] expect_rwd;
    logic [127:0] expect_h2d;
    logic [127:0] expect_compdata;
    logic [127:0] expect_write_line;
    logic [127:0] expect_merge_beat;

    logic [127:0] want_reissue_snoop;
    logic [127:0] want_reissue_request;
    logic [127:0] want_fabric_issue;
    logic [127:0] want_dbid;
    logic [127:0] want_comp;
    logic [127:0] want_snoop_response;
    logic [127:0] want_cmp;
    logic [127:0] want_memdata;
    logic [127:0] want_write_data;
    logic [127:0] want_snoop_data;
    logic [127:0] want_compdata;
    logic [127:0] want_ncb;
    logic [127:0] want_check;

    // Events into the entries
    logic [127:0] alloc_host;
    logic [127:0] alloc_fabric;
    logic [127:0] decide_host;
    logic [127:0] decide_fabric;
    logic [127:0] tail_clear;
    logic [127:0] lock_add;
    logic [127:0] fast_commit;
    logic [127:0] fast_defer;
    logic [127:0] follow_event;
    logic [127:0] go_event;
    logic [127:0] gowp_event;
    logic [127:0] compack_event;
    logic [127:0] read_done_event;
    logic [127:0] comp_event;
    logic [127:0] dbid_event;
    logic [127:0] answer_event;
    logic [127:0] data_event;
    logic [127:0] merge_dbid_event;
    logic [127:0] window_release;
    logic [127:0] issue_commit;
    logic [127:0] dbid_commit;
    logic [127:0] comp_commit;
    logic [127:0] host_response_commit;
    logic [127:0] data_commit_vector;
    logic [127:0] lock_remove_check;
    logic [127:0] lock_remove_data;
    logic [127:0] check_forward;
    logic [127:0] check_alone;
    logic [127:0] bogus_set;
    logic [127:0] check_quiet;
    logic [127:0] snoop_block;
    logic [127:0] snoop_mark;

    // Expand an event on the lower entry of a pair to the upper entry
    function automatic logic [127:0] with_upper(logic [127:0] lower_event, logic [127:0] upper_flags);
        logic [127:0] expanded;
        expanded = lower_event;
        for (int i = 1; i < 128; i += 2) begin
            expanded[i] = expanded[i] | (lower_event[i-1] & upper_flags[i]);
        end
        return expanded;
    endfunction

    // Decode an index in each bank from the bank's own copy
    function automatic logic [127:0] banked_one_hot(logic [7*BANKS-1:0] copies);
        logic [127:0] decoded;
        logic [127:0] strobes;
        strobes = '0;
        for (int b = 0; b < BANKS; b++) begin
            decoded = index_one_hot(copies[7*b +: 7]);
            for (int i = b * BANK_ENTRIES; i < (b + 1) * BANK_ENTRIES && i < 128; i++) begin
                strobes[i] = decoded[i];
            end
        end
        return strobes;
    endfunction

    // Move a hit on the upper entry of a pair to the lower entry
    function automatic logic [127:0] to_lower(logic [127:0] hits, logic [127:0] upper_flags);
        logic [127:0] folded;
        folded = hits & ~upper_flags;
        for (int i = 0; i < 128; i += 2) begin
            folded[i] = folded[i] | (hits[i+1] & upper_flags[i+1]);
        end
        return folded;
    endfunction

    // Stage L1 request registers
    logic         s1_host_valid;
    logic         s1_host_snoop;
    logic         s1_host_write;
    logic [6:0]   s1_host_opcode;
    logic [39:0]  s1_host_address;
    logic [15:0]  s1_host_origin;
    logic [11:0]  s1_host_tag;
    logic [6:0]   s1_host_index;

    logic         s1_fabric_valid;
    logic         s1_fabric_write;
    logic         s1_fabric_copyback;
    logic         s1_fabric_masked;
    logic         s1_fabric_pair;
    logic         s1_fabric_ack;
    logic [4:0]   s1_fabric_opcode;
    logic [39:0]  s1_fabric_address;
    logic [11:0]  s1_fabric_txnid;
    logic [10:0]  s1_fabric_srcid;
    logic [11:0]  s1_fabric_tag;
    logic [6:0]   s1_fabric_index;

    // Allocation candidates, stage I1
    logic [6:0]   host_candidate_index;
    logic [6:0]   fabric_candidate_index;
    logic         hsnp_candidate_found;
    logic [4:0]   rwd_count;
    logic [4:0]   rwd_count_next;

    ptb_allocator #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_allocator (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .reserve_hreq            (reserve_hreq),
        .reserve_freq_pairs      (reserve_freq_pairs),
        .reserve_hsnp            (reserve_hsnp),
        .entry_valid             (entry_valid[TRACKER_ENTRIES-1:0]),
        .host_req_pending        (host_req_pending),
        .host_snp_pending        (host_snp_pending),
        .host_request_valid      (host_request_valid),
        .host_request_snoop      (host_request_snoop),
        .fabric_request_valid    (fabric_request_valid),
        .fabric_request_pair     (fabric_request_pair),
        .host_candidate_index    (host_candidate_index),
        .fabric_candidate_index  (fabric_candidate_index),
        .hreq_available          (host_hreq_available),
        .hsnp_available          (hsnp_candidate_found),
        .fabric_single_available (fabric_single_available),
        .fabric_pair_available   (fabric_pair_available)
    );

    // Snoops also wait for room in the copy-back check queue
    logic check_queue_room;

    assign host_hsnp_available = hsnp_candidate_found && check_queue_room;

    // Room for one more host write waiting for its RwD beat
    // The flag is registered from the next count and the write taken now, so
    // the host port's decision starts from a flop.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            host_write_space <= 1'b1;
        end else begin
            host_write_space <= ({1'b0, rwd_count_next} + {5'd0, host_request_valid && host_request_write}) < 6'd16;
        end
    end

    // Stage L1 registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_host_valid   <= 1'b0;
            s1_fabric_valid <= 1'b0;
        end else begin
            s1_host_valid   <= host_request_valid;
            s1_fabric_valid <= fabric_request_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (host_request_valid) begin
            s1_host_snoop   <= host_request_snoop;
            s1_host_write   <= host_request_write;
            s1_host_opcode  <= host_request_opcode;
            s1_host_address <= host_request_address;
            s1_host_origin  <= host_request_origin;
            s1_host_tag     <= host_request_tag;
            s1_host_index   <= host_candidate_index;
        end
    end

    always_ff @(posedge clk) begin
        if (fabric_request_valid) begin
            s1_fabric_write    <= fabric_request_write;
            s1_fabric_copyback <= fabric_request_copyback;
            s1_fabric_masked   <= fabric_request_masked;
            s1_fabric_pair     <= fabric_request_pair;
            s1_fabric_ack      <= fabric_request_ack;
            s1_fabric_opcode   <= fabric_request_opcode;
            s1_fabric_address  <= fabric_request_address;
            s1_fabric_txnid    <= fabric_request_txnid;
            s1_fabric_srcid    <= fabric_request_srcid;
            s1_fabric_tag      <= fabric_request_tag;
            s1_fabric_index    <= fabric_candidate_index;
        end
    end

    // Copies of the tags for the entries' compares, one per bank
    // Each copy is written in its own way, with or without an enable or a
    // reset, because synthesis merges registers that are written alike. The
    // copies differ only while stage L1 is empty, when no entry uses them.
    localparam int TAG_COPIES = 4;

    logic [11:0] s1_host_tag_copy   [TAG_COPIES];
    logic [11:0] s1_fabric_tag_copy [TAG_COPIES];
    logic        s1_host_line_copy  [TAG_COPIES];

    assign s1_host_tag_copy[0]   = s1_host_tag;
    assign s1_fabric_tag_copy[0] = s1_fabric_tag;
    assign s1_host_line_copy[0]  = s1_host_address[0];

    always_ff @(posedge clk) begin
        s1_host_tag_copy[1]   <= host_request_tag;
        s1_fabric_tag_copy[1] <= fabric_request_tag;
        s1_host_line_copy[1]  <= host_request_address[0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_host_tag_copy[2]  <= '0;
            s1_host_line_copy[2] <= 1'b0;
        end else if (host_request_valid) begin
            s1_host_tag_copy[2]  <= host_request_tag;
            s1_host_line_copy[2] <= host_request_address[0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_fabric_tag_copy[2] <= '0;
        end else if (fabric_request_valid) begin
            s1_fabric_tag_copy[2] <= fabric_request_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_host_tag_copy[3]   <= '0;
            s1_fabric_tag_copy[3] <= '0;
            s1_host_line_copy[3]  <= 1'b0;
        end else begin
            s1_host_tag_copy[3]   <= host_request_tag;
            s1_fabric_tag_copy[3] <= fabric_request_tag;
            s1_host_line_copy[3]  <= host_request_address[0];
        end
    end

    // Stage L1: compare, allocate, write the record

    logic         s2_host_valid;
    logic         s2_host_snoop;
    logic [6:0]   s2_host_opcode;
    logic [39:0]  s2_host_address;
    logic [6:0]   s2_host_index;
    logic [4:0]   s2_host_gen;
    logic [127:0] s2_host_hits;
    logic         s2_host_copyback;

    logic         s2_fabric_valid;
    logic         s2_fabric_write;
    logic         s2_fabric_copyback;
    logic         s2_fabric_masked;
    logic         s2_fabric_pair;
    logic [4:0]   s2_fabric_opcode;
    logic [39:0]  s2_fabric_address;
    logic [11:0]  s2_fabric_txnid;
    logic [10:0]  s2_fabric_srcid;
    logic [11:0]  s2_fabric_tag;
    logic [6:0]   s2_fabric_index;
    logic [4:0]   s2_fabric_gen;
    logic [4:0]   s2_fabric_gen_upper;
    logic [127:0] s2_fabric_hits;
    logic         s2_fabric_snoop;

    logic [1:0]   host_match_class;

    // A snoop looks for fabric requests, a host request for host requests
    assign host_match_class = s1_host_snoop ? CLASS_FREQ : CLASS_HREQ;

    // Copy the allocated indices for the banks' strobes
    logic [27:0] s1_host_index_copies;
    logic [27:0] s1_fabric_index_copies;

    ptb_index_copies #(
        .ORIGINAL_ENABLED (1'b1)
    ) u_s1_host_index_copies (
        .clk      (clk),
        .rst_n    (rst_n),
        .load     (host_request_valid),
        .next     (host_candidate_index),
        .original (s1_host_index),
        .copies   (s1_host_index_copies)
    );

    ptb_index_copies #(
        .ORIGINAL_ENABLED (1'b1)
    ) u_s1_fabric_index_copies (
        .clk      (clk),
        .rst_n    (rst_n),
        .load     (fabric_request_valid),
        .next     (fabric_candidate_index),
        .original (s1_fabric_index),
        .copies   (s1_fabric_index_copies)
    );

    always_comb begin
        alloc_host   = '0;
        alloc_fabric = '0;
        if (s1_host_valid) begin
            alloc_host = banked_one_hot(s1_host_index_copies);
        end
        if (s1_fabric_valid) begin
            alloc_fabric = banked_one_hot(s1_fabric_index_copies);
        end
        if (s1_fabric_valid && s1_fabric_pair) begin
            alloc_fabric = alloc_fabric | banked_one_hot(s1_fabric_index_copies | {BANKS{7'd1}});
        end
    end

    // Write the RwD order
    logic [6:0] rwd_order [16];
    logic [3:0] rwd_read_pointer;
    logic [3:0] rwd_write_pointer;
    logic       rwd_push;
    logic       rwd_pop;
    logic [6:0] rwd_head;

    assign rwd_push   = s1_host_valid && s1_host_write && !s1_host_snoop;
    assign rwd_head   = rwd_order[rwd_read_pointer];
    assign rwd_credit = rwd_push;

    always_ff @(posedge clk) begin
        if (rwd_push) begin
            rwd_order[rwd_write_pointer] <= s1_host_index;
        end
    end

    // Hold the head's entry for the RwD beat's check
    // Both possible next heads are read ahead, so the pop only picks one.
    logic [6:0] rwd_head_index;
    logic [3:0] rwd_second_pointer;
    logic [6:0] rwd_stay_head;
    logic [6:0] rwd_pop_head;

    assign rwd_second_pointer = rwd_read_pointer + 4'd1;
    assign rwd_stay_head      = (rwd_push && (rwd_write_pointer == rwd_read_pointer)) ? s1_host_index :
                                rwd_order[rwd_read_pointer];
    assign rwd_pop_head       = (rwd_push && (rwd_write_pointer == rwd_second_pointer)) ? s1_host_index :
                                rwd_order[rwd_second_pointer];

    always_ff @(posedge clk) begin
        rwd_head_index <= rwd_pop ? rwd_pop_head : rwd_stay_head;
    end

    always_comb begin
        rwd_count_next = rwd_count;
        if (rwd_push && !rwd_pop) begin
            rwd_count_next = rwd_count + 5'd1;
        end else if (rwd_pop && !rwd_push) begin
            rwd_count_next = rwd_count - 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rwd_read_pointer  <= '0;
            rwd_write_pointer <= '0;
            rwd_count         <= '0;
        end else begin
            rwd_count <= rwd_count_next;
            if (rwd_push) begin
                rwd_write_pointer <= rwd_write_pointer + 4'd1;
            end
            if (rwd_pop) begin
                rwd_read_pointer <= rwd_read_pointer + 4'd1;
            end
        end
    end

    // Records: one writer and one reader per macro
    logic [63:0] host_record_write_data;
    logic [63:0] fabric_record_write_data;
    logic [63:0] fabric_record_word;

    // The top bit of a host record is not used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] host_record_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign host_record_data   = host_record_word[62:0];
    assign fabric_record_data = fabric_record_word[62:0];

    assign host_record_write_data   = {1'b0, s1_host_opcode, s1_host_origin, s1_host_address};
    assign fabric_record_write_data = {s1_fabric_pair, s1_fabric_srcid, s1_fabric_txnid, s1_fabric_address};

    ptb_regfile_128x64 u_record_host (
        .clk           (clk),
        .read_enable   (host_record_read),
        .read_address  (host_record_index),
        .read_data     (host_record_word),
        .write_enable  (s1_host_valid),
        .write_address (s1_host_index),
        .write_data    (host_record_write_data),
        .write_mask    ({64{1'b1}})
    );

    ptb_regfile_128x64 u_record_fabric (
        .clk           (clk),
        .read_enable   (fabric_record_read),
        .read_address  (fabric_record_index),
        .read_data     (fabric_record_word),
        .write_enable  (s1_fabric_valid),
        .write_address (s1_fabric_index),
        .write_data    (fabric_record_write_data),
        .write_mask    ({64{1'b1}})
    );

    // Stage L2 registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_host_valid   <= 1'b0;
            s2_fabric_valid <= 1'b0;
        end else begin
            s2_host_valid   <= s1_host_valid;
            s2_fabric_valid <= s1_fabric_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_host_valid) begin
            s2_host_snoop   <= s1_host_snoop;
            s2_host_opcode  <= s1_host_opcode;
            s2_host_address <= s1_host_address;
            s2_host_index   <= s1_host_index;
            s2_host_gen     <= entry_gen[s1_host_index];
            s2_host_hits    <= host_line_hit;
            s2_host_copyback <= s1_fabric_valid && s1_fabric_copyback && (s1_host_tag == s1_fabric_tag);
        end
    end

    always_ff @(posedge clk) begin
        if (s1_fabric_valid) begin
            s2_fabric_write    <= s1_fabric_write;
            s2_fabric_copyback <= s1_fabric_copyback;
            s2_fabric_masked   <= s1_fabric_masked;
            s2_fabric_pair     <= s1_fabric_pair;
            s2_fabric_opcode   <= s1_fabric_opcode;
            s2_fabric_address  <= s1_fabric_address;
            s2_fabric_txnid    <= s1_fabric_txnid;
            s2_fabric_srcid    <= s1_fabric_srcid;
            s2_fabric_tag      <= s1_fabric_tag;
            s2_fabric_index    <= s1_fabric_index;
            s2_fabric_gen      <= entry_gen[s1_fabric_index];
            s2_fabric_gen_upper <= entry_gen[s1_fabric_index | 7'd1];
            s2_fabric_hits     <= fabric_hit;
            s2_fabric_snoop    <= (fabric_snoop_hit != '0) ||
                                  (s1_host_valid && s1_host_snoop && (s1_host_tag == s1_fabric_tag));
        end
    end

    // Stage L2: select the tail, merge check, snoop rules

    // Encode a one-hot vector in each bank and OR the four indices
    function automatic logic [6:0] banked_index(logic [127:0] grant);
        logic [127:0] bank_grant;
        logic [6:0]   index;
        index = '0;
        for (int b = 0; b < BANKS; b++) begin
            bank_grant = '0;
            for (int i = b * BANK_ENTRIES; i < (b + 1) * BANK_ENTRIES && i < 128; i++) begin
                bank_grant[i] = grant[i];
            end
            index = index | one_hot_index(bank_grant);
        end
        return index;
    endfunction

    // OR each bank's flags, then the four banks
    function automatic logic banked_any(logic [127:0] flags);
        logic [BANKS-1:0] bank_any;
        for (int b = 0; b < BANKS; b++) begin
            bank_any[b] = 1'b0;
            for (int i = b * BANK_ENTRIES; i < (b + 1) * BANK_ENTRIES && i < 128; i++) begin
                bank_any[b] = bank_any[b] | flags[i];
            end
        end
        return bank_any != '0;
    endfunction

    // Tell whether one or more and two or more flags are set, with a binary tree
    function automatic logic [1:0] some_and_two(logic [127:0] flags);
        logic some [255];
        logic two  [255];
        int   base;
        int   next;
        for (int i = 0; i < 128; i++) begin
            some[i] = flags[i];
            two[i]  = 1'b0;
        end
        base = 0;
        next = 128;
        for (int width = 64; width >= 1; width = width / 2) begin
            for (int i = 0; i < width; i++) begin
                some[next + i] = some[base + 2*i] || some[base + 2*i + 1];
                two[next + i]  = two[base + 2*i] || two[base + 2*i + 1] ||
                                 (some[base + 2*i] && some[base + 2*i + 1]);
            end
            base = next;
            next = next + width;
        end
        return {two[254], some[254]};
    endfunction

    // Take the lowest set bit of the lowest bank that has one
    // An empty vector reads 127, as first_index gives it.
    function automatic logic [7:0] banked_first(logic [127:0] request);
        logic [127:0] bank_request;
        logic [7:0]   bank_first;
        logic [7:0]   first;
        first = {1'b0, 7'd127};
        for (int b = BANKS - 1; b >= 0; b--) begin
            bank_request = '0;
            for (int i = b * BANK_ENTRIES; i < (b + 1) * BANK_ENTRIES && i < 128; i++) begin
                bank_request[i] = request[i];
            end
            bank_first = first_index(bank_request);
            if (bank_first[7]) begin
                first = bank_first;
            end
        end
        return first;
    endfunction

    logic [127:0] host_select;
    logic [127:0] hold_targets;
    logic [127:0] check_targets;
    logic [7:0]   hold_target;
    logic [7:0]   check_target;
    logic         host_wait;
    logic         host_hold;
    logic         host_check;
    logic         host_go;
    logic [6:0]   host_link;
    logic         commit_check;
    logic [6:0]   commit_link;

    // Host request: the one hit whose tail flag is set
    assign host_select = s2_host_hits & entry_tail;

    // Snoop: a fabric read of its line between GO and CompAck, or a copy-back
    // of its line waiting for its pull
    // The hits of a pair come from the snooped line's own entry only, so the
    // other line's GO or pull never holds or answers the snoop.
    assign hold_targets  = to_lower(s2_host_hits & entry_go_hold, entry_upper);
    assign check_targets = to_lower(s2_host_hits & entry_copyback_open, entry_upper) & ~entry_lock_full;
    assign hold_target   = banked_first(hold_targets);
    assign check_target  = banked_first(check_targets);

    always_comb begin
        host_wait  = 1'b0;
        host_hold  = 1'b0;
        host_check = 1'b0;
        host_link  = '0;
        if (s2_host_valid && !s2_host_snoop) begin
            host_wait = (host_select != '0);
            host_link = banked_index(host_select);
        end else if (s2_host_valid && hold_target[7]) begin
            host_hold = 1'b1;
            host_link = hold_target[6:0];
        end else if (s2_host_valid && check_target[7]) begin
            host_check = 1'b1;
            host_link  = check_target[6:0];
        end else if (s2_host_valid && commit_check) begin
            host_check = 1'b1;
            host_link  = commit_link;
        end
    end

    assign host_go = s2_host_valid && !host_wait && !host_hold && !host_check;

    // Write-combining window
    localparam int WINDOW = 8;

    logic         slot_valid   [WINDOW];
    logic         slot_open    [WINDOW];
    logic [39:0]  slot_address [WINDOW];
    logic [11:0]  slot_tag     [WINDOW];
    logic [6:0]   slot_entry   [WINDOW];
    logic [2:0]   slot_count   [WINDOW];
    logic [WINDOW-1:0] slot_match;
    logic [WINDOW-1:0] slot_close_tag;
    logic [WINDOW-1:0] slot_free;
    logic [WINDOW-1:0] slot_new;
    logic [WINDOW-1:0] slot_data_in;
    logic [WINDOW-1:0] slot_release;
    logic [WINDOW-1:0] slot_merge;
    logic [WINDOW-1:0] slot_beat;
    logic [WINDOW-1:0] slot_close;
    logic [2:0]   merge_slot;
    logic         merge_space;
    logic         fabric_merge;
    logic         fabric_window;
    logic [127:0] fabric_select;
    logic         fabric_wait;
    logic         fabric_go;
    logic [6:0]   fabric_link;

    // Compare the request in L1 with the slots, a cycle ahead of L2
    // A slot opened at the same edge takes the line of the request in L2, so
    // that compare is made as well and chosen in L2.
    logic [WINDOW-1:0] s2_slot_address_hit;
    logic [WINDOW-1:0] s2_slot_tag_hit;
    logic              s2_opened_address_hit;
    logic              s2_opened_tag_hit;
    logic [WINDOW-1:0] slot_opened;

    always_ff @(posedge clk) begin
        if (s1_fabric_valid) begin
            for (int s = 0; s < WINDOW; s++) begin
                s2_slot_address_hit[s] <= (slot_address[s] == s1_fabric_address);
                s2_slot_tag_hit[s]     <= (slot_tag[s] == s1_fabric_tag);
            end
            s2_opened_address_hit <= (s2_fabric_address == s1_fabric_address);
            s2_opened_tag_hit     <= (s2_fabric_tag == s1_fabric_tag);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_opened <= '0;
        end else begin
            slot_opened <= fabric_window ? slot_new : '0;
        end
    end

    always_comb begin
        for (int s = 0; s < WINDOW; s++) begin
            slot_match[s]     = slot_valid[s] && slot_open[s] &&
                                (slot_opened[s] ? s2_opened_address_hit : s2_slot_address_hit[s]);
            slot_close_tag[s] = slot_valid[s] && slot_open[s] &&
                                (slot_opened[s] ? s2_opened_tag_hit : s2_slot_tag_hit[s]);
            slot_free[s]      = !slot_valid[s];
            slot_data_in[s]   = entry_data_in[slot_entry[s]];
        end
    end

    always_comb begin
        merge_slot = '0;
        for (int s = WINDOW - 1; s >= 0; s--) begin
            if (slot_match[s]) begin
                merge_slot = 3'(s);
            end
        end
    end

    // Lowest free slot for a new open write
    always_comb begin
        slot_new = '0;
        for (int s = WINDOW - 1; s >= 0; s--) begin
            if (slot_free[s]) begin
                slot_new = WINDOW'(1) << s;
            end
        end
    end

    assign fabric_merge  = s2_fabric_valid && s2_fabric_masked && !s2_fabric_pair &&
                           (slot_match != '0) && merge_space;
    assign fabric_window = s2_fabric_valid && s2_fabric_write && !s2_fabric_copyback && !s2_fabric_pair &&
                           !fabric_merge && (slot_new != '0);
    assign fabric_select = s2_fabric_hits & entry_tail;
    assign fabric_wait   = s2_fabric_valid && !fabric_merge && (fabric_select != '0);
    assign fabric_go     = s2_fabric_valid && !fabric_merge && !fabric_wait;
    assign fabric_link   = fabric_merge ? slot_entry[merge_slot] : banked_index(fabric_select);

    // Decisions into the entries
    // Copy the decided indices for the banks' strobes
    logic [27:0] s2_host_index_copies;
    logic [27:0] s2_fabric_index_copies;

    ptb_index_copies #(
        .ORIGINAL_ENABLED (1'b1)
    ) u_s2_host_index_copies (
        .clk      (clk),
        .rst_n    (rst_n),
        .load     (s1_host_valid),
        .next     (s1_host_index),
        .original (s2_host_index),
        .copies   (s2_host_index_copies)
    );

    ptb_index_copies #(
        .ORIGINAL_ENABLED (1'b1)
    ) u_s2_fabric_index_copies (
        .clk      (clk),
        .rst_n    (rst_n),
        .load     (s1_fabric_valid),
        .next     (s1_fabric_index),
        .original (s2_fabric_index),
        .copies   (s2_fabric_index_copies)
    );

    always_comb begin
        decide_host   = '0;
        decide_fabric = '0;
        tail_clear    = '0;
        if (s2_host_valid) begin
            decide_host = banked_one_hot(s2_host_index_copies);
        end
        if (s2_fabric_valid) begin
            decide_fabric = banked_one_hot(s2_fabric_index_copies);
        end
        if (s2_fabric_valid && s2_fabric_pair) begin
            decide_fabric = decide_fabric | banked_one_hot(s2_fabric_index_copies | {BANKS{7'd1}});
        end
        if (host_wait) begin
            tail_clear = tail_clear | host_select;
        end
        if (fabric_wait) begin
            tail_clear = tail_clear | fabric_select;
        end
    end

    // Links reach the entries one cycle after L2
    // A link is found by a search over every entry, so it is registered
    // before it goes out to them. The check's lock on its copy-back follows
    // with it.
    logic       late_link_host_valid;
    logic       late_link_host_check;
    logic [6:0] late_link_host_index;
    logic [6:0] late_link_host_value;
    logic       late_link_fabric_valid;
    logic       late_link_fabric_pair;
    logic [6:0] late_link_fabric_index;
    logic [6:0] late_link_fabric_value;
    logic [127:0] link_host_write;
    logic [127:0] link_fabric_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            late_link_host_valid   <= 1'b0;
            late_link_fabric_valid <= 1'b0;
        end else begin
            late_link_host_valid   <= host_wait || host_hold || host_check;
            late_link_fabric_valid <= fabric_wait || fabric_merge;
        end
    end

    always_ff @(posedge clk) begin
        late_link_host_check   <= host_check;
        late_link_host_index   <= s2_host_index;
        late_link_host_value   <= host_link;
        late_link_fabric_pair  <= s2_fabric_pair;
        late_link_fabric_index <= s2_fabric_index;
        late_link_fabric_value <= fabric_link;
    end

    // Copies of the link values for the entries, one per bank
    // Each copy is written in its own way, as the tag copies are. The copies
    // differ only while their valid flag is low, when no entry uses them.
    logic [6:0] link_host_copy   [BANKS];
    logic [6:0] link_fabric_copy [BANKS];
    logic       link_host_load;
    logic       link_fabric_load;

    assign link_host_load   = host_wait || host_hold || host_check;
    assign link_fabric_load = fabric_wait || fabric_merge;

    assign link_host_copy[0]   = late_link_host_value;
    assign link_fabric_copy[0] = late_link_fabric_value;

    always_ff @(posedge clk) begin
        if (link_host_load) begin
            link_host_copy[1] <= host_link;
        end
        if (link_fabric_load) begin
            link_fabric_copy[1] <= fabric_link;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_host_copy[2]   <= '0;
            link_fabric_copy[2] <= '0;
        end else begin
            link_host_copy[2]   <= host_link;
            link_fabric_copy[2] <= fabric_link;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_host_copy[3]   <= '0;
            link_fabric_copy[3] <= '0;
        end else begin
            if (link_host_load) begin
                link_host_copy[3] <= host_link;
            end
            if (link_fabric_load) begin
                link_fabric_copy[3] <= fabric_link;
            end
        end
    end

    // Copy the linked entries' indices for the banks' strobes
    logic [27:0] late_link_host_index_copies;
    logic [27:0] late_link_fabric_index_copies;

    ptb_index_copies u_late_link_host_index_copies (
        .clk      (clk),
        .rst_n    (rst_n),
        .load     (link_host_load),
        .next     (s2_host_index),
        .original (late_link_host_index),
        .copies   (late_link_host_index_copies)
    );

    ptb_index_copies u_late_link_fabric_index_copies (
        .clk      (clk),
        .rst_n    (rst_n),
        .load     (link_fabric_load),
        .next     (s2_fabric_index),
        .original (late_link_fabric_index),
        .copies   (late_link_fabric_index_copies)
    );

    always_comb begin
        link_host_write   = '0;
        link_fabric_write = '0;
        lock_add          = '0;
        if (late_link_host_valid) begin
            link_host_write = banked_one_hot(late_link_host_index_copies);
        end
        if (late_link_fabric_valid) begin
            link_fabric_write = banked_one_hot(late_link_fabric_index_copies);
        end
        if (late_link_fabric_valid && late_link_fabric_pair) begin
            link_fabric_write = link_fabric_write |
                                banked_one_hot(late_link_fabric_index_copies | {BANKS{7'd1}});
        end
        if (late_link_host_valid && late_link_host_check) begin
            lock_add = index_one_hot(late_link_host_value);
        end
    end

    // Hold a copy-back's DBIDResp while a snoop of its tag is live
    // A snoop in L1 has no entry yet, so its tag is compared directly. A snoop
    // that reaches L1 later finds the copy-back in its own lookup.
    logic fabric_snoop_block;

    assign fabric_snoop_block = s2_fabric_valid && s2_fabric_copyback &&
                                (s2_fabric_snoop || (s1_host_valid && s1_host_snoop && (s1_host_tag == s2_fabric_tag)));

    always_comb begin
        snoop_block = '0;
        if (fabric_snoop_block) begin
            snoop_block = decide_fabric;
        end
        if (s1_host_valid && s1_host_snoop) begin
            snoop_block = snoop_block | host_hit;
        end
    end

    // Mark the snoops that such a copy-back waits for
    always_comb begin
        snoop_mark = '0;
        if (s1_fabric_valid && s1_fabric_copyback) begin
            snoop_mark = fabric_snoop_hit;
        end
        if (s2_host_valid && s2_host_snoop && (s2_host_copyback || ((s2_host_hits & copyback_waiting) != '0))) begin
            snoop_mark = snoop_mark | decide_host;
        end
    end

    // Release held copy-backs once every older marked snoop has been answered
    // A drain waits for the marked snoops that were allocated before it
    // started, however many drains they have lived through. The live flag is
    // a cycle late, so a drain waits one cycle before it looks.
    logic snoop_drain_busy;
    logic snoop_drain_settled;
    logic snoop_drain_needed;
    logic snoop_old_live;
    logic snoop_drain_start;
    logic snoop_drain_done;

    assign snoop_drain_start = !snoop_drain_busy && snoop_drain_needed;
    assign snoop_drain_done  = snoop_drain_busy && snoop_drain_settled && !snoop_old_live;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snoop_drain_busy    <= 1'b0;
            snoop_drain_settled <= 1'b0;
            snoop_drain_needed  <= 1'b0;
            snoop_old_live      <= 1'b0;
        end else begin
            snoop_drain_needed <= banked_any(want_snoop_drain);
            snoop_old_live     <= banked_any(snoop_old);
            if (snoop_drain_start) begin
                snoop_drain_busy    <= 1'b1;
                snoop_drain_settled <= 1'b0;
            end else if (snoop_drain_done) begin
                snoop_drain_busy    <= 1'b0;
                snoop_drain_settled <= 1'b0;
            end else if (snoop_drain_busy) begin
                snoop_drain_settled <= 1'b1;
            end
        end
    end

    // Merge queue: one merge in flight at a time
    localparam int MERGES = 4;

    logic [6:0]   merge_write [MERGES];
    logic [2:0]   merge_target [MERGES];
    logic [1:0]   merge_read_pointer;
    logic [1:0]   merge_write_pointer;
    logic [2:0]   merge_count;
    logic         merge_dbid_issued;
    logic         merge_head_valid;
    logic [6:0]   merge_head_write;
    logic [2:0]   merge_head_slot;
    logic         merge_head_ready;
    logic         merge_beat;

    assign merge_space      = (merge_count != 3'(MERGES));
    assign merge_head_valid = (merge_count != 3'd0);
    assign merge_head_write = merge_write[merge_read_pointer];
    assign merge_head_slot  = merge_target[merge_read_pointer];
    assign merge_head_ready = merge_head_valid && !merge_dbid_issued && slot_data_in[merge_head_slot];

    always_ff @(posedge clk) begin
        if (fabric_merge) begin
            merge_write[merge_write_pointer]  <= s2_fabric_index;
            merge_target[merge_write_pointer] <= merge_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            merge_read_pointer  <= '0;
            merge_write_pointer <= '0;
            merge_count         <= '0;
            merge_dbid_issued   <= 1'b0;
        end else begin
            if (fabric_merge) begin
                merge_write_pointer <= merge_write_pointer + 2'd1;
            end
            if (merge_beat) begin
                merge_read_pointer <= merge_read_pointer + 2'd1;
            end
            merge_count <= merge_count + {2'd0, fabric_merge} - {2'd0, merge_beat};
            if (merge_beat) begin
                merge_dbid_issued <= 1'b0;
            end else if (merge_head_ready) begin
                merge_dbid_issued <= 1'b1;
            end
        end
    end

    assign merge_dbid_event = merge_head_ready ? index_one_hot(merge_head_write) : '0;

    // Read the head's beat check from flops
    // The check lags the entry by a cycle. Its beat comes at least a cycle
    // after the DBIDResp, which follows the entry's own DBIDResp flag, and a
    // pop clears the DBID flag first.
    logic       merge_head_expect;
    logic [4:0] merge_head_gen;

    always_ff @(posedge clk) begin
        merge_head_expect <= expect_merge_beat[merge_head_write];
        merge_head_gen    <= entry_gen[merge_head_write];
    end

    // Window slots
    always_comb begin
        for (int s = 0; s < WINDOW; s++) begin
            slot_release[s] = slot_valid[s] && !slot_open[s] && (slot_count[s] == 3'd0) && slot_data_in[s];
            slot_merge[s]   = fabric_merge && (merge_slot == 3'(s));
            slot_beat[s]    = merge_beat && (merge_head_slot == 3'(s));
            slot_close[s]   = (slot_close_tag[s] && (fabric_go || fabric_wait)) ||
                              (slot_open[s] && slot_data_in[s] && (slot_count[s] == 3'd0));
        end
    end

    // Release the window entry one cycle after its slot, from flops
    // A slot freed now keeps its entry until it is opened again, which is
    // one edge later at the earliest.
    logic [WINDOW-1:0] slot_released;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_released <= '0;
        end else begin
            slot_released <= slot_release;
        end
    end

    always_comb begin
        window_release = '0;
        for (int s = 0; s < WINDOW; s++) begin
            if (slot_released[s]) begin
                window_release = window_release | index_one_hot(slot_entry[s]);
            end
        end
    end

    // Close a write once its beat is in, so that nothing merges after it leaves
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s < WINDOW; s++) begin
                slot_valid[s] <= 1'b0;
                slot_open[s]  <= 1'b0;
                slot_count[s] <= '0;
            end
        end else begin
            for (int s = 0; s < WINDOW; s++) begin
                slot_count[s] <= slot_count[s] + {2'd0, slot_merge[s]} - {2'd0, slot_beat[s]};
                if (fabric_window && slot_new[s]) begin
                    slot_valid[s] <= 1'b1;
                    slot_open[s]  <= 1'b1;
                end else if (slot_release[s]) begin
                    slot_valid[s] <= 1'b0;
                end else if (slot_close[s]) begin
                    slot_open[s] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < WINDOW; s++) begin
            if (fabric_window && slot_new[s]) begin
                slot_address[s] <= s2_fabric_address;
                slot_tag[s]     <= s2_fabric_tag;
                slot_entry[s]   <= s2_fabric_index;
            end
        end
    end

    // Stage A: first issue of a request that does not wait

    logic         s3_host_valid;
    logic         s3_host_snoop;
    logic [6:0]   s3_host_index;
    logic [4:0]   s3_host_gen;
    logic [6:0]   s3_host_opcode;
    logic [39:0]  s3_host_address;
    logic         s3_fabric_valid;
    logic         s3_fabric_write;
    logic         s3_fabric_pair;
    logic [4:0]   s3_fabric_gen_upper;
    logic [6:0]   s3_fabric_index;
    logic [4:0]   s3_fabric_gen;
    logic [4:0]   s3_fabric_opcode;
    logic [39:0]  s3_fabric_address;
    logic [11:0]  s3_fabric_txnid;
    logic [10:0]  s3_fabric_srcid;
    logic         s3_fabric_hold;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_host_valid   <= 1'b0;
            s3_fabric_valid <= 1'b0;
        end else begin
            s3_host_valid   <= host_go;
            s3_fabric_valid <= fabric_go;
        end
    end

    // Load the stage A fields in every cycle
    // They are read only in the cycle after a go, so the late go decision
    // stays out of their enables and off a clock gate's enable check.
    always_ff @(posedge clk) begin
        s3_host_snoop   <= s2_host_snoop;
        s3_host_index   <= s2_host_index;
        s3_host_gen     <= s2_host_gen;
        s3_host_opcode  <= s2_host_opcode;
        s3_host_address <= s2_host_address;
    end

    always_ff @(posedge clk) begin
        s3_fabric_write     <= s2_fabric_write;
        s3_fabric_pair      <= s2_fabric_pair;
        s3_fabric_index     <= s2_fabric_index;
        s3_fabric_gen       <= s2_fabric_gen;
        s3_fabric_gen_upper <= s2_fabric_gen_upper;
        s3_fabric_opcode    <= s2_fabric_opcode;
        s3_fabric_address   <= s2_fabric_address;
        s3_fabric_txnid     <= s2_fabric_txnid;
        s3_fabric_srcid     <= s2_fabric_srcid;
        s3_fabric_hold      <= fabric_snoop_block;
    end

    assign host_fast_valid     = s3_host_valid;
    assign host_fast_snoop     = s3_host_snoop;
    assign host_fast_index     = s3_host_index;
    assign host_fast_gen       = s3_host_gen;
    assign host_fast_opcode    = s3_host_opcode;
    assign host_fast_address   = s3_host_address;
    assign fabric_fast_valid   = s3_fabric_valid && !s3_fabric_hold;
    assign fabric_fast_write   = s3_fabric_write;
    assign fabric_fast_index   = s3_fabric_index;
    assign fabric_fast_gen     = s3_fabric_gen;
    assign fabric_fast_pair    = s3_fabric_pair;
    assign fabric_fast_gen_upper = s3_fabric_gen_upper;
    assign fabric_fast_opcode  = s3_fabric_opcode;
    assign fabric_fast_address = s3_fabric_address;
    assign fabric_fast_txnid   = s3_fabric_txnid;
    assign fabric_fast_srcid   = s3_fabric_srcid;

    always_comb begin
        fast_commit = '0;
        fast_defer  = '0;
        if (s3_host_valid && host_fast_commit) begin
            fast_commit = fast_commit | index_one_hot(s3_host_index);
        end
        if (s3_host_valid && !host_fast_commit) begin
            fast_defer = fast_defer | index_one_hot(s3_host_index);
        end
        if (s3_fabric_valid && fabric_fast_commit) begin
            fast_commit = fast_commit | index_one_hot(s3_fabric_index);
        end
        if (s3_fabric_valid && !fabric_fast_commit) begin
            fast_defer = fast_defer | index_one_hot(s3_fabric_index);
        end
        if (s3_fabric_valid && s3_fabric_pair && fabric_fast_commit) begin
            fast_commit = fast_commit | index_one_hot(s3_fabric_index | 7'd1);
        end
        if (s3_fabric_valid && s3_fabric_pair && !fabric_fast_commit) begin
            fast_defer = fast_defer | index_one_hot(s3_fabric_index | 7'd1);
        end
    end

    // Stage R1: responses on host_rx_rsp and chi_rx_rsp

    // Every entry checks its own generation against the response, and the
    // port register holds the response's entry as a one-hot select, so an
    // entry's event is a few ANDs of flops and no index reaches every entry.
    logic [4:0]   host_response_opcode;
    logic         host_response_go;
    logic         host_response_gowp;
    logic [1:0]   host_response_state;
    logic [11:0]  host_response_uqid;
    logic [127:0] host_response_gen_ok;
    logic [127:0] host_response_hit;

    assign host_response_opcode = host_response_hdr[4:0];
    assign host_response_uqid   = host_response_hdr[28:17];
    assign host_response_state  = host_response_hdr[30:29];
    assign host_response_go     = host_response_valid && (host_response_opcode == HOST_GO);
    assign host_response_gowp   = host_response_valid && (host_response_opcode == HOST_GO_WRITEPULL);

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            host_response_gen_ok[i] = (entry_gen[i] == host_response_hdr[16:12]);
        end
    end

    assign host_response_hit = host_response_select & host_response_gen_ok;
    assign go_event          = host_response_go ? (host_response_hit & expect_go) : '0;
    assign gowp_event        = host_response_gowp ? (host_response_hit & expect_gowp) : '0;

    logic [6:0]   chi_response_opcode;
    logic [6:0]   chi_response_index;
    logic         chi_response_compack;
    logic         chi_response_known;
    logic [22:0]  chi_response_dbid_value;
    logic [1:0]   chi_response_code;
    logic [127:0] chi_response_hit;
    logic [127:0] compack_hit;

    assign chi_response_opcode     = chi_response_hdr[6:0];
    assign chi_response_index      = chi_response_hdr[13:7];
    assign chi_response_dbid_value = {chi_response_hdr[29:19], chi_response_hdr[41:30]};
    assign chi_response_code       = (chi_response_hdr[44:42] == 3'd0) ? SNOOP_IHITI : SNOOP_SHITSE;

    // Take the opcode flags and the generation from the group's own copy
    // CompDBIDResp needs an entry that expects both of its halves.
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            chi_response_hit[i] = chi_response_select[i] && (entry_gen[i] == chi_group_gen[5*(i/8) +: 5]);
            compack_hit[i]      = chi_response_hit[i] && chi_group_compack[i/8] && expect_compack[i];
            comp_event[i]       = chi_response_hit[i] && expect_comp[i] &&
                                  (chi_group_comp[i/8] || (chi_group_compdbid[i/8] && expect_dbid[i]));
            dbid_event[i]       = chi_response_hit[i] && expect_dbid[i] &&
                                  (chi_group_dbid[i/8] || (chi_group_compdbid[i/8] && expect_comp[i]));
            answer_event[i]     = chi_response_hit[i] && chi_group_snpresp[i/8] && expect_answer[i];
        end
    end

    assign compack_event = with_upper(compack_hit, entry_upper);

    assign chi_response_known   = (chi_response_opcode == CHI_COMPACK) || (chi_response_opcode == CHI_COMP) ||
                                  (chi_response_opcode == CHI_DBIDRESP) || (chi_response_opcode == CHI_COMPDBIDRSP) ||
                                  (chi_response_opcode == CHI_SNPRESP);
    assign chi_response_compack = (compack_hit != '0);

    // Stage R1: line buffer write port
    // A host beat and a fabric beat are each checked against every entry,
    // and the alternation between them selects a result only at the end.

    logic [6:0]   chi_beat_opcode;
    logic [6:0]   chi_beat_index;
    logic [4:0]   chi_beat_gen;
    logic [2:0]   chi_beat_resp;
    logic         chi_beat_upper_line;
    logic [6:0]   chi_beat_line;
    logic         chi_beat_compdata;
    logic         chi_beat_snoop;
    logic         chi_beat_write;
    logic         chi_beat_known;
    logic         chi_beat_merge;
    logic [6:0]   h2d_index;
    logic [6:0]   host_beat_line;
    logic         host_beat_accept;
    logic         chi_beat_accept;
    logic [1:0]   beat_code;
    logic         beat_bogus;

    assign h2d_index = beat_host_id[6:0];

    assign chi_beat_opcode     = beat_chi_hdr[6:0];
    assign chi_beat_index      = beat_chi_hdr[13:7];
    assign chi_beat_gen        = beat_chi_hdr[18:14];
    assign chi_beat_resp       = beat_chi_hdr[21:19];
    assign chi_beat_upper_line = beat_chi_hdr[22];
    assign chi_beat_line       = {chi_beat_index[6:1], chi_beat_index[0] | chi_beat_upper_line};
    assign chi_beat_compdata   = (chi_beat_opcode == CHI_COMPDATA);
    assign chi_beat_snoop      = (chi_beat_opcode == CHI_SNPRESPDATA);
    assign chi_beat_write      = (chi_beat_opcode == CHI_COPYBACKWRDATA) || (chi_beat_opcode == CHI_NONCOPYBACKWR);
    assign chi_beat_known      = chi_beat_compdata || chi_beat_snoop || chi_beat_write;

    // Entries of both beats
    // Only write data may name the upper line of a pair, so the line is the
    // entry itself for every other fabric beat.
    assign host_beat_line = beat_host_vc ? h2d_index : rwd_head;

    // Read both beats' entries by index
    // The entry's generation comes back to one compare, instead of the
    // beat's generation going out to every entry.
    logic [4:0] host_beat_gen;
    logic [4:0] chi_beat_entry_gen;
    logic [4:0] host_beat_id_gen;
    logic [4:0] chi_beat_id_gen;
    logic [1:0] host_beat_go_state;
    logic [1:0] chi_beat_go_state;
    logic       host_beat_upper;
    logic       chi_beat_upper;
    logic       host_beat_go_in;
    logic       host_beat_go_now;
    logic       host_beat_rwd;
    logic       host_beat_h2d;
    logic       chi_beat_expect_compdata;
    logic       chi_beat_expect_answer;
    logic       chi_beat_expect_write;
    logic       chi_beat_gen_ok;
    logic       chi_beat_id_gen_ok;
    logic       chi_beat_upper_ok;

    assign host_beat_gen      = entry_gen[h2d_index];
    assign chi_beat_entry_gen = entry_gen[chi_beat_line];
    assign host_beat_id_gen   = entry_id_gen[h2d_index];
    assign chi_beat_id_gen    = entry_id_gen[chi_beat_line];
    assign host_beat_go_state = entry_go_in[h2d_index] ? entry_field[h2d_index][1:0] : host_response_state;
    assign chi_beat_go_state  = entry_field[chi_beat_line][1:0];

    // Count a GO in R1 beside its own H2D data as in
    // An accepted beat has already checked the entry's generation and class,
    // so a compare of the two port registers' CQIDs stands in for the GO's
    // go_event and keeps the 128-way select off this path.
    assign host_beat_go_now = host_response_go && (host_response_hdr[16:5] == beat_host_id);

    // Fields of a host beat matter only for H2D data, which alone takes the fast path
    assign host_beat_upper          = entry_upper[h2d_index];
    assign chi_beat_upper           = entry_upper[chi_beat_line];
    assign host_beat_go_in          = entry_go_in[h2d_index] || host_beat_go_now;
    assign host_beat_rwd            = expect_rwd[rwd_head_index];
    assign host_beat_h2d            = expect_h2d[h2d_index];
    assign chi_beat_expect_compdata = expect_compdata[chi_beat_line];
    assign chi_beat_expect_answer   = expect_answer[chi_beat_line];
    assign chi_beat_expect_write    = expect_write_line[chi_beat_line];
    assign chi_beat_gen_ok          = (chi_beat_entry_gen == chi_beat_gen);
    assign chi_beat_id_gen_ok       = (chi_beat_id_gen == chi_beat_gen);
    assign chi_beat_upper_ok        = chi_beat_upper_line ? (chi_beat_upper && !chi_beat_index[0]) : !chi_beat_upper;

    // Host beat: RwD in header order, or H2D data by CQID
    always_comb begin
        if (!beat_host_vc) begin
            host_beat_accept = (rwd_count != 5'd0) && host_beat_rwd;
        end else begin
            host_beat_accept = host_beat_h2d && (host_beat_gen == beat_host_id[11:7]);
        end
    end

    // Fabric beat: read data, snoop data or write data
    assign chi_beat_merge = chi_beat_write && merge_head_valid && merge_dbid_issued && !chi_beat_upper_line &&
                            (chi_beat_index == merge_head_write) && merge_head_expect &&
                            (chi_beat_gen == merge_head_gen);

    always_comb begin
        chi_beat_accept = 1'b0;
        if (chi_beat_compdata) begin
            chi_beat_accept = chi_beat_expect_compdata && chi_beat_gen_ok && !chi_beat_upper_line;
        end else if (chi_beat_snoop) begin
            chi_beat_accept = chi_beat_expect_answer && chi_beat_gen_ok && !chi_beat_upper_line;
        end else if (chi_beat_merge) begin
            chi_beat_accept = !chi_beat_upper_line;
        end else if (chi_beat_write) begin
            chi_beat_accept = chi_beat_expect_write && chi_beat_id_gen_ok && chi_beat_upper_ok;
        end
    end

    assign rwd_pop = beat_valid && beat_from_host && !beat_host_vc && (rwd_count != 5'd0);

    // Beat decision, registered before the buffer write
    logic       look_write;
    logic [6:0] look_line;
    logic       look_merge;
    logic [6:0] look_event_index;
    logic       look_accept;
    logic       look_fast_memdata;
    logic       look_fast_compdata;
    logic       look_repeat;
    logic [6:0] lookup_line;
    logic       lookup_upper;
    logic       w_write;
    logic [6:0] w_event_index;
    logic [1:0] w_code;
    logic       w_bogus;

    always_comb begin
        look_accept      = 1'b0;
        look_line        = chi_beat_line;
        look_merge       = 1'b0;
        look_event_index = chi_beat_line;
        if (beat_valid && beat_from_host) begin
            look_accept      = host_beat_accept;
            look_line        = host_beat_line;
            look_event_index = host_beat_line;
        end else if (beat_valid) begin
            look_accept = chi_beat_accept;
            if (chi_beat_merge) begin
                look_line        = slot_entry[merge_head_slot];
                look_merge       = 1'b1;
                look_event_index = chi_beat_index;
            end
        end
    end

    assign lookup_line  = beat_from_host ? host_beat_line : chi_beat_line;
    assign lookup_upper = beat_from_host ? host_beat_upper : chi_beat_upper;

    // A second beat for the entry written in this cycle is a repeat
    assign look_repeat = w_write && (w_event_index == look_event_index);
    assign look_write  = look_accept && !look_repeat;

    // Send read data at once when its output is free
    assign look_fast_memdata  = look_write && !beat_from_host && chi_beat_compdata;
    assign look_fast_compdata = look_write && beat_from_host && beat_host_vc && host_beat_go_in;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_write         <= 1'b0;
            fast_data_valid <= 1'b0;
        end else begin
            w_write         <= look_write;
            fast_data_valid <= look_fast_memdata || look_fast_compdata;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            beat_line          <= look_line;
            beat_merge         <= look_merge;
            w_event_index      <= look_event_index;
            w_code             <= (chi_beat_resp == 3'd5) ? SNOOP_SFWDM : SNOOP_IFWDM;
            w_bogus            <= !beat_from_host && (chi_beat_opcode == CHI_COPYBACKWRDATA) && (chi_beat_resp == 3'd0);
            fast_data_chi      <= look_fast_compdata;
            fast_data_record   <= look_fast_compdata ? {lookup_line[6:1], lookup_line[0] && !lookup_upper} : lookup_line;
            fast_data_gen      <= beat_from_host ? host_beat_id_gen : chi_beat_id_gen;
            fast_data_go_state <= beat_from_host ? host_beat_go_state : chi_beat_go_state;
            fast_data_upper    <= lookup_upper;
        end
    end

    // A merge beat is accepted unless it repeats, so its count does not wait
    // for the other beats' checks
    assign merge_beat = beat_valid && !beat_from_host && chi_beat_merge &&
                        !(w_write && (w_event_index == chi_beat_index));

    assign beat_write     = w_write;
    assign fast_data_line = beat_line;
    assign beat_code      = w_code;
    assign beat_bogus     = w_bogus;

    assign data_event = w_write ? index_one_hot(w_event_index) : '0;

    // Pickers

    logic         pick_snoop_valid;
    logic [6:0]   pick_snoop_index;
    logic         pick_snoop_held;
    logic [3:0]   pick_snoop_choice;
    logic [3:0]   pick_snoop_bank_held;
    logic [3:0][6:0] pick_snoop_bank_index;
    logic         pick_request_valid;
    logic [6:0]   pick_request_index;
    logic         pick_request_held;
    logic [3:0]   pick_request_choice;
    logic [3:0]   pick_request_bank_held;
    logic [3:0][6:0] pick_request_bank_index;

    // Commits, applied by their entries one cycle later
    // The arbitration of a cycle ends in these few flops instead of in every
    // entry's state. Until a commit is applied, its entry is skipped by the
    // pickers that could offer it again.
    logic         late_reissue_valid;
    logic [6:0]   late_reissue_index;
    logic         late_host_issue_valid;
    logic [6:0]   late_host_issue_index;
    logic         late_requester_valid;
    logic         late_requester_comp;
    logic [6:0]   late_requester_index;
    logic         late_answer_valid;
    logic [6:0]   late_answer_index;
    logic         late_data_valid;
    logic [6:0]   late_data_index;
    logic         late_fast_valid;
    logic [6:0]   late_fast_index;
    logic         late_lock_valid;
    logic [6:0]   late_lock_index;
    logic [127:0] late_reissue;
    logic [127:0] late_host_issue;
    logic [127:0] late_requester;
    logic [127:0] late_answer;
    logic [127:0] late_data;
    logic [127:0] late_fast;
    logic [127:0] late_lock;
    logic         retry_valid;
    logic [6:0]   retry_index;
    logic [127:0] retry_hold;
    logic [127:0] skip_data;

    assign late_reissue    = late_reissue_valid ? index_one_hot(late_reissue_index) : '0;
    assign late_host_issue = late_host_issue_valid ? index_one_hot(late_host_issue_index) : '0;
    assign late_requester  = late_requester_valid ? index_one_hot(late_requester_index) : '0;
    assign late_answer     = late_answer_valid ? index_one_hot(late_answer_index) : '0;
    assign late_data       = late_data_valid ? index_one_hot(late_data_index) : '0;
    assign late_fast       = late_fast_valid ? index_one_hot(late_fast_index) : '0;
    assign late_lock       = late_lock_valid ? index_one_hot(late_lock_index) : '0;

    // Leave out of the data waiting counts a fresh beat that the arbiter offers again
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retry_valid <= 1'b0;
        end else begin
            retry_valid <= fast_data_valid && !fast_data_commit;
        end
    end

    always_ff @(posedge clk) begin
        retry_index <= w_event_index;
    end

    assign retry_hold = retry_valid ? index_one_hot(retry_index) : '0;
    assign skip_data  = late_data | late_fast | retry_hold;

    ptb_picker #(
        .STICKY  (1'b1),
        .ENTRIES (TRACKER_ENTRIES)
    ) u_pick_reissue_snoop (
        .clk         (clk),
        .rst_n       (rst_n),
        .want        (want_reissue_snoop),
        .open        (open_chi_snp),
        .open_common (1'b1),
        .skip        (late_reissue),
        .withdraw    ('0),
        .advance     (reissue_commit && reissue_snoop),
        .valid       (pick_snoop_valid),
        .held        (pick_snoop_held),
        .index       (pick_snoop_index),
        .choice      (pick_snoop_choice),
        .bank_held   (pick_snoop_bank_held),
        .bank_index  (pick_snoop_bank_index)
    );

    ptb_picker #(
        .STICKY  (1'b1),
        .ENTRIES (TRACKER_ENTRIES)
    ) u_pick_reissue_request (
        .clk         (clk),
        .rst_n       (rst_n),
        .want        (want_reissue_request),
        .open        (open_chi_req),
        .open_common (1'b1),
        .skip        (late_reissue),
        .withdraw    ('0),
        .advance     (reissue_commit && !reissue_snoop),
        .valid       (pick_request_valid),
        .held        (pick_request_held),
        .index       (pick_request_index),
        .choice      (pick_request_choice),
        .bank_held   (pick_request_bank_held),
        .bank_index  (pick_request_bank_index)
    );

    // Count the waiting messages for the arbiter's fast paths
    // An entry whose commit is being applied still wants, so it is left out.
    assign reissue_snoop_waiting   = some_and_two(want_reissue_snoop & ~late_reissue);
    assign reissue_request_waiting = some_and_two(want_reissue_request & ~late_reissue);
    assign host_issue_waiting      = some_and_two(want_fabric_issue & ~late_host_issue);
    assign requester_waiting       = some_and_two((want_dbid | want_comp) & ~late_requester);
    assign host_data_waiting       = some_and_two((want_memdata | want_write_data | want_snoop_data) & ~skip_data);
    assign chi_data_waiting        = some_and_two((want_compdata | want_ncb) & ~skip_data);

    // Alternate between snoops and requests when both wait
    logic reissue_turn_request;

    assign reissue_valid = pick_snoop_valid || pick_request_valid;
    assign reissue_snoop = pick_snoop_valid && (!pick_request_valid || !reissue_turn_request);
    assign reissue_index = reissue_snoop ? pick_snoop_index : pick_request_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reissue_turn_request <= 1'b0;
        end else if (reissue_commit) begin
            reissue_turn_request <= reissue_snoop;
        end
    end

    logic [3:0]   host_issue_choice;
    logic [3:0]   host_issue_bank_held;
    logic [3:0][6:0] host_issue_bank_index;
    logic [3:0]   requester_choice;
    logic [3:0]   requester_bank_held;
    logic [3:0][6:0] requester_bank_index;

    ptb_picker #(
        .STICKY  (1'b1),
        .ENTRIES (TRACKER_ENTRIES)
    ) u_pick_host_issue (
        .clk         (clk),
        .rst_n       (rst_n),
        .want        (want_fabric_issue),
        .open        (open_host_req),
        .open_common (1'b1),
        .skip        (late_host_issue),
        .withdraw    ('0),
        .advance     (host_issue_commit),
        .valid       (host_issue_valid),
        .held        (host_issue_held),
        .index       (host_issue_index),
        .choice      (host_issue_choice),
        .bank_held   (host_issue_bank_held),
        .bank_index  (host_issue_bank_index)
    );

    ptb_picker #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_pick_requester (
        .clk         (clk),
        .rst_n       (rst_n),
        .want        (want_dbid | want_comp),
        .open        (open_chi_rsp),
        .open_common (1'b1),
        .skip        (late_requester),
        .withdraw    ('0),
        .advance     (requester_commit),
        .valid       (requester_valid),
        .held        (requester_held),
        .index       (requester_index),
        .choice      (requester_choice),
        .bank_held   (requester_bank_held),
        .bank_index  (requester_bank_index)
    );

    logic         pick_answer_valid;
    logic [6:0]   pick_answer_index;
    logic         pick_answer_held;
    logic [3:0]   pick_answer_choice;
    logic [3:0]   pick_answer_bank_held;
    logic [3:0][6:0] pick_answer_bank_index;
    logic         pick_cmp_valid;
    logic [6:0]   pick_cmp_index;
    logic         pick_cmp_held;
    logic [3:0]   pick_cmp_choice;
    logic [3:0]   pick_cmp_bank_held;
    logic [3:0][6:0] pick_cmp_bank_index;

    ptb_picker #(
        .STICKY  (1'b1),
        .ENTRIES (TRACKER_ENTRIES)
    ) u_pick_snoop_answer (
        .clk         (clk),
        .rst_n       (rst_n),
        .want        (want_snoop_response),
        .open        (open_host_rsp_snoop),
        .open_common (1'b1),
        .skip        (late_answer),
        .withdraw    ('0),
        .advance     (host_answer_commit && !host_answer_cmp),
        .valid       (pick_answer_valid),
        .held        (pick_answer_held),
        .index       (pick_answer_index),
        .choice      (pick_answer_choice),
        .bank_held   (pick_answer_bank_held),
        .bank_index  (pick_answer_bank_index)
    );

    ptb_picker #(
        .STICKY  (1'b1),
        .ENTRIES (TRACKER_ENTRIES)
    ) u_pick_cmp (
        .clk         (clk),
        .rst_n       (rst_n),
        .want        (want_cmp),
        .open        (open_host_rsp_cmp),
        .open_common (1'b1),
        .skip        (late_answer),
        .withdraw    ('0),
        .advance     (host_answer_commit && host_answer_cmp),
        .valid       (pick_cmp_valid),
        .held        (pick_cmp_held),
        .index       (pick_cmp_index),
        .choice      (pick_cmp_choice),
        .bank_held   (pick_cmp_bank_held),
        .bank_index  (pick_cmp_bank_index)
    );

    // Alternate between snoop answers and Cmp when both wait
    logic answer_turn_cmp;

    assign host_answer_valid = pick_answer_valid || pick_cmp_valid;
    assign host_answer_cmp   = pick_cmp_valid && (!pick_answer_valid || answer_turn_cmp);
    assign host_answer_index = host_answer_cmp ? pick_cmp_index : pick_answer_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answer_turn_cmp <= 1'b0;
        end else if (host_answer_commit) begin
            answer_turn_cmp <= !host_answer_cmp;
        end
    end

    // Data out: alternate between the two directions
    logic         pick_host_data_valid;
    logic [6:0]   pick_host_data_index;
    logic         pick_chi_data_valid;
    logic         pick_host_data_held;
    logic         pick_chi_data_held;
    logic         compdata_pick;
    logic [6:0]   pick_chi_data_index;
    logic         data_turn_chi;
    logic         data_take_chi;
    logic [3:0]   pick_host_data_choice;
    logic [3:0][6:0] pick_host_data_first_index;
    logic            pick_host_data_second;
    logic [3:0]      pick_host_data_bank_second;
    logic [3:0]      pick_chi_data_bank_second;
    logic            pick_chi_data_second;
    logic [3:0]   pick_chi_data_choice;
    logic [3:0][6:0] pick_chi_data_first_index;
    logic [3:0][6:0] pick_host_data_second_index;
    logic [3:0][6:0] pick_chi_data_second_index;
    logic         memdata_pick;

    // Snoop locks applied at the last edge
    // A lock on a copy-back withdraws its held write data. Locks go to the
    // lower entry of a pair, whose lock also holds back the upper line, so a
    // held write of an odd entry is dropped for a lock on either entry of its
    // pair. For an odd entry without a pair that costs one cycle.
    logic       lock_seen_valid;
    logic [6:0] lock_seen_entry;
    logic [3:0] host_data_withdraw;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lock_seen_valid <= 1'b0;
        end else begin
            lock_seen_valid <= late_link_host_valid && late_link_host_check;
        end
    end

    always_ff @(posedge clk) begin
        lock_seen_entry <= late_link_host_value;
    end

    // Compare the lock with the write and snoop data pick of every bank
    // A pick that is not chosen must drop as well, or it would be offered
    // later without its check.
    for (genvar bank = 0; bank < 4; bank++) begin : g_lock_compare
        logic [6:0] pick;

        assign pick = pick_host_data_second_index[bank];

        assign host_data_withdraw[bank] = lock_seen_valid &&
                                          ((lock_seen_entry == pick) ||
                                           (lock_seen_entry == {pick[6:1], 1'b0}));
    end

    // Read data sent by the fast path is skipped as well until its entry knows
    // A beat that waits for its second try is skipped too, so that no bank
    // loads the entry in the cycle in which that try commits.
    ptb_data_picker #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_pick_host_data (
        .clk               (clk),
        .rst_n             (rst_n),
        .want_first        (want_memdata),
        .open_first        (open_host_dat_memdata),
        .want_second       (want_write_data | want_snoop_data),
        .open_second       (open_host_dat_vc1),
        .open_common       (1'b1),
        .skip              (skip_data),
        .withdraw_second   (host_data_withdraw),
        .advance           (data_commit && !data_take_chi),
        .valid             (pick_host_data_valid),
        .held              (pick_host_data_held),
        .first             (memdata_pick),
        .index             (pick_host_data_index),
        .choice            (pick_host_data_choice),
        .bank_second       (pick_host_data_bank_second),
        .second            (pick_host_data_second),
        .first_bank_index  (pick_host_data_first_index),
        .second_bank_index (pick_host_data_second_index)
    );

    ptb_data_picker #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_pick_chi_data (
        .clk               (clk),
        .rst_n             (rst_n),
        .want_first        (want_compdata),
        .open_first        (1'b1),
        .want_second       (want_ncb),
        .open_second       (1'b1),
        .open_common       (open_chi_dat),
        .skip              (skip_data),
        .withdraw_second   ('0),
        .advance           (data_commit && data_take_chi),
        .valid             (pick_chi_data_valid),
        .held              (pick_chi_data_held),
        .first             (compdata_pick),
        .index             (pick_chi_data_index),
        .choice            (pick_chi_data_choice),
        .bank_second       (pick_chi_data_bank_second),
        .second            (pick_chi_data_second),
        .first_bank_index  (pick_chi_data_first_index),
        .second_bank_index (pick_chi_data_second_index)
    );

    // Choose the direction from the held picks and their channels alone
    // A pick withdrawn for a lock still claims, and its picker offers nothing
    // valid, so that cycle is lost. The lock compare stays out of the claim
    // because the claim steers the record ports and the fast paths, whose
    // commits reach the credit counters at the ports.
    assign host_data_claim = pick_host_data_held &&
                             (memdata_pick ? open_host_dat_memdata : open_host_dat_vc1);
    assign chi_data_claim  = pick_chi_data_held && open_chi_dat;

    assign data_take_chi = chi_data_claim && (!host_data_claim || data_turn_chi);

    // Leave the other direction's record port to its other users
    assign data_memdata_held  = memdata_pick && !data_take_chi;
    assign data_valid    = data_take_chi ? pick_chi_data_valid : pick_host_data_valid;
    assign data_index    = data_take_chi ? pick_chi_data_index : pick_host_data_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_turn_chi <= 1'b0;
        end else if (data_commit) begin
            data_turn_chi <= !data_take_chi;
        end
    end

    // Fields of the picked entries
    logic [4:0]  snoop_gen;
    logic [4:0]  request_gen;
    logic [22:0] host_data_field;
    logic [22:0] chi_data_field;
    logic [7:0]  chi_data_origin_high;
    logic [2:0]  host_data_kind;
    logic [2:0]  chi_data_kind;
    logic [6:0]  host_data_link;
    logic [6:0]  chi_data_link;
    logic [4:0]  host_data_gen;
    logic [4:0]  chi_data_gen;
    logic        host_data_alone;
    logic        chi_data_alone;
    logic        host_data_upper;
    logic        chi_data_upper;
    logic [6:0]  host_data_line;
    logic [6:0]  chi_data_line;

    // Read the held pick of each bank
    // A bank reads only its own entries, on its own held index, and the
    // choice then takes one of the four results. A read of a bank that holds
    // nothing returns some field, which is used only with the picker's valid
    // or held flag.
    logic [3:0][4:0]  snoop_gen_bank;
    logic [3:0][4:0]  request_gen_bank;
    logic [3:0][4:0]  host_issue_gen_bank;
    logic [3:0][4:0]  host_issue_opcode_bank;
    logic [3:0]       host_issue_upper_bank;
    logic [3:0][4:0]  requester_gen_bank;
    logic [3:0]       requester_comp_bank;
    logic [3:0][13:0] answer_field_bank;
    logic [3:0][22:0] host_data_field_bank;
    logic [3:0][22:0] chi_data_field_bank;
    logic [3:0][7:0]  chi_data_origin_bank;
    logic [3:0][6:0]  host_data_link_bank;
    logic [3:0][6:0]  chi_data_link_bank;
    logic [3:0][4:0]  host_data_gen_bank;
    logic [3:0][4:0]  chi_data_gen_bank;
    logic [3:0][2:0]  host_data_kind_bank;
    logic [3:0][2:0]  chi_data_kind_bank;
    logic [3:0]       host_data_alone_bank;
    logic [3:0]       chi_data_alone_bank;
    logic [3:0]       host_data_upper_bank;
    logic [3:0]       chi_data_upper_bank;
    logic [1:0][3:0][22:0] host_data_field_set;
    logic [1:0][3:0][22:0] chi_data_field_set;
    logic [1:0][3:0][7:0]  chi_data_origin_set;
    logic [1:0][3:0][6:0]  host_data_link_set;
    logic [1:0][3:0][6:0]  chi_data_link_set;
    logic [1:0][3:0][4:0]  host_data_gen_set;
    logic [1:0][3:0][4:0]  chi_data_gen_set;
    logic [1:0][3:0][2:0]  host_data_kind_set;
    logic [1:0][3:0][2:0]  chi_data_kind_set;
    logic [1:0][3:0]       host_data_alone_set;
    logic [1:0][3:0]       chi_data_alone_set;
    logic [1:0][3:0]       host_data_upper_set;
    logic [1:0][3:0]       chi_data_upper_set;

    for (genvar bank = 0; bank < 4; bank++) begin : g_pick_bank
        localparam int SIZE  = 2 * ((TRACKER_ENTRIES + 7) / 8);
        localparam int LOW   = bank * SIZE;
        localparam int HIGH  = (LOW + SIZE < TRACKER_ENTRIES) ? LOW + SIZE : TRACKER_ENTRIES;
        localparam int SLICE = 32;

        logic [SLICE-1:0] snoop_select;
        logic [SLICE-1:0] request_select;
        logic [SLICE-1:0] host_issue_select;
        logic [SLICE-1:0] requester_select;
        logic [SLICE-1:0] answer_select;
        logic [1:0][SLICE-1:0] host_data_select;
        logic [1:0][SLICE-1:0] chi_data_select;

        // Decode each held index within the bank
        // A Cmp carries the host's tag from the record, so of the two answer
        // pickers only the snoop answers read their entries.
        for (genvar i = 0; i < SLICE; i++) begin : g_entry
            localparam bit MEMBER = (LOW + i < HIGH);

            assign snoop_select[i]      = MEMBER && (pick_snoop_bank_index[bank] == 7'(LOW + i));
            assign request_select[i]    = MEMBER && (pick_request_bank_index[bank] == 7'(LOW + i));
            assign host_issue_select[i] = MEMBER && (host_issue_bank_index[bank] == 7'(LOW + i));
            assign requester_select[i]  = MEMBER && (requester_bank_index[bank] == 7'(LOW + i));
            assign answer_select[i]     = MEMBER && (pick_answer_bank_index[bank] == 7'(LOW + i));
            assign host_data_select[0][i] = MEMBER && (pick_host_data_first_index[bank] == 7'(LOW + i));
            assign host_data_select[1][i] = MEMBER && (pick_host_data_second_index[bank] == 7'(LOW + i));
            assign chi_data_select[0][i]  = MEMBER && (pick_chi_data_first_index[bank] == 7'(LOW + i));
            assign chi_data_select[1][i]  = MEMBER && (pick_chi_data_second_index[bank] == 7'(LOW + i));
        end

        // Read the flags
        assign host_issue_upper_bank[bank] = (host_issue_select & entry_upper[LOW +: SLICE]) != '0;
        assign requester_comp_bank[bank]   = (requester_select & want_comp[LOW +: SLICE]) != '0;
        for (genvar set = 0; set < 2; set++) begin : g_data_flags
            assign host_data_alone_set[set][bank] = (host_data_select[set] & entry_alone[LOW +: SLICE]) != '0;
            assign chi_data_alone_set[set][bank]  = (chi_data_select[set] & entry_alone[LOW +: SLICE]) != '0;
            assign host_data_upper_set[set][bank] = (host_data_select[set] & entry_upper[LOW +: SLICE]) != '0;
            assign chi_data_upper_set[set][bank]  = (chi_data_select[set] & entry_upper[LOW +: SLICE]) != '0;
        end

        // Read the fields
        // The selects are one-hot, so the reads are OR trees rather than
        // chains of muxes.
        always_comb begin
            snoop_gen_bank[bank]         = '0;
            request_gen_bank[bank]       = '0;
            host_issue_gen_bank[bank]    = '0;
            host_issue_opcode_bank[bank] = '0;
            requester_gen_bank[bank]     = '0;
            answer_field_bank[bank]      = '0;
            for (int i = LOW; i < HIGH; i++) begin
                snoop_gen_bank[bank]         |= snoop_select[i-LOW] ? entry_gen[i] : '0;
                request_gen_bank[bank]       |= request_select[i-LOW] ? entry_gen[i] : '0;
                host_issue_gen_bank[bank]    |= host_issue_select[i-LOW] ? entry_gen[i] : '0;
                host_issue_opcode_bank[bank] |= host_issue_select[i-LOW] ? entry_field[i][17:13] : '0;
                requester_gen_bank[bank]     |= requester_select[i-LOW] ? entry_gen[i] : '0;
                answer_field_bank[bank]      |= answer_select[i-LOW] ? entry_field[i][13:0] : '0;
            end
        end
    end

    // Read both data picks of each bank
    // Each bank reads the picks of both sets from their held indices, and
    // the offer's set for the bank selects between the two reads, so the
    // late set choice steers 4 x 2 results instead of every entry's read.
    for (genvar bank = 0; bank < 4; bank++) begin : g_data_read
        localparam int SIZE = 2 * ((TRACKER_ENTRIES + 7) / 8);
        localparam int LOW  = bank * SIZE;
        localparam int HIGH = (LOW + SIZE < TRACKER_ENTRIES) ? LOW + SIZE : TRACKER_ENTRIES;

        for (genvar set = 0; set < 2; set++) begin : g_set
            always_comb begin
                host_data_field_set[set][bank] = '0;
                chi_data_field_set[set][bank]  = '0;
                chi_data_origin_set[set][bank] = '0;
                host_data_link_set[set][bank]  = '0;
                chi_data_link_set[set][bank]   = '0;
                host_data_gen_set[set][bank]   = '0;
                chi_data_gen_set[set][bank]    = '0;
                host_data_kind_set[set][bank]  = '0;
                chi_data_kind_set[set][bank]   = '0;
                for (int i = LOW; i < HIGH; i++) begin
                    host_data_field_set[set][bank] |= g_pick_bank[bank].host_data_select[set][i-LOW] ? entry_field[i] : '0;
                    chi_data_field_set[set][bank]  |= g_pick_bank[bank].chi_data_select[set][i-LOW] ? entry_field[i] : '0;
                    chi_data_origin_set[set][bank] |= g_pick_bank[bank].chi_data_select[set][i-LOW] ? entry_origin_high[i] : '0;
                    host_data_link_set[set][bank]  |= g_pick_bank[bank].host_data_select[set][i-LOW] ? entry_link[i] : '0;
                    chi_data_link_set[set][bank]   |= g_pick_bank[bank].chi_data_select[set][i-LOW] ? entry_link[i] : '0;
                    host_data_gen_set[set][bank]   |= g_pick_bank[bank].host_data_select[set][i-LOW] ? entry_id_gen[i] : '0;
                    chi_data_gen_set[set][bank]    |= g_pick_bank[bank].chi_data_select[set][i-LOW] ? entry_id_gen[i] : '0;
                    host_data_kind_set[set][bank]  |= g_pick_bank[bank].host_data_select[set][i-LOW] ? entry_data_kind[i] : '0;
                    chi_data_kind_set[set][bank]   |= g_pick_bank[bank].chi_data_select[set][i-LOW] ? entry_data_kind[i] : '0;
                end
            end
        end

        assign host_data_field_bank[bank]  = host_data_field_set[pick_host_data_bank_second[bank]][bank];
        assign chi_data_field_bank[bank]   = chi_data_field_set[pick_chi_data_bank_second[bank]][bank];
        assign chi_data_origin_bank[bank]  = chi_data_origin_set[pick_chi_data_bank_second[bank]][bank];
        assign host_data_link_bank[bank]   = host_data_link_set[pick_host_data_bank_second[bank]][bank];
        assign chi_data_link_bank[bank]    = chi_data_link_set[pick_chi_data_bank_second[bank]][bank];
        assign host_data_gen_bank[bank]    = host_data_gen_set[pick_host_data_bank_second[bank]][bank];
        assign chi_data_gen_bank[bank]     = chi_data_gen_set[pick_chi_data_bank_second[bank]][bank];
        assign host_data_kind_bank[bank]   = host_data_kind_set[pick_host_data_bank_second[bank]][bank];
        assign chi_data_kind_bank[bank]    = chi_data_kind_set[pick_chi_data_bank_second[bank]][bank];
        assign host_data_alone_bank[bank]  = host_data_alone_set[pick_host_data_bank_second[bank]][bank];
        assign chi_data_alone_bank[bank]   = chi_data_alone_set[pick_chi_data_bank_second[bank]][bank];
        assign host_data_upper_bank[bank]  = host_data_upper_set[pick_host_data_bank_second[bank]][bank];
        assign chi_data_upper_bank[bank]   = chi_data_upper_set[pick_chi_data_bank_second[bank]][bank];
    end

    // Take the chosen bank's fields
    always_comb begin
        snoop_gen         = '0;
        request_gen       = '0;
        host_issue_gen    = '0;
        host_issue_opcode = '0;
        host_issue_upper  = 1'b0;
        requester_gen     = '0;
        requester_comp    = 1'b0;
        host_answer_field = '0;
        host_data_field   = '0;
        chi_data_field    = '0;
        chi_data_origin_high = '0;
        host_data_link    = '0;
        chi_data_link     = '0;
        host_data_gen     = '0;
        chi_data_gen      = '0;
        host_data_kind    = '0;
        chi_data_kind     = '0;
        host_data_alone   = 1'b0;
        chi_data_alone    = 1'b0;
        host_data_upper   = 1'b0;
        chi_data_upper    = 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
            snoop_gen         |= pick_snoop_choice[bank] ? snoop_gen_bank[bank] : '0;
            request_gen       |= pick_request_choice[bank] ? request_gen_bank[bank] : '0;
            host_issue_gen    |= host_issue_choice[bank] ? host_issue_gen_bank[bank] : '0;
            host_issue_opcode |= host_issue_choice[bank] ? host_issue_opcode_bank[bank] : '0;
            host_issue_upper  |= host_issue_choice[bank] && host_issue_upper_bank[bank];
            requester_gen     |= requester_choice[bank] ? requester_gen_bank[bank] : '0;
            requester_comp    |= requester_choice[bank] && requester_comp_bank[bank];
            host_answer_field |= pick_answer_choice[bank] ? answer_field_bank[bank] : '0;
            host_data_field   |= pick_host_data_choice[bank] ? host_data_field_bank[bank] : '0;
            chi_data_field    |= pick_chi_data_choice[bank] ? chi_data_field_bank[bank] : '0;
            chi_data_origin_high |= pick_chi_data_choice[bank] ? chi_data_origin_bank[bank] : '0;
            host_data_link    |= pick_host_data_choice[bank] ? host_data_link_bank[bank] : '0;
            chi_data_link     |= pick_chi_data_choice[bank] ? chi_data_link_bank[bank] : '0;
            host_data_gen     |= pick_host_data_choice[bank] ? host_data_gen_bank[bank] : '0;
            chi_data_gen      |= pick_chi_data_choice[bank] ? chi_data_gen_bank[bank] : '0;
            host_data_kind    |= pick_host_data_choice[bank] ? host_data_kind_bank[bank] : '0;
            chi_data_kind     |= pick_chi_data_choice[bank] ? chi_data_kind_bank[bank] : '0;
            host_data_alone   |= pick_host_data_choice[bank] && host_data_alone_bank[bank];
            chi_data_alone    |= pick_chi_data_choice[bank] && chi_data_alone_bank[bank];
            host_data_upper   |= pick_host_data_choice[bank] && host_data_upper_bank[bank];
            chi_data_upper    |= pick_chi_data_choice[bank] && chi_data_upper_bank[bank];
        end
    end

    assign reissue_gen    = reissue_snoop ? snoop_gen : request_gen;
    assign host_data_line = host_data_alone ? host_data_link : pick_host_data_index;
    assign chi_data_line  = chi_data_alone ? chi_data_link : pick_chi_data_index;

    assign data_field    = data_take_chi ? chi_data_field : host_data_field;
    assign data_origin   = {chi_data_origin_high, chi_data_field[22:18], chi_data_field[11:2]};
    assign data_kind     = data_take_chi ? chi_data_kind : host_data_kind;
    assign data_line     = data_take_chi ? chi_data_line : host_data_line;
    assign data_gen      = data_take_chi ? chi_data_gen : host_data_gen;
    assign data_upper    = data_take_chi ? chi_data_upper : host_data_upper;
    assign data_go_state = data_field[1:0];
    assign data_bogus    = data_field[12] && (data_kind == DATA_WRITE);

    // An answered snoop releases the copy-back it read from
    logic       host_lock_remove;
    logic       chi_lock_remove;
    logic       lock_remove;
    logic [6:0] lock_remove_index;

    assign host_lock_remove  = (host_data_kind == DATA_SNOOP) && host_data_alone;
    assign chi_lock_remove   = (chi_data_kind == DATA_SNOOP) && chi_data_alone;
    assign lock_remove       = data_take_chi ? chi_lock_remove : host_lock_remove;
    assign lock_remove_index = data_take_chi ? chi_data_field[20:14] : host_data_field[20:14];

    // Register the commits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            late_reissue_valid    <= 1'b0;
            late_host_issue_valid <= 1'b0;
            late_requester_valid  <= 1'b0;
            late_answer_valid     <= 1'b0;
            late_data_valid       <= 1'b0;
            late_fast_valid       <= 1'b0;
            late_lock_valid       <= 1'b0;
        end else begin
            late_reissue_valid    <= reissue_commit;
            late_host_issue_valid <= host_issue_commit || follow_commit;
            late_requester_valid  <= requester_commit;
            late_answer_valid     <= host_answer_commit;
            late_data_valid       <= data_commit;
            late_fast_valid       <= fast_data_commit || retry_data_commit;
            late_lock_valid       <= data_commit && lock_remove;
        end
    end

    // The host issue picker and the upper line of a read never commit together
    always_ff @(posedge clk) begin
        late_reissue_index    <= reissue_index;
        late_host_issue_index <= follow_commit ? follow_index : host_issue_index;
        late_requester_comp   <= requester_comp;
        late_requester_index  <= requester_index;
        late_answer_index     <= host_answer_index;
        late_data_index       <= data_index;
        late_fast_index       <= retry_data_commit ? retry_index : w_event_index;
        late_lock_index       <= lock_remove_index;
    end

    // Commits back into the entries
    logic [127:0] late_requester_pair;

    assign late_requester_pair  = with_upper(late_requester, entry_upper);
    assign issue_commit         = late_reissue | late_host_issue;
    assign follow_event         = follow_defer ? index_one_hot(follow_index) : '0;
    assign dbid_commit          = late_requester_comp ? '0 : late_requester_pair;
    assign comp_commit          = late_requester_comp ? late_requester_pair : '0;
    assign host_response_commit = late_answer;
    assign data_commit_vector   = late_data;
    assign lock_remove_data     = late_lock;

    // Check a snoop against a copy-back whose DBIDResp committed in its L1 cycle
    // The snoop's hold came too late to stop that DBIDResp, and the entry
    // applies the commit only at the end of this cycle, so copyback_open does
    // not show it yet. The hit is read from flops beside the target search,
    // which stays as it is.
    logic [127:0] waiting_hits;

    assign waiting_hits = to_lower(s2_host_hits & copyback_waiting, entry_upper);
    assign commit_check = late_requester_valid && !late_requester_comp && waiting_hits[late_requester_index];
    assign commit_link  = late_requester_index;

    // Messages that have left a port, seen one cycle later
    // The port's ready input then ends in these flops instead of in the
    // entries' next-state logic.
    logic       seen_host_dat_valid;
    logic [6:0] seen_host_dat_index;
    logic       seen_chi_dat_valid;
    logic [6:0] seen_chi_dat_index;
    logic       seen_host_rsp_valid;
    logic [6:0] seen_host_rsp_index;
    logic       seen_chi_rsp_valid;
    logic [6:0] seen_chi_rsp_index;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seen_host_dat_valid <= 1'b0;
            seen_chi_dat_valid  <= 1'b0;
            seen_host_rsp_valid <= 1'b0;
            seen_chi_rsp_valid  <= 1'b0;
        end else begin
            seen_host_dat_valid <= left_host_dat_valid;
            seen_chi_dat_valid  <= left_chi_dat_valid;
            seen_host_rsp_valid <= left_host_rsp_valid;
            seen_chi_rsp_valid  <= left_chi_rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        seen_host_dat_index <= left_host_dat_index;
        seen_chi_dat_index  <= left_chi_dat_index;
        seen_host_rsp_index <= left_host_rsp_index;
        seen_chi_rsp_index  <= left_chi_rsp_index;
    end

    // The same events for the entries, one copy for each group of eight
    // A copy holds the low index bits of the last message to its own group,
    // so an entry decodes its event from flops of its group and no index
    // reaches every entry.
    logic [15:0]  group_host_dat_valid;
    logic [15:0]  group_chi_dat_valid;
    logic [15:0]  group_host_rsp_valid;
    logic [15:0]  group_chi_rsp_valid;
    logic [2:0]   group_host_dat_low [16];
    logic [2:0]   group_chi_dat_low  [16];
    logic [2:0]   group_host_rsp_low [16];
    logic [2:0]   group_chi_rsp_low  [16];
    logic [127:0] host_dat_left;
    logic [127:0] chi_dat_left;
    logic [127:0] host_rsp_left;
    logic [127:0] chi_rsp_left;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_host_dat_valid <= '0;
            group_chi_dat_valid  <= '0;
            group_host_rsp_valid <= '0;
            group_chi_rsp_valid  <= '0;
        end else begin
            for (int g = 0; g < 16; g++) begin
                group_host_dat_valid[g] <= left_host_dat_valid && (left_host_dat_index[6:3] == 4'(g));
                group_chi_dat_valid[g]  <= left_chi_dat_valid && (left_chi_dat_index[6:3] == 4'(g));
                group_host_rsp_valid[g] <= left_host_rsp_valid && (left_host_rsp_index[6:3] == 4'(g));
                group_chi_rsp_valid[g]  <= left_chi_rsp_valid && (left_chi_rsp_index[6:3] == 4'(g));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 16; g++) begin
            if (left_host_dat_index[6:3] == 4'(g)) begin
                group_host_dat_low[g] <= left_host_dat_index[2:0];
            end
            if (left_chi_dat_index[6:3] == 4'(g)) begin
                group_chi_dat_low[g] <= left_chi_dat_index[2:0];
            end
            if (left_host_rsp_index[6:3] == 4'(g)) begin
                group_host_rsp_low[g] <= left_host_rsp_index[2:0];
            end
            if (left_chi_rsp_index[6:3] == 4'(g)) begin
                group_chi_rsp_low[g] <= left_chi_rsp_index[2:0];
            end
        end
    end

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            host_dat_left[i] = group_host_dat_valid[i/8] && (group_host_dat_low[i/8] == 3'(i%8));
            chi_dat_left[i]  = group_chi_dat_valid[i/8] && (group_chi_dat_low[i/8] == 3'(i%8));
            host_rsp_left[i] = group_host_rsp_valid[i/8] && (group_host_rsp_low[i/8] == 3'(i%8));
            chi_rsp_left[i]  = group_chi_rsp_valid[i/8] && (group_chi_rsp_low[i/8] == 3'(i%8));
        end
    end

    assign data_left_event = host_dat_left | chi_dat_left;
    assign rsp_left_event  = host_rsp_left | with_upper(chi_rsp_left, entry_upper);

    // Completions seen by waiting entries one cycle later

    logic       host_free_a_valid;
    logic [6:0] host_free_a_index;
    logic       host_free_b_valid;
    logic [6:0] host_free_b_index;
    logic       fabric_free_a_valid;
    logic [6:0] fabric_free_a_index;
    logic       fabric_free_b_valid;
    logic [6:0] fabric_free_b_index;
    logic       fabric_free_c_valid;
    logic [6:0] fabric_free_c_index;
    logic       read_done;
    logic [6:0] read_done_lower;

    logic [127:0] read_done_hit;

    // The last CompData of a fabric read without CompAck frees it once it has left
    // Each pair decodes the event from its own flags, and only the wakeup of
    // waiting entries goes through the index muxes, into flops.
    assign read_done_hit   = chi_dat_left & entry_no_ack_last;
    assign read_done_event = with_upper(to_lower(read_done_hit, entry_upper), entry_upper);
    assign read_done       = seen_chi_dat_valid && entry_no_ack_last[seen_chi_dat_index];
    assign read_done_lower = {seen_chi_dat_index[6:1], seen_chi_dat_index[0] && !entry_upper[seen_chi_dat_index]};

    // An entry is free once its last message has left its port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            host_free_a_valid   <= 1'b0;
            host_free_b_valid   <= 1'b0;
            fabric_free_a_valid <= 1'b0;
            fabric_free_b_valid <= 1'b0;
            fabric_free_c_valid <= 1'b0;
        end else begin
            host_free_a_valid   <= seen_host_dat_valid;
            host_free_b_valid   <= seen_host_rsp_valid;
            fabric_free_a_valid <= chi_response_compack;
            fabric_free_b_valid <= seen_chi_rsp_valid;
            fabric_free_c_valid <= read_done;
        end
    end

    always_ff @(posedge clk) begin
        host_free_a_index   <= seen_host_dat_index;
        host_free_b_index   <= seen_host_rsp_index;
        fabric_free_a_index <= chi_response_index;
        fabric_free_b_index <= seen_chi_rsp_index;
        fabric_free_c_index <= read_done_lower;
    end

    // Copies of the completion indices, one per bank
    // A waiter can lie in any bank, so every bank gets all five. Each copy is
    // written in its own way and differs only while its valid flag is low.
    logic [6:0] host_free_a_copy   [BANKS];
    logic [6:0] host_free_b_copy   [BANKS];
    logic [6:0] fabric_free_a_copy [BANKS];
    logic [6:0] fabric_free_b_copy [BANKS];
    logic [6:0] fabric_free_c_copy [BANKS];

    assign host_free_a_copy[0]   = host_free_a_index;
    assign host_free_b_copy[0]   = host_free_b_index;
    assign fabric_free_a_copy[0] = fabric_free_a_index;
    assign fabric_free_b_copy[0] = fabric_free_b_index;
    assign fabric_free_c_copy[0] = fabric_free_c_index;

    always_ff @(posedge clk) begin
        if (seen_host_dat_valid) begin
            host_free_a_copy[1] <= seen_host_dat_index;
        end
        if (seen_host_rsp_valid) begin
            host_free_b_copy[1] <= seen_host_rsp_index;
        end
        if (chi_response_compack) begin
            fabric_free_a_copy[1] <= chi_response_index;
        end
        if (seen_chi_rsp_valid) begin
            fabric_free_b_copy[1] <= seen_chi_rsp_index;
        end
        if (read_done) begin
            fabric_free_c_copy[1] <= read_done_lower;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            host_free_a_copy[2]   <= '0;
            host_free_b_copy[2]   <= '0;
            fabric_free_a_copy[2] <= '0;
            fabric_free_b_copy[2] <= '0;
            fabric_free_c_copy[2] <= '0;
        end else begin
            host_free_a_copy[2]   <= seen_host_dat_index;
            host_free_b_copy[2]   <= seen_host_rsp_index;
            fabric_free_a_copy[2] <= chi_response_index;
            fabric_free_b_copy[2] <= seen_chi_rsp_index;
            fabric_free_c_copy[2] <= read_done_lower;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            host_free_a_copy[3]   <= '0;
            host_free_b_copy[3]   <= '0;
            fabric_free_a_copy[3] <= '0;
            fabric_free_b_copy[3] <= '0;
            fabric_free_c_copy[3] <= '0;
        end else begin
            if (seen_host_dat_valid) begin
                host_free_a_copy[3] <= seen_host_dat_index;
            end
            if (seen_host_rsp_valid) begin
                host_free_b_copy[3] <= seen_host_rsp_index;
            end
            if (chi_response_compack) begin
                fabric_free_a_copy[3] <= chi_response_index;
            end
            if (seen_chi_rsp_valid) begin
                fabric_free_b_copy[3] <= seen_chi_rsp_index;
            end
            if (read_done) begin
                fabric_free_c_copy[3] <= read_done_lower;
            end
        end
    end

    // Copy-back check of a snoop by full line address

    typedef enum logic [2:0] {
        CHECK_IDLE,
        CHECK_HOST_READ,
        CHECK_HOST_DATA,
        CHECK_FABRIC_READ,
        CHECK_FABRIC_DATA,
        CHECK_BEAT
    } check_state_t;

    check_state_t check_state;
    logic [6:0]   check_snoop;
    logic [6:0]   check_target_index;
    logic [6:0]   check_line_index;
    logic [39:0]  check_address;
    logic [7:0]   check_pick;
    logic [6:0]   check_pick_link;
    logic         check_match;
    logic [6:0]   check_match_line;
    logic         check_line_void;

    // Check snoops in the order in which they met a copy-back, so that the
    // first snoop of a line gets its buffered data
    localparam int CHECK_QUEUE = 16;

    logic [6:0] check_queue [CHECK_QUEUE];
    logic [3:0] check_queue_read;
    logic [3:0] check_queue_write;
    logic [4:0] check_queue_count;
    logic       check_queue_take;

    // Stop taking snoops while the three in I1, L1 and L2 could fill the queue
    // The flag is registered from the next count, so it equals the compare of
    // the count and the host port's decision starts from a flop. Both
    // outcomes of L2 are compared ahead, and its check only selects one.
    logic [4:0] check_queue_count_kept;

    assign check_queue_count_kept = check_queue_count - {4'd0, check_queue_take};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_queue_room <= 1'b1;
        end else if (host_check) begin
            check_queue_room <= (check_queue_count_kept <= 5'(CHECK_QUEUE - 4));
        end else begin
            check_queue_room <= (check_queue_count_kept <= 5'(CHECK_QUEUE - 3));
        end
    end
    logic check_answer_open;
    logic check_answer_block;
    assign check_queue_take = (check_state == CHECK_IDLE) && (check_queue_count != 5'd0) && !check_answer_block;

    // Write the snoop in L2 at the write pointer in every cycle
    // That entry is free unless the queue is full, and only a checked snoop
    // moves the pointer on, so the check decision stays out of the enables.
    always_ff @(posedge clk) begin
        if (check_queue_count != 5'(CHECK_QUEUE)) begin
            check_queue[check_queue_write] <= s2_host_index;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_queue_read  <= '0;
            check_queue_write <= '0;
            check_queue_count <= '0;
        end else begin
            if (host_check) begin
                check_queue_write <= check_queue_write + 4'd1;
            end
            if (check_queue_take) begin
                check_queue_read <= check_queue_read + 4'd1;
            end
            check_queue_count <= host_check ? check_queue_count_kept + 5'd1 : check_queue_count_kept;
        end
    end

    assign check_pick      = {check_queue_count != 5'd0, check_queue[check_queue_read]};
    // A snoop queued in the last cycle has its link still on its way to the entry
    assign check_pick_link = (late_link_host_valid && (late_link_host_index == check_pick[6:0])) ?
                             late_link_host_value : entry_link[check_pick[6:0]];

    // Same line, or either line of a pair
    always_comb begin
        if (fabric_record_word[63]) begin
            check_match = (check_address[39:1] == fabric_record_data[39:1]);
        end else begin
            check_match = (check_address == fabric_record_data[39:0]);
        end
        check_match_line = {check_target_index[6:1], check_target_index[0] | (fabric_record_word[63] && check_address[0])};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_state <= CHECK_IDLE;
        end else begin
            case (check_state)
                CHECK_IDLE: begin
                    if (check_pick[7] && !check_answer_block) begin
                        check_state <= CHECK_HOST_READ;
                    end
                end
                CHECK_HOST_READ: begin
                    if (check_host_grant) begin
                        check_state <= CHECK_HOST_DATA;
                    end
                end
                CHECK_HOST_DATA: begin
                    check_state <= CHECK_FABRIC_READ;
                end
                CHECK_FABRIC_READ: begin
                    if (check_fabric_grant) begin
                        check_state <= CHECK_FABRIC_DATA;
                    end
                end
                CHECK_FABRIC_DATA: begin
                    if (check_match) begin
                        check_state <= CHECK_BEAT;
                    end else begin
                        check_state <= CHECK_IDLE;
                    end
                end
                CHECK_BEAT: begin
                    if (entry_data_in[check_line_index]) begin
                        check_state <= CHECK_IDLE;
                    end
                end
                default: begin
                    check_state <= CHECK_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if ((check_state == CHECK_IDLE) && check_pick[7] && !check_answer_block) begin
            check_snoop        <= check_pick[6:0];
            check_target_index <= check_pick_link;
        end
        if (check_state == CHECK_HOST_DATA) begin
            check_address <= host_record_data[39:0];
        end
        if (check_state == CHECK_FABRIC_DATA) begin
            check_line_index <= check_match_line;
        end
    end

    assign check_host_read    = (check_state == CHECK_HOST_READ);
    assign check_host_index   = check_snoop;
    assign check_fabric_read  = (check_state == CHECK_FABRIC_READ);
    assign check_fabric_index = check_target_index;

    // Register the outcome of a check, and apply it in the next cycle
    // The record compare and the line's flags arrive late, so they end in
    // these flops. The snoop, target and line indices still hold in the next
    // cycle, because a new check loads them only at the end of that cycle.
    logic check_no_match;
    logic check_line_data;
    logic check_line_bogus;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_no_match  <= 1'b0;
            check_line_data <= 1'b0;
        end else begin
            check_no_match  <= (check_state == CHECK_FABRIC_DATA) && !check_match;
            check_line_data <= (check_state == CHECK_BEAT) && entry_data_in[check_line_index];
        end
    end

    // Hold the next check until the buffered answer has committed
    // The answer picker serves waiting answers in entry order, not in
    // arrival order, so a second answer of the same line could leave first.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_answer_open <= 1'b0;
        end else if (check_line_data) begin
            check_answer_open <= 1'b1;
        end else if (host_answer_commit && !host_answer_cmp && (host_answer_index == check_snoop)) begin
            check_answer_open <= 1'b0;
        end
    end

    assign check_answer_block = check_answer_open || check_line_data;

    always_ff @(posedge clk) begin
        check_line_bogus <= entry_field[check_line_index][12];
    end

    // Answer RspIHitI without data once the line is bogus: its beat came with
    // resp I, or it has already answered a snoop and the host may have written
    // the line since
    assign check_line_void = check_line_data && check_line_bogus;

    assign check_forward     = check_no_match ? index_one_hot(check_snoop) : '0;
    assign lock_remove_check = (check_no_match || check_line_void) ? index_one_hot(check_target_index) : '0;
    assign check_alone       = (check_line_data && !check_line_bogus) ? index_one_hot(check_snoop) : '0;
    assign bogus_set         = check_line_data ? index_one_hot(check_line_index) : '0;
    assign check_quiet       = check_line_void ? index_one_hot(check_snoop) : '0;

    // Entries

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        if (i < TRACKER_ENTRIES) begin : g_live
            localparam int PARTNER = i ^ 1;

            // Give the parity as a parameter, because Icarus misreads i in
            // the output ports that follow a compare of i in a port expression
            localparam bit UPPER = (i % 2 == 1);
            localparam int BANK  = i / BANK_ENTRIES;

            logic [4:0] partner_gen;
            logic       partner_data_in;
            logic       partner_out_sent;
            logic       partner_left;
            logic       partner_lock_busy;

            if (PARTNER < TRACKER_ENTRIES) begin : g_partner
                assign partner_gen       = entry_gen[PARTNER];
                assign partner_data_in   = entry_data_in[PARTNER];
                assign partner_out_sent  = entry_out_sent[PARTNER];
                assign partner_left      = entry_left[PARTNER];
                assign partner_lock_busy = entry_lock_busy[PARTNER];
            end else begin : g_no_partner
                assign partner_gen       = '0;
                assign partner_data_in   = 1'b0;
                assign partner_out_sent  = 1'b0;
                assign partner_left      = 1'b0;
                assign partner_lock_busy = 1'b0;
            end

            ptb_tracker_entry u_entry (
                .clk                   (clk),
                .rst_n                 (rst_n),
                .host_tag              (s1_host_tag_copy[BANK]),
                .host_class            (host_match_class),
                .host_line             (s1_host_line_copy[BANK]),
                .fabric_tag            (s1_fabric_tag_copy[BANK]),
                .host_hit              (host_hit[i]),
                .host_line_hit         (host_line_hit[i]),
                .fabric_hit            (fabric_hit[i]),
                .fabric_snoop_hit      (fabric_snoop_hit[i]),
                .alloc_host            (alloc_host[i]),
                .alloc_host_snoop      (s1_host_snoop),
                .alloc_host_write      (s1_host_write),
                .alloc_host_tag        (s1_host_tag_copy[BANK]),
                .alloc_host_uqid       (s1_host_origin[11:0]),
                .alloc_fabric          (alloc_fabric[i]),
                .alloc_fabric_write    (s1_fabric_write),
                .alloc_fabric_copyback (s1_fabric_copyback),
                .alloc_fabric_pair     (s1_fabric_pair),
                .alloc_fabric_upper    (s1_fabric_pair && UPPER),
                .alloc_fabric_no_ack   (!s1_fabric_ack && !s1_fabric_write),
                .alloc_fabric_opcode   (s1_fabric_opcode),
                .alloc_fabric_origin   ({s1_fabric_srcid, s1_fabric_txnid}),
                .alloc_fabric_tag      (s1_fabric_tag_copy[BANK]),
                .decide_host           (decide_host[i]),
                .decide_host_wait      (host_wait || host_hold),
                .decide_host_check     (host_check),
                .decide_fabric         (decide_fabric[i]),
                .decide_fabric_wait    (fabric_wait),
                .decide_fabric_merge   (fabric_merge),
                .decide_fabric_window  (fabric_window),
                .link_host_write       (link_host_write[i]),
                .link_host_check       (late_link_host_check),
                .link_host_value       (link_host_copy[BANK]),
                .link_fabric_write     (link_fabric_write[i]),
                .link_fabric_value     (link_fabric_copy[BANK]),
                .tail_clear            (tail_clear[i]),
                .lock_add              (lock_add[i]),
                .fast_commit           (fast_commit[i]),
                .fast_defer            (fast_defer[i]),
                .follow_defer          (follow_event[i]),
                .host_free_a_valid     (host_free_a_valid),
                .host_free_a_index     (host_free_a_copy[BANK]),
                .host_free_b_valid     (host_free_b_valid),
                .host_free_b_index     (host_free_b_copy[BANK]),
                .fabric_free_a_valid   (fabric_free_a_valid),
                .fabric_free_a_index   (fabric_free_a_copy[BANK]),
                .fabric_free_b_valid   (fabric_free_b_valid),
                .fabric_free_b_index   (fabric_free_b_copy[BANK]),
                .fabric_free_c_valid   (fabric_free_c_valid),
                .fabric_free_c_index   (fabric_free_c_copy[BANK]),
                .go_event              (go_event[i]),
                .go_value              (host_response_state),
                .gowp_event            (gowp_event[i]),
                .gowp_uqid             (host_response_uqid),
                .compack_event         (compack_event[i]),
                .read_done_event       (read_done_event[i]),
                .comp_event            (comp_event[i]),
                .dbid_event            (dbid_event[i]),
                .dbid_value            (chi_response_dbid_value),
                .answer_event          (answer_event[i]),
                .answer_code           (chi_response_code),
                .data_event            (data_event[i]),
                .data_code             (beat_code),
                .data_bogus            (beat_bogus),
                .fast_sent             (late_fast[i]),
                .merge_dbid_event      (merge_dbid_event[i]),
                .window_release        (window_release[i]),
                .issue_commit          (issue_commit[i]),
                .dbid_commit           (dbid_commit[i]),
                .comp_commit           (comp_commit[i]),
                .host_response_commit  (host_response_commit[i]),
                .data_commit           (data_commit_vector[i]),
                .data_left             (data_left_event[i]),
                .rsp_left              (rsp_left_event[i]),
                .lock_remove           ({lock_remove_data[i], lock_remove_check[i]}),
                .check_forward         (check_forward[i]),
                .check_alone           (check_alone[i]),
                .check_line            (check_line_index),
                .bogus_set             (bogus_set[i]),
                .check_quiet           (check_quiet[i]),
                .snoop_block           (snoop_block[i]),
                .snoop_mark            (snoop_mark[i]),
                .snoop_drain_start     (snoop_drain_start),
                .snoop_drain_done      (snoop_drain_done),
                .snoop_old             (snoop_old[i]),
                .want_snoop_drain      (want_snoop_drain[i]),
                .copyback_waiting      (copyback_waiting[i]),
                .partner_gen           (partner_gen),
                .partner_data_in       (partner_data_in),
                .partner_out_sent      (partner_out_sent),
                .partner_left          (partner_left),
                .partner_lock_busy     (partner_lock_busy),
                .data_in               (entry_data_in[i]),
                .out_sent              (entry_out_sent[i]),
                .left                  (entry_left[i]),
                .lock_busy             (entry_lock_busy[i]),
                .valid                 (entry_valid[i]),
                .upper                 (entry_upper[i]),
                .tail                  (entry_tail[i]),
                .gen                   (entry_gen[i]),
                .id_gen                (entry_id_gen[i]),
                .field                 (entry_field[i]),
                .origin_high           (entry_origin_high[i]),
                .link                  (entry_link[i]),
                .data_kind             (entry_data_kind[i]),
                .alone                 (entry_alone[i]),
                .go_in                 (entry_go_in[i]),
                .go_hold               (entry_go_hold[i]),
                .copyback_open         (entry_copyback_open[i]),
                .lock_full             (entry_lock_full[i]),
                .no_ack_last           (entry_no_ack_last[i]),
                .expect_go             (expect_go[i]),
                .expect_gowp           (expect_gowp[i]),
                .expect_compack        (expect_compack[i]),
                .expect_comp           (expect_comp[i]),
                .expect_dbid           (expect_dbid[i]),
                .expect_answer         (expect_answer[i]),
                .expect_rwd            (expect_rwd[i]),
                .expect_h2d            (expect_h2d[i]),
                .expect_compdata       (expect_compdata[i]),
                .expect_write_line     (expect_write_line[i]),
                .expect_merge_beat     (expect_merge_beat[i]),
                .want_reissue_snoop    (want_reissue_snoop[i]),
                .want_reissue_request  (want_reissue_request[i]),
                .want_fabric_issue     (want_fabric_issue[i]),
                .want_dbid             (want_dbid[i]),
                .want_comp             (want_comp[i]),
                .want_snoop_response   (want_snoop_response[i]),
                .want_cmp              (want_cmp[i]),
                .want_memdata          (want_memdata[i]),
                .want_write_data       (want_write_data[i]),
                .want_snoop_data       (want_snoop_data[i]),
                .want_compdata         (want_compdata[i]),
                .want_ncb              (want_ncb[i]),
                .want_check            (want_check[i])
            );
        end else begin : g_absent
            // Events toward indices beyond TRACKER_ENTRIES have no receiver
            /* verilator lint_off UNUSEDSIGNAL */
            logic no_receiver;
            assign no_receiver = alloc_host[i] | answer_event[i] | bogus_set[i] | check_alone[i] | check_forward[i] |
                                 comp_commit[i] | comp_event[i] | compack_event[i] | data_commit_vector[i] |
                                 data_event[i] | dbid_commit[i] | dbid_event[i] | decide_host[i] | follow_event[i] |
                                 go_event[i] | gowp_event[i] | host_response_commit[i] | issue_commit[i] |
                                 lock_add[i] | lock_remove_check[i] | lock_remove_data[i] | merge_dbid_event[i] |
                                 read_done_event[i] | alloc_fabric[i] | decide_fabric[i] | tail_clear[i] |
                                 fast_commit[i] | fast_defer[i] | window_release[i] | data_left_event[i] |
                                 rsp_left_event[i] | check_quiet[i] | snoop_block[i] | snoop_mark[i];
            /* verilator lint_on UNUSEDSIGNAL */

            assign entry_data_in[i]        = 1'b0;
            assign entry_out_sent[i]       = 1'b0;
            assign entry_left[i]           = 1'b0;
            assign entry_lock_busy[i]      = 1'b0;
            assign entry_valid[i]          = 1'b1;
            assign entry_upper[i]          = 1'b0;
            assign entry_tail[i]           = 1'b0;
            assign entry_gen[i]            = '0;
            assign entry_id_gen[i]         = '0;
            assign entry_field[i]          = '0;
            assign entry_origin_high[i]    = '0;
            assign entry_link[i]           = '0;
            assign entry_data_kind[i]      = DATA_SNOOP;
            assign entry_alone[i]          = 1'b0;
            assign entry_go_in[i]          = 1'b0;
            assign entry_go_hold[i]        = 1'b0;
            assign entry_copyback_open[i]  = 1'b0;
            assign entry_lock_full[i]      = 1'b0;
            assign entry_no_ack_last[i]    = 1'b0;
            assign host_hit[i]             = 1'b0;
            assign host_line_hit[i]        = 1'b0;
            assign fabric_hit[i]           = 1'b0;
            assign fabric_snoop_hit[i]     = 1'b0;
            assign snoop_old[i]            = 1'b0;
            assign want_snoop_drain[i]     = 1'b0;
            assign copyback_waiting[i]     = 1'b0;
            assign expect_go[i]            = 1'b0;
            assign expect_gowp[i]          = 1'b0;
            assign expect_compack[i]       = 1'b0;
            assign expect_comp[i]          = 1'b0;
            assign expect_dbid[i]          = 1'b0;
            assign expect_answer[i]        = 1'b0;
            assign expect_rwd[i]           = 1'b0;
            assign expect_h2d[i]           = 1'b0;
            assign expect_compdata[i]      = 1'b0;
            assign expect_write_line[i]    = 1'b0;
            assign expect_merge_beat[i]    = 1'b0;
            assign want_reissue_snoop[i]   = 1'b0;
            assign want_reissue_request[i] = 1'b0;
            assign want_fabric_issue[i]    = 1'b0;
            assign want_dbid[i]            = 1'b0;
            assign want_comp[i]            = 1'b0;
            assign want_snoop_response[i]  = 1'b0;
            assign want_cmp[i]             = 1'b0;
            assign want_memdata[i]         = 1'b0;
            assign want_write_data[i]      = 1'b0;
            assign want_snoop_data[i]      = 1'b0;
            assign want_compdata[i]        = 1'b0;
            assign want_ncb[i]             = 1'b0;
            assign want_check[i]           = 1'b0;
        end
    end

    // Status

    logic beat_unknown;

    assign beat_unknown = beat_valid && !beat_from_host && !chi_beat_known;

    // Count stale responses two cycles late
    // Each group of eight entries registers whether one of them took the
    // response, so no accept tree crosses the die in one cycle.
    logic [127:0] chi_taken;
    logic [127:0] host_taken;
    logic [15:0]  chi_group_taken;
    logic [15:0]  host_group_taken;
    logic         chi_stale_check;
    logic         host_stale_check;
    logic         beat_stale_check;

    assign chi_taken  = compack_hit | comp_event | dbid_event | answer_event;
    assign host_taken = go_event | gowp_event;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chi_group_taken  <= '0;
            host_group_taken <= '0;
            chi_stale_check  <= 1'b0;
            host_stale_check <= 1'b0;
            beat_stale_check <= 1'b0;
            stale_events     <= '0;
        end else begin
            for (int g = 0; g < 16; g++) begin
                chi_group_taken[g]  <= (chi_taken[8*g +: 8] != '0);
                host_group_taken[g] <= (host_taken[8*g +: 8] != '0);
            end
            chi_stale_check  <= chi_response_valid && chi_response_known;
            host_stale_check <= host_response_go || host_response_gowp;
            beat_stale_check <= beat_valid && !beat_unknown;
            stale_events     <= {1'b0,
                                 beat_stale_check && !w_write,
                                 chi_stale_check && (chi_group_taken == '0),
                                 host_stale_check && (host_group_taken == '0)};
        end
    end

    assign error_events = {beat_unknown,
                           chi_response_valid && !chi_response_known,
                           host_response_valid && !host_response_go && !host_response_gowp};

    // Count live entries over two cycles, per bank and then over the banks
    localparam int BANK_COUNT_BITS = $clog2(BANK_ENTRIES + 1);

    logic [BANK_COUNT_BITS-1:0] occupancy_bank [BANKS];
    logic [BANK_COUNT_BITS-1:0] bank_sum       [BANKS];

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            bank_sum[b] = '0;
            for (int i = b * BANK_ENTRIES; i < (b + 1) * BANK_ENTRIES && i < TRACKER_ENTRIES; i++) begin
                bank_sum[b] = bank_sum[b] + BANK_COUNT_BITS'(entry_valid[i]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int b = 0; b < BANKS; b++) begin
                occupancy_bank[b] <= '0;
            end
            occupancy <= '0;
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                occupancy_bank[b] <= bank_sum[b];
            end
            occupancy <= 8'(occupancy_bank[0]) + 8'(occupancy_bank[1]) + 8'(occupancy_bank[2]) +
                         8'(occupancy_bank[3]);
        end
    end

endmodule
