// Latency measurement at the top

`timescale 1ns/1ps

`define SRAM(slice, b, m) u_dut.slice.g_bank[b].u_bank.g_two.g_macro[m].u_sram

module gru_latency_tb;

    localparam real CLK_PERIOD_NS = 1.25;
    localparam real CLK_DRIVE_NS = 0.125;
    localparam real PCLK_PERIOD_NS = 10.0;
    localparam int RESET_PCLK_CYCLES = 8;
    localparam int RETURN_LIMIT = 4;
    localparam int COMMIT_LIMIT = 15;
    localparam int MAX_BEATS = 256;
    localparam int MAX_WRITES = 1024;

    // BF16 operands: every element is 1.0, so a product equals its matrix value
    localparam logic [15:0] BF16_ONE = 16'h3F80;
    localparam logic [15:0] BF16_TWO = 16'h4000;
    localparam logic [15:0] BF16_THREE = 16'h4040;

    // Clocks, resets and test pins
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n;
    logic presetn;
    wire [40:0] scan_out;

    always #(CLK_PERIOD_NS / 2) clk = ~clk;
    always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

    // Return ports
    logic [3:0] ret_valid;
    wire [3:0] ret_ready;
    logic [3:0][1:0] ret_slice;
    logic [3:0][391:0] ret_beat;

    // Writeback, dense-vector bus and APB outputs
    wire wb_valid;
    wire [127:0] wb_data;
    wire [11:0] wb_index;
    wire [1:0] dense_out_valid;
    wire [511:0] dense_out_data;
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
        .wb_ready       (1'b1),
        .wb_data        (wb_data),
        .wb_index       (wb_index),
        .dense_in_valid (2'b00),
        .dense_in_data  (512'd0),
        .dense_out_valid(dense_out_valid),
        .dense_out_data (dense_out_data),
        .apb_addr       (12'd0),
        .apb_sel        (1'b0),
        .apb_enable     (1'b0),
        .apb_write      (1'b0),
        .apb_wdata      (32'd0),
        .apb_rdata      (apb_rdata),
        .apb_ready      (apb_ready),
        .apb_slverr     (apb_slverr),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (41'd0),
        .scan_out       (scan_out)
    );

    // Probe the slice ports, in slice tag order
    wire [3:0] slice_taken;
    wire [3:0][391:0] slice_data;

    assign slice_taken[0] = u_dut.u_slice_sw.beat_valid && u_dut.u_slice_sw.beat_ready;
    assign slice_taken[1] = u_dut.u_slice_nw.beat_valid && u_dut.u_slice_nw.beat_ready;
    assign slice_taken[2] = u_dut.u_slice_se.beat_valid && u_dut.u_slice_se.beat_ready;
    assign slice_taken[3] = u_dut.u_slice_ne.beat_valid && u_dut.u_slice_ne.beat_ready;
    assign slice_data[0] = u_dut.u_slice_sw.beat_data;
    assign slice_data[1] = u_dut.u_slice_nw.beat_data;
    assign slice_data[2] = u_dut.u_slice_se.beat_data;
    assign slice_data[3] = u_dut.u_slice_ne.beat_data;

    // Probe the macro writes of every slice, bank and macro
    logic macro_write [4][2][2];
    logic [7:0] macro_address [4][2][2];
    logic [127:0] macro_data [4][2][2];

    for (genvar b = 0; b < 2; b++) begin : g_bank
        for (genvar m = 0; m < 2; m++) begin : g_macro
            assign macro_write[0][b][m] = `SRAM(u_slice_sw, b, m).chip_enable && `SRAM(u_slice_sw, b, m).write_enable;
            assign macro_write[1][b][m] = `SRAM(u_slice_nw, b, m).chip_enable && `SRAM(u_slice_nw, b, m).write_enable;
            assign macro_write[2][b][m] = `SRAM(u_slice_se, b, m).chip_enable && `SRAM(u_slice_se, b, m).write_enable;
            assign macro_write[3][b][m] = `SRAM(u_slice_ne, b, m).chip_enable && `SRAM(u_slice_ne, b, m).write_enable;
            assign macro_address[0][b][m] = `SRAM(u_slice_sw, b, m).address;
            assign macro_address[1][b][m] = `SRAM(u_slice_nw, b, m).address;
            assign macro_address[2][b][m] = `SRAM(u_slice_se, b, m).address;
            assign macro_address[3][b][m] = `SRAM(u_slice_ne, b, m).address;
            assign macro_data[0][b][m] = `SRAM(u_slice_sw, b, m).write_data;
            assign macro_data[1][b][m] = `SRAM(u_slice_nw, b, m).write_data;
            assign macro_data[2][b][m] = `SRAM(u_slice_se, b, m).write_data;
            assign macro_data[3][b][m] = `SRAM(u_slice_ne, b, m).write_data;
        end
    end

    // Beats accepted at the return ports
    int sent_count;
    int sent_port [MAX_BEATS];
    int sent_slice [MAX_BEATS];
    int sent_cycle [MAX_BEATS];
    bit sent_free [MAX_BEATS];
    logic [391:0] sent_beat [MAX_BEATS];
    logic [11:0] sent_row_a [MAX_BEATS];
    logic [11:0] sent_row_b [MAX_BEATS];

    // Beats taken at the slice ports
    int taken_count [4];
    int taken_cycle [4][MAX_BEATS];
    logic [391:0] taken_beat [4][MAX_BEATS];

    // Macro writes
    int write_count;
    int write_cycle [MAX_WRITES];
    int write_slice [MAX_WRITES];
    int write_bank [MAX_WRITES];
    int write_macro [MAX_WRITES];
    logic [7:0] write_address [MAX_WRITES];
    logic [127:0] write_data [MAX_WRITES];

    int cycle;
    bit recording;
    bit free_path;
    int errors;

    // Record the events of every clk edge
    always @(posedge clk) begin
        cycle++;
        if (recording) begin
            for (int n = 0; n < 4; n++) begin
                if (ret_valid[n] && ret_ready[n] && sent_count < MAX_BEATS) begin
                    sent_port[sent_count] = n;
                    sent_slice[sent_count] = ret_slice[n];
                    sent_cycle[sent_count] = cycle;
                    sent_free[sent_count] = free_path;
                    sent_beat[sent_count] = ret_beat[n];
                    sent_count++;
                end
            end
            for (int s = 0; s < 4; s++) begin
                if (slice_taken[s] === 1'b1 && taken_count[s] < MAX_BEATS) begin
                    taken_cycle[s][taken_count[s]] = cycle;
                    taken_beat[s][taken_count[s]] = slice_data[s];
                    taken_count[s]++;
                end
                for (int b = 0; b < 2; b++) begin
                    for (int m = 0; m < 2; m++) begin
                        if (macro_write[s][b][m] === 1'b1 && write_count < MAX_WRITES) begin
                            write_cycle[write_count] = cycle;
                            write_slice[write_count] = s;
                            write_bank[write_count] = b;
                            write_macro[write_count] = m;
                            write_address[write_count] = macro_address[s][b][m];
                            write_data[write_count] = macro_data[s][b][m];
                            write_count++;
                        end
                    end
                end
            end
        end
    end

    // Build a beat with rows a and b: 2.0 + 2.0 on row a, 3.0 on row b in the other bank
    function automatic logic [391:0] make_beat(input logic [11:0] row_a);
        logic [391:0] beat;
        logic [11:0] row_b;

        row_b = row_a ^ 12'h004;
        beat = '0;
        for (int e = 0; e < 16; e++) begin
            beat[16 * e +: 16] = BF16_ONE;
        end
        beat[256 + 0 * 34 +: 34] = {1'b1, 1'b1, row_a, BF16_TWO, 4'd0};
        beat[256 + 1 * 34 +: 34] = {1'b0, 1'b1, row_a, BF16_TWO, 4'd5};
        beat[256 + 2 * 34 +: 34] = {1'b1, 1'b1, row_b, BF16_THREE, 4'd9};
        beat[256 + 3 * 34 +: 34] = {1'b0, 1'b0, row_b, BF16_THREE, 4'd15};
        return beat;
    endfunction

    // Offer one beat on port n until the port takes it, for at most 200 cycles
    task automatic send(input int n, input int s, input logic [11:0] row_a);
        int waited;

        @(posedge clk);
        #(CLK_DRIVE_NS);
        ret_valid[n] = 1'b1;
        ret_slice[n] = 2'(s);
        ret_beat[n] = make_beat(row_a);
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (ret_ready[n] !== 1'b1 && waited < 200);
        if (ret_ready[n] !== 1'b1) begin
            errors++;
            $display("FAIL port %0d did not take a beat for slice %0d in 200 cycles", n, s);
        end
        #(CLK_DRIVE_NS);
        ret_valid[n] = 1'b0;
    endtask

    // Let the unit empty, then wait for a cycle of the given parity. The slices count their
    // beat slots from the same reset, so the parity sets the slot that a beat meets.
    task automatic settle(input int parity);
        repeat (40) @(posedge clk);
        while (cycle % 2 != parity) begin
            @(posedge clk);
        end
    endtask

    // Convert a small whole number to FP32
    function automatic logic [31:0] fp32_of(input int value);
        int exponent;
        logic [31:0] bits;

        if (value == 0) begin
            return 32'd0;
        end
        exponent = 0;
        while ((value >> (exponent + 1)) != 0) begin
            exponent++;
        end
        bits = '0;
        bits[30:23] = 8'(127 + exponent);
        bits[22:0] = 23'((value << (23 - exponent)) & 32'h007F_FFFF);
        return bits;
    endfunction

    // Match every beat to its slice transfer and its two macro writes. Beats of one stream are
    // equal, and each takes the first transfer of its data not yet matched.
    int return_worst;
    int return_best;
    int commit_worst;
    int commit_best;
    int measured_free;
    int measured_commits;
    int row_total [4][4096];
    int word_seen [4][1024];
    bit taken_used [4][MAX_BEATS];

    task automatic analyse();
        int s;
        int k;
        int latency;
        int found;
        int seen;
        int row;
        int word;
        int lane;
        int expected;
        string line;

        return_worst = -1;
        return_best = 1000;
        commit_worst = -1;
        commit_best = 1000;
        for (int i = 0; i < sent_count; i++) begin
            s = sent_slice[i];
            k = -1;
            for (int t = 0; t < taken_count[s] && k < 0; t++) begin
                if (!taken_used[s][t] && taken_beat[s][t] === sent_beat[i]) begin
                    k = t;
                end
            end
            if (k < 0) begin
                errors++;
                $display("FAIL beat %0d from port %0d never reached slice %0d", i, sent_port[i], s);
                continue;
            end
            taken_used[s][k] = 1'b1;
            latency = taken_cycle[s][k] - sent_cycle[i];
            line = $sformatf("beat %0d port %0d slice %0d: return to slice %0d", i, sent_port[i], s, latency);
            if (sent_free[i]) begin
                measured_free++;
                return_worst = latency > return_worst ? latency : return_worst;
                return_best = latency < return_best ? latency : return_best;
            end else begin
                line = {line, " (queued)"};
            end

            // Find the write of each row, the n-th write of its word for the n-th beat on it
            for (int r = 0; r < 2; r++) begin
                row = r == 0 ? sent_beat[i][256 + 20 +: 12] : sent_beat[i][256 + 68 + 20 +: 12];
                word = row >> 2;
                lane = row % 4;
                row_total[s][row] += r == 0 ? 4 : 3;
                expected = row_total[s][row];
                seen = 0;
                found = -1;
                for (int w = 0; w < write_count && found < 0; w++) begin
                    if (write_slice[w] == s && write_bank[w] == word % 2 && write_macro[w] == word / 512
                        && write_address[w] == 8'((word % 512) / 2)) begin
                        if (seen == word_seen[s][word]) begin
                            found = w;
                        end
                        seen++;
                    end
                end
                word_seen[s][word]++;
                if (found < 0) begin
                    errors++;
                    $display("FAIL beat %0d: row %0d of slice %0d was never written", i, row, s);
                    continue;
                end
                if (write_data[found][32 * lane +: 32] !== fp32_of(expected)) begin
                    errors++;
                    $display("FAIL beat %0d: row %0d of slice %0d written as %08h, expected %08h", i, row, s,
                             write_data[found][32 * lane +: 32], fp32_of(expected));
                end
                latency = write_cycle[found] - taken_cycle[s][k];
                measured_commits++;
                commit_worst = latency > commit_worst ? latency : commit_worst;
                commit_best = latency < commit_best ? latency : commit_best;
                line = {line, $sformatf(", commit row %0d %0d", row, latency)};
            end
            $display("%s", line);
        end
    endtask

    initial begin
        int row;

        ret_valid = '0;
        ret_slice = '0;
        ret_beat = '0;

        // Reset both domains from power-up for the minimum length
        rst_n = 1'b0;
        presetn = 1'b0;
        #(RESET_PCLK_CYCLES * PCLK_PERIOD_NS + 0.3);
        rst_n = 1'b1;
        presetn = 1'b1;

        // Wait for the post-reset clear
        repeat (2000) begin
            @(posedge clk);
            if (ret_ready === 4'b1111) begin
                break;
            end
        end
        if (ret_ready !== 4'b1111) begin
            $display("FAIL the return ports did not open after the reset: ret_ready %b", ret_ready);
            $display("RESULT FAIL");
            $finish;
        end
        $display("cycle %0d: return ports open", cycle);
        recording = 1'b1;
        free_path = 1'b1;
        row = 0;

        // Send lone beats from every port to every slice, in both slot parities
        $display("lone beats, every port to every slice");
        for (int phase = 0; phase < 2; phase++) begin
            for (int n = 0; n < 4; n++) begin
                for (int s = 0; s < 4; s++) begin
                    settle(phase);
                    send(n, s, 12'(row));
                    row += 8;
                end
            end
        end

        // Send one beat on every port at once, each to its own slice
        $display("four ports at once, each to its own slice");
        for (int rotation = 0; rotation < 4; rotation++) begin
            settle(rotation % 2);
            fork
                send(0, rotation % 4, 12'(row + 12'h800));
                send(1, (rotation + 1) % 4, 12'(row + 12'h808));
                send(2, (rotation + 2) % 4, 12'(row + 12'h810));
                send(3, (rotation + 3) % 4, 12'(row + 12'h818));
            join
            row += 32;
        end

        // Stream beats onto one row, so that every bank forwards its own result
        $display("streams onto one row, queued in the spine");
        free_path = 1'b0;
        for (int n = 0; n < 4; n++) begin
            settle(0);
            repeat (12) begin
                send(n, 3 - n, 12'(2048 + 64 * n + 1));
            end
        end
        settle(0);
        recording = 1'b0;

        analyse();
        if (measured_free == 0 || measured_commits == 0) begin
            errors++;
            $display("FAIL nothing was measured");
        end

        // Report the worst case of every path
        $display("return port to slice port: %0d to %0d cycles over %0d lone beats, limit %0d", return_best, return_worst,
                 measured_free, RETURN_LIMIT);
        $display("slice port to macro write: %0d to %0d cycles over %0d rows, limit %0d", commit_best, commit_worst,
                 measured_commits, COMMIT_LIMIT);
        if (errors == 0) begin
            $display("FIGURE latency_return_to_slice %0d", return_worst);
            $display("FIGURE latency_slice_to_commit %0d", commit_worst);
        end else begin
            $display("FIGURE latency_return_to_slice unmeasured");
            $display("FIGURE latency_slice_to_commit unmeasured");
        end
        if (return_worst > RETURN_LIMIT) begin
            errors++;
            $display("FAIL return port to slice port takes %0d cycles, over %0d", return_worst, RETURN_LIMIT);
        end
        if (commit_worst > COMMIT_LIMIT) begin
            errors++;
            $display("FAIL slice port to macro write takes %0d cycles, over %0d", commit_worst, COMMIT_LIMIT);
        end
        if (errors == 0) begin
            $display("RESULT PASS");
        end else begin
            $display("RESULT FAIL %0d failed checks", errors);
        end
        $finish;
    end

endmodule
