// Register block: AHB-Lite side on hclk and its loop partner on clk_core
`default_nettype none

module ldpc_regs (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire [31:0] hrdata,
    output wire        hresp,
    output wire        irq,

    input  wire        clk,
    input  wire        rst_n,
    output wire        cfg_enable,
    output wire [3:0]  cfg_max_iterations,
    output wire [1:0]  cfg_beta,
    output wire        bist_start,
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

    wire        loop_request;
    wire [1:0]  loop_acknowledge;
    wire        transfer_enable;
    wire [3:0]  transfer_max_iterations;
    wire [1:0]  transfer_beta;
    wire [3:0]  transfer_error_clear;
    wire        transfer_bist_start;
    wire [3:0]  snapshot_status;
    wire [3:0]  snapshot_error;
    wire [31:0] snapshot_codewords;
    wire [31:0] snapshot_failures;
    wire [29:0] snapshot_bist_fail;

    ldpc_regs_host u_host (
        .hclk                    (hclk),
        .hresetn                 (hresetn),
        .hsel                    (hsel),
        .haddr                   (haddr),
        .htrans                  (htrans),
        .hwrite                  (hwrite),
        .hsize                   (hsize),
        .hwdata                  (hwdata),
        .hready                  (hready),
        .hreadyout               (hreadyout),
        .hrdata                  (hrdata),
        .hresp                   (hresp),
        .irq                     (irq),
        .loop_request            (loop_request),
        .loop_acknowledge        (loop_acknowledge),
        .transfer_enable         (transfer_enable),
        .transfer_max_iterations (transfer_max_iterations),
        .transfer_beta           (transfer_beta),
        .transfer_error_clear    (transfer_error_clear),
        .transfer_bist_start     (transfer_bist_start),
        .snapshot_status         (snapshot_status),
        .snapshot_error          (snapshot_error),
        .snapshot_codewords      (snapshot_codewords),
        .snapshot_failures       (snapshot_failures),
        .snapshot_bist_fail      (snapshot_bist_fail)
    );

    ldpc_regs_core u_core (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .loop_request            (loop_request),
        .loop_acknowledge        (loop_acknowledge),
        .transfer_enable         (transfer_enable),
        .transfer_max_iterations (transfer_max_iterations),
        .transfer_beta           (transfer_beta),
        .transfer_error_clear    (transfer_error_clear),
        .transfer_bist_start     (transfer_bist_start),
        .snapshot_status         (snapshot_status),
        .snapshot_error          (snapshot_error),
        .snapshot_codewords      (snapshot_codewords),
        .snapshot_failures       (snapshot_failures),
        .snapshot_bist_fail      (snapshot_bist_fail),
        .cfg_enable              (cfg_enable),
        .cfg_max_iterations      (cfg_max_iterations),
        .cfg_beta                (cfg_beta),
        .bist_start              (bist_start),
        .core_busy               (core_busy),
        .err_tag                 (err_tag),
        .err_open                (err_open),
        .err_length              (err_length),
        .err_descriptor          (err_descriptor),
        .cnt_codeword            (cnt_codeword),
        .cnt_failure             (cnt_failure),
        .bist_running            (bist_running),
        .bist_done               (bist_done),
        .bist_fail               (bist_fail),
        .bist_fail_vector        (bist_fail_vector)
    );

endmodule

`default_nettype wire
