// Gather-reduce return unit

module gru_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    input  logic         ret0_valid,
    input  logic         ret1_valid,
    input  logic         ret2_valid,
    input  logic         ret3_valid,
    output logic         ret0_ready,
    output logic         ret1_ready,
    output logic         ret2_ready,
    output logic         ret3_ready,
    input  logic [1:0]   ret0_slice,
    input  logic [1:0]   ret1_slice,
    input  logic [1:0]   ret2_slice,
    input  logic [1:0]   ret3_slice,
    input  logic [391:0] ret0_beat,
    input  logic [391:0] ret1_beat,
    input  logic [391:0] ret2_beat,
    input  logic [391:0] ret3_beat,

    output logic         wb_valid,
    input  logic         wb_ready,
    output logic [127:0] wb_data,
    output logic [11:0]  wb_index,

    input  logic [1:0]   dense_in_valid,
    input  logic [511:0] dense_in_data,
    output logic [1:0]   dense_out_valid,
    output logic [511:0] dense_out_data,

    input  logic [11:0]  apb_addr,
    input  logic         apb_sel,
    input  logic         apb_enable,
    input  logic         apb_write,
    input  logic [31:0]  apb_wdata,
    output logic [31:0]  apb_rdata,
    output logic         apb_ready,
    output logic         apb_slverr,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [40:0]  scan_in,
    output logic [40:0]  scan_out
);

    localparam logic [1:0] DRAIN_IDLE = 2'd0;
    localparam logic [1:0] DRAIN_STOP = 2'd1;
    localparam logic [1:0] DRAIN_START = 2'd2;
    localparam logic [1:0] DRAIN_WAIT = 2'd3;

    logic              core_rst;
    logic              apb_rst;
    logic              core_rst_in_pclk;
    logic              apb_rst_in_clk;
    logic              clk_half_rst;
    logic              pclk_half_rst;
    logic [3:0]        slice_rst_n;

    logic [3:0]        ret_valid;
    logic [3:0]        ret_ready;
    logic [3:0][1:0]   ret_slice;
    logic [3:0][391:0] ret_beat;
    logic [3:0]        accepted;
    logic              accept_enable;
    logic              xbar_empty;

    logic [3:0]        beat_valid;
    logic [3:0]        beat_ready;
    logic [3:0][391:0] beat_data;
    logic [3:0]        drain_valid;
    logic [3:0][127:0] drain_data;
    logic [3:0][9:0]   drain_word;
    logic [3:0]        drain_credit;
    logic [3:0]        control_drain;
    logic [3:0]        control_clear_error;
    logic [3:0]        status_ready;
    logic [3:0]        status_drain_done;
    logic [3:0]        status_error;
    logic [3:0]        status_drop;

    logic              wb_valid_register;
    logic              wb_transferred;
    logic              drain_empty;

    logic [3:0]        ready_seen;
    logic [3:0]        error_seen;
    logic [3:0]        error_counted;
    logic [3:0]        drop_seen;
    logic [3:0]        done_seen;
    logic [3:0]        accepted_seen;
    logic              transferred_seen;
    logic              core_ready;
    logic              core_idle;

    logic              command_valid;
    logic              command_ready;
    logic [1:0]        command_data;
    logic              command_taken;
    logic              command_take;
    logic              core_command_valid;
    logic [1:0]        core_command_data;
    logic              drain_start;
    logic              clear_start;
    logic [2:0]        clear_count_delay;
    logic [1:0]        drain_state;
    logic [1:0]        drain_state_next;
    logic [3:0]        drain_done;

    logic [3:0][31:0]  drop_count;
    logic [3:0][31:0]  beat_count;
    logic [31:0]       word_count;
    logic [291:0]      snapshot_source;
    logic              snapshot_valid;
    logic              snapshot_ready;
    logic [291:0]      snapshot_data;

    logic [255:0]      west_dense_data;
    logic              west_dense_valid;
    logic [255:0]      east_dense_data;
    logic              east_dense_valid;

    // Synchronize the resets
    gru_reset_sync u_core_reset_sync (
        .clk      (clk),
        .rst_n_pin(rst_n),
        .test_mode(test_mode),
        .rst      (core_rst)
    );

    gru_reset_sync u_apb_reset_sync (
        .clk      (pclk),
        .rst_n_pin(presetn),
        .test_mode(test_mode),
        .rst      (apb_rst)
    );

    // Cross each reset into the other domain. These synchronizers have no reset of their own, so they follow the other domain even while their own domain is in reset.
    gru_sync u_core_reset_to_pclk (
        .clk     (pclk),
        .rst     (1'b0),
        .data_in (core_rst),
        .data_out(core_rst_in_pclk)
    );

    gru_sync u_apb_reset_to_clk (
        .clk     (clk),
        .rst     (1'b0),
        .data_in (apb_rst),
        .data_out(apb_rst_in_clk)
    );

    assign clk_half_rst = core_rst || apb_rst_in_clk;
    assign pclk_half_rst = apb_rst || core_rst_in_pclk;

    // Pipeline the reset to each slice
    // Each slice gets a stage of its own beside its pins. Synthesis merges
    // identical flip-flops, which left one register driving all four rst_n
    // pins across the die, so each stage carries the keep attribute.
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice_reset
        (* keep *)
        always_ff @(posedge clk) begin
            slice_rst_n[slice] <= !core_rst;
        end
    end

    // Gather the return ports
    assign ret_valid = {ret3_valid, ret2_valid, ret1_valid, ret0_valid};
    assign ret_slice = {ret3_slice, ret2_slice, ret1_slice, ret0_slice};
    assign ret_beat = {ret3_beat, ret2_beat, ret1_beat, ret0_beat};

    // Close the ports with the reset pin
    assign ret0_ready = ret_ready[0] && rst_n;
    assign ret1_ready = ret_ready[1] && rst_n;
    assign ret2_ready = ret_ready[2] && rst_n;
    assign ret3_ready = ret_ready[3] && rst_n;
    assign wb_valid = wb_valid_register && rst_n;

    assign accept_enable = core_ready && drain_state == DRAIN_IDLE;

    gru_return_xbar u_return_xbar (
        .clk          (clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .accept_enable(accept_enable),
        .ret_valid    (ret_valid),
        .ret_ready    (ret_ready),
        .ret_slice    (ret_slice),
        .ret_beat     (ret_beat),
        .accepted     (accepted),
        .beat_valid   (beat_valid),
        .beat_ready   (beat_ready),
        .beat_data    (beat_data),
        .empty        (xbar_empty)
    );

    gru_drain_arbiter u_drain_arbiter (
        .clk         (clk),
        .rst         (core_rst),
        .scan_en     (scan_en),
        .drain_valid (drain_valid),
        .drain_data  (drain_data),
        .drain_word  (drain_word),
        .drain_credit(drain_credit),
        .wb_valid    (wb_valid_register),
        .wb_ready    (wb_ready),
        .wb_data     (wb_data),
        .wb_index    (wb_index),
        .transferred (wb_transferred),
        .empty       (drain_empty)
    );

    // Place the slices and chain the dense bus
    gru_slice u_slice_sw (
        .clk                (clk),
        .rst_n              (slice_rst_n[0]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[7:0]),
        .scan_out           (scan_out[7:0]),
        .beat_valid         (beat_valid[0]),
        .beat_ready         (beat_ready[0]),
        .beat_data          (beat_data[0]),
        .drain_valid        (drain_valid[0]),
        .drain_data         (drain_data[0]),
        .drain_word         (drain_word[0]),
        .drain_credit       (drain_credit[0]),
        .control_drain      (control_drain[0]),
        .control_clear_error(control_clear_error[0]),
        .status_ready       (status_ready[0]),
        .status_busy        (),
        .status_drain_done  (status_drain_done[0]),
        .status_error       (status_error[0]),
        .status_drop        (status_drop[0]),
        .dense_in_valid     (dense_in_valid[0]),
        .dense_in_data      (dense_in_data[255:0]),
        .dense_out_valid    (west_dense_valid),
        .dense_out_data     (west_dense_data)
    );

    gru_slice u_slice_nw (
        .clk                (clk),
        .rst_n              (slice_rst_n[1]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[15:8]),
        .scan_out           (scan_out[15:8]),
        .beat_valid         (beat_valid[1]),
        .beat_ready         (beat_ready[1]),
        .beat_data          (beat_data[1]),
        .drain_valid        (drain_valid[1]),
        .drain_data         (drain_data[1]),
        .drain_word         (drain_word[1]),
        .drain_credit       (drain_credit[1]),
        .control_drain      (control_drain[1]),
        .control_clear_error(control_clear_error[1]),
        .status_ready       (status_ready[1]),
        .status_busy        (),
        .status_drain_done  (status_drain_done[1]),
        .status_error       (status_error[1]),
        .status_drop        (status_drop[1]),
        .dense_in_valid     (west_dense_valid),
        .dense_in_data      (west_dense_data),
        .dense_out_valid    (dense_out_valid[0]),
        .dense_out_data     (dense_out_data[255:0])
    );

    gru_slice u_slice_se (
        .clk                (clk),
        .rst_n              (slice_rst_n[2]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[23:16]),
        .scan_out           (scan_out[23:16]),
        .beat_valid         (beat_valid[2]),
        .beat_ready         (beat_ready[2]),
        .beat_data          (beat_data[2]),
        .drain_valid        (drain_valid[2]),
        .drain_data         (drain_data[2]),
        .drain_word         (drain_word[2]),
        .drain_credit       (drain_credit[2]),
        .control_drain      (control_drain[2]),
        .control_clear_error(control_clear_error[2]),
        .status_ready       (status_ready[2]),
        .status_busy        (),
        .status_drain_done  (status_drain_done[2]),
        .status_error       (status_error[2]),
        .status_drop        (status_drop[2]),
        .dense_in_valid     (dense_in_valid[1]),
        .dense_in_data      (dense_in_data[511:256]),
        .dense_out_valid    (east_dense_valid),
        .dense_out_data     (east_dense_data)
    );

    gru_slice u_slice_ne (
        .clk                (clk),
        .rst_n              (slice_rst_n[3]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[31:24]),
        .scan_out           (scan_out[31:24]),
        .beat_valid         (beat_valid[3]),
        .beat_ready         (beat_ready[3]),
        .beat_data          (beat_data[3]),
        .drain_valid        (drain_valid[3]),
        .drain_data         (drain_data[3]),
        .drain_word         (drain_word[3]),
        .drain_credit       (drain_credit[3]),
        .control_drain      (control_drain[3]),
        .control_clear_error(control_clear_error[3]),
        .status_ready       (status_ready[3]),
        .status_busy        (),
        .status_drain_done  (status_drain_done[3]),
        .status_error       (status_error[3]),
        .status_drop        (status_drop[3]),
        .dense_in_valid     (east_dense_valid),
        .dense_in_data      (east_dense_data),
        .dense_out_valid    (dense_out_valid[1]),
        .dense_out_data     (dense_out_data[511:256])
    );

    // Tie the spine scan outputs until the chains are stitched
    assign scan_out[40:32] = 9'd0;

    // Register slice status and port events
    always_ff @(posedge clk) begin
        if (core_rst) begin
            ready_seen <= 4'b0000;
            error_seen <= 4'b0000;
            drop_seen <= 4'b0000;
            done_seen <= 4'b0000;
            accepted_seen <= 4'b0000;
            transferred_seen <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            ready_seen <= status_ready;
            error_seen <= status_error;
            drop_seen <= status_drop;
            done_seen <= status_drain_done;
            accepted_seen <= accepted;
            transferred_seen <= wb_transferred;
            core_ready <= ready_seen == 4'b1111;
        end
    end

    // Receive commands from the register file
    gru_cdc_handshake #(
        .WIDTH(2)
    ) u_command_crossing (
        .scan_en  (scan_en),
        .src_clk  (pclk),
        .src_rst  (pclk_half_rst),
        .src_valid(command_valid),
        .src_ready(command_ready),
        .src_data (command_data),
        .dst_clk  (clk),
        .dst_rst  (clk_half_rst),
        .dst_valid(core_command_valid),
        .dst_ready(command_taken),
        .dst_data (core_command_data)
    );

    // Acknowledge a command one cycle after it is taken, so that core_idle has already fallen when the acknowledge reaches pclk.
    assign command_take = core_command_valid && !command_taken;

    always_ff @(posedge clk) begin
        if (clk_half_rst) begin
            command_taken <= 1'b0;
        end else begin
            command_taken <= command_take;
        end
    end

    assign drain_start = command_take && core_command_data[0] && core_ready && drain_state == DRAIN_IDLE;
    assign clear_start = command_take && core_command_data[1];

    // Sequence the drain
    always_comb begin
        drain_state_next = drain_state;
        case (drain_state)
            DRAIN_IDLE: begin
                if (drain_start) begin
                    drain_state_next = DRAIN_STOP;
                end
            end
            DRAIN_STOP: begin
                if (xbar_empty) begin
                    drain_state_next = DRAIN_START;
                end
            end
            DRAIN_START: begin
                drain_state_next = DRAIN_WAIT;
            end
            default: begin
                if (drain_done == 4'b1111 && drain_empty) begin
                    drain_state_next = DRAIN_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            drain_state <= DRAIN_IDLE;
            drain_done <= 4'b0000;
            control_drain <= 4'b0000;
            control_clear_error <= 4'b0000;
            clear_count_delay <= 3'b000;
            core_idle <= 1'b0;
        end else begin
            drain_state <= drain_state_next;
            drain_done <= drain_state == DRAIN_START ? 4'b0000 : drain_done | done_seen;
            control_drain <= {4{drain_state_next == DRAIN_START}};
            control_clear_error <= {4{clear_start}};
            clear_count_delay <= {clear_count_delay[1:0], control_clear_error[0]};
            core_idle <= core_ready && drain_state_next == DRAIN_IDLE;
        end
    end

    // Count drops, beats and words. A slice sets its error flag in the cycle of
    // its status_drop pulse and clears it three cycles after clear_start
    // (control_clear_error and the slice pin each register the clear). The
    // drop counters take the clear a cycle later, when drop_seen carries the
    // drop that the flag keeps: they restart from that drop and discard every
    // earlier one. The snapshot's error flags (error_counted) lag the flags by
    // as much as the counts lag status_drop, so the flags and counts of one
    // snapshot agree in every cycle.
    always_ff @(posedge clk) begin
        if (core_rst) begin
            error_counted <= 4'b0000;
            drop_count <= '0;
            beat_count <= '0;
            word_count <= 32'd0;
        end else begin
            error_counted <= error_seen;
            for (int s = 0; s < 4; s++) begin
                drop_count[s] <= clear_count_delay[2] ? 32'(drop_seen[s]) : drop_count[s] + 32'(drop_seen[s]);
                beat_count[s] <= beat_count[s] + 32'(accepted_seen[s]);
            end
            word_count <= word_count + 32'(transferred_seen);
        end
    end

    // Send snapshots to the register file
    assign snapshot_source = {word_count, beat_count, drop_count, error_counted};

    gru_cdc_handshake #(
        .WIDTH(292)
    ) u_snapshot_crossing (
        .scan_en  (scan_en),
        .src_clk  (clk),
        .src_rst  (clk_half_rst),
        .src_valid(1'b1),
        .src_ready(),
        .src_data (snapshot_source),
        .dst_clk  (pclk),
        .dst_rst  (pclk_half_rst),
        .dst_valid(snapshot_valid),
        .dst_ready(snapshot_ready),
        .dst_data (snapshot_data)
    );

    gru_apb_regs u_apb_regs (
        .pclk          (pclk),
        .rst           (apb_rst),
        .core_reset    (core_rst_in_pclk),
        .presetn       (presetn),
        .scan_en       (scan_en),
        .apb_addr      (apb_addr),
        .apb_sel       (apb_sel),
        .apb_enable    (apb_enable),
        .apb_write     (apb_write),
        .apb_wdata     (apb_wdata),
        .apb_rdata     (apb_rdata),
        .apb_ready     (apb_ready),
        .apb_slverr    (apb_slverr),
        .command_valid (command_valid),
        .command_ready (command_ready),
        .command_data  (command_data),
        .snapshot_valid(snapshot_valid),
        .snapshot_ready(snapshot_ready),
        .snapshot_data (snapshot_data),
        .core_ready    (core_ready),
        .core_idle     (core_idle)
    );

endmodule
