// Memory BIST controller for the 14 top macros and the four slices' engines
//
// A start, from the register loop or from the TAP, raises flush and holds it until the test is done, since the
// slices clear their datapath only at their own start and hand back the layer in flight until then. We wait for the
// pipelines to drain and then broadcast one March C- over addresses 0 to 511 to every top wrapper, while the slices
// run their own tests. The macros are idle for two cycles on each side of a change of bist_enable. The results are
// latched when the last engine has finished and stay until the next start or a core reset.
`default_nettype none

module ldpc_bist (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start_register,
    input  wire        start_tap,
    output reg         flush,
    output reg         bist_active,

    output reg         bist_enable,
    output reg         bist_write,
    output reg         bist_read,
    output reg  [8:0]  bist_address,
    output reg         bist_data,
    output reg         bist_clear,
    input  wire [13:0] macro_fail,

    output reg         slice_start,
    input  wire [3:0]  slice_done,
    input  wire [15:0] slice_fail,

    output wire        running,
    output reg         done,
    output reg         fail,
    output reg  [29:0] fail_vector
);

    localparam logic [2:0] IDLE     = 3'd0;
    localparam logic [2:0] SETTLE   = 3'd1;
    localparam logic [2:0] ENTER    = 3'd2;
    localparam logic [2:0] MARCH    = 3'd3;
    localparam logic [2:0] DRAIN    = 3'd4;
    localparam logic [2:0] LEAVE    = 3'd5;
    localparam logic [2:0] FINISH   = 3'd6;

    // The slices may still write back a layer for up to about 80 cycles after the start.
    localparam logic [8:0] SETTLE_CYCLES = 9'd128;
    localparam logic [8:0] ENTER_CYCLES  = 9'd2;
    localparam logic [8:0] DRAIN_CYCLES  = 9'd8;
    localparam logic [8:0] LEAVE_CYCLES  = 9'd2;

    reg  [2:0] state;
    reg  [8:0] count;
    reg  [2:0] element;
    reg        second_op;

    // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
    wire       single_op     = (element == 3'd0) | (element == 3'd5);
    wire       descending    = (element == 3'd3) | (element == 3'd4);
    wire       reads_one     = (element == 3'd2) | (element == 3'd4);
    wire       op_write      = (element == 3'd0) | second_op;
    wire       op_data       = reads_one ^ second_op;
    wire       address_done  = single_op | second_op;
    wire       element_done  = address_done & (descending ? (count == 9'd0) : (count == 9'd511));
    wire       next_descends = (element == 3'd2) | (element == 3'd3);

    assign running = bist_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            count        <= 9'd0;
            element      <= 3'd0;
            second_op    <= 1'b0;
            flush        <= 1'b0;
            bist_active  <= 1'b0;
            bist_enable  <= 1'b0;
            bist_write   <= 1'b0;
            bist_read    <= 1'b0;
            bist_address <= 9'd0;
            bist_data    <= 1'b0;
            bist_clear   <= 1'b0;
            slice_start  <= 1'b0;
            done         <= 1'b0;
            fail         <= 1'b0;
            fail_vector  <= 30'd0;
        end else begin
            bist_clear  <= 1'b0;
            slice_start <= 1'b0;
            bist_write  <= 1'b0;
            bist_read   <= 1'b0;
            case (state)
                IDLE: begin
                    if (start_register || start_tap) begin
                        flush       <= 1'b1;
                        bist_clear  <= 1'b1;
                        bist_active <= 1'b1;
                        done        <= 1'b0;
                        fail        <= 1'b0;
                        fail_vector <= 30'd0;
                        count       <= 9'd0;
                        state       <= SETTLE;
                    end
                end
                SETTLE: begin
                    count <= count + 9'd1;
                    if (count == SETTLE_CYCLES - 9'd1) begin
                        bist_enable <= 1'b1;
                        slice_start <= 1'b1;
                        count       <= 9'd0;
                        state       <= ENTER;
                    end
                end
                ENTER: begin
                    count <= count + 9'd1;
                    if (count == ENTER_CYCLES - 9'd1) begin
                        count     <= 9'd0;
                        element   <= 3'd0;
                        second_op <= 1'b0;
                        state     <= MARCH;
                    end
                end
                MARCH: begin
                    bist_write   <= op_write;
                    bist_read    <= ~op_write;
                    bist_data    <= op_data;
                    bist_address <= count;
                    if (!address_done) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        if (element_done) begin
                            element <= element + 3'd1;
                            count   <= next_descends ? 9'd511 : 9'd0;
                            if (element == 3'd5) begin
                                count <= 9'd0;
                                state <= DRAIN;
                            end
                        end else if (descending) begin
                            count <= count - 9'd1;
                        end else begin
                            count <= count + 9'd1;
                        end
                    end
                end
                DRAIN: begin
                    count <= count + 9'd1;
                    if (count == DRAIN_CYCLES - 9'd1) begin
                        bist_enable <= 1'b0;
                        count       <= 9'd0;
                        state       <= LEAVE;
                    end
                end
                LEAVE: begin
                    count <= count + 9'd1;
                    if (count == LEAVE_CYCLES - 9'd1) begin
                        count <= 9'd0;
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    if (&slice_done) begin
                        fail_vector <= {slice_fail, macro_fail};
                        fail        <= |{slice_fail, macro_fail};
                        done        <= 1'b1;
                        flush       <= 1'b0;
                        bist_active <= 1'b0;
                        state       <= IDLE;
                    end
                end
                default: begin
                    flush       <= 1'b0;
                    bist_enable <= 1'b0;
                    bist_active <= 1'b0;
                    state       <= IDLE;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
