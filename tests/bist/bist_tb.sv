// Memory BIST testbench: one start from the TAP or from AHB, the results read back through the same port
`timescale 1ns / 1ps
`default_nettype none

module bist_tb;

    // register map and TAP instructions, as the interface description gives them
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] BIST_CONTROL = 12'h020;
    localparam logic [11:0] BIST_FAIL = 12'h024;
    localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_CAPTURE = 4'b0101;
    localparam int BIST_STATUS_LENGTH = 33;
    localparam int LOOP_BOUND = 24;
    localparam int FAIL_BITS = 30;

    // March C- makes ten accesses to each word, five of them writes
    localparam int MARCH_OPERATIONS = 5;

    // The test takes about 5,700 clk_core cycles; the watchdog allows well over twice that.
    localparam real WATCHDOG_US = 150.0;

    real core_period = 8.0;
    real hclk_period = 16.0;
    real tck_period = 50.0;
    string start_port = "";

    // ports
    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic tck = 1'b0;
    logic rst_core_n = 1'b0;
    logic hresetn = 1'b0;
    logic trst_n = 1'b0;

    wire        llr_ready;
    wire        desc_ready;
    wire        out_valid;
    wire [63:0] out_data;
    wire        out_last;
    wire [7:0]  out_tag;
    wire [7:0]  out_status;
    wire        hsel;
    wire [11:0] haddr;
    wire [1:0]  htrans;
    wire        hwrite;
    wire [2:0]  hsize;
    wire [2:0]  hburst;
    wire [3:0]  hprot;
    wire [31:0] hwdata;
    wire        hreadyout;
    wire [31:0] hrdata;
    wire        hresp;
    wire        irq;
    wire        tms;
    wire        tdi;
    wire        tdo;
    wire [19:0] scan_out;

    ldpc_dec dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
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
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (20'd0),
        .scan_out   (scan_out)
    );

    ahb_master u_ahb (
        .hclk   (hclk),
        .hsel   (hsel),
        .haddr  (haddr),
        .htrans (htrans),
        .hwrite (hwrite),
        .hsize  (hsize),
        .hburst (hburst),
        .hprot  (hprot),
        .hwdata (hwdata),
        .hrdata (hrdata)
    );

    tap_driver u_tap (
        .tck (tck),
        .tdo (tdo),
        .tms (tms),
        .tdi (tdi)
    );

    // Clocks at unrelated phases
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

    longint unsigned core_cycle = 0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    // Fail bit k and the memory it belongs to, as the BIST_FAIL register lists them
    string memory_path [FAIL_BITS];
    string memory_kind [FAIL_BITS];

    function automatic void name_memories();
        for (int bank = 0; bank < 6; bank++) begin
            memory_path[bank] = $sformatf("u_banks.u_even%0d.g_512x64.u_macro", bank);
            memory_path[6 + bank] = $sformatf("u_banks.u_odd%0d.g_512x64.u_macro", bank);
            memory_kind[bank] = "RM_IHPSG13_1P_512x64_c2_bm_bist";
            memory_kind[6 + bank] = "RM_IHPSG13_1P_512x64_c2_bm_bist";
        end
        memory_path[12] = "u_release.u_output.u_buffer.g_512x64.u_macro";
        memory_kind[12] = "RM_IHPSG13_1P_512x64_c2_bm_bist";
        memory_path[13] = "u_release.u_bursts.u_queue.g_64x64.u_macro";
        memory_kind[13] = "RM_IHPSG13_1P_64x64_c2_bm_bist";
        for (int slice = 0; slice < 4; slice++) begin
            for (int bank = 0; bank < 2; bank++) begin
                memory_path[14 + 4 * slice + bank] =
                    $sformatf("u_slice%0d.u_sign.g_bank[%0d].u_sram.g_512x16.u_macro", slice, bank);
                memory_kind[14 + 4 * slice + bank] = "RM_IHPSG13_2P_512x16_c2_bm_bist";
            end
            memory_path[16 + 4 * slice] = $sformatf("u_slice%0d.u_record.u_sram.g_256x32.u_macro", slice);
            memory_kind[16 + 4 * slice] = "RM_IHPSG13_1P_256x32_c2_bm_bist";
            memory_path[17 + 4 * slice] = $sformatf("u_slice%0d.u_qbuf", slice);
            memory_kind[17 + 4 * slice] = "latch array";
        end
    endfunction

    function automatic bit is_macro(input int index);
        return memory_kind[index] != "latch array";
    endfunction

    // reporting
    int errors = 0;

    function automatic string pad(input string text, input int width);
        string result = text;
        while (result.len() < width) begin
            result = {result, " "};
        end
        return result;
    endfunction

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    task automatic finish_run();
        if (errors == 0) begin
            $display("BIST PASS");
        end else begin
            $display("BIST FAIL: %0d errors", errors);
            $error("BIST bench failed");
        end
        $finish;
    endtask

    initial begin : watchdog
        #(WATCHDOG_US * 1000.0);
        fail($sformatf("watchdog: still running after %0.0f us", WATCHDOG_US));
        finish_run();
    end

    // Every reset is asserted from time 0, so that it acts on the all-X start, and held for ten of its clocks.
    task automatic power_on();
        fork
            begin
                repeat (10) @(posedge clk_core);
                #(core_period / 2.0);
                rst_core_n = 1'b1;
            end
            begin
                repeat (10) @(posedge hclk);
                #(hclk_period / 2.0);
                hresetn = 1'b1;
            end
            begin
                repeat (4) @(posedge tck);
                #(tck_period / 2.0 + 3.0);
                trst_n = 1'b1;
                u_tap.move(1'b0);
            end
        join
        repeat (LOOP_BOUND + 4) @(posedge hclk);
        $display("[%0t] resets released", $time);
    endtask

    // TAP access
    task automatic tap_instruction(input logic [3:0] instruction);
        logic [3:0] captured;
        u_tap.scan_ir(instruction, 1'b0, captured);
        if (captured !== IR_CAPTURE) begin
            fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
        end
    endtask

    task automatic tap_status(output logic [BIST_STATUS_LENGTH-1:0] status);
        logic [63:0] value;
        u_tap.scan_dr(BIST_STATUS_LENGTH, 64'h0, 1'b0, value);
        status = value[BIST_STATUS_LENGTH-1:0];
    endtask

    // Results of one port: running, done and fail, and the 30 fail bits
    typedef struct packed {
        logic                 running;
        logic                 done;
        logic                 any_fail;
        logic [FAIL_BITS-1:0] fail_bits;
    } result_t;

    task automatic read_tap(output result_t result);
        logic [BIST_STATUS_LENGTH-1:0] status;
        tap_status(status);
        result.running = status[0];
        result.done = status[1];
        result.any_fail = status[2];
        result.fail_bits = status[32:3];
    endtask

    // STATUS and BIST_FAIL are snapshots of the core, taken in turn
    task automatic read_ahb(output result_t result);
        logic [31:0] status;
        logic [31:0] fail_bits;
        u_ahb.read(STATUS, status);
        u_ahb.read(BIST_FAIL, fail_bits);
        result.running = status[1];
        result.done = status[2];
        result.any_fail = status[3];
        result.fail_bits = fail_bits[FAIL_BITS-1:0];
        if (fail_bits[31:FAIL_BITS] !== '0) begin
            fail($sformatf("BIST_FAIL bits 31:30 read %b", fail_bits[31:FAIL_BITS]));
        end
    endtask

    task automatic read_port(input string port, output result_t result);
        if (port == "tap") begin
            read_tap(result);
        end else begin
            read_ahb(result);
        end
    endtask

    function automatic string describe(input result_t result);
        return $sformatf("running %b done %b fail %b fail bits %h", result.running, result.done, result.any_fail,
                         result.fail_bits);
    endfunction

    // The run
    realtime started;
    realtime finished;
    longint unsigned start_cycle;
    longint unsigned done_cycle;
    result_t result;
    result_t other;
    int polls;
    bit running_seen;
    bit gap_seen;
    string other_port;

    initial begin : main
        if (!$value$plusargs("start=%s", start_port) || !(start_port inside {"tap", "ahb"})) begin
            $display("ERROR: +start=tap or +start=ahb must name the port that starts the BIST");
            $finish;
        end
        other_port = (start_port == "tap") ? "ahb" : "tap";
        name_memories();
        u_ahb.skew = hclk_period / 2.0;
        power_on();

        // From reset both ports show no result
        if (start_port == "tap") begin
            tap_instruction(IR_BIST_STATUS);
        end
        read_port(start_port, result);
        if (result.running !== 1'b0 || result.done !== 1'b0 || result.any_fail !== 1'b0 || result.fail_bits !== '0) begin
            fail($sformatf("%s reads %s before the start", start_port, describe(result)));
        end

        // Start
        bist_monitor_pkg::armed = 1'b1;
        if (start_port == "tap") begin
            logic [63:0] unused;
            tap_instruction(IR_BIST_CONTROL);
            u_tap.scan_dr(1, 64'h1, 1'b0, unused);
            started = u_tap.update_time;
            tap_instruction(IR_BIST_STATUS);
        end else begin
            u_ahb.write(BIST_CONTROL, 32'h1);
            started = u_ahb.data_phase_time;
            repeat (LOOP_BOUND + 2) @(posedge hclk);
        end
        start_cycle = core_cycle;
        $display("[%0t] BIST started from %s", started, start_port == "tap" ? "the TAP (BIST_CONTROL)" :
                 "AHB (BIST_CONTROL register)");

        // Poll the same port until done
        running_seen = 0;
        gap_seen = 0;
        polls = 0;
        forever begin
            read_port(start_port, result);
            polls++;
            if ($isunknown({result.running, result.done})) begin
                fail($sformatf("%s reads %s while polling", start_port, describe(result)));
                finish_run();
            end
            if (result.done) begin
                break;
            end
            // The TAP takes running and done through separate synchronizers and shows done one tck after it has
            // taken the results, so a capture can fall between the end of running and done. One such read is
            // let through and reported; the next must show done.
            if (result.running) begin
                running_seen = 1;
            end else if (running_seen && !gap_seen && start_port == "tap") begin
                gap_seen = 1;
                $display("[%0t] note: %s reads neither running nor done after the BIST ran", $time, start_port);
            end else begin
                fail($sformatf("%s reads %s after the start", start_port, describe(result)));
                finish_run();
            end
        end
        finished = $realtime;
        done_cycle = core_cycle;
        $display("[%0t] done read after %0.1f us, %0d clk_core cycles from the start, %0d polls", finished,
                 (finished - started) / 1000.0, done_cycle - start_cycle, polls);
        if (!running_seen) begin
            fail("the port never showed the BIST running");
        end

        // AHB snapshots may be up to the loop bound old, so read again once it has passed.
        if (start_port == "ahb") begin
            repeat (LOOP_BOUND + 4) @(posedge hclk);
            read_ahb(result);
        end
        $display("%s reads %s", start_port, describe(result));
        if (result.running !== 1'b0 || result.done !== 1'b1) begin
            fail($sformatf("%s reads %s when the BIST is done", start_port, describe(result)));
        end
        if ($isunknown(result.fail_bits) || result.any_fail !== |result.fail_bits) begin
            fail($sformatf("%s: the fail bit does not match the fail bits (%s)", start_port, describe(result)));
        end

        // The other port must show the same results
        if (other_port == "tap") begin
            tap_instruction(IR_BIST_STATUS);
        end else begin
            repeat (LOOP_BOUND + 4) @(posedge hclk);
        end
        read_port(other_port, other);
        $display("%s reads %s", other_port, describe(other));
        if (other !== result) begin
            fail($sformatf("%s reads %s, %s reads %s", other_port, describe(other), start_port, describe(result)));
        end

        report_memories();
        finish_run();
    end

    // One line per memory: its fail bit as the starting port read it, and for a macro the BIST writes and
    // reads seen at its pins, which must cover every word five times each
    task automatic report_memories();
        string found [FAIL_BITS];
        int macros_found;
        int failed;
        real first_ns;
        real last_ns;
        macros_found = 0;
        first_ns = 0.0;
        last_ns = 0.0;
        foreach (bist_monitor_pkg::macros[path]) begin
            int index;
            index = -1;
            for (int bit_index = 0; bit_index < FAIL_BITS; bit_index++) begin
                if (bist_monitor_pkg::logical_path(path) == {"bist_tb.dut.", memory_path[bit_index]}) begin
                    index = bit_index;
                end
            end
            if (index < 0) begin
                fail($sformatf("macro %s is not in the fail bit map", path));
            end else begin
                found[index] = path;
                macros_found++;
                if (first_ns == 0.0 || bist_monitor_pkg::macros[path].first_ns < first_ns) begin
                    first_ns = bist_monitor_pkg::macros[path].first_ns;
                end
                if (bist_monitor_pkg::macros[path].last_ns > last_ns) begin
                    last_ns = bist_monitor_pkg::macros[path].last_ns;
                end
            end
        end
        $display("bit  result  fail bit  %s %s %s", pad("instance", 56), pad("type", 32), "BIST accesses at the pins");
        failed = 0;
        for (int index = 0; index < FAIL_BITS; index++) begin
            string line;
            string accesses;
            bit good;
            good = result.fail_bits[index] === 1'b0;
            if (!is_macro(index)) begin
                accesses = "not monitored";
            end else if (found[index] == "") begin
                accesses = "no such instance";
                good = 0;
            end else begin
                bist_monitor_pkg::macro_record_t record;
                int expected;
                record = bist_monitor_pkg::macros[found[index]];
                expected = MARCH_OPERATIONS * record.words;
                accesses = $sformatf("%0d writes, %0d reads", record.writes, record.reads);
                if (record.kind != memory_kind[index]) begin
                    accesses = {accesses, $sformatf(", type %s", record.kind)};
                    good = 0;
                end
                if (record.writes != expected || record.reads != expected || record.unknown != 0) begin
                    accesses = {accesses, $sformatf(" (%0d each expected, %0d unknown)", expected, record.unknown)};
                    good = 0;
                end
            end
            $display("%2d   %s    %b         %s %s %s", index, good ? "pass" : "FAIL", result.fail_bits[index],
                     pad(found[index] != "" ? found[index].substr(8, found[index].len() - 1) :
                         {"dut.", memory_path[index]}, 56), pad(memory_kind[index], 32), accesses);
            if (!good) begin
                failed++;
            end
        end
        $display("BIST accesses at the macro pins from %0.1f to %0.1f ns: %0.0f clk_core cycles, %0.1f us from the start",
                 first_ns, last_ns, (last_ns - first_ns) / core_period + 1.0, (last_ns - started) / 1000.0);
        if (macros_found != 26) begin
            fail($sformatf("%0d macros found in the design, 26 expected", macros_found));
        end
        if (failed != 0) begin
            fail($sformatf("%0d of %0d memories failed", failed, FAIL_BITS));
        end
    endtask

endmodule

`default_nettype wire
