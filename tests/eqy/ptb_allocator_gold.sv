// Tracker allocation at the frozen RTL, reference for the equivalence check

module ptb_allocator #(
    parameter int TRACKER_ENTRIES = 128
) (
    input  logic                       clk,
    input  logic                       rst_n,

    input  logic [5:0]                 reserve_hreq,
    input  logic [4:0]                 reserve_freq_pairs,
    input  logic [5:0]                 reserve_hsnp,

    input  logic [TRACKER_ENTRIES-1:0] entry_valid,

    input  logic                       host_req_pending,
    input  logic                       host_snp_pending,
    input  logic                       host_request_valid,
    input  logic                       host_request_snoop,
    input  logic                       fabric_request_valid,
    input  logic                       fabric_request_pair,

    output logic [6:0]                 host_candidate_index,
    output logic [6:0]                 fabric_candidate_index,
    output logic                       hreq_available,
    output logic                       hsnp_available,
    output logic                       fabric_single_available,
    output logic                       fabric_pair_available
);

    import ptb_pkg::*;

    localparam int ENTRIES = 128;

    // Read the absent entries as valid, as the tracker ties them
    logic [127:0] entry_valid_all;

    always_comb begin
        entry_valid_all                        = '1;
        entry_valid_all[TRACKER_ENTRIES-1:0] = entry_valid;
    end

    logic [7:0]   freq_end;
    logic [7:0]   hreq_end;
    logic [7:0]   hsnp_end;
    logic [127:0] allow_freq;
    logic [127:0] allow_hreq;
    logic [127:0] allow_hsnp;
    logic [127:0] in_flight;
    logic [127:0] free_entries;
    logic [127:0] free_pairs;
    logic [127:0] freq_region;
    logic [127:0] hreq_region;
    logic [127:0] hsnp_region;
    logic [127:0] shared_region;
    logic         host_claim;
    logic         pair_claimed;

    // Candidates prepared in the cycle before
    logic [7:0]   hreq_ready;
    logic [7:0]   hsnp_ready;
    logic [6:0]   single_ready;
    logic [6:0]   pair_ready;
    logic         single_ready_ok;
    logic         pair_ready_ok;
    logic         single_ready_hreq_hit;
    logic         single_ready_hsnp_hit;
    logic         pair_ready_hreq_hit;
    logic         pair_ready_hsnp_hit;

    // Reserved regions: FREQ pairs, then HREQ, then HSNP, then shared
    assign freq_end = {2'b00, (reserve_freq_pairs == 5'd0) ? 5'd1 : reserve_freq_pairs, 1'b0};
    assign hreq_end = freq_end + {2'b00, reserve_hreq};
    assign hsnp_end = hreq_end + {2'b00, reserve_hsnp};

    // Register the region masks, because they change only with RESERVE
    always_ff @(posedge clk) begin
        freq_region   <= below(freq_end);
        hreq_region   <= below(hreq_end) & ~below(freq_end);
        hsnp_region   <= below(hsnp_end) & ~below(hreq_end);
        shared_region <= ~below(hsnp_end) & below(8'(TRACKER_ENTRIES));
    end

    assign allow_freq = freq_region | shared_region;
    assign allow_hreq = hreq_region | shared_region;
    assign allow_hsnp = hsnp_region | shared_region;

    // Stage I1 takes the candidates prepared in the cycle before
    assign host_candidate_index   = host_request_snoop ? hsnp_ready[6:0] : hreq_ready[6:0];
    assign fabric_candidate_index = fabric_request_pair ? pair_ready : single_ready;

    // Entries freed at the last edge are counted, so a freed entry can be
    // taken by stage I1 in the next cycle
    assign free_entries = ~entry_valid_all & ~in_flight;

    always_comb begin
        free_pairs = '0;
        for (int i = 0; i < ENTRIES; i += 2) begin
            free_pairs[i] = free_entries[i] && free_entries[i+1] && allow_freq[i] && allow_freq[i+1];
        end
    end

    // Search beside the candidates that stage I1 may take now
    // Whether a candidate is taken is known only late in the cycle. Each
    // search therefore runs over the free entries without the five
    // candidates, and the candidates that stay free are ranked against its
    // result by compares of flops, which leaves a few gates for the late take.
    // A candidate that was found is still free, because an entry becomes
    // valid only through stage L1.
    localparam int CANDIDATES = 5;

    logic [CANDIDATES-1:0][6:0] candidate_position;
    logic [CANDIDATES-1:0][6:0] candidate_pair_position;
    logic [127:0] candidate_hot [CANDIDATES];
    logic [127:0] candidate_mask;
    logic [127:0] taken_now;
    logic [CANDIDATES-1:0] same_entry [CANDIDATES];
    logic [CANDIDATES-1:0] same_pair  [CANDIDATES];
    logic [CANDIDATES-1:0] candidate_found;
    logic [CANDIDATES-1:0] candidate_repeat;
    logic [CANDIDATES-1:0] candidate_taken;
    logic [CANDIDATES-1:0] candidate_left;
    logic [CANDIDATES-1:0] candidate_in_freq;
    logic [CANDIDATES-1:0] candidate_in_hreq;
    logic [CANDIDATES-1:0] candidate_in_hsnp;
    logic [CANDIDATES-1:0] candidate_in_shared;
    logic [CANDIDATES-1:0] pair_free;
    logic [CANDIDATES-1:0] pair_repeat;
    logic [CANDIDATES-1:0] pair_taken;
    logic [CANDIDATES-1:0] pair_left;
    logic [CANDIDATES-1:0] pair_in_freq;
    logic [CANDIDATES-1:0] pair_in_shared;
    logic [63:0]  free_pair_flags;
    logic [7:0]   freq_limit;
    logic [7:0]   hreq_limit;
    logic [7:0]   hsnp_limit;
    logic         take_hreq;
    logic         take_hsnp;
    logic         take_single;
    logic         take_pair;

    assign candidate_position[0] = hreq_ready[6:0];
    assign candidate_position[1] = hsnp_ready[6:0];
    assign candidate_position[2] = single_ready;
    assign candidate_position[3] = {pair_ready[6:1], 1'b0};
    assign candidate_position[4] = {pair_ready[6:1], 1'b1};

    assign candidate_found = {pair_ready_ok, pair_ready_ok, single_ready_ok, hsnp_ready[7], hreq_ready[7]};

    assign take_hreq   = host_request_valid && !host_request_snoop;
    assign take_hsnp   = host_request_valid && host_request_snoop;
    assign take_single = fabric_request_valid && !fabric_request_pair;
    assign take_pair   = fabric_request_valid && fabric_request_pair;

    // Register the region limits beside their masks
    always_ff @(posedge clk) begin
        freq_limit <= freq_end;
        hreq_limit <= hreq_end;
        hsnp_limit <= hsnp_end;
    end

    always_comb begin
        for (int q = 0; q < ENTRIES / 2; q++) begin
            free_pair_flags[q] = free_pairs[2*q];
        end
    end

    // Place each candidate in the regions and mask the found ones
    always_comb begin
        candidate_mask = '0;
        for (int k = 0; k < CANDIDATES; k++) begin
            candidate_pair_position[k] = {candidate_position[k][6:1], 1'b0};
            candidate_hot[k]           = index_one_hot(candidate_position[k]);
            if (candidate_found[k]) begin
                candidate_mask = candidate_mask | candidate_hot[k];
            end
            candidate_in_freq[k]   = ({1'b0, candidate_position[k]} < freq_limit);
            candidate_in_hreq[k]   = ({1'b0, candidate_position[k]} >= freq_limit) &&
                                     ({1'b0, candidate_position[k]} < hreq_limit);
            candidate_in_hsnp[k]   = ({1'b0, candidate_position[k]} >= hreq_limit) &&
                                     ({1'b0, candidate_position[k]} < hsnp_limit);
            candidate_in_shared[k] = ({1'b0, candidate_position[k]} >= hsnp_limit) &&
                                     ({1'b0, candidate_position[k]} < 8'(TRACKER_ENTRIES));
            pair_in_freq[k]        = ({1'b0, candidate_pair_position[k]} < freq_limit);
            pair_in_shared[k]      = ({1'b0, candidate_pair_position[k]} >= hsnp_limit) &&
                                     ({1'b0, candidate_pair_position[k]} < 8'(TRACKER_ENTRIES));
        end
        for (int k = 0; k < 3; k++) begin
            pair_free[k] = free_pair_flags[candidate_position[k][6:1]];
        end
        pair_free[3] = pair_ready_ok;
        pair_free[4] = pair_ready_ok;
    end

    // Entries in stage L1 next, from the candidates taken now
    always_comb begin
        taken_now = '0;
        if (take_hreq) begin
            taken_now = taken_now | candidate_hot[0];
        end
        if (take_hsnp) begin
            taken_now = taken_now | candidate_hot[1];
        end
        if (take_single) begin
            taken_now = taken_now | candidate_hot[2];
        end
        if (take_pair) begin
            taken_now = taken_now | candidate_hot[3] | candidate_hot[4];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else begin
            in_flight <= taken_now;
        end
    end

    // Count each entry and each pair once, and drop what is taken now
    always_comb begin
        for (int k = 0; k < CANDIDATES; k++) begin
            for (int j = 0; j < CANDIDATES; j++) begin
                same_entry[k][j] = (candidate_position[k] == candidate_position[j]);
                same_pair[k][j]  = (candidate_position[k][6:1] == candidate_position[j][6:1]);
            end
        end
        for (int k = 0; k < CANDIDATES; k++) begin
            candidate_repeat[k] = 1'b0;
            pair_repeat[k]      = 1'b0;
            for (int j = 0; j < k; j++) begin
                candidate_repeat[k] = candidate_repeat[k] || (candidate_found[j] && same_entry[k][j]);
                pair_repeat[k]      = pair_repeat[k] || (candidate_found[j] && same_pair[k][j]);
            end
            candidate_taken[k] = (take_hreq && same_entry[k][0]) || (take_hsnp && same_entry[k][1]) ||
                                 (take_single && same_entry[k][2]) || (take_pair && same_pair[k][3]);
            pair_taken[k]      = (take_hreq && same_pair[k][0]) || (take_hsnp && same_pair[k][1]) ||
                                 (take_single && same_pair[k][2]) || (take_pair && same_pair[k][3]);
            candidate_left[k]  = candidate_found[k] && !candidate_repeat[k] && !candidate_taken[k];
            pair_left[k]       = candidate_found[k] && pair_free[k] && !pair_repeat[k] && !pair_taken[k];
        end
    end

    // Rank the search results and the candidates left
    // A search result is ranked against a candidate by whether any searched
    // entry lies below the candidate, which keeps the search's encoder out
    // of the loop. A found candidate is never searched, and every value is
    // distinct, so the lowest has no valid value below it and the second
    // lowest has exactly one.
    function automatic logic [13:0] rank_lowest(logic first_valid, logic second_valid,
                                                logic [CANDIDATES-1:0] first_below,
                                                logic [CANDIDATES-1:0] second_below,
                                                logic [CANDIDATES-1:0][6:0] position,
                                                logic [CANDIDATES-1:0] keep);
        logic [6:0][6:0] lower;
        logic [6:0]      valid;
        logic [6:0]      first_select;
        logic [6:0]      second_select;
        logic            none_below;
        logic            one_below;
        valid = {keep, second_valid, first_valid};

        // Order the values (f valid and below e)
        lower = '0;
        lower[1][0] = first_valid;
        for (int k = 0; k < CANDIDATES; k++) begin
            lower[k+2][0] = first_below[k];
            lower[k+2][1] = second_below[k];
            lower[0][k+2] = keep[k] && !first_below[k];
            lower[1][k+2] = keep[k] && !second_below[k];
            for (int j = 0; j < CANDIDATES; j++) begin
                if (j != k) begin
                    lower[k+2][j+2] = keep[j] && (position[j] < position[k]);
                end
            end
        end

        for (int e = 0; e < 7; e++) begin
            none_below = 1'b1;
            one_below  = 1'b0;
            for (int f = 0; f < 7; f++) begin
                if (f != e) begin
                    one_below  = (one_below && !lower[e][f]) || (none_below && lower[e][f]);
                    none_below = none_below && !lower[e][f];
                end
            end
            first_select[e]  = valid[e] && none_below;
            second_select[e] = valid[e] && one_below;
        end
        return {second_select, first_select};
    endfunction

    // Look for a searched entry below each candidate
    // The upper entry of the pair candidate follows its lower entry, which
    // is never searched while the pair is found.
    function automatic logic [CANDIDATES-1:0] searched_below(logic [127:0] entries,
                                                             logic [3:0][127:0] limit);
        logic [CANDIDATES-1:0] found;
        for (int k = 0; k < 4; k++) begin
            found[k] = (entries & limit[k]) != '0;
        end
        found[4] = found[3];
        return found;
    endfunction

    // Read the ranked value through its one-hot select
    function automatic logic [7:0] ranked_value(logic [6:0] select, logic [7:0] first, logic [7:0] second,
                                                logic [CANDIDATES-1:0][6:0] position);
        logic [6:0] index;
        index = ({7{select[0]}} & first[6:0]) | ({7{select[1]}} & second[6:0]);
        for (int k = 0; k < CANDIDATES; k++) begin
            index = index | ({7{select[k+2]}} & position[k]);
        end
        return {|select, index};
    endfunction

    logic [127:0] search_entries;
    logic [127:0] search_pairs;
    logic [127:0] shared_search;
    logic [127:0] shared_pair_search;
    logic [7:0]   hreq_base;
    logic [7:0]   hsnp_base;
    logic [7:0]   own_base;
    logic [7:0]   shared_base;
    logic [7:0]   shared_base_second;
    logic [7:0]   own_pair_base;
    logic [7:0]   shared_pair_base;
    logic [7:0]   shared_pair_base_second;
    logic         hreq_region_base;
    logic         hsnp_region_base;
    logic [13:0]  hreq_rank;
    logic [13:0]  hsnp_rank;
    logic [13:0]  own_rank;
    logic [13:0]  shared_rank;
    logic [13:0]  own_pair_rank;
    logic [13:0]  shared_pair_rank;
    logic [7:0]   hreq_first;
    logic [7:0]   hsnp_first;
    logic [7:0]   own_first;
    logic [7:0]   shared_first;
    logic [7:0]   shared_second;
    logic [7:0]   own_pair_first;
    logic [7:0]   shared_pair_first;
    logic [7:0]   shared_pair_second;
    logic [6:0]   single_pick;
    logic [6:0]   pair_pick;
    logic         single_pick_ok;
    logic         pair_pick_ok;
    logic         claim_same_pair;
    logic [3:0][127:0] candidate_below;
    logic [3:0][127:0] candidate_pair_below;
    logic [127:0] hreq_search;
    logic [127:0] hsnp_search;
    logic [127:0] own_search;
    logic [127:0] own_pair_search;
    logic [127:0] shared_rest;
    logic [127:0] shared_pair_rest;
    logic [CANDIDATES-1:0] hreq_below;
    logic [CANDIDATES-1:0] hsnp_below;
    logic [CANDIDATES-1:0] own_below;
    logic [CANDIDATES-1:0] shared_below;
    logic [CANDIDATES-1:0] shared_second_below;
    logic [CANDIDATES-1:0] own_pair_below;
    logic [CANDIDATES-1:0] shared_pair_below;
    logic [CANDIDATES-1:0] shared_pair_second_below;
    logic [CANDIDATES-1:0] shared_below_pair;
    logic         base_pair_match;

    // Search the free entries and pairs without the candidates
    assign search_entries = free_entries & ~candidate_mask;

    always_comb begin
        search_pairs = '0;
        for (int i = 0; i < ENTRIES; i += 2) begin
            search_pairs[i] = search_entries[i] && search_entries[i+1] && allow_freq[i] && allow_freq[i+1];
        end
    end

    assign hreq_search             = search_entries & allow_hreq;
    assign hsnp_search             = search_entries & allow_hsnp;
    assign own_search              = search_entries & freq_region;
    assign shared_search           = search_entries & shared_region;
    assign shared_rest             = shared_search & (shared_search - 128'd1);
    assign own_pair_search         = search_pairs & freq_region;
    assign shared_pair_search      = search_pairs & shared_region;
    assign shared_pair_rest        = shared_pair_search & (shared_pair_search - 128'd1);
    assign hreq_base               = first_index(hreq_search);
    assign hsnp_base               = first_index(hsnp_search);
    assign own_base                = first_index(own_search);
    assign shared_base             = first_index(shared_search);
    assign shared_base_second      = first_index(shared_rest);
    assign own_pair_base           = first_index(own_pair_search);
    assign shared_pair_base        = first_index(shared_pair_search);
    assign shared_pair_base_second = first_index(shared_pair_rest);
    assign hreq_region_base        = ((search_entries & hreq_region) != '0);
    assign hsnp_region_base        = ((search_entries & hsnp_region) != '0);

    // Decode the entries below each candidate and below its pair
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            candidate_below[k]      = below({1'b0, candidate_position[k]});
            candidate_pair_below[k] = below({1'b0, candidate_pair_position[k]});
        end
    end

    assign hreq_below               = searched_below(hreq_search, candidate_below);
    assign hsnp_below               = searched_below(hsnp_search, candidate_below);
    assign own_below                = searched_below(own_search, candidate_below);
    assign shared_below             = searched_below(shared_search, candidate_below);
    assign shared_second_below      = searched_below(shared_rest, candidate_below);
    assign own_pair_below           = searched_below(own_pair_search, candidate_pair_below);
    assign shared_pair_below        = searched_below(shared_pair_search, candidate_pair_below);
    assign shared_pair_second_below = searched_below(shared_pair_rest, candidate_pair_below);

    // Merge in the candidates left
    assign hreq_rank        = rank_lowest(hreq_base[7], 1'b0, hreq_below, '0, candidate_position,
                                          candidate_left & (candidate_in_hreq | candidate_in_shared));
    assign hsnp_rank        = rank_lowest(hsnp_base[7], 1'b0, hsnp_below, '0, candidate_position,
                                          candidate_left & (candidate_in_hsnp | candidate_in_shared));
    assign own_rank         = rank_lowest(own_base[7], 1'b0, own_below, '0, candidate_position,
                                          candidate_left & candidate_in_freq);
    assign shared_rank      = rank_lowest(shared_base[7], shared_base_second[7], shared_below,
                                          shared_second_below, candidate_position,
                                          candidate_left & candidate_in_shared);
    assign own_pair_rank    = rank_lowest(own_pair_base[7], 1'b0, own_pair_below, '0, candidate_pair_position,
                                          pair_left & pair_in_freq);
    assign shared_pair_rank = rank_lowest(shared_pair_base[7], shared_pair_base_second[7], shared_pair_below,
                                          shared_pair_second_below, candidate_pair_position,
                                          pair_left & pair_in_shared);

    assign hreq_first         = ranked_value(hreq_rank[6:0], hreq_base, 8'd0, candidate_position);
    assign hsnp_first         = ranked_value(hsnp_rank[6:0], hsnp_base, 8'd0, candidate_position);
    assign own_first          = ranked_value(own_rank[6:0], own_base, 8'd0, candidate_position);
    assign shared_first       = ranked_value(shared_rank[6:0], shared_base, shared_base_second, candidate_position);
    assign shared_second      = ranked_value(shared_rank[13:7], shared_base, shared_base_second, candidate_position);
    assign own_pair_first     = ranked_value(own_pair_rank[6:0], own_pair_base, 8'd0, candidate_pair_position);
    assign shared_pair_first  = ranked_value(shared_pair_rank[6:0], shared_pair_base, shared_pair_base_second,
                                             candidate_pair_position);
    assign shared_pair_second = ranked_value(shared_pair_rank[13:7], shared_pair_base, shared_pair_base_second,
                                             candidate_pair_position);

    // The fabric passes over the shared entry that a waiting host header takes
    assign host_claim = (host_req_pending && !hreq_region_base && ((candidate_left & candidate_in_hreq) == '0)) ||
                        (host_snp_pending && !hsnp_region_base && ((candidate_left & candidate_in_hsnp) == '0));

    assign single_pick = own_first[7] ? own_first[6:0] :
                         (host_claim && shared_first[7]) ? shared_second[6:0] : shared_first[6:0];

    // Check the host's entry against the lowest pair
    // The lower entry of every shared pair left is itself a shared entry
    // left, so the lowest shared entry is never above the lowest pair, and
    // the two meet exactly when nothing searched lies below that pair. A
    // searched entry never shares a pair with a found candidate.
    assign shared_below_pair = searched_below(shared_search, candidate_pair_below);
    assign base_pair_match   = (shared_pair_search & ~shared_rest) != '0;

    always_comb begin
        claim_same_pair = shared_rank[0] && shared_pair_rank[0] && base_pair_match;
        for (int j = 0; j < CANDIDATES; j++) begin
            claim_same_pair = claim_same_pair ||
                              (shared_rank[0] && shared_pair_rank[j+2] && !shared_below_pair[j]);
            for (int k = 0; k < CANDIDATES; k++) begin
                claim_same_pair = claim_same_pair ||
                                  (shared_rank[k+2] && shared_pair_rank[j+2] && same_pair[k][j]);
            end
        end
    end

    assign pair_claimed = host_claim && shared_first[7] && claim_same_pair;
    assign pair_pick    = own_pair_first[7] ? own_pair_first[6:0] :
                          pair_claimed ? shared_pair_second[6:0] : shared_pair_first[6:0];

    assign single_pick_ok = own_first[7] || shared_second[7] || (shared_first[7] && !host_claim);
    assign pair_pick_ok   = own_pair_first[7] || shared_pair_second[7] || (shared_pair_first[7] && !host_claim);

    // Hold the candidates for the next cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hreq_ready           <= '0;
            hsnp_ready           <= '0;
            single_ready_ok      <= 1'b0;
            pair_ready_ok        <= 1'b0;
        end else begin
            hreq_ready           <= hreq_first;
            hsnp_ready           <= hsnp_first;
            single_ready_ok      <= single_pick_ok;
            pair_ready_ok        <= pair_pick_ok;
        end
    end

    always_ff @(posedge clk) begin
        single_ready          <= single_pick;
        pair_ready            <= pair_pick;
    end

    // A host header that turns up without warning can still want the entry
    // the fabric was given, so the fabric holds off for that cycle. The
    // candidates are compared after their registers, not before them.
    assign single_ready_hreq_hit = hreq_ready[7] && (hreq_ready[6:0] == single_ready);
    assign single_ready_hsnp_hit = hsnp_ready[7] && (hsnp_ready[6:0] == single_ready);
    assign pair_ready_hreq_hit   = hreq_ready[7] && (hreq_ready[6:1] == pair_ready[6:1]);
    assign pair_ready_hsnp_hit   = hsnp_ready[7] && (hsnp_ready[6:1] == pair_ready[6:1]);

    assign hreq_available          = hreq_ready[7];
    assign hsnp_available          = hsnp_ready[7];
    assign fabric_single_available = single_ready_ok &&
                                     !(host_req_pending && single_ready_hreq_hit) &&
                                     !(host_snp_pending && single_ready_hsnp_hit);
    assign fabric_pair_available   = pair_ready_ok &&
                                     !(host_req_pending && pair_ready_hreq_hit) &&
                                     !(host_snp_pending && pair_ready_hsnp_hit);

endmodule
