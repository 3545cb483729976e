// Lane rotator of the posterior words
// Lane k of the result is lane (k + amount) mod M of the selected word, with M = LANES, or SHORT_LANES for the
// short code. We spread the word over LANES + 63 positions (position j holds lane j mod M) and take LANES of them
// from position amount, so the modulus only enters the first mux level and the six shift levels are plain mux2.
`default_nettype none

module ldpc_rotator
    import ldpc_pkg::*;
(
    input  wire [WORD_BITS-1:0]       word_even,
    input  wire [WORD_BITS-1:0]       word_odd,
    input  wire                       pick_odd,
    input  wire [3:0]                 pick_wrap,
    input  wire [$clog2(LANES)-1:0]   amount,
    input  wire                       keep_upper,
    output wire [WORD_BITS-1:0]       rotated
);

    // pick_wrap is one-hot for positions from SHORT_LANES up: {odd short, odd long, even short, even long}
    localparam int SHIFT_BITS = $clog2(LANES);

    genvar step;
    genvar position;

    generate
        for (step = 0; step <= SHIFT_BITS; step = step + 1) begin : g_level
            localparam int LEVEL = SHIFT_BITS - step;
            localparam int SPAN = LANES + (1 << LEVEL) - 1;

            wire [SPAN*LLR_BITS-1:0] lanes;

            if (step == 0) begin : g_spread
                for (position = 0; position < SPAN; position = position + 1) begin : g_position
                    if (position < SHORT_LANES) begin : g_plain
                        assign lanes[position*LLR_BITS +: LLR_BITS] = pick_odd ?
                            word_odd[position*LLR_BITS +: LLR_BITS] :
                            word_even[position*LLR_BITS +: LLR_BITS];
                    end else begin : g_wrap
                        localparam int LONG_LANE = position % LANES;
                        localparam int SHORT_LANE = position % SHORT_LANES;

                        assign lanes[position*LLR_BITS +: LLR_BITS] =
                            ({LLR_BITS{pick_wrap[0]}} & word_even[LONG_LANE*LLR_BITS +: LLR_BITS]) |
                            ({LLR_BITS{pick_wrap[1]}} & word_even[SHORT_LANE*LLR_BITS +: LLR_BITS]) |
                            ({LLR_BITS{pick_wrap[2]}} & word_odd[LONG_LANE*LLR_BITS +: LLR_BITS]) |
                            ({LLR_BITS{pick_wrap[3]}} & word_odd[SHORT_LANE*LLR_BITS +: LLR_BITS]);
                    end
                end
            end else begin : g_shift
                localparam int DISTANCE = 1 << LEVEL;

                for (position = 0; position < SPAN; position = position + 1) begin : g_position
                    assign lanes[position*LLR_BITS +: LLR_BITS] = amount[LEVEL] ?
                        g_level[step-1].lanes[(position+DISTANCE)*LLR_BITS +: LLR_BITS] :
                        g_level[step-1].lanes[position*LLR_BITS +: LLR_BITS];
                end
            end
        end
    endgenerate

    // Lanes the short code leaves unused come out as 0
    generate
        for (position = 0; position < LANES; position = position + 1) begin : g_output
            if (position < SHORT_LANES) begin : g_used
                assign rotated[position*LLR_BITS +: LLR_BITS] =
                    g_level[SHIFT_BITS].lanes[position*LLR_BITS +: LLR_BITS];
            end else begin : g_upper
                assign rotated[position*LLR_BITS +: LLR_BITS] =
                    {LLR_BITS{keep_upper}} & g_level[SHIFT_BITS].lanes[position*LLR_BITS +: LLR_BITS];
            end
        end
    endgenerate

endmodule

`default_nettype wire
