// Banked round-robin picker over tracker entries

module ptb_picker #(
    parameter bit STICKY  = 1'b0,
    parameter int ENTRIES = 96
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [127:0]      want,
    input  logic              open,
    input  logic              open_common,
    input  logic [127:0]      skip,
    input  logic [3:0]        withdraw,
    input  logic              advance,
    output logic              valid,
    output logic              held,
    output logic [6:0]        index,
    output logic [3:0]        choice,
    output logic [3:0]        bank_held,
    output logic [3:0][6:0]   bank_index
);

    localparam int BANKS        = 4;
    localparam int BANK_ENTRIES = 2 * ((ENTRIES + 7) / 8);
    localparam int SLICE        = 32;

    logic [127:0]    request;
    logic [3:0][6:0] bank_last;
    logic [3:0]      bank_good;
    logic [3:0]      bank_ready;
    logic [3:0]      bank_load;
    logic [1:0]      last_bank;
    logic [1:0]      chosen_bank;
    logic [1:0]      candidate;

    // Lowest set bit of a bank's slice as {found, index}, with a binary tree
    // The leaves carry the entries' own indices, so no adder follows the tree.
    function automatic logic [7:0] first_in_bank(logic [SLICE-1:0] bits, int low);
        logic       found    [2*SLICE-1];
        logic [6:0] position [2*SLICE-1];
        int         base;
        int         next;
        for (int i = 0; i < SLICE; i++) begin
            found[i]    = bits[i];
            position[i] = 7'(low + i);
        end
        base = 0;
        next = SLICE;
        for (int width = SLICE / 2; width >= 1; width = width / 2) begin
            for (int i = 0; i < width; i++) begin
                found[next + i] = found[base + 2*i] || found[base + 2*i + 1];
                position[next + i] = found[base + 2*i] ? position[base + 2*i] : position[base + 2*i + 1];
            end
            base = next;
            next = next + width;
        end
        return {found[2*SLICE-2], position[2*SLICE-2]};
    endfunction

    // Requests of entries whose last commit is still being applied are skipped
    // The search runs whether or not the channel is open, so the channel
    // gates only the offer.
    assign request = want & ~skip;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        localparam int LOW  = bank * BANK_ENTRIES;
        localparam int HIGH = (LOW + BANK_ENTRIES < ENTRIES) ? LOW + BANK_ENTRIES : ENTRIES;
        localparam int SIZE = (HIGH > LOW) ? HIGH - LOW : 0;
        localparam int TOP  = (HIGH > LOW) ? HIGH - 1 : LOW;

        logic [SLICE-1:0] members;
        logic [SLICE-1:0] held_entry;
        logic [SLICE-1:0] candidates;
        logic [SLICE-1:0] after_last;
        logic [7:0]       upper_pick;
        logic [7:0]       any_pick;
        logic             found;
        logic [6:0]       next_index;

        // Entries of this bank, as a slice from its lowest entry
        assign members = SLICE'((64'd1 << SIZE) - 64'd1);

        // Decode the held index and the pointer within the bank
        for (genvar i = 0; i < SLICE; i++) begin : g_entry
            assign held_entry[i] = bank_held[bank] && members[i] && (bank_index[bank] == 7'(LOW + i));
            assign after_last[i] = ({1'b0, bank_last[bank]} + 8'd1 <= 8'(LOW + i));
        end

        // Check the held pick
        // A sticky picker serves wants that end only with their own commit,
        // so only a withdrawal is checked. A checked picker reads the want of
        // its pick again in every cycle, because a snoop or a lock can end
        // it. Every bank checks its own pick, not only the chosen one, since
        // a pick that is not chosen can go stale.
        if (STICKY) begin : g_sticky
            assign bank_good[bank] = bank_held[bank] && !withdraw[bank];
        end else begin : g_checked
            assign bank_good[bank] = (held_entry & want[LOW +: SLICE]) != '0;
        end

        assign bank_ready[bank] = bank_good[bank] && open;

        assign bank_load[bank] = !bank_good[bank] || (advance && choice[bank]);

        // Search the bank above its last pick first
        assign candidates = request[LOW +: SLICE] & members & ~held_entry;
        assign upper_pick = first_in_bank(candidates & after_last, LOW);
        assign any_pick   = first_in_bank(candidates, LOW);
        assign found      = any_pick[7];
        assign next_index = upper_pick[7] ? upper_pick[6:0] : any_pick[6:0];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bank_held[bank] <= 1'b0;
            end else if (bank_load[bank]) begin
                bank_held[bank] <= found;
            end
        end

        // Load the index whether or not the search found an entry
        // It counts only while bank_held is set, so it needs no reset.
        always_ff @(posedge clk) begin
            if (bank_load[bank]) begin
                bank_index[bank] <= next_index;
            end
        end

        // Move the pointer with every pick that the bank loads
        // A pick that drops while the bank finds nothing else puts the pointer
        // just below it, so the entry comes first again if it is wanted again.
        // The first search after reset starts at the bank's lowest entry.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bank_last[bank] <= 7'(TOP);
            end else if (bank_load[bank] && found) begin
                bank_last[bank] <= next_index;
            end else if (bank_held[bank] && !bank_good[bank]) begin
                bank_last[bank] <= bank_index[bank] - 7'd1;
            end
        end
    end

    // Choose the first holding bank after the last one served
    // The choice looks only at the held flags and last_bank, all flops, so
    // the index and the fields read through it settle early in the cycle. The
    // ready flags of a checked picker come through a read and stay out.
    // Count the step as an unsigned 2-bit value, because a signed bank number
    // of 2 or 3 would select outside bank_held.
    always_comb begin
        choice      = '0;
        chosen_bank = last_bank;
        candidate   = last_bank;
        for (int step = BANKS; step >= 1; step--) begin
            candidate = last_bank + 2'(unsigned'(step));
            if (bank_held[candidate]) begin
                choice      = 4'b0001 << candidate;
                chosen_bank = candidate;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_bank <= 2'd3;
        end else if (advance && held) begin
            last_bank <= chosen_bank;
        end
    end

    // Offer the chosen bank's pick
    always_comb begin
        index = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
            index |= choice[bank] ? bank_index[bank] : '0;
        end
    end

    assign held  = (choice != '0);
    assign valid = ((choice & bank_ready) != '0) && open_common;

endmodule
