// Decoder sizes, all derived from the rows per slice
package ldpc_pkg;

    // Sizing parameter: 15 is planned; 9 and 5 are legal but miss the cycle limit and the macro count.
    localparam int ROWS_PER_SLICE = 15;
    localparam int SLICES         = 4;
    localparam int LANES          = SLICES * ROWS_PER_SLICE;

    // Arithmetic
    localparam int LLR_BITS  = 6;
    localparam int MAG_BITS  = 5;
    localparam int BETA_BITS = 2;

    // Words and buses
    localparam int WORD_BITS  = LANES * LLR_BITS;
    localparam int SLICE_BITS = ROWS_PER_SLICE * LLR_BITS;

    // Short code lanes: largest divisor of 56 that is at most LANES
    localparam int SHORT_LANES = (LANES >= 56) ? 56 : (LANES >= 28) ? 28 : (LANES >= 14) ? 14 : 8;

    // Words of a block column for each code
    localparam int ZC_LONG   = 360 / LANES;
    localparam int ZC_MEDIUM = 180 / LANES;
    localparam int ZC_SHORT  = 56 / SHORT_LANES;
    localparam int WORD_INDEX_BITS = $clog2(ZC_LONG + 1);

    // Layers and edges of the long code, the largest: 45 block columns, 40 of them information, 169 circulants
    localparam int COLUMNS_LONG      = 45;
    localparam int INFO_COLUMNS_LONG = 40;
    localparam int LAYERS_MAX        = 5 * ZC_LONG;
    localparam int EDGES_MAX         = 169 * ZC_LONG;
    localparam int MAX_DEGREE        = 34;
    localparam int LAYER_BITS        = $clog2(LAYERS_MAX);

    // Slice memories: signs by edge in 512-word macros, records at {layer, word} in 256-word macros
    localparam int RECORD_BITS       = 2 * MAG_BITS + 6 + 1;
    localparam int RECORD_WORDS      = (ROWS_PER_SLICE * RECORD_BITS + 31) / 32;
    localparam int RECORD_WORD_BITS  = $clog2(RECORD_WORDS);
    localparam int RECORD_DEPTH      = 1 << (LAYER_BITS + RECORD_WORD_BITS);
    localparam int SIGN_MACRO_DEPTH  = 512;
    localparam int SIGN_MACROS       = (EDGES_MAX + SIGN_MACRO_DEPTH - 1) / SIGN_MACRO_DEPTH;
    localparam int SIGN_DEPTH        = SIGN_MACROS * SIGN_MACRO_DEPTH;
    localparam int EDGE_BITS         = $clog2(SIGN_DEPTH);
    localparam int QBUF_ENTRIES      = MAX_DEGREE;
    localparam int QBUF_BITS         = ROWS_PER_SLICE * (LLR_BITS + 1);

    // Posterior banks: 64-bit macros side by side for one word, two halves that hold the even (or odd) block
    // columns of a long codeword each. A bank has six wrappers, of which the word uses BANK_MACROS.
    localparam int BANK_WRAPPERS     = 6;
    localparam int BANK_MACROS       = (WORD_BITS + 63) / 64;
    localparam int HALF_WORDS        = 1 << $clog2((COLUMNS_LONG + 1) / 2 * ZC_LONG);
    localparam int HALF_BITS         = $clog2(HALF_WORDS);
    localparam int BANK_DEPTH        = 2 * HALF_WORDS;
    localparam int BANK_ADDRESS_BITS = HALF_BITS + 1;

    // Decoded-bit buffer: two halves of the information words of a long codeword
    localparam int DBUF_HALF_WORDS    = 1 << $clog2(INFO_COLUMNS_LONG * ZC_LONG);
    localparam int DBUF_HALF_BITS     = $clog2(DBUF_HALF_WORDS);
    localparam int DBUF_DEPTH         = 2 * DBUF_HALF_WORDS;
    localparam int DBUF_ADDRESS_BITS  = DBUF_HALF_BITS + 1;

    // Ingest lane groups: the most lanes whose words fit 60 LLRs (8 for the short code), dividing the lanes in use
    function automatic int lane_group(input int lanes, input int words, input int llrs);
        lane_group = 1;
        for (int count = 1; count <= lanes; count++) begin
            if (lanes % count == 0 && count * words <= llrs) begin
                lane_group = count;
            end
        end
    endfunction

    localparam int GROUP_LLRS        = 60;
    localparam int SHORT_GROUP_LLRS  = 8;
    localparam int GROUP_LANES       = lane_group(LANES, ZC_LONG, GROUP_LLRS);
    localparam int SHORT_GROUP_LANES = lane_group(SHORT_LANES, ZC_SHORT, SHORT_GROUP_LLRS);
    localparam int COLUMN_GROUPS     = LANES / GROUP_LANES;
    localparam int SHORT_GROUPS      = SHORT_LANES / SHORT_GROUP_LANES;
    localparam int GROUP_INDEX_BITS  = $clog2((COLUMN_GROUPS > SHORT_GROUPS) ? COLUMN_GROUPS : SHORT_GROUPS);

    // Scan chains: 20 in all, three in each slice
    localparam int SCAN_CHAINS       = 20;
    localparam int SLICE_SCAN_CHAINS = 3;
    localparam int TOP_SCAN_CHAINS   = SCAN_CHAINS - SLICES * SLICE_SCAN_CHAINS;

    // Code numbers, as in the descriptor
    localparam logic [1:0] CODE_LONG   = 2'd0;
    localparam logic [1:0] CODE_MEDIUM = 2'd1;
    localparam logic [1:0] CODE_SHORT  = 2'd2;

endpackage
