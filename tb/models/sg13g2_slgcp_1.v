// Simulation model of the kit's latch clock gate with scan enable, which the Liberty-derived cell models leave out
`default_nettype none

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

`default_nettype wire
