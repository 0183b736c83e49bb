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
    output logic [3:0]        bank_second,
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
    logic [1:0][3:0]      pick_after;
    logic [1:0][3:0]      pick_beyond;
    logic [1:0][3:0]      pick_inside;
    logic [1:0][3:0]      pick_normal;
    logic [1:0][3:0]      pick_deferred;
    logic [1:0][3:0]      pick_passes;
    logic [1:0][3:0]      search_found;
    logic [1:0][3:0]      search_upper;
    logic [1:0][3:0]      upper_below_other;
    logic [1:0][3:0]      any_below_other;
    logic [1:0][3:0][2:0] above_position;
    logic [1:0][3:0][2:0] above_ahead;
    logic [1:0][3:0][1:0] above_other;
    logic [1:0][3:0]      following_after;
    logic [1:0][3:0][6:0] search_next;
    logic [1:0][3:0][6:0] search_following;
    logic [1:0][3:0]      pick_earlier;
    logic [3:0]           first_ahead;
    logic [3:0]           first_lower;
    logic [2:0][3:0]      view_choice;
    logic [2:0][3:0]      view_second;
    logic [2:0][6:0]      view_index;
    logic [2:0]           view_ready;
    logic [2:0]           view_shown;
    logic [6:0]           position;
    logic                 ahead;
    logic                 ahead_second;
    logic [6:0]           ahead_position;
    logic                 ahead_above;
    logic                 ahead_equal;
    logic [1:0][6:0]      set_start;
    logic [1:0][127:0]    start_mask;
    logic [1:0][127:0]    pick_after_mask;
    logic                 lagging_second;
    logic                 lagging_held_inside;
    logic                 lagging_busy;
    logic                 served;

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
        logic             first_before;

        assign members = SLICE'((64'd1 << SIZE) - 64'd1);

        for (genvar set = 0; set < 2; set++) begin : g_set
            logic [SLICE-1:0] held_entry;
            logic [SLICE-1:0] after_start;
            logic [SLICE-1:0] after_pick;
            logic [SLICE-1:0] before_pick;
            logic [SLICE-1:0] below_other;
            logic [SLICE-1:0] up_to_other;
            logic [SLICE-1:0] up_to_position;
            logic [SLICE-1:0] up_to_ahead;
            logic [SLICE-1:0] candidates;
            logic [7:0]       upper_pick;
            logic [7:0]       following_pick;
            logic [7:0]       any_pick;
            logic             found;
            logic [6:0]       next_index;
            logic [6:0]       following_index;
            logic             pick_wraps;
            logic             earlier;
            logic [7:0]       pick_key;
            logic             other_before;

            for (genvar i = 0; i < SLICE; i++) begin : g_entry
                assign held_entry[i]  = pick_held[set][bank] && members[i] &&
                                        (pick_index[set][bank] == 7'(LOW + i));
                assign after_start[i] = start_mask[set][LOW + i];
                assign after_pick[i]  = ({1'b0, pick_index[set][bank]} + 8'd1 <= 8'(LOW + i));

                if (i < BANK_ENTRIES && LOW + i < 128) begin : g_mask
                    assign pick_after_mask[set][LOW + i] = after_pick[i];
                end
                assign before_pick[i] = (8'(LOW + i) + 8'd1 <= {1'b0, pick_index[set][bank]});
                assign below_other[i] = (8'(LOW + i) + 8'd1 <= {1'b0, pick_index[!set][bank]});
                assign up_to_other[i]    = (8'(LOW + i) < {1'b0, pick_index[!set][bank]} + 8'd1);
                assign up_to_position[i] = (8'(LOW + i) < {1'b0, position} + 8'd1);
                assign up_to_ahead[i]    = (8'(LOW + i) < {1'b0, ahead_position} + 8'd1);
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

            // Place the pick in the order
            // The picks of the set that runs ahead that lie between the
            // position and the run's last commit belong to its next round,
            // and go only when nothing else can.
            assign pick_inside[set][bank] = ahead_above ? (pick_after[set][bank] && !pick_beyond[set][bank]) :
                                                          (!ahead_equal &&
                                                           (pick_after[set][bank] || !pick_beyond[set][bank]));

            // Find whether an entry lies below the other set's pick
            // A commit of that pick would hide it, and the reductions run
            // beside the search rather than behind it.
            assign upper_below_other[set][bank] = (candidates & after_start & below_other) != '0;
            assign any_below_other[set][bank]   = (candidates & below_other) != '0;

            // Place the entries found against the position, the run's last
            // commit and the other set's pick
            // The first entry of a group lies above a point exactly when no
            // entry of the group lies at or below it, so these reductions
            // also run beside the search. Without an entry found nothing is
            // held.
            assign above_position[set][bank] = {
                following_pick[7] ? ((candidates & after_pick & up_to_position) == '0) :
                                    ((candidates & up_to_position) == '0),
                upper_pick[7] ? ((candidates & after_start & up_to_position) == '0) :
                                ((candidates & up_to_position) == '0),
                pick_index[set][bank] > position};
            assign above_ahead[set][bank] = {
                following_pick[7] ? ((candidates & after_pick & up_to_ahead) == '0) :
                                    ((candidates & up_to_ahead) == '0),
                upper_pick[7] ? ((candidates & after_start & up_to_ahead) == '0) :
                                ((candidates & up_to_ahead) == '0),
                pick_index[set][bank] > ahead_position};
            assign above_other[set][bank] = {
                upper_pick[7] ? ((candidates & after_start & up_to_other) == '0) :
                                ((candidates & up_to_other) == '0),
                pick_index[set][bank] > pick_index[!set][bank]};
            assign following_after[set][bank] = following_pick[7];

            assign search_found[set][bank]     = found;
            assign search_upper[set][bank]     = upper_pick[7];
            assign search_next[set][bank]      = next_index;
            assign search_following[set][bank] = following_index;
            assign pick_earlier[set][bank]     = earlier;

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
        assign first_before = (pick_after[0][bank] && !pick_after[1][bank]) ||
                              ((pick_after[0][bank] == pick_after[1][bank]) && first_lower[bank]);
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
            for (int bank = 0; bank < BANKS; bank++) begin
                view_index[view]  |= view_choice[view][bank] ? pick_index[view_second[view][bank]][bank] : '0;
                view_shown[view]  |= view_choice[view][bank] && view_second[view][bank];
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
        valid         = 1'b0;
        for (int view = 0; view < 3; view++) begin
            if ((view == 0 && open_first && open_second) ||
                (view == 1 && open_first && !open_second) ||
                (view == 2 && !open_first && open_second)) begin
                choice        = view_choice[view];
                bank_second   = view_second[view];
                index         = view_index[view];
                second        = view_shown[view];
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

    // Form the next state for each commit
    // The commit arrives late from the arbiter, so the next state is formed
    // for no commit and for a commit of each bank's pick of each set, and
    // the commit only selects among them at the end. The offer's index is
    // then a flop in each case, and the compares that follow it run beside
    // the choice instead of behind it.
    localparam int CASES = 2 * BANKS + 1;
    localparam int NONE  = 2 * BANKS;

    logic [CASES-1:0]                 case_take;
    logic [CASES-1:0][1:0][3:0]       case_held;
    logic [CASES-1:0][1:0][3:0][6:0]  case_pick;
    logic [CASES-1:0][1:0][3:0]       case_after;
    logic [CASES-1:0][1:0][3:0]       case_beyond;
    logic [CASES-1:0][1:0][3:0]       case_normal;
    logic [CASES-1:0][1:0][3:0]       case_deferred;
    logic [CASES-1:0][6:0]            case_position;
    logic [CASES-1:0][6:0]            case_ahead_position;
    logic [CASES-1:0]                 case_ahead;
    logic [CASES-1:0]                 case_ahead_second;
    logic [CASES-1:0]                 case_ahead_above;
    logic [CASES-1:0]                 case_ahead_equal;
    logic [CASES-1:0][1:0][6:0]       case_start;
    logic [CASES-1:0][1:0][3:0]       case_load;
    logic [CASES-1:0][1:0][3:0]       case_commit;
    logic [CASES-1:0][3:0]            case_first_lower;
    logic [CASES-1:0][1:0]            case_start_taken;
    logic [CASES-1:0][1:0]            case_start_ahead;

    // Compare the candidate picks of the two sets of each bank
    // Each pair is compared ahead, so that which of the two sets of a bank
    // comes first is kept in a flop as well.
    logic [3:0][2:0][2:0] lower_pair;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_pair
        logic [2:0][6:0] first_candidate;
        logic [2:0][6:0] second_candidate;

        assign first_candidate  = {search_following[0][bank], search_next[0][bank], pick_index[0][bank]};
        assign second_candidate = {search_following[1][bank], search_next[1][bank], pick_index[1][bank]};

        for (genvar a = 0; a < 3; a++) begin : g_first
            for (genvar b = 0; b < 3; b++) begin : g_second
                assign lower_pair[bank][a][b] = (first_candidate[a] <= second_candidate[b]);
            end
        end
    end

    for (genvar k = 0; k < CASES; k++) begin : g_case
        localparam bit SERVED     = (k != NONE);
        localparam int TAKEN_BANK = (k == NONE) ? 0 : k / 2;
        localparam int TAKEN_SET  = k % 2;

        logic [6:0] taken_index;
        logic       taken_inside;
        logic       taken_passed;
        logic       to_index;
        logic       to_ahead;
        logic       ahead_to_taken;
        logic       run_next;
        logic       run_second_next;
        logic       above_next;
        logic       equal_next;

        assign taken_index  = pick_index[TAKEN_SET][TAKEN_BANK];
        assign taken_inside = SERVED && pick_inside[TAKEN_SET][TAKEN_BANK];
        assign taken_passed = SERVED && pick_passes[TAKEN_SET][TAKEN_BANK];

        if (SERVED) begin : g_take
            assign case_take[k] = choice[TAKEN_BANK] && (bank_second[TAKEN_BANK] == 1'(TAKEN_SET));
        end else begin : g_none
            assign case_take[k] = 1'b0;
        end

        // Choose where the position and the run's last commit go
        always_comb begin
            run_second_next = ahead_second;
            to_ahead        = ahead && !lagging_busy;
            to_index        = 1'b0;
            ahead_to_taken  = 1'b0;
            run_next        = lagging_busy;
            if (SERVED) begin
                if (lagging_busy && (1'(TAKEN_SET) == lagging_second)) begin
                    if (taken_inside) begin
                        to_index = 1'b1;
                        run_next = (taken_index != ahead_position);
                    end else if (taken_passed) begin
                        to_ahead        = 1'b1;
                        ahead_to_taken  = 1'b1;
                        run_second_next = 1'(TAKEN_SET);
                    end else begin
                        to_index = 1'b1;
                        run_next = 1'b0;
                    end
                end else if (lagging_busy) begin
                    ahead_to_taken = 1'b1;
                end else if (taken_passed) begin
                    run_next        = 1'b1;
                    run_second_next = 1'(TAKEN_SET);
                    ahead_to_taken  = 1'b1;
                end else begin
                    to_index = 1'b1;
                end
            end
        end

        assign case_position[k]       = to_index ? taken_index :
                                        to_ahead ? ahead_position : position;
        assign case_ahead_position[k] = ahead_to_taken ? taken_index : ahead_position;
        assign case_ahead[k]          = run_next;
        assign case_ahead_second[k]   = run_second_next;

        // Compare the run's last commit with the position
        always_comb begin
            case ({to_index, to_ahead, ahead_to_taken})
                3'b000: begin
                    above_next = ahead_above;
                    equal_next = ahead_equal;
                end
                3'b001: begin
                    above_next = (taken_index > position);
                    equal_next = (taken_index == position);
                end
                3'b010: begin
                    above_next = 1'b0;
                    equal_next = 1'b1;
                end
                3'b011: begin
                    above_next = (taken_index > ahead_position);
                    equal_next = (taken_index == ahead_position);
                end
                3'b100, 3'b110: begin
                    above_next = (ahead_position > taken_index);
                    equal_next = (ahead_position == taken_index);
                end
                default: begin
                    above_next = 1'b0;
                    equal_next = 1'b1;
                end
            endcase
        end

        assign case_ahead_above[k] = above_next;
        assign case_ahead_equal[k] = equal_next;

        for (genvar set = 0; set < 2; set++) begin : g_start
            logic runs;

            assign runs = run_next && (run_second_next == 1'(set));
            assign case_start[k][set]       = runs ? case_ahead_position[k] : case_position[k];
            assign case_start_taken[k][set] = runs ? ahead_to_taken : to_index;
            assign case_start_ahead[k][set] = runs ? !ahead_to_taken : (!to_index && to_ahead);
        end

        // Load each pick and place it in the order
        for (genvar set = 0; set < 2; set++) begin : g_set
            for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
                logic       hidden;
                logic       committed;
                logic       load;
                logic [2:0] above_taken;
                logic       after_next;
                logic       beyond_next;
                logic       inside_next;
                logic       deferred_next;
                logic       held_next;

                // Wait when the other set's commit passes the entry found
                // The position moves to that commit, so the entry would lie
                // behind it and hide the held pick or a later entry of the bank.
                // A commit in a lower bank passes no entry of this bank
                // that lies after the start, and one in a higher bank passes
                // all of them. Without an entry found nothing is loaded.
                if (SERVED && (TAKEN_SET != set)) begin : g_hidden
                    logic taken_wraps;
                    logic upper_below;
                    logic any_below;

                    assign taken_wraps = (taken_index <= set_start[set]);
                    if (TAKEN_BANK == bank) begin : g_same_bank
                        assign upper_below = upper_below_other[set][bank];
                        assign any_below   = any_below_other[set][bank];
                    end else begin : g_other_bank
                        assign upper_below = (TAKEN_BANK > bank);
                        assign any_below   = (TAKEN_BANK > bank) && search_found[set][bank];
                    end
                    assign hidden = search_upper[set][bank] ? (taken_wraps || upper_below) :
                                                              (taken_wraps && any_below);
                end else begin : g_shown
                    assign hidden = 1'b0;
                end

                assign committed = SERVED && (TAKEN_BANK == bank) && (TAKEN_SET == set);
                assign load      = (pick_held[set][bank] && !pick_good[set][bank]) ||
                                   ((!pick_held[set][bank] || pick_earlier[set][bank]) && !hidden) || committed;
                assign held_next = load ? search_found[set][bank] : pick_held[set][bank];

                assign case_held[k][set][bank]   = held_next;
                assign case_load[k][set][bank]   = load;
                assign case_commit[k][set][bank] = committed;
                assign case_pick[k][set][bank] = !load     ? pick_index[set][bank] :
                                                 committed ? search_following[set][bank] :
                                                             search_next[set][bank];

                // Compare the candidates with the commit
                // Banks hold consecutive indices, so a commit in another bank
                // lies above or below every held pick of this bank. A pick
                // that is not held keeps flags that nothing reads.
                if (!SERVED) begin : g_no_commit
                    assign above_taken = '0;
                end else if ((TAKEN_BANK == bank) && (TAKEN_SET == set)) begin : g_own_pick
                    assign above_taken = {following_after[set][bank], 2'b00};
                end else if (TAKEN_BANK == bank) begin : g_other_pick
                    assign above_taken = {1'b0, above_other[set][bank]};
                end else begin : g_other_bank
                    assign above_taken = {3{bank > TAKEN_BANK}};
                end

                // Take the compare of the candidate that loads
                function automatic logic pick_compare(logic [2:0] above, logic load_pick, logic commit_pick);
                    return !load_pick   ? above[0] :
                           commit_pick  ? above[2] : above[1];
                endfunction

                assign after_next    = to_index ? pick_compare(above_taken, load, committed) :
                                       to_ahead ? pick_compare(above_ahead[set][bank], load, committed) :
                                                  pick_compare(above_position[set][bank], load, committed);
                assign beyond_next   = ahead_to_taken ? pick_compare(above_taken, load, committed) :
                                                        pick_compare(above_ahead[set][bank], load, committed);
                assign inside_next   = above_next ? (after_next && !beyond_next) :
                                       (!equal_next && (after_next || !beyond_next));
                assign deferred_next = run_next && (run_second_next == 1'(set)) && inside_next;

                assign case_after[k][set][bank]    = after_next;
                assign case_beyond[k][set][bank]   = beyond_next;
                assign case_normal[k][set][bank]   = held_next && !deferred_next;
                assign case_deferred[k][set][bank] = held_next && deferred_next;
            end
        end

        // Order the next picks of the two sets of each bank
        for (genvar bank = 0; bank < BANKS; bank++) begin : g_lower
            logic [1:0] first_select;
            logic [1:0] second_select;

            assign first_select  = !case_load[k][0][bank] ? 2'd0 : case_commit[k][0][bank] ? 2'd2 : 2'd1;
            assign second_select = !case_load[k][1][bank] ? 2'd0 : case_commit[k][1][bank] ? 2'd2 : 2'd1;
            assign case_first_lower[k][bank] = lower_pair[bank][first_select][second_select];
        end
    end

    // Select the case of the commit
    // The choice selects among the commits, and the late advance only
    // between that and no commit.
    logic [1:0][3:0]      held_taken;
    logic [1:0][3:0][6:0] pick_taken;
    logic [1:0][3:0]      after_taken;
    logic [1:0][3:0]      beyond_taken;
    logic [1:0][3:0]      normal_taken;
    logic [1:0][3:0]      deferred_taken;
    logic [6:0]           position_taken;
    logic [6:0]           ahead_position_taken;
    logic                 ahead_taken;
    logic                 ahead_second_taken;
    logic                 ahead_above_taken;
    logic                 ahead_equal_taken;
    logic [1:0][6:0]      start_taken;
    logic [3:0]           first_lower_taken;
    logic [1:0]           start_to_taken;
    logic [1:0]           start_to_ahead;

    always_comb begin
        held_taken           = '0;
        pick_taken           = '0;
        after_taken          = '0;
        beyond_taken         = '0;
        normal_taken         = '0;
        deferred_taken       = '0;
        position_taken       = '0;
        ahead_position_taken = '0;
        ahead_taken          = 1'b0;
        ahead_second_taken   = 1'b0;
        ahead_above_taken    = 1'b0;
        ahead_equal_taken    = 1'b0;
        start_taken          = '0;
        first_lower_taken    = '0;
        start_to_taken       = '0;
        start_to_ahead       = '0;
        for (int k = 0; k < NONE; k++) begin
            held_taken           |= case_take[k] ? case_held[k] : '0;
            pick_taken           |= case_take[k] ? case_pick[k] : '0;
            after_taken          |= case_take[k] ? case_after[k] : '0;
            beyond_taken         |= case_take[k] ? case_beyond[k] : '0;
            normal_taken         |= case_take[k] ? case_normal[k] : '0;
            deferred_taken       |= case_take[k] ? case_deferred[k] : '0;
            position_taken       |= case_take[k] ? case_position[k] : '0;
            ahead_position_taken |= case_take[k] ? case_ahead_position[k] : '0;
            ahead_taken          |= case_take[k] && case_ahead[k];
            ahead_second_taken   |= case_take[k] && case_ahead_second[k];
            ahead_above_taken    |= case_take[k] && case_ahead_above[k];
            ahead_equal_taken    |= case_take[k] && case_ahead_equal[k];
            start_taken          |= case_take[k] ? case_start[k] : '0;
            first_lower_taken    |= case_take[k] ? case_first_lower[k] : '0;
            start_to_taken       |= case_take[k] ? case_start_taken[k] : '0;
            start_to_ahead       |= case_take[k] ? case_start_ahead[k] : '0;
        end
    end

    // Keep each set's start as a mask of the entries after it
    // The searches then start from flops. The start moves to the position,
    // the run's last commit or the commit, so the mask takes one of three
    // masks, and a commit in another bank lies above or below every entry
    // of a bank.
    logic [127:0]    position_mask;
    logic [127:0]    ahead_mask;
    logic [127:0]    taken_mask;
    logic [1:0][127:0] start_commit_mask;
    logic [1:0][127:0] start_held_mask;

    for (genvar entry = 0; entry < 128; entry++) begin : g_start_mask
        localparam int BANK = (entry / BANK_ENTRIES < BANKS) ? entry / BANK_ENTRIES : BANKS - 1;

        assign position_mask[entry] = ({1'b0, position} + 8'd1 <= 8'(entry));
        assign ahead_mask[entry]    = ({1'b0, ahead_position} + 8'd1 <= 8'(entry));

        if (entry < BANKS * BANK_ENTRIES) begin : g_member
            logic chosen_below;

            assign chosen_below = (BANK > 0) && ((choice & ((4'b0001 << BANK) - 4'b0001)) != '0);
            assign taken_mask[entry] = choice[BANK] ? pick_after_mask[bank_second[BANK]][entry] : chosen_below;
        end else begin : g_outside
            assign taken_mask[entry] = 1'b0;
        end
    end

    for (genvar set = 0; set < 2; set++) begin : g_start_next
        assign start_commit_mask[set] = start_to_taken[set] ? taken_mask :
                                        start_to_ahead[set] ? ahead_mask : position_mask;
        assign start_held_mask[set]   = case_start_ahead[NONE][set] ? ahead_mask : position_mask;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_mask <= '0;
        end else begin
            start_mask <= served ? start_commit_mask : start_held_mask;
        end
    end

    // Keep the picks
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_held     <= '0;
            pick_after    <= '0;
            pick_beyond   <= '0;
            pick_normal   <= '0;
            pick_deferred <= '0;
            first_lower   <= '0;
        end else begin
            pick_held     <= served ? held_taken : case_held[NONE];
            pick_after    <= served ? after_taken : case_after[NONE];
            pick_beyond   <= served ? beyond_taken : case_beyond[NONE];
            pick_normal   <= served ? normal_taken : case_normal[NONE];
            pick_deferred <= served ? deferred_taken : case_deferred[NONE];
            first_lower   <= served ? first_lower_taken : case_first_lower[NONE];
        end
    end

    // Load the index whether or not the search found an entry
    always_ff @(posedge clk) begin
        pick_index <= served ? pick_taken : case_pick[NONE];
    end

    // Keep the order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            position       <= 7'd127;
            ahead          <= 1'b0;
            ahead_above    <= 1'b0;
            ahead_equal    <= 1'b1;
            ahead_position <= 7'd127;
            ahead_second   <= 1'b0;
            set_start      <= {7'd127, 7'd127};
        end else begin
            position       <= served ? position_taken : case_position[NONE];
            ahead          <= served ? ahead_taken : case_ahead[NONE];
            ahead_above    <= served ? ahead_above_taken : case_ahead_above[NONE];
            ahead_equal    <= served ? ahead_equal_taken : case_ahead_equal[NONE];
            ahead_position <= served ? ahead_position_taken : case_ahead_position[NONE];
            ahead_second   <= served ? ahead_second_taken : case_ahead_second[NONE];
            set_start      <= served ? start_taken : case_start[NONE];
        end
    end

endmodule
