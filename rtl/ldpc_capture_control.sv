// Capture pulse controller for one functional clock in test mode
//
// Outside test mode the controller is held in reset and its clock gate is opened by the gate's test enable. In test
// mode a fall of scan_en, synchronized to the free-running clock, is a capture request: the controller withdraws its
// shift grant, waits until the stagger sequencer reports that it has stopped at phase 0, moves its clock mux to the
// functional clock and opens the gate for exactly two clock pulses. When scan_en rises again it moves the mux back
// to the shift clock and grants the shift clocks. Every mux change therefore happens with both mux inputs low.
`default_nettype none

module ldpc_capture_control (
    input  wire clk,
    input  wire test_mode,
    input  wire scan_en,
    input  wire stagger_idle,
    output reg  gate_open,
    output reg  shift_select,
    output reg  shift_grant
);

    localparam logic [2:0] CAPTURED = 3'd0;
    localparam logic [2:0] GRANTING = 3'd1;
    localparam logic [2:0] SHIFTING = 3'd2;
    localparam logic [2:0] STOPPING = 3'd3;
    localparam logic [2:0] SETTLING = 3'd4;
    localparam logic [2:0] PULSE1   = 3'd5;
    localparam logic [2:0] PULSE2   = 3'd6;

    wire scan_en_sync;
    wire idle_sync;

    reg [2:0] state;

    // Synchronizers, held in reset outside test mode
    sync_2ff u_scan_en_sync (
        .clk      (clk),
        .rst_n    (test_mode),
        .data_in  (scan_en),
        .data_out (scan_en_sync)
    );

    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_idle_sync (
        .clk      (clk),
        .rst_n    (test_mode),
        .data_in  (stagger_idle),
        .data_out (idle_sync)
    );

    // Sequence
    always @(posedge clk or negedge test_mode) begin
        if (!test_mode) begin
            state        <= CAPTURED;
            gate_open    <= 1'b0;
            shift_select <= 1'b0;
            shift_grant  <= 1'b0;
        end else begin
            case (state)
                CAPTURED: begin
                    if (scan_en_sync) begin
                        shift_select <= 1'b1;
                        state        <= GRANTING;
                    end
                end
                GRANTING: begin
                    // The sequencer must have seen the grant before it can be withdrawn, or a stale idle
                    // acknowledge could let the mux switch under a running shift clock.
                    shift_grant <= 1'b1;
                    if (shift_grant && !idle_sync) begin
                        state <= SHIFTING;
                    end
                end
                SHIFTING: begin
                    if (!scan_en_sync) begin
                        shift_grant <= 1'b0;
                        state       <= STOPPING;
                    end
                end
                STOPPING: begin
                    if (idle_sync) begin
                        shift_select <= 1'b0;
                        state        <= SETTLING;
                    end
                end
                SETTLING: begin
                    gate_open <= 1'b1;
                    state     <= PULSE1;
                end
                PULSE1: begin
                    state <= PULSE2;
                end
                PULSE2: begin
                    gate_open <= 1'b0;
                    state     <= CAPTURED;
                end
                default: begin
                    gate_open    <= 1'b0;
                    shift_select <= 1'b0;
                    shift_grant  <= 1'b0;
                    state        <= CAPTURED;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
