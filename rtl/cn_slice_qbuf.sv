// Q buffer of the slice: latch array with one clock gate per entry and an AND-OR read multiplexer
// An entry opens for the high phase of clk after the edge that launches its write data, so the data flop must hold
// through that phase. A flop must never read an entry at the edge that opens it: the entry would still pass the
// previous contents of the data flop at that edge, and simulation would race.
`default_nettype none

module cn_slice_qbuf
    import ldpc_pkg::*;
#(
    parameter int WIDTH = QBUF_BITS
) (
    input  wire clk,
    input  wire test_mode,

    input  wire                            write_valid,
    input  wire [$clog2(QBUF_ENTRIES)-1:0] write_index,
    input  wire [WIDTH-1:0]                write_data,

    input  wire [$clog2(QBUF_ENTRIES)-1:0] read_index,
    output wire [WIDTH-1:0]                read_data
);

    localparam int SLOT_BITS = $clog2(QBUF_ENTRIES);

    wire [WIDTH-1:0] entry_data[QBUF_ENTRIES];
    wire [WIDTH-1:0] entry_selected[QBUF_ENTRIES];

    genvar entry;

    generate
        for (entry = 0; entry < QBUF_ENTRIES; entry = entry + 1) begin : g_entry
            wire gate;
            wire write_enable = write_valid && (write_index == SLOT_BITS'(entry));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable),
                .test_enable (test_mode),
                .gated_clk   (gate)
            );

            latch_word #(
                .WIDTH (WIDTH)
            ) u_word (
                .gate     (gate),
                .data_in  (write_data),
                .data_out (entry_data[entry])
            );

            assign entry_selected[entry] = entry_data[entry] & {WIDTH{read_index == SLOT_BITS'(entry)}};
        end
    endgenerate

    // Read multiplexer
    reg  [WIDTH-1:0] read_merge;
    integer source;

    always @(*) begin
        read_merge = '0;
        for (source = 0; source < QBUF_ENTRIES; source = source + 1) begin
            read_merge = read_merge | entry_selected[source];
        end
    end

    assign read_data = read_merge;

endmodule

`default_nettype wire
