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

    logic            first_valid;
    logic            first_held;
    logic [6:0]      first_index;
    logic [3:0]      first_choice;
    logic [3:0]      first_bank_held;
    logic            second_valid;
    logic            second_held;
    logic [6:0]      second_index;
    logic [3:0]      second_choice;
    logic [3:0]      second_bank_held;
    logic            take_second;
    logic            turn_second;

    // One sticky picker per set
    // Each set keeps its picks while its own channel is closed, so a closure
    // never sends a held entry to the back of its round and the other set
    // goes on meanwhile.
    ptb_picker #(
        .STICKY  (1'b1),
        .ENTRIES (ENTRIES)
    ) u_first (
        .clk         (clk),
        .rst_n       (rst_n),
        .want        (want_first),
        .open        (open_first),
        .open_common (open_common),
        .skip        (skip),
        .withdraw    ('0),
        .advance     (advance && !take_second),
        .valid       (first_valid),
        .held        (first_held),
        .index       (first_index),
        .choice      (first_choice),
        .bank_held   (first_bank_held),
        .bank_index  (first_bank_index)
    );

    ptb_picker #(
        .STICKY  (1'b1),
        .ENTRIES (ENTRIES)
    ) u_second (
        .clk         (clk),
        .rst_n       (rst_n),
        .want        (want_second),
        .open        (open_second),
        .open_common (open_common),
        .skip        (skip),
        .withdraw    (withdraw_second),
        .advance     (advance && take_second),
        .valid       (second_valid),
        .held        (second_held),
        .index       (second_index),
        .choice      (second_choice),
        .bank_held   (second_bank_held),
        .bank_index  (second_bank_index)
    );

    // Alternate between the sets while both can go
    // The choice reads only held flags and channel opens. The bank indices
    // of both sets leave unmixed, so that their entry selects are decoded
    // while the choice settles.
    assign take_second = second_held && open_second &&
                         (!(first_held && open_first) || turn_second);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            turn_second <= 1'b0;
        end else if (advance) begin
            turn_second <= !take_second;
        end
    end

    // Offer the pick of the chosen set
    assign valid  = take_second ? second_valid : first_valid;
    assign held   = take_second ? second_held : first_held;
    assign first  = !take_second && first_held;
    assign second = take_second;
    assign index  = take_second ? second_index : first_index;
    assign choice = take_second ? second_choice : first_choice;

endmodule
