// Descriptor queue, open-burst table and the tag lookup for the ingest
//
// Accepted descriptors are checked in a stage register and queued in a 64-word SRAM, whose head is kept in a
// register. A lookup is answered from the four-entry open-burst table, or opens the queue head when its tag matches.
// Each answered lookup takes one codeword from the burst, and the burst closes at its last codeword.
`default_nettype none

module ldpc_release_bursts (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        flush,

    input  wire        desc_valid,
    output wire        desc_ready,
    input  wire [63:0] desc_data,

    input  wire        lookup_valid,
    input  wire [7:0]  lookup_tag,
    output reg         lookup_done,
    output reg         lookup_hit,
    output reg  [1:0]  lookup_code,
    output reg  [13:0] lookup_info_length,
    output reg         lookup_burst_last,
    output reg  [1:0]  lookup_error,

    output wire        err_descriptor,

    input  wire        bist_enable,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire [8:0]  bist_address,
    input  wire        bist_data,
    input  wire        bist_clear,
    output wire        bist_fail
);

    localparam int BURSTS = 4;

    function automatic [13:0] info_size(input [1:0] code);
        case (code)
            2'd0:    info_size = 14'd14400;
            2'd1:    info_size = 14'd5040;
            default: info_size = 14'd840;
        endcase
    endfunction

    // Stage register and check
    reg        stage_valid;
    reg [47:0] stage;

    wire [1:0]  stage_code  = stage[9:8];
    wire [9:0]  stage_count = stage[19:10];
    wire [13:0] stage_info  = stage[33:20];
    wire [13:0] stage_last  = stage[47:34];
    wire [13:0] stage_limit = info_size(stage_code);

    wire stage_good = (stage_code != 2'd3) && (stage_count != 10'd0) &&
                      (stage_info != 14'd0) && (stage_info <= stage_limit) &&
                      (stage_last != 14'd0) && (stage_last <= stage_limit);
    wire stage_write = stage_valid && stage_good;

    assign err_descriptor = stage_valid && !stage_good;

    // Queue state: count includes the head
    reg [6:0]  count;
    reg [5:0]  write_pointer;
    reg [5:0]  read_pointer;
    reg        head_valid;
    reg [47:0] head;
    reg        read_stage1;
    reg        read_stage2;

    wire [1:0]  head_code  = head[9:8];
    wire [9:0]  head_count = head[19:10];
    wire [13:0] head_info  = head[33:20];
    wire [13:0] head_last  = head[47:34];

    // Reserved descriptor bits are neither stored nor read back.
    // verilator lint_off UNUSEDSIGNAL
    wire [63:0] queue_read_data;
    wire [63:0] descriptor_in = desc_data;
    // verilator lint_on UNUSEDSIGNAL

    assign desc_ready = (count + {6'd0, stage_valid}) < 7'd64;

    wire read_issue = !stage_write && !head_valid && !read_stage1 && !read_stage2 && (count != 7'd0);

    sram_1p #(
        .DEPTH (64),
        .WIDTH (64)
    ) u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .enable       (stage_write || read_issue),
        .write        (stage_write),
        .address      (stage_write ? write_pointer : read_pointer),
        .write_data   ({16'd0, stage}),
        .write_mask   ({64{1'b1}}),
        .read_data    (queue_read_data),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail)
    );

    // Open-burst table
    reg [BURSTS-1:0] open;
    reg [7:0]        burst_tag [BURSTS];
    reg [1:0]        burst_code [BURSTS];
    reg [9:0]        burst_left [BURSTS];
    reg [13:0]       burst_info [BURSTS];
    reg [13:0]       burst_last_info [BURSTS];

    // Lookup
    reg       pending;
    reg [7:0] pending_tag;

    reg [BURSTS-1:0] match;
    reg [1:0]        match_index;
    reg [1:0]        free_index;

    always @(*) begin
        match_index = 2'd0;
        free_index  = 2'd0;
        for (int b = BURSTS - 1; b >= 0; b--) begin
            match[b] = open[b] && (burst_tag[b] == pending_tag);
            if (match[b]) begin
                match_index = 2'(b);
            end
            if (!open[b]) begin
                free_index = 2'(b);
            end
        end
    end

    wire hit        = |match;
    wire head_match = head_valid && (head[7:0] == pending_tag);
    wire table_full = &open;
    wire resolve    = pending && (hit || head_valid);
    wire open_burst = resolve && !hit && head_match && !table_full;

    wire [9:0] hit_left   = burst_left[match_index];
    wire       hit_final  = hit_left == 10'd1;
    wire       head_final = head_count == 10'd1;

    // Queue control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid   <= 1'b0;
            count         <= 7'd0;
            write_pointer <= 6'd0;
            read_pointer  <= 6'd0;
            head_valid    <= 1'b0;
            read_stage1   <= 1'b0;
            read_stage2   <= 1'b0;
        end else if (flush) begin
            stage_valid   <= 1'b0;
            count         <= 7'd0;
            write_pointer <= 6'd0;
            read_pointer  <= 6'd0;
            head_valid    <= 1'b0;
            read_stage1   <= 1'b0;
            read_stage2   <= 1'b0;
        end else begin
            stage_valid <= desc_valid && desc_ready;
            read_stage1 <= read_issue;
            read_stage2 <= read_stage1;
            count       <= count + {6'd0, stage_write} - {6'd0, open_burst};

            if (stage_write) begin
                write_pointer <= write_pointer + 6'd1;
            end

            if (open_burst) begin
                read_pointer <= read_pointer + 6'd1;
                head_valid   <= 1'b0;
            end else if (stage_write && count == 7'd0) begin
                head_valid <= 1'b1;
            end else if (read_stage2) begin
                head_valid <= 1'b1;
            end
        end
    end

    // An empty queue takes a new descriptor straight into the head, so no read is needed for it.
    always @(posedge clk) begin
        if (desc_valid && desc_ready) begin
            stage <= descriptor_in[47:0];
        end
        if (stage_write && count == 7'd0) begin
            head <= stage;
        end else if (read_stage2) begin
            head <= queue_read_data[47:0];
        end
    end

    // Table and answers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open               <= {BURSTS{1'b0}};
            pending            <= 1'b0;
            pending_tag        <= 8'd0;
            lookup_done        <= 1'b0;
            lookup_hit         <= 1'b0;
            lookup_code        <= 2'd0;
            lookup_info_length <= 14'd0;
            lookup_burst_last  <= 1'b0;
            lookup_error       <= 2'd0;
            for (int b = 0; b < BURSTS; b++) begin
                burst_tag[b]       <= 8'd0;
                burst_code[b]      <= 2'd0;
                burst_left[b]      <= 10'd0;
                burst_info[b]      <= 14'd0;
                burst_last_info[b] <= 14'd0;
            end
        end else if (flush) begin
            open        <= {BURSTS{1'b0}};
            pending     <= 1'b0;
            lookup_done <= 1'b0;
        end else begin
            lookup_done <= resolve;

            if (lookup_valid) begin
                pending     <= 1'b1;
                pending_tag <= lookup_tag;
            end else if (resolve) begin
                pending <= 1'b0;
            end

            if (resolve) begin
                if (hit) begin
                    lookup_hit         <= 1'b1;
                    lookup_error       <= 2'b00;
                    lookup_code        <= burst_code[match_index];
                    lookup_info_length <= hit_final ? burst_last_info[match_index] : burst_info[match_index];
                    lookup_burst_last  <= hit_final;
                    burst_left[match_index] <= hit_left - 10'd1;
                    if (hit_final) begin
                        open[match_index] <= 1'b0;
                    end
                end else if (open_burst) begin
                    lookup_hit         <= 1'b1;
                    lookup_error       <= 2'b00;
                    lookup_code        <= head_code;
                    lookup_info_length <= head_final ? head_last : head_info;
                    lookup_burst_last  <= head_final;
                    open[free_index]            <= !head_final;
                    burst_tag[free_index]       <= head[7:0];
                    burst_code[free_index]      <= head_code;
                    burst_left[free_index]      <= head_count - 10'd1;
                    burst_info[free_index]      <= head_info;
                    burst_last_info[free_index] <= head_last;
                end else begin
                    lookup_hit   <= 1'b0;
                    lookup_error <= head_match ? 2'b10 : 2'b01;
                end
            end
        end
    end

endmodule

`default_nettype wire
