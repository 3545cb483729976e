// Four check-node slices at the package's slice size, fed a codeword's layers from the model and checked write by write
`timescale 1ns / 1ps
`default_nettype none

module slice_rows_tb;

    import ldpc_pkg::*;

    localparam int LAYER_BITS = $clog2(LAYERS_MAX);
    localparam int EDGE_BITS = $clog2(SIGN_DEPTH);
    localparam int SLOT_BITS = $clog2(QBUF_ENTRIES);
    localparam int SLOTS_MAX = 16384;
    localparam int LAYER_ENTRIES = 1024;
    localparam int REPORT_LIMIT = 40;

    // Port timing in clk edges, counted from the edge that samples a read slot's posteriors
    localparam int CONTROL_LEAD = 2;
    localparam int TURNAROUND = 8;
    localparam int FIRST_READ = 40;
    localparam int RESET_CYCLES = 5;

    // control word fields, as tests/rows/slice_cases.py writes them
    localparam int F_LAYER = 0;
    localparam int F_NEXT_LAYER = 16;
    localparam int F_EDGE = 32;
    localparam int F_SLOT = 48;
    localparam int F_LIMIT = 54;
    localparam int F_FIRST = 59;
    localparam int F_LAST = 60;
    localparam int F_FIRST_ITERATION = 61;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic post_in_valid = 1'b0;
    logic [WORD_BITS-1:0] post_in_data = '0;
    logic ctl_valid = 1'b0;
    logic [LAYER_BITS-1:0] ctl_layer = '0;
    logic [LAYER_BITS-1:0] ctl_next_layer = '0;
    logic [EDGE_BITS-1:0] ctl_edge = '0;
    logic [SLOT_BITS-1:0] ctl_slot = '0;
    logic ctl_first = 1'b0;
    logic ctl_last = 1'b0;
    logic ctl_first_iteration = 1'b0;
    logic [MAG_BITS-1:0] ctl_limit = '0;

    wire [SLICES-1:0] post_out_valid;
    wire [WORD_BITS-1:0] post_out_data;
    wire [SLICES-1:0] stat_valid;
    wire [SLICES-1:0] stat_unsat;
    wire [SLICES-1:0] stat_changed;
    wire [SLICES-1:0] bist_done;
    wire [4*SLICES-1:0] bist_fail;
    wire [SLICES*SLICE_SCAN_CHAINS-1:0] scan_out;

    genvar s;

    generate
        for (s = 0; s < SLICES; s = s + 1) begin : g_slice
            cn_slice u_slice (
                .clk                 (clk),
                .rst_n               (rst_n),
                .test_mode           (1'b0),
                .scan_en             (1'b0),
                .scan_in             ({SLICE_SCAN_CHAINS{1'b0}}),
                .scan_out            (scan_out[s*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
                .post_in_valid       (post_in_valid),
                .post_in_data        (post_in_data[s*SLICE_BITS +: SLICE_BITS]),
                .ctl_valid           (ctl_valid),
                .ctl_layer           (ctl_layer),
                .ctl_next_layer      (ctl_next_layer),
                .ctl_edge            (ctl_edge),
                .ctl_slot            (ctl_slot),
                .ctl_first           (ctl_first),
                .ctl_last            (ctl_last),
                .ctl_first_iteration (ctl_first_iteration),
                .ctl_lane_mask       ({ROWS_PER_SLICE{1'b1}}),
                .ctl_beta            (BETA_BITS'(1)),
                .ctl_limit           (ctl_limit),
                .ctl_squash          (1'b0),
                .post_out_valid      (post_out_valid[s]),
                .post_out_data       (post_out_data[s*SLICE_BITS +: SLICE_BITS]),
                .stat_valid          (stat_valid[s]),
                .stat_unsat          (stat_unsat[s]),
                .stat_changed        (stat_changed[s]),
                .bist_start          (1'b0),
                .bist_done           (bist_done[s]),
                .bist_fail           (bist_fail[4*s +: 4])
            );
        end
    endgenerate

    // vectors
    string vectors;
    logic [63:0] control_memory [SLOTS_MAX];
    logic [WORD_BITS-1:0] read_memory [SLOTS_MAX];
    logic [WORD_BITS-1:0] write_memory [SLOTS_MAX];
    logic [7:0] flag_memory [LAYER_ENTRIES];
    logic [31:0] count_memory [2];
    int slot_count;
    int layer_count;

    // plan, keyed by clk edge: control and posteriors driven, writes and layer flags expected
    int control_plan [longint];
    int read_plan [longint];
    int write_plan [longint];
    int flag_plan [longint];
    int write_iteration [SLOTS_MAX];
    longint plan_end;

    longint cycle = 0;
    bit checking = 1'b0;
    int errors = 0;
    int writes_checked = 0;
    int flags_checked = 0;
    int writes_wrong [SLICES];

    task automatic fail(input string message);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $error("[edge %0d] %s", cycle, message);
        end
    endtask

    function automatic int lane_value(input logic [WORD_BITS-1:0] word, input int lane);
        logic signed [LLR_BITS-1:0] value;
        value = word[lane*LLR_BITS +: LLR_BITS];
        return int'(value);
    endfunction

    // Read slots two edges apart and a turnaround between layers; each layer's writes and flags follow its last read.
    task automatic make_plan();
        longint read_edge;
        longint last_read;
        int first_slot;
        int layer;
        int iteration;
        last_read = -1;
        read_edge = 0;
        first_slot = 0;
        layer = 0;
        iteration = 0;
        for (int index = 0; index < slot_count; index++) begin
            if (control_memory[index][F_FIRST]) begin
                read_edge = (last_read < 0) ? FIRST_READ : last_read + TURNAROUND;
                first_slot = index;
                if (index > 0 && control_memory[index][F_LAYER +: 16] == 16'd0) begin
                    iteration++;
                end
            end else begin
                read_edge += 2;
            end
            control_plan[read_edge - CONTROL_LEAD] = index;
            read_plan[read_edge] = index;
            write_iteration[index] = iteration + 1;
            if (control_memory[index][F_LAST]) begin
                for (int slot = first_slot; slot <= index; slot++) begin
                    write_plan[read_edge + 2 + 2 * (slot - first_slot)] = slot;
                end
                flag_plan[read_edge + 2 * (index - first_slot + 1) + 1] = layer;
                plan_end = read_edge + 2 * (index - first_slot + 1) + 1;
                layer++;
                last_read = read_edge;
            end
        end
        if (layer != layer_count) begin
            fail($sformatf("the vectors hold %0d layers, their count says %0d", layer, layer_count));
        end
    endtask

    task automatic drive_inputs(input longint edge_number);
        logic [63:0] control;
        control = '0;
        ctl_valid = 1'b0;
        if (control_plan.exists(edge_number)) begin
            control = control_memory[control_plan[edge_number]];
            ctl_valid = 1'b1;
        end
        ctl_layer = LAYER_BITS'(control[F_LAYER +: 16]);
        ctl_next_layer = LAYER_BITS'(control[F_NEXT_LAYER +: 16]);
        ctl_edge = EDGE_BITS'(control[F_EDGE +: 16]);
        ctl_slot = SLOT_BITS'(control[F_SLOT +: 6]);
        ctl_limit = control[F_LIMIT +: MAG_BITS];
        ctl_first = control[F_FIRST];
        ctl_last = control[F_LAST];
        ctl_first_iteration = control[F_FIRST_ITERATION];
        post_in_valid = 1'b0;
        post_in_data = '0;
        if (read_plan.exists(edge_number)) begin
            post_in_valid = 1'b1;
            post_in_data = read_memory[read_plan[edge_number]];
        end
    endtask

    task automatic check_outputs();
        logic [63:0] control;
        int index;
        for (int slice = 0; slice < SLICES; slice++) begin
            if (write_plan.exists(cycle)) begin
                index = write_plan[cycle];
                control = control_memory[index];
                if (post_out_valid[slice] !== 1'b1) begin
                    fail($sformatf("slice %0d: post_out_valid low in a write slot", slice));
                end else begin
                    for (int row = slice * ROWS_PER_SLICE; row < (slice + 1) * ROWS_PER_SLICE; row++) begin
                        if (post_out_data[row*LLR_BITS +: LLR_BITS] !== write_memory[index][row*LLR_BITS +: LLR_BITS])
                        begin
                            writes_wrong[slice]++;
                            fail({$sformatf("slice %0d: iteration %0d layer %0d slot %0d (edge %0d) ", slice,
                                            write_iteration[index], control[F_LAYER +: 16], control[F_SLOT +: 6],
                                            control[F_EDGE +: 16]),
                                  $sformatf("row %0d writes %0d, expected %0d", row, lane_value(post_out_data, row),
                                            lane_value(write_memory[index], row))});
                        end
                    end
                end
            end else if (post_out_valid[slice] !== 1'b0) begin
                fail($sformatf("slice %0d: post_out_valid high outside a write slot", slice));
            end

            if (flag_plan.exists(cycle)) begin
                if (stat_valid[slice] !== 1'b1) begin
                    fail($sformatf("slice %0d: stat_valid low after layer %0d's last write", slice, flag_plan[cycle]));
                end else if ({stat_unsat[slice], stat_changed[slice]}
                             !== flag_memory[flag_plan[cycle]][2*slice +: 2]) begin
                    fail($sformatf("slice %0d: layer %0d of the run gives unsat %b changed %b, expected %b and %b",
                                   slice, flag_plan[cycle], stat_unsat[slice], stat_changed[slice],
                                   flag_memory[flag_plan[cycle]][2*slice+1], flag_memory[flag_plan[cycle]][2*slice]));
                end
            end else if (stat_valid[slice] !== 1'b0) begin
                fail($sformatf("slice %0d: stat_valid high outside a layer's end", slice));
            end
        end
        writes_checked += int'(write_plan.exists(cycle));
        flags_checked += int'(flag_plan.exists(cycle));
    endtask

    initial begin : clock
        forever begin
            #4.0;
            clk = ~clk;
        end
    end

    initial begin : driver
        forever begin
            @(posedge clk);
            cycle++;
            @(negedge clk);
            if (checking) begin
                check_outputs();
            end
            drive_inputs(cycle + 1);
        end
    end

    initial begin : main
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "";
        end
        $readmemh({vectors, "counts.hex"}, count_memory);
        slot_count = int'(count_memory[0]);
        layer_count = int'(count_memory[1]);
        if ($isunknown(count_memory[0]) || slot_count < 1 || slot_count > SLOTS_MAX || layer_count < 1
            || layer_count > LAYER_ENTRIES) begin
            $display("no usable vectors in %s", vectors);
            $display("BENCH FAIL: no vectors");
            $finish;
        end
        $readmemh({vectors, "control.hex"}, control_memory, 0, slot_count - 1);
        $readmemh({vectors, "read.hex"}, read_memory, 0, slot_count - 1);
        $readmemh({vectors, "write.hex"}, write_memory, 0, slot_count - 1);
        $readmemh({vectors, "flags.hex"}, flag_memory, 0, layer_count - 1);
        foreach (writes_wrong[slice]) begin
            writes_wrong[slice] = 0;
        end
        $display("%0d rows a slice, %0d lanes: %0d read slots in %0d layers", ROWS_PER_SLICE, LANES, slot_count,
                 layer_count);
        make_plan();

        repeat (2) @(negedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        while (cycle < plan_end + 8) begin
            @(negedge clk);
        end

        if (writes_checked != slot_count || flags_checked != layer_count) begin
            fail($sformatf("%0d of %0d writes and %0d of %0d layer flags checked", writes_checked, slot_count,
                           flags_checked, layer_count));
        end
        foreach (writes_wrong[slice]) begin
            $display("slice %0d: %0d wrong posteriors", slice, writes_wrong[slice]);
        end
        $display("%0d writes and %0d layer flags checked in %0d clk cycles", writes_checked, flags_checked, cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin : watchdog
        #(8.0 * (SLOTS_MAX * 3 + 10000));
        $display("watchdog: still running at edge %0d", cycle);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule

`default_nettype wire
