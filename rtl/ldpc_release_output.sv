// Codeword records, decoded-bit buffer and the natural-order output
//
// A record is queued at each handover and completed by the decoder's dec_done. For the oldest complete record we
// read the Zc words of one information column into a column register, stored in natural bit order, and shift it
// out four bits a cycle into the output beat. Buffer reads use only the cycles that the scheduler leaves free.
`default_nettype none

module ldpc_release_output
    import ldpc_pkg::*;
(
    input  wire             clk,
    input  wire             rst_n,
    input  wire             flush,

    input  wire             meta_valid,
    input  wire [7:0]       meta_tag,
    input  wire [13:0]      meta_info_length,
    input  wire [1:0]       meta_code,
    input  wire             meta_burst_last,

    output reg  [1:0]       dbuf_half_busy,
    input  wire             dbuf_wr_valid,
    input  wire [8:0]       dbuf_wr_address,
    input  wire [LANES-1:0] dbuf_wr_data,
    input  wire             dec_done,
    input  wire             dec_fail,
    input  wire [3:0]       dec_iterations,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [63:0]      out_data,
    output reg              out_last,
    output reg  [7:0]       out_tag,
    output reg  [7:0]       out_status,

    output reg              cnt_codeword,
    output reg              cnt_failure,
    output wire             busy,

    input  wire             bist_enable,
    input  wire             bist_write,
    input  wire             bist_read,
    input  wire [8:0]       bist_address,
    input  wire             bist_data,
    input  wire             bist_clear,
    output wire             bist_fail
);

    localparam int RECORDS     = 4;
    localparam int COLUMN_BITS = 360;

    localparam logic [1:0] IDLE  = 2'd0;
    localparam logic [1:0] LOAD  = 2'd1;
    localparam logic [1:0] SHIFT = 2'd2;
    localparam logic [1:0] DRAIN = 2'd3;

    function automatic [2:0] words_per_column(input [1:0] code);
        case (code)
            CODE_LONG:   words_per_column = 3'd6;
            CODE_MEDIUM: words_per_column = 3'd3;
            default:     words_per_column = 3'd1;
        endcase
    endfunction

    function automatic [6:0] last_nibble(input [1:0] code);
        case (code)
            CODE_LONG:   last_nibble = 7'd89;
            CODE_MEDIUM: last_nibble = 7'd44;
            default:     last_nibble = 7'd13;
        endcase
    endfunction

    // Codeword records: pushed at handover, completed at dec_done, removed after the last beat
    reg [7:0]  record_tag [RECORDS];
    reg [13:0] record_length [RECORDS];
    reg [1:0]  record_code [RECORDS];
    reg        record_burst_last [RECORDS];
    reg        record_fail [RECORDS];
    reg [3:0]  record_iterations [RECORDS];
    reg [2:0]  push_pointer;
    reg [2:0]  done_pointer;
    reg [2:0]  pop_pointer;
    reg        done_half;
    reg        send_half;

    // Output engine
    reg [1:0]             state;
    reg [1:0]             code;
    reg [5:0]             column;
    reg [6:0]             nibble;
    reg [13:0]            bits_left;
    reg [3:0]             slot;
    reg [2:0]             issue_word;
    reg                   read_stage1;
    reg                   read_stage2;
    reg [2:0]             word_stage1;
    reg [2:0]             word_stage2;
    reg [COLUMN_BITS-1:0] column_bits;

    wire [2:0]  zc        = words_per_column(code);
    wire [1:0]  pop_index = pop_pointer[1:0];
    wire        ready     = done_pointer != pop_pointer;
    wire        start     = (state == IDLE) && ready;
    wire        take      = out_valid && out_ready;
    wire        finish    = take && out_last;
    wire        advance   = (state == SHIFT) && (!out_valid || out_ready);
    wire        final_nibble = bits_left <= 14'd4;
    wire        read_issue = (state == LOAD) && (issue_word != zc) && !dbuf_wr_valid;
    wire [63:0] buffer_read_data;

    // Buffer address: half, then column x Zc + word
    wire [7:0] column_offset = (code == CODE_LONG)   ? {column, 2'b00} + {1'b0, column, 1'b0} :
                               (code == CODE_MEDIUM) ? {1'b0, column, 1'b0} + {2'b00, column} :
                                                       {2'b00, column};
    wire [8:0] read_address  = {send_half, column_offset + {5'd0, issue_word}};

    sram_1p #(
        .DEPTH (512),
        .WIDTH (64)
    ) u_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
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

    // Records
    always @(posedge clk) begin
        if (meta_valid) begin
            record_tag[push_pointer[1:0]]        <= meta_tag;
            record_length[push_pointer[1:0]]     <= meta_info_length;
            record_code[push_pointer[1:0]]       <= meta_code;
            record_burst_last[push_pointer[1:0]] <= meta_burst_last;
        end
        if (dec_done) begin
            record_fail[done_pointer[1:0]]       <= dec_fail;
            record_iterations[done_pointer[1:0]] <= dec_iterations;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_pointer   <= 3'd0;
            done_pointer   <= 3'd0;
            pop_pointer    <= 3'd0;
            done_half      <= 1'b0;
            send_half      <= 1'b0;
            dbuf_half_busy <= 2'b00;
        end else if (flush) begin
            push_pointer   <= 3'd0;
            done_pointer   <= 3'd0;
            pop_pointer    <= 3'd0;
            done_half      <= 1'b0;
            send_half      <= 1'b0;
            dbuf_half_busy <= 2'b00;
        end else begin
            if (meta_valid) begin
                push_pointer <= push_pointer + 3'd1;
            end
            if (dec_done) begin
                done_pointer              <= done_pointer + 3'd1;
                done_half                 <= !done_half;
                dbuf_half_busy[done_half] <= 1'b1;
            end
            if (finish) begin
                pop_pointer               <= pop_pointer + 3'd1;
                send_half                 <= !send_half;
                dbuf_half_busy[send_half] <= 1'b0;
            end
        end
    end

    // Column register in natural order: bit v of the column is lane v div Zc of word v mod Zc
    always @(posedge clk) begin
        if (read_stage2) begin
            for (int v = 0; v < COLUMN_BITS; v++) begin
                case (code)
                    CODE_LONG: begin
                        if (v % 6 == int'(word_stage2)) begin
                            column_bits[v] <= buffer_read_data[v / 6];
                        end
                    end
                    CODE_MEDIUM: begin
                        if (v < 180 && v % 3 == int'(word_stage2)) begin
                            column_bits[v] <= buffer_read_data[v / 3];
                        end
                    end
                    default: begin
                        if (v < SHORT_LANES) begin
                            column_bits[v] <= buffer_read_data[v];
                        end
                    end
                endcase
            end
        end else if (advance) begin
            column_bits <= {4'd0, column_bits[COLUMN_BITS-1:4]};
        end
    end

    // Output engine
    wire [3:0] nibble_mask = final_nibble ? 4'((5'd1 << bits_left[2:0]) - 5'd1) : 4'hF;
    wire [3:0] nibble_bits = column_bits[3:0] & nibble_mask;
    wire       beat_end    = (slot == 4'd15) || final_nibble;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            code         <= CODE_LONG;
            column       <= 6'd0;
            nibble       <= 7'd0;
            bits_left    <= 14'd0;
            slot         <= 4'd0;
            issue_word   <= 3'd0;
            read_stage1  <= 1'b0;
            read_stage2  <= 1'b0;
            word_stage1  <= 3'd0;
            word_stage2  <= 3'd0;
            out_valid    <= 1'b0;
            out_data     <= 64'd0;
            out_last     <= 1'b0;
            out_tag      <= 8'd0;
            out_status   <= 8'd0;
            cnt_codeword <= 1'b0;
            cnt_failure  <= 1'b0;
        end else if (flush) begin
            state        <= IDLE;
            slot         <= 4'd0;
            issue_word   <= 3'd0;
            read_stage1  <= 1'b0;
            read_stage2  <= 1'b0;
            out_valid    <= 1'b0;
            out_data     <= 64'd0;
            out_last     <= 1'b0;
            cnt_codeword <= 1'b0;
            cnt_failure  <= 1'b0;
        end else begin
            read_stage1  <= read_issue;
            read_stage2  <= read_stage1;
            word_stage1  <= issue_word;
            word_stage2  <= word_stage1;
            cnt_codeword <= finish;
            cnt_failure  <= finish && out_status[0];

            if (take) begin
                out_valid <= 1'b0;
                out_last  <= 1'b0;
                out_data  <= 64'd0;
            end

            if (read_issue) begin
                issue_word <= issue_word + 3'd1;
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        code       <= record_code[pop_index];
                        bits_left  <= record_length[pop_index];
                        column     <= 6'd0;
                        nibble     <= 7'd0;
                        slot       <= 4'd0;
                        issue_word <= 3'd0;
                        out_tag    <= record_tag[pop_index];
                        out_status <= {record_code[pop_index], record_burst_last[pop_index],
                                       record_iterations[pop_index], record_fail[pop_index]};
                        state      <= LOAD;
                    end
                end
                LOAD: begin
                    if (read_stage2 && word_stage2 == zc - 3'd1) begin
                        state <= SHIFT;
                    end
                end
                SHIFT: begin
                    if (advance) begin
                        out_data[4*slot +: 4] <= nibble_bits;
                        slot      <= slot + 4'd1;
                        bits_left <= bits_left - 14'd4;
                        nibble    <= nibble + 7'd1;
                        if (beat_end) begin
                            out_valid <= 1'b1;
                            out_last  <= final_nibble;
                        end
                        if (final_nibble) begin
                            state <= DRAIN;
                        end else if (nibble == last_nibble(code)) begin
                            column     <= column + 6'd1;
                            nibble     <= 7'd0;
                            issue_word <= 3'd0;
                            state      <= LOAD;
                        end
                    end
                end
                DRAIN: begin
                    if (finish) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign busy = push_pointer != pop_pointer;

`ifndef SYNTHESIS
    // verilator lint_off SYNCASYNCNET
    assert property (@(posedge clk) disable iff (!rst_n) !(meta_valid && push_pointer == (pop_pointer ^ 3'b100)))
        else $error("ldpc_release_output: record queue overflow");
    assert property (@(posedge clk) disable iff (!rst_n) !(dec_done && done_pointer == push_pointer))
        else $error("ldpc_release_output: dec_done without a record");
    // verilator lint_on SYNCASYNCNET
`endif

endmodule

`default_nettype wire
