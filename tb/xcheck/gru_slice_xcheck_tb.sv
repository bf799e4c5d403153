// Four-state reset check of the slice

`timescale 1ns/1ps

module gru_slice_xcheck_tb #(
    parameter int BANKS = 2
);

    localparam real CLK_PERIOD_NS = 1.25;
    localparam real CLK_DRIVE_NS = 0.125;
    localparam int RESET_CYCLES = 64;
    localparam int REPORT_LIMIT = 20;

    // Clock and pins
    logic clk = 1'b0;
    logic rst_n;
    logic test_mode;
    logic scan_en;
    logic [7:0] scan_in;
    wire [7:0] scan_out;
    logic beat_valid;
    wire beat_ready;
    logic [391:0] beat_data;
    wire drain_valid;
    wire [127:0] drain_data;
    wire [9:0] drain_word;
    logic drain_credit;
    logic control_drain;
    logic control_clear_error;
    wire status_ready;
    wire status_busy;
    wire status_drain_done;
    wire status_error;
    wire status_drop;
    logic dense_in_valid;
    logic [255:0] dense_in_data;
    wire dense_out_valid;
    wire [255:0] dense_out_data;

    always #(CLK_PERIOD_NS / 2) clk = ~clk;

    gru_slice #(
        .BANKS(BANKS)
    ) u_dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .beat_valid         (beat_valid),
        .beat_ready         (beat_ready),
        .beat_data          (beat_data),
        .drain_valid        (drain_valid),
        .drain_data         (drain_data),
        .drain_word         (drain_word),
        .drain_credit       (drain_credit),
        .control_drain      (control_drain),
        .control_clear_error(control_clear_error),
        .status_ready       (status_ready),
        .status_busy        (status_busy),
        .status_drain_done  (status_drain_done),
        .status_error       (status_error),
        .status_drop        (status_drop),
        .dense_in_valid     (dense_in_valid),
        .dense_in_data      (dense_in_data),
        .dense_out_valid    (dense_out_valid),
        .dense_out_data     (dense_out_data)
    );

    // Run settings
    int traffic;
    int run_cycles;
    int seed;
    string inputs;
    bit traffic_on;
    bit checking;

    // Results
    int errors;
    int cycle;
    int beats_taken;
    int words_sent;
    int drops;
    int drains_done;

    // Draw random numbers from the run's own seed
    function automatic logic [31:0] random_word();
        return $random(seed);
    endfunction

    function automatic int random_below(input int limit);
        logic [31:0] word;
        word = random_word();
        return int'(word[30:0] % limit);
    endfunction

    // Make a beat that keeps the rules, or one in eight with random descriptors
    function automatic logic [391:0] make_beat();
        logic [391:0] beat;
        logic [11:0] row_first;
        logic [11:0] row_second;
        logic [11:0] row;
        logic [11:0] previous_row;
        logic have_previous;
        logic valid;
        int split;

        for (int i = 0; i < 12; i++) begin
            beat[32 * i +: 32] = random_word();
        end
        beat[391:384] = 8'(random_word());
        if (random_below(8) == 0) begin
            return beat;
        end

        // Put two rows in different banks, with heads where the row changes
        row_first = random_word();
        row_second = row_first ^ 12'h004;
        split = random_below(4) + 1;
        have_previous = 1'b0;
        previous_row = '0;
        for (int d = 0; d < 4; d++) begin
            row = (d < split) ? row_first : row_second;
            valid = random_below(4) != 0;
            beat[256 + 34 * d + 20 +: 12] = row;
            beat[256 + 34 * d + 32] = valid;
            beat[256 + 34 * d + 33] = valid && (!have_previous || row != previous_row);
            if (valid) begin
                have_previous = 1'b1;
                previous_row = row;
            end
        end
        return beat;
    endfunction

    // Report an unknown output
    task automatic check_known(input string name, input logic [255:0] value);
        if ($isunknown(value)) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
                $display("FAIL %s is %0h in cycle %0d after reset (t = %0.3f ns)", name, value, cycle, $realtime);
            end
        end
    endtask

    // Model the spine's two-entry drain buffer, which frees entries at random
    int buffer_count;
    bit free_entry;

    // Drive the inputs a tenth of a period after the edge
    logic ready_seen;
    logic drain_seen;

    always @(posedge clk) begin
        ready_seen = beat_ready;
        drain_seen = drain_valid;
        if (checking) begin
            beats_taken += int'(beat_valid && ready_seen);
            words_sent += int'(drain_seen === 1'b1);
            drops += int'(status_drop === 1'b1);
            drains_done += int'(status_drain_done === 1'b1);
        end
        #(CLK_DRIVE_NS);
        if (!rst_n) begin
            buffer_count = 0;
            drain_credit = 1'b0;
        end else begin
            free_entry = buffer_count > 0 && random_below(4) != 0;
            buffer_count += int'(drain_seen === 1'b1) - int'(free_entry);
            drain_credit = free_entry;
            if (buffer_count > 2) begin
                errors++;
                $display("FAIL drain word sent without a credit in cycle %0d", cycle);
            end
        end
        if (traffic_on) begin
            if (!beat_valid || ready_seen === 1'b1) begin
                beat_valid = random_below(2);
                beat_data = make_beat();
            end

            // Start one drain after the clear and one that the second reset cuts off
            control_drain = cycle == 700 || cycle == run_cycles - 300 || random_below(4096) == 0;
            control_clear_error = random_below(64) == 0;
            dense_in_valid = random_below(2);
            for (int i = 0; i < 8; i++) begin
                dense_in_data[32 * i +: 32] = random_word();
            end
            scan_in = 8'(random_word());
        end
    end

    // Check the outputs in the middle of every cycle
    always @(negedge clk) begin
        if (checking) begin
            cycle++;
            check_known("beat_ready", beat_ready);
            check_known("drain_valid", drain_valid);
            check_known("status_ready", status_ready);
            check_known("status_busy", status_busy);
            check_known("status_drain_done", status_drain_done);
            check_known("status_error", status_error);
            check_known("status_drop", status_drop);
            check_known("dense_out_valid", dense_out_valid);
            check_known("scan_out", scan_out);
            if (drain_valid === 1'b1) begin
                check_known("drain_data with drain_valid", drain_data);
                check_known("drain_word with drain_valid", drain_word);
            end
            if (dense_out_valid === 1'b1) begin
                check_known("dense_out_data with dense_out_valid", dense_out_data);
            end
        end
    end

    task automatic run_for(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            if (cycle % 1000 == 0 && cycle > 0) begin
                $display("cycle %0d: %0d beats taken, %0d words sent, %0d drops, %0d drains, %0d failed checks", cycle,
                         beats_taken, words_sent, drops, drains_done, errors);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("traffic=%d", traffic)) begin
            traffic = 0;
        end
        if (!$value$plusargs("cycles=%d", run_cycles)) begin
            run_cycles = 1000;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        inputs = traffic != 0 ? "random" : "idle";
        $display("gru_slice four-state check, BANKS %0d, %s inputs, %0d cycles, seed %0d", BANKS, inputs, run_cycles, seed);

        // Hold the reset from power-up, with every register unknown
        rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        beat_valid = 1'b0;
        beat_data = '0;
        drain_credit = 1'b0;
        control_drain = 1'b0;
        control_clear_error = 1'b0;
        dense_in_valid = 1'b0;
        dense_in_data = '0;
        traffic_on = traffic != 0;
        repeat (RESET_CYCLES) @(posedge clk);
        #(CLK_DRIVE_NS);
        rst_n = 1'b1;
        checking = 1'b1;
        $display("cycle %0d: reset released after %0d cycles, checking every cycle", cycle, RESET_CYCLES);
        run_for(run_cycles);

        // Reset again in mid-traffic
        if (traffic_on) begin
            @(posedge clk);
            #(CLK_DRIVE_NS);
            $display("cycle %0d: reset held for %0d cycles", cycle, RESET_CYCLES);
            rst_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge clk);
            #(CLK_DRIVE_NS);
            rst_n = 1'b1;
            run_for(run_cycles / 2);
        end

        // Require real traffic in a random run
        if (traffic_on && (beats_taken < 100 || words_sent < 100 || drops == 0 || drains_done == 0)) begin
            errors++;
            $display("FAIL the random run moved too little: %0d beats, %0d words, %0d drops, %0d drains", beats_taken,
                     words_sent, drops, drains_done);
        end

        $display("checked %0d cycles: %0d beats taken, %0d words sent, %0d drops, %0d drains", cycle, beats_taken,
                 words_sent, drops, drains_done);
        if (errors == 0) begin
            $display("RESULT PASS");
        end else begin
            $display("RESULT FAIL %0d failed checks", errors);
        end
        $finish;
    end

endmodule
