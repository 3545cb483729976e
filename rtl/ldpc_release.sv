// Release: descriptor queue, open bursts and lookups for the ingest, decoded-bit buffer and the output port
`default_nettype none

module ldpc_release
    import ldpc_pkg::*;
(
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,
    input  wire                         flush,

    input  wire                         desc_valid,
    output wire                         desc_ready,
    input  wire [63:0]                  desc_data,

    input  wire                         lookup_valid,
    input  wire [7:0]                   lookup_tag,
    output wire                         lookup_done,
    output wire                         lookup_hit,
    output wire [1:0]                   lookup_code,
    output wire [13:0]                  lookup_info_length,
    output wire                         lookup_burst_last,
    output wire [1:0]                   lookup_error,

    input  wire                         meta_valid,
    input  wire [7:0]                   meta_tag,
    input  wire [13:0]                  meta_info_length,
    input  wire [1:0]                   meta_code,
    input  wire                         meta_burst_last,

    output wire [1:0]                   dbuf_half_busy,
    input  wire                         dbuf_wr_valid,
    input  wire [DBUF_ADDRESS_BITS-1:0] dbuf_wr_address,
    input  wire [LANES-1:0]             dbuf_wr_data,
    input  wire                         dec_done,
    input  wire                         dec_fail,
    input  wire [3:0]                   dec_iterations,

    output wire                         out_valid,
    input  wire                         out_ready,
    output wire [63:0]                  out_data,
    output wire                         out_last,
    output wire [7:0]                   out_tag,
    output wire [7:0]                   out_status,

    output wire                         err_descriptor,
    output wire                         cnt_codeword,
    output wire                         cnt_failure,
    output wire                         busy,

    input  wire                         bist_enable,
    input  wire                         bist_write,
    input  wire                         bist_read,
    input  wire [8:0]                   bist_address,
    input  wire                         bist_data,
    input  wire                         bist_clear,
    output wire [1:0]                   bist_fail
);

    // Descriptor queue, open bursts and lookups
    ldpc_release_bursts u_bursts (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .flush              (flush),
        .desc_valid         (desc_valid),
        .desc_ready         (desc_ready),
        .desc_data          (desc_data),
        .lookup_valid       (lookup_valid),
        .lookup_tag         (lookup_tag),
        .lookup_done        (lookup_done),
        .lookup_hit         (lookup_hit),
        .lookup_code        (lookup_code),
        .lookup_info_length (lookup_info_length),
        .lookup_burst_last  (lookup_burst_last),
        .lookup_error       (lookup_error),
        .err_descriptor     (err_descriptor),
        .bist_enable        (bist_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_clear         (bist_clear),
        .bist_fail          (bist_fail[1])
    );

    // Records, decoded-bit buffer and output
    ldpc_release_output u_output (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .flush            (flush),
        .meta_valid       (meta_valid),
        .meta_tag         (meta_tag),
        .meta_info_length (meta_info_length),
        .meta_code        (meta_code),
        .meta_burst_last  (meta_burst_last),
        .dbuf_half_busy   (dbuf_half_busy),
        .dbuf_wr_valid    (dbuf_wr_valid),
        .dbuf_wr_address  (dbuf_wr_address),
        .dbuf_wr_data     (dbuf_wr_data),
        .dec_done         (dec_done),
        .dec_fail         (dec_fail),
        .dec_iterations   (dec_iterations),
        .out_valid        (out_valid),
        .out_ready        (out_ready),
        .out_data         (out_data),
        .out_last         (out_last),
        .out_tag          (out_tag),
        .out_status       (out_status),
        .cnt_codeword     (cnt_codeword),
        .cnt_failure      (cnt_failure),
        .busy             (busy),
        .bist_enable      (bist_enable),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_address     (bist_address),
        .bist_data        (bist_data),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail[0])
    );

endmodule

`default_nettype wire
