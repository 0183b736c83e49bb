// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    // Each phase is longer than the longest chain, so that every bit of one
    // phase has left the chain before the next phase is judged.
    localparam int PHASE = CHAIN_LONGEST + 8;
    localparam int PHASES = 6;
    localparam int CYCLES = PHASE * PHASES;
    localparam int SHOWN_MISMATCHES = 4;

    logic                   scan_clk = 1'b0;
    logic [CHAIN_COUNT-1:0] scan_in = '0;
    logic [CHAIN_COUNT-1:0] scan_out;

    logic shifted_in  [CHAIN_COUNT][CYCLES + 1];
    logic shifted_out [CHAIN_COUNT][CYCLES + 1];
    logic random_bits [CHAIN_COUNT][PHASE];

    // Drive both clock ports from the tester's shift clock
    always #5 scan_clk = ~scan_clk;

    ptb dut (
        .core_clk             (scan_clk),
        .core_rst_n           (1'b1),
        .cfg_clk              (scan_clk),
        .cfg_rst_n            (1'b1),
        .scan_en              (1'b1),
        .scan_mode            (1'b1),
        .scan_in              (scan_in),
        .scan_out             (scan_out),
        .host_rx_req_valid    (1'b0),
        .host_rx_req_ready    (),
        .host_rx_req_vc       (1'b0),
        .host_rx_req_hdr      (80'd0),
        .host_rx_req_crd      (),
        .host_rx_snp_valid    (1'b0),
        .host_rx_snp_ready    (),
        .host_rx_snp_hdr      (64'd0),
        .host_rx_snp_crd      (),
        .host_rx_rsp_valid    (1'b0),
        .host_rx_rsp_ready    (),
        .host_rx_rsp_hdr      (32'd0),
        .host_rx_rsp_crd      (),
        .host_rx_dat_valid    (1'b0),
        .host_rx_dat_ready    (),
        .host_rx_dat_vc       (1'b0),
        .host_rx_dat_id       (16'd0),
        .host_rx_dat_be       (64'd0),
        .host_rx_dat_data     (512'd0),
        .host_rx_dat_crd      (),
        .host_tx_req_valid    (),
        .host_tx_req_ready    (1'b0),
        .host_tx_req_hdr      (),
        .host_tx_req_crd      (1'b0),
        .host_tx_rsp_valid    (),
        .host_tx_rsp_ready    (1'b0),
        .host_tx_rsp_vc       (),
        .host_tx_rsp_hdr      (),
        .host_tx_rsp_crd      (2'd0),
        .host_tx_dat_valid    (),
        .host_tx_dat_ready    (1'b0),
        .host_tx_dat_vc       (),
        .host_tx_dat_id       (),
        .host_tx_dat_be       (),
        .host_tx_dat_data     (),
        .host_tx_dat_crd      (2'd0),
        .host_link_active_req (),
        .host_link_active_ack (1'b0),
        .chi_rx_req_valid     (1'b0),
        .chi_rx_req_ready     (),
        .chi_rx_req_hdr       (112'd0),
        .chi_rx_req_crd       (),
        .chi_rx_rsp_valid     (1'b0),
        .chi_rx_rsp_ready     (),
        .chi_rx_rsp_hdr       (56'd0),
        .chi_rx_rsp_crd       (),
        .chi_rx_dat_valid     (1'b0),
        .chi_rx_dat_ready     (),
        .chi_rx_dat_hdr       (64'd0),
        .chi_rx_dat_be        (64'd0),
        .chi_rx_dat_data      (512'd0),
        .chi_rx_dat_crd       (),
        .chi_tx_req_valid     (),
        .chi_tx_req_ready     (1'b0),
        .chi_tx_req_hdr       (),
        .chi_tx_req_crd       (1'b0),
        .chi_tx_rsp_valid     (),
        .chi_tx_rsp_ready     (1'b0),
        .chi_tx_rsp_hdr       (),
        .chi_tx_rsp_crd       (1'b0),
        .chi_tx_snp_valid     (),
        .chi_tx_snp_ready     (1'b0),
        .chi_tx_snp_hdr       (),
        .chi_tx_snp_crd       (1'b0),
        .chi_tx_dat_valid     (),
        .chi_tx_dat_ready     (1'b0),
        .chi_tx_dat_hdr       (),
        .chi_tx_dat_be        (),
        .chi_tx_dat_data      (),
        .chi_tx_dat_crd       (1'b0),
        .chi_link_active_req  (),
        .chi_link_active_ack  (1'b0),
        .ahb_hsel             (1'b0),
        .ahb_haddr            (12'd0),
        .ahb_htrans           (2'd0),
        .ahb_hwrite           (1'b0),
        .ahb_hsize            (3'd0),
        .ahb_hwdata           (32'd0),
        .ahb_hready           (1'b1),
        .ahb_hrdata           (),
        .ahb_hreadyout        (),
        .ahb_hresp            ()
    );

    // Fill each chain's pseudo-random phase from its own seed
    initial begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            logic [31:0] state;
            state = 32'h9e3779b9 ^ (32'(chain) * 32'h01000193);
            for (int offset = 0; offset < PHASE; offset++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                random_bits[chain][offset] = state[7];
            end
        end
    end

    // Phases: flush, walking one, alternating, walking zero, random, flush.
    // Neighbouring chains get opposite alternating phases.
    function automatic logic stimulus(int chain, int cycle);
        int phase;
        int offset;
        phase = cycle / PHASE;
        offset = cycle % PHASE;
        case (phase)
            1: return offset == 0;
            2: return 1'(offset + chain);
            3: return offset != 0;
            4: return random_bits[chain][offset];
            default: return 1'b0;
        endcase
    endfunction

    function automatic string polarity(logic inverting);
        return inverting ? "inverting" : "non-inverting";
    endfunction

    // Shift: drive scan_in and sample scan_out between rising edges
    initial begin
        static string phase_names [PHASES] = '{"flush", "walking one", "alternating", "walking zero",
                                                "pseudo-random", "flush"};
        int failed_chains;
        longint compared;

        $display("scan shift: %0d chains, longest %0d flops, %0d cycles", CHAIN_COUNT, CHAIN_LONGEST, CYCLES);
        for (int cycle = 0; cycle <= CYCLES; cycle++) begin
            if (cycle > 0) begin
                @(negedge scan_clk);
            end
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                shifted_out[chain][cycle] = scan_out[chain];
                shifted_in[chain][cycle] = stimulus(chain, cycle);
                scan_in[chain] = shifted_in[chain][cycle];
            end
            if (cycle % PHASE == 0 && cycle < CYCLES) begin
                $display("scan shift: cycle %0d, phase %s", cycle, phase_names[cycle / PHASE]);
            end
        end

        // Judge each chain against its line in the stitcher's report
        failed_chains = 0;
        compared = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            int length;
            logic inverting;
            logic steady;
            int seen_length;
            int mismatches;
            string problem;

            length = chain_length(chain);
            inverting = chain_inverting(chain);
            problem = "";

            // Measure the polarity after the first flush and the delay of the walking one
            steady = shifted_out[chain][PHASE];
            seen_length = 0;
            for (int cycle = PHASE + 1; cycle < 2 * PHASE; cycle++) begin
                if (shifted_out[chain][cycle] !== steady) begin
                    seen_length = cycle - PHASE;
                    break;
                end
            end
            if ($isunknown(steady)) begin
                problem = "scan_out is unknown after the flush";
            end else if (seen_length == 0) begin
                problem = "the walking one never reached scan_out";
            end else if (seen_length != length) begin
                problem = $sformatf("the walking one took %0d cycles, the report gives %0d flops", seen_length, length);
            end else if (steady !== inverting) begin
                problem = $sformatf("the chain is %s, the report says %s", polarity(steady), polarity(inverting));
            end

            // Compare every bit that has had time to leave the chain
            mismatches = 0;
            for (int cycle = length; cycle <= CYCLES; cycle++) begin
                logic expected;
                expected = shifted_in[chain][cycle - length] ^ inverting;
                compared++;
                if (shifted_out[chain][cycle] !== expected) begin
                    if (mismatches < SHOWN_MISMATCHES) begin
                        $display("scan shift: chain_%0d cycle %0d: scan_out %b, expected %b (bit %0d shifted in)",
                                 chain, cycle, shifted_out[chain][cycle], expected, cycle - length);
                    end
                    mismatches++;
                end
            end
            if (mismatches > 0 && problem == "") begin
                problem = $sformatf("%0d of %0d bits differ", mismatches, CYCLES + 1 - length);
            end

            if (problem == "") begin
                $display("scan shift: chain_%0d ok, %0d flops, %s, %0d bits", chain, length, polarity(inverting),
                         CYCLES + 1 - length);
            end else begin
                $display("scan shift: chain_%0d FAIL: %s (%0d mismatches in all)", chain, problem, mismatches);
                failed_chains++;
            end
        end

        if (failed_chains == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d bits compared", CHAIN_COUNT, compared);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
        end
        $finish;
    end

endmodule
