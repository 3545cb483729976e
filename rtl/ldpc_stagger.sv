// Shift clock stagger sequencer for the five scan groups
//
// A three-flop ring on the rising edge of tck makes shift_clk_g0, g2 and g4, and two flops on the falling edge
// copy g0 and g2 into g1 and g3, so the groups rise 25 ns apart and each stays high for one tck period. The ring
// runs only while scan_en is high and both capture controllers have granted the shift clocks, and it starts a
// fixed number of tck cycles after scan_en rises, so the tester knows the phase. A stopped ring holds every group
// low, which is phase 0, and a clock gate on each group stops it at once when scan_en falls. The idle outputs tell each controller that the ring has seen its grant withdrawn and has
// stopped.
`default_nettype none

module ldpc_stagger #(
    parameter int START_DELAY = 4
) (
    input  wire       tck,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       grant_core,
    input  wire       grant_hclk,
    output reg        idle_core,
    output reg        idle_hclk,
    output wire [4:0] shift_clk
);

    wire scan_en_sync;
    wire grant_core_sync;
    wire grant_hclk_sync;

    reg [2:0] start_count;
    reg [2:0] ring;
    reg       group1;
    reg       group3;

    // Synchronizers, held in reset outside test mode
    sync_2ff u_scan_en_sync (
        .clk      (tck),
        .rst_n    (test_mode),
        .data_in  (scan_en),
        .data_out (scan_en_sync)
    );

    sync_2ff u_grant_core_sync (
        .clk      (tck),
        .rst_n    (test_mode),
        .data_in  (grant_core),
        .data_out (grant_core_sync)
    );

    sync_2ff u_grant_hclk_sync (
        .clk      (tck),
        .rst_n    (test_mode),
        .data_in  (grant_hclk),
        .data_out (grant_hclk_sync)
    );

    // Start delay after scan_en rises
    wire start_reached = (start_count == START_DELAY[2:0]);
    wire run           = start_reached & grant_core_sync & grant_hclk_sync;

    always @(posedge tck or negedge test_mode) begin
        if (!test_mode) begin
            start_count <= 3'd0;
        end else if (!scan_en_sync) begin
            start_count <= 3'd0;
        end else if (!start_reached) begin
            start_count <= start_count + 3'd1;
        end
    end

    // Rising-edge ring for g0, g2 and g4
    always @(posedge tck or negedge test_mode) begin
        if (!test_mode) begin
            ring <= 3'b000;
        end else if (!run) begin
            ring <= 3'b000;
        end else if (ring == 3'b000) begin
            ring <= 3'b001;
        end else begin
            ring <= {ring[1:0], ring[2]};
        end
    end

    // Falling-edge copies for g1 and g3
    always @(negedge tck or negedge test_mode) begin
        if (!test_mode) begin
            group1 <= 1'b0;
            group3 <= 1'b0;
        end else begin
            group1 <= ring[0];
            group3 <= ring[1];
        end
    end

    // Stop acknowledge to each capture controller
    wire stopped = (ring == 3'b000) & ~group1 & ~group3;

    always @(posedge tck or negedge test_mode) begin
        if (!test_mode) begin
            idle_core <= 1'b1;
            idle_hclk <= 1'b1;
        end else begin
            idle_core <= ~grant_core_sync & stopped;
            idle_hclk <= ~grant_hclk_sync & stopped;
        end
    end

    // Group clock gates
    // The ring sees scan_en through a synchronizer and runs on for two or three tck edges after it falls, while the
    // flops see scan_en at once. The gates take scan_en directly, so no group rises again once it has fallen and the
    // capture pulses alone reach the flops.
    wire [4:0] group_clock = {ring[2], group3, ring[1], group1, ring[0]};
    wire [4:0] gated_clock;

    generate
        for (genvar group = 0; group < 5; group++) begin : g_gate
            clock_gate u_gate (
                .clk         (group_clock[group]),
                .enable      (scan_en),
                .test_enable (1'b0),
                .gated_clk   (gated_clock[group])
            );
        end
    endgenerate

    // Shift clock buffers, the points that the shift clocks are defined on
    clock_buffer u_shift_buf0 (
        .clk_in  (gated_clock[0]),
        .clk_out (shift_clk[0])
    );

    clock_buffer u_shift_buf1 (
        .clk_in  (gated_clock[1]),
        .clk_out (shift_clk[1])
    );

    clock_buffer u_shift_buf2 (
        .clk_in  (gated_clock[2]),
        .clk_out (shift_clk[2])
    );

    clock_buffer u_shift_buf3 (
        .clk_in  (gated_clock[3]),
        .clk_out (shift_clk[3])
    );

    clock_buffer u_shift_buf4 (
        .clk_in  (gated_clock[4]),
        .clk_out (shift_clk[4])
    );

endmodule

`default_nettype wire
