// Scan shift sequence

// Drive scan_in while the clock is low, print scan_out just before each rising edge
initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
        $display("scan_shift_tb: FAIL give +stimulus=FILE and +cycles=N");
        $fatal(1);
    end
    if (cycles > MAX_CYCLES) begin
        $display("scan_shift_tb: FAIL %0d cycles is more than %0d", cycles, MAX_CYCLES);
        $fatal(1);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
        scan_in = stimulus[cycle];
        #4;
        $display("out %0d %b", cycle, scan_out);
        #1;
        clk = 1'b1;
        #5;
        clk = 1'b0;
        if (cycle % 256 == 255) begin
            $display("scan_shift_tb: %0d of %0d cycles", cycle + 1, cycles);
        end
    end
    $display("scan_shift_tb: done");
    $finish;
end
