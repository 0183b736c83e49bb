// Opcode table unit test

module tb_ptb_opcode_map;

    timeunit 1ns;
    timeprecision 1ps;

    import ptb_cfg_pkg::*;

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic [4:0] lookup_index = '0;
    logic [7:0] lookup_entry;
    logic       write_enable = 1'b0;
    logic [4:0] write_index = '0;
    logic [7:0] write_entry = '0;
    logic [4:0] read_index = '0;
    logic [7:0] read_entry;
    logic [7:0] expected [32];
    int         errors = 0;

    ptb_opcode_map #(
        .RESET_TABLE (MAP_TO_FABRIC_RESET)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .lookup_index (lookup_index),
        .lookup_entry (lookup_entry),
        .write_enable (write_enable),
        .write_index  (write_index),
        .write_entry  (write_entry),
        .read_index   (read_index),
        .read_entry   (read_entry)
    );

    always #0.5 clk = ~clk;

    task automatic check_all(input string step);
        for (int i = 0; i < 32; i++) begin
            lookup_index = 5'(i);
            read_index   = 5'(31 - i);
            #0.01;
            if (lookup_entry !== expected[i] || read_entry !== expected[31 - i]) begin
                $display("ERROR %s: entry %0d lookup %h read %h, expected %h and %h", step, i,
                         lookup_entry, read_entry, expected[i], expected[31 - i]);
                errors++;
            end
        end
    endtask

    initial begin
        // load the reset table: the host-to-fabric translations
        for (int i = 0; i < 32; i++) begin
            expected[i] = 8'h00;
        end
        expected[5'h00] = 8'h84;
        expected[5'h01] = 8'h84;
        expected[5'h08] = 8'h9D;
        expected[5'h09] = 8'h9C;
        expected[5'h10] = 8'h83;
        expected[5'h11] = 8'h87;
        expected[5'h12] = 8'h81;

        repeat (2) @(posedge clk);
        #0.1;
        check_all("reset");
        rst_n = 1'b1;

        // write every entry and read it back on both ports
        for (int i = 0; i < 32; i++) begin
            write_enable = 1'b1;
            write_index  = 5'(i);
            write_entry  = 8'(8'h5A ^ (i * 7));
            lookup_index = 5'(i + 16);
            read_index   = 5'(i);
            #0.2;
            if (read_entry !== expected[i]) begin
                $display("ERROR entry %0d changed before the edge", i);
                errors++;
            end
            @(posedge clk);
            #0.1;
            expected[i] = write_entry;
        end
        write_enable = 1'b0;
        check_all("written");

        // ignore data without the write enable
        write_index = 5'd3;
        write_entry = 8'hFF;
        @(posedge clk);
        #0.1;
        check_all("no enable");

        rst_n = 1'b0;
        @(posedge clk);
        #0.1;
        for (int i = 0; i < 32; i++) begin
            expected[i] = MAP_TO_FABRIC_RESET[8*i +: 8];
        end
        check_all("second reset");

        $display("ptb_opcode_map: %0d errors", errors);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
