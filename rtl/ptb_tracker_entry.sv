// Tracker entry

module ptb_tracker_entry (
    input  logic        clk,
    input  logic        rst_n,

    // CAM lookup, both ports
    input  logic [11:0] host_tag,
    input  logic [1:0]  host_class,
    input  logic        host_line,
    input  logic [11:0] fabric_tag,
    output logic        host_hit,
    output logic        host_line_hit,
    output logic        fabric_hit,
    output logic        fabric_snoop_hit,

    // allocation by the host port
    input  logic        alloc_host,
    input  logic        alloc_host_snoop,
    input  logic        alloc_host_write,
    input  logic [11:0] alloc_host_tag,
    input  logic [11:0] alloc_host_uqid,

    // allocation by the fabric port
    input  logic        alloc_fabric,
    input  logic        alloc_fabric_write,
    input  logic        alloc_fabric_copyback,
    input  logic        alloc_fabric_pair,
    input  logic        alloc_fabric_upper,
    input  logic        alloc_fabric_no_ack,
    input  logic [4:0]  alloc_fabric_opcode,
    input  logic [22:0] alloc_fabric_origin,
    input  logic [11:0] alloc_fabric_tag,

    // L2 decisions
    input  logic        decide_host,
    input  logic        decide_host_wait,
    input  logic        decide_host_check,
    input  logic        decide_fabric,
    input  logic        decide_fabric_wait,
    input  logic        decide_fabric_merge,
    input  logic        decide_fabric_window,
    input  logic        tail_clear,

    // links written one cycle after L2
    input  logic        link_host_write,
    input  logic        link_host_check,
    input  logic [6:0]  link_host_value,
    input  logic        link_fabric_write,
    input  logic [6:0]  link_fabric_value,
    input  logic        lock_add,

    // A stage of a new request
    input  logic        fast_commit,
    input  logic        fast_defer,
    input  logic        follow_defer,

    // completions seen one cycle late
    input  logic        host_free_a_valid,
    input  logic [6:0]  host_free_a_index,
    input  logic        host_free_b_valid,
    input  logic [6:0]  host_free_b_index,
    input  logic        fabric_free_a_valid,
    input  logic [6:0]  fabric_free_a_index,
    input  logic        fabric_free_b_valid,
    input  logic [6:0]  fabric_free_b_index,
    input  logic        fabric_free_c_valid,
    input  logic [6:0]  fabric_free_c_index,

    // responses
    input  logic        go_event,
    input  logic [1:0]  go_value,
    input  logic        gowp_event,
    input  logic [11:0] gowp_uqid,
    input  logic        compack_event,
    input  logic        read_done_event,
    input  logic        comp_event,
    input  logic        dbid_event,
    input  logic [22:0] dbid_value,
    input  logic        answer_event,
    input  logic [1:0]  answer_code,
    input  logic        data_event,
    input  logic [1:0]  data_code,
    input  logic        data_bogus,

    // write combining
    input  logic        merge_dbid_event,
    input  logic        window_release,

    // picker commits
    input  logic        issue_commit,
    input  logic        dbid_commit,
    input  logic        comp_commit,
    input  logic        host_response_commit,
    input  logic        data_commit,
    input  logic        fast_sent,
    input  logic        data_left,
    input  logic        rsp_left,
    input  logic [1:0]  lock_remove,

    // copy-back check
    input  logic        check_forward,
    input  logic        check_alone,
    input  logic [6:0]  check_line,
    input  logic        bogus_set,
    input  logic        check_quiet,

    // copy-back DBIDResp held behind snoops of its tag
    input  logic        snoop_block,
    input  logic        snoop_mark,
    input  logic        snoop_drain_start,
    input  logic        snoop_drain_done,
    output logic        snoop_old,
    output logic        want_snoop_drain,
    output logic        copyback_waiting,

    // pair partner
    input  logic [4:0]  partner_gen,
    input  logic        partner_data_in,
    input  logic        partner_out_sent,
    input  logic        partner_left,
    input  logic        partner_lock_busy,
    output logic        data_in,
    output logic        out_sent,
    output logic        left,
    output logic        lock_busy,

    // state
    output logic        valid,
    output logic        upper,
    output logic        tail,
    output logic [4:0]  gen,
    output logic [4:0]  id_gen,
    output logic [22:0] field,
    output logic [7:0]  origin_high,
    output logic [6:0]  link,
    output logic [2:0]  data_kind,
    output logic        alone,
    output logic        go_in,
    output logic        go_hold,
    output logic        copyback_open,
    output logic        lock_full,
    output logic        no_ack_last,

    // expected responses
    output logic        expect_go,
    output logic        expect_gowp,
    output logic        expect_compack,
    output logic        expect_comp,
    output logic        expect_dbid,
    output logic        expect_answer,
    output logic        expect_rwd,
    output logic        expect_h2d,
    output logic        expect_compdata,
    output logic        expect_write_line,
    output logic        expect_merge_beat,

    // picker requests
    output logic        want_reissue_snoop,
    output logic        want_reissue_request,
    output logic        want_fabric_issue,
    output logic        want_dbid,
    output logic        want_comp,
    output logic        want_snoop_response,
    output logic        want_cmp,
    output logic        want_memdata,
    output logic        want_write_data,
    output logic        want_snoop_data,
    output logic        want_compdata,
    output logic        want_ncb,
    output logic        want_check
);

    import ptb_pkg::*;

    logic [1:0]  entry_class;
    logic        write;
    logic        pair;
    logic [11:0] tag;
    logic        copyback;
    logic        merged;
    logic        no_ack;
    logic        chained;
    logic        hold;
    logic        check;
    logic        in_window;
    logic        released;
    logic        issue_pend;
    logic        issued;
    logic        dbid_pend;
    logic        dbid_sent;
    logic        dbid_in;
    logic        comp_in;
    logic        answered;
    logic        rsp_pend;
    logic        dat_pend;
    logic        rsp_wait;
    logic        dat_wait;
    logic        final_sent;
    logic        rsp_wait_next;
    logic        dat_wait_next;
    logic [4:0]  lock;
    logic        snoop_wait;
    logic        snoop_armed;
    logic        drain_member;
    logic        holds_copyback;

    logic        is_hreq;
    logic        is_freq;
    logic        is_hsnp;
    logic        hreq_read;
    logic        hreq_write;
    logic        freq_read;
    logic        freq_write;
    logic        host_snoop;
    logic        host_request;
    logic        fabric_request;
    logic [6:0]  link_now;
    logic        link_match_a;
    logic        link_match_b;
    logic        link_match_c;
    logic        wake;
    logic        hold_wake;
    logic        merge_wake;
    logic        snoop_answer;
    logic        answered_next;
    logic        rsp_pend_next;
    logic        dat_pend_next;
    logic        free;
    logic        rsp_clear;
    logic        dat_clear;
    logic        lock_any;

    assign is_hreq = (entry_class == CLASS_HREQ);
    assign is_freq = (entry_class == CLASS_FREQ);
    assign is_hsnp = (entry_class == CLASS_HSNP);

    // Combine the kind flags
    assign host_request   = hreq_read || hreq_write;
    assign fabric_request = freq_read || freq_write;

    // CAM compare
    assign host_hit   = valid && (entry_class == host_class) && (tag == host_tag);
    assign fabric_hit = valid && is_freq && (tag == fabric_tag);

    // Narrow the host hit to this entry's own line of a pair
    assign host_line_hit = host_hit && (!pair || (upper == host_line));

    // Snoop of the same tag not yet answered
    assign fabric_snoop_hit = valid && is_hsnp && !answered && (tag == fabric_tag);

    // Completion of the entry this one waits on
    // A link decided in L2 reaches the entry a cycle later, so in that cycle
    // the completions are compared with the incoming value.
    always_comb begin
        if (link_host_write) begin
            link_now = link_host_value;
        end else if (link_fabric_write) begin
            link_now = link_fabric_value;
        end else begin
            link_now = link;
        end
    end

    always_comb begin
        if (is_hreq) begin
            link_match_a = host_free_a_valid && (link_now == host_free_a_index);
            link_match_b = host_free_b_valid && (link_now == host_free_b_index);
        end else begin
            link_match_a = fabric_free_a_valid && (link_now == fabric_free_a_index);
            link_match_b = fabric_free_b_valid && (link_now == fabric_free_b_index);
        end
    end

    // A fabric read without CompAck completes with its last CompData
    assign link_match_c = !is_hreq && fabric_free_c_valid && (link_now == fabric_free_c_index);

    assign wake       = chained && (link_match_a || link_match_b || link_match_c);
    assign hold_wake  = hold && (link_match_a || link_match_c);
    assign merge_wake = merged && !released && link_match_b;

    // Snoop answers
    assign snoop_answer  = host_snoop && (answer_event || data_event || check_alone || check_quiet);
    assign answered_next = answered || snoop_answer;
    assign rsp_pend_next = snoop_answer || (rsp_pend && !host_response_commit);
    assign dat_pend_next = (host_snoop && (data_event || check_alone)) || (dat_pend && !data_commit);
    assign rsp_wait_next = (rsp_wait || host_response_commit) && !rsp_left;
    assign dat_wait_next = (dat_wait || data_commit) && !data_left;

    // Nothing left to send or to see leave
    // The commits only select here, so the output pick into a commit does not
    // also run through the pending and waiting flags.
    assign rsp_clear = host_response_commit ? rsp_left : (!rsp_pend && (!rsp_wait || rsp_left));
    assign dat_clear = data_commit ? data_left : (!dat_pend && (!dat_wait || data_left));

    // Lock count after this cycle's add and removes
    // The sums come from the count alone, and the late add and remove bits
    // only select one of them.
    logic [4:0] lock_up;
    logic [4:0] lock_down;
    logic [4:0] lock_down_two;
    logic [4:0] lock_next;

    assign lock_up       = lock + 5'd1;
    assign lock_down     = lock - 5'd1;
    assign lock_down_two = lock - 5'd2;

    always_comb begin
        case ({lock_add, lock_remove})
            3'b100:                 lock_next = lock_up;
            3'b001, 3'b010, 3'b111: lock_next = lock_down;
            3'b011:                 lock_next = lock_down_two;
            default:                lock_next = lock;
        endcase
    end

    // Completion of this entry
    // A snoop is answered only once, so the free need not wait for this
    // cycle's answer events, which come late.
    assign free = ((hreq_write || freq_write) && rsp_left) ||
                  (hreq_read && data_left) ||
                  (freq_read && (compack_event || read_done_event)) ||
                  (host_snoop && answered && rsp_clear && dat_clear);

    // Transaction kind, written at allocation
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_class <= CLASS_HREQ;
            write       <= 1'b0;
            copyback    <= 1'b0;
            pair        <= 1'b0;
            upper       <= 1'b0;
            no_ack      <= 1'b0;
        end else if (alloc_host || alloc_fabric) begin
            entry_class <= alloc_host ? (alloc_host_snoop ? CLASS_HSNP : CLASS_HREQ) : CLASS_FREQ;
            write       <= alloc_host ? alloc_host_write : alloc_fabric_write;
            copyback    <= alloc_fabric && alloc_fabric_copyback;
            pair        <= alloc_fabric && alloc_fabric_pair;
            upper       <= alloc_fabric && alloc_fabric_upper;
            no_ack      <= alloc_fabric && alloc_fabric_no_ack;
        end
    end

    // Kind flags, set at allocation and cleared with valid
    // They repeat valid, the class and the write bit, so that each want,
    // expect and free term starts from one flop instead of three.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hreq_read  <= 1'b0;
            hreq_write <= 1'b0;
            freq_read  <= 1'b0;
            freq_write <= 1'b0;
            host_snoop <= 1'b0;
        end else if (alloc_host || alloc_fabric) begin
            hreq_read  <= alloc_host && !alloc_host_snoop && !alloc_host_write;
            hreq_write <= alloc_host && !alloc_host_snoop && alloc_host_write;
            freq_read  <= !alloc_host && !alloc_fabric_write;
            freq_write <= !alloc_host && alloc_fabric_write;
            host_snoop <= alloc_host && alloc_host_snoop;
        end else if (free) begin
            hreq_read  <= 1'b0;
            hreq_write <= 1'b0;
            freq_read  <= 1'b0;
            freq_write <= 1'b0;
            host_snoop <= 1'b0;
        end
    end

    // Valid and tail, which the free clears
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
            tail  <= 1'b0;
        end else if (alloc_host || alloc_fabric) begin
            valid <= 1'b1;
            tail  <= 1'b0;
        end else if (free) begin
            valid <= 1'b0;
            tail  <= 1'b0;
        end else if (decide_host && !is_hsnp) begin
            tail <= 1'b1;
        end else if (decide_fabric && !decide_fabric_merge && !upper) begin
            tail <= 1'b1;
        end else if (tail_clear) begin
            tail <= 1'b0;
        end
    end

    // Advance the generation in the cycle after the free
    // A freed entry is counted as free from the next cycle on and is given
    // out at the earliest two cycles later, so the new generation is in place
    // before any lookup reads it, and the late free ends in one flop here.
    logic freed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            freed <= 1'b0;
            gen   <= 5'd0;
        end else begin
            freed <= free;
            if (freed) begin
                gen <= gen + 5'd1;
            end
        end
    end

    // Control and progress state, held clear while the entry is not valid
    // An entry is freed only once every wait, pending message and lock has
    // ended, and no event reaches it in the cycle it is allocated. Neither the
    // free nor the allocation therefore needs to reach these flops, and the
    // late events pass only a few gates to them. A core reset clears them
    // through the valid bit one cycle later, which keeps them off the reset
    // tree.
    always_ff @(posedge clk) begin
        if (!valid) begin
            chained    <= 1'b0;
            hold       <= 1'b0;
            check      <= 1'b0;
            merged     <= 1'b0;
            in_window  <= 1'b0;
            released   <= 1'b0;
            issue_pend <= 1'b0;
            issued     <= 1'b0;
            dbid_pend  <= 1'b0;
            dbid_sent  <= 1'b0;
            data_in    <= 1'b0;
            go_in      <= 1'b0;
            dbid_in    <= 1'b0;
            comp_in    <= 1'b0;
            out_sent   <= 1'b0;
            left       <= 1'b0;
            final_sent <= 1'b0;
            rsp_wait   <= 1'b0;
            dat_wait   <= 1'b0;
            answered   <= 1'b0;
            rsp_pend   <= 1'b0;
            dat_pend   <= 1'b0;
            alone      <= 1'b0;
            lock       <= 5'd0;
        end else begin
            // wait behind an older request or a fabric read
            if (decide_host && decide_host_wait && !host_snoop) begin
                chained <= 1'b1;
            end else if (decide_fabric && decide_fabric_wait) begin
                chained <= 1'b1;
            end else if (wake) begin
                chained <= 1'b0;
            end

            if (decide_host && decide_host_wait && host_snoop) begin
                hold <= 1'b1;
            end else if (hold_wake) begin
                hold <= 1'b0;
            end

            if (decide_host && decide_host_check) begin
                check <= 1'b1;
            end else if (check_forward || check_alone || check_quiet) begin
                check <= 1'b0;
            end

            // write combining
            if (decide_fabric && decide_fabric_merge) begin
                merged <= 1'b1;
            end

            if (decide_fabric && decide_fabric_window) begin
                in_window <= 1'b1;
            end else if (window_release) begin
                in_window <= 1'b0;
            end

            if (merge_wake) begin
                released <= 1'b1;
            end

            // issue
            if (fast_defer && !freq_write) begin
                issue_pend <= 1'b1;
            end else if (follow_defer) begin
                issue_pend <= 1'b1;
            end else if (wake && !freq_write) begin
                issue_pend <= 1'b1;
            end else if (hold_wake || check_forward) begin
                issue_pend <= 1'b1;
            end else if (issue_commit) begin
                issue_pend <= 1'b0;
            end

            if (fast_commit && !freq_write && !(freq_read && upper)) begin
                issued <= 1'b1;
            end else if (issue_commit) begin
                issued <= 1'b1;
            end

            // DBIDResp to the requester
            if (fast_defer && freq_write && !upper) begin
                dbid_pend <= 1'b1;
            end else if (wake && freq_write && !upper) begin
                dbid_pend <= 1'b1;
            end else if (merge_dbid_event) begin
                dbid_pend <= 1'b1;
            end else if (dbid_commit) begin
                dbid_pend <= 1'b0;
            end

            if ((fast_commit && freq_write) || dbid_commit) begin
                dbid_sent <= 1'b1;
            end

            // responses and data
            if (data_event) begin
                data_in <= 1'b1;
            end

            if (go_event || gowp_event) begin
                go_in <= 1'b1;
            end

            if (dbid_event) begin
                dbid_in <= 1'b1;
            end

            if (comp_event) begin
                comp_in <= 1'b1;
            end

            if (data_commit || fast_sent) begin
                out_sent <= 1'b1;
            end

            if (data_left) begin
                left <= 1'b1;
            end

            if (host_response_commit || comp_commit) begin
                final_sent <= 1'b1;
            end

            answered <= answered_next;
            rsp_pend <= rsp_pend_next;
            dat_pend <= dat_pend_next;
            rsp_wait <= rsp_wait_next;
            dat_wait <= dat_wait_next;

            if (check_alone) begin
                alone <= 1'b1;
            end

            lock <= lock_next;
        end
    end

    // Wide fields, meaningful only while valid
    always_ff @(posedge clk) begin
        if (alloc_host || alloc_fabric) begin
            tag <= alloc_host ? alloc_host_tag : alloc_fabric_tag;
        end
    end

    // Returned-ID field, laid out by class:
    //   HREQ  {home SrcID, DBID} from DBIDResp
    //   HSNP  lock holder [20:14], answer code [13:12], UQID [11:0]
    //   FREQ  opcode [17:13], bogus [12], UQID [11:0] of a write, GO state [1:0] of a read
    // A FREQ also keeps its originator ID {SrcID, TxnID} in the bits that a
    // read leaves free: ID [22:15] in origin_high, [14:10] in field [22:18]
    // and [9:0] in field [11:2]. CompData then needs no read of the fabric
    // record, whose port host issues use.
    always_ff @(posedge clk) begin
        if (alloc_host) begin
            field[11:0] <= alloc_host_uqid;
        end else if (alloc_fabric) begin
            field[11:2] <= alloc_fabric_origin[9:0];
        end else if (dbid_event) begin
            field[11:0] <= dbid_value[11:0];
        end else if (gowp_event) begin
            field[11:0] <= gowp_uqid;
        end else if (go_event) begin
            field[1:0] <= go_value;
        end
    end

    always_ff @(posedge clk) begin
        if (alloc_fabric) begin
            field[22:12] <= {alloc_fabric_origin[14:10], alloc_fabric_opcode, 1'b0};
        end else if (dbid_event) begin
            field[22:12] <= dbid_value[22:12];
        end else if ((data_event && data_bogus && is_freq) || bogus_set) begin
            field[12] <= 1'b1;
        end else if (answer_event) begin
            field[13:12] <= answer_code;
        end else if (data_event && is_hsnp) begin
            field[13:12] <= data_code;
        end else if (check_alone) begin
            field[13:12] <= SNOOP_IFWDM;
        end else if (check_quiet) begin
            field[13:12] <= SNOOP_IHITI;
        end else if (link_host_write && link_host_check) begin
            field[20:14] <= link_host_value;
        end
    end

    always_ff @(posedge clk) begin
        if (alloc_fabric) begin
            origin_high <= alloc_fabric_origin[22:15];
        end
    end

    always_ff @(posedge clk) begin
        if (link_host_write) begin
            link <= link_host_value;
        end else if (link_fabric_write) begin
            link <= link_fabric_value;
        end else if (check_alone) begin
            link <= check_line;
        end
    end


    // Hold a copy-back's DBIDResp while a snoop of its tag may be at the fabric
    // The hold ends with a drain, which waits until every marked snoop that was
    // live when the drain started has been answered. A new snoop of the tag
    // restarts the hold.
    always_ff @(posedge clk) begin
        if (!valid) begin
            snoop_wait  <= 1'b0;
            snoop_armed <= 1'b0;
        end else if (snoop_block && copyback && !dbid_sent) begin
            snoop_wait  <= 1'b1;
            snoop_armed <= 1'b0;
        end else if (snoop_drain_start && snoop_wait) begin
            snoop_armed <= 1'b1;
        end else if (snoop_drain_done && snoop_armed) begin
            snoop_wait  <= 1'b0;
            snoop_armed <= 1'b0;
        end
    end

    // Mark a snoop that met a copy-back without DBIDResp, so that only marked
    // snoops are waited for
    always_ff @(posedge clk) begin
        if (alloc_host || alloc_fabric) begin
            holds_copyback <= 1'b0;
        end else if (snoop_mark) begin
            holds_copyback <= 1'b1;
        end
    end

    // Join every drain that starts after allocation
    // A snoop allocated at the edge that starts a drain joins it too.
    always_ff @(posedge clk) begin
        if (snoop_drain_start) begin
            drain_member <= 1'b1;
        end else if (alloc_host) begin
            drain_member <= 1'b0;
        end
    end

    assign snoop_old        = host_snoop && !answered && holds_copyback && drain_member;
    assign want_snoop_drain = valid && snoop_wait && !snoop_armed && dbid_pend;
    assign copyback_waiting = valid && copyback && !dbid_sent;

    // Status
    // The one data message of an entry follows from its class
    always_comb begin
        case (entry_class)
            CLASS_HREQ: data_kind = write ? DATA_NCB : DATA_MEMDATA;
            CLASS_FREQ: data_kind = write ? DATA_WRITE : DATA_COMPDATA;
            default:    data_kind = DATA_SNOOP;
        endcase
    end

    assign id_gen        = upper ? partner_gen : gen;
    // Count every snoop that can wait for this copy-back (the check queue and
    // the checker hold 17, and two lines give data), so lock_full is never
    // reached and no snoop passes a buffered copy-back to the fabric. A lock
    // added in this cycle counts already, because it comes a cycle after L2.
    assign lock_busy     = (lock != 5'd0);
    assign lock_full     = (lock == 5'd31) || ((lock == 5'd30) && lock_add);
    assign lock_any      = upper ? partner_lock_busy : lock_busy;
    assign go_hold       = &{freq_read, issued, go_in};
    assign copyback_open = &{fabric_request, copyback, dbid_sent, !go_in};

    // Expected responses
    assign expect_go         = &{freq_read, issued, !go_in};
    assign expect_gowp       = &{freq_write, !merged, issued, !go_in};
    assign expect_compack    = &{freq_read, !no_ack, !upper, out_sent, (!pair || partner_out_sent)};
    assign no_ack_last       = &{freq_read, no_ack, (!pair || partner_left)};
    assign expect_comp       = &{hreq_write, issued, !comp_in};
    assign expect_dbid       = &{hreq_write, issued, !dbid_in};
    assign expect_answer     = &{host_snoop, issued, !answered};
    assign expect_rwd        = &{hreq_write, !data_in};
    assign expect_h2d        = &{freq_read, issued, !data_in};
    assign expect_compdata   = &{hreq_read, issued, !data_in};
    assign expect_write_line = &{freq_write, !merged, dbid_sent, !data_in};
    assign expect_merge_beat = &{fabric_request, merged, dbid_sent, !data_in};

    // Picker requests
    assign want_reissue_snoop   = host_snoop && issue_pend;
    assign want_reissue_request = host_request && issue_pend;
    assign want_fabric_issue    = (freq_read && issue_pend) ||
                                  (freq_write && !merged && dbid_sent && data_in && (!pair || partner_data_in) &&
                                   !in_window && !issued);
    assign want_dbid            = fabric_request && dbid_pend && !snoop_wait;
    assign want_comp            = freq_write && !upper &&
                                  !final_sent && ((merged && released) ||
                                   (!merged && left && (!pair || partner_left) && !lock_busy));
    assign want_snoop_response  = host_snoop && rsp_pend;
    assign want_cmp             = &{hreq_write, comp_in, left, !final_sent};
    assign want_memdata         = &{hreq_read, data_in, !out_sent};
    assign want_write_data      = &{freq_write, !merged, issued, go_in, !out_sent, !lock_any};
    assign want_snoop_data      = host_snoop && dat_pend;
    assign want_compdata        = &{freq_read, issued, go_in, data_in, !out_sent};
    assign want_ncb             = &{hreq_write, data_in, dbid_in, !out_sent};
    assign want_check           = host_snoop && check && !link_host_write;

endmodule
