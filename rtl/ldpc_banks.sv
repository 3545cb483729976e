// Posterior banks: the posterior macros with their port registers, the read rotator and the inverse rotator
// A read from the scheduler reaches the port registers one cycle after it is issued, and the rotated word goes to
// the slices straight from the read registers two cycles later. New posteriors from the slices are captured, rotated
// back in a cycle of their own and written from the port registers. The ingest writes the bank that the decoder
// leaves free in a cycle.
`default_nettype none

module ldpc_banks
    import ldpc_pkg::*;
    import ldpc_sched_pkg::ROM_ROTATION_BITS;
(
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire                         scan_en,

    input  wire                         rd_valid,
    input  wire                         rd_bank,
    input  wire [BANK_ADDRESS_BITS-1:0] rd_address,
    input  wire [ROM_ROTATION_BITS-1:0] rd_rotation,
    input  wire                         rd_short,

    input  wire                         wr_valid,
    input  wire                         wr_bank,
    input  wire [BANK_ADDRESS_BITS-1:0] wr_address,
    input  wire [ROM_ROTATION_BITS-1:0] wr_rotation,
    input  wire                         wr_short,
    output reg  [LANES-1:0]             wr_hard,

    output reg  [SLICES-1:0]            post_in_valid,
    output wire [WORD_BITS-1:0]         post_in_data,
    input  wire [SLICES-1:0]            post_out_valid,
    input  wire [WORD_BITS-1:0]         post_out_data,

    input  wire                         ing_wr_valid,
    output wire                         ing_wr_ready,
    input  wire                         ing_wr_bank,
    input  wire [BANK_ADDRESS_BITS-1:0] ing_wr_address,
    input  wire [WORD_BITS-1:0]         ing_wr_data,
    input  wire [LANES-1:0]             ing_wr_lanes,

    input  wire                         bist_enable,
    input  wire                         bist_write,
    input  wire                         bist_read,
    input  wire [8:0]                   bist_address,
    input  wire                         bist_data,
    input  wire                         bist_clear,
    output wire [2*BANK_WRAPPERS-1:0]   bist_fail
);

    localparam int MACROS = 2 * BANK_MACROS;
    localparam int ROW_BITS = 64 * BANK_MACROS;
    localparam int SPARE_BITS = ROW_BITS - WORD_BITS;

    // Bank use in the coming cycle
    wire [1:0] read_use;
    wire [1:0] write_use;
    wire [1:0] ingest_use;

    assign read_use   = {rd_valid && rd_bank, rd_valid && !rd_bank};
    assign write_use  = {wr_valid && wr_bank, wr_valid && !wr_bank};
    assign ingest_use = {ing_wr_valid && ing_wr_bank, ing_wr_valid && !ing_wr_bank} & ~read_use & ~write_use;

    assign ing_wr_ready = ing_wr_bank ? !(read_use[1] || write_use[1]) : !(read_use[0] || write_use[0]);

    // Inverse rotation of the captured word
    reg  [WORD_BITS-1:0] capture;
    wire [WORD_BITS-1:0] restored;

    genvar slice;

    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_capture
            always @(posedge clk) begin
                if (post_out_valid[slice]) begin
                    capture[slice*SLICE_BITS +: SLICE_BITS] <= post_out_data[slice*SLICE_BITS +: SLICE_BITS];
                end
            end
        end
    endgenerate

    ldpc_rotator u_restore (
        .word_even  (capture),
        .word_odd   ({WORD_BITS{1'b0}}),
        .pick_odd   (1'b0),
        .pick_wrap  ({2'b00, wr_short, !wr_short}),
        .amount     (wr_rotation),
        .keep_upper (!wr_short),
        .rotated    (restored)
    );

    // Hard decisions of the word being written, for the decoded-bit buffer
    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_hard
            always @(posedge clk) begin
                if (wr_valid) begin
                    wr_hard[lane] <= restored[lane*LLR_BITS + LLR_BITS - 1];
                end
            end
        end
    endgenerate

    // Port registers at the macro pins, one set per macro. Write enables are kept per lane and fanned out to the
    // bit mask at the pins; the bits above the word (the last macro's upper 24 at 60 lanes) are never written.
    reg                          port_enable  [MACROS];
    reg                          port_write   [MACROS];
    reg  [BANK_ADDRESS_BITS-1:0] port_address [MACROS];
    wire [63:0]                  port_data    [MACROS];
    wire [63:0]                  port_mask    [MACROS];
    wire [63:0]                  port_read    [2*BANK_WRAPPERS];

    genvar macro;
    genvar position;

    generate
        for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_port
            localparam int BANK = macro / BANK_MACROS;
            localparam int FIRST_BIT = (macro % BANK_MACROS) * 64;
            localparam int BITS = (WORD_BITS - FIRST_BIT < 64) ? WORD_BITS - FIRST_BIT : 64;
            localparam int FIRST_LANE = FIRST_BIT / LLR_BITS;
            localparam int LANE_COUNT = (FIRST_BIT + BITS - 1) / LLR_BITS - FIRST_LANE + 1;

            wire used = read_use[BANK] || write_use[BANK] || ingest_use[BANK];
            wire writing = write_use[BANK] || ingest_use[BANK];

            reg [BITS-1:0]       data;
            reg [LANE_COUNT-1:0] lanes;
            wire [63:0]          mask;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    port_enable[macro] <= 1'b0;
                    port_write[macro]  <= 1'b0;
                end else begin
                    port_enable[macro] <= used;
                    port_write[macro]  <= writing;
                end
            end

            always @(posedge clk) begin
                if (used) begin
                    port_address[macro] <= read_use[BANK] ? rd_address :
                                           write_use[BANK] ? wr_address : ing_wr_address;
                end
                if (writing) begin
                    data  <= write_use[BANK] ? restored[FIRST_BIT +: BITS] : ing_wr_data[FIRST_BIT +: BITS];
                    lanes <= write_use[BANK] ? {LANE_COUNT{1'b1}} : ing_wr_lanes[FIRST_LANE +: LANE_COUNT];
                end
            end

            for (position = 0; position < 64; position = position + 1) begin : g_mask
                if (position < BITS) begin : g_word
                    assign mask[position] = lanes[(FIRST_BIT + position) / LLR_BITS - FIRST_LANE];
                end else begin : g_spare
                    assign mask[position] = 1'b0;
                end
            end

            assign port_mask[macro] = mask;

            if (BITS < 64) begin : g_short
                assign port_data[macro] = {{(64 - BITS){1'b0}}, data};
            end else begin : g_full
                assign port_data[macro] = data;
            end
        end
    endgenerate

    // Macros: even block columns in u_even0 to u_even5, odd ones in u_odd0 to u_odd5. Wrapper k of a bank holds
    // bits 64k to 64k + 63 of the word, so with fewer lanes the last wrappers are left empty.
    function automatic int macro_index(input int bank, input int column);
        macro_index = (column < BANK_MACROS) ? bank * BANK_MACROS + column : 0;
    endfunction

    sram_1p #(
        .DEPTH (BANK_DEPTH),
        .WIDTH (64)
    ) u_even0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (port_enable[macro_index(0, 0)]),
        .write        (port_write[macro_index(0, 0)]),
        .address      (port_address[macro_index(0, 0)]),
        .write_data   (port_data[macro_index(0, 0)]),
        .write_mask   (port_mask[macro_index(0, 0)]),
        .read_data    (port_read[0]),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[0])
    );

    sram_1p #(
        .DEPTH (BANK_DEPTH),
        .WIDTH (64)
    ) u_even1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (port_enable[macro_index(0, 1)]),
        .write        (port_write[macro_index(0, 1)]),
        .address      (port_address[macro_index(0, 1)]),
        .write_data   (port_data[macro_index(0, 1)]),
        .write_mask   (port_mask[macro_index(0, 1)]),
        .read_data    (port_read[1]),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[1])
    );

    sram_1p #(
        .DEPTH (BANK_DEPTH),
        .WIDTH (64),
        .EMPTY (BANK_MACROS <= 2)
    ) u_even2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (port_enable[macro_index(0, 2)]),
        .write        (port_write[macro_index(0, 2)]),
        .address      (port_address[macro_index(0, 2)]),
        .write_data   (port_data[macro_index(0, 2)]),
        .write_mask   (port_mask[macro_index(0, 2)]),
        .read_data    (port_read[2]),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[2])
    );

    sram_1p #(
        .DEPTH (BANK_DEPTH),
        .WIDTH (64),
        .EMPTY (BANK_MACROS <= 3)
    ) u_even3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (port_enable[macro_index(0, 3)]),
        .write        (port_write[macro_index(0, 3)]),
        .address      (port_address[macro_index(0, 3)]),
        .write_data   (port_data[macro_index(0, 3)]),
        .write_mask   (port_mask[macro_index(0, 3)]),
        .read_data    (port_read[3]),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[3])
    );

    sram_1p #(
        .DEPTH (BANK_DEPTH),
        .WIDTH (64),
        .EMPTY (BANK_MACROS <= 4)
    ) u_even4 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (port_enable[macro_index(0, 4)]),
        .write        (port_write[macro_index(0, 4)]),
        .address      (port_address[macro_index(0, 4)]),
        .write_data   (port_data[macro_index(0, 4)]),
        .write_mask   (port_mask[macro_index(0, 4)]),
        .read_data    (port_read[4]),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[4])
    );

    sram_1p #(
        .DEPTH (BANK_DEPTH),
        .WIDTH (64),
        .EMPTY (BANK_MACROS <= 5)
    ) u_even5 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (port_enable[macro_index(0, 5)]),
        .write        (port_write[macro_index(0, 5)]),
        .address      (port_address[macro_index(0, 5)]),
        .write_data   (port_data[macro_index(0, 5)]),
        .write_mask   (port_mask[macro_index(0, 5)]),
        .read_data    (port_read[5]),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[5])
    );

    sram_1p #(
        .DEPTH (BANK_DEPTH),
        .WIDTH (64)
    ) u_odd0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (port_enable[macro_index(1, 0)]),
        .write        (port_write[macro_index(1, 0)]),
        .address      (port_address[macro_index(1, 0)]),
        .write_data   (port_data[macro_index(1, 0)]),
        .write_mask   (port_mask[macro_index(1, 0)]),
        .read_data    (port_read[6]),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[6])
    );

    sram_1p #(
        .DEPTH (BANK_DEPTH),
        .WIDTH (64)
    ) u_odd1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (port_enable[macro_index(1, 1)]),
        .write        (port_write[macro_index(1, 1)]),
        .address      (port_address[macro_index(1, 1)]),
        .write_data   (port_data[macro_index(1, 1)]),
        .write_mask   (port_mask[macro_index(1, 1)]),
        .read_data    (port_read[7]),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[7])
    );

    sram_1p #(
        .DEPTH (BANK_DEPTH),
        .WIDTH (64),
        .EMPTY (BANK_MACROS <= 2)
    ) u_odd2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (port_enable[macro_index(1, 2)]),
        .write        (port_write[macro_index(1, 2)]),
        .address      (port_address[macro_index(1, 2)]),
        .write_data   (port_data[macro_index(1, 2)]),
        .write_mask   (port_mask[macro_index(1, 2)]),
        .read_data    (port_read[8]),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[8])
    );

    sram_1p #(
        .DEPTH (BANK_DEPTH),
        .WIDTH (64),
        .EMPTY (BANK_MACROS <= 3)
    ) u_odd3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (port_enable[macro_index(1, 3)]),
        .write        (port_write[macro_index(1, 3)]),
        .address      (port_address[macro_index(1, 3)]),
        .write_data   (port_data[macro_index(1, 3)]),
        .write_mask   (port_mask[macro_index(1, 3)]),
        .read_data    (port_read[9]),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[9])
    );

    sram_1p #(
        .DEPTH (BANK_DEPTH),
        .WIDTH (64),
        .EMPTY (BANK_MACROS <= 4)
    ) u_odd4 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (port_enable[macro_index(1, 4)]),
        .write        (port_write[macro_index(1, 4)]),
        .address      (port_address[macro_index(1, 4)]),
        .write_data   (port_data[macro_index(1, 4)]),
        .write_mask   (port_mask[macro_index(1, 4)]),
        .read_data    (port_read[10]),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[10])
    );

    sram_1p #(
        .DEPTH (BANK_DEPTH),
        .WIDTH (64),
        .EMPTY (BANK_MACROS <= 5)
    ) u_odd5 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (port_enable[macro_index(1, 5)]),
        .write        (port_write[macro_index(1, 5)]),
        .address      (port_address[macro_index(1, 5)]),
        .write_data   (port_data[macro_index(1, 5)]),
        .write_mask   (port_mask[macro_index(1, 5)]),
        .read_data    (port_read[11]),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[11])
    );

    // Words from the read registers
    wire [ROW_BITS-1:0] even_row;
    wire [ROW_BITS-1:0] odd_row;

    generate
        for (macro = 0; macro < BANK_MACROS; macro = macro + 1) begin : g_row
            assign even_row[macro*64 +: 64] = port_read[macro];
            assign odd_row[macro*64 +: 64]  = port_read[BANK_WRAPPERS + macro];
        end
    endgenerate

    // verilator lint_off UNUSEDSIGNAL
    wire [2*SPARE_BITS-1:0] spare_unused = {even_row[ROW_BITS-1:WORD_BITS], odd_row[ROW_BITS-1:WORD_BITS]};
    // verilator lint_on UNUSEDSIGNAL

    // Read control, carried to the read registers and decoded into the rotator's selects there
    reg                         port_valid;
    reg                         port_odd;
    reg                         port_short;
    reg [ROM_ROTATION_BITS-1:0] port_rotation;
    reg                         macro_valid;
    reg                         macro_odd;
    reg                         macro_short;
    reg [ROM_ROTATION_BITS-1:0] macro_rotation;
    reg                         pick_odd;
    reg [3:0]                   pick_wrap;
    reg [ROM_ROTATION_BITS-1:0] pick_amount;
    reg                         keep_upper;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid    <= 1'b0;
            macro_valid   <= 1'b0;
            post_in_valid <= {SLICES{1'b0}};
        end else begin
            port_valid    <= rd_valid;
            macro_valid   <= port_valid;
            post_in_valid <= {SLICES{macro_valid}};
        end
    end

    always @(posedge clk) begin
        if (rd_valid) begin
            port_odd      <= rd_bank;
            port_short    <= rd_short;
            port_rotation <= rd_rotation;
        end
        if (port_valid) begin
            macro_odd      <= port_odd;
            macro_short    <= port_short;
            macro_rotation <= port_rotation;
        end
        if (macro_valid) begin
            pick_odd    <= macro_odd;
            pick_wrap   <= {macro_odd && macro_short, macro_odd && !macro_short,
                            !macro_odd && macro_short, !macro_odd && !macro_short};
            pick_amount <= macro_rotation;
            keep_upper  <= !macro_short;
        end
    end

    ldpc_rotator u_rotate (
        .word_even  (even_row[WORD_BITS-1:0]),
        .word_odd   (odd_row[WORD_BITS-1:0]),
        .pick_odd   (pick_odd),
        .pick_wrap  (pick_wrap),
        .amount     (pick_amount),
        .keep_upper (keep_upper),
        .rotated    (post_in_data)
    );

`ifndef SYNTHESIS
    // verilator lint_off SYNCASYNCNET
    // Reads and writes of the decoder take alternate cycles
    assert property (@(posedge clk) disable iff (!rst_n) !(rd_valid && wr_valid))
        else $error("ldpc_banks: decoder read and write in one cycle");
    // verilator lint_on SYNCASYNCNET
`endif

endmodule

`default_nettype wire
