// Four-state reset check of the top

`timescale 1ns/1ps

module gru_top_xcheck_tb;

    localparam real CLK_PERIOD_NS = 1.25;
    localparam real CLK_DRIVE_NS = 0.125;
    localparam real PCLK_DRIVE_NS = 1.0;
    localparam int RESET_PCLK_CYCLES = 8;
    localparam int REPORT_LIMIT = 20;

    // Run pclk 0.07% slow, so that its phase to clk drifts across a whole clk period in a run
    // and eight pclk cycles are never shorter than the 64 clk cycles of the reset minimum.
    localparam real PCLK_PERIOD_NS = 10.0074;

    // Clocks, resets and test pins
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n;
    logic presetn;
    logic test_mode;
    logic scan_en;
    logic [40:0] scan_in;
    wire [40:0] scan_out;

    always #(CLK_PERIOD_NS / 2) clk = ~clk;

    initial begin
        #0.3;
        forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
    end

    // Return ports
    logic [3:0] ret_valid;
    wire [3:0] ret_ready;
    logic [3:0][1:0] ret_slice;
    logic [3:0][391:0] ret_beat;

    // Writeback and dense-vector bus
    wire wb_valid;
    logic wb_ready;
    wire [127:0] wb_data;
    wire [11:0] wb_index;
    logic [1:0] dense_in_valid;
    logic [511:0] dense_in_data;
    wire [1:0] dense_out_valid;
    wire [511:0] dense_out_data;

    // APB
    logic [11:0] apb_addr;
    logic apb_sel;
    logic apb_enable;
    logic apb_write;
    logic [31:0] apb_wdata;
    wire [31:0] apb_rdata;
    wire apb_ready;
    wire apb_slverr;

    gru_top u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .pclk           (pclk),
        .presetn        (presetn),
        .ret0_valid     (ret_valid[0]),
        .ret1_valid     (ret_valid[1]),
        .ret2_valid     (ret_valid[2]),
        .ret3_valid     (ret_valid[3]),
        .ret0_ready     (ret_ready[0]),
        .ret1_ready     (ret_ready[1]),
        .ret2_ready     (ret_ready[2]),
        .ret3_ready     (ret_ready[3]),
        .ret0_slice     (ret_slice[0]),
        .ret1_slice     (ret_slice[1]),
        .ret2_slice     (ret_slice[2]),
        .ret3_slice     (ret_slice[3]),
        .ret0_beat      (ret_beat[0]),
        .ret1_beat      (ret_beat[1]),
        .ret2_beat      (ret_beat[2]),
        .ret3_beat      (ret_beat[3]),
        .wb_valid       (wb_valid),
        .wb_ready       (wb_ready),
        .wb_data        (wb_data),
        .wb_index       (wb_index),
        .dense_in_valid (dense_in_valid),
        .dense_in_data  (dense_in_data),
        .dense_out_valid(dense_out_valid),
        .dense_out_data (dense_out_data),
        .apb_addr       (apb_addr),
        .apb_sel        (apb_sel),
        .apb_enable     (apb_enable),
        .apb_write      (apb_write),
        .apb_wdata      (apb_wdata),
        .apb_rdata      (apb_rdata),
        .apb_ready      (apb_ready),
        .apb_slverr     (apb_slverr),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Probe the control outputs of every slice in place
    string slice_names [4] = '{"u_slice_sw", "u_slice_nw", "u_slice_se", "u_slice_ne"};
    string control_names [7] = '{"beat_ready", "drain_valid", "status_ready", "status_busy",
                                 "status_drain_done", "status_error", "status_drop"};

    wire [6:0] slice_control [4];

    assign slice_control[0] = {u_dut.u_slice_sw.beat_ready, u_dut.u_slice_sw.drain_valid, u_dut.u_slice_sw.status_ready,
                               u_dut.u_slice_sw.status_busy, u_dut.u_slice_sw.status_drain_done,
                               u_dut.u_slice_sw.status_error, u_dut.u_slice_sw.status_drop};
    assign slice_control[1] = {u_dut.u_slice_nw.beat_ready, u_dut.u_slice_nw.drain_valid, u_dut.u_slice_nw.status_ready,
                               u_dut.u_slice_nw.status_busy, u_dut.u_slice_nw.status_drain_done,
                               u_dut.u_slice_nw.status_error, u_dut.u_slice_nw.status_drop};
    assign slice_control[2] = {u_dut.u_slice_se.beat_ready, u_dut.u_slice_se.drain_valid, u_dut.u_slice_se.status_ready,
                               u_dut.u_slice_se.status_busy, u_dut.u_slice_se.status_drain_done,
                               u_dut.u_slice_se.status_error, u_dut.u_slice_se.status_drop};
    assign slice_control[3] = {u_dut.u_slice_ne.beat_ready, u_dut.u_slice_ne.drain_valid, u_dut.u_slice_ne.status_ready,
                               u_dut.u_slice_ne.status_busy, u_dut.u_slice_ne.status_drain_done,
                               u_dut.u_slice_ne.status_error, u_dut.u_slice_ne.status_drop};

    // Run settings
    int traffic;
    int run_cycles;
    int seed;
    string inputs;
    bit traffic_on;
    bit checking;
    bit apb_enabled;
    bit apb_in_reset;

    // Results
    int errors;
    int cycle;
    int checked_clk;
    int checked_pclk;
    int beats_taken;
    int port_beats [4];
    int words_taken;
    int dense_vectors;
    int apb_accesses;
    int apb_errors;
    int apb_reads_checked;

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
    task automatic check_known(input string name, input logic [511:0] value);
        if ($isunknown(value)) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
                $display("FAIL %s is %0h in clk cycle %0d after the first reset (t = %0.3f ns)", name, value, cycle,
                         $realtime);
            end
        end
    endtask

    // Drive the clk inputs a tenth of a period after the edge
    logic [3:0] ready_seen;

    always @(posedge clk) begin
        ready_seen = ret_ready;
        if (checking) begin
            for (int n = 0; n < 4; n++) begin
                beats_taken += int'(ret_valid[n] && ready_seen[n]);
                port_beats[n] += int'(ret_valid[n] && ready_seen[n]);
            end
            words_taken += int'(wb_valid && wb_ready);
            dense_vectors += int'(dense_in_valid[0]) + int'(dense_in_valid[1]);
        end
        #(CLK_DRIVE_NS);
        if (traffic_on) begin
            for (int n = 0; n < 4; n++) begin
                if (!ret_valid[n] || ready_seen[n] === 1'b1) begin
                    ret_valid[n] = random_below(2);
                    ret_slice[n] = 2'(random_word());
                    ret_beat[n] = make_beat();
                end
            end
            wb_ready = random_below(4) != 0;
            dense_in_valid = 2'(random_word());
            for (int i = 0; i < 16; i++) begin
                dense_in_data[32 * i +: 32] = random_word();
            end
            scan_in = 41'({random_word(), random_word()});
        end
    end

    // Check the clk outputs in the middle of every cycle
    always @(negedge clk) begin
        if (checking) begin
            cycle++;
            checked_clk++;
            check_known("ret0_ready", ret_ready[0]);
            check_known("ret1_ready", ret_ready[1]);
            check_known("ret2_ready", ret_ready[2]);
            check_known("ret3_ready", ret_ready[3]);
            check_known("wb_valid", wb_valid);
            check_known("dense_out_valid", dense_out_valid);
            check_known("scan_out", scan_out);
            for (int t = 0; t < 4; t++) begin
                for (int i = 0; i < 7; i++) begin
                    check_known({slice_names[t], ".", control_names[i]}, slice_control[t][6 - i]);
                end
            end
            if (wb_valid === 1'b1) begin
                check_known("wb_data with wb_valid", wb_data);
                check_known("wb_index with wb_valid", wb_index);
            end
            for (int c = 0; c < 2; c++) begin
                if (dense_out_valid[c] === 1'b1) begin
                    check_known("dense_out_data with dense_out_valid", dense_out_data[256 * c +: 256]);
                end
            end
        end
    end

    // Check the pclk outputs in the middle of every cycle
    always @(negedge pclk) begin
        if (checking) begin
            checked_pclk++;
            check_known("apb_ready", apb_ready);
            check_known("apb_slverr", apb_slverr);
            if (apb_ready === 1'b1 && apb_sel && apb_enable && !apb_write) begin
                apb_reads_checked++;
                check_known("apb_rdata of a read", apb_rdata);
            end
        end
    end

    // Sample the APB outputs at the edge
    logic apb_ready_seen;
    logic apb_slverr_seen;
    logic presetn_seen;

    always @(posedge pclk) begin
        apb_ready_seen = apb_ready;
        apb_slverr_seen = apb_slverr;
        presetn_seen = presetn;
    end

    // Run one APB access, abandoned if presetn falls
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
        int waited;

        @(posedge pclk);
        #(PCLK_DRIVE_NS);
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = write;
        apb_addr = address;
        apb_wdata = data;
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
        apb_enable = 1'b1;
        waited = 0;
        forever begin
            @(posedge pclk);
            #(PCLK_DRIVE_NS);
            if (!presetn_seen || apb_in_reset) begin
                break;
            end
            if (apb_ready_seen === 1'b1) begin
                apb_accesses++;
                apb_errors += int'(apb_slverr_seen === 1'b1);
                break;
            end
            waited++;
            if (waited > 200) begin
                errors++;
                $display("FAIL APB access to %03h never completed", address);
                break;
            end
        end
        apb_sel = 1'b0;
        apb_enable = 1'b0;
    endtask

    // Send random APB reads, commands and refused writes
    initial begin
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = '0;
        apb_wdata = '0;
        forever begin
            @(posedge pclk);
            if (apb_enabled && !apb_in_reset) begin
                case (random_below(8))
                    0: apb_access(1'b1, 12'h004, random_word());
                    1: apb_access(1'b1, 12'(random_below(16) * 4), random_word());
                    default: apb_access(1'b0, 12'(random_below(16) * 4), 32'd0);
                endcase
                repeat (random_below(4)) @(posedge pclk);
            end
        end
    end

    // Hold the reset pins low for the minimum reset length
    task automatic apply_reset(input bit core, input bit apb, input string name);
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
        $display("cycle %0d: %s reset held for %0d pclk cycles", cycle, name, RESET_PCLK_CYCLES);
        apb_in_reset = apb;
        rst_n = !core;
        presetn = !apb;
        #(RESET_PCLK_CYCLES * PCLK_PERIOD_NS);
        rst_n = 1'b1;
        presetn = 1'b1;
        apb_in_reset = 1'b0;
    endtask

    task automatic run_for(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            if (cycle % 1000 == 0 && cycle > 0) begin
                $display("cycle %0d: %0d beats and %0d words taken, %0d APB accesses, %0d failed checks", cycle,
                         beats_taken, words_taken, apb_accesses, errors);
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
        $display("gru_top four-state check, %s inputs, %0d cycles, seed %0d", inputs, run_cycles, seed);

        // Hold both resets from power-up, with every register unknown
        rst_n = 1'b0;
        presetn = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        ret_valid = '0;
        ret_slice = '0;
        ret_beat = '0;
        wb_ready = 1'b1;
        dense_in_valid = '0;
        dense_in_data = '0;
        traffic_on = traffic != 0;
        apb_in_reset = 1'b1;
        #(RESET_PCLK_CYCLES * PCLK_PERIOD_NS);
        rst_n = 1'b1;
        presetn = 1'b1;
        apb_in_reset = 1'b0;
        checking = 1'b1;
        apb_enabled = traffic_on;
        $display("cycle %0d: both resets released, checking every cycle", cycle);
        run_for(run_cycles);

        // Reset each domain alone and both again, in mid-traffic
        if (traffic_on) begin
            apply_reset(1'b1, 1'b0, "core");
            run_for(run_cycles / 2);
            apply_reset(1'b0, 1'b1, "APB");
            run_for(run_cycles / 4);
            apply_reset(1'b1, 1'b1, "both");
            run_for(run_cycles / 2);
        end

        // Require traffic through every port in a random run
        if (traffic_on) begin
            for (int n = 0; n < 4; n++) begin
                if (port_beats[n] < 100) begin
                    errors++;
                    $display("FAIL return port %0d took only %0d beats", n, port_beats[n]);
                end
            end
            if (words_taken < 100 || apb_accesses < 20 || dense_vectors < 100) begin
                errors++;
                $display("FAIL the random run moved too little: %0d words, %0d APB accesses, %0d dense vectors", words_taken,
                         apb_accesses, dense_vectors);
            end
        end

        $display("checked %0d clk and %0d pclk cycles: beats %0d %0d %0d %0d, %0d words, %0d dense vectors, %0d APB accesses (%0d with apb_slverr, %0d reads)",
                 checked_clk, checked_pclk, port_beats[0], port_beats[1], port_beats[2], port_beats[3], words_taken,
                 dense_vectors, apb_accesses, apb_errors, apb_reads_checked);
        if (errors == 0) begin
            $display("RESULT PASS");
        end else begin
            $display("RESULT FAIL %0d failed checks", errors);
        end
        $finish;
    end

endmodule
