// Core end of the register loop: configuration copies, error flags, counters and the snapshot
//
// When the synchronized request differs from the acknowledge, the core loads its configuration from the host's
// transfer register, applies the error clear and BIST start carried with it, takes a snapshot of its status and
// copies the request into the acknowledge. Copying rather than toggling lets the loop restart by itself after a
// reset of either end. A transfer that was pending across a core reset may already have been taken before it, so
// the reload that the refilled synchronizer makes right after the reset takes the configuration and drops the BIST
// start, which would otherwise run a second time.
`default_nettype none

module ldpc_regs_core (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        loop_request,
    output reg         loop_acknowledge,
    input  wire        transfer_enable,
    input  wire [3:0]  transfer_max_iterations,
    input  wire [1:0]  transfer_beta,
    input  wire [3:0]  transfer_error_clear,
    input  wire        transfer_bist_start,
    output reg  [3:0]  snapshot_status,
    output reg  [3:0]  snapshot_error,
    output reg  [31:0] snapshot_codewords,
    output reg  [31:0] snapshot_failures,
    output reg  [29:0] snapshot_bist_fail,

    output reg         cfg_enable,
    output reg  [3:0]  cfg_max_iterations,
    output reg  [1:0]  cfg_beta,
    output reg         bist_start,

    input  wire        core_busy,
    input  wire        err_tag,
    input  wire        err_open,
    input  wire        err_length,
    input  wire        err_descriptor,
    input  wire        cnt_codeword,
    input  wire        cnt_failure,
    input  wire        bist_running,
    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire [29:0] bist_fail_vector
);

    wire        request_sync;
    reg  [2:0]  primed;
    reg  [3:0]  error_flags;
    reg  [31:0] codewords;
    reg  [31:0] failures;

    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (loop_request),
        .data_out (request_sync)
    );

    wire       reload      = (request_sync != loop_acknowledge);
    wire [3:0] error_event = {err_descriptor, err_length, err_open, err_tag};
    wire [3:0] error_clear = reload ? transfer_error_clear : 4'd0;
    wire [3:0] error_next  = (error_flags & ~error_clear) | error_event;

    // Error flags and counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_flags <= 4'd0;
            codewords   <= 32'd0;
            failures    <= 32'd0;
        end else begin
            error_flags <= error_next;
            if (cnt_codeword) begin
                codewords <= codewords + 32'd1;
            end
            if (cnt_failure) begin
                failures <= failures + 32'd1;
            end
        end
    end

    // Reload from the host side, with max_iterations outside 1 to 8 taken as 8
    wire       iterations_legal = (transfer_max_iterations != 4'd0) && (transfer_max_iterations <= 4'd8);
    wire [3:0] iterations       = iterations_legal ? transfer_max_iterations : 4'd8;

    // Reloads within three cycles of the reset's release come from a request that was set before it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            primed <= 3'd0;
        end else begin
            primed <= {primed[1:0], 1'b1};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_acknowledge   <= 1'b0;
            cfg_enable         <= 1'b1;
            cfg_max_iterations <= 4'd8;
            cfg_beta           <= 2'd1;
            bist_start         <= 1'b0;
        end else begin
            bist_start <= 1'b0;
            if (reload) begin
                loop_acknowledge   <= request_sync;
                cfg_enable         <= transfer_enable;
                cfg_max_iterations <= iterations;
                cfg_beta           <= transfer_beta;
                bist_start         <= transfer_bist_start & primed[2];
            end
        end
    end

    // Snapshot, held from one acknowledge to the next while the host samples it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_status    <= 4'd0;
            snapshot_error     <= 4'd0;
            snapshot_codewords <= 32'd0;
            snapshot_failures  <= 32'd0;
            snapshot_bist_fail <= 30'd0;
        end else if (reload) begin
            snapshot_status    <= {bist_fail, bist_done, bist_running, core_busy};
            snapshot_error     <= error_next;
            snapshot_codewords <= codewords;
            snapshot_failures  <= failures;
            snapshot_bist_fail <= bist_fail_vector;
        end
    end

endmodule

`default_nettype wire
