// Layer scheduler: edge table, read slots, write stream, scoreboard, iterations and early stop
// A codeword handed over by the ingest waits until the previous one has issued its last read. Its edges are then
// fetched from the generated table two steps ahead and issued in read slots, with the turnaround after every layer
// and the spacing rule at a change of code. Each issued read leaves an entry in the write queue, which names the word
// and the inverse rotation when the slices hand back the new posteriors. The slices' layer flags decide one
// iteration late whether the codeword stops, and a stop squashes the layer already read in the next iteration.
`default_nettype none

module ldpc_sched
    import ldpc_pkg::*;
    import ldpc_sched_pkg::ROM_INDEX_BITS, ldpc_sched_pkg::ROM_WORD_BITS, ldpc_sched_pkg::ROM_ROTATION_BITS;
(
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         flush,

    input  wire                         cfg_enable,
    input  wire [3:0]                   cfg_max_iterations,
    input  wire [BETA_BITS-1:0]         cfg_beta,

    input  wire                         cw_valid,
    output wire                         cw_ready,
    input  wire                         cw_half,
    input  wire [1:0]                   cw_code,
    output reg  [1:0]                   half_busy,

    input  wire [1:0]                   dbuf_half_busy,
    output reg                          dbuf_wr_valid,
    output reg  [DBUF_ADDRESS_BITS-1:0] dbuf_wr_address,
    output wire [LANES-1:0]             dbuf_wr_data,
    output reg                          dec_done,
    output reg                          dec_fail,
    output reg  [3:0]                   dec_iterations,
    output wire                         busy,

    output reg                          ctl_valid,
    output reg  [LAYER_BITS-1:0]        ctl_layer,
    output reg  [LAYER_BITS-1:0]        ctl_next_layer,
    output reg  [EDGE_BITS-1:0]         ctl_edge,
    output reg  [5:0]                   ctl_slot,
    output reg                          ctl_first,
    output reg                          ctl_last,
    output reg                          ctl_first_iteration,
    output reg  [LANES-1:0]             ctl_lane_mask,
    output reg  [BETA_BITS-1:0]         ctl_beta,
    output reg  [4:0]                   ctl_limit,
    output reg                          ctl_squash,
    input  wire [SLICES-1:0]            post_out_valid,
    input  wire [SLICES-1:0]            stat_valid,
    input  wire [SLICES-1:0]            stat_unsat,
    input  wire [SLICES-1:0]            stat_changed,

    output reg                          rd_valid,
    output reg                          rd_bank,
    output reg  [BANK_ADDRESS_BITS-1:0] rd_address,
    output reg  [ROM_ROTATION_BITS-1:0] rd_rotation,
    output reg                          rd_short,
    output reg                          wr_valid,
    output reg                          wr_bank,
    output reg  [BANK_ADDRESS_BITS-1:0] wr_address,
    output reg  [ROM_ROTATION_BITS-1:0] wr_rotation,
    output reg                          wr_short,
    input  wire [LANES-1:0]             wr_hard
);

    // Generated schedule
    localparam int EDGE_BASE_LONG      = ldpc_sched_pkg::EDGE_BASE_LONG;
    localparam int EDGE_BASE_MEDIUM    = ldpc_sched_pkg::EDGE_BASE_MEDIUM;
    localparam int EDGE_BASE_SHORT     = ldpc_sched_pkg::EDGE_BASE_SHORT;
    localparam int EDGES_LONG          = ldpc_sched_pkg::EDGES_LONG;
    localparam int EDGES_MEDIUM        = ldpc_sched_pkg::EDGES_MEDIUM;
    localparam int EDGES_SHORT         = ldpc_sched_pkg::EDGES_SHORT;
    localparam int FIRST_EDGES_LONG    = ldpc_sched_pkg::FIRST_EDGES_LONG;
    localparam int FIRST_EDGES_MEDIUM  = ldpc_sched_pkg::FIRST_EDGES_MEDIUM;
    localparam int FIRST_EDGES_SHORT   = ldpc_sched_pkg::FIRST_EDGES_SHORT;
    localparam int LAYERS_LONG         = ldpc_sched_pkg::LAYERS_LONG;
    localparam int LAYERS_MEDIUM       = ldpc_sched_pkg::LAYERS_MEDIUM;
    localparam int LAYERS_SHORT        = ldpc_sched_pkg::LAYERS_SHORT;
    localparam int ZC_MEDIUM           = ldpc_sched_pkg::ZC_MEDIUM;
    localparam int ZC_SHORT            = ldpc_sched_pkg::ZC_SHORT;
    localparam int INFO_COLUMNS_LONG   = ldpc_sched_pkg::INFO_COLUMNS_LONG;
    localparam int INFO_COLUMNS_MEDIUM = ldpc_sched_pkg::INFO_COLUMNS_MEDIUM;
    localparam int INFO_COLUMNS_SHORT  = ldpc_sched_pkg::INFO_COLUMNS_SHORT;

    localparam int QUEUE_DEPTH = ldpc_sched_pkg::MAX_DEGREE + 2;
    localparam int TURNAROUND_SLOTS = 4;

    // Code tables
    function automatic [ROM_INDEX_BITS-1:0] edge_base(input [1:0] code);
        case (code)
            CODE_MEDIUM: edge_base = ROM_INDEX_BITS'(EDGE_BASE_MEDIUM);
            CODE_SHORT:  edge_base = ROM_INDEX_BITS'(EDGE_BASE_SHORT);
            default:     edge_base = ROM_INDEX_BITS'(EDGE_BASE_LONG);
        endcase
    endfunction

    function automatic [ROM_INDEX_BITS-1:0] edge_end(input [1:0] code);
        case (code)
            CODE_MEDIUM: edge_end = ROM_INDEX_BITS'(EDGE_BASE_MEDIUM + EDGES_MEDIUM - 1);
            CODE_SHORT:  edge_end = ROM_INDEX_BITS'(EDGE_BASE_SHORT + EDGES_SHORT - 1);
            default:     edge_end = ROM_INDEX_BITS'(EDGE_BASE_LONG + EDGES_LONG - 1);
        endcase
    endfunction

    function automatic [LAYER_BITS-1:0] last_layer(input [1:0] code);
        case (code)
            CODE_MEDIUM: last_layer = LAYER_BITS'(LAYERS_MEDIUM - 1);
            CODE_SHORT:  last_layer = LAYER_BITS'(LAYERS_SHORT - 1);
            default:     last_layer = LAYER_BITS'(LAYERS_LONG - 1);
        endcase
    endfunction

    function automatic [5:0] first_edges(input [1:0] code);
        case (code)
            CODE_MEDIUM: first_edges = 6'(FIRST_EDGES_MEDIUM);
            CODE_SHORT:  first_edges = 6'(FIRST_EDGES_SHORT);
            default:     first_edges = 6'(FIRST_EDGES_LONG);
        endcase
    endfunction

    function automatic [5:0] info_columns(input [1:0] code);
        case (code)
            CODE_MEDIUM: info_columns = 6'(INFO_COLUMNS_MEDIUM);
            CODE_SHORT:  info_columns = 6'(INFO_COLUMNS_SHORT);
            default:     info_columns = 6'(INFO_COLUMNS_LONG);
        endcase
    endfunction

    // Bank offset (column / 2) * Zc + word of a posterior word
    function automatic [HALF_BITS-1:0] bank_offset(input [1:0] code, input [4:0] pair,
                                                   input [ROM_WORD_BITS-1:0] word);
        case (code)
            CODE_MEDIUM: bank_offset = HALF_BITS'(pair) * HALF_BITS'(ZC_MEDIUM) + HALF_BITS'(word);
            CODE_SHORT:  bank_offset = HALF_BITS'(pair) * HALF_BITS'(ZC_SHORT) + HALF_BITS'(word);
            default:     bank_offset = HALF_BITS'(pair) * HALF_BITS'(ZC_LONG) + HALF_BITS'(word);
        endcase
    endfunction

    // Decoded-bit offset column * Zc + word
    function automatic [DBUF_HALF_BITS-1:0] bit_offset(input [1:0] code, input [5:0] column,
                                                        input [ROM_WORD_BITS-1:0] word);
        case (code)
            CODE_MEDIUM: bit_offset = DBUF_HALF_BITS'(column) * DBUF_HALF_BITS'(ZC_MEDIUM) + DBUF_HALF_BITS'(word);
            CODE_SHORT:  bit_offset = DBUF_HALF_BITS'(column) * DBUF_HALF_BITS'(ZC_SHORT) + DBUF_HALF_BITS'(word);
            default:     bit_offset = DBUF_HALF_BITS'(column) * DBUF_HALF_BITS'(ZC_LONG) + DBUF_HALF_BITS'(word);
        endcase
    endfunction

    // Rotation that undoes rho: (M - rho) mod M
    function automatic [ROM_ROTATION_BITS-1:0] inverse_rotation(input [1:0] code,
                                                                input [ROM_ROTATION_BITS-1:0] rotation);
        if (rotation == '0) begin
            inverse_rotation = '0;
        end else if (code == CODE_SHORT) begin
            inverse_rotation = ROM_ROTATION_BITS'(SHORT_LANES) - rotation;
        end else begin
            inverse_rotation = ROM_ROTATION_BITS'(LANES) - rotation;
        end
    endfunction

    // Elaboration stops here if the table was generated for another lane count
    generate
        if (ldpc_sched_pkg::SCHEDULE_LANES != LANES || ldpc_sched_pkg::ZC_LONG != ZC_LONG) begin : g_mismatch
            schedule_for_another_lane_count u_missing ();
        end
    endgenerate

    // Slot phase: reads are issued in every other cycle
    reg slot_phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_phase <= 1'b0;
        end else begin
            slot_phase <= !slot_phase;
        end
    end

    wire read_slot = !slot_phase;

    // Decoded-bit halves held by the release. Its output stage lies at the east edge, so the flags are registered
    // here to keep the round trip through cw_ready and meta_valid out of one cycle. A half is set busy at its
    // dec_done and handed over again only after a whole codeword has been ingested into it, so the extra cycle
    // costs nothing.
    reg [1:0] dbuf_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dbuf_busy <= 2'b00;
        end else begin
            dbuf_busy <= dbuf_half_busy;
        end
    end

    // Handover from the ingest
    reg       waiting;
    reg       waiting_half;
    reg [1:0] waiting_code;

    assign cw_ready = cfg_enable && !waiting && !dbuf_busy[cw_half] && !flush;

    wire accept = cw_valid && cw_ready;

    // Codewords in decode, oldest first: the one whose layer flags come next is at flight_head
    reg [1:0] flight_valid;
    reg [1:0] flight_half;
    reg [1:0] flight_code [2];
    reg [3:0] flight_limit [2];
    reg       flight_head;
    reg       flight_tail;

    // Reader state
    reg       reading;
    reg       reading_id;
    reg       read_half;
    reg [1:0] read_code;
    reg [3:0] read_limit;
    reg [BETA_BITS-1:0] read_beta;
    reg [3:0] read_iteration;
    reg [LAYER_BITS-1:0] read_layer;
    reg [5:0] read_index;
    reg [EDGE_BITS-1:0] read_edge;
    reg [5:0] last_degree;
    reg [5:0] distance;
    reg [5:0] required;
    reg       stop_pending;

    wire [3:0] cfg_limit = (cfg_max_iterations >= 4'd1 && cfg_max_iterations <= 4'd8) ? cfg_max_iterations : 4'd8;

    wire start = waiting && !reading && !stop_pending && cfg_enable && !dbuf_busy[waiting_half] &&
                 !flight_valid[flight_tail] && !flush;

    // Spacing from the last read of the codeword before, in read slots
    wire [5:0] spacing_slots = (last_degree > first_edges(waiting_code) + 6'(TURNAROUND_SLOTS - 1)) ?
                               last_degree - first_edges(waiting_code) + 6'd1 : 6'(TURNAROUND_SLOTS);

    // Edge table, looked up two steps ahead of the issue
    reg                      fetch_valid;
    reg [ROM_INDEX_BITS-1:0] fetch_index;
    reg [ROM_INDEX_BITS-1:0] fetch_base;
    reg [ROM_INDEX_BITS-1:0] fetch_end;

    wire [5:0]                   rom_column;
    wire [ROM_WORD_BITS-1:0]     rom_word;
    wire [ROM_ROTATION_BITS-1:0] rom_rotation;
    wire                         rom_last;
    wire [4:0]                   rom_limit;

    ldpc_sched_rom u_rom (
        .index    (fetch_index),
        .column   (rom_column),
        .word     (rom_word),
        .rotation (rom_rotation),
        .last     (rom_last),
        .limit    (rom_limit)
    );

    reg                         table_valid;
    reg [5:0]                   table_column;
    reg [ROM_WORD_BITS-1:0]     table_word;
    reg [ROM_ROTATION_BITS-1:0] table_rotation;
    reg                         table_last;
    reg [4:0]                   table_limit;

    reg                         next_valid;
    reg [5:0]                   next_column;
    reg [ROM_WORD_BITS-1:0]     next_word;
    reg [ROM_ROTATION_BITS-1:0] next_rotation;
    reg                         next_last;
    reg [4:0]                   next_limit;
    reg [HALF_BITS-1:0]         next_offset;

    // Issue decision
    wire stop_now;
    wire hazard;
    wire queue_full;

    wire ready_to_issue = read_slot && reading && !stop_pending && !stop_now && next_valid && (distance >= required) &&
                          !flush;
    wire issue = ready_to_issue && !hazard && !queue_full;
    wire read_stall = ready_to_issue && hazard;
    wire layer_end = next_last;
    wire iteration_end = layer_end && (read_layer == last_layer(read_code));
    wire read_end = issue && iteration_end && (read_iteration == read_limit);
    wire fetch_flush = start || stop_now || read_end || flush;
    wire squash = (stop_now || stop_pending) && !rd_valid && !flush;

    wire next_load = table_valid && (!next_valid || issue);
    wire table_load = fetch_valid && (!table_valid || next_load);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            table_valid <= 1'b0;
            next_valid  <= 1'b0;
        end else if (fetch_flush) begin
            fetch_valid <= start;
            table_valid <= 1'b0;
            next_valid  <= 1'b0;
        end else begin
            if (table_load) begin
                table_valid <= 1'b1;
            end else if (next_load) begin
                table_valid <= 1'b0;
            end
            if (next_load) begin
                next_valid <= 1'b1;
            end else if (issue) begin
                next_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            fetch_index <= edge_base(waiting_code);
            fetch_base  <= edge_base(waiting_code);
            fetch_end   <= edge_end(waiting_code);
        end else if (table_load) begin
            fetch_index <= (fetch_index == fetch_end) ? fetch_base : fetch_index + 1'b1;
        end
        if (table_load) begin
            table_column   <= rom_column;
            table_word     <= rom_word;
            table_rotation <= rom_rotation;
            table_last     <= rom_last;
            table_limit    <= rom_limit;
        end
        if (next_load) begin
            next_column   <= table_column;
            next_word     <= table_word;
            next_rotation <= table_rotation;
            next_last     <= table_last;
            next_limit    <= table_limit;
            next_offset   <= bank_offset(read_code, table_column[5:1], table_word);
        end
    end

    // Waiting codeword
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting      <= 1'b0;
            waiting_half <= 1'b0;
            waiting_code <= CODE_LONG;
        end else if (flush) begin
            waiting <= 1'b0;
        end else if (accept) begin
            waiting      <= 1'b1;
            waiting_half <= cw_half;
            waiting_code <= cw_code;
        end else if (start) begin
            waiting <= 1'b0;
        end
    end

    // Reader
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading        <= 1'b0;
            reading_id     <= 1'b0;
            read_half      <= 1'b0;
            read_code      <= CODE_LONG;
            read_limit     <= 4'd8;
            read_beta      <= '0;
            read_iteration <= 4'd1;
            read_layer     <= '0;
            read_index     <= 6'd0;
            read_edge      <= '0;
            last_degree    <= 6'd0;
            distance       <= 6'h3f;
            required       <= 6'(TURNAROUND_SLOTS);
        end else if (flush) begin
            reading     <= 1'b0;
            last_degree <= 6'd0;
            distance    <= 6'h3f;
            required    <= 6'(TURNAROUND_SLOTS);
        end else begin
            if (read_slot) begin
                distance <= issue ? 6'd1 : (distance == 6'h3f) ? distance : distance + 6'd1;
            end

            if (start) begin
                reading        <= 1'b1;
                reading_id     <= flight_tail;
                read_half      <= waiting_half;
                read_code      <= waiting_code;
                read_limit     <= cfg_limit;
                read_beta      <= cfg_beta;
                read_iteration <= 4'd1;
                read_layer     <= '0;
                read_index     <= 6'd0;
                read_edge      <= '0;
                required       <= spacing_slots;
            end else if (stop_now) begin
                reading <= 1'b0;
            end else if (issue) begin
                if (layer_end) begin
                    read_index  <= 6'd0;
                    last_degree <= read_index + 6'd1;
                    required    <= 6'(TURNAROUND_SLOTS);
                    if (iteration_end) begin
                        read_layer <= '0;
                        read_edge  <= '0;
                        if (read_end) begin
                            reading <= 1'b0;
                        end else begin
                            read_iteration <= read_iteration + 4'd1;
                        end
                    end else begin
                        read_layer <= read_layer + 1'b1;
                        read_edge  <= read_edge + 1'b1;
                    end
                end else begin
                    read_index <= read_index + 6'd1;
                    read_edge  <= read_edge + 1'b1;
                    required   <= 6'd1;
                end
            end

            // A squashed layer writes nothing, so the next codeword needs only the normal distance
            if (squash) begin
                last_degree <= 6'd0;
            end
        end
    end

    // Read issue: bank command now, slice control one cycle later
    reg [LAYER_BITS-1:0] issue_layer;
    reg [LAYER_BITS-1:0] issue_next_layer;
    reg [EDGE_BITS-1:0]  issue_edge;
    reg [5:0]           issue_slot;
    reg                 issue_first;
    reg                 issue_last;
    reg [4:0]           issue_limit;
    reg                 issue_first_iteration;
    reg [BETA_BITS-1:0] issue_beta;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            rd_bank               <= next_column[0];
            rd_address            <= {read_half, next_offset};
            rd_rotation           <= next_rotation;
            rd_short              <= read_code == CODE_SHORT;
            issue_layer           <= read_layer;
            issue_next_layer      <= (read_layer == last_layer(read_code)) ? '0 : read_layer + 1'b1;
            issue_edge            <= read_edge;
            issue_slot            <= read_index;
            issue_first           <= read_index == 6'd0;
            issue_last            <= next_last;
            issue_limit           <= next_limit;
            issue_first_iteration <= read_iteration == 4'd1;
            issue_beta            <= read_beta;
        end
    end

    // Early stop: hold the reads, then squash in a cycle without slice control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_pending <= 1'b0;
            ctl_squash   <= 1'b0;
        end else begin
            stop_pending <= (stop_now || stop_pending) && !squash && !flush;
            ctl_squash   <= squash;
        end
    end

    // Slice control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_valid           <= 1'b0;
            ctl_layer           <= '0;
            ctl_next_layer      <= '0;
            ctl_edge            <= '0;
            ctl_slot            <= 6'd0;
            ctl_first           <= 1'b0;
            ctl_last            <= 1'b0;
            ctl_first_iteration <= 1'b0;
            ctl_lane_mask       <= {LANES{1'b1}};
            ctl_beta            <= '0;
            ctl_limit           <= 5'd0;
        end else begin
            ctl_valid <= rd_valid && !flush;
            if (rd_valid) begin
                ctl_layer           <= issue_layer;
                ctl_next_layer      <= issue_next_layer;
                ctl_edge            <= issue_edge;
                ctl_slot            <= issue_slot;
                ctl_first           <= issue_first;
                ctl_last            <= issue_last;
                ctl_first_iteration <= issue_first_iteration;
                ctl_beta            <= issue_beta;
                ctl_limit           <= issue_limit;
                for (int index = 0; index < LANES; index = index + 1) begin
                    ctl_lane_mask[index] <= !rd_short || (index < SHORT_LANES);
                end
            end
        end
    end

    // Write queue: {code, rotation, half, column, word}, keyed by {half, column, word}
    localparam int KEY_BITS = 1 + 6 + ROM_WORD_BITS;
    localparam int QUEUE_ENTRY_BITS = 2 + ROM_ROTATION_BITS + KEY_BITS;

    wire [QUEUE_ENTRY_BITS-1:0] queue_head;
    wire                        queue_empty;
    // Writes that the slices hand back under a flush belong to a dropped codeword
    wire                        write_back = post_out_valid[0] && !flush;

    ldpc_write_queue #(
        .DEPTH      (QUEUE_DEPTH),
        .ENTRY_BITS (QUEUE_ENTRY_BITS),
        .KEY_BITS   (KEY_BITS)
    ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (issue),
        .push_entry ({read_code, next_rotation, read_half, next_column, next_word}),
        .pop        (write_back),
        .head       (queue_head),
        .flush      (squash || flush),
        .probe_key  ({read_half, next_column, next_word}),
        .probe_hit  (hazard),
        .empty      (queue_empty),
        .full       (queue_full)
    );

    wire [1:0]                   head_code     = queue_head[QUEUE_ENTRY_BITS-1 -: 2];
    wire [ROM_ROTATION_BITS-1:0] head_rotation = queue_head[KEY_BITS +: ROM_ROTATION_BITS];
    wire                         head_half     = queue_head[KEY_BITS-1];
    wire [5:0]                   head_column   = queue_head[ROM_WORD_BITS +: 6];
    wire [ROM_WORD_BITS-1:0]     head_word     = queue_head[ROM_WORD_BITS-1:0];

    // Write command to the banks, in step with the capture of the slices' output
    reg                         bits_valid;
    reg [DBUF_ADDRESS_BITS-1:0] bits_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid      <= 1'b0;
            bits_valid    <= 1'b0;
            dbuf_wr_valid <= 1'b0;
        end else begin
            wr_valid      <= write_back && !flush;
            bits_valid    <= write_back && !flush && (head_column < info_columns(head_code));
            dbuf_wr_valid <= bits_valid && !flush;
        end
    end

    always @(posedge clk) begin
        if (write_back) begin
            wr_bank      <= head_column[0];
            wr_address   <= {head_half, bank_offset(head_code, head_column[5:1], head_word)};
            wr_rotation  <= inverse_rotation(head_code, head_rotation);
            wr_short     <= head_code == CODE_SHORT;
            bits_address <= {head_half, bit_offset(head_code, head_column, head_word)};
        end
        if (bits_valid) begin
            dbuf_wr_address <= bits_address;
        end
    end

    assign dbuf_wr_data = wr_hard;

    // Layer flags of the four slices
    reg stat_seen;
    reg stat_bad;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_seen <= 1'b0;
            stat_bad  <= 1'b0;
        end else begin
            stat_seen <= stat_valid[0] && !flush;
            stat_bad  <= |(stat_valid & (stat_unsat | stat_changed));
        end
    end

    // Stop decision for the oldest codeword in decode
    reg [LAYER_BITS-1:0] check_layer;
    reg [3:0] check_iteration;
    reg       check_bad;

    wire       check_last_layer = check_layer == last_layer(flight_code[flight_head]);
    wire       check_final      = check_iteration == flight_limit[flight_head];
    wire       check_met        = !(check_bad || stat_bad);
    wire       decide           = stat_seen && check_last_layer;
    wire       finish           = decide && (check_met || check_final);

    assign stop_now = decide && check_met && !check_final;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_layer     <= '0;
            check_iteration <= 4'd1;
            check_bad       <= 1'b0;
        end else if (flush) begin
            check_layer     <= '0;
            check_iteration <= 4'd1;
            check_bad       <= 1'b0;
        end else if (stat_seen) begin
            if (check_last_layer) begin
                check_layer     <= '0;
                check_iteration <= finish ? 4'd1 : check_iteration + 4'd1;
                check_bad       <= 1'b0;
            end else begin
                check_layer <= check_layer + 1'b1;
                check_bad   <= check_bad || stat_bad;
            end
        end
    end

    // Codewords in decode
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid    <= 2'b00;
            flight_half     <= 2'b00;
            flight_code[0]  <= CODE_LONG;
            flight_code[1]  <= CODE_LONG;
            flight_limit[0] <= 4'd8;
            flight_limit[1] <= 4'd8;
            flight_head     <= 1'b0;
            flight_tail     <= 1'b0;
        end else if (flush) begin
            flight_valid <= 2'b00;
            flight_head  <= 1'b0;
            flight_tail  <= 1'b0;
        end else begin
            if (finish) begin
                flight_valid[flight_head] <= 1'b0;
                flight_head               <= !flight_head;
            end
            if (start) begin
                flight_valid[flight_tail] <= 1'b1;
                flight_half[flight_tail]  <= waiting_half;
                flight_code[flight_tail]  <= waiting_code;
                flight_limit[flight_tail] <= cfg_limit;
                flight_tail               <= !flight_tail;
            end
        end
    end

    // Results and bank halves
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_done       <= 1'b0;
            dec_fail       <= 1'b0;
            dec_iterations <= 4'd0;
            half_busy      <= 2'b00;
        end else if (flush) begin
            dec_done  <= 1'b0;
            half_busy <= 2'b00;
        end else begin
            dec_done <= finish;
            if (finish) begin
                dec_fail       <= !check_met;
                dec_iterations <= check_iteration;
                half_busy[flight_half[flight_head]] <= 1'b0;
            end
            if (accept) begin
                half_busy[cw_half] <= 1'b1;
            end
        end
    end

    assign busy = waiting || (|flight_valid) || stop_pending;

`ifndef SYNTHESIS
    // verilator lint_off SYNCASYNCNET
    // Contract checks
    assert property (@(posedge clk) disable iff (!rst_n)
        post_out_valid == {SLICES{1'b0}} || post_out_valid == {SLICES{1'b1}})
        else $error("ldpc_sched: slices disagree on post_out_valid");

    assert property (@(posedge clk) disable iff (!rst_n)
        stat_valid == {SLICES{1'b0}} || stat_valid == {SLICES{1'b1}})
        else $error("ldpc_sched: slices disagree on stat_valid");

    assert property (@(posedge clk) disable iff (!rst_n) !read_stall)
        else $error("ldpc_sched: read of column %0d word %0d held behind its pending write", next_column, next_word);

    assert property (@(posedge clk) disable iff (!rst_n) !(ready_to_issue && queue_full))
        else $error("ldpc_sched: write queue full");

    assert property (@(posedge clk) disable iff (!rst_n) !(accept && half_busy[cw_half]))
        else $error("ldpc_sched: codeword handed over in a busy half");

    assert property (@(posedge clk) disable iff (!rst_n) !(accept && cw_code == 2'd3))
        else $error("ldpc_sched: codeword handed over with code 3");

    assert property (@(posedge clk) disable iff (!rst_n) !(stop_now && !(reading && reading_id == flight_head)))
        else $error("ldpc_sched: early stop of a codeword that is not being read");

    assert property (@(posedge clk) disable iff (!rst_n) !(squash && write_back))
        else $error("ldpc_sched: squash while a write comes back");

    assert property (@(posedge clk) disable iff (!rst_n) !(write_back && queue_empty))
        else $error("ldpc_sched: write from the slices with no read behind it");

    assert property (@(posedge clk) disable iff (!rst_n) !(stat_seen && !flight_valid[flight_head]))
        else $error("ldpc_sched: layer flags with no codeword in decode");
    // verilator lint_on SYNCASYNCNET
`endif

endmodule

`default_nettype wire
