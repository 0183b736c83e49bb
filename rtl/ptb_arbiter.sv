// Outbound arbiter

module ptb_arbiter (
    input  logic         clk,
    input  logic         rst_n,

    // links and configuration
    input  logic         host_link_open,
    input  logic         chi_link_open,
    input  logic         host_link_start,
    input  logic         chi_link_start,
    input  logic [24:0]  credit_host_init,
    input  logic [19:0]  credit_chi_init,
    input  logic [10:0]  node_id,
    input  logic [10:0]  home_id,

    // host link, outbound
    output logic         host_tx_req_valid,
    input  logic         host_tx_req_ready,
    output logic [79:0]  host_tx_req_hdr,
    input  logic         host_tx_req_crd,
    output logic         host_tx_rsp_valid,
    input  logic         host_tx_rsp_ready,
    output logic         host_tx_rsp_vc,
    output logic [31:0]  host_tx_rsp_hdr,
    input  logic [1:0]   host_tx_rsp_crd,
    output logic         host_tx_dat_valid,
    input  logic         host_tx_dat_ready,
    output logic         host_tx_dat_vc,
    output logic [15:0]  host_tx_dat_id,
    output logic [63:0]  host_tx_dat_be,
    output logic [511:0] host_tx_dat_data,
    input  logic [1:0]   host_tx_dat_crd,

    // CHI fabric, outbound
    output logic         chi_tx_req_valid,
    input  logic         chi_tx_req_ready,
    output logic [111:0] chi_tx_req_hdr,
    input  logic         chi_tx_req_crd,
    output logic         chi_tx_rsp_valid,
    input  logic         chi_tx_rsp_ready,
    output logic [55:0]  chi_tx_rsp_hdr,
    input  logic         chi_tx_rsp_crd,
    output logic         chi_tx_snp_valid,
    input  logic         chi_tx_snp_ready,
    output logic [79:0]  chi_tx_snp_hdr,
    input  logic         chi_tx_snp_crd,
    output logic         chi_tx_dat_valid,
    input  logic         chi_tx_dat_ready,
    output logic [63:0]  chi_tx_dat_hdr,
    output logic [63:0]  chi_tx_dat_be,
    output logic [511:0] chi_tx_dat_data,
    input  logic         chi_tx_dat_crd,

    // first issue of new requests
    input  logic         host_fast_valid,
    input  logic         host_fast_snoop,
    input  logic [6:0]   host_fast_index,
    input  logic [4:0]   host_fast_gen,
    input  logic [6:0]   host_fast_opcode,
    input  logic [39:0]  host_fast_address,
    output logic         host_fast_commit,
    input  logic         fabric_fast_valid,
    input  logic         fabric_fast_write,
    input  logic [6:0]   fabric_fast_index,
    input  logic [4:0]   fabric_fast_gen,
    input  logic         fabric_fast_pair,
    input  logic [4:0]   fabric_fast_gen_upper,
    input  logic [4:0]   fabric_fast_opcode,
    input  logic [39:0]  fabric_fast_address,
    input  logic [11:0]  fabric_fast_txnid,
    input  logic [10:0]  fabric_fast_srcid,
    output logic         fabric_fast_commit,
    output logic         follow_commit,
    output logic         follow_defer,
    output logic [6:0]   follow_index,

    // read data sent in the cycle it is written
    input  logic         fast_data_valid,
    input  logic         fast_data_chi,
    input  logic [6:0]   fast_data_record,
    input  logic [6:0]   fast_data_line,
    input  logic [4:0]   fast_data_gen,
    input  logic [1:0]   fast_data_go_state,
    input  logic         fast_data_upper,
    output logic         fast_data_commit,
    output logic         retry_data_commit,

    // channels open to the tracker's pickers
    output logic         open_chi_req,
    output logic         open_chi_snp,
    output logic         open_host_req,
    output logic         open_chi_rsp,
    output logic         open_host_rsp_snoop,
    output logic         open_host_rsp_cmp,
    output logic         open_host_dat_memdata,
    output logic         open_host_dat_vc1,
    output logic         open_chi_dat,

    // pickers
    input  logic [1:0]   reissue_snoop_waiting,
    input  logic [1:0]   reissue_request_waiting,
    input  logic [1:0]   host_issue_waiting,
    input  logic [1:0]   requester_waiting,
    input  logic [1:0]   host_data_waiting,
    input  logic [1:0]   chi_data_waiting,
    input  logic         reissue_valid,
    input  logic         reissue_snoop,
    input  logic [6:0]   reissue_index,
    input  logic [4:0]   reissue_gen,
    output logic         reissue_commit,
    input  logic         host_issue_valid,
    input  logic         host_issue_held,
    input  logic [6:0]   host_issue_index,
    input  logic [4:0]   host_issue_gen,
    input  logic [4:0]   host_issue_opcode,
    input  logic         host_issue_upper,
    output logic         host_issue_commit,
    input  logic         requester_valid,
    input  logic         requester_held,
    input  logic         requester_comp,
    input  logic [6:0]   requester_index,
    input  logic [4:0]   requester_gen,
    output logic         requester_commit,
    input  logic         host_answer_valid,
    input  logic         host_answer_cmp,
    input  logic [6:0]   host_answer_index,
    input  logic [13:0]  host_answer_field,
    output logic         host_answer_commit,
    input  logic         data_valid,
    input  logic [2:0]   data_kind,
    input  logic         data_memdata_held,
    input  logic         host_data_claim,
    input  logic         chi_data_claim,
    input  logic [6:0]   data_index,
    input  logic [6:0]   data_line,
    input  logic [22:0]  data_field,
    input  logic [22:0]  data_origin,
    input  logic [4:0]   data_gen,
    input  logic [1:0]   data_go_state,
    input  logic         data_bogus,
    input  logic         data_upper,
    output logic         data_commit,

    // copy-back check reads
    input  logic         check_host_read,
    input  logic [6:0]   check_host_index,
    output logic         check_host_grant,
    input  logic         check_fabric_read,
    input  logic [6:0]   check_fabric_index,
    output logic         check_fabric_grant,

    // record macros
    output logic         host_record_read,
    output logic [6:0]   host_record_index,
    input  logic [62:0]  host_record_data,
    output logic         fabric_record_read,
    output logic [6:0]   fabric_record_index,
    input  logic [62:0]  fabric_record_data,

    // line buffer read port
    output logic         buffer_read,
    output logic [6:0]   buffer_line,
    output logic         buffer_full_line,
    input  logic [511:0] buffer_data,
    input  logic [63:0]  buffer_be,

    // messages that have left their port
    output logic         left_host_dat_valid,
    output logic [6:0]   left_host_dat_index,
    output logic         left_chi_dat_valid,
    output logic [6:0]   left_chi_dat_index,
    output logic         left_host_rsp_valid,
    output logic [6:0]   left_host_rsp_index,
    output logic         left_chi_rsp_valid,
    output logic [6:0]   left_chi_rsp_index
);

    import ptb_pkg::*;

    // Outbound credits

    logic credit_host_req;
    logic credit_host_rsp0;
    logic credit_host_rsp1;
    logic credit_host_dat0;
    logic credit_host_dat1;
    logic credit_chi_req;
    logic credit_chi_rsp;
    logic credit_chi_snp;
    logic credit_chi_dat;

    logic spend_host_req;
    logic spend_host_rsp0;
    logic spend_host_rsp1;
    logic spend_host_dat0;
    logic spend_host_dat1;
    logic spend_chi_req;
    logic spend_chi_rsp;
    logic spend_chi_snp;
    logic spend_chi_dat;

    ptb_credit_counter u_credit_host_req (
        .clk       (clk),
        .rst_n     (rst_n),
        .open      (host_link_open),
        .start     (host_link_start),
        .init      (credit_host_init[4:0]),
        .credit_in (host_tx_req_crd),
        .spend     (spend_host_req),
        .available (credit_host_req)
    );

    ptb_credit_counter u_credit_host_rsp0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .open      (host_link_open),
        .start     (host_link_start),
        .init      (credit_host_init[9:5]),
        .credit_in (host_tx_rsp_crd[0]),
        .spend     (spend_host_rsp0),
        .available (credit_host_rsp0)
    );

    ptb_credit_counter u_credit_host_rsp1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .open      (host_link_open),
        .start     (host_link_start),
        .init      (credit_host_init[14:10]),
        .credit_in (host_tx_rsp_crd[1]),
        .spend     (spend_host_rsp1),
        .available (credit_host_rsp1)
    );

    ptb_credit_counter u_credit_host_dat0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .open      (host_link_open),
        .start     (host_link_start),
        .init      (credit_host_init[19:15]),
        .credit_in (host_tx_dat_crd[0]),
        .spend     (spend_host_dat0),
        .available (credit_host_dat0)
    );

    ptb_credit_counter u_credit_host_dat1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .open      (host_link_open),
        .start     (host_link_start),
        .init      (credit_host_init[24:20]),
        .credit_in (host_tx_dat_crd[1]),
        .spend     (spend_host_dat1),
        .available (credit_host_dat1)
    );

    ptb_credit_counter u_credit_chi_req (
        .clk       (clk),
        .rst_n     (rst_n),
        .open      (chi_link_open),
        .start     (chi_link_start),
        .init      (credit_chi_init[4:0]),
        .credit_in (chi_tx_req_crd),
        .spend     (spend_chi_req),
        .available (credit_chi_req)
    );

    ptb_credit_counter u_credit_chi_rsp (
        .clk       (clk),
        .rst_n     (rst_n),
        .open      (chi_link_open),
        .start     (chi_link_start),
        .init      (credit_chi_init[9:5]),
        .credit_in (chi_tx_rsp_crd),
        .spend     (spend_chi_rsp),
        .available (credit_chi_rsp)
    );

    ptb_credit_counter u_credit_chi_snp (
        .clk       (clk),
        .rst_n     (rst_n),
        .open      (chi_link_open),
        .start     (chi_link_start),
        .init      (credit_chi_init[14:10]),
        .credit_in (chi_tx_snp_crd),
        .spend     (spend_chi_snp),
        .available (credit_chi_snp)
    );

    ptb_credit_counter u_credit_chi_dat (
        .clk       (clk),
        .rst_n     (rst_n),
        .open      (chi_link_open),
        .start     (chi_link_start),
        .init      (credit_chi_init[19:15]),
        .credit_in (chi_tx_dat_crd),
        .spend     (spend_chi_dat),
        .available (credit_chi_dat)
    );

    // Room in the output registers, registered in each queue
    logic room_host_req;
    logic room_host_rsp;
    logic room_host_dat;
    logic room_chi_req;
    logic room_chi_rsp;
    logic room_chi_snp;
    logic room_chi_dat;

    // Formation registers, one message per channel
    logic        form_chi_req_valid;
    logic        form_chi_req_record;
    logic [6:0]  form_chi_req_opcode;
    logic [11:0] form_chi_req_txnid;
    logic [39:0] form_chi_req_address;

    logic        form_chi_snp_valid;
    logic        form_chi_snp_record;
    logic [6:0]  form_chi_snp_opcode;
    logic [11:0] form_chi_snp_txnid;
    logic [39:0] form_chi_snp_address;

    logic        form_host_req_valid;
    logic        form_host_req_record;
    logic        form_host_req_upper;
    logic [4:0]  form_host_req_opcode;
    logic [11:0] form_host_req_cqid;
    logic [39:0] form_host_req_address;

    logic        form_chi_rsp_valid;
    logic        form_chi_rsp_record;
    logic        form_chi_rsp_comp;
    logic [6:0]  form_chi_rsp_index;
    logic [6:0]  form_chi_rsp_opcode;
    logic [11:0] form_chi_rsp_dbid;
    logic [11:0] form_chi_rsp_txnid;
    logic [10:0] form_chi_rsp_target;

    logic        form_host_rsp_valid;
    logic        form_host_rsp_cmp;
    logic [6:0]  form_host_rsp_index;
    logic [13:0] form_host_rsp_field;

    logic        form_data_valid;
    logic        form_data_chi;
    logic        form_data_memdata;
    logic        form_data_compdata;
    logic [22:0] form_data_field;
    logic [22:0] form_data_origin;
    logic        form_data_record;
    logic        form_data_bogus;
    logic [11:0] form_data_dbid;
    logic [1:0]  form_data_resp;
    logic        form_data_upper;
    logic [6:0]  form_data_index;

    logic ready_host_req;
    logic ready_host_rsp0;
    logic ready_host_rsp1;
    logic ready_host_dat0;
    logic ready_host_dat1;
    logic ready_chi_req;
    logic ready_chi_rsp;
    logic ready_chi_snp;
    logic ready_chi_dat;

    assign ready_host_req  = credit_host_req && room_host_req;
    assign ready_host_rsp0 = credit_host_rsp0 && room_host_rsp;
    assign ready_host_rsp1 = credit_host_rsp1 && room_host_rsp;
    assign ready_host_dat0 = credit_host_dat0 && room_host_dat;
    assign ready_host_dat1 = credit_host_dat1 && room_host_dat;
    assign ready_chi_req   = credit_chi_req && room_chi_req;
    assign ready_chi_rsp   = credit_chi_rsp && room_chi_rsp;
    assign ready_chi_snp   = credit_chi_snp && room_chi_snp;
    assign ready_chi_dat   = credit_chi_dat && room_chi_dat;

    // Starvation guards

    // A record user that has lost 16 cycles in a row gets the next turn
    logic [3:0] wait_host_record;
    logic [3:0] wait_fabric_record;
    logic       force_host_record;
    logic       force_fabric_record;

    assign force_host_record   = (wait_host_record == 4'd15);
    assign force_fabric_record = (wait_fabric_record == 4'd15);

    // Fast paths give way to waiting messages
    // A fast path commits only if no message of its picker waited in the
    // cycle before, whether or not the channel was ready, other than one that
    // was sent then. The flags are registered to keep the wide ORs out of the
    // commit. An offer that does not commit joins its picker, so it counts as
    // waiting.
    logic yield_chi_req;
    logic yield_chi_snp;
    logic yield_host_req;
    logic yield_chi_rsp;
    logic yield_host_data;
    logic yield_chi_data;

    // First issue of new requests

    logic host_fast_on_req;
    logic host_fast_on_snp;
    logic fabric_fast_on_req;
    logic fabric_fast_on_rsp;

    // The upper line of a 128-byte read follows its lower line on host_tx_req
    logic        follow_valid;
    logic [4:0]  follow_opcode;
    logic [4:0]  follow_gen;
    logic [39:0] follow_address;

    assign follow_commit = follow_valid && ready_host_req && !yield_host_req;
    assign follow_defer  = follow_valid && !follow_commit;

    assign host_fast_commit   = host_fast_valid &&
                                (host_fast_snoop ? (ready_chi_snp && !yield_chi_snp) :
                                                   (ready_chi_req && !yield_chi_req));
    assign fabric_fast_commit = fabric_fast_valid &&
                                (fabric_fast_write ? (ready_chi_rsp && !yield_chi_rsp) :
                                                     (ready_host_req && !follow_valid && !yield_host_req));

    assign host_fast_on_req   = host_fast_commit && !host_fast_snoop;
    assign host_fast_on_snp   = host_fast_commit && host_fast_snoop;
    assign fabric_fast_on_req = fabric_fast_commit && !fabric_fast_write;
    assign fabric_fast_on_rsp = fabric_fast_commit && fabric_fast_write;

    // Host issues go ahead of fast read data on the fabric record
    // A held host issue stops the fast path, and it needs the record macro
    // that CompData on the fast path reads as well. CompData from the picker
    // takes its originator ID from the entry.
    logic host_issue_first;
    logic open_chi_dat_fast;

    assign host_issue_first = host_issue_held && ready_host_req && !follow_valid;

    // Channels left for the pickers
    assign open_chi_req          = ready_chi_req && !host_fast_on_req;
    assign open_chi_snp          = ready_chi_snp && !host_fast_on_snp;
    assign open_host_req         = ready_host_req && !fabric_fast_on_req && !follow_valid;
    assign open_chi_rsp          = ready_chi_rsp && !fabric_fast_on_rsp;
    assign open_host_rsp_snoop   = ready_host_rsp1;
    assign open_host_rsp_cmp     = ready_host_rsp0;
    assign open_host_dat_memdata = ready_host_dat0 && !force_host_record;
    assign open_host_dat_vc1     = ready_host_dat1;
    assign open_chi_dat          = ready_chi_dat;
    assign open_chi_dat_fast     = ready_chi_dat && !force_fabric_record && !host_issue_first;

    // Line buffer read port and data records

    logic        fast_allowed;
    logic        retry_valid;
    logic        retry_chi;
    logic [6:0]  retry_record;
    logic [6:0]  retry_line;
    logic [4:0]  retry_gen;
    logic [1:0]  retry_go_state;
    logic        retry_upper;
    logic        retry_allowed;
    logic        send_fast;
    logic        send_chi;
    logic [6:0]  send_record;
    logic [6:0]  send_line;
    logic [4:0]  send_gen;
    logic [1:0]  send_go_state;
    logic        send_upper;
    logic data_host_record;
    logic data_fabric_record;
    logic host_record_busy;
    logic fabric_record_busy;
    logic data_to_chi;
    logic data_vc0;

    // Read data just written goes first unless data toward its link waits,
    // or the data picker of the other link can take the read port
    assign fast_allowed = fast_data_chi ? (open_chi_dat_fast && !yield_chi_data && !host_data_claim) :
                                          (open_host_dat_memdata && !yield_host_data && !chi_data_claim);

    // Give a fresh beat that lost the read port a second try
    // Its picker loads the entry only two cycles after the write, so the
    // tracker skips the entry for this cycle and the beat is offered again
    // from these flops under the same rules. A beat that loses again joins
    // its picker.
    assign retry_allowed = retry_chi ? (open_chi_dat_fast && !yield_chi_data && !host_data_claim) :
                                       (open_host_dat_memdata && !yield_host_data && !chi_data_claim);

    assign retry_data_commit = retry_valid && retry_allowed;
    assign fast_data_commit  = fast_data_valid && fast_allowed && !retry_data_commit &&
                               !(retry_valid && (retry_chi == fast_data_chi));
    assign send_fast         = fast_data_commit || retry_data_commit;
    assign data_commit       = data_valid && !send_fast;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retry_valid <= 1'b0;
        end else begin
            retry_valid <= fast_data_valid && !fast_data_commit;
        end
    end

    always_ff @(posedge clk) begin
        if (fast_data_valid) begin
            retry_chi      <= fast_data_chi;
            retry_record   <= fast_data_record;
            retry_line     <= fast_data_line;
            retry_gen      <= fast_data_gen;
            retry_go_state <= fast_data_go_state;
            retry_upper    <= fast_data_upper;
        end
    end

    assign send_chi      = retry_data_commit ? retry_chi : fast_data_chi;
    assign send_record   = retry_data_commit ? retry_record : fast_data_record;
    assign send_line     = retry_data_commit ? retry_line : fast_data_line;
    assign send_gen      = retry_data_commit ? retry_gen : fast_data_gen;
    assign send_go_state = retry_data_commit ? retry_go_state : fast_data_go_state;
    assign send_upper    = retry_data_commit ? retry_upper : fast_data_upper;

    // Held MemData claims the host record before its pick is known to be
    // valid, so the other record users do not wait on the data pick. A claim
    // whose data does not commit leaves the port idle for that cycle. Only
    // fast read data reads the fabric record.
    assign data_host_record   = send_fast ? !send_chi : (data_memdata_held && open_host_dat_memdata);
    assign data_fabric_record = send_fast && send_chi;

    assign buffer_read = send_fast || data_commit;
    assign buffer_line = send_fast ? send_line : data_line;

    // Host record: Cmp, then the copy-back check, then re-issue
    logic cmp_commit;

    assign cmp_commit         = host_answer_valid && host_answer_cmp && !data_host_record;
    assign host_answer_commit = host_answer_valid && (!host_answer_cmp || !data_host_record);
    assign check_host_grant   = check_host_read && !data_host_record && !cmp_commit;
    assign reissue_commit     = reissue_valid && !data_host_record && !cmp_commit && !check_host_read;
    assign host_record_busy   = data_host_record || cmp_commit || reissue_commit || check_host_grant;

    // Fabric record: DBIDResp and Comp, then the check, then issue to the host
    // A held DBIDResp or Comp claims the port before its pick is known to be
    // valid, so the check and the host issue do not wait on that pick. A claim
    // that does not commit leaves the port idle for that cycle.
    logic requester_claim;

    assign requester_claim    = requester_held && open_chi_rsp;
    assign requester_commit   = requester_valid && !data_fabric_record;
    assign check_fabric_grant = check_fabric_read && !data_fabric_record && !requester_claim;
    assign host_issue_commit  = host_issue_valid && !data_fabric_record && !requester_claim && !check_fabric_read;
    assign fabric_record_busy = data_fabric_record || requester_commit || host_issue_commit || check_fabric_grant;

    always_comb begin
        host_record_index = check_host_index;
        if (send_fast && !send_chi) begin
            host_record_index = send_record;
        end else if (data_host_record) begin
            host_record_index = data_index;
        end else if (cmp_commit) begin
            host_record_index = host_answer_index;
        end else if (!check_host_read) begin
            host_record_index = reissue_index;
        end
    end

    always_comb begin
        fabric_record_index = check_fabric_index;
        if (data_fabric_record) begin
            fabric_record_index = send_record;
        end else if (requester_claim) begin
            fabric_record_index = requester_index;
        end else if (!check_fabric_read) begin
            fabric_record_index = {host_issue_index[6:1], host_issue_index[0] && !host_issue_upper};
        end
    end

    assign host_record_read   = host_record_busy;
    assign fabric_record_read = fabric_record_busy;

    // Note the waiting messages for the fast paths
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            yield_chi_req  <= 1'b0;
            yield_chi_snp  <= 1'b0;
            yield_host_req <= 1'b0;
            yield_chi_rsp   <= 1'b0;
            yield_host_data <= 1'b0;
            yield_chi_data  <= 1'b0;
        end else begin
            yield_chi_req  <= reissue_request_waiting[1] ||
                              (reissue_request_waiting[0] && !(reissue_commit && !reissue_snoop)) ||
                              (host_fast_valid && !host_fast_snoop && !host_fast_commit);
            yield_chi_snp  <= reissue_snoop_waiting[1] ||
                              (reissue_snoop_waiting[0] && !(reissue_commit && reissue_snoop)) ||
                              (host_fast_valid && host_fast_snoop && !host_fast_commit);
            yield_host_req <= host_issue_waiting[1] || (host_issue_waiting[0] && !host_issue_commit) ||
                              follow_defer || (fabric_fast_valid && !fabric_fast_write && !fabric_fast_commit);
            yield_chi_rsp  <= requester_waiting[1] || (requester_waiting[0] && !requester_commit) ||
                              (fabric_fast_valid && fabric_fast_write && !fabric_fast_commit);
            yield_host_data <= host_data_waiting[1] || (host_data_waiting[0] && !(data_commit && !data_to_chi)) ||
                               (retry_valid && !retry_chi && !retry_data_commit);
            yield_chi_data  <= chi_data_waiting[1] || (chi_data_waiting[0] && !(data_commit && data_to_chi)) ||
                               (retry_valid && retry_chi && !retry_data_commit);
        end
    end

    // Count lost cycles for the record guards
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wait_host_record   <= '0;
            wait_fabric_record <= '0;
        end else begin
            if ((reissue_valid || check_host_read || (host_answer_valid && host_answer_cmp)) &&
                !reissue_commit && !check_host_grant && !cmp_commit && !force_host_record) begin
                wait_host_record <= wait_host_record + 4'd1;
            end else begin
                wait_host_record <= '0;
            end

            if ((requester_valid || host_issue_valid || check_fabric_read) &&
                !requester_commit && !host_issue_commit && !check_fabric_grant && !force_fabric_record) begin
                wait_fabric_record <= wait_fabric_record + 4'd1;
            end else begin
                wait_fabric_record <= '0;
            end
        end
    end

    // Credits spent at the commit

    assign data_to_chi = send_fast ? send_chi :
                         ((data_kind == DATA_COMPDATA) || (data_kind == DATA_NCB));
    assign data_vc0    = send_fast ? !send_chi : (data_kind == DATA_MEMDATA);

    assign spend_chi_req   = host_fast_on_req || (reissue_commit && !reissue_snoop);
    assign spend_chi_snp   = host_fast_on_snp || (reissue_commit && reissue_snoop);
    assign spend_host_req  = fabric_fast_on_req || host_issue_commit || follow_commit;
    assign spend_chi_rsp   = fabric_fast_on_rsp || requester_commit;
    assign spend_host_rsp0 = host_answer_commit && host_answer_cmp;
    assign spend_host_rsp1 = host_answer_commit && !host_answer_cmp;
    assign spend_host_dat0 = buffer_read && !data_to_chi && data_vc0;
    assign spend_host_dat1 = buffer_read && !data_to_chi && !data_vc0;
    assign spend_chi_dat   = buffer_read && data_to_chi;

    // Formation registers
    // A message's fields are loaded in every cycle in which no first issue
    // takes the register. They are read only in the cycle after a commit,
    // so the commit itself stays out of their load enables.

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            form_chi_req_valid  <= 1'b0;
            form_chi_snp_valid  <= 1'b0;
            form_host_req_valid <= 1'b0;
            form_chi_rsp_valid  <= 1'b0;
            form_host_rsp_valid <= 1'b0;
            form_data_valid     <= 1'b0;
        end else begin
            form_chi_req_valid  <= spend_chi_req;
            form_chi_snp_valid  <= spend_chi_snp;
            form_host_req_valid <= spend_host_req;
            form_chi_rsp_valid  <= spend_chi_rsp;
            form_host_rsp_valid <= host_answer_commit;
            form_data_valid     <= buffer_read;
        end
    end

    always_ff @(posedge clk) begin
        if (host_fast_on_req) begin
            form_chi_req_record  <= 1'b0;
            form_chi_req_opcode  <= host_fast_opcode;
            form_chi_req_txnid   <= {host_fast_gen, host_fast_index};
            form_chi_req_address <= host_fast_address;
        end else begin
            form_chi_req_record <= 1'b1;
            form_chi_req_txnid  <= {reissue_gen, reissue_index};
        end
    end

    always_ff @(posedge clk) begin
        if (host_fast_on_snp) begin
            form_chi_snp_record  <= 1'b0;
            form_chi_snp_opcode  <= host_fast_opcode;
            form_chi_snp_txnid   <= {host_fast_gen, host_fast_index};
            form_chi_snp_address <= host_fast_address;
        end else begin
            form_chi_snp_record <= 1'b1;
            form_chi_snp_txnid  <= {reissue_gen, reissue_index};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            follow_valid <= 1'b0;
        end else begin
            follow_valid <= fabric_fast_on_req && fabric_fast_pair;
        end
    end

    always_ff @(posedge clk) begin
        if (fabric_fast_on_req) begin
            follow_opcode  <= fabric_fast_opcode;
            follow_gen     <= fabric_fast_gen_upper;
            follow_index   <= fabric_fast_index | 7'd1;
            follow_address <= fabric_fast_address | 40'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (follow_commit) begin
            form_host_req_record  <= 1'b0;
            form_host_req_upper   <= 1'b0;
            form_host_req_opcode  <= follow_opcode;
            form_host_req_cqid    <= {follow_gen, follow_index};
            form_host_req_address <= follow_address;
        end else if (fabric_fast_on_req) begin
            form_host_req_record  <= 1'b0;
            form_host_req_upper   <= 1'b0;
            form_host_req_opcode  <= fabric_fast_opcode;
            form_host_req_cqid    <= {fabric_fast_gen, fabric_fast_index};
            form_host_req_address <= fabric_fast_address;
        end else begin
            form_host_req_record <= 1'b1;
            form_host_req_upper  <= host_issue_upper;
            form_host_req_opcode <= host_issue_opcode;
            form_host_req_cqid   <= {host_issue_gen, host_issue_index};
        end
    end

    always_ff @(posedge clk) begin
        if (fabric_fast_on_rsp) begin
            form_chi_rsp_record <= 1'b0;
            form_chi_rsp_comp   <= 1'b0;
            form_chi_rsp_index  <= fabric_fast_index;
            form_chi_rsp_opcode <= CHI_DBIDRESP;
            form_chi_rsp_dbid   <= {fabric_fast_gen, fabric_fast_index};
            form_chi_rsp_txnid  <= fabric_fast_txnid;
            form_chi_rsp_target <= fabric_fast_srcid;
        end else begin
            form_chi_rsp_record <= 1'b1;
            form_chi_rsp_comp   <= requester_comp;
            form_chi_rsp_index  <= requester_index;
            form_chi_rsp_opcode <= requester_comp ? CHI_COMP : CHI_DBIDRESP;
            form_chi_rsp_dbid   <= {requester_gen, requester_index};
        end
    end

    always_ff @(posedge clk) begin
        form_host_rsp_cmp   <= host_answer_cmp;
        form_host_rsp_index <= host_answer_index;
        form_host_rsp_field <= host_answer_field;
    end

    always_ff @(posedge clk) begin
        form_data_origin <= data_origin;
    end

    always_ff @(posedge clk) begin
        if (send_fast) begin
            form_data_chi      <= send_chi;
            form_data_memdata  <= !send_chi;
            form_data_compdata <= send_chi;
            form_data_field    <= '0;
            form_data_record   <= 1'b1;
            form_data_bogus    <= 1'b0;
            form_data_dbid     <= {send_gen, send_record};
            form_data_resp     <= send_go_state;
            form_data_upper    <= send_upper;
            form_data_index    <= send_line;
        end else begin
            form_data_chi      <= data_to_chi;
            form_data_memdata  <= (data_kind == DATA_MEMDATA);
            form_data_compdata <= (data_kind == DATA_COMPDATA);
            form_data_field    <= data_field;
            form_data_record   <= 1'b0;
            form_data_bogus    <= data_bogus;
            form_data_dbid     <= {data_gen, data_index[6:1], data_index[0] && !data_upper};
            form_data_resp     <= data_go_state;
            form_data_upper    <= data_upper;
            form_data_index    <= data_index;
        end
    end

    // Read data and reads are full lines, write and snoop data carry their byte mask
    assign buffer_full_line = form_data_memdata || form_data_compdata;

    // Formation and output registers

    logic [111:0] message_chi_req;
    logic [79:0]  message_chi_snp;
    logic [79:0]  message_host_req;
    logic [55:0]  message_chi_rsp;
    logic [32:0]  message_host_rsp;
    logic [592:0] message_host_dat;
    logic [639:0] message_chi_dat;
    logic [6:0]   host_dat_note;
    logic [6:0]   chi_dat_note;
    logic [6:0]   host_rsp_note;
    logic [7:0]   chi_rsp_note;
    logic [39:0]  record_line;

    assign record_line = {fabric_record_data[39:1], fabric_record_data[0] | form_host_req_upper};

    always_comb begin
        message_chi_req         = '0;
        message_chi_req[6:0]    = form_chi_req_record ? host_record_data[62:56] : form_chi_req_opcode;
        message_chi_req[18:7]   = form_chi_req_txnid;
        message_chi_req[29:19]  = node_id;
        message_chi_req[40:30]  = home_id;
        message_chi_req[80:41]  = form_chi_req_record ? host_record_data[39:0] : form_chi_req_address;

        message_chi_snp         = '0;
        message_chi_snp[6:0]    = form_chi_snp_record ? host_record_data[62:56] : form_chi_snp_opcode;
        message_chi_snp[18:7]   = form_chi_snp_txnid;
        message_chi_snp[29:19]  = node_id;
        message_chi_snp[69:30]  = form_chi_snp_record ? host_record_data[39:0] : form_chi_snp_address;

        message_host_req        = '0;
        message_host_req[4:0]   = form_host_req_opcode;
        message_host_req[16:5]  = form_host_req_cqid;
        message_host_req[56:17] = form_host_req_record ? record_line : form_host_req_address;

        message_chi_rsp         = '0;
        message_chi_rsp[6:0]    = form_chi_rsp_opcode;
        message_chi_rsp[18:7]   = form_chi_rsp_record ? fabric_record_data[51:40] : form_chi_rsp_txnid;
        message_chi_rsp[29:19]  = node_id;
        message_chi_rsp[40:30]  = form_chi_rsp_record ? fabric_record_data[62:52] : form_chi_rsp_target;
        message_chi_rsp[52:41]  = form_chi_rsp_dbid;

        message_host_rsp        = '0;
        if (form_host_rsp_cmp) begin
            message_host_rsp[32]   = 1'b0;
            message_host_rsp[4:0]  = HOST_CMP;
            message_host_rsp[20:5] = host_record_data[55:40];
        end else begin
            message_host_rsp[32]   = 1'b1;
            message_host_rsp[4:0]  = HOST_RSP_BASE + {3'd0, form_host_rsp_field[13:12]};
            message_host_rsp[16:5] = form_host_rsp_field[11:0];
        end

        message_host_dat                = '0;
        message_host_dat[592]           = !form_data_memdata;
        message_host_dat[591:576]       = form_data_memdata ? host_record_data[55:40] :
                                          {form_data_bogus, 3'd0, form_data_field[11:0]};
        message_host_dat[575:512]       = buffer_be;
        message_host_dat[511:0]         = buffer_data;

        message_chi_dat                 = '0;
        if (form_data_compdata) begin
            message_chi_dat[582:576]    = CHI_COMPDATA;
            message_chi_dat[594:583]    = form_data_record ? fabric_record_data[51:40] : form_data_origin[11:0];
            message_chi_dat[616:606]    = form_data_record ? fabric_record_data[62:52] : form_data_origin[22:12];
            message_chi_dat[628:617]    = form_data_dbid;
            message_chi_dat[631:629]    = {1'b0, form_data_resp};
            message_chi_dat[632]        = form_data_upper;
        end else begin
            message_chi_dat[582:576]    = CHI_NONCOPYBACKWR;
            message_chi_dat[594:583]    = form_data_field[11:0];
            message_chi_dat[616:606]    = form_data_field[22:12];
        end
        message_chi_dat[605:595]        = node_id;
        message_chi_dat[575:512]        = buffer_be;
        message_chi_dat[511:0]          = buffer_data;
    end

    ptb_out_queue #(
        .WIDTH (112)
    ) u_out_chi_req (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (form_chi_req_valid),
        .push_data (message_chi_req),
        .push_next (spend_chi_req),
        .room      (room_chi_req),
        .out_valid (chi_tx_req_valid),
        .out_ready (chi_tx_req_ready),
        .out_data  (chi_tx_req_hdr)
    );

    ptb_out_queue #(
        .WIDTH (80)
    ) u_out_chi_snp (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (form_chi_snp_valid),
        .push_data (message_chi_snp),
        .push_next (spend_chi_snp),
        .room      (room_chi_snp),
        .out_valid (chi_tx_snp_valid),
        .out_ready (chi_tx_snp_ready),
        .out_data  (chi_tx_snp_hdr)
    );

    ptb_out_queue #(
        .WIDTH (80)
    ) u_out_host_req (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (form_host_req_valid),
        .push_data (message_host_req),
        .push_next (spend_host_req),
        .room      (room_host_req),
        .out_valid (host_tx_req_valid),
        .out_ready (host_tx_req_ready),
        .out_data  (host_tx_req_hdr)
    );

    // Completions carry their entry, which is freed when they leave
    ptb_out_queue #(
        .WIDTH (64)
    ) u_out_chi_rsp (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (form_chi_rsp_valid),
        .push_data ({form_chi_rsp_comp, form_chi_rsp_index, message_chi_rsp}),
        .push_next (spend_chi_rsp),
        .room      (room_chi_rsp),
        .out_valid (chi_tx_rsp_valid),
        .out_ready (chi_tx_rsp_ready),
        .out_data  ({chi_rsp_note, chi_tx_rsp_hdr})
    );

    ptb_out_queue #(
        .WIDTH (40)
    ) u_out_host_rsp (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (form_host_rsp_valid),
        .push_data ({form_host_rsp_index, message_host_rsp}),
        .push_next (host_answer_commit),
        .room      (room_host_rsp),
        .out_valid (host_tx_rsp_valid),
        .out_ready (host_tx_rsp_ready),
        .out_data  ({host_rsp_note, host_tx_rsp_vc, host_tx_rsp_hdr})
    );

    // Data carries its entry, so that the entry moves on once the beat has left
    ptb_out_queue #(
        .WIDTH     (600),
        .ROOM_FLOP (1'b1)
    ) u_out_host_dat (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (form_data_valid && !form_data_chi),
        .push_data ({form_data_index, message_host_dat}),
        .push_next (spend_host_dat0 || spend_host_dat1),
        .room      (room_host_dat),
        .out_valid (host_tx_dat_valid),
        .out_ready (host_tx_dat_ready),
        .out_data  ({host_dat_note, host_tx_dat_vc, host_tx_dat_id, host_tx_dat_be, host_tx_dat_data})
    );

    ptb_out_queue #(
        .WIDTH     (647),
        .ROOM_FLOP (1'b1)
    ) u_out_chi_dat (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (form_data_valid && form_data_chi),
        .push_data ({form_data_index, message_chi_dat}),
        .push_next (spend_chi_dat),
        .room      (room_chi_dat),
        .out_valid (chi_tx_dat_valid),
        .out_ready (chi_tx_dat_ready),
        .out_data  ({chi_dat_note, chi_tx_dat_hdr, chi_tx_dat_be, chi_tx_dat_data})
    );

    assign left_host_dat_valid = host_tx_dat_valid && host_tx_dat_ready;
    assign left_host_dat_index = host_dat_note;
    assign left_chi_dat_valid  = chi_tx_dat_valid && chi_tx_dat_ready;
    assign left_chi_dat_index  = chi_dat_note;
    assign left_host_rsp_valid = host_tx_rsp_valid && host_tx_rsp_ready;
    assign left_host_rsp_index = host_rsp_note;
    assign left_chi_rsp_valid  = chi_tx_rsp_valid && chi_tx_rsp_ready && chi_rsp_note[7];
    assign left_chi_rsp_index  = chi_rsp_note[6:0];

endmodule
