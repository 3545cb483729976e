// Memory test of the slice: March C- on the three macros, then a pattern test of the Q buffer latches
// The March walks addresses 0 to 511 over the wrappers' BIST bus, and each wrapper takes the addresses it has and
// compares its own reads. The Q buffer takes all zeros, all ones, a checkerboard and its inverse, written through
// the Q data flop and read back through the Q read register.
`default_nettype none

module cn_slice_bist
    import ldpc_pkg::*;
#(
    parameter int QBUF_WIDTH = QBUF_BITS
) (
    input  wire clk,
    input  wire rst_n,
    input  wire start,
    output reg  busy,
    output reg  done,

    output reg        mem_enable,
    output wire       mem_write,
    output wire       mem_read,
    output wire [8:0] mem_address,
    output wire       mem_data,
    output wire       mem_clear,

    output wire                            qbuf_write,
    output wire                            qbuf_read,
    output wire [$clog2(QBUF_ENTRIES)-1:0] qbuf_index,
    output reg  [QBUF_WIDTH-1:0]           qbuf_data,
    input  wire [QBUF_WIDTH-1:0]           qbuf_read_data,
    output reg                             qbuf_fail
);

    localparam int SLOT_BITS = $clog2(QBUF_ENTRIES);

    localparam logic [3:0] IDLE        = 4'd0;
    localparam logic [3:0] CLEAR       = 4'd1;
    localparam logic [3:0] SETUP       = 4'd2;
    localparam logic [3:0] MARCH       = 4'd3;
    localparam logic [3:0] MARCH_DRAIN = 4'd4;
    localparam logic [3:0] QBUF_WRITE  = 4'd5;
    localparam logic [3:0] QBUF_READ   = 4'd6;
    localparam logic [3:0] QBUF_DRAIN  = 4'd7;

    localparam logic [SLOT_BITS-1:0] LAST_ENTRY = SLOT_BITS'(QBUF_ENTRIES - 1);

    reg  [3:0]           state;
    reg  [2:0]           element;
    reg                  second_op;
    reg  [8:0]           address;
    reg  [2:0]           drain;
    reg  [SLOT_BITS-1:0] entry;
    reg  [1:0]           pattern;
    reg                  compare_valid;
    reg  [1:0]           compare_pattern;
    reg                  compare_odd;

    // March C- elements: 0 up w0; 1 up r0,w1; 2 up r1,w0; 3 down r0,w1; 4 down r1,w0; 5 up r0
    wire two_ops     = (element != 3'd0) && (element != 3'd5);
    wire down        = (element == 3'd3) || (element == 3'd4);
    wire address_end = down ? (address == 9'd0) : (address == 9'd511);
    wire next_down   = (element == 3'd2) || (element == 3'd3);

    assign mem_clear = (state == CLEAR);
    assign mem_write = (state == MARCH) && (element == 3'd0 || second_op);
    assign mem_read = (state == MARCH) && element != 3'd0 && !second_op;
    assign mem_address = address;
    assign mem_data = second_op ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            element    <= 3'd0;
            second_op  <= 1'b0;
            address    <= 9'd0;
            drain      <= 3'd0;
            entry      <= '0;
            pattern    <= 2'd0;
            mem_enable <= 1'b0;
            done       <= 1'b0;
            busy       <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= CLEAR;
                        done  <= 1'b0;
                        busy  <= 1'b1;
                    end
                end

                // The datapath flushes in this cycle, so the macros are idle before their BIST enable rises.
                CLEAR: begin
                    state     <= SETUP;
                    element   <= 3'd0;
                    second_op <= 1'b0;
                    address   <= 9'd0;
                end

                SETUP: begin
                    state      <= MARCH;
                    mem_enable <= 1'b1;
                end

                MARCH: begin
                    if (two_ops && !second_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        if (!address_end) begin
                            address <= down ? address - 1'b1 : address + 1'b1;
                        end else if (element == 3'd5) begin
                            state <= MARCH_DRAIN;
                            drain <= 3'd0;
                        end else begin
                            element <= element + 1'b1;
                            address <= next_down ? 9'd511 : 9'd0;
                        end
                    end
                end

                // Last read: wrapper register, macro, read register, compare; then one idle cycle
                MARCH_DRAIN: begin
                    drain <= drain + 1'b1;
                    if (drain == 3'd4) begin
                        state      <= QBUF_WRITE;
                        mem_enable <= 1'b0;
                        entry      <= '0;
                        pattern    <= 2'd0;
                    end
                end

                QBUF_WRITE: begin
                    entry <= (entry == LAST_ENTRY) ? '0 : entry + 1'b1;
                    if (entry == LAST_ENTRY) begin
                        state <= QBUF_READ;
                    end
                end

                QBUF_READ: begin
                    entry <= (entry == LAST_ENTRY) ? '0 : entry + 1'b1;
                    if (entry == LAST_ENTRY) begin
                        pattern <= pattern + 1'b1;
                        state   <= (pattern == 2'd3) ? QBUF_DRAIN : QBUF_WRITE;
                    end
                end

                QBUF_DRAIN: begin
                    state <= IDLE;
                    done  <= 1'b1;
                    busy  <= 1'b0;
                end

                default: begin
                    state <= IDLE;
                    busy  <= 1'b0;
                end
            endcase
        end
    end

    // Q buffer patterns: bit b of entry e is a ^ (c & (b ^ e)) with pattern = {c, a}
    assign qbuf_write = (state == QBUF_WRITE);
    assign qbuf_read = (state == QBUF_READ);
    assign qbuf_index = entry;

    function automatic logic [QBUF_WIDTH-1:0] pattern_data(input logic [1:0] kind, input logic odd);
        integer position;
        for (position = 0; position < QBUF_WIDTH; position = position + 1) begin
            pattern_data[position] = kind[0] ^ (kind[1] & (odd ^ position[0]));
        end
    endfunction

    always @(*) begin
        qbuf_data = pattern_data(pattern, entry[0]);
    end

    // Compare one cycle after the read register loads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid   <= 1'b0;
            compare_pattern <= 2'd0;
            compare_odd     <= 1'b0;
            qbuf_fail       <= 1'b0;
        end else begin
            compare_valid   <= qbuf_read;
            compare_pattern <= pattern;
            compare_odd     <= entry[0];
            if (state == CLEAR) begin
                qbuf_fail <= 1'b0;
            end else if (compare_valid && qbuf_read_data != pattern_data(compare_pattern, compare_odd)) begin
                qbuf_fail <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
