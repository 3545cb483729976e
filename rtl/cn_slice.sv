// Check-node slice: layered offset min-sum for ROWS_PER_SLICE check rows
// Each read slot brings one rotated posterior word. We rebuild the old message from the prefetched record, the
// stored edge sign and the slot's limit, keep Q and the limit in the latch buffer and fold |Q| into the running
// minima. After the layer's last read the minima are frozen, the record is stored, and the new posteriors leave one
// every two cycles while the next layer is read, so the read and write paths each keep a record set of their own.
`default_nettype none

module cn_slice
    import ldpc_pkg::*;
(
    input  wire                            clk,
    input  wire                            rst_n,
    input  wire                            test_mode,
    input  wire                            scan_en,
    input  wire [SLICE_SCAN_CHAINS-1:0]    scan_in,
    output wire [SLICE_SCAN_CHAINS-1:0]    scan_out,
    input  wire                            post_in_valid,
    input  wire [SLICE_BITS-1:0]           post_in_data,
    input  wire                            ctl_valid,
    input  wire [LAYER_BITS-1:0]           ctl_layer,
    input  wire [LAYER_BITS-1:0]           ctl_next_layer,
    input  wire [EDGE_BITS-1:0]            ctl_edge,
    input  wire [$clog2(QBUF_ENTRIES)-1:0] ctl_slot,
    input  wire                            ctl_first,
    input  wire                            ctl_last,
    input  wire                            ctl_first_iteration,
    input  wire [ROWS_PER_SLICE-1:0]       ctl_lane_mask,
    input  wire [BETA_BITS-1:0]            ctl_beta,
    input  wire [MAG_BITS-1:0]             ctl_limit,
    input  wire                            ctl_squash,
    output reg                             post_out_valid,
    output reg  [SLICE_BITS-1:0]           post_out_data,
    output reg                             stat_valid,
    output reg                             stat_unsat,
    output reg                             stat_changed,
    input  wire                            bist_start,
    output wire                            bist_done,
    output wire [3:0]                      bist_fail
);

    localparam int ROWS = ROWS_PER_SLICE;
    localparam int ENTRY_BITS = LLR_BITS + 1;
    localparam int SLOT_BITS = $clog2(QBUF_ENTRIES);
    localparam int QUEUE_BITS = QBUF_BITS + MAG_BITS;

    // Scan is inserted after synthesis
    assign scan_out = {SLICE_SCAN_CHAINS{1'b0}};

    // verilator lint_off UNUSEDSIGNAL
    wire scan_unused = scan_en ^ (^scan_in);
    // verilator lint_on UNUSEDSIGNAL

    // Local reset synchronizer
    // The top's synchronized reset arrives over a long wire, so the slice releases its own tree from a local
    // synchronizer; rst_n is then asynchronous at the slice boundary.
    wire reset_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (reset_n)
    );

    wire bist_busy;

    // Posterior input register, fed straight from the port
    reg                   post_valid_q;
    reg  [SLICE_BITS-1:0] post_q;

    always @(posedge clk) begin
        post_q <= post_in_data;
    end

    // Control input register, two cycles ahead of the posterior
    reg                   ctl_valid_q;
    reg                   squash_q;
    reg  [LAYER_BITS-1:0] layer_q;
    reg  [LAYER_BITS-1:0] next_layer_q;
    reg  [EDGE_BITS-1:0]  edge_q;
    reg  [SLOT_BITS-1:0]  slot_q;
    reg                   first_q;
    reg                   last_q;
    reg                   first_iteration_q;
    reg  [ROWS-1:0]       mask_q;
    reg  [BETA_BITS-1:0]  beta_q;
    reg  [MAG_BITS-1:0]   limit_q;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            post_valid_q <= 1'b0;
            ctl_valid_q  <= 1'b0;
            squash_q     <= 1'b0;
        end else begin
            post_valid_q <= post_in_valid;
            ctl_valid_q  <= ctl_valid && !bist_busy;
            squash_q     <= ctl_squash && !bist_busy;
        end
    end

    always @(posedge clk) begin
        if (ctl_valid) begin
            layer_q           <= ctl_layer;
            next_layer_q      <= ctl_next_layer;
            edge_q            <= ctl_edge;
            slot_q            <= ctl_slot;
            first_q           <= ctl_first;
            last_q            <= ctl_last;
            first_iteration_q <= ctl_first_iteration;
            mask_q            <= ctl_lane_mask;
            beta_q            <= ctl_beta;
            limit_q           <= ctl_limit;
        end
    end

    // Slot pipeline: control register (t-2), rebuild (t-1), read stage (t), Q register (t+1)
    reg                  rebuild_valid;
    reg                  read_valid_q;
    reg                  queue_valid;
    reg  [SLOT_BITS-1:0] read_slot;
    reg                  read_first;
    reg                  read_last;
    reg                  read_first_iteration;
    reg  [EDGE_BITS-1:0] read_edge;
    reg  [MAG_BITS-1:0]  read_limit;

    wire read_valid = read_valid_q && post_valid_q && !squash_q;
    wire layer_done = read_valid && read_last;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            rebuild_valid <= 1'b0;
            read_valid_q  <= 1'b0;
            queue_valid   <= 1'b0;
        end else begin
            rebuild_valid <= ctl_valid_q && !bist_busy;
            read_valid_q  <= rebuild_valid && !squash_q && !bist_busy;
            queue_valid   <= read_valid && !bist_busy;
        end
    end

    always @(posedge clk) begin
        if (rebuild_valid) begin
            read_slot            <= slot_q;
            read_first           <= first_q;
            read_last            <= last_q;
            read_first_iteration <= first_iteration_q;
            read_edge            <= edge_q;
            read_limit           <= limit_q;
        end
    end

    // Record prefetch for the next layer, decided at a layer's first slot. Inside the first iteration a following
    // layer of a higher index is in the same iteration and needs no old record, so the read is skipped.
    wire layer_start = ctl_valid_q && first_q;
    wire fetch_skip  = first_iteration_q && (next_layer_q > layer_q);

    // Edge sign memory: read for the rebuild, written back from the Q register
    wire [ROWS-1:0]            edge_signs;
    reg  [QUEUE_BITS-1:0]      queue_data;
    wire [ROWS-1:0]            queue_signs;

    wire       bist_mem_enable;
    wire       bist_mem_write;
    wire       bist_mem_read;
    wire [8:0] bist_mem_address;
    wire       bist_mem_data;
    wire       bist_mem_clear;

    cn_slice_sign u_sign (
        .clk           (clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .read          (ctl_valid_q && !first_iteration_q && !bist_busy),
        .read_address  (edge_q),
        .read_bank     (read_edge[EDGE_BITS-1:$clog2(SIGN_MACRO_DEPTH)]),
        .read_data     (edge_signs),
        .write         (queue_valid),
        .write_address (read_edge),
        .write_data    (queue_signs),
        .bist_enable   (bist_mem_enable),
        .bist_write    (bist_mem_write),
        .bist_read     (bist_mem_read),
        .bist_address  (bist_mem_address),
        .bist_data     (bist_mem_data),
        .bist_clear    (bist_mem_clear),
        .bist_fail     (bist_fail[1:0])
    );

    // Frozen layer in write. Layer, mask and beta are taken from the control register at the last read, which
    // still holds the last slot because the next layer's first slot comes at least six cycles later.
    reg  [LAYER_BITS-1:0] final_layer;
    reg  [ROWS-1:0]       final_mask;
    reg  [BETA_BITS-1:0]  final_beta;
    reg                   final_unsat;

    wire [ROWS-1:0] parity_next;

    always @(posedge clk) begin
        if (layer_done) begin
            final_layer <= layer_q;
            final_mask  <= mask_q;
            final_beta  <= beta_q;
            final_unsat <= |(parity_next & mask_q);
        end
    end

    // Record memory
    wire [ROWS*RECORD_BITS-1:0] fetch_record;
    wire [ROWS*RECORD_BITS-1:0] final_record;

    cn_slice_record u_record (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .flush        (bist_busy),
        .fetch_start  (layer_start && !fetch_skip),
        .fetch_layer  (next_layer_q),
        .fetch_record (fetch_record),
        .store_start  (layer_done),
        .store_layer  (final_layer),
        .store_record (final_record),
        .bist_enable  (bist_mem_enable),
        .bist_write   (bist_mem_write),
        .bist_read    (bist_mem_read),
        .bist_address (bist_mem_address),
        .bist_data    (bist_mem_data),
        .bist_clear   (bist_mem_clear),
        .bist_fail    (bist_fail[2])
    );

    // Write sequencer: after a last read at edge t, entry j goes to the read register at t+1+2j and out at t+2+2j
    reg                  write_busy;
    reg                  read_register_valid;
    reg  [SLOT_BITS-1:0] read_register_slot;
    reg  [SLOT_BITS-1:0] next_entry;
    reg  [SLOT_BITS-1:0] last_entry;
    reg                  write_fresh;

    // A squash drops a layer whose first write has not left yet
    wire write_kill  = squash_q && write_fresh;
    wire entry_fetch = layer_done || (write_busy && !read_register_valid);
    wire write_valid = read_register_valid && !write_kill;
    wire write_last  = read_register_slot == last_entry;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_busy          <= 1'b0;
            read_register_valid <= 1'b0;
            read_register_slot  <= '0;
            next_entry          <= '0;
            last_entry          <= '0;
            write_fresh         <= 1'b0;
        end else if (bist_busy || write_kill) begin
            write_busy          <= 1'b0;
            read_register_valid <= 1'b0;
            next_entry          <= '0;
            write_fresh         <= 1'b0;
        end else begin
            if (layer_done) begin
                write_busy          <= (read_slot != '0);
                read_register_valid <= 1'b1;
                read_register_slot  <= '0;
                next_entry          <= (read_slot == '0) ? '0 : SLOT_BITS'(1);
                last_entry          <= read_slot;
                write_fresh         <= 1'b1;
            end else if (entry_fetch) begin
                write_busy          <= (next_entry != last_entry);
                read_register_valid <= 1'b1;
                read_register_slot  <= next_entry;
                next_entry          <= (next_entry == last_entry) ? '0 : next_entry + 1'b1;
            end else begin
                read_register_valid <= 1'b0;
                if (read_register_valid) begin
                    write_fresh <= 1'b0;
                end
            end
        end
    end

    // Q buffer with its write data register and read register. An entry holds the slot's message limit above the
    // lanes' Q values, because the write stage runs while the next layer's slots, with limits of their own, are read.
    wire                       bist_qbuf_write;
    wire                       bist_qbuf_read;
    wire [SLOT_BITS-1:0]       bist_qbuf_index;
    wire [QUEUE_BITS-1:0]      bist_qbuf_data;
    wire [ROWS*ENTRY_BITS-1:0] queue_next;
    wire [QUEUE_BITS-1:0]      queue_read;
    reg  [QUEUE_BITS-1:0]      read_register;

    wire [MAG_BITS-1:0] write_limit = read_register[QBUF_BITS +: MAG_BITS];

    always @(posedge clk) begin
        if (bist_qbuf_write) begin
            queue_data <= bist_qbuf_data;
        end else if (read_valid) begin
            queue_data <= {read_limit, queue_next};
        end
    end

    cn_slice_qbuf #(
        .WIDTH (QUEUE_BITS)
    ) u_qbuf (
        .clk         (clk),
        .test_mode   (test_mode),
        .write_valid (read_valid || bist_qbuf_write),
        .write_index (bist_busy ? bist_qbuf_index : read_slot),
        .write_data  (queue_data),
        .read_index  (bist_busy ? bist_qbuf_index : next_entry),
        .read_data   (queue_read)
    );

    always @(posedge clk) begin
        if (entry_fetch || bist_qbuf_read) begin
            read_register <= queue_read;
        end
    end

`ifndef SYNTHESIS
    // verilator lint_off SYNCASYNCNET
    // An entry opens at the edge after its write request. A read register loaded at that edge would take the new
    // contents in simulation and the old ones in the netlist, so the two never meet on one entry.
    qbuf_no_read_at_open: assert property (@(posedge clk) disable iff (!reset_n)
        !((read_valid || bist_qbuf_write) && (entry_fetch || bist_qbuf_read)
          && ((bist_busy ? bist_qbuf_index : read_slot) == (bist_busy ? bist_qbuf_index : next_entry))))
        else $error("cn_slice: Q buffer entry read at the edge that opens it");
    // verilator lint_on SYNCASYNCNET
`endif

    // Lanes
    wire [SLICE_BITS-1:0] posterior_new;
    wire [ROWS-1:0]       changed;

    genvar lane;

    generate
        for (lane = 0; lane < ROWS; lane = lane + 1) begin : g_lane
            cn_slice_lane u_lane (
                .clk                     (clk),
                .record_load             (layer_start),
                .record_prefetch         (fetch_record[lane*RECORD_BITS +: RECORD_BITS]),
                .rebuild_valid           (rebuild_valid),
                .rebuild_slot            (slot_q),
                .rebuild_beta            (beta_q),
                .rebuild_limit           (limit_q),
                .rebuild_first_iteration (first_iteration_q),
                .read_valid              (read_valid),
                .read_first              (read_first),
                .read_last               (read_last),
                .read_slot               (read_slot),
                .read_first_iteration    (read_first_iteration),
                .posterior               (post_q[lane*LLR_BITS +: LLR_BITS]),
                .edge_sign               (edge_signs[lane]),
                .queue_entry             (queue_next[lane*ENTRY_BITS +: ENTRY_BITS]),
                .parity_next             (parity_next[lane]),
                .record_final            (final_record[lane*RECORD_BITS +: RECORD_BITS]),
                .write_entry             (read_register[lane*ENTRY_BITS +: ENTRY_BITS]),
                .write_slot              (read_register_slot),
                .write_beta              (final_beta),
                .write_limit             (write_limit),
                .write_enable            (write_valid && final_mask[lane]),
                .posterior_new           (posterior_new[lane*LLR_BITS +: LLR_BITS]),
                .changed                 (changed[lane])
            );

            assign queue_signs[lane] = queue_data[lane*ENTRY_BITS + LLR_BITS - 1];
        end
    endgenerate

    // Output register and layer status
    reg  write_last_q;
    reg  changed_any;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            post_out_valid <= 1'b0;
            post_out_data  <= '0;
            write_last_q   <= 1'b0;
            changed_any    <= 1'b0;
            stat_valid     <= 1'b0;
            stat_unsat     <= 1'b0;
            stat_changed   <= 1'b0;
        end else begin
            post_out_valid <= write_valid;
            post_out_data  <= posterior_new;
            write_last_q   <= write_valid && write_last;
            if (write_valid) begin
                changed_any <= ((read_register_slot == '0) ? 1'b0 : changed_any) | (|changed);
            end
            stat_valid   <= post_out_valid && write_last_q;
            stat_unsat   <= post_out_valid && write_last_q && final_unsat;
            stat_changed <= post_out_valid && write_last_q && changed_any;
        end
    end

    // Memory test
    cn_slice_bist #(
        .QBUF_WIDTH (QUEUE_BITS)
    ) u_bist (
        .clk            (clk),
        .rst_n          (reset_n),
        .start          (bist_start),
        .busy           (bist_busy),
        .done           (bist_done),
        .mem_enable     (bist_mem_enable),
        .mem_write      (bist_mem_write),
        .mem_read       (bist_mem_read),
        .mem_address    (bist_mem_address),
        .mem_data       (bist_mem_data),
        .mem_clear      (bist_mem_clear),
        .qbuf_write     (bist_qbuf_write),
        .qbuf_read      (bist_qbuf_read),
        .qbuf_index     (bist_qbuf_index),
        .qbuf_data      (bist_qbuf_data),
        .qbuf_read_data (read_register),
        .qbuf_fail      (bist_fail[3])
    );

endmodule

`default_nettype wire
