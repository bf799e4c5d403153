// Return crossbar

module gru_return_xbar (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_en,
    input  logic              accept_enable,

    input  logic [3:0]        ret_valid,
    output logic [3:0]        ret_ready,
    input  logic [3:0][1:0]   ret_slice,
    input  logic [3:0][391:0] ret_beat,
    output logic [3:0]        accepted,

    output logic [3:0]        beat_valid,
    input  logic [3:0]        beat_ready,
    output logic [3:0][391:0] beat_data,

    output logic              empty
);

    logic [3:0]        push;
    logic [3:0]        pop;
    logic [3:0][1:0]   skid_count;
    logic [3:0][1:0]   skid_count_next;
    logic [3:0]        head_valid;
    logic [3:0][1:0]   head_slice;
    logic [3:0][391:0] head_beat;
    logic [3:0][3:0]   grant;
    logic [3:0]        output_empty;

    assign push = ret_valid & ret_ready;
    assign accepted = push;

    // Buffer each return port, keeping the head in the first entry
    for (genvar n = 0; n < 4; n++) begin : g_port
        logic [1:0]   count;
        logic         ready;
        logic         first_load;
        logic         second_load;
        logic         first_clock;
        logic         second_clock;
        logic [393:0] first_entry;
        logic [393:0] second_entry;

        assign first_load = (push[n] && (count == 2'd0 || (count == 2'd1 && pop[n]))) || (pop[n] && count == 2'd2);
        assign second_load = push[n] && count == 2'd1 && !pop[n];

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

        // Take the port select from the ready register rather than the inverted full bit, so that the two selects are separate registers and the multiplexer maps to one AND-OR cell per bit.
        always_ff @(posedge first_clock) begin
            first_entry <= ({394{count[1]}} & second_entry) | ({394{ready}} & {ret_slice[n], ret_beat[n]});
        end

        always_ff @(posedge second_clock) begin
            second_entry <= {ret_slice[n], ret_beat[n]};
        end

        // Pop when any slice arbiter grants the head
        assign pop[n] = grant[0][n] || grant[1][n] || grant[2][n] || grant[3][n];
        assign skid_count_next[n] = count + 2'(push[n]) - 2'(pop[n]);

        always_ff @(posedge clk) begin
            if (rst) begin
                count <= 2'd0;
                ready <= 1'b0;
            end else begin
                count <= skid_count_next[n];
                ready <= accept_enable && skid_count_next[n] != 2'd2;
            end
        end

        assign skid_count[n] = count;
        assign ret_ready[n] = ready;
        assign head_valid[n] = count != 2'd0;
        assign head_slice[n] = first_entry[393:392];
        assign head_beat[n] = first_entry[391:0];
    end

    // Arbitrate and buffer for each slice
    for (genvar s = 0; s < 4; s++) begin : g_slice
        logic [3:0]        request;
        logic [3:0]        winner;
        logic [1:0]        last;
        logic [1:0]        candidate;
        logic [1:0]        credit;
        logic              credit_return;
        logic              granted;
        logic [391:0]      selected;
        logic [2:0]        write_slot;
        logic [2:0]        read_slot;
        logic [1:0]        count;
        logic [1:0]        count_next;
        logic              presented;
        logic              take;
        logic [2:0][391:0] entry;

        for (genvar n = 0; n < 4; n++) begin : g_request
            assign request[n] = head_valid[n] && head_slice[n] == 2'(s);
        end

        // Grant round robin, starting after the last granted port
        always_comb begin
            winner = 4'b0000;
            for (int step = 4; step >= 1; step--) begin
                candidate = last + 2'(step);
                if (request[candidate] && credit != 2'd0) begin
                    winner = 4'b0001 << candidate;
                end
            end
        end

        assign grant[s] = winner;
        assign granted = winner != 4'b0000;

        // Multiplex the granted head
        always_comb begin
            selected = '0;
            for (int n = 0; n < 4; n++) begin
                selected = selected | ({392{winner[n]}} & head_beat[n]);
            end
        end

        // Write the granted beat straight into the output buffer
        for (genvar k = 0; k < 3; k++) begin : g_entry
            logic         entry_clock;
            logic [391:0] stored;

            gru_clock_gate u_entry_gate (
                .clk      (clk),
                .enable   (granted && write_slot[k]),
                .scan_en  (scan_en),
                .gated_clk(entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                stored <= selected;
            end

            assign entry[k] = stored;
        end

        assign take = presented && beat_ready[s];
        assign count_next = count + 2'(granted) - 2'(take);

        always_ff @(posedge clk) begin
            if (rst) begin
                last <= 2'd3;
                credit <= 2'd3;
                credit_return <= 1'b0;
                write_slot <= 3'b001;
                read_slot <= 3'b001;
                count <= 2'd0;
                presented <= 1'b0;
            end else begin
                if (granted) begin
                    last <= {winner[3] || winner[2], winner[3] || winner[1]};
                    write_slot <= {write_slot[1:0], write_slot[2]};
                end
                if (take) begin
                    read_slot <= {read_slot[1:0], read_slot[2]};
                end
                credit <= credit - 2'(granted) + 2'(credit_return);
                credit_return <= take;
                count <= count_next;
                presented <= count_next != 2'd0;
            end
        end

        // Present the oldest entry
        assign beat_valid[s] = presented;
        assign beat_data[s] = ({392{read_slot[0]}} & entry[0]) | ({392{read_slot[1]}} & entry[1]) | ({392{read_slot[2]}} & entry[2]);
        assign output_empty[s] = count == 2'd0;

        // Check the fast path. A beat that finds its port, the other ports and its output buffer empty, with every credit home, is presented two cycles after it was accepted.
        logic [3:0] fast_candidate;
        logic       fast_start;
        logic [1:0] fast_watch;

        for (genvar n = 0; n < 4; n++) begin : g_fast
            logic [3:0] other;

            for (genvar m = 0; m < 4; m++) begin : g_other
                if (m == n) begin : g_self
                    assign other[m] = 1'b0;
                end else begin : g_peer
                    assign other[m] = skid_count[m] != 2'd0 || (push[m] && ret_slice[m] == 2'(s));
                end
            end

            assign fast_candidate[n] = push[n] && ret_slice[n] == 2'(s) && skid_count[n] == 2'd0 && other == 4'b0000;
        end

        assign fast_start = fast_candidate != 4'b0000 && count == 2'd0 && credit == 2'd3;

        always_ff @(posedge clk) begin
            if (rst) begin
                fast_watch <= 2'b00;
            end else begin
                fast_watch <= {fast_watch[0], fast_start};
            end
        end

        fast_path_latency: assert property (@(posedge clk) disable iff (rst) !fast_watch[1] || presented);
        output_overflow: assert property (@(posedge clk) disable iff (rst) !(granted && count == 2'd3 && !take));
    end

    // Report empty once no port can accept
    assign empty = skid_count == '0 && output_empty == 4'b1111 && ret_ready == 4'b0000;

    skid_overflow: assert property (@(posedge clk) disable iff (rst) (push & {skid_count[3][1], skid_count[2][1], skid_count[1][1], skid_count[0][1]}) == 4'b0000);

endmodule
