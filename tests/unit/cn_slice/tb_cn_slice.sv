// Unit testbench of the check-node slice: port vectors in, cycle-exact compare with the golden's outputs
`timescale 1ns/10ps
`default_nettype none

module tb_cn_slice;

    import ldpc_pkg::*;

    localparam int MAX_CYCLES = 65536;

    reg clk;
    reg rst_n;

    initial begin
        clk = 1'b0;
        forever #4 clk = ~clk;
    end

    // Slice ports
    reg                          post_in_valid;
    reg  [SLICE_BITS-1:0]        post_in_data;
    reg                          ctl_valid;
    reg  [4:0]                   ctl_layer;
    reg  [4:0]                   ctl_next_layer;
    reg  [9:0]                   ctl_edge;
    reg  [5:0]                   ctl_slot;
    reg                          ctl_first;
    reg                          ctl_last;
    reg                          ctl_first_iteration;
    reg  [ROWS_PER_SLICE-1:0]    ctl_lane_mask;
    reg  [BETA_BITS-1:0]         ctl_beta;
    reg  [MAG_BITS-1:0]          ctl_limit;
    reg                          ctl_squash;
    reg                          bist_start;
    wire                         post_out_valid;
    wire [SLICE_BITS-1:0]        post_out_data;
    wire                         stat_valid;
    wire                         stat_unsat;
    wire                         stat_changed;
    wire                         bist_done;
    wire [3:0]                   bist_fail;
    wire [SLICE_SCAN_CHAINS-1:0] scan_out;

    cn_slice dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (1'b0),
        .scan_en             (1'b0),
        .scan_in             ({SLICE_SCAN_CHAINS{1'b0}}),
        .scan_out            (scan_out),
        .post_in_valid       (post_in_valid),
        .post_in_data        (post_in_data),
        .ctl_valid           (ctl_valid),
        .ctl_layer           (ctl_layer),
        .ctl_next_layer      (ctl_next_layer),
        .ctl_edge            (ctl_edge),
        .ctl_slot            (ctl_slot),
        .ctl_first           (ctl_first),
        .ctl_last            (ctl_last),
        .ctl_first_iteration (ctl_first_iteration),
        .ctl_lane_mask       (ctl_lane_mask),
        .ctl_beta            (ctl_beta),
        .ctl_limit           (ctl_limit),
        .ctl_squash          (ctl_squash),
        .post_out_valid      (post_out_valid),
        .post_out_data       (post_out_data),
        .stat_valid          (stat_valid),
        .stat_unsat          (stat_unsat),
        .stat_changed        (stat_changed),
        .bist_start          (bist_start),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail)
    );

    // Vectors
    reg [71:0]         ctl_vectors [MAX_CYCLES];
    reg [SLICE_BITS-1:0] post_vectors [MAX_CYCLES];
    reg [99:0]         expect_vectors [MAX_CYCLES];
    string             folder;
    string             plant;
    integer            length;
    integer            length_file;
    integer            scanned;
    reg [3:0]          expect_fail;

    task automatic drive(input integer cycle);
        reg [71:0] vector;
        vector = ctl_vectors[cycle];
        bist_start          = vector[71];
        ctl_squash          = vector[70];
        ctl_valid           = vector[69];
        post_in_valid       = vector[68];
        ctl_layer           = vector[60 +: 5];
        ctl_next_layer      = vector[52 +: 5];
        ctl_edge            = vector[40 +: 10];
        ctl_slot            = vector[32 +: 6];
        ctl_first           = vector[30];
        ctl_last            = vector[29];
        ctl_first_iteration = vector[28];
        ctl_lane_mask       = vector[12 +: 15];
        ctl_beta            = vector[8 +: 2];
        ctl_limit           = vector[0 +: 5];
        post_in_data        = post_vectors[cycle];
    endtask

    // Checks
    integer errors;
    integer writes_seen;
    integer stats_seen;
    integer unknown_reported;

    task automatic report(input integer cycle, input string text);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("cycle %0d: %s", cycle, text);
        end
    endtask

    task automatic check(input integer cycle);
        reg [99:0] vector;
        vector = expect_vectors[cycle];
        if (post_out_valid !== vector[96]) begin
            report(cycle, $sformatf("post_out_valid %b, expected %b", post_out_valid, vector[96]));
        end else if (post_out_valid && post_out_data !== vector[SLICE_BITS-1:0]) begin
            report(cycle, $sformatf("post_out_data %h, expected %h", post_out_data, vector[SLICE_BITS-1:0]));
        end
        if (stat_valid !== vector[99]) begin
            report(cycle, $sformatf("stat_valid %b, expected %b", stat_valid, vector[99]));
        end else if (stat_valid && {stat_unsat, stat_changed} !== vector[98:97]) begin
            report(cycle, $sformatf("stat unsat/changed %b%b, expected %b", stat_unsat, stat_changed, vector[98:97]));
        end
        if (vector[95]) begin
            if (bist_done !== vector[94]) begin
                report(cycle, $sformatf("bist_done %b, expected %b", bist_done, vector[94]));
            end else if (bist_done && bist_fail !== expect_fail) begin
                report(cycle, $sformatf("bist_fail %b, expected %b", bist_fail, expect_fail));
            end
        end
        writes_seen = writes_seen + ((post_out_valid === 1'b1) ? 1 : 0);
        stats_seen = stats_seen + ((stat_valid === 1'b1) ? 1 : 0);
    endtask

    task automatic check_known(input integer cycle);
        if ((^{post_out_valid, post_out_data, stat_valid, stat_unsat, stat_changed, bist_done, bist_fail,
               scan_out}) === 1'bx) begin
            unknown_reported = unknown_reported + 1;
            report(cycle, "an output is unknown");
        end
    endtask

    // Planted faults for the memory test, applied while it runs. The names are compared in if statements because
    // one simulator mis-reads a case on a string.
    task automatic plant_fault(input bit apply);
`ifndef GATE_LEVEL
        if (plant == "sign0") begin
            if (apply) begin
                force dut.u_sign.g_bank[0].u_sram.macro_dout_b[14] = 1'b0;
            end else begin
                release dut.u_sign.g_bank[0].u_sram.macro_dout_b[14];
            end
        end else if (plant == "sign1") begin
            if (apply) begin
                force dut.u_sign.g_bank[1].u_sram.macro_dout_b[3] = 1'b1;
            end else begin
                release dut.u_sign.g_bank[1].u_sram.macro_dout_b[3];
            end
        end else if (plant == "qbuf") begin
            if (apply) begin
                force dut.u_qbuf.g_entry[17].u_word.data_out[42] = 1'b0;
            end else begin
                release dut.u_qbuf.g_entry[17].u_word.data_out[42];
            end
        end else if (plant == "limit") begin
            if (apply) begin
                force dut.u_qbuf.g_entry[30].u_word.data_out[QBUF_BITS + 3] = 1'b1;
            end else begin
                release dut.u_qbuf.g_entry[30].u_word.data_out[QBUF_BITS + 3];
            end
        end
`endif
    endtask

    // A macro's BIST enable may change only with the macro idle at the edges before and after the change
`ifdef GATE_LEVEL
    // Flat netlist: hierarchical names become escaped instance names
    wire [2:0] macro_bist_enable = {dut.\u_record.u_sram.g_256x32.u_macro .A_BIST_EN,
                                    dut.\u_sign.g_bank[1].u_sram.g_512x16.u_macro .A_BIST_EN,
                                    dut.\u_sign.g_bank[0].u_sram.g_512x16.u_macro .A_BIST_EN};
    wire [2:0] macro_access = {dut.\u_record.u_sram.g_256x32.u_macro .A_MEN
                                   | dut.\u_record.u_sram.g_256x32.u_macro .A_BIST_MEN,
                               dut.\u_sign.g_bank[1].u_sram.g_512x16.u_macro .A_MEN
                                   | dut.\u_sign.g_bank[1].u_sram.g_512x16.u_macro .B_MEN
                                   | dut.\u_sign.g_bank[1].u_sram.g_512x16.u_macro .A_BIST_MEN
                                   | dut.\u_sign.g_bank[1].u_sram.g_512x16.u_macro .B_BIST_MEN,
                               dut.\u_sign.g_bank[0].u_sram.g_512x16.u_macro .A_MEN
                                   | dut.\u_sign.g_bank[0].u_sram.g_512x16.u_macro .B_MEN
                                   | dut.\u_sign.g_bank[0].u_sram.g_512x16.u_macro .A_BIST_MEN
                                   | dut.\u_sign.g_bank[0].u_sram.g_512x16.u_macro .B_BIST_MEN};
`else
    wire [2:0] macro_bist_enable = {dut.u_record.u_sram.g_256x32.u_macro.A_BIST_EN,
                                    dut.u_sign.g_bank[1].u_sram.g_512x16.u_macro.A_BIST_EN,
                                    dut.u_sign.g_bank[0].u_sram.g_512x16.u_macro.A_BIST_EN};
    wire [2:0] macro_access = {dut.u_record.u_sram.g_256x32.u_macro.A_MEN
                                   | dut.u_record.u_sram.g_256x32.u_macro.A_BIST_MEN,
                               dut.u_sign.g_bank[1].u_sram.g_512x16.u_macro.A_MEN
                                   | dut.u_sign.g_bank[1].u_sram.g_512x16.u_macro.B_MEN
                                   | dut.u_sign.g_bank[1].u_sram.g_512x16.u_macro.A_BIST_MEN
                                   | dut.u_sign.g_bank[1].u_sram.g_512x16.u_macro.B_BIST_MEN,
                               dut.u_sign.g_bank[0].u_sram.g_512x16.u_macro.A_MEN
                                   | dut.u_sign.g_bank[0].u_sram.g_512x16.u_macro.B_MEN
                                   | dut.u_sign.g_bank[0].u_sram.g_512x16.u_macro.A_BIST_MEN
                                   | dut.u_sign.g_bank[0].u_sram.g_512x16.u_macro.B_BIST_MEN};
`endif

    reg [2:0] enable_before;
    reg [2:0] access_before;
    reg       monitor_armed;
    integer   enable_changes;

    initial begin
        enable_changes = 0;
        monitor_armed = 1'b0;
    end

    always @(negedge clk) begin
        if (monitor_armed) begin
            if ((macro_bist_enable ^ enable_before) & (macro_access | access_before)) begin
                report(-2, $sformatf("BIST enable %b -> %b next to an access %b, %b", enable_before,
                                     macro_bist_enable, access_before, macro_access));
            end
            if (macro_bist_enable != enable_before) begin
                enable_changes = enable_changes + 1;
            end
        end
        enable_before <= macro_bist_enable;
        access_before <= macro_access;
    end

    integer cycle;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "no +vectors=FOLDER");
        end
        if (!$value$plusargs("plant=%s", plant)) begin
            plant = "none";
        end
        if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
            expect_fail = 4'h0;
        end
        length_file = $fopen({folder, "/length.txt"}, "r");
        if (length_file == 0) begin
            $fatal(1, "no length.txt in %s", folder);
        end
        scanned = $fscanf(length_file, "%d", length);
        $fclose(length_file);
        if (scanned != 1 || length > MAX_CYCLES) begin
            $fatal(1, "bad vector length");
        end
        $readmemh({folder, "/ctl.hex"}, ctl_vectors, 0, length - 1);
        $readmemb({folder, "/post.bin"}, post_vectors, 0, length - 1);
        $readmemh({folder, "/expect.hex"}, expect_vectors, 0, length - 1);

        errors = 0;
        writes_seen = 0;
        stats_seen = 0;
        unknown_reported = 0;

        // Reset with the clock running and the data inputs unknown
        rst_n               = 1'b1;
        post_in_valid       = 1'b0;
        ctl_valid           = 1'b0;
        ctl_squash          = 1'b0;
        bist_start          = 1'b0;
        post_in_data        = 'x;
        ctl_layer           = 'x;
        ctl_next_layer      = 'x;
        ctl_edge            = 'x;
        ctl_slot            = 'x;
        ctl_first           = 1'bx;
        ctl_last            = 1'bx;
        ctl_first_iteration = 1'bx;
        ctl_lane_mask       = 'x;
        ctl_beta            = 'x;
        ctl_limit           = 'x;
        #1 rst_n = 1'b0;
        repeat (4) begin
            @(negedge clk);
            check_known(-1);
        end
        rst_n = 1'b1;

        for (cycle = 0; cycle < length; cycle = cycle + 1) begin
            monitor_armed = (cycle > 0);
            drive(cycle);
            if (ctl_vectors[cycle][71]) begin
                plant_fault(1'b1);
            end
            @(posedge clk);
            @(negedge clk);
            check_known(cycle);
            check(cycle);
            if (expect_vectors[cycle][95] && expect_vectors[cycle][94]) begin
                plant_fault(1'b0);
            end
        end

        $display("%0d cycles, %0d writes, %0d layer stats, %0d BIST enable changes, bist_done %b, bist_fail %b, %0d errors",
                 length, writes_seen, stats_seen, enable_changes, bist_done, bist_fail, errors);
        if (errors != 0) begin
            $error("cn_slice unit test FAILED");
        end else begin
            $display("cn_slice unit test PASSED");
        end
        $finish;
    end

endmodule

`default_nettype wire
