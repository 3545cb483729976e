// Tobago-LDPC decoder top level
//
// The top holds the posterior banks with their rotators, the layer scheduler, ingest and release, and the control
// units (clocks and test, registers, TAP, BIST) around four check-node slices. While the BIST runs, or while the
// synchronized core reset is asserted, the decoder takes no input and offers no output. The handshakes are gated on
// both sides of each port, so that no unit sees a transfer that the port did not make.
`default_nettype none

module ldpc_dec
    import ldpc_pkg::*;
    import ldpc_sched_pkg::ROM_ROTATION_BITS;
(
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        llr_valid,
    output wire        llr_ready,
    input  wire [47:0] llr_data,
    input  wire [7:0]  llr_tag,
    input  wire        llr_last,
    input  wire        desc_valid,
    output wire        desc_ready,
    input  wire [63:0] desc_data,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,
    output wire        out_last,
    output wire [7:0]  out_tag,
    output wire [7:0]  out_status,
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]  hburst,
    input  wire [3:0]  hprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire [31:0] hrdata,
    output wire        hresp,
    output wire        irq,
    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    input  wire        trst_n,
    output wire        tdo,
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [19:0] scan_out
);

    // Clocks and resets
    wire                 core_clock;
    wire [SLICES-1:0]    slice_clock;
    wire                 host_clock;
    wire                 core_reset_n;
    wire                 host_reset_n;
    wire                 tap_reset_n;

    // Configuration, status and events
    wire                 cfg_enable;
    wire [3:0]           cfg_max_iterations;
    wire [BETA_BITS-1:0] cfg_beta;
    wire                 sched_busy;
    wire                 ingest_busy;
    wire                 release_busy;
    wire                 err_tag;
    wire                 err_open;
    wire                 err_length;
    wire                 err_descriptor;
    wire                 cnt_codeword;
    wire                 cnt_failure;

    // BIST
    wire                 register_bist_start;
    wire                 tap_bist_start;
    wire                 flush;
    wire                 bist_active;
    wire                 bist_enable;
    wire                 bist_write;
    wire                 bist_read;
    wire [8:0]           bist_address;
    wire                 bist_data;
    wire                 bist_clear;
    wire [11:0]          bank_bist_fail;
    wire [1:0]           release_bist_fail;
    wire                 slice_bist_start;
    wire [SLICES-1:0]    slice_bist_done;
    wire [4*SLICES-1:0]  slice_bist_fail;
    wire                 bist_running;
    wire                 bist_done;
    wire                 bist_fail;
    wire [29:0]          bist_fail_vector;

    // Port gating
    // A register at each edge clears as the core reset asserts and opens the ports one cycle after its release, so
    // that the reset tree, which spans the die from the south-west corner, never reaches a port within the cycle.
    reg                  west_open;
    reg                  east_open;
    wire                 west_ports_open = west_open & ~bist_active;
    wire                 east_ports_open = east_open & ~bist_active;
    wire                 ingest_llr_ready;
    wire                 release_desc_ready;
    wire                 release_out_valid;
    wire                 release_out_last;
    wire [7:0]           release_out_tag;
    wire [7:0]           release_out_status;

    always @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            west_open <= 1'b0;
            east_open <= 1'b0;
        end else begin
            west_open <= 1'b1;
            east_open <= 1'b1;
        end
    end

    assign llr_ready  = ingest_llr_ready & west_ports_open;
    assign desc_ready = release_desc_ready & west_ports_open;
    assign out_valid  = release_out_valid & east_ports_open;

    // Gated with the port's out_valid, since the release clears them only when its own out_valid falls, a cycle
    // after a BIST start has closed the port
    assign out_last   = release_out_last & out_valid;
    assign out_tag    = release_out_tag & {8{out_valid}};
    assign out_status = release_out_status & {8{out_valid}};

    // Ingest and banks
    wire                         ing_wr_valid;
    wire                         ing_wr_ready;
    wire                         ing_wr_bank;
    wire [BANK_ADDRESS_BITS-1:0] ing_wr_address;
    wire [WORD_BITS-1:0]         ing_wr_data;
    wire [LANES-1:0]             ing_wr_lanes;

    // Ingest and scheduler
    wire                 cw_valid;
    wire                 cw_ready;
    wire                 cw_half;
    wire [1:0]           cw_code;
    wire [1:0]           half_busy;

    // Ingest and release
    wire                 meta_valid;
    wire [7:0]           meta_tag;
    wire [13:0]          meta_info_length;
    wire [1:0]           meta_code;
    wire                 meta_burst_last;
    wire                 lookup_valid;
    wire [7:0]           lookup_tag;
    wire                 lookup_done;
    wire                 lookup_hit;
    wire [1:0]           lookup_code;
    wire [13:0]          lookup_info_length;
    wire                 lookup_burst_last;
    wire [1:0]           lookup_error;

    // Scheduler and release
    wire [1:0]                   dbuf_half_busy;
    wire                         dbuf_wr_valid;
    wire [DBUF_ADDRESS_BITS-1:0] dbuf_wr_address;
    wire [LANES-1:0]             dbuf_wr_data;
    wire                         dec_done;
    wire                         dec_fail;
    wire [3:0]                   dec_iterations;

    // Scheduler, banks and slices
    wire                         rd_valid;
    wire                         rd_bank;
    wire [BANK_ADDRESS_BITS-1:0] rd_address;
    wire [ROM_ROTATION_BITS-1:0] rd_rotation;
    wire                         rd_short;
    wire                         wr_valid;
    wire                         wr_bank;
    wire [BANK_ADDRESS_BITS-1:0] wr_address;
    wire [ROM_ROTATION_BITS-1:0] wr_rotation;
    wire                         wr_short;
    wire [LANES-1:0]             wr_hard;
    wire                         ctl_valid;
    wire [LAYER_BITS-1:0]        ctl_layer;
    wire [LAYER_BITS-1:0]        ctl_next_layer;
    wire [EDGE_BITS-1:0]         ctl_edge;
    wire [5:0]                   ctl_slot;
    wire                         ctl_first;
    wire                         ctl_last;
    wire                         ctl_first_iteration;
    wire [LANES-1:0]             ctl_lane_mask;
    wire [BETA_BITS-1:0]         ctl_beta;
    wire [MAG_BITS-1:0]          ctl_limit;
    wire                         ctl_squash;
    wire [SLICES-1:0]            post_in_valid;
    wire [WORD_BITS-1:0]         post_in_data;
    wire [SLICES-1:0]            post_out_valid;
    wire [WORD_BITS-1:0]         post_out_data;
    wire [SLICES-1:0]            stat_valid;
    wire [SLICES-1:0]            stat_unsat;
    wire [SLICES-1:0]            stat_changed;

    // Clocks, resets and test-mode clocking
    ldpc_clock_test u_clock (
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

    // Registers
    ldpc_regs u_regs (
        .hclk               (host_clock),
        .hresetn            (host_reset_n),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hready),
        .hreadyout          (hreadyout),
        .hrdata             (hrdata),
        .hresp              (hresp),
        .irq                (irq),
        .clk                (core_clock),
        .rst_n              (core_reset_n),
        .cfg_enable         (cfg_enable),
        .cfg_max_iterations (cfg_max_iterations),
        .cfg_beta           (cfg_beta),
        .bist_start         (register_bist_start),
        .core_busy          (sched_busy | ingest_busy | release_busy),
        .err_tag            (err_tag),
        .err_open           (err_open),
        .err_length         (err_length),
        .err_descriptor     (err_descriptor),
        .cnt_codeword       (cnt_codeword),
        .cnt_failure        (cnt_failure),
        .bist_running       (bist_running),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .bist_fail_vector   (bist_fail_vector)
    );

    // Test access port
    ldpc_tap u_tap (
        .tck              (tck),
        .trst_n           (tap_reset_n),
        .tms              (tms),
        .tdi              (tdi),
        .tdo              (tdo),
        .clk              (core_clock),
        .rst_n            (core_reset_n),
        .bist_start       (tap_bist_start),
        .bist_running     (bist_running),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .bist_fail_vector (bist_fail_vector)
    );

    // Memory BIST
    ldpc_bist u_bist (
        .clk            (core_clock),
        .rst_n          (core_reset_n),
        .start_register (register_bist_start),
        .start_tap      (tap_bist_start),
        .flush          (flush),
        .bist_active    (bist_active),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .macro_fail     ({release_bist_fail, bank_bist_fail}),
        .slice_start    (slice_bist_start),
        .slice_done     (slice_bist_done),
        .slice_fail     (slice_bist_fail),
        .running        (bist_running),
        .done           (bist_done),
        .fail           (bist_fail),
        .fail_vector    (bist_fail_vector)
    );

    // Ingest
    ldpc_ingest u_ingest (
        .clk                (core_clock),
        .rst_n              (core_reset_n),
        .flush              (flush),
        .llr_valid          (llr_valid & west_ports_open),
        .llr_ready          (ingest_llr_ready),
        .llr_data           (llr_data),
        .llr_tag            (llr_tag),
        .llr_last           (llr_last),
        .lookup_valid       (lookup_valid),
        .lookup_tag         (lookup_tag),
        .lookup_done        (lookup_done),
        .lookup_hit         (lookup_hit),
        .lookup_code        (lookup_code),
        .lookup_info_length (lookup_info_length),
        .lookup_burst_last  (lookup_burst_last),
        .lookup_error       (lookup_error),
        .ing_wr_valid       (ing_wr_valid),
        .ing_wr_ready       (ing_wr_ready),
        .ing_wr_bank        (ing_wr_bank),
        .ing_wr_address     (ing_wr_address),
        .ing_wr_data        (ing_wr_data),
        .ing_wr_lanes       (ing_wr_lanes),
        .cw_valid           (cw_valid),
        .cw_ready           (cw_ready),
        .cw_half            (cw_half),
        .cw_code            (cw_code),
        .half_busy          (half_busy),
        .meta_valid         (meta_valid),
        .meta_tag           (meta_tag),
        .meta_info_length   (meta_info_length),
        .meta_code          (meta_code),
        .meta_burst_last    (meta_burst_last),
        .err_tag            (err_tag),
        .err_open           (err_open),
        .err_length         (err_length),
        .busy               (ingest_busy)
    );

    // Posterior banks and rotators
    ldpc_banks u_banks (
        .clk            (core_clock),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .rd_valid       (rd_valid),
        .rd_bank        (rd_bank),
        .rd_address     (rd_address),
        .rd_rotation    (rd_rotation),
        .rd_short       (rd_short),
        .wr_valid       (wr_valid),
        .wr_bank        (wr_bank),
        .wr_address     (wr_address),
        .wr_rotation    (wr_rotation),
        .wr_short       (wr_short),
        .wr_hard        (wr_hard),
        .post_in_valid  (post_in_valid),
        .post_in_data   (post_in_data),
        .post_out_valid (post_out_valid),
        .post_out_data  (post_out_data),
        .ing_wr_valid   (ing_wr_valid),
        .ing_wr_ready   (ing_wr_ready),
        .ing_wr_bank    (ing_wr_bank),
        .ing_wr_address (ing_wr_address),
        .ing_wr_data    (ing_wr_data),
        .ing_wr_lanes   (ing_wr_lanes),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (bank_bist_fail)
    );

    // Layer scheduler
    ldpc_sched u_sched (
        .clk                 (core_clock),
        .rst_n               (core_reset_n),
        .flush               (flush),
        .cfg_enable          (cfg_enable),
        .cfg_max_iterations  (cfg_max_iterations),
        .cfg_beta            (cfg_beta),
        .cw_valid            (cw_valid),
        .cw_ready            (cw_ready),
        .cw_half             (cw_half),
        .cw_code             (cw_code),
        .half_busy           (half_busy),
        .dbuf_half_busy      (dbuf_half_busy),
        .dbuf_wr_valid       (dbuf_wr_valid),
        .dbuf_wr_address     (dbuf_wr_address),
        .dbuf_wr_data        (dbuf_wr_data),
        .dec_done            (dec_done),
        .dec_fail            (dec_fail),
        .dec_iterations      (dec_iterations),
        .busy                (sched_busy),
        .ctl_valid           (ctl_valid),
        .ctl_layer           (ctl_layer),
        .ctl_next_layer      (ctl_next_layer),
        .ctl_edge            (ctl_edge),
        .ctl_slot            (ctl_slot),
        .ctl_first           (ctl_first),
        .ctl_last            (ctl_last),
        .ctl_first_iteration (ctl_first_iteration),
        .ctl_lane_mask       (ctl_lane_mask),
        .ctl_beta            (ctl_beta),
        .ctl_limit           (ctl_limit),
        .ctl_squash          (ctl_squash),
        .post_out_valid      (post_out_valid),
        .stat_valid          (stat_valid),
        .stat_unsat          (stat_unsat),
        .stat_changed        (stat_changed),
        .rd_valid            (rd_valid),
        .rd_bank             (rd_bank),
        .rd_address          (rd_address),
        .rd_rotation         (rd_rotation),
        .rd_short            (rd_short),
        .wr_valid            (wr_valid),
        .wr_bank             (wr_bank),
        .wr_address          (wr_address),
        .wr_rotation         (wr_rotation),
        .wr_short            (wr_short),
        .wr_hard             (wr_hard)
    );

    // Release
    ldpc_release u_release (
        .clk                (core_clock),
        .rst_n              (core_reset_n),
        .scan_en            (scan_en),
        .flush              (flush),
        .desc_valid         (desc_valid & west_ports_open),
        .desc_ready         (release_desc_ready),
        .desc_data          (desc_data),
        .lookup_valid       (lookup_valid),
        .lookup_tag         (lookup_tag),
        .lookup_done        (lookup_done),
        .lookup_hit         (lookup_hit),
        .lookup_code        (lookup_code),
        .lookup_info_length (lookup_info_length),
        .lookup_burst_last  (lookup_burst_last),
        .lookup_error       (lookup_error),
        .meta_valid         (meta_valid),
        .meta_tag           (meta_tag),
        .meta_info_length   (meta_info_length),
        .meta_code          (meta_code),
        .meta_burst_last    (meta_burst_last),
        .dbuf_half_busy     (dbuf_half_busy),
        .dbuf_wr_valid      (dbuf_wr_valid),
        .dbuf_wr_address    (dbuf_wr_address),
        .dbuf_wr_data       (dbuf_wr_data),
        .dec_done           (dec_done),
        .dec_fail           (dec_fail),
        .dec_iterations     (dec_iterations),
        .out_valid          (release_out_valid),
        .out_ready          (out_ready & east_ports_open),
        .out_data           (out_data),
        .out_last           (release_out_last),
        .out_tag            (release_out_tag),
        .out_status         (release_out_status),
        .err_descriptor     (err_descriptor),
        .cnt_codeword       (cnt_codeword),
        .cnt_failure        (cnt_failure),
        .busy               (release_busy),
        .bist_enable        (bist_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_clear         (bist_clear),
        .bist_fail          (release_bist_fail)
    );

    // Check-node slices, lanes 15s to 15s + 14 in slice s
    cn_slice u_slice0 (
        .clk                 (slice_clock[0]),
        .rst_n               (core_reset_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[2:0]),
        .scan_out            (scan_out[2:0]),
        .post_in_valid       (post_in_valid[0]),
        .post_in_data        (post_in_data[0*SLICE_BITS +: SLICE_BITS]),
        .ctl_valid           (ctl_valid),
        .ctl_layer           (ctl_layer),
        .ctl_next_layer      (ctl_next_layer),
        .ctl_edge            (ctl_edge),
        .ctl_slot            (ctl_slot),
        .ctl_first           (ctl_first),
        .ctl_last            (ctl_last),
        .ctl_first_iteration (ctl_first_iteration),
        .ctl_lane_mask       (ctl_lane_mask[0*ROWS_PER_SLICE +: ROWS_PER_SLICE]),
        .ctl_beta            (ctl_beta),
        .ctl_limit           (ctl_limit),
        .ctl_squash          (ctl_squash),
        .post_out_valid      (post_out_valid[0]),
        .post_out_data       (post_out_data[0*SLICE_BITS +: SLICE_BITS]),
        .stat_valid          (stat_valid[0]),
        .stat_unsat          (stat_unsat[0]),
        .stat_changed        (stat_changed[0]),
        .bist_start          (slice_bist_start),
        .bist_done           (slice_bist_done[0]),
        .bist_fail           (slice_bist_fail[3:0])
    );

    cn_slice u_slice1 (
        .clk                 (slice_clock[1]),
        .rst_n               (core_reset_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[5:3]),
        .scan_out            (scan_out[5:3]),
        .post_in_valid       (post_in_valid[1]),
        .post_in_data        (post_in_data[1*SLICE_BITS +: SLICE_BITS]),
        .ctl_valid           (ctl_valid),
        .ctl_layer           (ctl_layer),
        .ctl_next_layer      (ctl_next_layer),
        .ctl_edge            (ctl_edge),
        .ctl_slot            (ctl_slot),
        .ctl_first           (ctl_first),
        .ctl_last            (ctl_last),
        .ctl_first_iteration (ctl_first_iteration),
        .ctl_lane_mask       (ctl_lane_mask[1*ROWS_PER_SLICE +: ROWS_PER_SLICE]),
        .ctl_beta            (ctl_beta),
        .ctl_limit           (ctl_limit),
        .ctl_squash          (ctl_squash),
        .post_out_valid      (post_out_valid[1]),
        .post_out_data       (post_out_data[1*SLICE_BITS +: SLICE_BITS]),
        .stat_valid          (stat_valid[1]),
        .stat_unsat          (stat_unsat[1]),
        .stat_changed        (stat_changed[1]),
        .bist_start          (slice_bist_start),
        .bist_done           (slice_bist_done[1]),
        .bist_fail           (slice_bist_fail[7:4])
    );

    cn_slice u_slice2 (
        .clk                 (slice_clock[2]),
        .rst_n               (core_reset_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[8:6]),
        .scan_out            (scan_out[8:6]),
        .post_in_valid       (post_in_valid[2]),
        .post_in_data        (post_in_data[2*SLICE_BITS +: SLICE_BITS]),
        .ctl_valid           (ctl_valid),
        .ctl_layer           (ctl_layer),
        .ctl_next_layer      (ctl_next_layer),
        .ctl_edge            (ctl_edge),
        .ctl_slot            (ctl_slot),
        .ctl_first           (ctl_first),
        .ctl_last            (ctl_last),
        .ctl_first_iteration (ctl_first_iteration),
        .ctl_lane_mask       (ctl_lane_mask[2*ROWS_PER_SLICE +: ROWS_PER_SLICE]),
        .ctl_beta            (ctl_beta),
        .ctl_limit           (ctl_limit),
        .ctl_squash          (ctl_squash),
        .post_out_valid      (post_out_valid[2]),
        .post_out_data       (post_out_data[2*SLICE_BITS +: SLICE_BITS]),
        .stat_valid          (stat_valid[2]),
        .stat_unsat          (stat_unsat[2]),
        .stat_changed        (stat_changed[2]),
        .bist_start          (slice_bist_start),
        .bist_done           (slice_bist_done[2]),
        .bist_fail           (slice_bist_fail[11:8])
    );

    cn_slice u_slice3 (
        .clk                 (slice_clock[3]),
        .rst_n               (core_reset_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[11:9]),
        .scan_out            (scan_out[11:9]),
        .post_in_valid       (post_in_valid[3]),
        .post_in_data        (post_in_data[3*SLICE_BITS +: SLICE_BITS]),
        .ctl_valid           (ctl_valid),
        .ctl_layer           (ctl_layer),
        .ctl_next_layer      (ctl_next_layer),
        .ctl_edge            (ctl_edge),
        .ctl_slot            (ctl_slot),
        .ctl_first           (ctl_first),
        .ctl_last            (ctl_last),
        .ctl_first_iteration (ctl_first_iteration),
        .ctl_lane_mask       (ctl_lane_mask[3*ROWS_PER_SLICE +: ROWS_PER_SLICE]),
        .ctl_beta            (ctl_beta),
        .ctl_limit           (ctl_limit),
        .ctl_squash          (ctl_squash),
        .post_out_valid      (post_out_valid[3]),
        .post_out_data       (post_out_data[3*SLICE_BITS +: SLICE_BITS]),
        .stat_valid          (stat_valid[3]),
        .stat_unsat          (stat_unsat[3]),
        .stat_changed        (stat_changed[3]),
        .bist_start          (slice_bist_start),
        .bist_done           (slice_bist_done[3]),
        .bist_fail           (slice_bist_fail[15:12])
    );

    // The top's own chains are stitched after synthesis
    assign scan_out[19:12] = 8'd0;

endmodule

`default_nettype wire
