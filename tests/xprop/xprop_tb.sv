// Four-state reset bench

`timescale 1ns / 100fs

module xprop_tb;

    localparam real CORE_HALF_NS = 0.4715;
    localparam real CFG_HALF_NS = 2.0;
    localparam real CFG_START_NS = 1.317;
    localparam real RESET_NS = 20.0;
    localparam int ACK_DELAY = 4;
    localparam int CONTROLS = 26;

    int check_cycles = 600;

    logic core_clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic cfg_rst_n = 1'b0;
    logic checking = 1'b0;

    logic                host_rx_req_ready;
    logic [1:0]          host_rx_req_crd;
    logic                host_rx_snp_ready;
    logic                host_rx_snp_crd;
    logic                host_rx_rsp_ready;
    logic                host_rx_rsp_crd;
    logic                host_rx_dat_ready;
    logic [1:0]          host_rx_dat_crd;
    logic                host_tx_req_valid;
    logic                host_tx_rsp_valid;
    logic                host_tx_dat_valid;
    logic                host_link_active_req;
    logic                chi_rx_req_ready;
    logic                chi_rx_req_crd;
    logic                chi_rx_rsp_ready;
    logic                chi_rx_rsp_crd;
    logic                chi_rx_dat_ready;
    logic                chi_rx_dat_crd;
    logic                chi_tx_req_valid;
    logic                chi_tx_rsp_valid;
    logic                chi_tx_snp_valid;
    logic                chi_tx_dat_valid;
    logic                chi_link_active_req;
    logic                ahb_hsel = 1'b0;
    logic [11:0]         ahb_haddr = 12'd0;
    logic [1:0]          ahb_htrans = 2'd0;
    logic                ahb_hwrite = 1'b0;
    logic [2:0]          ahb_hsize = 3'd0;
    logic [31:0]         ahb_hwdata = 32'd0;
    logic                ahb_hreadyout;
    logic                ahb_hresp;
    logic [24:0]         scan_out;

    logic [ACK_DELAY-1:0] host_ack_delay = '0;
    logic [ACK_DELAY-1:0] chi_ack_delay = '0;

    // Clocks, cfg_clk offset so that the two never line up
    always #(CORE_HALF_NS) core_clk = ~core_clk;
    initial begin
        #(CFG_START_NS);
        forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
    end

    // Link partners answer req with ack a few cycles later
    always @(posedge core_clk) begin
        host_ack_delay <= core_rst_n ? {host_ack_delay[ACK_DELAY-2:0], host_link_active_req} : '0;
        chi_ack_delay <= core_rst_n ? {chi_ack_delay[ACK_DELAY-2:0], chi_link_active_req} : '0;
    end

    ptb dut (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .cfg_clk              (cfg_clk),
        .cfg_rst_n            (cfg_rst_n),
        .scan_en              (1'b0),
        .scan_mode            (1'b0),
        .scan_in              (25'd0),
        .scan_out             (scan_out),
        .host_rx_req_valid    (1'b0),
        .host_rx_req_ready    (host_rx_req_ready),
        .host_rx_req_vc       (1'b0),
        .host_rx_req_hdr      (80'd0),
        .host_rx_req_crd      (host_rx_req_crd),
        .host_rx_snp_valid    (1'b0),
        .host_rx_snp_ready    (host_rx_snp_ready),
        .host_rx_snp_hdr      (64'd0),
        .host_rx_snp_crd      (host_rx_snp_crd),
        .host_rx_rsp_valid    (1'b0),
        .host_rx_rsp_ready    (host_rx_rsp_ready),
        .host_rx_rsp_hdr      (32'd0),
        .host_rx_rsp_crd      (host_rx_rsp_crd),
        .host_rx_dat_valid    (1'b0),
        .host_rx_dat_ready    (host_rx_dat_ready),
        .host_rx_dat_vc       (1'b0),
        .host_rx_dat_id       (16'd0),
        .host_rx_dat_be       (64'd0),
        .host_rx_dat_data     (512'd0),
        .host_rx_dat_crd      (host_rx_dat_crd),
        .host_tx_req_valid    (host_tx_req_valid),
        .host_tx_req_ready    (1'b1),
        .host_tx_req_hdr      (),
        .host_tx_req_crd      (1'b0),
        .host_tx_rsp_valid    (host_tx_rsp_valid),
        .host_tx_rsp_ready    (1'b1),
        .host_tx_rsp_vc       (),
        .host_tx_rsp_hdr      (),
        .host_tx_rsp_crd      (2'd0),
        .host_tx_dat_valid    (host_tx_dat_valid),
        .host_tx_dat_ready    (1'b1),
        .host_tx_dat_vc       (),
        .host_tx_dat_id       (),
        .host_tx_dat_be       (),
        .host_tx_dat_data     (),
        .host_tx_dat_crd      (2'd0),
        .host_link_active_req (host_link_active_req),
        .host_link_active_ack (host_ack_delay[ACK_DELAY-1]),
        .chi_rx_req_valid     (1'b0),
        .chi_rx_req_ready     (chi_rx_req_ready),
        .chi_rx_req_hdr       (112'd0),
        .chi_rx_req_crd       (chi_rx_req_crd),
        .chi_rx_rsp_valid     (1'b0),
        .chi_rx_rsp_ready     (chi_rx_rsp_ready),
        .chi_rx_rsp_hdr       (56'd0),
        .chi_rx_rsp_crd       (chi_rx_rsp_crd),
        .chi_rx_dat_valid     (1'b0),
        .chi_rx_dat_ready     (chi_rx_dat_ready),
        .chi_rx_dat_hdr       (64'd0),
        .chi_rx_dat_be        (64'd0),
        .chi_rx_dat_data      (512'd0),
        .chi_rx_dat_crd       (chi_rx_dat_crd),
        .chi_tx_req_valid     (chi_tx_req_valid),
        .chi_tx_req_ready     (1'b1),
        .chi_tx_req_hdr       (),
        .chi_tx_req_crd       (1'b0),
        .chi_tx_rsp_valid     (chi_tx_rsp_valid),
        .chi_tx_rsp_ready     (1'b1),
        .chi_tx_rsp_hdr       (),
        .chi_tx_rsp_crd       (1'b0),
        .chi_tx_snp_valid     (chi_tx_snp_valid),
        .chi_tx_snp_ready     (1'b1),
        .chi_tx_snp_hdr       (),
        .chi_tx_snp_crd       (1'b0),
        .chi_tx_dat_valid     (chi_tx_dat_valid),
        .chi_tx_dat_ready     (1'b1),
        .chi_tx_dat_hdr       (),
        .chi_tx_dat_be        (),
        .chi_tx_dat_data      (),
        .chi_tx_dat_crd       (1'b0),
        .chi_link_active_req  (chi_link_active_req),
        .chi_link_active_ack  (chi_ack_delay[ACK_DELAY-1]),
        .ahb_hsel             (ahb_hsel),
        .ahb_haddr            (ahb_haddr),
        .ahb_htrans           (ahb_htrans),
        .ahb_hwrite           (ahb_hwrite),
        .ahb_hsize            (ahb_hsize),
        .ahb_hwdata           (ahb_hwdata),
        .ahb_hready           (1'b1),
        .ahb_hrdata           (),
        .ahb_hreadyout        (ahb_hreadyout),
        .ahb_hresp            (ahb_hresp)
    );

    // Control outputs by name
    string names [CONTROLS] = '{
        "host_rx_req_ready", "host_rx_req_crd", "host_rx_snp_ready", "host_rx_snp_crd",
        "host_rx_rsp_ready", "host_rx_rsp_crd", "host_rx_dat_ready", "host_rx_dat_crd",
        "host_tx_req_valid", "host_tx_rsp_valid", "host_tx_dat_valid", "host_link_active_req",
        "chi_rx_req_ready", "chi_rx_req_crd", "chi_rx_rsp_ready", "chi_rx_rsp_crd",
        "chi_rx_dat_ready", "chi_rx_dat_crd", "chi_tx_req_valid", "chi_tx_rsp_valid",
        "chi_tx_snp_valid", "chi_tx_dat_valid", "chi_link_active_req", "ahb_hreadyout",
        "ahb_hresp", "scan_out"
    };

    int   unknown_samples [CONTROLS];
    real  first_unknown_ns [CONTROLS];
    logic [31:0] first_unknown_value [CONTROLS];
    int   ones [CONTROLS];
    int   samples;

    // Record one output's sample
    task automatic judge(int index, logic [31:0] value);
        if ($isunknown(value)) begin
            if (unknown_samples[index] == 0) begin
                first_unknown_ns[index] = $realtime;
                first_unknown_value[index] = value;
            end
            unknown_samples[index]++;
        end else if (value != 0) begin
            ones[index]++;
        end
    endtask

    // Sample between the edges of either clock
    task automatic sample();
        samples++;
        judge(0, host_rx_req_ready);
        judge(1, host_rx_req_crd);
        judge(2, host_rx_snp_ready);
        judge(3, host_rx_snp_crd);
        judge(4, host_rx_rsp_ready);
        judge(5, host_rx_rsp_crd);
        judge(6, host_rx_dat_ready);
        judge(7, host_rx_dat_crd);
        judge(8, host_tx_req_valid);
        judge(9, host_tx_rsp_valid);
        judge(10, host_tx_dat_valid);
        judge(11, host_link_active_req);
        judge(12, chi_rx_req_ready);
        judge(13, chi_rx_req_crd);
        judge(14, chi_rx_rsp_ready);
        judge(15, chi_rx_rsp_crd);
        judge(16, chi_rx_dat_ready);
        judge(17, chi_rx_dat_crd);
        judge(18, chi_tx_req_valid);
        judge(19, chi_tx_rsp_valid);
        judge(20, chi_tx_snp_valid);
        judge(21, chi_tx_dat_valid);
        judge(22, chi_link_active_req);
        judge(23, ahb_hreadyout);
        judge(24, ahb_hresp);
        judge(25, scan_out);
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            sample();
        end
    end

    always @(negedge cfg_clk) begin
        if (checking) begin
            sample();
        end
    end

    initial begin
        int failed;
        logic links_closed;

        if ($value$plusargs("cycles=%d", check_cycles)) begin
        end
        for (int index = 0; index < CONTROLS; index++) begin
            unknown_samples[index] = 0;
            ones[index] = 0;
        end
        samples = 0;

        // Hold both resets for their minimum length, clocks running
        $display("xprop: resets low for %0.1f ns, core_clk %0.3f ns, cfg_clk %0.1f ns", RESET_NS,
                 2 * CORE_HALF_NS, 2 * CFG_HALF_NS);
        #(RESET_NS);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        checking = 1'b1;
        $display("xprop: resets released at %0.3f ns, checking %0d outputs for %0d core_clk cycles", $realtime,
                 CONTROLS, check_cycles);

        // Enable both links by a write of LINK_CONTROL over AHB-Lite
        if (!$test$plusargs("skip_link_enable")) begin
            fork
                begin
                    repeat (4) @(posedge cfg_clk);
                    #0.1;
                    ahb_hsel = 1'b1;
                    ahb_haddr = 12'h024;
                    ahb_htrans = 2'b10;
                    ahb_hwrite = 1'b1;
                    ahb_hsize = 3'd2;
                    @(posedge cfg_clk);
                    #0.1;
                    ahb_hsel = 1'b0;
                    ahb_htrans = 2'b00;
                    ahb_hwrite = 1'b0;
                    ahb_hwdata = 32'd1;
                    do @(posedge cfg_clk); while (ahb_hreadyout !== 1'b1);
                    #0.1;
                    ahb_hwdata = 32'd0;
                    $display("xprop: LINK_CONTROL written at %0.3f ns", $realtime);
                end
            join_none
        end

        // Check every control output until the end
        for (int cycle = 1; cycle <= check_cycles; cycle++) begin
            @(posedge core_clk);
            if (cycle % 100 == 0) begin
                $display("xprop: cycle %0d at %0.3f ns", cycle, $realtime);
            end
        end
        @(negedge core_clk);
        checking = 1'b0;

        failed = 0;
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown_samples[index] == 0) begin
                $display("xprop: %-22s known, nonzero in %0d of %0d samples", names[index], ones[index], samples);
            end else begin
                $display("xprop: %-22s FAIL: unknown in %0d of %0d samples, first at %0.3f ns (%b)", names[index],
                         unknown_samples[index], samples, first_unknown_ns[index], first_unknown_value[index]);
                failed++;
            end
        end
        // A run whose links never opened checks only the idle state
        links_closed = (ones[11] == 0 || ones[22] == 0);
        if (links_closed) begin
            $display("xprop: FAIL: a link never requested activation, so the links did not open");
        end
        if (failed == 0 && !links_closed) begin
            $display("XPROP PASS: %0d control outputs known for %0d core_clk cycles after reset", CONTROLS,
                     check_cycles);
        end else if (failed == 0) begin
            $display("XPROP FAIL: the links did not open, so only the idle state was checked");
        end else begin
            $display("XPROP FAIL: %0d of %0d control outputs unknown after reset", failed, CONTROLS);
        end
        $finish;
    end

endmodule
