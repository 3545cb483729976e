// Ingest lane-group buffer: two halves of one lane group each, filled in stream order and read out by word
`default_nettype none

module ldpc_ingest_ring
    import ldpc_pkg::*;
(
    input  wire                       clk,
    input  wire [1:0]                 code,

    input  wire                       place_valid,
    input  wire                       place_half,
    input  wire [5:0]                 place_position,
    input  wire [6:0]                 place_count,
    input  wire [2:0]                 place_rotation,
    input  wire                       place_constant,
    input  wire [5:0]                 place_value,
    input  wire [47:0]                place_data,

    input  wire                       read_half,
    input  wire [WORD_INDEX_BITS-1:0] read_word,
    input  wire                       read_fill,
    input  wire [5:0]                 read_lane_low,
    input  wire [5:0]                 read_lane_high,
    output reg  [WORD_BITS-1:0]       word_data,
    output reg  [LANES-1:0]           word_lanes
);

    localparam int LONG_SIZE   = GROUP_LANES * ZC_LONG;
    localparam int MEDIUM_SIZE = GROUP_LANES * ZC_MEDIUM;
    localparam int SHORT_SIZE  = SHORT_GROUP_LANES * ZC_SHORT;
    localparam int SLOTS       = LONG_SIZE;
    localparam logic [5:0] FILL_LLR = 6'd31;

    // Group size in LLRs and the slot phase of the second half, both per code
    wire [6:0] group_size = (code == CODE_LONG)   ? 7'(LONG_SIZE) :
                            (code == CODE_MEDIUM) ? 7'(MEDIUM_SIZE) : 7'(SHORT_SIZE);
    wire [2:0] wrap_phase = (code == CODE_LONG)   ? 3'(LONG_SIZE % 8) :
                            (code == CODE_MEDIUM) ? 3'(MEDIUM_SIZE % 8) : 3'(SHORT_SIZE % 8);

    reg [5:0] slot [2][SLOTS];

    // Clamp and rotate the beat so that LLR i lands on slot phase (position + i) mod 8
    reg [5:0] clamped [8];
    reg [5:0] rotated [8];

    always @(*) begin
        for (int i = 0; i < 8; i++) begin
            if (place_data[6*i +: 6] == 6'b100000) begin
                clamped[i] = 6'b100001;
            end else begin
                clamped[i] = place_data[6*i +: 6];
            end
        end
        for (int j = 0; j < 8; j++) begin
            rotated[j] = clamped[3'(j) - place_rotation];
        end
    end

    wire [6:0] place_end  = {1'b0, place_position} + place_count;
    wire       place_wrap = place_end > group_size;
    wire [6:0] wrap_end   = place_end - group_size;

    // Placement
    always @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            for (int s = 0; s < SLOTS; s++) begin
                if (place_valid && place_half == 1'(h) && 7'(s) >= {1'b0, place_position} && 7'(s) < place_end) begin
                    slot[h][s] <= place_constant ? place_value : rotated[s % 8];
                end else if (s < 8 && place_valid && place_half != 1'(h) && place_wrap && 7'(s) < wrap_end) begin
                    slot[h][s] <= place_constant ? place_value : rotated[3'(s) + wrap_phase];
                end
            end
        end
    end

    // Word read-out: lane l of word w is slot w + Zc x (l mod G), with G = GROUP_LANES (SHORT_GROUP_LANES for the
    // short code)
    reg [5:0] long_lane   [GROUP_LANES];
    reg [5:0] medium_lane [GROUP_LANES];
    reg [5:0] short_lane  [SHORT_GROUP_LANES];
    reg [5:0] group_lane  [GROUP_LANES];

    always @(*) begin
        for (int k = 0; k < GROUP_LANES; k++) begin
            long_lane[k]   = slot[read_half][ZC_LONG * k + ZC_LONG - 1];
            medium_lane[k] = slot[read_half][ZC_MEDIUM * k + ZC_MEDIUM - 1];
            for (int w = 0; w < ZC_LONG - 1; w++) begin
                if (read_word == WORD_INDEX_BITS'(w)) begin
                    long_lane[k] = slot[read_half][ZC_LONG * k + w];
                end
            end
            for (int w = 0; w < ZC_MEDIUM - 1; w++) begin
                if (read_word == WORD_INDEX_BITS'(w)) begin
                    medium_lane[k] = slot[read_half][ZC_MEDIUM * k + w];
                end
            end
            group_lane[k]  = (code == CODE_LONG) ? long_lane[k] : medium_lane[k];
        end
        for (int k = 0; k < SHORT_GROUP_LANES; k++) begin
            short_lane[k] = slot[read_half][ZC_SHORT * k + ZC_SHORT - 1];
            for (int w = 0; w < ZC_SHORT - 1; w++) begin
                if (read_word == WORD_INDEX_BITS'(w)) begin
                    short_lane[k] = slot[read_half][ZC_SHORT * k + w];
                end
            end
        end
    end

    // Short-code lanes from SHORT_LANES up (56 to 59 at 60 lanes) are written as 0
    always @(*) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (code == CODE_SHORT && lane >= SHORT_LANES) begin
                word_data[6*lane +: 6] = 6'd0;
            end else if (read_fill) begin
                word_data[6*lane +: 6] = FILL_LLR;
            end else if (code == CODE_SHORT) begin
                word_data[6*lane +: 6] = short_lane[lane % SHORT_GROUP_LANES];
            end else begin
                word_data[6*lane +: 6] = group_lane[lane % GROUP_LANES];
            end
            word_lanes[lane] = 6'(lane) >= read_lane_low && 6'(lane) <= read_lane_high;
        end
    end

endmodule

`default_nettype wire
