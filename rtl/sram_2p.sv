// Two-port SRAM wrapper (write on port A, read on port B) with read register, BIST port and comparator
`default_nettype none

module sram_2p #(
    parameter int DEPTH = 512,
    parameter int WIDTH = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,

    input  wire                     write,
    input  wire [$clog2(DEPTH)-1:0] write_address,
    input  wire [WIDTH-1:0]         write_data,
    input  wire                     read,
    input  wire [$clog2(DEPTH)-1:0] read_address,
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

    wire [WIDTH-1:0] macro_dout_a;
    wire [WIDTH-1:0] macro_dout_b;

    // BIST port registers at the macro, writes on A and reads on B
    reg             bist_wen_q;
    reg             bist_ren_q;
    reg [ABITS-1:0] bist_addr_q;
    reg             bist_data_q;
    wire            bist_in_range = (DEPTH >= 512) ? 1'b1 : ((bist_address >> ABITS) == 9'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_wen_q  <= 1'b0;
            bist_ren_q  <= 1'b0;
            bist_addr_q <= '0;
            bist_data_q <= 1'b0;
        end else begin
            bist_wen_q  <= bist_write & bist_in_range;
            bist_ren_q  <= bist_read & bist_in_range;
            bist_addr_q <= bist_address[ABITS-1:0];
            bist_data_q <= bist_data;
        end
    end

    // Shifting loads the port registers with chain data, so the macro stays idle while scan_en is high
    wire write_access      = write & ~scan_en;
    wire read_access       = read & ~scan_en;
    wire bist_write_access = bist_wen_q & ~scan_en;
    wire bist_read_access  = bist_ren_q & ~scan_en;

    // Macro
    generate
        if (DEPTH == 512 && WIDTH == 16) begin : g_512x16
            RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (write_access),
                .A_WEN       (write),
                .A_REN       (1'b0),
                .A_ADDR      (write_address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout_a),
                .A_BM        ({WIDTH{1'b1}}),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_enable),
                .A_BIST_MEN  (bist_write_access),
                .A_BIST_WEN  (bist_wen_q),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (bist_addr_q),
                .A_BIST_DIN  ({WIDTH{bist_data_q}}),
                .A_BIST_BM   ({WIDTH{1'b1}}),
                .B_CLK       (clk),
                .B_MEN       (read_access),
                .B_WEN       (1'b0),
                .B_REN       (read),
                .B_ADDR      (read_address),
                .B_DIN       ({WIDTH{1'b0}}),
                .B_DLY       (1'b1),
                .B_DOUT      (macro_dout_b),
                .B_BM        ({WIDTH{1'b0}}),
                .B_BIST_CLK  (clk),
                .B_BIST_EN   (bist_enable),
                .B_BIST_MEN  (bist_read_access),
                .B_BIST_WEN  (1'b0),
                .B_BIST_REN  (bist_ren_q),
                .B_BIST_ADDR (bist_addr_q),
                .B_BIST_DIN  ({WIDTH{1'b0}}),
                .B_BIST_BM   ({WIDTH{1'b0}})
            );
        end else begin : g_unsupported
            // Elaboration stops here: no kit macro of this shape is planned.
            unsupported_sram_shape u_missing ();
        end
    endgenerate

    // Read register at the macro pins
    always @(posedge clk) begin
        read_data <= macro_dout_b;
    end

    // Comparator, two cycles behind the BIST read
    reg  compare_stage1;
    reg  compare_stage2;
    reg  expect_stage1;
    reg  expect_stage2;
    wire mismatch = |(read_data ^ {WIDTH{expect_stage2}});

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

endmodule

`default_nettype wire
