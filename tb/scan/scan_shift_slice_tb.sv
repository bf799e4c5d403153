// Slice scan shift bench

`timescale 1ns/1ps

module scan_shift_slice_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 65536;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
    string stimulus_file;
    int cycles;

    // Shift mode, with every functional input held at 0
    gru_slice dut (
        .clk(clk),
        .rst_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .beat_valid(1'b0),
        .beat_ready(),
        .beat_data(392'd0),
        .drain_valid(),
        .drain_data(),
        .drain_word(),
        .drain_credit(1'b0),
        .control_drain(1'b0),
        .control_clear_error(1'b0),
        .status_ready(),
        .status_busy(),
        .status_drain_done(),
        .status_error(),
        .status_drop(),
        .dense_in_valid(1'b0),
        .dense_in_data(256'd0),
        .dense_out_valid(),
        .dense_out_data()
    );

    `include "scan_shift_run.svh"

endmodule
