// One check row of the slice: old message, Q, running minima and new posterior
// The old message magnitude is rebuilt one cycle ahead of its posterior, so the read stage holds only the sign,
// the subtraction and the minima update. The write stage forms the new message from the frozen record of the layer
// in write, which is a second copy because the next layer's minima already build up in the running registers.
`default_nettype none

module cn_slice_lane
    import ldpc_pkg::*;
(
    input  wire clk,

    // Old record of the layer in read
    input  wire                   record_load,
    input  wire [RECORD_BITS-1:0] record_prefetch,

    // Message rebuild, one cycle ahead of the read stage
    input  wire                            rebuild_valid,
    input  wire [$clog2(QBUF_ENTRIES)-1:0] rebuild_slot,
    input  wire [BETA_BITS-1:0]            rebuild_beta,
    input  wire [MAG_BITS-1:0]             rebuild_limit,
    input  wire                            rebuild_first_iteration,

    // Read stage
    input  wire                            read_valid,
    input  wire                            read_first,
    input  wire                            read_last,
    input  wire [$clog2(QBUF_ENTRIES)-1:0] read_slot,
    input  wire                            read_first_iteration,
    input  wire [LLR_BITS-1:0]             posterior,
    input  wire                            edge_sign,
    output wire [LLR_BITS:0]               queue_entry,
    output wire                            parity_next,
    output wire [RECORD_BITS-1:0]          record_final,

    // Write stage
    input  wire [LLR_BITS:0]               write_entry,
    input  wire [$clog2(QBUF_ENTRIES)-1:0] write_slot,
    input  wire [BETA_BITS-1:0]            write_beta,
    input  wire [MAG_BITS-1:0]             write_limit,
    input  wire                            write_enable,
    output wire [LLR_BITS-1:0]             posterior_new,
    output wire                            changed
);

    localparam int SLOT_BITS = $clog2(QBUF_ENTRIES);

    localparam logic [MAG_BITS-1:0] MAG_MAX = {MAG_BITS{1'b1}};

    // |R| = min(max(m - beta, 0), limit)
    function automatic logic [MAG_BITS-1:0] message_magnitude(input logic [MAG_BITS-1:0] minimum,
                                                              input logic [BETA_BITS-1:0] beta,
                                                              input logic [MAG_BITS-1:0] limit);
        logic [MAG_BITS:0] reduced;
        reduced = {1'b0, minimum} - {{(MAG_BITS + 1 - BETA_BITS){1'b0}}, beta};
        if (reduced[MAG_BITS]) begin
            message_magnitude = '0;
        end else if (reduced[MAG_BITS-1:0] > limit) begin
            message_magnitude = limit;
        end else begin
            message_magnitude = reduced[MAG_BITS-1:0];
        end
    endfunction

    // Limit a 7-bit sum to +-31, so -32 is clipped as well
    function automatic logic [LLR_BITS-1:0] saturate(input logic [LLR_BITS:0] sum);
        if (!sum[LLR_BITS] && sum[LLR_BITS-1]) begin
            saturate = {1'b0, {(LLR_BITS - 1){1'b1}}};
        end else if (sum[LLR_BITS] && (!sum[LLR_BITS-1] || sum[LLR_BITS-2:0] == '0)) begin
            saturate = {1'b1, {(LLR_BITS - 2){1'b0}}, 1'b1};
        end else begin
            saturate = sum[LLR_BITS-1:0];
        end
    endfunction

    // Record fields are {sgn, idx, min2, min1}
    reg  [RECORD_BITS-1:0] old_record;
    wire [MAG_BITS-1:0]    old_min1   = old_record[MAG_BITS-1:0];
    wire [MAG_BITS-1:0]    old_min2   = old_record[2*MAG_BITS-1:MAG_BITS];
    wire [SLOT_BITS-1:0]   old_index  = old_record[2*MAG_BITS+SLOT_BITS-1:2*MAG_BITS];
    wire                   old_sign   = old_record[RECORD_BITS-1];

    always @(posedge clk) begin
        if (record_load) begin
            old_record <= record_prefetch;
        end
    end

    // Old message rebuild
    reg  [MAG_BITS-1:0] old_magnitude;
    reg                 old_negative;

    always @(posedge clk) begin
        if (rebuild_valid) begin
            if (rebuild_first_iteration) begin
                old_magnitude <= '0;
                old_negative  <= 1'b0;
            end else begin
                old_magnitude <= message_magnitude((old_index == rebuild_slot) ? old_min2 : old_min1, rebuild_beta,
                                                   rebuild_limit);
                old_negative  <= old_sign;
            end
        end
    end

    // Q = sat(p - R_old). The sign macros are not read in the first iteration, so their read register holds stale
    // or unknown data there; we gate the edge sign to keep Q known although the magnitude is already 0.
    wire                negative       = old_negative ^ (edge_sign & ~read_first_iteration);
    wire [LLR_BITS:0]   posterior_wide = {posterior[LLR_BITS-1], posterior};
    wire [LLR_BITS:0]   old_wide       = {{(LLR_BITS + 1 - MAG_BITS){1'b0}}, old_magnitude};
    wire [LLR_BITS:0]   difference     = negative ? posterior_wide + old_wide : posterior_wide - old_wide;
    wire [LLR_BITS-1:0] q_value        = saturate(difference);
    wire                q_negative     = q_value[LLR_BITS-1];
    wire [MAG_BITS-1:0] q_magnitude    = q_negative ? -q_value[MAG_BITS-1:0] : q_value[MAG_BITS-1:0];
    wire                hard_decision  = posterior[LLR_BITS-1];

    assign queue_entry = {hard_decision, q_value};

    // Running minima with strict compares
    reg  [MAG_BITS-1:0]  run_min1;
    reg  [MAG_BITS-1:0]  run_min2;
    reg  [SLOT_BITS-1:0] run_index;
    reg                  run_sign;
    reg                  run_parity;

    wire [MAG_BITS-1:0]  base_min1   = read_first ? MAG_MAX : run_min1;
    wire [MAG_BITS-1:0]  base_min2   = read_first ? MAG_MAX : run_min2;
    wire [SLOT_BITS-1:0] base_index  = read_first ? '0 : run_index;
    wire                 base_sign   = read_first ? 1'b0 : run_sign;
    wire                 base_parity = read_first ? 1'b0 : run_parity;

    wire                 below_min1 = q_magnitude < base_min1;
    wire                 below_min2 = q_magnitude < base_min2;
    wire [MAG_BITS-1:0]  next_min1  = below_min1 ? q_magnitude : base_min1;
    wire [MAG_BITS-1:0]  next_min2  = below_min1 ? base_min1 : (below_min2 ? q_magnitude : base_min2);
    wire [SLOT_BITS-1:0] next_index = below_min1 ? read_slot : base_index;
    wire                 next_sign  = base_sign ^ q_negative;

    assign parity_next = base_parity ^ hard_decision;

    always @(posedge clk) begin
        if (read_valid) begin
            run_min1   <= next_min1;
            run_min2   <= next_min2;
            run_index  <= next_index;
            run_sign   <= next_sign;
            run_parity <= parity_next;
        end
    end

    // Record of the layer in write, frozen at its last read
    reg  [RECORD_BITS-1:0] final_record;

    always @(posedge clk) begin
        if (read_valid && read_last) begin
            final_record <= {next_sign, next_index, next_min2, next_min1};
        end
    end

    assign record_final = final_record;

    // p_new = sat(Q + R_new)
    wire [MAG_BITS-1:0]  final_min1  = final_record[MAG_BITS-1:0];
    wire [MAG_BITS-1:0]  final_min2  = final_record[2*MAG_BITS-1:MAG_BITS];
    wire [SLOT_BITS-1:0] final_index = final_record[2*MAG_BITS+SLOT_BITS-1:2*MAG_BITS];
    wire                 final_sign  = final_record[RECORD_BITS-1];
    wire [MAG_BITS-1:0]  new_minimum = (final_index == write_slot) ? final_min2 : final_min1;

    wire [LLR_BITS-1:0] write_q             = write_entry[LLR_BITS-1:0];
    wire                write_hard_decision = write_entry[LLR_BITS];
    wire [MAG_BITS-1:0] new_magnitude       = message_magnitude(new_minimum, write_beta, write_limit);
    wire                new_negative        = final_sign ^ write_q[LLR_BITS-1];
    wire [LLR_BITS:0]   q_wide              = {write_q[LLR_BITS-1], write_q};
    wire [LLR_BITS:0]   new_wide            = {{(LLR_BITS + 1 - MAG_BITS){1'b0}}, new_magnitude};
    wire [LLR_BITS:0]   sum                 = new_negative ? q_wide - new_wide : q_wide + new_wide;
    wire [LLR_BITS-1:0] sum_saturated       = saturate(sum);

    assign posterior_new = write_enable ? sum_saturated : {LLR_BITS{1'b0}};
    assign changed = write_enable & (sum[LLR_BITS] ^ write_hard_decision);

endmodule

`default_nettype wire
