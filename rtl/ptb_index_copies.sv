// Bank copies of a tracker index

module ptb_index_copies #(
    parameter bit ORIGINAL_ENABLED = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [6:0]  next,
    input  logic [6:0]  original,
    output logic [27:0] copies
);

    // Write the three copies in the three ways that the original is not
    // written, because synthesis merges registers that are written alike.
    // A copy differs from the original only while the index is not valid.
    logic [6:0] unreset_copy;
    logic [6:0] reset_copy;
    logic [6:0] reset_load_copy;

    always_ff @(posedge clk) begin
        if (ORIGINAL_ENABLED) begin
            unreset_copy <= next;
        end else if (load) begin
            unreset_copy <= next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_copy <= '0;
        end else begin
            reset_copy <= next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_load_copy <= '0;
        end else if (load) begin
            reset_load_copy <= next;
        end
    end

    assign copies = {reset_load_copy, reset_copy, unreset_copy, original};

endmodule
