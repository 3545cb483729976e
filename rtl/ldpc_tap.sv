// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST registers
//
// The controller, the instruction register and one shared data shift register run on tck; updates and TDO use the
// falling edge. A BIST start is a level request that the core end copies into its acknowledge, and the start pulse
// is made in the core domain on the rising request. The BIST status comes back through synchronizers. The core end
// keeps its own copy of the results, taken on the cycle after done rises, and the TAP takes that copy into its
// result register once the synchronized done has been high on two tck edges in a row. BIST_STATUS shows done from
// then on, and shows running until then.
`default_nettype none

module ldpc_tap (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,

    input  wire        clk,
    input  wire        rst_n,
    output reg         bist_start,
    input  wire        bist_running,
    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire [29:0] bist_fail_vector
);

    localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam logic [3:0] SELECT_DR        = 4'h7;
    localparam logic [3:0] CAPTURE_DR       = 4'h6;
    localparam logic [3:0] SHIFT_DR         = 4'h2;
    localparam logic [3:0] EXIT1_DR         = 4'h1;
    localparam logic [3:0] PAUSE_DR         = 4'h3;
    localparam logic [3:0] EXIT2_DR         = 4'h0;
    localparam logic [3:0] UPDATE_DR        = 4'h5;
    localparam logic [3:0] SELECT_IR        = 4'h4;
    localparam logic [3:0] CAPTURE_IR       = 4'hE;
    localparam logic [3:0] SHIFT_IR         = 4'hA;
    localparam logic [3:0] EXIT1_IR         = 4'h9;
    localparam logic [3:0] PAUSE_IR         = 4'hB;
    localparam logic [3:0] EXIT2_IR         = 4'h8;
    localparam logic [3:0] UPDATE_IR        = 4'hD;

    localparam logic [3:0] IDCODE       = 4'b0001;
    localparam logic [3:0] BIST_CONTROL = 4'b1000;
    localparam logic [3:0] BIST_STATUS  = 4'b1001;

    localparam logic [31:0] IDCODE_VALUE  = 32'h01D9_C001;
    localparam logic [3:0]  IR_CAPTURE    = 4'b0101;

    reg  [3:0]  state;
    reg  [3:0]  state_next;
    reg  [3:0]  instruction_shift;
    reg  [3:0]  instruction;
    reg  [32:0] data_shift;

    reg         start_request;
    wire        start_acknowledge_sync;
    wire        request_sync;
    reg         start_acknowledge;
    reg  [2:0]  primed;
    wire        running_sync;
    reg         running_late;
    wire        done_sync;
    reg         done_late;
    reg         done_seen;
    reg  [30:0] result;
    reg         core_done;
    reg  [30:0] core_result;
    wire        status_running;
    wire        status_done;

    // Controller
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // Instruction register
    always @(posedge tck) begin
        if (state == CAPTURE_IR) begin
            instruction_shift <= IR_CAPTURE;
        end else if (state == SHIFT_IR) begin
            instruction_shift <= {tdi, instruction_shift[3:1]};
        end
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= instruction_shift;
        end
    end

    // Data registers share one shift register, with TDI entering at the selected register's length
    wire [32:0] status_capture = {result, status_done, status_running};

    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:      data_shift[31:0] <= IDCODE_VALUE;
                BIST_STATUS: data_shift       <= status_capture;
                default:     data_shift[0]    <= 1'b0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:      data_shift[31:0] <= {tdi, data_shift[31:1]};
                BIST_STATUS: data_shift       <= {tdi, data_shift[32:1]};
                default:     data_shift[0]    <= tdi;
            endcase
        end
    end

    // Test data out
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= instruction_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= data_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

    // BIST start request, held until the core acknowledges it
    sync_2ff u_start_acknowledge_sync (
        .clk      (tck),
        .rst_n    (trst_n),
        .data_in  (start_acknowledge),
        .data_out (start_acknowledge_sync)
    );

    wire start_update = (state == UPDATE_DR) & (instruction == BIST_CONTROL) & data_shift[0];

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start_request <= 1'b0;
        end else if (start_acknowledge_sync) begin
            start_request <= 1'b0;
        end else if (start_update) begin
            start_request <= 1'b1;
        end
    end

    // BIST status into the tck domain
    sync_2ff u_running_sync (
        .clk      (tck),
        .rst_n    (trst_n),
        .data_in  (bist_running),
        .data_out (running_sync)
    );

    sync_2ff u_done_sync (
        .clk      (tck),
        .rst_n    (trst_n),
        .data_in  (bist_done),
        .data_out (done_sync)
    );

    // Core copy of the results, written on the cycle after done rises. Neither register has a reset, so the assertion
    // of a core reset can only lower the write enable, and neither a reset nor a start changes the copy. The next
    // write is a whole BIST run later, and the TAP takes the copy only after done has been high for a whole tck
    // cycle, so the copy was written cleanly and holds while it is taken.
    always @(posedge clk) begin
        core_done <= bist_done;
        if (bist_done && !core_done) begin
            core_result <= {bist_fail_vector, bist_fail};
        end
    end

    // A done cut short by a core reset, which may have met the copy's write, is shorter than a tck cycle and is
    // never taken
    wire done_stable = done_sync & done_late;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            running_late <= 1'b0;
            done_late    <= 1'b0;
            done_seen    <= 1'b0;
            result       <= 31'd0;
        end else begin
            running_late <= running_sync;
            done_late    <= done_sync;
            done_seen    <= done_stable;
            if (!done_stable) begin
                result <= 31'd0;
            end else if (!done_seen) begin
                result <= core_result;
            end
        end
    end

    // Running is shown until done is, so that a capture at the end of the test never reads neither. Running and done
    // change on one clk edge but cross in separate synchronizers, which can take running down one tck ahead of done;
    // the late copy of running covers that cycle.
    assign status_done    = done_seen;
    assign status_running = ~done_seen & (running_sync | running_late | done_sync);

    // Core end of the start request. The acknowledge follows the request while the synchronizer fills after a core
    // reset, so a request that was already served before the reset does not start the BIST a second time.
    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (start_request),
        .data_out (request_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            primed            <= 3'd0;
            start_acknowledge <= 1'b0;
            bist_start        <= 1'b0;
        end else begin
            primed            <= {primed[1:0], 1'b1};
            start_acknowledge <= request_sync;
            bist_start        <= primed[2] & request_sync & ~start_acknowledge;
        end
    end

endmodule

`default_nettype wire
