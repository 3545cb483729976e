// Smoke test of the control paths through the top: AHB, TAP, BIST from both sides, port gating
`timescale 1ns/1ps
`default_nettype none

module tb_top;

    reg         clk_core = 1'b0;
    reg         rst_core_n = 1'b1;
    reg         hclk = 1'b0;
    reg         hresetn = 1'b1;
    reg         tck = 1'b0;
    reg         tms = 1'b1;
    reg         tdi = 1'b0;
    reg         trst_n = 1'b1;
    reg         hsel = 1'b0;
    reg  [11:0] haddr = 12'd0;
    reg  [1:0]  htrans = 2'd0;
    reg         hwrite = 1'b0;
    reg  [31:0] hwdata = 32'd0;
    wire        hreadyout;
    wire [31:0] hrdata;
    wire        hresp;
    wire        irq;
    wire        tdo;
    wire        llr_ready;
    wire        desc_ready;
    wire        out_valid;
    wire [19:0] scan_out;

    int errors = 0;

    initial forever #4 clk_core = ~clk_core;
    initial begin
        #3.3;
        forever #8 hclk = ~hclk;
    end

    ldpc_dec dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .llr_valid  (1'b1),
        .llr_ready  (llr_ready),
        .llr_data   (48'd0),
        .llr_tag    (8'd0),
        .llr_last   (1'b0),
        .desc_valid (1'b0),
        .desc_ready (desc_ready),
        .desc_data  (64'd0),
        .out_valid  (out_valid),
        .out_ready  (1'b1),
        .out_data   (),
        .out_last   (),
        .out_tag    (),
        .out_status (),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (3'd2),
        .hburst     (3'd0),
        .hprot      (4'd3),
        .hwdata     (hwdata),
        .hready     (1'b1),
        .hreadyout  (hreadyout),
        .hrdata     (hrdata),
        .hresp      (hresp),
        .irq        (irq),
        .tck        (tck),
        .tms        (tms),
        .tdi        (tdi),
        .trst_n     (trst_n),
        .tdo        (tdo),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (20'd0),
        .scan_out   (scan_out)
    );

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("%t ERROR %s", $realtime, message);
        end
    endtask

    // AHB, called just after a rising hclk edge
    task automatic ahb(input bit write, input [11:0] address, input [31:0] data, output [31:0] read_data);
        hsel   = 1'b1;
        haddr  = address;
        htrans = 2'b10;
        hwrite = write;
        @(posedge hclk);
        #1;
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = data;
        #10;
        read_data = hrdata;
        @(posedge hclk);
        #1;
    endtask

    // TAP, one tck cycle
    task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #25;
        tdo_value = tdo;
        tck = 1'b1;
        #25;
        tck = 1'b0;
    endtask

    task automatic scan_ir(input [3:0] value);
        bit out;
        step(1'b1, 1'b0, out);
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
        step(1'b0, 1'b0, out);
        for (int i = 0; i < 4; i++) step(i == 3, value[i], out);
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
    endtask

    task automatic scan_dr(input int length, input [63:0] value, output [63:0] captured);
        bit out;
        captured = 64'd0;
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
        step(1'b0, 1'b0, out);
        for (int i = 0; i < length; i++) begin
            step(i == length - 1, value[i], out);
            captured[i] = out;
        end
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
    endtask

    // While the BIST runs no port handshake is offered
    always @(posedge clk_core) begin
        if (dut.bist_active) begin
            check(!llr_ready && !desc_ready && !out_valid, "port handshake offered during the BIST");
        end
    end

    initial begin
        logic [31:0] data;
        logic [63:0] dr;
        bit          out;
        int          polls;

        #1;
        rst_core_n = 1'b0;
        hresetn    = 1'b0;
        trst_n     = 1'b0;
        #100;
        rst_core_n = 1'b1;
        hresetn    = 1'b1;
        trst_n     = 1'b1;
        repeat (4) step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
        @(posedge hclk);
        #1;
        repeat (4) @(posedge hclk);
        #1;

        // Identification from both sides
        ahb(1'b0, 12'h000, 32'd0, data);
        check(data === 32'h4C44_5043, $sformatf("ID %h", data));
        check(hreadyout === 1'b1 && hresp === 1'b0, "AHB response");
        scan_dr(32, 64'd0, dr);
        check(dr[31:0] === 32'h01D9_C001, $sformatf("IDCODE %h", dr[31:0]));
        check(scan_out[19:12] === 8'd0, "top scan outputs tied low");

        // BIST from the register side, with the done interrupt
        ahb(1'b1, 12'h010, 32'h10, data);
        ahb(1'b1, 12'h020, 32'h1, data);
        polls = 0;
        do begin
            repeat (50) @(posedge hclk);
            #1;
            ahb(1'b0, 12'h008, 32'd0, data);
            polls++;
        end while (data[2] !== 1'b1 && polls < 200);
        check(data[3:1] === 3'b010, $sformatf("STATUS after the register BIST %h", data));
        ahb(1'b0, 12'h024, 32'd0, data);
        check(data === 32'd0, $sformatf("BIST_FAIL %h", data));
        check(irq === 1'b1, "irq on bist_done");
        check(dut.u_bist.fail_vector === 30'd0, "fail vector in the core");

        // BIST from the TAP, read back over both paths
        scan_ir(4'b1000);
        scan_dr(1, 64'd1, dr);
        repeat (10) step(1'b0, 1'b0, out);
        check(dut.bist_running === 1'b1, "TAP start runs the BIST");
        scan_ir(4'b1001);
        polls = 0;
        do begin
            repeat (100) step(1'b0, 1'b0, out);
            scan_dr(33, 64'd0, dr);
            polls++;
        end while (dr[1] !== 1'b1 && polls < 40);
        check(dr[32:0] === 33'b010, $sformatf("BIST_STATUS %h", dr[32:0]));
        ahb(1'b0, 12'h008, 32'd0, data);
        check(data[3:1] === 3'b010, $sformatf("STATUS after the TAP BIST %h", data));

        // A stuck bit in odd bank macro 2 shows on BIST_FAIL bit 8
        force dut.u_banks.u_odd2.macro_dout[5] = 1'b1;
        ahb(1'b1, 12'h020, 32'h1, data);
        polls = 0;
        do begin
            repeat (50) @(posedge hclk);
            #1;
            ahb(1'b0, 12'h008, 32'd0, data);
            polls++;
        end while ((data[2] !== 1'b1 || data[1] !== 1'b0) && polls < 200);
        release dut.u_banks.u_odd2.macro_dout[5];
        check(data[3:1] === 3'b110, $sformatf("STATUS after a failing BIST %h", data));
        ahb(1'b0, 12'h024, 32'd0, data);
        check(data === 32'h100, $sformatf("BIST_FAIL with a stuck bit %h", data));

        if (errors != 0) $fatal(1, "tb_top FAILED with %0d errors", errors);
        $display("tb_top PASSED");
        $finish;
    end

    initial begin
        #3ms;
        $fatal(1, "tb_top timed out");
    end

endmodule

`default_nettype wire
