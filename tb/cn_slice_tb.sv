// Slice-level testbench of cn_slice: random layers at the slice ports against an offset min-sum reference
`timescale 1ns / 1ps
`default_nettype none

module cn_slice_tb;

    import ldpc_pkg::*;

    localparam int ROWS = ROWS_PER_SLICE;
    localparam int LAYER_BITS = $clog2(LAYERS_MAX);
    localparam int EDGE_BITS = $clog2(SIGN_DEPTH);
    localparam int SLOT_BITS = $clog2(QBUF_ENTRIES);
    localparam int EDGE_ADDRESSES = 1 << EDGE_BITS;

    // Layer shape, overlap and squash timing as in the Tobago-LDPC specification, section Layer overlap, squash
    // and layer size
    localparam int DEGREE_MIN = 15;
    localparam int DEGREE_MAX = MAX_DEGREE;
    localparam int LAYERS_PER_CODEWORD = 6;
    localparam int LLR_MAX = 31;
    localparam int LIMITS [5] = '{30, 15, 10, 7, 6};

    // Port timing in clk edges, counted from the edge that samples a read slot's posteriors
    localparam int CONTROL_LEAD = 2;
    localparam int TURNAROUND = 8;
    localparam int BIST_CYCLES_MAX = 20000;
    localparam int RESET_CYCLES = 5;
    localparam int SETTLE_CYCLES = 8;
    localparam int REPORT_LIMIT = 20;

    typedef struct packed {
        logic                  squash;
        logic [LAYER_BITS-1:0] layer;
        logic [LAYER_BITS-1:0] next_layer;
        logic [EDGE_BITS-1:0]  edge_index;
        logic [SLOT_BITS-1:0]  slot;
        logic                  first;
        logic                  last;
        logic                  first_iteration;
        logic [ROWS-1:0]       mask;
        logic [BETA_BITS-1:0]  beta;
        logic [MAG_BITS-1:0]   limit;
    } control_t;

    typedef struct packed {
        logic unsat;
        logic changed;
    } status_t;

    // Ports
    logic                  clk = 1'b0;
    logic                  rst_n = 1'b0;
    logic                  post_in_valid = 1'b0;
    logic [SLICE_BITS-1:0] post_in_data = '0;
    logic                  ctl_valid = 1'b0;
    logic [LAYER_BITS-1:0] ctl_layer = '0;
    logic [LAYER_BITS-1:0] ctl_next_layer = '0;
    logic [EDGE_BITS-1:0]  ctl_edge = '0;
    logic [SLOT_BITS-1:0]  ctl_slot = '0;
    logic                  ctl_first = 1'b0;
    logic                  ctl_last = 1'b0;
    logic                  ctl_first_iteration = 1'b0;
    logic [ROWS-1:0]       ctl_lane_mask = '0;
    logic [BETA_BITS-1:0]  ctl_beta = '0;
    logic [MAG_BITS-1:0]   ctl_limit = '0;
    logic                  ctl_squash = 1'b0;
    logic                  bist_start = 1'b0;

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

    // Settings
    string test_name;
    int    seed;
    real   period;
    int    watchdog_cycles;
    bit    clocks_on = 1'b0;

    // Scenario knobs
    int mask_percent;
    int squash_percent;
    int even_spacing_percent;
    int iterations_max;

    // Plans and expectations, keyed by clk edge
    control_t              control_plan [longint];
    logic [SLICE_BITS-1:0] posterior_plan [longint];
    logic [SLICE_BITS-1:0] write_plan [longint];
    status_t               status_plan [longint];

    longint cycle = 0;
    bit     checking = 1'b0;
    int     done_expected = -1;
    int     errors = 0;

    // Slot timing state
    longint read_free;
    longint write_end;
    longint plan_end;

    // Tallies
    int writes_checked = 0;
    int layers_written = 0;
    int layers_dropped = 0;
    int squashes = 0;
    int codewords = 0;
    int unsat_layers = 0;
    int changed_layers = 0;
    int quiet_layers = 0;

    // Reporting
    task automatic fail(input string message);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $error("[edge %0d] %s", cycle, message);
        end
    endtask

    task automatic finish_run();
        $display("test %s: %0d codewords, %0d layers written with %0d writes, %0d dropped by %0d squashes",
                 test_name, codewords, layers_written, writes_checked, layers_dropped, squashes);
        $display("layer status: %0d unsat, %0d changed, %0d with neither; %0d clk cycles", unsat_layers, changed_layers,
                 quiet_layers, cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    endtask

    // Clock
    initial begin : clock
        wait (clocks_on);
        forever begin
            #(period / 2.0);
            clk = ~clk;
        end
    end

    // Reference arithmetic
    function automatic int saturate(input int value);
        if (value > LLR_MAX) begin
            return LLR_MAX;
        end
        if (value < -LLR_MAX) begin
            return -LLR_MAX;
        end
        return value;
    endfunction

    function automatic int message_magnitude(input int minimum, input int beta, input int limit);
        int reduced;
        reduced = minimum - beta;
        if (reduced < 0) begin
            reduced = 0;
        end
        if (reduced > limit) begin
            reduced = limit;
        end
        return reduced;
    endfunction

    function automatic int lane_value(input logic [SLICE_BITS-1:0] word, input int lane);
        logic signed [LLR_BITS-1:0] value;
        value = word[lane*LLR_BITS +: LLR_BITS];
        return int'(value);
    endfunction

    function automatic int chance(input int percent);
        return int'($urandom_range(99) < percent);
    endfunction

    // Posteriors of one edge, drawn by the layer's style
    function automatic int draw_posterior(input int style);
        int magnitude;
        case (style)
            0: return int'($urandom_range(2 * LLR_MAX)) - LLR_MAX;
            1: return int'($urandom_range(LLR_MAX, 12));
            2: return int'($urandom_range(6)) - 3;
            3: begin
                magnitude = chance(60) ? LLR_MAX - int'($urandom_range(1)) : int'($urandom_range(1));
                return chance(50) ? magnitude : -magnitude;
            end
            default: begin
                magnitude = int'($urandom_range(LLR_MAX, 8));
                return chance(8) ? -magnitude : magnitude;
            end
        endcase
    endfunction

    function automatic int draw_spacing(input bit even);
        if (even) begin
            return 2;
        end
        case ($urandom_range(9))
            0, 1, 2, 3, 4: return 2;
            5, 6: return 3;
            7: return 4;
            default: return 5 + int'($urandom_range(5));
        endcase
    endfunction

    function automatic int draw_gap();
        case ($urandom_range(9))
            0, 1, 2, 3, 4: return 0;
            5, 6, 7: return 1 + int'($urandom_range(2));
            default: return 4 + int'($urandom_range(26));
        endcase
    endfunction

    // A squash shares no edge with a read slot's control
    function automatic longint free_control_edge(input longint edge_number);
        longint found;
        found = edge_number;
        while (control_plan.exists(found)) begin
            found++;
        end
        return found;
    endfunction

    // Codeword in plan: layers, edges, configuration and the reference's records and stored signs
    int              layer_count;
    int              layer_index [LAYERS_PER_CODEWORD];
    int              degree [LAYERS_PER_CODEWORD];
    int              edge_address [LAYERS_PER_CODEWORD][DEGREE_MAX];
    int              edge_limit [LAYERS_PER_CODEWORD][DEGREE_MAX];
    int              beta;
    logic [ROWS-1:0] mask;
    bit              even_spacing;
    int              record_min1 [LAYERS_PER_CODEWORD][ROWS];
    int              record_min2 [LAYERS_PER_CODEWORD][ROWS];
    int              record_index [LAYERS_PER_CODEWORD][ROWS];
    bit              record_sign [LAYERS_PER_CODEWORD][ROWS];
    bit              stored_sign [LAYERS_PER_CODEWORD][DEGREE_MAX][ROWS];

    task automatic draw_codeword();
        bit layer_used [LAYERS_MAX];
        bit address_used [EDGE_ADDRESSES];
        int count;

        // layer indices rise through the iteration, as 0 to 4 or as any subset of the record addresses
        layer_count = chance(25) ? 5 : 2 + int'($urandom_range(LAYERS_PER_CODEWORD - 2));
        foreach (layer_used[i]) begin
            layer_used[i] = 1'b0;
        end
        if (layer_count == 5 && chance(50)) begin
            for (int i = 0; i < 5; i++) begin
                layer_used[i] = 1'b1;
            end
        end else begin
            for (int i = 0; i < layer_count; i++) begin
                int candidate;
                do begin
                    candidate = int'($urandom_range(LAYERS_MAX - 1));
                end while (layer_used[candidate]);
                layer_used[candidate] = 1'b1;
            end
        end
        count = 0;
        foreach (layer_used[i]) begin
            if (layer_used[i]) begin
                layer_index[count] = i;
                count++;
            end
        end

        // edges at distinct sign addresses, each with its column's limit
        foreach (address_used[i]) begin
            address_used[i] = 1'b0;
        end
        for (int l = 0; l < layer_count; l++) begin
            degree[l] = int'($urandom_range(DEGREE_MAX, DEGREE_MIN));
            for (int j = 0; j < degree[l]; j++) begin
                int candidate;
                do begin
                    candidate = int'($urandom_range(EDGE_ADDRESSES - 1));
                end while (address_used[candidate]);
                address_used[candidate] = 1'b1;
                edge_address[l][j] = candidate;
                edge_limit[l][j] = LIMITS[$urandom_range(4)];
            end
        end

        beta = chance(50) ? 1 : int'($urandom_range(3));
        mask = {ROWS{1'b1}};
        if (chance(mask_percent)) begin
            mask = chance(30) ? ({ROWS{1'b1}} >> $urandom_range(ROWS - 1)) : ROWS'($urandom);
        end
        even_spacing = chance(even_spacing_percent) != 0;
    endtask

    // One layer of the codeword in plan. A dropped layer sends its first kept_slots slots and ends in a squash.
    task automatic plan_layer(input int iteration, input int l, input bit dropped, input int kept_slots);
        int      d;
        int      slots;
        int      style;
        longint  read_edge [DEGREE_MAX];
        longint  last_read;
        int      posterior [DEGREE_MAX][ROWS];
        int      q_value [DEGREE_MAX][ROWS];
        int      min1 [ROWS];
        int      min2 [ROWS];
        int      index [ROWS];
        bit      sign [ROWS];
        bit      parity [ROWS];
        status_t status;

        d = degree[l];
        slots = (dropped && kept_slots < d) ? kept_slots : d;

        // Slots at least two apart, the first a turnaround after the last read. The last read comes no earlier
        // than the last write of the layer ahead, so a short layer waits inside.
        read_edge[0] = read_free + longint'(draw_gap());
        for (int j = 1; j < d; j++) begin
            read_edge[j] = read_edge[j-1] + longint'(draw_spacing(even_spacing));
        end
        if (read_edge[d-1] < write_end) begin
            int     from;
            longint shift;
            from = int'($urandom_range(d - 1));
            shift = write_end - read_edge[d-1];
            for (int j = from; j < d; j++) begin
                read_edge[j] += shift;
            end
        end

        // posteriors
        style = int'($urandom_range(4));
        for (int j = 0; j < d; j++) begin
            for (int r = 0; r < ROWS; r++) begin
                posterior[j][r] = draw_posterior(style);
            end
        end
        if (style == 4) begin
            for (int r = 0; r < ROWS; r++) begin
                bit odd;
                odd = 1'b0;
                for (int j = 0; j < d; j++) begin
                    odd ^= (posterior[j][r] < 0);
                end
                if (odd) begin
                    posterior[d-1][r] = -posterior[d-1][r];
                end
            end
        end

        // reference: old message, Q, running minima, sign and parity
        for (int r = 0; r < ROWS; r++) begin
            min1[r] = LLR_MAX;
            min2[r] = LLR_MAX;
            index[r] = 0;
            sign[r] = 1'b0;
            parity[r] = 1'b0;
        end
        for (int j = 0; j < d; j++) begin
            for (int r = 0; r < ROWS; r++) begin
                int old_message;
                int magnitude;
                old_message = 0;
                if (iteration > 0) begin
                    magnitude = message_magnitude((j == record_index[l][r]) ? record_min2[l][r] : record_min1[l][r],
                                                  beta, edge_limit[l][j]);
                    old_message = (record_sign[l][r] ^ stored_sign[l][j][r]) ? -magnitude : magnitude;
                end
                q_value[j][r] = saturate(posterior[j][r] - old_message);
                magnitude = (q_value[j][r] < 0) ? -q_value[j][r] : q_value[j][r];
                if (magnitude < min1[r]) begin
                    min2[r] = min1[r];
                    min1[r] = magnitude;
                    index[r] = j;
                end else if (magnitude < min2[r]) begin
                    min2[r] = magnitude;
                end
                sign[r] ^= (q_value[j][r] < 0);
                parity[r] ^= (posterior[j][r] < 0);
            end
        end

        // read slots
        for (int j = 0; j < slots; j++) begin
            control_t              control;
            logic [SLICE_BITS-1:0] word;
            control.squash = 1'b0;
            control.layer = LAYER_BITS'(layer_index[l]);
            control.next_layer = (j == 0) ? LAYER_BITS'(layer_index[(l + 1) % layer_count]) : LAYER_BITS'($urandom);
            control.edge_index = EDGE_BITS'(edge_address[l][j]);
            control.slot = SLOT_BITS'(j);
            control.first = (j == 0);
            control.last = (j == d - 1);
            control.first_iteration = (iteration == 0);
            control.mask = mask;
            control.beta = BETA_BITS'(beta);
            control.limit = MAG_BITS'(edge_limit[l][j]);
            control_plan[read_edge[j] - CONTROL_LEAD] = control;
            for (int r = 0; r < ROWS; r++) begin
                word[r*LLR_BITS +: LLR_BITS] = LLR_BITS'(posterior[j][r]);
            end
            posterior_plan[read_edge[j]] = word;
        end

        // Squash: after the writes of the layer ahead, and before this layer's first write. The next slot's
        // control follows the squash, and a new codeword starts there.
        if (dropped) begin
            longint squash_edge;
            control_t control;
            if (slots == d) begin
                squash_edge = read_edge[d-1] - 1 + longint'($urandom_range(2));
            end else if (slots > 0) begin
                squash_edge = read_edge[slots-1] - 1 + longint'($urandom_range(4));
            end else begin
                squash_edge = read_free - CONTROL_LEAD + longint'($urandom_range(6));
            end
            if (squash_edge <= write_end) begin
                squash_edge = write_end + 1;
            end
            squash_edge = free_control_edge(squash_edge);
            control = control_t'($urandom);
            control.squash = 1'b1;
            control_plan[squash_edge] = control;
            if (slots > 0 && read_edge[slots-1] + TURNAROUND > read_free) begin
                read_free = read_edge[slots-1] + TURNAROUND;
            end
            if (squash_edge + CONTROL_LEAD + 1 > read_free) begin
                read_free = squash_edge + CONTROL_LEAD + 1;
            end
            if (read_free > plan_end) begin
                plan_end = read_free;
            end
            squashes++;
            layers_dropped += int'(slots > 0);
            return;
        end

        // expected writes, the layer's status, and the record and signs for the next iteration
        last_read = read_edge[d-1];
        status = '0;
        for (int j = 0; j < d; j++) begin
            logic [SLICE_BITS-1:0] word;
            word = '0;
            for (int r = 0; r < ROWS; r++) begin
                int magnitude;
                int updated;
                if (mask[r]) begin
                    magnitude = message_magnitude((j == index[r]) ? min2[r] : min1[r], beta, edge_limit[l][j]);
                    updated = saturate(q_value[j][r] + (((sign[r] ^ (q_value[j][r] < 0)) != 0) ? -magnitude
                                                                                               : magnitude));
                    word[r*LLR_BITS +: LLR_BITS] = LLR_BITS'(updated);
                    status.changed |= ((updated < 0) != (posterior[j][r] < 0));
                end
                stored_sign[l][j][r] = (q_value[j][r] < 0);
            end
            write_plan[last_read + 2 + 2 * j] = word;
        end
        for (int r = 0; r < ROWS; r++) begin
            status.unsat |= mask[r] & parity[r];
            record_min1[l][r] = min1[r];
            record_min2[l][r] = min2[r];
            record_index[l][r] = index[r];
            record_sign[l][r] = sign[r];
        end
        status_plan[last_read + 2 * d + 1] = status;

        write_end = last_read + 2 * d;
        read_free = last_read + TURNAROUND;
        plan_end = write_end + 1;
        layers_written++;
        unsat_layers += int'(status.unsat);
        changed_layers += int'(status.changed);
        quiet_layers += int'(!status.unsat && !status.changed);
    endtask

    // A codeword of one to iterations_max iterations, which a squash may end early
    task automatic plan_codeword();
        int iterations;
        bit squash;
        int squash_iteration;
        int squash_layer;
        int kept_slots;

        draw_codeword();
        iterations = 1 + int'($urandom_range(iterations_max - 1));
        squash = chance(squash_percent) != 0;
        squash_iteration = int'($urandom_range(iterations - 1));
        squash_layer = int'($urandom_range(layer_count - 1));
        kept_slots = chance(30) ? DEGREE_MAX : int'($urandom_range(DEGREE_MAX));
        codewords++;

        for (int iteration = 0; iteration < iterations; iteration++) begin
            for (int l = 0; l < layer_count; l++) begin
                bit dropped;
                dropped = squash && iteration == squash_iteration && l == squash_layer;
                plan_layer(iteration, l, dropped, kept_slots);
                if (dropped) begin
                    return;
                end
            end
        end
    endtask

    // Plans a run of codewords from the next edges on, and waits until its last write and status have left
    task automatic run_codewords(input int count);
        if (read_free < cycle + 6) begin
            read_free = cycle + 6;
        end
        plan_end = read_free;
        for (int n = 0; n < count; n++) begin
            plan_codeword();
        end
        while (cycle < plan_end + 4) begin
            @(negedge clk);
        end
        if (write_plan.num() != 0 || status_plan.num() != 0 || control_plan.num() != 0 || posterior_plan.num() != 0)
        begin
            fail($sformatf("plan left over: %0d writes, %0d status, %0d controls, %0d posteriors", write_plan.num(),
                           status_plan.num(), control_plan.num(), posterior_plan.num()));
        end
    endtask

    // Port driver and output checks, with inputs changing on the falling edge
    task automatic check_outputs();
        if (write_plan.exists(cycle)) begin
            if (post_out_valid !== 1'b1) begin
                fail("post_out_valid low in a write slot");
            end else if (post_out_data !== write_plan[cycle]) begin
                for (int r = 0; r < ROWS; r++) begin
                    if (post_out_data[r*LLR_BITS +: LLR_BITS] !== write_plan[cycle][r*LLR_BITS +: LLR_BITS]) begin
                        fail($sformatf("lane %0d writes %0d, expected %0d", r, lane_value(post_out_data, r),
                                       lane_value(write_plan[cycle], r)));
                    end
                end
            end
            write_plan.delete(cycle);
            writes_checked++;
        end else if (post_out_valid !== 1'b0) begin
            fail("post_out_valid high outside a write slot");
        end

        if (status_plan.exists(cycle)) begin
            if (stat_valid !== 1'b1) begin
                fail("stat_valid low after a layer's last write");
            end else if ({stat_unsat, stat_changed} !== status_plan[cycle]) begin
                fail($sformatf("stat_unsat %b, stat_changed %b, expected %b and %b", stat_unsat, stat_changed,
                               status_plan[cycle].unsat, status_plan[cycle].changed));
            end
            status_plan.delete(cycle);
        end else if (stat_valid !== 1'b0) begin
            fail("stat_valid high outside a layer's end");
        end

        if (done_expected >= 0 && bist_done !== done_expected[0]) begin
            fail($sformatf("bist_done %b, expected %0d", bist_done, done_expected));
        end
        if (bist_done === 1'b1 && bist_fail !== 4'b0000) begin
            fail($sformatf("bist_fail %b", bist_fail));
        end
    endtask

    task automatic drive_inputs(input longint edge_number);
        control_t control;
        control = control_t'({$urandom, $urandom});
        control.squash = 1'b0;
        ctl_valid = 1'b0;
        if (control_plan.exists(edge_number)) begin
            control = control_plan[edge_number];
            control_plan.delete(edge_number);
            ctl_valid = !control.squash;
        end
        ctl_squash = control.squash;
        ctl_layer = control.layer;
        ctl_next_layer = control.next_layer;
        ctl_edge = control.edge_index;
        ctl_slot = control.slot;
        ctl_first = control.first;
        ctl_last = control.last;
        ctl_first_iteration = control.first_iteration;
        ctl_lane_mask = control.mask;
        ctl_beta = control.beta;
        ctl_limit = control.limit;

        post_in_valid = 1'b0;
        post_in_data = SLICE_BITS'({$urandom, $urandom, $urandom});
        if (posterior_plan.exists(edge_number)) begin
            post_in_valid = 1'b1;
            post_in_data = posterior_plan[edge_number];
            posterior_plan.delete(edge_number);
        end
    endtask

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

    // Reset and memory test
    task automatic apply_reset();
        @(negedge clk);
        rst_n = 1'b0;
        done_expected = -1;
        repeat (2) @(negedge clk);
        done_expected = 0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge clk);
    endtask

    task automatic run_bist();
        int waited;
        @(negedge clk);
        bist_start = 1'b1;
        done_expected = -1;
        @(negedge clk);
        bist_start = 1'b0;
        @(negedge clk);
        if (bist_done !== 1'b0) begin
            fail("bist_done still high after a start");
        end
        waited = 0;
        while (bist_done !== 1'b1 && waited < BIST_CYCLES_MAX) begin
            @(negedge clk);
            waited++;
        end
        if (bist_done !== 1'b1) begin
            fail($sformatf("bist_done still low %0d cycles after the start", BIST_CYCLES_MAX));
        end
        done_expected = 1;
        $display("[%0t] memory test done after %0d cycles, bist_fail %b", $time, waited + 2, bist_fail);
        repeat (4) @(negedge clk);
    endtask

    // Scenarios
    task automatic run_layers();
        run_codewords(100);
        run_bist();
        run_codewords(60);
        run_bist();
        run_codewords(10);
    endtask

    task automatic run_masks();
        run_codewords(100);
        apply_reset();
        run_codewords(60);
    endtask

    task automatic run_squash();
        run_codewords(160);
    endtask

    // Settings and dispatch
    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "layers";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", period)) begin
            period = 8.0;
        end
        void'($urandom(seed));
        $timeformat(-9, 1, " ns", 12);

        mask_percent = 10;
        squash_percent = 15;
        even_spacing_percent = 20;
        iterations_max = 4;
        case (test_name)
            "layers": watchdog_cycles = 400000;
            "masks": begin
                watchdog_cycles = 400000;
                mask_percent = 90;
                squash_percent = 10;
            end
            "squash": begin
                watchdog_cycles = 250000;
                mask_percent = 30;
                squash_percent = 70;
            end
            default: watchdog_cycles = 1000;
        endcase
        $display("test %s, seed %0d: clk %0.3f ns", test_name, seed, period);
        clocks_on = 1'b1;

        read_free = 0;
        write_end = 0;
        plan_end = 0;
        repeat (2) @(negedge clk);
        checking = 1'b1;
        done_expected = 0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge clk);

        case (test_name)
            "layers": run_layers();
            "masks": run_masks();
            "squash": run_squash();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        repeat (20) @(negedge clk);
        finish_run();
    end

    initial begin : watchdog
        wait (clocks_on);
        #(real'(watchdog_cycles) * period);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
    end

endmodule

`default_nettype wire
