// Banked picker unit test

module tb_ptb_picker;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int BENCHES = 6;

    logic               clk = 1'b0;
    logic [BENCHES-1:0] done;
    int                 errors [BENCHES];
    int                 misses [BENCHES];
    int                 missed;
    int                 total;

    always #1 clk = ~clk;

    // Take the check that stands as a listed miss
    // Its failures are reported and counted apart, and the run fails if it
    // passes, so that the list stays true.
    string listed_check = "";
    initial begin
        void'($value$plusargs("listed=%s", listed_check));
    end

    // Run the tracker's combinations at both sizes
    picker_bench #(.STICKY(1'b1), .ONE_SET(1'b1), .ENTRIES(96), .SALT(1)) u_sticky_one_set_96 (
        .clk    (clk),
        .done   (done[0]),
        .errors (errors[0]),
        .misses (misses[0])
    );

    picker_bench #(.STICKY(1'b0), .ONE_SET(1'b1), .ENTRIES(96), .SALT(2)) u_checked_one_set_96 (
        .clk    (clk),
        .done   (done[1]),
        .errors (errors[1]),
        .misses (misses[1])
    );

    picker_bench #(.STICKY(1'b1), .ONE_SET(1'b0), .ENTRIES(96), .SALT(3)) u_sticky_two_sets_96 (
        .clk    (clk),
        .done   (done[2]),
        .errors (errors[2]),
        .misses (misses[2])
    );

    picker_bench #(.STICKY(1'b1), .ONE_SET(1'b1), .ENTRIES(128), .SALT(4)) u_sticky_one_set_128 (
        .clk    (clk),
        .done   (done[3]),
        .errors (errors[3]),
        .misses (misses[3])
    );

    picker_bench #(.STICKY(1'b0), .ONE_SET(1'b1), .ENTRIES(128), .SALT(5)) u_checked_one_set_128 (
        .clk    (clk),
        .done   (done[4]),
        .errors (errors[4]),
        .misses (misses[4])
    );

    picker_bench #(.STICKY(1'b1), .ONE_SET(1'b0), .ENTRIES(128), .SALT(6)) u_sticky_two_sets_128 (
        .clk    (clk),
        .done   (done[5]),
        .errors (errors[5]),
        .misses (misses[5])
    );

    initial begin
        wait (&done);
        total = 0;
        foreach (errors[bench]) begin
            total += errors[bench];
        end
        missed = 0;
        foreach (misses[bench]) begin
            missed += misses[bench];
        end
        $display("ptb_picker: %0d errors, %0d listed misses", total, missed);

        // Fail a listed check that no bench missed
        if (listed_check != "" && missed == 0) begin
            $display("ERROR check %s is listed as a miss but passes", listed_check);
            total++;
        end
        if (total == 0) begin
            $display("UNIT PASS");
            $finish;
        end else begin
            $display("UNIT FAIL");
            $fatal(1, "%0d failed picker checks", total);
        end
    end

    // Stop a hung run
    initial begin
        int cycles;
        cycles = 20000;
        void'($value$plusargs("cycles=%d", cycles));
        repeat (2 * cycles + 10000) @(posedge clk);
        $display("ERROR time limit");
        $display("UNIT FAIL");
        $fatal(1, "time limit");
    end

endmodule

module picker_bench #(
    parameter bit STICKY  = 1'b0,
    parameter bit ONE_SET = 1'b0,
    parameter int ENTRIES = 96,
    parameter int SALT    = 0
) (
    input  logic clk,
    output logic done,
    output int   errors,
    output int   misses
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int BANKS        = 4;
    localparam int BANK_ENTRIES = 2 * ((ENTRIES + 7) / 8);
    localparam int WAIT_LIMIT   = BANKS * BANK_ENTRIES - 1;
    localparam int PHASE_CYCLES = 1000;

    logic            rst_n;
    logic [127:0]    want_first;
    logic            open_first;
    logic [127:0]    want_second;
    logic            open_second;
    logic            open_common;
    logic [127:0]    skip;
    logic [3:0]      withdraw;
    logic            advance;
    logic            valid;
    logic            held;
    logic [6:0]      index;
    logic [3:0]      choice;
    logic [3:0]      bank_held;
    logic [3:0][6:0] bank_index;
    logic            offered_first;
    logic [3:0][6:0] second_index;

    // A picker of one set, or the data picker of two
    // The data picker may hold its picks in any way, so its bench checks only
    // what it offers and how long entries wait.
    if (ONE_SET) begin : g_one_set
        ptb_picker #(
            .STICKY  (STICKY),
            .ENTRIES (ENTRIES)
        ) dut (
            .clk         (clk),
            .rst_n       (rst_n),
            .want        (want_first),
            .open        (open_first),
            .open_common (open_common),
            .skip        (skip),
            .withdraw    (withdraw),
            .advance     (advance),
            .valid       (valid),
            .held        (held),
            .index       (index),
            .choice      (choice),
            .bank_held   (bank_held),
            .bank_index  (bank_index)
        );

        assign offered_first = 1'b1;
        assign second_index  = '0;
    end else begin : g_two_sets
        ptb_data_picker #(
            .ENTRIES (ENTRIES)
        ) dut (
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
            .valid             (valid),
            .held              (held),
            .first             (offered_first),
            .second            (),
            .index             (index),
            .choice            (choice),
            .first_bank_index  (bank_index),
            .second_bank_index (second_index)
        );

        assign bank_held = '0;
    end

    string        name;
    int           cycle;
    int unsigned  random_state;
    logic [127:0] bank_masks [BANKS];
    logic [127:0] entry_mask;
    int           failures [string];

    // Tracker state around the picker
    logic [127:0] wanting;
    logic         first_open;
    logic         second_open;
    logic         common_open;
    logic [127:0] kind_first;
    logic         commit_valid;
    logic [6:0]   commit_index;
    logic         applying_valid;
    logic [6:0]   applying_index;
    logic         lock_request;
    logic [6:0]   lock_request_entry;
    logic         lock_seen;
    logic [6:0]   lock_seen_entry;
    logic [1:0]   last_bank;
    int           wait_count [ENTRIES];
    int           set_wait [ENTRIES];
    logic [127:0] set_waiting;
    int           output_wait [ENTRIES];
    logic [127:0] output_waiting;
    int           served [$];

    // One credit for a set's channel, taken by each commit of that set
    int           scarce_set;
    logic         scarce_credit;
    int           scarce_return;

    // Set whose channel alone closes at random, 0 for both
    int           closing_set;

    // Bank state and inputs of the cycle before
    logic            after_reset;
    logic [3:0]      previous_held;
    logic [3:0][6:0] previous_index;
    logic [3:0]      previous_good;
    logic [3:0]      previous_advanced;
    logic [127:0]    previous_searchable;
    logic            previous_common;

    // Knobs of a phase, in events per thousand
    int arrive_rate;
    int drop_rate;
    int skip_rate;
    int close_rate;
    int common_close_rate;
    int reopen_rate;
    int accept_rate;
    int lock_rate;
    int noise_rate;
    int first_percent;

    // Counts that show the checks were reached
    int commits;
    int wait_largest;
    int kept_common_closed;
    int withdrawals;
    int reoffer_windows;
    int set_wait_largest;
    int scarce_commits;
    int output_wait_largest;
    int passed_while_closed;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic bit chance(int per_thousand);
        return (next_random() % 1000) < 32'(per_thousand);
    endfunction

    function automatic int pick(int limit);
        return int'(next_random() % 32'(limit));
    endfunction

    function automatic int bank_low(int bank);
        return bank * BANK_ENTRIES;
    endfunction

    function automatic int bank_high(int bank);
        return ((bank + 1) * BANK_ENTRIES < ENTRIES ? (bank + 1) * BANK_ENTRIES : ENTRIES) - 1;
    endfunction

    // Name a check as the plusarg does, with underscores for spaces
    function automatic string key_of(string check);
        string key;
        key = check;
        for (int i = 0; i < key.len(); i++) begin
            if (key[i] == " ") begin
                key[i] = "_";
            end
        end
        return key;
    endfunction

    task automatic fail(string check, string text);
        string listed;
        listed = "";
        void'($value$plusargs("listed=%s", listed));
        if (!failures.exists(check)) begin
            failures[check] = 0;
        end
        failures[check]++;
        if (listed == key_of(check)) begin
            misses++;
            if (failures[check] <= 5) begin
                $display("MISS (listed) %s cycle %0d %s: %s", name, cycle, check, text);
            end
        end else begin
            errors++;
            if (failures[check] <= 5) begin
                $display("ERROR %s cycle %0d %s: %s", name, cycle, check, text);
            end
        end
    endtask

    // Good rule of one bank's pick
    function automatic logic pick_good(int bank);
        logic [6:0] entry;
        entry = bank_index[bank];
        if (!bank_held[bank]) begin
            return 1'b0;
        end
        return STICKY ? !withdraw[bank] : want_first[entry];
    endfunction

    // First bank after last_bank that holds a pick
    function automatic int expected_bank();
        for (int step = 1; step <= BANKS; step++) begin
            if (bank_held[(int'(last_bank) + step) % BANKS]) begin
                return (int'(last_bank) + step) % BANKS;
            end
        end
        return -1;
    endfunction

    task automatic drive_inputs();
        open_first  = first_open;
        open_second = second_open;
        open_common = common_open;
        want_first  = wanting & kind_first & entry_mask;
        want_second = ONE_SET ? '0 : wanting & ~kind_first & entry_mask;
        skip        = '0;
        if (applying_valid) begin
            skip[applying_index] = 1'b1;
        end

        // Add random skips, and noise on the indices of no bank
        for (int entry = 0; entry < 128; entry++) begin
            if (entry >= ENTRIES) begin
                want_first[entry]  = chance(noise_rate);
                want_second[entry] = !ONE_SET && chance(noise_rate);
                skip[entry]        = chance(noise_rate);
            end else if (chance(skip_rate)) begin
                skip[entry] = 1'b1;
            end
        end

        // Compare the lock with each bank's pick of the second set
        for (int bank = 0; bank < BANKS; bank++) begin
            withdraw[bank] = !ONE_SET && lock_seen &&
                             (second_index[bank] == lock_seen_entry ||
                              {second_index[bank][6:1], 1'b0} == lock_seen_entry);
        end
    endtask

    task automatic apply_reset(int length);
        for (int step = 0; step < length; step++) begin
            @(negedge clk);
            cycle++;
            rst_n   = 1'b0;
            advance = 1'b0;
            drive_inputs();
        end

        // Drop the commits in flight and restart the model
        if (applying_valid) begin
            wanting[applying_index] = 1'b0;
        end
        if (commit_valid) begin
            wanting[commit_index] = 1'b0;
        end
        applying_valid = 1'b0;
        commit_valid   = 1'b0;
        lock_request   = 1'b0;
        lock_seen      = 1'b0;
        last_bank      = 2'd3;
        after_reset    = 1'b1;
        foreach (wait_count[entry]) begin
            wait_count[entry]  = 0;
            set_wait[entry]    = 0;
            output_wait[entry] = 0;
        end
        set_waiting    = '0;
        output_waiting = '0;
        scarce_credit  = 1'b1;
    endtask

    task automatic run_cycle();
        logic [127:0] blocked;
        logic [127:0] searchable;
        logic [127:0] candidates;
        logic [127:0] eligible;
        int           chosen;
        logic         expected_valid;
        logic         offered_wanted;

        @(negedge clk);
        cycle++;
        rst_n = 1'b1;

        // Apply the commit and the lock of the last edge
        blocked = '0;
        if (applying_valid) begin
            wanting[applying_index] = 1'b0;
            blocked[applying_index] = 1'b1;
        end
        applying_valid = commit_valid;
        applying_index = commit_index;
        commit_valid   = 1'b0;
        if (lock_request && wanting[lock_request_entry] && !kind_first[lock_request_entry]) begin
            wanting[lock_request_entry] = 1'b0;
            blocked[lock_request_entry] = 1'b1;
        end
        lock_seen       = lock_request;
        lock_seen_entry = lock_request_entry;
        lock_request    = 1'b0;

        // Check what each bank loaded at the last edge
        if (!ONE_SET) begin
            // The data picker's banks are not seen
        end else if (after_reset) begin
            if (bank_held != '0) begin
                fail("reset", $sformatf("bank_held %b after reset", bank_held));
            end
        end else begin
            for (int bank = 0; bank < BANKS; bank++) begin
                if (previous_held[bank] && previous_good[bank] && !previous_advanced[bank]) begin
                    if (!previous_common) begin
                        kept_common_closed++;
                    end
                    if (!bank_held[bank] || bank_index[bank] != previous_index[bank]) begin
                        fail("keep", $sformatf("bank %0d held %0d with a good pick (open_common %b) and changed to held %b index %0d",
                                               bank, previous_index[bank], previous_common, bank_held[bank],
                                               bank_index[bank]));
                    end
                end else begin
                    candidates = previous_searchable & bank_masks[bank];
                    if (previous_held[bank]) begin
                        candidates[previous_index[bank]] = 1'b0;
                    end
                    if (bank_held[bank] ? !candidates[bank_index[bank]] : (candidates != '0)) begin
                        fail("search", $sformatf("bank %0d loaded held %b index %0d from open wants %h",
                                                 bank, bank_held[bank], bank_index[bank], candidates));
                    end
                end
            end
        end
        for (int bank = 0; bank < BANKS; bank++) begin
            if (ONE_SET && bank_held[bank] && (int'(bank_index[bank]) < bank_low(bank) ||
                                    int'(bank_index[bank]) > bank_high(bank))) begin
                fail("bank range", $sformatf("bank %0d holds entry %0d", bank, bank_index[bank]));
            end
        end

        // Start and end wants
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (blocked[entry] || (applying_valid && int'(applying_index) == entry)) begin
                continue;
            end
            if (!wanting[entry]) begin
                if (chance(arrive_rate)) begin
                    wanting[entry]    = 1'b1;
                    kind_first[entry] = ONE_SET || chance(first_percent);
                end
            end else if (!STICKY && chance(drop_rate)) begin
                wanting[entry] = 1'b0;
            end
        end

        // Open and close the channels
        first_open  = (closing_set == 2) || (first_open ? !chance(close_rate) : chance(reopen_rate));
        second_open = !ONE_SET && ((closing_set == 1) || (second_open ? !chance(close_rate) : chance(reopen_rate)));
        common_open = common_open ? !chance(common_close_rate) : chance(reopen_rate);

        // Return the scarce set's credit, which then opens its channel alone
        if (scarce_set != 0) begin
            if (!scarce_credit) begin
                scarce_return--;
                scarce_credit = (scarce_return <= 0);
            end
            if (scarce_set == 1) begin
                first_open = scarce_credit;
            end else begin
                second_open = scarce_credit;
            end
        end

        // Lock an entry at the next edge, often one of a held pair
        if (STICKY && !ONE_SET && chance(lock_rate)) begin
            lock_request       = 1'b1;
            lock_request_entry = 7'(pick(ENTRIES));
            if (chance(500)) begin
                lock_request_entry = {bank_index[pick(BANKS)][6:1], 1'(pick(2))};
                if (int'(lock_request_entry) >= ENTRIES) begin
                    lock_request_entry = 7'(ENTRIES - 1);
                end
            end
        end

        drive_inputs();
        advance = 1'b0;
        #0.2;

        chosen     = expected_bank();
        searchable = ONE_SET ? want_first : (want_first & {128{open_first}}) | (want_second & {128{open_second}});
        searchable = searchable & ~skip;

        // Check the choice among the banks
        if (ONE_SET && (choice != (chosen < 0 ? 4'd0 : 4'(1 << chosen)) || held != (chosen >= 0) ||
                        (chosen >= 0 && index != bank_index[chosen]))) begin
            fail("choice", $sformatf("choice %b held %b index %0d, bank_held %b last_bank %0d, expected bank %0d",
                                     choice, held, index, bank_held, last_bank, chosen));
        end

        // Check valid against the ready rule of the chosen bank
        // The data picker offers only the set that it names, and nothing
        // while the common channel is closed.
        expected_valid = chosen >= 0 && pick_good(chosen) && open_first && open_common;
        if (!ONE_SET) begin
            expected_valid = valid && open_common && held;
            if (held && !open_common) begin
                kept_common_closed++;
            end
        end
        if (valid != expected_valid) begin
            fail("valid", $sformatf("valid %b, expected %b (bank %0d held %b index %0d, open %b%b%b, withdraw %b)",
                                    valid, expected_valid, chosen, held, index, open_first, open_second,
                                    open_common, withdraw));
        end

        // Check the offered entry
        if (applying_valid) begin
            reoffer_windows++;
        end
        if (valid) begin
            offered_wanted = offered_first ? want_first[index] && open_first : want_second[index] && open_second;
            if (int'(index) >= ENTRIES) begin
                fail("index range", $sformatf("entry %0d offered", index));
            end else if (!offered_wanted) begin
                fail("wanted", $sformatf("entry %0d offered, want %b%b, open %b%b", index, want_first[index],
                                         want_second[index], open_first, open_second));
            end
            if (applying_valid && index == applying_index) begin
                fail("re-offer", $sformatf("entry %0d offered again while its commit is applied", index));
            end
        end

        // Accept the offer and count the wait of every eligible entry
        eligible = searchable & entry_mask;
        for (int bank = 0; bank < BANKS; bank++) begin
            if (withdraw[bank] && (ONE_SET ? bank_held[bank] : want_second[second_index[bank]])) begin
                eligible[ONE_SET ? bank_index[bank] : second_index[bank]] = 1'b0;
                withdrawals++;
            end
        end
        advance = valid && chance(accept_rate);

        // Count the commits of its own set that pass each eligible entry
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (!eligible[entry] || (advance && int'(index) == entry)) begin
                wait_count[entry] = 0;
            end else if (advance && (ONE_SET || kind_first[index] == kind_first[entry])) begin
                wait_count[entry]++;
                if (wait_count[entry] > wait_largest) begin
                    wait_largest = wait_count[entry];
                end
                if (wait_count[entry] == WAIT_LIMIT + 1) begin
                    fail("wait", $sformatf("entry %0d waited more than %0d picks", entry, WAIT_LIMIT));
                end
            end
        end

        // Count the whole wait of a sticky picker of two sets, closures included
        // The count starts in the cycle after the want rises or after the
        // entry's own skip or withdrawal, and only commits of its set count.
        if (STICKY && !ONE_SET) begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                logic pulled;
                pulled = skip[entry];
                for (int bank = 0; bank < BANKS; bank++) begin
                    if (withdraw[bank] && int'(second_index[bank]) == entry) begin
                        pulled = 1'b1;
                    end
                end
                if ((!want_first[entry] && !want_second[entry]) || pulled || (advance && int'(index) == entry)) begin
                    set_wait[entry]    = 0;
                    set_waiting[entry] = 1'b0;
                end else if (!set_waiting[entry]) begin
                    set_waiting[entry] = 1'b1;
                end else if (advance && kind_first[index] == kind_first[entry]) begin
                    set_wait[entry]++;
                    if (set_wait[entry] > set_wait_largest) begin
                        set_wait_largest = set_wait[entry];
                    end
                    if (set_wait[entry] == WAIT_LIMIT + 1) begin
                        fail("set wait", $sformatf("entry %0d of the %s set saw more than %0d commits of its set while it wanted",
                                                   entry, kind_first[entry] ? string'("first") : string'("second"), WAIT_LIMIT));
                    end
                end
            end
        end

        // Count the commits of both sets that pass each entry while it can be sent
        // A closure of the entry's own channel pauses the count, and only the
        // entry's skip, its withdrawal or its commit restart it. The count
        // starts in the cycle after the entry can first be sent.
        if (STICKY && !ONE_SET) begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                logic pulled;
                logic own_open;
                pulled   = skip[entry];
                own_open = kind_first[entry] ? open_first : open_second;
                for (int bank = 0; bank < BANKS; bank++) begin
                    if (withdraw[bank] && int'(second_index[bank]) == entry) begin
                        pulled = 1'b1;
                    end
                end
                if ((!want_first[entry] && !want_second[entry]) || pulled || (advance && int'(index) == entry)) begin
                    output_wait[entry]    = 0;
                    output_waiting[entry] = 1'b0;
                end else if (!own_open) begin
                    if (output_waiting[entry] && advance) begin
                        passed_while_closed++;
                    end
                end else if (!output_waiting[entry]) begin
                    output_waiting[entry] = 1'b1;
                end else if (advance) begin
                    output_wait[entry]++;
                    if (output_wait[entry] > output_wait_largest) begin
                        output_wait_largest = output_wait[entry];
                    end
                    if (output_wait[entry] == WAIT_LIMIT + 1) begin
                        fail("output wait", $sformatf("entry %0d of the %s set saw more than %0d commits of other entries of both sets while it could be sent",
                                                      entry, kind_first[entry] ? string'("first") : string'("second"), WAIT_LIMIT));
                    end
                end
            end
        end

        if (advance) begin
            commit_valid = 1'b1;
            commit_index = index;
            commits++;
            if (scarce_set != 0 && kind_first[index] == (scarce_set == 1)) begin
                scarce_credit = 1'b0;
                scarce_return = 2 + pick(4);
                scarce_commits++;
            end
            served.push_back(int'(index));
            // Follow the picker's own choice, so that one wrong choice is reported once
            for (int bank = 0; bank < BANKS && ONE_SET; bank++) begin
                if (choice == 4'(1 << bank)) begin
                    last_bank = 2'(bank);
                end
            end
        end

        // Keep the bank state for the next edge
        for (int bank = 0; bank < BANKS; bank++) begin
            previous_good[bank] = pick_good(bank);
        end
        previous_held       = bank_held;
        previous_index      = bank_index;
        previous_advanced   = advance ? choice : 4'd0;
        previous_searchable = searchable;
        previous_common     = open_common;
        after_reset         = 1'b0;
    endtask

    task automatic set_quiet(int accept);
        arrive_rate       = 0;
        drop_rate         = 0;
        skip_rate         = 0;
        close_rate        = 0;
        common_close_rate = 0;
        reopen_rate       = 1000;
        accept_rate       = accept;
        lock_rate         = 0;
        noise_rate        = 0;
        first_percent     = 500;
        scarce_set        = 0;
        closing_set       = 0;
        first_open        = 1'b1;
        second_open       = !ONE_SET;
        common_open       = 1'b1;
    endtask

    // Serve a set of wants raised after reset and compare the order
    // The data picker may serve them in any order, each once, and its wants
    // alternate between the two sets.
    task automatic check_order(input int entries [$]);
        int    queues [BANKS][$];
        int    expected [$];
        int    bank;
        int    sorted [$];
        string text;

        // Serve the banks in turn from bank 0, each in index order
        entries.sort();
        foreach (entries[position]) begin
            queues[entries[position] / BANK_ENTRIES].push_back(entries[position]);
        end
        bank = BANKS - 1;
        while (expected.size() < entries.size()) begin
            bank = (bank + 1) % BANKS;
            if (queues[bank].size() > 0) begin
                expected.push_back(queues[bank].pop_front());
            end
        end

        set_quiet(1000);
        wanting    = '0;
        kind_first = '1;
        apply_reset(2);
        foreach (entries[position]) begin
            wanting[entries[position]] = 1'b1;
            kind_first[entries[position]] = ONE_SET || (position % 2 == 0);
        end
        served.delete();
        for (int step = 0; step < 4 * entries.size() + 8 && served.size() < entries.size(); step++) begin
            run_cycle();
        end

        text = "";
        foreach (served[position]) begin
            text = $sformatf("%s %0d", text, served[position]);
        end
        $display("%s: order after reset%s", name, text);
        if (!ONE_SET) begin
            sorted = served;
            sorted.sort();
            if (sorted != entries) begin
                fail("order", $sformatf("served%s, not each of the %0d entries once", text, entries.size()));
            end
        end else if (served != expected) begin
            text = "";
            foreach (expected[position]) begin
                text = $sformatf("%s %0d", text, expected[position]);
            end
            fail("order", $sformatf("expected%s", text));
        end
    endtask

    task automatic choose_knobs(int phase);
        int arrive_choices [4]       = '{1, 10, 50, 300};
        int drop_choices [3]         = '{0, 2, 20};
        int skip_choices [4]         = '{0, 0, 1, 10};
        int close_choices [3]        = '{0, 5, 50};
        int common_close_choices [4] = '{0, 5, 50, 200};
        int reopen_choices [2]       = '{100, 300};
        int accept_choices [3]       = '{250, 750, 1000};
        int lock_choices [3]         = '{0, 20, 200};
        int noise_choices [2]        = '{0, 100};

        arrive_rate       = arrive_choices[pick(4)];
        drop_rate         = STICKY ? 0 : drop_choices[pick(3)];
        skip_rate         = skip_choices[pick(4)];
        close_rate        = close_choices[pick(3)];
        common_close_rate = common_close_choices[pick(4)];
        reopen_rate       = reopen_choices[pick(2)];
        accept_rate       = accept_choices[pick(3)];
        lock_rate         = (STICKY && !ONE_SET) ? lock_choices[pick(3)] : 0;
        noise_rate        = noise_choices[pick(2)];
        first_percent     = 500;
        scarce_set        = 0;
        closing_set       = 0;

        // Saturate every bank first, then close the common channel often
        if (phase == 0) begin
            set_quiet(1000);
            arrive_rate = 300;
        end else if (phase == 1) begin
            common_close_rate = 200;
            reopen_rate       = 100;
        end

        // Give one set a single credit while most entries want it and the
        // other set's channel stays open, first for each set in turn, then at
        // random
        if (STICKY && !ONE_SET && (phase == 2 || phase == 3 || (phase > 3 && chance(250)))) begin
            scarce_set        = (phase == 2) ? 1 : (phase == 3) ? 2 : 1 + pick(2);
            first_percent     = (scarce_set == 1) ? 800 : 200;
            arrive_rate       = 300;
            close_rate        = 0;
            common_close_rate = 0;
            skip_rate         = 0;
            accept_rate       = 1000;
            scarce_credit     = 1'b1;
        end

        // Close one set's channel at random while both sets want heavily,
        // first for each set in turn, then in about one in four of the
        // phases without one credit
        if (STICKY && !ONE_SET && scarce_set == 0 && (phase == 4 || phase == 5 || (phase > 5 && chance(250)))) begin
            closing_set       = (phase == 4) ? 1 : (phase == 5) ? 2 : 1 + pick(2);
            arrive_rate       = 300;
            close_rate        = 50;
            common_close_rate = 0;
            skip_rate         = 0;
            accept_rate       = 1000;
            first_percent     = 500;
        end
    endtask

    initial begin
        int seed;
        int cycles;
        int drain_limit;

        seed   = 1;
        cycles = 20000;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        random_state = (32'(seed) * 32'h9E37_79B1) ^ (32'(SALT) * 32'h85EB_CA6B);
        if (random_state == 0) begin
            random_state = 1;
        end
        name = $sformatf("%s %s %0d", STICKY ? string'("sticky") : string'("checked"),
                         ONE_SET ? string'("one-set") : string'("two-set"), ENTRIES);

        errors             = 0;
        misses             = 0;
        done               = 1'b0;
        cycle              = 0;
        commits            = 0;
        wait_largest       = 0;
        kept_common_closed = 0;
        withdrawals        = 0;
        reoffer_windows    = 0;
        set_wait_largest   = 0;
        scarce_commits     = 0;
        scarce_set         = 0;
        scarce_credit      = 1'b1;
        set_waiting        = '0;
        applying_valid     = 1'b0;
        commit_valid       = 1'b0;
        lock_request       = 1'b0;
        lock_request_entry = '0;
        lock_seen          = 1'b0;
        wanting            = '0;
        closing_set        = 0;
        output_waiting     = '0;
        kind_first         = '1;
        entry_mask         = '0;

        output_wait_largest = 0;
        passed_while_closed = 0;

        for (int bank = 0; bank < BANKS; bank++) begin
            bank_masks[bank] = '0;
            for (int entry = bank_low(bank); entry <= bank_high(bank); entry++) begin
                bank_masks[bank][entry] = 1'b1;
                entry_mask[entry]       = 1'b1;
            end
        end
        set_quiet(1000);
        advance = 1'b0;
        rst_n   = 1'b0;
        drive_inputs();

        // Check the example order and one that spans the four banks
        check_order('{2, 5, 30, 31});
        check_order('{0, 1, BANK_ENTRIES, 2 * BANK_ENTRIES + 1, 3 * BANK_ENTRIES, 3 * BANK_ENTRIES + 1, ENTRIES - 1});

        // Run random phases, some of them after a reset
        for (int phase = 0; phase * PHASE_CYCLES < cycles; phase++) begin
            choose_knobs(phase);
            if (phase == 0 || chance(200)) begin
                apply_reset(1 + pick(3));
            end
            for (int step = 0; step < PHASE_CYCLES; step++) begin
                run_cycle();
            end
            $display("%s: phase %0d arrive %0d skip %0d close %0d/%0d closing %0d accept %0d lock %0d scarce %0d, %0d commits, largest wait %0d (whole %0d, output %0d) of %0d, %0d errors",
                     name, phase, arrive_rate, skip_rate, close_rate, common_close_rate, closing_set, accept_rate,
                     lock_rate, scarce_set, commits, wait_largest, set_wait_largest, output_wait_largest, WAIT_LIMIT,
                     errors);
        end

        // Drain every want with the channels open
        set_quiet(1000);
        drain_limit = 2 * ENTRIES + 16;
        for (int step = 0; step < drain_limit; step++) begin
            run_cycle();
        end
        if ((wanting & entry_mask) != '0) begin
            fail("drain", $sformatf("entries still wanting after %0d cycles: %h", drain_limit, wanting & entry_mask));
        end

        // Fail a run that never reached a check
        if (wait_largest < WAIT_LIMIT / 2 || kept_common_closed == 0 || reoffer_windows == 0 ||
            (STICKY && !ONE_SET && (withdrawals == 0 || scarce_commits == 0 || set_wait_largest < WAIT_LIMIT / 2 ||
                                    output_wait_largest < WAIT_LIMIT / 2 || passed_while_closed == 0))) begin
            fail("coverage", $sformatf("largest wait %0d (whole %0d, output %0d), kept with open_common low %0d, commits applied %0d, withdrawals %0d, commits on one credit %0d, commits past a closed channel %0d",
                                       wait_largest, set_wait_largest, output_wait_largest, kept_common_closed,
                                       reoffer_windows, withdrawals, scarce_commits, passed_while_closed));
        end

        $display("%s: %0d commits, largest wait %0d of %0d, %0d bank picks kept with open_common low, %0d withdrawals, %0d errors",
                 name, commits, wait_largest, WAIT_LIMIT, kept_common_closed, withdrawals, errors);
        if (STICKY && !ONE_SET) begin
            $display("%s: largest whole wait %0d of %0d commits of the own set, %0d commits on one credit",
                     name, set_wait_largest, WAIT_LIMIT, scarce_commits);
            $display("%s: largest output wait %0d of %0d commits of both sets, %0d commits passed a waiting entry whose channel was closed",
                     name, output_wait_largest, WAIT_LIMIT, passed_while_closed);
        end
        foreach (failures[check]) begin
            $display("%s: %0d failures of %s", name, failures[check], check);
        end
        done = 1'b1;
    end

endmodule
