// Unit test of clock and test control: functional clocks and resets, capture pulses and the shift stagger
`timescale 1ns/1ps
`default_nettype none

module tb_clock;

    localparam realtime TCK_HALF = 25.0;

    reg        clk_core = 1'b0;
    reg        hclk = 1'b0;
    reg        tck = 1'b0;
    reg        rst_core_n = 1'b1;
    reg        hresetn = 1'b1;
    reg        trst_n = 1'b1;
    reg        test_mode = 1'b0;
    reg        scan_en = 1'b0;
    wire       core_clock;
    wire [3:0] slice_clock;
    wire       host_clock;
    wire       core_reset_n;
    wire       host_reset_n;
    wire       tap_reset_n;

    int        errors = 0;
    realtime   core_half = 4.0;
    realtime   hclk_half = 8.0;

    ldpc_clock_test dut (
        .clk_core     (clk_core),
        .hclk         (hclk),
        .tck          (tck),
        .rst_core_n   (rst_core_n),
        .hresetn      (hresetn),
        .trst_n       (trst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .core_clock   (core_clock),
        .slice_clock  (slice_clock),
        .host_clock   (host_clock),
        .core_reset_n (core_reset_n),
        .host_reset_n (host_reset_n),
        .tap_reset_n  (tap_reset_n)
    );

    wire [4:0] shift_clk = dut.shift_clk;

    // Free-running clocks with phases and small frequency offsets from the seed
    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        core_half = 4.0 + $urandom_range(0, 40) / 1000.0;
        hclk_half = 8.0 - $urandom_range(0, 60) / 1000.0;
        fork
            begin
                #($urandom_range(0, 7999) / 1000.0);
                forever #(core_half) clk_core = ~clk_core;
            end
            begin
                #($urandom_range(0, 15999) / 1000.0);
                forever #(hclk_half) hclk = ~hclk;
            end
            begin
                #($urandom_range(0, 49999) / 1000.0);
                forever #(TCK_HALF) tck = ~tck;
            end
        join_none
    end

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("%t ERROR %s", $realtime, message);
        end
    endtask

    // No clock output ever has a phase shorter than its source's half period
    realtime last_edge [6];
    wire [5:0] outputs = {host_clock, slice_clock, core_clock};

    for (genvar k = 0; k < 6; k++) begin : g_width
        always @(outputs[k]) begin
            realtime minimum;
            minimum = (k == 5) ? hclk_half : core_half;
            if (last_edge[k] > 0.0 && $realtime - last_edge[k] < minimum - 0.001) begin
                check(1'b0, $sformatf("clock output %0d has a %0.3f ns phase", k, $realtime - last_edge[k]));
            end
            last_edge[k] = $realtime;
        end
    end

    // Pulse counters, read and cleared by the test
    int core_pulses = 0;
    int host_pulses = 0;
    int slice_pulses [4] = '{0, 0, 0, 0};
    always @(posedge dut.core_gated_clock) core_pulses++;
    always @(posedge dut.hclk_gated_clock) host_pulses++;
    for (genvar s = 0; s < 4; s++) begin : g_slice_count
        always @(posedge slice_clock[s]) if (!dut.core_select) slice_pulses[s]++;
    end
    realtime last_capture_pulse = 0.0;
    realtime worst_capture = 0.0;
    always @(posedge dut.core_gated_clock) if (test_mode) last_capture_pulse = $realtime;
    always @(posedge dut.hclk_gated_clock) if (test_mode) last_capture_pulse = $realtime;
    int core_output_pulses = 0;
    int host_output_pulses = 0;
    always @(posedge core_clock) if (!dut.core_select) core_output_pulses++;
    always @(posedge host_clock) if (!dut.hclk_select) host_output_pulses++;

    // Shift clock edges
    realtime rise_time [5][$];
    realtime fall_time [5][$];
    for (genvar g = 0; g < 5; g++) begin : g_edges
        always @(posedge shift_clk[g]) rise_time[g].push_back($realtime);
        always @(negedge shift_clk[g]) fall_time[g].push_back($realtime);
    end
    realtime tck_rise [$];
    realtime tck_fall [$];
    always @(posedge tck) tck_rise.push_back($realtime);
    always @(negedge tck) tck_fall.push_back($realtime);

    function automatic bit near(input realtime value, input realtime expected);
        return (value - expected < 0.001) && (expected - value < 0.001);
    endfunction

    function automatic bit on_edge(input realtime when, input bit rising);
        if (rising) begin
            foreach (tck_rise[i]) if (near(tck_rise[i], when)) return 1'b1;
        end else begin
            foreach (tck_fall[i]) if (near(tck_fall[i], when)) return 1'b1;
        end
        return 1'b0;
    endfunction

    // Functional mode: gates open, muxes on the functional clocks, synchronized resets
    task automatic test_functional();
        int count_core = 0;
        int count_out = 0;
        realtime released;
        check(shift_clk === 5'd0, "shift clocks stopped in functional mode");
        fork
            repeat (100) @(posedge clk_core) count_core++;
            repeat (100) @(posedge core_clock) count_out++;
        join
        check(count_core == count_out, "core clock passes in functional mode");
        check(slice_clock === {4{core_clock}}, "slice clocks follow the core clock");
        @(posedge hclk);
        #1;
        check(host_clock === 1'b1, "host clock follows hclk");

        // Reset assertion is immediate, release on the second rising edge
        @(negedge clk_core);
        rst_core_n = 1'b0;
        #0.1;
        check(core_reset_n === 1'b0, "core reset asserts at once");
        #40;
        rst_core_n = 1'b1;
        @(posedge clk_core);
        #0.1;
        check(core_reset_n === 1'b0, "core reset held after the first edge");
        @(posedge clk_core);
        #0.1;
        check(core_reset_n === 1'b1, "core reset released after the second edge");
        @(negedge hclk);
        hresetn = 1'b0;
        #0.1;
        check(host_reset_n === 1'b0, "hclk reset asserts at once");
        #70;
        hresetn = 1'b1;
        repeat (2) @(posedge hclk);
        #0.1;
        check(host_reset_n === 1'b1, "hclk reset released");
        @(negedge tck);
        trst_n = 1'b0;
        #0.1;
        check(tap_reset_n === 1'b0, "tck reset asserts at once");
        #100;
        trst_n = 1'b1;
        repeat (2) @(posedge tck);
        #0.1;
        check(tap_reset_n === 1'b1, "tck reset released");
    endtask

    // Shift for a number of periods, then check the stagger waveform of the last full periods
    int start_edges [$];

    task automatic shift_and_check(input int periods);
        int      first_rise_edge;
        realtime start;
        foreach (rise_time[g]) begin
            rise_time[g].delete();
            fall_time[g].delete();
        end
        tck_rise.delete();
        tck_fall.delete();

        // scan_en rises a quarter period after a falling tck edge, so it is set up for the next rising edge
        @(negedge tck);
        #(TCK_HALF / 2);
        scan_en = 1'b1;
        start = $realtime;
        @(posedge shift_clk[0]);
        first_rise_edge = 0;
        foreach (tck_rise[i]) if (tck_rise[i] > start && tck_rise[i] <= $realtime) first_rise_edge++;
        start_edges.push_back(first_rise_edge);
        repeat (periods) @(posedge shift_clk[0]);
        #1;

        // Every group: 50 ns high, 150 ns period, rises 25 ns after the group before, on the right tck edge
        for (int g = 0; g < 5; g++) begin
            check(rise_time[g].size() >= periods, $sformatf("g%0d rose %0d times", g, rise_time[g].size()));
            for (int i = 0; i < rise_time[g].size() && i < fall_time[g].size(); i++) begin
                check(near(fall_time[g][i] - rise_time[g][i], 2 * TCK_HALF),
                      $sformatf("g%0d high for %0.3f ns", g, fall_time[g][i] - rise_time[g][i]));
                check(on_edge(rise_time[g][i], g % 2 == 0), $sformatf("g%0d rises off its tck edge", g));
                if (i > 0) check(near(rise_time[g][i] - rise_time[g][i - 1], 6 * TCK_HALF),
                                 $sformatf("g%0d period %0.3f ns", g, rise_time[g][i] - rise_time[g][i - 1]));
                if (g > 0) check(near(rise_time[g][i] - rise_time[g - 1][i], TCK_HALF),
                                 $sformatf("g%0d rises %0.3f ns after g%0d", g, rise_time[g][i] - rise_time[g - 1][i], g - 1));
            end
        end
        check(core_clock === shift_clk[0] && host_clock === shift_clk[0], "top clocks on g0 in shift");
        check(slice_clock === shift_clk[4:1], "slice clocks on g1 to g4 in shift");
    endtask

    // Capture: scan_en falls at a chosen phase, exactly two pulses on every functional clock output
    task automatic capture(input realtime offset);
        realtime fall;
        core_pulses        = 0;
        host_pulses        = 0;
        core_output_pulses = 0;
        host_output_pulses = 0;
        slice_pulses       = '{0, 0, 0, 0};
        @(negedge tck);
        #(offset);
        scan_en = 1'b0;
        fall = $realtime;
        #(12 * 2 * TCK_HALF);
        if (last_capture_pulse - fall > worst_capture) worst_capture = last_capture_pulse - fall;
        check(shift_clk === 5'd0, "sequencer stopped in capture");
        check(core_pulses == 2 && core_output_pulses == 2,
              $sformatf("core capture pulses %0d at the gate, %0d at the mux", core_pulses, core_output_pulses));
        check(host_pulses == 2 && host_output_pulses == 2,
              $sformatf("hclk capture pulses %0d at the gate, %0d at the mux", host_pulses, host_output_pulses));
        for (int s = 0; s < 4; s++) check(slice_pulses[s] == 2, $sformatf("slice %0d capture pulses %0d", s, slice_pulses[s]));
    endtask

    initial begin
        #0.5;
        rst_core_n = 1'b0;
        hresetn    = 1'b0;
        trst_n     = 1'b0;
        #200;
        rst_core_n = 1'b1;
        hresetn    = 1'b1;
        trst_n     = 1'b1;
        #100;
        test_functional();

        // Test mode: resets bypassed, gates closed until a capture
        test_mode = 1'b1;
        #1;
        rst_core_n = 1'b0;
        #0.1;
        check(core_reset_n === 1'b0, "core reset from the pin in test mode");
        rst_core_n = 1'b1;
        #0.1;
        check(core_reset_n === 1'b1, "core reset release from the pin in test mode");
        core_pulses = 0;
        #500;
        check(core_pulses == 0, "gate closed in test mode before the first shift");

        // Shift and capture cycles with scan_en falling at many phases
        for (int trial = 0; trial < 40; trial++) begin
            shift_and_check(3 + trial % 3);
            capture((trial * 7.919) - 50.0 * $floor(trial * 7.919 / 50.0));
        end

        // A short capture: scan_en back high before the controllers finish still gives two pulses
        shift_and_check(3);
        core_pulses = 0;
        host_pulses = 0;
        @(negedge tck);
        scan_en = 1'b0;
        #(3 * 2 * TCK_HALF);
        shift_and_check(3);
        check(core_pulses == 2 && host_pulses == 2, $sformatf("short capture pulses %0d, %0d", core_pulses, host_pulses));

        // The first g0 edge comes on the same tck edge after scan_en rises every time
        foreach (start_edges[i]) begin
            if (i < 41) check(start_edges[i] == start_edges[0], $sformatf("shift %0d started on tck edge %0d, not %0d",
                                                                i, start_edges[i], start_edges[0]));
        end
        $display("first shift_clk_g0 rise on rising tck edge %0d after scan_en rises", start_edges[0]);
        $display("last capture pulse at most %0.1f ns after scan_en falls", worst_capture);

        // Back to functional mode
        scan_en   = 1'b0;
        #(12 * 2 * TCK_HALF);
        test_mode = 1'b0;
        #100;
        test_functional();

        if (errors != 0) $fatal(1, "tb_clock FAILED with %0d errors", errors);
        $display("tb_clock PASSED");
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "tb_clock timed out");
    end

endmodule

`default_nettype wire
