// Behavioural check-node slice for the unit testbench, with timing checks of the slice contract
`timescale 1ns / 1ps
`default_nettype none

module slice_model
    import ldpc_pkg::*;
#(
    parameter int INDEX = 0
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      post_in_valid,
    input  wire [SLICE_BITS-1:0]     post_in_data,
    input  wire                      ctl_valid,
    input  wire [4:0]                ctl_layer,
    input  wire [4:0]                ctl_next_layer,
    input  wire [9:0]                ctl_edge,
    input  wire [5:0]                ctl_slot,
    input  wire                      ctl_first,
    input  wire                      ctl_last,
    input  wire                      ctl_first_iteration,
    input  wire [ROWS_PER_SLICE-1:0] ctl_lane_mask,
    input  wire [BETA_BITS-1:0]      ctl_beta,
    input  wire [4:0]                ctl_limit,
    input  wire                      ctl_squash,
    output reg                       post_out_valid,
    output reg  [SLICE_BITS-1:0]     post_out_data,
    output reg                       stat_valid,
    output reg                       stat_unsat,
    output reg                       stat_changed
);

    localparam int ROWS = ROWS_PER_SLICE;

    typedef struct {
        bit                  valid;
        int                  layer;
        int                  next_layer;
        int                  edge_index;
        int                  slot;
        bit                  first;
        bit                  last;
        bit                  first_iteration;
        bit [ROWS-1:0]       mask;
        int                  beta;
        int                  limit;
    } control_t;

    // A layer whose reads are done, waiting for or in its writes
    typedef struct {
        bit                  valid;
        longint              start;
        int                  count;
        int                  min1 [ROWS];
        int                  min2 [ROWS];
        int                  idx [ROWS];
        bit                  sgn [ROWS];
        int                  q [MAX_DEGREE][ROWS];
        bit                  read_sign [MAX_DEGREE][ROWS];
        bit [ROWS-1:0]       mask;
        int                  beta;
        int                  limit [MAX_DEGREE];
        bit                  unsat;
        bit                  changed;
    } job_t;

    // Memories of the previous iteration
    int record_min1 [32][ROWS];
    int record_min2 [32][ROWS];
    int record_idx [32][ROWS];
    bit record_sgn [32][ROWS];
    bit edge_sign [1024][ROWS];

    // Running layer
    int acc_min1 [ROWS];
    int acc_min2 [ROWS];
    int acc_idx [ROWS];
    bit acc_sgn [ROWS];
    bit acc_parity [ROWS];
    int acc_q [MAX_DEGREE][ROWS];
    bit acc_read_sign [MAX_DEGREE][ROWS];
    int acc_limit [MAX_DEGREE];
    int acc_count;
    bit acc_open;

    control_t pipe [2];
    bit       raw_valid [2];
    job_t     jobs [2];
    longint   now;
    longint   last_read;
    longint   last_layer_end;
    int       errors;

    function automatic int saturate(input int value);
        if (value > 31) return 31;
        if (value < -31) return -31;
        return value;
    endfunction

    function automatic int message(input int min1, input int min2, input int idx, input bit sgn, input int slot,
                                   input bit sign, input int beta, input int limit);
        int magnitude;
        magnitude = (slot == idx) ? min2 : min1;
        magnitude = magnitude - beta;
        if (magnitude < 0) magnitude = 0;
        if (magnitude > limit) magnitude = limit;
        return (sgn ^ sign) ? -magnitude : magnitude;
    endfunction

    task automatic fail(input string text);
        errors = errors + 1;
        $error("slice %0d at cycle %0d: %s", INDEX, now, text);
    endtask

    initial begin
        errors = 0;
        now = 0;
        last_read = -100;
        last_layer_end = -100;
        acc_open = 0;
        acc_count = 0;
        for (int i = 0; i < 2; i++) begin
            pipe[i].valid = 0;
            raw_valid[i] = 0;
            jobs[i].valid = 0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_out_valid <= 1'b0;
            post_out_data  <= '0;
            stat_valid     <= 1'b0;
            stat_unsat     <= 1'b0;
            stat_changed   <= 1'b0;
            for (int i = 0; i < 2; i++) begin
                pipe[i].valid = 0;
                raw_valid[i] = 0;
                jobs[i].valid = 0;
            end
            acc_open = 0;
        end else begin
            bit              out_valid;
            bit [SLICE_BITS-1:0] out_data;
            bit              out_stat;
            bit              out_unsat;
            bit              out_changed;

            now = now + 1;
            out_valid = 0;
            out_data = '0;
            out_stat = 0;
            out_unsat = 0;
            out_changed = 0;

            // Squash: slots sampled in the last two cycles, the open layer, and a layer whose writes have not left
            if (ctl_squash) begin
                if (ctl_valid) fail("squash in a cycle with slice control");
                pipe[0].valid = 0;
                pipe[1].valid = 0;
                acc_open = 0;
                for (int i = 0; i < 2; i++) begin
                    if (jobs[i].valid) begin
                        if (jobs[i].start > now) begin
                            jobs[i].valid = 0;
                        end else if (jobs[i].start + 2 * (jobs[i].count - 1) >= now) begin
                            fail("squash while a write stream is still leaving");
                        end
                    end
                end
            end

            // Posterior input register
            if (post_in_valid !== raw_valid[1]) fail("post_in_valid not two cycles after ctl_valid");
            if (pipe[1].valid) begin
                control_t c;
                c = pipe[1];
                if (now - last_read < 2) fail("read slots closer than two cycles");
                last_read = now;
                if (c.first) begin
                    if (acc_open) fail("layer started before the last one ended");
                    if (now < last_layer_end + 8) fail("turnaround shorter than eight cycles");
                    acc_open = 1;
                    acc_count = 0;
                    for (int r = 0; r < ROWS; r++) begin
                        acc_min1[r] = 31;
                        acc_min2[r] = 31;
                        acc_idx[r] = 0;
                        acc_sgn[r] = 0;
                        acc_parity[r] = 0;
                    end
                end
                if (!acc_open) fail("read slot outside a layer");
                if (c.slot != acc_count) fail($sformatf("slot %0d where %0d was due", c.slot, acc_count));
                for (int r = 0; r < ROWS; r++) begin
                    int p;
                    int old;
                    int q;
                    int magnitude;
                    p = $signed(post_in_data[r*LLR_BITS +: LLR_BITS]);
                    if (c.mask[r]) begin
                        if (c.first_iteration) begin
                            old = 0;
                        end else begin
                            old = message(record_min1[c.layer][r], record_min2[c.layer][r], record_idx[c.layer][r],
                                          record_sgn[c.layer][r], c.slot, edge_sign[c.edge_index][r], c.beta,
                                          c.limit);
                        end
                        q = saturate(p - old);
                        magnitude = (q < 0) ? -q : q;
                        acc_q[c.slot][r] = q;
                        acc_read_sign[c.slot][r] = p < 0;
                        edge_sign[c.edge_index][r] = q < 0;
                        if (magnitude < acc_min1[r]) begin
                            acc_min2[r] = acc_min1[r];
                            acc_min1[r] = magnitude;
                            acc_idx[r] = c.slot;
                        end else if (magnitude < acc_min2[r]) begin
                            acc_min2[r] = magnitude;
                        end
                        acc_sgn[r] = acc_sgn[r] ^ (q < 0);
                        acc_parity[r] = acc_parity[r] ^ (p < 0);
                    end
                end
                acc_limit[c.slot] = c.limit;
                acc_count = acc_count + 1;

                // Layer complete: store the record and schedule the writes
                if (c.last) begin
                    int free;
                    free = jobs[0].valid ? 1 : 0;
                    if (jobs[free].valid) fail("two layers waiting for their writes");
                    jobs[free].valid = 1;
                    jobs[free].start = now + 2;
                    jobs[free].count = acc_count;
                    jobs[free].mask = c.mask;
                    jobs[free].beta = c.beta;
                    jobs[free].unsat = 0;
                    jobs[free].changed = 0;
                    for (int r = 0; r < ROWS; r++) begin
                        jobs[free].min1[r] = acc_min1[r];
                        jobs[free].min2[r] = acc_min2[r];
                        jobs[free].idx[r] = acc_idx[r];
                        jobs[free].sgn[r] = acc_sgn[r];
                        record_min1[c.layer][r] = acc_min1[r];
                        record_min2[c.layer][r] = acc_min2[r];
                        record_idx[c.layer][r] = acc_idx[r];
                        record_sgn[c.layer][r] = acc_sgn[r];
                        if (c.mask[r] && acc_parity[r]) jobs[free].unsat = 1;
                        for (int j = 0; j < acc_count; j++) begin
                            jobs[free].limit[j] = acc_limit[j];
                            jobs[free].q[j][r] = acc_q[j][r];
                            jobs[free].read_sign[j][r] = acc_read_sign[j][r];
                        end
                    end
                    for (int i = 0; i < 2; i++) begin
                        if (i != free && jobs[i].valid &&
                            jobs[i].start + 2 * (jobs[i].count - 1) >= jobs[free].start) begin
                            fail("write streams of two layers meet");
                        end
                    end
                    acc_open = 0;
                    last_layer_end = now;
                end
            end

            // Writes and layer status
            for (int i = 0; i < 2; i++) begin
                if (jobs[i].valid) begin
                    longint offset;
                    offset = now - jobs[i].start;
                    if (offset >= 0 && offset % 2 == 0 && offset / 2 < jobs[i].count) begin
                        int j;
                        j = int'(offset / 2);
                        if (out_valid) fail("two writes in one cycle");
                        out_valid = 1;
                        for (int r = 0; r < ROWS; r++) begin
                            int p;
                            if (jobs[i].mask[r]) begin
                                p = saturate(jobs[i].q[j][r] + message(jobs[i].min1[r], jobs[i].min2[r],
                                    jobs[i].idx[r], jobs[i].sgn[r], j, jobs[i].q[j][r] < 0, jobs[i].beta,
                                    jobs[i].limit[j]));
                                if ((p < 0) != jobs[i].read_sign[j][r]) jobs[i].changed = 1;
                            end else begin
                                p = 0;
                            end
                            out_data[r*LLR_BITS +: LLR_BITS] = p[LLR_BITS-1:0];
                        end
                    end
                    if (offset == 2 * (jobs[i].count - 1) + 1) begin
                        out_stat = 1;
                        out_unsat = jobs[i].unsat;
                        out_changed = jobs[i].changed;
                        jobs[i].valid = 0;
                    end
                end
            end

            post_out_valid <= out_valid;
            post_out_data  <= out_data;
            stat_valid     <= out_stat;
            stat_unsat     <= out_unsat;
            stat_changed   <= out_changed;

            // Control register
            if (ctl_valid && ctl_squash) fail("ctl_valid with ctl_squash");
            pipe[1] = pipe[0];
            raw_valid[1] = raw_valid[0];
            raw_valid[0] = ctl_valid;
            pipe[0].valid = ctl_valid;
            pipe[0].layer = ctl_layer;
            pipe[0].next_layer = ctl_next_layer;
            pipe[0].edge_index = ctl_edge;
            pipe[0].slot = ctl_slot;
            pipe[0].first = ctl_first;
            pipe[0].last = ctl_last;
            pipe[0].first_iteration = ctl_first_iteration;
            pipe[0].mask = ctl_lane_mask;
            pipe[0].beta = ctl_beta;
            pipe[0].limit = ctl_limit;
            if (ctl_valid && ctl_first && ctl_next_layer != ((ctl_layer + 1) % 32) && ctl_next_layer != 0) begin
                fail("ctl_next_layer is not the following layer");
            end
            if (ctl_valid && (ctl_slot == 0) != ctl_first) fail("ctl_first and ctl_slot disagree");
        end
    end

endmodule

`default_nettype wire
