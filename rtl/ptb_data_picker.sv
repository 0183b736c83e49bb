// Data picker of two sets

module ptb_data_picker #(
    parameter int ENTRIES = 96
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [127:0]      want_first,
    input  logic              open_first,
    input  logic [127:0]      want_second,
    input  logic              open_second,
    input  logic              open_common,
    input  logic [127:0]      skip,
    input  logic [3:0]        withdraw_second,
    input  logic              advance,
    output logic              valid,
    output logic              held,
    output logic              first,
    output logic              second,
    output logic [6:0]        index,
    output logic [3:0]        choice,
    output logic [3:0][6:0]   first_bank_index,
    output logic [3:0][6:0]   second_bank_index
);

    localparam int BANKS        = 4;
    localparam int BANK_ENTRIES = 2 * ((ENTRIES + 7) / 8);
    localparam int SLICE        = 32;

    logic [1:0][127:0]    request;
    logic [1:0][3:0]      pick_held;
    logic [1:0][3:0]      pick_good;
    logic [1:0][3:0][6:0] pick_index;
    logic [1:0][3:0][6:0] pick_next;
    logic [1:0][3:0]      pick_after;
    logic [1:0][3:0]      pick_beyond;
    logic [1:0][3:0]      pick_inside;
    logic [1:0][3:0]      pick_normal;
    logic [1:0][3:0]      pick_deferred;
    logic [1:0][3:0]      pick_passes;
    logic [3:0]           first_ahead;
    logic [3:0]           bank_second;
    logic [2:0][3:0]      view_choice;
    logic [2:0][3:0]      view_second;
    logic [2:0][6:0]      view_index;
    logic [2:0]           view_passed;
    logic [2:0]           view_inside;
    logic [2:0]           view_ready;
    logic [2:0]           view_shown;
    logic [6:0]           position;
    logic [6:0]           position_next;
    logic                 ahead;
    logic                 ahead_next;
    logic                 ahead_second;
    logic                 ahead_second_next;
    logic [6:0]           ahead_position;
    logic [6:0]           ahead_position_next;
    logic                 position_to_ahead;
    logic                 position_to_index;
    logic                 ahead_to_index;
    logic                 ahead_above;
    logic                 ahead_equal;
    logic                 ahead_above_next;
    logic                 ahead_equal_next;
    logic [1:0][6:0]      set_start;
    logic                 lagging_second;
    logic                 lagging_held_inside;
    logic                 lagging_busy;
    logic                 served_inside;
    logic                 served;
    logic                 passed;

    // Lowest set bit of a bank's slice as {found, index}, with a binary tree
    function automatic logic [7:0] first_in_bank(logic [SLICE-1:0] bits, int low);
        logic       found    [2*SLICE-1];
        logic [6:0] location [2*SLICE-1];
        int         base;
        int         next;
        for (int i = 0; i < SLICE; i++) begin
            found[i]    = bits[i];
            location[i] = 7'(low + i);
        end
        base = 0;
        next = SLICE;
        for (int width = SLICE / 2; width >= 1; width = width / 2) begin
            for (int i = 0; i < width; i++) begin
                found[next + i] = found[base + 2*i] || found[base + 2*i + 1];
                location[next + i] = found[base + 2*i] ? location[base + 2*i] : location[base + 2*i + 1];
            end
            base = next;
            next = next + width;
        end
        return {found[2*SLICE-2], location[2*SLICE-2]};
    endfunction

    assign request[0]     = want_first & ~skip;
    assign request[1]     = want_second & ~skip;
    assign lagging_second = !ahead_second;

    // Order
    // Both sets share one circular order over all entries, kept by the
    // position, so an entry waits for each other entry at most once,
    // whichever set it is in. While the channel of one set is closed, the
    // other set runs ahead from the position, which stays below the first
    // wanting entry of the closed set, and the run's last commit is kept.
    // When the lagging set can go again, its entries up to the run's last
    // commit go first, and after them both sets follow the order from the
    // run's last commit.
    //
    // The banks only split the search. Each holds one pick of each set, the
    // first wanting entry of that set after the set's start: the run's last
    // commit for the set that runs ahead, and the position otherwise.
    // Whether each pick lies above the position and above the run's last
    // commit is kept in flops, so that the offer compares no indices.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        localparam int LOW  = bank * BANK_ENTRIES;
        localparam int HIGH = (LOW + BANK_ENTRIES < ENTRIES) ? LOW + BANK_ENTRIES : ENTRIES;
        localparam int SIZE = (HIGH > LOW) ? HIGH - LOW : 0;

        logic [SLICE-1:0] members;
        logic             first_lower;
        logic             first_before;

        assign members = SLICE'((64'd1 << SIZE) - 64'd1);

        for (genvar set = 0; set < 2; set++) begin : g_set
            logic [SLICE-1:0] held_entry;
            logic [SLICE-1:0] after_start;
            logic [SLICE-1:0] after_pick;
            logic [SLICE-1:0] before_pick;
            logic [SLICE-1:0] candidates;
            logic [7:0]       upper_pick;
            logic [7:0]       following_pick;
            logic [7:0]       any_pick;
            logic             found;
            logic [6:0]       next_index;
            logic [6:0]       following_index;
            logic             pick_wraps;
            logic             committed;
            logic             earlier;
            logic             hidden;
            logic             load;
            logic [7:0]       pick_key;
            logic             other_before;
            logic             held_next;
            logic             after_next;
            logic             beyond_next;
            logic             inside_next;
            logic             deferred_next;

            for (genvar i = 0; i < SLICE; i++) begin : g_entry
                assign held_entry[i]  = pick_held[set][bank] && members[i] &&
                                        (pick_index[set][bank] == 7'(LOW + i));
                assign after_start[i] = ({1'b0, set_start[set]} + 8'd1 <= 8'(LOW + i));
                assign after_pick[i]  = ({1'b0, pick_index[set][bank]} + 8'd1 <= 8'(LOW + i));
                assign before_pick[i] = (8'(LOW + i) + 8'd1 <= {1'b0, pick_index[set][bank]});
            end

            // Search after the start, and after the pick for its commit
            // A commit moves the start to the pick, so the next pick is
            // searched after it. An entry that starts to want just below the
            // pick then waits for the next round.
            assign candidates      = request[set][LOW +: SLICE] & members & ~held_entry;
            assign upper_pick      = first_in_bank(candidates & after_start, LOW);
            assign following_pick  = first_in_bank(candidates & after_pick, LOW);
            assign any_pick        = first_in_bank(candidates, LOW);
            assign found           = any_pick[7];
            assign next_index      = upper_pick[7] ? upper_pick[6:0] : any_pick[6:0];
            assign following_index = following_pick[7] ? following_pick[6:0] : any_pick[6:0];

            // Check the held pick
            // A want ends only with its own commit, so only a withdrawal of
            // the second set is checked.
            if (set == 1) begin : g_withdraw
                assign pick_good[set][bank] = pick_held[set][bank] && !withdraw_second[bank];
            end else begin : g_keep
                assign pick_good[set][bank] = pick_held[set][bank];
            end

            // Take an entry that comes before the held pick
            // An entry that starts to want after the pick was loaded would
            // otherwise be passed, and wait a whole round.
            assign pick_wraps = (pick_index[set][bank] <= set_start[set]);
            assign earlier    = pick_wraps ? (((candidates & after_start) != '0) || ((candidates & before_pick) != '0)) :
                                             ((candidates & after_start & before_pick) != '0);

            // Wait when the other set's commit passes the entry found
            // The position moves to that commit, so the entry would lie
            // behind it and hide the held pick or a later entry of the bank.
            assign hidden    = served && (second != 1'(set)) &&
                               ({!upper_pick[7], next_index} < {index <= set_start[set], index});
            assign committed = served && choice[bank] && (bank_second[bank] == 1'(set));
            assign load      = (pick_held[set][bank] && !pick_good[set][bank]) ||
                               ((!pick_held[set][bank] || earlier) && !hidden) || committed;

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    pick_held[set][bank] <= 1'b0;
                end else if (load) begin
                    pick_held[set][bank] <= found;
                end
            end

            assign pick_next[set][bank] = !load     ? pick_index[set][bank] :
                                          committed ? following_index : next_index;

            // Load the index whether or not the search found an entry
            always_ff @(posedge clk) begin
                pick_index[set][bank] <= pick_next[set][bank];
            end

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    pick_after[set][bank]  <= 1'b0;
                    pick_beyond[set][bank] <= 1'b0;
                end else begin
                    pick_after[set][bank]  <= after_next;
                    pick_beyond[set][bank] <= beyond_next;
                end
            end

            // Place the pick in the order
            // The picks of the set that runs ahead that lie between the
            // position and the run's last commit belong to its next round,
            // and go only when nothing else can.
            assign pick_inside[set][bank]   = ahead_above ? (pick_after[set][bank] && !pick_beyond[set][bank]) :
                                                            (!ahead_equal &&
                                                             (pick_after[set][bank] || !pick_beyond[set][bank]));

            // Keep whether the pick is deferred in flops
            always_comb begin
                held_next     = load ? found : pick_held[set][bank];
                after_next    = position_to_index ? (pick_next[set][bank] > index) :
                                position_to_ahead ? (pick_next[set][bank] > ahead_position) :
                                                    (pick_next[set][bank] > position);
                beyond_next   = ahead_to_index ? (pick_next[set][bank] > index) :
                                                 (pick_next[set][bank] > ahead_position);
                inside_next   = ahead_above_next ? (after_next && !beyond_next) :
                                (!ahead_equal_next && (after_next || !beyond_next));
                deferred_next = ahead_next && (ahead_second_next == 1'(set)) && inside_next;
            end

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    pick_normal[set][bank]   <= 1'b0;
                    pick_deferred[set][bank] <= 1'b0;
                end else begin
                    pick_normal[set][bank]   <= held_next && !deferred_next;
                    pick_deferred[set][bank] <= held_next && deferred_next;
                end
            end

            // Check whether a commit of this pick would pass the other set
            // A held pick of the other set between the start of the order and
            // this pick is passed.
            assign pick_key = {!(ahead ? pick_beyond[set][bank] : pick_after[set][bank]), pick_index[set][bank]};

            always_comb begin
                other_before = 1'b0;
                for (int other = 0; other < BANKS; other++) begin
                    if (pick_held[!set][other] &&
                        ({!(ahead ? pick_beyond[!set][other] : pick_after[!set][other]), pick_index[!set][other]} < pick_key)) begin
                        other_before = 1'b1;
                    end
                end
            end

            assign pick_passes[set][bank] = other_before;
        end

        // Choose between the sets of the bank
        // A deferred pick goes only from a bank without another pick.
        assign first_lower  = (pick_index[0][bank] <= pick_index[1][bank]);
        assign first_before = (pick_after[0][bank] && !pick_after[1][bank]) ||
                              ((pick_after[0][bank] == pick_after[1][bank]) && first_lower);
        assign first_ahead[bank] = first_before;

        assign first_bank_index[bank]  = pick_index[0][bank];
        assign second_bank_index[bank] = pick_index[1][bank];
    end

    // Find the lagging set's picks that go first
    always_comb begin
        lagging_held_inside = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
            if (pick_held[lagging_second][bank] && pick_inside[lagging_second][bank]) begin
                lagging_held_inside = 1'b1;
            end
        end
    end

    // Choose the offer for each state of the two channels
    // The channel opens come late, from the credit counters, so the choice is
    // made for both open, only the first open and only the second open, and
    // the opens select among the three at the end. Banks hold consecutive
    // entries, so in each the lowest bank with a pick above the position
    // goes first, and without one the lowest bank with any. Deferred picks
    // follow in the order from the run's last commit.
    for (genvar view = 0; view < 3; view++) begin : g_view
        localparam bit OPEN_FIRST  = (view != 2);
        localparam bit OPEN_SECOND = (view != 1);

        logic [3:0] bank_eligible;
        logic [3:0] bank_after;
        logic [3:0] bank_last;
        logic [3:0] bank_last_after;
        logic [3:0] bank_ready;

        for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
            logic [1:0] eligible;
            logic [1:0] last;

            assign eligible[0] = pick_normal[0][bank] && OPEN_FIRST;
            assign eligible[1] = pick_normal[1][bank] && OPEN_SECOND;
            assign last[0]     = pick_deferred[0][bank] && OPEN_FIRST;
            assign last[1]     = pick_deferred[1][bank] && OPEN_SECOND;

            assign view_second[view][bank] = (eligible[0] || eligible[1]) ?
                                             (eligible[1] && !(eligible[0] && first_ahead[bank])) : last[1];
            assign bank_eligible[bank]     = eligible[0] || eligible[1];
            assign bank_after[bank]        = (eligible[0] && pick_after[0][bank]) ||
                                             (eligible[1] && pick_after[1][bank]);
            assign bank_last[bank]         = last[0] || last[1];
            assign bank_last_after[bank]   = (last[0] && pick_beyond[0][bank]) ||
                                             (last[1] && pick_beyond[1][bank]);
            assign bank_ready[bank]        = view_second[view][bank] ? pick_good[1][bank] : pick_good[0][bank];
        end

        always_comb begin
            view_choice[view] = '0;
            for (int bank = BANKS - 1; bank >= 0; bank--) begin
                if (bank_last[bank]) begin
                    view_choice[view] = 4'b0001 << bank;
                end
            end
            if (bank_last_after != '0) begin
                view_choice[view] = '0;
                for (int bank = BANKS - 1; bank >= 0; bank--) begin
                    if (bank_last_after[bank]) begin
                        view_choice[view] = 4'b0001 << bank;
                    end
                end
            end
            if (bank_eligible != '0) begin
                view_choice[view] = '0;
                for (int bank = BANKS - 1; bank >= 0; bank--) begin
                    if (bank_eligible[bank]) begin
                        view_choice[view] = 4'b0001 << bank;
                    end
                end
            end
            if (bank_after != '0) begin
                view_choice[view] = '0;
                for (int bank = BANKS - 1; bank >= 0; bank--) begin
                    if (bank_after[bank]) begin
                        view_choice[view] = 4'b0001 << bank;
                    end
                end
            end
        end

        // Read the chosen bank's pick
        always_comb begin
            view_index[view]  = '0;
            view_shown[view]  = 1'b0;
            view_passed[view] = 1'b0;
            view_inside[view] = 1'b0;
            for (int bank = 0; bank < BANKS; bank++) begin
                view_index[view]  |= view_choice[view][bank] ? pick_index[view_second[view][bank]][bank] : '0;
                view_shown[view]  |= view_choice[view][bank] && view_second[view][bank];
                view_passed[view] |= view_choice[view][bank] && pick_passes[view_second[view][bank]][bank];
                view_inside[view] |= view_choice[view][bank] && pick_inside[view_second[view][bank]][bank];
            end
        end

        assign view_ready[view] = (view_choice[view] & bank_ready) != '0;
    end

    // Offer the pick of the view that the opens select
    always_comb begin
        choice        = '0;
        bank_second   = '0;
        index         = '0;
        second        = 1'b0;
        passed        = 1'b0;
        served_inside = 1'b0;
        valid         = 1'b0;
        for (int view = 0; view < 3; view++) begin
            if ((view == 0 && open_first && open_second) ||
                (view == 1 && open_first && !open_second) ||
                (view == 2 && !open_first && open_second)) begin
                choice        = view_choice[view];
                bank_second   = view_second[view];
                index         = view_index[view];
                second        = view_shown[view];
                passed        = view_passed[view];
                served_inside = view_inside[view];
                valid         = view_ready[view] && open_common;
            end
        end
    end

    assign held  = (choice != '0);
    assign first = held && !second;

    // Check whether the lagging set still holds a pick up to the run's end
    assign lagging_busy = ahead && lagging_held_inside;

    // Move the position with every commit
    assign served = advance && held;

    // Choose where the position and the run's last commit go
    // The choices are kept apart from the values, so that each pick's
    // flags are compared with every candidate position at once.
    always_comb begin
        ahead_second_next = ahead_second;
        position_to_ahead = ahead && !lagging_busy;
        position_to_index = 1'b0;
        ahead_to_index    = 1'b0;
        ahead_next        = lagging_busy;
        if (served) begin
            if (lagging_busy && (second == lagging_second)) begin
                if (served_inside) begin
                    position_to_index = 1'b1;
                    ahead_next        = (index != ahead_position);
                end else if (passed) begin
                    position_to_ahead = 1'b1;
                    ahead_to_index    = 1'b1;
                    ahead_second_next = second;
                end else begin
                    position_to_index = 1'b1;
                    ahead_next        = 1'b0;
                end
            end else if (lagging_busy) begin
                ahead_to_index = 1'b1;
            end else if (passed) begin
                ahead_next        = 1'b1;
                ahead_second_next = second;
                ahead_to_index    = 1'b1;
            end else begin
                position_to_index = 1'b1;
            end
        end
    end

    assign position_next       = position_to_index ? index :
                                 position_to_ahead ? ahead_position : position;
    assign ahead_position_next = ahead_to_index ? index : ahead_position;

    // Compare the run's last commit with the position for each choice
    always_comb begin
        case ({position_to_index, position_to_ahead, ahead_to_index})
            3'b000: begin
                ahead_above_next = ahead_above;
                ahead_equal_next = ahead_equal;
            end
            3'b001: begin
                ahead_above_next = (index > position);
                ahead_equal_next = (index == position);
            end
            3'b010: begin
                ahead_above_next = 1'b0;
                ahead_equal_next = 1'b1;
            end
            3'b011: begin
                ahead_above_next = (index > ahead_position);
                ahead_equal_next = (index == ahead_position);
            end
            3'b100, 3'b110: begin
                ahead_above_next = (ahead_position > index);
                ahead_equal_next = (ahead_position == index);
            end
            default: begin
                ahead_above_next = 1'b0;
                ahead_equal_next = 1'b1;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            position    <= 7'd127;
            ahead       <= 1'b0;
            ahead_above <= 1'b0;
            ahead_equal <= 1'b1;
        end else begin
            position    <= position_next;
            ahead       <= ahead_next;
            ahead_above <= ahead_above_next;
            ahead_equal <= ahead_equal_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ahead_position <= 7'd127;
        end else begin
            ahead_position <= ahead_position_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ahead_second <= 1'b0;
        end else begin
            ahead_second <= ahead_second_next;
        end
    end

    // Keep each set's start in a flop
    for (genvar set = 0; set < 2; set++) begin : g_start
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                set_start[set] <= 7'd127;
            end else begin
                set_start[set] <= (ahead_next && (ahead_second_next == 1'(set))) ? ahead_position_next :
                                                                                 position_next;
            end
        end
    end

endmodule
