// Reset cases testbench: each reset alone and together in mid-traffic, the first access after each reset, and
// reset pulses at every cycle of the register loop and of the TAP's BIST handshake
`timescale 1ns / 1ps
`default_nettype none

module reset_cases_tb;

    // register map
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CONTROL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] ERROR = 12'h00C;
    localparam logic [11:0] IRQ_ENABLE = 12'h010;
    localparam logic [11:0] CODEWORDS = 12'h014;
    localparam logic [11:0] FAILURES = 12'h018;
    localparam logic [11:0] BIST_CONTROL = 12'h020;

    localparam logic [31:0] ID_VALUE = 32'h4C445043;
    localparam logic [31:0] CONTROL_RESET = 32'h00000181;
    localparam logic [31:0] IDCODE_VALUE = 32'h01D9C001;
    localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS = 4'b1111;
    localparam int LOOP_BOUND = 24;

    // minimum reset lengths of the interface description
    localparam real CORE_RESET_NS = 32.0;
    localparam real HOST_RESET_NS = 64.0;
    localparam real TAP_RESET_NS = 100.0;

    // vectors of the design bench's resets run (tests/cases/resets_*.hex)
    localparam int SEGMENT_WORDS = 16;
    localparam int F_DESC_FIRST = 0;
    localparam int F_DESC_COUNT = 1;
    localparam int F_BEAT_FIRST = 2;
    localparam int F_BEAT_COUNT = 3;
    localparam int F_OUT_FIRST = 4;
    localparam int F_OUT_COUNT = 5;
    localparam int F_CONTROL = 6;
    localparam int F_CODEWORDS = 8;
    localparam int F_FAILURES = 9;
    localparam int F_CYCLES = 10;

    logic [63:0] desc_memory [0:1023];
    logic [63:0] beat_memory [0:4095];
    logic [83:0] out_memory [0:1023];
    logic [31:0] segment_memory [0:255];

    function automatic int field(input int segment, input int index);
        return int'(segment_memory[segment * SEGMENT_WORDS + index]);
    endfunction

    // run settings
    string case_name = "alone";
    string bad = "";
    string skip_reset = "";
    bit random_start = 0;
    bit shorten = 0;
    bit probes = 0;
    real core_period = 8.0;
    real hclk_period = 16.02;
    real tck_period = 50.03;
    real core_length;
    real host_length;
    real tap_length;
    int errors = 0;
    int checks = 0;

    // ports
    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic tck = 1'b0;
    logic rst_core_n = 1'b1;
    logic hresetn = 1'b1;
    logic trst_n = 1'b1;
    logic llr_valid = 1'b0;
    wire llr_ready;
    logic [47:0] llr_data = '0;
    logic [7:0] llr_tag = '0;
    logic llr_last = 1'b0;
    logic desc_valid = 1'b0;
    wire desc_ready;
    logic [63:0] desc_data = '0;
    wire out_valid;
    logic out_ready = 1'b1;
    wire [63:0] out_data;
    wire out_last;
    wire [7:0] out_tag;
    wire [7:0] out_status;
    logic hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0] htrans = 2'b00;
    logic hwrite = 1'b0;
    logic [2:0] hsize = 3'b010;
    logic [31:0] hwdata = '0;
    wire hreadyout;
    wire [31:0] hrdata;
    wire hresp;
    wire irq;
    wire tms;
    wire tdi;
    wire tdo;
    wire [19:0] scan_out;

    ldpc_dec dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .llr_valid  (llr_valid),
        .llr_ready  (llr_ready),
        .llr_data   (llr_data),
        .llr_tag    (llr_tag),
        .llr_last   (llr_last),
        .desc_valid (desc_valid),
        .desc_ready (desc_ready),
        .desc_data  (desc_data),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .out_last   (out_last),
        .out_tag    (out_tag),
        .out_status (out_status),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hburst     (3'b000),
        .hprot      (4'b0011),
        .hwdata     (hwdata),
        .hready     (hreadyout),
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

    tap_driver u_tap (
        .tck (tck),
        .tdo (tdo),
        .tms (tms),
        .tdi (tdi)
    );

    // reporting
    // A run with a reset left out ends at its first error, since the decoder may never start
    task automatic fail(input string message);
        errors++;
        if (errors <= 40) begin
            $display("ERROR %0t: %s", $time, message);
        end
        if (skip_reset != "") begin
            $display("RESET CASES FAIL: %0d errors", errors);
            $finish;
        end
    endtask

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            fail(message);
        end
    endtask

    task automatic note(input string message);
        $display("[%0t] %s", $time, message);
    endtask

    // Clocks start after the resets have been asserted, so that every reset acts on the start state
    bit clocks_on = 0;

    initial begin
        wait (clocks_on);
        #1.3;
        forever begin
            clk_core = 1'b1;
            #(core_period / 2.0);
            clk_core = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        wait (clocks_on);
        #5.1;
        forever begin
            hclk = 1'b1;
            #(hclk_period / 2.0);
            hclk = 1'b0;
            #(hclk_period / 2.0);
        end
    end

    initial begin
        wait (clocks_on);
        #10.0;
        forever begin
            tck = 1'b1;
            #(tck_period / 2.0);
            tck = 1'b0;
            #(tck_period / 2.0);
        end
    end

    // Rising edges of each clock since its reset pin last rose
    int core_edges = 0;
    int host_edges = 0;
    int tap_edges = 0;
    int core_pulses = 0;
    int host_pulses = 0;
    int tap_pulses = 0;
    realtime core_assert_time = -1.0;
    bit armed = 0;

    always @(posedge hclk) begin
        if (!hresetn) begin
            host_edges = 0;
        end else if (host_edges < 100000) begin
            host_edges++;
        end
    end

    always @(posedge tck) begin
        if (!trst_n) begin
            tap_edges = 0;
        end else if (tap_edges < 100000) begin
            tap_edges++;
        end
    end

    // No core port takes or offers a transfer from the assertion of rst_core_n up to the first edge after its
    // synchronized release, the third rising edge after it rises. An assertion in this very time step is judged by
    // the falling-edge check.
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            core_edges = 0;
        end else if (core_edges < 100000) begin
            core_edges++;
        end
        if (armed && core_edges <= 3 && core_assert_time != $realtime) begin
            check(!llr_ready && !desc_ready && !out_valid,
                  $sformatf("core port open in reset (edge %0d after release): llr_ready %b desc_ready %b out_valid %b",
                            core_edges, llr_ready, desc_ready, out_valid));
        end
    end

    always @(negedge rst_core_n) begin
        if (armed) begin
            #0.01;
            check(!llr_ready && !desc_ready && !out_valid,
                  $sformatf("core port open right after rst_core_n fell: llr_ready %b desc_ready %b out_valid %b",
                            llr_ready, desc_ready, out_valid));
        end
    end

    // AHB subordinate: no wait state and OKAY at every edge, in reset too
    always @(posedge hclk) begin
        if (armed) begin
            check(hreadyout === 1'b1 && hresp === 1'b0 && !$isunknown(irq),
                  $sformatf("AHB hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
        end
    end

    // A port that accepts a transfer in reset, the bad input that the port check must catch
    always @(negedge rst_core_n) begin
        if (bad == "ready_in_reset") begin
            #1.0;
            force llr_ready = 1'b1;
            force desc_ready = 1'b1;
            @(posedge rst_core_n);
            release llr_ready;
            release desc_ready;
        end
    end

    // Reset pulses, asserted now, at the minimum length (one cycle of their clock less with +shorten)
    task automatic pulse_core();
        core_pulses++;
        core_assert_time = $realtime;
        rst_core_n = 1'b0;
        #(core_length);
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_host();
        host_pulses++;
        hresetn = 1'b0;
        #(host_length);
        hresetn = 1'b1;
    endtask

    task automatic pulse_tap();
        tap_pulses++;
        trst_n = 1'b0;
        #(tap_length);
        trst_n = 1'b1;
    endtask

    // Handshake state at each reset pulse, from the RTL's names (+probes, RTL runs only)
    string probe_states [string];

`ifdef RESET_PROBES
    task automatic probe(input string crossing);
        string state;
        if (!probes) begin
            return;
        end
        if (crossing == "loop" || crossing == "bist") begin
            state = $sformatf("request %b, acknowledge %b, request at the core %b, acknowledge at the host %b",
                              dut.u_regs.u_host.loop_request, dut.u_regs.u_core.loop_acknowledge,
                              dut.u_regs.u_core.request_sync, dut.u_regs.u_host.acknowledge_sync);
        end else begin
            state = $sformatf("request %b, request at the core %b, acknowledge %b, acknowledge at the TAP %b, bist %b",
                              dut.u_tap.start_request, dut.u_tap.request_sync, dut.u_tap.start_acknowledge,
                              dut.u_tap.start_acknowledge_sync, dut.u_bist.bist_active);
        end
        probe_states[{crossing, ": ", state}] = "";
    endtask
`else
    task automatic probe(input string crossing);
    endtask
`endif

    // Descriptor and LLR traffic of one segment, with the outputs checked against the vectors
    int segment = -1;
    int beat_next = 0;
    int beat_end = 0;
    int desc_next = 0;
    int desc_end = 0;
    int desc_base = 0;
    int out_next = 0;
    int out_end = 0;
    bit traffic_on = 0;
    int desc_taken_edge = -1;
    int beat_taken_edge = -1;

    initial begin : input_driver
        bit desc_taken;
        bit beat_taken;
        forever begin
            @(posedge clk_core);
            desc_taken = desc_valid && desc_ready;
            beat_taken = llr_valid && llr_ready;
            #0.1;
            if (beat_taken && beat_next < beat_end) begin
                if (beat_taken_edge < 0) begin
                    beat_taken_edge = core_edges;
                end
                beat_next++;
            end
            if (desc_taken && desc_next < desc_end) begin
                if (desc_taken_edge < 0) begin
                    desc_taken_edge = core_edges;
                end
                desc_next++;
            end
            #(core_period / 2.0 - 0.1);
            if (traffic_on && desc_next < desc_end) begin
                desc_valid = 1'b1;
                desc_data = desc_memory[desc_next];
            end else begin
                desc_valid = 1'b0;
            end
            if (traffic_on && beat_next < beat_end) begin
                llr_valid = 1'b1;
                llr_data = beat_memory[beat_next][47:0];
                llr_tag = beat_memory[beat_next][55:48];
                llr_last = beat_memory[beat_next][56];
            end else begin
                llr_valid = 1'b0;
            end
        end
    end

    always @(posedge clk_core) begin
        logic [83:0] expected;
        if (armed) begin
            check(!$isunknown(out_valid), "out_valid unknown");
        end
        if (armed && out_valid && out_ready) begin
            if (out_next >= out_end) begin
                fail($sformatf("unexpected output beat: tag %02h status %02h last %b", out_tag, out_status, out_last));
            end else begin
                expected = out_memory[out_next];
                check({out_last, out_status, out_tag, out_data} === expected[80:0],
                      $sformatf("output beat %0d of segment %0d: tag %02h status %02h last %b data %016h, expected %02h %02h %b %016h",
                                out_next, segment, out_tag, out_status, out_last, out_data, expected[71:64],
                                expected[79:72], expected[80], expected[63:0]));
                out_next++;
            end
        end
    end

    // Every descriptor and beat is offered at once and held, also during a reset (early)
    task automatic segment_start(input int number);
        segment = number;
        desc_base = field(number, F_DESC_FIRST);
        desc_next = desc_base;
        desc_end = desc_base + field(number, F_DESC_COUNT);
        beat_next = field(number, F_BEAT_FIRST);
        beat_end = beat_next + field(number, F_BEAT_COUNT);
        out_next = field(number, F_OUT_FIRST);
        out_end = out_next + field(number, F_OUT_COUNT);
        desc_taken_edge = -1;
        beat_taken_edge = -1;
        traffic_on = 1'b1;
    endtask

    task automatic segment_abort();
        traffic_on = 1'b0;
        beat_next = beat_end;
        desc_next = desc_end;
        out_next = out_end;
    endtask

    task automatic segment_wait(input int number);
        int waited;
        waited = 0;
        while (beat_next < beat_end || desc_next < desc_end || out_next < out_end) begin
            @(posedge clk_core);
            waited++;
            if (waited > field(number, F_CYCLES)) begin
                fail($sformatf("segment %0d timed out: %0d of %0d output beats", number,
                               out_next - field(number, F_OUT_FIRST), field(number, F_OUT_COUNT)));
                segment_abort();
                return;
            end
        end
        traffic_on = 1'b0;
    endtask

    // AHB-Lite transfers, one at a time. The address phase is driven half an hclk period after a rising edge.
    // clean is 0 when the address phase met hresetn or its synchronization, or a reset came before the data phase.
    bit ahb_busy = 0;

    task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input bit align, output logic [31:0] read_data, output bit clean);
        int pulses;
        while (ahb_busy) begin
            @(posedge hclk);
        end
        ahb_busy = 1;
        if (align) begin
            @(posedge hclk);
            #(hclk_period / 2.0);
        end
        pulses = host_pulses;
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = write;
        @(posedge hclk);
        #0.1;
        clean = host_edges >= 3 && hresetn;
        #(hclk_period / 2.0 - 0.1);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        haddr = '0;
        hwdata = write ? data : '0;
        @(posedge hclk);
        read_data = hrdata;
        clean = clean && hresetn && pulses == host_pulses;
        #(hclk_period / 2.0);
        hwdata = '0;
        ahb_busy = 0;
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit clean;
        ahb_transfer(1'b1, address, data, 1'b1, unused, clean);
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        bit clean;
        ahb_transfer(1'b0, address, '0, 1'b1, data, clean);
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
        logic [31:0] data;
        reg_read(address, data);
        check(!$isunknown(data) && (data & mask) === (value & mask),
              $sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value,
                        mask));
    endtask

    // Wait from the rise of hresetn to the first edge after its synchronized release, the third rising edge, and
    // drive the address phase for it. The bad input early_access takes one edge less.
    task automatic host_first_cycle();
        int edges;
        edges = (bad == "early_access") ? 1 : 2;
        wait (hresetn);
        check(host_edges <= edges || skip_reset == "hresetn", $sformatf("AHB access after the reset came late, %0d edges after hresetn rose",
                                             host_edges));
        while (host_edges < edges) begin
            @(posedge hclk);
            #0.1;
        end
        #(hclk_period / 2.0 - 0.1);
    endtask

    // Background AHB traffic: ID reads, and IRQ_ENABLE written and read back
    bit ahb_background = 0;
    bit ahb_background_idle = 1;
    int ahb_background_count = 0;

    initial begin : ahb_traffic
        logic [31:0] data;
        logic [31:0] value;
        bit clean;
        bit written;
        int pulses;
        forever begin
            wait (ahb_background);
            ahb_background_idle = 0;
            pulses = host_pulses;
            ahb_transfer(1'b0, ID, '0, 1'b1, data, clean);
            if (clean) begin
                check(data === ID_VALUE, $sformatf("ID reads %08h in background traffic", data));
            end
            value = 32'($urandom_range(15));
            ahb_transfer(1'b1, IRQ_ENABLE, value, 1'b1, data, written);
            ahb_transfer(1'b0, IRQ_ENABLE, '0, 1'b0, data, clean);
            if (written && clean && pulses == host_pulses) begin
                check(data === value, $sformatf("IRQ_ENABLE reads %08h after %08h was written", data, value));
            end
            ahb_background_count++;
            ahb_background_idle = 1;
        end
    end

    task automatic ahb_quiet();
        ahb_background = 0;
        wait (ahb_background_idle);
        reg_write(IRQ_ENABLE, 32'h0);
    endtask

    // TAP access. A scan from Test-Logic-Reset starts on the first edge after the synchronized release of trst_n,
    // the third rising edge after it rises (the second with the bad input early_access).
    task automatic tap_first_cycle();
        int edges;
        edges = (bad == "early_access") ? 1 : 2;
        wait (trst_n);
        check(tap_edges <= edges || skip_reset == "trst_n", $sformatf("TAP scan after the reset came late, %0d edges after trst_n rose",
                                            tap_edges));
        while (tap_edges < edges) begin
            @(posedge tck);
            #0.1;
        end
    endtask

    task automatic tap_expect_idcode(input string what);
        logic [63:0] value;
        u_tap.scan_dr(32, 64'h0, 1'b1, value);
        check(value[31:0] === IDCODE_VALUE, $sformatf("%s: IDCODE reads %08h", what, value[31:0]));
    endtask

    task automatic tap_instruction(input logic [3:0] instruction);
        logic [3:0] captured;
        u_tap.scan_ir(instruction, 1'b0, captured);
        check(captured === 4'b0101, $sformatf("instruction register captured %b", captured));
    endtask

    // A BYPASS scan cut by trst_n in its shift, which returns within the reset
    task automatic tap_scan_cut();
        logic [63:0] unused;
        fork
            u_tap.scan_dr(64, {$urandom, $urandom}, 1'b0, unused);
            begin
                repeat (20) @(posedge tck);
                #(real'($urandom_range(40)));
                u_tap.abort = 1'b1;
                pulse_tap();
                u_tap.abort = 1'b0;
            end
        join
    endtask

    // Background TAP traffic: BYPASS scans of random data
    bit tap_background = 0;
    bit tap_background_idle = 1;
    int tap_background_count = 0;

    initial begin : tap_traffic
        logic [63:0] pattern;
        logic [63:0] value;
        int pulses;
        forever begin
            wait (tap_background);
            tap_background_idle = 0;
            pattern = {$urandom, $urandom};
            pulses = tap_pulses;
            u_tap.scan_dr(24, pattern, 1'b0, value);
            if (!u_tap.abort && pulses == tap_pulses) begin
                check(value[23:0] === {pattern[22:0], 1'b0},
                      $sformatf("BYPASS returned %06h for %06h", value[23:0], pattern[23:0]));
                tap_background_count++;
            end
            tap_background_idle = 1;
        end
    end

    task automatic tap_quiet();
        tap_background = 0;
        wait (tap_background_idle);
    endtask

    // An idle decoder holds desc_ready high; while the BIST runs it is low
    function automatic bit bist_running_now();
        return core_edges > 8 && rst_core_n && !desc_ready;
    endfunction

    // All three resets from the start state, released at their minimum length, each port used in the first cycle
    // after its own reset
    task automatic power_on(input int first_segment);
        logic [63:0] value;
        logic [31:0] data;
        bit clean;
        #0.5;
        if ($isunknown({irq, tdo, llr_ready, desc_ready, out_valid})) begin
            note("start state unknown (four-state run)");
            if (random_start) begin
                fail("random start state asked for, but the outputs start unknown");
            end
        end else begin
            note($sformatf("start state: irq %b tdo %b llr_ready %b desc_ready %b out_valid %b", irq, tdo, llr_ready,
                           desc_ready, out_valid));
        end
        if (skip_reset != "rst_core_n") rst_core_n = 1'b0;
        if (skip_reset != "hresetn") hresetn = 1'b0;
        if (skip_reset != "trst_n") trst_n = 1'b0;
        core_assert_time = $realtime;
        #0.5;
        clocks_on = 1;
        fork
            begin
                #(core_length);
                armed = 1;
                if (first_segment >= 0) begin
                    segment_start(first_segment);
                end
                rst_core_n = 1'b1;
            end
            begin
                #(host_length);
                hresetn = 1'b1;
                host_first_cycle();
                ahb_transfer(1'b0, CONTROL, '0, 1'b0, data, clean);
                check(data === CONTROL_RESET, $sformatf("CONTROL in the first cycle after power-on reads %08h", data));
            end
            begin
                #(tap_length);
                trst_n = 1'b1;
                tap_first_cycle();
                tap_expect_idcode("first scan after power-on");
            end
        join
        note("resets released");
        repeat (LOOP_BOUND + 4) @(posedge hclk);
    endtask

    // Each reset alone in mid-traffic, with AHB and TAP traffic under way
    task automatic run_alone();
        logic [31:0] data;
        bit clean;
        power_on(-1);
        reg_write(CONTROL, 32'h131);
        repeat (LOOP_BOUND) @(posedge hclk);
        tap_instruction(IR_BYPASS);
        ahb_background = 1;
        tap_background = 1;

        // core reset: segment 0 is cut, segment 1 is offered during the reset and taken after it
        segment_start(0);
        wait (out_next >= field(0, F_OUT_FIRST) + 3);
        #(real'($urandom_range(320)));
        segment_abort();
        fork
            pulse_core();
            begin
                #(core_length / 2.0);
                segment_start(1);
            end
        join
        segment_wait(1);
        note($sformatf("core reset alone: descriptor taken on edge %0d, first beat on edge %0d after the release",
                       desc_taken_edge, beat_taken_edge));
        check(desc_taken_edge inside {4, 5} && beat_taken_edge >= 4, "first descriptor not taken on the fourth or fifth edge");
        ahb_quiet();
        repeat (LOOP_BOUND + 8) @(posedge hclk);
        reg_expect(CONTROL, 32'hFFFFFFFF, 32'h131, "CONTROL kept across the core reset");
        reg_expect(CODEWORDS, 32'hFFFFFFFF, field(1, F_CODEWORDS), "CODEWORDS cleared by the core reset");
        reg_expect(FAILURES, 32'hFFFFFFFF, field(1, F_FAILURES), "FAILURES cleared by the core reset");
        reg_expect(ERROR, 32'hF, 32'h0, "ERROR after the core reset");

        // AHB reset: decoding goes on; a write in the reset has no effect, one in the first cycle after it does
        reg_write(CONTROL, 32'h171);
        repeat (LOOP_BOUND) @(posedge hclk);
        ahb_background = 1;
        segment_start(2);
        wait (out_next >= field(2, F_OUT_FIRST) + 4);
        ahb_quiet();
        fork
            pulse_host();
            begin
                #20.0;
                ahb_transfer(1'b1, IRQ_ENABLE, 32'h1F, 1'b0, data, clean);
            end
        join
        host_first_cycle();
        ahb_transfer(1'b1, IRQ_ENABLE, 32'h05, 1'b0, data, clean);
        reg_expect(IRQ_ENABLE, 32'h1F, 32'h05, "IRQ_ENABLE written in the first cycle after the AHB reset");
        reg_expect(CONTROL, 32'hFFFFFFFF, CONTROL_RESET, "CONTROL after the AHB reset");
        reg_write(IRQ_ENABLE, 32'h0);
        ahb_background = 1;
        segment_wait(2);
        repeat (LOOP_BOUND) @(posedge hclk);
        segment_start(3);
        segment_wait(3);
        note("AHB reset alone: traffic went on, the next codeword decoded at the reset CONTROL");

        // TAP reset in mid-scan: decoding and AHB traffic go on
        segment_start(4);
        wait (out_next >= field(4, F_OUT_FIRST) + 2);
        tap_quiet();
        tap_scan_cut();
        tap_first_cycle();
        tap_expect_idcode("first scan after the TAP reset");
        tap_instruction(IR_BYPASS);
        tap_background = 1;
        segment_wait(4);
        ahb_quiet();
        tap_quiet();
        reg_expect(CODEWORDS, 32'hFFFFFFFF, field(1, F_CODEWORDS) + field(2, F_CODEWORDS) + field(3, F_CODEWORDS)
                   + field(4, F_CODEWORDS), "CODEWORDS kept across the AHB and TAP resets");
        note($sformatf("TAP reset alone: traffic went on; %0d background AHB rounds, %0d BYPASS scans",
                       ahb_background_count, tap_background_count));
        check(ahb_background_count > 10 && tap_background_count > 10, "too little background traffic");
    endtask

    // All resets together at their minimum length: from the start state, then in mid-traffic
    task automatic run_together();
        logic [31:0] data;
        bit clean;
        power_on(6);
        segment_wait(6);
        note($sformatf("power-on: descriptor taken on edge %0d, first beat on edge %0d after the release",
                       desc_taken_edge, beat_taken_edge));
        check(desc_taken_edge inside {4, 5} && beat_taken_edge >= 4, "first descriptor not taken on the fourth or fifth edge");
        tap_instruction(IR_BYPASS);
        ahb_background = 1;
        tap_background = 1;
        segment_start(5);
        wait (out_next >= field(5, F_OUT_FIRST) + 2);
        ahb_quiet();
        tap_quiet();
        fork
            tap_scan_cut();
            begin
                repeat (20) @(posedge tck);
                segment_abort();
                fork
                    begin
                        logic [31:0] ignored;
                        bit unused;
                        #(real'($urandom_range(10)));
                        ahb_transfer(1'b1, CONTROL, 32'h3F1, 1'b0, ignored, unused);
                    end
                    begin
                        #(real'($urandom_range(10)));
                        pulse_core();
                    end
                    begin
                        #(10.0 + real'($urandom_range(10)));
                        pulse_host();
                    end
                    begin
                        #(10.0 + core_length / 2.0);
                        segment_start(6);
                    end
                join
            end
        join
        fork
            begin
                host_first_cycle();
                ahb_transfer(1'b1, IRQ_ENABLE, 32'h0A, 1'b0, data, clean);
                reg_expect(IRQ_ENABLE, 32'h1F, 32'h0A, "IRQ_ENABLE written in the first cycle after all resets");
                reg_expect(CONTROL, 32'hFFFFFFFF, CONTROL_RESET, "CONTROL after all resets");
                reg_write(IRQ_ENABLE, 32'h0);
            end
            begin
                tap_first_cycle();
                tap_expect_idcode("first scan after all resets");
            end
            segment_wait(6);
        join
        note($sformatf("all resets: descriptor taken on edge %0d, first beat on edge %0d after the core release",
                       desc_taken_edge, beat_taken_edge));
        check(desc_taken_edge inside {4, 5} && beat_taken_edge >= 4, "first descriptor not taken on the fourth or fifth edge");
        repeat (LOOP_BOUND + 8) @(posedge hclk);
        reg_expect(CODEWORDS, 32'hFFFFFFFF, field(6, F_CODEWORDS), "CODEWORDS after all resets");
        reg_expect(ERROR, 32'hF, 32'h0, "ERROR after all resets");
    endtask

    // Probe codeword at max_iterations 1 or 2 (segments 7 and 8), which shows the core's configuration
    task automatic probe_decode(input int limit);
        segment_start(6 + limit);
        segment_wait(6 + limit);
    endtask

    // Start of a pulse placed step cycles of clk_core after the time given, half way between two edges
    task automatic wait_step(input realtime from, input int step);
        realtime target;
        target = from + real'(step) * core_period;
        if (target > $realtime) begin
            #(target - $realtime);
        end
        @(negedge clk_core);
    endtask

    // The register loop: rst_core_n and hresetn at each clk_core cycle after a write
    task automatic run_loop();
        logic [31:0] data;
        logic [31:0] codewords;
        realtime written;
        bit clean;
        bit running_before;
        bit running_after;
        int restarts;
        int kept;
        power_on(-1);

        // core reset after a CONTROL write: the kept CONTROL reaches the core after the reset
        for (int step = 0; step < 32; step++) begin
            int limit;
            limit = 1 + step % 2;
            reg_write(CONTROL, 32'h101 | (limit << 4));
            written = $realtime;
            wait_step(written, step);
            probe("loop");
            pulse_core();
            repeat (LOOP_BOUND + 2) @(posedge hclk);
            probe_decode(limit);
            repeat (LOOP_BOUND + 8) @(posedge hclk);
            reg_expect(CODEWORDS, 32'hFFFFFFFF, 32'd1, $sformatf("CODEWORDS after core reset step %0d", step));
            reg_expect(ERROR, 32'hF, 32'h0, $sformatf("ERROR after core reset step %0d", step));
        end
        note("core reset swept over a CONTROL write: 32 steps");

        // AHB reset after a CONTROL write: a write in the first cycle after it reaches the core, and the core's
        // counters are kept
        reg_read(CODEWORDS, codewords);
        for (int step = 0; step < 32; step++) begin
            int limit;
            limit = 1 + step % 2;
            reg_write(CONTROL, 32'h2C1);
            written = $realtime;
            wait_step(written, step);
            probe("loop");
            pulse_host();
            host_first_cycle();
            ahb_transfer(1'b1, CONTROL, 32'h101 | (limit << 4), 1'b0, data, clean);
            repeat (LOOP_BOUND) @(posedge hclk);
            probe_decode(limit);
            repeat (LOOP_BOUND + 8) @(posedge hclk);
            codewords++;
            reg_expect(CODEWORDS, 32'hFFFFFFFF, codewords, $sformatf("CODEWORDS kept across AHB reset step %0d",
                                                                       step));
        end
        note("AHB reset swept over a CONTROL write: 32 steps");

        // core reset after a BIST start over AHB: a start that the core has taken before the reset does not run
        // again after it. The first 32 steps count from the write's data phase. The next 64 count from the fall of
        // desc_ready, one cycle after the core took the start, so that the reset meets each of the few cycles
        // before the host has seen the acknowledge, at every phase of hclk.
        restarts = 0;
        kept = 0;
        for (int step = 0; step < 96; step++) begin
            reg_write(BIST_CONTROL, 32'h1);
            written = $realtime;
            if (step < 32) begin
                wait_step(written, step);
            end else begin
                wait (desc_ready === 1'b0);
                #(0.2 + real'(step % 4) * core_period);
            end
            probe("bist");
            running_before = bist_running_now();
            pulse_core();
            repeat (40) @(posedge clk_core);
            running_after = bist_running_now();
            repeat (LOOP_BOUND + 8) @(posedge hclk);
            reg_read(STATUS, data);
            running_after = running_after || data[1];
            if (probes) begin
                note($sformatf("BIST over AHB, step %0d: running before the reset %b, after it %b", step,
                               running_before, running_after));
            end
            if (running_before && running_after) begin
                restarts++;
                fail($sformatf("BIST start over AHB ran again after core reset step %0d", step));
            end else if (running_after) begin
                kept++;
            end
            if (running_after) begin
                pulse_core();
                repeat (LOOP_BOUND + 8) @(posedge hclk);
            end
            check(!bist_running_now(), $sformatf("BIST still running after core reset step %0d", step));
        end
        note($sformatf("core reset swept over a BIST start over AHB: 96 steps, %0d ran a BIST again that had started, %0d took a start still on its way",
                       restarts, kept));
    endtask

    // The TAP's BIST start: rst_core_n at each clk_core cycle and trst_n at each tck half-cycle after Update-DR
    task automatic run_tap();
        logic [63:0] value;
        logic [31:0] data;
        realtime update;
        bit running_before;
        bit running_after;
        int started;
        power_on(-1);
        tap_instruction(IR_BIST_CONTROL);

        started = 0;
        for (int step = 0; step < 32; step++) begin
            update = u_tap.update_time;
            fork
                u_tap.scan_dr(1, 64'h1, 1'b0, value);
                begin
                    wait (u_tap.update_time != update);
                    wait_step(u_tap.update_time + tck_period / 2.0, step);
                    probe("tap");
                    running_before = bist_running_now();
                    pulse_core();
                end
            join
            repeat (40) @(posedge clk_core);
            running_after = bist_running_now();
            repeat (LOOP_BOUND + 8) @(posedge hclk);
            reg_read(STATUS, data);
            running_after = running_after || data[1];
            started += running_before;
            check(!(running_before && running_after), $sformatf("TAP BIST start ran again after core reset step %0d", step));
            if (running_after) begin
                pulse_core();
            end
            repeat (8) @(posedge tck);
        end
        note($sformatf("core reset swept over a TAP BIST start: 32 steps, %0d hit a running BIST", started));
        check(started > 0, "no step of the sweep met a running BIST");

        started = 0;
        for (int step = 0; step < 10; step++) begin
            update = u_tap.update_time;
            fork
                u_tap.scan_dr(1, 64'h1, 1'b0, value);
                begin
                    wait (u_tap.update_time != update);
                    #(tck_period / 2.0 + real'(step) * tck_period / 2.0 + 3.0);
                    probe("tap");
                    running_before = bist_running_now();
                    u_tap.abort = 1'b1;
                    pulse_tap();
                    u_tap.abort = 1'b0;
                end
            join
            tap_first_cycle();
            tap_expect_idcode($sformatf("first scan after TAP reset step %0d", step));
            repeat (40) @(posedge clk_core);
            running_after = bist_running_now();
            started += running_before;
            check(!running_before || running_after, $sformatf("a running BIST stopped at TAP reset step %0d", step));
            if (running_after) begin
                pulse_core();
                repeat (LOOP_BOUND + 8) @(posedge hclk);
            end
            tap_instruction(IR_BIST_CONTROL);
        end
        note($sformatf("TAP reset swept over a TAP BIST start: 10 steps, %0d hit a running BIST", started));
        check(started > 0, "no step of the TAP reset sweep met a running BIST");

        // the handshake still serves a start: one whole BIST, its result read over the TAP
        u_tap.scan_dr(1, 64'h1, 1'b0, value);
        repeat (200) @(posedge clk_core);
        check(bist_running_now(), "TAP BIST start after the sweeps did not start the BIST");
        wait (!bist_running_now());
        repeat (8) @(posedge tck);
        tap_instruction(IR_BIST_STATUS);
        u_tap.scan_dr(33, 64'h0, 1'b0, value);
        check(value[2:0] === 3'b010, $sformatf("TAP BIST_STATUS reads %09h after the last BIST", value[32:0]));
        note($sformatf("last BIST done, BIST_STATUS %09h", value[32:0]));
    endtask

    initial begin : main
        realtime started;
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("bad=%s", bad));
        void'($value$plusargs("skip_reset=%s", skip_reset));
        random_start = $test$plusargs("random_start");
        shorten = $test$plusargs("shorten");
        probes = $test$plusargs("probes");
        core_length = shorten ? CORE_RESET_NS - core_period : CORE_RESET_NS;
        host_length = shorten ? HOST_RESET_NS - 16.0 : HOST_RESET_NS;
        tap_length = shorten ? TAP_RESET_NS - 50.0 : TAP_RESET_NS;
        $readmemh("tests/cases/resets_desc.hex", desc_memory);
        $readmemh("tests/cases/resets_llr.hex", beat_memory);
        $readmemh("tests/cases/resets_out.hex", out_memory);
        $readmemh("tests/cases/resets_seg.hex", segment_memory);
        $timeformat(-9, 2, " ns", 12);
        $display("case %s: resets of %0.1f, %0.1f and %0.1f ns%s%s", case_name, core_length, host_length, tap_length,
                 bad != "" ? {", bad input ", bad} : "", skip_reset != "" ? {", ", skip_reset, " not asserted"} : "");
        case (case_name)
            "alone": run_alone();
            "together": run_together();
            "loop": run_loop();
            "tap": run_tap();
            default: fail($sformatf("unknown case %s", case_name));
        endcase
        repeat (20) @(posedge clk_core);
        foreach (probe_states[state]) begin
            $display("handshake state at a pulse: %s", state);
        end
        if (checks == 0) begin
            fail("no check was made");
        end
        $display("%0d checks, %0d core, %0d AHB and %0d TAP reset pulses, %0.1f us", checks, core_pulses,
                 host_pulses, tap_pulses, $realtime / 1000.0);
        if (errors == 0) begin
            $display("RESET CASES PASS");
        end else begin
            $display("RESET CASES FAIL: %0d errors", errors);
            $error("reset cases failed");
        end
        $finish;
    end

    initial begin : watchdog
        #5ms;
        fail("watchdog: still running after 5 ms");
        $display("RESET CASES FAIL: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
