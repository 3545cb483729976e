// Unit test of the register block: AHB accesses, loop latencies, snapshot age and both resets
`timescale 1ns/1ps
`default_nettype none

module tb_regs;

    localparam realtime HCLK_HALF = 8.0;
    localparam int      LIMIT     = 24;

    reg         hclk = 1'b0;
    reg         clk_core = 1'b0;
    reg         hresetn_pin = 1'b1;
    reg         rst_core_pin = 1'b1;
    wire        hresetn_sync;
    wire        rst_core_sync;

    reg         hsel = 1'b0;
    reg  [11:0] haddr = 12'd0;
    reg  [1:0]  htrans = 2'd0;
    reg         hwrite = 1'b0;
    reg  [2:0]  hsize = 3'd2;
    reg  [31:0] hwdata = 32'd0;
    wire        hreadyout;
    wire [31:0] hrdata;
    wire        hresp;
    wire        irq;

    wire        cfg_enable;
    wire [3:0]  cfg_max_iterations;
    wire [1:0]  cfg_beta;
    wire        bist_start;
    reg         core_busy = 1'b0;
    reg         err_tag = 1'b0;
    reg         err_open = 1'b0;
    reg         err_length = 1'b0;
    reg         err_descriptor = 1'b0;
    reg         cnt_codeword = 1'b0;
    reg         cnt_failure = 1'b0;
    reg         bist_running = 1'b0;
    reg         bist_done = 1'b0;
    reg         bist_fail = 1'b0;
    reg  [29:0] bist_fail_vector = 30'd0;

    int         errors = 0;
    realtime    core_half = 4.0;

    // Clocks: the core clock drifts against hclk so that every phase is met
    initial begin
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    int core_half_ps;

    initial begin
        int phase_ps;
        if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 1300;
        if ($value$plusargs("core_half_ps=%d", core_half_ps)) core_half = core_half_ps / 1000.0;
        #(phase_ps / 1000.0);
        forever #(core_half) clk_core = ~clk_core;
    end

    reset_sync u_hreset (.clk(hclk), .rst_in_n(hresetn_pin), .test_mode(1'b0), .rst_out_n(hresetn_sync));
    reset_sync u_creset (.clk(clk_core), .rst_in_n(rst_core_pin), .test_mode(1'b0), .rst_out_n(rst_core_sync));

    ldpc_regs dut (
        .hclk               (hclk),
        .hresetn            (hresetn_sync),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (1'b1),
        .hreadyout          (hreadyout),
        .hrdata             (hrdata),
        .hresp              (hresp),
        .irq                (irq),
        .clk                (clk_core),
        .rst_n              (rst_core_sync),
        .cfg_enable         (cfg_enable),
        .cfg_max_iterations (cfg_max_iterations),
        .cfg_beta           (cfg_beta),
        .bist_start         (bist_start),
        .core_busy          (core_busy),
        .err_tag            (err_tag),
        .err_open           (err_open),
        .err_length         (err_length),
        .err_descriptor     (err_descriptor),
        .cnt_codeword       (cnt_codeword),
        .cnt_failure        (cnt_failure),
        .bist_running       (bist_running),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .bist_fail_vector   (bist_fail_vector)
    );

    // Reference counters in the core domain, with a history for the snapshot age check
    int unsigned codeword_reference = 0;
    int unsigned failure_reference = 0;
    int unsigned codeword_history [$];
    realtime     history_time [$];
    int          start_pulses = 0;

    always @(posedge clk_core or negedge rst_core_sync) begin
        if (!rst_core_sync) begin
            codeword_reference <= 0;
            failure_reference  <= 0;
        end else begin
            if (cnt_codeword) codeword_reference <= codeword_reference + 1;
            if (cnt_failure) failure_reference <= failure_reference + 1;
            if (bist_start) start_pulses <= start_pulses + 1;
        end
    end

    always @(posedge clk_core) begin
        codeword_history.push_back(codeword_reference);
        history_time.push_back($realtime);
        if (codeword_history.size() > 400) begin
            void'(codeword_history.pop_front());
            void'(history_time.pop_front());
        end
    end

    // Smallest reference value seen since a given time
    function automatic int unsigned codewords_since(realtime since);
        int unsigned value = 32'hFFFF_FFFF;
        foreach (history_time[i]) begin
            if (history_time[i] >= since && codeword_history[i] < value) value = codeword_history[i];
        end
        return value;
    endfunction

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("%t ERROR %s", $realtime, message);
        end
    endtask

    // AHB transfer, called just after a rising hclk edge; returns the data phase start time
    realtime data_phase_time;

    task automatic ahb(input bit write, input [11:0] address, input [31:0] data, output [31:0] read_data,
                       input [2:0] size = 3'd2);
        hsel   = 1'b1;
        haddr  = address;
        htrans = 2'b10;
        hwrite = write;
        hsize  = size;
        @(posedge hclk);
        data_phase_time = $realtime;
        #1;
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = data;
        #10;
        read_data = hrdata;
        check(hreadyout === 1'b1 && hresp === 1'b0, "hreadyout or hresp");
        @(posedge hclk);
        #1;
    endtask

    task automatic write_register(input [11:0] address, input [31:0] data);
        logic [31:0] unused;
        ahb(1'b1, address, data, unused);
    endtask

    task automatic read_register(input [11:0] address, output [31:0] data);
        ahb(1'b0, address, 32'd0, data);
    endtask

    task automatic expect_register(input [11:0] address, input [31:0] value, input string name);
        logic [31:0] data;
        read_register(address, data);
        check(data === value, $sformatf("%s read %h, expected %h", name, data, value));
    endtask

    task automatic hclk_cycles(input int count);
        repeat (count) @(posedge hclk);
        #1;
    endtask

    // Core-side pulses, driven after a core edge
    task automatic core_pulse(input int which, input int count);
        repeat (count) begin
            @(posedge clk_core);
            #0.5;
            case (which)
                0: err_tag = 1'b1;
                1: err_open = 1'b1;
                2: err_length = 1'b1;
                3: err_descriptor = 1'b1;
                4: cnt_codeword = 1'b1;
                5: cnt_failure = 1'b1;
                default: ;
            endcase
            @(posedge clk_core);
            #0.5;
            {err_tag, err_open, err_length, err_descriptor, cnt_codeword, cnt_failure} = 6'd0;
        end
    endtask

    // Time from a data phase until the core configuration shows the expected value
    int worst_control = 0;
    int worst_clear = 0;
    int worst_start = 0;
    int worst_snapshot = 0;

    task automatic expect_control(input realtime since, input [6:0] value, input string name);
        realtime limit = since + LIMIT * 2 * HCLK_HALF;
        int cycles;
        while ({cfg_enable, cfg_max_iterations, cfg_beta} !== value && $realtime < limit) @(posedge clk_core);
        cycles = int'(($realtime - since) / (2 * HCLK_HALF)) + 1;
        check({cfg_enable, cfg_max_iterations, cfg_beta} === value,
              $sformatf("%s: core configuration %b, expected %b", name, {cfg_enable, cfg_max_iterations, cfg_beta}, value));
        if (cycles > worst_control) worst_control = cycles;
        @(posedge hclk);
        #1;
    endtask

    // Basic register accesses
    task automatic test_registers();
        logic [11:0] unlisted [6] = '{12'h01C, 12'h028, 12'h002, 12'h104, 12'hFFC, 12'h800};
        logic [31:0] data;
        realtime     since;
        int          pulses;

        expect_register(12'h000, 32'h4C44_5043, "ID");
        expect_register(12'h004, 32'h0000_0181, "CONTROL reset");
        expect_register(12'h008, 32'd0, "STATUS reset");
        expect_register(12'h00C, 32'd0, "ERROR reset");
        expect_register(12'h010, 32'd0, "IRQ_ENABLE reset");
        expect_register(12'h014, 32'd0, "CODEWORDS reset");
        expect_register(12'h018, 32'd0, "FAILURES reset");
        expect_register(12'h020, 32'd0, "BIST_CONTROL reads 0");
        expect_register(12'h024, 32'd0, "BIST_FAIL reset");
        check({cfg_enable, cfg_max_iterations, cfg_beta} === 7'b1_1000_01, "core configuration after reset");

        // CONTROL: reserved bits read 0, out-of-range iterations act as 8
        write_register(12'h004, 32'hFFFF_FFFF);
        since = data_phase_time;
        expect_register(12'h004, 32'h0000_03F1, "CONTROL all ones");
        expect_control(since, 7'b1_1000_11, "CONTROL all ones");
        write_register(12'h004, 32'h0000_0230);
        since = data_phase_time;
        expect_control(since, 7'b0_0011_10, "CONTROL 0x230");
        expect_register(12'h004, 32'h0000_0230, "CONTROL 0x230");
        write_register(12'h004, 32'h0000_0001);
        since = data_phase_time;
        expect_control(since, 7'b1_1000_00, "CONTROL iterations 0");
        write_register(12'h004, 32'h0000_0191);
        since = data_phase_time;
        expect_control(since, 7'b1_1000_01, "CONTROL iterations 9");
        write_register(12'h004, 32'h0000_0171);
        since = data_phase_time;
        expect_control(since, 7'b1_0111_01, "CONTROL iterations 7");

        // Back-to-back write and read of CONTROL, read address phase in the write data phase
        hsel   = 1'b1;
        haddr  = 12'h004;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize  = 3'd2;
        @(posedge hclk);
        #1;
        hwdata = 32'h0000_0121;
        hwrite = 1'b0;
        @(posedge hclk);
        #1;
        hsel   = 1'b0;
        htrans = 2'b00;
        #10;
        check(hrdata === 32'h0000_0121, $sformatf("back-to-back CONTROL read %h", hrdata));
        @(posedge hclk);
        #1;

        // Wrong size and unlisted addresses
        ahb(1'b1, 12'h004, 32'h0000_0000, data, 3'd0);
        ahb(1'b1, 12'h004, 32'h0000_0000, data, 3'd1);
        expect_register(12'h004, 32'h0000_0121, "CONTROL after byte and halfword writes");
        ahb(1'b0, 12'h000, 32'd0, data, 3'd0);
        check(data === 32'd0, "byte read of ID returns 0");
        ahb(1'b0, 12'h000, 32'd0, data, 3'd1);
        check(data === 32'd0, "halfword read of ID returns 0");
        for (int i = 0; i < 6; i++) begin
            logic [11:0] address;
            address = unlisted[i];
            write_register(address, 32'hFFFF_FFFF);
            expect_register(address, 32'd0, $sformatf("unlisted %h", address));
        end
        expect_register(12'h004, 32'h0000_0121, "CONTROL after unlisted writes");
        expect_register(12'h010, 32'd0, "IRQ_ENABLE after unlisted writes");
        write_register(12'h004, 32'h0000_0181);

        // IRQ_ENABLE
        write_register(12'h010, 32'hFFFF_FFFF);
        expect_register(12'h010, 32'h0000_001F, "IRQ_ENABLE all ones");
        write_register(12'h010, 32'h0000_0000);

        // Each ERROR bit: set by a core event, raises irq when enabled, W1C clear
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            core_pulse(bit_index, 1);
            since = $realtime;
            do read_register(12'h00C, data); while (data[bit_index] !== 1'b1 && $realtime < since + 2 * LIMIT * 16);
            check(data === (32'd1 << bit_index), $sformatf("ERROR bit %0d set, read %h", bit_index, data));
            hclk_cycles(2);
            check(irq === 1'b0, "irq with the bit disabled");
            write_register(12'h010, 32'd1 << bit_index);
            hclk_cycles(2);
            check(irq === 1'b1, $sformatf("irq for ERROR bit %0d", bit_index));
            write_register(12'h00C, 32'hFFFF_FFF0 | ~(32'd1 << bit_index));
            hclk_cycles(LIMIT + 2);
            expect_register(12'h00C, 32'd1 << bit_index, "ERROR kept by a write of zero to its bit");
            write_register(12'h00C, 32'd1 << bit_index);
            since = data_phase_time;
            while (dut.u_core.error_flags[bit_index] !== 1'b0 && $realtime < since + LIMIT * 16) @(posedge clk_core);
            check(dut.u_core.error_flags[bit_index] === 1'b0, "ERROR clear reached the core");
            if (int'(($realtime - since) / 16) + 1 > worst_clear) worst_clear = int'(($realtime - since) / 16) + 1;
            do begin
                @(posedge hclk);
                #1;
            end while (dut.u_host.error_copy[bit_index] !== 1'b0 && $realtime < since + LIMIT * 16);
            check($realtime <= since + LIMIT * 16, "cleared ERROR bit reads 0 within the limit");
            expect_register(12'h00C, 32'd0, "ERROR after clear");
            hclk_cycles(2);
            check(irq === 1'b0, "irq after the clear");
            write_register(12'h010, 32'd0);
        end

        // Sticky flags hold several events, and a clear takes only the bits written
        core_pulse(0, 3);
        core_pulse(2, 1);
        hclk_cycles(LIMIT);
        expect_register(12'h00C, 32'h5, "ERROR TAG and LENGTH");
        write_register(12'h00C, 32'h1);
        hclk_cycles(LIMIT);
        expect_register(12'h00C, 32'h4, "ERROR LENGTH left");
        write_register(12'h00C, 32'hF);
        hclk_cycles(LIMIT);
        expect_register(12'h00C, 32'h0, "ERROR all cleared");

        // Counters
        core_pulse(4, 37);
        core_pulse(5, 5);
        hclk_cycles(LIMIT);
        expect_register(12'h014, 32'd37, "CODEWORDS");
        expect_register(12'h018, 32'd5, "FAILURES");

        // STATUS and BIST_FAIL from the core, and the BIST done interrupt
        core_busy = 1'b1;
        hclk_cycles(LIMIT);
        expect_register(12'h008, 32'h1, "STATUS busy");
        core_busy    = 1'b0;
        bist_running = 1'b1;
        hclk_cycles(LIMIT);
        expect_register(12'h008, 32'h2, "STATUS bist_running");
        bist_running     = 1'b0;
        bist_done        = 1'b1;
        bist_fail        = 1'b1;
        bist_fail_vector = 30'h2AAA_5555;
        hclk_cycles(LIMIT);
        expect_register(12'h008, 32'hC, "STATUS bist_done and bist_fail");
        expect_register(12'h024, 32'h2AAA_5555, "BIST_FAIL");
        check(irq === 1'b0, "irq with bist_done disabled");
        write_register(12'h010, 32'h10);
        hclk_cycles(2);
        check(irq === 1'b1, "irq for bist_done");
        write_register(12'h010, 32'h00);
        bist_done        = 1'b0;
        bist_fail        = 1'b0;
        bist_fail_vector = 30'd0;

        // BIST start: exactly one pulse per write of 1
        pulses = start_pulses;
        write_register(12'h020, 32'h0000_0001);
        since = data_phase_time;
        while (start_pulses == pulses && $realtime < since + LIMIT * 16) @(posedge clk_core);
        check(start_pulses == pulses + 1, "BIST start reached the core");
        if (int'(($realtime - since) / 16) + 1 > worst_start) worst_start = int'(($realtime - since) / 16) + 1;
        hclk_cycles(3 * LIMIT);
        check(start_pulses == pulses + 1, "one BIST start pulse");
        write_register(12'h020, 32'h0000_0002);
        hclk_cycles(3 * LIMIT);
        check(start_pulses == pulses + 1, "a write of 0 to bit 0 starts nothing");
    endtask

    // Snapshot age while the counter runs
    task automatic test_snapshot_age(input int reads);
        logic [31:0] data;
        int unsigned lower;
        int          age;
        fork
            core_pulse(4, 4 * reads);
        join_none
        repeat (reads) begin
            read_register(12'h014, data);
            lower = codewords_since(data_phase_time - LIMIT * 16);
            check(data >= lower && data <= codeword_reference,
                  $sformatf("CODEWORDS snapshot %0d outside [%0d, %0d]", data, lower, codeword_reference));
            age = LIMIT + 1;
            for (int i = history_time.size() - 1; i >= 0; i--) begin
                if (codeword_history[i] == data && history_time[i] <= data_phase_time) begin
                    age = int'((data_phase_time - history_time[i]) / 16.0) + 1;
                    break;
                end
            end
            if (age > worst_snapshot) worst_snapshot = age;
        end
        wait fork;
    endtask

    // A reset of one side at a given offset from a request toggle
    task automatic reset_at_offset(input int side, input int offset_ps);
        logic [31:0] data;
        logic [6:0]  control;
        realtime     since;
        int          pulses;

        @(dut.u_host.loop_request);
        #(offset_ps / 1000.0);
        if (side == 0 || side == 2) rst_core_pin = 1'b0;
        if (side == 1 || side == 2) hresetn_pin = 1'b0;
        #(side == 0 ? 32.0 : 64.0);
        rst_core_pin = 1'b1;
        hresetn_pin  = 1'b1;
        @(posedge hclk);
        #1;
        // The first access after the pin rises meets the synchronizer; wait for the synchronized release
        while (!hresetn_sync) begin
            @(posedge hclk);
            #1;
        end
        if (side != 0) begin
            expect_register(12'h004, 32'h0000_0181, "CONTROL after hresetn");
            expect_register(12'h010, 32'h0000_0000, "IRQ_ENABLE after hresetn");
            check(irq === 1'b0, "irq after hresetn");
        end
        if (side == 0) begin
            since = $realtime;
            expect_control(since, {dut.u_host.control_enable, dut.u_host.control_max_iterations,
                                   dut.u_host.control_beta}, "reload after core reset");
        end

        // The loop carries a new CONTROL value and a BIST start
        control = 7'($urandom_range(0, 127));
        if (control[5:2] == 4'd0 || control[5:2] > 4'd8) control[5:2] = 4'd5;
        write_register(12'h004, {22'd0, control[1:0], control[5:2], 3'd0, control[6]});
        since = data_phase_time;
        expect_control(since, control, $sformatf("CONTROL after reset of side %0d at %0d ps", side, offset_ps));
        pulses = start_pulses;
        write_register(12'h020, 32'h1);
        since = data_phase_time;
        while (start_pulses == pulses && $realtime < since + LIMIT * 16) @(posedge clk_core);
        check(start_pulses == pulses + 1, $sformatf("BIST start after reset of side %0d at %0d ps", side, offset_ps));
        core_pulse(4, 3);
        hclk_cycles(LIMIT);
        read_register(12'h014, data);
        check(data == codeword_reference, $sformatf("CODEWORDS %0d after reset, core %0d", data, codeword_reference));
        check(dut.u_core.error_flags == 4'd0, "no error set by a reset");
    endtask

    // A transfer issued while hresetn is low has no effect
    task automatic test_transfer_in_reset();
        logic [31:0] data;
        hresetn_pin = 1'b0;
        hclk_cycles(1);
        write_register(12'h004, 32'h0000_0000);
        write_register(12'h010, 32'h0000_001F);
        write_register(12'h020, 32'h0000_0001);
        hresetn_pin = 1'b1;
        hclk_cycles(3);
        expect_register(12'h004, 32'h0000_0181, "CONTROL written in reset");
        expect_register(12'h010, 32'h0000_0000, "IRQ_ENABLE written in reset");
        read_register(12'h000, data);
        check(data === 32'h4C44_5043, "ID right after the synchronized release");
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        #1;
        hresetn_pin  = 1'b0;
        rst_core_pin = 1'b0;
        #100;
        hresetn_pin  = 1'b1;
        rst_core_pin = 1'b1;
        hclk_cycles(6);

        test_registers();
        test_snapshot_age(60);
        test_transfer_in_reset();

        // Resets swept across the loop, one side at a time and both together
        for (int offset = 0; offset < 120000; offset += 2900) begin
            reset_at_offset(0, offset);
            reset_at_offset(1, offset);
            reset_at_offset(2, offset);
        end
        test_snapshot_age(30);

        $display("worst latency in hclk cycles: CONTROL %0d, ERROR clear %0d, BIST start %0d, snapshot age %0d",
                 worst_control, worst_clear, worst_start, worst_snapshot);
        check(worst_control <= LIMIT && worst_clear <= LIMIT && worst_start <= LIMIT && worst_snapshot <= LIMIT,
              "latency limit");
        if (errors != 0) $fatal(1, "tb_regs FAILED with %0d errors", errors);
        $display("tb_regs PASSED");
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "tb_regs timed out");
    end

endmodule

`default_nettype wire
