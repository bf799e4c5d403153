// Drain arbiter onto the writeback port

module gru_drain_arbiter (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,

    input  logic [3:0]        drain_valid,
    input  logic [3:0][127:0] drain_data,
    input  logic [3:0][9:0]   drain_word,
    output logic [3:0]        drain_credit,

    output logic              wb_valid,
    input  logic              wb_ready,
    output logic [127:0]      wb_data,
    output logic [11:0]       wb_index,
    output logic              transferred,

    output logic              empty
);

    logic [3:0]         pending;
    logic [3:0][137:0]  head;
    logic [3:0]         grant;
    logic [1:0]         last;
    logic [1:0]         candidate;
    logic               granted;
    logic [139:0]       selected;
    logic               out_valid;
    logic               out_free;
    logic               out_clock;
    logic [139:0]       out_word;
    logic               skid_valid;
    logic               skid_clock;
    logic [139:0]       skid_word;

    // Buffer the drain words of each slice, keeping the head in the first entry
    for (genvar s = 0; s < 4; s++) begin : g_buffer
        logic [1:0]   count;
        logic [1:0]   count_next;
        logic         room;
        logic         credit;
        logic         first_load;
        logic         second_load;
        logic         first_clock;
        logic         second_clock;
        logic [137:0] first_entry;
        logic [137:0] second_entry;

        assign first_load = (drain_valid[s] && (count == 2'd0 || (count == 2'd1 && grant[s]))) || (grant[s] && count == 2'd2);
        assign second_load = drain_valid[s] && ((count == 2'd1 && !grant[s]) || count == 2'd2);

        gru_clock_gate u_first_gate (
            .clk      (clk),
            .enable   (first_load),
            .scan_en  (scan_en),
            .gated_clk(first_clock)
        );

        gru_clock_gate u_second_gate (
            .clk      (clk),
            .enable   (second_load),
            .scan_en  (scan_en),
            .gated_clk(second_clock)
        );

        // Keep a separate register for the port select, so that the two selects are not one inverted signal and the multiplexer maps to one AND-OR cell per bit.
        always_ff @(posedge first_clock) begin
            first_entry <= ({138{count[1]}} & second_entry) | ({138{room}} & {drain_word[s], drain_data[s]});
        end

        always_ff @(posedge second_clock) begin
            second_entry <= {drain_word[s], drain_data[s]};
        end

        // Return a credit for every freed entry
        assign count_next = count + 2'(drain_valid[s]) - 2'(grant[s]);

        always_ff @(posedge clk) begin
            if (rst) begin
                count <= 2'd0;
                room <= 1'b1;
                credit <= 1'b0;
            end else begin
                count <= count_next;
                room <= count_next != 2'd2;
                credit <= grant[s];
            end
        end

        assign drain_credit[s] = credit;
        assign pending[s] = count != 2'd0;
        assign head[s] = first_entry;

        buffer_overflow: assert property (@(posedge clk) disable iff (rst) !(drain_valid[s] && count == 2'd2 && !grant[s]));
    end

    // Grant round robin while the skid entry is free
    always_comb begin
        grant = 4'b0000;
        for (int step = 4; step >= 1; step--) begin
            candidate = last + 2'(step);
            if (pending[candidate] && !skid_valid) begin
                grant = 4'b0001 << candidate;
            end
        end
    end

    assign granted = grant != 4'b0000;

    always_comb begin
        selected = '0;
        for (int s = 0; s < 4; s++) begin
            selected = selected | ({140{grant[s]}} & {2'(s), head[s]});
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            last <= 2'd3;
        end else if (granted) begin
            last <= {grant[3] || grant[2], grant[3] || grant[1]};
        end
    end

    // Buffer the writeback port
    assign out_free = !out_valid || wb_ready;
    assign transferred = out_valid && wb_ready;

    gru_clock_gate u_out_gate (
        .clk      (clk),
        .enable   (out_free && (skid_valid || granted)),
        .scan_en  (scan_en),
        .gated_clk(out_clock)
    );

    gru_clock_gate u_skid_gate (
        .clk      (clk),
        .enable   (!out_free && granted),
        .scan_en  (scan_en),
        .gated_clk(skid_clock)
    );

    // Grants wait while the skid entry is held, so the selected word is zero whenever the skid entry moves out.
    always_ff @(posedge out_clock) begin
        out_word <= ({140{skid_valid}} & skid_word) | selected;
    end

    always_ff @(posedge skid_clock) begin
        skid_word <= selected;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= skid_valid || granted;
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid || granted;
        end
    end

    assign wb_valid = out_valid;
    assign wb_index = out_word[139:128];
    assign wb_data = out_word[127:0];

    assign empty = pending == 4'b0000 && !out_valid && !skid_valid;

endmodule
