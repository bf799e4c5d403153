// Top scan shift bench

`timescale 1ns/1ps

module scan_shift_top_tb;

    localparam int CHAINS = 41;
    localparam int MAX_CYCLES = 65536;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
    string stimulus_file;
    int cycles;

    // Shift mode, with pclk in phase with clk and every functional input held at 0
    gru_top dut (
        .clk(clk),
        .rst_n(1'b1),
        .pclk(clk),
        .presetn(1'b1),
        .ret0_valid(1'b0),
        .ret1_valid(1'b0),
        .ret2_valid(1'b0),
        .ret3_valid(1'b0),
        .ret0_ready(),
        .ret1_ready(),
        .ret2_ready(),
        .ret3_ready(),
        .ret0_slice(2'd0),
        .ret1_slice(2'd0),
        .ret2_slice(2'd0),
        .ret3_slice(2'd0),
        .ret0_beat(392'd0),
        .ret1_beat(392'd0),
        .ret2_beat(392'd0),
        .ret3_beat(392'd0),
        .wb_valid(),
        .wb_ready(1'b0),
        .wb_data(),
        .wb_index(),
        .dense_in_valid(2'd0),
        .dense_in_data(512'd0),
        .dense_out_valid(),
        .dense_out_data(),
        .apb_addr(12'd0),
        .apb_sel(1'b0),
        .apb_enable(1'b0),
        .apb_write(1'b0),
        .apb_wdata(32'd0),
        .apb_rdata(),
        .apb_ready(),
        .apb_slverr(),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    `include "scan_shift_run.svh"

endmodule
