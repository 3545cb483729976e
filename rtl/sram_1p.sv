// Single-port SRAM wrapper with read register, BIST port and comparator
// A memory deeper than its macro is built from wrappers of one macro each, and the upper address bits choose the
// part. The broadcast BIST reaches every part at once, and each part compares its own reads.
`default_nettype none

module sram_1p #(
    parameter int DEPTH = 512,
    parameter int WIDTH = 64,
    parameter bit EMPTY = 1'b0
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    input  wire                     enable,
    input  wire                     write,
    input  wire [$clog2(DEPTH)-1:0] address,
    input  wire [WIDTH-1:0]         write_data,
    input  wire [WIDTH-1:0]         write_mask,
    output reg  [WIDTH-1:0]         read_data,

    input  wire                     bist_enable,
    input  wire                     bist_write,
    input  wire                     bist_read,
    input  wire [8:0]               bist_address,
    input  wire                     bist_data,
    input  wire                     bist_clear,
    output reg                      bist_fail
);

    localparam int ABITS = $clog2(DEPTH);
    localparam int MACRO_DEPTH = (WIDTH == 32) ? 256 : (DEPTH == 64) ? 64 : 512;
    localparam int PARTS = DEPTH / MACRO_DEPTH;

    wire [WIDTH-1:0] macro_dout;

    // BIST port registers at the macro
    reg             bist_men_q;
    reg             bist_wen_q;
    reg             bist_ren_q;
    reg [ABITS-1:0] bist_addr_q;
    reg             bist_data_q;
    reg             bist_in_range;

    // Comparator, two cycles behind the BIST read
    reg       compare_stage1;
    reg       compare_stage2;
    reg       expect_stage1;
    reg       expect_stage2;
    wire      mismatch = |(read_data ^ {WIDTH{expect_stage2}});

    // A macro shallower than 512 words takes only the addresses it has, so a broadcast March never aliases.
    always @(*) begin
        if (DEPTH >= 512) begin
            bist_in_range = 1'b1;
        end else begin
            bist_in_range = (bist_address >> ABITS) == 9'd0;
        end
    end

    // Shifting loads the port registers with chain data, so the macro stays idle while scan_en is high
    wire access      = enable & ~scan_en;
    wire bist_access = bist_men_q & ~scan_en;

    // Macro, or the parts of a deeper memory. An empty wrapper holds no macro and reads 0.
    generate
        if (EMPTY) begin : g_empty
            assign read_data = '0;
            assign bist_fail = 1'b0;
        end else if (PARTS > 1) begin : g_stack
            localparam int PART_BITS = $clog2(MACRO_DEPTH);
            localparam int SELECT_BITS = ABITS - PART_BITS;

            wire [WIDTH-1:0]       part_data [PARTS];
            wire [PARTS-1:0]       part_fail;
            reg  [SELECT_BITS-1:0] select_read;
            reg  [SELECT_BITS-1:0] select_data;

            for (genvar part = 0; part < PARTS; part = part + 1) begin : g_part
                wire chosen = address[ABITS-1:PART_BITS] == SELECT_BITS'(part);

                sram_1p #(
                    .DEPTH (MACRO_DEPTH),
                    .WIDTH (WIDTH)
                ) u_part (
                    .clk          (clk),
                    .rst_n        (rst_n),
                    .scan_en      (scan_en),
                    .enable       (enable && chosen),
                    .write        (write && chosen),
                    .address      (address[PART_BITS-1:0]),
                    .write_data   (write_data),
                    .write_mask   (write_mask),
                    .read_data    (part_data[part]),
                    .bist_enable  (bist_enable),
                    .bist_write   (bist_write),
                    .bist_read    (bist_read),
                    .bist_address (bist_address),
                    .bist_data    (bist_data),
                    .bist_clear   (bist_clear),
                    .bist_fail    (part_fail[part])
                );
            end

            // The part select follows a read to the parts' read registers
            always @(posedge clk) begin
                if (enable && !write) begin
                    select_read <= address[ABITS-1:PART_BITS];
                end
                select_data <= select_read;
            end

            assign read_data = part_data[select_data];
            assign bist_fail = |part_fail;
        end else if (DEPTH == 512 && WIDTH == 64) begin : g_512x64
            RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (access),
                .A_WEN       (write),
                .A_REN       (access & ~write),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (write_mask),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_enable),
                .A_BIST_MEN  (bist_access),
                .A_BIST_WEN  (bist_wen_q),
                .A_BIST_REN  (bist_ren_q),
                .A_BIST_ADDR (bist_addr_q),
                .A_BIST_DIN  ({WIDTH{bist_data_q}}),
                .A_BIST_BM   ({WIDTH{1'b1}})
            );
        end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
            RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (access),
                .A_WEN       (write),
                .A_REN       (access & ~write),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (write_mask),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_enable),
                .A_BIST_MEN  (bist_access),
                .A_BIST_WEN  (bist_wen_q),
                .A_BIST_REN  (bist_ren_q),
                .A_BIST_ADDR (bist_addr_q),
                .A_BIST_DIN  ({WIDTH{bist_data_q}}),
                .A_BIST_BM   ({WIDTH{1'b1}})
            );
        end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
            RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (access),
                .A_WEN       (write),
                .A_REN       (access & ~write),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (write_mask),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_enable),
                .A_BIST_MEN  (bist_access),
                .A_BIST_WEN  (bist_wen_q),
                .A_BIST_REN  (bist_ren_q),
                .A_BIST_ADDR (bist_addr_q),
                .A_BIST_DIN  ({WIDTH{bist_data_q}}),
                .A_BIST_BM   ({WIDTH{1'b1}})
            );
        end else begin : g_unsupported
            // Elaboration stops here: no kit macro of this shape is planned.
            unsupported_sram_shape u_missing ();
        end

        // Port registers, read register and comparator of a single macro
        if (!EMPTY && PARTS == 1) begin : g_port
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bist_men_q  <= 1'b0;
                    bist_wen_q  <= 1'b0;
                    bist_ren_q  <= 1'b0;
                    bist_addr_q <= '0;
                    bist_data_q <= 1'b0;
                end else begin
                    bist_men_q  <= (bist_write | bist_read) & bist_in_range;
                    bist_wen_q  <= bist_write & bist_in_range;
                    bist_ren_q  <= bist_read & bist_in_range;
                    bist_addr_q <= bist_address[ABITS-1:0];
                    bist_data_q <= bist_data;
                end
            end

            // Read register at the macro pins
            always @(posedge clk) begin
                read_data <= macro_dout;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    compare_stage1 <= 1'b0;
                    compare_stage2 <= 1'b0;
                    expect_stage1  <= 1'b0;
                    expect_stage2  <= 1'b0;
                    bist_fail      <= 1'b0;
                end else begin
                    compare_stage1 <= bist_ren_q;
                    compare_stage2 <= compare_stage1;
                    expect_stage1  <= bist_data_q;
                    expect_stage2  <= expect_stage1;
                    if (bist_clear) begin
                        bist_fail <= 1'b0;
                    end else if (compare_stage2 && mismatch) begin
                        bist_fail <= 1'b1;
                    end
                end
            end
        end
    endgenerate

endmodule

`default_nettype wire
