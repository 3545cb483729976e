// Core end of the register loop: configuration copies, error flags, counters and the snapshot
//
// When the synchronized request has no acknowledge, the core decides a load, and on the next cycle it takes its
// configuration from the host's transfer register, applies the error clear and BIST start carried with it, takes a
// snapshot of its status and acknowledges the request value on that value's own line. A core reset clears both
// lines, which the host never reads as an acknowledge, so the loop restarts by itself and the host copies nothing
// until the first load after the reset has rewritten the snapshot. That first load takes only the snapshot, because
// its transfer may already have been taken before the reset, when a BIST start in it would run a second time, or may
// never have been written since power-on.
`default_nettype none

module ldpc_regs_core (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        loop_request,
    output reg  [1:0]  loop_acknowledge,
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
    reg  [1:0]  primed;
    reg         take;
    reg  [3:0]  error_flags;
    reg  [31:0] codewords;
    reg  [31:0] failures;

    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (loop_request),
        .data_out (request_sync)
    );

    // The synchronizer holds its reset value for two cycles after the release, so no load is decided from it then
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            primed <= 2'd0;
        end else begin
            primed <= {primed[0], 1'b1};
        end
    end

    // Every load runs from the take register. A reset only clears it, so its assertion can never start a load.
    wire reload = primed[1] & ~take & ~loop_acknowledge[request_sync];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take <= 1'b0;
        end else begin
            take <= reload;
        end
    end

    // The first load after a reset finds both acknowledge lines low
    wire resumed = |loop_acknowledge;

    wire [3:0] error_event = {err_descriptor, err_length, err_open, err_tag};
    wire [3:0] error_clear = (take & resumed) ? transfer_error_clear : 4'd0;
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

    // Load from the host side, with max_iterations outside 1 to 8 taken as 8
    wire       iterations_legal = (transfer_max_iterations != 4'd0) && (transfer_max_iterations <= 4'd8);
    wire [3:0] iterations       = iterations_legal ? transfer_max_iterations : 4'd8;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_acknowledge   <= 2'b00;
            cfg_enable         <= 1'b1;
            cfg_max_iterations <= 4'd8;
            cfg_beta           <= 2'd1;
            bist_start         <= 1'b0;
        end else begin
            bist_start <= 1'b0;
            if (take) begin
                loop_acknowledge <= request_sync ? 2'b10 : 2'b01;
            end
            if (take && resumed) begin
                cfg_enable         <= transfer_enable;
                cfg_max_iterations <= iterations;
                cfg_beta           <= transfer_beta;
                bist_start         <= transfer_bist_start;
            end
        end
    end

    // Snapshot. It has no reset, so a core reset never changes it while the host copies it. Only a load writes
    // it, and the host copies it only after the acknowledge of that load, so it is always written before it is read.
    always @(posedge clk) begin
        if (take) begin
            snapshot_status    <= {bist_fail, bist_done, bist_running, core_busy};
            snapshot_error     <= error_next;
            snapshot_codewords <= codewords;
            snapshot_failures  <= failures;
            snapshot_bist_fail <= bist_fail_vector;
        end
    end

endmodule

`default_nettype wire
