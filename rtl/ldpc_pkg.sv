// Decoder sizes, all derived from the rows per slice
package ldpc_pkg;

    // Sizing parameter: 15 is planned; 9 and 5 are legal but miss the cycle limit and several memory sizes.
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

    // Layers and edges of the long code, the largest
    localparam int ZC_LONG     = 360 / LANES;
    localparam int LAYERS_MAX  = 5 * ZC_LONG;
    localparam int EDGES_MAX   = 169 * ZC_LONG;
    localparam int MAX_DEGREE  = 34;

    // Slice memories
    localparam int RECORD_BITS    = 2 * MAG_BITS + 6 + 1;
    localparam int RECORD_WORDS   = (ROWS_PER_SLICE * RECORD_BITS + 31) / 32;
    localparam int RECORD_DEPTH   = 256;
    localparam int SIGN_DEPTH     = ((EDGES_MAX + 511) / 512) * 512;
    localparam int QBUF_ENTRIES   = MAX_DEGREE;
    localparam int QBUF_BITS      = ROWS_PER_SLICE * (LLR_BITS + 1);

    // Posterior banks: 6 macros of 64 bits make one 384-bit row, two halves of 256 words
    localparam int BANK_MACROS    = (WORD_BITS + 63) / 64;
    localparam int HALF_WORDS     = 256;

    // Scan chains: 20 in all, three in each slice
    localparam int SCAN_CHAINS       = 20;
    localparam int SLICE_SCAN_CHAINS = 3;
    localparam int TOP_SCAN_CHAINS   = SCAN_CHAINS - SLICES * SLICE_SCAN_CHAINS;

    // Code numbers, as in the descriptor
    localparam logic [1:0] CODE_LONG   = 2'd0;
    localparam logic [1:0] CODE_MEDIUM = 2'd1;
    localparam logic [1:0] CODE_SHORT  = 2'd2;

endpackage
