// Word of transparent-high latches, for latch arrays
`default_nettype none

module latch_word #(
    parameter int WIDTH = 1
) (
    input  wire             gate,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    // One process for the whole word: a process per bit made the simulator spend nearly all its time here.
    reg [WIDTH-1:0] data_q;

    always_latch begin
        if (gate) begin
            data_q = data_in;
        end
    end

    assign data_out = data_q;

endmodule

`default_nettype wire
