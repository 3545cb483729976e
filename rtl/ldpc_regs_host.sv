// AHB-Lite register file and the requesting end of the register loop
//
// The address phase is decoded into one-hot read and write selects. Writes take hwdata in the data phase, and reads
// drive hrdata from a one-hot AND-OR of flops, so no wait state is needed. The loop to the core runs without a pause.
// Whenever the core's acknowledge line for the present request value has been seen on two hclk edges in a row, the
// snapshot from the core is taken, CONTROL and the pending commands are copied into the transfer register, and the
// request toggles.
`default_nettype none

module ldpc_regs_host (
    input  wire        hclk,
    input  wire        hresetn,

    input  wire        hsel,
    input  wire [11:0] haddr,
    // htrans[0] (SEQ against NONSEQ) and hwdata above bit 9 carry nothing that the registers keep
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        hready,
    output wire        hreadyout,
    output wire [31:0] hrdata,
    output wire        hresp,
    output reg         irq,

    output reg         loop_request,
    input  wire [1:0]  loop_acknowledge,
    output reg         transfer_enable,
    output reg  [3:0]  transfer_max_iterations,
    output reg  [1:0]  transfer_beta,
    output reg  [3:0]  transfer_error_clear,
    output reg         transfer_bist_start,
    input  wire [3:0]  snapshot_status,
    input  wire [3:0]  snapshot_error,
    input  wire [31:0] snapshot_codewords,
    input  wire [31:0] snapshot_failures,
    input  wire [29:0] snapshot_bist_fail
);

    localparam logic [11:0] ADDRESS_ID           = 12'h000;
    localparam logic [11:0] ADDRESS_CONTROL      = 12'h004;
    localparam logic [11:0] ADDRESS_STATUS       = 12'h008;
    localparam logic [11:0] ADDRESS_ERROR        = 12'h00C;
    localparam logic [11:0] ADDRESS_IRQ_ENABLE   = 12'h010;
    localparam logic [11:0] ADDRESS_CODEWORDS    = 12'h014;
    localparam logic [11:0] ADDRESS_FAILURES     = 12'h018;
    localparam logic [11:0] ADDRESS_BIST_CONTROL = 12'h020;
    localparam logic [11:0] ADDRESS_BIST_FAIL    = 12'h024;

    localparam logic [31:0] BLOCK_ID = 32'h4C44_5043;

    // Read selects, one bit per readable register
    localparam int READ_ID         = 0;
    localparam int READ_CONTROL    = 1;
    localparam int READ_STATUS     = 2;
    localparam int READ_ERROR      = 3;
    localparam int READ_IRQ_ENABLE = 4;
    localparam int READ_CODEWORDS  = 5;
    localparam int READ_FAILURES   = 6;
    localparam int READ_BIST_FAIL  = 7;

    // Write selects
    localparam int WRITE_CONTROL      = 0;
    localparam int WRITE_ERROR        = 1;
    localparam int WRITE_IRQ_ENABLE   = 2;
    localparam int WRITE_BIST_CONTROL = 3;

    reg  [7:0]  read_select;
    reg  [3:0]  write_select;

    reg         control_enable;
    reg  [3:0]  control_max_iterations;
    reg  [1:0]  control_beta;
    reg  [4:0]  irq_enable;
    reg  [3:0]  error_clear_pending;
    reg         bist_start_pending;

    reg  [3:0]  status_copy;
    reg  [3:0]  error_copy;
    reg  [31:0] codewords_copy;
    reg  [31:0] failures_copy;
    reg  [29:0] bist_fail_copy;

    wire [1:0]  acknowledge_sync;
    reg  [1:0]  acknowledge_late;

    // Address phase
    wire transfer = hsel & hready & htrans[1];
    wire word     = (hsize == 3'b010);

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            read_select  <= 8'd0;
            write_select <= 4'd0;
        end else if (hready) begin
            read_select  <= 8'd0;
            write_select <= 4'd0;
            if (transfer && word && !hwrite) begin
                read_select[READ_ID]         <= (haddr == ADDRESS_ID);
                read_select[READ_CONTROL]    <= (haddr == ADDRESS_CONTROL);
                read_select[READ_STATUS]     <= (haddr == ADDRESS_STATUS);
                read_select[READ_ERROR]      <= (haddr == ADDRESS_ERROR);
                read_select[READ_IRQ_ENABLE] <= (haddr == ADDRESS_IRQ_ENABLE);
                read_select[READ_CODEWORDS]  <= (haddr == ADDRESS_CODEWORDS);
                read_select[READ_FAILURES]   <= (haddr == ADDRESS_FAILURES);
                read_select[READ_BIST_FAIL]  <= (haddr == ADDRESS_BIST_FAIL);
            end
            if (transfer && word && hwrite) begin
                write_select[WRITE_CONTROL]      <= (haddr == ADDRESS_CONTROL);
                write_select[WRITE_ERROR]        <= (haddr == ADDRESS_ERROR);
                write_select[WRITE_IRQ_ENABLE]   <= (haddr == ADDRESS_IRQ_ENABLE);
                write_select[WRITE_BIST_CONTROL] <= (haddr == ADDRESS_BIST_CONTROL);
            end
        end
    end

    assign hreadyout = 1'b1;
    assign hresp     = 1'b0;

    // Read data
    wire [31:0] control_value = {22'd0, control_beta, control_max_iterations, 3'd0, control_enable};

    assign hrdata = ({32{read_select[READ_ID]}}         & BLOCK_ID)
                  | ({32{read_select[READ_CONTROL]}}    & control_value)
                  | ({32{read_select[READ_STATUS]}}     & {28'd0, status_copy})
                  | ({32{read_select[READ_ERROR]}}      & {28'd0, error_copy})
                  | ({32{read_select[READ_IRQ_ENABLE]}} & {27'd0, irq_enable})
                  | ({32{read_select[READ_CODEWORDS]}}  & codewords_copy)
                  | ({32{read_select[READ_FAILURES]}}   & failures_copy)
                  | ({32{read_select[READ_BIST_FAIL]}}  & {2'd0, bist_fail_copy});

    // Writable registers
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            control_enable         <= 1'b1;
            control_max_iterations <= 4'd8;
            control_beta           <= 2'd1;
            irq_enable             <= 5'd0;
        end else begin
            if (write_select[WRITE_CONTROL]) begin
                control_enable         <= hwdata[0];
                control_max_iterations <= hwdata[7:4];
                control_beta           <= hwdata[9:8];
            end
            if (write_select[WRITE_IRQ_ENABLE]) begin
                irq_enable <= hwdata[4:0];
            end
        end
    end

    // Register loop, requesting end
    sync_2ff u_acknowledge_sync0 (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (loop_acknowledge[0]),
        .data_out (acknowledge_sync[0])
    );

    sync_2ff u_acknowledge_sync1 (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (loop_acknowledge[1]),
        .data_out (acknowledge_sync[1])
    );

    // A core reset asserted on the edge that sets an acknowledge can leave a runt pulse on it, over a snapshot that
    // was only partly written. The pulse reaches the synchronizer's output for one cycle at most, so it is ignored.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            acknowledge_late <= 2'b00;
        end else begin
            acknowledge_late <= acknowledge_sync;
        end
    end

    wire loop_returned = acknowledge_sync[loop_request] & acknowledge_late[loop_request];
    wire error_write   = write_select[WRITE_ERROR];
    wire start_write   = write_select[WRITE_BIST_CONTROL] & hwdata[0];

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            loop_request        <= 1'b0;
            error_clear_pending <= 4'd0;
            bist_start_pending  <= 1'b0;
            status_copy         <= 4'd0;
            error_copy          <= 4'd0;
            codewords_copy      <= 32'd0;
            failures_copy       <= 32'd0;
            bist_fail_copy      <= 30'd0;
        end else if (loop_returned) begin
            loop_request        <= ~loop_request;
            error_clear_pending <= 4'd0;
            bist_start_pending  <= 1'b0;
            status_copy         <= snapshot_status;
            error_copy          <= snapshot_error;
            codewords_copy      <= snapshot_codewords;
            failures_copy       <= snapshot_failures;
            bist_fail_copy      <= snapshot_bist_fail;
        end else begin
            if (error_write) begin
                error_clear_pending <= error_clear_pending | hwdata[3:0];
            end
            if (start_write) begin
                bist_start_pending <= 1'b1;
            end
        end
    end

    // The transfer register has no reset. It changes only with the request toggle, and a reset of this side must not
    // change it under a core that may be loading it at that moment.
    always @(posedge hclk) begin
        if (loop_returned) begin
            transfer_enable         <= control_enable;
            transfer_max_iterations <= control_max_iterations;
            transfer_beta           <= control_beta;
            transfer_error_clear    <= error_clear_pending | ({4{error_write}} & hwdata[3:0]);
            transfer_bist_start     <= bist_start_pending | start_write;
        end
    end

    // Interrupt
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            irq <= 1'b0;
        end else begin
            irq <= |(error_copy & irq_enable[3:0]) | (status_copy[2] & irq_enable[4]);
        end
    end

endmodule

`default_nettype wire
