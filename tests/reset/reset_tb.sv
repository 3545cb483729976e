// Reset testbench: from an all-X start, no control output of the top is unknown once its reset has ended
`timescale 1ns / 1ps
`default_nettype none

module reset_tb;

    real core_period = 8.0;
    real hclk_period = 16.0;
    real tck_period = 50.0;

    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic tck = 1'b0;
    logic rst_core_n = 1'b0;
    logic hresetn = 1'b0;
    logic trst_n = 1'b0;

    // +undriven=NAME leaves one reset pin floating, which the bench must catch
    string undriven = "";
    wire rst_core_pin = (undriven == "rst_core_n") ? 1'bz : rst_core_n;
    wire hreset_pin = (undriven == "hresetn") ? 1'bz : hresetn;
    wire trst_pin = (undriven == "trst_n") ? 1'bz : trst_n;

    wire        llr_ready;
    wire        desc_ready;
    wire        out_valid;
    wire [63:0] out_data;
    wire        out_last;
    wire [7:0]  out_tag;
    wire [7:0]  out_status;
    wire        hreadyout;
    wire [31:0] hrdata;
    wire        hresp;
    wire        irq;
    wire        tdo;
    wire [19:0] scan_out;

    ldpc_dec dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_pin),
        .llr_valid  (1'b0),
        .llr_ready  (llr_ready),
        .llr_data   (48'd0),
        .llr_tag    (8'd0),
        .llr_last   (1'b0),
        .desc_valid (1'b0),
        .desc_ready (desc_ready),
        .desc_data  (64'd0),
        .out_valid  (out_valid),
        .out_ready  (1'b1),
        .out_data   (out_data),
        .out_last   (out_last),
        .out_tag    (out_tag),
        .out_status (out_status),
        .hclk       (hclk),
        .hresetn    (hreset_pin),
        .hsel       (1'b0),
        .haddr      (12'd0),
        .htrans     (2'd0),
        .hwrite     (1'b0),
        .hsize      (3'd2),
        .hburst     (3'd0),
        .hprot      (4'd0),
        .hwdata     (32'd0),
        .hready     (1'b1),
        .hreadyout  (hreadyout),
        .hrdata     (hrdata),
        .hresp      (hresp),
        .irq        (irq),
        .tck        (tck),
        .tms        (1'b0),
        .tdi        (1'b0),
        .trst_n     (trst_pin),
        .tdo        (tdo),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (20'd0),
        .scan_out   (scan_out)
    );

    // Clocks, each at its own phase
    initial begin
        #1.3;
        forever begin
            clk_core = 1'b1;
            #(core_period / 2.0);
            clk_core = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        #5.1;
        forever begin
            hclk = 1'b1;
            #(hclk_period / 2.0);
            hclk = 1'b0;
            #(hclk_period / 2.0);
        end
    end

    initial begin
        #10.0;
        forever begin
            tck = 1'b1;
            #(tck_period / 2.0);
            tck = 1'b0;
            #(tck_period / 2.0);
        end
    end

    // Control outputs by the reset that clears the logic behind them
    wire [11:0] core_outputs = {llr_ready, desc_ready, out_valid, out_last, out_status};
    wire [2:0]  host_outputs = {hreadyout, hresp, irq};
    wire        tap_outputs = tdo;

    bit core_armed = 1'b0;
    bit host_armed = 1'b0;
    bit tap_armed = 1'b0;
    int errors = 0;
    int checks = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    always @(clk_core or hclk or tck) begin
        #0.5;
        if (core_armed) begin
            checks++;
            if ($isunknown(core_outputs)) begin
                fail($sformatf("core outputs unknown: llr_ready %b desc_ready %b out_valid %b out_last %b out_status %b",
                               llr_ready, desc_ready, out_valid, out_last, out_status));
            end
        end
        if (host_armed) begin
            checks++;
            if ($isunknown(host_outputs)) begin
                fail($sformatf("host outputs unknown: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
            end
        end
        if (tap_armed) begin
            checks++;
            if ($isunknown(tap_outputs)) begin
                fail($sformatf("tdo unknown: %b", tdo));
            end
        end
    end

    // A reset's outputs are checked from the third rising edge of its clock after the pin rises, when the
    // synchronized release has come, until the pin falls again
    task automatic release_core();
        rst_core_n = 1'b1;
        repeat (3) @(posedge clk_core);
        core_armed = 1'b1;
    endtask

    task automatic release_host();
        hresetn = 1'b1;
        repeat (3) @(posedge hclk);
        host_armed = 1'b1;
    endtask

    task automatic release_tap();
        trst_n = 1'b1;
        repeat (3) @(posedge tck);
        tap_armed = 1'b1;
    endtask

    initial begin
        void'($value$plusargs("undriven=%s", undriven));
        if (undriven != "") begin
            $display("%s left undriven", undriven);
        end

        // All three resets from the all-X start, with the clocks running
        #300;
        release_tap();
        #37;
        release_host();
        #53;
        release_core();
        #3000;
        $display("all resets released: outputs known for 3 us");

        // Each reset alone, while the others stay released
        core_armed = 1'b0;
        rst_core_n = 1'b0;
        #40;
        release_core();
        #2000;
        $display("core reset alone: outputs known for 2 us");

        host_armed = 1'b0;
        hresetn = 1'b0;
        #70;
        release_host();
        #2000;
        $display("host reset alone: outputs known for 2 us");

        tap_armed = 1'b0;
        trst_n = 1'b0;
        #110;
        release_tap();
        #2000;
        $display("tap reset alone: outputs known for 2 us");

        if (checks == 0) begin
            fail("no output was checked");
        end
        if (errors == 0) begin
            $display("%0d output checks", checks);
            $display("RESET PASS");
        end else begin
            $display("RESET FAIL: %0d errors in %0d checks", errors, checks);
            $error("reset bench failed");
        end
        $finish;
    end

endmodule

`default_nettype wire
