// Line buffer

module ptb_line_buffer (
    input  logic         clk,
    input  logic         rst_n,

    // write port
    input  logic         write_enable,
    input  logic [6:0]   write_line,
    input  logic [511:0] write_data,
    input  logic [511:0] write_mask,
    input  logic [63:0]  valid_data,
    input  logic [63:0]  valid_mask,

    // read port
    input  logic         read_enable,
    input  logic [6:0]   read_line,
    output logic [511:0] read_data,
    output logic [63:0]  read_valid
);

    logic same_edge;
    logic bypass_hit;

    // A read of the line written at the same edge takes the bypass registers,
    // because the macro returns unknown data for it. The bypass registers load
    // the write pins in every cycle, so no clock gate waits for the late read
    // enable. Read data is used only in the cycle after its read.
    assign same_edge = write_enable && read_enable && (write_line == read_line);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bypass_hit <= 1'b0;
        end else if (read_enable) begin
            bypass_hit <= same_edge;
        end
    end

    // Data lanes, bytes 8k to 8k+7 in lane k
    for (genvar k = 0; k < 8; k++) begin : u_lane
        logic [63:0] macro_data;
        logic [63:0] bypass_data;

        ptb_regfile_128x64 u_regfile (
            .clk           (clk),
            .read_enable   (read_enable),
            .read_address  (read_line),
            .read_data     (macro_data),
            .write_enable  (write_enable),
            .write_address (write_line),
            .write_data    (write_data[64*k +: 64]),
            .write_mask    (write_mask[64*k +: 64])
        );

        always_ff @(posedge clk) begin
            bypass_data <= write_data[64*k +: 64];
        end

        assign read_data[64*k +: 64] = bypass_hit ? bypass_data : macro_data;
    end

    // Byte-valid masks
    logic [63:0] macro_valid;
    logic [63:0] bypass_valid;

    ptb_regfile_128x64 u_byte_valid (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_line),
        .read_data     (macro_valid),
        .write_enable  (write_enable),
        .write_address (write_line),
        .write_data    (valid_data),
        .write_mask    (valid_mask)
    );

    always_ff @(posedge clk) begin
        bypass_valid <= valid_data;
    end

    assign read_valid = bypass_hit ? bypass_valid : macro_valid;

endmodule
