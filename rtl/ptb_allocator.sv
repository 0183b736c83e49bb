// Tracker allocation, stage I1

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

    localparam int BANKS        = 4;
    localparam int BANK_ENTRIES = 2 * ((TRACKER_ENTRIES + 7) / 8);
    localparam int CANDIDATES   = 5;

    logic [7:0]   freq_end;
    logic [7:0]   hreq_end;
    logic [7:0]   hsnp_end;
    logic [127:0] in_flight;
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

    // Stage I1 takes the candidates prepared in the cycle before
    assign host_candidate_index   = host_request_snoop ? hsnp_ready[6:0] : hreq_ready[6:0];
    assign fabric_candidate_index = fabric_request_pair ? pair_ready : single_ready;

    // Search beside the candidates that stage I1 may take now
    // Whether a candidate is taken is known only late in the cycle. Each
    // search therefore runs over the free entries without the five
    // candidates, and the candidates that stay free are ranked against its
    // result by compares of flops, which leaves a few gates for the late take.
    // A candidate that was found is still free, because an entry becomes
    // valid only through stage L1. Entries freed at the last edge are
    // counted, so a freed entry can be taken by stage I1 in the next cycle.
    logic [34:0]           candidate_positions;
    logic [6:0]            candidate_position      [CANDIDATES];
    logic [6:0]            candidate_pair_position [CANDIDATES];
    logic [34:0]           candidate_pair_positions;
    logic [4:0]            same_entry [CANDIDATES];
    logic [4:0]            same_pair  [CANDIDATES];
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
    logic [7:0]            freq_limit;
    logic [7:0]            hreq_limit;
    logic [7:0]            hsnp_limit;
    logic                  take_hreq;
    logic                  take_hsnp;
    logic                  take_single;
    logic                  take_pair;

    assign candidate_positions = {pair_ready[6:1], 1'b1, pair_ready[6:1], 1'b0, single_ready,
                                  hsnp_ready[6:0], hreq_ready[6:0]};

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

    // Place each candidate in the regions
    always_comb begin
        for (int k = 0; k < CANDIDATES; k++) begin
            candidate_position[k]              = candidate_positions[7*k +: 7];
            candidate_pair_position[k]         = {candidate_positions[7*k+1 +: 6], 1'b0};
            candidate_pair_positions[7*k +: 7] = candidate_pair_position[k];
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
    end

    // Banks

    logic [127:0]       taken_now;
    logic [8*BANKS-1:0] hreq_bases;
    logic [8*BANKS-1:0] hsnp_bases;
    logic [8*BANKS-1:0] own_bases;
    logic [8*BANKS-1:0] shared_bases;
    logic [8*BANKS-1:0] shared_rest_bases;
    logic [8*BANKS-1:0] own_pair_bases;
    logic [8*BANKS-1:0] shared_pair_bases;
    logic [8*BANKS-1:0] shared_pair_rest_bases;
    logic [4*BANKS-1:0] hreq_belows;
    logic [4*BANKS-1:0] hsnp_belows;
    logic [4*BANKS-1:0] own_belows;
    logic [4*BANKS-1:0] shared_belows;
    logic [4*BANKS-1:0] shared_rest_belows;
    logic [4*BANKS-1:0] own_pair_belows;
    logic [4*BANKS-1:0] shared_pair_belows;
    logic [4*BANKS-1:0] shared_pair_rest_belows;
    logic [3*BANKS-1:0] shared_below_pairs;
    logic [3*BANKS-1:0] pair_frees;
    logic [BANKS-1:0]   hreq_region_frees;
    logic [BANKS-1:0]   hsnp_region_frees;
    logic [BANKS-1:0]   base_pair_matches;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        localparam int FIRST = b * BANK_ENTRIES;
        localparam int LAST  = (FIRST + BANK_ENTRIES < TRACKER_ENTRIES) ? FIRST + BANK_ENTRIES : TRACKER_ENTRIES;

        ptb_allocator_bank #(
            .FIRST (FIRST),
            .COUNT (LAST - FIRST)
        ) u_bank (
            .entry_valid            (entry_valid[LAST-1:FIRST]),
            .in_flight              (in_flight[LAST-1:FIRST]),
            .freq_region            (freq_region[LAST-1:FIRST]),
            .hreq_region            (hreq_region[LAST-1:FIRST]),
            .hsnp_region            (hsnp_region[LAST-1:FIRST]),
            .shared_region          (shared_region[LAST-1:FIRST]),
            .candidate_positions    (candidate_positions),
            .candidate_found        (candidate_found),
            .take_hreq              (take_hreq),
            .take_hsnp              (take_hsnp),
            .take_single            (take_single),
            .take_pair              (take_pair),
            .taken_now              (taken_now[LAST-1:FIRST]),
            .hreq_base              (hreq_bases[8*b +: 8]),
            .hreq_below             (hreq_belows[4*b +: 4]),
            .hsnp_base              (hsnp_bases[8*b +: 8]),
            .hsnp_below             (hsnp_belows[4*b +: 4]),
            .own_base               (own_bases[8*b +: 8]),
            .own_below              (own_belows[4*b +: 4]),
            .shared_base            (shared_bases[8*b +: 8]),
            .shared_below           (shared_belows[4*b +: 4]),
            .shared_rest_base       (shared_rest_bases[8*b +: 8]),
            .shared_rest_below      (shared_rest_belows[4*b +: 4]),
            .own_pair_base          (own_pair_bases[8*b +: 8]),
            .own_pair_below         (own_pair_belows[4*b +: 4]),
            .shared_pair_base       (shared_pair_bases[8*b +: 8]),
            .shared_pair_below      (shared_pair_belows[4*b +: 4]),
            .shared_pair_rest_base  (shared_pair_rest_bases[8*b +: 8]),
            .shared_pair_rest_below (shared_pair_rest_belows[4*b +: 4]),
            .hreq_region_free       (hreq_region_frees[b]),
            .hsnp_region_free       (hsnp_region_frees[b]),
            .shared_below_pair      (shared_below_pairs[3*b +: 3]),
            .base_pair_match        (base_pair_matches[b]),
            .pair_free              (pair_frees[3*b +: 3])
        );
    end

    if (TRACKER_ENTRIES < 128) begin : g_no_bank
        assign taken_now[127:TRACKER_ENTRIES] = '0;
    end

    // Mark the entries in stage L1 next
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else begin
            in_flight <= taken_now;
        end
    end

    // Take each search from the lowest bank that found an entry
    // The banks hold ascending indices, so that entry is the lowest overall.
    // An empty search reads 127, as first_index gives it.
    function automatic logic [7:0] lowest_bank(logic [8*BANKS-1:0] bases);
        logic [7:0] result;
        result = {1'b0, 7'd127};
        for (int b = BANKS - 1; b >= 0; b--) begin
            if (bases[8*b+7]) begin
                result = bases[8*b +: 8];
            end
        end
        return result;
    endfunction

    // OR the below flags of the banks
    // The upper entry of the pair candidate follows its lower entry, which
    // is never searched while the pair is found.
    function automatic logic [4:0] any_bank(logic [4*BANKS-1:0] belows);
        logic [3:0] result;
        result = '0;
        for (int b = 0; b < BANKS; b++) begin
            result = result | belows[4*b +: 4];
        end
        return {result[3], result};
    endfunction

    logic [7:0]            hreq_base;
    logic [7:0]            hsnp_base;
    logic [7:0]            own_base;
    logic [7:0]            shared_base;
    logic [7:0]            shared_base_second;
    logic [7:0]            own_pair_base;
    logic [7:0]            shared_pair_base;
    logic [7:0]            shared_pair_base_second;
    logic [CANDIDATES-1:0] hreq_below;
    logic [CANDIDATES-1:0] hsnp_below;
    logic [CANDIDATES-1:0] own_below;
    logic [CANDIDATES-1:0] shared_below;
    logic [CANDIDATES-1:0] shared_second_below;
    logic [CANDIDATES-1:0] own_pair_below;
    logic [CANDIDATES-1:0] shared_pair_below;
    logic [CANDIDATES-1:0] shared_pair_second_below;
    logic [CANDIDATES-1:0] shared_below_pair;
    logic                  hreq_region_base;
    logic                  hsnp_region_base;
    logic                  base_pair_match;
    logic [2:0]            single_pair_free;

    assign hreq_base        = lowest_bank(hreq_bases);
    assign hsnp_base        = lowest_bank(hsnp_bases);
    assign own_base         = lowest_bank(own_bases);
    assign shared_base      = lowest_bank(shared_bases);
    assign own_pair_base    = lowest_bank(own_pair_bases);
    assign shared_pair_base = lowest_bank(shared_pair_bases);

    assign hreq_below        = any_bank(hreq_belows);
    assign hsnp_below        = any_bank(hsnp_belows);
    assign own_below         = any_bank(own_belows);
    assign shared_below      = any_bank(shared_belows);
    assign own_pair_below    = any_bank(own_pair_belows);
    assign shared_pair_below = any_bank(shared_pair_belows);
    // Take the pair candidate's flags from its entry, whose position is even
    always_comb begin
        shared_below_pair = {shared_below[4:3], 3'b000};
        for (int b = 0; b < BANKS; b++) begin
            shared_below_pair[2:0] = shared_below_pair[2:0] | shared_below_pairs[3*b +: 3];
        end
    end
    assign hreq_region_base  = hreq_region_frees != '0;
    assign hsnp_region_base  = hsnp_region_frees != '0;

    // Find the second shared entry and pair
    // The second lies in the bank of the first or above it. The bank of the
    // first gives its search without its lowest result, every bank above
    // gives its whole search, and no bank waits for another's result.
    logic [BANKS-1:0]   shared_found;
    logic [BANKS-1:0]   shared_pair_found;
    logic [BANKS-1:0]   shared_lower;
    logic [BANKS-1:0]   shared_pair_lower;
    logic [8*BANKS-1:0] shared_second_bases;
    logic [4*BANKS-1:0] shared_second_belows;
    logic [8*BANKS-1:0] shared_pair_second_bases;
    logic [4*BANKS-1:0] shared_pair_second_belows;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            shared_found[b]      = shared_bases[8*b+7];
            shared_pair_found[b] = shared_pair_bases[8*b+7];
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            shared_lower[b]      = (shared_found & BANKS'((1 << b) - 1)) != '0;
            shared_pair_lower[b] = (shared_pair_found & BANKS'((1 << b) - 1)) != '0;
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            shared_second_bases[8*b +: 8]       = shared_lower[b] ? shared_bases[8*b +: 8] :
                                                                    shared_rest_bases[8*b +: 8];
            shared_second_belows[4*b +: 4]      = shared_lower[b] ? shared_belows[4*b +: 4] :
                                                                    shared_rest_belows[4*b +: 4];
            shared_pair_second_bases[8*b +: 8]  = shared_pair_lower[b] ? shared_pair_bases[8*b +: 8] :
                                                                         shared_pair_rest_bases[8*b +: 8];
            shared_pair_second_belows[4*b +: 4] = shared_pair_lower[b] ? shared_pair_belows[4*b +: 4] :
                                                                         shared_pair_rest_belows[4*b +: 4];
        end
    end

    assign shared_base_second       = lowest_bank(shared_second_bases);
    assign shared_second_below      = any_bank(shared_second_belows);
    assign shared_pair_base_second  = lowest_bank(shared_pair_second_bases);
    assign shared_pair_second_below = any_bank(shared_pair_second_belows);
    assign base_pair_match          = (base_pair_matches & ~shared_lower) != '0;

    // Count each entry and each pair once, and drop what is taken now
    always_comb begin
        single_pair_free = '0;
        for (int b = 0; b < BANKS; b++) begin
            single_pair_free = single_pair_free | pair_frees[3*b +: 3];
        end
        pair_free = {pair_ready_ok, pair_ready_ok, single_pair_free};
    end

    always_comb begin
        for (int k = 0; k < CANDIDATES; k++) begin
            for (int j = 0; j < CANDIDATES; j++) begin
                same_entry[k][j] = (candidate_position[k] == candidate_position[j]);
                same_pair[k][j]  = (candidate_pair_position[k] == candidate_pair_position[j]);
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
    // lowest has exactly one. Bit 7e+f of lower is set when value f is valid
    // and below value e.
    function automatic logic [13:0] rank_lowest(logic first_valid, logic second_valid,
                                                logic [CANDIDATES-1:0] first_below,
                                                logic [CANDIDATES-1:0] second_below,
                                                logic [7*CANDIDATES-1:0] positions,
                                                logic [CANDIDATES-1:0] keep);
        logic [48:0] lower;
        logic [6:0]  valid;
        logic [6:0]  first_select;
        logic [6:0]  second_select;
        logic        none_below;
        logic        one_below;
        valid = {keep, second_valid, first_valid};

        lower = '0;
        lower[7] = first_valid;
        for (int k = 0; k < CANDIDATES; k++) begin
            lower[7*(k+2)]     = first_below[k];
            lower[7*(k+2) + 1] = second_below[k];
            lower[k+2]         = keep[k] && !first_below[k];
            lower[7 + k+2]     = keep[k] && !second_below[k];
            for (int j = 0; j < CANDIDATES; j++) begin
                if (j != k) begin
                    lower[7*(k+2) + j+2] = keep[j] && (positions[7*j +: 7] < positions[7*k +: 7]);
                end
            end
        end

        for (int e = 0; e < 7; e++) begin
            none_below = 1'b1;
            one_below  = 1'b0;
            for (int f = 0; f < 7; f++) begin
                if (f != e) begin
                    one_below  = (one_below && !lower[7*e + f]) || (none_below && lower[7*e + f]);
                    none_below = none_below && !lower[7*e + f];
                end
            end
            first_select[e]  = valid[e] && none_below;
            second_select[e] = valid[e] && one_below;
        end
        return {second_select, first_select};
    endfunction

    // Read the ranked value through its one-hot select
    function automatic logic [7:0] ranked_value(logic [6:0] select, logic [7:0] first, logic [7:0] second,
                                                logic [7*CANDIDATES-1:0] positions);
        logic [6:0] index;
        index = ({7{select[0]}} & first[6:0]) | ({7{select[1]}} & second[6:0]);
        for (int k = 0; k < CANDIDATES; k++) begin
            index = index | ({7{select[k+2]}} & positions[7*k +: 7]);
        end
        return {|select, index};
    endfunction

    logic [13:0] hreq_rank;
    logic [13:0] hsnp_rank;
    logic [13:0] own_rank;
    logic [13:0] shared_rank;
    logic [13:0] own_pair_rank;
    logic [13:0] shared_pair_rank;
    logic [7:0]  hreq_first;
    logic [7:0]  hsnp_first;
    logic [7:0]  own_first;
    logic [7:0]  shared_first;
    logic [7:0]  shared_second;
    logic [7:0]  own_pair_first;
    logic [7:0]  shared_pair_first;
    logic [7:0]  shared_pair_second;
    logic [6:0]  single_pick;
    logic [6:0]  pair_pick;
    logic        single_pick_ok;
    logic        pair_pick_ok;
    logic        claim_same_pair;

    // Merge in the candidates left
    assign hreq_rank        = rank_lowest(hreq_base[7], 1'b0, hreq_below, '0, candidate_positions,
                                          candidate_left & (candidate_in_hreq | candidate_in_shared));
    assign hsnp_rank        = rank_lowest(hsnp_base[7], 1'b0, hsnp_below, '0, candidate_positions,
                                          candidate_left & (candidate_in_hsnp | candidate_in_shared));
    assign own_rank         = rank_lowest(own_base[7], 1'b0, own_below, '0, candidate_positions,
                                          candidate_left & candidate_in_freq);
    assign shared_rank      = rank_lowest(shared_base[7], shared_base_second[7], shared_below,
                                          shared_second_below, candidate_positions,
                                          candidate_left & candidate_in_shared);
    assign own_pair_rank    = rank_lowest(own_pair_base[7], 1'b0, own_pair_below, '0, candidate_pair_positions,
                                          pair_left & pair_in_freq);
    assign shared_pair_rank = rank_lowest(shared_pair_base[7], shared_pair_base_second[7], shared_pair_below,
                                          shared_pair_second_below, candidate_pair_positions,
                                          pair_left & pair_in_shared);

    assign hreq_first         = ranked_value(hreq_rank[6:0], hreq_base, 8'd0, candidate_positions);
    assign hsnp_first         = ranked_value(hsnp_rank[6:0], hsnp_base, 8'd0, candidate_positions);
    assign own_first          = ranked_value(own_rank[6:0], own_base, 8'd0, candidate_positions);
    assign shared_first       = ranked_value(shared_rank[6:0], shared_base, shared_base_second,
                                             candidate_positions);
    assign shared_second      = ranked_value(shared_rank[13:7], shared_base, shared_base_second,
                                             candidate_positions);
    assign own_pair_first     = ranked_value(own_pair_rank[6:0], own_pair_base, 8'd0, candidate_pair_positions);
    assign shared_pair_first  = ranked_value(shared_pair_rank[6:0], shared_pair_base, shared_pair_base_second,
                                             candidate_pair_positions);
    assign shared_pair_second = ranked_value(shared_pair_rank[13:7], shared_pair_base, shared_pair_base_second,
                                             candidate_pair_positions);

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
            hreq_ready      <= '0;
            hsnp_ready      <= '0;
            single_ready_ok <= 1'b0;
            pair_ready_ok   <= 1'b0;
        end else begin
            hreq_ready      <= hreq_first;
            hsnp_ready      <= hsnp_first;
            single_ready_ok <= single_pick_ok;
            pair_ready_ok   <= pair_pick_ok;
        end
    end

    always_ff @(posedge clk) begin
        single_ready <= single_pick;
        pair_ready   <= pair_pick;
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
