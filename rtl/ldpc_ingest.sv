// LLR ingest: burst lookup, shortening fill and strided word writes into the free bank half
//
// Beats enter a 16-entry queue in stream order. Each cycle we cut one chunk of up to eight natural positions,
// aligned to its block column, from the queue head and the +31 shortening fill, and collect the chunks of one lane
// group (eight lanes of all Zc words of a column) in the fill buffer. A complete group moves to the write buffer and
// leaves as Zc masked word writes while the next group fills, and the half is handed over once every word is written.
`default_nettype none

module ldpc_ingest
    import ldpc_pkg::*;
(
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 flush,

    input  wire                 llr_valid,
    output wire                 llr_ready,
    input  wire [47:0]          llr_data,
    input  wire [7:0]           llr_tag,
    input  wire                 llr_last,

    output wire                 lookup_valid,
    output wire [7:0]           lookup_tag,
    input  wire                 lookup_done,
    input  wire                 lookup_hit,
    input  wire [1:0]           lookup_code,
    input  wire [13:0]          lookup_info_length,
    input  wire                 lookup_burst_last,
    input  wire [1:0]           lookup_error,

    output wire                 ing_wr_valid,
    input  wire                 ing_wr_ready,
    output wire                 ing_wr_bank,
    output wire [8:0]           ing_wr_address,
    output reg  [WORD_BITS-1:0] ing_wr_data,
    output reg  [WORD_BITS-1:0] ing_wr_mask,

    output wire                 cw_valid,
    input  wire                 cw_ready,
    output wire                 cw_half,
    output wire [1:0]           cw_code,
    input  wire [1:0]           half_busy,

    output wire                 meta_valid,
    output wire [7:0]           meta_tag,
    output wire [13:0]          meta_info_length,
    output wire [1:0]           meta_code,
    output wire                 meta_burst_last,

    output reg                  err_tag,
    output reg                  err_open,
    output reg                  err_length,
    output wire                 busy
);

    localparam int QUEUE_DEPTH  = 16;
    localparam int GROUP_LLRS   = 48;
    localparam int GROUP_LANES  = 8;
    localparam int FILL_LLR     = 31;

    localparam logic [2:0] IDLE      = 3'd0;
    localparam logic [2:0] REQUEST   = 3'd1;
    localparam logic [2:0] LOOKUP    = 3'd2;
    localparam logic [2:0] WAIT_HALF = 3'd3;
    localparam logic [2:0] RUN       = 3'd4;
    localparam logic [2:0] HANDOVER  = 3'd5;

    // Code tables
    function automatic [2:0] words_per_column(input [1:0] code);
        case (code)
            CODE_LONG:   words_per_column = 3'd6;
            CODE_MEDIUM: words_per_column = 3'd3;
            default:     words_per_column = 3'd1;
        endcase
    endfunction

    function automatic [13:0] info_size(input [1:0] code);
        case (code)
            CODE_LONG:   info_size = 14'd14400;
            CODE_MEDIUM: info_size = 14'd5040;
            default:     info_size = 14'd840;
        endcase
    endfunction

    function automatic [10:0] parity_size(input [1:0] code);
        case (code)
            CODE_LONG:   parity_size = 11'd1800;
            CODE_MEDIUM: parity_size = 11'd900;
            default:     parity_size = 11'd280;
        endcase
    endfunction

    function automatic [5:0] last_column(input [1:0] code);
        case (code)
            CODE_LONG:   last_column = 6'd44;
            CODE_MEDIUM: last_column = 6'd32;
            default:     last_column = 6'd19;
        endcase
    endfunction

    function automatic [5:0] last_chunk(input [1:0] code);
        case (code)
            CODE_LONG:   last_chunk = 6'd44;
            CODE_MEDIUM: last_chunk = 6'd22;
            default:     last_chunk = 6'd6;
        endcase
    endfunction

    // Codeword state
    reg [2:0]  state;
    reg [7:0]  tag;
    reg [1:0]  code;
    reg [13:0] info_length;
    reg        burst_last;
    reg        half;
    reg [10:0] beats_left;
    reg        pad;
    reg        drop;

    wire [2:0] zc = words_per_column(code);

    // LLR queue
    reg [5:0] queue [QUEUE_DEPTH];
    reg [4:0] count;

    // Chunk walk
    reg               walk_done;
    reg [5:0]         column;
    reg [5:0]         chunk;
    reg [2:0]         part;
    reg [2:0]         group;
    reg signed [15:0] to_info;
    reg signed [15:0] to_parity;

    // Group buffers
    reg [5:0] fill_llr [GROUP_LLRS];
    reg       fill_full;
    reg [5:0] fill_column;
    reg [2:0] fill_group;
    reg [5:0] write_llr [GROUP_LLRS];
    reg       write_busy;
    reg [5:0] write_column;
    reg [2:0] write_group;
    reg [2:0] write_word;

    // Beat intake
    wire take      = llr_valid && llr_ready;
    wire push_port = take && !drop;
    wire push_pad  = (state == RUN) && pad && (beats_left != 11'd0) && (count <= 5'd8);
    wire push      = push_port || push_pad;

    assign llr_ready = drop || ((state == RUN) && !pad && (beats_left != 11'd0) && (count <= 5'd8));

    reg [5:0] beat [8];

    always @(*) begin
        for (int i = 0; i < 8; i++) begin
            if (pad) begin
                beat[i] = 6'd0;
            end else if (llr_data[6*i +: 6] == 6'b100000) begin
                beat[i] = 6'b100001;
            end else begin
                beat[i] = llr_data[6*i +: 6];
            end
        end
    end

    // Chunk shape: a info positions first, then f fill positions, then parity positions
    wire [3:0] chunk_length = (code == CODE_MEDIUM && chunk == 6'd22) ? 4'd4 : 4'd8;

    wire [3:0] below_info   = (to_info <= 16'sd0) ? 4'd0 :
                              (to_info >= $signed({12'd0, chunk_length})) ? chunk_length : to_info[3:0];
    wire [3:0] below_parity = (to_parity <= 16'sd0) ? 4'd0 :
                              (to_parity >= $signed({12'd0, chunk_length})) ? chunk_length : to_parity[3:0];
    wire [3:0] fill_count   = below_parity - below_info;
    wire [3:0] taken_count  = chunk_length - fill_count;

    reg [5:0] chunk_llr [8];

    always @(*) begin
        for (int q = 0; q < 8; q++) begin
            if (4'(q) < below_info) begin
                chunk_llr[q] = queue[q];
            end else if (4'(q) < below_info + fill_count) begin
                chunk_llr[q] = 6'(FILL_LLR);
            end else begin
                chunk_llr[q] = queue[4'(q) - fill_count];
            end
        end
    end

    wire group_end      = (part == zc - 3'd1) || (chunk == last_chunk(code));
    wire write_accept   = write_busy && ing_wr_ready;
    wire write_finish   = write_accept && (write_word == zc - 3'd1);
    wire move_fill      = fill_full && (!write_busy || write_finish);
    wire chunk_fire     = (state == RUN) && !walk_done && ({1'b0, taken_count} <= count) && (!fill_full || move_fill);
    wire [3:0] pop_count = chunk_fire ? taken_count : 4'd0;

    // Queue update
    wire [4:0] keep_count = count - {1'b0, pop_count};

    always @(posedge clk) begin
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
            if (5'(e) < keep_count) begin
                if (e + int'(pop_count) < QUEUE_DEPTH) begin
                    queue[e] <= queue[e + int'(pop_count)];
                end
            end else if (push && 5'(e) < keep_count + 5'd8) begin
                queue[e] <= beat[3'(5'(e) - keep_count)];
            end
        end
    end

    // Fill buffer
    always @(posedge clk) begin
        if (chunk_fire) begin
            for (int q = 0; q < 8; q++) begin
                fill_llr[8 * int'(part) + q] <= chunk_llr[q];
            end
        end
        if (chunk_fire && group_end) begin
            fill_column <= column;
            fill_group  <= group;
        end
    end

    // Write buffer
    always @(posedge clk) begin
        if (move_fill) begin
            for (int i = 0; i < GROUP_LLRS; i++) begin
                write_llr[i] <= fill_llr[i];
            end
            write_column <= fill_column;
            write_group  <= fill_group;
        end
    end

    // Codeword control
    wire       start_run  = (state == WAIT_HALF) && !half_busy[half];
    wire       words_done = walk_done && !fill_full && !write_busy;
    wire       handover   = cw_valid && cw_ready;
    wire [13:0] stream_length = lookup_info_length + {3'd0, parity_size(lookup_code)} + 14'd7;
    wire [10:0] stream_beats  = 11'(stream_length >> 3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            tag         <= 8'd0;
            code        <= CODE_LONG;
            info_length <= 14'd0;
            burst_last  <= 1'b0;
            half        <= 1'b0;
            beats_left  <= 11'd0;
            pad         <= 1'b0;
            drop        <= 1'b0;
            err_tag     <= 1'b0;
            err_open    <= 1'b0;
            err_length  <= 1'b0;
        end else if (flush) begin
            state      <= IDLE;
            half       <= 1'b0;
            beats_left <= 11'd0;
            pad        <= 1'b0;
            drop       <= 1'b0;
            err_tag    <= 1'b0;
            err_open   <= 1'b0;
            err_length <= 1'b0;
        end else begin
            err_tag    <= 1'b0;
            err_open   <= 1'b0;
            err_length <= 1'b0;

            case (state)
                IDLE: begin
                    if (llr_valid && !drop) begin
                        tag   <= llr_tag;
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    state <= LOOKUP;
                end
                LOOKUP: begin
                    if (lookup_done) begin
                        if (lookup_hit) begin
                            code        <= lookup_code;
                            info_length <= lookup_info_length;
                            burst_last  <= lookup_burst_last;
                            beats_left  <= stream_beats;
                            state       <= WAIT_HALF;
                        end else begin
                            err_tag  <= lookup_error[0];
                            err_open <= lookup_error[1];
                            drop     <= 1'b1;
                            state    <= IDLE;
                        end
                    end
                end
                WAIT_HALF: begin
                    if (start_run) begin
                        pad   <= 1'b0;
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (words_done) begin
                        state <= HANDOVER;
                    end
                end
                HANDOVER: begin
                    if (handover) begin
                        half  <= !half;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            // Beat count and length rules
            if (push) begin
                beats_left <= beats_left - 11'd1;
            end
            if (push_port) begin
                if (llr_tag != tag) begin
                    err_tag <= 1'b1;
                end
                if (llr_last && beats_left != 11'd1) begin
                    pad        <= 1'b1;
                    err_length <= 1'b1;
                end
                if (!llr_last && beats_left == 11'd1) begin
                    drop       <= 1'b1;
                    err_length <= 1'b1;
                end
            end
            if (take && drop && llr_last) begin
                drop <= 1'b0;
            end
        end
    end

    // Queue fill level and chunk walk
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count     <= 5'd0;
            walk_done <= 1'b0;
            column    <= 6'd0;
            chunk     <= 6'd0;
            part      <= 3'd0;
            group     <= 3'd0;
            to_info   <= 16'sd0;
            to_parity <= 16'sd0;
        end else if (flush || start_run) begin
            count     <= 5'd0;
            walk_done <= 1'b0;
            column    <= 6'd0;
            chunk     <= 6'd0;
            part      <= 3'd0;
            group     <= 3'd0;
            to_info   <= $signed({2'd0, info_length});
            to_parity <= $signed({2'd0, info_size(code)});
        end else begin
            count <= keep_count + (push ? 5'd8 : 5'd0);
            if (chunk_fire) begin
                to_info   <= to_info - $signed({12'd0, chunk_length});
                to_parity <= to_parity - $signed({12'd0, chunk_length});
                if (chunk == last_chunk(code)) begin
                    chunk  <= 6'd0;
                    part   <= 3'd0;
                    group  <= 3'd0;
                    column <= column + 6'd1;
                    if (column == last_column(code)) begin
                        walk_done <= 1'b1;
                    end
                end else begin
                    chunk <= chunk + 6'd1;
                    if (part == zc - 3'd1) begin
                        part  <= 3'd0;
                        group <= group + 3'd1;
                    end else begin
                        part <= part + 3'd1;
                    end
                end
            end
        end
    end

    // Buffer flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_full  <= 1'b0;
            write_busy <= 1'b0;
            write_word <= 3'd0;
        end else if (flush) begin
            fill_full  <= 1'b0;
            write_busy <= 1'b0;
            write_word <= 3'd0;
        end else begin
            if (chunk_fire && group_end) begin
                fill_full <= 1'b1;
            end else if (move_fill) begin
                fill_full <= 1'b0;
            end

            if (move_fill) begin
                write_busy <= 1'b1;
                write_word <= 3'd0;
            end else if (write_finish) begin
                write_busy <= 1'b0;
                write_word <= 3'd0;
            end else if (write_accept) begin
                write_word <= write_word + 3'd1;
            end
        end
    end

    // Word write: lane l of the group is LLR l * Zc + word of the buffer
    reg [47:0] write_lanes;

    always @(*) begin
        for (int l = 0; l < GROUP_LANES; l++) begin
            case (code)
                CODE_LONG:   write_lanes[6*l +: 6] = write_llr[6 * l + int'(write_word)];
                CODE_MEDIUM: write_lanes[6*l +: 6] = write_llr[3 * l + int'(write_word[1:0])];
                default:     write_lanes[6*l +: 6] = write_llr[l];
            endcase
        end
    end

    // The short code keeps lanes 56 to 59 at 0, written with its last group.
    always @(*) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (code == CODE_SHORT && lane >= SHORT_LANES) begin
                ing_wr_data[6*lane +: 6] = 6'd0;
                ing_wr_mask[6*lane +: 6] = {6{write_group == 3'd6}};
            end else begin
                ing_wr_data[6*lane +: 6] = write_lanes[6*(lane % GROUP_LANES) +: 6];
                ing_wr_mask[6*lane +: 6] = {6{write_group == 3'(lane / GROUP_LANES)}};
            end
        end
    end

    wire [4:0] pair = write_column[5:1];
    wire [7:0] word_offset = (code == CODE_LONG)   ? {1'b0, pair, 2'b00} + {2'b00, pair, 1'b0} + {5'd0, write_word} :
                             (code == CODE_MEDIUM) ? {2'b00, pair, 1'b0} + {3'd0, pair} + {5'd0, write_word} :
                                                     {3'd0, pair};

    assign ing_wr_valid   = write_busy;
    assign ing_wr_bank    = write_column[0];
    assign ing_wr_address = {half, word_offset};

    // Lookup, handover and codeword record
    assign lookup_valid = (state == REQUEST);
    assign lookup_tag   = tag;

    assign cw_valid = (state == HANDOVER);
    assign cw_half  = half;
    assign cw_code  = code;

    assign meta_valid       = handover;
    assign meta_tag         = tag;
    assign meta_info_length = info_length;
    assign meta_code        = code;
    assign meta_burst_last  = burst_last;

    assign busy = (state != IDLE) || drop;

endmodule

`default_nettype wire
