// Top-level testbench

`timescale 1ns/1ps

module gru_top_tb;

`include "gru_tb_fp.svh"

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CONTROL = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_DROP_COUNT = 12'h010;
    localparam logic [11:0] ADDR_BEAT_COUNT = 12'h020;
    localparam logic [11:0] ADDR_WORD_COUNT = 12'h030;
    localparam logic [31:0] ID_VALUE = 32'h4752_5501;

    localparam real PCLK_PERIOD_NS = 10.0;
    localparam real DRIVE_FRACTION = 0.1;
    localparam real PCLK_DRIVE_NS = PCLK_PERIOD_NS * DRIVE_FRACTION;
    localparam real RESET_NS = 80.0;
    localparam int CLEAR_MIN_CYCLES = 512;
    localparam int SNAPSHOT_AGE_PCLK = 8;
    localparam int DROP_LAG_CYCLES = 24;
    localparam int DRAIN_GAP_LIMIT = 6;
    localparam int DRAIN_START_LIMIT = 24;

    localparam int ROUTE_FIXED = 0;
    localparam int ROUTE_ROTATE = 1;
    localparam int ROUTE_RANDOM = 2;

    localparam int VALUES_INTEGER = 0;
    localparam int VALUES_FLOAT = 1;

    localparam int DRAIN_NONE = 0;
    localparam int DRAIN_RUNNING = 1;
    localparam int DRAIN_POSSIBLE = 2;

    // Clocks and resets
    real clk_period_ns;
    real clk_drive_ns;
    realtime pclk_rise_time;
    logic clk;
    logic pclk;
    logic rst_n;
    logic presetn;

    // Return ports
    logic [3:0] ret_valid;
    wire [3:0] ret_ready;
    logic [3:0][1:0] ret_slice;
    logic [3:0][391:0] ret_beat;
    logic [3:0] ret_valid_next;
    logic [3:0][1:0] ret_slice_next;
    logic [3:0][391:0] ret_beat_next;

    // Writeback
    wire wb_valid;
    logic wb_ready;
    logic wb_ready_next;
    wire [127:0] wb_data;
    wire [11:0] wb_index;

    // Dense-vector bus
    logic [1:0] dense_in_valid;
    logic [511:0] dense_in_data;
    logic [1:0] dense_in_valid_next;
    logic [511:0] dense_in_data_next;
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
    logic apb_ready_seen;
    logic [31:0] apb_rdata_seen;
    logic apb_slverr_seen;
    logic presetn_seen;

    // Test
    logic test_mode;
    logic scan_en;
    logic [40:0] scan_in;
    wire [40:0] scan_out;

    gru_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .presetn(presetn),
        .ret0_valid(ret_valid[0]),
        .ret0_ready(ret_ready[0]),
        .ret0_slice(ret_slice[0]),
        .ret0_beat(ret_beat[0]),
        .ret1_valid(ret_valid[1]),
        .ret1_ready(ret_ready[1]),
        .ret1_slice(ret_slice[1]),
        .ret1_beat(ret_beat[1]),
        .ret2_valid(ret_valid[2]),
        .ret2_ready(ret_ready[2]),
        .ret2_slice(ret_slice[2]),
        .ret2_beat(ret_beat[2]),
        .ret3_valid(ret_valid[3]),
        .ret3_ready(ret_ready[3]),
        .ret3_slice(ret_slice[3]),
        .ret3_beat(ret_beat[3]),
        .wb_valid(wb_valid),
        .wb_ready(wb_ready),
        .wb_data(wb_data),
        .wb_index(wb_index),
        .dense_in_valid(dense_in_valid),
        .dense_in_data(dense_in_data),
        .dense_out_valid(dense_out_valid),
        .dense_out_data(dense_out_data),
        .apb_addr(apb_addr),
        .apb_sel(apb_sel),
        .apb_enable(apb_enable),
        .apb_write(apb_write),
        .apb_wdata(apb_wdata),
        .apb_rdata(apb_rdata),
        .apb_ready(apb_ready),
        .apb_slverr(apb_slverr),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Run state
    string test_name;
    int seed;
    int errors;
    longint cycle;
    longint pcycle;
    bit judging;
    bit apb_judging;

    // Reference partial sums, per slice tag
    logic [31:0] acc [4][4096];

    // Traffic sources, one per return port
    int source_left [4];
    int source_rate [4];
    int source_route [4];
    int source_slice [4];
    int source_sent [4];
    int value_style;
    int special_percent;
    int illegal_percent;
    int empty_percent;
    bit full_beats;
    bit hot_rows;
    logic [3:0] illegal_slices;
    logic [391:0] directed [4][$];

    // Counts since the last core reset
    int accepted [4];
    int accepted_slice [4];
    int products_total;
    int words_total;
    int drops [4];
    bit error_flags [4];
    longint first_accept [4];
    longint reset_rise_cycle;
    longint ports_open_cycle;

    // Counter history for snapshot checks
    int history_beats [4][1024];
    int history_drops [4][1024];
    int history_words [1024];

    // Throughput window
    longint window_start;
    longint window_end;
    longint window_products;

    // Drain tracking
    int drain_state;
    int drain_words;
    int drain_nonzero;
    int next_word [4];
    int wb_ready_percent;
    int wb_hold_from;
    int wb_hold_left;
    int beats_during_drain;
    int drain_gap [4];
    int drain_gap_max;
    int drain_start_max;

    // Dense-vector bus
    int dense_percent;
    logic [1:0] dense_valid_history [2];
    logic [511:0] dense_data_history [2];
    int dense_checked;
    logic [255:0] dense_last_valid [2];
    logic [1:0] dense_seen;
    int dense_warmup;

    // Report a failed check
    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("BENCH FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    function automatic void clear_model();
        for (int s = 0; s < 4; s++) begin
            for (int r = 0; r < 4096; r++) begin
                acc[s][r] = 32'd0;
            end
        end
    endfunction

    function automatic void clear_counts();
        for (int i = 0; i < 4; i++) begin
            accepted[i] = 0;
            accepted_slice[i] = 0;
            drops[i] = 0;
            error_flags[i] = 0;
            first_accept[i] = -1;
            next_word[i] = 0;
        end
        products_total = 0;
        words_total = 0;
        drain_state = DRAIN_NONE;
        drain_words = 0;
    endfunction

    // Apply an accepted beat to the reference model
    function automatic void model_beat(input int s, input logic [391:0] beat);
        int rows;
        logic [11:0] row_a;
        logic [11:0] row_b;
        logic [31:0] sum_a;
        logic [31:0] sum_b;

        if (!beat_legal(beat)) begin
            drops[s]++;
            error_flags[s] = 1;
            return;
        end
        if (beat_products(beat) == 0) begin
            return;
        end
        beat_sums(beat, rows, row_a, sum_a, row_b, sum_b);
        acc[s][row_a] = fp_add(acc[s][row_a], sum_a);
        if (rows == 2) begin
            acc[s][row_b] = fp_add(acc[s][row_b], sum_b);
        end
    endfunction

    // Pick a row, half of them from 16 hot rows that share words and banks
    function automatic logic [11:0] pick_row(input bit special);
        logic [11:0] row;
        if (special) begin
            row = 12'hF00 | 12'($urandom_range(255));
        end else if (hot_rows && $urandom_range(1) == 0) begin
            row = 12'h040 + 12'($urandom_range(15));
        end else begin
            row = 12'($urandom_range(3839));
        end
        return row;
    endfunction

    // Next beat of a source
    function automatic logic [391:0] next_beat(input int n, output logic [1:0] tag);
        logic [3:0] mask;
        int split;
        int count;
        logic [11:0] row_a;
        logic [11:0] row_b;
        bit special;
        int style;
        logic [391:0] beat;

        case (source_route[n])
            ROUTE_FIXED: begin
                tag = 2'(source_slice[n]);
            end
            ROUTE_ROTATE: begin
                tag = 2'(n + source_sent[n]);
            end
            default: begin
                tag = 2'($urandom_range(3));
            end
        endcase
        source_sent[n]++;
        if (directed[n].size() > 0) begin
            return directed[n].pop_front();
        end

        if (full_beats) begin
            mask = 4'hF;
        end else if (int'($urandom_range(99)) < empty_percent) begin
            mask = 4'h0;
        end else begin
            mask = 4'($urandom_range(15));
        end
        count = mask_count(mask);
        split = count;
        if (count >= 2 && $urandom_range(1) == 1) begin
            split = 1 + $urandom_range(count - 2);
        end

        special = value_style == VALUES_FLOAT && int'($urandom_range(99)) < special_percent;
        style = (value_style == VALUES_INTEGER) ? 0 : (special ? 2 : 1);
        row_a = pick_row(special);
        row_b = pick_row(special);
        while (row_b[2] == row_a[2]) begin
            row_b = pick_row(special);
        end
        beat = make_beat(random_line(style), mask, split, row_a, row_b, style);

        if (illegal_slices[tag] && int'($urandom_range(99)) < illegal_percent) begin
            beat = break_beat(make_beat(random_line(style), 4'hF, $urandom_range(1) ? 4 : 2, row_a, row_b, style));
        end
        return beat;
    endfunction

    // Queue beats whose row sums cancel to a sweep of leading zeros, and beats that overflow
    function automatic void queue_cancel_beats(input int n);
        logic [15:0] elements [4];
        logic [15:0] values [4];
        values = '{16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80};
        for (int k = 1; k <= 22; k++) begin
            int j;
            j = 1 + $urandom_range(21);
            elements[0] = 16'h3F80;
            elements[1] = {1'b0, 8'(127 - k), 7'($urandom)};
            elements[2] = 16'hBF80;
            elements[3] = {1'($urandom), 8'(127 - j), 7'($urandom)};
            directed[n].push_back(one_row_beat(elements, values, 4'hF, 12'h800 + 12'(k)));
        end

        // Pair sums of tiny normal numbers that fall below the smallest normal
        for (int exponent = 1; exponent <= 6; exponent++) begin
            elements = '{{1'b0, 8'(exponent), 7'($urandom)}, {1'b1, 8'(exponent), 7'($urandom)},
                         {1'($urandom), 8'(exponent), 7'($urandom)}, {1'($urandom), 8'(exponent), 7'($urandom)}};
            directed[n].push_back(one_row_beat(elements, values, 4'hF, 12'h900 + 12'(exponent)));
        end
        for (int sign = 0; sign < 2; sign++) begin
            elements = '{16'h7F7F, {1'(sign), 15'h7F00}, 16'h7F7F, {1'(sign), 15'h7F7F}};
            directed[n].push_back(one_row_beat(elements, values, 4'hF, 12'hF80 + 12'(sign)));
            elements = '{16'h3F80, 16'h3F80, {1'(sign), 15'h7F7F}, {1'(sign), 15'h7F7F}};
            directed[n].push_back(one_row_beat(elements, values, 4'hF, 12'hF90 + 12'(sign)));
        end
    endfunction

    // Queue row sums whose operands cancel down to a leading one 1 to 23 places below the larger one
    function automatic void queue_near_beats(input int n);
        logic [15:0] elements [4];
        logic [15:0] values [4];
        logic [15:0] major;
        logic [15:0] minor;
        logic [11:0] row;
        values = '{16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80};
        for (int d = 1; d <= 23; d++) begin
            major = {1'($urandom), 8'(110 + $urandom_range(30)), 7'($urandom)};
            minor = {major[15], major[14:7] - 8'(d), 7'($urandom)};
            row = 12'hA00 + 12'(8 * d);

            // Add x + y and -x, then x and -(x + y)
            elements = '{major, minor, major ^ 16'h8000, 16'h0000};
            directed[n].push_back(one_row_beat(elements, values, 4'hF, row));
            elements = '{major, 16'h0000, major ^ 16'h8000, minor ^ 16'h8000};
            directed[n].push_back(one_row_beat(elements, values, 4'hF, row + 12'h100));

            // Add a power of two and minus a value just below it, exponents one apart
            elements = '{{major[15:7], 7'd0}, 16'h0000, {~major[15], major[14:7], 7'd0}, minor};
            directed[n].push_back(one_row_beat(elements, values, 4'hF, row + 12'h200));

            // Split at slot 3 so that row A adds x + y or x - y and -x
            elements = '{major, minor ^ {1'(d), 15'd0}, major ^ 16'h8000, random_bf16(1)};
            directed[n].push_back(split_row_beat(elements, values, 3, row + 12'h300, row + 12'h304));
        end
    endfunction

    // Clocks
    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 1.25;
        end
        clk_drive_ns = clk_period_ns * DRIVE_FRACTION;
        forever begin
            #(clk_period_ns / 2.0);
            clk = ~clk;
        end
    end

    // Sweep the pclk phase to clk back and forth by 1.4 ns, 20 ps a half period, because a
    // steady 10 ns is exactly eight clk periods and would hold one phase for the whole run
    initial begin
        real phase;
        real step;
        pclk = 1'b0;
        pclk_rise_time = 0.0;
        phase = 0.0;
        step = 0.02;
        #3.37;
        forever begin
            if (phase + step > 0.7 || phase + step < -0.7) begin
                step = -step;
            end
            phase = phase + step;
            #(PCLK_PERIOD_NS / 2.0 + step);
            if (!pclk) begin
                pclk_rise_time = $realtime;
            end
            pclk = ~pclk;
        end
    end

    // Drive the return ports and check that reset closes them
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            judging <= 1'b1;
        end

        for (int n = 0; n < 4; n++) begin
            logic [1:0] tag;
            logic [391:0] beat;
            bit taken;

            taken = ret_valid[n] && ret_ready[n];
            if (judging && !rst_n && ret_ready[n]) begin
                fail($sformatf("ret%0d_ready is 1 while rst_n is low", n));
            end
            if (judging && rst_n && ret_ready[n] && drain_state == DRAIN_RUNNING && drain_words > 0 && drain_words < 4096) begin
                fail($sformatf("ret%0d_ready is 1 with %0d words of a drain still to come", n, 4096 - drain_words));
            end
            if (taken && judging) begin
                if (cycle < reset_rise_cycle + CLEAR_MIN_CYCLES) begin
                    fail($sformatf("ret%0d accepted a beat %0d cycles after rst_n rose, before the clear can end",
                                   n, cycle - reset_rise_cycle));
                end
                if (drain_words > 0 && drain_words < 4096 && drain_state == DRAIN_RUNNING) begin
                    beats_during_drain++;
                    fail($sformatf("ret%0d accepted a beat during a drain", n));
                end
                model_beat(ret_slice[n], ret_beat[n]);
                accepted[n]++;
                accepted_slice[ret_slice[n]]++;
                products_total += beat_products(ret_beat[n]);
                if (first_accept[ret_slice[n]] < 0) begin
                    first_accept[ret_slice[n]] = cycle;
                end
                if (cycle >= window_start && cycle < window_end) begin
                    window_products += beat_products(ret_beat[n]);
                end
            end

            // Hold an offered beat until it is taken
            if (!ret_valid[n] || taken) begin
                if (source_left[n] > 0 && int'($urandom_range(99)) < source_rate[n]) begin
                    beat = next_beat(n, tag);
                    ret_beat_next[n] <= beat;
                    ret_slice_next[n] <= tag;
                    ret_valid_next[n] <= 1'b1;
                    source_left[n]--;
                end else begin
                    ret_valid_next[n] <= 1'b0;
                    ret_beat_next[n] <= {13{$urandom}};
                    ret_slice_next[n] <= 2'($urandom);
                end
            end
        end

        // Keep the counts for snapshot checks
        for (int i = 0; i < 4; i++) begin
            history_beats[i][cycle % 1024] = accepted[i];
            history_drops[i][cycle % 1024] = drops[i];
        end
        history_words[cycle % 1024] = words_total;
    end

    // Note the first cycle with ret0_ready after a core reset
    always @(posedge clk) begin
        if (!rst_n) begin
            ports_open_cycle <= -1;
        end else if (ports_open_cycle < 0 && ret_ready[0]) begin
            ports_open_cycle <= cycle;
        end
    end

    // Check every written-back word
    task automatic take_word(input logic [11:0] index, input logic [127:0] data);
        int s;
        int w;
        logic [127:0] expected;

        s = index[11:10];
        w = index[9:0];
        if (drain_state == DRAIN_NONE) begin
            fail($sformatf("word %03x written back outside a drain", index));
            return;
        end
        drain_state = DRAIN_RUNNING;
        if (w != next_word[s]) begin
            fail($sformatf("slice %0d wrote back word %0d, expected word %0d", s, w, next_word[s]));
        end

        // Check round-robin service of the drain buffers. A slice with a word waiting is served
        // within three other words. The limits leave room for a slice that waits for its own
        // pipeline before its first word, or whose next word is late from its banks.
        if (drain_words == 0) begin
            drain_gap = '{0, 0, 0, 0};
            drain_gap_max = 0;
            drain_start_max = 0;
        end
        for (int t = 0; t < 4; t++) begin
            if (t == s) begin
                drain_gap[t] = 0;
            end else if (next_word[t] == 0) begin
                drain_gap[t]++;
                drain_start_max = (drain_gap[t] > drain_start_max) ? drain_gap[t] : drain_start_max;
                if (drain_gap[t] == DRAIN_START_LIMIT + 1) begin
                    fail($sformatf("slice %0d sent no word while %0d words of other slices were written back", t,
                                   drain_gap[t]));
                end
            end else if (next_word[t] < 1024) begin
                drain_gap[t]++;
                drain_gap_max = (drain_gap[t] > drain_gap_max) ? drain_gap[t] : drain_gap_max;
                if (drain_gap[t] == DRAIN_GAP_LIMIT + 1) begin
                    fail($sformatf("slice %0d, with %0d of 1024 words sent, waited while %0d words of other slices were written back",
                                   t, next_word[t], drain_gap[t]));
                end
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            expected[32 * lane +: 32] = acc[s][4 * w + lane];
        end
        if (data !== expected) begin
            fail($sformatf("slice %0d word %0d: expected %032x, seen %032x", s, w, expected, data));
        end
        if (expected != 128'd0) begin
            drain_nonzero++;
        end
        for (int lane = 0; lane < 4; lane++) begin
            acc[s][4 * w + lane] = 32'd0;
        end
        next_word[s] = w + 1;
        drain_words++;
        words_total++;
    endtask

    logic wb_waiting;
    logic [127:0] wb_data_held;
    logic [11:0] wb_index_held;

    always @(posedge clk) begin
        if (judging && !rst_n && wb_valid) begin
            fail("wb_valid is 1 while rst_n is low");
        end

        // An offered word stays until it is taken
        if (judging && rst_n && wb_waiting && (!wb_valid || wb_data !== wb_data_held || wb_index !== wb_index_held)) begin
            fail($sformatf("writeback word %03x withdrawn or changed before it was taken", wb_index_held));
        end
        wb_waiting <= rst_n && wb_valid && !wb_ready;
        wb_data_held <= wb_data;
        wb_index_held <= wb_index;

        if (judging && rst_n && wb_valid && wb_ready) begin
            take_word(wb_index, wb_data);
        end
        // Hold wb_ready low near the end of a drain when asked to
        if (wb_hold_left > 0 && drain_words >= wb_hold_from && drain_state == DRAIN_RUNNING) begin
            wb_hold_left <= wb_hold_left - 1;
            wb_ready_next <= 1'b0;
        end else begin
            wb_ready_next <= int'($urandom_range(99)) < wb_ready_percent;
        end
    end

    // Drive the dense-vector bus and check its two-cycle delay
    always @(posedge clk) begin
        logic [1:0] valid;
        logic [511:0] data;

        if (dense_warmup < 3) begin
            dense_warmup <= dense_warmup + 1;
        end else begin
            for (int c = 0; c < 2; c++) begin
                if (dense_out_valid[c] !== dense_valid_history[1][c]) begin
                    fail($sformatf("dense_out_valid[%0d] is %0b, sent %0b two cycles earlier", c,
                                   dense_out_valid[c], dense_valid_history[1][c]));
                end else if (dense_out_valid[c] && dense_out_data[256 * c +: 256] !== dense_data_history[1][256 * c +: 256]) begin
                    fail($sformatf("dense_out_data column %0d differs from the vector sent two cycles earlier", c));
                end else if (!dense_out_valid[c] && dense_seen[c] && dense_out_data[256 * c +: 256] !== dense_last_valid[c]) begin
                    fail($sformatf("dense_out_data column %0d did not hold the last valid vector", c));
                end else if (dense_out_valid[c]) begin
                    dense_checked++;
                end
            end
        end
        for (int c = 0; c < 2; c++) begin
            if (dense_valid_history[1][c]) begin
                dense_last_valid[c] <= dense_data_history[1][256 * c +: 256];
                dense_seen[c] <= 1'b1;
            end
        end
        dense_valid_history[1] <= dense_valid_history[0];
        dense_data_history[1] <= dense_data_history[0];
        dense_valid_history[0] <= dense_in_valid;
        dense_data_history[0] <= dense_in_data;

        for (int c = 0; c < 2; c++) begin
            valid[c] = int'($urandom_range(99)) < dense_percent;
        end
        for (int i = 0; i < 16; i++) begin
            data[32 * i +: 32] = $urandom;
        end
        dense_in_valid_next <= valid;
        dense_in_data_next <= data;
    end

    // Apply the clk inputs a fixed delay after the edge, so that no flip-flop of the design
    // can take a new value at the edge where the bench decides it
    always @(posedge clk) begin
        #(clk_drive_ns);
        ret_valid = ret_valid_next;
        ret_slice = ret_slice_next;
        ret_beat = ret_beat_next;
        wb_ready = wb_ready_next;
        dense_in_valid = dense_in_valid_next;
        dense_in_data = dense_in_data_next;
    end

    // Check that APB reset closes the APB port
    always @(posedge pclk) begin
        pcycle <= pcycle + 1;
        if (!presetn) begin
            apb_judging <= 1'b1;
        end
        if (apb_judging && !presetn && apb_ready) begin
            fail("apb_ready is 1 while presetn is low");
        end

        // Sample the APB outputs at the edge for the access task
        apb_ready_seen <= apb_ready;
        apb_rdata_seen <= apb_rdata;
        apb_slverr_seen <= apb_slverr;
        presetn_seen <= presetn;
    end

    // Go to the next APB drive point, a fixed delay after a pclk edge, unless already there
    task automatic apb_drive_point();
        realtime since;
        since = $realtime - pclk_rise_time;
        if (since > PCLK_DRIVE_NS - 0.001 && since < PCLK_DRIVE_NS + 0.001) begin
            return;
        end
        if (since > 0.001) begin
            @(posedge pclk);
        end
        #(PCLK_DRIVE_NS);
    endtask

    // APB transfer from the next drive point, abandoned if presetn falls. It returns at the
    // drive point after the completing edge, so that a following access starts at once.
    task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
        int waited;

        apb_drive_point();
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = write;
        apb_addr = addr;
        apb_wdata = wdata;
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
        apb_enable = 1'b1;
        aborted = 0;
        waited = 0;
        rdata = 32'd0;
        slverr = 0;
        forever begin
            @(posedge pclk);
            #(PCLK_DRIVE_NS);
            if (!presetn_seen) begin
                aborted = 1;
                break;
            end
            if (apb_ready_seen) begin
                rdata = apb_rdata_seen;
                slverr = apb_slverr_seen;
                break;
            end
            waited++;
            if (waited > 64) begin
                fail($sformatf("APB access to %03x never completed", addr));
                aborted = 1;
                break;
            end
        end
        apb_sel = 1'b0;
        apb_enable = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit slverr);
        bit aborted;
        apb_access(1'b0, addr, 32'd0, rdata, slverr, aborted);
    endtask

    task automatic apb_write_reg(input logic [11:0] addr, input logic [31:0] wdata, output bit slverr);
        logic [31:0] rdata;
        bit aborted;
        apb_access(1'b1, addr, wdata, rdata, slverr, aborted);
    endtask

    // Read a register and check its value and response
    task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input bit expected_slverr);
        logic [31:0] rdata;
        bit slverr;
        apb_read(addr, rdata, slverr);
        if (slverr != expected_slverr || rdata !== expected) begin
            fail($sformatf("read of %03x gave %08x slverr %0b, expected %08x slverr %0b", addr, rdata, slverr,
                           expected, expected_slverr));
        end
    endtask

    task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input bit expected_slverr);
        bit slverr;
        apb_write_reg(addr, wdata, slverr);
        if (slverr != expected_slverr) begin
            fail($sformatf("write of %08x to %03x gave slverr %0b, expected %0b", wdata, addr, slverr,
                           expected_slverr));
        end
    endtask

    // Read a counter and hold it to the counts of the last snapshot age
    task automatic check_counter(input logic [11:0] addr, input string name, inout int last);
        logic [31:0] rdata;
        bit slverr;
        longint start;
        int low;
        int high;
        int value;

        apb_read(addr, rdata, slverr);
        value = int'(rdata);
        low = 32'h7FFF_FFFF;
        high = 0;
        start = cycle - longint'(SNAPSHOT_AGE_PCLK * PCLK_PERIOD_NS / clk_period_ns);

        // A drop is counted in the slice, after up to five beats queued ahead of it in the spine
        if (addr >= ADDR_DROP_COUNT && addr < ADDR_BEAT_COUNT) begin
            start = start - DROP_LAG_CYCLES;
        end
        for (longint c = start; c < cycle; c++) begin
            int count;
            if (c < 0) begin
                count = 0;
            end else if (addr == ADDR_WORD_COUNT) begin
                count = history_words[c % 1024];
            end else if (addr >= ADDR_BEAT_COUNT) begin
                count = history_beats[(addr - ADDR_BEAT_COUNT) / 4][c % 1024];
            end else begin
                count = history_drops[(addr - ADDR_DROP_COUNT) / 4][c % 1024];
            end
            low = (count < low) ? count : low;
            high = (count > high) ? count : high;
        end
        if (slverr || value < low || value > high || value < last) begin
            fail($sformatf("%s read %08x (slverr %0b), counts over the snapshot age %08x to %08x, last read %08x",
                           name, rdata, slverr, low, high, last));
        end
        last = value;
    endtask

    // Drive a reset pin a fixed delay after an edge of its clock
    task automatic core_reset(input bit value);
        @(posedge clk);
        #(clk_drive_ns);
        rst_n = value;
        if (!value) begin
            clear_model();
            clear_counts();
        end else begin
            reset_rise_cycle = cycle + 1;
        end
    endtask

    task automatic apb_reset(input bit value);
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
        presetn = value;
    endtask

    // Hold both resets for at least their minimum length, each at its own drive point
    task automatic reset_both();
        fork
            core_reset(1'b0);
            apb_reset(1'b0);
        join
        #(RESET_NS);
        fork
            core_reset(1'b1);
            apb_reset(1'b1);
        join
    endtask

    // Wait for CORE_READY with no drain busy
    task automatic wait_core_ready();
        logic [31:0] status;
        bit slverr;
        int polls;

        @(posedge pclk);
        polls = 0;
        forever begin
            apb_read(ADDR_STATUS, status, slverr);
            if (slverr) begin
                fail("STATUS read gave slverr");
            end
            if (status[1] && !status[0]) begin
                break;
            end
            polls++;
            if (polls > 400) begin
                fail($sformatf("CORE_READY not set with DRAIN_BUSY clear, STATUS %08x", status));
                break;
            end
        end
        $display("cycle %0d: core ready, %0d cycles after rst_n rose", cycle, cycle - reset_rise_cycle);
    endtask

    // Wait until every source has sent its beats
    task automatic wait_sources_done(input int limit_cycles);
        longint start;
        start = cycle;
        while ((source_left[0] | source_left[1] | source_left[2] | source_left[3]) != 0 || ret_valid != 4'b0) begin
            @(posedge clk);
            if (cycle - start > limit_cycles) begin
                fail($sformatf("sources still busy after %0d cycles, accepted %0d %0d %0d %0d", limit_cycles,
                               accepted[0], accepted[1], accepted[2], accepted[3]));
                break;
            end
        end
    endtask

    // Poll STATUS until DRAIN_BUSY clears
    task automatic wait_not_busy(input string label);
        logic [31:0] status;
        bit slverr;
        int polls;

        polls = 0;
        status = 32'h1;
        while (status[0]) begin
            apb_read(ADDR_STATUS, status, slverr);
            polls++;
            if (polls > 2000) begin
                fail($sformatf("%s: DRAIN_BUSY still set, %0d words written back", label, drain_words));
                break;
            end
        end
    endtask

    // Drain through CONTROL.DRAIN and check every written-back word
    task automatic drain_and_check(input string label, input bit clear_first = 0);
        logic [31:0] status;
        bit slverr;
        int polls;

        @(posedge pclk);
        drain_nonzero = 0;
        drain_words = 0;
        for (int s = 0; s < 4; s++) begin
            next_word[s] = 0;
        end

        // Write CLEAR_ERRORS and DRAIN back to back when asked to
        if (clear_first) begin
            apb_write_reg(ADDR_CONTROL, 32'h2, slverr);
            if (slverr) begin
                fail($sformatf("%s: CONTROL.CLEAR_ERRORS refused", label));
            end
            for (int s = 0; s < 4; s++) begin
                drops[s] = 0;
                error_flags[s] = 0;
            end
        end
        drain_state = DRAIN_POSSIBLE;
        apb_write_reg(ADDR_CONTROL, 32'h1, slverr);
        if (slverr) begin
            drain_state = DRAIN_NONE;
            fail($sformatf("%s: CONTROL.DRAIN refused", label));
            return;
        end
        drain_state = DRAIN_RUNNING;

        // Read STATUS in the next access, which must already show busy
        apb_read(ADDR_STATUS, status, slverr);
        if (!status[0]) begin
            fail($sformatf("%s: STATUS read right after the drain write reads %08x, not busy", label, status));
        end

        wait_not_busy(label);
        if (drain_words != 4096) begin
            fail($sformatf("%s: DRAIN_BUSY cleared after %0d of 4096 words", label, drain_words));
        end
        for (int s = 0; s < 4; s++) begin
            if (next_word[s] != 1024) begin
                fail($sformatf("%s: slice %0d wrote back %0d words", label, s, next_word[s]));
            end
        end
        drain_state = DRAIN_NONE;
        $display("cycle %0d: %s drained, %0d words, %0d nonzero, at most %0d other words before a first word and %0d between two",
                 cycle, label, drain_words, drain_nonzero, drain_start_max, drain_gap_max);
    endtask

    function automatic void sources(input int count, input int rate, input int route);
        for (int n = 0; n < 4; n++) begin
            source_left[n] = count;
            source_rate[n] = rate;
            source_route[n] = route;
            source_slice[n] = n;
            source_sent[n] = 0;
        end
    endfunction

    function automatic void stop_sources();
        for (int n = 0; n < 4; n++) begin
            source_left[n] = 0;
        end
    endfunction

    // Check the reference functions against the model's vectors
    task automatic check_fp_vectors();
        int checked;
        int mismatches;
        mismatches = fp_vector_check("tests/cases/fp32_vectors.txt", checked);
        if (mismatches < 0) begin
            fail("tests/cases/fp32_vectors.txt cannot be read");
        end else if (mismatches > 0 || checked == 0) begin
            fail($sformatf("%0d of %0d FP32 vectors differ from the bench functions", mismatches, checked));
        end else begin
            $display("FP32 vectors: %0d agree with the bench functions", checked);
        end
    endtask

    // Sustained workload
    task automatic run_workload();
        longint ready_cycle;
        real rate;

        full_beats = 1;
        hot_rows = 0;
        wb_ready_percent = 100;
        reset_both();
        wait_core_ready();

        $display("cycle %0d: workload traffic, port n sends its k-th beat to slice (n+k) mod 4", cycle);
        sources(1300, 100, ROUTE_ROTATE);
        wait (first_accept[0] >= 0 && first_accept[1] >= 0 && first_accept[2] >= 0 && first_accept[3] >= 0);
        ready_cycle = cycle;
        window_start = ready_cycle + 16 + (ready_cycle % 2);
        window_end = window_start + 2000;
        wait (cycle > window_end);
        if (source_left[0] == 0 || source_left[1] == 0 || source_left[2] == 0 || source_left[3] == 0) begin
            fail("a source ran dry inside the measuring window");
        end
        rate = real'(window_products) / real'(window_end - window_start);
        $display("FIGURE products_per_cycle %0.2f", rate);
        $display("workload: %0d products in %0d cycles", window_products, window_end - window_start);
        if (rate < 7.995) begin
            fail($sformatf("%0.3f products per cycle, below 8.00", rate));
        end

        wait_sources_done(4000);
        repeat (40) @(posedge clk);
        drain_and_check("workload");
    endtask

    // One return port per slice, arbitrary values checked bit for bit
    task automatic run_exact();
        check_fp_vectors();
        value_style = VALUES_FLOAT;
        special_percent = 4;
        empty_percent = 5;
        full_beats = 0;
        hot_rows = 1;
        wb_ready_percent = 100;
        reset_both();
        wait_core_ready();

        for (int round = 0; round < 2; round++) begin
            $display("cycle %0d: exact round %0d, port n feeds slice (n+1) mod 4", cycle, round);
            sources(600, 60 + 40 * round, ROUTE_FIXED);
            for (int n = 0; n < 4; n++) begin
                source_slice[n] = (n + 1) % 4;
                if (round == 0) begin
                    queue_cancel_beats(n);
                end
            end

            // Each port alone feeds its slice, north ones included, at one beat per two cycles
            if (round == 1) begin
                int counts [4];
                repeat (60) @(posedge clk);
                counts = accepted;
                repeat (1000) @(posedge clk);
                for (int n = 0; n < 4; n++) begin
                    if (accepted[n] - counts[n] < 499) begin
                        fail($sformatf("port %0d fed slice %0d %0d beats in 1000 cycles, expected 500", n, (n + 1) % 4,
                                       accepted[n] - counts[n]));
                    end
                end
                $display("cycle %0d: beats in 1000 cycles per port: %0d %0d %0d %0d", cycle, accepted[0] - counts[0],
                         accepted[1] - counts[1], accepted[2] - counts[2], accepted[3] - counts[3]);
            end
            wait_sources_done(6000);
            drain_and_check($sformatf("exact round %0d", round));
        end

        // Send near cancellations on rows that no later beat touches before the drain
        $display("cycle %0d: exact near cancellations, port n feeds slice (n+1) mod 4", cycle);
        for (int n = 0; n < 4; n++) begin
            queue_near_beats(n);
        end
        sources(directed[0].size(), 100, ROUTE_FIXED);
        for (int n = 0; n < 4; n++) begin
            source_slice[n] = (n + 1) % 4;
        end
        wait_sources_done(2000);
        drain_and_check("exact near cancellations");
    endtask

    // Every port to every slice with random backpressure
    task automatic run_mixed();
        value_style = VALUES_INTEGER;
        empty_percent = 5;
        full_beats = 0;
        hot_rows = 1;
        wb_ready_percent = 60;
        reset_both();
        wait_core_ready();

        $display("cycle %0d: mixed traffic to every slice", cycle);
        sources(700, 70, ROUTE_RANDOM);
        wait_sources_done(6000);
        drain_and_check("mixed");
    endtask

    // Drains with one slice loaded and under random wb_ready
    task automatic run_drain();
        longint start;
        int earlier;

        value_style = VALUES_INTEGER;
        full_beats = 1;
        hot_rows = 1;
        wb_ready_percent = 100;
        reset_both();
        wait_core_ready();

        // Feed the north-east slice from one port alone and measure its rate
        $display("cycle %0d: port 0 alone feeds slice 3", cycle);
        stop_sources();
        source_left[0] = 1000;
        source_rate[0] = 100;
        source_route[0] = ROUTE_FIXED;
        source_slice[0] = 3;
        wait (accepted[0] > 20);
        start = cycle;
        earlier = accepted[0];
        repeat (400) @(posedge clk);
        if (accepted[0] - earlier < 199) begin
            fail($sformatf("one port fed one slice %0d beats in 400 cycles, expected 200", accepted[0] - earlier));
        end
        $display("cycle %0d: slice 3 took %0d beats in 400 cycles", cycle, accepted[0] - earlier);

        // Drain while the port still offers beats
        wb_ready_percent = 50;
        drain_and_check("one slice under backpressure");
        wait_sources_done(4000);
        repeat (30) @(posedge clk);
        wb_ready_percent = 100;
        wb_hold_from = 4090;
        wb_hold_left = 300;
        sources(100000, 100, ROUTE_FIXED);
        for (int n = 0; n < 4; n++) begin
            source_slice[n] = 3;
        end
        repeat (100) @(posedge clk);
        $display("cycle %0d: drain with wb_ready held low for 300 cycles before the last words", cycle);
        drain_and_check("one slice, held writeback");
        if (wb_hold_left != 0) begin
            fail("writeback hold did not happen");
        end
        stop_sources();
        wait_sources_done(2000);
        repeat (30) @(posedge clk);
        drain_and_check("one slice");
        drain_and_check("empty");
    endtask

    // Dropped beats, ERROR and DROP_COUNT
    task automatic run_heads();
        logic [31:0] status;
        bit slverr;
        logic [31:0] expected_errors;

        value_style = VALUES_INTEGER;
        empty_percent = 10;
        full_beats = 0;
        hot_rows = 1;
        wb_ready_percent = 100;
        reset_both();
        wait_core_ready();

        for (int round = 0; round < 2; round++) begin
            illegal_slices = (round == 0) ? 4'b0101 : 4'b1000;
            illegal_percent = 40;
            $display("cycle %0d: illegal beats to slices %04b", cycle, illegal_slices);
            sources(150, 80, ROUTE_RANDOM);
            wait_sources_done(3000);
            repeat (40) @(posedge clk);
            @(posedge pclk);
            repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
            expected_errors = 0;
            for (int s = 0; s < 4; s++) begin
                expected_errors[4 + s] = error_flags[s];
            end
            expect_read(ADDR_STATUS, expected_errors | 32'h2, 0);
            for (int s = 0; s < 4; s++) begin
                expect_read(ADDR_DROP_COUNT + 12'(4 * s), drops[s], 0);
            end
            $display("cycle %0d: drops %0d %0d %0d %0d", cycle, drops[0], drops[1], drops[2], drops[3]);
            if (round == 0 && (drops[0] == 0 || drops[2] == 0) || round == 1 && drops[3] == 0) begin
                fail("a slice meant to drop beats dropped none");
            end

            // Clear the flags and counters, with a drain written right behind
            expect_write(ADDR_CONTROL, 32'h2, 0);
            for (int s = 0; s < 4; s++) begin
                drops[s] = 0;
                error_flags[s] = 0;
            end
            drain_and_check($sformatf("heads round %0d, right after the clear", round));
            repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
            expect_read(ADDR_STATUS, 32'h2, 0);
            for (int s = 0; s < 4; s++) begin
                expect_read(ADDR_DROP_COUNT + 12'(4 * s), 32'd0, 0);
            end
        end
        illegal_slices = 4'b0000;

        // Sweep one illegal beat across a CLEAR_ERRORS write, one clk cycle further each time.
        // Whichever side of the clear the drop falls on, ERROR and DROP_COUNT must agree.
        $display("cycle %0d: one illegal beat in each cycle around CLEAR_ERRORS", cycle);
        begin
            logic [31:0] drop_count;
            int cleared;
            int counted;

            cleared = 0;
            counted = 0;
            stop_sources();
            for (int offset = 0; offset < 64; offset++) begin
                int s;
                s = offset % 4;
                fork
                    expect_write(ADDR_CONTROL, 32'h2, 0);
                    begin
                        repeat (offset) @(posedge clk);
                        directed[s].push_back(break_beat(make_beat(random_line(0), 4'hF, 4, pick_row(0), 12'd0, 0)));
                        source_route[s] = ROUTE_FIXED;
                        source_slice[s] = 3 - s;
                        source_rate[s] = 100;
                        source_left[s] = 1;
                    end
                join
                wait_sources_done(200);
                repeat (40) @(posedge clk);
                repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
                apb_read(ADDR_DROP_COUNT + 12'(4 * (3 - s)), drop_count, slverr);
                apb_read(ADDR_STATUS, status, slverr);
                if (drop_count > 1 || status[4 + 3 - s] != (drop_count != 0)) begin
                    fail($sformatf("illegal beat %0d clk cycles after a CLEAR_ERRORS write started: DROP_COUNT[%0d] %0d, STATUS %08x",
                                   offset, 3 - s, drop_count, status));
                end
                if (drop_count == 0) begin
                    cleared++;
                end else begin
                    counted++;
                end

                // Clear again for the next offset
                expect_write(ADDR_CONTROL, 32'h2, 0);
                repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
            end
            for (int i = 0; i < 4; i++) begin
                drops[i] = 0;
                error_flags[i] = 0;
            end
            $display("cycle %0d: %0d drops cleared and %0d counted across the clear", cycle, cleared, counted);
            if (cleared == 0 || counted == 0) begin
                fail("the sweep of illegal beats never crossed the clear");
            end
        end
    endtask

    // Register map, responses and counters
    task automatic run_apb();
        logic [31:0] rdata;
        bit slverr;
        int last;
        int last_drops;
        longint started;
        logic [11:0] unmapped [8];

        value_style = VALUES_INTEGER;
        full_beats = 0;
        hot_rows = 1;
        wb_ready_percent = 100;
        reset_both();
        @(posedge pclk);

        // Status during the clear
        repeat (3) @(posedge pclk);
        expect_read(ADDR_STATUS, 32'h1, 0);
        expect_write(ADDR_CONTROL, 32'h1, 1);
        expect_write(ADDR_CONTROL, 32'h2, 1);
        expect_write(ADDR_CONTROL, 32'h3, 1);
        wait_core_ready();

        // Reset values
        $display("cycle %0d: reset values", cycle);
        expect_read(ADDR_ID, ID_VALUE, 0);
        expect_read(ADDR_CONTROL, 32'd0, 0);
        expect_read(ADDR_STATUS, 32'h2, 0);
        for (int i = 0; i < 4; i++) begin
            expect_read(ADDR_DROP_COUNT + 12'(4 * i), 32'd0, 0);
            expect_read(ADDR_BEAT_COUNT + 12'(4 * i), 32'd0, 0);
        end
        expect_read(ADDR_WORD_COUNT, 32'd0, 0);

        // Byte offsets are ignored
        expect_read(ADDR_ID | 12'h3, ID_VALUE, 0);
        expect_read(ADDR_STATUS | 12'h1, 32'h2, 0);

        // Unmapped addresses and read-only registers
        $display("cycle %0d: error responses", cycle);
        unmapped = '{12'h00C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
        for (int i = 0; i < 8; i++) begin
            expect_read(unmapped[i], 32'd0, 1);
            expect_write(unmapped[i], 32'hFFFF_FFFF, 1);
        end
        expect_write(ADDR_ID, 32'h0, 1);
        expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
        expect_write(ADDR_DROP_COUNT + 12'h4, 32'h1234, 1);
        expect_write(ADDR_BEAT_COUNT, 32'h1234, 1);
        expect_write(ADDR_WORD_COUNT, 32'h1234, 1);
        expect_write(ADDR_CONTROL, 32'h0, 0);
        repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
        expect_read(ADDR_ID, ID_VALUE, 0);
        expect_read(ADDR_STATUS, 32'h2, 0);
        expect_read(ADDR_DROP_COUNT + 12'h4, 32'd0, 0);
        expect_read(ADDR_BEAT_COUNT, 32'd0, 0);
        expect_read(ADDR_WORD_COUNT, 32'd0, 0);
        expect_read(ADDR_CONTROL, 32'd0, 0);

        // BEAT_COUNT across the carry out of bit 7 and bit 8, read while it counts
        $display("cycle %0d: BEAT_COUNT[0] while it counts", cycle);
        stop_sources();
        source_left[0] = 600;
        source_rate[0] = 100;
        source_route[0] = ROUTE_RANDOM;
        last = 0;
        while (source_left[0] != 0 || ret_valid[0]) begin
            check_counter(ADDR_BEAT_COUNT, "BEAT_COUNT[0]", last);
        end
        repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
        expect_read(ADDR_BEAT_COUNT, accepted[0], 0);

        // DROP_COUNT across a carry
        $display("cycle %0d: DROP_COUNT[1] while it counts", cycle);
        illegal_slices = 4'b0010;
        illegal_percent = 100;
        source_left[1] = 300;
        source_rate[1] = 100;
        source_route[1] = ROUTE_FIXED;
        source_slice[1] = 1;
        last_drops = 0;
        while (source_left[1] != 0 || ret_valid[1]) begin
            check_counter(ADDR_DROP_COUNT + 12'h4, "DROP_COUNT[1]", last_drops);
        end
        illegal_slices = 4'b0000;
        repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
        expect_read(ADDR_DROP_COUNT + 12'h4, drops[1], 0);
        expect_read(ADDR_STATUS, 32'h22, 0);
        for (int i = 0; i < 4; i++) begin
            expect_read(ADDR_BEAT_COUNT + 12'(4 * i), accepted[i], 0);
        end

        // CLEAR_ERRORS together with a refused DRAIN during a drain
        $display("cycle %0d: WORD_COUNT during a drain, commands while busy", cycle);
        @(posedge pclk);
        drain_words = 0;
        for (int s = 0; s < 4; s++) begin
            next_word[s] = 0;
        end
        drain_state = DRAIN_POSSIBLE;
        expect_write(ADDR_CONTROL, 32'h1, 0);
        drain_state = DRAIN_RUNNING;
        expect_read(ADDR_STATUS, 32'h23, 0);
        expect_write(ADDR_CONTROL, 32'h1, 1);
        expect_write(ADDR_CONTROL, 32'h3, 1);
        expect_write(ADDR_CONTROL, 32'h2, 0);
        drops[1] = 0;
        error_flags[1] = 0;
        last = 0;
        started = cycle;
        while (drain_words < 4096 && cycle < started + 20000) begin
            check_counter(ADDR_WORD_COUNT, "WORD_COUNT", last);
        end
        if (drain_words < 4096) begin
            fail($sformatf("drain ended after %0d words", drain_words));
        end
        repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
        expect_read(ADDR_STATUS, 32'h2, 0);
        drain_state = DRAIN_NONE;
        expect_read(ADDR_WORD_COUNT, 32'd4096, 0);
        expect_read(ADDR_DROP_COUNT + 12'h4, 32'd0, 0);

        // The refused commands left no second drain behind
        repeat (200) @(posedge clk);
        if (drain_state != DRAIN_NONE || drain_words != 4096) begin
            fail("words written back after the refused commands");
        end

        // CLEAR_ERRORS then DRAIN back to back, STATUS read in every access of the drain
        $display("cycle %0d: CLEAR_ERRORS and DRAIN back to back", cycle);
        illegal_slices = 4'b0100;
        illegal_percent = 50;
        sources(0, 100, ROUTE_FIXED);
        source_left[2] = 40;
        source_slice[2] = 2;
        wait_sources_done(1000);
        illegal_slices = 4'b0000;
        repeat (40) @(posedge clk);
        repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
        expect_read(ADDR_STATUS, 32'h2 | (32'(error_flags[2]) << 6), 0);
        drain_and_check("back to back with CLEAR_ERRORS", 1);
        repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
        expect_read(ADDR_STATUS, 32'h2, 0);
        expect_read(ADDR_DROP_COUNT + 12'h8, 32'd0, 0);
        expect_read(ADDR_WORD_COUNT, 32'd8192, 0);

        // CLEAR_ERRORS during a stream of illegal beats
        $display("cycle %0d: CLEAR_ERRORS during a stream of illegal beats", cycle);
        begin
            int at_write;
            int after_write;
            int count;
            logic [31:0] status;
            logic [31:0] drop_count;
            bit seen_drop;

            illegal_slices = 4'b0100;
            illegal_percent = 30;
            source_left[2] = 1000;
            source_rate[2] = 30;
            repeat (100) @(posedge clk);
            @(posedge pclk);
            expect_write(ADDR_CONTROL, 32'h2, 0);
            at_write = drops[2];
            repeat (10) @(posedge pclk);
            after_write = drops[2];
            repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
            seen_drop = 0;
            while (source_left[2] != 0 || ret_valid[2]) begin
                apb_read(ADDR_STATUS, status, slverr);
                if (seen_drop && !status[6]) begin
                    fail("ERROR[2] reads 0 after DROP_COUNT[2] counted a drop");
                end
                apb_read(ADDR_DROP_COUNT + 12'h8, drop_count, slverr);
                if (status[6] && drop_count == 0) begin
                    fail("ERROR[2] read 1 while the later DROP_COUNT[2] reads 0");
                end
                seen_drop = drop_count != 0;
            end
            illegal_slices = 4'b0000;
            repeat (40) @(posedge clk);
            repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
            apb_read(ADDR_DROP_COUNT + 12'h8, drop_count, slverr);
            apb_read(ADDR_STATUS, status, slverr);
            count = int'(drop_count);
            if (count < drops[2] - after_write || count > drops[2] - at_write || status[6] != (count != 0)) begin
                fail($sformatf("after a clear in a stream: DROP_COUNT[2] %0d, ERROR[2] %0b, drops %0d, %0d at the write, %0d ten cycles later",
                               count, status[6], drops[2], at_write, after_write));
            end
            $display("cycle %0d: DROP_COUNT[2] %0d after the clear, %0d drops in all", cycle, count, drops[2]);
        end
        drain_and_check("after the stream", 1);
        repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
        expect_read(ADDR_STATUS, 32'h2, 0);
    endtask

    // Dense-vector bus through a core reset
    task automatic run_dense();
        dense_percent = 70;
        value_style = VALUES_INTEGER;
        wb_ready_percent = 100;
        reset_both();
        wait_core_ready();

        $display("cycle %0d: dense traffic with return traffic", cycle);
        sources(200, 50, ROUTE_RANDOM);
        repeat (300) @(posedge clk);
        $display("cycle %0d: core reset under dense traffic", cycle);
        core_reset(1'b0);
        #(RESET_NS);
        core_reset(1'b1);
        repeat (100) @(posedge clk);
        dense_percent = 100;
        repeat (100) @(posedge clk);
        dense_percent = 30;
        wait_core_ready();
        sources(100, 50, ROUTE_RANDOM);
        wait_sources_done(3000);
        drain_and_check("dense");
        dense_percent = 0;
        repeat (4) @(posedge clk);
        $display("cycle %0d: %0d dense vectors checked", cycle, dense_checked);
        if (dense_checked < 1000) begin
            fail("too few dense vectors");
        end
    endtask

    // Read the snapshot registers back to back across one core reset alone. The counts are held
    // still before the reset, so each snapshot field can read only its count or 0, and once it
    // reads 0 it stays 0. Any other value is torn from two snapshots. The first read completes
    // before rst_n falls and must give the count.
    task automatic read_across_core_reset(input int reset_cycle, input int read_phase, input int first_register,
                                          output int zero_reads);
        int held [9];
        bit cleared [9];
        bit core_down;
        longint fall;

        // Take the counts as the snapshots must give them
        for (int n = 0; n < 4; n++) begin
            held[n] = accepted[n];
            held[4 + n] = drops[n];
        end
        held[8] = 0;
        for (int s = 0; s < 4; s++) begin
            held[8] |= int'(error_flags[s]) << (4 + s);
        end
        cleared = '{default: 0};
        core_down = 0;
        zero_reads = 0;
        fall = -1;

        @(posedge pclk);
        fork
            // Drop rst_n in the chosen clk cycle of the fifth pclk period
            begin
                repeat (4) @(posedge pclk);
                #(clk_period_ns * reset_cycle);
                core_reset(1'b0);
                fall = cycle;
            end

            // Read BEAT_COUNT, DROP_COUNT and STATUS in turn
            begin
                repeat (read_phase) @(posedge pclk);
                for (int k = 0; k < 6; k++) begin
                    logic [11:0] addr;
                    logic [31:0] rdata;
                    logic [31:0] field;
                    bit slverr;
                    int r;

                    r = (first_register + k) % 9;
                    addr = (r < 4) ? ADDR_BEAT_COUNT + 12'(4 * r) : (r < 8) ? ADDR_DROP_COUNT + 12'(4 * (r - 4)) : ADDR_STATUS;
                    apb_read(addr, rdata, slverr);
                    field = (r == 8) ? rdata & 32'hF0 : rdata;
                    if (slverr || (r == 8 && (rdata & 32'hFFFF_FF0C) != 0)) begin
                        fail($sformatf("read of %03x across a core reset gave %08x slverr %0b", addr, rdata, slverr));
                    end
                    if (k == 0 && field != 32'(held[r])) begin
                        fail($sformatf("read of %03x before a core reset gave %08x, expected %08x", addr, rdata, held[r]));
                    end else if (field == 0) begin
                        cleared[r] = 1;
                        zero_reads++;
                    end else if (field != 32'(held[r])) begin
                        fail($sformatf("read of %03x across a core reset gave %08x, only %08x or 0 can be read", addr, rdata,
                                       held[r]));
                    end else if (cleared[r] || core_down) begin
                        fail($sformatf("read of %03x across a core reset gave %08x after it had read 0", addr, rdata));
                    end
                    if (r == 8 && !rdata[1] && fall >= 0) begin
                        core_down = 1;
                        cleared = '{default: 1};
                    end
                end
            end
        join
        wait (cycle >= fall + longint'(RESET_NS / clk_period_ns));
    endtask

    // Resets alone and together, in mid-traffic and from a random start
    task automatic run_resets();
        logic [31:0] rdata;
        logic [31:0] status;
        bit slverr;
        bit aborted;
        longint fall;

        value_style = VALUES_INTEGER;
        full_beats = 0;
        hot_rows = 1;
        wb_ready_percent = 70;
        dense_percent = 20;

        // Start with both resets released and random traffic
        $display("cycle %0d: random start", cycle);
        rst_n = 1'b1;
        presetn = 1'b1;
        sources(100000, 50, ROUTE_RANDOM);
        repeat (37 + seed % 29) @(posedge clk);

        // Both resets at their minimum length, then an access and a beat in the first cycle
        $display("cycle %0d: both resets together", cycle);
        reset_both();
        @(posedge pclk);
        expect_read(ADDR_ID, ID_VALUE, 0);
        expect_read(ADDR_STATUS, 32'h1, 0);
        wait_core_ready();
        repeat (300) @(posedge clk);

        // Core reset alone in mid-traffic
        $display("cycle %0d: core reset alone in mid-traffic", cycle);
        core_reset(1'b0);
        fall = cycle;
        repeat (3) @(posedge pclk);
        expect_read(ADDR_STATUS, 32'h1, 0);
        expect_read(ADDR_BEAT_COUNT, 32'd0, 0);
        expect_write(ADDR_CONTROL, 32'h1, 1);
        expect_write(ADDR_CONTROL, 32'h2, 1);
        wait (cycle >= fall + longint'(RESET_NS / clk_period_ns));
        core_reset(1'b1);
        @(posedge pclk);
        expect_write(ADDR_CONTROL, 32'h1, 1);
        expect_read(ADDR_STATUS, 32'h1, 0);
        wait_core_ready();
        repeat (300) @(posedge clk);
        stop_sources();
        wait_sources_done(2000);
        repeat (40) @(posedge clk);
        repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
        for (int n = 0; n < 4; n++) begin
            expect_read(ADDR_BEAT_COUNT + 12'(4 * n), accepted[n], 0);
        end
        drain_and_check("after a core reset");

        // Core resets with counters and error flags set, each read as zero during the reset. The
        // reset falls 6.25 ns later after each release, over 75 ns, so that some reset finds no
        // snapshot on its way to pclk.
        $display("cycle %0d: counters and flags during core resets", cycle);
        illegal_slices = 4'b1111;
        illegal_percent = 20;
        sources(100000, 50, ROUTE_RANDOM);
        core_reset(1'b0);
        #(RESET_NS);
        for (int step = 0; step < 12; step++) begin
            realtime released;
            int n;

            n = step % 4;
            @(posedge pclk);
            core_reset(1'b1);
            released = $realtime;
            wait_core_ready();
            if ($realtime < released + 850.0 + 6.25 * step) begin
                #(released + 850.0 + 6.25 * step - $realtime);
            end
            if (accepted[n] == 0 || drops[n] == 0) begin
                fail($sformatf("no beat on port %0d or no drop in slice %0d before the reset", n, n));
            end

            core_reset(1'b0);
            fall = cycle;
            repeat (3) @(posedge pclk);
            expect_read(ADDR_STATUS, 32'h1, 0);
            expect_read(ADDR_BEAT_COUNT + 12'(4 * n), 32'd0, 0);
            expect_read(ADDR_DROP_COUNT + 12'(4 * n), 32'd0, 0);
            wait (cycle >= fall + longint'(RESET_NS / clk_period_ns));
        end
        illegal_slices = 4'b0000;
        core_reset(1'b1);
        wait_core_ready();

        // Snapshot reads across core resets alone, with rst_n falling in each of the eight clk
        // cycles of a pclk period and the reads in each of the three pclk cycles of an access
        $display("cycle %0d: snapshot reads across core resets", cycle);
        illegal_slices = 4'b1111;
        illegal_percent = 30;
        for (int step = 0; step < 48; step++) begin
            int zero_reads;

            sources(30 + 3 * step, 100, ROUTE_RANDOM);
            wait_sources_done(2000);
            repeat (40) @(posedge clk);
            repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
            read_across_core_reset(step % 8, (step / 8) % 3, step % 9, zero_reads);
            $display("cycle %0d: core reset %0d, rst_n in clk cycle %0d, reads from pclk phase %0d, %0d of 6 read 0",
                     cycle, step, step % 8, (step / 8) % 3, zero_reads);
            if (zero_reads == 0) begin
                fail($sformatf("no read after core reset %0d reached pclk read 0", step));
            end
            core_reset(1'b1);
            wait_core_ready();
        end
        illegal_slices = 4'b0000;

        // Core reset alone during a drain, busy until the clear ends
        $display("cycle %0d: core reset alone during a drain", cycle);
        sources(100000, 50, ROUTE_RANDOM);
        repeat (200) @(posedge clk);
        @(posedge pclk);
        drain_words = 0;
        for (int s = 0; s < 4; s++) begin
            next_word[s] = 0;
        end
        drain_state = DRAIN_POSSIBLE;
        expect_write(ADDR_CONTROL, 32'h1, 0);
        drain_state = DRAIN_RUNNING;
        wait (drain_words > 500);
        core_reset(1'b0);
        #(RESET_NS);
        core_reset(1'b1);
        @(posedge pclk);
        expect_read(ADDR_STATUS, 32'h1, 0);
        wait_core_ready();
        repeat (200) @(posedge clk);
        stop_sources();
        wait_sources_done(2000);
        repeat (40) @(posedge clk);
        drain_and_check("after a core reset during a drain");

        // APB reset alone in mid-traffic and mid-drain
        $display("cycle %0d: APB reset alone during a drain", cycle);
        sources(100000, 50, ROUTE_RANDOM);
        repeat (200) @(posedge clk);
        @(posedge pclk);
        drain_words = 0;
        for (int s = 0; s < 4; s++) begin
            next_word[s] = 0;
        end
        drain_state = DRAIN_POSSIBLE;
        expect_write(ADDR_CONTROL, 32'h1, 0);
        drain_state = DRAIN_RUNNING;
        wait (drain_words > 1000);
        apb_reset(1'b0);
        #(RESET_NS);
        apb_reset(1'b1);
        @(posedge pclk);
        apb_read(ADDR_STATUS, status, slverr);
        if (slverr || !status[0]) begin
            fail($sformatf("STATUS in the first access after the APB reset reads %08x during a drain", status));
        end
        expect_write(ADDR_CONTROL, 32'h1, 1);
        repeat (100) @(posedge pclk);
        expect_write(ADDR_CONTROL, 32'h1, 1);
        wait_not_busy("drain across an APB reset");
        if (drain_words != 4096) begin
            fail($sformatf("drain across an APB reset ended after %0d words", drain_words));
        end
        drain_state = DRAIN_NONE;
        repeat (300) @(posedge clk);
        stop_sources();
        wait_sources_done(2000);
        repeat (40) @(posedge clk);
        repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
        for (int n = 0; n < 4; n++) begin
            expect_read(ADDR_BEAT_COUNT + 12'(4 * n), accepted[n], 0);
        end
        expect_read(ADDR_WORD_COUNT, words_total, 0);

        // APB reset alone, then a drain written in the first cycle after it
        $display("cycle %0d: drain written in the first cycle after an APB reset", cycle);
        apb_reset(1'b0);
        #(RESET_NS);
        apb_reset(1'b1);
        @(posedge pclk);
        drain_words = 0;
        for (int s = 0; s < 4; s++) begin
            next_word[s] = 0;
        end
        drain_state = DRAIN_POSSIBLE;
        apb_write_reg(ADDR_CONTROL, 32'h1, slverr);
        if (slverr) begin
            fail("DRAIN written in the first access after an APB reset alone was refused");
        end
        drain_state = DRAIN_RUNNING;
        wait_not_busy("drain written in the first cycle");
        if (drain_words != 4096) begin
            fail($sformatf("drain written in the first cycle after an APB reset: %0d words", drain_words));
        end
        drain_state = DRAIN_NONE;

        // First access after an APB reset alone sees the idle core
        apb_reset(1'b0);
        #(RESET_NS);
        apb_reset(1'b1);
        @(posedge pclk);
        apb_read(ADDR_STATUS, status, slverr);
        if (slverr || status[1:0] != 2'b10) begin
            fail($sformatf("STATUS in the first access after an APB reset reads %08x, the core is ready and idle", status));
        end

        // Both resets in mid-traffic
        $display("cycle %0d: both resets in mid-traffic", cycle);
        sources(100000, 50, ROUTE_RANDOM);
        repeat (250) @(posedge clk);
        reset_both();
        @(posedge pclk);
        apb_access(1'b0, ADDR_ID, 32'd0, rdata, slverr, aborted);
        if (rdata != ID_VALUE || slverr) begin
            fail($sformatf("ID in the first access after both resets reads %08x", rdata));
        end
        wait_core_ready();
        repeat (400) @(posedge clk);
        stop_sources();
        wait_sources_done(2000);
        repeat (40) @(posedge clk);
        repeat (SNAPSHOT_AGE_PCLK) @(posedge pclk);
        for (int n = 0; n < 4; n++) begin
            expect_read(ADDR_BEAT_COUNT + 12'(4 * n), accepted[n], 0);
        end
        drain_and_check("after both resets");
    endtask

    // A reset in each cycle of a drain command crossing
    task automatic run_crossing();
        logic [31:0] status;
        bit slverr;
        int words;
        int steps;

        value_style = VALUES_INTEGER;
        full_beats = 0;
        hot_rows = 1;
        wb_ready_percent = 100;
        reset_both();
        wait_core_ready();

        // Core reset at each clk offset after the drain write
        steps = 24;
        for (int step = 0; step < steps; step++) begin
            sources(40, 60, ROUTE_RANDOM);
            wait_sources_done(1000);
            @(posedge pclk);
            drain_words = 0;
            for (int s = 0; s < 4; s++) begin
                next_word[s] = 0;
            end
            drain_state = DRAIN_POSSIBLE;
            expect_write(ADDR_CONTROL, 32'h1, 0);
            drain_state = DRAIN_RUNNING;
            repeat (3 * step) @(posedge clk);
            core_reset(1'b0);
            #(RESET_NS);
            core_reset(1'b1);
            wait_core_ready();
            repeat (64) @(posedge clk);
            $display("cycle %0d: core reset %0d cycles after the drain write, no drain after it", cycle, 3 * step);
        end

        // Core reset in each clk cycle after a DRAIN written right behind CLEAR_ERRORS, so that the
        // reset meets the DRAIN still held in pclk after a completed command handshake. The DRAIN
        // is discarded and DRAIN_BUSY clears.
        for (int step = 0; step < 12; step++) begin
            @(posedge pclk);
            expect_write(ADDR_CONTROL, 32'h2, 0);
            drain_words = 0;
            for (int s = 0; s < 4; s++) begin
                next_word[s] = 0;
            end
            drain_state = DRAIN_POSSIBLE;
            expect_write(ADDR_CONTROL, 32'h1, 0);
            drain_state = DRAIN_RUNNING;
            repeat (step) @(posedge clk);
            core_reset(1'b0);
            #(RESET_NS);
            core_reset(1'b1);
            wait_core_ready();
            repeat (64) @(posedge clk);
            $display("cycle %0d: core reset %0d cycles after a drain written behind a clear, no drain after it", cycle,
                     step);
        end
        drain_and_check("after core resets in the crossing");

        // APB reset falling in each pclk cycle around a drain write
        for (int step = 0; step < 10; step++) begin
            logic [31:0] rdata;
            bit aborted;
            longint done_pcycle;
            longint fall_pcycle;
            longint gap;

            sources(40, 60, ROUTE_RANDOM);
            wait_sources_done(1000);
            repeat (20) @(posedge clk);
            @(posedge pclk);
            drain_words = 0;
            for (int s = 0; s < 4; s++) begin
                next_word[s] = 0;
            end
            drain_state = DRAIN_POSSIBLE;
            aborted = 0;
            slverr = 0;
            done_pcycle = 0;
            fall_pcycle = 0;
            fork
                begin
                    apb_access(1'b1, ADDR_CONTROL, 32'h1, rdata, slverr, aborted);
                    done_pcycle = pcycle;
                end
                begin
                    repeat (step) @(posedge pclk);
                    repeat (step % 8) @(posedge clk);
                    apb_reset(1'b0);
                    fall_pcycle = pcycle;
                end
            join
            #(RESET_NS);
            apb_reset(1'b1);
            @(posedge pclk);
            wait_not_busy("APB reset around a drain write");
            repeat (100) @(posedge clk);
            words = drain_words;
            gap = fall_pcycle - done_pcycle;
            if (words != 0 && words != 4096) begin
                fail($sformatf("APB reset %0d cycles into a drain write: %0d words", step, words));
            end
            if ((aborted || slverr) && words != 0) begin
                fail($sformatf("drain write cut off by an APB reset %0d cycles in still drained %0d words", step, words));
            end
            if (!aborted && !slverr && gap >= 3 && words == 0) begin
                fail($sformatf("drain accepted %0d pclk cycles before the APB reset was lost", gap));
            end
            if (words == 0) begin
                clear_drained_words();
            end
            drain_state = DRAIN_NONE;
            $display("cycle %0d: APB reset %0d cycles into a drain write: %s, %0d cycles after it, %0d words", cycle, step,
                     aborted ? "access cut off" : (slverr ? "refused" : "accepted"), gap, words);
        end

        // APB resets alone start no drain
        for (int step = 0; step < 3; step++) begin
            apb_reset(1'b0);
            #(RESET_NS + 10.0 * step);
            apb_reset(1'b1);
            repeat (40) @(posedge pclk);
        end
        drain_and_check("after APB resets in the crossing");
    endtask

    // Resets with the synchronizers bypassed. The same core reset and APB reset run with test_mode
    // at 0 and at 1, without traffic. With the pins acting directly, the return ports open and the
    // first access after presetn completes exactly two cycles sooner, the two synchronizer stages.
    task automatic run_test_mode();
        longint core_open [2];
        longint apb_done [2];
        logic [31:0] rdata;
        bit slverr;
        bit aborted;
        longint rise;

        value_style = VALUES_INTEGER;
        wb_ready_percent = 100;
        reset_both();
        wait_core_ready();

        for (int mode = 0; mode < 2; mode++) begin
            // Switch while both pins and their synchronized copies are high
            @(posedge clk);
            #(clk_drive_ns);
            test_mode = 1'(mode);
            $display("cycle %0d: test_mode %0d, core reset alone", cycle, mode);

            // Time the return ports from the core reset's release
            core_reset(1'b0);
            #(RESET_NS);
            core_reset(1'b1);
            rise = reset_rise_cycle;
            wait (ports_open_cycle >= 0 || cycle > rise + 2000);
            core_open[mode] = ports_open_cycle - rise;
            if (ports_open_cycle < 0) begin
                fail($sformatf("test_mode %0d: ret0_ready still 0 2000 cycles after rst_n rose", mode));
            end
            wait_core_ready();

            // Time an ID read started in the first cycle after presetn rises
            $display("cycle %0d: test_mode %0d, APB reset alone", cycle, mode);
            apb_reset(1'b0);
            #(RESET_NS);
            apb_reset(1'b1);
            rise = pcycle;
            apb_access(1'b0, ADDR_ID, 32'd0, rdata, slverr, aborted);
            apb_done[mode] = pcycle - rise;
            if (aborted || slverr || rdata != ID_VALUE) begin
                fail($sformatf("test_mode %0d: ID read after an APB reset gave %08x slverr %0b", mode, rdata, slverr));
            end
            expect_read(ADDR_STATUS, 32'h2, 0);
            $display("cycle %0d: test_mode %0d, ret0_ready %0d cycles after rst_n rose, first access done %0d pclk cycles after presetn rose",
                     cycle, mode, core_open[mode], apb_done[mode]);
        end

        if (core_open[0] - core_open[1] != 2) begin
            fail($sformatf("ret0_ready opened %0d cycles after rst_n with test_mode 0 and %0d with test_mode 1, expected 2 sooner",
                           core_open[0], core_open[1]));
        end
        if (apb_done[0] - apb_done[1] != 2) begin
            fail($sformatf("the first access after presetn took %0d pclk cycles with test_mode 0 and %0d with test_mode 1, expected 2 fewer",
                           apb_done[0], apb_done[1]));
        end
        @(posedge clk);
        #(clk_drive_ns);
        test_mode = 1'b0;
    endtask

    // Forget a drain that never ran, its words stay in the model
    function automatic void clear_drained_words();
        for (int s = 0; s < 4; s++) begin
            next_word[s] = 0;
        end
    endfunction

    // Watchdog
    initial begin
        #2ms;
        $display("BENCH FAIL watchdog: run did not finish, cycle %0d", cycle);
        $finish;
    end

    initial begin
        // Quiet inputs
        rst_n = 1'b0;
        presetn = 1'b0;
        ret_valid = 4'b0;
        ret_slice = '0;
        ret_beat = '0;
        ret_valid_next = 4'b0;
        ret_slice_next = '0;
        ret_beat_next = '0;
        wb_ready = 1'b0;
        wb_ready_next = 1'b0;
        wb_waiting = 1'b0;
        wb_data_held = '0;
        wb_index_held = '0;
        dense_in_valid = 2'b0;
        dense_in_data = '0;
        dense_in_valid_next = 2'b0;
        dense_in_data_next = '0;
        apb_ready_seen = 1'b0;
        apb_rdata_seen = 32'd0;
        apb_slverr_seen = 1'b0;
        presetn_seen = 1'b0;
        apb_addr = 12'd0;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_wdata = 32'd0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;

        // Bench state
        errors = 0;
        cycle = 0;
        pcycle = 0;
        judging = 0;
        apb_judging = 0;
        value_style = VALUES_INTEGER;
        special_percent = 0;
        illegal_percent = 0;
        empty_percent = 0;
        full_beats = 0;
        hot_rows = 0;
        illegal_slices = 4'b0000;
        reset_rise_cycle = -100000;
        ports_open_cycle = -1;
        window_start = -1;
        window_end = -1;
        window_products = 0;
        wb_ready_percent = 100;
        wb_hold_from = 0;
        wb_hold_left = 0;
        beats_during_drain = 0;
        drain_nonzero = 0;
        drain_gap = '{0, 0, 0, 0};
        drain_gap_max = 0;
        drain_start_max = 0;
        dense_percent = 0;
        dense_checked = 0;
        dense_warmup = 0;
        for (int i = 0; i < 2; i++) begin
            dense_valid_history[i] = 2'b0;
            dense_data_history[i] = '0;
            dense_last_valid[i] = '0;
        end
        dense_seen = 2'b00;
        for (int i = 0; i < 1024; i++) begin
            history_words[i] = 0;
            for (int j = 0; j < 4; j++) begin
                history_beats[j][i] = 0;
                history_drops[j][i] = 0;
            end
        end
        for (int n = 0; n < 4; n++) begin
            source_left[n] = 0;
            source_rate[n] = 0;
            source_route[n] = ROUTE_RANDOM;
            source_slice[n] = n;
            source_sent[n] = 0;
        end
        clear_model();
        clear_counts();

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

        case (test_name)
            "workload": run_workload();
            "exact": run_exact();
            "mixed": run_mixed();
            "drain": run_drain();
            "heads": run_heads();
            "apb": run_apb();
            "dense": run_dense();
            "resets": run_resets();
            "crossing": run_crossing();
            "test_mode": run_test_mode();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        repeat (10) @(posedge clk);
        $display("run %s: %0d beats, %0d products, %0d errors", test_name,
                 accepted[0] + accepted[1] + accepted[2] + accepted[3], products_total, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
