// Clock buffer cell wrapper
`default_nettype none

module clock_buffer (
    input  wire clk_in,
    output wire clk_out
);

    sg13g2_buf_1 u_cell (
        .A (clk_in),
        .X (clk_out)
    );

endmodule

`default_nettype wire
