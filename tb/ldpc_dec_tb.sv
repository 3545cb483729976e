// Top-level testbench of ldpc_dec: vectors from tests/cases/, one scenario per +test=NAME
`timescale 1ns / 1ps
`default_nettype none

module ldpc_dec_tb;

    localparam int BEAT_ENTRIES = 32768;
    localparam int OUT_ENTRIES = 8192;
    localparam int DESC_ENTRIES = 1024;
    localparam int SEGMENT_WORDS = 16;
    localparam int SEGMENT_ENTRIES = 256 * SEGMENT_WORDS;

    // register map
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CONTROL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] ERROR = 12'h00C;
    localparam logic [11:0] IRQ_ENABLE = 12'h010;
    localparam logic [11:0] CODEWORDS = 12'h014;
    localparam logic [11:0] FAILURES = 12'h018;
    localparam logic [11:0] BIST_CONTROL = 12'h020;
    localparam logic [11:0] BIST_FAIL = 12'h024;

    localparam logic [11:0] UNLISTED [7] = '{12'h01C, 12'h028, 12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};

    localparam logic [31:0] ID_VALUE = 32'h4C445043;
    localparam logic [31:0] CONTROL_RESET = 32'h00000181;
    localparam logic [31:0] CONTROL_FIELDS = 32'h000003F1;
    localparam logic [31:0] IRQ_FIELDS = 32'h0000001F;
    localparam int LOOP_BOUND = 24;

    // BIST test time: March C- makes ten accesses to each of 512 words, one a cycle. The Q buffer patterns, the
    // drains and the register loop at both ends come on top.
    localparam int MARCH_CYCLES = 10 * 512;
    localparam int QBUF_CYCLES = 8 * 34;
    localparam int BIST_EXTRA_CYCLES = QBUF_CYCLES + 128;
    localparam int SWEEP_STEPS = 16;

    // Scan shift. A group clock is three tck periods, and the first one rises on the seventh tck edge after scan_en.
    // 750 shift clocks fill the slices' chains of 610 flops, and end within the run's watchdog even with clk_core at
    // the shift period.
    localparam int SHIFT_CYCLES = 750;
    localparam int SHIFT_START_TCK = 8;

    // TAP instructions
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS = 4'b1111;
    localparam logic [3:0] IR_CAPTURE = 4'b0101;
    localparam logic [3:0] UNUSED_CODES [6] = '{4'b0000, 4'b0010, 4'b0101, 4'b0111, 4'b1010, 4'b1110};
    localparam logic [31:0] IDCODE_VALUE = 32'h01D9C001;
    localparam int BIST_STATUS_LENGTH = 33;

    // minimum reset lengths
    localparam real CORE_RESET_NS = 32.0;
    localparam real AHB_RESET_NS = 64.0;
    localparam real TAP_RESET_NS = 100.0;

    // segment table fields
    localparam int F_DESC_FIRST = 0;
    localparam int F_DESC_COUNT = 1;
    localparam int F_BEAT_FIRST = 2;
    localparam int F_BEAT_COUNT = 3;
    localparam int F_OUT_FIRST = 4;
    localparam int F_OUT_COUNT = 5;
    localparam int F_CONTROL = 6;
    localparam int F_ERROR = 7;
    localparam int F_CODEWORDS = 8;
    localparam int F_FAILURES = 9;
    localparam int F_CYCLES = 10;
    localparam int F_LLR_GAP = 11;
    localparam int F_DESC_GAP = 12;
    localparam int F_OUT_READY = 13;
    localparam int F_FLAGS = 14;

    // run settings
    string test_name = "";
    string cases;
    int unsigned seed = 1;
    real core_period = 8.0;
    real hclk_period = 16.0;
    real tck_period = 50.0;
    real core_offset = 0.0;
    real hclk_offset = 0.0;
    real tck_offset = 0.0;
    real core_skew = 1.0;
    real hclk_skew = 1.0;
    real watchdog_us = 1000.0;
    int errors = 0;

    // ports
    logic clk_core = 1'b0;
    logic rst_core_n = 1'b1;
    logic llr_valid = 1'b0;
    wire llr_ready;
    logic [47:0] llr_data = '0;
    logic [7:0] llr_tag = '0;
    logic llr_last = 1'b0;
    logic desc_valid = 1'b0;
    wire desc_ready;
    logic [63:0] desc_data = '0;
    wire out_valid;
    logic out_ready = 1'b0;
    wire [63:0] out_data;
    wire out_last;
    wire [7:0] out_tag;
    wire [7:0] out_status;
    logic hclk = 1'b0;
    logic hresetn = 1'b1;
    wire hsel;
    wire [11:0] haddr;
    wire [1:0] htrans;
    wire hwrite;
    wire [2:0] hsize;
    wire [2:0] hburst;
    wire [3:0] hprot;
    wire [31:0] hwdata;
    wire hreadyout;
    wire [31:0] hrdata;
    wire hresp;
    wire irq;
    logic tck = 1'b0;
    wire tms;
    wire tdi;
    logic trst_n = 1'b1;
    wire tdo;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [19:0] scan_in = '0;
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
        .hburst     (hburst),
        .hprot      (hprot),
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
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    ahb_master u_ahb (
        .hclk      (hclk),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hburst    (hburst),
        .hprot     (hprot),
        .hwdata    (hwdata),
        .hrdata    (hrdata)
    );

    tap_driver u_tap (
        .tck (tck),
        .tdo (tdo),
        .tms (tms),
        .tdi (tdi)
    );

    // vectors
    logic [63:0] desc_memory [0:DESC_ENTRIES-1];
    logic [63:0] beat_memory [0:BEAT_ENTRIES-1];
    logic [83:0] out_memory [0:OUT_ENTRIES-1];
    logic [31:0] segment_memory [0:SEGMENT_ENTRIES-1];

    function automatic int field(input int segment, input int index);
        return int'(segment_memory[segment * SEGMENT_WORDS + index]);
    endfunction

    // index just past the count-th codeword of a segment, in the beats and in the output beats
    function automatic int beats_through(input int number, input int count);
        int index;
        int seen;
        index = field(number, F_BEAT_FIRST);
        seen = 0;
        while (seen < count) begin
            seen += int'(beat_memory[index][56]);
            index++;
        end
        return index;
    endfunction

    function automatic int outputs_through(input int number, input int count);
        int index;
        int seen;
        index = field(number, F_OUT_FIRST);
        seen = 0;
        while (seen < count) begin
            seen += int'(out_memory[index][80]);
            index++;
        end
        return index;
    endfunction

    // reporting
    task automatic fail(input string message);
        errors++;
        $error("%s", message);
    endtask

    task automatic finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    endtask

    task automatic note(input string message);
        $display("[%0t] %s", $time, message);
    endtask

    task automatic give_up(input string message);
        $display("[%0t] %s", $time, message);
        fail(message);
        finish_run();
    endtask

    // clocks
    bit clocks_on = 0;

    initial begin
        while (!clocks_on) begin
            #1;
        end
        #(core_offset);
        forever begin
            clk_core = 1'b1;
            #(core_period / 2.0);
            clk_core = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        while (!clocks_on) begin
            #1;
        end
        #(hclk_offset);
        forever begin
            hclk = 1'b1;
            #(hclk_period / 2.0);
            hclk = 1'b0;
            #(hclk_period / 2.0);
        end
    end

    initial begin
        while (!clocks_on) begin
            #1;
        end
        #(tck_offset);
        forever begin
            tck = 1'b1;
            #(tck_period / 2.0);
            tck = 1'b0;
            #(tck_period / 2.0);
        end
    end

    longint unsigned core_cycle = 0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic hclk_cycles(input int count);
        repeat (count) @(posedge hclk);
    endtask

    task automatic tck_cycles(input int count);
        repeat (count) @(posedge tck);
    endtask

    // traffic of the running segment, as absolute indices into the vectors
    int segment = -1;
    int beat_next = 0;
    int beat_end = 0;
    int desc_next = 0;
    int desc_end = 0;
    int desc_base = 0;
    int out_next = 0;
    int out_end = 0;
    int llr_gap = 0;
    int desc_gap = 0;
    int ready_percent = 100;
    int manual_ready = -1;
    bit traffic_on = 0;
    bit offer_early = 0;
    bit measure = 0;
    bit out_check = 1;
    bit data_check = 1;
    bit hold_check = 1;
    bit armed_core = 0;
    bit armed_ahb = 0;
    bit armed_tap = 0;
    longint unsigned first_beat_cycles [$];
    longint unsigned last_beat_cycles [$];
    bit codeword_open = 0;

    // descriptor and LLR drivers, one process so that both handshakes of an edge are seen together
    initial begin : input_driver
        bit desc_taken;
        bit beat_taken;
        int needed;
        forever begin
            @(posedge clk_core);
            desc_taken = desc_valid && desc_ready && !test_mode;
            beat_taken = llr_valid && llr_ready && !test_mode;
            if (beat_taken) begin
                needed = int'(beat_memory[beat_next][63:57]);
                if (desc_next - desc_base < needed) begin
                    fail($sformatf("LLR beat %0d taken before the descriptor of its burst (%0d of %0d taken)",
                                   beat_next, desc_next - desc_base, needed));
                end
                if (!codeword_open) begin
                    first_beat_cycles.push_back(core_cycle);
                end
                codeword_open = !beat_memory[beat_next][56];
                beat_next++;
            end
            if (desc_taken) begin
                desc_next++;
            end
            #(core_skew);
            if (!traffic_on) begin
                desc_valid = 1'b0;
            end else if (desc_valid && !desc_taken) begin
                desc_valid = 1'b1;
            end else if (desc_next < desc_end && $urandom_range(99) >= desc_gap) begin
                desc_valid = 1'b1;
                desc_data = desc_memory[desc_next];
            end else begin
                desc_valid = 1'b0;
            end
            if (!traffic_on) begin
                llr_valid = 1'b0;
            end else if (llr_valid && !beat_taken) begin
                llr_valid = 1'b1;
            end else if (beat_next < beat_end
                         && (offer_early || desc_next - desc_base >= int'(beat_memory[beat_next][63:57]))
                         && $urandom_range(99) >= llr_gap) begin
                llr_valid = 1'b1;
                llr_data = beat_memory[beat_next][47:0];
                llr_tag = beat_memory[beat_next][55:48];
                llr_last = beat_memory[beat_next][56];
                offer_early = 1'b0;
            end else begin
                llr_valid = 1'b0;
            end
        end
    end

    // output checker and out_ready
    initial begin : output_monitor
        logic [83:0] expected;
        bit stalled;
        logic [80:0] held;
        stalled = 1'b0;
        held = '0;
        forever begin
            @(posedge clk_core);
            if (armed_core && out_check && !test_mode) begin
                if (hold_check && stalled && (!out_valid || {out_last, out_status, out_tag, out_data} !== held)) begin
                    fail($sformatf("output beat changed while out_ready was low (beat %0d)", out_next));
                end
                if ($isunknown(out_valid) || (out_valid && $isunknown({out_last, out_status, out_tag, out_data}))) begin
                    fail("output port unknown");
                end
                if (out_valid === 1'b0 && {out_last, out_tag, out_status} !== 17'h0) begin
                    fail($sformatf("out_last %b, out_tag %02h and out_status %02h while out_valid is low", out_last,
                                   out_tag, out_status));
                end
                if (out_valid && out_ready) begin
                    if (out_next >= out_end) begin
                        fail($sformatf("unexpected output beat: tag %02h status %02h last %0b data %016h",
                                       out_tag, out_status, out_last, out_data));
                    end else begin
                        expected = out_memory[out_next];
                        if ((data_check && out_data !== expected[63:0]) || out_tag !== expected[71:64]
                            || out_status !== expected[79:72] || out_last !== expected[80]) begin
                            fail({$sformatf("output beat %0d of segment %0d: ", out_next, segment),
                                  $sformatf("got tag %02h status %02h last %0b data %016h, ", out_tag, out_status,
                                            out_last, out_data),
                                  $sformatf("expected tag %02h status %02h last %0b data %016h", expected[71:64],
                                            expected[79:72], expected[80], expected[63:0])});
                        end
                        if (expected[80]) begin
                            last_beat_cycles.push_back(core_cycle);
                        end
                        out_next++;
                    end
                end
            end
            stalled = out_valid && !out_ready;
            held = {out_last, out_status, out_tag, out_data};
            #(core_skew);
            if (manual_ready >= 0) begin
                out_ready = manual_ready[0];
            end else begin
                out_ready = $urandom_range(99) < ready_percent;
            end
        end
    end

    // ports behind the core reset stay quiet up to the second edge after the release
    int core_release_edges = 0;
    realtime core_reset_time = -1.0;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            core_release_edges = 0;
        end else if (core_release_edges < 1000) begin
            core_release_edges++;
        end
        // an assertion in this very time step is judged by the falling-edge check below
        if (armed_core && !test_mode && core_release_edges <= 2 && core_reset_time != $realtime
            && (llr_ready || desc_ready || out_valid)) begin
            fail({$sformatf("port ready or valid during core reset (rst_core_n %0b, edge %0d after release): ",
                            rst_core_n, core_release_edges),
                  $sformatf("llr_ready %0b desc_ready %0b out_valid %0b", llr_ready, desc_ready, out_valid)});
        end
    end

    always @(negedge rst_core_n) begin
        if (armed_core && !test_mode) begin
            #0.01;
            if (llr_ready || desc_ready || out_valid) begin
                fail("port ready or valid right after the core reset was asserted");
            end
        end
    end

    // AHB-Lite subordinate: no wait states, OKAY only
    always @(posedge hclk) begin
        if (armed_ahb && !test_mode && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
            fail($sformatf("AHB hreadyout %b hresp %b", hreadyout, hresp));
        end
        if (armed_ahb && !test_mode && $isunknown(irq)) begin
            fail("irq unknown");
        end
    end

    // TDO moves on the falling edge of tck only
    always @(tdo) begin
        if (armed_tap && !test_mode && trst_n && tck) begin
            fail("tdo changed while tck was high");
        end
    end

    // scan outputs are known in every mode
    always @(posedge tck) begin
        if (armed_core && $isunknown(scan_out)) begin
            fail("scan_out unknown");
        end
    end

    // register access
    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        u_ahb.write(address, data);
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        u_ahb.read(address, data);
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                              input string what);
        logic [31:0] data;
        u_ahb.read(address, data);
        if ($isunknown(data) || (data & mask) !== (value & mask)) begin
            fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data,
                           value, mask));
        end
    endtask

    logic [31:0] irq_enable_shadow = '0;
    bit bist_done_shadow = 0;

    task automatic set_irq_enable(input logic [31:0] value);
        reg_write(IRQ_ENABLE, value);
        irq_enable_shadow = value & IRQ_FIELDS;
    endtask

    task automatic expect_irq(input logic [3:0] error_bits, input string what);
        logic wanted;
        wanted = |(error_bits & irq_enable_shadow[3:0]) || (bist_done_shadow && irq_enable_shadow[4]);
        if (irq !== wanted) begin
            fail($sformatf("%s: irq is %b, expected %b (ERROR %h, IRQ_ENABLE %h)", what, irq, wanted, error_bits,
                           irq_enable_shadow));
        end
    endtask

    // counters as the registers last showed them
    logic [31:0] codewords_base = '0;
    logic [31:0] failures_base = '0;

    task automatic counters_rebase();
        reg_read(CODEWORDS, codewords_base);
        reg_read(FAILURES, failures_base);
    endtask

    // segments
    task automatic segment_start(input int number, input bit write_control = 1'b1, input bit early = 1'b0);
        logic [31:0] control;
        control = segment_memory[number * SEGMENT_WORDS + F_CONTROL];
        if (control[31] && write_control) begin
            reg_write(CONTROL, control & 32'h7FFFFFFF);
            hclk_cycles(LOOP_BOUND - 4);
            reg_expect(CONTROL, CONTROL_FIELDS, control, "CONTROL read back");
        end
        note($sformatf("segment %0d starts", number));
        segment = number;
        desc_base = field(number, F_DESC_FIRST);
        desc_next = desc_base;
        desc_end = desc_base + field(number, F_DESC_COUNT);
        beat_next = field(number, F_BEAT_FIRST);
        beat_end = beat_next + field(number, F_BEAT_COUNT);
        out_next = field(number, F_OUT_FIRST);
        out_end = out_next + field(number, F_OUT_COUNT);
        llr_gap = field(number, F_LLR_GAP);
        desc_gap = field(number, F_DESC_GAP);
        ready_percent = field(number, F_OUT_READY);
        measure = field(number, F_FLAGS) % 2 == 1;
        codeword_open = 1'b0;
        first_beat_cycles.delete();
        last_beat_cycles.delete();
        offer_early = early;
        traffic_on = 1'b1;
    endtask

    function automatic bit segment_done();
        return beat_next >= beat_end && desc_next >= desc_end && out_next >= out_end;
    endfunction

    // A segment that times out ends the run, or with recover set counts as one error and is cleared by a core reset,
    // so that the run goes on to its next case.
    task automatic segment_wait(input int number, input bit checks = 1'b1, input bit clear = 1'b1,
                                input bit recover = 1'b0);
        longint unsigned limit;
        longint unsigned waited;
        string message;
        limit = longint'(field(number, F_CYCLES));
        waited = 0;
        while (!segment_done()) begin
            @(posedge clk_core);
            waited++;
            if (waited > limit) begin
                message = {$sformatf("segment %0d timed out after %0d cycles: ", number, waited),
                           $sformatf("%0d of %0d beats, ", beat_next - field(number, F_BEAT_FIRST),
                                     field(number, F_BEAT_COUNT)),
                           $sformatf("%0d of %0d descriptors, ", desc_next - desc_base, field(number, F_DESC_COUNT)),
                           $sformatf("%0d of %0d output beats", out_next - field(number, F_OUT_FIRST),
                                     field(number, F_OUT_COUNT))};
                if (!recover) begin
                    give_up(message);
                end
                note(message);
                fail(message);
                core_reset(1'b1);
                hclk_cycles(LOOP_BOUND + 4);
                counters_rebase();
                return;
            end
        end
        traffic_on = 1'b0;
        $display("[%0t] segment %0d done in %0d cycles", $time, number, waited);
        if (measure) begin
            report_throughput();
        end
        if (checks) begin
            segment_checks(number, clear);
        end
    endtask

    task automatic segment_run(input int number);
        segment_start(number);
        segment_wait(number);
    endtask

    task automatic segment_abort();
        traffic_on = 1'b0;
        beat_next = beat_end;
        desc_next = desc_end;
        out_next = out_end;
    endtask

    // Counters, busy and ERROR after a segment, with the snapshot age allowed for.
    task automatic segment_checks(input int number, input bit clear);
        logic [31:0] value;
        logic [3:0] error_bits;
        core_cycles(16);
        hclk_cycles(LOOP_BOUND + 8);
        reg_expect(STATUS, 32'h1, 32'h0, $sformatf("STATUS busy after segment %0d", number));
        reg_read(CODEWORDS, value);
        if (value !== codewords_base + field(number, F_CODEWORDS)) begin
            fail($sformatf("CODEWORDS reads %0d after segment %0d, expected %0d", value, number,
                           codewords_base + field(number, F_CODEWORDS)));
        end
        codewords_base = value;
        reg_read(FAILURES, value);
        if (value !== failures_base + field(number, F_FAILURES)) begin
            fail($sformatf("FAILURES reads %0d after segment %0d, expected %0d", value, number,
                           failures_base + field(number, F_FAILURES)));
        end
        failures_base = value;
        error_bits = 4'(field(number, F_ERROR));
        reg_expect(ERROR, 32'hF, {28'h0, error_bits}, $sformatf("ERROR after segment %0d", number));
        expect_irq(error_bits, $sformatf("irq after segment %0d", number));
        if (clear && error_bits != 0) begin
            clear_errors(error_bits);
        end
    endtask

    task automatic clear_errors(input logic [3:0] error_bits);
        reg_write(ERROR, {28'h0, error_bits});
        hclk_cycles(2 * LOOP_BOUND + 4);
        reg_expect(ERROR, 32'hF, 32'h0, "ERROR after its bits were cleared");
        expect_irq(4'h0, "irq after ERROR was cleared");
    endtask

    task automatic report_throughput();
        longint unsigned interval;
        longint unsigned worst;
        worst = 0;
        for (int index = 1; index < last_beat_cycles.size(); index++) begin
            interval = last_beat_cycles[index] - last_beat_cycles[index - 1];
            $display("codeword %0d: %0d cycles from the previous last output beat", index, interval);
            if (interval > worst) begin
                worst = interval;
            end
        end
        for (int index = 1; index < first_beat_cycles.size(); index++) begin
            $display("codeword %0d: %0d cycles from the previous first LLR beat", index,
                     first_beat_cycles[index] - first_beat_cycles[index - 1]);
        end
        if (last_beat_cycles.size() < 4) begin
            fail($sformatf("throughput needs four codewords, %0d came out", last_beat_cycles.size()));
        end
        $display("FIGURE long_codeword_cycles %0d", worst);
    endtask

    // resets
    // Every reset asserted before the first clock edge, so that it acts on whatever state the flops start in, and
    // held through its minimum number of edges and its minimum length.
    task automatic power_on();
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        fork
            begin
                @(posedge clk_core);
                @(posedge clk_core);
                armed_core = 1'b1;
                @(posedge clk_core);
                @(posedge clk_core);
                #(core_period / 2.0);
                if ($realtime < CORE_RESET_NS) begin
                    #(CORE_RESET_NS - $realtime);
                end
                rst_core_n = 1'b1;
            end
            begin
                @(posedge hclk);
                @(posedge hclk);
                armed_ahb = 1'b1;
                @(posedge hclk);
                @(posedge hclk);
                #(hclk_period / 2.0);
                if ($realtime < AHB_RESET_NS) begin
                    #(AHB_RESET_NS - $realtime);
                end
                hresetn = 1'b1;
            end
            begin
                @(posedge tck);
                @(posedge tck);
                #(tck_period / 2.0 + 3.0);
                if ($realtime < TAP_RESET_NS) begin
                    #(TAP_RESET_NS - $realtime);
                end
                trst_n = 1'b1;
                armed_tap = 1'b1;
                u_tap.move(1'b0);
            end
        join
        note("resets released");
        // the core takes CONTROL over the loop within its bound
        hclk_cycles(LOOP_BOUND + 4);
        counters_rebase();
        note("power-on done");
    endtask

    task automatic core_reset(input bit abort);
        if (abort) begin
            segment_abort();
        end
        hold_check = 1'b0;
        core_reset_time = $realtime;
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
        fork
            begin
                core_cycles(2);
                hold_check = 1'b1;
            end
        join_none
    endtask

    task automatic ahb_reset();
        hresetn = 1'b0;
        #(AHB_RESET_NS);
        hresetn = 1'b1;
        irq_enable_shadow = '0;
    endtask

    task automatic tap_reset();
        trst_n = 1'b0;
        #(TAP_RESET_NS);
        trst_n = 1'b1;
    endtask

    task automatic tap_abort();
        u_tap.abort = 1'b1;
        while (u_tap.busy) begin
            @(posedge tck);
        end
        u_tap.abort = 1'b0;
    endtask

    // random delay of a few clock periods with a fractional part
    task automatic random_delay(input real longest_ns);
        #(longest_ns * real'($urandom_range(1000)) / 1000.0);
    endtask

    // An AHB read whose address phase is the first edge after the synchronized release, the second edge
    // after hresetn rises.
    task automatic first_cycle_read(input logic [11:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        @(posedge hclk);
        @(posedge hclk);
        #(hclk_skew);
        u_ahb.transfer(1'b0, address, 32'h0, 3'b010, 2'b10, 1'b1, 1'b0, data);
        if (data !== value) begin
            fail($sformatf("%s: reads %h, expected %h", what, data, value));
        end
    endtask

    // TAP access
    task automatic tap_instruction(input logic [3:0] instruction, input bit from_reset = 1'b0);
        logic [3:0] captured;
        u_tap.scan_ir(instruction, from_reset, captured);
        if (captured !== IR_CAPTURE) begin
            fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
        end
    endtask

    task automatic tap_expect_idcode(input bit from_reset, input string what);
        logic [63:0] value;
        u_tap.scan_dr(32, 64'h0, from_reset, value);
        if (value[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("%s: IDCODE reads %08h, expected %08h", what, value[31:0], IDCODE_VALUE));
        end
    endtask

    task automatic tap_expect_bypass(input string what);
        logic [63:0] pattern;
        logic [63:0] value;
        pattern = {$urandom, $urandom};
        u_tap.scan_dr(24, pattern, 1'b0, value);
        if (value[23:0] !== {pattern[22:0], 1'b0}) begin
            fail($sformatf("%s: bypass returned %06h for %06h", what, value[23:0], pattern[23:0]));
        end
    endtask

    task automatic tap_bist_status(output logic [63:0] value);
        tap_instruction(IR_BIST_STATUS);
        u_tap.scan_dr(BIST_STATUS_LENGTH, 64'h0, 1'b0, value);
    endtask

    task automatic tap_bist_start();
        logic [63:0] unused;
        tap_instruction(IR_BIST_CONTROL);
        u_tap.scan_dr(1, 64'h1, 1'b0, unused);
    endtask

    // the runs
    task automatic run_workload();
        segment_run(0);
    endtask

    task automatic run_codes();
        segment_run(0);
    endtask

    task automatic run_limit();
        segment_run(0);
        segment_run(1);
    endtask

    task automatic run_early_stop();
        segment_run(0);
        segment_run(1);
    endtask

    task automatic run_backpressure();
        segment_run(0);
        segment_run(1);
    endtask

    task automatic run_clean();
        segment_run(0);
    endtask

    task automatic run_rows();
        segment_run(0);
    endtask

    task automatic run_bursts();
        set_irq_enable(32'h0F);

        // OPEN
        segment_run(0);

        // the refused burst may still hold its descriptor, so start clean
        core_reset(1'b0);
        hclk_cycles(LOOP_BOUND + 4);
        counters_rebase();

        // TAG with its irq enable off, then on; write-one-to-clear on the other bits first
        set_irq_enable(32'h0E);
        segment_start(1);
        segment_wait(1, 1'b1, 1'b0);
        set_irq_enable(32'h01);
        hclk_cycles(4);
        expect_irq(4'b0001, "irq after its TAG enable was set");
        reg_write(ERROR, 32'h0000000E);
        reg_write(ERROR, 32'h00000000);
        hclk_cycles(2 * LOOP_BOUND + 4);
        reg_expect(ERROR, 32'hF, 32'h1, "ERROR after writing zeros and ones to other bits");
        clear_errors(4'b0001);

        // LENGTH, then DESCRIPTOR cases one at a time
        set_irq_enable(32'h04);
        segment_run(2);
        segment_run(3);
        set_irq_enable(32'h0F);
        for (int number = 4; number <= 8; number++) begin
            segment_run(number);
        end
        segment_run(9);

        // 64 descriptors fill the queue; the 65th waits
        segment_start(10);
        for (int cycle = 0; cycle < 4000 && desc_next - desc_base < 64; cycle++) begin
            @(posedge clk_core);
        end
        core_cycles(200);
        if (desc_next - desc_base != 64 || desc_ready !== 1'b0) begin
            fail($sformatf("descriptor queue took %0d descriptors, desc_ready %b", desc_next - desc_base, desc_ready));
        end
        core_reset(1'b1);
        hclk_cycles(LOOP_BOUND + 4);
        counters_rebase();
        segment_run(11);

        // tag changes inside codewords
        segment_run(12);
    endtask

    // The shift workload's power is taken over this whole run, so the run ends in test mode. Functional cycles at
    // 8 ns would outnumber the shift clocks and swamp their power. The capture run checks decoding after test mode.
    task automatic run_shift_workload();
        logic [118:0] frozen;
        int edges;
        test_mode_enter();
        core_cycles(8);
        scan_en = 1'b1;
        edges = 0;
        // scan_in moves half way between tck edges, away from every group clock edge
        while (edges < 2 * (SHIFT_START_TCK + 3 * SHIFT_CYCLES)) begin
            @(posedge tck or negedge tck);
            #(tck_period / 4.0);
            scan_in = 20'($urandom);
            if ($isunknown({llr_ready, desc_ready, out_valid, hreadyout, irq, tdo})) begin
                fail("an output is unknown in scan shift");
            end
            edges++;
        end
        random_delay(tck_period);
        scan_en = 1'b0;
        scan_in = '0;
        note("scan shift stopped");

        // the capture pulses, then no clock
        core_cycles(40);
        frozen = quiet_ports();
        core_cycles(12);
        if (quiet_ports() !== frozen) begin
            fail($sformatf("a port moved after the shift and its capture: %h, then %h", frozen, quiet_ports()));
        end
    endtask

    // Test mode and the design's assertions. A netlist's scan chains load pattern bits into registers that the
    // top's functional assertions watch (a slice's stat_valid, say), so those assertions are held off from the rise
    // of test_mode until every reset after it has been applied. The bench's own checks stay on.
    task automatic test_mode_enter();
        $assertoff(0, dut);
        test_mode = 1'b1;
    endtask

    task automatic test_mode_leave();
        random_delay(core_period);
        test_mode = 1'b0;
        random_delay(core_period);
        all_resets();
        $asserton(0, dut);
    endtask

    // every reset at its minimum length, staggered a little
    task automatic all_resets();
        segment_abort();
        tap_abort();
        fork
            core_reset(1'b0);
            begin
                random_delay(10.0);
                ahb_reset();
            end
            begin
                random_delay(10.0);
                tap_reset();
                u_tap.move(1'b0);
            end
        join
        hclk_cycles(LOOP_BOUND + 4);
        counters_rebase();
    endtask

    function automatic logic [118:0] quiet_ports();
        return {out_valid, out_last, out_status, out_tag, out_data, llr_ready, desc_ready, hreadyout, hresp, irq,
                hrdata};
    endfunction

    // Scan capture cycles from mid-traffic: shift a few tck cycles, then let scan_en fall at a chosen phase of
    // clk_core. Between capture requests the flops have no clock, so the ports stand still. Shifting leaves the
    // state undefined, so every reset and a fresh codeword follow. Last, a codeword is paused by capture requests
    // alone and left to finish.
    task automatic run_capture();
        logic [118:0] frozen;
        real phase;
        segment_start(0);
        while (out_next < field(0, F_OUT_FIRST) + 4) begin
            @(posedge clk_core);
        end
        random_delay(core_period);
        out_check = 1'b0;
        segment_abort();
        test_mode_enter();
        core_cycles(4);
        frozen = quiet_ports();
        core_cycles(12);
        if (quiet_ports() !== frozen) begin
            fail("a port moved in capture mode before any capture request");
        end
        for (int pulse = 0; pulse < 8; pulse++) begin
            phase = (real'(pulse) + real'($urandom_range(99)) / 100.0) * core_period / 8.0;
            scan_en = 1'b1;
            repeat (4 + $urandom_range(3)) begin
                @(posedge tck or negedge tck);
                #(tck_period / 4.0);
                scan_in = 20'($urandom);
            end
            @(posedge clk_core);
            #(phase);
            // the request waits for the shift clocks to stop, some tens of cycles
            scan_en = 1'b0;
            core_cycles(100);
            frozen = quiet_ports();
            core_cycles(12);
            note($sformatf("capture request %0.2f ns after a clk_core edge", phase));
            if (quiet_ports() !== frozen) begin
                fail($sformatf("a port moved after capture %0d with no further request: %h, then %h", pulse, frozen,
                               quiet_ports()));
            end
            random_delay(tck_period);
        end
        scan_in = '0;

        // Pulses counted at the ports. A write held on the bus reaches irq on the third hclk pulse, so irq is low
        // after one capture and high after two. A core reset in test mode bypasses the synchronizer, and the first
        // clk_core pulse after it raises desc_ready.
        if (irq !== 1'b0) begin
            fail("irq high in capture mode with every enable cleared");
        end
        u_ahb.hold_write(IRQ_ENABLE, 32'h08);
        short_capture();
        if (irq !== 1'b0) begin
            fail("irq high after one capture with a write to IRQ_ENABLE held on the bus");
        end
        short_capture();
        if (irq !== 1'b1) begin
            fail("irq low after two captures with a write to IRQ_ENABLE held on the bus and ERROR.DESCRIPTOR set");
        end
        u_ahb.end_hold();
        rst_core_n = 1'b0;
        #(CORE_RESET_NS);
        rst_core_n = 1'b1;
        if (desc_ready !== 1'b0) begin
            fail("desc_ready high after a core reset in capture mode");
        end
        short_capture();
        if (desc_ready !== 1'b1) begin
            fail("desc_ready low after a core reset and a capture");
        end

        test_mode_leave();
        out_check = 1'b1;
        segment_run(1);

        // Capture requests without shift in mid-decode. Each one gives the top and every slice the same two pulses,
        // so the groups stay in step and the codeword finishes with its tag, status and beat count. Its bits are not
        // judged: the Q buffer's clock gates take test_mode as their test enable, so every capture pulse writes each
        // latch entry. The LLRs are noise, so decoding fails at the limit whatever the entries then hold.
        segment_start(2);
        while (beat_next < beat_end) begin
            @(posedge clk_core);
        end
        data_check = 1'b0;
        for (int pause = 0; pause < 3; pause++) begin
            core_cycles(100 + $urandom_range(150));
            capture_pause(3);
        end
        segment_wait(2);
        data_check = 1'b1;
    endtask

    // Test mode entered and left again with short capture requests only, no shift and no reset
    task automatic capture_pause(input int requests);
        traffic_on = 1'b0;
        manual_ready = 0;
        core_cycles(2);
        test_mode_enter();
        core_cycles(4);
        repeat (requests) begin
            short_capture();
        end
        random_delay(core_period);
        test_mode = 1'b0;
        random_delay(core_period);
        $asserton(0, dut);
        manual_ready = -1;
        traffic_on = 1'b1;
    endtask

    // A capture request with no shift: scan_en falls before the ring's start delay has passed. The controller must
    // see its grant taken up by the sequencer and then released, and each crossing into tck takes two tck edges and
    // an answer on the third, so the ports stand still for four tck periods after scan_en falls.
    task automatic short_capture();
        logic [118:0] frozen;
        @(posedge tck);
        #(tck_period / 4.0);
        scan_en = 1'b1;
        @(posedge tck);
        #(tck_period / 4.0);
        scan_en = 1'b0;
        frozen = quiet_ports();
        #(4.0 * tck_period);
        if (quiet_ports() !== frozen) begin
            fail("a port moved within four tck periods of a short capture request");
        end
        core_cycles(100);
    endtask

    // resets alone, together and across the register loop
    task automatic run_resets();
        logic [31:0] value;
        logic [63:0] unused;
        int step;
        set_irq_enable(32'h0F);

        // core reset in mid-traffic; the kept CONTROL returns to the core
        segment_start(0);
        while (out_next < field(0, F_OUT_FIRST) + 3) begin
            @(posedge clk_core);
        end
        random_delay(40.0 * core_period);
        core_reset(1'b1);
        segment_start(1, 1'b0, 1'b1);
        hclk_cycles(LOOP_BOUND + 4);
        counters_rebase();
        reg_expect(CONTROL, 32'hFFFFFFFF, 32'h131, "CONTROL kept across the core reset");
        reg_expect(IRQ_ENABLE, IRQ_FIELDS, 32'h0F, "IRQ_ENABLE kept across the core reset");
        segment_wait(1);

        // AHB reset in mid-traffic: decoding goes on, registers return to their reset values
        segment_start(2);
        while (out_next < field(2, F_OUT_FIRST) + 4) begin
            @(posedge clk_core);
        end
        random_delay(20.0 * core_period);
        fork
            ahb_reset();
            begin
                logic [31:0] ignored;
                random_delay(10.0);
                u_ahb.transfer(1'b1, IRQ_ENABLE, 32'h1F, 3'b010, 2'b10, 1'b1, 1'b1, ignored);
            end
        join
        first_cycle_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE in the first cycle after the AHB reset");
        reg_expect(CONTROL, 32'hFFFFFFFF, CONTROL_RESET, "CONTROL after the AHB reset");
        set_irq_enable(32'h0F);
        reg_expect(IRQ_ENABLE, IRQ_FIELDS, 32'h0F, "IRQ_ENABLE written after the AHB reset");
        segment_wait(2);
        segment_run(3);

        // TAP reset in mid-scan and mid-traffic
        segment_start(4);
        tap_instruction(IR_BYPASS);
        fork
            u_tap.scan_dr(64, {$urandom, $urandom}, 1'b0, unused);
            begin
                tck_cycles(20);
                random_delay(tck_period);
                tap_abort();
                tap_reset();
            end
        join
        @(posedge tck);
        @(posedge tck);
        tap_expect_idcode(1'b1, "first scan after the TAP reset");
        segment_wait(4);

        // all resets at their minimum length in mid-traffic, with an AHB transfer and a TAP scan under way,
        // and each port used in the first cycle after its own reset
        segment_start(5);
        tap_instruction(IR_BYPASS);
        while (out_next < field(5, F_OUT_FIRST) + 2) begin
            @(posedge clk_core);
        end
        fork
            u_tap.scan_dr(64, {$urandom, $urandom}, 1'b0, unused);
            begin
                tck_cycles(3);
                segment_abort();
                fork
                    begin
                        core_reset(1'b0);
                        segment_start(6, 1'b0, 1'b1);
                    end
                    begin
                        logic [31:0] ignored;
                        u_ahb.read(STATUS, ignored);
                    end
                    begin
                        random_delay(12.0);
                        ahb_reset();
                        first_cycle_read(CONTROL, CONTROL_RESET, "CONTROL in the first cycle after all resets");
                    end
                    begin
                        random_delay(12.0);
                        u_tap.abort = 1'b1;
                        tap_reset();
                        u_tap.abort = 1'b0;
                        @(posedge tck);
                        @(posedge tck);
                        tap_expect_idcode(1'b1, "first scan after all resets");
                    end
                join
            end
        join
        reg_expect(IRQ_ENABLE, IRQ_FIELDS, 32'h0, "IRQ_ENABLE after all resets");
        hclk_cycles(LOOP_BOUND + 4);
        counters_rebase();
        segment_wait(6);

        // core reset swept over the register loop in steps of an hclk cycle: CONTROL written just before is
        // reloaded after it
        for (step = 0; step < SWEEP_STEPS; step++) begin
            int limit;
            limit = 1 + step % 2;
            reg_write(CONTROL, 32'h101 | (limit << 4));
            core_cycles(2 * step);
            random_delay(core_period);
            core_reset(1'b0);
            hclk_cycles(LOOP_BOUND + 2);
            counters_rebase();
            segment_start(6 + limit, 1'b0);
            segment_wait(6 + limit);
        end

        // AHB reset swept the same way, with a CONTROL write in the first cycle after it
        for (step = 0; step < SWEEP_STEPS; step++) begin
            int limit;
            limit = 1 + step % 2;
            reg_write(CONTROL, 32'h2C1);
            core_cycles(2 * step);
            random_delay(core_period);
            ahb_reset();
            @(posedge hclk);
            @(posedge hclk);
            #(hclk_skew);
            u_ahb.transfer(1'b1, CONTROL, 32'h101 | (limit << 4), 3'b010, 2'b10, 1'b1, 1'b0, value);
            hclk_cycles(LOOP_BOUND);
            segment_start(6 + limit, 1'b0);
            segment_wait(6 + limit);
        end
    endtask

    localparam int STALL_WAIT = 4000;

    task automatic run_registers();
        logic [31:0] value;
        logic [63:0] status;
        real started;
        real finished;
        real duration;

        // reset values
        reg_expect(ID, 32'hFFFFFFFF, ID_VALUE, "ID");
        reg_expect(CONTROL, 32'hFFFFFFFF, CONTROL_RESET, "CONTROL reset value");
        reg_expect(STATUS, 32'hFFFFFFFF, 32'h0, "STATUS reset value");
        reg_expect(ERROR, 32'hFFFFFFFF, 32'h0, "ERROR reset value");
        reg_expect(IRQ_ENABLE, 32'hFFFFFFFF, 32'h0, "IRQ_ENABLE reset value");
        reg_expect(CODEWORDS, 32'hFFFFFFFF, 32'h0, "CODEWORDS reset value");
        reg_expect(FAILURES, 32'hFFFFFFFF, 32'h0, "FAILURES reset value");
        reg_expect(BIST_CONTROL, 32'hFFFFFFFF, 32'h0, "BIST_CONTROL reads");
        reg_expect(BIST_FAIL, 32'hFFFFFFFF, 32'h0, "BIST_FAIL reset value");

        // access types
        reg_write(ID, 32'hFFFFFFFF);
        reg_expect(ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
        reg_write(STATUS, 32'hFFFFFFFF);
        reg_write(ERROR, 32'hFFFFFFFF);
        reg_write(CODEWORDS, 32'hFFFFFFFF);
        reg_write(FAILURES, 32'hFFFFFFFF);
        reg_write(BIST_FAIL, 32'hFFFFFFFF);
        hclk_cycles(2 * LOOP_BOUND + 4);
        reg_expect(STATUS, 32'hFFFFFFFF, 32'h0, "STATUS after a write");
        reg_expect(ERROR, 32'hFFFFFFFF, 32'h0, "ERROR after writing ones");
        reg_expect(CODEWORDS, 32'hFFFFFFFF, 32'h0, "CODEWORDS after a write");
        reg_expect(FAILURES, 32'hFFFFFFFF, 32'h0, "FAILURES after a write");
        reg_expect(BIST_FAIL, 32'hFFFFFFFF, 32'h0, "BIST_FAIL after a write");
        u_ahb.write_then_read(CONTROL, 32'hFFFFFFFF, value);
        if ((value & CONTROL_FIELDS) !== CONTROL_FIELDS) begin
            fail($sformatf("CONTROL read right behind its write gives %h", value));
        end
        u_ahb.write_then_read(CONTROL, 32'h00000000, value);
        if ((value & CONTROL_FIELDS) !== 32'h0) begin
            fail($sformatf("CONTROL read right behind its write gives %h", value));
        end
        reg_write(CONTROL, CONTROL_RESET);
        reg_expect(CONTROL, 32'hFFFFFFFF, CONTROL_RESET, "CONTROL written back");
        reg_write(IRQ_ENABLE, 32'hFFFFFFFF);
        reg_expect(IRQ_ENABLE, IRQ_FIELDS, IRQ_FIELDS, "IRQ_ENABLE after writing ones");
        irq_enable_shadow = IRQ_FIELDS;
        hclk_cycles(4);
        expect_irq(4'h0, "irq with every enable set and nothing pending");
        set_irq_enable(32'h0);
        reg_expect(IRQ_ENABLE, IRQ_FIELDS, 32'h0, "IRQ_ENABLE after writing zeros");

        // addresses not listed, sizes other than a word, idle and unselected transfers
        foreach (UNLISTED[index]) begin
            reg_write(UNLISTED[index], 32'hFFFFFFFF);
            reg_expect(UNLISTED[index], 32'hFFFFFFFF, 32'h0, $sformatf("address %03h not listed", UNLISTED[index]));
        end
        u_ahb.transfer(1'b1, CONTROL, 32'h0, 3'b000, 2'b10, 1'b1, 1'b1, value);
        u_ahb.transfer(1'b1, CONTROL, 32'h0, 3'b001, 2'b10, 1'b1, 1'b1, value);
        u_ahb.transfer(1'b1, IRQ_ENABLE, 32'h1F, 3'b010, 2'b00, 1'b1, 1'b1, value);
        u_ahb.transfer(1'b1, IRQ_ENABLE, 32'h1F, 3'b010, 2'b01, 1'b1, 1'b1, value);
        u_ahb.transfer(1'b1, IRQ_ENABLE, 32'h1F, 3'b010, 2'b10, 1'b0, 1'b1, value);
        u_ahb.transfer(1'b0, ID, 32'h0, 3'b000, 2'b10, 1'b1, 1'b1, value);
        if (value !== 32'h0) begin
            fail($sformatf("byte read of ID gives %h", value));
        end
        u_ahb.transfer(1'b0, ID, 32'h0, 3'b001, 2'b10, 1'b1, 1'b1, value);
        if (value !== 32'h0) begin
            fail($sformatf("halfword read of ID gives %h", value));
        end
        reg_expect(CONTROL, 32'hFFFFFFFF, CONTROL_RESET, "CONTROL after byte and halfword writes");
        reg_expect(IRQ_ENABLE, 32'hFFFFFFFF, 32'h0, "IRQ_ENABLE after idle, busy and unselected writes");

        // TAP: IDCODE by default, instruction capture, bypass on every unused code, reset by TMS
        tap_expect_idcode(1'b1, "IDCODE after trst_n");
        tap_instruction(IR_BYPASS);
        tap_expect_bypass("BYPASS");
        foreach (UNUSED_CODES[index]) begin
            tap_instruction(UNUSED_CODES[index]);
            tap_expect_bypass($sformatf("instruction %b", UNUSED_CODES[index]));
        end
        tap_instruction(IR_IDCODE);
        tap_expect_idcode(1'b0, "IDCODE instruction");
        tap_instruction(IR_BYPASS);
        u_tap.reset_by_tms();
        tap_expect_idcode(1'b0, "IDCODE after five TMS high");
        tap_bist_status(status);
        if (status[32:0] !== 33'h0) begin
            fail($sformatf("BIST_STATUS reads %h before any BIST", status[32:0]));
        end

        // enable cleared while a codeword decodes: it finishes, the next ones wait in the banks
        segment_start(0);
        while (beat_next < beats_through(0, 1)) begin
            @(posedge clk_core);
        end
        core_cycles(200);
        reg_write(CONTROL, 32'h180);
        while (out_next < outputs_through(0, 1)) begin
            @(posedge clk_core);
        end
        core_cycles(1500);
        if (out_next != outputs_through(0, 1)) begin
            fail("a codeword was decoded with enable at 0");
        end
        if (beat_next < beats_through(0, 2)) begin
            fail($sformatf("with enable at 0 only %0d beats were taken", beat_next - field(0, F_BEAT_FIRST)));
        end
        if (desc_next != desc_end) begin
            fail("with enable at 0 the descriptors were not taken");
        end
        reg_expect(STATUS, 32'h1, 32'h1, "STATUS busy with codewords waiting");
        reg_write(CONTROL, CONTROL_RESET);
        segment_wait(0);

        // max_iterations and beta
        for (int number = 1; number <= 4; number++) begin
            segment_run(number);
        end

        // BIST from AHB: the ports stay quiet, both sides read the same passing result
        set_irq_enable(32'h10);
        reg_write(BIST_CONTROL, 32'h1);
        started = u_ahb.data_phase_time;
        bist_wait(finished);
        duration = finished - started;
        $display("[%0t] BIST took about %0.0f ns from the AHB start", $time, duration);
        bist_results("BIST started from AHB");
        if (duration < (MARCH_CYCLES + QBUF_CYCLES) * core_period
            || duration > (MARCH_CYCLES + BIST_EXTRA_CYCLES) * core_period + (2 * LOOP_BOUND + 8) * hclk_period) begin
            fail($sformatf("BIST took %0.0f ns, %0d cycles of March C- and Q buffer patterns expected", duration,
                           MARCH_CYCLES + QBUF_CYCLES));
        end

        // decoding after the BIST leaves its results standing
        counters_rebase();
        segment_run(5);
        bist_results("BIST results after decoding");

        // BIST from the TAP, with an AHB start while it runs. It follows decoding, so that the March starts with
        // the macros' outputs still holding the decoder's last reads.
        tap_bist_start();
        started = u_tap.update_time;
        fork
            bist_wait(finished);
            begin
                #(duration / 2.0);
                reg_write(BIST_CONTROL, 32'h1);
                tap_bist_status(status);
                if (status[1:0] !== 2'b01) begin
                    fail($sformatf("TAP BIST_STATUS reads running %b done %b while it runs", status[0], status[1]));
                end
            end
        join
        if (finished - started > duration + 2000.0) begin
            fail($sformatf("BIST took %0.0f ns with a second start, %0.0f ns alone", finished - started, duration));
        end
        bist_results("BIST started from the TAP");

        set_irq_enable(32'h0);
        hclk_cycles(4);
        expect_irq(4'h0, "irq with the bist_done enable cleared");

        // BIST from AHB while one decoded beat, all that the decoder holds, is stalled by out_ready low. The beat is
        // lost, and out_last, out_tag and out_status must read 0 from the first cycle that out_valid is low.
        counters_rebase();
        manual_ready = 0;
        segment_start(6);
        for (int cycle = 0; cycle < STALL_WAIT && out_valid !== 1'b1; cycle++) begin
            @(posedge clk_core);
        end
        if (out_valid !== 1'b1) begin
            fail("the codeword to be stalled offered no beat");
        end
        core_cycles(20);
        note($sformatf("BIST started with a beat of tag %02h and status %02h stalled", out_tag, out_status));
        hold_check = 1'b0;
        reg_write(BIST_CONTROL, 32'h1);
        segment_abort();
        bist_wait(finished);
        manual_ready = -1;
        bist_results("BIST started with a beat stalled at the output");
        counters_rebase();
        segment_run(7);

        // the core reset clears the results
        core_reset(1'b0);
        hclk_cycles(LOOP_BOUND + 4);
        bist_done_shadow = 0;
        reg_expect(STATUS, 32'hE, 32'h0, "STATUS BIST bits after a core reset");
        tap_bist_status(status);
        if (status[32:0] !== 33'h0) begin
            fail($sformatf("BIST_STATUS reads %h after a core reset", status[32:0]));
        end
    endtask

    // Memory test started while a long codeword decodes, from AHB and from the TAP in turn, a seeded number of cycles
    // after the codeword's last LLR beat. The codeword is lost, and two short codewords follow the test.
    localparam int BIST_ROUNDS = 4;
    localparam int BIST_DELAY_LOW [BIST_ROUNDS] = '{100, 1500, 4000, 6500};
    localparam int BIST_DELAY_HIGH [BIST_ROUNDS] = '{400, 3500, 6000, 8000};

    // The TAP's instruction must already be BIST_CONTROL, so that the start is one short scan.
    task automatic bist_start_from(input bit from_tap);
        logic [63:0] unused;
        if (from_tap) begin
            u_tap.scan_dr(1, 64'h1, 1'b0, unused);
        end else begin
            reg_write(BIST_CONTROL, 32'h1);
        end
    endtask

    task automatic run_bist_traffic();
        real finished;
        int delay;
        bit from_tap;
        longint unsigned last_beat;
        string port;

        for (int round = 0; round < BIST_ROUNDS; round++) begin
            from_tap = round % 2 == 1;
            port = from_tap ? "the TAP" : "AHB";
            delay = int'($urandom_range(BIST_DELAY_HIGH[round], BIST_DELAY_LOW[round]));
            if (from_tap) begin
                tap_instruction(IR_BIST_CONTROL);
            end
            segment_start(2 * round);
            while (beat_next < beat_end) begin
                @(posedge clk_core);
            end
            last_beat = core_cycle;
            core_cycles(delay);
            hold_check = 1'b0;
            bist_start_from(from_tap);
            note($sformatf("memory test started from %s %0d cycles after the long codeword's last LLR beat", port,
                           core_cycle - last_beat));
            segment_abort();
            bist_wait(finished);
            bist_results($sformatf("BIST started from %s while a codeword decodes", port));
            counters_rebase();
            segment_start(2 * round + 1);
            segment_wait(2 * round + 1, 1'b1, 1'b1, 1'b1);
        end
    endtask

    // Poll STATUS until bist_done. A snapshot can be LOOP_BOUND cycles old, so the ports are judged quiet from the
    // start up to that long before the last read that still showed the BIST running.
    realtime port_activity = 0;
    bit watch_ports = 0;

    always @(posedge clk_core) begin
        if (watch_ports && port_activity == 0 && (llr_ready || desc_ready || out_valid)) begin
            port_activity = $realtime;
        end
    end

    task automatic bist_wait(output real finished);
        logic [31:0] value;
        realtime running_read;
        int polls;
        hold_check = 1'b0;
        hclk_cycles(LOOP_BOUND + 2);
        port_activity = 0;
        watch_ports = 1'b1;
        running_read = 0;
        polls = 0;
        forever begin
            reg_read(STATUS, value);
            if (value[2]) begin
                break;
            end
            if (value[1]) begin
                running_read = u_ahb.data_phase_time;
            end else begin
                fail($sformatf("STATUS reads %h after a BIST start", value));
            end
            polls++;
            if (polls > 20000) begin
                give_up("the BIST did not finish");
            end
            hclk_cycles(4);
        end
        finished = $realtime;
        watch_ports = 1'b0;
        hold_check = 1'b1;
        bist_done_shadow = 1;
        if (running_read == 0) begin
            fail("STATUS never showed the BIST running");
        end else if (port_activity != 0 && port_activity < running_read - LOOP_BOUND * hclk_period) begin
            fail($sformatf("a port was ready or valid at %0t while the BIST ran", port_activity));
        end
        if (value[3] !== 1'b0 || value[1] !== 1'b0) begin
            fail($sformatf("STATUS reads %h when the BIST is done", value));
        end
    endtask

    task automatic bist_results(input string what);
        logic [31:0] fail_bits;
        logic [63:0] status;
        hclk_cycles(LOOP_BOUND + 4);
        reg_expect(STATUS, 32'hF, 32'h4, $sformatf("%s: STATUS", what));
        reg_read(BIST_FAIL, fail_bits);
        if (fail_bits !== 32'h0) begin
            fail($sformatf("%s: BIST_FAIL reads %h", what, fail_bits));
        end
        tap_bist_status(status);
        if (status[32:0] !== {fail_bits[29:0], 3'b010}) begin
            fail($sformatf("%s: TAP BIST_STATUS reads %h, the registers show done with BIST_FAIL %h", what,
                           status[32:0], fail_bits));
        end
        expect_irq(4'h0, $sformatf("%s: irq", what));
    endtask

    // settings and dispatch
    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 8.0;
        end
        void'($urandom(seed));
        $timeformat(-9, 1, " ns", 12);

        // Clock phases from the seed. The runs about resets, registers and test modes let hclk and tck drift
        // against clk_core. The traffic runs put hclk edges on clk_core edges at a seeded phase, because every
        // extra time step costs the simulator a pass over the latch arrays.
        core_offset = 0.5 + real'($urandom_range(700)) / 100.0;
        tck_offset = 0.7 + real'($urandom_range(4800)) / 100.0;
        if (test_name inside {"resets", "registers", "capture", "shift_workload"}) begin
            hclk_offset = 0.3 + real'($urandom_range(1500)) / 100.0;
            hclk_period = 16.0 * (1.0 + real'(int'($urandom_range(6)) - 3) / 1000.0);
            tck_period = 50.0 * (1.0 + real'(int'($urandom_range(6)) - 3) / 1000.0);
        end else begin
            hclk_offset = core_offset + core_period / 2.0 * real'($urandom_range(3));
            hclk_period = 2.0 * core_period;
        end
        // Inputs change with the falling clock edge, which saves the simulator a time step per cycle.
        core_skew = core_period / 2.0;
        hclk_skew = hclk_period / 2.0;
        u_ahb.skew = hclk_skew;

        case (test_name)
            "workload": watchdog_us = 1000.0;
            "shift_workload": watchdog_us = 150.0;
            "codes": watchdog_us = 500.0;
            "bursts": watchdog_us = 450.0;
            "backpressure": watchdog_us = 500.0;
            "limit": watchdog_us = 350.0;
            "early_stop": watchdog_us = 450.0;
            "resets": watchdog_us = 550.0;
            "registers": watchdog_us = 650.0;
            "capture": watchdog_us = 150.0;
            "clean": watchdog_us = 200.0;
            "bist_traffic": watchdog_us = 800.0;
            "rows": watchdog_us = 1000.0;
            default: watchdog_us = 10.0;
        endcase

        // vectors of a decoder at another slice size come from a build folder
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases/";
        end
        $readmemh({cases, test_name, "_desc.hex"}, desc_memory);
        $readmemh({cases, test_name, "_llr.hex"}, beat_memory);
        $readmemh({cases, test_name, "_out.hex"}, out_memory);
        $readmemh({cases, test_name, "_seg.hex"}, segment_memory);
        $display("test %s, seed %0d: clk_core %0.3f ns, hclk %0.3f ns, tck %0.3f ns, offsets %0.2f %0.2f %0.2f ns",
                 test_name, seed, core_period, hclk_period, tck_period, core_offset, hclk_offset, tck_offset);

        #0.1;
        clocks_on = 1;
        power_on();

        case (test_name)
            "workload": run_workload();
            "shift_workload": run_shift_workload();
            "codes": run_codes();
            "bursts": run_bursts();
            "backpressure": run_backpressure();
            "limit": run_limit();
            "early_stop": run_early_stop();
            "resets": run_resets();
            "registers": run_registers();
            "capture": run_capture();
            "clean": run_clean();
            "bist_traffic": run_bist_traffic();
            "rows": run_rows();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        core_cycles(100);
        finish_run();
    end

    initial begin : watchdog
        while (!clocks_on) begin
            #1;
        end
        #(watchdog_us * 1000.0);
        give_up($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    end

endmodule

`default_nettype wire
