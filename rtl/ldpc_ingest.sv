// LLR ingest: burst lookup, shortening fill and strided word writes into the free bank half
//
// A codeword's first beat waits at the port while its tag is looked up. Beats are then registered and placed, in
// stream order, into a two-half buffer of one lane group each: all Zc words of GROUP_LANES lanes (ten at 60 lanes),
// or of SHORT_GROUP_LANES lanes for the short code. A full half leaves as Zc masked word writes while the other half
// fills. At 60 lanes that keeps up a beat a cycle when the banks are free; with fewer lanes a group holds fewer LLRs
// per word write, and the port waits more. After the last information LLR the open group is padded with +31, the
// rest of the shortened columns is written as whole +31 words, and the parity follows.
`default_nettype none

module ldpc_ingest
    import ldpc_pkg::*;
(
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         flush,

    input  wire                         llr_valid,
    output reg                          llr_ready,
    input  wire [47:0]                  llr_data,
    input  wire [7:0]                   llr_tag,
    input  wire                         llr_last,

    output reg                          lookup_valid,
    output wire [7:0]                   lookup_tag,
    input  wire                         lookup_done,
    input  wire                         lookup_hit,
    input  wire [1:0]                   lookup_code,
    input  wire [13:0]                  lookup_info_length,
    input  wire                         lookup_burst_last,
    input  wire [1:0]                   lookup_error,

    output reg                          ing_wr_valid,
    input  wire                         ing_wr_ready,
    output reg                          ing_wr_bank,
    output reg  [BANK_ADDRESS_BITS-1:0] ing_wr_address,
    output wire [WORD_BITS-1:0]         ing_wr_data,
    output wire [LANES-1:0]             ing_wr_lanes,

    output reg                          cw_valid,
    input  wire                         cw_ready,
    output reg                          cw_half,
    output reg  [1:0]                   cw_code,
    input  wire [1:0]                   half_busy,

    output wire                         meta_valid,
    output reg  [7:0]                   meta_tag,
    output reg  [13:0]                  meta_info_length,
    output wire [1:0]                   meta_code,
    output reg                          meta_burst_last,

    output reg                          err_tag,
    output reg                          err_open,
    output reg                          err_length,
    output wire                         busy
);

    // Input states
    localparam logic [2:0] IN_FIRST  = 3'd0;
    localparam logic [2:0] IN_LOOKUP = 3'd1;
    localparam logic [2:0] IN_START  = 3'd2;
    localparam logic [2:0] IN_BODY   = 3'd3;
    localparam logic [2:0] IN_DROP   = 3'd4;

    // Codeword phases
    localparam logic [2:0] CW_IDLE   = 3'd0;
    localparam logic [2:0] CW_INFO   = 3'd1;
    localparam logic [2:0] CW_PAD    = 3'd2;
    localparam logic [2:0] CW_FILL   = 3'd3;
    localparam logic [2:0] CW_PARITY = 3'd4;
    localparam logic [2:0] CW_DRAIN  = 3'd5;

    // Code tables
    function automatic [WORD_INDEX_BITS-1:0] words_per_column(input [1:0] code);
        case (code)
            CODE_LONG:   words_per_column = WORD_INDEX_BITS'(ZC_LONG);
            CODE_MEDIUM: words_per_column = WORD_INDEX_BITS'(ZC_MEDIUM);
            default:     words_per_column = WORD_INDEX_BITS'(ZC_SHORT);
        endcase
    endfunction

    function automatic [6:0] group_llrs(input [1:0] code);
        case (code)
            CODE_LONG:   group_llrs = 7'(GROUP_LANES * ZC_LONG);
            CODE_MEDIUM: group_llrs = 7'(GROUP_LANES * ZC_MEDIUM);
            default:     group_llrs = 7'(SHORT_GROUP_LANES * ZC_SHORT);
        endcase
    endfunction

    function automatic [5:0] group_lanes(input [1:0] code);
        group_lanes = (code == CODE_SHORT) ? 6'(SHORT_GROUP_LANES) : 6'(GROUP_LANES);
    endfunction

    function automatic [GROUP_INDEX_BITS-1:0] last_group(input [1:0] code);
        last_group = (code == CODE_SHORT) ? GROUP_INDEX_BITS'(SHORT_GROUPS - 1) : GROUP_INDEX_BITS'(COLUMN_GROUPS - 1);
    endfunction

    function automatic [5:0] info_columns(input [1:0] code);
        case (code)
            CODE_LONG:   info_columns = 6'd40;
            CODE_MEDIUM: info_columns = 6'd28;
            default:     info_columns = 6'd15;
        endcase
    endfunction

    function automatic [10:0] parity_llrs(input [1:0] code);
        case (code)
            CODE_LONG:   parity_llrs = 11'd1800;
            CODE_MEDIUM: parity_llrs = 11'd900;
            default:     parity_llrs = 11'd280;
        endcase
    endfunction

    // Bank offset of a column pair, pair x Zc, as a sum of shifted copies: it maps to fewer cells than the product
    function automatic [HALF_BITS-1:0] times_words(input [4:0] pair, input int words);
        times_words = '0;
        for (int bit_index = HALF_BITS - 1; bit_index >= 0; bit_index--) begin
            if (words[bit_index]) begin
                times_words = times_words + (HALF_BITS'(pair) << bit_index);
            end
        end
    endfunction

    // Port register
    reg        in_valid;
    reg [47:0] in_data;
    reg [7:0]  in_tag;
    reg        in_last;
    reg        offered;

    // Input and codeword state
    reg [2:0]  in_state;
    reg [2:0]  phase;
    reg        bank_half;
    reg        zero_source;
    reg [13:0] info_left;
    reg [10:0] parity_left;
    reg [2:0]  beat_offset;

    // Buffer position and the groups waiting to be written
    reg                        fill_half;
    reg [5:0]                  position;
    reg [5:0]                  column;
    reg [GROUP_INDEX_BITS-1:0] group;
    reg [1:0]                  writing;
    reg [5:0]                  group_column [2];
    reg [GROUP_INDEX_BITS-1:0] group_index [2];

    // Writer
    reg                       write_pointer;
    reg                       write_half;
    reg                       write_fill;
    reg [WORD_INDEX_BITS-1:0] write_word;
    reg [5:0]                 write_low;
    reg [5:0]                 write_high;

    wire [WORD_INDEX_BITS-1:0] zc        = words_per_column(cw_code);
    wire [6:0]                 group_end = group_llrs(cw_code);
    wire [5:0]                 last_info = info_columns(cw_code);

    // Next state
    reg                        llr_ready_next;
    reg                        in_valid_next;
    reg [2:0]                  in_state_next;
    reg [2:0]                  phase_next;
    reg                        bank_half_next;
    reg                        zero_source_next;
    reg [13:0]                 info_left_next;
    reg [10:0]                 parity_left_next;
    reg [2:0]                  beat_offset_next;
    reg                        fill_half_next;
    reg [5:0]                  position_next;
    reg [5:0]                  column_next;
    reg [GROUP_INDEX_BITS-1:0] group_next;
    reg [1:0]                  writing_next;
    reg                        group_record;
    reg                        lookup_valid_next;
    reg                        cw_valid_next;
    reg                        capture_record;
    reg                        start_codeword;
    reg                        err_tag_next;
    reg                        err_open_next;
    reg                        err_length_next;

    reg                         write_valid_next;
    reg                         write_pointer_next;
    reg                         write_half_next;
    reg                         write_fill_next;
    reg [WORD_INDEX_BITS-1:0]   write_word_next;
    reg [BANK_ADDRESS_BITS-1:0] write_address_next;
    reg                         write_bank_next;
    reg [5:0]                   write_low_next;
    reg [5:0]                   write_high_next;

    // Placement request of this cycle
    reg        place;
    reg [6:0]  place_count;
    reg        place_constant;
    reg [5:0]  place_value;
    reg        consumed;

    // Helpers
    reg                        beat_source;
    reg [3:0]                  available;
    reg [6:0]                  place_stop;
    reg                        half_open;
    reg [3:0]                  offset_after;
    reg                        stream_end;
    reg                        take_write;
    reg                        job_end;
    reg                        load_group;
    reg                        load_fill;
    reg [5:0]                  fill_column;
    reg [GROUP_INDEX_BITS-1:0] fill_group;
    reg [5:0]                  job_column;
    reg [GROUP_INDEX_BITS-1:0] job_group;
    reg [HALF_BITS-1:0]        job_base;
    reg                        may_hold;
    reg                        can_take;

    always @(*) begin
        in_valid_next      = in_valid;
        in_state_next      = in_state;
        phase_next         = phase;
        bank_half_next     = bank_half;
        zero_source_next   = zero_source;
        info_left_next     = info_left;
        parity_left_next   = parity_left;
        beat_offset_next   = beat_offset;
        fill_half_next     = fill_half;
        position_next      = position;
        column_next        = column;
        group_next         = group;
        writing_next       = writing;
        group_record       = 1'b0;
        lookup_valid_next  = 1'b0;
        cw_valid_next      = cw_valid;
        capture_record     = 1'b0;
        start_codeword     = 1'b0;
        err_tag_next       = 1'b0;
        err_open_next      = 1'b0;
        err_length_next    = 1'b0;
        consumed           = 1'b0;

        // Placement from the beat, from zeros after a short codeword, or the +31 pad of the open group
        beat_source    = (in_state == IN_BODY) && in_valid && !zero_source && (phase == CW_INFO || phase == CW_PARITY);
        available      = zero_source ? 4'd8 : 4'd8 - {1'b0, beat_offset};
        place_count    = 7'd0;
        place_constant = zero_source;
        place_value    = 6'd0;
        case (phase)
            CW_INFO:   place_count = (info_left < {10'd0, available}) ? info_left[6:0] : {3'd0, available};
            CW_PARITY: place_count = (parity_left < {7'd0, available}) ? parity_left[6:0] : {3'd0, available};
            CW_PAD: begin
                place_count    = group_end - {1'b0, position};
                place_constant = 1'b1;
                place_value    = 6'd31;
            end
            default:   place_count = 7'd0;
        endcase
        place_stop = {1'b0, position} + place_count;
        half_open  = !writing[fill_half] && (place_stop <= group_end || !writing[!fill_half]);
        place      = half_open && ((beat_source || (zero_source && (phase == CW_INFO || phase == CW_PARITY))) ||
                                   (phase == CW_PAD && position != 6'd0));

        if (place) begin
            if (place_stop >= group_end) begin
                writing_next[fill_half] = 1'b1;
                group_record            = 1'b1;
                fill_half_next          = !fill_half;
                position_next           = 6'(place_stop - group_end);
                if (group == last_group(cw_code)) begin
                    group_next  = '0;
                    column_next = column + 6'd1;
                end else begin
                    group_next  = group + 1'b1;
                end
            end else begin
                position_next = place_stop[5:0];
            end
        end

        // Stream counters and phases
        offset_after = {1'b0, beat_offset} + place_count[3:0];
        stream_end   = (phase == CW_PARITY) && ({4'd0, place_count} == parity_left);
        case (phase)
            CW_INFO: begin
                if (place) begin
                    info_left_next = info_left - {7'd0, place_count};
                    if ({7'd0, place_count} == info_left) begin
                        phase_next = CW_PAD;
                    end
                end
            end
            CW_PAD: begin
                if (position == 6'd0 || place) begin
                    phase_next = CW_FILL;
                end
            end
            CW_FILL: begin
                if (column == last_info && writing == 2'b00 && !ing_wr_valid) begin
                    phase_next = CW_PARITY;
                end
            end
            CW_PARITY: begin
                if (place) begin
                    parity_left_next = parity_left - {4'd0, place_count};
                    if (stream_end) begin
                        phase_next = CW_DRAIN;
                    end
                end
            end
            CW_DRAIN: begin
                if (writing == 2'b00 && !ing_wr_valid) begin
                    cw_valid_next = 1'b1;
                end
                if (cw_valid && cw_ready) begin
                    cw_valid_next  = 1'b0;
                    phase_next     = CW_IDLE;
                    bank_half_next = !bank_half;
                end
            end
            default: begin
            end
        endcase

        // Beat use and the length rules
        if (place && beat_source) begin
            if (offset_after == 4'd8 || stream_end) begin
                consumed         = 1'b1;
                beat_offset_next = 3'd0;
                if (in_last && !stream_end) begin
                    zero_source_next = 1'b1;
                    err_length_next  = 1'b1;
                    in_state_next    = IN_FIRST;
                end else if (!in_last && stream_end) begin
                    err_length_next = 1'b1;
                    in_state_next   = IN_DROP;
                end else if (in_last) begin
                    in_state_next = IN_FIRST;
                end
            end else begin
                beat_offset_next = offset_after[2:0];
            end
        end

        // Lookup, drop and codeword start
        case (in_state)
            IN_FIRST: begin
                if (offered && phase == CW_IDLE) begin
                    lookup_valid_next = 1'b1;
                    in_state_next     = IN_LOOKUP;
                end
            end
            IN_LOOKUP: begin
                if (lookup_done) begin
                    capture_record = lookup_hit;
                    in_state_next  = lookup_hit ? IN_START : IN_DROP;
                    err_tag_next   = lookup_error[0];
                    err_open_next  = lookup_error[1];
                end
            end
            IN_START: begin
                if (phase == CW_IDLE && !half_busy[bank_half]) begin
                    start_codeword   = 1'b1;
                    in_state_next    = IN_BODY;
                    phase_next       = CW_INFO;
                    zero_source_next = 1'b0;
                    info_left_next   = meta_info_length;
                    parity_left_next = parity_llrs(cw_code);
                    beat_offset_next = 3'd0;
                    column_next      = 6'd0;
                    group_next       = '0;
                end
            end
            IN_DROP: begin
                if (in_valid) begin
                    consumed = 1'b1;
                    if (in_last) begin
                        in_state_next = IN_FIRST;
                    end
                end
            end
            default: begin
            end
        endcase

        // Writer: the groups in completion order first, then the whole-word +31 fill of the shortened columns
        take_write         = ing_wr_valid && ing_wr_ready;
        job_end            = take_write && (write_word == zc - 1'b1);
        write_valid_next   = ing_wr_valid;
        write_pointer_next = write_pointer;
        write_half_next    = write_half;
        write_fill_next    = write_fill;
        write_word_next    = write_word;
        write_address_next = ing_wr_address;
        write_bank_next    = ing_wr_bank;
        write_low_next     = write_low;
        write_high_next    = write_high;

        if (take_write && !job_end) begin
            write_word_next    = write_word + 1'b1;
            write_address_next = ing_wr_address + 1'b1;
        end
        if (job_end) begin
            write_valid_next = 1'b0;
            if (write_fill) begin
                column_next = column + 6'd1;
                group_next  = '0;
            end else begin
                writing_next[write_half] = 1'b0;
                write_pointer_next       = !write_pointer;
            end
        end

        // The fill walk runs only while nothing is placed, so it steps from the registered column.
        fill_column = (job_end && write_fill) ? column + 6'd1 : column;
        fill_group  = (job_end && write_fill) ? '0 : group;
        load_group  = (!ing_wr_valid || job_end) && writing[write_pointer_next];
        load_fill   = (!ing_wr_valid || job_end) && !load_group && phase == CW_FILL && fill_column != last_info;
        job_column  = load_group ? group_column[write_pointer_next] : fill_column;
        job_group   = load_group ? group_index[write_pointer_next] : fill_group;
        case (cw_code)
            CODE_LONG:   job_base = times_words(job_column[5:1], ZC_LONG);
            CODE_MEDIUM: job_base = times_words(job_column[5:1], ZC_MEDIUM);
            default:     job_base = times_words(job_column[5:1], ZC_SHORT);
        endcase
        if (load_group || load_fill) begin
            write_valid_next   = 1'b1;
            write_half_next    = write_pointer_next;
            write_fill_next    = load_fill;
            write_word_next    = '0;
            write_address_next = {bank_half, job_base};
            write_bank_next    = job_column[0];
            write_low_next     = group_lanes(cw_code) * 6'(job_group);
            write_high_next    = (load_fill || job_group == last_group(cw_code)) ? 6'(LANES - 1) :
                                 group_lanes(cw_code) * 6'(job_group) + group_lanes(cw_code) - 6'd1;
        end

        // Port register and ready. The first beat of a codeword waits at the port until its lookup is answered, so
        // ready falls right after a beat with llr_last. Otherwise ready is raised only when the beat that may arrive
        // now is used in the next cycle.
        in_valid_next  = (in_valid && !consumed) || (llr_valid && llr_ready);
        may_hold       = (in_valid && !consumed) || llr_ready;
        can_take       = (in_state_next == IN_DROP) ||
                         (in_state_next == IN_BODY && !zero_source_next &&
                          ((phase_next == CW_INFO && info_left_next >= 14'd8) || phase_next == CW_PARITY) &&
                          !writing_next[fill_half_next] &&
                          ({1'b0, position_next} + 7'd8 <= group_end || !writing_next[!fill_half_next]));
        llr_ready_next = (in_state_next == IN_BODY || in_state_next == IN_DROP) && (!may_hold || can_take) &&
                         !(llr_valid && llr_ready && llr_last) && !(in_valid && !consumed && in_last);

        if (flush) begin
            llr_ready_next    = 1'b0;
            in_valid_next     = 1'b0;
            in_state_next     = IN_FIRST;
            phase_next        = CW_IDLE;
            bank_half_next    = 1'b0;
            zero_source_next  = 1'b0;
            fill_half_next    = 1'b0;
            position_next     = 6'd0;
            writing_next      = 2'b00;
            lookup_valid_next = 1'b0;
            cw_valid_next     = 1'b0;
            err_tag_next      = 1'b0;
            err_open_next     = 1'b0;
            err_length_next   = 1'b0;
            write_valid_next  = 1'b0;
            write_pointer_next = 1'b0;
        end
    end

    // Port register; the tag of an offered first beat is taken without the beat
    always @(posedge clk) begin
        if (llr_valid && llr_ready) begin
            in_data <= llr_data;
            in_last <= llr_last;
        end
        if (llr_valid && in_state == IN_FIRST) begin
            in_tag <= llr_tag;
        end
    end

    // A later beat of a codeword under another tag is kept in the codeword and reported
    wire tag_changed = llr_valid && llr_ready && (in_state == IN_START || in_state == IN_BODY) && (llr_tag != in_tag);

    // Control state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_ready     <= 1'b0;
            offered       <= 1'b0;
            in_valid      <= 1'b0;
            in_state      <= IN_FIRST;
            phase         <= CW_IDLE;
            bank_half     <= 1'b0;
            zero_source   <= 1'b0;
            info_left     <= 14'd0;
            parity_left   <= 11'd0;
            beat_offset   <= 3'd0;
            fill_half     <= 1'b0;
            position      <= 6'd0;
            column        <= 6'd0;
            group         <= '0;
            writing       <= 2'b00;
            lookup_valid  <= 1'b0;
            cw_valid      <= 1'b0;
            err_tag       <= 1'b0;
            err_open      <= 1'b0;
            err_length    <= 1'b0;
            ing_wr_valid  <= 1'b0;
            write_pointer <= 1'b0;
        end else begin
            llr_ready     <= llr_ready_next;
            offered       <= llr_valid && in_state == IN_FIRST && !flush;
            in_valid      <= in_valid_next;
            in_state      <= in_state_next;
            phase         <= phase_next;
            bank_half     <= bank_half_next;
            zero_source   <= zero_source_next;
            info_left     <= info_left_next;
            parity_left   <= parity_left_next;
            beat_offset   <= beat_offset_next;
            fill_half     <= fill_half_next;
            position      <= position_next;
            column        <= column_next;
            group         <= group_next;
            writing       <= writing_next;
            lookup_valid  <= lookup_valid_next;
            cw_valid      <= cw_valid_next;
            err_tag       <= err_tag_next | tag_changed;
            err_open      <= err_open_next;
            err_length    <= err_length_next;
            ing_wr_valid  <= write_valid_next;
            write_pointer <= write_pointer_next;
        end
    end

    // Group records, write job and codeword record
    always @(posedge clk) begin
        if (group_record) begin
            group_column[fill_half] <= column;
            group_index[fill_half]  <= group;
        end
        write_half     <= write_half_next;
        write_fill     <= write_fill_next;
        write_word     <= write_word_next;
        ing_wr_address <= write_address_next;
        ing_wr_bank    <= write_bank_next;
        write_low      <= write_low_next;
        write_high     <= write_high_next;
        if (capture_record) begin
            meta_tag         <= in_tag;
            meta_info_length <= lookup_info_length;
            cw_code          <= lookup_code;
            meta_burst_last  <= lookup_burst_last;
        end
        if (start_codeword) begin
            cw_half <= bank_half;
        end
    end

    // Lane-group buffer
    ldpc_ingest_ring u_ring (
        .clk            (clk),
        .code           (cw_code),
        .place_valid    (place),
        .place_half     (fill_half),
        .place_position (position),
        .place_count    (place_count),
        .place_rotation (position[2:0] - beat_offset),
        .place_constant (place_constant),
        .place_value    (place_value),
        .place_data     (in_data),
        .read_half      (write_half),
        .read_word      (write_word),
        .read_fill      (write_fill),
        .read_lane_low  (write_low),
        .read_lane_high (write_high),
        .word_data      (ing_wr_data),
        .word_lanes     (ing_wr_lanes)
    );

    assign lookup_tag = in_tag;
    assign meta_valid = cw_valid && cw_ready;
    assign meta_code  = cw_code;
    assign busy       = (phase != CW_IDLE) || (in_state != IN_FIRST) || in_valid;

`ifndef SYNTHESIS
    // Immediate checks on the sampled values
    // verilator lint_off SYNCASYNCNET
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(llr_valid && llr_ready && in_valid && !consumed)) else $error("ldpc_ingest: beat taken while the port register is held");
            assert (!(cw_valid && half_busy[cw_half])) else $error("ldpc_ingest: handover into a busy half");
        end
    end
    // verilator lint_on SYNCASYNCNET
`endif

endmodule

`default_nettype wire
