// Unit test of the BIST controller with three real wrappers and stand-ins for the slices' engines
`timescale 1ns/1ps
`default_nettype none

module tb_bist;

    reg         clk = 1'b0;
    reg         rst_pin = 1'b1;
    wire        rst_n;
    reg         start_register = 1'b0;
    reg         start_tap = 1'b0;
    wire        flush;
    wire        bist_active;
    wire        bist_enable;
    wire        bist_write;
    wire        bist_read;
    wire [8:0]  bist_address;
    wire        bist_data;
    wire        bist_clear;
    wire [2:0]  wrapper_fail;
    wire        slice_start;
    reg  [3:0]  slice_done = 4'd0;
    reg  [15:0] slice_fail = 16'd0;
    wire        running;
    wire        done;
    wire        fail;
    wire [29:0] fail_vector;

    int         errors = 0;

    initial forever #4 clk = ~clk;

    reset_sync u_reset (.clk(clk), .rst_in_n(rst_pin), .test_mode(1'b0), .rst_out_n(rst_n));

    // Wrappers at three of the fourteen positions: bank macro 0, bank macro 11, descriptor queue
    wire [13:0] macro_fail = {wrapper_fail[2], 1'b0, wrapper_fail[1], 10'd0, wrapper_fail[0]};

    ldpc_bist dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .start_register (start_register),
        .start_tap      (start_tap),
        .flush          (flush),
        .bist_active    (bist_active),
        .bist_enable    (bist_enable),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .macro_fail     (macro_fail),
        .slice_start    (slice_start),
        .slice_done     (slice_done),
        .slice_fail     (slice_fail),
        .running        (running),
        .done           (done),
        .fail           (fail),
        .fail_vector    (fail_vector)
    );

    sram_1p #(.DEPTH(512), .WIDTH(64)) u_bank0 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .enable (1'b0), .write (1'b0), .address (9'd0), .write_data (64'd0),
        .write_mask (64'd0), .read_data (),
        .bist_enable (bist_enable), .bist_write (bist_write), .bist_read (bist_read), .bist_address (bist_address),
        .bist_data (bist_data), .bist_clear (bist_clear), .bist_fail (wrapper_fail[0])
    );

    sram_1p #(.DEPTH(512), .WIDTH(64)) u_bank11 (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .enable (1'b0), .write (1'b0), .address (9'd0), .write_data (64'd0),
        .write_mask (64'd0), .read_data (),
        .bist_enable (bist_enable), .bist_write (bist_write), .bist_read (bist_read), .bist_address (bist_address),
        .bist_data (bist_data), .bist_clear (bist_clear), .bist_fail (wrapper_fail[1])
    );

    sram_1p #(.DEPTH(64), .WIDTH(64)) u_queue (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .enable (1'b0), .write (1'b0), .address (6'd0), .write_data (64'd0),
        .write_mask (64'd0), .read_data (),
        .bist_enable (bist_enable), .bist_write (bist_write), .bist_read (bist_read), .bist_address (bist_address),
        .bist_data (bist_data), .bist_clear (bist_clear), .bist_fail (wrapper_fail[2])
    );

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("%t ERROR %s", $realtime, message);
        end
    endtask

    // Slice engines: done falls at the start and rises after a set number of cycles
    int slice_cycles [4] = '{3000, 5400, 6200, 100};
    reg [15:0] slice_fail_plan = 16'd0;
    for (genvar s = 0; s < 4; s++) begin : g_slice
        int count = 0;
        always @(posedge clk) begin
            if (slice_start) begin
                slice_done[s] <= 1'b0;
                slice_fail[4 * s +: 4] <= 4'd0;
                count <= slice_cycles[s];
            end else if (count > 1) begin
                count <= count - 1;
            end else if (count == 1) begin
                count <= 0;
                slice_done[s] <= 1'b1;
                slice_fail[4 * s +: 4] <= slice_fail_plan[4 * s +: 4];
            end
        end
    end

    // Expected March C- operations at a macro of a given depth, as {write, read, address, data}
    typedef struct packed { bit write; bit read; bit [8:0] address; bit data; } op_t;

    function automatic void march(input int depth, ref op_t ops [$]);
        ops.delete();
        for (int a = 0; a < 512; a++) if (a < depth) ops.push_back('{1, 0, 9'(a), 0});
        for (int a = 0; a < 512; a++) if (a < depth) begin ops.push_back('{0, 1, 9'(a), 0}); ops.push_back('{1, 0, 9'(a), 1}); end
        for (int a = 0; a < 512; a++) if (a < depth) begin ops.push_back('{0, 1, 9'(a), 1}); ops.push_back('{1, 0, 9'(a), 0}); end
        for (int a = 511; a >= 0; a--) if (a < depth) begin ops.push_back('{0, 1, 9'(a), 0}); ops.push_back('{1, 0, 9'(a), 1}); end
        for (int a = 511; a >= 0; a--) if (a < depth) begin ops.push_back('{0, 1, 9'(a), 1}); ops.push_back('{1, 0, 9'(a), 0}); end
        for (int a = 0; a < 512; a++) if (a < depth) ops.push_back('{0, 1, 9'(a), 0});
    endfunction

    // Operations seen at the macro pins of bank 0 and the queue, and the idle rule around A_BIST_EN
    op_t seen_bank [$];
    op_t seen_queue [$];
    bit  enable_last = 1'b0;
    bit  busy_last = 1'b0;
    bit  enable_changed = 1'b0;
    int  flush_pulses = 0;
    bit  flush_last = 1'b0;

    bit  reset_seen = 1'b0;
    always @(negedge rst_n) reset_seen = 1'b1;

    always @(posedge clk) if (rst_n) begin
        bit busy;
        busy = u_bank0.bist_men_q | u_bank11.bist_men_q | u_queue.bist_men_q;
        if (u_bank0.bist_men_q) begin
            seen_bank.push_back('{u_bank0.bist_wen_q, u_bank0.bist_ren_q, u_bank0.bist_addr_q, u_bank0.bist_data_q});
            check(u_bank0.bist_wen_q ^ u_bank0.bist_ren_q, "bank macro: read and write together");
        end
        if (u_queue.bist_men_q) begin
            seen_queue.push_back('{u_queue.bist_wen_q, u_queue.bist_ren_q, {3'd0, u_queue.bist_addr_q}, u_queue.bist_data_q});
        end
        if (busy && !bist_enable) check(1'b0, "BIST access with A_BIST_EN low");
        if (reset_seen) begin
            reset_seen     = 1'b0;
            enable_changed = 1'b0;
        end else if (bist_enable != enable_last) begin
            check(!busy && !busy_last, "A_BIST_EN changed next to a macro access");
            enable_changed = 1'b1;
        end else if (enable_changed) begin
            check(!busy, "macro access in the cycle after an A_BIST_EN change");
            enable_changed = 1'b0;
        end
        enable_last = bist_enable;
        busy_last   = busy;
        if (flush && !flush_last) flush_pulses++;
        flush_last = flush;
    end

    task automatic run_bist(input bit [1:0] sources, output int cycles);
        op_t expected [$];
        int  start_flushes = flush_pulses;
        seen_bank.delete();
        seen_queue.delete();
        @(posedge clk);
        #1;
        start_register = sources[0];
        start_tap      = sources[1];
        @(posedge clk);
        #1;
        start_tap      = 1'b0;
        start_register = 1'b0;
        check(flush === 1'b1 && bist_active === 1'b1 && running === 1'b1 && done === 1'b0, "flush and running after a start");
        cycles = 1;
        while (!done && cycles < 20000) begin
            @(posedge clk);
            #1;
            cycles++;
            check(bist_active === 1'b1 || done === 1'b1, "bist_active through the run");
            check(flush === bist_active, "flush held with bist_active");
        end
        check(done === 1'b1 && running === 1'b0 && bist_active === 1'b0, "done at the end");
        check(flush === 1'b0 && flush_pulses == start_flushes + 1, "one flush, released at done");
        march(512, expected);
        check(seen_bank.size() == expected.size(), $sformatf("bank macro saw %0d operations", seen_bank.size()));
        foreach (expected[i]) begin
            if (i < seen_bank.size() && seen_bank[i] != expected[i]) begin
                check(1'b0, $sformatf("bank operation %0d is %p, expected %p", i, seen_bank[i], expected[i]));
                break;
            end
        end
        march(64, expected);
        check(seen_queue.size() == expected.size(), $sformatf("queue macro saw %0d operations", seen_queue.size()));
        foreach (expected[i]) begin
            if (i < seen_queue.size() && seen_queue[i] != expected[i]) begin
                check(1'b0, $sformatf("queue operation %0d is %p, expected %p", i, seen_queue[i], expected[i]));
                break;
            end
        end
    endtask

    initial begin
        int cycles;
        #1;
        rst_pin = 1'b0;
        #30;
        rst_pin = 1'b1;
        repeat (5) @(posedge clk);

        // A clean run
        run_bist(2'b01, cycles);
        check(fail === 1'b0 && fail_vector === 30'd0, $sformatf("clean run failed %h", fail_vector));
        $display("BIST run takes %0d cycles", cycles);

        // Stuck bits in bank macro 11 and the queue, and fails from two slices
        force u_bank11.macro_dout[17] = 1'b1;
        force u_queue.macro_dout[63] = 1'b0;
        slice_fail_plan = 16'h8001;
        run_bist(2'b10, cycles);
        release u_bank11.macro_dout[17];
        release u_queue.macro_dout[63];
        check(fail === 1'b1, "fail with stuck bits");
        check(fail_vector === {16'h8001, 14'h2800}, $sformatf("fail vector %h", fail_vector));

        // Results stay, and a start while running is ignored
        repeat (50) @(posedge clk);
        check(done === 1'b1 && fail_vector === {16'h8001, 14'h2800}, "results kept");
        slice_fail_plan = 16'd0;
        fork
            run_bist(2'b01, cycles);
            begin
                repeat (300) @(posedge clk);
                #1;
                start_tap = 1'b1;
                @(posedge clk);
                #1;
                start_tap = 1'b0;
                repeat (2000) @(posedge clk);
                #1;
                start_register = 1'b1;
                @(posedge clk);
                #1;
                start_register = 1'b0;
            end
        join
        check(fail === 1'b0 && fail_vector === 30'd0, "clean run after a failing one");

        // Both starts in one cycle give one run
        run_bist(2'b11, cycles);
        check(done === 1'b1, "run from two starts");

        // A core reset in the middle of a run clears it
        slice_fail_plan = 16'h0010;
        fork
            begin
                @(posedge clk);
                #1;
                start_tap = 1'b1;
                @(posedge clk);
                #1;
                start_tap = 1'b0;
            end
        join
        repeat (1000) @(posedge clk);
        rst_pin = 1'b0;
        #32;
        rst_pin = 1'b1;
        repeat (3) @(posedge clk);
        #1;
        check(running === 1'b0 && done === 1'b0 && fail === 1'b0 && fail_vector === 30'd0 && bist_enable === 1'b0,
              "core reset clears the BIST");
        repeat (6000) @(posedge clk);
        check(done === 1'b0, "no result after a reset in the run");

        if (errors != 0) $fatal(1, "tb_bist FAILED with %0d errors", errors);
        $display("tb_bist PASSED");
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "tb_bist timed out");
    end

endmodule

`default_nettype wire
