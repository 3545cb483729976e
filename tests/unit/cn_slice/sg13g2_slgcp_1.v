// Simulation model of the kit's latch-based clock gate with test enable
`celldefine
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
`endcelldefine
