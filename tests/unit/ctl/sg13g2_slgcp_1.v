// Simulation model of the kit's scan clock gate, which the kit's Liberty gives without a function
module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire SCE,
    input  wire CLK,
    output wire GCLK
);

    reg enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
