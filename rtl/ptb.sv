// Yenisei-PTB top level

module ptb #(
    parameter int TRACKER_ENTRIES = 96,
    parameter int SCAN_CHAINS = 25
) (
    // clocks and resets
    input  logic                   core_clk,
    input  logic                   core_rst_n,
    input  logic                   cfg_clk,
    input  logic                   cfg_rst_n,

    // scan
    input  logic                   scan_en,
    input  logic                   scan_mode,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out,

    // host link, inbound
    input  logic                   host_rx_req_valid,
    output logic                   host_rx_req_ready,
    input  logic                   host_rx_req_vc,
    input  logic [79:0]            host_rx_req_hdr,
    output logic [1:0]             host_rx_req_crd,

    input  logic                   host_rx_snp_valid,
    output logic                   host_rx_snp_ready,
    input  logic [63:0]            host_rx_snp_hdr,
    output logic                   host_rx_snp_crd,

    input  logic                   host_rx_rsp_valid,
    output logic                   host_rx_rsp_ready,
    input  logic [31:0]            host_rx_rsp_hdr,
    output logic                   host_rx_rsp_crd,

    input  logic                   host_rx_dat_valid,
    output logic                   host_rx_dat_ready,
    input  logic                   host_rx_dat_vc,
    input  logic [15:0]            host_rx_dat_id,
    input  logic [63:0]            host_rx_dat_be,
    input  logic [511:0]           host_rx_dat_data,
    output logic [1:0]             host_rx_dat_crd,

    // host link, outbound
    output logic                   host_tx_req_valid,
    input  logic                   host_tx_req_ready,
    output logic [79:0]            host_tx_req_hdr,
    input  logic                   host_tx_req_crd,

    output logic                   host_tx_rsp_valid,
    input  logic                   host_tx_rsp_ready,
    output logic                   host_tx_rsp_vc,
    output logic [31:0]            host_tx_rsp_hdr,
    input  logic [1:0]             host_tx_rsp_crd,

    output logic                   host_tx_dat_valid,
    input  logic                   host_tx_dat_ready,
    output logic                   host_tx_dat_vc,
    output logic [15:0]            host_tx_dat_id,
    output logic [63:0]            host_tx_dat_be,
    output logic [511:0]           host_tx_dat_data,
    input  logic [1:0]             host_tx_dat_crd,

    output logic                   host_link_active_req,
    input  logic                   host_link_active_ack,

    // CHI fabric, inbound
    input  logic                   chi_rx_req_valid,
    output logic                   chi_rx_req_ready,
    input  logic [111:0]           chi_rx_req_hdr,
    output logic                   chi_rx_req_crd,

    input  logic                   chi_rx_rsp_valid,
    output logic                   chi_rx_rsp_ready,
    input  logic [55:0]            chi_rx_rsp_hdr,
    output logic                   chi_rx_rsp_crd,

    input  logic                   chi_rx_dat_valid,
    output logic                   chi_rx_dat_ready,
    input  logic [63:0]            chi_rx_dat_hdr,
    input  logic [63:0]            chi_rx_dat_be,
    input  logic [511:0]           chi_rx_dat_data,
    output logic                   chi_rx_dat_crd,

    // CHI fabric, outbound
    output logic                   chi_tx_req_valid,
    input  logic                   chi_tx_req_ready,
    output logic [111:0]           chi_tx_req_hdr,
    input  logic                   chi_tx_req_crd,

    output logic                   chi_tx_rsp_valid,
    input  logic                   chi_tx_rsp_ready,
    output logic [55:0]            chi_tx_rsp_hdr,
    input  logic                   chi_tx_rsp_crd,

    output logic                   chi_tx_snp_valid,
    input  logic                   chi_tx_snp_ready,
    output logic [79:0]            chi_tx_snp_hdr,
    input  logic                   chi_tx_snp_crd,

    output logic                   chi_tx_dat_valid,
    input  logic                   chi_tx_dat_ready,
    output logic [63:0]            chi_tx_dat_hdr,
    output logic [63:0]            chi_tx_dat_be,
    output logic [511:0]           chi_tx_dat_data,
    input  logic                   chi_tx_dat_crd,

    output logic                   chi_link_active_req,
    input  logic                   chi_link_active_ack,

    // AHB-Lite configuration slave
    input  logic                   ahb_hsel,
    input  logic [11:0]            ahb_haddr,
    input  logic [1:0]             ahb_htrans,
    input  logic                   ahb_hwrite,
    input  logic [2:0]             ahb_hsize,
    input  logic [31:0]            ahb_hwdata,
    input  logic                   ahb_hready,
    output logic [31:0]            ahb_hrdata,
    output logic                   ahb_hreadyout,
    output logic                   ahb_hresp
);

    import ptb_pkg::*;

    // Resets and test

    logic core_reset_synced;
    logic cfg_reset_synced;
    logic core_reset_n;
    logic cfg_reset_n;

    ptb_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_reset_synced)
    );

    ptb_reset_sync u_cfg_reset (
        .clk       (cfg_clk),
        .rst_n_in  (cfg_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (cfg_reset_synced)
    );

    assign core_reset_n = core_reset_synced;
    assign cfg_reset_n  = cfg_reset_synced;

    // Chains are stitched after synthesis
    assign scan_out = '0;

    // The block instantiates no clock gate of its own. The gates that synthesis
    // infers from register enables take scan_en when the chains are stitched.
    /* verilator lint_off UNUSEDSIGNAL */
    logic scan_unused;
    assign scan_unused = scan_en ^ (^scan_in);
    /* verilator lint_on UNUSEDSIGNAL */

    // Configuration

    logic        host_link_open;
    logic        chi_link_open;
    logic        host_link_start;
    logic        chi_link_start;
    logic [5:0]  reserve_hreq;
    logic [4:0]  reserve_freq_pairs;
    logic [5:0]  reserve_hsnp;
    logic [10:0] node_id;
    logic [10:0] home_id;
    logic [24:0] credit_host_init;
    logic [19:0] credit_chi_init;
    logic        map_write_enable;
    logic        map_write_table;
    logic [4:0]  map_write_index;
    logic [7:0]  map_write_entry;
    logic [4:0]  map_read_index;
    logic [7:0]  map_to_fabric_read_entry;
    logic [7:0]  map_to_host_read_entry;
    logic [3:0]  stale_events;
    logic [4:0]  error_events;
    logic [7:0]  occupancy;

    ptb_cfg u_cfg (
        .core_clk                 (core_clk),
        .core_rst_n               (core_reset_n),
        .cfg_clk                  (cfg_clk),
        .cfg_rst_n                (cfg_reset_n),
        .ahb_hsel                 (ahb_hsel),
        .ahb_haddr                (ahb_haddr),
        .ahb_htrans               (ahb_htrans),
        .ahb_hwrite               (ahb_hwrite),
        .ahb_hsize                (ahb_hsize),
        .ahb_hwdata               (ahb_hwdata),
        .ahb_hready               (ahb_hready),
        .ahb_hrdata               (ahb_hrdata),
        .ahb_hreadyout            (ahb_hreadyout),
        .ahb_hresp                (ahb_hresp),
        .host_link_active_req     (host_link_active_req),
        .host_link_active_ack     (host_link_active_ack),
        .chi_link_active_req      (chi_link_active_req),
        .chi_link_active_ack      (chi_link_active_ack),
        .host_link_open           (host_link_open),
        .chi_link_open            (chi_link_open),
        .host_link_start          (host_link_start),
        .chi_link_start           (chi_link_start),
        .reserve_hreq             (reserve_hreq),
        .reserve_freq_pairs       (reserve_freq_pairs),
        .reserve_hsnp             (reserve_hsnp),
        .node_id                  (node_id),
        .home_id                  (home_id),
        .credit_host_init         (credit_host_init),
        .credit_chi_init          (credit_chi_init),
        .map_write_enable         (map_write_enable),
        .map_write_table          (map_write_table),
        .map_write_index          (map_write_index),
        .map_write_entry          (map_write_entry),
        .map_read_index           (map_read_index),
        .map_to_fabric_read_entry (map_to_fabric_read_entry),
        .map_to_host_read_entry   (map_to_host_read_entry),
        .stale_events             (stale_events),
        .error_events             (error_events),
        .occupancy                (occupancy)
    );

    // Opcode tables
    logic [4:0] map_to_fabric_index;
    logic [7:0] map_to_fabric_entry;
    logic [4:0] map_to_host_index;
    logic [7:0] map_to_host_entry;

    ptb_opcode_map #(
        .RESET_TABLE (ptb_cfg_pkg::MAP_TO_FABRIC_RESET)
    ) u_map_to_fabric (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .lookup_index (map_to_fabric_index),
        .lookup_entry (map_to_fabric_entry),
        .write_enable (map_write_enable && !map_write_table),
        .write_index  (map_write_index),
        .write_entry  (map_write_entry),
        .read_index   (map_read_index),
        .read_entry   (map_to_fabric_read_entry)
    );

    ptb_opcode_map #(
        .RESET_TABLE (ptb_cfg_pkg::MAP_TO_HOST_RESET)
    ) u_map_to_host (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .lookup_index (map_to_host_index),
        .lookup_entry (map_to_host_entry),
        .write_enable (map_write_enable && map_write_table),
        .write_index  (map_write_index),
        .write_entry  (map_write_entry),
        .read_index   (map_read_index),
        .read_entry   (map_to_host_read_entry)
    );

    // Ingress

    logic         hreq_available;
    logic         host_req_pending;
    logic         host_snp_pending;
    logic         hsnp_available;
    logic         host_write_space;
    logic         host_request_valid;
    logic         host_request_snoop;
    logic         host_request_write;
    logic [6:0]   host_request_opcode;
    logic [39:0]  host_request_address;
    logic [15:0]  host_request_origin;
    logic [11:0]  host_request_tag;
    logic         rwd_credit;
    logic         host_response_valid;
    logic [30:0]  host_response_hdr;
    logic [127:0] host_response_select;
    logic         host_beat_valid;
    logic         host_beat_vc;
    logic [11:0]  host_beat_id;
    logic [63:0]  host_beat_be;
    logic [511:0] host_beat_data;
    logic         host_beat_pop;
    logic         host_error;

    ptb_host_ingress u_host_ingress (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .link_open         (host_link_open),
        .link_start        (host_link_start),
        .host_rx_req_valid (host_rx_req_valid),
        .host_rx_req_ready (host_rx_req_ready),
        .host_rx_req_vc    (host_rx_req_vc),
        .host_rx_req_hdr   (host_rx_req_hdr),
        .host_rx_req_crd   (host_rx_req_crd),
        .host_rx_snp_valid (host_rx_snp_valid),
        .host_rx_snp_ready (host_rx_snp_ready),
        .host_rx_snp_hdr   (host_rx_snp_hdr),
        .host_rx_snp_crd   (host_rx_snp_crd),
        .host_rx_rsp_valid (host_rx_rsp_valid),
        .host_rx_rsp_ready (host_rx_rsp_ready),
        .host_rx_rsp_hdr   (host_rx_rsp_hdr),
        .host_rx_rsp_crd   (host_rx_rsp_crd),
        .host_rx_dat_valid (host_rx_dat_valid),
        .host_rx_dat_ready (host_rx_dat_ready),
        .host_rx_dat_vc    (host_rx_dat_vc),
        .host_rx_dat_id    (host_rx_dat_id),
        .host_rx_dat_be    (host_rx_dat_be),
        .host_rx_dat_data  (host_rx_dat_data),
        .host_rx_dat_crd   (host_rx_dat_crd),
        .map_index         (map_to_fabric_index),
        .map_entry         (map_to_fabric_entry),
        .map_enable_write  (map_write_enable && !map_write_table),
        .map_enable_index  (map_write_index),
        .map_enable_value  (map_write_entry[7]),
        .hreq_available    (hreq_available),
        .hsnp_available    (hsnp_available),
        .write_space       (host_write_space),
        .req_pending       (host_req_pending),
        .snp_pending       (host_snp_pending),
        .request_valid     (host_request_valid),
        .request_snoop     (host_request_snoop),
        .request_write     (host_request_write),
        .request_opcode    (host_request_opcode),
        .request_address   (host_request_address),
        .request_origin    (host_request_origin),
        .request_tag       (host_request_tag),
        .rwd_credit        (rwd_credit),
        .response_valid    (host_response_valid),
        .response_hdr      (host_response_hdr),
        .response_select   (host_response_select),
        .beat_valid        (host_beat_valid),
        .beat_vc           (host_beat_vc),
        .beat_id           (host_beat_id),
        .beat_be           (host_beat_be),
        .beat_data         (host_beat_data),
        .beat_pop          (host_beat_pop),
        .error_event       (host_error)
    );

    logic         single_available;
    logic         pair_available;
    logic         fabric_request_valid;
    logic         fabric_request_write;
    logic         fabric_request_copyback;
    logic         fabric_request_masked;
    logic         fabric_request_pair;
    logic         fabric_request_ack;
    logic [4:0]   fabric_request_opcode;
    logic [39:0]  fabric_request_address;
    logic [11:0]  fabric_request_txnid;
    logic [10:0]  fabric_request_srcid;
    logic [11:0]  fabric_request_tag;
    logic         chi_response_valid;
    logic [44:0]  chi_response_hdr;
    logic [127:0] chi_response_select;
    logic [15:0]  chi_group_compack;
    logic [15:0]  chi_group_comp;
    logic [15:0]  chi_group_dbid;
    logic [15:0]  chi_group_compdbid;
    logic [15:0]  chi_group_snpresp;
    logic [79:0]  chi_group_gen;
    logic         chi_beat_valid;
    logic [22:0]  chi_beat_hdr;
    logic [63:0]  chi_beat_be;
    logic [511:0] chi_beat_data;
    logic         chi_beat_pop;
    logic         chi_error;

    ptb_chi_ingress #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_chi_ingress (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .link_open        (chi_link_open),
        .link_start       (chi_link_start),
        .chi_rx_req_valid (chi_rx_req_valid),
        .chi_rx_req_ready (chi_rx_req_ready),
        .chi_rx_req_hdr   (chi_rx_req_hdr),
        .chi_rx_req_crd   (chi_rx_req_crd),
        .chi_rx_rsp_valid (chi_rx_rsp_valid),
        .chi_rx_rsp_ready (chi_rx_rsp_ready),
        .chi_rx_rsp_hdr   (chi_rx_rsp_hdr),
        .chi_rx_rsp_crd   (chi_rx_rsp_crd),
        .chi_rx_dat_valid (chi_rx_dat_valid),
        .chi_rx_dat_ready (chi_rx_dat_ready),
        .chi_rx_dat_hdr   (chi_rx_dat_hdr),
        .chi_rx_dat_be    (chi_rx_dat_be),
        .chi_rx_dat_data  (chi_rx_dat_data),
        .chi_rx_dat_crd   (chi_rx_dat_crd),
        .map_index        (map_to_host_index),
        .map_entry        (map_to_host_entry),
        .map_enable_write (map_write_enable && map_write_table),
        .map_enable_index (map_write_index),
        .map_enable_value (map_write_entry[7]),
        .single_available (single_available),
        .pair_available   (pair_available),
        .request_valid    (fabric_request_valid),
        .request_write    (fabric_request_write),
        .request_copyback (fabric_request_copyback),
        .request_masked   (fabric_request_masked),
        .request_pair     (fabric_request_pair),
        .request_ack      (fabric_request_ack),
        .request_opcode   (fabric_request_opcode),
        .request_address  (fabric_request_address),
        .request_txnid    (fabric_request_txnid),
        .request_srcid    (fabric_request_srcid),
        .request_tag      (fabric_request_tag),
        .response_valid   (chi_response_valid),
        .response_hdr     (chi_response_hdr),
        .response_select  (chi_response_select),
        .response_compack (chi_group_compack),
        .response_comp    (chi_group_comp),
        .response_dbid    (chi_group_dbid),
        .response_compdbid (chi_group_compdbid),
        .response_snpresp (chi_group_snpresp),
        .response_gen     (chi_group_gen),
        .beat_valid       (chi_beat_valid),
        .beat_hdr         (chi_beat_hdr),
        .beat_be          (chi_beat_be),
        .beat_data        (chi_beat_data),
        .beat_pop         (chi_beat_pop),
        .error_event      (chi_error)
    );

    // Line buffer and data path

    logic         beat_valid;
    logic         beat_from_host;
    logic         beat_host_vc;
    logic [11:0]  beat_host_id;
    logic [22:0]  beat_chi_hdr;
    logic         beat_write;
    logic [6:0]   beat_line;
    logic         beat_merge;
    logic         write_enable;
    logic [6:0]   write_line;
    logic [511:0] write_data;
    logic [511:0] write_mask;
    logic [63:0]  valid_data;
    logic [63:0]  valid_mask;
    logic         buffer_read;
    logic [6:0]   buffer_line;
    logic         buffer_full_line;
    logic [511:0] read_data;
    logic [63:0]  read_valid;
    logic [511:0] buffer_data;
    logic [63:0]  buffer_be;

    ptb_datapath u_datapath (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .host_beat_valid (host_beat_valid),
        .host_beat_vc    (host_beat_vc),
        .host_beat_id    (host_beat_id),
        .host_beat_be    (host_beat_be),
        .host_beat_data  (host_beat_data),
        .host_beat_pop   (host_beat_pop),
        .chi_beat_valid  (chi_beat_valid),
        .chi_beat_hdr    (chi_beat_hdr),
        .chi_beat_be     (chi_beat_be),
        .chi_beat_data   (chi_beat_data),
        .chi_beat_pop    (chi_beat_pop),
        .beat_valid      (beat_valid),
        .beat_from_host  (beat_from_host),
        .beat_host_vc    (beat_host_vc),
        .beat_host_id    (beat_host_id),
        .beat_chi_hdr    (beat_chi_hdr),
        .beat_write      (beat_write),
        .beat_line       (beat_line),
        .beat_merge      (beat_merge),
        .write_enable    (write_enable),
        .write_line      (write_line),
        .write_data      (write_data),
        .write_mask      (write_mask),
        .valid_data      (valid_data),
        .valid_mask      (valid_mask),
        .read_data       (read_data),
        .read_valid      (read_valid),
        .read_full_line  (buffer_full_line),
        .out_data        (buffer_data),
        .out_be          (buffer_be)
    );

    ptb_line_buffer u_line_buffer (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .write_enable (write_enable),
        .write_line   (write_line),
        .write_data   (write_data),
        .write_mask   (write_mask),
        .valid_data   (valid_data),
        .valid_mask   (valid_mask),
        .read_enable  (buffer_read),
        .read_line    (buffer_line),
        .read_data    (read_data),
        .read_valid   (read_valid)
    );

    // Tracker and arbiter

    logic         fast_data_valid;
    logic         fast_data_chi;
    logic [6:0]   fast_data_record;
    logic [6:0]   fast_data_line;
    logic [4:0]   fast_data_gen;
    logic [1:0]   fast_data_go_state;
    logic         fast_data_upper;
    logic         fast_data_commit;
    logic         retry_data_commit;
    logic         host_fast_valid;
    logic         host_fast_snoop;
    logic [6:0]   host_fast_index;
    logic [4:0]   host_fast_gen;
    logic [6:0]   host_fast_opcode;
    logic [39:0]  host_fast_address;
    logic         host_fast_commit;
    logic         fabric_fast_valid;
    logic         fabric_fast_write;
    logic [6:0]   fabric_fast_index;
    logic [4:0]   fabric_fast_gen;
    logic         fabric_fast_pair;
    logic [4:0]   fabric_fast_gen_upper;
    logic         follow_commit;
    logic         follow_defer;
    logic [6:0]   follow_index;
    logic [4:0]   fabric_fast_opcode;
    logic [39:0]  fabric_fast_address;
    logic [11:0]  fabric_fast_txnid;
    logic [10:0]  fabric_fast_srcid;
    logic         fabric_fast_commit;
    logic         open_chi_req;
    logic         open_chi_snp;
    logic         open_host_req;
    logic         open_chi_rsp;
    logic         open_host_rsp_snoop;
    logic         open_host_rsp_cmp;
    logic         open_host_dat_memdata;
    logic         open_host_dat_vc1;
    logic         open_chi_dat;
    logic [1:0]   reissue_snoop_waiting;
    logic [1:0]   reissue_request_waiting;
    logic [1:0]   host_issue_waiting;
    logic [1:0]   requester_waiting;
    logic [1:0]   host_data_waiting;
    logic [1:0]   chi_data_waiting;
    logic         host_data_claim;
    logic         chi_data_claim;
    logic         reissue_valid;
    logic         reissue_snoop;
    logic [6:0]   reissue_index;
    logic [4:0]   reissue_gen;
    logic         reissue_commit;
    logic         host_issue_valid;
    logic         host_issue_held;
    logic [6:0]   host_issue_index;
    logic [4:0]   host_issue_gen;
    logic [4:0]   host_issue_opcode;
    logic         host_issue_upper;
    logic         host_issue_commit;
    logic         requester_valid;
    logic         requester_held;
    logic         requester_comp;
    logic [6:0]   requester_index;
    logic [4:0]   requester_gen;
    logic         requester_commit;
    logic         host_answer_valid;
    logic         host_answer_cmp;
    logic [6:0]   host_answer_index;
    logic [13:0]  host_answer_field;
    logic         host_answer_commit;
    logic         data_valid;
    logic [2:0]   data_kind;
    logic         data_memdata_held;
    logic [6:0]   data_index;
    logic [6:0]   data_line;
    logic [22:0]  data_field;
    logic [22:0]  data_origin;
    logic [4:0]   data_gen;
    logic [1:0]   data_go_state;
    logic         data_bogus;
    logic         data_upper;
    logic         data_commit;
    logic         check_host_read;
    logic [6:0]   check_host_index;
    logic         check_host_grant;
    logic         check_fabric_read;
    logic [6:0]   check_fabric_index;
    logic         check_fabric_grant;
    logic         host_record_read;
    logic [6:0]   host_record_index;
    logic [62:0]  host_record_data;
    logic         fabric_record_read;
    logic [6:0]   fabric_record_index;
    logic [62:0]  fabric_record_data;
    logic [2:0]   tracker_errors;
    logic         left_host_dat_valid;
    logic [6:0]   left_host_dat_index;
    logic         left_chi_dat_valid;
    logic [6:0]   left_chi_dat_index;
    logic         left_host_rsp_valid;
    logic [6:0]   left_host_rsp_index;
    logic         left_chi_rsp_valid;
    logic [6:0]   left_chi_rsp_index;

    ptb_tracker #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_tracker (
        .clk                     (core_clk),
        .rst_n                   (core_reset_n),
        .reserve_hreq            (reserve_hreq),
        .reserve_freq_pairs      (reserve_freq_pairs),
        .reserve_hsnp            (reserve_hsnp),
        .host_req_pending        (host_req_pending),
        .host_snp_pending        (host_snp_pending),
        .host_hreq_available     (hreq_available),
        .host_hsnp_available     (hsnp_available),
        .host_write_space        (host_write_space),
        .host_request_valid      (host_request_valid),
        .host_request_snoop      (host_request_snoop),
        .host_request_write      (host_request_write),
        .host_request_opcode     (host_request_opcode),
        .host_request_address    (host_request_address),
        .host_request_origin     (host_request_origin),
        .host_request_tag        (host_request_tag),
        .rwd_credit              (rwd_credit),
        .fabric_single_available (single_available),
        .fabric_pair_available   (pair_available),
        .fabric_request_valid    (fabric_request_valid),
        .fabric_request_write    (fabric_request_write),
        .fabric_request_copyback (fabric_request_copyback),
        .fabric_request_masked   (fabric_request_masked),
        .fabric_request_pair     (fabric_request_pair),
        .fabric_request_ack      (fabric_request_ack),
        .fabric_request_opcode   (fabric_request_opcode),
        .fabric_request_address  (fabric_request_address),
        .fabric_request_txnid    (fabric_request_txnid),
        .fabric_request_srcid    (fabric_request_srcid),
        .fabric_request_tag      (fabric_request_tag),
        .host_response_valid     (host_response_valid),
        .host_response_hdr       (host_response_hdr),
        .host_response_select    (host_response_select),
        .chi_response_valid      (chi_response_valid),
        .chi_response_hdr        (chi_response_hdr),
        .chi_response_select     (chi_response_select),
        .chi_group_compack       (chi_group_compack),
        .chi_group_comp          (chi_group_comp),
        .chi_group_dbid          (chi_group_dbid),
        .chi_group_compdbid      (chi_group_compdbid),
        .chi_group_snpresp       (chi_group_snpresp),
        .chi_group_gen           (chi_group_gen),
        .beat_valid              (beat_valid),
        .beat_from_host          (beat_from_host),
        .beat_host_vc            (beat_host_vc),
        .beat_host_id            (beat_host_id),
        .beat_chi_hdr            (beat_chi_hdr),
        .beat_write              (beat_write),
        .beat_line               (beat_line),
        .beat_merge              (beat_merge),
        .fast_data_valid         (fast_data_valid),
        .fast_data_chi           (fast_data_chi),
        .fast_data_record        (fast_data_record),
        .fast_data_line          (fast_data_line),
        .fast_data_gen           (fast_data_gen),
        .fast_data_go_state      (fast_data_go_state),
        .fast_data_upper         (fast_data_upper),
        .fast_data_commit        (fast_data_commit),
        .retry_data_commit       (retry_data_commit),
        .host_fast_valid         (host_fast_valid),
        .host_fast_snoop         (host_fast_snoop),
        .host_fast_index         (host_fast_index),
        .host_fast_gen           (host_fast_gen),
        .host_fast_opcode        (host_fast_opcode),
        .host_fast_address       (host_fast_address),
        .host_fast_commit        (host_fast_commit),
        .fabric_fast_valid       (fabric_fast_valid),
        .fabric_fast_write       (fabric_fast_write),
        .fabric_fast_index       (fabric_fast_index),
        .fabric_fast_gen         (fabric_fast_gen),
        .fabric_fast_pair        (fabric_fast_pair),
        .fabric_fast_gen_upper   (fabric_fast_gen_upper),
        .fabric_fast_opcode      (fabric_fast_opcode),
        .fabric_fast_address     (fabric_fast_address),
        .fabric_fast_txnid       (fabric_fast_txnid),
        .fabric_fast_srcid       (fabric_fast_srcid),
        .fabric_fast_commit      (fabric_fast_commit),
        .follow_commit           (follow_commit),
        .follow_defer            (follow_defer),
        .follow_index            (follow_index),
        .open_chi_req            (open_chi_req),
        .open_chi_snp            (open_chi_snp),
        .open_host_req           (open_host_req),
        .open_chi_rsp            (open_chi_rsp),
        .open_host_rsp_snoop     (open_host_rsp_snoop),
        .open_host_rsp_cmp       (open_host_rsp_cmp),
        .open_host_dat_memdata   (open_host_dat_memdata),
        .open_host_dat_vc1       (open_host_dat_vc1),
        .open_chi_dat            (open_chi_dat),
        .reissue_snoop_waiting   (reissue_snoop_waiting),
        .reissue_request_waiting (reissue_request_waiting),
        .host_issue_waiting      (host_issue_waiting),
        .requester_waiting       (requester_waiting),
        .host_data_waiting       (host_data_waiting),
        .chi_data_waiting        (chi_data_waiting),
        .reissue_valid           (reissue_valid),
        .reissue_snoop           (reissue_snoop),
        .reissue_index           (reissue_index),
        .reissue_gen             (reissue_gen),
        .reissue_commit          (reissue_commit),
        .host_issue_valid        (host_issue_valid),
        .host_issue_held         (host_issue_held),
        .host_issue_index        (host_issue_index),
        .host_issue_gen          (host_issue_gen),
        .host_issue_opcode       (host_issue_opcode),
        .host_issue_upper        (host_issue_upper),
        .host_issue_commit       (host_issue_commit),
        .requester_valid         (requester_valid),
        .requester_held          (requester_held),
        .requester_comp          (requester_comp),
        .requester_index         (requester_index),
        .requester_gen           (requester_gen),
        .requester_commit        (requester_commit),
        .host_answer_valid       (host_answer_valid),
        .host_answer_cmp         (host_answer_cmp),
        .host_answer_index       (host_answer_index),
        .host_answer_field       (host_answer_field),
        .host_answer_commit      (host_answer_commit),
        .data_valid              (data_valid),
        .data_kind               (data_kind),
        .data_memdata_held       (data_memdata_held),
        .host_data_claim         (host_data_claim),
        .chi_data_claim          (chi_data_claim),
        .data_index              (data_index),
        .data_line               (data_line),
        .data_field              (data_field),
        .data_origin             (data_origin),
        .data_gen                (data_gen),
        .data_go_state           (data_go_state),
        .data_bogus              (data_bogus),
        .data_upper              (data_upper),
        .data_commit             (data_commit),
        .left_host_dat_valid     (left_host_dat_valid),
        .left_host_dat_index     (left_host_dat_index),
        .left_chi_dat_valid      (left_chi_dat_valid),
        .left_chi_dat_index      (left_chi_dat_index),
        .left_host_rsp_valid     (left_host_rsp_valid),
        .left_host_rsp_index     (left_host_rsp_index),
        .left_chi_rsp_valid      (left_chi_rsp_valid),
        .left_chi_rsp_index      (left_chi_rsp_index),
        .check_host_read         (check_host_read),
        .check_host_index        (check_host_index),
        .check_host_grant        (check_host_grant),
        .check_fabric_read       (check_fabric_read),
        .check_fabric_index      (check_fabric_index),
        .check_fabric_grant      (check_fabric_grant),
        .host_record_read        (host_record_read),
        .host_record_index       (host_record_index),
        .host_record_data        (host_record_data),
        .fabric_record_read      (fabric_record_read),
        .fabric_record_index     (fabric_record_index),
        .fabric_record_data      (fabric_record_data),
        .stale_events            (stale_events),
        .error_events            (tracker_errors),
        .occupancy               (occupancy)
    );

    ptb_arbiter u_arbiter (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .host_link_open        (host_link_open),
        .chi_link_open         (chi_link_open),
        .host_link_start       (host_link_start),
        .chi_link_start        (chi_link_start),
        .credit_host_init      (credit_host_init),
        .credit_chi_init       (credit_chi_init),
        .node_id               (node_id),
        .home_id               (home_id),
        .host_tx_req_valid     (host_tx_req_valid),
        .host_tx_req_ready     (host_tx_req_ready),
        .host_tx_req_hdr       (host_tx_req_hdr),
        .host_tx_req_crd       (host_tx_req_crd),
        .host_tx_rsp_valid     (host_tx_rsp_valid),
        .host_tx_rsp_ready     (host_tx_rsp_ready),
        .host_tx_rsp_vc        (host_tx_rsp_vc),
        .host_tx_rsp_hdr       (host_tx_rsp_hdr),
        .host_tx_rsp_crd       (host_tx_rsp_crd),
        .host_tx_dat_valid     (host_tx_dat_valid),
        .host_tx_dat_ready     (host_tx_dat_ready),
        .host_tx_dat_vc        (host_tx_dat_vc),
        .host_tx_dat_id        (host_tx_dat_id),
        .host_tx_dat_be        (host_tx_dat_be),
        .host_tx_dat_data      (host_tx_dat_data),
        .host_tx_dat_crd       (host_tx_dat_crd),
        .chi_tx_req_valid      (chi_tx_req_valid),
        .chi_tx_req_ready      (chi_tx_req_ready),
        .chi_tx_req_hdr        (chi_tx_req_hdr),
        .chi_tx_req_crd        (chi_tx_req_crd),
        .chi_tx_rsp_valid      (chi_tx_rsp_valid),
        .chi_tx_rsp_ready      (chi_tx_rsp_ready),
        .chi_tx_rsp_hdr        (chi_tx_rsp_hdr),
        .chi_tx_rsp_crd        (chi_tx_rsp_crd),
        .chi_tx_snp_valid      (chi_tx_snp_valid),
        .chi_tx_snp_ready      (chi_tx_snp_ready),
        .chi_tx_snp_hdr        (chi_tx_snp_hdr),
        .chi_tx_snp_crd        (chi_tx_snp_crd),
        .chi_tx_dat_valid      (chi_tx_dat_valid),
        .chi_tx_dat_ready      (chi_tx_dat_ready),
        .chi_tx_dat_hdr        (chi_tx_dat_hdr),
        .chi_tx_dat_be         (chi_tx_dat_be),
        .chi_tx_dat_data       (chi_tx_dat_data),
        .chi_tx_dat_crd        (chi_tx_dat_crd),
        .host_fast_valid       (host_fast_valid),
        .host_fast_snoop       (host_fast_snoop),
        .host_fast_index       (host_fast_index),
        .host_fast_gen         (host_fast_gen),
        .host_fast_opcode      (host_fast_opcode),
        .host_fast_address     (host_fast_address),
        .host_fast_commit      (host_fast_commit),
        .fabric_fast_valid     (fabric_fast_valid),
        .fabric_fast_write     (fabric_fast_write),
        .fabric_fast_index     (fabric_fast_index),
        .fabric_fast_gen       (fabric_fast_gen),
        .fabric_fast_pair      (fabric_fast_pair),
        .fabric_fast_gen_upper (fabric_fast_gen_upper),
        .fabric_fast_opcode    (fabric_fast_opcode),
        .fabric_fast_address   (fabric_fast_address),
        .fabric_fast_txnid     (fabric_fast_txnid),
        .fabric_fast_srcid     (fabric_fast_srcid),
        .fabric_fast_commit    (fabric_fast_commit),
        .follow_commit         (follow_commit),
        .follow_defer          (follow_defer),
        .follow_index          (follow_index),
        .fast_data_valid       (fast_data_valid),
        .fast_data_chi         (fast_data_chi),
        .fast_data_record      (fast_data_record),
        .fast_data_line        (fast_data_line),
        .fast_data_gen         (fast_data_gen),
        .fast_data_go_state    (fast_data_go_state),
        .fast_data_upper       (fast_data_upper),
        .fast_data_commit      (fast_data_commit),
        .retry_data_commit     (retry_data_commit),
        .open_chi_req          (open_chi_req),
        .open_chi_snp          (open_chi_snp),
        .open_host_req         (open_host_req),
        .open_chi_rsp          (open_chi_rsp),
        .open_host_rsp_snoop   (open_host_rsp_snoop),
        .open_host_rsp_cmp     (open_host_rsp_cmp),
        .open_host_dat_memdata (open_host_dat_memdata),
        .open_host_dat_vc1     (open_host_dat_vc1),
        .open_chi_dat          (open_chi_dat),
        .reissue_snoop_waiting   (reissue_snoop_waiting),
        .reissue_request_waiting (reissue_request_waiting),
        .host_issue_waiting    (host_issue_waiting),
        .requester_waiting     (requester_waiting),
        .host_data_waiting     (host_data_waiting),
        .chi_data_waiting      (chi_data_waiting),
        .reissue_valid         (reissue_valid),
        .reissue_snoop         (reissue_snoop),
        .reissue_index         (reissue_index),
        .reissue_gen           (reissue_gen),
        .reissue_commit        (reissue_commit),
        .host_issue_valid      (host_issue_valid),
        .host_issue_held       (host_issue_held),
        .host_issue_index      (host_issue_index),
        .host_issue_gen        (host_issue_gen),
        .host_issue_opcode     (host_issue_opcode),
        .host_issue_upper      (host_issue_upper),
        .host_issue_commit     (host_issue_commit),
        .requester_valid       (requester_valid),
        .requester_held        (requester_held),
        .requester_comp        (requester_comp),
        .requester_index       (requester_index),
        .requester_gen         (requester_gen),
        .requester_commit      (requester_commit),
        .host_answer_valid     (host_answer_valid),
        .host_answer_cmp       (host_answer_cmp),
        .host_answer_index     (host_answer_index),
        .host_answer_field     (host_answer_field),
        .host_answer_commit    (host_answer_commit),
        .data_valid            (data_valid),
        .data_kind             (data_kind),
        .data_memdata_held     (data_memdata_held),
        .host_data_claim       (host_data_claim),
        .chi_data_claim        (chi_data_claim),
        .data_index            (data_index),
        .data_line             (data_line),
        .data_field            (data_field),
        .data_origin           (data_origin),
        .data_gen              (data_gen),
        .data_go_state         (data_go_state),
        .data_bogus            (data_bogus),
        .data_upper            (data_upper),
        .data_commit           (data_commit),
        .check_host_read       (check_host_read),
        .check_host_index      (check_host_index),
        .check_host_grant      (check_host_grant),
        .check_fabric_read     (check_fabric_read),
        .check_fabric_index    (check_fabric_index),
        .check_fabric_grant    (check_fabric_grant),
        .host_record_read      (host_record_read),
        .host_record_index     (host_record_index),
        .host_record_data      (host_record_data),
        .fabric_record_read    (fabric_record_read),
        .fabric_record_index   (fabric_record_index),
        .fabric_record_data    (fabric_record_data),
        .buffer_read           (buffer_read),
        .buffer_line           (buffer_line),
        .buffer_full_line      (buffer_full_line),
        .buffer_data           (buffer_data),
        .buffer_be             (buffer_be),
        .left_host_dat_valid   (left_host_dat_valid),
        .left_host_dat_index   (left_host_dat_index),
        .left_chi_dat_valid    (left_chi_dat_valid),
        .left_chi_dat_index    (left_chi_dat_index),
        .left_host_rsp_valid   (left_host_rsp_valid),
        .left_host_rsp_index   (left_host_rsp_index),
        .left_chi_rsp_valid    (left_chi_rsp_valid),
        .left_chi_rsp_index    (left_chi_rsp_index)
    );

    // Status events
    assign error_events = {tracker_errors, chi_error, host_error};

endmodule
