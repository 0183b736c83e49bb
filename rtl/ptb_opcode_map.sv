// Opcode mapping table

module ptb_opcode_map #(
    parameter logic [255:0] RESET_TABLE = '0,
    parameter bit           LOOKAHEAD   = 1'b0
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

    // With LOOKAHEAD the requester gives the index it will hold after the
    // next edge, and the entry is registered, with that edge's reset or
    // write applied, so it always equals entries[index] a cycle later.
    if (LOOKAHEAD) begin : g_lookahead
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                lookup_entry <= RESET_TABLE[8*lookup_index +: 8];
            end else if (write_enable && (write_index == lookup_index)) begin
                lookup_entry <= write_entry;
            end else begin
                lookup_entry <= entries[lookup_index];
            end
        end
    end else begin : g_direct
        assign lookup_entry = entries[lookup_index];
    end
    assign read_entry   = entries[read_index];

endmodule
