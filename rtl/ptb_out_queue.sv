// Outbound output register and skid entries

module ptb_out_queue #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 3
) (
    input  logic             clk,
    input  logic             rst_n,

    // from the formation stage
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             push_next,
    output logic             room,

    // port
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic [WIDTH-1:0] slot [DEPTH];
    logic [1:0]       count;
    logic             pop;
    logic [1:0]       count_after_pop;

    assign out_valid = (count != 2'd0);
    assign out_data  = slot[0];
    assign pop       = out_valid && out_ready;

    assign count_after_pop = count - {1'b0, pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else begin
            count <= count_after_pop + {1'b0, push};
        end
    end

    // Room for one more commit, registered from the next count and the
    // message committed now, so a commit never waits on this cycle's count.
    // A pop in this cycle is counted, so a steady stream keeps its room.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            room <= 1'b1;
        end else begin
            room <= ({1'b0, count_after_pop} + {2'd0, push} + {2'd0, push_next}) < 3'(DEPTH);
        end
    end

    // Shift toward the port register and append the new message
    // Slot 0 drives the port directly, so the port comes straight from a flop.
    for (genvar s = 0; s < DEPTH; s++) begin : g_slot
        logic             load;
        logic [WIDTH-1:0] next;
        logic             take_next;

        if (s < DEPTH - 1) begin : g_shift
            assign take_next = pop && (count > 2'(s + 1));
            assign next = take_next ? slot[s+1] : push_data;
        end else begin : g_last
            assign take_next = 1'b0;
            assign next = push_data;
        end

        assign load = take_next || (push && (count_after_pop == 2'(s)));

        always_ff @(posedge clk) begin
            if (load) begin
                slot[s] <= next;
            end
        end
    end

endmodule
