// Snapshot bench of gru_top: what the counter fields and STATUS.ERROR read around a reset of
// either domain (doc/interface.rst, Counter snapshots and Resets). It drives the ports alone.
//
// +test=core_reset  Each round sets every BEAT_COUNT, DROP_COUNT and ERROR flag, reads them all,
//                   then reads one snapshot register back to back from the fall of rst_n until 24
//                   pclk cycles after it rises, and reads every snapshot register once the post-reset
//                   clear has ended. From five pclk cycles after rst_n falls, until a beat is taken
//                   again, each field must read 0. Earlier reads may give the count or 0. The rounds
//                   sweep the clk cycle of the fall and of the rise within a pclk period and the pclk
//                   phase of the reads, and the register read.
// +test=apb_reset   Every return port takes a beat in most cycles while presetn falls and rises. From
//                   the first access after the APB reset, BEAT_COUNT[n] must read 0 or a count that
//                   port n held at most seven pclk cycles before the read completed, and once it has
//                   read a count it must not read 0 again. The rounds sweep the clk cycle of the rise
//                   within a pclk period and the register read.

`timescale 1ns/1ps

module gru_top_snapshot_tb;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_DROP_COUNT = 12'h010;
    localparam logic [11:0] ADDR_BEAT_COUNT = 12'h020;
    localparam logic [11:0] ADDR_WORD_COUNT = 12'h030;
    localparam logic [31:0] ID_VALUE = 32'h4752_5501;

    localparam real PCLK_PERIOD_NS = 10.0;
    localparam real DRIVE_FRACTION = 0.1;
    localparam real PCLK_DRIVE_NS = PCLK_PERIOD_NS * DRIVE_FRACTION;
    // A reset is held for 9 pclk periods, one more than the shortest the specification allows
    localparam int RESET_PCLK = 9;
    // The specification bounds the time from the fall of rst_n to CORE_READY reading 0 by four
    // pclk cycles, and the snapshot fields clear with it. Reads completing five or more pclk
    // edges after the fall are held to 0.
    localparam int CORE_RESET_SEEN_PCLK = 5;
    // A snapshot is at most seven pclk cycles old when the read completes
    localparam int SNAPSHOT_AGE_PCLK = 7;
    // The bench's tolerance for the clk cycles from a beat taken at a port to its count
    localparam int PORT_TO_COUNT_CLK = 4;
    // A read of the counts set before a reset waits this long for the snapshot and the drop count
    localparam int SETTLE_CLK = 120;
    localparam int CORE_ROUNDS = 24;
    localparam int APB_ROUNDS = 16;
    localparam int HISTORY = 4096;

    // Clocks and resets
    real clk_period_ns;
    real clk_drive_ns;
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

    // Writeback, dense-vector bus and test inputs, quiet
    wire wb_valid;
    logic wb_ready;
    wire [127:0] wb_data;
    wire [11:0] wb_index;
    logic [1:0] dense_in_valid;
    logic [511:0] dense_in_data;
    wire [1:0] dense_out_valid;
    wire [511:0] dense_out_data;
    logic test_mode;
    logic scan_en;
    logic [40:0] scan_in;
    wire [40:0] scan_out;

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
    int errors;
    longint cycle;

    // Beats still to send on each port: legal beats with no valid product, then one beat that
    // breaks the head rule (its first valid product has no head), each to the port's slice tag
    int send_empty [4];
    int send_bad [4];
    logic [1:0] send_tag [4];
    bit stream;

    // Counts since the last core reset, as taken at the ports
    int beats [4];
    int drops [4];
    int beat_history [4][HISTORY];

    // Report a failed check
    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("BENCH FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    // Clocks: pclk is exactly eight clk periods, so each round picks its phases itself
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

    initial begin
        pclk = 1'b0;
        #0.3;
        forever begin
            #(PCLK_PERIOD_NS / 2.0);
            pclk = ~pclk;
        end
    end

    function automatic logic [391:0] empty_beat();
        return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom} & {136'd0, {256{1'b1}}};
    endfunction

    // Descriptor 0 valid with its head clear
    function automatic logic [391:0] bad_beat();
        logic [391:0] beat;
        beat = empty_beat();
        beat[256 + 32] = 1'b1;
        beat[256 + 33] = 1'b0;
        return beat;
    endfunction

    // Return ports: count each beat taken at an edge and choose the next one, which is driven
    // at the drive point after the edge
    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int n = 0; n < 4; n++) begin
            bit taken;
            taken = ret_valid[n] && ret_ready[n];
            if (taken) begin
                if (!rst_n) begin
                    fail($sformatf("ret%0d took a beat while rst_n is low", n));
                end
                beats[n]++;
                if (ret_beat[n][256 + 32] && !ret_beat[n][256 + 33]) begin
                    drops[ret_slice[n]]++;
                end
            end
            beat_history[n][cycle % HISTORY] = beats[n];
            if (!ret_valid[n] || taken) begin
                if (stream) begin
                    ret_valid_next[n] = $urandom_range(99) < 90;
                    ret_slice_next[n] = 2'(n);
                    ret_beat_next[n] = empty_beat();
                end else if (send_empty[n] > 0) begin
                    send_empty[n]--;
                    ret_valid_next[n] = 1'b1;
                    ret_slice_next[n] = send_tag[n];
                    ret_beat_next[n] = empty_beat();
                end else if (send_bad[n] > 0) begin
                    send_bad[n]--;
                    ret_valid_next[n] = 1'b1;
                    ret_slice_next[n] = 2'(n);
                    ret_beat_next[n] = bad_beat();
                end else begin
                    ret_valid_next[n] = 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        #(clk_drive_ns);
        ret_valid = ret_valid_next;
        ret_slice = ret_slice_next;
        ret_beat = ret_beat_next;
    end

    // APB outputs as held before each pclk edge
    always @(posedge pclk) begin
        apb_ready_seen <= apb_ready;
        apb_rdata_seen <= apb_rdata;
        apb_slverr_seen <= apb_slverr;
    end

    // One APB read from the drive point of the next pclk period; returns at the drive point
    // after the completing edge, with the pclk count of that edge
    task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output bit slverr,
                            output realtime done_time, output longint done_cycle);
        int waited;
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_addr = addr;
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
        apb_enable = 1'b1;
        waited = 0;
        forever begin
            @(posedge pclk);
            done_time = $realtime;
            done_cycle = cycle;
            #(PCLK_DRIVE_NS);
            if (apb_ready_seen) begin
                rdata = apb_rdata_seen;
                slverr = apb_slverr_seen;
                break;
            end
            waited++;
            if (waited > 64) begin
                fail($sformatf("read of %03x never completed", addr));
                rdata = 32'hx;
                slverr = 1'b1;
                break;
            end
        end
        apb_sel = 1'b0;
        apb_enable = 1'b0;
    endtask

    // Snapshot register r: BEAT_COUNT[0..3], DROP_COUNT[0..3], STATUS (ERROR field)
    function automatic logic [11:0] register_address(input int r);
        return (r < 4) ? ADDR_BEAT_COUNT + 12'(4 * r) : (r < 8) ? ADDR_DROP_COUNT + 12'(4 * (r - 4)) : ADDR_STATUS;
    endfunction

    function automatic logic [31:0] register_field(input int r, input logic [31:0] rdata);
        return (r == 8) ? (rdata & 32'hF0) : rdata;
    endfunction

    function automatic logic [31:0] expected_field(input int r);
        logic [31:0] value;
        if (r < 4) begin
            value = 32'(beats[r]);
        end else if (r < 8) begin
            value = 32'(drops[r - 4]);
        end else begin
            value = 32'd0;
            for (int s = 0; s < 4; s++) begin
                value[4 + s] = drops[s] > 0;
            end
        end
        return value;
    endfunction

    task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                               input string when);
        logic [31:0] rdata;
        bit slverr;
        realtime done_time;
        longint done_cycle;
        apb_read(addr, rdata, slverr, done_time, done_cycle);
        if (slverr || (rdata & mask) !== expected) begin
            fail($sformatf("%s: read of %03x gave %08x slverr %0b, expected %08x under mask %08x", when, addr, rdata,
                           slverr, expected, mask));
        end
    endtask

    // Every snapshot register and WORD_COUNT against the counts taken at the ports
    task automatic expect_counts(input string when);
        for (int r = 0; r < 9; r++) begin
            expect_read(register_address(r), (r == 8) ? 32'hF0 : 32'hFFFF_FFFF, expected_field(r), when);
        end
        expect_read(ADDR_WORD_COUNT, 32'hFFFF_FFFF, 32'd0, when);
    endtask

    // Drive a reset pin in a chosen clk cycle after a pclk edge
    task automatic drive_reset_at(input bit core, input bit value, input int clk_cycle);
        @(posedge pclk);
        repeat (clk_cycle) @(posedge clk);
        #(clk_drive_ns);
        if (core) begin
            rst_n = value;
        end else begin
            presetn = value;
        end
    endtask

    // Wait until STATUS shows CORE_READY with DRAIN_BUSY clear
    task automatic wait_core_ready(input string when);
        logic [31:0] rdata;
        bit slverr;
        realtime done_time;
        longint done_cycle;
        int polls;
        polls = 0;
        forever begin
            apb_read(ADDR_STATUS, rdata, slverr, done_time, done_cycle);
            if (!slverr && rdata[1:0] == 2'b10) begin
                break;
            end
            polls++;
            if (polls > 200) begin
                fail($sformatf("%s: CORE_READY never rose, STATUS %08x", when, rdata));
                break;
            end
        end
    endtask

    function automatic int sends_left();
        int left;
        left = 0;
        for (int n = 0; n < 4; n++) begin
            left += send_empty[n] + send_bad[n];
        end
        return left;
    endfunction

    task automatic wait_ports_idle();
        int waited;
        waited = 0;
        while (ret_valid != 4'b0000 || ret_valid_next != 4'b0000 || sends_left() != 0) begin
            @(posedge clk);
            waited++;
            if (waited > 5000) begin
                fail("return ports did not take their beats");
                break;
            end
        end
    endtask

    task automatic reset_both();
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (RESET_PCLK) @(posedge pclk);
        #(PCLK_DRIVE_NS);
        rst_n = 1'b1;
        presetn = 1'b1;
        for (int n = 0; n < 4; n++) begin
            beats[n] = 0;
            drops[n] = 0;
        end
        wait_core_ready("after both resets");
    endtask

    // Reads across one core reset: rst_n falls in clk cycle fall_clk and rises in clk cycle
    // rise_clk of their pclk periods, and reads of register r start read_phase pclk cycles
    // after the fall
    task automatic core_reset_round(input int round, input int fall_clk, input int rise_clk, input int read_phase,
                                    input int r);
        logic [31:0] held;
        realtime fall_time;
        realtime rise_time;
        int zero_reads;
        int count_reads;
        bit down;

        // Set every count and error flag
        for (int n = 0; n < 4; n++) begin
            send_tag[n] = 2'((n + round) % 4);
            send_empty[n] = 1 + (n + round) % 5;
            send_bad[n] = 1 + (round % 2);
        end
        wait_ports_idle();
        repeat (SETTLE_CLK) @(posedge clk);
        expect_counts($sformatf("round %0d before the core reset", round));
        held = expected_field(r);
        if (held == 0) begin
            fail($sformatf("round %0d: register %0d holds no count before the reset", round, r));
        end

        fall_time = -1.0;
        rise_time = -1.0;
        zero_reads = 0;
        count_reads = 0;
        down = 0;
        fork
            begin
                drive_reset_at(1'b1, 1'b0, fall_clk);
                fall_time = $realtime;
                for (int n = 0; n < 4; n++) begin
                    beats[n] = 0;
                    drops[n] = 0;
                end
                repeat (RESET_PCLK - 1) @(posedge pclk);
                drive_reset_at(1'b1, 1'b1, rise_clk);
                rise_time = $realtime;
            end
            begin
                logic [31:0] rdata;
                logic [31:0] field;
                bit slverr;
                realtime done_time;
                longint done_cycle;
                repeat (read_phase) @(posedge pclk);
                forever begin
                    apb_read(register_address(r), rdata, slverr, done_time, done_cycle);
                    field = register_field(r, rdata);
                    if (fall_time >= 0.0 && done_time - fall_time >= CORE_RESET_SEEN_PCLK * PCLK_PERIOD_NS) begin
                        down = 1;
                    end
                    if (slverr) begin
                        fail($sformatf("round %0d: read of %03x across a core reset gave slverr", round,
                                       register_address(r)));
                    end else if (field == 0) begin
                        zero_reads++;
                    end else if (down || zero_reads > 0) begin
                        fail($sformatf("round %0d: read of %03x gave %08x, %0.2f ns after rst_n fell, %0.2f ns after it rose",
                                       round, register_address(r), rdata, done_time - fall_time,
                                       (rise_time >= 0.0) ? done_time - rise_time : -1.0));
                    end else if (field != held) begin
                        fail($sformatf("round %0d: read of %03x before the core reset gave %08x, expected %08x or 0",
                                       round, register_address(r), rdata, held));
                    end else begin
                        count_reads++;
                    end
                    if (rise_time >= 0.0 && done_time - rise_time >= 24 * PCLK_PERIOD_NS) begin
                        break;
                    end
                end
            end
        join
        if (zero_reads == 0) begin
            fail($sformatf("round %0d: no read across the core reset gave 0", round));
        end
        wait_core_ready($sformatf("round %0d after the core reset", round));
        expect_counts($sformatf("round %0d after the clear", round));
        $display("cycle %0d: round %0d, rst_n in clk cycles %0d and %0d, reads of %03x from pclk phase %0d: %0d counts, %0d zeros",
                 cycle, round, fall_clk, rise_clk, register_address(r), read_phase, count_reads, zero_reads);
    endtask

    task automatic run_core_reset();
        reset_both();
        for (int round = 0; round < CORE_ROUNDS; round++) begin
            core_reset_round(round, (3 * round + 1) % 8, round % 8, round % 3, (round * 5) % 9);
        end
    endtask

    // The oldest clk cycle whose count of port n a BEAT_COUNT read completing after clk cycle
    // done - 1 may give
    function automatic longint oldest_count_cycle(input longint done);
        return done - longint'(SNAPSHOT_AGE_PCLK * PCLK_PERIOD_NS / clk_period_ns) - PORT_TO_COUNT_CLK;
    endfunction

    function automatic bit count_in_age(input int n, input longint done, input int value);
        for (longint c = oldest_count_cycle(done); c < done; c++) begin
            if (c >= 0 && beat_history[n][c % HISTORY] == value) begin
                return 1;
            end
        end
        return 0;
    endfunction

    // Reads across one APB reset with traffic on every port
    task automatic apb_reset_round(input int round, input int rise_clk, input int n);
        logic [31:0] rdata;
        bit slverr;
        realtime done_time;
        longint done_cycle;
        int zero_reads;
        int count_reads;

        drive_reset_at(1'b0, 1'b0, (round * 3) % 8);
        repeat (RESET_PCLK - 1) @(posedge pclk);
        drive_reset_at(1'b0, 1'b1, rise_clk);
        zero_reads = 0;
        count_reads = 0;
        for (int k = 0; k < 8; k++) begin
            apb_read(ADDR_BEAT_COUNT + 12'(4 * n), rdata, slverr, done_time, done_cycle);
            if (slverr) begin
                fail($sformatf("round %0d: BEAT_COUNT[%0d] after an APB reset gave slverr", round, n));
            end else if (rdata == 0) begin
                zero_reads++;
                if (count_reads > 0) begin
                    fail($sformatf("round %0d: BEAT_COUNT[%0d] read 0 after it had read a count", round, n));
                end
            end else if (!count_in_age(n, done_cycle, int'(rdata))) begin
                fail($sformatf("round %0d: BEAT_COUNT[%0d] read %0d in access %0d after an APB reset, counts in age %0d to %0d",
                               round, n, rdata, k, beat_history[n][oldest_count_cycle(done_cycle) % HISTORY],
                               beat_history[n][(done_cycle - 1) % HISTORY]));
            end else begin
                count_reads++;
            end
        end
        if (count_reads == 0) begin
            fail($sformatf("round %0d: BEAT_COUNT[%0d] never read a count after an APB reset", round, n));
        end
        $display("cycle %0d: APB reset round %0d, presetn rises in clk cycle %0d, BEAT_COUNT[%0d]: %0d zeros, %0d counts",
                 cycle, round, rise_clk, n, zero_reads, count_reads);
    endtask

    task automatic run_apb_reset();
        reset_both();
        stream = 1;
        repeat (SETTLE_CLK) @(posedge clk);
        for (int round = 0; round < APB_ROUNDS; round++) begin
            apb_reset_round(round, round % 8, round % 4);
        end
        stream = 0;
        wait_ports_idle();
    endtask

    // Watchdog
    initial begin
        #400us;
        $display("BENCH FAIL watchdog: run did not finish, cycle %0d", cycle);
        $finish;
    end

    initial begin
        rst_n = 1'b0;
        presetn = 1'b0;
        ret_valid = 4'b0;
        ret_slice = '0;
        ret_beat = '0;
        ret_valid_next = 4'b0;
        ret_slice_next = '0;
        ret_beat_next = '0;
        wb_ready = 1'b1;
        dense_in_valid = 2'b0;
        dense_in_data = '0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        apb_addr = 12'd0;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        apb_wdata = 32'd0;
        apb_ready_seen = 1'b0;
        apb_rdata_seen = 32'd0;
        apb_slverr_seen = 1'b0;
        errors = 0;
        cycle = 0;
        stream = 0;
        for (int n = 0; n < 4; n++) begin
            send_empty[n] = 0;
            send_bad[n] = 0;
            send_tag[n] = 2'(n);
            beats[n] = 0;
            drops[n] = 0;
            for (int i = 0; i < HISTORY; i++) begin
                beat_history[n][i] = 0;
            end
        end

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "core_reset";
        end
        $display("run %s, clk period %0.3f ns", test_name, clk_period_ns);
        case (test_name)
            "core_reset": run_core_reset();
            "apb_reset": run_apb_reset();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        repeat (10) @(posedge clk);
        $display("run %s: %0d errors", test_name, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
