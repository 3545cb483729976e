// Min-sum record memory of the slice: stores a finished layer's record and prefetches the next layer's
// A layer's record takes RECORD_WORDS words at {layer, word}. Stores go first because the record that
// leaves is overwritten at the next layer's last read, while a prefetch has the whole current layer as time.
`default_nettype none

module cn_slice_record
    import ldpc_pkg::*;
(
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    input  wire flush,

    input  wire                                  fetch_start,
    input  wire [LAYER_BITS-1:0]                 fetch_layer,
    output wire [ROWS_PER_SLICE*RECORD_BITS-1:0] fetch_record,

    input  wire                                  store_start,
    input  wire [LAYER_BITS-1:0]                 store_layer,
    input  wire [ROWS_PER_SLICE*RECORD_BITS-1:0] store_record,

    input  wire       bist_enable,
    input  wire       bist_write,
    input  wire       bist_read,
    input  wire [8:0] bist_address,
    input  wire       bist_data,
    input  wire       bist_clear,
    output wire       bist_fail
);

    localparam int ADDRESS_BITS = LAYER_BITS + RECORD_WORD_BITS;
    localparam int RECORD_TOTAL = ROWS_PER_SLICE * RECORD_BITS;
    localparam int PACKED_BITS = 32 << RECORD_WORD_BITS;
    localparam logic [RECORD_WORD_BITS-1:0] LAST_WORD = RECORD_WORD_BITS'(RECORD_WORDS - 1);

    // Sequencer
    reg                         store_busy;
    reg  [RECORD_WORD_BITS-1:0] store_word;
    reg                         fetch_busy;
    reg  [RECORD_WORD_BITS-1:0] fetch_word;
    reg  [LAYER_BITS-1:0]       fetch_layer_q;
    reg                         tag1_valid;
    reg  [RECORD_WORD_BITS-1:0] tag1_word;
    reg                         tag2_valid;
    reg  [RECORD_WORD_BITS-1:0] tag2_word;

    wire issue_store = store_busy;
    wire issue_fetch = fetch_busy && !store_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_busy    <= 1'b0;
            store_word    <= '0;
            fetch_busy    <= 1'b0;
            fetch_word    <= '0;
            fetch_layer_q <= '0;
            tag1_valid    <= 1'b0;
            tag1_word     <= '0;
            tag2_valid    <= 1'b0;
            tag2_word     <= '0;
        end else if (flush) begin
            store_busy <= 1'b0;
            store_word <= '0;
            fetch_busy <= 1'b0;
            fetch_word <= '0;
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
        end else begin
            if (store_start) begin
                store_busy <= 1'b1;
                store_word <= '0;
            end else if (issue_store) begin
                store_busy <= (store_word != LAST_WORD);
                store_word <= store_word + 1'b1;
            end

            if (fetch_start) begin
                fetch_busy    <= 1'b1;
                fetch_word    <= '0;
                fetch_layer_q <= fetch_layer;
            end else if (issue_fetch) begin
                fetch_busy <= (fetch_word != LAST_WORD);
                fetch_word <= fetch_word + 1'b1;
            end

            tag1_valid <= issue_fetch;
            tag1_word  <= fetch_word;
            tag2_valid <= tag1_valid;
            tag2_word  <= tag1_word;
        end
    end

    // Macro
    wire [PACKED_BITS-1:0]  store_packed = {{(PACKED_BITS - RECORD_TOTAL){1'b0}}, store_record};
    wire [31:0]             store_data   = store_packed[32*store_word +: 32];
    wire [ADDRESS_BITS-1:0] address      = issue_store ? {store_layer, store_word} : {fetch_layer_q, fetch_word};
    wire [31:0]             read_data;

    sram_1p #(
        .DEPTH (RECORD_DEPTH),
        .WIDTH (32)
    ) u_sram (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (issue_store || issue_fetch),
        .write        (issue_store),
        .address      (address),
        .write_data   (store_data),
        .write_mask   ({32{1'b1}}),
        .read_data    (read_data),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail)
    );

    // Prefetch buffer, loaded from the read register a cycle after it fills
    genvar word;

    generate
        for (word = 0; word < RECORD_WORDS; word = word + 1) begin : g_word
            localparam int LOW = 32 * word;
            localparam int WIDTH = (RECORD_TOTAL - LOW < 32) ? RECORD_TOTAL - LOW : 32;

            reg  [WIDTH-1:0] buffer;

            always @(posedge clk) begin
                if (tag2_valid && tag2_word == RECORD_WORD_BITS'(word)) begin
                    buffer <= read_data[WIDTH-1:0];
                end
            end

            assign fetch_record[LOW +: WIDTH] = buffer;
        end
    endgenerate

endmodule

`default_nettype wire
