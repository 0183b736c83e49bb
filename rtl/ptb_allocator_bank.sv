// Allocation searches of one tracker bank

module ptb_allocator_bank #(
    parameter int FIRST = 0,
    parameter int COUNT = 24
) (
    input  logic [COUNT-1:0] entry_valid,
    input  logic [COUNT-1:0] in_flight,
    input  logic [COUNT-1:0] freq_region,
    input  logic [COUNT-1:0] hreq_region,
    input  logic [COUNT-1:0] hsnp_region,
    input  logic [COUNT-1:0] shared_region,

    // the five candidate registers, 7 bits each, and their found flags
    input  logic [34:0]      candidate_positions,
    input  logic [4:0]       candidate_found,
    input  logic             take_hreq,
    input  logic             take_hsnp,
    input  logic             take_single,
    input  logic             take_pair,
    output logic [COUNT-1:0] taken_now,

    // lowest searched entry as {found, index}, and searched entries below
    // the first four candidates
    output logic [7:0]       hreq_base,
    output logic [3:0]       hreq_below,
    output logic [7:0]       hsnp_base,
    output logic [3:0]       hsnp_below,
    output logic [7:0]       own_base,
    output logic [3:0]       own_below,
    output logic [7:0]       shared_base,
    output logic [3:0]       shared_below,
    output logic [7:0]       shared_rest_base,
    output logic [3:0]       shared_rest_below,
    output logic [7:0]       own_pair_base,
    output logic [3:0]       own_pair_below,
    output logic [7:0]       shared_pair_base,
    output logic [3:0]       shared_pair_below,
    output logic [7:0]       shared_pair_rest_base,
    output logic [3:0]       shared_pair_rest_below,

    output logic             hreq_region_free,
    output logic             hsnp_region_free,
    output logic [2:0]       shared_below_pair,
    output logic             base_pair_match,
    output logic [2:0]       pair_free
);

    import ptb_pkg::*;

    localparam int CANDIDATES = 5;

    // Lowest set bit as {found, index}, a binary tree over 32 leaves that
    // carry the entries' own indices
    function automatic logic [7:0] lowest(logic [COUNT-1:0] request);
        logic       found [63];
        logic [6:0] index [63];
        int         base;
        int         next;
        for (int i = 0; i < 32; i++) begin
            found[i] = (i < COUNT) ? request[i % COUNT] : 1'b0;
            index[i] = 7'((FIRST + i) % 128);
        end
        base = 0;
        next = 32;
        for (int width = 16; width >= 1; width = width / 2) begin
            for (int i = 0; i < width; i++) begin
                found[next + i] = found[base + 2*i] || found[base + 2*i + 1];
                index[next + i] = found[base + 2*i] ? index[base + 2*i] : index[base + 2*i + 1];
            end
            base = next;
            next = next + width;
        end
        return {found[62], index[62]};
    endfunction

    // Look for a searched entry below each of the first four candidates
    function automatic logic [3:0] searched_below(logic [COUNT-1:0] entries, logic [4*COUNT-1:0] limits);
        logic [3:0] found;
        for (int k = 0; k < 4; k++) begin
            found[k] = (entries & limits[COUNT*k +: COUNT]) != '0;
        end
        return found;
    endfunction

    logic [6:0]       candidate_position      [CANDIDATES];
    logic [6:0]       candidate_pair_position [CANDIDATES];
    logic [127:0]     decoded_hot             [CANDIDATES];
    logic [127:0]     decoded_pair_hot        [3];
    logic [127:0]     decoded_below           [4];
    logic [127:0]     decoded_pair_below      [4];
    logic [COUNT-1:0] candidate_hot           [CANDIDATES];
    logic [COUNT-1:0] candidate_pair_hot      [3];
    logic [4*COUNT-1:0] candidate_below;
    logic [4*COUNT-1:0] candidate_pair_below;
    logic [COUNT-1:0] candidate_mask;

    // Decode the bank's bits of each candidate
    always_comb begin
        for (int k = 0; k < CANDIDATES; k++) begin
            candidate_position[k]      = candidate_positions[7*k +: 7];
            candidate_pair_position[k] = {candidate_positions[7*k+1 +: 6], 1'b0};
            decoded_hot[k]             = index_one_hot(candidate_position[k]);
            candidate_hot[k]           = decoded_hot[k][FIRST +: COUNT];
        end
        for (int k = 0; k < 3; k++) begin
            decoded_pair_hot[k]   = index_one_hot(candidate_pair_position[k]);
            candidate_pair_hot[k] = decoded_pair_hot[k][FIRST +: COUNT];
        end
        for (int k = 0; k < 4; k++) begin
            decoded_below[k]           = below({1'b0, candidate_position[k]});
            decoded_pair_below[k]      = below({1'b0, candidate_pair_position[k]});
            candidate_below[COUNT*k +: COUNT]      = decoded_below[k][FIRST +: COUNT];
            candidate_pair_below[COUNT*k +: COUNT] = decoded_pair_below[k][FIRST +: COUNT];
        end
        candidate_mask = '0;
        for (int k = 0; k < CANDIDATES; k++) begin
            if (candidate_found[k]) begin
                candidate_mask = candidate_mask | candidate_hot[k];
            end
        end
    end

    // Mark the candidates taken now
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

    logic [COUNT-1:0] free_entries;
    logic [COUNT-1:0] allow_freq;
    logic [COUNT-1:0] free_pairs;
    logic [COUNT-1:0] search_entries;
    logic [COUNT-1:0] search_pairs;
    logic [COUNT-1:0] hreq_search;
    logic [COUNT-1:0] hsnp_search;
    logic [COUNT-1:0] own_search;
    logic [COUNT-1:0] shared_search;
    logic [COUNT-1:0] shared_rest;
    logic [COUNT-1:0] own_pair_search;
    logic [COUNT-1:0] shared_pair_search;
    logic [COUNT-1:0] shared_pair_rest;

    assign free_entries   = ~entry_valid & ~in_flight;
    assign allow_freq     = freq_region | shared_region;
    assign search_entries = free_entries & ~candidate_mask;

    // Pair up the entries, whose pairs never leave the bank
    always_comb begin
        free_pairs   = '0;
        search_pairs = '0;
        for (int i = 0; i < COUNT - 1; i += 2) begin
            free_pairs[i]   = free_entries[i] && free_entries[i+1] && allow_freq[i] && allow_freq[i+1];
            search_pairs[i] = search_entries[i] && search_entries[i+1] && allow_freq[i] && allow_freq[i+1];
        end
    end

    // Search the bank
    assign hreq_search        = search_entries & (hreq_region | shared_region);
    assign hsnp_search        = search_entries & (hsnp_region | shared_region);
    assign own_search         = search_entries & freq_region;
    assign shared_search      = search_entries & shared_region;
    assign shared_rest        = shared_search & (shared_search - COUNT'(1));
    assign own_pair_search    = search_pairs & freq_region;
    assign shared_pair_search = search_pairs & shared_region;
    assign shared_pair_rest   = shared_pair_search & (shared_pair_search - COUNT'(1));

    assign hreq_base             = lowest(hreq_search);
    assign hsnp_base             = lowest(hsnp_search);
    assign own_base              = lowest(own_search);
    assign shared_base           = lowest(shared_search);
    assign shared_rest_base      = lowest(shared_rest);
    assign own_pair_base         = lowest(own_pair_search);
    assign shared_pair_base      = lowest(shared_pair_search);
    assign shared_pair_rest_base = lowest(shared_pair_rest);

    assign hreq_below             = searched_below(hreq_search, candidate_below);
    assign hsnp_below             = searched_below(hsnp_search, candidate_below);
    assign own_below              = searched_below(own_search, candidate_below);
    assign shared_below           = searched_below(shared_search, candidate_below);
    assign shared_rest_below      = searched_below(shared_rest, candidate_below);
    assign own_pair_below         = searched_below(own_pair_search, candidate_pair_below);
    assign shared_pair_below      = searched_below(shared_pair_search, candidate_pair_below);
    assign shared_pair_rest_below = searched_below(shared_pair_rest, candidate_pair_below);

    // Look for a searched entry below the pair of each single candidate
    // The pair candidate's position is even, so its flags are shared_below.
    logic [3:0] shared_below_pairs;

    assign shared_below_pairs = searched_below(shared_search, candidate_pair_below);
    assign shared_below_pair  = shared_below_pairs[2:0];

    assign hreq_region_free = (search_entries & hreq_region) != '0;
    assign hsnp_region_free = (search_entries & hsnp_region) != '0;

    // Check for a pair at the bank's lowest shared entry
    assign base_pair_match = (shared_pair_search & ~shared_rest) != '0;

    // Read the free pair of each single candidate
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            pair_free[k] = (free_pairs & candidate_pair_hot[k]) != '0;
        end
    end

endmodule
