// Edge sign memory of the slice: SIGN_MACROS 512x16 two-port macros as one memory, the address bits from 9 up select
// the macro. bist_fail[0] collects the even macros and bist_fail[1] the odd ones.
`default_nettype none

module cn_slice_sign
    import ldpc_pkg::*;
(
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,

    input  wire                                         read,
    input  wire [EDGE_BITS-1:0]                         read_address,
    input  wire [EDGE_BITS-1:$clog2(SIGN_MACRO_DEPTH)] read_bank,
    output wire [ROWS_PER_SLICE-1:0]                    read_data,

    input  wire                                         write,
    input  wire [EDGE_BITS-1:0]                         write_address,
    input  wire [ROWS_PER_SLICE-1:0]                    write_data,

    input  wire       bist_enable,
    input  wire       bist_write,
    input  wire       bist_read,
    input  wire [8:0] bist_address,
    input  wire       bist_data,
    input  wire       bist_clear,
    output wire [1:0] bist_fail
);

    localparam int MACRO_WIDTH = 16;
    localparam int HIGH = EDGE_BITS - 1;
    localparam int LOW = $clog2(SIGN_MACRO_DEPTH);
    localparam int SELECT_BITS = EDGE_BITS - LOW;

    wire [MACRO_WIDTH-1:0] bank_data[SIGN_MACROS];
    wire [SIGN_MACROS-1:0] bank_fail;

    genvar bank;

    generate
        for (bank = 0; bank < SIGN_MACROS; bank = bank + 1) begin : g_bank
            sram_2p #(
                .DEPTH (SIGN_MACRO_DEPTH),
                .WIDTH (MACRO_WIDTH)
            ) u_sram (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .write         (write && (write_address[HIGH:LOW] == SELECT_BITS'(bank))),
                .write_address (write_address[LOW-1:0]),
                .write_data    ({{(MACRO_WIDTH - ROWS_PER_SLICE){1'b0}}, write_data}),
                .read          (read && (read_address[HIGH:LOW] == SELECT_BITS'(bank))),
                .read_address  (read_address[LOW-1:0]),
                .read_data     (bank_data[bank]),
                .bist_enable   (bist_enable),
                .bist_write    (bist_write),
                .bist_read     (bist_read),
                .bist_address  (bist_address),
                .bist_data     (bist_data),
                .bist_clear    (bist_clear),
                .bist_fail     (bank_fail[bank])
            );
        end
    endgenerate

    // Read data of the macro that the read chose, and the memory test results by even and odd macro. The upper
    // bits of each macro are spare.
    reg [MACRO_WIDTH-1:0] read_merge;
    reg [1:0]             fail_merge;
    integer               source;

    always @(*) begin
        read_merge = bank_data[0];
        fail_merge = 2'b00;
        for (source = 0; source < SIGN_MACROS; source = source + 1) begin
            if (read_bank == SELECT_BITS'(source)) begin
                read_merge = bank_data[source];
            end
            fail_merge[source % 2] = fail_merge[source % 2] | bank_fail[source];
        end
    end

    assign read_data = read_merge[ROWS_PER_SLICE-1:0];
    assign bist_fail = fail_merge;

endmodule

`default_nettype wire
