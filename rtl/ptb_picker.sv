// Round-robin picker over tracker entries

module ptb_picker (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [127:0] want_first,
    input  logic         open_first,
    input  logic [127:0] want_second,
    input  logic         open_second,
    input  logic [127:0] skip,
    input  logic         advance,
    output logic         valid,
    output logic [6:0]   index,
    output logic [127:0] grant
);

    import ptb_pkg::*;

    logic [6:0]   last;
    logic [7:0]   first_after;
    logic [127:0] request;
    logic [127:0] after_last;
    logic [127:0] open;
    logic [7:0]   upper_pick;
    logic [7:0]   any_pick;
    logic [6:0]   next_index;
    logic [6:0]   held_index;
    logic [127:0] held_grant;
    logic         held_ready;

    // Requests of entries whose last commit is still being applied are skipped
    assign request = ((want_first & {128{open_first}}) | (want_second & {128{open_second}})) & ~skip;

    // The pick is registered and offered in the next cycle, so it leaves the
    // tree out of the commit path. A held pick that is no longer requested is
    // dropped, and the held entry is not picked a second time.
    // The check runs on the registered one-hot grant, and the channels are
    // applied after it, so no index bit fans out to every entry.
    assign held_ready = (open_first && ((want_first & held_grant) != '0)) ||
                        (open_second && ((want_second & held_grant) != '0));
    assign valid      = held_ready;
    assign index      = held_index;
    assign grant      = held_grant;

    // Entries above the last grant come first
    assign first_after = {1'b0, last} + 8'd1;
    assign after_last  = ~below(first_after);
    assign open        = request & ~held_grant;
    assign upper_pick  = first_index(open & after_last);
    assign any_pick    = first_index(open);
    assign next_index  = upper_pick[7] ? upper_pick[6:0] : any_pick[6:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_grant <= '0;
        end else if (!held_ready || advance) begin
            held_grant <= any_pick[7] ? index_one_hot(next_index) : '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!held_ready || advance) begin
            held_index <= next_index;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last <= 7'd127;
        end else if (advance) begin
            last <= held_index;
        end
    end

endmodule
