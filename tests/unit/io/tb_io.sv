// Ingest and release testbench with stand-ins for the posterior banks and the layer scheduler
//
// The ingest and release are connected as in the decoder. The bank stand-in keeps both bank halves, takes the masked
// ingest writes in the cycles a random decoder leaves free, and scrambles a half when its codeword is done. The
// scheduler stand-in checks the half image at each handover against the expected image, writes the signs of the
// information LLRs to the decoded-bit buffer (after a pass of random bits), and ends the codeword with dec_done.
// Output beats, records and error pulses are compared with the files written by io_vectors.py.
`timescale 1ns/1ps
`default_nettype none

module tb_io;

    localparam int WORD_BITS = 360;
    localparam int MAX_DESC  = 4096;
    localparam int MAX_BEATS = 1 << 20;
    localparam int MAX_WORDS = 1 << 16;
    localparam int MAX_CW    = 4096;
    localparam int MAX_OUT   = 1 << 17;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg flush = 1'b0;

    always #4 clk = !clk;

    // Files
    string folder;
    reg [63:0]  desc_mem [MAX_DESC];
    reg [56:0]  beat_mem [MAX_BEATS];
    reg [359:0] image_mem [MAX_WORDS];
    reg [23:0]  record_mem [MAX_CW];
    reg [80:0]  out_mem [MAX_OUT];
    reg [31:0]  counts [9];

    int llr_rate;
    int desc_rate;
    int out_rate;
    int bank_rate;
    int cw_rate;
    int flush_cycles;
    int errors = 0;
    reg restart = 1'b0;

    // Interconnect
    reg          llr_valid;
    wire         llr_ready;
    reg  [47:0]  llr_data;
    reg  [7:0]   llr_tag;
    reg          llr_last;
    reg          desc_valid;
    wire         desc_ready;
    reg  [63:0]  desc_data;
    wire         out_valid;
    reg          out_ready;
    wire [63:0]  out_data;
    wire         out_last;
    wire [7:0]   out_tag;
    wire [7:0]   out_status;

    wire         lookup_valid;
    wire [7:0]   lookup_tag;
    wire         lookup_done;
    wire         lookup_hit;
    wire [1:0]   lookup_code;
    wire [13:0]  lookup_info_length;
    wire         lookup_burst_last;
    wire [1:0]   lookup_error;
    wire         ing_wr_valid;
    wire         ing_wr_ready;
    wire         ing_wr_bank;
    wire [8:0]   ing_wr_address;
    wire [359:0] ing_wr_data;
    wire [59:0]  ing_wr_lanes;
    wire [359:0] ing_wr_mask;

    // Bit mask of the ingest's lane enables
    for (genvar lane = 0; lane < 60; lane++) begin : g_mask
        assign ing_wr_mask[6*lane +: 6] = {6{ing_wr_lanes[lane]}};
    end
    wire         cw_valid;
    wire         cw_ready;
    wire         cw_half;
    wire [1:0]   cw_code;
    reg  [1:0]   half_busy;
    wire         meta_valid;
    wire [7:0]   meta_tag;
    wire [13:0]  meta_info_length;
    wire [1:0]   meta_code;
    wire         meta_burst_last;
    wire [1:0]   dbuf_half_busy;
    reg          dbuf_wr_valid;
    reg  [8:0]   dbuf_wr_address;
    reg  [59:0]  dbuf_wr_data;
    reg          dec_done;
    reg          dec_fail;
    reg  [3:0]   dec_iterations;
    wire         err_tag;
    wire         err_open;
    wire         err_length;
    wire         err_descriptor;
    wire         cnt_codeword;
    wire         cnt_failure;
    wire         ingest_busy;
    wire         release_busy;
    wire [1:0]   bist_fail;

    ldpc_ingest u_ingest (
        .clk                (clk),
        .rst_n              (rst_n),
        .flush              (flush),
        .llr_valid          (llr_valid),
        .llr_ready          (llr_ready),
        .llr_data           (llr_data),
        .llr_tag            (llr_tag),
        .llr_last           (llr_last),
        .lookup_valid       (lookup_valid),
        .lookup_tag         (lookup_tag),
        .lookup_done        (lookup_done),
        .lookup_hit         (lookup_hit),
        .lookup_code        (lookup_code),
        .lookup_info_length (lookup_info_length),
        .lookup_burst_last  (lookup_burst_last),
        .lookup_error       (lookup_error),
        .ing_wr_valid       (ing_wr_valid),
        .ing_wr_ready       (ing_wr_ready),
        .ing_wr_bank        (ing_wr_bank),
        .ing_wr_address     (ing_wr_address),
        .ing_wr_data        (ing_wr_data),
        .ing_wr_lanes       (ing_wr_lanes),
        .cw_valid           (cw_valid),
        .cw_ready           (cw_ready),
        .cw_half            (cw_half),
        .cw_code            (cw_code),
        .half_busy          (half_busy),
        .meta_valid         (meta_valid),
        .meta_tag           (meta_tag),
        .meta_info_length   (meta_info_length),
        .meta_code          (meta_code),
        .meta_burst_last    (meta_burst_last),
        .err_tag            (err_tag),
        .err_open           (err_open),
        .err_length         (err_length),
        .busy               (ingest_busy)
    );

    ldpc_release u_release (
        .clk                (clk),
        .rst_n              (rst_n),
        .flush              (flush),
        .desc_valid         (desc_valid),
        .desc_ready         (desc_ready),
        .desc_data          (desc_data),
        .lookup_valid       (lookup_valid),
        .lookup_tag         (lookup_tag),
        .lookup_done        (lookup_done),
        .lookup_hit         (lookup_hit),
        .lookup_code        (lookup_code),
        .lookup_info_length (lookup_info_length),
        .lookup_burst_last  (lookup_burst_last),
        .lookup_error       (lookup_error),
        .meta_valid         (meta_valid),
        .meta_tag           (meta_tag),
        .meta_info_length   (meta_info_length),
        .meta_code          (meta_code),
        .meta_burst_last    (meta_burst_last),
        .dbuf_half_busy     (dbuf_half_busy),
        .dbuf_wr_valid      (dbuf_wr_valid),
        .dbuf_wr_address    (dbuf_wr_address),
        .dbuf_wr_data       (dbuf_wr_data),
        .dec_done           (dec_done),
        .dec_fail           (dec_fail),
        .dec_iterations     (dec_iterations),
        .out_valid          (out_valid),
        .out_ready          (out_ready),
        .out_data           (out_data),
        .out_last           (out_last),
        .out_tag            (out_tag),
        .out_status         (out_status),
        .err_descriptor     (err_descriptor),
        .cnt_codeword       (cnt_codeword),
        .cnt_failure        (cnt_failure),
        .busy               (release_busy),
        .bist_enable        (1'b0),
        .bist_write         (1'b0),
        .bist_read          (1'b0),
        .bist_address       (9'd0),
        .bist_data          (1'b0),
        .bist_clear         (1'b0),
        .bist_fail          (bist_fail)
    );

    task automatic fail(input string message);
        errors++;
        $display("[%0t] ERROR: %s", $time, message);
        if (errors > 20) begin
            $display("FAIL: too many errors");
            $finish;
        end
    endtask

    function automatic bit chance(input int percent);
        return ($urandom % 100) < percent;
    endfunction

    // Code sizes
    function automatic int zc_of(input [1:0] code);
        return (code == 2'd0) ? 6 : (code == 2'd1) ? 3 : 1;
    endfunction

    function automatic int columns_of(input [1:0] code);
        return (code == 2'd0) ? 45 : (code == 2'd1) ? 33 : 20;
    endfunction

    function automatic int info_columns_of(input [1:0] code);
        return (code == 2'd0) ? 40 : (code == 2'd1) ? 28 : 15;
    endfunction

    // Descriptor driver
    int desc_index = 0;

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            desc_valid <= 1'b0;
            desc_index = 0;
        end else begin
            if (desc_valid && desc_ready) begin
                desc_index++;
            end
            if (!desc_valid || desc_ready) begin
                if (desc_index < int'(counts[0]) && chance(desc_rate)) begin
                    desc_valid <= 1'b1;
                    desc_data  <= desc_mem[desc_index];
                end else begin
                    desc_valid <= 1'b0;
                    desc_data  <= {$urandom, $urandom};
                end
            end
        end
    end

    // LLR driver
    int  beat_index = 0;
    int  first_beat_cycle = -1;
    int  last_beat_cycle = 0;
    int  cycle = 0;

    always @(posedge clk) begin
        cycle++;
        if (!rst_n || restart) begin
            llr_valid <= 1'b0;
            beat_index = 0;
            first_beat_cycle = -1;
        end else begin
            if (llr_valid && llr_ready) begin
                beat_index++;
                if (first_beat_cycle < 0) begin
                    first_beat_cycle = cycle;
                end
                last_beat_cycle = cycle;
            end
            if (!llr_valid || llr_ready) begin
                if (beat_index < int'(counts[1]) && chance(llr_rate)) begin
                    llr_valid <= 1'b1;
                    {llr_last, llr_tag, llr_data} <= beat_mem[beat_index];
                end else begin
                    llr_valid <= 1'b0;
                    {llr_last, llr_tag, llr_data} <= {$urandom, $urandom};
                end
            end
        end
    end

    // No control output is unknown once reset is released (four-state simulators)
    always @(posedge clk) begin
        if (rst_n && $isunknown({llr_ready, desc_ready, out_valid, lookup_valid, lookup_done, ing_wr_valid, cw_valid,
                                 meta_valid, dbuf_half_busy, err_tag, err_open, err_length, err_descriptor,
                                 cnt_codeword, cnt_failure, ingest_busy, release_busy, bist_fail})) begin
            fail("unknown control output after reset");
        end
        if (rst_n && out_valid && $isunknown({out_data, out_last, out_tag, out_status})) begin
            fail("unknown output beat");
        end
        if (rst_n && ing_wr_valid && $isunknown({ing_wr_bank, ing_wr_address, ing_wr_mask})) begin
            fail("unknown ingest write address or mask");
        end
    end

    // The first beat of a codeword is taken only after its lookup is answered
    reg first_beat = 1'b1;
    reg answered = 1'b0;

    always @(posedge clk) begin
        if (!rst_n || restart) begin
            first_beat <= 1'b1;
            answered   <= 1'b0;
        end else begin
            if (lookup_done) begin
                answered <= 1'b1;
            end
            if (llr_valid && llr_ready) begin
                if (first_beat && !answered) begin
                    fail($sformatf("beat %0d taken before its lookup was answered", beat_index));
                end
                first_beat <= llr_last;
                if (llr_last) begin
                    answered <= 1'b0;
                end
            end
        end
    end

    // Bank stand-in: the decoder holds one bank in most cycles while it runs, and stays on it for a while
    reg [359:0] bank [2][512];
    reg         decoder_bank;
    reg         decoder_active;
    reg         decoding;

    assign ing_wr_ready = !(decoder_active && decoder_bank == ing_wr_bank);

    task automatic scramble(input int half);
        for (int b = 0; b < 2; b++) begin
            for (int a = 0; a < 256; a++) begin
                bank[b][half * 256 + a] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                           $urandom, $urandom, $urandom, $urandom, $urandom};
            end
        end
    endtask

    always @(posedge clk) begin
        if (chance(10)) begin
            decoder_bank <= !decoder_bank;
        end
        decoder_active <= decoding && chance(bank_rate);
        if (rst_n && ing_wr_valid && ing_wr_ready) begin
            if (half_busy[ing_wr_address[8]]) begin
                fail($sformatf("ingest write to busy half %0d", ing_wr_address[8]));
            end
            if (int'(ing_wr_address[7:0]) >= (columns_of(cw_code) + 1) / 2 * zc_of(cw_code)) begin
                fail($sformatf("ingest write beyond the code's words: address %0d", ing_wr_address));
            end
            bank[ing_wr_bank][ing_wr_address] <= (bank[ing_wr_bank][ing_wr_address] & ~ing_wr_mask) |
                                                 (ing_wr_data & ing_wr_mask);
        end
    end

    // Scheduler stand-in
    int  cw_index = 0;
    int  image_base = 0;
    int  decode_index = 0;
    reg  waiting;
    reg  waiting_half;
    reg  [1:0] waiting_code;
    reg  cw_allow;
    reg  decode_start;
    reg  decode_finished;
    reg  finished_half;
    int  decode_half;
    reg  [1:0] decode_code;

    assign cw_ready = !waiting && !dbuf_half_busy[cw_half] && cw_allow;

    always @(posedge clk) begin
        cw_allow <= chance(cw_rate);
    end

    task automatic check_image(input int half, input [1:0] code, input int first);
        int words = 0;
        for (int column = 0; column < columns_of(code); column++) begin
            for (int word = 0; word < zc_of(code); word++) begin
                reg [359:0] got;
                reg [359:0] want;
                got  = bank[column % 2][half * 256 + (column / 2) * zc_of(code) + word];
                want = image_mem[first + words];
                if (got !== want) begin
                    fail($sformatf("codeword %0d column %0d word %0d: image differs\n  got  %h\n  want %h",
                                   cw_index, column, word, got, want));
                end
                words++;
            end
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            waiting   <= 1'b0;
            half_busy <= 2'b00;
        end else if (cw_valid && cw_ready) begin
            if (!meta_valid) begin
                fail("handover without meta_valid");
            end
            if (cw_index >= int'(counts[3])) begin
                fail("more handovers than codewords");
            end else begin
                if (cw_code != record_mem[cw_index][1:0] || meta_code != cw_code ||
                    meta_info_length != record_mem[cw_index][15:2]) begin
                    fail($sformatf("codeword %0d: code %0d K' %0d, expected code %0d K' %0d", cw_index, cw_code,
                                   meta_info_length, record_mem[cw_index][1:0], record_mem[cw_index][15:2]));
                end
                check_image(cw_half, cw_code, image_base);
                image_base += columns_of(cw_code) * zc_of(cw_code);
            end
            cw_index++;
            half_busy[cw_half] <= 1'b1;
            waiting        <= 1'b1;
            waiting_half   <= cw_half;
            waiting_code   <= cw_code;
                    end else if (meta_valid) begin
            fail("meta_valid without handover");
        end
        if (decode_finished) begin
            half_busy[finished_half] <= 1'b0;
        end
        if (decode_start) begin
            waiting <= 1'b0;
        end
    end

    // Decode: a pass of random bits, then the signs of the stored LLRs, then dec_done
    initial begin
        decode_start    = 1'b0;
        decode_finished = 1'b0;
        decoding        = 1'b0;
        dbuf_wr_valid   = 1'b0;
        dec_done        = 1'b0;
        forever begin
            @(posedge clk);
            decode_start    <= 1'b0;
            decode_finished <= 1'b0;
            dec_done        <= 1'b0;
            if (rst_n && waiting && !decode_start && !dbuf_half_busy[waiting_half]) begin
                decode_half = int'(waiting_half);
                decode_code = waiting_code;
                decode_start <= 1'b1;
                decoding     <= 1'b1;
                @(posedge clk);
                decode_start <= 1'b0;
                repeat ($urandom % 40) @(posedge clk);
                for (int pass = 0; pass < 2; pass++) begin
                    for (int column = 0; column < info_columns_of(decode_code); column++) begin
                        for (int word = 0; word < zc_of(decode_code); word++) begin
                            while (!chance(50)) begin
                                @(posedge clk);
                                dbuf_wr_valid <= 1'b0;
                            end
                            @(posedge clk);
                            dbuf_wr_valid   <= 1'b1;
                            dbuf_wr_address <= 9'(decode_half * 256 + column * zc_of(decode_code) + word);
                            if (pass == 0) begin
                                dbuf_wr_data <= {$urandom, $urandom};
                            end else begin
                                for (int lane = 0; lane < 60; lane++) begin
                                    dbuf_wr_data[lane] <= bank[column % 2][decode_half * 256 +
                                                                           (column / 2) * zc_of(decode_code) +
                                                                           word][6 * lane + 5];
                                end
                            end
                        end
                    end
                end
                @(posedge clk);
                dbuf_wr_valid   <= 1'b0;
                dec_done        <= 1'b1;
                dec_fail        <= record_mem[decode_index][16];
                dec_iterations  <= record_mem[decode_index][20:17];
                decode_finished <= 1'b1;
                finished_half   <= 1'(decode_half);
                decoding        <= 1'b0;
                decode_index++;
                scramble(decode_half);
            end
        end
    end

    // Output checker
    int out_index = 0;
    int sent_codewords = 0;
    int sent_failures = 0;
    int counted_codewords = 0;
    int counted_failures = 0;
    int error_tag = 0;
    int error_open = 0;
    int error_length = 0;
    int error_descriptor = 0;
    reg held_valid = 1'b0;
    reg [80:0] held_beat;

    always @(posedge clk) begin
        out_ready <= chance(out_rate);
        if (rst_n) begin
            if (held_valid && (!out_valid || {out_status, out_tag, out_last, out_data} != held_beat)) begin
                fail("output changed while out_valid was high and out_ready low");
            end
            held_valid <= out_valid && !out_ready;
            held_beat  <= {out_status, out_tag, out_last, out_data};
            if (out_valid && out_ready) begin
                if (out_index >= int'(counts[4])) begin
                    fail("more output beats than expected");
                end else if ({out_status, out_tag, out_last, out_data} !== out_mem[out_index]) begin
                    fail($sformatf("output beat %0d: got status %h tag %h last %b data %h, want %h", out_index,
                                   out_status, out_tag, out_last, out_data, out_mem[out_index]));
                end
                out_index++;
                if (out_last) begin
                    sent_codewords++;
                    sent_failures += int'(out_status[0]);
                end
            end
            if (restart) begin
                error_tag        = 0;
                error_open       = 0;
                error_length     = 0;
                error_descriptor = 0;
            end
            counted_codewords += int'(cnt_codeword);
            counted_failures  += int'(cnt_failure);
            error_tag         += int'(err_tag);
            error_open        += int'(err_open);
            error_length      += int'(err_length);
            error_descriptor  += int'(err_descriptor);
        end
    end

    // Everything is idle in the cycle after a flush
    reg flush_seen = 1'b0;

    always @(posedge clk) begin
        flush_seen <= flush;
        if (flush_seen && (llr_ready || desc_ready || out_valid || ingest_busy || release_busy || lookup_valid ||
                           ing_wr_valid || cw_valid || dbuf_half_busy != 2'b00)) begin
            fail($sformatf("state left after flush: ready %b %b out_valid %b busy %b %b", llr_ready, desc_ready,
                           out_valid, ingest_busy, release_busy));
        end
    end

    // Run
    initial begin
        if (!$value$plusargs("folder=%s", folder)) folder = ".";
        if (!$value$plusargs("llr_rate=%d", llr_rate)) llr_rate = 100;
        if (!$value$plusargs("desc_rate=%d", desc_rate)) desc_rate = 50;
        if (!$value$plusargs("out_rate=%d", out_rate)) out_rate = 80;
        if (!$value$plusargs("bank_rate=%d", bank_rate)) bank_rate = 90;
        if (!$value$plusargs("cw_rate=%d", cw_rate)) cw_rate = 50;
        if (!$value$plusargs("flush_cycles=%d", flush_cycles)) flush_cycles = 0;
        $readmemh({folder, "/counts.hex"}, counts);
        $readmemh({folder, "/desc.hex"}, desc_mem);
        $readmemh({folder, "/beats.hex"}, beat_mem);
        $readmemh({folder, "/images.hex"}, image_mem);
        $readmemh({folder, "/records.hex"}, record_mem);
        $readmemh({folder, "/out.hex"}, out_mem);
        decoder_bank = 1'b0;
        scramble(0);
        scramble(1);
        repeat (5) @(posedge clk);
        rst_n = 1'b1;

        // Flush in the middle of the first codeword, then replay everything from the start
        if (flush_cycles > 0) begin
            repeat (flush_cycles) @(posedge clk);
            if (cw_index != 0) begin
                fail("flush test: a codeword was handed over before the flush");
            end
            flush   <= 1'b1;
            restart <= 1'b1;
            @(posedge clk);
            flush   <= 1'b0;
            restart <= 1'b0;
            $display("flush after %0d cycles", flush_cycles);
        end

        fork
            begin
                wait (beat_index == int'(counts[1]) && out_index == int'(counts[4]) && !ingest_busy &&
                      !release_busy && !waiting && !decoding);
                repeat (20) @(posedge clk);
            end
            begin
                repeat (4000000) @(posedge clk);
                fail($sformatf("timeout: beats %0d of %0d, handovers %0d of %0d, output beats %0d of %0d",
                               beat_index, counts[1], cw_index, counts[3], out_index, counts[4]));
            end
        join_any

        if (cw_index != int'(counts[3])) fail($sformatf("handovers %0d, expected %0d", cw_index, counts[3]));
        if (sent_codewords != int'(counts[3])) fail($sformatf("codewords sent %0d, expected %0d", sent_codewords,
                                                              counts[3]));
        if (counted_codewords != sent_codewords) fail("cnt_codeword pulses differ from codewords sent");
        if (counted_failures != sent_failures) fail("cnt_failure pulses differ from failures sent");
        if (error_tag != int'(counts[5])) fail($sformatf("TAG pulses %0d, expected %0d", error_tag, counts[5]));
        if (error_open != int'(counts[6])) fail($sformatf("OPEN pulses %0d, expected %0d", error_open, counts[6]));
        if (error_length != int'(counts[7])) fail($sformatf("LENGTH pulses %0d, expected %0d", error_length,
                                                            counts[7]));
        if (error_descriptor != int'(counts[8])) fail($sformatf("DESCRIPTOR pulses %0d, expected %0d",
                                                                error_descriptor, counts[8]));
        if (bist_fail != 2'b00) fail("bist_fail set without a BIST");

        $display("beats %0d in %0d cycles from the first to the last beat taken", beat_index,
                 last_beat_cycle - first_beat_cycle + 1);
        if (errors == 0) begin
            $display("PASS: %0d codewords, %0d output beats, errors TAG %0d OPEN %0d LENGTH %0d DESCRIPTOR %0d",
                     cw_index, out_index, error_tag, error_open, error_length, error_descriptor);
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule

`default_nettype wire
