// Scan testbench of the decoder netlist: shift flush of every chain, or shift, capture and shift again
`timescale 1ns / 1ps
`default_nettype none

module scan_tb;

    localparam int CHAINS = 20;
    localparam int GROUPS = 5;
    localparam int MAX_BITS = 4096;

    // Chains from the chain file: scan_out bit, flops, group, inversion at the scan output, whether a lockup latch
    // ends the chain, and the inversion at each flop's scan input
    int chain_out [CHAINS];
    int chain_length [CHAINS];
    int chain_group [CHAINS];
    int chain_inverted [CHAINS];
    bit chain_end_latch [CHAINS];
    bit flop_inverted [CHAINS][MAX_BITS];
    int longest;

    real core_period = 8.0;
    real hclk_period = 16.0;
    real tck_period = 50.0;
    real core_offset = 1.3;
    real hclk_offset = 5.1;
    real tck_offset = 10.0;

    // tck rising edges from scan_en rising to the first rise of group 0
    int start_edges = 7;
    int extra_cycles = 200;
    bit capture_run = 1'b0;
    int errors = 0;

    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic tck = 1'b0;
    logic rst_core_n = 1'b0;
    logic hresetn = 1'b0;
    logic trst_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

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
        .out_ready  (1'b0),
        .out_data   (out_data),
        .out_last   (out_last),
        .out_tag    (out_tag),
        .out_status (out_status),
        .hclk       (hclk),
        .hresetn    (hresetn),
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
        .tms        (1'b1),
        .tdi        (1'b0),
        .trst_n     (trst_n),
        .tdo        (tdo),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Shift clocks at the stagger buffers, for the check of the stagger alone
    wire [GROUPS-1:0] shift_clk;
`ifdef RTL
    assign shift_clk = dut.u_clock.u_stagger.shift_clk;
`else
    assign shift_clk = {dut.\u_clock/u_stagger/u_shift_buf4/u_cell .X, dut.\u_clock/u_stagger/u_shift_buf3/u_cell .X,
                        dut.\u_clock/u_stagger/u_shift_buf2/u_cell .X, dut.\u_clock/u_stagger/u_shift_buf1/u_cell .X,
                        dut.\u_clock/u_stagger/u_shift_buf0/u_cell .X};
`endif

    // Group clocks at the mux outputs: top core and host trees, then the four slices
    wire [5:0] group_clk;
`ifdef RTL
    assign group_clk = {dut.u_clock.slice_clock, dut.u_clock.host_clock, dut.u_clock.core_clock};
`else
    assign group_clk = {dut.\u_clock/u_mux_slice3/u_cell .X, dut.\u_clock/u_mux_slice2/u_cell .X,
                        dut.\u_clock/u_mux_slice1/u_cell .X, dut.\u_clock/u_mux_slice0/u_cell .X,
                        dut.\u_clock/u_mux_hclk/u_cell .X, dut.\u_clock/u_mux_core/u_cell .X};
`endif

    // Rising edges at each group clock and stagger buffer between scan_en falling and rising
    bit counting = 1'b0;
    int group_pulses [6];
    int shift_pulses [GROUPS];

    for (genvar index = 0; index < 6; index++) begin : g_group_pulses
        always @(posedge group_clk[index]) begin
            if (counting) begin
                group_pulses[index]++;
            end
        end
    end

    for (genvar index = 0; index < GROUPS; index++) begin : g_shift_pulses
        always @(posedge shift_clk[index]) begin
            if (counting) begin
                shift_pulses[index]++;
            end
        end
    end

    // Clocks
    initial begin
        #(core_offset);
        forever begin
            clk_core = 1'b1;
            #(core_period / 2.0);
            clk_core = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        #(hclk_offset);
        forever begin
            hclk = 1'b1;
            #(hclk_period / 2.0);
            hclk = 1'b0;
            #(hclk_period / 2.0);
        end
    end

    initial begin
        #(tck_offset);
        forever begin
            tck = 1'b1;
            #(tck_period / 2.0);
            tck = 1'b0;
            #(tck_period / 2.0);
        end
    end

    task automatic fail(input string message);
        errors++;
        if (errors <= 200) begin
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    // Chain file: one line a flop, lockup latch or scan output, in shift order from each scan input
    task automatic read_chains();
        string path;
        string line;
        string block;
        string tree;
        string kind;
        string name;
        int file;
        int row;
        int in_bit;
        int out_bit;
        int group;
        int position;
        int inversion;
        int count;
        bit started [CHAINS];
        bit ended [CHAINS];
        bit after_latch [CHAINS];
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no chain file given (+chains=FILE)");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open the chain file %s", path);
        end
        row = 0;
        while ($fgets(line, file) != 0) begin
            row++;
            if (line.len() < 2 || line[0] == "#") begin
                continue;
            end
            if ($sscanf(line, "%d %d %d %s %s %d %s %d %s", in_bit, out_bit, group, block, tree, position, kind,
                        inversion, name) != 9) begin
                $fatal(1, "%s:%0d: unreadable line: %s", path, row, line);
            end
            if (in_bit < 0 || in_bit >= CHAINS || out_bit < 0 || out_bit >= CHAINS || group < 0 || group >= GROUPS
                    || ended[in_bit] || (started[in_bit] && (chain_out[in_bit] != out_bit
                    || chain_group[in_bit] != group))) begin
                $fatal(1, "%s:%0d: bad chain element: %s", path, row, line);
            end
            if (!started[in_bit]) begin
                started[in_bit] = 1'b1;
                chain_out[in_bit] = out_bit;
                chain_group[in_bit] = group;
            end
            if (kind == "flop") begin
                if (position != chain_length[in_bit] + 1 || position > MAX_BITS - 1) begin
                    $fatal(1, "%s:%0d: flop %0d of chain %0d out of order", path, row, position, in_bit);
                end
                chain_length[in_bit] = position;
                flop_inverted[in_bit][position - 1] = inversion[0];
                after_latch[in_bit] = 1'b0;
            end else if (kind == "lockup") begin
                after_latch[in_bit] = 1'b1;
            end else if (kind == "port") begin
                ended[in_bit] = 1'b1;
                chain_inverted[in_bit] = inversion;
                chain_end_latch[in_bit] = after_latch[in_bit];
            end else begin
                $fatal(1, "%s:%0d: unknown element kind %s", path, row, kind);
            end
        end
        $fclose(file);
        count = 0;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!ended[chain] || chain_length[chain] < 1) begin
                $fatal(1, "the chain file has no complete chain from scan_in[%0d]", chain);
            end
            count++;
            if (chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
        end
        $display("chain file %s: %0d chains, the longest of %0d flops", path, count, longest);
    endtask

    // Stagger check: in shift, group k is high from tck edge k to edge k + 2 of every six, counted from the first
    // rise of group 0; outside shift every group is low
    bit shifting = 1'b0;
    bit checking = 1'b1;
    realtime rise_zero = 0.0;
    int stagger_errors = 0;
    realtime first_rise [GROUPS];
    bit first_seen [GROUPS];

    always @(tck) begin
        int half_edge;
        #5;
        half_edge = $rtoi(($realtime - 5.0 - rise_zero) / (tck_period / 2.0) + 1000.5) - 1000;
        for (int group = 0; group < GROUPS && checking; group++) begin
            logic expected;
            expected = shifting && half_edge >= group && (half_edge - group) % 6 < 2;
            if (shift_clk[group] !== expected) begin
                stagger_errors++;
                fail($sformatf("shift clock of group %0d is %b, %b expected (tck edge %0d of the shift)",
                               group, shift_clk[group], expected, half_edge));
            end
        end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_rise
        always @(posedge shift_clk[group]) begin
            if (!first_seen[group]) begin
                first_seen[group] = 1'b1;
                first_rise[group] = $realtime;
            end
        end
    end

    // Shift data, and the scan outputs sampled before each rise of the group clock and 25 ns after it
    logic shift_data [CHAINS][MAX_BITS];
    logic captured [2][CHAINS][MAX_BITS];
    logic high_phase [CHAINS][MAX_BITS];

    // Output of every chain flop, by its position in the chain file
`ifndef RTL
    scan_chain_probes probes ();
`endif

    function automatic logic pattern_bit(input int chain, input int index, input int seed);
        int unsigned value;
        value = (chain + 1) * 32'h9e3779b1 ^ index * 32'h85ebca6b ^ seed * 32'hc2b2ae35;
        value = value ^ (value >> 15);
        value = value * 32'h2c1b3c6d;
        value = value ^ (value >> 12);
        return value[7];
    endfunction

    // One shift of cycles clock cycles per group from scan_en rising: each chain takes shift_data[c][n] before the
    // n-th rise of its group, and its scan output is sampled 25 ns before that rise into captured[round][c][n]
    task automatic shift(input int cycles, input int round, input bit flush);
        @(negedge tck);
        #10;
        scan_en = 1'b1;
        repeat (start_edges - 1) @(posedge tck);
        rise_zero = $realtime + tck_period;
        shifting = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = shift_data[chain][0];
        end
        for (int group = 0; group < GROUPS; group++) begin
            automatic int shift_group = group;
            fork
                for (int cycle = 0; cycle < cycles; cycle++) begin
                    automatic realtime rise = rise_zero + (shift_group + 6 * cycle) * tck_period / 2.0;
                    #(rise - 25.0 - $realtime);
                    for (int chain = 0; chain < CHAINS; chain++) begin
                        if (chain_group[chain] == shift_group) begin
                            captured[round][chain][cycle] = scan_out[chain_out[chain]] ^ chain_inverted[chain][0];
                        end
                    end
                    if (cycle + 1 < cycles) begin
                        #50.0;
                        for (int chain = 0; chain < CHAINS; chain++) begin
                            if (chain_group[chain] == shift_group) begin
                                high_phase[chain][cycle] = scan_out[chain_out[chain]] ^ chain_inverted[chain][0];
                                scan_in[chain] = shift_data[chain][cycle + 1];
                            end
                        end
                    end else if (flush) begin
                        check_flops(shift_group, cycle);
                    end
                end
            join_none
        end
        wait fork;
        $display("shift %0d: %0d cycles done at %0t", round, cycles, $time);
        if (flush) begin
            check_flush(cycles, round);
        end
    endtask

    // Before the last rise of a flush, flop k of a chain (k from 1 at the scan input) holds the bit that entered
    // k rises earlier, so every flop of the chain file is found at its place in the netlist
    task automatic check_flops(input int group, input int cycle);
`ifndef RTL
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong;
            if (chain_group[chain] != group) begin
                continue;
            end
            wrong = 0;
            for (int position = 1; position <= chain_length[chain]; position++) begin
                logic expected;
                expected = shift_data[chain][cycle - position] ^ flop_inverted[chain][position - 1];
                if (probes.q[chain][position - 1] !== expected) begin
                    wrong++;
                    if (wrong <= 3) begin
                        fail($sformatf("chain scan_in[%0d]: flop %0d of the chain file holds %b, %b expected", chain,
                                       position, probes.q[chain][position - 1], expected));
                    end
                end
            end
            if (wrong > 0) begin
                fail($sformatf("chain scan_in[%0d]: %0d of %0d flops differ from the chain file", chain, wrong,
                               chain_length[chain]));
            end else begin
                $display("chain scan_in[%0d]: %0d flops in the order of the chain file", chain, chain_length[chain]);
            end
        end
`endif
    endtask

    task automatic check_flush(input int cycles, input int round);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong;
            int unknown;
            int late;
            wrong = 0;
            unknown = 0;
            for (int cycle = chain_length[chain]; cycle < cycles; cycle++) begin
                logic expected;
                logic seen;
                expected = shift_data[chain][cycle - chain_length[chain]];
                seen = captured[round][chain][cycle];
                if ($isunknown(seen)) begin
                    unknown++;
                end else if (seen !== expected) begin
                    wrong++;
                end
                if (seen !== expected && wrong + unknown <= 3) begin
                    fail($sformatf("chain scan_in[%0d] to scan_out[%0d]: bit %0d came out as %b after %0d cycles, %b expected",
                                   chain, chain_out[chain], cycle - chain_length[chain], seen, cycle, expected));
                end
            end
            // A chain that ends on a lockup latch holds its output while the group clock is high; any other
            // chain shows the next bit 25 ns after the rise
            late = 0;
            for (int cycle = chain_length[chain]; cycle + 2 < cycles; cycle++) begin
                logic expected;
                expected = chain_end_latch[chain] ? captured[round][chain][cycle] : captured[round][chain][cycle + 1];
                if (high_phase[chain][cycle] !== expected) begin
                    late++;
                end
            end
            if (late > 0) begin
                fail($sformatf("chain scan_in[%0d]: %0d of %0d bits at the scan output while the clock is high do not fit %s",
                               chain, late, cycles - chain_length[chain] - 2,
                               chain_end_latch[chain] ? "an end latch" : "a chain without an end latch"));
            end
            if (wrong + unknown > 0) begin
                fail($sformatf("chain scan_in[%0d] (%0d flops, group %0d): %0d wrong and %0d unknown of %0d bits",
                               chain, chain_length[chain], chain_group[chain], wrong, unknown,
                               cycles - chain_length[chain]));
            end else begin
                $display("chain scan_in[%0d] to scan_out[%0d]: %0d flops, group %0d, %0d bits through%s",
                         chain, chain_out[chain], chain_length[chain], chain_group[chain],
                         cycles - chain_length[chain], chain_end_latch[chain] ? ", end latch" : "");
            end
        end
    endtask

    // scan_en falls between the last rise of group 4 and the next rise of group 0, fall_offset ns after the
    // earliest such time
    real fall_offset = 0.0;

    task automatic capture(input int cycles);
        realtime fall;
        fall = rise_zero + (6 * cycles - 2) * tck_period / 2.0 + 5.0 + fall_offset;
        if (fall <= $realtime || fall_offset > 40.0) begin
            $fatal(1, "scan_en cannot fall %.1f ns into the window", fall_offset);
        end
        #(fall - $realtime);
        scan_en = 1'b0;
        shifting = 1'b0;
        checking = 1'b0;
        counting = 1'b1;
        $display("scan_en falls at %0t, %.1f ns after tck rose, %.1f ns after clk_core rose, %.1f ns after hclk rose",
                 $time, phase_of($realtime, tck_offset, tck_period), phase_of($realtime, core_offset, core_period),
                 phase_of($realtime, hclk_offset, hclk_period));
        #3000.0;
        counting = 1'b0;
        checking = 1'b1;
        $display("rising edges with scan_en low: core %0d, host %0d, slices %0d %0d %0d %0d; from the shift clocks g0 to g4: %0d %0d %0d %0d %0d",
                 group_pulses[0], group_pulses[1], group_pulses[2], group_pulses[3], group_pulses[4], group_pulses[5],
                 shift_pulses[0], shift_pulses[1], shift_pulses[2], shift_pulses[3], shift_pulses[4]);
        for (int index = 0; index < 6; index++) begin
            if (group_pulses[index] != 2) begin
                fail($sformatf("group clock %0d rose %0d times with scan_en low, 2 expected", index,
                               group_pulses[index]));
            end
        end
    endtask

    function automatic real phase_of(input realtime now, input real offset, input real period);
        return (now - offset) - period * $floor((now - offset) / period);
    endfunction

    // The capture as it came out of each chain, last flop first, one line a chain. It goes to +dump=FILE, and
    // +reference=FILE holds the capture of another run that it must equal.
    task automatic check_capture();
        string path;
        string line;
        string expected [CHAINS];
        int file;
        bit compare;
        compare = 1'b0;
        if ($value$plusargs("reference=%s", path)) begin
            file = $fopen(path, "r");
            if (file == 0) begin
                $fatal(1, "cannot open the reference capture %s", path);
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                if ($fgets(line, file) == 0) begin
                    $fatal(1, "the reference capture %s is short", path);
                end
                expected[chain] = line.substr(0, line.len() - 2);
            end
            $fclose(file);
            compare = 1'b1;
        end
        file = 0;
        if ($value$plusargs("dump=%s", path)) begin
            file = $fopen(path, "w");
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            int unknown;
            int differ;
            int ones;
            unknown = 0;
            differ = 0;
            ones = 0;
            line = "";
            for (int bit_index = 0; bit_index < chain_length[chain]; bit_index++) begin
                logic seen;
                seen = captured[1][chain][bit_index];
                line = {line, $isunknown(seen) ? "x" : (seen ? "1" : "0")};
                if ($isunknown(seen)) begin
                    unknown++;
                end else begin
                    ones += seen;
                end
                if (compare && (expected[chain].len() <= bit_index || expected[chain][bit_index] != line[bit_index])) begin
                    differ++;
                    if (differ <= 5) begin
                        $display("chain scan_in[%0d], flop %0d from the scan output: %s, the reference has %s", chain,
                                 bit_index, line.substr(bit_index, bit_index),
                                 expected[chain].len() > bit_index ? expected[chain].substr(bit_index, bit_index) : "-");
                    end
                end
            end
            if (file != 0) begin
                $fdisplay(file, "%s", line);
            end
            if (unknown > 0) begin
                fail($sformatf("capture, chain scan_in[%0d]: %0d of %0d flops unknown", chain, unknown,
                               chain_length[chain]));
            end
            if (differ > 0) begin
                fail($sformatf("capture, chain scan_in[%0d]: %0d of %0d flops differ from the reference", chain,
                               differ, chain_length[chain]));
            end
            $display("capture, chain scan_in[%0d]: %0d flops, %0d ones, %0d unknown%s", chain, chain_length[chain],
                     ones, unknown, compare ? $sformatf(", %0d differ from the reference", differ) : "");
        end
        if (file != 0) begin
            $fclose(file);
        end
    endtask

    initial begin
        void'($value$plusargs("start_edges=%d", start_edges));
        void'($value$plusargs("extra_cycles=%d", extra_cycles));
        capture_run = $test$plusargs("capture");
        void'($value$plusargs("fall_offset=%f", fall_offset));
        void'($value$plusargs("hclk_offset=%f", hclk_offset));
        void'($value$plusargs("core_offset=%f", core_offset));
        void'($value$plusargs("tck_offset=%f", tck_offset));
        read_chains();
        if (longest + extra_cycles > MAX_BITS) begin
            $fatal(1, "%0d shift cycles exceed the bench's %0d", longest + extra_cycles, MAX_BITS);
        end

        // Functional reset, then test mode with the resets held off from the pins
        #200;
        rst_core_n = 1'b1;
        hresetn = 1'b1;
        #300;
        test_mode = 1'b1;
        #500;

        if (!capture_run) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                for (int index = 0; index < longest + extra_cycles; index++) begin
                    shift_data[chain][index] = pattern_bit(chain, index, 1);
                end
            end
            shift(longest + extra_cycles, 0, 1'b1);
            for (int group = 0; group < GROUPS; group++) begin
                $display("group %0d: first rise %.1f ns after the first rise of group 0", group,
                         real'(first_rise[group] - first_rise[0]));
            end
        end else begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                for (int index = 0; index < longest; index++) begin
                    shift_data[chain][index] = pattern_bit(chain, index, 2);
                end
            end
            shift(longest, 0, 1'b0);
            capture(longest);
            shift(longest, 1, 1'b0);
            check_capture();
        end
        shifting = 1'b0;

        if (stagger_errors > 0) begin
            fail($sformatf("%0d stagger mismatches", stagger_errors));
        end
        if (errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d errors", errors);
            $error("scan bench failed");
        end
        $finish;
    end

endmodule

`default_nettype wire
