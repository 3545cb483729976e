// Edge sign memory of the slice: two 512x16 two-port macros as one memory, address bit 9 selects the macro
`default_nettype none

module cn_slice_sign
    import ldpc_pkg::*;
(
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,

    input  wire                          read,
    input  wire [$clog2(SIGN_DEPTH)-1:0] read_address,
    input  wire                          read_bank,
    output wire [ROWS_PER_SLICE-1:0]     read_data,

    input  wire                          write,
    input  wire [$clog2(SIGN_DEPTH)-1:0] write_address,
    input  wire [ROWS_PER_SLICE-1:0]     write_data,

    input  wire       bist_enable,
    input  wire       bist_write,
    input  wire       bist_read,
    input  wire [8:0] bist_address,
    input  wire       bist_data,
    input  wire       bist_clear,
    output wire [1:0] bist_fail
);

    localparam int MACRO_WIDTH = 16;
    localparam int HIGH = $clog2(SIGN_DEPTH) - 1;

    wire [MACRO_WIDTH-1:0] bank_data[2];

    genvar bank;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            sram_2p #(
                .DEPTH (512),
                .WIDTH (MACRO_WIDTH)
            ) u_sram (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .write         (write && (write_address[HIGH] == 1'(bank))),
                .write_address (write_address[HIGH-1:0]),
                .write_data    ({{(MACRO_WIDTH - ROWS_PER_SLICE){1'b0}}, write_data}),
                .read          (read && (read_address[HIGH] == 1'(bank))),
                .read_address  (read_address[HIGH-1:0]),
                .read_data     (bank_data[bank]),
                .bist_enable   (bist_enable),
                .bist_write    (bist_write),
                .bist_read     (bist_read),
                .bist_address  (bist_address),
                .bist_data     (bist_data),
                .bist_clear    (bist_clear),
                .bist_fail     (bist_fail[bank])
            );
        end
    endgenerate

    // The top bit of each macro is spare
    assign read_data = read_bank ? bank_data[1][ROWS_PER_SLICE-1:0] : bank_data[0][ROWS_PER_SLICE-1:0];

endmodule

`default_nettype wire
