// Opcode mapping table

module ptb_opcode_map #(
    parameter logic [255:0] RESET_TABLE = '0
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [4:0] lookup_index,
    output logic [7:0] lookup_entry,
    input  logic       write_enable,
    input  logic [4:0] write_index,
    input  logic [7:0] write_entry,
    input  logic [4:0] read_index,
    output logic [7:0] read_entry
);

    logic [7:0] entries [32];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 32; i++) begin
                entries[i] <= RESET_TABLE[8*i +: 8];
            end
        end else if (write_enable) begin
            entries[write_index] <= write_entry;
        end
    end

    assign lookup_entry = entries[lookup_index];
    assign read_entry   = entries[read_index];

endmodule
