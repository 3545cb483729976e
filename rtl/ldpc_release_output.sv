// Codeword records, decoded-bit buffer and the natural-order output
//
// Each bank half has one record, written at the handover and completed by dec_done. For a decoded half we read the
// Zc words of a window (half a long column, a whole medium or short column) into a 180-bit register in natural bit
// order, and move it out in chunks of up to 64 bits through a gearbox that packs the chunks into output beats. Buffer
// reads use the cycles without a decoder write. The beats leave through a two-entry output buffer whose read side
// alone sees out_ready, and the registered take of a last beat frees the half's record a cycle later.
`default_nettype none

module ldpc_release_output
    import ldpc_pkg::*;
(
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,
    input  wire                         flush,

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

    output reg                          out_valid,
    input  wire                         out_ready,
    output wire [63:0]                  out_data,
    output wire                         out_last,
    output wire [7:0]                   out_tag,
    output wire [7:0]                   out_status,

    output reg                          cnt_codeword,
    output reg                          cnt_failure,
    output wire                         busy,

    input  wire                         bist_enable,
    input  wire                         bist_write,
    input  wire                         bist_read,
    input  wire [8:0]                   bist_address,
    input  wire                         bist_data,
    input  wire                         bist_clear,
    output wire                         bist_fail
);

    localparam int WINDOW_BITS = 180;

    localparam logic [1:0] E_IDLE  = 2'd0;
    localparam logic [1:0] E_READ  = 2'd1;
    localparam logic [1:0] E_CHUNK = 2'd2;
    localparam logic [1:0] E_FLUSH = 2'd3;

    function automatic [WORD_INDEX_BITS-1:0] words_per_column(input [1:0] code);
        case (code)
            CODE_LONG:   words_per_column = WORD_INDEX_BITS'(ZC_LONG);
            CODE_MEDIUM: words_per_column = WORD_INDEX_BITS'(ZC_MEDIUM);
            default:     words_per_column = WORD_INDEX_BITS'(ZC_SHORT);
        endcase
    endfunction

    // Records, one per half
    reg [7:0]  record_tag [2];
    reg [13:0] record_length [2];
    reg [1:0]  record_code [2];
    reg        record_burst_last [2];
    reg        record_fail [2];
    reg [3:0]  record_iterations [2];
    reg [1:0]  record_valid;
    reg [1:0]  decoded;
    reg [1:0]  sent;
    reg        push_half;
    reg        done_half;
    reg        engine_half;
    reg        finish_half;

    // Engine
    reg [1:0]                 state;
    reg [1:0]                 code;
    reg [5:0]                 column;
    reg                       window;
    reg [13:0]                bits_left;
    reg [7:0]                 window_left;
    reg [WORD_INDEX_BITS-1:0] issue_word;
    reg                       read_stage1;
    reg                       read_stage2;
    reg [WORD_INDEX_BITS-1:0] word_stage1;
    reg [WORD_INDEX_BITS-1:0] word_stage2;
    reg [WINDOW_BITS-1:0]     window_bits;
    reg [63:0]                gear;
    reg [6:0]                 gear_fill;
    reg [7:0]                 beat_tag;
    reg [7:0]                 beat_status;

    // Record inputs as they arrive
    reg        held_meta_valid;
    reg [7:0]  held_meta_tag;
    reg [13:0] held_meta_info_length;
    reg [1:0]  held_meta_code;
    reg        held_meta_burst_last;
    reg        held_dec_done;
    reg        held_dec_fail;
    reg [3:0]  held_dec_iterations;

    // Output buffer
    reg [63:0] out_entry_data [2];
    reg        out_entry_last [2];
    reg [7:0]  out_entry_tag [2];
    reg [7:0]  out_entry_status [2];
    reg        out_write;
    reg        out_read;
    reg        out_full;
    reg        out_finish;

    reg  [7:0] chunk_length;
    reg  [7:0] gear_total;
    reg        engine_done;

    wire [WORD_INDEX_BITS-1:0] zc         = words_per_column(code);
    wire                       room       = !out_full;
    wire                       take       = out_valid && out_ready;
    wire                       read_issue = (state == E_READ) && (issue_word != zc) && !dbuf_wr_valid;
    wire                       start      = (state == E_IDLE) && decoded[engine_half] && !sent[engine_half];
    wire [63:0]                buffer_read_data;

    // Buffer address: half, then information column x Zc + word
    localparam int OFFSET_BITS = DBUF_HALF_BITS;

    wire [OFFSET_BITS-1:0] column_offset =
        (code == CODE_LONG)   ? OFFSET_BITS'(column) * OFFSET_BITS'(ZC_LONG) :
        (code == CODE_MEDIUM) ? OFFSET_BITS'(column) * OFFSET_BITS'(ZC_MEDIUM) :
                                OFFSET_BITS'(column) * OFFSET_BITS'(ZC_SHORT);
    wire [DBUF_ADDRESS_BITS-1:0] read_address = {engine_half, column_offset + OFFSET_BITS'(issue_word)};

    sram_1p #(
        .DEPTH (DBUF_DEPTH),
        .WIDTH (64)
    ) u_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (dbuf_wr_valid || read_issue),
        .write        (dbuf_wr_valid),
        .address      (dbuf_wr_valid ? dbuf_wr_address : read_address),
        .write_data   ({{(64 - LANES){1'b0}}, dbuf_wr_data}),
        .write_mask   ({64{1'b1}}),
        .read_data    (buffer_read_data),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail)
    );

    // The ingest and the scheduler lie about 1,500 um west, so the record inputs get a cycle of their own for the
    // wire. All of them are delayed alike, which keeps their order, and flush drops what is in flight.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_meta_valid <= 1'b0;
            held_dec_done   <= 1'b0;
        end else begin
            held_meta_valid <= meta_valid && !flush;
            held_dec_done   <= dec_done && !flush;
        end
    end

    always @(posedge clk) begin
        held_meta_tag         <= meta_tag;
        held_meta_info_length <= meta_info_length;
        held_meta_code        <= meta_code;
        held_meta_burst_last  <= meta_burst_last;
        held_dec_fail         <= dec_fail;
        held_dec_iterations   <= dec_iterations;
    end

    // Records
    always @(posedge clk) begin
        if (held_meta_valid) begin
            record_tag[push_half]        <= held_meta_tag;
            record_length[push_half]     <= held_meta_info_length;
            record_code[push_half]       <= held_meta_code;
            record_burst_last[push_half] <= held_meta_burst_last;
        end
        if (held_dec_done) begin
            record_fail[done_half]       <= held_dec_fail;
            record_iterations[done_half] <= held_dec_iterations;
        end
    end

    // A half stays busy from its dec_done until the cycle after the last beat of its codeword is taken.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 2'b00;
            decoded      <= 2'b00;
            sent         <= 2'b00;
            push_half    <= 1'b0;
            done_half    <= 1'b0;
            finish_half  <= 1'b0;
        end else if (flush) begin
            record_valid <= 2'b00;
            decoded      <= 2'b00;
            sent         <= 2'b00;
            push_half    <= 1'b0;
            done_half    <= 1'b0;
            finish_half  <= 1'b0;
        end else begin
            if (held_meta_valid) begin
                record_valid[push_half] <= 1'b1;
                push_half               <= !push_half;
            end
            if (held_dec_done) begin
                decoded[done_half] <= 1'b1;
                done_half          <= !done_half;
            end
            if (engine_done) begin
                sent[engine_half] <= 1'b1;
            end
            if (out_finish) begin
                record_valid[finish_half] <= 1'b0;
                decoded[finish_half]      <= 1'b0;
                sent[finish_half]         <= 1'b0;
                finish_half               <= !finish_half;
            end
        end
    end

    assign dbuf_half_busy = decoded;

    // Window register in natural order: bit i of a window is lane i div Zc of word i mod Zc, from lane P / 2 on in
    // the second window of a long column. A short column of one word needs no word match.

    always @(posedge clk) begin
        if (read_stage2) begin
            for (int i = 0; i < WINDOW_BITS; i++) begin
                case (code)
                    CODE_LONG: begin
                        if (i % ZC_LONG == int'(word_stage2)) begin
                            window_bits[i] <= buffer_read_data[i / ZC_LONG + (window ? LANES / 2 : 0)];
                        end
                    end
                    CODE_MEDIUM: begin
                        if (i % ZC_MEDIUM == int'(word_stage2)) begin
                            window_bits[i] <= buffer_read_data[i / ZC_MEDIUM];
                        end
                    end
                    default: begin
                        if (i < SHORT_LANES * ZC_SHORT && (ZC_SHORT == 1 || i % ZC_SHORT == int'(word_stage2))) begin
                            window_bits[i] <= buffer_read_data[i / ZC_SHORT];
                        end
                    end
                endcase
            end
        end else if (state == E_CHUNK && room) begin
            window_bits <= {64'd0, window_bits[WINDOW_BITS-1:64]};
        end
    end

    // Gearbox: a chunk is rotated up by the fill level and merged with the bits held from earlier chunks
    wire [63:0]  chunk = window_bits[63:0];
    wire [5:0]   turn  = gear_fill[5:0];
    wire [63:0]  rotated = (chunk << turn) | (chunk >> (7'd64 - {1'b0, turn}));
    reg  [63:0]  merged;

    always @(*) begin
        chunk_length = (window_left < 8'd64) ? window_left : 8'd64;
        gear_total   = {1'b0, gear_fill} + chunk_length;
        for (int i = 0; i < 64; i++) begin
            merged[i] = (7'(i) >= gear_fill) ? rotated[i] : gear[i];
        end
    end

    // Bits of the codeword's last beat beyond K' leave as 0.
    function automatic [63:0] keep_low(input [63:0] bits, input [6:0] count);
        for (int i = 0; i < 64; i++) begin
            keep_low[i] = bits[i] && (7'(i) < count);
        end
    endfunction

    reg        push;
    reg [63:0] push_data;
    reg        push_last;

    always @(*) begin
        push      = 1'b0;
        push_data = merged;
        push_last = 1'b0;
        if (state == E_CHUNK && room) begin
            if (bits_left == {6'd0, chunk_length}) begin
                push      = 1'b1;
                push_last = gear_total <= 8'd64;
                if (gear_total < 8'd64) begin
                    push_data = keep_low(merged, gear_total[6:0]);
                end
            end else begin
                push = gear_total >= 8'd64;
            end
        end else if (state == E_FLUSH && room) begin
            push      = 1'b1;
            push_last = 1'b1;
            push_data = keep_low(gear, gear_fill);
        end
        engine_done = push && push_last;
    end

    // Engine
    function automatic [13:0] window_of(input [1:0] code_of);
        window_of = (code_of == CODE_SHORT) ? 14'(SHORT_LANES * ZC_SHORT) : 14'(WINDOW_BITS);
    endfunction

    wire [13:0] window_size  = window_of(code);
    wire [13:0] first_length = record_length[engine_half];
    wire [13:0] first_window = window_of(record_code[engine_half]);
    wire [13:0] next_bits   = bits_left - {6'd0, chunk_length};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= E_IDLE;
            code        <= CODE_LONG;
            column      <= 6'd0;
            window      <= 1'b0;
            bits_left   <= 14'd0;
            window_left <= 8'd0;
            issue_word  <= '0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            word_stage1 <= '0;
            word_stage2 <= '0;
            gear_fill   <= 7'd0;
            engine_half <= 1'b0;
            beat_tag    <= 8'd0;
            beat_status <= 8'd0;
        end else if (flush) begin
            state       <= E_IDLE;
            issue_word  <= '0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            gear_fill   <= 7'd0;
            engine_half <= 1'b0;
        end else begin
            read_stage1 <= read_issue;
            read_stage2 <= read_stage1;
            word_stage1 <= issue_word;
            word_stage2 <= word_stage1;
            if (read_issue) begin
                issue_word <= issue_word + 1'b1;
            end

            case (state)
                E_IDLE: begin
                    if (start) begin
                        code        <= record_code[engine_half];
                        bits_left   <= record_length[engine_half];
                        window_left <= 8'(first_length < first_window ? first_length : first_window);
                        column      <= 6'd0;
                        window      <= 1'b0;
                        issue_word  <= '0;
                        gear_fill   <= 7'd0;
                        beat_tag    <= record_tag[engine_half];
                        beat_status <= {record_code[engine_half], record_burst_last[engine_half],
                                        record_iterations[engine_half], record_fail[engine_half]};
                        state       <= E_READ;
                    end
                end
                E_READ: begin
                    if (read_stage2 && word_stage2 == zc - 1'b1) begin
                        state <= E_CHUNK;
                    end
                end
                E_CHUNK: begin
                    if (room) begin
                        bits_left   <= next_bits;
                        window_left <= window_left - chunk_length;
                        gear_fill   <= (gear_total >= 8'd64) ? 7'(gear_total - 8'd64) : gear_total[6:0];
                        if (gear_total >= 8'd64) begin
                            gear <= rotated;
                        end else begin
                            gear <= merged;
                        end
                        if (next_bits == 14'd0) begin
                            if (gear_total > 8'd64) begin
                                state <= E_FLUSH;
                            end else begin
                                engine_half <= !engine_half;
                                state       <= E_IDLE;
                            end
                        end else if (window_left == chunk_length) begin
                            window_left <= 8'(next_bits < window_size ? next_bits : window_size);
                            issue_word  <= '0;
                            state       <= E_READ;
                            if (code == CODE_LONG && !window) begin
                                window <= 1'b1;
                            end else begin
                                window <= 1'b0;
                                column <= column + 6'd1;
                            end
                        end
                    end
                end
                default: begin
                    if (room) begin
                        engine_half <= !engine_half;
                        state       <= E_IDLE;
                    end
                end
            endcase
        end
    end

    // Output buffer: the engine writes at out_write while an entry is free, and out_ready moves out_read. The engine
    // sees only the registered out_full, and the out_* ports come from the entry at out_read.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid    <= 1'b0;
            out_full     <= 1'b0;
            out_write    <= 1'b0;
            out_read     <= 1'b0;
            out_finish   <= 1'b0;
            cnt_codeword <= 1'b0;
            cnt_failure  <= 1'b0;
        end else if (flush) begin
            out_valid    <= 1'b0;
            out_full     <= 1'b0;
            out_write    <= 1'b0;
            out_read     <= 1'b0;
            out_finish   <= 1'b0;
            cnt_codeword <= 1'b0;
            cnt_failure  <= 1'b0;
        end else begin
            out_valid  <= push || out_full || (out_valid && !out_ready);
            out_full   <= out_valid && !out_ready && (out_full || push);
            out_finish <= take && out_last;
            if (push) begin
                out_write <= !out_write;
            end
            if (take) begin
                out_read <= !out_read;
            end
            cnt_codeword <= out_finish;
            cnt_failure  <= out_finish && record_fail[finish_half];
        end
    end

    always @(posedge clk) begin
        if (push) begin
            out_entry_data[out_write]   <= push_data;
            out_entry_last[out_write]   <= push_last;
            out_entry_tag[out_write]    <= beat_tag;
            out_entry_status[out_write] <= beat_status;
        end
    end

    // Last, tag and status show 0 while nothing is offered, so that they are known from the reset on
    assign out_data   = out_entry_data[out_read];
    assign out_last   = out_valid && out_entry_last[out_read];
    assign out_tag    = out_valid ? out_entry_tag[out_read] : 8'd0;
    assign out_status = out_valid ? out_entry_status[out_read] : 8'd0;

    assign busy = (record_valid != 2'b00) || out_valid;

`ifndef SYNTHESIS
    // Immediate checks on the sampled values
    // verilator lint_off SYNCASYNCNET
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(held_meta_valid && record_valid[push_half])) else $error("ldpc_release_output: record of a half still in use");
            assert (!(held_dec_done && !record_valid[done_half])) else $error("ldpc_release_output: dec_done without a record");
            assert (!(dbuf_wr_valid && decoded[dbuf_wr_address[DBUF_ADDRESS_BITS-1]]))
                else $error("ldpc_release_output: decoder write into a half held for output");
            assert (!(push && out_full)) else $error("ldpc_release_output: beat pushed into a full output buffer");
        end
    end
    // verilator lint_on SYNCASYNCNET
`endif

endmodule

`default_nettype wire
