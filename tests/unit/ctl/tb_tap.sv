// Unit test of the TAP: IDCODE, BYPASS, instruction capture, BIST start and status scans, both resets
`timescale 1ns/1ps
`default_nettype none

module tb_tap;

    localparam realtime TCK_HALF = 25.0;

    reg         tck = 1'b0;
    reg         trst_pin = 1'b1;
    reg         tms = 1'b1;
    reg         tdi = 1'b0;
    wire        tdo;
    wire        trst_sync;
    reg         clk_core = 1'b0;
    reg         rst_core_pin = 1'b1;
    wire        rst_core_sync;

    wire        bist_start;
    reg         bist_running = 1'b0;
    reg         bist_done = 1'b0;
    reg         bist_fail = 1'b0;
    reg  [29:0] bist_fail_vector = 30'd0;

    int         errors = 0;
    int         start_pulses = 0;
    realtime    core_half = 4.0;
    int         core_half_ps;

    initial begin
        if ($value$plusargs("core_half_ps=%d", core_half_ps)) core_half = core_half_ps / 1000.0;
        #1.7;
        forever #(core_half) clk_core = ~clk_core;
    end

    reset_sync u_treset (.clk(tck), .rst_in_n(trst_pin), .test_mode(1'b0), .rst_out_n(trst_sync));
    reset_sync u_creset (.clk(clk_core), .rst_in_n(rst_core_pin), .test_mode(1'b0), .rst_out_n(rst_core_sync));

    ldpc_tap dut (
        .tck              (tck),
        .trst_n           (trst_sync),
        .tms              (tms),
        .tdi              (tdi),
        .tdo              (tdo),
        .clk              (clk_core),
        .rst_n            (rst_core_sync),
        .bist_start       (bist_start),
        .bist_running     (bist_running),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .bist_fail_vector (bist_fail_vector)
    );

    always @(posedge clk_core) begin
        if (bist_start) start_pulses <= start_pulses + 1;
    end

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("%t ERROR %s", $realtime, message);
        end
    endtask

    // TDO moves only on a falling tck edge, or when trst is asserted
    realtime last_fall = -1.0;
    always @(negedge tck) last_fall = $realtime;
    always @(tdo) begin
        if ($realtime > 0 && trst_sync && $realtime != last_fall) begin
            check(1'b0, "tdo changed away from a falling tck edge");
        end
    end

    // One tck cycle: inputs change while tck is low, TDO is sampled just before the rising edge
    task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #(TCK_HALF);
        tdo_value = tdo;
        tck = 1'b1;
        #(TCK_HALF);
        tck = 1'b0;
    endtask

    task automatic idle(input int cycles);
        bit unused;
        repeat (cycles) step(1'b0, 1'b0, unused);
    endtask

    task automatic reset_by_tms();
        bit unused;
        repeat (5) step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic scan_ir(input [3:0] value, output [3:0] captured);
        bit out;
        step(1'b1, 1'b0, out);
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
        step(1'b0, 1'b0, out);
        for (int i = 0; i < 4; i++) begin
            step(i == 3, value[i], out);
            captured[i] = out;
        end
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

    // The register length seen between TDI and TDO: a single 1 shifted through zeros
    task automatic measure_length(output int length);
        bit out;
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
        step(1'b0, 1'b0, out);
        for (int i = 0; i < 40; i++) begin
            step(1'b0, 1'b0, out);
        end
        length = -1;
        step(1'b0, 1'b1, out);
        for (int i = 1; i < 80; i++) begin
            step(1'b0, 1'b0, out);
            if (out && length < 0) length = i;
        end
        step(1'b1, 1'b0, out);
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    initial begin
        logic [3:0]  ir;
        logic [63:0] dr;
        int          length;
        int          pulses;

        #1;
        trst_pin     = 1'b0;
        rst_core_pin = 1'b0;
        #20;
        rst_core_pin = 1'b1;
        trst_pin     = 1'b1;
        idle(3);
        reset_by_tms();

        // IDCODE is selected after trst
        scan_dr(32, 64'd0, dr);
        check(dr[31:0] === 32'h01D9_C001, $sformatf("IDCODE after trst %h", dr[31:0]));
        measure_length(length);
        check(length == 32, $sformatf("IDCODE length %0d", length));

        // Instruction capture
        scan_ir(4'b1111, ir);
        check(ir === 4'b0101, $sformatf("IR capture %b", ir));

        // BYPASS and every unused code select a one-bit register
        for (int code = 0; code < 16; code++) begin
            if (code == 4'b0001 || code == 4'b1000 || code == 4'b1001) continue;
            scan_ir(4'(code), ir);
            measure_length(length);
            check(length == 1, $sformatf("code %b length %0d", code[3:0], length));
        end
        scan_ir(4'b1111, ir);
        scan_dr(8, 64'hA5, dr);
        check(dr[7:0] === 8'h4A, $sformatf("BYPASS data %h", dr[7:0]));

        // Five tck cycles with tms high select IDCODE again
        scan_ir(4'b1111, ir);
        reset_by_tms();
        scan_dr(32, 64'd0, dr);
        check(dr[31:0] === 32'h01D9_C001, "IDCODE after the tms reset");

        // trst alone selects IDCODE
        scan_ir(4'b1001, ir);
        trst_pin = 1'b0;
        #100;
        trst_pin = 1'b1;
        idle(3);
        scan_dr(32, 64'd0, dr);
        check(dr[31:0] === 32'h01D9_C001, "IDCODE after trst in Run-Test/Idle");

        // BIST_STATUS: 33 bits, running, done, fail, then BIST_FAIL
        scan_ir(4'b1001, ir);
        measure_length(length);
        check(length == 33, $sformatf("BIST_STATUS length %0d", length));
        bist_running = 1'b1;
        idle(4);
        scan_dr(33, 64'd0, dr);
        check(dr[32:0] === 33'h1, $sformatf("BIST_STATUS running %h", dr[32:0]));
        bist_running     = 1'b0;
        bist_done        = 1'b1;
        bist_fail        = 1'b1;
        bist_fail_vector = 30'h2BCD_1234;
        idle(4);
        scan_dr(33, 64'd0, dr);
        check(dr[32:0] === {30'h2BCD_1234, 1'b1, 1'b1, 1'b0}, $sformatf("BIST_STATUS done %h", dr[32:0]));
        bist_done = 1'b0;
        bist_fail = 1'b0;
        idle(4);
        scan_dr(33, 64'd0, dr);
        check(dr[32:0] === 33'h0, $sformatf("BIST_STATUS cleared %h", dr[32:0]));
        bist_done        = 1'b1;
        bist_fail_vector = 30'h0000_0001;
        idle(4);
        scan_dr(33, 64'd0, dr);
        check(dr[32:0] === {30'h1, 1'b0, 1'b1, 1'b0}, $sformatf("BIST_STATUS pass %h", dr[32:0]));

        // BIST_CONTROL: a 1 starts exactly once, a 0 does nothing
        scan_ir(4'b1000, ir);
        measure_length(length);
        check(length == 1, $sformatf("BIST_CONTROL length %0d", length));
        pulses = start_pulses;
        scan_dr(1, 64'd0, dr);
        idle(6);
        check(start_pulses == pulses, "a 0 in BIST_CONTROL started the BIST");
        scan_dr(1, 64'd1, dr);
        idle(6);
        check(start_pulses == pulses + 1, "a 1 in BIST_CONTROL started the BIST once");
        idle(10);
        scan_dr(1, 64'd1, dr);
        idle(10);
        check(start_pulses == pulses + 2, "a second start");

        // A core reset while the request is pending or served gives no second start
        for (int delay = 0; delay < 300; delay += 13) begin
            pulses = start_pulses;
            fork
                scan_dr(1, 64'd1, dr);
                begin
                    #(4 * 2 * TCK_HALF + delay);
                    rst_core_pin = 1'b0;
                    #32;
                    rst_core_pin = 1'b1;
                end
            join
            idle(10);
            check(start_pulses <= pulses + 1, $sformatf("core reset %0d ns after update gave two starts", delay));
            check(dut.start_request === 1'b0, "request left pending");
        end

        // trst while a request is pending gives no start
        pulses = start_pulses;
        fork
            scan_dr(1, 64'd1, dr);
            begin
                #(4 * 2 * TCK_HALF + 30);
                trst_pin = 1'b0;
            end
        join
        #100;
        trst_pin = 1'b1;
        idle(3);
        reset_by_tms();
        idle(10);
        check(start_pulses <= pulses + 1, "trst gave two starts");
        pulses = start_pulses;
        scan_ir(4'b1000, ir);
        scan_dr(1, 64'd1, dr);
        idle(8);
        check(start_pulses == pulses + 1, "start after trst");

        if (errors != 0) $fatal(1, "tb_tap FAILED with %0d errors", errors);
        $display("tb_tap PASSED");
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "tb_tap timed out");
    end

endmodule

`default_nettype wire
