// Round-robin picker over tracker entries

module ptb_picker #(
    parameter bit STICKY      = 1'b0,
    parameter bit ONE_SET     = 1'b0,
    parameter int READ_COPIES = 1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [127:0] want_first,
    input  logic         open_first,
    input  logic [127:0] want_second,
    input  logic         open_second,
    input  logic         open_common,
    input  logic [127:0] skip,
    input  logic         held_first,
    input  logic         withdraw,
    input  logic         advance,
    output logic         valid,
    output logic         held,
    output logic [READ_COPIES-1:0][6:0] index
);

    import ptb_pkg::*;

    logic [6:0]   last;
    logic [7:0]   first_after;
    logic [127:0] request;
    logic [127:0] after_last;
    logic [127:0] open;
    logic         upper_found;
    logic         any_found;
    logic [7:0]   upper_pick;
    logic [7:0]   any_pick;
    logic [6:0]   next_index;
    logic [6:0]   held_index;
    logic [127:0] held_entry;
    logic         held_ready;
    logic         held_good;
    logic         held_any;
    logic         load;

    // The pick is registered and offered in the next cycle, so it leaves the
    // tree out of the commit path. A held pick that is no longer requested is
    // dropped, and the held entry is not picked a second time.
    // A sticky picker serves wants that end only with their own commit or
    // with an event flagged on withdraw, so its held entry is still wanted and
    // only the channel of its set is checked (held_first names the set). Any
    // other picker checks the wants of the held entry.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_any <= 1'b0;
        end else if (load) begin
            held_any <= any_found;
        end
    end

    // Requests of entries whose last commit is still being applied are skipped
    // A picker of one set searches without its channel and keeps its pick
    // while the channel is closed, so the late open only gates valid. Nothing
    // else could take the channel meanwhile, and a held want ends only with
    // its own commit or is checked on the held entry.
    if (ONE_SET) begin : g_one_set
        assign request = want_first & ~skip;

        if (STICKY) begin : g_sticky_hold
            assign held_good = held_any && !withdraw;
        end else begin : g_checked_hold
            assign held_good = held_any && want_first[held_index];
        end

        assign held_ready = held_good && open_first;
    end else begin : g_two_sets
        // The channel that both sets share is left out of the search in
        // the same way, because it closes both sets at once.
        assign request = ((want_first & {128{open_first}}) | (want_second & {128{open_second}})) & ~skip;

        if (STICKY) begin : g_sticky_hold
            assign held_ready = held_any && (held_first ? open_first : open_second) && !withdraw;
        end else begin : g_checked_hold
            assign held_ready = held_any && ((open_first && want_first[held_index]) ||
                                             (open_second && want_second[held_index]));
        end

        assign held_good = held_ready;
    end

    assign load = !held_good || advance;

    assign valid = held_ready && open_common;
    assign held  = held_any;

    // Leave the held entry out of the search
    // The held index counts only while held_any is set, since it has no reset
    // and loads whatever the search returns, found or not.
    assign held_entry = held_any ? index_one_hot(held_index) : '0;
    assign open       = request & ~held_entry;

    // Search the entries above the last pick first
    assign first_after = {1'b0, last} + 8'd1;
    assign after_last  = ~below(first_after);
    assign upper_pick  = first_index(open & after_last);
    assign any_pick    = first_index(open);
    assign upper_found = upper_pick[7];
    assign any_found   = any_pick[7];
    assign next_index  = upper_found ? upper_pick[6:0] : any_pick[6:0];

    always_ff @(posedge clk) begin
        if (load) begin
            held_index <= next_index;
        end
    end

    // Copies of the held index above copy 0, each driving a share of the
    // field reads. Each copy resets to its own value, because synthesis
    // merges registers that are written alike. The copies differ from the
    // held index only before the first load after reset, when nothing is held.
    assign index[0] = held_index;

    for (genvar copy = 1; copy < READ_COPIES; copy++) begin : g_read_copy
        logic [6:0] copy_index;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                copy_index <= 7'(copy * 37);
            end else if (load) begin
                copy_index <= next_index;
            end
        end

        assign index[copy] = copy_index;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last <= 7'd127;
        end else if (advance) begin
            last <= held_index;
        end
    end

endmodule
