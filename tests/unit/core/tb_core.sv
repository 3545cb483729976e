// Unit testbench of the scheduler and the posterior banks with four behavioural slices
`timescale 1ns / 1ps
`default_nettype none

module tb_core;
    import ldpc_pkg::*;

    localparam int MAX_CODEWORDS = 32;
    localparam int TIMEOUT = 400000;
    localparam int ROW_BITS = 64 * BANK_MACROS;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4 clk = !clk;

    // Configuration and handover
    reg        cfg_enable = 1'b1;
    bit        ingest_go = 1'b0;
    wire [3:0] cfg_max_iterations;
    wire [1:0] cfg_beta;
    reg        cw_valid = 1'b0;
    wire       cw_ready;
    reg        cw_half = 1'b0;
    reg  [1:0] cw_code = 2'd0;
    wire [1:0] half_busy;
    reg  [1:0] dbuf_half_busy = 2'b00;
    wire       dbuf_wr_valid;
    wire [8:0] dbuf_wr_address;
    wire [LANES-1:0] dbuf_wr_data;
    wire       dec_done;
    wire       dec_fail;
    wire [3:0] dec_iterations;
    wire       busy;

    // Slice buses
    wire                   ctl_valid;
    wire [4:0]             ctl_layer;
    wire [4:0]             ctl_next_layer;
    wire [9:0]             ctl_edge;
    wire [5:0]             ctl_slot;
    wire                   ctl_first;
    wire                   ctl_last;
    wire                   ctl_first_iteration;
    wire [LANES-1:0]       ctl_lane_mask;
    wire [1:0]             ctl_beta;
    wire [4:0]             ctl_limit;
    wire                   ctl_squash;
    wire [SLICES-1:0]      post_in_valid;
    wire [WORD_BITS-1:0]   post_in_data;
    wire [SLICES-1:0]      post_out_valid;
    wire [WORD_BITS-1:0]   post_out_data;
    wire [SLICES-1:0]      stat_valid;
    wire [SLICES-1:0]      stat_unsat;
    wire [SLICES-1:0]      stat_changed;

    // Scheduler to banks
    wire       rd_valid;
    wire       rd_bank;
    wire [8:0] rd_address;
    wire [5:0] rd_rotation;
    wire       rd_short;
    wire       wr_valid;
    wire       wr_bank;
    wire [8:0] wr_address;
    wire [5:0] wr_rotation;
    wire       wr_short;
    wire [LANES-1:0] wr_hard;

    // Ingest
    reg                  ing_wr_valid = 1'b0;
    wire                 ing_wr_ready;
    reg                  ing_wr_bank = 1'b0;
    reg  [8:0]           ing_wr_address = 9'd0;
    reg  [WORD_BITS-1:0] ing_wr_data = '0;
    reg  [LANES-1:0]     ing_wr_lanes = '0;

    reg        bist_enable = 1'b0;
    reg        bist_write = 1'b0;
    reg        bist_read = 1'b0;
    reg  [8:0] bist_address = 9'd0;
    reg        bist_data = 1'b0;
    reg        bist_clear = 1'b0;
    wire [11:0] bist_fail;

    ldpc_sched u_sched (
        .clk                 (clk),
        .rst_n               (rst_n),
        .flush               (1'b0),
        .cfg_enable          (cfg_enable),
        .cfg_max_iterations  (cfg_max_iterations),
        .cfg_beta            (cfg_beta),
        .cw_valid            (cw_valid),
        .cw_ready            (cw_ready),
        .cw_half             (cw_half),
        .cw_code             (cw_code),
        .half_busy           (half_busy),
        .dbuf_half_busy      (dbuf_half_busy),
        .dbuf_wr_valid       (dbuf_wr_valid),
        .dbuf_wr_address     (dbuf_wr_address),
        .dbuf_wr_data        (dbuf_wr_data),
        .dec_done            (dec_done),
        .dec_fail            (dec_fail),
        .dec_iterations      (dec_iterations),
        .busy                (busy),
        .ctl_valid           (ctl_valid),
        .ctl_layer           (ctl_layer),
        .ctl_next_layer      (ctl_next_layer),
        .ctl_edge            (ctl_edge),
        .ctl_slot            (ctl_slot),
        .ctl_first           (ctl_first),
        .ctl_last            (ctl_last),
        .ctl_first_iteration (ctl_first_iteration),
        .ctl_lane_mask       (ctl_lane_mask),
        .ctl_beta            (ctl_beta),
        .ctl_limit           (ctl_limit),
        .ctl_squash          (ctl_squash),
        .post_out_valid      (post_out_valid),
        .stat_valid          (stat_valid),
        .stat_unsat          (stat_unsat),
        .stat_changed        (stat_changed),
        .rd_valid            (rd_valid),
        .rd_bank             (rd_bank),
        .rd_address          (rd_address),
        .rd_rotation         (rd_rotation),
        .rd_short            (rd_short),
        .wr_valid            (wr_valid),
        .wr_bank             (wr_bank),
        .wr_address          (wr_address),
        .wr_rotation         (wr_rotation),
        .wr_short            (wr_short),
        .wr_hard             (wr_hard)
    );

    ldpc_banks u_banks (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .rd_valid       (rd_valid),
        .rd_bank        (rd_bank),
        .rd_address     (rd_address),
        .rd_rotation    (rd_rotation),
        .rd_short       (rd_short),
        .wr_valid       (wr_valid),
        .wr_bank        (wr_bank),
        .wr_address     (wr_address),
        .wr_rotation    (wr_rotation),
        .wr_short       (wr_short),
        .wr_hard        (wr_hard),
        .post_in_valid  (post_in_valid),
        .post_in_data   (post_in_data),
        .post_out_valid (post_out_valid),
        .post_out_data  (post_out_data),
        .ing_wr_valid   (ing_wr_valid),
        .ing_wr_ready   (ing_wr_ready),
        .ing_wr_bank    (ing_wr_bank),
        .ing_wr_address (ing_wr_address),
        .ing_wr_data    (ing_wr_data),
        .ing_wr_lanes   (ing_wr_lanes),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail      (bist_fail)
    );

    genvar slice;

    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_slice
            slice_model #(.INDEX(slice)) u_slice (
                .clk                 (clk),
                .rst_n               (rst_n),
                .post_in_valid       (post_in_valid[slice]),
                .post_in_data        (post_in_data[slice*SLICE_BITS +: SLICE_BITS]),
                .ctl_valid           (ctl_valid),
                .ctl_layer           (ctl_layer),
                .ctl_next_layer      (ctl_next_layer),
                .ctl_edge            (ctl_edge),
                .ctl_slot            (ctl_slot),
                .ctl_first           (ctl_first),
                .ctl_last            (ctl_last),
                .ctl_first_iteration (ctl_first_iteration),
                .ctl_lane_mask       (ctl_lane_mask[slice*ROWS_PER_SLICE +: ROWS_PER_SLICE]),
                .ctl_beta            (ctl_beta),
                .ctl_limit           (ctl_limit),
                .ctl_squash          (ctl_squash),
                .post_out_valid      (post_out_valid[slice]),
                .post_out_data       (post_out_data[slice*SLICE_BITS +: SLICE_BITS]),
                .stat_valid          (stat_valid[slice]),
                .stat_unsat          (stat_unsat[slice]),
                .stat_changed        (stat_changed[slice])
            );
        end
    endgenerate

    // Vectors from make_vectors.py. Plusargs: +vectors=DIR, +stalls=1 when read stalls are expected, +hold=N cycles
    // that the release keeps a half after dec_done, +pause=N to clear cfg_enable for N cycles after the first
    // codeword, +bist for a short memory test through the BIST bus first.
    string directory;
    int    count;
    int    code [MAX_CODEWORDS];
    int    limit [MAX_CODEWORDS];
    int    beta [MAX_CODEWORDS];
    int    expect_iterations [MAX_CODEWORDS];
    int    expect_fail [MAX_CODEWORDS];
    int    image_words [MAX_CODEWORDS];
    int    bit_words [MAX_CODEWORDS];
    int    errors = 0;
    int    finished = 0;
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic error(input string text);
        errors = errors + 1;
        $error("cycle %0d: %s", cycle, text);
    endtask

    initial begin
        int file;
        int status;
        if (!$value$plusargs("vectors=%s", directory)) begin
            $fatal(1, "no +vectors=DIR");
        end
        file = $fopen({directory, "/list.txt"}, "r");
        if (file == 0) $fatal(1, "cannot open %s/list.txt", directory);
        status = $fscanf(file, "%d", count);
        for (int i = 0; i < count; i++) begin
            status = $fscanf(file, "%d %d %d %d %d %d %d", code[i], limit[i], beta[i], expect_iterations[i],
                             expect_fail[i], image_words[i], bit_words[i]);
            if (status != 7) $fatal(1, "bad line %0d in list.txt", i);
        end
        $fclose(file);
    end

    // Configuration follows the codeword that starts next
    int started = 0;

    always @(posedge clk) begin
        if (u_sched.start) begin
            started <= started + 1;
        end
    end

    assign cfg_max_iterations = 4'(limit[started < count ? started : 0]);
    assign cfg_beta = 2'(beta[started < count ? started : 0]);

    // Ingest: fill the halves in turn and hand each codeword over. The bench drives on the falling edge and
    // reads a ready there, so the transfer at the next rising edge is known without a race.
    initial begin
        int file;
        int status;
        int bank;
        int offset;
        bit taken;
        logic [WORD_BITS-1:0] data;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        wait (ingest_go);
        for (int i = 0; i < count; i++) begin
            int half;
            half = i % 2;
            @(negedge clk);
            while (half_busy[half]) @(negedge clk);
            file = $fopen($sformatf("%s/cw%0d_init.hex", directory, i), "r");
            if (file == 0) $fatal(1, "cannot open the image of codeword %0d", i);
            for (int w = 0; w < image_words[i]; w++) begin
                status = $fscanf(file, "%h %h %h", bank, offset, data);
                ing_wr_valid   = 1'b1;
                ing_wr_bank    = bank[0];
                ing_wr_address = 9'(half * 256 + offset);
                ing_wr_data    = data;
                ing_wr_lanes   = {LANES{1'b1}};
                do begin
                    #1;
                    taken = ing_wr_ready;
                    @(negedge clk);
                end while (!taken);
            end
            $fclose(file);
            ing_wr_valid = 1'b0;
            cw_valid     = 1'b1;
            cw_half      = half[0];
            cw_code      = 2'(code[i]);
            do begin
                #1;
                taken = cw_ready;
                @(negedge clk);
            end while (!taken);
            cw_valid = 1'b0;
        end
    end

    // Release: decoded-bit buffer, and a half held for a while after each codeword
    logic [LANES-1:0] dbuf [512];
    int hold [2] = '{0, 0};
    int hold_cycles = 40;

    always @(posedge clk) begin
        if (dbuf_wr_valid) begin
            dbuf[dbuf_wr_address] <= dbuf_wr_data;
        end
        for (int h = 0; h < 2; h++) begin
            if (hold[h] > 0) begin
                hold[h] <= hold[h] - 1;
                if (hold[h] == 1) dbuf_half_busy[h] <= 1'b0;
            end
        end
        if (dec_done) begin
            hold[finished % 2] <= hold_cycles;
            dbuf_half_busy[finished % 2] <= 1'b1;
        end
    end

    // Memory test through the bus: all-zero write and read must pass, a wrong expectation must flag every macro
    task automatic bist_cycle(input bit write, input bit read, input int address, input bit data);
        @(negedge clk);
        bist_write = write;
        bist_read = read;
        bist_address = 9'(address);
        bist_data = data;
    endtask

    task automatic run_bist();
        @(negedge clk);
        bist_enable = 1'b1;
        bist_clear = 1'b1;
        @(negedge clk);
        bist_clear = 1'b0;
        for (int a = 0; a < 4; a++) bist_cycle(1'b1, 1'b0, a * 129, 1'b0);
        for (int a = 0; a < 4; a++) bist_cycle(1'b0, 1'b1, a * 129, 1'b0);
        bist_cycle(1'b0, 1'b0, 0, 1'b0);
        repeat (4) @(negedge clk);
        if (bist_fail !== 12'h000) error($sformatf("memory test fails on good data: %h", bist_fail));
        bist_cycle(1'b0, 1'b1, 129, 1'b1);
        bist_cycle(1'b0, 1'b0, 0, 1'b0);
        repeat (4) @(negedge clk);
        if (bist_fail !== 12'hfff) error($sformatf("memory test misses a wrong expectation: %h", bist_fail));
        bist_clear = 1'b1;
        @(negedge clk);
        bist_clear = 1'b0;
        @(negedge clk);
        if (bist_fail !== 12'h000) error($sformatf("bist_clear leaves %h", bist_fail));
        bist_enable = 1'b0;
        repeat (2) @(negedge clk);
        $display("memory test bus: pass and fail seen on all 12 macros");
    endtask

    int pause_cycles = 0;

    initial begin
        void'($value$plusargs("hold=%d", hold_cycles));
        void'($value$plusargs("pause=%d", pause_cycles));
        wait (rst_n);
        if ($test$plusargs("bist")) run_bist();
        ingest_go = 1'b1;
        if (pause_cycles > 0) begin
            wait (finished > 0);
            @(negedge clk);
            cfg_enable = 1'b0;
            repeat (pause_cycles) @(negedge clk);
            cfg_enable = 1'b1;
        end
    end

    // With enable low no codeword starts and none is taken
    int held_for_bits = 0;

    always @(posedge clk) begin
        if (cw_valid && !cw_ready && dbuf_half_busy[cw_half]) held_for_bits++;
        if (!cfg_enable && (u_sched.start || (cw_valid && cw_ready))) error("codeword started or taken with enable low");
        if (cw_valid && cw_ready && dbuf_half_busy[cw_half]) error("codeword taken while its decoded-bit half is busy");
    end

    // Results
    longint start_cycle [MAX_CODEWORDS];

    always @(posedge clk) begin
        if (u_sched.start) start_cycle[started] <= cycle;
    end

    function automatic logic [ROW_BITS-1:0] macro_row(input int bank, input int address);
        logic [ROW_BITS-1:0] row;
        if (bank == 0) begin
            row[0*64 +: 64] = u_banks.u_even0.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            row[1*64 +: 64] = u_banks.u_even1.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            row[2*64 +: 64] = u_banks.u_even2.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            row[3*64 +: 64] = u_banks.u_even3.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            row[4*64 +: 64] = u_banks.u_even4.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            row[5*64 +: 64] = u_banks.u_even5.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        end else begin
            row[0*64 +: 64] = u_banks.u_odd0.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            row[1*64 +: 64] = u_banks.u_odd1.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            row[2*64 +: 64] = u_banks.u_odd2.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            row[3*64 +: 64] = u_banks.u_odd3.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            row[4*64 +: 64] = u_banks.u_odd4.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
            row[5*64 +: 64] = u_banks.u_odd5.g_512x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        end
        return row;
    endfunction

    task automatic check_codeword(input int index, input int half);
        int file;
        int status;
        int bank;
        int offset;
        int mismatches;
        logic [WORD_BITS-1:0] data;
        logic [LANES-1:0] bits;
        logic [ROW_BITS-1:0] row;

        if (dec_iterations != 4'(expect_iterations[index]) || dec_fail != 1'(expect_fail[index])) begin
            error($sformatf("codeword %0d: %0d iterations, fail %0d; the model gives %0d and %0d", index,
                            dec_iterations, dec_fail, expect_iterations[index], expect_fail[index]));
        end

        mismatches = 0;
        file = $fopen($sformatf("%s/cw%0d_final.hex", directory, index), "r");
        for (int w = 0; w < image_words[index]; w++) begin
            status = $fscanf(file, "%h %h %h", bank, offset, data);
            row = macro_row(bank, half * 256 + offset);
            if (row[WORD_BITS-1:0] !== data) begin
                if (mismatches < 4) begin
                    error($sformatf("codeword %0d: bank %0d word %0d holds %h, the model %h", index, bank, offset,
                                    row[WORD_BITS-1:0], data));
                end
                mismatches++;
            end
        end
        $fclose(file);

        file = $fopen($sformatf("%s/cw%0d_bits.hex", directory, index), "r");
        for (int w = 0; w < bit_words[index]; w++) begin
            status = $fscanf(file, "%h %h", offset, bits);
            if (dbuf[half * 256 + offset] !== bits) begin
                if (mismatches < 8) begin
                    error($sformatf("codeword %0d: decoded bits at %0d are %h, the model %h", index, offset,
                                    dbuf[half * 256 + offset], bits));
                end
                mismatches++;
            end
        end
        $fclose(file);

        $display("codeword %0d: code %0d, %0d iterations, fail %0d, %0d cycles from start, %0d mismatches", index,
                 code[index], dec_iterations, dec_fail, cycle - start_cycle[index], mismatches);
    endtask

    always @(posedge clk) begin
        if (dec_done) begin
            check_codeword(finished, finished % 2);
            finished <= finished + 1;
        end
    end

    // Read slots, stalls, squashes and the write queue
    int     stalls = 0;
    int     squashes = 0;
    int     queue_peak = 0;
    longint last_issue = -1;
    longint last_control = -1;
    int     last_degree = 0;
    int     degree = 0;
    bit     first_read = 0;
    bit     was_squashed = 0;

    function automatic int first_layer_edges(input int number);
        case (number)
            1: return 26;
            2: return 15;
            default: return 33;
        endcase
    endfunction

    always @(posedge clk) begin
        int spacing;
        if (rst_n) begin
            if (u_sched.read_stall) stalls++;
            if (ctl_squash) begin
                squashes++;
                was_squashed = 1;
                $display("codeword %0d: squash %0d cycles after the last slice control", started - 1,
                         cycle - last_control);
            end
            if (ctl_valid) last_control = cycle;
            if ($countones(u_sched.u_queue.occupied) > queue_peak) queue_peak = $countones(u_sched.u_queue.occupied);
            if (rd_valid) begin
                if (first_read && last_issue >= 0) begin
                    spacing = was_squashed ? 8 : 2 * (last_degree - first_layer_edges(code[started - 1])) + 2;
                    if (spacing < 8) spacing = 8;
                    if (was_squashed) begin
                        $display("codeword %0d: first read %0d cycles after the squashed codeword before", started - 1,
                                 cycle - last_issue);
                    end else begin
                        $display("codeword %0d: first read %0d cycles after the last read of the codeword before",
                                 started - 1, cycle - last_issue);
                    end
                    if (cycle - last_issue < spacing) begin
                        error($sformatf("code change spacing: %0d cycles where %0d are needed", cycle - last_issue,
                                        spacing));
                    end
                end
                first_read = 0;
                was_squashed = 0;
                last_issue = cycle;
                if (u_sched.issue_first) degree = 0;
                degree++;
                if (u_sched.issue_last) last_degree = degree;
            end
            if (u_sched.start) first_read = 1;
        end
    end

    // Table check: the first layer of each code has the edge count the spacing rule assumes
    reg  [10:0] table_index = 11'd0;
    wire [5:0]  table_column;
    wire [2:0]  table_word;
    wire [5:0]  table_rotation;
    wire        table_last;
    wire [4:0]  table_limit;

    ldpc_sched_rom u_table (
        .index    (table_index),
        .column   (table_column),
        .word     (table_word),
        .rotation (table_rotation),
        .last     (table_last),
        .limit    (table_limit)
    );

    initial begin
        int bases [3];
        int edges;
        bases[0] = ldpc_sched_pkg::EDGE_BASE_LONG;
        bases[1] = ldpc_sched_pkg::EDGE_BASE_MEDIUM;
        bases[2] = ldpc_sched_pkg::EDGE_BASE_SHORT;
        for (int c = 0; c < 3; c++) begin
            edges = 0;
            table_index = 11'(bases[c]);
            #1;
            while (!table_last) begin
                edges++;
                table_index = 11'(bases[c] + edges);
                #1;
            end
            edges++;
            if (edges != first_layer_edges(c)) error($sformatf("code %0d: first layer has %0d edges", c, edges));
        end
    end

    // End
    initial begin
        int expected_stalls;
        if (!$value$plusargs("stalls=%d", expected_stalls)) expected_stalls = 0;
        wait (count > 0);
        while (finished < count && cycle < TIMEOUT) @(posedge clk);
        repeat (20) @(posedge clk);
        if (finished < count) error($sformatf("timeout with %0d of %0d codewords done", finished, count));
        if (busy) error("scheduler still busy at the end");
        if ((expected_stalls == 0) != (stalls == 0)) error($sformatf("%0d read stalls", stalls));
        for (int s = 0; s < SLICES; s++) begin
            if (s == 0 && g_slice[0].u_slice.errors > 0) errors += g_slice[0].u_slice.errors;
            if (s == 1 && g_slice[1].u_slice.errors > 0) errors += g_slice[1].u_slice.errors;
            if (s == 2 && g_slice[2].u_slice.errors > 0) errors += g_slice[2].u_slice.errors;
            if (s == 3 && g_slice[3].u_slice.errors > 0) errors += g_slice[3].u_slice.errors;
        end
        $display("%0d codewords, %0d read stalls, %0d squashes, write queue peak %0d entries, %0d cycles",
                 finished, stalls, squashes, queue_peak, cycle);
        $display("handover held %0d cycles for a busy decoded-bit half", held_for_bits);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule

`default_nettype wire
