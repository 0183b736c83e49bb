// Host link ingress

module ptb_host_ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         link_open,
    input  logic         link_start,

    // Reserved header bits and the unused top of the data ID are not stored
    /* verilator lint_off UNUSEDSIGNAL */

    // host_rx_req
    input  logic         host_rx_req_valid,
    output logic         host_rx_req_ready,
    input  logic         host_rx_req_vc,
    input  logic [79:0]  host_rx_req_hdr,
    output logic [1:0]   host_rx_req_crd,

    // host_rx_snp
    input  logic         host_rx_snp_valid,
    output logic         host_rx_snp_ready,
    input  logic [63:0]  host_rx_snp_hdr,
    output logic         host_rx_snp_crd,

    // host_rx_rsp
    input  logic         host_rx_rsp_valid,
    output logic         host_rx_rsp_ready,
    input  logic [31:0]  host_rx_rsp_hdr,
    output logic         host_rx_rsp_crd,

    // host_rx_dat
    input  logic         host_rx_dat_valid,
    output logic         host_rx_dat_ready,
    input  logic         host_rx_dat_vc,
    input  logic [15:0]  host_rx_dat_id,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [63:0]  host_rx_dat_be,
    input  logic [511:0] host_rx_dat_data,
    output logic [1:0]   host_rx_dat_crd,

    // opcode table MAP_TO_FABRIC, and the writes of its enable bits
    output logic [4:0]   map_index,
    input  logic [7:0]   map_entry,
    input  logic         map_enable_write,
    input  logic [4:0]   map_enable_index,
    input  logic         map_enable_value,

    // host lookup port of the tracker
    input  logic         hreq_available,
    input  logic         hsnp_available,
    input  logic         write_space,
    output logic         req_pending,
    output logic         snp_pending,
    output logic         request_valid,
    output logic         request_snoop,
    output logic         request_write,
    output logic [6:0]   request_opcode,
    output logic [39:0]  request_address,
    output logic [15:0]  request_origin,
    output logic [11:0]  request_tag,
    input  logic         rwd_credit,

    // responses
    output logic         response_valid,
    output logic [30:0]  response_hdr,
    output logic [127:0] response_select,

    // data toward the line buffer
    output logic         beat_valid,
    output logic         beat_vc,
    output logic [11:0]  beat_id,
    output logic [63:0]  beat_be,
    output logic [511:0] beat_data,
    input  logic         beat_pop,

    output logic         error_event
);

    import ptb_pkg::*;

    logic         req_head_valid;
    logic [75:0]  req_head;
    logic         req_pop;
    logic         snp_head_valid;
    logic [69:0]  snp_head;
    logic         snp_pop;
    logic [588:0] dat_head;

    // Decode the headers as they enter their queues
    // The flags and tags travel with each header, so the head's allocation
    // decision and its tag start from flops.
    logic [4:0]  port_req_opcode;
    logic [4:0]  port_snp_opcode;
    logic        port_req_read;
    logic        port_req_write;
    logic        port_snp_known;
    logic [11:0] port_req_tag;
    logic [11:0] port_snp_tag;

    assign port_req_opcode = host_rx_req_hdr[4:0];
    assign port_snp_opcode = host_rx_snp_hdr[4:0];
    assign port_req_read   = !host_rx_req_vc && ((port_req_opcode == HOST_MEMRD) || (port_req_opcode == HOST_MEMRDDATA));
    assign port_req_write  = host_rx_req_vc && ((port_req_opcode == HOST_MEMWR) || (port_req_opcode == HOST_MEMWRPTL));
    assign port_snp_known  = (port_snp_opcode == HOST_SNPDATA) || (port_snp_opcode == HOST_SNPINV) ||
                             (port_snp_opcode == HOST_SNPCUR);
    assign port_req_tag    = partial_tag(host_rx_req_hdr[60:22]);
    assign port_snp_tag    = partial_tag(host_rx_snp_hdr[56:18]);

    // Queues behind the port registers
    ptb_in_queue #(
        .WIDTH (76)
    ) u_req_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .open       (link_open),
        .in_valid   (host_rx_req_valid),
        .in_ready   (host_rx_req_ready),
        .in_data    ({port_req_tag, port_req_write, port_req_read, host_rx_req_vc, host_rx_req_hdr[60:0]}),
        .head_valid (req_head_valid),
        .head_data  (req_head),
        .pop        (req_pop)
    );

    ptb_in_queue #(
        .WIDTH (70)
    ) u_snp_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .open       (link_open),
        .in_valid   (host_rx_snp_valid),
        .in_ready   (host_rx_snp_ready),
        .in_data    ({port_snp_tag, port_snp_known, host_rx_snp_hdr[56:0]}),
        .head_valid (snp_head_valid),
        .head_data  (snp_head),
        .pop        (snp_pop)
    );

    // Queue the data beats
    ptb_in_queue #(
        .WIDTH (589)
    ) u_dat_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .open       (link_open),
        .in_valid   (host_rx_dat_valid),
        .in_ready   (host_rx_dat_ready),
        .in_data    ({host_rx_dat_vc, host_rx_dat_id[11:0], host_rx_dat_be, host_rx_dat_data}),
        .head_valid (beat_valid),
        .head_data  (dat_head),
        .pop        (beat_pop)
    );

    assign beat_vc   = dat_head[588];
    assign beat_id   = dat_head[587:576];
    assign beat_be   = dat_head[575:512];
    assign beat_data = dat_head[511:0];

    // Response port register, consumed in the next cycle
    // The entry is decoded here, a cycle ahead of its use in every entry.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            host_rx_rsp_ready <= 1'b0;
            response_valid    <= 1'b0;
        end else begin
            host_rx_rsp_ready <= link_open;
            response_valid    <= host_rx_rsp_valid && host_rx_rsp_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (host_rx_rsp_valid && host_rx_rsp_ready) begin
            response_hdr <= host_rx_rsp_hdr[30:0];
            response_select <= index_one_hot(host_rx_rsp_hdr[11:5]);
        end
    end

    // Decode both heads
    logic [4:0]  snp_opcode;
    logic        snp_known;
    logic        snp_go;
    logic        req_vc;
    logic [4:0]  req_opcode;
    logic        req_read;
    logic        req_write;
    logic        req_known;
    logic        req_go;
    logic        take_snoop;
    logic        take_request;
    logic        snp_supported;
    logic        req_supported;
    logic        supported;
    logic [31:0] map_enabled;

    assign snp_opcode = snp_head[4:0];
    assign snp_known  = snp_head[57];
    assign req_vc     = req_head[61];
    assign req_opcode = req_head[4:0];
    assign req_read   = req_head[62];
    assign req_write  = req_head[63];
    assign req_known  = req_read || req_write;

    // A header leaves when it can allocate, or when it is dropped
    assign snp_go = snp_head_valid && (hsnp_available || !snp_known);
    assign req_go = req_head_valid && (!req_known || (hreq_available && (!req_write || write_space)));

    // Snoops take the host lookup port first
    assign take_snoop   = snp_go;
    assign take_request = !snp_go && req_go;

    // Keep a copy of the table's enable bits, written with the table
    // Each head checks its own opcode in the copy, so the drop decision does
    // not wait for the lookup behind the choice between the two heads.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 32; i++) begin
                map_enabled[i] <= ptb_cfg_pkg::MAP_TO_FABRIC_RESET[8*i + 7];
            end
        end else if (map_enable_write) begin
            map_enabled[map_enable_index] <= map_enable_value;
        end
    end

    assign snp_supported = snp_known && map_enabled[snp_opcode];
    assign req_supported = req_known && map_enabled[req_opcode];

    assign map_index = take_snoop ? snp_opcode : req_opcode;
    assign supported = take_snoop ? snp_supported : req_supported;

    assign snp_pop       = take_snoop;
    assign req_pop       = take_request;
    assign request_valid = (take_snoop || take_request) && supported;
    assign error_event   = (take_snoop || take_request) && !supported;

    assign req_pending     = req_head_valid;
    assign snp_pending     = snp_head_valid;
    assign request_snoop   = take_snoop;
    assign request_write   = !take_snoop && req_write;
    assign request_opcode  = map_entry[6:0];
    assign request_address = take_snoop ? snp_head[56:17] : req_head[60:21];
    assign request_origin  = take_snoop ? {4'd0, snp_head[16:5]} : req_head[20:5];
    assign request_tag     = take_snoop ? snp_head[69:58] : req_head[75:64];

    // Inbound credits
    ptb_credit_return #(
        .INIT (8)
    ) u_req_vc0_credit (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (link_start),
        .add    ({1'b0, req_pop && !req_vc}),
        .credit (host_rx_req_crd[0])
    );

    ptb_credit_return #(
        .INIT (8)
    ) u_req_vc1_credit (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (link_start),
        .add    ({1'b0, req_pop && req_vc}),
        .credit (host_rx_req_crd[1])
    );

    ptb_credit_return #(
        .INIT (8)
    ) u_snp_credit (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (link_start),
        .add    ({1'b0, snp_pop}),
        .credit (host_rx_snp_crd)
    );

    ptb_credit_return #(
        .INIT (8)
    ) u_rsp_credit (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (link_start),
        .add    ({1'b0, response_valid}),
        .credit (host_rx_rsp_crd)
    );

    // RwD data credits follow the host writes allocated
    ptb_credit_return #(
        .INIT (0)
    ) u_dat_vc0_credit (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (link_start),
        .add    ({1'b0, rwd_credit}),
        .credit (host_rx_dat_crd[0])
    );

    ptb_credit_return #(
        .INIT (8)
    ) u_dat_vc1_credit (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (link_start),
        .add    ({1'b0, beat_pop && beat_vc}),
        .credit (host_rx_dat_crd[1])
    );

endmodule
