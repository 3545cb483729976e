// Clocks, resets and test-mode clocking of the decoder
//
// Each functional clock (clk_core, hclk) reaches its flops through a capture gate and a clock mux. In functional
// mode the gates are open and the muxes pass the gated clocks. In test mode a capture controller per clock and the
// stagger sequencer on tck hand the muxes between the shift clocks and two-pulse capture bursts, so that a mux
// select changes only while both of its inputs are low. The three resets are synchronized here, and test mode
// bypasses the synchronizers.
`default_nettype none

module ldpc_clock_test (
    input  wire       clk_core,
    input  wire       hclk,
    input  wire       tck,
    input  wire       rst_core_n,
    input  wire       hresetn,
    input  wire       trst_n,
    // The static test_mode resets the test-mode controllers and also drives the gates' test enable
    /* verilator lint_off SYNCASYNCNET */
    input  wire       test_mode,
    /* verilator lint_on SYNCASYNCNET */
    input  wire       scan_en,
    output wire       core_clock,
    output wire [3:0] slice_clock,
    output wire       host_clock,
    output wire       core_reset_n,
    output wire       host_reset_n,
    output wire       tap_reset_n
);

    wire       functional_mode = ~test_mode;

    wire       core_gate_open;
    wire       core_select;
    wire       core_grant;
    wire       core_gated_clock;
    wire       hclk_gate_open;
    wire       hclk_select;
    wire       hclk_grant;
    wire       hclk_gated_clock;
    wire       idle_core;
    wire       idle_hclk;
    wire [4:0] shift_clk;

    // Capture controllers
    ldpc_capture_control u_capture_core (
        .clk          (clk_core),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .stagger_idle (idle_core),
        .gate_open    (core_gate_open),
        .shift_select (core_select),
        .shift_grant  (core_grant)
    );

    ldpc_capture_control u_capture_hclk (
        .clk          (hclk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .stagger_idle (idle_hclk),
        .gate_open    (hclk_gate_open),
        .shift_select (hclk_select),
        .shift_grant  (hclk_grant)
    );

    // Capture gates, held open by the test enable in functional mode
    clock_gate u_gate_core (
        .clk         (clk_core),
        .enable      (core_gate_open),
        .test_enable (functional_mode),
        .gated_clk   (core_gated_clock)
    );

    clock_gate u_gate_hclk (
        .clk         (hclk),
        .enable      (hclk_gate_open),
        .test_enable (functional_mode),
        .gated_clk   (hclk_gated_clock)
    );

    // Shift clock stagger
    ldpc_stagger u_stagger (
        .tck        (tck),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .grant_core (core_grant),
        .grant_hclk (hclk_grant),
        .idle_core  (idle_core),
        .idle_hclk  (idle_hclk),
        .shift_clk  (shift_clk)
    );

    // Group clock muxes
    clock_mux u_mux_core (
        .clk0    (core_gated_clock),
        .clk1    (shift_clk[0]),
        .select  (core_select),
        .clk_out (core_clock)
    );

    clock_mux u_mux_hclk (
        .clk0    (hclk_gated_clock),
        .clk1    (shift_clk[0]),
        .select  (hclk_select),
        .clk_out (host_clock)
    );

    clock_mux u_mux_slice0 (
        .clk0    (core_gated_clock),
        .clk1    (shift_clk[1]),
        .select  (core_select),
        .clk_out (slice_clock[0])
    );

    clock_mux u_mux_slice1 (
        .clk0    (core_gated_clock),
        .clk1    (shift_clk[2]),
        .select  (core_select),
        .clk_out (slice_clock[1])
    );

    clock_mux u_mux_slice2 (
        .clk0    (core_gated_clock),
        .clk1    (shift_clk[3]),
        .select  (core_select),
        .clk_out (slice_clock[2])
    );

    clock_mux u_mux_slice3 (
        .clk0    (core_gated_clock),
        .clk1    (shift_clk[4]),
        .select  (core_select),
        .clk_out (slice_clock[3])
    );

    // Reset synchronizers, each on the clock of the flops that it resets
    reset_sync u_reset_core (
        .clk       (core_clock),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    reset_sync u_reset_hclk (
        .clk       (host_clock),
        .rst_in_n  (hresetn),
        .test_mode (test_mode),
        .rst_out_n (host_reset_n)
    );

    reset_sync u_reset_tck (
        .clk       (tck),
        .rst_in_n  (trst_n),
        .test_mode (test_mode),
        .rst_out_n (tap_reset_n)
    );

`ifndef SYNTHESIS
    // Capture pulses counted at each gate output, two due for each rise of the gate enable
    reg       core_gate_open_last;
    reg       hclk_gate_open_last;
    reg [3:0] core_pulse_count;
    reg [3:0] core_pulse_expected;
    reg [3:0] hclk_pulse_count;
    reg [3:0] hclk_pulse_expected;

    always @(posedge core_gated_clock or negedge test_mode) begin
        if (!test_mode) begin
            core_pulse_count <= 4'd0;
        end else begin
            core_pulse_count <= core_pulse_count + 4'd1;
        end
    end

    always @(posedge clk_core or negedge test_mode) begin
        if (!test_mode) begin
            core_gate_open_last  <= 1'b0;
            core_pulse_expected <= 4'd0;
        end else begin
            core_gate_open_last <= core_gate_open;
            if (core_gate_open && !core_gate_open_last) begin
                core_pulse_expected <= core_pulse_expected + 4'd2;
            end
        end
    end

    always @(posedge hclk_gated_clock or negedge test_mode) begin
        if (!test_mode) begin
            hclk_pulse_count <= 4'd0;
        end else begin
            hclk_pulse_count <= hclk_pulse_count + 4'd1;
        end
    end

    always @(posedge hclk or negedge test_mode) begin
        if (!test_mode) begin
            hclk_gate_open_last  <= 1'b0;
            hclk_pulse_expected <= 4'd0;
        end else begin
            hclk_gate_open_last <= hclk_gate_open;
            if (hclk_gate_open && !hclk_gate_open_last) begin
                hclk_pulse_expected <= hclk_pulse_expected + 4'd2;
            end
        end
    end

    core_two_pulses: assert property (
        @(posedge clk_core) disable iff (!test_mode)
        (!core_gate_open && !$past(core_gate_open)) |-> (core_pulse_count == core_pulse_expected)
    );

    hclk_two_pulses: assert property (
        @(posedge hclk) disable iff (!test_mode)
        (!hclk_gate_open && !$past(hclk_gate_open)) |-> (hclk_pulse_count == hclk_pulse_expected)
    );

    // Mux selects change only with the gate closed and every shift clock low
    core_mux_quiet: assert property (
        @(posedge clk_core) disable iff (!test_mode)
        $changed(core_select) |->
            (!core_gate_open && !$past(core_gate_open) && shift_clk == 5'd0 && $past(shift_clk) == 5'd0)
    );

    hclk_mux_quiet: assert property (
        @(posedge hclk) disable iff (!test_mode)
        $changed(hclk_select) |->
            (!hclk_gate_open && !$past(hclk_gate_open) && shift_clk == 5'd0 && $past(shift_clk) == 5'd0)
    );
`endif

endmodule

`default_nettype wire
