// CHI fabric ingress

module ptb_chi_ingress #(
    parameter int TRACKER_ENTRIES = 128
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         link_open,
    input  logic         link_start,

    // Reserved header bits and TgtID are not stored
    /* verilator lint_off UNUSEDSIGNAL */

    // chi_rx_req
    input  logic         chi_rx_req_valid,
    output logic         chi_rx_req_ready,
    input  logic [111:0] chi_rx_req_hdr,
    output logic         chi_rx_req_crd,

    // chi_rx_rsp
    input  logic         chi_rx_rsp_valid,
    output logic         chi_rx_rsp_ready,
    input  logic [55:0]  chi_rx_rsp_hdr,
    output logic         chi_rx_rsp_crd,

    // chi_rx_dat
    input  logic         chi_rx_dat_valid,
    output logic         chi_rx_dat_ready,
    input  logic [63:0]  chi_rx_dat_hdr,
    input  logic [63:0]  chi_rx_dat_be,
    input  logic [511:0] chi_rx_dat_data,
    output logic         chi_rx_dat_crd,

    // opcode table MAP_TO_HOST, bits 6 and 5 of an entry are reserved
    output logic [4:0]   map_index,
    input  logic [7:0]   map_entry,
    input  logic         map_enable_write,
    input  logic [4:0]   map_enable_index,
    input  logic         map_enable_value,
    /* verilator lint_on UNUSEDSIGNAL */

    // fabric lookup port of the tracker
    input  logic         single_available,
    input  logic         pair_available,
    output logic         request_valid,
    output logic         request_write,
    output logic         request_copyback,
    output logic         request_masked,
    output logic         request_pair,
    output logic         request_ack,
    output logic [4:0]   request_opcode,
    output logic [39:0]  request_address,
    output logic [11:0]  request_txnid,
    output logic [10:0]  request_srcid,
    output logic [11:0]  request_tag,

    // responses
    output logic         response_valid,
    output logic [44:0]  response_hdr,
    output logic [127:0] response_select,
    output logic [15:0]  response_compack,
    output logic [15:0]  response_comp,
    output logic [15:0]  response_dbid,
    output logic [15:0]  response_compdbid,
    output logic [15:0]  response_snpresp,
    output logic [79:0]  response_gen,

    // data toward the line buffer
    output logic         beat_valid,
    output logic [22:0]  beat_hdr,
    output logic [63:0]  beat_be,
    output logic [511:0] beat_data,
    input  logic         beat_pop,

    output logic         error_event
);

    import ptb_pkg::*;

    logic         req_head_valid;
    logic [85:0]  req_head;
    logic         req_pop;
    logic [598:0] dat_head;

    // Decode the request as it enters its queue, so the head's allocation
    // decision and its tag start from flops
    logic [6:0]  port_opcode;
    logic        port_read;
    logic        port_known;
    logic [11:0] port_tag;

    assign port_opcode = chi_rx_req_hdr[6:0];
    assign port_read   = (port_opcode <= CHI_READUNIQUE);
    assign port_known  = (port_read || ((port_opcode >= CHI_WRITEBACKFULL) && (port_opcode <= CHI_WRITEUNIQUEPTL))) &&
                         !(chi_rx_req_hdr[81] && chi_rx_req_hdr[41]);
    assign port_tag    = partial_tag(chi_rx_req_hdr[80:42]);

    ptb_in_queue #(
        .WIDTH (86)
    ) u_req_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .open       (link_open),
        .in_valid   (chi_rx_req_valid),
        .in_ready   (chi_rx_req_ready),
        .in_data    ({port_tag, port_known, port_read, chi_rx_req_hdr[82:41], chi_rx_req_hdr[29:0]}),
        .head_valid (req_head_valid),
        .head_data  (req_head),
        .pop        (req_pop)
    );

    // Queue the data beats
    ptb_in_queue #(
        .WIDTH (599)
    ) u_dat_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .open       (link_open),
        .in_valid   (chi_rx_dat_valid),
        .in_ready   (chi_rx_dat_ready),
        .in_data    ({chi_rx_dat_hdr[56:53], chi_rx_dat_hdr[18:0], chi_rx_dat_be, chi_rx_dat_data}),
        .head_valid (beat_valid),
        .head_data  (dat_head),
        .pop        (beat_pop)
    );

    assign beat_hdr  = dat_head[598:576];
    assign beat_be   = dat_head[575:512];
    assign beat_data = dat_head[511:0];

    // Response port register, consumed in the next cycle
    // The entry is decoded here, a cycle ahead of its use in every entry.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chi_rx_rsp_ready <= 1'b0;
            response_valid   <= 1'b0;
        end else begin
            chi_rx_rsp_ready <= link_open;
            response_valid   <= chi_rx_rsp_valid && chi_rx_rsp_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (chi_rx_rsp_valid && chi_rx_rsp_ready) begin
            response_hdr <= {chi_rx_rsp_hdr[55:41], chi_rx_rsp_hdr[29:0]};
        end
    end

    // Mark the response's entry for one cycle
    // The select is clear in every cycle without a response, so it also
    // stands for the valid bit in each entry. It needs no reset, because
    // the port is not ready in reset.
    always_ff @(posedge clk) begin
        response_select <= (chi_rx_rsp_valid && chi_rx_rsp_ready) ? index_one_hot(chi_rx_rsp_hdr[13:7]) : '0;
    end

    // Opcode flags and generation, one copy for each group of eight entries
    // A copy loads whenever the index names its group, valid or not, because
    // only the select makes it count. The copies therefore have their own
    // enables, synthesis keeps them apart, and each drives only its group.
    // Groups without a live entry have no copy.
    localparam int GROUPS = (TRACKER_ENTRIES + 7) / 8;

    logic [6:0]          port_rsp_opcode;
    logic [GROUPS-1:0]   group_compack;
    logic [GROUPS-1:0]   group_comp;
    logic [GROUPS-1:0]   group_dbid;
    logic [GROUPS-1:0]   group_compdbid;
    logic [GROUPS-1:0]   group_snpresp;
    logic [5*GROUPS-1:0] group_gen;

    assign port_rsp_opcode = chi_rx_rsp_hdr[6:0];

    always_ff @(posedge clk) begin
        for (int g = 0; g < GROUPS; g++) begin
            if (chi_rx_rsp_hdr[13:10] == 4'(g)) begin
                group_compack[g]    <= (port_rsp_opcode == CHI_COMPACK);
                group_comp[g]       <= (port_rsp_opcode == CHI_COMP);
                group_dbid[g]       <= (port_rsp_opcode == CHI_DBIDRESP);
                group_compdbid[g]   <= (port_rsp_opcode == CHI_COMPDBIDRSP);
                group_snpresp[g]    <= (port_rsp_opcode == CHI_SNPRESP);
                group_gen[5*g +: 5] <= chi_rx_rsp_hdr[18:14];
            end
        end
    end

    // Tie off the groups above the last entry
    // The copies are registers of their own, because Icarus takes no
    // procedural and continuous drivers on one vector.
    assign response_compack  = 16'(group_compack);
    assign response_comp     = 16'(group_comp);
    assign response_dbid     = 16'(group_dbid);
    assign response_compdbid = 16'(group_compdbid);
    assign response_snpresp  = 16'(group_snpresp);
    assign response_gen      = 80'(group_gen);

    // Decode the request head
    logic [6:0]  opcode;
    logic        read;
    logic        known;
    logic        go;
    logic        supported;
    logic [39:0] line;

    assign opcode = req_head[6:0];
    assign read   = req_head[72];
    assign known  = req_head[73];
    assign line   = req_head[69:30];

    // Split a 128-byte request into an aligned pair of lines
    // A 128-byte request that names an odd line is unsupported.
    assign request_pair = req_head[70];
    assign request_ack  = req_head[71];

    // Keep a copy of the table's enable bits, written with the table
    // The head checks its own opcode in the copy, so the drop decision and
    // the allocator's take do not wait for the lookup in the table.
    logic [31:0] map_enabled;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 32; i++) begin
                map_enabled[i] <= ptb_cfg_pkg::MAP_TO_HOST_RESET[8*i + 7];
            end
        end else if (map_enable_write) begin
            map_enabled[map_enable_index] <= map_enable_value;
        end
    end

    // A request leaves when it can allocate, or when it is dropped
    assign go        = req_head_valid && (!known || (request_pair ? pair_available : single_available));
    assign map_index = opcode[4:0];
    assign supported = known && map_enabled[opcode[4:0]];

    assign req_pop       = go;
    assign request_valid = go && supported;
    assign error_event   = go && !supported;

    assign request_write    = !read;
    assign request_copyback = (opcode == CHI_WRITEBACKFULL);
    assign request_masked   = (opcode == CHI_WRITENOSNPPTL) || (opcode == CHI_WRITEUNIQUEPTL);
    assign request_opcode   = map_entry[4:0];
    assign request_address  = line;
    assign request_txnid    = req_head[18:7];
    assign request_srcid    = req_head[29:19];
    assign request_tag      = req_head[85:74];

    // Inbound credits
    ptb_credit_return #(
        .INIT (8)
    ) u_req_credit (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (link_start),
        .add    ({1'b0, req_pop}),
        .credit (chi_rx_req_crd)
    );

    ptb_credit_return #(
        .INIT (8)
    ) u_rsp_credit (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (link_start),
        .add    ({1'b0, response_valid}),
        .credit (chi_rx_rsp_crd)
    );

    ptb_credit_return #(
        .INIT (8)
    ) u_dat_credit (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (link_start),
        .add    ({1'b0, beat_pop}),
        .credit (chi_rx_dat_crd)
    );

endmodule
