// Data picker lockstep bench

module lockstep_pair #(
    parameter int ENTRIES = 96
) (
    input  logic    clk,
    input  logic    rst_n,
    input  longint  cycles,
    output longint  commits,
    output longint  mismatches,
    output logic    done
);

    logic [127:0]    want_first;
    logic [127:0]    want_second;
    logic [127:0]    skip;
    logic [3:0]      withdraw;
    logic            open_first;
    logic            open_second;
    logic            open_common;
    logic            advance;
    logic            valid_ref, valid_new;
    logic            held_ref, held_new;
    logic            first_ref, first_new;
    logic            second_ref, second_new;
    logic [6:0]      index_ref, index_new;
    logic [3:0]      choice_ref, choice_new;
    logic [3:0]      bank_second;
    logic [3:0][6:0] first_index_ref, first_index_new;
    logic [3:0][6:0] second_index_ref, second_index_new;

    ptb_data_picker_ref #(
        .ENTRIES (ENTRIES)
    ) u_ref (
        .clk               (clk),
        .rst_n             (rst_n),
        .want_first        (want_first),
        .open_first        (open_first),
        .want_second       (want_second),
        .open_second       (open_second),
        .open_common       (open_common),
        .skip              (skip),
        .withdraw_second   (withdraw),
        .advance           (advance),
        .valid             (valid_ref),
        .held              (held_ref),
        .first             (first_ref),
        .second            (second_ref),
        .index             (index_ref),
        .choice            (choice_ref),
        .first_bank_index  (first_index_ref),
        .second_bank_index (second_index_ref)
    );

    ptb_data_picker #(
        .ENTRIES (ENTRIES)
    ) u_new (
        .clk               (clk),
        .rst_n             (rst_n),
        .want_first        (want_first),
        .open_first        (open_first),
        .want_second       (want_second),
        .open_second       (open_second),
        .open_common       (open_common),
        .skip              (skip),
        .withdraw_second   (withdraw),
        .advance           (advance),
        .valid             (valid_new),
        .held              (held_new),
        .first             (first_new),
        .second            (second_new),
        .index             (index_new),
        .choice            (choice_new),
        .bank_second       (bank_second),
        .first_bank_index  (first_index_new),
        .second_bank_index (second_index_new)
    );

    // Report a difference at the ports
    // A bank's index is compared only while the bank holds a pick of that
    // set, since an index that is not held is never read.
    function automatic void report(longint cycle, string what);
        mismatches++;
        if (mismatches <= 10) begin
            $display("lockstep %0d entries, cycle %0d: %s differs", ENTRIES, cycle, what);
        end
    endfunction

    int closed_first;
    int closed_second;
    int phase;
    int entry;

    initial begin
        commits     = 0;
        mismatches  = 0;
        done        = 1'b0;
        want_first  = '0;
        want_second = '0;
        skip        = '0;
        withdraw    = '0;
        open_first  = 1'b1;
        open_second = 1'b1;
        open_common = 1'b1;
        advance     = 1'b0;
        closed_first  = 0;
        closed_second = 0;
        @(posedge rst_n);
        for (longint cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);

            // Compare the offers and the held picks
            if (valid_ref !== valid_new) report(cycle, "valid");
            if (held_ref !== held_new) report(cycle, "held");
            if (first_ref !== first_new) report(cycle, "first");
            if (second_ref !== second_new) report(cycle, "second");
            if (choice_ref !== choice_new) report(cycle, "choice");
            if (held_ref && index_ref !== index_new) report(cycle, "index");
            if (held_ref && bank_second !== u_ref.bank_second) report(cycle, "bank_second");
            for (int bank = 0; bank < 4; bank++) begin
                if (u_ref.pick_held[0][bank] !== u_new.pick_held[0][bank] ||
                    u_ref.pick_held[1][bank] !== u_new.pick_held[1][bank]) begin
                    report(cycle, $sformatf("bank %0d held pick", bank));
                end
                if (u_ref.pick_held[0][bank] && first_index_ref[bank] !== first_index_new[bank]) begin
                    report(cycle, $sformatf("bank %0d first index", bank));
                end
                if (u_ref.pick_held[1][bank] && second_index_ref[bank] !== second_index_new[bank]) begin
                    report(cycle, $sformatf("bank %0d second index", bank));
                end
            end

            // Clear a committed want, and sometimes want again at once
            phase = int'((cycle / 3000) % 6);
            if (advance && held_ref) begin
                commits++;
                if (first_ref) begin
                    want_first[index_ref] = ($urandom % 8 == 0);
                end else begin
                    want_second[index_ref] = ($urandom % 8 == 0);
                end
            end

            // Raise new wants, sparse in some phases and dense in others
            for (int k = 0; k < 3; k++) begin
                entry = int'($urandom % (phase == 0 ? 40 * ENTRIES : phase == 3 ? 4 * ENTRIES : ENTRIES + 4));
                if (entry < ENTRIES) begin
                    if ($urandom % 2 == 0) begin
                        want_first[entry] = 1'b1;
                    end else begin
                        want_second[entry] = 1'b1;
                    end
                end
            end
            if ($urandom % 50 == 0) begin
                entry = int'($urandom % ENTRIES);
                want_first[entry]  = 1'b0;
                want_second[entry] = 1'b0;
            end

            // Skip and withdraw a few entries
            skip = '0;
            if ($urandom % 3 == 0) skip[$urandom % ENTRIES] = 1'b1;
            if ($urandom % 5 == 0) skip[$urandom % ENTRIES] = 1'b1;
            withdraw = ($urandom % 6 == 0) ? 4'($urandom) : 4'd0;

            // Close one channel alone for long runs in some phases
            if (closed_first > 0) begin
                closed_first--;
            end else if ($urandom % (phase < 3 ? 40 : 8) == 0) begin
                closed_first = int'($urandom % (phase == 1 ? 200 : 30));
            end
            if (closed_second > 0) begin
                closed_second--;
            end else if ($urandom % (phase < 3 ? 40 : 8) == 0) begin
                closed_second = int'($urandom % (phase == 2 ? 200 : 30));
            end
            open_first  = (closed_first == 0) && ($urandom % 10 != 0);
            open_second = (closed_second == 0) && ($urandom % 10 != 0);
            open_common = ($urandom % 8 != 0);

            // Commit most valid offers, and in one phase advance at random
            if (phase == 5) begin
                advance = ($urandom % 2 == 0);
            end else begin
                advance = valid_ref ? ($urandom % 4 != 0) : ($urandom % 16 == 0);
            end
        end
        done = 1'b1;
    end

endmodule

module tb_ptb_data_picker_lockstep;

    logic   clk = 1'b0;
    logic   rst_n = 1'b0;
    longint cycles;
    int     seed;
    longint commits    [3];
    longint mismatches [3];
    logic   done       [3];

    lockstep_pair #(.ENTRIES(96))  u_96  (.clk, .rst_n, .cycles, .commits(commits[0]), .mismatches(mismatches[0]), .done(done[0]));
    lockstep_pair #(.ENTRIES(100)) u_100 (.clk, .rst_n, .cycles, .commits(commits[1]), .mismatches(mismatches[1]), .done(done[1]));
    lockstep_pair #(.ENTRIES(128)) u_128 (.clk, .rst_n, .cycles, .commits(commits[2]), .mismatches(mismatches[2]), .done(done[2]));

    always #1 clk = ~clk;

    // Run the three sizes and judge them
    // A run with few commits would compare little, so it fails as well.
    initial begin
        bit failed;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 300000;
        void'($urandom(seed));
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        wait (done[0] && done[1] && done[2]);
        failed = 1'b0;
        foreach (commits[size]) begin
            $display("size %0d: %0d cycles, %0d commits, %0d mismatches",
                     size == 0 ? 96 : size == 1 ? 100 : 128, cycles, commits[size], mismatches[size]);
            if (mismatches[size] != 0 || commits[size] < cycles / 10) failed = 1'b1;
        end
        if (failed) begin
            $display("UNIT FAIL");
        end else begin
            $display("UNIT PASS");
        end
        $finish;
    end

endmodule
